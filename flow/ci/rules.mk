# Checks run at every landing (.ci/run calls `make check`)

CI_OUT         ?= build/ci
ENGINE_GPL_ODB  = build/jps_engine/results/asap7/jps_engine/base/3_3_place_gp.odb

.PHONY: check check-model check-content-dates check-function check-engine-gpl check-early

check: check-model check-content-dates check-function check-engine-gpl check-early

check-model:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --out $(CI_OUT)/cases
	diff -r tests/cases $(CI_OUT)/cases

check-content-dates:
	python3 tests/test_content_dates.py

check-function:
	signoff run signoff/jps_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Floorplan and scan targets on the globally placed engine
check-engine-gpl:
	$(MAKE) engine-gpl
	$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=3_3_floorplan_check STAGE_ODB=3_3_place_gp.odb

check-early: check-engine-gpl
	signoff run signoff/jps_engine.toml --early $(ENGINE_GPL_ODB) --out $(CI_OUT)/early_engine
	$(MAKE) cluster-synth
	signoff run signoff/jps_cluster.toml --early $(CLUSTER_SYNTH_V) --out $(CI_OUT)/early_cluster
