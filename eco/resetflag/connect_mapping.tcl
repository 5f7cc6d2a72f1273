# the mapping, read from JSON by the system's Python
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
if { [catch { exec python3 -c $converter $::env(MFP_RESETFLAG_MAPPING) } mapping] } {
  utl::error FLW 1301 "Mapping $::env(MFP_RESETFLAG_MAPPING) cannot be read: $mapping"
}

set created {}
proc find_or_create_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::created $net
  }
  return $net
}

# used spares: inputs off their tie nets, flops renamed to their registers, every pin on the mapped net
set renamed [dict create]
set used 0
foreach spare [dict get $mapping spares] {
  set name [dict get $spare instance]
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![string match spare_* $name] } {
    utl::error FLW 1302 "The mapping names $name, which is not a spare cell of release 1.4."
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$mterm getName]
    if { ![dict exists $spare pins $pin] } {
      utl::error FLW 1303 "The mapping leaves pin $pin of $name unconnected."
    }
    set net [$iterm getNet]
    if { [$mterm getIoType] == "INPUT" && ($net == "NULL" || ![string match spare_*_tie* [$net getName]]) } {
      utl::error FLW 1304 "Input $pin of $name is not on a tie net of release 1.4."
    }
    if { [$mterm getIoType] == "OUTPUT" && $net != "NULL" } {
      utl::error FLW 1305 "Output $pin of $name drives [$net getName] in release 1.4."
    }
    if { $net != "NULL" } {
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
  if { [dict exists $spare register] } {
    set register [dict get $spare register]
    if { [$block findInst $register] != "NULL" || [$block findInst [string map {[ \\[ ] \\]} $register]] != "NULL" } {
      utl::error FLW 1306 "The register name $register is in the layout already."
    }
    # the layout keeps the escaped bus brackets of the synthesized names
    set layout_name [string map {[ \\[ ] \\]} $register]
    $inst rename $layout_name
    dict set renamed $layout_name $name
  }
  dict for {pin net_name} [dict get $spare pins] {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 1307 "$name has no pin $pin."
    }
    $iterm connect [find_or_create_net $net_name]
  }
  incr used
}

# existing pins moved from one net to another
foreach change [dict get $mapping rewired] {
  set name [dict get $change instance]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1308 "The mapping names $name, which is not in the layout."
  }
  set iterm [$inst findITerm [dict get $change pin]]
  if { $iterm == "NULL" } {
    utl::error FLW 1321 "$name has no pin [dict get $change pin]."
  }
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getName] != [dict get $change from] } {
    utl::error FLW 1309 "$name/[dict get $change pin] is not on [dict get $change from]."
  }
  $iterm disconnect
  $iterm connect [find_or_create_net [dict get $change to]]
}

# A net that the mapping names but the layout lacks is made new, so it must be driven by a used spare; one that is
# not names a net of another release 1.4.
foreach net $created {
  set drivers [llength [lsearch -all -exact [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
  if { $drivers != 1 } {
    utl::error FLW 1322 "The mapping's net [$net getName] has $drivers drivers: it names a net that this release 1.4\
      does not have."
  }
}
note "used $used spare cells, renamed [dict size $renamed] flops, moved [llength [dict get $mapping rewired]] pins"
