# swap every flop for the scan flop of the same drive, enable on scan_en
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [regexp {^DFFHQN(x[0-9]+)_(.*)$} $name -> drive library] } {
    lappend flops [list $inst SDFH${drive}_$library]
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $name] } {
    utl::error FLW 910 "[$inst getName] ($name) has no scan flop to take its place."
  }
}

foreach flop $flops {
  lassign $flop inst master_name
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 911 "Scan flop $master_name is not in the libraries."
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
}

utl::info FLW 912 "Scan flops: [llength $flops] swapped."
