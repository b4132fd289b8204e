# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chain k enters on link_rx_data[k] and leaves on link_tx_data[k].
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk utmi_clk link_rx_clk}
set band_height [expr {round(20.0 * $dbu)}]

proc pad_core_pin { block port pin } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 7201 "The design has no port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if { $core_pin != "NULL" } {
      return $core_pin
    }
  }
  utl::error FLW 7202 "No pad pin $pin serves port $port."
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Trace a clock pin back through buffers, inverters and clock gates to the port behind its pad, and
# count the inversions on the way.
proc clock_source { net } {
  set inverted 0
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return [list "undriven [$net getName]" 0]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_inv_* $master] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif { [string match sg13g2_*lgcp_1 $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_IOPad* $master] } {
      set pad_net [[$inst findITerm pad] getNet]
      set bterms [$pad_net getBTerms]
      if { [llength $bterms] != 1 } {
        return [list "pad [$inst getName]" $inverted]
      }
      return [list [[lindex $bterms 0] getName] $inverted]
    } else {
      return [list "$master [$inst getName]" $inverted]
    }
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands of rows, back and forth, starting in the corner nearest the scan input pad.
proc serpentine { flops band start_x start_y } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set ys [lmap flop $flops {lindex $flop 2}]
  set xs [lmap flop $flops {lindex $flop 1}]
  set from_top [expr {abs($start_y - [tcl::mathfunc::max {*}$ys]) < abs($start_y - [tcl::mathfunc::min {*}$ys])}]
  set from_east [expr {abs($start_x - [tcl::mathfunc::max {*}$xs]) < abs($start_x - [tcl::mathfunc::min {*}$xs])}]
  set direction [expr {$from_top ? -1 : 1}]
  set first_row [tcl::mathfunc::min {*}[lmap y $ys {expr {$direction * ($y / $band)}}]]

  # Count the bands from the first one, so that the first band runs from the pad's side.
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$direction * ($y / $band)}]
    set along [expr {(($row - $first_row) % 2 == 0) == $from_east ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut a set of flops into parts of equal count, along the longer side each time.
proc split_flops { flops parts } {
  if { $parts == 1 } {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $flops]
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [split_flops [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_flops [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# find scan_en behind its pad
set scan_en [[pad_core_pin $block scan_en p2c] getNet]

# sort the scan flops by clock and edge
set domain_flops [dict create]
set flop_clock [dict create]
set untraced {}
set clock_of_net [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![dict exists $clock_of_net $clock_net] } {
    dict set clock_of_net $clock_net [clock_source $clock_net]
  }
  lassign [dict get $clock_of_net $clock_net] clock falling
  if { [lsearch -exact $chain_clocks $clock] < 0 } {
    lappend untraced "[$inst getName] ($clock)"
    continue
  }
  dict set flop_clock $inst $clock
  dict lappend domain_flops $clock [concat $inst [center $inst] $falling]
}
if { [llength $untraced] > 0 } {
  utl::error FLW 7203 "Scan flops without a chain clock: [join [lrange $untraced 0 9] {, }]"
}

# Mark synchronizer first stages: D from another clock, a pad, a tie cell, or a register named stage1.
proc first_stage { inst clock flop_clock } {
  if { [string match *stage1* [$inst getName]] } {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$source findITerm A] getNet]
      continue
    }
    if { [string match sg13g2_IOPad* $master] || [string match sg13g2_tie* $master] } {
      return 1
    }
    if { [dict exists $flop_clock $source] } {
      return [expr {[dict get $flop_clock $source] != $clock}]
    }
    return 0
  }
  return 0
}

# split each clock's flops into its chains and order them, falling-edge flops first
set chains {}
set chain_numbers {}
dict for {clock flops} $domain_flops {
  set numbers [lsearch -all -exact $chain_clocks $clock]
  set groups [split_flops $flops [llength $numbers]]
  foreach group $groups k $numbers {
    lassign [center [[pad_core_pin $block "link_rx_data\[$k\]" p2c] getInst]] pad_x pad_y
    set falling [lsearch -all -inline -exact -index 3 $group 1]
    set rising [lsearch -all -inline -exact -index 3 $group 0]
    lappend chains $clock [concat [serpentine $falling $band_height $pad_x $pad_y] \
      [serpentine $rising $band_height $pad_x $pad_y]]
    lappend chain_numbers $k
  }
}
foreach clock [lsort -unique $chain_clocks] {
  if { ![dict exists $domain_flops $clock] } {
    utl::error FLW 7204 "No scan flop is clocked by $clock."
  }
}

# Begin each core chain at the flop nearest its scan input pad, taken from any core chain with the same
# edge. The pad then drives a short wire, and the long run to the rest of the chain lies between two
# flops, where the shift clock leaves room for hold repair.
set heads {}
for { set k 0 } { $k < [llength $chain_clocks] } { incr k } {
  if { [lindex $chain_clocks $k] != "core_clk" } {
    continue
  }
  set chain_index [expr {2 * [lsearch -exact $chain_numbers $k] + 1}]
  set edge [lindex $chains $chain_index 0 3]
  lassign [center [[pad_core_pin $block "link_rx_data\[$k\]" p2c] getInst]] pad_x pad_y
  set best {}
  foreach {clock chain} $chains {
    if { $clock != "core_clk" } {
      continue
    }
    foreach flop $chain {
      lassign $flop inst x y falling
      if { $falling != $edge || [lsearch -exact $heads $inst] >= 0 || [first_stage $inst $clock $flop_clock] } {
        continue
      }
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if { $best == {} || $distance < [lindex $best 1] } {
        set best [list $flop $distance]
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 7207 "No core flop is free to begin chain $k."
  }
  lassign $best flop distance
  set inst [lindex $flop 0]
  lappend heads $inst
  for { set index 1 } { $index < [llength $chains] } { incr index 2 } {
    set chain [lindex $chains $index]
    set position [lsearch -exact -index 0 $chain $inst]
    if { $position >= 0 } {
      set chain [lreplace $chain $position $position]
    }
    if { $index == $chain_index } {
      set chain [linsert $chain 0 $flop]
    }
    lset chains $index $chain
  }
  puts [format "scan: chain %d begins at %s, %.0f um from its pad" $k [$inst getName] [expr {double($distance) / $dbu}]]
}

# Move a synchronizer's first stage away from the end of a chain, keeping the edge order.
set ordered_chains [dict create]
foreach {clock chain} $chains {
  set last [expr {[llength $chain] - 1}]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set inst [lindex $chain $index 0]
    if { [lindex $chain $index 3] == [lindex $chain $last 3] && ![first_stage $inst $clock $flop_clock] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 7205 "Every flop of a $clock chain is a synchronizer's first stage."
  }
  set flop [lindex $chain $index]
  set chain [linsert [lreplace $chain $index $index] end $flop]
  dict lappend ordered_chains $clock $chain
}

# stitch each chain from its input pad to the scan mux in front of its output pad
set mux_master [$db findMaster sg13g2_mux2_1]
set gate_master [$db findMaster sg13g2_and2_1]
set long_delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set core [$block getCoreArea]
set report {}
set used [dict create]
for { set k 0 } { $k < [llength $chain_clocks] } { incr k } {
  set clock [lindex $chain_clocks $k]
  dict incr used $clock
  set index [dict get $used $clock]
  set chain [lindex [dict get $ordered_chains $clock] [expr {$index - 1}]]

  # Gate the scan input with scan_en beside its pad. In the functional mode the gate's output is then
  # constant, so link traffic drives no scan wire and case analysis removes the path to the chain.
  set pad_pin [pad_core_pin $block "link_rx_data\[$k\]" p2c]
  set gate [odb::dbInst_create $block $gate_master "scan_in_gate_$k"]
  set previous [odb::dbNet_create $block "scan_in_gated_$k"]
  [$gate findITerm A] connect [$pad_pin getNet]
  [$gate findITerm B] connect $scan_en
  [$gate findITerm X] connect $previous
  lassign [center [$pad_pin getInst]] pad_x pad_y
  set x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
  set y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1

  # Delay the scan input of each core chain by five long delay cells at its first flop. In shift the
  # tester may change a scan input right at the clock edge, while the first flop sees that edge only
  # after the core clock tree, so its hold needs about as much delay as the tree's latency. The line
  # gives that at every corner, and the shift pass of the ECO repairs what is left. The UTMI and link
  # chains begin with falling-edge flops, which take their data half a period later.
  if { $clock == "core_clk" } {
    lassign [center [lindex $chain 0 0]] first_x first_y
    set stage 0
    foreach delay_master [lrepeat 5 $long_delay_master] {
      set delay [odb::dbInst_create $block $delay_master "scan_in_delay_${k}_$stage"]
      set delayed [odb::dbNet_create $block "scan_in_${k}_$stage"]
      [$delay findITerm A] connect $previous
      [$delay findITerm X] connect $delayed
      $delay setLocation $first_x $first_y
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      set previous $delayed
      incr stage
    }
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }

  # Select the chain's end onto the output pad while scan_en is high.
  set pad_pin [pad_core_pin $block "link_tx_data\[$k\]" c2p]
  set functional [$pad_pin getNet]
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$k"]
  set scan_out [odb::dbNet_create $block "scan_out_$k"]
  $pad_pin disconnect
  $pad_pin connect $scan_out
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $scan_en
  [$mux findITerm X] connect $scan_out

  # put the mux at the core edge nearest its pad
  lassign [center [$pad_pin getInst]] pad_x pad_y
  set x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - [$mux_master getWidth])}]
  set y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - [$mux_master getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED

  set falling [llength [lsearch -all -exact -index 3 $chain 1]]
  puts "scan: chain $k on $clock, [llength $chain] flops ($falling falling-edge), in link_rx_data\[$k\], out link_tx_data\[$k\]"
  lappend report [list $k $clock [lmap flop $chain {[lindex $flop 0] getName}] $falling]
}
global_connect

# every scan flop must now be on a chain
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] == "NULL" } {
    utl::error FLW 7206 "Scan flop [$inst getName] is on no chain."
  }
}

# Write the chains for the shift test, with the names as the netlist spells them.
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\"chains\": \["
set separator ""
foreach entry $report {
  lassign $entry k clock names falling
  set quoted [lmap name $names {string cat \" [string map {\\ {} \" \\\"} $name] \"}]
  puts -nonewline $file "$separator\{\"chain\": $k, \"clock\": \"$clock\", \"scan_in\": \"link_rx_data\[$k\]\",\
    \"scan_out\": \"link_tx_data\[$k\]\", \"falling_edge\": $falling, \"length\": [llength $names],\
    \"flops\": \[[join $quoted {, }]\]\}"
  set separator ",\n"
}
puts $file "\n\]\}"
close $file
