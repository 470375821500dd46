# Cases of the readout, Ethernet, control and flash units

import dataclasses

from model import geometry as geo
from model import lanes
from model import tables as model_tables
from model import trigger

import cases
import readout_check
import stimulus as st
from cases import DISTURBANCE, EXCUSE_LIMIT, quick, scenario
from stimulus import Outcome

LATENCY = 100
EVENT_REACH = (-14, 8)


# trigger rules and readout set-up

def rule_accepts(rng, first, last, mean=330):
    # Accepts at least 4 crossings apart through a leaky bucket of 8 that drains one every 400. A mean
    # spacing of 330 crossings gives 99.8 kHz after the bucket.
    accepts = []
    level = 0.0
    when = first
    while True:
        when += max(4, round(rng.expovariate(1.0 / mean)))
        if accepts:
            level = max(0.0, level - (when - accepts[-1]) / 400.0)
        if level > 7.0:
            when += int((level - 7.0) * 400) + 1
            level = 7.0
        if when > last:
            return accepts
        accepts.append(when)
        level += 1.0


def with_readout(result, at, latency=LATENCY):
    # Send events from index at on, and synchronize the crossing counter 300 crossings later
    result.accept_latency = latency
    result.sending.append((at + 150, 1))
    result.events += [f"at {at}", f"note readout on with accept latency {latency}", f"readout {latency}"]
    result.commands[at + 300] = "crossing_counter_reset"
    return at + 300


def accept_at(result, indices, traffic=None):
    # Leave room after the last accept for its packet, which can wait behind a long response
    room = max(indices) + 800 - result.crossings
    if room > 0:
        result.hits += [0] * room
    for index in indices:
        result.commands[index] = "accept"
        if traffic is not None:
            for n in range(index - result.accept_latency + EVENT_REACH[0],
                           index - result.accept_latency + EVENT_REACH[1]):
                if 0 < n < result.crossings and not result.hits[n]:
                    result.hits[n] = traffic.mixed()
    result.minimum_events = max(result.minimum_events, 1)


def accept_every(result, indices):
    # Accept at every index, expect an event from each, and record the event counters after the last
    accept_at(result, indices)
    result.minimum_events = len(indices)
    result.events += [f"after {indices[-1] + 400}", "record event_number 0102", "record events_dropped 0103"]


def first_accept(result, after):
    return after + result.accept_latency + 40


def sparse(context, name, checked):
    # A long scenario whose crossings carry hits only where an event will read them
    result = scenario(context, name, 0)
    result.hits = result.hits[:result.settle] + [0] * (checked + 10)
    return result


# readout

def readout_rate(context):
    full = context.size == "full"
    checked = 410000 if full else 5000
    result = sparse(context, "readout_rate", checked) if full else scenario(context, "readout_rate", checked)
    ready = with_readout(result, result.settle + 10)
    rng = result.traffic.rng
    accepts = rule_accepts(rng, first_accept(result, ready), result.crossings - 400)
    accept_at(result, accepts, result.traffic if full else None)
    result.minimum_events = len(accepts)
    result.events += [f"after {result.crossings - 300}", "record event_number 0102", "record events_dropped 0103"]
    span = (accepts[-1] - accepts[0]) * st.CROSSING_PS / 1e6
    result.notes.append(f"{len(accepts)} accepts over {span:.0f} us under the trigger rules, "
                        f"{len(accepts) / span * 1000:.1f} kHz")
    return result


def readout_stall(context):
    result = scenario(context, "readout_stall", 9000 if context.size == "full" else 7200)
    result.allow_full_drops = True
    ready = with_readout(result, result.settle + 10, latency=60)
    first = first_accept(result, ready)

    # a few ordinary events, then accepts every 4 crossings, which the trigger rules forbid
    burst = list(range(first + 400, first + 400 + 4 * 90, 4))
    recovery = [burst[-1] + 2800 + 200 * k for k in range(5)]
    off = recovery[-1] + 200
    while_off = [off + 400 + 40 * k for k in range(4)]
    back_on = while_off[-1] + 100
    after_on = [back_on + 400 + 100 * k for k in range(4)]
    accept_at(result, [first, first + 100] + burst + recovery + while_off + after_on)
    result.sending += [(off + 150, 0), (back_on + 150, 1)]
    result.events += [f"at {off}", "note sending off", "sending 0", f"at {back_on}", "note sending on", "sending 1",
                      f"after {result.crossings - 300}", "record event_number 0102", "record events_dropped 0103"]
    result.notes.append(f"{len(burst)} accepts 4 crossings apart from index {burst[0]}, sending off from "
                        f"{off} to {back_on}")
    return result


def planted_readout(context):
    # One hit bit of every captured event is inverted, so the readout comparison must fail
    result = scenario(context, "planted_readout", 1500)
    ready = with_readout(result, result.settle + 10, latency=60)
    accept_at(result, [first_accept(result, ready) + 100 * k for k in range(4)])
    result.plusargs.append("+planted_readout")
    result.expect_failure = "readout"
    return result


def command_bit_flips(context):
    # Commands with one or two flipped bits are discarded, counted and flag the next event
    result = scenario(context, "command_bit_flips", 7000)
    ready = with_readout(result, result.settle + 10, latency=50)
    rng = result.traffic.rng
    index = first_accept(result, ready)
    accept_at(result, [index])
    index += 60
    flips = []
    for command in ("accept", "crossing_counter_reset", "event_counter_reset", "soft_reset", "idle"):
        for count in (1, 2):
            bits = rng.sample(range(12), count)
            result.commands[index] = command
            flips += [(index, bit) for bit in bits]
            accept_at(result, [index + 30])
            index += 60
    result.flips[st.COMMAND_LANE] = flips[:]
    flipped = len({crossing for crossing, _ in flips})
    result.events += [f"at {result.settle + 200}", "record lost_before 0104", "record errors_before 0081",
                      f"at {index + 20}", "record lost_after 0104", "record errors_after 0081"]

    # two marker errors four crossings apart mask the command lane, which then retrains
    masked = index + 600
    result.flips[st.COMMAND_LANE] += [(masked, 10), (masked + 4, 10)]
    result.command_down.append((masked, masked + DISTURBANCE))
    accept_at(result, [masked + DISTURBANCE + 100, masked + DISTURBANCE + 200])
    result.events += [f"after {masked + DISTURBANCE + 300}", "record lost_end 0104"]
    result.expected_records = {"flipped": flipped}
    result.notes.append(f"{flipped} command frames with flipped bits from index {ready + 100}, command lane "
                        f"retrained from index {masked}")
    return result


# table load through the Ethernet port

def table_load(context):
    full = context.size == "full"
    base = context.tables
    loaded = st.copy_tables(base)
    words = {}
    matchers = range(geo.NUM_WIRE_MATCHERS) if full else (6,)
    window = model_tables.wrong_pairing_window()
    for m in matchers:
        for address in range(2048 if full else 512):
            loaded.window[m][2048 + address] = int(window[m][address])
            words[("window", m, address)] = int(window[m][address])
    if full:
        for m in range(geo.NUM_WIRE_MATCHERS):
            for j in range(4):
                for address in range(512):
                    word = base.wire[m][j][address]
                    flipped = word ^ (1 << 16) if (word >> 17) & 1 else word
                    loaded.wire[m][j][512 + address] = flipped
                    words[("wire", 4 * m + j, address)] = flipped
        for s in range(geo.NUM_STRIP_MATCHERS):
            for address in range(512):
                words[("strip", s, address)] = base.strip[s][address]

    # A table word takes about 7 crossings through the request engine, which sets the length of the run
    span = len(words) * 8 + 5000
    result = cases.scenario(context, "table_load", 0)
    start = result.settle + 20
    traffic = result.traffic
    result.hits = result.hits[:result.settle] + [0] * (span + 400)
    for index in range(result.settle, result.crossings):
        if full and index % 16:
            continue
        if full:
            result.hits[index] = traffic.mixed()
        else:
            result.hits[index] = traffic.muon(wire=traffic.rng.uniform(24.5, 27.5), strip=traffic.rng.uniform(0.5, 7.5),
                                              pt=20.0)
    result.tables["loaded"] = loaded
    result.set_range(start, result.crossings, st.CHECK_BANK_SWITCH, normal=Outcome("base", 0),
                     alternative=Outcome("loaded", 1))
    result.files["table.txt"] = st.block_file(words)
    result.events += [f"at {start}", "note table load", "check 0020 00000003 00000000", "mark", "load table.txt 0",
                      "commit 1 00000003", "elapsed 1", "check 0020 00000001 00000001"]
    differ = sum(1 for index in range(result.settle, result.crossings, 16 if full else 1) if result.hits[index] and
                 cases.frames_of(context, result, index, Outcome("base", 0)) !=
                 cases.frames_of(context, result, index, Outcome("loaded", 1)))
    result.notes.append(f"{len(words)} table words in {result.files['table.txt'].count('block')} blocks, "
                        f"{differ} crossings decided differently by the loaded bank")
    if differ < 10:
        raise RuntimeError("the loaded tables do not change enough decisions")
    return result


def core_reset_during_table_load(context):
    # A soft reset in the middle of a bank 1 load must leave bank 0 active and the load resumable
    base = context.tables
    result = scenario(context, "core_reset_during_table_load", 11000)
    traffic = result.traffic
    loaded = st.copy_tables(base)
    window = model_tables.wrong_pairing_window()

    # edits where the muons of matcher 6 read (half 0, small wire angles), then padding in matcher 7
    words = {}
    for wire_angle in range(-8, 8):
        for strip_angle in range(16):
            address = ((wire_angle & 0x3F) << 4) | strip_angle
            loaded.window[6][2048 + address] = int(window[6][address])
            words[("window", 6, address)] = int(window[6][address])
    padding = {("window", 7, address): base.window[7][2048 + address] for address in range(256)}
    result.tables["loaded"] = loaded
    for index in range(result.settle, result.crossings):
        result.hits[index] = traffic.muon(wire=traffic.rng.uniform(24.5, 27.5), strip=traffic.rng.uniform(0.5, 7.5),
                                          pt=20.0)

    start = result.settle + 20
    reset = start + 3000
    reload = reset + DISTURBANCE + 100
    result.files["first.txt"] = st.block_file({**words, **padding})
    result.files["again.txt"] = st.block_file({**words, **padding})
    result.commands[reset] = "soft_reset"
    result.set_range(reset - 27, reset + DISTURBANCE, st.CHECK_IGNORED)
    result.set_range(reload, result.crossings, st.CHECK_BANK_SWITCH, normal=Outcome("base", 0),
                     alternative=Outcome("loaded", 1))
    result.events += [f"at {start}", "note loading bank 1 across a soft reset", "load first.txt 1",
                      f"after {reset + DISTURBANCE - 20}", "check 0020 00000001 00000000",
                      "poll 0010 ffffffff 00000000 40", f"after {reload}", "note loading bank 1 again",
                      "load again.txt 0", "commit 1 00000003"]
    result.notes.append(f"soft reset at index {reset} in a load of {len(words) + len(padding)} words")
    return result


def delayed_commit_duplicate(context):
    # A delayed copy of an old commit request must not bring its bank back
    result = scenario(context, "delayed_commit_duplicate", 1800)
    tables = st.copy_tables(context.tables)
    window = model_tables.wrong_pairing_window()
    for m in range(geo.NUM_WIRE_MATCHERS):
        tables.window[m][2048:] = [int(code) for code in window[m]]
    result.tables["base"] = trigger.Tables(tables.wire, tables.strip, tables.window)
    result.table_folder = None
    first = result.settle + 100
    second = first + 500
    duplicate = second + 500
    result.set_range(first - 10, first + cases.SWITCH_SPAN, st.CHECK_BANK_SWITCH, normal=Outcome("base", 0),
                     alternative=Outcome("base", 1))
    result.set_range(first + cases.SWITCH_SPAN + 1, second - 11, st.CHECK_EXACT, normal=Outcome("base", 1))
    result.set_range(second - 10, second + cases.SWITCH_SPAN, st.CHECK_BANK_SWITCH, normal=Outcome("base", 1),
                     alternative=Outcome("base", 0))
    result.events += [f"at {first}", "note commit bank 1, keeping a copy of the request", "keepcommit 1 00000003",
                      f"at {second}", "note commit bank 0", "commit 0 00000002",
                      f"at {duplicate}", "note the copy of the first commit arrives", "resend 1",
                      "check 0020 00000003 00000000"]
    return result


# resets

def reset_core_stream(context):
    # Reads stream through a soft reset from the command lane
    result = scenario(context, "reset_core_stream", DISTURBANCE + 900)
    ready = with_readout(result, result.settle + 10, latency=80)
    reset = ready + 300
    result.commands[reset] = "soft_reset"
    result.set_range(reset - 27, reset + DISTURBANCE, st.CHECK_IGNORED)
    result.events += [f"at {reset - 300}", "note reads across the soft reset", "sequence register_stream",
                      f"after {reset + DISTURBANCE - 20}", "poll 0010 ffffffff 00000000 40",
                      "check 0013 80000000 80000000", "check 0100 000001ff 00000050"]
    accept_at(result, [reset + DISTURBANCE + 200, reset + DISTURBANCE + 400])
    result.command_down.append((reset, reset + DISTURBANCE))
    return result


def reset_ethernet(context):
    # The Ethernet domain resets while readout packets and responses are on the wire
    result = scenario(context, "reset_ethernet", 4000)
    result.allow_duplicates = True
    ready = with_readout(result, result.settle + 10, latency=60)
    first = first_accept(result, ready)
    accept_at(result, list(range(first, result.crossings - 100, 80)))
    step = first + 1000
    result.events += [f"at {step}", "note PHY reference phase step", "sequence ethernet_reset_in_traffic"]
    return result


def counter_reset_during_retrain(context):
    # A crossing-counter reset while one lane retrains must not move that lane against the others
    result = scenario(context, "counter_reset_during_retrain", 3000)
    lane = 9
    ready = with_readout(result, result.settle + 10, latency=40)
    start = ready + 400
    result.flips[lane] = [(start, 3), (start + 4, 7)]
    result.set_range(start - 1, start + DISTURBANCE, st.CHECK_DISTURBED, alternative=Outcome(lane_mask=1 << lane))
    result.plusargs += [f"+excuse_limit={EXCUSE_LIMIT}", "+expect_alternative"]
    result.commands[start + 300] = "crossing_counter_reset"
    accept_at(result, [start - 200, start - 120, start + DISTURBANCE + 100, start + DISTURBANCE + 300,
                       start + DISTURBANCE + 700])
    result.events += [f"after {start + DISTURBANCE - 20}", "poll 0010 ffffffff 00000000 20", f"arrival {lane} 0"]
    result.notes.append(f"lane {lane} retrains from index {start}, crossing-counter reset at index {start + 300}")
    return result


def latest_lane_absent_at_power_up(context):
    # The latest lane has no signal at the measure, then arrives late and stays masked until measured again
    rng = st.rng_for("latest_lane_absent/offsets", context.seed)
    lane = 21
    skews = [rng.randrange(3) for _ in range(st.STIMULUS_LANES)]
    skews[lane] = 4
    result = scenario(context, "latest_lane_absent_at_power_up", 2400, offsets=st.random_offsets(rng, skews))
    arrive = result.settle + 50
    measure = arrive + 1400
    result.absent[lane] = arrive
    result.plusargs.append(f"+up_lanes={0xFFFFFFFF ^ (1 << lane):08x}")
    result.set_range(0, measure, st.CHECK_EXACT, normal=Outcome(lane_mask=1 << lane))
    result.set_range(measure - 2, result.crossings, st.CHECK_IGNORED)
    result.events += [f"after {measure - 200}", "note the late lane", f"check 0011 ffffffff {1 << lane:08x}",
                      f"check 0010 ffffffff {1 << lane:08x}", f"after {measure}", "note measure again",
                      "write 0003 00000001", f"after {measure + 200}", "check 0011 ffffffff 00000000",
                      "poll 0010 ffffffff 00000000 40", f"reference {lane}"]
    result.notes.append(f"lane {lane} absent until index {arrive}, skewed 4 crossings against at most 2")
    return result


# Ethernet link

def drift_phy(context, name, rx_tenths, phy_tenths):
    result = scenario(context, name, 3000)
    ready = with_readout(result, result.settle + 10, latency=60)
    first = first_accept(result, ready)
    accept_at(result, list(range(first, result.crossings - 100, 90)))
    words = {("window", 3, address): context.tables.window[3][2048 + address] for address in range(200)}
    result.files["window.txt"] = st.block_file(words)
    result.events += [f"at {first + 50}", "note table blocks while events leave", "load window.txt 0",
                      "check 0020 00000003 00000000"]
    result.plusargs += [f"+rx_ppm_tenths={rx_tenths}", f"+phy_ppm_tenths={phy_tenths}"]
    result.notes.append(f"PHY receive clock {rx_tenths / 10:+.1f} ppm, PHY reference {phy_tenths / 10:+.1f} ppm")
    return result


def phy_setup(context):
    result = quick(context, "phy_setup", "phy_setup", 40000 if context.short_start else 640000)
    return result


def netlist_smoke(context):
    # The netlist starts with empty tables, so single muons get the words that decide them through Ethernet
    base = context.tables
    empty = trigger.Tables([[[0] * 1024 for _ in range(4)] for _ in range(16)], [[0] * 1024 for _ in range(8)],
                           [[0] * 4096 for _ in range(16)])
    result = scenario(context, "netlist_smoke", 2000)
    traffic = result.traffic
    loaded = st.copy_tables(empty)
    words = {}
    chosen = []
    while len(chosen) < 6:
        hits = traffic.muon(pt=20.0, wire=traffic.rng.uniform(4, 60), strip=traffic.rng.uniform(2, 30))
        event = cases.table_event(base, hits)
        if event is None:
            continue
        m = event["m"]
        window = cases.window_at(event["half"], event["wire_angle"], event["strip_angle"])
        for kind, index, address, word in (("wire", 4 * m + event["j"], event["wire_address"],
                                            base.wire[m][event["j"]][event["wire_address"]]),
                                           ("strip", event["s"], event["strip_address"],
                                            base.strip[event["s"]][event["strip_address"]]),
                                           ("window", m, window, base.window[m][window])):
            words[(kind, index, address)] = word
            st.set_table_word(loaded, kind, index, address | (1 << (11 if kind == "window" else 9)), word)
        chosen.append(hits)
    result.tables = {"base": empty, "loaded": trigger.Tables(loaded.wire, loaded.strip, loaded.window)}
    result.table_folder = None
    start = result.settle + 20
    # Light noise makes every crossing's hits unique, so that the readout check can place each event
    for index in range(result.settle, result.crossings):
        result.hits[index] = chosen[index % len(chosen)] | traffic.noise(0.01)
    result.set_range(start, result.crossings, st.CHECK_BANK_SWITCH, normal=Outcome("base", 0),
                     alternative=Outcome("loaded", 1))
    result.files["words.txt"] = st.block_file(words)
    result.events += [f"at {start}", "note loading the words of the chosen muons", "load words.txt 0",
                      "commit 1 00000003"]
    ready = with_readout(result, start + 700, latency=60)
    accepts = [first_accept(result, ready) + 120 * k for k in range(6)]
    accept_at(result, accepts)
    result.set_range(accepts[0] - 80, result.crossings, st.CHECK_EXACT, normal=Outcome("loaded", 1))
    result.notes.append(f"{len(words)} table words for {len(chosen)} single muons, {len(accepts)} events")
    return result


CASES = dict(cases.CASES)
CASES.update({
    "clock_loss": lambda context: cases.clock_loss(context),
    "clock_loss_short": lambda context: cases.clock_loss(context, "clock_loss_short", loss=800, returns=False,
                                                         phy_ppm_tenths=2000),
    "clock_loss_phase": lambda context: cases.clock_loss(context, "clock_loss_phase", shift_ps=9130),
    "readout_rate": readout_rate,
    "readout_stall": readout_stall,
    "command_bit_flips": command_bit_flips,
    "table_load": table_load,
    "core_reset_during_table_load": core_reset_during_table_load,
    "delayed_commit_duplicate": delayed_commit_duplicate,
    "reset_core_stream": reset_core_stream,
    "reset_ethernet": reset_ethernet,
    "counter_reset_during_retrain": counter_reset_during_retrain,
    "latest_lane_absent_at_power_up": latest_lane_absent_at_power_up,
    "drift_phy_plus": lambda context: drift_phy(context, "drift_phy_plus", 1000, -1000),
    "drift_phy_minus": lambda context: drift_phy(context, "drift_phy_minus", -1000, 1000),
    "phy_setup": phy_setup,
    "netlist_smoke": netlist_smoke,
    "planted_readout": planted_readout,
})
QUICK_CROSSINGS = {"ethernet_errors": 40000, "ethernet_registers": 16000, "flash_program": 40000,
                   "flash_golden_refused": 16000}
for sequence in ("host_restart_query", "restart_with_request_in_flight", "two_hosts_stale_read_back",
                 "sequence_wrap", "ethernet_reset_mid_request", "replay_during_next_request",
                 "repeat_during_execution", "ethernet_errors", "ethernet_registers", "flash_golden_refused"):
    CASES[sequence] = (lambda name: lambda context: quick(context, name, name, QUICK_CROSSINGS.get(name, 8000)))(sequence)


def flash_program(context):
    pages = 32 if context.size == "full" else 4
    result = quick(context, "flash_program", "flash_program", 40000 + 6000 * pages)
    result.plusargs.append(f"+flash_pages={pages}")
    result.notes.append(f"{pages} pages of 256 bytes programmed and read back")
    return result


CASES["flash_program"] = flash_program

QUICK = ["host_restart_query", "restart_with_request_in_flight", "two_hosts_stale_read_back", "sequence_wrap",
         "ethernet_reset_mid_request", "replay_during_next_request", "repeat_during_execution", "ethernet_errors",
         "ethernet_registers", "phy_setup", "flash_program", "flash_golden_refused"]
BOARD = ["table_load", "readout_rate", "planted_readout", "readout_stall", "command_bit_flips", "drift_phy_plus", "drift_phy_minus",
         "reset_core_stream", "reset_ethernet", "counter_reset_during_retrain", "latest_lane_absent_at_power_up",
         "delayed_commit_duplicate", "core_reset_during_table_load"]

LONG_CI = ["phy_setup", "flash_program", "ethernet_errors", "core_reset_during_table_load", "table_load"]

SUITES = {
    "ci": LONG_CI + [name for name in cases.SUITES["ci"] + ["soft_reset", "clock_loss_short"] + BOARD + QUICK
                     if name not in LONG_CI],
    # the longest cases first, so that they start while the others are prepared
    "full": ["table_load", "phy_setup", "readout_rate", "flash_program", "clock_loss", "clock_loss_phase"]
            + [name for name in cases.SUITES["full"] + BOARD + QUICK
               if name not in ("table_load", "phy_setup", "readout_rate", "flash_program", "clock_loss")],
    "selftest": cases.SUITES["selftest"] + ["host_restart_query", "sequence_wrap"],
    "netlist": ["netlist_smoke"],
}


# register map, lane controls and the event counter

def lane_force_mask(context):
    # Two lanes forced masked in mid-run, one on each side, then released
    result = scenario(context, "lane_force_mask", 700 + DISTURBANCE + 100)
    mask = (1 << 5) | (1 << 26)
    force = result.settle + 100
    release = force + 600
    result.set_range(force - 2, force + 200, st.CHECK_BANK_SWITCH, normal=Outcome(),
                     alternative=Outcome(lane_mask=mask))
    result.set_range(force + 201, release - 3, st.CHECK_EXACT, normal=Outcome(lane_mask=mask))
    result.set_range(release - 2, release + DISTURBANCE, st.CHECK_BANK_SWITCH, normal=Outcome(lane_mask=mask),
                     alternative=Outcome())
    result.plusargs.append("+expect_alternative")
    result.events += [f"at {force}", "note lanes 5 and 26 forced masked", f"write 0012 {mask:08x}",
                      f"check 0012 ffffffff {mask:08x}", f"after {force + 201}", f"check 0010 ffffffff {mask:08x}",
                      f"at {release}", "note the force released", "write 0012 00000000",
                      f"after {release + DISTURBANCE - 20}", "poll 0010 ffffffff 00000000 20",
                      "check 0011 ffffffff 00000000"]
    result.notes.append(f"lanes 5 and 26 forced masked from index {force} to {release}")
    return result


def reserved_activity(context):
    # Frames with hits on the reserved lanes are counted in RESERVED_ACTIVITY and reach nothing else
    result = scenario(context, "reserved_activity", 1200)
    start = result.settle + 100
    counts = (37, 21)
    payloads = ({start + 10 * k: 1 << (k % 10) for k in range(counts[0])},
                {start + 7 + 10 * k: 0x3FF for k in range(counts[1])})
    for lane, payload in enumerate(payloads):
        frames = [lanes.encode_frame(payload.get(index, 0), lanes.marker_of(result.number(index)))
                  for index in range(result.crossings)]
        result.files[f"lane_{st.RESERVED_BASE + lane:02d}.hex"] = "".join(f"{frame:03x}\n" for frame in frames)
    result.plusargs.append(f"+reserved_hits={(counts[1] << 16) | counts[0]:08x}")
    result.events += [f"at {start - 60}", "note reserved lanes before their hits", "sequence reserved_counts"]
    result.notes.append(f"{counts[0]} frames with hits on reserved lane 0 and {counts[1]} on lane 1 from index {start}")
    return result


def event_counter_reset(context):
    # An event-counter reset from the command lane numbers the next event 0
    result = scenario(context, "event_counter_reset", 3200)
    ready = with_readout(result, result.settle + 10, latency=50)
    first = first_accept(result, ready)
    reset = first + 800
    accept_at(result, [first, first + 200, first + 400, reset + 600, reset + 800, reset + 1000])
    result.commands[reset] = "event_counter_reset"
    result.events += [f"after {reset - 100}", "check 0102 00ffffff 00000003", f"after {reset + 50}",
                      "note after the event-counter reset", "check 0102 00ffffff 00000000",
                      f"after {result.crossings - 300}", "record event_number 0102", "record events_dropped 0103"]
    result.notes.append(f"event-counter reset at index {reset}, 3 events before it and 3 after")
    return result


def reference_write_during_measure(context):
    # The reference moves 4 bits for a while, so the frames are not checked until it is measured again
    result = scenario(context, "reference_write_during_measure", 3600)
    start = result.settle + 100
    result.set_range(start - 2, start + 3000, st.CHECK_IGNORED)
    result.events += [f"at {start}", "note measure and reference write in one request", "sequence reference_write",
                      "note the reference measured again", f"after {start + 3000}", "check 0010 ffffffff 00000000",
                      "check 0011 ffffffff 00000000"]
    return result


def constant_hits_all_lanes(context):
    # Channel h5 of every lane stuck on during training, so each lane sees two adjacent passing offsets
    checked = 600 if context.size == "full" else 200
    result = scenario(context, "constant_hits_all_lanes", checked)
    traffic = result.traffic
    stuck = sum(1 << (geo.LANE_BITS * lane + 5) for lane in range(geo.NUM_LANES))
    for index in range(result.crossings):
        result.hits[index] = stuck | (traffic.muon() if index >= result.settle else 0)

    # every lane aligned one bit late would read h1..h9 and the marker as its ten hits
    differ = 0
    for index in range(result.settle, result.crossings):
        hits = result.hits[index]
        marker = lanes.marker_of(result.number(index))
        late = 0
        for lane in range(geo.NUM_LANES):
            word = (hits >> (geo.LANE_BITS * lane)) & 0x3FF
            late |= ((word >> 1) | (marker << 9)) << (geo.LANE_BITS * lane)
        wrong = trigger.process_crossing(late, context.tables, 0, index=result.number(index) % 12).frames
        differ += cases.frames_of(context, result, index) != wrong
    result.notes.append(f"h5 stuck on all 32 lanes, {differ} crossings would differ with every lane one bit late")
    if differ < 10:
        raise RuntimeError("the muons do not show a one-bit misalignment")
    return result


CONTROL_BOARD = ["lane_force_mask", "reserved_activity", "event_counter_reset", "reference_write_during_measure",
               "constant_hits_all_lanes"]
CONTROL_QUICK = {"register_access": 40000, "reference_arrival_range": 8000, "request_lengths": 16000,
               "board_mac_change": 8000, "reboot": 100000}
CASES.update({name: globals()[name] for name in CONTROL_BOARD})
for sequence, count in CONTROL_QUICK.items():
    CASES[sequence] = (lambda name, count: lambda context: quick(context, name, name, count))(sequence, count)
for suite in ("ci", "full"):
    SUITES[suite] += CONTROL_BOARD
    SUITES[suite] += list(CONTROL_QUICK)


# accept decode, several lanes at once, oscillator limits and late right lanes

def place_command_lane(result, lead=6):
    # Put the reference lane on a whole bit where the read sits exactly 45 bit periods after R (a count of
    # 3 modulo 12), and the command lane so that its frames lead the decode step by lead bit periods.
    # Crossing m is then away from both of its steps, and a read one bit later moves it.
    offsets = result.offsets_ps
    phase = result.timing_phase_ps
    reference = st.latest_lane(offsets)
    arrival = -(-(offsets[reference] - phase) // st.BIT_PS)
    arrival += (-readout_check.READ_AFTER_REFERENCE - arrival) % 12
    offsets[reference] = phase + arrival * st.BIT_PS
    read = readout_check.read_count(arrival)
    choices = [read - readout_check.DECODE_BITS + lead - 12 * k for k in range(12)]
    command = min((bits for bits in choices if 0 <= phase + bits * st.BIT_PS < 5 * st.CROSSING_PS),
                  key=lambda bits: abs(bits - arrival + 24))
    offsets[st.COMMAND_LANE] = phase + command * st.BIT_PS
    return reference, command - arrival


def accept_crossing(context):
    # Accepts before and after a command lane retrain, a soft reset from the command lane and a relock
    # at another phase, each compared at the crossing that the decode timing predicts
    loss = 800
    shift_ps = 9130
    back = cases.return_crossings(context, 0)
    result = scenario(context, "accept_crossing", 5400 + loss + back + 300)
    reference, lead = place_command_lane(result)
    ready = with_readout(result, result.settle + 10, latency=60)
    first = first_accept(result, ready)
    accepts = [first, first + 100]

    # command lane retrain after two marker errors
    retrain = first + 300
    result.flips[st.COMMAND_LANE] = [(retrain, 10), (retrain + 4, 10)]
    result.command_down.append((retrain, retrain + DISTURBANCE))
    accepts += [retrain + DISTURBANCE + 100, retrain + DISTURBANCE + 200]

    # soft reset from the command lane
    reset = retrain + DISTURBANCE + 400
    result.commands[reset] = "soft_reset"
    result.set_range(reset - 27, reset + DISTURBANCE, st.CHECK_IGNORED)
    result.command_down.append((reset, reset + DISTURBANCE))
    accepts += [reset + DISTURBANCE + 100, reset + DISTURBANCE + 200]

    # crossing clock lost and back 9,130 ps later, with every lane
    stop = reset + DISTURBANCE + 400
    back_at = stop + loss
    result.set_range(stop - 32, back_at + back, st.CHECK_IGNORED)
    for index in range(stop, back_at + back - 1000):
        result.hits[index] = 0
    result.plusargs += [f"+clock_stop={stop}", f"+clock_stop_crossings={loss}", "+phy_ppm_tenths=-3970",
                        f"+phy_ppm_from_ps={stop * st.CROSSING_PS}", f"+return_shift_ps={shift_ps}",
                        f"+return_shift_crossing={back_at}", f"+return_expected={back_at}"]
    for lane in range(st.STIMULUS_LANES):
        result.drifts[lane] = [(back_at, shift_ps, 1)]
    result.relocks.append(back_at)
    result.command_down.append((stop, back_at + back))
    accepts += [back_at + back + 100, back_at + back + 200]
    accept_at(result, accepts)
    result.minimum_events = len(accepts)
    result.events += [f"after {back_at + back + 400}", "record event_number 0102", "record events_dropped 0103"]
    result.notes.append(f"command lane {lead:+d} bits from reference lane {reference}, retrain at {retrain}, "
                        f"soft reset at {reset}, clock lost at {stop} and back {shift_ps} ps later at {back_at}")
    return result


SEVERAL_LANES = (0, 2, 4, 6, 9, 11, 13, 15, 16, 18, 21, 23, 24, 26, 29, 31)


def several_lanes(context, name, quiet):
    # Eight lanes of each side fail in one crossing, by inverted bits or by 100 crossings without signal.
    # Their hits are zero around it, so a masked lane changes only the any-lane-masked bit, and the events
    # read in that time show whether the other lanes' hits stay exact.
    result = scenario(context, name, 700 + DISTURBANCE + 300)
    ready = with_readout(result, result.settle + 10, latency=60)
    start = ready + 300
    mask = sum(1 << lane for lane in SEVERAL_LANES)
    silent = sum(0x3FF << (geo.LANE_BITS * lane) for lane in SEVERAL_LANES)
    for index in range(start - 40, start + DISTURBANCE + 1):
        result.hits[index] &= ~silent
    for lane in SEVERAL_LANES:
        if quiet:
            result.quiet[lane] = [(start, start + 99)]
        else:
            result.flips[lane] = [(start, lane % 12), (start + 4, (lane + 5) % 12)]
    # The mask applies to the crossing read at the boundary after the second error, which for a lane
    # four crossings early is four crossings before the failing frame
    result.set_range(start - 6, start + DISTURBANCE, st.CHECK_DISTURBED, normal=Outcome(),
                     alternative=Outcome(lane_mask=mask))
    result.loose_mask.append((start - 6, start + DISTURBANCE, mask))
    result.plusargs.append("+expect_alternative")
    result.events += [f"after {start + 30}", f"check 0010 ffffffff {mask:08x}"]
    if not quiet:
        result.events += [f"atleast {0x40 + lane:04x} 0000ffff 00000002" for lane in SEVERAL_LANES]
    result.events += [f"after {start + DISTURBANCE - 20}", "poll 0010 ffffffff 00000000 20",
                      "check 0011 ffffffff 00000000", "check 0015 ffffffff ffffffff"]
    accept_at(result, [ready + 100, ready + 200] + [start + 100 + 200 * k for k in range(4)]
              + [start + DISTURBANCE + 100])
    result.notes.append(f"lanes {' '.join(str(lane) for lane in SEVERAL_LANES)} "
                        + (f"without signal from index {start} to {start + 99}" if quiet
                           else f"with inverted bits at indices {start} and {start + 4}"))
    return result


# ends of the monitor oscillator's 15%, as frequencies
OSC_FAST_PPM = 130435
OSC_SLOW_PPM = -176471


def right_lanes_late(context, name="right_lanes_late", count=3):
    # The right lanes' edge clock sits 1,960 ps late, 20 ps inside the window of the right-lane gearing.
    # Lane 21 is the reference at a count of 3 modulo 12, so the buffers are read exactly 45 bit periods
    # after R, or at a count of 7, where the read one core cycle earlier came exactly 41 bit periods
    # after R. Lanes 16 to 23, and lanes 0 to 7 beside them on the left, then drift to lags of 10.45 to
    # 11.29 bit periods at eight bit phases, the most that an accepted lane may lag, so that one lane of
    # each side writes its words as late as its receiver can. No read may come within a core cycle of
    # the write of its entry.
    rng = st.rng_for("right_lanes_late/offsets", context.seed)
    reference = 21
    drifting = list(range(16, 24)) + list(range(8))
    skews = [rng.randrange(3) for _ in range(st.STIMULUS_LANES)]
    skews[reference] = 4
    result = scenario(context, "right_lanes_late", 60 + DISTURBANCE + 1200, offsets=st.random_offsets(rng, skews))
    result.name = name
    phase = result.timing_phase_ps
    arrival = (result.offsets_ps[reference] - phase) // st.BIT_PS
    arrival += (count - arrival) % 12
    result.offsets_ps[reference] = phase + arrival * st.BIT_PS + 200
    if st.latest_lane(result.offsets_ps) != reference:
        raise RuntimeError(f"lane {reference} is not the latest lane")
    start = result.settle + 60
    mask = sum(1 << lane for lane in drifting)
    silent = sum(0x3FF << (geo.LANE_BITS * lane) for lane in drifting)
    for index in range(start - 40, start + DISTURBANCE + 1):
        result.hits[index] &= ~silent
    shifts = {}
    for lane in drifting:
        target = result.offsets_ps[reference] + round((10.45 + 0.12 * (lane % 8)) * st.BIT_PS)
        shifts[lane] = target - result.offsets_ps[lane]
        result.drifts[lane] = [(start, shifts[lane], 1)]
    result.set_range(start - 6, start + DISTURBANCE, st.CHECK_DISTURBED, normal=Outcome(),
                     alternative=Outcome(lane_mask=mask))
    result.plusargs += ["+right_edge_ps=1960", "+expect_alternative"]
    result.events += [f"after {start + DISTURBANCE - 20}", "note checking the drifted lanes",
                      "poll 0010 ffffffff 00000000 20", "check 0011 ffffffff 00000000", "deskew mark",
                      f"after {start + DISTURBANCE + 400}", "note deskew read margins, left lanes then right lanes",
                      "deskew check 000000ff", "deskew check 00ff0000"]
    # Each arrival check takes about 125 crossings, so only the ends of each side are read
    result.events += [f"arrival {lane} {shifts[lane]}" for lane in (0, 7, 16, 23)]
    result.notes.append(f"right edge clock 1,960 ps late, reference lane {reference} at count {arrival % 144}, "
                        f"lanes 0 to 7 and 16 to 23 drift to 10.45 to 11.29 bit periods after it from index {start}")
    return result


CASES.update({
    "accept_crossing": accept_crossing,
    "several_lanes_flips": lambda context: several_lanes(context, "several_lanes_flips", False),
    "several_lanes_quiet": lambda context: several_lanes(context, "several_lanes_quiet", True),
    "clock_loss_osc_fast": lambda context: cases.clock_loss(context, "clock_loss_osc_fast", osc_ppm=OSC_FAST_PPM),
    "clock_loss_osc_slow": lambda context: cases.clock_loss(context, "clock_loss_osc_slow", osc_ppm=OSC_SLOW_PPM),
    "right_lanes_late": right_lanes_late,
})
SUITES["ci"] += ["accept_crossing", "several_lanes_flips", "several_lanes_quiet", "right_lanes_late"]
SUITES["full"] += ["accept_crossing", "several_lanes_flips", "several_lanes_quiet", "right_lanes_late"]
SUITES["full"][SUITES["full"].index("clock_loss_phase") + 1:1] = ["clock_loss_osc_fast", "clock_loss_osc_slow"]
# requests that meet on one register or resource

def force_mask_during_retrain(context):
    # Lanes 12 and 20 fail together and are forced masked while they retrain. Lane 20 is released while
    # it still trains and must stay masked until it is up, and lane 12 is released after it is up.
    result = scenario(context, "force_mask_during_retrain", 60 + 1100 + 300)
    both = (1 << 12) | (1 << 20)
    start = result.settle + 60
    force = start + 40
    early = start + 100
    late = start + 1100
    for lane in (12, 20):
        result.flips[lane] = [(start, 3), (start + 4, 7)]
    result.set_range(start - 1, start + 20, st.CHECK_DISTURBED, alternative=Outcome(lane_mask=both))
    result.set_range(start + 21, early + 1, st.CHECK_EXACT, normal=Outcome(lane_mask=both))
    result.set_range(early + 2, start + DISTURBANCE, st.CHECK_BANK_SWITCH, normal=Outcome(lane_mask=both),
                     alternative=Outcome(lane_mask=1 << 12))
    result.set_range(start + DISTURBANCE + 1, late - 3, st.CHECK_EXACT, normal=Outcome(lane_mask=1 << 12))
    result.set_range(late - 2, late + 200, st.CHECK_BANK_SWITCH, normal=Outcome(lane_mask=1 << 12),
                     alternative=Outcome())
    result.plusargs += [f"+excuse_limit={EXCUSE_LIMIT}", "+expect_alternative"]
    result.events += [f"at {force}", "note lanes 12 and 20 forced masked while they retrain", f"write 0012 {both:08x}",
                      f"after {early}", "note lane 20 released while it still trains", f"write 0012 {1 << 12:08x}",
                      f"after {early + 20}", f"check 0015 {both:08x} 00000000", f"check 0010 {both:08x} {both:08x}",
                      f"after {start + DISTURBANCE}", "note both lanes up again", f"poll 0015 {both:08x} {both:08x} 40",
                      f"check 0010 ffffffff {1 << 12:08x}", f"after {late}", "note lane 12 released after it is up",
                      "write 0012 00000000", f"after {late + 20}", "poll 0010 ffffffff 00000000 20",
                      f"atleast {0x40 + 12:04x} 0000ffff 00000002", f"atleast {0x40 + 20:04x} 0000ffff 00000002"]
    result.notes.append(f"lanes 12 and 20 get bit errors at indices {start} and {start + 4}, forced masked at {force}, "
                        f"lane 20 released at {early} and lane 12 at {late}")
    return result


def sending_off_while_events_wait(context):
    # Twenty accepts 4 crossings apart fill the derandomizer, and sending goes off while their packets
    # still wait and stays off. Every one of them must still arrive, and the later accepts are dropped.
    result = scenario(context, "sending_off_while_events_wait", 4200)
    ready = with_readout(result, result.settle + 10, latency=60)
    first = first_accept(result, ready)
    burst = list(range(first + 200, first + 200 + 4 * 20, 4))
    off = burst[-1] + 20
    while_off = [off + 1800 + 40 * k for k in range(4)]
    accept_at(result, [first] + burst + while_off)
    result.sending.append((off, 0))
    result.events += [f"at {off}", "note sending off while the burst waits", "sending 0",
                      "check 0103 0000ffff 00000000", f"after {while_off[-1] + 100}", "check 0103 0000ffff 00000004",
                      f"after {result.crossings - 300}", "record event_number 0102", "record events_dropped 0103"]
    result.notes.append(f"{len(burst)} accepts 4 crossings apart from index {burst[0]}, sending off from {off} on")
    return result


MEETING_BOARD = ["force_mask_during_retrain", "sending_off_while_events_wait"]
MEETING_QUICK = {"two_hosts_one_register": 40000, "writes_across_core_reset": 40000, "commit_during_lock": 40000,
                 "reboot_flash_transfers": 16000}
CASES.update({name: globals()[name] for name in MEETING_BOARD})
for sequence, count in MEETING_QUICK.items():
    CASES[sequence] = (lambda name, count: lambda context: quick(context, name, name, count))(sequence, count)
for suite in ("ci", "full"):
    SUITES[suite] += MEETING_BOARD + list(MEETING_QUICK)


# first crossings after a core reset, Ethernet reset before a read, command lane retrain under dense accepts

def legal_accepts(indices):
    # At least 4 crossings apart, and a leaky bucket of 8 that drains one every 400 crossings
    level = 0.0
    previous = None
    for index in sorted(indices):
        if previous is not None:
            if index - previous < 4:
                return False
            level = max(0.0, level - (index - previous) / 400.0)
        if level > 7.0:
            return False
        level += 1.0
        previous = index
    return True


def candidate_muon(context, traffic):
    # A single muon that leaves a candidate, so that hits kept across a reset show at the pins
    for _ in range(200):
        hits = traffic.muon(pt=20.0, wire=traffic.rng.uniform(4, 60), strip=traffic.rng.uniform(2, 30))
        if trigger.process_crossing(hits, context.tables, 0).candidates[0].threshold:
            return hits
    raise RuntimeError("no single muon leaves a candidate")


def core_reset_first_crossings(context, name="core_reset_first_crossings", planted=None):
    # A soft reset from the command lane while every crossing carries a candidate. The output checker
    # follows the pins through the reset, so the first crossings after it are compared with the model.
    result = scenario(context, "core_reset_first_crossings", 60 + DISTURBANCE + 700)
    result.name = name
    ready = with_readout(result, result.settle + 10, latency=60)
    reset = ready + 300
    for index in range(reset - 80, reset + 60):
        result.hits[index] = candidate_muon(context, result.traffic)
    result.commands[reset] = "soft_reset"
    result.command_down.append((reset, reset + DISTURBANCE))
    result.followed_reset = reset

    # every lane masked, with and without the marker
    masked = [st.pack_frames(trigger.process_crossing(0, context.tables, 0, lane_mask=0xFFFFFFFF, index=index).frames)
              for index in (1, 0)]
    result.plusargs += [f"+core_reset_first={reset - 40}", f"+core_reset_last={reset + DISTURBANCE}",
                        f"+reset_masked_plain={masked[0]:09x}", f"+reset_masked_marker={masked[1]:09x}"]
    result.events += [f"after {reset + DISTURBANCE - 20}", "note every lane back after the soft reset",
                      "poll 0010 ffffffff 00000000 40", "check 0013 80000000 80000000"]
    accept_at(result, [first_accept(result, ready), reset + DISTURBANCE + 100, reset + DISTURBANCE + 300])
    result.minimum_events = 3
    if planted == "stale_hits":
        result.plusargs.append("+planted_stale_hits")
        result.expect_failure = True
        result.notes.append("each side misses its first read after the reset, the checker must report mismatches")
    elif planted == "late_marker":
        result.plusargs.append("+planted_late_marker")
        result.expect_failure = True
        result.notes.append("the first 14 frames after the reset carry no marker, the checker must report mismatches")
    result.notes.append(f"soft reset from the command lane at index {reset}, output followed from index {reset - 40} "
                        f"to {reset + DISTURBANCE}")
    return result


# Crossings from the first error of the command lane to the start of its word alignment check, which
# lasts 24 crossings. The lane phase of the case puts the receiver's eye where the present receiver
# starts the check 681 crossings after the error and is up 32 crossings later.
COMMAND_ALIGNMENT = 681


def command_lane_dense_accepts(context):
    # The command lane retrains twice under the densest accepts that the trigger rules allow: a burst
    # of 8 accepts 4 crossings apart while it sweeps, and accepts exactly 12 crossings apart over its
    # word alignment. Accepts sent while it is down are lost, and it must be up 1,000 crossings after
    # its first error, which an accept in that crossing shows.
    result = scenario(context, "command_lane_dense_accepts", 5200)
    ready = with_readout(result, result.settle + 10, latency=60)
    first = first_accept(result, ready)
    accepts = [first]
    lost = []

    # the burst during the sweep
    errors = [first + 400]
    lost += [errors[0] + 20 + 4 * k for k in range(8)]
    accepts.append(errors[0] + DISTURBANCE)

    # accepts 12 apart over the word alignment check, the last one before the lane is up
    errors.append(errors[0] + 3000)
    lost += [errors[1] + COMMAND_ALIGNMENT - 24 + 12 * k for k in range(5)]
    accepts += [errors[1] + DISTURBANCE, errors[1] + DISTURBANCE + 400]

    if not legal_accepts(accepts + lost):
        raise RuntimeError("the accepts break the trigger rules")
    for error in errors:
        result.flips[st.COMMAND_LANE] = result.flips.get(st.COMMAND_LANE, []) + [(error, 10), (error + 4, 10)]
        result.command_down.append((error, error + DISTURBANCE))
        result.events += [f"at {error - 20}", f"note command lane retrain from crossing {error}",
                          "sequence command_lane_recovery"]
    result.lost_accepts = lost
    accept_at(result, accepts + lost)
    result.minimum_events = len(accepts)
    result.events += [f"after {result.crossings - 300}", "record event_number 0102", "record events_dropped 0103"]
    result.notes.append(f"command lane errors at {errors[0]} and {errors[1]}, 8 accepts 4 apart from {lost[0]}, "
                        f"5 accepts 12 apart from {lost[8]}, accepts {accepts}")
    return result


def ethernet_reset_first_read(context):
    # Each round takes about 17 us, so the full list moves the reset in steps four times finer
    rounds = 48 if context.size == "full" else 12
    result = quick(context, "ethernet_reset_first_read", "ethernet_reset_first_read", 40000 if rounds > 12 else 16000)
    result.plusargs.append(f"+first_read_rounds={rounds}")
    result.notes.append(f"{rounds} resets of the Ethernet domain")
    return result


def receive_latency_budget(case):
    # The drifting lanes write a word about 22 bit periods after its pin arrival: one core cycle more
    # still leaves the read point of one cycle earlier a core cycle of margin, and two make it read
    # before the write. Two core cycles put the write near the 30 bit periods of the budget.
    def wrapped(context):
        result = case(context)
        result.plusargs += ["+receive_latency_cycles=2", "+receive_latency_lanes=00ff00ff"]
        result.notes.append("lanes 0 to 7 and 16 to 23 write their deskew buffers two core cycles late")
        return result
    return wrapped


CASES.update({
    "core_reset_first_crossings": core_reset_first_crossings,
    "planted_stale_hits": lambda context: core_reset_first_crossings(context, "planted_stale_hits", planted="stale_hits"),
    "planted_late_marker": lambda context: core_reset_first_crossings(context, "planted_late_marker",
                                                                      planted="late_marker"),
    "ethernet_reset_first_read": ethernet_reset_first_read,
    "command_lane_dense_accepts": command_lane_dense_accepts,
    "right_lanes_late": receive_latency_budget(right_lanes_late),
    "right_lanes_late_count7": receive_latency_budget(lambda context: right_lanes_late(context,
                                                                                     "right_lanes_late_count7", 7)),
})
for suite in ("ci", "full"):
    SUITES[suite] += ["core_reset_first_crossings", "planted_stale_hits", "planted_late_marker",
                      "ethernet_reset_first_read", "command_lane_dense_accepts", "right_lanes_late_count7"]

# meetings with a core reset

def commit_across_core_reset(context):
    # Three soft resets from the command lane, each once the command lane is up again. The first gives the
    # delay from the command to the reset, the second meets a commit and the third a table write in a lock.
    result = scenario(context, "commit_across_core_reset", 200 + 3 * 1500)
    resets = [result.settle + 200 + 1500 * k for k in range(3)]
    for index in resets:
        result.commands[index] = "soft_reset"
        result.command_down.append((index, index + DISTURBANCE))
    result.set_range(resets[0] - 27, result.crossings, st.CHECK_IGNORED)
    result.plusargs += [f"+soft_reset_{k + 1}={index}" for k, index in enumerate(resets)]
    result.events += [f"at {resets[0] - 60}", "note soft resets from the command lane meet a commit and a table write",
                      "sequence commit_across_core_reset"]
    result.notes.append(f"soft resets from the command lane at indices {' '.join(str(index) for index in resets)}")
    return result


def write_before_core_reset(context, name="write_before_core_reset", planted=False):
    # Soft resets from the command lane 1,500 crossings apart, each met by one write of ACCEPT_LATENCY.
    # The first reset and two writes give the delays, and the writes are then timed against the others.
    resets = 32 if context.size == "full" else 12
    result = scenario(context, "write_before_core_reset", 200 + resets * 1500)
    result.name = name
    indices = [result.settle + 200 + 1500 * k for k in range(resets)]
    for index in indices:
        result.commands[index] = "soft_reset"
        result.command_down.append((index, index + DISTURBANCE))
    result.set_range(indices[0] - 27, result.crossings, st.CHECK_IGNORED)
    result.plusargs += [f"+soft_resets={resets}"] + [f"+soft_reset_{k + 1}={index}" for k, index in enumerate(indices)]
    result.events += [f"at {indices[0] - 60}", "note writes of ACCEPT_LATENCY timed against soft resets",
                      "sequence write_before_core_reset"]
    if planted:
        result.plusargs.append("+planted_write_before_reset")
        result.expect_failure = "registers"
        result.notes.append("the write in the last cycle before the window is expected with the other outcome")
    result.notes.append(f"{resets} soft resets from the command lane from index {indices[0]}, 1500 apart")
    return result


def core_reset_during_measure(context):
    # Two soft resets while a measure runs, then a measure once the lanes are up again
    result = scenario(context, "core_reset_during_measure", 3600)
    start = result.settle + 100
    result.set_range(start - 2, start + 3000, st.CHECK_IGNORED)
    result.events += [f"at {start}", "note soft resets during a measure", "sequence measure_across_core_reset",
                      f"after {start + 3000}", "check 0010 ffffffff 00000000", "check 0011 ffffffff 00000000"]
    return result


def force_mask_boundary(context):
    # Lane 9 forced masked and released. The reference lane sits on a whole bit, so that the testbench
    # knows which crossing each boundary reads.
    result = scenario(context, "force_mask_boundary", 1400)
    reference, _ = place_command_lane(result)
    lane = 9
    mask = 1 << lane
    force = result.settle + 100
    release = force + 600
    result.set_range(force - 2, force + 200, st.CHECK_BANK_SWITCH, normal=Outcome(),
                     alternative=Outcome(lane_mask=mask))
    result.set_range(force + 201, release - 3, st.CHECK_EXACT, normal=Outcome(lane_mask=mask))
    result.set_range(release - 2, release + 200, st.CHECK_BANK_SWITCH, normal=Outcome(lane_mask=mask),
                     alternative=Outcome())
    result.plusargs += ["+expect_alternative", f"+force_lane={lane}", f"+release_crossing={release}",
                        f"+read_offset_ps={result.offsets_ps[reference] + readout_check.READ_AFTER_REFERENCE * st.BIT_PS}"]
    result.events += [f"at {force}", "note lane 9 forced masked and released", "sequence force_mask_boundary"]
    result.notes.append(f"lane {lane} forced masked at index {force} and released at {release}, reference lane {reference}")
    return result


RESET_MEETINGS = ["commit_across_core_reset", "write_before_core_reset", "core_reset_during_measure",
                  "force_mask_boundary"]
CASES.update({name: globals()[name] for name in RESET_MEETINGS})
CASES["planted_write_before_reset"] = lambda context: write_before_core_reset(context, "planted_write_before_reset",
                                                                              planted=True)
# The writes around the soft reset are swept over many attempts, which takes a longer run
CASES["writes_across_core_reset"] = lambda context: quick(context, "writes_across_core_reset",
                                                          "writes_across_core_reset", 60000)
for suite in ("ci", "full"):
    SUITES[suite] += RESET_MEETINGS + ["planted_write_before_reset"]


# crossing numbers across a move of the read point

MOVE_BITS = 33
MOVE_LATENCY = 30
# The write takes effect within about 100 crossings of its request, and frames of the 24 crossings after
# that can repeat or skip a crossing
MOVE_IGNORED = (-26, 300)
STEP_SPACING = 400


def narrow_offsets(name, seed, spread_bits=24):
    # Every hit lane within spread_bits of the others, so that R can move MOVE_BITS later with every
    # lane still from -72 to +11 bit periods after it once the reference sits on its bit
    rng = st.rng_for(name + "/offsets", seed)
    return st.random_offsets(rng, [0] * st.STIMULUS_LANES, spread_ps=spread_bits * st.BIT_PS)


def move_reference(result, index, bits, measure_lane=None, masked=0, late=0):
    # Write REFERENCE_ARRIVAL at crossing index, bits from the measured value, or measure it again from
    # measure_lane, and leave the frames of the crossings around the move unchecked. LANE_MASK must then
    # read the lanes of masked and late, and LANE_LATE those of late.
    result.reference_moves.append((index, bits))
    first = index + MOVE_IGNORED[0]
    result.set_range(first, index + MOVE_IGNORED[1], st.CHECK_IGNORED)
    result.plusargs.append(f"+reference_move_{len(result.reference_moves)}={first},{bits},{index + MOVE_IGNORED[1]}")
    if measure_lane is None:
        action = [f"note REFERENCE_ARRIVAL {bits:+d} bit periods from the measured value", f"move_reference {bits}"]
        after = []
    else:
        action = ["note measure of REFERENCE_ARRIVAL", "write 0003 00000001"]
        after = [f"reference {measure_lane}"]
    result.events += [f"at {index}"] + action + [f"after {index + MOVE_IGNORED[1]}"] + after + [
                      f"check 0010 ffffffff {masked | late:08x}", f"check 0011 ffffffff {late:08x}",
                      "check 0002 00000004 00000004"]
    return index + MOVE_IGNORED[1]


def reference_move_numbers(context):
    # A crossing-counter reset, then writes of REFERENCE_ARRIVAL that move the read point 33 bit periods
    # later and back. Every event must carry the numbers that the reset gave its crossings.
    name = "reference_move_numbers"
    result = scenario(context, name, 2400, offsets=narrow_offsets(name, context.seed))
    reference, lead = place_command_lane(result)
    result.reference_lane = reference
    ready = with_readout(result, result.settle + 10, latency=MOVE_LATENCY)
    first = first_accept(result, ready)
    accepts = [first, first + 100]
    later = move_reference(result, first + 300, MOVE_BITS)
    accepts += [later + 100, later + 200, later + 300]
    back = move_reference(result, later + 500, 0)
    accepts += [back + 100, back + 200, back + 300]
    accept_every(result, accepts)
    offsets = [readout_check.command_offsets(result, index)[0] for index in accepts]
    result.notes.append(f"reference lane {reference}, command lane {lead:+d} bits, crossing-counter reset at index "
                        f"{ready}, R {MOVE_BITS:+d} at index {first + 300} and back at {later + 500}, accepts "
                        f"{accepts} decoded at {offsets} crossings from their own")
    return result


CASES["reference_move_numbers"] = reference_move_numbers
for suite in ("ci", "full"):
    SUITES[suite].append("reference_move_numbers")


# crossing numbers across moves of the read point of up to 7 crossings

# Settings of R in bit periods from the measured value, None for a measure. With every hit lane at one
# pin time, -11 puts them at d = +11 and +72 at d = -72, so the read point moves 7 crossings at most
# phases, and -5 after +72 moves it 77 bit periods earlier, 6 crossings.
FAR_SETTINGS = (-11, 72, -11, 72, None, 72, -5)
FAR_MOVES_WANTED = (7, -7, -6)
# The measured R at a count of 0 modulo 12 gives the moves -1, 7, -7, 7, -6, 6 and -6
FAR_COUNT = 0
FAR_COMMAND_LEAD = 5
# Every other hit lane up to 0.29 bit periods before the reference lane, so that with the 0.15 bit periods
# of the arrival measure every lane reports the same arrival
FAR_SPREAD_PS = 600


def place_together(result, count=FAR_COUNT, lead=FAR_COMMAND_LEAD, early_ps=(0, FAR_SPREAD_PS), reference=None):
    # Put the reference lane (a random one unless given) on one whole bit at a count of count modulo 12,
    # every other hit lane's first bit from early_ps[0] to early_ps[1] before it and the command lane lead
    # bit periods after it
    rng = st.rng_for(result.name + "/together", result.seed)
    offsets = result.offsets_ps
    phase = result.timing_phase_ps
    arrival = readout_check.ceil_div(st.CROSSING_PS, st.BIT_PS) + 12 * (early_ps[1] // st.CROSSING_PS)
    arrival += (count - arrival) % 12
    pin = phase + arrival * st.BIT_PS
    if reference is None:
        reference = rng.randrange(geo.NUM_LANES)
    for lane in range(geo.NUM_LANES):
        offsets[lane] = pin - (0 if lane == reference else rng.randrange(*early_ps))
    offsets[st.COMMAND_LANE] = pin + lead * st.BIT_PS
    if st.latest_lane(offsets) != reference:
        raise RuntimeError(f"lane {reference} is not the latest lane")
    return reference, lead


def far_moves(result, settings=FAR_SETTINGS, wanted=FAR_MOVES_WANTED, late=None):
    """R, the read count c and the move k of each setting, from the measured R of the stimulus.

    late gives for each setting the mask of the hit lanes that it leaves late, none by default."""
    reference = result.reference_lane
    measured = round((result.offsets_ps[reference] - result.timing_phase_ps) / st.BIT_PS)
    rows = []
    before = measured
    for position, bits in enumerate(settings):
        after = measured + (bits or 0)
        k = (readout_check.read_count(after) - readout_check.read_count(before)) // 12
        lanes_late = late[position] if late else 0
        # Every other hit lane must stay accepted, from its arrival rounded either way
        for lane in range(geo.NUM_LANES):
            pin = (result.offsets_ps[lane] - result.timing_phase_ps) / st.BIT_PS
            for shift in (-readout_check.ARRIVAL_SPREAD, readout_check.ARRIVAL_SPREAD):
                d = (round(pin + shift) - after + 72) % 144 - 72
                if (lanes_late >> lane) & 1 and not 12 <= d <= 71:
                    raise RuntimeError(f"lane {lane} at d = {d:+d} with R {after % 144}, not late")
                if not (lanes_late >> lane) & 1 and not -72 <= d <= 11:
                    raise RuntimeError(f"lane {lane} at d = {d:+d} with R {after % 144}, not accepted")
        rows.append({"bits": bits, "count": after % 12, "offset": readout_check.read_count(after) - after, "k": k,
                     "d": measured - after, "measure_lane": reference if bits is None else None, "late": lanes_late,
                     "setting": "measure" if bits is None else f"write of measured R {bits:+d}"})
        before = after
    missing = [k for k in wanted if k not in [row["k"] for row in rows]]
    if missing:
        raise RuntimeError(f"the settings give no move of {missing} crossings")
    return measured % 12, rows


def move_case(context, name, settings, checked=None, place=place_together, wanted=FAR_MOVES_WANTED, late=None):
    # Lanes placed for the settings of R, readout on with a crossing-counter reset, and two accepts
    checked = 600 + 700 * len(settings) if checked is None else checked
    result = scenario(context, name, checked)
    reference, _ = place(result)
    result.reference_lane = reference
    measured, rows = far_moves(result, settings, wanted, late)
    ready = with_readout(result, result.settle + 10, latency=MOVE_LATENCY)
    first = first_accept(result, ready)
    return result, measured, rows, ready, [first, first + 100]


def together_note(result, measured, ready):
    return (f"reference lane {result.reference_lane}, measured R at a count of {measured} modulo 12, every hit lane "
            f"within {FAR_SPREAD_PS} ps before it, command lane {FAR_COMMAND_LEAD:+d} bits, crossing-counter reset at "
            f"index {ready}")


def run_moves(result, rows, index, accepts_after, masked=0):
    # Each setting of rows from index on, 400 crossings after the unchecked crossings of the one before, with
    # accepts accepts_after crossings after its own. Returns the accepts and the index of the next step.
    accepts = []
    for row in rows:
        settled = move_reference(result, index, row["bits"] or 0, measure_lane=row["measure_lane"], masked=masked,
                                 late=row["late"])
        row["index"] = index
        row["accepts"] = [settled + after for after in accepts_after]
        accepts += row["accepts"]
        index = settled + STEP_SPACING
        if masked | row["late"]:
            mask_crossings(result, settled, index - 1, masked | row["late"])
    return accepts, index


def mask_crossings(result, first, last, mask, segment_mask=0):
    # The lanes of mask masked from first to last, whatever the check mode, in the image's default outcome,
    # with the segment lanes of segment_mask masked as well
    masked = dataclasses.replace(result.default, lane_mask=mask,
                                 segment_mask=result.default.segment_mask | segment_mask)
    for index in range(first, last + 1):
        result.normal[index] = masked


def reference_move_far(context):
    # Every hit lane at one pin time and writes of R from -11 to +72 bit periods from the measured value,
    # which move the read point by 7 crossings either way and by -6, and a measure from +72. Every event
    # after each move must carry the numbers that the crossing-counter reset gave its crossings.
    name = "reference_move_far"
    result, measured, rows, ready, accepts = move_case(context, name, FAR_SETTINGS)
    result.notes.append(together_note(result, measured, ready) + f", accepts at {accepts[0]} and {accepts[1]}")
    accepts += run_moves(result, rows, accepts[0] + 300, (100, 200))[0]
    accept_every(result, accepts)
    move_notes(result, rows)
    return result


def move_notes(result, rows, lanes_at="every hit lane"):
    for row in rows:
        offsets = [readout_check.command_offsets(result, accept)[0] for accept in row["accepts"]]
        result.notes.append(f"{row['setting']} at index {row['index']}: R at a count of {row['count']} modulo 12, "
                            f"D = c - R = {row['offset']}, {lanes_at} at d {row['d']:+d}, predicted k "
                            f"{row['k']:+d}, accepts {row['accepts']} decoded at {offsets} crossings from their own")


CASES["reference_move_far"] = reference_move_far
for suite in ("ci", "full"):
    SUITES[suite].append("reference_move_far")


# crossing numbers across moves of R while the hit lanes are forced, down or late

# R 63 bit periods after the hit lanes, and back. The move back takes the read point 5 crossings earlier,
# further than the 45 to 56 bit periods from R to the read, so R itself cannot give its way round.
FORCED_SETTINGS = (63, 0)
FORCED_MOVES = (5, -5)
ALL_LANES = (1 << geo.NUM_LANES) - 1
STEP_ACCEPTS = (60, 90)
# A LANE_FORCE_MASK write takes effect well within this many crossings of the crossing at which it is sent
FORCE_SPAN = 200
# The hit lanes lose their signal DOWN_WAIT crossings before the move back and must be up again within
# RETURN_SPAN crossings of its return, about two delay sweeps
DOWN_WAIT = 300
RETURN_SPAN = 1600


def step_accepts(settled):
    return [settled + after for after in STEP_ACCEPTS]


def force_lanes(result, index, mask, before):
    # Write LANE_FORCE_MASK at index, with the frames switching once from the lanes of before masked to
    # those of mask
    last = index + FORCE_SPAN
    result.set_range(index - 2, last, st.CHECK_BANK_SWITCH, normal=Outcome(lane_mask=before),
                     alternative=Outcome(lane_mask=mask))
    if "+expect_alternative" not in result.plusargs:
        result.plusargs.append("+expect_alternative")
    result.events += [f"at {index}", f"note LANE_FORCE_MASK 0x{mask:08x}", f"write 0012 {mask:08x}",
                      f"after {last}", f"check 0012 ffffffff {mask:08x}", f"check 0010 ffffffff {mask:08x}"]
    return last


def place_below(result):
    # As place_together, with no other lane on the reference lane's own ps, where it would tie it as the latest
    return place_together(result, early_ps=(1, FAR_SPREAD_PS))


def moved_later(context, name, checked):
    # The lanes of reference_move_far, and R written 63 bit periods later with every hit lane accepted
    result, measured, rows, ready, accepts = move_case(context, name, FORCED_SETTINGS, checked, place=place_below,
                                                       wanted=FORCED_MOVES)
    result.notes.append(together_note(result, measured, ready))
    moved, index = run_moves(result, rows[:1], accepts[0] + 300, STEP_ACCEPTS)
    return result, rows, accepts + moved, index


def reference_move_forced(context):
    # Every hit lane at one pin time, R written 63 bit periods later, every hit lane forced masked, R written
    # back and the force released. Every event must carry the numbers of the crossing-counter reset, those
    # read with every lane forced too.
    result, rows, accepts, index = moved_later(context, "reference_move_forced", 3400)

    # move back with every lane forced
    forced = force_lanes(result, index, ALL_LANES, 0)
    accepts += step_accepts(forced)
    mask_crossings(result, forced + 1, forced + STEP_SPACING - 1, ALL_LANES)
    moved, release = run_moves(result, rows[1:], forced + STEP_SPACING, STEP_ACCEPTS, masked=ALL_LANES)
    accepts += moved

    # force released
    released = force_lanes(result, release, 0, ALL_LANES)
    accepts += step_accepts(released)
    accept_every(result, accepts)
    result.notes.append(f"every hit lane forced masked from index {index} to {release}, accepts {accepts}")
    move_notes(result, rows)
    return result


def reference_move_down(context):
    # Every hit lane at one pin time and R written 63 bit periods later. Every hit lane then carries no
    # signal, R is written back while none is up, and the lanes come back, train and are accepted against
    # it. Every event must carry the numbers of the crossing-counter reset.
    result, rows, accepts, quiet = moved_later(context, "reference_move_down", 4500)

    # every hit lane down, R written back
    result.events += [f"after {quiet + 40}", "note every hit lane without signal", "poll 0015 ffffffff 00000000 200",
                      "check 0010 ffffffff ffffffff"]
    moved, end = run_moves(result, rows[1:], quiet + DOWN_WAIT, STEP_ACCEPTS, masked=ALL_LANES)
    accepts += moved

    # The lanes carry no hits while they go down and come back, so that a masked lane changes only the
    # any-lane-masked bit
    up = end + RETURN_SPAN
    for lane in range(geo.NUM_LANES):
        result.quiet[lane] = [(quiet, end)]
    for index in range(quiet - 40, up + 1):
        result.hits[index] = 0

    # With R 63 bit periods after the lanes, their words wait about 10 crossings for the read, so the mask
    # can take crossings read up to 10 crossings before the signal stops
    result.set_range(quiet - 12, quiet + 40, st.CHECK_DISTURBED, normal=Outcome(),
                     alternative=Outcome(lane_mask=ALL_LANES))
    mask_crossings(result, quiet + 41, end, ALL_LANES)
    result.set_range(end + 1, up, st.CHECK_DISTURBED, normal=Outcome(lane_mask=ALL_LANES), alternative=Outcome())
    result.loose_mask += [(quiet - 12, quiet + 40, ALL_LANES), (end + 1, up, ALL_LANES)]

    # every hit lane back
    result.events += [f"after {end + 600}", "note every hit lane back", f"poll 0015 ffffffff ffffffff {RETURN_SPAN}",
                      "poll 0010 ffffffff 00000000 200", "check 0011 ffffffff 00000000"]
    accepts += step_accepts(up)
    accept_every(result, accepts)
    result.notes.append(f"every hit lane without signal from index {quiet} to {end} and up by {up}, accepts {accepts}")
    move_notes(result, rows)
    return result


# Lane 0 alone 38.5 to 41 bit periods after lanes 1 to 31, so that R 48 bit periods earlier leaves lane 0
# late and lanes 1 to 31 at d from +7 to +10
ANCHOR_EARLY_PS = (77 * st.BIT_PS // 2, 41 * st.BIT_PS)
ANCHOR_SETTINGS = (-48, 0)
ANCHOR_LATE = (1, 0)
ANCHOR_MOVES = (-4, 4)


def place_anchor_late(result):
    return place_together(result, early_ps=ANCHOR_EARLY_PS, reference=0)


def reference_move_anchor_late(context):
    # Lane 0 is the reference and the lowest lane. A write of R 48 bit periods earlier leaves it late while
    # lanes 1 to 31 stay accepted, and R is then written back. Every event must carry the numbers of the
    # crossing-counter reset, those read with lane 0 masked too.
    result, measured, rows, ready, accepts = move_case(context, "reference_move_anchor_late", ANCHOR_SETTINGS,
                                                       place=place_anchor_late, wanted=ANCHOR_MOVES, late=ANCHOR_LATE)
    result.notes.append(f"lane 0 on a measured R at a count of {measured} modulo 12, lanes 1 to 31 from "
                        f"{ANCHOR_EARLY_PS[0]} to {ANCHOR_EARLY_PS[1]} ps before it, crossing-counter reset at index "
                        f"{ready}, accepts at {accepts[0]} and {accepts[1]}")
    accepts += run_moves(result, rows, accepts[0] + 300, STEP_ACCEPTS)[0]
    accept_every(result, accepts)
    move_notes(result, rows, "lane 0")
    return result


CASES.update({
    "reference_move_forced": reference_move_forced,
    "reference_move_down": reference_move_down,
    "reference_move_anchor_late": reference_move_anchor_late,
})
for suite in ("ci", "full"):
    SUITES[suite] += ["reference_move_forced", "reference_move_down", "reference_move_anchor_late"]


# crossing numbers across a setting of R at which every hit lane is late

# Lane 0 38.5 to 41 bit periods after the latest of lanes 1 to 31, which lie within 6 bit periods of one
# another. R 60 bit periods earlier leaves every hit lane late, 48 earlier accepts lanes 1 to 31 at d from
# +1 to +10, and neither change has a hit lane accepted on both sides of it.
ALL_LATE_GAP_PS = (77 * st.BIT_PS // 2, 41 * st.BIT_PS)
ALL_LATE_SPREAD_PS = 6 * st.BIT_PS
ALL_LATE_SETTINGS = (-60, -48, 0)
ALL_LATE_LATE = (ALL_LANES, 1, 0)
ALL_LATE_MOVES = (-5, 1, 4)


def place_all_late(result):
    rng = st.rng_for(result.name + "/all late", result.seed)
    gap = rng.randrange(*ALL_LATE_GAP_PS)
    reference, lead = place_together(result, early_ps=(gap, gap + ALL_LATE_SPREAD_PS), reference=0)

    # pin the latest of lanes 1 to 31 to the gap
    latest = rng.randrange(1, geo.NUM_LANES)
    result.offsets_ps[latest] = result.offsets_ps[reference] - gap
    result.notes.append(f"lane {latest} {gap} ps before lane 0, lanes 1 to 31 within {ALL_LATE_SPREAD_PS} ps of it")
    return reference, lead


def reference_move_all_late(context):
    # Lane 0 is the reference and the lowest lane. R is written 60 bit periods earlier, which leaves every
    # hit lane late, then 12 later, which accepts lanes 1 to 31 alone, and back to the measured value. Every
    # event after the last two writes must carry the numbers of the crossing-counter reset.
    result, measured, rows, ready, accepts = move_case(context, "reference_move_all_late", ALL_LATE_SETTINGS,
                                                       place=place_all_late, wanted=ALL_LATE_MOVES,
                                                       late=ALL_LATE_LATE)
    result.notes.append(f"lane 0 on a measured R at a count of {measured} modulo 12, crossing-counter reset at "
                        f"index {ready}, accepts at {accepts[0]} and {accepts[1]}")

    # no accept while every hit lane is late
    moved, index = run_moves(result, rows[:1], accepts[0] + 300, ())
    accepts += moved + run_moves(result, rows[1:], index, STEP_ACCEPTS)[0]
    accept_every(result, accepts)
    move_notes(result, rows, "lane 0")
    return result


CASES["reference_move_all_late"] = reference_move_all_late
for suite in ("ci", "full"):
    SUITES[suite].append("reference_move_all_late")


# RX_ER on the preamble and the start delimiter

CASES["ethernet_preamble_errors"] = lambda context: quick(context, "ethernet_preamble_errors",
                                                         "ethernet_preamble_errors", 24000)
for suite in ("ci", "full"):
    SUITES[suite].append("ethernet_preamble_errors")


# decode crossing of a command at every phase of the command lane

PHASE_CROSSINGS = 1300
PHASE_MEASURE = 1000
ACCEPTS_FROM = 1200
PHASE_LATENCY = 30
EIGHTH_PS = st.BIT_PS // 8
# The CI sweep takes the bit around the step of A from 2 to 3 modulo 12 and three phases elsewhere
SHORT_PHASES = (4, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 60, 92)
# Every whole-crossing distance of an accepted command lane from the reference lane's crossing, which puts
# ceil((A + 22) / 12) at every value modulo 12 whatever the crossing index of the count
SKEW_CROSSINGS = range(-6, 6)
SKEW_PHASES = {"full": range(19, 28), "ci": (24,)}


def command_phases(context, name="command_phases", count=0, lead=200, points=None):
    # The command lane steps through every eighth of a bit of one crossing of the alignment count and is
    # retrained at each phase by two marker errors. A measure then records COMMAND_ARRIVAL, and three
    # accepts are compared at the crossing m that those arrivals give. The reference lane sits on a whole
    # bit at a count of count modulo 12, so that R and its read offset D never move. A point is a number
    # of whole crossings from the reference lane's crossing and an eighth of a bit into that crossing.
    if points is None:
        points = [(1, eighth) for eighth in (range(96) if context.size == "full" else SHORT_PHASES)]
    rng = st.rng_for(f"{name}/offsets", context.seed)
    reference = rng.randrange(geo.NUM_LANES)
    skews = [rng.randrange(4) for _ in range(st.STIMULUS_LANES)]
    skews[reference] = 4
    first = context.settle + lead
    result = scenario(context, name, lead + len(points) * PHASE_CROSSINGS,
                      offsets=st.random_offsets(rng, skews))
    result.name = name
    offsets = result.offsets_ps
    timing = result.timing_phase_ps
    arrival = readout_check.ceil_div(offsets[reference] - timing, st.BIT_PS)
    arrival += (count - arrival) % 12
    offsets[reference] = timing + arrival * st.BIT_PS
    if st.latest_lane(offsets) != reference:
        raise RuntimeError(f"lane {reference} is not the latest lane")
    result.reference_lane = reference

    # Every phase counts from the start of the reference lane's crossing of the alignment count
    crossing_start = arrival - count
    positions = [96 * crossings + eighth for crossings, eighth in points]
    offsets[st.COMMAND_LANE] = timing + crossing_start * st.BIT_PS + positions[0] * EIGHTH_PS

    # Move every lane by whole crossings when the command lane would start before the origin
    later = max(0, readout_check.ceil_div(-offsets[st.COMMAND_LANE], st.CROSSING_PS))
    result.offsets_ps = offsets = [offset + later * st.CROSSING_PS for offset in offsets]
    arrival += 12 * later
    crossing_start += 12 * later

    # readout without a crossing-counter reset, so that the numbers of every event follow the first one
    result.accept_latency = PHASE_LATENCY
    result.sending.append((context.settle + 160, 1))
    result.events += [f"at {context.settle + 10}", f"note readout on with accept latency {PHASE_LATENCY}",
                      f"readout {PHASE_LATENCY}"]

    flips = []
    drifts = []
    accepts = []
    for label, ((crossings, eighth), position) in enumerate(zip(points, positions)):
        start = first + label * PHASE_CROSSINGS
        if label and position != positions[label - 1]:
            drifts.append((start, (position - positions[label - 1]) * EIGHTH_PS, 1))
        flips += [(start, 10), (start + 4, 10)]
        result.command_down.append((start, start + DISTURBANCE))
        # After a measure, even one that leaves R alone, the board masks every lane for a few crossings
        # and unmasks them again over a crossing or two
        result.set_range(start + PHASE_MEASURE - 10, start + PHASE_MEASURE + 100, st.CHECK_DISTURBED,
                         alternative=Outcome(lane_mask=0xFFFFFFFF))
        # Accepts in the marker frame, in the frame before a marker and in one of the other ten frames in turn,
        # because the decode of a word goes by its index in the marker period
        marker = start + ACCEPTS_FROM + (-result.number(start + ACCEPTS_FROM)) % 12
        phase_accepts = [marker, marker + 23, marker + 36 + 1 + label % 10]
        accepts += phase_accepts
        where = f"{eighth / 8:6.3f} bit periods into a crossing"
        if len({distance for distance, _ in points}) > 1:
            where += f", {crossings:+d} crossings from the reference lane's"
        result.decode_phases.append({"index": label, "eighths": eighth, "where": where, "first": start,
                                     "last": start + PHASE_CROSSINGS - 1, "accepts": phase_accepts,
                                     "command_bits": crossing_start + position / 8, "reference_bits": arrival})
        result.events += [f"at {start}", f"note phase {label}: command lane {where.strip()}, retrained by two "
                                         f"marker errors",
                          f"at {start + PHASE_MEASURE}", f"note phase {label}: measure", "write 0003 00000001",
                          f"after {start + PHASE_MEASURE + 40}", f"record command_arrival_{label} 0080",
                          f"record reference_arrival_{label} 0013"]
    result.flips[st.COMMAND_LANE] = flips
    result.drifts[st.COMMAND_LANE] = drifts
    result.plusargs.append(f"+excuse_limit={2 * len(points)}")
    accept_at(result, accepts)
    result.minimum_events = len(accepts)
    result.events += [f"after {result.crossings - 300}", "record event_number 0102", "record events_dropped 0103"]
    result.notes.append(f"reference lane {reference} at count {arrival % 12} modulo 12, command lane at "
                        f"{len(points)} phases from {result.decode_phases[0]['where'].strip()} to "
                        f"{result.decode_phases[-1]['where'].strip()}, {PHASE_CROSSINGS} crossings each from index "
                        f"{first}")
    return result


def command_phases_skews(context):
    # The bit around the step of A from 2 to 3 modulo 12 at each whole-crossing distance of the command lane
    phases = SKEW_PHASES["full" if context.size == "full" else "ci"]
    return command_phases(context, "command_phases_skews",
                          points=[(crossings, eighth) for crossings in SKEW_CROSSINGS for eighth in phases])


CASES.update({
    "command_phases": command_phases,
    "command_phases_count1": lambda context: command_phases(context, "command_phases_count1", 1),
    "command_phases_skews": command_phases_skews,
})
SUITES["ci"] += ["command_phases", "command_phases_skews"]
SUITES["full"] += ["command_phases", "command_phases_count1", "command_phases_skews"]
