# Hand-off views of ldq_bank and ldq_top for chip integration, from the final databases

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := ldq_bank ldq_top
HANDOFF_RECORDS := $(HANDOFF)/records
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_RUN := $(shell date -u +%Y%m%dT%H%M%SZ)
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads 1
HANDOFF_RCX_RULES := $(PLATFORM_COPY)/rcx_patterns.rules

# Corners by file name, ORFS corner name and kit corner
handoff_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))
handoff_kit_corner = $(if $(filter ss,$(1)),WC,$(if $(filter tt,$(1)),TC,BC))
HANDOFF_CORNER_LABEL_ss := SS
HANDOFF_CORNER_LABEL_tt := TT
HANDOFF_CORNER_LABEL_ff := FF

# Libraries of one corner. The top is timed with the bank views that it was built and signed off on.
handoff_libraries_ldq_bank = $(call bank_libraries,$(call handoff_corner,$(1)))
handoff_libraries_ldq_top = $$($(ORFS_TOP) print-$(call handoff_kit_corner,$(1))_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') \
	$(BANK_VIEWS)/ldq_bank_$(call handoff_corner,$(1)).lib

# The SDC check links the top against the delivered bank model.
handoff_check_libraries_ldq_bank = $(call bank_libraries,slow)
handoff_check_libraries_ldq_top = $$($(ORFS_TOP) print-WC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') \
	$(HANDOFF)/ldq_bank/ldq_bank_ss.lib

# Layers that the abstract obstructs by shape rather than whole: the top's M7 reservation
HANDOFF_OPEN_LAYERS_ldq_top := M7

HANDOFF_SUPPLY_LAYER_ldq_bank := M5
HANDOFF_SLEWS_ldq_bank = $(BANK_VIEW_SLEWS)
HANDOFF_SLEWS_ldq_top :=
HANDOFF_SUPPLY_LAYER_ldq_top := M9
HANDOFF_BANK_VIEW_FILES := $(addprefix $(BANK_VIEWS)/ldq_bank_,slow.lib typical.lib fast.lib)

# record FILE VIEW CORNER, inside a level's rules
handoff_record = $(PYTHON) $(HANDOFF_SCRIPTS)/record.py $(1) --records $(HANDOFF_RECORDS) --level $$(LEVEL) \
	--view "$(2)" --corner "$(3)" --run $(HANDOFF_RUN) --source $$(SOURCE) --snapshot $$(SNAPSHOT)

define handoff_level
$(1)_SNAPSHOT := $(HANDOFF)/source/$(1).odb
$(1)_VIEWS := $$(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef .spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc \
	_pins.tsv _pins.rst)
$(1)_CHECKS := $$(addprefix $(HANDOFF_LOGS)/$(1),_func.sdc.check _shift.sdc.check _pins.check)

$$($(1)_VIEWS) $$($(1)_CHECKS) $$($(1)_SNAPSHOT): LEVEL := $(1)
$$($(1)_VIEWS) $$($(1)_CHECKS) $$($(1)_SNAPSHOT): SOURCE := $(BUILD)/$(2)/final.odb
$$($(1)_VIEWS) $$($(1)_CHECKS) $$($(1)_SNAPSHOT): SNAPSHOT := $$($(1)_SNAPSHOT)

# The database, GDS and netlist are copied together, so that every view comes from one database
# even while the flow writes a new one.
$$($(1)_SNAPSHOT) $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v &: \
		$(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.gds $(BUILD)/$(2)/final.v
	@mkdir -p $(HANDOFF)/source $(HANDOFF)/$(1) $(HANDOFF_LOGS)
	cp $(BUILD)/$(2)/final.odb $$($(1)_SNAPSHOT)
	cp $(BUILD)/$(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(2)/final.v $(HANDOFF)/$(1)/$(1).v
	$(call handoff_record,$(HANDOFF)/$(1)/$(1).gds,gds,)
	$(call handoff_record,$(HANDOFF)/$(1)/$(1).v,netlist,)

$(HANDOFF)/$(1)/$(1).spef: $$($(1)_SNAPSHOT) $(HANDOFF_SCRIPTS)/extract.tcl
	HANDOFF_ODB=$$< HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SPEF=$$@.part \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/extract.tcl > $(HANDOFF_LOGS)/$(1).spef.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1).spef.log; exit 1; }
	mv $$@.part $$@
	$(call handoff_record,$$@,spef,SS TT FF)

$(HANDOFF)/$(1)/$(1)_pins.tsv $(HANDOFF)/$(1)/$(1)_pins.rst &: $$($(1)_SNAPSHOT) \
		$(HANDOFF_SCRIPTS)/pin_table.py $(HANDOFF_SCRIPTS)/pin_intent.py
	$(HANDOFF_OPENROAD) -python $(HANDOFF_SCRIPTS)/pin_table.py --odb $$< --level $(1) \
	  --table $(HANDOFF)/$(1)/$(1)_pins.tsv --summary $(HANDOFF)/$(1)/$(1)_pins.rst > $(HANDOFF_LOGS)/$(1)_pins.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_pins.log; rm -f $(HANDOFF)/$(1)/$(1)_pins.tsv; exit 1; }
	$(call handoff_record,$(HANDOFF)/$(1)/$(1)_pins.tsv,pin order,)
	$(call handoff_record,$(HANDOFF)/$(1)/$(1)_pins.rst,pin order summary,)

$(HANDOFF_LOGS)/$(1)_pins.check: $(HANDOFF)/$(1)/$(1)_pins.tsv $(HANDOFF_SCRIPTS)/check_pins.py
	set -o pipefail; $(PYTHON) $(HANDOFF_SCRIPTS)/check_pins.py $$< --level $(1) | tee $$@.part
	mv $$@.part $$@

$(HANDOFF)/$(1)/$(1).lef: $$($(1)_SNAPSHOT) $(HANDOFF)/$(1)/$(1)_pins.tsv $(HANDOFF_SCRIPTS)/abstract.tcl \
		$(HANDOFF_SCRIPTS)/open_layers.py $(HANDOFF_SCRIPTS)/check_lef.py
	HANDOFF_ODB=$$< HANDOFF_LEF=$$@.part HANDOFF_OPEN_LAYERS="$(HANDOFF_OPEN_LAYERS_$(1))" $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl \
	  > $(HANDOFF_LOGS)/$(1).lef.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1).lef.log; exit 1; }
	set -o pipefail; $(PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py $$@.part --design $(1) \
	  --supply-layer $(HANDOFF_SUPPLY_LAYER_$(1)) --pins $(HANDOFF)/$(1)/$(1)_pins.tsv | tee $(HANDOFF_LOGS)/$(1).lef.check
	mv $$@.part $$@
	$(call handoff_record,$$@,abstract,)

# One corner a session, from the functional constraints with drivers on the data inputs alone. The
# bank's model takes check tables over input transition, as its views for the top do.
$(HANDOFF)/$(1)/$(1)_%.lib: $$($(1)_SNAPSHOT) $(HANDOFF)/$(1)/$(1).spef $(HANDOFF_SCRIPTS)/timing_model.tcl \
		flow/bank/view_tables.py flow/bank/view_checks.tcl constraints/$(1)_func.sdc constraints/$(1)_io.sdc
	HANDOFF_ODB=$$< HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_LIBS="$$(call handoff_libraries_$(1),$$*)" \
	  HANDOFF_MODE_SDC=constraints/$(1)_func.sdc HANDOFF_DESIGN=$(1) HANDOFF_LIBRARY=$(1)_$$* HANDOFF_LIB=$$@.part \
	  HANDOFF_SLEWS="$(HANDOFF_SLEWS_$(1))" HANDOFF_CLOCK_SLEWS="$(BANK_VIEW_CLOCK_SLEWS)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF_LOGS)/$(1)_$$*.lib.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_$$*.lib.log; exit 1; }
	$(if $(HANDOFF_SLEWS_$(1)),$(PYTHON) flow/bank/view_tables.py --library $(1)_$$* \
	  --limit $$(BANK_INPUT_SLEW_LIMIT_$$(call handoff_corner,$$*)) --out $$@.part \
	  $(foreach slew,$(HANDOFF_SLEWS_$(1)),--checks $(slew)=$$@.part_at$(slew).checks) \
	  $(foreach slew,$(HANDOFF_SLEWS_$(1)),$(slew)=$$@.part_at$(slew)) \
	  >> $(HANDOFF_LOGS)/$(1)_$$*.lib.log \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_$$*.lib.log; exit 1; })
	@grep -h "^timing_model:\|^worst slack\|^view_tables" $(HANDOFF_LOGS)/$(1)_$$*.lib.log | sed "s/^/$(1) $$*: /"
	rm -f $$@.part_at*
	mv $$@.part $$@
	$(call handoff_record,$$@,liberty,$$(HANDOFF_CORNER_LABEL_$$*))

# Each mode as sign-off reads it, with port delays referred to the slow corner's mean clock arrival
$(HANDOFF)/$(1)/$(1)_%.sdc: $$($(1)_SNAPSHOT) $(HANDOFF)/$(1)/$(1).spef $(HANDOFF_SCRIPTS)/write_sdc.tcl \
		constraints/$(1)_%.sdc constraints/$(1)_io.sdc
	HANDOFF_ODB=$$< HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_LIBS="$$(call handoff_libraries_$(1),ss)" \
	  HANDOFF_MODE_SDC=constraints/$(1)_$$*.sdc HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$* HANDOFF_SDC=$$@.part \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*.sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_$$*.sdc.log; exit 1; }
	mv $$@.part $$@
	$(call handoff_record,$$@,sdc $$*,SS reference)

$(HANDOFF_LOGS)/$(1)_%.sdc.check: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
		$(HANDOFF_SCRIPTS)/check_sdc.py
	set -o pipefail; $(PYTHON) $(HANDOFF_SCRIPTS)/check_sdc.py --sdc $$< --netlist $(HANDOFF)/$(1)/$(1).v --design $(1) \
	  --spef $(HANDOFF)/$(1)/$(1).spef --log $(HANDOFF_LOGS)/$(1)_$$*.sdc.check.log \
	  --libraries $$(call handoff_check_libraries_$(1)) | tee $$@.part
	mv $$@.part $$@
endef

$(eval $(call handoff_level,ldq_bank,bank))
$(eval $(call handoff_level,ldq_top,top))

$(addprefix $(HANDOFF)/ldq_top/ldq_top_,ss.lib tt.lib ff.lib func.sdc shift.sdc): $(HANDOFF_BANK_VIEW_FILES)
$(addprefix $(HANDOFF_LOGS)/ldq_top_,func.sdc.check shift.sdc.check): $(HANDOFF)/ldq_bank/ldq_bank_ss.lib

HANDOFF_FILES := $(ldq_bank_VIEWS) $(ldq_top_VIEWS)
HANDOFF_CHECKS := $(ldq_bank_CHECKS) $(ldq_top_CHECKS)

.PHONY: handoff handoff-pin-fault
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_CHECKS) $(HANDOFF_SCRIPTS)/manifest.py
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --handoff $(HANDOFF) --records $(HANDOFF_RECORDS) --output $@ \
	  --checks $(HANDOFF_CHECKS) $(addprefix $(HANDOFF_LOGS)/,$(addsuffix .lef.check,$(HANDOFF_LEVELS))) \
	  --levels $(HANDOFF_LEVELS)

# The pin check must fail on a copy of each table with one pin moved to another side.
handoff-pin-fault: $(HANDOFF)/ldq_bank/ldq_bank_pins.tsv $(HANDOFF)/ldq_top/ldq_top_pins.tsv
	@for level in $(HANDOFF_LEVELS); do \
	  table=$(HANDOFF)/$$level/$${level}_pins.tsv; planted=$(HANDOFF_LOGS)/$${level}_pins_planted.tsv; \
	  awk -F'\t' -v OFS='\t' '!done && NR > 2 && $$4 != "area" { $$4 = ($$4 == "north" ? "south" : "north"); \
	    print "moved " $$1 " to " $$4 > "/dev/stderr"; done = 1 } { print }' $$table > $$planted || exit 1; \
	  if $(PYTHON) $(HANDOFF_SCRIPTS)/check_pins.py $$planted --level $$level; then \
	    echo "handoff-pin-fault: $$level side change was not caught"; exit 1; \
	  fi; \
	  echo "handoff-pin-fault: $$level side change caught"; \
	done
