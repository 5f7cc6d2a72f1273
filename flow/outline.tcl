# cell and macro area, each flop counted as its scan flop
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQN(x[0-9]+)_(.*)$} [$master getName] -> drive library] } {
    set scan_master [$db findMaster SDFH${drive}_$library]
    if { $scan_master == "NULL" } {
      utl::error FLW 901 "No scan flop SDFH${drive}_$library for [$inst getName]."
    }
    set master $scan_master
    incr swapped
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

set site "NULL"
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# height on whole rows, width to hold the utilization exactly, unless the outline is frozen
if { [info exists ::env(MFP_CORE_SITES)] && [info exists ::env(MFP_CORE_ROWS)] } {
  set sites $::env(MFP_CORE_SITES)
  set rows $::env(MFP_CORE_ROWS)
} else {
  set utilization $::env(MFP_UTILIZATION)
  set aspect $::env(MFP_ASPECT)
  set width [expr { sqrt($aspect * $area / $utilization) }]
  set rows [expr { round($width / $aspect / $row_height) }]
  set height [expr { $rows * $row_height }]
  set sites [expr { round($area / $utilization / $height / $site_width) }]
}
set width [expr { $sites * $site_width }]
set height [expr { $rows * $row_height }]

set margin $::env(MFP_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [list 0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

utl::info FLW 900 [format "Outline: area %.1f um2 with %d scan flops, core %.3f x %.3f um (%d sites, %d rows), utilization %.2f%%, aspect %.3f." \
  $area $swapped $width $height $sites $rows [expr { 100 * $area / ($width * $height) }] [expr { $width / $height }]]
