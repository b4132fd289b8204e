include = "signoff/tortona.limits.toml"
name = "tortona"
design = "design.json"

# a whole die of 2.7 mm with its pad ring: the decks and extraction take several times a block's time
patience = 4

# the layout folder, which a run can change with -D layout=FOLDER
[vars]
layout = "build/tortona"
workload = "workload"
window_start = "workload_start_ns"
window_end = "workload_end_ns"
power_corner = "typ_1p20V_25C"

[files]
synth = "$layout/synth/tortona.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Every release since 1.5 builds new base layers, and keeps release 1.3.1's pad ring, pins, pin order and
# die, so that it fits the same package and board. make release-1.3.1 rebuilds release 1.3.1's layout from
# its own commit.
[frozen]
start = "build/release_1_3_1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 keeps release 1.3.1's package, pads, pin order and die on new base layers"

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

# Power on the full-load workload over its measured window at the typical corner. make power-workloads
# sets the variables for the idle and partial workloads, and for the slow corner.
[power]
corner = "$power_corner"
workload = "test=$workload"
from_ns = "$window_start"
to_ns = "$window_end"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is released into each domain through that domain's two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["link_lock"]
to = ["u_core.u_clock_reset.u_link_reset_sync.*"]
reason = "the link domain stays in reset while the serializer is unlocked, and leaves it through the link reset synchronizer; link_lock reaches nothing else"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.utmi_hold", "u_core.u_spi_registers.link_reset_request", "u_core.u_spi_registers.utmi_reset_request"]
to = ["u_core.u_clock_reset.u_utmi_reset_sync.*", "u_core.u_clock_reset.u_utmi_crossing_reset_sync.*", "u_core.u_clock_reset.u_link_reset_sync.*"]
reason = "a register bit holds the UTMI or link domain or the UTMI crossings in reset, released through that domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*_reset_sync.sync_out"]
to = ["*_fifo.u_wr_reset_sync.*", "*_fifo.u_rd_reset_sync.*", "u_core.u_clock_reset.u_link_active_sync.*"]
reason = "a domain's reset reaches another domain only as data into a two-stage synchronizer of that domain, so both its start and its end arrive on that domain's clock"

# asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "role_strap", "utmi_linestate", "utmi_hostdisconnect"]
reason = "outside pins with no relation to any clock of the chip, each taken by a two-stage synchronizer"

# status and control bits
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.role", "u_core.u_clock_reset.u_line_monitor.attach", "u_core.u_clock_reset.u_line_monitor.chirp_toggle", "u_core.u_clock_reset.u_line_monitor.fs_revert", "u_core.u_clock_reset.u_line_monitor.resume_toggle", "u_core.u_clock_reset.utmi_heartbeat", "u_core.u_utmi_port.rxactive_in", "u_core.u_utmi_port.u_line_control.busy", "u_core.u_utmi_port.u_line_control.high_speed", "u_core.u_utmi_port.u_receive.crc_error_toggle", "u_core.u_utmi_port.u_receive.token_error_toggle"]
reason = "single-bit levels and toggles, each from one flop into a two-stage synchronizer of the other clock"

# FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.wr_gray", "*_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, which change one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.storage"]
reason = "FIFO words, read only after the write pointer has passed its synchronizer"

# settings
[[crossing]]
scheme = "static"
from = ["*u_spi_registers.chirp_time"]
reason = "software writes the chirp time before it attaches the port, and the UTMI side reads it only while it chirps"

# Release 1.2's own targets, measured by the bench at the far die's UTMI pins: the disconnect threshold of
# USB 2.0 section 7.1.7.3 (2.0 to 2.5 us), and the last bus gap after which an answer is taken, with the
# PHY's pipeline delays at each end of their bounds, inside a high-speed host's timeout of 736 to 816 bit
# times (sections 7.1.19.1 and 7.1.19.2)
[[goal]]
figure = "bench_far_disconnect_ns"
min = 2000
max = 2500

[[goal]]
figure = "bench_far_answer_fast_phy_bits"
min = 736
max = 816

[[goal]]
figure = "bench_far_answer_slow_phy_bits"
min = 736
max = 816

# Release 1.3.1's own targets, measured by the bench's suspend run with the slowest PHY clock restart that
# the integration notes allow (0.85 ms). A hub has 1 ms from its device's remote wake K to its own K
# (USB 2.0 section 7.1.7.7, TURSM), shared here between the far die's report and the head's K. The far
# die's resume K lasts at least 20 ms (TDRSMDN), and the device gets 10 ms of recovery after the far bus's
# reset and resume (section 9.2.6.2, TRSTRCY and TRSMRCY). Units are the bench's chirp units, 50 us each
# in USB time.
[[goal]]
figure = "bench_far_wake_report_ns"
max = 100000

[[goal]]
figure = "bench_far_wake_k_delay_ns"
max = 1000000

[[goal]]
figure = "bench_far_wake_k_units"
min = 400

[[goal]]
figure = "bench_far_resume_k_units"
min = 400

[[goal]]
figure = "bench_far_resume_recovery_units"
min = 200

[[goal]]
figure = "bench_far_reset_recovery_units"
min = 200

[[goal]]
figure = "bench_head_wake_k_delay_ns"
max = 900000

[[goal]]
figure = "bench_head_wake_k_units"
min = 20
max = 300

# The sign-off draw cannot see the bank arbiter's clash order, since its bench runs on a flattened netlist
# and stays outside the die. The project's own check at the arbiter's ports must catch the draw's mutant.
[[fault]]
name = "bank_read_order"
patch = "tests/faults/bank_read_order.patch"
command = "make bank-order"
says = "it was the framer read's turn"
