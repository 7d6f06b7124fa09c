# ==============================================================================
# sram_clock.tcl: SRAM clock pins on the register tree, chosen by arrival
# ==============================================================================

# Each SRAM clock pin gets a buffer of its own just outside the macro's pin
# edge. The buffer's input starts on the nearest leaf net of the ungated
# register tree and climbs the tree, one buffer level a round, while the SRAM
# pin's clock arrives after the registers' mean. Pads of clock_balance.tcl
# then bring an SRAM whose climb overshot back toward the mean. A late SRAM
# clock failed the write data's hold by up to 191 ps (run pass-1), and an
# early one cost the register file's write data 120 ps of setup (pass-2),
# so each macro is aimed at the mean. Taking an overshooting climb back left
# one bank 73 ps late once the tree was padded (run pass-3, first attempt).
# Needs clock_balance.tcl.

namespace eval sram_clock {
  variable max_rounds  6
  variable pad_rounds  4
  variable buffer_gap  3.0
}

# The ungated tree: a dict of buffer-driven nets reached from the clk port
# through buffers alone, each with {parent_net level drives_registers}.
proc sram_clock::tree {} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set tree [dict create $root [list "" 0 0]]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign [dict get $tree $net] parent level
    set registers 0
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # The tree builder's dummy loads are buffers with no output net
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set child [$output getNet]
          dict set tree $child [list $net [expr {$level + 1}] 0]
          lappend queue $child
        }
      } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set registers 1
      }
    }
    dict set tree $net [list $parent $level $registers]
  }
  return $tree
}

proc sram_clock::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The timer's clock pins of the SRAMs, by name without escapes
proc sram_clock::timer_pins {} {
  set pins [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ *clk"] {
    dict set pins [string map {\\ ""} [get_full_name $pin]] $pin
  }
  return $pins
}

# Hangs each SRAM clock pin (dbITerm) on the tree; returns nothing, reports
# each pin's level and arrival.
proc sram_clock::hang {iterms buffer_master} {
  variable max_rounds
  variable pad_rounds
  variable buffer_gap

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "sram_clock: no master $buffer_master"
  }
  set tree [sram_clock::tree]
  set leaves {}
  dict for {net info} $tree {
    if {[lindex $info 2] && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  if {[llength $leaves] == 0} {
    error "sram_clock: the clock tree has no ungated leaf nets"
  }

  set timer_pins [sram_clock::timer_pins]

  # Own buffer beside each pin, fed from the nearest leaf net's driver
  set entries {}
  set index 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "sram_clock: [$inst getName] has no placed clock pin"
    }
    set best_distance -1
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
    set box [$inst getBBox]
    set width [$master getWidth]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - round($buffer_gap * $dbu) - $width}]
    } else {
      set x [expr {[$box xMax] + round($buffer_gap * $dbu)}]
    }
    set buffer [odb::dbInst_create $block $master "sram_clkbuf_$index"]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clk_$index"]
    $net setSigType CLOCK
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $best_net
    set pin_name [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![dict exists $timer_pins $pin_name]} {
      error "sram_clock: the timer has no pin $pin_name"
    }
    lappend entries [dict create pin $pin_name timer_pin [dict get $timer_pins $pin_name] buffer $buffer net $best_net \
      iterm $iterm distance [expr {$best_distance / double($dbu)}]]
    incr index
  }

  # Climb while late, one level a round
  for {set round 0} {$round < $max_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [clock_balance::register_mean]
    set moved 0
    set updated {}
    foreach entry $entries {
      set parent [lindex [dict get $tree [dict get $entry net]] 0]
      if {[sram_clock::arrival [dict get $entry timer_pin]] > $mean && $parent ne ""} {
        [[dict get $entry buffer] findITerm A] connect $parent
        dict set entry net $parent
        incr moved
      }
      lappend updated $entry
    }
    set entries $updated
    puts [format "sram_clock: round %d, register mean %.1f ps, %d buffer inputs moved" \
      $round $mean $moved]
    if {$moved == 0} {
      break
    }
  }

  # Pads back toward the mean
  set branches {}
  foreach entry $entries {
    set iterm [dict get $entry iterm]
    dict set clock_balance::timer_pins $iterm [dict get $entry timer_pin]
    lappend branches [list [[dict get $entry buffer] findITerm A] [list $iterm]]
  }
  for {set round 1} {$round <= $pad_rounds} {incr round} {
    estimate_parasitics -placement
    set added [clock_balance::pad $branches [clock_balance::register_mean]]
    puts "sram_clock: pad round $round, $added pads added"
    if {$added == 0} {
      break
    }
  }

  estimate_parasitics -placement
  set mean [clock_balance::register_mean]
  foreach entry $entries {
    set level [lindex [dict get $tree [dict get $entry net]] 1]
    set arrival [sram_clock::arrival [dict get $entry timer_pin]]
    puts [format "sram_clock: %s on %s (level %d, leaf %.1f um away), arrival %.1f ps, %+.1f ps from the register mean" \
      [dict get $entry pin] [[dict get $entry net] getName] $level [dict get $entry distance] \
      $arrival [expr {$arrival - $mean}]]
  }
}
