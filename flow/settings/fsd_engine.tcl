# libraries
set vt_flavors {R L SL}
set macro_masters {fakeram7_64x256 fakeram7_128x64}

# floorplan
# flow/outline.py derives the outline from the routed cell area of the
# first full build (8,748.6 um2 with taps) at 52% utilization, and shapes it
# for a 2:1 top of three columns
set die_size {196.128 124.74}
set core_margin 1.08
set utilization_limit 0.52

# macro placement
# column: west or east edge; slot: north (flush with the top), below (under the
# north one) or south (flush with the bottom); pins face the core in both columns
set macro_plan {
  {fakeram7_64x256 {*g_bank\[0\].u_beat0_sram*}  west north MY}
  {fakeram7_64x256 {*g_bank\[1\].u_beat0_sram*}  west below MY}
  {fakeram7_64x256 {*g_bank\[0\].u_beat1_sram*}  east north R0}
  {fakeram7_64x256 {*g_bank\[1\].u_beat1_sram*}  east below R0}
  {fakeram7_128x64 {*u_ring_low_sram*}         west south MY}
  {fakeram7_128x64 {*u_ring_high_sram*}        east south R0}
}
set macro_halo 2.0
# Abutted, the lowest pin of the upper sram (48 nm above its edge) had no
# M4 access clear of the lower one's obstruction.
set macro_stack_gap 0.096
set tap_distance 25

# hold buffers for the sram inputs go beside the pin edge
set hold_room_width 3.0

# pin placement
# Each edge lists its ports in order, west to east or south to north, with
# the layer, the pitch and the port at the middle of the edge.  At 0.192 um
# (four M5 tracks, three M7 tracks of the top) every pin lies within 12 nm
# of an M7 track of its own, so the north row's buses cross the south row on
# straight M7 tracks.  At 0.096 um these buses took two M7 tracks in three
# and the route estimate ran over what detailed routing can fill there.
set pin_plan {
  {south M5 0.192 clk {
    rld_data[*] rld_valid rld_tile_end rld_bank_credit
    cfg_mod[*] cfg_scale[*] cfg_clip[*]
    rst_n scan_en test_mode scan_in[*]
    clk
    scan_out[*] eng_ready sts_perm_error
    rxv_data[*] rxv_valid rxv_pad rxv_credit
    llr_data[*] llr_valid llr_credit
  }}
}
# The top's M7 straps cross the engine every 5.4 um from 3.0 um, VDD and
# VSS in turn, so no pin stands within 0.4 um of a strap's center and the
# north row's buses keep straight M7 tracks between them.
set pin_keepout {{south 5.4 3.0 0.40}}

# power grid
set supply_pin_layer M6
set rail_width 0.018
set strap_m5 {0.12 5.4 0.3}
set strap_m6 {0.288 5.4 0.513}
set sram_strap_m5 {0.12 2.7 1.35}

# scan
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {}
set scan_enable_fanout 64
set scan_gate_runs 0

# placement
set routing_layers {M2 M6}
set routing_adjustment 0.25
set place_density 0.62
set setup_margin 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# clock tree
set clock_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set port_buffer_cell BUFx4_ASAP7_75t_R
set slew_margin 5
# Routing took 5 ps of hold at the fast corner, and flat timing reads hold
# inside a block 4 to 6 ps worse than the block alone.
set hold_margin 15
set hold_options {}

# routing and fill
# each threshold voltage has fillers of its own implant
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
