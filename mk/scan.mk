# scan shift: every chain of the final netlist shifted on models built from the kit's Liberty

SCAN_OUT := $(BUILD)/scan_shift
SCAN_THREADS := 2
NETLIST ?= $(FLOW_OUT)/final.v
CHAINS ?= $(FLOW_OUT)/reports/scan_chains.txt

.PHONY: scan-shift

scan-shift:
	@mkdir -p $(SCAN_OUT)
	set -o pipefail; python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_OUT) \
	  --threads $(SCAN_THREADS) 2>&1 | tee $(SCAN_OUT)/scan_shift.log
