source flow/common.tcl
open_stage pdn

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage global
