# Scope of a layout ECO
#
# usage: check_eco_scope.py BEFORE.def AFTER.def [--resized LIST]
# Compares two DEFs of one block and fails if a cell other than a fill cell
# moved, changed or went, if a net gained or lost a pin other than one of an
# added cell, or if the pins, supply wiring, rows or tracks changed. Lists the
# nets whose routes changed. A change list of the resize stage (instance,
# master before, master after, one a line) lets its cells take the new
# master and move; any other change of theirs fails. Its spare lines name
# the clusters that may be added, with the nets among their own cells.

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
FILL = re.compile(r"sg13g2_fill_\d+$")
SPARE = re.compile(r"spare_(\d+)_\w+$")


def log(text):
    print(f"check_eco_scope: {text}", flush=True)


def sections(path):
    """Components, signal nets, supply nets and the rest of a DEF, by name or section."""
    found = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}, "PINS": {}}
    section, text, other = None, [], []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None and words[0] in found:
            section = words[0]
            continue
        if section and words[:2] == ["END", section]:
            section = None
            continue
        if section is None:
            if words[0] not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "END"):
                other.append(line)
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            joined = " ".join(text)
            name = joined.split()[1]
            found[section][name] = joined
            text = []
    if text or section:
        log(f"FAIL {path} ends inside a section")
        sys.exit(1)
    return found, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--resized", help="change list of the resize stage")
    args = parser.parse_args()

    resized, clusters = {}, set()
    if args.resized:
        for line in open(args.resized):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "spare" and len(words) == 4:
                clusters.add(words[1])
                continue
            if len(words) != 3:
                log(f"FAIL {args.resized}: not instance, master, new master: {line.strip()}")
                sys.exit(1)
            resized[words[0]] = words[1:]
        if not resized and not clusters:
            log(f"FAIL {args.resized} lists no change")
            sys.exit(1)

    before, before_other = sections(args.before)
    after, after_other = sections(args.after)
    if not before["COMPONENTS"] or not after["NETS"]:
        log("FAIL a DEF without components or nets")
        sys.exit(1)
    failures = []

    # Cells
    masters = {}
    for side in (before, after):
        for name, text in side["COMPONENTS"].items():
            masters[name] = COMPONENT.match(text).group(2)
    fill = {name for name, master in masters.items() if FILL.match(master)}
    added = sorted(set(after["COMPONENTS"]) - set(before["COMPONENTS"]) - fill)
    removed = sorted(set(before["COMPONENTS"]) - set(after["COMPONENTS"]) - fill)
    changed = sorted(name for name in set(before["COMPONENTS"]) & set(after["COMPONENTS"])
                     if name not in fill and before["COMPONENTS"][name] != after["COMPONENTS"][name])
    before_masters = {name: COMPONENT.match(text).group(2) for name, text in before["COMPONENTS"].items()}
    after_masters = {name: COMPONENT.match(text).group(2) for name, text in after["COMPONENTS"].items()}
    for name, (old, new) in sorted(resized.items()):
        if before_masters.get(name) != old or after_masters.get(name) != new:
            failures.append(f"resized cell {name} is {before_masters.get(name)} before and "
                            f"{after_masters.get(name)} after, the list says {old} to {new}")
        else:
            log(f"resized {name} ({old} to {new})")
    changed = [name for name in changed if name not in resized]
    log(f"cells: {len(before['COMPONENTS'])} before, {len(after['COMPONENTS'])} after, "
        f"{len(added)} added, {len(removed)} removed, {len(changed)} moved or changed, fill aside")
    for name in added:
        log(f"added {name} ({masters[name]})")
        spare = SPARE.match(name)
        if spare and spare.group(1) not in clusters:
            failures.append(f"added spare cell {name} of a cluster that the list does not name")
    failures += [f"removed cell {name}" for name in removed] + [f"moved or changed cell {name}" for name in changed]

    # Nets
    # The detailed router repairs violations of its own that it finds on
    # reading a routed database, so routes of nets away from the added cells
    # can change too. Only their pins must stay.
    def pins(text):
        return {pin for pin in PIN.findall(text.split(" + ")[0]) if pin[0] not in added}

    joined = {name for name, text in after["NETS"].items() if any(f"( {cell} " in text for cell in added + list(resized))}
    supplies = {name for name, text in after["NETS"].items() if "+ USE POWER" in text or "+ USE GROUND" in text}
    nets = sorted(set(before["NETS"]) | set(after["NETS"]))
    differ = [name for name in nets if before["NETS"].get(name) != after["NETS"].get(name)]
    rewritten = []
    for name in differ:
        if name not in before["NETS"] and not pins(after["NETS"][name]) and name in joined:
            log(f"new net {name} of added cells")
        elif name not in before["NETS"] or name not in after["NETS"]:
            failures.append(f"net {name} is in one DEF only")
        elif pins(before["NETS"][name]) != pins(after["NETS"][name]):
            failures.append(f"net {name} has other pins")
        elif name in joined and name not in supplies:
            log(f"rerouted {name}, joined to an added or resized cell")
        elif name not in supplies:
            rewritten.append(name)
    log(f"nets: {len(before['NETS'])} before, {len(after['NETS'])} after, {len(differ)} differ, "
        f"{len(joined - supplies)} joined to added or resized cells, {len(rewritten)} others with changed routes")
    for name in rewritten:
        log(f"route changed: {name}")

    # Supplies, pins and the rest
    for section in ("SPECIALNETS", "PINS"):
        if before[section] != after[section]:
            failures.append(f"{section} differ")
    if before_other != after_other:
        failures.append("the die, rows, tracks, vias or blockages differ")

    for failure in failures[:20]:
        log(f"FAIL {failure}")
    if failures:
        log(f"FAIL {len(failures)} changes beyond the added cells, their nets, the fill and routes")
        sys.exit(1)
    log("PASS no cell moved but the resized ones, and no net gained or lost a pin other than those of the added cells")


main()
