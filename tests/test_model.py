#!/usr/bin/env python3
"""Boracite-TRIG model self-test"""

import pathlib
import random
import sys
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import trig_model as tm  # noqa: E402
import waveform as wf  # noqa: E402

LOW, HIGH = 40, 215


def flat(level=LOW):
    return [level] * 16


def config(**fields):
    return tm.LaneConfig(**fields)


# Crossings and interpolation

def test_interpolation_rising():
    assert tm.crossing_fraction(100, 130, 128, True) == 58
    assert tm.position(7, 58) == 64 * 6 + 58

    word = flat()
    word[6:] = [100, 130, 160] + [HIGH] * 7
    edges = tm.run_front(config(), [flat(), word])[1].edges
    assert [(e.position, e.rising) for e in edges] == [(64 * 6 + 58, True)]


def test_interpolation_falling():
    assert tm.crossing_fraction(130, 127, 128, False) == 53
    assert tm.crossing_fraction(128, 112, 128, False) == 2
    for a in range(128, 256):
        for b in range(0, 128):
            assert 0 <= tm.crossing_fraction(a, b, 128, False) <= 63
            assert 0 <= tm.crossing_fraction(b, a, 128, True) <= 63


def test_crossing_in_previous_word():
    first = flat()
    first[12:] = [60, 90, 120, 129]
    second = [133, 138, 141, 150] + [HIGH] * 12
    words = tm.run_front(config(), [flat(), first, second])
    assert not words[1].edges
    assert words[2].edges[0].position == 64 * (-1 - 1) + 53


def test_crossing_two_words_back():
    first = flat()
    first[13:] = [90, 110, 128]
    middle = [135] * 16
    last = [143] * 4 + [144] * 12
    words = tm.run_front(config(), [flat(), first, middle, last])
    assert words[3].edges[0].position == -1024


def test_crossing_at_sample_zero_of_previous_word_clamps():
    first = flat()
    first[15] = 100
    second = [130] * 16
    third = [HIGH] * 16
    words = tm.run_front(config(), [flat(), first, second, third])
    assert words[3].edges[0].position == -1024


def test_dip_does_not_make_an_event():
    dips = [HIGH, 150, 120, 125, 160] + [HIGH] * 11
    fall = [HIGH] * 4 + [126, 130, 127, 112] + [LOW] * 8
    words = tm.run_front(config(), [flat(), [HIGH] * 16, dips, fall])
    assert not words[2].edges
    assert [e.position for e in words[3].edges] == [64 * 5 + 53]


def test_first_word_has_no_crossing_at_sample_zero():
    words = tm.run_front(config(), [[HIGH] * 16])
    edge = words[0].edges[0]
    assert edge.position == -1024 and edge.unmeasured and edge.rising


# Slots, carry, overflow and lost words

FIVE = [106, 215, 215, 215, 149, 40, 40, 40, 106, 215, 215, 215, 149, 40, 40, 149]
FIVE_HIGH = [149, 40, 40, 40, 106, 215, 215, 215, 149, 40, 40, 40, 106, 215, 215, 106]


def test_five_crossings_carry_one():
    words = tm.run_front(config(), [flat(), FIVE, [HIGH] * 16])
    assert [e.position for e in words[1].edges] == [12, 268, 524, 780]
    assert words[1].carried and not words[1].overflow
    carried = words[2].edges[0]
    assert carried.position == 947 - 1024 and carried.rising
    assert carried.width == 947 - 780 and not carried.unmeasured


def test_carry_then_overflow():
    words = tm.run_front(config(), [flat(), FIVE, FIVE_HIGH, flat(), [HIGH] * 16])
    assert words[2].overflow and words[2].dropped == 2
    assert [e.status for e in words[2].edges] == [tm.STATUS_OVERFLOW] * 4
    assert words[2].edges[0].position == -77
    assert words[4].edges[0].unmeasured


def test_carry_before_crossing_in_previous_word():
    pulses = [LOW, HIGH, HIGH, LOW, LOW, HIGH, HIGH, LOW] + [LOW] * 6 + [215, 120]
    words = tm.run_front(config(), [flat(), pulses, flat()])
    assert words[1].carried and len(words[1].edges) == 4
    carried, falling = words[2].edges
    assert carried.rising
    assert carried.position == 64 * (14 - 16 - 1) + tm.crossing_fraction(LOW, HIGH, 128, True)
    assert not falling.rising
    assert falling.position == 64 * (-1 - 1) + tm.crossing_fraction(215, 120, 128, False)


def test_sixteen_events_overflow():
    words = tm.run_front(config(), [flat(), [HIGH, LOW] * 8, flat()])
    assert words[1].overflow and words[1].dropped == 12 and len(words[1].edges) == 4


def test_lost_word():
    lane = tm.FrontEnd(config())
    lane.step(flat())
    lane.step(FIVE)
    lost = lane.step([HIGH] * 16, valid=False)
    assert lost.lost and lost.carry_lost
    assert lost.history() == sum(2 << 12 << 32 * j for j in range(4))
    after = lane.step([LOW] * 16)
    assert after.edges[0].unmeasured and after.edges[0].position == -1024


def test_disabled_lane_loses_words():
    words = tm.run_front(config(enable=False), [flat(), [HIGH] * 16])
    assert all(word.lost for word in words)


def test_three_slots():
    four = [LOW] * 2 + [HIGH] * 4 + [LOW] * 4 + [HIGH] * 4 + [LOW] * 2
    words = tm.run_front(config(), [flat(), four, [HIGH] * 16], slots=3)
    assert words[1].carried and len(words[1].edges) == 3
    assert words[1].history() >> 96 == 0
    lost = tm.run_front(config(), [flat()], valids=[False], slots=3)[0]
    assert lost.history() >> 96 == 0


# Widths and run lengths

def test_width_across_words_and_saturation():
    rise = flat()
    rise[8:] = [HIGH] * 8
    fall = [HIGH] * 4 + [LOW] * 12
    words = [flat(), rise] + [[HIGH] * 16] * 2 + [fall]
    edges = [e for w in tm.run_front(config(width_min=3000, width_max=4000), words) for e in w.edges]
    assert edges[1].width == edges[1].position - (edges[0].position - 3 * 1024)
    assert edges[1].short

    words = [flat(), rise] + [[HIGH] * 16] * 70 + [fall]
    edge = [e for w in tm.run_front(config(width_max=60000), words) for e in w.edges][1]
    assert edge.width == 65535 and edge.long


def run_length_of_gap(gap, frequency):
    settings = config(frequency=frequency)
    rise = flat()
    rise[8:] = [HIGH] * 8
    fall = [HIGH] * 8 + [LOW] * 8
    words = [flat(), rise] + [[HIGH] * 16] * (gap - 1) + [fall]
    front = tm.run_front(settings, words)
    log = [(16 * frequency * w, frequency) for w in range(len(words))]
    judged = tm.run_open_loop(settings, front, log)
    return [e for w in judged for e in w.edges][1].run


def test_run_length_saturation():
    fast = 17 << 26
    # 62 words at 17/64 UI per sample are 263.5 UI, so the count wraps to 8
    assert run_length_of_gap(62, fast) == 8
    assert run_length_of_gap(63, fast) == 31
    assert run_length_of_gap(4, 1 << 30) == 16


# Phase detector and loop

def test_phase_detector():
    settings = config(early_limit=1000, late_limit=1000)
    back = tm.BackEnd(settings)
    word = tm.Word(0, edges=[tm.Edge(-64, True), tm.Edge(128, False)])
    back.judge(word, (5 << 32) + (1 << 29), 1 << 30)
    first, second = word.edges
    assert first.error == (1 << 29) - (1 << 30) and first.ui == 5 and first.early
    assert second.error == (1 << 29) + (1 << 31) - (1 << 32) and second.ui == 6
    assert second.early and not second.late
    assert (second.record() >> 14) & 0xFF == (second.error >> 24) & 0xFF
    assert word.error_sum == (first.error >> 16) + (second.error >> 16)


def test_esum_keeps_its_sign_beyond_half_ui():
    prop, integ = tm.correction(-40000, config(kp=7, ki=19))
    assert prop == (-40000 << 16) >> 7 and integ == (-40000 << 16) >> 19
    prop, integ = tm.correction(1000, config(kp=7, ki=19))
    assert prop == (1000 << 16) >> 7 and integ == (1000 << 16) >> 19


def test_loop_latency():
    settings = config(phase=1 << 30)
    edge = flat()
    edge[5:] = [HIGH] * 11
    words = [flat()] * 5 + [edge] + [[HIGH] * 16] * 20
    judged = tm.run_closed_loop(settings, words)
    free = [((1 << 30) + 16 * (1 << 30) * w) & tm.MASK40 for w in range(len(words))]
    changed = [w.index for w in judged if w.phase != free[w.index]]
    assert changed and changed[0] == 5 + tm.LOOP_LATENCY
    prop, _ = tm.correction(judged[5].error_sum, settings)
    assert judged[17].phase == (free[17] - prop) & tm.MASK40
    assert judged[17].frequency != settings.frequency and judged[16].frequency == settings.frequency


def test_loop_hold_and_clamp():
    nco = tm.Nco(config(loop_hold=True, phase=0x12345678, freq_range=10))
    nco.integral = 5
    nco.advance(0, 0)
    assert nco.phase == 0x12345678 and nco.integral == 0

    nco = tm.Nco(config(freq_range=10))
    for _ in range(tm.LOOP_LATENCY):
        nco.advance(0, -1000)
    assert nco.integral == 10
    nco.advance(0, 0)
    assert nco.frequency == (1 << 30) + 10


def test_loop_disabled_keeps_integral():
    nco = tm.Nco(config(loop_enable=False))
    for _ in range(tm.LOOP_LATENCY + 2):
        nco.advance(1000, -1000)
    assert nco.integral == 0 and nco.phase == 16 * (1 << 30) * (tm.LOOP_LATENCY + 2) & tm.MASK40


def test_unwrap_log():
    lane = tm.Lane(config(phase=0x7000_0000))
    rng = random.Random(5)
    words = [[rng.choice((LOW, HIGH))] * 4 + [rng.choice((LOW, HIGH))] * 12 for _ in range(60)]
    judged = [lane.step(w) for w in words]
    entries = [(w.frequency, w.phase & tm.MASK32) for w in judged]
    rebuilt = tm.unwrap_log(entries)
    offset = (judged[0].phase - rebuilt[0][0]) & tm.MASK40
    assert all((w.phase - p) & tm.MASK40 == offset for w, (p, _) in zip(judged, rebuilt))


# Violations and trigger

def test_violation_order_and_deskew():
    settings = config(kinds=tm.ENABLE_SHORT | tm.ENABLE_LONG, deskew=1000)
    back = tm.BackEnd(settings)
    early = tm.Edge(64, True, early=True)
    short = tm.Edge(900, False, short=True)
    word = tm.Word(0, edges=[early, short])
    assert back.violation(word) == (tm.KIND_SHORT, 900 + 1000)

    back.config = config(kinds=tm.ENABLE_ALL)
    assert back.violation(word) == (tm.KIND_EARLY, 64)
    both = tm.Word(0, edges=[tm.Edge(10, True, late=True, long=True)])
    assert back.violation(both) == (tm.KIND_LATE, 10)

    back.config = config(kinds=tm.ENABLE_OVERFLOW, deskew=30)
    assert back.violation(tm.Word(0, overflow=True)) == (tm.KIND_OVERFLOW, 1053)
    back.config = config(kinds=0)
    assert back.violation(word) is None


def test_trigger_merge():
    assert tm.trigger(3, [None, (2, 500), (1, 100), (4, 100)]) == (0b1110, 1, 3 * 1024 + 100)
    assert tm.trigger(3, [None, (2, 500), (1, 100)], lane_mask=0b010) == (0b010, 2, 3 * 1024 + 500)
    assert tm.trigger(2, [(3, -10)]) == (1, 3, 2 * 1024 - 10)
    assert tm.trigger(2, [None] * 8) is None


# Registers and command link

def test_register_round_trip():
    settings = config(kinds=0x15, threshold=100, high=180, low=60, frequency=0x44000000,
                 phase=0xDEADBEEF, kp=5, ki=17, early_limit=1234, late_limit=4321,
                 width_min=77, width_max=8888, deskew=-5, scratch=(1, 2, 3, 4, 5, 6))
    values = settings.registers()
    assert values[tm.CTRL] == 0x153 and values[tm.LEVELS] == 0x3CB464
    assert values[tm.DESKEW] == 0x7FB
    assert tm.LaneConfig.from_registers(values) == settings


def test_command_packets():
    arm = tm.header(tm.OP_ARM)
    assert arm >> 31 == 1 and arm >> 28 & 7 == 2 and arm >> 1 & 0x7F == 0b1011010
    assert bin(arm).count("1") % 2 == 0 and tm.header_valid(arm)
    assert not tm.header_valid(arm ^ 1) and not tm.header_valid(arm ^ (1 << 9) ^ 1)

    packet = tm.write_packet(8, 6, 0xABCD1234)
    assert packet[1:] == [0x1234, 0xABCD] and tm.header_valid(packet[0])
    assert packet[0] >> 24 & 15 == 8 and packet[0] >> 20 & 15 == 6
    assert not tm.header_valid(tm.header(tm.OP_READ, 8))
    assert not tm.header_valid(tm.header(tm.OP_UNLOAD, 15))
    assert tm.unload_packet(3, 1)[0] >> 19 & 1 == 1


# Waveform

def test_prbs_and_crossings():
    bits = wf.prbs(7, 1, 254)
    assert bits[:127] == bits[127:] and sum(bits[:127]) == 64
    first, times = wf.bit_transitions([0, 1, 1, 0], 4.0, start=0.5)
    assert first == 0 and times == [4.5, 12.5]
    samples = wf.synthesize(first, times, 32, rise=1.0)
    assert samples[0] == LOW and samples[8] == HIGH and samples[20] == LOW
    assert wf.count_crossings([4.5, 12.5, 15.5, 20.0], [True, False]) == 2


def test_phase_wander():
    bits = [0, 1] * 8
    _, plain = wf.bit_transitions(bits, 4.0)
    _, moved = wf.bit_transitions(bits, 4.0, wander=0.5, wander_period=8)
    shifts = [b - a for a, b in zip(plain, moved)]
    assert abs(shifts[1] - 2.0) < 1e-9 and abs(shifts[5] + 2.0) < 1e-9
    assert abs(shifts[3]) < 1e-9


TESTS = [(name, item) for name, item in globals().items() if name.startswith("test_")]


def main():
    passed = failed = 0
    for name, test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
