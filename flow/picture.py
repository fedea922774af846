# Placement picture

import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
from scan_groups import clock_group, is_flop  # noqa: E402

database, image = sys.argv[1], sys.argv[2]
microns_per_pixel = int(sys.argv[3]) if len(sys.argv) > 3 else 1
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
die = block.getDieArea()

# One pixel a micron, or a coarser step for a thumbnail
scale = block.getDbUnitsPerMicron() * microns_per_pixel
width = die.dx() // scale + 1
height = die.dy() // scale + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(box, colour, outline=False):
    left, right = box.xMin() // scale, min(box.xMax() // scale, width - 1)
    top, bottom = height - 1 - min(box.yMax() // scale, height - 1), height - 1 - box.yMin() // scale
    # Draw small pins at least 3 px wide
    if right - left < 2:
        left, right = max(left - 1, 0), min(right + 1, width - 1)
    for y in range(top, bottom + 1):
        for x in range(left, right + 1):
            if outline and top < y < bottom and left < x < right:
                continue
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = colour


# Colour flops by scan group, decap cells pale and other cells grey, leaving out fill
colours = {"group0": b"\x20\x60\xd0", "group1": b"\xd0\x40\x30", "group2": b"\x30\xa0\x40",
           "divider": b"\x00\x00\x00", "unclocked": b"\x00\x00\x00"}
fill(block.getCoreArea(), b"\xf4\xf4\xf4")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_decap"):
        fill(inst.getBBox(), b"\xe8\xe2\xc0")
clusters = {}
used = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_SPACER":
        continue
    if inst.getName().startswith("spare_"):
        cluster = inst.getName().split("_")[1]
        clusters.setdefault(cluster, []).append(inst.getBBox())
        if master.getName() != "sg13g2_tielo" and any(
                iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
            used.setdefault(cluster, []).append(inst.getName())
        continue
    if master.isBlock():
        fill(inst.getBBox(), b"\xb0\xb0\xb8")
        fill(inst.getBBox(), b"\x40\x40\x48", outline=True)
    elif is_flop(inst):
        fill(inst.getBBox(), colours[clock_group(inst)])
    else:
        fill(inst.getBBox(), b"\xa8\xa8\xa8")

# Mark each spare cluster with a black square of 24 um
# A cluster with a spare in use by a metal-only fix is drawn orange and twice
# the size.
for cluster, boxes in clusters.items():
    x = sum((box.xMin() + box.xMax()) // 2 for box in boxes) // len(boxes)
    y = sum((box.yMin() + box.yMax()) // 2 for box in boxes) // len(boxes)
    half = (24 if cluster in used else 12) * block.getDbUnitsPerMicron()
    fill(odb.Rect(x - half, y - half, x + half, y + half), b"\xff\x90\x00" if cluster in used else b"\x00\x00\x00")
    if cluster in used:
        fill(odb.Rect(x - half, y - half, x + half, y + half), b"\x00\x00\x00", outline=True)

# Mark the signal pins
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            fill(box, b"\xe0\x00\xe0")

# Write the PNG
rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
    out.write(chunk(b"IEND", b""))
print(f"picture: wrote {image} ({width} x {height} px): flops blue, red and green by group 0, 1 and 2, "
      f"{len(clusters)} spare clusters black, decap cells pale")
if used:
    print(f"picture: {sum(len(names) for names in used.values())} spares in use in clusters "
          f"{', '.join(sorted(used, key=int))}, drawn orange")
