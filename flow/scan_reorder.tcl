# ==============================================================================
# scan_reorder.tcl: scan chains restitched leaf by leaf after the tree
# ==============================================================================

# Placement stitches the chains by location, before the tree exists, so most
# links join flops on different leaves. Such a pair shares only the trunk, and
# the 5% early and late derates on the rest of both clock paths cost the scan
# input about 30 ps of hold at FF, which hold repair answered with a delay
# cell on most links (run pass-3). Once the tree is built, the chains are
# stitched again with the flops of each leaf kept together: the leaves are cut
# into one band a chain from south to north, each chain runs east along the
# lower half of its band and back west along the upper half, and within a leaf
# the flops follow a nearest-neighbour path. A chain boundary may split one
# leaf, so that the chains keep their equal lengths.

namespace eval scan_reorder {}

proc scan_reorder::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain headers and members in stitching order, from a chain report
proc scan_reorder::read_chains {path} {
  set block [ord::get_db_block]
  set headers {}
  set chains {}
  set members {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain \d+ } $line]} {
      if {[llength $headers] > 0} {
        lappend chains $members
      }
      set members {}
      lappend headers $line
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan_reorder: $name of $path is not in the database"
      }
      lappend members $inst
    } elseif {[string trim $line] ne ""} {
      error "scan_reorder: line not understood in $path: $line"
    }
  }
  close $file
  lappend chains $members
  return [list $headers $chains]
}

# Flops of one leaf along a nearest-neighbour path from a point
proc scan_reorder::leaf_path {flops x y} {
  set path {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      lassign [scan_reorder::location $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set flops [lreplace $flops $best $best]
    lassign [scan_reorder::location $flop] x y
  }
  return $path
}

# Restitches the chains of the report; writes the new report and returns
# the number of scan inputs moved.
proc scan_reorder::run {chain_report new_report} {
  lassign [scan_reorder::read_chains $chain_report] headers chains
  set chain_count [llength $chains]
  set lengths [lmap members $chains {llength $members}]

  # The nets that feed each chain's head and leave from its tail
  set heads {}
  set tail_loads {}
  foreach members $chains {
    lappend heads [[[lindex $members 0] findITerm SI] getNet]
    set loads {}
    foreach iterm [[[[lindex $members end] findITerm QN] getNet] getITerms] {
      set load_inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$load_inst getMaster] getName]]} {
        continue
      }
      set output [[$load_inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan_reorder: the tail [[lindex $members end] getName] feeds [llength $loads] output buffers"
    }
    lappend tail_loads [lindex $loads 0]
  }

  # Leaves with their flops and centroids, ordered south to north
  set leaves [dict create]
  foreach members $chains {
    foreach inst $members {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
  }
  set rows {}
  dict for {net flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [scan_reorder::location $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend rows [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops]
  }
  set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]

  # Bands of whole leaves, each as long as its chain was, and each band's
  # serpentine of leaves. A leaf that crosses a band's end is split there.
  set queue {}
  foreach row $rows {
    lassign $row x y flops
    lappend queue [list $x $y [scan_reorder::leaf_path $flops 0 $y]]
  }
  set new_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set need [lindex $lengths $chain]
    set band {}
    while {$need > 0} {
      lassign [lindex $queue 0] x y flops
      if {[llength $flops] <= $need} {
        lappend band [list $x $y $flops]
        set queue [lrange $queue 1 end]
        incr need -[llength $flops]
      } else {
        lappend band [list $x $y [lrange $flops 0 [expr {$need - 1}]]]
        lset queue 0 [list $x $y [lrange $flops $need end]]
        set need 0
      }
    }
    set band [lsort -integer -index 1 $band]
    set middle [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 0 [lrange $band 0 [expr {$middle - 1}]]]
    set inward [lsort -integer -decreasing -index 0 [lrange $band $middle end]]
    set order {}
    set x 0
    set y [lindex $band 0 1]
    foreach leaf [concat $outward $inward] {
      foreach flop [scan_reorder::leaf_path [lindex $leaf 2] $x $y] {
        lappend order $flop
      }
      lassign [scan_reorder::location [lindex $order end]] x y
    }
    lappend new_chains $order
  }

  # Stitching: the head net feeds the first flop, each flop's QN net the
  # next scan input, and the last QN net the output buffer
  set moved 0
  set old_nets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [lindex $heads $chain]
    foreach inst [lindex $new_chains $chain] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        lappend old_nets [$si getNet]
        $si connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set load [lindex $tail_loads $chain]
    if {[$load getNet] ne $previous} {
      $load connect $previous
    }
  }

  # Buffers that fed only a moved scan input
  set removed 0
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input_net
    }
  }

  # New chain report, in the placement's format
  set file [open $new_report w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $file [lindex $headers $chain]
    foreach inst [lindex $new_chains $chain] {
      puts $file "  [$inst getName]"
    }
  }
  close $file

  puts "scan_reorder: [dict size $leaves] leaves in $chain_count chains, $moved scan inputs moved,\
    $removed buffers removed"
  return $moved
}
