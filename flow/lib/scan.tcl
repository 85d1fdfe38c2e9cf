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

# Clock port behind a clock pin, through buffers and gates. The answer is kept for each net, because
# every flop asks and only a few clock nets exist.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set start [$net getName]
  if {[info exists ::clock_roots($start)]} {
    return $::clock_roots($start)
  }
  set ::clock_roots($start) [trace_clock_root $net]
  return $::clock_roots($start)
}

proc trace_clock_root {net} {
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

# Cells that a RAM output reaches in functional mode, through logic and registers. Scan inputs are
# not followed, because scan_en is low there.
proc ram_data_cells {} {
  if {[info exists ::ram_data_cells]} {
    return $::ram_data_cells
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set reached [dict create]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}
            || [[$inst getMaster] isBlock] || [dict exists $reached [$inst getName]]} {
          continue
        }
        dict set reached [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  set ::ram_data_cells $reached
  return $reached
}

# Whether a flop drives a RAM pin, directly or through buffers.
proc drives_ram {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return 1
        }
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

# Whether a flop has its reset tied off, as the result FIFO's words and write pointer have.
proc reset_tied {flop} {
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 1
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops reordered to end on the flop nearest the old end that no RAM output reaches, that drives no
# RAM pin, that is reset and that is no synchronizer's first stage. A RAM word that was never written
# is unknown in simulation and arbitrary on silicon, as is a flop without reset, and a register that
# takes it after reset would leave scan_out unknown in functional mode. A RAM input register sits at
# the RAM's pin face, where the long wire to scan_out would load the RAM pin's net.
proc end_on_known_flop {bit flops} {
  set reached [ram_data_cells]
  lassign [[lindex $flops end] getLocation] end_x end_y
  set best ""
  foreach flop $flops {
    if {[dict exists $reached [$flop getName]] || [string match *_stage1* [$flop getName]] || [drives_ram $flop]
        || [reset_tied $flop]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "end_on_known_flop: every flop of chain $bit takes RAM data or drives a RAM pin"
  }
  set index [lsearch -exact $flops $best]
  return [concat [lreplace $flops $index $index] [list $best]]
}

# Chain the flops from scan_in to scan_out, with a lockup latch after the fabric flops. Returns the
# core flops in their new order.
proc restitch_chain {bit fabric core} {
  set block [ord::get_db_block]
  if {[llength $core]} {
    set core [end_on_known_flop $bit $core]
  }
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
  return $core
}
