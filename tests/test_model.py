# ------------------------------------------------------------------------------
# test_model.py : unit tests of the reference model and assemblers
# ------------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jfe_asm
import jfe_model

PROGRAMS = os.path.join(ROOT, "model", "programs")

# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------

BOOT_JAVA = """
        .equ NLOCALS, 4
        .include runtime.inc
        .include handlers.inc
        .section native
        .org 0
        li   s0, CTRL
        li   t0, 7
        sw   t0, R_PUSH(s0)
        li   t0, -3
        sw   t0, R_PUSH(s0)
        sw   zero, R_PUSH(s0)
        sw   zero, R_PUSH(s0)
        li   t0, jstart
        sw   t0, R_JAVA_ENTER(s0)
        .section applet
        .org 0
jstart:
"""


def run_source(text, depth=16):
    program = jfe_asm.assemble(text, base_dir=PROGRAMS)
    model = jfe_model.Model(depth=depth)
    model.load(jfe_asm.load_list(program))
    model.run()
    return model


def run_java(bytecode, depth=16):
    return run_source(BOOT_JAVA + bytecode + "\n        return\n        .word 0\n", depth)


def word(model, address):
    value, known = model.read_back(address)
    assert known
    return value


def mismatches(model, expected):
    """Expected (address, value) pairs that the model does not reproduce."""
    return [(address, value) for address, value in expected
            if model.read_back(address) != (value, True)]


# ------------------------------------------------------------------------------
# Assemblers
# ------------------------------------------------------------------------------

def test_rv32i_encodings():
    program = jfe_asm.assemble("""
        addi x1, x0, 1
        lui  x2, 0x12345
        sw   x1, 8(x2)
        beq  x1, x2, 0
        jal  x1, 0
        ebreak
    """)
    words = jfe_asm.bytes_to_words(program.native, lambda a: a)
    assert words[0] == 0x00100093
    assert words[4] == 0x12345137
    assert words[8] == 0x00112423
    assert words[12] == 0xFE208AE3
    assert words[16] == 0xFF1FF0EF
    assert words[20] == 0x00100073


def test_java_encodings():
    program = jfe_asm.assemble("""
        .section applet
top:    bipush -2
        sipush 0x1234
        iinc 5, -1
        goto top
    """)
    data = [program.applet[a] for a in sorted(program.applet)]
    assert data == [0x10, 0xFE, 0x11, 0x12, 0x34, 0x84, 5, 0xFF, 0xA7, 0xFF, 0xF8]


def test_li_sizes():
    program = jfe_asm.assemble("""
        li   a0, 5
        li   a1, 0x12345FFF
        li   a2, later
later:  nop
    """)
    assert program.symbols["later"] == 4 + 8 + 8


# ------------------------------------------------------------------------------
# Native execution
# ------------------------------------------------------------------------------

def test_native_arithmetic_and_memory():
    model = run_source("""
        li   t0, 0x10000000
        li   t1, -8
        srai t2, t1, 2
        sw   t2, 0(t0)
        li   t3, 0x80
        sb   t3, 5(t0)
        lb   t4, 5(t0)
        sw   t4, 8(t0)
        lhu  t4, 6(t0)
        sh   t1, 13(t0)
        ebreak
        .section data
        .org 0
        .word 0, 0x12340000, 0, 0
    """)
    assert word(model, 0x10000000) == 0xFFFFFFFE
    assert word(model, 0x10000004) == 0x12348000
    assert word(model, 0x10000008) == 0xFFFFFF80
    assert word(model, 0x1000000C) == 0x0000FFF8
    assert model.counts()[4] == 12
    assert model.status_word() == 0x2C


def test_wrong_expectation_is_detected():
    model = run_source("""
        li   t0, 0x10000000
        li   t1, 41
        addi t1, t1, 1
        sw   t1, 0(t0)
        ebreak
    """)
    assert mismatches(model, [(0x10000000, 42)]) == []
    assert mismatches(model, [(0x10000000, 43)]) == [(0x10000000, 43)]


@pytest.mark.xfail(strict=True, reason="deliberately wrong expected value")
def test_deliberately_wrong_value_fails():
    model = run_source("""
        li   t0, 0x10000000
        li   t1, 6
        sw   t1, 0(t0)
        ebreak
    """)
    assert word(model, 0x10000000) == 7


# ------------------------------------------------------------------------------
# Folding and Java execution
# ------------------------------------------------------------------------------

def test_fold_groups():
    model = run_java("""
        iload_0
        iload_1
        iadd
        istore_2
        iload 0
        bipush 10
        iadd
        istore 3
        sipush 300
        sipush -7
        iadd
        istore 3
        iconst_1
        iconst_2
        iconst_3
        iadd
        iadd
        istore_2
    """)
    assert model.groups[:8] == [
        ("iload_0", "iload_1", "iadd", "istore_2"),
        ("iload", "bipush", "iadd", "istore"),
        ("sipush",),
        ("sipush", "iadd", "istore"),
        ("iconst_1",),
        ("iconst_2",),
        ("iconst_3", "iadd"),
        ("iadd", "istore_2"),
    ]
    assert word(model, 0x10000400) == 7
    assert word(model, 0x10000408) == 6
    assert word(model, 0x1000040C) == 293
    uops, bytecodes, entries, traps, instret = model.counts()
    assert (uops, bytecodes, entries, traps) == (8, 18, 0, 1)


def test_one_immediate_per_group():
    model = run_java("""
        iconst_2
        iconst_3
        if_icmpgt skip
        iconst_5
        ineg
        istore_2
        iload_1
        ineg
        istore_3
        iconst_0
        ifeq skip
        nop
skip:   iload_0
        ifne done
        nop
done:   nop
    """)
    assert model.groups[:9] == [
        ("iconst_2",),
        ("iconst_3", "if_icmpgt"),
        ("iconst_5",),
        ("ineg", "istore_2"),
        ("iload_1", "ineg", "istore_3"),
        ("iconst_0",),
        ("ifeq",),
        ("iload_0", "ifne"),
        ("nop",),
    ]
    assert word(model, 0x10000408) == 0xFFFF_FFFB
    assert word(model, 0x1000040C) == 3


def test_stack_bytecodes_and_branches():
    model = run_java("""
        bipush 11
        bipush 22
        swap
        dup_x1
        iload_0
        iload_1
        if_icmplt skip
        iinc 2, 1
skip:   iload_1
        ifge skip2
        iinc 3, 5
skip2:
    """)
    assert word(model, 0x10000408) == 1
    assert word(model, 0x1000040C) == 5
    assert [word(model, 0x10000410 + 4 * k) for k in range(3)] == [11, 22, 11]
    assert model.count_uops == 1 + 1 + 3 + 3 + 1 + 1 + 1 + 1


def test_spill_count_and_depth_independence():
    text = BOOT_JAVA + "".join("        bipush %d\n" % k for k in range(20)) + "        return\n        .word 0\n"
    deep = run_source(text, depth=16)
    shallow = run_source(text, depth=8)
    assert deep.count_spills == 8
    assert shallow.count_spills == 16
    for k in range(24):
        address = 0x10000400 + 4 * k
        assert deep.read_back(address) == shallow.read_back(address)


def test_jsp_write_spills_whole_window():
    # The specification spills every cached slot, those above the new JSP too
    model = run_source("""
        .include runtime.inc
        li   s0, CTRL
        li   t0, 11
        sw   t0, R_PUSH(s0)
        li   t0, 22
        sw   t0, R_PUSH(s0)
        li   t0, 33
        sw   t0, R_PUSH(s0)
        li   t0, 1
        sw   t0, R_JSP(s0)
        ebreak
    """)
    assert model.count_spills == 3
    assert model.stack_memory[2] == (33, True)
    assert word(model, 0xF0000014) == 1


def test_control_register_sizes_and_stack_port_directions():
    model = run_source("""
        .include runtime.inc
        li   s0, CTRL
        li   s1, 0x10000000
        li   t0, 0x12345678
        sb   t0, R_JLV + 1(s0)
        lb   t1, R_JLV + 3(s0)
        sw   t1, 0(s1)
        li   t0, 0x4444
        sw   t0, R_PUSH(s0)
        lw   t1, R_PUSH(s0)
        sw   t1, 4(s1)
        sw   t0, R_POP(s0)
        lw   t1, R_JSP(s0)
        sw   t1, 8(s1)
        ebreak
    """)
    assert word(model, 0x10000000) == 0x078
    assert word(model, 0x10000004) == 0
    assert word(model, 0x10000008) == 1


def test_trap_registers():
    model = run_source(BOOT_JAVA + """
        nop
        getstatic 0x0102
        return
        .word 0
        .section native
h_get:  li   s0, CTRL
        lw   t0, R_TRAP_PC(s0)
        lw   t1, R_TRAP_BYTES(s0)
        lw   t2, R_TRAP_NEXT_PC(s0)
        li   t3, 0x10000000
        sw   t0, 0(t3)
        sw   t1, 4(t3)
        sw   t2, 8(t3)
        sw   t2, R_JAVA_ENTER(s0)
        .handler getstatic, h_get
    """)
    assert word(model, 0x10000000) == 1
    assert word(model, 0x10000004) == 0xB10201B2
    assert word(model, 0x10000008) == 4


def test_chip_id_reads_and_ignores_writes():
    model = run_source("""
        li   s0, 0xF000004C
        li   s1, 0x10000000
        lw   t0, 0(s0)
        sw   t0, 0(s1)
        li   t1, 0x12345678
        sw   t1, 0(s0)
        sb   t1, 1(s0)
        lw   t2, 0(s0)
        sw   t2, 4(s1)
        lh   t3, 2(s0)
        sw   t3, 8(s1)
        lw   t4, 4(s0)
        sw   t4, 12(s1)
        ebreak
    """)
    assert jfe_model.CHIP_ID == 0x4A460500
    assert word(model, 0x10000000) == 0x4A460500
    assert word(model, 0x10000004) == 0x4A460500
    assert word(model, 0x10000008) == 0x4A460500
    assert word(model, 0x1000000C) == 0
    model.ring_write(0xF000004C, 0xFFFFFFFF)
    assert word(model, 0xF000004C) == 0x4A460500

def test_background_fill_race_is_not_predicted():
    source = BOOT_JAVA.replace("        li   t0, jstart", "".join(
        "        sw   zero, R_PUSH(s0)\n" for _ in range(20)) + "        li   t0, jstart")
    model = run_source(source + """
        pop2
        pop2
        pop2
        bipush 5
        return
        .word 0
    """)
    assert model.counts()[2] == jfe_model.UNKNOWN
    assert model.counts()[1] == 4


# ------------------------------------------------------------------------------
# Case generator
# ------------------------------------------------------------------------------

def test_generated_cases_match(tmp_path):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def test_check_detects_a_changed_case(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(os.path.join(ROOT, "tests", "cases"), copy)
    counts = copy / "native" / "counts.hex"
    counts.write_text(counts.read_text().replace("000000D4", "000000D5"))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check",
                             "--out", str(copy)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "differs: " in result.stdout


# ------------------------------------------------------------------------------
# Ring stop and resume
# ------------------------------------------------------------------------------

def stop_source(name):
    import gen_cases
    return [source for source in gen_cases.program_sources() if source.name == name][0]


def stopped_run(name, stops, depth=15, faulty_resume=False):
    """End state of a program with ring stops at the given boundaries."""
    source = stop_source(name)
    program = jfe_asm.assemble(source.text, base_dir=PROGRAMS)
    model = jfe_model.Model(depth=depth)
    model.load(jfe_asm.load_list(program))
    if faulty_resume:
        # A resume one group early repeats the group before the stop point
        resume = model.resume
        starts = []

        def early(point):
            mode, address = point
            earlier = [start for start in starts if start < address]
            resume((mode, max(earlier)) if mode and earlier else point)
        model.resume = early
        step = model.java_step

        def java_step():
            starts.append(model.jpc)
            step()
        model.java_step = java_step
    model.run(stops)
    for _ in range(source.resumes):
        model.resume(model.stop_point())
        model.proceed(stops)
    return model


@pytest.mark.parametrize("name", ["stop_java", "stop_native"])
def test_stop_at_every_boundary_keeps_the_end_state(name):
    plain = stopped_run(name, [])
    reference = plain.end_state()
    ring_stops = 0
    for boundary in range(1, plain.boundaries):
        model = stopped_run(name, [boundary])
        assert model.end_state() == reference, boundary
        assert set(model.stop_points) <= plain.points
        ring_stops += len(model.stop_points)

    # A ring stop at the boundary of the program's own stop is that stop
    assert ring_stops == plain.boundaries - len(plain.program_stops)
    model = stopped_run(name, range(1, plain.boundaries, 3))
    assert model.end_state() == reference


def test_stop_points_of_each_kind():
    model = stopped_run("stop_java", [])
    modes = {mode for mode, address in model.points}
    assert modes == {0, 1}
    native = stopped_run("stop_native", [])
    assert len(native.program_stops) == 3
    assert native.status_word() == 0x2C
    assert native.read_back(0xF0000048) == (native.program_stops[-1][1], True)


def test_repeated_group_on_resume_is_detected():
    plain = stopped_run("stop_java", [])
    reference = plain.end_state()
    differs = 0
    for boundary in range(1, plain.boundaries, 5):
        try:
            model = stopped_run("stop_java", [boundary], faulty_resume=True)
            differs += model.end_state() != reference
        except jfe_model.ModelError:
            differs += 1
    assert differs > 0


def test_external_sram_transfers_by_size():
    model = run_source("""
        li   t0, 0x40000010
        li   t1, 0x11223344
        sw   t1, 0(t0)
        sb   t1, 5(t0)
        sh   t1, 10(t0)
        lbu  t2, 5(t0)
        lw   t3, 0(t0)
        ebreak
    """)
    assert model.traffic == [
        (1, 8, 0, 0x3344, True), (1, 9, 0, 0x1122, True),
        (1, 10, 1, 0x4400, True),
        (1, 13, 0, 0x3344, True),
        (0, 10, 1, 0, True),
        (0, 8, 0, 0, True), (0, 9, 0, 0, True),
    ]
