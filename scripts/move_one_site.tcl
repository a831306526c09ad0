# A copy of a finished database with every placed instance one site east, for
# the fault tests of the layout digests
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The database refuses to move a FIRM instance (the SRAMs), so each status is
# set to PLACED for the move and then restored.
set moved 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site_width}] $y
  $inst setPlacementStatus $status
  incr moved
}
if {!$moved} {
  error "no placed instance in $::env(ODB)"
}

odb::write_db $db $::env(OUT)
puts "moved $moved of [llength [$block getInsts]] instances east by $site_width database units, written to $::env(OUT)"
