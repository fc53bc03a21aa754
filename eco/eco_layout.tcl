# ------------------------------------------------------------------------------
# eco_layout.tcl : netlist edits on the routed release layout
# ------------------------------------------------------------------------------
# The procs and settings of the route stage come with it; ROUTE_STAGE eco
# runs neither of its stages.
set ::env(ROUTE_STAGE) eco
source flow/route.tcl
source flow/scan.tcl
set start [stage_clock]
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Liberty's fanout limit, which binds the clock and reset leaves too
set leaf_fanout 8

# Parasitics of the routed wires: the sign-off run's, one file a corner
# (slow.spef or slow_1p08V_125C.spef), or the stage's own extraction
proc routed_parasitics {} {
    global flow_corners platform
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        foreach corner $flow_corners {
            set files [glob -nocomplain $::env(ECO_SPEF_DIR)/$corner.spef $::env(ECO_SPEF_DIR)/${corner}_*.spef]
            if {[llength $files] != 1} {
                error "eco: [llength $files] parasitics files for the $corner corner in $::env(ECO_SPEF_DIR)"
            }
            read_spef -corner $corner [lindex $files 0]
        }
    } else {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    }
}
routed_parasitics

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

# Sorted pins of a net, which tell whether its wire must be routed again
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

# Wire length, count of items and box, which a new route changes
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return none }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fill_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Flip-flops of a chain, its lockup latches aside
proc chain_length {names} {
    return [llength [lsearch -all -inline -not -glob $names {lockup *}]]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [inst_centre [$iterm getInst]] }
    return [list $x $y]
}

# Root of a clock or reset net: up through buffers to the first other driver
proc tree_root {net} {
    while {1} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

# Tree roots that a net reaches through buffers and clock multiplexers,
# itself and its own root included: the synthesis may name a net upstream
# of the group multiplexers.
proc tree_reach {net} {
    set reach [dict create [[tree_root $net] getName] 1]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        dict set reach [$net getName] 1
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|mux2)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {![dict exists $reach [[$output getNet] getName]]} { lappend queue [$output getNet] }
            }
        }
    }
    return $reach
}

# Leaf of the given nets nearest to x y whose fanout leaves room for one
# more sink, by its nearest sink
proc nearest_leaf {nets x y} {
    global leaf_fanout
    set best NULL
    set best_distance inf
    foreach net $nets {
        set loads [input_loads $net]
        if {[llength $loads] >= $leaf_fanout} continue
        foreach iterm $loads {
            lassign [iterm_point $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    if {$best eq "NULL"} { error "eco: no leaf with room for another sink" }
    return $best
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Old cells LOCKED, so that a legalization moves only new cells; their own
# status afterwards
proc lock_old_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_old_cells {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}

proc legalize_new_cells {} {
    lock_old_cells
    detailed_placement
    unlock_old_cells
    check_placement
}

# Every instance and net that the stage made gets the eco_ prefix
# New registers keep the names that the synthesis gave them, which the
# equivalence check and the chain description use
proc rename_new_objects {} {
    set renamed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name] || [string match eco_* $name] || [is_fill $inst]} continue
        if {[string match u_core.* $name] && [[$inst getMaster] isSequential]} continue
        $inst rename eco_$name
        incr renamed
    }
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $::start_nets $name] || [string match eco_* $name]} continue
        $net rename eco_$name
        incr renamed
    }
    return $renamed
}

# Wires of every net whose pins changed, or that the edits made
proc destroy_changed_wires {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Gcells over capacity, from the final congestion table of a route's log
proc route_overflow {route_log} {
    set table_start [string last "Final congestion report" $route_log]
    if {$table_start < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
            [string range $route_log $table_start end] -> overflow]} {
        return ""
    }
    return $overflow
}

proc report_corners {title} {
    puts "eco: $title"
    foreach corner $::flow_corners {
        puts [format "eco:   %-4s setup %7.3f ns   hold %7.3f ns" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# ------------------------------------------------------------------------------
# Release state
# ------------------------------------------------------------------------------
set start_cells  {}
set start_status {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set start_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set start_status $name [$inst getPlacementStatus]
}
set start_fill {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} { dict set start_fill [$inst getName] [fill_state $inst] }
}
set start_nets {}
set start_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        dict set start_nets [$net getName] special
        continue
    }
    dict set start_nets [$net getName] [net_pins $net]
    dict set start_wires [$net getName] [wire_state $net]
}

# The release's own dont_touch marks, which come back after the repair
set start_dont_touch {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { lappend start_dont_touch [$inst getName] }
}

# The edits join the reset roots, which the reset tree marked dont_touch;
# the marks come back once the new pins hang on the leaves.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
        $net setDoNotTouch 0
    }
}

# ------------------------------------------------------------------------------
# Release chains
# ------------------------------------------------------------------------------
# chain -> {names}, where a lockup latch is listed as "lockup NAME"
set chain_file [open $::env(ECO_CHAINS_FROM)]
set chain_rows {}
set chains {}
set current ""
foreach line [split [read $chain_file] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s*$} $line -> chain group scan_in scan_out length lockups]} {
        dict set chain_rows $chain [list $group $scan_in $scan_out $lockups]
    } elseif {[regexp {^chain (\d+)$} $line -> current]} {
        dict set chains $current {}
    } elseif {$current ne "" && [regexp {^  (\S.*)$} $line -> name]} {
        dict lappend chains $current $name
    }
}
close $chain_file
if {[dict size $chains] != $scan_chains || [dict size $chain_rows] != $scan_chains} {
    error "eco: $::env(ECO_CHAINS_FROM) does not describe $scan_chains chains"
}

# Scan input and output net of each chain flip-flop, by which a chain closes
# over a flip-flop that the edits delete
set chain_nets {}
dict for {chain names} $chains {
    foreach name $names {
        if {[string match {lockup *} $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: chain $chain names $name, which the layout lacks" }
        dict set chain_nets $name [list [[pin_net $inst SCD] getName] [[pin_net $inst Q] getName]]
    }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
set block [ord::get_db_block]

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
set removed_by_edits 0
dict for {name state} $start_cells {
    if {[$block findInst $name] eq "NULL"} { incr removed_by_edits }
}
puts "eco: edits add [llength $new_cells] cells and remove $removed_by_edits"

# ------------------------------------------------------------------------------
# Start places
# ------------------------------------------------------------------------------
# Each new cell starts at the centroid of the pins that it connects to,
# clock, reset and scan pins aside. A cell that reaches only new cells waits
# for them to be placed.
set tree_pins {CLK RESET_B SCD SCE}
set placed {}
set waiting $new_cells
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in $tree_pins} continue
            if {[$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {![dict exists $start_cells [$other_inst getName]] && [lsearch -exact $placed $other_inst] < 0} continue
                lassign [iterm_point $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend still $inst
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation {*}[nearest_row_point $x $y]
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "eco: no connected pin places [llength $waiting] new cells: [lmap inst $waiting { $inst getName }]"
}

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------
# Cells at their centroids stack up, and the legalizer then packs them into
# the nearest free sites, which fills the rows around the changed logic to
# over 90% and overflows the global route there. Each new cell therefore
# goes to the nearest bin, two gcells square, whose cells stay under the
# target density with it. Placement blockages take their area off the rows.
set bin_size       [expr {int(14.4 * $dbu)}]
set target_density 0.5
set bin_targets    {}

proc bin_of {x y} {
    return [list [expr {$x / $::bin_size}] [expr {$y / $::bin_size}]]
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# Row area and cell area of each bin, the given cells left out
proc density_map {skipped} {
    global bin_size
    set skip {}
    foreach inst $skipped { dict set skip $inst 1 }
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set j [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]
        set height [expr {[$box yMax] - [$box yMin]}]
        for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin_size + 1) * $bin_size}]} {
            set width [expr {min(($x / $bin_size + 1) * $bin_size, [$box xMax]) - $x}]
            dict set rows [expr {$x / $bin_size}],$j [expr {([dict exists $rows [expr {$x / $bin_size}],$j] \
                ? [dict get $rows [expr {$x / $bin_size}],$j] : 0) + double($width) * $height}]
        }
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        for {set i [expr {[$box xMin] / $bin_size}]} {$i <= [$box xMax] / $bin_size} {incr i} {
            for {set j [expr {[$box yMin] / $bin_size}]} {$j <= [$box yMax] / $bin_size} {incr j} {
                if {![dict exists $rows $i,$j]} continue
                set width [expr {min([$box xMax], ($i + 1) * $bin_size) - max([$box xMin], $i * $bin_size)}]
                set height [expr {min([$box yMax], ($j + 1) * $bin_size) - max([$box yMin], $j * $bin_size)}]
                dict set rows $i,$j [expr {max(0.0, [dict get $rows $i,$j] - double($width) * $height)}]
            }
        }
    }
    set used {}
    foreach inst [$::block getInsts] {
        if {[dict exists $skip $inst] || [is_fill $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
        lassign [bin_of {*}[inst_centre $inst]] i j
        dict set used $i,$j [expr {([dict exists $used $i,$j] ? [dict get $used $i,$j] : 0) + [inst_area $inst]}]
    }
    return [list $rows $used]
}

# The cells on the worst paths claim the nearest room first
proc by_slack {cells} {
    set order {}
    foreach inst $cells {
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && $value < $slack} { set slack $value }
        }
        lappend order [list $slack $inst]
    }
    return [lmap entry [lsort -real -index 0 $order] { lindex $entry 1 }]
}

proc spread_cells {cells} {
    global bin_size target_density
    lassign [density_map $cells] rows used
    set cells [by_slack $cells]
    set moved 0
    set farthest 0
    foreach inst $cells {
        lassign [inst_centre $inst] x y
        lassign [bin_of $x $y] ci cj
        set area [inst_area $inst]
        set found {}
        for {set radius 0} {$radius < 60 && ![llength $found]} {incr radius} {
            set best_distance inf
            for {set i [expr {$ci - $radius}]} {$i <= $ci + $radius} {incr i} {
                for {set j [expr {$cj - $radius}]} {$j <= $cj + $radius} {incr j} {
                    if {max(abs($i - $ci), abs($j - $cj)) != $radius || ![dict exists $rows $i,$j]} continue
                    set load [expr {[dict exists $used $i,$j] ? [dict get $used $i,$j] : 0}]
                    set target [expr {[dict exists $::bin_targets $i,$j] ? [dict get $::bin_targets $i,$j] : $target_density}]
                    if {$load + $area > $target * [dict get $rows $i,$j]} continue
                    set px [expr {min(max($x, $i * $bin_size), ($i + 1) * $bin_size - 1)}]
                    set py [expr {min(max($y, $j * $bin_size), ($j + 1) * $bin_size - 1)}]
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set found [list $i $j $px $py]
                    }
                }
            }
        }
        if {![llength $found]} { error "eco: no bin near [$inst getName] has room under the target density" }
        lassign $found i j px py
        dict set used $i,$j [expr {([dict exists $used $i,$j] ? [dict get $used $i,$j] : 0) + $area}]
        if {$i == $ci && $j == $cj} continue
        set master [$inst getMaster]
        $inst setLocation {*}[nearest_row_point [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]]
        incr moved
        set farthest [expr {max($farthest, abs($px - $x) + abs($py - $y))}]
    }
    puts [format "eco: %d of %d cells spread under a density of %.2f, the farthest by %.1f um" \
        $moved [llength $cells] $target_density [expr {double($farthest) / $::dbu}]]
}

spread_cells $new_cells

# ------------------------------------------------------------------------------
# Deleted chain flip-flops
# ------------------------------------------------------------------------------
# The scan input of the next member, or the chain's output multiplexer, takes
# the deleted flip-flop's own scan source, unless the edits joined them
# already. The check after the stitch finds a chain left open.
dict for {chain names} $chains {
    set kept {}
    foreach name $names {
        if {[string match {lockup *} $name] || [$block findInst $name] ne "NULL"} {
            lappend kept $name
            continue
        }
        lassign [dict get $chain_nets $name] source_name output_name
        set source [$block findNet $source_name]
        set output [$block findNet $output_name]
        if {$source eq "NULL" || $output eq "NULL"} {
            puts "eco: $name deleted, its scan nets with it"
            continue
        }
        foreach iterm [$output getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_master) \
                    || ($pin eq "A1" && [string match scan_out_mux_* [[$iterm getInst] getName]])} {
                $iterm disconnect
                $iterm connect $source
            }
        }
        puts "eco: $name deleted, chain $chain closed over it"
    }
    dict set chains $chain $kept
}

# ------------------------------------------------------------------------------
# Clock roots of the groups
# ------------------------------------------------------------------------------
# The main root of a group is the one that most of its flip-flops hang on
set flop_chain {}
set group_roots_found {}
dict for {chain names} $chains {
    set group [expr {$chain / 2}]
    foreach name $names {
        if {[string match {lockup *} $name]} continue
        set inst [$block findInst $name]
        dict set flop_chain $name $chain
        dict incr group_roots_found $group,[[tree_root [pin_net $inst CLK]] getName]
    }
}
set main_roots {}
foreach group {0 1 2 3} {
    set best ""
    set most 0
    dict for {key count} $group_roots_found {
        lassign [split $key ,] key_group root
        if {$key_group == $group && $count > $most} {
            set best $root
            set most $count
        }
    }
    dict set main_roots $best $group
}

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
# A new flip-flop on the core clock may join any shift group, and takes its
# leaves from all four. One on any other clock keeps to the leaves of its
# own root.
set scan_en_nets {}
dict for {name chain} $flop_chain {
    dict set scan_en_nets [[pin_net [$block findInst $name] SCE] getName] 1
}
set scan_en_nets [lmap name [dict keys $scan_en_nets] { $block findNet $name }]

set new_flops {}
set kept_plain {}
set new_names [lmap inst $new_cells { $inst getName }]
foreach name $new_names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master] || [string match sg13g2_sdf* $master]} continue
    set clock_net [pin_net $inst CLK]
    if {[clock_root_of $clock_net] eq "NULL"} {
        lappend kept_plain [$inst getName]
        continue
    }
    lappend new_flops [replace_master $inst [dict get $scan_masters $master]]
}
if {[llength $kept_plain]} { puts "eco: kept plain, not on a clock multiplexer: $kept_plain" }

set chain_leaves {}
dict for {name chain} $flop_chain {
    set inst [$block findInst $name]
    dict set chain_leaves [[pin_net $inst CLK] getName] [expr {$chain / 2}]
}

set leaf_roots {}
dict for {leaf group} $chain_leaves {
    dict set leaf_roots $leaf [[tree_root [$block findNet $leaf]] getName]
}
set reset_leaves {}
dict for {name chain} $flop_chain {
    set net [pin_net [$block findInst $name] RESET_B]
    dict set reset_leaves [[tree_root $net] getName] [$net getName] 1
}

# ------------------------------------------------------------------------------
# Leaves and stitch
# ------------------------------------------------------------------------------
# New flip-flops are shared out over the eight chains. Each goes between two
# neighbours on one clock root, so no lockup latch is needed, and takes a
# leaf of that root's group, so every chain stays in its shift group. The
# chain cap is the lowest, from an even share up, at which every flip-flop
# finds a place within the hop and leaf limits below, which lie well above
# the release's 99th percentiles (116 um a hop, 54 um from leaf buffer to
# sink). Flip-flops that lose most by moving to another chain go first. A
# synchronizer pair is never split. Reset and scan enable take their
# nearest leaves.
set hop_limit  [expr {450.0 * $dbu}]
set leaf_limit [expr {80.0 * $dbu}]

# Leaf of the given nets nearest to x y with room for one more sink, and
# the distance to its nearest sink
proc leaf_choice {nets x y} {
    global leaf_fanout
    set best NULL
    set best_distance inf
    foreach net $nets {
        set loads [input_loads $net]
        set planned [expr {[dict exists $::leaf_planned [$net getName]] ? [dict get $::leaf_planned [$net getName]] : 0}]
        if {[llength $loads] + $planned >= $leaf_fanout} continue
        foreach iterm $loads {
            lassign [iterm_point $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return [list $best $best_distance]
}

# Chain members as {name x y root}, lockup latches as {lockup}
proc chain_records {names} {
    set records {}
    foreach name $names {
        if {[string match {lockup *} $name]} {
            lappend records [list lockup]
            continue
        }
        set inst [$::block findInst $name]
        lassign [inst_centre $inst] x y
        lappend records [list $name $x $y [[tree_root [pin_net $inst CLK]] getName]]
    }
    return $records
}

set start_records {}
dict for {chain names} $chains {
    dict set start_records $chain [chain_records $names]
}

# Leaves of each group and root
set group_leaves {}
dict for {leaf group} $chain_leaves {
    dict lappend group_leaves $group,[dict get $leaf_roots $leaf] [$block findNet $leaf]
}

# Roots whose leaves a new flip-flop may take
set allowed_roots {}
foreach inst $new_flops {
    set reach [tree_reach [pin_net $inst CLK]]
    set core_clock 0
    foreach root [dict keys $main_roots] {
        if {[dict exists $reach $root]} { set core_clock 1 }
    }
    set roots {}
    foreach key [dict keys $group_leaves] {
        set root [lindex [split $key ,] 1]
        if {[dict exists $reach $root] || ($core_clock && [dict exists $main_roots $root])} { dict set roots $root 1 }
    }
    dict set allowed_roots [$inst getName] $roots
}

# Cheapest place of a flip-flop in one chain, as
# {cost index root leaf hop_in hop_out leaf_distance}, or an empty list
proc chain_place {inst chain} {
    global records allowed_roots group_leaves
    set name [$inst getName]
    lassign [inst_centre $inst] x y
    set group [expr {$chain / 2}]
    set leaf_costs {}
    set best {}
    set best_cost inf
    set chain_records [dict get $records $chain]
    for {set index 1} {$index < [llength $chain_records]} {incr index} {
        set before [lindex $chain_records $index-1]
        set after [lindex $chain_records $index]
        if {[llength $before] == 1 || [llength $after] == 1} continue
        lassign $before before_name bx by root
        lassign $after after_name ax ay after_root
        if {$root ne $after_root || ![dict exists $allowed_roots $name $root]} continue
        if {![dict exists $leaf_costs $root]} {
            set nets [expr {[dict exists $group_leaves $group,$root] ? [dict get $group_leaves $group,$root] : {}}]
            dict set leaf_costs $root [leaf_choice $nets $x $y]
        }
        lassign [dict get $leaf_costs $root] leaf leaf_distance
        if {$leaf eq "NULL" || $leaf_distance > $::leaf_limit} continue
        set hop_in [expr {abs($bx - $x) + abs($by - $y)}]
        set hop_out [expr {abs($ax - $x) + abs($ay - $y)}]
        if {max($hop_in, $hop_out) > $::hop_limit} continue
        set cost [expr {$hop_in + $hop_out - abs($ax - $bx) - abs($ay - $by) + 2 * $leaf_distance}]
        if {$cost >= $best_cost} continue
        set before_inst [$::block findInst $before_name]
        set after_inst [$::block findInst $after_name]
        if {[pin_net $before_inst Q] ne "NULL" && [pin_net $before_inst Q] eq [pin_net $after_inst D]} continue
        set best_cost $cost
        set best [list $cost $index $root $leaf $hop_in $hop_out $leaf_distance]
    }
    return $best
}

# Places of every new flip-flop under a cap, in the order taken, or an
# empty list where one finds none
proc plan_stitch {length_cap} {
    global new_flops chains records start_records leaf_planned
    set records $start_records
    set leaf_planned {}
    set lengths [lmap chain [dict keys $chains] { chain_length [dict get $chains $chain] }]
    set places {}
    foreach inst $new_flops {
        foreach chain [dict keys $chains] {
            dict set places [$inst getName] $chain [chain_place $inst $chain]
        }
    }
    set plan {}
    set waiting $new_flops
    while {[llength $waiting]} {
        set pick {}
        set pick_regret -1
        foreach inst $waiting {
            set options {}
            dict for {chain place} [dict get $places [$inst getName]] {
                if {![llength $place] || [lindex $lengths $chain] >= $length_cap} continue
                lappend options [list {*}$place $chain]
            }
            if {![llength $options]} { return {} }
            set options [lsort -real -index 0 $options]
            set regret [expr {[llength $options] > 1 ? [lindex $options 1 0] - [lindex $options 0 0] : 1e18}]
            if {$regret > $pick_regret} {
                set pick_regret $regret
                set pick [list $inst [lindex $options 0]]
            }
        }
        lassign $pick inst place
        lappend plan $pick
        lassign $place cost index root leaf hop_in hop_out leaf_distance chain
        set waiting [lsearch -all -inline -not -exact $waiting $inst]
        lassign [inst_centre $inst] x y
        dict set records $chain [linsert [dict get $records $chain] $index [list [$inst getName] $x $y $root]]
        dict incr leaf_planned [$leaf getName]
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]

        # The chain and the leaf changed: their places are costed again
        foreach other $waiting {
            foreach other_chain [dict keys $chains] {
                if {$other_chain == $chain || $other_chain / 2 == $chain / 2} {
                    dict set places [$other getName] $other_chain [chain_place $other $other_chain]
                }
            }
        }
    }
    return $plan
}

set lengths [lmap chain [dict keys $chains] { chain_length [dict get $chains $chain] }]
set length_cap [expr {int(ceil(double([tcl::mathop::+ {*}$lengths] + [llength $new_flops]) / $scan_chains))}]
set length_cap [expr {max($length_cap, [tcl::mathfunc::max {*}$lengths])}]
set plan {}
while {[llength $new_flops]} {
    set plan [plan_stitch $length_cap]
    if {[llength $plan]} break
    if {$length_cap > 1.05 * [tcl::mathfunc::min {*}$lengths]} {
        error "eco: the new flip-flops find no places within the limits in chains within 5% of each other"
    }
    incr length_cap
}
puts "eco: [llength $new_flops] new flip-flops, chains capped at $length_cap"

set longest 0
set farthest 0
foreach step $plan {
    lassign $step inst place
    lassign $place cost index root leaf hop_in hop_out leaf_distance chain
    set longest [expr {max($longest, $hop_in, $hop_out)}]
    set farthest [expr {max($farthest, $leaf_distance)}]
    lassign [inst_centre $inst] x y

    move_pin $inst CLK $leaf
    set group [expr {$chain / 2}]
    set nets {}
    foreach reset_root [dict keys [tree_reach [pin_net $inst RESET_B]]] {
        if {[dict exists $reset_leaves $reset_root]} {
            lappend nets {*}[lmap name [dict keys [dict get $reset_leaves $reset_root]] { $block findNet $name }]
        }
    }
    if {![llength $nets]} { error "eco: no reset leaf for [$inst getName]" }
    move_pin $inst RESET_B [nearest_leaf $nets $x $y]
    [$inst findITerm SCE] connect [nearest_leaf $scan_en_nets $x $y]

    set after [$block findInst [lindex [dict get $chains $chain] $index]]
    set scan_source [pin_net $after SCD]
    [$inst findITerm SCD] connect $scan_source
    set output [pin_net $inst Q]
    if {$output eq "NULL"} {
        set output [new_net eco_[$inst getName]_scan_q]
        [$inst findITerm Q] connect $output
    }
    move_pin $after SCD $output
    dict set chains $chain [linsert [dict get $chains $chain] $index [$inst getName]]
    dict set flop_chain [$inst getName] $chain
    puts [format "eco: %-24s group %d, chain %d, before %s, hops %.1f and %.1f um, leaf %.1f um" [$inst getName] \
        $group $chain [$after getName] [expr {double($hop_in) / $dbu}] [expr {double($hop_out) / $dbu}] \
        [expr {double($leaf_distance) / $dbu}]]
}
if {[llength $new_flops]} {
    puts [format "eco: longest new scan hop %.1f um, farthest new clock sink %.1f um" \
        [expr {double($longest) / $dbu}] [expr {double($farthest) / $dbu}]]
}

foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# Each member's scan input comes from the member before it, through buffers
# and inverter pairs at most, and each chain ends on its output multiplexer
proc scan_driver {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return [expr {$inverted ? "[$driver getName], inverted" : [$driver getName]}]
        }
        set net [pin_net $driver A]
    }
    return ""
}

set broken {}
dict for {chain names} $chains {
    set previous ""
    foreach entry $names {
        if {[string match {lockup *} $entry]} {
            set name [lindex $entry 1]
            set pin D
        } else {
            set name $entry
            set pin SCD
        }
        set driver [scan_driver [pin_net [$block findInst $name] $pin]]
        if {$previous ne "" && $driver ne $previous} {
            lappend broken "chain $chain: $name after $previous takes [expr {$driver eq "" ? "no driver" : $driver}]"
        }
        set previous $name
    }
    set mux_input [pin_net [$block findInst scan_out_mux_$chain] A1]
    if {[scan_driver $mux_input] ne $previous} {
        lappend broken "chain $chain: ends on [scan_driver $mux_input], not $previous"
    }
}
if {[llength $broken]} {
    error "eco: [llength $broken] breaks in the chains: [lrange $broken 0 9]"
}
puts "eco: every chain is whole"

# Chain listing in the flow's own format
set chain_out [open $flow_dir/scan_chains.txt w]
puts $chain_out "# scan chains and shift groups of $design_top, written by eco/eco_layout.tcl from the release's chains"
puts $chain_out [format "%-6s %-6s %-14s %-14s %-7s %s" chain group scan_in scan_out length lockups]
dict for {chain row} $chain_rows {
    lassign $row group scan_in scan_out lockups
    puts $chain_out [format "%-6d %-6d %-14s %-14s %-7d %d" $chain $group $scan_in $scan_out \
        [chain_length [dict get $chains $chain]] $lockups]
}
puts $chain_out ""
dict for {chain names} $chains {
    puts $chain_out "chain $chain"
    foreach name $names { puts $chain_out "  $name" }
}
close $chain_out
set lengths [lmap chain [dict keys $chains] { chain_length [dict get $chains $chain] }]
puts "eco: chain lengths $lengths"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
global_connect
legalize_new_cells

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Old cells and the nets whose pins the edits left alone are dont_touch for
# the repair, so that it sizes and buffers only what the edits touched. On
# old nets the repair would otherwise buffer for coupling, which no limit
# asks for. The timer keeps the extracted wires and estimates the changed
# nets. Setup is repaired to 0.1 ns, since the spread and the route that
# follow take some of it. Hold into the SRAMs keeps its margin of 0.1 ns.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
set frozen_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $start_nets $name]} continue
    if {[dict get $start_nets $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend frozen_nets $net
    }
}
puts "eco: [llength $frozen_nets] unchanged nets held for the repair"
report_corners "after the edits"

set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves -skip_last_gasp -skip_remap}
# The stage's extraction read the new cells' paths 0.18 to 0.24 ns better
# than the sign-off's on two drafts, so their setup is repaired with room
repair_design
repair_timing -setup -setup_margin 0.3 {*}$repair_options
repair_timing -hold -hold_margin 0.1 {*}$repair_options

# The repair's buffers are spread as well
set edit_cells {}
foreach name $new_names { dict set edit_cells $name 1 }
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $edit_cells $name]} { lappend repair_cells $inst }
}
spread_cells $repair_cells
legalize_new_cells

foreach net $frozen_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach name $start_dont_touch {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
puts "eco: [rename_new_objects] instances and nets renamed to eco_"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# A route that leaves a few gcells over capacity lowers the target density
# by 0.1 in the bins within two of each crowded gcell, spreads the new cells
# there again and routes once more, at most three times. Local spreading
# cannot mend a widespread overflow, so a route with more than 100 crowded
# gcells, or one that still overflows, stops the stage and keeps its
# database for a look at them.
routing_resources
set route_round 0
while {1} {
    puts "eco: [destroy_changed_wires] wires destroyed"
    file delete -force $flow_dir/reports/eco_congestion.rpt
    utl::teeStringBegin
    global_route -end_incremental -congestion_report_file $flow_dir/reports/eco_congestion.rpt -verbose
    set route_log [utl::teeStringEnd]
    set overflow [route_overflow $route_log]
    if {$overflow eq ""} {
        error "eco: the incremental global route printed no final congestion table"
    }
    report_corners "after global route $route_round, $overflow gcells over capacity"
    if {$overflow == 0} break
    if {$route_round == 3 || $overflow > 100} {
        write_db $flow_dir/$::env(ECO_TO)_overflow.odb
        error "eco: $overflow gcells over capacity after the incremental global route, listed in $flow_dir/reports/eco_congestion.rpt"
    }
    incr route_round

    set report [open $flow_dir/reports/eco_congestion.rpt]
    set crowded [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $report]]
    close $report
    if {![llength $crowded]} { error "eco: the congestion report lists no crowded gcell" }
    foreach {match x0 y0 x1 y1} $crowded {
        lassign [bin_of [expr {int(($x0 + $x1) / 2 * $dbu)}] [expr {int(($y0 + $y1) / 2 * $dbu)}]] ci cj
        for {set i [expr {$ci - 2}]} {$i <= $ci + 2} {incr i} {
            for {set j [expr {$cj - 2}]} {$j <= $cj + 2} {incr j} {
                dict set bin_targets $i,$j [expr {$target_density - 0.1 * $route_round}]
            }
        }
    }
    set crowded_cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] || [is_fill $inst]} continue
        if {[dict exists $bin_targets [join [bin_of {*}[inst_centre $inst]] ,]]} { lappend crowded_cells $inst }
    }
    global_route -start_incremental
    spread_cells $crowded_cells
    legalize_new_cells
}
puts "eco: no gcell over capacity after the incremental global route"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# Only the changed nets are judged: the untouched ones are held with their
# detailed wires, which the global routes' antenna estimate does not see, and
# on which it would put jumpers that reroute them.
foreach net $frozen_nets {
    $net setDoNotTouch 1
}
lock_old_cells
repair_antennas $diode_cell -ratio_margin 30 -spare_given
unlock_old_cells
foreach net $frozen_nets {
    $net setDoNotTouch 0
}
check_placement
puts "eco: [rename_new_objects] antenna objects renamed to eco_"
puts "eco: [destroy_changed_wires] more wires destroyed"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Decap and filler cells go back before the router, as in the first route
filler_placement $fill_cells
set fill_renamed 0
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set name [$inst getName]
    if {[dict exists $start_fill $name] && [dict get $start_fill $name] eq [fill_state $inst]} continue
    $inst rename eco_$name
    incr fill_renamed
}
puts "eco: $fill_renamed fill cells in new places renamed to eco_"
global_connect
check_placement
check_supplies
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt

# Either report lists faults only; the stage stops before its files are written
foreach report {eco_drc.rpt eco_antennas.rpt} {
    if {![file exists $flow_dir/reports/$report]} {
        error "eco: the router wrote no $report"
    }
    if {[file size $flow_dir/reports/$report] > 0} {
        error "eco: faults after the detailed route, listed in $flow_dir/reports/$report"
    }
}

save_stage $::env(ECO_TO)

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_name eco
set report_parasitics extracted
source flow/report.tcl

# ------------------------------------------------------------------------------
# Changes against the release
# ------------------------------------------------------------------------------
set added 0
set resized 0
set moved 0
set end_cells {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set end_cells $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set removed 0
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} { incr removed }
}
set fill_kept 0
foreach inst [$block getInsts] {
    if {[is_fill $inst] && ![string match eco_* [$inst getName]]} { incr fill_kept }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_state $net]} { lappend rerouted $name }
}
set listing [open $flow_dir/reports/eco_rerouted.txt w]
puts $listing "# nets whose wires differ from the release's, written by eco/eco_layout.tcl"
puts $listing [join [lsort $rerouted] \n]
close $listing

set summary [open $flow_dir/reports/eco_changes.txt w]
puts $summary "# changes against the release layout, written by eco/eco_layout.tcl; fill cells apart"
foreach {label value} [list \
        "cells added" $added "cells removed" $removed "cells resized" $resized \
        "cells moved" $moved "nets rerouted" [llength $rerouted] \
        "fill cells kept" "$fill_kept of [dict size $start_fill]" "fill cells new" $fill_renamed] {
    puts $summary [format "%-16s %s" $label $value]
    puts [format "eco: %-16s %s" $label $value]
}
close $summary
report_corners "after detailed route, extracted"
report_stage_time eco_layout $start
