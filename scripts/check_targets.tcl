#!/usr/bin/env tclsh

set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
}

proc judge {corner name value limit unit rule} {
  set ok [expr {$rule eq "under" ? $value < $limit : $value <= $limit}]
  puts [format "  %-5s %-22s %7.1f %-2s  %s %s%s" $corner $name $value $unit $rule $limit [expr {$ok ? "" : ", missed"}]]
  if {!$ok} {
    fail "$corner $name $value $unit"
  }
  dict lappend ::figures "$name|$unit" $value
}

if {[llength $argv] != 6} {
  puts "check-targets: FAIL usage: check_targets.tcl SLOW_SUMMARY FAST_SUMMARY SKEW_PS INSERTION_PS SLVT_PCT HOLD_AREA_PCT"
  exit 1
}
lassign $argv slow_report fast_report skew_limit insertion_limit slvt_limit hold_limit

foreach {corner report} [list slow $slow_report fast $fast_report] {
  if {![file readable $report]} {
    fail "cannot read $report"
    continue
  }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle

  if {[lindex $lines 0] ne "$corner corner"} {
    fail "$report does not start with \"$corner corner\""
    continue
  }

  # clock arrival at flip-flops and SRAM clock pins, one line a clock
  foreach line [lsearch -all -inline -regexp $lines {^\S+ latency }] {
    if {![regexp {^(\S+) latency (-?[\d.]+) to (-?[\d.]+) ps, skew (-?[\d.]+) ps over (\d+) flops and SRAM clock pins$} \
            $line -> clock earliest latest skew sinks]} {
      fail "unparsed line in $report: $line"
      continue
    }
    if {$sinks == 0} {
      fail "$corner $clock latency covers no clock pin"
      continue
    }
    judge $corner "$clock skew" $skew $skew_limit ps "at most"
    judge $corner "$clock insertion delay" $latest $insertion_limit ps "at most"
  }
  foreach clock {clk hclk} {
    if {[lsearch -regexp $lines "^$clock latency "] < 0} {
      fail "$report has no $clock latency line"
    }
  }

  # threshold mix and hold buffers
  set matched [lsearch -all -inline -regexp $lines {^hold buffers }]
  if {[llength $matched] != 1} {
    fail "$report has [llength $matched] hold buffer lines, expected one"
    continue
  }
  set line [lindex $matched 0]
  if {![regexp {^hold buffers ([\d.]+)% of cell area, SLVT ([\d.]+)% of (\d+) cells$} $line -> hold_share slvt_share cells]} {
    fail "unparsed line in $report: $line"
    continue
  }
  if {$cells == 0} {
    fail "$report counts no cells"
    continue
  }
  judge $corner "SLVT share" $slvt_share $slvt_limit % "at most"
  judge $corner "hold buffer area" $hold_share $hold_limit % "under"
}

if {[llength $failures] > 0} {
  puts "check-targets: FAIL [join $failures {, }]"
  exit 1
}
set summary {}
dict for {key values} $figures {
  lassign [split $key |] name unit
  lappend summary "$name [tcl::mathfunc::max {*}$values] $unit"
}
puts "check-targets: PASS worst of both corners: [join $summary {, }]"
