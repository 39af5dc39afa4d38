# ==========================================================================
# cones.tcl
# Gating cones of the patched netlist, by port name
# ==========================================================================

# The patched netlist's cells as {name master {pin net ...}}. Yosys writes
# one cell per statement, with escaped names ending in a space.
proc netlist_cells {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells {}
    foreach {match master name body} [regexp -all -inline {\n\s*([A-Za-z0-9_]+)\s+(\\?\S+)\s*\(([^;]*)\);} $text] {
        if {$master in {module input output wire assign}} continue
        set pins {}
        foreach {pin_match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^)]*?)\s*\)} $body] {
            lappend pins $pin [string trimleft $net \\]
        }
        lappend cells [list $name $master $pins]
    }
    return $cells
}

# For each bit of each bus, the one cell that reads the port. It must be a
# two-input AND whose other input comes from the bus's valid port through
# buffers only. Returns {port {master data_pin enable_pin valid_port} ...}.
proc gating_cones {file buses} {
    set readers {}
    set drivers {}
    set by_name {}
    foreach cell [netlist_cells $file] {
        lassign $cell name master pins
        dict set by_name $name $cell
        dict for {pin connection} $pins {
            if {$pin in {Y GCLK QN Q}} {
                dict set drivers $connection $name
                continue
            }
            # A macro's bus pin takes a concatenation of nets or a slice
            foreach net [split [string trim $connection "{} "] ,] {
                set net [string trimleft [string trim $net] \\]
                if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $net -> bus high low]} {
                    for {set bit $low} {$bit <= $high} {incr bit} {
                        dict lappend readers "$bus\[$bit\]" [list $name $pin]
                    }
                } else {
                    dict lappend readers $net [list $name $pin]
                }
            }
        }
    }

    set cones {}
    foreach {bus valid width} $buses {
        for {set bit 0} {$bit < $width} {incr bit} {
            set port "$bus\[$bit\]"
            if {![dict exists $readers $port] || [llength [dict get $readers $port]] != 1} {
                error "cones: $port is not read by exactly one cell"
            }
            lassign [lindex [dict get $readers $port] 0] name data_pin
            lassign [dict get $by_name $name] name master pins
            if {![string match AND2x* $master] || [dict size $pins] != 3} {
                error "cones: $port is read by $name, a $master, not a two-input AND"
            }
            set inputs [lsearch -all -inline -not -exact [dict keys $pins] Y]
            set enable_pin [lindex [lsearch -all -inline -not -exact $inputs $data_pin] 0]

            # Back from the enable pin through buffers to a port
            set net [dict get $pins $enable_pin]
            while {[dict exists $drivers $net]} {
                lassign [dict get $by_name [dict get $drivers $net]] driver driver_master driver_pins
                if {![string match BUF* $driver_master]} {
                    error "cones: the enable of $name passes $driver, a $driver_master"
                }
                set net [dict get $driver_pins A]
            }
            if {$net ne $valid} {
                error "cones: the enable of $name comes from $net, not $valid"
            }
            dict set cones $port [list $master $data_pin $enable_pin $valid]
        }
    }
    return $cones
}
