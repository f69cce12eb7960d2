# Hand-off views of both levels for chip integration

HANDOFF_OUT     ?= build/handoff
HANDOFF_JOBS    ?= 3
HANDOFF_THREADS ?= 4
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift

HANDOFF_CLUSTER_RESULTS ?= build/jps_cluster/results/asap7/jps_cluster/eco
HANDOFF_ENGINE_RESULTS  ?= build/jps_engine/results/asap7/jps_engine/eco
HANDOFF_ENGINE_VIEWS    ?= build/jps_engine/views
HANDOFF_CLUSTER_ODB      = $(HANDOFF_CLUSTER_RESULTS)/6_final.odb
HANDOFF_ENGINE_ODB       = $(HANDOFF_ENGINE_RESULTS)/6_final.odb
HANDOFF_SRAM_LIBS        = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                           $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

HANDOFF_CLUSTER = $(HANDOFF_OUT)/jps_cluster
HANDOFF_ENGINE  = $(HANDOFF_OUT)/jps_engine
HANDOFF_WORK    = $(HANDOFF_OUT)/work

HANDOFF_VIEWS = \
  $(foreach level,jps_cluster jps_engine, \
    $(HANDOFF_OUT)/$(level)/$(level).gds $(HANDOFF_OUT)/$(level)/$(level).lef $(HANDOFF_OUT)/$(level)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)/$(level)_$(corner).lib $(HANDOFF_OUT)/$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)/$(level)_$(mode).sdc))

HANDOFF_ENV = PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_OPENROAD = $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit

# Sign-off runs
# Every input of a view is held to its level's sign-off report: the run must be
# a whole one that ended SIGNOFF PASS, and must list the file's checksum.
# Netlists and parasitics are sign-off's own, written from the database that
# its report lists. A report is a prerequisite where it exists, so that a new
# run makes the views again. Where it is missing, the hold itself fails.
HANDOFF_CLUSTER_SIGNOFF = $(HANDOFF_SIGNOFF)/jps_cluster
HANDOFF_ENGINE_SIGNOFF  = $(HANDOFF_SIGNOFF)/jps_engine
HANDOFF_CLUSTER_REPORT  = $(wildcard $(HANDOFF_CLUSTER_SIGNOFF)/report.json)
HANDOFF_ENGINE_REPORT   = $(wildcard $(HANDOFF_ENGINE_SIGNOFF)/report.json)

handoff_hold = $(PYTHON) flow/handoff/signoff_input.py --require --report $(HANDOFF_SIGNOFF)/$(1)/report.json $(2)

handoff_from_signoff = mkdir -p $(@D); \
  [ -s $(HANDOFF_SIGNOFF)/$(1) ] || { echo "handoff: FAIL, $@: sign-off wrote no $(HANDOFF_SIGNOFF)/$(1)"; exit 1; }; \
  cp $(HANDOFF_SIGNOFF)/$(1) $@ && echo "handoff: $@ from $(HANDOFF_SIGNOFF)/$(1)"

# A session writes its log into the work folder. On failure its target is
# removed, so that a rerun does not take a partial view for a finished one.
handoff_session = mkdir -p $(@D) $(HANDOFF_WORK); \
  $(HANDOFF_ENV) $(1) > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 && [ -s $@ ] \
  || { rm -f $@; tail -n 15 $(HANDOFF_WORK)/$(notdir $@).log; echo "handoff: FAIL, $@, see $(HANDOFF_WORK)/$(notdir $@).log"; exit 1; }

.PHONY: handoff handoff-views handoff-check-abstract handoff-check-liberty

handoff:
	@$(call handoff_hold,jps_engine,$(HANDOFF_ENGINE_ODB))
	@$(call handoff_hold,jps_cluster,$(HANDOFF_CLUSTER_ODB))
	@$(MAKE) --no-print-directory handoff-engine-views
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@$(MAKE) --no-print-directory handoff-check-liberty
	@cd $(HANDOFF_OUT) && sha256sum jps_cluster/* jps_engine/* > SHA256SUMS
	@ls -l $(HANDOFF_CLUSTER) $(HANDOFF_ENGINE)
	@echo "handoff: PASS, views in $(HANDOFF_OUT)"

handoff-views: $(HANDOFF_VIEWS)

# Engine views
# make engine-views writes them from the engine's final database, and again
# only when one of its inputs changed.
.PHONY: handoff-engine-views
handoff-engine-views:
	@$(MAKE) --no-print-directory engine-views ENGINE_VIEW_STAGE=6_final.odb ENGINE_VIEW_VARIANT=eco \
	  ENGINE_VIEWS_DIR=$(abspath $(HANDOFF_ENGINE_VIEWS))

# GDS
$(HANDOFF_CLUSTER)/jps_cluster.gds: $(HANDOFF_CLUSTER_RESULTS)/6_final.gds flow/handoff/check_gds.py $(HANDOFF_CLUSTER_REPORT)
	@mkdir -p $(@D)
	@$(call handoff_hold,jps_cluster,$<)
	cp $< $@
	@$(PYTHON) flow/handoff/check_gds.py $@ --top jps_cluster --merged jps_engine || { rm -f $@; exit 1; }

# The engine's is also the one merged into the cluster's.
$(HANDOFF_ENGINE)/jps_engine.gds: $(HANDOFF_ENGINE_RESULTS)/6_final.gds flow/handoff/check_gds.py \
    $(HANDOFF_ENGINE_REPORT) $(HANDOFF_CLUSTER_REPORT)
	@mkdir -p $(@D)
	@$(call handoff_hold,jps_engine,$<)
	@$(call handoff_hold,jps_cluster,$<)
	cp $< $@
	@$(PYTHON) flow/handoff/check_gds.py $@ --top jps_engine || { rm -f $@; exit 1; }

# Netlists
# The flow's 6_final.v is not among a report's inputs, so the netlist is the
# one sign-off wrote from the listed database and simulated.
$(HANDOFF_CLUSTER)/jps_cluster.v: $(HANDOFF_CLUSTER_ODB) $(HANDOFF_CLUSTER_REPORT)
	@$(call handoff_hold,jps_cluster,$<)
	@$(call handoff_from_signoff,jps_cluster/layout/final.v)

$(HANDOFF_ENGINE)/jps_engine.v: $(HANDOFF_ENGINE_ODB) $(HANDOFF_ENGINE_REPORT)
	@$(call handoff_hold,jps_engine,$<)
	@$(call handoff_from_signoff,jps_engine/layout/final.v)

# Abstracts
# The engine's is the one the cluster was built with, and both are held to
# their routed databases.
$(HANDOFF_CLUSTER)/jps_cluster.lef: $(HANDOFF_CLUSTER_ODB) flow/handoff/cluster_abstract.tcl flow/handoff/check_abstract.py \
    $(HANDOFF_CLUSTER_REPORT)
	@$(call handoff_hold,jps_cluster,$<)
	@$(call handoff_session,HANDOFF_ODB=$< HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/cluster_abstract.tcl)
	@$(OPENROAD) -python -no_splash -exit flow/handoff/check_abstract.py --lef $@ --odb $< \
	  --supply-layers M8 M9 2>&1 | grep '^check_abstract' | tee $(HANDOFF_WORK)/jps_cluster_abstract.log
	@grep -q '^check_abstract: PASS$$' $(HANDOFF_WORK)/jps_cluster_abstract.log || { rm -f $@; exit 1; }

$(HANDOFF_ENGINE)/jps_engine.lef: $(HANDOFF_ENGINE_VIEWS)/jps_engine.lef $(HANDOFF_ENGINE_ODB) flow/handoff/check_abstract.py \
    $(HANDOFF_CLUSTER_REPORT) $(HANDOFF_ENGINE_REPORT)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@$(call handoff_hold,jps_cluster,$<)
	@$(call handoff_hold,jps_engine,$(HANDOFF_ENGINE_ODB))
	cp $< $@
	@$(MAKE) --no-print-directory handoff-check-abstract HANDOFF_ABSTRACT=$@ || { rm -f $@; exit 1; }

# Engine abstract against the routed engine
HANDOFF_ABSTRACT ?= $(HANDOFF_ENGINE)/jps_engine.lef

handoff-check-abstract:
	@mkdir -p $(HANDOFF_WORK)
	@$(OPENROAD) -python -no_splash -exit flow/handoff/check_abstract.py --lef $(HANDOFF_ABSTRACT) \
	  --odb $(HANDOFF_ENGINE_ODB) --supply-layers M6 > $(HANDOFF_WORK)/jps_engine_abstract.log 2>&1; status=$$?; \
	  grep '^check_abstract' $(HANDOFF_WORK)/jps_engine_abstract.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^check_abstract: PASS$$' $(HANDOFF_WORK)/jps_engine_abstract.log; then \
	    echo "check_abstract: FAIL, exit $$status, see $(HANDOFF_WORK)/jps_engine_abstract.log"; exit 1; fi

# Liberty
# One corner a session. The engine's are those the cluster was built with,
# and the cluster's link the engine view of the same corner. Sessions read the
# held files themselves, not their copies in the hand-off folder.
$(HANDOFF_ENGINE)/jps_engine_%.lib: $(HANDOFF_ENGINE_VIEWS)/jps_engine_%.lib $(HANDOFF_ENGINE_ODB) constraints/jps_engine.sdc \
    $(HANDOFF_CLUSTER_REPORT) $(HANDOFF_ENGINE_REPORT)
	@mkdir -p $(@D)
	@$(call handoff_hold,jps_cluster,$<)
	@$(call handoff_hold,jps_engine,$(HANDOFF_ENGINE_ODB) constraints/jps_engine.sdc)
	cp $< $@

# The cluster's view is measured as the engine's: the model's pins first, then
# the outputs in a session per load, then the checks and the view
# (flow/handoff/timing_view.tcl, flow/views/port_view.tcl). Its data inputs are
# limited to 80 ps, the last point of its check tables.
HANDOFF_INPUT_MAX_TRANSITION = 80
HANDOFF_VIEW_LOADS = 1.44 2.88 5.76 11.52 23.04 46.08 92.16
cluster_view_env = HANDOFF_DESIGN=jps_cluster HANDOFF_CORNER=$* HANDOFF_ODB=$< \
  HANDOFF_SPEF=$(HANDOFF_CLUSTER_SIGNOFF)/parasitics/$*.spef HANDOFF_MACRO_LIBS=$(HANDOFF_ENGINE_VIEWS)/jps_engine_$*.lib \
  HANDOFF_SDC=constraints/jps_cluster.sdc HANDOFF_VIEW=$@ HANDOFF_VIEW_LOADS='$(HANDOFF_VIEW_LOADS)' \
  HANDOFF_MODEL=$(HANDOFF_WORK)/jps_cluster_$*/model.lib HANDOFF_INPUT_MAX_TRANSITION=$(HANDOFF_INPUT_MAX_TRANSITION)
cluster_view_phase = $(HANDOFF_ENV) $(cluster_view_env) $(1) $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl \
  > $(HANDOFF_WORK)/jps_cluster_$*_$(2).log 2>&1 \
  || { tail -n 15 $(HANDOFF_WORK)/jps_cluster_$*_$(2).log; echo "handoff: FAIL, $@, see $(HANDOFF_WORK)/jps_cluster_$*_$(2).log"; exit 1; }

$(HANDOFF_CLUSTER)/jps_cluster_%.lib: $(HANDOFF_CLUSTER_ODB) $(HANDOFF_CLUSTER)/jps_cluster_%.spef \
    $(HANDOFF_ENGINE)/jps_engine_%.lib constraints/jps_cluster.sdc flow/handoff/timing_view.tcl flow/handoff/session.tcl \
    flow/views/port_view.tcl $(HANDOFF_CLUSTER_REPORT)
	@$(call handoff_hold,jps_cluster,$< $(HANDOFF_ENGINE_VIEWS)/jps_engine_$*.lib constraints/jps_cluster.sdc)
	@mkdir -p $(@D) $(HANDOFF_WORK)/jps_cluster_$*
	@$(call cluster_view_phase,HANDOFF_VIEW_PHASE=model,model)
	@for load in $(HANDOFF_VIEW_LOADS); do \
	  $(call cluster_view_phase,HANDOFF_VIEW_PHASE=load HANDOFF_VIEW_LOAD=$$load,load_$$load); \
	done
	@$(call handoff_session,$(cluster_view_env) HANDOFF_VIEW_PHASE=view $(HANDOFF_OPENROAD) flow/handoff/timing_view.tcl)
	@grep '^handoff: ' $(HANDOFF_WORK)/$(notdir $@).log

# Parasitics
# Sign-off's extraction of the listed database, or none. The hand-off has no
# extraction of its own, because a SPEF that sign-off did not judge would go
# out beside views that it did.
$(HANDOFF_CLUSTER)/jps_cluster_%.spef: $(HANDOFF_CLUSTER_ODB) $(HANDOFF_CLUSTER_REPORT)
	@$(call handoff_hold,jps_cluster,$<)
	@$(call handoff_from_signoff,jps_cluster/parasitics/$*.spef)

$(HANDOFF_ENGINE)/jps_engine_%.spef: $(HANDOFF_ENGINE_ODB) $(HANDOFF_ENGINE_REPORT)
	@$(call handoff_hold,jps_engine,$<)
	@$(call handoff_from_signoff,jps_engine/parasitics/$*.spef)

# Constraints
# Each mode is written out as sign-off reads it, on the routed tree at SS.
$(HANDOFF_CLUSTER)/jps_cluster_%.sdc: $(HANDOFF_CLUSTER_ODB) $(HANDOFF_CLUSTER)/jps_cluster_SS.spef \
    $(HANDOFF_ENGINE)/jps_engine_SS.lib constraints/jps_cluster.sdc flow/handoff/effective_sdc.tcl $(HANDOFF_CLUSTER_REPORT)
	@$(call handoff_hold,jps_cluster,$< $(HANDOFF_ENGINE_VIEWS)/jps_engine_SS.lib constraints/jps_cluster.sdc)
	@$(call handoff_session,HANDOFF_DESIGN=jps_cluster HANDOFF_MODE=$* HANDOFF_ODB=$< \
	  HANDOFF_SPEF=$(HANDOFF_CLUSTER_SIGNOFF)/parasitics/SS.spef HANDOFF_MACRO_LIBS=$(HANDOFF_ENGINE_VIEWS)/jps_engine_SS.lib \
	  HANDOFF_SDC=constraints/jps_cluster.sdc HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/effective_sdc.tcl)

$(HANDOFF_ENGINE)/jps_engine_%.sdc: $(HANDOFF_ENGINE_ODB) $(HANDOFF_ENGINE)/jps_engine_SS.spef \
    constraints/jps_engine.sdc flow/handoff/effective_sdc.tcl $(HANDOFF_ENGINE_REPORT)
	@$(call handoff_hold,jps_engine,$< constraints/jps_engine.sdc)
	@$(call handoff_session,HANDOFF_DESIGN=jps_engine HANDOFF_MODE=$* HANDOFF_ODB=$< \
	  HANDOFF_SPEF=$(HANDOFF_ENGINE_SIGNOFF)/parasitics/SS.spef HANDOFF_MACRO_LIBS='$(HANDOFF_SRAM_LIBS)' \
	  HANDOFF_SDC=constraints/jps_engine.sdc HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/effective_sdc.tcl)

# Views against the routed netlists
# Both levels' views, as handed off, at every corner and mode
# (flow/views/view_check.tcl, flow/views/rules.mk).
handoff-check-liberty:
	@$(MAKE) --no-print-directory check-views VIEW_CHECK_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) \
	  VIEW_CHECK_VIEWS=$(abspath $(HANDOFF_ENGINE)) VIEW_CHECK_OUT=$(abspath $(HANDOFF_WORK))/view_check
	@$(MAKE) --no-print-directory check-views-cluster VIEW_CHECK_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) \
	  VIEW_CHECK_VIEWS=$(abspath $(HANDOFF_ENGINE)) VIEW_CHECK_CLUSTER_VIEWS=$(abspath $(HANDOFF_CLUSTER)) \
	  VIEW_CHECK_OUT=$(abspath $(HANDOFF_WORK))/view_check
