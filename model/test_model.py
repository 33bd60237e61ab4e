import sys
import traceback

import numpy as np

from mer_channel import (ChannelConfig, Echo, FreezeState, baseline_next, cfar_detections,
                         find_edges, run_channel, run_detection, table_insert, undershoot_next,
                         unheld_intervals)
from mer_shot import (RunPlan, SequencerConfig, adc_line, code_sent, echo_word, header_word, lfsr_next,
                      ring_read, ring_write, run_top, schedule, setup_writes, waveform_words, Shot)
from mer_stimulus import Return, synthesize

CODE = 0x8735
OTHER_CODE = 0x8E5A


def channel(**changes):
    values = dict(enable=1, k=2, m=7, level=10, holdoff=8, maxlen=100, strong=1200,
                  gain=4, alpha=48, offset=40, edge=1000)
    values.update(changes)
    return ChannelConfig(**values)


def constant_pairs(value, cycles):
    return np.full((cycles, 2), value, dtype=np.int64)


def freeze_sequence(overs, level=10, holdoff=8, maxlen=5):
    state = FreezeState(level, holdoff, maxlen)
    return [state.step(20 if over else 0, 0) for over in overs]


def test_freeze_hand_sequence():
    overs = [0, 1, 0, 0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 0]
    expected = [0, 1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 0, 0]
    assert freeze_sequence(overs) == expected


def test_freeze_hold_off_bridges_eight_pairs():
    overs = [1] + [0] * 12
    expected = [1] * 9 + [0] * 4
    assert freeze_sequence(overs, maxlen=100) == expected
    assert freeze_sequence(overs, holdoff=3, maxlen=100) == expected
    assert freeze_sequence([1, 1, 1], maxlen=0) == [1, 0, 0]


def test_freeze_level_is_strict():
    state = FreezeState(10, 8, 100)
    assert state.step(10, 10) == 0
    assert state.step(11, 0) == 1


def test_baseline_hand_values():
    pairs = constant_pairs(100, 12)
    pairs[3:] = 110
    result = run_channel(channel(), pairs, 0, [0], [CODE], [], {})
    assert result.baseline[2] == 100 << 12
    assert result.baseline[6] == 100 << 12
    assert result.baseline[7] == 105 << 12
    assert list(result.y[:2].reshape(-1)) == [0, 0, 0, 0]
    assert list(result.y[6]) == [10, 10]
    assert list(result.y[7]) == [5, 5]
    assert not result.freeze.any()


def test_baseline_shift_floors_and_rounds_half_up():
    assert baseline_next(409601, 0, 200, 2) == 409600
    assert baseline_next(409600, 0, 198, 2) == 409600 - 2048
    pairs = np.array([[100, 101]] * 8, dtype=np.int64)
    result = run_channel(channel(), pairs, 0, [0], [CODE], [], {})
    assert result.baseline[2] == 201 << 11
    assert list(result.y[2]) == [-1, 0]


def test_undershoot_decay_and_saturation():
    assert undershoot_next(1000, 2, 0) == 750
    assert undershoot_next(1000, 2, 5) == 755
    assert undershoot_next(8388000, 2, 5000000) == 8388607
    assert undershoot_next(63, 6, 0) == 63


def test_undershoot_added_three_pairs_after_pulse():
    pairs = constant_pairs(100, 40)
    pairs[10:12] = 1400
    result = run_channel(channel(), pairs, 0, [0], [CODE], [], {})
    assert result.pulses == [(10, 12, 5200)]
    assert result.undershoot[15] == 0
    assert result.undershoot[16] == 5200 * 4
    assert result.undershoot[17] == 20800 - (20800 >> 7)
    assert list(result.y[16]) == [5, 5]
    assert result.intervals == [(10, 19)]
    assert all(result.baseline[t] == 100 << 12 for t in range(2, 24))


def test_strong_area_saturates():
    pairs = constant_pairs(100, 700)
    pairs[10:600] = 4095
    config = channel(k=12, maxlen=4095, gain=255)
    result = run_channel(config, pairs, 0, [0], [CODE], [], {})
    assert result.pulses[0][2] == 1048575
    assert result.undershoot.max() == 8388607


def test_edge_quotients_exact_and_truncated():
    walk = {width: width // 4 - 5 for width in range(256)}
    samples = np.zeros(160, dtype=np.int64)
    samples[107] = 1500
    samples[108] = 2000
    samples[109] = 2000
    samples[110] = 500
    range_, width, no_edge, lead, trailing = find_edges(samples, 110, 100, 1000, walk)
    assert (lead, width, no_edge, trailing) == (106, 48, False, True)
    assert range_ == 106 + walk[48]
    samples[107] = 2000
    samples[110] = 0
    range_, width, no_edge, lead, trailing = find_edges(samples, 110, 100, 1000, walk)
    assert (lead, width) == (104, 152 - 104)


def test_edge_width_limits_and_no_edge():
    walk = {width: 0 for width in range(256)}
    samples = np.zeros(160, dtype=np.int64)
    samples[106] = 999
    samples[107:123] = 4000
    range_, width, no_edge, lead, trailing = find_edges(samples, 110, 100, 1000, walk)
    assert (lead, width, trailing) == (96, 255, True)
    samples[107:124] = 4000
    range_, width, no_edge, lead, trailing = find_edges(samples, 110, 100, 1000, walk)
    assert width == 255 and not trailing
    low = np.full(160, 999, dtype=np.int64)
    assert find_edges(low, 110, 100, 1000, walk)[:3] == (160, 0, True)


def test_edge_search_window_bounds():
    walk = {width: 0 for width in range(256)}
    samples = np.zeros(160, dtype=np.int64)
    samples[102:106] = 2000
    assert find_edges(samples, 110, 100, 1000, walk)[2] is False
    samples[:] = 0
    samples[101:106] = 2000
    assert find_edges(samples, 110, 100, 1000, walk)[2] is True


def tagged(peak, tag):
    return Echo(0, peak, tag, 0, 0, False)


def test_table_full_insertion():
    table = []
    for tag, peak in enumerate([800, 900, 800, 700, 600, 500, 400, 300]):
        assert table_insert(table, tagged(peak, tag))
    assert [(echo.peak, echo.position) for echo in table][:3] == [(900, 1), (800, 0), (800, 2)]
    assert not table_insert(table, tagged(300, 8))
    assert table_insert(table, tagged(350, 9))
    assert [echo.position for echo in table] == [1, 0, 2, 3, 4, 5, 6, 9]
    assert table_insert(table, tagged(800, 10))
    assert [echo.position for echo in table] == [1, 0, 2, 10, 3, 4, 5, 6]
    assert not table_insert(table, tagged(400, 11))


def test_cfar_threshold_and_equal_peaks():
    correlation = np.zeros(120, dtype=np.int64)
    correlation[50] = 100
    correlation[55] = 100
    detections, noise, threshold, _ = cfar_detections(correlation, 110, 48, 40, 0)
    assert detections == [50]
    assert noise[50] == 100 >> 4 and threshold[50] == ((48 * 6) >> 4) + 40
    correlation[:] = 0
    correlation[50] = 100
    correlation[47] = 64
    correlation[53] = 64
    detections, noise, threshold, _ = cfar_detections(correlation, 110, 48, 40, 0)
    assert noise[50] == 8 and threshold[50] == 64 and detections == [50]
    correlation[50] = 64 + 1
    assert cfar_detections(correlation, 110, 48, 40, 0)[0] == [50]
    correlation[50] = 64
    assert cfar_detections(correlation, 110, 48, 40, 0)[0] == []
    correlation[:] = 0
    correlation[39] = 100
    assert cfar_detections(correlation, 110, 48, 40, 40)[0] == []
    assert cfar_detections(correlation, 110, 48, 40, 39)[0] == [39]


def test_correlation_and_cfar_match_direct_sums():
    random = np.random.RandomState(5)
    samples = random.randint(-300, 300, 400).astype(np.int64)
    for chip in range(16):
        samples[300 + chip] += 2000 * ((CODE >> (15 - chip)) & 1)
    pairs = samples.reshape(-1, 2)
    result = run_channel(channel(level=4095, strong=4095, k=12), np.full((200, 2), 1000), 0,
                         [0], [CODE], [], {})
    result.y[:] = pairs
    run_detection(channel(), 0, [0, 60, 130], [CODE, OTHER_CODE, CODE], 0, result)
    for sample in range(0, 360, 7):
        code = OTHER_CODE if 60 <= sample // 2 < 130 else CODE
        direct = sum(samples[sample + chip] * (1 if (code >> (15 - chip)) & 1 else -1) for chip in range(16))
        assert result.correlation[sample] == direct
    correlation = result.correlation
    expected = []
    for point in range(40, 340):
        noise = sum(abs(correlation[point - d]) + abs(correlation[point + d]) for d in range(3, 11)) >> 4
        threshold = ((48 * noise) >> 4) + 40
        if correlation[point] > threshold \
                and all(correlation[point] > correlation[point - j] for j in range(1, 9)) \
                and all(correlation[point] >= correlation[point + j] for j in range(1, 9)):
            expected.append(point)
    assert [point for point in result.detections if point < 340] == expected
    assert 300 in expected


def test_lfsr_and_code_index():
    assert lfsr_next(0xACE1) == 0x59C3
    assert lfsr_next(0x59C3) == 0xB387
    config = SequencerConfig(run=1, seed=0xACE1, period=100, offset=3,
                             code0=0x7735, code1=0x0000, code2=0xFFFF, code3=0x8797)
    shots = schedule(config, 3)
    assert [shot.index for shot in shots] == [1, 3, 3]
    assert [shot.start for shot in shots] == [0, 640, 1280]
    assert [shot.window for shot in shots] == [18, 658, 1298]
    zero_seed = schedule(SequencerConfig(run=1, seed=0), 3)
    assert [shot.index for shot in zero_seed] == [1, 2, 0]
    assert [code_sent(code) for code in config.codes] == [0x8735, 0x8000, 0x8FFF, 0x8797]


def test_report_word_fields():
    shot = Shot(0x1234, 0, 2, 0x8735, 18)
    word = header_word(shot, 70000, 5)
    assert word >> 62 == 0 and (word >> 59) & 7 == 0
    assert (word >> 43) & 0xFFFF == 0x1234 and (word >> 41) & 3 == 2
    assert (word >> 25) & 0xFFFF == 0x8735 and (word >> 9) & 0xFFFF == 0xFFFF
    assert (word >> 8) & 1 == 1 and (word >> 5) & 7 == 5 and word & 0x1F == 0
    echo = Echo(0, 0xBEEF, 0x1A5, -3, 0x42, True)
    word = echo_word(6, 7, echo)
    assert word == (1 << 62) | (6 << 59) | (7 << 56) | (1 << 55) | (0x3FFFD << 37) | (0x42 << 29) \
        | (0xBEEF << 13) | (0x1A5 << 4)
    captured = [(index << 26) | (1 << 25) | index for index in range(256)]
    words = waveform_words(3, captured)
    assert len(words) == 128
    assert words[5] == (2 << 62) | (3 << 59) | (5 << 52) | ((captured[11] & 0x3FFFFFF) << 26) | captured[10] & 0x3FFFFFF


def test_bank_byte_order_and_setup_order():
    config = channel(enable=1, k=6, edge=0x708)
    assert config.bank_bytes()[2:4] == bytes([0x07, 0x08])
    assert config.bank_bytes()[15] == 0x61
    sequencer = SequencerConfig(run=1, period=640, seed=0x9E37)
    writes = setup_writes([config] * 4, [[]] * 3 + [[-2]], 3, sequencer)
    assert writes[0] == ring_write(1, 0, 0) and writes[16] == ring_write(2, 0, 0)
    assert writes[64:68] == [ring_write(node, 2, 0) for node in range(1, 5)]
    assert writes[68:71] == [ring_write(4, 0x20, 0), ring_write(4, 0x21, 0xFE), ring_write(4, 0x22, 0xFF)]
    assert writes[71] == ring_write(0, 3, 3)
    assert writes[72:74] == [ring_write(0, 0, 0x9E), ring_write(0, 0, 0x37)]
    assert writes[-1] == ring_write(0, 2, 0) and len(writes) == 89
    assert f"{ring_write(4, 0x22, 0xFF):05x}" == "422ff"
    writes = setup_writes([config] * 8, [[]] * 7 + [[-2]], 7, sequencer)
    assert writes[16] == ring_write(1, 1, 0)
    assert writes[128:136] == [ring_write(node, 2 + local, 0) for node in range(1, 5) for local in range(2)]
    assert writes[136] == ring_write(4, 0x28, 0)

    # entries that no detection looks up are passed by reads, and the curve ends at the last one looked up
    writes = setup_writes([config] * 8, [[]] * 7 + [[5, 6, 7, 8]], 7, sequencer, [set()] * 7 + [{1, 2}])
    assert writes[136:142] == [ring_write(4, 0x28, 0), ring_read(4, 0x2A), ring_write(4, 0x29, 6),
                               ring_write(4, 0x2A, 0), ring_write(4, 0x29, 7), ring_write(4, 0x2A, 0)]
    assert writes[142] == ring_write(0, 3, 7)
    assert f"{ring_read(4, 0x2A):05x}" == "c2a00"


def idle_adc(lines, channels, value=600):
    return np.full((lines, channels, 2), value, dtype=np.int64)


def test_dr1_readback_words_follow_echoes():
    sequencer = SequencerConfig(run=1, period=640, offset=16, code0=CODE, code1=CODE, code2=CODE,
                                code3=CODE, seed=1)
    adc = idle_adc(1000, 4)
    returns = [Return(2 * 18 + 100.3, 600.0, code_sent(CODE))]
    adc[:, 3, :] = synthesize(1000, 600, returns, 0.0, 0, None)
    configs = [channel(level=18, edge=1800)] * 4
    result = run_top(sequencer, configs, adc, [[]] * 4, 1, 1)
    words = result.shot_words[0]
    assert [word >> 62 for word in words] == [0, 1] + [2] * 128
    assert (words[0] >> 5) & 0xF == 0x9
    assert (words[1] >> 59) & 7 == 3 and (words[1] >> 4) & 0x1FF == 100
    assert [(word >> 52) & 0x7F for word in words[2:]] == list(range(128))
    assert all((word >> 59) & 7 == 1 for word in words[2:])
    assert words[2] & 0xFFFFFF == 600 | (600 << 12)
    assert f"{adc_line(adc[0])}" == "258258" * 4


def limit_run(limits):
    sequencer = SequencerConfig(run=1, period=640, offset=16, code0=CODE, code1=CODE, code2=CODE,
                                code3=CODE, seed=1)
    returns = []
    for shot, count in enumerate((10, 2, 0)):
        window = 2 * (18 + 640 * shot)
        for slot in range(count):
            returns.append(Return(window + 20 + 46 * slot + 0.3, 300.0 + 170.0 * ((7 * slot) % 10),
                                  code_sent(CODE)))
    adc = idle_adc(1700, 4)
    for column in range(4):
        adc[:, column, :] = synthesize(1700, 600, returns, 0.0, 0, 7)
    configs = [channel(level=18, edge=4000, limit=limit) for limit in (0, 1, 3, 7)]
    return run_top(sequencer, configs, adc, [[]] * 4, None, 3, limits)


def echo_counts(words):
    counts = [0] * 4
    for word in words:
        if word >> 62 == 1:
            channel = (word >> 59) & 7
            assert (word >> 56) & 7 == counts[channel]
            counts[channel] += 1
    return counts


def test_report_limit():
    assert channel(limit=5).bank_bytes()[1] == 0x05
    assert channel(limit=0).bank() == channel().bank() and channel().bank() >> 112 == 0
    assert [ChannelConfig(limit=value).limit_used for value in range(8)] == [8, 1, 2, 3, 4, 5, 6, 7]
    result = limit_run(None)
    assert [len(result.channels[0].tables[shot]) for shot in range(3)] == [8, 2, 0]
    # the ninth and tenth echoes replace weaker entries, so a limit sends the strongest of ten
    assert result.channels[0].dropped[0] == 0
    assert [echo_counts(words) for words in result.shot_words] == [[8, 1, 3, 7], [2, 1, 2, 2], [0, 0, 0, 0]]
    for words in result.shot_words:
        assert (words[0] >> 9) & 0xFFFF == 0
        sent = {}
        for word in words[1:]:
            sent.setdefault((word >> 59) & 7, []).append(word & ~(7 << 59))
        for channel_number, channel_words in sent.items():
            assert channel_words == sent[0][:len(channel_words)]
    rotated = [[7, 0, 1, 3], [3, 7, 0, 1], [1, 3, 7, 0]]
    result = limit_run(rotated)
    assert [echo_counts(words) for words in result.shot_words] == [[7, 8, 1, 3], [2, 2, 2, 1], [0, 0, 0, 0]]


def test_run_plan():
    sequencer = SequencerConfig(run=1, period=640, offset=255, code0=CODE, code1=CODE, code2=CODE,
                                code3=CODE, seed=1)
    shots = schedule(sequencer, 3, 0, [640, 1000], [255, 10])
    assert [(shot.start, shot.window) for shot in shots] == [(0, 257), (640, 658), (1640, 1658)]

    # a second limit sends the longer list
    plan = RunPlan(alternatives={(0, 1): 3, (0, 3): 2})
    assert echo_counts(limit_run_plan(plan)) == [8, 3, 3, 7]

    # a late start and a change of the CFAR offset
    returns = [Return(2 * 300 + 0.3, 400.0, CODE), Return(2 * 700 + 0.3, 400.0, CODE),
               Return(2 * 900 + 0.3, 400.0, CODE)]
    pairs = synthesize(1200, 600, returns, 0.0, 0, None)
    config = channel(level=18, edge=4000, gain=0, strong=4095)
    whole = run_channel(config, pairs, 0, [0], [CODE], [], {})
    late = run_channel(config, pairs, 500, [0], [CODE], [], {})
    changed = run_channel(config, pairs, 500, [0], [CODE], [], {}, changes=[(800, config.replace(offset=60000))])
    assert len(whole.detections) == 3
    assert late.detections == whole.detections[1:] and changed.detections == whole.detections[1:2]
    try:
        run_channel(config, pairs, 0, [0], [CODE], [], {}, changes=[(710, config.replace(offset=60000))])
    except AssertionError:
        pass
    else:
        raise AssertionError("a change just after a detection was taken")


def limit_run_plan(plan):
    sequencer = SequencerConfig(run=1, period=640, offset=16, code0=CODE, code1=CODE, code2=CODE,
                                code3=CODE, seed=1)
    returns = [Return(2 * 18 + 20 + 46 * slot + 0.3, 300.0 + 170.0 * ((7 * slot) % 10), code_sent(CODE))
               for slot in range(10)]
    adc = idle_adc(1700, 4)
    for column in range(4):
        adc[:, column, :] = synthesize(1700, 600, returns, 0.0, 0, 7)
    configs = [channel(level=18, edge=4000, limit=limit) for limit in (0, 1, 3, 7)]
    return run_top(sequencer, configs, adc, [[]] * 4, None, 1, None, plan).shot_words[0]


def clipped_echo(code, amplitude=6000.0):
    pairs = synthesize(400, 500, [Return(200.375, amplitude, code)], 0.0, 0, None)
    pairs = np.concatenate([constant_pairs(500, 100), pairs])
    walk = {width: width for width in range(256)}
    result = run_channel(channel(level=18, edge=1800), pairs, 0, [0], [code], [100], walk)
    assert len(result.tables[0]) == 1
    return result.tables[0][0]


def test_dr2_width_is_independent_of_code():
    first = clipped_echo(CODE)
    second = clipped_echo(OTHER_CODE)
    assert (first.width, first.range) == (second.width, second.range)
    assert clipped_echo(CODE, 9000.0).width > first.width


def test_dr3_idle_start_and_step():
    pairs = constant_pairs(2048, 400)
    result = run_channel(channel(level=64), pairs, 0, [0], [CODE], [], {})
    assert not result.y.any() and not result.freeze.any() and result.detection_count == 0
    pairs[100:] = 2548
    result = run_channel(channel(level=64, k=4, maxlen=48), pairs, 0, [0], [CODE], [], {})
    assert result.intervals[0] == (100, 147)
    assert result.freeze[148:].sum() == 0
    assert result.baseline[151] == 2048 << 12 and result.baseline[152] > result.baseline[151]
    assert abs(result.baseline[-1] / 4096 - 2548) <= 1


def test_dr4_frozen_baseline_and_fractional_convergence():
    pairs = constant_pairs(600, 300)
    pairs[100:130] = 4095
    result = run_channel(channel(level=18, k=2, maxlen=64, gain=0), pairs, 0, [0], [CODE], [], {})
    assert result.intervals == [(100, 137)]
    assert all(result.baseline[t] == 600 << 12 for t in range(2, 142))
    for k in (2, 6, 12):
        above = 600 << 12
        below = 600 << 12
        for _ in range(60 * (1 << k) // 4):
            above = baseline_next(above, 0, 2 * 599, k)
            below = baseline_next(below, 0, 2 * 601, k)
        assert above == 599 << 12
        assert 0 <= (601 << 12) - below < 1 << (k - 1)


def test_dr5_tail_is_removed():
    config = channel(level=18, k=6, m=7, gain=15, edge=1800)
    returns = [Return(400.3, 9000.0, CODE), Return(460.3, 9000.0, CODE)]
    pairs = synthesize(800, 600, returns, 0.0, 0, 7)
    result = run_channel(config, pairs, 0, [0], [CODE], [], {})
    first, second = result.pulses
    assert abs(result.y[first[1] + 4:second[0] - 1]).max() <= 4
    assert abs(result.y[second[1] + 4:second[1] + 300]).max() <= 12
    result = run_channel(config.replace(gain=0), pairs, 0, [0], [CODE], [], {})
    assert abs(result.y[second[1] + 4:second[1] + 300]).max() > 100


def test_dr6_interval_and_counters():
    assert unheld_intervals([(10, 20)], [12]) == []
    assert unheld_intervals([(10, 20)], [11]) == [(10, 20)]
    assert unheld_intervals([(10, 20)], [41]) == []
    assert unheld_intervals([(10, 20)], [42]) == [(10, 20)]
    config = channel(level=18, edge=1800, holdoff=8)
    clean = synthesize(600, 600, [Return(400.3, 400.0, CODE)], 3.0, 11, 7, quiet_until=40)
    result = run_channel(config, clean, 0, [0], [CODE], [], {})
    assert (result.detection_count, result.rejected_count) == (1, 0)
    foreign = synthesize(600, 600, [Return(400.3, 34.0, 0x2BB3)], 3.0, 11, 7, quiet_until=40)
    result = run_channel(config, foreign, 0, [0], [CODE], [], {})
    assert (result.detection_count, result.rejected_count) == (0, 1)


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
