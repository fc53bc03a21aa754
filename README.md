# Enkhuizen-JFE

Enkhuizen-JFE is a dual-ISA industrial controller chip in IHP SG13G2. It runs
Java bytecode applets, loaded over a serial configuration ring, beside native
RV32I handlers on one five-stage pipeline at 100 MHz at the slow corner
(1.08 V, 125 C). A fold decoder joins up to four bytecodes into one
three-operand micro-op, a 15-entry stack cache holds the top of the Java
stack, and complex bytecodes trap through a handler table into RV32I code.
The chip has eight SRAM macros, a 16-bit port to 256 KB of external SRAM,
memory BIST, eight scan chains in four staggered shift groups, 72 pads, a
precise ring stop and resume, an identification register (`CHIP_ID`) and
spare cells for metal-only fixes. Release 2.0 clocks the register banks
through 98 clock gates, which take the workload power from 31.16 mW to
16.81 mW. Release 2.1 releases the external SRAM's data bus together with
its strobes on a core reset, times `scan_en` in its tester window, and
reads `CHIP_ID` 0x4A46_0500. The specification, interface and integration
notes are in `doc/`, the run records in `runs/`.

![Core of release 2.1: chain flip-flops coloured by shift group, bank clock gates black, SRAM macros brown, fuse keep-out grey](runs/jfe_chip_2_1.png)

## Targets and results

The targets of the specification against the results of release 2.1 are
given in the following table. The results come from the release run of
commit `fd3d2e8`, its own checks and its hand-off read-back
(`runs/release_2_1.rst`).

| Target | Required | Release 2.1 |
|---|---|---|
| Workload power (release 2.0 goal) | <= 24.90 mW | 17.02 mW (baseline 31.16 mW) |
| Core clock, setup at slow, 5% OCV, 0.3 ns uncertainty | slack >= 0, release margin +0.10 ns | +0.764 ns |
| Core clock, hold at fast and slow | slack >= 0 | +0.141 ns fast, +0.421 ns slow |
| Clock-gating checks, func and bist | slack >= 0 | 98 checks, setup +1.311 ns at slow, hold +0.285 ns at fast |
| Test clock 25 MHz in shift, setup and hold | slack >= 0 | +8.557 ns, hold +0.079 ns fast |
| Capture mode, setup and hold | slack >= 0 | +13.108 ns, hold +0.039 ns fast |
| `scan_en` window, 15 ns to 23 ns after `test_clk` | slack >= 0 | setup +0.567 ns at fast (stagger select), hold +1.337 ns at slow |
| External SRAM port, 4.5 ns out, 5.0 ns in | met | worst port path +0.800 ns (`sram_dq[12]` out) |
| Eight chains within 5%, lockup at crossings | met | 528 to 531 flops (0.56%), 1 lockup latch |
| Hold buffers | < 8% of cell area | 1.46% |
| Utilization, core less keep-out | 52% +/- 1 | 51.67%, the spares included |
| Static IR drop per rail at 1.25 x each mode's power | <= 2% | shift 0.178% VDD, 0.151% VSS; workload 0.148% VDD, 0.135% VSS (own check); sign-off at the workload's power 0.150% VDD, 0.149% VSS |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 only |
| Spare of each type near every function cell | <= 150 um | 127.1 um at worst |
| Micro-ops per cycle, stall cycles per stack entry, trap cycles | >= 1.0, <= 1.0, <= 7 | 1.0, 0.5, 5 |
| `CHIP_ID`, die outline | 0x4A46_0500, 2,430 x 2,430 um | 0x4A46_0500, 2,430 x 2,430 um |
| Cells | about 32,000 (at most 48,000 synthesized) | 28,504 synthesized |
| DRC, LVS, strict antenna deck | clean | clean (DRC 0, LVS clean, 0 antenna markers) |
| Mutants, coverage | 26 of 30, 14 of 20, 90% | 26 of 30 and 19 of 20, 100% lines and branches |

## Releases

A release is defined by its row in the following table. Every release ended
SIGNOFF OPEN, with `routing:top_layer` open as a `tool:` row of the pending
list (`tb/pending`). That check counts each port's bond pad on TopMetal2 as
a signal above Metal5, and `scripts/layout_report.py` stands in for it by
checking that no signal wire runs above Metal5. The chip is not signed off.

| Release | Commit | Verdict of `make signoff` | Record |
|---|---|---|---|
| 1.0 | `a3a3839` | SIGNOFF OPEN, 27 checks pass | `runs/release_1_0.rst` |
| 1.1 | `d21a547` | SIGNOFF OPEN, 29 checks pass | `runs/release_1_1.rst` |
| 1.2 | `00562e6` | SIGNOFF OPEN, `jfe_chip` 29 checks pass, ECO configuration 30 | `runs/release_1_2.rst` |
| 1.3 | `22c16a5` | SIGNOFF OPEN, `jfe_chip` 28 checks pass, the two ECO configurations 29 each | `runs/release_1_3.rst` |
| 2.0 | `be35189` | SIGNOFF OPEN, 28 checks pass, workload power 16.81 mW | `runs/release_2_0.rst` |
| 2.1 | `fd3d2e8` | SIGNOFF OPEN, 28 checks pass, workload power 17.02 mW | `runs/release_2_1.rst` |

Release 1.2 added the precise stop and resume as an ECO on release 1.1, and
release 1.3 the identification register, the spare cells and a setup repair
as an ECO on release 1.2. Release 2.0 is laid out from its RTL: release
1.3's function, with `CHIP_ID` reading 0x4A46_0400, the spares and
identification cells placed by the flow, and the bank clock gates. The
baseline of its source before the gates (`runs/baseline_2_0.rst`, commit
`9ed629b`) is not a release.

Release 2.1 is laid out from its RTL. A core reset now releases the external
SRAM's data drivers with its strobes, on the reset's clock edge, so a store
that the reset cuts never writes the undriven bus. `scan_en` is timed in its
tester window by two modes of the sign-off, and the stagger select takes it
through a gate of its own. New base layers give `CHIP_ID` 0x4A46_0500.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs through `.ci/run`: library revision, the cases against the model, model tests, lock, design, bench, coverage and mutants, `make chip-id-bad`, the stack depths, the flow through placement with its floorplan, scan and spare checks, equivalence and the early sign-off |
| `make signoff` | Builds the head from RTL to the sealed, filled GDS and runs the sign-off of `signoff/jfe_chip.toml`, the own checks and the strict antenna check |
| `make handoff` | Writes the hand-off views, the spare-cell map and the tie list, and reads each one back (`make handoff-bad` shows the read-back failing) |
| `make gate-activity` | Simulates the workload on the routed netlist and holds each clock gate's duty to the specification's table, section 13.1 (`make gate-activity-bad` ties one enable on and must fail) |
| `make gating-checks`, `make clock-groups` | The clock-gating checks of each mode and corner from the sign-off's timing tables (`make gating-checks-bad` puts one into shift and must fail), and the insertion delay and skew of each shift group |
| `make flow-power POWER_STAGE=3_place` | A stage's workload power from the netlist's own workload activity, to judge a change before routing |
| `make macro-activity` | Reads and writes of each SRAM per cycle over the workload window, from the RTL |
| `make chip-id-bad` | Runs the `chip_id` test on copies with a wrong base-layer or metal revision, and passes only if both fail |
| `make stop-sweep` | Ring stops at every cycle of the stop cases and trap paths with a trace, and the table of trap pairs, outside CI |
| `make release-rebuild RELEASE_COMMIT=22c16a5` | Rebuilds a release's layout in a worktree of its commit under `build/` with that commit's make (target `RELEASE_TARGET`, `r13-gds` by default), without sign-off |

The project needs `signoff`, the project's sign-off tool (only its SIGNOFF
PASS signs the chip off), Verilator, Yosys, OpenROAD, KLayout, Python 3 with
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `make model` needs the Debian package rumur.

The stop testbench and the case folders of `tests/cases/` are held fixed,
and the main testbench takes new tests (specification, section 18.9).
`tb/pending` is the one list of open items. `make cases-check` compares every
word of the cases with the model. `.ci/run` installs pytest and runs `make
ci`; on a clean clone of `fd3d2e8` with HOME unset it passed in 1,289 s,
niced beside the release run.

`eco/` keeps the metal-only ECO stage (`make eco-layout`), outside `make
signoff` and CI. Release 2.1 is laid out from RTL and uses none of it; the
stage runs at this commit.

## Known weaknesses

- Equivalence covers the functional mode, and the test modes rest on the scan shift simulation.
- The main testbench's runs took 58 s together in the release run's bench check, past the 40 s that a bench's runs may take, and release 2.1's stores cut by a core reset add 17% to the `resets` run (specification, section 18.8).
- The new test of stores cut by a core reset stores one byte lane and the upper half-word of a word only, and tries no idle bus value but the pull-up.
- From power-up until the core reset first asserts, the external SRAM's pins are unknown and the chip may drive `sram_dq`, since its drivers no longer follow the raw `rst_n` pin (integration notes, section 5).
- The stagger select's `scan_en` setup at fast is +0.567 ns behind 1.2 ns of clock uncertainty; the flow's own timing covers the functional mode only, so only the sign-off sees the window.
- The last shift edge, staggered, to the first capture edge, not staggered, is timed by no mode; a path launched in group 3 has up to 11.4 ns less than in `capture`, against capture's worst setup slack of +13.108 ns at slow.
- Capture hold at fast is +0.039 ns, from the BIST engine's enable of the handler table into that macro, which only the test modes time; the flow repairs hold in the functional mode alone.
- The own IR check holds the mode of higher power (the workload) at 1.25 times, while shift has the higher drop; both stay under 0.18%.
- `make gating-checks` reports the four original modes; the clock-gate checks of the two window modes are judged by the sign-off's slack alone.
- In capture a flip-flop behind a closed gate keeps its shifted bit, so test patterns must model the gates (specification, section 13.3).
- Mutant survivors that no test at the pins catches are listed in the specification, section 18.4.
- The stop testbench's sign-off runs stop each trap only at trap cycles 1 to 3. The whole trap-path windows and `stop_traps` run only in `make stop-sweep` (specification, section 18.6).
- The stop-window checks depend on the present cycle timing, so a change of timing fails them (specification, section 18.6).
- The mutant `drained` without `~trap_busy` in the memory stage survives both trap runs, and no pin shows the term (specification, section 18.6).
- The pins cannot tell handshake phases P4 to P6 apart, so a core reset there during a READ of `CHIP_ID` may be served or dropped (specification, section 18.6).
- The spares' reach of 150 um assumes a drive-1 or stronger feeder (specification, section 14.5.2).
- The timing views model the functional mode at the pins only (integration notes, section 8.3).
- The strict antenna check takes about an hour.
