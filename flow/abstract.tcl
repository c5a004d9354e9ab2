# ABSTRACT WITH FREE SUPPLY PINS
# The abstract obstructs each layer that the block uses over the whole block, its own supply pins
# included, and a tool that lets the obstruction win then finds no supply pin. The supply pin shapes
# on the given layers are therefore cut out of the obstructions on their own layer; the rest of the
# layer stays obstructed. Only the layers that the next level connects on are given: the router of
# that level takes a free pin shape as free tracks (with the partition's M6 supply pins cut out, the
# top's global routes crossed the partitions on them and the detailed route left 28,411 faults).
proc cut_boxes {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  set inside {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      continue
    }
    set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
    lappend inside $hole
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]

  # Slabs between the holes' x edges; a free span that runs on into the next slab grows its piece.
  set open {}
  set pieces {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $inside {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set free {}
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend free [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $y1} {
      lappend free [list $y $y1]
    }
    set next {}
    dict for {span start} $open {
      if {$span in $free} {
        dict set next $span $start
      } else {
        lappend pieces [list $start [lindex $span 0] $left [lindex $span 1]]
      }
    }
    foreach span $free {
      if {![dict exists $next $span]} {
        dict set next $span $left
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend pieces [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $pieces
}

proc lef_microns {dbu unit} {
  return [regsub {\.?0+$} [format %.4f [expr {double($dbu) / $unit}]] {}]
}

proc write_block_abstract {path layers} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set holes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          dict lappend holes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[dict size $holes] != [llength $layers]} {
    error "abstract: supply pin shapes on [dict keys $holes] of the layers $layers"
  }

  set whole $path.whole
  write_abstract_lef -bloat_occupied_layers $whole
  set source [open $whole]
  set lines [split [read $source] \n]
  close $source
  file delete $whole

  set written {}
  set in_obstructions 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && [dict exists $holes $layer]
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $unit)}}]
      foreach piece [cut_boxes $box [dict get $holes $layer]] {
        lappend written "${indent}RECT  [join [lmap value $piece {lef_microns $value $unit}] { }] ;"
      }
      incr cut
      continue
    }
    lappend written $line
  }
  set target [open $path w]
  puts -nonewline $target [join $written \n]
  close $target
  puts "abstract: $path, [dict size $holes] supply pin layers cut out of $cut obstructions"
}
