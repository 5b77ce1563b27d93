# platform
set design scu
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram7_2048x39}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

# libraries by corner: slow for setup, fast for hold, typical for the timing
# views only
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF
set threshold_flavours {RVT LVT SLVT}
proc corner_libraries {corner} {
  global lib_dir corner_tag threshold_flavours macro_masters
  set tag $corner_tag($corner)
  set files {}
  foreach vt $threshold_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# cells kept out of optimization: the platform's weak cells, scan and gate
# cells (added by script only) and the flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
