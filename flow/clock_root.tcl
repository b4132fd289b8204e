# Clock root region

# Every register and clock gate on the ungated core clock joins one group at the spine's mouth. The
# tree then reaches them, and the root gates, over a short trunk, and the part of it that runs while
# the units are shut stays small. Other cells may share the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ungated_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set out [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
      lappend sinks {*}[ungated_sinks [$out getNet]]
    } elseif { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "CLK" } {
      lappend sinks $inst
    }
  }
  return $sinks
}

# find the sinks of the core clock pad
set pad [$block findInst u_pad_south_core_clk.u_cell]
if { $pad == "NULL" } {
  utl::error FLW 7311 "The core clock pad u_pad_south_core_clk.u_cell is not in the netlist."
}
set sinks [ungated_sinks [[$pad findITerm p2c] getNet]]
if { [llength $sinks] == 0 } {
  utl::error FLW 7312 "The core clock pad drives no register or clock gate."
}

# make the region and its group
lassign $::floorplan_clock_root x0 y0 x1 y1
set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set group [odb::dbGroup_create $region clock_root]
set area 0.0
foreach inst $sinks {
  $group addInst $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set share [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
puts [format "clock root: %d registers and gates on the ungated core clock, %.0f um2, %.0f%% of the region" \
  [llength $sinks] $area $share]
