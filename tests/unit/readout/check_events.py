#!/usr/bin/env python3
"""Readout events against the model"""

import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import readout, trigger  # noqa: E402


def crossing_result(fields):
    number, lost, bank, hits, mask, first, second, delivered = fields[:8]
    lost = int(lost)
    candidates = [trigger.Candidate.unpack(int(first, 16)), trigger.Candidate.unpack(int(second, 16))]
    # The sort output of a crossing that a core reset removed is empty, and
    # the trigger empties the candidates of a crossing with the clock lost
    if lost or not int(delivered):
        candidates = [trigger.Candidate(), trigger.Candidate()]
    result = SimpleNamespace(hits=int(hits, 16), lane_mask=int(mask, 16), clock_lost=lost, bank=int(bank),
                             candidates=candidates)
    # Segment words, lane masks and check bit of the field image
    if len(fields) == 12:
        segment_0, segment_1, segment_mask, check = fields[8:]
        result.check = SimpleNamespace(segments=(int(segment_0, 16), int(segment_1, 16)),
                                       lane_mask=int(segment_mask), active=bool(int(check)))
    return int(number), result, not int(delivered)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="event file written by tb_readout +dump=")
    parser.add_argument("--field", action="store_true", help="events of format version 2 from the field build")
    arguments = parser.parse_args()
    words_per_event = readout.FIELD_EVENT_WORDS if arguments.field else readout.EVENT_WORDS
    crossing_fields = 13 if arguments.field else 9

    lines = Path(arguments.dump).read_text().splitlines()
    if not lines:
        sys.exit("check_events: FAIL, the dump holds no event")

    events = 0
    failures = 0
    for start in range(0, len(lines), 4):
        head = lines[start].split()
        if head[0] != "event" or len(head) != 3 + words_per_event:
            sys.exit(f"check_events: FAIL, line {start + 1} is not an event line")
        number, flags = int(head[1]), int(head[2])
        words = [int(word, 16) for word in head[3:]]

        crossings = []
        for line in lines[start + 1:start + 4]:
            fields = line.split()
            if fields[0] != "crossing" or len(fields) != crossing_fields:
                sys.exit(f"check_events: FAIL, line {start + 1} has no three crossing lines")
            crossings.append(crossing_result(fields[1:]))

        numbers = [crossing[0] for crossing in crossings]
        results = [crossing[1] for crossing in crossings]
        if arguments.field:
            cut = [crossing[2] for crossing in crossings]
            model_words = readout.field_event(*results, numbers, event_number=number, flags=flags, cut=cut)
            parsed = readout.parse_field(words)
        else:
            model_words = readout.event(*results, numbers, event_number=number, flags=flags)
            parsed = readout.parse(words)
        events += 1
        for index, (unit, model) in enumerate(zip(words, model_words)):
            if unit != model:
                failures += 1
                if failures <= 5:
                    print(f"check_events: MISMATCH event {number} word {index}: unit {unit:08x}, model {model:08x}")
        if parsed["event_number"] != number:
            failures += 1
            print(f"check_events: MISMATCH event {number} does not parse back")

    print(f"check_events: {events} events compared with model/readout.py, {failures} mismatches")
    if failures:
        print("check_events: FAIL")
        sys.exit(1)
    print("check_events: PASS")


if __name__ == "__main__":
    main()
