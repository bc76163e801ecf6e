# Route guard on a cut-down router report, for an ECO that rerouted two nets and added one cell
source flow/route_guard.tcl
lassign $argv report count
set nets {u_gate.u_grant_arb.any_all_ungated\[3\] u_gate.flush_priority_n_buffered}
set cells {u_gate.u_grant_arb.any_all_mask_3}
route_guard $report $nets $cells $count
