source flow/settings.tcl

# The final DEF read afresh, as sign-off reads it: a branch that meets its net only where the router's copy of
# a wire lies on the net's own shows up here as a net in two pieces.
foreach lef $lef_files {
    read_lef $lef
}
read_def build/metal/final/clu.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/metal/check.spef
