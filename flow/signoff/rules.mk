# Every level from the sources to sign-off, then the project's own checks

SIGNOFF_STEPS_DIR ?= build/checks/signoff_steps
SIGNOFF_RUNS      ?= build/signoff
SIGNOFF_CMD       ?= signoff
SIGNOFF_JOBS      ?= 4
STEP = sh flow/checks/step.sh $(SIGNOFF_STEPS_DIR)
DONE = $(SIGNOFF_STEPS_DIR)/done

.PHONY: signoff signoff-steps

# Steps run side by side where they share no input. A step that needs a
# layout step which did not pass is recorded as not run; the others always
# run, and the summary fails unless every step passed. Each step's own make
# runs serially, since the flow's makefile does not build in parallel (its
# stage SDC files have no rule of their own).
signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR)
	@mkdir -p $(DONE)
	@touch $(SIGNOFF_STEPS_DIR)/00_started
	@$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) signoff-steps
	@$(STEP) --summary

SIGNOFF_STEP_NAMES = engine-final engine-views cluster-final \
  signoff-jps_engine signoff-jps_cluster signoff-jps_cluster_saturate flat-timing \
  check-utilization check-vt-share check-channels check-ir-sum check-bus-plan check-clock-skew check-exceptions check-views \
  scan-shift-engine scan-shift-cluster reset-xcheck-netlist barrier-trip handoff

signoff-steps: $(addprefix $(DONE)/,$(SIGNOFF_STEP_NAMES))

# Layout
$(DONE)/engine-final:
	@$(STEP) engine-final "" $(MAKE) -j1 --no-print-directory engine-final
	@touch $@

$(DONE)/engine-views: $(DONE)/engine-final
	@$(STEP) engine-views "engine-final" $(MAKE) -j1 --no-print-directory engine-views ENGINE_VIEW_STAGE=6_final.odb ENGINE_VIEW_VARIANT=eco
	@touch $@

$(DONE)/cluster-final: $(DONE)/engine-views
	@$(STEP) cluster-final "engine-views" $(MAKE) -j1 --no-print-directory cluster-final
	@touch $@

# Sign-off runs
# The engine's run goes alongside the top's layout. The top's two runs, side
# by side, and the netlist simulations follow the top's layout.
$(DONE)/signoff-jps_engine: $(DONE)/engine-final
	@$(STEP) signoff-jps_engine "engine-final" $(SIGNOFF_CMD) run signoff/jps_engine.toml --out $(SIGNOFF_RUNS)/jps_engine
	@touch $@

$(DONE)/signoff-jps_cluster: $(DONE)/cluster-final $(DONE)/signoff-jps_engine
	@$(STEP) signoff-jps_cluster "cluster-final" $(SIGNOFF_CMD) run signoff/jps_cluster.toml --out $(SIGNOFF_RUNS)/jps_cluster
	@touch $@

# The saturation bench (over a million cycles) runs on the RTL and on the
# synthesised and final netlists only: the full run measures the goals,
# coverage and mutants on the main bench set, and this bench set has no
# workload figure of its own.
$(DONE)/signoff-jps_cluster_saturate: $(DONE)/cluster-final $(DONE)/signoff-jps_engine
	@$(STEP) signoff-jps_cluster_saturate "cluster-final" $(SIGNOFF_CMD) run signoff/jps_cluster.toml \
	  -D bench_set=designs/jps_cluster_saturate.json --only bench,gatesim --out $(SIGNOFF_RUNS)/jps_cluster_saturate
	@touch $@

# Project checks
# Flat timing reads the netlists, parasitics and port references that both
# sign-off runs write, and the clock-skew check the top's parasitics.
$(DONE)/flat-timing: $(DONE)/signoff-jps_engine $(DONE)/signoff-jps_cluster
	@$(STEP) flat-timing "engine-final cluster-final" $(MAKE) -j1 --no-print-directory flat-timing SIGNOFF_OUT=$(SIGNOFF_RUNS)
	@touch $@

$(DONE)/check-exceptions: $(DONE)/signoff-jps_cluster
	@$(STEP) check-exceptions "cluster-final" $(MAKE) -j1 --no-print-directory check-exceptions SIGNOFF_OUT=$(SIGNOFF_RUNS)
	@touch $@

$(DONE)/check-views: $(DONE)/signoff-jps_engine $(DONE)/engine-views
	@$(STEP) check-views "engine-final engine-views" $(MAKE) -j1 --no-print-directory check-views VIEW_CHECK_SIGNOFF=$(CURDIR)/$(SIGNOFF_RUNS)
	@touch $@

# The hand-off views of both levels, held to the two sign-off runs and timed
# against their netlists
$(DONE)/handoff: $(DONE)/signoff-jps_engine $(DONE)/signoff-jps_cluster $(DONE)/check-views
	@$(STEP) handoff "engine-final cluster-final" $(MAKE) -j1 --no-print-directory handoff HANDOFF_SIGNOFF=$(SIGNOFF_RUNS)
	@touch $@

$(DONE)/check-utilization: $(DONE)/engine-final
	@$(STEP) check-utilization "engine-final" $(MAKE) -j1 --no-print-directory check-utilization
	@touch $@

$(DONE)/check-vt-share: $(DONE)/cluster-final
	@$(STEP) check-vt-share "cluster-final" $(MAKE) -j1 --no-print-directory check-vt-share
	@touch $@

$(DONE)/check-channels: $(DONE)/cluster-final
	@$(STEP) check-channels "cluster-final" $(MAKE) -j1 --no-print-directory check-channels
	@touch $@

$(DONE)/check-ir-sum: $(DONE)/signoff-jps_engine $(DONE)/signoff-jps_cluster
	@$(STEP) check-ir-sum "engine-final cluster-final" $(MAKE) -j1 --no-print-directory check-ir-sum SIGNOFF_OUT=$(SIGNOFF_RUNS)
	@touch $@

$(DONE)/check-bus-plan: $(DONE)/cluster-final
	@$(STEP) check-bus-plan "cluster-final" $(MAKE) -j1 --no-print-directory check-bus-plan
	@touch $@

$(DONE)/check-clock-skew: $(DONE)/signoff-jps_cluster
	@$(STEP) check-clock-skew "cluster-final" $(MAKE) -j1 --no-print-directory check-clock-skew
	@touch $@

# Netlist simulations, one after another
$(DONE)/scan-shift-engine: $(DONE)/engine-final
	@$(STEP) scan-shift-engine "engine-final" $(MAKE) -j1 --no-print-directory scan-shift-engine
	@touch $@

$(DONE)/scan-shift-cluster: $(DONE)/cluster-final $(DONE)/scan-shift-engine
	@$(STEP) scan-shift-cluster "cluster-final" $(MAKE) -j1 --no-print-directory scan-shift-cluster
	@touch $@

$(DONE)/reset-xcheck-netlist: $(DONE)/scan-shift-cluster
	@$(STEP) reset-xcheck-netlist "cluster-final" $(MAKE) -j1 --no-print-directory reset-xcheck-netlist
	@touch $@

$(DONE)/barrier-trip: $(DONE)/reset-xcheck-netlist
	@$(STEP) barrier-trip "cluster-final" $(MAKE) -j1 --no-print-directory barrier-trip
	@touch $@
