# Cell count and area by unit

import argparse
import collections
import csv
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LIBERTY = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
LIBERTY += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib") for macro in MACROS]

# Units by instance path, first match wins
UNITS = [
    ("register files", "array rows", r"u_register_file\d\.g_row\[\d+\]\.stored"),
    ("register files", "row clock gates", r"u_register_file\d\.g_row\[\d+\]\.u_clock_gate"),
    ("register files", "port registers, read multiplexers, bypass", r"u_register_file\d\."),
    ("memory ports", "cache data ports", r"u_(icache|dcache)_port_data\d\."),
    ("memory ports", "cache tag ports", r"u_(icache|dcache)_port_tag\d\."),
    ("memory ports", "scheduler ports", r"u_slice_\w+_port\."),
    ("differences and copies", "difference registers", r"g_engine\[\d+\]\.u_engine\.difference\["),
    ("differences and copies", "write deltas and differences in flight",
     r"g_engine\[\d+\]\.u_engine\.(event_delta|first_difference|second_difference|arrived_)"),
    ("differences and copies", "captured copies", r"g_engine\[\d+\]\.u_engine\.copy_value"),
    ("engines", "MISR and signature", r"g_engine\[\d+\]\.u_engine\.(misr|slice_signature)"),
    ("engines", "complement flags", r"g_engine\[\d+\]\.u_engine\.flags_"),
    ("engines", "sequencing, addresses, grant pairs, results", r"g_engine\[\d+\]\.u_engine\."),
    ("instruction cache", "LRU bits", r"u_instruction_cache\.u_pipeline\.lru"),
    ("instruction cache", "refill buffer", r"u_instruction_cache\.u_pipeline\.refill_buffer"),
    ("instruction cache", "lookup pipeline, tag compare, control", r"u_instruction_cache\."),
    ("data cache", "LRU bits", r"u_data_cache\.u_pipeline\.lru"),
    ("data cache", "refill buffer", r"u_data_cache\.u_pipeline\.refill_buffer"),
    ("data cache", "lookup pipeline, tag compare, store, control", r"u_data_cache\."),
    ("test scheduler", "", r"u_test_scheduler\."),
    ("configuration ring", "", r"u_config_ring\."),
    ("AHB master", "", r"u_ahb_master\."),
    ("clock control", "", r"u_clock_control\."),
]

# Cells that the back end adds, by name
BACK_END = [
    ("clock trees", r"(clkbuf_|delaybuf_|clk_group\d_delay_|ring_shift_delay_)"),
    ("hold buffers", r"hold\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("repair and ECO buffers", r"((place|fanout|wire|rebuffer|max_cap|split)\d+|eco_drive_\d+)$"),
    ("scan lockup latches and pin buffers", r"scan_(lockup|in_buffer|out_buffer)_"),
]

ORDER = ["register files", "memory ports", "differences and copies", "engines", "instruction cache",
         "data cache", "test scheduler", "configuration ring", "AHB master", "clock control", "tie cells",
         "back end"]
ANONYMOUS = re.compile(r"_\d+_$")


def log(text):
    print(f"size_by_unit: {text}", flush=True)


def fail(text):
    sys.exit(f"size_by_unit: FAIL: {text}")


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        with open(path) as stream:
            for line in stream:
                line = line.split("/*")[0].strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is None:
                    cell = {"area": 0.0, "pins": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                    elif re.match(r"area\s*:", line) and pin is None:
                        cell["area"] = float(line.split(":")[1].strip(" ;"))
                    elif re.match(r"(ff|latch)\s*\(", line):
                        cell["sequential"] = True
                    elif pin is not None and re.match(r"direction\s*:", line) and depth == pin_depth + 1:
                        cell["pins"][pin] = line.split(":")[1].strip(" ;\"")
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def read_rtl_drivers(folder, top):
    # Map each top-level signal to the instance whose output drives it
    def strip(text):
        return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)

    directions = {}
    for name in os.listdir(folder):
        if name.endswith(".sv"):
            module = name[:-3]
            ports = {}
            for line in strip(open(os.path.join(folder, name)).read()).splitlines():
                match = re.match(r"\s*(input|output|inout)\b(.*?)(\w+)\s*,?\s*$", line)
                if match:
                    ports[match.group(3)] = match.group(1)
            directions[module] = ports
    text = strip(open(os.path.join(folder, f"{top}.sv")).read())
    drivers = collections.defaultdict(set)
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\([^;]*?\)\s*)?\b(u_\w+)\s*\((.*?)\)\s*;", re.S)
    for match in pattern.finditer(text):
        module, instance, body = match.groups()
        if module not in directions:
            continue
        path = "g_engine[*].u_engine" if instance == "u_engine" else instance
        for port, signal in re.findall(r"\.(\w+)\s*\(\s*([A-Za-z_]\w*)", body):
            if directions[module].get(port) == "output":
                drivers[signal].add(path)
    return drivers


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    start = re.search(rf"\bmodule\s+{top}\b", text)
    if not start:
        fail(f"{path} has no module {top}")
    tokens = TOKEN.findall(text[start.end():text.index("endmodule", start.end())])
    widths, ports, instances, aliases = {}, {}, [], []
    position = tokens.index(";") + 1

    def name_at(index):
        return tokens[index].lstrip("\\")

    def reference(index):
        # One net reference, expanded to bits
        if tokens[index] == "{":
            bits, index = [], index + 1
            while tokens[index] != "}":
                part, index = reference(index)
                bits += part
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if "'" in tokens[index]:
            width = int(tokens[index].split("'")[0])
            return [None] * width, index + 1
        name = name_at(index)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                step = 1 if low >= high else -1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
            return [f"{name}[{high}]"], index + 3
        if name in widths:
            high, low = widths[name]
            step = 1 if low >= high else -1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            span = None
            if declaration and declaration[0] == "[":
                span = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for item in declaration:
                if item != ",":
                    if span:
                        widths[item.lstrip("\\")] = span
                    if word != "wire":
                        ports[item.lstrip("\\")] = word
            position = end + 1
        elif word == "assign":
            left, position = reference(position + 1)
            right, position = reference(position + 1)
            aliases += [(a, b) for a, b in zip(left, right) if a and b]
            position += 1
        else:
            cell, name = word, name_at(position + 1)
            position += 3
            pins = {}
            while tokens[position] != ")":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    bits, position = [], position + 4
                else:
                    bits, position = reference(position + 3)
                    position += 1
                pins[pin] = bits
                if tokens[position] == ",":
                    position += 1
            instances.append((cell, name, pins))
            position += 2
    return ports, widths, instances, aliases


def classify(path, cells, drivers, top):
    ports, widths, instances, aliases = read_netlist(path, top)
    log(f"{path}: {len(instances)} instances, {len(aliases)} assigned bits")

    # Join assigned nets
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    # Check cells and name each instance's unit
    unit_rules = [(group, part, re.compile(pattern)) for group, part, pattern in UNITS]
    back_rules = [(part, re.compile(pattern)) for part, pattern in BACK_END]
    unit, fill, macros, floating = {}, 0, [], []
    for cell, name, pins in instances:
        if cell not in cells:
            fail(f"unknown cell {cell} ({name})")
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            fill += 1
            continue
        if cell in MACROS:
            macros.append(name)
            continue
        if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            unit[name] = ("tie cells", "", None)
            floating.append(name)
            continue
        if cell == "sg13g2_antennanp":
            unit[name] = ("back end", "antenna diodes", None)
            continue
        part = next((part for part, rule in back_rules if rule.match(name)), None)
        if part:
            unit[name] = ("back end", part, None)
            floating.append(name)
            continue
        if ANONYMOUS.match(name):
            floating.append(name)
            continue
        if "." not in name:
            signal = re.split(r"[\[$]", name)[0]
            owners = drivers.get(signal, set())
            if len(owners) != 1:
                fail(f"instance {name} maps to no unit (top-level signal {signal} has {len(owners)} drivers in the RTL)")
            name_path = f"{next(iter(owners))}.{name}"
        else:
            name_path = name
        match = next(((group, part) for group, part, rule in unit_rules if rule.match(name_path)), None)
        if not match:
            fail(f"instance {name} maps to no unit")
        unit[name] = (match[0], match[1], name_path)

    # Map macros to their memory ports, and output ports to their drivers
    for name in macros:
        wrapper = name.split(".")[0]
        port = re.sub(r"u_(icache|dcache)_(data|tag)(\d)", r"u_\1_port_\2\3", wrapper)
        port = re.sub(r"u_slice_(\w+)$", r"u_slice_\1_port", port)
        group = next(((group, part) for group, part, rule in unit_rules if rule.match(port + ".")), None)
        if not group:
            fail(f"macro {name} maps to no memory port")
        unit[name] = (group[0], group[1], name)
    port_units = {}
    for port, direction in ports.items():
        owners = drivers.get(port, set())
        if direction == "output" and len(owners) == 1:
            owner = next(iter(owners))
            group = next(((group, part) for group, part, rule in unit_rules if rule.match(f"{owner}.{port}")), None)
            if group:
                port_units[port] = group

    # Connect drivers and sinks
    driver_of, sinks_of = {}, collections.defaultdict(list)
    for cell, name, pins in instances:
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        for pin, bits in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                fail(f"unknown pin {pin} of {cell} ({name})")
            for bit in bits:
                if bit is None:
                    continue
                net = root(bit)
                if direction == "output":
                    driver_of.setdefault(net, []).append(name)
                else:
                    sinks_of[net].append(name)
    outputs_of = collections.defaultdict(list)
    for net, names in driver_of.items():
        for name in names:
            outputs_of[name].append(net)
    for port, group in port_units.items():
        for bit in ([f"{port}[{index}]" for index in range(min(widths[port]), max(widths[port]) + 1)] if port in widths else [port]):
            sinks_of[root(bit)].append(f"port:{port}")
            unit[f"port:{port}"] = (group[0], group[1], port)

    # Give each floating cell the unit of its nearest sinks, else of its nearest drivers
    label = {name: (unit[name][0], unit[name][1]) for name in unit if unit[name][2] is not None}
    rank = {group: index for index, group in enumerate(ORDER)}

    def spread(neighbours):
        pending = [name for name in floating if name not in label]
        rounds = 0
        while pending:
            votes = {}
            for name in pending:
                tally = collections.Counter(label[other] for other in neighbours(name) if other in label)
                if tally:
                    best = max(tally.items(), key=lambda item: (item[1], -rank[item[0][0]], item[0][1]))
                    votes[name] = best[0]
            if not votes:
                break
            label.update(votes)
            pending = [name for name in pending if name not in votes]
            rounds += 1
        return rounds

    def loads(name):
        return [other for net in outputs_of[name] for other in sinks_of[net]]

    rounds = spread(loads)
    drivers_of = collections.defaultdict(list)
    for net, names in sinks_of.items():
        for name in names:
            drivers_of[name] += driver_of.get(net, [])
    spread(lambda name: drivers_of[name])
    unmapped = [name for name in floating if name not in label and unit.get(name, (None,))[0] not in ("tie cells", "back end")]
    if unmapped:
        fail(f"instance {unmapped[0]} maps to no unit ({len(unmapped)} such cells)")
    anonymous = sum(1 for name in floating if ANONYMOUS.match(name))
    log(f"{path}: {anonymous} cells with synthesis names placed by connectivity in {rounds} rounds, {fill} fill cells left out")

    # Sum by unit and part
    rows = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for cell, name, pins in instances:
        if cell.startswith(("sg13g2_fill", "sg13g2_decap")) or cell in MACROS:
            continue
        group, part = unit[name][:2] if name in unit and unit[name][0] in ("tie cells", "back end") else label[name]
        row = rows[(group, part)]
        row[0] += 1
        row[1] += cells[cell]["sequential"]
        row[2] += cell.startswith("sg13g2_buf_") and group != "back end"
        row[3] += cells[cell]["area"]
    macro_area = sum(cells[cell]["area"] for cell, name, pins in instances if cell in MACROS)
    return rows, len(macros), macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", action="append", help="Liberty files; default the kit's typical views")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="barometer")
    parser.add_argument("--csv", help="write every row to this file")
    args = parser.parse_args()

    cells = read_liberty(args.liberty or LIBERTY)
    log(f"{len(cells)} cells in {len(args.liberty or LIBERTY)} Liberty files")
    drivers = read_rtl_drivers(args.rtl, args.top)
    log(f"{len(drivers)} top-level signals driven by unit outputs in {args.rtl}")

    table = []
    for path in args.netlists:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        rows, macro_count, macro_area = classify(path, cells, drivers, args.top)
        print(f"\n{path}")
        print(f"{'unit':<24} {'part':<48} {'cells':>7} {'flops':>6} {'buffers':>7} {'area um2':>10}")
        total = [0, 0, 0, 0.0]
        for group in ORDER:
            parts = sorted(part for key_group, part in rows if key_group == group)
            sums = [0, 0, 0, 0.0]
            for part in parts:
                row = rows[(group, part)]
                sums = [a + b for a, b in zip(sums, row)]
                if part:
                    print(f"{'':<24} {part:<48} {row[0]:>7} {row[1]:>6} {row[2]:>7} {row[3]:>10.0f}")
                table.append([path, group, part, *row[:3], f"{row[3]:.1f}"])
            if parts:
                print(f"{group:<24} {'all':<48} {sums[0]:>7} {sums[1]:>6} {sums[2]:>7} {sums[3]:>10.0f}")
                total = [a + b for a, b in zip(total, sums)]
        print(f"{'standard cells':<24} {'':<48} {total[0]:>7} {total[1]:>6} {total[2]:>7} {total[3]:>10.0f}")
        print(f"{'macros':<24} {'':<48} {macro_count:>7} {'':>6} {'':>7} {macro_area:>10.0f}")
        table.append([path, "macros", "", macro_count, 0, 0, f"{macro_area:.1f}"])
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["netlist", "unit", "part", "cells", "flops", "buffers", "area_um2"])
            writer.writerows(table)
        log(f"wrote {args.csv}")
    log("PASS")


main()
