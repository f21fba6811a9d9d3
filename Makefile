# ----------------------------------------------------------------------
# Makefile
# Implementation stages of shimoda_ade
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME NUM_CORES

# The build folder is relative to the checkout, so that a second run can
# work beside the main one (make BUILD=build/other ...).
BUILD   ?= build
include flow/floorplan.mk
RESULTS := $(BUILD)/orfs/results/sky130hd/shimoda_ade/base
REPORTS := $(BUILD)/orfs/reports/sky130hd/shimoda_ade/base
LOGS    := $(BUILD)/orfs/logs/sky130hd/shimoda_ade/base
STAGE   := scripts/run_stage.sh
export BUILD

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
       NUM_CORES=$(NUM_CORES)

CONSTRAINTS = constraints/shimoda_ade.sdc constraints/shimoda_ade_scan.sdc

# ----------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------
SYNTH_INPUTS     = rtl patch/coef_window.diff flow/config.mk flow/synth_keep.tcl $(CONSTRAINTS) scripts/make_kit_views.py
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.mk flow/constraint_check.tcl flow/pins.tcl flow/scan.tcl \
                   flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_macros.tcl \
                   flow/routing_layers.tcl
PLACE_INPUTS     = flow/config.mk flow/floorplan.mk flow/padding.tcl flow/pre_global_place.tcl flow/sram_registers.tcl flow/regions.tcl flow/band_density.tcl flow/post_global_place.tcl \
                   flow/scan_chains.tcl flow/place_check.tcl flow/release_registers.tcl flow/channel_feedthrough.tcl flow/channel_feedthrough_round.tcl flow/unit_anchors.tcl \
                   flow/constraint_check.tcl $(CONSTRAINTS)
CTS_INPUTS       = flow/config.mk flow/padding.tcl flow/pre_cts.tcl flow/post_cts.tcl
ROUTE_INPUTS     = flow/config.mk flow/padding.tcl flow/global_route.tcl flow/routing_layers.tcl flow/detail_route.tcl
DETAIL_INPUTS    = $(ROUTE_INPUTS) flow/route_first.tcl
REPAIR_INPUTS    = flow/config.mk flow/routing_layers.tcl flow/route_repair.tcl flow/face_access.tcl eco/clean_pass.sh
CLEAN_INPUTS     = flow/config.mk flow/routing_layers.tcl flow/route_clean.tcl flow/face_access.tcl flow/face_rows.tcl
FIX_INPUTS       = flow/config.mk flow/routing_layers.tcl flow/route_clean.tcl flow/face_access.tcl flow/face_rows.tcl \
                   flow/padding.tcl flow/macro_keepout.tcl flow/wire_tjoin.tcl eco/eco.tcl eco/extract.tcl eco/clean.tcl eco/clean_pass.sh eco/finish.tcl \
                   eco/clock_sinks.tcl $(BUILD)/kit
FINAL_INPUTS     = flow/config.mk

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
.PHONY: all synth floorplan place cts global-route route route-repair route-clean route-fix route-trim route-edit final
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

# Global routing is a stage of its own, so that congestion and slack are
# judged before the long detailed routing starts.
global-route: cts
	$(STAGE) global_route cts $(RESULTS)/5_1_grt.odb -- $(ROUTE_INPUTS) -- \
	  $(ORFS) do-5_1_grt

# The route stage's detailed routing stops at the iteration that
# flow/route_first.tcl sets, and the route_repair stage lays the turned
# SRAMs' pin access again and routes on to the router's end.
route: global-route
	$(STAGE) route global_route $(RESULTS)/5_2_route.odb -- $(DETAIL_INPUTS) -- \
	  $(ORFS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_first.tcl do-5_2_route

# In the hook that the flow sources before placing fill cells, on the
# route stage's wires and in a session of its own: the turned SRAMs' pin
# access, the detailed router to its own end, the antenna repair
# (flow/route_repair.tcl). The stage's result is the routed and filled
# database.
route-repair: route
	$(STAGE) route_repair route $(RESULTS)/5_route.odb -- $(REPAIR_INPUTS) -- \
	  eco/clean_pass.sh $(BUILD)/route_repair/pins.txt $(LOGS)/5_3_fillcell.log \
	  env PRE_FILLCELL_TCL=$(CURDIR)/flow/route_repair.tcl $(ORFS) PRE_FILLCELL_TCL=$(CURDIR)/flow/route_repair.tcl \
	    do-5_3_fillcell do-5_route do-5_route.sdc

# The nets that the route_repair stage's last detailed-route report names
# are routed again from fresh guides, on the stage's own copy of its
# database; the result replaces the flow's 5_route.odb for the final stage
# (flow/route_clean.tcl).
route-clean: route-repair
	$(STAGE) route_clean route_repair $(RESULTS)/5_route.odb -- $(CLEAN_INPUTS) -- \
	  $(MAKE) --no-print-directory route-clean-run

# Two passes: the first with the second antenna round, the second on the
# nets of the first pass's report alone (flow/route_clean.tcl).
.PHONY: route-clean-run
route-clean-run:
	env CLEAN_IN=$(BUILD)/route_repair/5_route.odb CLEAN_OUT=$(BUILD)/route_clean/5_route_pass1.odb \
	    CLEAN_REPORT=$(REPORTS)/5_route_drc.rpt CLEAN_DRC=$(REPORTS)/5_route_clean_drc.rpt \
	    CLEAN_ANTENNA=$(REPORTS)/5_route_clean_antennas.log CLEAN_THREADS=$(NUM_CORES) \
	    openroad -exit -no_splash flow/route_clean.tcl
	env CLEAN_IN=$(BUILD)/route_clean/5_route_pass1.odb CLEAN_OUT=$(RESULTS)/5_route.odb \
	    CLEAN_REPORT=$(REPORTS)/5_route_clean_drc.rpt CLEAN_DRC=$(REPORTS)/5_route_clean2_drc.rpt \
	    CLEAN_ANTENNA=$(REPORTS)/5_route_clean2_antennas.log CLEAN_THREADS=$(NUM_CORES) CLEAN_DIODES=0 \
	    openroad -exit -no_splash flow/route_clean.tcl

# The block's own repair after routing, by the ECO's round with the
# released kit (eco/eco.tcl): the delay cells on paths that miss setup
# taken out, slew and capacitance repair, setup repair by sizing, hold
# repair, the touched nets routed
# again, then the route_clean stage's two passes on the router's report,
# each with a round of antenna diodes (the route_repair and route_clean
# stages' rounds gave one diode a pin, and R83's first pass left four SRAM
# address nets over the ratio). Reason: R82's sign-off missed
# setup by 1.270 ns on paths through delay cells that the flow's hold
# repair had laid before the clock tree's reroute, hold by 0.065 ns and
# the slew limit of 0.5 ns on 2,037 pins at slow; the flow has no repair
# after detailed routing. The round's further switches stay off here:
# local clock buffers for slow clock sinks (ECO_CLOCK_SINK_SLEW,
# eco/clock_sinks.tcl), a slew margin of 40% (ECO_SLEW_MARGIN), the slew
# repair after the hold repair (ECO_REPAIR_AFTER_HOLD) and the finishing
# rounds after each pass (ECO_FINISH_ROUNDS, eco/finish.tcl). R86 ran
# with the first three and the finishing rounds in the second pass, and
# the second pass's router stopped with DRT-0206 (checkConnectivity
# error) after 29 iterations, so that R86 has no database
# (runs/route_r86.rst).
FIX_OUT = $(BUILD)/route_fix/work
FIX_ENV = ECO_KIT=$(FIX_OUT) ECO_OUT=$(FIX_OUT) ECO_RULES_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane ECO_FLOW_DIR=$(CURDIR)/flow \
          ECO_SC_LIB_DIR=$(SC_LIB_DIR) ECO_SRAM_LIB=$(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib \
          ECO_INPUT_DB=$(BUILD)/route_clean/5_route.odb ECO_INPUT_SDC=$(RESULTS)/5_route.sdc \
          ECO_LABELS=released ECO_LABEL=released ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_SWAP=0 \
          ECO_DESIGN=shimoda_ade ECO_REPAIR_DESIGN=1 ECO_SETUP_SEQUENCE=sizeup,swap ECO_FINISH_ROUNDS=0
# The second pass is held to 16 router iterations, as the ECO's passes.
# Reason: in R89 (runs/rebuild_r89.rst) its router fell to 27 violations
# by iteration 16, rose to 85 in iteration 17 and after its 23rd stopped
# with DRT-0206 (checkConnectivity error) on two face nets at COEF0's
# east face, net21516 and net21524 (addr1[6] and [5], driven by hold
# delay cells), as the ECO on R87's first pass did on net21610 and
# net21516; R85's and R87's second passes (on another machine) ran to
# the router's end.
FIX_CLEAN2_ITERATIONS ?= 16
route-fix: route-clean
	$(STAGE) route_fix route_clean $(RESULTS)/5_route.odb -- $(FIX_INPUTS) -- \
	  $(MAKE) --no-print-directory route-fix-run

.PHONY: route-fix-run
route-fix-run:
	rm -rf $(FIX_OUT)
	mkdir -p $(FIX_OUT)
	$(FIX_ENV) openroad -threads $(NUM_CORES) -exit -no_splash -log $(FIX_OUT)/extract.log eco/extract.tcl
	$(FIX_ENV) openroad -threads $(NUM_CORES) -exit -no_splash -log $(FIX_OUT)/eco.log eco/eco.tcl
	$(FIX_ENV) CLEAN_IN=$(FIX_OUT)/eco_routed.odb CLEAN_OUT=$(FIX_OUT)/fix_clean1.odb \
	  CLEAN_REPORT=$(FIX_OUT)/eco_drc.rpt CLEAN_DRC=$(FIX_OUT)/fix_clean1_drc.rpt \
	  CLEAN_ANTENNA=$(FIX_OUT)/fix_clean1_antennas.log CLEAN_THREADS=$(NUM_CORES) ECO_FINISH_ROUNDS=0 \
	  eco/clean_pass.sh $(FIX_OUT)/clean1_pins.txt $(FIX_OUT)/clean1.log openroad -exit -no_splash -log $(FIX_OUT)/clean1.log eco/clean.tcl
	$(FIX_ENV) CLEAN_IN=$(FIX_OUT)/fix_clean1.odb CLEAN_OUT=$(RESULTS)/5_route.odb \
	  CLEAN_REPORT=$(FIX_OUT)/fix_clean1_drc.rpt CLEAN_DRC=$(FIX_OUT)/fix_clean2_drc.rpt \
	  CLEAN_ANTENNA=$(FIX_OUT)/fix_clean2_antennas.log CLEAN_THREADS=$(NUM_CORES) ECO_CLEAN_ITERATIONS=$(FIX_CLEAN2_ITERATIONS) CLEAN_FACE_MARKERS=0 \
	  eco/clean_pass.sh $(FIX_OUT)/clean2_pins.txt $(FIX_OUT)/clean2.log openroad -exit -no_splash -log $(FIX_OUT)/clean2.log eco/clean.tcl

# The block's last timing repair, on the route_fix stage's database: the
# ECO round with its guards (eco/eco_round.tcl) and the released kit,
# setup repair with the tool's moves to a margin of 0.15 ns at slow on
# the input's extracted parasitics, hold repair, no slew repair, then the
# route_clean stage's two passes on the router's report, the first with a
# round of antenna diodes. Reason: R93 missed setup at sign-off by
# 0.265 ns from the input push_ready to u_push/commit_din0[20] (2
# endpoints), where R90 met it by 0.146 ns; the route_fix round had
# repaired to a margin of 0 with estimated parasitics on the touched
# nets, and its route_clean passes routed 6,006 nets again after it
# (runs/route_r92.rst). With sizing alone (ECO_SETUP_SEQUENCE=sizeup,swap)
# the stage gave -0.081 ns at sign-off (R94, runs/route_r94.rst): the
# path's long-haul buffers were at their largest sizes. A flip-flop that
# still misses setup after the repair may get a clock buffer of its own
# (ECO_CAPTURE_SKEW, eco/eco_round.tcl gives the rule). The slew repair
# stays off, so that the round touches the few nets of the setup and
# hold repairs.
#
# The round also lays the functional patch of the COEF window mend
# (ECO_FUNCTIONAL_PATCH, patch/functional_patch.tcl): the patch logic
# (patch/coef_window.sv) is synthesized here to the kit's cells, and the
# round places and routes it with its own repairs; the patch's nets are
# timed on placement estimates and repaired for slew and capacitance
# first (PATCH_PARASITICS, patch/functional_patch.tcl gives the reason).
# The patch-proof
# target shows the final database's next-state functions equal to those
# of the netlist of rtl/.
TRIM_OUT = $(BUILD)/route_trim/work
TRIM_INPUTS = flow/config.mk flow/routing_layers.tcl flow/route_clean.tcl flow/face_access.tcl flow/face_rows.tcl \
              flow/padding.tcl flow/macro_keepout.tcl flow/wire_tjoin.tcl eco/eco.tcl eco/eco_round.tcl eco/extract.tcl \
              eco/clean.tcl eco/clean_pass.sh patch/coef_window.sv patch/patch_netlist.py patch/functional_patch.tcl patch/spef_drop.py $(BUILD)/kit
TRIM_ENV = ECO_KIT=$(TRIM_OUT) ECO_OUT=$(TRIM_OUT) ECO_RULES_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane ECO_FLOW_DIR=$(CURDIR)/flow \
           ECO_SC_LIB_DIR=$(SC_LIB_DIR) ECO_SRAM_LIB=$(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib \
           ECO_INPUT_DB=$(BUILD)/route_fix/5_route.odb ECO_INPUT_SDC=$(RESULTS)/5_route.sdc \
           ECO_LABELS=released ECO_LABEL=released ECO_RC_TCL=$(PLATFORM_DIR)/setRC.tcl ECO_SWAP=0 \
           ECO_DESIGN=shimoda_ade ECO_REPAIR_DESIGN=0 ECO_SETUP_MARGIN=0.15 ECO_CAPTURE_SKEW=1 ECO_FACE_BLOCKERS=0 ECO_FINISH_ROUNDS=0 \
           ECO_FUNCTIONAL_PATCH=1 PATCH_NETLIST_TCL=$(TRIM_OUT)/patch_netlist.tcl PATCH_PARASITICS=1
# The patch logic's cells: the kit's standard cells, without the
# platform's barred cells (probe and power-domain cells)
PATCH_LIB = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
route-trim: route-fix
	$(STAGE) route_trim route_fix $(RESULTS)/5_route.odb -- $(TRIM_INPUTS) -- \
	  $(MAKE) --no-print-directory route-trim-run

.PHONY: route-trim-run patch-netlist
route-trim-run:
	rm -rf $(TRIM_OUT)
	mkdir -p $(TRIM_OUT)
	$(MAKE) --no-print-directory patch-netlist PATCH_OUT=$(TRIM_OUT)
	$(TRIM_ENV) openroad -threads $(NUM_CORES) -exit -no_splash -log $(TRIM_OUT)/extract.log eco/extract.tcl
	$(TRIM_ENV) openroad -threads $(NUM_CORES) -exit -no_splash -log $(TRIM_OUT)/eco.log eco/eco_round.tcl
	$(TRIM_ENV) CLEAN_IN=$(TRIM_OUT)/eco_routed.odb CLEAN_OUT=$(TRIM_OUT)/trim_clean1.odb \
	  CLEAN_REPORT=$(TRIM_OUT)/eco_drc.rpt CLEAN_DRC=$(TRIM_OUT)/trim_clean1_drc.rpt \
	  CLEAN_ANTENNA=$(TRIM_OUT)/trim_clean1_antennas.log CLEAN_THREADS=$(NUM_CORES) ECO_FINISH_ROUNDS=0 \
	  eco/clean_pass.sh $(TRIM_OUT)/clean1_pins.txt $(TRIM_OUT)/clean1.log openroad -exit -no_splash -log $(TRIM_OUT)/clean1.log eco/clean.tcl
	$(TRIM_ENV) CLEAN_IN=$(TRIM_OUT)/trim_clean1.odb CLEAN_OUT=$(RESULTS)/5_route.odb \
	  CLEAN_REPORT=$(TRIM_OUT)/trim_clean1_drc.rpt CLEAN_DRC=$(TRIM_OUT)/trim_clean2_drc.rpt \
	  CLEAN_ANTENNA=$(TRIM_OUT)/trim_clean2_antennas.log CLEAN_THREADS=$(NUM_CORES) ECO_CLEAN_ITERATIONS=$(FIX_CLEAN2_ITERATIONS) CLEAN_FACE_MARKERS=0 \
	  eco/clean_pass.sh $(TRIM_OUT)/clean2_pins.txt $(TRIM_OUT)/clean2.log openroad -exit -no_splash -log $(TRIM_OUT)/clean2.log eco/clean.tcl

patch-netlist:
	yosys -q -l $(PATCH_OUT)/patch_synth.log -p "read_verilog -sv patch/coef_window.sv; synth -flatten -top coef_window_patch; \
	  abc -liberty $(PATCH_LIB) -dont_use *probe* -dont_use *lpflow*; opt_clean -purge; \
	  write_json $(PATCH_OUT)/patch_netlist.json; write_verilog -noattr $(PATCH_OUT)/patch_netlist.v"
	python3 patch/patch_netlist.py $(PATCH_OUT)/patch_netlist.json coef_window_patch $(PATCH_OUT)/patch_netlist.tcl

# The face joins that the passes leave blocked, laid by rule on the
# routed database (flow/face_edits.tcl gives the reason, and
# flow/face_columns.tcl the form); the stage stops when a face pin is
# left.
EDIT_INPUTS = flow/routing_layers.tcl flow/face_edits.tcl flow/face_access.tcl \
              flow/face_rows.tcl flow/face_columns.tcl flow/wire_tjoin.tcl flow/face_notches.tcl
route-edit: route-trim
	$(STAGE) route_edit route_trim $(RESULTS)/5_route.odb -- $(EDIT_INPUTS) -- \
	  env EDIT_IN=$(BUILD)/route_trim/5_route.odb EDIT_OUT=$(RESULTS)/5_route.odb EDIT_LOG=$(BUILD)/route_edit/edits.txt \
	  openroad -threads $(NUM_CORES) -exit -no_splash -log $(BUILD)/route_edit/edit.log flow/face_edits.tcl

# The own checks of the route_edit stage's script and of the second
# route_clean passes' face filter, each seen to fail on a bad input.
.PHONY: route-edit-test
route-edit-test: route-edit
	BUILD=$(BUILD) tests/face_edits_negative.sh
	BUILD=$(BUILD) tests/clean_filter_negative.sh

final: route-edit
	$(STAGE) final route_edit $(RESULTS)/6_final.odb -- $(FINAL_INPUTS) -- \
	  $(ORFS) do-finish do-gds

# Global placement alone, for CI. The placer runs without its timing mode,
# which repairs the whole design twice and takes most of the stage's time,
# while early sign-off judges no slack. Every hook of the real stage runs.
CI_DB = $(BUILD)/global_place/3_3_place_gp.odb

.PHONY: global-place
global-place: floorplan
	$(STAGE) global_place floorplan $(RESULTS)/3_3_place_gp.odb -- $(PLACE_INPUTS) -- \
	  $(ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The netlist of rtl/ itself, by the flow's own synthesis in a work
# folder of its own: sign-off's netlist (files.synth) and the patch
# proof's reference. The layout's stages never read it.
SYNTH_RTL_DIR = $(BUILD)/synth_rtl
SYNTH_RTL_NETLIST = $(SYNTH_RTL_DIR)/orfs/results/sky130hd/shimoda_ade/base/1_2_yosys.v
.PHONY: synth-rtl synth-rtl-run
synth-rtl: synth
	$(STAGE) synth_rtl synth $(SYNTH_RTL_NETLIST) -- rtl flow/config.mk flow/synth_keep.tcl $(CONSTRAINTS) -- \
	  $(MAKE) --no-print-directory synth-rtl-run

synth-rtl-run:
	rm -rf $(SYNTH_RTL_DIR)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(SYNTH_RTL_DIR)/orfs NUM_CORES=$(NUM_CORES) do-yosys-canonicalize do-yosys

# The patch proof (patch/prove.py): the next-state functions of snap_hold
# and the eight coef_wait registers in a database's netlist (PROOF_DB,
# by default the final database) against the netlist of rtl/, flattened.
PROOF_DB ?= $(RESULTS)/6_final.odb
PROOF_OUT ?= $(BUILD)/patch_proof
PROOF_REGISTERS = 'u_sched.snap_hold$$_DFF_PN0_' $(foreach i,0 1 2 3 4 5 6 7,'u_sched.coef_wait[$(i)]$$_DFFE_PN0P_')
PROOF_LIBS = $(PATCH_LIB),$(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib
.PHONY: patch-proof patch-proof-run patch-test
patch-proof: synth-rtl final
	$(MAKE) --no-print-directory patch-proof-run

patch-proof-run:
	rm -rf $(PROOF_OUT)
	mkdir -p $(PROOF_OUT)
	yosys -q -p "read_liberty -lib $(PATCH_LIB); read_liberty -lib $(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib; \
	  read_verilog $(SYNTH_RTL_NETLIST); hierarchy -top shimoda_ade; setattr -mod -unset keep_hierarchy *; flatten; \
	  write_verilog -noattr $(PROOF_OUT)/rtl_flat.v"
	env PROOF_DB=$(PROOF_DB) PROOF_V=$(PROOF_OUT)/layout.v openroad -exit -no_splash scripts/write_netlist.tcl
	python3 patch/prove.py $(PROOF_OUT)/rtl_flat.v $(PROOF_OUT)/layout.v $(PROOF_LIBS) $(PROOF_OUT) $(PROOF_REGISTERS)

# The same proof on the kit-update ECO's database
.PHONY: patch-proof-eco
patch-proof-eco: synth-rtl eco-trim
	$(MAKE) --no-print-directory patch-proof-run PROOF_DB=$(ECO_DB) PROOF_OUT=$(BUILD)/patch_proof_eco

# The patch on the global placement's netlist (scan chains stitched, no
# routing), proved against the netlist of rtl/, then the proof seen to
# fail on the patch with one gate changed and on the netlist without the
# patch (tests/patch_proof_negative.sh). Needs synthesis and the
# global_place stage that CI builds.
patch-test: synth-rtl global-place
	BUILD=$(BUILD) PATCH_LIB=$(PATCH_LIB) SRAM_LIB=$(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib \
	  SYNTH_RTL_NETLIST=$(SYNTH_RTL_NETLIST) tests/patch_proof_negative.sh

# Synthesis starts from clean results, because the flow's own steps
# would otherwise reuse whatever an earlier run left behind.
# The layout's RTL. Placement and routing are those of the RTL before the
# COEF window mend (rtl/ with patch/coef_window.diff taken out), and the
# route_trim stage lays the mend on the routed database as a functional
# patch (patch/functional_patch.tcl, from the netlist of rtl/ that the
# synth-rtl stage writes). Reason: the mended RTL's own placement (R92 to
# R97) left 1,507 of global-route overflow where the placement before the
# mend leaves 1,259, and its routed databases missed setup, antenna and
# port-register figures that the routing before the mend met
# (runs/route_r92.rst); the mend is eight flip-flops and their logic.
BASE_DIR = $(BUILD)/base
BASE_RTL = $(patsubst rtl/%,$(CURDIR)/$(BASE_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth-run
synth-run:
	rm -rf $(BUILD)/orfs/results $(BUILD)/orfs/logs $(BUILD)/orfs/reports $(BUILD)/orfs/objects
	python3 scripts/make_kit_views.py $(BUILD)/kit
	mkdir -p $(BUILD)/constraints
	cat $(CONSTRAINTS) > $(BUILD)/constraints/shimoda_ade.sdc
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)
	cp -r rtl $(BASE_DIR)/
	patch -R -p1 -s -d $(BASE_DIR) < patch/coef_window.diff
	$(ORFS) VERILOG_FILES="$(BASE_RTL)" do-yosys-canonicalize do-yosys do-1_synth

# ----------------------------------------------------------------------
# Kit-update ECO
# ----------------------------------------------------------------------
# The update is derived from the installed kit, and the ECO runs on the
# block's final database. The frozen stages above stay as they are.
PDK_ROOT  ?= /opt/pdk
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM       = sky130_sram_1kbyte_1rw1r_32x256_8

ECO_DIR = $(BUILD)/eco
ECO_KIT = $(ECO_DIR)/kit
ECO_OUT = $(ECO_DIR)/results
ECO_DB  = $(ECO_OUT)/shimoda_ade_eco.odb
ECO_GDS = $(ECO_OUT)/shimoda_ade_eco.gds
ECO_FIRST = $(ECO_OUT)/eco_first.odb

KIT_SOURCES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
              $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
              $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
              $(wildcard $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.*.calibre) \
              $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
ECO_INPUTS  = eco $(FINAL_DB) $(RESULTS)/6_final.sdc $(BUILD)/kit flow/padding.tcl flow/routing_layers.tcl flow/face_access.tcl \
              flow/face_rows.tcl flow/route_clean.tcl flow/macro_keepout.tcl flow/wire_tjoin.tcl flow/face_edits.tcl \
              flow/face_columns.tcl flow/face_notches.tcl $(ECO_KIT)

.PHONY: eco-kit eco eco-run eco-gds eco-checks eco-test eco-signoff
eco-kit:
	$(STAGE) eco_kit - $(ECO_KIT)/banned_cells.txt -- eco/derive_update.py $(KIT_SOURCES) -- \
	  python3 eco/derive_update.py $(ECO_KIT)

eco: final eco-kit
	$(STAGE) eco final $(ECO_FIRST) -- $(ECO_INPUTS) -- \
	  $(MAKE) --no-print-directory eco-run

# The round again on the first round's routed database, with the setup
# repair's own moves to a margin of 0.15 ns at slow on the updated kit's
# extracted parasitics, capture clock buffers where a flip-flop still
# misses setup and no slew repair, as the block's route_trim stage
# (ECO_TRIM_ROUND = 1, the default; 0 writes the views from the
# first round's database), with the route_clean passes and the face
# passes after it; then a buffer beside each output pin whose driver
# stands far from it (flow/port_buffers.tcl gives the reason), the views
# and the GDS. Reason for the round: in a trial of the
# ECO with the round's guards on R93's database, the first round's
# repair, which sees the touched nets' wires as estimates, ended at
# -0.387 ns at slow, and sign-off's slack check found -1.031 ns from
# push_ready, where a slew repair buffer (buf_6) drove 202 fF of routed
# wire (runs/route_r94.rst).
ECO_TRIM_ROUND ?= 1
ECO_TRIM_OUT    = $(ECO_OUT)/trim
ECO_TRIM_INPUTS = eco $(BUILD)/kit flow/padding.tcl flow/routing_layers.tcl flow/face_access.tcl flow/face_rows.tcl \
                  flow/route_clean.tcl flow/macro_keepout.tcl flow/wire_tjoin.tcl flow/face_edits.tcl flow/face_columns.tcl \
                  flow/face_notches.tcl flow/port_buffers.tcl $(ECO_KIT)
ECO_TRIM_ENV    = $(ECO_ENV) ECO_OUT=$(ECO_TRIM_OUT) ECO_INPUT_DB=$(ECO_FIRST) ECO_INPUT_SDC=$(ECO_OUT)/shimoda_ade_eco.sdc \
                  ECO_LABELS=updated ECO_REPAIR_DESIGN=0 ECO_SETUP_MARGIN=0.15 ECO_CAPTURE_SKEW=1 \
                  ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS)
eco-trim: eco
	$(STAGE) eco_trim eco $(ECO_GDS) -- $(ECO_TRIM_INPUTS) -- \
	  $(MAKE) --no-print-directory eco-trim-run eco-gds

.PHONY: eco-trim eco-trim-run
eco-trim-run:
	rm -rf $(ECO_TRIM_OUT)
	mkdir -p $(ECO_TRIM_OUT)
	if [ "$(ECO_TRIM_ROUND)" = 1 ]; then \
	  $(ECO_TRIM_ENV) openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_TRIM_OUT)/extract.log eco/extract.tcl && \
	  $(ECO_TRIM_ENV) openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_TRIM_OUT)/eco.log eco/eco_round.tcl && \
	  $(ECO_TRIM_ENV) ECO_CLEAN_ITERATIONS=$(ECO_CLEAN_ITERATIONS) CLEAN_IN=$(ECO_TRIM_OUT)/eco_routed.odb CLEAN_OUT=$(ECO_TRIM_OUT)/eco_clean1.odb \
	    CLEAN_REPORT=$(ECO_TRIM_OUT)/eco_drc.rpt CLEAN_DRC=$(ECO_TRIM_OUT)/eco_clean1_drc.rpt \
	    CLEAN_ANTENNA=$(ECO_TRIM_OUT)/eco_clean1_antennas.log CLEAN_THREADS=$(NUM_CORES) ECO_FINISH_ROUNDS=0 \
	    eco/clean_pass.sh $(ECO_TRIM_OUT)/clean1_pins.txt $(ECO_TRIM_OUT)/clean1.log openroad -exit -no_splash -log $(ECO_TRIM_OUT)/clean1.log eco/clean.tcl && \
	  $(ECO_TRIM_ENV) CLEAN_IN=$(ECO_TRIM_OUT)/eco_clean1.odb CLEAN_OUT=$(ECO_TRIM_OUT)/eco_clean2.odb \
	    CLEAN_REPORT=$(ECO_TRIM_OUT)/eco_clean1_drc.rpt CLEAN_DRC=$(ECO_TRIM_OUT)/eco_clean2_drc.rpt \
	    CLEAN_ANTENNA=$(ECO_TRIM_OUT)/eco_clean2_antennas.log CLEAN_THREADS=$(NUM_CORES) CLEAN_DIODES=0 \
	    ECO_FINISH_ROUNDS=0 ECO_CLEAN_ITERATIONS=$(ECO_CLEAN2_ITERATIONS) CLEAN_FACE_MARKERS=0 \
	    eco/clean_pass.sh $(ECO_TRIM_OUT)/clean2_pins.txt $(ECO_TRIM_OUT)/clean2.log openroad -exit -no_splash -log $(ECO_TRIM_OUT)/clean2.log eco/clean.tcl && \
	  env EDIT_IN=$(ECO_TRIM_OUT)/eco_clean2.odb EDIT_OUT=$(ECO_TRIM_OUT)/eco_edit.odb EDIT_LOG=$(ECO_TRIM_OUT)/eco_edits.txt EDIT_STRICT=0 \
	    openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_TRIM_OUT)/eco_edit.log flow/face_edits.tcl && \
	  views=$(ECO_TRIM_OUT)/eco_edit.odb || exit 1; \
	else \
	  views=$(ECO_FIRST); \
	fi; \
	env PORT_IN=$$views PORT_OUT=$(ECO_TRIM_OUT)/eco_ports.odb PORT_DRC=$(ECO_TRIM_OUT)/eco_ports_drc.rpt \
	  openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_TRIM_OUT)/eco_ports.log flow/port_buffers.tcl || exit 1; \
	views=$(ECO_TRIM_OUT)/eco_ports.odb; \
	$(ECO_ENV) ECO_VIEWS_DB=$$views \
	  openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_OUT)/write_views.log eco/write_views.tcl

ECO_ENV = ECO_KIT=$(ECO_KIT) ECO_OUT=$(ECO_OUT) ECO_RULES_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane ECO_FLOW_DIR=$(CURDIR)/flow \
          ECO_SC_LIB_DIR=$(SC_LIB_DIR) ECO_SRAM_LIB=$(BUILD)/kit/$(SRAM)_TT_1p8V_25C.lib \
          ECO_INPUT_DB=$(FINAL_DB) ECO_INPUT_SDC=$(RESULTS)/6_final.sdc ECO_REPAIR_AFTER_HOLD=1

# The ECO repairs slew again after its hold repair (ECO_REPAIR_AFTER_HOLD;
# on R85's ECO 159 slew misses, 1 buffer). Extraction runs in a session
# of its own (see eco/extract.tcl). With
# ECO_CLEAN_PASSES = 1 (the default) the nets of the ECO router's report
# are routed again from fresh guides by the route_clean stage's script in
# two passes, the first with a round of antenna diodes and held to
# ECO_CLEAN_ITERATIONS router iterations, the second on the first one's
# report held to ECO_CLEAN2_ITERATIONS, then the route_edit stage's face
# passes (flow/face_edits.tcl, reporting a pin left rather than stopping),
# whose database is the stage's result (ECO_FIRST), which the eco_trim
# stage takes up. On R81's ECO, whose router left 3,058 violations, the
# first pass fell to 1,740 in 19 iterations of up to ten minutes each and
# was stopped (runs/eco_r81.rst); since the touched nets' guides are laid
# over an empty grid (eco/eco.tcl), the router leaves few.
ECO_CLEAN_PASSES     ?= 1
# Both passes are held to 16 router iterations. Reason: on R87's ECO the
# first pass, at 40, fell from 1,844 violations (iteration 0) to 55 by
# iteration 16, rose to 100 in iteration 17 (the router's later
# iterations rip up in stubborn and guide tiles), and after iteration 22
# stopped with DRT-0206 (checkConnectivity error) on two face nets at
# COEF0, net21610 and net21516, whose wires from their hold-cell drivers
# it had left unjoined (runs/eco_r87.rst); R86's second pass stopped so
# after its 29th. On R85's ECO the second pass stood between 57 and 81
# violations from its 14th iteration to its 64th (65 of the first pass's
# 67 markers lie on nets of the SRAMs' pins, where the face pass after
# the router lays the joins), and its finishing rounds (eco/finish.tcl)
# ended in a segmentation fault of the router in the second round
# (runs/eco_r85.rst).
ECO_CLEAN_ITERATIONS  ?= 16
# The round runs with its guards (eco/eco_round.tcl gives them and their
# reasons), and its router runs to its own end (20 iterations at most).
ECO_ROUTE_ITERATIONS ?= 19
ECO_CLEAN2_ITERATIONS ?= 16
eco-run:
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)
	$(ECO_ENV) openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_OUT)/extract.log eco/extract.tcl
	$(ECO_ENV) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_OUT)/eco.log eco/eco_round.tcl
	if [ "$(ECO_CLEAN_PASSES)" = 1 ]; then \
	  $(ECO_ENV) ECO_CLEAN_ITERATIONS=$(ECO_CLEAN_ITERATIONS) CLEAN_IN=$(ECO_OUT)/eco_routed.odb CLEAN_OUT=$(ECO_OUT)/eco_clean1.odb \
	    CLEAN_REPORT=$(ECO_OUT)/eco_drc.rpt CLEAN_DRC=$(ECO_OUT)/eco_clean1_drc.rpt \
	    CLEAN_ANTENNA=$(ECO_OUT)/eco_clean1_antennas.log CLEAN_THREADS=$(NUM_CORES) ECO_FINISH_ROUNDS=0 \
	    eco/clean_pass.sh $(ECO_OUT)/clean1_pins.txt $(ECO_OUT)/clean1.log openroad -exit -no_splash -log $(ECO_OUT)/clean1.log eco/clean.tcl && \
	  $(ECO_ENV) CLEAN_IN=$(ECO_OUT)/eco_clean1.odb CLEAN_OUT=$(ECO_OUT)/eco_clean2.odb \
	    CLEAN_REPORT=$(ECO_OUT)/eco_clean1_drc.rpt CLEAN_DRC=$(ECO_OUT)/eco_clean2_drc.rpt \
	    CLEAN_ANTENNA=$(ECO_OUT)/eco_clean2_antennas.log CLEAN_THREADS=$(NUM_CORES) CLEAN_DIODES=0 \
	    ECO_FINISH_ROUNDS=0 ECO_CLEAN_ITERATIONS=$(ECO_CLEAN2_ITERATIONS) CLEAN_FACE_MARKERS=0 \
	    eco/clean_pass.sh $(ECO_OUT)/clean2_pins.txt $(ECO_OUT)/clean2.log openroad -exit -no_splash -log $(ECO_OUT)/clean2.log eco/clean.tcl && \
	  env EDIT_IN=$(ECO_OUT)/eco_clean2.odb EDIT_OUT=$(ECO_OUT)/eco_edit.odb EDIT_LOG=$(ECO_OUT)/eco_edits.txt EDIT_STRICT=0 \
	    openroad -threads $(NUM_CORES) -exit -no_splash -log $(ECO_OUT)/eco_edit.log flow/face_edits.tcl && \
	  cp $(ECO_OUT)/eco_edit.odb $(ECO_FIRST) || exit 1; \
	else \
	  cp $(ECO_OUT)/eco_routed.odb $(ECO_FIRST); \
	fi

# GDS as the flow's final stage writes it: KLayout merges the DEF with
# the cells' and the SRAM's GDS, by the platform's layer map. The LEF
# paths in the technology file count from the DEF's folder.
eco-gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(ECO_OUT)/klayout.lyt --reference-dir $(ECO_OUT) \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(BUILD)/kit/$(SRAM).lef
	klayout -zz -rd design_name=shimoda_ade -rd in_def=$(ECO_OUT)/shimoda_ade_eco.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(ECO_GDS) -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/gds.log 2>&1

# Own checks of the ECO, each run before the verdict
eco-checks: eco-trim
	status=0; \
	openroad -python -no_splash -exit scripts/count_banned.py $(ECO_KIT)/banned_cells.txt $(ECO_OUT)/shimoda_ade_eco.v $(ECO_DB) || status=1; \
	openroad -python -no_splash -exit scripts/area_growth.py $(FINAL_DB) $(ECO_DB) || status=1; \
	exit $$status

# The frozen table's except list, written into the ECO configuration from
# the ECO's input and database; the file is committed with each ECO run.
.PHONY: frozen-except
frozen-except: eco-trim
	openroad -python -no_splash -exit scripts/frozen_except.py $(FINAL_DB) $(ECO_DB) signoff/shimoda_ade_eco.toml

eco-test: eco-trim
	tests/eco_update_negative.sh
	BUILD=$(BUILD) tests/eco_checks_negative.sh

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/shimoda_ade_eco

eco-signoff: eco-trim synth-rtl
	mkdir -p $(dir $(ECO_SIGNOFF_OUT))
	signoff run signoff/shimoda_ade_eco.toml -j $(NUM_CORES) -D results=$(RESULTS) -D kit=$(BUILD)/kit \
	  -D start=$(FINAL_DB) -D eco=$(ECO_OUT) -D update=$(ECO_KIT) --record --out $(ECO_SIGNOFF_OUT) \
	  > $(ECO_SIGNOFF_OUT).txt 2>&1; status=$$?; cat $(ECO_SIGNOFF_OUT).txt; exit $$status

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# The views are written from the ECO stage's database, or from any other
# final database named on the command line (HANDOFF_DB=...). The netlist
# and GDS lie beside it under the same name. Each tool run takes one
# thread, and HANDOFF_THREADS of them run at a time.
HANDOFF_DB      ?= $(ECO_DB)
HANDOFF_NETLIST ?= $(HANDOFF_DB:.odb=.v)
HANDOFF_GDS     ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_KIT     ?= $(BUILD)/kit
HANDOFF_RULES   ?= $(ECO_KIT)/rules.openrcx.sky130A
HANDOFF_THREADS ?= 3
export HANDOFF_DB HANDOFF_NETLIST HANDOFF_GDS HANDOFF_KIT HANDOFF_RULES HANDOFF_THREADS

HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_KIT) \
                 $(HANDOFF_RULES).max.calibre $(HANDOFF_RULES).nom.calibre $(HANDOFF_RULES).min.calibre \
                 $(CONSTRAINTS) handoff/run.sh handoff/extract.tcl handoff/timing_model.tcl \
                 handoff/abstract.tcl handoff/mode_sdc.tcl

.PHONY: handoff handoff-check
handoff:
	$(STAGE) handoff - $(BUILD)/handoff/work/shimoda_ade.sha256 -- $(HANDOFF_INPUTS) -- \
	  handoff/run.sh $(BUILD)/handoff/work/shimoda_ade.sha256

# Each view against the database that made it: the LEF's pins and feed
# points, and the Liberty views' port slacks against flat timing.
handoff-check: handoff
	handoff/check.sh

# ----------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------
.PHONY: ci ci-negative ci-flow check-floorplan scan-shift test test-cts test-handoff reports bands cut-report cut-report-test trial-route ir clock-report clean

ci:
	scripts/ci.sh

ci-negative: global-place
	CHECK_STAGE=global CHECK_DB=$(CI_DB) tests/check_floorplan_negative.sh
	PLACE_DB=$(CI_DB) tests/place_check_negative.sh

# The check judges rows and fixed cells in the halos, since no cell is
# legal yet. Early sign-off exits 0 on PARTIAL and 1 on FAIL. The verdict
# line and the FAIL lines are read as well, so that no other outcome passes.
ci-flow: global-place
	CHECK_STAGE=global CHECK_DB=$(CI_DB) openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl
	mkdir -p $(BUILD)/signoff
	signoff run signoff/shimoda_ade.toml -j $(NUM_CORES) -D kit=$(BUILD)/kit --early $(CI_DB) --out $(BUILD)/signoff/early \
	  > $(BUILD)/signoff/early.log 2>&1; status=$$?; cat $(BUILD)/signoff/early.log; exit $$status
	tail -1 $(BUILD)/signoff/early.log | grep -q '^SIGNOFF PARTIAL'
	! grep -q '^FAIL' $(BUILD)/signoff/early.log

check-floorplan: place
	openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl

# Chains are stitched at placement. The script takes the latest stage
# built on the present placement.
scan-shift: place
	scripts/scan_shift.sh

test: place
	tests/check_floorplan_negative.sh
	tests/place_check_negative.sh
	tests/ir_drop_negative.sh
	tests/scan_shift_negative.sh
	tests/dout_nets_negative.sh

test-cts: cts
	tests/clock_skew_negative.sh

test-handoff: handoff-check
	tests/handoff_negative.sh

reports: place
	openroad -threads $(NUM_CORES) -exit -no_splash scripts/report_placed_timing.tcl

bands: place
	openroad -threads 1 -exit -no_splash scripts/report_bands.tcl
	klayout -zz -r scripts/layout_picture.py -rd rects=$(BUILD)/reports/layout_rects.txt \
	  -rd image=$(BUILD)/reports/layout.png

# Nets across each band's cut lines by bus, against the crossing budgets
# (60% of each band's met3 tracks), which scripts/cut_report.sh reads from
# the placed database as the gate report does
CUT_DB ?= $(BUILD)/place/3_place.odb
cut-report: place
	scripts/cut_report.sh $(CUT_DB) $(BUILD)/reports

cut-report-test: place
	BUILD=$(BUILD) tests/cut_report_negative.sh

# Global routing of the placement alone, with the flow's layer settings
trial-route: place
	openroad -threads $(NUM_CORES) -exit -no_splash scripts/trial_global_route.tcl

# Static IR drop with the supply fed at the met5 strap ends only
ir: place
	openroad -threads 4 -exit -no_splash scripts/ir_drop.tcl

# The sign-off configuration's feed points (signoff/shimoda_ade.power.toml)
# are generated from the source files that the IR script writes for the
# placed database's grid: one point at each end of each met5 strap that
# reaches the core's west or east edge. The IR script writes its source
# files before it analyses, so its verdict does not stop the generation;
# a missing source file does.
.PHONY: power-sources
power-sources: place
	-$(MAKE) --no-print-directory BUILD=$(BUILD) IR_OUT=$(BUILD)/ir ir
	python3 scripts/power_sources.py signoff/shimoda_ade.power.toml \
	  VDD=$(BUILD)/ir/VDD.vsrc VSS=$(BUILD)/ir/VSS.vsrc

# One session for each corner, and both run before the verdict.
clock-report: cts
	status=0; \
	for corner in slow fast; do \
	  SKEW_CORNER=$$corner openroad -threads 4 -exit -no_splash scripts/report_clock_skew.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Rebuilds every stage to GDS, runs the sign-off command in full and the
# project's own scripts on the final database, then the kit-update ECO,
# its own checks and its sign-off. Utilization is judged on the placed
# database, where the specification defines it. A miss of any of them
# fails the target after all have run, so one run lists every open item.
FINAL_DB = $(BUILD)/final/6_final.odb

.PHONY: signoff
signoff: final synth-rtl
	status=0; \
	mkdir -p $(BUILD)/signoff; \
	signoff run signoff/shimoda_ade.toml -j $(NUM_CORES) -D results=$(RESULTS) -D kit=$(BUILD)/kit --record --out $(BUILD)/signoff/shimoda_ade \
	  > $(BUILD)/signoff/shimoda_ade.txt 2>&1 || status=1; \
	cat $(BUILD)/signoff/shimoda_ade.txt; \
	BUILD=$(BUILD) scripts/run_xprop.sh > $(BUILD)/signoff/xprop.txt || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) check-floorplan || status=1; \
	for target in check-floorplan bands ir clock-report reports scan-shift; do \
	  CHECK_STAGE=routed CHECK_DB=$(FINAL_DB) BAND_DB=$(FINAL_DB) IR_DB=$(FINAL_DB) SKEW_DB=$(FINAL_DB) \
	    PLACED_DB=$(FINAL_DB) SCAN_DB=$(FINAL_DB) $(MAKE) --no-print-directory BUILD=$(BUILD) $$target || status=1; \
	done; \
	for target in route-edit-test patch-proof cut-report cut-report-test eco-trim eco-checks patch-proof-eco eco-signoff handoff handoff-check; do \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) $$target || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth_rtl $(BUILD)/base $(BUILD)/floorplan $(BUILD)/global_place $(BUILD)/place $(BUILD)/cts \
	  $(BUILD)/global_route $(BUILD)/route $(BUILD)/route_repair $(BUILD)/route_clean $(BUILD)/final $(BUILD)/orfs $(BUILD)/kit $(BUILD)/constraints
