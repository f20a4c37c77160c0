# Top level settings

# Synthesis: engines and memories are black boxes
set design rxdsp
set black_boxes {rxdsp_engine}
set abc_delay_ps 700
set clock_gate_min_flops 4

# Registers that synthesis must not merge
# The cfg_phase port register holds the same value as the clk_cfg divider. Merged, the port is
# driven from the divider, which the trunk clocks at the tree centre ahead of the tree, and the
# port's register sits 291 ps from the mean arrival (run T7).
set keep_registers {u_clocking.divider u_clocking.cfg_phase}

# Constraints
set sdc_func constraints/rxdsp_func.sdc
set sdc_shift constraints/rxdsp_shift.sdc

# Routing layers: signals up to M7, the clock trunk on M6 and M7, supply on M8 and M9
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
set strap_layers {M8 M9}

# Functional clock inputs of the root scan muxes, kept as built
# The clk_scan inputs are left to repair, which buffers the net from the clk_scan pin to the three
# muxes (585 ps of slew with it untouched, in a trial on run T7).
set clock_root_pins {*_mux.u_cell/A1}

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
# The input memories stand in two pairs, each pair the two memories that one lane of the dealer
# reads (0 and 2, 1 and 3), west pair facing east and east pair facing west, across a gap for the
# dealer's lane muxes and staging registers; the coefficient pair faces the store between them,
# and the reorder memories face west to the collector.
set memory_roles {
  input       fakeregfile_64x64 {*input*}   {-110.0 MY -55.64 R0 -94.0 MY -39.64 R0}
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
# one strap of each net. The M5 straps are 0.312 um wide, so that each via stack up to M8 holds
# three columns of cuts.
# M8 and M9 carry no signal, so they are wide: the static drop of run T7 (5.24%) came mostly from
# spreading the spine's current through M8 straps of 1.6 um every 10.8 um and M9 straps of 1.6 um.
# M8 stays within its 2.0 um width limit and 1.0 um wide-metal spacing.
# The M5-to-M8 stacks keep at most five rows of cuts, so that their M6 pads stay within M6's
# 640 nm width limit whatever the M8 strap's width (1,203 M6.W.2 markers with full-height stacks
# under 1.6 um straps, run T7).
set rail_width 0.018
set m5_strap {-width 0.312 -spacing 2.388 -pitch 5.4 -offset 0.8}
set m8_strap {-width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0}
set m9_strap {-width 3.2 -spacing 2.2 -pitch 10.8 -offset 2.0}
set cut_pitch {0.114 0.114}
set stack_max_rows 5

# The spine's M5 straps end at least this far from the engines' pin edges, in um
# pdngen began the M5 VDD straps 0.12 um above the south engine row's edge, where the engines' M5
# signal pins end, and run T13 carried six router violations and an LVS short there (M5 beside
# VDD at y = 118.35 um). The rows stop 2 um from every macro (the tap cells' halo), so the cut
# ends feed no row. A halo on the engines' grid does the same but leaves pdngen channels it cannot
# repair (PDN-0179) in the edge margins.
set engine_edge_clearance 1.0

# Memories that keep a stack under every M8 strap over them, halos included; elsewhere in the spine
# only every other strap has stacks. With these two roles the sign-off drop check on run T9's
# global-route database read 1.60% on VSS (3.24% with thinned stacks over every memory).
set spine_full_stack_roles {coefficient output}

# Memory straps: 0.408 um wide, VDD and VSS side by side over each macro's centre, every 2.16 um
# The sign-off drop check feeds a memory's 3 mW into one node of its pin stripe nearest the
# macro's centre, so the vias and stacks beside the centre carry it. With 0.216 um straps at an
# offset of 0.5 um, the command read 5.09% (VSS) and 3.00% (VDD) at the memories on run T9's
# global-route database; with these, 3.24% and 2.44% on the same database.
set memory_straps {
  fakeregfile_64x64 {-width 0.408 -spacing 0.072 -pitch 2.16 -offset 1.556}
  fakeregfile_32x46 {-width 0.408 -spacing 0.072 -pitch 2.16 -offset 0.436}
}

# Placement
# The buffers that timing-driven placement tries are dropped: it leaves them over the engines,
# where no row can take them, so repair_design buffers the long nets after legalization instead.
set place_density 0.55
set keep_placer_buffers 0

# The placer's bins are coarser than a channel, so it leaves registers of the north pins in the
# middle channel; the first legalization may move them up to 800 rows, back into the spine.
set legalize_displacement {1000 800}

# Clock trunk and top clock tree
# Repeaters stand no further apart than the pitch along the trunk's route; 140 um of M6 or M7
# per SLVT BUFx12f gave the least delay from the pin to the gates. The regional gates and the
# clk_core mux take the SLVT cells of their kind, ICGx4 for the gate, which drives the engine's
# clock pin.
set trunk_core_mux u_clocking.u_core_mux.u_cell
set trunk_cfg_mux u_clocking.u_cfg_mux.u_cell
set trunk_adc_mux u_clocking.u_adc_mux.u_cell
set trunk_mux_cell AO22x2_ASAP7_75t_SL
set trunk_buffer_cell BUFx12f_ASAP7_75t_SL
set trunk_repeater_pitch 140.0
set regional_gate_cell ICGx4_ASAP7_75t_SL
set trunk_delay_cell BUFx4_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx12f_ASAP7_75t_L
set memory_clock_buffer BUFx8_ASAP7_75t_L
set divider_inverter_cell INVx4_ASAP7_75t_SL

# Leaves of the top's tree that arrive this far inside the skew target from the latest sink are
# left alone; earlier ones get a delay buffer.
set leaf_trim_margin 30.0

# Sinks of a leaf further than this from its driver, in um, get a buffer of their own
set leaf_sink_reach 40.0
set leaf_split_cell BUFx4_ASAP7_75t_L

# Route the clock nets above the leaves on M6 and M7
# The global router keeps this layer range for clock nets that drive only buffers and gates, so
# the trunk and the upper levels of the tree stay on M6 and M7 and the leaves use every layer.
set min_clock_layer M6

# Clock wire estimates before routing
# Later stages estimate every clock wire on M5. The trunk's own stage and the arrival check use
# M6 and M7, where the trunk runs; the leaves are short enough that their delay follows
# capacitance, which differs by under 15% between these layers and M5.
set clock_wire_layer M5
set trunk_wire_layers {M6 M7}

# Timing repair after the tree, in ps
set tree_setup_margin 5
set tree_hold_margin 10

# Clock targets at each corner, in ps
set gate_spread_max 30.0
set core_insertion_max 600.0
set cfg_insertion_max 715.0
set core_skew_max 100.0

# Timing repair after global routing, in ps
# Hold is left to the ECO on extracted parasitics. At global route, with about 1400 endpoints
# inside the margin (both corners in one session), the hold repair made no progress in 15 minutes.
set setup_margin 5
set hold_margin 5
set global_route_hold_repair 0

# Global routing: share of each layer's tracks held back for detailed routing
# M6 and M7 keep more. Over the memories M6 is the only horizontal layer that the spine's buses and
# the clock nets above the leaves can take, and both layers are under 10% used.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1 M7 0.1}
# The input memories' 64 read-data pins lie in the lowest 6.1 um of each memory's pin edge, so their
# nets enter the 2.2 um band between the south engine row and the memories. The global router took
# the band's M2 and M4 tracks at the full capacity of its cells, which also cover the engine's and
# the memory's obstructions, and the detailed router left 100 of run T10's 125 violations there
# (x = 119.6 to 128.9 um, under input_memory[2]) on M2 to M4 and M6. The band's horizontal tracks
# are held back from the global router (flow/global_route_rxdsp.tcl), so that it takes the read
# nets up to M6 beside each memory; the detailed router may still use them to reach pins.
# Regions in um from the die's origin: x0 y0 x1 y1, then the layers held back there.
set route_hold_regions {
  {86.0 118.26 147.0 120.42} {M2 M4}
}

# Detailed routing: the last iteration, and whether violations left after it go on to the ECO,
# finishing and sign-off, whose layout check then fails on them (flow/detail_route_rxdsp.tcl)
# In run T9 the count fell from 13,217 to 100 over the first seven iterations, in about an hour,
# and from 100 to 79 over the next three, in two hours, each on one thread for most of its time.
set route_end_iteration 8
set route_carry_violations 1

# Timing ECO on the routed database, in ps
# Repair runs when hold at FF is below the target or setup at SS is negative, with these margins.
# Sign-off read hold at FF 8.4 ps below the flow's figure on run T7 (-5.1 ps against +3.3 ps), so
# the top's ECO aims 10 ps above zero.
set eco_hold_target 10.0
set eco_hold_margin 12.0
set eco_setup_margin 2.0
