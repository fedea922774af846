# Netlist with supply pins against the netlist without them
#
# The netlist with supply pins (barometer_pg.v) is written from the final
# database apart from the netlist that LVS and the gate-level simulations
# read (barometer.v). This check holds it to that netlist: the same ports
# apart from VDD and VSS, the same instances of the same cells with the same
# signal connections, every supply pin that a cell's LEF declares connected,
# power pins to VDD and ground pins to VSS, and no signal pin on a rail.

import argparse
import re
import sys

RAILS = {"POWER": "VDD", "GROUND": "VSS"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[().,;{}:=]|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def log(text):
    print(f"check_pg_netlist: {text}", flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


def supply_pins(lef_paths):
    """Map each cell of the LEFs to {pin: rail} for its POWER and GROUND pins."""
    cells = {}
    for path in lef_paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells.setdefault(cell, {})
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "USE" and cell and pin and words[1] in RAILS:
                cells[cell][pin] = RAILS[words[1]]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def name(token):
    """An escaped identifier without its backslash."""
    return token[1:] if token.startswith("\\") else token


def parse(path):
    """Return (ports {name: direction}, instances {name: (cell, {pin: net})}, assigns)."""
    tokens = TOKEN.findall(open(path).read())
    ports, instances, assigns = {}, {}, []
    i, n = 0, len(tokens)
    modules = 0

    def upto(stop, start):
        j = start
        while j < n and tokens[j] != stop:
            j += 1
        if j == n:
            fail(f"{path}: no '{stop}' after token {start}")
        return j

    while i < n:
        word = tokens[i]
        if word == "module":
            modules += 1
            i = upto(";", i) + 1
        elif word == "endmodule":
            i += 1
        elif word in ("input", "output", "inout"):
            j = upto(";", i)
            for token in tokens[i + 1:j]:
                if token not in (",",) and not token.startswith("["):
                    ports[name(token)] = word
            i = j + 1
        elif word in KEYWORDS:
            j = upto(";", i)
            if word == "assign":
                assigns.append(" ".join(tokens[i + 1:j]))
            i = j + 1
        else:
            # cell instance ( .pin(net), ... );
            cell, inst = name(word), name(tokens[i + 1])
            if tokens[i + 2] != "(":
                fail(f"{path}: unparsed statement at '{word} {tokens[i + 1]} {tokens[i + 2]}'")
            pins = {}
            j = i + 3
            while tokens[j] != ")":
                if tokens[j] == ",":
                    j += 1
                    continue
                if tokens[j] != "." or tokens[j + 2] != "(":
                    fail(f"{path}: unparsed connection in {inst} at '{tokens[j]}'")
                pin = name(tokens[j + 1])
                depth, k = 1, j + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(tokens[k], 0)
                    k += 1
                pins[pin] = " ".join(name(t) for t in tokens[j + 3:k - 1])
                j = k
            if tokens[j + 1] != ";":
                fail(f"{path}: no ';' after instance {inst}")
            if inst in instances:
                fail(f"{path}: instance {inst} twice")
            instances[inst] = (cell, pins)
            i = j + 2
    if modules != 1:
        fail(f"{path}: {modules} modules, expected 1")
    return ports, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pg_netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' and macros' LEFs")
    args = parser.parse_args()

    supplies = supply_pins(args.lef)
    pg_ports, pg_insts, pg_assigns = parse(args.pg_netlist)
    ports, insts, assigns = parse(args.netlist)
    log(f"read {args.pg_netlist}: {len(pg_insts)} instances; {args.netlist}: {len(insts)} instances")
    errors = []

    # Ports
    for rail in RAILS.values():
        if pg_ports.get(rail) != "inout":
            errors.append(f"port {rail} is not an inout of {args.pg_netlist}")
    extra = {p: d for p, d in pg_ports.items() if p not in RAILS.values()}
    if extra != ports:
        differ = sorted(set(extra.items()) ^ set(ports.items()))
        errors.append(f"signal ports differ: {differ[:5]}")
    if any(rail in ports for rail in RAILS.values()):
        errors.append(f"{args.netlist} has a supply port")
    if pg_assigns != assigns:
        errors.append(f"assign statements differ ({len(pg_assigns)} and {len(assigns)})")

    # Instances
    missing = sorted(set(insts) - set(pg_insts))
    added = sorted(set(pg_insts) - set(insts))
    if missing or added:
        errors.append(f"instances differ: {len(missing)} missing {missing[:3]}, {len(added)} added {added[:3]}")
    supply_count = 0
    for inst in sorted(set(insts) & set(pg_insts)):
        cell, pins = insts[inst]
        pg_cell, pg_pins = pg_insts[inst]
        if cell != pg_cell:
            errors.append(f"{inst}: cell {pg_cell}, expected {cell}")
            continue
        if cell not in supplies:
            errors.append(f"{inst}: cell {cell} is in no LEF")
            continue
        wanted = supplies[cell]
        if not wanted:
            errors.append(f"{inst}: cell {cell} has no supply pin in its LEF")
        for pin, rail in wanted.items():
            net = pg_pins.get(pin)
            if net is None:
                errors.append(f"{inst}: supply pin {pin} unconnected")
            elif net != rail:
                errors.append(f"{inst}: supply pin {pin} on {net}, expected {rail}")
            else:
                supply_count += 1
            if pin in pins:
                errors.append(f"{inst}: supply pin {pin} in {args.netlist}")
        signals = {p: net for p, net in pg_pins.items() if p not in wanted}
        if signals != pins:
            differ = sorted(set(signals.items()) ^ set(pins.items()))
            errors.append(f"{inst}: signal connections differ: {differ[:4]}")
        for pin, net in signals.items():
            if net in RAILS.values():
                errors.append(f"{inst}: signal pin {pin} on rail {net}")

    for error in errors[:20]:
        log(f"FAIL {error}")
    if errors:
        fail(f"{len(errors)} differences")
    log(f"{len(insts)} instances, {len(ports)} signal ports: signal connections equal; "
        f"{supply_count} supply pins, each on its rail (power to VDD, ground to VSS)")
    log("PASS")


main()
