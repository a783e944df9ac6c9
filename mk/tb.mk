# Testbenches of ldq_top and ldq_bank under Verilator

TB_DIR       := $(BUILD)/tb
TB_THREADS   := 3
TB_RTL       := $(filter-out rtl/sim/%,$(wildcard rtl/*.sv)) rtl/sim/fakeregfile_32x46.sv
TB_ICG       := $(TB_DIR)/ICGx1_ASAP7_75t_R.sv
TB_PERIOD    := +period_ns=1.25
TB_VERILATOR := verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style

TB_TOP_RUNS  := workload same_set evict conflict flush stall reset_traffic reset_regport regport review2 modes random
TB_BANK_RUNS := basic same_set evict bypass flush retire kill random conflict reset

.PHONY: tb tb-top tb-bank

tb: tb-bank tb-top

# Signoff brings its own model of the kit cell, so this one stays in the build area
$(TB_ICG):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(TB_DIR)/top/Vldq_top_tb: tb/ldq_top_tb.sv $(TB_RTL) $(TB_ICG)
	$(TB_VERILATOR) --top-module ldq_top_tb -Mdir $(TB_DIR)/top tb/ldq_top_tb.sv $(TB_RTL) $(TB_ICG) > $(TB_DIR)/top.build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/top.build.log; exit 1)

$(TB_DIR)/bank/Vldq_bank_tb: tb/ldq_bank_tb.sv $(TB_RTL) $(TB_ICG)
	$(TB_VERILATOR) --top-module ldq_bank_tb -Mdir $(TB_DIR)/bank tb/ldq_bank_tb.sv $(TB_RTL) $(TB_ICG) > $(TB_DIR)/bank.build.log 2>&1 \
	  || (tail -40 $(TB_DIR)/bank.build.log; exit 1)

# Every run is kept, then the summary fails the target if any run did not end in BENCH PASS
define tb_runs
	@failed=0; \
	for run in $(2); do \
	  start=$$(date +%s.%N); \
	  timeout 120 $(1) +test=$$run $(TB_PERIOD) > $(dir $(1))$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(dir $(1))$$run.log | grep -v '^$$' | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-18s %-5s %6.2f s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $(dir $(1))$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed
endef

tb-top: $(TB_DIR)/top/Vldq_top_tb
	$(call tb_runs,$(TB_DIR)/top/Vldq_top_tb,$(TB_TOP_RUNS))

tb-bank: $(TB_DIR)/bank/Vldq_bank_tb
	$(call tb_runs,$(TB_DIR)/bank/Vldq_bank_tb,$(TB_BANK_RUNS))
