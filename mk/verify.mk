# Four-state reset simulation and scan shift simulation

PYTHON ?= python3
VERIFY_DIR := $(BUILD)/verify

.PHONY: xprop scan-sim-bank scan-sim-top scan-sim-bank-planted scan-sim-top-planted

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

# ---- scan shift with a planted fault ----

# The run must fail on exactly the planted chain and on nothing else. Any other failure line, a crash
# or a pass fails the target. SCAN_PLANT=flip plants a wrong expected bit instead of an inverted link.
SCAN_PLANT ?= invert

define scan_planted
	@mkdir -p $(2)
	@$(PYTHON) scripts/scan_shift_sim.py $(1) --plant $(SCAN_PLANT) --work $(2) > $(2)/scan.log 2>&1; \
	status=$$?; cat $(2)/scan.log; \
	planted=$$(awk '/^SCAN PLANT chain/ { sub(":", "", $$4); print $$4 }' $(2)/scan.log); \
	failed=$$(awk '$$1 ~ /^[0-9]+$$/ && $$5 == "FAIL" && $$10 == "wrong," { print $$1 }' $(2)/scan.log | paste -sd,); \
	if [ $$status -eq 1 ] && [ -n "$$planted" ] && [ "$$failed" = "$$planted" ] \
	    && grep -qx 'SCAN FAIL' $(2)/scan.log && ! grep -q '^SCAN FAIL .' $(2)/scan.log \
	    && ! grep -q '^Traceback' $(2)/scan.log; then \
	  echo "$@: pass, chain $$planted failed on its planted $(SCAN_PLANT) fault as it must"; \
	else \
	  echo "$@: FAIL (status $$status, planted chain '$$planted', failed chains '$$failed'), see $(2)/scan.log"; \
	  exit 1; \
	fi
endef

scan-sim-bank-planted:
	$(call scan_planted,--db $(SCAN_BANK_DB),$(VERIFY_DIR)/scan/bank-planted)

scan-sim-top-planted:
	$(call scan_planted,--db $(SCAN_TOP_DB) --block-db $(SCAN_BANK_DB),$(VERIFY_DIR)/scan/top-planted)
