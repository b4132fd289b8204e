# Timing model of the finished die at one corner

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)

# Read the functional constraints without the board's driving cells, because they name the slow
# pad library and would add their delay to every input arc of the model.
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# time as sign-off does: propagated clocks, on-chip variation, recovery and gating checks
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

write_timing_model -library_name tortona_$::env(CORNER) $::env(MODEL)
puts "handoff: wrote the timing model of corner $::env(CORNER) to $::env(MODEL)"
