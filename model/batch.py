# Trigger path on many crossings at once

import numpy as np

from . import geometry as geo


def signed_field(value, bits):
    value = value & ((1 << bits) - 1)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


def station_counts(bits, station):
    offsets, channels = geo.STATIONS[station]
    depth = len(offsets)
    size = depth * channels
    counts = np.zeros((bits.shape[0], size), dtype=np.int32)
    for shift, offset in enumerate(offsets):
        spread = np.repeat(bits[:, offset:offset + channels].astype(np.int32), depth, axis=1)
        counts[:, shift:] += spread[:, :size - shift]
    return counts


def decluster(counts):
    padded = np.pad(counts, ((0, 0), (1, 1)))
    return (counts > 0) & (padded[:, :-2] < counts) & (padded[:, 2:] <= counts)


def best_two(counts, alive, firsts, size):
    # Return points (-1 when absent) and counts, shape (crossings, windows, 2)
    total = counts.shape[1]
    index = np.asarray(firsts)[:, None] + np.arange(size)[None, :]
    inside = (index >= 0) & (index < total)
    safe = np.clip(index, 0, total - 1)
    rank = np.arange(size)[None, None, :]
    key = np.where(alive[:, safe] & inside[None], counts[:, safe] * 256 + (255 - rank), 0)
    rows = np.arange(key.shape[0])[:, None]
    windows = np.arange(key.shape[1])[None, :]

    points, hits = [], []
    for _ in range(2):
        pick = key.argmax(axis=2)
        best = key[rows, windows, pick]
        points.append(np.where(best > 0, index[windows, pick], -1))
        hits.append(np.where(best > 0, counts[rows, safe[windows, pick]], 0))
        key[rows, windows, pick] = 0
    return np.stack(points, axis=2), np.stack(hits, axis=2)


def wire_matchers(stations, table, bank):
    counts3, alive3 = stations["wire_m3"]
    crossings = counts3.shape[0]
    matchers = np.arange(geo.NUM_WIRE_MATCHERS)
    first2, first1 = 4 * matchers - 6, 6 * matchers - 13
    points2, hits2 = best_two(*stations["wire_m2"], first2, geo.WIRE_M2_WINDOW)
    points1, hits1 = best_two(*stations["wire_m1"], first1, geo.WIRE_M1_WINDOW)

    # combinations: axis 2 is the M3 point j, axis 3 is k = 2 i2 + i1
    rank2, rank1 = np.array([0, 0, 1, 1]), np.array([0, 1, 0, 1])
    alive = alive3.reshape(crossings, 16, 4)[:, :, :, None]
    count3 = counts3.reshape(crossings, 16, 4)[:, :, :, None]
    present = ((points2[:, :, rank2] >= 0) & (points1[:, :, rank1] >= 0))[:, :, None, :]
    exists = alive & present
    offset2 = (points2[:, :, rank2] - first2[None, :, None])[:, :, None, :]
    offset1 = (points1[:, :, rank1] - first1[None, :, None])[:, :, None, :]
    address = (bank[:, None, None, None] << 9) | (offset2 << 5) | offset1
    address = np.where(exists, address, 0)
    word = table[matchers[None, :, None, None], np.arange(4)[None, None, :, None], address]
    layers = count3 + (hits2[:, :, rank2] + hits1[:, :, rank1])[:, :, None, :]
    match = exists & ((word >> 17) & 1).astype(bool) & (layers >= geo.WIRE_MIN_LAYERS)
    angle = signed_field(word >> 10, 6)

    j = np.arange(4)[None, None, :, None]
    k = np.arange(4)[None, None, None, :]
    key = np.where(match, (layers << 12) | ((63 - np.abs(angle)) << 4) | ((3 - j) << 2) | (3 - k), 0)
    key = key.reshape(crossings, 16, 16)
    pick = key.argmax(axis=2)
    rows, windows = np.arange(crossings)[:, None], matchers[None, :]
    valid = key[rows, windows, pick] > 0

    def flat(array):
        return np.broadcast_to(array, key.shape[:2] + (4, 4)).reshape(crossings, 16, 16)[rows, windows, pick]

    return {
        "valid": valid.astype(np.int64),
        "point": np.where(valid, 4 * windows + pick // 4, 0),
        "layers": np.where(valid, flat(layers), 0),
        "angle": np.where(valid, flat(angle), 0),
        "charge": np.where(valid, (flat(word) >> 16) & 1, 0),
    }


def strip_matchers(stations, table, bank):
    crossings = stations["strip_m3"][0].shape[0]
    matchers = np.arange(geo.NUM_STRIP_MATCHERS)
    first3, first2, first1 = 4 * matchers, 4 * matchers - 2, 4 * matchers - 6
    points3, hits3 = best_two(*stations["strip_m3"], first3, 4)
    points2, hits2 = best_two(*stations["strip_m2"], first2, geo.STRIP_M2_WINDOW)
    points1, hits1 = best_two(*stations["strip_m1"], first1, geo.STRIP_M1_WINDOW)

    k = np.arange(8)
    rank3, rank2, rank1 = k >> 2, (k >> 1) & 1, k & 1
    p3, p2, p1 = points3[:, :, rank3], points2[:, :, rank2], points1[:, :, rank1]
    exists = (p3 >= 0) & (p2 >= 0) & (p1 >= 0)
    local3 = p3 - first3[None, :, None]
    address = ((bank[:, None, None] << 9) | (local3 << 7) | ((p2 - first2[None, :, None]) << 4)
               | (p1 - first1[None, :, None]))
    address = np.where(exists, address, 0)
    word = table[matchers[None, :, None], address]
    layers = hits3[:, :, rank3] + hits2[:, :, rank2] + hits1[:, :, rank1]
    match = exists & ((word >> 17) & 1).astype(bool) & (layers >= geo.STRIP_MIN_LAYERS)
    angle = signed_field(word >> 13, 4)

    key = np.where(match, (layers << 12) | ((15 - np.abs(angle)) << 5) | ((3 - local3) << 3) | (7 - k), 0)
    pick = key.argmax(axis=2)
    rows, windows = np.arange(crossings)[:, None], matchers[None, :]
    valid = key[rows, windows, pick] > 0
    return {
        "valid": valid.astype(np.int64),
        "point": np.where(valid, p3[rows, windows, pick], 0),
        "layers": np.where(valid, layers[rows, windows, pick], 0),
        "angle": np.where(valid, angle[rows, windows, pick], 0),
    }


def remove_edge_duplicates(tracks):
    valid, point, layers = tracks["valid"].astype(bool), tracks["point"], tracks["layers"]
    pair = valid[:, :-1] & valid[:, 1:] & (np.abs(point[:, 1:] - point[:, :-1]) <= 3)
    upper_wins = layers[:, 1:] > layers[:, :-1]
    removed = np.zeros_like(valid)
    removed[:, :-1] |= pair & upper_wins
    removed[:, 1:] |= pair & ~upper_wins
    return {name: np.where(removed, 0, value) for name, value in tracks.items()}


def rank_strips(tracks):
    index = np.arange(geo.NUM_STRIP_MATCHERS)[None, :]
    key = np.where(tracks["valid"] > 0, (tracks["layers"] << 8) | ((15 - np.abs(tracks["angle"])) << 3) | (7 - index), 0)
    order = np.argsort(-key, axis=1, kind="stable")[:, :geo.NUM_STRIP_SLOTS]
    rows = np.arange(key.shape[0])[:, None]
    filled = key[rows, order] > 0
    return {name: np.where(filled, value[rows, order], 0) for name, value in tracks.items()}


def window_codes(wire, slots, table, bank):
    matchers = np.arange(geo.NUM_WIRE_MATCHERS)
    half = (slots["point"] >= 16).astype(np.int64)
    address = ((bank[:, None, None] << 11) | (half[:, None, :] << 10) | ((wire["angle"][:, :, None] & 0x3F) << 4)
               | (slots["angle"][:, None, :] & 0xF))
    both = (wire["valid"][:, :, None] > 0) & (slots["valid"][:, None, :] > 0)
    return np.where(both, table[matchers[None, :, None], address] & 0xF, 0)


def best_partners(code):
    crossings = code.shape[0]
    slot = np.arange(geo.NUM_STRIP_SLOTS)[None, None, :]
    key = np.where(code > 0, code * 8 + (3 - slot), 0)
    rows, windows = np.arange(crossings)[:, None], np.arange(geo.NUM_WIRE_MATCHERS)[None, :]
    codes, slots_chosen = [], []
    for _ in range(2):
        pick = key.argmax(axis=2)
        best = key[rows, windows, pick]
        codes.append(np.where(best > 0, best >> 3, 0))
        slots_chosen.append(np.where(best > 0, pick, 0))
        key[rows, windows, pick] = 0
    return np.stack(codes, axis=2), np.stack(slots_chosen, axis=2)


def sort_candidates(wire, slots, codes, partner_slots):
    crossings = wire["valid"].shape[0]
    rows = np.arange(crossings)[:, None]
    contender = (wire["valid"] > 0) & (codes[:, :, 0] > 0)

    def key(code, slot):
        total = wire["layers"] + slots["layers"][rows, slot]
        return (code << 10) | (total << 6) | (63 - wire["point"])

    first_key = np.where(contender, key(codes[:, :, 0], partner_slots[:, :, 0]), 0)
    first = first_key.argmax(axis=1)
    has_first = first_key.max(axis=1) > 0
    excluded = partner_slots[np.arange(crossings), first, 0]

    # choose a partner that avoids the first candidate's strip track
    clash = partner_slots[:, :, 0] == excluded[:, None]
    second_partner = codes[:, :, 1] > 0
    use_second = clash & second_partner
    sharing = clash & ~second_partner
    code = np.where(use_second, codes[:, :, 1], codes[:, :, 0])
    slot = np.where(use_second, partner_slots[:, :, 1], partner_slots[:, :, 0])
    others = contender & (np.arange(geo.NUM_WIRE_MATCHERS)[None, :] != first[:, None])
    second_key = np.where(others, ((~sharing).astype(np.int64) << 14) | key(code, slot), 0)
    second = second_key.argmax(axis=1)
    has_second = second_key.max(axis=1) > 0

    def candidate(present, m, code, slot):
        line = np.arange(crossings)
        point = wire["point"][line, m]
        region = ((point >> 1) << 3) | (slots["point"][line, slot] >> 2)
        word = (wire["charge"][line, m] << 12) | (region << 4) | code
        return np.where(present, word, 0)

    line = np.arange(crossings)
    one = candidate(has_first, first, codes[line, first, 0], partner_slots[line, first, 0])
    two = candidate(has_second, second, code[line, second], slot[line, second])
    return np.stack([one, two], axis=1)


def pack_wire(tracks):
    return np.where(tracks["valid"] > 0, (1 << 16) | (tracks["point"] << 10) | (tracks["layers"] << 7)
                    | ((tracks["angle"] & 0x3F) << 1) | tracks["charge"], 0)


def pack_strip(tracks):
    return np.where(tracks["valid"] > 0, (1 << 12) | (tracks["point"] << 7) | (tracks["layers"] << 4)
                    | (tracks["angle"] & 0xF), 0)


def front(bits, tables, bank=None):
    # Run the crossings up to the window lookups, which the inner-station check does not change
    wire_table, strip_table, window_table = tables.arrays()
    crossings = bits.shape[0]
    bank = np.zeros(crossings, dtype=np.int64) if bank is None else np.broadcast_to(bank, (crossings,)).astype(np.int64)
    stations = {}
    for station in geo.STATIONS:
        counts = station_counts(bits, station)
        stations[station] = (counts, decluster(counts))

    wire = wire_matchers(stations, wire_table, bank)
    strip = strip_matchers(stations, strip_table, bank)
    wire_filtered = remove_edge_duplicates(wire)
    strip_filtered = remove_edge_duplicates(strip)
    slots = rank_strips(strip_filtered)
    return {"bank": bank, "wire": wire, "strip": strip, "wire_filtered": wire_filtered,
            "strip_filtered": strip_filtered, "slots": slots,
            "codes": window_codes(wire_filtered, slots, window_table, bank)}


def back(state, inner=None, detail=False):
    wire_filtered, slots, code = state["wire_filtered"], state["slots"], state["codes"]
    result = {}
    if inner is not None:
        # Import here, because segments imports this module
        from . import segments
        check = segments.batch_check(wire_filtered, state["bank"], code, inner)
        code = np.minimum(code, check["limit"][:, :, None])
        result.update(check)
    codes, partner_slots = best_partners(code)
    candidates = sort_candidates(wire_filtered, slots, codes, partner_slots)
    payload = candidates[:, 0] | (candidates[:, 1] << 13)
    if inner is not None:
        checked = result["active"] & ~result["segment_masked"]
        payload = payload | (result["segment_masked"].astype(np.int64) << 28) | (checked.astype(np.int64) << 29)
    result.update({"candidates": candidates, "payload": payload})
    if detail:
        result.update({
            "wire": pack_wire(state["wire"]), "wire_filtered": pack_wire(wire_filtered),
            "strip": pack_strip(state["strip"]), "strip_filtered": pack_strip(state["strip_filtered"]),
            "slots": pack_strip(slots), "partners": (codes << 2) | partner_slots,
        })
    return result


def process(bits, tables, bank=None, detail=False, inner=None):
    # bits is a (crossings, 320) array of 0 and 1; returns packed words like the scalar model
    return back(front(bits, tables, bank), inner, detail)


def process_in_chunks(bits, tables, bank=None, chunk=4096, inner=None):
    parts = []
    for start in range(0, bits.shape[0], chunk):
        part_bank = None if bank is None else bank[start:start + chunk]
        part_inner = None if inner is None else inner.rows(start, start + chunk)
        parts.append(process(bits[start:start + chunk], tables, part_bank, inner=part_inner))
    return {name: np.concatenate([part[name] for part in parts]) for name in parts[0]}
