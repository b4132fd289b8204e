# SRAM placement and monitor keep-out

source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# place the SRAMs
foreach macro $::floorplan_macros {
  lassign $macro name x y orient
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 7001 "SRAM $name is not in the netlist"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# keep cells off the SRAM edges
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  }
}

# block the monitor keep-out for cells and for signal layers
lassign $::floorplan_keepout x0 y0 x1 y1
create_blockage -region [list $x0 $y0 $x1 $y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Cut the rows a halo short of the keep-out, so that no Metal1 rail and no via down to one reaches into it.
set keepout_x [expr {round($x0 * $dbu) - $halo_x}]
set keepout_y [expr {round($y0 * $dbu) - $halo_y}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_x - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
  }
}

# gather the ungated core clock's registers at the clock root
source [file join [file dirname [info script]] clock_root.tcl]
