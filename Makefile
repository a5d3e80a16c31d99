SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
# SPEED GRADE
# base is release 1.0's 941 ps grade; g1125 is the 888 ps grade (1.125 GHz).
# Each grade builds in a folder of its own, and the SDCs, synthesis and
# sign-off read the grade from DM_GRADE.
GRADES := base g1125
GRADE ?= base
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
export DM_GRADE := $(GRADE)
BUILD ?= $(if $(filter base,$(GRADE)),build/flow,build/$(GRADE))
OPENROAD ?= openroad
SIGNOFF ?= signoff
# Extra arguments of signoff run, such as --record
SIGNOFF_ARGS ?=

.DEFAULT_GOAL := flow

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD))/orfs \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_RESULTS = $(abspath $(BUILD))/orfs/results/asap7/dm_top/base
ORFS_REPORTS = $(abspath $(BUILD))/orfs/reports/asap7/dm_top/base

# CONTENT STAMPS
# A digest file is rewritten only when its file's content changes, and the
# stages depend on digests, so a stage reruns after an edit and not after a
# touch or a checkout.
DIGESTS = $(BUILD)/digests
digest = $(addprefix $(DIGESTS)/,$(addsuffix .md5,$(1)))

.PRECIOUS: $(DIGESTS)/%.md5
$(DIGESTS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

.PHONY: FORCE
FORCE:

# An openroad stage: script, log under the stage's folder, and a log check
# that fails on any SDC object that matched nothing.
define openroad_stage
	mkdir -p $(BUILD)/$(1)
	BUILD=$(BUILD) $(3) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2)$(4).log
	! grep -E '\[WARNING STA-0(349|351|354|361|363|366|471)\]' $(BUILD)/$(1)/$(2)$(4).log
endef

# SYNTHESIS
SYNTH_V = $(BUILD)/synth/dm_top.synth.v

$(BUILD)/platform.tcl: $(call digest,flow/config.mk)
	mkdir -p $(@D)
	$(ORFS) -s $(addprefix print-,TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES TAP_CELL_NAME DONT_USE_CELLS) \
	  | sed -nE 's/^([A-Z_]+): *(.*)$$/set platform(\1) {\2}/p' > $@
	test $$(wc -l < $@) -eq 7

$(SYNTH_V): $(call digest,flow/config.mk design.json $(RTL))
	mkdir -p $(@D)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth/synth_stat.txt

# IMPLEMENTATION STAGES
# scan replacement, floorplan, power grid, global placement with scan
# stitching, then repair and detailed placement
STAGE_SCRIPTS = flow/load.tcl flow/settings.tcl $(BUILD)/platform.tcl

$(BUILD)/scan/dm_top.odb: $(call digest,flow/scan.tcl flow/cells.tcl $(STAGE_SCRIPTS) $(SYNTH_V))
	$(call openroad_stage,scan,scan)

$(BUILD)/floorplan/dm_top.odb: $(call digest,flow/floorplan.tcl $(STAGE_SCRIPTS) $(BUILD)/scan/dm_top.odb)
	$(call openroad_stage,floorplan,floorplan)

$(BUILD)/pdn/dm_top.odb: $(call digest,flow/pdn.tcl $(STAGE_SCRIPTS) $(BUILD)/floorplan/dm_top.odb)
	$(call openroad_stage,pdn,pdn)

$(BUILD)/global_place/dm_top.odb: $(call digest,flow/global_place.tcl flow/stitch.tcl constraints/func.sdc $(STAGE_SCRIPTS) $(BUILD)/pdn/dm_top.odb)
	$(call openroad_stage,global_place,global_place)

$(BUILD)/place/dm_top.odb: $(call digest,flow/place.tcl flow/cells.tcl constraints/func.sdc $(STAGE_SCRIPTS) $(BUILD)/global_place/dm_top.odb)
	$(call openroad_stage,place,place)

# REPORTS
# Timing at the slow corner for each mode, from the mode's own SDC.
$(BUILD)/place/timing_%.rpt: $(call digest,flow/report_timing.tcl constraints/%.sdc $(STAGE_SCRIPTS) $(BUILD)/place/dm_top.odb)
	$(call openroad_stage,place,report_timing,MODE=$* STAGE=place,_$*)

$(BUILD)/place/dm_top.png: $(call digest,scripts/layout_picture.tcl $(BUILD)/place/dm_top.odb)
	BUILD=$(BUILD) STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui scripts/layout_picture.tcl > $(BUILD)/place/picture.log 2>&1
	test -s $@
	convert $@ -resize 800x400 -colors 64 $(BUILD)/place/dm_top_small.png

.PHONY: flow synth scan floorplan pdn global_place place timing picture
flow: timing picture
synth: $(SYNTH_V)
scan: $(BUILD)/scan/dm_top.odb
floorplan: $(BUILD)/floorplan/dm_top.odb
pdn: $(BUILD)/pdn/dm_top.odb
global_place: $(BUILD)/global_place/dm_top.odb
place: $(BUILD)/place/dm_top.odb
timing: $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_shift.rpt
picture: $(BUILD)/place/dm_top.png

# CHECKS
# The floorplan and scan check holds a database and the flow settings to the
# targets, and its own test shows that it fails on a pin moved in the settings.
.PHONY: check_floorplan check_floorplan_final test_check_floorplan early ci_flow ci
check_floorplan: $(BUILD)/global_place/dm_top.odb
	DB=$< SETTINGS=flow/settings.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The same targets on the final database: keep-out, pin sides, SRAM row,
# channels, chains and layers after routing and fill.
check_floorplan_final: $(BUILD)/final/dm_top.odb
	DB=$< SETTINGS=flow/settings.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

test_check_floorplan: $(BUILD)/global_place/dm_top.odb
	BUILD=$(BUILD) OPENROAD=$(OPENROAD) scripts/test_check_floorplan.sh $<

early: $(BUILD)/global_place/dm_top.odb
	$(SIGNOFF) run signoff/dm_top.toml -D grade=$(GRADE) -j 4 --early $< --out $(BUILD)/early 2>&1 | tee $(BUILD)/early.log
	tail -n 1 $(BUILD)/early.log | grep -q '^SIGNOFF PARTIAL'

ci_flow: check_flow_place check_floorplan test_check_floorplan early

.PHONY: check_flow_place
check_flow_place: $(BUILD)/place/dm_top.odb

# The whole CI: model, bench, mutants, flow through placement and the
# project's own checks, with one summary line at the end.
ci:
	scripts/ci.sh

include scripts/checks/checks.mk
include flow/backend.mk
include formal/formal.mk

# SIGN-OFF
# Every level from a clean checkout to GDS and the hand-off views, then the
# sign-off command and the project's own checks on the final database. All of
# them run, and the target fails if any of them failed.
.PHONY: signoff
signoff: $(FINAL)/dm_top.odb $(FINAL)/dm_top.gds routed_timing routed_picture handoff
	status=0; \
	$(SIGNOFF) run signoff/dm_top.toml -D grade=$(GRADE) -j $(NUM_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	$(MAKE) --no-print-directory -k check_floorplan_final check-reset-rtl check-reset-gates check-scan check-vt check-cells check-skew || status=1; \
	exit $$status

# IR FEED POINTS
# signoff/dm_top.power.toml is committed; this target writes it again from
# the power grid stage after the grid changes.
.PHONY: power_sources
power_sources: $(BUILD)/pdn/dm_top.odb
	DB=$< OUT=signoff/dm_top.power.toml $(OPENROAD) -no_init -exit scripts/power_sources.tcl

# ROUTED PICTURE
$(FINAL)/dm_top.png: $(call digest,scripts/layout_picture.tcl $(FINAL)/dm_top.odb)
	BUILD=$(BUILD) STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui scripts/layout_picture.tcl > $(FINAL)/picture.log 2>&1
	test -s $@
	convert $@ -resize 800x400 -colors 64 $(FINAL)/dm_top_small.png

.PHONY: routed_picture
routed_picture: $(FINAL)/dm_top.png

# UNIT PLACEMENT
# Where each unit's cells landed against the floorplan areas, as a table and a
# picture with one highlight colour per unit.
$(FINAL)/dm_top_units.png: $(call digest,scripts/unit_placement.tcl $(FINAL)/dm_top.odb)
	BUILD=$(BUILD) STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui scripts/unit_placement.tcl > $(FINAL)/units.log 2>&1
	test -s $@
	grep -q '^table_write ' $(FINAL)/units.log
	convert $@ -resize 800x400 -colors 64 $(FINAL)/dm_top_units_small.png

.PHONY: unit_placement
unit_placement: $(FINAL)/dm_top_units.png
