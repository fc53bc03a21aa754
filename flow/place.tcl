# ------------------------------------------------------------------------------
# place.tcl : placement, scan stitch, reset trees and repair
# ------------------------------------------------------------------------------
source flow/setup.tcl
set start [stage_clock]
load_stage 2_floorplan
source flow/scan.tcl
source flow/spares.tcl
hold_spare_cells 1
file mkdir $flow_dir/reports

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# The cells take about 30% of the rows that the macros and the keep-out
# leave. A target of 0.60 packed them into the core's centre, whose windows
# then fell under the kit's minimum metal density and whose decode logic
# overflowed Metal2 at global route. At 0.40 they spread over the rows
# between the macro columns; 0.30 and 0.35 overflowed Metal2 at the stack
# memory's pin edge.
set density 0.40
global_placement -density $density -pad_left 1 -pad_right 1
report_stage_time global_place $start

# Metal-revision tie pairs side by side, where the placer put each bit's cell
chip_id_pairs

# ------------------------------------------------------------------------------
# Shift groups and chains
# ------------------------------------------------------------------------------
set step [stage_clock]
source flow/port_registers.tcl
scan_assign_groups
spare_clock_hookup
scan_stitch $flow_dir/scan_chains.txt
report_stage_time stitch $step

# ------------------------------------------------------------------------------
# Detailed placement and repair
# ------------------------------------------------------------------------------
set step [stage_clock]
detailed_placement
report_stage_time detail_place $step

source flow/pad_drive.tcl
detailed_placement

set step [stage_clock]
source flow/reset_tree.tcl
report_stage_time reset_tree $step

set step [stage_clock]
estimate_parasitics -placement
repair_design
source flow/stagger_request.tcl
detailed_placement
report_stage_time repair_design $step

set step [stage_clock]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
report_stage_time repair_timing $step

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------
# Scan and repair added cells, whose supply pins join the grid here
global_connect
check_constraints
check_macros
check_supplies

set report_name place
source flow/report.tcl

free_spare_flops
save_stage 3_place
report_stage_time place $start
