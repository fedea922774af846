# Trace a gate inside a macro's GDS to the macro's LEF pins
#
# usage: trace_macro_gate.py GDS TOPCELL LEF X,Y [X,Y ...]
# X,Y are in the macro's own coordinates (the block's minus the macro's
# origin, for a macro placed R0). Extracts the GDS's nets from GatPoly to
# Metal5 with KLayout and prints the LEF pins whose shapes the gate's net
# touches. Run it with a Python that has the klayout module ($PYTHON_EXE).
# The diode stage imports its functions.

import sys

import klayout.db as db

LAYERS = [("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29),
          ("Metal3", 30), ("Via3", 49), ("Metal4", 50), ("Via4", 66), ("Metal5", 67)]


def lef_pins(path, macro):
    """The pin shapes of one MACRO of a LEF."""
    pins, pin, layer, inside = {}, None, None, False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
        if not inside:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins.setdefault(pin, []).append((layer, [float(v) for v in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins


class CellNets:
    """The extracted nets of one cell of a GDS, from GatPoly to Metal5."""

    def __init__(self, layout, name):
        cell = layout.cell(name)
        if cell is None:
            raise LookupError(f"the GDS has no cell {name}")
        # Extract the cell flat
        # Probed hierarchically, a gate's net is the one of the lowest
        # subcell that holds the gate, and a net that reaches its pin only
        # through another subcell's shapes came out without one: the gate
        # behind A_DIN[7] of the 256x32 macro traced to no pin (run 32).
        # Flat, the macro's extraction takes about 10 s.
        cell.flatten(True)
        self.layout = layout
        self.l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
        self.layers = {layer: self.l2n.make_layer(layout.layer(number, 0), layer) for layer, number in LAYERS}
        names = [layer for layer, _ in LAYERS]
        for layer in names:
            self.l2n.connect(self.layers[layer])
        for lower, upper in zip(names, names[1:]):
            self.l2n.connect(self.layers[lower], self.layers[upper])
        self.l2n.extract_netlist()

    def gate_pins(self, x, y, pins):
        """The pins whose shapes touch the net of the gate at (x, y), or None without a gate."""
        net = self.l2n.probe_net(self.layers["GatPoly"], db.DPoint(x, y))
        if net is None:
            return None
        hits = set()
        for pin, rects in pins.items():
            for layer, (x1, y1, x2, y2) in rects:
                if layer not in self.layers:
                    continue
                box = db.Region(db.DBox(x1, y1, x2, y2).to_itype(self.layout.dbu))
                if not (self.l2n.shapes_of_net(net, self.layers[layer], True) & box).is_empty():
                    hits.add(pin)
        return hits


def main():
    gds, top, lef = sys.argv[1:4]
    points = [tuple(float(v) for v in arg.split(",")) for arg in sys.argv[4:]]
    if not points:
        sys.exit("trace_macro_gate: no point given")
    layout = db.Layout()
    layout.read(gds)
    try:
        nets = CellNets(layout, top)
    except LookupError as error:
        sys.exit(f"trace_macro_gate: {gds}: {error}")
    pins = lef_pins(lef, top)
    if not pins:
        sys.exit(f"trace_macro_gate: {lef} has no pins of {top}")
    status = 0
    for x, y in points:
        hits = nets.gate_pins(x, y, pins)
        if hits is None:
            print(f"trace_macro_gate: FAIL no GatPoly net at ({x}, {y})")
            status = 1
            continue
        if not hits:
            status = 1
        print(f"trace_macro_gate: gate at ({x}, {y}): pins {', '.join(sorted(hits)) or 'none (FAIL)'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
