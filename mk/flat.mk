# Flat timing of ldq_top with the eight banks linked in, one sta session a corner

FLAT_OUT ?= $(BUILD)/flat
FLAT_THREADS := 4
FLAT_TIMEOUT := 1800
FLAT_CORNERS ?= SS FF
FLAT_ENFORCE ?= 1
FLAT_MARGIN ?= 3
FLAT_LIB_DIR ?= $(BUILD)/platform/asap7/lib/NLDM
FLAT_TOP_NETLIST ?= $(BUILD)/top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/top/final.spef
FLAT_TOP_ESTIMATED ?= 0
FLAT_BANK_NETLIST ?= $(BUILD)/bank/final.v
FLAT_BANK_SPEF ?= $(BUILD)/bank/final.spef
FLAT_SDC ?= constraints/ldq_top_func.sdc
FLAT_SIGNOFF_JSON ?= $(BUILD)/signoff/ldq_top/report.json
FLAT_BANK_DRIVERS ?=
FLAT_BANK_DRIVERS_MARGIN ?= 10

.PHONY: flat-timing flat-timing-report flat-timing-estimate

# A corner that cannot run, or whose setup or hold slack is under FLAT_MARGIN while FLAT_ENFORCE is 1,
# fails the target after both corners have been reported. The margin of 3 ps covers the spread
# between two machines that built release 2.0 from the same commit (setup +7.1 and +4.7 ps at SS and
# hold +6.1 ps at FF on both, runs/rebuild_2_0).
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_OUT)/$$corner.log; \
	  FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_OUT)/$$corner.rpt FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TOP_ESTIMATED=$(FLAT_TOP_ESTIMATED) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_SIGNOFF_JSON=$(FLAT_SIGNOFF_JSON) FLAT_ENFORCE=$(FLAT_ENFORCE) \
	  FLAT_BANK_DRIVERS=$(FLAT_BANK_DRIVERS) FLAT_BANK_DRIVERS_MARGIN=$(FLAT_BANK_DRIVERS_MARGIN) FLAT_MARGIN=$(FLAT_MARGIN) \
	    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $$log 2>&1; \
	  result=$$?; \
	  grep '^flat_timing:' $$log; \
	  if [ $$result -ne 0 ]; then \
	    status=1; \
	    if ! grep -q '^flat_timing: FAIL' $$log; then \
	      tail -n 3 $$log; \
	      echo "flat_timing: FAIL $$corner sta stopped with status $$result, see $$log"; \
	    fi; \
	  fi; \
	done; \
	exit $$status

flat-timing-report:
	@$(MAKE) --no-print-directory flat-timing FLAT_ENFORCE=0

# Before the top is routed: its netlist and placement-estimated parasitics from the clock tree
# database, timed with the routed bank. Reported only.
FLAT_ESTIMATE_ODB ?= $(BUILD)/top/cts.odb
FLAT_ESTIMATE_OUT := $(BUILD)/flat/estimate
FLAT_ESTIMATE_LIBS = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(FLAT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2[12]*.lib*)))

$(FLAT_ESTIMATE_OUT)/top.v $(FLAT_ESTIMATE_OUT)/top.spef &: $(FLAT_ESTIMATE_ODB)
	@mkdir -p $(FLAT_ESTIMATE_OUT)
	printf '%s\n' \
	  'foreach library {$(FLAT_ESTIMATE_LIBS)} { read_liberty $$library }' \
	  'read_db $(FLAT_ESTIMATE_ODB)' \
	  'read_sdc $(basename $(FLAT_ESTIMATE_ODB)).sdc' \
	  'source $(BUILD)/platform/asap7/setRC.tcl' \
	  'estimate_parasitics -placement -spef_file $(FLAT_ESTIMATE_OUT)/top.spef' \
	  'set physical {}' \
	  'foreach library [[ord::get_db] getLibs] {' \
	  '  foreach master [$$library getMasters] {' \
	  '    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$$master getName]]} { lappend physical [$$master getName] }' \
	  '  }' \
	  '}' \
	  'write_verilog -remove_cells $$physical $(FLAT_ESTIMATE_OUT)/top.v' \
	  > $(FLAT_ESTIMATE_OUT)/extract.tcl
	set -o pipefail; openroad -no_init -exit -threads $(FLAT_THREADS) $(FLAT_ESTIMATE_OUT)/extract.tcl 2>&1 \
	  | grep -v 'STA-1212' > $(FLAT_ESTIMATE_OUT)/extract.log \
	  || { tail -n 3 $(FLAT_ESTIMATE_OUT)/extract.log; echo "flat_timing: FAIL estimate from $(FLAT_ESTIMATE_ODB)"; \
	       rm -f $(FLAT_ESTIMATE_OUT)/top.v $(FLAT_ESTIMATE_OUT)/top.spef; exit 1; }

flat-timing-estimate: $(FLAT_ESTIMATE_OUT)/top.v $(FLAT_ESTIMATE_OUT)/top.spef
	@$(MAKE) --no-print-directory flat-timing FLAT_ENFORCE=0 FLAT_OUT=$(FLAT_ESTIMATE_OUT) FLAT_TOP_ESTIMATED=1 \
	  FLAT_TOP_NETLIST=$(FLAT_ESTIMATE_OUT)/top.v FLAT_TOP_SPEF=$(FLAT_ESTIMATE_OUT)/top.spef

# Bank views against flat timing at every bank input: the slack through each input, flat and through
# the corner's view on the same top netlist and SPEF, setup at SS and hold at FF. Flat timing and the
# views session of a corner run side by side.
FLAT_BANK_VIEWS ?= $(BUILD)/bank/views
VIEWS_FLAT_OUT ?= $(BUILD)/flat/views
VIEWS_FLAT_TOLERANCE ?= 5

.PHONY: views-flat views-flat-planted

views-flat:
	@mkdir -p $(VIEWS_FLAT_OUT)
	@status=0; \
	for corner in SS FF; do \
	  case $$corner in (SS) view=slow;; (FF) view=fast;; esac; \
	  flat=$(VIEWS_FLAT_OUT)/$${corner}_flat.txt; views=$(VIEWS_FLAT_OUT)/$${corner}_views.txt; \
	  rm -f $$flat $$views; \
	  VIEWS_CORNER=$$corner VIEWS_LIB_DIR=$(FLAT_LIB_DIR) VIEWS_TOP_NETLIST=$(FLAT_TOP_NETLIST) VIEWS_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  VIEWS_BANK_LIB=$(FLAT_BANK_VIEWS)/ldq_bank_$$view.lib VIEWS_SDC=$(FLAT_SDC) VIEWS_BANK_INPUT_SLACKS=$$views \
	    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/views_flat.tcl \
	    > $(VIEWS_FLAT_OUT)/$${corner}_views.log 2>&1 & session=$$!; \
	  $(MAKE) --no-print-directory flat-timing FLAT_CORNERS=$$corner FLAT_ENFORCE=0 FLAT_OUT=$(VIEWS_FLAT_OUT) \
	    FLAT_BANK_INPUT_SLACKS=$$flat || { status=1; echo "views-flat: FAIL $$corner flat timing did not run through"; }; \
	  wait $$session; result=$$?; \
	  grep -h '^views_flat:' $(VIEWS_FLAT_OUT)/$${corner}_views.log; \
	  if [ $$result -ne 0 ]; then \
	    status=1; \
	    grep -q '^views_flat: FAIL' $(VIEWS_FLAT_OUT)/$${corner}_views.log || tail -n 3 $(VIEWS_FLAT_OUT)/$${corner}_views.log; \
	    echo "views-flat: FAIL $$corner views session stopped with status $$result, see $(VIEWS_FLAT_OUT)/$${corner}_views.log"; \
	  fi; \
	  $(PYTHON) scripts/views_flat_compare.py --tolerance $(VIEWS_FLAT_TOLERANCE) $$flat $$views || status=1; \
	done; \
	exit $$status

# The same comparison with views written the old way, one model at an ideal input edge and scalar
# checks, which must fail it. Only a failure on the gaps counts, not one of a step that did not run.
VIEWS_FLAT_PLANTED := $(BUILD)/flat/planted
VIEWS_FLAT_BANK_ODB ?= $(BUILD)/bank/final.odb

views-flat-planted:
	@mkdir -p $(VIEWS_FLAT_PLANTED)/views
	@rm -f $(VIEWS_FLAT_PLANTED)/views/*.lib; \
	for corner in slow fast; do \
	  PLATFORM_DIR=$(CURDIR)/$(PLATFORM_COPY) BANK_ODB=$(VIEWS_FLAT_BANK_ODB) BANK_SPEF=$(FLAT_BANK_SPEF) \
	  BANK_VIEWS=$(VIEWS_FLAT_PLANTED)/views BANK_LIBS="$(call bank_libraries,$$corner)" ABSTRACT_CORNER=$$corner \
	  ABSTRACT_SLEWS=0 ABSTRACT_CLOCK_SLEWS=0 SDC_NO_DRIVERS=1 \
	    openroad -exit -no_init -threads $(FLAT_THREADS) flow/bank/abstract.tcl > $(VIEWS_FLAT_PLANTED)/views/$$corner.log 2>&1 && \
	  cp $(VIEWS_FLAT_PLANTED)/views/ldq_bank_$${corner}_at0.lib $(VIEWS_FLAT_PLANTED)/views/ldq_bank_$$corner.lib || \
	  { tail -n 5 $(VIEWS_FLAT_PLANTED)/views/$$corner.log; echo "views-flat-planted: FAIL, no $$corner view written"; exit 1; }; \
	done
	@log=$(VIEWS_FLAT_PLANTED)/views_flat.log; \
	$(MAKE) --no-print-directory views-flat FLAT_BANK_VIEWS=$(VIEWS_FLAT_PLANTED)/views VIEWS_FLAT_OUT=$(VIEWS_FLAT_PLANTED) \
	  > $$log 2>&1; status=$$?; \
	grep '^views_flat_compare: \(pass\|FAIL\)' $$log; \
	if [ $$status -eq 0 ]; then \
	  echo "views-flat-planted: FAIL, the comparison passed views written at an ideal input edge"; exit 1; \
	elif grep -q '^views-flat: FAIL' $$log || grep '^views_flat_compare: FAIL' $$log | grep -qv 'above flat timing' \
	    || ! grep -q '^views_flat_compare: FAIL .* above flat timing' $$log; then \
	  echo "views-flat-planted: FAIL, the comparison did not run through, see $$log"; exit 1; \
	else \
	  echo "views-flat-planted: pass, the comparison failed as it must"; \
	fi
