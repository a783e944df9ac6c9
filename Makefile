# Load queue: RTL, benches, models, flow and sign-off for ldq_bank and ldq_top

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all
all: signoff

include $(sort $(wildcard mk/*.mk))

# Landing checks, as run by .ci/run
.PHONY: ci
ci:
	bash scripts/ci.sh

# Every level from a clean checkout as far as its flow goes, then sign-off, the project's own checks
# and the hand-off views. A target that fails stops here, since nothing after it would be judged on
# current files.
.PHONY: signoff signoff-bank signoff-top signoff-own
signoff: signoff-bank signoff-top signoff-own
	$(MAKE) handoff

signoff-bank: bank-final bank-views bank-clock-report
	signoff run signoff/ldq_bank.toml -j $(THREADS) --out $(BUILD)/signoff/ldq_bank

signoff-top: top-final top-clock-report
	signoff run signoff/ldq_top.toml -j $(THREADS) --out $(BUILD)/signoff/ldq_top

signoff-own: xprop check-macros check-floorplan check-top-floorplan check-vt-bank check-vt-top flat-timing
	$(MAKE) scan-sim-bank SCAN_BANK_DB=$(BUILD)/bank/final.odb
	$(MAKE) scan-sim-top SCAN_BANK_DB=$(BUILD)/bank/final.odb SCAN_TOP_DB=$(BUILD)/top/final.odb
