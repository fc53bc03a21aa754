# ------------------------------------------------------------------------------
# eco_timing.tcl : timing repair on the routed functional ECO
# ------------------------------------------------------------------------------
# The functional stage (eco/eco_layout.tcl) repairs only the cells and nets
# that its edits touched, and times them with the layout tool's extraction,
# which reads its worst paths about 0.3 ns better than the sign-off does.
# Its layout misses setup at slow on a few paths that run through the new
# gates into release cells. This stage repairs those paths on the routed
# database, timed with the hand-off's extraction (eco/eco_parasitics.tcl):
#   - release cells may take a larger size, but only where the larger cell
#     fits at the same origin, so that no release cell moves;
#   - new buffers go into free rows beside the path;
#   - every cell that the stage did not change is LOCKED around legalization;
#   - the nets whose pins changed, and the nets of the resized cells, are
#     routed again, incrementally.
set ::env(ROUTE_STAGE) eco
source flow/route.tcl
source flow/scan.tcl
set start [stage_clock]
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach corner $flow_corners {
    set file $::env(ECO_SPEF_DIR)/$corner.spef
    if {![file exists $file]} { error "eco_timing: no parasitics $file" }
    read_spef -corner $corner $file
}

# Setup is repaired to a margin that covers the routes of the changed nets,
# which the timer estimates until the detailed route. Hold is mended only
# where the repair breaks it.
set setup_margin 0.05
set hold_margin  0.0
set rounds       3
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -skip_last_gasp -skip_remap}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc report_corners {title} {
    puts "eco_timing: $title"
    foreach corner $::flow_corners {
        puts [format "eco_timing:   %-4s setup %7.3f ns   hold %7.3f ns   setup tns %8.3f ns" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
            [total_negative_slack -max -corner $corner]]
    }
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
remove_fillers
set start_cells  {}
set start_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set start_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set start_status $name [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
set start_dont_touch {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend start_dont_touch [$inst getName] }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend held_nets [$net getName] }
}
report_corners "at the start, with the hand-off's extraction"

# ------------------------------------------------------------------------------
# Room at the same origin
# ------------------------------------------------------------------------------
# Cells, fill aside, by row, with the hard blockages and the rows' own ends,
# against which a resized cell is checked
set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set row_extent {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_extent [$box yMin] [list [$box xMin] [$box xMax]]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# Whether a cell's present box lies inside a row and clear of every other
# cell, blockage and macro
proc fits_in_place {inst} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set inside 0
    if {[dict exists $::row_extent $y0]} {
        foreach extent [dict get $::row_extent $y0] {
            lassign $extent rx0 rx1
            if {$x0 >= $rx0 && $x1 <= $rx1} { set inside 1 }
        }
    }
    if {!$inside} { return 0 }
    if {[dict exists $::row_cells $y0]} {
        foreach entry [dict get $::row_cells $y0] {
            lassign $entry cx0 cx1 name
            if {$name eq [$inst getName]} continue
            if {$cx0 < $x1 && $cx1 > $x0} { return 0 }
        }
    }
    foreach other [concat $::hard_blockages $::macro_boxes] {
        if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} { return 0 }
    }
    return 1
}

# Cells of the start that the repair gave another master
proc resized_cells {} {
    set resized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        if {[[$inst getMaster] getName] ne [lindex [dict get $::start_cells $name] 0]} { lappend resized $inst }
    }
    return $resized
}

# A cell's entry in the row index follows its present box
proc index_cell {inst} {
    set name [$inst getName]
    set box [$inst getBBox]
    set y [$box yMin]
    set entries {}
    foreach entry [dict get $::row_cells $y] {
        if {[lindex $entry 2] ne $name} { lappend entries $entry }
    }
    lappend entries [list [$box xMin] [$box xMax] $name]
    dict set ::row_cells $y $entries
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# A start cell that the repair sizes up where the larger cell does not fit
# goes back to its own size and is held dont_touch, and the repair runs
# again, at most three rounds. Cells that fit keep their new size.
global_route -start_incremental
set kept_sizes {}
set held_sizes {}

# Start cells that the last repair resized: those that fit keep the size,
# the others go back to the size they had; the count taken back
proc settle_sizes {} {
    set reverted 0
    foreach inst [resized_cells] {
        set name [$inst getName]
        if {[dict exists $::kept_sizes $name] && [dict get $::kept_sizes $name] eq [[$inst getMaster] getName]} continue
        # The repair centres a new size on the old cell; it goes back to the
        # old origin and orientation
        lassign [dict get $::start_cells $name] master x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        if {[fits_in_place $inst]} {
            dict set ::kept_sizes $name [[$inst getMaster] getName]
            index_cell $inst
            continue
        }
        set master [master_named [lindex [dict get $::start_cells $name] 0]]
        if {[dict exists $::kept_sizes $name]} { set master [master_named [dict get $::kept_sizes $name]] }
        $inst swapMaster $master
        $inst setDoNotTouch 1
        lappend ::held_sizes $name
        incr reverted
    }
    return $reverted
}

# Start cells that the repair moved without a new size, which must not be
proc moved_cells {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        lassign [dict get $::start_cells $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
    }
    return $moved
}

# The repair weighs slack against area; here a few cells decide the chip's
# timing, so the weight goes to slack
set_opt_config -area_per_period 20

# Sizing first, larger cells only; the rounds end when every new size fits
for {set round 1} {$round <= $rounds} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_size_down {*}$repair_options
    set reverted [settle_sizes]
    report_corners "sizing round $round: [dict size $kept_sizes] start cells resized in place, $reverted sizes taken back"
    if {$reverted == 0} break
}
# Buffers where sizing was not enough. The start cells keep the sizes that
# the rounds above settled, so the repair only splits and drives their nets.
if {[worst_slack -max] < $setup_margin} {
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    repair_timing -setup -setup_margin $setup_margin -sequence buffer {*}$repair_options
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lsearch -exact $start_dont_touch $name] < 0 \
                && [lsearch -exact $held_sizes $name] < 0} {
            $inst setDoNotTouch 0
        }
    }
    report_corners "after buffering"
}
puts "eco_timing: sizes taken back for want of room: [lsort -unique $held_sizes]"
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3

# Hold is mended only where it now misses, without padding
repair_timing -hold -hold_margin $hold_margin -hold_missed_only {*}$repair_options
set reverted [settle_sizes]
report_corners "after the hold repair, $reverted sizes taken back"
set moved [moved_cells]
if {[llength $moved]} { error "eco_timing: the repair moved [llength $moved] start cells: [lrange $moved 0 9]" }

foreach name $held_sizes {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lsearch -exact $start_dont_touch $name] < 0} { $inst setDoNotTouch 0 }
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Start cells, resized ones included, are LOCKED, so that the legalizer
# moves only the repair's new buffers
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement

# Every start cell keeps its origin and orientation
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
if {[llength $moved]} { error "eco_timing: [llength $moved] start cells moved: [lrange $moved 0 9]" }

# New objects get the eco_ prefix
set renamed 0
foreach inst $new_cells {
    if {![string match eco_* [$inst getName]]} {
        $inst rename eco_[$inst getName]
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $start_nets $name] || [string match eco_* $name]} continue
    $net rename eco_$name
    incr renamed
}
puts "eco_timing: [llength $new_cells] new cells; $renamed instances and nets renamed to eco_"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# Wires of the nets whose pins changed, and of every net on a resized cell,
# whose pin shapes moved with the new master
set resized_names [dict keys $kept_sizes]
set touched {}
foreach name $resized_names {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net] \
            && ![dict exists $touched $name]} continue
    lappend changed_nets $net
}
set destroyed 0
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_timing: [llength $changed_nets] nets changed, $destroyed wires destroyed"

routing_resources
file delete -force $flow_dir/reports/eco_timing_congestion.rpt
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_timing_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set table_start [string last "Final congestion report" $route_log]
if {$table_start < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
        [string range $route_log $table_start end] -> overflow]} {
    error "eco_timing: the incremental global route printed no final congestion table"
}
if {$overflow > 0} {
    write_db $flow_dir/$::env(ECO_TO)_overflow.odb
    error "eco_timing: $overflow gcells over capacity, listed in $flow_dir/reports/eco_timing_congestion.rpt"
}
report_corners "after the incremental global route, no gcell over capacity"

# Antennas on the changed nets only; the others keep their detailed wires
set changed_names {}
foreach net $changed_nets { dict set changed_names [$net getName] 1 }
set frozen_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $changed_names [$net getName]]} continue
    $net setDoNotTouch 1
    lappend frozen_nets $net
}
set before_antennas {}
foreach inst [$block getInsts] { dict set before_antennas [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
repair_antennas $diode_cell -ratio_margin 30 -spare_given
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
foreach net $frozen_nets { $net setDoNotTouch 0 }
check_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_antennas $name] && ![string match eco_* $name]} { $inst rename eco_$name }
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
    if {[dict exists $changed_names $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_timing: $destroyed more wires destroyed after the antenna repair"

# Decap and filler cells go back before the router, as in the first route
filler_placement $fill_cells
global_connect
check_placement
check_supplies
detailed_route -output_drc $flow_dir/reports/eco_timing_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $flow_dir/reports/eco_timing_antennas.rpt
foreach report {eco_timing_drc.rpt eco_timing_antennas.rpt} {
    if {![file exists $flow_dir/reports/$report]} {
        error "eco_timing: the router wrote no $report"
    }
    if {[file size $flow_dir/reports/$report] > 0} {
        error "eco_timing: faults after the detailed route, listed in $flow_dir/reports/$report"
    }
}

save_stage $::env(ECO_TO)

# ------------------------------------------------------------------------------
# Changes against the functional stage
# ------------------------------------------------------------------------------
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 0]} { incr resized }
}
set summary [open $flow_dir/reports/eco_timing_changes.txt w]
puts $summary "# changes against the functional ECO stage, written by eco/eco_timing.tcl; fill cells apart"
foreach {label value} [list "cells added" $added "cells resized" $resized "cells moved" 0 \
        "sizes taken back" [llength $held_sizes] "nets rerouted" [llength $changed_nets]] {
    puts $summary [format "%-16s %s" $label $value]
    puts [format "eco_timing: %-16s %s" $label $value]
}
puts $summary "resized in place:"
foreach name [lsort $resized_names] {
    puts $summary [format "  %-50s %s -> %s" $name [lindex [dict get $start_cells $name] 0] [dict get $kept_sizes $name]]
}
close $summary

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_name eco_timing
set report_parasitics extracted
source flow/report.tcl
report_stage_time eco_timing $start
