// Tortona-UTP core

module tortona_core
  import tortona_pkg::*;
(
  // clocks, reset and test
  input  logic core_clk,
  input  logic utmi_clk,
  input  logic link_rx_clk,
  input  logic rst_n,
  input  logic role_strap,
  input  logic test_mode,
  input  logic scan_en,

  // UTMI
  input  logic [15:0] utmi_data_in,
  output logic [15:0] utmi_data_out,
  input  logic utmi_validh_in,
  output logic utmi_validh_out,
  output logic utmi_bus_drive,
  output logic utmi_txvalid,
  input  logic utmi_txready,
  input  logic utmi_rxvalid,
  input  logic utmi_rxactive,
  input  logic utmi_rxerror,
  input  logic [1:0] utmi_linestate,
  output logic [1:0] utmi_opmode,
  output logic [1:0] utmi_xcvrselect,
  output logic utmi_termselect,
  output logic utmi_suspendm,
  output logic utmi_reset,
  output logic utmi_dppulldown,
  output logic utmi_dmpulldown,
  input  logic utmi_hostdisconnect,

  // link
  input  logic [7:0] link_rx_data,
  input  logic link_rx_ctl,
  output logic link_tx_clk,
  output logic [7:0] link_tx_data,
  output logic link_tx_ctl,
  input  logic link_lock,

  // SPI and interrupt
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq_n
);

  localparam int ENTRIES = ENDPOINT_ENTRIES;
  localparam int UTMI_CROSSING_DEPTH = 8;
  localparam int LINK_CROSSING_DEPTH = 8;

  // resets, role and gated clocks
  logic core_rst_n;
  logic utmi_rst_n;
  logic utmi_crossing_rst_n;
  logic link_rst_n;
  logic link_active;
  logic role;

  logic host_engine_clk;
  logic device_engine_clk;
  logic endpoint_table_clk;
  logic packet_buffer_clk;
  logic link_framer_clk;
  logic spi_registers_clk;
  logic memory_bist_clk;
  logic utmi_port_clk;
  logic link_phy_clk;
  logic utmi_tx_write_clk;
  logic host_engine_clock_on;
  logic device_engine_clock_on;
  logic endpoint_table_clock_on;
  logic packet_buffer_clock_on;
  logic link_framer_clock_on;
  logic spi_registers_clock_on;
  logic memory_bist_clock_on;
  logic utmi_port_clock_on;
  logic link_phy_clock_on;
  logic host_engine_request;
  logic device_engine_request;
  logic endpoint_table_request;
  logic packet_buffer_request;
  logic link_framer_request;
  logic spi_registers_request;
  logic memory_bist_request;
  logic utmi_port_request;
  logic link_phy_request;
  logic engine_clock_on;
  logic engine_request;
  logic engine_rx_data_ready;
  logic engine_rx_msg_ready;

  // synchronized pins and USB line control
  logic spi_sclk_sync;
  logic spi_cs_n_sync;
  logic spi_mosi_sync;
  logic utmi_rx_busy;
  logic utmi_rx_busy_sync;
  logic port_high_speed;
  logic port_line_busy;
  logic port_attach;
  logic port_fs_revert;
  logic port_chirp_toggle;
  logic port_resume_toggle;
  logic token_error_toggle;
  logic crc_error_toggle;
  logic usb_bus_reset_event;
  logic usb_suspend_event;
  logic usb_resume_event;
  logic usb_connected;
  logic usb_suspended;
  logic usb_bus_active;
  logic usb_bus_ready;
  logic usb_high_speed;
  logic bus_event_valid;
  logic [3:0] bus_event_code;
  logic bus_event_ready;
  logic remote_event_valid;
  logic [3:0] remote_event_code;

  // UTMI crossings
  logic utmi_rx_wr_valid;
  logic utmi_rx_wr_ready;
  utmi_entry_t utmi_rx_wr_data;
  logic utmi_rx_rd_valid;
  logic utmi_rx_rd_ready;
  utmi_entry_t utmi_rx_rd_data;
  logic utmi_tx_wr_valid;
  logic utmi_tx_wr_ready;
  utmi_entry_t utmi_tx_wr_data;
  logic utmi_tx_rd_valid;
  logic utmi_tx_rd_ready;
  utmi_entry_t utmi_tx_rd_data;
  logic utmi_tx_second_valid;
  utmi_entry_t utmi_tx_second_data;
  logic utmi_tx_take_two;
  logic unused_utmi_rx_second_valid;
  utmi_entry_t unused_utmi_rx_second_data;

  // link crossings
  logic link_rx_wr_valid;
  logic link_rx_wr_ready;
  link_entry_t link_rx_wr_data;
  logic link_rx_rd_valid;
  logic link_rx_rd_ready;
  link_entry_t link_rx_rd_data;
  logic link_tx_wr_valid;
  logic link_tx_wr_ready;
  link_entry_t link_tx_wr_data;
  logic link_tx_rd_valid;
  logic link_tx_rd_ready;
  link_entry_t link_tx_rd_data;
  logic unused_link_rx_second_valid;
  link_entry_t unused_link_rx_second_data;
  logic unused_link_tx_second_valid;
  link_entry_t unused_link_tx_second_data;

  // host engine outputs
  logic host_utmi_rx_ready;
  logic host_utmi_tx_valid;
  utmi_entry_t host_utmi_tx_data;
  logic host_match_valid;
  logic [1:0] host_match_scope;
  logic [6:0] host_match_address;
  logic [3:0] host_match_endpoint;
  logic host_match_direction;
  logic host_token_write;
  endpoint_state_t host_token_write_state;
  logic host_update_valid;
  logic [5:0] host_update_key;
  logic host_update_write;
  endpoint_state_t host_update_write_state;
  endpoint_hot_t host_update_write_hot;
  logic host_scan_clear;
  logic host_buffer_rd_req;
  logic [5:0] host_buffer_rd_slot;
  logic [5:0] host_buffer_rd_word;
  logic host_buffer_wr_req;
  logic [5:0] host_buffer_wr_slot;
  logic [5:0] host_buffer_wr_word;
  logic [63:0] host_buffer_wr_data;
  logic host_desc_wr_valid;
  logic [5:0] host_desc_wr_slot;
  descriptor_t host_desc_wr_data;
  logic host_desc_rd_request;
  logic [5:0] host_desc_rd_slot;
  logic host_alloc_req;
  logic [1:0] host_alloc_pool;
  logic host_free_valid;
  logic [5:0] host_free_slot;
  logic host_tx_data_valid;
  logic [5:0] host_tx_data_slot;
  logic [1:0] host_tx_data_class;
  logic host_tx_msg_valid;
  logic [7:0] host_tx_msg_code;
  logic [31:0] host_tx_msg_arg;
  logic host_tx_msg_has_payload;
  logic [31:0] host_tx_msg_payload;
  logic host_rx_msg_ready;
  logic host_rx_data_ready;
  logic host_bus_event_ready;
  logic host_remote_event_valid;
  logic [3:0] host_remote_event_code;
  logic [31:0] stat_tokens;
  logic [31:0] stat_naks;
  logic [7:0] stat_token_latency_max;
  logic [10:0] host_frame_number;
  logic host_endpoint_error;

  // device engine outputs
  logic device_utmi_rx_ready;
  logic device_utmi_tx_valid;
  utmi_entry_t device_utmi_tx_data;
  logic device_update_valid;
  logic [5:0] device_update_key;
  logic device_update_write;
  endpoint_state_t device_update_write_state;
  endpoint_hot_t device_update_write_hot;
  logic device_buffer_rd_req;
  logic [5:0] device_buffer_rd_slot;
  logic [5:0] device_buffer_rd_word;
  logic device_buffer_wr_req;
  logic [5:0] device_buffer_wr_slot;
  logic [5:0] device_buffer_wr_word;
  logic [63:0] device_buffer_wr_data;
  logic device_desc_wr_valid;
  logic [5:0] device_desc_wr_slot;
  descriptor_t device_desc_wr_data;
  logic device_desc_rd_request;
  logic [5:0] device_desc_rd_slot;
  logic device_alloc_req;
  logic [1:0] device_alloc_pool;
  logic device_free_valid;
  logic [5:0] device_free_slot;
  logic device_tx_data_valid;
  logic [5:0] device_tx_data_slot;
  logic [1:0] device_tx_data_class;
  logic device_tx_msg_valid;
  logic [7:0] device_tx_msg_code;
  logic [31:0] device_tx_msg_arg;
  logic device_tx_msg_has_payload;
  logic [31:0] device_tx_msg_payload;
  logic device_rx_msg_ready;
  logic device_rx_data_ready;
  logic device_bus_event_ready;
  logic device_remote_event_valid;
  logic [3:0] device_remote_event_code;
  logic [10:0] device_frame_number;
  logic device_endpoint_error;

  // endpoint table
  logic match_hit;
  logic [5:0] match_key;
  endpoint_hot_t match_hot;
  endpoint_state_t token_state;
  logic update_ready;
  logic update_present;
  endpoint_state_t update_state;
  endpoint_hot_t update_hot;
  logic [6:0] update_address;
  logic [3:0] update_endpoint;
  logic [7:0] update_interface;
  logic scan_valid;
  logic [5:0] scan_key;
  logic [ENTRIES-1:0] ready_vector;
  logic [ENTRIES-1:0] poll_vector;
  logic [63:0] bist_read_data_state;

  // packet buffer
  logic [1:0] buffer_rd_req;
  logic [1:0][5:0] buffer_rd_slot;
  logic [1:0][5:0] buffer_rd_word;
  logic [1:0] buffer_rd_ack;
  logic [1:0][63:0] buffer_rd_data;
  logic [1:0] buffer_rd_data_valid;
  logic [1:0] buffer_wr_req;
  logic [1:0][5:0] buffer_wr_slot;
  logic [1:0][5:0] buffer_wr_word;
  logic [1:0][63:0] buffer_wr_data;
  logic [1:0] buffer_wr_ack;
  logic [1:0] desc_wr_valid;
  logic [1:0][5:0] desc_wr_slot;
  descriptor_t [1:0] desc_wr_data;
  logic link_desc_wr_ready;
  logic unused_engine_desc_wr_ready;
  logic engine_desc_rd_request;
  logic [5:0] framer_desc_rd_slot;
  logic [5:0] desc_rd_slot;
  descriptor_t desc_rd_data;
  logic [1:0] alloc_req;
  logic [1:0][1:0] alloc_pool;
  logic [1:0] alloc_ack;
  logic [1:0][5:0] alloc_slot;
  logic [1:0] free_valid;
  logic [1:0][5:0] free_slot;
  logic link_free_ready;
  logic unused_engine_free_ready;
  logic unused_free_error;
  logic [2:0][5:0] pool_free_count;
  logic [63:0] bist_read_data_bank;

  // link framer
  logic tx_data_ready;
  logic tx_data_done_valid;
  logic [5:0] tx_data_done_slot;
  logic tx_msg_ready;
  logic rx_data_valid;
  logic [5:0] rx_data_slot;
  logic [5:0] rx_data_key;
  logic [3:0] rx_data_pid;
  logic [9:0] rx_data_length;
  logic rx_msg_valid;
  logic [7:0] rx_msg_code;
  logic [31:0] rx_msg_arg;
  logic [31:0] unused_rx_msg_payload;
  logic link_up;
  logic link_restart;
  logic [15:0] replay_count;
  logic [15:0] crc_error_count;
  logic [31:0] bist_read_data_replay;

  // registers
  logic reg_valid;
  logic reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic reg_ready;
  logic [31:0] reg_read_data;
  logic reg_tx_valid;
  logic reg_tx_ready;
  logic [7:0] reg_tx_code;
  logic [31:0] reg_tx_arg;
  logic reg_tx_has_payload;
  logic [31:0] reg_tx_payload;
  logic reg_rx_valid;
  logic reg_rx_ready;
  logic [7:0] reg_rx_code;
  logic [31:0] reg_rx_arg;
  logic [31:0] reg_rx_payload;
  logic usb_attach;
  logic utmi_reset_request;
  logic link_reset_request;
  logic [15:0] chirp_time;
  logic [19:0] suspend_time;

  // memory test
  logic bist_start;
  logic [3:0] bist_select;
  logic bist_offline;
  logic bist_start_ready;
  logic unused_bist_refused;
  logic bist_busy;
  logic bist_done;
  logic bist_fail;
  logic [8:0] bist_fail_address;
  logic [9:0] bist_active;
  logic bist_request;
  logic bist_write;
  logic [8:0] bist_address;
  logic [63:0] bist_write_data;

  // clocks, resets, strap and USB line control
  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .utmi_clk(utmi_clk),
    .link_rx_clk(link_rx_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .role_strap(role_strap),
    .link_lock(link_lock),
    .core_rst_n(core_rst_n),
    .utmi_rst_n(utmi_rst_n),
    .utmi_crossing_rst_n(utmi_crossing_rst_n),
    .link_rst_n(link_rst_n),
    .link_active(link_active),
    .role(role),
    .utmi_reset_request(utmi_reset_request),
    .link_reset_request(link_reset_request),
    .host_engine_request(host_engine_request),
    .device_engine_request(device_engine_request),
    .endpoint_table_request(endpoint_table_request),
    .packet_buffer_request(packet_buffer_request | engine_request),
    .link_framer_request(link_framer_request),
    .spi_registers_request(spi_registers_request),
    .memory_bist_request(memory_bist_request),
    .utmi_port_request(utmi_port_request),
    .link_phy_request(link_phy_request),
    .host_engine_clk(host_engine_clk),
    .device_engine_clk(device_engine_clk),
    .endpoint_table_clk(endpoint_table_clk),
    .packet_buffer_clk(packet_buffer_clk),
    .link_framer_clk(link_framer_clk),
    .spi_registers_clk(spi_registers_clk),
    .memory_bist_clk(memory_bist_clk),
    .utmi_port_clk(utmi_port_clk),
    .link_phy_clk(link_phy_clk),
    .utmi_tx_write_clk(utmi_tx_write_clk),
    .host_engine_clock_on(host_engine_clock_on),
    .device_engine_clock_on(device_engine_clock_on),
    .endpoint_table_clock_on(endpoint_table_clock_on),
    .packet_buffer_clock_on(packet_buffer_clock_on),
    .link_framer_clock_on(link_framer_clock_on),
    .spi_registers_clock_on(spi_registers_clock_on),
    .memory_bist_clock_on(memory_bist_clock_on),
    .utmi_port_clock_on(utmi_port_clock_on),
    .link_phy_clock_on(link_phy_clock_on),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_sclk_sync(spi_sclk_sync),
    .spi_cs_n_sync(spi_cs_n_sync),
    .spi_mosi_sync(spi_mosi_sync),
    .utmi_rx_busy(utmi_rx_busy),
    .utmi_linestate(utmi_linestate),
    .utmi_hostdisconnect(utmi_hostdisconnect),
    .port_high_speed(port_high_speed),
    .port_line_busy(port_line_busy),
    .utmi_rx_busy_sync(utmi_rx_busy_sync),
    .chirp_time(chirp_time),
    .suspend_time(suspend_time),
    .usb_attach(usb_attach),
    .link_restart(link_restart),
    .remote_event_valid(remote_event_valid),
    .remote_event_code(remote_event_code),
    .bus_event_valid(bus_event_valid),
    .bus_event_code(bus_event_code),
    .bus_event_ready(bus_event_ready),
    .port_attach(port_attach),
    .port_fs_revert(port_fs_revert),
    .port_chirp_toggle(port_chirp_toggle),
    .port_resume_toggle(port_resume_toggle),
    .utmi_suspendm(utmi_suspendm),
    .utmi_reset(utmi_reset),
    .usb_bus_reset_event(usb_bus_reset_event),
    .usb_suspend_event(usb_suspend_event),
    .usb_resume_event(usb_resume_event),
    .usb_connected(usb_connected),
    .usb_suspended(usb_suspended),
    .usb_bus_active(usb_bus_active),
    .usb_bus_ready(usb_bus_ready),
    .usb_high_speed(usb_high_speed)
  );

  // UTMI port
  utmi_port u_utmi_port (
    .clk(utmi_clk),
    .gated_clk(utmi_port_clk),
    .rst_n(utmi_rst_n),
    .scan_en(scan_en),
    .clock_on(utmi_port_clock_on),
    .clock_request(utmi_port_request),
    .role(role),
    .chirp_time(chirp_time),
    .usb_attach(port_attach),
    .fs_revert(port_fs_revert),
    .chirp_toggle(port_chirp_toggle),
    .resume_toggle(port_resume_toggle),
    .utmi_data_in(utmi_data_in),
    .utmi_data_out(utmi_data_out),
    .utmi_validh_in(utmi_validh_in),
    .utmi_validh_out(utmi_validh_out),
    .utmi_bus_drive(utmi_bus_drive),
    .utmi_txvalid(utmi_txvalid),
    .utmi_txready(utmi_txready),
    .utmi_rxvalid(utmi_rxvalid),
    .utmi_rxactive(utmi_rxactive),
    .utmi_rxerror(utmi_rxerror),
    .utmi_linestate(utmi_linestate),
    .utmi_opmode(utmi_opmode),
    .utmi_xcvrselect(utmi_xcvrselect),
    .utmi_termselect(utmi_termselect),
    .utmi_dppulldown(utmi_dppulldown),
    .utmi_dmpulldown(utmi_dmpulldown),
    .rx_valid(utmi_rx_wr_valid),
    .rx_ready(utmi_rx_wr_ready),
    .rx_entry(utmi_rx_wr_data),
    .tx_valid(utmi_tx_rd_valid),
    .tx_ready(utmi_tx_rd_ready),
    .tx_entry(utmi_tx_rd_data),
    .tx_second_valid(utmi_tx_second_valid),
    .tx_second_entry(utmi_tx_second_data),
    .tx_take_two(utmi_tx_take_two),
    .utmi_rx_busy(utmi_rx_busy),
    .high_speed(port_high_speed),
    .line_busy(port_line_busy),
    .token_error_toggle(token_error_toggle),
    .crc_error_toggle(crc_error_toggle)
  );

  // UTMI receive crossing
  async_fifo #(
    .WIDTH(UTMI_ENTRY_BITS),
    .DEPTH(UTMI_CROSSING_DEPTH),
    .FALLING_FIRST_STAGE(1'b0)
  ) u_utmi_rx_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(utmi_clk),
    .wr_reset_clk(utmi_clk),
    .wr_rst_n(utmi_crossing_rst_n),
    .wr_valid(utmi_rx_wr_valid),
    .wr_ready(utmi_rx_wr_ready),
    .wr_data(utmi_rx_wr_data),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(utmi_rx_rd_valid),
    .rd_ready(utmi_rx_rd_ready),
    .rd_data(utmi_rx_rd_data),
    .rd_second_valid(unused_utmi_rx_second_valid),
    .rd_second_data(unused_utmi_rx_second_data),
    .rd_take_two(1'b0)
  );

  // UTMI transmit crossing, with a falling-edge first stage for the turnaround
  // The write side runs on the active engine's gated clock, so its copy of the read pointer advances
  // only while that engine's gate is open. The engine therefore keeps its clock request high for as
  // long as it holds a word to write.
  async_fifo #(
    .WIDTH(UTMI_ENTRY_BITS),
    .DEPTH(UTMI_CROSSING_DEPTH),
    .FALLING_FIRST_STAGE(1'b1)
  ) u_utmi_tx_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(utmi_tx_write_clk),
    .wr_reset_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_valid(utmi_tx_wr_valid),
    .wr_ready(utmi_tx_wr_ready),
    .wr_data(utmi_tx_wr_data),
    .rd_clk(utmi_clk),
    .rd_rst_n(utmi_crossing_rst_n),
    .rd_valid(utmi_tx_rd_valid),
    .rd_ready(utmi_tx_rd_ready),
    .rd_data(utmi_tx_rd_data),
    .rd_second_valid(utmi_tx_second_valid),
    .rd_second_data(utmi_tx_second_data),
    .rd_take_two(utmi_tx_take_two)
  );

  // link DDR capture and launch
  link_phy u_link_phy (
    .clk(link_phy_clk),
    .rst_n(link_rst_n),
    .scan_en(scan_en),
    .clock_request(link_phy_request),
    .clock_on(link_phy_clock_on),
    .link_rx_data(link_rx_data),
    .link_rx_ctl(link_rx_ctl),
    .link_tx_clk(link_tx_clk),
    .link_tx_data(link_tx_data),
    .link_tx_ctl(link_tx_ctl),
    .rx_fifo_valid(link_rx_wr_valid),
    .rx_fifo_ready(link_rx_wr_ready),
    .rx_fifo_data(link_rx_wr_data),
    .tx_fifo_valid(link_tx_rd_valid),
    .tx_fifo_ready(link_tx_rd_ready),
    .tx_fifo_data(link_tx_rd_data)
  );

  // link receive crossing
  async_fifo #(
    .WIDTH(LINK_ENTRY_BITS),
    .DEPTH(LINK_CROSSING_DEPTH),
    .FALLING_FIRST_STAGE(1'b0)
  ) u_link_rx_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(link_rx_clk),
    .wr_reset_clk(link_rx_clk),
    .wr_rst_n(link_rst_n),
    .wr_valid(link_rx_wr_valid),
    .wr_ready(link_rx_wr_ready),
    .wr_data(link_rx_wr_data),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(link_rx_rd_valid),
    .rd_ready(link_rx_rd_ready),
    .rd_data(link_rx_rd_data),
    .rd_second_valid(unused_link_rx_second_valid),
    .rd_second_data(unused_link_rx_second_data),
    .rd_take_two(1'b0)
  );

  // link transmit crossing, written on the framer's gated clock
  async_fifo #(
    .WIDTH(LINK_ENTRY_BITS),
    .DEPTH(LINK_CROSSING_DEPTH),
    .FALLING_FIRST_STAGE(1'b0)
  ) u_link_tx_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_clk(link_framer_clk),
    .wr_reset_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_valid(link_tx_wr_valid),
    .wr_ready(link_tx_wr_ready),
    .wr_data(link_tx_wr_data),
    .rd_clk(link_rx_clk),
    .rd_rst_n(link_rst_n),
    .rd_valid(link_tx_rd_valid),
    .rd_ready(link_tx_rd_ready),
    .rd_data(link_tx_rd_data),
    .rd_second_valid(unused_link_tx_second_valid),
    .rd_second_data(unused_link_tx_second_data),
    .rd_take_two(1'b0)
  );

  // select the active engine's side of every shared port
  assign engine_clock_on = role ? device_engine_clock_on : host_engine_clock_on;
  assign engine_request = role ? device_engine_request : host_engine_request;
  assign engine_rx_data_ready = role ? device_rx_data_ready : host_rx_data_ready;
  assign engine_rx_msg_ready = role ? device_rx_msg_ready : host_rx_msg_ready;

  assign utmi_rx_rd_ready = role ? device_utmi_rx_ready : host_utmi_rx_ready;
  assign utmi_tx_wr_valid = role ? device_utmi_tx_valid : host_utmi_tx_valid;
  assign utmi_tx_wr_data = role ? device_utmi_tx_data : host_utmi_tx_data;

  assign bus_event_ready = role ? device_bus_event_ready : host_bus_event_ready;
  assign remote_event_valid = role ? device_remote_event_valid & device_engine_clock_on : host_remote_event_valid & host_engine_clock_on;
  assign remote_event_code = role ? device_remote_event_code : host_remote_event_code;

  assign buffer_rd_req[0] = role ? device_buffer_rd_req : host_buffer_rd_req;
  assign buffer_rd_slot[0] = role ? device_buffer_rd_slot : host_buffer_rd_slot;
  assign buffer_rd_word[0] = role ? device_buffer_rd_word : host_buffer_rd_word;
  assign buffer_wr_req[0] = role ? device_buffer_wr_req : host_buffer_wr_req;
  assign buffer_wr_slot[0] = role ? device_buffer_wr_slot : host_buffer_wr_slot;
  assign buffer_wr_word[0] = role ? device_buffer_wr_word : host_buffer_wr_word;
  assign buffer_wr_data[0] = role ? device_buffer_wr_data : host_buffer_wr_data;
  assign desc_wr_valid[0] = role ? device_desc_wr_valid : host_desc_wr_valid;
  assign desc_wr_slot[0] = role ? device_desc_wr_slot : host_desc_wr_slot;
  assign desc_wr_data[0] = role ? device_desc_wr_data : host_desc_wr_data;

  // one descriptor read port: the active engine when it asks, else the framer
  assign engine_desc_rd_request = role ? device_desc_rd_request : host_desc_rd_request;
  assign desc_rd_slot = engine_desc_rd_request ? (role ? device_desc_rd_slot : host_desc_rd_slot) : framer_desc_rd_slot;

  assign alloc_req[0] = role ? device_alloc_req : host_alloc_req;
  assign alloc_pool[0] = role ? device_alloc_pool : host_alloc_pool;
  assign free_valid[0] = role ? device_free_valid : host_free_valid;
  assign free_slot[0] = role ? device_free_slot : host_free_slot;

  // host engine, head role
  host_engine #(
    .ENDPOINT_ENTRIES(ENTRIES)
  ) u_host_engine (
    .clk(host_engine_clk),
    .rst_n(core_rst_n),
    .role(role),
    .clock_on(host_engine_clock_on),
    .clock_request(host_engine_request),
    .utmi_rx_busy_sync(utmi_rx_busy_sync),
    .utmi_rx_valid(utmi_rx_rd_valid & ~role),
    .utmi_rx_ready(host_utmi_rx_ready),
    .utmi_rx_data(utmi_rx_rd_data),
    .utmi_tx_valid(host_utmi_tx_valid),
    .utmi_tx_ready(utmi_tx_wr_ready & ~role),
    .utmi_tx_data(host_utmi_tx_data),
    .match_valid(host_match_valid),
    .match_scope(host_match_scope),
    .match_address(host_match_address),
    .match_endpoint(host_match_endpoint),
    .match_direction(host_match_direction),
    .match_hit(match_hit),
    .match_key(match_key),
    .match_hot(match_hot),
    .token_state(token_state),
    .token_write(host_token_write),
    .token_write_state(host_token_write_state),
    .update_valid(host_update_valid),
    .update_key(host_update_key),
    .update_ready(update_ready & ~role),
    .update_present(update_present),
    .update_state(update_state),
    .update_hot(update_hot),
    .update_address(update_address),
    .update_interface(update_interface),
    .update_write(host_update_write),
    .update_write_state(host_update_write_state),
    .update_write_hot(host_update_write_hot),
    .scan_valid(scan_valid),
    .scan_key(scan_key),
    .scan_clear(host_scan_clear),
    .buffer_rd_req(host_buffer_rd_req),
    .buffer_rd_slot(host_buffer_rd_slot),
    .buffer_rd_word(host_buffer_rd_word),
    .buffer_rd_ack(buffer_rd_ack[0] & ~role),
    .buffer_rd_data(buffer_rd_data[0]),
    .buffer_rd_data_valid(buffer_rd_data_valid[0] & ~role),
    .buffer_wr_req(host_buffer_wr_req),
    .buffer_wr_slot(host_buffer_wr_slot),
    .buffer_wr_word(host_buffer_wr_word),
    .buffer_wr_data(host_buffer_wr_data),
    .buffer_wr_ack(buffer_wr_ack[0] & ~role),
    .desc_wr_valid(host_desc_wr_valid),
    .desc_wr_slot(host_desc_wr_slot),
    .desc_wr_data(host_desc_wr_data),
    .desc_rd_request(host_desc_rd_request),
    .desc_rd_slot(host_desc_rd_slot),
    .desc_rd_data(desc_rd_data),
    .alloc_req(host_alloc_req),
    .alloc_pool(host_alloc_pool),
    .alloc_ack(alloc_ack[0] & ~role),
    .alloc_slot(alloc_slot[0]),
    .free_valid(host_free_valid),
    .free_slot(host_free_slot),
    .pool_free_count(pool_free_count),
    .tx_data_valid(host_tx_data_valid),
    .tx_data_ready(tx_data_ready & ~role),
    .tx_data_slot(host_tx_data_slot),
    .tx_data_class(host_tx_data_class),
    .tx_data_done_valid(tx_data_done_valid & ~role),
    .tx_data_done_slot(tx_data_done_slot),
    .tx_msg_valid(host_tx_msg_valid),
    .tx_msg_ready(tx_msg_ready & ~role),
    .tx_msg_code(host_tx_msg_code),
    .tx_msg_arg(host_tx_msg_arg),
    .tx_msg_has_payload(host_tx_msg_has_payload),
    .tx_msg_payload(host_tx_msg_payload),
    .rx_msg_valid(rx_msg_valid & ~role),
    .rx_msg_ready(host_rx_msg_ready),
    .rx_msg_code(rx_msg_code),
    .rx_msg_arg(rx_msg_arg),
    .rx_data_valid(rx_data_valid & ~role),
    .rx_data_ready(host_rx_data_ready),
    .rx_data_slot(rx_data_slot),
    .rx_data_key(rx_data_key),
    .rx_data_pid(rx_data_pid),
    .rx_data_length(rx_data_length),
    .link_up(link_up),
    .link_restart(link_restart),
    .link_rx_busy(link_rx_rd_valid),
    .bus_event_valid(bus_event_valid & ~role),
    .bus_event_code(bus_event_code),
    .bus_event_ready(host_bus_event_ready),
    .remote_event_valid(host_remote_event_valid),
    .remote_event_code(host_remote_event_code),
    .stat_tokens(stat_tokens),
    .stat_naks(stat_naks),
    .stat_token_latency_max(stat_token_latency_max),
    .frame_number(host_frame_number),
    .endpoint_error(host_endpoint_error)
  );

  // device engine, far role
  device_engine #(
    .ENDPOINT_ENTRIES(ENTRIES)
  ) u_device_engine (
    .clk(device_engine_clk),
    .rst_n(core_rst_n),
    .role(role),
    .clock_on(device_engine_clock_on),
    .clock_request(device_engine_request),
    .utmi_rx_valid(utmi_rx_rd_valid & role),
    .utmi_rx_ready(device_utmi_rx_ready),
    .utmi_rx_data(utmi_rx_rd_data),
    .utmi_tx_valid(device_utmi_tx_valid),
    .utmi_tx_ready(utmi_tx_wr_ready & role),
    .utmi_tx_data(device_utmi_tx_data),
    .update_valid(device_update_valid),
    .update_key(device_update_key),
    .update_ready(update_ready & role),
    .update_present(update_present),
    .update_state(update_state),
    .update_hot(update_hot),
    .update_address(update_address),
    .update_endpoint(update_endpoint),
    .update_write(device_update_write),
    .update_write_state(device_update_write_state),
    .update_write_hot(device_update_write_hot),
    .ready_vector(ready_vector),
    .poll_vector(poll_vector),
    .buffer_rd_req(device_buffer_rd_req),
    .buffer_rd_slot(device_buffer_rd_slot),
    .buffer_rd_word(device_buffer_rd_word),
    .buffer_rd_ack(buffer_rd_ack[0] & role),
    .buffer_rd_data(buffer_rd_data[0]),
    .buffer_rd_data_valid(buffer_rd_data_valid[0] & role),
    .buffer_wr_req(device_buffer_wr_req),
    .buffer_wr_slot(device_buffer_wr_slot),
    .buffer_wr_word(device_buffer_wr_word),
    .buffer_wr_data(device_buffer_wr_data),
    .buffer_wr_ack(buffer_wr_ack[0] & role),
    .desc_wr_valid(device_desc_wr_valid),
    .desc_wr_slot(device_desc_wr_slot),
    .desc_wr_data(device_desc_wr_data),
    .desc_rd_request(device_desc_rd_request),
    .desc_rd_slot(device_desc_rd_slot),
    .desc_rd_data(desc_rd_data),
    .alloc_req(device_alloc_req),
    .alloc_pool(device_alloc_pool),
    .alloc_ack(alloc_ack[0] & role),
    .alloc_slot(alloc_slot[0]),
    .free_valid(device_free_valid),
    .free_slot(device_free_slot),
    .pool_free_count(pool_free_count),
    .tx_data_valid(device_tx_data_valid),
    .tx_data_ready(tx_data_ready & role),
    .tx_data_slot(device_tx_data_slot),
    .tx_data_class(device_tx_data_class),
    .tx_data_done_valid(tx_data_done_valid & role),
    .tx_data_done_slot(tx_data_done_slot),
    .tx_msg_valid(device_tx_msg_valid),
    .tx_msg_ready(tx_msg_ready & role),
    .tx_msg_code(device_tx_msg_code),
    .tx_msg_arg(device_tx_msg_arg),
    .tx_msg_has_payload(device_tx_msg_has_payload),
    .tx_msg_payload(device_tx_msg_payload),
    .rx_msg_valid(rx_msg_valid & role),
    .rx_msg_ready(device_rx_msg_ready),
    .rx_msg_code(rx_msg_code),
    .rx_msg_arg(rx_msg_arg),
    .rx_data_valid(rx_data_valid & role),
    .rx_data_ready(device_rx_data_ready),
    .rx_data_slot(rx_data_slot),
    .rx_data_key(rx_data_key),
    .link_up(link_up),
    .link_restart(link_restart),
    .bus_active(usb_bus_active),
    .bus_ready(usb_bus_ready),
    .device_wake(usb_resume_event),
    .bus_event_valid(bus_event_valid & role),
    .bus_event_code(bus_event_code),
    .bus_event_ready(device_bus_event_ready),
    .remote_event_valid(device_remote_event_valid),
    .remote_event_code(device_remote_event_code),
    .frame_number(device_frame_number),
    .endpoint_error(device_endpoint_error)
  );

  // endpoint table
  endpoint_table #(
    .ENDPOINT_ENTRIES(ENTRIES)
  ) u_endpoint_table (
    .clk(endpoint_table_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clock_on(endpoint_table_clock_on),
    .clock_request(endpoint_table_request),
    .engine_request(engine_request),
    .match_valid(host_match_valid & ~role),
    .match_scope(host_match_scope),
    .match_address(host_match_address),
    .match_endpoint(host_match_endpoint),
    .match_direction(host_match_direction),
    .match_hit(match_hit),
    .match_key(match_key),
    .match_hot(match_hot),
    .token_state(token_state),
    .token_write(host_token_write & ~role),
    .token_write_state(host_token_write_state),
    .update_valid(role ? device_update_valid : host_update_valid),
    .update_key(role ? device_update_key : host_update_key),
    .update_ready(update_ready),
    .update_present(update_present),
    .update_state(update_state),
    .update_hot(update_hot),
    .update_address(update_address),
    .update_endpoint(update_endpoint),
    .update_interface(update_interface),
    .update_write(role ? device_update_write : host_update_write),
    .update_write_state(role ? device_update_write_state : host_update_write_state),
    .update_write_hot(role ? device_update_write_hot : host_update_write_hot),
    .scan_valid(scan_valid),
    .scan_key(scan_key),
    .scan_clear(host_scan_clear & ~role),
    .ready_vector(ready_vector),
    .poll_vector(poll_vector),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready),
    .reg_read_data(reg_read_data),
    .bist_active(bist_active[8]),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address[5:0]),
    .bist_write_data(bist_write_data),
    .bist_read_data(bist_read_data_state)
  );

  // packet buffer
  packet_buffer u_packet_buffer (
    .clk(packet_buffer_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clock_on(packet_buffer_clock_on),
    .clock_request(packet_buffer_request),
    .rd_req(buffer_rd_req),
    .rd_slot(buffer_rd_slot),
    .rd_word(buffer_rd_word),
    .rd_ack(buffer_rd_ack),
    .rd_data(buffer_rd_data),
    .rd_data_valid(buffer_rd_data_valid),
    .wr_req(buffer_wr_req),
    .wr_slot(buffer_wr_slot),
    .wr_word(buffer_wr_word),
    .wr_data(buffer_wr_data),
    .wr_ack(buffer_wr_ack),
    .desc_wr_valid(desc_wr_valid),
    .desc_wr_slot(desc_wr_slot),
    .desc_wr_data(desc_wr_data),
    .desc_wr_ready({link_desc_wr_ready, unused_engine_desc_wr_ready}),
    .desc_rd_slot(desc_rd_slot),
    .desc_rd_data(desc_rd_data),
    .alloc_req(alloc_req),
    .alloc_pool(alloc_pool),
    .alloc_ack(alloc_ack),
    .alloc_slot(alloc_slot),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .free_ready({link_free_ready, unused_engine_free_ready}),
    .free_error(unused_free_error),
    .pool_free_count(pool_free_count),
    .bist_active(bist_active[7:0]),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_data(bist_read_data_bank)
  );

  // link framer
  link_framer u_link_framer (
    .clk(link_framer_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clock_request(link_framer_request),
    .clock_on(link_framer_clock_on),
    .role(role),
    .link_active(link_active),
    .bist_running(bist_busy),
    .rx_fifo_valid(link_rx_rd_valid),
    .rx_fifo_ready(link_rx_rd_ready),
    .rx_fifo_data(link_rx_rd_data),
    .tx_fifo_valid(link_tx_wr_valid),
    .tx_fifo_ready(link_tx_wr_ready),
    .tx_fifo_data(link_tx_wr_data),
    .tx_data_valid(role ? device_tx_data_valid : host_tx_data_valid),
    .tx_data_ready(tx_data_ready),
    .tx_data_slot(role ? device_tx_data_slot : host_tx_data_slot),
    .tx_data_class(role ? device_tx_data_class : host_tx_data_class),
    .tx_data_done_valid(tx_data_done_valid),
    .tx_data_done_ready(engine_clock_on),
    .tx_data_done_slot(tx_data_done_slot),
    .tx_msg_valid(role ? device_tx_msg_valid : host_tx_msg_valid),
    .tx_msg_ready(tx_msg_ready),
    .tx_msg_code(role ? device_tx_msg_code : host_tx_msg_code),
    .tx_msg_arg(role ? device_tx_msg_arg : host_tx_msg_arg),
    .tx_msg_has_payload(role ? device_tx_msg_has_payload : host_tx_msg_has_payload),
    .tx_msg_payload(role ? device_tx_msg_payload : host_tx_msg_payload),
    .reg_tx_valid(reg_tx_valid),
    .reg_tx_ready(reg_tx_ready),
    .reg_tx_code(reg_tx_code),
    .reg_tx_arg(reg_tx_arg),
    .reg_tx_has_payload(reg_tx_has_payload),
    .reg_tx_payload(reg_tx_payload),
    .rx_data_valid(rx_data_valid),
    .rx_data_ready(engine_rx_data_ready),
    .rx_data_slot(rx_data_slot),
    .rx_data_key(rx_data_key),
    .rx_data_pid(rx_data_pid),
    .rx_data_length(rx_data_length),
    .rx_msg_valid(rx_msg_valid),
    .rx_msg_ready(engine_rx_msg_ready),
    .rx_msg_code(rx_msg_code),
    .rx_msg_arg(rx_msg_arg),
    .rx_msg_payload(unused_rx_msg_payload),
    .reg_rx_valid(reg_rx_valid),
    .reg_rx_ready(reg_rx_ready),
    .reg_rx_code(reg_rx_code),
    .reg_rx_arg(reg_rx_arg),
    .reg_rx_payload(reg_rx_payload),
    .buffer_rd_req(buffer_rd_req[1]),
    .buffer_rd_slot(buffer_rd_slot[1]),
    .buffer_rd_word(buffer_rd_word[1]),
    .buffer_rd_ack(buffer_rd_ack[1]),
    .buffer_rd_data(buffer_rd_data[1]),
    .buffer_rd_data_valid(buffer_rd_data_valid[1]),
    .buffer_desc_rd_slot(framer_desc_rd_slot),
    .buffer_desc_rd_data(desc_rd_data),
    .buffer_desc_rd_valid(~engine_desc_rd_request),
    .buffer_wr_req(buffer_wr_req[1]),
    .buffer_wr_slot(buffer_wr_slot[1]),
    .buffer_wr_word(buffer_wr_word[1]),
    .buffer_wr_data(buffer_wr_data[1]),
    .buffer_wr_ack(buffer_wr_ack[1]),
    .buffer_desc_wr_valid(desc_wr_valid[1]),
    .buffer_desc_wr_slot(desc_wr_slot[1]),
    .buffer_desc_wr_data(desc_wr_data[1]),
    .buffer_desc_wr_ready(link_desc_wr_ready),
    .buffer_alloc_req(alloc_req[1]),
    .buffer_alloc_pool(alloc_pool[1]),
    .buffer_alloc_ack(alloc_ack[1]),
    .buffer_alloc_slot(alloc_slot[1]),
    .buffer_free_valid(free_valid[1]),
    .buffer_free_slot(free_slot[1]),
    .buffer_free_ready(link_free_ready),
    .link_up(link_up),
    .link_restart(link_restart),
    .replay_count(replay_count),
    .crc_error_count(crc_error_count),
    .bist_active(bist_active[9]),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data[31:0]),
    .bist_read_data(bist_read_data_replay)
  );

  // SPI and registers
  spi_registers u_spi_registers (
    .clk(core_clk),
    .gated_clk(spi_registers_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clock_on(spi_registers_clock_on),
    .clock_request(spi_registers_request),
    .role(role),
    .spi_sclk_sync(spi_sclk_sync),
    .spi_cs_n_sync(spi_cs_n_sync),
    .spi_mosi_sync(spi_mosi_sync),
    .spi_miso(spi_miso),
    .irq_n(irq_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready),
    .reg_read_data(reg_read_data),
    .reg_tx_valid(reg_tx_valid),
    .reg_tx_ready(reg_tx_ready),
    .reg_tx_code(reg_tx_code),
    .reg_tx_arg(reg_tx_arg),
    .reg_tx_has_payload(reg_tx_has_payload),
    .reg_tx_payload(reg_tx_payload),
    .reg_rx_valid(reg_rx_valid),
    .reg_rx_ready(reg_rx_ready),
    .reg_rx_code(reg_rx_code),
    .reg_rx_arg(reg_rx_arg),
    .reg_rx_payload(reg_rx_payload),
    .usb_attach(usb_attach),
    .utmi_reset_request(utmi_reset_request),
    .link_reset_request(link_reset_request),
    .bist_start(bist_start),
    .bist_select(bist_select),
    .bist_offline(bist_offline),
    .bist_start_ready(bist_start_ready),
    .chirp_time(chirp_time),
    .suspend_time(suspend_time),
    .link_up(link_up),
    .link_active(link_active),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_address(bist_fail_address),
    .usb_connected(usb_connected),
    .usb_suspended(usb_suspended),
    .usb_high_speed(usb_high_speed),
    .frame_number(role ? device_frame_number : host_frame_number),
    .link_restart(link_restart),
    .usb_bus_reset_event(usb_bus_reset_event),
    .usb_suspend_event(usb_suspend_event),
    .usb_resume_event(usb_resume_event),
    .endpoint_error(role ? device_endpoint_error : host_endpoint_error),
    .stat_tokens(stat_tokens),
    .stat_naks(stat_naks),
    .stat_link_replays(replay_count),
    .stat_link_crc_errors(crc_error_count),
    .stat_token_latency_max(stat_token_latency_max),
    .token_error_toggle(token_error_toggle),
    .crc_error_toggle(crc_error_toggle)
  );

  // memory test
  memory_bist u_memory_bist (
    .clk(memory_bist_clk),
    .rst_n(core_rst_n),
    .clock_on(memory_bist_clock_on),
    .clock_request(memory_bist_request),
    .start(bist_start),
    .select(bist_select),
    .offline(bist_offline),
    .start_ready(bist_start_ready),
    .refused(unused_bist_refused),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .fail_address(bist_fail_address),
    .bist_active(bist_active),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_data_bank(bist_read_data_bank),
    .bist_read_data_state(bist_read_data_state),
    .bist_read_data_replay(bist_read_data_replay)
  );

endmodule
