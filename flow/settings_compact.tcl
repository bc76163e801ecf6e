# wbm flow settings of the compact outline (GRADE=compact): the base's settings, and what the outline changes.
# The netlist is the base's synthesized netlist; clocks, ports, budgets, spares and scan chains are the base's.
source flow/settings.tcl

# Floorplan
# 1.4:1 for 65% utilization of the synthesized cells and macros (15,045.1 um2): 3,334 sites by 476 rows.
# One more row would take the die over its limit of 24,500 um2, so the outline has no room to grow.
set core_utilization 0.65
set utilization_target {0.64 0.66}
# Scan flops, taps, spares and port buffers take the placed figure to about 70%
set placed_utilization_max 0.72
set core_width       180.036
set core_height      128.520
# The two-port pairs keep the base's place against the M9 straps, which count from the core's west edge:
# the free-slot pair 21.6 um (one M9 period) west of its base position, the completion pair likewise.
set macro_south_x    {u_cmd_ctx_ram 0.03985 u_cpl_ctx_ram 0.359}

# Power grid: the grade's two M5 straps of each net across each two-port macro
set grid_two_port_m5_pitch 4.18

# Spare cells: the base's 43 general clusters, on a grid of 14.9 um by 16.2 um over the smaller core
set spare_grid_pitch {14.9 16.2}

# Clock tree: port registers more than 30 ps late move up a level, as on the 1 GHz grade, because the latest
# port register sets the window here (77.0 ps at the trial's global route, 4.3 ps more than the base's)
set port_late_ps     30
set port_early_rounds 4

# Global route: slews 10% under the limit, because one net driven by a BUFx10 in SLVT came out of the detailed
# route 6% over it at FF (0.338 ns) after a global route repair that had it within the limit
set grt_repair_design {-slew_margin 10}

# Placement: the cells with their one-site padding and the pins' share need 0.73 of the free rows, and the
# placer falls back to uniform density below that.
set place_density    0.74
