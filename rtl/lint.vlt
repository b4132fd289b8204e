`verilator_config

// kit models, read in place
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*tb/cells/*"

// The RTL carries no time unit; only the delay cell model has one.
lint_off -rule TIMESCALEMOD

// Pad supply pins are left open here and joined to the rings by the layout.
lint_off -rule PINMISSING -file "*rtl/pad_*.sv" -match "*missing pin: '*vdd'*"
lint_off -rule PINMISSING -file "*rtl/pad_*.sv" -match "*missing pin: '*vss'*"

// Package constants that no module reads yet are kept for the documents.
lint_off -rule UNUSEDPARAM -file "*rtl/tortona_pkg.sv"

// The engines and the table take the entry count as a parameter that the core
// sets from the package constant of the same name.
lint_off -rule VARHIDDEN -file "*rtl/*.sv" -match "*'ENDPOINT_ENTRIES'*"

// Each crossing takes the reset of its other side as the data of a synchronizer, and the link
// reset is also the data of the synchronizer that tells the framer.
lint_off -rule SYNCASYNCNET -file "*rtl/tortona_core.sv" -match "*'tortona.u_core.link_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/tortona_core.sv" -match "*'tortona.u_core.core_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/tortona_core.sv" -match "*'tortona.u_core.utmi_crossing_rst_n'*"

// Shared buses and records of which a unit reads only some fields
lint_off -rule UNUSEDSIGNAL -file "*rtl/host_engine.sv" -match "*'match_hot'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host_engine.sv" -match "*'pool_free_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host_engine.sv" -match "*'rx_msg_arg'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host_engine.sv" -match "*'head_descriptor'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/device_engine.sv" -match "*'pool_free_count'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/device_engine.sv" -match "*'rx_msg_arg'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/device_engine.sv" -match "*'event_head'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/device_engine.sv" -match "*'entry_state'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/device_engine.sv" -match "*'entry_hot'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/device_engine.sv" -match "*'head_descriptor'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/endpoint_table.sv" -match "*'hot_value'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/endpoint_table.sv" -match "*'op_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spi_registers.sv" -match "*'reg_rx_arg'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/spi_registers.sv" -match "*'bist_fail_address'*"

// The UTMI side counts chirp time in quarters of the core's unit.
lint_off -rule UNUSEDSIGNAL -file "*rtl/utmi_line_control.sv" -match "*'chirp_time'*"

// Each FIFO entry is written by its own always block behind its own clock gate.
lint_off -rule MULTIDRIVEN -file "*rtl/async_fifo.sv" -match "*_fifo.storage'*"
