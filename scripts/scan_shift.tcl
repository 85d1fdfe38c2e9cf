source flow/lib/scan.tcl

# DELAY CELLS
# Hold repair after the tree puts delay cells between a flop's Q and the next SCD, which the flow's
# tracer, written for the placed design, does not look through. Here the search goes on past delay
# cells and buffers when the flow's tracer finds nothing.
rename next_scan_cell next_scan_cell_through_buffers

proc next_scan_cell {net {depth 0}} {
  set cell [next_scan_cell_through_buffers $net]
  if {$cell ne "" || $depth > 16} {
    return $cell
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "A"
        && ([string match sg13g2_dlygate* $master] || [string match sg13g2_buf_* $master])} {
      set cell [next_scan_cell [[[$iterm getInst] findITerm X] getNet] [expr {$depth + 1}]]
      if {$cell ne ""} {
        return $cell
      }
    }
  }
  return ""
}

set out $::env(CHECK_OUT)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# STITCHED NETLIST
write_verilog $out/imd_scan.v

# CHAIN LENGTHS
# Lengths count flops only. The lockup latch on chain 0 is open while fabric_clk is low, so with both
# clocks in phase it adds no shift cycle.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set covered 0
foreach bit {0 1 2 3 4 5 6 7} {
  set flops 0
  foreach cell [scan_chain $bit] {
    if {![string match lockup_* [$cell getName]]} {
      incr flops
    }
  }
  if {$flops == 0} {
    puts "SCAN FAIL chain $bit has no flop"
    exit 1
  }
  lappend lengths "+length$bit=$flops"
  incr covered $flops
}
if {$covered != $scan_flops} {
  puts "SCAN FAIL $covered of $scan_flops scan flops on a chain"
  exit 1
}

set file [open $out/scan_lengths.txt w]
puts $file [join $lengths " "]
close $file
puts "[join $lengths " "], $scan_flops scan flops"
