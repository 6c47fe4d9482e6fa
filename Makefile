SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD-flow-scripts flow folder)
endif

BUILD ?= build/flow
NUM_CORES ?= 8

# ECO ON THE RELEASE
# ECO=NAME points every target at an ECO of the release: eco/NAME.patch
# applied to a copy of the RTL, model and bench in build/NAME/src, its
# synthesis, and the ECO's database and views in build/NAME/flow, made from
# the release's final database in build/flow and signed off by
# signoff/dxu_NAME.toml. Release 1.1 was made so from release 1.0. An ECO
# with a base (ECO_BASE_NAME) starts from that ECO's final database instead,
# and its sources take the base's patches first.
RELEASE_BUILD := build/flow
ECO ?=
SOURCE_DIR := .
ECO_BASE_eco3 := eco2
ifneq ($(ECO),)
ECO_BASE := $(ECO_BASE_$(ECO))
ECO_PATCHES := $(foreach eco,$(ECO_BASE_$(ECO_BASE)) $(ECO_BASE) $(ECO),eco/$(eco).patch)
ifneq ($(ECO_BASE),)
override RELEASE_BUILD := build/$(ECO_BASE)/flow
endif
ECO_SRC := build/$(ECO)/src
override BUILD := build/$(ECO)/flow
override SOURCE_DIR := $(ECO_SRC)
override CHECK_OUT := build/$(ECO)/checks
override SCAN_CHAINS := build/flow/reports/scan_chains.rpt
override IR_DIR := build/signoff/dxu_$(ECO)/ir
override IR_CONFIG := signoff/dxu_$(ECO).toml
override SIGNOFF_CONFIG := signoff/dxu_$(ECO).toml
override HANDOFF := build/$(ECO)/handoff
override VIRUS_OUT := build/$(ECO)/virus
override POWER_TABLE := build/signoff/dxu_$(ECO)/power/instances.tsv
override VIRUS_SPEF := build/signoff/dxu_$(ECO)/parasitics/TT.spef
endif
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
FROZEN_SOURCES := $(RTL) $(sort $(wildcard model/*.sv tb/*.sv tb/*.vlt))
ifneq ($(ECO),)
RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
endif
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
$(eval $(call stamp,global_place,$(BUILD)/3_pdn.odb $(FLOW_SDC) $(FLOW_TCL) flow/scan.tcl flow/spares.tcl flow/global_place.tcl))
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
ifneq ($(ECO),)
# The patch's change, made by flow/NAME.tcl on the release's final database.
# Release 1.1's ECO copied the changed registers' fan-in cones from the
# patched RTL's synthesis (flow/eco_patch_nets.tcl, scripts/eco_cones.py,
# flow/eco_patch.tcl), which this build no longer runs.
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# A change written by hand: eco2 in metal only on the release's spare cells,
# eco3 with new cells legalized among the locked release cells.
ifneq ($(wildcard flow/$(ECO).tcl),)
# The edit, then the touched nets routed in a scratch session in which every
# other net holds its wires, then their wiring spliced into the database and
# compared with the scratch session's. The touched nets keep to M2 to M6, so
# that the masks from M7 up are reused: held, the flag's long net to the read
# term took M7 in the first trial.
ECO_SIGNAL_LAYERS := M2-M6
ECO_CLOCK_LAYERS := M5-M6
# Held neighbours that the router may move too, found round by round. In the
# scratch session the router keeps new wires clear of held special wiring by
# spacing but not by corner-to-corner spacing or end-of-line keep-out, which
# sign-off's routing check, the router's own check on the whole database,
# then finds. flow/eco_splice.tcl runs that check and names each held signal
# net that a marker puts beside a spliced net, markers that the release's
# database has too (flow/eco_release_drc.tcl) left alone; those are released
# too, and the change is routed again from the edited database, until the
# check is clean or ECO_ROUNDS rounds have run. ECO_RELEASED_NETS seeds the
# first round and is empty: every released net is one that the check named.
ECO_RELEASED_NETS :=
ECO_ROUNDS := 8
# Where the scratch session's router leaves markers against held nets, as
# eco3's new cells do under held M2 wires, those nets lose their wires and
# are routed with the change, and the round starts again. Released with
# their wires kept, the router left the same shorts in eco3's trial. Its router stops after ten passes there, since it
# cannot clear such a marker, which took it past 30 passes in eco3's trial.
ECO_SCRATCH_ITERATIONS_eco3 := --end-iter 10
# eco3 repairs hold in the shift mode on the release's extracted wires
ECO_INPUTS_eco3 := constraints/dxu_shift.sdc constraints/dxu_interfaces.sdc $(RELEASE_BUILD)/6_final.spef $(RELEASE_BUILD)/spares_used.txt
$(eval $(call stamp,eco_spares,$(RELEASE_BUILD)/6_final.odb $(ECO_INPUTS_$(ECO)) $(FLOW_SDC) $(POST_PLACE_TCL) flow/spares.tcl flow/$(ECO).tcl flow/eco_wires.tcl flow/eco_release_drc.tcl flow/eco_splice.tcl scripts/eco_held_route.py scripts/eco_splice_nets.py scripts/eco_scratch_neighbours.py $(SRAM_LIB),$(ECO) $(ECO_SCRATCH_ITERATIONS_$(ECO)) $(ECO_SIGNAL_LAYERS) $(ECO_CLOCK_LAYERS) $(ECO_RELEASED_NETS) $(ECO_ROUNDS)))
$(BUILD)/6_eco.odb: $(BUILD)/eco_spares.hash
	mkdir -p $(BUILD)/logs $(BUILD)/reports $(BUILD)/eco
	md5sum $(RELEASE_BUILD)/6_final.odb | tee $(BUILD)/reports/release_odb.md5
	ECO_START_DB=$(abspath $(RELEASE_BUILD))/6_final.odb ECO_START_SPEF=$(abspath $(RELEASE_BUILD))/6_final.spef \
	  $(RUN_ENV) $(OPENROAD_RUN) flow/$(ECO).tcl 2>&1 | tee $(BUILD)/logs/6_eco_spares.log
	ECO_START_DB=$(abspath $(RELEASE_BUILD))/6_final.odb $(RUN_ENV) $(OPENROAD_RUN) flow/eco_release_drc.tcl 2>&1 | tee $(BUILD)/logs/6_eco_release_drc.log
	: > $(BUILD)/logs/6_eco_held_route.log
	: > $(BUILD)/logs/6_eco_splice.log
	: > $(BUILD)/reports/eco_rounds.txt
	released="$(ECO_RELEASED_NETS)"; rerouted=""; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "round $$round released $$(echo $$released | wc -w): $$released; rerouted $$(echo $$rerouted | wc -w): $$rerouted" | tee -a $(BUILD)/reports/eco_rounds.txt; \
	  status=0; $(OPENROAD_RUN) -python scripts/eco_held_route.py --threads $(NUM_CORES) $(ECO_SCRATCH_ITERATIONS_$(ECO)) \
	    --signal-layers $(ECO_SIGNAL_LAYERS) --clock-layers $(ECO_CLOCK_LAYERS) --def $(BUILD)/eco/6_eco_edit.def --nets $(BUILD)/eco/routed_nets.txt \
	    --release $$released --reroute $$rerouted --out $(BUILD)/eco/routed.def --drc $(BUILD)/reports/eco_drc.rpt --lef $(ECO_TECH_LEF) $(ECO_LEFS) \
	    2>&1 | tee -a $(BUILD)/logs/6_eco_held_route.log || status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    test -s $(BUILD)/reports/eco_drc.rpt || exit 1; \
	    cp $(BUILD)/reports/eco_drc.rpt $(BUILD)/reports/eco_scratch_drc_$$round.rpt; \
	    $(PYTHON) scripts/eco_scratch_neighbours.py $(BUILD)/reports/eco_drc.rpt $(BUILD)/eco/routed.def \
	      $(BUILD)/eco/routed_nets.txt $(BUILD)/eco/scratch_neighbours.txt $$released $$rerouted || exit 1; \
	    echo "round $$round scratch session names: $$(tr '\t\n' ': ' < $(BUILD)/eco/scratch_neighbours.txt)" | tee -a $(BUILD)/reports/eco_rounds.txt; \
	    test -s $(BUILD)/eco/scratch_neighbours.txt || { echo "the scratch session's markers name no held net"; exit 1; }; \
	    rerouted="$$rerouted $$(cut -f1 $(BUILD)/eco/scratch_neighbours.txt | tr '\n' ' ')"; \
	    continue; \
	  fi; \
	  { cat $(BUILD)/eco/routed_nets.txt; for net in $$released $$rerouted; do echo $$net; done; } > $(BUILD)/eco/spliced_nets.txt; \
	  $(PYTHON) scripts/eco_splice_nets.py extract $(BUILD)/eco/routed.def $(BUILD)/eco/6_eco_edit.def $(BUILD)/eco/spliced_nets.txt $(BUILD)/eco/routed_nets.def; \
	  rm -f $(BUILD)/eco/neighbours.txt $(BUILD)/6_eco.odb; \
	  status=0; $(RUN_ENV) $(OPENROAD_RUN) flow/eco_splice.tcl 2>&1 | tee -a $(BUILD)/logs/6_eco_splice.log || status=$$?; \
	  cp $(BUILD)/reports/eco_splice_drc.rpt $(BUILD)/reports/eco_splice_drc_$$round.rpt 2>/dev/null || true; \
	  if [ $$status -eq 0 ]; then echo "round $$round clean" | tee -a $(BUILD)/reports/eco_rounds.txt; break; fi; \
	  [ $$status -eq 3 ] && [ -s $(BUILD)/eco/neighbours.txt ] || exit 1; \
	  echo "round $$round names: $$(cat $(BUILD)/eco/neighbours.txt | tr '\n' ' ')" | tee -a $(BUILD)/reports/eco_rounds.txt; \
	  released="$$released $$(tr '\n' ' ' < $(BUILD)/eco/neighbours.txt)"; \
	done; \
	test -f $(BUILD)/6_eco.odb || { echo "the router's check still names held neighbours after $(ECO_ROUNDS) rounds"; exit 1; }
	$(PYTHON) scripts/eco_splice_nets.py compare $(BUILD)/eco/routed_nets.def $(BUILD)/eco/6_eco_spliced.def $(BUILD)/eco/spliced_nets.txt
else
$(error flow/$(ECO).tcl, the script of ECO $(ECO), is missing)
endif
else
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
endif

# PATCHED SOURCES
# The ECO's patch applied to a copy of the RTL, model and bench
.PHONY: eco-src eco-build
$(eval $(call stamp,eco_src,$(ECO_PATCHES) $(FROZEN_SOURCES)))
eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(BUILD)/eco_src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@

# The ECO's database and views, after the release's: make eco-build ECO=NAME
eco-build: eco-src
	$(MAKE) --no-print-directory ECO= final
	$(MAKE) --no-print-directory ECO=$(ECO) synth final views

# The ECO's bench on its patched copy, as make bench runs the release's: make eco-bench ECO=NAME
.PHONY: eco-bench
eco-bench: eco-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/$(ECO)_function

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
# GDS, LEF, a late and an early Liberty view of func and shift at both
# corners, netlist, parasitics and the three modes' constraints, in
# build/flow/views
VIEWS := $(BUILD)/views
CORNERS := slow fast
VIEW_MODES := func shift
LIBERTY_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CORNERS),dxu_$(mode)_$(corner)_late.lib dxu_$(mode)_$(corner)_early.lib))
.PHONY: views
views: $(addprefix $(VIEWS)/,$(LIBERTY_VIEWS)) $(foreach mode,$(MODES),$(VIEWS)/dxu_$(mode).sdc)
	cp $(BUILD)/6_final.gds $(VIEWS)/dxu.gds
	cp $(BUILD)/6_final.v $(VIEWS)/dxu.v
	cp $(BUILD)/6_final.spef $(VIEWS)/dxu.spef
# One session for each mode and corner writes both its views, and func at
# slow the abstract too
$(VIEWS)/dxu_%_late.lib $(VIEWS)/dxu_%_early.lib: $(BUILD)/final_timing.hash flow/views.tcl flow/view_arcs.tcl
	mkdir -p $(@D) && DXU_MODE=$(firstword $(subst _, ,$*)) DXU_CORNER=$(lastword $(subst _, ,$*)) \
	  $(RUN_ENV) $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_$*.log
$(VIEWS)/dxu_%.sdc: $(BUILD)/final_timing.hash flow/views.tcl
	mkdir -p $(@D) && DXU_MODE=$* $(RUN_ENV) $(OPENROAD_RUN) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_$*.log

# CHECKS
check_floorplan: $(BUILD)/4_1_global_place.odb
	mkdir -p $(BUILD)/logs && CHECK_DB=$< $(RUN_ENV) $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log

# The same check on the final database, where the utilization is reported only.
# SPARES_USED names an ECO's list of the spares that it used, which are judged
# as used, and left empty it is unset for the check.
FLOORPLAN_DB ?= $(BUILD)/6_final.odb
ifneq ($(wildcard flow/$(ECO).tcl),)
SPARES_USED ?= $(BUILD)/spares_used.txt
else
SPARES_USED ?=
endif
SPARES_ENV = $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED),env -u SPARES_USED)
.PHONY: floorplan-final floorplan-final-fault floorplan-final-used-fault
floorplan-final:
	mkdir -p $(CHECK_OUT)/floorplan
	CHECK_DB=$(FLOORPLAN_DB) CHECK_ROUTED=1 $(SPARES_ENV) $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(CHECK_OUT)/floorplan/check.log 2>&1 || { grep '^FAIL' $(CHECK_OUT)/floorplan/check.log; tail -n 2 $(CHECK_OUT)/floorplan/check.log; exit 1; }
	grep -E '^(Utilization|Scan chains|Spare cells|FLOORPLAN)' $(CHECK_OUT)/floorplan/check.log

# ... and on a copy of it with one signal net on M8
floorplan-final-fault:
	mkdir -p $(CHECK_OUT)/floorplan
	CHECK_DB=$(FLOORPLAN_DB) BAD_DB=$(CHECK_OUT)/floorplan/bad.odb $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	  tests/cases/signal_on_m8.tcl > $(CHECK_OUT)/floorplan/plant.log 2>&1
	if CHECK_DB=$(CHECK_OUT)/floorplan/bad.odb CHECK_ROUTED=1 $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(CHECK_OUT)/floorplan/bad.log 2>&1; then \
	  echo "the floorplan check passed a final database with cmp_valid on M8"; exit 1; fi
	grep '^FAIL net cmp_valid' $(CHECK_OUT)/floorplan/bad.log

# ... and on a copy with one spare group used, which passes with the full list
# and fails with the gate left off it
USED_OUT = $(CHECK_OUT)/floorplan/used
floorplan-final-used-fault:
	mkdir -p $(USED_OUT)
	CHECK_DB=$(FLOORPLAN_DB) USED_DB=$(USED_OUT)/used.odb USED_LIST=$(USED_OUT)/spares_used.txt SHORT_LIST=$(USED_OUT)/spares_short.txt \
	  $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit tests/cases/used_spare.tcl > $(USED_OUT)/plant.log 2>&1
	grep '^Spare group' $(USED_OUT)/plant.log
	CHECK_DB=$(USED_OUT)/used.odb CHECK_ROUTED=1 SPARES_USED=$(USED_OUT)/spares_used.txt $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(USED_OUT)/listed.log 2>&1 || { grep '^FAIL' $(USED_OUT)/listed.log; echo "the floorplan check failed a used spare group on the full list"; exit 1; }
	grep -E '^(Spare cells|FLOORPLAN)' $(USED_OUT)/listed.log
	if CHECK_DB=$(USED_OUT)/used.odb CHECK_ROUTED=1 SPARES_USED=$(USED_OUT)/spares_short.txt $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(USED_OUT)/short.log 2>&1; then \
	  echo "the floorplan check passed a used spare NAND2 left off the list"; exit 1; fi
	grep -E '^FAIL spare spare_g[0-9]+_nand20 is not dont_touch' $(USED_OUT)/short.log

# The sign-off configuration carries the bump list that the grid was built for
bumps-check: $(BUILD)/3_pdn.odb
	@grep '^sources\.' $(BUILD)/dxu_bumps.toml > $(BUILD)/bumps.built
	@grep '^sources\.' signoff/dxu.common.toml > $(BUILD)/bumps.configured
	@diff $(BUILD)/bumps.built $(BUILD)/bumps.configured || { echo "signoff/dxu.common.toml [power] sources differ from the grid's bumps"; exit 1; }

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
# runs/routed.png is made by this target from the final database. OpenROAD
# looks up the unit of every cell, and KLayout draws them. With ECO=NAME it
# draws the ECO's database, with the spares of SPARES_USED in their own colour.
picture: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/logs $(BUILD)/picture
	$(SPARES_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit -python scripts/layout_units.py $< $(BUILD)/picture/units.tsv > $(BUILD)/logs/picture_units.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/picture/units.tsv runs/routed.png > $(BUILD)/logs/picture.log 2>&1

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

# The README's test command: each step stops the run when it fails. The
# function checks and the layout checks share no file, so they run side by
# side, the layout first since it is the longer
.PHONY: ci-function ci-layout
ci:
	$(MAKE) --no-print-directory -j 2 -Oline ci-layout ci-function
	@echo "7 passed, 0 failed"
ci-layout: ci-flow early
ci-function: model-check unit xcheck bench
	$(MAKE) --no-print-directory ECO=eco3 eco-bench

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
	scripts/xcheck_icarus $(CHECK_OUT)/xcheck $(if $(ECO),$(RTL))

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

# RESET ORDER
# cfg_ack and cfg_rdata[15:0] falling from cfg_rst_n in func and mbist at both
# corners, each within one core period from pin to pin and each read-data bit
# at least 10 ps ahead of cfg_ack. Release 1.4 gates cfg_rdata, so the check
# runs on ECO 3 and later.
ORDER_DB ?= $(BUILD)/6_final.odb
ORDER_SPEF ?= $(BUILD)/6_final.spef
ORDER_OUT := $(CHECK_OUT)/reset_order
.PHONY: reset-order
reset-order:
	mkdir -p $(ORDER_OUT)
	status=0; for mode in func mbist; do for corner in $(CORNERS); do \
	  DXU_MODE=$$mode DXU_CORNER=$$corner ORDER_DB=$(ORDER_DB) ORDER_SPEF=$(ORDER_SPEF) $(RUN_ENV) \
	    $(OPENROAD) -threads 2 -no_init -no_splash -exit scripts/reset_order.tcl > $(ORDER_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|RESET ORDER|func|mbist)' $(ORDER_OUT)/$${mode}_$$corner.log | grep -v '^[a-z]* *[a-z]* *cfg_rdata' || status=1; \
	  grep -q '^RESET ORDER CHECK PASSED' $(ORDER_OUT)/$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# ... and on a copy of ORDER_DB with 24 delay cells ahead of cfg_ack's output
# buffer, in func at SS
.PHONY: reset-order-fault
reset-order-fault:
	mkdir -p $(ORDER_OUT)/fault
	ORDER_DB=$(ORDER_DB) BAD_DB=$(ORDER_OUT)/fault/bad.odb $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	  tests/cases/slow_cfg_ack_reset.tcl > $(ORDER_OUT)/fault/plant.log 2>&1
	if DXU_MODE=func DXU_CORNER=slow ORDER_DB=$(ORDER_OUT)/fault/bad.odb ORDER_SPEF=$(ORDER_SPEF) $(RUN_ENV) \
	  $(OPENROAD) -threads 2 -no_init -no_splash -exit scripts/reset_order.tcl > $(ORDER_OUT)/fault/check.log 2>&1; then \
	  echo "reset-order passed a database with cfg_ack's fall delayed by 24 cells"; exit 1; fi
	grep '^FAIL cfg_ack falls .* above the bound' $(ORDER_OUT)/fault/check.log

# HOLD BUFFERS
# Hold buffers in all and on scan links, counted on the final database at FF
# and held to release 1.2's bounds
HOLD_DB ?= $(BUILD)/6_final.odb
HOLD_SPEF ?= $(BUILD)/6_final.spef
HOLD_OUT := $(CHECK_OUT)/scan_link_hold
HOLD_RUN = DXU_CORNER=fast $(RUN_ENV) $(OPENROAD) -threads 4 -no_init -no_splash -exit scripts/scan_link_hold.tcl
.PHONY: hold-buffers hold-buffers-fault
hold-buffers:
	mkdir -p $(HOLD_OUT)
	SCAN_LINK_DB=$(HOLD_DB) SCAN_LINK_SPEF=$(HOLD_SPEF) SCAN_LINK_OUT=$(abspath $(HOLD_OUT)) $(HOLD_RUN) > $(HOLD_OUT)/check.log 2>&1 || { tail -n 4 $(HOLD_OUT)/check.log; exit 1; }
	grep -E '^(PASS|FAIL|Links across)' $(HOLD_OUT)/check.log

# The same check on a copy of HOLD_DB with a buffer planted on 1,001 scan links
hold-buffers-fault:
	mkdir -p $(HOLD_OUT)/fault
	HOLD_DB=$(HOLD_DB) BAD_DB=$(HOLD_OUT)/fault/bad.odb $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	  tests/cases/extra_hold_buffers.tcl > $(HOLD_OUT)/fault/plant.log 2>&1
	if SCAN_LINK_DB=$(HOLD_OUT)/fault/bad.odb SCAN_LINK_SPEF=$(HOLD_SPEF) SCAN_LINK_OUT=$(abspath $(HOLD_OUT))/fault \
	  $(HOLD_RUN) > $(HOLD_OUT)/fault/check.log 2>&1; then \
	  echo "hold-buffers passed a database with 1,001 planted hold buffers on scan links"; exit 1; fi
	grep '^FAIL hold buffers on scan links' $(HOLD_OUT)/fault/check.log

# VIEWS AGAINST THE DESIGN
# The abstract's size, pins and notch against the routed database, and the
# arcs of every Liberty view against flat timing of the routed database with
# derates, in the view's mode and at its corner. VIEWS_DIR=... checks other
# views.
VIEWS_DIR ?= $(VIEWS)
VIEWS_DB ?= $(BUILD)/6_final.odb
VIEWS_SPEF ?= $(BUILD)/6_final.spef
VIEWS_OUT ?= $(CHECK_OUT)/views
VIEWS_THREADS ?= 2
VIEWS_RUN = VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(abspath $(VIEWS_OUT)) $(RUN_ENV) \
  $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit scripts/check_views.tcl
# step, views, mode, corner, late or early, log
define views_step
VIEWS_STEP=$(1) VIEWS_DIR=$(2) VIEWS_MODE=$(3) DXU_CORNER=$(4) VIEWS_ARCS=$(5) $(VIEWS_RUN) > $(VIEWS_OUT)/$(6).log 2>&1
endef
.PHONY: check-views check-views-fault pin-table pin-check
check-views:
	mkdir -p $(VIEWS_OUT)
	status=0; \
	VIEWS_STEP=layout VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_RUN) > $(VIEWS_OUT)/layout.log 2>&1 || status=1; \
	grep -E '^(FAIL|Size|Pins|VIEWS)' $(VIEWS_OUT)/layout.log || status=1; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(CORNERS); do \
	    $(call views_step,flat,$(VIEWS_DIR),$$mode,$$corner,,flat_$${mode}_$$corner) \
	      || { status=1; tail -n 3 $(VIEWS_OUT)/flat_$${mode}_$$corner.log; continue; }; \
	    for arcs in late early; do \
	      log=$(VIEWS_OUT)/view_$${mode}_$${corner}_$$arcs.log; \
	      $(call views_step,view,$(VIEWS_DIR),$$mode,$$corner,$$arcs,view_$${mode}_$${corner}_$$arcs) || status=1; \
	      grep -E '^(Not in|View|check|input|output|Untimed|VIEWS)' $$log || status=1; \
	      grep '^FAIL' $$log | head -n 5 || true; \
	      grep -q '^VIEWS CHECK PASSED' $$log || status=1; \
	    done; \
	  done; \
	done; \
	grep -q '^VIEWS CHECK PASSED' $(VIEWS_OUT)/layout.log || status=1; \
	exit $$status

# The same check on views with one LEF pin moved, one setup arc of the late
# func view at SS 20 ps short and one clock-to-output of the early func view at
# FF 20 ps late, each of which it must name
VIEWS_BAD := $(VIEWS_OUT)/bad
check-views-fault:
	mkdir -p $(VIEWS_OUT)
	$(PYTHON) tests/cases/bad_views.py $(VIEWS_DIR) $(VIEWS_BAD)
	if $(call views_step,layout,$(abspath $(VIEWS_BAD)),func,slow,,bad_layout); then \
	  echo "check-views passed an abstract with cfg_ack moved"; exit 1; fi
	grep '^FAIL pin cfg_ack' $(VIEWS_OUT)/bad_layout.log
	$(call views_step,flat,$(VIEWS_DIR),func,slow,,bad_flat_func_slow)
	if $(call views_step,view,$(abspath $(VIEWS_BAD)),func,slow,late,bad_view_func_slow_late); then \
	  echo "check-views passed a late view with the setup of fil_valid 20 ps short"; exit 1; fi
	grep '^FAIL fil_valid setup' $(VIEWS_OUT)/bad_view_func_slow_late.log
	$(call views_step,flat,$(VIEWS_DIR),func,fast,,bad_flat_func_fast)
	if $(call views_step,view,$(abspath $(VIEWS_BAD)),func,fast,early,bad_view_func_fast_early); then \
	  echo "check-views passed an early view with the clock-to-output of cmp_valid 20 ps late"; exit 1; fi
	grep '^FAIL cmp_valid hold' $(VIEWS_OUT)/bad_view_func_fast_early.log

# DRC OF THE WHOLE DIE
# Sign-off's deck judges 40 of the die's 198 windows, drawn by its seed and
# weighted by each window's wiring. With the default draw, these seeds judge
# every window with layout of release 1.2's final database (runs/release_1_2.rst
# lists the windows that each drew). The command names no window, so each
# run's windows are read from its clips (scripts/drc_windows.py), and the
# target fails unless every window outside the notch was judged.
SIGNOFF_CONFIG ?= signoff/dxu.toml
DRC_SEEDS := default 98345 127941 18117 4303 143013 84 13314 86974 135278 12 21548 168340 73 40620
DRC_OUT := build/signoff/drc_seeds$(if $(ECO),_$(ECO))
DRC_THREADS ?= 4
NOTCH := $(shell awk '$$2 == "outline_width" { printf "%.3f ", $$3 * 2 / 3 } $$2 == "outline_height" { printf "%.3f", $$3 / 2 }' flow/settings.tcl)
.PHONY: drc-seeds
drc-seeds: $(foreach seed,$(DRC_SEEDS),$(DRC_OUT)/$(seed).windows)
	$${PYTHON_EXE:-python3} scripts/drc_windows.py --cover --notch $(NOTCH) $^
$(DRC_OUT)/%.windows:
	mkdir -p $(DRC_OUT)
	signoff run $(SIGNOFF_CONFIG) --only drc $(if $(filter default,$*),,--seed $*) -j $(DRC_THREADS) --out $(DRC_OUT)/seed$* > $(DRC_OUT)/seed$*.log 2>&1 || { tail -n 5 $(DRC_OUT)/seed$*.log; exit 1; }
	$${PYTHON_EXE:-python3} scripts/drc_windows.py $(DRC_OUT)/seed$* > $@
	grep -E '^(PASS|FAIL|SIGNOFF)' $(DRC_OUT)/seed$*.log | sed 's/^/seed $*: /'

# PIN TABLE
# doc/integration_pins.rst is made by this target from the final database
PIN_DB ?= $(BUILD)/6_final.odb
pin-table:
	PIN_DB=$(PIN_DB) PIN_DB_NAME=$(PIN_DB) PIN_TABLE=doc/integration_pins.rst \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/pin_table.tcl

# The boundary of release 1.1 stays: the table from the final database must
# equal the committed one
pin-check:
	mkdir -p $(CHECK_OUT)
	PIN_DB=$(PIN_DB) PIN_DB_NAME=build/flow/6_final.odb PIN_TABLE=$(CHECK_OUT)/integration_pins.rst \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/pin_table.tcl > $(CHECK_OUT)/pin_table.log 2>&1
	diff doc/integration_pins.rst $(CHECK_OUT)/integration_pins.rst > $(CHECK_OUT)/pin_table.diff || \
	  { head -n 20 $(CHECK_OUT)/pin_table.diff; echo "the pin table of $(PIN_DB) differs from doc/integration_pins.rst"; exit 1; }
	@echo "pin table of $(PIN_DB) equals doc/integration_pins.rst"

# SPARE TABLE
# doc/integration_spares.rst is made by this target from the final database.
# With SPARES_USED it marks the spares that the ECO used and measures the reach
# of the spares left.
SPARE_DB ?= $(BUILD)/6_final.odb
SPARE_TABLE ?= doc/integration_spares.rst
.PHONY: spare-table
spare-table:
	SPARE_DB=$(SPARE_DB) SPARE_DB_NAME=$(SPARE_DB) SPARE_CHAINS=$(SCAN_CHAINS) SPARE_TABLE=$(SPARE_TABLE) $(SPARES_ENV) DXU_ROOT=$(CURDIR) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/spare_table.tcl

# IR MAPS
# One map per supply net from the voltage files of the sign-off ir check, at
# the typical supply that it analyses. IR_DEF must come from the database that
# the check read.
IR_DIR ?= build/signoff/dxu/ir
IR_DEF ?= $(BUILD)/6_final.def
IR_SUPPLY ?= 0.7
IR_CONFIG ?= signoff/dxu.toml
IR_OUT := $(CHECK_OUT)/ir
IR_MAP = $${PYTHON_EXE:-python3} scripts/ir_map.py
ir-maps:
	mkdir -p $(IR_OUT)
	$(IR_MAP) $(IR_DIR)/VDD.voltage.csv VDD $(IR_SUPPLY) $(IR_DEF) $(IR_CONFIG) $(IR_OUT)/VDD.png
	$(IR_MAP) $(IR_DIR)/VSS.voltage.csv VSS $(IR_SUPPLY) $(IR_DEF) $(IR_CONFIG) $(IR_OUT)/VSS.png

# VIRUS ACTIVITY
# The bench's virus run on the RTL, dumped as VCD over the window that the
# power check reads (FIGURE virus_start_ns to virus_end_ns). A first run
# finds the window, a second writes the dump. Verilator ignores $dumpoff, so
# the dump is cut after the window's last edge.
VIRUS_OUT := build/virus
VIRUS_VCD := $(VIRUS_OUT)/dxu_virus.vcd
VIRUS_BENCH := $(VIRUS_OUT)/obj/dxu_virus
VIRUS_ARGS := +verilator+seed+1 +test=virus +period_ns=1.176
VIRUS_SOURCES := $(SOURCE_DIR)/tb/dxu_virus.vlt $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  macros/fakeregfile_64x64.sv $(RTL) $(SOURCE_DIR)/model/dxu_ref_pkg.sv $(SOURCE_DIR)/tb/dxu_tb.sv $(SOURCE_DIR)/tb/dxu_tb_dump.sv

.PHONY: virus virus-fault virus-power virus-vcd-power
virus: $(VIRUS_VCD)
	$(PYTHON) scripts/virus_toggles.py $(VIRUS_VCD) $(VIRUS_OUT)/virus.log | tee $(VIRUS_OUT)/virus_toggles.txt

$(VIRUS_BENCH): $(VIRUS_SOURCES)
	mkdir -p $(VIRUS_OUT)
	verilator --binary --timing --trace -j $(NUM_CORES) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module dxu_tb -Mdir $(VIRUS_OUT)/obj -o dxu_virus $(VIRUS_SOURCES) > $(VIRUS_OUT)/build.log 2>&1

$(VIRUS_VCD): $(VIRUS_BENCH)
	$(VIRUS_BENCH) $(VIRUS_ARGS) > $(VIRUS_OUT)/window.log
	grep -qx 'BENCH PASS' $(VIRUS_OUT)/window.log && ! grep -q 'BENCH FAIL' $(VIRUS_OUT)/window.log || { echo "virus run failed, see $(VIRUS_OUT)/window.log"; exit 1; }
	from=$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" { print $$3 }' $(VIRUS_OUT)/window.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" { print $$3 }' $(VIRUS_OUT)/window.log); \
	test -n "$$from" -a -n "$$to" || { echo "no virus window in $(VIRUS_OUT)/window.log"; exit 1; }; \
	$(VIRUS_BENCH) $(VIRUS_ARGS) +dump_file=$(VIRUS_OUT)/full.vcd +dump_from_ns=$$from > $(VIRUS_OUT)/virus.log; \
	grep -v '^- ' $(VIRUS_OUT)/window.log > $(VIRUS_OUT)/window.lines; \
	grep -v '^- ' $(VIRUS_OUT)/virus.log | cmp -s - $(VIRUS_OUT)/window.lines || { echo "the dumped run differs from the first"; exit 1; }; \
	grep -qx '$$timescale 1ps $$end' $(VIRUS_OUT)/full.vcd || { echo "the dump is not in ps"; exit 1; }; \
	end=$$(awk -v ns=$$to 'BEGIN { printf "%d", ns * 1000 + 0.5 }'); \
	awk -v end=$$end '/^#/ && substr($$0, 2) + 0 > end { exit } { print }' $(VIRUS_OUT)/full.vcd > $@
	rm $(VIRUS_OUT)/full.vcd

# The same check on a dump with one sum bit held at 0
virus-fault:
	mkdir -p $(VIRUS_OUT)/fault
	$(PYTHON) tests/cases/virus_stuck_bit.py $(VIRUS_OUT)/fault/stuck.vcd $(VIRUS_OUT)/fault/stuck.log
	if $(PYTHON) scripts/virus_toggles.py $(VIRUS_OUT)/fault/stuck.vcd $(VIRUS_OUT)/fault/stuck.log > $(VIRUS_OUT)/fault/toggles.log; then \
	  echo "virus_toggles.py passed a dump with sum0[37] held at 0"; exit 1; fi
	grep '^FAIL .*sum0\[37\] never toggles' $(VIRUS_OUT)/fault/toggles.log

# Power of the virus window by unit, from the power check's own table of
# instances and the netlist of the database that it read
POWER_TABLE ?= build/signoff/dxu/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/6_final.v
MACRO_MW := $(shell awk -F' *= *' '/^macro_mw.fakeregfile_64x64/ { print $$2 }' signoff/dxu.limits.toml)
virus-power:
	mkdir -p $(VIRUS_OUT)
	$(PYTHON) scripts/virus_power_split.py $(POWER_TABLE) $(POWER_NETLIST) $(MACRO_MW) \
	  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib* $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib | tee $(VIRUS_OUT)/power_split.txt

# The dump read into a routed database, at the typical corner
VIRUS_DB ?= $(BUILD)/6_final.odb
VIRUS_SPEF ?= build/signoff/dxu/parasitics/TT.spef
virus-vcd-power: $(VIRUS_VCD) $(SRAM_LIB)
	VIRUS_DB=$(VIRUS_DB) VIRUS_SPEF=$(VIRUS_SPEF) VIRUS_VCD=$(VIRUS_VCD) VIRUS_SCOPE=dxu_tb/dut $(RUN_ENV) \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/virus_vcd_power.tcl 2>&1 | tee $(VIRUS_OUT)/vcd_power.log

# HAND-OFF
# The routed database, the views, the IR maps and the virus activity under
# build/handoff, with a manifest of each file, the target that wrote it, its
# checksum and the commit. Each entry is name:source:target. The sign-off IR
# maps join when make ir-maps has drawn them.
HANDOFF := build/handoff
VIRUS_ACTIVITY ?= $(VIRUS_VCD)
HANDOFF_FILES := dxu.odb:$(BUILD)/6_final.odb:final \
  dxu.gds:$(VIEWS)/dxu.gds:views dxu.lef:$(VIEWS)/dxu.lef:views \
  $(foreach view,$(LIBERTY_VIEWS),$(view):$(VIEWS)/$(view):views) \
  dxu.v:$(VIEWS)/dxu.v:views dxu.spef:$(VIEWS)/dxu.spef:views \
  $(foreach mode,$(MODES),dxu_$(mode).sdc:$(VIEWS)/dxu_$(mode).sdc:views) \
  dxu_scan_chains.rpt:$(SCAN_CHAINS):global_place \
  $(foreach map,$(wildcard runs/ir_*.png),$(notdir $(map)):$(map):committed) \
  dxu_virus.vcd:$(VIRUS_ACTIVITY):virus
HANDOFF_OPTIONAL := $(foreach rail,VDD VSS,ir_signoff_$(rail).png:$(IR_OUT)/$(rail).png:ir-maps)
.PHONY: handoff
handoff: views
	@test -f $(VIRUS_ACTIVITY) || { echo "$(VIRUS_ACTIVITY) is missing: make virus writes it"; exit 1; }
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	{ echo "commit $$(git rev-parse HEAD)"; \
	  if [ -n "$$(git status --porcelain)" ]; then echo "tree dirty"; else echo "tree clean"; fi; \
	  echo; printf '%s\t%s\t%s\t%s\n' file target source sha256; } > $(HANDOFF)/MANIFEST
	for entry in $(HANDOFF_FILES) $(foreach entry,$(HANDOFF_OPTIONAL),$(if $(wildcard $(word 2,$(subst :, ,$(entry)))),$(entry))); do \
	  IFS=: read name source target <<< "$$entry"; \
	  test -f $$source || { echo "$$source is missing: make $$target writes it"; exit 1; }; \
	  cp $$source $(HANDOFF)/$$name; \
	  printf '%s\t%s\t%s\t%s\n' $$name $$target $$source $$(sha256sum < $$source | cut -d' ' -f1) >> $(HANDOFF)/MANIFEST; \
	done
	@echo "hand-off of $$(($$(wc -l < $(HANDOFF)/MANIFEST) - 4)) files in $(HANDOFF)"

# SIGN-OFF
# The flow to GDS from a clean checkout, then every check of the sign-off
# configuration. The project's own checks then run on the final views and
# the sign-off figures, whatever the verdict, and the target fails if either
# failed. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
PROJECT_CHECKS := scan-sim xcheck slvt clock-skew ir-maps hold-buffers pin-check floorplan-final
PROJECT_CHECKS_eco3 := reset-order
SIGNOFF_FLAGS ?=
# The four view sessions run side by side, since each times one mode and
# corner on one thread for most of its time.
# After the release, each ECO of RELEASE_ECOS is built on its final database
# and signed off by its own configuration with the same project checks.
RELEASE_ECOS := eco2 eco3
signoff: final bumps-check
	$(MAKE) --no-print-directory -j 4 NUM_CORES=2 views
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/dxu $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) || status=1; \
	for eco in $(RELEASE_ECOS); do \
	  $(MAKE) --no-print-directory ECO=$$eco signoff-eco || status=1; \
	done; \
	exit $$status

.PHONY: signoff-eco
signoff-eco:
	$(MAKE) --no-print-directory ECO=$(ECO) eco-src
	$(MAKE) --no-print-directory ECO=$(ECO) synth final
	$(MAKE) --no-print-directory -j 4 NUM_CORES=2 ECO=$(ECO) views
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/dxu_$(ECO) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) --no-print-directory ECO=$(ECO) -k $(PROJECT_CHECKS) $(PROJECT_CHECKS_$(ECO)) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# HOLD LOSS
# Hold slack at FF of every endpoint of one database, in one repair stage's
# view (LOSS_VIEW: placement, global_route, or spef with LOSS_SPEF) and one
# mode (func, shift, mbist, or flow for the stages' own SDC), for
# scripts/hold_loss.py. LOSS_RENAME=1 renames nets as extraction does, for the
# routed database; LOSS_UNBUFFERED=1 times it without its hold buffers.
LOSS_DB ?= $(BUILD)/6_final.odb
LOSS_VIEW ?= spef
LOSS_SPEF ?= $(BUILD)/6_final.spef
LOSS_MODE ?= func
LOSS_RENAME ?= 0
LOSS_UNBUFFERED ?= 0
LOSS_OUT ?= $(CHECK_OUT)/hold_loss/$(LOSS_VIEW)_$(LOSS_MODE)
.PHONY: hold-loss
hold-loss: $(SRAM_LIB)
	mkdir -p $(LOSS_OUT)
	$(RUN_ENV) DXU_CORNER=fast HOLD_DB=$(abspath $(LOSS_DB)) HOLD_VIEW=$(LOSS_VIEW) HOLD_SPEF=$(abspath $(LOSS_SPEF)) \
	  HOLD_MODE=$(LOSS_MODE) HOLD_RENAME=$(LOSS_RENAME) HOLD_UNBUFFERED=$(LOSS_UNBUFFERED) HOLD_OUT=$(abspath $(LOSS_OUT)) \
	  $(OPENROAD_RUN) scripts/hold_loss.tcl 2>&1 | tee $(LOSS_OUT)/hold_loss.log

# HELD ROUTING FAULTS
# The ECO's held routing stops a splice that moved a wire, and a list of nets
# to route that names a net which still has its wires, and its reading of the
# router's check handles seven planted reports (tests/cases/eco_neighbour_reports.tcl):
# make ECO=NAME eco-held-faults
.PHONY: eco-held-faults
eco-held-faults:
	mkdir -p $(CHECK_OUT)/eco_held_faults
	$(PYTHON) tests/cases/eco_splice_moved_point.py $(BUILD)/eco/routed_nets.def $(CHECK_OUT)/eco_held_faults/moved.def
	if $(PYTHON) scripts/eco_splice_nets.py compare $(CHECK_OUT)/eco_held_faults/moved.def $(BUILD)/eco/6_eco_spliced.def \
	  $(BUILD)/eco/spliced_nets.txt; then echo "the splice comparison passed a moved wire"; exit 1; fi
	{ cat $(BUILD)/eco/routed_nets.txt; echo clk; } > $(CHECK_OUT)/eco_held_faults/nets.txt
	if $(OPENROAD_RUN) -python scripts/eco_held_route.py --threads $(NUM_CORES) --signal-layers $(ECO_SIGNAL_LAYERS) \
	  --clock-layers $(ECO_CLOCK_LAYERS) --def $(BUILD)/eco/6_eco_edit.def --nets $(CHECK_OUT)/eco_held_faults/nets.txt \
	  --out $(CHECK_OUT)/eco_held_faults/routed.def --drc $(CHECK_OUT)/eco_held_faults/drc.rpt --lef $(ECO_TECH_LEF) $(ECO_LEFS) \
	  > $(CHECK_OUT)/eco_held_faults/held.log 2>&1; then echo "the held route took a routed net"; exit 1; fi
	grep 'still has wires' $(CHECK_OUT)/eco_held_faults/held.log
	CHECK_DIR=$(abspath $(CHECK_OUT))/eco_held_faults $(RUN_ENV) $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	  tests/cases/eco_neighbour_reports.tcl 2>&1 | tee $(CHECK_OUT)/eco_held_faults/neighbours.log

# ECO PATHS
# Worst setup and hold through each net that a metal-only ECO made or
# connected again (its list of routed nets, tie nets left out), in each mode
# at both corners: make eco-timing ECO=NAME
.PHONY: eco-timing eco-layers
eco-timing:
	mkdir -p $(CHECK_OUT)/eco_timing
	awk -F'\t' '$$1 == "routed" && $$2 !~ /_tie_net$$/ { print $$2 }' $(BUILD)/eco_changes.tsv > $(CHECK_OUT)/eco_timing/nets.txt
	test -s $(CHECK_OUT)/eco_timing/nets.txt || { echo "no routed net in $(BUILD)/eco_changes.tsv"; exit 1; }
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  DXU_MODE=$$mode DXU_CORNER=$$corner ECO_NETS=$(CHECK_OUT)/eco_timing/nets.txt ECO_TIMING=$(CHECK_OUT)/eco_timing/$${mode}_$$corner.tsv \
	    $(RUN_ENV) $(OPENROAD) -threads 2 -no_init -no_splash -exit scripts/eco_timing.tcl > $(CHECK_OUT)/eco_timing/$${mode}_$$corner.log 2>&1 || \
	    { tail -n 3 $(CHECK_OUT)/eco_timing/$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(CHECK_OUT)/eco_timing/*.tsv

# Layers of every net whose wires differ between the release's final database
# and the ECO's, and of every layer whose wires differ: make eco-layers ECO=NAME
eco-layers:
	mkdir -p $(CHECK_OUT)/eco_layers
	$(OPENROAD) -threads 1 -no_init -no_splash -exit -python scripts/eco_net_layers.py $(RELEASE_BUILD)/6_final.odb $(BUILD)/6_final.odb \
	  $(CHECK_OUT)/eco_layers/nets.tsv 2>&1 | tee $(CHECK_OUT)/eco_layers/eco_layers.log
	grep -q '^Nets whose wires differ' $(CHECK_OUT)/eco_layers/eco_layers.log
