# worst setup and hold paths through an ECO's new cells and registers, on a sign-off run's own netlist,
# parasitics and constraints, and the worst hold from the ring inputs
foreach name {MFP_PATHS_RUN MFP_PATHS_MODE MFP_PATHS_CORNER MFP_PATHS_KIT MFP_PATHS_REGFILE_LIB MFP_PATHS_OUT MFP_PATHS_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set run [file normalize $::env(MFP_PATHS_RUN)]
set corner $::env(MFP_PATHS_CORNER)
set mode $::env(MFP_PATHS_MODE)

# libraries, with sign-off's own copies where it made them
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library [file join $::env(MFP_PATHS_KIT) asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp]
    if {[file exists $run/liberty$library]} {
      set library $run/liberty$library
    }
    read_liberty $library
  }
}
read_liberty $::env(MFP_PATHS_REGFILE_LIB)
read_verilog $run/layout/final.v
link_design mfp
read_spef $run/parasitics/$corner.spef
set_cmd_units -time ns
read_sdc $run/timing/$mode/$corner/effective.sdc
set_operating_conditions -analysis_type on_chip_variation

# pins of the new cells; the patterns are split on spaces, so that escaped brackets reach the search as written
set cells {}
foreach pattern [split [string trim $::env(MFP_PATHS_CELLS)]] {
  if {$pattern ne ""} {
    lappend cells {*}[get_cells -quiet $pattern]
  }
}
if {[llength $cells] == 0} {
  error "no cell matches $::env(MFP_PATHS_CELLS)"
}
set pins [get_pins -of_objects $cells -filter "direction == output"]

set out [file normalize $::env(MFP_PATHS_OUT)]
file mkdir $out
set summary [open $out/${mode}_$corner.txt w]
puts $summary "# mode corner check slack_ns start end, through [llength $cells] new cells"
proc worst { label args } {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $::summary "$::mode $::corner $label none"
    return
  }
  set path [lindex $paths 0]
  puts $::summary [format "%s %s %s %.4f %s %s" $::mode $::corner $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst setup_through_new -through $pins -path_delay max
worst hold_through_new -through $pins -path_delay min
worst setup_from_new -from $cells -path_delay max
worst hold_from_new -from $cells -path_delay min
worst hold_from_ring_in -from [get_ports ring_in_*] -path_delay min

# each scan hop that the change made, by the scan input that ends it
if {[info exists ::env(MFP_PATHS_HOPS)] && $::env(MFP_PATHS_HOPS) ne ""} {
  foreach name [split [string trim $::env(MFP_PATHS_HOPS)]] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "the hop's end $name matches [llength $pin] pins"
    }
    worst "hop_hold" -to $pin -path_delay min
    worst "hop_setup" -to $pin -path_delay max
  }
}
close $summary
