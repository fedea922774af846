# Spare cell change list for a mapped ECO term

import argparse
import math
import os
import re
import sys

import odb

CLUSTER_CELLS = {
    "sg13g2_nand2_1": ("nand2_0", "nand2_1"),
    "sg13g2_nor2_1": ("nor2_0", "nor2_1"),
    "sg13g2_a21oi_1": ("a21oi",),
    "sg13g2_o21ai_1": ("o21ai",),
    "sg13g2_mux2_1": ("mux2",),
    "sg13g2_inv_2": ("inv_0", "inv_1"),
    "sg13g2_buf_4": ("buf",),
}
OUTPUTS = {"Y", "X"}
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
INSTANCE = re.compile(r"(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
LONG_UM = 150.0
ROUNDS = 200


def log(text):
    print(f"eco_changes: {text}", flush=True)


def stop(text):
    log(f"FAIL {text}")
    sys.exit(1)


def read_term(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        stop(f"{path}: no module")
    gates = []
    for cell, name, body in INSTANCE.findall(module.group(3)):
        if cell not in CLUSTER_CELLS:
            stop(f"{path}: {name} is a {cell}, which no spare cluster holds")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        gates.append({"name": name, "cell": cell, "pins": pins})
    if not gates:
        stop(f"{path}: no gate")
    return gates


def center(inst, unit):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)


def main():
    parser = argparse.ArgumentParser(description="Place a mapped term on spare cells and write the metal-only change list")
    parser.add_argument("database")
    parser.add_argument("term")
    parser.add_argument("--count", required=True, help="register of the term's input bits, with {} for the bit")
    parser.add_argument("--count-port", default="pass_cycles")
    parser.add_argument("--load", required=True, help="flop whose D pin takes the new next state")
    parser.add_argument("--old-port", default="old_next")
    parser.add_argument("--next-port", default="next")
    parser.add_argument("--prefix", default="pass_timeout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.database):
        stop(f"{arguments.database}: no such file")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    gates = read_term(arguments.term)
    log(f"read {len(gates)} gates from {arguments.term}")

    # Find the fixed ends of the term
    load = block.findInst(arguments.load)
    if load is None or load.findITerm("D") is None:
        stop(f"no flop {arguments.load} with a D pin")
    old_net = load.findITerm("D").getNet()
    if old_net is None:
        stop(f"{arguments.load}/D is on no net")
    old_driver = [iterm for iterm in old_net.getITerms() if iterm.isOutputSignal()]
    if len(old_driver) != 1:
        stop(f"net {old_net.getName()} has {len(old_driver)} drivers")
    fixed = {arguments.old_port: (old_net.getName(), center(old_driver[0].getInst(), unit))}
    load_place = center(load, unit)
    ports = set()
    for gate in gates:
        ports.update(net for net in gate["pins"].values() if net.startswith(arguments.count_port + "["))
    for port in sorted(ports):
        bit = int(re.search(r"\[(\d+)\]", port).group(1))
        name = arguments.count.replace("{}", str(bit))
        flop = block.findInst(name)
        if flop is None:
            stop(f"no register {name}")
        net = flop.findITerm("Q").getNet()
        if net is None:
            stop(f"{name}/Q is on no net")
        fixed[port] = (net.getName(), center(flop, unit))
    log(f"term inputs: {len(ports)} count bits and {arguments.old_port} ({old_net.getName()}), load {arguments.load}")

    # Collect the free spares of each kind
    free = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        kind = match.group(2)
        cell = inst.getMaster().getName()
        if cell not in CLUSTER_CELLS or kind not in CLUSTER_CELLS[cell]:
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if outputs:
            continue
        free.setdefault(cell, []).append((inst.getName(), int(match.group(1)), center(inst, unit)))
    log(" ".join(f"{cell[7:]}: {len(spares)}" for cell, spares in sorted(free.items())) + " free spares")

    # Place the gates between their fixed ends
    # Each gate moves to the mean of the pins that it shares nets with, with
    # the drivers of the inputs and the flop that takes the result held fixed.
    by_net = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            by_net.setdefault(net, []).append((gate["name"], pin))
    start = (sum(place[0] for _, place in fixed.values()) / len(fixed), sum(place[1] for _, place in fixed.values()) / len(fixed))
    places = {gate["name"]: start for gate in gates}

    def net_points(net, skip):
        points = []
        if net in fixed:
            points.append(fixed[net][1])
        if net == arguments.next_port:
            points.append(load_place)
        points += [places[name] for name, _ in by_net.get(net, []) if name != skip]
        return points

    for _ in range(ROUNDS):
        for gate in gates:
            points = []
            for net in gate["pins"].values():
                points += net_points(net, gate["name"])
            if points:
                places[gate["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Take the nearest free spare of each gate's kind
    # The gate whose best spare is closest goes first, so that a contested
    # cluster goes to the gate that needs it most.
    chosen = {}
    waiting = list(gates)
    while waiting:
        best = None
        for gate in waiting:
            spares = free.get(gate["cell"], [])
            if not spares:
                stop(f"no free {gate['cell']} left for {gate['name']}")
            spare = min(spares, key=lambda item: math.dist(item[2], places[gate["name"]]))
            distance = math.dist(spare[2], places[gate["name"]])
            if best is None or distance < best[0]:
                best = (distance, gate, spare)
        distance, gate, spare = best
        chosen[gate["name"]] = spare
        free[gate["cell"]].remove(spare)
        waiting.remove(gate)
        log(f"{gate['name']} ({gate['cell'][7:]}) on {spare[0]}, {distance:.1f} um from its ideal place")

    # Name the new nets
    names = {}
    inner = [net for net in by_net if net not in fixed and net != arguments.next_port]
    for number, net in enumerate(inner):
        names[net] = f"{arguments.prefix}_{number}"
    names[arguments.next_port] = f"{arguments.prefix}_next"

    def where(net_name):
        return names.get(net_name, fixed.get(net_name, (net_name,))[0])

    # Split long nets behind the driver's buf_4
    # A drive-1 spare pays 0.12 to 0.24 ns for a 150 um route, so a net that
    # reaches farther is driven from its own cluster's buffer.
    lines = []
    buffers = {}
    for net, pins in by_net.items():
        if net in fixed:
            continue
        driver = [name for name, pin in pins if pin in OUTPUTS]
        if len(driver) != 1:
            stop(f"net {net} has {len(driver)} drivers in {arguments.term}")
        source = chosen[driver[0]][2]
        sinks = [chosen[name][2] for name, pin in pins if pin not in OUTPUTS]
        if net == arguments.next_port:
            sinks.append(load_place)
        reach = max(math.dist(source, sink) for sink in sinks)
        log(f"net {names[net]}: {len(sinks)} loads, farthest {reach:.1f} um from its driver")
        if reach <= LONG_UM:
            continue
        cluster = chosen[driver[0]][1]
        buffer = [spare for spare in free.get("sg13g2_buf_4", []) if spare[1] == cluster]
        if not buffer:
            stop(f"net {names[net]} reaches {reach:.1f} um and cluster {cluster} has no free buf_4")
        free["sg13g2_buf_4"].remove(buffer[0])
        buffers[net] = buffer[0][0]
        log(f"net {names[net]}: driven through {buffer[0][0]}")

    # Write the change list
    lines.append("# Generated by scripts/eco_changes.py from the mapped term and the release database")
    lines.append(f"# Time-out term of core_fault on {len(chosen) + len(buffers)} spare cells")
    lines.append("")
    for net in sorted(names, key=lambda item: names[item]):
        lines.append(f"net {names[net]}")
        if net in buffers:
            lines.append(f"net {names[net]}_long")
    lines.append("")
    for gate in gates:
        spare = chosen[gate["name"]][0]
        lines.append(f"# {gate['name']}: {gate['cell']}")
        for pin, net in gate["pins"].items():
            target = where(net)
            if pin not in OUTPUTS and net in buffers:
                target = f"{target}_long"
            lines.append(f"connect {spare} {pin} {target}")
    for net, buffer in buffers.items():
        lines.append(f"# buffer of {names[net]}")
        lines.append(f"connect {buffer} A {names[net]}")
        lines.append(f"connect {buffer} X {names[net]}_long")
    next_net = names[arguments.next_port]
    if arguments.next_port in buffers:
        next_net += "_long"
    lines.append("# load")
    lines.append(f"connect {arguments.load} D {next_net}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    used = len(chosen) + len(buffers)
    clusters = sorted({spare[1] for spare in chosen.values()})
    log(f"wrote {arguments.output}: {used} spares in clusters {', '.join(map(str, clusters))}, {len(names) + len(buffers)} new nets")


if __name__ == "__main__":
    main()
