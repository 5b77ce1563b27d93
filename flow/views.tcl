source [file join [file dirname [info script]] common.tcl]

# abstract and timing views of the final block, one corner a session so that
# each view keeps its own corner's delays
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_stage final $corner $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.$corner.spef

file mkdir $flow_dir/views
if {$corner eq "slow"} {
  write_abstract_lef $flow_dir/views/scu.lef
}
write_timing_model $flow_dir/views/scu_$corner.lib
