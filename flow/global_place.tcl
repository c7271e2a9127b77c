# First global placement, timing and routability driven, before the chains are stitched

source flow/common.tcl
load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage global_place
