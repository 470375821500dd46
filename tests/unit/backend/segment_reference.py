"""Compare the segment check testbench's reference with the model, crossing by crossing."""

import argparse
import sys

from model import segments


def check_line(line):
    name, head, *tracks, tail = line.rstrip("\n").split("|")
    tracks = [part for part in "|".join(tracks).split(",") if part.strip()]
    unit, bank, control, mask, word0, word1 = head.split()
    control = segments.Control.unpack(int(control, 16))
    mask = int(mask)
    words = segments.usable_segments([int(word0, 16), int(word1, 16)], mask)
    active = segments.check_active(control, mask)
    kept = dropped = 0
    confirmed = []
    for track in tracks:
        valid, point, angle, entry, *codes, found = track.split()
        valid = int(valid)
        codes = [int(code) for code in codes]
        hit = bool(valid) and any(segments.confirms(int(entry, 16), word) for word in words)
        confirmed.append(int(hit) == int(found))
        if active and valid and max(codes) > control.fallback:
            kept += hit
            dropped += not hit
    bench_active, bench_kept, bench_dropped = (int(value) for value in tail.split())
    agree = all(confirmed) and bench_active == int(active) and (bench_kept, bench_dropped) == (kept, dropped)
    return name, agree, f"active {int(active)} kept {kept} dropped {dropped} confirmed {confirmed}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    arguments = parser.parse_args()

    lines = open(arguments.dump).read().splitlines()
    wrong = 0
    for line in lines:
        name, agree, text = check_line(line)
        if not agree:
            wrong += 1
            if wrong <= 10:
                print(f"FAIL {name}: model gives {text}\n  bench {line}")
    print(f"segment_reference: {len(lines)} unit results, {wrong} differ from the model")
    if not lines or wrong:
        sys.exit(1)


if __name__ == "__main__":
    main()
