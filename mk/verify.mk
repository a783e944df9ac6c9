# Four-state reset simulation and scan shift simulation

PYTHON ?= python3
VERIFY_DIR := $(BUILD)/verify

.PHONY: xprop scan-sim-bank scan-sim-top

# ---- four-state reset ----

XPROP_DIR := $(VERIFY_DIR)/xprop
XPROP_FILES = tests/cases/xprop/ldq_xprop_tb.sv $(wildcard rtl/*.sv) rtl/sim/fakeregfile_32x46.sv \
	tests/cases/xprop/ICGx1_ASAP7_75t_R.v

# Icarus warns about constant selects in always_comb on every build, so its output goes to a log.
xprop:
	@mkdir -p $(XPROP_DIR)
	iverilog -g2012 -s ldq_xprop_tb -o $(XPROP_DIR)/xprop.vvp $(XPROP_FILES) > $(XPROP_DIR)/iverilog.log 2>&1 \
	  || { cat $(XPROP_DIR)/iverilog.log; exit 1; }
	set -o pipefail; timeout 600 vvp -n $(XPROP_DIR)/xprop.vvp | tee $(XPROP_DIR)/xprop.log
	@grep -qx 'XPROP PASS' $(XPROP_DIR)/xprop.log && ! grep -q 'XPROP FAIL' $(XPROP_DIR)/xprop.log \
	  || { echo "xprop: FAIL, see $(XPROP_DIR)/xprop.log"; exit 1; }

# ---- scan shift ----

SCAN_BANK_DB ?= $(BUILD)/bank/place.odb
SCAN_TOP_DB ?= $(BUILD)/top/place.odb

scan-sim-bank:
	$(PYTHON) scripts/scan_shift_sim.py --db $(SCAN_BANK_DB) --work $(VERIFY_DIR)/scan/bank

scan-sim-top:
	$(PYTHON) scripts/scan_shift_sim.py --db $(SCAN_TOP_DB) --block-db $(SCAN_BANK_DB) --work $(VERIFY_DIR)/scan/top
