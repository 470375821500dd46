# Stimulus and expected frames for the top-level testbench

import dataclasses
import pathlib
import random

from model import geometry as geo
from model import lanes
from model import segments as model_segments
from model import trigger

BIT_PS = 2080
CROSSING_PS = 24960
STIMULUS_LANES = 35
RESERVED_BASE = 32
COMMAND_LANE = 34

CHECK_EXACT = 0
CHECK_BANK_SWITCH = 1
CHECK_DISTURBED = 2
CHECK_IGNORED = 3

TABLE_KIND = {"wire": 0, "strip": 1, "window": 2, "segment": 3}


@dataclasses.dataclass
class Outcome:
    # one way of deciding a crossing: table state, bank and masked lanes. The field image adds the
    # INNER_CONTROL value that the crossing took, its masked segment lanes and its segment window table.
    tables: str = "base"
    bank: int = 0
    lane_mask: int = 0
    control: int = None
    segment_mask: int = 0
    segment_table: str = "segment"


@dataclasses.dataclass
class Scenario:
    name: str
    hits: list
    first_number: int = 0
    commands: dict = dataclasses.field(default_factory=dict)
    offsets_ps: list = None
    drifts: dict = dataclasses.field(default_factory=dict)
    flips: dict = dataclasses.field(default_factory=dict)
    settle: int = 800
    modes: dict = dataclasses.field(default_factory=dict)
    normal: dict = dataclasses.field(default_factory=dict)
    alternative: dict = dataclasses.field(default_factory=dict)
    events: list = dataclasses.field(default_factory=list)
    plusargs: list = dataclasses.field(default_factory=list)
    tables: dict = dataclasses.field(default_factory=dict)
    table_folder: str = None
    expect_failure: bool = False
    seed: int = 1
    timing_phase_ps: int = 0
    notes: list = dataclasses.field(default_factory=list)
    quick: bool = False
    short_start: bool = False
    absent: dict = dataclasses.field(default_factory=dict)
    files: dict = dataclasses.field(default_factory=dict)
    accept_latency: int = None
    sending: list = dataclasses.field(default_factory=list)
    command_down: list = dataclasses.field(default_factory=list)
    allow_full_drops: bool = False
    allow_duplicates: bool = False
    minimum_events: int = 0
    quiet: dict = dataclasses.field(default_factory=dict)
    loose_mask: list = dataclasses.field(default_factory=list)
    relocks: list = dataclasses.field(default_factory=list)
    reference_lane: int = None
    decode_phases: list = dataclasses.field(default_factory=list)
    field: bool = False
    default: Outcome = dataclasses.field(default_factory=Outcome)
    segments: dict = dataclasses.field(default_factory=dict)
    sender_eras: list = dataclasses.field(default_factory=list)
    counter_eras: list = dataclasses.field(default_factory=list)
    planted_number_shift: int = 0
    reference_moves: list = dataclasses.field(default_factory=list)
    bad_event_lines: list = dataclasses.field(default_factory=list)

    @property
    def crossings(self):
        return len(self.hits)

    def number(self, index):
        return (self.first_number + index) % lanes.ORBIT

    def outcome(self, index):
        return self.normal.get(index, self.default)

    # segment lanes of the field image

    def sent_number(self, index):
        # The sender numbers its crossings as the board does after each crossing-counter reset
        zero = -self.first_number
        for first, value in self.sender_eras:
            if index >= first:
                zero = value
        return (index - zero) % lanes.ORBIT

    def segment_words(self, index, shift=0):
        words = self.segments.get(index, (0, 0))
        idle = model_segments.idle_word(self.sent_number(index) + shift)
        return tuple(word if (word >> 9) & 1 else idle for word in words)

    def compare_number(self, index):
        # The board's number of the crossing, or -1 while its counter is not synchronized
        number = -1
        for first, zero in self.counter_eras:
            if index >= first:
                number = -1 if zero is None else (index - zero) % lanes.ORBIT
        return number

    def set_range(self, first, last, mode, normal=None, alternative=None):
        for index in range(max(first, 0), min(last, self.crossings - 1) + 1):
            self.modes[index] = mode
            if normal is not None:
                self.normal[index] = normal
            if alternative is not None:
                self.alternative[index] = alternative


# lane timing

def random_offsets(rng, skews=None, spread_ps=CROSSING_PS):
    # Every lane gets a whole-crossing skew and a phase of any number of ps below spread_ps
    offsets = []
    for lane in range(STIMULUS_LANES):
        skew = rng.randrange(5) if skews is None else skews[lane]
        offsets.append(skew * CROSSING_PS + rng.randrange(spread_ps))
    return offsets


def group_offsets(rng, left_skew, right_skew, static_ps=600):
    # Lanes 0 to 15 and 16 to 31 are whole crossings apart, with a common phase and small static offsets
    phase = rng.randrange(CROSSING_PS - static_ps)
    offsets = []
    for lane in range(STIMULUS_LANES):
        skew = left_skew if lane < 16 else right_skew
        if lane >= geo.NUM_LANES:
            skew = rng.randrange(5)
        offsets.append(skew * CROSSING_PS + phase + rng.randrange(static_ps))
    return offsets


def latest_lane(offsets):
    return max(range(geo.NUM_LANES), key=lambda lane: offsets[lane])


# table words

def copy_tables(tables):
    return trigger.Tables([[list(ram) for ram in rams] for rams in tables.wire], [list(ram) for ram in tables.strip],
                          [list(ram) for ram in tables.window])


def set_table_word(tables, kind, index, address, value):
    if kind == "wire":
        tables.wire[index >> 2][index & 3][address] = value
    elif kind == "strip":
        tables.strip[index][address] = value
    else:
        tables.window[index][address] = value


def block_file(words_by_address, limit=363):
    # Table blocks for the block write, from (kind, index, address within a bank) to word
    lines = []
    run = []

    def flush():
        if run:
            kind, index, address = run[0][0]
            lines.append(f"block {(TABLE_KIND[kind] << 24) | (index << 16) | address:08x} {len(run)}")
            lines.extend(f"{word:05x}" for _, word in run)

    for key in sorted(words_by_address, key=lambda key: (TABLE_KIND[key[0]], key[1], key[2])):
        word = words_by_address[key]
        if run and (run[-1][0][:2] != key[:2] or run[-1][0][2] + 1 != key[2] or len(run) == limit):
            flush()
            run = []
        run.append((key, word))
    flush()
    return "".join(line + "\n" for line in lines)


def load_events(edits):
    # Register writes that put (kind, index, address within a bank, word) into the shadow bank
    events = []
    for kind, index, address, word in edits:
        events.append(f"write 0022 {(TABLE_KIND[kind] << 24) | (index << 16) | address:08x}")
        events.append(f"write 0023 {word:08x} 200")
    return events


# expected frames

class Renderer:
    def __init__(self, kind):
        self.kind = kind
        self.cache = {}
        self.held = {}

    def frames(self, scenario, index, outcome):
        hits = scenario.hits[index]
        number = scenario.number(index)
        # Cases share the renderer, so the key names the table set by identity and not by its label.
        # The renderer holds each table set, so that no identity is reused.
        tables = scenario.tables.get(outcome.tables)
        self.held[id(tables)] = tables
        key = (hits, number % 12, id(tables), outcome.bank, outcome.lane_mask)
        inner = None
        if outcome.control is not None:
            inner = field_inputs(scenario, index, outcome)
            self.held[id(inner.table)] = inner.table
            key += (id(inner.table), inner.segments, inner.lane_mask, outcome.control, inner.crossing_number)
        if key not in self.cache:
            if self.kind == "loopback":
                self.cache[key] = loopback_frames(hits, number, outcome.lane_mask)
            else:
                result = trigger.process_crossing(hits, scenario.tables[outcome.tables], bank=outcome.bank,
                                                  lane_mask=outcome.lane_mask, index=number % 12, inner=inner)
                self.cache[key] = result.frames
        return self.cache[key]


def field_inputs(scenario, index, outcome):
    # What the check of the field image takes for one crossing
    return model_segments.Inner(scenario.tables[outcome.segment_table], scenario.segment_words(index),
                                outcome.segment_mask, model_segments.Control.unpack(outcome.control),
                                crossing_number=scenario.compare_number(index))


def loopback_frames(hits, number, lane_mask):
    # The loopback sends lanes 0, 16 and 31 (6 bits) and the any-lane-masked bit
    def lane_hits(lane):
        return 0 if (lane_mask >> lane) & 1 else (hits >> (geo.LANE_BITS * lane)) & 0x3FF

    payload = lane_hits(0) | (lane_hits(16) << 10) | ((lane_hits(31) & 0x3F) << 20) | ((1 if lane_mask else 0) << 27)
    return trigger.output_frames(payload, number % 12)


def pack_frames(frames):
    return frames[0] | (frames[1] << 12) | (frames[2] << 24)


# files

def write(scenario, folder, renderer):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # lane frames
    streams = [[] for _ in range(STIMULUS_LANES)]
    for index, hits in enumerate(scenario.hits):
        number = scenario.number(index)
        for lane, frame in enumerate(lanes.crossing_to_lane_frames(hits, number)):
            streams[lane].append(frame)
        words = scenario.segment_words(index, scenario.planted_number_shift) if scenario.field else (0, 0)
        for lane in range(2):
            streams[RESERVED_BASE + lane].append(lanes.encode_frame(words[lane], lanes.marker_of(number)))
        streams[COMMAND_LANE].append(lanes.command_frame(scenario.commands.get(index, "idle"), number))
    for lane, frames in enumerate(streams):
        (folder / f"lane_{lane:02d}.hex").write_text("".join(f"{frame:03x}\n" for frame in frames))

    # lane timing, which the lane driver takes from the origin on
    if min(scenario.offsets_ps) < 0:
        raise RuntimeError(f"lane {scenario.offsets_ps.index(min(scenario.offsets_ps))} starts "
                           f"{-min(scenario.offsets_ps)} ps before the origin")
    for lane in range(STIMULUS_LANES):
        lines = [f"offset {scenario.offsets_ps[lane]}"]
        lines += [f"drift {start} {amount} {ramp}" for start, amount, ramp in scenario.drifts.get(lane, [])]
        lines += [f"flip {crossing} {position}" for crossing, position in scenario.flips.get(lane, [])]
        if lane in scenario.absent:
            lines.append(f"absent {scenario.absent[lane]}")
        lines += [f"quiet {first} {last}" for first, last in scenario.quiet.get(lane, [])]
        (folder / f"lane_{lane:02d}.cfg").write_text("\n".join(lines) + "\n")

    # expected frames with their check mode
    counts = {}
    with open(folder / "expected.hex", "w") as out:
        for index in range(scenario.crossings):
            mode = scenario.modes.get(index, CHECK_EXACT)
            counts[mode] = counts.get(mode, 0) + 1
            if mode == CHECK_IGNORED:
                out.write(f"{mode << 72:020x}\n")
                continue
            normal = pack_frames(renderer.frames(scenario, index, scenario.outcome(index)))
            other = normal
            if index in scenario.alternative:
                other = pack_frames(renderer.frames(scenario, index, scenario.alternative[index]))
            out.write(f"{(mode << 72) | (other << 36) | normal:020x}\n")

    (folder / "events.txt").write_text("".join(line + "\n" for line in scenario.events))
    for name, text in scenario.files.items():
        (folder / name).write_text(text)
    return counts


def candidates_of(frames):
    first, second, _, _ = lanes.decode_output(frames)
    return (1 if first.threshold else 0) + (1 if second.threshold else 0)


def rng_for(name, seed):
    return random.Random(f"{name}:{seed}")
