# ------------------------------------------------------------------------------
# jfe_model.py : reference model of the Java and RV32I core
# ------------------------------------------------------------------------------
"""Reference model of the core as the testbench sees it.

The model runs a load list (the pairs the bench writes over the ring) from
BOOT_PC until the core stops, and gives the memory contents, the control
registers and the counts that do not depend on timing.

Fold grouping rule
------------------
FD looks at the 8-byte window that starts at JPC and forms one group a cycle.
A group is only formed when all 8 bytes of the window are in the queue, so the
grouping never depends on fetch timing.

1. Bytecodes are taken in order from JPC while the whole bytecode (opcode and
   operands) lies inside the window, at most four of them, and stopping after
   the first one that cannot be followed inside a pattern (a branch, goto,
   single-only or complex bytecode).
2. Each is classed against the window [bottom, JSP) as it stands in the cycle
   the group issues:
   P  producer: aconst_null, iconst_m1..5, bipush, sipush, and iload/aload
      (with _0.._3) whose local slot JLV+n lies in the window
   O2 binary operator: iadd isub iand ior ixor ishl ishr iushr
   O1 unary operator: ineg
   C  consumer: istore/astore (with _0.._3) whose local slot lies in the window
   B1 branch on one operand: ifeq..ifle, ifnull, ifnonnull
   B2 branch on two operands: if_icmpeq..if_icmple, if_acmpeq, if_acmpne
   S  single only: nop, goto, iinc (slot within DEPTH - 4 below JSP), pop, pop2, dup, dup_x1,
      dup_x2, dup2, dup2_x1, dup2_x2, swap, and iload/aload/istore/astore
      whose slot lies outside the window (LOAD_SLOT and STORE_SLOT)
   T  complex: every other opcode, and every other iinc
3. The first pattern that matches the leading bytecodes is taken, in this
   order (longest first, the patterns of one length exclude each other):
       4: P P O2 C
       3: P P O2 | P O C | P P B2
       2: P O | O C | P C | P B
       1: any bytecode of class P, O, C, B or S
   where O is O1 or O2 and B is B1 or B2. A pattern is taken only if its
   micro-op needs at most one immediate, because the micro-op carries one:
   a constant producer takes it, and so do ineg (a subtraction from 0) and a
   one-operand branch (a compare against 0). Two constants therefore never
   fold together, and ineg and B1 fold behind a local producer only.
4. A group whose first bytecode is of class T is a trap.

Each group is one micro-op, except the stack bytecodes, which issue moves:
pop 1, pop2 1, dup 1, dup2 2, swap 3, dup_x1 3, dup_x2 4, dup2_x1 5,
dup2_x2 6 (pop, pop2 and nop issue one micro-op that writes nothing).
CNT_BYTECODES counts each bytecode carried by an issued micro-op once.

Stack window
------------
A group reads or pops stack slots down to read_low and writes slots up to
write_high (swap uses slot JSP as its temporary). Before it issues, FD fills
on demand while read_low < bottom, and spills on demand while
write_high - bottom >= DEPTH, one entry a cycle, and forms the group again
after each entry. The background fill brings one entry a cycle into the
window while JSP - bottom < DEPTH - 4 and bottom > 0.

The model applies the background fill at once. A count is marked unknown
when an event that could see whether a background fill has been done
(a window that grows, a local access near the bottom, a JSP write or the
stop) comes less than MARGIN estimated cycles after the fill was due.
"""

import sys

from jfe_asm import JAVA_LENGTH, JAVA_NAME

MASK = 0xFFFF_FFFF
UNKNOWN = 0xFFFF_FFFF
MARGIN = 8

# ------------------------------------------------------------------------------
# Control register offsets
# ------------------------------------------------------------------------------

REG_CORE_CTRL         = 0x000
REG_CORE_STATUS       = 0x004
REG_BOOT_PC           = 0x008
REG_RING_STATUS       = 0x00C
REG_JPC               = 0x010
REG_JSP               = 0x014
REG_JLV               = 0x018
REG_JAVA_ENTER        = 0x01C
REG_STACK_PUSH        = 0x020
REG_STACK_POP         = 0x024
REG_STACK_TOP         = 0x028
REG_TRAP_PC           = 0x02C
REG_TRAP_BYTES        = 0x030
REG_TRAP_NEXT_PC      = 0x034
REG_BIST_CTRL         = 0x040
REG_BIST_STATUS       = 0x044
REG_STOP_PC           = 0x048
REG_CHIP_ID           = 0x04C
REG_CNT_CYCLES        = 0x080
REG_CNT_UOPS          = 0x084
REG_CNT_ISSUE_CYCLES  = 0x088
REG_CNT_BYTECODES     = 0x08C
REG_CNT_STACK_ENTRIES = 0x090
REG_CNT_STACK_STALLS  = 0x094
REG_CNT_TRAPS         = 0x098
REG_TRAP_CYCLES       = 0x09C
REG_CNT_INSTRET       = 0x0A0
REG_CNT_CLEAR         = 0x0FC

# Chip identification of this release: part number, base-layer revision and
# metal revision. Releases 1.1 and 1.2 read 0 at its offset.
CHIP_PART           = 0x4A46
CHIP_BASE_REVISION  = 0x05
CHIP_METAL_REVISION = 0x00
CHIP_ID             = (CHIP_PART << 16) | (CHIP_BASE_REVISION << 8) | CHIP_METAL_REVISION

# ------------------------------------------------------------------------------
# Estimated latencies (cycles, not exact)
# ------------------------------------------------------------------------------

TRAP_TO_HANDLER   = 5
BRANCH_RESOLVE    = 3
FETCH_LATENCY     = 2
FILL_STALL        = 2
XSRAM_READ_EXTRA  = {1: 3, 2: 3, 4: 5}
XSRAM_WRITE_EXTRA = {1: 1, 2: 1, 4: 2}

# ------------------------------------------------------------------------------
# Bytecode classes
# ------------------------------------------------------------------------------

PRODUCER_CONST = {0x01: 0, 0x02: -1, 0x03: 0, 0x04: 1, 0x05: 2, 0x06: 3, 0x07: 4, 0x08: 5}
LOAD_OPS = {0x15: None, 0x19: None, 0x1A: 0, 0x1B: 1, 0x1C: 2, 0x1D: 3, 0x2A: 0, 0x2B: 1, 0x2C: 2, 0x2D: 3}
STORE_OPS = {0x36: None, 0x3A: None, 0x3B: 0, 0x3C: 1, 0x3D: 2, 0x3E: 3, 0x4B: 0, 0x4C: 1, 0x4D: 2, 0x4E: 3}
BINARY_OPS = {0x60: "add", 0x64: "sub", 0x7E: "and", 0x80: "or", 0x82: "xor",
              0x78: "shl", 0x7A: "shr", 0x7C: "ushr"}
UNARY_OPS = {0x74: "neg"}
BRANCH1_OPS = {0x99: "eq", 0x9A: "ne", 0x9B: "lt", 0x9C: "ge", 0x9D: "gt", 0x9E: "le",
               0xC6: "eq", 0xC7: "ne"}
BRANCH2_OPS = {0x9F: "eq", 0xA0: "ne", 0xA1: "lt", 0xA2: "ge", 0xA3: "gt", 0xA4: "le",
               0xA5: "eq", 0xA6: "ne"}
STACK_OPS = {0x57: "pop", 0x58: "pop2", 0x59: "dup", 0x5A: "dup_x1", 0x5B: "dup_x2",
             0x5C: "dup2", 0x5D: "dup2_x1", 0x5E: "dup2_x2", 0x5F: "swap"}
STACK_EFFECT = {"pop": (1, 0), "pop2": (2, 0), "dup": (1, 2), "dup_x1": (2, 3), "dup_x2": (3, 4),
                "dup2": (2, 4), "dup2_x1": (3, 5), "dup2_x2": (4, 6), "swap": (2, 2)}
STACK_UOPS = {"pop": 1, "pop2": 1, "dup": 1, "dup2": 2, "swap": 3, "dup_x1": 3,
              "dup_x2": 4, "dup2_x1": 5, "dup2_x2": 6}
OP_NOP, OP_IINC, OP_GOTO = 0x00, 0x84, 0xA7

CLASS_EFFECT = {"P": (0, 1), "O2": (2, 1), "O1": (1, 1), "C": (1, 0), "B1": (1, 0), "B2": (2, 0),
                "LOAD_SLOT": (0, 1), "STORE_SLOT": (1, 0), "NOP": (0, 0), "IINC": (0, 0),
                "GOTO": (0, 0)}

PATTERNS = [
    ("P", "P", "O2", "C"),
    ("P", "P", "O2"), ("P", "O", "C"), ("P", "P", "B2"),
    ("P", "O"), ("O", "C"), ("P", "C"), ("P", "B"),
]


class ModelError(Exception):
    pass


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def immediates(items):
    """Immediate operands that a group of these bytecodes needs."""
    return sum(1 for item in items
               if (item["cls"] == "P" and item["slot"] is None) or item["cls"] in ("O1", "B1"))


def matches(classes, pattern):
    if len(classes) < len(pattern):
        return False
    for have, want in zip(classes, pattern):
        if want == "O" and have in ("O1", "O2"):
            continue
        if want == "B" and have in ("B1", "B2"):
            continue
        if have != want:
            return False
    return True


# ------------------------------------------------------------------------------
# Byte memory with known flags
# ------------------------------------------------------------------------------

class ByteMemory:
    """Byte array; a byte is known once written with a known value."""

    def __init__(self, size):
        self.size = size
        self.data = bytearray(size)
        self.known = bytearray(size)
        self.written = set()

    def read(self, offset, size):
        offset %= self.size
        value, known = 0, True
        for k in range(size):
            value |= self.data[offset + k] << (8 * k)
            known = known and bool(self.known[offset + k])
        return value, known

    def write(self, offset, size, value, known, mark=True):
        offset %= self.size
        for k in range(size):
            self.data[offset + k] = (value >> (8 * k)) & 0xFF
            self.known[offset + k] = 1 if known else 0
        if mark:
            self.written.add(offset & ~3)


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

class Model:
    """Core model: load with ring writes, then run()."""

    def __init__(self, depth=16, trace=False, max_steps=200_000):
        if not 8 <= depth <= 24:
            raise ModelError("depth %d outside 8..24" % depth)
        self.depth = depth
        self.trace = trace
        self.max_steps = max_steps

        self.native = ByteMemory(8192)
        self.data = ByteMemory(8192)
        self.applet = ByteMemory(8192)
        self.xsram = ByteMemory(256 * 1024)
        self.handler = [(0, False)] * 256
        self.stack_memory = [(0, False)] * 512
        self.cache = {}

        self.regs = [0] * 32
        self.clean = [True] * 32
        self.boot_pc = 0
        self.pc = 0
        self.jpc = 0
        self.jsp = 0
        self.jlv = 0
        self.bottom = 0
        self.java_mode = False
        self.running = False
        self.halted = False
        self.ebreak_seen = False
        self.trap_pc = 0
        self.trap_next_pc = 0
        self.trap_bytes = (0, True)
        self.traps_total = 0

        self.clear_counts()
        self.cycle = 0
        self.run_cycles = 0
        self.pending_until = -10**9
        self.lazy_bottom = 0
        self.groups = []
        self.trace_lines = []
        self.boundaries = 0
        self.stop_points = []
        self.program_stops = []
        self.points = set()
        self.traffic = []
        self.counts_cleared = False

    def clear_counts(self):
        self.count_uops = 0
        self.count_bytecodes = 0
        self.count_entries = 0
        self.count_traps = 0
        self.count_instret = 0
        self.entries_unknown = False
        self.uops_unknown = False
        self.all_unknown = False
        self.count_spills = 0
        self.count_fills = 0

    def note(self, text):
        if self.trace:
            self.trace_lines.append("%6d %s" % (self.cycle, text))

    # --------------------------------------------------------------------------
    # Address decode
    # --------------------------------------------------------------------------
    @staticmethod
    def region(address):
        address &= MASK
        top = address >> 28
        if top == 0x0:
            return "native", address & 0x1FFF
        if top == 0x1:
            return "data", address & 0x1FFF
        if top == 0x2:
            return "stack", (address & 0x7FF) >> 2
        if top == 0x3:
            if address & 0x0800_0000:
                return "handler", (address & 0x3FF) >> 2
            return "applet", address & 0x1FFF
        if top == 0x4:
            return "xsram", address & 0x3FFFF
        if top == 0xF:
            return "ctrl", address & 0xFFC
        return "none", 0

    # --------------------------------------------------------------------------
    # Ring access (load list)
    # --------------------------------------------------------------------------
    def ring_write(self, address, data):
        region, offset = self.region(address)
        if region in ("native", "data", "applet", "xsram"):
            getattr(self, region).write(offset & ~3, 4, data, True, mark=False)
        elif region == "handler":
            self.handler[offset] = (data & 0xFFFF, True)
        elif region == "stack":
            self.slot_write(offset, data, True)
        elif region == "ctrl":
            if offset == REG_BOOT_PC:
                self.boot_pc = data & MASK
            elif offset == REG_CORE_CTRL:
                raise ModelError("CORE_CTRL belongs to the bench, not the load list")
            else:
                self.ctrl_write(offset, data, True)

    def load(self, pairs):
        for address, data in pairs:
            self.ring_write(address, data)

    # --------------------------------------------------------------------------
    # Java stack slots
    # --------------------------------------------------------------------------
    def in_window(self, slot):
        return self.bottom <= slot < self.jsp

    def slot_read(self, slot):
        slot %= 512
        if self.in_window(slot):
            return self.cache[slot]
        return self.stack_memory[slot]

    def slot_write(self, slot, value, known):
        slot %= 512
        entry = (value & MASK, known)
        if self.in_window(slot):
            self.cache[slot] = entry
        else:
            self.stack_memory[slot] = entry

    def spill_one(self):
        self.stack_memory[self.bottom] = self.cache.get(self.bottom, (0, False))
        self.bottom += 1
        self.count_entries += 1
        self.count_spills += 1

    def fill_one(self):
        self.bottom -= 1
        self.cache[self.bottom] = self.stack_memory[self.bottom]
        self.count_entries += 1
        self.count_fills += 1

    def window_open(self, when):
        return when <= self.pending_until + MARGIN

    def background_fill(self, when):
        count = 0
        before = self.bottom
        while self.jsp - self.bottom < self.depth - 4 and self.bottom > 0:
            self.fill_one()
            count += 1
        if count:
            if not self.window_open(when):
                self.lazy_bottom = before
            self.pending_until = max(self.pending_until, when) + count
            self.note("background fill %d to bottom %d" % (count, self.bottom))

    def growth_event(self, when, what):
        if self.window_open(when):
            self.entries_unknown = True
            self.note("race: %s while a background fill may be running" % what)

    def local_event(self, slot, when, is_iinc=False):
        if self.window_open(when) and self.bottom <= slot < self.lazy_bottom:
            # Whether an iinc traps does not depend on the window, only its fill
            self.entries_unknown = True
            if not is_iinc:
                self.uops_unknown = True
            self.note("race: local slot %d near the bottom while filling" % slot)

    # --------------------------------------------------------------------------
    # Control registers
    # --------------------------------------------------------------------------
    def ctrl_read(self, offset):
        if offset == REG_CORE_CTRL:
            return 1, True
        if offset == REG_CORE_STATUS:
            return 1 | (2 if self.java_mode else 0), True
        if offset == REG_BOOT_PC:
            return self.boot_pc, True
        if offset == REG_JSP:
            return self.jsp, True
        if offset == REG_JLV:
            return self.jlv, True
        if offset == REG_STACK_POP:
            return self.stack_pop()
        if offset == REG_STACK_TOP:
            if self.jsp == 0:
                raise ModelError("STACK_TOP with an empty stack")
            return self.slot_read(self.jsp - 1)
        if offset == REG_TRAP_PC:
            return self.trap_pc, True
        if offset == REG_TRAP_BYTES:
            return self.trap_bytes
        if offset == REG_TRAP_NEXT_PC:
            return self.trap_next_pc, True
        if offset == REG_CHIP_ID:
            return CHIP_ID, True
        if offset == REG_CNT_UOPS:
            return self.count_uops & MASK, not (self.uops_unknown or self.all_unknown)
        if offset == REG_CNT_BYTECODES:
            return self.count_bytecodes & MASK, not self.all_unknown
        if offset == REG_CNT_TRAPS:
            return self.count_traps & MASK, not self.all_unknown
        if offset == REG_CNT_STACK_ENTRIES:
            known = not (self.entries_unknown or self.all_unknown or self.window_open(self.cycle))
            return self.count_entries & MASK, known
        if offset in (REG_JPC, REG_RING_STATUS, REG_BIST_STATUS, REG_STOP_PC, REG_CNT_CYCLES,
                      REG_CNT_ISSUE_CYCLES, REG_CNT_STACK_STALLS, REG_TRAP_CYCLES,
                      REG_CNT_INSTRET, REG_BIST_CTRL):
            return 0, False
        return 0, True

    def ctrl_write(self, offset, value, known):
        if not known and offset in (REG_CORE_CTRL, REG_JPC, REG_JSP, REG_JLV, REG_JAVA_ENTER, REG_BOOT_PC):
            raise ModelError("control register 0x%03X written with an unknown value" % offset)
        if offset == REG_CORE_CTRL:
            if not value & 1:
                self.stop_request = True
        elif offset == REG_BOOT_PC:
            self.boot_pc = value & MASK
        elif offset == REG_JPC:
            self.jpc = value & 0x1FFF
        elif offset == REG_JSP:
            self.jsp_write(value & 0x3FF)
        elif offset == REG_JLV:
            self.jlv = value & 0x1FF
        elif offset == REG_JAVA_ENTER:
            self.enter_request = value & 0x1FFF
        elif offset == REG_STACK_PUSH:
            self.stack_push(value, known)
        elif offset == REG_STACK_TOP:
            if self.jsp == 0:
                raise ModelError("STACK_TOP with an empty stack")
            self.slot_write(self.jsp - 1, value, known)
        elif offset == REG_CNT_CLEAR:
            unknown = self.entries_unknown and self.window_open(self.cycle)
            self.counts_cleared = True
            self.clear_counts()
            self.entries_unknown = unknown

    def jsp_write(self, value):
        if value > 512:
            raise ModelError("JSP beyond 512")
        self.growth_event(self.cycle, "JSP write")
        # The specification spills the whole cached window, slots above the
        # new JSP included, and the count includes those entries.
        while self.bottom < self.jsp:
            self.spill_one()
        self.jsp = value
        self.bottom = value
        self.background_fill(self.cycle)

    def stack_push(self, value, known):
        self.growth_event(self.cycle, "STACK_PUSH")
        if self.jsp >= 512:
            raise ModelError("Java stack overflow")
        while self.jsp + 1 - self.bottom > self.depth:
            self.spill_one()
            self.cycle += 1
        self.jsp += 1
        self.slot_write(self.jsp - 1, value, known)
        self.background_fill(self.cycle)

    def stack_pop(self):
        if self.jsp == 0:
            raise ModelError("STACK_POP with an empty stack")
        while self.jsp - 1 < self.bottom:
            self.fill_one()
            self.cycle += FILL_STALL
        value = self.slot_read(self.jsp - 1)
        self.jsp -= 1
        self.background_fill(self.cycle)
        return value

    # --------------------------------------------------------------------------
    # Native memory access
    # --------------------------------------------------------------------------
    def load_data(self, address, size, sign):
        address &= MASK
        address &= ~(size - 1)
        region, offset = self.region(address)
        if region in ("native", "data", "applet", "xsram"):
            value, known = getattr(self, region).read(offset, size)
            if region == "xsram":
                self.cycle += XSRAM_READ_EXTRA[size]
                self.bus_transfers(offset, size, None)
            if sign and value & (1 << (8 * size - 1)):
                value -= 1 << (8 * size)
            return value & MASK, known
        if region == "handler":
            word, known = self.handler[offset]
            value = (word >> (8 * (address & 3))) & ((1 << (8 * size)) - 1)
            if sign and value & (1 << (8 * size - 1)):
                value -= 1 << (8 * size)
            return value & MASK, known
        if region == "stack":
            return self.slot_read(offset)
        if region == "ctrl":
            return self.ctrl_read(offset)
        return 0, True

    def store_data(self, address, size, value, known):
        address &= MASK
        address &= ~(size - 1)
        region, offset = self.region(address)
        if region in ("native", "data", "xsram"):
            getattr(self, region).write(offset, size, value, known)
            if region == "xsram":
                self.cycle += XSRAM_WRITE_EXTRA[size]
                self.bus_transfers(offset, size, (value, known))
        elif region == "stack":
            self.slot_write(offset, value, known)
        elif region == "ctrl":
            self.ctrl_write(offset, value & MASK, known)

    def bus_transfers(self, offset, size, stored):
        """External SRAM transfers of one access, in pin order.

        Each is (write, half-word address, byte enables low, data, data known);
        a read carries no data."""
        half = (offset >> 1) & 0x1FFFF
        if size == 4:
            halves = [(half & ~1, 0), ((half & ~1) | 1, 16)]
            enables = 0
        elif size == 2:
            halves = [(half, 0)]
            enables = 0
        else:
            halves = [(half, 0)]
            enables = 2 if offset & 1 == 0 else 1
        for address, shift in halves:
            if stored is None:
                self.traffic.append((0, address, enables, 0, True))
            else:
                value, known = stored
                data = (value >> shift) & 0xFFFF
                if size == 1:
                    data = (value & 0xFF) << (8 * (offset & 1))
                self.traffic.append((1, address, enables, data, known))

    # --------------------------------------------------------------------------
    # Native execution
    # --------------------------------------------------------------------------
    def set_reg(self, rd, value, known):
        if rd:
            self.regs[rd] = value & MASK
            self.clean[rd] = known

    def native_step(self):
        word, known = self.native.read(self.pc & 0x1FFC, 4)
        if not known:
            raise ModelError("native fetch of unwritten code at 0x%04X" % self.pc)
        opcode = word & 0x7F
        rd = (word >> 7) & 0x1F
        funct3 = (word >> 12) & 0x7
        rs1 = (word >> 15) & 0x1F
        rs2 = (word >> 20) & 0x1F
        funct7 = word >> 25
        imm_i = sign_extend(word >> 20, 12)
        imm_s = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
        imm_b = sign_extend((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11)
                            | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
        imm_j = sign_extend((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12)
                            | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
        a, b = self.regs[rs1], self.regs[rs2]
        ka, kb = self.clean[rs1], self.clean[rs2]
        next_pc = (self.pc + 4) & MASK
        self.cycle += 1
        self.load_rd = None

        if opcode == 0b0110111:
            self.set_reg(rd, word & 0xFFFFF000, True)
        elif opcode == 0b0010111:
            self.set_reg(rd, self.pc + (word & 0xFFFFF000), True)
        elif opcode == 0b1101111:
            self.set_reg(rd, next_pc, True)
            next_pc = (self.pc + imm_j) & MASK
            self.cycle += 2
        elif opcode == 0b1100111 and funct3 == 0:
            if not ka:
                raise ModelError("jump through an unknown register")
            target = (a + imm_i) & ~1 & MASK
            self.set_reg(rd, next_pc, True)
            next_pc = target
            self.cycle += 2
        elif opcode == 0b1100011:
            if not (ka and kb):
                raise ModelError("branch on an unknown value at 0x%04X" % self.pc)
            taken = {0: a == b, 1: a != b, 4: signed(a) < signed(b), 5: signed(a) >= signed(b),
                     6: a < b, 7: a >= b}.get(funct3)
            if taken is None:
                raise ModelError("illegal branch at 0x%04X" % self.pc)
            if taken:
                next_pc = (self.pc + imm_b) & MASK
                self.cycle += 2
        elif opcode == 0b0000011:
            size, sign = {0: (1, True), 1: (2, True), 2: (4, False), 4: (1, False), 5: (2, False)}.get(funct3, (None, None))
            if size is None:
                raise ModelError("illegal load at 0x%04X" % self.pc)
            if not ka:
                raise ModelError("load through an unknown address")
            value, known = self.load_data(a + imm_i, size, sign)
            self.set_reg(rd, value, known)
            self.load_rd = rd
        elif opcode == 0b0100011:
            size = {0: 1, 1: 2, 2: 4}.get(funct3)
            if size is None:
                raise ModelError("illegal store at 0x%04X" % self.pc)
            if not ka:
                raise ModelError("store through an unknown address")
            self.store_data(a + imm_s, size, b, kb)
        elif opcode == 0b0010011:
            shamt = rs2
            if funct3 == 0:
                value = a + imm_i
            elif funct3 == 2:
                value = int(signed(a) < imm_i)
            elif funct3 == 3:
                value = int(a < (imm_i & MASK))
            elif funct3 == 4:
                value = a ^ (imm_i & MASK)
            elif funct3 == 6:
                value = a | (imm_i & MASK)
            elif funct3 == 7:
                value = a & (imm_i & MASK)
            elif funct3 == 1:
                value = a << shamt
            elif funct3 == 5 and funct7 == 0x20:
                value = signed(a) >> shamt
            else:
                value = a >> shamt
            self.set_reg(rd, value, ka)
        elif opcode == 0b0110011:
            shamt = b & 0x1F
            table = {
                (0, 0x00): lambda: a + b, (0, 0x20): lambda: a - b,
                (1, 0x00): lambda: a << shamt, (2, 0x00): lambda: int(signed(a) < signed(b)),
                (3, 0x00): lambda: int(a < b), (4, 0x00): lambda: a ^ b,
                (5, 0x00): lambda: a >> shamt, (5, 0x20): lambda: signed(a) >> shamt,
                (6, 0x00): lambda: a | b, (7, 0x00): lambda: a & b,
            }
            if (funct3, funct7) not in table:
                raise ModelError("illegal instruction 0x%08X" % word)
            self.set_reg(rd, table[(funct3, funct7)](), ka and kb)
        elif opcode == 0b0001111:
            pass
        elif opcode == 0b1110011:
            if word == 0x00100073:
                self.ebreak_seen = True
                self.stop_request = True
            elif word != 0x00000073:
                raise ModelError("CSR instructions are not implemented (0x%08X)" % word)
        else:
            raise ModelError("illegal instruction 0x%08X at 0x%04X" % (word, self.pc))

        self.count_instret += 1
        self.pc = next_pc

    def native_load_use(self, previous_rd):
        if previous_rd:
            word, known = self.native.read(self.pc & 0x1FFC, 4)
            opcode = word & 0x7F
            rs1 = (word >> 15) & 0x1F
            rs2 = (word >> 20) & 0x1F
            uses_rs2 = opcode in (0b0110011, 0b0100011, 0b1100011)
            if rs1 == previous_rd or (uses_rs2 and rs2 == previous_rd):
                self.cycle += 1

    # --------------------------------------------------------------------------
    # Java fetch estimate
    # --------------------------------------------------------------------------
    def redirect(self, address, when):
        self.load_rd = None
        self.fetch_base = address & ~3
        self.fetch_start = when
        self.word_arrival = {}
        self.word_consumed = {}

    def window_ready(self, pc):
        last_word = (pc + 7 - self.fetch_base) >> 2
        ready = self.fetch_start
        for word in range(0, last_word + 1):
            if word not in self.word_arrival:
                earliest = self.fetch_start + FETCH_LATENCY + word
                if word - 4 in self.word_consumed:
                    earliest = max(earliest, self.word_consumed[word - 4] + 1)
                if word - 1 in self.word_arrival:
                    earliest = max(earliest, self.word_arrival[word - 1] + 1)
                self.word_arrival[word] = earliest
            ready = self.word_arrival[word]
        return ready

    def consume(self, end_pc, when):
        for word in range(0, (end_pc - self.fetch_base) >> 2):
            self.word_consumed.setdefault(word, when)

    # --------------------------------------------------------------------------
    # Java decode
    # --------------------------------------------------------------------------
    def applet_byte(self, address):
        value, known = self.applet.read(address & 0x1FFF, 1)
        if not known:
            raise ModelError("bytecode fetch of unwritten applet byte 0x%04X" % (address & 0x1FFF))
        return value

    def decode(self, pc, limit):
        """One bytecode at pc if it fits below limit, else None."""
        opcode = self.applet_byte(pc)
        length = JAVA_LENGTH[opcode]
        if pc + length > limit:
            return None
        item = {"pc": pc & 0x1FFF, "op": opcode, "length": length, "slot": None}
        operand = [self.applet_byte(pc + k) for k in range(1, length)] if length > 1 else []
        if opcode in PRODUCER_CONST:
            item["cls"], item["value"] = "P", PRODUCER_CONST[opcode]
        elif opcode == 0x10:
            item["cls"], item["value"] = "P", sign_extend(operand[0], 8)
        elif opcode == 0x11:
            item["cls"], item["value"] = "P", sign_extend((operand[0] << 8) | operand[1], 16)
        elif opcode in LOAD_OPS:
            index = LOAD_OPS[opcode] if LOAD_OPS[opcode] is not None else operand[0]
            item["slot"] = (self.jlv + index) % 512
            item["cls"] = "P" if self.in_window(item["slot"]) else "LOAD_SLOT"
        elif opcode in STORE_OPS:
            index = STORE_OPS[opcode] if STORE_OPS[opcode] is not None else operand[0]
            item["slot"] = (self.jlv + index) % 512
            item["cls"] = "C" if self.in_window(item["slot"]) else "STORE_SLOT"
        elif opcode in BINARY_OPS:
            item["cls"] = "O2"
        elif opcode in UNARY_OPS:
            item["cls"] = "O1"
        elif opcode in BRANCH1_OPS or opcode in BRANCH2_OPS:
            item["cls"] = "B1" if opcode in BRANCH1_OPS else "B2"
            item["target"] = (pc + sign_extend((operand[0] << 8) | operand[1], 16)) & 0x1FFF
        elif opcode == OP_GOTO:
            item["cls"] = "GOTO"
            item["target"] = (pc + sign_extend((operand[0] << 8) | operand[1], 16)) & 0x1FFF
        elif opcode == OP_NOP:
            item["cls"] = "NOP"
        elif opcode in STACK_OPS:
            item["cls"] = "STACK"
        elif opcode == OP_IINC:
            item["slot"] = (self.jlv + operand[0]) % 512
            item["delta"] = sign_extend(operand[1], 8)
            near_top = self.jsp - (self.depth - 4) <= item["slot"] < self.jsp
            item["cls"] = "IINC" if near_top else "T"
        else:
            item["cls"] = "T"
        return item

    def form_group(self):
        """Leading bytecodes of the window grouped by the fold rule."""
        items = []
        pc = self.jpc
        limit = self.jpc + 8
        while len(items) < 4:
            item = self.decode(pc, limit)
            if item is None:
                break
            if item["cls"] == "T" and items:
                break
            items.append(item)
            classes = [entry["cls"] for entry in items]
            if not any(len(pattern) > len(classes) and matches(classes, pattern[:len(classes)])
                       for pattern in PATTERNS):
                break
            pc += item["length"]
        if items[0]["cls"] == "T":
            return items[:1], "trap"
        classes = [item["cls"] for item in items]
        for pattern in PATTERNS:
            if matches(classes, pattern) and immediates(items[:len(pattern)]) <= 1:
                return items[:len(pattern)], "fold"
        return items[:1], "single"

    def group_extent(self, items):
        """Lowest slot read or popped and highest slot written by a group."""
        depth = self.jsp
        low = self.jsp
        pushes_last = False
        extra_high = -1
        for item in items:
            if item["cls"] == "STACK":
                name = STACK_OPS[item["op"]]
                pops, pushes = STACK_EFFECT[name]
                if name == "swap":
                    extra_high = self.jsp
            else:
                pops, pushes = CLASS_EFFECT[item["cls"]]
            depth -= pops
            low = min(low, depth)
            if item["cls"] == "IINC":
                low = min(low, item["slot"])
            depth += pushes
            pushes_last = pushes > 0
        high = depth - 1 if pushes_last else -1
        return low, max(high, extra_high), depth

    # --------------------------------------------------------------------------
    # Java execution
    # --------------------------------------------------------------------------
    def push(self, entry):
        if self.jsp >= 512:
            raise ModelError("Java stack overflow")
        self.jsp += 1
        self.slot_write(self.jsp - 1, entry[0], entry[1])

    def pop(self):
        if self.jsp <= 0:
            raise ModelError("Java stack underflow at JPC 0x%04X" % self.jpc)
        entry = self.slot_read(self.jsp - 1)
        self.jsp -= 1
        return entry

    def execute_bytecode(self, item):
        """Sequential semantics; returns a branch target or None."""
        cls, op = item["cls"], item["op"]
        if cls == "P":
            if item["slot"] is not None:
                self.push(self.slot_read(item["slot"]))
            else:
                self.push((item["value"] & MASK, True))
        elif cls == "LOAD_SLOT":
            self.push(self.slot_read(item["slot"]))
        elif cls in ("C", "STORE_SLOT"):
            value, known = self.pop()
            self.slot_write(item["slot"], value, known)
        elif cls == "O2":
            (b, kb), (a, ka) = self.pop(), self.pop()
            name = BINARY_OPS[op]
            result = {"add": lambda: a + b, "sub": lambda: a - b, "and": lambda: a & b,
                      "or": lambda: a | b, "xor": lambda: a ^ b, "shl": lambda: a << (b & 31),
                      "shr": lambda: signed(a) >> (b & 31), "ushr": lambda: a >> (b & 31)}[name]()
            self.push((result & MASK, ka and kb))
        elif cls == "O1":
            a, ka = self.pop()
            self.push((-a & MASK, ka))
        elif cls in ("B1", "B2"):
            if cls == "B1":
                (a, ka), (b, kb) = self.pop(), (0, True)
            else:
                (b, kb), (a, ka) = self.pop(), self.pop()
            if not (ka and kb):
                raise ModelError("Java branch on an unknown value at 0x%04X" % item["pc"])
            condition = (BRANCH1_OPS.get(op) if cls == "B1" else BRANCH2_OPS.get(op))
            sa, sb = signed(a), signed(b)
            taken = {"eq": sa == sb, "ne": sa != sb, "lt": sa < sb, "ge": sa >= sb,
                     "gt": sa > sb, "le": sa <= sb}[condition]
            return item["target"] if taken else None
        elif cls == "GOTO":
            return item["target"]
        elif cls == "IINC":
            value, known = self.slot_read(item["slot"])
            self.slot_write(item["slot"], value + item["delta"], known)
        elif cls == "STACK":
            self.execute_stack(STACK_OPS[op])
        return None

    def execute_stack(self, name):
        if name == "pop":
            self.pop()
        elif name == "pop2":
            self.pop()
            self.pop()
        else:
            count = STACK_EFFECT[name][0]
            values = [self.pop() for _ in range(count)][::-1]
            if name == "dup":
                out = values + values
            elif name == "dup_x1":
                out = [values[1], values[0], values[1]]
            elif name == "dup_x2":
                out = [values[2], values[0], values[1], values[2]]
            elif name == "dup2":
                out = values + values
            elif name == "dup2_x1":
                out = [values[1], values[2], values[0], values[1], values[2]]
            elif name == "dup2_x2":
                out = [values[2], values[3], values[0], values[1], values[2], values[3]]
            else:
                out = [values[1], values[0]]
            for entry in out:
                self.push(entry)

    def java_step(self):
        ready = max(self.cycle + 1, self.window_ready(self.jpc))
        self.cycle = ready

        items, kind = self.form_group()
        for item in items:
            if item["slot"] is not None:
                self.local_event(item["slot"], self.cycle, item["op"] == OP_IINC)
        if kind != "trap" and self.group_extent(items)[1] >= self.jsp:
            self.growth_event(self.cycle, "push")

        while kind != "trap":
            low, high, _ = self.group_extent(items)
            if low < self.bottom:
                self.fill_one()
                self.cycle += FILL_STALL
            elif high - self.bottom >= self.depth:
                self.spill_one()
                self.cycle += 1
            else:
                break
            items, kind = self.form_group()

        if kind == "trap":
            self.take_trap(items[0])
            return

        if len(items) == 1 and items[0]["cls"] == "STACK":
            self.count_uops += STACK_UOPS[STACK_OPS[items[0]["op"]]]
            self.cycle += STACK_UOPS[STACK_OPS[items[0]["op"]]] - 1
        else:
            self.count_uops += 1
        self.count_bytecodes += len(items)
        self.groups.append(tuple(JAVA_NAME.get(item["op"], "?") for item in items))
        self.note("group @%04X %s (jsp %d bottom %d)" % (self.jpc, " ".join(self.groups[-1]), self.jsp, self.bottom))

        target = None
        end_pc = self.jpc
        for item in items:
            target = self.execute_bytecode(item)
            end_pc = item["pc"] + item["length"]
        self.consume(end_pc, self.cycle)
        self.background_fill(self.cycle)

        last = items[-1]["cls"]
        if last in ("B1", "B2", "GOTO"):
            if target is not None:
                self.jpc = target
                self.redirect(target, self.cycle + BRANCH_RESOLVE)
            else:
                self.jpc = end_pc & 0x1FFF
                self.cycle += BRANCH_RESOLVE - 1
        else:
            self.jpc = end_pc & 0x1FFF

    def take_trap(self, item):
        pc = item["pc"]
        opcode = item["op"]
        trap_bytes, known = 0, True
        for k in range(4):
            value, byte_known = self.applet.read((pc + k) & 0x1FFF, 1)
            trap_bytes |= value << (8 * k)
            known = known and byte_known
        self.trap_pc = pc
        self.trap_bytes = (trap_bytes, known)
        self.trap_next_pc = (pc + JAVA_LENGTH[opcode]) & 0x1FFF
        self.count_traps += 1
        self.traps_total += 1
        entry, entry_known = self.handler[opcode]
        if not entry_known:
            raise ModelError("trap on %s without a handler table entry" % JAVA_NAME.get(opcode, hex(opcode)))
        self.note("trap %s @%04X -> 0x%04X" % (JAVA_NAME.get(opcode, "?"), pc, entry))
        self.java_mode = False
        self.load_rd = None
        self.jpc = pc
        self.pc = entry
        self.cycle += TRAP_TO_HANDLER - 1

    # --------------------------------------------------------------------------
    # Run
    # --------------------------------------------------------------------------
    def run(self, stops=()):
        """Run from BOOT_PC in native mode until the program stops.

        stops holds boundary numbers (1 for the boundary after the first
        instruction or group) at which a ring stop takes effect. There the
        model reads the stop point and resumes from it alone."""
        self.pc = self.boot_pc
        self.java_mode = False
        self.cycle = 0
        self.boundaries = 0
        self.stop_points = []
        self.program_stops = []
        self.points = set()
        self.traffic = []
        self.proceed(stops)

    def proceed(self, stops=()):
        """Run from the current state until the program stops."""
        self.running = True
        self.halted = False
        self.stop_request = False
        self.enter_request = None
        pending = sorted(stop for stop in set(stops) if stop > self.boundaries)
        steps = 0
        while True:
            steps += 1
            if steps > self.max_steps:
                raise ModelError("no stop after %d steps" % self.max_steps)
            self.points.add(self.stop_point())
            if self.java_mode:
                self.java_step()
            else:
                previous_load = getattr(self, "load_rd", None)
                self.native_load_use(previous_load)
                self.native_step()
                if self.enter_request is not None:
                    self.jpc = self.enter_request
                    self.enter_request = None
                    self.java_mode = True
                    self.load_rd = None
                    self.redirect(self.jpc, self.cycle + 4)
                    self.cycle += 3
            self.boundaries += 1
            if self.stop_request:
                self.program_stops.append(self.stop_point())
                self.cycle += 3
                self.growth_event(self.cycle, "stop")
                break
            if pending and pending[0] == self.boundaries:
                pending.pop(0)
                self.resume(self.ring_stop())
        self.points.add(self.stop_point())
        self.running = False
        self.halted = True
        self.run_cycles = self.cycle

    # --------------------------------------------------------------------------
    # Stop point and resume
    # --------------------------------------------------------------------------
    def stop_point(self):
        """Mode (1 for Java) and address of the next instruction or bytecode."""
        if self.java_mode:
            return 1, self.jpc & 0x1FFF
        return 0, self.pc & MASK

    def ring_stop(self):
        point = self.stop_point()
        self.stop_points.append(point)
        self.note("ring stop at %s 0x%04X" % ("Java" if point[0] else "native", point[1]))
        self.cycle += 3
        self.growth_event(self.cycle, "stop")
        return point

    def resume(self, point):
        """Restart at a stop point; the rest of the state is the core's own."""
        mode, address = point
        self.load_rd = None
        self.halted = False
        self.ebreak_seen = False
        if mode:
            self.java_mode = True
            self.jpc = address & 0x1FFF
            self.redirect(self.jpc, self.cycle + 4)
            self.cycle += 3
        else:
            self.java_mode = False
            self.pc = address & MASK
        self.note("resume at %s 0x%04X" % ("Java" if mode else "native", address))

    def end_state(self):
        """Everything a stop and resume must leave as the plain run does."""
        return {
            "native": bytes(self.native.data), "data": bytes(self.data.data),
            "applet": bytes(self.applet.data), "xsram": bytes(self.xsram.data),
            "stack": [self.slot_read(slot) for slot in range(512)],
            "regs": list(self.regs), "jsp": self.jsp, "jlv": self.jlv, "jpc": self.jpc,
            "trap": (self.trap_pc, self.trap_bytes, self.trap_next_pc),
            "counts": (self.count_bytecodes, self.count_traps, self.count_instret),
            "status": self.status_word(), "traffic": list(self.traffic),
        }

    # --------------------------------------------------------------------------
    # Results
    # --------------------------------------------------------------------------
    def counts(self):
        """CNT_UOPS, CNT_BYTECODES, CNT_STACK_ENTRIES, CNT_TRAPS, CNT_INSTRET."""
        if self.all_unknown:
            return [UNKNOWN] * 5
        uops = UNKNOWN if self.uops_unknown else self.count_uops & MASK
        entries = UNKNOWN if self.entries_unknown else self.count_entries & MASK
        return [uops, self.count_bytecodes & MASK, entries, self.count_traps & MASK,
                self.count_instret & MASK]

    def status_word(self):
        """CORE_STATUS after the run: halted, ebreak, stop point valid and mode."""
        if not self.halted:
            return 0
        mode, _ = self.stop_point()
        return 4 | (8 if self.ebreak_seen else 0) | 0x20 | (0x40 if mode else 0)

    def read_back(self, address):
        """Value the bench reads over the ring after the stop, with known flag."""
        region, offset = self.region(address)
        if region in ("native", "data", "applet", "xsram"):
            return getattr(self, region).read(offset & ~3, 4)
        if region == "handler":
            return self.handler[offset]
        if region == "stack":
            if offset >= self.jsp:
                raise ModelError("read-back of slot %d above JSP" % offset)
            return self.slot_read(offset)
        if region == "ctrl":
            fixed = {REG_CORE_STATUS: self.status_word(), REG_JSP: self.jsp, REG_JLV: self.jlv,
                     REG_TRAP_PC: self.trap_pc, REG_TRAP_NEXT_PC: self.trap_next_pc,
                     REG_BOOT_PC: self.boot_pc, REG_CORE_CTRL: 0,
                     REG_STOP_PC: self.stop_point()[1], REG_CHIP_ID: CHIP_ID}
            if offset == REG_TRAP_BYTES:
                return self.trap_bytes
            if offset in fixed:
                return fixed[offset], True
            raise ModelError("no read-back value for control register 0x%03X" % offset)
        return 0, True


def run_pairs(pairs, depth=16, trace=False):
    model = Model(depth=depth, trace=trace)
    model.load(pairs)
    model.run()
    return model


if __name__ == "__main__":
    import jfe_asm
    import os
    with open(sys.argv[1]) as source:
        program = jfe_asm.assemble(source.read(), base_dir=os.path.dirname(os.path.abspath(sys.argv[1])))
    result = run_pairs(jfe_asm.load_list(program), trace=True)
    print("\n".join(result.trace_lines))
    print("counts", ["%08X" % value for value in result.counts()], "cycles", result.run_cycles)
