source [file join [file dirname [info script]] common.tcl]
source_settings scan

read_stage floorplan slow
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every flop becomes its scan twin with the same drive. SDFH has only QN, so
# the one flop with Q, DFFHQx4, gets an inverter behind its twin.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_flops {}
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge negated drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      error "scan: no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect [dict get $nets D]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm SE] connect $scan_enable_net
  if {$negated eq "N"} {
    if {[dict get $nets QN] ne "NULL"} {
      [$flop findITerm QN] connect [dict get $nets QN]
    }
  } else {
    set inverse [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] ${name}_q]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  lappend scan_flops $flop
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $inverted with an inverter on Q"

# first placement, for stitching by location
global_placement -skip_io -density $scan_place_density

# spare cell islands of a base that carries them, stitched like the rest
if {$spare_islands} {
  source [file join [file dirname [info script]] spares.tcl]
  lappend scan_flops {*}$spare_flops
}

set domains [flop_domains]
set chain_ranges [chain_ranges $domains]
dict for {port range} $chain_ranges {
  puts "scan: [llength [dict get $domains $port]] flops on $port in chains [join $range -]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_first_stage {inst} {
  return [regexp {(^|[./])meta(\[\d+\])?(\$|$)} [plain_name $inst]]
}

# Each domain is cut into strips of equal count by x. A chain runs north up
# the west half of its strip and back south down the east half, so both of
# its ends lie near its ports on the south edge.
set chains {}
foreach port [dict keys $chain_ranges] {
  set flops {}
  foreach flop [dict get $domains $port] {
    lassign [centre $flop] x y
    lappend flops [list $x $y $flop]
  }
  set flops [lsort -integer -index 0 $flops]
  lassign [dict get $chain_ranges $port] first_chain last_chain
  set strips [expr {$last_chain - $first_chain + 1}]
  set count [llength $flops]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set up [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
    set order {}
    foreach item [concat $up $down] {
      lappend order [lindex $item 2]
    }
    # a chain must not end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [is_first_stage [lindex $order $end]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    set sum 0
    foreach item $members {
      incr sum [lindex $item 0]
    }
    lappend chains [list [expr {$sum / [llength $members]}] $port $order]
  }
}

# each domain's chains go to its scan ports in west to east order
set assignment {}
dict for {port range} $chain_ranges {
  lassign $range first_chain last_chain
  set pins {}
  for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
    lappend pins [list [[[$block findBTerm scan_in\[$chain\]] getBBox] xMin] $chain]
  }
  set domain_chains [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 $chains $port]]
  foreach pin [lsort -integer -index 0 $pins] chain $domain_chains {
    lappend assignment [list [lindex $pin 1] {*}[lrange $chain 1 2]]
  }
}
set assignment [lsort -integer -index 0 $assignment]

proc output_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out; then one cell a line from scan_in to scan_out"
puts $chain_file "# every cell passes on the inverse of its SI, since the scan flops have only QN"
foreach entry $assignment {
  lassign $entry index clock order
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $net
    }
  }

  # the RTL ties scan_out low through a port buffer: the buffer is moved onto
  # the chain's end, or a new one is made
  set buffer [output_buffer $scan_out]
  if {$buffer eq ""} {
    $scan_out disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    set out_net [odb::dbNet_create $block scan_out_$index]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
  }
  [$buffer findITerm A] connect $net

  puts $chain_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $order {
    puts $chain_file "  [plain_name $flop]"
  }
}
close $chain_file

# remove tie cells left without loads, spares aside
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

build_scan_enable_tree $scan_flops

write_stage scan
