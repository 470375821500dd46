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

    def __init__(self, context, name, body, control=CHECKING, segment_offsets=None, latency=board_cases.LATENCY):
        if context.kind != "top":
            raise RuntimeError(f"{name} needs the field image of sl_top")
        self.context = context
        self.table = segment_tables(context)
        result = cases.scenario(context, name, 0)
        result.field = True
        self.result = result
        self.rng = result.traffic.rng
        self.traffic = result.traffic
        settle = result.settle

        # lanes: a reference on a whole bit with a single decode crossing for commands, segment lanes placed
        # in bit periods from it
        reference, _ = board_cases.place_command_lane(result)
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
        result.sender_zero = self.zero
        result.counter_eras = [(self.zero, self.zero)]

        # load the shadow bank with the segment windows, commit it and turn the check on
        result.tables["segment"] = undefined_bank(self.table, 0)
        words = segment_words(self.table, 1)
        result.files["segments.txt"] = st.block_file(words)
        self.load = settle + 20
        self.start = self.load + len(words) * WORD_CROSSINGS + LOAD_MARGIN
        self.control = control
        result.default = Outcome(bank=1, control=control)
        result.events += [f"at {settle + 12}", "note segment lanes up", f"poll {SEGMENT_STATUS:04x} 0000003f 0000000c 2000",
                          f"check 0001 ffff0001 02000001",
                          f"at {self.load}", "note loading the segment windows into bank 1",
                          "check 0020 00000003 00000000", "load segments.txt 0", "commit 1 00000003",
                          f"write {INNER_CONTROL:04x} {control:08x}", f"check {INNER_CONTROL:04x} 000003f1 {control:08x}"]
        result.hits = result.hits[:self.load] + [0] * (self.start - self.load)
        result.set_range(0, self.load - 1, st.CHECK_IGNORED)
        result.set_range(self.load, self.start - 1, st.CHECK_BANK_SWITCH, normal=Outcome(bank=0, control=CONFIGURATION),
                         alternative=Outcome(bank=1, control=control))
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

    def finish(self, read_counters=True, tail=300, events=8):
        result = self.result
        end = len(result.hits)
        self.accept_body(events)
        if read_counters:
            kept, dropped, seen = self.counts(self.start, end)
            result.events += [f"after {end + 60}", "note reading the counters of the check",
                              f"check {SEGMENT_COUNT:04x} ffffffff {seen[0]:08x}",
                              f"check {SEGMENT_COUNT + 1:04x} ffffffff {seen[1]:08x}",
                              f"check {CHECK_KEPT:04x} ffffffff {kept:08x}",
                              f"check {CHECK_DROPPED:04x} ffffffff {dropped:08x}",
                              f"check {SEGMENT_STATUS:04x} 0000003f 0000000c"]
            result.notes.append(f"segments {seen[0]} and {seen[1]}, tracks kept {kept} and dropped {dropped} "
                                f"from index {self.start} to {end}")
        self.quiet(tail)
        return result


    def accept_body(self, count):
        # Accepts that read body crossings with segments, at least 4 crossings apart
        result = self.result
        delay = readout_check.command_offsets(result)[0]
        chosen = sorted(index for index in range(self.start + 1, len(result.hits) - 1)
                        if index in result.segments or result.hits[index])
        picked = []
        for index in chosen[::max(1, len(chosen) // count)] if chosen else []:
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
    result = cases.scenario(context, "segment_table_golden", 1200)
    table = segment_tables(context)
    words = segment_words(table, 1)
    picked = dict(list(words.items())[:256])
    result.files["segments.txt"] = st.block_file(picked)
    start = result.settle + 20
    result.events += [f"at {start}", "note segment window words to the golden image", "check 0001 ffff0001 01010000",
                      "load segments.txt 0", "write 0022 03000005", "write 0023 0003f01c",
                      "check 0022 033f07ff 03000006", "write 0022 03040000", "write 0023 00000000",
                      "check 0022 033f07ff 03040001", "commit 1 00000003", "check 0020 00000001 00000001"]
    result.set_range(start, result.crossings, st.CHECK_BANK_SWITCH, normal=Outcome("base", 0),
                     alternative=Outcome("base", 1))
    result.plusargs.append("+expect_alternative")
    result.notes.append(f"{len(picked)} segment window words of merge unit 0 and one word of index 4 written, "
                        f"then bank 1 committed")
    return result


CASES = {
    "segment_inside": segment_inside,
    "segment_outside": segment_outside,
    "no_segment": no_segment,
    "segment_table_golden": segment_table_golden,
}
IMAGES = {"segment_table_golden": "golden"}

SUITES = {
    "field-ci": list(CASES),
    "field-full": list(CASES),
}

board_cases.CASES.update(CASES)
board_cases.SUITES.update(SUITES)
