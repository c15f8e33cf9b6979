# Scan flop replacement

# Run in a session of its own, without the constraints: the swapped flops are
# new instances, and exceptions read before the swap would lose their pins.
# The stage's SDC names the flops, so the next stage finds the scan flops.
set database $::env(RESULTS_DIR)/2_1_floorplan.odb
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Refuse registers that have no scan twin
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFHQNx[0-9]+_} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
if {[llength $refused]} {
  utl::error FLW 901 "[llength $refused] registers have no scan twin: [lrange $refused 0 9]"
}

# Swap each plain flop for the scan flop of the same drive and flavour
# SDFH has only QN, like DFFHQN, so D, CLK and QN keep their nets. SI is tied
# to the flop's own QN until the chains are stitched by location, which keeps
# the shift path and its load in place without a tie cell on every flop.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan replacement: $swapped flops swapped, $scan_flops scan flops with SE on [$scan_enable getName] and SI on their own QN"
if {$swapped > 0} {
  write_db $database
}
