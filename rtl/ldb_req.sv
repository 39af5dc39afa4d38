// ==========================================================================
// ldb_req.sv
// Request arbiters, request registers and outstanding slots
// ==========================================================================

module ldb_req
  import ldb_pkg::*;
#(
  parameter int N_STREAMS = 8
) (
  input  logic                           clk,
  input  logic                           clk_gen,
  input  logic                           rst_n,
  input  logic                           generation,
  output logic [15:0]                    cycle,

  // generators
  input  logic [N_STREAMS-1:0]           request,
  input  logic [N_STREAMS-1:0]           port,
  input  logic [N_STREAMS-1:0][41:0]     line_address,
  input  logic [N_STREAMS-1:0][5:0]      slot,
  input  line_info_t [N_STREAMS-1:0]     info,
  output logic [N_STREAMS-1:0]           grant,

  // requests entering the registers
  output logic [1:0]                     push,
  output logic [1:0][5:0]                push_slot,
  output logic [1:0]                     wrap_event,

  // memory request channels
  output logic [1:0]                     mem_valid,
  input  logic [1:0]                     mem_ready,
  output logic [1:0][47:0]               mem_addr,
  output logic [1:0][6:0]                mem_tag,

  // tag macro writes at acceptance
  output logic [1:0]                     tag_write,
  output logic [1:0][5:0]                tag_slot,
  output logic [1:0][63:0]               tag_data,

  // returns and released slots
  input  logic [1:0][63:0]               return_clear,
  input  logic [1:0][63:0]               release_slots,

  // slot state
  output logic [1:0][63:0]               slot_busy,
  output logic [1:0][63:0]               slot_generation,
  output logic [1:0][63:0]               slot_returnable,
  output logic [1:0][63:0]               slot_reserved,
  output logic [1:0][63:0]               slot_accepted,
  output logic                           start_blocked,
  output logic [1:0]                     port_busy,
  output logic                           queue_busy
);

  localparam int INDEX_BITS = $clog2(N_STREAMS);

  // --------------------------------------------------------------------------
  // Round-robin pick: the first requester after the last grant
  // --------------------------------------------------------------------------
  function automatic logic [N_STREAMS-1:0] lowest(input logic [N_STREAMS-1:0] value);
    return value & (~value + {{(N_STREAMS-1){1'b0}}, 1'b1});
  endfunction

  function automatic logic [N_STREAMS-1:0] after_mask(input logic [INDEX_BITS-1:0] last);
    logic [N_STREAMS-1:0] mask;
    for (int index = 0; index < N_STREAMS; index++) begin
      mask[index] = index > int'(last);
    end
    return mask;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [N_STREAMS-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < N_STREAMS; bit_index++) begin
      index = index | ({INDEX_BITS{one_hot[bit_index]}} & INDEX_BITS'(bit_index));
    end
    return index;
  endfunction

  logic [1:0][N_STREAMS-1:0] channel_grant;
  logic [1:0]                queue_valid;
  logic [15:0]               cycle_q;

  // --------------------------------------------------------------------------
  // Request cycle counter
  // --------------------------------------------------------------------------
  // Ages are differences over requests that are queued or outstanding, and
  // the generator clock runs whenever one is, so the counter stops with it
  always_ff @(posedge clk_gen) begin
    if (!rst_n) begin
      cycle_q <= 16'd0;
    end else begin
      cycle_q <= cycle_q + 16'd1;
    end
  end

  assign cycle = cycle_q;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [INDEX_BITS-1:0] last_q;
    logic                  out_valid_q;
    request_t              out_entry_q;
    logic                  skid_valid_q;
    request_t              skid_entry_q;
    logic [N_STREAMS-1:0]  candidates;
    logic [N_STREAMS-1:0]  upper;
    request_t              entry;
    logic                  space;
    logic                  pop;

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------
    assign space      = ~skid_valid_q;
    assign candidates = request & (channel == 0 ? ~port : port) & {N_STREAMS{space}};
    assign upper      = candidates & after_mask(last_q);

    assign channel_grant[channel] = |upper ? lowest(upper) : lowest(candidates);
    assign push[channel]          = |candidates;

    // Pointers run on the free clock, so that a short reset always clears them
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q <= INDEX_BITS'(N_STREAMS - 1);
      end else if (push[channel]) begin
        last_q <= encode(channel_grant[channel]);
      end
    end

    // ------------------------------------------------------------------------
    // Granted entry, one-hot select
    // ------------------------------------------------------------------------
    always_comb begin
      entry = '0;
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        if (channel_grant[channel][stream]) begin
          entry.line_address = entry.line_address | line_address[stream];
          entry.slot         = entry.slot | slot[stream];
          entry.info         = entry.info | info[stream];
        end
      end
      entry.generation = generation;
    end

    assign push_slot[channel]  = entry.slot;
    assign wrap_event[channel] = push[channel] & entry.info.address_error;

    // ------------------------------------------------------------------------
    // Output register with a skid entry behind it
    // ------------------------------------------------------------------------
    assign pop = out_valid_q & mem_ready[channel];

    always_ff @(posedge clk_gen) begin
      if (!rst_n) begin
        out_valid_q  <= 1'b0;
        skid_valid_q <= 1'b0;
      end else if (skid_valid_q) begin
        if (pop) begin
          skid_valid_q <= 1'b0;
        end
      end else if (push[channel]) begin
        if (out_valid_q & ~pop) begin
          skid_valid_q <= 1'b1;
        end else begin
          out_valid_q <= 1'b1;
        end
      end else if (pop) begin
        out_valid_q <= 1'b0;
      end
    end

    always_ff @(posedge clk_gen) begin
      if (skid_valid_q) begin
        if (pop) begin
          out_entry_q <= skid_entry_q;
        end
      end else if (push[channel]) begin
        if (out_valid_q & ~pop) begin
          skid_entry_q <= entry;
        end else begin
          out_entry_q <= entry;
        end
      end
    end

    assign mem_valid[channel] = out_valid_q;
    assign mem_addr[channel]  = {out_entry_q.line_address, 6'd0};
    assign mem_tag[channel]   = {out_entry_q.generation, out_entry_q.slot};

    // The tag entry records the cycle of acceptance
    assign tag_write[channel] = pop;
    assign tag_slot[channel]  = out_entry_q.slot;
    assign tag_data[channel]  = {16'd0, cycle, out_entry_q.info};

    assign queue_valid[channel] = out_valid_q | skid_valid_q;

    // ------------------------------------------------------------------------
    // Outstanding slots, reserved when the request is queued
    // ------------------------------------------------------------------------
    // A slot is accepted once its request has left on the channel, and only
    // then can a return match it. A slot released while its request of the
    // current generation is out turns stale, and its return is then dropped
    // like one of an old generation.
    logic [63:0] busy_q;
    logic [63:0] generation_q;
    logic [63:0] accepted_q;
    logic [63:0] stale_q;
    logic [63:0] reserve;
    logic [63:0] accept;
    logic [63:0] busy_d;
    logic [63:0] same_generation_d;
    logic [63:0] current;

    assign reserve           = {63'd0, push[channel]} << entry.slot;
    assign accept            = {63'd0, pop} << out_entry_q.slot;
    assign busy_d            = (busy_q & ~return_clear[channel]) | reserve;
    assign same_generation_d = reserve | ~(generation_q ^ {64{generation}});
    assign current           = busy_q & ~(generation_q ^ {64{generation}}) & ~stale_q;

    always_ff @(posedge clk_gen) begin
      if (!rst_n) begin
        busy_q     <= '0;
        accepted_q <= '0;
        stale_q    <= '0;
      end else begin
        busy_q     <= busy_d;
        accepted_q <= busy_d & ~reserve & (accepted_q | accept);
        stale_q    <= busy_d & (stale_q | (release_slots[channel] & same_generation_d));
      end
    end

    always_ff @(posedge clk_gen) begin
      for (int index = 0; index < 64; index++) begin
        if (reserve[index]) begin
          generation_q[index] <= generation;
        end
      end
    end

    assign slot_busy[channel]       = busy_q;
    assign slot_generation[channel] = generation_q;
    assign slot_returnable[channel] = busy_q & accepted_q;
    assign slot_reserved[channel]   = current;
    assign slot_accepted[channel]   = current & accepted_q;
    assign port_busy[channel]       = |busy_q;

    // A generator never requests a slot that is outstanding
    always @(posedge clk_gen) begin
      if (rst_n) begin
        assert (~|(reserve & busy_q));
      end
    end
  end

  assign grant = channel_grant[0] | channel_grant[1];

  // --------------------------------------------------------------------------
  // Loop start waits for the generation it would make current
  // --------------------------------------------------------------------------
  assign start_blocked = |((slot_busy[0] & (slot_generation[0] ^ {64{generation}})) | (slot_busy[1] & (slot_generation[1] ^ {64{generation}})));
  assign queue_busy    = |queue_valid;

endmodule
