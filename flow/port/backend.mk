# PARTITION CLOCK TREE, ROUTING AND FINISH
# Each stage reads the database of the stage before and times the slow and the fast corner together.
BACKEND_FLOW := $(PORT_FLOW) flow/port/corners.tcl $(PNR_OPTIONS)
BACKEND_ENV := LIBS_SLOW="$(LIBS_SS)" LIBS_FAST="$(LIBS_FF)" PNR_OPTIONS=$(PNR_OPTIONS)
STAGE_INPUTS_port_cts := $(PORT_DIR)/4_place.odb $(PORT_SDC) $(BACKEND_FLOW) flow/port/cts.tcl
STAGE_SETTINGS_port_cts := $(DONT_USE)
STAGE_INPUTS_port_route := $(PORT_DIR)/5_cts.odb $(PORT_SDC) $(BACKEND_FLOW) flow/port/route.tcl
STAGE_SETTINGS_port_route := $(DONT_USE)
STAGE_INPUTS_port_finish := $(PORT_DIR)/6_route.odb $(PORT_SDC) $(BACKEND_FLOW) flow/port/finish.tcl

$(PORT_DIR)/5_cts.odb: $(HASH)/port_cts.sha
	@$(call port_stage,cts,$(BACKEND_ENV))
	@grep -E '^timing:' $(PORT_DIR)/logs/cts.log

$(PORT_DIR)/6_route.odb: $(HASH)/port_route.sha
	@$(call port_stage,route,$(BACKEND_ENV))
	@grep -E '^(timing|antennas):' $(PORT_DIR)/logs/route.log

$(PORT_DIR)/7_final.odb: $(HASH)/port_finish.sha
	@$(call port_stage,finish,$(BACKEND_ENV))
	@grep -E '^(timing|antennas|drc):' $(PORT_DIR)/logs/finish.log

$(PORT_DIR)/7_final.def $(PORT_DIR)/7_final.v $(PORT_DIR)/7_final.spef: $(PORT_DIR)/7_final.odb

cts-port: $(PORT_DIR)/5_cts.odb
route-port: $(PORT_DIR)/6_route.odb

# LAYOUT
# The routed DEF is streamed with the platform's layer map, and each cell takes its layout from the
# kit's GDS of its threshold voltage.
PORT_GDS := $(PORT_DIR)/rap_port.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT_GDS): $(PORT_DIR)/7_final.def scripts/merge_gds.py
	@echo "layout $@"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $< --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) --gds $(CELL_GDS) \
	    --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --top rap_port --out $@ > $(PORT_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -5 $(PORT_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(PORT_DIR)/logs/merge_gds.log

$(PORT_DIR)/rap_port_final.png: $(PORT_DIR)/7_final.def flow/port/picture.tcl
	@echo "picture $@"
	@FLOW_DIR=flow/port TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$< IMAGE=$@ $(VIEWER_ENV) \
	    $(VIEWER) $(VIEWER_FLAGS) -log $(PORT_DIR)/logs/picture_final.log flow/port/picture.tcl > /dev/null
	@test -s $@

final-port: $(PORT_DIR)/7_final.odb $(PORT_GDS) $(PORT_DIR)/rap_port_final.png

# ROUTED VIEWS
# One corner per session, from the routed database and its extracted wires, beside the placed views.
STAGE_INPUTS_port_final_views := $(PORT_DIR)/7_final.odb $(PORT_DIR)/7_final.spef $(PORT_SDC) $(PORT_FLOW) \
    flow/port/final_views.tcl
PORT_FINAL_VIEWS := $(PORT_DIR)/final/rap_port.lef $(foreach corner,SS TT FF,$(PORT_DIR)/final/rap_port_$(corner).lib)

$(PORT_FINAL_VIEWS) &: $(HASH)/port_final_views.sha
	@$(call port_stage,final_views,CORNER=SS)
	@$(call port_stage,final_views,CORNER=TT LIBS="$(LIBS_TT)")
	@$(call port_stage,final_views,CORNER=FF LIBS="$(LIBS_FF)")

port-final-views: $(PORT_FINAL_VIEWS)

# SIGN-OFF OF THE ROUTED PARTITION
signoff-port: final-port
	@signoff run signoff/rap_port.toml -j $(THREADS) --out $(BUILD)/signoff/rap_port_full

.PHONY: cts-port route-port final-port port-final-views signoff-port
