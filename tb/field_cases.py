# Cases of the field image

import hashlib
import pathlib

import numpy as np

from model import field
from model import lanes
from model import segments
from model import trigger

import board_cases
import cases
import readout_check
import stimulus as st
from stimulus import BIT_PS, Outcome

INNER_CONTROL = 0x0090
SEGMENT_STATUS = 0x0091
SEGMENT_FORCE_MASK = 0x0092
SEGMENT_COUNT = 0x0093
CHECK_KEPT = 0x0095
CHECK_DROPPED = 0x0096
SEGMENT_ARRIVAL = 0x0097
SEGMENT_ERRORS = 0x0099

CONFIGURATION = segments.CONFIGURATION
CHECKING = segments.checking().pack()
# A table word takes about 7 crossings through the request engine
WORD_CROSSINGS = 8
LOAD_MARGIN = 2000
SWITCH_MARGIN = 200
BODY_GAP = 40
# A gap holds about ten register reads of 1.6 us each and a readout packet or two ahead of them
READ_GAP = 1200
COUNTERS = (SEGMENT_COUNT, SEGMENT_COUNT + 1, CHECK_KEPT, CHECK_DROPPED)


def image_of(name, default):
    if name in IMAGES:
        return IMAGES[name]
    return "field" if name in CASES else default


# segment window tables

SEGMENT_TABLES = {}


def segment_tables(context):
    # Generate the tables once per model and keep them beside the other tables
    if "table" in SEGMENT_TABLES:
        return SEGMENT_TABLES["table"]
    folder = pathlib.Path(context.folder)
    digest = hashlib.sha256()
    for path in sorted(pathlib.Path(segments.__file__).parent.glob("*.py")):
        digest.update(path.read_bytes())
    stamp = folder / "segment.sha256"
    if stamp.exists() and stamp.read_text() == digest.hexdigest():
        table = segments.read(folder)
    else:
        print("generating the segment window tables with the model", flush=True)
        table = segments.generate(context.tables)
        segments.write(table, folder)
        stamp.write_text(digest.hexdigest())
    SEGMENT_TABLES["table"] = table
    return table


def undefined_bank(table, bank):
    # The model cannot know what an EBR holds before it is written, so a bank not yet loaded reads as
    # windows that confirm nothing. Every case keeps the check off until it has loaded the bank.
    result = np.array(table, dtype=np.int64)
    result[:, bank * segments.BANK_WORDS:(bank + 1) * segments.BANK_WORDS] = segments.EMPTY
    return result


def segment_words(table, bank):
    return {("segment", unit, address): int(table[unit][bank * segments.BANK_WORDS + address])
            for unit in range(segments.MERGE_UNITS) for address in range(segments.BANK_WORDS)}


# muons with their segments

def muon_segment(traffic, wire=None, strip=None, pt=None, charge=None):
    # Hits of one muon and the word of its own segment, 0 when the station misses it
    rng = traffic.rng
    charge = charge if charge is not None else rng.choice((-1, 1))
    pt = pt if pt is not None else rng.choice((6.0, 10.0, 20.0, 40.0))
    wire = wire if wire is not None else rng.uniform(0, field.WIRE_POINTS)
    strip = strip if strip is not None else rng.uniform(0, field.STRIP_POINTS)
    hits = field.muon_hits(field.Muon(charge, pt, wire, strip), traffic.numpy)
    word = segments.muon_segments(traffic.numpy, np.array([charge]), np.array([pt]), np.array([wire]),
                                  np.array([strip]))[0]
    return hits, int(word)


def single_track(tables, segment_table, hits, bank=1):
    # The one wire track of a crossing that gives a candidate, with its segment window entry
    outcome = trigger.process_crossing(hits, tables, bank)
    tracks = [m for m in range(16) if outcome.wire_filtered[m].valid]
    if len(tracks) != 1 or not outcome.candidates[0].threshold or outcome.candidates[1].threshold:
        return None
    m = tracks[0]
    track = outcome.wire_filtered[m]
    entry = int(segment_table[m // 4][segments.table_address(bank, track.point, track.angle)])
    low, high, angle_low, angle_high = segments.unpack_entry(entry)
    if low > high or angle_low > angle_high:
        return None
    return {"m": m, "track": track, "entry": entry, "window": (low, high, angle_low, angle_high),
            "threshold": outcome.candidates[0].threshold}


def inside(rng, window):
    low, high, angle_low, angle_high = window
    return segments.segment_word(rng.randint(low, high), rng.randint(angle_low, angle_high))


def outside(rng, window):
    # A word that misses the window in position, in angle or in both
    low, high, angle_low, angle_high = window
    while True:
        position = rng.randrange(segments.POSITIONS)
        angle = rng.randint(segments.ANGLE_LOW, segments.ANGLE_HIGH)
        if not (low <= position <= high and angle_low <= angle <= angle_high):
            return segments.segment_word(position, angle)


# scenario of the field image

class Field:
    """A field-image scenario: bring-up, segment table load and commit, then the checked body."""

    def __init__(self, context, name, body, control=CHECKING, segment_offsets=None, latency=board_cases.LATENCY,
                 status=(0x3F, 0x0C), segment_mask=0, offsets=None, place=board_cases.place_command_lane):
        if context.kind != "top":
            raise RuntimeError(f"{name} needs the field image of sl_top")
        self.context = context
        self.table = segment_tables(context)
        result = cases.scenario(context, name, 0, offsets=offsets)
        result.field = True
        self.result = result
        self.rng = result.traffic.rng
        self.traffic = result.traffic
        settle = result.settle

        # lanes: a reference on a whole bit with a single decode crossing for commands, segment lanes placed
        # in bit periods from it
        reference, _ = place(result)
        result.reference_lane = reference
        self.reference = reference
        self.segment_d = list(segment_offsets) if segment_offsets is not None else [self.rng.randint(-20, 100)
                                                                                   for _ in range(2)]
        for lane, d in enumerate(self.segment_d):
            result.offsets_ps[st.RESERVED_BASE + lane] = result.offsets_ps[reference] + d * BIT_PS

        # readout and crossing-counter reset, so that the segment lanes' numbers are compared
        self.ready = board_cases.with_readout(result, settle + 10, latency)
        reset_index = self.ready
        offsets = readout_check.command_offsets(result)
        if len(offsets) != 1:
            raise RuntimeError(f"the command lane decodes at {offsets}, one crossing is needed")
        self.zero = reset_index + offsets[0]
        result.sender_eras = [(self.zero, self.zero)]
        result.counter_eras = [(self.zero, self.zero)]

        # load the shadow bank with the segment windows, commit it and turn the check on
        result.tables["segment"] = undefined_bank(self.table, 0)
        words = segment_words(self.table, 1)
        result.files["segments.txt"] = st.block_file(words)
        self.load = settle + 20
        self.start = self.load + len(words) * WORD_CROSSINGS + LOAD_MARGIN
        self.control = control
        self.status = status
        result.default = Outcome(bank=1, control=control, segment_mask=segment_mask)
        # The readout set-up before them takes longer than the 10 crossings to these steps, so they follow it
        result.events += [f"after {settle + 12}", "note segment lanes", f"poll {SEGMENT_STATUS:04x} {status[0]:08x} {status[1]:08x} 2000",
                          f"check 0001 ffff0001 02010001",
                          f"after {self.load}", "note loading the segment windows into bank 1",
                          "check 0020 00000003 00000000", "load segments.txt 0", "commit 1 00000003",
                          f"write {INNER_CONTROL:04x} {control:08x}", f"check {INNER_CONTROL:04x} 000003f1 {control:08x}"]
        result.hits = result.hits[:self.load] + [0] * (self.start - self.load)
        result.set_range(0, self.load - 1, st.CHECK_IGNORED)
        result.set_range(self.load, self.start - 1, st.CHECK_BANK_SWITCH,
                         normal=Outcome(bank=0, control=CONFIGURATION, segment_mask=segment_mask),
                         alternative=Outcome(bank=1, control=control, segment_mask=segment_mask))
        result.plusargs.append("+expect_alternative")
        result.notes.append(f"segment lanes {self.segment_d[0]:+d} and {self.segment_d[1]:+d} bits from reference "
                            f"lane {reference}, crossing number 0 at index {self.zero}, {len(words)} segment window "
                            f"words loaded from index {self.load}, body from index {self.start}")
        self.body = body

    def append(self, hits, words=(0, 0), outcome=None, mode=st.CHECK_EXACT, alternative=None):
        result = self.result
        index = len(result.hits)
        result.hits.append(hits)
        if any(words):
            result.segments[index] = tuple(words)
        if outcome is not None:
            result.normal[index] = outcome
        if mode != st.CHECK_EXACT:
            result.modes[index] = mode
        if alternative is not None:
            result.alternative[index] = alternative
        return index

    def freeze(self):
        # Give every crossing so far the outcome it has now, before the default outcome changes
        result = self.result
        for index in range(len(result.hits)):
            result.normal.setdefault(index, result.default)

    def quiet(self, count):
        for _ in range(count):
            self.append(0)

    def model(self, index, outcome=None):
        result = self.result
        outcome = outcome or result.outcome(index)
        inner = st.field_inputs(result, index, outcome)
        return trigger.process_crossing(result.hits[index], result.tables[outcome.tables], outcome.bank,
                                        lane_mask=outcome.lane_mask, index=result.number(index) % 12, inner=inner)

    def counts(self, first, last):
        # Segments and checked tracks that the counters must show over a range of crossings
        kept = dropped = 0
        seen = [0, 0]
        for index in range(first, last):
            outcome = self.result.outcome(index)
            check = self.model(index, outcome).check
            kept += check.kept
            dropped += check.dropped
            for lane in range(2):
                seen[lane] += (check.segments[lane] >> 9) & 1
        return kept, dropped, seen

    def finish(self, read_counters=True, tail=1200, events=8, count_from=None, accept_from=None):
        result = self.result
        end = len(result.hits)
        count_from = self.start if count_from is None else count_from
        self.accept_body(events, count_from if accept_from is None else accept_from)
        if read_counters:
            kept, dropped, seen = self.counts(count_from, end)
            result.events += [f"after {end + 60}", "note reading the counters of the check",
                              f"check {SEGMENT_COUNT:04x} ffffffff {seen[0]:08x}",
                              f"check {SEGMENT_COUNT + 1:04x} ffffffff {seen[1]:08x}",
                              f"check {CHECK_KEPT:04x} ffffffff {kept:08x}",
                              f"check {CHECK_DROPPED:04x} ffffffff {dropped:08x}",
                              f"check {SEGMENT_STATUS:04x} {self.status[0]:08x} {self.status[1]:08x}"]
            result.notes.append(f"segments {seen[0]} and {seen[1]}, tracks kept {kept} and dropped {dropped} "
                                f"from index {count_from} to {end}")
        self.quiet(tail)
        return result


    def accept_body(self, count, first):
        # Accepts that read body crossings with hits or segments in exact frames, at least 4 crossings apart
        result = self.result
        delay = readout_check.command_offsets(result)[0]
        chosen = sorted(index for index in range(first + 1, len(result.hits) - 1)
                        if (index in result.segments or result.hits[index])
                        and all(result.modes.get(other, st.CHECK_EXACT) == st.CHECK_EXACT
                                for other in (index - 1, index, index + 1)))
        picked = []
        for index in chosen[::max(1, len(chosen) // count)] if chosen and count else []:
            accept = index - delay + result.accept_latency
            if len(picked) < count and (not picked or accept >= picked[-1] + 4):
                picked.append(accept)
        if picked:
            board_cases.accept_at(result, picked)
            result.minimum_events = len(picked)
        result.notes.append(f"{len(picked)} accepts of body crossings")


RENDERER = st.Renderer("top")


def candidates_with(result, index, **changes):
    # The two candidates of a crossing, with some inputs of its outcome changed
    outcome = st.Outcome(**{**vars(result.outcome(index)), **changes})
    first, second, _, _ = lanes.decode_output(RENDERER.frames(result, index, outcome))
    return first, second


# cases

def single_segments(context, name, place, count):
    # Single muons, each with one segment that place() puts against its track's window
    setup = Field(context, name, count)
    rng = setup.rng
    base = context.tables
    chosen = 0
    changed = 0
    tries = 0
    while chosen < count:
        tries += 1
        if tries > 50 * count:
            raise RuntimeError(f"only {chosen} single-track muons found")
        hits, own = muon_segment(setup.traffic, pt=rng.choice((6.0, 10.0, 20.0, 40.0)))
        found = single_track(base, setup.table, hits)
        if found is None:
            continue
        word = place(rng, found["window"])
        lane = rng.randrange(2)
        words = (word, 0) if lane == 0 else (0, word)
        index = setup.append(hits, words)
        chosen += 1
        changed += candidates_with(setup.result, index) != candidates_with(setup.result, index, control=CONFIGURATION)
        for _ in range(rng.randrange(3)):
            setup.append(0)
    setup.result.notes.append(f"{chosen} single-track muons, {changed} decided differently than with the check off")
    return setup, changed


def segment_inside(context):
    count = 400 if context.size == "full" else 60
    setup, changed = single_segments(context, "segment_inside", inside, count)
    if changed:
        raise RuntimeError(f"{changed} crossings lost their threshold with a segment inside the window")
    return setup.finish()


def segment_outside(context):
    count = 400 if context.size == "full" else 60
    setup, changed = single_segments(context, "segment_outside", outside, count)
    if changed < count:
        raise RuntimeError(f"only {changed} of {count} crossings lost their threshold")
    return setup.finish()


def no_segment(context):
    # Mixed traffic with both segment lanes carrying crossing numbers only, so every track drops to F = 0
    count = 2000 if context.size == "full" else 200
    setup = Field(context, "no_segment", count)
    dropped = 0
    for _ in range(count):
        index = setup.append(setup.traffic.mixed())
        dropped += candidates_with(setup.result, index) != candidates_with(setup.result, index, control=CONFIGURATION)
    with_candidates = sum(1 for index in range(setup.start, setup.start + count)
                          if st.candidates_of(setup.model(index).frames) > 0)
    if with_candidates:
        raise RuntimeError(f"{with_candidates} crossings keep a candidate without a segment")
    setup.result.notes.append(f"{dropped} of {count} crossings lose their candidates without a segment")
    return setup.finish()


def segment_table_golden(context):
    # Segment window words written to the golden image complete with done, and no table or decision changes
    table = segment_tables(context)
    words = segment_words(table, 1)
    picked = dict(list(words.items())[:256])
    result = cases.scenario(context, "segment_table_golden", len(picked) * WORD_CROSSINGS + LOAD_MARGIN)
    result.files["segments.txt"] = st.block_file(picked)
    start = result.settle + 20
    result.events += [f"at {start}", "note segment window words to the golden image", "check 0001 ffff0001 01020000",
                      "load segments.txt 0", "write 0022 03000005", "write 0023 0003f01c",
                      "check 0022 033f07ff 03000006", "write 0022 03040000", "write 0023 00000000",
                      "check 0022 033f07ff 03040001", "commit 1 00000003", "check 0020 00000001 00000001"]
    # Both banks hold the same tables, so every frame stays exact unless a RAM takes a segment word
    result.notes.append(f"{len(picked)} segment window words of merge unit 0 and one word of index 4 written, "
                        f"then bank 1 committed")
    return result


def traffic_crossing(setup, muons=None, noise_segments=0.1, occupancy=0.01):
    # Noise hits and up to two muons, with each muon's own segment and an occasional noise segment,
    # two of them at most on the lanes in a random order
    traffic = setup.traffic
    rng = setup.rng
    hits = traffic.noise(occupancy)
    found = []
    for _ in range(rng.choice((0, 1, 1, 1, 2, 2)) if muons is None else muons):
        muon, word = muon_segment(traffic)
        hits |= muon
        if word:
            found.append(word)
    if rng.random() < noise_segments:
        found.append(segments.segment_word(rng.randrange(segments.POSITIONS),
                                           rng.randint(segments.ANGLE_LOW, segments.ANGLE_HIGH)))
    rng.shuffle(found)
    words = (found + [0, 0])[:2]
    if rng.random() < 0.5:
        words = words[::-1]
    return hits, tuple(words)


def segment_edges(context):
    # Each single-track muon is sent once with its segment on every edge of its window and once one step
    # beyond each edge, in position and in angle
    rounds = 40 if context.size == "full" else 8
    setup = Field(context, "segment_edges", rounds)
    rng = setup.rng
    kept = {"edge": 0, "beyond": 0}
    crossings = {"edge": 0, "beyond": 0}
    found_rounds = 0
    tries = 0
    while found_rounds < rounds:
        tries += 1
        if tries > 200 * rounds:
            raise RuntimeError(f"only {found_rounds} muons with windows that allow steps beyond their edges")
        hits, _ = muon_segment(setup.traffic, pt=rng.choice((10.0, 20.0, 40.0)))
        found = single_track(context.tables, setup.table, hits)
        if found is None:
            continue
        low, high, angle_low, angle_high = found["window"]
        middle_position = (low + high) // 2
        middle_angle = (angle_low + angle_high) // 2
        placed = [("edge", low, middle_angle), ("edge", high, middle_angle), ("edge", middle_position, angle_low),
                  ("edge", middle_position, angle_high), ("edge", low, angle_low), ("edge", high, angle_high)]
        beyond = [(low - 1, middle_angle), (high + 1, middle_angle), (middle_position, angle_low - 1),
                  (middle_position, angle_high + 1)]
        placed += [("beyond", position, angle) for position, angle in beyond
                   if 0 <= position < segments.POSITIONS and segments.ANGLE_LOW <= angle <= segments.ANGLE_HIGH]
        if sum(1 for kind, _, _ in placed if kind == "beyond") < 2:
            continue
        found_rounds += 1
        for kind, position, angle in placed:
            word = segments.segment_word(position, angle)
            index = setup.append(hits, (word, 0) if rng.random() < 0.5 else (0, word))
            first, _ = candidates_with(setup.result, index)
            crossings[kind] += 1
            kept[kind] += first.threshold == found["threshold"]
            setup.append(0)
    if kept["edge"] != crossings["edge"] or kept["beyond"]:
        raise RuntimeError(f"the model keeps {kept['edge']} of {crossings['edge']} thresholds on the edges and "
                           f"{kept['beyond']} of {crossings['beyond']} beyond them")
    setup.result.notes.append(f"{crossings['edge']} segments on window edges keep their threshold, "
                              f"{crossings['beyond']} one step beyond drop it")
    return setup.finish()


def two_segments(context):
    # One segment inside the track's window and one outside, on either lane
    count = 300 if context.size == "full" else 60
    setup = Field(context, "two_segments", count)
    rng = setup.rng
    chosen = 0
    while chosen < count:
        hits, _ = muon_segment(setup.traffic, pt=rng.choice((6.0, 10.0, 20.0, 40.0)))
        found = single_track(context.tables, setup.table, hits)
        if found is None:
            continue
        words = [inside(rng, found["window"]), outside(rng, found["window"])]
        if chosen % 2:
            words.reverse()
        index = setup.append(hits, tuple(words))
        if candidates_with(setup.result, index)[0].threshold != found["threshold"]:
            raise RuntimeError("a track with one of two segments inside its window lost its threshold in the model")
        chosen += 1
        setup.append(0)
    setup.result.notes.append(f"{chosen} muons with one segment inside and one outside, inside on lane 0 and 1 in turn")
    return setup.finish()


def neighbour_crossing(context):
    # The segment that confirms a track is sent in crossing n - 1 or n + 1 only, so crossing n drops it
    count = 200 if context.size == "full" else 40
    setup = Field(context, "neighbour_crossing", count)
    rng = setup.rng
    chosen = 0
    while chosen < count:
        hits, _ = muon_segment(setup.traffic, pt=rng.choice((6.0, 10.0, 20.0, 40.0)))
        found = single_track(context.tables, setup.table, hits)
        if found is None:
            continue
        word = inside(rng, found["window"])
        lane = rng.randrange(2)
        words = (word, 0) if lane == 0 else (0, word)
        if chosen % 2:
            setup.append(0, words)
            index = setup.append(hits)
            setup.append(0)
        else:
            setup.append(0)
            index = setup.append(hits)
            setup.append(0, words)
        if candidates_with(setup.result, index)[0].threshold:
            raise RuntimeError("a segment of a neighbouring crossing confirms the track in the model")
        setup.append(0)
        chosen += 1
    setup.result.notes.append(f"{chosen} muons with their confirming segment one crossing early or late")
    return setup.finish()


def sort_detail(result):
    # Which wire tracks leave as candidates, and the partner index of the second, as the sort chooses them
    tracks, partners, slots = result.wire_filtered, result.partners, result.slots

    def key(m, partner):
        return (-partner.threshold, -(tracks[m].layers + slots[partner.slot].layers), tracks[m].point)

    contenders = [m for m in range(len(tracks)) if tracks[m].valid and partners[m][0].threshold]
    if not contenders:
        return None, None, None
    first = min(contenders, key=lambda m: key(m, partners[m][0]))
    excluded = partners[first][0].slot
    choices = []
    for m in contenders:
        if m == first:
            continue
        index, sharing = 0, False
        if partners[m][0].slot == excluded:
            if partners[m][1].threshold:
                index = 1
            else:
                sharing = True
        choices.append(((sharing, key(m, partners[m][index])), m, index))
    if not choices:
        return first, None, None
    _, second, index = min(choices)
    return first, second, index


def strip_exclusion(context):
    # Review row I1: two muons whose wire tracks first pair with the same strip track, under a window that
    # favours the larger strip angle, so that the second candidate leaves with partner 2. Each muon's own
    # segment is sent or not, and F = 4 keeps limited codes visible.
    checked = 1200 if context.size == "full" else 240
    control = segments.Control(1, 4, (1, 1)).pack()
    setup = Field(context, "strip_exclusion", checked, control=control)
    result = setup.result
    wrong = st.copy_tables(context.tables)
    window = model_tables_wrong()
    for m in range(16):
        wrong.window[m][:2048] = window[m]
        wrong.window[m][2048:] = window[m]
    result.tables["base"] = wrong
    result.table_folder = None
    rng = setup.rng
    counts = {"partner 2 of a dropped track": 0, "partner 2 of a confirmed track": 0, "changed by the check": 0}
    for _ in range(checked):
        strip_a = rng.uniform(1, 31)
        strip_b = (strip_a + rng.uniform(8, 24)) % 32
        wire_a = rng.uniform(1, 63)
        wire_b = (wire_a + rng.uniform(10, 54)) % 64
        hits_a, word_a = muon_segment(setup.traffic, wire=wire_a, strip=strip_a, pt=20.0)
        hits_b, word_b = muon_segment(setup.traffic, wire=wire_b, strip=strip_b, pt=20.0)
        sent = [word_a if rng.random() < 0.6 else 0, word_b if rng.random() < 0.6 else 0]
        index = setup.append(hits_a | hits_b, tuple(sent))
        decided = setup.model(index)
        off = setup.model(index, Outcome(bank=1, control=CONFIGURATION))
        _, second_off, partner_off = sort_detail(off)
        _, second_on, partner_on = sort_detail(decided)
        confirmed = decided.check.confirmed
        if second_off is not None and partner_off == 1 and not confirmed[second_off]:
            counts["partner 2 of a dropped track"] += 1
        if second_on is not None and partner_on == 1 and confirmed[second_on]:
            counts["partner 2 of a confirmed track"] += 1
        counts["changed by the check"] += decided.candidates != off.candidates
    result.notes.append(", ".join(f"{value} crossings with {name}" for name, value in counts.items()))
    if min(counts.values()) < checked // 40:
        raise RuntimeError(f"too few crossings exercise the strip exclusion with the check: {counts}")
    return setup.finish()


def model_tables_wrong():
    from model import tables as model_tables
    return [[int(code) for code in row] for row in model_tables.wrong_pairing_window()]


def position_zero_parity(context):
    # Review row I4: tracks whose window contains position 0 and angle 0, and frame errors on the lane
    # that carries their segment. With both lane bits at 0 a failed frame counts as no segment, so the
    # word of zeros it reads as must never confirm the track.
    count = 160 if context.size == "full" else 40
    control = segments.Control(1, 0, (0, 0)).pack()
    setup = Field(context, "position_zero_parity", count, control=control)
    result = setup.result
    rng = setup.rng
    candidates = []
    tries = 0
    while len(candidates) < 6:
        tries += 1
        if tries > 20000:
            raise RuntimeError("no single-track muons with a window that contains position 0 and angle 0")
        hits, _ = muon_segment(setup.traffic, wire=rng.uniform(0, 6), pt=rng.choice((6.0, 10.0, 20.0, 40.0)))
        found = single_track(context.tables, setup.table, hits)
        if found is not None and found["window"][0] == 0 and found["window"][2] <= 0 <= found["window"][3]:
            candidates.append((hits, found))
    flips = []
    result.events += [f"at {setup.start - 100}", f"base {SEGMENT_ERRORS:04x}"]
    for number in range(count):
        hits, found = candidates[number % len(candidates)]
        lane = number % 2
        word = inside(rng, found["window"])
        index = setup.append(hits, (word, 0) if lane == 0 else (0, word))
        if number % 3 == 0:
            # one failed frame in 40 crossings stays below the second-error rule
            flips.append((lane, index))
            result.normal[index] = Outcome(bank=1, control=control, segment_mask=1 << lane)
            if candidates_with(result, index)[0].threshold:
                raise RuntimeError("a failed segment frame confirms a track in the model")
        setup.quiet(39)
    for lane in range(2):
        result.flips[st.RESERVED_BASE + lane] = [(index, 9) for flipped_lane, index in flips if flipped_lane == lane]
    errors = [sum(1 for flipped_lane, _ in flips if flipped_lane == lane) for lane in range(2)]
    end = len(result.hits)
    result.events += [f"after {end + 40}", "note frame errors of the segment lanes",
                      f"grown {SEGMENT_ERRORS:04x} ffffffff {errors[0] | (errors[1] << 16):08x}"]
    result.notes.append(f"{len(flips)} segment frames with a parity error over {count} muons whose windows hold "
                        f"position 0, errors {errors[0]} and {errors[1]}")
    return setup.finish()


def traffic(setup, count):
    first = len(setup.result.hits)
    for _ in range(count):
        setup.append(*traffic_crossing(setup))
    return first


# counters read between stretches of traffic

def stretch_counts(setup, first, last, outcome=None):
    # The growth of SEGMENT_COUNT of both lanes, CHECK_KEPT and CHECK_DROPPED over a range of crossings
    kept = dropped = 0
    seen = [0, 0]
    for index in range(first, last):
        check = setup.model(index, outcome or setup.result.outcome(index)).check
        kept += check.kept
        dropped += check.dropped
        for lane in range(2):
            seen[lane] += (check.segments[lane] >> 9) & 1
    return (seen[0], seen[1], kept, dropped)


def grown(counts, addresses=COUNTERS):
    # Register checks of the growth of each counter since its base
    return [f"grown {address:04x} ffffffff {value:08x}" for address, value in zip(addresses, counts)]


def status_value(masked, late=0):
    # SEGMENT_STATUS with both lanes up, the lanes of masked masked and those of late masked and late
    return 0x0C | masked | late | (late << 4)


def base_before_body(setup):
    # Five reads take about 320 crossings, and the segment window load ends about 6,000 before the body
    setup.result.events += [f"after {setup.start - 1000}", "note counters before the body",
                            f"base {SEGMENT_ERRORS:04x}"] + [f"base {address:04x}" for address in COUNTERS]


def read_gap(setup, note, first=None, outcome=None, checks=()):
    # Quiet crossings in which the counters are read. The growth since the last base read must equal the
    # model's sums over the crossings from first, and the counters are then read again as the next base.
    result = setup.result
    gap = len(result.hits)
    setup.quiet(READ_GAP)
    result.events += [f"after {gap + 60}", f"note {note}"]
    if first is not None:
        counts = stretch_counts(setup, first, gap, outcome)
        result.events += grown(counts)
        result.notes.append(f"{note}: segments {counts[0]} and {counts[1]}, tracks kept {counts[2]} and dropped "
                            f"{counts[3]} from index {first} to {gap}")
    result.events += list(checks)
    result.events += [f"base {address:04x}" for address in COUNTERS]
    return gap + READ_GAP


def segment_lane_retrain(context, name, lane):
    # Two frame errors 4 crossings apart mask a segment lane in mid-traffic and retrain it. INNER_CONTROL
    # is 0x101, so a masked lane 0 turns the check off and a masked lane 1 carries no segment.
    control = segments.Control(1, 0, (1, 0)).pack()
    length = cases.DISTURBANCE + 600
    setup = Field(context, name, length, control=control)
    result = setup.result
    traffic(setup, 200)
    start = traffic(setup, cases.DISTURBANCE)
    traffic(setup, 400)
    result.flips[st.RESERVED_BASE + lane] = [(start, 3), (start + 4, 7)]
    alternative = Outcome(bank=1, control=control, segment_mask=1 << lane)
    result.set_range(start - 1, start + cases.DISTURBANCE, st.CHECK_DISTURBED, alternative=alternative)
    result.plusargs += [f"+excuse_limit={cases.EXCUSE_LIMIT}"]
    differ = sum(1 for index in range(start, start + cases.DISTURBANCE)
                 if candidates_with(result, index) != candidates_with(result, index, segment_mask=1 << lane))
    result.events += [f"at {start - 100}", f"base {SEGMENT_ERRORS:04x}",
                      f"after {start + 20}", "note segment lane masked",
                      f"check {SEGMENT_STATUS:04x} {1 << lane:08x} {1 << lane:08x}",
                      f"grown {SEGMENT_ERRORS:04x} {0xFFFF << (16 * lane):08x} {2 << (16 * lane):08x}",
                      "check 0010 ffffffff 00000000",
                      f"after {start + cases.DISTURBANCE - 20}", "note segment lane back",
                      f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 20"]
    result.notes.append(f"segment lane {lane} retrains from index {start}, {differ} crossings decided differently "
                        f"while it is masked")
    if differ < 20:
        raise RuntimeError("too few crossings show the masked segment lane")
    # the counters cannot be predicted while the lane retrains
    return setup.finish(read_counters=False, count_from=start + cases.DISTURBANCE + 1)


def segment_lane_retrain_counted(context, name, lane):
    # Two frame errors 4 crossings apart retrain a segment lane in mid-traffic, as in segment_lane_retrain,
    # with the counters read in quiet gaps before the errors, at the end of the retrain and at the end.
    # With lane 1, whose masked crossings carry no segment, every segment of the retrain goes on lane 0, so
    # the counters do not depend on which crossings the mask takes and are compared across the retrain.
    control = segments.Control(1, 0, (1, 0)).pack()
    setup = Field(context, name, 0, control=control)
    result = setup.result
    masked = Outcome(bank=1, control=control, segment_mask=1 << lane)
    base_before_body(setup)
    first = traffic(setup, 300)
    read_gap(setup, "counters before the frame errors", first,
             checks=[f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0):08x}"])

    # retrain in traffic
    start = len(result.hits)
    for _ in range(cases.DISTURBANCE):
        hits, words = traffic_crossing(setup)
        if lane == 1:
            words = ([word for word in words if word] + [0])[:1] + [0]
        setup.append(hits, tuple(words))
    result.flips[st.RESERVED_BASE + lane] = [(start, 3), (start + 4, 7)]
    result.set_range(start - 1, start + cases.DISTURBANCE, st.CHECK_DISTURBED, alternative=masked)
    # The failed frame masks its own crossing whatever the lane does at its read, so that crossing is exact.
    # A lane that arrives well before its read can take the mask of the second error from earlier crossings.
    result.set_range(start, start, st.CHECK_EXACT, normal=masked)
    result.plusargs += [f"+excuse_limit={cases.EXCUSE_LIMIT}"]
    result.events += [f"after {start + 20}", "note segment lane masked",
                      f"check {SEGMENT_STATUS:04x} {1 << lane:08x} {1 << lane:08x}",
                      f"grown {SEGMENT_ERRORS:04x} {0xFFFF << (16 * lane):08x} {2 << (16 * lane):08x}",
                      "check 0010 ffffffff 00000000",
                      f"after {start + cases.DISTURBANCE - 20}", "note segment lane back",
                      f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 20"]
    either = [index for index in range(start - 1, len(result.hits))
              if stretch_counts(setup, index, index + 1) != stretch_counts(setup, index, index + 1, masked)]
    if lane == 1 and either:
        raise RuntimeError(f"{len(either)} crossings of the retrain count differently with the lane masked")
    read_gap(setup, "counters at the end of the retrain", None if either else start,
             checks=[f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0):08x}"])

    # traffic with the lane up again
    after = traffic(setup, 400)
    end = len(result.hits)
    counts = stretch_counts(setup, after, end)
    result.events += [f"after {end + 60}", "note counters after the retrain"]
    result.events += grown(counts)
    result.events += [f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0):08x}",
                      f"grown {SEGMENT_ERRORS:04x} ffffffff {2 << (16 * lane):08x}"]
    differ = sum(1 for index in range(start, start + cases.DISTURBANCE)
                 if candidates_with(result, index) != candidates_with(result, index, segment_mask=1 << lane))
    result.notes.append(f"segment lane {lane} retrains from index {start}, {differ} crossings decided differently "
                        f"while it is masked, {len(either)} counted differently, counters after it from {after} to "
                        f"{end}: {counts}")
    return setup.finish(read_counters=False, accept_from=setup.start)


def segment_window_ends(context, name="segment_window_ends", offsets=(-24, 107)):
    # Segment lanes at the first and the last bit period of their read window, with read lags 0 and 8
    count = 2000 if context.size == "full" else 300
    setup = Field(context, name, count, segment_offsets=offsets)
    traffic(setup, count)
    lags = [max(0, -(-(d - 11) // 12)) for d in offsets]
    setup.result.events += [f"after {len(setup.result.hits) - 20}", "note read lags of the segment lanes"]
    setup.result.events += [f"check {SEGMENT_ARRIVAL + lane:04x} 80000f00 {0x80000000 | (lag << 8):08x}"
                            for lane, lag in enumerate(lags)]
    return setup.finish()


def segment_window_beyond(context, name="segment_window_beyond", offsets=(108, -25)):
    # Segment lanes one bit period beyond each end of the read window stay masked and late. Both lane bits
    # of INNER_CONTROL are 0, so the check runs without segments and every track drops to F = 0.
    count = 1000 if context.size == "full" else 200
    control = segments.Control(1, 0, (0, 0)).pack()
    setup = Field(context, name, count, control=control, segment_offsets=offsets, status=(0x33, 0x33),
                  segment_mask=0x3)
    # With both lanes masked and both lane bits 0 the check changes no frame without hits, so the write of
    # INNER_CONTROL does not show during the load
    setup.result.plusargs.remove("+expect_alternative")
    traffic(setup, count)
    dropped = sum(1 for index in range(setup.start, len(setup.result.hits))
                  if candidates_with(setup.result, index) != candidates_with(setup.result, index, segment_mask=0))
    setup.result.notes.append(f"{dropped} crossings decided differently than with both segment lanes up")
    if dropped < count // 10:
        raise RuntimeError("too few crossings show the late segment lanes")
    return setup.finish()


def segment_lane_slip(context):
    # Segment lanes 144 bit periods from the accepted arrivals -19 and +96, so that they read the words of
    # crossings n - 12 and n + 12. Only the crossing-number compare can find them, and SEGMENT_ARRIVAL must
    # show both inside the window, with read lags 0 and 8.
    result = segment_window_beyond(context, "segment_lane_slip", (125, -48))
    result.events += ["note read lags of the slipped lanes", f"check {SEGMENT_ARRIVAL:04x} 80000f00 80000000",
                      f"check {SEGMENT_ARRIVAL + 1:04x} 80000f00 80000800"]
    return result


# Segment lanes after the hit lanes, inside their window from R 11 bit periods before the hit lanes to 72
# after them
FAR_SEGMENT_OFFSETS = (50, 90)


def moves_in_traffic(setup, stretch, moves, late=None, segments_late=None):
    # Traffic of stretch crossings, then for each (bits, measure_lane) of moves a move of R as
    # board_cases.move_reference makes it, SEGMENT_STATUS checked after its hold and stretch crossings more,
    # and SEGMENT_STATUS checked once more at the end. late and segments_late give for each move the hit
    # lanes and the segment lanes that it leaves late, which are masked until the next move. Returns the
    # first index of each stretch and of each move.
    result = setup.result
    stretches = [traffic(setup, stretch)]
    indices = []
    for position, (bits, measure_lane) in enumerate(moves):
        lanes_late = late[position] if late else 0
        segment_lanes_late = segments_late[position] if segments_late else 0
        indices.append(len(result.hits))
        traffic(setup, board_cases.MOVE_IGNORED[1])
        board_cases.move_reference(result, indices[-1], bits, measure_lane=measure_lane, late=lanes_late)
        result.events.append(f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0, segment_lanes_late):08x}")
        stretches.append(traffic(setup, stretch))
        if lanes_late or segment_lanes_late:
            board_cases.mask_crossings(result, stretches[-1], len(result.hits) - 1, lanes_late, segment_lanes_late)
    result.events += [f"after {len(result.hits) + 20}", "note segment lanes after the moves",
                      f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0, segment_lanes_late):08x}"]
    return stretches, indices


def accepts_in_stretches(result, stretches, offsets):
    # An accept at each of offsets into every stretch, its command sent so that it decodes for that crossing
    # with R as the moves left it
    accepts = []
    for first in stretches:
        for offset in offsets:
            accept = first + offset + result.accept_latency
            accepts.append(accept - readout_check.command_offsets(result, accept)[0])
    board_cases.accept_every(result, accepts)
    return accepts


def reference_move_segments(context):
    # Writes of REFERENCE_ARRIVAL move the read point 33 bit periods later and back in traffic with segments.
    # The senders number their crossings from the same crossing-counter reset, so the compare must pass
    # after each move, with both segment lanes up, not late, and the check on.
    # A register read in this traffic takes about 64 crossings, and the reads after a move must end before
    # the next one
    name = "reference_move_segments"
    stretch = 1500 if context.size == "full" else 800
    setup = Field(context, name, 0, segment_offsets=(40, 75), latency=board_cases.MOVE_LATENCY,
                  offsets=board_cases.narrow_offsets(name, context.seed))
    result = setup.result
    stretches, moves = moves_in_traffic(setup, stretch, [(board_cases.MOVE_BITS, None), (0, None)])
    setup.finish(read_counters=False, events=0)

    # Three accepts in the middle of each stretch
    accepts = accepts_in_stretches(result, stretches, range(stretch // 4, 3 * stretch // 4, stretch // 6 + 1))
    result.notes.append(f"segment lanes +40 and +75 bits, R {board_cases.MOVE_BITS:+d} at index {moves[0]} and back "
                        f"at {moves[1]}, accepts {accepts}")
    return result


def reference_move_far_segments(context, name="reference_move_far_segments", segment_offsets=FAR_SEGMENT_OFFSETS,
                                place=board_cases.place_together, settings=board_cases.FAR_SETTINGS,
                                wanted=board_cases.FAR_MOVES_WANTED, late=None, accepts_after=None,
                                segments_late=None, unaccepted=()):
    # The settings of R of reference_move_far in traffic with segments. The segment lanes sit 50 and 90 bit
    # periods after the hit lanes, inside their window (d from -22 to +101) at every R of the case. After
    # the hold that follows each move both must be up and not late, with the compare passing. A segment
    # lane of segments_late for a setting must lie 144 bit periods beyond an accepted d instead, and fail
    # the compare. The stretches after the settings of unaccepted get no accept.
    stretch = 1000 if context.size == "full" else 500
    setup = Field(context, name, 0, segment_offsets=segment_offsets, latency=board_cases.MOVE_LATENCY, place=place)
    result = setup.result
    measured, rows = board_cases.far_moves(result, settings, wanted, late)
    segments_late = segments_late or [0] * len(rows)
    for lane, offset in enumerate(segment_offsets):
        for d, slipped in [(offset, 0)] + [(offset + row["d"], (lanes >> lane) & 1)
                                           for row, lanes in zip(rows, segments_late)]:
            if not -24 <= d - 144 * slipped <= 107:
                raise RuntimeError(f"segment lane {lane} at d {d:+d}, {'not ' if slipped else ''}beyond its window")
    stretches, moves = moves_in_traffic(setup, stretch, [(row["bits"] or 0, row["measure_lane"]) for row in rows],
                                        [row["late"] for row in rows], segments_late)
    for row, index in zip(rows, moves):
        row["index"] = index
    setup.finish(read_counters=False, events=0)

    # Two accepts in the middle of each stretch unless given
    accepts = accepts_in_stretches(result, [first for position, first in enumerate(stretches)
                                            if position - 1 not in unaccepted],
                                   accepts_after or (stretch // 3, 2 * stretch // 3))
    result.notes.append(f"segment lanes {segment_offsets[0]:+d} and {segment_offsets[1]:+d} bits, measured R "
                        f"at a count of {measured} modulo 12, accepts {accepts}")
    for row, lanes in zip(rows, segments_late):
        result.notes.append(f"{row['setting']} at index {row['index']}: D = c - R = {row['offset']}, reference lane at "
                            f"d {row['d']:+d}, segment lanes at d {segment_offsets[0] + row['d']:+d} and "
                            f"{segment_offsets[1] + row['d']:+d}, predicted k {row['k']:+d}, late lanes "
                            f"0x{row['late']:08x}, late segment lanes {lanes:#x}")
    return result


# Segment lanes inside their window at the R of lane 0 and at R 48 bit periods earlier
ANCHOR_SEGMENT_OFFSETS = (-10, 45)


def reference_move_anchor_late_segments(context):
    # The moves of reference_move_anchor_late in traffic with segments, with lane 0 masked while it is late
    return reference_move_far_segments(context, "reference_move_anchor_late_segments", ANCHOR_SEGMENT_OFFSETS,
                                       board_cases.place_anchor_late, board_cases.ANCHOR_SETTINGS,
                                       board_cases.ANCHOR_MOVES, board_cases.ANCHOR_LATE, board_cases.STEP_ACCEPTS)


# Segment lane 0 inside its window at every R of reference_move_all_late, and segment lane 1 inside it at
# the measured R but 139 to 151 bit periods after the two earlier settings, where it reads crossing n - 12
ALL_LATE_SEGMENT_OFFSETS = (-10, 91)
ALL_LATE_SEGMENTS_LATE = (2, 2, 0)


def reference_move_all_late_segments(context):
    # The writes of reference_move_all_late in traffic with segments. After the hold of each write, segment
    # lane 0 delivers its own crossing and must pass the compare, and segment lane 1 must fail it while it
    # lies beyond its window.
    return reference_move_far_segments(context, "reference_move_all_late_segments", ALL_LATE_SEGMENT_OFFSETS,
                                       board_cases.place_all_late, board_cases.ALL_LATE_SETTINGS,
                                       board_cases.ALL_LATE_MOVES, board_cases.ALL_LATE_LATE, board_cases.STEP_ACCEPTS,
                                       ALL_LATE_SEGMENTS_LATE, unaccepted=(0,))


def switch_control(setup, control, length=SWITCH_MARGIN):
    # Write INNER_CONTROL at the next crossing, and let the crossings of the next length crossings take
    # either value, switching once
    result = setup.result
    index = len(result.hits)
    before = result.outcome(index - 1)
    after = Outcome(**{**vars(before), "control": control})
    result.events += [f"after {index}", f"note INNER_CONTROL 0x{control:03x}",
                      f"write {INNER_CONTROL:04x} {control:08x}"]
    # The crossings that may take either value carry nothing, so that the counters stay exact
    first = len(result.hits)
    setup.quiet(length)
    result.set_range(first, first + length - 1, st.CHECK_BANK_SWITCH, normal=before, alternative=after)
    setup.freeze()
    result.default = after
    return first + length


def soft_reset_from_command_lane(setup, reset, recovery=cases.DISTURBANCE):
    # A soft reset from the command lane, then a crossing-counter reset that the sender applies too. No hit
    # or segment is sent while the lanes may be masked, so that the counters of the check stay exact.
    result = setup.result
    for index in range(reset - 27, reset + recovery + 1):
        result.segments.pop(index, None)
        result.hits[index] = 0
    result.commands[reset] = "soft_reset"
    result.set_range(reset - 27, reset + recovery, st.CHECK_IGNORED)
    result.command_down.append((reset, reset + recovery))
    result.counter_eras.append((reset, None))
    counter = reset + recovery + 40
    result.commands[counter] = "crossing_counter_reset"
    zero = counter + readout_check.command_offsets(result)[0]
    result.counter_eras.append((zero, zero))
    result.sender_eras.append((zero, zero))
    return zero


def check_off_soft_reset(context):
    # The check is turned off with F = 4 and both lane bits 0, which must all survive a soft reset from the
    # command lane, and is turned on again after it
    control = segments.Control(1, 0, (0, 0)).pack()
    off = segments.Control(0, 4, (0, 0)).pack()
    setup = Field(context, "check_off_soft_reset", 0, control=control)
    result = setup.result
    traffic(setup, 200)
    switch_control(setup, off)
    traffic(setup, 200)
    reset = len(result.hits)
    traffic(setup, cases.DISTURBANCE + 300)
    zero = soft_reset_from_command_lane(setup, reset)
    # The lanes carry no segment until the reset has been over for 1,000 crossings, so the counter must read 0
    result.events += [f"after {reset + cases.DISTURBANCE // 2}", "note after the soft reset",
                      f"check {SEGMENT_COUNT:04x} ffffffff 00000000", f"check {INNER_CONTROL:04x} 000003f1 {off:08x}",
                      f"after {reset + cases.DISTURBANCE - 20}", f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 20"]
    while len(result.hits) < zero + 100:
        setup.append(*traffic_crossing(setup))
    back = switch_control(setup, control)
    traffic(setup, 300)
    changed = sum(1 for index in range(back, len(result.hits))
                  if candidates_with(result, index) != candidates_with(result, index, control=off))
    result.notes.append(f"soft reset at index {reset}, counter reset gives crossing 0 at {zero}, "
                        f"{changed} crossings changed when the check is on again")
    if changed < 20:
        raise RuntimeError("too few crossings show the check")
    # The counters count again from the reset, and the events read crossings numbered from the new counter reset
    return setup.finish(count_from=reset + cases.DISTURBANCE + 1, accept_from=zero + 1)


def table_commit_traffic(context, name="table_commit_traffic", counted=False):
    # Bank 0 is loaded during traffic with new segment windows and window codes for two kinds of muons,
    # then committed. Muon X loses its confirmation and muon Y gains it, so a crossing that took its window
    # codes from one bank and its segment windows from the other gives a frame that neither bank gives.
    control = segments.Control(1, 2, (1, 1)).pack()
    setup = Field(context, name, 0, control=control)
    result = setup.result
    base = context.tables
    rng = setup.rng
    table = np.array(setup.table)
    events = []
    cells = set()
    addresses = set()
    tries = 0
    while len(events) < 6:
        tries += 1
        if tries > 5000:
            raise RuntimeError(f"only {len(events)} muons for the bank edits")
        hits, _ = muon_segment(setup.traffic, pt=20.0, wire=rng.uniform(4, 60), strip=rng.uniform(2, 30))
        event = cases.table_event(base, hits)
        found = single_track(base, setup.table, hits)
        if event is None or found is None or event["threshold"] <= 2:
            continue
        unit, track = found["m"] // 4, found["track"]
        cell = (unit, segments.table_address(0, track.point, track.angle))
        address = (event["m"], cases.window_at(event["half"], event["wire_angle"], event["strip_angle"]))
        if cell in cells or address in addresses:
            continue
        kind = "X" if len(events) % 2 == 0 else "Y"
        if kind == "X":
            word = inside(rng, found["window"])
            new_entry = segments.EMPTY
        else:
            word = outside(rng, found["window"])
            _, position, angle = segments.unpack_segment(word)
            new_entry = segments.window_entry(position, position, angle, angle)
        cells.add(cell)
        addresses.add(address)
        code = cases.pick_code({0, 1, 2, event["threshold"]})
        events.append({"kind": kind, "hits": hits, "word": word, "cell": cell, "entry": new_entry,
                       "address": address, "code": code})

    # the tables after the load, and the mixes of the two banks
    loaded = table.copy()
    loaded[:, :segments.BANK_WORDS] = table[:, segments.BANK_WORDS:]
    edited = st.copy_tables(base)
    for event in events:
        unit, address = event["cell"]
        loaded[unit][address] = event["entry"]
        edited.window[event["address"][0]][event["address"][1]] = event["code"]
    result.tables["segment"] = loaded
    result.tables["edited"] = edited
    window_swapped = st.copy_tables(edited)
    for m in range(16):
        window_swapped.window[m][2048:] = edited.window[m][:2048]
    result.tables["window_from_bank_0"] = window_swapped
    new = Outcome("edited", 0, control=control)
    old = Outcome("edited", 1, control=control)
    mixes = [Outcome("window_from_bank_0", 1, control=control), Outcome("base", 0, control=control)]

    def frames(index, outcome):
        return st.pack_frames(RENDERER.frames(result, index, outcome))

    # traffic of the muons, with the bank 0 load in its middle
    load_words = segment_words(loaded, 0)
    load_words.update({("window", m, address): code for (m, address), code in
                       ((event["address"], event["code"]) for event in events)})
    result.default = old
    first = len(result.hits)
    if counted:
        commit = commit_with_reads(setup, events, load_words, old, new)
    else:
        span = len(load_words) * WORD_CROSSINGS + LOAD_MARGIN + 2 * SWITCH_MARGIN + 600
        for number in range(span):
            event = events[number % len(events)]
            setup.append(event["hits"], (event["word"], 0) if number % 3 else (0, event["word"]))
        commit = first + len(load_words) * WORD_CROSSINGS + LOAD_MARGIN + 200
        result.set_range(commit, commit + 2 * SWITCH_MARGIN, st.CHECK_BANK_SWITCH, normal=old, alternative=new)
        result.set_range(commit + 2 * SWITCH_MARGIN + 1, len(result.hits) - 1, st.CHECK_EXACT, normal=new)
        setup.freeze()
        result.default = new
    separated = 0
    for index in range(first, first + 2 * len(events)):
        pure = {frames(index, old), frames(index, new)}
        separated += len(pure) == 2 and any(frames(index, mix) not in pure for mix in mixes)
    if separated < len(events):
        raise RuntimeError(f"only {separated} of {2 * len(events)} muons separate the banks and their mixes")
    result.files["bank0.txt"] = st.block_file(load_words)
    if not counted:
        result.events += [f"at {first + 20}", "note loading bank 0 during traffic", "check 0020 00000003 00000001",
                          "load bank0.txt 0", f"at {commit}", "note commit bank 0", "commit 0 00000002"]
    result.notes.append(f"{len(load_words)} words loaded into bank 0 from index {first + 20}, commit at index "
                        f"{commit}, {len(events)} muons cycled, {separated} crossings of the first cycles "
                        f"tell a mix of the banks")
    # The tracks kept and dropped depend on the bank in the crossings around the commit
    return setup.finish(read_counters=False)


def commit_with_reads(setup, events, load_words, old, new):
    # The traffic of table_commit_traffic with the counters read in a quiet gap before the commit and
    # again after the crossings that may take either bank, then compared at the end
    result = setup.result
    first = len(result.hits)
    sent = [0]

    def cycle(count):
        for _ in range(count):
            event = events[sent[0] % len(events)]
            setup.append(event["hits"], (event["word"], 0) if sent[0] % 3 else (0, event["word"]))
            sent[0] += 1

    base_before_body(setup)
    result.events += [f"at {first + 20}", "note loading bank 0 during traffic", "check 0020 00000003 00000001",
                      "load bank0.txt 0"]
    cycle(len(load_words) * WORD_CROSSINGS + LOAD_MARGIN)
    read_gap(setup, "counters of the load", first)

    # commit in traffic
    commit = len(result.hits)
    result.events += [f"at {commit}", "note commit bank 0", "commit 0 00000002"]
    cycle(2 * SWITCH_MARGIN + 1)
    result.set_range(commit, commit + 2 * SWITCH_MARGIN, st.CHECK_BANK_SWITCH, normal=old, alternative=new)
    setup.freeze()
    result.default = new
    read_gap(setup, "counters after the commit took effect", checks=["check 0020 00000003 00000000"])

    # traffic on bank 0
    after = len(result.hits)
    cycle(1800 if setup.context.size == "full" else 600)
    end = len(result.hits)
    counts = stretch_counts(setup, after, end)
    result.events += [f"after {end + 60}", "note counters after the commit"]
    result.events += grown(counts)
    result.notes.append(f"counters after the commit: segments {counts[0]} and {counts[1]}, tracks kept {counts[2]} "
                        f"and dropped {counts[3]} from index {after} to {end}")
    return commit


def reset_core_traffic(context):
    # Register reads and writes stream through a soft reset from the command lane in mid-traffic with
    # segments, and the first read after the reset must be served
    setup = Field(context, "reset_core_traffic", 0)
    result = setup.result
    traffic(setup, 400)
    reset = len(result.hits)
    traffic(setup, cases.DISTURBANCE + 300)
    zero = soft_reset_from_command_lane(setup, reset)
    result.events += [f"at {reset - 300}", "note reads across the soft reset", "sequence register_stream",
                      f"after {reset + cases.DISTURBANCE - 20}", f"check {INNER_CONTROL:04x} 000003f1 {CHECKING:08x}",
                      f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 20"]
    while len(result.hits) < zero + 300:
        setup.append(*traffic_crossing(setup))
    return setup.finish(count_from=reset + cases.DISTURBANCE + 1, accept_from=zero + 1)


def reset_ethernet_traffic(context):
    # The Ethernet domain resets alone while readout packets with segments are on the wire. The trigger
    # path must not notice, so every frame stays exact.
    setup = Field(context, "reset_ethernet_traffic", 0)
    result = setup.result
    result.allow_duplicates = True
    first = traffic(setup, 3000)
    board_cases.accept_at(result, list(range(first + result.accept_latency + 10, len(result.hits) - 100, 80)))
    result.events += [f"at {first + 1000}", "note PHY reference phase step", "sequence ethernet_reset_in_traffic"]
    return setup.finish(events=0)


def stop_crossing_clock(result, stop, loss, back):
    # Stop the crossing clock for loss crossings at stop, with the lanes up again back crossings after the
    # return, and reset the crossing counter after that. Returns the index of the new crossing 0.
    result.plusargs += [f"+clock_stop={stop}", f"+clock_stop_crossings={loss}", "+phy_ppm_tenths=-3970",
                        f"+phy_ppm_from_ps={stop * st.CROSSING_PS}", f"+return_expected={stop + loss}"]
    result.relocks.append(stop + loss)
    result.command_down.append((stop, stop + loss + back))
    result.counter_eras.append((stop, None))
    counter = stop + loss + back + 20
    result.commands[counter] = "crossing_counter_reset"
    zero = counter + readout_check.command_offsets(result)[0]
    result.counter_eras.append((zero, zero))
    result.sender_eras.append((zero, zero))
    return zero


def clock_loss_traffic(context):
    # The crossing clock stops for 800 crossings in mid-traffic and comes back. The segment lanes retrain
    # with the others, and the compare starts again at the next crossing-counter reset.
    loss = 800
    setup = Field(context, "clock_loss_traffic", 0)
    result = setup.result
    traffic(setup, 300)
    stop = len(result.hits)
    back = min(cases.RETURN_CROSSINGS, cases.return_crossings(context, 0))
    setup.quiet(loss + back - 1000)
    traffic(setup, 1000)
    result.set_range(stop - 32, stop + loss + back, st.CHECK_IGNORED)
    for index in range(stop - 32, stop + loss + back + 1):
        result.segments.pop(index, None)
    zero = stop_crossing_clock(result, stop, loss, back)
    result.events += [f"after {stop + loss // 2}", "note reading STATUS during the loss", "check 0002 00000003 00000002",
                      f"after {stop + loss + back - 20}", "check 0002 00000003 00000001",
                      f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 20"]
    while len(result.hits) < zero + 400:
        setup.append(*traffic_crossing(setup))
    result.notes.append(f"crossing clock stopped for {loss} crossings at index {stop}, crossing 0 again at {zero}")
    return setup.finish(read_counters=False, count_from=zero)


def clock_loss_counted(context):
    # The crossing clock stops for 800 crossings as in clock_loss_traffic, with every crossing from the
    # stop to the end of the return quiet. The counters must hold during the loss, and CHECK_KEPT and
    # CHECK_DROPPED, which skip the clock-lost crossings, must hold until the lanes are back. SEGMENT_COUNT
    # takes the words of clock-lost crossings too, and a segment lane that drifts against the holdover clock
    # can deliver a word cut at another boundary, so its base is read again after the return.
    loss = 800
    setup = Field(context, "clock_loss_counted", 0)
    result = setup.result
    base_before_body(setup)
    first = traffic(setup, 300)
    read_gap(setup, "counters before the clock loss", first)
    stop = len(result.hits)
    back = min(cases.RETURN_CROSSINGS, cases.return_crossings(context, 0))
    setup.quiet(loss + back)
    result.set_range(stop - 32, stop + loss + back, st.CHECK_IGNORED)
    zero = stop_crossing_clock(result, stop, loss, back)
    result.events += [f"after {stop + loss // 2}", "note counters during the loss", "check 0002 00000003 00000002"]
    result.events += grown((0, 0, 0, 0))
    result.events += [f"after {stop + loss + back - 20}", "check 0002 00000003 00000001",
                      f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 20"]
    read_gap(setup, "counters after the return",
             checks=grown((0, 0), (CHECK_KEPT, CHECK_DROPPED)))

    # traffic after the return
    after = traffic(setup, 600)
    end = len(result.hits)
    counts = stretch_counts(setup, after, end)
    result.events += [f"after {end + 60}", "note counters of the traffic after the return"]
    result.events += grown(counts)
    result.notes.append(f"crossing clock stopped for {loss} crossings at index {stop}, crossing 0 again at {zero}, "
                        f"counters from {after} to {end} {counts}")
    return setup.finish(read_counters=False, accept_from=zero)


def readout_segments(context):
    # Accepts under the trigger rules at about 100 kHz over traffic with segments
    count = 40000 if context.size == "full" else 5000
    setup = Field(context, "readout_segments", count)
    result = setup.result
    first = traffic(setup, count)
    accepts = board_cases.rule_accepts(setup.rng, first + result.accept_latency + 10, len(result.hits) - 20)
    board_cases.accept_at(result, accepts)
    result.minimum_events = len(accepts)
    span = (accepts[-1] - accepts[0]) * st.CROSSING_PS / 1e6
    result.notes.append(f"{len(accepts)} accepts over {span:.0f} us, {len(accepts) / span * 1000:.1f} kHz")
    result.events += [f"after {len(result.hits) + 40}", "record event_number 0102", "record events_dropped 0103"]
    return setup.finish(events=0)


def switch_force(setup, mask, note):
    # Write SEGMENT_FORCE_MASK at the next crossing in traffic, and let the crossings of the next
    # SWITCH_MARGIN take either value, switching once
    result = setup.result
    index = len(result.hits)
    before = result.outcome(index - 1)
    after = Outcome(**{**vars(before), "segment_mask": mask})
    result.events += [f"after {index}", f"note {note}", f"write {SEGMENT_FORCE_MASK:04x} {mask:08x}"]
    traffic(setup, SWITCH_MARGIN)
    result.set_range(index - 2, index + SWITCH_MARGIN - 1, st.CHECK_BANK_SWITCH, normal=before, alternative=after)
    setup.freeze()
    result.default = after
    return index


def segment_force_mask(context, name, lane, planted=False):
    # A segment lane forced masked through SEGMENT_FORCE_MASK in mid-traffic and released again, while the
    # hit lanes trigger. INNER_CONTROL is 0x101, so a forced lane 0 turns the check off and a forced lane 1
    # carries no segment. The counters are read in quiet gaps before, during and after the force.
    control = segments.Control(1, 0, (1, 0)).pack()
    stretch = 1500 if context.size == "full" else 500
    setup = Field(context, name, 0, control=control)
    result = setup.result
    mask = 1 << lane
    free = Outcome(bank=1, control=control)
    base_before_body(setup)

    # traffic with the lane up
    first = traffic(setup, stretch)
    read_gap(setup, "counters before the force", first,
             checks=[f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0):08x}",
                     f"check {SEGMENT_FORCE_MASK:04x} ffffffff 00000000"])

    # force the lane in traffic, then a stretch with the lane forced
    force = switch_force(setup, mask, f"segment lane {lane} forced masked")
    # A planted copy expects the counters and the status of a lane that was never forced
    shown = 0 if planted else mask
    read_gap(setup, "counters after the force took effect",
             checks=[f"check {SEGMENT_STATUS:04x} 0000003f {status_value(shown):08x}",
                     f"check {SEGMENT_FORCE_MASK:04x} ffffffff {mask:08x}", "check 0010 ffffffff 00000000"])
    first = traffic(setup, stretch)
    forced_from = first
    read_gap(setup, "counters of the forced stretch", first, outcome=free if planted else None,
             checks=[f"check {SEGMENT_STATUS:04x} 0000003f {status_value(shown):08x}"])
    forced_to = len(result.hits) - READ_GAP

    # release the force in traffic, then a stretch with the lane up again
    release = switch_force(setup, 0, "force released")
    read_gap(setup, "counters after the release took effect",
             checks=[f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0):08x}",
                     f"check {SEGMENT_FORCE_MASK:04x} ffffffff 00000000"])
    first = traffic(setup, stretch)
    end = len(result.hits)
    counts = stretch_counts(setup, first, end)
    result.events += [f"after {end + 60}", "note counters after the release"]
    result.events += grown(counts)
    result.events += [f"check {SEGMENT_STATUS:04x} 0000003f {status_value(0):08x}",
                      f"grown {SEGMENT_ERRORS:04x} ffffffff 00000000", "check 0010 ffffffff 00000000"]

    differ = sum(1 for index in range(forced_from, forced_to)
                 if candidates_with(result, index) != candidates_with(result, index, segment_mask=0))
    seen = stretch_counts(setup, forced_from, forced_to, free)[lane]
    result.notes.append(f"segment lane {lane} forced at index {force} and released at {release}, {differ} crossings "
                        f"decided differently and {seen} segments of the lane unused while it is forced")
    if differ < 20 or seen < 20:
        raise RuntimeError("too few crossings show the forced segment lane")
    return setup.finish(read_counters=False, events=12, accept_from=setup.start)


# planted faults that the field cases must catch

def planted_window_edges(context):
    # The expected frames take every segment window one step narrower on each edge, as if the edges were
    # exclusive, so the segments on the edges must show as mismatches
    result = segment_edges(context)
    narrow = np.array(result.tables["segment"])
    low, high = (narrow >> 12) & 0x3F, (narrow >> 6) & 0x3F
    angle_low, angle_high = (narrow >> 3) & 0x7, narrow & 0x7
    reached = narrow != segments.EMPTY
    narrow = np.where(reached, ((low + 1) << 12) | ((high - 1) << 6) | (((angle_low + 1) & 7) << 3)
                      | ((angle_high - 1) & 7), narrow)
    result.tables["segment"] = narrow
    result.name = "planted_window_edges"
    result.expect_failure = True
    result.notes.append("expected frames from windows one step narrower on every edge, the checker must report "
                        "mismatches")
    return result


def planted_sender_numbering(context):
    # The sender numbers its crossings one later than the board, so the compare must mask both segment
    # lanes as late while the expected frames assume them up
    result = segment_inside(context)
    # Only the lanes take the shift, and the expected frames and events keep the sender right
    result.planted_number_shift = 1
    result.name = "planted_sender_numbering"
    result.expect_failure = True
    result.notes.append("segment words numbered one crossing late, the checker must report mismatches")
    return result


def planted_segment_readout(context):
    # One segment field bit of every captured event is inverted, so the readout comparison must fail
    result = segment_inside(context)
    result.name = "planted_segment_readout"
    result.plusargs.append("+planted_readout_word=42")
    result.expect_failure = "readout"
    result.notes.append("bit 10 of word 42 of every event inverted, the readout comparison must fail")
    return result


def planted_force_counters(context):
    # The stimulus of segment_force_mask_none with the counters and SEGMENT_STATUS of the forced stretch
    # expected as if the lane were up, while the frames keep the right expectation
    result = segment_force_mask(context, "segment_force_mask_none", 1, planted=True)
    result.name = "planted_force_counters"
    result.expect_failure = "registers"
    result.notes.append("counters and SEGMENT_STATUS of the forced stretch expected with the lane up, the register "
                        "checks must fail")
    return result


CASES = {
    "segment_inside": segment_inside,
    "segment_outside": segment_outside,
    "no_segment": no_segment,
    "segment_edges": segment_edges,
    "two_segments": two_segments,
    "neighbour_crossing": neighbour_crossing,
    "strip_exclusion": strip_exclusion,
    "position_zero_parity": position_zero_parity,
    "segment_lane_retrain_off": lambda context: segment_lane_retrain(context, "segment_lane_retrain_off", 0),
    "segment_lane_retrain_none": lambda context: segment_lane_retrain(context, "segment_lane_retrain_none", 1),
    "segment_window_ends": segment_window_ends,
    "segment_window_beyond": segment_window_beyond,
    "segment_window_beyond_far": lambda context: segment_window_beyond(context, "segment_window_beyond_far",
                                                                       (119, -36)),
    "check_off_soft_reset": check_off_soft_reset,
    "segment_table_golden": segment_table_golden,
    "table_commit_traffic": table_commit_traffic,
    "reset_core_traffic": reset_core_traffic,
    "reset_ethernet_traffic": reset_ethernet_traffic,
    "clock_loss_traffic": clock_loss_traffic,
    "readout_segments": readout_segments,
    "planted_window_edges": planted_window_edges,
    "planted_sender_numbering": planted_sender_numbering,
    "planted_segment_readout": planted_segment_readout,
    "segment_force_mask_off": lambda context: segment_force_mask(context, "segment_force_mask_off", 0),
    "segment_force_mask_none": lambda context: segment_force_mask(context, "segment_force_mask_none", 1),
    "planted_force_counters": planted_force_counters,
    "segment_lane_retrain_counted_off": lambda context: segment_lane_retrain_counted(
        context, "segment_lane_retrain_counted_off", 0),
    "segment_lane_retrain_counted_none": lambda context: segment_lane_retrain_counted(
        context, "segment_lane_retrain_counted_none", 1),
    "table_commit_counted": lambda context: table_commit_traffic(context, "table_commit_counted", counted=True),
    "clock_loss_counted": clock_loss_counted,
    "segment_lane_slip": segment_lane_slip,
    "reference_move_segments": reference_move_segments,
    "reference_move_far_segments": reference_move_far_segments,
    "reference_move_anchor_late_segments": reference_move_anchor_late_segments,
    "reference_move_all_late_segments": reference_move_all_late_segments,
}
IMAGES = {"segment_table_golden": "golden"}

# The register and Ethernet sequences that place an access in the first cycle after a reset, on the field image
FIRST_CYCLE = {"field_writes_across_core_reset": "writes_across_core_reset",
               "field_ethernet_reset_first_read": "ethernet_reset_first_read"}


def first_cycle_case(name, golden):
    def build(context):
        result = board_cases.CASES[golden](context)
        result.name = name
        result.field = True
        result.default = Outcome(control=CONFIGURATION)
        return result
    return build


for case_name, golden_name in FIRST_CYCLE.items():
    CASES[case_name] = first_cycle_case(case_name, golden_name)

def field_command_phases(context):
    # The command lane sweep of command_phases on the field image, with the check off as configured and
    # the segment lanes placed inside their window, so that every frame and event keeps both lanes up
    result = board_cases.command_phases(context, "field_command_phases", lead=400)
    result.field = True
    result.default = Outcome(control=CONFIGURATION)
    result.tables["segment"] = undefined_bank(segment_tables(context), 0)
    for index, outcome in result.alternative.items():
        result.alternative[index] = Outcome(lane_mask=outcome.lane_mask, control=CONFIGURATION)

    # A measure also masks the segment lanes for a crossing or two, which sets P[28] in more frames of a phase
    phases = len(result.decode_phases)
    result.plusargs = [argument for argument in result.plusargs if not argument.startswith("+excuse_limit=")]
    result.plusargs += [f"+excuse_limit={6 * phases}", "+excuse_segment_mask"]
    rng = result.traffic.rng
    distances = [rng.randint(-20, 100) for _ in range(2)]
    for lane, d in enumerate(distances):
        result.offsets_ps[st.RESERVED_BASE + lane] = result.offsets_ps[result.reference_lane] + d * BIT_PS
    # after the readout set-up, as in every field case
    result.events[3:3] = [f"after {result.settle + 12}", "note segment lanes",
                          f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 2000", "check 0001 ffff0001 02010001"]
    result.notes.append(f"segment lanes {distances[0]:+d} and {distances[1]:+d} bits from the reference lane")
    return result


CASES["field_command_phases"] = field_command_phases

# Cases that take well over a minute at CI size run in the full list only
FULL_ONLY = ("segment_window_beyond_far", "segment_force_mask_off", "segment_force_mask_none", "planted_force_counters",
             "segment_lane_retrain_counted_off", "segment_lane_retrain_counted_none", "table_commit_counted",
             "clock_loss_counted", "segment_lane_slip")

SUITES = {
    "field-ci": [name for name in CASES if name not in FULL_ONLY],
    "field-full": list(CASES),
    # both images at full length, for the line coverage of rtl/
    "all-full": board_cases.SUITES["full"] + [name for name in CASES if name not in board_cases.SUITES["full"]],
}

board_cases.CASES.update(CASES)
board_cases.SUITES.update(SUITES)
