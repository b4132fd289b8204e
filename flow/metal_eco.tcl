# Metal-only change on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_timing.tcl
read_db $::env(METAL_ECO_START)

# Time the functional mode as sign-off reads it, on the built tree.
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 1
eco_read_constraints $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names in the database escape the brackets of flattened registers.
proc find_object { kind name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if { $object != "NULL" } {
      return $object
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc worst_slack { corner min_max } {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1]
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

proc report_die_slack { stage } {
  foreach corner $::eco_corners {
    puts "metal eco: $stage, $corner corner, worst setup [worst_slack $corner max] and hold [worst_slack $corner min] ns"
  }
}

# read the change
set cell_lines {}
set pin_lines {}
set line_number 0
set file [open $::env(METAL_ECO_FILE)]
while { [gets $file line] >= 0 } {
  incr line_number
  set text [string trim [lindex [split $line ";"] 0]]
  if { $text == "" || [string index $text 0] == "#" } {
    continue
  }
  set words [regexp -all -inline {\S+} $text]
  switch [lindex $words 0] {
    cell {
      set pins {}
      foreach word [lrange $words 2 end] {
        if { ![regexp {^([A-Za-z0-9_]+)=(\S+)$} $word -> pin net] } {
          utl::error FLW 7801 "Line $line_number: '$word' is not pin=net."
        }
        lappend pins $pin $net
      }
      if { [llength $pins] == 0 } {
        utl::error FLW 7802 "Line $line_number: no pin."
      }
      lappend cell_lines [list $line_number [lindex $words 1] $pins]
    }
    pin {
      if { [llength $words] != 4 } {
        utl::error FLW 7803 "Line $line_number: a pin line takes a pin, its net and the new net."
      }
      lappend pin_lines [list $line_number {*}[lrange $words 1 end]]
    }
    default {
      utl::error FLW 7804 "Line $line_number: unknown entry '[lindex $words 0]'."
    }
  }
}
close $file
puts "metal eco: [llength $cell_lines] spare cells and [llength $pin_lines] moved pins in $::env(METAL_ECO_FILE)"

# record every cell's master and place
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

eco_extract metal_eco_before
report_die_slack "before the change"

# Open the router's incremental session before the first connection changes, so that it sees every
# touched net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set touched_nets {}
set new_nets {}
set used_cells {}
set held_objects {}

proc net_for { name line_number } {
  upvar new_nets new_nets
  set net [find_object Net $name]
  if { $net != "NULL" } {
    return $net
  }
  if { ![string match eco_* $name] } {
    utl::error FLW 7805 "Line $line_number: no net $name in the layout."
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend new_nets $net
  return $net
}

# Connect each spare cell. Its inputs leave the island's tie nets, and its output was open. The spares
# and their tie nets are dont_touch, which forbids any change of their connections, so it is cleared on
# what changes and set again afterwards. An input named with its own tie net (a spare flop's RESET_B) stays
# as it is.
foreach entry $cell_lines {
  lassign $entry line_number name pins
  set inst [find_object Inst $name]
  if { $inst == "NULL" || ![string match spare_i* $name] } {
    utl::error FLW 7806 "Line $line_number: $name is not a spare cell of the layout."
  }
  if { $inst in $used_cells } {
    utl::error FLW 7807 "Line $line_number: $name is used twice."
  }
  lappend used_cells $inst
  set island [lindex [split $name _] 1]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 7808 "Line $line_number: $name has no pin $pin."
    }
    set old [$iterm getNet]
    if { $old != "NULL" } {
      if { [$old getName] ni [list spare_${island}_lo spare_${island}_hi] } {
        utl::error FLW 7809 "Line $line_number: [pin_name $iterm] is on [$old getName], not on its island's tie."
      }
      if { [$old getName] == $net_name } {
        continue
      }
      $old setDoNotTouch 0
      $iterm disconnect
      lappend touched_nets $old
    } elseif { [$iterm isInputSignal] } {
      utl::error FLW 7810 "Line $line_number: input [pin_name $iterm] is not tied."
    }
    set net [net_for $net_name $line_number]
    $iterm connect $net
    lappend touched_nets $net
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [string match spare_${island}_* [[$iterm getNet] getName]]
         && ![dict exists $pins $pin] } {
      utl::error FLW 7811 "Line $line_number: input [pin_name $iterm] stays on its tie without a word in the change."
    }
  }
}

# move the pins of the layout's own cells
foreach entry $pin_lines {
  lassign $entry line_number pin_path old_name new_name
  set slash [string last / $pin_path]
  set inst [find_object Inst [string range $pin_path 0 [expr {$slash - 1}]]]
  if { $inst == "NULL" } {
    utl::error FLW 7812 "Line $line_number: no cell [string range $pin_path 0 [expr {$slash - 1}]]."
  }
  set iterm [$inst findITerm [string range $pin_path [expr {$slash + 1}] end]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 7813 "Line $line_number: $pin_path is not connected."
  }
  set old [$iterm getNet]
  if { $old != [find_object Net $old_name] } {
    utl::error FLW 7814 "Line $line_number: $pin_path is on [$old getName], not on $old_name."
  }
  set net [net_for $new_name $line_number]

  # Clear dont_touch where the root cells of the spare clock and their ties carry it, and set it again
  # after routing.
  foreach object [list $inst $old $net] {
    if { [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held_objects $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched_nets $old $net
  puts "metal eco: $pin_path moved from [$old getName] to [$net getName]"
}

# every new net needs a driver and a load
foreach net $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 || $loads == 0 } {
    utl::error FLW 7815 "Net [$net getName] has $drivers drivers and $loads loads."
  }
}

# Destroy the wires of every net whose pins changed, so that the router draws them again.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_8_metal_eco_drc.rpt -verbose 1

# keep the spares in use and the tie nets from later repairs
foreach net $touched_nets {
  if { [string match spare_i* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
foreach object [concat $used_cells $held_objects] {
  $object setDoNotTouch 1
}

# check that every pin of the change sits on its named net
proc check_pin { line_number inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" || $net != [find_object Net $name] } {
    utl::error FLW 7820 "Line $line_number: [pin_name $iterm] is on [expr {$net == "NULL" ? "no net" : [$net getName]}], not on $name."
  }
}
set checked_pins 0
foreach entry $cell_lines {
  lassign $entry line_number name pins
  foreach {pin net_name} $pins {
    check_pin $line_number [find_object Inst $name] $pin $net_name
    incr checked_pins
  }
}
foreach entry $pin_lines {
  lassign $entry line_number pin_path old_name new_name
  set slash [string last / $pin_path]
  check_pin $line_number [find_object Inst [string range $pin_path 0 [expr {$slash - 1}]]] \
    [string range $pin_path [expr {$slash + 1}] end] $new_name
  incr checked_pins
}
puts "metal eco: $checked_pins pins of the change on their named nets"

# check that only wires changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    utl::warn FLW 7816 "New cell $name."
    incr changed
  } elseif { [dict get $cells_before $name] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    utl::warn FLW 7817 "Cell $name changed from [dict get $cells_before $name]."
    incr changed
  }
}
if { $changed > 0 || [llength [$block getInsts]] != [dict size $cells_before] } {
  utl::error FLW 7818 "The change added, removed, moved or resized $changed cells."
}
foreach net $touched_nets {
  set wire [$net getWire]
  if { [llength [$net getITerms]] < 2 } {
    continue
  }
  if { $wire == "NULL" } {
    utl::error FLW 7819 "Net [$net getName] has no wire after routing."
  }
  puts [format "metal eco: net %s routed, %.1f um" [$net getName] [expr {[$wire getLength] / double($dbu)}]]
}
puts "metal eco: [llength $used_cells] spare cells used, [llength $new_nets] new nets, [llength $touched_nets] nets routed again"

eco_extract metal_eco_after
report_die_slack "after the change"

# Report the worst paths through every input that the change connects. A pin whose cone ends at an open
# output, or that sits on a tie, has no timed path.
proc path_slack { pin min_max corner } {
  set paths [find_timing_paths -through $pin -path_delay $min_max -corner $corner]
  if { [llength $paths] == 0 } {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set change_inputs {}
foreach entry $cell_lines {
  lassign $entry line_number name pins
  foreach {pin net_name} $pins {
    set iterm [[find_object Inst $name] findITerm $pin]
    if { [$iterm isInputSignal] } {
      lappend change_inputs $iterm
    }
  }
}
foreach entry $pin_lines {
  set pin_path [lindex $entry 1]
  set slash [string last / $pin_path]
  lappend change_inputs [[find_object Inst [string range $pin_path 0 [expr {$slash - 1}]]] findITerm \
    [string range $pin_path [expr {$slash + 1}] end]]
}
foreach iterm $change_inputs {
  set pin [sta::db_to_sta $iterm]
  set setup [path_slack $pin max slow]
  if { $setup == "none" } {
    puts "metal eco: through [pin_name $iterm], no timed path"
    continue
  }
  puts "metal eco: through [pin_name $iterm], slow corner setup $setup ns,\
    hold [path_slack $pin min typ] ns typical and [path_slack $pin min fast] ns fast"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_8_metal_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
