# ============================================================================
# top_eco.tcl : spine leg balance, slew repair, hold delay on the strobe
#               outputs and diodes where the wire and hold repairs split
#               partition nets
# ============================================================================

# Flat through the hierarchy, the output budgets of sym_ready and sym_slot
# count from the mean arrival of every core register, partitions included,
# which lies about 0.1 ns after the top's own registers at the fast corner.
# Those ports then miss hold by up to 0.034 ns, while the top alone passes.
# Each gets a delay cell ahead of its port buffer; their setup budget has
# over 5 ns to spare.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# Unchanged cells stay where they are
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# ----------------------------------------------------------------------------
# Slew and capacitance on the extracted wires
# ----------------------------------------------------------------------------

# The flow repairs slew on estimated wires, and sign-off extracts the routed
# top with the kit's rules: in run r12 it read 0.654 ns at a payload macro
# address pin against a limit of 0.595 ns, where the flow's final report had
# 0.600. Sign-off takes the slow corner at the extraction's maximum RC,
# about 11% over nominal. The routed top is extracted with the kit's rules
# at nominal (flow/eco/top_extract.tcl, in a session of its own), and
# repair_design mends each pin within 20% of its limit. The nets whose pins it changes are routed again below, with the
# strobe nets.
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set spef $::env(RESULTS_DIR)/6_0_eco_extracted.spef
if {![file isfile $spef]} {
    utl::error FLW 933 "no extraction of the routed top, $spef"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
# ----------------------------------------------------------------------------
# Spine legs balanced on the extracted wires
# ----------------------------------------------------------------------------

# The core spine gives each partition pin the same stages and leg length,
# but the router takes the legs on different paths, so the spread of the
# partition pins' arrivals follows the routes: the own check core_clock read
# 0.166 ns at slow, derated, against the plan's 0.15 ns on a build of commit
# ca7c6b0, with the late arrivals at the pins 1.288, 1.328, 1.394 and
# 1.364 ns (carriers 0 to 3). Each leaf buffer (sg13g2_buf_16) drives its
# partition pin (0.118 pF in the partition's view), its payload macro's
# branch and the tap of the top's registers nearby, so a smaller leaf delays
# the whole region alike and leaves the region's own timing as it was. On
# that build's nominal extraction a sg13g2_buf_8 leaf added 0.047 to 0.058
# ns at the pin (slew 0.154 to 0.176 ns at slow) and a sg13g2_buf_4 0.179
# to 0.208 ns. Those steps are too coarse where two legs of one half are
# early together: in run r26 carriers 0 and 1 reached their pins 0.13 ns
# before carrier 2, and with sg13g2_buf_8 leaves the spread was still
# 0.184 ns derated. The half's branch drivers (upper and north, or lower
# and south), which feed both its legs, are therefore sized with its
# leaves, each partition pin and spine driver input kept within the clock
# slew bar of the next section.
set clock_bar 0.17
proc late_clock_arrival {pin} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -scene slow -digits 4 $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        utl::error FLW 953 "report_arrival at [get_full_name $pin]: $message $text"
    }
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        utl::error FLW 953 "no core_clk arrival at [get_full_name $pin]: $text"
    }
    return $late
}
set legs {
    0 {core_spine_upper_driver core_spine_north_driver core_spine_leaf0_driver}
    1 {core_spine_upper_driver core_spine_north_driver core_spine_leaf1_driver}
    2 {core_spine_lower_driver core_spine_south_driver core_spine_leaf2_driver}
    3 {core_spine_lower_driver core_spine_south_driver core_spine_leaf3_driver}
}
dict for {index drivers} $legs {
    foreach name $drivers {
        if {[get_property [get_cells $name] ref_name] ne "sg13g2_buf_16"} {
            utl::error FLW 954 "spine driver $name is [get_property [get_cells $name] ref_name], not sg13g2_buf_16"
        }
    }
}

# Late arrivals at the four partition pins, or nothing where a partition
# pin or a spine driver's input is over the clock slew bar
proc leg_arrivals {bar} {
    set pins [get_pins core_spine_*_driver/A]
    foreach index {0 1 2 3} {
        lappend pins [get_pins u_carrier$index/core_clk]
    }
    foreach pin $pins {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $bar} {
            return {}
        }
    }
    set arrivals {}
    foreach index {0 1 2 3} {
        lappend arrivals [late_clock_arrival [get_pins u_carrier$index/core_clk]]
    }
    return $arrivals
}
proc spread {arrivals} {
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

set leg_arrivals [leg_arrivals 1e9]
set latest 0
foreach index {1 2 3} {
    if {[lindex $leg_arrivals $index] > [lindex $leg_arrivals $latest]} {
        set latest $index
    }
}
puts [format "eco: partition pin arrivals %s ns, spread %.4f ns" [join $leg_arrivals " "] [spread $leg_arrivals]]

# The half of the spine without the latest leg tries each size of its two
# branch drivers and of its two leaves, and the latest leg's sibling each
# size of its leaf; the sizes with the least spread are kept.
if {$latest < 2} {
    set early_branch {core_spine_lower_driver core_spine_south_driver}
    set early_leaves {core_spine_leaf2_driver core_spine_leaf3_driver}
    set sibling core_spine_leaf[expr {1 - $latest}]_driver
} else {
    set early_branch {core_spine_upper_driver core_spine_north_driver}
    set early_leaves {core_spine_leaf0_driver core_spine_leaf1_driver}
    set sibling core_spine_leaf[expr {5 - $latest}]_driver
}
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set best_sizes {}
set best_spread [spread $leg_arrivals]
foreach first $sizes {
    replace_cell [get_cells [lindex $early_branch 0]] $first
    foreach second $sizes {
        replace_cell [get_cells [lindex $early_branch 1]] $second
        foreach leaf_a $sizes {
            replace_cell [get_cells [lindex $early_leaves 0]] $leaf_a
            foreach leaf_b $sizes {
                replace_cell [get_cells [lindex $early_leaves 1]] $leaf_b
                foreach leaf_c $sizes {
                    replace_cell [get_cells $sibling] $leaf_c
                    set arrivals [leg_arrivals $clock_bar]
                    if {[llength $arrivals] && [spread $arrivals] < $best_spread - 0.001} {
                        set best_spread [spread $arrivals]
                        set best_sizes [list $first $second $leaf_a $leaf_b $leaf_c]
                    }
                }
            }
        }
    }
}
if {![llength $best_sizes]} {
    set best_sizes [lrepeat 5 sg13g2_buf_16]
}
set leg_resized {}
foreach name [concat $early_branch $early_leaves [list $sibling]] size $best_sizes {
    replace_cell [get_cells $name] $size
    if {$size ne "sg13g2_buf_16"} {
        lappend leg_resized [sta::sta_to_db_inst [get_cells $name]]
        puts "eco: spine driver $name takes $size"
    }
}
set leg_arrivals [leg_arrivals 1e9]
puts [format "eco: partition pin arrivals after %s ns, spread %.4f ns" [join $leg_arrivals " "] [spread $leg_arrivals]]

# ----------------------------------------------------------------------------
# rx_clk insertion
# ----------------------------------------------------------------------------

# The specification limits rx_clk insertion to 3.5 ns at slow, derated. In
# run r29 the own check read 3.585 ns at u_rx/frame_end, whose leaf buffer
# took its input at 0.319 ns of slew from a sg13g2_buf_8 branch driving a
# long net (3.470 ns in r26). On the latest rx_clk sink's path, the driver
# of each buffer whose input slew is over 0.15 ns at slow is sized up, as
# far as sg13g2_buf_16, for up to four rounds while the latest sink moves.
proc net_driver {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return [get_cells -of_objects $pin]
        }
    }
    return ""
}
proc rx_arrival {pin} {
    sta::redirect_string_begin
    catch {report_arrival -scene slow -digits 4 $pin}
    set text [sta::redirect_string_end]
    if {[regexp {\(rx_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}
proc rx_latest {pins} {
    set latest ""
    set latest_time ""
    foreach pin $pins {
        set time [rx_arrival $pin]
        if {$time ne "" && ($latest eq "" || $time > $latest_time)} {
            set latest $pin
            set latest_time $time
        }
    }
    return [list $latest $latest_time]
}
set rx_pins {}
foreach pin [all_registers -clock_pins] {
    if {[rx_arrival $pin] ne ""} {
        lappend rx_pins $pin
    }
}
lassign [rx_latest $rx_pins] rx_pin rx_time
puts [format "eco: latest rx_clk sink %s at %.4f ns, %d sinks" [get_full_name $rx_pin] $rx_time [llength $rx_pins]]
set rx_bar 0.12
set rx_resized {}
for {set round 0} {$round < 6} {incr round} {
    set changed 0
    set pin $rx_pin
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver [get_nets -of_objects $pin]]
        if {$driver eq "" || ![regexp {^sg13g2_buf_(\d+)$} [get_property $driver ref_name] -> size]} break
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $rx_bar && $size < 16} {
            set larger sg13g2_buf_[expr {$size * 2}]
            puts [format "eco: rx_clk driver %s from sg13g2_buf_%d to %s, %s at %.4f ns" [get_full_name $driver] \
                $size $larger [get_full_name $pin] [get_property $pin slew_max_rise]]
            replace_cell $driver $larger
            lappend rx_resized [sta::sta_to_db_inst $driver]
            set changed 1
        }
        set pin [get_pins [get_full_name $driver]/A]
    }
    if {!$changed} break
    lassign [rx_latest $rx_pins] rx_pin rx_time
    puts [format "eco: latest rx_clk sink %s at %.4f ns" [get_full_name $rx_pin] $rx_time]
}

# ----------------------------------------------------------------------------
# Clock slew at the register clock pins
# ----------------------------------------------------------------------------

# Sign-off holds the slew at every clock pin to 150 ps at the typical
# corner, and repair_design leaves clock nets alone. On the same build, the
# rx_clk tree's branch net clknet_4_12_0_rx_tree_root_regs, a sg13g2_buf_8
# driving 480 um to three leaf buffers and two registers, gave
# u_paybuf1/write_data[15] 189.4 ps at typical in sign-off (five pins over),
# and 0.2297 ns at slow on this stage's nominal extraction, so a slow
# nominal slew of 0.17 ns here stands for about 140 ps in sign-off. The
# driver of each net with a register or macro clock pin over 0.17 ns at slow
# is sized up, as far as sg13g2_buf_16 (in that trial sg13g2_buf_16 took
# write_data[15] to 0.1804 ns); the pins still over then get a sg13g2_buf_8
# of their own, placed at their middle.
proc clock_pins_over {bar} {
    set over {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] > $bar || [get_property $pin slew_max_fall] > $bar} {
            lappend over $pin
        }
    }
    return $over
}
set clock_resized {}
set clock_over [clock_pins_over $clock_bar]
puts "eco: [llength $clock_over] clock pins over $clock_bar ns at slow"
foreach pin $clock_over {
    set net [get_nets -of_objects $pin]
    set driver [net_driver $net]
    if {$driver eq ""} {
        utl::error FLW 955 "clock pin [get_full_name $pin] has no driver on its net"
    }
    set master [get_property $driver ref_name]
    foreach size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        if {![regexp {^sg13g2_buf_(\d+)$} $master -> now] || [lindex [split $size _] end] <= $now} continue
        if {[get_property $pin slew_max_rise] <= $clock_bar && [get_property $pin slew_max_fall] <= $clock_bar} break
        replace_cell $driver $size
        set master $size
        puts [format "eco: clock driver %s now %s, %s at %.4f ns" [get_full_name $driver] $size \
            [get_full_name $pin] [get_property $pin slew_max_rise]]
        set inst [sta::sta_to_db_inst $driver]
        if {[lsearch -exact $clock_resized $inst] < 0} {
            lappend clock_resized $inst
        }
    }
}
set clock_over [clock_pins_over $clock_bar]
set clock_split {}
foreach pin $clock_over {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend clock_split $net $pin
}
dict for {net pins} $clock_split {
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name clock_slew_[llength $clock_resized] -net_name clock_slew_net_[llength $clock_resized]
    puts "eco: [llength $pins] clock pins of $net get a sg13g2_buf_8 of their own"
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_resized [$iterm getInst]
        }
    }
}

report_check_types -max_slew -max_capacitance -violators
puts "eco: worst slew slack before repair [format %.4f [sta::max_slew_check_slack]] ns"

set before [net_pins $block]
repair_design -slew_margin 20 -cap_margin 20
set after [net_pins $block]
set touched {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend touched [$block findNet $name]
    }
}
puts "eco: repair_design changed the pins of [llength $touched] nets"
foreach inst [concat $leg_resized $rx_resized $clock_resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}

set ports [concat [lmap bit {0 1 2 3} {string cat "sym_ready\[$bit\]"}] \
                  [lmap bit {0 1 2 3 4 5 6 7} {string cat "sym_slot\[$bit\]"}]]
foreach port $ports {
    set bterm [$block findBTerm $port]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        utl::error FLW 930 "no driver on port $port"
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    lassign [$driver getLocation] x y
    insert_buffer -net [$net getName] -load_pins [list "[$driver getName]/A"] \
        -buffer_cell sg13g2_dlygate4sd1_1 -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name strobe_hold_delay -net_name strobe_hold_net
    lappend touched $net
}
puts "eco: [llength $ports] strobe outputs get a hold delay cell"

# ----------------------------------------------------------------------------
# Antenna diodes where the wire and hold repairs split partition nets
# ----------------------------------------------------------------------------

# The top's routing script puts a diode beside each gate that a partition
# output drives and at each partition input, and then the flow splits nets
# by buffers: the wire repair and, since the top repairs hold only after
# global route, the hold repair. The new buffer takes some of the net's pins
# and the diode may stay on the other side. The stricter antenna deck counts
# a diode or a driver's diffusion only through the metals that join it to
# the gate. It found three buffers on the scan links between partitions at
# ratios up to 224.1 against 200 (run r14), on nets that the wire repair had
# left without a diode, and in run r21, where the partition's views raised
# its input hold constraints and the top added hold buffers, the partition's
# input hold buffer hold12028 of u_carrier3 read 262.0 on Metal3 behind a
# pin near sym_frame and sym_ready, with the top's wire to the pin counted
# in. So a net counts as protected at a gate or a partition input only when
# one of its diodes lies within 20 um of that gate, or 30 um of that pin
# (the routing script places it 12 or 14 um outside the partition's edge).
# Each that has none so close gets one, at the place the routing script
# would give it.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
proc unprotected {net x y near} {
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
        lassign [[$other getInst] getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $near} {
            return 0
        }
    }
    return 1
}
set output_diodes 0
set input_diodes 0
set diode_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dlfa_carrier"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {[unprotected $net $x $y [expr {30 * $dbu}]]} {
                if {[$pin xMin] <= [$box xMin]} {
                    set x [expr {[$box xMin] - round(14.0 * $dbu)}]
                } else {
                    set x [expr {[$box xMax] + round(12.0 * $dbu)}]
                }
                lappend diode_places [list $net $x $y]
                incr input_diodes
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set master [[$load getInst] getMaster]
                if {[$master getName] eq "sg13g2_antennanp" || [$load isOutputSignal] || [$master isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                if {[unprotected $net $x $y [expr {20 * $dbu}]]} {
                    lappend diode_places [list $net $x $y]
                    incr output_diodes
                }
            }
        }
    }
}
set count 0
foreach place $diode_places {
    lassign $place net x y
    set cell [odb::dbInst_create $block $diode "antenna_eco_$count"]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}
global_connect
puts "eco: $input_diodes diodes at partition inputs and $output_diodes beside partition output gates that had none so close"

# Resized cells may move, since a larger one can overlap its neighbours
foreach inst [concat $leg_resized $rx_resized $clock_resized] {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# The rerouted strobe nets can take long Metal2 runs that break the antenna
# rule (two at ratios of 222 and 227 in run r12), so diodes are added and the
# design routed again, as the flow's own routing stage does, and the stage
# stops if any violation is left.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
    utl::error FLW 932 "antenna violations remain after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
