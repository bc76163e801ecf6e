# wbm flow settings of the 1 GHz grade (GRADE=1g): the base's settings, and what the grade changes
source flow/settings.tcl

# core_clk at 1 GHz; the functional SDC takes this period and the grade's port budgets
set synth_period_ps 1000
