source [file join [file dirname [info script]] common.tcl]

set corner $::env(REPORT_CORNER)
set spef [expr {[info exists ::env(SRAM_PATHS_SPEF)] ? $::env(SRAM_PATHS_SPEF) : "build/signoff/scu/parasitics/SS.spef"}]
set out_dir [expr {[info exists ::env(SRAM_PATHS_DIR)] ? $::env(SRAM_PATHS_DIR) : "build/sram-paths"}]
file mkdir $out_dir

# final layout with its extracted parasitics
if {![file readable $flow_dir/final.odb]} {
  error "sram paths: no final layout at $flow_dir/final.odb"
}
if {![file readable $spef]} {
  error "sram paths: cannot read parasitics $spef; run sign-off on the final layout or name a SPEF in SRAM_PATHS_SPEF"
}
if {[file mtime $spef] < [file mtime $flow_dir/final.odb]} {
  error "sram paths: $spef is older than $flow_dir/final.odb and may belong to an earlier layout"
}
set ::clock_tree_built 1
read_stage final $corner
set_propagated_clock [all_clocks]
read_spef $spef
reread_sdc

# macros by role
# The statistics banks hold the background unit's read-modify-write words,
# the survivor memory the traceback's survivor words and the label memory its
# stored labels and counts.
set role_wrappers {statistics {u_stats0 u_stats1} survivors {u_survivor} labels {u_labels}}
set role_counts {statistics 8 survivors 4 labels 4}
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set role ""
  if {[regexp {^u_lane[0-3]\.(\w+)\.u_macro$} [$inst getName] -> wrapper]} {
    dict for {name wrappers} $role_wrappers {
      if {$wrapper in $wrappers} {
        set role $name
      }
    }
  }
  if {$role eq ""} {
    error "sram paths: macro [$inst getName] serves no known role"
  }
  dict lappend macros $role $inst
}
dict for {role count} $role_counts {
  set found [expr {[dict exists $macros $role] ? [llength [dict get $macros $role]] : 0}]
  if {$found != $count} {
    error "sram paths: $found $role macros found, $count expected"
  }
}

proc macro_pins {insts pattern} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc clock_arrival {pin min_max} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
  if {$clock_pin eq "NULL"} {
    error "sram paths: [$inst getName] has no clock pin"
  }
  return [get_property [sta::db_to_sta_pin $clock_pin] arrival_${min_max}_rise]
}

# table layout
set columns {
  role 10 macro 7 pins 12 check 5 corner 6 {slack (ps)} 10 {start point} 62 {end point} 62
  {macro clock (ps)} 16 {flop clock (ps)} 15
}
proc table_line {cells} {
  global columns
  set line {}
  foreach {name width} $columns cell $cells {
    if {[string length $cell] > $width} {
      error "sram paths: '$cell' is wider than the $name column"
    }
    lappend line [format %-*s $width $cell]
  }
  return [string trimright [join $line "  "]]
}
set border [table_line [lmap {name width} $columns {string repeat = $width}]]

# worst setup and hold path of every role and pin group
# The clock arrivals are those that the check uses: late at the launching
# clock pin and early at the capturing one for setup, the other way round for
# hold.
set pin_groups {address addr_in* data wd_in* {write enable} we_in {chip enable} ce_in {read data} clk}
set rows {}
set missing {}
set paths_file $out_dir/sram_paths.$corner.paths.rpt
close [open $paths_file w]
foreach role [dict keys $role_wrappers] {
  set insts [dict get $macros $role]
  set kind [regsub {^fakeram7?_} [[[lindex $insts 0] getMaster] getName] ""]
  foreach {group pattern} $pin_groups {
    set pins [macro_pins $insts $pattern]
    set into [expr {$pattern ne "clk"}]
    set selection [expr {$into ? [list -to $pins] : [list -from $pins]}]
    foreach {check delay} {setup max hold min} {
      set ends {}
      if {[llength $pins] > 0} {
        set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -endpoint_path_count 1]
      }
      if {[llength $ends] == 0} {
        lappend missing "$role $group $check"
        lappend rows [list $role $kind $group $check $corner_tag($corner) "no path" "\\-" "\\-" "\\-" "\\-"]
        continue
      }
      set worst [lindex $ends 0]
      foreach path_end $ends {
        if {[get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      set start [get_property $worst startpoint]
      set end [get_property $worst endpoint]
      set capture [expr {$delay eq "max" ? "min" : "max"}]
      if {$into} {
        set flop_clock [clock_arrival $start $delay]
        set macro_clock [clock_arrival $end $capture]
      } else {
        set macro_clock [clock_arrival $start $delay]
        set flop_clock [clock_arrival $end $capture]
      }
      lappend rows [list $role $kind $group $check $corner_tag($corner) \
        [format %+.1f [get_property $worst slack]] "``[get_full_name $start]``" "``[get_full_name $end]``" \
        [format %.1f $macro_clock] [format %.1f $flop_clock]]
      set paths [open $paths_file a]
      puts $paths "$role $group $check, $corner_tag($corner)"
      close $paths
      report_checks -path_delay $delay {*}$selection -group_path_count 1 -format full_clock_expanded >> $paths_file
    }
  }
}

set table [open $out_dir/sram_paths.$corner.rst w]
puts $table $border
puts $table [table_line [dict keys $columns]]
puts $table $border
foreach row $rows {
  puts $table [table_line $row]
}
puts $table $border
close $table

if {[llength $missing] > 0} {
  error "sram paths: no path at $corner_tag($corner) for [join $missing {, }]"
}
puts "sram paths: [llength $rows] groups at $corner_tag($corner), worst setup\
  [format %+.1f [worst_slack -max]] ps and hold [format %+.1f [worst_slack -min]] ps over the whole block"
