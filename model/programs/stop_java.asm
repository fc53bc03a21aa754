# ------------------------------------------------------------------------------
# stop_java.asm : applet for ring stops at every cycle
# ------------------------------------------------------------------------------
# about: A short applet that the stop testbench stops and resumes at every
# about: cycle of its run. Each of its two passes runs folded groups of one to
# about: four bytecodes, every stack bytecode on distinct values (so a repeated
# about: or lost pass micro-op changes the dump), eighteen pushes that spill
# about: and their reduction that fills, imul trapping into a handler that
# about: multiplies by shift and add, iastore and iaload trapping into heap
# about: handlers on the external SRAM, two checkcast traps in a row (the
# about: second reaches the head of FD as the queue refills after the first's
# about: return), and taken and not-taken branches.
# about: return dumps the locals and the operand stack.

        .equ NLOCALS, 4
        .equ HEAP, 0x40000100
        .include runtime.inc
        .include handlers.inc
        .handler imul, h_imul
        .handler iastore, h_iastore
        .handler iaload, h_iaload
        .handler checkcast, h_next

        .section native
        .org 0
        li   s0, CTRL
        li   t0, 2
        sw   t0, R_PUSH(s0)
        li   t0, 0x1234
        sw   t0, R_PUSH(s0)
        sw   zero, R_PUSH(s0)
        sw   zero, R_PUSH(s0)
        li   t0, jstart
        sw   t0, R_JAVA_ENTER(s0)

# ------------------------------------------------------------------------------
# imul: product of the two top entries by shift and add
# ------------------------------------------------------------------------------
h_imul:
        li   s10, CTRL
        lw   t0, R_POP(s10)
        lw   t1, R_POP(s10)
        li   t2, 0
h_imul_step:
        andi t3, t0, 1
        beqz t3, h_imul_skip
        add  t2, t2, t1
h_imul_skip:
        slli t1, t1, 1
        srli t0, t0, 1
        bnez t0, h_imul_step
        sw   t2, R_PUSH(s10)
        lw   t0, R_TRAP_NEXT_PC(s10)
        sw   t0, R_JAVA_ENTER(s10)

# ------------------------------------------------------------------------------
# iastore and iaload: word arrays in the external SRAM heap
# ------------------------------------------------------------------------------
# The array reference is a byte offset from HEAP. A store also writes the
# value's low half and low byte beside the word, so every byte lane moves.
h_iastore:
        li   s10, CTRL
        lw   t0, R_POP(s10)
        lw   t1, R_POP(s10)
        lw   t2, R_POP(s10)
        slli t1, t1, 2
        add  t1, t1, t2
        li   t3, HEAP
        add  t1, t1, t3
        sw   t0, 0(t1)
        sh   t0, 64(t1)
        sb   t0, 129(t1)
        lw   t0, R_TRAP_NEXT_PC(s10)
        sw   t0, R_JAVA_ENTER(s10)

h_iaload:
        li   s10, CTRL
        lw   t1, R_POP(s10)
        lw   t2, R_POP(s10)
        slli t1, t1, 2
        add  t1, t1, t2
        li   t3, HEAP
        add  t1, t1, t3
        lw   t0, 0(t1)
        lh   t4, 64(t1)
        lbu  t5, 129(t1)
        add  t0, t0, t4
        xor  t0, t0, t5
        sw   t0, R_PUSH(s10)
        lw   t0, R_TRAP_NEXT_PC(s10)
        sw   t0, R_JAVA_ENTER(s10)

# ------------------------------------------------------------------------------
# checkcast: no effect, back to the next bytecode
# ------------------------------------------------------------------------------
# Two of them in a row put a complex bytecode at the head of FD just as the
# fetch queue refills after a trap return.
h_next:
        li   s10, CTRL
        lw   t0, R_TRAP_NEXT_PC(s10)
        sw   t0, R_JAVA_ENTER(s10)

        .section applet
        .org 0
jstart:
# Folded groups of four, three, two and one bytecode
round:  iload_0
        iload_1
        iadd
        istore_2
        iload_1
        iconst_3
        ishl
        iload_2
        ixor
        istore_3
        iload_3
        bipush 5
        isub
        istore_1
        iload_2
        ineg
        istore_2
        iinc 3, 7

# Every stack bytecode on distinct values
        bipush 11
        bipush 22
        bipush 33
        bipush 44
        dup2_x2
        swap
        dup_x2
        dup2_x1
        dup_x1
        dup2
        dup
        pop
        swap
        pop2
        isub
        ixor
        isub
        iadd
        isub
        ixor
        isub
        iadd
        iload_3
        iadd
        istore_3

# Eighteen pushes spill, their reduction fills
        sipush 101
        sipush 203
        sipush 307
        sipush 409
        sipush 503
        sipush 601
        sipush 709
        sipush 811
        sipush 907
        sipush 1009
        sipush 1103
        sipush 1201
        sipush 1301
        sipush 1409
        sipush 1511
        sipush 1601
        sipush 1709
        sipush 1801
        isub
        ixor
        iadd
        isub
        ixor
        iadd
        isub
        ixor
        iadd
        isub
        ixor
        iadd
        isub
        ixor
        iadd
        isub
        ixor
        iload_1
        iadd
        istore_1

# Traps: a product and the heap
        iload_3
        bipush 13
        imul
        istore_3
        iconst_0
        iload_0
        iload_3
        iastore
        iconst_0
        iload_0
        iaload
        checkcast 1
        checkcast 2
        iload_1
        iadd
        istore_1

# Branches: one not taken, one taken, then the next round
        iload_1
        iload_2
        if_icmpeq skip
        iinc 2, 1
skip:   iload_3
        ifne over
        iinc 2, 100
over:   iinc 0, -1
        iload_0
        ifgt round
        return
        .word 0
