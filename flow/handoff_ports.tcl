# Worst slack and transition at each port, for the read-back of the hand-off views

proc worst_slack {side args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [$end slack]
    if {$worst == {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == {} || abs($worst) > 1e-3} {
    return none
  }
  return [format %.4f [expr {$worst * 1e9}]]
}

proc report_port_slacks {} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction in {input inout bidirect}} {
        puts "readback: port $side from $name [worst_slack $side -from $port]"
      }
      if {$direction in {output inout bidirect}} {
        puts "readback: port $side to $name [worst_slack $side -to $port]"
      }
    }
    if {$direction in {output inout bidirect}} {
      set rise [get_property $port slew_max_rise]
      set fall [get_property $port slew_max_fall]
      puts "readback: slew $name [format %.4f $rise] [format %.4f $fall]"
    }
  }
}
