# Parasitics of the finished die

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# The kit's rules are nominal only, so one extraction serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
