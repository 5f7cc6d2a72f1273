source [file join [file dirname [info script]] measure_common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

set corner [setting MFP_MEASURE_CORNER slow]
set clocks [setting MFP_MEASURE_CLOCKS "vclk ring_clk"]
set port_skew_limit [setting MFP_PORT_SKEW_LIMIT 30]
set insertion_limit [setting MFP_INSERTION_LIMIT 400]
set macro_skew_limit [setting MFP_MACRO_SKEW_LIMIT 30]
set macro_master [setting MFP_MACRO_MASTER fakeregfile_128x64]
set targets {}
foreach clock $clocks {
  lappend targets port_skew_${clock}_$corner macro_clock_${clock}_$corner
  if { $corner == "slow" } {
    lappend targets insertion_${clock}_slow
  }
}

# layout and the corner's libraries
switch $corner {
  slow { set libraries [input_file SLOW_LIB_FILES $targets] }
  fast { set libraries [input_file FAST_LIB_FILES $targets] }
  default { abandon $targets "corner $corner is neither slow nor fast" }
}
set block [read_layout [input_file MFP_MEASURE_DEF $targets] $targets $libraries]

# functional constraints with the tree marked built, so every clock is propagated
set ::clock_tree_built 1
read_sdc [input_file MFP_MEASURE_SDC $targets]
foreach clock $clocks {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    abandon $targets "the constraints define no clock $clock"
  }
}

# parasitics: a SPEF if the stage wrote one, extraction on routed wires, else the placement estimate
source [input_file SET_RC_TCL $targets]
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [setting MFP_MEASURE_SPEF ""] != "" } {
  read_spef [input_file MFP_MEASURE_SPEF $targets]
  puts "NOTE parasitics_$corner read from [setting MFP_MEASURE_SPEF ""]"
} elseif { $routed } {
  # the timer sees extracted parasitics only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [input_file RCX_RULES $targets]
  close [file tempfile spef mfp_rcx.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "NOTE parasitics_$corner extracted from the routed wires with the platform's rules"
} else {
  # the flow prices clock wires on M5, where the tree is routed
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE parasitics_$corner estimated from placement, the layout has no routed wires"
}

# latency is a property of the tree, so it is taken at nominal delay without the derates
unset_timing_derate

# late arrival of the rising clock at a pin less its source edge, which the path's root carries
proc latency { pin } {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while { [$paths has_next] } {
      set path [$paths next]
      set root $path
      for { set step 0 } { $step < 1000 } { incr step } {
        set previous [$root start_path]
        if { $previous == "NULL" || $previous == "" || [[$previous pin] is_top_level_port] && [[$root pin] is_top_level_port] } {
          break
        }
        set root $previous
      }
      if { ![[$root pin] is_top_level_port] } {
        error "the clock path to [get_full_name $pin] does not start at a port"
      }
      set value [expr { ([$path arrival] - [$root arrival]) * 1e12 }]
      if { $latest == "" || $value > $latest } {
        set latest $value
      }
    }
    $paths finish
  }
  return $latest
}

proc pin_clock { pin } {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  return [lsort -unique $names]
}

proc statistics { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}

# tree cells: buffers and inverters that carry the clock
set tree [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [llength $pin] == 1 } {
        foreach clock [pin_clock $pin] {
          dict incr tree $clock
          set tree_output($clock) $pin
        }
      }
    }
  }
}
foreach clock $clocks {
  set count [expr { [dict exists $tree $clock] ? [dict get $tree $clock] : 0 }]
  figure tree_cells_${clock}_$corner $count
  if { $count == 0 } {
    abandon $targets "clock $clock has no buffer or inverter in its network, so the tree is not built"
  }

  # a tree net without wire capacitance means the parasitics never reached the timer
  set net [get_full_name [get_nets -of_objects $tree_output($clock)]]
  utl::redirectStringBegin
  report_net -digits 4 $net
  set text [utl::redirectStringEnd]
  if { ![regexp {Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)} $text -> wire_cap] || $wire_cap <= 0 } {
    abandon $targets "clock net $net has no wire capacitance, so the parasitics are missing"
  }
  figure tree_net_wire_cap_${clock}_${corner}_ff $wire_cap
}

# flop clock pins by clock; the register files are taken apart below
set flop_latency [dict create]
set flop_clock [dict create]
set unclocked {}
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if { [get_property [get_property $inst liberty_cell] name] == $macro_master } {
    continue
  }
  set pin_clocks [pin_clock $pin]
  if { [llength $pin_clocks] == 0 } {
    set spare [$block findInst [get_full_name $inst]]
    if { $spare != "NULL" && [spare_flop $spare] } {
      incr spare_flops
      continue
    }
  }
  if { [llength $pin_clocks] != 1 } {
    lappend unclocked "[get_full_name $pin] ([llength $pin_clocks] clocks)"
    continue
  }
  set value [latency $pin]
  if { $value == "" } {
    lappend unclocked "[get_full_name $pin] (no arrival)"
    continue
  }
  dict lappend flop_latency [lindex $pin_clocks 0] $value
  dict set flop_clock [get_full_name $inst] [list [lindex $pin_clocks 0] $value [get_full_name $pin]]
}
figure registers_measured_$corner [dict size $flop_clock]
figure registers_without_one_clock_$corner [llength $unclocked]
if { $spare_flops > 0 } {
  figure registers_spare_$corner $spare_flops
  puts "NOTE registers_spare_$corner $spare_flops spare flops, unscanned and tied constant, left out of the clock figures: $spare_reason"
}
if { [dict size $flop_clock] == 0 } {
  abandon $targets "no flop clock pin was found"
}
if { [llength $unclocked] > 0 } {
  abandon $targets "[llength $unclocked] flops have no single clock, first [lindex $unclocked 0]"
}

# register-file clock pins
set macro_latency [dict create]
set macro_pins 0
foreach inst [get_cells -quiet -filter "ref_name == $macro_master" *] {
  foreach name {rclk wclk} {
    set pin [get_pins -quiet "[get_full_name $inst]/$name"]
    set pin_clocks [pin_clock $pin]
    set value [expr { [llength $pin_clocks] == 1 ? [latency $pin] : "" }]
    if { $value == "" } {
      abandon $targets "register-file clock pin [get_full_name $inst]/$name has [llength $pin_clocks] clocks and no single arrival"
    }
    dict lappend macro_latency [lindex $pin_clocks 0] [list [get_full_name $pin] $value]
    incr macro_pins
  }
}
figure macro_clock_pins_$corner $macro_pins
if { $macro_pins == 0 } {
  abandon $targets "no clock pin of a $macro_master was found"
}

# insertion delay by clock
foreach clock $clocks {
  if { ![dict exists $flop_latency $clock] } {
    abandon $targets "no flop is clocked by $clock"
  }
  lassign [statistics [dict get $flop_latency $clock]] low mean high
  set flop_mean($clock) $mean
  figure insertion_${clock}_${corner}_registers [llength [dict get $flop_latency $clock]]
  figure insertion_${clock}_${corner}_min_ps [format %.1f $low]
  figure insertion_${clock}_${corner}_mean_ps [format %.1f $mean]
  figure insertion_${clock}_${corner}_max_ps [format %.1f $high]
  if { $corner == "slow" } {
    target insertion_${clock}_slow [expr { $mean <= $insertion_limit }] \
      [format "mean %.1f ps against %.0f ps" $mean $insertion_limit]
  }
}

# register files against the mean of the flops of their clock
foreach clock $clocks {
  if { ![dict exists $macro_latency $clock] } {
    figure macro_clock_${clock}_${corner}_pins 0
    continue
  }
  set worst ""
  set worst_deviation 0.0
  set values {}
  foreach entry [dict get $macro_latency $clock] {
    lassign $entry name value
    lappend values $value
    set deviation [expr { $value - $flop_mean($clock) }]
    if { $worst == "" || abs($deviation) > abs($worst_deviation) } {
      set worst $name
      set worst_deviation $deviation
    }
  }
  lassign [statistics $values] low mean high
  figure macro_clock_${clock}_${corner}_pins [llength $values]
  figure macro_clock_${clock}_${corner}_min_ps [format %.1f $low]
  figure macro_clock_${clock}_${corner}_mean_ps [format %.1f $mean]
  figure macro_clock_${clock}_${corner}_max_ps [format %.1f $high]
  figure macro_clock_${clock}_${corner}_max_deviation_ps [format %.1f $worst_deviation]
  target macro_clock_${clock}_$corner [expr { abs($worst_deviation) <= $macro_skew_limit }] \
    [format "%s at %+.1f ps from the flop mean %.1f ps, against %.0f ps" $worst $worst_deviation $flop_mean($clock) $macro_skew_limit]
}

# port registers: the first flop after each input and the last before each output;
# resets are bounded without clock latency and scan_mode and scan_en are constant in this mode
set port_patterns {ms_* req_* rsp_* ring_in_* ring_out_* scan_in* scan_out*}
set port_flops [dict create]
set others {}
foreach port [get_ports $port_patterns] {
  if { [get_property $port direction] == "input" } {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if { [$pin is_top_level_port] } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if { [dict exists $flop_clock [get_full_name $inst]] } {
      dict set port_flops [get_full_name $inst] 1
    } else {
      lappend others $inst
    }
  }
}
figure port_registers_$corner [dict size $port_flops]
if { [dict size $port_flops] == 0 } {
  abandon $targets "no port reaches a flop"
}

foreach clock $clocks {
  set values {}
  foreach inst [dict keys $port_flops] {
    lassign [dict get $flop_clock $inst] pin_clock value pin
    if { $pin_clock == $clock } {
      lappend values [list $pin $value]
    }
  }
  if { [llength $values] == 0 } {
    abandon $targets "no port register is clocked by $clock"
  }
  set mean [lindex [statistics [lmap entry $values { lindex $entry 1 }]] 1]
  set worst ""
  set worst_deviation 0.0
  foreach entry $values {
    lassign $entry pin value
    set deviation [expr { $value - $mean }]
    if { $worst == "" || abs($deviation) > abs($worst_deviation) } {
      set worst $pin
      set worst_deviation $deviation
    }
  }
  set port_mean($clock) $mean
  figure port_skew_${clock}_${corner}_registers [llength $values]
  figure port_skew_${clock}_${corner}_mean_ps [format %.1f $mean]
  figure port_skew_${clock}_${corner}_max_deviation_ps [format %.1f $worst_deviation]
  target port_skew_${clock}_$corner [expr { abs($worst_deviation) <= $port_skew_limit }] \
    [format "%s at %+.1f ps from the mean %.1f ps of %d port registers, against %.0f ps" $worst $worst_deviation $mean [llength $values] $port_skew_limit]
}

# clock gates that a port path ends at are no registers, but their clock arrival bounds the same budget
foreach inst [lsort -unique $others] {
  set arrivals {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set pin_clocks [pin_clock $pin]
    if { [llength $pin_clocks] == 1 && [info exists port_mean($pin_clocks)] } {
      lappend arrivals [format "%s at %+.1f ps" [get_full_name $pin] [expr { [latency $pin] - $port_mean($pin_clocks) }]]
    }
  }
  puts "NOTE port_registers_$corner left out [get_full_name $inst] ([get_property $inst ref_name]), which ends a port path: [expr { [llength $arrivals] ? [join $arrivals ", "] : "no clock pin" }] from the port-register mean"
}

finish
