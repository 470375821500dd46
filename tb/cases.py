# Testbench cases

import copy

import numpy as np

from model import field
from model import geometry as geo
from model import lanes
from model import tables as model_tables
from model import trigger

import stimulus as st
from stimulus import BIT_PS, CROSSING_PS, Outcome, Scenario

SETTLE = {"top": 20000, "short": 5200, "loopback": 800}
QUIET_MARGIN = 1000
TAIL = 400
DISTURBANCE = 1000
EXCUSE_LIMIT = 16
SWITCH_SPAN = 240
COMMIT_SPAN = 2800
RETURN_CROSSINGS = 20000


class Context:
    def __init__(self, kind, size, seed, tables=None, folder=None, settle=None, short_start=False):
        self.kind = "loopback" if kind == "loopback" else "top"
        self.short_start = short_start
        self.settle = SETTLE["short" if short_start else kind if kind == "loopback" else "top"] if settle is None else settle
        self.size = size
        self.seed = seed
        self.tables = tables
        self.folder = folder
        self.renderer = st.Renderer(kind)


# traffic

class Traffic:
    def __init__(self, kind, rng):
        self.kind = kind
        self.rng = rng
        self.numpy = np.random.default_rng(rng.randrange(1 << 30))

    def muon(self, wire=None, strip=None, pt=None, charge=None):
        muon = field.Muon(charge if charge is not None else self.rng.choice((-1, 1)),
                          pt if pt is not None else self.rng.choice((4.0, 6.0, 10.0, 20.0, 40.0)),
                          wire if wire is not None else self.rng.uniform(0, field.WIRE_POINTS),
                          strip if strip is not None else self.rng.uniform(0, field.STRIP_POINTS))
        return field.muon_hits(muon, self.numpy)

    def noise(self, occupancy):
        return field.noise_hits(self.numpy, occupancy) if occupancy else 0

    def mixed(self):
        # Mostly one or two muons over light noise, so that most frames carry candidates
        hits = self.noise(0.01)
        for _ in range(self.rng.choice((0, 1, 1, 1, 2, 2))):
            hits |= self.muon()
        if self.kind == "loopback":
            hits |= self.noise(0.3)
        return hits


def scenario(context, name, checked, offsets=None, first_number=None):
    # The lanes carry no hits until shortly before the settle crossing, to keep long bring-ups cheap
    rng = st.rng_for(name, context.seed)
    settle = context.settle
    traffic = Traffic(context.kind, rng)
    quiet = max(settle - QUIET_MARGIN, 0)
    hits = [0] * quiet + [traffic.mixed() for _ in range(settle + checked + TAIL - quiet)]
    result = Scenario(name, hits, settle=settle, seed=context.seed)
    result.first_number = rng.randrange(lanes.ORBIT) if first_number is None else first_number
    result.offsets_ps = offsets if offsets is not None else st.random_offsets(rng)
    result.timing_phase_ps = rng.randrange(CROSSING_PS)
    result.tables = {"base": context.tables}
    result.table_folder = context.folder
    result.traffic = traffic
    result.short_start = context.short_start
    return result


def quick(context, name, sequence, crossings=8000):
    # Cases that only use the Ethernet port skip the lane bring-up and carry no hits
    result = Scenario(name, [0] * crossings, settle=0, seed=context.seed)
    result.offsets_ps = st.random_offsets(st.rng_for(name, context.seed))
    result.tables = {"base": context.tables}
    result.table_folder = context.folder
    result.quick = True
    result.plusargs += ["+quick", f"+sequence={sequence}"]
    result.set_range(0, crossings, st.CHECK_IGNORED)
    return result


def frames_of(context, result, index, outcome=None):
    return context.renderer.frames(result, index, outcome or result.outcome(index))


def count_candidates(context, result):
    counts = [0, 0, 0]
    for index in range(result.settle, result.crossings):
        counts[st.candidates_of(frames_of(context, result, index))] += 1
    return counts


# cases

def single_muons(context):
    # Sweep single muons across every wire and strip matcher edge, both charges, several momenta
    full = context.size == "full"
    steps = (-1.75, -1.25, -0.75, -0.25, 0.25, 0.75, 1.25, 1.75) if full else (-1.25, -0.25, 0.25, 1.25)
    positions = []
    for edge in range(1, geo.NUM_WIRE_MATCHERS):
        positions += [("wire", 4 * edge + step) for step in steps]
    for edge in range(1, geo.NUM_STRIP_MATCHERS):
        positions += [("strip", 4 * edge + step) for step in steps]
    positions += [("wire", 0.25), ("wire", 63.75), ("strip", 0.25), ("strip", 31.75)]
    momenta = (4.0, 10.0, 40.0) if full else (6.0, 20.0)

    result = scenario(context, "single_muons", 0)
    traffic = result.traffic
    muons = []
    for where, place in positions:
        for pt in momenta:
            for charge in (-1, 1):
                if where == "wire":
                    muons.append(traffic.muon(wire=place, pt=pt, charge=charge))
                else:
                    muons.append(traffic.muon(strip=place, pt=pt, charge=charge))
    result.hits = result.hits[:result.settle] + muons + [0] * 10
    counts = count_candidates(context, result)
    result.notes.append(f"{len(muons)} single muons at {len(positions)} positions, "
                        f"crossings with 0, 1 and 2 candidates: {counts[0]}, {counts[1]}, {counts[2]}")
    return result


def two_muons(context):
    # Two muons with distinct strip tracks, under a window that favours the larger strip angle,
    # so that both wire tracks first pick the same strip track
    checked = 1200 if context.size == "full" else 160
    result = scenario(context, "two_muons", checked)
    if context.kind == "top":
        wrong = st.copy_tables(context.tables)
        window = model_tables.wrong_pairing_window()
        for m in range(geo.NUM_WIRE_MATCHERS):
            wrong.window[m][:2048] = [int(code) for code in window[m]]
        result.tables["base"] = wrong
        result.table_folder = None

    traffic = result.traffic
    rng = traffic.rng
    for index in range(result.settle, result.settle + checked):
        strip_a = rng.uniform(1, 31)
        strip_b = (strip_a + rng.uniform(8, 24)) % 32
        wire_a = rng.uniform(1, 63)
        wire_b = (wire_a + rng.uniform(10, 54)) % 64
        result.hits[index] = (traffic.muon(wire=wire_a, strip=strip_a, pt=20.0)
                              | traffic.muon(wire=wire_b, strip=strip_b, pt=20.0))

    if context.kind == "top":
        distinct = 0
        shared = 0
        for index in range(result.settle, result.settle + checked):
            outcome = trigger.process_crossing(result.hits[index], result.tables["base"], 0,
                                               index=result.number(index) % 12)
            first, second = outcome.candidates
            if not (first.threshold and second.threshold and (first.region & 7) != (second.region & 7)):
                continue
            distinct += 1
            contenders = [m for m in range(16) if outcome.wire_filtered[m].valid and outcome.partners[m][0].threshold]
            shared += len({outcome.partners[m][0].slot for m in contenders}) < len(contenders)
        result.notes.append(f"{distinct} crossings with two candidates in distinct strip matchers, {shared} of them "
                            f"with two wire tracks first paired to one strip track")
        if shared < checked // 10:
            raise RuntimeError("too few crossings exercise the strip exclusion")
    return result


def noise(context):
    checked = 3000 if context.size == "full" else 200
    result = scenario(context, "noise", checked)
    traffic = result.traffic
    for index in range(result.settle, result.crossings):
        hits = traffic.noise(0.05)
        if index % 3 == 0:
            hits |= traffic.muon()
        result.hits[index] = hits
    result.notes.append("5% occupancy on every channel, a muon every third crossing")
    return result


def skew(context, left, right):
    name = f"skew_{'plus' if right > left else 'minus'}4"
    rng = st.rng_for(name + "/offsets", context.seed)
    checked = 1000 if context.size == "full" else 150
    result = scenario(context, name, checked, offsets=st.group_offsets(rng, left, right))
    result.notes.append(f"lanes 0 to 15 skewed {left} and lanes 16 to 31 skewed {right} crossings")
    return result


def orbit_wrap(context):
    # Number the crossings so that the wrap falls inside the checked ones
    checked = lanes.ORBIT + 200 if context.size == "full" else 300
    first = (lanes.ORBIT - context.settle - 100) % lanes.ORBIT
    result = scenario(context, "orbit_wrap", checked, first_number=first)
    wrap = context.settle + 100
    result.commands[wrap + 40] = "crossing_counter_reset"
    result.notes.append(f"crossing number wraps at index {wrap}, crossing-counter reset at index {wrap + 40}")
    return result


def drift(context, name, amount_ps):
    result = scenario(context, name, 60 + DISTURBANCE + 60)
    lane = st.latest_lane(result.offsets_ps)
    start = result.settle + 60
    result.drifts[lane] = [(start, amount_ps, 1)]
    result.set_range(start - 2, start + DISTURBANCE, st.CHECK_DISTURBED, alternative=Outcome(lane_mask=1 << lane))
    result.plusargs.append(f"+excuse_limit={EXCUSE_LIMIT}")
    result.events += [f"after {start + DISTURBANCE - 20}", "note checking the drifted lane",
                      "poll 0010 ffffffff 00000000 20", "check 0011 ffffffff 00000000",
                      f"arrival {lane} {amount_ps}"]
    result.notes.append(f"reference lane {lane} drifts {amount_ps} ps later at index {start}")
    return result


def phases(context, number):
    # The seed also picks the edge-clock phase on which the CLKDIVF model starts
    result = scenario(context, f"phases_{number}", 300 if context.size == "full" else 120)
    result.plusargs.append(f"+seed={number}")
    result.notes.append(f"clock model seed {number}, crossing clock phase {result.timing_phase_ps} ps")
    return result


def constant_hit(context):
    # One channel stuck on while the lanes train, then muons through that lane
    lane, channel = 17, 5
    checked = 600 if context.size == "full" else 200
    result = scenario(context, "constant_hit", checked)
    traffic = result.traffic
    stuck = 1 << (geo.LANE_BITS * lane + channel)
    for index in range(result.crossings):
        hits = stuck
        if index >= result.settle:
            hits |= traffic.muon(wire=traffic.rng.uniform(20, 40))
        result.hits[index] = hits

    # a lane aligned one bit late would read h1..h9 and the marker as its ten hits
    if context.kind == "top":
        differ = 0
        low = geo.LANE_BITS * lane
        for index in range(result.settle, result.crossings):
            hits = result.hits[index]
            word = (hits >> low) & 0x3FF
            late = (word >> 1) | (lanes.marker_of(result.number(index)) << 9)
            shifted = (hits & ~(0x3FF << low)) | (late << low)
            right = frames_of(context, result, index)
            wrong = trigger.process_crossing(shifted, context.tables, 0, index=result.number(index) % 12).frames
            differ += right != wrong
        result.notes.append(f"{differ} crossings would differ with lane {lane} one bit late")
        if differ < 10:
            raise RuntimeError("the muons do not show a one-bit misalignment")
    result.notes.append(f"lane {lane} channel h{channel} stuck on, every other hit quiet until index {result.settle}")
    return result


def bit_errors(context):
    result = scenario(context, "bit_errors", 60 + DISTURBANCE + 60)
    lane = 12
    start = result.settle + 60
    result.flips[lane] = [(start, 3), (start + 4, 7)]
    result.set_range(start - 1, start + DISTURBANCE, st.CHECK_DISTURBED, alternative=Outcome(lane_mask=1 << lane))
    result.plusargs += [f"+excuse_limit={EXCUSE_LIMIT}", "+expect_alternative"]
    result.events += [f"after {start + 20}", f"atleast {0x40 + lane:04x} 0000ffff 00000002",
                      f"after {start + DISTURBANCE - 20}", "poll 0010 ffffffff 00000000 20"]
    result.notes.append(f"lane {lane} gets bit errors at indices {start} and {start + 4}")
    return result


def planted_swap(context):
    result = scenario(context, "planted_swap", 100)
    swapped = (16, 17) if context.kind == "top" else (0, 16)
    result.plusargs += [f"+swap_a={swapped[0]}", f"+swap_b={swapped[1]}"]
    result.expect_failure = True
    result.notes.append(f"lanes {swapped[0]} and {swapped[1]} swapped, the checker must report mismatches")
    return result


def planted_late(context):
    # Delay the output lanes by two bits and 100 ps on their way to the checker. A good design is
    # within 0.65 bits of the target, so the frames then start more than 1.3 bits late.
    result = scenario(context, "planted_late", 100)
    result.plusargs.append(f"+output_delay_ps={2 * BIT_PS + 100}")
    result.expect_failure = True
    result.notes.append(f"output seen {2 * BIT_PS + 100} ps late, the checker must report mismatches")
    return result


EVENT_FORMS = ["at 900", "after 950", "write 0012 00000000", "write 0023 00000000 200", "status 0012 00000000 0",
               "check 0002 00000003 00000001", "poll 0010 ffffffff 00000000 20", "atleast 0040 0000ffff 00000002",
               "base 0040", "grown 0040 ffffffff 00000000", "move_reference -33", "reference 5", "arrival 7 -1250",
               "show 0002", "mark", "deskew mark", "deskew check 000000ff", "elapsed 20", "load table.txt 0",
               "commitload 1 00000003 locked.txt", "commit 1 00000003", "keepcommit 1 00000003", "resend 1",
               "readout 30", "sending 0", "record event_number 0102", "phystep 2000", "sequence reference_write",
               "note one line of every event form"]
BAD_EVENTS = ["reference_move 0", "write 0012", "poll 0010 ffffffff 00000000 2o", "at 900 950"]


def planted_events(context):
    # One line of every event form and four bad lines: an unknown keyword that starts with a known one,
    # a missing argument, a bad number and an extra argument. The testbench must reject exactly the four
    # before the bring-up.
    result = scenario(context, "planted_events", 100)
    result.events = EVENT_FORMS[:10] + BAD_EVENTS[:2] + EVENT_FORMS[10:20] + BAD_EVENTS[2:] + EVENT_FORMS[20:]
    result.bad_event_lines = [result.events.index(line) + 1 for line in BAD_EVENTS]
    result.expect_failure = "events"
    result.notes.append(f"events.txt lines {result.bad_event_lines} must be rejected and no other")
    return result


def monitor_window_ps(osc_ppm):
    # Window of 1,024 cycles of the OSCG model, 310 MHz / 8 with its period moved by osc_ppm
    return 1024 * 2 * (1.0e6 / 310.0 * 8 / 2 * (1.0 - osc_ppm * 1.0e-6))


def return_crossings(context, osc_ppm):
    # Crossings from the return of the crossing clock to the last one that may still be on its way back:
    # the hold windows, one window for the return inside a window, the PLL lock and 1,100 crossings to
    # retrain, with 900 more to spare
    windows = 2 if context.short_start else 16
    span_ps = (windows + 1) * monitor_window_ps(osc_ppm) + 2e6 + 1100 * CROSSING_PS
    return int(span_ps // CROSSING_PS) + 900


def clock_loss(context, name="clock_loss", loss=5050, shift_ps=0, returns=True, phy_ppm_tenths=-3970, osc_ppm=0):
    # Stop the crossing clock for 126 us. The testbench's crossing clock of 24,960 ps runs at the
    # holdover rate of a nominal PHY reference, so the reference runs 397 ppm slow here and the
    # holdover count falls two crossings behind, as with the real 40.08 MHz. Every frame sent on
    # holdover is watched at its own rate, and the grid checker takes over again once the board
    # has switched back and retrained.
    back = max(RETURN_CROSSINGS, return_crossings(context, osc_ppm)) if returns else 100
    if osc_ppm:
        # The first hold time at configuration grows with a slow oscillator, and so does the bring-up
        context = copy.copy(context)
        context.settle = max(context.settle, int(context.settle * monitor_window_ps(osc_ppm) / monitor_window_ps(0))
                             + 2000)
    result = scenario(context, name, 500 + loss + back + 200)
    if osc_ppm:
        result.plusargs.append(f"+osc_ppm={osc_ppm}")
        result.notes.append(f"monitor oscillator {310.0 / 8 / (1.0 - osc_ppm * 1.0e-6):.4f} MHz, settle crossing "
                            f"{result.settle}, frames checked again {back} crossings after the return")
    start = result.settle + 500
    result.set_range(start - 32, start + loss + back if returns else result.crossings, st.CHECK_IGNORED)
    for index in range(start, start + loss + back - 1000):
        result.hits[index] = 0
    # The PHY reference moves off nominal when the clock stops, which the PLLs follow without losing lock
    result.plusargs += [f"+clock_stop={start}", f"+clock_stop_crossings={loss}", f"+phy_ppm_tenths={phy_ppm_tenths}",
                        f"+phy_ppm_from_ps={start * st.CROSSING_PS}"]
    result.events += [f"after {start - 420}", "note transfers to the core across the loss",
                      "sequence clock_loss_registers",
                      f"after {start + loss // 2}", "note reading STATUS during the loss", "check 0002 00000003 00000002"]
    if shift_ps:
        for lane in range(st.STIMULUS_LANES):
            result.drifts[lane] = [(start + loss, shift_ps, 1)]
        result.plusargs += [f"+return_shift_ps={shift_ps}", f"+return_shift_crossing={start + loss}"]
    if returns:
        result.plusargs.append(f"+return_expected={start + loss}")
        for index in range(start + loss + 2000, start + loss + back - 1000, 4000):
            result.events += [f"after {index}", "show 0002", "show 0010"]
        result.events += [f"after {start + loss + back - 20}", "check 0002 00000003 00000001",
                          "poll 0010 ffffffff 00000000 20", "check 0011 ffffffff 00000000",
                          "check 0013 80000000 80000000"]
    result.notes.append(f"crossing clock stopped for {loss} crossings at index {start}"
                        + (f", back {shift_ps} ps later than its old phase" if shift_ps else ""))
    return result


def soft_reset(context):
    # A core reset keeps the reference, so the latency must come back without a new measure. The
    # reset also drops the 24 crossings still in the pipeline.
    result = scenario(context, "soft_reset", 60 + DISTURBANCE + 100)
    start = result.settle + 60
    result.set_range(start - 27, start + DISTURBANCE, st.CHECK_IGNORED)
    result.events += [f"at {start}", "note soft reset", "write 0003 00000002",
                      f"after {start + DISTURBANCE - 20}", "poll 0010 ffffffff 00000000 20",
                      "check 0013 80000000 80000000"]
    return result


# table load and commit

def winning_wire_word(stations, m, table, bank):
    counts3, alive3 = stations["wire_m3"]
    counts2, alive2 = stations["wire_m2"]
    counts1, alive1 = stations["wire_m1"]
    (first2, size2), (first1, size1) = geo.wire_windows(m)
    best2 = geo.best_points(counts2, alive2, first2, size2)
    best1 = geo.best_points(counts1, alive1, first1, size1)
    best = None
    for j in range(geo.M3_PER_MATCHER):
        if not alive3[4 * m + j]:
            continue
        for k in range(4):
            entry2, entry1 = best2[k >> 1], best1[k & 1]
            if entry2 is None or entry1 is None:
                continue
            address = trigger.wire_address(bank, entry2[0] - first2, entry1[0] - first1)
            word = table[j][address]
            layers = counts3[4 * m + j] + entry2[1] + entry1[1]
            if not (word >> 17) & 1 or layers < geo.WIRE_MIN_LAYERS:
                continue
            key = (-layers, abs(geo.signed(word >> 10, 6)), 4 * m + j, k)
            if best is None or key < best[0]:
                best = (key, j, address & 0x1FF)
    return best[1:] if best else None


def winning_strip_word(stations, s, table, bank):
    counts3, alive3 = stations["strip_m3"]
    counts2, alive2 = stations["strip_m2"]
    counts1, alive1 = stations["strip_m1"]
    (first2, size2), (first1, size1) = geo.strip_windows(s)
    best3 = geo.best_points(counts3, alive3, 4 * s, geo.M3_PER_MATCHER)
    best2 = geo.best_points(counts2, alive2, first2, size2)
    best1 = geo.best_points(counts1, alive1, first1, size1)
    best = None
    for k in range(8):
        entry3, entry2, entry1 = best3[k >> 2], best2[(k >> 1) & 1], best1[k & 1]
        if entry3 is None or entry2 is None or entry1 is None:
            continue
        address = trigger.strip_address(bank, entry3[0] - 4 * s, entry2[0] - first2, entry1[0] - first1)
        word = table[address]
        if not (word >> 17) & 1 or entry3[1] + entry2[1] + entry1[1] < geo.STRIP_MIN_LAYERS:
            continue
        key = (-(entry3[1] + entry2[1] + entry1[1]), abs(geo.signed(word >> 13, 4)), entry3[0], k)
        if best is None or key < best[0]:
            best = (key, address & 0x1FF)
    return best[1] if best else None


def table_event(base, hits):
    # The words that decide a single-muon crossing, or None when it is not a clean single candidate
    outcome = trigger.process_crossing(hits, base, 0)
    contenders = [m for m in range(16) if outcome.wire_filtered[m].valid and outcome.partners[m][0].threshold]
    strips = [s for s in range(8) if outcome.strip_filtered[s].valid]
    if len(contenders) != 1 or len(strips) != 1 or outcome.candidates[1].threshold:
        return None
    m, s = contenders[0], strips[0]
    wire = winning_wire_word(outcome.stations, m, base.wire[m], 0)
    strip_address = winning_strip_word(outcome.stations, s, base.strip[s], 0)
    if wire is None or strip_address is None:
        return None
    track = outcome.wire_filtered[m]
    strip = outcome.strip_filtered[s]
    half = 1 if strip.point >= 16 else 0
    return {"m": m, "j": wire[0], "wire_address": wire[1], "s": s, "strip_address": strip_address,
            "half": half, "wire_angle": track.angle, "strip_angle": strip.angle,
            "threshold": outcome.candidates[0].threshold}


def window_at(half, wire_angle, strip_angle):
    return trigger.window_address(0, half, wire_angle, strip_angle)


def pick_code(avoid):
    return next(code for code in range(15, 0, -1) if code not in avoid)


def table_commit(context):
    # Bank 1 gets edited pattern and window words that the stimulus reads, so that a crossing mixing
    # the banks gives a frame that neither bank gives. After the commit, bank 0 is edited while it is
    # locked, which changes the frames of the crossings still in flight if the lock fails.
    result = scenario(context, "table_commit", COMMIT_SPAN)
    if context.kind != "top":
        raise RuntimeError("table_commit needs the trigger path")
    base = context.tables
    traffic = result.traffic

    candidates = []
    used = set()
    tries = 0
    while len(candidates) < 8:
        tries += 1
        if tries > 1000:
            raise RuntimeError("no clean single-muon events for the table edits")
        hits = traffic.muon(pt=20.0, wire=traffic.rng.uniform(4, 60), strip=traffic.rng.uniform(2, 30))
        event = table_event(base, hits)
        if event is None:
            continue
        m, half, wire_angle, strip_angle = event["m"], event["half"], event["wire_angle"], event["strip_angle"]
        t0 = event["threshold"]
        for other in (strip_angle + 1, strip_angle - 1, strip_angle + 2, strip_angle - 2):
            if -8 <= other <= 7 and base.window[m][window_at(half, wire_angle, other)] != t0:
                break
        else:
            continue
        u = base.window[m][window_at(half, wire_angle, other)]
        words = {("wire", 4 * m + event["j"], event["wire_address"]), ("strip", event["s"], event["strip_address"]),
                 ("window", m, window_at(half, wire_angle, strip_angle)),
                 ("window", m, window_at(half, wire_angle, other))}
        if words & used:
            continue
        used |= words
        t1 = pick_code({0, t0, u})
        t2 = pick_code({0, t0, u, t1})
        t3 = pick_code({0, t0, u, t1, t2})
        event.update(hits=hits, other=other, u=u, t1=t1, t2=t2, t3=t3)
        candidates.append(event)

    # bank 1 edits and the bank 0 edits made after the commit
    for event in candidates:
        m, s, j = event["m"], event["s"], event["j"]
        wire_word = base.wire[m][j][event["wire_address"]]
        strip_word = base.strip[s][event["strip_address"]]
        low = window_at(event["half"], event["wire_angle"], event["strip_angle"])
        high = window_at(event["half"], event["wire_angle"], event["other"])
        event["edits"] = [("wire", 4 * m + j, event["wire_address"], wire_word ^ (1 << 16)),
                          ("strip", s, event["strip_address"],
                           (strip_word & ~(0xF << 13)) | ((event["other"] & 0xF) << 13)),
                          ("window", m, high, event["t1"]), ("window", m, low, event["t2"])]
        event["late_edits"] = [("window", m, low, event["t3"]),
                               ("wire", 4 * m + j, event["wire_address"], wire_word ^ (1 << 16))]

    def edited(events):
        loaded = st.copy_tables(base)
        for event in events:
            for kind, index, address, word in event["edits"]:
                st.set_table_word(loaded, kind, index, address | (1 << (11 if kind == "window" else 9)), word)
        final = st.copy_tables(loaded)
        for event in events:
            for kind, index, address, word in event["late_edits"]:
                st.set_table_word(final, kind, index, address, word)
        return loaded, final

    # keep the events for which each bank and each mix of banks give different frames
    loaded, final = edited(candidates)
    mixes = {}
    for wire_bank in (0, 1):
        for strip_bank in (0, 1):
            for window_bank in (0, 1):
                def region(ram, bank, size):
                    return ram[size * bank:size * bank + size] + ram[size:]
                mixes[(wire_bank, strip_bank, window_bank)] = trigger.Tables(
                    [[region(ram, wire_bank, 512) for ram in rams] for rams in loaded.wire],
                    [region(ram, strip_bank, 512) for ram in loaded.strip],
                    [region(ram, window_bank, 2048) for ram in loaded.window])
    locked = trigger.Tables(loaded.wire, loaded.strip, final.window)
    chosen = []
    for event in candidates:
        frames = {key: trigger.process_crossing(event["hits"], tables, 0).frames for key, tables in mixes.items()}
        pure = [frames[(0, 0, 0)], frames[(1, 1, 1)]]
        if any(frames[key] in pure for key in frames if key not in ((0, 0, 0), (1, 1, 1))) or pure[0] == pure[1]:
            continue
        if trigger.process_crossing(event["hits"], locked, 0).frames in pure:
            continue
        if trigger.process_crossing(event["hits"], final, 0).frames in pure:
            continue
        chosen.append(event)
    if len(chosen) < 3:
        raise RuntimeError(f"only {len(chosen)} events separate the banks")
    loaded, final = edited(chosen)
    result.tables.update(loaded=loaded, final=final)
    first_edits = [edit for event in chosen for edit in event["edits"]]
    second_edits = ([event["late_edits"][0] for event in chosen] + [event["late_edits"][1] for event in chosen])

    # cycle the chosen muons
    start = result.settle
    for index in range(start, result.crossings):
        result.hits[index] = chosen[index % len(chosen)]["hits"]
    load = start + 20
    commit = start + 1200
    repeat = commit + 600
    back = commit + 1200
    # The requests take microseconds, so each bank switch may happen anywhere before the next step
    result.set_range(0, load, st.CHECK_EXACT, normal=Outcome("loaded", 0))
    result.set_range(load, repeat - 1, st.CHECK_BANK_SWITCH, normal=Outcome("loaded", 0),
                     alternative=Outcome("loaded", 1))
    result.set_range(repeat, back - 1, st.CHECK_EXACT, normal=Outcome("loaded", 1))
    result.set_range(back, result.crossings, st.CHECK_BANK_SWITCH, normal=Outcome("loaded", 1),
                     alternative=Outcome("final", 0))
    result.plusargs.append("+expect_alternative")

    # The first late edit travels in the commit's own request, so it meets the locked bank
    result.files["first.txt"] = st.block_file({(kind, index, address): word for kind, index, address, word in first_edits})
    result.files["locked.txt"] = st.block_file({second_edits[0][:3]: second_edits[0][3]})
    result.files["late.txt"] = st.block_file({(kind, index, address): word for kind, index, address, word
                                              in second_edits[1:]})
    result.events += [f"at {load}", "note loading bank 1", "check 0020 00000003 00000000", "load first.txt 0"]
    result.events += [f"at {commit}", "note commit bank 1 with a word for the locked bank 0", "mark",
                      "commitload 1 00000003 locked.txt", "elapsed 20", "load late.txt 0"]
    result.events += [f"at {repeat}", "note repeat the commit of bank 1", "commit 1 00000001",
                      f"at {back}", "note commit bank 0", "commit 0 00000002"]
    result.notes.append(f"{len(first_edits)} words loaded into bank 1, commit at index {commit}, "
                        f"{len(second_edits)} words into bank 0 after it, commit back at index {back}")
    return result


CASES = {
    "single_muons": single_muons,
    "two_muons": two_muons,
    "noise": noise,
    "skew_plus4": lambda context: skew(context, 0, 4),
    "skew_minus4": lambda context: skew(context, 4, 0),
    "orbit_wrap": orbit_wrap,
    "drift_one_bit": lambda context: drift(context, "drift_one_bit", BIT_PS),
    "drift_most": lambda context: drift(context, "drift_most", 11 * BIT_PS - 500),
    "phases_1": lambda context: phases(context, 1),
    "phases_2": lambda context: phases(context, 2),
    "phases_3": lambda context: phases(context, 3),
    "phases_4": lambda context: phases(context, 4),
    "phases_5": lambda context: phases(context, 5),
    "phases_6": lambda context: phases(context, 6),
    "table_commit": table_commit,
    "planted_swap": planted_swap,
    "planted_late": planted_late,
    "planted_events": planted_events,
    "constant_hit": constant_hit,
    "bit_errors": bit_errors,
    "soft_reset": soft_reset,
    "clock_loss": clock_loss,
}

SUITES = {
    "ci": ["single_muons", "two_muons", "noise", "skew_plus4", "skew_minus4", "orbit_wrap", "drift_one_bit",
           "drift_most", "phases_1", "phases_2", "phases_3", "table_commit", "planted_swap", "planted_late",
           "constant_hit", "bit_errors"],
    "full": ["single_muons", "two_muons", "noise", "skew_plus4", "skew_minus4", "orbit_wrap", "drift_one_bit",
             "drift_most", "phases_1", "phases_2", "phases_3", "phases_4", "phases_5", "phases_6", "table_commit",
             "planted_swap", "planted_late", "constant_hit", "bit_errors", "soft_reset", "clock_loss"],
    "selftest": ["phases_1", "skew_plus4", "skew_minus4", "orbit_wrap", "drift_one_bit", "drift_most",
                 "bit_errors", "planted_swap", "planted_late", "planted_events"],
}
