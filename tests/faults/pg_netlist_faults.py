# Faults in the netlist with supply pins

import re
import sys

# rail: the first SRAM's array supply goes to VSS.
# unpowered: the first register loses its VDD connection.
# signal: the first register's data input is joined to another net.
kind, source, target = sys.argv[1:4]
text = open(source).read()
if kind == "rail":
    text, count = re.subn(r"\.\\VDDARRAY! \(VDD\)", r".\\VDDARRAY! (VSS)", text, count=1)
elif kind == "unpowered":
    text, count = re.subn(r"(sg13g2_sdfrbpq_1 [^;]*?),\s*\.VDD\(VDD\)", r"\1", text, count=1)
elif kind == "signal":
    text, count = re.subn(r"(sg13g2_sdfrbpq_1 [^;]*?\.D\()([^()]*)\)", r"\1net1)", text, count=1)
else:
    sys.exit(f"pg_netlist_faults: unknown fault {kind}")
if count != 1:
    sys.exit(f"pg_netlist_faults: no place for fault {kind} in {source}")
print(f"pg_netlist_faults: {kind} fault written to {target}")
open(target, "w").write(text)
