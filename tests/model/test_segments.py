# Inner-station segments and check

import numpy as np
import pytest

from handmade import field_muon, make_tables, present
from model import batch, field, readout, segments, trigger
import spec_rules as rules

WIRE, STRIP = 20.3, 10.5
WINDOW = (20, 24, -1, 2)
EDGE_CASES = [
    ("position low", 20, 0, True), ("below position low", 19, 0, False),
    ("position high", 24, 0, True), ("above position high", 25, 0, False),
    ("angle low", 22, -1, True), ("below angle low", 22, -2, False),
    ("angle high", 22, 2, True), ("above angle high", 22, 3, False),
    ("both low corners", 20, -1, True), ("both high corners", 24, 2, True),
]


@pytest.fixture(scope="module")
def segment_table(request, generated_tables):
    from conftest import Progress
    report = Progress(request.config, "segments")
    # Take a quarter of the calibration sample to keep the suite short
    report("generating the segment window tables from 100,000 muons")
    table = segments.generate(generated_tables, muons=100_000)
    report("segment window tables generated")
    return table


def one_muon(generated_tables):
    hits = field_muon(1, WIRE, STRIP)
    result = trigger.process_crossing(hits, generated_tables)
    tracks = [(m, track) for m, track in enumerate(result.wire_filtered) if track.valid]
    assert len(tracks) == 1 and result.candidates[0].threshold > segments.FALLBACK, result.candidates
    return hits, tracks[0], result.candidates[0].threshold


def table_with(matcher, track, entry, bank=0):
    table = [[segments.EMPTY] * segments.TABLE_WORDS for _ in range(segments.MERGE_UNITS)]
    table[matcher // 4][segments.table_address(bank, track.point, track.angle)] = entry
    return table


def best_code(result):
    return max(candidate.threshold for candidate in result.candidates)


# segment word and window entry

def test_segment_word_layout():
    assert segments.segment_word(0, 0) == 0x200
    assert segments.segment_word(63, 3) == 0x3FB
    assert segments.segment_word(5, -4) == 0x200 | (5 << 3) | 0b100
    for position in range(64):
        for angle in range(-4, 4):
            assert segments.unpack_segment(segments.segment_word(position, angle)) == (1, position, angle)
    for position, angle in ((64, 0), (-1, 0), (0, 4), (0, -5)):
        with pytest.raises(ValueError):
            segments.segment_word(position, angle)


def test_all_zero_and_invalid_words_are_no_segment():
    every = segments.window_entry(0, 63, -4, 3)
    assert not segments.confirms(every, 0)
    for data in (1, 0x1FF, 0x0F8, 0x007):
        assert not segments.confirms(every, data), hex(data)
    assert segments.confirms(every, segments.segment_word(0, 0))


def test_window_entry_layout_and_empty_entry():
    assert segments.window_entry(20, 24, -1, 2) == (20 << 12) | (24 << 6) | (0b111 << 3) | 0b010
    assert segments.unpack_entry(segments.window_entry(63, 0, 3, -4)) == (63, 0, 3, -4)
    assert segments.EMPTY == 0x3F01C
    for position in range(64):
        for angle in range(-4, 4):
            assert not segments.confirms(segments.EMPTY, segments.segment_word(position, angle))


@pytest.mark.parametrize("name, position, angle, inside", EDGE_CASES, ids=[case[0] for case in EDGE_CASES])
def test_window_edges_are_inclusive(name, position, angle, inside):
    assert segments.confirms(segments.window_entry(*WINDOW), segments.segment_word(position, angle)) == inside


def test_control_register_layout():
    assert segments.Control.unpack(0x361) == segments.Control(1, 6, (1, 1))
    assert segments.Control.unpack(0x0A0) == segments.Control(0, 10, (0, 0))
    assert segments.checking().pack() == 0x301 and segments.checking(6).pack() == 0x361


def test_check_is_off_at_configuration(generated_tables):
    # The segment tables hold nothing defined until the host loads them, so the check starts off
    assert segments.Control().pack() == segments.CONFIGURATION == 0x300
    assert segments.FALLBACK == 0
    hits, (matcher, track), code = one_muon(generated_tables)
    golden = trigger.process_crossing(hits, generated_tables)
    zeros = [[0] * segments.TABLE_WORDS for _ in range(segments.MERGE_UNITS)]
    inner = segments.Inner(zeros, (0, 0), 0, segments.Control())
    result = trigger.process_crossing(hits, generated_tables, inner=inner)
    assert result.payload == golden.payload and not result.check.active


# check on a whole crossing

@pytest.mark.parametrize("name, position, angle, inside", EDGE_CASES, ids=[case[0] for case in EDGE_CASES])
def test_window_edges_keep_or_drop_the_threshold(generated_tables, name, position, angle, inside):
    hits, (matcher, track), code = one_muon(generated_tables)
    inner = segments.Inner(table_with(matcher, track, segments.window_entry(*WINDOW)),
                           (segments.segment_word(position, angle), 0))
    result = trigger.process_crossing(hits, generated_tables, inner=inner)
    assert best_code(result) == (code if inside else segments.FALLBACK)
    assert (result.check.kept, result.check.dropped) == ((1, 0) if inside else (0, 1))


def test_unconfirmed_track_gives_no_candidate_at_the_default_fallback(generated_tables):
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW))
    control = segments.Control(1, segments.FALLBACK, (1, 1))
    for words, expected in (((0, 0), 0), ((segments.segment_word(40, 0), 0), 0), ((segments.segment_word(22, 0), 0), code)):
        result = trigger.process_crossing(hits, generated_tables, inner=segments.Inner(table, words, 0, control))
        assert best_code(result) == expected, words
        assert (result.payload >> 28) & 0x3 == 0b10


def test_no_segment_drops_every_checked_code(generated_tables):
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(0, 63, -4, 3))
    for fallback in (0, 3, segments.FALLBACK, 14):
        control = segments.Control(1, fallback, (1, 1))
        result = trigger.process_crossing(hits, generated_tables, inner=segments.Inner(table, (0, 0), 0, control))
        assert best_code(result) == min(code, fallback)
        assert result.partners[matcher][0].threshold == min(code, fallback)


@pytest.mark.parametrize("lanes", [(0, 1), (1, 0)])
def test_two_segments_one_inside_one_outside(generated_tables, lanes):
    hits, (matcher, track), code = one_muon(generated_tables)
    words = [segments.segment_word(22, 0), segments.segment_word(40, 0)]
    inner = segments.Inner(table_with(matcher, track, segments.window_entry(*WINDOW)), tuple(words[i] for i in lanes))
    assert best_code(trigger.process_crossing(hits, generated_tables, inner=inner)) == code
    outside = segments.Inner(inner.table, (words[1], segments.segment_word(22, 3)))
    assert best_code(trigger.process_crossing(hits, generated_tables, inner=outside)) == segments.FALLBACK


def test_zero_word_from_a_failed_frame_never_confirms(generated_tables):
    # A window that holds position 0 and angle 0 sees the all-zero word of a frame that failed parity
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(0, 0, 0, 0))
    assert best_code(trigger.process_crossing(hits, generated_tables, inner=segments.Inner(table, (0, 0)))) == segments.FALLBACK
    valid = segments.Inner(table, (segments.segment_word(0, 0), 0))
    assert best_code(trigger.process_crossing(hits, generated_tables, inner=valid)) == code


def test_bank_bit_selects_the_segment_table(generated_tables):
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW), bank=1)
    inner = segments.Inner(table, (segments.segment_word(22, 0), 0))
    assert best_code(trigger.process_crossing(hits, generated_tables, bank=0, inner=inner)) == segments.FALLBACK
    assert best_code(trigger.process_crossing(hits, generated_tables, bank=1, inner=inner)) == code


def test_masked_lane_under_each_setting(generated_tables):
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW))
    inside = segments.segment_word(22, 0)
    cases = [
        # lane 0 masked, its setting, lane 1 masked, its setting, segments on lanes 0 and 1, expected code
        ((1, 0), (1, 1), (inside, 0), code, False),
        ((1, 0), (0, 1), (inside, 0), segments.FALLBACK, True),
        ((1, 0), (0, 1), (0, inside), code, True),
        ((0, 1), (1, 0), (0, inside), segments.FALLBACK, True),
        ((0, 1), (1, 0), (inside, 0), code, True),
        ((0, 1), (0, 1), (0, 0), code, False),
        ((1, 1), (0, 0), (inside, inside), segments.FALLBACK, True),
        ((1, 1), (0, 1), (inside, inside), code, False),
    ]
    for (masked0, masked1), (off0, off1), words, expected, active in cases:
        control = segments.Control(1, segments.FALLBACK, (off0, off1))
        inner = segments.Inner(table, words, masked0 | (masked1 << 1), control)
        result = trigger.process_crossing(hits, generated_tables, inner=inner)
        assert (best_code(result), result.check.active) == (expected, active), (masked0, masked1, off0, off1, words)
        assert (result.payload >> 28) & 0x3 == 0b01


def test_checked_bit_needs_the_check_and_both_segment_lanes(generated_tables):
    # P[29] is 1 only when the check ran with both lanes, so a golden fallback (0) reads as unchecked
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW))
    words = (segments.segment_word(22, 0), segments.segment_word(22, 0))
    for enabled in (0, 1):
        for off in ((0, 0), (1, 1)):
            for lane_mask in range(4):
                control = segments.Control(enabled, 3, off)
                result = trigger.process_crossing(hits, generated_tables,
                                                  inner=segments.Inner(table, words, lane_mask, control))
                checked = enabled == 1 and lane_mask == 0
                assert (result.payload >> 29) & 1 == checked, (enabled, off, lane_mask)
                assert (result.payload >> 28) & 1 == (lane_mask != 0)
    assert (trigger.process_crossing(hits, generated_tables).payload >> 28) & 0x3 == 0


def test_failed_frame_masks_its_lane_for_the_crossing(generated_tables):
    # The segment of the failed frame is lost, so the crossing must be marked like a masked lane
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW))
    words = (segments.segment_word(22, 0), 0)
    for off, expected, active in (((1, 1), code, False), ((0, 1), 0, True)):
        inner = segments.Inner(table, words, 0, segments.Control(1, 0, off), frame_errors=0b01)
        result = trigger.process_crossing(hits, generated_tables, inner=inner)
        assert (best_code(result), result.check.active, result.check.lane_mask) == (expected, active, 0b01), off
        assert (result.payload >> 28) & 0x3 == 0b01 and result.check.segments[0] == 0
        event = readout.field_event(result, result, result, crossing_numbers=[1, 2, 3])
        assert readout.parse_field(event)["blocks"][1]["segment_mask"] == 0b01


def test_check_off_gives_the_golden_result_but_for_the_mask_bit(generated_tables):
    hits, (matcher, track), code = one_muon(generated_tables)
    golden = trigger.process_crossing(hits, generated_tables)
    table = table_with(matcher, track, segments.EMPTY)
    for lane_mask in range(4):
        inner = segments.Inner(table, (0, 0), lane_mask, segments.Control(0, 0, (0, 0)))
        result = trigger.process_crossing(hits, generated_tables, inner=inner)
        assert result.payload == golden.payload | ((1 if lane_mask else 0) << 28)
        assert not result.check.active and (result.check.kept, result.check.dropped) == (0, 0)


def test_strip_exclusion_cannot_send_an_unchecked_partner(generated_tables):
    # Track B has partner 1 on A's strip track at code 10 and partner 2 on its own at code 5. The
    # exclusion sends partner 2 as candidate 2, so a failed check must have limited it too.
    hits = field_muon(1, 10.5, 6.5) | field_muon(-1, 45.5, 26.5)
    result = trigger.process_crossing(hits, generated_tables)
    wire = sorted(((m, t) for m, t in enumerate(result.wire_filtered) if t.valid), key=lambda item: item[1].point)
    slots = sorted((t for t in result.slots if t.valid), key=lambda t: t.point)
    assert len(wire) == 2 and len(slots) == 2
    (matcher_a, track_a), (matcher_b, track_b) = wire
    window = [[0] * 4096 for _ in range(16)]
    for (matcher, track), strip_track, code in (((matcher_a, track_a), slots[0], 12), ((matcher_b, track_b), slots[0], 10),
                                                ((matcher_b, track_b), slots[1], 5)):
        address = rules.window_address(0, int(strip_track.point >= 16), rules.signed(track.angle, 6),
                                       rules.signed(strip_track.angle, 4))
        window[matcher][address] = code
    tables = make_tables(generated_tables.wire, generated_tables.strip, window)
    assert [c.threshold for c in present(trigger.process_crossing(hits, tables))] == [12, 5]

    # confirm A only
    table = table_with(matcher_a, track_a, segments.window_entry(0, 63, -4, 3))
    table[matcher_b // 4][segments.table_address(0, track_b.point, track_b.angle)] = segments.window_entry(40, 41, 0, 0)
    lanes = (segments.segment_word(track_a.point, 0), 0)
    for fallback, expected in ((3, [12, 3]), (6, [12, 5]), (0, [12])):
        inner = segments.Inner(table, lanes, 0, segments.Control(1, fallback, (1, 1)))
        found = present(trigger.process_crossing(hits, tables, inner=inner))
        assert [c.threshold for c in found] == expected, fallback
        if len(found) == 2:
            assert found[1].region & 7 == slots[1].point >> 2

    # confirm B too
    lanes = (segments.segment_word(track_a.point, 0), segments.segment_word(40, 0))
    inner = segments.Inner(table, lanes, 0, segments.Control(1, 3, (1, 1)))
    assert [c.threshold for c in present(trigger.process_crossing(hits, tables, inner=inner))] == [12, 5]


def test_partner_order_follows_the_limited_codes(generated_tables):
    hits = field_muon(1, 10.5, 6.5) | field_muon(-1, 45.5, 26.5)
    result = trigger.process_crossing(hits, generated_tables)
    (matcher, track) = [(m, t) for m, t in enumerate(result.wire_filtered) if t.valid][0]
    slots = [t for t in result.slots if t.valid]
    window = [[0] * 4096 for _ in range(16)]
    for slot, code in zip(slots, (5, 11)):
        window[matcher][rules.window_address(0, int(slot.point >= 16), rules.signed(track.angle, 6),
                                             rules.signed(slot.angle, 4))] = code
    tables = make_tables(generated_tables.wire, generated_tables.strip, window)
    assert trigger.process_crossing(hits, tables).partners[matcher][0].slot == 1
    inner = segments.Inner(table_with(matcher, track, segments.EMPTY), (0, 0), 0, segments.Control(1, 5, (1, 1)))
    partners = trigger.process_crossing(hits, tables, inner=inner).partners[matcher]
    assert [(p.threshold, p.slot) for p in partners] == [(5, 0), (5, 1)]


# generated table, batch model and readout

def test_sender_sends_at_most_two_segments():
    rng = np.random.default_rng(3)
    muon = segments.segment_word(30, 1)
    quiet = segments.send(rng, np.full((500, 1), muon), 0.0)
    valid = (quiet >> 9) & 1
    assert quiet.shape == (500, 2) and np.all(valid.sum(axis=1) == 1) and np.all(quiet[valid == 1] == muon)
    busy = segments.send(rng, np.full((2000, 1), muon), 5.0)
    assert np.all((busy >> 9).sum(axis=1) >= 1) and (busy >> 9).all(axis=1).mean() > 0.98
    kept = (busy == muon).any(axis=1).mean()
    assert 0.2 < kept < 0.5, kept


def test_sender_numbers_the_words_without_a_segment():
    rng = np.random.default_rng(4)
    numbers = np.array([0, 1, 511, 512, 3563, 3564, 7000])
    words = segments.send(rng, np.zeros((len(numbers), 0), dtype=np.int64), 0.0, numbers)
    expected = [0, 1, 511, 0, 3563 & 0x1FF, 0, (7000 - 3564) & 0x1FF]
    assert words[:, 0].tolist() == expected and words[:, 1].tolist() == expected
    for word, number in zip(words[:, 0], numbers):
        assert not segments.numbering_error(int(word), int(number))


def test_slipped_segment_lane_is_masked_and_reported(generated_tables):
    # A word of crossing n + 12 read as crossing n must mask its lane, and nothing is compared while
    # the counter is not synchronized or the frame failed
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW))
    for number in (0, 100, 3555, 3563):
        slipped = segments.idle_word(number + 12)
        inner = segments.Inner(table, (slipped, segments.segment_word(22, 0)), 0, segments.checking(), 0, number)
        result = trigger.process_crossing(hits, generated_tables, inner=inner)
        assert result.check.numbering_errors == 0b01 and result.check.lane_mask == 0b01
        assert not result.check.active and best_code(result) == code
        assert (result.payload >> 28) & 0x3 == 0b01
        idle = segments.idle_word(number)
        same = segments.Inner(table, (idle, idle), 0, segments.checking(), 0, number)
        assert trigger.process_crossing(hits, generated_tables, inner=same).check.numbering_errors == 0
    for frame_errors, number in ((0, -1), (0b01, 100)):
        inner = segments.Inner(table, (segments.idle_word(112), segments.idle_word(100)), 0, segments.checking(),
                               frame_errors, number)
        assert trigger.process_crossing(hits, generated_tables, inner=inner).check.numbering_errors == 0
    assert not segments.numbering_error(segments.segment_word(22, 0), 100)


def test_every_slipped_arrival_fails_the_numbering_compare():
    # Run arrivals from -96 to +143 bit periods after R through the read rules of the segment lanes.
    # The lane writes crossing n + 12 j into its entry from 12 to 30 bit periods after its frame starts
    # at a + 144 j, and reads crossing n at 12 k + D with D from 45 to 56.
    for arrival in range(-96, 144):
        d = (arrival + 36) % 144 - 36
        accepted = -24 <= d <= 107
        if not accepted:
            assert -36 <= d <= -25 or 108 <= d <= 119
            continue
        k = max(0, -(-(d - 11) // 12))
        for hit_read in (45, 56):
            read = 12 * k + hit_read
            slip = (read - arrival - 30) // 144
            assert read < arrival + 144 * (slip + 1) + 12, (arrival, hit_read)
            assert (slip == 0) == (-24 <= arrival <= 107), (arrival, hit_read, slip)
            if slip:
                assert all(segments.numbering_error(segments.idle_word(number + 12 * slip), number)
                           for number in range(segments.ORBIT))


def test_clock_lost_or_cut_crossing_reads_as_unchecked(generated_tables):
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW))
    inner = segments.Inner(table, (0x2B0, 0), 0, segments.checking())
    lost = trigger.process_crossing(hits, generated_tables, clock_lost=1, inner=inner)
    assert not lost.check.active and lost.check.lane_mask == 0b11 and lost.check.segments == [0, 0]
    assert (lost.payload >> 26) & 0xF == 0b0101 and lost.payload & 0x3FFFFFF == 0
    good = trigger.process_crossing(hits, generated_tables, inner=inner)
    assert good.check.active and best_code(good) == code

    event = readout.field_event(lost, good, good, crossing_numbers=[4, 5, 6], cut=[0, 0, 1])
    blocks = readout.parse_field(event)["blocks"]
    for block in (blocks[0], blocks[2]):
        assert (block["segments"], block["segment_mask"], block["check_active"]) == ((0, 0), 0b11, 0)
        assert block["candidates"] == (0, 0)
    assert (blocks[1]["segments"], blocks[1]["segment_mask"], blocks[1]["check_active"]) == ((0x2B0, 0), 0, 1)
    assert blocks[1]["candidates"][0] & 0xF == code


def test_generated_table_format(segment_table, tmp_path):
    assert segment_table.shape == (segments.MERGE_UNITS, segments.TABLE_WORDS)
    assert np.array_equal(segment_table[:, :1024], segment_table[:, 1024:])
    low, high, angle_low, angle_high = [np.vectorize(lambda e, i=i: segments.unpack_entry(int(e))[i])(segment_table)
                                        for i in range(4)]
    reached = segment_table != segments.EMPTY
    assert 1000 < reached.sum() // 2 < 4096
    assert np.all(low[reached] <= high[reached]) and np.all(angle_low[reached] <= angle_high[reached])

    segments.write(segment_table, tmp_path)
    assert sorted(path.name for path in tmp_path.iterdir()) == [f"segment_{q}.hex" for q in range(4)]
    assert segments.check(tmp_path, segment_table) == []
    lines = (tmp_path / "segment_2.hex").read_text().splitlines()
    assert len(lines) == 2048 and all(len(line) == 5 for line in lines)
    lines[100] = f"{int(lines[100], 16) ^ 1:05x}"
    (tmp_path / "segment_2.hex").write_text("\n".join(lines) + "\n")
    assert len(segments.check(tmp_path, segment_table)) == 1
    (tmp_path / "segment_3.hex").unlink()
    assert segments.check(tmp_path, segment_table)


def test_muons_confirm_their_own_tracks(generated_tables, segment_table):
    rng = np.random.default_rng(5)
    charge, pt, wire, strip = field.sample_muons(rng, 3000, 25.0, rng.uniform(2, 62, 3000), rng.uniform(1, 31, 3000))
    bits = field.muon_bits_batch(rng, charge, pt, wire, strip)
    words = segments.muon_segments(rng, charge, pt, wire, strip, efficiency=False)
    lanes = np.stack([words, np.zeros_like(words)], axis=1)
    result = batch.process(bits, generated_tables, inner=segments.BatchInner(segment_table, lanes, np.zeros(3000, dtype=np.int64)))
    tracked = result["confirmed"].any(axis=1) | ~((batch.front(bits, generated_tables)["wire_filtered"]["valid"] > 0).any(axis=1))
    assert tracked.mean() > 0.98


def test_batch_check_matches_the_scalar_check(generated_tables, segment_table):
    from model import physics
    assert physics.inner_cross_check(generated_tables, segment_table, 60) == 0


def test_field_event_carries_the_segments(generated_tables):
    hits, (matcher, track), code = one_muon(generated_tables)
    table = table_with(matcher, track, segments.window_entry(*WINDOW))
    words = [(segments.segment_word(22, 1), 0), (0, segments.segment_word(63, -4)), (segments.segment_word(5, 3), 0x3FF)]
    masks = [0, 2, 1]
    results = [trigger.process_crossing(hits, generated_tables, inner=segments.Inner(table, w, m))
               for w, m in zip(words, masks)]
    event = readout.field_event(*results, crossing_numbers=[9, 10, 11], event_number=7)
    assert len(event) == 44 and event[0] >> 24 == 2 and event[0] & 0xFFFF == 44
    parsed = readout.parse_field(event)
    for block, lanes, mask in zip(parsed["blocks"], words, masks):
        expected = tuple(0 if (mask >> lane) & 1 else lanes[lane] for lane in range(2))
        assert block["segments"] == expected and block["segment_mask"] == mask
        assert block["check_active"] == (0 if mask else 1)
    assert event[42] == words[0][0] << 20 and event[43] == 0x3FF

    # every block keeps the golden candidates, confirmed or with the check off
    golden = readout.parse(readout.event(*[trigger.process_crossing(hits, generated_tables)] * 3,
                                         crossing_numbers=[9, 10, 11], event_number=7))
    assert [block["candidates"] for block in golden["blocks"]] == [block["candidates"] for block in parsed["blocks"]]
    assert golden["blocks"][0]["candidates"][0] & 0xF == code
