# ============================================================================
# own.tcl : shared procedures of the project's own checks
# ============================================================================

namespace eval own {
    variable failures {}
}

proc own::setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A file named by an environment variable, which must exist
proc own::input {name} {
    set path [own::setting $name ""]
    if {$path eq ""} {
        error "$name is not set"
    }
    if {![file isfile $path]} {
        error "$name: no file $path"
    }
    return $path
}

# The specification's limit, or a tighter one from OWN_LIMIT_<KEY>. A looser
# value is ignored, so that no run can relax a target.
proc own::limit {key value {sense max}} {
    set given [own::setting OWN_LIMIT_$key ""]
    if {$given eq ""} {
        return $value
    }
    if {$sense eq "max"} {
        return [expr {min($value, $given)}]
    }
    return [expr {max($value, $given)}]
}

proc own::fail {message} {
    variable failures
    lappend failures $message
}

proc own::check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        own::fail $message
    }
}

# ----------------------------------------------------------------------------
# Corners and views
# ----------------------------------------------------------------------------

# Corner names as the kit's Liberty files and signoff's reports end
proc own::corner {} {
    set role [own::setting OWN_CORNER slow]
    switch $role {
        slow { return {slow slow_1p08V_125C slow_1p08V_125C} }
        fast { return {fast fast_1p32V_m40C fast_1p32V_m55C} }
    }
    error "OWN_CORNER must be slow or fast, not $role"
}

proc own::libraries {corner} {
    lassign $corner role cells macros
    set platform [own::setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
    set srams [own::setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach macro {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        lappend files $srams/${macro}_$macros.lib
    }
    foreach file $files {
        if {![file isfile $file]} {
            error "no Liberty file $file"
        }
    }
    return $files
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed level's parasitics, in order: signoff's own SPEF when it is newer
# than the database, OpenRCX on the routed wires, the global route, or the
# placement. Returns the source and the SPEF file used.
proc own::parasitics {level odb corner} {
    lassign $corner role cells
    set spef [own::setting OWN_SIGNOFF build/signoff]/$level/parasitics/$cells.spef
    if {[file isfile $spef] && [file mtime $spef] >= [file mtime $odb]} {
        own::annotate $spef
        return [list "signoff SPEF" $spef]
    }

    set out [own::setting OWN_WORK build/own]/parasitics/$level
    file mkdir $out
    set spef $out/$role.spef
    set platform [own::setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
    source $platform/setRC.tcl

    # Routed when most signal nets have wires, since a few wired trunks in
    # a placed database would leave the rest without parasitics
    set signal_nets 0
    set wired_nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr wired_nets
        }
    }
    set routed [expr {$wired_nets > $signal_nets / 2}]

    # OpenRCX has one set of rules for the kit, so both corners get
    # nominal wires here.
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        own::annotate $spef
        return [list "extract_parasitics" $spef]
    }
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing -spef_file $spef
        return [list "estimate_parasitics -global_routing" $spef]
    }
    estimate_parasitics -placement -spef_file $spef
    return [list "estimate_parasitics -placement" $spef]
}

# Libraries, database and parasitics of one level at one corner
proc own::load {level odb corner} {
    foreach file [own::libraries $corner] {
        read_liberty $file
    }
    read_db $odb
    set design [[ord::get_db_block] getName]
    if {$design ne $level} {
        error "$odb holds $design, not $level"
    }
    return [own::parasitics $level $odb $corner]
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

# Views of one level as written by views.tcl: netlist, SPEF and the source
# of its parasitics
proc own::views {level role} {
    set file [own::setting OWN_WORK build/own]/views/$level/$role.txt
    if {![file isfile $file]} {
        error "no views of $level at $role ($file)"
    }
    set handle [open $file]
    set views [read $handle]
    close $handle
    foreach key {netlist spef source} {
        if {![dict exists $views $key]} {
            error "$file names no $key"
        }
    }
    return $views
}

# Reads a SPEF and stops on any of its names that the netlist lacks, since
# the reader only warns and leaves such nets without parasitics
proc own::annotate {spef args} {
    sta::redirect_string_begin
    set failed [catch {::read_spef {*}$args $spef} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    set lost [regexp -all -inline -line {^.*\.spef line \d+, .*$} $log]
    if {[llength $lost]} {
        error "[llength $lost] lines of $spef do not match the netlist, first: [lindex $lost 0]"
    }
}

# Links the top over the partitions' netlists in sta and reads each
# level's parasitics, a partition's once for each of its instances
proc own::link_flat {corner} {
    set role [lindex $corner 0]
    foreach file [own::libraries $corner] {
        read_liberty $file
    }
    set carrier [own::views dlfa_carrier $role]
    set top     [own::views dlfa_top $role]
    read_verilog [dict get $carrier netlist]
    read_verilog [dict get $top netlist]
    link_design dlfa_top

    set instances [get_cells -filter "ref_name == dlfa_carrier"]
    if {[llength $instances] != 4} {
        error "[llength $instances] dlfa_carrier instances in the top, 4 expected"
    }
    own::annotate [dict get $top spef]
    foreach instance $instances {
        own::annotate [dict get $carrier spef] -path [get_full_name $instance]
    }
    return [list dlfa_carrier [dict get $carrier source] dlfa_top [dict get $top source]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Latency of a clock at a pin for one transition there: the arrival less the
# time of the source edge that caused it. Empty when the clock doesn't reach.
proc own::latency {pin clock transition side} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
        if {$name ne $clock} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# Late or early latency of a clock at a pin, as own::latency gives it, with
# the pins of that clock path from the clock's port to the pin
proc own::clock_path {pin clock transition side} {
    set found ""
    set route {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {\S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} continue
        if {$name ne $clock} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
            set route [lreverse [$path pins]]
        }
    }
    $paths finish
    return [list $found $route]
}

# Pessimism credited for a clock path shared up to a pin: its late less its
# early latency. Rise and fall are both taken, and the smaller difference
# credited, since the path's transition at a shared pin is not kept.
proc own::credit {pin clock} {
    set credit ""
    foreach transition {rise fall} {
        set late  [own::latency $pin $clock $transition max]
        set early [own::latency $pin $clock $transition min]
        if {$late eq "" || $early eq ""} continue
        set difference [expr {$late - $early}]
        if {$credit eq "" || $difference < $credit} {
            set credit $difference
        }
    }
    if {$credit eq ""} {
        error "$clock has no early and late arrival at [get_full_name $pin]"
    }
    return $credit
}

# Skew of a clock over a set of sink pins as the timer bounds it: the
# largest late latency of one sink less the early latency of another, less
# the credit at the last pin that their clock paths share (CRPR). Returns a
# dict of the skew, the two sinks and the shared pin, the latest late and
# the earliest early latency, and the number of sinks that the clock
# reaches.
proc own::tree_skew {pins clock} {
    set children [dict create]
    set sinks    [dict create]
    set root ""
    foreach pin $pins {
        lassign [own::clock_path $pin $clock rise max] late route
        set early [own::latency $pin $clock rise min]
        if {$late eq "" || $early eq ""} continue
        dict set sinks $pin [list $late $early]
        lset route end $pin
        if {$root eq ""} {
            set root [lindex $route 0]
        } elseif {[lindex $route 0] ne $root} {
            error "$clock paths start at [get_full_name [lindex $route 0]] and [get_full_name $root]"
        }
        foreach parent [lrange $route 0 end-1] child [lrange $route 1 end] {
            dict set children $parent $child 1
        }
    }
    if {[dict size $sinks] == 0} {
        error "$clock reaches none of [llength $pins] pins"
    }

    # Latest late and earliest early sink below each pin, leaves first
    set order [list $root]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set pin [lindex $order $index]
        if {[dict exists $children $pin]} {
            lappend order {*}[dict keys [dict get $children $pin]]
        }
    }
    set below [dict create]
    set result [dict create skew 0.0 late_sink "" early_sink "" shared "" credit 0.0]
    foreach pin [lreverse $order] {
        set branches {}
        if {[dict exists $sinks $pin]} {
            lassign [dict get $sinks $pin] late early
            lappend branches [list $late $pin $early $pin]
        }
        if {[dict exists $children $pin]} {
            foreach child [dict keys [dict get $children $pin]] {
                lappend branches [dict get $below $child]
            }
        }
        set latest   [lindex [lsort -real -index 0 -decreasing $branches] 0]
        set earliest [lindex [lsort -real -index 2 -increasing $branches] 0]
        dict set below $pin [list [lindex $latest 0] [lindex $latest 1] [lindex $earliest 2] [lindex $earliest 3]]
        if {[llength $branches] < 2} continue

        # Sinks below two different branches share the path up to here
        set credit [own::credit $pin $clock]
        for {set late_index 0} {$late_index < [llength $branches]} {incr late_index} {
            for {set early_index 0} {$early_index < [llength $branches]} {incr early_index} {
                if {$late_index == $early_index} continue
                lassign [lindex $branches $late_index] late late_sink
                lassign [lindex $branches $early_index] - - early early_sink
                set skew [expr {$late - $early - $credit}]
                if {$skew > [dict get $result skew]} {
                    set result [dict create skew $skew late_sink $late_sink early_sink $early_sink \
                                    shared $pin credit $credit]
                }
            }
        }
    }
    lassign [dict get $below $root] latest - earliest
    dict set result latest $latest
    dict set result earliest $earliest
    dict set result count [dict size $sinks]
    return $result
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Runs a check's body. A body that stops on an error fails, since the check
# could not be made.
proc own::run {name body} {
    variable failures
    if {[catch {uplevel 1 $body} message]} {
        own::fail "could not run: [lindex [split $message \n] 0]"
    }
    puts ""
    if {[llength $failures] == 0} {
        puts "OWN PASS $name"
        exit 0
    }
    puts "OWN FAIL $name: [join $failures {; }]"
    exit 1
}
