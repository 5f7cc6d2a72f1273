set measure_failed 0

proc figure { name value } {
  puts "FIGURE $name $value"
}

proc target { name passed detail } {
  if { !$passed } {
    set ::measure_failed 1
  }
  puts "TARGET $name [expr { $passed ? "pass" : "fail" }] $detail"
}

# a figure that cannot be measured fails every target that rests on it
proc abandon { targets reason } {
  foreach name $targets {
    target $name 0 $reason
  }
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

proc input_file { name targets } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    abandon $targets "$name is not set"
  }
  foreach path $::env($name) {
    if { ![file readable $path] } {
      abandon $targets "$name names $path, which cannot be read"
    }
  }
  return $::env($name)
}

proc read_layout { def targets { libraries {} } } {
  foreach library $libraries {
    read_liberty $library
  }
  foreach lef [concat [input_file TECH_LEF $targets] [input_file SC_LEF $targets] [setting ADDITIONAL_LEFS ""]] {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  if { $block == "NULL" || [llength [$block getInsts]] == 0 } {
    abandon $targets "$def holds no cells"
  }
  return $block
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc finish {} {
  exit $::measure_failed
}
