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

![Routed jfe_chip, release 1.2: the ECO's cells and rerouted nets on the release 1.1 layout](runs/jfe_chip_eco.png)

## Status

The chip is **not signed off**. Its releases are given in the following
table. A release is the commit that carries the record of its own layout
(`runs/signoff.csv`). No release is tagged.

| Release | Commit | Standard-cell Liberty | Verdict of `make signoff` | Open rows of `signoff/pending` | Record |
|---|---|---|---|---|---|
| 1.0 | `a3a3839` | platform copy, rev 0.1.3 | SIGNOFF OPEN, 27 checks pass | `routing:top_layer` | `runs/release_1_0.rst` |
| 1.1 | `d21a547` | kit, rev 0.1.4 | SIGNOFF OPEN, 29 checks pass (`record` included) | `routing:top_layer` | `runs/release_1_1.rst` |
| 1.2 | `00562e6` | kit, rev 0.1.4 | SIGNOFF OPEN for both configurations: `jfe_chip` 29 checks pass, `jfe_chip_eco` 30 (`frozen`, `equiv`, `rtl` and `record` among them) | `routing:top_layer` | `runs/release_1_2.rst` |

Release 1.2 adds a precise ring stop and a ring resume (specification
section 5.3). Release 1.1 stops a running applet over the ring imprecisely:
a Java-mode stop keeps the stack changes of the flushed micro-ops and a
native stop keeps no address, so field devices cannot stop an applet to
reconfigure the device and continue it. Release 1.2 is built as a functional
ECO on the routed release 1.1 database. `rtl/`, `tb/`, `model/`,
`constraints/`, `flow/` and `signoff/jfe_chip.toml` keep their release 1.1
content, so `make` still rebuilds release 1.1; the RTL, model and testbench
changes are the patches in `eco/`, which make applies to a copy under
`build/eco`, and the ECO has its own configuration,
`signoff/jfe_chip_eco.toml`, with the same locked limits, a frozen table and
its own size targets. The netlist patch inserts gates at the RTL patch's
change points and passes the sign-off's equivalence check against the
patched copy's synthesis. A functional stage lays it onto the routed
database with every release cell locked, and a timing stage repairs setup on
the routed result, timed with the hand-off's extraction, sizing release cells
only where the larger cell fits in place. Against release 1.1: 960 cells
added, 344 removed, 14 resized in place, 0 moved, 2,410 nets rerouted, and
func and bist setup at slow +0.024 ns (release 1.1: +0.205 ns).

The figures of release 1.2 come from one run in a clean clone of
`6ff1f34`, whose design files, scripts and configuration are those of the
release commit (the commits after it change only `runs/`, `doc/`,
`tools/README.rst` and this README): `make signoff SIGNOFF_ARGS=--record`
with an empty build folder, the thread counts pinned and the locked limits
beside the clone, which rebuilt release 1.1 from the RTL and the ECO on its
routed database and ran both sign-offs, the project's own checks and the
strict antenna check on both layouts (119 minutes), then `make handoff`,
which wrote the release 1.2 views and read each one back. Release 1.1's
routed DEF and its rows of `runs/signoff.csv` came out unchanged. A second
clean `make signoff` of `00562e6` itself rebuilt the same routed DEFs of
both configurations, left every file of the checkout unchanged and gave the
same verdicts, with `record` passing for both (108 minutes).

The figures of release 1.1 (`runs/release_1_1.rst`) come from one run in a clean clone of
`48dad81`, whose design files, scripts and configuration are those of the
release commit (the commits after it change only `runs/`, `doc/`, this README
and `signoff/jfe_chip.scan.toml`, which `make signoff` regenerates from the
layout before the sign-off): `make signoff SIGNOFF_ARGS=--record` with an
empty build folder, which
rebuilt the chip from the RTL to the sealed, filled GDS and ran the sign-off
command, the project's own checks and the strict antenna check side by side
on that layout (60 minutes), then `make handoff`. A second clean `make
signoff` of `d21a547` itself rebuilt the same layout (the routed DEF is
identical), left every file of the checkout unchanged and gave the same
verdict, with its `record` check passing against `runs/signoff.csv` (62
minutes).

The chip is timed and signed off with the installed kit's standard-cell
Liberty, revision 0.1.4, the files that synthesis, layout, the own checks and
the hand-off views read. The revision is named once, as
`STDCELL_LIB_REVISION` in `flow/flow.mk`, and `make libraries` (in CI and
ahead of `make signoff`) fails if a sign-off corner reads any other file.

The one open item of `signoff/pending`, for both configurations, is
`routing:top_layer`, a fault of the check (its reason starts with `tool:`).
It counts each port's bond pad on TopMetal2 as a signal above Metal5. No
signal wire runs above Metal5, which `scripts/layout_report.py` checks
instead in `make signoff`; the sign-off's own wire figures give 0 um of
signal wire on TopMetal1 and TopMetal2. It was tried again in the release
1.2 run and failed the same way.

Known weaknesses:

- The equivalence proof covers the functional mode; the test-mode clock and
  scan-out multiplexers are checked by the scan shift simulation.
- Four mutants survive, none visible at the pins (specification section
  18.4).
- Release 1.1's ring stop is imprecise (specification section 5.3.10);
  release 1.2 fixes it with +0.024 ns of setup at slow, a small margin.
- The timing views of release 1.1 carry the chain-7 scan-in check on
  `sram_dq[7]` (-0.240 ns at the board at the slow corner), which is no
  functional path. The release 1.2 views cut the scan data checks and read
  +1.272 ns there, against +1.324 ns in flat timing (integration notes,
  section 8.3).
- The ECO's hooks (`eco/hooks.py`) hold this patch's change points at
  depth 15, and the stop testbench reaches trap cycles 2 and 3 through one
  case only (`runs/release_1_2.rst`, section 8).
- The router reports one TopMetal1 spacing marker beside the north VSS pad
  strap, which it does not count. It comes from the flow platform's I/O
  filler abstract, whose obstruction is 80 um wide on a 20 um cell; the GDS is
  legal there (`runs/antenna_strict.rst`, section 4).
- The strict antenna check takes about an hour, as long as the sign-off.

The RTL is frozen at commit `85f52f8`. The chip is one flat level, so flat
timing across a hierarchy does not apply. The cell count of the locked
limits (64,000) is a ceiling at twice the specification's estimate, because
synthesis settings alone move a count by about half. The specification's
figure of about 32,000 cells stays the plan, and the project holds itself to
it by its own count (32,577 synthesized at the default depth). The outline is
fixed at RTL freeze (a 2,430 um die, a core of 1,752.00 x 1,753.92 um), and
the locked limits hold the die to 5,905,000 um2 at most.

## Targets and results

The targets of the specification against the measured results of release
1.2 are given in the following table. "Release" is the ECO's sign-off
(`signoff/jfe_chip_eco.toml`) in the release run, "Own" the project's checks
on the ECO's layout in the same run, "Hand-off" the read-back of `make
handoff` after it (all in `runs/release_1_2.rst`, which also gives release
1.1's figures of the same run), and "CI" the placed design of `make ci` in
`runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.3 ns uncertainty | slack >= 0 | +0.024 ns (func and bist) | Release |
| Core clock, hold at fast and slow, 0.05 ns uncertainty | slack >= 0 | +0.088 ns fast, +0.412 ns slow | Release |
| Test clock 25 MHz in shift, setup and hold, 1.2 / 0.05 ns | slack >= 0 | setup +8.762 ns, hold +0.117 ns fast, +0.371 ns slow | Release |
| Capture mode, setup and hold | slack >= 0 | setup +13.652 ns, hold +0.088 ns fast, +0.331 ns slow | Release |
| Ring clock 10 MHz, 40 ns input and output delay | constrained, met | sdc, constrained and slack pass | Release |
| External SRAM port, 4.5 ns out, 5.0 ns in against sram_clk | met | worst port path +0.541 ns (enable of `sram_dq[0]`) | Release |
| Reset release, recovery and removal | slack >= 0 | recovery +6.27 ns slow, removal +0.52 ns fast | Release |
| Eight chains within 5%, one group each, lockup at crossings | 8 chains | 524 to 536 flops (2.24% apart), 2 chains a group, 1 lockup latch; shift simulation passes | Own |
| Hold buffers | < 8% of cell area | 1.56% (1,257 cells, 9,458 um2) | Own |
| Utilization, core less keep-out | 52% +/- 1 | 52.15% | Own |
| Core aspect ratio, keep-out | near-square, 300 x 300 um NE | 0.999; keep-out empty, no fill | Own |
| Static IR drop, functional workload, fed at the eight supply pads | <= 1.6% at measured power | 0.329% (3.55 mV) VDD, 0.30% VSS at 30.85 mW | Release |
| Static IR drop, both modes from simulated activity, per rail | <= 2% at 1.25 x the higher | workload higher (27.60 mW on the grid): 0.359% VDD, 0.306% VSS; shift 0.133% VDD, 0.117% VSS at 10.50 mW | Own |
| Signal layers Metal1 to Metal5 | no signal wire above Metal5 | signal wiring on Metal1 to Metal5 only | Own |
| Antenna ratio, kit's deck made stricter | <= 220 (200 x 1.1) | no marker | Own |
| Micro-ops per cycle, 4-byte groups | >= 1.0 | 1.0 | Release (bench) |
| Stall cycles per stack entry | <= 1.0 | 0.5 | Release (bench) |
| Trap to handler's first instruction in ID | <= 7 cycles | 5 | Release (bench) |
| Cells | about 32,000 | 32,580 synthesized (30,253 logic), depth 15 | Release |
| ECO size (own targets of `jfe_chip_eco.toml`) | at most 1,000 cells added, none moved | 960 added, 344 removed, 14 resized, 0 moved | Release |
| Memory BIST on the final netlist | passes | passes | Own |
| No control output unknown after reset | four-state run | passes | Own |
| DRC and LVS | clean | both clean, density rules included | Release |
| Mutants | >= 26 of 30 | 26 of 30, control 19 of 20 | Release |
| Coverage, lines and branches | >= 90% | 98.9%, 98.3% | Release |
| Hand-off views read back | every view | GDS, LEF, netlist, SPEF and SDC at three corners, Liberty at three corners, scan description | Hand-off |
| Placed setup at slow, ideal clocks | >= -0.5 ns | +0.411 ns | CI |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It holds the sign-off's corners to the flow's standard-cell Liberty
revision, checks the generated test cases against the reference model, runs
the model's unit tests, runs `signoff run --only lock,design,bench,coverage,mutants`,
applies the release 1.2 patches to a copy and runs the lock, design and bench
checks of the ECO's configuration on it, repeats the stack cases at depths 8, 13, 16 and 24, runs the flow through
placement, holds the placed design to the floorplan and scan targets, proves
the placed netlist equal to the RTL and runs the early sign-off on the placed
DEF. It takes 10 to 16 minutes on 15 cores (947 s on a clean clone of
`d9504b2` with HOME unset).

| Command | What it does |
|---|---|
| `make ci` | The continuous-integration checks above |
| `make signoff` | Rebuilds release 1.1 from RTL to the sealed, filled GDS and the release 1.2 ECO on it, and runs each one's full sign-off with the project's own checks and the strict antenna check beside it (`signoff-release-1.1` and `signoff-eco` run one half) |
| `make libraries` | Checks that every sign-off corner reads the kit's standard-cell Liberty of the flow's revision |
| `make handoff` | Writes the hand-off views of the release 1.2 ECO (GDS, LEF, Liberty by corner, netlist, SPEF, SDC, scan description) and reads each one back; `make handoff-release-1.1` does so for release 1.1 |
| `make eco-src`, `eco-synth`, `eco-edits`, `eco-gds` | The release 1.2 ECO step by step: patched copy, its synthesis, the netlist edits of the routed release 1.1 netlist, the functional and timing layout stages and the GDS |
| `make eco-bench`, `eco-function` | The ECO configuration's lock, design and bench checks (in CI), and coverage and mutants |
| `make eco-equiv`, `eco-equiv-bad` | Proves the edited netlist against the patched RTL, and shows the proof failing on a bad edit |
| `make eco-stop-sweep` | Stops and resumes the stop cases at every cycle of their windows (about 8 minutes, outside CI) |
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
| `eco/` | Release 1.2 ECO: patches, patched-copy and netlist-edit scripts, functional and timing layout stages, stop sweep |
| `model/` | Reference model, assemblers, case generator, Murphi models |
| `tests/` | Generated cases (`tests/cases/`), the model's unit tests, netlist benches |
| `constraints/` | SDC of the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | Tcl flow library: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, export |
| `scripts/` | The project's own checks and the GDS finishing script |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
