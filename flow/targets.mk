# SETTINGS
# The file serves as an include of the Makefile and also runs alone (make -f flow/targets.mk), with
# the same tools and libraries.
BUILD ?= build
THREADS ?= 4
ifndef PNR
include tools/tools.mk
endif
ifndef LIBS_SS
include flow/settings.mk
endif
PORT_DIR ?= $(BUILD)/port
TOP_DIR ?= $(BUILD)/top
TARGETS_PYTHON ?= python3

# INPUTS
# Every input can be set on the command line. The top defaults to its routed database; a placed top
# (TARGETS_TOP_STAGE=3_place) has no SPEF, so its flat timing needs TARGETS_TOP_WIRES=estimate.
TARGETS_DIR ?= $(BUILD)/targets
TARGETS_TOP_STAGE ?= 6_final
TARGETS_TOP_NETLIST ?= $(TOP_DIR)/$(TARGETS_TOP_STAGE).v
TARGETS_TOP_DEF ?= $(TOP_DIR)/$(TARGETS_TOP_STAGE).def
TARGETS_TOP_SPEF ?= $(TOP_DIR)/$(TARGETS_TOP_STAGE).spef
TARGETS_TOP_ODB ?= $(TOP_DIR)/$(TARGETS_TOP_STAGE).odb
TARGETS_PORT_NETLIST ?= $(PORT_DIR)/7_final.v
TARGETS_PORT_DEF ?= $(PORT_DIR)/7_final.def
TARGETS_PORT_SPEF ?= $(PORT_DIR)/7_final.spef
TARGETS_PORT_LEF ?= $(PORT_DIR)/final/rap_port.lef
TARGETS_PORT_LIB ?= $(PORT_DIR)/final/rap_port_SS.lib
TARGETS_SDC_func ?= constraints/rap_top_func.sdc
TARGETS_SDC_shift ?= constraints/rap_top_shift.sdc
TARGETS_PORT_INSTANCES ?= $(foreach index,0 1 2 3 4 5 6 7,u_port$(index))
TARGETS_TOP_WIRES ?= spef

ifeq ($(filter spef estimate,$(TARGETS_TOP_WIRES)),)
$(error TARGETS_TOP_WIRES is '$(TARGETS_TOP_WIRES)'; it must be spef or estimate)
endif

# LIMITS
# The partition's utilization passes within three points of its aim.
CLOCK_LIMITS := clk_px:600:100 clk_d2d:350:80
GATED_SHARE_LIMIT := 95
# In func mode scan_mode is 0, which closes each clock root mux's scan input. The d2d root mux's scan
# input hangs on the clk_px trunk, so clk_px reaches it, but no d2d flop takes clk_px in that mode.
GATED_SHARE_CLOSED := u_px_root_mux.u_mux/B1 u_d2d_root_mux.u_mux/B1 u_ring_root_mux.u_mux/B1
SLVT_SHARE_LIMIT := 25
UTILIZATION_AIM := 58
UTILIZATION_LOW := 55
UTILIZATION_HIGH := 61
CHANNEL_LIMIT := 12

SEQUENTIAL_LIBS := $(foreach lib,$(LIBS_SS),$(if $(findstring _SEQ_,$(lib)),$(lib)))
TARGET_SCRIPTS := scripts/targets

# FLAT TIMING
# One session for each mode and corner, with that corner's libraries alone. Sessions always run and
# name no flow output as a prerequisite, so that a check never starts the flow; a missing input fails
# in the session. With estimated top wires every verdict carries a note, since only the routed top's
# SPEF can sign off.
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_DIR := $(TARGETS_DIR)/flat_$(TARGETS_TOP_WIRES)
ifeq ($(TARGETS_TOP_WIRES),estimate)
TOP_WIRES_SPEF := $(FLAT_DIR)/top_estimate.spef
FLAT_NOTE := top wires estimated from the placement of $(TARGETS_TOP_ODB), not extracted from a routed top
else
TOP_WIRES_SPEF := $(TARGETS_TOP_SPEF)
FLAT_NOTE :=
endif
session_mode = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))

flat-estimate:
	@mkdir -p $(FLAT_DIR)
	@echo "estimate of the top's wires"
	@TOP_BUILD=$(FLAT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PORT_LEF=$(TARGETS_PORT_LEF) ODB=$(TARGETS_TOP_ODB) \
	    SPEF=$(TOP_WIRES_SPEF) LIBS="$(LIBS_SS) $(MACRO_LIBS) $(TARGETS_PORT_LIB)" $(PNR) $(PNR_FLAGS) \
	    -log $(FLAT_DIR)/estimate.log $(TARGET_SCRIPTS)/estimate_top_wires.tcl > /dev/null \
	    || { grep '^FAIL' $(FLAT_DIR)/estimate.log || tail -5 $(FLAT_DIR)/estimate.log; exit 1; }

flat-session-%: $(if $(FLAT_NOTE),flat-estimate)
	@mkdir -p $(FLAT_DIR)/$*
	@rm -f $(FLAT_DIR)/$*/*.tsv
	@echo "flat timing $*"
	@TOP=rap_top MODE=$(call session_mode,$*) CORNER=$(call session_corner,$*) OUT=$(FLAT_DIR)/$* \
	    LIBS="$(call corner_libs,$(call session_corner,$*)) $(MACRO_LIBS)" MACRO_NAMES="$(MACRO_NAMES)" \
	    TOP_NETLIST=$(TARGETS_TOP_NETLIST) PORT_NETLIST=$(TARGETS_PORT_NETLIST) TOP_SPEF=$(TOP_WIRES_SPEF) \
	    PORT_SPEF=$(TARGETS_PORT_SPEF) PORT_INSTANCES="$(TARGETS_PORT_INSTANCES)" \
	    SDC=$(TARGETS_SDC_$(call session_mode,$*)) \
	    $(if $(filter func_SS func_FF,$*),ARRIVAL_CLOCKS="$(foreach limit,$(CLOCK_LIMITS),$(firstword $(subst :, ,$(limit))))") \
	    $(PNR) $(PNR_FLAGS) -log $(FLAT_DIR)/$*/session.log $(TARGET_SCRIPTS)/flat_timing.tcl > /dev/null \
	    || { grep '^FAIL' $(FLAT_DIR)/$*/session.log || tail -5 $(FLAT_DIR)/$*/session.log; exit 1; }
	@grep -E '^(parasitics|flat timing)' $(FLAT_DIR)/$*/session.log

flat-timing: $(foreach session,$(FLAT_SESSIONS),flat-session-$(session))
	@$(TARGETS_PYTHON) $(TARGET_SCRIPTS)/flat_timing.py $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)) \
	    $(if $(FLAT_NOTE),--note "$(FLAT_NOTE)")

flat-timing-%: flat-session-%
	@$(TARGETS_PYTHON) $(TARGET_SCRIPTS)/flat_timing.py $(FLAT_DIR)/$* $(if $(FLAT_NOTE),--note "$(FLAT_NOTE)")

# CLOCK INSERTION AND SKEW
# From the arrivals of the flat session in mode func at SS. The limits are set at SS; the same figures
# at FF are for chip integration, whose tree must balance the block's clock pins at both corners.
clock-insertion: flat-session-func_SS
	@$(if $(FLAT_NOTE),echo "note: $(FLAT_NOTE)";) $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/clock_insertion.py \
	    --arrivals $(FLAT_DIR)/func_SS/arrivals.tsv --limits $(CLOCK_LIMITS) --instances $(TARGETS_PORT_INSTANCES)

clock-insertion-fast: flat-session-func_FF
	@$(if $(FLAT_NOTE),echo "note: $(FLAT_NOTE)";) $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/clock_insertion.py \
	    --arrivals $(FLAT_DIR)/func_FF/arrivals.tsv --limits $(CLOCK_LIMITS) --instances $(TARGETS_PORT_INSTANCES) \
	    --corner FF

# NETLIST COUNTS
gated-share:
	@$(TARGETS_PYTHON) $(TARGET_SCRIPTS)/gated_share.py --top-netlist $(TARGETS_TOP_NETLIST) \
	    --port-netlist $(TARGETS_PORT_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(SEQUENTIAL_LIBS) \
	    --limit $(GATED_SHARE_LIMIT) --closed $(GATED_SHARE_CLOSED)

slvt-share:
	@$(TARGETS_PYTHON) $(TARGET_SCRIPTS)/slvt_share.py --top-netlist $(TARGETS_TOP_NETLIST) \
	    --port-netlist $(TARGETS_PORT_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --limit $(SLVT_SHARE_LIMIT)

# LAYOUT MEASURES
# The place-and-route tool reads the DEF; its own messages stay in the log.
show_log = grep -vE '^(read |wrote |generated-by|\[(INFO|WARNING))' $(1)

port-utilization:
	@mkdir -p $(TARGETS_DIR)/logs
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(TARGETS_PORT_DEF) AIM=$(UTILIZATION_AIM) \
	    LOW=$(UTILIZATION_LOW) HIGH=$(UTILIZATION_HIGH) $(PNR) $(PNR_FLAGS) -log $(TARGETS_DIR)/logs/port_utilization.log \
	    $(TARGET_SCRIPTS)/port_utilization.tcl > /dev/null; status=$$?; \
	    $(call show_log,$(TARGETS_DIR)/logs/port_utilization.log); exit $$status

top-channels:
	@mkdir -p $(TARGETS_DIR)/logs
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(TARGETS_PORT_LEF)" DEF=$(TARGETS_TOP_DEF) \
	    LIMIT=$(CHANNEL_LIMIT) $(PNR) $(PNR_FLAGS) -log $(TARGETS_DIR)/logs/top_channels.log \
	    $(TARGET_SCRIPTS)/top_channels.tcl > /dev/null; status=$$?; \
	    $(call show_log,$(TARGETS_DIR)/logs/top_channels.log); exit $$status

# ALL TARGETS
# Every check runs, and the target fails at the end if any of them failed. The session in mode func
# at SS runs once for both flat timing and the insertion check.
TARGET_CHECKS := flat-timing clock-insertion gated-share slvt-share port-utilization top-channels

check-targets:
	@$(MAKE) --no-print-directory -k -j1 -f $(firstword $(MAKEFILE_LIST)) $(TARGET_CHECKS)

# BAD CASES
# Each check must fail on its bad input in tests/cases/targets with the line its .expected file holds.
# The small flat design runs a clean session first; its judge must then fail on the setup miss. A
# second one with a register of the top's own must take that register as the budgets' reference.
CASES := tests/cases/targets
CASES_OUT := $(TARGETS_DIR)/tests
SMALL_SESSION = TOP=rap_top MODE=func CORNER=SS LIBS="$(LIBS_SS) $(MACRO_LIBS)" MACRO_NAMES="$(MACRO_NAMES)" \
    TOP_NETLIST=$(CASES)/small_top.v PORT_NETLIST=$(CASES)/small_port.v PORT_SPEF=$(CASES)/small_port.spef \
    PORT_INSTANCES="u_port0 u_port1" SDC=$(CASES)/small_func.sdc
EXPECT := $(TARGET_SCRIPTS)/expect_failure.sh

test-targets:
	@mkdir -p $(CASES_OUT)
	@status=0; \
	$(SMALL_SESSION) TOP_SPEF=$(CASES)/small_top.spef OUT=$(CASES_OUT)/small/func_SS $(PNR) $(PNR_FLAGS) \
	    -log $(CASES_OUT)/small_session.log $(TARGET_SCRIPTS)/flat_timing.tcl > /dev/null \
	    || { echo "FAIL the small flat design did not run: $(CASES_OUT)/small_session.log"; status=1; }; \
	$(EXPECT) $(CASES)/flat_setup.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/flat_timing.py $(CASES_OUT)/small/func_SS \
	    || status=1; \
	$(SMALL_SESSION) TOP_NETLIST=$(CASES)/mean_top.v TOP_SPEF=$(CASES)/mean_top.spef SDC=$(CASES)/mean_func.sdc \
	    OUT=$(CASES_OUT)/mean/func_SS $(PNR) $(PNR_FLAGS) -log $(CASES_OUT)/mean_session.log \
	    $(TARGET_SCRIPTS)/flat_timing.tcl > /dev/null \
	    || { echo "FAIL the small flat design with a top register did not run: $(CASES_OUT)/mean_session.log"; status=1; }; \
	$(EXPECT) $(CASES)/flat_reference.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/flat_timing.py \
	    $(CASES_OUT)/mean/func_SS || status=1; \
	$(EXPECT) $(CASES)/flat_spef.expected env $(SMALL_SESSION) TOP_SPEF=$(CASES)/missing.spef \
	    OUT=$(CASES_OUT)/missing/func_SS $(PNR) $(PNR_FLAGS) $(TARGET_SCRIPTS)/flat_timing.tcl || status=1; \
	$(EXPECT) $(CASES)/flat_empty.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/flat_timing.py $(CASES)/empty_session \
	    || status=1; \
	$(EXPECT) $(CASES)/estimate_odb.expected env TOP_BUILD=$(CASES_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PORT_LEF=$(TARGETS_PORT_LEF) ODB=$(CASES)/missing.odb SPEF=$(CASES_OUT)/estimate.spef LIBS="$(LIBS_SS)" \
	    $(PNR) $(PNR_FLAGS) $(TARGET_SCRIPTS)/estimate_top_wires.tcl || status=1; \
	$(EXPECT) $(CASES)/insertion_late.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/clock_insertion.py \
	    --arrivals $(CASES)/late_arrivals.tsv --limits $(CLOCK_LIMITS) --instances u_port0 u_port7 || status=1; \
	$(EXPECT) $(CASES)/insertion_garbled.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/clock_insertion.py \
	    --arrivals $(CASES)/garbled_arrivals.tsv --limits $(CLOCK_LIMITS) || status=1; \
	$(EXPECT) $(CASES)/gated_share.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/gated_share.py \
	    --top-netlist $(CASES)/gated_top.v --port-netlist $(CASES)/small_port.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --liberty $(SEQUENTIAL_LIBS) --limit $(GATED_SHARE_LIMIT) || status=1; \
	$(EXPECT) $(CASES)/gated_closed.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/gated_share.py \
	    --top-netlist $(CASES)/gated_top.v --port-netlist $(CASES)/small_port.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --liberty $(SEQUENTIAL_LIBS) --limit $(GATED_SHARE_LIMIT) --closed u_no_root_mux.u_mux/B1 || status=1; \
	$(EXPECT) $(CASES)/slvt_share.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/slvt_share.py \
	    --top-netlist $(CASES)/slvt_top.v --port-netlist $(CASES)/small_port.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --limit $(SLVT_SHARE_LIMIT) || status=1; \
	$(EXPECT) $(CASES)/slvt_unparsed.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/slvt_share.py \
	    --top-netlist $(CASES)/slvt_top.v --port-netlist $(CASES)/unparsed_port.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --limit $(SLVT_SHARE_LIMIT) || status=1; \
	$(EXPECT) $(CASES)/utilization.expected env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    DEF=$(CASES)/utilization.def AIM=$(UTILIZATION_AIM) LOW=$(UTILIZATION_LOW) HIGH=$(UTILIZATION_HIGH) \
	    $(PNR) $(PNR_FLAGS) $(TARGET_SCRIPTS)/port_utilization.tcl || status=1; \
	$(EXPECT) $(CASES)/channels.expected env TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	    DEF=$(CASES)/channels.def LIMIT=$(CHANNEL_LIMIT) $(PNR) $(PNR_FLAGS) $(TARGET_SCRIPTS)/top_channels.tcl \
	    || status=1; \
	exit $$status

# Each session runs on the thread count alone.
.NOTPARALLEL: flat-timing check-targets

.PHONY: flat-estimate flat-timing clock-insertion clock-insertion-fast gated-share slvt-share port-utilization top-channels check-targets \
    test-targets
