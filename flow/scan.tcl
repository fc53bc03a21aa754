# ------------------------------------------------------------------------------
# scan.tcl : scan flip-flops, shift groups, chains and lockup latches
# ------------------------------------------------------------------------------

set scan_chains      8
set scan_groups      4
set scan_masters     {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set lockup_master    sg13g2_dllrq_1
set tie_high_master  sg13g2_tiehi
set output_mux       sg13g2_mux2_1

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
proc scan_block {} {
    return [ord::get_db_block]
}

proc master_named {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "scan: no master $name" }
    return $master
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Closest point of any row to x y, in database units
proc nearest_row_point {x y} {
    set best {}
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax] - 1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

# Core-side net of an input pad, or the pad itself, found from the port
proc port_pad_inst {port} {
    set bterm [[scan_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan: no pad on $port"
}

proc port_core_net {port} {
    return [pin_net [port_pad_inst $port] p2c]
}

# The clock multiplexer behind a net, through buffers and bank clock gates,
# or NULL. A bank gate is a clock gate whose own clock comes from a clock
# multiplexer other than the core clock multiplexer. The macro clock gate
# sits on that multiplexer's net and stops the walk: its loads are macros.
proc clock_root_of {net} {
    while {$net ne "NULL"} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} { return NULL }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_mux2_* $master]} { return $driver }
        if {[string match sg13g2_*lgcp_* $master]} {
            set root [clock_root_of [pin_net $driver CLK]]
            if {$root eq "NULL" || $root eq [core_clock_mux]} { return NULL }
            return $root
        }
        if {![string match sg13g2_buf_* $master]} { return NULL }
        set net [pin_net $driver A]
    }
    return NULL
}

proc is_bank_gate {inst} {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { return 0 }
    return [expr {[clock_root_of [pin_net $inst GCLK]] ne "NULL"}]
}

# The bank gate that drives a clock net through buffers, or NULL
proc bank_gate_of {net} {
    while {$net ne "NULL"} {
        set driver [net_driver_inst $net]
        if {$driver eq "NULL"} { return NULL }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [pin_net $driver A]
            continue
        }
        if {[is_bank_gate $driver]} { return $driver }
        return NULL
    }
    return NULL
}

# The core clock multiplexer: its select is test_mode and its A1 takes the
# test clock directly. Found once a session.
proc core_clock_mux {} {
    if {[info exists ::scan_core_mux]} { return $::scan_core_mux }
    set test_clk  [port_core_net test_clk]
    set test_mode [port_core_net test_mode]
    foreach inst [[scan_block] getInsts] {
        if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
        if {[pin_net $inst S] ne $test_mode} continue
        set net [pin_net $inst A1]
        while {$net ne "NULL" && $net ne $test_clk} {
            set driver [net_driver_inst $net]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                set net NULL
                break
            }
            set net [pin_net $driver A]
        }
        if {$net ne "NULL"} {
            set ::scan_core_mux $inst
            return $inst
        }
    }
    error "scan: no core clock multiplexer"
}

# Group roots 0 to 3: multiplexers whose A1 takes the test clock through 0 to
# 3 delay lines, and whose select is not test_mode.
proc group_roots {} {
    set test_clk  [port_core_net test_clk]
    set test_mode [port_core_net test_mode]
    set found {}
    foreach inst [[scan_block] getInsts] {
        if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
        if {[pin_net $inst S] eq $test_mode} continue
        set net [pin_net $inst A1]
        set delays 0
        while {$net ne "NULL" && $net ne $test_clk} {
            set driver [net_driver_inst $net]
            if {$driver eq "NULL"} { set net NULL; break }
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_dlygate* $master]} {
                incr delays
            } elseif {![string match sg13g2_buf_* $master]} {
                set net NULL
                break
            }
            set net [pin_net $driver A]
        }
        if {$net ne "NULL"} { lappend found [list $delays $inst] }
    }
    set roots [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
    if {[llength $roots] != 4} { error "scan: found [llength $roots] group roots, not 4" }
    return $roots
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare flip-flops are scan cells too, but stay out of the groups and chains
proc scan_flops {} {
    set flops {}
    foreach inst [[scan_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# The scan twin has two more pins, so the cell is made anew under its name
# with the same connections.
proc replace_master {inst master_name} {
    set block [scan_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [master_named $master_name] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    return $inst
}

# Every flip-flop clocked from a clock multiplexer, directly or through a
# bank gate, becomes a scan flip-flop with its enable on scan_en. The stagger
# select, clocked by an inverted delayed test clock, stays a plain flip-flop:
# shifting it would move the group roots during shift.
proc scan_swap {} {
    global scan_masters
    set scan_en [port_core_net scan_en]
    set swapped 0
    set gated 0
    set kept {}
    foreach inst [[scan_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $scan_masters $name]} continue
        set clock [pin_net $inst CLK]
        if {[clock_root_of $clock] eq "NULL"} {
            lappend kept [$inst getName]
            continue
        }
        if {[bank_gate_of $clock] ne "NULL"} { incr gated }
        set inst [replace_master $inst [dict get $scan_masters $name]]
        [$inst findITerm SCE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped, $gated of them behind bank gates, kept plain: $kept"
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------
# A flip-flop whose output goes only to the data input of one flip-flop on the
# same clock net leads a pair that stays together: same group, next in chain.
# A chain then never ends on a synchronizer's first stage.
proc scan_pairs {flops} {
    set followers {}
    foreach inst $flops {
        set net [pin_net $inst Q]
        if {$net eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] ne "D"} continue
        if {![string match sg13g2_sdf* [[$next getMaster] getName]]} continue
        if {[pin_net $next CLK] ne [pin_net $inst CLK]} continue
        dict set followers [$inst getName] $next
    }
    return $followers
}

# Runs of flip-flops linked so, each from a flip-flop that no other leads:
# {name {inst follower ..}}
proc scan_runs {flops} {
    set followers [scan_pairs $flops]
    set led {}
    dict for {leader follower} $followers { dict set led [$follower getName] 1 }
    set runs {}
    foreach inst $flops {
        if {[dict exists $led [$inst getName]]} continue
        set run [list $inst]
        set seen [list [$inst getName]]
        set name [$inst getName]
        while {[dict exists $followers $name]} {
            set next [dict get $followers $name]
            set name [$next getName]
            if {$name in $seen} break
            lappend run $next
            lappend seen $name
        }
        dict set runs [$inst getName] $run
    }
    return $runs
}

# ------------------------------------------------------------------------------
# Shift groups
# ------------------------------------------------------------------------------
# Flip-flops on group root 0, directly or behind a bank gate on it, are split
# into four regions of a quarter of all scan flip-flops each: west and east
# halves by x, each split by y. Group 0, in the north-west, also holds the
# ring domain and every other flip-flop on a branch of root 0, which keep
# their clocks. A bank gate's flip-flops move together, so that the gate
# moves to one group's root and drives that group alone.
set group_regions {0 north-west 1 south-west 2 south-east 3 north-east}

# The bank gate on root 0 ahead of a flip-flop, or NULL
proc root0_gate {inst root0_net} {
    set gate [bank_gate_of [pin_net $inst CLK]]
    if {$gate ne "NULL" && [pin_net $gate CLK] eq $root0_net} { return $gate }
    return NULL
}

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Units that move as one: a bank gate's flip-flops, or a run of ungated
# flip-flops on root 0. Each is {x y key size gate members}.
proc group_units {runs root0_net} {
    set banks {}
    set units {}
    dict for {name run} $runs {
        set head [lindex $run 0]
        set gate [root0_gate $head $root0_net]
        if {$gate ne "NULL"} {
            dict lappend banks [$gate getName] {*}$run
        } elseif {[pin_net $head CLK] eq $root0_net} {
            lappend units [concat [centroid $run] [list $name [llength $run] NULL $run]]
        }
    }
    set block [scan_block]
    dict for {name members} $banks {
        lappend units [concat [centroid $members] [list $name [llength $members] [$block findInst $name] $members]]
    }
    return $units
}

proc scan_assign_groups {} {
    global scan_groups
    set roots [group_roots]
    set root0_net [pin_net [lindex $roots 0] X]
    set flops [scan_flops]
    set runs [scan_runs $flops]
    set units [group_units $runs $root0_net]

    set fixed 0
    foreach inst $flops {
        if {[pin_net $inst CLK] ne $root0_net && [root0_gate $inst $root0_net] eq "NULL"} { incr fixed }
    }
    set quarter [expr {[llength $flops] / 4.0}]

    # Sizes in flip-flops; west half holds groups 0 and 1
    set targets [list [expr {$quarter - $fixed}] $quarter $quarter $quarter]
    set west {}
    set east {}
    set count 0
    foreach unit [lsort -integer -index 0 $units] {
        if {$count + [lindex $unit 3] / 2.0 <= [lindex $targets 0] + [lindex $targets 1]} {
            lappend west $unit
        } else {
            lappend east $unit
        }
        incr count [lindex $unit 3]
    }

    # Region bounds, halfway between the last unit of one group and the first
    # of the next, for the cells that join a group by place (spare flip-flops)
    set ::group_bounds [dict create x [expr {([lindex $west end 0] + [lindex $east 0 0]) / 2}]]
    set sizes [dict create 0 $fixed 1 0 2 0 3 0]
    set members {0 {} 1 {} 2 {} 3 {}}
    foreach {half south_group north_group south_size side} [list $west 1 0 [lindex $targets 1] west $east 2 3 [lindex $targets 2] east] {
        set count 0
        set last_south {}
        foreach unit [lsort -integer -index 1 $half] {
            set group [expr {$count + [lindex $unit 3] / 2.0 <= $south_size ? $south_group : $north_group}]
            if {$group == $south_group} {
                set last_south [lindex $unit 1]
            } elseif {![dict exists $::group_bounds $side]} {
                dict set ::group_bounds $side [expr {$last_south eq "" ? [lindex $unit 1] : ($last_south + [lindex $unit 1]) / 2}]
            }
            dict lappend members $group $unit
            dict incr sizes $group [lindex $unit 3]
            incr count [lindex $unit 3]
        }
    }
    puts "scan: group sizes by place $sizes"

    # Whole banks leave the groups uneven, so units that are smaller than half
    # the gap move from the largest group to the smallest, the nearest first
    for {set step 0} {$step < 1000} {incr step} {
        set order [lsort -integer -stride 2 -index 1 $sizes]
        lassign [lrange $order 0 1] small small_size
        lassign [lrange $order end-1 end] large large_size
        set gap [expr {$large_size - $small_size}]
        if {$gap <= 4} break
        lassign [centroid_of_units [dict get $members $small]] target_x target_y
        set best {}
        set best_distance inf
        foreach unit [dict get $members $large] {
            if {[lindex $unit 3] * 2 > $gap} continue
            set distance [expr {abs([lindex $unit 0] - $target_x) + abs([lindex $unit 1] - $target_y)}]
            if {$distance < $best_distance} {
                set best $unit
                set best_distance $distance
            }
        }
        if {$best eq ""} break
        set index [lsearch -exact [dict get $members $large] $best]
        dict set members $large [lreplace [dict get $members $large] $index $index]
        dict lappend members $small $best
        dict incr sizes $large [expr {-[lindex $best 3]}]
        dict incr sizes $small [lindex $best 3]
    }

    # Clocks: a bank's gate moves to its group's root and stands at the centre
    # of its flip-flops, an ungated run's flip-flops move to the root
    set gates {0 0 1 0 2 0 3 0}
    foreach group {0 1 2 3} {
        set net [pin_net [lindex $roots $group] X]
        foreach unit [dict get $members $group] {
            lassign $unit x y key size gate run
            if {$gate ne "NULL"} {
                if {$group != 0} {
                    set clock [$gate findITerm CLK]
                    $clock disconnect
                    $clock connect $net
                }
                $gate setLocation {*}[nearest_row_point $x $y]
                $gate setPlacementStatus PLACED
                dict incr gates $group
            } elseif {$group != 0} {
                foreach member $run {
                    set iterm [$member findITerm CLK]
                    $iterm disconnect
                    $iterm connect $net
                }
            }
        }
    }
    puts "scan: group sizes $sizes, region bounds $::group_bounds (database units)"
    puts "scan: bank gates by group $gates, each serving its group alone"
}

proc centroid_of_units {units} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach unit $units {
        set sum_x [expr {$sum_x + [lindex $unit 0] * [lindex $unit 3]}]
        set sum_y [expr {$sum_y + [lindex $unit 1] * [lindex $unit 3]}]
        incr count [lindex $unit 3]
    }
    if {$count == 0} { return {0 0} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Group of a scan flip-flop: the root its clock comes from, root 0 for any
# other branch
proc flop_group {inst roots} {
    set root [clock_root_of [pin_net $inst CLK]]
    set index [lsearch -exact $roots $root]
    return [expr {$index < 0 ? 0 : $index}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Each group is ordered as a snake over strips of 60 um and cut into two chains
# of equal length. Flip-flops behind different bank gates of one group share
# the group root, and every gate is open in shift, so they need no lockup
# latch among themselves. A lockup latch, open while the launching branch's
# root is low, stands wherever a chain passes from one clock branch (a group
# root or the ring multiplexer) to another. Chain k takes
# scan-in from the sram_dq[k] pad and ends on the sram_addr[k] output mux,
# which stands beside that pad, since the address path has less to spare.
proc snake_order {entries strip} {
    set rows {}
    foreach entry $entries {
        dict lappend rows [expr {[lindex $entry 1] / $strip}] $entry
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} { set sorted [lreverse $sorted] }
        set order [concat $order $sorted]
        set forward [expr {!$forward}]
    }
    return $order
}

proc new_net {name} {
    set block [scan_block]
    set base $name
    set index 0
    while {[$block findNet $name] ne "NULL"} {
        set name ${base}_[incr index]
    }
    return [odb::dbNet_create $block $name]
}

proc new_inst {master name near} {
    set block [scan_block]
    set inst [odb::dbInst_create $block [master_named $master] $name]
    lassign [inst_centre $near] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_stitch {description} {
    global scan_chains lockup_master tie_high_master output_mux
    set block [scan_block]
    set dbu [$block getDbUnitsPerMicron]
    set roots [group_roots]
    set flops [scan_flops]
    set runs [scan_runs $flops]

    # Within a group each clock branch is ordered on its own, so that a chain
    # crosses between branches as seldom as it can. Chains are cut between runs.
    set members {0 {} 1 {} 2 {} 3 {}}
    dict for {name run} $runs {
        set head [lindex $run 0]
        dict lappend members [flop_group $head $roots] [concat [inst_centre $head] [list $name]]
    }
    set chains {}
    foreach group {0 1 2 3} {
        set branches {}
        foreach entry [dict get $members $group] {
            dict lappend branches [clock_root_of [pin_net [lindex [dict get $runs [lindex $entry 2]] 0] CLK]] $entry
        }
        set order {}
        set cuts {}
        foreach branch [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $branches]] {
            foreach entry [snake_order $branch [expr {60 * $dbu}]] {
                lappend cuts [llength $order]
                set order [concat $order [dict get $runs [lindex $entry 2]]]
            }
        }
        set half [expr {[llength $order] / 2.0}]
        set cut [lindex [lsort -command [list apply {{half a b} {expr {abs($a - $half) < abs($b - $half) ? -1 : 1}}} $half] $cuts] 0]
        lappend chains [lrange $order 0 [expr {$cut - 1}]] [lrange $order $cut end]
    }

    # One tie cell holds every lockup latch's reset inactive
    set tie [new_inst $tie_high_master scan_tie_high [lindex $flops 0]]
    set tie_net [new_net scan_lockup_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    set test_mode [port_core_net test_mode]

    set file [open $description w]
    puts $file "# scan chains and shift groups of $::design_top, written by flow/scan.tcl"
    puts $file [format "%-6s %-6s %-14s %-14s %-7s %s" chain group scan_in scan_out length lockups]
    set details {}
    set latches 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set group [expr {$chain / 2}]
        set order [lindex $chains $chain]
        set source [port_core_net "sram_dq\[$chain\]"]
        set source_branch NULL
        set lockups 0
        set names {}
        foreach inst $order {
            set branch [clock_root_of [pin_net $inst CLK]]
            if {$source_branch ne "NULL" && $branch ne $source_branch} {
                set latch [new_inst $lockup_master scan_lockup_$latches $inst]
                incr latches
                incr lockups
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [pin_net $source_branch X]
                [$latch findITerm RESET_B] connect $tie_net
                set source [new_net [$latch getName]_q]
                [$latch findITerm Q] connect $source
                lappend names "lockup [$latch getName]"
            }
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $source
            set source [pin_net $inst Q]
            if {$source eq "NULL"} {
                set source [new_net [$inst getName]_scan_q]
                [$inst findITerm Q] connect $source
            }
            set source_branch $branch
            lappend names [$inst getName]
        }

        # Scan-out: the address pad takes the chain end while test_mode is high
        set pad [port_pad_inst "sram_addr\[$chain\]"]
        set c2p [$pad findITerm c2p]
        set functional [$c2p getNet]
        set mux [new_inst $output_mux scan_out_mux_$chain [lindex $order end]]
        lassign [$c2p getAvgXY] found pin_x pin_y
        $mux setLocation {*}[nearest_row_point $pin_x $pin_y]
        [$mux findITerm A0] connect $functional
        [$mux findITerm A1] connect $source
        [$mux findITerm S] connect $test_mode
        set out_net [new_net scan_out_$chain]
        [$mux findITerm X] connect $out_net
        $c2p disconnect
        $c2p connect $out_net

        puts $file [format "%-6d %-6d %-14s %-14s %-7d %d" $chain $group "sram_dq\[$chain\]" "sram_addr\[$chain\]" [llength $order] $lockups]
        lappend details $chain $names
    }
    puts $file ""
    foreach {chain names} $details {
        puts $file "chain $chain"
        foreach name $names { puts $file "  $name" }
    }
    close $file
    puts "scan: [llength $flops] flip-flops in $scan_chains chains, $latches lockup latches"
}
