# Routing again only the nets that the ECO changed

# Extraction rewrites every wire of the session into its own ordered form.
# That form drops the router's min-area patches, and the router misreads an
# extended end in it as a diagonal wire (DRT-1010), so the wires of the nets
# with unchanged pins are copied back from the routed database on disk and
# the rest are cleared. The session was read from that same file, so its
# layer and via numbers match. Returns the copied wires for eco_rerouted.
proc eco_restore_wires {block database touched} {
  set original [odb::dbDatabase_create]
  odb::read_db $original $database
  set source [[$original getChip] getBlock]
  set changed [dict create]
  foreach net $touched {
    dict set changed [$net getName] 1
  }
  set copied [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
    set name [$net getName]
    set old [$source findNet $name]
    if {[dict exists $changed $name] || $old eq "NULL" || [$old getWire] eq "NULL"} continue
    set wire [odb::dbWire_create $net]
    $wire append [$old getWire]
    dict set copied $name [eco_wire_data $wire]
  }
  odb::dbDatabase_destroy $original
  return $copied
}

proc eco_wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# nets whose wires differ from the copied ones after routing
proc eco_rerouted {block copied} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $copied $name] || [dict get $copied $name] ne [eco_wire_data [$net getWire]]} {
      incr count
    }
  }
  return $count
}
