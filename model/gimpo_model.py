import numpy as np

FRAME_CHIPS = 38400
SUBFRAME_CHIPS = 7680
SLOT_CHIPS = 2560
PDSCH_OFFSET = 5120
POSITIONS = 256 * FRAME_CHIPS
HALF_POSITIONS = POSITIONS // 2
SUBFRAMES = 256 * 5
MAX_DELAY = 1025
MAX_LAG = 512
NO_LAG = 512
COUNTER_QUIET = SUBFRAME_CHIPS + 512
LEAK_SHIFT = 3
Y_INITIAL = 0x3FFFF
X_Q_TAPS = (1 << 4) | (1 << 6) | (1 << 15)
Y_Q_TAPS = sum(1 << bit for bit in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15))
SATURATED_SUM = (1 << 32) - 1

DISCARD = 0
DISCARD_AFTER_SWITCH = 1
OUTPUT = 2
OUTPUT_FIRST = 3

CPICH = 0
SCCH = 1
FDPCH = 5
ESTIMATE = 6

ID = 0x0000
INFO = 0x0001
STATUS = 0x0002
SERVING = 0x0004
OUT_SHIFT = 0x0005
ACT_TIME = 0x0008
ACT_CTRL = 0x0009
SEQ_STATE = 0x000A
MEM_ADDR = 0x0010
MEM_DATA0 = 0x0011
SMP_POS = 0x0018
SMP_PACK0 = 0x0019
CQI_THR0 = 0x0020
ID_VALUE = 0x4752
REVISION = 1

CELL_CTRL = 0x00
CELL_X0_LO = 0x01
CELL_X0_HI = 0x02
CELL_CHIP = 0x03
CELL_FRAME = 0x04
SCCH_CODE0 = 0x05
PDSCH_CODE0 = 0x09
FDPCH_CODE = 0x0E
TPC_POS = 0x0F
LAMBDA = 0x10
SIGNAL_LO = 0x11
SIGNAL_HI = 0x12
NOISE_LO = 0x13
NOISE_HI = 0x14
TPC_I = 0x15
TPC_Q = 0x16
ENG_SUBFRAME = 0x18
ENG_INDEX = 0x19
FATES = 0x1A

FINGER_CTRL = 0x00
FINGER_DELAY = 0x01
FINGER_START = 0x02
CODE_X_LO = 0x03
CODE_X_HI = 0x04
CODE_Y_LO = 0x05
CODE_Y_HI = 0x06
FINGER_LAG = 0x07
ACC_BASE = 0x08

STATUS_WRITE_DONE = 0
STATUS_READ_DATA = 1
STATUS_ERROR = 3


def cell_register(cell, offset):
    return 0x0100 + 0x40 * cell + offset


def finger_register(cell, finger, offset):
    return 0x0200 + 0x100 * cell + 0x20 * finger + offset


def memory_select(cell, bank):
    return 1 + 2 * cell + bank


def scch_select(cell):
    return 5 + cell


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed16(value):
    value &= 0xFFFF
    return value - 65536 if value & 0x8000 else value


def round8(value, shift):
    if shift > 0:
        half = 1 << (shift - 1)
        if value >= 0:
            value = (value + half) >> shift
        else:
            value = -((-value + half) >> shift)
    return max(-128, min(127, value))


def leaky_update(estimate, pilot, shift=LEAK_SHIFT):
    return ((estimate << shift) - estimate + pilot) >> shift


def derotate(pilot_i, pilot_q):
    return (pilot_i + pilot_q) >> 1, (pilot_q - pilot_i) >> 1


def weight(h_i, h_q, z_i, z_q, shift):
    product_i = h_i * z_i + h_q * z_q
    product_q = h_i * z_q - h_q * z_i
    return sat16(product_i >> shift), sat16(product_q >> shift)


def bit_reverse(value, width):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


def child_sign(code, levels, index):
    pattern = bit_reverse(code & ((1 << levels) - 1), levels)
    return -1 if (pattern & index).bit_count() & 1 else 1


def gold_bits(x, y):
    a = (x ^ y) & 1
    b = ((x & X_Q_TAPS).bit_count() + (y & Y_Q_TAPS).bit_count()) & 1
    return a, b


def gold_step(x, y):
    x = (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)
    y = (y >> 1) | (((y ^ (y >> 5) ^ (y >> 7) ^ (y >> 10)) & 1) << 17)
    return x, y


def x_initial(code_number):
    x = 1
    for _ in range(code_number):
        x = (x >> 1) | (((x ^ (x >> 7)) & 1) << 17)
    return x


def descramble(i, q, a, b):
    if a:
        return (-i, -q) if b else (q, -i)
    return (-q, i) if b else (i, q)


def earlier_or_equal(first, second):
    return (second - first) % POSITIONS < HALF_POSITIONS


TRANSFORM = np.array([[-1 if (bit_reverse(k, 4) & c).bit_count() & 1 else 1 for c in range(16)]
                      for k in range(16)], dtype=np.int64)


class ModelError(Exception):
    pass


class Finger:
    def __init__(self):
        self.enable = 0
        self.resume = 0
        self.next_delay = 0
        self.next_lag = 0
        self.next_start = 0
        self.next_x = 0
        self.next_y = 0
        self.armed = False
        self.running = False
        self.active = False
        self.started = False
        self.delay = 0
        self.lag = 0
        self.position = 0
        self.x = 0
        self.y = 0
        self.valid128 = False
        self.valid256 = False
        self.chips_i = [0] * 16
        self.chips_q = [0] * 16
        self.entry_i = [0] * 7
        self.entry_q = [0] * 7
        self.held_i = [0] * 7


class Cell:
    def __init__(self):
        self.enable = 0
        self.x0 = 0
        self.chip = 0
        self.frame = 0
        self.scch_code = [0] * 4
        self.pdsch_code = [0] * 5
        self.fdpch_code = 0
        self.tpc_pos = 0
        self.frontier_lag = NO_LAG
        self.previous_lag = NO_LAG
        self.signal = 0
        self.noise = 0
        self.tpc_i = 0
        self.tpc_q = 0
        self.tpc_held = 0
        self.engine_subframe = 0
        self.engine_phase = 0
        self.engine_symbol = 0
        self.engine_code = 0
        self.fate_latest = DISCARD
        self.fate_before = DISCARD
        self.disabled_steps = COUNTER_QUIET
        self.bank_i = [0] * 1024
        self.bank_q = [0] * 1024
        self.scch_i = [0] * 256
        self.scch_q = [0] * 256

    @property
    def rho(self):
        return self.frame * FRAME_CHIPS + self.chip

    def frontier(self):
        return (self.rho + 1 - self.frontier_lag) % POSITIONS


class GimpoModel:
    def __init__(self, fingers=4):
        if not 3 <= fingers <= 5:
            raise ValueError("FINGERS must be 3 to 5")
        self.fingers = fingers
        self.records = {"sym": [], "tpc": [], "cqi": [], "harq": []}
        self.steps = 0
        self.leaky_log = None
        self.tpc_log = None
        self.lag_log = None
        self.saturated_sums = 0
        self.core_reset()

    def core_reset(self):
        self.cells = [Cell(), Cell()]
        self.finger = [[Finger() for _ in range(self.fingers)] for _ in range(2)]
        self.out_shift = 8
        self.serving = 0
        self.owner = 0
        self.act_frame = 0
        self.act_subframe = 0
        self.armed = False
        self.target = 0
        self.awaited = False
        self.cancelled = False
        self.completed = False
        self.cqi_thr = [0] * 30
        self.mem_select = 0
        self.mem_word = 0
        self.mem_lanes = [0] * 4
        self.samples = [0] * 1024
        self.pack = [0] * 4
        self.pos = 0
        self.pending = None
        for cell in self.cells:
            self._reset_engine(cell)

    # samples and chip steps

    def offer(self, lane):
        if self.pending is None:
            self.pending = lane
        else:
            first = self.pending
            self.pending = None
            self.step(first, lane)

    def run(self, lanes):
        for index in range(0, len(lanes), 2):
            self.step(int(lanes[index]), int(lanes[index + 1]))

    def step(self, first, second):
        pos = self.pos
        odd = pos & 1
        self.pack[2 * odd] = first & 0xFFFF
        self.pack[2 * odd + 1] = second & 0xFFFF

        self._decide()

        for cell in self.cells:
            cell.previous_lag = cell.frontier_lag
        for c in range(2):
            cell = self.cells[c]
            for finger in self.finger[c]:
                self._finger_step(c, cell, finger, pos)

        if odd:
            base = 4 * ((pos >> 1) & 0xFF)
            self.samples[base:base + 4] = self.pack

        for c in range(2):
            largest = -1
            for finger in self.finger[c]:
                if finger.active and finger.lag > largest:
                    largest = finger.lag
            if largest < 0:
                largest = NO_LAG
            cell = self.cells[c]
            cell.frontier_lag = min(cell.frontier_lag + 1, largest)
            if self.lag_log is not None:
                self.lag_log.append((c, cell.frontier_lag))

        for c in range(2):
            self._run_engine(c)
        for c in range(2):
            self._tpc(c)
        for c in range(2):
            self._cqi(c)

        self.pos = (pos + 1) & 511
        for cell in self.cells:
            cell.disabled_steps = 0 if cell.enable else cell.disabled_steps + 1
            cell.chip += 1
            if cell.chip == FRAME_CHIPS:
                cell.chip = 0
                cell.frame = (cell.frame + 1) & 0xFF
        self.steps += 1

    def _decide(self):
        source = None
        serving = self.cells[self.serving]
        if (self.armed and serving.frame == self.act_frame
                and serving.chip == SUBFRAME_CHIPS * self.act_subframe + PDSCH_OFFSET):
            self.armed = False
            if not self.cells[self.target].enable:
                self.cancelled = True
            else:
                source = self.serving
                self.serving = self.target
                self.awaited = True

        for c in range(2):
            cell = self.cells[c]
            if cell.chip % SUBFRAME_CHIPS != PDSCH_OFFSET:
                continue
            if c == source:
                fate = DISCARD_AFTER_SWITCH
            elif not cell.enable:
                fate = DISCARD
            elif c == self.serving:
                if self.awaited:
                    fate = OUTPUT_FIRST
                    self.awaited = False
                else:
                    fate = OUTPUT
            else:
                fate = DISCARD
            cell.fate_before = cell.fate_latest
            cell.fate_latest = fate

    def _finger_step(self, c, cell, finger, pos):
        if finger.armed:
            if finger.running and finger.position & 15 == 0:
                finger.running = False
                finger.active = False
            if not finger.running:
                if finger.enable:
                    if (cell.chip - finger.next_lag) % FRAME_CHIPS == finger.next_start:
                        finger.armed = False
                        finger.running = True
                        finger.started = True
                        finger.delay = finger.next_delay
                        finger.lag = finger.next_lag
                        finger.position = finger.next_start
                        finger.x = finger.next_x
                        finger.y = finger.next_y
                else:
                    finger.armed = False
        if not finger.running:
            return

        position = finger.position
        chip = position & 15
        if chip == 0:
            active = bool(cell.enable)
            finger.active = active
            if position & 127 == 0:
                finger.valid128 = active
            elif finger.started:
                finger.valid128 = active and bool(finger.resume)
            else:
                finger.valid128 = finger.valid128 and active
            if position & 255 == 0:
                finger.valid256 = active
            elif finger.started:
                finger.valid256 = active and bool(finger.resume)
            else:
                finger.valid256 = finger.valid256 and active
            finger.started = False

        lane = self.read_sample(finger.delay, pos)
        sample_i = lane & 0xFF
        sample_q = lane >> 8
        if sample_i & 0x80:
            sample_i -= 256
        if sample_q & 0x80:
            sample_q -= 256
        x = finger.x
        y = finger.y
        a, b = gold_bits(x, y)
        chip_i, chip_q = descramble(sample_i, sample_q, a, b)
        finger.chips_i[chip] = chip_i
        finger.chips_q[chip] = chip_q

        if position == FRAME_CHIPS - 1:
            finger.x = cell.x0
            finger.y = Y_INITIAL
            finger.position = 0
        else:
            finger.x, finger.y = gold_step(x, y)
            finger.position = position + 1

        if chip == 15 and finger.active:
            self._symbol(c, cell, finger, position)

    def read_sample(self, delay, pos):
        index = 2 * pos + 1 - delay
        if delay <= 1 + 2 * (pos & 1):
            return self.pack[index & 3]
        return self.samples[index & 1023]

    def _symbol(self, c, cell, finger, last):
        outputs_i = (TRANSFORM @ np.array(finger.chips_i, dtype=np.int64)).tolist()
        outputs_q = (TRANSFORM @ np.array(finger.chips_q, dtype=np.int64)).tolist()
        lag = finger.lag
        open_sum = lag <= cell.previous_lag
        h_i = finger.entry_i[ESTIMATE]
        h_q = finger.entry_q[ESTIMATE]
        end = (cell.rho - lag + 1) % POSITIONS

        # hs-pdsch into the banks
        if open_sum:
            offset = (end - 16 - PDSCH_OFFSET) % POSITIONS
            subframe = offset // SUBFRAME_CHIPS
            symbol = (offset % SUBFRAME_CHIPS) >> 4
            row = (80 * (subframe % 5) + symbol) % 200
            for k in range(5):
                code = cell.pdsch_code[k]
                add_i, add_q = weight(h_i, h_q, outputs_i[code], outputs_q[code], 12)
                address = 5 * row + k
                cell.bank_i[address] = self._add(cell.bank_i[address], add_i)
                cell.bank_q[address] = self._add(cell.bank_q[address], add_q)

        # channel entries
        symbol16 = last >> 4
        index128 = symbol16 & 7
        index256 = symbol16 & 15
        self._accumulate(finger, CPICH, 0, 4, index256, outputs_i, outputs_q)
        for k in range(4):
            self._accumulate(finger, SCCH + k, cell.scch_code[k], 3, index128, outputs_i, outputs_q)
        self._accumulate(finger, FDPCH, cell.fdpch_code, 4, index256, outputs_i, outputs_q)

        # hs-scch into its buffer
        if index128 == 7 and finger.valid128 and open_sum:
            begin = (end - 128) % POSITIONS
            subframe = begin // SUBFRAME_CHIPS
            symbol = (begin % SUBFRAME_CHIPS) >> 7
            row = (60 * subframe + symbol) % 64
            for k in range(4):
                add_i, add_q = weight(h_i, h_q, finger.entry_i[SCCH + k], finger.entry_q[SCCH + k], 15)
                address = 4 * row + k
                cell.scch_i[address] = self._add(cell.scch_i[address], add_i)
                cell.scch_q[address] = self._add(cell.scch_q[address], add_q)

        if index256 == 15 and finger.valid256:
            # tpc entry
            slot_symbol = ((last - 255) % SLOT_CHIPS) >> 8
            if slot_symbol == cell.tpc_pos and open_sum:
                add_i, add_q = weight(h_i, h_q, finger.entry_i[FDPCH], finger.entry_q[FDPCH], 15)
                cell.tpc_i = self._add(cell.tpc_i, add_i)
                cell.tpc_q = self._add(cell.tpc_q, add_q)
                if self.tpc_log is not None:
                    self.tpc_log.append((self.steps, c))

            # pilot sums and channel estimate
            pilot_i, pilot_q = derotate(finger.entry_i[CPICH], finger.entry_q[CPICH])
            cell.signal = min(SATURATED_SUM, cell.signal + ((h_i * h_i + h_q * h_q) >> 12))
            error_i = pilot_i - h_i
            error_q = pilot_q - h_q
            cell.noise = min(SATURATED_SUM, cell.noise + ((error_i * error_i + error_q * error_q) >> 12))
            new_i = leaky_update(h_i, pilot_i)
            new_q = leaky_update(h_q, pilot_q)
            if self.leaky_log is not None:
                self.leaky_log.append((h_i, h_q, pilot_i, pilot_q, new_i, new_q))
            finger.entry_i[ESTIMATE] = new_i
            finger.entry_q[ESTIMATE] = new_q

    def _accumulate(self, finger, entry, code, levels, index, outputs_i, outputs_q):
        parent = code >> levels
        sign = child_sign(code, levels, index)
        base_i = 0 if index == 0 else finger.entry_i[entry]
        base_q = 0 if index == 0 else finger.entry_q[entry]
        finger.entry_i[entry] = sat16(base_i + sign * outputs_i[parent])
        finger.entry_q[entry] = sat16(base_q + sign * outputs_q[parent])

    def _add(self, value, addend):
        total = value + addend
        if total > 32767 or total < -32768:
            self.saturated_sums += 1
            return sat16(total)
        return total

    # output engines, tpc and cqi

    def _fate(self, cell, subframe):
        latest = ((cell.rho - PDSCH_OFFSET) % POSITIONS) // SUBFRAME_CHIPS
        behind = (latest - subframe) % SUBFRAMES
        if behind == 0:
            return cell.fate_latest
        if behind == 1:
            return cell.fate_before
        if behind >= SUBFRAMES // 2:
            return None
        raise ModelError("output engine more than one subframe behind its latest boundary")

    def _run_engine(self, c):
        cell = self.cells[c]
        frontier = cell.frontier()
        while True:
            fate = self._fate(cell, cell.engine_subframe)
            if fate is None:
                return
            output = fate >= OUTPUT
            if output and self.owner != c:
                return
            subframe = cell.engine_subframe
            symbol = cell.engine_symbol
            code = cell.engine_code

            if cell.engine_phase == 0:
                end = (SUBFRAME_CHIPS * subframe + 128 * (symbol + 1)) % POSITIONS
                if not earlier_or_equal(end, frontier):
                    return
                address = 4 * ((60 * subframe + symbol) % 64) + code
                if output:
                    self._emit_symbol(c, 0, code, symbol, cell.scch_i[address], cell.scch_q[address])
                cell.scch_i[address] = 0
                cell.scch_q[address] = 0
                code += 1
                if code == 4:
                    code = 0
                    symbol += 1
                    if symbol == 60:
                        symbol = 0
                        cell.engine_phase = 1
                cell.engine_symbol = symbol
                cell.engine_code = code

            elif cell.engine_phase == 1:
                end = (SUBFRAME_CHIPS * subframe + PDSCH_OFFSET + 16 * (symbol + 1)) % POSITIONS
                if not earlier_or_equal(end, frontier):
                    return
                address = 5 * ((80 * (subframe % 5) + symbol) % 200) + code
                if output:
                    self._emit_symbol(c, 1, code, symbol, cell.bank_i[address], cell.bank_q[address])
                cell.bank_i[address] = 0
                cell.bank_q[address] = 0
                code += 1
                if code == 5:
                    code = 0
                    symbol += 1
                    if symbol == 480:
                        symbol = 0
                        cell.engine_phase = 2
                cell.engine_symbol = symbol
                cell.engine_code = code

            else:
                following = self._fate(cell, (subframe + 1) % SUBFRAMES)
                if following is None:
                    return
                if output:
                    last = 1 if following == DISCARD_AFTER_SWITCH else 0
                    first = 1 if fate == OUTPUT_FIRST else 0
                    self.records["harq"].append(c << 5 | (subframe % 5) << 2 | last << 1 | first)
                if self.owner == c and following < OUTPUT and self.owner != self.serving:
                    self.owner = self.serving
                    self.completed = True
                self._next_subframe(cell)

    def _next_subframe(self, cell):
        cell.engine_subframe = (cell.engine_subframe + 1) % SUBFRAMES
        cell.engine_phase = 0
        cell.engine_symbol = 0
        cell.engine_code = 0

    def _emit_symbol(self, c, channel, code, index, value_i, value_q):
        rounded_i = round8(value_i, self.out_shift) & 0xFF
        rounded_q = round8(value_q, self.out_shift) & 0xFF
        self.records["sym"].append(c << 29 | channel << 28 | code << 25 | index << 16 | rounded_i << 8 | rounded_q)

    def _tpc(self, c):
        cell = self.cells[c]
        before = (cell.rho - cell.previous_lag) % POSITIONS
        advance = (cell.frontier() - before) % POSITIONS
        target = 256 * (cell.tpc_pos + 1)
        distance = (target - before) % SLOT_CHIPS
        if distance == 0:
            distance = SLOT_CHIPS
        if distance > advance:
            return
        if cell.enable:
            soft = round8(cell.tpc_i + cell.tpc_q, self.out_shift + 1) & 0xFF
            self.records["tpc"].append(c << 8 | soft)
        cell.tpc_i = 0
        cell.tpc_q = 0

    def _cqi(self, c):
        cell = self.cells[c]
        if cell.chip % SUBFRAME_CHIPS != 0:
            return
        if cell.enable:
            value = sum(1 for threshold in self.cqi_thr if 16 * cell.signal > threshold * cell.noise)
            self.records["cqi"].append(c << 5 | value)
        cell.signal = 0
        cell.noise = 0

    # register interface

    def counters_writable(self, c):
        return self.cells[c].disabled_steps >= COUNTER_QUIET

    def _reset_engine(self, cell):
        # the subframe in progress, whose boundary lies strictly before the new position, is walked
        # and discarded, so that every sum added from here on is consumed
        cell.engine_subframe = ((cell.rho - 1 - PDSCH_OFFSET) % POSITIONS) // SUBFRAME_CHIPS
        cell.engine_phase = 0
        cell.engine_symbol = 0
        cell.engine_code = 0
        cell.fate_latest = DISCARD
        cell.fate_before = DISCARD

    def _activation_past(self):
        serving = self.cells[self.serving]
        activation = (self.act_frame * FRAME_CHIPS + self.act_subframe * SUBFRAME_CHIPS + PDSCH_OFFSET) % POSITIONS
        return 0 < (serving.rho - activation) % POSITIONS < HALF_POSITIONS

    def _decode(self, address):
        if address < 0x0100:
            return ("global", None, None, address)
        if address < 0x0180:
            return ("cell", (address - 0x0100) >> 6, None, address & 0x3F)
        if 0x0200 <= address < 0x0400:
            finger = (address >> 5) & 7
            if finger >= self.fingers:
                return None
            return ("finger", (address - 0x0200) >> 8, finger, address & 0x1F)
        return None

    def write(self, address, data):
        data &= 0xFFFF
        decoded = self._decode(address & 0xFFFF)
        if decoded is None:
            return STATUS_ERROR
        kind, c, f, offset = decoded
        if kind == "global":
            done = self._write_global(offset, data)
        elif kind == "cell":
            done = self._write_cell(self.cells[c], offset, data)
        else:
            done = self._write_finger(self.finger[c][f], offset, data)
        return STATUS_WRITE_DONE if done else STATUS_ERROR

    def _write_global(self, address, data):
        if address == SERVING:
            if self.armed or self.awaited:
                return False
            previous = self.owner
            self.serving = data & 1
            self.owner = self.serving
            if self.owner != previous:
                # the old owner's engine would otherwise wait for good inside an output subframe
                cell = self.cells[previous]
                if cell.fate_latest >= OUTPUT:
                    cell.fate_latest = DISCARD
                if cell.fate_before >= OUTPUT:
                    cell.fate_before = DISCARD
        elif address == OUT_SHIFT:
            self.out_shift = data & 0xF
        elif address == ACT_TIME:
            if data & 7 > 4 or self.armed or self.awaited:
                return False
            self.act_frame = (data >> 3) & 0xFF
            self.act_subframe = data & 7
        elif address == ACT_CTRL:
            arm = data & 1
            target = (data >> 1) & 1
            if self.awaited:
                return False
            if self.armed and arm:
                return False
            if arm and (target == self.serving or self._activation_past()):
                return False
            self.armed = bool(arm)
            self.target = target
            self.cancelled = False
            self.completed = False
        elif address == SEQ_STATE:
            self.awaited = bool(data & 1)
            self.owner = (data >> 1) & 1
        elif address == MEM_ADDR:
            if (data >> 12) & 7 > 6:
                return False
            self.mem_select = (data >> 12) & 7
            self.mem_word = data & 0xFF
        elif MEM_DATA0 <= address < MEM_DATA0 + 4:
            lane = address - MEM_DATA0
            self.mem_lanes[lane] = data
            scch = self.mem_select >= 5
            if lane == 3 or (scch and lane == 1):
                self._write_memory_word()
        elif address == SMP_POS:
            self.pos = data & 0x1FF
        elif SMP_PACK0 <= address < SMP_PACK0 + 4:
            self.pack[address - SMP_PACK0] = data
        elif CQI_THR0 <= address < CQI_THR0 + 30:
            self.cqi_thr[address - CQI_THR0] = data
        else:
            return False
        return True

    def _write_memory_word(self):
        select = self.mem_select
        word = self.mem_word
        lanes = self.mem_lanes
        if select == 0:
            self.samples[4 * word:4 * word + 4] = lanes
        elif select <= 4:
            cell = self.cells[(select - 1) >> 1]
            address = 2 * (256 * ((select - 1) & 1) + word)
            cell.bank_i[address] = signed16(lanes[0])
            cell.bank_q[address] = signed16(lanes[1])
            cell.bank_i[address + 1] = signed16(lanes[2])
            cell.bank_q[address + 1] = signed16(lanes[3])
        else:
            cell = self.cells[select - 5]
            cell.scch_i[word] = signed16(lanes[0])
            cell.scch_q[word] = signed16(lanes[1])
        self.mem_word = (word + 1) & 0xFF

    def _write_cell(self, cell, offset, data):
        if offset == CELL_CTRL:
            cell.enable = data & 1
        elif offset == CELL_X0_LO:
            cell.x0 = (cell.x0 & 0x30000) | data
        elif offset == CELL_X0_HI:
            cell.x0 = (cell.x0 & 0xFFFF) | (data & 3) << 16
        elif offset == CELL_CHIP:
            if data >= FRAME_CHIPS:
                return False
            cell.chip = data
            self._reset_engine(cell)
        elif offset == CELL_FRAME:
            cell.frame = data & 0xFF
            self._reset_engine(cell)
        elif SCCH_CODE0 <= offset < SCCH_CODE0 + 4:
            cell.scch_code[offset - SCCH_CODE0] = data & 0x7F
        elif PDSCH_CODE0 <= offset < PDSCH_CODE0 + 5:
            cell.pdsch_code[offset - PDSCH_CODE0] = data & 0xF
        elif offset == FDPCH_CODE:
            cell.fdpch_code = data & 0xFF
        elif offset == TPC_POS:
            if data & 0xF > 9:
                return False
            cell.tpc_pos = data & 0xF
        elif offset == LAMBDA:
            if data & 0x3FF > NO_LAG:
                return False
            cell.frontier_lag = data & 0x3FF
        elif offset == SIGNAL_LO:
            cell.signal = (cell.signal & 0xFFFF0000) | data
        elif offset == SIGNAL_HI:
            cell.signal = (cell.signal & 0xFFFF) | data << 16
        elif offset == NOISE_LO:
            cell.noise = (cell.noise & 0xFFFF0000) | data
        elif offset == NOISE_HI:
            cell.noise = (cell.noise & 0xFFFF) | data << 16
        elif offset == TPC_I:
            cell.tpc_held = signed16(data)
        elif offset == TPC_Q:
            cell.tpc_i = cell.tpc_held
            cell.tpc_q = signed16(data)
        elif offset == ENG_SUBFRAME:
            if data & 7 > 4:
                return False
            cell.engine_subframe = ((data >> 3) & 0xFF) * 5 + (data & 7)
        elif offset == ENG_INDEX:
            if data >> 14 == 3:
                return False
            cell.engine_phase = data >> 14
            cell.engine_symbol = (data >> 3) & 0x1FF
            cell.engine_code = data & 7
        elif offset == FATES:
            cell.fate_latest = data & 3
            cell.fate_before = (data >> 2) & 3
        else:
            return False
        return True

    def _write_finger(self, finger, offset, data):
        if offset == FINGER_CTRL:
            finger.enable = data & 1
            finger.resume = (data >> 1) & 1
            finger.armed = True
        elif offset == FINGER_DELAY:
            if data & 0x7FF > MAX_DELAY:
                return False
            finger.next_delay = data & 0x7FF
        elif offset == FINGER_START:
            if data % 16 or data >= FRAME_CHIPS:
                return False
            finger.next_start = data
        elif offset == FINGER_LAG:
            if data & 0x3FF > MAX_LAG:
                return False
            finger.next_lag = data & 0x3FF
        elif offset == CODE_X_LO:
            finger.next_x = (finger.next_x & 0x30000) | data
        elif offset == CODE_X_HI:
            finger.next_x = (finger.next_x & 0xFFFF) | (data & 3) << 16
        elif offset == CODE_Y_LO:
            finger.next_y = (finger.next_y & 0x30000) | data
        elif offset == CODE_Y_HI:
            finger.next_y = (finger.next_y & 0xFFFF) | (data & 3) << 16
        elif ACC_BASE <= offset < ACC_BASE + 14:
            entry = (offset - ACC_BASE) >> 1
            if offset & 1:
                finger.entry_i[entry] = finger.held_i[entry]
                finger.entry_q[entry] = signed16(data)
            else:
                finger.held_i[entry] = signed16(data)
        else:
            return False
        return True

    def read(self, address):
        decoded = self._decode(address & 0xFFFF)
        if decoded is None:
            return STATUS_ERROR, 0
        kind, c, f, offset = decoded
        if kind == "global":
            value = self._read_global(offset)
        elif kind == "cell":
            value = self._read_cell(self.cells[c], offset)
        else:
            value = self._read_finger(self.finger[c][f], offset)
        if value is None:
            return STATUS_ERROR, 0
        return STATUS_READ_DATA, value

    def _read_global(self, address):
        if address == ID:
            return ID_VALUE
        if address == INFO:
            return REVISION << 8 | LEAK_SHIFT << 4 | self.fingers
        if address == STATUS:
            return (self.serving << 1 | self.owner << 2 | int(self.armed) << 3
                    | int(self.awaited) << 4 | int(self.cancelled) << 5 | int(self.completed) << 6)
        if address == SERVING:
            return self.serving
        if address == OUT_SHIFT:
            return self.out_shift
        if address == ACT_TIME:
            return self.act_frame << 3 | self.act_subframe
        if address == ACT_CTRL:
            return self.target << 1 | int(self.armed)
        if address == MEM_ADDR:
            return self.mem_select << 12 | self.mem_word
        if address == SEQ_STATE or MEM_DATA0 <= address < MEM_DATA0 + 4:
            return 0
        if SMP_POS <= address < SMP_PACK0 + 4:
            return 0
        if CQI_THR0 <= address < CQI_THR0 + 30:
            return self.cqi_thr[address - CQI_THR0]
        return None

    def _read_cell(self, cell, offset):
        if offset == CELL_CTRL:
            return cell.enable
        if offset == CELL_X0_LO:
            return cell.x0 & 0xFFFF
        if offset == CELL_X0_HI:
            return cell.x0 >> 16
        if offset == CELL_CHIP:
            return cell.chip
        if offset == CELL_FRAME:
            return cell.frame
        if SCCH_CODE0 <= offset < SCCH_CODE0 + 4:
            return cell.scch_code[offset - SCCH_CODE0]
        if PDSCH_CODE0 <= offset < PDSCH_CODE0 + 5:
            return cell.pdsch_code[offset - PDSCH_CODE0]
        if offset == FDPCH_CODE:
            return cell.fdpch_code
        if offset == TPC_POS:
            return cell.tpc_pos
        if LAMBDA <= offset <= TPC_Q or ENG_SUBFRAME <= offset <= FATES:
            return 0
        return None

    def _read_finger(self, finger, offset):
        if offset == FINGER_CTRL:
            return (finger.enable | finger.resume << 1 | int(finger.running) << 4
                    | int(finger.armed) << 5 | int(finger.active) << 6)
        if offset == FINGER_DELAY:
            return finger.next_delay
        if offset == FINGER_START:
            return finger.next_start
        if offset == CODE_X_LO:
            return finger.next_x & 0xFFFF
        if offset == CODE_X_HI:
            return finger.next_x >> 16
        if offset == CODE_Y_LO:
            return finger.next_y & 0xFFFF
        if offset == CODE_Y_HI:
            return finger.next_y >> 16
        if offset == FINGER_LAG:
            return finger.next_lag
        if ACC_BASE <= offset < ACC_BASE + 14:
            return 0
        return None

    # state load

    def snapshot(self, sample_reach=MAX_DELAY):
        if self.pending is not None:
            raise ModelError("snapshot between the two samples of a chip step")
        for c in range(2):
            for finger in self.finger[c]:
                if finger.running and finger.position & 15:
                    raise ModelError("snapshot with a running finger inside an SF16 symbol")

        writes = []
        put = writes.append

        # configuration
        if self.out_shift != 8:
            put((OUT_SHIFT, self.out_shift))
        for k, threshold in enumerate(self.cqi_thr):
            if threshold:
                put((CQI_THR0 + k, threshold))
        for c, cell in enumerate(self.cells):
            settings = [(CELL_CTRL, cell.enable), (CELL_X0_LO, cell.x0 & 0xFFFF), (CELL_X0_HI, cell.x0 >> 16)]
            settings += [(SCCH_CODE0 + k, code) for k, code in enumerate(cell.scch_code)]
            settings += [(PDSCH_CODE0 + k, code) for k, code in enumerate(cell.pdsch_code)]
            settings += [(FDPCH_CODE, cell.fdpch_code), (TPC_POS, cell.tpc_pos)]
            for offset, value in settings:
                if value:
                    put((cell_register(c, offset), value))

        # memories and sample buffer
        held = [0] * 4
        words = []
        odd = self.pos & 1
        newest = self.pos >> 1
        # words older than sample_reach half chips are never read again, so they are left out
        for word in range(256):
            back = (newest - word) % 256 or 256
            if 4 * back <= sample_reach + 2 - 2 * odd:
                lanes = self.samples[4 * word:4 * word + 4]
                if any(lanes):
                    words.append((0, word, list(lanes)))
        for c, cell in enumerate(self.cells):
            for bank in range(2):
                for word in range(256):
                    address = 2 * (256 * bank + word)
                    lanes = [cell.bank_i[address] & 0xFFFF, cell.bank_q[address] & 0xFFFF,
                             cell.bank_i[address + 1] & 0xFFFF, cell.bank_q[address + 1] & 0xFFFF]
                    if any(lanes):
                        words.append((memory_select(c, bank), word, lanes))
        for c, cell in enumerate(self.cells):
            for word in range(256):
                lanes = [cell.scch_i[word] & 0xFFFF, cell.scch_q[word] & 0xFFFF]
                if any(lanes):
                    words.append((scch_select(c), word, lanes))
        expected = None
        for select, word, lanes in words:
            if expected != (select, word):
                put((MEM_ADDR, select << 12 | word))
            for lane, value in enumerate(lanes):
                if lane == len(lanes) - 1 or held[lane] != value:
                    put((MEM_DATA0 + lane, value))
                    held[lane] = value
            expected = (select, (word + 1) & 0xFF)
        for lane, value in enumerate(self.pack):
            if value:
                put((SMP_PACK0 + lane, value))
        if self.pos:
            put((SMP_POS, self.pos))

        # cell counters
        for c, cell in enumerate(self.cells):
            put((cell_register(c, CELL_CHIP), cell.chip))
            put((cell_register(c, CELL_FRAME), cell.frame))

        # engines and fates
        for c, cell in enumerate(self.cells):
            frame, subframe = divmod(cell.engine_subframe, 5)
            put((cell_register(c, ENG_SUBFRAME), frame << 3 | subframe))
            put((cell_register(c, ENG_INDEX),
                 cell.engine_phase << 14 | cell.engine_symbol << 3 | cell.engine_code))
            put((cell_register(c, FATES), cell.fate_before << 2 | cell.fate_latest))

        # sequencer
        if self.serving:
            put((SERVING, self.serving))
        if self.act_frame or self.act_subframe:
            put((ACT_TIME, self.act_frame << 3 | self.act_subframe))
        if self.armed or self.target:
            put((ACT_CTRL, self.target << 1 | int(self.armed)))
        put((SEQ_STATE, self.owner << 1 | int(self.awaited)))

        # accumulator entries and sums
        for c, cell in enumerate(self.cells):
            for f, finger in enumerate(self.finger[c]):
                for entry in range(7):
                    value_i = finger.entry_i[entry]
                    value_q = finger.entry_q[entry]
                    if value_i or value_q:
                        put((finger_register(c, f, ACC_BASE + 2 * entry), value_i & 0xFFFF))
                        put((finger_register(c, f, ACC_BASE + 2 * entry + 1), value_q & 0xFFFF))
            if cell.tpc_i or cell.tpc_q:
                put((cell_register(c, TPC_I), cell.tpc_i & 0xFFFF))
                put((cell_register(c, TPC_Q), cell.tpc_q & 0xFFFF))
            for offset, value in ((SIGNAL_LO, cell.signal & 0xFFFF), (SIGNAL_HI, cell.signal >> 16),
                                  (NOISE_LO, cell.noise & 0xFFFF), (NOISE_HI, cell.noise >> 16)):
                if value:
                    put((cell_register(c, offset), value))
            if cell.frontier_lag != NO_LAG:
                put((cell_register(c, LAMBDA), cell.frontier_lag))

        # finger assignments
        for c, cell in enumerate(self.cells):
            for f, finger in enumerate(self.finger[c]):
                if finger.armed:
                    assignment = (finger.next_delay, finger.next_lag, finger.next_start, finger.next_x,
                                  finger.next_y, finger.enable | finger.resume << 1)
                elif finger.running:
                    assignment = (finger.delay, finger.lag, finger.position, finger.x, finger.y,
                                  1 | self._resume_bit(finger) << 1)
                else:
                    continue
                delay, lag, start, x, y, control = assignment
                for offset, value in ((FINGER_DELAY, delay), (FINGER_LAG, lag), (FINGER_START, start),
                                      (CODE_X_LO, x & 0xFFFF), (CODE_X_HI, x >> 16),
                                      (CODE_Y_LO, y & 0xFFFF), (CODE_Y_HI, y >> 16)):
                    if value:
                        put((finger_register(c, f, offset), value))
                put((finger_register(c, f, FINGER_CTRL), control))
        return writes

    def _resume_bit(self, finger):
        within128 = finger.position & 127
        within256 = finger.position & 255
        if within256 == 0:
            return 0
        if within128 == 0:
            return int(finger.valid256)
        if finger.valid128 != finger.valid256:
            raise ModelError("partial SF128 and SF256 symbols differ in validity")
        return int(finger.valid128)

    def load(self, writes):
        for address, data in writes:
            if self.write(address, data) != STATUS_WRITE_DONE:
                raise ModelError("state load write refused at 0x%04x" % address)
