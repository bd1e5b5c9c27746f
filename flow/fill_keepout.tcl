# Metal fill taken out again where it must not be

# density_fill spaces fill from the macros' obstruction shapes only, which
# on Metal2 to Metal4 are many small rectangles rather than the whole macro,
# so the whole macro is kept free on each layer that it obstructs. The clock trunk keeps the platform's wider
# fill spacing, to keep its load and skew near those of the unfilled layout.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macro_space [expr {round(0.42 * $units)}]
set trunk_space [expr {round(1.0 * $units)}]
set pin_space [expr {round(1.0 * $units)}]

# Packed fill in place of the platform fill, on the layers that it covers
if {[info exists ::env(FILL_SHAPES)] && $::env(FILL_SHAPES) != ""} {
  set tech [[ord::get_db] getTech]
  set packed [dict create]
  set stream [open $::env(FILL_SHAPES)]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 5} {
      utl::error FLW 1 "fill_keepout: cannot read '$line' in $::env(FILL_SHAPES)"
    }
    dict lappend packed [lindex $line 0] [lrange $line 1 4]
  }
  close $stream
  if {[dict size $packed] == 0} {
    utl::error FLW 2 "fill_keepout: $::env(FILL_SHAPES) holds no shape"
  }
  foreach fill [$block getFills] {
    if {[dict exists $packed [[$fill getTechLayer] getName]]} {
      odb::dbFill_destroy $fill
    }
  }
  dict for {name boxes} $packed {
    set layer [$tech findLayer $name]
    if {$layer == "NULL"} {
      utl::error FLW 3 "fill_keepout: no layer $name"
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      odb::dbFill_create $block 0 0 $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
    }
    puts "fill_keepout: [llength $boxes] packed $name shapes in place of the platform fill"
  }
}

# The stock flow sources this file inside a procedure
global keepouts bin
set bin [expr {20 * $units}]
set keepouts [dict create]

proc keep_out {layer x1 y1 x2 y2 space} {
  global keepouts bin
  set box [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
  lassign $box left bottom right top
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
    for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
      dict lappend keepouts "$layer,$x,$y" $box
    }
  }
}

# Macros
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer != "NULL" && [$layer getType] == "ROUTING"} {
      dict set layers [$layer getName] 1
    }
  }
  set box [$inst getBBox]
  foreach layer [dict keys $layers] {
    keep_out $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macro_space
  }
}

# Clock trunk
set trunk_nets 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL" || [$rule getName] != "CLOCK_TRUNK" || [$net getWire] == "NULL"} {
    continue
  }
  incr trunk_nets
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      keep_out [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $trunk_space
    }
  }
}

# Ports
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      keep_out [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin_space
    }
  }
}

# Removal. Packed fill is cut back to the keep-out instead, and a piece
# under the least fill width (1.0 um) is dropped.
proc cut_away {piece box} {
  lassign $piece left bottom right top
  lassign $box x1 y1 x2 y2
  if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
    return [list $piece]
  }
  set pieces {}
  if {$x1 > $left} {
    lappend pieces [list $left $bottom $x1 $top]
  }
  if {$x2 < $right} {
    lappend pieces [list $x2 $bottom $right $top]
  }
  set middle_left [expr {max($left, $x1)}]
  set middle_right [expr {min($right, $x2)}]
  if {$y1 > $bottom} {
    lappend pieces [list $middle_left $bottom $middle_right $y1]
  }
  if {$y2 < $top} {
    lappend pieces [list $middle_left $y2 $middle_right $top]
  }
  return $pieces
}

# Pieces of one shape either touch or keep the fill spacing (MFil.b), since
# two cuts close together can leave a gap narrower than it; the smaller of
# two such pieces is dropped
proc spaced_pieces {pieces space} {
  set kept {}
  foreach piece [lsort -decreasing -command {apply {{a b} {
      lassign $a l1 b1 r1 t1
      lassign $b l2 b2 r2 t2
      expr {($r1 - $l1) * ($t1 - $b1) < ($r2 - $l2) * ($t2 - $b2) ? -1 : 1}
    }}} $pieces] {
    lassign $piece left bottom right top
    set clear 1
    foreach other $kept {
      lassign $other x1 y1 x2 y2
      set dx [expr {max($x1, $left) - min($x2, $right)}]
      set dy [expr {max($y1, $bottom) - min($y2, $top)}]
      if {$dx <= 0 && $dy <= 0} {
        continue
      }
      set gap [expr {$dx > 0 && $dy > 0 ? hypot($dx, $dy) : max($dx, $dy)}]
      if {$gap < $space} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend kept $piece
    }
  }
  return $kept
}

set least_width [expr {round(1.0 * $units)}]
set fill_space [expr {round(0.42 * $units)}]
set dropped 0
set removed 0
set cut 0
set removed_on [dict create]
set total 0
foreach fill [$block getFills] {
  incr total
  set rect [$fill getRect]
  set layer [$fill getTechLayer]
  set name [$layer getName]
  set left [$rect xMin]
  set bottom [$rect yMin]
  set right [$rect xMax]
  set top [$rect yMax]
  set hits {}
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
    for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
      if {![dict exists $keepouts "$name,$x,$y"]} {
        continue
      }
      foreach box [dict get $keepouts "$name,$x,$y"] {
        lassign $box x1 y1 x2 y2
        if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
          lappend hits $box
        }
      }
    }
  }
  if {[llength $hits] == 0} {
    continue
  }
  odb::dbFill_destroy $fill
  incr removed
  dict incr removed_on $name
  if {![info exists packed] || ![dict exists $packed $name]} {
    continue
  }
  set pieces [list [list $left $bottom $right $top]]
  foreach box [lsort -unique $hits] {
    set next {}
    foreach piece $pieces {
      lappend next {*}[cut_away $piece $box]
    }
    set pieces $next
  }
  set wide {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$x2 - $x1 >= $least_width && $y2 - $y1 >= $least_width} {
      lappend wide $piece
    }
  }
  set spaced [spaced_pieces $wide $fill_space]
  incr dropped [expr {[llength $wide] - [llength $spaced]}]
  foreach piece $spaced {
    lassign $piece x1 y1 x2 y2
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    incr cut
  }
}
dict for {layer count} $removed_on {
  puts "fill_keepout: $count $layer fill shapes removed"
}
puts "fill_keepout: $removed of $total fill shapes removed or cut back ($cut pieces kept, $dropped dropped closer than\
  the fill spacing to another piece) near $macros macros, $trunk_nets trunk nets and $pins port pins"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
