# ------------------------------------------------------------------
# dsp_model.py     instruction-set model of downham_dsp
# ------------------------------------------------------------------

import basic_ops as ops

MASK32 = 0xFFFFFFFF
WORDS = 1024

# ------------------------------------------------------------------
# STATUS bits
# ------------------------------------------------------------------

RUNNING = 1 << 0
SAMPLE_OVERFLOW = 1 << 1
SAMPLE_UNDERFLOW = 1 << 2
PACKET_ERROR = 1 << 3
REFUSED = 1 << 4
STRAY_RESPONSE = 1 << 5
DMA_BUSY = 1 << 6
ACS_BUSY = 1 << 7
TRACEBACK_BUSY = 1 << 8
ACS_OVERRUN = 1 << 10
LOOP_OVERFLOW = 1 << 11
STICKY = SAMPLE_OVERFLOW | SAMPLE_UNDERFLOW | PACKET_ERROR | REFUSED | STRAY_RESPONSE | ACS_OVERRUN | LOOP_OVERFLOW


class ModelError(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate_metric(value):
    return max(-2047, min(2047, value))


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# ------------------------------------------------------------------
# Add-compare-select and traceback
# ------------------------------------------------------------------

class Trellis:
    """Section 5 of the instruction set, with an unwrapped shadow of every path metric."""

    STATES = 16

    def __init__(self, butterflies=2, tie_in=0):
        self.butterflies = butterflies
        self.tie_in = tie_in
        self.mode = 0
        self.labels = [None] * 16
        self.expected = [None] * 16
        self.metrics = [0] * 16
        self.unwrapped = [0] * 16
        self.steps = 0
        self.cycles = 0
        self.survivors = [None] * 256
        self.traceback_words = [0] * 8
        self.mismatches = []
        self.largest_spread = 0

    def control(self, value):
        self.mode = value & 1
        if value & 2:
            self.steps = 0
            self.cycles = 0
            if value & 4:
                self.unwrapped = [0] * 16
            else:
                self.unwrapped = [0] + [-8192] * 15
            self.metrics = [m & 0xFFFF for m in self.unwrapped]

    def table(self, value):
        index = bits(value, 20, 16)
        if index < 16:
            self.labels[index] = value & 3
        else:
            self.expected[index - 16] = signed(value, 16)

    def branch_metric(self, word, state, bit):
        if self.mode == 0:
            label = self.labels[state]
            if label is None:
                raise ModelError(f"ACS label of state {state} used before it was written")
            u = signed(word >> 16, 16)
            v = signed(word, 16)
            c0 = ((label >> 1) & 1) ^ bit
            c1 = (label & 1) ^ bit
            return saturate_metric((-u if c0 else u) + (-v if c1 else v))
        expected = self.expected[state]
        if expected is None:
            raise ModelError(f"ACS expected value of state {state} used before it was written")
        difference = saturate_metric(signed(word, 16) - expected)
        return -difference if bit else difference

    def step(self, word):
        metric = [[self.branch_metric(word, s, b) for b in (0, 1)] for s in range(16)]
        new_metrics = [0] * 16
        new_unwrapped = [0] * 16
        decisions = 0
        for state in range(16):
            lower_state = state >> 1
            upper_state = lower_state + 8
            bit = state & 1
            lower = (self.metrics[lower_state] + metric[lower_state][bit]) & 0xFFFF
            upper = (self.metrics[upper_state] + metric[upper_state][bit]) & 0xFFFF
            compare = (lower + (~upper & 0xFFFF) + self.tie_in) & 0xFFFF
            pick_upper = compare >> 15

            lower_wide = self.unwrapped[lower_state] + metric[lower_state][bit]
            upper_wide = self.unwrapped[upper_state] + metric[upper_state][bit]
            pick_upper_wide = 0 if lower_wide - upper_wide - 1 + self.tie_in >= 0 else 1
            if pick_upper != pick_upper_wide:
                self.mismatches.append((self.steps, state))

            new_metrics[state] = upper if pick_upper else lower
            new_unwrapped[state] = upper_wide if pick_upper_wide else lower_wide
            decisions |= pick_upper << state
        self.metrics = new_metrics
        self.unwrapped = new_unwrapped
        spread = max(new_unwrapped) - min(new_unwrapped)
        self.largest_spread = max(self.largest_spread, spread)
        if any(abs(m) >= 1 << 31 for m in new_unwrapped):
            raise ModelError("unwrapped path metric left 32 bits")
        self.survivors[self.steps % 256] = decisions
        self.steps += 1
        self.cycles += 8 // self.butterflies

    def traceback(self, value):
        length = bits(value, 8, 0)
        state = bits(value, 19, 16)
        if not 1 <= length <= 256:
            raise ModelError(f"traceback length {length} outside 1 to 256")
        if length > self.steps:
            raise ModelError(f"traceback of {length} steps after only {self.steps}")
        self.traceback_words = [0] * 8
        step = self.steps - 1
        for i in range(length):
            position = length - 1 - i
            word = position // 32
            bit = position % 32
            self.traceback_words[word] |= (state & 1) << bit
            decision = (self.survivors[step % 256] >> state) & 1
            state = (state >> 1) | (decision << 3)
            step -= 1


# ------------------------------------------------------------------
# Core
# ------------------------------------------------------------------

class Core:
    def __init__(self, butterflies=2, tie_in=0):
        self.program = [None] * WORDS
        self.wide = [None] * WORDS
        self.memory = {0: [None] * WORDS, 1: [None] * WORDS}
        self.registers = [None] * 16
        self.flags = [1] + [None] * 7
        self.pointers = [[None] * 8 for _ in range(2)]
        self.modifiers = [[None] * 8 for _ in range(2)]
        self.lengths = [[None] * 8 for _ in range(2)]
        self.loops = []
        self.pc = 0
        self.running = False
        self.status = 0
        self.events = 0
        self.event_log = []
        self.samples = []
        self.sram = {}
        self.dma_system = 0
        self.dma_local = 0
        self.dma_control = 0
        self.trellis = Trellis(butterflies, tie_in)
        self.executed = 0
        self.current = 0

    # Sample port
    def feed_samples(self, samples):
        for sample in samples:
            if len(self.samples) == 16:
                self.status |= SAMPLE_OVERFLOW
            else:
                self.samples.append(sample & MASK32)

    # Register access with a check for values that were never written
    def read(self, index):
        value = self.registers[index]
        if value is None:
            raise ModelError(f"pc {self.current:#05x}: R{index} read before it was written")
        return value

    def read_flag(self, index):
        value = self.flags[index]
        if value is None:
            raise ModelError(f"pc {self.current:#05x}: F{index} read before it was written")
        return value

    def write(self, index, value):
        self.registers[index] = value & MASK32

    def write_flag(self, index, value):
        if index:
            self.flags[index] = 1 if value else 0

    def address_register(self, table, unit, index, name):
        value = table[unit][index]
        if value is None:
            raise ModelError(f"pc {self.current:#05x}: unit {unit} {name}{index} read before it was written")
        return value

    # Special registers
    def status_value(self):
        return self.status | (RUNNING if self.running else 0)

    def read_special(self, index):
        if index == 0x00:
            if self.samples:
                return self.samples.pop(0)
            self.status |= SAMPLE_UNDERFLOW
            return 0
        if index == 0x01:
            return len(self.samples)
        if index == 0x02:
            return self.status_value()
        if index == 0x03:
            return self.events
        if index == 0x08:
            return self.dma_system
        if index == 0x09:
            return self.dma_local
        if index == 0x0A:
            return 0
        if index == 0x10:
            return self.trellis.steps
        if index == 0x13:
            return self.trellis.cycles
        if 0x20 <= index <= 0x27:
            return self.trellis.traceback_words[index - 0x20]
        return 0

    def write_special(self, index, value):
        value &= MASK32
        if index == 0x02:
            self.status &= ~(value & STICKY)
        elif index == 0x03:
            self.events = value & 15
        elif index == 0x08:
            self.dma_system = value & 0x3FFFF
        elif index == 0x09:
            self.dma_local = value & 0x7FF
        elif index == 0x0A:
            self.dma_control = value
            if value >> 31:
                self.dma()
        elif index == 0x10:
            self.trellis.control(value)
        elif index == 0x11:
            self.trellis.table(value)
        elif index == 0x12:
            self.trellis.traceback(value)

    # DMA, done at once: the model has no cycles
    def dma(self):
        length = (self.dma_control & 0x3FF) + 1
        to_system = (self.dma_control >> 16) & 1
        memory = self.memory[(self.dma_local >> 10) & 1]
        local = self.dma_local & 0x3FF
        for i in range(length):
            system = (self.dma_system + i) & 0x3FFFF
            word = (local + i) % WORDS
            if to_system:
                if memory[word] is None:
                    raise ModelError(f"DMA reads undefined local word {word:#x}")
                self.sram[system] = memory[word]
            else:
                if system not in self.sram:
                    raise ModelError(f"DMA reads undefined system word {system:#x}")
                memory[word] = self.sram[system]

    # Events
    def event(self, mode, mask):
        if mode == 0:
            self.events |= mask
        elif mode == 1:
            self.events &= ~mask
        elif mode == 2:
            self.event_log.append((self.executed, mask))

    # Address units
    def access(self, unit, slot, snapshot):
        operation = bits(slot, 13, 12)
        if operation == 0:
            return
        memory = self.memory[bits(slot, 11, 11)]
        index = bits(slot, 10, 8)
        modify = bits(slot, 7, 6)
        data_register = bits(slot, 5, 2)
        half = bits(slot, 1, 1)
        address = self.address_register(self.pointers, unit, index, "P")

        if operation == 1:
            value = memory[address]
            if value is None:
                raise ModelError(f"pc {self.current:#05x}: load of undefined word {address:#x}")
            self.write(data_register, value)
        else:
            data = snapshot[data_register]
            if data is None:
                raise ModelError(f"pc {self.current:#05x}: store of R{data_register} before it was written")
            if operation == 2:
                memory[address] = data
            else:
                old = memory[address]
                if old is None:
                    raise ModelError(f"pc {self.current:#05x}: half store into undefined word {address:#x}")
                if half:
                    merged = (old & 0x0000FFFF) | ((data & 0xFFFF) << 16)
                else:
                    merged = (old & 0xFFFF0000) | (data & 0xFFFF)
                memory[address] = merged
        if modify:
            self.update_pointer(unit, index, modify)

    def update_pointer(self, unit, index, modify):
        pointer = self.pointers[unit][index]
        if modify == 3:
            step = signed(self.address_register(self.modifiers, unit, index, "M"), 10)
        else:
            step = 1 if modify == 1 else -1
        control = self.address_register(self.lengths, unit, index, "L")
        mode = control >> 14
        if mode == 1:
            length = control & 0x3FF
            if length < 2:
                raise ModelError(f"pc {self.current:#05x}: modulo length {length}")
            if abs(step) > length:
                raise ModelError(f"pc {self.current:#05x}: step {step} beyond modulo length {length}")
            size = 1
            while size < length:
                size <<= 1
            base = pointer & ~(size - 1)
            value = pointer + step
            if value >= base + length:
                value -= length
            elif value < base:
                value += length
            pointer = value
        elif mode == 2:
            width = control & 15
            if width > 10:
                raise ModelError(f"pc {self.current:#05x}: bit-reversed width {width}")
            mask = (1 << width) - 1
            # reverse-carry add: the step is added in mirrored bit order
            reversed_low = (bit_reverse(pointer & mask, width) + bit_reverse(step & mask, width)) & mask
            pointer = (pointer & ~mask) | bit_reverse(reversed_low, width)
        else:
            pointer = pointer + step
        self.pointers[unit][index] = pointer % WORDS

    # ALU
    def alu(self, function, rd, a, b, writes):
        count = b & 0x3F
        if function == 0:
            result = a
        elif function == 1:
            result = a + b
        elif function == 2:
            result = a - b
        elif function == 3:
            result = ops.L_add(a, b)
        elif function == 4:
            result = ops.L_sub(a, b)
        elif function == 5:
            result = a & b
        elif function == 6:
            result = a | b
        elif function == 7:
            result = a ^ b
        elif function == 8:
            result = 0 if count > 31 else a << count
        elif function == 9:
            result = 0 if count > 31 else a >> count
        elif function == 10:
            result = ops.signed32(a) >> min(count, 31)
        elif function == 11:
            result = ops.L_shl(a, signed(b, 6))
        elif function == 12:
            result = ops.norm_l(a)
        elif function == 13:
            result = ops.round_fx(a)
        elif function == 14:
            result = ops.saturate(ops.signed32(a))
        elif function == 15:
            result = ops.L_abs(a)
        elif function == 16:
            result = ops.L_negate(a)
        elif function == 17:
            result = signed(a >> 16, 16)
        elif function == 18:
            result = signed(a, 16)
        elif function == 19:
            result = ((a & 0xFFFF) << 16) | (b & 0xFFFF)
        elif function == 20:
            result = min(ops.signed32(a), ops.signed32(b))
        elif function == 21:
            result = max(ops.signed32(a), ops.signed32(b))
        elif 24 <= function <= 29:
            x = ops.signed32(a)
            y = ops.signed32(b)
            outcome = [x == y, x != y, x < y, x <= y, x > y, x >= y][function - 24]
            writes.append(("flag", rd & 7, outcome))
            return
        elif function == 30:
            writes.append(("acs", None, a))
            return
        else:
            return
        writes.append(("register", rd, result & MASK32))

    def uses_rb(self, function):
        return function in (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 19, 20, 21, 24, 25, 26, 27, 28, 29)

    def uses_ra(self, function):
        return function <= 21 or 24 <= function <= 30

    def alu_slot(self, slot, writes):
        function = bits(slot, 17, 12)
        rd = bits(slot, 11, 8)
        ra = bits(slot, 7, 4)
        rb = bits(slot, 3, 0)
        a = self.read(ra) if self.uses_ra(function) else 0
        b = self.read(rb) if self.uses_rb(function) else 0
        self.alu(function, rd, a, b, writes)

    def mac_operands(self, slot):
        operation = bits(slot, 16, 14)
        if not 1 <= operation <= 4:
            return None
        ra = self.read(bits(slot, 9, 6))
        rb = self.read(bits(slot, 4, 1))
        a = ops.signed16(ra >> 16 if bits(slot, 5, 5) else ra)
        b = ops.signed16(rb >> 16 if bits(slot, 0, 0) else rb)
        return operation, bits(slot, 13, 10), a, b

    def mac_result(self, operation, rd, a, b, accumulator):
        if operation == 1:
            return ops.L_mult(a, b) & MASK32
        if accumulator is None:
            raise ModelError(f"pc {self.current:#05x}: accumulator R{rd} read before it was written")
        if operation == 2:
            return ops.L_mac(accumulator, a, b) & MASK32
        if operation == 3:
            return ops.L_msu(accumulator, a, b) & MASK32
        return ops.round_fx(ops.L_mac(accumulator, a, b)) & MASK32

    def commit(self, writes):
        for kind, index, value in writes:
            if kind == "register":
                self.write(index, value)
            elif kind == "flag":
                self.write_flag(index, value)
            else:
                self.trellis.step(value)

    def execute_slots(self, macs, alus, addresses):
        """Slot order of section 4.1 for scalar and wide words alike."""
        snapshot = list(self.registers)
        for unit, slot in addresses:
            self.access(unit, slot, snapshot)

        alu_writes = []
        for slot in alus:
            self.alu_slot(slot, alu_writes)
        mac_inputs = [self.mac_operands(slot) for slot in macs]

        self.commit(alu_writes)

        accumulators = [(m, self.registers[m[1]]) for m in mac_inputs if m]
        for (operation, rd, a, b), accumulator in accumulators:
            self.write(rd, self.mac_result(operation, rd, a, b, accumulator))

    # One instruction
    def step(self):
        pc = self.pc
        self.current = pc
        word = self.program[pc]
        if word is None:
            raise ModelError(f"fetch of undefined program word {pc:#05x}")
        predicate = word >> 28
        opcode = bits(word, 27, 24)
        enabled = self.read_flag(predicate & 7) ^ (predicate >> 3) if predicate else 1
        innermost = self.loops[-1] if self.loops else None
        next_pc = (pc + 1) % WORDS
        taken = False
        self.executed += 1

        if opcode == 0x0:
            operation = bits(word, 23, 20)
            if operation in (1, 4, 5, 6, 8) and predicate:
                raise ModelError(f"pc {pc:#05x}: predicated LOOP, LPOP, HALT or EVT")
            if innermost and innermost[1] == pc and operation in (4, 5):
                raise ModelError(f"pc {pc:#05x}: LOOP at a loop end address")
            if enabled:
                if operation == 1:
                    self.running = False
                elif operation in (2, 7):
                    if operation == 7:
                        self.write(15, next_pc)
                    next_pc = bits(word, 9, 0)
                    taken = True
                elif operation == 3:
                    next_pc = self.read(bits(word, 19, 16)) & 0x3FF
                    taken = True
                elif operation in (4, 5):
                    if operation == 4:
                        count = bits(word, 19, 10)
                    else:
                        count = self.read(bits(word, 19, 16)) & 0x3FF
                    if not 1 <= count <= 1023:
                        raise ModelError(f"pc {pc:#05x}: loop count {count}")
                    if len(self.loops) == 4:
                        self.status |= LOOP_OVERFLOW
                    else:
                        self.loops.append([(pc + 1) % WORDS, bits(word, 9, 0), count])
                elif operation == 6:
                    if self.loops:
                        self.loops.pop()
                elif operation == 8:
                    self.event(bits(word, 5, 4), bits(word, 3, 0))
        elif enabled:
            self.execute(word, opcode)

        # Loop end: a taken branch at the end address is not a completed pass
        if innermost and innermost is (self.loops[-1] if self.loops else None) and innermost[1] == pc and not taken:
            innermost[2] -= 1
            if innermost[2]:
                next_pc = innermost[0]
            else:
                self.loops.pop()
        self.pc = next_pc

    def execute(self, word, opcode):
        if opcode == 0x1:
            entry = self.wide_entry(bits(word, 7, 0))
            macs = [bits(entry, 127, 111), bits(entry, 110, 94)]
            alus = [slot for slot in (bits(entry, 93, 76), bits(entry, 75, 58)) if slot]
            addresses = [(0, bits(entry, 57, 44)), (1, bits(entry, 43, 30))]
            self.execute_slots(macs, alus, addresses)
        elif opcode == 0x2:
            self.execute_slots([], [bits(word, 17, 0)], [])
        elif opcode == 0x3:
            function = bits(word, 23, 18)
            rd = bits(word, 17, 14)
            ra = bits(word, 13, 10)
            immediate = signed(word, 10) & MASK32
            a = self.read(ra) if self.uses_ra(function) else 0
            writes = []
            self.alu(function, rd, a, immediate, writes)
            self.commit(writes)
        elif opcode == 0x4:
            self.write(bits(word, 23, 20), signed(word, 16))
        elif opcode == 0x5:
            rd = bits(word, 23, 20)
            self.write(rd, (bits(word, 15, 0) << 16) | (self.read(rd) & 0xFFFF))
        elif opcode == 0x6:
            self.execute_slots([bits(word, 16, 0)], [], [])
        elif opcode == 0x7:
            self.execute_slots([], [], [(bits(word, 14, 14), bits(word, 13, 0))])
        elif opcode == 0x8:
            unit = bits(word, 23, 23)
            kind = bits(word, 22, 21)
            index = bits(word, 20, 18)
            value = self.read(bits(word, 3, 0)) if bits(word, 17, 17) else signed(word, 16)
            if kind == 0:
                self.pointers[unit][index] = value & 0x3FF
            elif kind == 1:
                self.modifiers[unit][index] = value & 0x3FF
            elif kind == 2:
                self.lengths[unit][index] = value & 0xFFFF
        elif opcode == 0x9:
            index = bits(word, 22, 16)
            target = bits(word, 15, 12)
            if bits(word, 23, 23):
                self.write_special(index, self.read(target))
            else:
                self.write(target, self.read_special(index))

    def wide_entry(self, index):
        words = self.wide[4 * index:4 * index + 4]
        if None in words:
            raise ModelError(f"pc {self.current:#05x}: wide entry {index} not loaded")
        return sum(w << (32 * k) for k, w in enumerate(words))

    def start(self, address):
        self.pc = address & 0x3FF
        self.loops = []
        self.running = True
        self.executed = 0
        self.event_log = []

    def run(self, limit=1_000_000):
        while self.running:
            if self.executed >= limit:
                raise ModelError(f"no HALT after {limit} instructions")
            self.step()
        if self.trellis.mismatches:
            step, state = self.trellis.mismatches[0]
            raise ModelError(f"wrapped and unwrapped ACS decisions differ at step {step}, state {state}")


# ------------------------------------------------------------------
# Host packet protocol
# ------------------------------------------------------------------

class Host:
    """Inbound packets in, REPLY words out. Words are (last, data) pairs."""

    def __init__(self, core):
        self.core = core
        self.replies = []

    def register_read(self, address):
        core = self.core
        values = {
            0x0: core.status_value(),
            0x1: core.pc,
            0x2: core.executed,
            0x3: core.events,
            0x4: core.dma_system,
            0x5: core.dma_local,
            0x6: 0,
            0x7: len(core.samples),
            0x8: core.trellis.steps,
            0x9: core.trellis.cycles,
            0xA: 0,
        }
        return values.get(address & 15, 0)

    def register_write(self, address, value):
        address &= 15
        index = {0x0: 0x02, 0x3: 0x03, 0x4: 0x08, 0x5: 0x09, 0x6: 0x0A}.get(address)
        if index is not None:
            self.core.write_special(index, value)

    def space_read(self, space, address):
        core = self.core
        if space == 4:
            return self.register_read(address)
        table = {0: core.program, 1: core.wide, 2: core.memory[0], 3: core.memory[1]}[space]
        value = table[address % WORDS]
        if value is None:
            raise ModelError(f"host read of undefined word {address:#x} in space {space}")
        return value

    def send(self, words):
        packets = []
        current = []
        for last, data in words:
            current.append(data & MASK32)
            if last:
                packets.append(current)
                current = []
        if current:
            raise ModelError("inbound words end inside a packet")
        start = len(self.replies)
        for packet in packets:
            self.packet(packet)
        return self.replies[start:]

    def packet(self, packet):
        core = self.core
        header = packet[0]
        command = header >> 28
        space = bits(header, 27, 24)
        address = header & 0xFFFF
        if command not in (1, 2, 3, 4) or space > 4:
            core.status |= PACKET_ERROR
            return
        if command == 1:
            data = packet[1:]
            if len(data) > 256:
                core.status |= PACKET_ERROR
                data = data[:256]
            held = None
            for offset, value in enumerate(data):
                location = address + offset
                if space == 1:
                    if location % 2 == 0:
                        held = (location, value)
                    elif held and held[0] == location - 1:
                        core.wide[held[0] % WORDS] = held[1]
                        core.wide[location % WORDS] = value
                        held = None
                elif space == 4:
                    self.register_write(location, value)
                else:
                    table = {0: core.program, 2: core.memory[0], 3: core.memory[1]}[space]
                    table[location % WORDS] = value
        elif command == 2:
            if len(packet) != 2:
                core.status |= PACKET_ERROR
                return
            count = packet[1] & 0x1FF
            if not 1 <= count <= 256:
                core.status |= PACKET_ERROR
                return
            reply = [(0x8 << 28) | (space << 24) | ((count - 1) << 16) | address]
            reply += [self.space_read(space, address + i) for i in range(count)]
            self.replies += [(int(i == len(reply) - 1), w) for i, w in enumerate(reply)]
        elif command == 3:
            core.start(address)
            core.run()
