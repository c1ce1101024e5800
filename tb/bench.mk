FLOW_HOME ?= /opt/orfs/flow

BENCH_DIR ?= build/bench
BENCH_BIN := $(BENCH_DIR)/obj/bench
BENCH_DESIGN := designs/wce_top.json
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

$(BENCH_DIR)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

bench: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if $(BENCH_PASSED); then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  total=$$(awk "BEGIN { print $$total + $${seconds:-0} }"); \
	  printf '%-32s %s %7s s  %s\n' "$$name" "$$verdict" "$${seconds:-?}" "$$(grep -m 1 '^FIGURE flits' $$log)"; \
	  if [ $$verdict = FAIL ]; then grep -m 3 '^ERROR\|BENCH FAIL\|%Error' $$log | sed 's/^/    /'; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$failed failed, $$total s of simulation in all"; \
	test $$failed -eq 0

bench-one: $(BENCH_BIN) $(BENCH_DIR)/runs.txt
	@test -n "$(TEST)" || { echo "bench-one: set TEST=name"; exit 1; }
	@args=$$(grep -E '^\+test=$(TEST)( |$$)' $(BENCH_DIR)/runs.txt); \
	test -n "$$args" || { echo "bench-one: no run named $(TEST) in $(BENCH_DESIGN)"; exit 1; }; \
	log=$(BENCH_DIR)/run.$(TEST).log; \
	$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
	grep -v '^- ' $$log; \
	$(BENCH_PASSED)
