# ==============================================================================
# gate_clone.tcl: clock gates split by the spread of their registers
# ==============================================================================

# A clock gate whose registers spread across the data RAM banks gets a gated
# tree whose upper nets cross the banks. The banks block M1 to M4, so the
# router takes those nets round or over them, and the registers below arrive
# up to 100 ps later than the tree's placement estimate says (run pass-3).
# A gate's registers are therefore split into parts: one per gap between the
# macros level with them, registers level with no macro joining the nearest
# part, parts of fewer than min_part registers joining the nearest other, and
# a part wider than max_span (bounding box, width plus height) cut in up to
# max_parts by k-means. Each part gets a copy of the gate at its centre, so
# that the free trunk, not the gated tree, crosses the banks. The copies share
# the gate's clock, enable and scan enable, so each gated clock is the same
# function as before.

namespace eval gate_clone {
  variable max_span 120.0
  variable max_parts 3
  variable min_part 8
  variable clearance 2.0
}

proc gate_clone::location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Split points into k groups along their longer axis, then refine (k-means).
proc gate_clone::groups {points k} {
  set xs {}; set ys {}
  foreach p $points { lappend xs [lindex $p 0]; lappend ys [lindex $p 1] }
  set xs [lsort -real $xs]; set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set order [lsort -real -index $axis $points]
  set n [llength $order]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    lappend centres [lindex $order [expr {int(($i + 0.5) * $n / $k)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set assign {}
    foreach p $points {
      set best 0; set best_d 1e30
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$d < $best_d} { set best $i; set best_d $d }
      }
      lappend assign $best
    }
    set new {}
    for {set i 0} {$i < $k} {incr i} {
      set sx 0.0; set sy 0.0; set c 0
      foreach p $points a $assign {
        if {$a == $i} { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}]; incr c }
      }
      if {$c == 0} { lappend new [lindex $centres $i] } else { lappend new [list [expr {$sx / $c}] [expr {$sy / $c}]] }
    }
    set centres $new
  }
  return [list $assign $centres]
}

# A point off every macro: moved to the nearest edge of a macro that holds it.
proc gate_clone::off_macros {x y} {
  variable clearance
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0 - $clearance}]
    set y0 [expr {[$box yMin] / 1000.0 - $clearance}]
    set x1 [expr {[$box xMax] / 1000.0 + $clearance}]
    set y1 [expr {[$box yMax] / 1000.0 + $clearance}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] d x y
    }
  }
  return [list $x $y]
}

# Macros as {x0 y0 x1 y1} in um.
proc gate_clone::macros {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  return $boxes
}

# The gap between macros that holds a point: its nearest neighbours to the
# left and right among the macros level with it. A point level with no macro
# is "open", since the wires to it need not cross one.
proc gate_clone::slot {macros x y} {
  set left none; set left_x -1e30
  set right none; set right_x 1e30
  set level 0
  set i 0
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$y >= $y0 && $y <= $y1} {
      incr level
      if {$x1 <= $x && $x1 > $left_x} { set left $i; set left_x $x1 }
      if {$x0 >= $x && $x0 < $right_x} { set right $i; set right_x $x0 }
    }
    incr i
  }
  if {$level == 0} {
    return open
  }
  return "$left:$right"
}

# Parts of a gate's registers: one per gap between macros, the open points
# with the nearest part, and a part wider than max_span split by k-means.
proc gate_clone::parts {macros points} {
  variable max_span
  variable max_parts
  variable min_part
  set keyed [dict create]
  set open {}
  foreach p $points {
    set key [gate_clone::slot $macros {*}$p]
    if {$key eq "open"} { lappend open $p } else { dict lappend keyed $key $p }
  }
  set parts [dict values $keyed]
  if {[llength $parts] == 0} {
    set parts [list $open]
  } elseif {[llength $open] > 0} {
    set centres [lmap part $parts { gate_clone::centre $part }]
    foreach p $open {
      set best 0; set best_d 1e30
      for {set i 0} {$i < [llength $centres]} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$d < $best_d} { set best $i; set best_d $d }
      }
      lset parts $best [concat [lindex $parts $best] [list $p]]
    }
  }
  # Small parts join the nearest other part.
  set parts [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
  while {[llength $parts] > 1 && [llength [lindex $parts 0]] < $min_part} {
    set small [lindex $parts 0]
    set parts [lrange $parts 1 end]
    lassign [gate_clone::centre $small] sx sy
    set best 0; set best_d 1e30
    for {set i 0} {$i < [llength $parts]} {incr i} {
      lassign [gate_clone::centre [lindex $parts $i]] cx cy
      set d [expr {abs($sx - $cx) + abs($sy - $cy)}]
      if {$d < $best_d} { set best $i; set best_d $d }
    }
    lset parts $best [concat [lindex $parts $best] $small]
    set parts [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $parts]
  }
  set result {}
  foreach part $parts {
    set span [gate_clone::span $part]
    set k [expr {min($max_parts, int(ceil($span / $max_span)))}]
    if {$k < 2} {
      lappend result $part
      continue
    }
    lassign [gate_clone::groups $part $k] assign centres
    for {set i 0} {$i < $k} {incr i} {
      set sub {}
      foreach p $part a $assign { if {$a == $i} { lappend sub $p } }
      if {[llength $sub] > 0} { lappend result $sub }
    }
  }
  return $result
}

proc gate_clone::centre {points} {
  set sx 0.0; set sy 0.0
  foreach p $points { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc gate_clone::span {points} {
  set xs [lsort -real [lmap p $points { lindex $p 0 }]]
  set ys [lsort -real [lmap p $points { lindex $p 1 }]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc gate_clone::run {} {
  set block [ord::get_db_block]
  set macros [gate_clone::macros]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set split 0
  set copies 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend sinks $iterm
      } else {
        incr other
      }
    }
    if {$other > 0 || [llength $sinks] < 2} { continue }
    set points [lmap s $sinks { gate_clone::location $s }]
    set span [gate_clone::span $points]
    set parts [gate_clone::parts $macros $points]
    set k [llength $parts]
    if {$k < 2} { continue }
    # Part index of each register, by its location
    set index [dict create]
    for {set i 0} {$i < $k} {incr i} {
      foreach p [lindex $parts $i] { dict set index $p $i }
    }
    incr split
    set master [$gate getMaster]
    set part_nets [list $net]
    for {set i 0} {$i < $k} {incr i} {
      lassign [eval gate_clone::off_macros [gate_clone::centre [lindex $parts $i]]] cx cy
      if {$i == 0} {
        set part $gate
      } else {
        set part [odb::dbInst_create $block $master "[$gate getName]_part$i"]
        foreach pin {CLK ENA SE} {
          [$part findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set part_net [odb::dbNet_create $block "[$net getName]_part$i"]
        $part_net setSigType CLOCK
        [$part findITerm GCLK] connect $part_net
        lappend part_nets $part_net
        incr copies
      }
      $part setLocation [expr {int($cx * 1000)}] [expr {int($cy * 1000)}]
      $part setPlacementStatus PLACED
    }
    foreach s $sinks p $points {
      set i [dict get $index $p]
      if {$i > 0} {
        $s disconnect
        $s connect [lindex $part_nets $i]
      }
    }
    puts [format "gate_clone: %s, %d registers over %.0f um, split in %d" \
      [$gate getName] [llength $sinks] $span $k]
  }
  puts "gate_clone: $split gates split, $copies copies added"
}
