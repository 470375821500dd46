#!/usr/bin/env python3
"""Command lane offsets"""

import argparse
import sys

CODEWORDS = {"idle": 0x000, "accept": 0x01F, "crossing-counter reset": 0x3E0, "event-counter reset": 0x3FF,
             "soft reset": 0x2AA}
WINDOW = 24


def frame(hits, marker):
    bits = [(hits >> i) & 1 for i in range(10)] + [marker]
    return bits + [1 - sum(bits) % 2]


# Read the frame that starts offset bits into one frame and ends in the next
def cut(first, first_marker, second, second_marker, offset):
    bits = (frame(first, first_marker) + frame(second, second_marker))[offset:offset + 12]
    return sum(bits[i] << i for i in range(10)), bits[10], sum(bits) % 2 == 1


# Step the marker rule of the receiver: the first marker within 12 frames, then exactly every 12
def marker_step(first, index, marker):
    if marker:
        if first is None:
            return index if index < 12 else False
        return first if index == first + 12 else False
    if first is not None and index == first + 12:
        return False
    return first


def passing_phases(offset, code_check, errors):
    """Marker phases at which some command stream passes the window at this offset.

    Every frame of the stream is a codeword, and up to `errors` window frames may read as anything.
    """
    words = list(CODEWORDS.values())
    phases = []
    for phase in range(12):
        states = {(word, None, 0) for word in words}
        for index in range(WINDOW):
            first_marker = int((phase + index) % 12 == 0)
            second_marker = int((phase + index + 1) % 12 == 0)
            following = set()
            for word, first, used in states:
                for second in words:
                    hits, marker, parity = cut(word, first_marker, second, second_marker, offset)
                    readings = []
                    if parity and (not code_check or hits in words):
                        readings.append((marker, used))
                    if used < errors:
                        readings += [(0, used + 1), (1, used + 1)]
                    for reading, count in readings:
                        step = marker_step(first, index, reading)
                        if step is not False:
                            following.add((second, step, count))
            states = following
        if any(first is not None for _, first, _ in states):
            phases.append(phase)
    return phases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parity-only", action="store_true",
                        help="check parity and marker alone, where offset 4 must pass")
    options = parser.parse_args()
    code_check = not options.parity_only
    failed = 0

    # Check that the true offset reads every frame as sent, so that every stream passes it
    words = list(CODEWORDS.values())
    frames = [(word, marker) for word in words for marker in (0, 1)]
    wrong = [(word, marker) for word, marker in frames
             if any(cut(word, marker, second, 0, 0) != (word, marker, True) for second in words)]
    phases = passing_phases(0, code_check, 0)
    print(f"command_offsets: true offset reads {len(frames) - len(wrong)} of {len(frames)} frames as sent, "
          f"passes at {len(phases)} of 12 marker phases")
    if wrong or len(phases) != 12:
        failed += 1

    # Check every false offset, with and without one bad window frame
    for errors in (0, 1):
        for offset in range(1, 12):
            phases = passing_phases(offset, code_check, errors)
            state = "FAIL" if phases else "pass"
            bad = "one bad frame" if errors else "no bad frame"
            print(f"command_offsets: {state} offset {offset}, {bad}: passes at {len(phases)} of 12 marker phases")
            if phases:
                failed += 1

    print(f"command_offsets: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
