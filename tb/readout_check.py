# Comparison of the captured readout packets with the model

import math

from model import lanes
from model import readout
from model import trigger

import stimulus as st

OFFSETS = range(-12, 7)
# A command frame acts on the first crossing read from the deskew buffers at least DECODE_BITS bit periods
# after its first bit reached the pin, and the buffers are read at least READ_AFTER_REFERENCE bit periods after R
DECODE_BITS = 22
READ_AFTER_REFERENCE = 45
# The board measures an arrival to 0.15 bit periods, so each one is taken this far either way
ARRIVAL_SPREAD = 0.15
LINK_BYTE_PS = 8000
SPEC_OCCUPANCY_100KHZ = 18.72
SPEC_FIELD_OCCUPANCY_100KHZ = 19.36
DERANDOMIZER_EVENTS = 32


def read_packets(path):
    packets = []
    with open(path) as log:
        for line in log:
            parts = line.split()
            if not parts or parts[0] != "event":
                continue
            packets.append((int(parts[1]), int(parts[2]), [int(word, 16) for word in parts[3:]]))
    return packets


def ceil_div(value, divisor):
    return -(-value // divisor)


def read_count(reference):
    """The count c = 12 ceil((R + 45) / 12) at which the deskew buffers are read for reference arrival R."""
    return 12 * ceil_div(reference + READ_AFTER_REFERENCE, 12)


def reference_move(scenario, index):
    """Bit periods by which REFERENCE_ARRIVAL differs from the measured value for a command frame of crossing index."""
    bits = 0
    for first, moved in scenario.reference_moves:
        if index is not None and index >= first:
            bits = moved
    return bits


def command_offsets(scenario, index=None):
    """Crossing m of a command frame less the frame's own crossing, from the stimulus.

    The arrivals are the pin times of the command lane and the reference lane against the rising edge of the
    crossing clock, which starts a crossing in simulation. Either of two values is allowed only where an
    arrival lies so near a half bit that the board can round it either way. A frame of crossing index takes
    R moved as the writes of REFERENCE_ARRIVAL before it moved it, and without index the measured R.
    """
    reference = scenario.reference_lane if scenario.reference_lane is not None else st.latest_lane(scenario.offsets_ps)
    moved = reference_move(scenario, index)
    values = set()
    for command_shift in (-ARRIVAL_SPREAD, ARRIVAL_SPREAD):
        for reference_shift in (-ARRIVAL_SPREAD, ARRIVAL_SPREAD):
            command = round((scenario.offsets_ps[st.COMMAND_LANE] - scenario.timing_phase_ps) / st.BIT_PS
                            + command_shift)
            reference_arrival = round((scenario.offsets_ps[reference] - scenario.timing_phase_ps) / st.BIT_PS
                                      + reference_shift) + moved
            read = read_count(reference_arrival)
            lead = command + DECODE_BITS - read
            values.add(ceil_div(lead, 12))
    return sorted(values)


def decode_rule(command, reference):
    """m - j of Decode timing of a command from the reported arrivals, with d and the read offset D."""
    d = (command - reference + 72) % 144 - 72
    read_offset = read_count(reference) - reference
    return ceil_div(d + DECODE_BITS - read_offset, 12), d, read_offset


def reported_differences(command_bits, reference_bits):
    # The values of A - R that the pin times allow, each arrival rounded after a shift of up to 0.15 bit periods
    values = set()
    for command_shift in (-ARRIVAL_SPREAD, ARRIVAL_SPREAD):
        for reference_shift in (-ARRIVAL_SPREAD, ARRIVAL_SPREAD):
            command = int(math.floor(command_bits + command_shift + 0.5))
            reference = int(math.floor(reference_bits + reference_shift + 0.5))
            values.add(command - reference)
    return sorted(values)


def command_timeline(scenario):
    """The decoded commands, discarded frames and command lane outages, in crossing order."""
    flipped = {index for index, _ in scenario.flips.get(st.COMMAND_LANE, [])}
    # Accepts sent while the command lane is known to be down are never decoded
    lost = set(getattr(scenario, "lost_accepts", ()))
    items = []
    for index in sorted(set(scenario.commands) | flipped):
        if index in flipped:
            items.append((index, "discarded"))
        elif index in lost:
            items.append((index, "lost"))
        elif scenario.commands[index] != "idle":
            items.append((index, scenario.commands[index]))
    for first, _ in scenario.command_down:
        items.append((first, "down"))
    for index in scenario.relocks:
        items.append((index, "relock"))
    return sorted(items, key=lambda item: item[0])


def sending_at(scenario, index):
    value = 0
    for first, enabled in scenario.sending:
        if index >= first:
            value = enabled
    return value


def predicted_accepts(scenario):
    number = 0
    synchronized = False
    accepts = []
    events = []
    for index, what in command_timeline(scenario):
        if what == "accept":
            accepts.append({"index": index, "number": number, "synchronized": synchronized,
                            "sending": sending_at(scenario, index)})
            number = (number + 1) & 0xFFFFFF
        elif what == "event_counter_reset":
            number = 0
        elif what == "crossing_counter_reset":
            synchronized = True
        elif what == "soft_reset":
            number = 0
            synchronized = False
        elif what == "relock":
            synchronized = False
        events.append((index, what))
    return accepts, events


class Checker:
    def __init__(self, scenario, renderer, records=None):
        self.scenario = scenario
        self.renderer = renderer
        self.records = records or {}
        self.problems = []
        self.results = {}

    def result(self, index):
        if index not in self.results:
            scenario = self.scenario
            outcome = scenario.outcome(index)
            inner = st.field_inputs(scenario, index, outcome) if outcome.control is not None else None
            self.results[index] = trigger.process_crossing(scenario.hits[index], scenario.tables[outcome.tables],
                                                          bank=outcome.bank, lane_mask=outcome.lane_mask,
                                                          index=scenario.number(index) % 12, inner=inner)
        return self.results[index]

    def parse(self, words):
        return readout.parse_field(words) if self.scenario.field else readout.parse(words)

    def expected_event(self, results, numbers, masks, number, flags):
        build = readout.field_event if self.scenario.field else readout.event
        return build(results[0], results[1], results[2], numbers, lane_mask=masks, event_number=number, flags=flags)

    def hits_match(self, words, first):
        blocks = self.parse(words)["blocks"]
        for block, index in zip(blocks, (first - 1, first, first + 1)):
            if not 1 <= index < self.scenario.crossings - 1:
                return False
            expected = readout.crossing_block(self.result(index), 0, self.scenario.hits[index],
                                              self.scenario.outcome(index).lane_mask)
            if block["hits"] != sum(word << (32 * i) for i, word in enumerate(expected[1:11])):
                return False
            # Segment words without a segment carry the crossing number, which tells repeated hits apart
            if self.scenario.field and block["segments"] != tuple(self.result(index).check.segments):
                return False
        return True

    def problem(self, text):
        self.problems.append(text)

    # command lane phases

    def phase_of(self, index):
        for phase in self.scenario.decode_phases:
            if phase["first"] <= index <= phase["last"]:
                return phase
        return None

    def phase_predictions(self):
        # m - j of each phase by the rule, from the arrivals read after its measure
        predicted = {}
        self.phase_arrivals = {}
        for phase in self.scenario.decode_phases:
            label = phase["index"]
            command = self.records.get(f"command_arrival_{label}")
            reference = self.records.get(f"reference_arrival_{label}")
            if command is None or reference is None:
                self.problem(f"phase {label}: COMMAND_ARRIVAL or REFERENCE_ARRIVAL was not read")
                continue
            valid = (command >> 31) & 1 and (reference >> 31) & 1
            if not valid or (command & 0xFF) > 143 or (reference & 0xFF) > 143:
                self.problem(f"phase {label}: COMMAND_ARRIVAL 0x{command:08x} or REFERENCE_ARRIVAL 0x{reference:08x} "
                             f"is not a valid arrival")
                continue
            value, d, read_offset = decode_rule(command & 0xFF, reference & 0xFF)
            predicted[label] = value
            self.phase_arrivals[label] = (command & 0xFF, reference & 0xFF, d, read_offset)

            # The arrivals must be the pin times rounded to within 0.15 bit periods
            possible = reported_differences(phase["command_bits"], phase["reference_bits"])
            if d not in possible:
                self.problem(f"phase {label}: COMMAND_ARRIVAL {command & 0xFF} and REFERENCE_ARRIVAL "
                             f"{reference & 0xFF} give d = {d:+d}, the pin times "
                             f"({phase['command_bits'] - phase['reference_bits']:.3f} bit periods apart) allow "
                             f"{' or '.join(f'{value:+d}' for value in possible)}")
        return predicted

    def phase_table(self, matched, predicted, notes):
        # One line per phase with the m - j of the rule and the m - j at which each event's hits were found
        latency = self.scenario.accept_latency
        seen = {}
        for accept, _, _, words in matched:
            phase = self.phase_of(accept["index"])
            if phase is None:
                self.problem(f"the accept at index {accept['index']} lies in no phase of the command lane")
                continue
            fits = [d for d in OFFSETS if self.hits_match(words, accept["index"] + d - latency)]
            seen.setdefault(phase["index"], []).append((accept["index"], fits))
        for phase in self.scenario.decode_phases:
            label = phase["index"]
            events = seen.get(label, [])
            shown = " ".join("/".join(f"{d:+d}" for d in fits) if fits else "none" for _, fits in events) or "no event"
            if label not in predicted:
                notes.append(f"phase {label} ({phase['where']}): arrivals not read, seen m - j {shown}")
                continue
            command, reference, d, read_offset = self.phase_arrivals[label]
            want = predicted[label]
            wrong = [index for index, fits in events if fits != [want]]
            missing = len(phase["accepts"]) - len(events)
            verdict = "pass" if not wrong and not missing else "MISMATCH"
            notes.append(f"phase {label} ({phase['where']}): A {command:3d} R {reference:3d} "
                         f"(d {d:+d}, D {read_offset}), predicted m - j {want:+d}, seen {shown}  {verdict}")
            if wrong:
                got = {index: fits for index, fits in events}
                self.problem(f"phase {label} ({phase['where'].strip()}): COMMAND_ARRIVAL {command} and "
                             f"REFERENCE_ARRIVAL {reference} give m - j = {want:+d}, the accepts at indices "
                             + ", ".join(f"{index} act on "
                                         + ("no crossing" if not got[index] else
                                            " or ".join(f"{value:+d}" for value in got[index]))
                                         for index in wrong))
            if missing:
                self.problem(f"phase {label}: {missing} of its {len(phase['accepts'])} events were not received")

    def run(self, packets):
        scenario = self.scenario
        latency = scenario.accept_latency
        accepts, timeline = predicted_accepts(scenario)
        notes = []

        # Crossing n of an accept is its own crossing + D - L, with D predicted from the stimulus. The first
        # event is also searched at every D, so that a wrong prediction is reported with what the board did.
        # A case that moves the command lane between phases predicts D for each phase from the arrivals that
        # the board reported after the measure of that phase.
        phased = bool(scenario.decode_phases)
        predicted = self.phase_predictions() if phased else {}
        allowed = command_offsets(scenario)
        self.allowed = allowed
        offset = allowed[0]
        # A write of REFERENCE_ARRIVAL moves the read of every crossing by whole crossings, and crossing m with it
        def moved(index):
            return command_offsets(scenario, index)[0] - allowed[0]

        if phased:
            notes.append(f"command frames act on crossing m = own crossing + the m - j of its phase, predicted from "
                         f"COMMAND_ARRIVAL and REFERENCE_ARRIVAL read after the measure of each phase")
        else:
            notes.append(f"command frames act on crossing m = own crossing {' or '.join(f'{d:+d}' for d in allowed)}, "
                         f"predicted from the command lane's arrival against the reference lane")
        for first, bits in scenario.reference_moves:
            notes.append(f"REFERENCE_ARRIVAL {bits:+d} bit periods from the measured value for command frames from "
                         f"index {first} on, crossing m moves by {moved(first):+d}")
        if packets and not phased:
            first_number = self.parse(packets[0][2])["event_number"]
            found = None
            for accept in accepts:
                if accept["number"] != first_number:
                    continue
                fits = [d for d in OFFSETS if self.hits_match(packets[0][2], accept["index"] + d - latency)]
                if len(fits) == 1:
                    found = fits[0]
                    break
            if found is None:
                self.problem("the first event matches no accepted crossing at any command offset")
            else:
                notes.append(f"the first event was decoded {found:+d} crossings from its own crossing")
                if found in allowed:
                    offset = found
                else:
                    self.problem(f"the first event was decoded {found:+d} crossings from its own crossing, "
                                 f"the specification gives {' or '.join(f'{d:+d}' for d in allowed)}")

        # match packets to accepts in order
        outstanding_ends = []
        position = 0
        matched = []
        dropped = []
        duplicates = 0
        previous_words = None
        for start, end, words in packets:
            if previous_words == words and scenario.allow_duplicates:
                duplicates += 1
                continue
            previous_words = words
            number = self.parse(words)["event_number"]
            while position < len(accepts) and accepts[position]["number"] != number:
                dropped.append(accepts[position])
                position += 1
            if position == len(accepts):
                self.problem(f"event {number} at {start} ps matches no accept of the stimulus")
                break
            matched.append((accepts[position], start, end, words))
            position += 1
        dropped += accepts[position:]
        received_end = {id(accept): end for accept, _, end, _ in matched}
        if phased:
            self.phase_table(matched, predicted, notes)

        # every drop must have a reason
        stall_drops = 0
        for accept in dropped:
            if not accept["sending"]:
                continue
            at = accept["index"] * st.CROSSING_PS
            waiting = sum(1 for other, _, end, _ in matched if other["index"] < accept["index"] and end > at)
            if scenario.allow_full_drops and waiting >= DERANDOMIZER_EVENTS - 2:
                stall_drops += 1
                continue
            self.problem(f"event {accept['number']} of the accept at index {accept['index']} is missing, "
                         f"with {waiting} events waiting")
        for accept, start, end, words in matched:
            at = accept["index"] * st.CROSSING_PS
            waiting = sum(1 for other, _, other_end, _ in matched if other["index"] < accept["index"]
                          and other_end > at)
            if waiting > DERANDOMIZER_EVENTS + 1:
                self.problem(f"event {accept['number']} was kept with {waiting} events waiting")
            if not accept["sending"]:
                self.problem(f"event {accept['number']} was sent while sending was off")

        # flags along the command timeline
        flags_of = {}
        lost = True
        drop = False
        dropped_ids = {id(accept) for accept in dropped}
        accept_by_index = {accept["index"]: accept for accept in accepts}
        for index, what in timeline:
            if what in ("discarded", "down", "soft_reset", "lost"):
                lost = True
            elif what == "accept":
                accept = accept_by_index[index]
                if id(accept) in dropped_ids:
                    drop = True
                    continue
                flags_of[id(accept)] = ((readout.FLAG_DROPPED if drop else 0) |
                                        (readout.FLAG_ACCEPT_LOST if lost else 0) |
                                        (0 if accept["synchronized"] else readout.FLAG_NOT_SYNCHRONIZED))
                drop = False
                lost = False

        # Crossing numbers follow the last crossing-counter reset. After a core reset that the output checker
        # followed, crossing 0 is the first crossing that left the lane block after the reset, which the
        # checker found at the pins. Before a crossing-counter reset, or after another core reset, the count
        # is free, so its offset is learned from the first event and must then hold.
        followed = getattr(scenario, "followed_reset", None)
        if followed is not None:
            if "core_reset_first" in self.records:
                notes.append(f"crossing numbers after the core reset at index {followed} counted from index "
                             f"{self.records['core_reset_first']}, found by the output checker")
            else:
                self.problem("the output checker did not find the first crossing after the core reset")
        marks = [(index, what) for index, what in timeline if what in ("crossing_counter_reset", "soft_reset",
                                                                       "relock")]
        learned = {}
        compared = 0
        for accept, start, end, words in matched:
            # A frame on a step of the decode may act on either crossing, each event on its own
            move = moved(accept["index"])
            own = offset + move
            if phased:
                phase = self.phase_of(accept["index"])
                if phase is None or phase["index"] not in predicted:
                    continue
                own = predicted[phase["index"]]
            elif len(allowed) > 1:
                fits = [d + move for d in allowed if self.hits_match(words, accept["index"] + d + move - latency)]
                own = fits[0] if len(fits) == 1 else own
            n = accept["index"] + own - latency
            before = [(index, what) for index, what in marks if index < accept["index"]]
            got = self.parse(words)
            if before and before[-1][1] == "crossing_counter_reset":
                base = before[-1][0] + offset + moved(before[-1][0])
                numbers = [(i - base) % lanes.ORBIT for i in (n - 1, n, n + 1)]
            elif before and before[-1] == (followed, "soft_reset") and "core_reset_first" in self.records:
                base = self.records["core_reset_first"]
                numbers = [(i - base) % lanes.ORBIT for i in (n - 1, n, n + 1)]
            else:
                era = before[-1][0] if before else None
                if era not in learned:
                    learned[era] = (got["crossing"] - n) % lanes.ORBIT
                numbers = [(i + learned[era]) % lanes.ORBIT for i in (n - 1, n, n + 1)]
            if not 1 <= n < scenario.crossings - 1:
                self.problem(f"event {accept['number']} refers to index {n}, outside the stimulus")
                continue
            results = [self.result(i) for i in (n - 1, n, n + 1)]
            expected = self.expected_event(results, numbers, [scenario.outcome(i).lane_mask for i in (n - 1, n, n + 1)],
                                           accept["number"], flags_of.get(id(accept), 0))
            # While lanes retrain, the mask of each crossing may hold any of the lanes that the case disturbs
            for block, index in enumerate((n - 1, n, n + 1)):
                word = 3 + 13 * block + 11
                for first, last, lanes_allowed in scenario.loose_mask:
                    if first <= index <= last and (words[word] & ~lanes_allowed) == (expected[word] & ~lanes_allowed):
                        expected[word] = words[word]
            compared += 1
            if scenario.reference_moves:
                carried = [block["crossing"] for block in got["blocks"]]
                notes.append(f"event {accept['number']} (accept index {accept['index']}, crossing index {n}): "
                             f"crossing numbers {' '.join(f'0x{number:03x}' for number in carried)}, expected "
                             f"{' '.join(f'0x{number:03x}' for number in numbers)}")
            if expected != words:
                for block, index in enumerate((n - 1, n, n + 1)):
                    carried = got["blocks"][block]["crossing"]
                    if carried != numbers[block]:
                        self.problem(f"event {accept['number']} (index {n}): the block of crossing index {index} "
                                     f"carries crossing number 0x{carried:03x}, 0x{numbers[block]:03x} expected")
                differ = [i for i in range(len(expected)) if i >= len(words) or expected[i] != words[i]]
                self.problem(f"event {accept['number']} (index {n}, received at {start} ps) differs in words "
                             f"{differ[:8]}: expected {[f'{expected[i]:08x}' for i in differ[:4]]}, "
                             f"received {[f'{words[i]:08x}' for i in differ[:4]]}")

        self.dropped = len(dropped)
        notes.append(f"{compared} events compared with the model, {len(dropped)} dropped "
                     f"({stall_drops} with the derandomizer full), {duplicates} sent again after a reset")
        if len(packets) > 1:
            # Time on the wire from the first preamble byte to the end of the gap after the frame
            wire_ps = sum(end - start + LINK_BYTE_PS * 13 for start, end, _ in packets[:-1])
            span = packets[-1][0] - packets[0][0]
            rate = (len(packets) - 1) / span * 1e12
            occupancy = SPEC_FIELD_OCCUPANCY_100KHZ if scenario.field else SPEC_OCCUPANCY_100KHZ
            notes.append(f"readout link occupancy {100.0 * wire_ps / span:.2f}% measured at {rate / 1000:.1f} kHz "
                         f"of events, the specification gives {occupancy:.2f}% at 100 kHz, "
                         f"{occupancy * rate / 100000:.2f}% at this rate")
        return notes


def check(scenario, folder, renderer, records=None):
    packets = read_packets(folder / "readout.txt")
    if scenario.accept_latency is None:
        problems = [f"{len(packets)} readout packets without a readout configured"] if packets else []
        return [], problems
    checker = Checker(scenario, renderer, records)
    try:
        notes = checker.run(packets)
    except ValueError as error:
        return [], [f"a readout packet cannot be parsed: {error}"]
    if scenario.minimum_events and len(packets) < scenario.minimum_events:
        checker.problem(f"only {len(packets)} events received, at least {scenario.minimum_events} expected")
    if records and "events_dropped" in records and hasattr(checker, "dropped"):
        if records["events_dropped"] != min(checker.dropped, 0xFFFF):
            checker.problem(f"EVENTS_DROPPED reads {records['events_dropped']}, {checker.dropped} events are missing")
    return notes, checker.problems
