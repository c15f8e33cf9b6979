# Floorplan: keep-out and macros

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Keep-out for the process and thermal monitor
set keepout [expr {15 * $dbu}]
set keepout_x0 [expr {$core_x1 - $keepout}]
set keepout_y0 [expr {$core_y1 - $keepout}]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $core_x1 $core_y1
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x0 $keepout_y0 $core_x1 $core_y1
}

# Cut the rows under the keep-out, so it gets no taps or rails
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($keepout_x0 - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# Find the box banks and the staging macros
set banks {}
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {[regexp {bank\\\[([0-9]+)\\\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  } else {
    lappend staging $inst
  }
}
if {[dict size $banks] != 8 || [llength $staging] != 2} {
  utl::error FLW 902 "Expected 8 box banks and 2 staging macros, found [dict size $banks] and [llength $staging]"
}
set macro_master [$db findMaster fakeram7_64x256]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]

# Spread each bank row over the core west of the keep-out
# Channels between the macros are c wide, the central one 2c, the end gaps c/2.
set channel [expr {($core_x1 - $core_x0 - $keepout - 4 * $macro_width) / 5}]
if {$channel < 10 * $dbu} {
  utl::error FLW 903 "Bank channels of [expr {$channel / double($dbu)}] um are under 10 um"
}
set column_x {}
foreach offset [list 0.5 1.5 3.5 4.5] slot {0 1 2 3} {
  set x [expr {$core_x0 + int($offset * $channel) + $slot * $macro_width}]
  lappend column_x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
}

# Place the south row flush with the core edge
# The macro pins are on the west edge at a 48 nm pitch on M4, so a macro
# origin on a multiple of 48 nm puts every pin on an M4 track.
set track_pitch [expr {48 * $dbu / 1000}]
set south_y $core_y0
if {$south_y % $track_pitch} {
  utl::error FLW 904 "Core origin is off the M4 track grid"
}

# Place the north row flush with the top row
# A macro flipped upside down has its pins half a track higher, which the
# core height was chosen to allow when the upright position is off track.
set north_rows [expr {($macro_height + $row_height - 1) / $row_height}]
set north_y [expr {$core_y1 - $north_rows * $row_height}]
set north_flip [expr {$north_y % $track_pitch != 0}]
if {$north_flip && $north_y % $track_pitch != $track_pitch / 2} {
  utl::error FLW 906 "North row at [expr {$north_y / double($dbu)}] um is off the M4 track grid either way up"
}

# Face every bank's pins to the centre line of its row
foreach index {0 1 2 3 4 5 6 7} {
  set inst [dict get $banks $index]
  set column [expr {$index % 4}]
  set west_half [expr {$column < 2}]
  if {$index < 4} {
    set y $north_y
    set orient [lindex {R0 MY MX R180} [expr {$west_half + 2 * $north_flip}]]
  } else {
    set y $south_y
    set orient [lindex {R0 MY} $west_half]
  }
  $inst setOrient $orient
  $inst setLocation [lindex $column_x $column] $y
  $inst setPlacementStatus FIRM
}

# Stack the staging macros at the east end of the centre band
# Their pins face west to the packer, and a strip east of them holds the node
# output registers beside the node pins. The row and M4 track grids meet
# every 2.16 um.
set strip [expr {12 * $dbu}]
set staging_x [expr {$core_x1 - $strip - $macro_width}]
set staging_x [expr {$core_x0 + (($staging_x - $core_x0) / $site_width) * $site_width}]
set band_y0 [expr {$south_y + $macro_height}]
set band_y1 $north_y
set grid [expr {2160 * $dbu / 1000}]
set slack [expr {($band_y1 - $band_y0 - 2 * $macro_height) / 3}]
set low_y [expr {$core_y0 + (($band_y0 + $slack - $core_y0 + $grid - 1) / $grid) * $grid}]
set high_y [expr {$core_y0 + (($band_y1 - $slack - $macro_height - $core_y0) / $grid) * $grid}]
if {$slack < 2 * $dbu || $high_y < $low_y + $macro_height} {
  utl::error FLW 905 "Centre band of [expr {($band_y1 - $band_y0) / double($dbu)}] um is too low for the staging stack"
}
foreach inst $staging {
  set y [expr {[string match *staging_high* [$inst getName]] ? $high_y : $low_y}]
  $inst setOrient R0
  $inst setLocation $staging_x $y
  $inst setPlacementStatus FIRM
}

# Report the macro placement
foreach inst [concat [dict values $banks] $staging] {
  set box [$inst getBBox]
  puts [format "%-36s %-4s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts [format "Bank channel %.3f um, centre channel %.3f um" [expr {$channel / double($dbu)}] [expr {2 * $channel / double($dbu)}]]
