# Worst-path excerpts of a finished run for runs/ (committed with this generator)

EXCERPTS_SIGNOFF ?= $(SIGNOFF_OUT)
EXCERPTS_FLAT    ?= $(FLAT_OUT)
EXCERPTS_RUN     ?= the build of $(shell git rev-parse --short HEAD)
EXCERPTS_OUT     ?= $(CHECKS_OUT)/excerpts/paths.txt

.PHONY: run-excerpts

run-excerpts:
	@mkdir -p $(dir $(EXCERPTS_OUT))
	@$(PYTHON) flow/records/excerpts.py --signoff $(EXCERPTS_SIGNOFF) --levels jps_engine jps_cluster \
	  --flat $(EXCERPTS_FLAT) --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) --run '$(EXCERPTS_RUN)' \
	  --out $(EXCERPTS_OUT)
