# ------------------------------------------------------------------------------
# eco.tcl : one ECO round on a routed database
# ------------------------------------------------------------------------------
source flow/setup.tcl
set start [stage_clock]
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
source flow/spares.tcl
hold_spare_cells 1

# Parasitics of the routed wires: the sign-off run's, one file a corner, or
# the stage's own extraction
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $flow_corners {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
} else {
    read_routed_parasitics $::env(ECO_FROM)
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
# Hold into the SRAMs keeps its margin of 0.1 ns
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
# Decap and filler cells go back before the router, as in the first route
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $flow_dir/reports/eco_antennas.rpt

save_stage $::env(ECO_TO)

# Spare-cell map and identification tie list of the saved layout
file mkdir $flow_dir/reports
write_spare_maps $flow_dir/reports

read_routed_parasitics $::env(ECO_TO)
set report_name eco
set report_parasitics extracted
source flow/report.tcl
report_stage_time eco $start
