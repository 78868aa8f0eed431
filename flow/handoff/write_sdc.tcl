# ============================================================================
# write_sdc.tcl : one mode's constraints at one corner as plain SDC
# ============================================================================

set level  $::env(DLFA_LEVEL)
set corner $::env(DLFA_CORNER)
set sdc    $::env(DLFA_SDC)
set spef   $::env(DLFA_SPEF)
set out    $::env(DLFA_OUT)

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

foreach library [corner_libraries $level $corner] {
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

read_matching_spef $spef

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
set cells     [lindex [corner_names $corner] 0]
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
