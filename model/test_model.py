"""Unit tests of the reference model."""

import copy
import random

import numpy as np
import pytest

import gen_cases
import ssv_model as model
from ssv_model import (ALWAYS, BAND_LINES, LINE_PIXELS, SYMBOLS, Alarm, Edge, HeadConfig, HeadModel,
                       ListBanks, PixelChecker, Record)

WHITE = 0xFFFFFF


def box_record(symbol, x_min, x_max, y_min, y_max, edges=(ALWAYS, ALWAYS, ALWAYS), head_mask=0xF):
    return Record(head_mask, symbol, x_min, x_max, y_min, y_max, edges)


def config_for(frame_lines=16, tolerance=4, tile_threshold=0, class_thresholds=(0, 0, 0, 0)):
    colors = [0] + [(symbol % 4) << 24 | 0x404040 + symbol for symbol in range(1, SYMBOLS + 1)]
    return HeadConfig(tolerance=tolerance, background=0x000010, tile_threshold=tile_threshold,
                      class_thresholds=class_thresholds, colors=colors, frame_lines=frame_lines,
                      watchdog=0)


def clean_frame(config, ids):
    return np.array(config.palette(), np.int32)[ids.astype(np.int64)]


def alarms_of(config, frames, ids, overrun=None):
    alarms, checker = model.check_frames(config, frames, ids, overrun)
    return alarms, checker


# records and edges

def test_edge_word_round_trip():
    for edge in (Edge(-32768, 32767, -2**31), Edge(32767, -32768, 2**31 - 1), Edge(-1, -1, -1), ALWAYS):
        assert Edge.from_word(edge.word()) == edge
    assert Edge(-1, 2, -3).word() == 0xFFFFFFFD_0002FFFF


def test_edge_fields_are_range_checked():
    with pytest.raises(ValueError):
        Edge(32768, 0, 0)
    with pytest.raises(ValueError):
        Edge(0, 0, 2**31)


def test_header_fields():
    record = Record(0b1010, 63, 1, 1023, 767, 2, (ALWAYS,) * 3, last=True)
    header = record.words()[0]
    assert header == (0b1010 | 63 << 4 | 1 << 10 | 1023 << 20 | 767 << 30 | 2 << 40 | 1 << 63)
    assert Record.from_words(record.words()) == record


def test_edge_sum_wider_than_32_bits():
    always = Edge(32767, 32767, 2**31 - 1)
    never = Edge(-32768, -32768, -2**31)
    assert always.value(1023, 767) > 2**31
    assert never.value(1023, 767) < -2**31
    records = [box_record(5, 0, 1023, 0, 15, (always, ALWAYS, ALWAYS)),
               box_record(9, 0, 1023, 0, 15, (never, ALWAYS, ALWAYS))]
    ids = model.draw_frame(records, 0, 16)
    assert (ids == 5).all()


def test_shared_edge_covers_each_pixel_once():
    upper = model.triangle_edges([(10, 0), (50, 0), (10, 15)])
    lower = model.triangle_edges([(50, 0), (50, 15), (10, 15)])
    first = box_record(1, 10, 50, 0, 15, upper)
    second = box_record(2, 10, 50, 0, 15, lower)
    both = 0
    for y in range(16):
        for x in range(10, 51):
            covered = first.covers(x, y) + second.covers(x, y)
            both += covered == 2
            if x < 50 and y < 15:
                assert covered == 1, (x, y)
    assert both == 0


def test_records_that_draw_nothing():
    records = [box_record(0, 0, 1023, 0, 15), box_record(7, 20, 19, 0, 15), box_record(8, 0, 1023, 9, 8)]
    assert not model.draw_frame(records, 0, 16).any()
    assert model.span_count(records[1], 0) == 0


def test_head_mask():
    record = box_record(3, 0, 31, 0, 7, head_mask=0b0100)
    assert model.draw_frame([record], 2, 8).any()
    for head in (0, 1, 3):
        assert not model.draw_frame([record], head, 8).any()


def test_parse_list_stops_at_last_record_and_drops_a_cut_record():
    records = [box_record(symbol, 0, 10, 0, 7) for symbol in (1, 2, 3)]
    words = model.list_words(records)
    assert [r.symbol for r in model.parse_list(words + words)] == [1, 2, 3]
    assert [r.symbol for r in model.parse_list(words[:10])] == [1, 2]


# spans and coverage

@pytest.mark.parametrize("span_width", model.SPAN_WIDTHS)
def test_box_clips_coverage_inside_a_span(span_width):
    bar = box_record(4, 5, 10, 3, 12)
    spans = list(model.record_spans(bar, 0, span_width))
    assert all(x % span_width == 0 and x // 32 == (x + span_width - 1) // 32 for _, x in spans)
    assert spans[0] == (3, 0)
    ids = model.draw_frame([bar], 0, 16, span_width)
    expected = np.zeros_like(ids)
    expected[3:13, 5:11] = 4
    assert (ids == expected).all()


@pytest.mark.parametrize("span_width", model.SPAN_WIDTHS)
def test_span_count(span_width):
    record = box_record(4, 5, 40, 6, 9)
    expected_spans = {8: 6, 16: 3, 32: 2}[span_width]
    assert model.span_count(record, 0, span_width) == 2 * expected_spans
    assert model.span_count(record, 1, span_width) == 2 * expected_spans
    assert len(list(model.record_spans(record, 0, span_width))) == 2 * expected_spans


def random_records(seed, count=30, frame_lines=16):
    rng = random.Random(seed)
    records = []
    while len(records) < count:
        record = gen_cases.random_record(rng, frame_lines)
        if record:
            records.append(record)
    return records


def test_coverage_is_independent_of_span_width_and_order():
    records = random_records(5)
    for head in range(4):
        reference = model.draw_frame(records, head, 16, 16)
        for span_width in (8, 32):
            assert (model.draw_frame(records, head, 16, span_width) == reference).all()
        shuffled = records[:]
        random.Random(head).shuffle(shuffled)
        assert (model.draw_frame(shuffled, head, 16, 16) == reference).all()


def test_coverage_matches_its_definition():
    records = random_records(6, 20)
    rng = random.Random(7)
    pixels = [(rng.randrange(LINE_PIXELS), rng.randrange(16)) for _ in range(1500)]
    for record in records:
        for x in (record.x_min - 1, record.x_min, record.x_max, record.x_max + 1):
            pixels += [(x, record.y_min), (x, record.y_max)]
    for head in (0, 3):
        ids = model.draw_frame(records, head, 16)
        for x, y in pixels:
            if 0 <= x < LINE_PIXELS and 0 <= y < 16:
                assert ids[y, x] == model.covering_symbol(records, head, x, y), (head, x, y)


# rate model

def test_rate_model_figures():
    rate = model.RateModel(16, horizontal_blanking=16, vertical_blanking=512)
    assert rate.capacity(1) == 3840 + 64
    assert rate.capacity(0) == 3840 + 64 + 256
    assert rate.window(1) == 8 * 1040
    assert rate.scan_cycles(15) == 32


def test_generated_cases_keep_clear_of_overrun_or_overrun_for_certain():
    for name, build in gen_cases.CASES.items():
        case = build(1)
        for head in range(4):
            planned = case.overrun_bands.get(head, set())
            assert gen_cases.predicted_overruns(case, head, 16) == planned, name


@pytest.mark.parametrize("span_width", model.SPAN_WIDTHS)
def test_workload_runs_the_span_engine_near_its_rate(span_width):
    case = gen_cases.workload_case(1, span_width)
    rate = case.rate_model(span_width)
    for head in range(4):
        for band in range(1, 3):
            assert 0.6 < rate.load(case.records, head, band) < gen_cases.CLEAR_LOAD


# classes and filter

def test_tolerance_per_channel():
    config = config_for(tolerance=5)
    color = config.color(9)
    ids = np.array([9] * 6 + [0] * 3)
    rgb = np.array([color, color + 5, color - 5 * 256, color + 6, color + 6 * 65536,
                    color ^ 0x808080, 0x000010 + 5, 0x000010 - 6 + 12, 0x000510 + 0x060000])
    assert model.mismatches(rgb, ids, config).tolist() == [False, False, False, True, True, True,
                                                           False, True, True]


def test_tolerance_zero():
    config = config_for(tolerance=0)
    assert model.mismatches(np.array([0x000011]), np.array([0]), config).tolist() == [True]
    assert model.mismatches(np.array([0x000010]), np.array([0]), config).tolist() == [False]


def test_filter_neighbours():
    mismatch = np.zeros(LINE_PIXELS, bool)
    mismatch[[0, 1, 5, 1022, 1023, 500]] = True
    counted = model.filter_line(mismatch, None)
    assert np.flatnonzero(counted).tolist() == [0, 1, 1022, 1023]

    above = np.zeros(LINE_PIXELS, bool)
    above[[5, 499]] = True
    counted = model.filter_line(mismatch, above)
    assert np.flatnonzero(counted).tolist() == [0, 1, 5, 1022, 1023]


def test_line_ends_are_not_neighbours():
    config = config_for(tile_threshold=1)
    ids = np.zeros((16, LINE_PIXELS), np.uint8)
    frame = clean_frame(config, ids)
    frame[3, 1023] = WHITE
    frame[4, 0] = WHITE
    frame[6, 0] = WHITE
    frame[6, 1023] = WHITE
    alarms, checker = alarms_of(config, [frame], ids)
    assert alarms == [] and checker.tile_counts == [0] * 32


def test_line_zero_has_no_line_above():
    config = config_for(tile_threshold=1)
    ids = np.zeros((16, LINE_PIXELS), np.uint8)
    first, second = clean_frame(config, ids), clean_frame(config, ids)
    first[15, 40] = WHITE
    second[0, 40] = WHITE
    second[1, 70] = WHITE
    second[2, 70] = WHITE
    alarms, _ = alarms_of(config, [first, second], ids)
    assert alarms == [Alarm.tile(0, 2)]


def test_diagonal_pair_is_not_counted():
    config = config_for(tile_threshold=1)
    ids = np.zeros((16, LINE_PIXELS), np.uint8)
    frame = clean_frame(config, ids)
    frame[5, 100] = WHITE
    frame[6, 101] = WHITE
    assert alarms_of(config, [frame], ids)[0] == []


# counters and alarms

def symbol_frame(symbol=6, frame_lines=16):
    ids = np.zeros((frame_lines, LINE_PIXELS), np.uint8)
    ids[:, 100:200] = symbol
    return ids


def test_run_of_one_symbol_completes_its_count():
    config = config_for(class_thresholds=(0, 0, 5, 0))
    ids = symbol_frame(6)
    frame = clean_frame(config, ids)
    frame[4, 120:128] = WHITE
    alarms, checker = alarms_of(config, [frame], ids)
    assert alarms == [Alarm.symbol(6)]
    assert checker.symbol_counts[6] == 8


def test_symbol_alarm_once_a_frame():
    config = config_for(class_thresholds=(0, 0, 2, 0))
    ids = symbol_frame(6)
    frame = clean_frame(config, ids)
    frame[2, 120:122] = WHITE
    frame[9, 150:152] = WHITE
    alarms, _ = alarms_of(config, [frame, frame, clean_frame(config, ids)], ids)
    assert alarms == [Alarm.symbol(6), Alarm.symbol(6)]


def test_threshold_zero_raises_nothing():
    config = config_for(class_thresholds=(9, 9, 0, 9))
    ids = symbol_frame(6)
    frame = clean_frame(config, ids)
    frame[2:6, 100:200] = WHITE
    alarms, checker = alarms_of(config, [frame], ids)
    assert alarms == [] and checker.symbol_counts[6] == 400


def test_symbol_counter_saturates():
    config = config_for(class_thresholds=(0, 0, 0xFFFF, 0))
    checker = PixelChecker(config)
    alarms = [checker.count_symbol(6) for _ in range(0x10005)]
    assert checker.symbol_counts[6] == 0xFFFF
    assert [a for a in alarms if a] == [Alarm.symbol(6)]
    assert alarms.index(Alarm.symbol(6)) == 0xFFFE


def test_tile_counter_saturates_and_threshold_255():
    config = config_for(tile_threshold=255)
    ids = np.zeros((16, LINE_PIXELS), np.uint8)
    frame = clean_frame(config, ids)
    frame[0:8, 128:160] = WHITE
    frame[0, 128] = frame[7, 159] = 0x000010
    frame[8:16, 64:96] = WHITE
    alarms, checker = alarms_of(config, [frame], ids)
    assert alarms == [Alarm.tile(1, 2)]
    assert checker.tile_counts[2] == 255


def test_tile_counters_clear_each_band():
    config = config_for(frame_lines=24, tile_threshold=4)
    ids = np.zeros((24, LINE_PIXELS), np.uint8)
    frame = clean_frame(config, ids)
    for band, pairs in enumerate((3, 2, 1)):
        for index in range(pairs):
            frame[8 * band + 2 * index, 40:42] = WHITE
    for band, pairs in enumerate((1, 1, 1)):
        frame[8 * band + 3, 300:302] = WHITE
    alarms, _ = alarms_of(config, [frame], ids)
    assert alarms == [Alarm.tile(0, 1), Alarm.tile(1, 1)]
    assert Alarm.tile(1, 1).word() == 0x1021


def test_alarm_words():
    assert Alarm.symbol(63).word() == 0x003F
    assert Alarm.tile(95, 31).word() == 0x1BFF
    assert Alarm.overrun(95).word() == 0x205F
    assert Alarm.sync(model.WATCHDOG_EXPIRED).word() == 0x3002


def test_overrun_band_counts_nothing_and_its_neighbours_match():
    config = config_for(frame_lines=24, tile_threshold=1)
    ids = np.zeros((24, LINE_PIXELS), np.uint8)
    frame = clean_frame(config, ids)
    frame[2, 10:12] = WHITE
    frame[10, 10:12] = WHITE
    frame[15, 500] = WHITE
    frame[16, 500] = WHITE
    frame[20, 10:12] = WHITE
    alarms, _ = alarms_of(config, [frame], ids, [{1}])
    assert alarms == [Alarm.tile(0, 0), Alarm.overrun(1), Alarm.tile(2, 0)]
    alarms, _ = alarms_of(config, [frame], ids, [set()])
    assert alarms == [Alarm.tile(0, 0), Alarm.tile(1, 0), Alarm.tile(2, 15), Alarm.tile(2, 0)]


# display-list banks

def test_commit_and_list_status():
    banks = ListBanks()
    assert banks.current == 0 and banks.list_status() == 0
    words = model.list_words([box_record(1, 0, 10, 0, 7)] * 2)
    for word in words[:-1]:
        assert banks.write(word)
    assert banks.list_status() == 7 << 2
    assert banks.write(words[-1], last=True)
    assert banks.current == 1 and banks.list_status() == 1 | 1 << 12
    assert [r.symbol for r in banks.records(1)] == [1, 1]


def test_overflow_beyond_512_words():
    banks = ListBanks()
    for index in range(600):
        banks.write(index, last=index == 599)
    assert banks.overflow and len(banks.banks[1]) == 512 and banks.commits == 1
    assert banks.list_status() & 0b11 == 0b11
    banks.clear_overflow()
    assert banks.list_status() & 0b10 == 0


def test_peak_list_fits_one_bank():
    records = [box_record(symbol, 16 * symbol, 16 * symbol + 7, 0, 7) for symbol in range(1, SYMBOLS + 1)]
    words = model.list_words(records)
    banks = ListBanks()
    for index, word in enumerate(words):
        banks.write(word, last=index == len(words) - 1)
    assert len(words) == 252 and not banks.overflow
    for head in range(4):
        assert set(np.unique(model.draw_frame(banks.records(1), head, 8))) == set(range(SYMBOLS + 1))


# heads cycle by cycle

def make_head(records, frame_lines=16, watchdog=0, span_width=16, config=None):
    banks = ListBanks()
    config = copy.deepcopy(config or config_for(frame_lines))
    config.watchdog = watchdog
    head = HeadModel(0, banks, config, span_width)
    commit(banks, records)
    head.enable()
    return head, banks


def commit(banks, records):
    words = model.list_words(records)
    for index, word in enumerate(words):
        assert banks.write(word, last=index == len(words) - 1)


def idle(head, cycles):
    alarms = []
    for _ in range(cycles):
        alarms += head.cycle()
    return alarms


def drive(head, frame, lines=None, horizontal_blanking=8, start=0):
    """Drive lines of a frame from line start, with the alarm events of each cycle."""
    alarms = []
    for y in range(start, lines if lines is not None else len(frame)):
        for x in range(LINE_PIXELS):
            alarms += head.cycle(True, int(frame[y][x]), y == 0 and x == 0, x == LINE_PIXELS - 1)
        alarms += idle(head, horizontal_blanking)
    return alarms


NEAR_RIGHT_END = [box_record(3, 900, 940, 0, 15)]


def plain_frame(head, records=NEAR_RIGHT_END, lines=16):
    return clean_frame(head.config, model.draw_frame(records, 0, lines))


def test_band_is_ready_after_two_cycles_a_span():
    records = [box_record(3, 0, 1023, 0, 0)] * 2
    head, _ = make_head(records)
    idle(head, model.SWEEP_CYCLES)
    assert head.state == model.WAITING
    idle(head, 2 * 128 - 1)
    assert 0 not in head.ready
    idle(head, 1)
    assert 0 in head.ready


def test_start_of_frame_before_band_zero_is_ready():
    records = [box_record(3, 0, 1023, 0, 7)]
    head, _ = make_head(records)
    frame = plain_frame(head, records)
    alarms = idle(head, model.SWEEP_CYCLES + 10)
    alarms += drive(head, frame)
    assert alarms == [Alarm.overrun(0)]
    assert head.state == model.IN_FRAME


def test_heavy_band_overruns():
    records = NEAR_RIGHT_END + [box_record(5, 0, 1023, 8, 15)] * 10
    head, _ = make_head(records)
    idle(head, model.SWEEP_CYCLES + 2 * 24)
    frame = plain_frame(head, records)
    frame[2, 700:702] = WHITE
    frame[12, 700:702] = WHITE
    head.config.tile_threshold = 1
    assert drive(head, frame) == [Alarm.tile(0, 21), Alarm.overrun(1)]
    assert 1 in head.overrun and 0 not in head.overrun


def test_clean_frames_raise_nothing():
    case = gen_cases.workload_case(1)
    config = copy.deepcopy(case.configs[2])
    head, _ = make_head(case.records, 24, config=config)
    idle(head, 12000)
    frame = clean_frame(head.config, model.draw_frame(case.records, 0, 24))
    assert drive(head, frame, horizontal_blanking=16) + idle(head, 512) + drive(head, frame) == []


def test_unexpected_start_and_misplaced_end():
    head, _ = make_head(NEAR_RIGHT_END)
    idle(head, 1000)
    frame = plain_frame(head)
    assert drive(head, frame, lines=3) == []
    assert head.cycle(True, frame[3][0], True, False) == [Alarm.sync(model.UNEXPECTED_START)]
    assert head.state == model.SWEEP and not head.holds_bank()

    idle(head, 1000)
    drive(head, frame, lines=1)
    assert head.cycle(True, frame[1][0], False, True) == [Alarm.sync(model.MISPLACED_END)]

    idle(head, 1000)
    drive(head, frame, lines=1)
    for x in range(LINE_PIXELS - 1):
        assert head.cycle(True, frame[1][x], False, False) == []
    assert head.cycle(True, frame[1][1023], False, False) == [Alarm.sync(model.MISPLACED_END)]


def test_pixels_are_ignored_until_a_start_of_frame():
    head, _ = make_head(NEAR_RIGHT_END)
    head.config.tile_threshold = 1
    idle(head, 1000)
    frame = plain_frame(head)
    frame[5, 10:12] = WHITE
    assert drive(head, frame, start=4) == []
    assert head.state == model.WAITING
    assert drive(head, frame) == [Alarm.tile(0, 0)]


def test_pending_events_go_before_a_sync_event():
    head, _ = make_head(NEAR_RIGHT_END)
    head.config.tile_threshold = 1
    idle(head, 1000)
    frame = plain_frame(head)
    drive(head, frame, lines=2)
    for x in range(600):
        rgb = WHITE if x in (300, 301) else frame[2][x]
        assert head.cycle(True, rgb, False, False) == []
    assert head.cycle(True, 0, True, False) == [Alarm.tile(0, 9), Alarm.sync(model.UNEXPECTED_START)]


def test_frame_watchdog():
    head, _ = make_head(NEAR_RIGHT_END, watchdog=3000)
    frame = plain_frame(head)
    alarms = idle(head, 2000) + drive(head, frame, lines=5)
    assert alarms == []

    # 8 cycles of blanking after the last line
    assert idle(head, 2999 - 8) == []
    assert head.cycle() == [Alarm.sync(model.WATCHDOG_EXPIRED)]
    assert head.state == model.SWEEP
    assert idle(head, 6000) == [Alarm.sync(model.WATCHDOG_EXPIRED)] * 2


def test_watchdog_zero_never_expires():
    head, _ = make_head(NEAR_RIGHT_END, watchdog=0)
    assert idle(head, 100000) == []


def test_watchdog_runs_in_vertical_blanking():
    head, _ = make_head(NEAR_RIGHT_END, watchdog=3000)
    idle(head, 1000)
    frame = plain_frame(head)
    assert drive(head, frame) + idle(head, 2990) == []
    assert idle(head, 20) == [Alarm.sync(model.WATCHDOG_EXPIRED)]


def test_disabled_head_ignores_everything():
    head, _ = make_head(NEAR_RIGHT_END, watchdog=100)
    head.disable()
    assert idle(head, 1000) == [] and head.status() == 0


# banks and heads together

def two_lists():
    first = [box_record(3, 0, 40, 0, 15)]
    second = [box_record(4, 500, 540, 0, 15)]
    return first, second


def test_head_that_holds_a_bank_moves_at_its_band_zero_request():
    first, second = two_lists()
    head, banks = make_head(first, 16)
    idle(head, 1000)
    frame = clean_frame(head.config, model.draw_frame(first, 0, 16))
    drive(head, frame, lines=2)
    assert head.holds_bank() and head.status() & 0b111 == 0b111
    commit(banks, second)
    assert banks.link_waiting() and not banks.write(0)

    # band 0 request made when the scan of the last band starts
    drive(head, frame, lines=7, start=2)
    assert banks.link_waiting()
    drive(head, frame, lines=8, start=7)
    assert not banks.link_waiting()
    drive(head, frame, start=8)
    assert head.frame_list(1) == (0, 2)


def test_list_committed_after_band_zero_request_is_used_a_frame_later():
    first, second = two_lists()
    head, banks = make_head(first, 16)
    head.config.tile_threshold = 1
    idle(head, 1000)
    old = clean_frame(head.config, model.draw_frame(first, 0, 16))
    new = clean_frame(head.config, model.draw_frame(second, 0, 16))
    drive(head, old)
    commit(banks, second)

    # frame 1 still shows the first list, frame 2 the second
    assert drive(head, old) == []
    assert drive(head, new) == []
    assert head.frame_list(2)[1] == 2


def test_head_without_bank_moves_at_once():
    first, second = two_lists()
    head, banks = make_head(first, 16)
    idle(head, 600)
    assert head.state == model.WAITING
    commit(banks, second)
    assert not banks.link_waiting()
    assert head.state == model.SWEEP and head.bank == banks.current
    idle(head, 1000)
    frame = clean_frame(head.config, model.draw_frame(second, 0, 16))
    head.config.tile_threshold = 1
    assert drive(head, frame) == []


def test_staged_colors_go_live_with_the_first_frame_of_a_newer_list():
    first, _ = two_lists()
    config = config_for(16, class_thresholds=(1, 1, 1, 1))
    head, banks = make_head(first, 16, config=config)
    idle(head, 1000)
    ids = model.draw_frame(first, 0, 16)
    old = clean_frame(head.config, ids)
    drive(head, old)

    # a new color waits for the next list
    head.write_color(3, 3 << 24 | 0x00FF00)
    assert drive(head, old) == []
    commit(banks, first)
    new = old.copy()
    new[ids == 3] = 0x00FF00
    assert drive(head, old) == []
    assert drive(head, new) == []
    assert head.config.colors[3] == 3 << 24 | 0x00FF00


def test_color_write_goes_live_with_the_next_copy():
    first, _ = two_lists()
    head, banks = make_head(first, 16)
    commit(banks, first)
    head.write_color(3, 0x123456)
    assert head.config.colors[3] != 0x123456
    head.copy_colors(banks.commits)
    assert head.config.colors[3] == 0x123456


# generated files

def test_case_files(tmp_path):
    case = gen_cases.tile_bands_case(1)
    results = gen_cases.write_case(case, tmp_path)
    meta = [int(line, 16) for line in (tmp_path / "meta.hex").read_text().split()]
    assert meta[:4] == [24, 2, 16, 256] and meta[10] == len(case.errors)
    runs = [int(line, 16) for line in (tmp_path / "ids_h0.hex").read_text().split()]
    assert sum(run & 0x7FF for run in runs) == 24 * LINE_PIXELS
    assert [int(line, 16) for line in (tmp_path / "alarms_h3.hex").read_text().split()] == \
        [alarm.word() for alarm in results[3][1]]
    regs = (tmp_path / "regs.hex").read_text().split()
    assert all(len(word) == 11 for word in regs) and len(regs) == meta[5]
    assert gen_cases.run_lengths(np.zeros((1, LINE_PIXELS), np.uint8)) == [1024]


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_cases_match_the_generator(name, tmp_path):
    gen_cases.write_case(gen_cases.CASES[name](1), tmp_path)
    committed = gen_cases.CASES_FOLDER / name
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(path.name for path in committed.iterdir())
    for file_name in written:
        assert (tmp_path / file_name).read_text() == (committed / file_name).read_text(), file_name


@pytest.mark.parametrize("name", ["workload", "band_overrun", "random_errors"])
def test_heads_cycle_by_cycle_agree_with_whole_frames(name):
    case = gen_cases.CASES[name](1)
    expected = gen_cases.expected_results(case)
    banks = ListBanks()
    heads = []
    for index, config in enumerate(case.configs):
        live = copy.deepcopy(config)
        live.colors = [0] * (SYMBOLS + 1)
        head = HeadModel(index, banks, live)
        for symbol in range(1, SYMBOLS + 1):
            head.write_color(symbol, config.colors[symbol])
        heads.append(head)
    commit(banks, case.records)
    for head in heads:
        head.enable()

    frames = []
    for index, (ids, _) in enumerate(expected):
        rgb = clean_frame(case.configs[index], ids)
        per_head = []
        for frame in range(case.frames):
            pixels = rgb.copy()
            for (head, error_frame, y, x), value in case.errors.items():
                if head == index and error_frame == frame:
                    pixels[y, x] = value
            per_head.append(pixels.tolist())
        frames.append(per_head)
    lead, _ = gen_cases.start_window(case, 16)
    alarms = model.run_frames(heads, frames, case.horizontal_blanking, case.vertical_blanking, lead)
    assert alarms == [events for _, events in expected]


def scalar_alarms(config, frames, ids):
    """Symbol and tile alarms pixel by pixel, written apart from the model's own code."""
    def mismatch(rgb, symbol):
        reference = config.background if symbol == 0 else config.colors[symbol] & 0xFFFFFF
        return any(abs((rgb >> shift & 0xFF) - (reference >> shift & 0xFF)) > config.tolerance
                   for shift in (16, 8, 0))

    alarms = []
    for frame in frames:
        lines = len(frame)
        bits = [[mismatch(int(frame[y][x]), int(ids[y][x])) for x in range(LINE_PIXELS)] for y in range(lines)]
        counts = [0] * (SYMBOLS + 1)
        raised = set()
        for y in range(lines):
            if y % BAND_LINES == 0:
                tiles = [0] * 32
                tiles_raised = set()
            for x in range(LINE_PIXELS):
                if not bits[y][x]:
                    continue
                left = x > 0 and bits[y][x - 1]
                right = x < LINE_PIXELS - 1 and bits[y][x + 1]
                above = y > 0 and bits[y - 1][x]
                if not (left or right or above):
                    continue
                symbol = int(ids[y][x])
                if symbol:
                    counts[symbol] = min(counts[symbol] + 1, 0xFFFF)
                    threshold = config.class_thresholds[config.colors[symbol] >> 24 & 3]
                    if threshold and counts[symbol] == threshold and symbol not in raised:
                        raised.add(symbol)
                        alarms.append(Alarm.symbol(symbol))
                else:
                    column = x // 32
                    tiles[column] = min(tiles[column] + 1, 0xFF)
                    if config.tile_threshold and tiles[column] == config.tile_threshold \
                            and column not in tiles_raised:
                        tiles_raised.add(column)
                        alarms.append(Alarm.tile(y // BAND_LINES, column))
    return alarms


@pytest.mark.parametrize("name", ["workload", "random_errors", "tile_bands", "span_clip"])
def test_alarms_agree_with_a_scalar_check(name):
    case = gen_cases.CASES[name](1)
    for head, (ids, expected) in enumerate(gen_cases.expected_results(case)):
        frames = []
        for frame in range(case.frames):
            rgb = clean_frame(case.configs[head], ids)
            for (error_head, error_frame, y, x), value in case.errors.items():
                if error_head == head and error_frame == frame:
                    rgb[y, x] = value
            frames.append(rgb.tolist())
        assert scalar_alarms(case.configs[head], frames, ids.tolist()) == expected
