# BACK END
# Clock tree, global and detailed route, hold repair on extracted parasitics
# with a second detailed route, leakage recovery, a slew split that routes
# again only when a net is over its threshold, then fill, the final
# database and the GDS. Each
# stage starts from the database of the one before it, so an edit reruns
# only the stages from there on.
BACKEND_SCRIPTS = flow/backend.tcl flow/cells.tcl constraints/func.sdc $(STAGE_SCRIPTS)
FINAL = $(BUILD)/final

$(BUILD)/cts/dm_top.odb: $(call digest,flow/cts.tcl $(BACKEND_SCRIPTS) $(BUILD)/place/dm_top.odb)
	$(call openroad_stage,cts,cts)

$(BUILD)/global_route/dm_top.odb: $(call digest,flow/global_route.tcl $(BACKEND_SCRIPTS) $(BUILD)/cts/dm_top.odb)
	$(call openroad_stage,global_route,global_route)

$(BUILD)/detail_route/dm_top.odb: $(call digest,flow/detail_route.tcl $(BACKEND_SCRIPTS) $(BUILD)/global_route/dm_top.odb)
	$(call openroad_stage,detail_route,detail_route)

$(BUILD)/detail_route/dm_top.spef: $(call digest,flow/extract.tcl $(STAGE_SCRIPTS) $(BUILD)/detail_route/dm_top.odb)
	$(call openroad_stage,detail_route,extract,STAGE=detail_route)

# The hold ECO repairs hold on extracted parasitics and routes the block
# again from the guides (runs/r08 has the incremental route that failed).
$(BUILD)/eco/dm_top.odb: $(call digest,flow/eco.tcl $(BACKEND_SCRIPTS) $(BUILD)/detail_route/dm_top.odb $(BUILD)/detail_route/dm_top.spef)
	$(call openroad_stage,eco,eco)

$(BUILD)/eco/dm_top.spef: $(call digest,flow/extract.tcl $(STAGE_SCRIPTS) $(BUILD)/eco/dm_top.odb)
	$(call openroad_stage,eco,extract,STAGE=eco)

# Leakage recovery moves cells toward RVT where slack allows. Footprints
# stay, so the routing stands.
$(BUILD)/leakage/dm_top.odb: $(call digest,flow/leakage.tcl $(BACKEND_SCRIPTS) $(BUILD)/eco/dm_top.odb $(BUILD)/eco/dm_top.spef)
	$(call openroad_stage,leakage,leakage)

# A net that the hold ECO's route brought over the slew threshold is split,
# and the block routed again. Otherwise the database passes unchanged.
# The copy keeps the leakage database's date, so it is touched.
$(BUILD)/slew/dm_top.odb: $(call digest,flow/slew.tcl $(BACKEND_SCRIPTS) $(BUILD)/leakage/dm_top.odb $(BUILD)/eco/dm_top.spef)
	$(call openroad_stage,slew,slew)
	touch $@

$(FINAL)/dm_top.odb $(FINAL)/dm_top.gds $(FINAL)/dm_top.v &: $(call digest,flow/finish.tcl $(BACKEND_SCRIPTS) $(BUILD)/slew/dm_top.odb)
	$(call openroad_stage,final,finish)

# ROUTED TIMING
# Both modes at SS and FF, on parasitics extracted from the final database.
$(FINAL)/dm_top.spef: $(call digest,flow/extract.tcl $(STAGE_SCRIPTS) $(FINAL)/dm_top.odb)
	$(call openroad_stage,final,extract,STAGE=final)

$(FINAL)/timing_%.txt: $(call digest,flow/report_routed.tcl flow/backend.tcl constraints/%.sdc $(STAGE_SCRIPTS) $(FINAL)/dm_top.spef)
	$(call openroad_stage,final,report_routed,MODE=$*,_$*)

.PHONY: cts global_route detail_route eco leakage slew final routed_timing
cts: $(BUILD)/cts/dm_top.odb
global_route: $(BUILD)/global_route/dm_top.odb
detail_route: $(BUILD)/detail_route/dm_top.odb
eco: $(BUILD)/eco/dm_top.odb
leakage: $(BUILD)/leakage/dm_top.odb
slew: $(BUILD)/slew/dm_top.odb
final: $(FINAL)/dm_top.gds
routed_timing: $(FINAL)/timing_func.txt $(FINAL)/timing_shift.txt

# HAND-OFF VIEWS
# GDS, abstract, netlist, SPEF, Liberty, the SDC of each mode and the scan
# chains, all from the final database. The timing views come from the
# delivered functional SDC without set_driving_cell, one corner a session.
HANDOFF = $(BUILD)/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,dm_top.gds dm_top.lef dm_top.v dm_top_slow.spef dm_top_fast.spef \
  dm_top_slow.lib dm_top_fast.lib func.sdc shift.sdc dm_top_scan_chains.txt)

$(HANDOFF)/dm_top.gds $(HANDOFF)/dm_top.v: $(HANDOFF)/%: $(FINAL)/%
	mkdir -p $(@D)
	cp $< $@

# The committed SDC times its port budgets with the sign-off installation's
# helper. The delivered SDC is written out with the helper's reference pins
# as literal names, from both corners and the extracted parasitics.
$(HANDOFF)/%.sdc: $(call digest,flow/handoff_sdc.tcl constraints/%.sdc /opt/signoff/sdc.tcl $(STAGE_SCRIPTS) $(FINAL)/dm_top.odb $(FINAL)/dm_top.spef)
	$(call openroad_stage,handoff,handoff_sdc,MODE=$* SDC=constraints/$*.sdc OUT=$@,_$*)

# The kit has one set of extraction rules, so both corners get the same SPEF.
$(HANDOFF)/dm_top_%.spef: $(FINAL)/dm_top.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/dm_top.lef: $(call digest,flow/abstract.tcl $(STAGE_SCRIPTS) $(FINAL)/dm_top.odb)
	$(call openroad_stage,handoff,abstract)

$(HANDOFF)/func_view.sdc: $(HANDOFF)/func.sdc
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/dm_top_%.lib: $(call digest,flow/timing_view.tcl $(STAGE_SCRIPTS) $(FINAL)/dm_top.spef) $(HANDOFF)/func_view.sdc
	$(call openroad_stage,handoff,timing_view,CORNER=$*,_$*)

$(HANDOFF)/dm_top_scan_chains.txt: $(call digest,flow/scan_chains.tcl flow/settings.tcl $(FINAL)/dm_top.odb)
	$(call openroad_stage,handoff,scan_chains,OUT=$@)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
