# ==============================================================================
# clock_balance.tcl: early clock branches padded to the late ones
# ==============================================================================

# The tree builder balances each gated tree on its own, and its latency
# balancing left the gated groups from 50 ps ahead of to 65 ps behind the free
# registers, which themselves spread over 100 ps (4_cts.odb of run pass-2, at
# SS). Every clock gate, and then every leaf buffer, whose registers' mean
# arrival lies ahead of the 99th percentile of the leaves' means gets small
# buffers ahead of its clock input until it reaches it. The late leaves lie on
# the west and east edges, where the port registers sit, so a lower target
# leaves those registers at the mean's 50 ps limit (run cts-4). A pad only
# adds a cell in front of an existing input, so the drive at the clock pins
# stays as the builder left it. Moving early or late branches to other tree
# nets, or sizing up late leaves, loaded the trunk (runs cts-2, cts-3, cts-5).

namespace eval clock_balance {
  variable tolerance  6.0
  variable step       25.0
  variable quantile   0.99
  variable rounds     6
  variable pad_master BUFx2_ASAP7_75t_L
  variable pad_index  0
  variable timer_pins {}
}

# ------------------------------------------------------------------------------
# Tree and timer access
# ------------------------------------------------------------------------------

# Timer pins of buffers, gates and registers, by database pin
proc clock_balance::map_pins {} {
  variable timer_pins
  set timer_pins [dict create]
  set cells [get_cells -filter "ref_name =~ BUF* || ref_name =~ ICG*"]
  set pins [concat [get_pins -of_objects $cells] \
    [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"]]
  foreach pin $pins {
    dict set timer_pins [sta::sta_to_db_pin $pin] $pin
  }
}

proc clock_balance::arrival {iterm} {
  variable timer_pins
  return [get_property [dict get $timer_pins $iterm] arrival_max_rise]
}

proc clock_balance::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_balance::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_balance::is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![clock_balance::is_gate $inst]
                && ![[$inst getMaster] isBlock]}]
}

# The builder's dummy loads have no output net.
proc clock_balance::output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

# Nets driven by buffers or gates below the clock port
proc clock_balance::tree_nets {} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load getIoType] ne "INPUT" || [clock_balance::is_register_clock $load]} {
        continue
      }
      if {[clock_balance::is_buffer $inst] || [clock_balance::is_gate $inst]} {
        set child [clock_balance::output_net $inst]
        if {$child ne "NULL"} {
          lappend queue $child
        }
      }
    }
  }
  return $nets
}

# Register clock pins at or below a net
proc clock_balance::registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$current getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      if {[clock_balance::is_register_clock $load]} {
        lappend pins $load
      } elseif {[clock_balance::is_buffer $inst] || [clock_balance::is_gate $inst]} {
        set child [clock_balance::output_net $inst]
        if {$child ne "NULL"} {
          lappend queue $child
        }
      }
    }
  }
  return $pins
}

proc clock_balance::mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_balance::arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc clock_balance::register_mean {} {
  set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Branches: {clock input, register pins}. A gate's branch holds every register
# below it; a leaf buffer's holds the registers on its net, and only nets that
# drive registers and dummy loads alone count as leaves.
proc clock_balance::branches {kind} {
  set branches {}
  foreach net [clock_balance::tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {$kind eq "gate" && [clock_balance::is_gate $inst]} {
      lappend branches [list [$inst findITerm CLK] [clock_balance::registers_below $net]]
    } elseif {$kind eq "leaf" && [clock_balance::is_buffer $inst]} {
      set registers {}
      set other 0
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        if {[clock_balance::is_register_clock $load]} {
          lappend registers $load
        } elseif {[clock_balance::output_net [$load getInst]] ne "NULL"} {
          incr other
        }
      }
      if {[llength $registers] > 0 && $other == 0} {
        lappend branches [list [$inst findITerm A] $registers]
      }
    }
  }
  return $branches
}

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# One pad ahead of each branch that is earlier than the target by more than
# the tolerance and by at least half a pad's delay; returns the count.
proc clock_balance::pad {branches target} {
  variable tolerance
  variable step
  variable pad_master
  variable pad_index
  variable timer_pins

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_master]
  set added 0
  foreach branch $branches {
    lassign $branch input registers
    set error [expr {[clock_balance::mean_arrival $registers] - $target}]
    if {$error > -$tolerance || $error > -0.5 * $step} {
      continue
    }
    set name "clock_pad_$pad_index"
    incr pad_index
    set cell [odb::dbInst_create $block $master $name]
    lassign [[$input getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$input getNet]
    [$cell findITerm Y] connect $net
    $input connect $net
    dict set timer_pins [$cell findITerm A] [get_pins "$name/A"]
    dict set timer_pins [$cell findITerm Y] [get_pins "$name/Y"]
    incr added
  }
  return $added
}

proc clock_balance::run {} {
  variable quantile
  variable rounds

  clock_balance::map_pins
  estimate_parasitics -placement
  puts [format "clock_balance: register mean %.1f ps before" [clock_balance::register_mean]]

  # Target from the leaves as built
  set means {}
  foreach branch [clock_balance::branches leaf] {
    lappend means [clock_balance::mean_arrival [lindex $branch 1]]
  }
  set means [lsort -real $means]
  set target [lindex $means [expr {int($quantile * ([llength $means] - 1))}]]

  # Gates first, so that a gated group moves as a whole
  foreach kind {gate leaf} {
    for {set round 1} {$round <= $rounds} {incr round} {
      set added [clock_balance::pad [clock_balance::branches $kind] $target]
      estimate_parasitics -placement
      puts [format "clock_balance: %s round %d, target %.1f ps, %d pads added, register mean now %.1f ps" \
        $kind $round $target $added [clock_balance::register_mean]]
      if {$added == 0} {
        break
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Late gates climb the ungated tree
# ------------------------------------------------------------------------------

# The tree builder hangs each gate on a leaf level of the ungated tree and
# builds a tree of its own below it, so a gate's registers arrive after the
# ungated ones by the gate and its own levels. Copies of five gates in the
# middle of the die, with 921 registers, came out 60 ps after the register
# mean at SS on the routed tree (run pass-6, runs/seventh_pass.rst section 5),
# and since pads only delay, the whole tree was padded toward them. A gate
# whose registers' mean lies more than half a pad's delay after the register
# mean takes its clock from the parent net of its input, one ungated level a
# round, as the SRAM clocks climb (sram_clock.tcl); pads then bring a gate
# that climbed past the mean back to it. Needs sram_clock.tcl.
proc clock_balance::climb {} {
  variable step
  variable rounds
  set tree [sram_clock::tree]
  set climbed [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [clock_balance::register_mean]
    set moved 0
    foreach branch [clock_balance::branches gate] {
      lassign $branch input registers
      set net [$input getNet]
      if {[llength $registers] == 0 || ![dict exists $tree $net]} {
        continue
      }
      set parent [lindex [dict get $tree $net] 0]
      if {$parent eq "" || [clock_balance::mean_arrival $registers] - $mean <= 0.5 * $step} {
        continue
      }
      $input connect $parent
      dict incr climbed [[$input getInst] getName]
      incr moved
    }
    puts [format "clock_balance: climb round %d, register mean %.1f ps, %d gate inputs moved up" \
      $round $mean $moved]
    if {$moved == 0} {
      break
    }
  }
  dict for {gate levels} $climbed {
    puts "clock_balance: $gate climbed $levels levels"
  }
}
