# Damaged timing view

import re
import sys

# Make the rising clock-to-output of core_d_rdata[0] 20 ps later, four
# times the comparison's tolerance.
PORT = "core_d_rdata[0]"
SHIFT_NS = 0.020

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'pin\("' + re.escape(PORT) + r'"\) \{.*?\n    \}', text, re.S)
if pin is None:
    sys.exit(f"views_damaged_arc: {source} has no pin {PORT}")
table = re.search(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\)', pin.group(0))
if table is None:
    sys.exit(f"views_damaged_arc: {PORT} has no rising clock-to-output table")
moved = ",".join(f"{float(value) + SHIFT_NS:.5f}" for value in table.group(1).split(","))
start = pin.start() + table.start(1)
text = text[:start] + moved + text[pin.start() + table.end(1):]
open(target, "w").write(text)
print(f"views_damaged_arc: {PORT} rising clock-to-output {SHIFT_NS * 1000:.0f} ps later in {target}")
