# ============================================================================
# carrier_fill_prep.tcl : clock buffers taken out after routing destroyed
# ============================================================================

# carrier_post_route.tcl leaves each clock buffer that it takes out with no
# signal connection and its output net empty, and lists both; they are
# destroyed here, in a session that routes nothing.
set block [ord::get_db_block]

proc names_in {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

set destroyed 0
foreach name [names_in $::env(RESULTS_DIR)/5_2_clock_buffers.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 958 "no clock buffer $name to destroy"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            utl::error FLW 958 "clock buffer $name is still connected to [[$iterm getNet] getName]"
        }
    }
    odb::dbInst_destroy $inst
    incr destroyed
}
foreach name [names_in $::env(RESULTS_DIR)/5_2_clock_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 958 "clock net $name is not empty"
    }
    odb::dbNet_destroy $net
}
puts "carrier_fill_prep: $destroyed unconnected clock buffers and their empty nets destroyed"
