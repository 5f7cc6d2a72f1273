# pins by edge, each bus in bit order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc edge_pins { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# request and response between the two macro rows, north and south pins
# west of the macro columns and their channels
set core [$block getCoreArea]
set middle_bottom [$core yMin]
set middle_top [$core yMax]
set logic_east [$core xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(MFP_MACRO_MASTER) } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < ([$core yMin] + [$core yMax]) / 2 } {
    set middle_bottom [expr { max($middle_bottom, [$box yMax]) }]
  } else {
    set middle_top [expr { min($middle_top, [$box yMin]) }]
  }
  set logic_east [expr { min($logic_east, [$box xMin]) }]
}
set middle [format "%.3f-%.3f" [expr { double($middle_bottom) / $dbu }] [expr { double($middle_top) / $dbu }]]
set logic [format "0-%.3f" [expr { double($logic_east) / $dbu - $::env(MFP_MACRO_CHANNEL) }]]

set sides [list \
  left:* [edge_pins ms_*] \
  right:$middle [concat [edge_pins req_*] [edge_pins rsp_*]] \
  top:$logic [edge_pins ring_*] \
  bottom:$logic [concat [edge_pins vclk] [edge_pins vrst_n] [edge_pins scan_*]]]

set placed {}
foreach {region names} $sides {
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed {*}$names
}
foreach bus {ms_tdata ms_tuser req_row req_col rsp_data ring_in_data ring_out_data} {
  set_io_pin_constraint -pin_names [edge_pins "${bus}\\\[*"] -group -order
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed } {
    utl::error FLW 930 "Port [$bterm getName] has no edge."
  }
}
