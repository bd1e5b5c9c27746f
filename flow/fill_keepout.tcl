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

# Removal
set removed 0
set total 0
foreach fill [$block getFills] {
  incr total
  set rect [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  set left [$rect xMin]
  set bottom [$rect yMin]
  set right [$rect xMax]
  set top [$rect yMax]
  set hit 0
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin && !$hit} {incr x} {
    for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin && !$hit} {incr y} {
      if {![dict exists $keepouts "$layer,$x,$y"]} {
        continue
      }
      foreach box [dict get $keepouts "$layer,$x,$y"] {
        lassign $box x1 y1 x2 y2
        if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill_keepout: $removed of $total fill shapes removed near $macros macros, $trunk_nets trunk nets and $pins port pins"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
