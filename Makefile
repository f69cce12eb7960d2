# umuarama-jps build

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
PYTHON    ?= python3
NUM_CORES := 6

# Stages follow content, not dates: before make reads a rule, every file of
# the repository whose content is the one last seen gets that content's date
# back (flow/scripts/content_dates.py). Sub-makes skip it.
ifeq ($(MAKELEVEL),0)
CONTENT_DATES := $(shell $(PYTHON) flow/scripts/content_dates.py build/content_dates.tsv 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(CONTENT_DATES))
endif
endif

.PHONY: engine-synth engine-outline engine-floorplan engine-gpl engine-place \
        engine-cts engine-route engine-final

# Engine flow
ENGINE_WORK    ?= $(CURDIR)/build/jps_engine
ENGINE_RESULTS  = $(ENGINE_WORK)/results/asap7/jps_engine/base
ENGINE_LOGS     = $(ENGINE_WORK)/logs/asap7/jps_engine/base
ENGINE_REPORTS  = $(ENGINE_WORK)/reports/asap7/jps_engine/base

# The platform assigns DONT_USE_CELLS outright, so the list goes on the
# command line. Flops without a scan twin are barred, and an asynchronous
# reset in the engine stops synthesis.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

ENGINE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/jps_engine/config.mk \
  WORK_HOME=$(ENGINE_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ENGINE_DONT_USE)'

# The netlist is given one canonical form before the flow reads it: synthesis
# names the buffers of joined nets in an order that changes from run to run
# (flow/scripts/canonical_netlist.py).
engine-synth:
	$(ENGINE_FLOW) $(ENGINE_RESULTS)/1_2_yosys.v
	$(PYTHON) flow/scripts/canonical_netlist.py $(ENGINE_RESULTS)/1_2_yosys.v
	$(ENGINE_FLOW) synth
	$(PYTHON) flow/scripts/vt_share.py $(ENGINE_RESULTS)/1_2_yosys.v
	$(OPENROAD) -python -no_splash flow/scripts/engine_outline.py $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_WORK)/outline_check.mk

# Rewrites the committed outline from the current synthesis
engine-outline: engine-synth
	$(OPENROAD) -python -no_splash flow/scripts/engine_outline.py $(ENGINE_RESULTS)/1_synth.odb flow/jps_engine/outline.mk

# The flow tracks neither the outline nor the scan hooks, so a change to one
# of these clears the floorplan and every stage after it.
ENGINE_LAYOUT_INPUTS = flow/jps_engine/config.mk flow/jps_engine/outline.mk \
  flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl \
  flow/scripts/engine_gpl_post.tcl flow/scripts/port_buffers.tcl

$(ENGINE_WORK)/layout_inputs.stamp: $(ENGINE_LAYOUT_INPUTS)
	$(ENGINE_FLOW) clean_floorplan clean_place clean_cts clean_route clean_finish
	mkdir -p $(@D)
	touch $@

engine-floorplan: engine-synth $(ENGINE_WORK)/layout_inputs.stamp
	$(ENGINE_FLOW) floorplan

engine-gpl: engine-floorplan
	$(ENGINE_FLOW) 3_3_place_gp
	$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl \
	  RUN_LOG_NAME_STEM=3_3_stage_check STAGE_ODB=3_3_place_gp.odb > /dev/null
	$(PYTHON) flow/scripts/check_stage.py $(ENGINE_LOGS)/3_3_stage_check.log 5

engine-place: engine-gpl
	$(ENGINE_FLOW) place
	$(OPENROAD) -python -no_splash flow/scripts/vt_share.py $(ENGINE_RESULTS)/3_place.odb
	$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=3_floorplan_check STAGE_ODB=3_place.odb
	$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing STAGE_ODB=3_place.odb > /dev/null
	$(OPENROAD) -python -no_splash flow/scripts/layout_dump.py $(ENGINE_RESULTS)/3_place.odb $(ENGINE_WORK)/jps_engine_place.json
	klayout -zz -r flow/scripts/layout_image.py -rd drawing=$(ENGINE_WORK)/jps_engine_place.json \
	  -rd image=$(ENGINE_WORK)/jps_engine_place.png

engine-cts: engine-place
	$(ENGINE_FLOW) cts

engine-route: engine-cts
	$(ENGINE_FLOW) route

engine-final: engine-route
	$(ENGINE_FLOW) finish
	$(MAKE) engine-eco

# Timing ECO on the routed database, as a flow variant of its own. The base
# run stays as routed, and every later step reads the eco variant.
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/asap7/jps_engine/eco

.PHONY: engine-eco
engine-eco: $(ENGINE_ECO_RESULTS)/6_final.gds

# Round one repairs and routes every signal wire again; round two, in a
# session of its own, repairs on round one's extraction and routes only the
# nets that it changed.
$(ENGINE_ECO_RESULTS)/6_1_eco1.odb: $(ENGINE_RESULTS)/6_final.odb flow/scripts/engine_eco.tcl \
  flow/scripts/route_drc_repair.tcl flow/scripts/route_drc_window.tcl constraints/jps_engine.sdc
	mkdir -p $(ENGINE_ECO_RESULTS) $(ENGINE_WORK)/logs/asap7/jps_engine/eco $(ENGINE_WORK)/reports/asap7/jps_engine/eco
	$(ENGINE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_eco.tcl \
	  ENGINE_ECO_SOURCE=$(ENGINE_RESULTS) RUN_LOG_NAME_STEM=6_eco

$(ENGINE_ECO_RESULTS)/6_final.gds: $(ENGINE_ECO_RESULTS)/6_1_eco1.odb flow/scripts/engine_eco_round2.tcl \
  flow/scripts/route_drc_repair.tcl flow/scripts/route_drc_window.tcl constraints/jps_engine.sdc \
  constraints/jps_engine_outputs.sdc flow/scripts/jumper_outputs.tcl
	$(ENGINE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_eco_round2.tcl \
	  RUN_LOG_NAME_STEM=6_eco2
	$(ENGINE_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# Flows of the other levels
-include flow/*/rules.mk
