# Untouched nets of the base that both ECO stages route again from the global route on, one name a line.
# Kept with their wires, they stop the detailed router with DRT-1231: the router computes the pins' access
# again among the held wiring, and a pin whose wire meets it away from every new access point has none in the
# worker that takes it (flow/eco_route.tcl). Names are those of the base's final database; a stage that stops
# at such a pin adds its net to access_nets.txt in its own folder and runs again (eco/eco.mk).
