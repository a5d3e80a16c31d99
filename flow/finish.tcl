set start_db $::env(BUILD)/slew/dm_top.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/backend.tcl
set reports $build/final

# FILL
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires that already run over the rows. The placer matches each
# gap's threshold implant, so every flavour is offered.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/$net.unconnected.rpt
}

# FINAL DATABASE
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db $reports/dm_top.odb
write_def $reports/dm_top.def
write_verilog -remove_cells [concat $fillers $platform(TAP_CELL_NAME)] $reports/dm_top.v

# GDS
# KLayout reads the LEF paths of a technology file relative to the DEF's
# folder, so the run-time copy of the platform's .lyt is written there. The
# fakeram has no layout and stays an empty cell.
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $::env(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --output $reports/klayout.lyt \
  --reference-dir $reports \
  --lef-files $platform(TECH_LEF) $platform(SC_LEF) {*}$platform(ADDITIONAL_LEFS) >@ stdout 2>@ stderr
set cell_layouts [lsort [glob $::env(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]]
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz \
  -rd design_name=dm_top \
  -rd in_def=$reports/dm_top.def \
  -rd in_files=$cell_layouts \
  -rd seal_file= \
  -rd out_file=$reports/dm_top.gds \
  -rd tech_file=$reports/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
