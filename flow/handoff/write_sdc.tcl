# ============================================================================
# write_sdc.tcl : one mode's constraints at one corner as plain SDC
# ============================================================================

set level  $::env(DLFA_LEVEL)
set mode   $::env(DLFA_MODE)
set corner $::env(DLFA_CORNER)
set sdc    $::env(DLFA_SDC)
set spef   $::env(DLFA_SPEF)
set out    $::env(DLFA_OUT)

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

switch $corner {
    slow {
        set cells  slow_1p08V_125C
        set macros slow_1p08V_125C
    }
    fast {
        set cells  fast_1p32V_m40C
        set macros fast_1p32V_m55C
    }
    default {
        error "DLFA_CORNER must be slow or fast, not $corner"
    }
}

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]

switch $level {
    dlfa_carrier {
        lappend libraries $srams/RM_IHPSG13_1P_1024x32_c2_bm_bist_$macros.lib
    }
    dlfa_top {
        lappend libraries $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
        lappend libraries $::env(DLFA_BUILD)/flow/dlfa_carrier/dlfa_carrier_$corner.lib
    }
    default {
        error "DLFA_LEVEL must be dlfa_carrier or dlfa_top, not $level"
    }
}

foreach library $libraries {
    if {![file isfile $library]} {
        error "no Liberty file $library"
    }
    read_liberty $library
}

# ----------------------------------------------------------------------------
# Layout and sign-off parasitics
# ----------------------------------------------------------------------------

read_db $::env(DLFA_ODB)
set design [[ord::get_db_block] getName]
if {$design ne $level} {
    error "$::env(DLFA_ODB) holds $design, not $level"
}

# The reader only warns about a SPEF name that the netlist lacks and leaves
# that net without parasitics, which would move the clock arrivals.
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    error $message
}
set lost [regexp -all -inline -line {^.*\.spef line \d+, .*$} $log]
if {[llength $lost]} {
    error "[llength $lost] lines of $spef do not match the netlist, first: [lindex $lost 0]"
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Written SDC
# ----------------------------------------------------------------------------

set body $out.body
write_sdc -no_timestamp $body

set handle [open $body]
set constraints [read $handle]
close $handle
file delete $body

set committed [file join [file tail [file dirname $sdc]] [file tail $sdc]]
set handle [open $out w]
puts $handle "# [file tail $out] : written by make handoff, not to be edited"
puts $handle "#"
puts $handle "# Written by OpenSTA from $committed, which is the file"
puts $handle "# to change, at the $corner corner ($cells) on the final layout with"
puts $handle "# that corner's sign-off parasitics and propagated clocks. Port delays"
puts $handle "# counted from the mean clock arrival name a register's clock pin"
puts $handle "# (-reference_pin), so the level's netlist must be loaded with this file."
puts $handle ""
puts -nonewline $handle $constraints
close $handle
puts "written $out"
