# Fit the flow's wire resistance and capacitance to the sign-off extraction
#
# usage: openroad -python -exit scripts/fit_rc.py ROUTED.odb CORNER=SPEF... --lengths DIR
#          --out RC.tcl [--report REPORT.txt] [--note TEXT]
# Fits the figures that the flow's two parasitics estimators apply, so that
# their estimates of each net come out as the sign-off extraction:
# - global route estimates: capacitance and resistance of a micron of
#   Metal2 to Metal5 and resistance of a via of Via1 to Via4 (set_layer_rc),
#   on the lengths and vias of the estimator's own global routes;
# - placement estimates: capacitance and resistance of a micron of Steiner
#   tree, for signal and clock nets apart (set_wire_rc).
# flow/rc_lengths.tcl writes those lengths (--lengths). The targets are each
# net's total capacitance (ground and coupling) and total resistance in the
# sign-off command's SPEF of each corner, whose C_UNIT carries the corner's
# scaling. The fit is least squares with no negative coefficient. The same
# fit on the detailed routes' own lengths, read from the database, goes to
# the report for the record. The result is Tcl for the flow.

import argparse
import os
import sys

import numpy
import odb
from openroad import Design, Tech

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def log(text):
    print(f"fit_rc: {text}", flush=True)


def fail(text):
    log(f"FAIL {text}")
    sys.exit(1)


def via_cuts(via):
    """Cut layer and number of cuts of a tech or block via."""
    layer, count = None, 0
    for box in via.getBoxes():
        tech_layer = box.getTechLayer()
        if tech_layer is not None and tech_layer.getType() == "CUT":
            layer = tech_layer.getName()
            count += 1
    return layer, count


def net_geometry(block):
    """Per net: metres of wire on each metal layer (um) and vias per cut layer (count, sum of 1/cuts)."""
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    cache = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(METALS, 0)
        vias = dict.fromkeys(CUTS, 0)
        conductance = dict.fromkeys(CUTS, 0.0)
        decoder.begin(wire)
        previous = None
        layer = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                previous = None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if previous is not None and layer in length:
                    length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
                key = (op, via.getName())
                if key not in cache:
                    cache[key] = via_cuts(via)
                cut, count = cache[key]
                if cut in vias and count:
                    vias[cut] += 1
                    conductance[cut] += 1.0 / count
                layer = decoder.getLayer().getName()
        nets[net.getName().replace("\\", "")] = {
            "length": [length[name] / dbu for name in METALS],
            "vias": [vias[name] for name in CUTS],
            "per_cut": [conductance[name] for name in CUTS],
            "clock": net.getSigType() == "CLOCK",
        }
    return nets


def read_spef(path):
    """Per net: total capacitance in pF and total resistance in ohm, with the file's units applied."""
    c_unit = r_unit = None
    names = {}
    nets = {}
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    r_units = {"OHM": 1.0, "KOHM": 1e3}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * units[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * r_units[unit]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = fields[1]
                name = names.get(name, name.replace("\\", ""))
                current = [float(fields[2]) * c_unit, 0.0]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * r_unit
            elif line.startswith("*") and current is None and section is None:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
    if c_unit is None or r_unit is None:
        fail(f"{path}: no C_UNIT or R_UNIT")
    if not nets:
        fail(f"{path}: no D_NET read")
    return nets


def nnls(matrix, target):
    """Least squares with no negative coefficient (active set: drop the most negative column, fit again)."""
    free = list(range(matrix.shape[1]))
    while True:
        coefficients, *_ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
        if coefficients.min() >= 0:
            result = numpy.zeros(matrix.shape[1])
            result[free] = coefficients
            return result
        del free[int(numpy.argmin(coefficients))]


def fit_report(label, model, target, unit, scale):
    """One line: totals and the spread of the largest tenth of nets."""
    error = numpy.sum(model) / numpy.sum(target) - 1
    big = target > numpy.percentile(target, 90)
    spread = numpy.percentile(numpy.abs(model[big] / target[big] - 1), [50, 90])
    return (f"  {label}: extracted {numpy.sum(target) * scale:.1f} {unit}, estimated {numpy.sum(model) * scale:.1f} {unit} "
            f"({100 * error:+.2f}%); largest tenth of nets: median error {100 * spread[0]:.1f}%, "
            f"90th percentile {100 * spread[1]:.1f}%")


def estimator_lengths(folder, geometry):
    """Per net: Steiner length (um), global route length on Metal2 to Metal5 (um) and vias on Via1 to Via4."""
    steiner = read_spef(os.path.join(folder, "steiner.spef"))
    layers = [read_spef(os.path.join(folder, f"global_{metal}.spef")) for metal in METALS[1:]]
    lengths = {}
    for name in geometry:
        if name not in steiner or any(name not in layer for layer in layers):
            continue
        # 1 fF a micron and 1 ohm a via
        lengths[name] = {
            "steiner": steiner[name][0] * 1e3,
            "global": [layer[name][0] * 1e3 for layer in layers],
            "vias": [round(layer[name][1]) for layer in layers],
        }
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("spefs", nargs="+", help="CORNER=SPEF")
    parser.add_argument("--lengths", required=True, help="folder of flow/rc_lengths.tcl's SPEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--note", default="", help="what the database is, for the output's header")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    geometry = net_geometry(block)
    log(f"{len(geometry)} routed signal and clock nets in {args.odb}")
    if len(geometry) < 1000:
        fail("too few routed nets to fit")
    estimates = estimator_lengths(args.lengths, geometry)
    if len(estimates) < 0.99 * len(geometry):
        fail(f"only {len(estimates)} of {len(geometry)} routed nets have estimator lengths in {args.lengths}")

    lines = []
    report = []
    for item in args.spefs:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"argument {item} is not CORNER=SPEF")
        extracted = read_spef(path)
        names = [name for name in estimates if name in extracted and sum(geometry[name]["length"]) > 0]
        missing = [name for name in geometry if name not in extracted]
        if len(missing) > 0.01 * len(geometry):
            fail(f"{corner}: {len(missing)} routed nets have no D_NET in {path}")
        capacitance = numpy.array([extracted[name][0] for name in names])
        resistance = numpy.array([extracted[name][1] for name in names])
        clock = numpy.array([geometry[name]["clock"] for name in names])
        report.append(f"corner {corner}: {path}")
        report.append(f"  nets fitted {len(names)} ({int(clock.sum())} clock nets), without a D_NET {len(missing)}")

        # The routed wires themselves, for the record: a micron of each metal
        # and a cut of each via layer
        routed = numpy.array([geometry[name]["length"] for name in names])
        per_cut = numpy.array([geometry[name]["per_cut"] for name in names])
        c_routed = nnls(routed, capacitance)
        r_routed = nnls(numpy.hstack([routed, per_cut]), resistance)
        report.append("  routed wires (for the record, not applied):")
        report.append(fit_report("capacitance", routed @ c_routed, capacitance, "pF", 1))
        report.append(fit_report("resistance", numpy.hstack([routed, per_cut]) @ r_routed, resistance, "kohm", 1e-3))
        for index, name in enumerate(METALS):
            report.append(f"    {name}: {1e3 * c_routed[index]:.4f} fF/um, {r_routed[index]:.4f} ohm/um, "
                          f"{routed[:, index].sum() / 1e3:.1f} mm routed")
        for index, name in enumerate(CUTS):
            report.append(f"    {name}: {r_routed[5 + index]:.2f} ohm a cut, {per_cut[:, index].sum():.0f} cut-weighted vias")

        # Global route estimates: a micron of Metal2 to Metal5 and a via of
        # Via1 to Via4 on the estimator's own routes
        routes = numpy.array([estimates[name]["global"] for name in names])
        vias = numpy.array([estimates[name]["vias"] for name in names], dtype=float)
        c_global = nnls(routes, capacitance)
        r_global = nnls(numpy.hstack([routes, vias]), resistance)
        for index, name in enumerate(METALS[1:]):
            if c_global[index] <= 0:
                fail(f"{corner}: no capacitance fitted on {name}")
        report.append("  global route estimates (set_layer_rc):")
        report.append(fit_report("capacitance", routes @ c_global, capacitance, "pF", 1))
        report.append(fit_report("resistance", numpy.hstack([routes, vias]) @ r_global, resistance, "kohm", 1e-3))
        for index, name in enumerate(METALS[1:]):
            report.append(f"    {name}: {1e3 * c_global[index]:.4f} fF/um, {r_global[index]:.4f} ohm/um, "
                          f"{routes[:, index].sum() / 1e3:.1f} mm estimated ({routes[:, index].sum() / max(routed[:, index + 1].sum(), 1):.3f} of routed)")
        for index, name in enumerate(CUTS):
            report.append(f"    {name}: {r_global[4 + index]:.2f} ohm a via, {vias[:, index].sum():.0f} vias estimated")

        # Placement estimates: a micron of Steiner tree, signal and clock nets apart
        steiner = numpy.array([estimates[name]["steiner"] for name in names])
        report.append("  placement estimates (set_wire_rc):")
        wire = {}
        for kind, chosen in (("signal", ~clock), ("clock", clock)):
            if not chosen.any():
                fail(f"{corner}: no routed {kind} net")
            # Each net's relative error counts alike: the Steiner tree misses
            # short nets' routes by the most, and a plain fit let the long
            # nets set the figure, which read 0.14 ns pessimistic on average
            # at the endpoints (runs 29 and 31).
            column = steiner[chosen][:, None]
            weight = 1 / numpy.sqrt(numpy.maximum(capacitance[chosen], 1e-4))
            c_wire = nnls(column * weight[:, None], capacitance[chosen] * weight)[0]
            weight = 1 / numpy.sqrt(numpy.maximum(resistance[chosen], 1.0))
            r_wire = nnls(column * weight[:, None], resistance[chosen] * weight)[0]
            if c_wire <= 0 or r_wire <= 0:
                fail(f"{corner}: no {kind} wire figure fitted")
            wire[kind] = (r_wire, c_wire)
            report.append(f"    {kind} nets: {1e3 * c_wire:.4f} fF/um, {r_wire:.4f} ohm/um, "
                          f"{column.sum() / 1e3:.1f} mm of Steiner tree ({column.sum() / routed[chosen].sum():.3f} of routed)")
            report.append("  " + fit_report(f"{kind} capacitance", column[:, 0] * c_wire, capacitance[chosen], "pF", 1))
            report.append("  " + fit_report(f"{kind} resistance", column[:, 0] * r_wire, resistance[chosen], "kohm", 1e-3))

        # Liberty units: kohm and pF; Metal1 carries no route in this flow
        lines.append(f"  {corner} {{")
        layers = [("Metal1", 0.0, 0.0)] + [(name, r_global[i], c_global[i]) for i, name in enumerate(METALS[1:])]
        lines.append("    layers {" + " ".join(f"{name} {{{r / 1e3:.6e} {c:.6e}}}" for name, r, c in layers) + "}")
        lines.append("    vias {" + " ".join(f"{name} {r_global[4 + i] / 1e3:.6e}" for i, name in enumerate(CUTS)) + "}")
        for kind in ("signal", "clock"):
            r_wire, c_wire = wire[kind]
            lines.append(f"    {kind} {{{r_wire / 1e3:.6e} {c_wire:.6e}}}")
        lines.append("  }")

    with open(args.out, "w") as out:
        out.write("# Wire resistance and capacitance fitted to the sign-off extraction\n")
        out.write("# Generated by scripts/fit_rc.py (make rc-fit); do not edit.\n")
        if args.note:
            out.write(f"# Fitted on: {args.note}\n")
        out.write(f"# Database: {os.path.basename(args.odb)}\n")
        for item in args.spefs:
            corner, _, path = item.partition("=")
            out.write(f"# Extraction, {corner} corner: {os.path.basename(path)}\n")
        out.write("# Units: kohm per um, pF per um, kohm per via.\n")
        out.write("set ::fitted_rc {\n" + "\n".join(lines) + "\n}\n\n")
        out.write(PROC)
    log(f"wrote {args.out}")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)


PROC = """\
# Apply the fit: with no argument, the named corner's figures to each of
# the session's corners; with pairs of session corner and fitted corner,
# each to its own corner. The figures go to the estimators only: named with
# its corner, set_layer_rc leaves the database's layer resistances as the
# technology gives them.
proc apply_fitted_rc {args} {
  if {[llength $args] == 1} {
    set pairs {}
    foreach scene [sta::scenes] {
      lappend pairs $scene [lindex $args 0]
    }
  } else {
    set pairs $args
  }
  foreach {corner fitted} $pairs {
    if {![dict exists $::fitted_rc $fitted]} {
      error "apply_fitted_rc: no fit for corner $fitted"
    }
    set fit [dict get $::fitted_rc $fitted]
    set option [list -corner $corner]
    dict for {layer rc} [dict get $fit layers] {
      set_layer_rc {*}$option -layer $layer -resistance [lindex $rc 0] -capacitance [expr {max([lindex $rc 1], 1e-10)}]
    }
    dict for {layer r} [dict get $fit vias] {
      set_layer_rc {*}$option -via $layer -resistance $r
    }
    foreach kind {signal clock} {
      set rc [dict get $fit $kind]
      set_wire_rc {*}$option -$kind -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
    }
  }
}
"""

if __name__ == "__main__":
    main()
