# Spare flop cost of one layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_timing.tcl
set out $::env(SPARE_COST_OUT)
file mkdir $out

# Time the slow corner alone, with the constraints and the extraction of the ECO stage. The libraries of
# every corner are read by then, but the slow scene takes only its own.
set ::eco_corners {slow}
set ::eco_capacitance_scale {slow 1.12}
read_db $::env(SPARE_COST_ODB)
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 1
eco_read_constraints $::env(SPARE_COST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The finished layout holds the metal fill of the finishing step. It is taken out, because eco_extract
# puts the same fill in again before it writes the layout for extraction.
set block [ord::get_db_block]
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "spare cost: took $fills fill shapes out of the finished layout"
eco_extract spare_cost
set summary [open $out/summary.txt w]
puts $summary "layout\t$::env(SPARE_COST_ODB)"
puts $summary "fill_removed\t$fills"
puts $summary "extracted_nets\t[llength [$block getNets]]"
foreach clock [all_clocks] {
  puts $summary "clock\t[get_name $clock]\t[get_property $clock period]"
}

# describe each cell in use by its slow Liberty view
set slow_cells [dict create]
foreach library [get_libs *] {
  if { [get_property $library filename] in $::env(SLOW_LIB_FILES) } {
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
      dict set slow_cells [get_name $cell] $cell
    }
  }
}
set masters [open $out/masters.tsv w]
set kinds [dict create]
set clock_ports [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { ![dict exists $slow_cells $master] } {
    dict set kinds $master physical
    puts $masters "$master\tphysical"
    continue
  }
  set cell [dict get $slow_cells $master]
  if { [get_property $cell is_memory] } {
    set kind memory
  } elseif { [get_property $cell is_clock_gate] } {
    set kind clock_gate
  } elseif { [get_property $cell is_sequential] } {
    set kind register
  } elseif { [get_property $cell is_buffer] } {
    set kind buffer
  } elseif { [get_property $cell is_inverter] } {
    set kind inverter
  } elseif { [string match sg13g2_IOPad* $master] } {
    set kind pad
  } else {
    set kind logic
  }
  dict set kinds $master $kind
  set ports {}
  foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
    if { [get_property $port is_clock] } {
      dict lappend clock_ports $master [get_name $port]
    }
    lappend ports [join [list [get_name $port] [get_property $port direction] [get_property $port capacitance] \
      [get_property $port is_clock] [get_property $port is_register_clock]] :]
  }
  puts $masters [join [list $master $kind {*}$ports] \t]
}
close $masters

# write the connections of every signal pin
set pins [open $out/pins.tsv w]
set instances 0
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    puts $pins [join [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
      [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  puts $pins [join [list [$bterm getName] port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
}
close $pins
puts $summary "instances\t$instances"
puts "spare cost: connections of $instances instances written"

# Take the late arrival of the rising edge at each register's and clock gate's clock pin, which is the
# active edge of every register cell in use. A pin that no clock reaches gives -INF.
proc write_clock_pins { path pattern kinds clock_ports } {
  set clock_pins [open $path w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp $pattern [$inst getName]] || [dict get $kinds $master] ni {register memory clock_gate}
         || ![dict exists $clock_ports $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] ni [dict get $clock_ports $master] } {
        continue
      }
      set pin [sta::db_to_sta $iterm]
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      puts $clock_pins [join [list [$inst getName] [[$iterm getMTerm] getName] [dict get $kinds $master] [join $clocks ,] \
        [get_property $pin is_register_clock] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
      incr count
    }
  }
  close $clock_pins
  return $count
}

set registers [write_clock_pins $out/clock_pins.tsv {} $kinds $clock_ports]
puts $summary "clock_pins\t$registers"
puts "spare cost: $registers clock pins of registers, SRAMs and clock gates"

# place of each register, SRAM and clock gate, at the centre of its box in um
set places [open $out/places.tsv w]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [dict get $kinds [[$inst getMaster] getName]] in {register memory clock_gate} } {
    set box [$inst getBBox]
    puts $places [join [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \t]
  }
}
close $places

# the timer's own skew of the core clock
report_clock_skew -setup -clock core_clk -digits 4 > $out/skew_setup.rpt
report_clock_skew -hold -clock core_clk -digits 4 > $out/skew_hold.rpt

# Take the worst hold path through each hold buffer. The repair names its buffers hold<number>.
set hold_paths [open $out/hold_paths.tsv w]
set hold_buffers 0
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]+$} [$inst getName]] } {
    continue
  }
  incr hold_buffers
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
      set output [sta::db_to_sta $iterm]
    }
  }
  set worst ""
  if { $output != "" } {
    if { [catch { find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1 } ends] } {
      set ends {}
    }
    foreach end $ends {
      if { $worst == "" || [get_property $end slack] < [get_property $worst slack] } {
        set worst $end
      }
    }
  }
  if { $worst == "" } {
    puts $hold_paths [join [list [$inst getName] [[$inst getMaster] getName] - - -] \t]
  } else {
    puts $hold_paths [join [list [$inst getName] [[$inst getMaster] getName] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]] [get_property $worst slack]] \t]
  }
}
close $hold_paths
puts $summary "hold_buffers\t$hold_buffers"
puts "spare cost: worst hold path through each of $hold_buffers hold buffers"

# Annotate the workload's activity, as the sign-off power check wrote it for this layout: transitions per
# second and duty, by pin name with dots for slashes. The file's own loop calls timer commands that the
# router lacks, so only its figures are read here.
set activity [dict create]
set handle [open $::env(SPARE_COST_ACTIVITY)]
while { [gets $handle line] >= 0 } {
  if { [regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty] } {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $handle
set annotated 0
set unannotated {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [get_property $port direction] != "output" && [dict exists $activity $name] } {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] == "NULL" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if { [dict exists $activity $name] } {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    } else {
      lappend unannotated [get_full_name $pin]
    }
  }
}
puts $summary "activity\t$::env(SPARE_COST_ACTIVITY)"
puts $summary "pins_annotated\t$annotated"
puts $summary "pins_unannotated\t[llength $unannotated]\t[lrange $unannotated 0 4]"

# power of every cell at the slow corner
set power [open $out/power.tsv w]
foreach inst [sta::network_leaf_instances] {
  puts $power [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $power

# The spare clock's gates are shut in the workload: release 1.4's root gate takes its enable from a flop
# that loads 0, and a tied enable, as in an earlier plan, is a constant that the timer takes as a stopped
# clock. Their workload activity is written, then GATE is set to 1 and the spare cells' clock pins are read
# again, as a fix that switches the spare clock on would run them. Power and every figure above stay as the
# base layers run.
set spare_gates [open $out/spare_gates.tsv w]
set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_(clock_gate|i[0-9]{3}_cgate)$} $name] } {
    continue
  }
  if { [dict exists $activity $name.GCLK] } {
    puts $spare_gates [join [list $name {*}[dict get $activity $name.GCLK]] \t]
  } else {
    puts $spare_gates [join [list $name - -] \t]
  }
  set_case_analysis 1 [get_pins $name/GATE]
  incr gates
}
close $spare_gates
puts $summary "spare_clock_gates\t$gates"
set spare_pins [write_clock_pins $out/spare_clock.tsv {^spare_} $kinds $clock_ports]
puts "spare cost: GATE set to 1 on $gates spare clock gates, $spare_pins spare clock pins read again"
puts $summary "complete\t1"
close $summary
puts "spare cost: written to $out"
