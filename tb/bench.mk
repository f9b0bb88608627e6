# =============================================================================
# bench.mk    testbench runs at both lane counts with RTL assertions on
# =============================================================================

# Included by the Makefile, and also usable alone with make -f tb/bench.mk.
# RTL_DIR can point at another copy of the RTL, with a BUILD of its own.
BUILD   ?= build
THREADS ?= 8
RTL_DIR ?= rtl

BENCH_DIR     = $(BUILD)/bench_cases
BENCH_RTL    := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c \
                  'import json; print(*json.load(open("design.json"))["files"])'))
BENCH_MODELS  = $(wildcard $(RTL_DIR)/models/*.sv) $(BENCH_DIR)/cell_models.v
BENCH_FLAGS   = --binary --timing --assert -Wno-fatal --timescale 1ns/1ps \
                --top-module foraker_fec_tb -j $(THREADS)
BENCH_TROUBLE = BENCH FAIL|Assertion failed|%Error

# lanes:test[:length]
BENCH_RUNS    = lanes1:line_rate:114 \
                lanes1:line_rate:111 \
                lanes1:reply_hold \
                lanes1:pma_short_reset \
                lanes2:reply_hold \
                lanes2:pma_short_reset

.PHONY: bench_cases

# =============================================================================
# Builds
# =============================================================================

$(BENCH_DIR)/cell_models.v: $(RTL_DIR)/fec_clock_gate.sv flow/cell_models.py
	@mkdir -p $(@D)
	python3 flow/cell_models.py $< --output $@

$(BENCH_DIR)/lanes2/sim: $(BENCH_RTL) $(BENCH_MODELS) tb/fec_reference_pkg.sv tb/foraker_fec_tb.sv
	@mkdir -p $(@D)
	verilator $(BENCH_FLAGS) -Mdir $(@D) -o sim $(filter %.sv %.v,$^) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The one-lane build overrides the instance's LANES in a copy of the bench,
# as the committed bench leaves the design's parameters alone.
$(BENCH_DIR)/lanes1/foraker_fec_tb.sv: tb/foraker_fec_tb.sv
	@mkdir -p $(@D)
	sed -e 's/foraker_fec dut (/foraker_fec #(.LANES(1)) dut (/' \
	    -e 's/^\( *localparam int *LANES *= *\)2;/\11;/' $< > $@
	grep -q 'foraker_fec #(.LANES(1)) dut (' $@
	grep -Eq '^ *localparam int +LANES += 1;' $@

$(BENCH_DIR)/lanes1/sim: $(BENCH_RTL) $(BENCH_MODELS) tb/fec_reference_pkg.sv $(BENCH_DIR)/lanes1/foraker_fec_tb.sv
	verilator $(BENCH_FLAGS) -Mdir $(@D) -o sim $(filter %.sv %.v,$^) \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# =============================================================================
# Runs
# =============================================================================

# Every run goes ahead, and the target fails if any run did. A run passes on
# BENCH PASS as its last line before the simulator's report, with no failure.
bench_cases: $(BENCH_DIR)/lanes1/sim $(BENCH_DIR)/lanes2/sim
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr : _).log; \
	  length=$${3:+"+length=$$3"}; \
	  $(BENCH_DIR)/$$1/sim +test=$$2 $$length +period_ns=1.0 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  took=$$(grep -o 'walltime [0-9.]* s' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -Eq '$(BENCH_TROUBLE)' $$log; then \
	    echo "bench_cases: PASS $$run ($$took)"; \
	  else \
	    echo "bench_cases: FAIL $$run: $$(grep -Em 1 '$(BENCH_TROUBLE)' $$log || echo "$$last")"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
