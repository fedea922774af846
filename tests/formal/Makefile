# Formal checks of the surviving mutants

ROOT := $(abspath $(CURDIR)/../..)
BUILD ?= $(ROOT)/build/formal

.PHONY: run clean

run:
	@command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }
	@python3 survivors.py --build $(BUILD)

clean:
	rm -rf $(BUILD)
