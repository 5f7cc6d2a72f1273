# cell and register-file libraries of each corner, as the flow's settings give them
set corner_libraries [dict create \
  SS $::env(SLOW_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  FF $::env(FAST_LIB_FILES)]

# moves a written view to its place with our header line in place of the writer's first comment, if any
proc place_view {written path comment header} {
  set raw [open $written]
  set text [read $raw]
  close $raw
  if {[string match $comment [lindex [split $text "\n"] 0]]} {
    set text [string range $text [expr {[string first "\n" $text] + 1}] end]
  }
  set view [open $path w]
  puts $view $header
  puts -nonewline $view $text
  close $view
  file delete $written
}
