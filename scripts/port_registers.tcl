# The first registers on each port's paths, through any logic between, for
# the clock figures and the ECO. The APB holding registers sit behind a load
# multiplexer, for example.
proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![regexp {^sg13g2_(s?df|slgcp|lgcp|dl[hl])} [$master getName]]}]
}
proc registers_after {net} {
  global visited
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $visited $inst]} continue
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    } elseif {[is_logic $inst]} {
      dict set visited $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[registers_after [$output getNet]]
        }
      }
    }
  }
  return $registers
}
proc registers_before {net} {
  global visited
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $visited $inst]} continue
    dict set visited $inst 1
    if {[is_register $inst]} {
      lappend registers $inst
    } elseif {[is_logic $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend registers {*}[registers_before [$input getNet]]
        }
      }
    }
  }
  return $registers
}

# Port registers by clock. Clocks, resets and scan carry no data. A port with
# no register on its paths (apb_paddr[1:0] is not decoded) is returned under
# the key unregistered.
proc port_registers {block} {
  global visited
  set port_registers {clk {} pclk {} unregistered {}}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|pclk|rst_n|presetn|scan_)} $name]} continue
    set net [$bterm getNet]
    set visited {}
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [registers_after $net]
    } else {
      set registers [registers_before $net]
    }
    if {![llength $registers]} {
      dict lappend port_registers unregistered $name
      continue
    }
    foreach inst $registers {
      set clock [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
      dict lappend port_registers $clock $inst
    }
  }
  return $port_registers
}
