# Targets that the sign-off command does not measure

CHECKS_OUT  ?= build/checks
CHECKS_JOBS ?= 3
SIGNOFF_OUT ?= build/signoff

ENGINE_FINAL_ODB  ?= $(ENGINE_WORK)/results/asap7/jps_engine/eco/6_final.odb
CLUSTER_FINAL_ODB ?= build/jps_cluster/results/asap7/jps_cluster/eco/6_final.odb
ENGINE_ABSTRACT   ?= $(ENGINE_VIEWS_DIR)/jps_engine.lef

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Banner lines of openroad, left out of the printed logs
OPENROAD_BANNER = ^(OpenROAD [0-9]|Features included|This program is licensed|[(]c[)]|License|\[INFO ODB)

.PHONY: checks check-utilization check-vt-share check-channels check-ir-sum check-bus-plan \
        check-clock-skew check-exceptions flat-timing

checks: check-utilization check-vt-share check-channels check-ir-sum check-bus-plan check-clock-skew \
        check-exceptions flat-timing

# Utilization
# The floorplan check computes it with the flow's own settings, so it runs
# through the flow and only its utilization line is judged here.
UTILIZATION_RESULTS ?= $(ENGINE_RESULTS)
UTILIZATION_STAGE   ?= 3_place.odb

check-utilization:
	@mkdir -p $(CHECKS_OUT)/utilization
	@rm -f $(CHECKS_OUT)/utilization/check_floorplan.log
	@$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.py STAGE_ODB=$(UTILIZATION_STAGE) \
	  RESULTS_DIR=$(abspath $(UTILIZATION_RESULTS)) LOG_DIR=$(abspath $(CHECKS_OUT))/utilization \
	  RUN_LOG_NAME_STEM=check_floorplan > /dev/null 2>&1 || true
	@$(PYTHON) flow/checks/utilization.py $(CHECKS_OUT)/utilization/check_floorplan.log

# SLVT share per level and over all levels
check-vt-share:
	@$(PYTHON) flow/checks/vt_levels.py --engine $(ENGINE_FINAL_ODB) --cluster $(CLUSTER_FINAL_ODB) \
	  --out $(CHECKS_OUT)/vt_share

# Channel widths
CHANNEL_LIMIT_UM = 12

check-channels:
	@mkdir -p $(CHECKS_OUT)/channels
	@$(OPENROAD) -exit -no_init -no_splash -python flow/jps_cluster/check_channels.py $(CLUSTER_FINAL_ODB) \
	  --max $(CHANNEL_LIMIT_UM) > $(CHECKS_OUT)/channels/check_channels.log 2>&1; status=$$?; \
	  grep -v -E '$(OPENROAD_BANNER)' $(CHECKS_OUT)/channels/check_channels.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check_channels: PASS$$' $(CHECKS_OUT)/channels/check_channels.log; then \
	    echo "channels: FAIL, exit $$status, see $(CHECKS_OUT)/channels/check_channels.log"; exit 1; fi

# IR sum of both levels
IR_ENGINE_REPORT  ?= $(SIGNOFF_OUT)/jps_engine/report.json
IR_CLUSTER_REPORT ?= $(SIGNOFF_OUT)/jps_cluster/report.json

check-ir-sum:
	@$(PYTHON) flow/checks/ir_sum.py --engine $(IR_ENGINE_REPORT) --cluster $(IR_CLUSTER_REPORT) \
	  --engine-limits signoff/jps_engine.limits.toml --cluster-limits signoff/jps_cluster.limits.toml \
	  --liberty $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Bus plan
# The bus tables come from the bus plan document, the pin edges and the
# barrier from the design document. BUS_PLAN_ARGS=--placed judges a cluster
# database that is not routed yet, without the wire layers, and
# BUS_PLAN_ARGS=--guides judges a globally routed one on its guides.
BUS_PLAN_DOC  ?= doc/bus_plan.rst
BUS_PLAN_ARGS ?=

check-bus-plan:
	@mkdir -p $(CHECKS_OUT)/bus_plan
	@$(OPENROAD) -exit -no_init -no_splash -python flow/checks/bus_plan.py --bus-plan $(BUS_PLAN_DOC) \
	  --plan doc/plan.rst --interface doc/interface.rst --cluster $(CLUSTER_FINAL_ODB) --engine $(ENGINE_FINAL_ODB) \
	  --lef $(ENGINE_ABSTRACT) $(BUS_PLAN_ARGS) > $(CHECKS_OUT)/bus_plan/bus_plan.log 2>&1; status=$$?; \
	  grep -v -E '$(OPENROAD_BANNER)' $(CHECKS_OUT)/bus_plan/bus_plan.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^bus_plan: PASS$$' $(CHECKS_OUT)/bus_plan/bus_plan.log; then \
	    echo "bus_plan: FAIL, exit $$status, see $(CHECKS_OUT)/bus_plan/bus_plan.log"; exit 1; fi

# Clock skew at the engine clock pins, one session a corner
SKEW_CORNERS   ?= SS TT FF
SKEW_LIMIT_PS   = 10
CLOCK_SKEW_ODB ?= $(CLUSTER_FINAL_ODB)
# SKEW_PLACED=1 lets a placed database stand in, with estimated parasitics
SKEW_PLACED    ?=
# The sign-off extraction of each corner. Left empty, the check extracts the
# routed database itself.
SKEW_SPEF_DIR  ?= $(if $(SKEW_PLACED),,$(SIGNOFF_OUT)/jps_cluster/parasitics)

check-clock-skew:
	@mkdir -p $(CHECKS_OUT)/clock_skew
	@for corner in $(SKEW_CORNERS); do \
	  rm -f $(CHECKS_OUT)/clock_skew/$$corner.result; \
	  SKEW_CORNER=$$corner SKEW_OUT=$(CHECKS_OUT)/clock_skew SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	  SKEW_ENGINE_LIB=$(ENGINE_VIEWS_DIR)/jps_engine_$$corner.lib SKEW_ODB=$(CLOCK_SKEW_ODB) \
	  SKEW_SDC=constraints/jps_cluster.sdc SKEW_PLACED=$(SKEW_PLACED) \
	  SKEW_SPEF=$(if $(SKEW_SPEF_DIR),$(SKEW_SPEF_DIR)/$$corner.spef) \
	  $(OPENROAD) -exit -no_splash flow/checks/clock_skew.tcl > $(CHECKS_OUT)/clock_skew/$$corner.log 2>&1 & \
	done; wait; \
	failed=0; \
	for corner in $(SKEW_CORNERS); do \
	  log=$(CHECKS_OUT)/clock_skew/$$corner.log; \
	  grep -h -E "^($$corner (late|early)|clock_skew: )" $$log; \
	  grep -q "^clock_skew: PASS" $$log || { failed=1; grep -q "^clock_skew: " $$log || echo "clock_skew: FAIL at $$corner, see $$log"; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock_skew: FAIL"; exit 1; fi; \
	if [ "$(SKEW_PLACED)" = "1" ]; then echo "clock_skew: DRY RUN on estimated parasitics, not judged"; exit 1; fi; \
	echo "clock_skew: PASS"

# Flat timing, one sta session for each corner and mode
FLAT_CORNERS ?= SS TT FF
FLAT_MODES   ?= func shift
FLAT_OUT     ?= $(CHECKS_OUT)/flat_timing
FLAT_ENGINE_V ?= $(SIGNOFF_OUT)/jps_engine/layout/final.v
FLAT_TOP_V    ?= $(SIGNOFF_OUT)/jps_cluster/layout/final.v
FLAT_ENGINE_SPEF_DIR ?= $(SIGNOFF_OUT)/jps_engine/parasitics
FLAT_TOP_SPEF_DIR    ?= $(SIGNOFF_OUT)/jps_cluster/parasitics
# The top's own timing run, whose effective SDC names the port reference pins
FLAT_PORT_REFERENCE_DIR ?= $(SIGNOFF_OUT)/jps_cluster/timing
# The engine's own timing run, whose effective SDC gives the engine's
# reference pin and design points at each corner and mode
FLAT_ENGINE_TIMING_DIR ?= $(SIGNOFF_OUT)/jps_engine/timing
# FLAT_NO_SPEF=1 is a dry run on netlists without parasitics, never judged
FLAT_NO_SPEF ?=
# The engine views that the top's own sign-off reads, for the boundary groups
# timed against them
FLAT_VIEWS_DIR ?= build/jps_engine/views
# Edge limit at the engine bus inputs in ps, empty to report only
FLAT_INPUT_EDGE_LIMIT ?=

FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-session-$(corner)-$(mode)))
FLAT_VIEW_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-views-$(corner)-$(mode)))

.PHONY: $(FLAT_SESSIONS) $(FLAT_VIEW_SESSIONS)

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.result $(FLAT_OUT)/budgets_*.txt $(FLAT_OUT)/budget_pins_*.txt $(FLAT_OUT)/edges_*.txt
	@$(MAKE) --no-print-directory -j$(CHECKS_JOBS) $(FLAT_SESSIONS) $(FLAT_VIEW_SESSIONS)
	@$(PYTHON) flow/checks/flat_summary.py --dir $(FLAT_OUT) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	  --edge-limit "$(FLAT_INPUT_EDGE_LIMIT)" --summary $(FLAT_OUT)/summary.txt

# The engine's parasitics are read through a copy with its coupling
# capacitances grounded on their own nets: read with -path, the timer drops the
# engine's couplings on every net that leaves an engine
# (flow/checks/spef_ground_coupling.py). Each net that reaches an engine is
# then compared with the sum of its parts in the two files
# (flow/checks/boundary_caps.py).
$(FLAT_SESSIONS): flat-session-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	  FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode FLAT_OUT=$(FLAT_OUT) FLAT_SDC=constraints/jps_cluster.sdc \
	  FLAT_ENGINE_V=$(FLAT_ENGINE_V) FLAT_TOP_V=$(FLAT_TOP_V) FLAT_NO_SPEF=$(FLAT_NO_SPEF) \
	  FLAT_PORT_REFERENCE_DIR=$(FLAT_PORT_REFERENCE_DIR) FLAT_ENGINE_TIMING_DIR=$(FLAT_ENGINE_TIMING_DIR) \
	  FLAT_ENGINE_SPEF=$(FLAT_OUT)/engine_$*.spef FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$$corner.spef \
	  FLAT_BOUNDARY_CAPS=$(FLAT_OUT)/boundary_caps_$*.txt \
	  sh -c '$(PYTHON) flow/checks/spef_ground_coupling.py $(FLAT_ENGINE_SPEF_DIR)/'$$corner'.spef $(FLAT_OUT)/engine_$*.spef && \
	    $(PYTHON) flow/checks/boundary_caps.py $(FLAT_TOP_SPEF_DIR)/'$$corner'.spef $(FLAT_ENGINE_SPEF_DIR)/'$$corner'.spef \
	      jps_engine $(FLAT_OUT)/boundary_caps_$*.txt && \
	    sta -no_splash -exit flow/checks/flat_timing.tcl' > $(FLAT_OUT)/$*.log 2>&1; \
	  echo "flat_timing: session $$corner $$mode exit $$?, log $(FLAT_OUT)/$*.log"; \
	  grep -h '^flat_timing: FAIL' $(FLAT_OUT)/$*.log || true

# The same top, its netlist and parasitics, with the engines as the views
# that its own sign-off reads, for the boundary groups
$(FLAT_VIEW_SESSIONS): flat-views-%:
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	  FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode FLAT_OUT=$(FLAT_OUT) FLAT_SDC=constraints/jps_cluster.sdc \
	  FLAT_TOP_V=$(FLAT_TOP_V) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$$corner.spef FLAT_VIEWS_DIR=$(FLAT_VIEWS_DIR) \
	  FLAT_PORT_REFERENCE_DIR=$(FLAT_PORT_REFERENCE_DIR) FLAT_NO_SPEF=$(FLAT_NO_SPEF) \
	  sta -no_splash -exit flow/checks/view_boundary.tcl > $(FLAT_OUT)/views-$*.log 2>&1; \
	  echo "flat_timing: views session $$corner $$mode exit $$?, log $(FLAT_OUT)/views-$*.log"; \
	  grep -h '^view_boundary: FAIL' $(FLAT_OUT)/views-$*.log || true

# Path exceptions of the top, the endpoints each covers and no same-clock path
# among them, on the top's signed-off netlist
check-exceptions:
	@mkdir -p $(CHECKS_OUT)/exceptions
	@FLOW_HOME=$(FLOW_HOME) EXCEPTIONS_OUT=$(CHECKS_OUT)/exceptions EXCEPTIONS_SIGNOFF=$(SIGNOFF_OUT)/jps_cluster \
	  EXCEPTIONS_ENGINE_LIB=$(ENGINE_VIEWS_DIR)/jps_engine_SS.lib EXCEPTIONS_ENGINE_LEF=$(ENGINE_ABSTRACT) \
	  $(OPENROAD) -exit -no_splash -threads 1 flow/checks/exceptions_report.tcl
