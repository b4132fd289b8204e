include = "signoff/tortona.limits.toml"
name = "tortona_trial"
design = "design.json"

# a whole die of 2.7 mm with its pad ring: the decks and extraction take several times a block's time
patience = 4

# the build of release 1.4 whose trial is judged (-D layout=build/t14 for another one)
[vars]
layout = "build/tortona"

[files]
synth = "$layout/trial/synth/tortona.v"
def = "$layout/trial/final.def"
gds = "$layout/trial/final.gds"

# The trial changes release 1.4's metal and via layers alone. It starts the spare clock and connects spare
# flops and gates of the islands beside the line monitor and the device engine, whose outputs drive
# nothing outside their islands.
[frozen]
start = "$layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell of release 1.4 in its place, fill cells too, and with them the package, the pinout and the die"

# the kit's cells with its pad ring, since the layout holds pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# The extra rules run on one core and take over an hour on this die, so the decks run as at a release.
[decks]
extra_rules = false

# pad Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/tortona_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tortona_shift.sdc"]

# board: every output drives 5 pF; the constraints give the edges of the outside drivers, and the 16 mA pad
# below stands for the drivers of the clock and serializer pins
[[timing.port]]
name = ["*"]
driver = "sg13g2_IOPadOut16mA"
load_ff = 5000

# pads facing the board
[[timing.macro_pin]]
name = ["u_pad_*.gen_cell.u_cell/pad"]
reason = "each output pad drives the 5 pF board load, beyond its Liberty limit but within its delay tables"

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan chains and clock gate test enables, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps the flops for scan flops, stitches the eight chains on the link pins and joins every clock gate's test enable to scan_en"
