# ============================================================================
# top_clocks.tcl : clock roots, core spine and link capture branch
# ============================================================================

# Runs before clock tree synthesis. The core spine to the partition and
# payload clock pins and the link capture branch are built here, so that
# the tree builder only grows the register trees below their taps.

# ORFS sources this inside a procedure, so what the procedures below share
# is global.
set ::block [ord::get_db_block]
set ::db    [ord::get_db]
set ::dbu   [$::block getDbUnitsPerMicron]
set block   $::block
set core    [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A buffer at a point, driven from a net, with a new output net of the
# given name. The buffer is that name's driver, since Verilog keeps cells
# and nets in one namespace.
proc add_buffer {name master_name point input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] ${name}_driver]
    set output [odb::dbNet_create $::block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output
    lassign $point x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc output_net {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 930 "clock root $inst_name not found"
    }
    return [[$inst findITerm X] getNet]
}

# Loads of a net other than its driver
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Root multiplexers beside their clock pins
# ----------------------------------------------------------------------------

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

foreach {mux port} {
    u_clkrst/u_core_mux/u_cell core_clk
    u_clkrst/u_rx_mux/u_cell   rx_clk
    u_clkrst/u_ring_mux/u_cell ring_clk
} {
    lassign [port_center $port] x y
    set x [expr {max($x, $core_x0)}]
    set y [expr {max($y, $core_y0)}]
    set inst [$block findInst $mux]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Core clock spine
# ----------------------------------------------------------------------------

# The spine is an H over the four partition clock pins: from the root at
# the west pin to a center between carriers 1 and 2, then to a split
# between each pair and a leaf level with each pin. Every partition pin
# sees the same stages and wire length. Each leaf also drives its payload
# macro and a tap for the top's own registers nearby.
set core_mux   u_clkrst/u_core_mux/u_cell
set core_root  [output_net $core_mux]
set partitions {}
set payloads   {}
set registers  {}
foreach iterm [loads_of $core_root] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "dlfa_carrier"} {
        dict set partitions [string range [$inst getName] end end] $iterm
    } elseif {[string match RM_IHPSG13_2P_* $master]} {
        regexp {u_paybuf(\d)} [$inst getName] -> index
        dict set payloads $index $iterm
    } else {
        lappend registers $iterm
    }
}
if {[dict size $partitions] != 4 || [dict size $payloads] != 4} {
    utl::error FLW 931 "core root drives [dict size $partitions] partitions and [dict size $payloads] payload macros"
}
foreach index {0 1 2 3} {
    set pin_y($index) [lindex [pin_center [dict get $partitions $index]] 1]
}
set carrier_x0 [um [[[[dict get $partitions 0] getInst] getBBox] xMin]]
set trunk_x    [expr {$carrier_x0 - 20.0}]
lassign [port_center core_clk] port_x port_y
set port_x [expr {max($port_x, $core_x0)}]

set center_y [expr {($pin_y(1) + $pin_y(2)) / 2.0}]
set north_y  [expr {($pin_y(0) + $pin_y(1)) / 2.0}]
set south_y  [expr {($pin_y(2) + $pin_y(3)) / 2.0}]

set root   [add_buffer core_spine_root   sg13g2_buf_16 [list $port_x $port_y] $core_root]
set middle [add_buffer core_spine_middle sg13g2_buf_16 [list [expr {($port_x + $trunk_x) / 2.0}] $port_y] $root]
set center [add_buffer core_spine_center sg13g2_buf_16 [list $trunk_x $center_y] $middle]
set upper  [add_buffer core_spine_upper  sg13g2_buf_16 [list $trunk_x [expr {($center_y + $north_y) / 2.0}]] $center]
set lower  [add_buffer core_spine_lower  sg13g2_buf_16 [list $trunk_x [expr {($center_y + $south_y) / 2.0}]] $center]
set north  [add_buffer core_spine_north  sg13g2_buf_16 [list $trunk_x $north_y] $upper]
set south  [add_buffer core_spine_south  sg13g2_buf_16 [list $trunk_x $south_y] $lower]

# Register sinks go to the tap of the nearest leaf.
set taps {}
foreach index {0 1 2 3} {
    set split [expr {$index < 2 ? $north : $south}]
    set leaf [add_buffer core_spine_leaf$index sg13g2_buf_16 [list $trunk_x $pin_y($index)] $split]
    move_loads [list [dict get $partitions $index]] $leaf

    set payload_pin [dict get $payloads $index]
    set payload [add_buffer core_payload$index sg13g2_buf_8 [list $trunk_x $pin_y($index)] $leaf]
    move_loads [list $payload_pin] $payload

    lappend taps [add_buffer core_registers$index sg13g2_buf_8 [list $trunk_x $pin_y($index)] $leaf]
}

set regions {0 {} 1 {} 2 {} 3 {}}
foreach iterm $registers {
    set y [lindex [pin_center $iterm] 1]
    set nearest 0
    foreach index {1 2 3} {
        if {abs($y - $pin_y($index)) < abs($y - $pin_y($nearest))} {
            set nearest $index
        }
    }
    dict lappend regions $nearest $iterm
}
foreach index {0 1 2 3} {
    move_loads [dict get $regions $index] [lindex $taps $index]
    puts [format "core spine: leaf %d at y %.2f, %d register sinks" $index $pin_y($index) [llength [dict get $regions $index]]]
}

# ----------------------------------------------------------------------------
# Link clock: capture branch and register tree
# ----------------------------------------------------------------------------

# The capture flops and the falling-edge inverter hang on a short branch
# of one buffer beside the west pins, one for the rising flops and one for
# the inverter, which the flow clones once for each of its flops. Every
# other link sink is on the tree below its own root buffer, so that the
# tree builder leaves the branch alone.
set rx_root [output_net u_clkrst/u_rx_mux/u_cell]
set rising   {}
set inverter {}
set others   {}
foreach iterm [loads_of $rx_root] {
    set name [[$iterm getInst] getName]
    if {[string match u_rx/rise_lanes* $name]} {
        lappend rising $iterm
    } elseif {$name eq "u_rx/u_rx_clk_inverter/u_cell"} {
        lappend inverter $iterm
    } else {
        lappend others $iterm
    }
}
lassign [port_center rx_clk] rx_x rx_y
set rx_x [expr {max($rx_x, $core_x0)}]
move_loads $rising   [add_buffer rx_capture_rise sg13g2_buf_4 [list $rx_x $rx_y] $rx_root]
move_loads $inverter [add_buffer rx_capture_fall sg13g2_buf_4 [list $rx_x $rx_y] $rx_root]
move_loads $others [add_buffer rx_tree_root sg13g2_buf_8 [list $rx_x $rx_y] $rx_root]
puts "link clock: [llength $rising] rising capture flops and the inverter on the branch, [llength $others] sinks on the tree"

# ----------------------------------------------------------------------------
# Tree builder nets
# ----------------------------------------------------------------------------

global_connect
detailed_placement

# Left to choose, the tree builder takes sg13g2_buf_16 for every buffer.
# Leaves of eight sinks are driven by sg13g2_buf_4 and the branches above
# them by sg13g2_buf_4 or sg13g2_buf_8, which is enough for 100 um legs.
set tree_nets {core_registers0 core_registers1 core_registers2 core_registers3 rx_tree_root ring_root}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -clk_nets $tree_nets \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4]
