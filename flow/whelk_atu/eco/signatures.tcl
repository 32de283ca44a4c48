# Net signatures
# A net whose pins are changed, moved or resized loses its wires, so that the
# router draws it again. Every other net keeps its wiring.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
  }
  lsort $pins
}

proc record_signatures {} {
  set ::signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set ::signatures [$net getName] [net_signature $net]
  }
}

proc destroy_changed_wires {} {
  set ::changed_nets {}
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::signatures $name] && [dict get $::signatures $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::changed_nets $name
    incr changed
  }
  return $changed
}
