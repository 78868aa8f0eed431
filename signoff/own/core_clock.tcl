# ============================================================================
# core_clock.tcl : core clock insertion and skew through the hierarchy
# ============================================================================

source [file join [file dirname [info script]] own.tcl]

# Figures of the core clock over the groups of sinks: insertion is the
# latest late latency, skew is bounded with CRPR by own::tree_skew
proc core_figures {groups partition_pins} {
    set figures [dict create]
    set all {}
    dict for {group pins} $groups {
        if {[llength $pins] == 0} {
            own::fail "core_clk reaches no sink in $group"
            continue
        }
        lappend all {*}$pins
        dict set figures group $group [own::tree_skew $pins core_clk]
    }
    dict set figures all [own::tree_skew $all core_clk]

    # A partition's clock pin is timed at the cells that its port net feeds
    # inside the partition, since a hierarchical pin has no arrival of its
    # own. The earliest of them stands for the pin.
    set entries {}
    dict for {partition pins} $partition_pins {
        set first ""
        set first_time ""
        foreach pin $pins {
            set latency [own::latency $pin core_clk rise max]
            if {$latency ne "" && ($first eq "" || $latency < $first_time)} {
                set first $pin
                set first_time $latency
            }
        }
        if {$first eq ""} {
            error "core_clk reaches no cell behind $partition/core_clk"
        }
        dict set figures pin $partition $first_time
        lappend entries $first
    }
    dict set figures pins [own::tree_skew $entries core_clk]
    return $figures
}

own::run core_clock/[lindex [own::corner] 0] {
    set insertion_limit [own::limit CORE_INSERTION_NS 5.1]
    set skew_limit      [own::limit CORE_SKEW_NS 0.8]
    set pin_limit       [own::limit CORE_PIN_NS 2.2]
    set pin_spread      [own::limit CORE_PIN_SPREAD_NS 0.15]
    set inner_limit     [own::limit CORE_INNER_NS 2.6]
    set inner_skew      [own::limit CORE_INNER_SKEW_NS 0.45]

    set corner [own::corner]
    set sources [own::link_flat $corner]
    set ::clock_tree_built 1
    read_sdc constraints/dlfa_top_func.sdc
    set_propagated_clock [all_clocks]
    sta::find_timing

    # Sinks by level: flops and SRAM clock pins of the top, then of each
    # partition instance
    set partitions [lsort [lmap cell [get_cells -filter "ref_name == dlfa_carrier"] {get_full_name $cell}]]
    set groups [dict create top {}]
    foreach partition $partitions {
        dict set groups $partition {}
    }
    set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    if {[llength $macros] != 20} {
        error "[llength $macros] SRAM macros found, 20 expected"
    }
    set macro_pins [get_pins -of_objects $macros -filter "direction == input && is_clock"]
    foreach pin [lsort -unique [concat [all_registers -edge_triggered -clock_pins] $macro_pins]] {
        if {[own::latency $pin core_clk rise max] eq ""} continue
        set group [lindex [split [get_full_name $pin] /] 0]
        if {![dict exists $groups $group]} {
            set group top
        }
        dict lappend groups $group $pin
    }
    set partition_pins [dict create]
    foreach partition $partitions {
        set pins {}
        foreach pin [get_pins -of_objects [get_nets $partition/core_clk]] {
            if {[string match $partition/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
                lappend pins $pin
            }
        }
        dict set partition_pins $partition $pins
    }
    set macro_sinks 0
    dict for {group pins} $groups {
        foreach pin $pins {
            if {[lsearch -exact $macro_pins $pin] >= 0} {
                incr macro_sinks
            }
        }
    }

    # Derated as the constraints give it, then nominal for comparison
    set derated [core_figures $groups $partition_pins]
    set register_mean [mean_clock_arrival core_clk]
    unset_timing_derate
    sta::find_timing
    sta::worst_slack_cmd max
    set nominal [core_figures $groups $partition_pins]

    puts ""
    puts "core_clk at [lindex $corner 0], flat, derates 0.95 early and 1.05 late, nominal in brackets"
    dict for {level source} $sources {
        puts "  $level parasitics from $source"
    }
    puts "  [dict get $derated all count] sinks, $macro_sinks of them SRAM clock pins"
    puts [format "  mean arrival at the registers, midway between early and late: %.3f ns" $register_mean]
    puts ""
    puts [format "%-12s %6s %17s %17s %17s %17s %9s" level sinks "pin, late" "first, early" "last, late" "skew, CRPR" "pin->last"]
    set inner_worst 0.0
    set inner_skew_worst 0.0
    set nominal_inner 0.0
    set nominal_inner_skew 0.0
    dict for {group figures} [dict get $derated group] {
        set plain [dict get $nominal group $group]
        set row [format "%-12s %6d" $group [dict get $figures count]]
        if {$group eq "top"} {
            append row [format " %17s" -]
        } else {
            set pin [dict get $derated pin $group]
            append row [format " %7.3f (%7.3f)" $pin [dict get $nominal pin $group]]
            set inner_worst      [expr {max($inner_worst, [dict get $figures latest] - $pin)}]
            set inner_skew_worst [expr {max($inner_skew_worst, [dict get $figures skew])}]
            set nominal_inner      [expr {max($nominal_inner, [dict get $plain latest] - [dict get $nominal pin $group])}]
            set nominal_inner_skew [expr {max($nominal_inner_skew, [dict get $plain skew])}]
        }
        foreach key {earliest latest skew} {
            append row [format " %7.3f (%7.3f)" [dict get $figures $key] [dict get $plain $key]]
        }
        if {$group ne "top"} {
            append row [format " %9.3f" [expr {[dict get $figures latest] - $pin}]]
        }
        puts $row
    }

    set all [dict get $derated all]
    puts ""
    puts "Worst skew pair: late [get_full_name [dict get $all late_sink]],\
          early [get_full_name [dict get $all early_sink]],\
          shared to [get_full_name [dict get $all shared]], credit [format %.3f [dict get $all credit]] ns"

    set pin_times [dict values [dict get $derated pin]]
    set plain_pins [dict values [dict get $nominal pin]]
    set rows [list \
        "insertion, port to any sink"   [dict get $all latest]              [dict get $nominal all latest] $insertion_limit \
        "skew, every sink"              [dict get $all skew]                [dict get $nominal all skew]   $skew_limit \
        "port to partition pin"         [tcl::mathfunc::max {*}$pin_times]  [tcl::mathfunc::max {*}$plain_pins] $pin_limit \
        "  spread over the partitions"  [dict get $derated pins skew]       [dict get $nominal pins skew]  $pin_spread \
        "partition pin to any sink"     $inner_worst                        $nominal_inner                 $inner_limit \
        "  skew inside a partition"     $inner_skew_worst                   $nominal_inner_skew            $inner_skew]
    puts ""
    puts [format "%-36s %9s %9s %9s" figure derated nominal limit]
    foreach {figure value plain limit} $rows {
        puts [format "%-36s %9.3f %9.3f %9.3f" $figure $value $plain $limit]
        own::check {$value <= $limit} [format "%s %.3f ns over %.3f" [string trim $figure] $value $limit]
    }
}
