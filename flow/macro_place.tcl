set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set by_name {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(MFP_MACRO_MASTER) } {
    dict set by_name [$inst getName] $inst
  }
}
if { [dict size $by_name] != 6 } {
  utl::error FLW 920 "Expected 6 instances of $::env(MFP_MACRO_MASTER), found [dict size $by_name]."
}
set macros {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend macros [dict get $by_name $name]
}

set master [[lindex $macros 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr { round($::env(MFP_MACRO_CHANNEL) * $dbu) }]
set halo [expr { round($::env(MFP_MACRO_HALO) * $dbu) }]

# x on the site grid, y so that the pins sit on the M4 tracks
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_box [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set pin_layer [$pin_box getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
set pin_offset [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

proc snap { value origin pitch direction } {
  set steps [expr { double($value - $origin) / $pitch }]
  set steps [expr { $direction > 0 ? ceil($steps) : floor($steps) }]
  return [expr { $origin + int($steps) * $pitch }]
}

set south [expr { [snap [expr { [$core yMin] + $pin_offset }] $track_origin $track_pitch 1] - $pin_offset }]
set north [expr { [snap [expr { [$core yMax] - $height + $pin_offset }] $track_origin $track_pitch -1] - $pin_offset }]

# one column per reference at the east end, the pair's first macro on the south
# edge and its second on the north edge, pins facing west
foreach inst $macros index {0 1 2 3 4 5} {
  set column [expr { $index / 2 }]
  set row [expr { $index % 2 }]
  set x [expr { [$core xMax] - $width - (2 - $column) * ($width + $channel) }]
  set x [snap $x [$core xMin] $site_width -1]
  set y [expr { $row == 0 ? $south : $north }]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  # channel in front of the pins and halo towards the middle, flush sides to the core edge
  set block_x0 [expr { $x - $channel }]
  set block_x1 [expr { $column == 2 ? [$core xMax] : $x + $width }]
  set block_y0 [expr { $row == 0 ? [$core yMin] : $y - $halo }]
  set block_y1 [expr { $row == 0 ? $y + $height + $halo : [$core yMax] }]
  odb::dbBlockage_create $block $block_x0 $block_y0 $block_x1 $block_y1
  utl::info FLW 921 [format "%s at (%.3f, %.3f) R0" [$inst getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
