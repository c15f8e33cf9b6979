# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place pins in order along a span of one edge, spread on the track grid
proc place_edge {edge pins low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track_pitch [expr {48 * $dbu / 1000}]
  set track_offset [expr {12 * $dbu / 1000}]
  set pin_length 0.2
  set pin_width 0.024
  set pitch [expr {max(2, ($high - $low) / [llength $pins] / $track_pitch) * $track_pitch}]
  set start [expr {($low + $high - $pitch * ([llength $pins] - 1)) / 2}]
  set start [expr {(($start - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  foreach pin $pins {
    set along [expr {$start / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $pin -layer M4 -location [list [expr {[$die xMin] / double($dbu)}] $along] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $pin -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] $along] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $pin -layer M5 -location [list $along [expr {[$die yMin] / double($dbu)}]] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
    }
    set start [expr {$start + $pitch}]
  }
  return [llength $pins]
}

# Find the centre band and the central channel of the south row
set north_y [$die yMax]
set south_top [$die yMin]
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256" || ![regexp {bank\\\[([0-9]+)\\\]} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    lappend south_row [list [$box xMin] [$box xMax]]
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_y [expr {min($north_y, [$box yMin])}]
  }
}
set south_row [lsort -integer -index 0 $south_row]
set channel_x0 [lindex $south_row 1 1]
set channel_x1 [lindex $south_row 2 0]

# Input streams on the west edge, opposite the input registers
set west_pins [concat sched_valid sched_ready [bus sched_desc 64] \
  tri_valid tri_ready tri_last [bus tri_slot 9] [bus tri_vertices 288]]
set placed [place_edge west $west_pins $south_top $north_y]

# Node writes on the east edge, opposite the output register strip
set east_pins [concat node_valid node_ready [bus node_addr 32] [bus node_byte_en 64] [bus node_data 512]]
incr placed [place_edge east $east_pins $south_top $north_y]

# Register port, clocks, resets and scan in the central south channel
set south_pins [concat [bus scan_in 8] scan_en rst_n clk reg_clk reg_rst_n \
  reg_req reg_write [bus reg_addr 6] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] [bus scan_out 8]]
incr placed [place_edge south $south_pins $channel_x0 $channel_x1]

# Check that every signal port has its place
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  utl::error FLW 907 "Placed $placed pins for $ports signal ports"
}
puts "Placed $placed pins: [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] south"
