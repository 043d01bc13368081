# TESTBENCH OF PKTZ_TOP

BUILD ?= build

# BENCH_RTL may name an edited copy of rtl/.
BENCH_RTL     ?= rtl
BENCH_COPY    := $(if $(filter-out rtl,$(BENCH_RTL)),_copy)
BENCH_DIR     := $(BUILD)/bench$(BENCH_COPY)
BENCH_TOP     := pktz_tb
BENCH_PERIOD  := 0.8889
BENCH_RUNS    := workload resets phase groups alignment registers lengths drops drops+seed=2 config races \
                 deficit_reset
BENCH_SEED    := 1
BENCH_SEEDS   := 1 2 3 4 5
BENCH_THREADS := 4
BENCH_FILES   := $(wildcard tb/models/*.sv) $(call rtl_files,$(BENCH_RTL)) tb/pktz_model_pkg.sv tb/pktz_tb.sv

# Each run starts from random register and memory contents, once for each seed.
random_start = +random_start=$(1) +verilator+rand+reset+2 +verilator+seed+$(1)

BENCH_PROGRAM := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# A build of the bench at the bottom of the lane FIFO range, not the sign-off configuration.
FIFO10_DIR     := $(BUILD)/bench-fifo10$(BENCH_COPY)
FIFO10_WORDS   := 10
FIFO10_PROGRAM := $(FIFO10_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-poppy bench-fifo10

# $(1) output folder, $(2) extra options
verilate_bench = mkdir -p $(1) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) $(2) \
  -j $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(1) -o V$(BENCH_TOP) \
  $(BENCH_FILES) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)

$(BENCH_PROGRAM): $(BENCH_FILES)
	@$(call verilate_bench,$(BENCH_DIR)/verilator,)

$(FIFO10_PROGRAM): $(BENCH_FILES)
	@$(call verilate_bench,$(FIFO10_DIR)/verilator,+define+PKTZ_LANE_FIFO_WORDS=$(FIFO10_WORDS))

# Each run must end in BENCH PASS. The time of one pass over the runs, which the sign-off
# command repeats, is printed for each seed against the 40 s budget.
bench: $(BENCH_PROGRAM)
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  start=$$(date +%s.%N); \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.seed$$seed.log; \
	    begin=$$(date +%s.%N); \
	    $(abspath $(BENCH_PROGRAM)) +verilator+seed+$(BENCH_SEED) $$(echo +test=$$run | sed 's/+/ +/g') \
	      $(call random_start,$$seed) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^ *$$' | tail -1); \
	    printf '%-16s seed %-2s %6.1f s  %s\n' $$run $$seed $$(echo "$$(date +%s.%N) - $$begin" | bc) "$$verdict"; \
	    grep '^FIGURE ' $$log || true; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; \
	  printf 'seed %s: all runs %.1f s\n' $$seed $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done; \
	exit $$failed

# The workload at FIFO10_WORDS; each run must also report that depth.
bench-fifo10: $(FIFO10_PROGRAM)
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  log=$(FIFO10_DIR)/workload.seed$$seed.log; \
	  $(abspath $(FIFO10_PROGRAM)) +verilator+seed+$(BENCH_SEED) +test=workload $(call random_start,$$seed) \
	    +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^ *$$' | tail -1); \
	  printf 'workload at LANE_FIFO_WORDS = $(FIFO10_WORDS), seed %s  %s\n' $$seed "$$verdict"; \
	  grep '^FIGURE ' $$log || true; \
	  grep -q '^lane FIFO of $(FIFO10_WORDS) words$$' $$log || { echo "the run does not report a lane FIFO of $(FIFO10_WORDS) words"; failed=1; }; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

$(BENCH_DIR)/poppy.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_FILES) > $@

# poppy simulates pktz_top in two states here, from a random start drawn from each seed.
bench-poppy: $(BENCH_DIR)/poppy.f
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/poppy-$$run.seed$$seed.log; \
	    poppy sim -f $(BENCH_DIR)/poppy.f --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 1 \
	      --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy-cache \
	      --two-state=random:$$seed --two-state-module pktz_top \
	      $$(echo +test=$$run | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || failed=1; \
	    verdict=$$(grep -v -e '^FIGURE ' -e '^poppy: ' $$log | grep -v '^ *$$' | tail -1); \
	    printf '%-16s seed %-2s %s\n' $$run $$seed "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  done; \
	done; \
	exit $$failed
