# ============================================================================
# carrier_clock_trim.tcl : clock tree balance on global route parasitics
# ============================================================================

# The post-tree hook balances the tree on placement estimates. Its 200 um
# legs then spread from 0.145 to 0.275 ns at the slow corner once globally
# routed (run r17), more than the 0.15 ns that the plan's 0.35 ns inside a
# partition leaves beside the derates. The tree is therefore routed once
# here, and early subtrees and registers are delayed as in the post-tree
# hook, with the buffers added by odb between incremental routes, since
# insert_buffer stops with a floating-point fault in this stage.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set ::block [ord::get_db_block]
set block $::block
set ::db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

proc sink_arrivals {} {
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set times [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrival core_clk slow]} {
            dict set times [sta::sta_to_db_pin $pin] [expr {[dict get $arrival core_clk slow] * 1e9}]
        }
    }
    return $times
}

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

# A buffer between a net's driver and the given loads, at a point in um
proc buffer_loads {net loads master_name name x y} {
    set inst   [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc box_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Subtrees first, as high in the tree as they can be, and single registers
# only once no subtree is early
global_route -congestion_iterations 30
set ::sink_times [sink_arrivals]
set sorted [lsort -real [dict values $::sink_times]]
set target [lindex $sorted [expr {int(0.99 * [llength $sorted])}]]
set clock_root [$block findNet core_clk]
set trimmed 0
set single 0
for {set round 0} {$round < 8} {incr round} {
    set ::latest_memo [dict create]
    set early {}
    foreach child [tree_children $clock_root] {
        lappend early {*}[early_subtrees $child $target]
    }
    set singles {}
    if {![llength $early]} {
        dict for {iterm time} $::sink_times {
            if {$target - $time > 0.10 && [[[$iterm getInst] getMaster] getName] ne "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
                lappend singles $iterm
            }
        }
    }
    puts [format "trim round %d: target %.3f ns, sinks %.3f to %.3f ns, %d early subtrees, %d early registers" \
        $round $target [lindex $sorted 0] [lindex $sorted end] [llength $early] [llength $singles]]
    if {![llength $early] && ![llength $singles]} break

    global_route -start_incremental
    foreach net $early {
        set driver ""
        set loads {}
        set trunk 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
                if {![dict exists $::sink_times $iterm]} {
                    set trunk 1
                }
            }
        }
        lassign [box_center $driver] x y
        buffer_loads $net $loads [expr {$trunk || [llength $loads] > 8 ? "sg13g2_buf_8" : "sg13g2_buf_4"}] clock_trim$trimmed $x $y
        incr trimmed
    }
    foreach iterm $singles {
        lassign [box_center $iterm] x y
        buffer_loads [$iterm getNet] [list $iterm] sg13g2_buf_1 clock_trim_pin$single $x $y
        incr single
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file /dev/null
    set ::sink_times [sink_arrivals]
    set sorted [lsort -real [dict values $::sink_times]]
}
puts [format "clock trim: %d subtree buffers, %d single registers, sinks %.3f to %.3f ns at the slow corner" \
    $trimmed $single [lindex $sorted 0] [lindex $sorted end]]

# The stage routes again from scratch, so the parasitics go back to
# placement estimates here.
estimate_parasitics -placement
