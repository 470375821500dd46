# Command line

import argparse
import sys
import time

from . import physics, segments, tables, vectors


def parse_commands(items):
    commands = {}
    for item in items or []:
        number, _, name = item.partition("=")
        commands[int(number)] = name
    return commands


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="task", required=True)

    command = commands.add_parser("tables", help="generate the pattern and window tables")
    command.add_argument("--out", required=True)
    command.add_argument("--bank1", default="same", choices=("same", "wrong_pairing"))

    command = commands.add_parser("check", help="compare table files with the generator")
    command.add_argument("--tables", required=True)
    command.add_argument("--bank1", default="same", choices=("same", "wrong_pairing"))

    command = commands.add_parser("segments", help="generate or check the segment window tables of the field image")
    target = command.add_mutually_exclusive_group(required=True)
    target.add_argument("--out")
    target.add_argument("--check", metavar="DIR")

    command = commands.add_parser("physics", help="efficiency and fake rate")
    command.add_argument("--quick", action="store_true")
    command.add_argument("--out", required=True)

    command = commands.add_parser("vectors", help="write testbench vectors")
    command.add_argument("--case", required=True, choices=vectors.CASES)
    command.add_argument("--crossings", type=int)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--first", type=int, default=0, help="crossing number of the first line")
    command.add_argument("--tables", help="also write the tables that the case uses here")
    command.add_argument("--out", required=True)

    command = commands.add_parser("lanes", help="write the lane frames of a vector file")
    command.add_argument("--vectors", required=True)
    command.add_argument("--command", action="append", dest="commands", metavar="N=NAME",
                         help="send command NAME on crossing number N (repeatable)")
    command.add_argument("--out", required=True)

    args = parser.parse_args(argv)
    start = time.monotonic()
    report = lambda text: print(text, flush=True)

    if args.task == "tables":
        report("generating tables")
        table_set = tables.generate(bank1=args.bank1)
        tables.write(table_set, args.out)
        report(f"wrote 88 table files to {args.out} in {time.monotonic() - start:.1f} s")
    elif args.task == "check":
        report(f"checking {args.tables} against the generator")
        mismatches = tables.check(args.tables, tables.generate(bank1=args.bank1))
        for line in mismatches[:20]:
            report(line)
        if mismatches:
            report(f"FAIL: {len(mismatches)} mismatches")
            return 1
        report("PASS: every table word matches the generator")
    elif args.task == "segments":
        report("generating the pattern, window and segment window tables")
        table = segments.generate(tables.generate(), report=report)
        if args.out:
            segments.write(table, args.out)
            report(f"wrote {segments.MERGE_UNITS} segment table files to {args.out} in {time.monotonic() - start:.1f} s")
        else:
            mismatches = segments.check(args.check, table)
            for line in mismatches[:20]:
                report(line)
            if mismatches:
                report(f"FAIL: {len(mismatches)} mismatches")
                return 1
            report("PASS: every segment table word matches the generator")
    elif args.task == "physics":
        physics.run(quick=args.quick, out=args.out, report=report)
    elif args.task == "vectors":
        vectors.write_vectors(args.case, args.out, args.crossings, args.seed, args.first, args.tables, report)
    elif args.task == "lanes":
        vectors.write_lane_frames(args.vectors, args.out, parse_commands(args.commands), report)
    return 0


sys.exit(main())
