# Tortona-UTP scan shift mode

# tester clocks, every one at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name utmi_clk -period 40.0 [get_ports utmi_clk]
set_clock_uncertainty -setup 0.8 [get_clocks utmi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks utmi_clk]

create_clock -name link_rx_clk -period 40.0 [get_ports link_rx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_rx_clk]

# forwarded link clock, still driven while the chains shift
create_generated_clock -name link_tx_clk -source [get_ports link_rx_clk] -divide_by 1 [get_ports link_tx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_tx_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Hold test_mode at 1 because every domain reset then comes straight from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en at 1 because the chains shift and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold rst_n at 1 because the tester keeps the chip out of reset while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# board
set_load 5.0 [all_outputs]

# Give the data and control pins that the PHY and the board drive the edge of a 16 mA driver into the
# 5 pF board load, which the UTMI bus shares with the die's own outputs. Each figure is the pad transition
# of the kit's sg13g2_IOPadOut16mA at 5 pF in the pad Liberty of that corner, rise then fall, in ns.
set board_edges {
    slow_1p08V_125C {2.084 2.024}
    typ_1p20V_25C {1.368 1.305}
    fast_1p32V_m40C {0.978 0.939}
}

# take the slow edge for setup and the fast one for hold where no single corner is timed
set setup_corner slow_1p08V_125C
set hold_corner fast_1p32V_m40C
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set setup_corner $::env(SIGNOFF_CORNER)
    set hold_corner $::env(SIGNOFF_CORNER)
}

set board_inputs [get_ports {utmi_data[*] utmi_validh utmi_txready utmi_rxvalid utmi_rxactive utmi_rxerror utmi_linestate[*] utmi_hostdisconnect rst_n role_strap spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
lassign [dict get $board_edges $setup_corner] rise fall
set_input_transition -max -rise $rise $board_inputs
set_input_transition -max -fall $fall $board_inputs
lassign [dict get $board_edges $hold_corner] rise fall
set_input_transition -min -rise $rise $board_inputs
set_input_transition -min -fall $fall $board_inputs

# Drive the clock pins and the serializer's pins from a 16 mA pad at the pin itself, because they run
# on short point-to-point traces, and the falling-edge stages and the link's input window are closed
# for that sharper edge.
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [get_ports {core_clk utmi_clk link_rx_clk link_rx_data[*] link_rx_ctl link_lock}]

# scan chains on the link pins: chains 0 to 5 on the core clock, 6 on the UTMI clock, 7 on the link clock
set core_scan_in [get_ports {link_rx_data[0] link_rx_data[1] link_rx_data[2] link_rx_data[3] link_rx_data[4] link_rx_data[5]}]
set_input_delay -clock core_clk -max 10.0 $core_scan_in
set_input_delay -clock core_clk -min 0.0 $core_scan_in
set_input_delay -clock utmi_clk -max 10.0 [get_ports {link_rx_data[6]}]
set_input_delay -clock utmi_clk -min 0.0 [get_ports {link_rx_data[6]}]
set_input_delay -clock link_rx_clk -max 10.0 [get_ports {link_rx_data[7] link_rx_ctl}]
set_input_delay -clock link_rx_clk -min 0.0 [get_ports {link_rx_data[7] link_rx_ctl}]

set core_scan_out [get_ports {link_tx_data[0] link_tx_data[1] link_tx_data[2] link_tx_data[3] link_tx_data[4] link_tx_data[5]}]
set_output_delay -clock core_clk -max 10.0 $core_scan_out
set_output_delay -clock core_clk -min 0.0 $core_scan_out
set_output_delay -clock utmi_clk -max 10.0 [get_ports {link_tx_data[6]}]
set_output_delay -clock utmi_clk -min 0.0 [get_ports {link_tx_data[6]}]
set_output_delay -clock link_rx_clk -max 10.0 [get_ports {link_tx_data[7]}]
set_output_delay -clock link_rx_clk -min 0.0 [get_ports {link_tx_data[7]}]
set_output_delay -clock link_tx_clk -max 10.0 [get_ports link_tx_ctl]
set_output_delay -clock link_tx_clk -min 0.0 [get_ports link_tx_ctl]

# UTMI bus, held by the tester against utmi_clk at its pin
set utmi_inputs [get_ports {utmi_data[*] utmi_validh utmi_txready utmi_rxvalid utmi_rxactive utmi_rxerror}]
set_input_delay -clock utmi_clk -max 10.0 $utmi_inputs
set_input_delay -clock utmi_clk -min 0.0 $utmi_inputs

set utmi_outputs [get_ports {utmi_data[*] utmi_validh utmi_txvalid utmi_opmode[*] utmi_xcvrselect[*] utmi_termselect utmi_dppulldown utmi_dmpulldown}]
set_output_delay -clock utmi_clk -max 10.0 $utmi_outputs
set_output_delay -clock utmi_clk -min 0.0 $utmi_outputs

# asynchronous inputs
# Bound the strap, SPI, link_lock, line state and disconnect pins by one core period, since each meets
# only a synchronizer and no clock times it.
set asynchronous_inputs [get_ports {role_strap spi_sclk spi_cs_n spi_mosi link_lock utmi_linestate[*] utmi_hostdisconnect}]
set_max_delay -ignore_clock_latency 8.695 -from $asynchronous_inputs
# Leave out their hold, because the synchronizers take them at any time.
set_false_path -hold -from $asynchronous_inputs

# asynchronous outputs
# Bound the SPI data, the interrupt and the PHY's suspend and reset pins by one core period, since they
# come from core flops and are read with no relation to any clock of the chip.
set asynchronous_outputs [get_ports {spi_miso irq_n utmi_suspendm utmi_reset}]
set_max_delay -ignore_clock_latency 8.695 -to $asynchronous_outputs
# Leave out their hold, because their readers sample them at any time.
set_false_path -hold -to $asynchronous_outputs

# FIFO crossings
# Bound every Gray pointer into the other side's synchronizer by one core period, as in the functional mode.
set gray_pointers [get_pins -hierarchical {*u_wr_pointer_sync.stage1*/D *u_rd_pointer_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 8.695 -to $gray_pointers
# Leave out their hold, because the first stage samples the pointer at any time.
set_false_path -hold -to $gray_pointers

foreach {fifo reader} {u_utmi_rx_fifo core_clk u_utmi_tx_fifo utmi_clk u_link_rx_fifo core_clk u_link_tx_fifo link_rx_clk} {
    set words [get_cells -hierarchical *$fifo.storage*]
    # Bound each FIFO word on its way to the reading clock by one core period, because the reader
    # takes it only after the Gray pointer has passed two synchronizer stages.
    set_max_delay -ignore_clock_latency 8.695 -from $words -to [get_clocks $reader]
    # Leave out that hold, because a word is held still until the reader has seen the pointer.
    set_false_path -hold -from $words -to [get_clocks $reader]
}

# settings read across domains
# Bound the chirp time by one core period: software sets it before it attaches the port, and
# the UTMI side reads it only while it chirps, so it is still whenever it is read.
set settings [get_cells -hierarchical *u_spi_registers.chirp_time*]
set_max_delay -ignore_clock_latency 8.695 -from $settings -to [get_clocks utmi_clk]
# Leave out its hold, for the same reason.
set_false_path -hold -from $settings -to [get_clocks utmi_clk]

# other crossings
# Bound every other bit that crosses into a two-stage synchronizer by one core period: status and
# control flags, toggles and the link reset seen from the core.
set synchronized_bits [get_pins -hierarchical -filter {full_name !~ *_pointer_sync.*} *_sync.stage1*/D]
set_max_delay -ignore_clock_latency 8.695 -to $synchronized_bits
# Leave out their hold, because each first stage samples its bit at any time.
set_false_path -hold -to $synchronized_bits
