# Platform copy and the ldq_bank flow from synthesis to its views

PYTHON ?= python3
PYTHON_EXE ?= python3
SETS ?= 64
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_COPY := $(BUILD)/platform/asap7
PLATFORM_KEY := $(PLATFORM_COPY)/.source_key
STAMP := $(PYTHON) flow/common/stamp.py

# Thread count is fixed so that placement and routing repeat exactly.
BANK_THREADS := 6

# DFFHQx4 has no scan twin, and the ICG cells that the RTL instantiates must stay usable.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Synthesis maps to LVT alone, because with every flavour ABC made half the cells SLVT.
# The resizer may still use RVT and SLVT on the paths that need them.
BANK_DONT_USE_SYNTH := $(BANK_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

BANK_VARIANT := $(if $(filter 64,$(SETS)),base,sets$(SETS))
BANK_SAVE := $(BUILD)/bank$(if $(filter 64,$(SETS)),,/sets$(SETS))
BANK_RESULTS := $(BUILD)/bank/results/asap7/ldq_bank/$(BANK_VARIANT)
BANK_REPORTS := $(BUILD)/bank/reports/asap7/ldq_bank/$(BANK_VARIANT)
BANK_RTL ?= $(addprefix rtl/,ldq_bank.sv ldq_bank_check.sv ldq_bank_entries.sv ldq_bank_insert.sv ldq_way_ram.sv \
	ldq_age_older.sv ldq_check_compare.sv ldq_sram_32x46.sv ldq_clock_gate.sv)

ORFS_BANK = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/bank \
	FLOW_VARIANT=$(BANK_VARIANT) \
	SETS=$(SETS) \
	BANK_RTL="$(abspath $(BANK_RTL))" \
	NUM_CORES=$(BANK_THREADS)

BANK_SETTINGS := SETS=$(SETS) THREADS=$(BANK_THREADS) "DONT_USE=$(BANK_DONT_USE)" "DONT_USE_SYNTH=$(BANK_DONT_USE_SYNTH)"
BANK_SYNTH_INPUTS = $(BANK_RTL) flow/bank/config.mk constraints/ldq_bank_func.sdc constraints/ldq_bank_io.sdc $(PLATFORM_KEY)
BANK_FLOORPLAN_INPUTS = $(BANK_SAVE)/synth.stamp flow/bank/outline.mk flow/bank/macros.tcl flow/bank/pins.tcl \
	flow/bank/pdn.tcl flow/bank/pdn_post.tcl flow/bank/floorplan_post.tcl flow/common/scan_swap.tcl flow/common/clock_gates.tcl \
	flow/common/tapcell.tcl
BANK_PLACE_INPUTS = $(BANK_SAVE)/floorplan.stamp flow/bank/global_place_post.tcl flow/bank/detail_place_post.tcl \
	flow/common/scan_stitch.tcl flow/common/vt_check.tcl
BANK_CTS_INPUTS = $(BANK_SAVE)/place.stamp flow/bank/backend.mk flow/bank/cts_pre.tcl flow/bank/cts_post.tcl \
	flow/common/macro_clocks.tcl flow/common/clock_tree.tcl constraints/ldq_bank_func.sdc constraints/ldq_bank_io.sdc
BANK_ROUTE_INPUTS = $(BANK_SAVE)/cts.stamp
BANK_FINAL_INPUTS = $(BANK_SAVE)/route.stamp
BANK_VIEWS_INPUTS = $(BANK_SAVE)/final.stamp flow/bank/abstract.tcl flow/bank/view_checks.tcl flow/bank/view_tables.py constraints/ldq_bank_func.sdc \
	constraints/ldq_bank_io.sdc
BANK_VIEWS := $(BANK_SAVE)/views

.PHONY: platform bank-synth bank-outline bank-floorplan bank-place bank-cts bank-route bank-final bank-views \
	bank-abstract bank-picture bank-layout-picture bank-clock-report check-macros check-floorplan check-faults ci-flow

platform:
	$(PYTHON) flow/platform/make_platform.py --dest $(PLATFORM_COPY)

bank-synth: platform
	@mkdir -p $(BANK_SAVE)
	@if $(STAMP) check $(BANK_SAVE)/synth.stamp $(BANK_SETTINGS) -- $(BANK_SYNTH_INPUTS); then \
	  echo "bank-synth: inputs unchanged, $(BANK_SAVE)/synth.odb kept"; \
	else \
	  rm -f $(BANK_SAVE)/synth.stamp && \
	  $(ORFS_BANK) clean_synth && $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE_SYNTH)" synth && \
	  cp $(BANK_RESULTS)/1_synth.odb $(BANK_SAVE)/synth.odb && \
	  cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_SAVE)/synth.v && \
	  cp $(BANK_REPORTS)/synth_stat.txt $(BANK_SAVE)/synth_stat.txt && \
	  $(STAMP) write $(BANK_SAVE)/synth.stamp $(BANK_SETTINGS) -- $(BANK_SYNTH_INPUTS); \
	fi

# Sizes the outline from the current synthesis; the result is committed as flow/bank/outline.mk
bank-outline: bank-synth
	SYNTH_ODB=$(BANK_SAVE)/synth.odb OUTLINE_FILE=flow/bank/outline.mk \
	  openroad -exit -no_init -threads 1 flow/bank/size_outline.tcl

bank-floorplan: bank-synth
	@if $(STAMP) check $(BANK_SAVE)/floorplan.stamp $(BANK_SETTINGS) -- $(BANK_FLOORPLAN_INPUTS); then \
	  echo "bank-floorplan: inputs unchanged, $(BANK_SAVE)/floorplan.odb kept"; \
	else \
	  rm -f $(BANK_SAVE)/floorplan.stamp && \
	  $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" do-floorplan && \
	  cp $(BANK_RESULTS)/2_floorplan.odb $(BANK_SAVE)/floorplan.odb && \
	  $(STAMP) write $(BANK_SAVE)/floorplan.stamp $(BANK_SETTINGS) -- $(BANK_FLOORPLAN_INPUTS); \
	fi

bank-place: bank-floorplan
	@if $(STAMP) check $(BANK_SAVE)/place.stamp $(BANK_SETTINGS) -- $(BANK_PLACE_INPUTS); then \
	  echo "bank-place: inputs unchanged, $(BANK_SAVE)/place.odb kept"; \
	else \
	  rm -f $(BANK_SAVE)/place.stamp && \
	  $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" do-place && \
	  cp $(BANK_RESULTS)/3_3_place_gp.odb $(BANK_SAVE)/global_place.odb && \
	  cp $(BANK_RESULTS)/3_place.odb $(BANK_SAVE)/place.odb && \
	  cp $(BANK_RESULTS)/3_place.sdc $(BANK_SAVE)/place.sdc && \
	  $(STAMP) write $(BANK_SAVE)/place.stamp $(BANK_SETTINGS) -- $(BANK_PLACE_INPUTS); \
	fi

# Each stage starts from the saved database of the one before, so that a rerun of an earlier
# stage in the ORFS work area cannot leak into it.
bank-cts: bank-place
	@if $(STAMP) check $(BANK_SAVE)/cts.stamp $(BANK_SETTINGS) -- $(BANK_CTS_INPUTS); then \
	  echo "bank-cts: inputs unchanged, $(BANK_SAVE)/cts.odb kept"; \
	else \
	  rm -f $(BANK_SAVE)/cts.stamp && \
	  cp $(BANK_SAVE)/place.odb $(BANK_RESULTS)/3_place.odb && \
	  cp $(BANK_SAVE)/place.sdc $(BANK_RESULTS)/3_place.sdc && \
	  $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" do-cts && \
	  cp $(BANK_RESULTS)/4_cts.odb $(BANK_SAVE)/cts.odb && \
	  cp $(BANK_RESULTS)/4_cts.sdc $(BANK_SAVE)/cts.sdc && \
	  $(STAMP) write $(BANK_SAVE)/cts.stamp $(BANK_SETTINGS) -- $(BANK_CTS_INPUTS); \
	fi

bank-route: bank-cts
	@if $(STAMP) check $(BANK_SAVE)/route.stamp $(BANK_SETTINGS) -- $(BANK_ROUTE_INPUTS); then \
	  echo "bank-route: inputs unchanged, $(BANK_SAVE)/route.odb kept"; \
	else \
	  rm -f $(BANK_SAVE)/route.stamp && \
	  cp $(BANK_SAVE)/cts.odb $(BANK_RESULTS)/4_cts.odb && \
	  cp $(BANK_SAVE)/cts.sdc $(BANK_RESULTS)/4_cts.sdc && \
	  $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" do-5_1_grt && \
	  cp $(BANK_RESULTS)/5_1_grt.odb $(BANK_SAVE)/global_route.odb && \
	  cp $(BANK_RESULTS)/5_1_grt.sdc $(BANK_SAVE)/route.sdc && \
	  $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" do-5_2_route && \
	  cp $(BANK_RESULTS)/5_2_route.odb $(BANK_SAVE)/route.odb && \
	  $(STAMP) write $(BANK_SAVE)/route.stamp $(BANK_SETTINGS) -- $(BANK_ROUTE_INPUTS); \
	fi

# Filler cells, final report with extraction, GDS and the final netlist
bank-final: bank-route
	@if $(STAMP) check $(BANK_SAVE)/final.stamp $(BANK_SETTINGS) -- $(BANK_FINAL_INPUTS); then \
	  echo "bank-final: inputs unchanged, $(BANK_SAVE)/final.odb kept"; \
	else \
	  rm -f $(BANK_SAVE)/final.stamp && \
	  cp $(BANK_SAVE)/route.odb $(BANK_RESULTS)/5_2_route.odb && \
	  cp $(BANK_SAVE)/route.sdc $(BANK_RESULTS)/5_1_grt.sdc && \
	  $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" do-5_3_fillcell do-5_route do-5_route.sdc do-finish && \
	  $(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" do-gds && \
	  for file in odb gds v sdc spef; do cp $(BANK_RESULTS)/6_final.$$file $(BANK_SAVE)/final.$$file || exit 1; done && \
	  $(STAMP) write $(BANK_SAVE)/final.stamp $(BANK_SETTINGS) -- $(BANK_FINAL_INPUTS); \
	fi

# Library files of one corner, as the ORFS configuration lists them
bank_libraries = $$($(ORFS_BANK) DONT_USE_CELLS="$(BANK_DONT_USE)" print-$$(echo $(1) | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')

# Check tables of the views: the data inputs' transitions (ps) at which a model is written, and the
# limit that each corner's view puts on those inputs, as the specification's budgets derive them.
BANK_VIEW_SLEWS := 5 20 40 70 110 160
BANK_VIEW_CLOCK_SLEWS := 0 20 40 60
BANK_INPUT_SLEW_LIMIT_slow := 150
BANK_INPUT_SLEW_LIMIT_typical := 150
BANK_INPUT_SLEW_LIMIT_fast := 150
BANK_VIEW_SETTINGS := "VIEW_SLEWS=$(BANK_VIEW_SLEWS)" "VIEW_CLOCK_SLEWS=$(BANK_VIEW_CLOCK_SLEWS)" SLEW_LIMITS=$(BANK_INPUT_SLEW_LIMIT_slow)/$(BANK_INPUT_SLEW_LIMIT_typical)/$(BANK_INPUT_SLEW_LIMIT_fast)

# Views of one corner from one database, one corner a session, since with both corners loaded the
# fast view takes the slow clock-to-output. The constraints leave out the input drivers, which
# write_timing_model would otherwise add into every arc. Arguments: corner, database, views folder,
# SPEF or nothing, log.
define bank_view
PLATFORM_DIR=$(CURDIR)/$(PLATFORM_COPY) BANK_ODB=$(2) $(if $(4),BANK_SPEF=$(4)) BANK_VIEWS=$(3) \
  BANK_LIBS="$(call bank_libraries,$(1))" ABSTRACT_CORNER=$(1) ABSTRACT_SLEWS="$(BANK_VIEW_SLEWS)" ABSTRACT_CLOCK_SLEWS="$(BANK_VIEW_CLOCK_SLEWS)" SDC_NO_DRIVERS=1 \
  openroad -exit -no_init -threads $(BANK_THREADS) flow/bank/abstract.tcl > $(5) 2>&1 && \
  $(PYTHON) flow/bank/view_tables.py --library ldq_bank_$(1) --limit $$(case $(1) in (slow) echo $(BANK_INPUT_SLEW_LIMIT_slow);; (typical) echo $(BANK_INPUT_SLEW_LIMIT_typical);; (fast) echo $(BANK_INPUT_SLEW_LIMIT_fast);; esac) \
    --out $(3)/ldq_bank_$(1).lib $(foreach slew,$(BANK_VIEW_SLEWS),--checks $(slew)=$(3)/ldq_bank_$(1)_at$(slew).checks) \
    $(foreach slew,$(BANK_VIEW_SLEWS),$(slew)=$(3)/ldq_bank_$(1)_at$(slew).lib) >> $(5) 2>&1 || \
  { tail -20 $(5); exit 1; }
endef

bank-views: bank-final
	@mkdir -p $(BANK_VIEWS)
	@if $(STAMP) check $(BANK_VIEWS)/views.stamp $(BANK_SETTINGS) $(BANK_VIEW_SETTINGS) -- $(BANK_VIEWS_INPUTS); then \
	  echo "bank-views: inputs unchanged, $(BANK_VIEWS) kept"; \
	else \
	  rm -f $(BANK_VIEWS)/views.stamp && \
	  for corner in slow fast typical; do \
	    $(call bank_view,$${corner},$(BANK_SAVE)/final.odb,$(BANK_VIEWS),$(BANK_SAVE)/final.spef,$(BANK_VIEWS)/$$corner.log); \
	    grep -h "^worst slack\|^view_tables" $(BANK_VIEWS)/$$corner.log | sed "s/^/bank-views: $$corner /"; \
	  done && \
	  $(STAMP) write $(BANK_VIEWS)/views.stamp $(BANK_SETTINGS) $(BANK_VIEW_SETTINGS) -- $(BANK_VIEWS_INPUTS); \
	fi

# Early views from the placed bank, for the top's floorplan
bank-abstract: bank-place
	@for corner in slow fast typical; do \
	  $(call bank_view,$${corner},$(BANK_SAVE)/place.odb,$(BANK_SAVE),,$(BANK_SAVE)/abstract_$$corner.log); \
	  grep -h "^view_tables" $(BANK_SAVE)/abstract_$$corner.log; \
	done

# Clock tree of the routed bank at each corner. Sign-off holds clock pin slew to 60 ps at the
# typical corner, and the tree is built to meet that limit at the slow corner, so every corner is judged.
BANK_CLOCK_SLEW_LIMIT ?= 60
BANK_CLOCK := $(BANK_SAVE)/clock
bank-clock-report: bank-final
	@mkdir -p $(BANK_CLOCK)
	@failed=""; for corner in slow typical fast; do \
	  PLATFORM_DIR=$(CURDIR)/$(PLATFORM_COPY) CLOCK_ODB=$(BANK_SAVE)/final.odb CLOCK_SPEF=$(BANK_SAVE)/final.spef \
	  CLOCK_SDC=constraints/ldq_bank_func.sdc CLOCK_LIBS="$(call bank_libraries,$$corner)" CLOCK_CORNER=$$corner \
	  CLOCK_REPORT=$(BANK_CLOCK)/$$corner.rpt CLOCK_SLEW_LIMIT=$(BANK_CLOCK_SLEW_LIMIT) \
	  CLOCK_JUDGED=1 \
	  openroad -exit -no_init -no_splash -threads $(BANK_THREADS) scripts/clock_report.tcl > $(BANK_CLOCK)/$$corner.log 2>&1; \
	  status=$$?; grep -h "^clock_report" $(BANK_CLOCK)/$$corner.log | sort -u; \
	  if [ $$status -ne 0 ] || ! grep -q "^clock_report: $$corner done" $(BANK_CLOCK)/$$corner.log; then \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bank-clock-report: FAIL at$$failed"; exit 1; fi

BANK_PICTURE_LEFS = $(abspath $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef \
	$(sort $(wildcard $(PLATFORM_COPY)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) $(PLATFORM_COPY)/lef/fakeregfile_32x46.lef)

bank-picture: bank-place
	echo "read_db $(BANK_SAVE)/place.odb; write_def $(BANK_SAVE)/place.def" | openroad -exit -no_init -threads 1
	$(PYTHON_EXE) flow/common/layout_png.py $(BANK_SAVE)/place.def $(BANK_SAVE)/place.png $(BANK_PICTURE_LEFS)

bank-layout-picture: bank-final
	echo "read_db $(BANK_SAVE)/final.odb; write_def $(BANK_SAVE)/final.def" | openroad -exit -no_init -threads 1
	$(PYTHON_EXE) flow/common/layout_png.py $(BANK_SAVE)/final.def $(BANK_SAVE)/final.png $(BANK_PICTURE_LEFS)

check-macros: bank-synth
	$(PYTHON) scripts/check_macros.py --level bank \
	  --netlist $(BANK_SAVE)/synth.v \
	  --odb $(wildcard $(BANK_SAVE)/*.odb) \
	  --settings $(wildcard flow/*/*.mk flow/*/*.tcl flow/*/*.sdc constraints/*.sdc mk/*.mk)

check-floorplan: bank-place
	$(PYTHON) scripts/check_floorplan.py --odb $(BANK_SAVE)/place.odb --config flow/bank/config.mk

# Each planted fault is applied to a scratch copy of the flow files, and its check must fail there.
FAULT_COPY := $(BUILD)/bank/faults
check-faults: bank-place
	@for patch in tests/cases/faults/check_*.patch; do \
	  case $$patch in */check_vt_*) continue ;; esac; \
	  name=$$(basename $$patch .patch); copy=$(FAULT_COPY)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r flow constraints mk $$copy/ && \
	  patch -s -d $$copy -p1 < $$patch || exit 1; \
	  case $$name in \
	    check_macros_*) command="$(PYTHON) scripts/check_macros.py --level bank --netlist $(BANK_SAVE)/synth.v \
	      --settings $$copy/flow/bank/config.mk" ;; \
	    check_floorplan_*) command="$(PYTHON) scripts/check_floorplan.py --odb $(BANK_SAVE)/place.odb \
	      --config $$copy/flow/bank/config.mk" ;; \
	    *) echo "check-faults: no check for $$name"; exit 1 ;; \
	  esac; \
	  if $$command > $$copy.log 2>&1; then echo "check-faults: $$name was not caught"; exit 1; fi; \
	  echo "check-faults: $$name caught: $$(grep -m1 FAIL $$copy.log)"; \
	done

ci-flow: platform bank-place check-macros check-floorplan

# The join must refuse models that differ outside their checks, and timer checks that do not match the
# models without derates: one placed model gets another pin capacitance, then one check is moved 0.1 ps.
VIEW_TABLES_PLANTED := $(BUILD)/bank/view_tables_planted
.PHONY: view-tables-planted
view-tables-planted: $(BUILD)/bank/ldq_bank_slow.lib
	@rm -rf $(VIEW_TABLES_PLANTED) && mkdir -p $(VIEW_TABLES_PLANTED)
	@for slew in $(BANK_VIEW_SLEWS); do cp $(BUILD)/bank/ldq_bank_slow_at$$slew.lib $(VIEW_TABLES_PLANTED)/; done
	@sed -i '0,/capacitance : [0-9.]*;/s//capacitance : 9.9999;/' $(VIEW_TABLES_PLANTED)/ldq_bank_slow_at40.lib
	@if cmp -s $(BUILD)/bank/ldq_bank_slow_at40.lib $(VIEW_TABLES_PLANTED)/ldq_bank_slow_at40.lib; then \
	  echo "view-tables-planted: FAIL the fault was not planted"; exit 1; fi
	@if $(PYTHON) flow/bank/view_tables.py --library planted --limit 150 --out $(VIEW_TABLES_PLANTED)/joined.lib \
	    $(foreach slew,$(BANK_VIEW_SLEWS),$(slew)=$(VIEW_TABLES_PLANTED)/ldq_bank_slow_at$(slew).lib); then \
	  echo "view-tables-planted: FAIL the join took models that differ outside their checks"; exit 1; \
	else \
	  echo "view-tables-planted: pass, the join refused the planted model"; \
	fi
	@for slew in $(BANK_VIEW_SLEWS); do cp $(BUILD)/bank/ldq_bank_slow_at$$slew.lib $(BUILD)/bank/ldq_bank_slow_at$$slew.checks \
	  $(VIEW_TABLES_PLANTED)/; done
	@awk '!done && !/^#/ { $$5 = sprintf("%.5f", $$5 + 0.1); done = 1 } { print }' \
	  $(BUILD)/bank/ldq_bank_slow_at70.checks > $(VIEW_TABLES_PLANTED)/ldq_bank_slow_at70.checks
	@if $(PYTHON) flow/bank/view_tables.py --library planted --limit 150 --out $(VIEW_TABLES_PLANTED)/joined.lib \
	    $(foreach slew,$(BANK_VIEW_SLEWS),--checks $(slew)=$(VIEW_TABLES_PLANTED)/ldq_bank_slow_at$(slew).checks) \
	    $(foreach slew,$(BANK_VIEW_SLEWS),$(slew)=$(VIEW_TABLES_PLANTED)/ldq_bank_slow_at$(slew).lib); then \
	  echo "view-tables-planted: FAIL the join took checks 0.1 ps off the model"; exit 1; \
	else \
	  echo "view-tables-planted: pass, the join refused checks 0.1 ps off the model"; \
	fi
