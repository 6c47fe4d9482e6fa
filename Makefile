SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

BUILD ?= build/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON ?= python3
export NUM_CORES

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LIB := build/lib/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and SDF*, ICG* and the slow fractional sizes stay
# out of synthesis as in the platform. The platform overwrites this list, so
# it is passed on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
# The stages read the flow's SDC, which shares the interface budgets with the
# modes; the mode SDCs reach only the timing reports
FLOW_SDC := flow/dxu_flow.sdc constraints/dxu_interfaces.sdc
FLOW_TCL := flow/platform.tcl flow/settings.tcl flow/checks.tcl

ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS := env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  SRAM_LIB=$(abspath $(SRAM_LIB)) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  VERILOG_FILES="$(abspath $(RTL))"
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dxu/base

OPENROAD_RUN = $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit
STAGE = mkdir -p $(BUILD)/logs $(BUILD)/reports && $(RUN_ENV) $(OPENROAD_RUN)
RUN_ENV = DONT_USE_CELLS="$(DONT_USE_CELLS)" DXU_ROOT=$(CURDIR) DXU_BUILD=$(abspath $(BUILD)) SRAM_LIB=$(abspath $(SRAM_LIB))

.PHONY: all synth floorplan pdn global_place place timing check_floorplan ci-flow clean-flow FORCE
.PHONY: cts global_route route eco final signoff
all: place timing

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings change, never
# for a newer date alone: each stamp is rewritten only when its hash changes.
define stamp
$(BUILD)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,lib,scripts/strip_macro_power.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib))
$(eval $(call stamp,synth,$(RTL) flow/config.mk $(SRAM_LIB),$(DONT_USE_CELLS)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(FLOW_SDC) $(FLOW_TCL) flow/scan.tcl flow/floorplan.tcl $(SRAM_LIB)))
$(eval $(call stamp,pdn,$(BUILD)/2_floorplan.odb $(FLOW_TCL) flow/pdn.tcl))
$(eval $(call stamp,global_place,$(BUILD)/3_pdn.odb $(FLOW_SDC) $(FLOW_TCL) flow/scan.tcl flow/global_place.tcl))
$(eval $(call stamp,place,$(BUILD)/4_1_global_place.odb $(FLOW_SDC) $(FLOW_TCL) flow/place.tcl))
$(eval $(call stamp,timing,$(BUILD)/4_place.odb $(SDC) $(FLOW_TCL) flow/report_timing.tcl))
POST_PLACE_TCL := $(FLOW_TCL) flow/corners.tcl
$(eval $(call stamp,cts,$(BUILD)/4_place.odb $(FLOW_SDC) $(POST_PLACE_TCL) flow/scan.tcl flow/cts.tcl $(SRAM_LIB)))
$(eval $(call stamp,global_route,$(BUILD)/5_cts.odb $(FLOW_SDC) $(POST_PLACE_TCL) flow/global_route.tcl $(SRAM_LIB)))
$(eval $(call stamp,route,$(BUILD)/5_grt.odb $(FLOW_SDC) $(POST_PLACE_TCL) flow/route.tcl $(SRAM_LIB)))
$(eval $(call stamp,eco,$(BUILD)/6_route.odb $(FLOW_SDC) $(POST_PLACE_TCL) flow/extract.tcl flow/eco.tcl $(SRAM_LIB)))
$(eval $(call stamp,final,$(BUILD)/6_eco.odb $(POST_PLACE_TCL) flow/final.tcl))
$(eval $(call stamp,final_timing,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC) $(POST_PLACE_TCL) flow/final.tcl $(SRAM_LIB)))

# SRAM TIMING VIEW
$(SRAM_LIB): $(BUILD)/lib.hash
	@mkdir -p $(@D)
	$(PYTHON) scripts/strip_macro_power.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $@

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/logs
	$(ORFS) clean_synth
	TMPDIR=/tmp $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tail -n 40 > $(BUILD)/logs/1_synth.tail
	cp $(ORFS_WORK)/reports/asap7/dxu/base/synth_stat.txt $(BUILD)/1_synth.stat
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# POWER GRID
pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/pdn.hash
	$(STAGE) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

# PLACEMENT
global_place: $(BUILD)/4_1_global_place.odb
$(BUILD)/4_1_global_place.odb: $(BUILD)/global_place.hash
	$(STAGE) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/4_1_global_place.log

place: $(BUILD)/4_place.odb
$(BUILD)/4_place.odb: $(BUILD)/place.hash
	$(STAGE) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log

MODES := func mbist shift
timing: $(foreach mode,$(MODES),$(BUILD)/reports/timing_$(mode).rpt)
$(BUILD)/reports/timing_%.rpt: $(BUILD)/timing.hash
	mkdir -p $(@D) && DXU_MODE=$* $(RUN_ENV) $(OPENROAD_RUN) flow/report_timing.tcl 2>&1 | tee $(BUILD)/logs/5_timing_$*.log

# CLOCK TREE
cts: $(BUILD)/5_cts.odb
$(BUILD)/5_cts.odb: $(BUILD)/cts.hash
	$(STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log

# ROUTING
global_route: $(BUILD)/5_grt.odb
$(BUILD)/5_grt.odb: $(BUILD)/global_route.hash
	$(STAGE) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_grt.log

route: $(BUILD)/6_route.odb
$(BUILD)/6_route.odb: $(BUILD)/route.hash
	$(STAGE) flow/route.tcl 2>&1 | tee $(BUILD)/logs/6_route.log

# ECO
# Repair on the extracted routed database, then incremental routing
eco: $(BUILD)/6_eco.odb
$(BUILD)/6_eco.odb: $(BUILD)/eco.hash
	mkdir -p $(BUILD)/eco $(BUILD)/logs $(BUILD)/reports
	EXTRACT_DB=$(abspath $(BUILD))/6_route.odb EXTRACT_SPEF=$(abspath $(BUILD))/eco/6_route.spef \
	  $(RUN_ENV) $(OPENROAD_RUN) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/6_eco_extract.log
	# Status 3: the router stopped on DRT-1231 and listed the net in
	# eco/reroute_nets.txt; the ECO starts again in a new session, at most four
	rm -f $(BUILD)/eco/reroute_nets.txt
	: > $(BUILD)/logs/6_eco.log
	for session in 1 2 3 4; do \
	  status=0; \
	  $(STAGE) flow/eco.tcl 2>&1 | tee -a $(BUILD)/logs/6_eco.log || status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; \
	exit $$status

# FINAL VIEWS
# Database, DEF, netlist, parasitics and GDS, then each mode timed at each
# corner in a session of its own
final: $(BUILD)/6_final.gds $(foreach mode,$(MODES),$(BUILD)/reports/final_timing_$(mode).rpt)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.spef $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(BUILD)/final.hash
	$(STAGE) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log
$(BUILD)/reports/final_timing_%.rpt: $(BUILD)/final_timing.hash
	mkdir -p $(BUILD)/reports
	for corner in $(CORNERS); do \
	  DXU_MODE=$* DXU_CORNER=$$corner $(RUN_ENV) $(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final_timing_$*_$$corner.log; \
	done
	cat $(foreach corner,$(CORNERS),$(BUILD)/reports/final_timing_$*_$(corner).rpt) > $@

# HAND-OFF VIEWS
# GDS, LEF, Liberty at both corners, netlist, parasitics and the three modes'
# constraints, in build/flow/views
VIEWS := $(BUILD)/views
CORNERS := slow fast
.PHONY: views
views: $(foreach corner,$(CORNERS),$(VIEWS)/dxu_$(corner).lib) $(foreach mode,$(MODES),$(VIEWS)/dxu_$(mode).sdc)
	cp $(BUILD)/6_final.gds $(VIEWS)/dxu.gds
	cp $(BUILD)/6_final.v $(VIEWS)/dxu.v
	cp $(BUILD)/6_final.spef $(VIEWS)/dxu.spef
$(VIEWS)/dxu_%.lib: $(BUILD)/final_timing.hash flow/views.tcl
	mkdir -p $(@D) && DXU_CORNER=$* $(RUN_ENV) $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_$*.log
$(VIEWS)/dxu_%.sdc: $(BUILD)/final_timing.hash flow/views.tcl
	mkdir -p $(@D) && DXU_MODE=$* $(RUN_ENV) $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_$*.log

# CHECKS
check_floorplan: $(BUILD)/4_1_global_place.odb
	mkdir -p $(BUILD)/logs && CHECK_DB=$< $(RUN_ENV) $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# The sign-off configuration carries the bump list that the grid was built for
bumps-check: $(BUILD)/3_pdn.odb
	@grep '^sources\.' $(BUILD)/dxu_bumps.toml > $(BUILD)/bumps.built
	@grep '^sources\.' signoff/dxu.toml > $(BUILD)/bumps.configured
	@diff $(BUILD)/bumps.built $(BUILD)/bumps.configured || { echo "signoff/dxu.toml [power] sources differ from the grid's bumps"; exit 1; }

# The flow's own checks, each shown to stop on a planted fault
FAULT_DIR := $(BUILD)/faults
flow-faults: $(BUILD)/4_1_global_place.odb
	mkdir -p $(FAULT_DIR)
	CHECK_DB=$< FAULT_DIR=$(abspath $(FAULT_DIR)) $(RUN_ENV) $(OPENROAD_RUN) tests/cases/flow_faults.tcl > $(FAULT_DIR)/flow_faults.log 2>&1 || { grep -E 'CAUGHT|MISSED' $(FAULT_DIR)/flow_faults.log; exit 1; }
	grep -E 'CAUGHT|planted' $(FAULT_DIR)/flow_faults.log
	CHECK_DB=$< BAD_DB=$(FAULT_DIR)/bad_floorplan.odb $(RUN_ENV) $(OPENROAD_RUN) tests/cases/bad_floorplan.tcl > $(FAULT_DIR)/bad_floorplan.log 2>&1
	if CHECK_DB=$(FAULT_DIR)/bad_floorplan.odb $(RUN_ENV) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FAULT_DIR)/check_bad.log 2>&1; then \
	  echo "check_floorplan passed a database with planted faults"; exit 1; fi
	grep -c '^FAIL' $(FAULT_DIR)/check_bad.log | sed 's/^/floorplan check stopped the faulty database with /; s/$$/ faults/'

# The flow through global placement, as CI runs it
ci-flow: global_place check_floorplan bumps-check flow-faults

# LAYOUT PICTURE
# runs/routed.png is made by this target from the final DEF
picture: $(BUILD)/6_final.def
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $< runs/routed.png > $(BUILD)/logs/picture.log 2>&1

# VERIFICATION
SIGNOFF_CORES ?= 6
CI_OUT := build/ci

.PHONY: bench model-check unit early ci bumps-check picture flow-faults
bench:
	signoff run signoff/dxu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function

model-check:
	mkdir -p $(CI_OUT)/model
	verilator --binary --timing -j 4 --top-module model_selftest -Mdir $(CI_OUT)/model/obj \
	  model/dxu_ref_pkg.sv tests/model_selftest.sv > $(CI_OUT)/model/build.log 2>&1
	$(CI_OUT)/model/obj/Vmodel_selftest > $(CI_OUT)/model/vectors.log
	$(PYTHON) tests/model_check.py $(CI_OUT)/model/vectors.log

unit:
	tests/unit/run.sh

early: $(BUILD)/4_1_global_place.odb
	signoff run signoff/dxu.toml --early $< -j $(SIGNOFF_CORES) --out $(CI_OUT)/early

# The README's test command: each step stops the run when it fails
ci: model-check unit xcheck bench ci-flow early
	@echo "6 passed, 0 failed"

# PROJECT CHECKS
# Targets that the sign-off command does not measure. They read the final
# views unless told otherwise (make scan-sim SCAN_NETLIST=...) and build
# none, so a missing view fails the check instead of starting the flow.
CHECK_OUT := build/checks
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.rpt
SLVT_DESIGN ?= $(BUILD)/6_final.odb

.PHONY: scan-sim xcheck slvt clock-skew clock-skew-fault ir-maps
scan-sim:
	scripts/scan_shift_sim $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_OUT)/scan_shift_sim

xcheck:
	scripts/xcheck_icarus $(CHECK_OUT)/xcheck

slvt:
	$(PYTHON) scripts/slvt_share $(SLVT_DESIGN)

# SRAM clock pins against the registers' mean latency at both corners. An
# empty CLOCK_SPEF times on placement estimates, for a database that has no
# parasitics yet (CLOCK_DB=$(BUILD)/5_cts.odb CLOCK_SPEF=).
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_SPEF ?= $(BUILD)/6_final.spef
CLOCK_OUT := $(CHECK_OUT)/clock_skew
CLOCK_RUN = $(RUN_ENV) $(OPENROAD) -threads 4 -no_init -no_splash -exit
clock-skew:
	mkdir -p $(CLOCK_OUT)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(abspath $(CLOCK_OUT))/clock_skew.rpt \
	  $(CLOCK_RUN) scripts/clock_skew.tcl 2>&1 | tee $(CLOCK_OUT)/clock_skew.log

# The same check on a copy of CLOCK_DB with bank A0 two buffers late
clock-skew-fault:
	mkdir -p $(CLOCK_OUT)
	CLOCK_DB=$(CLOCK_DB) BAD_DB=$(CLOCK_OUT)/bad.odb $(CLOCK_RUN) tests/cases/late_sram_clock.tcl > $(CLOCK_OUT)/late_sram_clock.log 2>&1
	if CLOCK_DB=$(CLOCK_OUT)/bad.odb CLOCK_SPEF= CLOCK_REPORT=$(abspath $(CLOCK_OUT))/bad.rpt \
	  $(CLOCK_RUN) scripts/clock_skew.tcl > $(CLOCK_OUT)/bad.log 2>&1; then \
	  echo "clock-skew passed a database with bank A0 clocked late"; exit 1; fi
	grep '^FAIL .*u_bank_a0' $(CLOCK_OUT)/bad.log

# IR MAPS
# One map per supply net from the voltage files of the sign-off ir check, at
# the typical supply that it analyses. IR_DEF must come from the database that
# the check read.
IR_DIR ?= build/signoff/dxu/ir
IR_DEF ?= $(BUILD)/6_final.def
IR_SUPPLY ?= 0.7
IR_OUT := $(CHECK_OUT)/ir
IR_MAP = $${PYTHON_EXE:-python3} scripts/ir_map.py
ir-maps:
	mkdir -p $(IR_OUT)
	$(IR_MAP) $(IR_DIR)/VDD.voltage.csv VDD $(IR_SUPPLY) $(IR_DEF) signoff/dxu.toml $(IR_OUT)/VDD.png
	$(IR_MAP) $(IR_DIR)/VSS.voltage.csv VSS $(IR_SUPPLY) $(IR_DEF) signoff/dxu.toml $(IR_OUT)/VSS.png

# SIGN-OFF
# The flow to GDS from a clean checkout, then every check of the sign-off
# configuration
# The project's own checks then run on the final views and the sign-off
# figures, whatever the verdict, and the target fails if either failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
PROJECT_CHECKS := scan-sim xcheck slvt clock-skew ir-maps
SIGNOFF_FLAGS ?=
signoff: final views bumps-check
	status=0; signoff run signoff/dxu.toml -j $(NUM_CORES) --out build/signoff/dxu $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)
