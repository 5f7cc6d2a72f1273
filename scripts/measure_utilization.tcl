source [file join [file dirname [info script]] measure_common.tcl]

# each level's bounds on the start (see the floorplan check): release 1.0 and the status clear and spare ECOs within two points of 56%,
# the speed grade in release 1.0's core under a ceiling that leaves placement its room, the compact outline in its
# frozen core within two points of 64%; settings override them for the measurement's own failing cases
set grade [setting MFP_GRADE mfp]
set level_bounds [dict create \
  mfp         {utilization 0.56 tolerance 0.02} \
  mfp_status  {utilization 0.56 tolerance 0.02} \
  mfp_spare   {utilization 0.56 tolerance 0.02} \
  mfp_resetflag {utilization 0.56 tolerance 0.02} \
  mfp_fast    {core {2524 337} core_name "release 1.0's" ceiling 0.60} \
  mfp_compact {core {2363 315} core_name "the compact outline's" utilization 0.64 tolerance 0.02}]
if { [dict exists $level_bounds $grade] } {
  set bounds [dict get $level_bounds $grade]
} else {
  set bounds {}
}
if { [dict exists $bounds utilization] } {
  dict set bounds utilization [setting MFP_UTILIZATION_TARGET [dict get $bounds utilization]]
  dict set bounds tolerance [setting MFP_UTILIZATION_TOLERANCE [dict get $bounds tolerance]]
}
if { [dict exists $bounds ceiling] } {
  dict set bounds ceiling [setting MFP_UTILIZATION_CEILING [dict get $bounds ceiling]]
}

# fillers, decaps and taps are physical only and not part of the figure
proc utilization { block } {
  set core [$block getCoreArea]
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set macros 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if { $type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
         || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      incr physical
      continue
    }
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      incr macros
    } else {
      set cell_area [expr { $cell_area + $area }]
      incr cells
    }
  }
  return [dict create core $core_area cells $cells cell_area $cell_area macros $macros macro_area $macro_area physical $physical]
}

proc report { prefix figures } {
  dict with figures {
    figure ${prefix}_pct [format %.2f [expr { 100 * ($cell_area + $macro_area) / $core }]]
    figure ${prefix}_cell_area_um2 [format %.1f $cell_area]
    figure ${prefix}_macro_area_um2 [format %.1f $macro_area]
    figure ${prefix}_core_area_um2 [format %.1f $core]
    figure ${prefix}_cells $cells
    figure ${prefix}_macros $macros
    figure ${prefix}_physical_only_cells $physical
  }
}

# the start figure is held to the target on the netlist that placement starts from,
# with scan flops in and no tree or repair yet; a later layout is measured for information
set role [setting MFP_UTILIZATION_ROLE start]
if { $role == "start" } {
  set prefix utilization_start
} else {
  set prefix utilization_layout
}
set targets $prefix
if { $role == "start" } {
  lappend targets utilization_start
  if { [dict exists $bounds core] } {
    lappend targets core_size
  }
}
set def [input_file MFP_MEASURE_DEF $targets]
set block [read_layout $def $targets]
if { $role == "start" && $bounds == {} } {
  abandon $targets "level $grade has no bounds on its start"
}
set figures [utilization $block]
if { [dict get $figures cells] == 0 || [dict get $figures macros] == 0 || [dict get $figures core] <= 0 } {
  abandon $targets "$def has [dict get $figures cells] cells and [dict get $figures macros] macros in a core of [dict get $figures core] um2"
}
report $prefix $figures
set utilization [expr { ([dict get $figures cell_area] + [dict get $figures macro_area]) / [dict get $figures core] }]
if { $role == "start" && [dict exists $bounds core] } {
  lassign [dict get $bounds core] level_sites level_rows
  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    abandon core_size "$def has no rows"
  }
  set site [[lindex $rows 0] getSite]
  set core [$block getCoreArea]
  set sites [expr { double([$core dx]) / [$site getWidth] }]
  set rows [expr { double([$core dy]) / [$site getHeight] }]
  figure core_sites [format %g $sites]
  figure core_rows [format %g $rows]
  target core_size [expr { $sites == $level_sites && $rows == $level_rows }] \
    [format "%g sites by %g rows (%.3f x %.3f um) against %s %d by %d" $sites $rows \
      [microns [$core dx]] [microns [$core dy]] [dict get $bounds core_name] $level_sites $level_rows]
}
if { $role == "start" && [dict exists $bounds utilization] } {
  set target_utilization [dict get $bounds utilization]
  set tolerance [dict get $bounds tolerance]
  target utilization_start [expr { abs($utilization - $target_utilization) <= $tolerance }] \
    [format "%.2f%% against %.0f%% +- %.1f points" [expr { 100 * $utilization }] [expr { 100 * $target_utilization }] [expr { 100 * $tolerance }]]
}
if { $role == "start" && [dict exists $bounds ceiling] } {
  set ceiling [dict get $bounds ceiling]
  target utilization_start [expr { $utilization <= $ceiling }] \
    [format "%.2f%% after scan replacement against a ceiling of %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $ceiling }]]
}

finish
