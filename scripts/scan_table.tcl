# Scan chain table of a crx database, as reStructuredText
read_db $::env(ODB)
set block [ord::get_db_block]
source [file dirname [info script]]/rst_table.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The clock port behind a flop, through tree buffers, inverters and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Loads of a chain link through repeaters, hold buffers and the AND with
# scan_mode in front of each scan_out port, each with its inversion
proc link_loads {net parity} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output {}
    set invert 0
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
      set output [$inst findITerm X]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set output [$inst findITerm Y]
      set invert 1
    } elseif {[regexp {^sg13g2_and2_} $master] && $pin eq "A"} {
      set output [$inst findITerm X]
    }
    if {$output ne {} && [$output getNet] ne "NULL"} {
      lappend loads {*}[link_loads [$output getNet] [expr {$parity ^ $invert}]]
    } elseif {$pin eq "SCD"} {
      lappend loads [list flop $inst $parity]
    }
  }
  return $loads
}

set rows [list [list chain clock flops inverted "first flop" "last flop"]]
set total 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_in\[$chain\] is not connected"
  }
  set net [$scan_in getNet]
  set parity 0
  set flops {}
  while {1} {
    set loads [link_loads $net $parity]
    if {[llength $loads] != 1} {
      error "chain $chain: the link after [llength $flops] flops reaches [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind target parity
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $target"
      }
      break
    }
    if {[llength $flops] > 100000} {
      error "chain $chain does not end"
    }
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
  if {![llength $flops]} {
    error "chain $chain holds no flop"
  }

  # one clock per chain
  set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
  if {[llength $clocks] != 1 || $clocks eq {}} {
    error "chain $chain is clocked by '$clocks'"
  }
  lappend rows [list $chain "``$clocks``" [llength $flops] [expr {$parity ? "yes" : "no"}] \
    "``[string map {\\ {}} [[lindex $flops 0] getName]]``" "``[string map {\\ {}} [[lindex $flops end] getName]]``"]
  incr total [llength $flops]
}

set lines [rst_header scripts/scan_table.tcl]
lappend lines [rst_table $rows] ""
lappend lines "The chains hold $total flops. Chain k runs from ``scan_in\[k\]`` to ``scan_out\[k\]``." ""
set file [open $::env(OUT_DIR)/scan_chains.rst w]
puts -nonewline $file [join $lines \n]
close $file
