# PORT TESTS OF PKTZ_TOP
# Verilator runs tests/pktz_ports_tb.sv from a random start of every flop and memory entry, in
# the default build and at PKTZ_LANE_FIFO_WORDS = 10. A run passes on PORTS PASS as its last
# line with exit code 0 inside PORTS_TIMEOUT seconds. port-tests holds the cases at the ports,
# port-throughput the lane throughput cases.

BUILD ?= build

# PORTS_RTL may name an edited copy of rtl/.
PORTS_RTL           ?= rtl
PORTS_COPY          := $(if $(filter-out rtl,$(PORTS_RTL)),_copy)
PORTS_DIR           := $(BUILD)/ports$(PORTS_COPY)
PORTS_TOP           := pktz_ports_tb
PORTS_THREADS       ?= 4
PORTS_BUILD_JOBS    ?= 2
PORTS_OPT           ?= -O0
PORTS_TIMEOUT       ?= 120
PORTS_FILES         := $(wildcard tb/models/*.sv) $(call rtl_files,$(PORTS_RTL)) tb/pktz_model_pkg.sv tests/pktz_ports_tb.sv
PORTS_BUILDS        := default fifo10
PORTS_DEFINE_default :=
PORTS_DEFINE_fifo10  := +define+PKTZ_LANE_FIFO_WORDS=10

# CASES
# Each case is a test of the bench with its plusargs (commas for spaces) and seeds. The
# power-up cases run 40 random starts each. The short-packet and visit throughput cases count
# 36,000 clk_line cycles after the first 12,000 of the stream at 20 seeds, and the visits draw
# each group's payload from the register's whole range at cell limits 7 and 6.
PORTS_CASES := power_up power_up_ahb_first hreset_alone hreset_first line_reset_write line_reset_read \
               narrowed_4_4to2 narrowed_4_4to1 narrowed_0_2to1 busy_4 busy_2 fairness fairness_q3 \
               overload overload_mixed overload_short
PORTS_THROUGHPUT_CASES := throughput_long throughput_short throughput_visits throughput_visits_limit6

PORTS_SEEDS_power_up           := $(shell seq 1 40)
PORTS_SEEDS_power_up_ahb_first := $(shell seq 1 40)
PORTS_SEEDS_line_reset_write   := 1 2 3
PORTS_SEEDS_line_reset_read    := 1 2 3
PORTS_SEEDS_throughput_long    := 1 2 3
PORTS_SEEDS_throughput_short   := $(shell seq 1 20)
PORTS_SEEDS_throughput_visits  := $(shell seq 1 20)
PORTS_SEEDS_throughput_visits_limit6 := $(shell seq 1 20)
PORTS_ARGS_power_up_ahb_first  := +test=power_up,+ahb_first
PORTS_ARGS_fairness_q3         := +test=fairness,+quantum=3
PORTS_ARGS_overload            := +test=overload,+duty=80
PORTS_ARGS_overload_mixed      := +test=overload,+shortest=4000
PORTS_ARGS_overload_short      := +test=overload,+shortest=64,+longest=1536,+limit=484
PORTS_ARGS_throughput_short    := +test=throughput_short,+warm=12000,+span=36000
PORTS_ARGS_throughput_visits   := +test=throughput_visits,+warm=12000,+span=36000,+payload_min=16,+payload_max=4095
PORTS_ARGS_throughput_visits_limit6 := +test=throughput_visits,+warm=12000,+span=36000,+payload_min=16,+payload_max=4095,+limit=6

ports_seeds = $(or $(PORTS_SEEDS_$(1)),1)
ports_args  = $(subst $(comma), ,$(or $(PORTS_ARGS_$(1)),+test=$(1)))
ports_logs  = $(foreach build,$(PORTS_BUILDS),$(foreach case,$(1),$(foreach seed,$(call ports_seeds,$(case)), \
                $(PORTS_DIR)/$(build)/$(case).seed$(seed).log)))
comma       := ,

# BUILDS
# Both builds compile side by side, each on half of the threads. The C++ is compiled without
# optimization, which halves the build against -O1 and costs the short runs little.
ports_program = $(PORTS_DIR)/$(1)/verilator/V$(PORTS_TOP)

define ports_build_rule
$(call ports_program,$(1)): $(PORTS_FILES)
	@mkdir -p $$(dir $$@)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(PORTS_TOP) $(PORTS_DEFINE_$(1)) \
	  -j $(PORTS_BUILD_JOBS) -MAKEFLAGS "OPT_FAST=$(PORTS_OPT) OPT_GLOBAL=$(PORTS_OPT)" \
	  --Mdir $$(dir $$@) -o V$(PORTS_TOP) $(PORTS_FILES) > $$(dir $$@)build.log 2>&1 \
	  || { tail -20 $$(dir $$@)build.log; echo "PORTS FAIL: the $(1) build does not compile"; exit 1; }
endef

$(foreach build,$(PORTS_BUILDS),$(eval $(call ports_build_rule,$(build))))

# RUNS
# A run's rule never fails, so that every run goes ahead; the summary judges the logs.
# $(1) build, $(2) case, $(3) seed
define ports_run_rule
$(PORTS_DIR)/$(1)/$(2).seed$(3).log: $(call ports_program,$(1))
	@begin=$$$$(date +%s.%N); \
	timeout $(PORTS_TIMEOUT) $$(abspath $$<) $(call ports_args,$(2)) +seed=$(3) +verilator+rand+reset+2 +verilator+seed+$(3) \
	  > $$@.part 2>&1; \
	status=$$$$?; \
	echo "exit $$$$status after $$$$(echo "$$$$(date +%s.%N) - $$$$begin" | bc) s" >> $$@.part; \
	mv $$@.part $$@
endef

$(foreach build,$(PORTS_BUILDS),$(foreach case,$(PORTS_CASES) $(PORTS_THROUGHPUT_CASES),$(foreach seed,$(call ports_seeds,$(case)), \
  $(eval $(call ports_run_rule,$(build),$(case),$(seed))))))

# SUMMARY
# One line per run with its verdict, then the result lines of each failing run. A run without
# a verdict as its last bench line, or with a nonzero exit, fails.
define ports_summary
failed=0; runs=0; \
for log in $(1); do \
  runs=$$((runs + 1)); \
  name=$$(echo $$log | sed 's|.*/\([^/]*\)/\([^/]*\)\.log$$|\1 \2|'); \
  exit_line=$$(tail -1 $$log); \
  verdict=$$(grep -e '^PORTS PASS' -e '^PORTS FAIL' $$log | tail -1); \
  last=$$(grep -v -e '^exit ' -e '^- ' -e '^ *$$' $$log | tail -1); \
  if [ "$$last" = "PORTS PASS" ] && echo "$$exit_line" | grep -q '^exit 0 '; then \
    printf '%-40s %s  (%s)\n' "$$name" "PORTS PASS" "$$exit_line"; \
  else \
    failed=$$((failed + 1)); \
    printf '%-40s %s  (%s)\n' "$$name" "$${verdict:-no verdict, last line: $${last:-none}}" "$$exit_line"; \
    grep -e '^RESULT .* FAIL' $$log | sed 's/^/    /'; \
  fi; \
  $(if $(2),grep '^FIGURE lane' $$log | tr '\n' ' ' | sed 's/FIGURE //g; s/^/    /'; echo;) \
done; \
echo "$(3): $$runs runs, $$failed failed"; \
[ $$failed -eq 0 ]
endef

.PHONY: port-tests port-throughput port-builds

port-builds: $(foreach build,$(PORTS_BUILDS),$(call ports_program,$(build)))

port-tests:
	@rm -f $(call ports_logs,$(PORTS_CASES))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(PORTS_THREADS) $(call ports_logs,$(PORTS_CASES)) || exit 1; \
	$(call ports_summary,$(call ports_logs,$(PORTS_CASES)),,port-tests); status=$$?; \
	echo "port-tests: $$(( $$(date +%s) - start )) s wall"; exit $$status

port-throughput:
	@rm -f $(call ports_logs,$(PORTS_THROUGHPUT_CASES))
	@$(MAKE) --no-print-directory -j $(PORTS_THREADS) $(call ports_logs,$(PORTS_THROUGHPUT_CASES)) || exit 1; \
	$(call ports_summary,$(call ports_logs,$(PORTS_THROUGHPUT_CASES)),figures,port-throughput)
