// ==========================================================================
// ldb_pkg.sv
// Shared sizes and entry layouts
// ==========================================================================

package ldb_pkg;

  // --------------------------------------------------------------------------
  // Line information kept in the tag macro, low 32 bits
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        address_error;
    logic [1:0]  widen;
    logic        sign;
    logic [1:0]  size;
    logic [5:0]  offset;
    logic [15:0] line;
    logic [3:0]  stream;
  } line_info_t;

  // Tag macro word
  typedef struct packed {
    logic [15:0] zero;
    logic [15:0] stamp;
    line_info_t  info;
  } tag_entry_t;

  // Request register entry
  typedef struct packed {
    logic [41:0] line_address;
    logic        generation;
    logic [5:0]  slot;
    line_info_t  info;
  } request_t;

  // Descriptor as presented on desc_data
  typedef struct packed {
    logic [9:0]  reserved;
    logic [3:0]  stream;
    logic        port;
    logic [1:0]  widen;
    logic        sign;
    logic [1:0]  size;
    logic [5:0]  depth_m1;
    logic [5:0]  offset;
    logic [15:0] count;
    logic [31:0] stride;
    logic [47:0] start;
  } descriptor_t;

endpackage
