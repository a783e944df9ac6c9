# ldq_top flow with ldq_bank as a hardened macro

TOP_SAVE := $(BUILD)/top
TOP_RESULTS := $(TOP_SAVE)/results/asap7/ldq_top/base
TOP_REPORTS := $(TOP_SAVE)/reports/asap7/ldq_top/base
TOP_LOGS := $(TOP_SAVE)/logs/asap7/ldq_top/base
TOP_STAMP := python3 flow/common/stamp.py

TOP_RTL ?= $(addprefix rtl/,ldq_top.sv ldq_router.sv ldq_insert_skid.sv ldq_check_queue.sv ldq_head_order.sv \
	ldq_bank_arbiter.sv ldq_merge.sv ldq_age_older.sv ldq_retire_flush.sv ldq_regport.sv ldq_regport_front.sv \
	ldq_clock_gate.sv ldq_sync.sv)

# Bank views: those of the routed bank once its flow has written them, else the placed bank's
# abstract, which is what CI builds.
TOP_BANK_VIEWS := $(BUILD)/bank/views
TOP_BANK_VIEW_FILES := $(wildcard $(addprefix $(TOP_BANK_VIEWS)/,ldq_bank.lef ldq_bank_slow.lib ldq_bank_fast.lib))
TOP_BANK_SOURCE := $(if $(filter 3,$(words $(TOP_BANK_VIEW_FILES))),$(TOP_BANK_VIEWS),$(BUILD)/bank)
TOP_BANK_GDS ?= $(if $(filter $(TOP_BANK_VIEWS),$(TOP_BANK_SOURCE)),$(wildcard $(BUILD)/bank/final.gds))
TOP_BANK_LEF ?= $(TOP_BANK_SOURCE)/ldq_bank.lef
TOP_BANK_LIB_SLOW ?= $(TOP_BANK_SOURCE)/ldq_bank_slow.lib
TOP_BANK_LIB_FAST ?= $(TOP_BANK_SOURCE)/ldq_bank_fast.lib

# DFFHQx4 has no scan twin, and the ICG cells that the RTL instantiates must stay usable.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_SAVE) \
	LDQ_ROOT=$(CURDIR) \
	TOP_RTL_FILES="$(abspath $(TOP_RTL))" \
	BANK_LEF=$(abspath $(TOP_BANK_LEF)) \
	BANK_LIB_SLOW=$(abspath $(TOP_BANK_LIB_SLOW)) \
	BANK_LIB_FAST=$(abspath $(TOP_BANK_LIB_FAST)) \
	BANK_GDS="$(abspath $(TOP_BANK_GDS))" \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_SETTINGS := "DONT_USE=$(TOP_DONT_USE)"
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST) flow/top/config.mk \
	flow/top/flow.sdc constraints/ldq_top_func.sdc constraints/ldq_top_io.sdc $(BUILD)/platform/asap7/.source_key
TOP_FLOORPLAN_INPUTS = $(TOP_SAVE)/synth.stamp flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/floorplan_post.tcl \
	flow/common/scan_swap.tcl flow/common/tapcell.tcl flow/top/clock_ports.tcl
TOP_PLACE_INPUTS = $(TOP_SAVE)/floorplan.stamp flow/top/global_place_pre.tcl flow/top/global_place_post.tcl flow/top/strap_blockages.tcl flow/top/detail_place_post.tcl \
	flow/common/scan_stitch.tcl flow/common/vt_check.tcl
TOP_CTS_INPUTS = $(TOP_SAVE)/place.stamp flow/top/backend.mk flow/top/cts_pre.tcl flow/top/cts_post.tcl \
	flow/top/bank_clocks.tcl flow/top/clock_place.tcl flow/top/clock_leaves.tcl flow/top/clock_balance.tcl flow/common/clock_tree.tcl flow/top/flow.sdc constraints/ldq_top_func.sdc \
	constraints/ldq_top_io.sdc
TOP_GLOBAL_ROUTE_INPUTS = $(TOP_SAVE)/cts.stamp flow/top/global_route_pre.tcl
TOP_ROUTE_INPUTS = $(TOP_SAVE)/global_route.stamp flow/top/backend.mk
# The detailed router runs alone on the machine and repeats itself exactly at a fixed thread count.
TOP_ROUTE_THREADS := 12
# Pins whose nets' wires the first ECO's route removes from its first attempt (top_eco_route)
TOP_ECO_FREE_SEED := flow/top/eco_free_pins.txt
TOP_ECO_INPUTS = $(TOP_SAVE)/route.stamp flow/top/eco.tcl flow/top/eco_extract.tcl flow/top/eco_route.tcl flow/top/eco_free_nets.tcl \
	$(TOP_ECO_FREE_SEED) \
	flow/top/global_route_pre.tcl flow/common/clock_tree.tcl
TOP_ECO2_INPUTS = $(TOP_SAVE)/eco.stamp flow/top/eco2.tcl flow/top/eco2_extract.tcl \
	flow/top/eco2_route.tcl flow/top/eco_free_nets.tcl flow/top/global_route_pre.tcl scripts/flat_timing.tcl mk/flat.mk constraints/ldq_top_func.sdc \
	$(BUILD)/bank/final.v $(BUILD)/bank/final.spef
TOP_ECO3_INPUTS = $(TOP_SAVE)/eco2.stamp flow/top/eco3.tcl flow/top/eco3_extract.tcl flow/top/eco3_route.tcl \
	flow/top/eco_free_nets.tcl flow/top/global_route_pre.tcl flow/top/flow.sdc constraints/ldq_top_func.sdc constraints/ldq_top_io.sdc
TOP_FINAL_INPUTS = $(TOP_SAVE)/eco3.stamp flow/top/fill_pre.tcl flow/top/final_report_pre.tcl $(TOP_BANK_GDS)

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-eco2 top-eco3 top-final top-place-timing top-picture \
	top-layout-picture check-top-floorplan

# The bank views come from the bank flow's abstract. Once they exist, their content is part of the
# synthesis key, so a new abstract reruns the top.
$(BUILD)/bank/ldq_bank.lef $(BUILD)/bank/ldq_bank_slow.lib $(BUILD)/bank/ldq_bank_fast.lib &:
	$(MAKE) bank-abstract

top-synth: platform $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST)
	@mkdir -p $(TOP_SAVE)
	@if $(TOP_STAMP) check $(TOP_SAVE)/synth.stamp $(TOP_SETTINGS) -- $(TOP_SYNTH_INPUTS); then \
	  echo "top-synth: inputs unchanged, $(TOP_SAVE)/synth.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/synth.stamp && \
	  $(ORFS_TOP) clean_synth && $(ORFS_TOP) synth && \
	  cp $(TOP_RESULTS)/1_synth.odb $(TOP_SAVE)/synth.odb && \
	  cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_SAVE)/synth.v && \
	  cp $(TOP_REPORTS)/synth_stat.txt $(TOP_SAVE)/synth_stat.txt && \
	  $(TOP_STAMP) write $(TOP_SAVE)/synth.stamp $(TOP_SETTINGS) -- $(TOP_SYNTH_INPUTS); \
	fi

top-floorplan: top-synth
	@if $(TOP_STAMP) check $(TOP_SAVE)/floorplan.stamp $(TOP_SETTINGS) -- $(TOP_FLOORPLAN_INPUTS); then \
	  echo "top-floorplan: inputs unchanged, $(TOP_SAVE)/floorplan.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/floorplan.stamp && \
	  $(ORFS_TOP) do-floorplan && \
	  cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_SAVE)/floorplan.odb && \
	  $(TOP_STAMP) write $(TOP_SAVE)/floorplan.stamp $(TOP_SETTINGS) -- $(TOP_FLOORPLAN_INPUTS); \
	fi

top-place: top-floorplan
	@if $(TOP_STAMP) check $(TOP_SAVE)/place.stamp $(TOP_SETTINGS) -- $(TOP_PLACE_INPUTS); then \
	  echo "top-place: inputs unchanged, $(TOP_SAVE)/place.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/place.stamp && \
	  $(ORFS_TOP) do-place && \
	  cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_SAVE)/global_place.odb && \
	  cp $(TOP_RESULTS)/3_place.odb $(TOP_SAVE)/place.odb && \
	  cp $(TOP_RESULTS)/3_place.sdc $(TOP_SAVE)/place.sdc && \
	  $(TOP_STAMP) write $(TOP_SAVE)/place.stamp $(TOP_SETTINGS) -- $(TOP_PLACE_INPUTS); \
	fi

# Each stage starts from the saved database of the one before, so that a rerun of an earlier
# stage in the ORFS work area cannot leak into it.
top-cts: top-place
	@if $(TOP_STAMP) check $(TOP_SAVE)/cts.stamp $(TOP_SETTINGS) -- $(TOP_CTS_INPUTS); then \
	  echo "top-cts: inputs unchanged, $(TOP_SAVE)/cts.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/cts.stamp && \
	  cp $(TOP_SAVE)/place.odb $(TOP_RESULTS)/3_place.odb && \
	  cp $(TOP_SAVE)/place.sdc $(TOP_RESULTS)/3_place.sdc && \
	  $(ORFS_TOP) do-cts && \
	  cp $(TOP_RESULTS)/4_cts.odb $(TOP_SAVE)/cts.odb && \
	  cp $(TOP_RESULTS)/4_cts.sdc $(TOP_SAVE)/cts.sdc && \
	  $(TOP_STAMP) write $(TOP_SAVE)/cts.stamp $(TOP_SETTINGS) -- $(TOP_CTS_INPUTS); \
	fi

# Global route with repair, judged before any detailed route
top-global-route: top-cts
	@if $(TOP_STAMP) check $(TOP_SAVE)/global_route.stamp $(TOP_SETTINGS) -- $(TOP_GLOBAL_ROUTE_INPUTS); then \
	  echo "top-global-route: inputs unchanged, $(TOP_SAVE)/global_route.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/global_route.stamp && \
	  cp $(TOP_SAVE)/cts.odb $(TOP_RESULTS)/4_cts.odb && \
	  cp $(TOP_SAVE)/cts.sdc $(TOP_RESULTS)/4_cts.sdc && \
	  $(ORFS_TOP) do-5_1_grt && \
	  cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_SAVE)/global_route.odb && \
	  cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_SAVE)/route.sdc && \
	  cp $(TOP_RESULTS)/route.guide $(TOP_SAVE)/route.guide && \
	  $(TOP_STAMP) write $(TOP_SAVE)/global_route.stamp $(TOP_SETTINGS) -- $(TOP_GLOBAL_ROUTE_INPUTS); \
	fi

# Detailed routing starts only from a global route without overflow.
top-route: top-global-route
	@if $(TOP_STAMP) check $(TOP_SAVE)/route.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS)" -- $(TOP_ROUTE_INPUTS); then \
	  echo "top-route: inputs unchanged, $(TOP_SAVE)/route.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/route.stamp && \
	  cp $(TOP_SAVE)/global_route.odb $(TOP_RESULTS)/5_1_grt.odb && \
	  cp $(TOP_SAVE)/route.sdc $(TOP_RESULTS)/5_1_grt.sdc && \
	  cp $(TOP_SAVE)/route.guide $(TOP_RESULTS)/route.guide && \
	  $(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route && \
	  cp $(TOP_RESULTS)/5_2_route.odb $(TOP_SAVE)/route.odb && \
	  $(TOP_STAMP) write $(TOP_SAVE)/route.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS)" -- $(TOP_ROUTE_INPUTS); \
	fi

# Detailed route of an ECO stage, $(1) its script and $(2) its log stem, with $(3) as settings and
# $(4) an optional list of pins whose nets' wires are removed from the first attempt on. The router
# can stop with DRT-1231 (a pin without an access point) on a net whose wires the ECO kept: the pins
# that it names are then added to $(2)_free_pins.txt and the route runs again from the same placed
# database with those nets' wires removed as well, up to TOP_ECO_ROUTE_ATTEMPTS times. Any other
# failure ends the stage.
TOP_ECO_ROUTE_ATTEMPTS := 4
define top_eco_route
{ free=$(abspath $(TOP_RESULTS))/$(2)_free_pins.txt; rm -f $$free; $(if $(4),test -f $(4) || exit 1; { grep -v '^#' $(4) || true; } > $$free;) attempt=1; \
  while ! $(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_THREADS) $(3) TOP_ECO_FREE_PINS=$$free run RUN_SCRIPT=$(CURDIR)/$(1) \
      RUN_LOG_NAME_STEM=$(2)_$$attempt; do \
    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_LOGS)/$(2)_$$attempt.log); \
    if [ -z "$$pins" ]; then echo "$(2): route attempt $$attempt failed without DRT-1231"; exit 1; fi; \
    if [ $$attempt -ge $(TOP_ECO_ROUTE_ATTEMPTS) ]; then echo "$(2): DRT-1231 after $$attempt attempts"; exit 1; fi; \
    echo "$$pins" >> $$free; echo "$(2): attempt $$attempt stopped with DRT-1231 on $$pins; routing again"; \
    attempt=$$((attempt + 1)); \
  done; \
  echo "$(2): routed in attempt $$attempt"; }
endef

# ECO on the routed database from its extraction: clock buffers upsized or split where a clock pin
# is over 57 ps at SS, then hold and setup repair with 5 ps of margin, and legalisation of the
# changed cells alone. Every unchanged net keeps its wires and the changed nets are routed around
# them (TOP_ECO_ROUTE = kept).
TOP_ECO_SETTINGS = TOP_ECO_CLOCK_SLEW=57 TOP_ECO_HOLD_MARGIN=5 TOP_ECO_SETUP_MARGIN=5 TOP_ECO_ROUTE=kept
top-eco: top-route
	@if $(TOP_STAMP) check $(TOP_SAVE)/eco.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS) $(TOP_ECO_SETTINGS)" -- $(TOP_ECO_INPUTS); then \
	  echo "top-eco: inputs unchanged, $(TOP_SAVE)/eco.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/eco.stamp && \
	  cp $(TOP_SAVE)/route.odb $(TOP_RESULTS)/5_2_route.odb && \
	  cp $(TOP_SAVE)/route.sdc $(TOP_RESULTS)/5_1_grt.sdc && \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_THREADS) $(TOP_ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco && \
	  $(call top_eco_route,flow/top/eco_route.tcl,5_4_eco_route,$(TOP_ECO_SETTINGS),$(TOP_ECO_FREE_SEED)) && \
	  cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_SAVE)/eco.odb && \
	  $(TOP_STAMP) write $(TOP_SAVE)/eco.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS) $(TOP_ECO_SETTINGS)" -- $(TOP_ECO_INPUTS); \
	fi

# Second ECO on the first one's extraction, with flat timing at SS. Each top net into a bank on a
# setup path within 40 ps in flat timing gets a repeater where its bank inputs are over 150 ps, the
# views' transition limit, then setup repair at 25 ps and hold repair at 8 ps through the views. The
# changed nets get new guides and are routed around the wires kept (TOP_ECO_ROUTE = kept). The margin
# of 40 ps covers the shift that the full route of the first ECO gave nets without a repeater: a bank
# input net at +10 ps or more before the route read -15.8 ps after it with a margin of 10 ps
# (runs/top_eco_2). Up to release 2.0 this stage also gave each listed bank input an output delay that
# made it read its flat slack, since the views then read up to 46 ps above flat timing; views with
# check tables read within 2.4 ps of it (runs/top_route_8), so those targets were removed.
TOP_ECO2_FLAT_MARGIN := 40
TOP_ECO2_SETTINGS = TOP_ECO_BANK_SLEW=150 TOP_ECO_HOLD_MARGIN=8 TOP_ECO_SETUP_MARGIN=25 TOP_ECO2_FLAT_MARGIN=$(TOP_ECO2_FLAT_MARGIN) \
	TOP_ECO_ROUTE=kept
TOP_ECO2_FLAT := $(TOP_SAVE)/eco2_flat
top-eco2: top-eco
	@if $(TOP_STAMP) check $(TOP_SAVE)/eco2.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS) $(TOP_ECO2_SETTINGS)" -- $(TOP_ECO2_INPUTS); then \
	  echo "top-eco2: inputs unchanged, $(TOP_SAVE)/eco2.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/eco2.stamp && \
	  cp $(TOP_SAVE)/eco.odb $(TOP_RESULTS)/5_4_eco.odb && \
	  cp $(TOP_SAVE)/route.sdc $(TOP_RESULTS)/5_1_grt.sdc && \
	  $(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/top/eco2_extract.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract && \
	  { $(MAKE) --no-print-directory flat-timing FLAT_OUT=$(TOP_ECO2_FLAT) FLAT_CORNERS=SS FLAT_ENFORCE=0 \
	      FLAT_TOP_NETLIST=$(TOP_RESULTS)/5_5_eco2_in.v FLAT_TOP_SPEF=$(TOP_RESULTS)/5_5_eco2_in.spef \
	      FLAT_SIGNOFF_JSON=$(TOP_ECO2_FLAT)/none FLAT_BANK_DRIVERS=$(TOP_ECO2_FLAT)/drivers.txt \
	      FLAT_BANK_DRIVERS_MARGIN=$(TOP_ECO2_FLAT_MARGIN) && \
	    test -f $(TOP_ECO2_FLAT)/drivers.txt; } && \
	  $(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_THREADS) $(TOP_ECO2_SETTINGS) \
	    TOP_ECO_BANK_DRIVERS=$(abspath $(TOP_ECO2_FLAT))/drivers.txt \
	    run RUN_SCRIPT=$(CURDIR)/flow/top/eco2.tcl RUN_LOG_NAME_STEM=5_5_eco2 && \
	  $(call top_eco_route,flow/top/eco2_route.tcl,5_5_eco2_route,$(TOP_ECO2_SETTINGS)) && \
	  cp $(TOP_RESULTS)/5_5_eco2.odb $(TOP_SAVE)/eco2.odb && \
	  $(TOP_STAMP) write $(TOP_SAVE)/eco2.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS) $(TOP_ECO2_SETTINGS)" -- $(TOP_ECO2_INPUTS); \
	fi

# Third ECO: rounds of checks and repairs on the extraction of the last route (eco3.tcl). Each round
# extracts the database that the round before routed, checks the slew and capacitance limits (Liberty's,
# or 300 ps where that is higher) and setup and hold at 3 ps, and where any fails, sizes up or splits the
# nets over 270 ps and repairs setup at 12 ps and hold at 6 ps, by sizing alone for setup; its changed
# nets are then routed around the wires kept. After TOP_ECO3_ROUNDS repairing rounds one more round
# only checks and reports. The stage keeps the last routed database either way, and sign-off judges it.
TOP_ECO3_ROUNDS := 2
TOP_ECO3_SETTINGS = TOP_ECO3_SLEW_CLEAN=300 TOP_ECO3_SLEW_TARGET=270 TOP_ECO3_SETUP_CLEAN=3 TOP_ECO3_HOLD_CLEAN=3 \
	TOP_ECO3_SETUP_MARGIN=12 TOP_ECO3_HOLD_MARGIN=6 TOP_ECO3_ROUNDS=$(TOP_ECO3_ROUNDS)
top-eco3: top-eco2
	@if $(TOP_STAMP) check $(TOP_SAVE)/eco3.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS) $(TOP_ECO3_SETTINGS)" -- $(TOP_ECO3_INPUTS); then \
	  echo "top-eco3: inputs unchanged, $(TOP_SAVE)/eco3.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/eco3.stamp && \
	  cp $(TOP_SAVE)/eco2.odb $(TOP_RESULTS)/5_6_eco3_r0.odb && \
	  cp $(TOP_SAVE)/route.sdc $(TOP_RESULTS)/5_1_grt.sdc && \
	  round=1 && \
	  while :; do \
	    in=5_6_eco3_r$$((round - 1)).odb; stem=5_6_eco3_r$$round; \
	    repair=$$([ $$round -le $(TOP_ECO3_ROUNDS) ] && echo 1 || echo 0); \
	    $(ORFS_TOP) TOP_ECO3_IN=$$in TOP_ECO3_SPEF=$$stem.spef run RUN_SCRIPT=$(CURDIR)/flow/top/eco3_extract.tcl \
	      RUN_LOG_NAME_STEM=$${stem}_extract || exit 1; \
	    $(ORFS_TOP) NUM_CORES=$(TOP_ROUTE_THREADS) $(TOP_ECO3_SETTINGS) TOP_ECO3_IN=$$in TOP_ECO3_SPEF=$$stem.spef \
	      TOP_ECO3_OUT=$$stem TOP_ECO3_REPAIR=$$repair run RUN_SCRIPT=$(CURDIR)/flow/top/eco3.tcl RUN_LOG_NAME_STEM=$$stem || exit 1; \
	    if [ -f $(TOP_RESULTS)/$$stem.clean ] || [ $$repair -eq 0 ]; then \
	      echo "top-eco3: round $$round $$([ -f $(TOP_RESULTS)/$$stem.clean ] && echo 'found nothing to repair' || echo 'left the checks above failing'); $$in kept"; \
	      cp $(TOP_RESULTS)/$$in $(TOP_RESULTS)/5_6_eco3.odb || exit 1; \
	      break; \
	    fi; \
	    $(call top_eco_route,flow/top/eco3_route.tcl,$${stem}_route,$(TOP_ECO3_SETTINGS) TOP_ECO3_OUT=$$stem) || exit 1; \
	    round=$$((round + 1)); \
	  done && \
	  cp $(TOP_RESULTS)/5_6_eco3.odb $(TOP_SAVE)/eco3.odb && \
	  $(TOP_STAMP) write $(TOP_SAVE)/eco3.stamp $(TOP_SETTINGS) "THREADS=$(TOP_ROUTE_THREADS) $(TOP_ECO3_SETTINGS)" -- $(TOP_ECO3_INPUTS); \
	fi

# Filler cells, final report with extraction, GDS and the final netlist
top-final: top-eco3
	@if $(TOP_STAMP) check $(TOP_SAVE)/final.stamp $(TOP_SETTINGS) -- $(TOP_FINAL_INPUTS); then \
	  echo "top-final: inputs unchanged, $(TOP_SAVE)/final.odb kept"; \
	else \
	  rm -f $(TOP_SAVE)/final.stamp && \
	  cp $(TOP_SAVE)/eco3.odb $(TOP_RESULTS)/5_2_route.odb && \
	  cp $(TOP_SAVE)/route.sdc $(TOP_RESULTS)/5_1_grt.sdc && \
	  $(ORFS_TOP) PRE_FILLCELL_TCL=$(CURDIR)/flow/top/fill_pre.tcl do-5_3_fillcell do-5_route do-5_route.sdc do-finish && \
	  $(ORFS_TOP) do-gds && \
	  for file in odb gds v sdc spef; do cp $(TOP_RESULTS)/6_final.$$file $(TOP_SAVE)/final.$$file || exit 1; done && \
	  $(TOP_STAMP) write $(TOP_SAVE)/final.stamp $(TOP_SETTINGS) -- $(TOP_FINAL_INPUTS); \
	fi

check-top-floorplan: top-place
	python3 scripts/check_top_floorplan.py --odb $(TOP_SAVE)/place.odb --config flow/top/config.mk

TOP_SLOW_LIBS = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,\
	$(BUILD)/platform/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(TOP_BANK_LIB_SLOW)

top-place-timing: top-place
	set -o pipefail; TOP_ODB=$(TOP_SAVE)/place.odb TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" PLATFORM_DIR=$(BUILD)/platform/asap7 \
	  openroad -exit -no_init -threads 6 flow/top/place_timing.tcl 2>&1 | tee $(TOP_SAVE)/place_timing.txt

top-picture: top-place
	echo "read_db $(TOP_SAVE)/place.odb; write_def $(TOP_SAVE)/place.def" | openroad -exit -no_init -threads 1
	$(PYTHON_EXE) flow/common/layout_png.py $(TOP_SAVE)/place.def $(TOP_SAVE)/place.png \
	  $(abspath $(BUILD)/platform/asap7/lef/asap7_tech_1x_201209.lef \
	    $(sort $(wildcard $(BUILD)/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) $(TOP_BANK_LEF))

top-layout-picture: top-final
	echo "read_db $(TOP_SAVE)/final.odb; write_def $(TOP_SAVE)/final.def" | openroad -exit -no_init -threads 1
	$(PYTHON_EXE) flow/common/layout_png.py $(TOP_SAVE)/final.def $(TOP_SAVE)/final.png \
	  $(abspath $(BUILD)/platform/asap7/lef/asap7_tech_1x_201209.lef \
	    $(sort $(wildcard $(BUILD)/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) $(TOP_BANK_LEF))
