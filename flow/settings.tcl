# wbm flow settings, read by every stage and by the floorplan check

# Design
set design           wbm
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set threads          7

# Synthesis
set synth_corner     SS
set synth_vts        {RVT LVT}
set synth_period_ps 1176
set synth_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set clock_gate_cell  ICGx1_ASAP7_75t_R
set clock_gate_min   4
set slvt_max_share   0.25

# Floorplan
# The outline was fixed at RTL freeze from the frozen netlist: 1.4:1 for 50% starting utilization.
set core_utilization 0.50
# Synthesized cells and macros at the floorplan, and all cells once placed
set utilization_target {0.45 0.55}
set placed_utilization_max 0.65
set core_aspect      1.4
set core_width       205.308
set core_height      146.610
set core_margin      2.16
set macro_halo       2.0
set macro_pin_channel 8.0
# The south macros' context macros from the core's west edge, as a fraction of its width; each is followed
# east by its two-port pair
set macro_south_x    {u_cmd_ctx_ram 0.14 u_cpl_ctx_ram 0.42}
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set bus_layer        M7
set bus_track_period 3

# Power grid
# M8 strap width, and the two-port macros' own M5 pitch (empty: the core's straps cross them)
set grid_m8_width    0.288
set grid_two_port_m5_pitch {}
# Macro power added to the Liberty power for IR analysis, mW per macro
set ir_macro_power_mw {fakeram_256x64 1.5 fakeram_256x128 2.5 fakeregfile_128x64 1.0 fakeregfile_64x64 1.0}

# Clock tree
# Port registers earlier than port_early_ps before the mean arrival get a clock buffer of their own, up to
# port_early_rounds in series while they stay early, and those later than port_late_ps move up a level (0 leaves
# them). Gates are cloned per group of flops within gate_clone_reach um (0 leaves the gates where placement put
# them).
set port_early_ps    30
set port_late_ps     0
set port_early_rounds 1
set gate_clone_reach 0

# Routing
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
# Options of the global route's repair_design (empty: its defaults)
set grt_repair_design {}

# Scan
set scan_chains_core 7
set scan_chains_reg  1
set scan_exempt_cell DFFASRHQNx1_ASAP7_75t_R

# Placement
set place_vts        {RVT LVT SLVT}
set place_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set place_density    0.50
set place_padding    1

# Spare cells
# A grid of general clusters over the core, and a field of the flush priority's own cells over the arbiter's
# any-term cells and the flush entries, sized so that each of the edit's cells finds a spare of its own cell
# within spare_reach of its site. The field's loop clusters hold its SLVT gates; a priority cluster holds a
# scan flop and the RVT gates of its next state, since a grid flop 14 um away cost the loop 38 ps.
set spare_grid_pitch 20.0
set spare_grid_cells {NAND2x1 NOR2x1 AND2x2 OR2x2 INVx1 AOI21x1 OAI21x1 AOI22x1 BUFx4 SDFHx1}
set spare_grid_vt    R
set spare_flop_cell  SDFHx1_ASAP7_75t_R
set spare_field_cells {AND3x2 AND3x2 AND3x2 AOI21x1 AOI21x1 NOR2x1 OR4x1 BUFx6f BUFx8}
set spare_field_vt   SL
set spare_priority_cells {SDFHx1 AND2x2 NAND2x1}
set spare_priority_vt R
set spare_field_radius 8.0
set spare_reach      15.0
set spare_tie_cell   TIELOx1_ASAP7_75t_R
