# After the tree: register-file clock pins onto the free vclk tree above their nearest leaf, each
# through a buffer of its own and, where that brings it nearer the registers' mean arrival, a smaller
# stage in front of it; then the constraints again so that port budgets follow the tree, then timing
# repair at both corners and legalization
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
  # a leaf drives registers and no further tree cell
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      incr tree_loads
    }
  }
  set buffer [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
  if { $flops > 0 && $tree_loads == 0 && $buffer && [mfp_free_vclk_net $net] } {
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
  # two levels above the leaf (the net into the buffer that drives the leaf's buffer), since the
  # register-file buffer and its pin come a stage later than the leaf's flops would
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

# the tap two levels above the leaves brings a pin ahead of the registers' mean arrival, by up to about
# a buffer stage, so each buffer may get a smaller one in front of it: of no stage and the sizes in
# MFP_SRAM_CLOCK_STAGES, the one whose clock arrives at the register-file pin nearest the mean
# arrival at the registers of vclk. The small stage also loads the tap less than the buffer itself
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name] == $::env(MFP_MACRO_MASTER) } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 || [get_name [lindex $clocks 0]] != "vclk" } {
    continue
  }
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
  incr count
}
if { $count == 0 } {
  utl::error FLW 966 "No register of vclk was found for the register-file clock pins."
}
set flop_mean [expr { $total / $count }]
set stages {}
foreach name $::env(MFP_SRAM_CLOCK_STAGES) {
  set stage_master [[ord::get_db] findMaster $name]
  if { $stage_master == "NULL" } {
    utl::error FLW 968 "The register-file clock stage $name is not in the libraries."
  }
  lappend stages $stage_master
}
set index 0
foreach entry $sram_buffers {
  lassign $entry buffer leaf pin_name
  set input [$buffer findITerm A]
  set tap [$input getNet]
  # no stage
  estimate_parasitics -placement
  set best_offset [expr { [get_property [get_pins $pin_name] arrival_max_rise] - $flop_mean }]
  set best_master ""
  set offsets [list [format "none %+.1f" $best_offset]]
  if { [llength $stages] > 0 } {
    set stage [odb::dbInst_create $block [lindex $stages 0] "mfp_sram_clkstage_$index"]
    set stage_net [odb::dbNet_create $block "mfp_sram_clkin_$index"]
    $stage_net setSigType CLOCK
    lassign [$buffer getLocation] bx by
    $stage setLocation $bx $by
    $stage setPlacementStatus PLACED
    $input disconnect
    [$stage findITerm A] connect $tap
    [$stage findITerm Y] connect $stage_net
    $input connect $stage_net
    foreach stage_master $stages {
      $stage swapMaster $stage_master
      estimate_parasitics -placement
      set offset [expr { [get_property [get_pins $pin_name] arrival_max_rise] - $flop_mean }]
      lappend offsets [format "%s %+.1f" [$stage_master getName] $offset]
      if { abs($offset) < abs($best_offset) } {
        set best_offset $offset
        set best_master $stage_master
      }
    }
    if { $best_master == "" } {
      # no stage: the buffer takes the tap again
      $input disconnect
      [$stage findITerm A] disconnect
      [$stage findITerm Y] disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      $input connect $tap
    } else {
      $stage swapMaster $best_master
    }
  }
  utl::info FLW 965 [format "%s from %s through %s, %+.1f ps from the registers' mean of %.1f ps (%s)." $pin_name \
    [$tap getName] [expr { $best_master == "" ? "no stage" : [$best_master getName] }] $best_offset $flop_mean [join $offsets ", "]]
  incr index
}
global_connect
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
