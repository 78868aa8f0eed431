# ============================================================================
# carrier_route.tcl : antenna diodes at the bank address, control and long
#                     data pins, and upper metals kept off the bank pin edges
# ============================================================================

# The flow's antenna check passes every bank input. The stricter form of
# the kit's deck counts a diffusion only through the metals that join it,
# and in the GDS the address registers
# inside the bank broke the kit's antenna ratio (250.7 against 200 on the
# Metal4 wire of a row address, run r10), where the net was joined to its
# driver only through a higher metal. Each address and control input gets a
# diode beside its pin, which is to join the pin's wire before the upper
# metal does (see the Metal4 spans below).
#
# Data and mask pins are many (64 a bank), and a data pin's ratio grows with
# its wire outside the bank, at about 0.9 per um of Metal2: in run r20 a
# data pin of bank 0 whose net spans 216 um left a column register inside
# the bank at 200.4 against 200 (199.5 of it on Metal2), and in runs r11c
# and r12 one spanning about 600 um read 205.8. A data or mask pin whose net
# spans more than 120 um also gets a diode, which leaves room for the
# router's detours below the limit; in r20 about 65 pins of the four banks
# spanned more than that.
set long_data_um 120.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x32_c2_bm_bist"} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]

    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[regexp {^A_(DIN|BM)\[\d+\]$} $name]} {
            set span [$net getTermBBox]
            set hpwl [expr {([$span xMax] - [$span xMin] + [$span yMax] - [$span yMin]) / double($dbu)}]
            if {$hpwl <= $long_data_um} continue
            puts [format "carrier_route: diode at %s/%s, net spans %.0f um" [$inst getName] $name $hpwl]
        } elseif {![regexp {^A_(ADDR\[\d+\]|REN|WEN|MEN)$} $name]} {
            continue
        }

        # Beside the pin, outside the bank's halo, on the pin edge
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {([$pin yMin] + [$pin yMax]) / 2 < $middle} {
            set y [expr {[$box yMin] - round(12.0 * $dbu)}]
        } else {
            set y [expr {[$box yMax] + round(12.0 * $dbu)}]
        }
        set cell [odb::dbInst_create $block $diode "antenna_bank_$count"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr count
    }
}

puts "carrier_route: $count diodes beside the bank address, control and long data pins"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Metal4 kept off the bank pins with diodes
# ----------------------------------------------------------------------------

# The strict deck judges each metal with the net joined only through that
# metal and those below it, so a diode protects a bank input only where it
# joins the pin's wire below the metal that carries the wire away. In a
# trial on run r20's tree stage with these diodes (a1), the address
# A_ADDR[4] of bank 1 left its pin on Metal2 and Metal3, ran 170 um on
# Metal4, and reached its driver and its diode, 19 um from the pin, only
# through Metal5: the row register behind the pin read 233.4 against 200, as
# in r20. Metal4 is closed to routing in front of each pin that has a diode,
# in a strip of 30 um from the bank's edge that holds the diodes (11 to
# 26 um from the edge in that trial). Without Metal4 there, no wire in the
# strip reaches Metal5 either, so each such net leaves its pin on Metal2 and
# Metal3 and meets its diode there. With Metal4 and Metal5 closed along
# the whole edge (trial a2), the clock trim on global routes added 944 pin
# buffers, against 539 in a1, so only the spans in front of such pins are
# closed: each reaches from a pin to its diode, as legalized, and 3 um past
# both, and spans that meet are merged. carrier_post_route.tcl opens them
# again after routing.
set strip_um 30.0
set side_um  3.0
set tech   [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]
set spans 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x32_c2_bm_bist"} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranges {}
    set edge ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x1 [$pin xMin]
        set x2 [$pin xMax]
        set protected 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp" && [[$other getMTerm] getName] eq "A"} {
                set protected 1
                set cell [[$other getInst] getBBox]
                set x1 [expr {min($x1, [$cell xMin])}]
                set x2 [expr {max($x2, [$cell xMax])}]
            }
        }
        if {!$protected} continue
        set low [expr {([$pin yMin] + [$pin yMax]) / 2 < $middle}]
        if {$edge eq ""} {
            set edge $low
        } elseif {$edge != $low} {
            utl::error FLW 948 "[$inst getName] has pins with diodes on both edges"
        }
        lappend ranges [list [expr {$x1 - round($side_um * $dbu)}] [expr {$x2 + round($side_um * $dbu)}]]
    }
    if {$edge eq ""} {
        utl::error FLW 948 "[$inst getName] has no pin with a diode"
    }
    if {$edge} {
        set y1 [expr {[$box yMin] - round($strip_um * $dbu)}]
        set y2 [$box yMin]
    } else {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + round($strip_um * $dbu)}]
    }
    set merged {}
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range x1 x2
        if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
        } else {
            lappend merged [list $x1 $x2]
        }
    }
    foreach span $merged {
        lassign $span x1 x2
        odb::dbObstruction_create $block $metal4 $x1 $y1 $x2 $y2
        incr spans
    }
}
puts "carrier_route: Metal4 closed in $spans spans of $strip_um um in front of the bank pins with diodes"

# ----------------------------------------------------------------------------
# Clock tree balance on global routes
# ----------------------------------------------------------------------------

source $::env(DLFA_ROOT)/flow/scripts/carrier_clock_trim.tcl
