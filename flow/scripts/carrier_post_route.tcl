# ============================================================================
# carrier_post_route.tcl : clock and hold fixes on the extracted partition
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Every placed cell is locked, so that legalizing moves only the new ones,
# and the nets whose pins changed are routed again
proc lock_placed {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc route_changed {locked nets} {
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The old wires still reach the moved pins. Nets go by name, since a net
    # that a removed buffer drove is gone by now.
    foreach name [lsort -unique $nets] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    detailed_route {*}$::all_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route {*}$::all_args
    }
}

set routed $::env(RESULTS_DIR)/5_2_route_unfixed.odb

# ----------------------------------------------------------------------------
# Late clock branches
# ----------------------------------------------------------------------------

# The balance and trim buffers chosen on the extracted partition
# (carrier_clock_pins.tcl) are taken out, their loads joined to the net
# above them. Each is left unconnected here and destroyed with its empty
# net before the fill cells (carrier_fill_prep.tcl): in run r28, buffers
# destroyed in this session, ahead of its later detailed routes, left a
# database on which the fill step's filler_placement crashed (signal 11 in
# dbInst::create).
set ::env(DLFA_CLOCK_ODB)  $routed
set ::env(DLFA_CLOCK_LIST) $::env(RESULTS_DIR)/5_2_clock_buffers.txt
write_db $routed
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(DLFA_ROOT)/flow/scripts/carrier_clock_pins.tcl >@ stdout 2>@ stderr

set handle [open $::env(DLFA_CLOCK_LIST)]
set buffers [split [string trim [read $handle]] "\n"]
close $handle

set emptied {}
if {[llength $buffers]} {
    set locked [lock_placed $block]
    global_route -start_incremental
    set changed {}
    foreach name $buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 957 "no clock buffer $name in the routed partition"
        }
        set above [[$inst findITerm A] getNet]
        set below [[$inst findITerm X] getNet]
        foreach iterm [$below getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $above
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                $iterm disconnect
            }
        }
        lappend changed [$above getName]
        lappend emptied [$below getName]
    }
    route_changed $locked $changed
    puts "carrier_post_route: [llength $buffers] clock balance and trim buffers taken out"
}
set handle [open $::env(RESULTS_DIR)/5_2_clock_nets.txt w]
puts $handle [join $emptied "\n"]
close $handle

# ----------------------------------------------------------------------------
# Hold on the extracted parasitics
# ----------------------------------------------------------------------------

# Global routing estimated hold at some bank inputs up to 0.18 ns better
# than extraction, and sign-off found one 3 ps short at the fast corner.
# The routed database is timed again in a session of its own, because
# extraction drops the router's patches, and each input that keeps less
# than the margin gets a delay cell in front of it.
set ::env(DLFA_HOLD_ODB)  $routed
set ::env(DLFA_HOLD_PINS) $::env(RESULTS_DIR)/5_2_hold_pins.txt
write_db $routed
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::env(DLFA_ROOT)/flow/scripts/carrier_hold_pins.tcl >@ stdout 2>@ stderr

set handle [open $::env(DLFA_HOLD_PINS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
puts "hold: [llength $names] inputs get a delay cell"

if {[llength $names]} {
    set locked [lock_placed $block]
    global_route -start_incremental
    set changed {}
    set index 0
    foreach name $names {
        set pin  [get_pins $name]
        set term [sta::sta_to_db_pin $pin]
        set box  [$term getBBox]
        lappend changed [[$term getNet] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list $x $y] \
            -buffer_name hold_route_$index -net_name hold_route_net_$index
        lappend changed [[$term getNet] getName]
        incr index
    }
    route_changed $locked $changed
}

# ----------------------------------------------------------------------------
# Metal4 opened again in front of the bank pins
# ----------------------------------------------------------------------------

# carrier_route.tcl closed Metal4 in front of the bank pins with diodes for
# routing; the routed database keeps no such blockage. Each closed span
# touches a bank's pin edge; the partition has no other Metal4 obstruction.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "Metal4"} continue
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x32_c2_bm_bist"} continue
        set bank [$inst getBBox]
        if {[$box xMin] >= [$bank xMin] - 10000 && [$box xMax] <= [$bank xMax] + 10000
            && ([$box yMax] == [$bank yMin] || [$box yMin] == [$bank yMax])} {
            set found 1
            break
        }
    }
    if {!$found} {
        utl::error FLW 949 "a Metal4 obstruction that no bank pin edge explains: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    odb::dbObstruction_destroy $obstruction
    incr removed
}
if {$removed == 0} {
    utl::error FLW 949 "no Metal4 span in front of the bank pins to open"
}
puts "carrier_post_route: Metal4 opened in $removed spans in front of the bank pins"
