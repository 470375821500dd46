# Trigger path

from dataclasses import dataclass, field
from typing import List

import numpy as np

from . import geometry as geo
from .geometry import signed
from .lanes import encode_frame


@dataclass
class WireTrack:
    valid: int = 0
    point: int = 0
    layers: int = 0
    angle: int = 0
    charge: int = 0

    def pack(self):
        return (self.valid << 16) | (self.point << 10) | (self.layers << 7) | ((self.angle & 0x3F) << 1) | self.charge

    @classmethod
    def unpack(cls, word):
        return cls((word >> 16) & 1, (word >> 10) & 0x3F, (word >> 7) & 7, signed(word >> 1, 6), word & 1)


@dataclass
class StripTrack:
    valid: int = 0
    point: int = 0
    layers: int = 0
    angle: int = 0

    def pack(self):
        return (self.valid << 12) | (self.point << 7) | (self.layers << 4) | (self.angle & 0xF)

    @classmethod
    def unpack(cls, word):
        return cls((word >> 12) & 1, (word >> 7) & 0x1F, (word >> 4) & 7, signed(word, 4))


@dataclass
class Partner:
    threshold: int = 0
    slot: int = 0

    def pack(self):
        return (self.threshold << 2) | self.slot

    @classmethod
    def unpack(cls, word):
        return cls((word >> 2) & 0xF, word & 3)


@dataclass
class Candidate:
    charge: int = 0
    region: int = 0
    threshold: int = 0

    def pack(self):
        return (self.charge << 12) | (self.region << 4) | self.threshold

    @classmethod
    def unpack(cls, word):
        return cls((word >> 12) & 1, (word >> 4) & 0xFF, word & 0xF)


@dataclass
class Tables:
    wire: list
    strip: list
    window: list

    def arrays(self):
        # The arrays are a snapshot taken on first use, so build a new Tables after editing the lists
        if getattr(self, "_arrays", None) is None:
            self._arrays = (np.array(self.wire, dtype=np.int32), np.array(self.strip, dtype=np.int32),
                            np.array(self.window, dtype=np.int32))
        return self._arrays


@dataclass
class CrossingResult:
    wire: List[WireTrack]
    wire_filtered: List[WireTrack]
    strip: List[StripTrack]
    strip_filtered: List[StripTrack]
    slots: List[StripTrack]
    partners: List[List[Partner]]
    candidates: List[Candidate]
    payload: int
    frames: List[int]
    hits: int = 0
    bank: int = 0
    clock_lost: int = 0
    lane_mask: int = 0
    index: int = 0
    stations: dict = field(default_factory=dict, repr=False)
    codes: list = field(default_factory=list, repr=False)
    check: object = None


# table words

def wire_address(bank, m2_offset, m1_offset):
    return (bank << 9) | (m2_offset << 5) | m1_offset


def strip_address(bank, m3_local, m2_offset, m1_offset):
    return (bank << 9) | (m3_local << 7) | (m2_offset << 4) | m1_offset


def window_address(bank, half, wire_angle, strip_angle):
    return (bank << 11) | (half << 10) | ((wire_angle & 0x3F) << 4) | (strip_angle & 0xF)


def wire_word(valid, charge, angle):
    return (valid << 17) | (charge << 16) | ((angle & 0x3F) << 10)


def strip_word(valid, angle):
    return (valid << 17) | ((angle & 0xF) << 13)


# matchers

def wire_matcher(m, stations, table, bank):
    counts3, alive3 = stations["wire_m3"]
    counts2, alive2 = stations["wire_m2"]
    counts1, alive1 = stations["wire_m1"]
    (first2, size2), (first1, size1) = geo.wire_windows(m)
    best2 = geo.best_points(counts2, alive2, first2, size2)
    best1 = geo.best_points(counts1, alive1, first1, size1)

    best_key, best = None, WireTrack()
    for j in range(geo.M3_PER_MATCHER):
        point3 = 4 * m + j
        if not alive3[point3]:
            continue
        for k in range(4):
            entry2, entry1 = best2[k >> 1], best1[k & 1]
            if entry2 is None or entry1 is None:
                continue
            word = table[j][wire_address(bank, entry2[0] - first2, entry1[0] - first1)]
            layers = counts3[point3] + entry2[1] + entry1[1]
            if not (word >> 17) & 1 or layers < geo.WIRE_MIN_LAYERS:
                continue
            angle = signed(word >> 10, 6)
            key = (-layers, abs(angle), point3, k)
            if best_key is None or key < best_key:
                best_key, best = key, WireTrack(1, point3, layers, angle, (word >> 16) & 1)
    return best


def strip_matcher(s, stations, table, bank):
    counts3, alive3 = stations["strip_m3"]
    counts2, alive2 = stations["strip_m2"]
    counts1, alive1 = stations["strip_m1"]
    (first2, size2), (first1, size1) = geo.strip_windows(s)
    best3 = geo.best_points(counts3, alive3, 4 * s, geo.M3_PER_MATCHER)
    best2 = geo.best_points(counts2, alive2, first2, size2)
    best1 = geo.best_points(counts1, alive1, first1, size1)

    best_key, best = None, StripTrack()
    for k in range(8):
        entry3, entry2, entry1 = best3[k >> 2], best2[(k >> 1) & 1], best1[k & 1]
        if entry3 is None or entry2 is None or entry1 is None:
            continue
        word = table[strip_address(bank, entry3[0] - 4 * s, entry2[0] - first2, entry1[0] - first1)]
        layers = entry3[1] + entry2[1] + entry1[1]
        if not (word >> 17) & 1 or layers < geo.STRIP_MIN_LAYERS:
            continue
        angle = signed(word >> 13, 4)
        key = (-layers, abs(angle), entry3[0], k)
        if best_key is None or key < best_key:
            best_key, best = key, StripTrack(1, entry3[0], layers, angle)
    return best


def remove_edge_duplicates(tracks, blank):
    kept = list(tracks)
    for m in range(len(tracks) - 1):
        lower, upper = tracks[m], tracks[m + 1]
        if not (lower.valid and upper.valid) or abs(upper.point - lower.point) > 3:
            continue
        if upper.layers > lower.layers:
            kept[m] = blank
        else:
            kept[m + 1] = blank
    return kept


def rank_strips(tracks):
    present = [(s, track) for s, track in enumerate(tracks) if track.valid]
    present.sort(key=lambda entry: (-entry[1].layers, abs(entry[1].angle), entry[0]))
    slots = [track for _, track in present[:geo.NUM_STRIP_SLOTS]]
    return slots + [StripTrack()] * (geo.NUM_STRIP_SLOTS - len(slots))


def window_codes(track, window, slots, bank):
    codes = []
    for strip in slots:
        if track.valid and strip.valid:
            half = 1 if strip.point >= 16 else 0
            codes.append(window[window_address(bank, half, track.angle, strip.angle)] & 0xF)
        else:
            codes.append(0)
    return codes


def best_partners(codes):
    found = [Partner(code, slot) for slot, code in enumerate(codes) if code]
    found.sort(key=lambda partner: (-partner.threshold, partner.slot))
    return (found + [Partner(), Partner()])[:2]


def sort_candidates(tracks, partners, slots):
    def key(m, partner):
        return (-partner.threshold, -(tracks[m].layers + slots[partner.slot].layers), tracks[m].point)

    def candidate(m, partner):
        region = ((tracks[m].point >> 1) << 3) | (slots[partner.slot].point >> 2)
        return Candidate(tracks[m].charge, region, partner.threshold)

    contenders = [m for m in range(len(tracks)) if tracks[m].valid and partners[m][0].threshold]
    if not contenders:
        return [Candidate(), Candidate()]
    first = min(contenders, key=lambda m: key(m, partners[m][0]))
    excluded = partners[first][0].slot

    # pick a partner that avoids the first candidate's strip track
    choices = []
    for m in contenders:
        if m == first:
            continue
        chosen, sharing = partners[m][0], False
        if chosen.slot == excluded:
            if partners[m][1].threshold:
                chosen = partners[m][1]
            else:
                sharing = True
        choices.append(((sharing, key(m, chosen)), m, chosen))
    if not choices:
        return [candidate(first, partners[first][0]), Candidate()]
    _, second, chosen = min(choices, key=lambda entry: entry[0])
    return [candidate(first, partners[first][0]), candidate(second, chosen)]


# output

def output_payload(candidates, clock_lost, lane_mask, segment_mask=0, checked=False):
    payload = candidates[0].pack() | (candidates[1].pack() << 13)
    return (payload | ((clock_lost & 1) << 26) | ((1 if lane_mask else 0) << 27) | ((1 if segment_mask else 0) << 28)
            | ((1 if checked else 0) << 29))


def output_frames(payload, index):
    marker = 1 if index == 0 else 0
    return [encode_frame((payload >> (10 * lane)) & 0x3FF, marker) for lane in range(3)]


def station_points(hits):
    stations = {}
    for station in geo.STATIONS:
        counts = geo.point_counts(hits, station)
        stations[station] = (counts, geo.decluster(counts))
    return stations


def process_crossing(hits, tables, bank=0, clock_lost=0, lane_mask=0, index=0, inner=None):
    hits &= ~geo.lane_mask_bits(lane_mask) & ((1 << geo.NUM_HITS) - 1)
    stations = station_points(hits)

    # matchers and edge duplicates
    wire = [wire_matcher(m, stations, tables.wire[m], bank) for m in range(geo.NUM_WIRE_MATCHERS)]
    strip = [strip_matcher(s, stations, tables.strip[s], bank) for s in range(geo.NUM_STRIP_MATCHERS)]
    wire_filtered = remove_edge_duplicates(wire, WireTrack())
    strip_filtered = remove_edge_duplicates(strip, StripTrack())

    # merge and sort
    slots = rank_strips(strip_filtered)
    codes = [window_codes(wire_filtered[m], tables.window[m], slots, bank) for m in range(geo.NUM_WIRE_MATCHERS)]
    limited, check, segment_mask, checked = codes, None, 0, False

    # inner-station check, field image only
    if inner is not None:
        from . import segments
        check = segments.lost_check(wire_filtered) if clock_lost else segments.scalar_check(wire_filtered, codes, inner, bank)
        limited = [[min(code, limit) for code in row] for row, limit in zip(codes, check.limits)]
        segment_mask, checked = check.lane_mask, check.checked

    partners = [best_partners(row) for row in limited]
    candidates = sort_candidates(wire_filtered, partners, slots)
    if clock_lost:
        candidates = [Candidate(), Candidate()]

    payload = output_payload(candidates, clock_lost, lane_mask, segment_mask, checked)
    return CrossingResult(wire, wire_filtered, strip, strip_filtered, slots, partners, candidates, payload,
                          output_frames(payload, index), hits, bank, clock_lost & 1, lane_mask, index, stations,
                          codes, check)
