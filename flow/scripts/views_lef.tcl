# Abstract view

read_db $::env(URSON_VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output $::env(URSON_VIEWS_OUTPUT)

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Write pins and merged obstructions
# The shapes are written first, and whole-layer obstructions are added below,
# since the writer's own bloating would also cover the keep-out and the pins.
write_abstract_lef $output

# Collect the supply pins' shapes by layer
set supply_shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Drop obstructions that only repeat a supply pin
# The writer lists every M9 strap twice, as a pin shape and as an obstruction
# over it, and leaves an empty LAYER statement behind. An obstruction on top
# of its own pin would keep the top's router off the pin.
set stream [open $output]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set in_obstructions 0
set layer_line ""
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
    set layer_line $line
    continue
  } elseif {$in_obstructions && $keyword eq "END"} {
    set in_obstructions 0
  } elseif {$in_obstructions && $keyword eq "RECT"} {
    set rectangle {}
    foreach value [lrange $words 1 4] {
      lappend rectangle [expr {round($value * $dbu)}]
    }
    lassign $rectangle x0 y0 x1 y1
    set repeated 0
    if {[dict exists $supply_shapes $layer]} {
      foreach shape [dict get $supply_shapes $layer] {
        lassign $shape px0 py0 px1 py1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          set repeated 1
          break
        }
      }
    }
    if {$repeated} {
      incr dropped
      continue
    }
  }
  if {$layer_line ne ""} {
    if {$in_obstructions} {
      lappend kept $layer_line
    }
    set layer_line ""
  }
  lappend kept $line
}
puts "views: $dropped obstructions over supply pins dropped"

# Collect the keep-out by layer
set keepouts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepouts [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Open the keep-out for the top
# The top places the monitor in the keep-out and reaches it on M1 to M4, so the
# block's own routing blockage there is cut out of the abstract. The router
# honoured that blockage, so no wire of the block lies inside it.
proc subtract_box {rectangle box} {
  lassign $rectangle x0 y0 x1 y1
  lassign $box kx0 ky0 kx1 ky1
  if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} {
    return [list $rectangle]
  }
  set pieces {}
  if {$x0 < $kx0} { lappend pieces [list $x0 $y0 $kx0 $y1] }
  if {$x1 > $kx1} { lappend pieces [list $kx1 $y0 $x1 $y1] }
  set mx0 [expr {max($x0, $kx0)}]
  set mx1 [expr {min($x1, $kx1)}]
  if {$y0 < $ky0} { lappend pieces [list $mx0 $y0 $mx1 $ky0] }
  if {$y1 > $ky1} { lappend pieces [list $mx0 $ky1 $mx1 $y1] }
  return $pieces
}

proc rect_line {rectangle} {
  lassign $rectangle x0 y0 x1 y1
  return "     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Find the depth of the pin strip on each side and layer
# A strip of the pins' depth and two tracks more stays free of the whole-layer
# obstruction, so that the top's router reaches each pin from outside the die.
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set strips {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [expr {2 * [$layer getPitch]}]
      if {[$box xMin] <= [$die xMin]} {
        set key [list [$layer getName] west]
        set depth [expr {[$box xMax] - [$die xMin]}]
      } elseif {[$box xMax] >= $die_x1} {
        set key [list [$layer getName] east]
        set depth [expr {$die_x1 - [$box xMin]}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set key [list [$layer getName] south]
        set depth [expr {[$box yMax] - [$die yMin]}]
      } else {
        set key [list [$layer getName] north]
        set depth [expr {$die_y1 - [$box yMin]}]
      }
      set depth [expr {$depth + $clearance}]
      if {![dict exists $strips $key] || [dict get $strips $key] < $depth} {
        dict set strips $key $depth
      }
    }
  }
}

# Cover each signal layer, less the pin strips and the keep-out corner
set covers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 $die_x1
  set y1 $die_y1
  foreach side {west east south north} {
    if {![dict exists $strips [list $layer $side]]} {
      continue
    }
    set depth [dict get $strips [list $layer $side]]
    switch $side {
      west { set x0 [expr {$x0 + $depth}] }
      east { set x1 [expr {$x1 - $depth}] }
      south { set y0 [expr {$y0 + $depth}] }
      north { set y1 [expr {$y1 - $depth}] }
    }
  }
  if {[dict exists $keepouts $layer]} {
    lassign [lindex [dict get $keepouts $layer] 0] kx0 ky0
    dict lappend covers $layer [list $x0 $y0 $x1 [expr {min($ky0, $y1)}]]
    dict lappend covers $layer [list $x0 $ky0 [expr {min($kx0, $x1)}] $y1]
  } else {
    dict lappend covers $layer [list $x0 $y0 $x1 $y1]
  }
}

# Rewrite the obstructions with both
proc inside_cover {covers layer rectangle} {
  lassign $rectangle x0 y0 x1 y1
  foreach cover [dict get $covers $layer] {
    lassign $cover cx0 cy0 cx1 cy1
    if {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1} {
      return 1
    }
  }
  return 0
}

set lines $kept
set kept {}
set in_obstructions 0
set cut 0
set covered 0
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_obstructions && $keyword eq "END"} {
    dict for {cover_layer rectangles} $covers {
      lappend kept "    LAYER $cover_layer ;"
      foreach rectangle $rectangles {
        lappend kept [rect_line $rectangle]
      }
    }
    set in_obstructions 0
  } elseif {$in_obstructions && $keyword eq "RECT" && [dict exists $keepouts $layer]} {
    set pieces {}
    foreach value [lrange $words 1 4] {
      lappend pieces [expr {round($value * $dbu)}]
    }
    set original $pieces
    set pieces [list $pieces]
    foreach box [dict get $keepouts $layer] {
      set remaining {}
      foreach piece $pieces {
        lappend remaining {*}[subtract_box $piece $box]
      }
      set pieces $remaining
    }
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne $original} {
      incr cut
    }
    foreach piece $pieces {
      if {![inside_cover $covers $layer $piece]} {
        lappend kept [rect_line $piece]
      }
    }
    continue
  } elseif {$in_obstructions && $keyword eq "RECT" && [dict exists $covers $layer]} {
    set rectangle {}
    foreach value [lrange $words 1 4] {
      lappend rectangle [expr {round($value * $dbu)}]
    }
    if {[inside_cover $covers $layer $rectangle]} {
      incr covered
      continue
    }
  }
  lappend kept $line
}
puts "views: $covered shapes inside the whole-layer obstructions dropped"
puts "views: keep-out cut out of $cut obstructions on [join [dict keys $keepouts] {, }]"
puts "views: whole-layer obstructions on [join [dict keys $covers] {, }], pin strips [dict get $strips {M4 west}], [dict get $strips {M4 east}] and [dict get $strips {M5 south}] dbu deep"

# Drop layer statements left without a shape
set lines $kept
set kept {}
foreach line $lines {
  set keyword [lindex [regexp -all -inline {[^\s;]+} $line] 0]
  if {$keyword in {LAYER END} && [llength $kept] > 0
      && [lindex [regexp -all -inline {[^\s;]+} [lindex $kept end]] 0] eq "LAYER"} {
    set kept [lrange $kept 0 end-1]
  }
  lappend kept $line
}

set stream [open $output w]
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "Wrote $output"

# Record the die, pins, obstructions and upper supply straps for the checker
set facts [open $::env(URSON_VIEWS_FACTS) w]
set die [$block getDieArea]
puts $facts "die [microns [$die dx]] [microns [$die dy]]"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $facts "obstruction [[$box getTechLayer] getName] [box_microns $box]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $facts "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [box_microns $box]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        puts $facts "strap [$net getName] [[$box getTechLayer] getName] [box_microns $box]"
      }
    }
  }
}
close $facts
puts "Wrote $::env(URSON_VIEWS_FACTS)"
