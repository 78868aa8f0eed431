# ============================================================================
# top_cts.tcl : register tree balance and timing repair after the tree
# ============================================================================

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Clock arrival at a pin in ns for one corner, midway between early and
# late. The test clock probe below counts only where it is asked for.
proc arrival {pin_name corner {wanted ""}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        if {($wanted eq "" && $clock ne "test_probe") || $clock eq $wanted} {
            if {[dict exists $corners $corner]} {
                return [expr {[dict get $corners $corner] * 1e9}]
            }
        }
    }
    return ""
}

# Clock pins below a net, through the tree's buffers and inverters
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc statistics {pins corner} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
        set value [arrival $pin $corner]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Mean internal clock arrival of the partition, from its slow timing model
proc partition_tree {} {
    foreach file $::env(SLOW_LIB_FILES) {
        if {[string match *dlfa_carrier_slow.lib $file]} {
            set handle [open $file]
            set text [read $handle]
            close $handle
            set found {}
            foreach kind {min max} {
                set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
                if {![regexp $pattern $text -> value]} {
                    utl::error FLW 940 "no ${kind}_clock_tree_path in $file"
                }
                lappend found $value
            }
            return $found
        }
    }
    utl::error FLW 941 "no slow view of dlfa_carrier among SLOW_LIB_FILES"
}

set partition_pins {}
set payload_pins {}
foreach index {0 1 2 3} {
    lappend partition_pins u_carrier$index/core_clk
    lappend payload_pins u_paybuf$index/u_sram/u_macro/B_CLK
}

# ----------------------------------------------------------------------------
# Register trees to the partitions' mean internal arrival
# ----------------------------------------------------------------------------

# Top registers are clocked with the partitions' registers, at the mean of
# the partition pins' arrival plus the partition's own tree. The target is
# held to 4.8 ns, the plan's total, in case the view gives a tree that is
# not built yet. Placement estimates read the top's register trees 0.10 ns
# slower, against the partition pins, than the routed extraction does (run
# r10: 1.308 ns from the pins to the registers' mean estimated, 1.210 ns
# extracted, on the same final netlist), so the target is raised by that
# much.
lassign [partition_tree] tree_min tree_max
set tree_mean [expr {$tree_min > 0 ? ($tree_min + $tree_max) / 2.0 : $tree_max}]
set pin_mean  [lindex [statistics $partition_pins slow] 0]
set target    [expr {min($pin_mean + $tree_mean + 0.10, 4.8)}]
puts [format "core registers: partition pins at %.3f ns, partition tree %.3f to %.3f ns, target %.3f ns" \
    $pin_mean $tree_min $tree_max $target]

set delay_cells {
    0.60 sg13g2_dlygate4sd3_1
    0.25 sg13g2_dlygate4sd1_1
    0.12 sg13g2_buf_4
    0.05 sg13g2_buf_2
}

foreach index {0 1 2 3} {
    set tap [$::block findNet core_registers$index]
    set tap_driver [[$::block findInst core_registers${index}_driver] getLocation]
    set location [list [expr {[lindex $tap_driver 0] / double($::dbu)}] [expr {[lindex $tap_driver 1] / double($::dbu)}]]
    set pins [sinks_below $tap]

    for {set added 0} {$added < 8} {incr added} {
        set mean [lindex [statistics $pins slow] 0]
        set short [expr {$target - $mean}]
        set cell ""
        foreach {least name} $delay_cells {
            if {$short >= $least} {
                set cell $name
                break
            }
        }
        if {$cell eq ""} break
        insert_buffer -net core_registers$index -buffer_cell $cell -location $location \
            -buffer_name core_registers${index}_delay$added
        estimate_parasitics -placement
    }
    puts [format "core registers %d: %d delay cells, mean %.3f ns" $index $added [lindex [statistics $pins slow] 0]]
}

# ----------------------------------------------------------------------------
# Payload macro write clocks
# ----------------------------------------------------------------------------

# The tree builder reaches the four write clock pins, spread over the die,
# with long last wires whose slew passes the pins' 0.38 ns limit. Each pin
# gets a buffer of its own beside it.
foreach index {0 1 2 3} {
    set pin u_paybuf$index/u_sram/u_macro/A_CLK
    set iterm [[$::block findInst u_paybuf$index/u_sram/u_macro] findITerm A_CLK]
    lassign [pin_location $iterm] x y
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name payload_write_clock
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early core registers to the mean
# ----------------------------------------------------------------------------

# The tree builder leaves the odd register on an upper level of its tree,
# clocked well ahead of the rest, while sign-off holds registers on port
# paths within 0.5 ns of the mean and the plan holds every core sink,
# partitions included, within 0.8 ns. With 5% derates that skew counts a
# tenth of the insertion as well, so a register more than 0.1 ns early gets
# a delay cell on its own clock pin.
set core_pins {}
foreach index {0 1 2 3} {
    lappend core_pins {*}[sinks_below [$::block findNet core_registers$index]]
}
set core_mean [lindex [statistics $core_pins slow] 0]
set delayed 0
foreach pin $core_pins {
    for {set added 0} {$added < 3} {incr added} {
        set short [expr {$core_mean - [arrival $pin slow]}]
        if {$short < 0.10} break
        set cell [expr {$short >= 0.45 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        set iterm [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $cell \
            -location [pin_location $iterm] -buffer_name core_register_delay
        estimate_parasitics -placement
        incr delayed
    }
}
puts [format "early core registers: %d delay cells on clock pins, core mean %.3f ns" $delayed $core_mean]

# ----------------------------------------------------------------------------
# Payload read clocks with the core registers
# ----------------------------------------------------------------------------

# The plan's skew counts macro clock pins too, so each payload macro's read
# clock leg is delayed to the core registers' mean. Its read data then
# reaches the read register a little later in the cycle, with over 2 ns of
# the period left. A delay cell is too weak for the long wire to the
# macro's pin, so a buffer drives that wire and the delay cells go ahead of
# it. Each inserted cell takes the place nearest the loads on its net.
foreach index {0 1 2 3} {
    set pin u_paybuf$index/u_sram/u_macro/B_CLK
    set leg_driver [[$::block findInst core_payload${index}_driver] getLocation]
    set location [list [expr {[lindex $leg_driver 0] / double($::dbu)}] [expr {[lindex $leg_driver 1] / double($::dbu)}]]
    insert_buffer -net core_payload$index -buffer_cell sg13g2_buf_8 -location $location \
        -buffer_name core_payload${index}_wire
    estimate_parasitics -placement

    set wire_driver ""
    foreach iterm [[$::block findNet core_payload$index] getITerms] {
        if {[$iterm isOutputSignal]} {
            set wire_driver [$iterm getInst]
        }
    }
    set leg [[[$wire_driver findITerm A] getNet] getName]
    for {set added 0} {$added < 6} {incr added} {
        set short [expr {$core_mean - [arrival $pin slow]}]
        set cell ""
        foreach {least name} $delay_cells {
            if {$short >= $least} {
                set cell $name
                break
            }
        }
        if {$cell eq ""} break
        insert_buffer -net $leg -buffer_cell $cell -location $location \
            -buffer_name core_payload${index}_delay$added
        estimate_parasitics -placement
    }
    puts [format "payload read clock %d: %d delay cells, %.3f ns against the core mean %.3f ns" \
        $index $added [arrival $pin slow] $core_mean]
}

# ----------------------------------------------------------------------------
# Test clock branches to the shift mode's common arrival
# ----------------------------------------------------------------------------

# In shift mode every root selects test_clk, and sign-off holds the port
# registers of all three trees to one mean. The test clock branch into the
# link and ring roots is delayed until each tree's registers arrive with
# the core registers, the link tree 1.3 ns later: its falling-edge capture
# flops, about 2.3 ns ahead of the tree on their short branch, take the lanes
# half a test period after the mean arrival. The test clock is timed here
# as a probe clock only.
proc registers_only {pins} {
    set kept {}
    foreach pin $pins {
        set inst [$::block findInst [file dirname $pin]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend kept $pin
        }
    }
    return $kept
}

set ::domain_sinks [dict create \
    core [registers_only [concat {*}[lmap index {0 1 2 3} {sinks_below [$::block findNet core_registers$index]}]]] \
    rx   [registers_only [concat [sinks_below [$::block findNet rx_capture_rise]] [sinks_below [$::block findNet rx_capture_fall]] \
        [sinks_below [$::block findNet rx_tree_root]]]] \
    ring [registers_only [sinks_below [$::block findNet ring_root]]]]
set ::domain_muxes {core u_clkrst/u_core_mux/u_cell rx u_clkrst/u_rx_mux/u_cell ring u_clkrst/u_ring_mux/u_cell}

create_clock -name test_probe -period 40 [get_ports test_clk]
set_propagated_clock [get_clocks test_probe]

proc shift_arrival {domain} {
    set mux [dict get $::domain_muxes $domain]
    set tree [expr {[lindex [statistics [dict get $::domain_sinks $domain] slow] 0] - [arrival $mux/A0 slow]}]
    return [expr {[arrival $mux/A1 slow test_probe] + $tree}]
}

set shift_offset [dict create rx 1.3 ring 0.0]
foreach domain {rx ring} {
    set shift_target [expr {[shift_arrival core] + [dict get $shift_offset $domain]}]
    set mux [dict get $::domain_muxes $domain]
    set location [[$::block findInst $mux] getLocation]
    set location [list [expr {[lindex $location 0] / double($::dbu)}] [expr {[lindex $location 1] / double($::dbu)}]]
    for {set added 0} {$added < 8} {incr added} {
        set short [expr {$shift_target - [shift_arrival $domain]}]
        set cell ""
        foreach {least name} $delay_cells {
            if {$short >= $least} {
                set cell $name
                break
            }
        }
        if {$cell eq ""} break
        set net [[[$::block findInst $mux] findITerm A1] getNet]
        set name test_clock_${domain}_delay$added
        insert_buffer -net [$net getName] -load_pins [list $mux/A1] -buffer_cell $cell -location $location \
            -buffer_name $name -net_name $name
        estimate_parasitics -placement
    }
    puts [format "test clock to %s root: %d delay cells, shift arrival %.3f ns against %.3f ns" \
        $domain $added [shift_arrival $domain] $shift_target]
}
delete_clock [get_clocks test_probe]

# ----------------------------------------------------------------------------
# Sinks left on long tree wires
# ----------------------------------------------------------------------------

# The tree builder leaves the odd register on an upper level of its tree,
# at the end of a long wire, where its clock edge is too slow for the
# 150 ps that sign-off allows at the typical corner. Such a pin gets a
# buffer of its own beside it.
set stragglers 0
foreach pin [concat $core_pins [dict get $::domain_sinks rx] [dict get $::domain_sinks ring]] {
    if {[get_property [get_pins $pin] slew_max] <= 0.25} continue
    set iterm [[$::block findInst [file dirname $pin]] findITerm [file tail $pin]]
    insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
        -location [pin_location $iterm] -buffer_name clock_sink_buffer
    incr stragglers
}
estimate_parasitics -placement
puts "clock sinks on long wires: $stragglers buffered"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_registers {}
foreach index {0 1 2 3} {
    lappend core_registers {*}[sinks_below [$::block findNet core_registers$index]]
}
set groups [list \
    "core_clk to partition pins"     $partition_pins \
    "core_clk to payload macros"     $payload_pins \
    "core_clk to top registers"      $core_registers \
    "rx_clk to capture flops"        [concat [sinks_below [$::block findNet rx_capture_rise]] [sinks_below [$::block findNet rx_capture_fall]]] \
    "rx_clk to other link sinks"     [sinks_below [$::block findNet rx_tree_root]] \
    "ring_clk to ring node"          [sinks_below [$::block findNet ring_root]]]

set handle [open $::env(REPORTS_DIR)/clock_plan.rpt w]
puts $handle [format "%-30s %6s  %-22s  %-22s" "Clock insertion (ns)" sinks "slow mean min max" "fast mean min max"]
foreach {label pins} $groups {
    lassign [statistics $pins slow] slow_mean slow_min slow_max count
    lassign [statistics $pins fast] fast_mean fast_min fast_max
    puts $handle [format "%-30s %6d  %6.3f %6.3f %6.3f  %6.3f %6.3f %6.3f" \
        $label $count $slow_mean $slow_min $slow_max $fast_mean $fast_min $fast_max]
}
close $handle
puts [exec cat $::env(REPORTS_DIR)/clock_plan.rpt]

# ----------------------------------------------------------------------------
# Constraints with the built tree, then repair
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean arrival once the tree is built,
# so the flow's constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(DLFA_FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
