# ============================================================================
# carrier_route.tcl : antenna diodes at the bank address, control, BIST tie
#                     and long data pins
# ============================================================================

# The bank macro's LEF gives its pins no antenna gate area, so the router
# and check_antennas see nothing behind them. In the GDS, the address
# registers inside the bank broke the kit's antenna ratio with the stricter
# deck (250.7 against 200 on the Metal4 wire of a row address, run r10),
# where the net was joined to its driver only through a higher metal. Each
# address and control input gets a diode beside its pin, which joins the
# pin's wire before the upper metal does.
#
# The BIST address and control inputs are tied low, each by a tie cell of
# its own, and lead to the same row address registers inside the bank. The
# strict deck counts no diffusion of 0.16 um2 or less as protection, which
# takes in the tie cell's output, so the bank's own Metal4 behind such a pin
# stands unprotected: in run r20 the tie net of A_BIST_ADDR[5] of bank 1,
# 22 um of Metal2 outside the bank, read 233.6 against 200 (170.1 of it on
# the bank's Metal4). Those inputs get a diode beside the pin too.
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
        } elseif {![regexp {^A_(ADDR\[\d+\]|REN|WEN|MEN|BIST_ADDR\[\d+\]|BIST_REN|BIST_WEN|BIST_MEN|BIST_EN|BIST_CLK)$} $name]} {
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

puts "carrier_route: $count diodes beside the bank address, control, BIST tie and long data pins"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock tree balance on global routes
# ----------------------------------------------------------------------------

source $::env(DLFA_ROOT)/flow/scripts/carrier_clock_trim.tcl
