# ============================================================================
# carrier_clock_pins.tcl : late trim buffers of the routed clock tree
# ============================================================================

# The tree is balanced on placement estimates (carrier_post_cts.tcl) and
# trimmed on global routes (carrier_clock_trim.tcl), both by buffers that
# delay early branches, and the branches behind those buffers come out
# later than the rest once extracted: in run r26 the latest sinks, behind
# trim buffers, reached 1.76 ns from the partition pin at slow against a
# median of 1.60 ns, and the skew inside a partition read 0.454 ns derated
# against its budget of 0.45. Sizing those buffers up made their sinks
# later still, as the larger input loads the net above. This session
# extracts the routed partition at the slow corner alone and chooses the
# balance and trim buffers to take out, latest first: those whose last sink
# is more than DLFA_CLOCK_LATE after the median sink, and whose sinks all
# stay at least DLFA_CLOCK_LATE / 4 after the earliest sink without the
# buffer's own delay. It writes their names for the hook to remove.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DLFA_CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef [file rootname $::env(DLFA_CLOCK_LIST)].spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(DLFA_FLOW_SDC)
set_propagated_clock [all_clocks]
sta::find_timing

set block [ord::get_db_block]
set late_bar $::env(DLFA_CLOCK_LATE)

proc late_latency {pin} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
        set time [expr {([$path arrival] - [[sta::find_clock core_clk] time rise]) * 1e9}]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# ----------------------------------------------------------------------------
# Sinks and the trim buffers above them
# ----------------------------------------------------------------------------

set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
        lappend sinks [get_pins [$inst getName]/A_CLK]
    }
}
if {[llength $sinks] < 4000} {
    utl::error FLW 956 "[llength $sinks] clock sinks found, over 4,000 expected"
}

set times [dict create]
set sinks_of [dict create]
foreach pin $sinks {
    set time [late_latency $pin]
    if {$time eq ""} continue
    set name [get_full_name $pin]
    dict set times $name $time
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {^clock_(trim|balance)} [$driver getName]]} {
            dict lappend sinks_of [$driver getName] $name
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
}
set sorted [lsort -real [dict values $times]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set floor  [expr {[lindex $sorted 0] + $late_bar / 4.0}]

# ----------------------------------------------------------------------------
# Trim buffers to take out
# ----------------------------------------------------------------------------

set candidates {}
dict for {trim names} $sinks_of {
    set last [tcl::mathfunc::max {*}[lmap name $names {dict get $times $name}]]
    if {$last - $median > $late_bar} {
        set delay [expr {[late_latency [get_pins $trim/X]] - [late_latency [get_pins $trim/A]]}]
        lappend candidates [list $trim $last $delay]
    }
}

# A sink under two removed buffers loses both delays
set shift [dict create]
set removed {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate trim last delay
    set fits 1
    foreach name [dict get $sinks_of $trim] {
        set moved [expr {[dict get $times $name] - $delay}]
        if {[dict exists $shift $name]} {
            set moved [expr {$moved - [dict get $shift $name]}]
        }
        if {$moved < $floor} {
            set fits 0
            break
        }
    }
    if {!$fits} continue
    foreach name [dict get $sinks_of $trim] {
        dict incr shift $name 0
        dict set shift $name [expr {[dict get $shift $name] + $delay}]
    }
    lappend removed $trim
    puts [format "clock pins: %s out, %d sinks, last %.4f ns, its delay %.4f ns" \
        $trim [llength [dict get $sinks_of $trim]] $last $delay]
}

set last_after ""
dict for {name time} $times {
    if {[dict exists $shift $name]} {
        set time [expr {$time - [dict get $shift $name]}]
    }
    if {$last_after eq "" || $time > $last_after} {
        set last_after $time
    }
}
puts [format "clock pins: median %.4f ns, sinks %.4f to %.4f ns at slow, %d balance and trim buffers out, last sink %.4f ns by their delays" \
    $median [lindex $sorted 0] [lindex $sorted end] [llength $removed] $last_after]

set list [open $::env(DLFA_CLOCK_LIST) w]
foreach trim $removed {
    puts $list $trim
}
close $list
