#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : test case generator for the testbench
# ------------------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import jfe_asm
import jfe_model

ROOT = os.path.dirname(HERE)
PROGRAMS = os.path.join(HERE, "programs")
CASES = os.path.join(ROOT, "tests", "cases")

DEFAULT_DEPTH = 15
ALL_DEPTHS = list(range(8, 25))
RANDOM_SEEDS = [(1, 10), (2, 10), (3, 22)]
COUNT_NAMES = ["CNT_UOPS", "CNT_BYTECODES", "CNT_STACK_ENTRIES", "CNT_TRAPS", "CNT_INSTRET"]


class CaseError(Exception):
    pass


# ------------------------------------------------------------------------------
# Case sources
# ------------------------------------------------------------------------------

class Source:
    def __init__(self, name, text, origin, about="", variants=(), resumes=0):
        self.name = name
        self.text = text
        self.origin = origin
        self.about = about
        self.variants = list(variants)
        self.resumes = resumes


def program_sources():
    sources = []
    for file_name in sorted(os.listdir(PROGRAMS)):
        if not file_name.endswith(".asm"):
            continue
        with open(os.path.join(PROGRAMS, file_name)) as handle:
            text = handle.read()
        header = jfe_asm.Assembler().read_header(text)
        name = header.get("case", file_name[:-4])
        variants = [int(depth) for depth in header.get("depths", "").split()]
        sources.append(Source(name, text, "model/programs/" + file_name,
                              header.get("about", ""), variants, int(header.get("resumes", "0"))))
    return sources


# ------------------------------------------------------------------------------
# Random bytecode streams
# ------------------------------------------------------------------------------

PUSHES = ["iconst_m1", "iconst_0", "iconst_1", "iconst_2", "iconst_3", "iconst_4", "iconst_5",
          "aconst_null"]
BINARY = ["iadd", "isub", "iand", "ior", "ixor", "ishl", "ishr", "iushr"]
BRANCH1 = ["ifeq", "ifne", "iflt", "ifge", "ifgt", "ifle", "ifnull", "ifnonnull"]
BRANCH2 = ["if_icmpeq", "if_icmpne", "if_icmplt", "if_icmpge", "if_icmpgt", "if_icmple",
           "if_acmpeq", "if_acmpne"]
STACK_NEED = {"pop": (1, -1), "pop2": (2, -2), "dup": (1, 1), "dup_x1": (2, 1), "dup_x2": (3, 1),
              "dup2": (2, 2), "dup2_x1": (3, 2), "dup2_x2": (4, 2), "swap": (2, 0)}
NLOCALS_RANDOM = 6


class RandomStream:
    """Straight-line bytecode with forward branches over balanced blocks."""

    def __init__(self, seed, max_depth):
        self.rng = random.Random(seed)
        self.max_depth = max_depth
        self.lines = []
        self.labels = 0
        self.rising = True

    def local(self):
        return self.rng.randrange(NLOCALS_RANDOM)

    def load(self):
        index = self.local()
        return "iload_%d" % index if index < 4 and self.rng.random() < 0.6 else "iload %d" % index

    def store(self):
        index = self.local()
        return "istore_%d" % index if index < 4 and self.rng.random() < 0.6 else "istore %d" % index

    def producer(self):
        choice = self.rng.random()
        if choice < 0.35:
            return self.load()
        if choice < 0.6:
            return self.rng.choice(PUSHES)
        if choice < 0.8:
            return "bipush %d" % self.rng.randrange(-128, 128)
        return "sipush %d" % self.rng.randrange(-32768, 32768)

    def emit(self, *lines):
        self.lines.extend(lines)

    def balanced_block(self, size):
        for _ in range(size):
            kind = self.rng.randrange(5)
            if kind == 0:
                self.emit("iinc %d, %d" % (self.local(), self.rng.randrange(-128, 128)))
            elif kind == 1:
                self.emit(self.producer(), self.store())
            elif kind == 2:
                self.emit(self.producer(), self.producer(), self.rng.choice(BINARY), self.store())
            elif kind == 3:
                self.emit(self.producer(), "ineg", self.store())
            else:
                self.emit("nop")

    def step(self, depth):
        rng = self.rng
        if self.max_depth > 12 and rng.random() < 0.5:
            if depth >= self.max_depth - 1:
                self.rising = False
            elif depth <= 2:
                self.rising = True
            if self.rising:
                self.emit(self.producer())
                return depth + 1
            self.emit(rng.choice(BINARY + ["pop", self.store()]))
            return depth - 1
        kind = rng.randrange(12)
        if kind <= 2 and depth < self.max_depth:
            self.emit(self.producer())
            return depth + 1
        if kind == 3 and depth >= 2:
            self.emit(rng.choice(BINARY))
            return depth - 1
        if kind == 4 and depth >= 1:
            self.emit(rng.choice(["ineg", self.store()]))
            return depth if self.lines[-1] == "ineg" else depth - 1
        if kind == 5 and depth >= 1:
            self.emit(self.producer(), rng.choice(BINARY + ["ineg"]))
            return depth if self.lines[-1] != "ineg" else depth + 1
        if kind == 6 and depth < self.max_depth - 1:
            self.emit(self.producer(), self.producer(), rng.choice(BINARY))
            return depth + 1
        if kind == 7:
            name = rng.choice(list(STACK_NEED))
            need, change = STACK_NEED[name]
            if depth >= need and depth + change <= self.max_depth:
                self.emit(name)
                return depth + change
            return depth
        if kind == 8:
            self.balanced_block(rng.randrange(1, 3))
            return depth
        if kind in (9, 10):
            label = "r%d" % self.labels
            self.labels += 1
            form = rng.randrange(3)
            if form == 0 or depth < 1:
                self.emit(self.producer(), self.producer(), "%s %s" % (rng.choice(BRANCH2), label))
            elif form == 1:
                self.emit("%s %s" % (rng.choice(BRANCH1), label))
                depth -= 1
            else:
                self.emit(self.producer(), "%s %s" % (rng.choice(BRANCH2), label))
                depth -= 1
            self.balanced_block(rng.randrange(1, 4))
            self.emit("%s:" % label)
            return depth
        if kind == 11:
            label = "r%d" % self.labels
            self.labels += 1
            self.emit("goto %s" % label)
            self.balanced_block(1)
            self.emit("%s:" % label)
            return depth
        return depth

    def text(self, steps):
        depth = 0
        while len(self.lines) < steps:
            depth = self.step(depth)
        return self.lines


def random_source(seed, max_depth):
    stream = RandomStream(seed, max_depth)
    body = stream.text(200)
    values = [stream.rng.randrange(1 << 32) for _ in range(NLOCALS_RANDOM)]
    out = [
        "# ------------------------------------------------------------------------------",
        "# random_%d : random bytecode stream, seed %d" % (seed, seed),
        "# ------------------------------------------------------------------------------",
        "        .equ NLOCALS, %d" % NLOCALS_RANDOM,
        "        .include runtime.inc",
        "        .include handlers.inc",
        "        .section native",
        "        .org 0",
        "        li   s0, CTRL",
    ]
    for value in values:
        out += ["        li   t0, 0x%08X" % value, "        sw   t0, R_PUSH(s0)"]
    out += ["        li   t0, jstart", "        sw   t0, R_JAVA_ENTER(s0)",
            "        .section applet", "        .org 0", "jstart:"]
    out += ["        " + line if not line.endswith(":") else line for line in body]
    out += ["        return", "        .word 0"]
    return "\n".join(out) + "\n"


def random_sources():
    sources = []
    for seed, max_depth in RANDOM_SEEDS:
        about = ("Random stream of hardware bytecodes (seed %d, operand stack up to %d entries above "
                 "six locals) with forward branches over balanced blocks, ended by return, whose "
                 "handler dumps the locals and the operand stack." % (seed, max_depth))
        sources.append(Source("random_%d" % seed, random_source(seed, max_depth),
                              "model/gen_cases.py (seed %d)" % seed, about))
    return sources


# ------------------------------------------------------------------------------
# Opcode sweep
# ------------------------------------------------------------------------------
# A stack-neutral pass over every hardware bytecode is laid down four times,
# each one byte further on, so that every bytecode arrives in every byte lane
# of the fetched word. Every defined trapping opcode and a few
# undefined ones follow as raw bytes, each trapping into a handler that sums
# TRAP_BYTES and TRAP_PC and resumes at TRAP_NEXT_PC.

SWEEP_LOCALS = [0x13579BDF, -0x2468, 7, 0]

SWEEP_SEQUENCE = [
    "iconst_m1", "iload_0", "iadd", "istore 4",
    "iconst_0", "iload_1", "isub", "istore 5",
    "iconst_1", "aload_2", "iand", "astore 6",
    "iconst_2", "aload_3", "ior", "istore 7",
    "iconst_3", "iload 4", "ixor", "istore_0",
    "iconst_4", "aload 5", "ishl", "istore_1",
    "iconst_5", "aload_0", "ishr", "astore_2",
    "aconst_null", "aload_1", "iushr", "astore_3",
    "bipush -77", "iload_2", "iadd", "astore_0",
    "sipush 12345", "iload_3", "isub", "astore_1",
    "iload_0", "ineg", "istore_2",
    "iinc 4, -3", "nop",
    "iload_0", "iload_1", "swap", "isub", "istore 5",
    "iload_0", "dup", "iadd", "istore 6",
    "iload_0", "iload_1", "dup_x1", "isub", "iadd", "istore 7",
    "iload_0", "iload_1", "iload_2", "dup_x2", "isub", "ixor", "iadd", "istore 4",
    "iload_0", "iload_1", "dup2", "isub", "ixor", "iadd", "istore 5",
    "iload_0", "iload_1", "iload_2", "dup2_x1", "isub", "ixor", "iadd", "isub", "istore 6",
    "iload_0", "iload_1", "iload_2", "iload_3", "dup2_x2", "isub", "ixor", "iadd", "isub", "ixor",
    "istore 7",
    "iconst_1", "iconst_2", "pop2", "iconst_3", "pop",
]


def sweep_sequence(labels):
    """One pass over every hardware bytecode; branches get fresh labels."""
    items = list(SWEEP_SEQUENCE)
    for index, name in enumerate(BRANCH1 + BRANCH2 + ["goto"]):
        label = "s%d" % (labels + index)
        if name in BRANCH1:
            items += ["iload_%d" % (index % 4), "%s %s" % (name, label), "iinc 4, 1", label + ":"]
        elif name in BRANCH2:
            items += ["iload_%d" % (index % 2), "iload_%d" % (index % 3), "%s %s" % (name, label),
                      "iinc 5, 1", label + ":"]
        else:
            items += ["%s %s" % (name, label), "iinc 6, 1", label + ":"]
    return items


def java_item_length(item):
    return jfe_asm.FORMAT_LENGTH[jfe_asm.JAVA_BY_NAME[item.split()[0]][1]]


def sweep_source():
    hardware = set(jfe_model.PRODUCER_CONST) | set(jfe_model.LOAD_OPS) | set(jfe_model.STORE_OPS) \
        | set(jfe_model.BINARY_OPS) | set(jfe_model.UNARY_OPS) | set(jfe_model.BRANCH1_OPS) \
        | set(jfe_model.BRANCH2_OPS) | set(jfe_model.STACK_OPS) \
        | {jfe_model.OP_NOP, jfe_model.OP_IINC, jfe_model.OP_GOTO, 0x10, 0x11}
    end_opcode = jfe_asm.JAVA_BY_NAME["return"][0]
    trapping = [op for op in range(0x09, 0xCB) if op not in hardware and op != end_opcode]
    trapping += [0xCB, 0xD5, 0xE9, 0xFD, 0xFE, 0xFF]

    # Four passes, each one byte lane further on
    body = []
    address = 0
    for lane in range(4):
        while address % 4 != lane:
            body.append("nop")
            address += 1
        for item in sweep_sequence(17 * lane):
            body.append(item)
            if not item.endswith(":"):
                address += java_item_length(item)
    for index, opcode in enumerate(trapping):
        length = jfe_asm.JAVA_LENGTH[opcode]
        operands = [(opcode * 7 + 29 * k + index) & 0xFF for k in range(1, length)]
        body.append(".byte " + ", ".join("0x%02X" % value for value in [opcode] + operands))

    out = [
        "# ------------------------------------------------------------------------------",
        "# opcode_sweep : every bytecode class in every byte lane",
        "# ------------------------------------------------------------------------------",
        "        .equ NLOCALS, 8",
        "        .include runtime.inc",
        "        .include handlers.inc",
    ]
    out += ["        .handler 0x%02X, sweep_trap" % opcode for opcode in trapping]
    out += [
        "        .section data",
        "        .org 4",
        "        .word 0",
        "        .section native",
        "        .org 0",
        "        li   s0, CTRL",
        "        li   s1, RESULT",
        "        lw   t0, 4(s1)",
        "        bnez t0, sweep_lost",
        "        li   t0, 1",
        "        sw   t0, 4(s1)",
        "        li   s5, 0",
    ]
    for value in SWEEP_LOCALS + [0, 0, 0, 0]:
        out += ["        li   t0, %d" % value, "        sw   t0, R_PUSH(s0)"]
    out += [
        "        li   t0, jstart",
        "        sw   t0, R_JAVA_ENTER(s0)",
        "",
        "# A hardware bytecode taken as a trap arrives here through an empty entry",
        "sweep_lost:",
        "        li   t0, 0x0BAD0BAD",
        "        sw   t0, 8(s1)",
        "        sw   zero, R_CORE_CTRL(s0)",
        "sweep_halt:",
        "        j    sweep_halt",
        "",
        "sweep_trap:",
        "        lw   t0, R_TRAP_BYTES(s0)",
        "        lw   t1, R_TRAP_PC(s0)",
        "        slli t2, s5, 1",
        "        add  s5, t2, t0",
        "        xor  s5, s5, t1",
        "        sw   s5, 0(s1)",
        "        lw   t0, R_TRAP_NEXT_PC(s0)",
        "        sw   t0, R_JAVA_ENTER(s0)",
        "        .section applet",
        "        .org 0",
        "jstart:",
    ]
    out += ["        " + line if not line.endswith(":") else line for line in body]
    out += ["        return", "        .word 0"]
    return "\n".join(out) + "\n"


def sweep_sources():
    about = ("A stack-neutral pass over every hardware bytecode, laid down four times one byte "
             "further on each time, so that every bytecode falls in each of the four byte lanes of "
             "a fetched word, then every defined trapping "
             "opcode and a few undefined ones, each trapping into a handler that sums TRAP_BYTES "
             "and TRAP_PC and resumes at TRAP_NEXT_PC. A hardware bytecode taken as a trap reaches "
             "an empty handler entry and stops the core with a marker. return dumps the locals.")
    return [Source("opcode_sweep", sweep_source(), "model/gen_cases.py (opcode sweep)", about)]


# ------------------------------------------------------------------------------
# Expectations
# ------------------------------------------------------------------------------

def expectations(model, program):
    """Words the bench reads back, and written words whose value is unknown."""
    pairs = []
    unchecked = []

    def add(address):
        value, known = model.read_back(address)
        if known:
            pairs.append((address, value))
        else:
            unchecked.append(address)

    for offset in sorted(model.data.written):
        add(jfe_asm.DATA_BASE + offset)
    for offset in sorted(model.xsram.written):
        add(jfe_asm.XSRAM_BASE + offset)
    for slot in range(program.expect_stack):
        add(jfe_asm.STACK_BASE + 4 * slot)
    for address in program.expect_extra:
        add(address)
    control = [jfe_model.REG_CORE_STATUS, jfe_model.REG_STOP_PC, jfe_model.REG_JSP, jfe_model.REG_JLV,
               jfe_model.REG_CHIP_ID]
    if model.traps_total:
        control += [jfe_model.REG_TRAP_PC, jfe_model.REG_TRAP_BYTES, jfe_model.REG_TRAP_NEXT_PC]
    for offset in control:
        add(jfe_asm.CTRL_BASE + offset)
    return pairs, unchecked


def run(source, depth):
    program = jfe_asm.assemble(source.text, base_dir=PROGRAMS)
    pairs = jfe_asm.load_list(program)
    if any(address == jfe_asm.END_MARK for address, data in pairs):
        raise CaseError("%s: load list uses the end mark as an address" % source.name)
    model = jfe_model.Model(depth=depth)
    model.load(pairs)
    model.run()

    # A program that stops itself is resumed after the store or ebreak
    for _ in range(source.resumes):
        model.resume(model.stop_point())
        model.proceed()
    expect, unchecked = expectations(model, program)
    return program, pairs, model, expect, unchecked


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def readme(name, source, depth, pairs, expect, unchecked, model):
    writes, nexts = jfe_asm.ring_frames(pairs)
    counts = model.counts()
    lines = [
        "%s : generated by model/gen_cases.py from %s, do not edit" % (name, source.origin),
        "",
    ]
    about = source.about.strip()
    if about:
        lines += wrap(about) + [""]
    lines += [
        "STACK_CACHE_DEPTH for the counts: %d" % depth,
        "Load list: %d words (%d WRITE and %d WRITE_NEXT frames)" % (len(pairs), writes, nexts),
        "Expected words: %d" % len(expect),
        "Run length (model estimate, not exact): %d core cycles" % model.run_cycles,
        "Counts: " + ", ".join("%s %s" % (label, "not predicted" if value == jfe_model.UNKNOWN else value)
                               for label, value in zip(COUNT_NAMES, counts)),
    ]
    if unchecked:
        lines.append("Written but not checked (timing dependent): "
                     + " ".join("%08X" % address for address in unchecked))
    return "\n".join(lines) + "\n"


def wrap(text, width=78):
    out, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            out.append(line)
            line = word
        else:
            line = (line + " " + word).strip()
    if line:
        out.append(line)
    return out


# ------------------------------------------------------------------------------
# Stop and resume files
# ------------------------------------------------------------------------------
# points.hex lists every boundary at which a ring stop may take effect, as
# (mode, address) with mode 0 native and 1 Java, then the program's own stop
# points in order as (0x100 + number, address), then (0x200, 1) when the
# program clears the counters and (0x200, 0) when not. traffic.hex lists the external
# SRAM transfers of the run in pin order as (control, data): control bit 24 is
# a write, bit 25 marks unknown data, bits 18:17 are sram_bw_n and bits 16:0
# sram_addr. regs.hex lists the register file at the end of the run as
# (register, value) for x1 to x31, with 0x100 added to the register number
# where the value depends on timing.

def stop_points(model):
    pairs = sorted(model.points)
    pairs += [(0x100 + number, address) for number, (mode, address) in enumerate(model.program_stops)]
    pairs.append((0x200, 1 if model.counts_cleared else 0))
    return pairs


def register_pairs(model):
    return [(index if model.clean[index] else 0x100 + index, model.regs[index] if model.clean[index] else 0)
            for index in range(1, 32)]


def traffic_pairs(model):
    pairs = []
    for write, address, enables, data, known in model.traffic:
        control = (write << 24) | ((0 if known else 1) << 25) | (enables << 17) | address
        pairs.append((control, data if write else 0))
    return pairs


def case_files(source):
    """Folder name -> {file name: text} for a source and its depth variants."""
    results = {}
    for depth in ALL_DEPTHS:
        results[depth] = run(source, depth)
    reference = results[DEFAULT_DEPTH][3]
    for depth, result in results.items():
        if result[3] != reference:
            differ = sorted(set(result[3]) ^ set(reference))[:4]
            raise CaseError("%s: results at depth %d differ from depth %d: %s"
                            % (source.name, depth, DEFAULT_DEPTH,
                               ", ".join("%08X=%08X" % pair for pair in differ)))

    folders = {}
    for depth in [DEFAULT_DEPTH] + source.variants:
        program, pairs, model, expect, unchecked = results[depth]
        name = source.name if depth == DEFAULT_DEPTH else "%s_d%d" % (source.name, depth)
        folders[name] = {
            "load.hex": jfe_asm.hex_lines(pairs),
            "expect.hex": jfe_asm.hex_lines(expect),
            "counts.hex": "".join("%08X\n" % value for value in model.counts()),
            "README.txt": readme(name, source, depth, pairs, expect, unchecked, model),
        }
        if depth == DEFAULT_DEPTH:
            folders[name]["points.hex"] = jfe_asm.hex_lines(stop_points(model))
            folders[name]["traffic.hex"] = jfe_asm.hex_lines(traffic_pairs(model))
            folders[name]["regs.hex"] = jfe_asm.hex_lines(register_pairs(model))
        folders[name]["_summary"] = (len(pairs), len(expect), model.run_cycles, model.counts())
    return folders


def all_cases():
    cases = {}
    for source in program_sources() + random_sources() + sweep_sources():
        for name, files in case_files(source).items():
            if name in cases:
                raise CaseError("case %s generated twice" % name)
            cases[name] = files
    return cases


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generate the test cases in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare the cases on disk with the generated ones, write nothing")
    parser.add_argument("--out", default=CASES, help="case folder (default tests/cases)")
    args = parser.parse_args()

    try:
        cases = all_cases()
    except (CaseError, jfe_asm.AsmError, jfe_model.ModelError) as error:
        print("error: %s" % error)
        return 1

    failures = 0
    for name in sorted(cases):
        files = cases[name]
        summary = files.pop("_summary")
        folder = os.path.join(args.out, name)
        if args.check:
            for file_name, text in files.items():
                path = os.path.join(folder, file_name)
                if not os.path.exists(path):
                    print("missing: %s" % os.path.relpath(path, ROOT))
                    failures += 1
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        print("differs: %s" % os.path.relpath(path, ROOT))
                        failures += 1
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in files.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)
        load_words, expect_words, cycles, counts = summary
        print("%-20s load %4d  expect %3d  cycles %5d  counts %s"
              % (name, load_words, expect_words, cycles,
                 " ".join("%08X" % value for value in counts)))

    if args.check and os.path.isdir(args.out):
        for name in sorted(os.listdir(args.out)):
            if name not in cases and os.path.isdir(os.path.join(args.out, name)):
                print("not generated here: tests/cases/%s" % name)

    if args.check:
        print("%d cases checked, %d differences" % (len(cases), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
