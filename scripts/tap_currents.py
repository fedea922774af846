#!/usr/bin/env python3
# Current through each supply tap
import argparse
import csv
import os
import sys
import tomllib


def log(text):
    print(f"tap_currents: {text}", flush=True)


def fail(text):
    log(f"FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("ir", help="folder of an IR run with NET.current.csv")
parser.add_argument("--config", default="signoff/barometer.toml")
parser.add_argument("--half", type=float, default=3.0, help="half the side of a tap's box in um")
args = parser.parse_args()

with open(args.config, "rb") as stream:
    sources = tomllib.load(stream).get("power", {}).get("sources", {})
if not sources:
    fail(f"{args.config} gives no power.sources")

# Sum the segments that leave each tap's box on TopMetal1
for net, taps in sources.items():
    path = os.path.join(args.ir, f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"no segment currents at {path}")
    totals = [0.0] * len(taps)
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            if len(row) != 7:
                fail(f"{path}: unreadable line {row}")
            for index, (layer, x, y) in enumerate(taps):
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                inside = [end[0] == layer and abs(end[1] - x) <= args.half and abs(end[2] - y) <= args.half for end in ends]
                if inside[0] != inside[1]:
                    totals[index] += abs(float(row[6]))
    for (layer, x, y), total in zip(taps, totals):
        log(f"{net}: tap at ({x:.1f}, {y:.2f}) on {layer} carries {total * 1e3:.2f} mA")
        if total <= 0.0:
            fail(f"{net}: no current leaves the tap at ({x:.1f}, {y:.2f})")
    log(f"{net}: taps carry {sum(totals) * 1e3:.2f} mA together")
log("PASS")
