# Engine views for the top: abstract, and Liberty at SS, TT and FF

ENGINE_VIEWS_DIR  ?= $(CURDIR)/build/jps_engine/views
ENGINE_VIEW_STAGE ?= 3_place.odb
# The routed engine's views come from the timing ECO's variant (eco).
ENGINE_VIEW_VARIANT ?= base

# Transition limit at the engine's data inputs in its views, ps
ENGINE_INPUT_MAX_TRANSITION ?= 60

.PHONY: engine-views

engine-views:
	$(ENGINE_FLOW) FLOW_VARIANT=$(ENGINE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_views.tcl ENGINE_INPUT_MAX_TRANSITION=$(ENGINE_INPUT_MAX_TRANSITION) CORNERS= CORNER=WC \
	  STAGE_ODB=$(ENGINE_VIEW_STAGE) ENGINE_VIEWS_DIR=$(ENGINE_VIEWS_DIR) ENGINE_VIEW_CORNER=SS RUN_LOG_NAME_STEM=views_ss
	$(ENGINE_FLOW) FLOW_VARIANT=$(ENGINE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_views.tcl ENGINE_INPUT_MAX_TRANSITION=$(ENGINE_INPUT_MAX_TRANSITION) CORNERS= CORNER=TC \
	  STAGE_ODB=$(ENGINE_VIEW_STAGE) ENGINE_VIEWS_DIR=$(ENGINE_VIEWS_DIR) ENGINE_VIEW_CORNER=TT RUN_LOG_NAME_STEM=views_tt
	$(ENGINE_FLOW) FLOW_VARIANT=$(ENGINE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_views.tcl ENGINE_INPUT_MAX_TRANSITION=$(ENGINE_INPUT_MAX_TRANSITION) CORNERS= CORNER=BC \
	  STAGE_ODB=$(ENGINE_VIEW_STAGE) ENGINE_VIEWS_DIR=$(ENGINE_VIEWS_DIR) ENGINE_VIEW_CORNER=FF RUN_LOG_NAME_STEM=views_ff

# The top's early derate of the engine views against the engine's own early and
# late arrivals at its outputs, at every corner (flow/views/early_ratio.tcl)
VIEW_RATIO_ODB  ?= $(ENGINE_WORK)/results/asap7/jps_engine/eco/6_final.odb
VIEW_RATIO_SPEF ?= $(ENGINE_WORK)/results/asap7/jps_engine/eco/6_final.spef
VIEW_RATIO_OUT  ?= build/checks/view_derate

.PHONY: check-view-derate
check-view-derate:
	@mkdir -p $(VIEW_RATIO_OUT)
	@for corner in SS TT FF; do \
	  ( cd $(VIEW_RATIO_OUT) && PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CORNER=$$corner \
	    ENGINE_ODB=$(abspath $(VIEW_RATIO_ODB)) ENGINE_SPEF=$(abspath $(VIEW_RATIO_SPEF)) \
	    ENGINE_SDC=$(CURDIR)/constraints/jps_engine.sdc CLUSTER_SDC=$(CURDIR)/constraints/jps_cluster.sdc \
	    timeout 1800 $(OPENROAD) -threads 2 -no_splash -exit $(CURDIR)/flow/views/early_ratio.tcl > early_ratio_$$corner.log 2>&1 ); \
	  status=$$?; grep '^early_ratio:' $(VIEW_RATIO_OUT)/early_ratio_$$corner.log; \
	  grep -q "^early_ratio: PASS, $$corner" $(VIEW_RATIO_OUT)/early_ratio_$$corner.log && [ $$status -eq 0 ] \
	    || { echo "check-view-derate: FAIL, $$corner (exit $$status), see $(VIEW_RATIO_OUT)/early_ratio_$$corner.log"; exit 1; }; \
	done; echo "check-view-derate: PASS"
