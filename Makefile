SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.DEFAULT_GOAL := place-port

THREADS := 4
# The sign-off command's cores; its results do not depend on them.
SIGNOFF_THREADS := 8
include tools/tools.mk
include flow/settings.mk

# FOLDERS
BUILD := build
HASH := $(BUILD)/hash
SYNTH_DIR := $(BUILD)/synth
PORT_DIR := $(BUILD)/port
TOP_DIR := $(BUILD)/top

# SOURCES
# The file lists are those of the sign-off's design files, so that synthesis reads exactly what is judged.
# The partition keeps its RTL's parameter values, which the top instantiates without override.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PORT_RTL := $(call json_files,designs/rap_port.json)
TOP_RTL := $(call json_files,design.json)
PORT_SDC := constraints/rap_port_func.sdc
TOP_SDC := constraints/rap_top_func.sdc
TOP_SYNTH_SDC := constraints/rap_top_synth.sdc

# CONTENT HASHES
# A stage runs again only when the content of its inputs or its settings changes. Each stage keeps a
# hash of both, and the hash file is rewritten, and so made newer, only when it differs.
$(HASH)/%.sha: $$(STAGE_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(STAGE_SETTINGS_$*)'; sha256sum $(STAGE_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# Hash files stay, or every stage behind a pattern rule would run again.
.NOTINTERMEDIATE: $(HASH)/%.sha

# PARTITION SYNTHESIS
PORT_NETLIST := $(SYNTH_DIR)/rap_port/rap_port.v
STAGE_INPUTS_synth_port := $(PORT_RTL) $(PORT_SDC) $(SYNTH_SCRIPT) flow/settings.mk
STAGE_SETTINGS_synth_port := $(DONT_USE) $(LIBS_SS)

$(PORT_NETLIST): $(HASH)/synth_port.sha
	@mkdir -p $(@D)
	@echo "synthesis rap_port"
	@$(SYNTH) $(SYNTH_SCRIPT) top=rap_port out=$(@D) sdc=$(PORT_SDC) "files=$(PORT_RTL)" \
	    "libs=$(LIBS_SS)" "dont_use=$(DONT_USE)" "resets=rst_px_n rst_ring_n" \
	    threads=$(THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

synth-port: $(PORT_NETLIST)

# PARTITION PLACEMENT
PORT_FLOW := flow/port/settings.tcl flow/port/load.tcl flow/port/checks.tcl
PORT_ENV := FLOW_DIR=flow/port PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    LIBS="$(LIBS_SS)" SDC=$(PORT_SDC) DONT_USE="$(DONT_USE)" OUT=$(PORT_DIR)
port_stage = echo "stage $(1)" && mkdir -p $(PORT_DIR)/logs && $(PORT_ENV) $(2) $(PNR) $(PNR_FLAGS) -log $(PORT_DIR)/logs/$(1).log \
    flow/port/$(1).tcl > /dev/null || { tail -20 $(PORT_DIR)/logs/$(1).log; exit 1; }

STAGE_INPUTS_port_floorplan := $(PORT_NETLIST) $(PORT_SDC) $(PORT_FLOW) flow/port/floorplan.tcl
STAGE_INPUTS_port_scan := $(PORT_DIR)/1_floorplan.odb $(PORT_FLOW) flow/port/scan_swap.tcl
STAGE_INPUTS_port_grid := $(PORT_DIR)/2_scan.odb $(PORT_FLOW) flow/port/grid.tcl
STAGE_INPUTS_port_place := $(PORT_DIR)/3_grid.odb $(PORT_SDC) $(PORT_FLOW) flow/port/place.tcl \
    flow/port/scan_stitch.tcl flow/scan_chains.tcl
STAGE_SETTINGS_port_place := $(DONT_USE)

$(PORT_DIR)/1_floorplan.odb: $(HASH)/port_floorplan.sha
	@$(call port_stage,floorplan,NETLIST=$(PORT_NETLIST))
	@grep '^outline:' $(PORT_DIR)/logs/floorplan.log

$(PORT_DIR)/2_scan.odb: $(HASH)/port_scan.sha
	@$(call port_stage,scan_swap)
	@grep '^scan:' $(PORT_DIR)/logs/scan_swap.log

$(PORT_DIR)/3_grid.odb: $(HASH)/port_grid.sha
	@$(call port_stage,grid)

$(PORT_DIR)/4_place.odb: $(HASH)/port_place.sha
	@$(call port_stage,place)
	@grep -E '^(scan|timing):' $(PORT_DIR)/logs/place.log

$(PORT_DIR)/4_place.def $(PORT_DIR)/4_place.v: $(PORT_DIR)/4_place.odb

$(PORT_DIR)/rap_port_place.png: $(PORT_DIR)/4_place.def flow/port/picture.tcl
	@echo "picture $@"
	@FLOW_DIR=flow/port TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$< IMAGE=$@ $(VIEWER_ENV) \
	    $(VIEWER) $(VIEWER_FLAGS) -log $(PORT_DIR)/logs/picture.log flow/port/picture.tcl > /dev/null
	@test -s $@

place-port: $(PORT_DIR)/4_place.odb $(PORT_DIR)/rap_port_place.png

# PARTITION VIEWS
# One corner per session, so that each view keeps its own clock-to-output times.
STAGE_INPUTS_port_views := $(PORT_DIR)/4_place.odb $(PORT_SDC) $(PORT_FLOW) flow/port/views.tcl
PORT_VIEWS := $(PORT_DIR)/rap_port.lef $(foreach corner,SS TT FF,$(PORT_DIR)/rap_port_$(corner).lib)

$(PORT_VIEWS) &: $(HASH)/port_views.sha
	@$(call port_stage,views,CORNER=SS)
	@$(call port_stage,views,CORNER=TT LIBS="$(LIBS_TT)")
	@$(call port_stage,views,CORNER=FF LIBS="$(LIBS_FF)")

port-views: $(PORT_VIEWS)

include flow/port/backend.mk

# PARTITION CHECKS
equiv-port: $(PORT_DIR)/4_place.v
	@$(EQUIV_SCRIPT) $(PORT_DIR)/equiv rap_port $< "" "$(LIBS_SS)" $(PORT_RTL)

check-floorplan: $(PORT_DIR)/4_place.def
	@FLOW_DIR=flow/port TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$< LOG=$(PORT_DIR)/logs/place.log \
	    $(PNR) $(PNR_FLAGS) scripts/check_placed.tcl | grep -E "^(PASS|FAIL|check_placed)"

# Each of the project's own checks must be seen to fail on its bad case in tests/cases. The top's pin
# check fails on clk_ring at the west edge.
test-checks: $(PORT_DIR)/4_place.odb
	@FLOW_DIR=flow/port TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=tests/cases/check_placed_bad_pin.def \
	    scripts/expect_lines.sh tests/cases/check_placed_bad_pin.expected $(PNR) $(PNR_FLAGS) scripts/check_placed.tcl
	@TECH_LEF=$(TECH_LEF) LEFS="" DEF=tests/cases/check_top_pins_clock.def $(EXPECT) \
	    tests/cases/check_top_pins_clock.expected $(PNR) $(PNR_FLAGS) scripts/check_top_pins.tcl
	@$(PORT_ENV) scripts/expect_lines.sh tests/cases/flow_checks.expected $(PNR) $(PNR_FLAGS) tests/cases/flow_checks.tcl

# TOP SYNTHESIS
# The partition is a hardened block: the top reads its routed timing view in place of its RTL.
TOP_NETLIST := $(TOP_DIR)/synth/rap_top.v
STAGE_INPUTS_synth_top := $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) flow/settings.mk $(PORT_DIR)/final/rap_port_SS.lib
STAGE_SETTINGS_synth_top := $(DONT_USE) $(LIBS_SS)

$(TOP_NETLIST): $(HASH)/synth_top.sha
	@mkdir -p $(@D)
	@echo "synthesis rap_top"
	@$(SYNTH) $(SYNTH_SCRIPT) top=rap_top out=$(@D) sdc=$(TOP_SYNTH_SDC) "files=$(TOP_RTL)" "libs=$(LIBS_SS)" \
	    "macro_libs=$(MACRO_LIBS) $(PORT_DIR)/final/rap_port_SS.lib" blackboxes=rap_port "dont_use=$(DONT_USE)" \
	    "resets=rst_px_n rst_d2d_n rst_ring_n" threads=$(THREADS) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

synth-top: $(TOP_NETLIST)

# TOP PLACEMENT
# Each stage runs its script of flow/top from the repository root and keeps a stamp with the time of
# the run, which the next stage's hash reads. A stage runs again when the scripts that it sources or
# the stage before change, and the floorplan also when the netlist or the partition's views do.
TOP_ENV := TOP_BUILD=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) PORT_LEF=$(PORT_DIR)/final/rap_port.lef \
    PORT_LIB_SLOW=$(PORT_DIR)/final/rap_port_SS.lib PORT_LIB_FAST=$(PORT_DIR)/final/rap_port_FF.lib DONT_USE="$(DONT_USE)"
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/top/,settings.tcl floorplan.tcl groups.tcl macros.tcl pins.tcl trunk.tcl)
STAGE_INPUTS_top_floorplan := $(TOP_NETLIST) $(TOP_SDC) $(PORT_FINAL_VIEWS) $(TOP_FLOORPLAN_SCRIPTS)
STAGE_INPUTS_top_trunk_report := $(TOP_DIR)/floorplan.done flow/top/settings.tcl flow/top/trunk_report.tcl
STAGE_INPUTS_top_scan_swap := $(TOP_DIR)/floorplan.done flow/top/settings.tcl flow/top/scan_swap.tcl
STAGE_INPUTS_top_pdn := $(TOP_DIR)/scan_swap.done flow/top/settings.tcl flow/top/pdn.tcl
STAGE_INPUTS_top_place := $(TOP_DIR)/pdn.done $(addprefix flow/top/,settings.tcl place.tcl groups.tcl regions.tcl \
    scan_stitch.tcl band_report.tcl) flow/scan_chains.tcl
STAGE_INPUTS_top_image := $(TOP_DIR)/place.done flow/top/settings.tcl flow/top/image.tcl
STAGE_INPUTS_top_trunk_route := $(TOP_DIR)/place.done flow/top/settings.tcl flow/top/trunk_route.tcl $(PNR_OPTIONS)
STAGE_INPUTS_top_cts := $(TOP_DIR)/trunk_route.done flow/top/settings.tcl flow/top/cts.tcl $(PNR_OPTIONS)
STAGE_INPUTS_top_groute := $(TOP_DIR)/cts.done flow/top/settings.tcl flow/top/groute.tcl $(PNR_OPTIONS)
STAGE_INPUTS_top_route := $(TOP_DIR)/groute.done flow/top/settings.tcl flow/top/route.tcl
STAGE_INPUTS_top_finish := $(TOP_DIR)/route.done flow/top/settings.tcl flow/top/finish.tcl $(PNR_OPTIONS)

# The clock tree, routing and finish run on more threads than the stages before; each stage keeps
# its own count, so that a run repeats exactly.
TOP_BACKEND_THREADS := 8
top_threads = $(if $(filter trunk_route cts groute route finish,$(1)),$(TOP_BACKEND_THREADS),$(THREADS))

$(TOP_DIR)/%.done: $(HASH)/top_%.sha
	@test -f flow/top/$*.tcl || { echo "flow/top/$*.tcl does not exist yet"; exit 1; }
	@mkdir -p $(TOP_DIR)/logs
	@echo "stage top $*"
	@$(TOP_ENV) TOP_THREADS=$(call top_threads,$*) \
	    $(if $(filter image,$*),$(VIEWER_ENV) $(VIEWER) $(VIEWER_FLAGS),$(PNR) $(PNR_FLAGS)) \
	    -log $(TOP_DIR)/logs/$*.log flow/top/$*.tcl > /dev/null || { tail -20 $(TOP_DIR)/logs/$*.log; exit 1; }
	@date -u +%FT%T.%N > $@

# The floorplan's picture is the image stage on the grid's database.
STAGE_INPUTS_top_image_pdn := $(TOP_DIR)/pdn.done flow/top/settings.tcl flow/top/image.tcl

$(TOP_DIR)/image_pdn.done: $(HASH)/top_image_pdn.sha
	@echo "stage top image of 2_pdn"
	@TOP_IMAGE_STAGE=2_pdn $(TOP_ENV) $(VIEWER_ENV) $(VIEWER) $(VIEWER_FLAGS) -log $(TOP_DIR)/logs/image_pdn.log \
	    flow/top/image.tcl > /dev/null || { tail -20 $(TOP_DIR)/logs/image_pdn.log; exit 1; }
	@date -u +%FT%T.%N > $@

top-floorplan: $(TOP_DIR)/floorplan.done
top-trunk: $(TOP_DIR)/trunk_report.done
top-scan: $(TOP_DIR)/scan_swap.done
top-pdn: $(TOP_DIR)/pdn.done
top-place: $(TOP_DIR)/place.done
top-image: $(TOP_DIR)/image.done $(TOP_DIR)/image_pdn.done
place-top: top-trunk top-place top-image top-trunk-route
top-trunk-route: $(TOP_DIR)/trunk_route.done
top-cts: $(TOP_DIR)/cts.done
top-groute: $(TOP_DIR)/groute.done
top-route: $(TOP_DIR)/route.done
top-finish: $(TOP_DIR)/finish.done

# TOP LAYOUT
# The partition's GDS is merged in as a block, and the kit's SRAMs, which ship no layout, keep their
# LEF abstracts.
TOP_GDS := $(TOP_DIR)/rap_top.gds

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/finish.done

$(TOP_GDS): $(TOP_DIR)/6_final.def $(PORT_GDS) scripts/merge_gds.py
	@echo "layout $@"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --tech-lef $(TECH_LEF) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) $(PORT_DIR)/final/rap_port.lef --gds $(CELL_GDS) \
	    --block rap_port=$(PORT_GDS) --abstract $(MACRO_NAMES) --layers $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --top rap_top --out $@ > $(TOP_DIR)/logs/merge_gds.log 2>&1 || { tail -5 $(TOP_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/merge_gds.log

# The trunk report again, on the routed database and its extracted wires. The report is kept when
# a limit is missed, and the target then fails.
.PRECIOUS: $(TOP_DIR)/trunk_report_6_final.txt
$(TOP_DIR)/trunk_report_6_final.txt: $(TOP_DIR)/finish.done flow/top/trunk_report.tcl
	@echo "trunk report of 6_final"
	@TOP_TRUNK_STAGE=6_final $(TOP_ENV) $(PNR) $(PNR_FLAGS) -log $(TOP_DIR)/logs/trunk_report_final.log \
	    flow/top/trunk_report.tcl > /dev/null || { tail -20 $(TOP_DIR)/logs/trunk_report_final.log; exit 1; }
	@grep '^TRUNK' $@

# The top's abstract and timing views, one corner per session
TOP_VIEWS := $(TOP_DIR)/views/rap_top.lef $(foreach corner,SS TT FF,$(TOP_DIR)/views/rap_top_$(corner).lib)
top_view = echo "top views $(1)" && $(TOP_ENV) CORNER=$(1) $(PNR) $(PNR_FLAGS) -log $(TOP_DIR)/logs/views_$(1).log \
    flow/top/views.tcl > /dev/null || { tail -20 $(TOP_DIR)/logs/views_$(1).log; exit 1; }

$(TOP_VIEWS) &: $(TOP_DIR)/finish.done flow/top/views.tcl flow/abstract.tcl
	@$(call top_view,SS)
	@$(call top_view,TT)
	@$(call top_view,FF)

final-top: $(TOP_DIR)/finish.done $(TOP_GDS) $(TOP_VIEWS)
trunk-report-top: $(TOP_DIR)/trunk_report_6_final.txt

# The top's placed pins: each on its edge and on a layer across it, the south edge in the order of
# the requirements, and every clock pin at the south-edge center. The pins stand from the floorplan on.
check-top-pins: $(TOP_DIR)/floorplan.done
	@TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEFS) $(MACRO_LEFS) $(PORT_DIR)/final/rap_port.lef" \
	    DEF=$(TOP_DIR)/1_floorplan.def $(PNR) $(PNR_FLAGS) scripts/check_top_pins.tcl \
	    | grep -E "^(PASS|FAIL|check_top_pins)"

# Both supplies of the top's abstract have shapes on M9, where the bumps land, and every one of them
# lies clear of the M9 obstruction.
check-supply-pins: $(TOP_VIEWS)
	@$(TARGETS_PYTHON) scripts/handoff/supply_pins.py --lef $(TOP_DIR)/views/rap_top.lef --macro rap_top --layer M9

# The finish's hold scan must read a hold miss at SS alone, which then starts its timing ECO round.
test-finish-hold: $(PORT_FINAL_VIEWS)
	@$(TOP_ENV) TOP_BUILD=$(BUILD)/tests/finish_hold TOP_SHIFT_SDC=tests/cases/finish_hold/shift.sdc \
	    scripts/expect_lines.sh tests/cases/finish_hold/hold_at_ss.expected $(PNR) $(PNR_FLAGS) \
	    tests/cases/finish_hold/hold_at_ss.tcl

# HAND-OFF
# The views that chip integration takes, in one folder for each level, and a table of the clock and
# IR figures beside them. The IR figures are those of the sign-off run folders that `make signoff`
# writes, which must have judged the layout built now.
HANDOFF := $(BUILD)/handoff
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_LOGS := $(BUILD)/logs/handoff
HANDOFF_CORNERS := SS TT FF
SIGNOFF_TOP_REPORT := $(BUILD)/signoff/rap_top/report.json
SIGNOFF_PORT_REPORT := $(BUILD)/signoff/rap_port/report.json
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# PARTITION VIEWS AGAINST THE PARTITION
# Each corner's view is compared with the routed partition's own timing at that corner: setup and
# hold from six inputs and clock to output at six outputs, each arc within 2 ps or 0.5%. The load is
# an index of every output table of the views, so that only the clock and input slews of zero are
# looked up between entries.
VIEW_ARC_INPUTS := mesh_req_valid mesh_rsp_credit arb_req_credit bc_valid bc_data[0] ring_in_valid
VIEW_ARC_OUTPUTS := mesh_rsp_valid mesh_req_credit arb_req_valid busy ring_out_valid ring_wake
VIEW_ARC_LOAD := 11.52
VIEW_ARCS := $(PORT_DIR)/final/view_arcs

view-arcs-%: $(PORT_FINAL_VIEWS)
	@mkdir -p $(VIEW_ARCS)
	@echo "view arcs of rap_port_$*"
	@$(PORT_ENV) CORNER=$* LIBS="$(LIBS_$*)" ARCS=$(VIEW_ARCS)/own_$*.tsv ARC_INPUTS="$(VIEW_ARC_INPUTS)" \
	    ARC_OUTPUTS="$(VIEW_ARC_OUTPUTS)" ARC_LOAD=$(VIEW_ARC_LOAD) $(PNR) $(PNR_FLAGS) -log $(VIEW_ARCS)/own_$*.log \
	    flow/port/view_arcs.tcl > /dev/null || { tail -20 $(VIEW_ARCS)/own_$*.log; exit 1; }
	@$(TARGETS_PYTHON) $(TARGET_SCRIPTS)/liberty_views.py --liberty $(PORT_DIR)/final/rap_port_$*.lib \
	    --library rap_port_$* --cell rap_port --arcs $(VIEW_ARCS)/own_$*.tsv > $(VIEW_ARCS)/check_$*.txt; \
	    status=$$?; tail -1 $(VIEW_ARCS)/check_$*.txt; exit $$status

check-port-views: $(foreach corner,$(HANDOFF_CORNERS),view-arcs-$(corner))

# The view check must fail on a fast view that holds the slow corner's delays, and on a cut view; the
# SDC writer on an exception without its reason; the table on a missing report and on a sign-off run
# of another layout; the supply pin check on an abstract whose M9 obstruction covers its straps.
SUMMARY_CASES := tests/cases/handoff_summary
summary_case = $(TARGETS_PYTHON) scripts/handoff/summary.py --gated-share $(strip $(1)) \
    --insertion $(SUMMARY_CASES)/insertion_SS.txt --insertion-fast $(SUMMARY_CASES)/insertion_FF.txt \
    --references $(SUMMARY_CASES)/references_SS.tsv --trunk $(SUMMARY_CASES)/trunk.txt --signoff-top $(strip $(2)) \
    --signoff-port $(strip $(2)) --top-def $(SUMMARY_CASES)/layout.def --port-def $(SUMMARY_CASES)/layout.def \
    --out $(BUILD)/tests/summary.txt
test-handoff:
	@mkdir -p $(BUILD)/tests
	@status=0; \
	for case in slow_in_fast cut; do \
	    $(EXPECT) tests/cases/liberty_views/$$case.expected $(TARGETS_PYTHON) $(TARGET_SCRIPTS)/liberty_views.py \
	        --liberty tests/cases/liberty_views/$$case.lib --library rap_port_FF --cell rap_port \
	        --arcs tests/cases/liberty_views/own_FF.tsv || status=1; \
	done; \
	$(EXPECT) tests/cases/handoff_sdc/no_reason.expected $(TARGETS_PYTHON) scripts/handoff/write_sdc.py \
	    --sdc tests/cases/handoff_sdc/no_reason.sdc --references tests/cases/handoff_sdc/references_SS.tsv \
	    --corner SS --level rap_port --out $(BUILD)/tests/no_reason_SS.sdc || status=1; \
	$(EXPECT) $(SUMMARY_CASES)/missing_report.expected $(call summary_case,$(SUMMARY_CASES)/missing.txt,\
	    $(SUMMARY_CASES)/other_layout.json) || status=1; \
	$(EXPECT) $(SUMMARY_CASES)/other_layout.expected $(call summary_case,$(SUMMARY_CASES)/gated_share.txt,\
	    $(SUMMARY_CASES)/other_layout.json) || status=1; \
	$(EXPECT) tests/cases/supply_pins/obstructed.expected $(TARGETS_PYTHON) scripts/handoff/supply_pins.py \
	    --lef tests/cases/supply_pins/obstructed.lef --macro rap_top --layer M9 || status=1; \
	exit $$status

# STAND-ALONE SDC
# One file for each level, mode and corner. A session at that corner alone reads the project's SDC on
# the routed level, as sign-off does, and names the register nearest each clock's mean arrival; the
# SDC is then written without the sign-off SDC library that finds it.
HANDOFF_SDCS := $(foreach level,rap_port rap_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
write_handoff_sdc = $(TARGETS_PYTHON) scripts/handoff/write_sdc.py --sdc constraints/$(1)_$(call handoff_mode,$(2)).sdc \
    --references $(HANDOFF_REPORTS)/references_$(1)_$(2).tsv --corner $(call handoff_corner,$(2)) --level $(1) --out $(3)

$(HANDOFF)/rap_port/rap_port_%.sdc: $(PORT_DIR)/7_final.odb $(PORT_DIR)/7_final.spef \
    constraints/rap_port_$$(call handoff_mode,$$*).sdc flow/clock_references.tcl scripts/handoff/write_sdc.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	@echo "clock references rap_port $*"
	@$(PORT_ENV) LEVEL=rap_port CORNER=$(call handoff_corner,$*) LIBS="$(LIBS_$(call handoff_corner,$*))" \
	    SDC=constraints/rap_port_$(call handoff_mode,$*).sdc REFERENCES=$(HANDOFF_REPORTS)/references_rap_port_$*.tsv \
	    $(PNR) $(PNR_FLAGS) -log $(HANDOFF_LOGS)/references_rap_port_$*.log flow/clock_references.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_LOGS)/references_rap_port_$*.log; exit 1; }
	@$(call write_handoff_sdc,rap_port,$*,$@)

$(HANDOFF)/rap_top/rap_top_%.sdc: $(TOP_DIR)/finish.done $(PORT_FINAL_VIEWS) \
    constraints/rap_top_$$(call handoff_mode,$$*).sdc flow/clock_references.tcl scripts/handoff/write_sdc.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	@echo "clock references rap_top $*"
	@$(TOP_ENV) LEVEL=rap_top CORNER=$(call handoff_corner,$*) SDC=constraints/rap_top_$(call handoff_mode,$*).sdc \
	    REFERENCES=$(HANDOFF_REPORTS)/references_rap_top_$*.tsv $(PNR) $(PNR_FLAGS) \
	    -log $(HANDOFF_LOGS)/references_rap_top_$*.log flow/clock_references.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_LOGS)/references_rap_top_$*.log; exit 1; }
	@$(call write_handoff_sdc,rap_top,$*,$@)

# VIEWS
# The extraction rules of the platform hold one RC corner, so one SPEF serves SS, TT and FF. The
# trunk report is taken as it stands when the trunk misses its limits, which its TRUNK lines say.
handoff: final-port port-final-views final-top check-port-views check-supply-pins $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF)/rap_port $(HANDOFF)/rap_top $(HANDOFF_REPORTS)
	@cp $(PORT_GDS) $(PORT_FINAL_VIEWS) $(HANDOFF)/rap_port/
	@cp $(PORT_DIR)/7_final.v $(HANDOFF)/rap_port/rap_port.v
	@cp $(PORT_DIR)/7_final.spef $(HANDOFF)/rap_port/rap_port.spef
	@cp $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_ARCS)/check_$(corner).txt) $(HANDOFF_REPORTS)/
	@cp $(TOP_GDS) $(TOP_VIEWS) $(HANDOFF)/rap_top/
	@cp $(TOP_DIR)/6_final.v $(HANDOFF)/rap_top/rap_top.v
	@cp $(TOP_DIR)/6_final.spef $(HANDOFF)/rap_top/rap_top.spef
	@for level in rap_port rap_top; do \
	    lef=$(HANDOFF)/$$level/$$level.lef; \
	    $(TARGETS_PYTHON) scripts/handoff/pin_table.py --lef $$lef --macro $$level \
	        --tsv $(HANDOFF)/$$level/$${level}_pins.tsv || exit 1; \
	done
	@$(MAKE) --no-print-directory trunk-report-top || grep -q 'over the limits' $(TOP_DIR)/logs/trunk_report_final.log
	@cp $(TOP_DIR)/trunk_report_6_final.txt $(HANDOFF)/rap_top/rap_top_trunk.txt
	@$(MAKE) --no-print-directory gated-share > $(HANDOFF_REPORTS)/gated_share.txt 2>&1 || true
	@$(MAKE) --no-print-directory clock-insertion > $(HANDOFF_REPORTS)/clock_insertion.txt 2>&1 || true
	@$(MAKE) --no-print-directory clock-insertion-fast > $(HANDOFF_REPORTS)/clock_insertion_FF.txt 2>&1 || true
	@$(TARGETS_PYTHON) scripts/handoff/summary.py --gated-share $(HANDOFF_REPORTS)/gated_share.txt \
	    --insertion $(HANDOFF_REPORTS)/clock_insertion.txt --insertion-fast $(HANDOFF_REPORTS)/clock_insertion_FF.txt \
	    --references $(HANDOFF_REPORTS)/references_rap_top_func_SS.tsv $(HANDOFF_REPORTS)/references_rap_top_func_FF.tsv \
	    --trunk $(HANDOFF)/rap_top/rap_top_trunk.txt \
	    --signoff-top $(SIGNOFF_TOP_REPORT) --signoff-port $(SIGNOFF_PORT_REPORT) --top-def $(TOP_DIR)/6_final.def \
	    --port-def $(PORT_DIR)/7_final.def --out $(HANDOFF)/summary.txt
	@ls -l $(HANDOFF)/rap_port $(HANDOFF)/rap_top $(HANDOFF)/summary.txt

# README PICTURE
# The routed top's picture, scaled down to 64 colours for the README; metadata is stripped so that
# the file changes only with the layout.
README_IMAGE := doc/images/rap_top.png

$(TOP_DIR)/6_final.png: $(TOP_DIR)/finish.done flow/top/image.tcl
	@echo "picture of 6_final"
	@TOP_IMAGE_STAGE=6_final $(TOP_ENV) $(VIEWER_ENV) $(VIEWER) $(VIEWER_FLAGS) -log $(TOP_DIR)/logs/image_final.log \
	    flow/top/image.tcl > /dev/null || { tail -20 $(TOP_DIR)/logs/image_final.log; exit 1; }

$(README_IMAGE): $(TOP_DIR)/6_final.png
	@mkdir -p $(@D)
	@convert $< -resize 1400x -colors 64 -strip $@
	@test $$(stat -c %s $@) -le 307200 || { echo "$@ is over 300 KB"; exit 1; }

readme-image: $(README_IMAGE)

# SCAN SHIFT
# Every chain of a stitched netlist is traced from pin to pin, and a pattern is shifted through all
# of them in the simulator with scan_en at 1. The top links the partition's placed netlist.
SCAN_SHIFT := scripts/scan_shift
MACRO_MODELS := $(foreach name,$(MACRO_NAMES),rtl/models/$(name).sv)

$(TOP_DIR)/3_place.v: $(TOP_DIR)/place.done

scan-sim-port: $(PORT_DIR)/4_place.v
	@$(SCAN_SHIFT) --top rap_port --netlist $< --clock clk_px --clock clk_ring --tie scan_en=1 \
	    --threads $(THREADS) --work $(PORT_DIR)/scan_shift

scan-sim-top: $(TOP_DIR)/6_final.v $(PORT_DIR)/7_final.v
	@$(SCAN_SHIFT) --top rap_top --netlist $(TOP_DIR)/6_final.v --netlist $(PORT_DIR)/7_final.v \
	    $(addprefix --model ,$(MACRO_MODELS)) --clock scan_clk --tie scan_mode=1 --tie scan_en=1 \
	    --tie rst_px_n=1 --tie rst_d2d_n=1 --tie rst_ring_n=1 --threads $(THREADS) --work $(TOP_DIR)/scan_shift

# The scan shift check must fail on a chain that does not shift and on a tree change without a
# proper lockup latch.
test-scan-sim:
	@for case in stuck lockup; do \
	    scripts/expect_lines.sh tests/cases/scan_shift_$$case.expected $(SCAN_SHIFT) --top scan_case \
	        --netlist tests/cases/scan_shift_$$case.v --clock clk_a --clock clk_b --tie scan_en=1 \
	        --threads $(THREADS) --work $(BUILD)/tests/scan_shift_$$case || exit 1; \
	done

# MODEL AND BENCH
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"; exit 1
endif

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
bench:
	@echo "tb/bench.mk is missing"; exit 1
endif

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
include flow/targets.mk

# SIGN-OFF
early: $(PORT_DIR)/4_place.def $(TOP_NETLIST)
	@signoff run signoff/rap_port.toml --early $(PORT_DIR)/4_place.def -j $(THREADS)
	@signoff run signoff/rap_top.toml --early $(TOP_NETLIST) -j $(THREADS)

check:
	@scripts/check.sh

# The project's own checks at sign-off: the targets that sign-off does not measure, the trunk, the
# top's pins, the top's supply pins on M9, scan shift, the short four-state runs and both latency
# budgets. Every check runs, and the target fails at the end if any failed.
SIGNOFF_OWN_CHECKS := check-targets trunk-report-top check-top-pins check-supply-pins scan-sim-top four-state \
    latency-budgets

own-checks:
	@status=0; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS own check $$check"; \
	    else echo "FAIL own check $$check"; status=1; fi; \
	done; \
	exit $$status

# The own checks must fail on a bench whose response valids turn unknown: the four-state runs on the
# unknown bits, and the latency budgets' run on the responses that it then loses. Only these two run,
# on a bench built in a folder of its own.
OWN_CHECK_CASES := tests/cases/own_checks

test-own-checks:
	@$(EXPECT) $(OWN_CHECK_CASES)/unknown_valid.expected $(MAKE) --no-print-directory own-checks \
	    SIGNOFF_OWN_CHECKS="$(filter four-state latency-budgets,$(SIGNOFF_OWN_CHECKS))" \
	    BENCH_DIR=$(BUILD)/tests/own_checks BENCH_FAULTS=$(OWN_CHECK_CASES)/unknown_valid.sv

# Both levels from a clean checkout to GDS, the sign-off of each, then the project's own checks. Every
# step runs, and the target fails at the end if any failed. Each run writes its figures to runs/signoff.csv.
signoff: final-port port-final-views place-top final-top
	@status=0; \
	signoff run signoff/rap_port.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	signoff run signoff/rap_top.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: FORCE synth-port place-port port-views equiv-port check-floorplan test-checks synth-top top-floorplan top-trunk top-pdn top-place top-image place-top top-trunk-route top-cts top-groute top-route top-finish final-top trunk-report-top check-top-pins check-supply-pins test-finish-hold handoff readme-image \
    model bench early check signoff own-checks test-own-checks top-scan \
    scan-sim-port scan-sim-top test-scan-sim
