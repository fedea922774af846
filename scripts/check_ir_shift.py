# Shift-mode static IR drop

import argparse
import csv
import os
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
# The standard cells' Liberty that the flow and the sign-off command read
CELL_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lib")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
# 2% at 1.25 times the peak, and static drop scales with current
LIMIT_PCT = 2.0 / 1.25

# Kit views by corner: cell Liberty, SRAM Liberty, supply
# The kit's fast SRAM view is characterized at -55 C, beside the cells' -40 C.
CORNERS = {
    "typ": ("typical", "typ_1p20V_25C", "typ_1p20V_25C", 1.2),
    "fast": ("fast", "fast_1p32V_m40C", "fast_1p32V_m55C", 1.32),
    "slow": ("slow", "slow_1p08V_125C", "slow_1p08V_125C", 1.08),
}

# Each scan flop and lockup latch output toggles on every shift edge of its
# group (an alternating pattern in every chain), scan_in toggles alike, and
# every other input holds still. OpenSTA carries these activities through the
# logic, and the clocks toggle at their own rates. The resulting average
# power of each instance is its current source.
SESSION = """
set_thread_count @THREADS@
foreach file {@LIBRARIES@} { read_liberty $file }
read_db @DATABASE@
# The flow's wire figures overwrite the layers' resistance in the database,
# so the grid is read with the technology LEF's own
set tech [ord::get_db_tech]
foreach {name ohms} {@RESISTANCES@} { [$tech findLayer $name] setResistance $ohms }
set ::clock_tree_built 1
read_sdc @SDC@
set_propagated_clock [all_clocks]
@PARASITICS@

set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports scan_in*] -activity 1.0 -duty 0.5 -clock [get_clocks shift_clk0]
set outputs {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"] { lappend outputs {*}[get_pins -quiet [get_full_name $inst]/Q*] }
foreach inst [get_cells -filter "ref_name == sg13g2_dllrq_1"] { lappend outputs [get_pins [get_full_name $inst]/Q] }
set_power_activity -pins $outputs -activity 1.0 -duty 0.5 -clock [get_clocks shift_clk0]
puts "SHIFT OUTPUTS [llength $outputs]"
report_power

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
foreach name {VDD VSS} voltage {@SUPPLY@ 0.0} {
  set net [$block findNet $name]
  set_pdnsim_net_voltage -net $name -voltage $voltage

  # Turn the block pins into plain wires
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }

  # Collect the net's TopMetal1 shapes
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} { lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  if {![llength $shapes]} { error "IR: $name has no TopMetal1 shapes" }

  # Feed the net at six points along the long edges
  # Two stripes can lie equally near a point, and the eastern one is taken,
  # as the sign-off configuration's taps are.
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ${name}_feed] }
  set pin [odb::dbBPin_create $port]
  foreach fraction {0.16667 0.5 0.83333} {
    foreach edge [list [$die yMin] [$die yMax]] {
      set x [expr {round([$die xMin] + $fraction * [$die dx])}]
      set best {}
      set best_distance 1e18
      foreach shape $shapes {
        lassign $shape left low right high
        set px [expr {min(max($x, $left), $right)}]
        set py [expr {min(max($edge, $low), $high)}]
        set distance [expr {abs($px - $x) + abs($py - $edge)}]
        if {$distance < $best_distance || ($distance == $best_distance && $left > [lindex $best 0])} {
          set best [list $left $low $right $high]
          set best_distance $distance
        }
      }
      lassign $best left low right high
      set size [expr {min($right - $left, $high - $low)}]
      set length [expr {10 * $units}]
      if {$right - $left < $high - $low} {
        set ylow [expr {min(max($edge - $length / 2, $low), $high - $length)}]
        set box [list $left $ylow $right [expr {$ylow + $length}]]
      } else {
        set xlow [expr {min(max($x - $length / 2, $left), $right - $length)}]
        set box [list $xlow $low [expr {$xlow + $length}] $high]
      }
      odb::dbBox_create $pin $layer {*}$box
      puts "TAPBOX $name [join [lmap value $box {format %.3f [expr {$value / double($units)}]}]]"
      puts "FEED $name [format %.1f [expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $units}]] [format %.1f [expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $units}]]"
    }
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $name -voltage_file @FOLDER@/$name.voltage.csv @CURRENTS@
}
puts "IR DONE"
"""


def log(text):
    print(f"check_ir_shift: {text}", flush=True)


def lef_resistances(path):
    # Each layer's RESISTANCE in the technology LEF: ohms a square for a
    # routing layer, ohms a cut for a cut layer; commented lines left out.
    # Only a LAYER statement at the start of a line opens a layer: the VIA
    # definitions name layers indented, and carry a resistance of their own.
    found, layer = {}, None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if len(words) >= 2 and line.startswith("LAYER "):
                layer = words[1]
            elif words and not line[0].isspace() and words[0] != "END":
                layer = None
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words and words[0] == "RESISTANCE":
                found[layer] = float(words[-2] if words[-1] == ";" else words[-1].rstrip(";"))
    for name in ("Metal1", "Via1", "Metal5", "TopVia2", "TopMetal2"):
        if name not in found:
            sys.exit(f"check_ir_shift: {path} gives no resistance for {name}")
    return found


def tap_currents(path, boxes):
    # Sum the current of every segment that leaves a tap's box on TopMetal1
    totals = [0.0] * len(boxes)

    def inside(box, x, y):
        return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3

    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader)
        for row in reader:
            if "TopMetal1" not in (row[0], row[3]):
                continue
            start = (float(row[1]), float(row[2]))
            end = (float(row[4]), float(row[5]))
            for index, box in enumerate(boxes):
                if (row[0] == "TopMetal1" and inside(box, *start)) != (row[3] == "TopMetal1" and inside(box, *end)):
                    totals[index] += abs(float(row[6]))
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="parasitics; without it they are extracted")
    parser.add_argument("--rules", help="OpenRCX rules for extraction")
    parser.add_argument("--out", required=True, help="folder for the voltage files and the log")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--corner", choices=sorted(CORNERS), default="typ", help="Liberty views and supply")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--currents", action="store_true", help="also give the current of each tap")
    args = parser.parse_args()

    corner, cell_view, sram_view, supply = CORNERS[args.corner]
    libraries = [os.path.join(CELL_LIBERTY, f"sg13g2_stdcell_{cell_view}.lib")]
    libraries += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_{sram_view}.lib") for macro in MACROS]
    for path in libraries + [args.database, args.sdc] + [path for path in (args.spef, args.rules) if path]:
        if not os.path.exists(path):
            sys.exit(f"check_ir_shift: {path} is missing")
    if args.spef:
        parasitics = f"read_spef {args.spef}"
    elif args.rules:
        parasitics = f"extract_parasitics -ext_model_file {args.rules}"
    else:
        sys.exit("check_ir_shift: give --spef or --rules")
    os.makedirs(args.out, exist_ok=True)
    resistances = lef_resistances(TECH_LEF)
    log("layer resistances from the technology LEF: " + ", ".join(f"{name} {value}" for name, value in resistances.items()))
    script = SESSION
    current_output = "-enable_em -em_outfile @FOLDER@/$name.current.csv" if args.currents else ""
    for key, value in (("LIBRARIES", " ".join(libraries)), ("DATABASE", args.database), ("SDC", args.sdc),
                       ("PARASITICS", parasitics), ("CURRENTS", current_output), ("SUPPLY", str(supply)),
                       ("FOLDER", args.out), ("THREADS", str(args.threads)),
                       ("RESISTANCES", " ".join(f"{name} {value}" for name, value in resistances.items()))):
        script = script.replace(f"@{key}@", value)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    log(f"analysing {args.database} in shift mode at the {corner} corner")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", handle.name], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"check_ir_shift: the session ran past {args.timeout} s")
    finally:
        os.unlink(handle.name)
    with open(os.path.join(args.out, "ir_shift.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode or "IR DONE" not in lines:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("check_ir_shift: the session failed")
    for line in lines:
        if line.startswith(("SHIFT OUTPUTS", "FEED", "Total ")) or "PSM-0" in line:
            log(line.strip())

    # Find the worst drop on each rail
    faults = []
    for net, voltage in (("VDD", supply), ("VSS", 0.0)):
        path = os.path.join(args.out, f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"check_ir_shift: analyze_power_grid wrote no {path}")
        with open(path) as stream:
            rows = [row for row in csv.DictReader(stream) if row.get("Instance")]
        if not rows:
            sys.exit(f"check_ir_shift: {path} holds no instance voltages")
        worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - voltage))
        drop = abs(float(worst["Voltage"]) - voltage)
        share = 100.0 * drop / supply
        log(f"{net}: worst drop {drop * 1e3:.2f} mV ({share:.3f}% of {supply} V, {1.25 * share:.3f}% at 1.25 times) "
            f"at {worst['Instance']} ({worst['X location']}, {worst['Y location']}), limit {LIMIT_PCT:.1f}%")
        if share > LIMIT_PCT:
            faults.append(net)

        # Report the current of each tap
        if args.currents:
            boxes = [tuple(map(float, line.split()[2:6])) for line in lines if line.startswith(f"TAPBOX {net} ")]
            currents = tap_currents(os.path.join(args.out, f"{net}.current.csv"), boxes)
            for box, current in zip(boxes, currents):
                log(f"{net}: tap at ({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f}) carries {current * 1e3:.2f} mA")
            log(f"{net}: taps carry {sum(currents) * 1e3:.2f} mA together")
    if faults:
        log(f"FAIL: {', '.join(faults)}")
        sys.exit(1)
    log("PASS")


main()
