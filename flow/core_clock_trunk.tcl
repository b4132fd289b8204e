# Core clock trunk

# The tree builder taps the core root gates one after another along a chain of buffers that runs in
# every cycle, and hangs the free registers on its far end. Feed every root gate from the trunk's last
# net instead, and give each unit back the delay that the chain gave it, with cells behind the unit's
# own gate that run only while the unit does. The free registers keep their arrival through a delay
# line of their own, which has a single small load at each stage.
set ::trunk_block [ord::get_db_block]
set block $::trunk_block
set ::trunk_db [ord::get_db]
set db $::trunk_db
set trunk_units {packet_buffer host_engine device_engine endpoint_table link_framer spi_registers memory_bist}
set ::trunk_root_gates {}
foreach unit $trunk_units {
  set gate [$block findInst u_core.u_clock_reset.u_${unit}_gate.u_cell]
  if { $gate == "NULL" } {
    utl::error FLW 7321 "The root gate of $unit is not in the netlist."
  }
  lappend ::trunk_root_gates $gate
}
set spare_gate [$block findInst spare_clock_gate]
if { $spare_gate != "NULL" } {
  lappend trunk_units spare
  lappend ::trunk_root_gates $spare_gate
}
set root_gates $::trunk_root_gates

proc trunk_loads { net } {
  lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }
}

proc trunk_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc trunk_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc pin_arrival { iterm } {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc pins_arrival { pins } {
  mean [lmap pin $pins { pin_arrival [[lindex $pin 0] findITerm [lindex $pin 1]] }]
}

# register clock pins below a net, through repeaters, delay cells and clock gates
proc clock_sinks { net } {
  set sinks {}
  foreach load [trunk_loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [is_repeater $inst] || [string match sg13g2_dlygate* $master] } {
      lappend sinks {*}[clock_sinks [[trunk_output $inst] getNet]]
    } elseif { [string match sg13g2_*lgcp* $master] } {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc sinks_arrival { sinks } {
  mean [lmap sink $sinks { pin_arrival $sink }]
}

# tell whether a repeater leads to a root gate through repeaters alone
proc feeds_root_gate { inst } {
  global trunk_root_gates feeds_cache
  set name [$inst getName]
  if { [info exists feeds_cache($name)] } {
    return $feeds_cache($name)
  }
  set found 0
  foreach load [trunk_loads [[trunk_output $inst] getNet]] {
    set next [$load getInst]
    if { [lsearch -exact $trunk_root_gates $next] >= 0 || ([is_repeater $next] && [feeds_root_gate $next]) } {
      set found 1
    }
  }
  set feeds_cache($name) $found
  return $found
}

# follow the pad's single-load repeaters to the first branching net
set pad [$block findInst u_pad_south_core_clk.u_cell]
set root_net [[$pad findITerm p2c] getNet]
while { [llength [trunk_loads $root_net]] == 1 } {
  set inst [[lindex [trunk_loads $root_net] 0] getInst]
  if { ![is_repeater $inst] } {
    break
  }
  set root_net [[trunk_output $inst] getNet]
}
set root_driver [[trunk_driver $root_net] getInst]

# find the chain: repeaters below the branching net that lead to a root gate
set chain {}
set chain_nets [list $root_net]
set index 0
while { $index < [llength $chain_nets] } {
  set net [lindex $chain_nets $index]
  incr index
  foreach load [trunk_loads $net] {
    set inst [$load getInst]
    if { [is_repeater $inst] && [feeds_root_gate $inst] && [lsearch -exact $chain $inst] < 0 } {
      lappend chain $inst
      lappend chain_nets [[trunk_output $inst] getNet]
    }
  }
}

# everything else that hangs on the chain belongs to the free branch
set free_loads {}
foreach net $chain_nets {
  foreach load [trunk_loads $net] {
    set inst [$load getInst]
    if { [lsearch -exact $chain $inst] < 0 && [lsearch -exact $root_gates $inst] < 0 } {
      lappend free_loads $load
    }
  }
}
if { [llength $free_loads] == 0 } {
  utl::error FLW 7322 "The core clock chain carries no free registers."
}

# record the arrivals that the tree builder balanced
set old_arrival [dict create]
foreach gate $root_gates {
  dict set old_arrival [$gate getName] [pin_arrival [$gate findITerm CLK]]
}
set free_target [mean [lmap load $free_loads { pin_arrival $load }]]
set unit_pins [dict create]
set old_branch [dict create]
foreach unit $trunk_units gate $root_gates {
  set pins [lmap load [trunk_loads [[$gate findITerm GCLK] getNet]] { list [$load getInst] [[$load getMTerm] getName] }]
  dict set unit_pins $unit $pins
  dict set old_branch $unit [pins_arrival $pins]
}
puts [format "clock trunk: %d chain repeaters below %s, %d loads on the free branch at %.3f ns" \
  [llength $chain] [$root_net getName] [llength $free_loads] $free_target]

# take the chain out
set free_pins [lmap load $free_loads { list [$load getInst] [[$load getMTerm] getName] }]
foreach load $free_loads {
  $load disconnect
}
foreach inst $chain {
  set out_net [[trunk_output $inst] getNet]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] != "POWER" && [[$iterm getNet] getSigType] != "GROUND" } {
      $iterm disconnect
    }
  }
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# hang every root gate on the branching net, driven from their middle
set xs [lmap gate $root_gates { lindex [$gate getLocation] 0 }]
set ys [lmap gate $root_gates { lindex [$gate getLocation] 1 }]
set middle [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
foreach gate $root_gates {
  set clock_pin [$gate findITerm CLK]
  if { [$clock_pin getNet] != "NULL" } {
    $clock_pin disconnect
  }
  $clock_pin connect $root_net
}
set driver_master [expr {[string match sg13g2_inv_* [[$root_driver getMaster] getName]] ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
$root_driver swapMaster [$db findMaster $driver_master]
$root_driver setLocation {*}$middle
$root_driver setPlacementStatus PLACED

# The branching net may carry eight loads, the seven unit gates and one more. The spare clock's gate and
# the free branch's line share a buffer there.
set free_root $root_net
if { $spare_gate != "NULL" } {
  set free_root [odb::dbNet_create $block core_clock_shared]
  $free_root setSigType CLOCK
  set shared [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] core_clock_shared_buffer]
  $shared setLocation {*}$middle
  $shared setPlacementStatus PLACED
  [$shared findITerm A] connect $root_net
  [$shared findITerm X] connect $free_root
  [$spare_gate findITerm CLK] disconnect
  [$spare_gate findITerm CLK] connect $free_root
}

# Delay cells, with their delays measured on this layout. A buffer ends each line, so that the loads
# see a sharp edge.
set ::delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set ::end_master sg13g2_buf_4

proc delay_line { name input_net output_net stages location } {
  set cells {}
  set net $input_net
  set count [llength $stages]
  for { set stage 0 } { $stage < $count } { incr stage } {
    set inst [odb::dbInst_create $::trunk_block [$::trunk_db findMaster [lindex $stages $stage]] ${name}_$stage]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if { $stage == $count - 1 } {
      set net $output_net
    } else {
      set net [odb::dbNet_create $::trunk_block ${name}_net_$stage]
      $net setSigType CLOCK
    }
    [$inst findITerm X] connect $net
    lappend cells $inst
  }
  return $cells
}

proc remove_line { cells } {
  set nets {}
  foreach inst $cells {
    lappend nets [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# Pick the mix of delay cells nearest to a delay. A line of small buffers alone needs no end buffer.
proc delay_stages { delay } {
  set best {}
  set best_cost 1e9
  for { set n3 0 } { $n3 <= 8 } { incr n3 } {
    for { set n2 0 } { $n2 <= 1 } { incr n2 } {
      for { set n1 0 } { $n1 <= 1 } { incr n1 } {
        for { set nb 0 } { $nb <= 3 } { incr nb } {
          set slow_cells [expr {$n3 + $n2 + $n1}]
          if { $slow_cells + $nb == 0 } {
            continue
          }
          set total [expr {$n3 * $::stage_delay(sg13g2_dlygate4sd3_1) + $n2 * $::stage_delay(sg13g2_dlygate4sd2_1) \
            + $n1 * $::stage_delay(sg13g2_dlygate4sd1_1) + $nb * $::stage_delay(sg13g2_buf_2)}]
          set stages [concat [lrepeat $n3 sg13g2_dlygate4sd3_1] [lrepeat $n2 sg13g2_dlygate4sd2_1] \
            [lrepeat $n1 sg13g2_dlygate4sd1_1] [lrepeat $nb sg13g2_buf_2]]
          if { $slow_cells > 0 } {
            set total [expr {$total + $::stage_delay($::end_master)}]
            lappend stages $::end_master
          }
          set cost [expr {abs($delay - $total) + 0.005 * [llength $stages]}]
          if { $cost < $best_cost } {
            set best_cost $cost
            set best $stages
          }
        }
      }
    }
  }
  return $best
}

proc line_delay { cells } {
  expr {[pin_arrival [[lindex $cells end] findITerm X]] - [pin_arrival [[lindex $cells 0] findITerm A]]}
}

# Build a line, then correct it twice against the arrival that its loads should keep.
proc fitted_line { name input_net output_net location pins target initial } {
  set cells [delay_line $name $input_net $output_net [delay_stages $initial] $location]
  for { set round 0 } { $round < 4 } { incr round } {
    estimate_parasitics -placement
    set error [expr {$target - [pins_arrival $pins]}]
    if { abs($error) < 0.03 } {
      break
    }
    set wanted [expr {[line_delay $cells] + $error}]
    remove_line $cells
    set cells [delay_line $name $input_net $output_net [delay_stages $wanted] $location]
  }
  return $cells
}

# join the free branch through a trial line of every cell kind, and measure each stage
set free_net [odb::dbNet_create $block core_clock_free]
$free_net setSigType CLOCK
foreach pin $free_pins {
  lassign $pin inst terminal
  [$inst findITerm $terminal] connect $free_net
}
set free_xs [lmap pin $free_pins { lindex [[lindex $pin 0] getLocation] 0 }]
set free_ys [lmap pin $free_pins { lindex [[lindex $pin 0] getLocation] 1 }]
set free_middle [list [expr {round([mean $free_xs])}] [expr {round([mean $free_ys])}]]
set trial [delay_line core_clock_free_delay $free_root $free_net [concat $::delay_masters [list $::end_master]] $free_middle]
estimate_parasitics -placement
foreach inst $trial {
  set master [[$inst getMaster] getName]
  set ::stage_delay($master) [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
  puts [format "clock trunk: %s %.3f ns" $master $::stage_delay($master)]
}
remove_line $trial

# the free branch keeps its arrival
set free_start [pin_arrival [trunk_driver $free_root]]
set free_line [fitted_line core_clock_free_delay $free_root $free_net $free_middle $free_pins $free_target \
  [expr {$free_target - $free_start - 0.1}]]
set added [llength $free_line]

# Bring every unit's registers, and the spare flops, to the mean latency of the latest unit, with delay
# behind each unit's gate. The tree builder balanced the units only coarsely, and the pairs between units
# set the core clock's skew.
estimate_parasitics -placement
set unit_sinks [dict create]
set natural [dict create]
foreach unit $trunk_units gate $root_gates {
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  dict set unit_sinks $unit $sinks
  dict set natural $unit [sinks_arrival $sinks]
  puts [format "clock trunk: %-15s %5d registers at %.3f ns without delay" $unit [llength $sinks] [dict get $natural $unit]]
}
set common [tcl::mathfunc::max {*}[dict values $natural]]
puts [format "clock trunk: registers of every unit brought to %.3f ns" $common]
foreach unit $trunk_units gate $root_gates {
  set pins [dict get $unit_pins $unit]
  set lost [expr {$common - [dict get $natural $unit]}]
  if { $lost < 0.6 * $::stage_delay(sg13g2_buf_2) } {
    puts [format "clock trunk: %-15s %.3f ns early, no delay" $unit $lost]
    continue
  }
  set target [expr {[pins_arrival $pins] + $lost}]
  set gated_pin [$gate findITerm GCLK]
  set gated_net [$gated_pin getNet]
  $gated_pin disconnect
  set gate_net [odb::dbNet_create $block clock_delay_${unit}_in]
  $gate_net setSigType CLOCK
  $gated_pin connect $gate_net
  set cells [fitted_line clock_delay_$unit $gate_net $gated_net [$gate getLocation] $pins $target $lost]
  incr added [llength $cells]
  puts [format "clock trunk: %-15s %.3f ns early, %d delay cells" $unit $lost [llength $cells]]
}

# The free branch's registers join the same latency, through its one shared line.
set free_sinks [clock_sinks $free_net]
set free_shift [expr {$common - [sinks_arrival $free_sinks]}]
if { abs($free_shift) > 0.03 } {
  set wanted [expr {[line_delay $free_line] + $free_shift}]
  set shifted_target [expr {[pins_arrival $free_pins] + $free_shift}]
  set added [expr {$added - [llength $free_line]}]
  remove_line $free_line
  set free_line [fitted_line core_clock_free_delay $free_root $free_net $free_middle $free_pins $shifted_target $wanted]
  incr added [llength $free_line]
  puts [format "clock trunk: free branch registers moved by %.3f ns, %d line cells" $free_shift [llength $free_line]]
}

# legalise and report
detailed_placement
estimate_parasitics -placement
foreach unit $trunk_units gate $root_gates {
  puts [format "clock trunk: %-15s gate clock %.3f ns before, %.3f after; branch %.3f before, %.3f after" $unit \
    [dict get $old_arrival [$gate getName]] [pin_arrival [$gate findITerm CLK]] [dict get $old_branch $unit] \
    [pins_arrival [dict get $unit_pins $unit]]]
}
foreach unit $trunk_units {
  puts [format "clock trunk: %-15s registers at %.3f ns" $unit [sinks_arrival [dict get $unit_sinks $unit]]]
}
puts [format "clock trunk: free branch registers %d at %.3f ns" [llength $free_sinks] [sinks_arrival $free_sinks]]
puts [format "clock trunk: free branch %.3f ns before, %.3f after; %d repeaters removed, %d cells added" \
  $free_target [pins_arrival $free_pins] [llength $chain] $added]
