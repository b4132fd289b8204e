# Spare-cell islands

# Islands are placed once global placement has put the units in their places: two beside each unit that a
# fix is most likely to need, the rest where the logic lies farthest from an island. Each is fixed before
# the cells are legalised around it. Every gate input sits on one of the island's own tie cells, so that a
# fix cuts one tie wire for each pin that it takes, and the outputs stay open. The flops hang on a spare
# clock of their own behind a clock gate at the core clock root, so that no unit's tree carries them.
if { ![env_var_equals SPARE_CELLS 1] } {
  puts "spare cells: none (SPARE_CELLS is not 1)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# island recipe: role, cell, tie or net of each input
set spare_lower {
  {flop0 sg13g2_dfrbpq_1 {D lo RESET_B hi CLK clock}}
  {flop1 sg13g2_dfrbpq_1 {D lo RESET_B hi CLK clock}}
  {inv sg13g2_inv_1 {A lo}}
  {nand2 sg13g2_nand2_1 {A hi B hi}}
  {nor2 sg13g2_nor2_1 {A lo B lo}}
  {and2 sg13g2_and2_1 {A hi B hi}}
  {or2 sg13g2_or2_1 {A lo B lo}}
  {aoi21 sg13g2_a21oi_1 {A1 lo A2 lo B1 lo}}
  {oai21 sg13g2_o21ai_1 {A1 lo A2 lo B1 lo}}
  {tielo sg13g2_tielo {}}
}
set spare_upper {
  {flop2 sg13g2_dfrbpq_1 {D lo RESET_B hi CLK clock}}
  {flop3 sg13g2_dfrbpq_1 {D lo RESET_B hi CLK clock}}
  {inv_b sg13g2_inv_1 {A lo}}
  {nand2_b sg13g2_nand2_1 {A hi B hi}}
  {nor2_b sg13g2_nor2_1 {A lo B lo}}
  {and2_b sg13g2_and2_1 {A hi B hi}}
  {or2_b sg13g2_or2_1 {A lo B lo}}
  {aoi21_b sg13g2_a21oi_1 {A1 lo A2 lo B1 lo}}
  {oai21_b sg13g2_o21ai_1 {A1 lo A2 lo B1 lo}}
  {mux2 sg13g2_mux2_1 {A0 lo A1 lo S lo}}
  {xor2 sg13g2_xor2_1 {A lo B lo}}
  {buf_weak sg13g2_buf_1 {A lo}}
  {buf_strong sg13g2_buf_4 {A lo}}
  {tiehi sg13g2_tiehi {}}
}

# units that a fix may need, by instance-name prefix
set spare_units {
  line_monitor u_core.u_clock_reset.u_line_monitor.
  line_control u_core.u_utmi_port.u_line_control.
  host_engine u_core.u_host_engine.
  device_engine u_core.u_device_engine.
  endpoint_table u_core.u_endpoint_table.
  spi_registers u_core.u_spi_registers.
}

proc spare_row_width { cells } {
  set width 0
  foreach cell $cells {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}
set island_width [expr {max([spare_row_width $spare_lower], [spare_row_width $spare_upper])}]

proc micron { value } {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# describe the rows, what is fixed on them, and where the logic lies
set rows_json {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  lappend rows_json [format {{"y": %s, "x0": %s, "x1": %s, "orient": "%s"}} [micron [$box yMin]] \
    [micron [$box xMin]] [micron [$box xMax]] [$row getOrient]]
}
set blocked {}
set logic {}
set unit_points [dict create]
foreach {unit prefix} $spare_units {
  dict set unit_points $unit {}
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$inst isFixed] } {
    set halo [expr {[$master isBlock] ? 10 * $dbu : 0}]
    lappend blocked [format {[%s, %s, %s, %s]} [micron [expr {[$box xMin] - $halo}]] \
      [micron [expr {[$box yMin] - $halo}]] [micron [expr {[$box xMax] + $halo}]] [micron [expr {[$box yMax] + $halo}]]]
    continue
  }
  if { ![$master isCore] } {
    continue
  }
  set point [format {[%s, %s]} [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend logic $point
  set name [$inst getName]
  foreach {unit prefix} $spare_units {
    if { [string first $prefix $name] == 0 } {
      dict lappend unit_points $unit $point
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [format {[%s, %s, %s, %s]} [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] \
    [micron [$box yMax]]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [format {[%s, %s, %s, %s]} [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] \
      [micron [$box yMax]]]
  }
}
set units_json {}
foreach {unit prefix} $spare_units {
  lappend units_json [format {"%s": [%s]} $unit [join [dict get $unit_points $unit] ", "]]
}

# pick the sites
set spare_dir [file dirname $::env(RESULTS_DIR)]/spare
file mkdir $spare_dir
set floor_file $spare_dir/floor.json
set handle [open $floor_file w]
puts $handle [format {{"island_width": %s, "row_height": %s, "site_width": %s, "rows": [%s], "blocked": [%s], "units": {%s}, "logic": [%s]}} \
  [micron $island_width] [micron $row_height] [micron $site_width] [join $rows_json ", "] [join $blocked ", "] \
  [join $units_json ", "] [join $logic ", "]]
close $handle
set sites_file $spare_dir/sites.txt
exec python3 $::env(SPARE_SITES_SCRIPT) --floor $floor_file --islands $::env(SPARE_ISLANDS) \
  --per-unit $::env(SPARE_ISLANDS_PER_UNIT) --out $sites_file >@ stdout

proc spare_instance { name cell x y orient } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc spare_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# the spare clock root, beside the root gates of the units
set root_gates {}
foreach inst [$block getInsts] {
  if { [string match u_core.u_clock_reset.u_*_gate.u_cell [$inst getName]] } {
    lappend root_gates $inst
  }
}
set core_clock [[[$block findInst u_core.u_clock_reset.u_packet_buffer_gate.u_cell] findITerm CLK] getNet]
set xs [lmap gate $root_gates { lindex [$gate getLocation] 0 }]
set ys [lmap gate $root_gates { lindex [$gate getLocation] 1 }]
set root_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set root_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
# The gate's enable comes from a flop that loads 0 at the first clock edge, so that the spare clock stops.
# A tie on the enable would stop the clock for the timer as well, and leave the spare flops unclocked. A fix
# that takes a spare flop moves the flop's data input to the high tie.
set spare_gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] spare_clock_gate]
set spare_enable [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] spare_clock_enable]
set spare_lo [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_clock_tielo]
set spare_hi [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_clock_tiehi]
set root_group [$block findGroup clock_root]
foreach inst [list $spare_gate $spare_enable $spare_lo $spare_hi] {
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  if { $root_group != "NULL" } {
    $root_group addInst $inst
  }
}
set spare_clock_lo [spare_net spare_clock_lo]
set spare_clock_hi [spare_net spare_clock_hi]
set enable_net [spare_net spare_clock_run]
[$spare_lo findITerm L_LO] connect $spare_clock_lo
[$spare_hi findITerm L_HI] connect $spare_clock_hi
[$spare_gate findITerm CLK] connect $core_clock
[$spare_enable findITerm CLK] connect $core_clock
[$spare_enable findITerm D] connect $spare_clock_lo
[$spare_enable findITerm RESET_B] connect $spare_clock_hi
[$spare_enable findITerm Q] connect $enable_net
[$spare_gate findITerm GATE] connect $enable_net
[$spare_gate findITerm SCE] connect $spare_clock_lo
set spare_clock [odb::dbNet_create $block spare_clock]
$spare_clock setSigType CLOCK
[$spare_gate findITerm GCLK] connect $spare_clock

# make the islands
set handle [open $sites_file]
set islands 0
set cells 0
while { [gets $handle line] >= 0 } {
  lassign $line island x y orient upper_orient
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set nets [dict create lo [spare_net spare_${island}_lo] hi [spare_net spare_${island}_hi] clock $spare_clock]
  foreach row [list $spare_lower $spare_upper] row_y [list $y [expr {$y + $row_height}]] \
    row_orient [list $orient $upper_orient] {
    set cell_x $x
    foreach cell $row {
      lassign $cell role master inputs
      set inst [spare_instance spare_${island}_$role $master $cell_x $row_y $row_orient]
      incr cell_x [[$inst getMaster] getWidth]
      incr cells
      foreach {pin net} $inputs {
        [$inst findITerm $pin] connect [dict get $nets $net]
      }
      switch $role {
        tielo { [$inst findITerm L_LO] connect [dict get $nets lo] }
        tiehi { [$inst findITerm L_HI] connect [dict get $nets hi] }
      }
    }
  }
  incr islands
}
close $handle
global_connect

# Timing repair would take the gates for unused buffers and remove them, so the gates and ties are kept
# from it with their tie nets. The flops and the clock gate stay free, since the tree builder connects them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare_* $name] && ![string match *_flop* $name] && $name != "spare_clock_gate" \
    && $name != "spare_clock_enable" } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [regexp {^spare_.*_(lo|hi)$} [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts "spare cells: $islands islands, $cells cells, [micron $island_width] um wide, spare clock root at\
  [micron $root_x] [micron $root_y] um"
