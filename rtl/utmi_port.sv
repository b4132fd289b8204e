// UTMI+ port

module utmi_port
  import tortona_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clock_on,
  output logic clock_request,

  // settings and line requests from the core
  input  logic role,
  input  logic [15:0] chirp_time,
  input  logic usb_attach,
  input  logic fs_revert,
  input  logic chirp_toggle,
  input  logic resume_toggle,

  // PHY bus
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
  output logic utmi_dppulldown,
  output logic utmi_dmpulldown,

  // receive crossing, write side
  output logic rx_valid,
  input  logic rx_ready,
  output utmi_entry_t rx_entry,

  // transmit crossing, read side
  input  logic tx_valid,
  output logic tx_ready,
  input  utmi_entry_t tx_entry,
  input  logic tx_second_valid,
  input  utmi_entry_t tx_second_entry,
  output logic tx_take_two,

  // status
  output logic utmi_rx_busy,
  output logic high_speed,
  output logic line_busy,
  output logic token_error_toggle,
  output logic crc_error_toggle
);

  logic [15:0] data_in;
  logic validh_in;
  logic rxvalid_in;
  logic rxactive_in;
  logic rxerror_in;
  logic [1:0] line_state;
  logic receive_load;
  logic receive_clk;

  logic role_sync;
  logic attach_sync;
  logic fs_revert_sync;
  logic chirp_toggle_sync;
  logic resume_toggle_sync;
  logic attach_seen;
  logic fs_revert_seen;
  logic chirp_toggle_seen;
  logic resume_toggle_seen;
  logic chirp_start;
  logic resume_start;
  logic control_change;

  logic rx_busy;
  logic tx_busy;
  logic data_good_end;
  logic token_seen;
  logic answer_missed;
  logic answer_expired;
  logic [1:0] line_opmode;
  logic [1:0] line_xcvrselect;
  logic line_termselect;
  logic line_pulldowns;
  logic chirp_mode;
  logic chirp_drive;
  logic [7:0] chirp_data;
  logic detached;
  logic rx_listen;
  logic activity;
  logic [3:0] linger;

  // register the PHY inputs on the free-running clock, so no word is lost while the gate opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxvalid_in <= 1'b0;
      rxactive_in <= 1'b0;
    end else begin
      rxvalid_in <= utmi_rxvalid;
      rxactive_in <= utmi_rxactive;
    end
  end

  // Clock the received word only while the PHY receives, and in the cycle after, when the receive path
  // still reads the error bit of the packet's end. Outside a packet these registers are read by no one.
  // Synthesis leaves this enable as a multiplexer, so the gate is instantiated.
  assign receive_load = utmi_rxactive | rxactive_in;

  clock_gate u_receive_gate (
    .clk(clk),
    .enable(receive_load),
    .scan_en(scan_en),
    .gated_clk(receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= 16'h0000;
      validh_in <= 1'b0;
      rxerror_in <= 1'b0;
    end else begin
      data_in <= utmi_data_in;
      validh_in <= utmi_validh_in;
      rxerror_in <= utmi_rxerror;
    end
  end

  synchronizer #(
    .WIDTH(2)
  ) u_line_state_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(utmi_linestate),
    .sync_out(line_state)
  );

  // bring the core's settings and requests over
  synchronizer #(
    .WIDTH(5)
  ) u_control_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in({role, usb_attach, fs_revert, chirp_toggle, resume_toggle}),
    .sync_out({role_sync, attach_sync, fs_revert_sync, chirp_toggle_sync, resume_toggle_sync})
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      attach_seen <= 1'b0;
      fs_revert_seen <= 1'b0;
      chirp_toggle_seen <= 1'b0;
      resume_toggle_seen <= 1'b0;
    end else begin
      attach_seen <= attach_sync;
      fs_revert_seen <= fs_revert_sync;
      chirp_toggle_seen <= chirp_toggle_sync;
      resume_toggle_seen <= resume_toggle_sync;
    end
  end

  assign chirp_start = chirp_toggle_sync != chirp_toggle_seen;
  assign resume_start = resume_toggle_sync != resume_toggle_seen;
  assign control_change = chirp_start | resume_start | attach_sync != attach_seen | fs_revert_sync != fs_revert_seen;

  // receive, deaf while the head is detached
  assign rx_listen = rxactive_in & ~detached;

  utmi_receive u_receive (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clock_on(clock_on),
    .rx_active(rx_listen),
    .rx_valid(rxvalid_in),
    .rx_valid_high(validh_in),
    .rx_error(rxerror_in),
    .rx_data(data_in),
    .answer_missed(answer_missed),
    .answer_expired(answer_expired),
    .entry_valid(rx_valid),
    .entry_ready(rx_ready),
    .entry(rx_entry),
    .data_good_end(data_good_end),
    .token_seen(token_seen),
    .token_error_toggle(token_error_toggle),
    .crc_error_toggle(crc_error_toggle),
    .busy(rx_busy)
  );

  // Cut and drop packets from the first clock of chirp mode, also where the line control drives no chirp
  // (the SE0 of a far host reset), since opmode 10 would send a packet's words as chirps.
  assign chirp_mode = line_opmode == 2'b10;

  // transmit
  utmi_transmit u_transmit (
    .clk(gated_clk),
    .rst_n(rst_n),
    .clock_on(clock_on),
    .entry_valid(tx_valid),
    .entry_ready(tx_ready),
    .entry(tx_entry),
    .second_valid(tx_second_valid),
    .second_entry(tx_second_entry),
    .take_two(tx_take_two),
    .rx_active(rxactive_in),
    .data_good_end(data_good_end),
    .token_seen(token_seen),
    .chirp_mode(chirp_mode),
    .chirp_drive(chirp_drive),
    .chirp_data(chirp_data),
    .detached(detached),
    .late_arm(~role_sync),
    .answer_missed(answer_missed),
    .answer_expired(answer_expired),
    .tx_ready(utmi_txready),
    .tx_valid(utmi_txvalid),
    .tx_data(utmi_data_out),
    .tx_valid_high(utmi_validh_out),
    .busy(tx_busy)
  );

  assign utmi_bus_drive = utmi_txvalid;

  // line states, chirp and resume
  utmi_line_control u_line_control (
    .clk(gated_clk),
    .rst_n(rst_n),
    .role(role_sync),
    .chirp_time(chirp_time),
    .attach(attach_sync),
    .fs_revert(fs_revert_sync),
    .chirp_start(chirp_start),
    .resume_start(resume_start),
    .line_state(line_state),
    .opmode(line_opmode),
    .xcvrselect(line_xcvrselect),
    .termselect(line_termselect),
    .pulldowns(line_pulldowns),
    .chirp_drive(chirp_drive),
    .chirp_data(chirp_data),
    .detached(detached),
    .high_speed(high_speed),
    .busy(line_busy)
  );

  // PHY mode registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      utmi_opmode <= 2'b01;
      utmi_xcvrselect <= 2'b01;
      utmi_termselect <= 1'b0;
      utmi_dppulldown <= 1'b0;
      utmi_dmpulldown <= 1'b0;
    end else begin
      utmi_opmode <= line_opmode;
      utmi_xcvrselect <= line_xcvrselect;
      utmi_termselect <= line_termselect;
      utmi_dppulldown <= line_pulldowns;
      utmi_dmpulldown <= line_pulldowns;
    end
  end

  // keep the clock a while after activity, so an answer never waits for the gate
  assign activity = utmi_rxactive | rx_busy | tx_busy | tx_valid | line_busy | control_change;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      linger <= 4'hF;
    end else if (activity) begin
      linger <= 4'hF;
    end else if (linger != 4'h0) begin
      linger <= linger - 4'h1;
    end
  end

  assign clock_request = activity | linger != 4'h0;
  assign utmi_rx_busy = rxactive_in;

endmodule
