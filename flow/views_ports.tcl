source flow/views_common.tcl

# PORTS WITH THE HAND-OFF CONSTRAINTS
# The netlist is timed with the hand-off constraints, its inner exceptions and the sign-off environment
# (drivers, loads, uncertainty, derates), so that its port slacks can be set beside those of sign-off.
read_design [list $views_dir/$view_name.sdc $views_dir/${design_name}_${mode}_inner.sdc \
    $checks_dir/${view_name}_environment.sdc]
report_worst_slack -max
report_worst_slack -min
write_port_slacks $checks_dir/${view_name}_ports_handoff.txt
