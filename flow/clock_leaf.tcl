# ==============================================================================
# clock_leaf.tcl: leaf buffers moved to their registers, spread leaves split
# ==============================================================================

# The tree builder puts a leaf buffer where its level of the tree branches,
# not where its registers lie. Below the copies of the gates that
# gate_clone.tcl makes, a leaf of 4 to 12 registers then stood up to 42 um
# from its registers' centre and reached them over up to 94 um, and since the
# builder times clock wires as M5 (cts_pre.tcl) while leaf wires are routed
# on M2 and M3, 16 register clock pins below four such leaves had up to 135 ps
# of slew at TT against the specification's 60 (run pass-6,
# runs/seventh_pass.rst section 4). Here every leaf buffer whose farthest
# register lies more than 'reach' from it is moved to its registers, and a
# leaf whose registers do not all lie within 'reach' of one point is split in
# two by the longer side, each half with a copy of the buffer fed from the
# same net, until every group fits. A leaf's own dummy loads stay on it and move with
# it.
# Balancing (clock_balance.tcl) follows and sees the new arrivals.

namespace eval clock_leaf {
  variable reach  30.0
  variable index  0
  variable moved  0
  variable added  0
}

proc clock_leaf::um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A leaf drives only clock pins of registers and gates, and the tree
# builder's dummy loads (clkload*), which move with their buffer.
proc clock_leaf::is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]}]
}

proc clock_leaf::is_dummy {iterm} {
  return [string match clkload* [[$iterm getInst] getName]]
}

proc clock_leaf::place_of {iterm} {
  return [[$iterm getInst] getLocation]
}

# The x and y lists of the registers' places
proc clock_leaf::coordinates {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [place_of $iterm] sx sy
    lappend xs $sx
    lappend ys $sy
  }
  return [list $xs $ys]
}

# The farthest register from a point, Manhattan, in um
proc clock_leaf::farthest {sinks x y} {
  set far 0
  foreach iterm $sinks {
    lassign [place_of $iterm] sx sy
    set far [expr {max($far, abs($sx - $x) + abs($sy - $y))}]
  }
  return [um $far]
}

# The register nearest the median of a group: its place lies in a row, clear
# of the macros, so that legalization moves the buffer only a little.
proc clock_leaf::centre {sinks} {
  lassign [coordinates $sinks] xs ys
  set n [llength $xs]
  set mx [lindex [lsort -integer $xs] [expr {$n / 2}]]
  set my [lindex [lsort -integer $ys] [expr {$n / 2}]]
  set best {}
  set best_distance {}
  foreach iterm $sinks {
    lassign [place_of $iterm] sx sy
    set distance [expr {abs($sx - $mx) + abs($sy - $my)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best [list $sx $sy]
      set best_distance $distance
    }
  }
  return $best
}

# Groups of registers that each fit within 'reach' of their centre, by halving
# at the median of the longer side
proc clock_leaf::groups {sinks} {
  variable reach
  lassign [centre $sinks] cx cy
  if {[llength $sinks] < 2 || [farthest $sinks $cx $cy] <= $reach} {
    return [list $sinks]
  }
  lassign [coordinates $sinks] xs ys
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -command [list clock_leaf::compare $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]]] [groups [lrange $sorted $half end]]]
}

proc clock_leaf::compare {axis a b} {
  return [expr {[lindex [place_of $a] $axis] - [lindex [place_of $b] $axis]}]
}

# A copy of a leaf buffer, fed from the same net, that takes a group of
# registers onto a net of its own
proc clock_leaf::split_off {buffer input_net group x y} {
  variable index
  set block [ord::get_db_block]
  while {[$block findInst "clkleaf_$index"] ne "NULL" || [$block findNet "clknet_clkleaf_$index"] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] "clkleaf_$index"]
  set net [odb::dbNet_create $block "clknet_clkleaf_$index"]
  $net setSigType CLOCK
  incr index
  foreach iterm [$buffer getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$copy findITerm [$mterm getName]]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      $pin connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $pin connect $net
    }
  }
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}

proc clock_leaf::run {} {
  variable reach
  variable moved
  variable added
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver {}
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_dummy $iterm]} {
        lappend dummies $iterm
      } elseif {[is_sink $iterm]} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq {} || $sinks eq {} || [$net getBTermCount] > 0
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [place_of $driver] dx dy
    if {[farthest $sinks $dx $dy] > $reach} {
      lappend leaves [list $driver $sinks $dummies]
    }
  }
  foreach leaf $leaves {
    lassign $leaf driver sinks dummies
    set buffer [$driver getInst]
    set input_net {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set groups [groups $sinks]
    # The original buffer keeps the largest group, and its dummy loads
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    lassign [centre [lindex $groups 0]] x y
    $buffer setLocation $x $y
    foreach iterm $dummies {
      [$iterm getInst] setLocation $x $y
    }
    incr moved
    foreach group [lrange $groups 1 end] {
      lassign [centre $group] x y
      split_off $buffer $input_net $group $x $y
      incr added
    }
  }
  puts "clock_leaf: [llength $leaves] leaves with a register over $reach um away,\
    $moved buffers moved, $added copies added"
}
