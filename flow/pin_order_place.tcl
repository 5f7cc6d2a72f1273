# release 1.0's pins, each on its edge and layer and in its order along the edge, at positions of this
# level's own: the level is release 1.0 in a smaller outline, and its neighbours connect in the same sequence
#   west (ms_*):          release 1.0's spacing, lower by the difference of the dies' heights in whole tracks
#   east (req_*, rsp_*):  at the closest spacing of release 1.0's east pins, centred between the macro rows
#   north and south:      release 1.0's positions scaled by the ratio of the two logic areas' east ends,
#                         which stand the same distance from the die's east edge in both outlines, and
#                         no closer to each other than release 1.0's closest pair on the edge
# every position is snapped to a track of the pin's layer; the placement's pin file, written after this,
# lists the positions, and the pin order table in the integration notes is generated from the final DEF
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# release 1.0's pins as its placement wrote them
set release {}
set file [open $::env(MFP_PIN_ORDER)]
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  if { ![regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{([-0-9.]+) ([-0-9.]+)\}} $line -> name layer x y] } {
    close $file
    utl::error FLW 980 "Unread line in $::env(MFP_PIN_ORDER): $line"
  }
  lappend release [list $name $layer [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
}
close $file

set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
if { [lsort [lmap pin $release { lindex $pin 0 }]] != [lsort $ports] } {
  utl::error FLW 981 "Release 1.0's pin file does not name exactly this design's [llength $ports] signal ports."
}

# each pin's edge, from the extremes of release 1.0's pins, which all lie on its die's boundary
set xs [lmap pin $release { lindex $pin 2 }]
set ys [lmap pin $release { lindex $pin 3 }]
set x_min [tcl::mathfunc::min {*}$xs]
set x_max [tcl::mathfunc::max {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set y_max [tcl::mathfunc::max {*}$ys]
set edges [dict create west {} east {} south {} north {}]
foreach pin $release {
  lassign $pin name layer x y
  if { $x == $x_min } {
    dict lappend edges west $pin
  } elseif { $x == $x_max } {
    dict lappend edges east $pin
  } elseif { $y == $y_min } {
    dict lappend edges south $pin
  } elseif { $y == $y_max } {
    dict lappend edges north $pin
  } else {
    utl::error FLW 982 "Release 1.0's pin $name lies on no edge of its die."
  }
}

# release 1.0's die, to the same inset of its pin locations on both sides
set release_width [expr { $x_max - $x_min + 2 * $x_min }]
set release_height [expr { $y_max - $y_min + 2 * $y_min }]
set width_cut [expr { $release_width - [$die dx] }]
set height_cut [expr { $release_height - [$die dy] }]

# the macro rows and the logic area west of the macro columns and their channels
set middle_bottom [$core yMin]
set middle_top [$core yMax]
set logic_east [$core xMax]
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(MFP_MACRO_MASTER) } {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if { [$box yMin] < ([$core yMin] + [$core yMax]) / 2 } {
    set middle_bottom [expr { max($middle_bottom, [$box yMax]) }]
  } else {
    set middle_top [expr { min($middle_top, [$box yMin]) }]
  }
  set logic_east [expr { min($logic_east, [$box xMin]) }]
}
if { $macros != 6 } {
  utl::error FLW 983 "Expected 6 macros of $::env(MFP_MACRO_MASTER) before pin placement, found $macros."
}
set logic_east [expr { $logic_east - round($::env(MFP_MACRO_CHANNEL) * $dbu) }]

# tracks of a layer across the edge: origin and pitch
proc tracks { layer_name direction } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if { $direction == "x" } {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  return [list $origin $pitch]
}

proc snap { value layer_name direction } {
  lassign [tracks $layer_name $direction] origin pitch
  return [expr { $origin + round(double($value - $origin) / $pitch) * $pitch }]
}

# positions along each edge, in release 1.0's order
set placed {}
foreach edge {west east south north} {
  set pins [dict get $edges $edge]
  if { $edge in {west east} } {
    set pins [lsort -integer -index 3 $pins]
  } else {
    set pins [lsort -integer -index 2 $pins]
  }
  set layers [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
  if { [llength $layers] != 1 } {
    utl::error FLW 984 "Release 1.0's $edge pins lie on several layers: $layers."
  }
  set layer [lindex $layers 0]
  set positions {}
  switch $edge {
    west {
      lassign [tracks $layer y] origin pitch
      set shift [expr { round(double($height_cut) / $pitch) * $pitch }]
      foreach pin $pins {
        lappend positions [expr { [lindex $pin 3] - $shift }]
      }
    }
    east {
      set release_ys [lmap pin $pins { lindex $pin 3 }]
      set pitch [tcl::mathfunc::min {*}[lmap a [lrange $release_ys 0 end-1] b [lrange $release_ys 1 end] { expr { $b - $a } }]]
      set span [expr { ([llength $pins] - 1) * $pitch }]
      set first [snap [expr { ($middle_bottom + $middle_top - $span) / 2 }] $layer y]
      foreach pin $pins {
        lappend positions $first
        incr first $pitch
      }
    }
    south - north {
      # no two pins closer than release 1.0's closest pair on the edge, which rounding alone could break
      set release_xs [lmap pin $pins { lindex $pin 2 }]
      set spacing [tcl::mathfunc::min {*}[lmap a [lrange $release_xs 0 end-1] b [lrange $release_xs 1 end] { expr { $b - $a } }]]
      set scale [expr { double($logic_east) / ($logic_east + $width_cut) }]
      foreach pin $pins {
        set position [snap [expr { [lindex $pin 2] * $scale }] $layer x]
        if { [llength $positions] > 0 && $position < [lindex $positions end] + $spacing } {
          set position [expr { [lindex $positions end] + $spacing }]
        }
        lappend positions $position
      }
    }
  }
  # strictly in order, inside the bounds of the plan
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    if { $b <= $a } {
      utl::error FLW 985 "Pins on the $edge edge do not keep release 1.0's order."
    }
  }
  set low [lindex $positions 0]
  set high [lindex $positions end]
  if { $edge == "east" && ($low < $middle_bottom || $high > $middle_top) } {
    utl::error FLW 986 "East pins span [expr { double($low) / $dbu }] to [expr { double($high) / $dbu }] um, outside the macro rows' gap."
  }
  if { $edge in {south north} && $high > $logic_east } {
    utl::error FLW 987 "The $edge pins reach [expr { double($high) / $dbu }] um, beside the macro columns."
  }
  if { $edge == "west" && ($low < [$die yMin] || $high > [$die yMax]) } {
    utl::error FLW 988 "West pins span [expr { double($low) / $dbu }] to [expr { double($high) / $dbu }] um, off the die."
  }
  foreach pin $pins position $positions {
    set name [lindex $pin 0]
    switch $edge {
      west { set location [list [$die xMin] $position] }
      east { set location [list [$die xMax] $position] }
      south { set location [list $position [$die yMin]] }
      north { set location [list $position [$die yMax]] }
    }
    place_pin -pin_name $name -layer $layer -location [lmap value $location { expr { double($value) / $dbu } }] \
      -force_to_die_boundary
    lappend placed $name
  }
  utl::info FLW 989 [format "%d %s pins on %s from %.3f to %.3f um" [llength $pins] $edge $layer \
    [expr { double($low) / $dbu }] [expr { double($high) / $dbu }]]
}
if { [llength $placed] != [llength $ports] } {
  utl::error FLW 990 "Placed [llength $placed] of [llength $ports] pins."
}
