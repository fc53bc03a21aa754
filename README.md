# Enkhuizen-JFE

Enkhuizen-JFE is a dual-ISA industrial controller chip in IHP SG13G2. It runs
Java bytecode applets, loaded over a serial configuration ring, beside native
RV32I handlers on one five-stage pipeline at 100 MHz at the slow corner
(1.08 V, 125 C). A fold decoder joins up to four bytecodes into one
three-operand micro-op, a 15-entry stack cache holds the top of the Java
stack, and complex bytecodes trap through a handler table into RV32I code.
The chip has eight SRAM macros, a 16-bit port to 256 KB of external SRAM,
memory BIST, eight scan chains in four staggered shift groups and 72 pads.
This repository is the block owner's implementation, from the specification
to a sealed, filled GDS.

![Routed jfe_chip, release 1.0](runs/jfe_chip.png)

## Status

Release 1.0 is commit `228a860`, tagged `v1.0`. Its figures come from one
run in a clean clone of that commit with an empty build folder: `make
signoff SIGNOFF_ARGS=--record`, which rebuilt the chip from the RTL to the
sealed, filled GDS and ran the sign-off command and the project's own checks
on that layout (60 minutes), then `make handoff` (record
`runs/release_1_0.rst`).

The chip is **not signed off**. The sign-off command ends in SIGNOFF OPEN:
27 checks pass, DRC, LVS, timing in all four modes, IR drop and mutants
among them, and one item stays open in `signoff/pending`:

- `routing:top_layer`, a fault of the check (the row's reason starts with
  `tool:`). It counts each port's bond pad on TopMetal2 as a signal above
  Metal5. No signal wire runs above Metal5, which `scripts/layout_report.py`
  checks instead in `make signoff`.

Closed since the frozen-RTL run (`runs/signoff_final.rst`): fill density
(placement spread over the rows, fill along the routing tracks, decap cells
in the rows; `runs/fill_density.rst`), mutants (26 of 30 with two new
directed checks; specification section 18.4), the core supply feed (each
supply pad strapped to the ring, the analysis fed at the pads;
`runs/supply_pads.rst`), shift-mode power measured from simulation instead
of a vectorless estimate, and global-route overflow (none, and the flow
stops on any).

Known weaknesses:

- The sign-off times the standard cells with revision 0.1.3 of their
  Liberty, the kit and the hand-off views with revision 0.1.4, which is
  slower. The hand-off read-back gives +0.380 ns of functional setup slack
  at the slow corner against the sign-off's +0.406 ns on the release layout,
  but gave -0.110 ns against +0.258 ns on the earlier, denser placement.
- The equivalence proof covers the functional mode; the test-mode clock and
  scan-out multiplexers are checked by the scan shift simulation.
- Four mutants survive, none visible at the pins (specification section
  18.4).
- A ring stop in Java mode leaves the Java stack as the flushed groups left
  it (specification section 5.2).

The RTL is frozen at commit `85f52f8`. The chip is one flat level, so flat
timing across a hierarchy does not apply. The cell count of the locked
limits (64,000) is a ceiling at twice the specification's estimate, because
synthesis settings alone move a count by about half. The specification's
figure of about 32,000 cells stays the plan, and the project holds itself to
it by its own count (32,577 synthesized at the default depth). The outline is
fixed at RTL freeze (a 2,430 um die, a core of 1,752.00 x 1,753.92 um), and
the locked limits hold the die to 5,905,000 um2 at most.

## Targets and results

The targets of the specification against the measured results are given in
the following table. "Release" is the sign-off command of release 1.0,
"Own" the project's checks in the same run, "Hand-off" the read-back of
`make handoff` after it (all in `runs/release_1_0.rst`, commit `228a860`),
and "CI" the placed design of `make ci` in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.3 ns uncertainty | slack >= 0 | +0.406 ns (func and bist) | Release |
| Core clock, hold at fast and slow, 0.05 ns uncertainty | slack >= 0 | +0.143 ns fast, +0.424 ns slow | Release |
| Test clock 25 MHz in shift, setup and hold, 1.2 / 0.05 ns | slack >= 0 | setup +8.466 ns, hold +0.132 ns fast, +0.381 ns slow | Release |
| Capture mode, setup and hold | slack >= 0 | setup +14.144 ns, hold +0.114 ns fast, +0.352 ns slow | Release |
| Ring clock 10 MHz, 40 ns input and output delay | constrained, met | sdc, constrained and slack pass | Release |
| External SRAM port, 4.5 ns out, 5.0 ns in against sram_clk | met | included in func slack | Release |
| Eight chains within 5%, one group each, lockup at crossings | 8 chains | 524 to 525 flops, 2 chains a group, 1 lockup latch; shift simulation passes | Own |
| Hold buffers | < 8% of cell area | 1.23% (972 cells, 7,261 um2) | Own |
| Utilization, core less keep-out | 52% +/- 1 | 51.53% | Own |
| Core aspect ratio, keep-out | near-square, 300 x 300 um NE | 0.999; keep-out empty, no fill | Own |
| Static IR drop, functional workload, fed at the eight supply pads | <= 1.6% at measured power | 0.317% VDD, 0.30% VSS at 29.79 mW | Release |
| Static IR drop, both modes from simulated activity, per rail | <= 2% at 1.25 x the higher | workload higher (26.80 mW on the grid): 0.356% VDD, 0.304% VSS; shift 0.142% VDD, 0.117% VSS at 10.20 mW | Own |
| Signal layers Metal1 to Metal5 | no signal wire above Metal5 | 0 um on TopMetal1 and TopMetal2 | Own |
| Micro-ops per cycle, 4-byte groups | >= 1.0 | 1.0 | Release (bench) |
| Stall cycles per stack entry | <= 1.0 | 0.5 | Release (bench) |
| Trap to handler's first instruction in ID | <= 7 cycles | 5 | Release (bench) |
| Cells | about 32,000 | 32,577 synthesized (30,271 logic), depth 15 | Release |
| Memory BIST on the final netlist | passes | passes | Own |
| No control output unknown after reset | four-state run | passes | Own |
| DRC and LVS | clean | both clean, density rules included | Release |
| Mutants | >= 26 of 30 | 26 of 30, control 19 of 20 | Release |
| Coverage, lines and branches | >= 90% | 98.8%, 98.2% | Release |
| Hand-off views read back | every view | GDS, LEF, netlist, SPEF and SDC at three corners, Liberty at three corners, scan description | Hand-off |
| Placed setup at slow, ideal clocks | >= -0.5 ns | +0.366 ns | CI |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It checks the generated test cases against the reference model, runs
the model's unit tests, runs `signoff run --only lock,design,bench,coverage,mutants`,
repeats the stack cases at depths 8, 13, 16 and 24, runs the flow through
placement, holds the placed design to the floorplan and scan targets, proves
the placed netlist equal to the RTL and runs the early sign-off on the placed
DEF. It takes 10 to 15 minutes on 15 cores.

| Command | What it does |
|---|---|
| `make ci` | The continuous-integration checks above |
| `make signoff` | Rebuilds the chip from RTL to the sealed, filled GDS and runs the full sign-off and, beside it, the project's own checks |
| `make handoff` | Writes the hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC, scan description) and reads each one back |
| `make own-checks` | The project's own checks on the routed layout (scan shift, X check, BIST, layout report, IR drop of both modes) |
| `make antenna-strict` | The kit's antenna deck, made stricter at run time, on the final GDS (about an hour on one core; `make signoff` runs it beside the sign-off) |
| `make model` | Model-checks the stack cache protocol in Murphi (outside CI) |
| `make depths` | Runs the stack cases at depths 8, 13, 16 and 24 |

The project needs the sign-off command `signoff` (the project's sign-off:
only its SIGNOFF PASS signs the chip off), Verilator, Yosys, OpenROAD,
KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the
in-house synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `make model` needs the Debian package rumur.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Specification (`plan.rst`), interface (`interface.rst`), design review (`design_review.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file, top level `jfe_chip` |
| `tb/` | Self-checking chip testbench |
| `model/` | Reference model, assemblers, case generator, Murphi models |
| `tests/` | Generated cases (`tests/cases/`), the model's unit tests, netlist benches |
| `constraints/` | SDC of the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | Tcl flow library: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, export |
| `scripts/` | The project's own checks and the GDS finishing script |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
