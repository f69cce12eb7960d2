# Engine views for the top: abstract, and Liberty at SS, TT and FF

ENGINE_VIEWS_DIR  ?= $(CURDIR)/build/jps_engine/views
ENGINE_VIEW_STAGE ?= 3_place.odb
# The routed engine's views come from the timing ECO's variant (eco).
ENGINE_VIEW_VARIANT ?= base
ENGINE_VIEW_CORNERS  = SS TT FF
ENGINE_VIEW_STAGING  = $(ENGINE_VIEWS_DIR)/staging

ENGINE_VIEW_INPUTS = $(ENGINE_WORK)/results/asap7/jps_engine/$(ENGINE_VIEW_VARIANT)/$(ENGINE_VIEW_STAGE) \
  flow/scripts/engine_views.tcl flow/views/port_view.tcl constraints/jps_engine.sdc constraints/jps_cluster.sdc

.PHONY: engine-views engine-views-staging $(addprefix engine-view-,$(ENGINE_VIEW_CORNERS))

# Each corner is written in a session of its own, since with several corners
# loaded the fast view would get the slow clock-to-output. The views are
# written to a staging folder and a file replaces its old copy only when its
# content changed, so that the top's flow, which follows file dates, is not
# redone for views that came out the same.
engine-views: $(ENGINE_VIEWS_DIR)/views.stamp

$(ENGINE_VIEWS_DIR)/views.stamp: $(ENGINE_VIEW_INPUTS)
	@rm -rf $(ENGINE_VIEW_STAGING)
	@$(MAKE) --no-print-directory -j3 $(addprefix engine-view-,$(ENGINE_VIEW_CORNERS))
	@cd $(ENGINE_VIEW_STAGING) && for file in $$(find . -type f | sort); do \
	  mkdir -p $(ENGINE_VIEWS_DIR)/$$(dirname $$file); \
	  if cmp -s $$file $(ENGINE_VIEWS_DIR)/$$file; then echo "engine_views: $$file unchanged"; \
	  else cp $$file $(ENGINE_VIEWS_DIR)/$$file; echo "engine_views: $$file written"; fi; \
	done
	@grep -h '^engine_views: [A-Z][A-Z],' $(ENGINE_VIEWS_DIR)/views_??.log
	@rm -rf $(ENGINE_VIEW_STAGING)
	@touch $@

# Output arcs are measured in a session per load, and the checks and the
# library in a last session that reads them.
ENGINE_VIEW_LOADS = 1.44 2.88 5.76 11.52 23.04 46.08 92.16
engine_view_run = $(ENGINE_FLOW) FLOW_VARIANT=$(ENGINE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/engine_views.tcl CORNERS= \
  CORNER=$(word 2,$(subst :, ,$(filter $(1):%,SS:WC TT:TC FF:BC))) STAGE_ODB=$(ENGINE_VIEW_STAGE) \
  ENGINE_VIEWS_DIR=$(ENGINE_VIEW_STAGING) ENGINE_VIEW_CORNER=$(1) ENGINE_VIEW_LOADS='$(ENGINE_VIEW_LOADS)' $(2) \
  > $(ENGINE_VIEWS_DIR)/$(3).log 2>&1 \
  || { tail -n 20 $(ENGINE_VIEWS_DIR)/$(3).log; echo "engine_views: FAIL, $(1), see $(ENGINE_VIEWS_DIR)/$(3).log"; exit 1; }

engine-view-SS engine-view-TT engine-view-FF: engine-view-%:
	@mkdir -p $(ENGINE_VIEW_STAGING)
	@for load in $(ENGINE_VIEW_LOADS); do \
	  $(call engine_view_run,$*,ENGINE_VIEW_LOAD=$$load RUN_LOG_NAME_STEM=views_$*_load_$$load,views_$*_load_$$load); \
	done
	@$(call engine_view_run,$*,RUN_LOG_NAME_STEM=views_$*,views_$*)

# Views against the routed netlist
# Every port arc of the engine's views at each corner and mode, against the
# engine's sign-off netlist and parasitics with sign-off's constraints and the
# top's rule for view cells (flow/views/view_check.tcl). A view more
# optimistic than the netlist by more than the tolerance fails.
VIEW_CHECK_OUT       ?= $(CURDIR)/build/checks/view_check
VIEW_CHECK_CORNERS   ?= SS TT FF
VIEW_CHECK_MODES     ?= func shift
VIEW_CHECK_TOLERANCE ?= 1.0
# Clock edges at the pin, between the views' table points: the edge of a
# clock pin driven close by, and the top's edge at the engines' clock pins
# (up to 100 ps at SS)
VIEW_CHECK_CLOCK_EDGES ?= 30 100
# Data inputs, which the constraints drive by a cell: a sharp edge between
# table points, and each pin's own limit
VIEW_CHECK_INPUT_EDGES ?= 10 limit
VIEW_CHECK_JOBS      ?= 3
VIEW_CHECK_SIGNOFF   ?= $(CURDIR)/build/signoff
VIEW_CHECK_VIEWS     ?= $(ENGINE_VIEWS_DIR)
VIEW_CHECK_ENGINE_SDC ?= $(CURDIR)/constraints/jps_engine.sdc
VIEW_CHECK_SRAM_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                        $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
VIEW_CHECK_SESSIONS   = $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach mode,$(VIEW_CHECK_MODES),view-check-$(corner)-$(mode)))

.PHONY: check-views $(VIEW_CHECK_SESSIONS)

check-views:
	@rm -rf $(VIEW_CHECK_OUT)
	@mkdir -p $(VIEW_CHECK_OUT)
	@$(MAKE) --no-print-directory -j$(VIEW_CHECK_JOBS) $(VIEW_CHECK_SESSIONS); \
	  grep -h '^view_check: ' $(VIEW_CHECK_OUT)/*_view.log; \
	  passed=$$(grep -l '^view_check: PASS' $(VIEW_CHECK_OUT)/*_view.log 2>/dev/null | wc -l); \
	  expected=$$(echo $(VIEW_CHECK_SESSIONS) | wc -w); \
	  if [ $$passed -ne $$expected ]; then echo "check-views: FAIL, $$passed of $$expected sessions passed, see $(VIEW_CHECK_OUT)"; exit 1; fi; \
	  echo "check-views: PASS, $$expected sessions"

$(VIEW_CHECK_SESSIONS): view-check-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	  export PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEW_CHECK_DESIGN=jps_engine VIEW_CHECK_CORNER=$$corner \
	    VIEW_CHECK_MODE=$$mode VIEW_CHECK_OUT=$(VIEW_CHECK_OUT) VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) VIEW_CHECK_CLOCK_EDGES='$(VIEW_CHECK_CLOCK_EDGES)' \
	    VIEW_CHECK_INPUT_EDGES='$(VIEW_CHECK_INPUT_EDGES)' VIEW_CHECK_VIEW=$(VIEW_CHECK_VIEWS)/jps_engine_$$corner.lib VIEW_CHECK_MACRO_LIBS='$(VIEW_CHECK_SRAM_LIBS)' \
	    VIEW_CHECK_NETLIST=$(VIEW_CHECK_SIGNOFF)/jps_engine/layout/final.v \
	    VIEW_CHECK_SPEF=$(VIEW_CHECK_SIGNOFF)/jps_engine/parasitics/$$corner.spef \
	    VIEW_CHECK_SDC=$(VIEW_CHECK_ENGINE_SDC) VIEW_CHECK_RULE_SDC=$(CURDIR)/constraints/jps_cluster.sdc; \
	  VIEW_CHECK_SIDE=netlist timeout 1800 sta -no_splash -exit flow/views/view_check.tcl \
	    > $(VIEW_CHECK_OUT)/$*_netlist.log 2>&1 \
	  && VIEW_CHECK_SIDE=view timeout 1800 sta -no_splash -exit flow/views/view_check.tcl \
	    > $(VIEW_CHECK_OUT)/$*_view.log 2>&1; \
	  status=$$?; grep -h '^view_check: FAIL' $(VIEW_CHECK_OUT)/$*_netlist.log $(VIEW_CHECK_OUT)/$*_view.log 2>/dev/null; \
	  exit 0

# The cluster's views against its own netlist, the engines linked as the
# views of the same corner. A chip sets the early derate that each view's
# comment gives on its cell (Integration notes), and so does the check.
VIEW_CHECK_CLUSTER_VIEWS        ?= $(CURDIR)/build/handoff/jps_cluster
VIEW_CHECK_CLUSTER_ENGINE_VIEWS ?= $(VIEW_CHECK_VIEWS)
VIEW_CHECK_CLUSTER_SESSIONS      = $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach mode,$(VIEW_CHECK_MODES),view-check-cluster-$(corner)-$(mode)))

.PHONY: check-views-cluster $(VIEW_CHECK_CLUSTER_SESSIONS)

check-views-cluster:
	@rm -rf $(VIEW_CHECK_OUT)/jps_cluster
	@mkdir -p $(VIEW_CHECK_OUT)/jps_cluster
	@$(MAKE) --no-print-directory -j$(VIEW_CHECK_JOBS) $(VIEW_CHECK_CLUSTER_SESSIONS); \
	  grep -h '^view_check: ' $(VIEW_CHECK_OUT)/jps_cluster/*_view.log; \
	  passed=$$(grep -l '^view_check: PASS' $(VIEW_CHECK_OUT)/jps_cluster/*_view.log 2>/dev/null | wc -l); \
	  expected=$$(echo $(VIEW_CHECK_CLUSTER_SESSIONS) | wc -w); \
	  if [ $$passed -ne $$expected ]; then echo "check-views-cluster: FAIL, $$passed of $$expected sessions passed, see $(VIEW_CHECK_OUT)/jps_cluster"; exit 1; fi; \
	  echo "check-views-cluster: PASS, $$expected sessions"

$(VIEW_CHECK_CLUSTER_SESSIONS): view-check-cluster-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); out=$(VIEW_CHECK_OUT)/jps_cluster; \
	  export PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEW_CHECK_DESIGN=jps_cluster VIEW_CHECK_CORNER=$$corner \
	    VIEW_CHECK_MODE=$$mode VIEW_CHECK_OUT=$$out VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) VIEW_CHECK_CLOCK_EDGES='$(VIEW_CHECK_CLOCK_EDGES)' \
	    VIEW_CHECK_VIEW=$(VIEW_CHECK_CLUSTER_VIEWS)/jps_cluster_$$corner.lib \
	    VIEW_CHECK_MACRO_LIBS="$(VIEW_CHECK_CLUSTER_ENGINE_VIEWS)/jps_engine_$$corner.lib $(VIEW_CHECK_SRAM_LIBS)" \
	    VIEW_CHECK_NETLIST=$(VIEW_CHECK_SIGNOFF)/jps_cluster/layout/final.v \
	    VIEW_CHECK_SPEF=$(VIEW_CHECK_SIGNOFF)/jps_cluster/parasitics/$$corner.spef \
	    VIEW_CHECK_SDC=$(CURDIR)/constraints/jps_cluster.sdc VIEW_CHECK_RULE_SDC= VIEW_CHECK_INPUT_EDGES='$(VIEW_CHECK_INPUT_EDGES)'; \
	  VIEW_CHECK_SIDE=netlist timeout 3600 sta -no_splash -exit flow/views/view_check.tcl > $$out/$*_netlist.log 2>&1 \
	  && VIEW_CHECK_SIDE=view timeout 3600 sta -no_splash -exit flow/views/view_check.tcl > $$out/$*_view.log 2>&1; \
	  grep -h '^view_check: FAIL' $$out/$*_netlist.log $$out/$*_view.log 2>/dev/null; \
	  exit 0
