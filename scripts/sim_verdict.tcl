#!/usr/bin/env tclsh
# The bench prints its verdict once, as "PREFIX: PASS" or "PREFIX: FAIL", and
# starts its other lines with the first word of PREFIX.

lassign $argv check status log prefix
if {[llength $argv] != 4} {
  puts "sim_verdict: FAIL usage: sim_verdict.tcl CHECK STATUS LOG PREFIX"
  exit 1
}
if {![file readable $log]} {
  puts "$check: FAIL no simulation log $log"
  exit 1
}

set handle [open $log]
set lines [split [read $handle] \n]
close $handle
set details {}
set verdicts {}
foreach line $lines {
  if {[regexp "^$prefix: (PASS|FAIL)\\M ?(.*)$" $line -> verdict figures]} {
    lappend verdicts $verdict $figures
  } elseif {[string match "[lindex $prefix 0] *" $line]} {
    lappend details $line
  }
}

# A run that stops early, or an assertion that fails in the design, leaves a
# non-zero status even where the bench had printed its verdict.
if {$status != 0} {
  foreach line [lrange [lsearch -all -inline -not -exact $lines {}] end-9 end] {
    puts "  $line"
  }
  puts "$check: FAIL simulator exit status $status, see $log"
  exit 1
}
if {[llength $verdicts] != 2} {
  puts "$check: FAIL [expr {[llength $verdicts] / 2}] verdict lines in $log, expected one"
  exit 1
}
lassign $verdicts verdict figures
if {$verdict ne "PASS"} {
  foreach line $details {
    puts "  $line"
  }
  puts "$check: FAIL $figures"
  exit 1
}
puts "$check: PASS $figures"
