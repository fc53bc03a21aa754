# ------------------------------------------------------------------------------
# stop_trap_path.asm : traps at branch targets for ring stops
# ------------------------------------------------------------------------------
# about: An applet for ring stops in every cycle of the trap path. Each of its
# about: seven traps (imul, iastore, iaload, two checkcast in a row,
# about: invokestatic and return) is the target of a goto, so FD raises it
# about: when the fetch queue has refilled, with nothing older left in ID, EX
# about: or MEM. A ring write of RUN = 0 then enters MEM in the cycle in which
# about: the ring agent offers it and does not move the trap. The handlers
# about: multiply by shift and add, store and load words, halves and bytes of
# about: the external SRAM heap, push a value for invokestatic, and return to
# about: the next bytecode. The bytecodes that each goto jumps over must not
# about: run. return dumps the locals and the operand stack.

        .equ NLOCALS, 4
        .equ HEAP, 0x40000200
        .include runtime.inc
        .include handlers.inc
        .handler imul, h_imul
        .handler iastore, h_iastore
        .handler iaload, h_iaload
        .handler checkcast, h_next
        .handler invokestatic, h_invoke

        .section native
        .org 0
        li   s0, CTRL
        li   t0, 3
        sw   t0, R_PUSH(s0)
        li   t0, 0x2345
        sw   t0, R_PUSH(s0)
        li   t0, -7
        sw   t0, R_PUSH(s0)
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
h_next:
        li   s10, CTRL
        lw   t0, R_TRAP_NEXT_PC(s10)
        sw   t0, R_JAVA_ENTER(s10)

# ------------------------------------------------------------------------------
# invokestatic: the trap's address and a new top of stack
# ------------------------------------------------------------------------------
h_invoke:
        li   s10, CTRL
        li   s11, RESULT
        lw   t0, R_TRAP_PC(s10)
        sw   t0, 0x20(s11)
        lw   t1, R_POP(s10)
        sw   t1, 0x24(s11)
        addi t1, t1, 77
        sw   t1, R_PUSH(s10)
        lw   t0, R_TRAP_NEXT_PC(s10)
        sw   t0, R_JAVA_ENTER(s10)

        .section applet
        .org 0
jstart: iload_1
        bipush 13
        goto t_imul
        iinc 2, 100
t_imul: imul
        istore_3
        iconst_4
        iload_0
        iload_3
        goto t_iastore
        iinc 2, 101
t_iastore:
        iastore
        iconst_4
        iload_0
        goto t_iaload
        iinc 2, 102
t_iaload:
        iaload
        iload_2
        iadd
        istore_2
        goto t_cast
        iinc 2, 103
t_cast: checkcast 1
        checkcast 2
        iload_3
        goto t_invoke
        iinc 2, 104
t_invoke:
        invokestatic 0
        istore_1
        iload_2
        iload_1
        goto t_return
        iinc 2, 105
t_return:
        return
        .word 0
