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

![Routed jfe_chip, release 1.3: the flow's picture of the final layout](runs/jfe_chip_r13.png)
![Release 1.3's cells on the release 1.2 core: spare-cell islands green, identification register red, setup repair blue, SRAM macros brown](runs/jfe_chip_r13_eco.png)

The second picture is drawn by `scripts/r13_picture.py` from the routed
release 1.3 database; its marks are larger than the cells.

## Status

The chip is **not signed off**. Its releases are given in the following
table. A release is the commit that carries the record of its own layout
(`runs/signoff.csv`). No release is tagged.

| Release | Commit | Standard-cell Liberty | Verdict of `make signoff` | Open rows of `signoff/pending` | Record |
|---|---|---|---|---|---|
| 1.0 | `a3a3839` | platform copy, rev 0.1.3 | SIGNOFF OPEN, 27 checks pass | `routing:top_layer` | `runs/release_1_0.rst` |
| 1.1 | `d21a547` | kit, rev 0.1.4 | SIGNOFF OPEN, 29 checks pass (`record` included) | `routing:top_layer` | `runs/release_1_1.rst` |
| 1.2 | `00562e6` | kit, rev 0.1.4 | SIGNOFF OPEN for both configurations: `jfe_chip` 29 checks pass, `jfe_chip_eco` 30 (`frozen`, `equiv`, `rtl` and `record` among them) | `routing:top_layer` | `runs/release_1_2.rst` |
| 1.3 | the commit that adds `runs/release_1_3.rst` | kit, rev 0.1.4 | SIGNOFF OPEN for all three configurations: `jfe_chip` 28 checks pass, `jfe_chip_eco` 29, `jfe_chip_r13` 29 (`frozen`, `equiv` and `rtl` among them); `record` wrote each one's rows |  `routing:top_layer` | `runs/release_1_3.rst` |

Release 1.3 adds a chip identification register, spare cells for
metal-only fixes and setup margin, as an ECO on the routed release 1.2
database. Releases 1.1 and 1.2 differ at the ring, and nothing on them says
which release a chip is; `CHIP_ID` (control register 0x04C, interface
section 5.7) reads 0x4A46_0300 in release 1.3 and 0x4A46_0400 at the head
(release 2.0's base layers), where releases 1.1 and 1.2 read 0. Every bit
comes from a kit tie cell, and each metal-revision bit has a tie-high and a
tie-low cell side by side, so that a metal-only change raises the metal
revision in metal and vias alone. Release 1.2 had no spare cells, so any fix
found after the base layers are made would need new base layers; release
1.3 spreads 143 islands of nine spare cells (NAND2, NOR2, inverter,
AND-OR-invert, buffer, the design's scan flip-flop with reset and three tie
cells) so that every function cell of the core has a spare of each type
within 150 um (specification section 14.5), and the integration notes
(section 9) give the metal-only change procedure and the spare-cell map that
the hand-off carries. Release 1.2's func and bist setup at slow was
+0.024 ns; release 1.3's repair, timed on the routed result with the
hand-off's extraction, brings it to +0.138 ns at the sign-off. The stop testbench now
stops seven traps at every core cycle of their trap paths and compares the
register file entry by entry; its stop write reaches all of trap cycles 2
to 5 for the two `checkcast` cases only (Known weaknesses). The release 1.3 patches stand in
`eco/release_1_3/`, applied after release 1.2's to a copy under
`build/r13`, and its configuration is `signoff/jfe_chip_r13.toml`. Against
release 1.2: 1,383 cells added (1,287 spare and tie cells, 86
identification cells, 10 repair buffers), none removed, 24 resized, of which
11 moved to free sites beside them, and 1,020 nets rerouted.

The figures of release 1.3 come from one run in a clean clone of
`dcd3f98`, whose design files, scripts and configuration are those of the
release commit (the commits after it add the hand-off's read-back of the
spare-cell map and tie list, which `make signoff` does not run, and change
only `runs/`, `doc/` and this README): `make signoff SIGNOFF_ARGS=--record`
with an empty build folder, the thread counts pinned and the locked limits
beside the clone, which rebuilt release 1.1 from the RTL, the release 1.2
ECO on its routed database and the release 1.3 ECO on release 1.2's, and ran
the three sign-offs, the project's own checks and the strict antenna check
on the three layouts (139 minutes), then `make handoff`, which wrote the
release 1.3 views and read each one back. The routed DEFs of releases 1.1
and 1.2 and their rows of `runs/signoff.csv` came out unchanged. Release
1.3's worst setup path (`queue_pd[68]` to `jsp[9]`, +0.138 ns) runs through
71 gates with a capture clock 0.265 ns earlier than its launch; a metal-only
change of release cells does not shorten it further (`runs/release_1_3.rst`,
section 4).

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

The one open item of `signoff/pending`, for all three configurations, is
`routing:top_layer`, a fault of the check (its reason starts with `tool:`).
It counts each port's bond pad on TopMetal2 as a signal above Metal5. No
signal wire runs above Metal5, which `scripts/layout_report.py` checks
instead in `make signoff`; the sign-off's own wire figures give 0 um of
signal wire on TopMetal1 and TopMetal2. It was tried again in the release
1.3 run, with the sign-off command of this machine (1.6d), and failed the
same way on the same 50 port nets in every configuration.

Known weaknesses:

- The equivalence proof covers the functional mode; the test-mode clock and
  scan-out multiplexers are checked by the scan shift simulation.
- Four mutants survive, none visible at the pins (specification section
  18.4).
- Release 1.1's ring stop is imprecise (specification section 5.3.10);
  release 1.2 fixes it with +0.024 ns of setup at slow, and release 1.3's
  repair brings that to +0.138 ns.
- The timing views of release 1.1 carry the chain-7 scan-in check on
  `sram_dq[7]` (-0.240 ns at the board at the slow corner), which is no
  functional path. The views of releases 1.2 and 1.3 cut the scan data
  checks; release 1.3's read +1.284 ns there, against +1.337 ns in flat
  timing (integration notes, section 8.3).
- The ECO's hooks (`eco/hooks.py`) hold release 1.2's change points at
  depth 15.
- The stop testbench stops seven traps at every cycle of their trap paths,
  but its stop write reaches all of trap cycles 2 to 5 only for the two
  `checkcast` traps; for the other five it reaches cycle 1 and two of
  cycles 2 to 5, since older work in the memory stage moves the write's
  arrival (specification section 18.6).
- The identification register's tests run no core reset in the middle of a
  ring READ of `CHIP_ID` itself and no ring reset during its response; the
  `resets` run covers both for READs of the data memory. The native load in
  the first core cycle after a ring reset is reached by a sweep of six
  release times, not pinned to one cycle.
- The spare cells' reach of 150 um holds for a fix whose spare is fed by a
  drive-1 inverter or NAND2 or a stronger cell, and on a path with 0.5 ns
  of slack; two of the design's common cells drive more weakly
  (specification section 14.5.2).
- The sign-off's `frozen` check counts 1,375 added cells where the layout
  stage counts 1,383 instances, and 1,048 rerouted nets where the stage
  counts 1,020; the eight tie-high cells of the metal-revision bits, which
  connect to no net at metal revision 0x00, match the first difference
  (`runs/release_1_3.rst`, section 3).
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
1.3 are given in the following table. "Release" is release 1.3's sign-off
(`signoff/jfe_chip_r13.toml`) in the release run, "Own" the project's checks
on the release 1.3 layout in the same run, "Hand-off" the read-back of `make
handoff` after it (all in `runs/release_1_3.rst`, which also gives the
release 1.2 figures of the same run), and "CI" the placed design of `make
ci` in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow with 5% OCV, 0.3 ns uncertainty | slack >= 0; release 1.3 at least +0.10 ns | +0.138 ns (func and bist; release 1.2 +0.024 ns) | Release |
| Core clock, hold at fast and slow, 0.05 ns uncertainty | slack >= 0 | +0.088 ns fast, +0.401 ns slow | Release |
| Test clock 25 MHz in shift, setup and hold, 1.2 / 0.05 ns | slack >= 0 | setup +8.726 ns, hold +0.114 ns fast, +0.358 ns slow | Release |
| Capture mode, setup and hold | slack >= 0 | setup +13.652 ns, hold +0.088 ns fast, +0.306 ns slow | Release |
| Ring clock 10 MHz, 40 ns input and output delay | constrained, met | sdc, constrained and slack pass | Release |
| External SRAM port, 4.5 ns out, 5.0 ns in against sram_clk | met | worst port path +0.534 ns (enable of `sram_dq[0]`) | Release |
| Reset release, recovery and removal | slack >= 0 | recovery +6.25 ns slow, removal +0.52 ns fast | Release |
| Eight chains within 5%, one group each, lockup at crossings | 8 chains, no spare in a chain | 524 to 536 flops (2.24% apart), 2 chains a group, 1 lockup latch, 143 spare flip-flops in none; shift simulation passes | Own |
| `CHIP_ID` at 0x04C | 0x4A46_0400 (release 2.0), read-only, tie cells | ring READs and native loads read 0x4A46_0400, writes leave it; the hand-off's tie cells spell it | Release (bench runs), Hand-off |
| Spare cells | a spare of each of six types within 150 um of every function cell | 143 islands of 9 cells; worst distance 132.8 um (flip-flop); inputs tied, outputs open | Own |
| Hold buffers | < 8% of cell area | 1.56% (1,257 cells, 9,458 um2) | Own |
| Utilization, core less keep-out | 52% +/- 1 | 52.79% with the spare cells, 52.19% without | Own |
| Core aspect ratio, keep-out | near-square, 300 x 300 um NE | 0.999; keep-out empty, no fill | Own |
| Static IR drop, functional workload, fed at the eight supply pads | <= 1.6% at measured power | 0.334% (3.61 mV) VDD, 0.306% VSS at 31.44 mW | Release |
| Static IR drop, both modes from simulated activity, per rail | <= 2% at 1.25 x the higher | workload higher (28.10 mW on the grid): 0.365% VDD, 0.312% VSS; shift 0.133% VDD, 0.119% VSS at 10.70 mW | Own |
| Signal layers Metal1 to Metal5 | no signal wire above Metal5 | signal wiring on Metal1 to Metal5 only | Own |
| Antenna ratio, kit's deck made stricter | <= 220 (200 x 1.1) | no marker | Own |
| Micro-ops per cycle, 4-byte groups | >= 1.0 | 1.0 | Release (bench) |
| Stall cycles per stack entry | <= 1.0 | 0.5 | Release (bench) |
| Trap to handler's first instruction in ID | <= 7 cycles | 5 | Release (bench) |
| Cells | about 32,000 | 32,380 synthesized (30,066 logic) on release 1.3's patched copy, depth 15 | Release |
| ECO size (own targets of `jfe_chip_r13.toml`) | at most 1,400 cells added, 16 moved | 1,375 added by the sign-off's count (1,383 instances, section 3 of the record), 0 removed, 24 resized, 11 moved | Release |
| Memory BIST on the final netlist | passes | passes | Own |
| No control output unknown after reset | four-state run | passes | Own |
| DRC and LVS | clean | both clean, density rules included | Release |
| Mutants | >= 26 of 30 | 26 of 30, control 19 of 20 | Release |
| Coverage, lines and branches | >= 90% | 98.9%, 98.3% | Release |
| Hand-off views read back | every view | GDS, LEF, netlist, SPEF and SDC at three corners, Liberty at three corners, scan description, spare-cell map and tie list | Hand-off |
| Placed setup at slow, ideal clocks | >= -0.5 ns | +0.411 ns | CI |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It holds the sign-off's corners to the flow's standard-cell Liberty
revision, checks the generated test cases against the reference model, runs
the model's unit tests, runs `signoff run --only lock,design,bench` on the
frozen configuration, applies the release 1.2 patches to a copy and runs the
lock, design and bench checks of the ECO's configuration on it, applies the
release 1.3 patches after them to a copy of its own and runs the lock,
design, bench, coverage and mutants checks of release 1.3's configuration on
it (so that a surviving mutant in the new register's decode shows in CI),
repeats the stack cases at depths 8, 13, 16 and 24, runs the flow through
placement, holds the placed design to the floorplan and scan targets, proves
the placed netlist equal to the RTL and runs the early sign-off on the placed
DEF. It takes 10 to 16 minutes on 15 cores (880 s on a clean clone of
`22c16a5` with HOME unset).

| Command | What it does |
|---|---|
| `make ci` | The continuous-integration checks above |
| `make signoff` | Rebuilds release 1.1 from RTL to the sealed, filled GDS, the release 1.2 ECO on it and the release 1.3 ECO on release 1.2, and runs each one's full sign-off with the project's own checks and the strict antenna check beside it (`signoff-release-1.1`, `signoff-eco` and `signoff-r13` run one of them) |
| `make libraries` | Checks that every sign-off corner reads the kit's standard-cell Liberty of the flow's revision |
| `make handoff` | Writes the hand-off views of release 1.3 (GDS, LEF, Liberty by corner, netlist, SPEF, SDC, scan description, spare-cell map, the identification register's tie cells) and reads each one back; `make handoff-release-1.2` and `make handoff-release-1.1` do so for the earlier releases, and `make handoff-bad` shows the read-back failing on bad views |
| `make eco-src`, `eco-synth`, `eco-edits`, `eco-gds` | The release 1.2 ECO step by step: patched copy, its synthesis, the netlist edits of the routed release 1.1 netlist, the functional and timing layout stages and the GDS |
| `make eco-bench`, `eco-function` | The ECO configuration's lock, design and bench checks (in CI), and coverage and mutants |
| `make r13-src`, `r13-synth`, `r13-layout`, `r13-gds` | Release 1.3 step by step: patched copy (release 1.2's patches, then `eco/release_1_3/`), its synthesis, the layout stage on the routed release 1.2 database and the GDS |
| `make r13-bench`, `r13-function` | Release 1.3's lock, design and bench checks, and with coverage and mutants on its patched copy (`r13-function` in CI) |
| `make r13-equiv`, `r13-equiv-bad` | Proves the release 1.3 routed netlist against its patched RTL, and shows the proof failing on a bad edit |
| `make spare-check`, `spare-check-bad` | The spare-cell check of the routed release 1.3 layout (`FLOW_DIR=build/r13/flow`), and the same check failing on a copy with one island taken out |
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
| `eco/` | Release 1.2 ECO: patches, patched-copy and netlist-edit scripts, functional and timing layout stages, stop sweep; `eco/release_1_3/` holds release 1.3's patches, layout stage, frozen-table generator and make rules |
| `model/` | Reference model, assemblers, case generator, Murphi models |
| `tests/` | Generated cases (`tests/cases/`), the model's unit tests, netlist benches |
| `constraints/` | SDC of the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | Tcl flow library: setup, floorplan, grid, scan, placement, clock tree, routing, ECO, export |
| `scripts/` | The project's own checks and the GDS finishing script |
| `tools/` | Everything that names the in-house tools |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
