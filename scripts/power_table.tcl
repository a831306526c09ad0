# Power by cell class and the clock tree's buffers by size and level, from
# sign-off's per-instance power table and the database it was computed on
# usage: ODB=final.odb POWER=instances.tsv RUN=name openroad -no_init -exit scripts/power_table.tcl

foreach name {ODB POWER RUN} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(POWER)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty file $file"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

# per-instance power
# Every line must read as an instance with four figures in watts.
set file [open $::env(POWER)]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $::env(POWER): $header"
}
set power [dict create]
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "$::env(POWER) line $line_number does not have six fields"
  }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      error "$::env(POWER) line $line_number has a figure that is not a number: $value"
    }
  }
  dict set power $name [list $cell $internal $switching $leakage $total]
}
close $file
if {[dict size $power] == 0} {
  error "$::env(POWER) lists no instance"
}

# class of each cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return 0
  }
  set net [output_net $inst]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return SRAMs
  }
  if {[regexp {^sg13g2_(fill|decap)_} $name]} {
    return fill
  }
  if {[regexp {^sg13g2_(tiehi|tielo|antennanp)} $name]} {
    return "tie and antenna cells"
  }
  if {[regexp {^sg13g2_s?lgcp} $name]} {
    return "clock gates"
  }
  if {[regexp {^sg13g2_sdf} $name]} {
    return "scan flops"
  }
  if {[$master isSequential]} {
    return "other sequential"
  }
  if {[is_clock_buffer $inst]} {
    return "clock-tree buffers"
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    return "other buffers (repair, hold)"
  }
  return combinational
}

set classes {"clock-tree buffers" "scan flops" combinational "other buffers (repair, hold)" "clock gates" \
             "other sequential" SRAMs "tie and antenna cells"}
set sums [dict create]
foreach class $classes {
  dict set sums $class {0 0.0 0.0 0.0}
}
set seen 0
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class eq "fill"} continue
  # The database escapes brackets in names and the table does not.
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    error "[$inst getName] ([[$inst getMaster] getName]) is not in $::env(POWER)"
  }
  lassign [dict get $power $name] cell internal switching leakage total
  if {$cell ne [[$inst getMaster] getName]} {
    error "$name is $cell in $::env(POWER) but [[$inst getMaster] getName] in $::env(ODB)"
  }
  lassign [dict get $sums $class] count class_total class_internal class_switching
  dict set sums $class [list [incr count] [expr {$class_total + $total}] \
    [expr {$class_internal + $internal}] [expr {$class_switching + $switching}]]
  incr seen
}

# clock-tree buffers by size and by level below the clock port or gate
proc tree_level {inst} {
  set level 0
  while {1} {
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    if {$input eq ""} {
      return $level
    }
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_clock_buffer $driver]} {
      return $level
    }
    incr level
    set inst $driver
  }
}

set by_size [dict create]
set by_level [dict create]
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst]} continue
  set master [[$inst getMaster] getName]
  set total [lindex [dict get $power [string map {\\ {}} [$inst getName]]] 4]
  lassign [expr {[dict exists $by_size $master] ? [dict get $by_size $master] : {0 0.0}}] count sum
  dict set by_size $master [list [incr count] [expr {$sum + $total}]]
  set level [tree_level $inst]
  dict set by_level $level,$master [expr {[dict exists $by_level $level,$master] ? [dict get $by_level $level,$master] + 1 : 1}]
}

# tables
# A class that draws nothing can sum to a tiny negative figure, shown as 0.00.
proc milliwatts {watts} {
  set text [format %.2f [expr {1e3 * $watts}]]
  if {$text eq "-0.00"} {
    return 0.00
  }
  return $text
}
set grand 0.0
dict for {class figures} $sums {
  set grand [expr {$grand + [lindex $figures 1]}]
}
puts "Power by cell class, run $::env(RUN), from sign-off's per-instance table ($seen cells, fill left out)."
puts ""
puts "=============================  ======  ========  ============  ============"
puts "class                           cells   mW        internal mW   switching mW"
puts "=============================  ======  ========  ============  ============"
foreach class $classes {
  lassign [dict get $sums $class] count total internal switching
  puts [format "%-29s  %6d  %8s  %12s  %12s" $class $count [milliwatts $total] [milliwatts $internal] \
    [milliwatts $switching]]
}
puts [format "%-29s  %6d  %8.2f" total $seen [expr {1e3 * $grand}]]
puts "=============================  ======  ========  ============  ============"
puts ""
puts "Clock-tree buffers by size, run $::env(RUN)."
puts ""
puts "================  ======  ========"
puts "cell              count   mW"
puts "================  ======  ========"
foreach master [lsort [dict keys $by_size]] {
  lassign [dict get $by_size $master] count total
  puts [format "%-16s  %6d  %8.2f" $master $count [expr {1e3 * $total}]]
}
puts "================  ======  ========"
puts ""
puts "Clock-tree buffers by level below the clock port or clock gate, run $::env(RUN)."
puts ""
set masters [lsort [dict keys $by_size]]
set rule "=====  [join [lmap master $masters { string repeat = 14 }] {  }]"
puts $rule
puts "level  [join [lmap master $masters { format %-14s $master }] {  }]"
puts $rule
set levels [lsort -integer -unique [lmap key [dict keys $by_level] { lindex [split $key ,] 0 }]]
foreach level $levels {
  set row [format "%-5d" $level]
  foreach master $masters {
    set count [expr {[dict exists $by_level $level,$master] ? [dict get $by_level $level,$master] : 0}]
    append row [format "  %-14d" $count]
  }
  puts $row
}
puts $rule
