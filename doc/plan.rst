..
   ----------------------------------------------------------------------------
   plan.rst : Enkhuizen-JFE specification, floorplan and clocking
   ----------------------------------------------------------------------------

==========================================
Enkhuizen-JFE specification
==========================================

1 Design
========

Enkhuizen-JFE is a dual-ISA industrial controller in IHP SG13G2. It runs Java
bytecode applets, loaded over a serial configuration ring, beside native RV32I
handlers. Both instruction streams share one in-order, single-issue five-stage
RV32I pipeline. The chip runs at 100 MHz at the slow corner (1.08 V, 125 C),
holds eight single-port SRAM macros and about 32,000 standard cells, and has
72 pads.

The top level is ``jfe_chip``, which holds the pad ring and ``jfe_core``.
Layout, timing and sign-off treat the chip as one flat block, so there is no
timing across a hierarchy of hardened blocks. Every pin and every
software-visible register is specified in the interface specification
(``doc/interface.rst``).

This specification describes release 2.1, which holds the function of
release 1.3, clock gates on the register banks that cut the workload power
(section 13), the external SRAM port's release of its bus on the core
reset's edge (section 10.1) and the identification of release 2.1's base
layers. The function has a precise ring stop and a resume over the ring
(section 5.3), so that field devices can stop a running applet to
reconfigure the device or read its state and then continue it, and a chip
identification register (section 6.1), so that a host, a tester or a field
device can tell the releases apart. Spare gates and flip-flops are spread
over the core (section 14.5), so that a fix found after the base layers are
made can be made in metal and vias alone. The spares and the identification
register's cells are placed by the flow from the RTL.

A release is defined by its row in the README's release table, which gives
its commit and the verdict of its sign-off, and its layout is rebuilt from
that commit. The releases differ as the following table gives.

=======  ============  =============================================  ==================================
Release  Commit        Function against the one before                Layout
=======  ============  =============================================  ==================================
1.0      ``a3a3839``   First release                                  From RTL
1.1      ``d21a547``   None. Timed with the kit's standard-cell       From RTL
                       Liberty of revision 0.1.4
1.2      ``00562e6``   Precise ring stop and resume                   Functional ECO on the routed
                                                                      release 1.1 database
1.3      ``22c16a5``   ``CHIP_ID`` (0x4A46_0300), spare cells and a   ECO on the routed release 1.2
                       setup repair                                   database
2.0      ``be35189``   ``CHIP_ID`` reads 0x4A46_0400 (section 6.1),   From RTL, with the spares and the
                       and the register banks are clocked through     identification cells placed by
                       clock gates (section 13.1)                     the flow
2.1      ``fd3d2e8``   ``CHIP_ID`` reads 0x4A46_0500, a core reset    From RTL
                       releases the external SRAM's data with its
                       strobes (section 10.1), and ``scan_en`` is
                       timed in its window (section 12.3)
=======  ============  =============================================  ==================================

Releases 1.1 and 1.2 read 0 at the offset of ``CHIP_ID`` (section 6.1),
and release 1.1 also differs in the stop, as section 5.3.10 states. The
outline is the same in every release.

The RTL units are listed in the following table, one module per file under
``rtl/``.

=======================  =====================================================
Module                   Function
=======================  =====================================================
``jfe_chip``             Pad ring, supply pads and ``jfe_core``
``jfe_core``             Core top, the units below and the eight macro
                         wrappers
``jfe_clock_reset``      Clock multiplexers, shift stagger, macro clock gate,
                         reset synchronizers
``jfe_fetch_queue``      Applet fetch, 20-byte queue, predecode
``jfe_fold_decoder``     Bytecode classes, folding, slot mapping, trap request
``jfe_stack_cache``      Register cache over the Java stack, spill and fill
                         engine, native stack port
``jfe_trap_unit``        Handler table lookup, redirect, trap registers
``jfe_native_fetch``     IF stage over the two native code banks
``jfe_decode``           ID stage and operand selection
``jfe_regfile``          31 x 32 register file with write-through
``jfe_execute``          ALU, shifter, branch resolution, bypass
``jfe_memory_stage``     Load and store unit, address decode, control
                         registers, arbitration
``jfe_chip_id``          Identification word of ``CHIP_ID`` from kit tie
                         cells
``jfe_xsram_ctrl``       16-bit port to the external SRAM
``jfe_ring_node``        Ring receiver and transmitter (ring clock)
``jfe_ring_agent``       Ring accesses in the core clock domain
``jfe_mbist``            March BIST engine on the macros' BIST ports
``jfe_sram_1024x32``     Wrapper of the 1024 x 32 macro
``jfe_sram_512x32``      Wrapper of the 512 x 32 macro
``jfe_sram_256x16``      Wrapper of the 256 x 16 macro
``jfe_pad_in``           Input pad wrapper
``jfe_pad_out``          Output pad wrapper
``jfe_pad_bidir``        Bidirectional pad wrapper
``jfe_clock_gate``       Clock gate wrapper with a test enable
``jfe_clock_mux``        Clock multiplexer wrapper
``jfe_clock_delay``      Delay line of delay cells
``jfe_sync``             Two-flop synchronizer
``jfe_reset_sync``       Reset synchronizer with test-mode bypass
=======================  =====================================================

The only sizing parameter is ``STACK_CACHE_DEPTH`` on ``jfe_chip`` and
``jfe_core``, 15 by default. The default is the depth whose synthesized cell
count lies nearest the planned 32,000 cells (``runs/depth_selection.rst``).
Every value from 8 to 24 is supported, and the testbench also runs at depths
8, 13, 16 and 24 (section 18.2). The slot-to-register mapping uses
wrap-around index arithmetic, never a power-of-two mask.

2 Pipeline
==========

2.1 Stages
----------

Java mode has two front-end stages ahead of the shared pipeline. The fetch
queue (FQ) reads one word a cycle from the two applet banks in turn while it
has room, and enqueues its four bytes with their predecoded class, length and
stack delta. It drops its bytes and the words in flight on a redirect and
whenever Java mode ends. The fold decoder
(FD) sees an 8-byte window at the head of the queue. In one cycle it classes
the bytecodes, folds up to four of them into one micro-op, maps the stack slots
to cache registers and updates the top of stack. Native mode uses the IF stage
instead. Micro-ops and native instructions then share ID, EX, MEM and WB.

The stages are listed in the following table.

=======  ===================================================================
Stage    Work done
=======  ===================================================================
FQ       Applet bank read (two cycles from request to registered word),
         predecode, 20-byte queue
FD       Classes, fold, slot mapping, top of stack, trap request
IF       Native code read, registered beside the macros
ID       Register file or stack cache read (write-through from WB), operand
         selection
EX       ALU, shifter, branch resolution, bypass from EX/MEM and MEM/WB
MEM      Data memory, stack unit, applet store, handler table, external SRAM
         and control registers
WB       Register file write, or stack cache write by the write-back rule
=======  ===================================================================

Operands are named by 10-bit ids. Native register ``x`` has the id
``{1'b0, 4'b0, x}`` and Java stack slot ``s`` has the id ``{1'b1, s}``. The
bypass compares whole ids, and ``x0`` reads 0 and is never bypassed.

2.2 Cycle-by-cycle view
-----------------------

The following table shows four folded groups G1 to G4 that hit in the stack
cache, issued back to back. Each group is one micro-op.

=====  ====  ====  ====  ====  ====
Cycle  FD    ID    EX    MEM   WB
=====  ====  ====  ====  ====  ====
1      G1
2      G2    G1
3      G3    G2    G1
4      G4    G3    G2    G1
5            G4    G3    G2    G1
6                  G4    G3    G2
=====  ====  ====  ====  ====  ====

G4 can read the result of G1 in cycle 5 because the cache read ports write
through from WB. G3 gets the result of G1 from the MEM/WB bypass and G2 from
the EX/MEM bypass. No dependence between micro-ops stalls the pipeline, except
a use directly behind a load, which stalls one cycle because the read data is
registered beside the macro at the MEM/WB edge.

A conditional branch or ``goto`` is resolved in EX. FD issues the branch
micro-op and then issues nothing until EX has resolved it, so no stack change
is made on a wrong path. The following table shows a branch B issued by FD in
cycle 1.

=====  =====================================  ====  ==========
Cycle  FD                                     ID    EX
=====  =====================================  ====  ==========
1      B issued
2      Waits                                  B
3      Waits                                        B resolved
4      Next group (not taken) or queue
       refill request (taken)
8      First group at a taken target
=====  =====================================  ====  ==========

When the branch is taken, the queue is flushed at the end of cycle 3 and
refilled from the target, one word a cycle, each word two cycles after its
request. Every group waits for a full 8-byte window, so at a word-aligned
target the first group issues in cycle 8. Native
branches and jumps also resolve in EX and flush the two instructions behind
them.

2.3 Fetch bandwidth
-------------------

The queue gains four bytes a cycle. A group of at most four bytes therefore
issues every cycle, while a longer group needs more than one cycle of fetch.
A 7-byte group such as ``iload 4; bipush 10; iadd; istore 5`` issues at 4/7
of a micro-op per cycle once the queue has drained. The figure
``uops_per_cycle`` is measured over groups of at most four bytes only (see
section 17).

The queue holds 20 bytes, enough for the 8-byte window that FD waits for and
the three words that can be in flight from the applet banks. It requests a
word whenever the bytes it holds, the words in flight and the next word, less
the bytes FD consumes in that cycle, fit in 20 bytes, so the request
continues one word a cycle behind long groups. A 16-byte queue pauses the
request behind them, and 7-byte groups then issue at 0.5 instead of 4/7. The
workload run measures 64 micro-ops in 108 issue cycles (0.59) over its 7-byte
groups.

3 Folding
=========

3.1 Classes
-----------

The fold decoder classes bytecodes after the classification of foldable
bytecodes in "The JAFARDD processor: a Java architecture based on a Folding
Algorithm, with reservation stations, dynamic translation, and dual
processing", Section 5.3.1. Bytecodes that produce a stack operand, bytecodes
that operate on stack operands and bytecodes that consume one into a local
variable form the foldable categories there, and the other bytecodes are
unfoldable. Here a branch counts as an operator that consumes its operands.
The fetch queue predecodes each byte's class, length and stack delta as it is
enqueued. The classes are given in the following table.

=====  ===================  ========================================  ==============================
Class  Meaning              Bytecodes                                 Opcodes
=====  ===================  ========================================  ==============================
P      Producer             ``aconst_null``, ``iconst_m1`` to         0x01 to 0x08, 0x10, 0x11
                            ``iconst_5``, ``bipush``, ``sipush``
P      Producer (local in   ``iload``, ``aload`` and their ``_0`` to  0x15, 0x19, 0x1A to 0x1D, 0x2A
       the window)          ``_3`` forms                              to 0x2D
O      Operator, two        ``iadd``, ``isub``, ``ishl``, ``ishr``,   0x60, 0x64, 0x78, 0x7A, 0x7C,
       operands             ``iushr``, ``iand``, ``ior``, ``ixor``    0x7E, 0x80, 0x82
O      Operator, one        ``ineg``                                  0x74
       operand
B      Branch, one operand  ``ifeq`` to ``ifle``, ``ifnull``,         0x99 to 0x9E, 0xC6, 0xC7
                            ``ifnonnull``
B      Branch, two          ``if_icmpeq`` to ``if_icmple``,           0x9F to 0xA6
       operands             ``if_acmpeq``, ``if_acmpne``
C      Consumer (local in   ``istore``, ``astore`` and their ``_0``   0x36, 0x3A, 0x3B to 0x3E, 0x4B
       the window)          to ``_3`` forms                           to 0x4E
S      Single               ``nop``, ``goto``, ``iinc``               0x00, 0xA7, 0x84
S      Stack                ``pop``, ``pop2``, ``dup``, ``dup_x1``,   0x57 to 0x5F
                            ``dup_x2``, ``dup2``, ``dup2_x1``,
                            ``dup2_x2``, ``swap``
T      Trap                 Every other opcode
=====  ===================  ========================================  ==============================

3.2 Fold patterns
-----------------

FD folds up to four contiguous bytecodes inside its 8-byte window into one
three-operand micro-op. The patterns are tried from the longest, and the
following table lists them with an example each.

=========  ===============================  ===========================================
Pattern    Example                          Micro-op
=========  ===============================  ===========================================
P P O C    ``iload_1 iload_2 iadd           ALU add of local 1 and local 2 into local 3
           istore_3``
P P O      ``iload_1 iconst_1 isub``        ALU sub into a new top slot
P P B      ``iload_1 iload_2 if_icmplt``    Branch on local 1 < local 2
P O C      ``iload_1 iadd istore_2``        ALU add of the top slot and local 1 into
                                            local 2, one slot popped
P O        ``bipush 10 iand``               ALU and of the top slot and 10 into the top
                                            slot
P B        ``iload_1 ifeq``                 Branch on local 1 = 0
O C        ``iadd istore_3``                ALU add of the two top slots into local 3
P C        ``iload_1 istore_2``             ALU pass of local 1 into local 2
Single     ``iadd``, ``goto``, ``iinc 1     One micro-op
           5``
Stack      ``dup_x1``                       One pass micro-op a cycle
=========  ===============================  ===========================================

The folding rules are as follows.

- An immediate producer (``iconst``, ``bipush``, ``sipush``,
  ``aconst_null``) enters as the immediate operand, a local as a stack slot
  read through a cache read port.
- A pattern is taken only if its micro-op needs at most one immediate, since
  the micro-op carries one. A constant producer needs it, and so do ``ineg``
  (a subtraction from 0) and a one-operand branch (a compare against 0). Two
  constant producers are therefore never folded together, and ``ineg`` and a
  one-operand branch fold behind a local producer only.
- FD forms a group only when all 8 bytes of its window are in the queue, so
  the longest pattern is always seen and the grouping does not depend on
  fetch timing. A group never extends past a bytecode that traps.
- Local producers and consumers are classed against the window as it stands
  in the cycle the group issues. FD forms the group again in every cycle in
  which it stalls, so after a spill a local access whose slot has left the
  window becomes a single.
- A local load or store folds only when its slot lies in the window. A load
  outside it is issued alone as a ``UOP_LOAD`` micro-op, which reads the slot
  through the memory stage and the stack unit. A store outside it is issued
  alone as a pass micro-op with the local's slot as its destination, and its
  write-back goes to the stack memory by the write-back rule (section 4.2).
  ``UOP_STORE`` is defined in the micro-op format but not issued.
- An ``iinc`` whose local slot s = ``JLV`` + index lies in
  ``[JSP - (STACK_CACHE_DEPTH - 4), JSP)`` is one ALU micro-op. These are the
  slots that the background fill always brings into the window (section 4.4).
  When s is below ``bottom``, FD waits and asks for the fill on demand, as for
  a group's operands, and the cycles count in ``CNT_STACK_STALLS``. Every
  other ``iinc`` traps, also one whose local happens to be cached. Whether an
  ``iinc`` traps therefore depends on ``JSP``, ``JLV`` and the index alone,
  never on the window.
- ``pop`` and ``pop2`` issue a ``UOP_NOP`` micro-op that moves the top of
  stack. The other stack bytecodes expand into pass micro-ops, one a cycle,
  which move one slot each. ``dup`` takes 1, ``dup2`` 2, ``dup_x1`` and
  ``swap`` 3, ``dup_x2`` 4, ``dup2_x1`` 5 and ``dup2_x2`` 6 micro-ops.
  ``swap`` uses the slot above the top as its temporary. The bytecode is
  counted with its last micro-op.

Bytecode ``a`` of the applet store is byte lane ``a mod 4`` of word
``a / 4``, little-endian, as a native byte load at 0x3000_0000 + ``a`` reads
it. Multi-byte operands of a bytecode are big-endian, as in the Java virtual
machine.

3.3 Micro-op format
-------------------

The micro-op (``uop_t`` in ``rtl/jfe_pkg.sv``) is registered at the FD/ID
boundary. Its fields are given in the following table, from the most
significant.

==============  ====  =======================================================
Field           Bits  Content
==============  ====  =======================================================
``kind``        3     ``UOP_NOP``, ``UOP_ALU``, ``UOP_BRANCH``, ``UOP_GOTO``,
                      ``UOP_LOAD``, ``UOP_STORE``
``alu_op``      4     ``ALU_ADD`` to ``ALU_SLTU``, ``ALU_PASS`` (returns
                      operand 2)
``cond``        3     ``COND_EQ`` to ``COND_LE``, operand 1 against operand 2
``src1``        16    ``use_imm`` (1), ``id`` (10), cache register ``index``
                      (5)
``src2``        16    As ``src1``
``imm``         32    Immediate, or the Java stack byte address of a load or
                      store
``dst_valid``   1     The micro-op writes a stack slot
``dst_slot``    9     Destination slot
``pc``          13    Bytecode address of the first bytecode of the group
``target``      13    Branch target
``next_pc``     13    Bytecode address after the group
``bytecodes``   3     Bytecodes covered, 1 to 4
==============  ====  =======================================================

The micro-op is 126 bits wide. A store micro-op writes operand 1.

3.4 Bytecodes in hardware and bytecodes that trap
-------------------------------------------------

The following bytecodes are executed in hardware: ``nop``, ``aconst_null``,
``iconst_m1`` to ``iconst_5``, ``bipush``, ``sipush``, ``iload``, ``aload``,
``istore``, ``astore`` with their ``_0`` to ``_3`` forms, ``iadd``,
``isub``, ``iand``, ``ior``, ``ixor``, ``ishl``, ``ishr``, ``iushr``,
``ineg``, ``iinc`` (within ``STACK_CACHE_DEPTH`` - 4 slots below the top,
section 3.2), ``pop``, ``pop2``, ``dup``, ``dup_x1``, ``dup_x2``,
``dup2``, ``dup2_x1``, ``dup2_x2``, ``swap``, ``ifeq`` to ``ifle``,
``if_icmpeq`` to ``if_icmple``, ``if_acmpeq``, ``if_acmpne``, ``ifnull``,
``ifnonnull`` and ``goto``.

Every other opcode traps to its handler. Among them are the invoke and return
bytecodes, ``getstatic`` and the other field accesses, ``imul``, ``idiv``,
``irem``, the long, float and double bytecodes, the conversions, the array
bytecodes, ``ldc``, ``wide``, ``tableswitch``, ``lookupswitch``,
``goto_w``, ``jsr``, ``athrow`` and ``new``.

4 Stack cache
=============

4.1 Window
----------

The stack cache holds ``STACK_CACHE_DEPTH`` registers of 32 bits over the
Java stack. The cached window is the slots from ``bottom`` up to ``JSP - 1``,
with ``JSP - bottom <= STACK_CACHE_DEPTH``. The registers form a ring, and
consecutive slots lie in consecutive registers, with wrap-around from the last
register to the first. Slot ``s`` lives in register
``(s + k) mod STACK_CACHE_DEPTH``. The offset ``k`` changes only when a write
to ``JSP`` has spilled the whole window, and the new bottom then takes the
register that the old ``JSP`` would have taken. Each register carries a tag
holding the number of the slot it holds.
Locals are Java stack slots from ``JLV`` upward, so a local access hits when
its slot lies in the window. Slots below ``bottom`` are in the stack memory
(``u_stack``, 512 x 32).

The cache has two read ports for ID, one write port for WB and one read port
for the spill engine. Both ID read ports and the spill read port write
through from the WB port.

4.2 Write-back rule
-------------------

Slots ``s`` and ``s + STACK_CACHE_DEPTH`` share a register, so every
write-back carries its slot number and is matched against every register's
tag. A write-back of slot ``s`` in WB is written as the following table
states.

=========================================  ==================================
Condition                                  Written to
=========================================  ==================================
A register's tag equals ``s``              That register
``s < bottom`` (the slot was spilled       The stack memory
while the write was in flight, or is a
local below the window)
The micro-op is a local store whose slot   The stack memory
lies at or above the top of stack that
its group leaves (the new ``JSP``)
None of these                              Nowhere (the slot was popped and
                                           its register reassigned)
=========================================  ==================================

The first rule and one of the next two can both apply. The register is
written whenever its tag matches, also for a slot below ``bottom``. A popped
or spilled slot keeps its register and tag until the register is assigned to
another slot, or until a write to ``JSP`` clears every tag. A micro-op in ID
that pops a slot, or reads a slot spilled under it, therefore still reads the
latest value, even when the group before it has already moved the top of
stack (section 4.6). The third rule follows a flag that FD sets for each
micro-op, not the slot number, so that a popped temporary at the same slot
never reaches the stack memory. FD forms the flag in the cycle after the
issue, from the FD/ID register and the new ``JSP``. The flags wait in a
queue in issue order, one for each micro-op that writes a slot, and a
``JAVA_ENTER`` empties the queue.

4.3 Spill on demand
-------------------

A group whose pushes would take the window, with the fills in flight
counted, beyond ``STACK_CACHE_DEPTH`` stalls FD for one cycle per entry to be
spilled. Each spill writes the register of slot ``bottom`` to the stack
memory and increments ``bottom``.
The spill read port writes through from WB, so a spill never waits for a
write in flight. It waits only while fills are in flight or a write-back below
the window takes the stack memory port.

4.4 Fill
--------

The fill engine reads the slot below ``bottom`` from the stack memory and
writes it into the register below the window three cycles later, when
``bottom`` is decremented. Up to three fills are in flight, one started a
cycle. The engine fills in the background, without stalling FD, while fewer
than ``STACK_CACHE_DEPTH - 4`` slots are cached or being filled, ``bottom``
is above 0 and no stack unit access waits, in Java mode, in native mode and
while the core is stopped. It fills on demand, with FD stalled, when a group
pops more slots than the window holds. A spill waits until no fill is in
flight. The hazard rules in the following table keep a fill from overwriting
a value that the pipeline still needs.

=========================================  ==================================
Situation                                  Rule
=========================================  ==================================
A write in ID, EX, MEM or WB carries       No fill of slot ``t`` starts
slot ``t``
The micro-op in ID reads the register's    The register is not refilled
current slot
An in-flight micro-op writes the           The register is not refilled
register's current slot
=========================================  ==================================

A fill keeps ``bottom`` until it lands, so FD still treats the slot as
outside the window. This is safe because a micro-op issued in or after the
cycle in which a fill starts reaches WB at least four cycles later, after the
fill has landed, and its write-back then finds the slot inside the window. A
micro-op issued earlier is in flight when the fill would start and blocks it
by the first rule above. A stack unit access waits until no fill is in
flight.

The stack memory has one port. In each cycle it serves, in this order, a
write-back below the window, a spill, a fill and an access through the stack
unit port. The stack unit reads and writes the stack memory only while its
access is in MEM, never at the EX/MEM edge as the data memory is addressed.
A write-back below the window therefore reaches the stack memory ahead of a
younger ``UOP_LOAD`` of the same slot.

4.5 Native access and handler access
------------------------------------

The stack unit owns the Java stack region at 0x2000_0000. A native load or
store of slot ``s`` is served by the cache when ``s`` lies in
``[bottom, JSP)`` and by the stack memory otherwise, so each slot has exactly
one valid copy. A handler changes the Java stack only through the control
registers in the following table. A slot written above the window by plain
stores would enter the window later in a register that was never filled.

==================  =========================================================
Register            Effect
==================  =========================================================
``STACK_PUSH``      A write pushes the data (``JSP`` + 1), spilling the
                    bottom slot first if the window is full.
``STACK_POP``       A read returns the top slot and pops it (``JSP`` - 1),
                    filling first if the window is empty. With ``JSP`` = 0 it
                    returns 0 and pops nothing.
``STACK_TOP``       A read returns the top slot, a write replaces it, filling
                    first if the window is empty. With ``JSP`` = 0 a read
                    returns 0 and a write is ignored.
``JSP``             A write spills the whole window, then sets ``JSP`` and
                    ``bottom`` to the data, leaving the window empty. The
                    background fill then refills it.
``JLV``             A write sets the slot of local 0.
==================  =========================================================

A read of ``STACK_PUSH`` returns 0 and a write to ``STACK_POP`` is
ignored. FD owns the window while Java mode is on, and native code does not
run then, so only the ring can reach these registers. A ring access to
``STACK_PUSH``, ``STACK_POP`` or ``STACK_TOP``, or a ring write to ``JSP`` or
``JLV``, then completes at once without effect, and such a read returns 0.
The stack unit serves one access at a time and holds the memory stage until
it is done.

4.6 Protocol models
-------------------

The window, the spill and fill engine, the pipeline's write-back and the
native stack access form an ordering protocol, which two Murphi models in
``model/murphi`` check (``make model``, with rumur).
The message model (``stack_messages.m``) lets FD, the micro-ops in flight,
the spill and fill engine, the stack memory behind a two-entry request queue
and the native stack requests interleave freely, and treats a message that
the stack unit does not expect as an error. It has a depth of 2, three slots,
one local, two values and up to three micro-ops in flight. The pipeline model
(``stack_pipeline.m``) fires one rule per clock cycle, with FD, the ID, EX,
MEM and WB registers, the tagged registers, the engine and the stack memory
port, and only the stalls and bypasses of this specification. It has a depth
of 2, five slots, two locals and two values. Both keep a shadow of the Java
stack in program order and check ownership (each slot has exactly one valid
copy), data (every read returns the last write in program order), order and
deadlock.

Each rule of sections 4.2 and 4.4 is a constant in the models. Setting it to 0
selects the rule it replaces, and ``make model`` requires a counterexample
from every such variant. The models found the faults in the following table in
earlier forms of the rules. The fixes are the rules of sections 3.2, 4.2 and
4.4.

=====================================  ==========================================  ========================================
Case                                   Failing case                                Rule taken
=====================================  ==========================================  ========================================
Write-back of a slot spilled under a   A micro-op held in ID reads local 1 while   A write-back below the window also
reader                                 local 1 is spilled and its write-back goes  writes the register whose tag still
                                       to the stack memory only, so the register   equals its slot (section 4.2)
                                       keeps the old value
Local store outside the window         A store issued as a memory micro-op has no  A store outside the window is issued
against a fill                         destination slot, so a fill of its slot     with its slot as destination, so the
                                       starts and lands the old value              fill hazard rule covers it (section 3.2)
Order at the stack memory port         A younger store through the stack unit      Write-back below the window first, stack
                                       reaches the stack memory before an older    unit access only in MEM (section 4.4)
                                       write-back of the same slot
Fill against a store in flight         A store to a slot whose fill has read the   Covered by the issue-to-WB distance of
                                       memory but not landed is overwritten by     four cycles against the three-cycle fill
                                       the landing fill                            (section 4.4)
=====================================  ==========================================  ========================================

The models also confirm the slot tags and the write-back rule (DR-02), the
fill guard on registers in use (R2-2), the branch stall (R2-3) and the
spill of the whole window on a write to ``JSP`` (DR-04). With every fill
disabled the pipeline model reports a deadlock, which shows that its progress
check can fail. Where the specification was silent, the models took the
decisions in the following table, which this specification adopts.

=====================================  ======================================================
Topic                                  Decision
=====================================  ======================================================
Branch                                 FD issues again in the cycle after the branch resolves
                                       in EX
ID held                                ID reads the ports again in every cycle it is held,
                                       and the last cycle counts
EX held                                EX keeps the bypassed operands of every cycle it is
                                       held, so a producer that leaves WB meanwhile is not
                                       lost
Write to ``JSP``                       Spills the whole window, then sets ``bottom`` and
                                       ``JSP`` to the data
Native stack requests                  Served one at a time, only while no fill is in flight
Ring access in MEM                     Holds the memory stage for any number of cycles
=====================================  ======================================================

The message model leaves out cycle timing, two-operand micro-ops, folded
groups, branch targets, ring accesses, traps other than the change of mode,
counters and reset. The pipeline model leaves out native mode and native stack
access, trap entry and ``JAVA_ENTER``, the stack bytecodes, folded groups
other than P O, the native register file, fetch timing and depths above 2. It
runs with a one-cycle fill latency and again with three cycles and up to three
fills in flight (run ``latency_3``). In both models a fill decrements
``bottom`` when it starts, while this design keeps ``bottom`` until the fill
lands, so the fill against a store in flight rests on the argument of section
4.4 and on the testbench case ``proto_fill_store_in_flight``, not on the
models. Every counterexample of the models is a testbench case, listed in
section 18.3.

The stop of section 5.3 neither reads nor writes ``JSP``, the slot tags, the
write-back flags or the spill and fill engine. It withholds FD's issue, which
the pipeline model already allows in any cycle, so the models are not
changed for it. They leave out the stop request, the native instruction held
in ID and the resume (section 5.3.8).

5 Traps
=======

5.1 Handler table
-----------------

The handler table (``u_handler``, 256 x 16) holds one entry per opcode. Entry
``i`` holds the byte address of the handler for opcode ``i`` in native code.
Native code reads it at 0x3800_0000 + 4 x ``i``, with bits 31:16 reading 0.
The ring loads it. A trap has priority over a ring access and a native load
at the table's port, and those wait.

5.2 Trap path
-------------

A complex bytecode reaches the first instruction of its handler in at most
seven cycles by the specification, and in five cycles in this design
(``TRAP_CYCLES`` reads 5 in the workload run). The two SRAM reads on the path
are the handler table read and the native code read. FD raises the trap only
when all 8 bytes of its window are in the queue, as for a group, and never
while it waits for a branch to resolve. The following table gives the path
cycle by cycle.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
1      FD raises the trap for the complex bytecode at its head, stops
       issuing and Java mode ends. The opcode goes to the handler table as
       its address, and the trap has priority at the table's port.
       ``TRAP_PC``, ``TRAP_BYTES`` and ``TRAP_NEXT_PC`` are set.
2      Handler table read
3      The entry, registered beside the macro, redirects native fetch. The
       entry goes to the native code banks as their address.
4      Native code read
5      The instruction, registered beside its bank, is in ID
=====  ======================================================================

A micro-op still in the FD/ID register when the trap is raised goes to ID
ahead of the handler, and every micro-op issued before the trap drains
through EX, MEM and WB ahead of the handler's first instruction.
``TRAP_CYCLES`` holds the count of the last trap, from cycle 1 to cycle 5
inclusive. Cycles in which the bytecode waits at the head of FD for a full
window or for a branch to resolve come before cycle 1 and are not counted.
The fetch queue drops its bytes when Java mode ends. The handler returns by a store to ``JAVA_ENTER``,
usually of ``TRAP_NEXT_PC``. Java mode resumes when that store leaves MEM,
and the younger instructions behind it are flushed.

A stop also ends Java mode. In Java mode only the ring can stop the core.
FD raises a trap only while RUN is set and no stop is pending, and a trap that FD has already
raised completes its entry before the stop takes effect, so a stop never cuts
the trap path short. The stop and the resume are specified in section 5.3.

5.3 Stop and resume
-------------------

5.3.1 Stop point
~~~~~~~~~~~~~~~~

Every stop of the core is precise. It takes effect at a boundary, between
two native instructions or, in Java mode, between two bytecodes. Every native
instruction and every micro-op group older than the boundary completes, and
nothing younger leaves an effect on the register file, the stack cache,
``JSP``, ``JLV``, the slot tags, the stack memory, the data memory, the
external SRAM, the control registers or the counters (``CNT_CYCLES`` and the
counters of section 5.3.7 excepted). The first instruction or bytecode behind
the boundary is the stop point. ``STOP_PC`` holds its native PC or Java PC,
``CORE_STATUS`` holds its mode, and a resume over the ring restarts the core
there.

A stack bytecode that expands into pass micro-ops (``dup``, ``dup2``,
``dup_x1``, ``dup_x2``, ``dup2_x1``, ``dup2_x2`` and ``swap``, section 3.2)
is one unit. Once FD has issued its first pass micro-op, it issues the rest
before the stop takes effect. A trap that FD has raised completes its entry,
and the stop point is then the handler's first instruction, in native mode.

5.3.2 Ring stop
~~~~~~~~~~~~~~~

A ring write of 0 to RUN while the core runs does not flush. When the write
leaves MEM it sets the stop request (``CORE_STATUS`` bit 4) and goes on to WB
and its acknowledge like any other control register write. In the following,
edge S is the clock edge at which the write leaves MEM, so cycle S + 1 is the
first cycle with the request set. While the request is set, the pipeline
works as follows.

- FD issues no new group and raises no trap. Inside a stack bytecode it goes
  on issuing the remaining pass micro-ops. FD issues and raises a trap only
  while RUN is set and, outside a stack bytecode, no stop is requested.
- A native instruction in ID is held there and does not enter EX. A micro-op
  in ID goes on into EX.
- Everything in EX, MEM and WB completes. Its redirects (branch, jump, trap
  entry and ``JAVA_ENTER``) act as usual, and so do the trap lookup and the
  handler fetch.
- Native fetch and the fetch queue go on reading, which has no effect. The
  background fill and the stack memory port work as usual.

The stop takes effect at the end of the first cycle, from S + 1 on, in which
every condition in the following table holds. That cycle is called cycle E,
and the drain takes D = E - S cycles, at least 1. Each condition is read from
a register, so the decision needs no signal from the datapath.

==================================================  ==========================================
Condition                                           Register
==================================================  ==========================================
No micro-op in ID                                   FD/ID register valid bit
EX is empty                                         ID/EX register valid bit
MEM is empty                                        EX/MEM register valid bit
FD is not inside a stack bytecode                   FD step counter
No handler lookup is in progress                    Trap unit state
In native mode, an instruction is in ID             Java mode register, native fetch's fetch
                                                    and hold valid bits
==================================================  ==========================================

WB need not be empty, because its write is made at the end of cycle E as in
any other cycle. At the end of cycle E, RUN clears, ``CORE_STATUS`` bit 2
(halted) is set, the stop request clears, the stop point is recorded and
marked valid (bit 5) and native fetch stops, dropping the instruction held in
ID. Java mode ends one cycle later, and the fetch queue drops its bytes. In
that cycle FD neither issues nor raises a trap, because RUN is already clear.

In native mode the stop waits until an instruction is in ID, also after a
start, a trap redirect or a branch or jump redirect, so the stop point is
never an address whose read is still in flight. The stop point is taken as
given in the following table.

=================================  =====================================  =========================
Mode in cycle E                    ``STOP_PC``                            ``CORE_STATUS`` bit 6
=================================  =====================================  =========================
Java                               The bytecode address at the head of    1
                                   FD (the fetch queue's head address),
                                   which ``JPC`` also takes one cycle
                                   later
Native                             The address of the instruction in ID   0
                                   (native fetch's fetch or hold
                                   register)
=================================  =====================================  =========================

The following table shows a stop in Java mode with groups G1 to G5 issued
back to back. The ring write W entered MEM ahead of G2 and spends cycles
S - 1 and S there, so ID and EX hold in cycle S - 1 and move on at edge S.

=====  ============  ====  ====  =====  =====  =======  ===
Cycle  FD            ID    EX    MEM    WB     Request  RUN
=====  ============  ====  ====  =====  =====  =======  ===
S      G4 issued     G3    G2    W             0        1
S + 1  G5 not        G4    G3    G2     W      1        1
       issued
S + 2                      G4    G3     G2     1        1
S + 3                            G4     G3     1        1
S + 4                                   G4     1        1
S + 5                                                   0
=====  ============  ====  ====  =====  =====  =======  ===

Cycle S + 4 is cycle E. ``STOP_PC`` holds the address of G5's first bytecode,
and the resume issues G5 as the next group.

5.3.3 Stop in each state
~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives cycle E for the youngest work that is older than
the boundary, by the stage it holds in cycle S + 1. The figures assume that
every access spends one cycle in MEM and, in native mode, that an instruction
is in ID by then. A slow access adds its further cycles in MEM (section
5.3.4).

=================================  ===================================  =======  ==============================
State in cycle S + 1               Outcome                              Cycle E  Stop point
=================================  ===================================  =======  ==============================
Nothing in ID, EX or MEM (the      Completes in WB                      S + 1    Next bytecode or native
youngest group in WB, or none)                                                   instruction
Youngest group or instruction in   Leaves MEM at the end of S + 1       S + 2    As above
MEM
Youngest in EX                     MEM in S + 2                         S + 3    As above
Youngest micro-op in ID            EX in S + 2, MEM in S + 3            S + 4    As above
Group formed in FD, not yet        Not issued                           As for   The group's first bytecode
issued                                                                  older
                                                                        work
Native instruction in ID           Held, never enters EX                As for   That instruction
                                                                        older
                                                                        work
=================================  ===================================  =======  ==============================

A stack bytecode of n pass micro-ops whose k-th micro-op FD issued in
cycle S issues the others in cycles S + 1 to S + n - k, when ID takes one a
cycle, and the last of them reaches MEM in cycle S + n - k + 3. Cycle E is
therefore S + n - k + 4. The following table gives D = E - S. Where k = n
the bytecode is complete, and the stop is that of a micro-op in ID. The stop
point is the bytecode after the stack bytecode, which is counted in
``CNT_BYTECODES`` with its last micro-op.

=====================  ========  ==================  ==========  ===========  ===========
Pass micro-ops issued  ``dup2``  ``dup_x1``,         ``dup_x2``  ``dup2_x1``  ``dup2_x2``
by cycle S (k)         (n = 2)   ``swap`` (n = 3)    (n = 4)     (n = 5)      (n = 6)
=====================  ========  ==================  ==========  ===========  ===========
1                      5         6                   7           8            9
2                      4         5                   6           7            8
3                                4                   5           6            7
4                                                    4           5            6
5                                                                4            5
=====================  ========  ==================  ==========  ===========  ===========

``dup`` has a single pass micro-op, and ``pop`` and ``pop2`` a single
``UOP_NOP``, so they are never cut. The pass micro-ops need no spill or fill
after the first, so FD issues them whenever ID takes them.

The trap path of section 5.2 meets the stop as the following table states,
by the trap cycle that is cycle S + 1. The older micro-ops drain meanwhile,
and a slow one among them delays cycle E until it has left MEM.

=========================  ================================================  =========  =============================
Cycle S + 1                Outcome                                           Cycle E    Stop point
=========================  ================================================  =========  =============================
Trap cycle 1               FD raises no trap. ``TRAP_PC``, ``TRAP_BYTES``,   As for     The complex bytecode, in
                           ``TRAP_NEXT_PC`` and ``CNT_TRAPS`` are            older      Java mode
                           unchanged.                                        work
Trap cycle 2, 3, 4 or 5    The entry completes. The handler's first          Trap       The handler's first
                           instruction reaches ID in cycle 5 and is held     cycle 5    instruction, in native mode
                           there. ``TRAP_CYCLES`` records 5.
The cycle after trap       The handler's first instruction entered EX at     As for     The handler's next
cycle 5                    the end of cycle 5 and completes                  older      instruction
                                                                             work
=========================  ================================================  =========  =============================

The following table shows the trap path when cycle S + 1 is trap cycle 2.

=====  ===================================  ===============================  ===================  =======  ===
Cycle  FD and trap unit                     Native fetch                     ID                   Request  RUN
=====  ===================================  ===============================  ===================  =======  ===
1      Trap raised, Java mode ends,         Idle                             Older micro-ops      0        1
       table addressed
2      Handler table read                   Idle                             Older micro-ops      1        1
3      Entry registered, redirect           Handler address to the banks                          1        1
4      Idle                                 Code bank read                                        1        1
5      Idle                                 Instruction registered           Handler's first,     1        1
                                                                             held
6                                           Stopped                                               0        0
=====  ===================================  ===============================  ===================  =======  ===

Cycle 5 is cycle E, and the trap takes its five cycles as without the stop.
The other states of the pipeline meet the stop as the following table gives.

============================================  =============================================================
State in cycle S + 1                          Outcome
============================================  =============================================================
FD waiting for a Java branch or ``goto``      The branch resolves in EX. A taken branch redirects the fetch
in ID or EX                                   queue, which then holds the target at its head. Cycle E is
                                              S + 4 (branch in ID) or S + 3 (in EX), without waiting for
                                              the refill. The stop point is the target or the bytecode after
                                              the branch.
Native branch or jump in EX                   It redirects native fetch and kills the instruction in ID.
                                              The target, or the next instruction when the branch is not
                                              taken, is in ID in S + 3. Cycle E is S + 3, and that
                                              instruction is the stop point.
Spill on demand for a group in FD             FD stops asking for room. The spills made stay made, and the
                                              group is not issued. The stop point is the group's first
                                              bytecode.
Fill on demand for a group in FD              FD stops asking for the fill. Fills in flight land three
                                              cycles after their start, before or after cycle E. The stop
                                              point is the group's first bytecode.
Background fill or write-back below the       Goes on as usual and does not delay the stop
window
Stack unit access in MEM or EX (native load   Completes with every spill and fill that it needs, before
or store to the Java stack, ``STACK_PUSH``,   cycle E (section 5.3.4)
``STACK_POP``, ``STACK_TOP``, ``JSP`` write,
``UOP_LOAD``)
Native load or store to the external SRAM,    Completes with every transfer at the pins. Cycle E follows
the stack memory or a control register        its last cycle in MEM and that of the instruction in EX
waiting in MEM                                (section 5.3.4).
Trap handler instructions in EX, MEM or WB    They complete. The instruction in ID is the stop point.
``JAVA_ENTER`` store in MEM                   It leaves MEM at the end of S + 2, flushes the younger
                                              instruction in EX as always and enters Java mode. Cycle E is
                                              S + 3, in Java mode, and the stop point is the entered
                                              address. In EX the store gives cycle E = S + 4. In ID it is
                                              held, and the stop point is the store itself.
============================================  =============================================================

The program's own stop (a native store of 0 to RUN, or ``ebreak``) takes
effect when it leaves MEM, as in release 1.1, flushes the younger
instructions and records as stop point the address of the store or
``ebreak`` plus 4, in native mode. A resume therefore continues after it.
Where it meets a ring stop, the outcome is as the following table gives.
The ring write reaches the memory stage in the cycle in which the agent
offers it.

============================================  =============================================================
Case                                          Outcome
============================================  =============================================================
The program's stop waits in MEM when the      The ring write goes after it (section 6.2 of the interface
ring write reaches the memory stage           specification). The program's stop takes effect first, and
                                              the ring's write of 0 then finds the core stopped and has
                                              no effect.
The program's stop is in EX when the ring     The ring write goes first and sets the request. The store
write reaches the memory stage                or ``ebreak`` enters MEM at edge S, is older than the
                                              boundary and takes effect at the end of S + 2, so D = 2.
The program's stop completes while a ring     The program's stop takes effect and ends the drain. The
stop drains                                   request clears.
Resume after any of these                     Continues at the address of the store or ``ebreak`` plus 4,
                                              in native mode. ``CORE_STATUS`` bit 3 clears.
============================================  =============================================================

In every case the stop point is the instruction after the program's stop,
as in a run without the ring's write.

While the core is stopped, the ring's writes act as the following table
states. After any such write a resumed run is no longer the run without a
stop.

====================================  =====================================================================
Ring write while stopped              Effect
====================================  =====================================================================
``BIST_CTRL`` with 1                  BIST starts, overwrites every macro and clears ``CORE_STATUS`` bit 5,
                                      so no resume is possible until the next stop
``JPC``                               ``JPC`` takes the data. ``STOP_PC`` is unchanged, and a resume in Java
                                      mode loads ``JPC`` with ``STOP_PC`` again.
``JSP``                               Spills the whole window and sets ``JSP`` and the window's bottom
                                      (section 4.5). The stop point stays valid, and a resume continues with
                                      the written stack.
``JLV``, ``STACK_PUSH``,              Act as in native mode. The stop point stays valid.
``STACK_TOP``, ``STACK_POP`` (read)
``BOOT_PC``                           Takes the data. A start uses it, a resume does not.
``CORE_CTRL`` with RUN = 0            No effect
Any memory region                     Written. A resume runs what is there.
====================================  =====================================================================

A reset of one domain during the drain acts as the following table gives.

==================  ===============================================================================
Reset               Outcome
==================  ===============================================================================
``rst_n`` alone     The core is reset (section 10.2). The request and the stop point are cleared,
                    so the core is stopped without a valid stop point, and only a start at
                    ``BOOT_PC`` runs it again. The ring write that set the request is reported as
                    done or dropped as the interface specification's section 2.4 gives for a core
                    reset in phases P5 and P6.
``ring_rst_n``      The drain goes on and the stop takes effect with a valid stop point, which the
alone               host reads once the ring is out of reset. A ring reset in phase P1 or P2 of the
                    stop write (interface specification, section 2.4) loses the write, so the core
                    keeps running, and the host reads RUN = 1 once the ring is out of reset and
                    repeats the stop. In phase P3 the write is lost only if the agent sees ``req``
                    fall before it takes the request. A write that the agent has taken (phase P4)
                    is done completely, sets the request and stops the core, and it is reported
                    as dropped in ``RING_STATUS`` bit 1 instead of acknowledged.
==================  ===============================================================================

5.3.4 Drain bound
~~~~~~~~~~~~~~~~~

In cycle S + 1 at most two native instructions older than the boundary are
in EX and MEM, because a native instruction in ID is held. In Java mode a
micro-op in ID and the rest of a stack bytecode follow them. Each access stays in MEM for
the cycles in the following table, where DEPTH is ``STACK_CACHE_DEPTH``.
The stack unit figures include up to three fills in flight when the access
arrives, which it waits for.

=================================================  ====================================
Access in MEM                                      Cycles in MEM
=================================================  ====================================
ALU, branch, jump, data memory, native code,       1
applet store
Control register of the memory stage (offsets      2
0x000 to 0x00C, 0x040 to 0x07C), ``ebreak``
Handler table load                                 3, or 4 when a trap takes the port
External SRAM store                                3
External SRAM byte or half-word load               5
External SRAM word load                            6
Stack unit, slot in the window or a stack unit     5 to 7
control register
Stack unit read below the window (also             7 to 9
``UOP_LOAD``)
``STACK_PUSH`` with a full window                  6 to 8
``STACK_POP`` or ``STACK_TOP`` with an empty       11 at most
window
``JSP`` write                                      DEPTH + 7 at most (DEPTH spills after
                                                   three fills land)
=================================================  ====================================

The bound on D in each case is derived in the following table.

=====================================  ==========================================================  ===================
Case                                   Arithmetic                                                  D at most
=====================================  ==========================================================  ===================
Native                                 Access in MEM, then the one in EX, then one cycle:          2 x DEPTH + 15
                                       (DEPTH + 7) + (DEPTH + 7) + 1
Java                                   Three ``UOP_LOAD`` micro-ops in MEM, EX and ID, each        28
                                       issued alone (9 + 9 + 9), then one cycle (1). A stack
                                       bytecode in ID instead gives two loads (9 + 9), the
                                       micro-op in ID and five pass micro-ops (6), a load-use
                                       stall (1) and one cycle (1), which is 26
Trap entry                             4 cycles, or the Java case when the older micro-ops are     28
                                       slower
Program's stop during the drain        Ends the drain earlier                                      Below the above
=====================================  ==========================================================  ===================

A stop therefore completes within 2 x ``STACK_CACHE_DEPTH`` + 15 cycles of
edge S: 31 cycles at depth 8, 45 at the default depth of 15 and 63 at
depth 24. Two full-window ``JSP`` writes cannot in fact follow each other,
since the first empties the window, so the bound is not reached. It is an
upper bound for the testbench, not a measured figure.

No state waits on the ring access that the stop serves. The write leaves MEM
at edge S in its second cycle there, as every write to a memory-stage
control register does, and is acknowledged from WB in cycle S + 1. The
conditions of the stop read only pipeline registers, and every access older
than the boundary completes without FD, since none of them waits for an
issue. FD's remaining pass micro-ops need only ID to take them, which it does
once the accesses ahead have left MEM.

5.3.5 Ring spacing against the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No second ring access reaches the core while a stop drains. The next frame
may start 4 ring cycles after a write's last bit at the earliest (interface
specification, section 2.2), and an earlier frame is ignored as an overrun.
A STATUS frame is answered by the ring node, and the node's event reports
set ``RING_STATUS`` in the agent without entering the memory stage, so the
shortest frame that reaches the core is a READ or a WRITE_NEXT of 40 bits. The
timing of section 7 then gives the following figures, counted from the ring
edge that samples the stop write's last bit, at 10 MHz on ``ring_clk`` and
100 MHz on ``clk``.

=====================================================  =====================================================  ===============
Event                                                  Arithmetic                                             Time (ns)
=====================================================  =====================================================  ===============
Stop write's ``req`` rises                             1 ring cycle                                           100
Stop write in MEM, MEM free                            4 edges of ``clk`` after ``req``, at most              140
Wait behind a pipeline access in MEM                   (DEPTH + 6) cycles at most, a ``JSP`` write            300 (depth 24)
Edge S                                                 2 cycles in MEM                                        460 (depth 24)
Stop takes effect                                      (2 x DEPTH + 15) cycles after S                        1,090 (depth 24)
Next frame's first bit                                 4 ring cycles                                          400
Next frame's last bit                                  40 bits                                                4,300
Next access's ``req`` rises                            1 ring cycle                                           4,400
Next access in MEM                                     More than 3 edges of ``clk`` after ``req``             4,430
Margin                                                 4,430 - 1,090                                          3,340 (depth 24)
=====================================================  =====================================================  ===============

The margin is 3,340 ns (334 core cycles) at depth 24 and 3,610 ns at the
default depth of 15. In core cycles the stop needs at most 3 x DEPTH + 27
cycles from the write's ``req`` to cycle E, 99 at depth 24, while the next
access's ``req`` rises more than 43 ring cycles after the write's and the
access needs more than 3 further core cycles to reach MEM. The argument
therefore holds while ``clk`` runs at least 2.3 times as fast as
``ring_clk``. If a faster
ring nevertheless brought an access during the drain, the agent would insert
it into the memory stage as usual, the drain would grow by its cycles in MEM,
and nothing would wait for it. A write to ``CORE_CTRL`` or ``BIST_CTRL``
during the drain finds the core running, so a start, a resume and a BIST
start are ignored then.

5.3.6 Resume
~~~~~~~~~~~~

A ring write of ``CORE_CTRL`` with RUN = 1 and RESUME = 1 while the core is
stopped and ``CORE_STATUS`` bit 5 is set restarts the core at the stop
point, in the recorded mode. At the edge at which the write leaves MEM, RUN
is set and ``CORE_STATUS`` bits 2, 3 and 5 clear. The resume then proceeds as
the following table gives.

=====================  =================================================================================
Mode of the stop       Resume
=====================  =================================================================================
Native (bit 6 = 0)     Native fetch starts at ``STOP_PC`` as a start does at ``BOOT_PC``. The first
                       instruction is in ID in the second cycle after the write leaves MEM.
Java (bit 6 = 1)       Java mode is on from the next cycle, as after a ``JAVA_ENTER`` of ``STOP_PC``.
                       ``JPC`` takes ``STOP_PC``, the fetch queue refills from it, and the first group
                       issues as after a taken branch (section 2.2).
=====================  =================================================================================

No instruction or micro-op runs between the stop and the resume, because the
pipeline is empty while the core is stopped and the resume starts at the stop
point. A resume with bit 5 clear (after a core reset, after BIST, after a
start or after a resume) has no effect, and the core stays stopped. A write
with RUN = 1 and RESUME = 0 is a start at ``BOOT_PC`` in native mode, as in
release 1.1, and clears bit 5. A native store to ``CORE_CTRL`` never starts
or resumes the core.

5.3.7 Equivalence
~~~~~~~~~~~~~~~~~

A run stopped by the ring and resumed any number of times, at any cycles,
ends with the same memory contents, register file, Java state (``JPC``,
``JSP``, ``JLV``, the stack contents and the trap registers) and external
SRAM traffic, in the same order, as the run without a stop. This holds when
the host does nothing else between a stop and its resume than reads, other
than reads of ``STACK_POP`` and of the external SRAM, which change the
stack or add traffic at the pins. In the Java stack region the compared
contents are the slots below ``JSP``, as a read returns them from their one
valid copy (section 4.5). The stack memory words of slots at or above
``JSP``, and the word behind a cached slot, are stale copies whose values
depend on the spill and fill timing, so they may differ.

A stop changes the timing of the spills and fills, and the background fill
goes on while the core is stopped, so after a resume FD finds the window
holding other slots than it would have without the stop. No FD decision that
changes architectural state depends on the window, as the following table
shows. A decision that reads the window changes only how the work is cut
into micro-ops and stall cycles.

================================  ============================================================
Decision                          What the window changes
================================  ============================================================
Fold of a local load or store     A local outside the window is loaded by a ``UOP_LOAD``
                                  micro-op or stored by a pass micro-op to the stack memory,
                                  with the same result. Only the micro-op count differs.
``iinc`` in hardware or trapped   Nothing. The choice reads ``JSP``, ``JLV`` and the index
                                  (section 3.2). A local below ``bottom`` only makes FD wait
                                  for its fill.
Trap of any other bytecode        Nothing. It follows the opcode.
Spill and fill on demand          Stall cycles and entries moved. Every slot keeps exactly
                                  one valid copy (section 4.5).
Write-back flag of a local store  Nothing. It compares the slot with ``JSP``.
================================  ============================================================

The counters that may differ are given in the following table. The others
(``CNT_BYTECODES``, ``CNT_TRAPS``, ``TRAP_CYCLES`` and ``CNT_INSTRET``)
count events that the stop neither repeats nor drops, and they are equal.
``TRAP_CYCLES`` is equal because it counts from the cycle in which FD raises
the trap (section 5.2), not from the cycle in which the bytecode reaches the
head of FD, which the refill after a Java resume delays.

========================  ======================================================================
Counter                   Reason it may differ
========================  ======================================================================
``CNT_CYCLES``            Counts the drain and the refill after a Java resume, and not the
                          cycles stopped
``CNT_UOPS``              A local load or store outside the window is issued alone, and the
                          same bytecodes fold into one group when the local is cached. Which
                          locals are cached after a resume depends on the fills made while
                          the core was stopped.
``CNT_ISSUE_CYCLES``      Counts the Java-mode cycles of the drain, in which FD issues nothing,
                          and leaves out the refill after a Java resume, which the run without
                          a stop may have counted. It also follows ``CNT_UOPS``.
``CNT_STACK_ENTRIES``     The background fill goes on while the core is stopped, so entries
                          filled then may later be popped without a fill in the other run
``CNT_STACK_STALLS``      A group or an ``iinc`` after the resume finds the window fuller or
                          emptier than it would have been, and stalls for fewer or more
                          entries
========================  ======================================================================

5.3.8 Protocol state
~~~~~~~~~~~~~~~~~~~~

The stop neither reads nor writes ``JSP``, the slot tags, the write-back
flags of section 4.2 or the spill and fill engine. It only withholds FD's
issue, which the pipeline model of section 4.6 already allows in any cycle
(its queue may deliver no group), while the background fill runs, and it
holds a native instruction in ID, which the model leaves out with native mode.
The resume in Java mode is a Java entry with an empty pipeline, and its
restart of the write-back flags is safe because no Java write-back is in
flight then. The models are therefore not changed. They leave out the stop
request, the held native instruction and the resume, as they leave out
``JAVA_ENTER``.

5.3.9 Implementation
~~~~~~~~~~~~~~~~~~~~

The stop and resume add the flip-flops in the following table, all in the
core clock domain with the core reset.

===================  ====  ==========================================================
Register             Bits  Content
===================  ====  ==========================================================
Stop request         1     Set by the ring's write of 0 to RUN, cleared at cycle E,
                           by the program's stop and by the core reset
``STOP_PC``          32    Stop point, native PC or Java PC in bits 12:0
Stop mode            1     Java mode in cycle E (``CORE_STATUS`` bit 6)
Stop point valid     1     ``CORE_STATUS`` bit 5, cleared by a start, a resume and
                           a BIST start
Total                35
===================  ====  ==========================================================

A native store and ``ebreak`` carry their own address plus 4 into MEM in the
result field, which neither uses otherwise, and ``STOP_PC`` takes it at the
program's stop. The hold in ID masks native fetch's valid bit on its way to
ID, which acts on the ID/EX valid bit and on the take signal of native fetch,
not on the operand multiplexers, so the worst path of release 1.1
(``hold_valid`` to ``ex_op2``) is not lengthened. FD's issue and trap request
are gated by RUN as in release 1.1, and they gain one input each from the
stop request register, which FD's issue ignores while its step counter is
inside a stack bytecode. The stop condition is a gate over registers, and
no further flip-flop is needed for the stop point, because ``JPC`` takes the
fetch queue's head address in the cycle after cycle E, while Java mode is
still on and RUN is already clear.

The resume selects ``STOP_PC`` instead of ``BOOT_PC`` for native fetch, or
enters Java mode through the path of a ``JAVA_ENTER`` store with ``STOP_PC``
as the address. That entry is made in the cycle in which the write leaves
MEM, while RUN is still clear, so the Java entry takes priority over the
clear of Java mode that RUN = 0 otherwise makes.

The ``iinc`` rule of section 3.2 adds a compare of the index byte at the head
of FD against ``JSP`` - ``JLV`` - (``STACK_CACHE_DEPTH`` - 4), which FD forms
from the stack cache's registers as it forms the window's own bounds, and
its wait for the fill uses FD's existing fill request. It adds no flip-flop.

The 35 flip-flops are scan flip-flops, and the flow stitches them into the
chains of their regions with every other register (section 12.1).

5.3.10 Release 1.1
~~~~~~~~~~~~~~~~~~

Release 1.1 differs from this specification in the following points.

- A ring write of 0 to RUN stopped the core when it left MEM. It flushed the
  micro-ops in ID and EX and the native instructions in ID and EX, dropped
  the micro-op waiting for ID and abandoned a trap lookup. ``JSP`` and the
  slot tags kept the effect of every issued group, so a stopped applet could
  not be resumed, and a native stop kept no address to continue from.
- There was no stop request, ``STOP_PC`` or RESUME bit. ``CORE_STATUS`` bits
  4 to 6 and offset 0x048 read 0, and a start always entered native mode at
  ``BOOT_PC``.
- ``JPC`` read after a stop returned the value of the last ``JAVA_ENTER``,
  trap or write.
- A trap cut short by a stop was not recorded in ``TRAP_CYCLES``.
- An ``iinc`` whose local lay in the window was one ALU micro-op and every
  other ``iinc`` trapped, so whether it trapped depended on the spill and
  fill timing. An ``iinc`` of a cached local more than
  ``STACK_CACHE_DEPTH`` - 4 slots below the top now traps, and one of a local
  below the window but within those slots now waits for its fill instead of
  trapping.

6 Memories and address map
==========================

Every macro is a single-port IHP SRAM with BIST ports. The instances are given
in the following table.

==============================  ======================================  ============================  ===============
Instance                        Macro                                   Use                           Size (um)
==============================  ======================================  ============================  ===============
``u_applet0``, ``u_applet1``    ``RM_IHPSG13_1P_1024x32_c2_bm_bist``    Applet store, even and odd    416.64 x 336.46
                                                                        words
``u_native0``, ``u_native1``    ``RM_IHPSG13_1P_1024x32_c2_bm_bist``    Native code, lower and upper  416.64 x 336.46
                                                                        4 KB
``u_data0``, ``u_data1``        ``RM_IHPSG13_1P_1024x32_c2_bm_bist``    Data memory, lower and upper  416.64 x 336.46
                                                                        4 KB
``u_stack``                     ``RM_IHPSG13_1P_512x32_c2_bm_bist``     Java stack behind the cache   416.64 x 191.34
``u_handler``                   ``RM_IHPSG13_1P_256x16_c2_bm_bist``     Handler table                 236.80 x 118.78
==============================  ======================================  ============================  ===============

The native address map is summarized in the following table. The ring uses
the same map. Addresses wrap inside a region, and an address outside every
region reads 0 and ignores writes.

======================  ============  ========  ==========================
Region                  Base          Size      Access
======================  ============  ========  ==========================
Native code             0x0000_0000   8 KB      Read and write
Data memory             0x1000_0000   8 KB      Byte, half and word
Java stack              0x2000_0000   2 KB      Word, through the stack
                                                unit
Applet store            0x3000_0000   8 KB      Read only for native code
Handler table           0x3800_0000   1 KB      Read only for native code
External SRAM           0x4000_0000   256 KB    Byte, half and word
Control registers       0xF000_0000   4 KB      Word
======================  ============  ========  ==========================

The control registers are summarized in the following table and specified
field by field in the interface specification.

===========  ==================  ===========================================
Offset       Name                Function
===========  ==================  ===========================================
0x000        ``CORE_CTRL``       Run, stop and resume
0x004        ``CORE_STATUS``     Running, Java mode, halted, ``ebreak``,
                                 stop request, stop point valid and mode
0x008        ``BOOT_PC``         Native start address
0x00C        ``RING_STATUS``     Ring overrun, dropped transfer, bad command
0x010        ``JPC``             Java PC
0x014        ``JSP``             Java stack pointer
0x018        ``JLV``             Slot of local 0
0x01C        ``JAVA_ENTER``      Enter Java mode at the written address
0x020        ``STACK_PUSH``      Push
0x024        ``STACK_POP``       Pop
0x028        ``STACK_TOP``       Top slot
0x02C        ``TRAP_PC``         Address of the trapped bytecode
0x030        ``TRAP_BYTES``      Opcode and the next three bytes
0x034        ``TRAP_NEXT_PC``    Address after the trapped bytecode
0x040        ``BIST_CTRL``       BIST start
0x044        ``BIST_STATUS``     BIST busy, done, fail and failing macros
0x048        ``STOP_PC``         Stop point, section 5.3
0x04C        ``CHIP_ID``         Part number, base-layer and metal revision,
                                 section 6.1
0x080        ``CNT_CYCLES``      Counters, section 17
to 0x0A0     to ``CNT_INSTRET``
0x0FC        ``CNT_CLEAR``       Clears every counter
===========  ==================  ===========================================

Each memory read is registered next to its macro through at most one 2:1 bank
multiplexer, because the slow-corner clock-to-output time leaves too little of
the 10 ns cycle for logic behind it (section 16.2).

6.1 Identification register
---------------------------

``CHIP_ID`` reads 0x4A46_0500 in release 2.1: part number 0x4A46, base-layer
revision 0x05 and metal revision 0x00. Its fields, the rule by which later
releases raise the two revisions, and the outcome of a read during a reset
are specified in the interface specification (section 5.7). Releases 1.1
and 1.2 read 0 at offset 0x04C. The register adds no flip-flop. Its word is
one more case of the offset decode in the control-register read multiplexer
of ``jfe_memory_stage``, on the path from the offset register to the load
result register, and is timed with the rest.

Every bit comes from a kit tie cell in ``jfe_chip_id``, instance
``u_chip_id`` of the memory stage, so that neither synthesis nor layout
folds the value into the logic that reads it, and so that a bit can be moved
from one tie cell to another in metal. The cells are instantiated in the
RTL, and a keep attribute on each carries it through synthesis. The cells
are given in the following table, with ``I`` counting from 0.

==================  ==================================================  ===============================
Bits                Instances                                           Cells in release 2.1
==================  ==================================================  ===============================
31:8 (bit ``I`` +   ``g_fixed[I].g_high.u_tie`` for a 1,                8 ``sg13g2_tiehi``,
8)                  ``g_fixed[I].g_low.u_tie`` for a 0, ``I`` = 0 to    16 ``sg13g2_tielo``
                    23
7:0 (bit ``I``)     ``g_metal[I].u_tie_high`` and                       8 ``sg13g2_tiehi``,
                    ``g_metal[I].u_tie_low``, ``I`` = 0 to 7            8 ``sg13g2_tielo``
Total                                                                   40 cells, 290 um2
==================  ==================================================  ===============================

The part number and the base-layer revision have one cell a bit, because
they change only with the base layers. Each metal-revision bit has both a
tie-high and a tie-low cell. After global placement the flow moves the two
side by side in one row, the tie-high cell first, into the free sites
nearest the placed tie-low cell, and fixes them there. The bit's net is on
one of them (the tie-low cell of every bit at metal revision 0x00), and the
other stays unconnected, with no net on its output. The hand-off's tie list
names every one of the 40 cells, the unconnected ones included (integration
notes, section 9.5). A metal-only change flips the bit by moving the net's
loads from one output to the other, a short wire on Metal1 or Metal2 with
its vias (integration notes, section 9.2). The layout marks the cells and
their nets ``dont_touch``, and every repair stage holds them as it holds the
macros, so that no repair removes, resizes, moves or buffers them. The
identification cells serve ``CHIP_ID`` alone. A logic fix never takes the
idle tie cell of a metal-revision bit as a constant, because the next
revision may need it, and takes its constants from an island's tie cells
(section 14.5.4).

``jfe_chip_id`` holds kit cells, generate branches on its parameters and
one continuous assignment for each metal-revision bit, and no procedure. A
mutant drawn in it inverts one bit of ``CHIP_ID`` or sticks it at 0 or 1.
A mutant that sticks a bit at the value that it already has is equivalent,
because every bit is a constant. The others change the word, which the
``chip_id`` test compares in all 32 bits with the specification's value
(section 18.6). The coverage and mutant results of
``jfe_chip_id`` are given below.

At commit ``9ed629b`` line and branch coverage is 100% with no exclusion in
``jfe_chip_id`` (section 18.7), and none of the survivors of the main
testbench's three draws lies in it (section 18.4).

In the coverage and mutant run of release 1.3's RTL, which differs from this
RTL only in the base-layer revision, no mutant was drawn in ``jfe_chip_id``
or in its decode (``runs/release_1_3.rst``, section 11.1). The draw caught
26 of 30 mutants, one more proved equivalent, and 19 of 20 control mutants,
with the four survivors in logic that release 1.2 already had. Line coverage
was 98.9% and branch coverage 98.3%, with no exclusion for ``jfe_chip_id``.

7 Configuration ring
====================

The chip is the only node on the configuration ring, so every request frame is
addressed to it and nothing is forwarded. Frames are serial, most significant
bit first, sampled on the rising edge of ``ring_clk``, with a sync pin high
during the first bit. A request is a command byte followed by its fields.
WRITE and WRITE_NEXT are posted. READ and STATUS each get one 40-bit response
frame within 8 ring cycles of the request's last bit. The ring can write every
region, including the applet store and the handler table, and starts and reads
BIST.

The ring node runs on ``ring_clk``. It hands each access to the ring agent in
the core clock domain through a four-phase request and acknowledge handshake,
with every level crossing through a two-flop synchronizer and the command
fields held stable while the request is up. The agent inserts one word access
into the memory stage, between the instruction in MEM and the one in EX, which
waits. The node also reports its overrun, dropped and bad-command events to
the core over the same handshake, as a transfer of their own, and the agent
sets them in ``RING_STATUS``. Frame formats, response timing and the outcome
of every collision are specified in the interface specification.

The crossing's latency in core clock cycles is fixed by its registers. The
node raises ``req`` on the rising edge of ``ring_clk`` after the one that
samples the frame's last bit. The agent's two synchronizer flip-flops take
it on the first and second rising edges of ``clk`` after that, and the agent
takes the request on the third. The access is inserted into the memory stage
in the following cycle and is in MEM after the fourth edge. An external SRAM
access therefore starts its first cycle at the pins on the fifth rising edge
of ``clk`` after ``req`` rises (cycle 1 of the interface specification's cycle
tables), when nothing else holds MEM.

8 External SRAM port
====================

The port reaches 128K x 16 of synchronous flow-through SRAM (256 KB) on
``sram_clk``, which is ``clk`` forwarded from ahead of the clock tree. Every
output comes from a register beside its pad, and read data is captured in
registers beside the ``sram_dq`` pads one cycle after the read cycle. A 32-bit
access is two transfers, lower half first. Byte and half stores use the byte
write enables. The SRAM needs one idle cycle between a read and a following
write, and the port's read latency always leaves at least four. The memory
stage stalls until the access is done. The cycle tables are in the
interface specification.

9 Memory BIST
=============

``jfe_mbist`` runs a March C- test on all eight macros at once through their
BIST ports (``A_BIST_*``), at 100 MHz on the macro clock. Its elements are
w0 ascending, r0 w1 ascending, r1 w0 ascending, r0 w1 descending, r1 w0
descending and r0 ascending, with all-zero and all-one words. Addresses run
from 0 to 1023, and the 512 x 32 and 256 x 16 macros sit out the addresses
above their size. One operation is made a cycle, so a run takes about
10 x 1024 cycles, about 103 us. Read data is registered beside the engine
before the compare.

The ring starts BIST by writing 1 to ``BIST_CTRL``, which is accepted only
while the core is stopped, and reads busy, done, fail and a mask of the
failing macros in ``BIST_STATUS``. The BIST ports drive the macros from one
cycle after the start until a few cycles after the last operation, with
every macro idle at both ends. A functional write to a macro in that time
has no effect, and a read returns undefined data. The test overwrites every
macro, so the host loads code and applets after it, and a BIST start clears
the stop point of section 5.3.

The background fill of section 4.4 goes on while the core is stopped, also
during BIST, so fills that read the stack memory then load undefined data
into the stack cache's registers and move ``bottom``. After BIST the cached
window therefore holds undefined values. Before it starts the core at
``BOOT_PC``, the host writes ``JSP`` once BIST is done, which spills the
window and leaves it empty, or resets the core.

10 Resets
=========

10.1 Reset pins
---------------

The two functional domains have their own reset pins, ``rst_n`` for the core
and ``ring_rst_n`` for the ring node. Each is synchronized into its domain by
``jfe_reset_sync``, two flip-flops without a reset of their own, so the
domain's reset both asserts and releases on a clock edge. The clock must run
while the reset pin is low. The pin must be held low for at least three cycles
of its domain's clock. In test mode each synchronizer is bypassed by its reset
pin, so shifted data in the synchronizer flip-flops never resets a domain.

The core reset asserts synchronously because every macro input comes from a
core register. An asynchronous assertion can change a macro's address, enable
or write enable at any time, also inside the 0.85 ns address hold time after
the macro's clock edge, and corrupt the addressed word. With synchronous
assertion these inputs change only after a clock edge and are timed like any
other path. The same holds for the external SRAM, which samples its pins on
``sram_clk``. Its controls and the ``sram_dq`` output enables all come from
pad registers that the core reset clears, so they leave the bus together on
the reset's edge. A write cycle on the pins at that edge keeps its data until
the SRAM has sampled it. Releasing the data drivers alone by the raw pin
would let such a cycle store an undriven bus, and releasing the controls by
the raw pin would change them at any time against the SRAM's clock.

Each synchronizer's output reaches the reset pins of its domain through a
balanced buffer tree, built at placement from the flip-flops' locations and
left as built by later repair. Every buffer drives at most eight loads, the
fanout limit of the cell library. The core reset reaches its 3,921
flip-flops through four levels of buffers and the ring reset its 238
flip-flops through three. At the slow corner the core reset takes 2.13 ns
from the synchronizer's output to the flip-flop with the least recovery
slack. The recovery and removal slack of the reset release, with extracted
parasitics and 5% OCV, is given in the following table.

==============  ================  ================  ================  ================
Reset           Recovery at slow  Recovery at fast  Removal at slow   Removal at fast
==============  ================  ================  ================  ================
``rst_n``       +6.39 ns          +8.12 ns          +1.77 ns          +0.68 ns
``ring_rst_n``  +97.79 ns         +98.95 ns         +1.44 ns          +0.52 ns
==============  ================  ================  ================  ================

10.2 Reset of one domain alone
------------------------------

The following table states what a reset of each domain alone does. While one
domain is in reset the other keeps running.

==================  =====================================  ====================================
Item                ``rst_n`` alone                        ``ring_rst_n`` alone
==================  =====================================  ====================================
Core pipeline       Cleared, stopped, native mode          Keeps running
Control registers   Reset values, counters cleared,        Unchanged
                    ``CHIP_ID`` unchanged
Stack cache         Emptied, contents of registers lost    Unchanged
Macro contents      Kept                                   Kept
External SRAM       Contents kept, bus released with the   Unchanged
                    reset
Ring node           Keeps running, reports the core not    Reset, ``ring_tx`` idle
                    ready, reports a transfer in flight
                    as dropped
Ring agent          Reset, except its register of the      Completes an access in progress,
                    word read, which has no reset          reports it as dropped in
                    (interface specification, section      ``RING_STATUS``
                    2.4)
Stop request and    Cleared, no valid stop point           A stop write that the agent has
stop point                                                 taken is done, drains and takes
                                                           effect. One not yet taken is
                                                           lost, and the core keeps running.
BIST                Stopped                                Keeps running
==================  =====================================  ====================================

Each side of the ring crossing has an ``alive`` register that is 0 in reset
and 1 after it. Each side sees the other's ``alive`` through a synchronizer,
for both its assertion and its release, so no flag changes asynchronously in a
running domain. A transfer is complete only when it has been acknowledged. A
transfer in flight when either reset asserts, or started while the other
side's ``alive`` is still crossing, is reported as dropped. The agent's
``alive`` rises only once it sees the node's request low, so the node drops a
request left over from before a core reset before the agent can take it. The
outcome for each handshake phase is tabulated in the interface specification.

11 Modes
========

The four modes are given in the following table. The SDC files and the
sign-off modes use the same names.

===========  ===============================  ===============================
Mode         Pins                             Clocks timed
===========  ===============================  ===============================
``func``     ``test_mode`` = 0, ``scan_en``   ``clk``, ``sram_clk``,
             = 0                              ``ring_clk``
``bist``     As ``func``, BIST started over   ``clk``, ``sram_clk``,
             the ring                         ``ring_clk``
``shift``    ``test_mode`` = 1, ``scan_en``   ``test_clk`` at 25 MHz,
             = 1                              staggered group roots
``capture``  ``test_mode`` = 1, ``scan_en``   ``test_clk`` at 25 MHz, no
             = 0                              stagger
===========  ===============================  ===============================

In test mode the ``sram_dq`` output enables are forced off and
``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` are held high after their
registers, so neither the chip nor the external SRAM drives the scan-in pads.

12 Scan
=======

12.1 Structure
--------------

Every register is a scan flip-flop in one of four shift groups, except the
stagger select, which must not change during shift, and the spare
flip-flops of section 14.5 (``spare_K_dff``), which scan insertion and the
chain order leave out.
A group is a region of the core holding a quarter of the flip-flops, with
two chains and its own clock root. The groups are placed as in the
following table.

=====  ============  ======  =======================  ========================
Group  Region        Chains  Scan-in pads             Scan-out pads
=====  ============  ======  =======================  ========================
0      North-west    0, 1    ``sram_dq[1:0]``         ``sram_addr[1:0]``
1      South-west    2, 3    ``sram_dq[3:2]``         ``sram_addr[3:2]``
2      South-east    4, 5    ``sram_dq[5:4]``         ``sram_addr[5:4]``
3      North-east    6, 7    ``sram_dq[7:6]``         ``sram_addr[7:6]``
=====  ============  ======  =======================  ========================

The eight chains have lengths within 5% of each other. Group 0 also holds the
ring-domain registers and every other register on a branch of root 0. The
two flip-flops of a synchronizer stay together in one group and next to each
other in their chain. Each group is ordered as a snake over strips of the
core and cut into two chains. A lockup latch stands wherever a chain passes
from one clock net to another. The macros are not in the chains and are
tested by BIST. Scan flip-flops are swapped in after the floorplan, and the
chains are stitched by location after the first global placement.

The layout report checks this rule on the routed layout. Every scan
flip-flop of the layout must stand in the chain description, and every
flip-flop of the description in the layout, except the instances named
``spare_*_dff``, which the check counts apart and which must stand in no
chain. Any other scan flip-flop outside a chain fails the check.

12.2 Stagger
------------

In ``shift`` the group roots are staggered, so no more than a quarter of the
flip-flops switch on one edge. Root ``g`` takes ``test_clk`` through ``g``
delay lines of seven ``sg13g2_dlygate4sd3_1`` cells each. The steps are given
in the following table.

======  =========  =========  =========
Group   Typical    Slow       Fast
======  =========  =========  =========
0       0          0          0
1       2.5 ns     3.8 ns     1.7 ns
2       5.0 ns     7.6 ns     3.4 ns
3       7.5 ns     11.4 ns    5.1 ns
======  =========  =========  =========

The stagger select is registered on the falling edge of the most delayed test
clock, taken ahead of the four bypass multiplexers. At that edge ``test_clk``
and all three delayed copies are low, and they stay low until the next
rising edge of ``test_clk``, so both inputs of every bypass multiplexer are
low when it switches. A select taken from a group root behind the
multiplexers would fall with ``test_clk`` in ``capture``, while the delayed
copies are still high, and give groups 1 to 3 an extra pulse at the switch to
``shift``. The select is cleared asynchronously when ``test_mode`` is 0.

12.3 Scan enable window
-----------------------

``scan_en`` feeds the scan multiplexers of every flip-flop, the stagger
select, the macro clock gate and the test input of every bank gate. It must
be stable at every group's rising edge and at the falling edge of the most
delayed test clock. The group edges fall from about 1 ns to 13 ns after the
rising edge of ``test_clk`` at its pin (group 3 at the slow corner with
about 1.5 ns of insertion delay). The select's falling edge comes at
least 25 ns after it (20 ns plus 5.1 ns at the fast corner). The
specification's window for ``scan_en`` is therefore 15 ns to 23 ns after
the rising edge of ``test_clk``.

The sign-off times the window in two modes of its own, with ``test_mode``
at 1 and ``scan_en`` free, given input delays of 15 ns (hold) and 23 ns
(setup) against ``test_clk`` at its pin. ``shift_window`` times it at the
staggered edges of shift and ``capture_window`` at the capture edges.
Together they hold every ``scan_en`` path to the edge before a change and
to the edge after it, for the switch in both directions, at every corner.
At the fast corner the stagger select has about 2.1 ns after the window's
end for the pad, its request gate and its setup, less 1.2 ns of clock
uncertainty. Repair hung that gate six levels down the buffer tree of the
4,200 scan-enable pins, and the select missed by 0.83 ns, so the flow gives
it a request gate of its own on the pads' nets beside it
(``flow/stagger_request.tcl``). The other modes hold ``scan_en`` constant.
The worst slacks of the window in the release run are given in the
following table.

==============  =====  ==========  ==========  ===============================================
Mode            Check  Fast        Slow        Worst endpoint
==============  =====  ==========  ==========  ===============================================
shift_window    Setup  +0.567 ns   +7.208 ns   Stagger select
shift_window    Hold   +9.055 ns   +1.337 ns   Scan enable of ``u_stack_cache.bottom_reg_index[0]``
capture_window  Setup  +0.567 ns   +7.208 ns   Stagger select
capture_window  Hold   +14.360 ns  +13.594 ns  Scan enable of the same flip-flop
==============  =====  ==========  ==========  ===============================================

The ``scan_en`` paths to the clock gates keep at least 8.995 ns of setup
slack, and 6.366 ns of hold slack at the staggered edges. The false paths of
these two modes, like those of ``shift`` and ``capture``, cut only checks of
pins that the edges in question do not use. At a staggered edge ``scan_en``
is 1, since the select that staggers it sampled 1 and the window keeps
``scan_en`` from changing until 15 ns after the edge, so every scan
flip-flop takes its scan data and every bank gate is open. At a capture edge
``scan_en`` is 0 by the same argument, so every scan flip-flop takes its
functional data. The one exception is the first rising edge after
``test_mode`` rises, when the select is still 0. A shift there runs
unstaggered, and its scan paths lie each inside one group on one root, as in
``shift``.

12.4 Shift-mode port delays
---------------------------

The tester holds ``rst_n`` and ``ring_rst_n`` inactive in both scan modes.
It changes every input pin, the scan-in pins included, within 1 ns of the
falling edge of ``test_clk``, 19 ns to 21 ns after the rising edge. That
change comes after the latest group's edge, which lies 3 steps (about
12.6 ns at the slow corner) and a tree's insertion delay behind ``test_clk``,
and well before the next rising edge, so one delay serves all four groups.
The tester strobes the scan-out pins 10 ns before the next rising edge.
Group ``g`` launches ``g`` steps after ``test_clk``, so its strobe moves by
``g`` slow steps (3.8 ns). The delays are given in the following table.

=====  ===============  ==============
Group  Scan-in delay    Scan-out delay
       (min, max)       (max)
=====  ===============  ==============
0      19.0, 21.0 ns    10.0 ns
1      19.0, 21.0 ns    6.2 ns
2      19.0, 21.0 ns    2.4 ns
3      19.0, 21.0 ns    -1.4 ns
=====  ===============  ==============

Changing the inputs at the falling edge leaves the scan-in hold margin at
several nanoseconds in every group, where a change after the rising edge left
0.15 ns at the slow corner against a stagger step that the delay lines make
longer (4.2 ns) than the estimate. The first and last registers of each chain
sit on staggered roots, so they are listed as clocked apart for pin timing,
with the stagger as the reason.

13 Clocking
===========

The clocks are listed in the following table.

============  ===========================  ========  ============================
Clock         Source                       Period    Domain
============  ===========================  ========  ============================
``clk``       Pad, south                   10 ns     Core, macros, BIST
``sram_clk``  Output pad, south,           10 ns     External SRAM
              generated from ``clk``
``ring_clk``  Pad, north                   100 ns    Ring node
``test_clk``  Pad, north                   40 ns     Every register in ``shift``
                                                     and ``capture``
============  ===========================  ========  ============================

The clock structure in ``jfe_clock_reset`` is as follows.

1. ``sram_clk`` is taken from ``clk`` right behind its input pad, ahead of
   the clock multiplexer and the tree, and leaves through a 16 mA output pad
   next to ``clk`` on the south side.
2. The core clock multiplexer selects ``test_clk`` when ``test_mode`` is 1
   and ``clk`` otherwise.
3. The macro clock gate takes the core clock ahead of the group roots and
   stops it when ``test_mode`` and ``scan_en`` are both 1. Its output clocks
   ``A_CLK`` and ``A_BIST_CLK`` of all eight macros, so no macro input is
   timed against a staggered root.
4. Four group multiplexers select the core clock, or in ``shift`` the
   delayed test clocks. Each output is the root of one shift group's tree.
   The RTL clocks every core register from group root 0, and the flow moves
   each flip-flop's clock pin to its region's root after global placement.
   The spare flip-flops, which the flow adds, take the root of their
   island's region in the same step (section 14.5.5).
5. The ring clock multiplexer selects ``ring_clk``, or group root 0 in test
   mode, for every ring-domain register.

The macro branch is shorter than the register trees, so each macro is clocked
earlier than the registers that feed it and the registers that capture its
read data. The early clock adds to the 0.85 ns address hold margin and to the
read path, and takes a little from the short register-to-macro setup paths.

13.1 Bank clock gates
---------------------

Release 2.0 clocks the register banks through clock gates, so that a bank
that does not load draws no clock power. Every gate is a ``jfe_clock_gate``
wrapper, which ORs a test enable ahead of the kit's ``sg13g2_lgcp_1`` cell.
The cell's latch is open while its clock is low, and the gated clock is the
clock ANDed with the latched enable, so an enable must settle before the
rising edge at the gate. Each enable is computed in the RTL from the causes
that load its bank: writes, fills and spills, flushes and trap redirects, the
ring stop and resume, ring writes and reads, the start and end of BIST, and
the clears of counters and registers that logic clears. An asynchronous
reset needs no clock. Where the enable says the same as the bank's hold
multiplexer, the gate replaces the multiplexer, and an enable that is wrong
changes the function. Where the bank selects among several sources, the
enable is the OR of their load conditions and the data multiplexer stays.

Enables on the fold decoder's one-cycle loop (``fd_step``, the stack delta
and the slot mapping) would lengthen that loop, so the stack cache's tags,
window pointers and stack memory requests, the fetch queue and the fold
decoder's micro-op register take their enables from registered state
(``java_mode`` and ``core_running``, the fill pipeline, the stack unit's
state) or from a coarser bank. Such a gate opens in more cycles than its
bank loads, and its bank keeps its hold multiplexer. The decoder's ID/EX
fields and the hold register of native fetch leave the load-use compare,
the flush and the branch compare out of their enables for the same reason,
and whatever they load beyond a real advance stands behind a cleared valid
bit.

The following registers stay on the group roots without a gate:
synchronizers and reset synchronizers, the stagger select, the
identification register, the spare flip-flops, the ring node (on the ring
clock), the external SRAM port's registers beside their pads (section 14.4,
whose clock arrival the port budgets hold near the mean), valid bits, state
registers and other registers of fewer than about eight flip-flops, and
registers that load in nearly every cycle of the workload (``cnt_cycles``).

The gates are listed in the following table. The enable's stage is the
register or pipeline stage that it comes from. The duty is the share of the
workload window's 4,845 cycles in which the gate opens, rounded to a whole
percent, as the workload run (``+test=workload``) of the routed netlist of
release 2.0 gave it. The idle fraction of the bank is the rest.
``make gate-activity`` holds the duty of each gate of a layout to its row
within 10 points. A pattern with ``*`` stands for every entry of a generated
bank, and a row that names an entry takes precedence over the pattern. The
hold multiplexer column says whether the gate replaced the bank's hold
multiplexer or the bank kept it, and None marks a register that loaded in
every cycle before. The 98 bank gates clock 3,816 of the 4,235 scan
flip-flops. In every bank gate the functional enable decides in ``func``,
``bist`` and ``capture``, and the gate is open in ``shift``.

==============================================  ========================  ==========  ========================================  ========  ========  ======================
Gate                                            Bank                      Flip-flops  Enable                                    Hold mux  Duty (%)  Reason
==============================================  ========================  ==========  ========================================  ========  ========  ======================
``u_core.u_regfile.g_reg[*].u_gate``            Register x1 to x31, each  32          WB write to the register (MEM/WB)         Replaced  1
``u_core.u_stack_cache.g_data[*].u_gate``       Stack cache entry data,   32          Fill commit or stack unit write to the    Replaced  2
                                                each                                  entry, or write-back hit (fill pipeline,
                                                                                      stack unit, MEM/WB)
``u_core.u_stack_cache.g_tag[*].u_gate``        Stack cache entry tag     10          Flush, fill or push to the entry, or      Kept      4
                                                and valid, each                       Java mode running with the entry at or
                                                                                      above the top (registered top index)
``u_core.u_stack_cache.g_tag[8].u_gate``        Tag of entry 8            10          As the row above                          Kept      17
``u_core.u_stack_cache.g_tag[9].u_gate``        Tag of entry 9            10          As the row above                          Kept      21
``u_core.u_stack_cache.u_window_gate``          Window pointers, count,   55          Java mode running, stack unit execute or  Kept      45
                                                local 0                               fill commit (registered)
``u_core.u_stack_cache.u_request_gate``         Stack memory address and  41          Java mode running, stack unit execute,    Kept      45
                                                data                                  write-back below the window or low water
``u_core.u_stack_cache.u_read_gate``            Stack memory read data    32          Third cycle of a stack memory read        Replaced  5
                                                                                      (registered)
``u_core.u_stack_cache.u_flag_gate``            Store flags and their     8           Java entry, FD write or write-back        Kept      29
                                                pointers                              (FD/ID, MEM/WB)
``u_core.u_stack_cache.u_jpc_gate``             JPC                       13          Java entry, trap, stop in Java mode or    Replaced  1
                                                                                      JPC write
``u_core.u_stack_cache.g_counter[0].u_gate``    CNT_UOPS                  32          Counter clear or registered event         Replaced  25
``u_core.u_stack_cache.g_counter[1].u_gate``    CNT_ISSUE_CYCLES          32          As the row above                          Replaced  38
``u_core.u_stack_cache.g_counter[2].u_gate``    CNT_BYTECODES             32          As the row above                          Replaced  25
``u_core.u_stack_cache.g_counter[3].u_gate``    CNT_STACK_ENTRIES         32          As the row above                          Replaced  8
``u_core.u_stack_cache.g_counter[4].u_gate``    CNT_STACK_STALLS          32          As the row above                          Replaced  4
``u_core.u_stack_cache.g_counter[5].u_gate``    CNT_TRAPS                 32          As the row above                          Replaced  1
``u_core.u_stack_cache.u_su_request_gate``      Stack unit request        45          Request accepted in idle (MEM)            Replaced  3
``u_core.u_stack_cache.u_su_result_gate``       Stack unit index and      39          Stack unit check or execute state         Kept      7
                                                result
``u_core.u_fetch_queue.u_queue_gate``           Byte and predecode queue  360         Queue not empty, second grant cycle or    None      43
                                                                                      stale queue (registered)
``u_core.u_fetch_queue.u_pointer_gate``         Queue pointers and count  37          Java mode, Java entry, Java branch,       Kept      45
                                                                                      queue not empty or grant (registered)
``u_core.u_fold_decoder.u_uop_gate``            FD/ID micro-op            97          Java mode running, no branch wait,        Kept      37
                                                                                      window ready (registered)
``u_core.u_native_fetch.u_gate_pc``             Read address              32          Redirect or read (IF)                     Kept      27
``u_core.u_native_fetch.u_gate_fetch``          Fetch register            64          Code bank access in the last cycle (IF)   None      16
``u_core.u_native_fetch.u_gate_hold``           Hold register             64          Fetched word that ID does not take (IF)   Replaced  2
``u_core.u_decode.u_gate_id_ex``                ID/EX fields              130         Valid in ID, running, EX not stalled      Replaced  40
                                                                                      (ID)
``u_core.u_decode.u_gate_operands``             ID/EX operands            64          As the row above, or EX stalled with a    Kept      46
                                                                                      valid micro-op
``u_core.u_memory_stage.u_gate_ex_mem``         EX/MEM fields             104         Ring insert or EX advance (EX)            Replaced  37
``u_core.u_memory_stage.u_gate_mem_wb``         MEM/WB fields             53          MEM leaves (MEM)                          None      37
``u_core.u_memory_stage.u_gate_slow_data``      Slow read data            32          MEM stalled on a stack unit or SRAM port  Replaced  3
                                                                                      answer (MEM)
``u_core.u_memory_stage.u_gate_data_read``      Data bank read register   32          Data bank access in the last cycle (MEM)  None      0
``u_core.u_memory_stage.u_gate_applet_read``    Applet read register      32          Applet access or fetch grant in the last  None      19
                                                                                      cycle (MEM)
``u_core.u_memory_stage.u_gate_handler_read``   Handler read register     16          Handler table access in the last cycle    None      1
                                                                                      (MEM)
``u_core.u_memory_stage.u_gate_boot_pc``        BOOT_PC                   32          Control write to BOOT_PC (MEM)            Replaced  0
``u_core.u_memory_stage.u_gate_instret``        CNT_INSTRET               32          Counter clear or native instruction       Replaced  13
                                                                                      retired (WB)
``u_core.u_memory_stage.u_gate_stop_point``     Stop point                33          Halt or stop taken (MEM)                  Replaced  0
``u_core.u_trap_unit.u_gate_information``       Trap information          58          Trap request (FD)                         Replaced  1
``u_core.u_trap_unit.u_gate_elapsed``           Trap latency count        17          Trap request or measuring (registered)    Replaced  3
``u_core.u_trap_unit.u_gate_cycles``            TRAP_CYCLES               16          Counter clear or first handler            Replaced  1
                                                                                      instruction in ID
``u_core.u_mbist.u_engine_gate``                BIST engine               362         BIST start or engine busy (MEM,           Replaced  0
                                                                                      registered state)
``u_core.u_ring_agent.u_fields_gate``           Ring transfer fields      54          Ring request accepted (registered)        Replaced  0
``u_core.u_ring_agent.u_read_gate``             Ring read word            32          Acknowledge of the ring's access          Replaced  0
                                                                                      (MEM/WB)
``u_core.u_xsram_ctrl.u_lower_gate``            Lower half-word of a      16          Port in READ_LOWER (registered)           Replaced  0
                                                read
``u_core.u_clock_reset.u_macro_gate``           SRAM macro clocks         8 macros    Not shift (test pins)                     None      100       open in every mode but
                                                                                                                                                    shift, which stops the
                                                                                                                                                    macros
==============================================  ========================  ==========  ========================================  ========  ========  ======================

13.2 Gates in the trees and the shift groups
--------------------------------------------

In the RTL every gate takes group root 0's clock, as every core register
does. After global placement the flow assigns the flip-flops to the four
groups by region (section 12.1), and a gate's flip-flops move as one unit,
so that a whole bank lands in one group. A bank that straddles two regions
goes to the region of its centre, and the groups are then evened out by
moving the smallest units nearest to the smallest group, so that the four
groups differ by a few flip-flops only. Each gate's clock pin then moves to
its group's root, and the gate stands at the centre of its flip-flops. Every
gate thus drives one group alone, and none is copied. The clock tree stage
holds the gates. The tree builder treats each gate's output as a clock net
of its own and builds its tree below it, so a gate's clock pin arrives
earlier than its bank's flip-flops, by the gate's own delay and its
subtree's. The gating check of each enable is timed against that earlier
clock.

The chains are ordered by group root rather than by clock net. Flip-flops
behind different gates of one group share the group root and, in ``shift``,
every bank gate is open, so a chain needs no lockup latch between them. A
lockup latch still stands wherever a chain passes from one group root or
from the ring branch to another. The layout report counts the gates of each
group and fails on a gate that drives flip-flops of two groups, on a gate
that drives a cell outside the chains, and on a gate whose clock is not its
group's root.

13.3 Test modes
---------------

The test enable is ``test_mode`` AND ``scan_en``, the same term that stops
the macro clock gate.

- In ``shift`` the test enable opens every bank gate, so every flip-flop
  shifts on its group's staggered edge and the shift power is that of the
  ungated design. The case analysis on ``test_mode`` and ``scan_en`` makes
  the gate inputs a constant 1, so no functional enable path is timed in
  ``shift`` and the mode has no gating check. The macro clock gate's test
  input is tied to 0 and its own enable stops the macros in ``shift``, as
  item 3 of section 13 says.
- In ``capture`` the functional enables decide. A flip-flop behind a gate
  whose latch is closed at the capture edge keeps the bit that was shifted
  in, so a pattern captures into a bank only where the loaded state opens
  that bank's enable. Test patterns must therefore model the gates. An
  enable stuck at 0 shows as a bank that never captures, and an enable stuck
  at 1 shows only in a pattern whose loaded state closes the gate while the
  bank's data input differs from its loaded bit. The scan shift simulation
  checks this expectation at every gated flip-flop.
- In ``bist`` the BIST engine's gate is open from the start write until the
  engine is back in idle, and the macros run on the macro clock.

``scan_en`` also reaches the gates' latches, which are open while their
clock is low, so a change of ``scan_en`` inside its window (section 12.3)
takes effect at every group's next rising edge.

13.4 Workload power
-------------------

The workload power of release 2.0 must be at most 24.90 mW over the
sign-off's workload window, 20% below the 31.16 mW of the ungated baseline
(``runs/baseline_2_0.rst``). It is a goal of the sign-off configuration.
Flip-flop clock pins and the clock tree took two thirds of the baseline's
power, and the register file and the stack cache held 7.17 mW of the
clock-pin power, so the gates take most of the saving from those two banks.
The native code banks are no longer read again while ID stalls with the
hold register full, since they keep the last word on their outputs (481 of
1,263 fetch reads of the workload, about 0.35 mW at the slow corner, from
``make macro-activity``).

14 Floorplan
============

14.1 Die and core
-----------------

The core is sized from the macro area and the standard-cell area after scan,
at 52% utilization over the core less the fuse keep-out. Utilization counts
the standard cells of the routed design (clock tree and repair buffers
included, fill and decap excluded) and the macros, and must come to 52% within
one point. The standard cells include the spare cells of section 14.5 and
the identification register's cells of section 6.1. The outline is fixed
at RTL freeze from the measured routed area.
The derivation is given in the following table.

=================================  ============================================  ================
Quantity                           Arithmetic                                    Value
=================================  ============================================  ================
1024x32 macro                      416.64 x 336.46 um                            140,183 um2
Six 1024x32 macros                 6 x 140,183 um2                               841,096 um2
512x32 macro                       416.64 x 191.34 um                            79,720 um2
256x16 macro                       236.80 x 118.78 um                            28,127 um2
Macros                             841,096 + 79,720 + 28,127 um2                 948,943 um2
Standard cells after scan          Estimate                                      600,000 um2
Core less keep-out                 (948,943 + 600,000) / 0.52                    2,978,737 um2
Fuse keep-out                      300 x 300 um                                  90,000 um2
Core                               2,978,737 + 90,000 um2                        3,068,737 um2
Core side                          square root of 3,068,737 um2                  1,751.8 um
Core width                         rounded up to 0.48 um sites                   1,752.00 um
Core height                        rounded up to 3.78 um rows                    1,753.92 um
Pad frame, one side                140 (seal ring and bond pad) + 180 (pad) +    337.5 um
                                   17.5 (core margin) um
Die side                           1,753.92 + 2 x 337.5 um, rounded up to 5 um   2,430 um
Pad row between corners            2,430 - 2 x (140 + 180) um                    1,790 um
=================================  ============================================  ================

The core is therefore about 1.75 mm square and the die 2.43 mm square. The
south side's 20 pads of 80 um take 1,600 um of the 1,790 um row. The outline
was fixed at RTL freeze, and the floorplan script places it as fixed figures:
the die from (0, 0) to (2,430, 2,430) um and the core from (338.88, 336.42)
to (2,090.88, 2,090.34) um. A change in cell area therefore cannot move it.

14.2 Pad frame
--------------

The 72 pads are assigned to the sides in the following table. ``clk`` and
``sram_clk`` are adjacent in the middle of the south side, and each core
supply pair sits in the middle of its side.

======  ==================================================  ===========  ===========  =====
Side    Signals                                             Core supply  I/O supply   Total
======  ==================================================  ===========  ===========  =====
North   ``ring_clk``, ``ring_rst_n``, ``ring_rx_data``,     1 VDD, 1     1 IOVDD, 1   14
        ``ring_rx_sync``, ``ring_tx_data``,                 VSS          IOVSS
        ``ring_tx_sync``, ``test_clk``, ``test_mode``,
        ``scan_en``, ``rst_n``
South   ``clk``, ``sram_clk``, ``sram_ce_n``,               1 VDD, 1     2 IOVDD, 2   20
        ``sram_we_n``, ``sram_oe_n``, ``sram_bw_n[1:0]``,   VSS          IOVSS
        ``sram_addr[16:10]``
West    ``sram_dq[7:0]``, ``sram_addr[4:0]``                1 VDD, 1     2 IOVDD, 2   19
                                                            VSS          IOVSS
East    ``sram_dq[15:8]``, ``sram_addr[9:5]``               1 VDD, 1     2 IOVDD, 2   19
                                                            VSS          IOVSS
======  ==================================================  ===========  ===========  =====

14.3 Macro placement
--------------------

The macros stand in two columns along the west and east edges of the core.
Their signal pins lie on one long edge on Metal2, and their supply pins run
upright on Metal4, so signals cross a column only on Metal5 and the north and
south edges stay free for the clock, ring and test pins. Each pair faces the
other across a channel of 120 um that holds its read registers and bank
multiplexer, the upper macro as drawn (pins down) and the lower one mirrored
(pins up). Rows end 20 um away from every macro. The placement is given in the
following table.

=======  ==============================================  ===================================
Column   Macros, in order                                Height
=======  ==============================================  ===================================
West     From the north: ``u_applet0``, channel,         4 x 336.46 + 2 x 120 = 1,586 um,
         ``u_applet1``, then from the south:             168 um between the pairs
         ``u_native1``, channel, ``u_native0``
East     From the south: ``u_data0``, channel,           2 x 336.46 + 120 + 130 + 191.34 +
         ``u_data1``, 130 um gap, ``u_stack``, channel,  120 + 118.78 = 1,353 um, then 101
         ``u_handler``, then the keep-out                um to the 300 um keep-out
=======  ==============================================  ===================================

The units in the centre are placed by the placer toward the macros they use:
fetch queue and fold decoder toward the applet pair, stack cache and trap
unit toward the east column, IF toward the native pair, the memory stage
toward the data pair, the external SRAM controller along the south and the
ring node along the north. The trim fuse keep-out is a 300 x 300 um hard
blockage in the northeast corner of the core, with no cells and no signal
routing on Metal1 to Metal5.

14.4 SRAM port cells
--------------------

The external SRAM port leaves about 1.5 ns between a launching register and
its output pad at the slow corner, and the read path leaves about 0.7 ns
(section 16.3). Global placement pulls the port's registers toward the logic
that feeds them, up to 3 mm of wire from their pads. The placement therefore
moves every output and enable register of the port, the gates between such a
register and its pad that serve that pad alone, and every ``sram_dq`` capture
register to the row point nearest the pad's core-side pin, ahead of the scan
stitch. The scan-out multiplexer of each chain stands beside its
``sram_addr`` pad for the same reason. A register's other loads then take the
long wire, inside a full clock cycle.

Most ``sram_dq`` pads face a macro column, so their registers stand in the
nearest rows, 80 to 400 um of wire from the pad. The gate into each pad's
output enable is given drive 2 at placement, and the enable register's scan
load gets a buffer of its own beside the register, since the chain order can
put the next scan flip-flop far away. Timing repair may size the gate down
again where the path meets timing with margin.

14.5 Spare cells
----------------

Islands of spare cells are spread over the core, so that a logic fix found
after the base layers are made can be wired in metal and vias alone
(integration notes, section 9). The islands do not stand in the RTL. The
flow adds them as fixed cells ahead of global placement, on a grid that the
floorplan script derives (section 14.5.3). Their cells serve no function
until a later change connects them, and no figure of the function includes
them (section 14.5.8).

14.5.1 Cell mix
~~~~~~~~~~~~~~~

The mix follows the design's own cells and the fixes that metal-only
changes usually need. The most common cell types of the routed release 1.2
netlist (``runs/release_1_2.rst``) are given in the following table, with
the spare that can take the place of each.

===========  ==========  =====================================================
Cell type    Cells       Spare
===========  ==========  =====================================================
buf          7,253       ``spare_K_buf``
inv          6,647       ``spare_K_inv``
a22oi        6,245       ``spare_K_a22oi``
sdfrbpq      4,230       ``spare_K_dff``
o21ai        3,324       ``spare_K_a22oi``, with A1 and B1 as the ``o21ai``'s A1
                         and A2, and its B1 on both A2 and B2
nand2        3,039       ``spare_K_nand2``
nor2         1,561       ``spare_K_nor2``
a21oi        977         ``spare_K_a22oi``, with B1 and B2 joined
a21o         840         ``spare_K_a22oi``, with B1 and B2 joined, and
                         ``spare_K_inv``
===========  ==========  =====================================================

The fixes that metal-only changes usually need are an inverted polarity,
a signal qualified by an enable, a choice between two signals, a load split
or a slow net repaired, and a signal delayed or held for a cycle. An
inverter, a two-input NAND and NOR, an AND-OR-invert gate, a buffer and a
flip-flop cover them. The gates have drive 1, like most of the logic they
would stand beside. The buffer has drive 2, so that it can take over a load
such as the 96 fF that a ``buf_1`` drove at the end of release 1.2's worst
path (``runs/release_1_2.rst``, section 5). The flip-flop is the design's scan flip-flop with reset, so that a
register added by a fix has the reset, the clock-to-output time and the
footprint of the others. Each island holds one cell of each type, because a
fix takes a few cells in one place. A fix that needs two cells of one type
takes the second from a neighbouring island, one pitch further.

The AND-OR-invert gate alone gives an inverted choice between two signals.
One island makes a true 2:1 multiplexer from three of its cells. The
AND-OR-invert gate takes the data inputs on A1 and B1, the select on B2 and
the select inverted by the island's inverter on A2, and the NAND2 with both
inputs joined inverts the gate's output. The data path then passes two
gates, so the multiplexer is budgeted as two gates. At 150 um it adds about
0.56 ns at the slow corner with 5% OCV, above the 0.5 ns of one gate
(section 14.5.2), and it needs a path with that much slack.

The cells of island ``K`` are given in the following table.

=====================  ======================  ==========
Instance               Kit cell                Width (um)
=====================  ======================  ==========
``spare_K_nand2``      ``sg13g2_nand2_1``      1.92
``spare_K_nor2``       ``sg13g2_nor2_1``       1.92
``spare_K_inv``        ``sg13g2_inv_1``        1.44
``spare_K_a22oi``      ``sg13g2_a22oi_1``      2.88
``spare_K_buf``        ``sg13g2_buf_2``        2.40
``spare_K_dff``        ``sg13g2_sdfrbpq_1``    16.80
``spare_K_tielo_a``    ``sg13g2_tielo``        1.92
``spare_K_tielo_b``    ``sg13g2_tielo``        1.92
``spare_K_tiehi``      ``sg13g2_tiehi``        1.92
Island                 9 cells in 3.78 um      33.12,
                       rows                    125.2 um2
=====================  ======================  ==========

14.5.2 Distance
~~~~~~~~~~~~~~~

Every standard cell of the core has a spare of each of the six types
within 150 um, as the Manhattan distance between cell centres. The function
cells count here, and fill, decap, antenna diodes, pads and macros do not.
The distance is derived from the delay that a fix may add at the slow
corner. The plan allows a fix 0.5 ns, 5% of the 10 ns period, for one spare
gate and its two wires, so that a fix that inserts one gate fits on any
path with that much slack. A path with less slack needs a fix elsewhere or
new base layers.

A fix at distance ``d`` adds a wire of about ``d`` from the driving cell to
the spare's input and another from the spare's output to the load. The
wires are taken as 0.20 um wide on Metal2 and Metal3, with the plain values
per micrometre of the kit's technology LEF and the extraction's factor of
1.12 at the slow corner. The gates are taken from the slow Liberty
(1.08 V, 125 C) with a 0.2 ns input slew, their drive as the rise of delay
with load. The derivation is given in the following table.

========================================  =============================================  ============
Quantity                                  Arithmetic                                     Value
========================================  =============================================  ============
Metal2 capacitance                        0.20 um x 1.81E-5 pF/um2 + 2 x 4.47E-5 pF/um   0.093 fF/um
Metal3 capacitance                        0.20 um x 1.20E-5 pF/um2 + 2 x 4.48E-5 pF/um   0.092 fF/um
Wire capacitance at slow                  0.093 fF/um x 1.12                             0.104 fF/um
Wire resistance, Metal2 and Metal3        0.103 ohm per square / 0.20 um                 0.515 ohm/um
Slowest spare gate into one input pin     ``sg13g2_a22oi_1``, output rising, 5 fF        0.20 ns
Its drive                                 ``sg13g2_a22oi_1`` and ``sg13g2_nor2_1``,      9.1 ns/pF
                                          output rising
Drive of the cell that feeds the spare    Drive 1 (``sg13g2_inv_1``,                     4.5 ns/pF
                                          ``sg13g2_nand2_1``), output rising
Spare input pin on that cell              2.9 fF x 4.5 ns/pF                             0.013 ns
Delay per micrometre of distance          (9.1 + 4.5) ns/pF x 0.104 fF/um                1.41 ps/um
Wire delay of one 150 um wire             0.5 x 77 ohm x 15.6 fF                         0.6 ps
Left for the wires                        0.50 ns / 1.05 (OCV) - 0.20 ns - 0.013 ns      0.263 ns
Largest distance                          0.263 ns / 1.41 ps/um                          186 um
Distance of the plan                      186 um rounded down                            150 um
========================================  =============================================  ============

The distributed delay of the wires is negligible at these lengths, and the
delay grows with the capacitance that the two gates drive. The Liberty
tables give the same result at 150 um: the ``a22oi_1`` takes 0.333 ns into
18.6 fF, and the 18.5 fF added on the feeding cell costs it 0.083 ns, so
the fix adds 0.44 ns with 5% OCV. The 0.06 ns left below 0.5 ns covers the
slower edge that the spare passes to the next gate and the coupling
capacitance to neighbouring wires, which the plain LEF values leave out.

The distance of 150 um holds for a fix whose spare is fed by a drive-1
inverter or NAND2 or by a stronger cell. Two of the design's common cells drive more weakly,
and the same derivation with their drive gives the figures in the following
table. Their drive is taken from the slow Liberty in the same way, on their
slowest input.

======================================  ===========  ================  ==============
Cell that feeds the spare               Drive        Largest distance  Fix at 150 um
======================================  ===========  ================  ==============
``sg13g2_inv_1``, ``sg13g2_nand2_1``    4.5 ns/pF    186 um            0.44 ns
``sg13g2_a22oi_1``                      9.1 ns/pF    132 um            0.53 ns
``sg13g2_o21ai_1``                      10.6 ns/pF   119 um            0.56 ns
======================================  ===========  ================  ==============

The plan keeps 150 um as an accepted limitation. A distance of 115 um
would need about 1.8 times as many islands. Release 1.3's 143 islands took
17,903 um2, 0.60% of the core less keep-out, so 1.8 times as many would
take about 1.08%, and with release 1.3's function cells at 52.19% the
utilization would pass the 53.0% that section 14.1 allows
(``runs/release_1_3.rst``, section 5). A fix fed by an ``a22oi_1`` or an
``o21ai_1`` from farther than its distance in the table therefore puts the
spare buffer or inverter of the island nearest the feeding cell in front of
the long wire, or takes its spare gate from an island nearer the feeding
cell. Where neither serves, the fix needs a path with up to 0.56 ns of
slack.

14.5.3 Islands and area
~~~~~~~~~~~~~~~~~~~~~~~

The islands stand on a square grid of 125 um pitch over the core, 14 points
a side, centred on the core and 63.5 um and 64.5 um from its edges. No
point inside the grid lies farther than 125 um from a grid point (half a
pitch in x plus half a pitch in y), and no point of the core farther than
128 um, at its corners. The floorplan script derives the grid from the rows
after it has placed the macros and cut the rows. It drops every point that
has no room for an island next to it, which are the points on a macro, its
20 um halo, the fuse keep-out or a pad-side channel. The pad-side channels
are the rows within 40 um of each core edge, which hold the SRAM port's
registers, their pad gates and the scan-out multiplexers (section 14.4).
The script then samples the middle of every row every 10 um and adds
islands one at a time wherever a sample lies farther than 125 um from every
island, as in the 120 um channels between facing macros and the strips
beside the halos and the keep-out. Function cells stand only in rows, so
every function cell then lies within 125 um of an island's point wherever
placement puts it. That keeps 25 um of the 150 um for the spread of an
island's own cells and the spacing of the samples.

The cells of an island stand in two neighbouring rows at its point. One row
holds the flip-flop and two tie cells (20.6 um), and the other the five
gates and the third tie cell (12.5 um). Every cell of an island therefore
lies within about 11 um of the island's middle. The islands are placed and
fixed before global placement, which places the function's cells around
them. The spare-cell check measures, on the routed layout, the largest
distance from a function cell to its nearest spare of each type, and fails
above 150 um (section 18.5).

The count and area are given in the following table. The count follows
from the grid and the floorplan, and the record of the layout gives it.

==========================================  =======================================  ==============
Quantity                                    Arithmetic                               Value
==========================================  =======================================  ==============
Grid points over the core                   14 x 14 (1,752.00 um / 125 um)           196
Grid points kept                            196 less those on a macro, a halo, the   Record of the
                                            keep-out or a pad-side channel           layout
Islands added                               Where a row sample lies farther than     Record of the
                                            125 um from every island                 layout
Island cells                                One of each of the six types and three   9
                                            tie cells
Island area                                 33.12 um of cells x 3.78 um              125.2 um2
==========================================  =======================================  ==============

The utilization of section 14.1 counts the spare cells, since they take
rows, and must come to 52% within one point with them. The layout report
gives it with and without the spares. The layout from RTL at commit
``9ed629b`` holds 141 islands, 121 on the grid and 20 added, whose 1,269
cells take 17,652 um2, and no function cell of its routed layout lies
farther than 127.1 um from a spare of each type (own checks on
``build/flow``). The record of the baseline layout gives the final figures.
For comparison, release 1.3 had 143
islands, 121 on the grid and 22 added, whose 1,287 cells took 17,903 um2,
0.60% of the core less keep-out (``runs/release_1_3.rst``, sections 5 and
7).

14.5.4 Tie-offs
~~~~~~~~~~~~~~~

Every spare input is tied, through the island's own tie cells, to the value
that keeps the cell's output steady. The flip-flop's reset is inactive and
its scan enable low. The inputs reach the supplies only through tie cells,
as every constant input of the design does, and a later fix cuts one pin
from its tie net in metal alone. The flip-flop's clock pin is not tied
(section 14.5.5). The tie-offs are given in the following table.

======================  ============================  ===========  ===================  ======================
Cell                    Inputs                        Tied to      Net                  Output
======================  ============================  ===========  ===================  ======================
``spare_K_nand2``       A, B                          0            ``spare_K_low_a``    Y = 1, open
``spare_K_nor2``        A, B                          0            ``spare_K_low_a``    Y = 1, open
``spare_K_inv``         A                             0            ``spare_K_low_a``    Y = 1, open
``spare_K_buf``         A                             0            ``spare_K_low_a``    X = 0, open
``spare_K_a22oi``       A1, A2, B1, B2                0            ``spare_K_low_b``    Y = 1, open
``spare_K_dff``         D, SCD, SCE                   0            ``spare_K_low_b``    Q = 0 after the first
                                                                                        clock edge, open
``spare_K_dff``         RESET_B                       1            ``spare_K_high``
======================  ============================  ===========  ===================  ======================

``spare_K_tielo_a`` drives ``spare_K_low_a`` (6 pins), ``spare_K_tielo_b``
drives ``spare_K_low_b`` (7 pins) and ``spare_K_tiehi`` drives
``spare_K_high`` (1 pin), within the library's fanout limit of 8. Every
spare output is left without a net. The flip-flop's Q is unknown after
power-up until the first clock edge loads its tied D, and nothing reads it.

14.5.5 Clock of the spare flip-flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin of each spare flip-flop is on the root of the shift group
whose region holds its island (section 12.1). The flow connects it after
it has assigned the function's flip-flops to their groups and before the
clock tree is built, so that the tree takes the spare as one more sink of
its group and balances it with its neighbours. The flip-flop is then timed
like any other register, and a later fix needs no clock wiring to use it.
In test mode the root carries the group's delayed test clock, and the
spare, which is in no chain, shifts nothing. Its D, SCD and SCE stay tied
low, so that Q goes to 0 at the first clock edge, and its reset stays
inactive.

Two other connections are ruled out, for the following reasons.

- The core clock multiplexer's net, ahead of the group roots. Its own loads
  are the four group multiplexers and the macro clock gate beside it, and
  the clock tree stage takes every buffer off that net (``flow/cts.tcl``)
  to keep the SRAM port's output paths (section 16.3). The multiplexer
  alone would then drive one more load for every island, spread over the
  whole core, far above Liberty's fanout limit of 8.
- A tied clock. It adds no sink and takes no clock power, but it leaves
  every spare flip-flop an unclocked register, which the sign-off's
  constraint check reports as a fault of the timing setup.

The clock pin of a spare flip-flop toggles in every cycle although the
flip-flop holds. In release 1.3, whose 143 spare flip-flops stood on leaves
of the core clock tree, they added 0.48 mW of sequential power and
0.10 mW of clock power to the workload (``runs/release_1_3.rst``, section
5).

A later fix that uses a spare flip-flop must do the following.

1. Keep CLK on the leaf of its group's tree that the clock tree gave it.
2. Move RESET_B from ``spare_K_high`` to a buffer of the core reset tree
   with fewer than 8 loads, if the register must be reset.
3. Leave SCD and SCE tied, so that the flip-flop stays out of the chains.
4. Time setup and hold at the slow and fast corners, and rewrite the frozen
   table and the scan description, which names the flip-flop among those
   outside the chains.

A spare flip-flop serves only a fix in the core clock domain, because it is
clocked from a root of the core clock and takes its reset, when a fix
needs one, from the core reset tree. A fix of the ring node's logic
therefore takes spare gates only, and a new register in the ring domain
needs new base layers.

14.5.6 Scan
~~~~~~~~~~~

No spare is in a scan chain. Scan insertion and the chain order leave the
spare flip-flops out, so that the eight chains hold the function's
flip-flops alone and stay within 5% of each other in their four groups,
with a lockup latch only where section 12.1 puts one. A spare flip-flop in
a chain would change the chains' lengths and their shift order, and the
spare would have to be taken out again when a fix uses it. The chain rule
of section 12.1 and the layout report's chain check name the spare
flip-flops apart by ``spare_*_dff``, and the check still fails on any other
scan flip-flop outside a chain. The record of the layout gives the chains'
lengths.

14.5.7 Names and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare and tie instance of an island is named ``spare_K_TYPE`` and
every tie net ``spare_K_low_a``, ``spare_K_low_b`` or ``spare_K_high``,
where ``K`` is the island's number in the spare-cell map (integration notes,
section 9.4). The flow places the islands as fixed cells and marks every
spare instance and tie net ``dont_touch``, the spare flip-flops once the
clock tree has taken them as sinks, because the tree builder takes no
``dont_touch`` sink. Every repair, resizing, buffering and hold repair of
the flow, at placement, at the clock tree and after routing, holds them as
it holds the macros, so that none removes, resizes, moves, buffers or uses
them. A repair connects no cell that it did not make, and only a metal-only
change made by the steps of the integration notes takes a spare. The frozen
table of such a change can therefore list the spares by ``spare_*``, and the
spare-cell map gives each one's type and place.

The spare-cell check of a later release holds the spares that its fix uses
apart, by the names in the exceptions of its frozen table. Their inputs may
leave the tie nets and their outputs may drive nets. A function cell that
is left without a spare of some type within 150 um, because the fix took
its nearest one, is listed and reported by the check, and does not fail it.

14.5.8 Figures reported apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout report and the record of the layout give the function's cell
count and area without the spare cells, and the spare cells by type apart.
No figure of the function includes them. Utilization is given with and
without them (section 14.5.3). The hold-buffer share of section 16.1 is
taken of the function's cell area, so that the spares do not lower it. The
identification register's cells are cells of the function, since the RTL
holds them.

15 Power grid
=============

15.1 Grid
---------

Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 carry the core ring and
the grid, fed from four core VDD and four VSS pads, one pair in the middle of
each side. The grid is made of the parts in the following table.

=====================  ============  ==========  ==========================================
Part                   Layer         Width       Pitch and use
=====================  ============  ==========  ==========================================
Core ring              TopMetal1,    5.0 um      2.0 um spacing, 4.5 um from the core
                       TopMetal2
Pad straps             TopMetal2 or  Fingers of  From each core supply pad's core-side pin
                       TopMetal1     at most     straight to its own net's ring segment on
                                     28 um       its side, 3 um from the other net
Cell rails             Metal1        0.44 um     Every row, joined to TopMetal1
Vertical stripes       TopMetal1     2.2 um      75.6 um, landing on the ring's north and
                                                 south segments
Horizontal stripes     TopMetal2     2.2 um      75.6 um, landing on the ring's west and
                                                 east segments
Macro straps           Metal5        2.2 um      20 um, across each macro's Metal4 supply
                                                 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``),
                                                 joined to TopMetal1
=====================  ============  ==========  ==========================================

15.2 IR-drop budget
-------------------

Static IR drop must stay within 2% of the supply on each rail at 1.25 times
the higher of two powers: the sustained applet workload and full-rate shift
with random patterns. Static drop is linear in current, so the limit at the
measured power is 2% / 1.25 = 1.6%. The chip is one level, so the whole budget
belongs to it. The analysis feeds each rail at its four supply pads, on
each strap finger over the pad's core-side pin, so that the straps and the
ring are in the drop. The workload's power is taken over the sustained
applet workload alone, from the core's start to its halt, without the load
of the applet over the ring. Sign-off measures the drop at the workload's
power. The project's own script measures both modes from simulated activity
on the routed netlist (the workload, and random patterns shifted through all
eight chains at 25 MHz through the stagger) and holds the higher one on the
core grid at 1.25 times its power against 2%.

16 Timing budgets
=================

16.1 Clocks
-----------

Every target is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is also met at the fast corner. The uncertainty is 0.3 ns for setup and
0.05 ns for hold on ``clk`` and ``sram_clk``, and 1.2 ns and 0.05 ns on
``test_clk``. Hold buffers must stay under 8% of the cell area.

16.2 Macros
-----------

The slow-corner clock-to-output times of the macros are 7.25 ns (1024x32),
6.38 ns (512x32) and 5.0 ns (256x16), and the address hold time is 0.85 ns.
A 1024x32 read leaves about 2.1 ns of the 10 ns cycle after 5% OCV and the
setup uncertainty, before the early macro clock is counted. A 2:1 bank multiplexer, the wire across the channel and the
register's setup take most of it, so every read is registered beside its
macro and no logic follows the read in the same cycle.

16.3 External SRAM port
-----------------------

The port has an output delay of 4.5 ns and an input delay of 5.0 ns, both
against ``sram_clk`` at its pin. The read path from the ``clk`` pad to the
capture register beside the ``sram_dq`` pad is budgeted in the following
table at the slow corner. The times count from the ``clk`` input pad's output,
which both the launch and the capture clocks share.

=========================================  ===========  ============
Step                                       Launch (ns)  Capture (ns)
=========================================  ===========  ============
Wire to the ``sram_clk`` pad               0.2
``sram_clk`` output pad into 5 pF          3.4
Input delay                                5.0
``sram_dq`` input pad at 0.5 ns edge       0.9
Wire to the capture register               0.1
5% late derate on chip delays              0.2
Capture edge                                            10.0
Clock multiplexer and tree to the capture               1.0
register, less 5% early derate
Setup time and uncertainty                              -0.5
Total                                      9.8          10.5
=========================================  ===========  ============

The figures are estimates from the pad and cell tables of the kit at the
slow corner, made before layout. The read path closes with about 0.7 ns to
spare when ``sram_clk`` drives 5 pF. Taken from a tree leaf instead, ``sram_clk`` would carry the tree's
insertion delay into the launch column and leave the path short. At 10 pF the
``sram_clk`` pad takes 4.3 ns instead of 3.4 ns, and the margin falls to about
0.2 ns at a tree insertion of 1.4 ns. The board load on ``sram_clk`` is
therefore limited to 5 pF (section 16.5).

The write and address outputs come from registers beside their pads
(section 14.4). Their
pad delays appear on both sides of the check against the 4.5 ns output delay,
so the setup margin is about 2 ns, reduced by the 0.9 ns by which a pad into
10 pF is slower than the ``sram_clk`` pad into 5 pF. The same difference
adds to their hold margin. At the fast corner the estimates give about
1.2 ns of hold margin on ``sram_dq`` and about 0.3 ns on the outputs, before
the clock tree adds its insertion delay to the output launch.

16.4 Ring
---------

The ring ports have 40 ns of input and output delay against ``ring_clk`` at
its pin, which leaves about 60 ns of the 100 ns period to each path through
a pad. With a minimum input delay of 0 ns, the hold check on the ring inputs
needs the input path to be slower than the ring clock's insertion delay, which
the flow's hold repair provides.

16.5 Board loads and drivers
----------------------------

The port constraints use the board loads and drivers in the following table.
An output's board load is the pin capacitance of the device it drives plus a
short trace. An input's driver models the edge at the pad. The input delays
already include the external device's own drive into the board, so a board
load is not placed on input ports, where it would be counted twice.

=================  ==========================================  ==========  ===============================
Group              Ports                                       Board load  Input driver
=================  ==========================================  ==========  ===============================
SRAM outputs       ``sram_addr[16:0]``, ``sram_ce_n``,         10 pF       none (outputs)
                   ``sram_we_n``, ``sram_oe_n``,
                   ``sram_bw_n[1:0]``
SRAM data          ``sram_dq[15:0]``                           9 pF        0.5 ns input transition
Forwarded clock    ``sram_clk``                                5 pF        none (output)
Ring outputs       ``ring_tx_data``, ``ring_tx_sync``          5 pF        none (outputs)
Clock inputs       ``clk``, ``ring_clk``, ``test_clk``         none        ``sg13g2_buf_8``
Other inputs       ``rst_n``, ``ring_rst_n``,                  none        ``sg13g2_buf_4``
                   ``ring_rx_data``, ``ring_rx_sync``,
                   ``test_mode``, ``scan_en``
=================  ==========================================  ==========  ===============================

The 10 pF on the SRAM address and control pins is a 128K x 16 SRAM's input
capacitance (up to about 8 pF) and a trace of a few centimetres. The data
pins carry 9 pF, the SRAM's I/O capacitance and a shorter trace, because the
bidirectional pad's delay table ends at 10 pF and its bond pad and wire add
about 0.3 pF. ``sram_clk`` is one
point-to-point clock input with a short trace. The ring pins drive one
neighbour's input at 10 MHz. The loads lie within the output pads' delay
tables (15 pF for ``sg13g2_IOPadOut16mA``, 10 pF for
``sg13g2_IOPadInOut16mA`` and ``sg13g2_IOPadOut4mA``), though above their
Liberty capacitance limits, so the pads' outside pins are held to the tables'
range instead. ``sram_dq`` is bidirectional. A driving cell on it would see
the board load and, as ``sg13g2_buf_8``, add about 10 ns to the read
path through its own delay and the slow edge at the pad, so its input edge is
given as a transition. Each input driver sees only the pad's own input
capacitance of about 0.3 pF.

17 Throughput
=============

The workload run of the testbench prints three throughput figures from the
performance counters, read over the ring, and compares the counts with the
reference model. The figures are defined in the following table, with the
values of the workload run at the default depth of 15.

============================  ==========================================  ======  ========
Figure                        Definition                                  Bound   Workload
============================  ==========================================  ======  ========
``uops_per_cycle``            ``CNT_UOPS`` / ``CNT_ISSUE_CYCLES`` over a  >= 1.0  1.00
                              straight-line block of folded groups of at
                              most four bytes that all hit in the cache
``cycles_per_stack_entry``    ``CNT_STACK_STALLS`` /                      <= 1.0  0.50
                              ``CNT_STACK_ENTRIES`` over a push and pop
                              sequence that forces spills and fills
``trap_cycles``               ``TRAP_CYCLES``, from the cycle in which    <= 7    5
                              FD raises the trap (counted as 1) to the
                              cycle its handler's first instruction is
                              in ID
============================  ==========================================  ======  ========

The run counts 256 micro-ops in 256 issue cycles over the four-byte groups
and 192 stall cycles for 384 spilled and filled entries. It also checks that
its 7-byte groups issue within 5% of 4/7 of a micro-op per cycle (section
2.3).

``CNT_ISSUE_CYCLES`` counts Java-mode cycles, except those in which FD waits
for the queue after a redirect (``JAVA_ENTER``, a taken branch, a trap
return or a resume in Java mode) before the first group behind it issues,
and those in which a bytecode that traps is at the head of FD, which
``TRAP_CYCLES`` covers. The Java-mode cycles of a stop's drain are counted
(section 5.3.7). Over
groups longer than four bytes the figure falls to 4 divided by the average
group length. The counters from ``CNT_CYCLES`` to ``CNT_TRAPS`` register
each event first, so they show it one cycle after it happens.

18 Verification
===============

18.1 Testbench runs
-------------------

The self-checking testbench (``tb/jfe_tb.sv``) drives only the chip's pins. It
loads each case over the ring, starts the core, waits until it halts, reads
the expected words and the counters back over the ring and compares them with
the reference model's values. The model (``model/jfe_model.py``) runs a
case from ``BOOT_PC`` until the core stops and gives the memory contents, the
control registers and the counts that do not depend on timing. Where the
background fill makes a count depend on timing, the model gives no value for
it, and the testbench does not compare it. The cases in ``tests/cases`` are
generated by ``model/gen_cases.py`` from the programs in ``model/programs``
and from seeded random bytecode streams, each with a ``README.txt`` that
states what it exercises.

Sign-off runs the testbench once for each of the twelve runs in
``design.json``, at the default depth. The ``+test`` plusarg of a run may
name several tests, separated by commas. They run in the order given, each
from power-up, and the run's watchdog is the sum of theirs. Every test can
also be run alone by its name. The runs are given in the following table
with their tests, case folders and directed checks.

=================================  ==================================  ====================================================
Run (``+test=``)                   Case folders                        Content
=================================  ==================================  ====================================================
``workload``                       ``workload``                        Sustained applet workload, the three throughput
                                                                       figures of section 17, the issue rate of 7-byte
                                                                       groups and the activity for power
``fold_patterns``                  ``fold_patterns``,                  Every fold pattern and single, groups of 7 and 8
                                   ``branch_restore``,                 bytes, every branch condition, wrong-path bytecodes
                                   ``opcode_sweep``                    behind taken branches, every hardware bytecode in
                                                                       each byte lane, every defined trapping opcode
``spill_fill``                     ``spill_fill``, ``popped_read``,    Spills and fills at stack heights 8 to 24, aliasing
                                   ``proto_write_back_spilled``,       of slots ``s`` and ``s + STACK_CACHE_DEPTH``, popped
                                   ``proto_reader_in_id``,             slots read from ID, and three of the protocol
                                   ``proto_port_order``                models' counterexamples
``dependence``                     ``dependence``,                     Dependence distances 1 to 4 for micro-ops and native
                                   ``proto_fill_store``,               code, the load-use stall, and two fill cases of the
                                   ``proto_fill_store_in_flight``      protocol models
``handler_stack``                  ``handler_stack``,                  Handlers for ``getstatic``, ``i2l``,
                                   ``proto_handler_push``,             ``invokestatic`` and ``ireturn`` with the window
                                   ``proto_branch_stall``              partly full and full, a handler's push by a write to
                                                                       ``JSP``, the branch stall
``applet_conflict``                ``applet_conflict``,                Handler loads from the applet store, ring read-backs
                                   ``proto_fill_guard_stress``         of the applet store and the handler table while Java
                                                                       runs, spills and fills while the ring holds MEM
``native``                         ``native``, ``xsram``,              Every RV32I instruction, external SRAM reads and
                                   ``native_regs``                     writes of every size and byte lane, every native
                                                                       register
``random``                         ``random_1``, ``random_2``,         Seeded random bytecode streams with forward branches
                                   ``random_3``
``ring,chip_id``                   ``native_rules``                    Test ``ring``: every command and region,
                                                                       ``WRITE_NEXT`` chains, overruns, bad commands,
                                                                       back-to-back READs, the crossing latency of section
                                                                       7, the stack registers and their directions, ring
                                                                       accesses and a ring stop in Java mode, byte and half
                                                                       stores to the control registers. Then test
                                                                       ``chip_id``, the identification register and its
                                                                       reset cases (section 18.6).
``resets``                         none                                A core reset at six phases of ``clk`` in
                                                                       mid-traffic, core and ring resets at eleven points
                                                                       of a WRITE and a READ handshake, short core resets,
                                                                       a ring reset while the core runs, a core reset in
                                                                       the middle of stack bytecodes, READ and WRITE while
                                                                       the core is held in reset, the first frame
                                                                       after each reset ends, and core resets in the
                                                                       cycles of external SRAM stores (below)
``bist,collisions,stop_resume``    none                                Test ``bist``: BIST twice over the ring, every macro
                                                                       after it, a start while the core runs. Then tests
                                                                       ``collisions`` and ``stop_resume``, the enables and
                                                                       holds of section 18.7.
``shift``                          none                                Test-mode pin rules throughout test mode, entered in
                                                                       the middle of an external SRAM write, shift and
                                                                       capture with random data on the scan-in pins,
                                                                       resets during shift, the scan-out pins after a
                                                                       flush with 0, a ring exchange on ``test_clk`` in
                                                                       ``capture``
=================================  ==================================  ====================================================

Two directed checks test behaviour that no case folder reaches. The
``ring`` test sends four WRITEs and four READs of the external SRAM while the
core is stopped, and requires each access's first SRAM cycle, of the right
kind, to start on the fifth rising edge of ``clk`` after ``req`` rises
(section 7). The testbench runs ``ring_clk`` at a tenth of ``clk``, with
``clk`` rising 5 ns after ``ring_clk``, so no edges of the two clocks
coincide. The bench counts the ``clk`` edges from the second rising edge of
``ring_clk`` after the frame's last bit is driven, which is the edge that
raises ``req``.

The ``resets`` run also resets the core in external SRAM stores: a ring
WRITE of a word, and native word, half and byte stores. ``rst_n`` falls at
0.1, 0.45 and 0.9 of the period into cycles -1 to 2 of the write table of
the interface specification (section 3.3), 48 trials in all. The testbench
first measures each store's first write cycle on the pins without a reset,
and in every trial it checks the number and time of the write cycles that
reach the pins, so each reset falls where it was placed. After each reset a
READ in the first frame, and the SRAM model, must show the old word, the new
word or, for a word store, the new lower half under the old upper half. The
written halves differ from the pull-up's idle 0xFFFF, and every allowed
outcome must occur at least once. On the release 2.0 RTL, which turned the
data drivers off with the raw ``rst_n`` pin, 30 trials stored 0xFFFF in a
written half (0x3836_FFFF after a reset in cycle 0 of a word store). Only one
byte lane and the upper half-word of a word are stored, and the pull-up is
the only idle bus value tried.

In the RTL the scan chains do not exist yet, because they are stitched in the
layout (section 12.1), and their ends are tied to 0. The scan-out pins
``sram_addr[7:0]`` therefore read 0 throughout test mode in the RTL, and rule
T3 of the interface specification applies to the stitched netlist. The
``shift`` run shifts 0 into every scan-in pin for 1,024 cycles, about twice
the longest chain of the stitched netlist (chains of 528 to 529 flip-flops
in the layout from RTL at commit ``9ed629b``, by the own checks on
``build/flow``), and then requires 0 on every scan-out pin for 32 cycles.
The check holds for the RTL and for the stitched netlist, whose chains then
hold only 0.

Sign-off runs the testbench on the RTL, on the synthesized netlist and on the
final netlist. Its configuration adds one extra bench of the same chip, the
stop testbench (``tb/jfe_stop_tb.sv``) with its five runs (section 18.6). Mutants are given
in section 18.4, coverage in section 18.7 and the time of each bench's runs
in section 18.8.

18.2 Depth runs
---------------

``make depths`` (``scripts/run_depths.sh``) builds the testbench at depths 8,
13, 16 and 24 from a copy of ``jfe_chip`` with the default changed, and runs
the stack cases generated for each depth (the folders ending in ``_d8``,
``_d13``, ``_d16`` and ``_d24``): ``spill_fill``, ``handler_stack`` (not at
13), and the eight ``proto_`` cases. Every depth passes. Together with the
runs at the default depth of 15 this covers both ends of the supported range
and depths on either side of 16.

18.3 Protocol models
--------------------

``make model`` runs the two Murphi models of section 4.6 and every variant in
which one rule is replaced by the rule it fixed, and requires every full
model to pass and every variant to fail with its counterexample. The full
models run on two threads and the variants on one, so that each
counterexample is a shortest one. The results of one such run are given in
the following table. The times are the verifier's wall-clock times on a
shared machine. Every full model stays within the five-minute limit.

==============================  ==========  =======  =====================================
Run                             States      Time     Result
==============================  ==========  =======  =====================================
``stack_messages``              7,283,112   192 s    No error
``stack_pipeline``              1,236,116   136 s    No error
``stack_pipeline.latency_3``    1,798,238   212 s    No error
Replaced rules, message model   38 to       0.1 s    Each fails (``WB_TAGGED``,
                                11,948      or less  ``FILL_GUARD``, ``JSP_FLUSH``,
                                                     ``PORT_ORDER``, ``WB_SPILLED``,
                                                     ``FILL_STORES``, ``FILL_RESERVES``)
Replaced rules, pipeline model  1,190 to    0.0 to   Each fails (``WB_TAGGED``,
                                347,183     36 s     ``FILL_GUARD``, ``BRANCH_STALL``,
                                                     ``WB_SPILLED``, ``FILL_STORES``)
``stack_pipeline.no_fill``      427,788     48 s     Deadlock, which shows that the
                                                     progress check can fail
==============================  ==========  =======  =====================================

Each counterexample is a testbench case at the default depth and at the four
depths of section 18.2, as the following table gives.

===================  ======================================  ===================
Variant              Case                                    Run
===================  ======================================  ===================
``WB_TAGGED``        ``proto_write_back_spilled``            ``spill_fill``
``WB_SPILLED``       ``proto_reader_in_id``                  ``spill_fill``
``PORT_ORDER``       ``proto_port_order``                    ``spill_fill``
``FILL_STORES``      ``proto_fill_store``                    ``dependence``
``FILL_RESERVES``    ``proto_fill_store_in_flight``          ``dependence``
``JSP_FLUSH``        ``proto_handler_push``                  ``handler_stack``
``BRANCH_STALL``     ``proto_branch_stall``                  ``handler_stack``
``FILL_GUARD``       ``proto_fill_guard_stress``             ``applet_conflict``
===================  ======================================  ===================

The ``FILL_GUARD`` counterexample has no sequence on the chip. It needs a
micro-op held in ID that reads a popped slot while a background fill takes
that slot's register. A background fill starts only while fewer than
``STACK_CACHE_DEPTH - 4`` slots are cached or being filled, so the register
it fills last held a slot at least four above ``JSP``. A micro-op in ID
reads no slot more than one above ``JSP``, and FD issues nothing while it is
held. This argument is not checked by the models. The case
``proto_fill_guard_stress`` therefore spills and fills while ring accesses
hold MEM at varying phases, instead of reproducing the trace.

18.4 Mutants
------------

Sign-off draws mutants from the RTL and requires the runs to catch them,
26 of 30 of the draw over all modules and 14 of 20 of the draw over control
logic. No mutant is drawn inside ``jfe_clock_delay``, whose delays are its
function. The draw follows the text of each expression, so a change of the
RTL draws other mutants. The main testbench's twelve runs must meet both
bars alone, since a release run leaves the stop testbench out, and they are
run on the default draw and on two further draws. The results are given in
the following table. The runs of commit ``9ed629b`` used a copy of
``signoff/jfe_chip.toml`` without the stop testbench, with ``signoff run
--only mutants`` and ``--seed 1`` or ``--seed 2`` for the further draws.

=================================================  ====================  ====================
Run                                                All modules           Control logic
=================================================  ====================  ====================
Release 1.0 sign-off (``runs/release_1_0.rst``)    26 of 30              19 of 20
Release 1.2 RTL, main testbench alone              25 of 30              19 of 20
(``runs/eco_stop_resume.rst``, section 2)
Release 1.3 sign-off (``runs/release_1_3.rst``,    26 of 30              19 of 20
section 5), stop testbench counted
Commit ``9ed629b``, main testbench alone,          26 of 30, 1 proved    19 of 20
default draw                                       equivalent
Commit ``9ed629b``, main testbench alone,          28 of 30, 1 proved    19 of 20, 2 proved
``--seed 1``                                       equivalent            equivalent
Commit ``9ed629b``, main testbench alone,          26 of 30, 1 proved    19 of 20, 1 proved
``--seed 2``                                       equivalent            equivalent
Release 2.0 RTL with the bank clock gates,         26 of 30, 1 proved    19 of 20, 1 proved
main testbench alone, default draw                 equivalent            equivalent
Release 2.0 RTL, main testbench alone,             27 of 30              17 of 20
``--seed 1``
Release 2.0 RTL, main testbench alone,             26 of 30              17 of 20
``--seed 2``
Release 2.1 sign-off (``runs/release_2_1.rst``),   26 of 30, 1 proved    19 of 20, 1 proved
default draw, stop testbench counted               equivalent            equivalent
=================================================  ====================  ====================

The clock gates of release 2.0 rewrote the enables of the register banks,
so their draw moved. The release 2.0 figures come from the sign-off runs of
the integrated RTL (``runs/release_2_0.rst``), whose counts by the main
testbench alone are the ones that the sign-off prints. The default draw
holds four mutants of bank gate enables: the engine write of stack cache
entry 11 stuck at 1, the write-back term of entry 11 inverted, the enable
of entry 3 inverted, and the gate input of the handler table's read
register inverted. Each was caught. In a bank whose gate replaced its hold
multiplexer an enable mutant changes the function, so a survivor there
would be a missed test and would stand in the pending list with the bar's
figure. An enable mutant of a bank that kept its hold multiplexer only
wastes power, and the sign-off replaces it where its proof shows that no
output changes. None survived in this draw. The further draws come from ``signoff run
signoff/jfe_chip.toml --only design,bench,mutants --seed 1`` and ``--seed
2`` on the release 2.0 RTL, which set aside 26 mutants by rule in the
first (idle RAM pins, unused reads and scan mode) and draw others in their
place. Both draws meet both bars.

The survivors of the release 2.1 sign-off are those of release 2.0's
default draw in the table below: the fetch queue's predecode bit, an
input of the stagger delay lines, the BIST ``last_address`` compare and the
read-through of ``u_applet0``, and in control logic the fill guard on a
register read in ID (``id_read_valid[0]`` stuck at 0).

The two directed checks of section 18.1 catch two mutants that no case
reaches. With the second stage of the ring agent's request synchronizer
clocked on the falling edge of ``clk``, the agent takes a request one edge
early, and the ``ring`` test sees the first SRAM cycle on the fourth edge
instead of the fifth. With the constant of the scan-out multiplexer in
``jfe_chip`` inverted, ``sram_addr[1]`` reads 1 in test mode, and the
``shift`` run sees it after the flush.

The survivors of the earlier testbench that a test at the pins can catch
have a test of their own, as the following table gives. Each was also
checked once on a copy of the RTL with the mutant applied.

=================================================  ====================  ==============================================
Mutant                                             Draw                  Test and the check that fails
=================================================  ====================  ==============================================
``~stop_requested`` stuck at 1 in ID's hold of a   Default               ``stop_resume``: the drain bound and
native instruction (``nat_offered``)                                     ``CNT_INSTRET``
The memory stage's ``m_issued`` hold inverted      ``--seed 1``          ``collisions``: a handler-table READ on a
                                                                         trap's lookup cycle returns the trap's entry
Bit 6 of a local index at window position 1        ``--seed 1``          ``collisions``: locals 64 to 127, where the
(``window_byte[22]``) stuck at 0                                         fold is lost and ``CNT_UOPS`` reads 10, not 6
``~count_ok`` stuck at 0 in FD's demand-fill       ``--seed 1``          ``collisions``: fill stalls, where
request                                                                  ``CNT_STACK_STALLS`` stays 0
Core reset taken off stage 1 of the agent's        ``--seed 2``          ``chip_id``: short core resets in P3, which
synchronizer of the ring's ``alive``                                     are served instead of dropped
``inflight_valid[1]`` stuck at 1                   ``--seed 2``          ``collisions``: the fill of slot 0 after a
                                                                         reset, where the READ never completes
``count == 0`` inverted in the stack unit's fill   ``--seed 2``          ``collisions``: ``STACK_TOP`` with 11 slots
request                                                                  cached, where ``CNT_STACK_ENTRIES`` reads 12
                                                                         and 13
=================================================  ====================  ==============================================

The survivors of the three draws are given in the following table, each
with the reason that no test at the pins can catch it.

=======================================  ==================  ==========================================================
Survivor                                 Draws               Reason it is not caught
=======================================  ==================  ==========================================================
Fetch queue predecode, bit 4 of the      Default             The range is 0x16 to 0x18 and is formed as ``op >= 0x16``
opcode stuck at 1 at the upper bound of                      and ``op <= 0x18``. Every opcode from 0x16 to 0x1F already
the trapping range 0x16 to 0x18                              has bit 4 set, and an opcode of 0x20 or more stays above
                                                             0x18 with the bit forced. Below 0x16 the lower bound is
                                                             false. The range therefore gives the same result for every
                                                             opcode, and the mutant is equivalent, which the proof of
                                                             the check did not decide within its time.
Stagger select: input of the last        Default,            These mutants stop or change the stagger select and the
stagger delay line stuck at 0,           ``--seed 1``,       delayed test clocks. The RTL clocks every register from
``scan_en`` and ``test_mode`` in the     ``--seed 2``        group root 0 (section 13), whose multiplexer has
shift request                                                ``test_clk`` on both inputs in test mode, so the select
                                                             changes nothing there, and roots 1 to 3 drive no register
                                                             until the flow moves flip-flops to them. The stagger is
                                                             checked on the final netlist by the scan shift simulation
                                                             (section 18.5).
Macro read-through: read enable of       Default,            With the read enable high during a write, the macro writes
``u_applet0`` stuck at 1, and the read   ``--seed 1``,       through and its output shows the written word instead of
enable of ``u_handler`` and of           ``--seed 2``        holding the last read word. A macro's output is used only
``u_stack`` taken as the inverse of a                        in the cycle after a read of it, and every use reads the
write enable stuck at 0                                      macro again, so the output left by a write reaches no
                                                             register that is used and no pin.
Registers without reset: the fold        Default,            The core reset asserts on a clock edge with the clock
decoder's step counter and native        ``--seed 1``        running (section 10.1) and is held for at least three
fetch's ``fetch_valid``                  (control)           cycles. Every consumer of the register is held in reset
                                                             meanwhile, and the register takes a defined value on the
                                                             first edge in reset, so the missing reset reaches no
                                                             register, macro or pin.
Fill guard on a register read in ID      Default (control)   No sequence reaches it (section 18.3)
Constant inside the ``UOP_STORE`` arm    ``--seed 2``        The fold decoder never issues ``UOP_STORE``, which is also
of the decoder                                               a coverage exclusion (section 18.7)
BIST compare of the handler table stuck  ``--seed 2``        No failing macro can be made at the pins. The macro models
at 0                                                         are ideal, and functional writes during BIST have no
                                                             effect.
``await_first`` stuck at 1 once set      ``--seed 2``        It only ends the measurement of ``TRAP_CYCLES`` at the
                                         (control)           first native instruction in ID after a trap, and no other
                                                             native instruction is in ID between a trap and its
                                                             handler's first instruction.
Stack cache tag bit stuck at 0 on the     Release 2.0         The flush clears the entry's valid bit in the same cycle,
flush arm (``g_tag[7].entry_tag[3]``)    ``--seed 1``        and a tag is compared only while its entry is valid and
                                                             is written again whenever the entry becomes valid, so the
                                                             bit reaches nothing. The proof did not decide it.
Registers without reset behind a gate:   Release 2.0         As for the registers without reset above. ``bank_read``
native fetch's ``bank_read``, decode's   ``--seed 1``,       takes ``bank_access`` on the first edge in reset, and the
``ex_dst_wen``, the memory stage's       ``--seed 2``        two fields sit behind their stage's valid bit, which the
``w_ring``                               (control)           reset clears, so no unit reads them before a valid load.
Fetch queue stale clear: the count term  Release 2.0         With the term stuck at 0 a flush with bytes in the queue
of ``queue_stale`` stuck at 0            ``--seed 2``        and no word on its way leaves those bytes past a zero count
                                         (control)           instead of clearing them. No run of the testbench shows a
                                                             difference at the pins, and whether any sequence can was
                                                             not shown. The queue's gate replaced its load in every
                                                             cycle, so this is a missed test of a gated bank, and it
                                                             stays listed here because the testbench is held fixed.
BIST ``last_address`` compare inverted   Release 2.0         The descending march elements then end after one address.
                                         default             With the ideal macro models BIST still passes, and no
                                                             test at the pins measures how long BIST runs. The
                                                             testbench is held fixed, so this missed test stays
                                                             listed here.
=======================================  ==================  ==========================================================

18.5 Other runs
---------------

The project's own scripts cover the following.

- ``scripts/scan_shift_sim.py``: a scan shift simulation of the final netlist
  through every chain, with random data, the stagger active, the reset
  synchronizers bypassed and the pad rules of test mode asserted throughout.
  It counts the edges of every group root in each test clock cycle and
  follows with a capture and an unload across the switch of the stagger
  select.
- ``scripts/xcheck.py``: a four-state simulation of the netlist from an
  all-unknown start, in which no control output is unknown after both
  resets.
- ``scripts/bist_netlist.py``: the testbench's ``bist`` run on the final
  netlist.
- ``scripts/check_floorplan.py`` and ``scripts/layout_report.py``: the
  placed and routed layout against the floorplan, scan, hold-buffer and
  routing-layer targets. The chain check counts the spare flip-flops apart
  and is seen to fail on a copy of the layout with one scan flip-flop that
  is not a spare taken out of its chain, and with a spare put into one.
- ``scripts/spare_check.py``: the spare cells of the routed layout. Every
  function cell of the core has a spare of each of the six types within
  150 um (section 14.5.2), every spare input is on its island's tie net, no
  spare output drives a net, and no spare is in a chain. It is seen to fail
  on the layout with one island taken out, naming the cells left without a
  spare. A later release holds the spares of its fix apart (section
  14.5.7).
- ``scripts/handoff_maps_check.py``: the spare-cell map and the
  identification register's tie list of the hand-off, read back against
  the routed DEF and the hand-off netlist (integration notes, section 9.5).
- The proof of the routed netlist against the RTL, with ``scan_en`` and
  ``test_mode`` at 0, beside the sign-off's own, and seen to fail on a copy
  of the netlist with one gate changed.
- ``make model``: the protocol models of section 18.3.

18.6 Stop and identification runs
---------------------------------

The precise stop and resume of section 5.3 are tested by the stop testbench
(``tb/jfe_stop_tb.sv``). It drives the chip's pins as the main testbench
does, stops a case over the ring at a chosen core cycle, resumes it and
compares the end state with the run without a stop and with the reference
model. Every stop run compares the register file entry by entry, the
memory, the Java state and the external SRAM traffic. The sign-off runs it
as an extra bench beside the main testbench, with the five runs in the
following table.

==========================================  ==========================================================
Run                                         Content
==========================================  ==========================================================
``+test=stop_java``, ``+test=stop_native``  Ring stops over the Java and native stop cases at cycles
                                            spread over each run, every fourth cycle of the first
                                            round's stack bytecodes, Java state written while
                                            stopped, and stops next to the program's own stops
``+test=stop_random``                       Several stops a run at random cycles of the workload
``+test=stop_resets``                       Core and ring resets during the drain, and BIST while
                                            stopped
``+test=stop_trap_path +entry_only=1``      Each of the seven traps of case ``stop_trap_path``
                                            stopped at trap cycles 1, 2 and 3. The stop at trap
                                            cycle 1 must take effect at the trapping bytecode. The
                                            stops at cycles 2 and 3 must take effect at the
                                            handler's first instruction, in the same core cycle,
                                            with ``TRAP_PC`` at the bytecode, ``TRAP_CYCLES`` 5 and
                                            ``CNT_TRAPS`` one above the stop at the bytecode.
==========================================  ==========================================================

The case ``stop_trap_path`` holds the seven trap cases of the older stop
cases: ``imul``, ``iastore``, ``iaload``, two ``checkcast`` in a row,
``invokestatic`` and ``return``. Each trap is the target of a ``goto``, so
FD raises it once the fetch queue has refilled, with nothing older left in
ID, EX or MEM. A stop write then enters MEM in the cycle in which the agent
offers it and does not move the trap, so each later stop cycle moves the
request by one trap cycle. The handlers multiply by shift and add, store and
load words, halves and bytes of the external SRAM heap, push a value for
``invokestatic`` and return to the next bytecode.

The sign-off's run stops each trap in trap cycles 1 to 3 alone, cycles 2 and
3 being those that the older cases never reach, to keep the stop runs'
time down (section 18.8). ``make stop-sweep`` (``scripts/stop_sweep.py
--trace``) runs the rest outside sign-off, as follows.

- The whole window of each trap of ``stop_trap_path``, one stop at every
  cycle from the last stop at the bytecode to the first stop behind the
  handler's first instruction. Exactly four stops must land in the entry,
  one in each of trap cycles 2 to 5.
- ``stop_traps``, which stops the seven traps of ``stop_java`` and
  ``stop_native`` at every core cycle of their trap paths, with older work
  in the pipeline around each. Any nonzero number of stops in the entry is
  accepted there.
- Every cycle of ``stop_java``, ``stop_native`` and ``stop_trap_path`` in
  windows of 60 cycles, stops next to the programs' own stops, Java state
  written while stopped, random stops over eleven further cases, and resets
  during the drain.

With ``--trace`` the sweep compiles ``scripts/stop_trace.sv`` into the stop
testbench. For every ring stop it prints the cycles in which the agent
offers the write and the write enters and leaves MEM, the nearest trap and
its trap cycle 1, the trap cycle in which the request is first set, the
cycles for which the write held EX and FD, and what MEM held while the
write waited. The sweep writes the table of trap case against trap cycle
(``trap_pairs.txt``). It fails if any of the seven traps of
``stop_trap_path`` misses one of trap cycles 1 to 5, or if no trace line is
found.

The full sweep with the trace, on the stop case and testbench that commit
``62b7582`` adds, passed 59 of 59 runs and traced 2,139 stops. Every one of
the 35 pairs of trap case and trap cycle is reached, as the following table
gives. Each cell is the stop cycle, counted from the start of the case,
whose write first sets the request in that trap cycle. In each window the
next stop cycle (48, 127, 187, 255, 276, 305 and 358) gives trap cycle 6
and takes effect behind the handler's first instruction.

=====================================  =======  =======  =======  =======  =======
Trap in ``stop_trap_path``             Cycle 1  Cycle 2  Cycle 3  Cycle 4  Cycle 5
=====================================  =======  =======  =======  =======  =======
``imul`` at 0x09                       43       44       45       46       47
``iastore`` at 0x14                    122      123      124      125      126
``iaload`` at 0x1D                     182      183      184      185      186
``checkcast`` at 0x27                  250      251      252      253      254
``checkcast`` at 0x2A                  271      272      273      274      275
``invokestatic`` at 0x34               300      301      302      303      304
``return`` at 0x40                     353      354      355      356      357
=====================================  =======  =======  =======  =======  =======

The same sweep reaches the traps of the older cases as the following table
gives, over every cycle of the two rounds of ``stop_java`` and of
``stop_native``.

=====================================  =======  =======  =======  =======  =======
Trap                                   Cycle 1  Cycle 2  Cycle 3  Cycle 4  Cycle 5
=====================================  =======  =======  =======  =======  =======
``imul``, ``stop_java`` 0x7F           128      None     None     129      130
``iastore``, ``stop_java`` 0x84        199      None     None     200      201
``iaload``, ``stop_java`` 0x87         249      None     None     252      253
``checkcast``, ``stop_java`` 0x88      307      308      309      310      311
``checkcast``, ``stop_java`` 0x8B      328      329      330      331      332
``return``, ``stop_java`` 0xA7         712      None     None     713      714
``invokestatic``, ``stop_native``      294      None     None     295      296
0x08
=====================================  =======  =======  =======  =======  =======

The trace gives the reason for the gaps. In all 194 traced stops whose
request fell in trap cycles 1 to 6, MEM was free, and the write entered MEM
in the cycle in which the agent offered it. The write stays in MEM for two
cycles, the insert cycle and the cycle in which the control write is not yet
done, and EX holds in both (section 5.3.2). When the write comes before the
trap is raised, this delays the trap by two cycles. For ``imul``,
``iastore``, ``iaload`` and ``invokestatic`` the group ahead of the
trapping bytecode cannot leave FD's output register, and for ``return`` the
not-taken ``ifgt`` ahead of it is held in EX while FD waits for it to
resolve. The request then still falls in trap cycle 1. One stop cycle later
the write is in MEM in trap cycles 2 and 3, after the trap is raised, and
no longer delays it, because FD raises a trap whether or not ID can take a
group. The request then falls in trap cycle 4. Trap cycles 2 and 3 of these
five traps are therefore unreached because the stop write holds EX and
delays the trap, not because older work in MEM moves the write. In
``stop_trap_path`` nothing is ahead of the trap for the write to hold.

A copy of the RTL whose memory stage holds the ring write back during the
handler-table lookup (``ring_insert`` qualified by ``~trap_busy``) fails
both ``stop_traps`` and ``stop_trap_path`` in the sweep
(``scripts/stop_sweep.py --src`` on the copy). ``stop_trap_path`` reports
21 failures, among them three stops in an entry where four are required,
and the table check fails, since every trap of ``stop_trap_path`` then
misses trap cycle 5. A copy of the case with one expected word changed
fails ``stop_trap_path`` with 43 failures.

One mutant made by hand survives both trap runs: the memory stage's
``drained`` term without ``~trap_busy``. With the request in trap cycle 2
or 3, Java mode has already ended and native fetch holds no instruction
until the redirect, so ``java_mode | nat_valid`` already holds the stop
back, and no pin shows the term. It has not been proved redundant in every
state.

The windows of ``stop_trap_path``, like those of ``stop_traps``, are fixed
stop cycles of the present RTL. The check of four stops in the entry
assumes that each stop cycle moves the write's offer by one core cycle and
that nothing older is in ID, EX or MEM, so a change of the core's cycle
timing fails the run. That is intended while the function must not change.

The identification register of section 6.1 is tested by the ``chip_id``
test, the second test of the main testbench's ``ring,chip_id`` run. It
covers the following cases.

- Ring READs after power-up, with address bits 1:0 set, and in the region's
  next copy, each compared with 0x4A46_0500 and with the reference model's
  value. The ten offsets one bit away from 0x04C must not read the value.
- Ring WRITE and WRITE_NEXT, and native word and byte stores, leave it
  unchanged. Native word, byte and half-word loads return the whole word.
- In mid-traffic, a native loop loads it twice a pass beside external SRAM
  traffic while ring READs and WRITEs of other regions flow, and a ring READ
  reads it while a Java loop runs.
- A READ with the core held in reset answers with status 0x02 and data 0,
  STATUS then shows the dropped bit, and ``RING_STATUS`` bit 1 is set after
  the release. The first READ after STATUS shows the core ready returns the
  value, as does a READ that starts in the first ring cycle after a core
  reset.
- 21 READs of ``CHIP_ID``, each with a core reset in one phase of its
  handshake (interface specification, section 2.4). The phase is taken from
  the time at which the reset asserts, counted from the ring edge that
  samples the frame's last bit. Each trial must end with status 0x01 and
  0x4A46_0500 or with status 0x02 and 0, the dropped bit of STATUS must
  match, ``RING_STATUS`` must read 2 after a dropped READ and 0 after a
  served one, and the next READ must return the value.
- 3 ring resets during the READ's response, at about bits 3, 19 and 35.
  ``ring_tx_data`` and ``ring_tx_sync`` must be 0 while the node is in
  reset, the cut-off response must not be taken as a response, the first
  frame after the reset must return the value, and ``RING_STATUS`` must read
  0.
- A native loop of 26 back-to-back loads of ``CHIP_ID`` between two external
  SRAM marker stores, with every loaded value checked, across 4 releases of
  a ring reset alone. The testbench takes the loop's timing from the pins
  and releases ``ring_rst_n`` so that the ring domain's release edge falls
  inside the block of loads, at least 60 ns from both markers. Every core
  cycle that can issue a load holds one, so the first such cycle after the
  release holds a load. Both parities of the release against the block (a
  load's first or second MEM cycle) are required. After each reset a READ
  in the first frame returns the value and ``RING_STATUS`` reads 0.

The outcome that each phase of the core reset sweep requires is given in
the following table, with the number of trials in each phase in the run at
commit ``9ed629b``. Every phase must have at least one trial.

=====  ==========================================================  ======
Phase  Required outcome                                            Trials
=====  ==========================================================  ======
P1     Served when the reset is released at least 4 ring cycles    2
       before the frame's last bit, dropped when it covers the
       start of the transfer
P2     Served or dropped                                           2
P3     Dropped, also for two resets of 3 ``clk`` cycles that the   4
       node does not see
P4 to  Served or dropped. The pins cannot tell these phases        11
P6     apart, so the span accepts both outcomes and must give
       each at least once. The run gave 7 served and 4 dropped,
       switching between 185 ns and 205 ns after the edge.
P7     Served                                                      2
=====  ==========================================================  ======

Every case of the main testbench also reads ``CHIP_ID`` back after its
program, since the case generator adds it to the checked words.

``make chip-id-bad`` (``scripts/function.mk``), which CI runs, shows the
``chip_id`` test failing on a wrong value. It builds two copies of the RTL,
one with base-layer revision 0x03 and one with metal revision 0x01, with
plain functional models of the kit cells behind the wrappers and the kit's
SRAM models. It runs ``+test=chip_id`` on each and passes only if each ends
``BENCH FAIL`` with failures that name the wrong word. At commit
``9ed629b`` each copy gave 71 failures, 55 of them naming 0x4A46_0300 or
0x4A46_0401, and the target took 2 min 34 s. Given the correct value as its
variant, the target fails.

18.7 Coverage, enables and holds
--------------------------------

Sign-off measures line and branch coverage over the runs against its limit
of 90%. At commit ``9ed629b`` both are 100%, 1,795 of 1,795 lines and 774 of
774 branches, with ``signoff/jfe_chip.toml`` (``signoff run --only
coverage``) and with the main testbench alone, on the copy of the
configuration without the stop testbench. Five exclusions in
``signoff/jfe_chip.toml`` take out the arms that no run can reach, as the
following table gives.

===================  ==================================  ==================================================
Module               Excluded                            Reason
===================  ==================================  ==================================================
``jfe_decode``       The ``UOP_STORE`` arm               The fold decoder issues no ``UOP_STORE``
                                                         micro-op. A store to a local outside the window is
                                                         an ALU micro-op whose write-back goes to the stack
                                                         memory.
``jfe_trap_unit``    The wait in ``TRAP_REQUEST``,       The memory stage grants the handler table's port
                     three lines                         to a trap in every cycle in which it asks, so the
                                                         trap unit never waits.
``jfe_stack_cache``  The false arm of the                A stack unit access reaches its execute state at
                     ``~wb_memory`` test, and the pop    least two cycles after it enters MEM, which it
                     or top read that waits with the     holds alone, so WB then holds no write-back.
                     window empty                        Between two stack unit accesses the engine is idle
                                                         for a cycle, in which a background fill starts
                                                         whenever the window is empty and ``JSP`` is above
                                                         0. An exclusion takes a whole line, so the covered
                                                         true arm of the ``~wb_memory`` test is left out of
                                                         the count too.
``jfe_ring_agent``   The ``default`` arm of the state    The three states of the handshake are the only
                     decode                              codes that the state register takes.
``jfe_xsram_ctrl``   The ``default`` arm of the state    The seven states of the port are the only codes
                     decode                              that the state register takes.
===================  ==================================  ==================================================

The power work will derive clock-gate enables from the register banks'
write enables and hold conditions. A gate that opens late or stays shut
shows as a register that holds when it should load, and one that opens
when it should not as a register that loads when it should hold. The
coverage of every bank's enable and hold conditions was read for the
earlier testbench, and the tests ``collisions`` and ``stop_resume`` and the
reset cases of ``chip_id`` close the conditions that it left open and that
a test at the pins can reach, as the following table gives.

==============================================  ==========================================================
Register bank and condition                     Test and its check
==============================================  ==========================================================
Ring agent, an access abandoned by a ring       ``collisions``: a ring reset one ring cycle after ``req``
reset and reported lost (``RING_STATUS`` bit    of a ``JSP`` write that spills 12 pushed entries. The
1)                                              write completes (slots 0 to 11 hold the pushed values,
                                                ``JSP`` reads 0) and ``RING_STATUS`` reads 2.
Ring node, a bad-command report cut off by a    ``collisions``: a core reset at three points of the
core reset and merged into the pending report   report's crossing. ``RING_STATUS`` reads exactly 4 after
                                                the reset.
Stack cache, ``JPC`` loaded by a ring write     ``collisions``: ``JPC`` written over the ring while
                                                stopped and read back (bits 12:0)
Stack unit, pop and top read at ``JSP`` 0       ``collisions``: ``STACK_TOP`` and ``STACK_POP`` at ``JSP``
                                                0
Stack unit, demand fill only for an empty       ``collisions``: a ``STACK_TOP`` read with 11 slots cached
window                                          above bottom 29 needs no fill (``CNT_STACK_ENTRIES``
                                                stays 11)
Fill hazard qualified by EX's valid bit         ``collisions``: slot 0 filled after a reset with no start
                                                (``JSP`` 1 over an empty window, then ``STACK_TOP``)
FD's demand-fill request into                   ``collisions``: ``JSP`` 40 and 20 ``pop2``.
``CNT_STACK_STALLS``                            ``CNT_STACK_STALLS`` is above 0 and ``CNT_STACK_ENTRIES``
                                                reads 40.
Memory stage, ``m_issued`` held while a         ``collisions``: a Java loop traps on ``return`` every
handler access waits for a trap's lookup        pass, and ring READs of a handler-table entry are placed
                                                3 to 12 cycles ahead of the handler's marker store. Every
                                                READ returns its own entry.
Fold decoder, bit 6 of a local index            ``collisions``: locals 64 to 127 with ``JLV`` 50 and
                                                ``JSP`` 128. The slots hold the results, the slots that a
                                                lost bit 6 would hit are unchanged, and ``CNT_UOPS`` reads
                                                6 (four folded groups, ``bipush`` and the store to a
                                                local outside the window, which takes a micro-op of its
                                                own, interface specification section 5.6).
ID, a native instruction held under a stop      ``stop_resume``: a ring stop of a native loop of 40 byte
request (``nat_offered``), and the stop point   stores. The last external SRAM write falls within 190 ns
                                                and 45 cycles (the drain bound of section 5.3.4 at depth
                                                15) of the ring edge that samples the stop write's last
                                                bit, ``CORE_STATUS`` reads 0x24, ``STOP_PC`` lies in the
                                                loop, the stores before it are done and none behind it.
                                                After the resume every byte is right and
                                                ``CNT_INSTRET`` reads 4 + 20 x (40 + 2).
Memory stage, a Java-mode resume loading        ``stop_resume``: a Java loop stopped and resumed.
``JPC`` and the Java entry from ``STOP_PC``     ``CORE_STATUS`` reads 0x64 and ``JPC`` equals
                                                ``STOP_PC``, and local 0, ``STACK_TOP``,
                                                ``CNT_BYTECODES``, ``CNT_TRAPS``, ``TRAP_CYCLES`` and
                                                ``CNT_INSTRET`` equal those of the run without a stop.
Ring agent, the word read held through a core   ``chip_id``: core resets in P4 to P6 of a READ of
reset (register without reset)                  ``CHIP_ID``, each served response carrying 0x4A46_0500
Ring agent, the synchronizer of the ring's      ``chip_id``: core resets of 3 ``clk`` cycles in P3, which
``alive`` in reset                              must be dropped
==============================================  ==========================================================

A toggle-coverage build of the main testbench outside sign-off shows the
registers that no run moves: the fail and fail-mask registers of BIST,
because no failing macro can be made at the pins, the upper bits of
addresses and program counters above the size of the cases' programs and
data, and the tie cells of ``CHIP_ID``, which are constants.

18.8 Run time
-------------

The sign-off allows a bench's runs 40 s together. The times below are the
simulator's wall times from each run's log, on a shared machine. Each pair
comes from ``signoff run signoff/jfe_chip.toml --only design,bench,coverage
-j 2``, run one after the other on commit ``9ed629b`` (before the clock
gates) and on the release 2.0 RTL (after them), beside the same release
run. The main testbench's runs are given in the following table, in the
plain build and in the build of the sign-off's coverage check.

=================================  ========  ========  ==========  ==========
Run (``+test=``)                   Before    After     Before,     After,
                                                       coverage    coverage
=================================  ========  ========  ==========  ==========
``workload``                       0.71 s    1.59 s    0.99 s      1.76 s
``fold_patterns``                  2.82 s    5.95 s    2.94 s      6.50 s
``spill_fill``                     2.21 s    5.64 s    2.73 s      5.97 s
``dependence``                     1.50 s    3.68 s    2.51 s      4.17 s
``handler_stack``                  1.37 s    3.52 s    2.00 s      3.77 s
``applet_conflict``                0.69 s    1.76 s    0.85 s      1.90 s
``native``                         1.97 s    4.65 s    2.44 s      4.99 s
``random``                         1.63 s    3.61 s    1.80 s      3.97 s
``ring,chip_id``                   2.07 s    5.64 s    2.51 s      5.73 s
``resets``                         3.02 s    6.81 s    3.39 s      7.38 s
``bist,collisions,stop_resume``    1.68 s    3.00 s    2.00 s      3.16 s
``shift``                          0.11 s    0.26 s    0.17 s      0.31 s
Together                           19.8 s    46.1 s    24.3 s      49.6 s
=================================  ========  ========  ==========  ==========

The stop testbench's runs in the coverage build are given in the following
table. The sign-off keeps no log of their plain runs, so those were not
measured.

==========================================  ================  ================
Run                                         Before, coverage  After, coverage
==========================================  ================  ================
``+test=stop_java``                         5.5 s             12.3 s
``+test=stop_native``                       7.0 s             15.5 s
``+test=stop_random``                       2.3 s             4.6 s
``+test=stop_resets``                       3.4 s             6.5 s
``+test=stop_trap_path +entry_only=1``      7.4 s             14.5 s
Together                                    25.6 s            53.4 s
==========================================  ================  ================

Release 2.1 adds the stores cut by a core reset to the ``resets`` run,
0.95 ms of simulated time on its 5.47 ms (17% more), so that run takes
about 8.0 s in the plain build by the table's measure.

The gated clocks make the simulator about 2.2 times slower, since each gate
adds a clock that it evaluates apart. Both benches now take more than the
40 s, in the plain build and with coverage. The stop testbench and the cases
are held fixed (section 18.9), so no run can move or shrink, and the time
stands as a weakness. ``stop_traps`` and the whole windows of
``stop_trap_path`` run only in ``make stop-sweep``.

18.9 Testbench held fixed
-------------------------

The stop testbench ``tb/jfe_stop_tb.sv`` and every case folder in
``tests/cases/`` are held fixed, so that a change of the RTL is judged
against tests that cannot be weakened. The case folders are the reference
model's output for release 2.1, with ``CHIP_ID`` 0x4A46_0500 (section 6.1)
among the expected control registers of every case, and ``make
cases-check`` holds every word of them to the model. The main testbench
``tb/jfe_tb.sv`` takes new tests, for release 2.1 the core resets in
external SRAM stores of section 18.1.
