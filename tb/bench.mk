FLOW_HOME ?= /opt/orfs/flow

BENCH_DIR ?= build/bench
BENCH_BIN := $(BENCH_DIR)/obj/bench
BENCH_DESIGN := designs/wce_top.json
BENCH_CONFIG := signoff/wce_top.toml
BENCH_PERIOD_NS := 1.0

BENCH_RTL := rtl/common/wce_pkg.sv rtl/common/wce_sync.sv rtl/common/wce_reset_sync.sv \
             rtl/common/wce_clock_gate.sv rtl/common/wce_clock_mux.sv rtl/common/wce_clock_switch.sv rtl/common/wce_check_arm.sv \
             rtl/common/wce_sram_128x64.sv rtl/model/fakeregfile_128x64.sv \
             $(sort $(wildcard rtl/link/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_TB := tb/wce_tb_pkg.sv tb/wce_top_tb.sv

# kit models of the cells in the clock wrappers
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
               asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j 3 --top-module wce_top_tb \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

# A run passes as signoff judges it: BENCH PASS, and no BENCH FAIL or simulator error in its log.
BENCH_PASSED = [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "verilator: building the bench in $(BENCH_DIR)"
	@verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# The runs of the design file, then those of the extra benches of sign-off that use this bench.
$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN) $(BENCH_CONFIG)
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json, sys, tomllib; \
	runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	extra = tomllib.load(open(sys.argv[2], "rb")).get("extra_bench", []); \
	runs += [args for bench in extra if bench["top"] == "wce_top_tb" for args in bench["plusargs"]]; \
	print("\n".join(runs))' $(BENCH_DESIGN) $(BENCH_CONFIG) > $@

# $(1) is the bench binary, $(2) the folder of its logs and $(3) the list of runs.
define bench_runs
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(2)/run.$$name.log; \
	  $(1) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if $(BENCH_PASSED); then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  total=$$(awk "BEGIN { print $$total + $${seconds:-0} }"); \
	  printf '%-44s %s %7s s  %s\n' "$$name" "$$verdict" "$${seconds:-?}" "$$(grep -m 1 '^FIGURE flits\|^INFO reset_alone [cm]' $$log)"; \
	  if [ $$verdict = FAIL ]; then grep -m 3 '^ERROR\|BENCH FAIL\|%Error' $$log | sed 's/^/    /'; fi; \
	done < $(3); \
	echo "bench: $$failed failed, $$total s of simulation in all"; \
	test $$failed -eq 0
endef

bench: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR),$(BENCH_DIR)/runs.txt)

bench-one: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	@test -n "$(TEST)" || { echo "bench-one: set TEST=name"; exit 1; }
	@args=$$(grep -E '^\+test=$(TEST)( |$$)' $(BENCH_DIR)/runs.txt); \
	test -n "$$args" || { echo "bench-one: no run named $(TEST) in $(BENCH_DESIGN)"; exit 1; }; \
	log=$(BENCH_DIR)/run.$(TEST).log; \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	grep -v '^- ' $$log; \
	$(BENCH_PASSED)

# LONG RUN WITH OFFSET WORD CLOCKS
# Word clocks at 0, -50, -100 and -200 ppm under full load, 200,000 core
# cycles a seed, about 11 s of simulation each, and one run with module 0
# 100 ppm faster than core_clk. Outside CI.
BENCH_PPM_SEEDS ?= 13 14 15 16
BENCH_PPM_FAST ?= +test=ppm +seed=16 +ppm0=100

.PHONY: bench-ppm

bench-ppm: $(BENCH_BIN)
	@printf '%s\n' $(foreach seed,$(BENCH_PPM_SEEDS),"+test=ppm +seed=$(seed)") $(if $(BENCH_PPM_FAST),"$(BENCH_PPM_FAST)") > $(BENCH_DIR)/runs_ppm.txt
	$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR),$(BENCH_DIR)/runs_ppm.txt)

# PARTITION NETLIST IN PLACE OF ITS RTL
# The runs named by BENCH_NETLIST_RUNS (a pattern of run names) on the bench
# built with a partition netlist, for example a routed run's final.v, and the
# kit's cell models. Its RTL is not read, so every copy is the netlist.
BENCH_NETLIST ?= build/wce_link/final.v
BENCH_NETLIST_DIR ?= build/bench_netlist
BENCH_NETLIST_RUNS ?= reset_alone
BENCH_NETLIST_BIN := $(BENCH_NETLIST_DIR)/obj/bench
BENCH_NETLIST_RTL := $(filter-out rtl/link/%,$(BENCH_RTL))

.PHONY: bench-netlist

$(BENCH_NETLIST_BIN): $(BENCH_NETLIST) $(BENCH_NETLIST_RTL) $(BENCH_TB) tb/bench.mk scripts/cell_models.sh
	@mkdir -p $(BENCH_NETLIST_DIR)
	@echo "verilator: building the bench with $(BENCH_NETLIST) in $(BENCH_NETLIST_DIR)"
	@scripts/cell_models.sh $(BENCH_NETLIST_DIR)/cells
	@verilator $(BENCH_FLAGS) --Mdir $(BENCH_NETLIST_DIR)/obj -o bench $(BENCH_NETLIST_RTL) $(BENCH_NETLIST) \
	  $(BENCH_NETLIST_DIR)/cells/*.v $(BENCH_TB) > $(BENCH_NETLIST_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(BENCH_NETLIST_DIR)/build.log; exit 1; }

bench-netlist: $(BENCH_NETLIST_BIN) $(BENCH_DIR)/runs.txt
	@grep -E '^\+test=($(BENCH_NETLIST_RUNS))( |$$)' $(BENCH_DIR)/runs.txt > $(BENCH_NETLIST_DIR)/runs.txt \
	  || { echo "bench-netlist: no run matches $(BENCH_NETLIST_RUNS)"; exit 1; }
	$(call bench_runs,$(BENCH_NETLIST_BIN),$(BENCH_NETLIST_DIR),$(BENCH_NETLIST_DIR)/runs.txt)
