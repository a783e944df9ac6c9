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
# and the hand-off views. The top takes the bank's routed views only if they exist when make starts, so
# the bank's views come first in a make of their own. The bank's sign-off then runs beside the top's
# flow (8 threads beside at most 6 until the top's route), and the top's sign-off only after it, since
# the top's power and IR drop take each bank's power from the bank's own sign-off report (log of the
# bank's run in build/signoff/ldq_bank.log). A failing check still leaves every other result and the
# views to read.
.PHONY: signoff signoff-bank signoff-top signoff-own
signoff:
	$(MAKE) bank-views
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) signoff-bank > $(BUILD)/signoff/ldq_bank.log 2>&1 & bank=$$!; \
	$(MAKE) top-final; flow_status=$$?; \
	wait $$bank; bank_status=$$?; \
	echo "signoff: the bank's sign-off, from $(BUILD)/signoff/ldq_bank.log:"; tail -n 3 $(BUILD)/signoff/ldq_bank.log; \
	if [ $$bank_status -ne 0 ]; then echo "signoff: the bank's sign-off failed (status $$bank_status)"; fi; \
	$(MAKE) -k signoff-top signoff-own handoff stage-checksums; status=$$?; \
	[ $$status -eq 0 ] && [ $$bank_status -eq 0 ] && [ $$flow_status -eq 0 ]

signoff-bank: bank-final bank-views
	signoff run signoff/ldq_bank.toml -j $(THREADS) --out $(BUILD)/signoff/ldq_bank

# TOP_SIGNOFF_ARGS=--record writes the top's figures to runs/signoff.csv from the same run.
TOP_SIGNOFF_ARGS ?=
signoff-top: top-final
	signoff run signoff/ldq_top.toml -j $(THREADS) --out $(BUILD)/signoff/ldq_top $(TOP_SIGNOFF_ARGS)

signoff-own: bank-clock-report top-clock-report top-ir xprop check-macros check-floorplan check-top-floorplan check-vt-bank check-vt-top flat-timing views-flat views-flat-planted \
	top-ir-planted signoff-scan signoff-scan-planted

# Checksums of every saved stage, so that a rebuild elsewhere can be compared stage by stage
.PHONY: stage-checksums
stage-checksums:
	scripts/stage_checksums.sh $(BUILD)

.PHONY: signoff-scan signoff-scan-planted
signoff-scan: bank-final top-final
	$(MAKE) scan-sim-bank SCAN_BANK_DB=$(BUILD)/bank/final.odb
	$(MAKE) scan-sim-top SCAN_BANK_DB=$(BUILD)/bank/final.odb SCAN_TOP_DB=$(BUILD)/top/final.odb

signoff-scan-planted: bank-final top-final
	$(MAKE) scan-sim-bank-planted SCAN_BANK_DB=$(BUILD)/bank/final.odb
	$(MAKE) scan-sim-top-planted SCAN_BANK_DB=$(BUILD)/bank/final.odb SCAN_TOP_DB=$(BUILD)/top/final.odb
