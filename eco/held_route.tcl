# Routing some nets of a finished database again while every other net keeps its wires
#
# The router moves other nets' wires when it needs room, so every net that
# is not routed again is held out of the routing. Its wires turn into
# obstructions near the new routes and the net is made special for the run,
# so that the router routes around it and never touches it. Afterwards the
# obstructions go and the wires are copied back from the database on disk
# that the session was read from, so layer and via numbers match.
#
# held_route_begin BLOCK NAMES MARGIN ?ANCHOR? destroys the wires of the
# named nets and holds the rest, with obstructions on every held shape that
# reaches within MARGIN (database units) of the box of each named net's pins,
# and returns the state that held_route_end takes. ANCHOR "location" (the
# default, metal revision 1's) takes each pin at its instance's origin,
# "pin" at the pin's own box, which a pin of an SRAM needs. Between the two
# the caller routes (global_route, detailed_route). held_route_end STATE
# DATABASE SKIP first fails if a routed net has a shape outside that region,
# where no held wire was an obstruction, and then restores the held nets'
# wires from DATABASE, except those of the nets in SKIP.

# The router's patches are RECT entries of the wire, offsets from the last
# point on the current path's layer (the path's data is the layer's database
# id), which the path iterator leaves out.
proc held_wire_patches {wire layer_ids} {
  set patches {}
  set x 0
  set y 0
  set layer {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [expr {[$wire getOpcode $index] & 0x1f}]
    set data [$wire getData $index]
    switch $opcode {
      0 {
        set layer [dict get $layer_ids $data]
      }
      1 - 2 {
        set layer {}
      }
      4 {
        set x $data
      }
      5 {
        set y $data
      }
      14 {
        set offsets [list $data]
        for {set operand 1} {$operand <= 3} {incr operand} {
          lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        incr index 3
        if {$layer eq {}} {
          error "a patch of [[$wire getNet] getName] follows a junction, whose layer is not read here"
        }
        lassign $offsets x0 y0 x1 y1
        lappend patches [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $patches
}

proc held_in_region {region x0 y0 x1 y1} {
  foreach box $region {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      return 1
    }
  }
  return 0
}

proc held_route_begin {block names margin {anchor location}} {
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # region of the new routes, with the margin around each net's pins
  set region {}
  foreach name $names {
    set box {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {$anchor eq "pin"} {
        set pin [$iterm getBBox]
        set corners [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign [[$iterm getInst] getLocation] x y
        set corners [list $x $y $x $y]
      }
      lassign $corners px0 py0 px1 py1
      if {$box eq {}} {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $px0)}] [expr {min($y0, $py0)}] [expr {max($x1, $px1)}] [expr {max($y1, $py1)}]]
      }
    }
    lassign $box x0 y0 x1 y1
    lappend region [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }

  set layer_ids [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set layer_ids [$layer getId] $layer
  }
  set held {}
  set obstructions {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [held_wire_shapes $wire] {
        lassign $shape layer x0 y0 x1 y1
        if {[held_in_region $region $x0 $y0 $x1 $y1]} {
          lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
      }
      foreach patch [held_wire_patches $wire $layer_ids] {
        lassign $patch layer x0 y0 x1 y1
        if {[held_in_region $region $x0 $y0 $x1 $y1]} {
          lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
      }
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    $net setSpecial
    lappend held $net
  }

  # The router keeps the access points stored with held pins, which its own
  # pin access then lacks (DRT-0300), so all stored ones go first.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  return [dict create block $block held $held obstructions $obstructions region $region names $names]
}

# shapes of a net's wire, vias by their cut and pads, as {layer x0 y0 x1 y1}
# with the layer's database object
proc held_wire_shapes {wire} {
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# whether a box lies wholly inside one box of the region
proc held_inside_region {region x0 y0 x1 y1} {
  foreach box $region {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
      return 1
    }
  }
  return 0
}

proc held_route_end {state database skip} {
  set block [dict get $state block]
  set region [dict get $state region]
  set dbu [$block getDbUnitsPerMicron]
  foreach name [dict get $state names] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach shape [held_wire_shapes $wire] {
      lassign $shape layer x0 y0 x1 y1
      if {![held_inside_region $region $x0 $y0 $x1 $y1]} {
        error [format "net %s has a %s shape at %.3f %.3f um outside the region of held obstructions" \
          $name [$layer getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      }
    }
  }
  foreach obstruction [dict get $state obstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set source [odb::dbDatabase_create]
  odb::read_db $source $database
  set source_block [[$source getChip] getBlock]
  foreach net [dict get $state held] {
    $net clearSpecial
    if {$net in $skip} continue
    set old [$source_block findNet [$net getName]]
    if {$old ne "NULL" && [$old getWire] ne "NULL"} {
      set wire [odb::dbWire_create $net]
      $wire append [$old getWire]
    }
  }
  odb::dbDatabase_destroy $source
}
