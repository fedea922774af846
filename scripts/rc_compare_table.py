# Tabulate flow/rc_compare.tcl's measurements of one routed database
#
# usage: rc_compare_table.py FOLDER CASE... (the last case is the reference)
# For each case: the worst setup slack and the total negative slack, and over
# the endpoints that both the case and the reference list among their worst
# 5,000, the mean and the spread of the case's slack minus the reference's.

import statistics
import sys


def fail(text):
    print(f"rc_compare_table: FAIL {text}")
    sys.exit(1)


def read(folder, case):
    try:
        with open(f"{folder}/{case}.rpt") as report:
            line = report.readline().strip()
        with open(f"{folder}/{case}.rpt.ends") as ends:
            slacks = {}
            for row in ends:
                fields = row.split()
                if len(fields) != 2:
                    fail(f"{case}: unparsed endpoint line: {row.strip()}")
                slacks[fields[0]] = float(fields[1])
    except OSError as error:
        fail(f"{case}: {error}")
    if "WNS" not in line or not slacks:
        fail(f"{case}: no measurement in its report")
    wns = float(line.split("WNS ")[1].split()[0])
    tns = float(line.split("TNS ")[1].split()[0])
    return line, wns, tns, slacks


def main():
    folder, cases = sys.argv[1], sys.argv[2:]
    if len(cases) < 2:
        fail("give at least one case and the reference")
    reference = read(folder, cases[-1])
    print(f"reference: {reference[0]}")
    print(f"{'case':<24} {'WNS':>8} {'TNS':>8} {'WNS - ref':>10} {'endpoints':>10} {'mean':>8} {'spread':>8}")
    for case in cases:
        line, wns, tns, slacks = read(folder, case)
        common = [pin for pin in slacks if pin in reference[3]]
        if not common:
            fail(f"{case}: no endpoint in common with the reference")
        differences = [slacks[pin] - reference[3][pin] for pin in common]
        spread = statistics.pstdev(differences)
        print(f"{case:<24} {wns:8.3f} {tns:8.1f} {wns - reference[1]:10.3f} {len(common):10d} "
              f"{statistics.mean(differences):8.3f} {spread:8.3f}")


if __name__ == "__main__":
    main()
