source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MFP_CHECK_DB)
set block [ord::get_db_block]
set faults {}

# constraints must read cleanly, so a name that matches nothing stops the flow
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages \n] {
  if { [regexp -nocase {warning|error} $line] } {
    lappend faults "constraints: $line"
  }
}

# scan inputs are stitched after the first placement
set report $::env(OBJECTS_DIR)/unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $report
set stream [open $report]
set text [read $stream]
close $stream
set endpoints [regexp -all -inline -line {^\s+\S+$} $text]
if { [regexp -nocase {unconstrained} $text] && [llength $endpoints] == 0 } {
  lappend faults "unconstrained endpoints reported but not listed in $report"
}
foreach endpoint [lmap line $endpoints { string trim $line }] {
  if { !([string match 2_* $::env(MFP_CHECK_DB)] && [string match */SI $endpoint]) } {
    lappend faults "unconstrained endpoint $endpoint"
  }
}

# macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    lappend faults "macro $name is not placed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# the platform gives M8 and M9 no resistance, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set grid_options [expr { [string match 2_* $::env(MFP_CHECK_DB)] ? "-floorplanning" : "" }]
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_options } message] } {
    lappend faults "supply $net: $message"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if { [llength $faults] > 0 } {
  utl::error FLW 950 "$::env(MFP_CHECK_DB): [llength $faults] faults."
}
utl::info FLW 951 "$::env(MFP_CHECK_DB): constraints, macros and supplies are clean."
