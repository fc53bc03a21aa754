# ------------------------------------------------------------------------------
# netlist.tcl : netlist of a routed stage without physical-only cells
# ------------------------------------------------------------------------------
source flow/setup.tcl
load_stage $::env(ECO_FROM)

# Fill, decap and antenna cells have no function
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_Filler* sg13g2_Corner} \
    $::env(ECO_NETLIST)
