# Cluster top: synthesis, floorplan and placement

CLUSTER_WORK    ?= build/jps_cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/jps_cluster/base
CLUSTER_SYNTH_V := $(CLUSTER_RESULTS)/1_2_yosys.v
CLUSTER_PLACED  := $(CLUSTER_RESULTS)/3_place.odb
CLUSTER_CORES   ?= 4

# Yosys maps flip-flops to DFFHQx4 and DFFLQx4, which have no scan twin.
# The platform sets this list with '=', so it is passed on the command line.
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

CLUSTER_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/jps_cluster/config.mk \
	WORK_HOME=$(CURDIR)/$(CLUSTER_WORK) \
	NUM_CORES=$(CLUSTER_CORES) \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE)'

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-final cluster-clean

$(CLUSTER_WORK)/jps_engine_ports.sv: rtl/engine/jps_engine.sv flow/jps_cluster/engine_ports.py
	mkdir -p $(CLUSTER_WORK)
	python3 flow/jps_cluster/engine_ports.py $< $@

cluster-synth: $(CLUSTER_WORK)/jps_engine_ports.sv
	$(CLUSTER_FLOW_MAKE) $(CURDIR)/$(CLUSTER_SYNTH_V)

cluster-floorplan: cluster-synth
	$(CLUSTER_FLOW_MAKE) floorplan
	openroad -exit -no_init -python flow/jps_cluster/check_channels.py \
	  $(CLUSTER_RESULTS)/2_floorplan.odb --max 12
	openroad -exit -no_init -python flow/jps_cluster/check_jumpers.py \
	  $(CLUSTER_RESULTS)/2_floorplan.odb --max-offset 0

cluster-place: cluster-floorplan
	$(CLUSTER_FLOW_MAKE) place
	klayout -zz -r flow/jps_cluster/picture.py \
	  -rd boxes=$(CLUSTER_RESULTS)/3_5_place_dp.boxes \
	  -rd png=$(CLUSTER_WORK)/jps_cluster_placed.png

cluster-cts: cluster-place
	$(CLUSTER_FLOW_MAKE) cts

cluster-grt: cluster-cts
	$(CLUSTER_FLOW_MAKE) grt

cluster-route: cluster-cts
	$(CLUSTER_FLOW_MAKE) route

cluster-final: cluster-route
	$(CLUSTER_FLOW_MAKE) finish
	$(MAKE) --no-print-directory cluster-eco

# Timing ECO on the routed top, as a flow variant of its own. The base run
# stays as routed, and every later step reads the eco variant.
CLUSTER_ECO_RESULTS = $(CLUSTER_WORK)/results/asap7/jps_cluster/eco

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_ECO_RESULTS)/6_final.gds

# Round one repairs slew, capacitance and hold and routes every signal wire
# again; round two, in a session of its own, repairs slew and capacitance on
# round one's extraction and routes only the nets that it changed.
$(CLUSTER_ECO_RESULTS)/6_1_eco1.odb: $(CLUSTER_RESULTS)/6_final.odb flow/jps_cluster/cluster_eco.tcl flow/jps_cluster/route_rules.tcl \
    flow/jps_cluster/clock_ndr.tcl flow/jps_cluster/bus_layers.tcl flow/jps_cluster/bus_layers_release.tcl constraints/jps_cluster.sdc
	mkdir -p $(CLUSTER_ECO_RESULTS) $(CLUSTER_WORK)/logs/asap7/jps_cluster/eco $(CLUSTER_WORK)/reports/asap7/jps_cluster/eco
	$(CLUSTER_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/jps_cluster/cluster_eco.tcl \
	  CLUSTER_ECO_SOURCE=$(CURDIR)/$(CLUSTER_RESULTS) RUN_LOG_NAME_STEM=6_eco

$(CLUSTER_ECO_RESULTS)/6_final.gds: $(CLUSTER_ECO_RESULTS)/6_1_eco1.odb flow/jps_cluster/cluster_eco_slew.tcl
	$(CLUSTER_FLOW_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/jps_cluster/cluster_eco_slew.tcl \
	  RUN_LOG_NAME_STEM=6_eco_slew
	$(CLUSTER_FLOW_MAKE) FLOW_VARIANT=eco do-6_report do-gds

cluster-clean:
	rm -rf $(CLUSTER_WORK)/results $(CLUSTER_WORK)/reports $(CLUSTER_WORK)/logs $(CLUSTER_WORK)/objects
