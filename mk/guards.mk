# Guards of the top's ECO stages, each seen failing on a planted fault. A case runs one stage's script
# through a wrapper in tests/cases/guards/ that plants the fault, on copies of the stage's inputs from
# the routed top's work area, in a work area of its own under $(GUARDS_OUT); it passes only if the
# stage fails and its log holds the guard's error. They need a top taken through both ECO stages
# (the files named below in $(TOP_SAVE) and $(TOP_ECO2_FLAT)), load the whole top, and are not
# part of CI: `make guards-top` runs the cases one after another.

GUARDS_OUT ?= $(BUILD)/guards
GUARDS_THREADS ?= 4
GUARDS_CASES := eco_mode eco_guides eco2_mode eco2_guides eco2_route eco_clock_guides eco_clock_layers eco_clock_missing eco_clock_cut \
	eco3_report eco3_guides

# $(1) case, $(2) expected FLW number, $(3) inputs as source=name, the source in $(TOP_SAVE) and the
# name in the case's results folder, $(4) settings
define guard_case
@rm -rf $(GUARDS_OUT)/$(1) && mkdir -p $(GUARDS_OUT)/$(1)/results/asap7/ldq_top/base
@for pair in $(3); do cp $(TOP_SAVE)/$${pair%%=*} $(GUARDS_OUT)/$(1)/results/asap7/ldq_top/base/$${pair#*=} || exit 1; done
@if $(ORFS_TOP) WORK_HOME=$(abspath $(GUARDS_OUT)/$(1)) NUM_CORES=$(GUARDS_THREADS) $(4) \
    run RUN_SCRIPT=$(CURDIR)/tests/cases/guards/$(1).tcl RUN_LOG_NAME_STEM=$(1) > $(GUARDS_OUT)/$(1).log 2>&1; then \
  echo "guard $(1): FAIL, the stage passed its planted fault (see $(GUARDS_OUT)/$(1).log)"; exit 1; \
fi; \
log=$(GUARDS_OUT)/$(1)/logs/asap7/ldq_top/base/$(1).log; \
if [ ! -f $$log ]; then echo "guard $(1): FAIL, no stage log $$log"; exit 1; fi; \
if grep -q '^\[ERROR FLW-$(2)\]' $$log; then \
  echo "guard $(1): pass, the stage stopped with: $$(grep -m1 '^\[ERROR FLW-$(2)\]' $$log)"; \
else \
  echo "guard $(1): FAIL, the stage stopped without FLW-$(2):"; grep -m3 'ERROR' $$log; exit 1; \
fi
endef

# The results folder keeps each stage's last output: top-final copies the second ECO's database over
# 5_2_route.odb, so the routed databases come from the saved stages.
GUARDS_RESULTS := results/asap7/ldq_top/base
GUARDS_ECO_FILES := route.odb=5_2_route.odb route.sdc=5_1_grt.sdc $(GUARDS_RESULTS)/5_4_eco_in.spef=5_4_eco_in.spef
GUARDS_ECO2_FILES := eco.odb=5_4_eco.odb route.sdc=5_1_grt.sdc $(GUARDS_RESULTS)/5_5_eco2_in.spef=5_5_eco2_in.spef
GUARDS_ECO2_FLAT = TOP_ECO_BANK_DRIVERS=$(abspath $(TOP_ECO2_FLAT))/drivers.txt

.PHONY: guards-top $(addprefix guard-,$(GUARDS_CASES))
guards-top:
	@status=0; for case in $(GUARDS_CASES); do $(MAKE) --no-print-directory guard-$$case || status=1; done; exit $$status

guard-eco_mode:
	$(call guard_case,eco_mode,0991,$(GUARDS_ECO_FILES),$(TOP_ECO_SETTINGS))
guard-eco_guides:
	$(call guard_case,eco_guides,0992,$(GUARDS_ECO_FILES),$(TOP_ECO_SETTINGS))
guard-eco2_mode:
	$(call guard_case,eco2_mode,0993,$(GUARDS_ECO2_FILES),$(TOP_ECO2_SETTINGS) $(GUARDS_ECO2_FLAT))
guard-eco2_guides:
	$(call guard_case,eco2_guides,0946,$(GUARDS_ECO2_FILES),$(TOP_ECO2_SETTINGS) $(GUARDS_ECO2_FLAT))
# The route from the second ECO's placed database, with the pins that its own route freed
guard-eco2_route:
	$(call guard_case,eco2_route,0947,$(GUARDS_RESULTS)/5_5_eco2_placed.odb=5_5_eco2_placed.odb route.sdc=5_1_grt.sdc \
	  $(GUARDS_RESULTS)/5_5_eco2.guide=5_5_eco2.guide $(GUARDS_RESULTS)/5_5_eco2_route_free_pins.txt=5_5_eco2_route_free_pins.txt,\
	  $(TOP_ECO2_SETTINGS) TOP_ECO_FREE_PINS=$(abspath $(GUARDS_OUT))/eco2_route/results/asap7/ldq_top/base/5_5_eco2_route_free_pins.txt)

# The third ECO's first round on the second ECO's database and its extraction (the stage's first
# round writes it). The guides' case takes a slew limit of 100 ps, so that some net is repaired.
GUARDS_ECO3_FILES := eco2.odb=5_6_eco3_r0.odb route.sdc=5_1_grt.sdc $(GUARDS_RESULTS)/5_6_eco3_r1.spef=5_6_eco3_r1.spef
GUARDS_ECO3_ROUND := TOP_ECO3_IN=5_6_eco3_r0.odb TOP_ECO3_SPEF=5_6_eco3_r1.spef TOP_ECO3_OUT=5_6_eco3_r1 TOP_ECO3_REPAIR=1
guard-eco3_report:
	$(call guard_case,eco3_report,1152,$(GUARDS_ECO3_FILES),$(TOP_ECO3_SETTINGS) $(GUARDS_ECO3_ROUND))
guard-eco3_guides:
	$(call guard_case,eco3_guides,1163,$(GUARDS_ECO3_FILES),$(TOP_ECO3_SETTINGS) $(GUARDS_ECO3_ROUND) \
	  TOP_ECO3_SLEW_CLEAN=100 TOP_ECO3_SLEW_TARGET=100)

# The first ECO's route from its placed database: the guides of its inner clock nets on the clock's
# layers (eco_free_nets.tcl). The database must hold an inner clock net that the ECO changed, as
# that of the release 2.1 run's first part did.
GUARDS_ECO_ROUTE_FILES := $(GUARDS_RESULTS)/5_4_eco_placed.odb=5_4_eco_placed.odb route.sdc=5_1_grt.sdc \
	$(GUARDS_RESULTS)/5_4_eco.guide=5_4_eco.guide
guard-eco_clock_guides:
	$(call guard_case,eco_clock_guides,0938,$(GUARDS_ECO_ROUTE_FILES),$(TOP_ECO_SETTINGS) TOP_ECO_FREE_PINS=)
guard-eco_clock_layers:
	$(call guard_case,eco_clock_layers,0940,$(GUARDS_ECO_ROUTE_FILES),$(TOP_ECO_SETTINGS) TOP_ECO_FREE_PINS=)
guard-eco_clock_missing:
	$(call guard_case,eco_clock_missing,0937,$(GUARDS_ECO_ROUTE_FILES),$(TOP_ECO_SETTINGS) TOP_ECO_FREE_PINS=)
guard-eco_clock_cut:
	$(call guard_case,eco_clock_cut,0939,$(GUARDS_ECO_ROUTE_FILES),$(TOP_ECO_SETTINGS) TOP_ECO_FREE_PINS=)

# The IR check's guards in its spread model (a bank in another orientation, a bank pin shape off M5
# or not upright), each on a scratch copy of the final database with the fault planted by
# tests/cases/guards/ir_plant.tcl. A case passes only if the check fails with its guard's message.
.PHONY: guards-ir
guards-ir:
	@status=0; mkdir -p $(GUARDS_OUT)/ir; \
	for item in orient layer flat; do \
	  case $$item in orient) expect="is placed R180";; layer) expect="has a pin shape off M5";; \
	    flat) expect="has a pin shape that is not an upright strap";; esac; \
	  odb=$(abspath $(GUARDS_OUT))/ir/$$item.odb; \
	  GUARD_IR_ODB=$(TOP_IR_ODB) GUARD_IR_CASE=$$item GUARD_IR_OUT=$$odb \
	    openroad -exit -no_init -no_splash tests/cases/guards/ir_plant.tcl > $(GUARDS_OUT)/ir/$$item.plant.log 2>&1; \
	  if ! grep -q "^ir_plant: $$item planted" $(GUARDS_OUT)/ir/$$item.plant.log || [ ! -f $$odb ]; then \
	    echo "guard ir $$item: FAIL, the fault was not planted (see $(GUARDS_OUT)/ir/$$item.plant.log)"; status=1; continue; fi; \
	  if $(MAKE) --no-print-directory top-ir TOP_IR_ODB=$$odb TOP_IR_SPEF=$(TOP_IR_SPEF) TOP_IR_OUT=$(GUARDS_OUT)/ir/$$item \
	      > $(GUARDS_OUT)/ir/$$item.log 2>&1; then \
	    echo "guard ir $$item: FAIL, the check passed its planted fault"; status=1; \
	  elif grep -q "^ir_top: FAIL .*$$expect" $(GUARDS_OUT)/ir/$$item/ir_top.log; then \
	    echo "guard ir $$item: pass, $$(grep -m1 '^ir_top: FAIL' $(GUARDS_OUT)/ir/$$item/ir_top.log)"; \
	  else \
	    echo "guard ir $$item: FAIL, the check failed otherwise:"; grep -m3 'FAIL\|ERROR' $(GUARDS_OUT)/ir/$$item/ir_top.log; status=1; \
	  fi; \
	  rm -f $$odb; \
	done; exit $$status

# Flat timing's guards on the bank inputs that it lists for the second ECO, at SS on the final
# databases: a bank netlist that declares its input chk_mask as inout (the first pin inside the bank
# is then on a net named after a bank port that is no input), and paths whose startpoint lies on none
# of their pins (planted by tests/cases/guards/flat_startpoint.tcl). An assign between the port and
# its load (chk_mask[1] to a wire of another name) was tried first and did not trip the guard; the
# list then held 92 drivers, and why sta did not see the other name was not examined.
GUARDS_FLAT_MARGIN := 60
GUARDS_FLAT_ENV = FLAT_CORNER=SS FLAT_LIB_DIR=$(FLAT_LIB_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TOP_ESTIMATED=0 FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_SIGNOFF_JSON=$(GUARDS_OUT)/flat/none \
	FLAT_ENFORCE=0 FLAT_BANK_DRIVERS_MARGIN=$(GUARDS_FLAT_MARGIN)
.PHONY: guards-flat
guards-flat:
	@mkdir -p $(GUARDS_OUT)/flat; status=0; \
	sed -e 's/^ input \[7:0\] chk_mask;$$/ inout [7:0] chk_mask;/' $(FLAT_BANK_NETLIST) > $(GUARDS_OUT)/flat/bank_inout.v; \
	if ! grep -q '^ inout \[7:0\] chk_mask;$$' $(GUARDS_OUT)/flat/bank_inout.v; then \
	  echo "guard flat direction: FAIL, chk_mask was not made inout in $(GUARDS_OUT)/flat/bank_inout.v"; status=1; \
	else \
	  $(GUARDS_FLAT_ENV) FLAT_REPORT=$(GUARDS_OUT)/flat/direction.rpt FLAT_BANK_NETLIST=$(GUARDS_OUT)/flat/bank_inout.v \
	    FLAT_BANK_DRIVERS=$(GUARDS_OUT)/flat/direction_drivers.txt \
	    timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	    > $(GUARDS_OUT)/flat/direction.log 2>&1; \
	  if grep -q '^flat_timing: FAIL SS bank drivers: .* is not on a net named after an input of' $(GUARDS_OUT)/flat/direction.log; then \
	    echo "guard flat direction: pass, $$(grep -m1 '^flat_timing: FAIL' $(GUARDS_OUT)/flat/direction.log)"; \
	  else echo "guard flat direction: FAIL, see $(GUARDS_OUT)/flat/direction.log:"; grep -m3 'flat_timing:\|Error' $(GUARDS_OUT)/flat/direction.log; status=1; fi; \
	fi; \
	$(GUARDS_FLAT_ENV) FLAT_REPORT=$(GUARDS_OUT)/flat/startpoint.rpt FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_BANK_DRIVERS=$(GUARDS_OUT)/flat/startpoint_drivers.txt GUARD_FLAT_SCRIPT=scripts/flat_timing.tcl \
	  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit tests/cases/guards/flat_startpoint.tcl \
	  > $(GUARDS_OUT)/flat/startpoint.log 2>&1; \
	if grep -q '^flat_timing: FAIL SS bank drivers: the startpoint rst_n is not among its path' $(GUARDS_OUT)/flat/startpoint.log; then \
	  echo "guard flat startpoint: pass, $$(grep -m1 '^flat_timing: FAIL' $(GUARDS_OUT)/flat/startpoint.log)"; \
	else echo "guard flat startpoint: FAIL, see $(GUARDS_OUT)/flat/startpoint.log:"; grep -m3 'flat_timing:\|Error' $(GUARDS_OUT)/flat/startpoint.log; status=1; fi; \
	exit $$status
