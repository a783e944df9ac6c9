# Clock tree report of ldq_top and the threshold-voltage share of both levels

# This file comes ahead of mk/top_flow.mk, so its names are expanded only when used.
TOP_CHECK_THREADS = 2
TOP_CLOCK = $(BUILD)/top/clock
TOP_CLOCK_ODB ?= $(BUILD)/top/final.odb
TOP_CLOCK_SPEF ?= $(BUILD)/top/final.spef
TOP_CLOCK_VIEWS ?= $(BUILD)/bank/views
TOP_CLOCK_TREES = clk {buffer gate register block} rp_clk {buffer register}

# Clock pin slew is held to 60 ps at every corner, as in the bank.
TOP_CLOCK_SLEW_LIMIT ?= 60

# Kit libraries of one corner as ORFS lists them, then the bank's view of that corner
top_clock_libraries = $$($(ORFS_TOP) print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') $(TOP_CLOCK_VIEWS)/ldq_bank_$(2).lib

.PHONY: top-clock-report check-vt-bank check-vt-top

top-clock-report: top-final
	@mkdir -p $(TOP_CLOCK)
	@failed=""; for corner in slow typical fast; do \
	  case $$corner in slow) kit=WC ;; typical) kit=TC ;; fast) kit=BC ;; esac; \
	  PLATFORM_DIR=$(CURDIR)/$(BUILD)/platform/asap7 CLOCK_ODB=$(TOP_CLOCK_ODB) CLOCK_SPEF=$(TOP_CLOCK_SPEF) \
	  CLOCK_SDC=constraints/ldq_top_func.sdc CLOCK_LIBS="$(call top_clock_libraries,$${kit},$${corner})" \
	  CLOCK_CORNER=$$corner CLOCK_TREES="$(TOP_CLOCK_TREES)" CLOCK_REPORT=$(TOP_CLOCK)/$$corner.rpt \
	  CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_LIMIT) CLOCK_JUDGED=1 \
	  openroad -exit -no_init -no_splash -threads $(TOP_CHECK_THREADS) scripts/clock_report.tcl \
	    > $(TOP_CLOCK)/$$corner.log 2>&1; \
	  status=$$?; grep -h "^clock_report" $(TOP_CLOCK)/$$corner.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock_report: $$corner done" $(TOP_CLOCK)/$$corner.log; then \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "top-clock-report: FAIL at$$failed"; exit 1; fi

check-vt-bank: bank-final
	$(PYTHON) scripts/check_vt.py --odb $(BUILD)/bank/final.odb --design ldq_bank

check-vt-top: top-final
	$(PYTHON) scripts/check_vt.py --odb $(BUILD)/top/final.odb --design ldq_top
