#!/usr/bin/env tclsh

proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}

set models [lassign $argv check netlist out_file]
if {[llength $models] == 0} {
  fail "no cell models given, so the kit's Verilog models were not found"
}
foreach path [concat [list $netlist] $models] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ports of every RVT cell model
set ports {}
foreach model $models {
  set handle [open $model]
  set text [read $handle]
  close $handle
  foreach body [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp -indices {module\s+(\w+)_ASAP7_75t_R\s*\(} $body range name_range]} {
      continue
    }
    set name [string range $body {*}$name_range]
    set body [string range $body [lindex $range 0] end]
    set declarations {}
    foreach {match direction names} [regexp -all -line -inline {^\s*(input|output)\s+([^;]+);} $body] {
      foreach port [split $names ,] {
        lappend declarations [string trim $port] $direction
      }
    }
    dict set ports $name $declarations
  }
}

# cell masters of the netlist
set handle [open $netlist]
set text [read $handle]
close $handle
set masters {}
foreach {match master} [regexp -all -line -inline {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s+\(} $text] {
  dict set masters $master 1
}
unset text
if {[dict size $masters] == 0} {
  fail "$netlist holds no standard cell"
}

# Only the RVT models are shipped, so each LVT and SLVT cell gets a shell
# around its RVT twin.
set shells [open $out_file w]
foreach master [lsort [dict keys $masters]] {
  regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour
  if {![dict exists $ports $base]} {
    fail "no cell model for $master"
  }
  if {$flavour eq "R"} {
    continue
  }
  set declarations [dict get $ports $base]
  puts $shells "module $master ([join [dict keys $declarations] {, }]);"
  dict for {port direction} $declarations {
    puts $shells "  $direction $port;"
  }
  set connections {}
  foreach port [dict keys $declarations] {
    lappend connections ".$port\($port\)"
  }
  puts $shells "  ${base}_ASAP7_75t_R twin ([join $connections {, }]);"
  puts $shells "endmodule\n"
}
close $shells
