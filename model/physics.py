# Efficiency and fake rate

import itertools
import math
import pathlib
import time

import numpy as np

from . import batch, field, segments, tables, trigger
from . import geometry as geo

CROSSING_RATE_KHZ = 40080.0
SEED = 4242
OCCUPANCIES = (0.005, 0.02, 0.05)

# region where a straight track crosses every layer
FIDUCIAL_WIRE = (2.0, 62.0)
FIDUCIAL_STRIP = (1.0, 31.0)
PT_POINTS = (2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 5.0, 5.5, 6.0, 6.5, 7.0, 7.5, 8.0, 9.0, 10.0, 11.0, 12.0, 13.0,
             14.0, 15.0, 16.0, 17.0, 18.0, 20.0, 22.0, 24.0, 26.0, 28.0, 30.0, 33.0, 36.0, 40.0, 45.0, 50.0,
             60.0, 70.0, 80.0, 100.0)

# stations as layer groups for the coincidence rules
COINCIDENCE = {
    "wire": ((3, 2, 2), geo.WIRE_MIN_LAYERS, field.WIRE_EFFICIENCY),
    "strip": ((2, 2, 2), geo.STRIP_MIN_LAYERS, field.STRIP_EFFICIENCY),
}


def coincidence_passes(kind, layer_hits):
    # layer_hits lists the hit flags of the layers in station order (M1 first)
    stations, minimum, _ = COINCIDENCE[kind]
    position, every_station = 0, True
    for size in stations:
        every_station &= any(layer_hits[position:position + size])
        position += size
    return every_station and sum(layer_hits) >= minimum


def analytic_coincidence(kind, efficiency=None):
    stations, _, default = COINCIDENCE[kind]
    p = default if efficiency is None else efficiency
    total = 0.0
    for pattern in itertools.product((0, 1), repeat=sum(stations)):
        if coincidence_passes(kind, pattern):
            hits = sum(pattern)
            total += p ** hits * (1 - p) ** (len(pattern) - hits)
    return total


def formula_coincidence(kind, efficiency=None):
    # Closed form: all layers, one missing, or two missing except a whole doublet station
    stations, _, default = COINCIDENCE[kind]
    p = default if efficiency is None else efficiency
    layers = sum(stations)
    doublets = sum(1 for size in stations if size == 2)
    return p ** layers + layers * p ** (layers - 1) * (1 - p) + (math.comb(layers, 2) - doublets) * p ** (layers - 2) * (1 - p) ** 2


def sampled_coincidence(kind, samples=1_000_000, seed=SEED, efficiency=None):
    stations, minimum, default = COINCIDENCE[kind]
    p = default if efficiency is None else efficiency
    hits = np.random.default_rng(seed).random((samples, sum(stations))) < p
    passed = hits.sum(axis=1) >= minimum
    position = 0
    for size in stations:
        passed &= hits[:, position:position + size].any(axis=1)
        position += size
    return float(passed.mean())


# single muons

def best_codes(candidates):
    return np.maximum(candidates[:, 0] & 0xF, candidates[:, 1] & 0xF)


def passing(codes):
    return np.array([(codes >= t).mean() for t in range(1, len(tables.THRESHOLDS) + 1)])


def turn_on(table_set, events, seed=SEED, report=print, inner=None):
    # With inner (segment table, noise rate, controls) the same muons also run with the check under
    # each control, and their segments come from a generator of their own, so the figures without it
    # do not move
    rng = np.random.default_rng(seed)
    efficiency = np.zeros((len(PT_POINTS), len(tables.THRESHOLDS)))
    checked = None if inner is None else np.zeros((len(inner["controls"]),) + efficiency.shape)
    segment_rng = np.random.default_rng(seed + 10)
    for row, pt in enumerate(PT_POINTS):
        charge, pts, wire, strip = field.sample_muons(rng, events, pt, rng.uniform(*FIDUCIAL_WIRE, events),
                                                      rng.uniform(*FIDUCIAL_STRIP, events))
        bits = field.muon_bits_batch(rng, charge, pts, wire, strip)
        if inner is None:
            result = batch.process_in_chunks(bits, table_set)
            efficiency[row] = passing(best_codes(result["candidates"]))
        else:
            words = segments.muon_segments(segment_rng, charge, pts, wire, strip)
            plain, checks = with_and_without(bits, table_set, inner, segments.send(segment_rng, words, inner["rate"]))
            efficiency[row] = passing(plain)
            for index, check in enumerate(checks):
                checked[index, row] = passing(check)
        if row % 8 == 7:
            report(f"  turn-on {row + 1}/{len(PT_POINTS)} points done (pT {pt:g} GeV)")
    return efficiency if inner is None else (efficiency, checked)


def with_and_without(bits, table_set, inner, lanes, chunk=4096):
    # Return the best candidate codes without the check and with it under each control, from one pass
    # up to the window lookups
    plain, checks = [], [[] for _ in inner["controls"]]
    for start in range(0, bits.shape[0], chunk):
        state = batch.front(bits[start:start + chunk], table_set)
        rows = lanes[start:start + chunk]
        plain.append(best_codes(batch.back(state)["candidates"]))
        for control, check in zip(inner["controls"], checks):
            check_inner = segments.BatchInner(inner["table"], rows, np.zeros(len(rows), dtype=np.int64), control)
            check.append(best_codes(batch.back(state, check_inner)["candidates"]))
    return np.concatenate(plain), [np.concatenate(check) for check in checks]


def crossing_point(curve, level):
    pts = np.array(PT_POINTS)
    for row in range(1, len(pts)):
        if curve[row - 1] < level <= curve[row]:
            return pts[row - 1] + (level - curve[row - 1]) * (pts[row] - pts[row - 1]) / (curve[row] - curve[row - 1])
    return float("nan")


def summarize_turn_on(efficiency, events):
    # Return per threshold: plateau, its error, efficiency at the threshold, and the pT of half the
    # plateau and of half the code 1 plateau
    pts = np.array(PT_POINTS)
    track_plateau = float(efficiency[pts >= 6.0, 0].mean())
    summary = []
    for t, threshold in enumerate(tables.THRESHOLDS):
        curve = efficiency[:, t]
        high = pts >= 2 * threshold
        plateau = float(curve[high].mean())
        error = math.sqrt(max(plateau * (1 - plateau), 1e-12) / (events * high.sum()))
        at = float(np.interp(threshold, pts, curve))
        summary.append((threshold, plateau, error, at, crossing_point(curve, 0.5 * plateau),
                        crossing_point(curve, 0.5 * track_plateau)))
    return summary


def whole_sector(table_set, events, seed=SEED):
    rng = np.random.default_rng(seed + 3)
    charge, pts, wire, strip = field.sample_muons(rng, events, 100.0)
    result = batch.process_in_chunks(field.muon_bits_batch(rng, charge, pts, wire, strip), table_set)
    return float((best_codes(result["candidates"]) > 0).mean())


# noise only

def fake_rates(table_set, crossings, seed=SEED, report=print, keep=None):
    # keep, when given, collects the noise crossings that gave a candidate, per occupancy
    rng = np.random.default_rng(seed + 1)
    rates = {}
    chunk = 20000
    for occupancy in OCCUPANCIES:
        passed = np.zeros(len(tables.THRESHOLDS))
        seen = 0
        kept = []
        while seen < crossings:
            size = min(chunk, crossings - seen)
            bits = field.noise_bits_batch(rng, size, occupancy)
            result = batch.process_in_chunks(bits, table_set)
            codes = best_codes(result["candidates"])
            passed += [(codes >= t).sum() for t in range(1, len(tables.THRESHOLDS) + 1)]
            kept.append(bits[codes > 0])
            seen += size
        rates[occupancy] = passed
        if keep is not None:
            keep[occupancy] = np.concatenate(kept)
        report(f"  noise at {100 * occupancy:g}% done, {int(passed[0])} of {crossings} crossings with a candidate")
    return rates


# inner-station coincidence of the field image

SEGMENT_RATES = (0.0, 0.01, 0.03, 0.1, 0.3, 1.0, 3.0, 10.0, 30.0, 100.0)
INNER_FALLBACKS = (0, 6)
SCAN_THRESHOLDS = (7, 12)


def fakes_checked(table_set, fakes, inner, rate, draws, seed=SEED):
    # Expected passing count of the noise crossings that gave a candidate, each run again with
    # draws sets of noise segments, so the figure carries no sampling error of its own beyond them
    rng = np.random.default_rng(seed + 5)
    if fakes.shape[0] == 0:
        return [np.zeros(len(tables.THRESHOLDS)) for _ in inner["controls"]]
    bits = np.repeat(fakes, draws, axis=0)
    lanes = segments.send(rng, np.zeros((bits.shape[0], 0), dtype=np.int64), rate)
    _, checks = with_and_without(bits, table_set, inner, lanes)
    return [passing(check) * bits.shape[0] / draws for check in checks]


def plateau_scan(table_set, inner, events, seed=SEED, report=print):
    # Plateau efficiency of the scanned thresholds without the check and with it at every noise rate
    rng = np.random.default_rng(seed + 20)
    segment_rng = np.random.default_rng(seed + 21)
    thresholds = [tables.THRESHOLDS[code - 1] for code in SCAN_THRESHOLDS]
    points = [pt for pt in PT_POINTS if pt >= 2 * min(thresholds)]
    plain = {code: [] for code in SCAN_THRESHOLDS}
    checked = {(code, rate): [] for code in SCAN_THRESHOLDS for rate in SEGMENT_RATES}
    for pt in points:
        charge, pts, wire, strip = field.sample_muons(rng, events, pt, rng.uniform(*FIDUCIAL_WIRE, events),
                                                      rng.uniform(*FIDUCIAL_STRIP, events))
        bits = field.muon_bits_batch(rng, charge, pts, wire, strip)
        words = segments.muon_segments(segment_rng, charge, pts, wire, strip)
        state = batch.front(bits, table_set)
        codes = best_codes(batch.back(state)["candidates"])
        for code, threshold in zip(SCAN_THRESHOLDS, thresholds):
            if pt >= 2 * threshold:
                plain[code].append((codes >= code).mean())
        for rate in SEGMENT_RATES:
            lanes = segments.send(segment_rng, words, rate)
            check_inner = segments.BatchInner(inner["table"], lanes, np.zeros(events, dtype=np.int64), inner["controls"][0])
            check = best_codes(batch.back(state, check_inner)["candidates"])
            for code, threshold in zip(SCAN_THRESHOLDS, thresholds):
                if pt >= 2 * threshold:
                    checked[(code, rate)].append((check >= code).mean())
    report(f"  plateau scan done over {len(points)} pT points")
    return ({code: float(np.mean(values)) for code, values in plain.items()},
            {key: float(np.mean(values)) for key, values in checked.items()})


def confirmed_share(table_set, fakes, inner, rate, draws):
    # Share of the fake candidates that noise segments confirm, with every code checked (fallback 0)
    every = dict(inner, controls=[segments.checking(0)])
    return fakes_checked(table_set, fakes, every, rate, draws)[0][0] / max(fakes.shape[0], 1)


def helping_limit(rates, merit):
    # Lowest noise rate at which the figure of merit falls to 1, interpolated in log rate, or None
    for index in range(1, len(rates)):
        if merit[index] <= 1:
            before, after = np.log(merit[index - 1]), np.log(merit[index])
            share = before / (before - after) if np.isfinite(before) else 0.0
            low = np.log(rates[index - 1]) if rates[index - 1] > 0 else np.log(rates[index])
            return float(np.exp(low + share * (np.log(rates[index]) - low)))
    return None


def cross_check(table_set, crossings, seed=SEED):
    rng = np.random.default_rng(seed + 2)
    hits = []
    for number in range(crossings):
        value = 0
        for _ in range(number % 3):
            charge, pt, wire, strip = field.sample_muons(rng, 1, rng.uniform(2.5, 60))
            value |= field.muon_hits(field.Muon(int(charge[0]), float(pt[0]), float(wire[0]), float(strip[0])), rng)
        value |= field.noise_hits(rng, OCCUPANCIES[number % 3] * (number % 2))
        hits.append(value)
    bank = rng.integers(0, 2, crossings)
    bits = np.array([field.int_to_bits(value) for value in hits])
    fast = batch.process(bits, table_set, bank, detail=True)
    mismatches = 0
    for number, value in enumerate(hits):
        result = trigger.process_crossing(value, table_set, bank=int(bank[number]))
        words = [track.pack() for track in result.wire + result.strip] + [c.pack() for c in result.candidates]
        other = fast["wire"][number].tolist() + fast["strip"][number].tolist() + fast["candidates"][number].tolist()
        mismatches += words != other or result.payload != int(fast["payload"][number])
    return mismatches


def inner_cross_check(table_set, segment_table, crossings, seed=SEED):
    # Compare the scalar and batch check on crossings with muon segments, noise segments, masked
    # segment lanes, failed frames, slipped or unsynchronized crossing numbers and every setting of the control
    rng = np.random.default_rng(seed + 6)
    hits, words = [], []
    for number in range(crossings):
        value, found = 0, []
        for _ in range(1 + number % 2):
            charge, pt, wire, strip = field.sample_muons(rng, 1, rng.uniform(2.5, 60))
            value |= field.muon_hits(field.Muon(int(charge[0]), float(pt[0]), float(wire[0]), float(strip[0])), rng)
            found.append(int(segments.muon_segments(rng, charge, pt, wire, strip)[0]))
        value |= field.noise_hits(rng, OCCUPANCIES[number % 3] * (number % 2))
        hits.append(value)
        words.append(found + [0] * (2 - len(found)))
    sent_numbers = rng.integers(0, segments.ORBIT, crossings)
    lanes = segments.send(rng, np.array(words), 0.3, sent_numbers)
    bank = rng.integers(0, 2, crossings)
    lane_mask = rng.integers(0, 4, crossings) * (rng.random(crossings) < 0.3)
    frame_errors = rng.integers(0, 4, crossings) * (rng.random(crossings) < 0.1)
    draw = rng.random(crossings)
    numbers = np.where(draw < 0.2, -1, np.where(draw < 0.3, (sent_numbers + 12) % segments.ORBIT, sent_numbers))
    bits = np.array([field.int_to_bits(value) for value in hits])
    mismatches = 0
    for control in (segments.Control(), segments.checking(6), segments.Control(1, 3, (0, 0)),
                    segments.Control(1, 0, (1, 0)), segments.Control(0, 6, (1, 1))):
        fast = batch.process(bits, table_set, bank, detail=True,
                             inner=segments.BatchInner(segment_table, lanes, lane_mask, control, frame_errors, numbers))
        for number, value in enumerate(hits):
            inner = segments.Inner(segment_table, tuple(int(word) for word in lanes[number]), int(lane_mask[number]),
                                   control, int(frame_errors[number]), int(numbers[number]))
            result = trigger.process_crossing(value, table_set, bank=int(bank[number]), inner=inner)
            words = [c.pack() for c in result.candidates] + [p.pack() for pair in result.partners for p in pair]
            other = fast["candidates"][number].tolist() + [
                int(fast["partners"][number, m, k]) for m in range(geo.NUM_WIRE_MATCHERS) for k in range(2)]
            mismatches += (words != other or result.payload != int(fast["payload"][number])
                           or result.check.kept != int(fast["kept"][number])
                           or result.check.dropped != int(fast["dropped"][number])
                           or result.check.lane_mask != int(fast["segment_mask"][number])
                           or result.check.numbering_errors != int(fast["numbering_errors"][number]))
    return mismatches


def single_path_check(table_set, muons, seed=SEED):
    # Compare the single-muon path of the window calibration with the batch model
    rng = np.random.default_rng(seed + 4)
    charge, pt, wire, strip = field.sample_muons(rng, muons, np.exp(rng.uniform(np.log(2.5), np.log(100), muons)))
    places = field.coordinates(charge, pt, wire, strip, rng.standard_normal((4, muons)))
    layer_hits = field.layer_hits_batch(rng, muons)
    wire_table, strip_table, _ = table_set.arrays()
    found, matcher, half, wire_angle, strip_angle = tables.single_muon_tracks(
        places, layer_hits, wire_table[:, :, :512], strip_table[:, :512])

    result = batch.process(field.hit_bits_batch(places, layer_hits), table_set, detail=True)
    tracks, slot = result["wire_filtered"], result["slots"][:, 0]
    best = tracks.argmax(axis=1)
    track = tracks[np.arange(muons), best]
    full = (track > 0) & (slot > 0)
    same = ((best == matcher) & (batch.signed_field(track >> 1, 6) == wire_angle)
            & (batch.signed_field(slot, 4) == strip_angle) & ((((slot >> 7) & 0x1F) >= 16) == (half == 1)))
    return int(np.sum((found != full) | (found & ~same)))


def limit_text(count, crossings):
    if count == 0:
        return f"< {3.0 / crossings:.1e}", f"< {3.0 / crossings * CROSSING_RATE_KHZ:.3g}"
    rate = count / crossings
    return f"{rate:.2e}", f"{rate * CROSSING_RATE_KHZ:.3g}"


def run(quick=False, out=None, report=print):
    start = time.monotonic()
    events = 1000 if quick else 10000
    noise_crossings = 20000 if quick else 1000000
    check_crossings = 300 if quick else 2000

    report("generating tables")
    table_set = tables.generate()
    report(f"  done in {time.monotonic() - start:.1f} s")
    report(f"comparing the batch model with the scalar model on {check_crossings} crossings")
    mismatches = cross_check(table_set, check_crossings)
    if mismatches:
        raise RuntimeError(f"batch and scalar models differ on {mismatches} crossings")
    report("  no mismatch")
    report("comparing the single-muon path of the window calibration with the batch model on 20000 muons")
    mismatches = single_path_check(table_set, 20000)
    if mismatches:
        raise RuntimeError(f"the single-muon path differs from the batch model on {mismatches} muons")
    report("  no mismatch")

    lines = []
    lines.append("Coincidence efficiency of the layer rules")
    lines.append(f"{'kind':<6} {'layer eff.':>10} {'analytic':>9} {'closed form':>11} {'sampled':>9}")
    for kind in ("wire", "strip"):
        lines.append(f"{kind:<6} {COINCIDENCE[kind][2]:>10.3f} {analytic_coincidence(kind):>9.4f} "
                     f"{formula_coincidence(kind):>11.4f} {sampled_coincidence(kind):>9.4f}")
    lines.append("sampled: 1,000,000 trials, seed %d" % SEED)
    lines.append("")

    report("generating the segment window tables")
    controls = [segments.checking(fallback) for fallback in INNER_FALLBACKS]
    inner = {"table": segments.generate(table_set), "rate": segments.NOISE_SEGMENTS, "controls": controls}
    report(f"comparing the scalar and batch inner-station check on {check_crossings} crossings")
    mismatches = inner_cross_check(table_set, inner["table"], check_crossings)
    if mismatches:
        raise RuntimeError(f"the scalar and batch check differ on {mismatches} crossings")
    report("  no mismatch")

    report(f"single muons, {events} per pT point, without and with the inner-station check")
    efficiency, checked = turn_on(table_set, events, report=report, inner=inner)
    lines.append(f"Single-muon turn-on, {events} muons per pT point, both charges, uniform over "
                 f"wire points {FIDUCIAL_WIRE[0]:g} to {FIDUCIAL_WIRE[1]:g} and strip points "
                 f"{FIDUCIAL_STRIP[0]:g} to {FIDUCIAL_STRIP[1]:g}")
    lines.append(f"{'code':>4} {'threshold':>9} {'plateau':>8} {'error':>6} {'at thr.':>7} {'50% own':>8} {'50% code 1':>10}")
    for t, (threshold, plateau, error, at, own, track) in enumerate(summarize_turn_on(efficiency, events), 1):
        lines.append(f"{t:>4} {threshold:>5} GeV {plateau:>8.4f} {error:>6.4f} {at:>7.3f} {own:>4.1f} GeV "
                     f"{track:>6.1f} GeV")
    lines.append("plateau: mean efficiency at pT >= 2 x threshold; at thr.: efficiency at pT = threshold")
    lines.append("50% own: pT of half the plateau; 50% code 1: pT of half the plateau of code 1")
    lines.append("")

    report("single muons over the whole sector at 100 GeV")
    whole = whole_sector(table_set, events * 5)
    lines.append(f"Whole sector at 100 GeV, {events * 5} muons: code 1 efficiency {whole:.4f}. The staggered layers "
                 "leave fewer than 5 wire or 4 strip layers near the sector edges.")
    lines.append("")

    report(f"noise-only crossings, {noise_crossings} per occupancy")
    fakes = {}
    rates = fake_rates(table_set, noise_crossings, report=report, keep=fakes)
    lines.append(f"Fake rate of noise-only crossings, {noise_crossings} crossings per occupancy")
    lines.append(f"{'occupancy':>9} {'threshold':>9} {'crossings':>9} {'per crossing':>12} {'kHz':>8}")
    for occupancy in OCCUPANCIES:
        for t in (1, 4, 7, 12, 15):
            count = int(rates[occupancy][t - 1])
            rate, khz = limit_text(count, noise_crossings)
            lines.append(f"{100 * occupancy:>8g}% {tables.THRESHOLDS[t - 1]:>5} GeV {count:>9} {rate:>12} {khz:>8}")
    lines.append("an upper limit (<) is 3 events over the crossings run, 95% confidence")
    lines.append("")

    # field image
    draws = 100 if quick else 1000
    names = [f"F={control.fallback}" for control in inner["controls"]]
    lines.append(f"Inner-station check (field image), check on with fallback code "
                 f"{' and '.join(str(control.fallback) for control in inner['controls'])}, "
                 f"{inner['rate']:g} noise segments per crossing, segment efficiency {field.INNER_EFFICIENCY:g}")
    lines.append(f"{'code':>4} {'threshold':>9} {'plateau':>8}" + "".join(f" {name:>8} {'ratio':>6}" for name in names))
    summaries = [summarize_turn_on(table, events) for table in checked]
    for t, (threshold, plateau, *_) in enumerate(summarize_turn_on(efficiency, events), 1):
        line = f"{t:>4} {threshold:>5} GeV {plateau:>8.4f}"
        for summary in summaries:
            after = summary[t - 1][1]
            line += f" {after:>8.4f} {after / plateau:>6.3f}"
        lines.append(line)
    lines.append("")
    report(f"noise crossings with a candidate, each run with {draws} sets of noise segments")
    lines.append(f"Fake rate with the check, each noise crossing with a candidate run with {draws} sets of noise segments")
    lines.append(f"{'occupancy':>9} {'threshold':>9} {'without':>9}"
                 + "".join(f" {'with ' + name:>10} {'kHz ' + name:>9}" for name in names))
    for occupancy in OCCUPANCIES:
        expected = fakes_checked(table_set, fakes[occupancy], inner, inner["rate"], draws)
        for t in (1, 4, 7, 12, 15):
            count = int(rates[occupancy][t - 1])
            line = f"{100 * occupancy:>8g}% {tables.THRESHOLDS[t - 1]:>5} GeV {count:>9}"
            for values in expected:
                if count == 0:
                    text_with = limit_text(0, noise_crossings)[1]
                else:
                    text_with = f"{values[t - 1] / noise_crossings * CROSSING_RATE_KHZ:.3g}"
                line += f" {values[t - 1]:>10.2f} {text_with:>9}"
            lines.append(line)
    lines.append("without: crossings with a candidate; with: their expected number with the check")
    lines.append("")

    report("scanning the noise-segment rate")
    worst = max(OCCUPANCIES)
    plain, scan = plateau_scan(table_set, inner, events, report=report)
    names = [f"eff {tables.THRESHOLDS[code - 1]}" for code in SCAN_THRESHOLDS]
    lines.append(f"Noise-segment scan: plateau efficiency with the check over without, share of the "
                 f"{fakes[worst].shape[0]} fake candidates at {100 * worst:g}% occupancy that noise confirms, "
                 "and merit = efficiency ratio / sqrt(share)")
    lines.append(f"{'segments':>9}" + "".join(f" {name:>8}" for name in names) + f" {'share':>8} {'merit':>8}")
    merit = []
    for rate in SEGMENT_RATES:
        ratios = [scan[(code, rate)] / plain[code] for code in SCAN_THRESHOLDS]
        share = confirmed_share(table_set, fakes[worst], inner, rate, draws)
        merit.append(ratios[0] / np.sqrt(share) if share > 0 else float("inf"))
        lines.append(f"{rate:>9g}" + "".join(f" {ratio:>8.3f}" for ratio in ratios) + f" {share:>8.4f} {merit[-1]:>8.3g}")
        report(f"  {rate:g} noise segments per crossing done")
    limit = helping_limit(SEGMENT_RATES, merit)
    text = "is not reached in the scan" if limit is None else f"falls to 1 at {limit:.3g} noise segments per crossing"
    lines.append(f"The merit at {tables.THRESHOLDS[SCAN_THRESHOLDS[0] - 1]} GeV {text}.")
    lines.append("")
    lines.append(f"run time {time.monotonic() - start:.0f} s")

    text = "\n".join(lines) + "\n"
    report("")
    report(text)
    if out is not None:
        path = pathlib.Path(out)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        csv = ["pt," + ",".join(f"eff_{threshold}" for threshold in tables.THRESHOLDS)]
        for row, pt in enumerate(PT_POINTS):
            csv.append(f"{pt:g}," + ",".join(f"{value:.4f}" for value in efficiency[row]))
        path.with_suffix(".csv").write_text("\n".join(csv) + "\n")
        report(f"wrote {path} and {path.with_suffix('.csv')}")
    return text
