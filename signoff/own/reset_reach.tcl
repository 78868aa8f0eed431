# ============================================================================
# reset_reach.tcl : link reset and ring crossing registers
# ============================================================================

source [file join [file dirname [info script]] own.tcl]

own::run reset_reach {
    set netlist [own::input OWN_TOP_NETLIST]
    foreach file [own::libraries [own::corner]] {
        read_liberty $file
    }
    read_verilog $netlist
    link_design dlfa_top

    # ------------------------------------------------------------------------
    # Link reset
    # ------------------------------------------------------------------------

    # Functional mode, no clocks: every path from the port is unconstrained,
    # and a path stops at a register's data pin or where test_mode blocks it.
    # Clear and preset arcs are followed, so that an asynchronous reset is
    # traced through its flop to the macro pins that it moves.
    set sta_preset_clear_arcs_enabled 1
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]

    set data_pins  [dict create]
    set async_pins [dict create]
    foreach pin [all_registers -data_pins] {
        dict set data_pins [get_full_name $pin] 1
    }
    foreach pin [all_registers -async_pins] {
        dict set async_pins [get_full_name $pin] 1
    }
    set payload_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
    if {[llength $payload_macros] != 4} {
        error "[llength $payload_macros] payload macros found, 4 expected"
    }
    set macro_pins [dict create]
    foreach macro $payload_macros {
        foreach pin [get_pins -of_objects $macro] {
            dict set macro_pins [get_full_name $pin] 1
        }
    }

    set ends [find_timing_paths -from [get_ports rx_rst_n] -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1]
    set counts [dict create data 0 blocked 0 async 0 macro 0 other 0]

    puts ""
    puts "paths from rx_rst_n in func mode, $netlist"
    puts ""
    puts [format "%-60s %s" endpoint kind]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {[dict exists $macro_pins $name]} {
            set kind macro
        } elseif {[dict exists $async_pins $name]} {
            set kind async
        } elseif {[dict exists $data_pins $name]} {
            set kind data
        } elseif {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            # a gate input where the constant on test_mode stops the path
            set kind blocked
        } else {
            set kind other
        }
        dict incr counts $kind
        puts [format "%-60s %s" $name $kind]
    }

    puts ""
    puts [format "%-40s %6s" "endpoint kind" count]
    dict for {kind count} $counts {
        puts [format "%-40s %6d" $kind $count]
    }

    # One data pin: the synchronizer's first stage. Any other register that
    # samples the port directly could go metastable as the reset falls.
    own::check {[dict get $counts data] == 1} "rx_rst_n reaches [dict get $counts data] register data pins, 1 expected"
    own::check {[dict get $counts async] == 0} "rx_rst_n reaches [dict get $counts async] asynchronous reset or set pins"
    own::check {[dict get $counts macro] == 0} "rx_rst_n reaches [dict get $counts macro] payload macro pins"
    own::check {[dict get $counts other] == 0} "rx_rst_n ends at [dict get $counts other] other pins"

    # ------------------------------------------------------------------------
    # Ring and core crossing registers
    # ------------------------------------------------------------------------

    # Request fields and read data held across the ring and core domains:
    # each register's reset pin must be held by a tie cell alone.
    set expected [dict create req_op 4 req_unit 8 req_addr 8 req_wdata 32 cross_rdata 32]
    set found [dict create]
    set reset_held 0
    set reset_driven {}
    foreach cell [all_registers -cells] {
        if {![regexp {^u_ring/(req_op|req_unit|req_addr|req_wdata|cross_rdata)\[} [get_full_name $cell] -> field]} {
            continue
        }
        dict incr found $field
        foreach pin [get_pins -of_objects $cell] {
            if {![dict exists $async_pins [get_full_name $pin]]} continue
            set drivers {}
            foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $other direction] eq "output"} {
                    lappend drivers [get_property [get_cells -of_objects $other] ref_name]
                }
            }
            if {$drivers eq "sg13g2_tiehi"} {
                incr reset_held
            } else {
                if {$drivers eq ""} {
                    set drivers "a port of its module"
                }
                lappend reset_driven "[get_full_name $pin] ([join $drivers {, }])"
            }
        }
    }

    puts ""
    puts [format "%-40s %6s %6s" "crossing register" found expected]
    dict for {field count} $expected {
        set have [expr {[dict exists $found $field] ? [dict get $found $field] : 0}]
        puts [format "%-40s %6d %6d" u_ring/$field $have $count]
        own::check {$have == $count} "$have u_ring/$field registers found, $count expected"
    }
    puts [format "%-40s %6d" "reset pins held by a tie cell" $reset_held]
    foreach pin $reset_driven {
        puts "reset pin not held by a tie cell: $pin"
    }
    own::check {[llength $reset_driven] == 0} "[llength $reset_driven] crossing register reset pins not held by a tie cell"
    own::check {$reset_held >= 84} "$reset_held crossing register reset pins held, 84 expected"
}
