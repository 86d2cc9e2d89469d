# libraries
set vt_flavors {R L SL}
set macro_masters {fsd_engine}

# floorplan
# flow/outline.py derives the 2:1 outline from the engine's, with channels
# under 12 um and 10 um margins
set die_size {632.736 316.3680}
set core_margin 1.08
set utilization_limit 0.60

# block placement
# Engines 2c and 2c+1 share column c, the even one in the south row, as the
# deal and merge pipelines along the strip are built.  All stand in R0, with
# origins on a 0.192 um step common to the M5, M6 and M7 tracks.
set block_grid {fsd_engine 3 2}
set block_pattern {*g_engine\[%d\].u_engine}
set block_column {$index / 2}
set block_row {$index % 2}
set block_origin {10.176 44.736}
set block_pitch {208.128 136.704}
set macro_halo 2.0
set tap_distance 25

# the top's own cells stay in a strip at least this high between the south
# row and the 10 um margin
set strip_height 33.0

# pin placement
# Each edge lists its ports in order, west to east or south to north.  The
# south buses follow the receiver's port lists, the r load west, then the
# received vector, then the llrs east.  The west group stands beside the
# strip, where the apb, reset and scan logic lies.
set pin_plan {
  {south M5 0.48 s_rxv_tdata[64] {
    s_rld_tdata[*] s_rld_tvalid s_rld_tready s_rld_tlast
    s_rxv_tdata[*] s_rxv_tvalid s_rxv_tready s_rxv_tlast
    m_llr_tdata[*] m_llr_tvalid m_llr_tready m_llr_tlast
  }}
  {west M4 0.24 21.0 {
    apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
    apb_prdata[*] apb_pready apb_pslverr
    pclk presetn
    scan_en test_mode scan_in[*] scan_out[*]
    rst_n clk
  }}
}

# power grid
set supply_pin_layer M9
set rail_width 0.018
set strap_m5 {0.12 5.4 0.3}
set strap_m8 {1.6 10.8 2.0}
set strap_m9 {1.6 10.8 2.0}
# M7 straps join each engine's M6 pins to the M8 straps above, 0.544 um
# wide, one every 5.4 um across the engine, VDD and VSS in turn.  The
# engine's pins leave a window under each, so the north row's buses keep
# straight M7 tracks between them.  Width, pitch of each supply, offsets in
# the engine and straps at each offset
set block_strap_m7 {0.544 10.8 {3.0} 18}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# A stack from an M5 strap to an M8 strap took twenty rows of cuts, whose M6
# landing broke the 0.64 um width limit and whose top V7 lost its M7
# enclosure.  Six rows keep the landing at 0.44 um.
set stack_max_rows 6

# scan
set scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# synchronizer flops stay out of the chains
set scan_exclude {*.u_*_sync.stage*}
set scan_enable_fanout 64
# The strip's flops hang on some sixty clock gates, whose branches differ
# by up to 50 ps, and chains by location alone took 16,000 hold buffers on
# the scan inputs of the merge.
set scan_gate_runs 1

# placement
set routing_layers {M2 M7}
set routing_adjustment 0.25
# Below M7 the top routes only in the strip and the channels, so its
# horizontal layers keep a small reserve.  Release 1.0 routed the strip
# without a fault where the global estimate ran to 112% of what a reserve
# of 0.15 leaves, that is to 95% of the tracks, so the reserve is 0.05.
set layer_adjustments {M2 0.05 M4 0.05 M6 0.05}
# The strip's own cells fill about a fifth of its rows.  At 0.35 they spread
# along the strip rather than packing under the middle column at 0.5, which
# eases the horizontal layers there.
set place_density 0.35
# Timing-driven placement times the boundary with ideal clocks and left
# 7,653 buffers on the engine buses, most of them on paths that the built
# tree meets by over 100 ps, so the top places for wire length alone and
# repairs after detailed placement and after the tree.
set place_options {-routability_driven}
# Routed setup came out from 4 ps under to 28 ps over the global-route
# estimate, so repairs keep 10 ps in hand.
set setup_margin 10
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# clock tree
# A trunk of BUFx16f stages up to 210 um apart, on M6 and M7, reaches a tap
# under each column (flow/clock_trunk.tcl).  Stages of 210 um reached the
# outer taps 25 ps sooner than stages of 105 um (254 against 279 ps at SS,
# extracted).  The horizontal trunk runs on M6, whose resistance sets most of
# its delay, so its wires are three times as wide as the layer's own.
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_trunk_step 210
set clock_trunk_layers {M6 M7}
set clock_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
# The engines' clock pins are joined to the taps after the tree, each by a
# driver at its tap and delay cells before the pin, whose count and kind
# flow/clock_balance.tcl derives at SS and FF from the engine's timing
# views.  pclk gets its delay cells the same way, since scan test runs it in
# phase with clk.  Each pair mixes a kind that slows down at SS about as
# much as the clk tree with one that slows down more.
set engine_clock_driver BUFx16f_ASAP7_75t_L
set engine_delay_kinds {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL HB2xp67_ASAP7_75t_R}
set strip_delay_kinds {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL HB2xp67_ASAP7_75t_R}
set pclk_delay_kinds {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL HB4xp67_ASAP7_75t_R}
set clock_delay_most 24
# about half the delay of the smallest delay cell, so that a chain settles
set clock_balance_tolerance 8.0
set port_buffer_cell BUFx4_ASAP7_75t_R
# a net in the top's strip ended 0.6 ps over the 320 ps slew limit at SS
set slew_margin 5
set hold_margin 15
# Routing took 10 to 25 ps of hold from the crossings between pclk and clk
# and from the deal's scan paths at FF, where the global-route estimate had
# the clk tree early, so hold is repaired again on the routed wires.
set routed_hold_margin 10
set strip_rebalance_kind BUFx4f_ASAP7_75t_SL
set engine_scan_hold_cell HB4xp67_ASAP7_75t_R
set engine_scan_drive_cell BUFx4f_ASAP7_75t_R
set hold_options {}
# Hold repair pads the input ports, whose delay counts from the mean clock
# arrival with the derates on all of it, by about 70 ps at the fast corner.
# The kit's delay cells do that in half the cells that buffers take.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing and fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
