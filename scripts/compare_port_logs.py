# Port log comparison

import argparse
import itertools
import sys

PROGRESS_LINES = 100000


def log(text):
    print(f"compare_port_logs: {text}", flush=True)


def cycle_of(line):
    return line.split(" ", 1)[0] if line else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    args = parser.parse_args()
    log(f"{args.reference} against {args.other}")

    # Walk both logs line by line
    with open(args.reference) as reference, open(args.other) as other:
        count = 0
        for count, (expected, seen) in enumerate(itertools.zip_longest(reference, other), 1):
            expected = expected.rstrip("\n") if expected is not None else None
            seen = seen.rstrip("\n") if seen is not None else None
            if expected != seen:
                log(f"first difference at line {count}, cycle {cycle_of(expected)} against {cycle_of(seen)}")
                log(f"  {args.reference}: {expected if expected is not None else '(end of log)'}")
                log(f"  {args.other}: {seen if seen is not None else '(end of log)'}")
                log("FAIL")
                return 1
            if count % PROGRESS_LINES == 0:
                log(f"{count} lines equal, up to cycle {cycle_of(expected)}")

    # Refuse two empty logs
    if count == 0:
        log("both logs are empty")
        log("FAIL")
        return 1
    log(f"{count} lines equal, last cycle {cycle_of(expected)}")
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
