# wbm flow settings of the 1 GHz grade (GRADE=1g): the base's settings, and what the grade changes
source flow/settings.tcl

# core_clk at 1 GHz; the functional SDC takes this period and the grade's port budgets
set synth_period_ps 1000

# Clock tree
# Port registers must lie within 50 ps of the mean arrival, and the tree is held to 45 ps before routing.
# One clock buffer or one level of the tree moves a register by about 30 ps, so registers further than
# 15 ps inside the 45 ps window are moved toward the mean.
set port_window_ps   45
set port_early_ps    [expr {$port_window_ps - 15}]
set port_late_ps     [expr {$port_window_ps - 15}]
set gate_clone_reach 60.0

# Power grid
set grid_m8_width    0.48
set grid_two_port_m5_pitch 4.18
# Macro power for IR rises with the clock
set ir_macro_power_mw {fakeram_256x64 1.77 fakeram_256x128 2.95 fakeregfile_128x64 1.18 fakeregfile_64x64 1.18}
