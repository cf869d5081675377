# Anglesite-CABAC layout settings, by stage

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
# The kit's delay cells, barred by the platform's *xp* pattern, are freed for hold repair alone:
# they give more delay for their area than a buffer, and the slow falling edge that they put on a
# scan input only lowers that pin's falling-data hold time within its table.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* *_ASAP7_75t_R}
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
set core_utilization 0.60
set aspect_ratio 1.6
set core_margin 1.08
set north_band_margin 2.0
set south_band_margin 1.2

# Short revision: the proxy encoder's strip takes 3% of the tall height (6.33 um) off the south
# edge, so the core gives up 24 rows (6.48 um). An even count keeps the rails in the same order.
set short_rows 24
set short_utilization 0.65
# The west tap's branches are levelled one step (20 ps) ahead of the others. On the routed short
# layout its register tree came 38 ps after the other taps' mean, as hold repair and routing in the
# crowded west corner added more there than under the engines.
set short_clock_tap_leads {west 20}
# Delay cells that level a gated branch stand at the driver of the gate's clock net, not at the gate.
# A staging buffer's gate in the south edge row, beside the SRAMs, had its two delay cells legalized
# 22 um away, which added 47 ps of wire and a 66 ps edge at the gate.
set short_clock_gate_delays_at_driver 1
# 1,200 MHz grade: a tap stands at least one strap pitch clear of any macro halo in its rows. Rows
# that start at a halo reach their first strap connection 3.4 to 3.6 um in, so a tap legalized onto
# that stub, with its delay cells and SRAM buffers, drew its current from one end of the rails
# (release 1.1's worst static drop, 1.45% at the west tap against 0.96% elsewhere; run 021).
set grade_clock_tap_clearance 5.4

# Macros and channels
set macro_halo 1.0
set macro_pin_layer M4
set channel_density 0.6
set channel_escape 1.5
set hold_buffers_per_input 5
set clock_entry_width 6.0
set ring_channel_min 8.0
set channel_extra_max 3.0
set logic_macro_corridor 8.0

# Pins
set pin_band_height 64.0
set pin_centre_span 30.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set via_cut_pitch_m6_m7 0.078

# Taps
set tap_distance 25

# Scan
set scan_chains 16
set scan_ring_chain 15
set scan_core_clock core_clk
set scan_ring_clock ring_clk
set async_ports {core_rst_n ring_rst_n}
# Chains run through one clock branch after another, each walked in bands of this height (um).
set scan_snake_pitch 5.4

# Placement
set place_density 0.62
set setup_repair 1

# Clock tree: SLVT buffers and gates, for insertion (LVT gave 378 to 390 ps at SS against the
# 380 ps cap); the delay cells that level the branches stay LVT
set clock_gate_vt SL
set clock_corners {slow fast}
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_root_cell BUFx24_ASAP7_75t_SL
set clock_tree_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_trunk_layers M6-M7
set clock_wire_layer M5
set clock_max_skew 40
set clock_sink_slew 70
set clock_tap_gap 2.0
# Hold margins. Since the port delays refer to the fast corner's own register nearest the mean
# arrival, chosen on the stage's wires, a routed repair session reads the release 1.0 layouts'
# hold at FF within -8.4 to +6.4 ps (tall) and -9.1 to +7.4 ps (short) of sign-off at the ports
# and within -3.9 to +6.3 ps at the scan inputs (run 016). Aiming 8 ps over covers the flow's
# largest optimism. Placement estimates read the scan inputs within -3.5 to +2.0 ps of sign-off
# (5% to 95%), so the tree aims at the same 8 ps and the routed repair tops up the rest.
set hold_margin 8
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_delay_step 20
set clock_level_rounds 4
set clock_sram_cell BUFx12f_ASAP7_75t_SL
set clock_sram_pin_cell BUFx12f_ASAP7_75t_SL
set clock_gate_fanout 64

# Routing
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set gds_allow_empty {fakeram.*}
set routed_hold_margin 8
