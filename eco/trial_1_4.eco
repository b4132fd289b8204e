# Trial on release 1.4's spare flops, not shipped
#
# Each "cell" line connects one spare cell of release 1.4 by pin, and each "pin" line moves one pin of
# the layout from its net to another. Names are those of release 1.4's routed database. A net that
# begins with eco_ is new. Inputs of a spare cell leave their island's tie net unless the line names that
# tie, and outputs were open. After the semicolon stands the RTL signal that the net carries.
#
# The change takes spare flops into use on a running clock and leaves the function as it is: the flops
# and gates load registers of their unit, and their outputs drive nothing outside the islands.

# The enable flop loads 1 from the first core clock edge on, and the spare clock runs from then on.
pin spare_clock_enable/D spare_clock_lo spare_clock_hi ; spare clock running

# Line monitor, island 010: the tick prescaler, which has about 5 ns of setup slack at the slow corner. Of
# the six islands within 150 um of the unit, this one's flops arrive nearest the unit's own registers.
cell spare_i010_xor2 A=u_core.u_clock_reset.u_line_monitor.unit_ticks[1] B=u_core.u_clock_reset.u_line_monitor.unit_ticks[3] X=eco_line_ticks_xor ; unit_ticks[1] ^ unit_ticks[3]
cell spare_i010_flop0 D=eco_line_ticks_xor RESET_B=spare_i010_hi Q=eco_line_flop0 ; unit_ticks[1] ^ unit_ticks[3], a cycle later

# Many of the line monitor's registers sit behind enable gates, and their clock arrives up to 0.23 ns ahead
# of the spare flops' at the fast corner, so the direct path takes the weak buffer for hold.
cell spare_i010_buf_weak A=u_core.u_clock_reset.u_line_monitor.unit_ticks[4] X=eco_line_ticks4 ; unit_ticks[4]
cell spare_i010_flop1 D=eco_line_ticks4 RESET_B=spare_i010_hi Q=eco_line_flop1 ; unit_ticks[4], a cycle later
cell spare_i010_and2 A=eco_line_flop0 B=eco_line_flop1 ; output open

# Device engine, island 006: fetched words, with over 6 ns of setup slack.
cell spare_i006_xor2 A=u_core.u_device_engine.fetch_data[49] B=u_core.u_device_engine.fetch_data[50] X=eco_device_fetch_xor ; fetch_data[49] ^ fetch_data[50]
cell spare_i006_flop0 D=eco_device_fetch_xor RESET_B=spare_i006_hi Q=eco_device_flop0 ; fetch_data[49] ^ fetch_data[50], a cycle later
cell spare_i006_flop1 D=u_core.u_device_engine.fetch_data[19] RESET_B=spare_i006_hi Q=eco_device_flop1 ; fetch_data[19], a cycle later
cell spare_i006_nand2 A=eco_device_flop0 B=eco_device_flop1 ; output open
