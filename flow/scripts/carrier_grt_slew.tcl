# ============================================================================
# carrier_grt_slew.tcl : slew repair on the final global routes
# ============================================================================

# With Metal4 closed in front of the bank pins (carrier_route.tcl), the
# address nets reach their pins on Metal2 and Metal3 detours, and in run r22
# the address A_ADDR[1] of bank 0 reached 0.6147 ns at the slow corner once
# extracted, against the bank's limit of 0.5952 ns. The flow repairs slew
# once after global routing, before its hold repair and antenna repair
# change the nets again, and no later step repairs slew: in a trial on this
# flow's global route (before this hook) the address A_ADDR[7]
# of bank 2, driven by a sg13g2_nand2_1 over its diode, read 0.5954 ns on
# the final global routes, also after a repair_design with a 20% margin run
# at this point:
#
# repair_design sees such a pin's slew on the global routes but finds
# nothing to buffer on its Steiner estimate of the net, so it leaves it.
# Here, in the global route stage's own session, after all its repairs,
# the driver of each bank input whose slew on the global routes exceeds 80%
# of the bank's slow-corner limit (0.5952 ns in the bank's Liberty; its
# fast-corner limit, 0.38 ns, lies further from the fast slews) is sized up
# within its function, which leaves room for the detailed router's detours;
# in the trial above, sg13g2_nand2_2 in place of sg13g2_nand2_1 took that
# pin from 0.5954 to 0.4415 ns. The changed nets are routed again
# incrementally before the stage writes its database, whose guides the
# detailed router reads. A driver without a larger size gets a buffer
# after it, and a pin left over the bar stops the stage.
set bank_limit 0.5952
set bar [expr {0.8 * $bank_limit}]
set block [ord::get_db_block]

proc bank_pins_over {block bar} {
    set over {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x32_c2_bm_bist"} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $bar} {
                lappend over [list $pin $slew]
            }
        }
    }
    return $over
}

proc larger_master {name} {
    if {![regexp {^(.*)_(\d+)$} $name -> base size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next <= $size} continue
        set master [[ord::get_db] findMaster ${base}_$next]
        if {$master ne "NULL"} {
            return ${base}_$next
        }
    }
    return ""
}

# Each round is routed before the next one reads its slews, so that a net
# that a round creates or changes has its global route when it is judged.
estimate_parasitics -global_routing
set resized 0
for {set round 0} {$round < 3} {incr round} {
    set over [bank_pins_over $block $bar]
    if {![llength $over]} break
    global_route -start_incremental
    foreach item $over {
        lassign $item pin slew
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                set driver [get_cells -of_objects $other]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 950 "no driver for [get_full_name $pin]"
        }
        set master [get_property $driver ref_name]
        set larger [larger_master $master]
        if {$larger ne ""} {
            puts [format "carrier_grt_slew: %s at %.4f ns, driver %s from %s to %s" \
                [get_full_name $pin] $slew [get_full_name $driver] $master $larger]
            replace_cell $driver $larger
        } else {
            # A driver at its largest size gets a buffer beside it that
            # drives the net's loads, made by odb, since insert_buffer stops
            # with EST-0104 on global route parasitics
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] bank_slew_$resized]
            set output [odb::dbNet_create $block bank_slew_net_$resized]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            $inst setLocation {*}[[sta::sta_to_db_inst $driver] getLocation]
            $inst setPlacementStatus PLACED
            puts [format "carrier_grt_slew: %s at %.4f ns, sg13g2_buf_4 after %s (%s)" \
                [get_full_name $pin] $slew [get_full_name $driver] $master]
        }
        incr resized
    }
    global_connect
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair_$round.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose
set over [bank_pins_over $block $bar]
if {[llength $over]} {
    utl::error FLW 952 "[llength $over] bank inputs over [format %.4f $bar] ns after three rounds of sizing and incremental routing"
}
puts "carrier_grt_slew: $resized drivers of bank inputs sized up or buffered; every bank input within [format %.4f $bar] ns"
