# ============================================================================
# libraries.tcl : Liberty files of one level at one corner
# ============================================================================

# Standard cells' corner, then the SRAM macros'
proc corner_names {corner} {
    switch $corner {
        slow { return {slow_1p08V_125C slow_1p08V_125C} }
        fast { return {fast_1p32V_m40C fast_1p32V_m55C} }
    }
    error "DLFA_CORNER must be slow or fast, not $corner"
}

# The top reads the partition's own timing model of the corner.
proc corner_libraries {level corner} {
    lassign [corner_names $corner] cells macros
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set files    [list $platform/lib/sg13g2_stdcell_$cells.lib]

    switch $level {
        dlfa_carrier {
            lappend files $srams/RM_IHPSG13_1P_1024x32_c2_bm_bist_$macros.lib
        }
        dlfa_top {
            lappend files $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
            lappend files $::env(DLFA_BUILD)/flow/dlfa_carrier/dlfa_carrier_$corner.lib
        }
        default {
            error "DLFA_LEVEL must be dlfa_carrier or dlfa_top, not $level"
        }
    }

    foreach file $files {
        if {![file isfile $file]} {
            error "no Liberty file $file"
        }
    }
    return $files
}

# Reads a SPEF and stops on any name that the netlist lacks, because the
# reader only warns and leaves that net without parasitics.
proc read_matching_spef {spef} {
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
}
