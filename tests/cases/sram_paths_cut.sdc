# functional constraints with the label write enables cut, so that the sram
# path report finds no path in two of its groups and must fail
source constraints/scu_func.sdc
set_false_path -to [get_pins u_lane*.u_labels.u_macro/we_in]
