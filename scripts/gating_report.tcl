# ------------------------------------------------------------------------------
# gating_report.tcl : clock-gating checks of each mode
# ------------------------------------------------------------------------------
# Run in OpenROAD with LAYOUT_DEF and LAYOUT_ROUTED set, on a layout with its
# clock tree. Without GATING_MODE it runs itself once per mode. Each mode's
# constraints are read as the flow reads them after the tree, and the GATE
# pins of the clock-gate cells, whose setup and hold are checked against
# CLK, are reported: the count of timed checks, the worst setup slack at
# slow, the worst hold slack at slow and fast, and each worst path.
# Exits 1 when a mode cannot be timed or a gating check misses.

set modes {func bist shift capture}

# ------------------------------------------------------------------------------
# One process per mode
# ------------------------------------------------------------------------------
if {![info exists ::env(GATING_MODE)]} {
    set failures 0
    foreach mode $modes {
        set ::env(GATING_MODE) $mode
        if {[catch {exec openroad -no_splash -exit [info script] 2>@1} output]} {
            incr failures
        }
        foreach line [split $output \n] {
            if {[regexp {^(GATING|PATH|ERROR)} $line]} {
                puts $line
            }
        }
    }
    puts "GATING [expr {$failures ? "FAIL" : "PASS"}] ($failures modes failed)"
    exit [expr {$failures ? 1 : 0}]
}

set mode $::env(GATING_MODE)
if {$mode ni $modes} {
    puts "ERROR unknown mode $mode"
    exit 1
}
source scripts/layout_load.tcl

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Gating checks
# ------------------------------------------------------------------------------
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] \
    -filter "lib_pin_name == GATE"]
if {![llength $gate_pins]} {
    puts "ERROR $mode: no clock-gate cell"
    exit 1
}

# A check is timed where the pin has a finite slack
set timed 0
foreach pin $gate_pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        incr timed
    }
}

proc path_text {delay corner pins} {
    utl::teeStringBegin
    report_checks -path_delay $delay -corner $corner -to $pins -fields {slew cap} -digits 3
    return [utl::teeStringEnd]
}

set failures 0
set figures {}
foreach {delay corner} {max slow min slow min fast} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -to $gate_pins -group_path_count 1]
    if {![llength $ends]} {
        lappend figures "$delay/$corner none"
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    lappend figures [format "%s/%s %.3f" $delay $corner $slack]
    if {$slack < 0} {
        incr failures
    }
    foreach line [split [path_text $delay $corner $gate_pins] \n] {
        puts "PATH $mode $delay $corner | $line"
    }
}
puts [format "GATING %-8s %3d gate pins, %3d checks timed, worst %s" $mode [llength $gate_pins] $timed [join $figures ", "]]

# ------------------------------------------------------------------------------
# Whole mode and the lockup latches, for comparison
# ------------------------------------------------------------------------------
proc worst_of {delay corner args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

set lockups [get_cells -quiet scan_lockup_*]
set figures {}
foreach {delay corner} {max slow min slow min fast} {
    set all [worst_of $delay $corner]
    if {[llength $lockups]} {
        set into [worst_of $delay $corner -to [get_pins -of_objects $lockups -filter "lib_pin_name == D"]]
        set from [worst_of $delay $corner -through [get_pins -of_objects $lockups -filter "lib_pin_name == Q"]]
    } else {
        set into none
        set from none
    }
    lappend figures "$delay/$corner $all (into lockup latches $into, from them $from)"
}
puts [format "GATING %-8s all endpoints %s" $mode [join $figures ", "]]
exit [expr {$failures ? 1 : 0}]
