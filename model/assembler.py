# ------------------------------------------------------------------
# assembler.py     downham-dsp assembler for scalar and wide forms
# ------------------------------------------------------------------
"""Two-pass assembler. One statement per line, ';' starts a comment, 'label:' may lead a line.
  [?Fn|?!Fn] MNEMONIC operands   scalar word: ADD R1, R2, R3, or ADD R1, R2, -4 for the ALUI form
  [?Fn|?!Fn] { slot | slot ... }  WIDE word, whose table entry the assembler allocates and shares
  MPY/MAC/MSU/MACR Rd, Ra.h, Rb.l   LD/ST/STL/STH Rn, X:P3+ (modify +, -, +M or none)   ALUFN code, Rd, Ra, Rb
  Suffix .1 selects ALU or MAC lane 1 or address unit 1 (LD.1 R0, Y:P0+). Lanes otherwise fill in order.
  NOP HALT BR label  JR Rs  LOOP count, end  LOOPR Rs, end  LPOP  BRL label  EVT SET|CLEAR|PULSE, mask
  LDI/LDIH Rd, imm16  LI Rd, imm32 (two words)  AREG[.1] P3|M3|L3, imm|Rs  MOVS Rd, NAME  MOVS NAME, Rs
  .x/.y/.sram ADDR, words  .dfe words  .ramp MEM, ADDR, COUNT, FIRST, STEP  .rand MEM, ADDR, COUNT, SEED
  .rand fills xorshift32 words. .equ NAME, expr  .word expr  .check X|Y|R, ADDR, COUNT (host read-back)
  Numbers are Python literals, and expressions take labels, .equ names and integer operators."""

import ast
import re
import sys

# ------------------------------------------------------------------
# Encoding tables
# ------------------------------------------------------------------

OPCODE = {"CTRL": 0x0, "WIDE": 0x1, "ALU": 0x2, "ALUI": 0x3, "LDI": 0x4, "LDIH": 0x5,
          "MAC": 0x6, "MEM": 0x7, "AREG": 0x8, "MOVS": 0x9}

CONTROL = {"NOP": 0, "HALT": 1, "BR": 2, "JR": 3, "LOOP": 4, "LOOPR": 5, "LPOP": 6, "BRL": 7, "EVT": 8}

ALU_FUNCTIONS = {
    "MOV": (0, "da"), "ADD": (1, "dab"), "SUB": (2, "dab"), "ADDS": (3, "dab"),
    "SUBS": (4, "dab"), "AND": (5, "dab"), "OR": (6, "dab"), "XOR": (7, "dab"),
    "SHL": (8, "dab"), "SHR": (9, "dab"), "ASR": (10, "dab"), "SHLS": (11, "dab"),
    "NORM": (12, "da"), "RND": (13, "da"), "SAT16": (14, "da"), "ABS": (15, "da"),
    "NEG": (16, "da"), "EXTH": (17, "da"), "EXTL": (18, "da"), "PACK": (19, "dab"),
    "MIN": (20, "dab"), "MAX": (21, "dab"),
    "CMPEQ": (24, "fab"), "CMPNE": (25, "fab"), "CMPLT": (26, "fab"), "CMPLE": (27, "fab"),
    "CMPGT": (28, "fab"), "CMPGE": (29, "fab"), "ACSIN": (30, "a"),
}

MAC_OPERATIONS = {"MPY": 1, "MAC": 2, "MSU": 3, "MACR": 4}

MEMORY_OPERATIONS = {"LD": (1, 0), "ST": (2, 0), "STL": (3, 0), "STH": (3, 1)}

EVENT_MODES = {"SET": 0, "CLEAR": 1, "PULSE": 2}

SPECIAL_REGISTERS = {
    "SAMPLE": 0x00, "SAMPLE_COUNT": 0x01, "STATUS": 0x02, "EVENTS": 0x03,
    "DMA_SYSTEM": 0x08, "DMA_LOCAL": 0x09, "DMA_CONTROL": 0x0A,
    "ACS_CONTROL": 0x10, "ACS_TABLE": 0x11, "TRACEBACK": 0x12, "ACS_CYCLES": 0x13,
}
SPECIAL_REGISTERS.update({f"TB_WORD{i}": 0x20 + i for i in range(8)})

MEMORIES = ("X", "Y", "SRAM")
CHECK_SPACES = {"P": 0, "W": 1, "X": 2, "Y": 3, "R": 4}

WIDE_ENTRIES = 256
PROGRAM_WORDS = 1024


class AssemblyError(Exception):
    pass


# ------------------------------------------------------------------
# Assembled image
# ------------------------------------------------------------------

class Image:
    def __init__(self, name):
        self.name = name
        self.program = {}
        self.source = {}
        self.wide = []
        self.memory = {"X": {}, "Y": {}, "SRAM": {}}
        self.dfe = []
        self.checks = []
        self.labels = {}
        self.symbols = {}

    def wide_words(self):
        """Wide table as host words, four per entry, low word first."""
        words = []
        for entry in self.wide:
            words.extend((entry >> (32 * k)) & 0xFFFFFFFF for k in range(4))
        return words


# ------------------------------------------------------------------
# Operand parsing
# ------------------------------------------------------------------

REGISTER = re.compile(r"^R(\d+)$", re.I)
FLAG = re.compile(r"^F([0-7])$", re.I)
HALF = re.compile(r"^R(\d+)\.([HL])$", re.I)
POINTER_REFERENCE = re.compile(r"^([XY]):P([0-7])(\+M|\+|-)?$", re.I)
ADDRESS_REGISTER = re.compile(r"^([PML])([0-7])$", re.I)
PREDICATE = re.compile(r"^\?(!?)F([0-7])$", re.I)


def split_operands(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        depth += char == "("
        depth -= char == ")"
        current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def register(text):
    match = REGISTER.match(text)
    if not match or int(match.group(1)) > 15:
        raise AssemblyError(f"expected a register R0 to R15, got '{text}'")
    return int(match.group(1))


def is_register(text):
    match = REGISTER.match(text)
    return bool(match) and int(match.group(1)) <= 15


def flag(text):
    match = FLAG.match(text)
    if not match:
        raise AssemblyError(f"expected a flag F0 to F7, got '{text}'")
    return int(match.group(1))


def half_register(text):
    match = HALF.match(text)
    if not match or int(match.group(1)) > 15:
        raise AssemblyError(f"expected a register half such as R3.h, got '{text}'")
    return int(match.group(1)), 1 if match.group(2).upper() == "H" else 0


class Evaluator:
    """Evaluates constant expressions over labels and .equ names."""

    OPERATORS = (ast.Add, ast.Sub, ast.Mult, ast.FloorDiv, ast.Mod, ast.LShift, ast.RShift,
                 ast.BitAnd, ast.BitOr, ast.BitXor, ast.USub, ast.UAdd, ast.Invert)

    def __init__(self):
        self.names = {}

    def __call__(self, text):
        try:
            tree = ast.parse(text.strip(), mode="eval")
        except SyntaxError:
            raise AssemblyError(f"bad expression '{text}'") from None
        return self.walk(tree.body, text)

    def walk(self, node, text):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in self.names:
                raise AssemblyError(f"undefined name '{node.id}'")
            return self.names[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, self.OPERATORS):
            value = self.walk(node.operand, text)
            return {ast.USub: lambda: -value, ast.UAdd: lambda: value,
                    ast.Invert: lambda: ~value}[type(node.op)]()
        if isinstance(node, ast.BinOp) and isinstance(node.op, self.OPERATORS):
            left = self.walk(node.left, text)
            right = self.walk(node.right, text)
            return {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                    ast.Mult: lambda: left * right, ast.FloorDiv: lambda: left // right,
                    ast.Mod: lambda: left % right, ast.LShift: lambda: left << right,
                    ast.RShift: lambda: left >> right, ast.BitAnd: lambda: left & right,
                    ast.BitOr: lambda: left | right, ast.BitXor: lambda: left ^ right}[type(node.op)]()
        raise AssemblyError(f"unsupported expression '{text}'")


def field(value, bits, signed, what):
    """signed is True, False, or "either" for a bit pattern that may be given either way."""
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed is True else (1 << bits) - 1
    if not low <= value <= high:
        raise AssemblyError(f"{what} {value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def xorshift32(seed, count):
    state = seed & 0xFFFFFFFF or 1
    values = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        values.append(state)
    return values


# ------------------------------------------------------------------
# Slot encoders
# ------------------------------------------------------------------

def split_mnemonic(text):
    name, _, suffix = text.upper().partition(".")
    if suffix not in ("", "0", "1"):
        raise AssemblyError(f"bad suffix in '{text}'")
    return name, (int(suffix) if suffix else None)


def encode_alu(name, operands, evaluate, allow_immediate):
    """Returns ('slot', 18-bit slot) or ('alui', 24-bit operand field)."""
    if name == "ALUFN":
        code, rd, ra, rb = operands
        return "slot", (field(evaluate(code), 6, False, "function") << 12) | (register(rd) << 8) | (register(ra) << 4) | register(rb)
    code, form = ALU_FUNCTIONS[name]
    expected = len(form)
    if len(operands) != expected:
        raise AssemblyError(f"{name} takes {expected} operands")
    if form == "a":
        return "slot", (code << 12) | (register(operands[0]) << 4)
    destination = flag(operands[0]) if form == "fab" else register(operands[0])
    source_a = register(operands[1])
    if form == "da":
        return "slot", (code << 12) | (destination << 8) | (source_a << 4)
    if is_register(operands[2]):
        return "slot", (code << 12) | (destination << 8) | (source_a << 4) | register(operands[2])
    if not allow_immediate:
        raise AssemblyError(f"{name} in a wide word takes registers only")
    immediate = field(evaluate(operands[2]), 10, True, "immediate")
    return "alui", (code << 18) | (destination << 14) | (source_a << 10) | immediate


def encode_mac(name, operands):
    if len(operands) != 3:
        raise AssemblyError(f"{name} takes Rd, Ra.h|l, Rb.h|l")
    rd = register(operands[0])
    ra, ha = half_register(operands[1])
    rb, hb = half_register(operands[2])
    return (MAC_OPERATIONS[name] << 14) | (rd << 10) | (ra << 6) | (ha << 5) | (rb << 1) | hb


def encode_address(name, operands):
    if len(operands) != 2:
        raise AssemblyError(f"{name} takes Rn, X:Pk with an optional modify")
    operation, half = MEMORY_OPERATIONS[name]
    data_register = register(operands[0])
    match = POINTER_REFERENCE.match(operands[1].replace(" ", ""))
    if not match:
        raise AssemblyError(f"bad memory reference '{operands[1]}'")
    memory = 0 if match.group(1).upper() == "X" else 1
    modify = {None: 0, "+": 1, "-": 2, "+M": 3}[match.group(3).upper() if match.group(3) else None]
    return (operation << 12) | (memory << 11) | (int(match.group(2)) << 8) | (modify << 6) | (data_register << 2) | (half << 1)


# ------------------------------------------------------------------
# Assembler
# ------------------------------------------------------------------

class Assembler:
    def __init__(self, name):
        self.image = Image(name)
        self.evaluate = Evaluator()
        self.wide_index = {}

    def fail(self, number, message):
        raise AssemblyError(f"{self.image.name}:{number}: {message}")

    def assemble(self, text):
        statements = []
        address = 0

        # Pass 1: labels, sizes and .equ names
        for number, raw in enumerate(text.splitlines(), 1):
            line = raw.split(";", 1)[0].strip()
            while True:
                match = re.match(r"^([A-Za-z_]\w*):\s*(.*)$", line)
                if not match:
                    break
                label = match.group(1)
                if label in self.evaluate.names:
                    self.fail(number, f"label '{label}' defined twice")
                self.evaluate.names[label] = address
                self.image.labels[label] = address
                line = match.group(2)
            if not line:
                continue
            if line.upper().startswith(".EQU"):
                name, expression = split_operands(line[4:])
                try:
                    self.evaluate.names[name] = self.evaluate(expression)
                except AssemblyError as error:
                    self.fail(number, str(error))
                continue
            statements.append((number, address, line))
            if not line.startswith("."):
                address += 2 if line.split()[0].upper() == "LI" else 1
            elif line.upper().startswith(".WORD"):
                address += 1
        if address > PROGRAM_WORDS:
            raise AssemblyError(f"{self.image.name}: program of {address} words is too long")

        # Pass 2: encoding and data
        for number, address, line in statements:
            try:
                if line.startswith("."):
                    self.directive(line, address)
                else:
                    words = self.instruction(line, address)
                    for offset, word in enumerate(words):
                        self.image.program[address + offset] = word
                        self.image.source[address + offset] = line
            except AssemblyError as error:
                self.fail(number, str(error))
        self.image.symbols = dict(self.evaluate.names)
        return self.image

    # Data directives
    def put(self, memory, address, values):
        limit = 1 << 18 if memory == "SRAM" else 1024
        store = self.image.memory[memory]
        for offset, value in enumerate(values):
            location = address + offset
            if not 0 <= location < limit:
                raise AssemblyError(f"{memory} address {location:#x} out of range")
            if location in store:
                raise AssemblyError(f"{memory} word {location:#x} written twice")
            store[location] = value & 0xFFFFFFFF

    def directive(self, line, address):
        name, _, rest = line.partition(" ")
        name = name.upper()
        operands = split_operands(rest)
        if name in (".X", ".Y", ".SRAM"):
            values = [self.evaluate(v) for v in operands]
            self.put(name[1:], values[0], values[1:])
        elif name == ".DFE":
            self.image.dfe.extend(self.evaluate(v) & 0xFFFFFFFF for v in operands)
        elif name == ".RAMP":
            memory = operands[0].upper()
            start, count, first, step = (self.evaluate(v) for v in operands[1:])
            self.put(memory, start, [first + step * i for i in range(count)])
        elif name == ".RAND":
            memory = operands[0].upper()
            start, count, seed = (self.evaluate(v) for v in operands[1:])
            self.put(memory, start, xorshift32(seed, count))
        elif name == ".CHECK":
            space = operands[0].upper()
            if space not in CHECK_SPACES:
                raise AssemblyError(f"unknown check space '{space}'")
            start, count = (self.evaluate(v) for v in operands[1:])
            self.image.checks.append((space, start, count))
        elif name == ".WORD":
            self.image.program[address] = self.evaluate(rest) & 0xFFFFFFFF
            self.image.source[address] = line
        else:
            raise AssemblyError(f"unknown directive '{name}'")

    # Instructions
    def instruction(self, line, address):
        predicate = 0
        match = re.match(r"^(\?!?F\d)\s+(.*)$", line, re.I)
        if match:
            flag_match = PREDICATE.match(match.group(1))
            if not flag_match:
                raise AssemblyError(f"bad predicate '{match.group(1)}'")
            predicate = (8 if flag_match.group(1) else 0) | int(flag_match.group(2))
            line = match.group(2)
        if line.startswith("{"):
            if not line.endswith("}"):
                raise AssemblyError("a wide word must close with '}' on its line")
            index = self.wide_entry(line[1:-1])
            return [(predicate << 28) | (OPCODE["WIDE"] << 24) | index]
        mnemonic, _, rest = line.partition(" ")
        name, unit = split_mnemonic(mnemonic)
        operands = split_operands(rest)
        words = self.scalar(name, unit, operands, address)
        if predicate and name in ("LOOP", "LOOPR", "LPOP", "HALT", "EVT", "LI"):
            raise AssemblyError(f"{name} can't be predicated")
        return [(predicate << 28) | word for word in words]

    def scalar(self, name, unit, operands, address):
        evaluate = self.evaluate
        if unit is not None and name not in MEMORY_OPERATIONS and name != "AREG" and unit != 0:
            raise AssemblyError(f"scalar {name} runs in lane 0 only")
        if name in CONTROL:
            return [self.control(name, operands)]
        if name in ALU_FUNCTIONS or name == "ALUFN":
            kind, value = encode_alu(name, operands, evaluate, allow_immediate=True)
            opcode = OPCODE["ALU"] if kind == "slot" else OPCODE["ALUI"]
            return [(opcode << 24) | value]
        if name in ("LDI", "LDIH"):
            rd = register(operands[0])
            value = evaluate(operands[1])
            if not -0x8000 <= value <= 0xFFFF:
                raise AssemblyError(f"immediate {value} does not fit 16 bits")
            return [(OPCODE[name] << 24) | (rd << 20) | (value & 0xFFFF)]
        if name == "LI":
            rd = register(operands[0])
            value = evaluate(operands[1]) & 0xFFFFFFFF
            return [(OPCODE["LDI"] << 24) | (rd << 20) | (value & 0xFFFF),
                    (OPCODE["LDIH"] << 24) | (rd << 20) | (value >> 16)]
        if name in MAC_OPERATIONS:
            return [(OPCODE["MAC"] << 24) | encode_mac(name, operands)]
        if name in MEMORY_OPERATIONS:
            return [(OPCODE["MEM"] << 24) | ((unit or 0) << 14) | encode_address(name, operands)]
        if name == "AREG":
            match = ADDRESS_REGISTER.match(operands[0])
            if not match:
                raise AssemblyError(f"expected P, M or L register, got '{operands[0]}'")
            kind = "PML".index(match.group(1).upper())
            word = (OPCODE["AREG"] << 24) | ((unit or 0) << 23) | (kind << 21) | (int(match.group(2)) << 18)
            if is_register(operands[1]):
                return [word | (1 << 17) | register(operands[1])]
            return [word | field(evaluate(operands[1]), 16, "either", "immediate")]
        if name == "MOVS":
            if is_register(operands[0]):
                return [(OPCODE["MOVS"] << 24) | (self.special(operands[1]) << 16) | (register(operands[0]) << 12)]
            return [(OPCODE["MOVS"] << 24) | (1 << 23) | (self.special(operands[0]) << 16) | (register(operands[1]) << 12)]
        raise AssemblyError(f"unknown mnemonic '{name}'")

    def special(self, text):
        index = SPECIAL_REGISTERS.get(text.upper())
        if index is None:
            index = self.evaluate(text)
        return field(index, 7, False, "special register")

    def control(self, name, operands):
        evaluate = self.evaluate
        word = (OPCODE["CTRL"] << 24) | (CONTROL[name] << 20)
        if name in ("NOP", "HALT", "LPOP"):
            return word
        if name in ("BR", "BRL"):
            return word | field(evaluate(operands[0]), 10, False, "target")
        if name == "JR":
            return word | (register(operands[0]) << 16)
        if name == "LOOP":
            count = evaluate(operands[0])
            if not 1 <= count <= 1023:
                raise AssemblyError(f"loop count {count} outside 1 to 1023")
            return word | (count << 10) | field(evaluate(operands[1]), 10, False, "end address")
        if name == "LOOPR":
            return word | (register(operands[0]) << 16) | field(evaluate(operands[1]), 10, False, "end address")
        if name == "EVT":
            mode = EVENT_MODES.get(operands[0].upper())
            if mode is None:
                raise AssemblyError("EVT mode is SET, CLEAR or PULSE")
            return word | (mode << 4) | field(evaluate(operands[1]), 4, False, "event mask")
        raise AssemblyError(f"unknown control '{name}'")

    def wide_entry(self, text):
        mac = [0, 0]
        alu = [0, 0]
        address = [0, 0]
        used = {"mac": [False, False], "alu": [False, False], "address": [False, False]}
        for slot in (s.strip() for s in text.split("|")):
            if not slot or slot.upper() == "NOP":
                continue
            mnemonic, _, rest = slot.partition(" ")
            name, lane = split_mnemonic(mnemonic)
            operands = split_operands(rest)
            if name in MAC_OPERATIONS:
                kind, value = "mac", encode_mac(name, operands)
            elif name in ALU_FUNCTIONS or name == "ALUFN":
                kind, value = "alu", encode_alu(name, operands, self.evaluate, allow_immediate=False)[1]
            elif name in MEMORY_OPERATIONS:
                kind, value = "address", encode_address(name, operands)
                lane = lane or 0
            else:
                raise AssemblyError(f"'{name}' can't go in a wide word")
            if lane is None:
                lane = 0 if not used[kind][0] else 1
            if used[kind][lane]:
                raise AssemblyError(f"two {kind} slots on lane {lane}")
            used[kind][lane] = True
            {"mac": mac, "alu": alu, "address": address}[kind][lane] = value
        entry = (mac[0] << 111) | (mac[1] << 94) | (alu[0] << 76) | (alu[1] << 58) | (address[0] << 44) | (address[1] << 30)
        if entry not in self.wide_index:
            if len(self.image.wide) == WIDE_ENTRIES:
                raise AssemblyError("wide table full")
            self.wide_index[entry] = len(self.image.wide)
            self.image.wide.append(entry)
        return self.wide_index[entry]


def assemble(text, name="program"):
    return Assembler(name).assemble(text)


def assemble_file(path):
    with open(path) as source:
        return assemble(source.read(), path)


if __name__ == "__main__":
    image = assemble_file(sys.argv[1])
    for address in sorted(image.program):
        print(f"{address:03x}  {image.program[address]:08x}  {image.source[address]}")
    for index, entry in enumerate(image.wide):
        print(f"wide {index:02x}  {entry:032x}")
