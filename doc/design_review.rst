..
   ----------------------------------------------------------------------------
   design_review.rst : review findings, fixes and covering runs
   ----------------------------------------------------------------------------

==========================================
Enkhuizen-JFE design review
==========================================

1 First review
==============

The architecture was reviewed before design work, from the requirements and
the plan alone. Each finding below was shown with a concrete failing case.
The following table gives each case, its severity, the fix now in the
specification (``doc/plan.rst`` and ``doc/interface.rst``) and what covers
it. A run named in the last column is a run of the testbench (specification,
section 18.1), with its case folders in ``tests/cases``. ``make depths`` runs
the stack cases at depths 8, 13, 16 and 24, and ``make model`` runs the
protocol models and their variants (section 18.3). The other entries are the
project's scripts and the sign-off timing checks.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
DR-01  ``iload 4; bipush 10; iadd; istore 5`` is 7   High      FD sees an 8-byte window. One micro-op per     ``workload`` run (``uops_per_cycle`` over
       bytes for one micro-op, and the queue gains             cycle is claimed and measured only over        4-byte groups, 7-byte groups within 5% of
       4 bytes a cycle, so the issue rate falls to             groups of at most four bytes, and the fetch    4/7), ``fold_patterns`` run (case
       4/7 once the queue drains.                              limit of longer groups is specified.           ``fold_patterns``, groups of 7 and 8 bytes)
DR-02  At depth 8 a write-back to local 0 in flight  High      Slot tags on registers and write-backs. A      ``spill_fill`` run (cases ``spill_fill``,
       when slot 0 is spilled lands in the register            write-back of a spilled slot goes to the       ``proto_write_back_spilled``), ``make depths``
       of slot 8, and slot 0 keeps a stale value in            stack memory, one of a popped and reassigned   at 8, 13, 16 and 24,
       the stack memory.                                       slot is dropped. The spill engine reads        ``cycles_per_stack_entry`` in the ``workload``
                                                               through the write-back bypass.                 run, ``make model`` (``WB_TAGGED``)
DR-03  ``addi x5,x5,1``, two independent             Medium    The register file and both cache read ports    ``dependence`` run (case ``dependence``,
       instructions, then ``add x8,x5,x0`` reads x5            write through.                                 distances 1 to 4 for native code and
       in ID in the cycle of its WB write and gets                                                            micro-ops)
       the old value.
DR-04  A ``getstatic`` handler stores its result to  Medium    Handlers change the stack only through         ``handler_stack`` run (cases
       slot t+1 through the memory map. When the               ``STACK_PUSH``, ``STACK_POP`` and              ``handler_stack``, ``proto_handler_push``),
       top of stack moves to t+1 the slot enters               ``STACK_TOP``. A slot entering the window      ``make depths``, ``make model``
       the window in a register that was never                 from above is filled before use.               (``JSP_FLUSH``)
       filled.
DR-05  The fetch queue reads both applet banks       Low       The queue reads only in Java mode and while    ``applet_conflict`` run (case
       every cycle, so a handler load from the                 it has room. Ring and native loads go first,   ``applet_conflict``, with ring read-backs of
       applet store or a ring read-back never gets             then the fetch queue.                          the applet store and the handler table while
       the port.                                                                                              Java runs)
DR-06  Leaving ``capture`` with the bypass driven    High      The stagger select is registered on the        ``scripts/scan_shift_sim.py`` (edges of every
       by ``scan_en`` switches group 3 to a delayed            falling edge of the most delayed test clock,   group root in each test clock cycle, across
       clock that is still high, an extra edge up              and ``scan_en`` has a stated window.           the switch from capture to shift), ``shift``
       to 1.5 ns wide that neither mode's timing                                                              run (``scan_en`` changed inside its window)
       sees.
DR-07  A ring write accepted while the not-ready     High      Each side's ``alive`` flag crosses through a   ``resets`` run (core and ring resets at eleven
       flag is crossing enters a core in reset. A              synchronizer. A transfer in flight is dropped  points of a WRITE and a READ handshake, core
       request that survives ``rst_n`` is taken                and reported. The agent takes a request only   resets shorter than a ring cycle, READ and
       again after release and rewrites applet word            after seeing it low since its reset. The       WRITE while the core is held in reset, the
       0. ``ring_rst_n`` during a read-back leaves             outcome of each phase is tabulated.            next READ after each)
       a stale response.
DR-08  Random shift data in the reset synchronizers  Medium    In test mode each synchronizer output is       ``scripts/scan_shift_sim.py`` (no reset fires
       drives every ``RESET_B`` low on about half              bypassed by its reset pin.                     while random data shifts), ``shift`` run
       of the cycles.                                                                                         (resets pulsed during shift)
DR-09  Shifted ones in the ``sram_dq`` enable        Medium    Test mode forces the ``sram_dq`` enables off   ``shift`` run (pin rules checked every
       registers turn scan-in pads into outputs,               and holds ``sram_ce_n``, ``sram_we_n`` and     nanosecond of test mode, entered in the middle
       and ``ce_n = oe_n = 0`` lets the SRAM drive.            ``sram_oe_n`` high after their registers.      of an external SRAM write),
                                                                                                              ``scripts/scan_shift_sim.py`` (the same rules
                                                                                                              on the netlist)
DR-10  A 1.75 mm core in a 2.2 mm die leaves no      High      The die is derived from the core and the pad   Floorplan of the flow with pads and corners
       room for the 337.5 um pad frame. At 2.2 mm              frame, 2.43 mm.                                placed, ``scripts/check_floorplan.py``
       the core shrinks to 1.525 mm (69%) and the                                                             (``make check-floorplan``)
       20 south pads do not fit.
DR-11  Macros on staggered roots need about 3.9 ns   High      The macro clock branches ahead of the group    Sign-off hold timing in ``shift`` at the slow
       of hold padding on every input at slow, and             roots through a clock gate that stops it in    and fast corners, ``scripts/layout_report.py``
       two steps need 7.6 ns, which breaks the 10              ``shift``.                                     (hold-buffer area)
       ns functional paths.
DR-12  Scan-in and scan-out registers on staggered   Medium    They are listed as clocked apart with the      Sign-off timing in ``shift`` with the port
       roots lie 1.9 to 5.7 ns from the mean                   stagger as the reason, and the shift-mode      delays of each group
       arrival, beyond the 0.8 ns rule at 40 ns.               port delays are derived per group.             (``signoff/jfe_chip.toml``)
DR-13  With ``sram_clk`` from a tree leaf the read   Medium    ``sram_clk`` is taken from the clock root      Sign-off setup timing in ``func`` at the slow
       path needs 10.2 ns against 9.7 ns.                      ahead of the tree, ``sram_dq`` is captured     corner with the board loads of the
                                                               beside its pads, and the board load on         specification
                                                               ``sram_clk`` is limited to 5 pF.
DR-14  Utilization over the whole core reads 54 to   Low       Utilization is defined over the core less the  ``scripts/check_floorplan.py`` on the placed
       56% once the tree and repair add 15 to 20%              keep-out, with routed cells, and the outline   design and ``scripts/layout_report.py`` on the
       of cells.                                               is fixed at RTL freeze from measured area.     routed one
=====  ============================================  ========  =============================================  ==============================================

2 Second review
===============

The refined micro-architecture was reviewed again in the same way before the
RTL was written. The following table gives the five cases it found.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
R2-1   The stagger select, registered on the         High      The select is registered on the falling edge   ``scripts/scan_shift_sim.py`` (a capture and
       falling edge of a group root behind the                 of the most delayed test clock, taken ahead    an unload across the switch, one edge per
       bypass multiplexers, switches at the fall of            of the bypass multiplexers, so every input of  group root in each test clock cycle),
       ``test_clk`` in ``capture``. Groups 1 to 3              every multiplexer is low when it switches.     ``shift`` run
       then switch to a delayed clock that is still
       high and get an extra pulse.
R2-2   The write-back of a popped slot is dropped    High      A write-back is dropped only on a tag          ``spill_fill`` run (case ``popped_read``),
       while the micro-op that pops it is still in             mismatch. A popped slot keeps its register     ``random`` run, ``applet_conflict`` run (case
       ID, so that micro-op reads a stale value.               and tag until the register is reassigned. A    ``proto_fill_guard_stress``), ``make model``
                                                               fill never takes a register read in ID or      (``FILL_GUARD``). No run reaches the guard on
                                                               written by a micro-op in flight.               a register read in ID (specification, section
                                                                                                              18.3).
R2-3   Wrong-path groups behind a taken branch have  High      FD issues nothing behind a branch until EX     ``fold_patterns`` run (case
       already changed the top of stack when EX                resolves it.                                   ``branch_restore``), ``handler_stack`` run
       resolves the branch.                                                                                   (case ``proto_branch_stall``),
                                                                                                              ``make depths``, ``random`` run,
                                                                                                              ``make model`` (``BRANCH_STALL``)
R2-4   A not-ready flag set asynchronously in a      High      Both the assertion and the release of each     ``resets`` run (as for DR-07)
       running domain can change while a register              ``alive`` flag pass a synchronizer. A
       samples it.                                             transfer is complete only when acknowledged.
                                                               One started during the synchronizer delay is
                                                               reported as dropped.
R2-5   An asynchronous core reset changes a macro's  High      The core reset asserts synchronously through   ``resets`` run (memory contents kept across
       inputs inside its 0.85 ns address hold time             its synchronizer. Only the pad output enables  core resets at six phases of ``clk`` in
       and corrupts the addressed word.                        are forced off asynchronously.                 mid-traffic), ``scripts/xcheck.py`` (control
                                                                                                              outputs and ``sram_dq`` enables known after
                                                                                                              both resets)
=====  ============================================  ========  =============================================  ==============================================

3 Protocol model findings
=========================

The stack cache protocol was model-checked before its RTL was written
(specification, section 4.6). The models found the cases in the following
table in the draft rules. Each counterexample is a testbench case, run at the
default depth and at the depths of ``make depths``, and each replaced rule is
a model variant that must fail.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
M-1    A micro-op held in ID behind a ``UOP_LOAD``   High      A write-back of a slot below ``bottom`` also   ``spill_fill`` run (case
       reads local 1 while local 1 is spilled and              writes the register whose tag still equals     ``proto_reader_in_id``), ``make depths``,
       an older ``istore_1`` writes back. The                  the slot.                                      ``make model`` (``WB_SPILLED``)
       write-back goes to the stack memory only,
       and the micro-op reads the old value from
       the register.
M-2    ``istore_0`` of a spilled local 0, issued as  High      A store outside the window is a pass micro-op  ``dependence`` run (case
       a memory store, has no destination slot. The            with the local's slot as its destination, so   ``proto_fill_store``), ``make depths``,
       background fill of local 0 starts and lands             the fill hazard rule covers it.                ``make model`` (``FILL_STORES``)
       the old value, and ``iload_0`` reads it.
M-3    ``iinc 0`` is in flight when local 0 is       High      A write-back below the window goes first at    ``spill_fill`` run (case
       spilled. ``istore_0`` through the stack unit            the stack memory port, and the stack unit      ``proto_port_order``), ``make depths``,
       reaches the stack memory first, and the                 reaches the memory only while its access is    ``make model`` (``PORT_ORDER``)
       older write-back of the ``iinc`` overwrites             in MEM.
       it.
M-4    A fill of local 0 has read the stack memory.  High      The models reserve the slot when the fill      ``dependence`` run (case
       ``istore_0`` still finds the slot below                 starts. This design keeps ``bottom`` until     ``proto_fill_store_in_flight``),
       ``bottom`` and writes the stack memory, and             the fill lands: a micro-op issued in or after  ``make depths``, ``make model``
       the fill then lands the old value in the                the fill's first cycle writes back after the   (``FILL_RESERVES``, message model only)
       window.                                                 three-cycle fill has landed, and one issued
                                                               earlier blocks the fill.
=====  ============================================  ========  =============================================  ==============================================

4 Stop and resume review
========================

Release 1.2 changes the ring stop, so the change was reviewed as the plan
was, before its RTL was written, from the requirements and the changed
sections alone (``doc/plan.rst`` sections 5.2 and 5.3, ``doc/interface.rst``
section 5 and ``doc/integration.rst`` section 6.4). The first five rows were
found in the statement of the change and are avoided by its design. The
other rows were found in the draft specification. The runs named in the last
column are runs of the stop testbench (``tb/jfe_stop_tb.sv``, specification
section 18.6), which the sign-off runs, and ``make stop-sweep``, which
sweeps every cycle of each window outside sign-off. Rows S-2 and S-3 concern
the ECO of release 1.2 on the routed release 1.1 database, and their
checks ran at its release commit, ``00562e6`` (``runs/release_1_2.rst``).

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
S-1    A stop inside a stack bytecode's expansion,   High      A started stack bytecode is one unit: FD       ``stop_java`` run (stops at every step of
       resumed, runs the bytecode again:                       issues its remaining pass micro-ops before     each stack bytecode in case ``stop_java``),
       ``dup_x1`` stopped after step 2 ends with               the stop takes effect (section 5.3.1).         ``make stop-sweep``
       ``JSP`` one too high.
S-2    An ECO base taken from another commit         High      The release 1.1 RTL, testbench, model,         CI (``make eco-bench`` applies the patches to
       cannot be rebuilt from a checkout without               constraints and flow stay in the checkout;     a clean checkout and runs the testbench on
       history.                                                the change is a set of patches in ``eco/``     the patched copy), ``make signoff``
                                                               that make applies to a copy.
S-3    A chip laid out again cannot pass             High      The ECO is two scripted stages on the routed   ``frozen`` check of
       ``frozen``.                                             release 1.1 database (``eco/eco_layout.tcl``,  ``signoff/jfe_chip_eco.toml``
                                                               ``eco/eco_timing.tcl``) with every unchanged   (``runs/release_1_2.rst``)
                                                               cell locked. A target that three attempts
                                                               miss is listed open.
S-4    A trap lookup abandoned by a stop has         High      A raised trap completes its entry, and the     ``stop_java`` run (a stop at each cycle of the
       already loaded ``TRAP_PC``, ``TRAP_BYTES``,             stop point is the handler's first              trap path), ``make stop-sweep``
       ``TRAP_NEXT_PC`` and ``CNT_TRAPS``.                     instruction, in native mode.
S-5    A resume or a second ring stop is assumed     Medium    The ring's frame spacing keeps the next        Section 5.3.5 (derivation and margin),
       to reach the core while a stop drains.                  access out for at least 3,340 ns, against      ``stop_native`` and ``stop_java`` runs (the
                                                               a drain of at most 2 x depth + 15 cycles       program's own stop during a drain)
                                                               (section 5.3.5).
R-1    An ``iinc`` right behind a Java stop: fills   High      An ``iinc`` runs in hardware only when its     ``stop_java`` run (``iinc`` behind a stop with
       during the drain and while stopped bring its            local lies within depth - 4 slots below        its local filled during the drain), cases
       local into the window, so after the resume              ``JSP``, waiting for the fill if needed, and   ``spill_fill`` and ``random`` (the rule
       it runs in hardware where the run without a             traps otherwise, so the choice depends on      without a stop)
       stop traps, and the handler's registers,                ``JSP``, ``JLV`` and the index alone
       trap registers and counters differ.                     (section 3.2).
R-2    The same window difference changes the        Medium    ``CNT_UOPS`` is listed with the counters       Section 5.3.7, ``stop_random`` run (counters
       grouping, so ``CNT_UOPS`` differs.                      that may differ, with the reason.              compared with the model's list)
R-3    In the cycle after the stop takes effect,     High      FD issues and traps only while RUN is set      ``stop_java`` run (the group behind the stop
       Java mode is still on and FD could issue or             and no stop is requested.                      point issues once)
       trap.
R-4    The Java drain bound was short by two         Low       Three ``UOP_LOAD`` micro-ops give 28           Section 5.3.4
       cycles.                                                 cycles; the bound of 2 x depth + 15 holds.
R-5    A stop right after a native branch could      Medium    In native mode the stop waits for an           ``stop_native`` run (stops behind taken
       take as stop point the fetch address, past              instruction in ID, and its address is the      branches and jumps)
       a target still being read.                              stop point.
R-6    A ring reset while the agent holds the stop   Low       One outcome is specified: a write that the     ``stop_resets`` run
       write was described three ways.                         agent has taken is done and the core stops;
                                                               a write lost before that leaves the core
                                                               running.
R-7    A ``JPC`` write while stopped was said to     Low       A Java resume enters at ``STOP_PC``; a         ``stop_java`` run (``JPC`` written while
       move the resume point in one place and not              ``JPC`` write does not move it.                stopped)
       in another.
R-8    The start of ``TRAP_CYCLES`` was ambiguous,   Low       It counts from the cycle FD raises the trap.   ``workload`` run (``TRAP_CYCLES`` 5)
       so a resume in front of a trap could read
       more than 7.
R-9    BIST while stopped: the background fill       Low       The window holds undefined data after BIST,    ``stop_resets`` run (BIST while stopped, then
       loads undefined words into the window.                  and the host writes ``JSP`` before a start.    a ``JSP`` write and a start)
R-10   "Same memory contents" did not say whether    Low       Only slots below ``JSP`` are compared.         Section 5.3.7
       stack words at or above ``JSP`` count.
=====  ============================================  ========  =============================================  ==============================================

5 Identification register and spare cells review
================================================

Release 1.3 changes the interface with the identification register and adds
spare cells, so its changed sections are reviewed as the plan was
(``doc/plan.rst`` sections 6.1, 12.1, 14.5 and 18.6, ``doc/interface.rst``
sections 2.3, 2.4, 5.1 and 5.7 and ``doc/integration.rst`` section 9). The
rows C-1 to C-5 were found in the statement of the change and are avoided
by its design. The reset cases are those of the ``chip_id`` test
(specification, section 18.6). Release 1.3 was an ECO on the routed release
1.2 database, and the parts of the plan that served that ECO alone (the
patched copy, the islands in free sites of the routed layout, the spares'
clocks on tree leaves, the frozen table and its targets) now stand in
``runs/release_1_3.rst``, section 11. Rows C-2, C-3, C-5, C-12, C-13 and
C-17 concern them, and their checks ran at the release commit, ``22c16a5``.
Section 6 gives how the source that follows lays out the spares from the
RTL.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
C-1    A ring read during a core reset is dropped,   High      Only a ring READ that completes with ``ok``    Test ``chip_id`` of the run ``ring,chip_id``,
       and a native load cannot run during a core              set and data 0 identifies release 1.1 or       its reset cases (specification, section 18.6)
       reset or in its first cycle. A host that                1.2. A dropped READ says nothing, and the
       reads at power-up before the core's reset               host repeats it once ``core_ready`` is 1
       has crossed gets data 0 and takes release               (interface, section 5.7).
       1.3 for 1.1 or 1.2.
C-2    ECO attempts judged at global route or on     Medium    Each attempt is timed on its incrementally     Release 1.3 timing stage, with the hand-off's
       the layout tool's own extraction cannot                 routed result with the hand-off's              extraction and the sign-off's slack check on
       tell +0.10 ns from +0.024 ns, since those               extraction, and the paths are read before      each attempt
       estimates were 0.3 ns off in release 1.2.               the next.
C-3    New patches in ``eco/`` would be taken into   High      The release 1.3 patches stand in               The SHA-256 rebuild check of releases 1.1 and
       release 1.2's rebuild by the patch wildcard             ``eco/release_1_3/``, which release 1.2's      1.2 in the release run
       of ``eco/eco.mk`` and change its routed DEF.            wildcard does not reach.
C-4    Spare scan flip-flops outside every chain     High      The chain rule of section 12.1 and the layout  Layout report on the release 1.3 layout, and
       break the chain rule and fail the layout                report's chain check name ``spare_*_dff``      its chain check seen to fail on a scan
       report's chain check.                                   apart and fail on any other scan flip-flop     flip-flop outside a chain that is not a spare
                                                               outside a chain.
C-5    CI's coverage and mutants ran on the frozen   Medium    CI runs coverage and mutants on release 1.3's  CI: coverage and mutants of the release 1.3
       configuration, so a survivor in the new                 patched copy, in place of those of the frozen  patched copy
       logic would first show in ``make signoff``.             configuration.
=====  ============================================  ========  =============================================  ==============================================

The changed sections as written were then reviewed again in the same way,
from the requirements and the plan alone. The following table gives the
twelve cases found, with the fix now in the documents. C-10 is a limitation
that is accepted with its figures.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
C-6    A READ of ``CHIP_ID`` has reached P5          High      The agent holds the word read in a register    ``resets`` run: core resets at each phase of a
       (``ack`` 1 in the node's synchronizer) when             without reset from the access until the        READ handshake, which accept only ``ok`` with
       ``rst_n`` asserts and clears the pipeline.              handshake returns to zero, so a response with  the word read or ``dropped`` with 0. Test
       The node sees ``ack`` before the core's                 ``ok`` set carries the word read (interface,   ``chip_id``: core resets from P4 to P6 of a
       ``alive`` falls and sends ``ok``, but                   sections 2.4 and 5.7). The RTL already did     READ of ``CHIP_ID`` itself, each served
       nothing said whether the word it sends                  so, and the documents now state it.            response carrying the value (specification,
       survives the reset.                                                                                    section 18.6).
C-7    A 3-cycle ``rst_n`` pulse at bit 5 of a READ  Medium    P1 and P2 drop the transfer only when the      ``resets`` run (core resets shorter than a
       is served under section 2.3 of the                      node sees the core not ready as the transfer   ring cycle, as for DR-07), test ``chip_id``
       interface, since the core is seen ready                 starts. A frame whose last bit comes at least  (core resets in P1 released 4 ring cycles
       again when the frame ends, while the P1 and             4 ring cycles after the release of ``rst_n``   ahead of the frame's end, and a READ that
       P2 rows of section 2.4 said dropped without             is served (interface, section 2.4). The        starts in the first ring cycle after a core
       condition.                                              behaviour is unchanged.                        reset)
C-8    A ring reset after the status byte of a READ  Medium    The host drives ``ring_rst_n`` and discards a  No test on the chip, since the discard is the
       response has gone out leaves ``ok`` set                 response in progress when it resets the ring.  host's rule. ``resets`` run (ring resets
       followed by zeros, which a host that counts             The identification table is keyed on the part  during a READ handshake, as for DR-07), and
       bits takes for release 1.1 or 1.2.                      number in bits 31:16 (interface, sections 2.4  test ``chip_id`` (ring resets during the
                                                               and 5.7).                                      response of a READ of ``CHIP_ID``, whose
                                                                                                              cut-off response is not taken as one).
C-9    The reset cases of section 18.6 were stated   Medium    Section 18.6 of the specification lists        Test ``chip_id`` of the run ``ring,chip_id``
       without saying which ones the testbench                 exactly the cases that the testbench runs.
       runs, among them a READ in the first frame
       after the release of ``rst_n``, a native
       load of ``CHIP_ID`` as the first load after
       the start that follows a core reset, P5 and
       P7, and a native load in the first core
       cycle after a ring reset alone.
C-10   The distance of 150 um assumed a drive-1      High      None, limitation accepted. The headroom        Spare-cell check on the release 1.3 layout
       inverter or NAND2 feeding the spare. Fed by             allows at most 195 islands, and 115 um would   (largest distance 132.8 um, for the flip-flop)
       an ``a22oi_1`` (9.1 ns/pF) or an ``o21ai_1``            need about 1.8 times the 143 islands. The
       (10.6 ns/pF), the distance within 0.5 ns is             budget is stated for a drive-1 inverter or
       132 um or 119 um, and a fix at 150 um adds              NAND2 or a stronger feeder, and a weaker
       0.53 ns or 0.56 ns.                                     feeder takes a spare buffer or inverter in
                                                               front or a spare of a nearer island
                                                               (specification, section 14.5.2).
C-11   The AND-OR-invert gate with the inverter on   Medium    A true multiplexer takes the gate with the     Slow Liberty figures of section 14.5.1, and
       its select was called a 2:1 multiplexer, but            spare inverter on its select and the NAND2     the spare-cell check on the release 1.3 layout
       its output is inverted.                                 with both inputs joined as output inverter,    (each of the three types within 150 um of
                                                               and it counts as two gates, about 0.56 ns at   every function cell)
                                                               150 um (specification, section 14.5.1,
                                                               integration notes, section 9.3).
C-12   The spread of an island's own cells was not   Medium    Each island stands in two rows (20.6 um and    Spare-cell check on the release 1.3 layout
       stated, so a cell near the edge of an                   12.5 um), every cell within about 11 um of     (largest distance 132.8 um, for the flip-flop)
       island's reach could lie farther than 150 um            its middle, and the layout adds an island for
       from the cell that the island serves.                   every function cell more than 125 um from
                                                               each island's point (specification, section
                                                               14.5.3).
C-13   A fix of the ring node that needs a register  Medium    The limit is stated. A fix of the ring node's  Release 1.3 layout run (every spare flip-flop
       cannot take a spare flip-flop, because every            logic takes spare gates only, and a new        on a leaf of the core clock, one to a leaf)
       one is on a leaf of the core clock tree and             ring-domain register needs new base layers
       takes its reset from the core reset tree.               (specification, section 14.5.5).
C-14   After a fix the spare-cell check fails,       Medium    The check of a later release holds the spares  None in release 1.3, which uses no spare. The
       because the inputs of the spares used leave             named in its frozen table's exceptions apart,  spare-cell check of the release that makes a
       their tie nets and some cells lose their                and lists and reports, without failing, the    fix.
       nearest spare.                                          cells left without a spare within 150 um
                                                               (specification, section 14.5.7, integration
                                                               notes, section 9.3).
C-15   A mutant of ``jfe_chip_id`` that sticks a     Medium    Section 6.1 of the specification describes     Coverage and mutants of the release 1.3
       bit at its own value is equivalent, and the             its generate branches and assignments and      patched copy (results in section 6.1 of the
       module was called one without statements                counts such a mutant as equivalent.            specification)
       although it has one continuous assignment
       for each metal bit.
C-16   Nothing said what follows metal revision      Low       The metal revision ends at 0xFF, after which   Rules for later releases, with no test in
       0xFF or base-layer revision 0xFF, and a fix             new base layers follow, and the part number    release 1.3
       could take the idle tie cell of a                       changes after base-layer revision 0xFF. The
       metal-revision bit as a constant that the               identification tie cells serve ``CHIP_ID``
       next revision needs.                                    alone (interface, section 5.7, integration
                                                               notes, sections 9.3 and 9.5).
C-17   The target for cells added was given only as  Low       The ECO's plan gives 1,400 cells added (1,287  ECO targets of ``signoff/jfe_chip_r13.toml``
       a formula and the target for cells moved not            spare and tie cells, 86 identification cells,  in the sign-off (cells added and cells moved)
       at all, and section 2.4 of the interface                at most 27 repair cells) and 16 cells moved
       described when each ``alive`` rises in two              (``runs/release_1_3.rst``, section 11.3).
       ways.                                                   Section 2.4 of the interface states once when
                                                               each side raises ``alive``.
=====  ============================================  ========  =============================================  ==============================================

6 Release 2.0 source review
===========================

The source of release 2.0 folds releases 1.2 and 1.3 into the RTL, the
model and the testbench, places the spares and the identification cells by
the flow from the RTL, completes the testbench before it is held fixed for
the power work, and gets a baseline layout from the RTL. The statement of
that change was reviewed as the plan was, from the requirements and the
statement alone, and the rows below were found in it. Each is avoided by
the design, and the baseline sign-off run and the testbench runs named in
the last column cover it.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
B-1    The mutant bar of 26 of 30 was met only with  High      The bars of 26 of 30 and 14 of 20 are met by   Mutants of the main testbench alone, on the
       the stop testbench counted, which a release             the main testbench's runs alone before the     default draw and on two further ``--seed``
       run leaves out. The power work rewrites                 testbench is held fixed. Each survivor that a  draws, before ``tb/`` and ``tests/cases/``
       every register bank's enable, so its                    test at the pins can catch gets its test, and  are held fixed
       mutants are drawn again while no test can               the others are listed with the reason
       be added.                                               (specification, section 18.4).
B-2    Spare flip-flops clocked from the core clock  High      Each spare flip-flop's clock pin goes onto     Baseline sign-off run (fanout, slew,
       multiplexer's net lose their tree, because              the group root of its island's region, after   capacitance and constraint checks), and the
       the clock tree stage takes every buffer off             the group assignment and before the clock      spare-cell check on the layout from RTL
       that net and leaves the multiplexer driving             tree is built, so that the tree balances it
       one load for each island across the core. A             with its neighbours. No spare clock is tied
       tied clock instead leaves an unclocked                  (specification, section 14.5.5).
       register.
B-3    ``chip_id`` folded into ``design.json``       Medium    ``chip_id`` moves into the main testbench's    ``design`` and ``bench`` checks of the
       gives ``jfe_tb`` thirteen runs, one more                run ``+test=ring,chip_id``, since a run may    sign-off (twelve runs), and the measured time
       than a bench may have, and the time of the              carry several tests, and ``collisions`` and    of each bench's runs (specification, section
       stop runs was not measured after                        ``stop_resume`` into                           18.8)
       ``stop_traps`` and the register-file                    ``+test=bist,collisions,stop_resume``, so
       compares were added.                                    ``jfe_tb`` keeps twelve runs and has no extra
                                                               bench. The specification gives which run
                                                               carries each test (section 18.1) and the time
                                                               of each bench's runs against the 40 s that
                                                               all runs may take together (section 18.8).
B-4    The reference model is not cycle-exact, so    Medium    The stop case ``stop_trap_path`` places each   The stop sweep's trace and its table of trap
       it cannot show why a stop at a trap-path                of the seven traps at a branch target, with    pairs (``make stop-sweep``, all 35 pairs
       cycle is never reached through a trap case.             nothing older in ID, EX or MEM, so that a      reached), and the ``stop_trap_path`` runs:
                                                               stop reaches each of trap cycles 1 to 5. The   trap cycles 1 to 3 of each trap in the
                                                               stop sweep's trace gives, from the RTL, the    sign-off, the whole windows in the sweep
                                                               cycles at which each stop write meets the
                                                               trap, and shows that the older cases miss
                                                               trap cycles 2 and 3 because the stop write
                                                               holds EX for two cycles and delays the trap
                                                               (specification, section 18.6).
B-5    The baseline layout fails the ``record``      Medium    The baseline runs with ``--record`` and        Baseline sign-off run with ``--record``, and
       check without ``--record``, because power               commits the ``jfe_chip`` rows of               the README's release table
       and cell area move by more than 2% from                 ``runs/signoff.csv``. A release is defined by
       release 1.1's figures, and with                         its row in the README's release table, not by
       ``--record`` it would be a release by the               a commit that carries a record, and the
       README's definition of a release as the                 baseline has no row there.
       commit that carries the record of its own
       layout.
=====  ============================================  ========  =============================================  ==============================================

7 Release 2.0 clock gating review
=================================

Release 2.0 gates the clocks of the register banks in the RTL for at least
20% less workload power (specification, section 13). The statement of that
change was reviewed as the plan was, and the rows below were found in it.
Each is avoided by the design, and the run or check in the last column
covers it.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
G-1    The scan shift simulation's capture check     High      At each flip-flop behind a gate the check      ``make scan-sim`` and ``make scan-sim-bad`` on
       expects every flip-flop to take its D at the            expects its D where the gate's latch is open   the release 2.0 layout, the bad input with one
       capture edge. A flip-flop behind a closed               at the capture edge and its loaded bit where   gate's latch held open failing
       gate keeps its loaded bit, so the check                 it is closed (specification, section 13.3).
       fails on correct gating.
G-2    ``sg13g2_slgcp_1`` keeps its GATE checks      High      The test enable is ORed ahead of               Sign-off hold in ``shift`` at fast and slow,
       whatever SCE holds, so enables launched on              ``sg13g2_lgcp_1``, so case analysis makes      and ``make gating-checks``, which finds no
       one group and caught at a later group's gate            every gate input a constant 1 in ``shift``     gating check in ``shift`` and fails its bad
       fail hold in ``shift`` by up to about 5 ns              and no enable path is timed there.             input with one
       at fast.
G-3    Wiring the test enable to every wrapper       High      The macro clock gate's test input is tied to   Sign-off ``shift`` constraints (its output
       instance opens the macro clock gate in                  0, and its own enable stops the macros in      held by case analysis), and the shift power
       ``shift`` and clocks the macros with                    ``shift`` as before.                           and IR of ``make ir-shift`` against the
       unstaggered random writes.                                                                             baseline's
G-4    A gate on the SRAM port's pad-side registers  High      Those registers stay on the ungated group      Sign-off port budgets and the clock check of
       adds 0.35 to 0.51 ns to their clock and                 root (specification, sections 13.1 and 14.4).  registers on port paths
       breaks the port budgets and the clock check
       of registers on port paths.
G-5    An enable mutant in a bank whose gate         Medium    A survivor there is a missed test, listed in   Mutants of the release sign-off run
       replaced its hold multiplexer changes the               the pending list with the bar's figure, since
       function, so listing it as power-only would             the testbench is held fixed. Only an enable
       hide a missed test.                                     mutant of a bank that keeps its hold
                                                               multiplexer is listed as power-only
                                                               (specification, section 18.4).
=====  ============================================  ========  =============================================  ==============================================

8 Faults found in release 2.0
=============================

The faults below were found in release 2.0 after its release, each with the
failing case given. Release 2.1 fixes both, and the run or check in the last
column covers each.

=====  ============================================  ========  =============================================  ==============================================
ID     Failing case                                  Severity  Fix                                            Covered by
=====  ============================================  ========  =============================================  ==============================================
U-1    ``rst_n`` falls 3 ns before the ``clk`` edge  High      The ``sram_dq`` drivers come from their pad    ``resets`` run (48 stores cut by a core reset
       that loads a word store's first transfer.               registers alone and leave the bus with the     in cycles -1 to 2, 30 of them failing on the
       The raw pin turns the ``sram_dq`` drivers               strobes on the core reset's edge (interface    release 2.0 RTL)
       off, but the write cycle still reaches the              specification, sections 1.2, 2.4 and 7;
       SRAM, which stores the undriven bus.                    specification, section 10.1).
U-2    ``scan_en`` is held by case analysis in       High      Two sign-off modes time ``scan_en`` in its     Sign-off slack of ``shift_window`` and
       every mode, so nothing times it against                 window at the staggered and at the capture     ``capture_window`` at every corner
       its 15 ns to 23 ns window. Timed, the                   edges. The stagger select takes ``scan_en``
       stagger select misses setup at fast by                  through a gate of its own on the pads' nets
       0.83 ns from a leaf of the repair tree.                 (specification, section 12.3).
=====  ============================================  ========  =============================================  ==============================================
