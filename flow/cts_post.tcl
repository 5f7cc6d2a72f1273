# After the tree: register-file clock pins onto the nearest ungated leaf of the vclk
# register tree, then the constraints again so that port budgets follow the tree,
# then timing repair at both corners and legalization
set block [ord::get_db_block]

proc mfp_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# a leaf of the free vclk tree: reached from the vclk port through buffers and inverters only
proc mfp_free_vclk_net { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "vclk" } {
        return [expr { $inverted % 2 == 0 }]
      }
    }
    set driver [mfp_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      incr inverted
    } else {
      return 0
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [$iterm getNet]
      }
    }
    if { $input == "NULL" } {
      return 0
    }
    set net $input
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [mfp_driver $net]
  if { $driver == "NULL" } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] getMaster] != "NULL"
         && [[[$iterm getInst] getMaster] isSequential] } {
      incr flops
    }
  }
  set buffer [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
  if { $flops > 0 && $buffer && [mfp_free_vclk_net $net] } {
    lappend leaves [list $net [$driver getInst]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 963 "No leaf of the free vclk tree was found."
}

# each register-file clock pin gets a buffer of its own in front of it, fed from the tree above
# the leaf buffers nearest to it; one pin loads a buffer as much as 40 flops
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
set sram_buffers {}
foreach entry $::mfp_sram_clock_pins {
  lassign $entry inst_name pin old_net
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set py [expr { ([$box yMin] + [$box yMax]) / 2 }]

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr { abs($dx - $px) + abs($dy - $py) }]
    if { $best == "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  # one level above the leaves, since the buffer and its pin arrive about a buffer later than a leaf's flops
  set parent [[$best findITerm A] getNet]
  set upper [[mfp_driver $parent] getInst]
  if { [regexp {^BUF} [[$upper getMaster] getName]] } {
    set parent [[$upper findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $master "mfp_sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "mfp_sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # west of the pin channel; legalization finds the row
  $buffer setLocation [expr { $px - round(($::env(MFP_MACRO_CHANNEL) + 1.0) * $dbu) }] $py
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 "$inst_name/$pin clocked beside [$best getName] ([format %.1f [expr { double($best_distance) / $dbu }]] um away)."
  lappend sram_buffers [list $buffer $best "$inst_name/$pin"]
  incr index
}
global_connect

# port budgets count from the mean arrival at the registers, which exists now
set ::clock_tree_built 1
source $::env(MFP_SDC)
estimate_parasitics -placement

# a level may choose each buffer's tap by timing instead: of the leaf's own net and the two nets above
# it, the one whose clock arrives at the register-file pin nearest the mean of the free tree's flops
if { [info exists ::env(MFP_SRAM_CLOCK_BALANCE)] && $::env(MFP_SRAM_CLOCK_BALANCE) } {
  set total 0.0
  set count 0
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
        set total [expr { $total + [get_property [get_pins [$iterm getName]] arrival_max_rise] }]
        incr count
      }
    }
  }
  set flop_mean [expr { $total / $count }]
  foreach entry $sram_buffers {
    lassign $entry buffer leaf pin_name
    set taps [list [[$leaf findITerm Y] getNet] [[$leaf findITerm A] getNet]]
    set upper [[mfp_driver [lindex $taps end]] getInst]
    if { [regexp {^BUF} [[$upper getMaster] getName]] } {
      lappend taps [[$upper findITerm A] getNet]
    }
    set input [$buffer findITerm A]
    set best_tap ""
    foreach tap $taps {
      $input disconnect
      $input connect $tap
      estimate_parasitics -placement
      set offset [expr { [get_property [get_pins $pin_name] arrival_max_rise] - $flop_mean }]
      if { $best_tap == "" || abs($offset) < abs($best_offset) } {
        set best_tap $tap
        set best_offset $offset
      }
    }
    $input disconnect
    $input connect $best_tap
    utl::info FLW 965 [format "%s tapped from %s, %+.1f ps from the flops' mean of %.1f ps." $pin_name [$best_tap getName] \
      $best_offset $flop_mean]
  }
  estimate_parasitics -placement
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
