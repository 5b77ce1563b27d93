#!/usr/bin/env tclsh

proc fail {message} {
  puts "check-scan: FAIL $message"
  exit 1
}

if {[llength $argv] != 4} {
  fail "usage: scan_setup.tcl NETLIST CHAINS HEADER CHAIN_COUNT"
}
lassign $argv netlist chain_file header_file chain_count
foreach path [list $netlist $chain_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# chain list
set chains {}
set cells_in_chains {}
set number -1
set line_number 0
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$} $line -> number clock length in out]} {
    if {$in != $number || $out != $number} {
      fail "chain $number is listed on scan_in\[$in\] and scan_out\[$out\]"
    }
    if {[dict exists $chains $number]} {
      fail "chain $number is listed twice"
    }
    dict set chains $number [dict create clock $clock length $length cells {}]
  } elseif {$number >= 0 && [regexp {^\s+(\S+)$} $line -> cell]} {
    dict with chains $number {
      lappend cells $cell
    }
    if {[dict exists $cells_in_chains $cell]} {
      fail "$cell is listed in two chains"
    }
    dict set cells_in_chains $cell $number
  } else {
    fail "line $line_number of $chain_file is not understood: $line"
  }
}
close $handle

if {[dict size $chains] != $chain_count} {
  fail "$chain_file lists [dict size $chains] chains, not $chain_count"
}
for {set number 0} {$number < $chain_count} {incr number} {
  if {![dict exists $chains $number]} {
    fail "chain $number is missing from $chain_file"
  }
  set length [dict get $chains $number length]
  set listed [llength [dict get $chains $number cells]]
  if {$length != $listed || $length == 0} {
    fail "chain $number gives length $length and lists $listed cells"
  }
}

# scan flip-flops of the netlist
set handle [open $netlist]
set text [read $handle]
close $handle
set scan_cells {}
foreach {match name} [regexp -all -line -inline {^\s*SDFH\w+_ASAP7_75t_(?:R|L|SL)\s+\\?(\S+)\s+\(} $text] {
  dict set scan_cells $name 1
}
if {![regexp {module\s+scu\s*\(} $text]} {
  fail "$netlist holds no module scu"
}
unset text
if {[dict size $scan_cells] == 0} {
  fail "$netlist holds no scan flip-flop"
}
foreach cell [dict keys $cells_in_chains] {
  if {![dict exists $scan_cells $cell]} {
    fail "$cell of chain [dict get $cells_in_chains $cell] is no scan flip-flop of $netlist"
  }
}
foreach cell [dict keys $scan_cells] {
  if {![dict exists $cells_in_chains $cell]} {
    fail "scan flip-flop $cell is in no chain"
  }
}

# chain lengths for the bench
set header [open $header_file w]
set lengths {}
for {set number 0} {$number < $chain_count} {incr number} {
  lappend lengths [dict get $chains $number length]
}
puts $header "localparam int CHAINS = $chain_count;"
puts $header "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
close $header

puts "scan chains: [dict size $chains] chains, [dict size $cells_in_chains] flip-flops, lengths [lsort -integer -unique $lengths]"
