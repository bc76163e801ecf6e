# Design-rule check of one window of a routed database, in a session of its own (used by flow/eco.tcl)
#
# drt::check_drc in the session that routed keeps the router's own view, in which the held nets are special
# wiring, and there it found none of the corner-spacing and end-of-line markers that a fresh reading shows.
source flow/common.tcl
read_views
read_db $::env(ECO_CHECK_DB)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT)
