# Spare cell check

import argparse
import math
import os
import re
import sys

import odb

CLUSTER = {
    "flop": "sg13g2_dfrbpq_1",
    "nand2_0": "sg13g2_nand2_1",
    "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1",
    "nor2_1": "sg13g2_nor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "inv_0": "sg13g2_inv_2",
    "inv_1": "sg13g2_inv_2",
    "buf": "sg13g2_buf_4",
    "delay": "sg13g2_dlygate4sd1_1",
    "tie_0": "sg13g2_tielo",
    "tie_1": "sg13g2_tielo",
    "tie_2": "sg13g2_tielo",
}
TIES = ("tie_0", "tie_1", "tie_2")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
OTHER = re.compile(r"sg13g2_(fill|decap)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d$")
LOCKUP = re.compile(r"sg13g2_dllrq_1$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FANOUT = 8
REACH_UM = 150.0
SQUARE_UM = 40.0
SHOWN = 8

faults = []


def log(text):
    print(f"check_spares: {text}", flush=True)


def fail(text):
    faults.append(text)
    log(f"FAIL {text}")


def read_block(path):
    # Catch a wrong file here, since read_db aborts the process on one
    if not os.path.isfile(path):
        log(f"FAIL {path}: no such file")
        sys.exit(1)
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            log(f"FAIL {path}: not an OpenDB database")
            sys.exit(1)
    log(f"reading {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None:
        log(f"FAIL {path}: the database holds no block")
        sys.exit(1)
    return block


def spare_clusters(block):
    """Spare instances by cluster number and kind, and the spare_* names that fit no cluster."""
    clusters, strays = {}, []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None or match.group(2) not in CLUSTER:
            strays.append(inst)
            continue
        clusters.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    return clusters, strays


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def tie_nets(cells):
    """Nets driven by a cluster's own tie cells."""
    nets = {}
    for kind in TIES:
        if kind in cells:
            net = cells[kind].findITerm("L_LO").getNet()
            if net is not None:
                nets[net.getId()] = (kind, net)
    return nets


def in_use(cells):
    """Spare gates with an input off the cluster's tie nets or an output that drives a load."""
    own = tie_nets(cells)
    used = []
    for kind, inst in cells.items():
        if kind in TIES:
            continue
        off = [iterm for iterm in inst.getITerms()
               if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getId() not in own]
        driving = [iterm for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None
                   and (loads(iterm.getNet()) or iterm.getNet().getBTermCount())]
        if off or driving:
            used.append(inst)
    return used


def chain_pins(net):
    """Scan data pins, lockup latches and scan outputs that a net reaches through buffers and inverters."""
    found, todo, seen = [], [net], set()
    while todo:
        net = todo.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in loads(net):
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if (SCAN_FLOP.match(master) and pin == "SCD") or (LOCKUP.match(master) and pin == "D"):
                found.append(f"{inst.getName()}/{pin}")
            elif BUFFER.match(master) or INVERTER.match(master):
                out = inst.findITerm("X" if BUFFER.match(master) else "Y").getNet()
                if out is not None:
                    todo.append(out)
    return found


def check_mix(clusters, strays, units):
    for inst in strays:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) is a spare_* instance of no cluster kind")
    if not clusters:
        fail("the database holds no spare cluster")
        return
    last = max(clusters)
    for number in range(last + 1):
        if number not in clusters:
            fail(f"cluster {number} missing (clusters run 0 to {last})")
    kinds, gates, ties = {}, 0.0, 0.0
    for number, cells in sorted(clusters.items()):
        for kind, master_name in CLUSTER.items():
            inst = cells.get(kind)
            if inst is None:
                fail(f"cluster {number} lacks spare_{number}_{kind}")
                continue
            master = inst.getMaster()
            if master.getName() != master_name:
                fail(f"{inst.getName()} is {master.getName()}, expected {master_name}")
            kinds[master.getName()] = kinds.get(master.getName(), 0) + 1
            area = master.getWidth() * master.getHeight() / units ** 2
            if kind in TIES:
                ties += area
            else:
                gates += area
    cells = sum(len(cells) for cells in clusters.values())
    log(f"mix: {len(clusters)} clusters, {cells} cells")
    log("cells by kind: " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items())))
    log(f"area: spare gates {gates:.1f} um2, tie cells {ties:.1f} um2, together {gates + ties:.1f} um2")


def check_ties(clusters):
    used = []
    for number, cells in sorted(clusters.items()):
        members = {inst.getId() for inst in cells.values()}

        # Check each tie net
        for kind in TIES:
            if kind not in cells:
                continue
            net = cells[kind].findITerm("L_LO").getNet()
            # Let a fix that took every pin of a tie net remove that net
            if net is None:
                if in_use(cells):
                    log(f"spare_{number}_{kind} drives no net, its pins are in use")
                else:
                    fail(f"spare_{number}_{kind} drives no net")
                continue
            if net.getName() != f"spare_{number}_low_{kind[-1]}":
                fail(f"spare_{number}_{kind} drives {net.getName()}, expected spare_{number}_low_{kind[-1]}")
            pins = loads(net)
            if len(pins) > FANOUT:
                fail(f"{net.getName()} has {len(pins)} pins, more than {FANOUT}")
            others = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in pins
                      if iterm.getInst().getId() not in members]
            others += [bterm.getName() for bterm in net.getBTerms()]
            if others:
                fail(f"{net.getName()} also loads {', '.join(others[:4])}")
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                fail(f"{net.getName()} has {len(drivers)} drivers")

        # Check the spare gates
        busy = {inst.getId() for inst in in_use(cells)}
        used += [inst for inst in cells.values() if inst.getId() in busy]
        for kind, inst in cells.items():
            if kind in TIES:
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is None:
                    fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is unconnected")
            if inst.getId() in busy:
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isOutputSignal() and net is not None and (loads(net) or net.getBTermCount()):
                    fail(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName()}")
    log(f"ties: {sum(len(loads(net)) for cells in clusters.values() for _, net in tie_nets(cells).values())} "
        f"pins on {sum(len(tie_nets(cells)) for cells in clusters.values())} tie nets")
    total = sum(len(cells) - len(TIES) for cells in clusters.values())
    log(f"in use: {len(used)} of {total} spare gates" + (f" ({', '.join(inst.getName() for inst in used)})" if used else ""))
    return used


def check_flops(clusters, used):
    busy, held = {inst.getId() for inst in used}, 0
    for number, cells in sorted(clusters.items()):
        flop = cells.get("flop")
        if flop is None:
            continue
        q = flop.findITerm("Q").getNet()
        reached = chain_pins(q) if q is not None else []
        if reached:
            fail(f"{flop.getName()} Q reaches the scan chains at {', '.join(reached[:4])}")
        if flop.getId() in busy:
            nets = {pin: flop.findITerm(pin).getNet() for pin in ("D", "CLK", "RESET_B")}
            log(f"{flop.getName()} in use: " + ", ".join(
                f"{pin} on {net.getName() if net is not None else 'no net'}" for pin, net in nets.items()))
            continue

        # Check an unused flop's ties
        own = tie_nets(cells)
        for pin in ("D", "CLK", "RESET_B"):
            net = flop.findITerm(pin).getNet()
            if net is None or net.getId() not in own:
                fail(f"{flop.getName()}/{pin} is not tied low")
            elif net.getSigType() == "CLOCK":
                fail(f"{flop.getName()}/{pin} is on {net.getName()}, a clock net")
            elif any(SCAN_FLOP.match(iterm.getInst().getMaster().getName()) for iterm in net.getITerms()):
                fail(f"{flop.getName()}/{pin} shares {net.getName()} with a scan flop")
        held += 1
    log(f"flops: {held} held in reset with D, CLK and RESET_B tied low, "
        f"{sum(1 for inst in used if inst.getName().endswith('_flop'))} in use")


def check_spacing(block, clusters, units):
    centres, worst_span = {}, (0.0, None)
    for number, cells in sorted(clusters.items()):
        points = [centre(inst) for inst in cells.values()]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        # Measure each cluster's outline
        boxes = [inst.getBBox() for inst in cells.values()]
        width = (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)) / units
        height = (max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / units
        if max(width, height) > SQUARE_UM:
            fail(f"cluster {number} spans {width:.1f} x {height:.1f} um, beyond a {SQUARE_UM:.0f} um square")
        worst_span = max(worst_span, (max(width, height), number), key=lambda item: item[0])
    if not centres:
        return
    log(f"widest cluster: {worst_span[0]:.1f} um (cluster {worst_span[1]}, limit {SQUARE_UM:.0f} um)")

    # Bucket the centres by the reach, so that a cell looks at nine buckets
    reach = REACH_UM * units
    buckets = {}
    for number, (x, y) in centres.items():
        buckets.setdefault((int(x // reach), int(y // reach)), []).append(number)

    # Measure every cell to its nearest cluster
    count, unplaced, far, worst = 0, 0, [], (0.0, None, None)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or OTHER.match(master.getName()) or inst.getName().startswith("spare_"):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        count += 1
        x, y = centre(inst)
        column, row = int(x // reach), int(y // reach)
        near = [number for dx in (-1, 0, 1) for dy in (-1, 0, 1) for number in buckets.get((column + dx, row + dy), [])]
        distance, number = min(((math.hypot(centres[number][0] - x, centres[number][1] - y), number)
                                for number in near), default=(math.inf, None))
        if distance > reach:
            distance, number = min((math.hypot(cx - x, cy - y), number) for number, (cx, cy) in centres.items())
            far.append((distance / units, inst, number))
        if distance / units > worst[0]:
            worst = (distance / units, inst, number)
    if unplaced:
        fail(f"{unplaced} cells are not placed, so their distance to a cluster is unknown")
    if not count:
        fail("the database holds no placed standard cell to measure")
        return
    log(f"spacing: {count} cells, worst {worst[1].getName()} ({worst[1].getMaster().getName()}) "
        f"{worst[0]:.1f} um from cluster {worst[2]} (limit {REACH_UM:.0f} um)")
    far.sort(key=lambda item: -item[0])
    for distance, inst, number in far[:SHOWN]:
        x, y = centre(inst)
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) at ({x / units:.1f}, {y / units:.1f}) um "
             f"is {distance:.1f} um from the nearest cluster centre (cluster {number})")
    if far:
        fail(f"{len(far)} cells lie beyond {REACH_UM:.0f} um of every cluster centre")


def check_status(clusters):
    # Accept FIRM and LOCKED, which OpenDB keeps for DEF's FIXED
    loose, touchable = [], []
    for cells in clusters.values():
        for kind, inst in cells.items():
            if not inst.isFixed():
                loose.append(f"{inst.getName()} ({inst.getPlacementStatus()})")
            if kind != "flop" and not inst.isDoNotTouch():
                touchable.append(inst.getName())
    if loose:
        fail(f"spares not fixed: {len(loose)} ({', '.join(loose[:SHOWN])})")
    if touchable:
        fail(f"spares without dont_touch: {len(touchable)} ({', '.join(touchable[:SHOWN])})")
    log(f"status: {len(loose)} spares not fixed, {len(touchable)} gates and ties without dont_touch "
        f"(flops are left without it)")


def place(inst, units):
    x, y = inst.getLocation()
    return f"({x / units:.2f}, {y / units:.2f}) um {inst.getOrient()}"


def check_start(clusters, start_path, units, late_path=None):
    start, strays = spare_clusters(read_block(start_path))
    # Clusters that a late ECO stage added are held to that stage's database
    late = {}
    if late_path:
        added, late_strays = spare_clusters(read_block(late_path))
        strays += late_strays
        late = {number: cells for number, cells in added.items() if number not in start}
        if not late:
            fail(f"{late_path} adds no spare cluster to the start database")
        log(f"late: {sum(len(cells) for cells in late.values())} spares in {len(late)} clusters "
            f"({', '.join(str(number) for number in sorted(late))}) added by {late_path}")
        start = {**start, **late}
    for inst in strays:
        fail(f"{inst.getName()} in the start database is a spare_* instance of no cluster kind")
    for inst in (inst for cells in start.values() for inst in in_use(cells)):
        fail(f"{inst.getName()} is already in use in the start database")
    moved = 0
    for number in sorted(set(start) | set(clusters)):
        before, after = start.get(number, {}), clusters.get(number, {})
        if before and not after:
            fail(f"cluster {number} missing, all {len(before)} of its cells are in the start database")
            continue
        if after and not before:
            fail(f"cluster {number} was added after the start database")
            continue
        for kind in sorted(set(before) | set(after)):
            name = f"spare_{number}_{kind}"
            if kind not in after:
                fail(f"{name} was removed after the start database")
            elif kind not in before:
                fail(f"{name} was added after the start database")
            else:
                old, new = before[kind], after[kind]
                if old.getMaster().getName() != new.getMaster().getName():
                    fail(f"{name} changed from {old.getMaster().getName()} to {new.getMaster().getName()}")
                if old.getLocation() != new.getLocation() or old.getOrient() != new.getOrient():
                    moved += 1
                    fail(f"{name} moved from {place(old, units)} to {place(new, units)}")
    log(f"start: {sum(len(cells) for cells in start.values())} spares in {len(start)} clusters, {moved} moved")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--start", help="the database that the spare stage wrote")
    parser.add_argument("--late", help="the database of a later stage that added clusters")
    args = parser.parse_args()
    if args.late and not args.start:
        log("FAIL --late needs --start")
        sys.exit(1)

    block = read_block(args.database)
    units = block.getDbUnitsPerMicron()
    clusters, strays = spare_clusters(block)

    check_mix(clusters, strays, units)
    used = check_ties(clusters)
    check_flops(clusters, used)
    check_spacing(block, clusters, units)
    check_status(clusters)
    if args.start:
        check_start(clusters, args.start, units, args.late)

    if faults:
        log(f"FAIL {len(faults)} {'miss' if len(faults) == 1 else 'misses'}")
        sys.exit(1)
    log("PASS")


main()
