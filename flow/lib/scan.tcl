# Scan cell fed by a net, looking through repair buffers.
proc next_scan_cell {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match lockup_* [$inst getName]])} {
          return $inst
        }
        if {$pin eq "A" && [string match sg13g2_buf_* $master]} {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Scan port reached from a net, looking through repair buffers.
proc scan_port_of {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Flops and lockup latches of one chain, from its scan input on.
proc scan_chain {bit} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
  set cells {}
  while {[set next [next_scan_cell $net]] ne ""} {
    lappend cells $next
    set net [[$next findITerm Q] getNet]
    if {[llength $cells] > 100000} {
      error "scan_chain: no end on scan_in\[$bit\]"
    }
  }
  return $cells
}

# Port that clocks a pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Chain the flops from scan_in to scan_out, with a lockup latch after the fabric flops.
proc restitch_chain {bit fabric core} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach flop [concat $fabric $core] {
    [$flop findITerm SCD] disconnect
  }
  foreach flop $fabric {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $fabric]} {
    set name lockup_$bit
    set last [lindex $fabric end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $high
    [$tie findITerm L_HI] connect $high
    set net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $net
    lassign [$last getLocation] x y
    foreach inst [list $latch $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  foreach flop $core {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }
  set port [$block findBTerm "scan_out\[$bit\]"]
  set old [$port getNet]
  $port disconnect
  foreach iterm [$old getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $port connect $net
}
