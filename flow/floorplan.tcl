# ------------------------------------------------------------------------------
# floorplan.tcl : die, pad ring, macros, keep-out, rows and tracks
# ------------------------------------------------------------------------------
source flow/setup.tcl
set start [stage_clock]

read_physical
read_libraries
read_verilog $flow_dir/1_synth.v
link_design $design_top
read_constraints
set_parasitics
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze, so a change in cell area cannot move
# it: a 2,430 um die and a core of 1,752.00 x 1,753.92 um (3,650 sites by
# 464 rows), sized then for 52% utilization outside the keep-out.
set die_side     2430.0
set core_x0      338.88
set core_y0      336.42
set core_x1      2090.88
set core_y1      2090.34
set keepout_side 300.0
set io_offset    140.0
set pad_depth    180.0
puts [format "floorplan: core %.2f x %.2f um, die %.0f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_side]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      CoreSite

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
# Tracks on the cells' own grid of 0.48 um in x and 0.42 um in y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------------------
# Each side is listed in order, west to east and south to north. Signal pads
# are found by their port, supply pads by their master.
set pad_sides {
    north {ring_clk ring_rst_n ring_rx_data ring_rx_sync IOVDD ring_tx_data VDD VSS
           ring_tx_sync IOVSS test_clk test_mode scan_en rst_n}
    south {sram_addr[10] sram_addr[11] sram_addr[12] IOVDD sram_addr[13] IOVSS sram_bw_n[0] sram_bw_n[1]
           clk sram_clk VDD VSS sram_ce_n sram_we_n sram_oe_n IOVDD sram_addr[14] sram_addr[15] IOVSS sram_addr[16]}
    west  {sram_dq[0] sram_dq[1] sram_dq[2] sram_dq[3] IOVDD sram_dq[4] sram_dq[5] sram_dq[6] sram_dq[7]
           VDD VSS IOVSS sram_addr[0] sram_addr[1] sram_addr[2] IOVDD sram_addr[3] sram_addr[4] IOVSS}
    east  {sram_dq[8] sram_dq[9] sram_dq[10] sram_dq[11] IOVDD sram_dq[12] sram_dq[13] sram_dq[14] sram_dq[15]
           VDD VSS IOVSS sram_addr[5] sram_addr[6] sram_addr[7] IOVDD sram_addr[8] sram_addr[9] IOVSS}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# The pad instance on a port's net
proc port_pad {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "floorplan: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "PAD" || [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "floorplan: no pad on port $port"
}

# Supply pads of each master, handed out to the side that their names give
set supply_pool {}
foreach {kind master} $supply_masters {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    dict set supply_pool $kind [lsort $found]
}

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set row_start  [expr {$io_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {side names} $pad_sides {
    set row   IO_[string toupper $side]
    set pitch [expr {$row_length / [llength $names]}]
    set index 0
    foreach name $names {
        if {[dict exists $supply_pool $name]} {
            set pool [dict get $supply_pool $name]
            set pick [lsearch -glob $pool "*_${side}*"]
            if {$pick < 0} { error "floorplan: no $name pad named for side $side" }
            set inst_name [lindex $pool $pick]
            dict set supply_pool $name [lreplace $pool $pick $pick]
        } else {
            set inst_name [[port_pad $block $name] getName]
        }
        set origin [expr {round(($row_start + ($index + 0.5) * $pitch - 40.0) * 1000) / 1000.0}]
        place_pad -row $row -location $origin $inst_name
        incr index
    }
}
dict for {kind pool} $supply_pool {
    if {[llength $pool]} { error "floorplan: $kind pads left over: $pool" }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_insts {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_insts [$inst getName] }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_insts
remove_io_rows

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Two columns along the west and east edges. Pins lie on one edge of each
# macro, so each pair faces the other across a channel that holds its read
# registers and bank multiplexer: the upper macro as drawn (pins down), the
# lower one mirrored (pins up).
set channel 120.0
set halo    20.0

# Macro instance of a memory wrapper, by master and instance
proc wrapper_macro {block wrapper} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$wrapper.*" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro in $wrapper"
}

# Rounding to the site grid must not push a macro past the core's far edges
proc place_at {inst x y orient} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set master [$inst getMaster]
    set step_x [expr {round(0.48 * $dbu)}]
    set step_y [expr {round(0.42 * $dbu)}]
    set px     [expr {round($x / 0.48) * $step_x}]
    set py     [expr {round($y / 0.42) * $step_y}]
    while {$px + [$master getWidth] > [$core xMax]} {
        incr px -$step_x
    }
    while {$py + [$master getHeight] > [$core yMax]} {
        incr py -$step_y
    }
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
}

proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# West column, from the north: applet pair, then native code pair
set applet0 [wrapper_macro $block u_applet0]
set applet1 [wrapper_macro $block u_applet1]
set native0 [wrapper_macro $block u_native0]
set native1 [wrapper_macro $block u_native1]
set tall    [macro_height $applet0]
place_at $applet0 $core_x0 [expr {$core_y1 - $tall}] R0
place_at $applet1 $core_x0 [expr {$core_y1 - 2 * $tall - $channel}] MX
place_at $native0 $core_x0 [expr {$core_y0 + $tall + $channel}] R0
place_at $native1 $core_x0 $core_y0 MX

# East column, from the south: data pair, stack memory facing the handler
# table, then the keep-out
set data0   [wrapper_macro $block u_data0]
set data1   [wrapper_macro $block u_data1]
set stack   [wrapper_macro $block u_stack]
set handler [wrapper_macro $block u_handler]
set east_x  [expr {$core_x1 - [macro_width $data0]}]
place_at $data0 $east_x $core_y0 MX
place_at $data1 $east_x [expr {$core_y0 + $tall + $channel}] R0
set stack_y [expr {$core_y0 + 2 * $tall + $channel + 130.0}]
place_at $stack [expr {$core_x1 - [macro_width $stack]}] $stack_y MX
place_at $handler [expr {$core_x1 - [macro_width $handler]}] [expr {$stack_y + [macro_height $stack] + $channel}] R0

# Rows end a halo away from every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------
# The trim fuse bank takes the north-east corner: no cells, and no signal
# routing on Metal1 to Metal5.
set keepout [list [expr {$core_x1 - $keepout_side}] [expr {$core_y1 - $keepout_side}] $core_x1 $core_y1]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1
set blockage [odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $kx0 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set step [$site getWidth]
        odb::dbRow_destroy $row
        set sites [expr {($kx0 - $x0) / $step}]
        if {$sites > 0} {
            odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites $step
        }
    }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------------------
# Spare cells and identification cells
# ------------------------------------------------------------------------------
# The islands are FIXED ahead of global placement, on a grid derived from the
# rows, so that every site where a function cell can stand has a spare of
# each type within reach.
source flow/spares.tcl
chip_id_nets
place_spare_islands

# ------------------------------------------------------------------------------
# Power grid and scan flip-flops
# ------------------------------------------------------------------------------
source flow/scan.tcl
scan_swap

source flow/pdn.tcl

save_stage 2_floorplan
report_stage_time floorplan $start
