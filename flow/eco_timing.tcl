# ECO timing as sign-off reads it

set ::eco_flow_dir [file dirname [file normalize [info script]]]

# Load the libraries of the three corners that sign-off times. The flow's own corners leave out the
# typical one, where shift hold can be worse than at the fast corner.
set ::eco_corners {slow typ fast}
set ::eco_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
foreach corner $::eco_corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
}

# Read the mode's constraints once for each corner, and time each reading at its own corner alone, as
# sign-off does in a session for each corner. The constraints give the board's edges of one corner only
# where SIGNOFF_CORNER names it, and elsewhere the slow edge for setup and the fast one for hold, which
# puts the hold of some crossings far from sign-off's. Commands then act on the slow corner's reading.
proc eco_read_constraints { sdc } {
  foreach corner $::eco_corners {
    set ::env(SIGNOFF_CORNER) [dict get $::eco_corner_names $corner]
    read_sdc -mode $corner $sdc
    set_mode $corner
    set_propagated_clock [all_clocks]
    define_scene $corner -mode $corner -liberty $::env([string toupper $corner]_LIB_FILES)
  }
  unset ::env(SIGNOFF_CORNER)
  set_mode [lindex $::eco_corners 0]
}

# Scale the extracted wire capacitance to each corner by the factors that sign-off's parasitics carry.
# Resistance stays as extracted at every corner, as there.
set ::eco_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# The finishing step fills with the project's rules, which it gets on its command line.
set ::env(FILL_CONFIG) $::eco_flow_dir/fill.json

# Time the routed wires as sign-off does: with the metal fill that finishing puts beside them, extracted by
# OpenROAD from a DEF file, and at each corner's capacitance. The router's own extraction gives about 11%
# more wire capacitance on this die. The fill is removed again before anything else changes, because
# finishing fills the database itself.
proc eco_extract { name } {
  set block [ord::get_db_block]
  set results $::env(RESULTS_DIR)

  # fill, write the layout, and take the fill out again
  density_fill -rules $::env(FILL_CONFIG)
  source $::eco_flow_dir/metal_fill.tcl
  write_def $results/$name.def
  set fills 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
  }
  puts "extract: wrote the layout with $fills fill shapes, then removed them"

  # extract in a session of its own
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF) $results/$name.def
  set ::env(EXTRACT_SPEF) $results/$name.spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_flow_dir/extract.tcl \
    > $::env(LOG_DIR)/$name.extract.log 2>@1
  file delete $results/$name.def

  # Write one file for each corner, with the capacitance unit scaled, and read each into its corner.
  set file [open $results/$name.spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::eco_capacitance_scale {
    if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1 } {
      utl::error FLW 7601 "The extracted parasitics in $name.spef carry no capacitance unit of 1 PF."
    }
    set corner_file $results/$name.$corner.spef
    set file [open $corner_file w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $corner_file
    file delete $corner_file
  }
  puts "extract: read [regexp -all -line {^\*D_NET } $text] nets at the corners $::eco_corners"
}
