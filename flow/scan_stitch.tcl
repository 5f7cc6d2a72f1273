set block [ord::get_db_block]

proc is_buffer_or_inverter { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# a flop whose output reaches only the D pin of one other flop, as the first
# stage of a synchronizer does, must not drive a scan output
proc feeds_one_flop_only { flop } {
  set net [[$flop findITerm QN] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI" } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return 0
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return [expr { [[$load getMTerm] getName] == "D" }]
    }
    if { ![is_buffer_or_inverter $inst] } {
      return 0
    }
    set net [[output_iterm $inst] getNet]
  }
  return 0
}

# the ring domain's clock passes the test mux and reaches its flops later than the vclk leaves, on which the scan
# inputs are timed, so a chain that starts there misses hold at its scan input
proc behind_ring_mux { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [expr { [[$iterm getInst] getName] == "u_ring_clock.u_mux" }]
    }
  }
  return 0
}

proc remove_if_unused { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_if_unused $input
    }
  }
  odb::dbNet_destroy $net
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set chains $::env(MFP_SCAN_CHAINS)
if { $count < $chains } {
  utl::error FLW 940 "Only $count scan flops for $chains chains."
}

set site [[lindex [$block getRows] 0] getSite]
set band [expr { 2 * [$site getHeight] }]

proc snake { flops band upward } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set level [expr { $upward ? $y / $band : -($y / $band) }]
    set across [expr { $level % 2 ? -$x : $x }]
    lappend keyed [list $level $across $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# each chain takes a vertical strip of equal flop count and runs up its west half
# and down its east half, so that it starts and ends at the south edge
set flops [lsort -integer -index 1 $flops]
set start 0
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set length [expr { $count / $chains + ($chain < $count % $chains) }]
  set strip [lsort -integer -index 1 [lrange $flops $start [expr { $start + $length - 1 }]]]
  incr start $length
  set half [expr { $length / 2 }]
  set order [concat \
    [snake [lrange $strip 0 [expr { $half - 1 }]] $band 1] \
    [snake [lrange $strip $half end] $band 0]]
  set order [lmap flop $order { lindex $flop 0 }]

  # move a synchronizer's first stage away from the chain end
  set last [expr { [llength $order] - 1 }]
  for { set i $last } { $i >= 0 && [feeds_one_flop_only [lindex $order $i]] } { incr i -1 } {}
  if { $i < 0 } {
    utl::error FLW 941 "Chain $chain has no flop that may end it."
  }
  if { $i != $last } {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }

  # start the chain at its first vclk flop
  for { set i 0 } { $i < [llength $order] && [behind_ring_mux [lindex $order $i]] } { incr i } {}
  if { $i == [llength $order] } {
    utl::error FLW 943 "Chain $chain has no vclk flop that may start it."
  }
  if { $i != 0 } {
    set order [concat [list [lindex $order $i]] [lreplace $order $i $i]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out connect $net
  remove_if_unused $old
  lappend lengths [llength $order]
}

utl::info FLW 942 "Scan chains: $chains chains of [lsort -integer -unique $lengths] flops, $count in all."
