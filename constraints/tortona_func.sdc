# Tortona-UTP functional mode

# core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# UTMI clock
create_clock -name utmi_clk -period 33.333 [get_ports utmi_clk]
set_clock_uncertainty -setup 0.8 [get_clocks utmi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks utmi_clk]

# link receive clock
create_clock -name link_rx_clk -period 20.0 [get_ports link_rx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_rx_clk]

# link transmit clock, forwarded on its own pad
create_generated_clock -name link_tx_clk -source [get_ports link_rx_clk] -divide_by 1 [get_ports link_tx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks link_tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_tx_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {![info exists ::env(TEST_PORTS_FREE)]} {
    # Hold test_mode at 0 because every domain reset then comes from its synchronizer.
    set_case_analysis 0 [get_ports test_mode]
    # Hold scan_en at 0 because the scan muxes and gate test enables are idle in this mode.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Bound the test controls instead of holding them, so that the flow also repairs the shift paths.
    set_max_delay -ignore_clock_latency 8.695 -from [get_ports {test_mode scan_en}]
    # Leave out their hold, because both ports are static in every mode.
    set_false_path -hold -from [get_ports {test_mode scan_en}]
    # Cut the scan chains' link pins from the core and UTMI clocks here; the shift mode's own file times them.
    set_false_path -from [get_ports {link_rx_data[*]}] -to [get_clocks {core_clk utmi_clk}]
    # Cut the scan outputs likewise, for the same reason.
    set_false_path -from [get_clocks {core_clk utmi_clk}] -to [get_ports {link_tx_data[*]}]
    # Cut scan_en from the scan output muxes too: it changes only between modes, and the shift mode's
    # own file times the scan outputs.
    set_false_path -from [get_ports scan_en] -to [get_ports {link_tx_data[*]}]
}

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

# UTMI bus, system-synchronous to utmi_clk at its pin
set utmi_inputs [get_ports {utmi_data[*] utmi_validh utmi_txready utmi_rxvalid utmi_rxactive utmi_rxerror}]
set_input_delay -clock utmi_clk -max 14.0 $utmi_inputs
set_input_delay -clock utmi_clk -min 0.0 $utmi_inputs

set utmi_outputs [get_ports {utmi_data[*] utmi_validh utmi_txvalid utmi_opmode[*] utmi_xcvrselect[*] utmi_termselect utmi_dppulldown utmi_dmpulldown}]
set_output_delay -clock utmi_clk -max 15.0 $utmi_outputs
set_output_delay -clock utmi_clk -min 0.0 $utmi_outputs

# link, both edges against the forwarded clocks at their pins
set link_inputs [get_ports {link_rx_data[*] link_rx_ctl}]
set_input_delay -clock link_rx_clk -max 4.0 $link_inputs
set_input_delay -clock link_rx_clk -min 0.0 $link_inputs
set_input_delay -clock link_rx_clk -clock_fall -max 4.0 -add_delay $link_inputs
set_input_delay -clock link_rx_clk -clock_fall -min 0.0 -add_delay $link_inputs

# The minimum of 0 keeps the output hold that the delay cells on each bit give against the forwarded clock.
set link_outputs [get_ports {link_tx_data[*] link_tx_ctl}]
set_output_delay -clock link_tx_clk -max 4.0 $link_outputs
set_output_delay -clock link_tx_clk -min 0.0 $link_outputs
set_output_delay -clock link_tx_clk -clock_fall -max 4.0 -add_delay $link_outputs
set_output_delay -clock link_tx_clk -clock_fall -min 0.0 -add_delay $link_outputs

# asynchronous pins and crossings
if {[info exists ::synthesis]} {
    # Synthesis gates a register enable only behind a reset that is timed and free of exceptions, so
    # it takes the three clocks as unrelated and the reset and test pins as inputs of the core clock.
    set_clock_groups -asynchronous -group core_clk -group utmi_clk -group {link_rx_clk link_tx_clk}
    set_input_delay 0.0 -clock core_clk [get_ports {rst_n test_mode}]
    # Leave the link pins to layout: they meet their capture and launch registers with no logic
    # between, and with ideal clocks synthesis charges the pads to the data alone.
    set_false_path -from [get_ports {link_rx_data[*] link_rx_ctl}]
    set_false_path -to [get_ports {link_tx_data[*] link_tx_ctl}]
} else {
    # reset
    # Bound rst_n by one core period, since it meets only the reset synchronizers, which release
    # each domain on its own clock.
    set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
    # Leave out its removal, because the synchronizers take its release at any time.
    set_false_path -hold -from [get_ports rst_n]

    # reset synchronizers, by the clocks that reach them from other domains
    # A crossing's synchronizers are cleared by their own side's reset alone, so only the register
    # bits of the core clock reach other domains' synchronizers.
    foreach {sources synchronizers} {
        core_clk {u_utmi_reset_sync u_utmi_crossing_reset_sync u_link_reset_sync}
    } {
        set reset_releases [get_pins -hierarchical [lmap name $synchronizers {set pattern *$name.*/RESET_B}]]
        # Bound each release from another clock's reset flop or register bit by one core period: the
        # input is a constant 1, and the two stages take a reset that ends at any time. A reset from
        # the synchronizer's own clock keeps its recovery and removal checks.
        set_max_delay -ignore_clock_latency 8.695 -from [get_clocks $sources] -to $reset_releases
        # Leave out the removal of those releases, because the two stages synchronize them.
        set_false_path -hold -from [get_clocks $sources] -to $reset_releases
    }

    # asynchronous inputs
    # Bound the strap, SPI, link_lock, line state and disconnect pins by one core period, since each
    # meets only a synchronizer and no clock times it.
    set asynchronous_inputs [get_ports {role_strap spi_sclk spi_cs_n spi_mosi link_lock utmi_linestate[*] utmi_hostdisconnect}]
    set_max_delay -ignore_clock_latency 8.695 -from $asynchronous_inputs
    # Leave out their hold, because the synchronizers take them at any time.
    set_false_path -hold -from $asynchronous_inputs

    # asynchronous outputs
    # Bound the SPI data, the interrupt and the PHY's suspend and reset pins by one core period, since
    # they come from core flops and are read with no relation to any clock of the chip.
    set asynchronous_outputs [get_ports {spi_miso irq_n utmi_suspendm utmi_reset}]
    set_max_delay -ignore_clock_latency 8.695 -to $asynchronous_outputs
    # Leave out their hold, because their readers sample them at any time.
    set_false_path -hold -to $asynchronous_outputs

    # FIFO crossings
    # Bound every Gray pointer into the other side's synchronizer by one core period, so that a
    # pointer changes by one bit at a time at the first stage.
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

    # scan data, once the flow has put in the scan flops
    # The flow gates each scan input with scan_en beside its pad, so the case analysis on scan_en
    # removes the link pins' paths into the chains, and they need no exception here.

    # other crossings
    # Bound every other bit that crosses into a two-stage synchronizer by one core period: status and
    # control flags, toggles and the link reset seen from the core.
    set synchronized_bits [get_pins -hierarchical -filter {full_name !~ *_pointer_sync.*} *_sync.stage1*/D]
    set_max_delay -ignore_clock_latency 8.695 -to $synchronized_bits
    # Leave out their hold, because each first stage samples its bit at any time.
    set_false_path -hold -to $synchronized_bits
}
