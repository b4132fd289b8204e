# Clock latency of the spare flops in use

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_timing.tcl

# Time one corner alone, so that each clock pin's early and late arrivals are that corner's.
set corner $::env(SPARE_LATENCY_CORNER)
set ::eco_corners [list $corner]
set ::eco_capacitance_scale [list $corner [dict get $::eco_capacitance_scale $corner]]
read_db $::env(SPARE_LATENCY_ODB)
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 1
eco_read_constraints $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract spare_latency_$corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare flop is in use once its data input has left the island's tie nets.
set flops {}
set islands [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_(i[0-9]+)_} $name -> island] } {
    continue
  }
  dict lappend islands $island [$inst getBBox]
  if { [string match *_flop* $name] } {
    set data [[$inst findITerm D] getNet]
    if { $data != "NULL" && ![string match spare_${island}_* [$data getName]] } {
      lappend flops $inst
    }
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 7901 "No spare flop in use in $::env(SPARE_LATENCY_ODB)."
}

# unit prefixes, name=prefix
set units [dict create]
foreach entry $::env(SPARE_LATENCY_UNITS) {
  lassign [split $entry =] unit prefix
  dict set units $unit $prefix
}

proc unit_of { name units } {
  dict for {unit prefix} $units {
    if { [string first $prefix $name] == 0 } {
      return $unit
    }
  }
  return ""
}

# cell centres and register clock pins of each unit
set unit_clocks [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set unit [unit_of [$inst getName] $units]
  if { $unit == "" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell [get_property [sta::db_to_sta $inst] liberty_cell]
  if { $cell == "" || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" && [$clock getNet] != "NULL" } {
    set pin [sta::db_to_sta $clock]
    if { [llength [get_property $pin clocks]] > 0 } {
      dict lappend unit_clocks $unit [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}

# Manhattan distance from an island's cells to the nearest cell centre of a unit
proc island_distance { boxes points } {
  set best inf
  foreach box $boxes {
    foreach point $points {
      lassign $point x y
      set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
      set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
      set best [expr {min($best, $dx + $dy)}]
    }
  }
  return $best
}

# Each flop belongs to the unit that owns most of the registers behind its data input.
set report [open $::env(SPARE_LATENCY_OUT).new w]
puts $report [join {corner flop unit island_um flop_early_ns flop_late_ns registers unit_earliest_ns unit_mean_late_ns unit_latest_ns} \t]
foreach flop $flops {
  set name [$flop getName]
  set owners [dict create]
  foreach start [get_fanin -to [sta::db_to_sta [$flop findITerm D]] -startpoints_only -only_cells] {
    set unit [unit_of [get_full_name $start] $units]
    if { $unit != "" } {
      dict incr owners $unit
    }
  }
  if { [dict size $owners] == 0 } {
    utl::error FLW 7902 "$name: no register of the units $::env(SPARE_LATENCY_UNITS) drives its data input."
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $owners] 0]
  if { ![dict exists $unit_clocks $unit] } {
    utl::error FLW 7903 "$name: no clocked register of $unit."
  }
  set early [lmap arrival [dict get $unit_clocks $unit] { lindex $arrival 0 }]
  set late [lmap arrival [dict get $unit_clocks $unit] { lindex $arrival 1 }]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set clock [sta::db_to_sta [$flop findITerm CLK]]
  regexp {^spare_(i[0-9]+)_} $name -> island
  set distance [expr {[island_distance [dict get $islands $island] [dict get $unit_cells $unit]] / double($dbu)}]
  set fields [list $corner $name $unit [format %.1f $distance] \
    [format %.3f [get_property $clock arrival_min_rise]] [format %.3f [get_property $clock arrival_max_rise]] \
    [llength $late] [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f $mean] \
    [format %.3f [tcl::mathfunc::max {*}$late]]]
  puts $report [join $fields \t]
  lassign [lrange $fields 4 9] flop_early flop_late count earliest mean latest
  puts "spare latency: $corner corner, $name of $unit (island [format %.1f $distance] um from it),\
    $flop_early ns early and $flop_late ns late; $count registers of the unit, $earliest ns earliest,\
    $latest ns latest and $mean ns on average late"
}
close $report
file rename -force $::env(SPARE_LATENCY_OUT).new $::env(SPARE_LATENCY_OUT)
