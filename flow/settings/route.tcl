# global routing
set routing_adjustment 0.25
set hold_margin 10

# detailed routing starts only above this setup slack at global routing (ps)
set route_least_slack -20

# post-route repair (ps)
set eco_hold_margin 5
set shift_hold_margin 10

# filling, in each threshold flavour so every implant row is closed
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
