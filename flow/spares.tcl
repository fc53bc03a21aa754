# ------------------------------------------------------------------------------
# spares.tcl : spare-cell islands and identification tie cells
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
# Islands stand on a square grid of 125 um over the rows. Every function cell
# must have a spare of each type within 150 um; 25 um of that is kept for the
# spread of an island's own cells around its point and for the spacing of
# the row samples below.
set spare_pitch_um   125.0
set spare_reach_um   150.0
set spare_slack_um   25.0
set spare_sample_um  10.0

# Pad-side channels: the SRAM port's registers, their pad gates and the
# scan-out multiplexers are drawn to the rows next to their pads, so no
# island takes a site within this distance of a core edge.
set pad_channel_um   40.0

# Island cells by row: the flip-flop and its ties, then the gates and theirs
set island_rows {
    {dff sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi tielo_b sg13g2_tielo}
    {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 a22oi sg13g2_a22oi_1 buf sg13g2_buf_2 tielo_a sg13g2_tielo}
}

# Tie nets: driver, its pin, and the pins that the net holds
set island_ties {
    low_a {tielo_a L_LO {nand2 A nand2 B nor2 A nor2 B inv A buf A}}
    low_b {tielo_b L_LO {a22oi A1 a22oi A2 a22oi B1 a22oi B2 dff D dff SCD dff SCE}}
    high  {tiehi L_HI {dff RESET_B}}
}

set chip_id_prefix u_core.u_memory_stage
set chip_id_bits   32
set metal_bits     8

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc spare_block {} {
    return [ord::get_db_block]
}

proc spare_dbu {value} {
    return [expr {round($value * [[spare_block] getDbUnitsPerMicron])}]
}

# Instance names as the netlist reader stores them, with escaped brackets
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc spare_insts {} {
    set found {}
    foreach inst [[spare_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc spare_nets {} {
    set found {}
    foreach net [[spare_block] getNets] {
        if {[string match spare_* [$net getName]]} { lappend found $net }
    }
    return $found
}

proc chip_id_insts {} {
    global chip_id_prefix
    set found {}
    foreach inst [[spare_block] getInsts] {
        if {[string match $chip_id_prefix.u_chip_id.* [plain_name [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
# Row segments by their bottom edge: {y {{x0 x1 orient} ..}}
proc row_segments {} {
    set segments {}
    foreach row [[spare_block] getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

proc core_box {segments} {
    set x0 inf
    set x1 -inf
    dict for {y list} $segments {
        foreach segment $list {
            lassign $segment sx0 sx1
            set x0 [expr {min($x0, $sx0)}]
            set x1 [expr {max($x1, $sx1)}]
        }
    }
    set ys [lsort -integer [dict keys $segments]]
    set height [[[lindex [[spare_block] getRows] 0] getSite] getHeight]
    return [list [expr {int($x0)}] [lindex $ys 0] [expr {int($x1)}] [expr {[lindex $ys end] + $height}]]
}

# The segment of row y that holds x0 to x1, or {}
proc segment_holding {y x0 x1} {
    if {![dict exists $::spare_rows $y]} { return {} }
    foreach segment [dict get $::spare_rows $y] {
        lassign $segment sx0 sx1
        if {$x0 >= $sx0 && $x1 <= $sx1} { return $segment }
    }
    return {}
}

proc span_taken {y x0 x1} {
    if {![dict exists $::spare_taken $y]} { return 0 }
    foreach span [dict get $::spare_taken $y] {
        lassign $span tx0 tx1
        if {$tx0 < $x1 && $x0 < $tx1} { return 1 }
    }
    return 0
}

proc point_on_rows {x y} {
    dict for {row_y list} $::spare_rows {
        if {$y < $row_y || $y >= $row_y + [[[lindex [[spare_block] getRows] 0] getSite] getHeight]} continue
        foreach segment $list {
            lassign $segment x0 x1
            if {$x >= $x0 && $x < $x1} { return 1 }
        }
    }
    return 0
}

proc in_pad_channel {x0 y0 x1 y1} {
    lassign $::spare_core cx0 cy0 cx1 cy1
    set band [spare_dbu $::pad_channel_um]
    return [expr {$x0 < $cx0 + $band || $y0 < $cy0 + $band || $x1 > $cx1 - $band || $y1 > $cy1 - $band}]
}

# ------------------------------------------------------------------------------
# Island sites
# ------------------------------------------------------------------------------
# Widths of the two rows of an island, in database units
proc island_widths {} {
    set widths {}
    foreach row $::island_rows {
        set width 0
        foreach {type master} $row {
            incr width [[spare_master $master] getWidth]
        }
        lappend widths $width
    }
    return $widths
}

# Lower-left origins of both rows of an island centred near x y, or {} when
# no pair of neighbouring rows has room within search_um. The island's point
# is the middle of row a on the edge that it shares with row b.
proc island_site {x y search_um} {
    set site   [[[lindex [[spare_block] getRows] 0] getSite] getWidth]
    set height [[[lindex [[spare_block] getRows] 0] getSite] getHeight]
    set search [spare_dbu $search_um]
    lassign [island_widths] width_a width_b
    set best {}
    set best_distance inf
    foreach y_a [dict keys $::spare_rows] {
        set y_b [expr {$y_a + $height}]
        set distance_y [expr {abs($y_b - $y)}]
        if {$distance_y > $search || $distance_y >= $best_distance} continue
        if {![dict exists $::spare_rows $y_b]} continue
        foreach segment [dict get $::spare_rows $y_a] {
            lassign $segment sx0 sx1
            set start [expr {$sx0 + round(double($x - $width_a / 2 - $sx0) / $site) * $site}]
            for {set step 0} {$step * $site <= $search} {incr step} {
                foreach sign {1 -1} {
                    set x_a [expr {$start + $sign * $step * $site}]
                    set centre [expr {$x_a + $width_a / 2}]
                    set distance [expr {$distance_y + abs($centre - $x)}]
                    if {$distance >= $best_distance} continue
                    set x_b [expr {$sx0 + round(double($centre - $width_b / 2 - $sx0) / $site) * $site}]
                    if {[segment_holding $y_a $x_a [expr {$x_a + $width_a}]] eq ""} continue
                    if {[segment_holding $y_b $x_b [expr {$x_b + $width_b}]] eq ""} continue
                    if {[in_pad_channel [expr {min($x_a, $x_b)}] $y_a [expr {max($x_a + $width_a, $x_b + $width_b)}] [expr {$y_b + $height}]]} continue
                    if {[span_taken $y_a $x_a [expr {$x_a + $width_a}]] || [span_taken $y_b $x_b [expr {$x_b + $width_b}]]} continue
                    set best [list $x_a $y_a $x_b $y_b]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# An island at its site, FIXED, with its tie nets
proc add_island {site} {
    set block [spare_block]
    set index [llength $::spare_islands]
    lassign $site x_a y_a x_b y_b
    set cells {}
    foreach row $::island_rows origin [list [list $x_a $y_a] [list $x_b $y_b]] {
        lassign $origin x y
        set orient [lindex [segment_holding $y $x [expr {$x + 1}]] 2]
        set start $x
        foreach {type master} $row {
            set inst [odb::dbInst_create $block [spare_master $master] spare_${index}_$type]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set cells $type $inst
            incr x [[$inst getMaster] getWidth]
        }
        dict lappend ::spare_taken $y [list $start $x]
    }
    dict for {tie entry} $::island_ties {
        lassign $entry driver pin loads
        set net [odb::dbNet_create $block spare_${index}_$tie]
        [[dict get $cells $driver] findITerm $pin] connect $net
        foreach {type load_pin} $loads {
            [[dict get $cells $type] findITerm $load_pin] connect $net
        }
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [island_widths] width_a
    lappend ::spare_islands [list [expr {$x_a + $width_a / 2}] [expr {$y_a + $height}]]
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
# Sample points along the middle of every row segment, every spare_sample_um
# and at both ends. Function cells can only stand in rows, so islands that
# reach every sample reach every function cell wherever the placer puts it.
proc row_samples {} {
    set step   [spare_dbu $::spare_sample_um]
    set height [[[lindex [[spare_block] getRows] 0] getSite] getHeight]
    set samples {}
    dict for {y list} $::spare_rows {
        set middle [expr {$y + $height / 2}]
        foreach segment $list {
            lassign $segment x0 x1
            for {set x $x0} {$x < $x1} {incr x $step} {
                lappend samples [list $x $middle]
            }
            lappend samples [list $x1 $middle]
        }
    }
    return $samples
}

proc island_buckets {} {
    set buckets {}
    set size [spare_dbu $::spare_pitch_um]
    foreach island $::spare_islands {
        lassign $island x y
        dict lappend buckets [expr {$x / $size}],[expr {$y / $size}] $island
    }
    return $buckets
}

proc covered {buckets x y limit} {
    set size [spare_dbu $::spare_pitch_um]
    set i [expr {$x / $size}]
    set j [expr {$y / $size}]
    for {set di -2} {$di <= 2} {incr di} {
        for {set dj -2} {$dj <= 2} {incr dj} {
            if {![dict exists $buckets [expr {$i + $di}],[expr {$j + $dj}]]} continue
            foreach island [dict get $buckets [expr {$i + $di}],[expr {$j + $dj}]] {
                lassign $island ix iy
                if {abs($ix - $x) + abs($iy - $y) <= $limit} { return 1 }
            }
        }
    }
    return 0
}

proc uncovered_samples {samples limit} {
    set buckets [island_buckets]
    set left {}
    foreach sample $samples {
        lassign $sample x y
        if {![covered $buckets $x $y $limit]} { lappend left $sample }
    }
    return $left
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
# Grid points on a macro, its halo, the keep-out or a pad channel have no
# site and are dropped. Rows that the grid then leaves out of reach (the
# channels between facing macros, the strips beside the halos and the
# keep-out) get islands one at a time: each at the candidate point that
# reaches the most uncovered samples, among points around the first such
# sample that still reach it.
proc place_spare_islands {} {
    global spare_pitch_um spare_reach_um spare_slack_um
    set ::spare_rows    [row_segments]
    set ::spare_taken   {}
    set ::spare_islands {}
    set ::spare_core    [core_box $::spare_rows]
    lassign $::spare_core cx0 cy0 cx1 cy1
    set pitch [spare_dbu $spare_pitch_um]
    set limit [spare_dbu [expr {$spare_reach_um - $spare_slack_um}]]

    # Nominal grid, centred on the core
    set columns [expr {int(double($cx1 - $cx0) / $pitch)}]
    set rows    [expr {int(double($cy1 - $cy0) / $pitch)}]
    set gx0 [expr {($cx0 + $cx1 - ($columns - 1) * $pitch) / 2}]
    set gy0 [expr {($cy0 + $cy1 - ($rows - 1) * $pitch) / 2}]
    set dropped 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$gx0 + $column * $pitch}]
            set y [expr {$gy0 + $row * $pitch}]
            set site {}
            if {[point_on_rows $x $y]} {
                set site [island_site $x $y 12.0]
            }
            if {$site eq ""} {
                incr dropped
                continue
            }
            add_island $site
        }
    }
    set grid_islands [llength $::spare_islands]

    # Islands added where rows lack one within reach
    set samples [row_samples]
    set left [uncovered_samples $samples $limit]
    set offsets {}
    foreach fraction {0.0 0.25 0.5 0.75} {
        foreach other {0.0 0.25 0.5 0.75} {
            if {$fraction + $other > 0.8} continue
            foreach sx {1 -1} {
                foreach sy {1 -1} {
                    lappend offsets [list [expr {$sx * $fraction}] [expr {$sy * $other}]]
                }
            }
        }
    }
    set offsets [lsort -unique $offsets]
    set added 0
    while {[llength $left] && $added < 120} {
        lassign [lindex $left 0] fx fy
        set best {}
        set best_count -1
        foreach offset $offsets {
            lassign $offset ox oy
            set px [expr {round($fx + $ox * $limit)}]
            set py [expr {round($fy + $oy * $limit)}]
            set site [island_site $px $py 12.0]
            if {$site eq ""} continue
            lassign $site x_a y_a
            lassign [island_widths] width_a
            set ix [expr {$x_a + $width_a / 2}]
            set iy [expr {$y_a + [[[lindex [[spare_block] getRows] 0] getSite] getHeight]}]
            if {abs($ix - $fx) + abs($iy - $fy) > $limit} continue
            set count 0
            foreach sample $left {
                lassign $sample sx sy
                if {abs($ix - $sx) + abs($iy - $sy) <= $limit} { incr count }
            }
            if {$count > $best_count} {
                set best_count $count
                set best $site
            }
        }
        if {$best eq ""} {
            set best [island_site $fx $fy [expr {$spare_reach_um - $spare_slack_um}]]
            if {$best eq ""} {
                error "spares: no island site within reach of the row point [expr {$fx / 1000.0}] [expr {$fy / 1000.0}] um"
            }
        }
        add_island $best
        incr added
        set left [uncovered_samples $left $limit]
    }
    if {[llength $left]} {
        error "spares: [llength $left] row points still lack an island within reach after $added added islands"
    }
    puts [format "spares: %d islands, %d of %d points of the %.0f um grid (%d dropped) and %d added for %d row samples" \
        [llength $::spare_islands] $grid_islands [expr {$rows * $columns}] $spare_pitch_um $dropped $added [llength $samples]]
    hold_spare_cells 0
}


# ------------------------------------------------------------------------------
# Clocks of the spare flip-flops
# ------------------------------------------------------------------------------
# Each spare flip-flop takes the group root of its island's region, as the
# shift-group assignment drew the regions (::group_bounds), so that the clock
# tree balances it with the flip-flops around it. The database refuses a new
# connection on a held cell, so each is released for its own hookup alone.
proc spare_clock_hookup {} {
    set roots [group_roots]
    set x_split [dict get $::group_bounds x]
    set counts {0 0 1 0 2 0 3 0}
    foreach inst [spare_insts] {
        if {![string match spare_*_dff [$inst getName]]} continue
        lassign [cell_centre $inst] x y
        if {$x < $x_split} {
            set group [expr {$y < [dict get $::group_bounds west] ? 1 : 0}]
        } else {
            set group [expr {$y < [dict get $::group_bounds east] ? 2 : 3}]
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set clock [$inst findITerm CLK]
        if {[$clock getNet] ne "NULL"} { $clock disconnect }
        $clock connect [pin_net [lindex $roots $group] X]
        $inst setDoNotTouch $held
        dict incr counts $group
    }
    puts "spares: flip-flops on the group roots by group: $counts"
}

# ------------------------------------------------------------------------------
# Identification tie cells
# ------------------------------------------------------------------------------
# Each bit's net takes the name of the register bit, so that the tie list and
# a metal-only change can name it. Of each metal-revision pair, the cell
# without a load is left with no net at all.
proc chip_id_nets {} {
    global chip_id_prefix chip_id_bits metal_bits
    set block [spare_block]
    set bits {}
    set unused 0
    foreach inst [chip_id_insts] {
        set name [plain_name [$inst getName]]
        if {[regexp {\.g_fixed\[(\d+)\]\.g_(high|low)\.u_tie$} $name -> index kind]} {
            set bit [expr {$index + $metal_bits}]
        } elseif {[regexp {\.g_metal\[(\d+)\]\.u_tie_(high|low)$} $name -> bit kind]} {
        } else {
            error "spares: $name is no cell of the identification plan"
        }
        set iterm [output_iterm $inst]
        set net [$iterm getNet]
        if {$net eq "NULL" || [net_load_count $net] == 0} {
            if {$bit >= $metal_bits} { error "spares: $name drives no load" }
            if {$net ne "NULL"} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            }
            incr unused
            continue
        }
        if {[dict exists $bits $bit]} { error "spares: bit $bit of the identification register has two tie cells" }
        dict set bits $bit $kind
        set bit_name "$chip_id_prefix.chip_id\\\[$bit\\\]"
        if {[$net getName] ne $bit_name} {
            if {[$block findNet $bit_name] ne "NULL"} { error "spares: a net $bit_name exists already" }
            $net rename $bit_name
        }
    }
    if {[dict size $bits] != $chip_id_bits || $unused != $metal_bits} {
        error "spares: [dict size $bits] identification bits driven and $unused idle metal-revision cells"
    }
    set value 0
    dict for {bit kind} $bits {
        if {$kind eq "high"} { set value [expr {$value | (1 << $bit)}] }
    }
    puts [format "spares: identification register 0x%08X from %d tie cells, %d idle" $value [llength [chip_id_insts]] $unused]
}

# The two tie cells of each metal-revision bit, tie-high then tie-low, abut in
# the row of the placed tie-low cell at the free sites nearest to it, and
# are FIXED there. The legalizer then moves other cells out of their way.
proc chip_id_pairs {} {
    global chip_id_prefix metal_bits
    set block  [spare_block]
    set rows   [row_segments]
    set site   [[[lindex [$block getRows] 0] getSite] getWidth]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
            set box [$inst getBBox]
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    for {set bit 0} {$bit < $metal_bits} {incr bit} {
        set high [$block findInst "$chip_id_prefix.u_chip_id.g_metal\\\[$bit\\\].u_tie_high"]
        set low  [$block findInst "$chip_id_prefix.u_chip_id.g_metal\\\[$bit\\\].u_tie_low"]
        if {$high eq "NULL" || $low eq "NULL"} { error "spares: metal-revision bit $bit lacks a tie cell" }
        set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
        lassign [$low getLocation] x y
        set best {}
        set best_distance inf
        dict for {row_y list} $rows {
            set distance_y [expr {abs($row_y - $y)}]
            if {$distance_y >= $best_distance} continue
            foreach segment $list {
                lassign $segment sx0 sx1 orient
                set start [expr {$sx0 + round(double($x - $sx0) / $site) * $site}]
                for {set step 0} {$step < 400} {incr step} {
                    foreach sign {1 -1} {
                        set x0 [expr {$start + $sign * $step * $site}]
                        set distance [expr {$distance_y + abs($x0 - $x)}]
                        if {$distance >= $best_distance} continue
                        if {$x0 < $sx0 || $x0 + $width > $sx1} continue
                        set clear 1
                        if {[dict exists $fixed $row_y]} {
                            foreach span [dict get $fixed $row_y] {
                                lassign $span fx0 fx1
                                if {$fx0 < $x0 + $width && $x0 < $fx1} { set clear 0 }
                            }
                        }
                        if {!$clear} continue
                        set best [list $x0 $row_y $orient]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best eq ""} { error "spares: no free sites for the tie pair of bit $bit" }
        lassign $best x0 row_y orient
        foreach inst [list $high $low] {
            $inst setOrient $orient
            $inst setLocation $x0 $row_y
            $inst setPlacementStatus FIRM
            incr x0 [[$inst getMaster] getWidth]
        }
        dict lappend fixed $row_y [list [lindex $best 0] $x0]
    }
    puts "spares: $metal_bits metal-revision tie pairs placed side by side"
}

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------
# No repair, resizing, buffering or hold fix may touch a spare, its tie nets
# or an identification cell and its net. The tree builder cannot take a
# dont_touch sink, so the spare flip-flops are freed for the clock tree alone
# (free_spare_flops at the end of placement) and held again once it is built.
proc hold_spare_cells {with_flops} {
    set insts {}
    foreach inst [spare_insts] {
        if {!$with_flops && [string match spare_*_dff [$inst getName]]} continue
        lappend insts $inst
    }
    set nets [spare_nets]
    foreach inst [chip_id_insts] {
        lappend insts $inst
        set net [[output_iterm $inst] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    foreach inst $insts { $inst setDoNotTouch 1 }
    foreach net $nets { $net setDoNotTouch 1 }
    puts "spares: [llength $insts] cells and [llength $nets] nets held from repair"
}

proc free_spare_flops {} {
    set count 0
    foreach inst [spare_insts] {
        if {![string match spare_*_dff [$inst getName]]} continue
        $inst setDoNotTouch 0
        incr count
    }
    puts "spares: $count flip-flops freed for the clock tree"
}

# ------------------------------------------------------------------------------
# Spare-cell map and tie list
# ------------------------------------------------------------------------------
# Centres in um, as the hand-off reads them back
proc write_spare_maps {folder} {
    set dbu [[spare_block] getDbUnitsPerMicron]
    set map [open $folder/spare_map.csv w]
    puts $map "island,cell,type,master,x,y"
    set listed {}
    foreach inst [spare_insts] {
        if {![regexp {^spare_(\d+)_(.*)$} [$inst getName] -> island type]} continue
        lappend listed [list $island [$inst getName] $type $inst]
    }
    foreach entry [lsort -integer -index 0 $listed] {
        lassign $entry island name type inst
        lassign [cell_centre $inst] x y
        puts $map [format "%d,%s,%s,%s,%.3f,%.3f" $island $name $type [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    close $map

    set list [open $folder/chip_id_ties.csv w]
    puts $list "cell,master,x,y,net"
    foreach inst [chip_id_insts] {
        set net [[output_iterm $inst] getNet]
        lassign [cell_centre $inst] x y
        puts $list [format "%s,%s,%.3f,%.3f,%s" [plain_name [$inst getName]] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$net eq "NULL" ? "" : [plain_name [$net getName]]}]]
    }
    close $list
    puts "spares: [llength $listed] spare cells and [llength [chip_id_insts]] tie cells listed in $folder"
}
