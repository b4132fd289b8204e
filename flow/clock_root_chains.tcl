# Delay chains on the always-on branch

# The tree builder balances the ungated registers at the clock root against the deepest gated leaves,
# with chains of single-load buffers that run at idle. Remove those inside the clock root region: the
# ungated registers are then clocked early, and repair holds their paths into the gated units.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan_clock_root x0 y0 x1 y1
set margin [expr {round(20.0 * $dbu)}]
set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
  [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]

proc in_root_box { inst box } {
  lassign [$inst getLocation] x y
  lassign $box bx0 by0 bx1 by1
  return [expr {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1}]
}

proc signal_loads { net } {
  lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }
}

proc chain_buffers { net box } {
  set found {}
  foreach load [signal_loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      lappend found {*}[chain_buffers [[$inst findITerm Y] getNet] $box]
      continue
    }
    if { ![string match sg13g2_buf_* $master] } {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if { [llength [signal_loads $out]] == 1 && [in_root_box $inst $box] } {
      lappend found [$inst getName]
    }
    lappend found {*}[chain_buffers $out $box]
  }
  return $found
}

proc trunk_net { net } {
  # follow the pad's single-load inverters and buffers down to the first branching net
  while 1 {
    set loads [signal_loads $net]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm X] getNet]
    } elseif { [string match sg13g2_inv_* $master] } {
      set net [[$inst findITerm Y] getNet]
    } else {
      return $net
    }
  }
}

set pad [$block findInst u_pad_south_core_clk.u_cell]
set branch [trunk_net [[$pad findITerm p2c] getNet]]
set chains [lsort -unique [chain_buffers $branch $box]]
puts "clock root: [llength $chains] single-load buffers in the always-on branch"

# hang each chain buffer's loads on its input net, and take the buffer out
foreach name $chains {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
