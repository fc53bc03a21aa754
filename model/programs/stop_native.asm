# ------------------------------------------------------------------------------
# stop_native.asm : native program for ring stops at every cycle
# ------------------------------------------------------------------------------
# resumes: 2
# about: A native program that the stop testbench stops and resumes at every
# about: cycle of its run. Three rounds of loads and stores that wait in MEM
# about: on the external SRAM (word, half and byte), the Java stack region and
# about: the control registers (STACK_PUSH, STACK_TOP, JLV), with load uses
# about: and taken branches, then a JAVA_ENTER into a short applet whose
# about: invokestatic traps back. The program then stops itself by a store of
# about: 0 to RUN and, once resumed, by ebreak, and the testbench resumes it
# about: after each; the instructions behind each stop run only after the
# about: resume. A spin of about 1000 cycles after each resume lets a ring stop
# about: sent behind the resume meet the next own stop. A checksum of the
# about: register file and a last ebreak end the run.

        .equ NLOCALS, 2
        .include runtime.inc
        .include handlers.inc
        .handler invokestatic, h_back
        .expect_stack 5

        .section data
        .org 0x100
        .word 0x600DCAFE, 0x0BADF00D

        .section xsram
        .org 0x40
        .word 0x13572468, 0x24681357

        .section native
        .org 0
        li   s0, CTRL
        li   s1, RESULT
        li   s2, XSRAM
        li   s3, STACK
        li   s4, 3
        li   s5, 0
        sw   zero, R_PUSH(s0)
        sw   zero, R_PUSH(s0)

# Rounds of memory traffic
round:  lw   t0, 0x40(s2)
        addi t0, t0, 0x111
        sw   t0, 0x40(s2)
        lw   t1, 0x44(s2)
        xor  t1, t1, t0
        sh   t1, 0x4A(s2)
        sb   t0, 0x4D(s2)
        lhu  t2, 0x4A(s2)
        lb   t3, 0x4D(s2)
        add  s5, s5, t2
        add  s5, s5, t3
        sw   s5, R_PUSH(s0)
        lw   t4, R_TOP(s0)
        add  t4, t4, s4
        sw   t4, R_TOP(s0)
        lw   t5, 4(s3)
        add  t5, t5, t4
        sw   t5, 4(s3)
        lw   t6, 0x100(s1)
        add  t6, t6, t5
        sw   t6, 0x100(s1)
        lw   a0, R_JLV(s0)
        addi a0, a0, 1
        sw   a0, R_JLV(s0)
        addi s4, s4, -1
        bnez s4, round

# A short applet, left by a trap
        sw   zero, R_JLV(s0)
        li   t0, jstart
        sw   t0, R_JAVA_ENTER(s0)
h_back: lw   t0, R_TRAP_PC(s0)
        sw   t0, 0x20(s1)
        lw   t1, R_POP(s0)
        sw   t1, 0x24(s1)

# Own stops, each resumed by the testbench
        sw   zero, R_CORE_CTRL(s0)
        addi s5, s5, 5
        sw   s5, 0x28(s1)
        li   t6, 240
spin_1: addi t6, t6, -1
        bnez t6, spin_1
        ebreak
        addi s5, s5, 7
        sw   s5, 0x2C(s1)
        li   t6, 240
spin_2: addi t6, t6, -1
        bnez t6, spin_2
        lw   t0, 0x44(s2)
        sw   t0, 0x30(s1)
        lw   t1, R_JSP(s0)
        sw   t1, 0x34(s1)

# Register file checksum, a6 last
        sw   a6, 0x38(s1)
        slli a6, a6, 1
        add  a6, a6, x1
        slli a6, a6, 1
        add  a6, a6, x2
        slli a6, a6, 1
        add  a6, a6, x3
        slli a6, a6, 1
        add  a6, a6, x4
        slli a6, a6, 1
        add  a6, a6, x5
        slli a6, a6, 1
        add  a6, a6, x6
        slli a6, a6, 1
        add  a6, a6, x7
        slli a6, a6, 1
        add  a6, a6, x8
        slli a6, a6, 1
        add  a6, a6, x9
        slli a6, a6, 1
        add  a6, a6, x10
        slli a6, a6, 1
        add  a6, a6, x11
        slli a6, a6, 1
        add  a6, a6, x12
        slli a6, a6, 1
        add  a6, a6, x13
        slli a6, a6, 1
        add  a6, a6, x14
        slli a6, a6, 1
        add  a6, a6, x15
        slli a6, a6, 1
        add  a6, a6, x17
        slli a6, a6, 1
        add  a6, a6, x18
        slli a6, a6, 1
        add  a6, a6, x19
        slli a6, a6, 1
        add  a6, a6, x20
        slli a6, a6, 1
        add  a6, a6, x21
        slli a6, a6, 1
        add  a6, a6, x22
        slli a6, a6, 1
        add  a6, a6, x23
        slli a6, a6, 1
        add  a6, a6, x24
        slli a6, a6, 1
        add  a6, a6, x25
        slli a6, a6, 1
        add  a6, a6, x26
        slli a6, a6, 1
        add  a6, a6, x27
        slli a6, a6, 1
        add  a6, a6, x28
        slli a6, a6, 1
        add  a6, a6, x29
        slli a6, a6, 1
        add  a6, a6, x30
        slli a6, a6, 1
        add  a6, a6, x31
        sw   a6, 0x3C(s1)
        ebreak
        j    0

        .section applet
        .org 0
jstart: iload_0
        iload_1
        iadd
        dup
        istore_0
        bipush 9
        iadd
        invokestatic 0
        .word 0
