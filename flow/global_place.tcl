# Global placement of wbm
source flow/common.tcl
source flow/pins.tcl
load_stage $out/3_pdn.odb

# A quick quadratic placement without the pins, so that the pins can follow their logic within
# their regions
global_placement -skip_io -skip_nesterov_place -density $place_density -pad_left $place_padding -pad_right $place_padding
pin_constraints
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Routability mode inflates cells where the routing estimate is crowded (the north-west corner, where the
# write data turns from the west pins to the north pins).
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

estimate_parasitics -placement
report_worst_slack -max > $reports/global_place_timing.txt
report_tns >> $reports/global_place_timing.txt
save_stage 4_global_place
