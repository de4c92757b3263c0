source flow/$::env(LEVEL)/setup.tcl

set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

kit_read_lefs
if {$level eq "gpifo_top"} {
  top_load_corners $place_corner
} else {
  load_corners $place_corner
}
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "scan_chains: FAIL $message"
  incr ::failures
}

# NETLIST
# Cells without logic stay out, so that the simulation needs no model of them.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $scan_dir/netlist.v

# PARTITION CHAINS
# At the top each partition chain counts as one element, whose length and
# inversion come from the partition's own table.
set block_chains {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set table [open $::env(SCAN_PARTITION_CHAINS)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] chain length lockups parity
    dict set block_chains $chain [list $length $lockups $parity]
  }
  close $table
}

proc scan_cell_kind {inst pin} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {$pin eq "SI" && [$master findMTerm SI] ne "NULL"} {
    return flop
  }
  # Repair may have resized the latch, and the Vt limit swapped its flavour.
  if {$pin eq "D" && [regsub {x\d+_ASAP7_75t_\w+$} $name {}] eq [regsub {x\d+_ASAP7_75t_\w+$} $::lockup_master {}]} {
    return lockup
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# From a net, through buffers and inverters, to the one scan element that it
# feeds: a flop's SI, a lockup latch, a partition's scan_in or scan_out.
# Functional loads of the same nets are passed over.
proc next_element {net} {
  set found {}
  set inverted 0
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [scan_cell_kind $inst $pin] {
        flop - lockup {
          lappend found [list [scan_cell_kind $inst $pin] $inst $parity]
        }
        block {
          if {[string match scan_in* $pin]} {
            lappend found [list block [list $inst $pin] $parity]
          }
        }
        buffer {
          lappend pending [list [output_net $inst] $parity]
        }
        inverter {
          lappend pending [list [output_net $inst] [expr {!$parity}]]
        }
      }
    }
  }
  return $found
}

# CHAINS
set prefixes [scan_synchronizers $block]
set in_chain {}
set rows {}
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
for {set chain 0} {$chain < $ports} {incr chain} {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "chain $chain: no port $port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set lockups 0
  set parity 0
  set first ""
  set last ""
  set previous_domain ""
  set latch_domain ""
  set domains {}
  set end ""
  while {$end eq ""} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      fail "chain $chain: [llength $found] scan loads on net [$net getName] after $length flops"
      break
    }
    lassign [lindex $found 0] kind object hops
    set parity [expr {$parity ^ $hops}]
    switch $kind {
      port {
        if {$object ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on $object"
        }
        set end $object
      }
      lockup {
        incr lockups
        set latch_domain [scan_clock_root $object]
        if {$latch_domain ne $previous_domain} {
          fail "chain $chain: lockup [$object getName] on $latch_domain after a flop on $previous_domain"
        }
        set net [output_net $object]
      }
      flop {
        set name [$object getName]
        if {[dict exists $in_chain $name]} {
          fail "chain $chain: $name is already in chain [dict get $in_chain $name]"
          break
        }
        dict set in_chain $name $chain
        set domain [scan_clock_root $object]
        if {$previous_domain ne "" && $domain ne $previous_domain && $latch_domain eq ""} {
          fail "chain $chain: $previous_domain to $domain at $name without a lockup latch"
        }
        if {$domain ne $previous_domain} {
          lappend domains $domain
        }
        if {[scan_is_synchronizer $name $prefixes]} {
          fail "chain $chain: synchronizer flop $name"
        }
        set previous_domain $domain
        set latch_domain ""
        if {$first eq ""} {
          set first $name
        }
        set last $name
        incr length
        set parity [expr {!$parity}]
        set net [[$object findITerm QN] getNet]
      }
      block {
        lassign $object inst pin
        regexp {\[(\d+)\]} $pin -> inner
        set key [expr {$scan_chains + 8 * [string index [$inst getName] end] + $inner}]
        if {$key != $chain} {
          fail "chain $chain enters [$inst getName]/$pin"
        }
        lassign [dict get $block_chains $inner] inner_length inner_lockups inner_parity
        incr length $inner_length
        incr lockups $inner_lockups
        set parity [expr {$parity ^ $inner_parity}]
        if {$first eq ""} {
          set first "[$inst getName]/$pin"
        }
        set last "[$inst getName]/scan_out\[$inner\]"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        lappend domains [$inst getName]
      }
    }
  }
  if {$end eq ""} {
    continue
  }
  lappend rows [list $chain $length $lockups $parity $first $last [join $domains ,]]
  puts [format "scan_chains: chain %2d  %5d flops  %d lockup latches  parity %d  %s" \
    $chain $length $lockups $parity [join $domains ,]]
}

# COVERAGE
set scan_flops 0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
    incr scan_flops
    if {![dict exists $in_chain [$inst getName]]} {
      lappend outside [$inst getName]
    }
  }
}
if {[llength $outside] > 0} {
  fail "[llength $outside] scan flops in no chain: [lrange $outside 0 9]"
}

# BALANCE
set own [lmap row $rows {if {[lindex $row 0] < $scan_chains} {lindex $row 1} else continue}]
if {[llength $own] == $scan_chains} {
  set shortest [tcl::mathfunc::min {*}$own]
  set longest [tcl::mathfunc::max {*}$own]
  if {$longest - $shortest > 1} {
    fail "chains from $shortest to $longest flops"
  }
  puts "scan_chains: $scan_flops scan flops, $scan_chains chains of $shortest to $longest"
} else {
  fail "[llength $own] of $scan_chains chains traced"
}

# TABLES
set table [open $scan_dir/chains.tsv w]
puts $table "chain\tlength\tlockups\tparity\tfirst\tlast\tdomains"
foreach row $rows {
  puts $table [join $row \t]
}
close $table

set include [open $scan_dir/chains.svh w]
puts $include "localparam int TRACED = [llength $rows];"
puts $include "localparam int LENGTH \[TRACED\] = '{[join [lmap row $rows {lindex $row 1}] {, }]};"
puts $include "localparam bit PARITY \[TRACED\] = '{[join [lmap row $rows {lindex $row 3}] {, }]};"
close $include

if {$failures > 0 || [llength $rows] != $ports} {
  puts "scan_chains: $failures failures"
  exit 1
}
puts "scan_chains: pass"
