import math
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import bpd_model as bpd  # noqa: E402


@pytest.mark.parametrize("coef_width", [12, 14, 16])
def test_unity_correction_gives_eight_e(coef_width):
    model = bpd.BpdModel(coef_width)
    assert model.correct([100, -200, 300, -2048], 0) == [800, -1600, 2400, -16384]
    assert model.correct([2047, 0, -1, 5], 6) == [16376, 0, -8, 40]

    model.write(bpd.OFFSET, 5 << (coef_width - 12))
    model.write(bpd.COMMAND, bpd.COMMIT)
    model.step(0)
    assert model.correct([100, -200, 300, -2048], 0)[0] == 8 * 95
    assert model.correct([100, -200, 300, -2048], 1)[0] == 800


def test_cordic_hand_traced_vector():
    assert bpd.cordic(1000, 0) == (65534, 51)
    assert bpd.cordic(-1000, 0) == (32766, 51)


def test_cordic_phase_of_known_vectors():
    # the rounded angle table and the truncating shifts leave up to about 3 counts
    for step in range(720):
        angle = math.radians(step / 2 + 0.013)
        i_sum, q_sum = round(30000 * math.cos(angle)), round(30000 * math.sin(angle))
        phase, amplitude = bpd.cordic(i_sum, q_sum)
        exact = math.atan2(q_sum, i_sum) * 65536 / (2 * math.pi)
        assert abs((phase - exact + 32768) % 65536 - 32768) < 3.5
        assert abs(amplitude - 4 * 30000 * 1.646760 / 128) < 2


def test_half_turn_average():
    word = 1000 << 16 | 32760
    assert bpd.average(word, -32760 & 0xFFFF, 1100, 1, 0) == 1050 << 16 | 32768
    assert bpd.average(word, 32764, 1101, 1, 1) == 1051 << 16 | 32762


def test_charge_saturation():
    assert bpd.charge(1000, 19898) == 607
    assert bpd.charge(1, 16384) == 1
    assert bpd.charge(40000, 60000) == 65535
    assert bpd.charge(65535, 65535) == 65535


def test_lfsr_first_values():
    values = [bpd.LFSR_RESET]
    for _ in range(3):
        values.append(bpd.lfsr_next(values[-1]))
    assert values == [0xACE1, 0x59C3, 0xB387, 0x670F]


def sequencer_model(cal_ref=2):
    model = bpd.BpdModel(14)
    model.write(bpd.CTRL, bpd.CAL_EN | cal_ref << 8)
    middle = 1 << 31
    model.stats = [
        [0x7FFFFFFF, 0xFFFFFFFF, 0],
        [0x80000000, 0, 0xFFFFFFFF],
        [0, middle, middle],
        [3 << 16, middle + (5 << 16), middle - (2 << 16)],
        [0xFFFFFFFF, middle, middle],
    ]
    model.start_sequence()
    return model


def coefficients(model, sub_adc):
    return model.offset[sub_adc], model.gain[sub_adc], model.skew[sub_adc]


def test_sequencer_clamps_and_keeps_reference():
    model = sequencer_model()
    for _ in range(6):
        model.step(0)
    assert model.offset[0] == 0
    model.step(0)
    assert model.offset[0] == 8191
    model.step(0)
    assert model.gain[0] == 8192
    model.step(0)
    assert model.gain[0] == 0

    for _ in range(30):
        model.step(0)
    assert coefficients(model, 0) == (8191, 0, -8192)
    assert coefficients(model, 1) == (-8192, 16383, 8191)
    assert coefficients(model, 2) == (0, 8192, 0)
    assert coefficients(model, 3) == (3, 8187, -2)
    assert coefficients(model, 4) == (-1, 8192, 0)
    assert model.read(bpd.OFFSET + 16) == (True, 0xFFFFE000)
    assert model.read(bpd.GAIN + 16) == (True, 16383)
    assert model.status() >> 5 & 1 == 0


@pytest.mark.parametrize("cal_ref", [5, 7])
def test_sequencer_stopped_by_reserved_reference(cal_ref):
    model = sequencer_model(cal_ref)
    for _ in range(40):
        model.step(0)
    assert [coefficients(model, s) for s in range(5)] == [(0, 8192, 0)] * 5


def test_sequencer_keeps_reference_of_the_dump():
    model = sequencer_model()
    model.write(bpd.CTRL, bpd.CAL_EN | 7 << 8)
    for _ in range(40):
        model.step(0)
    assert coefficients(model, 2) == (0, 8192, 0)
    assert coefficients(model, 0) == (8191, 0, -8192)


def test_sequencer_stops_when_cal_en_clears():
    model = sequencer_model()
    model.write(bpd.CTRL, 2 << 8)
    for _ in range(40):
        model.step(0)
    assert [coefficients(model, s) for s in range(5)] == [(0, 8192, 0)] * 5


def test_sequencer_dropped_when_cal_en_clears():
    model = sequencer_model()
    for _ in range(7):
        model.step(0)
    model.write(bpd.CTRL, 2 << 8)
    for _ in range(40):
        model.step(0)
    assert coefficients(model, 0) == (8191, 8192, 0)
    assert coefficients(model, 1) == (0, 8192, 0)


def dump_in_flight():
    # aligned and running, empty slots, the dump slot at bucket 10 of u_hist0
    model = bpd.BpdModel()
    model.write(bpd.CTRL, bpd.RUN)
    model.step(1 << 52)
    for _ in range(9):
        model.step(0)
    model.step(1 << 53)
    return model


def freeze_state(model):
    return model.status() >> 4 & 1, model.read(bpd.DUMP)[1]


def test_freeze_shows_when_dump_slot_leaves_last_stage():
    model = dump_in_flight()
    for _ in range(2, bpd.LAST_STAGE + 1):
        assert freeze_state(model) == (0, 0)
        model.step(0)
    assert freeze_state(model) == (1, 10)
    assert model.hist[0][10] == 0
    assert model.hist[0][11] is None


@pytest.mark.parametrize("stage", range(2, bpd.LAST_STAGE + 1))
def test_rearm_with_dump_slot_in_flight_has_no_effect(stage):
    model = dump_in_flight()
    for _ in range(2, stage):
        model.step(0)
    assert model.write(bpd.COMMAND, bpd.REARM)
    for _ in range(40):
        model.step(0)
    assert freeze_state(model) == (1, 10)
    assert all(word is None for word in model.hist[0][11:model.bucket + 1])

    assert model.write(bpd.COMMAND, bpd.REARM)
    assert freeze_state(model) == (0, 0)
    model.step(0)
    assert model.hist[0][model.bucket] == 0


def test_core_reset_completes_freeze_in_flight():
    model = dump_in_flight()
    for _ in range(5):
        model.step(0)
    model.core_reset()
    assert freeze_state(model) == (1, 10)
    for _ in range(30):
        model.unseen_slot()
    assert freeze_state(model) == (1, 10)


def test_cfg_reset_clears_freeze_in_flight():
    model = dump_in_flight()
    for _ in range(5):
        model.step(0)
    model.cfg_reset()
    for _ in range(30):
        model.step(0)
    assert freeze_state(model) == (0, 0)
