# ============================================================================
# check_views.tcl : hand-off netlist, SPEF and SDC read in plain OpenSTA
# ============================================================================

set level  $::env(DLFA_LEVEL)
set corner $::env(DLFA_CORNER)

source [file join [file dirname [info script]] libraries.tcl]

foreach library [corner_libraries $level $corner] {
    read_liberty $library
}

# A warning here is a name of the SPEF or the SDC that the netlist lacks,
# which the reader skips.
sta::redirect_string_begin
set failed [catch {
    read_verilog $::env(DLFA_NETLIST)
    link_design $level
    read_spef $::env(DLFA_SPEF)
    read_sdc $::env(DLFA_SDC)
} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    error $message
}
set warnings [regexp -all -inline -line -nocase {^.*warning.*$} $log]
if {[llength $warnings]} {
    error "[llength $warnings] warnings reading the views, first: [lindex $warnings 0]"
}

puts "check_views: PASS [file tail $::env(DLFA_NETLIST)] [file tail $::env(DLFA_SPEF)] [file tail $::env(DLFA_SDC)]"
