proc fail {message} {
  puts "SCAN TRACE FAIL: $message"
  exit 1
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
if {![file readable $::env(NETLIST)]} {
  fail "no netlist at $::env(NETLIST)"
}
read_verilog $::env(NETLIST)
link_design tile_router
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Returns the output pin that drives the net, or NULL for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers, delay cells and pairs of inverters and returns the
# port at its start, or an empty string.
proc source_port {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# CHAINS
# Each chain is traced back from its scan output: through the AND with
# scan_en, then from each flop's SI to the QN of the flop before it, through
# any hold buffers and inverters, until scan_in of the same index.
set chain_count 16
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "chain $chain: scan_out\[$chain\] is missing or unconnected"
  }
  set net [$output getNet]
  set flops {}
  set inversions 0
  set gated 0
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0 && [[lindex $ports 0] getIoType] eq "INPUT"} {
      set name [[lindex $ports 0] getName]
      if {$name ne "scan_in\[$chain\]"} {
        fail "chain $chain: starts at $name, not scan_in\[$chain\]"
      }
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      fail "chain $chain: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} {
        fail "chain $chain: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
      }
      dict set on_chain [$inst getName] $chain
      lappend flops [$inst getName]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {!$gated && [llength $flops] == 0 && [string match AND2* $master]} {
      set gated 1
      set inputs {}
      foreach pin {A B} {
        if {[source_port [[$inst findITerm $pin] getNet]] ne "scan_en"} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        fail "chain $chain: [$inst getName] does not gate the chain with scan_en"
      }
      set net [[$inst findITerm [lindex $inputs 0]] getNet]
    } else {
      fail "chain $chain: cannot trace past [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      fail "chain $chain: [$inst getName] has an unconnected input"
    }
  }
  if {!$gated} {
    fail "chain $chain: scan_out\[$chain\] is not gated with scan_en"
  }
  if {[llength $flops] == 0} {
    fail "chain $chain: no flops between scan_in and scan_out"
  }
  lappend chains [list $chain [llength $flops] [expr {$inversions % 2}] [lindex $flops end] [lindex $flops 0]]
}

# COVERAGE
set flop_count 0
set missed {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missed [$inst getName]
    }
  }
}
foreach entry $chains {
  lassign $entry chain length inverts head tail
  puts [format "Scan chain %2d: %4d flops, %s, %s ... %s" $chain $length \
    [expr {$inverts ? "inverting" : "non-inverting"}] $head $tail]
}
puts "Scan chains: [dict size $on_chain] of $flop_count scan flops on $chain_count chains"
if {[llength $missed] > 0} {
  fail "[llength $missed] scan flops on no chain, first [lindex $missed 0]"
}

# CHAIN TABLE
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir
set stream [open [file join $out_dir chains.txt] w]
foreach entry $chains {
  puts $stream [lrange $entry 0 2]
}
close $stream

# CLOCK GATE MODELS
# The cell models leave out the clock gates, and the netlist uses several
# sizes. Each size wraps the simulation model of the x1 gate.
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $master ne "ICGx1_ASAP7_75t_R"} {
    lappend masters $master
  }
}
set stream [open [file join $out_dir clock_gates.v] w]
puts $stream "// Generated by scripts/scan_shift.tcl from the clock gates of $::env(NETLIST)."
foreach master [lsort -unique $masters] {
  puts $stream "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $stream "  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  puts $stream "endmodule"
}
close $stream
puts "Scan trace: [llength [lsort -unique $masters]] clock gate sizes wrapped"
