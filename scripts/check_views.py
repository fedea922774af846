# Timing views against flat timing

import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile
import threading
from concurrent.futures import ThreadPoolExecutor

# Largest difference between a view and flat timing, in ns (integration notes, Hand-off views)
TOLERANCE_NS = 0.005

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
# The standard cells' Liberty that the flow and the sign-off command read
CELL_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lib")
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Port groups compared
GROUPS = [
    ("core", re.compile(r"core_")),
    ("ahb", re.compile(r"ahb_")),
    ("ring", re.compile(r"ring_(in|sel|out)$")),
    ("scan", re.compile(r"scan_(in|out|phase)")),
]

# Flat timing of every port against every clock
# The views are written without derates and without the ports' driving
# cells, so both are left out here too. A setup or hold figure is the data
# delay from the pin against the capture clock's latency and the register's
# own check, as write_timing_model takes it, and a clock-to-output figure is
# the arrival at the pin after the launching edge.
SESSION = """
foreach file {{{libraries}}} {{ read_liberty $file }}
read_verilog {netlist}
link_design barometer
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {{args}} {{}}
read_sdc {sdc}
rename set_driving_cell {{}}
rename set_driving_cell_kept set_driving_cell
read_spef {spef}
unset_timing_derate

foreach port [get_ports *] {{
  set name [get_full_name $port]
  if {{[sta::is_clock_src [sta::get_port_pin $port]]}} continue
  if {{[get_property $port direction] eq "input"}} {{
    foreach edge {{rise fall}} {{
      foreach side {{max min}} check {{SETUP HOLD}} sign {{1 -1}} {{
        foreach end [find_timing_paths -${{edge}}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {{
          if {{![$end is_check] && ![$end is_gated_clock]}} continue
          set path [$end path]
          set delay [expr {{[$path arrival] - [[$path start_path] arrival]}}]
          set margin [expr {{$sign * ($delay - [$end target_clk_delay]) + [$end margin]}}]
          puts [format "%s %s %s %s %.5f" $check $name [get_name [$end target_clk]] $edge [expr {{$margin * 1e9}}]]
        }}
      }}
    }}
  }} else {{
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {{rise fall}} {{
      foreach side {{max min}} {{
        set paths [$vertex path_iterator $edge $side]
        while {{[$paths has_next]}} {{
          set path [$paths next]
          if {{![regexp {{^\\d+ \\S+ [v^](?:max|min) (\\S+) ([v^]) }} [$path tag] -> clock mark]}} continue
          set clock_edge [expr {{$mark eq "^" ? "rise" : "fall"}}]
          set delay [expr {{[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}}]
          puts [format "OUTPUT %s %s %s %s %s %.5f" $name $clock $clock_edge $edge $side [expr {{$delay * 1e9}}]]
        }}
        $paths finish
      }}
    }}
  }}
}}
puts "FLAT DONE"
"""

SDC_CLOCK = re.compile(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$")
SDC_GENERATED = re.compile(r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\]")
SDC_LOAD = re.compile(r"set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$")
FLAT_CHECK = re.compile(r"(SETUP|HOLD) (\S+) (\S+) (rise|fall) (-?[0-9.]+)$")
FLAT_OUTPUT = re.compile(r"OUTPUT (\S+) (\S+) (rise|fall) (rise|fall) (max|min) (-?[0-9.]+)$")


PRINTING = threading.Lock()


def log(text):
    with PRINTING:
        print(f"check_views: {text}", flush=True)


def fail(text):
    sys.exit(f"check_views: FAIL {text}")


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def read_liberty(path):
    # Nested groups as (name, arguments, attributes, children)
    if not os.path.exists(path):
        fail(f"{path} is missing")
    root = ("", "", {}, [])
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            opened = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            simple = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;?', text)
            complex_ = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', text)
            if opened:
                group = (opened.group(1), opened.group(2), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            elif text == "}":
                if len(stack) == 1:
                    fail(f"{path}:{number}: unmatched brace")
                stack.pop()
            elif simple:
                stack[-1][2][simple.group(1)] = simple.group(2).strip('"')
            elif complex_:
                stack[-1][2][complex_.group(1)] = complex_.group(2)
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.strip().strip('"').replace('"', "").split(",")]


def view_arcs(path):
    # {(port, related pin, kind, edge): [value, or (pin capacitance, index, values)]}
    root = read_liberty(path)
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != "barometer":
        fail(f"{path}: no single cell barometer")
    arcs = {}

    def pins(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from pins(child)

    for pin in pins(cells[0]):
        capacitance = float(pin[2].get("capacitance", 0.0))
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type")
            related = timing[2].get("related_pin")
            for table in timing[3]:
                if kind in ("setup_rising", "hold_rising") and table[0] in ("rise_constraint", "fall_constraint"):
                    edge = table[0].split("_")[0]
                    check = kind.split("_")[0]
                    arcs.setdefault((pin[1], related, check, edge), []).append(numbers(table[2]["values"])[0])
                elif kind == "rising_edge" and table[0] in ("cell_rise", "cell_fall"):
                    edge = table[0].split("_")[1]
                    index = numbers(table[2]["index_1"]) if "index_1" in table[2] else [0.0]
                    arcs.setdefault((pin[1], related, "output", edge), []).append(
                        (capacitance, index, numbers(table[2]["values"])))
    return arcs


def lookup(table, load):
    # Read the table at the load plus the pin's own capacitance
    # The table is indexed by the whole load on the block's driver, and a
    # timer adds the output pin's capacitance to the net that it drives.
    capacitance, index, values = table
    load += capacitance
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, load) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


def flat_timing(views, mode, corner, timeout):
    cells, srams = CORNERS[corner]
    libraries = [os.path.join(CELL_LIBERTY, f"sg13g2_stdcell_{cells}.lib")]
    libraries += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_{srams}.lib") for macro in MACROS]
    netlist = os.path.join(views, "barometer.v")
    sdc = os.path.join(views, f"barometer_{mode}.sdc")
    spef = os.path.join(views, f"barometer_{corner}.spef")
    for path in libraries + [netlist, sdc, spef]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    script = SESSION.format(libraries=" ".join(libraries), netlist=netlist, sdc=sdc, spef=spef)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    log(f"timing {mode} mode at the {corner} corner flat")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the flat {mode} {corner} session ran past {timeout} s")
    finally:
        os.unlink(handle.name)
    lines = result.stdout.splitlines()
    if result.returncode or "FLAT DONE" not in lines:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"the flat {mode} {corner} session failed")
    checks, outputs = {}, {}
    for line in lines:
        if match := FLAT_CHECK.match(line):
            check, port, clock, edge, value = match.groups()
            checks.setdefault((port, clock, check.lower(), edge), float(value))
        elif match := FLAT_OUTPUT.match(line):
            port, clock, clock_edge, edge, side, value = match.groups()
            key = (port, clock, clock_edge, edge, side)
            pick = max if side == "max" else min
            outputs[key] = pick(outputs.get(key, float(value)), float(value))
        elif line not in ("FLAT DONE", ""):
            fail(f"flat {mode} {corner}: unparsed line: {line}")
    return checks, outputs


def read_sdc(path):
    # Source port of each clock and the load on each output
    sources, loads = {}, {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if match := SDC_CLOCK.match(line):
                sources[match.group(1)] = match.group(2)
            elif match := SDC_GENERATED.match(line):
                sources[match.group(1)] = match.group(2)
            elif match := SDC_LOAD.match(line):
                loads[match.group(2)] = float(match.group(1))
    if not sources:
        fail(f"{path} defines no clock")
    return sources, loads


def compare(view, mode, corner, flat, sdc):
    checks, outputs = flat
    sources, loads = sdc
    arcs = view_arcs(view)
    rows = {}
    misses = []

    # Gather flat figures by port, clock port, kind and edge
    expected, earliest = {}, {}
    for (port, clock, kind, edge), value in checks.items():
        if group_of(port) and clock in sources:
            expected.setdefault((port, sources[clock], kind, edge), []).append(value)
    for (port, clock, clock_edge, edge, side), value in outputs.items():
        if group_of(port) and clock in sources and clock_edge == "rise":
            found = expected if side == "max" else earliest
            found.setdefault((port, sources[clock], "output", edge), []).append(value)

    # Match each against the view
    spread = (0.0, "")
    for key in sorted(set(expected) | {key for key in arcs if group_of(key[0])}):
        port, related, kind, edge = key
        flat_values = sorted(expected.get(key, []))
        if kind == "output":
            if port not in loads:
                misses.append(f"{port}: no load in the SDC")
                continue
            view_values = sorted(lookup(table, loads[port]) for table in arcs.get(key, []))
            if view_values and key in earliest:
                spread = max(spread, (view_values[-1] - min(earliest[key]), port))
        else:
            view_values = sorted(arcs.get(key, []))
        if len(flat_values) != len(view_values):
            misses.append(f"{port} {kind} {edge} against {related}: {len(view_values)} arcs in the view, "
                          f"{len(flat_values)} clocks in flat timing")
            continue
        for view_value, flat_value in zip(view_values, flat_values):
            difference = view_value - flat_value
            row = rows.setdefault((group_of(port), kind), [0, difference, port])
            row[0] += 1
            if abs(difference) > abs(row[1]):
                row[1], row[2] = difference, port
            if abs(difference) > TOLERANCE_NS:
                misses.append(f"{port} {kind} {edge} against {related}: view {view_value:.3f} ns, "
                              f"flat {flat_value:.3f} ns, difference {difference:+.3f} ns")
    if not rows:
        misses.append("no arc compared")
    for (group, kind), (count, difference, port) in sorted(rows.items()):
        log(f"{mode:5} {corner:4} {group:4} {kind:6} {count:4} arcs  worst {difference:+.4f} ns at {port}")

    # Show how far the earliest output lies before the view's single table
    log(f"{mode:5} {corner:4} note: the earliest flat output comes up to {spread[0]:.3f} ns before the view's arc "
        f"({spread[1]}), which the view does not hold")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder written by make views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--view", help="Liberty file judged in place of the folder's, with one mode and corner")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.view and len(args.modes) * len(args.corners) != 1:
        fail("--view needs exactly one mode and one corner")

    cases = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        flats = dict(zip(cases, pool.map(lambda case: flat_timing(args.views, *case, args.timeout), cases)))

    failed = 0
    for mode, corner in cases:
        view = args.view or os.path.join(args.views, f"barometer_{mode}_{corner}.lib")
        log(f"comparing {view} with flat timing")
        misses = compare(view, mode, corner, flats[(mode, corner)], read_sdc(os.path.join(args.views, f"barometer_{mode}.sdc")))
        for miss in misses:
            log(f"FAIL {mode} {corner}: {miss}")
        failed += len(misses)
    if failed:
        fail(f"{failed} {'arc' if failed == 1 else 'arcs'} beyond {TOLERANCE_NS * 1000:.0f} ps or missing")
    log(f"PASS every compared arc within {TOLERANCE_NS * 1000:.0f} ps")


if __name__ == "__main__":
    main()
