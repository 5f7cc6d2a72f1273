set script_start [clock seconds]

# libraries of both corners and release 1.3's database
foreach file [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $file
}
read_db $::env(MFP_SPARE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) != "" } {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

proc note { text } {
  lappend ::report_lines $text
  utl::info FLW 1200 $text
}

proc is_supply { net } {
  expr { [$net getSigType] in {POWER GROUND} }
}

# fill and decap out
set fillers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $::env(FILL_CELLS) {
    if { [string match $pattern $master_name] } {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}
note "removed $fillers fill and decap cells"

# every shape of a net's wiring: layer name and box, vias as their layer boxes
proc wire_boxes { wire } {
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
          [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  join [lsort [wire_boxes $wire]] ";"
}

# release 1.3 as it stands
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set old_nets [dict create]
set routed_nets {}
foreach net [$block getNets] {
  if { [is_supply $net] } {
    continue
  }
  dict set old_nets [$net getName] [wire_signature $net]
  if { [$net getWire] != "NULL" } {
    lappend routed_nets $net
  }
}
note "release 1.3: [dict size $old_insts] cells, [dict size $old_nets] signal nets, [llength $routed_nets] with wires"

global_route -start_incremental

# spare plan, read from JSON by the system's Python
set converter {
import json, sys

def word(value):
    if isinstance(value, dict):
        return "{" + " ".join(word(k) + " " + word(v) for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(word(v) for v in value) + "}"
    text = str(value)
    if text == "":
        return "{}"
    return "".join("\\" + c if c in "\\{}[]$\"; \t\n" else c for c in text)

print(word(json.load(open(sys.argv[1])))[1:-1])
}
if { [catch { exec python3 -c $converter $::env(MFP_SPARE_PLAN) } plan] } {
  utl::error FLW 1201 "Spare plan $::env(MFP_SPARE_PLAN) cannot be read: $plan"
}
set cells [dict get $plan cells]
set search [expr { round([dict get $plan site_search_um] * $dbu) }]
set cluster_search [expr { round([dict get $plan cluster_search_um] * $dbu) }]

# existing wires and vias on M1 to M3, in bins of 2 um, for the site checks
set bin_size [expr { 2 * $dbu }]
set existing [dict create]
proc add_box { store layer x0 y0 x1 y1 } {
  upvar $store bins
  for { set bx [expr { $x0 / $::bin_size }] } { $bx <= $x1 / $::bin_size } { incr bx } {
    for { set by [expr { $y0 / $::bin_size }] } { $by <= $y1 / $::bin_size } { incr by } {
      dict lappend bins "$layer,$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
proc hits { store layer x0 y0 x1 y1 } {
  upvar $store bins
  for { set bx [expr { $x0 / $::bin_size }] } { $bx <= $x1 / $::bin_size } { incr bx } {
    for { set by [expr { $y0 / $::bin_size }] } { $by <= $y1 / $::bin_size } { incr by } {
      if { ![dict exists $bins "$layer,$bx,$by"] } {
        continue
      }
      foreach box [dict get $bins "$layer,$bx,$by"] {
        lassign $box a0 b0 a1 b1
        if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
          return 1
        }
      }
    }
  }
  return 0
}
set checked_layers {M1 V1 M2 V2 M3}
set existing_boxes 0
foreach net $routed_nets {
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x0 y0 x1 y1
    if { $layer in $checked_layers } {
      add_box existing $layer $x0 $y0 $x1 $y1
      incr existing_boxes
    }
  }
}
note "existing wiring on M1 to M3: $existing_boxes shapes"

# standard-cell area west of the macros, and the strip between the two macro rows
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr { round($::env(MFP_MACRO_HALO) * $dbu) }]
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    incr macros
  }
}
if { !$macros || ![llength [$block getBlockages]] } {
  utl::error FLW 1202 "Found $macros macros and [llength [$block getBlockages]] blockages."
}
set macro_x [lindex [lsort -integer [lmap box $keepouts { lindex $box 0 }]] 0]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set strip_y0 [$core yMin]
set strip_y1 [$core yMax]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  if { $y1 <= $middle_y } {
    set strip_y0 [expr { max($strip_y0, $y1) }]
  } elseif { $y0 >= $middle_y } {
    set strip_y1 [expr { min($strip_y1, $y0) }]
  } else {
    utl::error FLW 1203 "A macro keep-out crosses the middle of the core ($box)."
  }
}
note [format "west area %.2f to %.2f um by %.2f to %.2f um, strip %.2f to %.2f um by %.2f to %.2f um" \
  [expr { [$core xMin] / double($dbu) }] [expr { $macro_x / double($dbu) }] \
  [expr { [$core yMin] / double($dbu) }] [expr { [$core yMax] / double($dbu) }] \
  [expr { $macro_x / double($dbu) }] [expr { [$core xMax] / double($dbu) }] \
  [expr { $strip_y0 / double($dbu) }] [expr { $strip_y1 / double($dbu) }]]

# cluster points: a grid of about the plan's pitch west of the macros, two rows of three in the strip,
# and the ring clusters beside the registers that a change of this function reaches
set pitch [expr { [dict get $plan grid_pitch_um] * $dbu }]
set west_width [expr { $macro_x - [$core xMin] }]
set west_height [expr { [$core yMax] - [$core yMin] }]
set columns [expr { max(1, int($west_width / $pitch)) }]
set rows [expr { max(1, int($west_height / $pitch)) }]
set clusters {}
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    lappend clusters [list ${row}_$column grid \
      [expr { round([$core xMin] + ($column + 0.5) * $west_width / $columns) }] \
      [expr { round([$core yMin] + ($row + 0.5) * $west_height / $rows) }]]
  }
}
set strip_rows [dict get $plan strip_rows]
set strip_columns [dict get $plan strip_columns]
for { set row 0 } { $row < $strip_rows } { incr row } {
  for { set column 0 } { $column < $strip_columns } { incr column } {
    lappend clusters [list s${row}_$column grid \
      [expr { round($macro_x + ($column + 0.5) * ([$core xMax] - $macro_x) / $strip_columns) }] \
      [expr { round($strip_y0 + ($row + 0.5) * ($strip_y1 - $strip_y0) / $strip_rows) }]]
  }
}
set ring_index 0
foreach ring [dict get $plan ring_clusters] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern [dict get $ring registers] {
      if { [string match $pattern $name] } {
        lassign [$inst getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
        break
      }
    }
  }
  if { !$count } {
    utl::error FLW 1204 "Ring cluster [dict get $ring name] finds no register of [dict get $ring registers]."
  }
  lassign [dict get $ring offset_um] offset_x offset_y
  lappend clusters [list ring_$ring_index ring \
    [expr { round($sum_x / $count + $offset_x * $dbu) }] [expr { round($sum_y / $count + $offset_y * $dbu) }]]
  note [format "ring cluster ring_%d (%s): %d registers, centre %.2f %.2f um" $ring_index [dict get $ring name] $count \
    [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]]
  incr ring_index
}
note "cluster grid: $rows rows by $columns columns west of the macros, $strip_rows by $strip_columns in the strip,\
  $ring_index ring clusters, [llength $clusters] in all"

# shapes of each spare master on M1 to M3, by pin, in the cell's own frame
set master_shapes [dict create]
dict for {kind entry} $cells {
  set master [$db findMaster [dict get $entry master]]
  if { $master == "NULL" } {
    utl::error FLW 1205 "Cell [dict get $entry master] is not in the libraries."
  }
  set shapes {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if { $layer in $checked_layers } {
          lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if { $layer in $checked_layers } {
      lappend shapes [list "" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set master_shapes $kind [list $master $shapes]
}

proc placed_shapes { kind x y orient } {
  lassign [dict get $::master_shapes $kind] master shapes
  set height [$master getHeight]
  lmap shape $shapes {
    lassign $shape pin layer x0 y0 x1 y1
    if { $orient == "MX" } {
      list $pin $layer [expr { $x + $x0 }] [expr { $y + $height - $y1 }] [expr { $x + $x1 }] [expr { $y + $height - $y0 }]
    } else {
      list $pin $layer [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] [expr { $y + $y1 }]
    }
  }
}

# tracks for pin access: M2 runs across the rows, M3 along the columns
set m2_tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set m3_tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]
set spacing 18
set landing 36
# clearance in x and y around the cell's own shapes: a line end needs 31 nm to the next end on its
# track (end-of-line rules), and a shape on the next track 20 nm corner to corner
set clearance [dict create M1 {19 36} M2 {36 19} V1 {18 18}]

proc tracks_within { tracks low high } {
  lmap track $tracks { expr { $track >= $low && $track <= $high ? $track : [continue] } }
}

# A site is taken when no existing M1 to M3 wire or via lies on the cell's own M1 and M2 shapes or
# within a spacing of them, and each signal pin keeps a landing free: an M2 track over an M1 pin, or
# an M3 track over an M2 pin, clear of existing wires and of the cell's other shapes.
proc site_fault { kind x y orient } {
  set shapes [placed_shapes $kind $x $y $orient]
  foreach shape $shapes {
    lassign $shape pin layer x0 y0 x1 y1
    if { $layer ni {M1 M2 V1} } {
      continue
    }
    lassign [dict get $::clearance $layer] clear_x clear_y
    set box [list [expr { $x0 - $clear_x }] [expr { $y0 - $clear_y }] [expr { $x1 + $clear_x }] [expr { $y1 + $clear_y }]]
    if { [hits ::existing $layer {*}$box] || [hits ::spare_shapes $layer {*}$box] } {
      return wire
    }
  }
  set pins [lsort -unique [lmap shape $shapes { expr { [lindex $shape 0] == "" ? [continue] : [lindex $shape 0] } }]]
  foreach pin $pins {
    set own [dict create]
    foreach shape $shapes {
      lassign $shape name layer x0 y0 x1 y1
      if { $name != $pin } {
        add_box own $layer $x0 $y0 $x1 $y1
      }
    }
    set access 0
    foreach shape $shapes {
      lassign $shape name layer x0 y0 x1 y1
      if { $name != $pin || $access } {
        continue
      }
      if { $layer == "M1" && $x1 - $x0 >= 18 } {
        set center [expr { ($x0 + $x1) / 2 }]
        foreach track [tracks_within $::m2_tracks [expr { $y0 + 9 }] [expr { $y1 - 9 }]] {
          set box [list [expr { $center - $::landing - $::spacing }] [expr { $track - 9 - $::spacing }] \
            [expr { $center + $::landing + $::spacing }] [expr { $track + 9 + $::spacing }]]
          if { ![hits ::existing M2 {*}$box] && ![hits ::existing V1 {*}$box] && ![hits ::existing V2 {*}$box]
               && ![hits own M2 {*}$box] && ![hits ::spare_shapes M2 {*}$box] } {
            set access 1
            break
          }
        }
      } elseif { $layer == "M2" && $y1 - $y0 >= 18 } {
        set center [expr { ($y0 + $y1) / 2 }]
        foreach track [tracks_within $::m3_tracks [expr { $x0 + 9 }] [expr { $x1 - 9 }]] {
          set box [list [expr { $track - 9 - $::spacing }] [expr { $center - $::landing - $::spacing }] \
            [expr { $track + 9 + $::spacing }] [expr { $center + $::landing + $::spacing }]]
          if { ![hits ::existing M3 {*}$box] && ![hits ::existing V2 {*}$box] } {
            set access 1
            break
          }
        }
      }
    }
    if { !$access } {
      return access
    }
  }
  return ""
}

# rows and the cells in them
set site_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  lappend site_rows [list $y $x [expr { $x + [$row getSiteCount] * [$site getWidth] }] [$site getWidth] \
    [$site getHeight] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span { y x0 x1 } {
  if { ![dict exists $::occupied $y] } {
    return 1
  }
  foreach span [dict get $::occupied $y] {
    if { $x0 < [lindex $span 1] && [lindex $span 0] < $x1 } {
      return 0
    }
  }
  return 1
}

proc inside_keepout { x0 y0 x1 y1 } {
  foreach box $::keepouts {
    lassign $box a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 1
    }
  }
  return 0
}

# the free site nearest a point within the search distance, or "" with the count of each reason
proc find_site { kind px py } {
  set master [lindex [dict get $::master_shapes $kind] 0]
  set width [$master getWidth]
  set height [$master getHeight]
  set candidates {}
  foreach row $::site_rows {
    lassign $row y row_x0 row_x1 site_width site_height orient
    if { abs($y + $height / 2 - $py) > $::search } {
      continue
    }
    set first [expr { max($row_x0, $row_x0 + (($px - $::search - $width / 2 - $row_x0) / $site_width) * $site_width) }]
    for { set x $first } { $x + $width <= $row_x1 && $x + $width / 2 <= $px + $::search } { incr x $site_width } {
      set distance [expr { hypot($x + $width / 2.0 - $px, $y + $height / 2.0 - $py) }]
      if { $distance <= $::search } {
        lappend candidates [list $distance $x $y $orient]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y orient
    if { ![free_span $y $x [expr { $x + $width }]] || [inside_keepout $x $y [expr { $x + $width }] [expr { $y + $height }]] } {
      continue
    }
    set fault [site_fault $kind $x $y $orient]
    if { $fault != "" } {
      dict incr ::rejected $fault
      continue
    }
    return [list $x $y $orient]
  }
  return ""
}

# each cluster's cells, largest first, at the free sites nearest its point; a cluster that cannot
# place every cell within the search distance moves to the nearest point where it can
set spare_shapes [dict create]
set rejected [dict create wire 0 access 0]
set placements {}
set moves {}
proc cluster_cells { mix } {
  set list {}
  dict for {kind count} $mix {
    set master [lindex [dict get $::master_shapes $kind] 0]
    for { set n 0 } { $n < $count } { incr n } {
      lappend list [list [$master getWidth] $kind $n]
    }
  }
  lmap item [lsort -integer -decreasing -index 0 $list] { lrange $item 1 2 }
}

proc try_cluster { label mix px py } {
  set placed {}
  set saved_occupied $::occupied
  set saved_shapes $::spare_shapes
  foreach item [cluster_cells $mix] {
    lassign $item kind n
    set site [find_site $kind $px $py]
    if { $site == "" } {
      set ::occupied $saved_occupied
      set ::spare_shapes $saved_shapes
      return ""
    }
    lassign $site x y orient
    set width [[lindex [dict get $::master_shapes $kind] 0] getWidth]
    dict lappend ::occupied $y [list $x [expr { $x + $width }]]
    foreach shape [placed_shapes $kind $x $y $orient] {
      lassign $shape pin layer x0 y0 x1 y1
      add_box ::spare_shapes $layer $x0 $y0 $x1 $y1
    }
    lappend placed [list $kind $n $x $y $orient]
  }
  return $placed
}

foreach cluster $clusters {
  lassign $cluster label kind px py
  set mix [dict get $plan mix $kind]
  set placed [try_cluster $label $mix $px $py]
  set moved 0.0
  if { $placed == "" } {
    set offsets {}
    for { set radius 500 } { $radius <= $cluster_search } { incr radius 500 } {
      for { set step 0 } { $step < 16 } { incr step } {
        set angle [expr { $step * 3.14159265358979 / 8 }]
        lappend offsets [list $radius [expr { round($radius * cos($angle)) }] [expr { round($radius * sin($angle)) }]]
      }
    }
    foreach offset $offsets {
      lassign $offset radius dx dy
      set x [expr { $px + $dx }]
      set y [expr { $py + $dy }]
      if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
        continue
      }
      set placed [try_cluster $label $mix $x $y]
      if { $placed != "" } {
        set moved [expr { $radius / double($dbu) }]
        lappend moves [list $label $moved]
        set px $x
        set py $y
        break
      }
    }
  }
  if { $placed == "" } {
    utl::error FLW 1206 "Cluster $label finds no free sites within [dict get $plan cluster_search_um] um of its point."
  }
  lappend placements [list $label $kind $px $py $moved $placed]
}
note "sites rejected: [dict get $rejected wire] under existing wiring, [dict get $rejected access] without a free access track"
note "clusters moved: [llength $moves] ([join [lmap move $moves { format "%s by %.1f um" {*}$move }] ", "])"

# spares and ties, every input on its cluster's tie net at the plan's level
set spares {}
set tie_nets {}
foreach placement $placements {
  lassign $placement label kind px py moved placed
  set nets [dict create]
  foreach level {0 1} suffix {tielo tiehi} {
    set net [odb::dbNet_create $block spare_${label}_$suffix]
    dict set nets $level $net
    lappend tie_nets $net
  }
  foreach item $placed {
    lassign $item cell_kind n x y orient
    set entry [dict get $cells $cell_kind]
    set name spare_${label}_${cell_kind}_$n
    if { [$block findInst $name] != "NULL" } {
      utl::error FLW 1215 "The spare $name is in the design already."
    }
    set inst [odb::dbInst_create $block [lindex [dict get $master_shapes $cell_kind] 0] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    if { [dict get $entry kind] == "tie" } {
      [$inst findITerm [lindex [dict get $entry outputs] 0]] connect [dict get $nets [dict get $entry level]]
    } else {
      dict for {pin level} [dict get $entry inputs] {
        [$inst findITerm $pin] connect [dict get $nets $level]
      }
    }
    $inst setDoNotTouch 1
    lappend spares $inst
  }
  foreach level {0 1} {
    set net [dict get $nets $level]
    if { [llength [$net getITerms]] == 1 } {
      utl::error FLW 1207 "Tie net [$net getName] has a tie cell and no load."
    }
    $net setDoNotTouch 1
  }
}
global_connect
set spare_area 0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + [$master getWidth] * [$master getHeight] }]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      utl::error FLW 1208 "[$inst getName] has supply pin [[$iterm getMTerm] getName] unconnected."
    }
  }
}
note [format "added %d spare and tie cells (%.3f um2) on %d tie nets" [llength $spares] \
  [expr { $spare_area / double($dbu) / $dbu }] [llength $tie_nets]]

# Every existing net is held as special wiring while the tie nets are routed, since the router moves
# neighbours of a new wire otherwise; the wires go back to their nets unchanged afterwards.
proc hold_wires {} {
  set ::held {}
  foreach net $::routed_nets {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend ::held [list $net $wire]
  }
}

proc release_wires {} {
  foreach pair $::held {
    lassign $pair net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  set ::held {}
}

set route_args [list -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -verbose 1]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) != "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}
proc route_ties {} {
  hold_wires
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_congestion.rpt
  detailed_route {*}$::route_args
  release_wires
}

proc read_violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 1209 "No router report $report."
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend violations [list $type $sources $x0 $y0 $x1 $y1 $layer]
  }
  if { [llength $violations] != [regexp -all -line {^\s*violation type} $text] } {
    utl::error FLW 1216 "$report holds violations that cannot be read."
  }
  return $violations
}

# The router keeps its rules against the held wires as special wiring, whose line ends it does not
# check; where a tie wire then breaks an end-of-line rule of an existing wire, that spot is blocked on
# its layer and the tie net routed again.
route_ties
set blocked {}
for { set round 0 } { 1 } { incr round } {
  detailed_route -check_only -output_drc $::env(REPORTS_DIR)/spare_check_drc.rpt
  set violations [read_violations $::env(REPORTS_DIR)/spare_check_drc.rpt]
  set again [dict create]
  set other {}
  foreach violation $violations {
    lassign $violation type sources x0 y0 x1 y1 layer
    set ties [regexp -all -inline {net:spare_\S+} $sources]
    if { [llength $ties] != 1 || [regexp {inst:} $sources] } {
      lappend other $violation
      continue
    }
    dict set again [string range [lindex $ties 0] 4 end] 1
    set margin 0.02
    lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr { round(($x0 - $margin) * $dbu) }] [expr { round(($y0 - $margin) * $dbu) }] \
      [expr { round(($x1 + $margin) * $dbu) }] [expr { round(($y1 + $margin) * $dbu) }]]
  }
  if { [llength $other] } {
    utl::error FLW 1217 "[llength $other] violations of the spares are not between a tie wire and an existing wire:\
      [lrange $other 0 4]"
  }
  if { ![dict size $again] } {
    break
  }
  if { $round >= 3 } {
    utl::error FLW 1210 "Tie wires still break rules of existing wires after $round rounds: [dict keys $again]"
  }
  note "round [expr { $round + 1 }]: [llength $violations] violations, tie nets [dict keys $again] routed again"
  global_route -start_incremental
  foreach name [dict keys $again] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  route_ties
}
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}
note "router check before fill: 0 violations after [llength $blocked] spots blocked"

# no existing wire moved, every tie net routed
set changed {}
foreach net [$block getNets] {
  if { [is_supply $net] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $old_nets $name] } {
    if { [dict get $old_nets $name] != [wire_signature $net] } {
      lappend changed $name
    }
  } elseif { [$net getWire] == "NULL" } {
    utl::error FLW 1211 "The new net $name has no wire."
  }
}
if { [llength $changed] } {
  utl::error FLW 1212 "[llength $changed] existing nets changed their wiring: [lrange $changed 0 9]"
}
dict for {name entry} $old_insts {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] != [lindex $entry 0] || [$inst getLocation] != [lindex $entry 1]
       || [$inst getOrient] != [lindex $entry 2] } {
    utl::error FLW 1213 "The existing cell $name was removed, moved or resized."
  }
}
set tie_length 0
foreach net $tie_nets {
  set tie_length [expr { $tie_length + [[$net getWire] getLength] }]
}
note [format "routed %d tie nets (%.1f um of wire), no existing net changed" [llength $tie_nets] \
  [expr { $tie_length / double($dbu) }]]

# fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/spare_fill_drc.rpt
set violations [llength [read_violations $::env(REPORTS_DIR)/spare_fill_drc.rpt]]
if { $violations } {
  utl::error FLW 1214 "The filled layout has $violations routing violations."
}
set filled 0
foreach inst [$block getInsts] {
  if { ![dict exists $old_insts [$inst getName]] && ![string match spare_* [$inst getName]] } {
    incr filled
  }
}
note "placed $filled fill and decap cells, router check after fill: 0 violations"

# cluster table for the record
set channel [open $::env(REPORTS_DIR)/spare_clusters.tsv w]
puts $channel "cluster\tkind\tpoint_x_um\tpoint_y_um\tmoved_um\tcells"
foreach placement $placements {
  lassign $placement label kind px py moved placed
  puts $channel [format "%s\t%s\t%.3f\t%.3f\t%.1f\t%d" $label $kind [expr { $px / double($dbu) }] \
    [expr { $py / double($dbu) }] $moved [llength $placed]]
}
close $channel

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill.def
note "spare insertion took [expr { [clock seconds] - $script_start }] s"
set channel [open $::env(REPORTS_DIR)/spare_eco.rpt w]
puts $channel [join $report_lines "\n"]
close $channel
