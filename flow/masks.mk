# Masks changed by the metal ECO

MASKS_RELEASE ?= build/barometer/final.gds
MASKS_ECO ?= build/pass_timeout/barometer/final.gds
MASKS_REPORT ?= build/pass_timeout/reports/masks.txt
MASKS_WORK ?= build/pass_timeout/masks
MASKS_LOG = set -o pipefail; mkdir -p $(MASKS_WORK) $(dir $(MASKS_REPORT));

# The kit's 512x32 SRAM holds boxes on 235/4, which the kit's layer map does
# not name. The layer is named here, so that any other unnamed layer still
# stops the comparison.
MASKS_OPTIONS = --extra-layer 235/4=MacroBoundary.boundary

.PHONY: check-masks check-masks-fault

# List the metal and via masks that differ from the release
check-masks: $(MASKS_RELEASE) $(MASKS_ECO) scripts/compare_masks.py
	$(MASKS_LOG) $(PYTHON_EXE) scripts/compare_masks.py $(MASKS_RELEASE) $(MASKS_ECO) --report $(MASKS_REPORT) $(MASKS_OPTIONS) 2>&1 | tee $(MASKS_WORK)/check_masks.log

# Add one square of Activ inside the die where it adds area
define MASKS_ADD_ACTIV
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
die = top.bbox_per_layer(layout.layer(189, 4))
if die.empty():
    sys.exit("masks fault: no die area on 189/4")
activ = layout.layer(1, 0)
for step in range(1000):
    center = die.center() + db.Vector(5000 * step, 0)
    square = db.Box(center.x - 500, center.y - 500, center.x + 500, center.y + 500)
    covered = db.Region(top.begin_shapes_rec_touching(activ, square))
    if square.inside(die) and not (db.Region(square) - covered).is_empty():
        break
else:
    sys.exit("masks fault: found no place where Activ adds area")
top.shapes(activ).insert(square)
print(f"masks fault: added Activ {square} to {top.name}", flush=True)
layout.write(sys.argv[2])
endef
export MASKS_ADD_ACTIV

# Show the comparison passing on a copy and failing on an added Activ square
# The exit code must be 1, because 2 means that the files could not be compared.
check-masks-fault: $(MASKS_ECO) scripts/compare_masks.py
	$(MASKS_LOG) cp $(MASKS_ECO) $(MASKS_WORK)/copy.gds
	$(MASKS_LOG) $(PYTHON_EXE) scripts/compare_masks.py $(MASKS_ECO) $(MASKS_WORK)/copy.gds --report $(MASKS_WORK)/copy.txt $(MASKS_OPTIONS) 2>&1 | tee $(MASKS_WORK)/check_masks_copy.log
	! grep -q " differs$$" $(MASKS_WORK)/copy.txt
	grep -qx "masks to re-cut: none" $(MASKS_WORK)/copy.txt
	$(MASKS_LOG) $(PYTHON_EXE) -c "$$MASKS_ADD_ACTIV" $(MASKS_ECO) $(MASKS_WORK)/activ.gds
	$(MASKS_LOG) { $(PYTHON_EXE) scripts/compare_masks.py $(MASKS_ECO) $(MASKS_WORK)/activ.gds --report $(MASKS_WORK)/activ.txt $(MASKS_OPTIONS); \
	  echo "compare_masks: exit $$?"; } 2>&1 | tee $(MASKS_WORK)/check_masks_fault.log
	grep -qx "compare_masks: exit 1" $(MASKS_WORK)/check_masks_fault.log
	grep -q "compare_masks: FAIL base layers differ: Activ.drawing (" $(MASKS_WORK)/check_masks_fault.log
	grep -qx "base layers changed: Activ.drawing 1/0" $(MASKS_WORK)/activ.txt
	grep -qx "masks to re-cut: none" $(MASKS_WORK)/activ.txt
