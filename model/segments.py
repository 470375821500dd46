# Inner-station segments and check

import pathlib
from dataclasses import dataclass, field as dataclass_field
from typing import Tuple

import numpy as np

from . import batch, field
from . import geometry as geo
from .lanes import ORBIT

# segment word
POSITION_BITS = 6
ANGLE_BITS = 3
POSITIONS = 1 << POSITION_BITS
ANGLE_LOW = -(1 << (ANGLE_BITS - 1))
ANGLE_HIGH = (1 << (ANGLE_BITS - 1)) - 1
VALID = 1 << (POSITION_BITS + ANGLE_BITS)
NUMBER_MASK = VALID - 1
LANES = 2

# window table of one merge unit
MERGE_UNITS = geo.NUM_MERGE_UNITS
BANK_WORDS = 1024
TABLE_WORDS = 2 * BANK_WORDS
FALLBACK = 0
NO_LIMIT = 15
CONFIGURATION = 0x300

SEED = 11
CALIBRATION_MUONS = 400_000
POSITION_MARGIN = 1

# mean noise segments per crossing in the sector (assumed)
NOISE_SEGMENTS = 0.1


def segment_word(position, angle):
    if not 0 <= position < POSITIONS or not ANGLE_LOW <= angle <= ANGLE_HIGH:
        raise ValueError(f"segment position {position} or angle {angle} out of range")
    return VALID | (position << ANGLE_BITS) | (angle & 0x7)


def unpack_segment(word):
    return (word >> 9) & 1, (word >> 3) & 0x3F, geo.signed(word, 3)


def idle_word(crossing_number):
    # A word without a segment carries the low bits of its crossing number
    return crossing_number % ORBIT & NUMBER_MASK


def numbering_error(word, crossing_number):
    # A negative crossing number stands for a counter that is not synchronized, which compares nothing
    if crossing_number < 0 or (word >> 9) & 1:
        return False
    return (word & NUMBER_MASK) != idle_word(crossing_number)


def window_entry(position_low, position_high, angle_low, angle_high):
    return (((position_low & 0x3F) << 12) | ((position_high & 0x3F) << 6) | ((angle_low & 0x7) << 3)
            | (angle_high & 0x7))


def unpack_entry(entry):
    return (entry >> 12) & 0x3F, (entry >> 6) & 0x3F, geo.signed(entry >> 3, 3), geo.signed(entry, 3)


EMPTY = window_entry(POSITIONS - 1, 0, ANGLE_HIGH, ANGLE_LOW)


def confirms(entry, word):
    valid, position, angle = unpack_segment(word)
    low, high, angle_low, angle_high = unpack_entry(entry)
    return bool(valid) and low <= position <= high and angle_low <= angle <= angle_high


def table_address(bank, local_point, wire_angle):
    return (bank << 10) | ((local_point & 0xF) << 6) | (wire_angle & 0x3F)


@dataclass
class Control:
    enabled: int = 0
    fallback: int = FALLBACK
    off_when_masked: Tuple[int, int] = (1, 1)

    def pack(self):
        return ((self.enabled & 1) | ((self.fallback & 0xF) << 4) | ((self.off_when_masked[0] & 1) << 8)
                | ((self.off_when_masked[1] & 1) << 9))

    @classmethod
    def unpack(cls, word):
        return cls(word & 1, (word >> 4) & 0xF, ((word >> 8) & 1, (word >> 9) & 1))


def checking(fallback=FALLBACK):
    # Control after the host has loaded the segment tables and turned the check on
    return Control(1, fallback, (1, 1))


def check_active(control, lane_mask):
    if not control.enabled:
        return False
    return not any((lane_mask >> lane) & 1 and control.off_when_masked[lane] for lane in range(LANES))


def usable_segments(words, lane_mask):
    # A masked lane carries no segment
    return [0 if (lane_mask >> lane) & 1 else word & 0x3FF for lane, word in enumerate(words)]


def crossing_mask(words, lane_mask, frame_errors, crossing_number):
    # A failed frame or a word of another crossing masks its lane for the crossing
    mask = (lane_mask | frame_errors) & 0x3
    errors = 0
    for lane in range(LANES):
        if not (mask >> lane) & 1 and numbering_error(words[lane], crossing_number):
            errors |= 1 << lane
    return mask | errors, errors


# check of one crossing

@dataclass
class Inner:
    table: list
    segments: Tuple[int, int] = (0, 0)
    lane_mask: int = 0
    control: Control = dataclass_field(default_factory=checking)
    frame_errors: int = 0
    crossing_number: int = -1


@dataclass
class Check:
    active: bool
    lane_mask: int
    segments: list
    confirmed: list
    limits: list
    kept: int
    dropped: int
    numbering_errors: int = 0

    @property
    def checked(self):
        return self.active and self.lane_mask == 0


def lost_check(tracks):
    # A clock-lost crossing reads as checked by nothing, with both segment lanes masked
    return Check(False, 0x3, [0] * LANES, [False] * len(tracks), [NO_LIMIT] * len(tracks), 0, 0)


def scalar_check(tracks, codes, inner, bank):
    lane_mask, errors = crossing_mask(inner.segments, inner.lane_mask, inner.frame_errors, inner.crossing_number)
    active = check_active(inner.control, lane_mask)
    words = usable_segments(inner.segments, lane_mask)
    confirmed, limits, kept, dropped = [], [], 0, 0
    for m, track in enumerate(tracks):
        entry = inner.table[m // 4][table_address(bank, track.point, track.angle)]
        found = bool(track.valid) and any(confirms(entry, word) for word in words)
        confirmed.append(found)
        limits.append(inner.control.fallback if active and track.valid and not found else NO_LIMIT)
        if active and track.valid and max(codes[m]) > inner.control.fallback:
            kept += found
            dropped += not found
    return Check(active, lane_mask, words, confirmed, limits, kept, dropped, errors)


# check of many crossings

@dataclass
class BatchInner:
    table: np.ndarray
    segments: np.ndarray
    lane_mask: np.ndarray
    control: Control = dataclass_field(default_factory=checking)
    frame_errors: object = 0
    crossing_numbers: object = -1

    def rows(self, start, stop):
        def part(value):
            return value if np.ndim(value) == 0 else value[start:stop]
        return BatchInner(self.table, self.segments[start:stop], part(self.lane_mask), self.control,
                          part(self.frame_errors), part(self.crossing_numbers))


def batch_check(wire, bank, code, inner):
    crossings = wire["valid"].shape[0]
    control = inner.control
    segments = np.asarray(inner.segments, dtype=np.int64)

    # lanes masked for the crossing, failed frames and numbering errors included
    lane_mask = np.broadcast_to(np.asarray(inner.lane_mask, dtype=np.int64), (crossings,))
    lane_mask = lane_mask | np.broadcast_to(np.asarray(inner.frame_errors, dtype=np.int64), (crossings,))
    numbers = np.broadcast_to(np.asarray(inner.crossing_numbers, dtype=np.int64), (crossings,))
    errors = np.zeros(crossings, dtype=np.int64)
    for lane in range(LANES):
        word = segments[:, lane]
        wrong = ((numbers >= 0) & ((lane_mask >> lane) & 1 == 0) & ((word >> 9) & 1 == 0)
                 & ((word & NUMBER_MASK) != (numbers % ORBIT & NUMBER_MASK)))
        errors |= wrong.astype(np.int64) << lane
    lane_mask = (lane_mask | errors) & 0x3
    masked = [((lane_mask >> lane) & 1).astype(bool) for lane in range(LANES)]
    active = np.full(crossings, bool(control.enabled))
    for lane in range(LANES):
        if control.off_when_masked[lane]:
            active &= ~masked[lane]

    # window entry of every wire track
    address = (bank[:, None] << 10) | ((wire["point"] & 0xF) << 6) | (wire["angle"] & 0x3F)
    unit = np.arange(geo.NUM_WIRE_MATCHERS)[None, :] // 4
    entry = np.asarray(inner.table, dtype=np.int64)[unit, address]
    low, high = (entry >> 12) & 0x3F, (entry >> 6) & 0x3F
    angle_low, angle_high = batch.signed_field(entry >> 3, 3), batch.signed_field(entry, 3)

    # compare with both segments, inclusive edges
    track = wire["valid"] > 0
    confirmed = np.zeros(track.shape, dtype=bool)
    for lane in range(LANES):
        word = np.where(masked[lane], 0, segments[:, lane] & 0x3FF)
        valid = (((word >> 9) & 1) > 0)[:, None]
        position = ((word >> 3) & 0x3F)[:, None]
        angle = batch.signed_field(word, 3)[:, None]
        confirmed |= valid & (low <= position) & (position <= high) & (angle_low <= angle) & (angle <= angle_high)
    confirmed &= track

    unconfirmed = active[:, None] & track & ~confirmed
    needs = active[:, None] & track & (code.max(axis=2) > control.fallback)
    return {"limit": np.where(unconfirmed, control.fallback, NO_LIMIT), "confirmed": confirmed, "active": active,
            "kept": (needs & confirmed).sum(axis=1), "dropped": (needs & ~confirmed).sum(axis=1),
            "segment_masked": masked[0] | masked[1], "segment_mask": lane_mask, "numbering_errors": errors}


# segments of muons and noise

def quantize(position, angle):
    # Return the words of the segments inside the station and 0 elsewhere. The sender limits the angle.
    point = np.floor(position).astype(np.int64)
    bins = np.clip(np.rint(angle), ANGLE_LOW, ANGLE_HIGH).astype(np.int64)
    inside = (point >= 0) & (point < POSITIONS)
    return np.where(inside, VALID | (np.clip(point, 0, POSITIONS - 1) << 3) | (bins & 0x7), 0)


def muon_segments(rng, charge, pt, wire, strip, efficiency=True):
    count = len(pt)
    position, angle = field.inner_coordinates(charge, pt, wire, strip, rng.standard_normal((2, count)),
                                              rng.standard_normal((2, count)))
    words = quantize(position, angle)
    if efficiency:
        words = np.where(rng.random(count) < field.INNER_EFFICIENCY, words, 0)
    return words


def send(rng, muon_words, rate, crossing_numbers=None):
    # Add Poisson noise segments to the muon segments of each crossing and send two of them. The
    # sender is taken to pick them in an order that does not depend on their origin (assumed).
    muon_words = np.asarray(muon_words, dtype=np.int64).reshape(len(muon_words), -1)
    crossings = muon_words.shape[0]
    if crossing_numbers is None:
        crossing_numbers = np.arange(crossings)
    counts = rng.poisson(rate, crossings) if rate > 0 else np.zeros(crossings, dtype=np.int64)
    most = int(counts.max(initial=0))
    noise = VALID | (rng.integers(0, POSITIONS, (crossings, most)) << 3) | rng.integers(0, 8, (crossings, most))
    noise = np.where(np.arange(most)[None, :] < counts[:, None], noise, 0)
    found = np.concatenate([muon_words, noise, np.zeros((crossings, LANES), dtype=np.int64)], axis=1)
    order = np.argsort(np.where(found > 0, rng.random(found.shape), 2.0), axis=1, kind="stable")
    sent = np.take_along_axis(found, order[:, :LANES], axis=1)

    # fill the words without a segment with the crossing number
    idle = (np.asarray(crossing_numbers, dtype=np.int64) % ORBIT & NUMBER_MASK)[:, None]
    return np.where(sent > 0, sent, idle)


# window table generator

def calibration_muons(rng, count):
    # Spread the muons evenly over the square-root scale of the wire angle, so every bin gets muons
    scale = rng.uniform(-1, 1, count)
    curvature = np.sign(scale) * scale ** 2 / field.MIN_PT
    charge = np.where(curvature < 0, -1, 1)
    pt = 1 / np.maximum(np.abs(curvature), 1e-3)
    return (charge, pt, rng.uniform(0, field.WIRE_POINTS, count), rng.uniform(0, field.STRIP_POINTS, count))


def generate(table_set, seed=SEED, muons=CALIBRATION_MUONS, chunk=20000, report=None):
    rng = np.random.default_rng(seed)
    cells = TABLE_WORDS // 2
    low = np.full((MERGE_UNITS, cells), POSITIONS)
    high = np.full((MERGE_UNITS, cells), -1)
    angle_low = np.full((MERGE_UNITS, cells), ANGLE_HIGH + 1)
    angle_high = np.full((MERGE_UNITS, cells), ANGLE_LOW - 1)

    # widen each cell's ranges over the segments of the muons that reach it
    for start in range(0, muons, chunk):
        size = min(chunk, muons - start)
        charge, pt, wire, strip = calibration_muons(rng, size)
        bits = field.muon_bits_batch(rng, charge, pt, wire, strip)
        words = muon_segments(rng, charge, pt, wire, strip, efficiency=False)
        tracks = batch.front(bits, table_set)["wire_filtered"]
        rows, matchers = np.nonzero((tracks["valid"] > 0) & (words[:, None] > 0))
        place = (matchers // 4, ((tracks["point"][rows, matchers] & 0xF) << 6) | (tracks["angle"][rows, matchers] & 0x3F))
        position = (words[rows] >> 3) & 0x3F
        angle = batch.signed_field(words[rows], 3)
        np.minimum.at(low, place, position)
        np.maximum.at(high, place, position)
        np.minimum.at(angle_low, place, angle)
        np.maximum.at(angle_high, place, angle)
        if report is not None and (start // chunk) % 5 == 4:
            report(f"  segment windows: {start + size} of {muons} muons")

    reached = high >= 0
    entries = np.where(reached, (((np.maximum(low - POSITION_MARGIN, 0)) << 12)
                                 | (np.minimum(high + POSITION_MARGIN, POSITIONS - 1) << 6)
                                 | ((angle_low & 0x7) << 3) | (angle_high & 0x7)), EMPTY)
    return np.concatenate([entries, entries], axis=1)


# files

def file_name(unit):
    return f"segment_{unit}.hex"


def write(table, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for unit in range(MERGE_UNITS):
        (folder / file_name(unit)).write_text("".join(f"{int(word):05x}\n" for word in table[unit]))


def read(folder):
    from .tables import read_words
    folder = pathlib.Path(folder)
    return np.array([read_words(folder / file_name(unit), TABLE_WORDS, 18) for unit in range(MERGE_UNITS)])


def check(folder, reference):
    try:
        table = read(folder)
    except (OSError, ValueError) as error:
        return [str(error)]
    mismatches = []
    for unit in range(MERGE_UNITS):
        for address in np.flatnonzero(table[unit] != reference[unit]):
            mismatches.append(f"{file_name(unit)} address {address:#05x}: {table[unit][address]:05x}, "
                              f"generator {reference[unit][address]:05x}")
    return mismatches
