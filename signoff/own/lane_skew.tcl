# ============================================================================
# lane_skew.tcl : link lane data against clock delay, one corner
# ============================================================================

source [file join [file dirname [info script]] own.tcl]

set corner [own::corner]
set role   [lindex $corner 0]

# Lane skew of every capture flop and edge: a dict keyed by lane, edge and
# flop, each holding the late and the early figure. The data and clock paths
# share nothing from their ports, so the late figure is the late data delay
# less the early clock delay, and the early figure the early data delay less
# the late clock delay, as setup and hold checks bound them.
proc lane_skews {lanes} {
    set skews [dict create]
    foreach lane $lanes {
        foreach side {max min} {
            set ends [find_timing_paths -from [get_ports $lane] -path_delay $side \
                          -group_path_count 1000 -endpoint_path_count 8]
            foreach end $ends {
                set points [get_property $end points]
                set data  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                set clock_path [$end target_clk_path]
                set clock [expr {([$clock_path arrival] - [[$clock_path start_path] arrival]) * 1e9}]
                set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                set flop [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
                set key [list $lane $edge $flop]
                set skew [expr {$data - $clock}]
                if {$side eq "max"} {
                    if {![dict exists $skews $key late] || $skew > [lindex [dict get $skews $key late] 2]} {
                        dict set skews $key late [list $data $clock $skew]
                    }
                } else {
                    if {![dict exists $skews $key early] || $skew < [lindex [dict get $skews $key early] 2]} {
                        dict set skews $key early [list $data $clock $skew]
                    }
                }
            }
        }
    }
    return $skews
}

own::run lane_skew/$role {
    set limit [own::limit LANE_SKEW_NS 0.6]
    lassign [own::load dlfa_top [own::input OWN_TOP_ODB] $corner] source spef
    set ::clock_tree_built 1
    read_sdc constraints/dlfa_top_func.sdc
    set_propagated_clock [all_clocks]
    set lanes {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_frame}

    # Derated as the constraints give it, then nominal for comparison
    set derated [lane_skews $lanes]
    unset_timing_derate
    set nominal [lane_skews $lanes]

    puts ""
    puts "Lane skew at $role, parasitics from $source ($spef)"
    puts "Late: data late less clock early. Early: data early less clock late. Derates 0.95 early, 1.05 late"
    puts ""
    puts [format "%-11s %-4s %-24s | %7s %7s %7s | %7s %7s %7s | %7s %7s" \
              "" "" "" "late" "" "" "early" "" "" "nominal" ""]
    puts [format "%-11s %-4s %-24s | %7s %7s %7s | %7s %7s %7s | %7s %7s" \
              lane edge "capture flop" data clock skew data clock skew late early]

    set worst 0.0
    set worst_name ""
    set nominal_worst 0.0
    set over 0
    set measured 0
    set found [lsort -unique [lmap key [dict keys $derated] {lrange $key 0 1}]]
    foreach lane $lanes {
        foreach edge {rise fall} {
            if {[lsearch -exact $found [list $lane $edge]] < 0} {
                own::fail "$lane has no $edge-edge capture flop"
            }
        }
    }
    foreach key [lsort [dict keys $derated]] {
        lassign $key lane edge flop
        set complete 1
        foreach side {late early} {
            if {![dict exists $derated $key $side] || ![dict exists $nominal $key $side]} {
                own::fail "$lane $edge $flop has no $side path"
                set complete 0
            }
        }
        if {!$complete} continue
        lassign [dict get $derated $key late]  late_data late_clock late_skew
        lassign [dict get $derated $key early] early_data early_clock early_skew
        set nominal_late  [lindex [dict get $nominal $key late] 2]
        set nominal_early [lindex [dict get $nominal $key early] 2]
        puts [format "%-11s %-4s %-24s | %7.3f %7.3f %+7.3f | %7.3f %7.3f %+7.3f | %+7.3f %+7.3f" \
                  $lane $edge [string range $flop end-23 end] $late_data $late_clock $late_skew \
                  $early_data $early_clock $early_skew $nominal_late $nominal_early]
        incr measured
        foreach skew [list $late_skew $early_skew] {
            if {abs($skew) > $limit} {
                incr over
            }
            if {abs($skew) >= abs($worst)} {
                set worst $skew
                set worst_name "$lane $edge"
            }
        }
        foreach skew [list $nominal_late $nominal_early] {
            if {abs($skew) >= abs($nominal_worst)} {
                set nominal_worst $skew
            }
        }
    }
    if {$measured != 10} {
        own::fail "$measured lane capture flops measured, 10 expected"
    }
    puts ""
    puts [format "Worst %+.3f ns derated (%s), %+.3f ns nominal, limit %.3f ns, judged derated" \
              $worst $worst_name $nominal_worst $limit]
    own::check {$over == 0} [format "%d lane edge figures over %.3f ns, worst %+.3f ns at %s" \
                                 $over $limit $worst $worst_name]
}
