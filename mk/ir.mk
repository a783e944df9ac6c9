# Static IR drop of ldq_top's own grid, judged against the top's share in the limits at the worst point of
# the banks' M5 pin straps, with each bank's current spread along them (scripts/ir_top.tcl, IR_BANK_PINS)

TOP_IR_ODB ?= $(BUILD)/top/final.odb
TOP_IR_SPEF ?= $(dir $(TOP_IR_ODB))final.spef
TOP_IR_SDC ?= constraints/ldq_top_func.sdc
TOP_IR_OUT ?= $(BUILD)/top/ir
TOP_IR_THREADS = 4
TOP_IR_BANK_MW ?= 52.4909
TOP_IR_BANK_PINS ?= spread
TOP_IR_LIBS = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(BUILD)/platform/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
	$(BUILD)/bank/views/ldq_bank_typical.lib

.PHONY: top-ir top-ir-planted

top-ir:
	@mkdir -p $(TOP_IR_OUT)
	@IR_ODB=$(TOP_IR_ODB) IR_SPEF=$(TOP_IR_SPEF) IR_SDC=$(TOP_IR_SDC) IR_LIBS="$(TOP_IR_LIBS)" \
	  IR_LIMITS=signoff/ldq_top.limits.toml IR_OUT=$(TOP_IR_OUT) IR_BANK_MW=$(TOP_IR_BANK_MW) \
	  IR_BANK_PINS=$(TOP_IR_BANK_PINS) PLATFORM_DIR=$(BUILD)/platform/asap7 \
	  openroad -exit -no_init -no_splash -threads $(TOP_IR_THREADS) scripts/ir_top.tcl \
	    > $(TOP_IR_OUT)/ir_top.log 2>&1; \
	status=$$?; grep -h "^ir_top:" $(TOP_IR_OUT)/ir_top.log; \
	if [ $$status -ne 0 ] || ! grep -q "^ir_top: pass$$" $(TOP_IR_OUT)/ir_top.log; then \
	  grep -h "ERROR" $(TOP_IR_OUT)/ir_top.log | head -n 5; \
	  echo "top-ir: FAIL (status $$status), see $(TOP_IR_OUT)/ir_top.log"; exit 1; \
	fi

# The same check with every bank at four times its power, which must fail
top-ir-planted:
	@if $(MAKE) --no-print-directory top-ir TOP_IR_BANK_MW=$$(echo "$(TOP_IR_BANK_MW) * 4" | bc -l) \
	    TOP_IR_OUT=$(TOP_IR_OUT)/planted; then \
	  echo "top-ir-planted: FAIL, the check passed four times the bank power"; exit 1; \
	else \
	  echo "top-ir-planted: pass, the check failed as it must"; \
	fi
