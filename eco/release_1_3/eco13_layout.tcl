# ------------------------------------------------------------------------------
# eco13_layout.tcl : release 1.3 ECO on the routed release 1.2 layout
# ------------------------------------------------------------------------------
set ::env(ROUTE_STAGE) eco
source flow/route.tcl
source flow/scan.tcl
set start [stage_clock]
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
file mkdir $flow_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The hand-off's extraction of the release 1.2 layout, one file a corner
foreach corner $flow_corners {
    set file $::env(ECO_SPEF_DIR)/$corner.spef
    if {![file exists $file]} { error "eco13: no parasitics $file" }
    read_spef -corner $corner $file
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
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

proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return none }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fill_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc report_corners {title} {
    puts "eco13: $title"
    foreach corner $::flow_corners {
        puts [format "eco13:   %-4s setup %7.3f ns   hold %7.3f ns   setup tns %8.3f ns" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
            [total_negative_slack -max -corner $corner]]
    }
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco13: no instance $name" }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Bus indices in names are escaped, as the netlist reader stores them
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# A new cell at the row point nearest to x y
proc add_cell {master name x y} {
    set name [escaped $name]
    if {[$::block findInst $name] ne "NULL"} { error "eco13: $name exists already" }
    set inst [odb::dbInst_create $::block [master_named $master] $name]
    $inst setLocation {*}[nearest_row_point $x $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco13: no pin $pin on [$inst getName]" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Release state
# ------------------------------------------------------------------------------
set start_cells  {}
set start_status {}
set start_fill   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
        dict set start_fill $name [fill_state $inst]
        continue
    }
    dict set start_cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set start_status $name [$inst getPlacementStatus]
}
set start_nets  {}
set start_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
    dict set start_wires [$net getName] [wire_state $net]
}
report_corners "release 1.2, with the hand-off's extraction"
set release_hold {}
foreach corner $flow_corners { dict set release_hold $corner [worst_slack -min -corner $corner] }

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Identification register
# ------------------------------------------------------------------------------
# CHIP_ID (0x04C) reads through the write-back result register. Every other
# control offset that reads 0 does so through the same register, so the
# register's next state becomes old | (select & id) bit by bit, where select
# is a load from the control region at offset 0x04C. The tie cells carry the
# names that the synthesis of jfe_chip_id gives them.
set memory_stage u_core.u_memory_stage
set chip_id      0x4A460300
set metal_bits   8

proc flop_q {name} {
    set net [pin_net [find_inst $::memory_stage.$name] Q]
    if {$net eq "NULL"} { error "eco13: $::memory_stage.$name drives no net" }
    return $net
}

# Decode of a load at 0xF000_004C from the region and offset registers
set region_flops {}
foreach bit {0 1 2} { lappend region_flops [find_inst "$memory_stage.m_region\[$bit\]\$_DFFE_PN0P_"] }
set address_flops {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend address_flops [find_inst "$memory_stage.m_addr\[$bit\]\$_DFFE_PN0P_"]
}
set load_flop [find_inst "$memory_stage.m_load\$_DFFE_PN0P_"]
set xs {}
set ys {}
foreach inst [concat $region_flops $address_flops [list $load_flop]] {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
}
set decode_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set decode_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set id_cells {}
proc id_cell {master name x y} {
    set inst [add_cell $master $name $x $y]
    lappend ::id_cells $inst
    return $inst
}

# Liberty's fanout limit of 8 binds the register outputs that the decode
# reads. Where a net has no room, a buffer takes over its data load with
# the most setup slack and feeds the decode too, so the net keeps its
# count. Scan, clock and reset pins stay where they are.
set tap_count 0
proc tap {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 8} { return $net }
    set moved ""
    set most_slack -inf
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] in {SCD SCE CLK RESET_B}} continue
        set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack > $most_slack} {
            set most_slack $slack
            set moved $iterm
        }
    }
    if {$moved eq ""} { error "eco13: [$net getName] is full and has no timed data load to move" }
    lassign [inst_centre [$moved getInst]] x y
    set buffer [id_cell sg13g2_buf_1 chip_id_tap_$::tap_count $x $y]
    set branch [new_net chip_id_tap_net_$::tap_count]
    connect $buffer A $net
    $moved disconnect
    $moved connect $branch
    connect $buffer X $branch
    puts "eco13: [$net getName] is full, chip_id_tap_$::tap_count takes [[$moved getInst] getName] and the decode"
    incr ::tap_count
    return $branch
}

proc address_q {bit} {
    return [tap [pin_net [lindex $::address_flops $bit] Q]]
}

set region_net [new_net chip_id_region]
set cell [id_cell sg13g2_and4_1 chip_id_decode_region $decode_x $decode_y]
connect $cell A [tap [pin_net $load_flop Q]]
connect $cell B [tap [pin_net [lindex $region_flops 0] Q]]
connect $cell C [tap [pin_net [lindex $region_flops 1] Q]]
connect $cell D [tap [pin_net [lindex $region_flops 2] Q]]
connect $cell X $region_net

set ones_net [new_net chip_id_ones]
set cell [id_cell sg13g2_and3_1 chip_id_decode_ones $decode_x $decode_y]
connect $cell A [address_q 2]
connect $cell B [address_q 3]
connect $cell C [address_q 6]
connect $cell X $ones_net

set zeros_low_net [new_net chip_id_zeros_low]
set cell [id_cell sg13g2_nor4_1 chip_id_decode_zeros_low $decode_x $decode_y]
connect $cell A [address_q 0]
connect $cell B [address_q 1]
connect $cell C [address_q 4]
connect $cell D [address_q 5]
connect $cell Y $zeros_low_net

set zeros_high_net [new_net chip_id_zeros_high]
set cell [id_cell sg13g2_nor4_1 chip_id_decode_zeros_high $decode_x $decode_y]
connect $cell A [address_q 7]
connect $cell B [address_q 8]
connect $cell C [address_q 9]
connect $cell D [address_q 10]
connect $cell Y $zeros_high_net

set select_n_net [new_net chip_id_select_n]
set cell [id_cell sg13g2_nand4_1 chip_id_decode_select_n $decode_x $decode_y]
connect $cell A $region_net
connect $cell B $ones_net
connect $cell C $zeros_low_net
connect $cell D $zeros_high_net
connect $cell Y $select_n_net

set select_net [new_net chip_id_select]
set cell [id_cell sg13g2_nor2_1 chip_id_decode_select $decode_x $decode_y]
connect $cell A $select_n_net
connect $cell B [address_q 11]
connect $cell Y $select_net

# The select reaches 32 gates through four buffers, for Liberty's fanout
# limit of 8
set result_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend result_flops [find_inst "$memory_stage.w_result\[$bit\]\$_DFF_PN0_"]
}
set branch_nets {}
for {set branch 0} {$branch < 4} {incr branch} {
    set xs {}
    set ys {}
    foreach inst [lrange $result_flops [expr {8 * $branch}] [expr {8 * $branch + 7}]] {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set net [new_net chip_id_select_$branch]
    set cell [id_cell sg13g2_buf_2 chip_id_select_buffer_$branch \
        [expr {[tcl::mathop::+ {*}$xs] / 8}] [expr {[tcl::mathop::+ {*}$ys] / 8}]]
    connect $cell A $select_net
    connect $cell X $net
    lappend branch_nets $net
}

# One AND-OR gate in front of each result bit, and the bit's tie cells
set tie_pairs {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [lindex $result_flops $bit]
    lassign [inst_centre $flop] x y
    set value [expr {($chip_id >> $bit) & 1}]
    set id_net [new_net [escaped "$memory_stage.chip_id\[$bit\]"]]
    if {$bit < $metal_bits} {
        set prefix "$memory_stage.u_chip_id.g_metal\[$bit\]"
        set high [id_cell sg13g2_tiehi $prefix.u_tie_high $x $y]
        set low [id_cell sg13g2_tielo $prefix.u_tie_low $x $y]
        if {$value} {
            connect $high L_HI $id_net
        } else {
            connect $low L_LO $id_net
        }
        lappend tie_pairs [list $high $low]
    } else {
        set index [expr {$bit - $metal_bits}]
        if {$value} {
            connect [id_cell sg13g2_tiehi "$memory_stage.u_chip_id.g_fixed\[$index\].g_high.u_tie" $x $y] L_HI $id_net
        } else {
            connect [id_cell sg13g2_tielo "$memory_stage.u_chip_id.g_fixed\[$index\].g_low.u_tie" $x $y] L_LO $id_net
        }
    }
    set old_next [pin_net $flop D]
    set new_next [new_net chip_id_next_$bit]
    set gate [id_cell sg13g2_a21o_1 chip_id_merge_$bit $x $y]
    connect $gate A1 [lindex $branch_nets [expr {$bit / 8}]]
    connect $gate A2 $id_net
    connect $gate B1 $old_next
    connect $gate X $new_next
    connect $flop D $new_next
}
puts "eco13: identification register, [llength $id_cells] cells"

# ------------------------------------------------------------------------------
# Spare-cell islands
# ------------------------------------------------------------------------------
# Islands stand on a square grid over the rows. A grid point off the rows
# (a macro with its halo) or in the fuse keep-out is dropped, and an island
# is added beside any cell that would then lack one within reach. The reach
# keeps 25 um for the spread of an island's own cells.
set spare_pitch [um 125.0]
set spare_reach [um 150.0]
set spare_slack [um 25.0]
set row_height  [um 3.78]

# Island cells by row: the flip-flop and its ties, then the gates and theirs
set island_rows {
    {dff sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi tielo_b sg13g2_tielo}
    {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 a22oi sg13g2_a22oi_1 buf sg13g2_buf_2 tielo_a sg13g2_tielo}
}

# Ties: net, its driver and the pins that it holds
set island_ties {
    low_a {tielo_a L_LO {nand2 A nand2 B nor2 A nor2 B inv A buf A}}
    low_b {tielo_b L_LO {a22oi A1 a22oi A2 a22oi B1 a22oi B2 dff D dff SCD dff SCE}}
    high  {tiehi L_HI {dff RESET_B}}
}

set row_boxes {}
foreach row [$block getRows] { lappend row_boxes [$row getBBox] }
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard_blockages [$blockage getBBox] }
}

proc point_free {x y} {
    foreach box $::hard_blockages {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
    }
    foreach box $::row_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

set islands {}
set spare_cells {}
proc add_island {x y} {
    set index [llength $::islands]
    set cells {}
    set row_y $y
    foreach row $::island_rows {
        set row_x $x
        foreach {type master} $row {
            set inst [add_cell $master spare_${index}_$type $row_x $row_y]
            dict set cells $type $inst
            lappend ::spare_cells $inst
            set row_x [expr {$row_x + [[$inst getMaster] getWidth]}]
        }
        set row_y [expr {$row_y + $::row_height}]
    }
    dict for {tie entry} $::island_ties {
        lassign $entry driver pin loads
        set net [new_net spare_${index}_$tie]
        connect [dict get $cells $driver] $pin $net
        foreach {type load_pin} $loads {
            connect [dict get $cells $type] $load_pin $net
        }
    }
    lappend ::islands [list $x $y]
}

# Core box from the rows
set core_x0 inf
set core_y0 inf
set core_x1 -inf
set core_y1 -inf
foreach box $row_boxes {
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
lassign [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] { expr {int($value)} }] core_x0 core_y0 core_x1 core_y1
set grid_points 0
for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {incr y $spare_pitch} {
    for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {incr x $spare_pitch} {
        incr grid_points
        if {[point_free $x $y]} { add_island $x $y }
    }
}
set grid_islands [llength $islands]

# Standard cells of the function, by centre
set id_names {}
foreach inst $id_cells { dict set id_names [$inst getName] 1 }
set function_points {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $id_names $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover] || [$master getName] eq $diode_cell} continue
    if {[string match sg13g2_IOPad* [$master getName]] || [string match bondpad* [$master getName]]} continue
    lappend function_points [inst_centre $inst]
}

# Islands by bucket of one pitch, for the nearest-island search
proc island_buckets {} {
    set buckets {}
    foreach island $::islands {
        lassign $island x y
        dict lappend buckets [expr {$x / $::spare_pitch}],[expr {$y / $::spare_pitch}] $island
    }
    return $buckets
}

proc nearest_island {buckets x y} {
    set best inf
    set i [expr {$x / $::spare_pitch}]
    set j [expr {$y / $::spare_pitch}]
    for {set di -2} {$di <= 2} {incr di} {
        for {set dj -2} {$dj <= 2} {incr dj} {
            if {![dict exists $buckets [expr {$i + $di}],[expr {$j + $dj}]]} continue
            foreach island [dict get $buckets [expr {$i + $di}],[expr {$j + $dj}]] {
                lassign $island ix iy
                set best [expr {min($best, abs($ix - $x) + abs($iy - $y))}]
            }
        }
    }
    return $best
}

set limit [expr {$spare_reach - $spare_slack}]
for {set pass 0} {$pass < 50} {incr pass} {
    set buckets [island_buckets]
    set uncovered {}
    foreach point $function_points {
        lassign $point x y
        if {[nearest_island $buckets $x $y] > $limit} {
            set uncovered $point
            break
        }
    }
    if {![llength $uncovered]} break
    lassign $uncovered x y
    lassign [nearest_row_point $x $y] x y
    add_island $x $y
}
if {[llength $uncovered]} { error "eco13: cells still lack an island within reach after 50 added islands" }

# The spare flip-flops hang on the nearest leaves of the core clock's group
# trees that have room under Liberty's fanout limit of 8, one to a leaf, so
# that a fix that takes one needs no clock wiring and the timing has no
# unclocked register.
proc tree_root {net} {
    while {1} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        set net [pin_net $driver A]
    }
}

set leaf_fanout 8
set leaf_loads {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [output_net $inst]
    set root [net_driver_inst [tree_root $net]]
    if {$root eq "NULL" || [string first u_core.u_clock_reset.g_group [$root getName]] != 0} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [inst_centre [$iterm getInst]] }
    }
    dict set leaf_loads [$net getName] [list $net $sinks]
}
set farthest_leaf 0
set far_leaves 0
set leaves_used {}
foreach inst $spare_cells {
    if {![string match *_dff [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance inf
    dict for {name entry} $leaf_loads {
        lassign $entry net sinks
        if {[llength $sinks] >= $leaf_fanout || [dict exists $leaves_used $name]} continue
        foreach sink $sinks {
            lassign $sink sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $name
            }
        }
    }
    if {$best eq ""} { error "eco13: no core clock leaf has room for [$inst getName]" }
    lassign [dict get $leaf_loads $best] net sinks
    connect $inst CLK $net
    dict set leaf_loads $best [list $net [concat $sinks [list [list $x $y]]]]
    dict set leaves_used $best 1
    set farthest_leaf [expr {max($farthest_leaf, $best_distance)}]
    if {$best_distance > [um 50.0]} { incr far_leaves }
}
puts [format "eco13: spare flip-flops on %d core clock leaves, %d over 50 um and the farthest %.1f um from the leaf's nearest sink" \
    [dict size $leaves_used] $far_leaves [expr {double($farthest_leaf) / $dbu}]]
puts [format "eco13: %d islands, %d on the %.0f um grid of %d points and %d added where a cell lacked one" \
    [llength $islands] $grid_islands [expr {double($spare_pitch) / $dbu}] $grid_points [expr {[llength $islands] - $grid_islands}]]

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# Release 1.2 ends +0.024 ns at slow on a few fetch-queue paths whose worst
# stages are weak release cells driving long wires. Timed with the release's
# extraction, each cell on a path under the target may take a larger size,
# kept where the paths under the target lose shortfall. A cell with no
# larger size that drives a long wire gets a buffer beside it, which takes
# the wire. The target leaves room for the routes of the changed nets.
set setup_target  0.2
set setup_corner  slow
set size_gain     0.001
set buffer_cell   sg13g2_buf_4
set long_wire     [um 40.0]
set stage_floor   0.15

# Path ends under the target, recovery and removal aside
proc setup_ends {} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $::setup_target -sort_by_slack -corner $::setup_corner] {
        if {[string match */RESET_B [get_full_name [get_property $end endpoint]]]} continue
        lappend ends $end
    }
    return $ends
}

proc shortfall {} {
    set total 0.0
    foreach end [setup_ends] {
        set total [expr {$total + $::setup_target - [get_property $end slack]}]
    }
    return $total
}

# Cells of a path with the delay of their own arc, largest first
proc path_stages {end} {
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set pin_name [get_full_name $pin]
            if {[string last / $pin_name] < 0} continue
            set name [string range $pin_name 0 [string last / $pin_name]-1]
            lappend stages [list [expr {$arrival - $previous}] $name]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 0 $stages]
}

# Larger sizes of a cell's master that the flow may use
proc larger_sizes {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> base drive]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${base}_*] {
        set name [get_name $cell]
        if {![regexp "^${base}_(\\d+)\$" $name -> other] || $other <= $drive} continue
        set unused 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} { set unused 1 }
        }
        if {$unused} continue
        lappend sizes [list $other $name]
    }
    return [lmap entry [lsort -integer -index 0 $sizes] { lindex $entry 1 }]
}

proc protected {inst} {
    set name [$inst getName]
    if {[string match spare_* $name] || [dict exists $::id_names $name]} { return 1 }
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isPad] || [string match clkbuf_* $name] || [string match *_level*_* $name]}]
}

set resized {}
set buffered {}
set tried {}
report_corners "with the identification register and the islands"
set before [shortfall]
puts [format "eco13: %d path ends under +%.2f ns at %s, shortfall %.3f ns" [llength [setup_ends]] $setup_target $setup_corner $before]
for {set round 1} {$round <= 40} {incr round} {
    set ends [setup_ends]
    if {![llength $ends]} break
    set changed 0
    foreach end [lrange $ends 0 9] {
        foreach stage [path_stages $end] {
            lassign $stage delay name
            if {$delay < $stage_floor} break
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set inst [find_inst $name]
            if {[protected $inst]} continue
            set sizes [larger_sizes $inst]
            if {[llength $sizes]} {
                set old [[$inst getMaster] getName]
                set best $old
                set best_shortfall $before
                foreach size $sizes {
                    $inst swapMaster [master_named $size]
                    set value [shortfall]
                    if {$value < $best_shortfall - $size_gain} {
                        set best $size
                        set best_shortfall $value
                    }
                }
                $inst swapMaster [master_named $best]
                if {$best ne $old} {
                    dict set resized $name [list $old $best]
                    puts [format "eco13: %-48s %s -> %s, shortfall %.3f -> %.3f ns" $name $old $best $before $best_shortfall]
                    set before $best_shortfall
                    incr changed
                }
                continue
            }
            # A single-size cell on a long wire drives it through a buffer
            set net [output_net $inst]
            if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] getLength] < $long_wire} continue
            lassign [inst_centre $inst] x y
            set buffer [add_cell $buffer_cell eco13_setup_buffer_[dict size $buffered] $x $y]
            set drive [new_net eco13_setup_drive_[dict size $buffered]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $drive
                }
            }
            connect $buffer A $drive
            connect $buffer X $net
            set value [shortfall]
            if {$value >= $before - $size_gain} {
                # No gain: the driver takes its wire back
                [$buffer findITerm A] disconnect
                [$buffer findITerm X] disconnect
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $drive
                continue
            }
            dict set buffered [$buffer getName] [list $name [$net getName]]
            puts [format "eco13: %-48s buffered onto %s, shortfall %.3f -> %.3f ns" $name [$net getName] $before $value]
            set before $value
            incr changed
        }
    }
    if {!$changed} break
}

# The tool's repair then sizes cells and swaps pins on what is left, with
# the clock tree, the spares and the identification cells held
if {[llength [setup_ends]]} {
    foreach inst [concat $spare_cells $id_cells] { $inst setDoNotTouch 1 }
    repair_timing -setup -setup_margin $setup_target -sequence size,swap -skip_last_gasp -skip_gate_cloning \
        -skip_buffer_removal -skip_size_down -skip_remap
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [dict exists $resized $name]} continue
        set old [lindex [dict get $start_cells $name] 0]
        if {[[$inst getMaster] getName] ne $old} {
            dict set resized $name [list $old [[$inst getMaster] getName]]
            puts [format "eco13: %-48s %s -> %s by the tool's repair" $name $old [[$inst getMaster] getName]]
        }
    }
}

# The loads off the worst paths of a cell with a slow arc then hang on a
# small buffer beside it, where their own paths have slack to spare, so
# that the cell drives the path alone. The release's extraction keeps the
# moved wires on the old net until the route, so these are judged on the
# routed layout only.
set isolate_cell   sg13g2_buf_1
set isolate_slack  0.5
set isolated       {}
foreach end [lrange [setup_ends] 0 2] {
    set path_pins {}
    foreach point [get_property $end points] { dict set path_pins [get_full_name [get_property $point pin]] 1 }
    foreach stage [path_stages $end] {
        lassign $stage delay name
        if {$delay < $stage_floor} break
        if {[dict exists $isolated $name]} continue
        set inst [find_inst $name]
        if {[protected $inst]} continue
        set net [output_net $inst]
        if {$net eq "NULL"} continue
        set off_path {}
        set spare_slack 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $path_pins [string map {\\ {}} $pin_name]]} continue
            set slack [get_property [get_pins [string map {\\ {}} $pin_name]] slack_max]
            if {![string is double -strict $slack] || $slack < $isolate_slack} { set spare_slack 0 }
            lappend off_path $iterm
        }
        if {![llength $off_path] || !$spare_slack} continue
        lassign [inst_centre $inst] x y
        set buffer [add_cell $isolate_cell eco13_isolate_buffer_[dict size $isolated] $x $y]
        set side [new_net eco13_isolate_net_[dict size $isolated]]
        connect $buffer A $net
        connect $buffer X $side
        foreach iterm $off_path {
            $iterm disconnect
            $iterm connect $side
        }
        dict set isolated $name [list [$buffer getName] [llength $off_path]]
        puts [format "eco13: %-48s %d loads off the path moved to %s" $name [llength $off_path] [$buffer getName]]
    }
}
report_corners "after the setup repair"
set ends [setup_ends]
puts [format "eco13: %d start cells resized, %d buffers added, %d path ends still under +%.2f ns" \
    [dict size $resized] [dict size $buffered] [llength $ends] $setup_target]
foreach end [lrange $ends 0 9] {
    puts [format "eco13:   %7.3f ns  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

# Hold at fast may not get worse than the release's own
set hold_floor [expr {min(0.0, [dict get $release_hold fast])}]
if {[worst_slack -min -corner fast] < $hold_floor} {
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
    error "eco13: the setup repair breaks hold at fast"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Start cells stay LOCKED, except those that took a larger size, which move
# to the nearest free sites where they no longer fit.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name] && ![dict exists $resized $name]} { $inst setPlacementStatus LOCKED }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
}
check_placement

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
foreach name $moved {
    if {![dict exists $resized $name]} { error "eco13: start cell $name moved without a new size" }
}
puts "eco13: [llength $moved] resized start cells moved to free sites beside them"

# The two tie cells of a metal-revision bit stand side by side. Where the
# legalizer parted them, both go to the nearest gap in the row of the
# connected one that holds the pair.
proc row_boxes_at {y skipped} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $skipped $inst] >= 0} continue
        set box [$inst getBBox]
        if {[$box yMax] <= $y || [$box yMin] > $y} continue
        lappend boxes [list [$box xMin] [$box xMax]]
    }
    foreach box $::hard_blockages {
        if {[$box yMax] > $y && [$box yMin] <= $y} { lappend boxes [list [$box xMin] [$box xMax]] }
    }
    return $boxes
}

proc row_gap {y x0 x1 boxes} {
    foreach box $boxes {
        lassign $box bx0 bx1
        if {$bx0 < $x1 && $bx1 > $x0} { return 0 }
    }
    foreach box $::row_boxes {
        if {[$box yMin] == $y && $x0 >= [$box xMin] && $x1 <= [$box xMax]} { return 1 }
    }
    return 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach pair $tie_pairs {
    lassign $pair high low
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] == [$low_box yMin] && ([$high_box xMax] == [$low_box xMin] || [$low_box xMax] == [$high_box xMin])} continue
    set connected $low
    if {[[$high findITerm L_HI] getNet] ne "NULL"} { set connected $high }
    set box [$connected getBBox]
    set y [$box yMin]
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set boxes [row_boxes_at $y [list $high $low]]
    set orient [$connected getOrient]
    set placed 0
    for {set step 0} {$step < 200 && !$placed} {incr step} {
        foreach sign {1 -1} {
            set x0 [expr {[$box xMin] + $sign * $step * $site_width}]
            if {![row_gap $y $x0 [expr {$x0 + $width}] $boxes]} continue
            $high setLocation $x0 $y
            $low setLocation [expr {$x0 + [[$high getMaster] getWidth]}] $y
            $high setOrient $orient
            $low setOrient $orient
            set placed 1
            break
        }
    }
    if {!$placed} { error "eco13: no gap near [$connected getName] for its tie pair" }
}
check_placement
foreach pair $tie_pairs {
    lassign $pair high low
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
        error "eco13: the tie cells [$high getName] and [$low getName] are not side by side"
    }
}
puts "eco13: the [llength $tie_pairs] metal-revision tie pairs abut"

# The spares and the identification register's cells are held from every
# later repair
foreach inst [concat $spare_cells $id_cells] { $inst setDoNotTouch 1 }
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Wires of the nets whose pins changed, the new ones, and every net on a
# resized cell, whose pin shapes moved with the new master
set touched {}
foreach name [dict keys $resized] {
    foreach iterm [[find_inst $name] getITerms] {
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
puts "eco13: [llength $changed_nets] nets changed, $destroyed wires destroyed"

routing_resources
file delete -force $flow_dir/reports/eco13_congestion.rpt
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $flow_dir/reports/eco13_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set table_start [string last "Final congestion report" $route_log]
if {$table_start < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
        [string range $route_log $table_start end] -> overflow]} {
    error "eco13: the incremental global route printed no final congestion table"
}
if {$overflow > 0} {
    write_db $flow_dir/$::env(ECO_TO)_overflow.odb
    error "eco13: $overflow gcells over capacity, listed in $flow_dir/reports/eco13_congestion.rpt"
}
puts "eco13: no gcell over capacity after the incremental global route"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# Only the changed nets are judged; the others keep their detailed wires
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
    if {[dict exists $before_antennas [$inst getName]] && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
repair_antennas $diode_cell -ratio_margin 30 -spare_given
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach net $frozen_nets { $net setDoNotTouch 0 }
check_placement
set diodes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_antennas $name]} {
        $inst rename eco13_$name
        incr diodes
    }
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
puts "eco13: $diodes antenna diodes, $destroyed more wires destroyed"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Decap and filler cells go back before the router, as in the first route
filler_placement $fill_cells
global_connect
check_placement
check_supplies
detailed_route -output_drc $flow_dir/reports/eco13_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $flow_dir/reports/eco13_antennas.rpt
foreach report {eco13_drc.rpt eco13_antennas.rpt} {
    if {![file exists $flow_dir/reports/$report]} {
        error "eco13: the router wrote no $report"
    }
    if {[file size $flow_dir/reports/$report] > 0} {
        error "eco13: faults after the detailed route, listed in $flow_dir/reports/$report"
    }
}

save_stage $::env(ECO_TO)
file copy -force $::env(ECO_CHAINS_FROM) $flow_dir/scan_chains.txt

# ------------------------------------------------------------------------------
# Changes against release 1.2
# ------------------------------------------------------------------------------
set added 0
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
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
}
set removed 0
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} { incr removed }
}

# Fill and decap cells of the release that are no longer where they were
set fill_gone {}
dict for {name state} $start_fill {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [fill_state $inst] ne $state} { lappend fill_gone [list $name {*}$state] }
}
set listing [open $flow_dir/reports/eco13_fill_removed.txt w]
puts $listing "# release 1.2 fill and decap cells taken out or moved, written by eco/release_1_3/eco13_layout.tcl"
puts $listing "# name master x y (database units)"
foreach entry $fill_gone { puts $listing $entry }
close $listing

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_state $net]} { lappend rerouted $name }
}
set listing [open $flow_dir/reports/eco13_rerouted.txt w]
puts $listing "# nets whose wires differ from release 1.2's, written by eco/release_1_3/eco13_layout.tcl"
puts $listing [join [lsort $rerouted] \n]
close $listing

set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $flow_dir/reports/eco13_changes.txt w]
puts $summary "# changes against the release 1.2 layout, written by eco/release_1_3/eco13_layout.tcl; fill cells apart"
foreach {label value} [list \
        "cells added" $added "cells removed" $removed "cells resized" [dict size $resized] \
        "cells moved" $moved "nets rerouted" [llength $rerouted] \
        "identification cells" [llength $id_cells] "islands" [llength $islands] \
        "spare cells" [llength $spare_cells] "spare area um2" [format %.1f $spare_area] \
        "setup buffers" [dict size $buffered] "antenna diodes" $diodes \
        "fill cells gone" [llength $fill_gone]] {
    puts $summary [format "%-22s %s" $label $value]
    puts [format "eco13: %-22s %s" $label $value]
}
puts $summary "resized:"
dict for {name sizes} $resized {
    lassign [dict get $start_cells $name] master x y orient
    set inst [find_inst $name]
    set moved_by [expr {(abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)) / double($dbu)}]
    puts $summary [format "  %-50s %s -> %s, moved %.2f um" $name {*}$sizes $moved_by]
}
puts $summary "setup buffers:"
dict for {name entry} $buffered {
    puts $summary [format "  %-30s after %s, drives %s" $name {*}$entry]
}
close $summary

# Spare-cell map and the identification register's tie cells, by centre in um
set map [open $flow_dir/reports/spare_map.csv w]
puts $map "island,cell,type,master,x,y"
foreach inst $spare_cells {
    regexp {^spare_(\d+)_(.*)$} [$inst getName] -> island type
    lassign [inst_centre $inst] x y
    puts $map [format "%d,%s,%s,%s,%.3f,%.3f" $island [$inst getName] $type [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $map
set map [open $flow_dir/reports/chip_id_ties.csv w]
puts $map "cell,master,x,y,net"
foreach inst $id_cells {
    if {![string match *u_chip_id* [$inst getName]]} continue
    set net [output_net $inst]
    lassign [inst_centre $inst] x y
    puts $map [format "%s,%s,%.3f,%.3f,%s" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}]]
}
close $map

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_name eco13
set report_parasitics extracted
source flow/report.tcl
report_stage_time eco13_layout $start
