# ----------------------------------------------------------------------
# Makefile
# Implementation stages of shimoda_ade
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES

BUILD   := build
RESULTS := $(BUILD)/orfs/results/sky130hd/shimoda_ade/base
STAGE   := scripts/run_stage.sh

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
       NUM_CORES=$(NUM_CORES)

CONSTRAINTS = constraints/shimoda_ade.sdc constraints/shimoda_ade_scan.sdc

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------
SYNTH_INPUTS     = rtl flow/config.mk flow/synth_keep.tcl $(CONSTRAINTS) scripts/make_kit_views.py
FLOORPLAN_INPUTS = flow/config.mk flow/constraint_check.tcl flow/pins.tcl flow/scan.tcl \
                   flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_macros.tcl \
                   flow/routing_layers.tcl
PLACE_INPUTS     = flow/config.mk flow/padding.tcl
CTS_INPUTS       = flow/config.mk flow/padding.tcl flow/post_cts.tcl
ROUTE_INPUTS     = flow/config.mk flow/padding.tcl
FINAL_INPUTS     = flow/config.mk

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
.PHONY: all synth floorplan place cts route final
all: final

synth:
	$(STAGE) synth - $(RESULTS)/1_synth.odb -- $(SYNTH_INPUTS) -- \
	  $(MAKE) --no-print-directory synth-run

floorplan: synth
	$(STAGE) floorplan synth $(RESULTS)/2_floorplan.odb -- $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	$(STAGE) place floorplan $(RESULTS)/3_place.odb -- $(PLACE_INPUTS) -- \
	  $(ORFS) do-place

cts: place
	$(STAGE) cts place $(RESULTS)/4_cts.odb -- $(CTS_INPUTS) -- \
	  $(ORFS) do-cts

route: cts
	$(STAGE) route cts $(RESULTS)/5_route.odb -- $(ROUTE_INPUTS) -- \
	  $(ORFS) do-route

final: route
	$(STAGE) final route $(RESULTS)/6_final.odb -- $(FINAL_INPUTS) -- \
	  $(ORFS) do-finish

# Synthesis starts from clean results, because the flow's own steps
# would otherwise reuse whatever an earlier run left behind.
.PHONY: synth-run
synth-run:
	rm -rf $(BUILD)/orfs/results $(BUILD)/orfs/logs $(BUILD)/orfs/reports $(BUILD)/orfs/objects
	python3 scripts/make_kit_views.py $(BUILD)/kit
	mkdir -p $(BUILD)/constraints
	cat $(CONSTRAINTS) > $(BUILD)/constraints/shimoda_ade.sdc
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------
.PHONY: ci check-floorplan test reports clean

ci: check-floorplan test

check-floorplan: place
	openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl

test: place
	tests/check_floorplan_negative.sh

reports: place
	openroad -threads $(NUM_CORES) -exit -no_splash scripts/report_placed_timing.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route \
	  $(BUILD)/final $(BUILD)/orfs $(BUILD)/kit $(BUILD)/constraints
