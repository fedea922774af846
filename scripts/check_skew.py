# Clock skew check

import argparse
import os
import subprocess
import sys
import tempfile

LIMIT_NS = 0.6
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
# The standard cells' Liberty that the flow and the sign-off command read
CELL_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lib")
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Domains judged in each mode: name, the clocks in it
DOMAINS = {
    "func": [("core", ["clk"]), ("ring", ["ring_clk"])],
    "shift": [("group 0", ["shift_clk0"]), ("group 1", ["shift_clk1"]), ("group 2", ["shift_clk2"])],
}
JUDGED = {"core", "group 0", "group 1", "group 2"}

SESSION = """
set_thread_count 6
read_db {database}
foreach file {{{libraries}}} {{ read_liberty $file }}
set ::clock_tree_built 1
read_sdc {sdc}
{parasitics}
foreach clock [sta::all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
set found [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {{clock pins}} $found {{
  dict for {{pin corners}} $pins {{
    dict for {{corner seconds}} $corners {{ puts "ARRIVAL $clock [sta::get_full_name $pin] $seconds" }}
  }}
}}
puts "ARRIVALS DONE"
"""


def log(text):
    print(f"check_skew: {text}", flush=True)


def arrivals(args, mode, sdc, corner):
    cells, macros = CORNERS[corner]
    libraries = [os.path.join(CELL_LIBERTY, f"sg13g2_stdcell_{cells}.lib")]
    libraries += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_{macros}.lib") for macro in MACROS]
    for path in libraries + [args.database, sdc] + ([args.rc] if args.rc else []):
        if not os.path.exists(path):
            sys.exit(f"check_skew: {path} is missing")
    if args.spef:
        parasitics = f"read_spef {args.spef.replace('CORNER', corner)}"
    else:
        parasitics = f"source {args.rc}\nestimate_parasitics -placement" if args.rc else "estimate_parasitics -placement"
    script = SESSION.format(database=args.database, libraries=" ".join(libraries), sdc=sdc, parasitics=parasitics)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    log(f"timing {mode} mode at the {corner} corner")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", handle.name], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"check_skew: the {mode} {corner} session ran past {args.timeout} s")
    finally:
        os.unlink(handle.name)
    lines = result.stdout.splitlines()
    if result.returncode or "ARRIVALS DONE" not in lines:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"check_skew: the {mode} {corner} session failed")
    found = {}
    for line in lines:
        if line.startswith("ARRIVAL "):
            _, clock, pin, seconds = line.split()
            found.setdefault(clock, {})[pin] = float(seconds) * 1e9
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--rc", help="Tcl with set_layer_rc and set_wire_rc, for estimated parasitics")
    parser.add_argument("--spef", help="SPEF path with CORNER for the corner name")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    faults = []
    for mode, sdc in (("func", args.func_sdc), ("shift", args.shift_sdc)):
        for corner in args.corners.split(","):
            found = arrivals(args, mode, sdc, corner)
            for domain, clocks in DOMAINS[mode]:
                times = {pin: time for clock in clocks for pin, time in found.get(clock, {}).items()}
                if not times:
                    faults.append(f"{mode} {corner} {domain}: no register arrivals")
                    log(f"FAIL {mode} {corner} {domain}: no register arrivals")
                    continue
                early = min(times, key=times.get)
                late = max(times, key=times.get)
                spread = times[late] - times[early]
                judged = domain in JUDGED
                verdict = "" if not judged else (" FAIL" if spread > LIMIT_NS else " ok")
                log(f"{mode:5} {corner:4} {domain:8} {len(times):6} registers  latency {times[early]:.3f} to {times[late]:.3f} ns  "
                    f"skew {spread:.3f} ns{verdict}")
                if judged and spread > LIMIT_NS:
                    log(f"  earliest {early}, latest {late}")
                    faults.append(f"{mode} {corner} {domain}: {spread:.3f} ns")
    if faults:
        log(f"FAIL: skew over {LIMIT_NS} ns in {', '.join(faults)}")
        sys.exit(1)
    log(f"PASS: every domain and shift group within {LIMIT_NS} ns")


main()
