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
  incr index
}
global_connect

# port budgets count from the mean arrival at the registers, which exists now
set ::clock_tree_built 1
source $::env(MFP_SDC)
estimate_parasitics -placement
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
