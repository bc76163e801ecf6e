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
set core_aspect      1.4
set core_width       205.308
set core_height      146.610
set core_margin      2.16
set macro_halo       2.0
set macro_pin_channel 8.0
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set bus_layer        M7
set bus_track_period 3

# Routing
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}

# Scan
set scan_chains_core 7
set scan_chains_reg  1
set scan_exempt_cell DFFASRHQNx1_ASAP7_75t_R

# Placement
set place_vts        {RVT LVT SLVT}
set place_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set place_density    0.50
set place_padding    1
