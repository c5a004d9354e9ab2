# TESTBENCH
FLOW_HOME ?= /opt/orfs/flow

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/Vrap_tb
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 1.111
BENCH_RUNS := workload burst merge_claim inv_order reissue full_set_retry credits_zero idle_wake \
              reset_px reset_d2d reset_ring ring_access

# The design files are the sign-off's own list, the memories take their models and the kit cells
# their models from the kit, as in the sign-off's simulation.
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := $(sort $(wildcard rtl/models/*.sv)) \
                $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                    asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
# Faults bound into the bench: none, but in the bad case of the sign-off's own checks.
BENCH_FAULTS :=
BENCH_TB := tb/rap_tb_pkg.sv tb/rap_mesh_stop.sv tb/rap_remote_home.sv tb/rap_ring_ctrl.sv \
            tb/rap_ref_model.sv tb/rap_tb.sv tb/rap_probes.sv tb/rap_gate_cells.sv $(BENCH_FAULTS)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --top-module rap_tb --Mdir $(BENCH_DIR)/obj -o ../Vrap_tb \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench bench-build four-state latency-budgets
bench-build: $(BENCH_BIN)

# Verilator adds its own report lines after $finish, so the verdict is the last line before them.
bench: $(BENCH_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    start=$$(date +%s%N); \
	    ./$(BENCH_BIN) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    code=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - $$start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	        printf 'PASS %-16s %6d ms\n' $$run $$milliseconds; \
	    else \
	        printf 'FAIL %-16s %6d ms  %s\n' $$run $$milliseconds "$$last"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# FOUR STATES
# Short runs in a four-state simulator, where the bench's check of unknown control outputs can fire.
FOUR_STATE_DIR := $(BENCH_DIR)/four_state
FOUR_STATE_RUNS := idle_wake reset_px

four-state:
	@$(FOUR_STATE) $(FOUR_STATE_DIR) $(BENCH_SEED) $(BENCH_PERIOD_NS) "$(FOUR_STATE_RUNS)" \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

# LATENCY BUDGETS
# The probes count both budgets in clk_px cycles during the single reads of idle_wake, and the run
# fails when either is over its limit. A missing figure fails too.
latency-budgets: $(BENCH_BIN)
	@./$(BENCH_BIN) +test=idle_wake +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/latency.log 2>&1; \
	code=$$?; status=0; \
	for budget in request_crossing_cycles:10 return_first_beat_cycles:9; do \
	    name=$${budget%%:*}; limit=$${budget##*:}; \
	    value=$$(awk -v name=$$name '$$1 == "FIGURE" && $$2 == name {print $$3}' $(BENCH_DIR)/latency.log); \
	    if [ -z "$$value" ]; then echo "FAIL $$name unread (limit <= $$limit): no figure in $(BENCH_DIR)/latency.log"; status=1; \
	    elif [ $$value -le $$limit ]; then echo "PASS $$name $$value cycles (limit <= $$limit)"; \
	    else echo "FAIL $$name $$value cycles (limit <= $$limit)"; status=1; fi; \
	done; \
	if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' $(BENCH_DIR)/latency.log; then echo "FAIL idle_wake run: see $(BENCH_DIR)/latency.log"; status=1; fi; \
	exit $$status
