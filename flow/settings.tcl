# FLOORPLAN
set start_utilization 0.54       ;# (cells of the scan netlist + SRAMs) over (core - keep-out)
set die_aspect 2.0               ;# width over height
set core_margin 2.16             ;# eight rows and 40 sites, so the rows stay on the kit's track grid
set keepout_width_share 0.2      ;# northeast corner of the die
set keepout_height_share [expr {1.0 / 3.0}]
set sram_master fakeram_256x128
set sram_orientations {MY R0}    ;# west and east SRAM of each pair
set sram_halo 1.08               ;# rows stop this far from every SRAM edge
set min_channel_width 13.0

# PINS
# Every port must match a pattern of exactly one side.
set pin_sides {
  west  {idx_*}
  east  {amp_*}
  south {ring_* scan_* clk ring_clk rst_n}
}
set pin_layers {west M4 east M4 south M5}

# ROUTING
set min_signal_layer M2
set max_signal_layer M7

# SCAN
set scan_chains {clk 8 ring_clk 1}  ;# chains per clock, numbered in this order
set asynchronous_inputs {rst_n}
# Leakage recovery takes almost every register to RVT, so the scan flops
# start there, and hold repair after the tree sees their clock-to-output.
set scan_flop_flavour R
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}

# POWER GRID
set tap_distance 25
set strap_pitch 10.8

# PLACEMENT
set place_density 0.65
