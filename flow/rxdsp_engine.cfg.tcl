# Engine partition settings

# Synthesis
set design rxdsp_engine
set black_boxes {}
set abc_delay_ps 700
set clock_gate_min_flops 4

# Constraints
set sdc_func constraints/rxdsp_engine_func.sdc
set sdc_shift constraints/rxdsp_engine_shift.sdc

# Routing layers
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set supply_pin_layer M5
set strap_layers {M3 M5}

# No clock root muxes inside the engine
set clock_root_pins {}

# Outline from cell area, width to height 1:1.4
set utilization 0.60
set aspect 1.4
set core_margin_x 0.864
set core_margin_y 1.08

# Pin groups along the north edge, west to east, as fractions of the width
# The clock pin sits at the middle, where the regional gate meets it in the spine.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_groups {
  deal    {deal_*}                       0.02 0.16
  control {ctl_* rst_n}                  0.18 0.38
  scan    {scan_*}                       0.40 0.46
  clock   {clk}                          0.49 0.51
  coef    {coef_*}                       0.54 0.80
  out     {out_*}                        0.82 0.90
  grad    {grad_*}                       0.91 0.98
}

# Power grid
set rail_width 0.018
set m3_strap {-width 0.018 -spacing 0.054 -pitch 4.32 -offset 1.08}
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54}

# Placement: keep the buffers that timing-driven placement inserts
set place_density 0.68
set keep_placer_buffers 1
set legalize_displacement {500 100}

# Clock tree: BUFx12-class buffers, with the clock wire estimated on M5
# The kit's default clock wire (51 ohm/um) is far above M5's 19 ohm/um, and inflates the tree.
# SLVT buffers keep the slowest flop within the 265 ps that the trunk plan leaves the engine
# (LVT ones reached 274 ps at SS); they are about one percent of the cells.
set clock_wire_layer M5
set cts_buffers {BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_cluster_size 20
set cts_cluster_diameter 40

# Timing repair after the tree, at SS and FF, in ps
# The hold margin covers the 4 to 6 ps that hold inside a block loses in flat timing at the top.
set setup_margin 5
set hold_margin 5

# Global routing: share of each layer's tracks held back for detailed routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}

# Timing ECO on the routed database, in ps
# Repair runs when hold at FF is below the target or setup at SS is negative, with these margins.
set eco_hold_target 2.0
set eco_hold_margin 5.0
set eco_setup_margin 2.0
