# Netlist faults for the size count

import re
import sys

# cell: one gate becomes a cell that no Liberty file has.
# unit: one gate is renamed into a module that no unit rule knows.
kind, source, target = sys.argv[1:4]
text = open(source).read()
gate = re.search(r"^(\s*)(sg13g2_nand2_1)(\s+)(_\d+_)(\s*\()", text, flags=re.M)
if not gate:
    sys.exit("size_unmapped: no nand2 gate with a synthesis name")
if kind == "cell":
    text = text[:gate.start(2)] + "sg13g2_nand2_9" + text[gate.end(2):]
    print(f"size_unmapped: {gate.group(4)} is now an sg13g2_nand2_9")
elif kind == "unit":
    text = text[:gate.start(4)] + f"\\u_spare_logic.{gate.group(4)} " + text[gate.end(4):]
    print(f"size_unmapped: {gate.group(4)} is now u_spare_logic.{gate.group(4)}")
else:
    sys.exit(f"size_unmapped: unknown fault {kind}")
open(target, "w").write(text)
