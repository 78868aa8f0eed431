# ============================================================================
# rx_clock.tcl : link clock insertion and capture flop spread
# ============================================================================

source [file join [file dirname [info script]] own.tcl]

# Insertion over every sink and spread over the capture flops, bounded as
# own::tree_skew does
proc rx_figures {sinks captures} {
    return [dict create all [own::tree_skew $sinks rx_clk] captures [own::tree_skew $captures rx_clk]]
}

own::run rx_clock/[lindex [own::corner] 0] {
    set insertion_limit [own::limit RX_INSERTION_NS 3.5]
    set spread_limit    [own::limit RX_SPREAD_NS 0.5]

    set corner [own::corner]
    lassign [own::load dlfa_top [own::input OWN_TOP_ODB] $corner] source spef
    set ::clock_tree_built 1
    read_sdc constraints/dlfa_top_func.sdc
    set_propagated_clock [all_clocks]
    sta::find_timing

    # Every sink of rx_clk: flops and SRAM clock pins
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set candidates [concat [all_registers -edge_triggered -clock_pins] \
                        [get_pins -of_objects $macros -filter "direction == input && is_clock"]]
    set sinks {}
    foreach pin [lsort -unique $candidates] {
        if {[own::latency $pin rx_clk rise max] ne ""} {
            lappend sinks $pin
        }
    }
    if {[llength $sinks] == 0} {
        error "rx_clk reaches no register"
    }

    # Capture flops of the lanes
    set lanes [get_ports {rx_data[*] rx_frame}]
    set captures [dict create]
    foreach end [find_timing_paths -from $lanes -group_path_count 1000 -endpoint_path_count 2] {
        set flop [get_cells -of_objects [get_property $end endpoint]]
        set clock_pin [get_pins -of_objects $flop -filter "direction == input && is_clock"]
        dict set captures [get_full_name $clock_pin] [list $clock_pin \
            [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]]
    }
    if {[dict size $captures] != 10} {
        own::fail "[dict size $captures] lane capture flops found, 10 expected"
    }
    set capture_pins [lmap {name entry} $captures {lindex $entry 0}]

    # Derated as the constraints give it, then nominal for comparison
    set derated [rx_figures $sinks $capture_pins]
    set capture_times [dict create]
    dict for {name entry} $captures {
        set pin [lindex $entry 0]
        dict set capture_times $name [list [own::latency $pin rx_clk rise max] [own::latency $pin rx_clk rise min]]
    }
    unset_timing_derate
    sta::find_timing
    sta::worst_slack_cmd max
    set nominal [rx_figures $sinks $capture_pins]

    puts ""
    puts "rx_clk at [lindex $corner 0], parasitics from $source ($spef)"
    puts "Derates 0.95 early and 1.05 late, nominal in brackets"
    puts ""
    puts [format "%-40s %-5s %9s %9s" "capture flop clock pin" edge late early]
    foreach name [lsort [dict keys $captures]] {
        lassign [dict get $capture_times $name] late early
        if {$late eq "" || $early eq ""} {
            own::fail "rx_clk does not reach $name"
            continue
        }
        puts [format "%-40s %-5s %9.3f %9.3f" $name [lindex [dict get $captures $name] 1] $late $early]
    }

    set all [dict get $derated all]
    set spread [dict get $derated captures]
    puts ""
    puts "Latest sink [get_full_name [dict get $all late_sink]]"
    puts "Capture spread pair: late [get_full_name [dict get $spread late_sink]],\
          early [get_full_name [dict get $spread early_sink]],\
          shared to [get_full_name [dict get $spread shared]], credit [format %.3f [dict get $spread credit]] ns"
    puts ""
    puts [format "%-36s %9s %9s %9s %7s" figure derated nominal limit sinks]
    puts [format "%-36s %9.3f %9.3f %9.3f %7d" "insertion, every rx_clk sink" [dict get $all latest] \
              [dict get $nominal all latest] $insertion_limit [dict get $all count]]
    puts [format "%-36s %9.3f %9.3f" "  earliest sink, early" [dict get $all earliest] [dict get $nominal all earliest]]
    puts [format "%-36s %9.3f %9.3f %9.3f %7d" "spread, lane capture flops, CRPR" [dict get $spread skew] \
              [dict get $nominal captures skew] $spread_limit [dict get $spread count]]

    set insertion [dict get $all latest]
    set capture_spread [dict get $spread skew]
    own::check {$insertion <= $insertion_limit} [format "insertion %.3f ns over %.3f" $insertion $insertion_limit]
    own::check {$capture_spread <= $spread_limit} [format "capture spread %.3f ns over %.3f" $capture_spread $spread_limit]
}
