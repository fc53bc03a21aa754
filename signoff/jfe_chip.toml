# ------------------------------------------------------------------------------
# jfe_chip.toml : sign-off configuration of the flat chip
# ------------------------------------------------------------------------------
include = ["signoff/jfe_chip.limits.toml", "signoff/jfe_chip.crossings.toml", "signoff/jfe_chip.scan.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
def   = "build/flow/5_3_eco.def"
gds   = "build/flow/jfe_chip.gds"

# ------------------------------------------------------------------------------
# Release goals
# ------------------------------------------------------------------------------
# Workload power of release 2.0, 20% below the 31.16 mW of the ungated
# baseline over the same workload window (specification section 13.4)
[[goal]]
figure = "power_mw"
max    = 24.90

# ------------------------------------------------------------------------------
# Stop testbench
# ------------------------------------------------------------------------------
# The second testbench top: ring stops and resumes at chosen cycles of its
# cases, compared with the model and with the run without a stop
# (specification section 18.1). make stop-sweep runs every cycle of its
# windows outside sign-off.
[[extra_bench]]
top       = "jfe_stop_tb"
files     = ["tb/jfe_stop_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=stop_java", "+test=stop_native", "+test=stop_random", "+test=stop_resets",
             "+test=stop_trap_path +entry_only=1"]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "jfe_decode"
text   = ["UOP_STORE: begin"]
reason = "the fold decoder issues no UOP_STORE micro-op: a store to a local outside the window is an ALU micro-op whose write-back goes to the stack memory"

[[coverage.exclude]]
module = "jfe_trap_unit"
text   = ["state <= ht_gnt ? TRAP_LOOKUP : TRAP_REQUEST;", "TRAP_REQUEST: begin", "if (ht_gnt)"]
reason = "the memory stage grants the handler table port to a trap in every cycle in which it asks (ht_gnt is ht_req), so the trap unit never waits in TRAP_REQUEST"

[[coverage.exclude]]
module = "jfe_stack_cache"
text   = ["end else if (~wb_memory) begin", "end else if ((count != 5'd0) & (pending == 2'd0)) begin"]
reason = "a stack unit access reaches SU_EXEC at least two cycles after it enters MEM, which it holds alone, so WB holds no write-back then; and between two stack unit accesses the engine is idle for a cycle, in which a background fill starts whenever the window is empty and JSP is above 0, so a pop or top read never finds the window empty with no fill in flight"

[[coverage.exclude]]
module = "jfe_ring_agent"
text   = ["default: begin"]
reason = "the three states of the handshake are the only codes that the state register takes"

[[coverage.exclude]]
module = "jfe_xsram_ctrl"
text   = ["default:    state_next = IDLE;"]
reason = "the seven states of the port are the only codes that the state register takes"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# scan_en in its window, against the staggered and the capture edges
[[mode]]
name = "shift_window"
sdc  = ["constraints/shift_window.sdc"]

[[mode]]
name = "capture_window"
sdc  = ["constraints/capture_window.sdc"]

# ------------------------------------------------------------------------------
# Cell and pad views by corner
# ------------------------------------------------------------------------------
# Each corner times the standard cells with the kit's own Liberty, the files
# that the flow, the own checks and the hand-off views use (revision named by
# STDCELL_LIB_REVISION in flow/flow.mk; scripts/check_libraries.py holds this
# file to it), and the pads with the kit's I/O Liberty.
[[corner]]
name      = "slow_1p08V_125C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Power and voltage sources
# ------------------------------------------------------------------------------
# Power is counted over the sustained applet workload alone, from the core's
# start to its halt, without the load of the applet over the ring before it.
# The grid is fed at one point over each core supply pad's core-side pin, on
# each finger of the pad's strap (flow/pdn.tcl prints them), so that the
# straps and the core ring are in the drop. scripts/ir_shift.py feeds the
# same points.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
sources.VDD = [
    ["TopMetal2", 1128.330, 2141.000], ["TopMetal2", 1151.000, 2141.000], ["TopMetal2", 1173.665, 2141.000],
    ["TopMetal2", 1237.330,  289.000], ["TopMetal2", 1260.000,  289.000], ["TopMetal2", 1282.665,  289.000],
    ["TopMetal2",  289.000, 1195.015], ["TopMetal2",  289.000, 1216.610], ["TopMetal2",  289.000, 1238.200],
    ["TopMetal2", 2141.000, 1195.015], ["TopMetal2", 2141.000, 1216.610], ["TopMetal2", 2141.000, 1238.200],
]
sources.VSS = [
    ["TopMetal1", 1257.470, 2121.000], ["TopMetal1", 1282.410, 2121.000], ["TopMetal1", 1306.540, 2121.000],
    ["TopMetal1", 1328.870,  309.000], ["TopMetal1", 1356.610,  309.000],
    ["TopMetal2",  309.000, 1283.710], ["TopMetal2",  309.000, 1308.965], ["TopMetal2",  309.000, 1331.655],
    ["TopMetal2", 2121.000, 1283.710], ["TopMetal2", 2121.000, 1308.965], ["TopMetal2", 2121.000, 1331.655],
]

# ------------------------------------------------------------------------------
# Clocks beside the specification's limits
# ------------------------------------------------------------------------------
# The ring clock's margins, as for the core clock
[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "bist"]
uncertainty_ns = [0.05, 0.3]

# The shift-group clocks are test_clk behind the group roots
[[timing.clock]]
name           = "test_clk_g*"
modes          = ["shift", "capture", "shift_window", "capture_window"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# The test clock's limits hold while scan_en changes too
[[timing.clock]]
name           = "test_clk"
modes          = ["shift_window", "capture_window"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Board loads and drivers (specification section 16.5)
# ------------------------------------------------------------------------------
[[timing.port]]
name    = ["sram_addr*", "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_bw_n*"]
load_ff = 10000

[[timing.port]]
name    = "sram_dq*"
load_ff = 9000

[[timing.port]]
name    = ["sram_clk", "ring_tx_data", "ring_tx_sync"]
load_ff = 5000

[[timing.port]]
name   = ["clk", "ring_clk", "test_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name   = ["rst_n", "ring_rst_n", "ring_rx_data", "ring_rx_sync", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# The board's loads lie within the output pads' delay tables but above their
# Liberty capacitance limits (specification section 16.5)
[[timing.macro_pin]]
name   = ["*.g_drive.u_cell/pad", "g_sram_dq*.u_pad.u_cell/pad"]
reason = "board load of section 16.5, within the pads' delay tables (15 pF at 16 mA out, 10 pF at 4 mA out and 16 mA in-out)"

# ------------------------------------------------------------------------------
# Tester budgets in shift and capture (specification section 12.4)
# ------------------------------------------------------------------------------
# Group g's scan-out strobe moves by g stagger steps
[[timing.port]]
name      = ["sram_addr[0]", "sram_addr[1]"]
modes     = ["shift", "shift_window"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["sram_addr[2]", "sram_addr[3]"]
modes     = ["shift", "shift_window"]
output_ns = [0.0, 6.2]

[[timing.port]]
name      = ["sram_addr[4]", "sram_addr[5]"]
modes     = ["shift", "shift_window"]
output_ns = [0.0, 2.4]

[[timing.port]]
name      = ["sram_addr[6]", "sram_addr[7]"]
modes     = ["shift", "shift_window"]
output_ns = [-1.4, -1.4]

# Inputs change at the tester's falling edge, outputs are strobed 10 ns early
[[timing.port]]
name      = "*"
modes     = ["shift", "capture", "shift_window", "capture_window"]
input_ns  = [19.0, 21.0]
output_ns = [0.0, 10.0]

# scan_en moves from 15 ns to 23 ns after the rising edge (interface rule T6)
[[timing.port]]
name      = "scan_en"
modes     = ["shift_window", "capture_window"]
input_ns  = [15.0, 23.0]

# The first and last register of each chain sit on staggered group roots;
# their list is generated from the stitched chains (signoff/jfe_chip.scan.toml).

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain crosses from one clock branch to another (specification section 12.1)"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["sram_addr[0]", "sram_addr[1]", "sram_addr[2]", "sram_addr[3]", "sram_addr[4]", "sram_addr[5]", "sram_addr[6]", "sram_addr[7]"]
stage  = "layout"
reason = "scan flip-flops, lockup latch and chain ends are added after the floorplan; the stitch rewires the scan-out pads"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
[[mutants.keep]]
module = "jfe_clock_delay"
reason = "a chain of delay cells whose delays are its function; a zero-delay simulation passes its input through"
