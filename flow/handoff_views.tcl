# Abstract and netlist of the finished die

read_db $::env(ODB)

# block every layer in use over the die
write_abstract_lef -bloat_occupied_layers $::env(OUT)/tortona.lef

# Leave out the cells without function: fill, decaps, bond pads, pad fillers and corners.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_70x70 sg13g2_Filler* sg13g2_Corner} \
  $::env(OUT)/tortona.v
