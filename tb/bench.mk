# Slice testbench

BENCH_TOP := l2s_slice_tb
BENCH_DIR ?= build/verif
BENCH_CASES ?= tests/cases
BENCH_PERIOD_NS ?= 0.8333
BENCH_SEED ?= 1

# Take the RTL in design.json order, or else every file in rtl/
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),\
                  $(wildcard rtl/*.sv))
MACRO_MODELS ?= $(wildcard rtl/models/*.sv)
CELL_LIBRARY ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := $(shell cat tb/files.f)

# List one word per run, with its plusargs joined by commas
BENCH_RUNS ?= test=random,seed=1 test=random,seed=2 test=workload test=reset,phase=1 test=stress \
              test=errors test=repart test=isolation test=review test=tagwrite test=review3 \
              test=faults

BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

ifndef SIM_TOOL
include tools/tools.mk
endif

.PHONY: bench-cases bench-model bench-build bench bench-sim bench-init

bench-cases:
	python3 tests/cases/gen_cases.py --out $(BENCH_CASES)

bench-model:
	python3 model/check_model.py

$(BENCH_BINARY): $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) tb/files.f
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -f tb/files.f $(MACRO_MODELS) $(RTL_FILES) -v $(CELL_LIBRARY)

bench-build: $(BENCH_BINARY)

# Run every case, and pass a run when BENCH PASS ends its own output
bench: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/logs
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); log=$(BENCH_DIR)/logs/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error" $$log; then \
	    printf "%-24s pass  %6.2f s\n" $$run $$seconds; \
	  else \
	    printf "%-24s FAIL  %6.2f s  %s\n" $$run $$seconds "$$(grep -m1 'ERROR\|%Error' $$log | cut -c1-120)"; status=1; \
	  fi; \
	done; exit $$status

# Run the same cases in the four-state simulator
bench-sim:
	mkdir -p $(BENCH_DIR)/sim
	printf "%s\n" $(BENCH_FILES) $(MACRO_MODELS) $(RTL_FILES) "-v $(CELL_LIBRARY)" > $(BENCH_DIR)/sim/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); log=$(BENCH_DIR)/sim/$$(echo $$run | tr '=,' '_-').log; \
	  $(call run_bench_sim,$(BENCH_DIR)/sim/files.f,$(BENCH_SEED),$$args +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS),$$log); \
	  code=$$?; \
	  asserts=$$(grep -c "AssertFail" $$log); \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS$$" $$log; then printf "%-24s pass\n" $$run; \
	  else printf "%-24s FAIL  %s assertion failures, %s\n" $$run $$asserts \
	    "$$( (grep -m1 '^\[[0-9]*\] ERROR' $$log || grep -m1 '^BENCH' $$log || grep -m1 -i 'error' $$log) | cut -c1-110)"; \
	    status=1; fi; \
	done; exit $$status

# Build the bench as gate-level simulation does, with every flop and memory starting at random or all ones
BENCH_INIT_BINARY := $(BENCH_DIR)/init/obj/V$(BENCH_TOP)
BENCH_INIT_STARTS ?= ones seed1 seed2 seed3

$(BENCH_INIT_BINARY): $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/init/obj
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/init/obj \
	  $(BENCH_FILES) $(MACRO_MODELS) $(RTL_FILES) -v $(CELL_LIBRARY) > $(BENCH_DIR)/init/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/init/build.log; exit 1; }

# Run every case from each start state
bench-init: $(BENCH_INIT_BINARY)
	mkdir -p $(BENCH_DIR)/init/logs
	@status=0; for run in $(BENCH_RUNS); do for start in $(BENCH_INIT_STARTS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); log=$(BENCH_DIR)/init/logs/$$(echo $$run | tr '=,' '_-').$$start.log; \
	  case $$start in ones) init="+verilator+rand+reset+1";; *) init="+verilator+rand+reset+2 +verilator+seed+$${start#seed}";; esac; \
	  $(BENCH_INIT_BINARY) $$args +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD_NS) $$init > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error" $$log; then \
	    printf "%-24s %-6s pass\n" $$run $$start; \
	  else \
	    printf "%-24s %-6s FAIL  %s\n" $$run $$start "$$(grep -m1 'ERROR\|%Error' $$log | cut -c1-110)"; status=1; \
	  fi; \
	done; done; exit $$status
