proc scan_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

# spare flops for a metal-only change (spare_<row>_<column>_<cell>_<n>) hold CLK, D, SE and SI low through a
# tie cell and leave QN open, so they belong to no chain and no clock tree until a change uses them
set spare_reason "spare cells for a metal-only change, whose CLK, D, SE and SI are tied low and QN is open"

proc spare_name { inst } {
  return [regexp {^spare_([0-9]+|s[0-9]+|ring)_[0-9]+_[A-Za-z0-9]+_[0-9]+$} [$inst getName]]
}

# why a spare flop is not tied off as a spare, or an empty string
proc spare_fault { inst } {
  foreach pin {CLK D SE SI} {
    set iterm [$inst findITerm $pin]
    set net [expr { $iterm == "NULL" ? "NULL" : [$iterm getNet] }]
    if { $net == "NULL" } {
      return "spare flop [$inst getName] has $pin unconnected"
    }
    set drivers [lmap driver [$net getITerms] {
      if { ![$driver isOutputSignal] } continue
      [[$driver getInst] getMaster] getName
    }]
    if { [llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]] || [llength [$net getBTerms]] > 0 } {
      return "spare flop [$inst getName] has $pin on [$net getName], which no tie-low cell drives alone"
    }
  }
  set output [$inst findITerm QN]
  if { $output != "NULL" && [$output getNet] != "NULL" } {
    return "spare flop [$inst getName] drives [[$output getNet] getName] from QN"
  }
  return ""
}

proc spare_flop { inst } {
  return [expr { [scan_flop $inst] && [spare_name $inst] && [spare_fault $inst] == "" }]
}

# scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_stops { net depth } {
  set stops {}
  if { $net == "NULL" || $depth > 16 } {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend stops $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [scan_flop $inst] } {
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend stops $iterm
      }
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend stops {*}[scan_stops [$output getNet] [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $stops
}

# flops of chain k in shift order, the port it ends at, and why it stopped early
proc scan_chain { block index } {
  set flops {}
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm == "NULL" } {
    return [list $flops "" "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set seen [dict create]
  while { 1 } {
    set stops [scan_stops $net 0]
    if { [llength $stops] != 1 } {
      return [list $flops "" "[llength $stops] next stops after [llength $flops] flops"]
    }
    set stop [lindex $stops 0]
    if { [string match *dbBTerm* $stop] } {
      return [list $flops [$stop getName] ""]
    }
    set inst [$stop getInst]
    if { [dict exists $seen [$inst getName]] } {
      return [list $flops "" "a loop back to [$inst getName]"]
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set output [$inst findITerm QN]
    if { $output == "NULL" } {
      return [list $flops "" "[$inst getName] has no QN output"]
    }
    set net [$output getNet]
  }
}
