# ============================================================================
# carrier_post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Bank clock buffers
# ----------------------------------------------------------------------------

# The tree clusters the banks with the clock gates, and one leaf buffer
# drove all four bank clock pins over about 900 um of wire (0.28 ns of slew
# at the fast corner, with hold misses at the bank inputs). Each bank gets
# a buffer of its own at its clock pin, which detailed placement then moves
# into the nearest row outside the halo.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x32_c2_bm_bist"} continue
    set name [$inst getName]
    set pin  [[$inst findITerm A_CLK] getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set bank [lindex [split $name /] 1]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/A_CLK] \
        -location [list $x $y] -buffer_name clkbuf_$bank -net_name clknet_$bank
    [[$inst findITerm A_CLK] getNet] setSigType CLOCK
}

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

# Gated registers are clocked through a clock gate and a small tree of their
# own, and arrived up to 0.4 ns after the free registers in the trials of
# run r17 (sinks 1.74 to 2.13 ns at the slow corner). With 5% derates the
# skew inside the
# partition is the nominal spread plus about a tenth of the insertion, so
# the nominal spread must stay near 0.15 ns for the plan's 0.35 ns. The
# target is the 99th percentile of the sink arrivals at the slow corner
# before any change. Each subtree whose latest sink is ahead of it by more
# than the delay of one buffer (0.12 ns on a leaf, 0.15 ns on a branch)
# gets a buffer on its root net, as high in the tree as possible, so that a
# few buffers move many sinks. The walk repeats until no subtree is early,
# and registers still 0.10 ns ahead get a buffer on their own clock pin.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc sink_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times [dict create]
    set ::sink_pins [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival core_clk slow]} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set times $iterm [expr {[dict get $arrival core_clk slow] * 1e9}]
            dict set ::sink_pins $iterm $pin
        }
    }
    return $times
}

# Nets below a clock net, through buffer inputs and clock gate clock pins
proc tree_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {([regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A") || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [$output getNet]
                }
            }
        }
    }
    return $children
}

proc subtree_latest {net} {
    if {[dict exists $::latest_memo $net]} {
        return [dict get $::latest_memo $net]
    }
    set latest ""
    foreach iterm [$net getITerms] {
        if {[dict exists $::sink_times $iterm]} {
            set time [dict get $::sink_times $iterm]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    foreach child [tree_children $net] {
        set time [subtree_latest $child]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    dict set ::latest_memo $net $latest
    return $latest
}

proc early_subtrees {net target} {
    set latest [subtree_latest $net]
    if {$latest eq ""} {
        return {}
    }
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![dict exists $::sink_times $iterm]} {
            set leaf 0
        }
    }
    if {$target - $latest > ($leaf ? 0.12 : 0.15)} {
        return [list $net]
    }
    set found {}
    foreach child [tree_children $net] {
        lappend found {*}[early_subtrees $child $target]
    }
    return $found
}

# insert_buffer may add a number to the names given, so the new buffer is
# found beside the net that it was put on.
proc mark_clock_buffer {net prefix} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $prefix* [$inst getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL"} {
                    [$pin getNet] setSigType CLOCK
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Fanout of the tree's buffers
# ----------------------------------------------------------------------------

# The tree builder gave the root buffer of one gated tree 16 branch buffers
# (run r19), over Liberty's fanout limit of 8. Each clock net of a buffer
# with more than eight loads is split by location into groups of at most
# eight, each behind a buffer of the driver's size at the group's center.
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_buf_} $master]} continue

    set sta_pins [dict create]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        dict set sta_pins [sta::sta_to_db_pin $pin] $pin
    }
    set by_x {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend by_x [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set by_x   [lsort -real -index 1 $by_x]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $by_x [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
        insert_buffer -load_pins [lmap member $members {dict get $sta_pins [lindex $member 0]}] -buffer_cell $master \
            -location [list $x $y] -buffer_name clock_split$split_count -net_name clock_split_net$split_count
        mark_clock_buffer $net clock_split$split_count
        incr split_count
    }
}
puts "clock nets split by fanout: $split_count buffers added"

set clock_root [$block findNet core_clk]
set balance_count 0
set ::sink_times [sink_arrivals]
set sorted [lsort -real [dict values $::sink_times]]
set target [lindex $sorted [expr {int(0.99 * [llength $sorted])}]]
for {set round 0} {$round < 6} {incr round} {
    set ::sink_times  [sink_arrivals]
    set ::latest_memo [dict create]
    set sorted [lsort -real [dict values $::sink_times]]
    set early {}
    foreach child [tree_children $clock_root] {
        lappend early {*}[early_subtrees $child $target]
    }
    puts [format "balance round %d: target %.3f ns, sinks %.3f to %.3f ns, %d early subtrees" \
        $round $target [lindex $sorted 0] [lindex $sorted end] [llength $early]]
    if {![llength $early]} break

    foreach net $early {
        set driver ""
        set loads 0
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
                if {![dict exists $::sink_times $iterm]} {
                    set trunk 1
                }
            }
        }
        set box  [$driver getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set cell [expr {$trunk || $loads > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        insert_buffer -net [$net getName] -buffer_cell $cell -location [list $x $y] \
            -buffer_name clock_balance$balance_count -net_name clock_balance_net$balance_count
        mark_clock_buffer $net clock_balance$balance_count
        incr balance_count
    }
}

# Registers still ahead on a leaf that is on time, one sg13g2_buf_1 (about
# 0.12 ns) a round
set single 0
for {set round 0} {$round < 3} {incr round} {
    set ::sink_times [sink_arrivals]
    set added 0
    dict for {iterm time} $::sink_times {
        if {$target - $time > 0.10 && [[[$iterm getInst] getMaster] getName] ne "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
            set box [$iterm getBBox]
            set net [$iterm getNet]
            insert_buffer -load_pins [list [dict get $::sink_pins $iterm]] -buffer_cell sg13g2_buf_1 \
                -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
                -buffer_name early_clock_delay$single -net_name early_clock_net$single
            mark_clock_buffer $net early_clock_delay$single
            incr single
            incr added
        }
    }
    if {!$added} break
}
set ::sink_times [sink_arrivals]
set sorted [lsort -real [dict values $::sink_times]]
puts [format "tree balance: %d subtree buffers, %d single registers, sinks %.3f to %.3f ns at the slow corner" \
    $balance_count $single [lindex $sorted 0] [lindex $sorted end]]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The SDC is read again with the tree marked as built, so that every port
# delay counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DLFA_FLOW_SDC)
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
foreach corner $::env(CORNERS) {
    puts "hold at $corner"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
