# Scan input hold of the core chains

# In shift the tester may change a core scan input right at the clock edge, so the path from the pad to
# the first flop must outlast the core clock tree at every corner. The stitch gives each line a floor of
# delay cells, and the shift pass's hold repair adds what the measured hold still needs. The gate at the
# pad holds the path at 0 in the functional mode, so only the 40 ns of the shift clock bound that delay.
set ::scan_input_chains {0 1 2 3 4 5}

proc scan_pad_pin { chain } {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm "link_rx_data\[$chain\]"] getNet] getITerms] {
    set pin [[$iterm getInst] findITerm p2c]
    if { $pin != "NULL" } {
      return $pin
    }
  }
  utl::error FLW 7501 "No input pad serves link_rx_data\[$chain\]."
}

# Follow the line of a chain from the stitch's gate at the pad to the first flop's scan input, through
# single buffers and delay cells.
proc scan_line { chain } {
  set block [ord::get_db_block]
  set gate [$block findInst "scan_in_gate_$chain"]
  if { $gate == "NULL" } {
    utl::error FLW 7505 "The scan input of chain $chain has no gate at its pad."
  }
  set net [[$gate findITerm X] getNet]
  set cells {}
  while 1 {
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else continue }]
    if { [llength $loads] != 1 } {
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [[$load getMTerm] getName] == "SCD" } {
      return [list $cells $load]
    }
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master] } {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm X] getNet]
  }
  utl::error FLW 7502 "The scan input line of chain $chain ends at net [$net getName] without a scan flop."
}

proc scan_input_slack { chain min_max corner } {
  set scd [lindex [scan_line $chain] 1]
  set path [find_timing_paths -from [get_ports "link_rx_data\[$chain\]"] \
    -to [get_pins "[[$scd getInst] getName]/SCD"] -path_delay $min_max -corner $corner -group_path_count 1]
  if { $path == "" } {
    utl::error FLW 7503 "No $min_max path times the scan input of chain $chain at the $corner corner."
  }
  return [get_property $path slack]
}

# Report each chain's line and its shift hold and setup at every corner, and warn where hold misses.
proc scan_input_report { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set short_chains 0
  foreach chain $::scan_input_chains {
    lassign [scan_line $chain] cells scd
    lassign [[[scan_pad_pin $chain] getInst] getLocation] pad_x pad_y
    lassign [[$scd getInst] getLocation] flop_x flop_y
    set distance [expr {double(abs($flop_x - $pad_x) + abs($flop_y - $pad_y)) / $dbu / 1000.0}]
    set holds [lmap corner $::eco_corners { scan_input_slack $chain min $corner }]
    set setups [lmap corner $::eco_corners { scan_input_slack $chain max $corner }]
    set line [lmap cell $cells { string map {sg13g2_ ""} [[$cell getMaster] getName] }]
    puts [format "scan inputs: chain %d, first flop %.2f mm from the pad, hold %s ns, setup %.3f ns, line %s" \
      $chain $distance [join [lmap corner $::eco_corners hold $holds { format "%s %.3f" $corner $hold }] ", "] \
      [tcl::mathfunc::min {*}$setups] $line]
    if { [tcl::mathfunc::min {*}$holds] < 0 } {
      incr short_chains
    }
  }
  if { $short_chains > 0 } {
    utl::warn FLW 7504 "The scan input hold misses on $short_chains chains."
  }
}
