# ------------------------------------------------------------------------------
# route.tcl : global route, antenna repair and detailed route
# ------------------------------------------------------------------------------
source flow/setup.tcl
source flow/spares.tcl
set start [stage_clock]
set route_stage $::env(ROUTE_STAGE)

# The tree is built, so the constraints see propagated clocks from the start
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Routing resources
# ------------------------------------------------------------------------------
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
# Crowding Metal2 slows detailed routing most on this kit, so the global
# router leaves it the largest share of spare tracks. Metal4 keeps 90% of its
# tracks: with 85%, the stack memory's read data left one gcell at the
# macro's north-west corner, where Metal1 to Metal4 turn round the macro,
# one vertical track over capacity.
proc routing_resources {} {
    set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal1 0.65
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.10
    set_global_routing_layer_adjustment Metal5 0.15
}

# The antenna diode of the kit
set diode_cell sg13g2_antennanp

# Row fill cells
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Global route, with the count of gcells over capacity taken from its final
# congestion table. The router accepts a small overflow where the layers
# have physical tracks left, so the count is read here: a route without
# that table stops the flow.
proc global_route_overflow {report_file} {
    file delete -force $report_file
    utl::teeStringBegin
    global_route -congestion_report_file $report_file -verbose
    set route_log [utl::teeStringEnd]
    set table_start [string last "Final congestion report" $route_log]
    if {$table_start < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
            [string range $route_log $table_start end] -> overflow]} {
        error "route: the global route printed no final congestion table"
    }
    puts "route: $overflow gcells over capacity after global routing"
    return $overflow
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
if {$route_stage eq "global"} {
    load_stage 4_cts
    hold_spare_cells 1
    routing_resources

    # The SRAMs' abstracts carry no antenna areas, so a net across a macro's
    # edge can break the rule in the layout while the router's check passes.
    # Each macro input gets a diode beside its pin, and so does each gate
    # that a macro output drives.
    source flow/antenna.tcl
    protect_macro_pins $diode_cell

    global_route_overflow $flow_dir/reports/congestion.rpt

    # Repair on the global routes' wires, then route again around the new
    # cells. Hold into the SRAMs needs a margin of 0.1 ns.
    set step [stage_clock]
    estimate_parasitics -global_routing
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    check_placement

    # Detailed routing starts only from a global route without overflow
    set overflow [global_route_overflow $flow_dir/reports/congestion.rpt]
    if {$overflow > 0} {
        error "route: $overflow gcells over capacity, listed in $flow_dir/reports/congestion.rpt"
    }
    report_stage_time grt_repair $step

    set step [stage_clock]
    repair_antennas $diode_cell -ratio_margin 30
    check_placement
    report_stage_time antennas $step

    estimate_parasitics -global_routing
    set report_name grt
    set report_parasitics global_routing
    source flow/report.tcl
    check_antennas -report_file $flow_dir/reports/grt_antennas.rpt
    report_wire_length -global_route -summary

    save_stage 5_1_grt
    write_guides $flow_dir/5_1_grt.guide
    report_stage_time global_route $start
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Decap and filler cells go in before the router, so that their shapes are
# routed around: decap cells placed after routing break the kit's rule M1.b.
# Decap cells take the wide gaps, since they carry more Activ and GatPoly
# than the filler cells, and the kit's global minimum densities need that
# once the keep-out corner has no fill.
if {$route_stage eq "detailed"} {
    load_stage 5_1_grt
    hold_spare_cells 1
    routing_resources
    read_guides $flow_dir/5_1_grt.guide

    filler_placement $fill_cells
    global_connect
    check_placement

    detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1
    check_antennas -report_file $flow_dir/reports/route_antennas.rpt

    # The database and DEF are written ahead of extraction, which drops the
    # router's patches
    save_stage 5_2_route

    read_routed_parasitics 5_2_route
    set report_name route
    set report_parasitics extracted
    source flow/report.tcl
    report_wire_length -detailed_route -summary
    report_stage_time detailed_route $start
}
