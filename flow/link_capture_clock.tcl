# Early branch for the falling-edge link capture

# The link_rx_clk input pad passes the falling edge about 0.75 ns later than the rising one at the slow
# corner, so the registers that capture on the falling edge sit that much behind the mean arrival that
# the port budgets count from. Registers on link input paths that arrive more than 0.3 ns after the mean,
# half of the 0.6 ns that sign-off allows, are hung on a branch of their own from the clock gate's output,
# which skips the lower levels of the tree. The branch cells stand beside the gate, which then drives a
# short wire, so that the rest of the tree keeps its latency.
set link_clock [get_clocks link_rx_clk]
set link_period [get_property $link_clock period]
set block [ord::get_db_block]

proc edge_arrival { pin period } {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival > $period / 2 } {
    set arrival [expr {$arrival - $period / 2}]
  }
  return $arrival
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc report_capture_arrivals { label registers period } {
  set pins [get_pins -of_objects [get_cells $registers] -filter "name == CLK"]
  set arrivals [lmap pin $pins { edge_arrival $pin $period }]
  set sinks [all_registers -clock link_rx_clk -clock_pins]
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [edge_arrival $pin $period]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "link capture: %s, mean arrival %.3f ns over %d registers, latest port register %.3f ns (%.3f over)" \
    $label $mean [llength $sinks] $latest [expr {$latest - $mean}]]
  return $mean
}

# find the link input registers
set port_registers {}
foreach path [find_timing_paths -from [get_ports {link_rx_data[*] link_rx_ctl}] -to $link_clock -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set port_registers [lsort -unique $port_registers]
set mean [report_capture_arrivals "before" $port_registers $link_period]

# pick the late ones
set late {}
foreach register $port_registers {
  set pin [get_pins $register/CLK]
  if { [edge_arrival $pin $link_period] - $mean > 0.3 } {
    lappend late [$block findInst $register]
  }
}

# Move the input of each late register's own clock inverter, or its clock pin where it has none.
set moved {}
foreach register $late {
  set clock_net [[$register findITerm CLK] getNet]
  set driver [net_driver $clock_net]
  if { [llength [net_loads $clock_net]] == 1 && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
    lappend moved [[$driver getInst] findITerm A]
  } else {
    lappend moved [$register findITerm CLK]
  }
}

# Walk up the tree from the first moved pin to the clock gate, counting inversions on the way.
if { [llength $moved] > 0 } {
  set net [[lindex $moved 0] getNet]
  set inversions 0
  while 1 {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 7401 "The link capture clock net [$net getName] has no driver."
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match *lgcp* $master] } {
      set gate_driver $driver
      break
    }
    if { ![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master] } {
      utl::error FLW 7402 "Found $master between the link clock gate and its capture registers."
    }
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set gate_net $net
  if { $inversions % 2 == 0 } {
    set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
  } else {
    set branch_master [[ord::get_db] findMaster sg13g2_inv_8]
  }

  # Sort the pins by height and give each group of up to 8 its own branch cell, within the fanout limit.
  set ordered [lsort -command { apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
  }} } $moved]
  set groups [expr {([llength $ordered] + 7) / 8}]
  set emptied {}
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for { set index 0 } { $index < $groups } { incr index } {
    set group [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set branch [odb::dbInst_create $block $branch_master "link_capture_branch_$index"]
    set branch_net [odb::dbNet_create $block "link_capture_clock_$index"]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $gate_net
    [$branch findITerm [expr {$inversions % 2 == 0 ? "X" : "Y"}]] connect $branch_net
    foreach iterm $group {
      lappend emptied [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $branch_net
    }
    lassign [[$gate_driver getInst] getLocation] x y
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
  }
  puts "link capture: [llength $late] registers moved to $groups branch cells ([$branch_master getName]) on [$gate_net getName]"

  # Remove the tree cells that the move left without a load, and their nets, walking up towards the gate.
  set removed {}
  set nets [lsort -unique $emptied]
  while { [llength $nets] > 0 } {
    set next {}
    foreach name $nets {
      set net [$block findNet $name]
      if { $net == "NULL" || [llength [net_loads $net]] > 0 || $name == [$gate_net getName] } {
        continue
      }
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master] } {
        continue
      }
      set input [[$inst findITerm A] getNet]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if { $input != "NULL" } {
        lappend next [$input getName]
      }
    }
    set nets [lsort -unique $next]
  }
  puts "link capture: [llength $removed] tree cells left without a load removed: [join $removed { }]"
  report_capture_arrivals "after" $port_registers $link_period
} else {
  puts "link capture: every port register within 0.3 ns of the mean"
}
