# ============================================================================
# write_views.tcl : abstract LEF and one corner's timing model
# ============================================================================

# Run once per corner, with CORNERS naming that corner alone: with several
# corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set source $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
    read_spef $::env(RESULTS_DIR)/$source.spef
} else {
    estimate_parasitics -placement
}

# A database after the tree gives the built tree's latency to the model
regexp {^(\d)} $source -> stage
if {$stage >= 4} {
    set ::clock_tree_built 1
}

# write_timing_model counts the clock port's driving cell into every arc,
# so the functional SDC is read here with its driving cells left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(DLFA_FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set lib_path $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib_path

# ----------------------------------------------------------------------------
# Derates on the input constraints
# ----------------------------------------------------------------------------

# write_timing_model leaves the SDC's timing derates out of the model: the
# partition's fast view gave ifft_addr[3] the same hold constraint with and
# without them. The level above derates the model's clock-to-output arcs,
# which are cell delays, but not its setup and hold constraints, which are
# checks, so the derates on the clock and data paths inside the block were
# lost at its inputs. In run r20 the top read hold +0.10 ns at the
# partition's ifft_addr[3] in shift mode at fast, and flat timing through
# both netlists -0.006 ns. Each input's setup and hold constraints are moved
# here by the difference between its worst slack inside the block without
# and with the derates; the model has no arc from an input to an output, so
# every path from an input ends at a check inside the block.
proc input_slacks {delay} {
    set slacks [dict create]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            dict set slacks $name [get_property [lindex $ends 0] slack]
        }
    }
    return $slacks
}

set derated_setup [input_slacks max]
set derated_hold  [input_slacks min]
unset_timing_derate
set nominal_setup [input_slacks max]
set nominal_hold  [input_slacks min]

set file [open $lib_path]
set text [split [read $file] \n]
close $file
if {[lsearch -regexp $text {timing_type : combinational}] >= 0} {
    utl::error FLW 947 "view $lib_path has an arc from an input to an output"
}
set patched {}
set pin ""
set kind ""
set moved [dict create setup 0 hold 0]
set largest [dict create setup 0.0 hold 0.0]
foreach line $text {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
        set kind ""
    } elseif {[regexp {^\s+timing_type : (setup|hold)_(rising|falling);} $line -> kind edge]} {
        if {![dict exists [set nominal_$kind] $pin] || ![dict exists [set derated_$kind] $pin]} {
            utl::error FLW 943 "view $lib_path: $kind constraint on $pin, but no path from it"
        }
        set shift [expr {[dict get [set nominal_$kind] $pin] - [dict get [set derated_$kind] $pin]}]
        if {$shift < 0.0} {
            utl::error FLW 944 "view $lib_path: the derates give $pin more $kind slack ($shift ns)"
        }
        dict incr moved $kind
        if {$shift > [dict get $largest $kind]} {
            dict set largest $kind $shift
        }
    } elseif {$kind ne "" && [string match *values(* $line]} {
        if {![regexp {^(\s+values\(")([^"]+)("\);\s*)$} $line -> head numbers tail]} {
            utl::error FLW 946 "view $lib_path: $kind values of $pin not on one line: $line"
        }
        set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line "$head[join $values ,]$tail"
    } elseif {[regexp {^\s+timing_type : } $line]} {
        set kind ""
    }
    lappend patched $line
}
if {[dict get $moved hold] == 0 || [dict get $moved setup] == 0} {
    utl::error FLW 945 "view $lib_path: [dict get $moved setup] setup and [dict get $moved hold] hold constraints moved"
}
set file [open $lib_path w]
puts -nonewline $file [join $patched \n]
close $file
puts [format "write_views: derates moved %d setup and %d hold constraints, at most %.4f and %.4f ns" \
    [dict get $moved setup] [dict get $moved hold] [dict get $largest setup] [dict get $largest hold]]
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# ----------------------------------------------------------------------------
# Antenna values of the abstract's pins
# ----------------------------------------------------------------------------

# write_abstract_lef gives the pins no antenna values, so the top's router
# and its antenna check cannot see the gate behind a partition input: the
# top's sign-off noted the partition's inputs as not checked for want of
# ANTENNAGATEAREA. Each signal pin here gets the gate area and the diffusion
# area of the cell pins on its net inside the partition, summed from the
# standard-cell LEF, as a cell's own LEF gives them. A pin whose net reaches
# a pin that the cell LEF does not know stops the stage.
proc cell_antenna_areas {lef} {
    set areas [dict create]
    set macro ""
    set pin ""
    set file [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {$macro ne "" && [regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
            dict set areas $macro/$pin [list 0.0 0.0]
        } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
            lassign [dict get $areas $macro/$pin] gate diff
            if {$kind eq "GATE"} {
                set gate [expr {$gate + $value}]
            } else {
                set diff [expr {$diff + $value}]
            }
            dict set areas $macro/$pin [list $gate $diff]
        } elseif {$pin ne "" && [regexp {^\s+END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $file
    return $areas
}

set cell_areas [cell_antenna_areas $::env(SC_LEF)]
set pin_lines [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $cell_areas $key]} {
            utl::error FLW 940 "pin [$bterm getName] reaches $key, which has no antenna values"
        }
        lassign [dict get $cell_areas $key] g d
        set gate [expr {$gate + $g}]
        set diff [expr {$diff + $d}]
    }
    set lines {}
    if {$gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    dict set pin_lines [$bterm getName] $lines
}

set lef_path $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set file [open $lef_path]
set text [split [read $file] \n]
close $file
set patched {}
set pin ""
set annotated 0
foreach line $text {
    lappend patched $line
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s+USE\s+SIGNAL\s*;} $line]} {
        if {![dict exists $pin_lines $pin]} {
            utl::error FLW 941 "abstract pin $pin is not a signal port of the block"
        }
        lappend patched {*}[dict get $pin_lines $pin]
        incr annotated
        set pin ""
    }
}
if {$annotated != [dict size $pin_lines]} {
    utl::error FLW 942 "antenna values for $annotated abstract pins, [dict size $pin_lines] signal ports"
}
set file [open $lef_path w]
puts -nonewline $file [join $patched \n]
close $file
puts "write_views: antenna values on $annotated pins of the abstract"
