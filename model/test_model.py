import random

import numpy as np
import pytest

from channel import Transmitter, antenna, code_state, code_table
from gen_cases import Case, Scenario, assign, boundary, configure, on_path, start_output, transmitter
from gimpo_model import (ACT_CTRL, ACT_TIME, CELL_CHIP, CELL_CTRL, CELL_FRAME, CELL_X0_HI, CELL_X0_LO, CODE_X_HI,
                         CODE_X_LO, CODE_Y_HI, CODE_Y_LO, CPICH, DISCARD, DISCARD_AFTER_SWITCH, ENG_INDEX,
                         ENG_SUBFRAME, ESTIMATE, FATES, FINGER_CTRL, FINGER_DELAY, FINGER_LAG, FINGER_START,
                         FRAME_CHIPS, ID, INFO, LAMBDA, MEM_ADDR, OUT_SHIFT, OUTPUT, OUTPUT_FIRST, PDSCH_OFFSET,
                         SEQ_STATE, SERVING, STATUS, STATUS_ERROR, STATUS_READ_DATA, STATUS_WRITE_DONE,
                         SUBFRAME_CHIPS, SUBFRAMES, TPC_POS, TRANSFORM, Y_INITIAL, GimpoModel, ModelError,
                         cell_register, child_sign, derotate, descramble, finger_register, gold_bits, gold_step,
                         leaky_update, round8, x_initial)

STATE_FIELDS = ("chip", "frame", "frontier_lag", "signal", "noise", "tpc_i", "tpc_q", "engine_subframe",
                "engine_phase", "engine_symbol", "engine_code", "fate_latest", "fate_before", "bank_i", "bank_q",
                "scch_i", "scch_q")
FINGER_FIELDS = ("running", "active", "delay", "lag", "position", "x", "y", "entry_i", "entry_q")


def state(model):
    cells = [tuple(getattr(cell, name) if not isinstance(getattr(cell, name), list) else tuple(getattr(cell, name))
                   for name in STATE_FIELDS) for cell in model.cells]
    fingers = [tuple(getattr(finger, name) if not isinstance(getattr(finger, name), list)
                     else tuple(getattr(finger, name)) for name in FINGER_FIELDS)
               for row in model.finger for finger in row]
    return (cells, fingers, tuple(model.samples), tuple(model.pack), model.pos, model.serving, model.owner,
            model.armed, model.awaited, model.out_shift)


def two_cell_run(fingers=4):
    activation = boundary(6, 2)
    cells = [transmitter(0, activation - 3000, 201), transmitter(1, activation - 3000 + 7680 + 40, 202)]
    case = Case("continuity", fingers, Scenario(cells, seed=203), record=False)
    configure(case)
    start_output(case, 0, 81)
    source = [on_path(0, 2), on_path(5, 17), on_path(14, 49), on_path(0, 130), on_path(5, 81)]
    target = [on_path(0, 9), on_path(3, 26), on_path(0, 41), on_path(3, 154), on_path(0, 73)]
    for f in range(fingers):
        assign(case, 0, f, source[f], earliest=16)
        assign(case, 1, f, target[f], earliest=16)
    case.write(ACT_TIME, 6 << 3 | 2)
    case.write(ACT_CTRL, 0b11)
    return case


# loading the fingers without the resume bit was seen to make this fail in the sym stream
def test_snapshot_continues_exactly():
    case = two_cell_run()
    case.settle(2400)
    writes = case.model.snapshot()
    loaded = GimpoModel(case.fingers)
    loaded.load(writes)
    start = {stream: len(records) for stream, records in case.model.records.items()}

    lanes = case.scenario.lanes(case.step, 3200)
    case.model.run(lanes)
    loaded.run(lanes)
    for stream, records in case.model.records.items():
        assert records[start[stream]:] == loaded.records[stream], stream
    assert case.model.records["harq"][start["harq"]:], "the run reaches the activation"
    assert state(case.model) == state(loaded)


def test_snapshot_refused_inside_a_symbol():
    case = two_cell_run()
    case.settle(2400)
    case.samples(5)
    with pytest.raises(ModelError):
        case.model.snapshot()


def test_leaky_update_at_opposite_full_scale():
    for estimate, pilot in ((-32768, 32767), (32767, -32768), (-32768, -32768), (32767, 32767), (0, -32768)):
        result = leaky_update(estimate, pilot)
        assert result == estimate + ((pilot - estimate) >> 3)
        assert min(estimate, pilot) <= result <= max(estimate, pilot)
    assert leaky_update(-32768, 32767) == -24577
    assert leaky_update(32767, -32768) == 24575

    generator = random.Random(7)
    for _ in range(2000):
        estimate = generator.randint(-32768, 32767)
        pilot = generator.randint(-32768, 32767)
        assert leaky_update(estimate, pilot) == estimate + ((pilot - estimate) >> 3)


# a 16-bit wrapping difference in the update was seen to give +32767 here instead of -24577
def test_leaky_update_through_a_finger():
    model = GimpoModel(3)
    model.write(cell_register(0, 0), 1)
    finger = model.finger[0][0]
    finger.running = True
    finger.delay = 4
    finger.position = 240
    finger.x = x_initial(0)
    finger.y = Y_INITIAL
    finger.valid128 = finger.valid256 = True
    finger.entry_i[0], finger.entry_q[0] = 32767, 32767
    finger.entry_i[ESTIMATE], finger.entry_q[ESTIMATE] = -32768, 32767
    for _ in range(16):
        model.step(0, 0)
    assert (finger.entry_i[ESTIMATE], finger.entry_q[ESTIMATE]) == (-24577, 28671)


@pytest.mark.parametrize("value, shift, expected", [
    (0, 8, 0), (127, 0, 127), (128, 0, 127), (-128, 0, -128), (-129, 0, -128), (32767, 0, 127),
    (-32768, 0, -128), (128, 8, 1), (-128, 8, -1), (127, 8, 0), (-127, 8, 0), (384, 8, 2), (-384, 8, -2),
    (383, 8, 1), (-383, 8, -1), (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2), (32767, 8, 127),
    (32640, 8, 127), (32639, 8, 127), (-32768, 8, -128), (16384, 15, 1), (-16384, 15, -1), (16383, 15, 0),
    (32767, 15, 1), (-32768, 15, -1), (65534, 16, 1), (-65536, 16, -1), (32768, 16, 1), (-32768, 16, -1),
    (32767, 16, 0),
])
def test_rounding(value, shift, expected):
    assert round8(value, shift) == expected


def gold_reference(code_number, length):
    period = (1 << 18) - 1
    x = np.zeros(period + 18, dtype=np.int64)
    y = np.zeros(period + 18, dtype=np.int64)
    x[0] = 1
    y[:18] = 1
    for i in range(period):
        x[i + 18] = (x[i + 7] + x[i]) % 2
        y[i + 18] = (y[i + 10] + y[i + 7] + y[i + 5] + y[i]) % 2
    i = np.arange(length)
    z = lambda index: (x[(index + code_number) % period] + y[index % period]) % 2
    return z(i), z((i + 131072) % period)


@pytest.mark.parametrize("code_number", [0, 1, 16, 8191])
def test_gold_code_against_sequence_definition(code_number):
    first, second = gold_reference(code_number, 600)
    x = x_initial(code_number)
    y = Y_INITIAL
    for chip in range(600):
        assert gold_bits(x, y) == (first[chip], second[chip]), chip
        x, y = gold_step(x, y)


def test_gold_code_restarts_every_frame():
    model = GimpoModel(3)
    x0 = x_initial(37)
    model.write(cell_register(0, 1), x0 & 0xFFFF)
    model.write(cell_register(0, 2), x0 >> 16)
    model.write(cell_register(0, 0), 1)
    finger = model.finger[0][0]
    finger.running = True
    finger.position = FRAME_CHIPS - 16
    finger.x, finger.y = 5, 9
    for _ in range(16):
        model.step(0, 0)
    assert (finger.position, finger.x, finger.y) == (0, x0, Y_INITIAL)


def ovsf(spreading, code):
    if spreading == 1:
        return [1]
    parent = ovsf(spreading // 2, code // 2)
    return parent + ([-c for c in parent] if code % 2 else parent)


def test_sf16_transform_is_the_ovsf_code_set():
    for k in range(16):
        assert list(TRANSFORM[k]) == ovsf(16, k)


@pytest.mark.parametrize("spreading, levels", [(128, 3), (256, 4)])
def test_child_codes(spreading, levels):
    for code in range(spreading):
        chips = ovsf(spreading, code)
        parent = list(TRANSFORM[code >> levels])
        for symbol in range(1 << levels):
            sign = child_sign(code, levels, symbol)
            assert chips[16 * symbol:16 * symbol + 16] == [sign * chip for chip in parent]


def test_sample_buffer_reaches_1025_half_chips():
    model = GimpoModel(3)
    for n in range(700):
        model.step((2 * n) & 0xFFFF, (2 * n + 1) & 0xFFFF)
    for n in (700, 701):
        pos = model.pos
        model.pack[2 * (pos & 1)] = (2 * n) & 0xFFFF
        model.pack[2 * (pos & 1) + 1] = (2 * n + 1) & 0xFFFF
        for delay in range(1026):
            assert model.read_sample(delay, pos) == 2 * n + 1 - delay, (n, delay)
        lost = model.read_sample(1026, pos)
        if n & 1 == 0:
            assert lost != 2 * n + 1 - 1026
        model.step((2 * n) & 0xFFFF, (2 * n + 1) & 0xFFFF)


@pytest.mark.parametrize("address, data, status", [
    (finger_register(0, 0, FINGER_DELAY), 1025, STATUS_WRITE_DONE),
    (finger_register(0, 0, FINGER_DELAY), 1026, STATUS_ERROR),
    (finger_register(0, 2, FINGER_START), 38384, STATUS_WRITE_DONE),
    (finger_register(0, 2, FINGER_START), 38400, STATUS_ERROR),
    (finger_register(1, 1, FINGER_START), 24, STATUS_ERROR),
    (finger_register(1, 3, FINGER_DELAY), 7, STATUS_ERROR),
    (finger_register(0, 1, FINGER_LAG), 512, STATUS_WRITE_DONE),
    (finger_register(0, 1, FINGER_LAG), 513, STATUS_ERROR),
    (finger_register(0, 1, FINGER_LAG), 0xFC00 | 512, STATUS_WRITE_DONE),
    (finger_register(0, 1, FINGER_LAG), 0xFC00 | 513, STATUS_ERROR),
    (finger_register(0, 1, FINGER_DELAY), 0xF800 | 1025, STATUS_WRITE_DONE),
    (cell_register(1, TPC_POS), 0xFFF9, STATUS_WRITE_DONE),
    (cell_register(0, ENG_SUBFRAME), 9 << 3 | 4, STATUS_WRITE_DONE),
    (cell_register(0, ENG_SUBFRAME), 9 << 3 | 5, STATUS_ERROR),
    (cell_register(0, ENG_INDEX), 2 << 14, STATUS_WRITE_DONE),
    (cell_register(0, ENG_INDEX), 3 << 14, STATUS_ERROR),
    (MEM_ADDR, 6 << 12 | 0x0FFF, STATUS_WRITE_DONE),
    (MEM_ADDR, 7 << 12, STATUS_ERROR),
    (ID, 0x4752, STATUS_ERROR),
    (INFO, 0x0034, STATUS_ERROR),
    (STATUS, 0, STATUS_ERROR),
    (cell_register(0, CELL_CHIP), 38399, STATUS_WRITE_DONE),
    (cell_register(0, CELL_CHIP), 38400, STATUS_ERROR),
    (cell_register(1, TPC_POS), 9, STATUS_WRITE_DONE),
    (cell_register(1, TPC_POS), 10, STATUS_ERROR),
    (cell_register(1, LAMBDA), 512, STATUS_WRITE_DONE),
    (cell_register(1, LAMBDA), 513, STATUS_ERROR),
    (ACT_TIME, 4, STATUS_WRITE_DONE),
    (ACT_TIME, 5, STATUS_ERROR),
    (ACT_CTRL, 1, STATUS_ERROR),
    (0x0003, 0, STATUS_ERROR),
    (0x0400, 0, STATUS_ERROR),
])
def test_register_refusals(address, data, status):
    model = GimpoModel(3)
    before = model.read(address)
    assert model.write(address, data) == status
    if status == STATUS_ERROR:
        assert model.read(address) == before


def test_activation_refused_when_past():
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CHIP), 5121)
    model.write(ACT_TIME, 0)
    assert model.write(ACT_CTRL, 0b11) == STATUS_ERROR
    model.write(cell_register(0, CELL_CHIP), 5120)
    assert model.write(ACT_CTRL, 0b11) == STATUS_WRITE_DONE
    assert model.write(ACT_CTRL, 0b11) == STATUS_ERROR
    assert model.write(ACT_CTRL, 0b10) == STATUS_WRITE_DONE


@pytest.mark.parametrize("address, data, expected", [
    (finger_register(0, 1, FINGER_LAG), 0xFC00 | 300, 300),
    (finger_register(0, 1, FINGER_DELAY), 0xF800 | 77, 77),
    (cell_register(1, TPC_POS), 0xFFF7, 7),
    (cell_register(0, CELL_FRAME), 0xFF09, 9),
    (OUT_SHIFT, 0xFFF4, 4),
    (SERVING, 0xFFFE, 0),
    (MEM_ADDR, 0x8F00 | 6 << 12 | 0x21, 6 << 12 | 0x21),
    (ACT_TIME, 0xF800 | 3 << 3 | 2, 3 << 3 | 2),
])
def test_bits_outside_the_fields_are_dropped(address, data, expected):
    model = GimpoModel(3)
    assert model.write(address, data) == STATUS_WRITE_DONE
    assert model.read(address) == (STATUS_READ_DATA, expected)


# accepting ACT_TIME while armed was seen to fail the first assertion
def test_activation_time_refused_while_armed_or_awaited():
    model = GimpoModel(3)
    model.write(cell_register(1, CELL_CTRL), 1)
    model.write(cell_register(0, CELL_CHIP), PDSCH_OFFSET - 100)
    model.write(ACT_TIME, 0)
    assert model.write(ACT_CTRL, 0b11) == STATUS_WRITE_DONE
    assert model.write(ACT_TIME, 1 << 3 | 1) == STATUS_ERROR
    assert model.read(ACT_TIME) == (STATUS_READ_DATA, 0)
    for _ in range(101):
        model.step(0, 0)
    assert model.awaited and not model.armed
    assert model.write(ACT_TIME, 1 << 3 | 1) == STATUS_ERROR
    assert model.write(SERVING, 0) == STATUS_ERROR
    model.write(SEQ_STATE, 0)
    assert model.write(ACT_TIME, 1 << 3 | 1) == STATUS_WRITE_DONE


def start_finger(model, c, f, lag, delay, start, code_number):
    x, y = code_state(code_number, start)
    for offset, value in ((FINGER_DELAY, delay), (FINGER_LAG, lag), (FINGER_START, start),
                          (CODE_X_LO, x & 0xFFFF), (CODE_X_HI, x >> 16), (CODE_Y_LO, y & 0xFFFF),
                          (CODE_Y_HI, y >> 16), (FINGER_CTRL, 1)):
        assert model.write(finger_register(c, f, offset), value) == STATUS_WRITE_DONE


def counting_lane(index):
    return ((index >> 7) & 0x7F) << 8 | (index & 0x7F)


# starting and despreading at cc(n) - floor(d/2) instead of the lag was seen to fail this
def test_finger_reads_by_delay_and_despreads_by_lag():
    model = GimpoModel(3)
    x0 = x_initial(5)
    for offset, value in ((CELL_X0_LO, x0 & 0xFFFF), (CELL_X0_HI, x0 >> 16), (CELL_CTRL, 1), (CELL_CHIP, 1000)):
        model.write(cell_register(0, offset), value)
    lag, delay, start = 300, 7, 704
    start_finger(model, 0, 0, lag, delay, start, 5)
    finger = model.finger[0][0]
    _, a_bits, b_bits = code_table(5)

    for n in range(48):
        model.step(counting_lane(2 * n), counting_lane(2 * n + 1))
        chip = 1000 + n - lag
        assert finger.running == (chip >= start), n
        if finger.running:
            index = 2 * n + 1 - delay
            expected = descramble(index & 0x7F, (index >> 7) & 0x7F, a_bits[chip], b_bits[chip])
            assert (finger.chips_i[chip & 15], finger.chips_q[chip & 15]) == expected, n
            assert finger.position == chip + 1


def pilot_power(path, finger):
    source = Transmitter(code_number=5, rho0=boundary(3, 0), seed=9, paths=[(path, 40, 0)])
    lanes = antenna([source], 0, 1200, noise=2)
    model = GimpoModel(3)
    x0 = x_initial(5)
    for offset, value in ((CELL_X0_LO, x0 & 0xFFFF), (CELL_X0_HI, x0 >> 16), (CELL_CTRL, 1),
                          (CELL_CHIP, source.rho0 % FRAME_CHIPS)):
        model.write(cell_register(0, offset), value)
    lag, delay = finger
    start_finger(model, 0, 0, lag, delay, (source.rho0 + 1024 - lag) % FRAME_CHIPS, 5)
    model.run(lanes)
    entry = model.finger[0][0]
    pilot = derotate(entry.entry_i[CPICH], entry.entry_q[CPICH])
    return pilot[0] ** 2 + pilot[1] ** 2


# despreading at cc(n) - floor(d/2) was seen to fail this for the paths at 37 and 600 half chips
def test_finger_follows_the_path_at_2l_minus_d():
    for path in (0, 37, 600):
        tracked = pilot_power(path, on_path(path, 320))
        early = pilot_power(path, on_path(path + 2, 320))
        late = pilot_power(path, on_path(path - 2, 320))
        assert tracked > 20 * max(early, late), path


def frontier_run(lags):
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CTRL), 1)
    model.lag_log = []
    for f, (lag, delay, start) in enumerate(lags):
        start_finger(model, 0, f, lag, delay, start, 0)
    return model


# taking the frontier lag from the delays (4 >> 1 and 6 >> 1) was seen to fail this
def test_frontier_follows_the_lags():
    model = frontier_run([(40, 4, 8 - 40 + FRAME_CHIPS), (200, 6, 72 - 200 + FRAME_CHIPS)])
    for _ in range(60):
        model.step(0, 0)
    assert model.cells[0].frontier_lag == 40
    for _ in range(200):
        model.step(0, 0)
    lags = [lag for c, lag in model.lag_log if c == 0]
    assert lags[:8] == [512] * 8
    assert lags[71:232] == list(range(40, 201))
    assert model.cells[0].frontier_lag == 200

    model.write(finger_register(0, 1, FINGER_CTRL), 0)
    while model.finger[0][1].running:
        model.step(0, 0)
    assert model.cells[0].frontier_lag == 40


def owner_run(source_enable):
    activation = boundary(0, 2)
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CTRL), source_enable)
    model.write(cell_register(1, CELL_CTRL), 1)
    model.write(cell_register(0, CELL_CHIP), activation - 600)
    model.write(cell_register(1, CELL_CHIP), (activation - 600 + SUBFRAME_CHIPS - 1000) % FRAME_CHIPS)
    model.write(cell_register(0, ENG_SUBFRAME), 1)
    model.write(cell_register(0, ENG_INDEX), 1 << 14 | 400 << 3)
    model.write(cell_register(0, FATES), OUTPUT if source_enable else DISCARD)
    model.write(ACT_TIME, 2)
    assert model.write(ACT_CTRL, 0b11) == STATUS_WRITE_DONE
    return model, activation


# passing the owner only after an output subframe was seen to fail this
def test_owner_passes_after_a_discarded_source_subframe():
    model, activation = owner_run(0)
    while model.cells[0].rho < activation + 511:
        model.step(0, 0)
        assert model.owner == 0
    assert model.cells[0].fate_latest == DISCARD_AFTER_SWITCH
    model.step(0, 0)
    assert model.owner == 1 and model.serving == 1
    assert model.records["harq"] == [] and model.records["sym"] == []

    # the target's engine first discards the subframe in progress at its counter write, which ends
    # 512 chips after the boundary of the first target subframe
    while model.cells[0].rho <= activation + 1600:
        model.step(0, 0)
    assert model.cells[1].fate_latest == OUTPUT_FIRST
    symbols = model.records["sym"]
    assert symbols and all(word >> 28 == 2 for word in symbols)
    assert [word >> 16 & 0x1FF for word in symbols[:8:4]] == [0, 1]


def test_owner_passes_after_the_last_output_subframe():
    model, activation = owner_run(1)
    while model.cells[0].rho < activation + 511:
        model.step(0, 0)
        assert model.owner == 0
    model.step(0, 0)
    assert model.owner == 1
    assert model.records["harq"] == [0 << 5 | 1 << 2 | 1 << 1]
    assert all(word >> 29 == 0 for word in model.records["sym"])


# passing the owner at the end of a subframe of either cell was seen to fail this at step 711
def test_owner_waits_for_the_end_of_its_own_subframe():
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CTRL), 1)
    model.write(cell_register(0, CELL_CHIP), 12200)
    model.write(cell_register(1, CELL_CHIP), 12600)
    for c in range(2):
        model.write(cell_register(c, ENG_SUBFRAME), 0)
        model.write(cell_register(c, ENG_INDEX), 1 << 14 | 470 << 3)
    model.write(SERVING, 1)
    model.write(cell_register(0, FATES), OUTPUT)
    model.write(SEQ_STATE, 0)

    for _ in range(1111):
        model.step(0, 0)
        assert model.owner == 0
    assert model.cells[1].engine_subframe == 1
    model.step(0, 0)
    assert model.owner == 1
    assert model.records["harq"] == [0]


def completed(model):
    return model.read(STATUS)[1] >> 6 & 1


@pytest.mark.parametrize("source_enable", [0, 1])
def test_completed_set_at_the_handoff_and_cleared_by_an_accepted_arm(source_enable):
    model, activation = owner_run(source_enable)
    while model.owner == 0:
        assert completed(model) == 0
        model.step(0, 0)
    assert completed(model) == 1 and model.read(STATUS)[1] & 0x3F == 0b10110

    # still awaited, so the arm is refused and clears nothing
    model.write(ACT_TIME, 1 << 3 | 2)
    assert model.write(ACT_CTRL, 0b01) == STATUS_ERROR
    assert completed(model) == 1
    while model.awaited:
        model.step(0, 0)
    assert completed(model) == 1
    assert model.write(ACT_TIME, 1 << 3 | 2) == STATUS_WRITE_DONE
    assert model.write(ACT_CTRL, 0b01) == STATUS_WRITE_DONE
    assert completed(model) == 0


def test_completed_cleared_by_a_disarm():
    model, activation = owner_run(1)
    while model.owner == 0:
        model.step(0, 0)
    while model.awaited:
        model.step(0, 0)
    assert completed(model) == 1
    assert model.write(ACT_CTRL, 0b00) == STATUS_WRITE_DONE
    assert completed(model) == 0


def test_cancelled_activation_leaves_completed_clear():
    activation = boundary(0, 2)
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CTRL), 1)
    model.write(cell_register(0, CELL_CHIP), activation - 600)
    model.write(ACT_TIME, 2)
    assert model.write(ACT_CTRL, 0b11) == STATUS_WRITE_DONE
    for _ in range(2000):
        model.step(0, 0)
    assert model.read(STATUS) == (STATUS_READ_DATA, 1 << 5)


def test_serving_and_sequencer_writes_leave_completed_alone():
    model = GimpoModel(3)
    model.write(SERVING, 1)
    model.write(SEQ_STATE, 0)
    model.write(SEQ_STATE, 1 << 1)
    assert model.read(STATUS) == (STATUS_READ_DATA, 0b110)

    # after a handoff they leave the bit set
    model, _ = owner_run(1)
    while model.owner == 0 or model.awaited:
        model.step(0, 0)
    assert model.write(SERVING, 0) == STATUS_WRITE_DONE
    assert model.write(SEQ_STATE, 1 << 1) == STATUS_WRITE_DONE
    assert completed(model) == 1


def test_handoff_left_by_a_sequencer_write_sets_completed():
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CTRL), 1)
    model.write(cell_register(0, CELL_CHIP), 12200)
    model.write(cell_register(1, CELL_CHIP), 12600)
    for c in range(2):
        model.write(cell_register(c, ENG_SUBFRAME), 0)
        model.write(cell_register(c, ENG_INDEX), 1 << 14 | 470 << 3)
    model.write(SERVING, 1)
    model.write(cell_register(0, FATES), OUTPUT)
    model.write(SEQ_STATE, 0)
    while model.owner == 0:
        assert completed(model) == 0
        model.step(0, 0)
    assert completed(model) == 1


@pytest.mark.parametrize("fingers", [3, 4, 5])
def test_info_carries_the_revision(fingers):
    assert GimpoModel(fingers).read(INFO) == (STATUS_READ_DATA, 0x0130 | fingers)


# counters written while the cell's sums may still be pending were seen to pass without this check
def test_counters_written_only_when_no_sum_is_pending():
    case = two_cell_run()
    case.samples(100)
    with pytest.raises(ModelError):
        case.write(cell_register(0, CELL_CHIP), 100)
    case.write(cell_register(0, CELL_CTRL), 0)
    case.samples(SUBFRAME_CHIPS + 511)
    with pytest.raises(ModelError):
        case.write(cell_register(0, CELL_CHIP), 100)
    case.samples(1)
    case.write(cell_register(0, CELL_CHIP), 100)


class Watched(GimpoModel):
    # with one finger every sum takes exactly one add, so an add that finds its location nonzero
    # lands on a sum that no engine consumed
    def __init__(self, fingers):
        self.stale_adds = 0
        super().__init__(fingers)

    def _add(self, value, addend):
        if value:
            self.stale_adds += 1
        return super()._add(value, addend)


def one_finger_run(rho0, counters, chip=None, lag=40):
    cells = [transmitter(0, rho0, 211), transmitter(1, rho0 + 9000, 212)]
    case = Case("orphans", 3, Scenario(cells, seed=213), record=False)
    case.model = Watched(3)
    configure(case, enables=(1, 0), counters=False)
    if chip is not None:
        case.write(cell_register(0, CELL_CHIP), chip)
    if counters:
        case.write(cell_register(0, CELL_CHIP), rho0 % FRAME_CHIPS)
        case.write(cell_register(0, CELL_FRAME), rho0 // FRAME_CHIPS)
    assign(case, 0, 0, on_path(0, lag), earliest=16)
    return case


# starting the engine at the first subframe after the reset was seen to leave about 1,000 stale adds
def test_cold_start_consumes_every_sum():
    model = GimpoModel(3)
    for cell in model.cells:
        assert cell.engine_subframe == SUBFRAMES - 1 and cell.engine_phase == 0
        assert cell.fate_latest == cell.fate_before == DISCARD

    case = one_finger_run(0, counters=False)
    case.run_until(lambda: len(case.model.records["harq"]) >= 2, 3 * SUBFRAME_CHIPS)
    assert case.model.records["harq"][0] == 0
    assert case.model.stale_adds == 0
    symbols = [word for word in case.model.records["sym"] if word >> 28 == 1]
    assert len(symbols) >= 2 * 480 * 5


@pytest.mark.parametrize("chip", [6000, 7000, 8000, PDSCH_OFFSET, PDSCH_OFFSET + 1, 3 * SUBFRAME_CHIPS - 1])
def test_counter_write_consumes_every_sum(chip):
    case = one_finger_run(chip, counters=False, chip=chip)
    cell = case.model.cells[0]
    assert cell.engine_subframe == (chip - 1 - PDSCH_OFFSET) % (256 * FRAME_CHIPS) // SUBFRAME_CHIPS
    assert (cell.engine_phase, cell.engine_symbol, cell.engine_code) == (0, 0, 0)
    assert cell.fate_latest == DISCARD
    case.run_until(lambda: len(case.model.records["harq"]) >= 2, 4 * SUBFRAME_CHIPS)
    assert case.model.stale_adds == 0
    first = -(-(chip - PDSCH_OFFSET) // SUBFRAME_CHIPS)
    assert [word >> 2 & 7 for word in case.model.records["harq"][:2]] == [first % 5, (first + 1) % 5]


def test_state_load_overrides_the_engine_reset():
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CHIP), 6000)
    model.write(cell_register(0, ENG_SUBFRAME), 0 << 3 | 1)
    model.write(cell_register(0, ENG_INDEX), 1 << 14 | 7 << 3 | 2)
    model.write(cell_register(0, FATES), OUTPUT << 2 | OUTPUT_FIRST)
    cell = model.cells[0]
    assert (cell.engine_subframe, cell.engine_phase, cell.engine_symbol, cell.engine_code) == (1, 1, 7, 2)
    assert (cell.fate_latest, cell.fate_before) == (OUTPUT_FIRST, OUTPUT)


def serving_run():
    model = GimpoModel(3)
    model.write(cell_register(0, CELL_CTRL), 1)
    model.write(cell_register(1, CELL_CTRL), 1)
    model.write(cell_register(0, CELL_CHIP), 12200)
    model.write(cell_register(1, CELL_CHIP), 12600)
    model.write(cell_register(0, ENG_SUBFRAME), 0)
    model.write(cell_register(0, ENG_INDEX), 1 << 14 | 200 << 3)
    model.write(cell_register(0, FATES), OUTPUT_FIRST << 2 | OUTPUT)
    return model


# a SERVING write that only set owner was seen to leave cell 0's engine waiting for good
def test_serving_write_turns_the_old_owner_output_fates_to_discard():
    model = serving_run()
    for _ in range(100):
        model.step(0, 0)
    emitted = len(model.records["sym"])
    assert emitted
    assert model.write(SERVING, 1) == STATUS_WRITE_DONE
    cell = model.cells[0]
    assert (cell.fate_latest, cell.fate_before) == (DISCARD, DISCARD)
    for _ in range(2 * SUBFRAME_CHIPS):
        model.step(0, 0)
    assert all(word >> 29 == 1 for word in model.records["sym"][emitted:])
    assert [word >> 5 for word in model.records["harq"]] == [1]
    assert cell.engine_subframe == 2
    assert model.owner == model.serving == 1


def test_serving_write_keeping_the_owner_changes_no_fate():
    model = serving_run()
    assert model.write(SERVING, 0) == STATUS_WRITE_DONE
    assert (model.cells[0].fate_latest, model.cells[0].fate_before) == (OUTPUT, OUTPUT_FIRST)


def test_sequencer_write_changes_no_fate():
    model = serving_run()
    assert model.write(SEQ_STATE, 1 << 1 | 1) == STATUS_WRITE_DONE
    assert model.owner == 1
    assert (model.cells[0].fate_latest, model.cells[0].fate_before) == (OUTPUT, OUTPUT_FIRST)
