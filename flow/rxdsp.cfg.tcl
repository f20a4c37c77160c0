# Top level settings

# Synthesis: engines and memories are black boxes
set design rxdsp
set black_boxes {rxdsp_engine}
set abc_delay_ps 700
set clock_gate_min_flops 4

# Constraints
set sdc_func constraints/rxdsp_func.sdc
set sdc_shift constraints/rxdsp_shift.sdc

# Routing layers: signals up to M7, the clock trunk on M6 and M7, supply on M8 and M9
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set supply_pin_layer M9
set strap_layers {M8 M9}

# Clock inputs of the root scan muxes, kept as built
set clock_root_pins {*_mux.u_cell/A1 *_mux.u_cell/B1}

# Floorplan table: die width 4 w + 3 channels + 2 side margins, height 2 h + spine + 2 edge margins
set channel_max 12.0
set side_margin 9.0
set edge_margin 5.0
set spine 32.0
set core_margin 1.08
set macro_halo 2.0

# Engines: engine e in column e mod 4 from the west, row e / 4 from the south
# The south row is placed R0 and the north row MX, so both pin edges face the spine.
set engine_master rxdsp_engine
set engine_columns 4

# Memories in the spine by role, west to east, left edges as offsets from the die centre in um
# Input memories face east to the dealer, the coefficient pair faces the store between them,
# and the reorder memories face west to the collector.
set memory_roles {
  input       fakeregfile_64x64 {*input*}   {-100.0 MY -84.0 MY -68.0 MY -52.0 MY}
  coefficient fakeregfile_32x46 {*coef*}    {-16.08 MY 10.0 R0}
  output      fakeregfile_64x64 {*output*}  {40.0 R0 56.0 R0}
}

# Pins by interface: side, and the span along it
# Spans are measured on the floorplan: south_row and spine in height, west_corner (the west margin),
# west_end (under the first engine) and centre (centre_span about the middle channel) in width.
set pin_layer_horizontal M6
set pin_layer_vertical M7
set pin_groups {
  converter {adc_data* clk_adc rst_adc_n}                    left   south_row
  clock     {clk_core}                                       bottom west_corner
  test      {rst_core_n clk_scan scan_mode scan_en scan_in* scan_out*} bottom west_end
  soft_bits {fec_*}                                          right  spine
  config    {s_axi_* cfg_phase sleep_*}                      top    centre
}
set centre_span 60.0

# Power grid: M8 and M9 straps over the whole die, M5 straps down to the rows' rails
# M5 repeats every 5.4 um, so that every row window beside a macro, 5.9 um at the least, holds
# one strap of each net.
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0}
set m8_strap {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0}
set m9_strap {-width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0}
set memory_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5}
set cut_pitch {0.114 0.114}

# Placement
# The buffers that timing-driven placement tries are dropped: it leaves them over the engines,
# where no row can take them, so repair_design buffers the long nets after legalization instead.
set place_density 0.55
set keep_placer_buffers 0

# The placer's bins are coarser than a channel, so it leaves registers of the north pins in the
# middle channel; the first legalization may move them up to 800 rows, back into the spine.
set legalize_displacement {1000 800}
