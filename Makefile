# =============================================================================
# Makefile    foraker_fec build stages
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
THREADS     ?= 4
LANES       ?= 2

BUILD  := build
STAMPS := $(BUILD)/stamps
SYNTH  := $(BUILD)/synth
PNR    := $(BUILD)/pnr

.DELETE_ON_ERROR:
.PHONY: all synth matrix floorplan pdn place timing_placed early bench FORCE

all: timing_placed

# =============================================================================
# Content stamps
# =============================================================================

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new file date.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# =============================================================================
# Base matrix package
# =============================================================================

$(eval $(call stamp,matrix,model/gen_matrix.py,))

rtl/fec_matrix_pkg.sv: $(STAMPS)/matrix.sha
	python3 model/gen_matrix.py

matrix: rtl/fec_matrix_pkg.sv

# =============================================================================
# Synthesis
# =============================================================================

RTL_FILES  = $(sort rtl/fec_matrix_pkg.sv $(wildcard rtl/*.sv) $(wildcard design.json))
ORFS_WORK  = $(CURDIR)/$(BUILD)/orfs
ORFS_OUT   = $(ORFS_WORK)/results/asap7/foraker_fec/lanes$(LANES)
ORFS_MAKE  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
             LANES=$(LANES) NUM_CORES=$(THREADS)

SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc flow/config.mk flow/synth.tcl

$(eval $(call stamp,synth_lanes$(LANES),$(SYNTH_INPUTS),LANES=$(LANES)))

$(ORFS_OUT)/1_2_yosys.v: $(STAMPS)/synth_lanes$(LANES).sha
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth

# Copied only when the content differs, so the stages after it keep still
$(SYNTH)/foraker_fec.v: $(ORFS_OUT)/1_2_yosys.v FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp -v $< $@

$(SYNTH)/foraker_fec_cells.txt: $(SYNTH)/foraker_fec.v flow/cell_report.tcl flow/common.tcl
	openroad -exit -no_init -threads $(THREADS) flow/cell_report.tcl \
	  > $(SYNTH)/cell_report.log 2>&1 || { tail -20 $(SYNTH)/cell_report.log; exit 1; }
	cat $@

synth: $(SYNTH)/foraker_fec_cells.txt

# =============================================================================
# Physical design
# =============================================================================

OPENROAD    = openroad -exit -no_init -threads $(THREADS)
CONSTRAINTS = $(wildcard constraints/*.sdc)
COMMON      = flow/common.tcl flow/rules.tcl $(CONSTRAINTS)

$(eval $(call stamp,floorplan,$(SYNTH)/foraker_fec.v flow/floorplan.tcl $(COMMON),))
$(eval $(call stamp,pdn,$(PNR)/2_floorplan.odb flow/pdn.tcl $(COMMON),))
$(eval $(call stamp,gpl,$(PNR)/2_pdn.odb flow/place.tcl $(COMMON),))
$(eval $(call stamp,scan,$(PNR)/3_gpl.odb flow/scan.tcl $(COMMON),))
$(eval $(call stamp,timing_placed,$(PNR)/3_scan.odb flow/timing_placed.tcl flow/trees.tcl $(COMMON),))

$(PNR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(PNR)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR)/logs/2_floorplan.log

$(PNR)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PNR)/logs/2_pdn.log

$(PNR)/3_gpl.odb: $(STAMPS)/gpl.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR)/logs/3_gpl.log

$(PNR)/3_scan.odb: $(STAMPS)/scan.sha
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(PNR)/logs/3_scan.log

$(PNR)/3_place.odb: $(STAMPS)/timing_placed.sha
	$(OPENROAD) flow/timing_placed.tcl 2>&1 | tee $(PNR)/logs/3_place.log

floorplan:     $(PNR)/2_floorplan.odb
pdn:           $(PNR)/2_pdn.odb
place:         $(PNR)/3_scan.odb
timing_placed: $(PNR)/3_place.odb

# =============================================================================
# Sign-off
# =============================================================================

early: $(PNR)/3_place.odb
	signoff run signoff/foraker_fec.toml --early $(PNR)/3_place.odb

bench:
	signoff run signoff/foraker_fec.toml --only lock,design,bench --out $(BUILD)/signoff_bench

# =============================================================================
# Clock tree, routing and finishing
# =============================================================================

BACKEND_THREADS ?= 8
OPENROAD_BE      = openroad -exit -no_init -threads $(BACKEND_THREADS)

$(eval $(call stamp,tree,$(PNR)/3_place.odb flow/cts.tcl flow/trees.tcl flow/stage_setup.tcl $(COMMON),))
$(eval $(call stamp,cts,$(PNR)/4_1_tree.odb flow/cts_repair.tcl flow/stage_setup.tcl $(COMMON),))
$(eval $(call stamp,route,$(PNR)/4_cts.odb flow/route.tcl flow/stage_setup.tcl $(COMMON),))
$(eval $(call stamp,eco,$(PNR)/5_route.odb flow/eco.tcl flow/eco_common.tcl flow/clock_slew_sizes.tcl flow/stage_setup.tcl $(COMMON),))
$(eval $(call stamp,eco_final,$(PNR)/6_eco.odb flow/eco_final.tcl flow/eco_common.tcl flow/stage_setup.tcl $(COMMON),))
$(eval $(call stamp,trunks,$(PNR)/6_eco_final.odb flow/trunk_nets.tcl flow/clock_trunks.tcl flow/trunk_route.py flow/trunks.tcl flow/eco_common.tcl flow/stage_setup.tcl $(COMMON),))
$(eval $(call stamp,finish,$(PNR)/6_trunks.odb flow/finish.tcl flow/stage_setup.tcl $(COMMON),))

$(PNR)/4_1_tree.odb: $(STAMPS)/tree.sha
	$(OPENROAD_BE) flow/cts.tcl 2>&1 | tee $(PNR)/logs/4_1_tree.log

$(PNR)/4_cts.odb: $(STAMPS)/cts.sha
	$(OPENROAD_BE) flow/cts_repair.tcl 2>&1 | tee $(PNR)/logs/4_cts.log

$(PNR)/5_route.odb: $(STAMPS)/route.sha
	$(OPENROAD_BE) flow/route.tcl 2>&1 | tee $(PNR)/logs/5_route.log

$(PNR)/6_eco.odb: $(STAMPS)/eco.sha
	$(OPENROAD_BE) flow/eco.tcl 2>&1 | tee $(PNR)/logs/6_eco.log

$(PNR)/6_eco_final.odb: $(STAMPS)/eco_final.sha
	$(OPENROAD_BE) flow/eco_final.tcl 2>&1 | tee $(PNR)/logs/6_eco_final.log

# Clock trunks rerouted by script on M5-M6 (flow/trunk_route.py), then the
# detailed router's spacing repair round them
$(PNR)/6_trunks.odb: $(STAMPS)/trunks.sha
	TRUNK_DB=$(PNR)/6_eco_final.odb TRUNK_NETS=$(PNR)/reports/6_trunk_nets.txt \
	  $(OPENROAD) flow/trunk_nets.tcl 2>&1 | tee $(PNR)/logs/6_trunk_nets.log
	openroad -python -exit flow/trunk_route.py $(PNR)/6_eco_final.odb $(PNR)/reports/6_trunk_nets.txt \
	  $(PNR)/6_trunks_raw.odb $(PNR)/reports/6_trunk_route.txt $(PNR)/reports/6_trunk_rip.txt $(BACKEND_THREADS) \
	  2>&1 | tee $(PNR)/logs/6_trunk_route.log
	$(OPENROAD_BE) flow/trunks.tcl 2>&1 | tee $(PNR)/logs/6_trunks.log

$(PNR)/final.odb: $(STAMPS)/finish.sha
	$(OPENROAD_BE) flow/finish.tcl 2>&1 | tee $(PNR)/logs/7_finish.log

# Placed layout picture and a trial global route with its congestion map
picture: $(PNR)/3_place.odb flow/picture.tcl
	xvfb-run -a $(OPENROAD) flow/picture.tcl 2>&1 | tee $(PNR)/logs/picture.log

# Routed layout picture
picture_routed: $(PNR)/final.odb flow/picture_routed.tcl
	xvfb-run -a $(OPENROAD) flow/picture_routed.tcl 2>&1 | tee $(PNR)/logs/picture_routed.log

cts:    $(PNR)/4_cts.odb
route:  $(PNR)/5_route.odb
eco:    $(PNR)/6_eco.odb
eco_final: $(PNR)/6_eco_final.odb
trunks: $(PNR)/6_trunks.odb
finish: $(PNR)/final.odb

.PHONY: cts route eco eco_final trunks finish views rule_report clock_report clock_nets grid_report signoff ci test check_floorplan model_test picture picture_routed

rule_report: $(PNR)/final.odb $(BUILD)/views/foraker_fec.lef
	$(OPENROAD) flow/rule_report.tcl

clock_report: $(PNR)/final.odb
	$(OPENROAD) flow/clock_report.tcl

# Arrival at each clock net's driver and sinks, with its routed layers
clock_nets: $(PNR)/final.odb
	$(OPENROAD) flow/clock_nets.tcl
	python3 flow/clock_nets.py

# Static drop estimate of the grid with the placed cells' power
grid_report: $(PNR)/3_place.odb flow/grid_report.tcl
	$(OPENROAD) flow/grid_report.tcl

# Hand-off views and their read-back
include flow/views.mk

# =============================================================================
# Checks
# =============================================================================

# The project's own checks, each also shown failing on its bad case
model_test:
	python3 model/test_model.py
	python3 model/fec_model.py --selftest
	! python3 model/gen_matrix.py --table tests/cases/matrix_dense_prefix.json
	! python3 flow/check_floorplan.py --placed tests/cases/floorplan_bad.def \
	    --floorplan tests/cases/floorplan_bad.def --chains tests/cases/scan_chains_bad.txt

check_floorplan: $(PNR)/3_place.odb
	python3 flow/check_floorplan.py

# Directed runs at both lane counts, outside the sign-off bench
include tb/bench.mk

# The project's test command: the function checks that CI runs on every landing
test: model_test bench_cases
	signoff run signoff/foraker_fec.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_test

# Continuous integration: function checks, then the flow through placement,
# the early sign-off run on the placed database and the floorplan check
ci: test $(PNR)/3_place.odb
	python3 flow/check_floorplan.py
	signoff run signoff/foraker_fec.toml --early $(PNR)/3_place.odb --out $(BUILD)/signoff_early
	$(MAKE) --no-print-directory scan_shift reset_sim vt_share check_cases

# Every stage to GDS, the project's own checks, then the full sign-off run.
# Every check runs even after one fails, and the target fails if any did.
signoff: $(PNR)/final.odb $(BUILD)/views/foraker_fec.lef $(BUILD)/checks/final.v
	@status=0; \
	$(OPENROAD) flow/rule_report.tcl || status=1; \
	$(OPENROAD) flow/clock_report.tcl || status=1; \
	python3 flow/check_floorplan.py || status=1; \
	python3 flow/scan_shift.py $(BUILD)/checks/final.v --threads $(THREADS) || status=1; \
	python3 flow/reset_sim.py $(SYNTH)/foraker_fec.v || status=1; \
	openroad -python -no_splash -exit flow/vt_share.py $(PNR)/final.odb || status=1; \
	$(MAKE) --no-print-directory views views_cases || status=1; \
	signoff run signoff/foraker_fec.toml --record --out $(BUILD)/signoff/foraker_fec || status=1; \
	exit $$status

# =============================================================================
# Scan shift, reset simulation and Vt share
# =============================================================================

CHECKS       := $(BUILD)/checks
SCAN_NETLIST ?= $(CHECKS)/3_place.v

.PHONY: scan_shift reset_sim vt_share check_cases

$(CHECKS)/%.v: $(PNR)/%.odb
	@mkdir -p $(@D)
	$(OPENROAD) <(printf 'read_db %s\nwrite_verilog %s\n' $< $@) > $(CHECKS)/$*_netlist.log 2>&1

# Use SCAN_NETLIST=$(CHECKS)/final.v once the design is finished
scan_shift: $(SCAN_NETLIST)
	python3 flow/scan_shift.py $(SCAN_NETLIST) --threads $(THREADS)

reset_sim: $(SYNTH)/foraker_fec.v
	python3 flow/reset_sim.py $(SYNTH)/foraker_fec.v

vt_share: $(PNR)/3_place.odb
	openroad -python -no_splash -exit flow/vt_share.py $(PNR)/3_place.odb

# Each bad case must change its input and fail its check
check_cases: $(CHECKS)/3_place.v $(SYNTH)/foraker_fec.v
	@mkdir -p $(CHECKS)/cases
	sed -f tests/cases/scan_link_broken.sed $(CHECKS)/3_place.v > $(CHECKS)/cases/scan_link_broken.v
	! cmp -s $(CHECKS)/3_place.v $(CHECKS)/cases/scan_link_broken.v
	! python3 flow/scan_shift.py $(CHECKS)/cases/scan_link_broken.v --threads $(THREADS)
	sed -f tests/cases/reset_ready_unknown.sed $(SYNTH)/foraker_fec.v > $(CHECKS)/cases/reset_ready_unknown.v
	! cmp -s $(SYNTH)/foraker_fec.v $(CHECKS)/cases/reset_ready_unknown.v
	! python3 flow/reset_sim.py $(CHECKS)/cases/reset_ready_unknown.v
	! python3 flow/vt_share.py tests/cases/vt_share_slvt_heavy.v
	! env RULE_REPORT_DB=tests/cases/rule_report_bad.def RULE_REPORT_LEF=tests/cases/rule_report_bad.lef \
	    $(OPENROAD) flow/rule_report.tcl
