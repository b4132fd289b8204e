// Clocks, resets, strap and USB line control

module clock_reset
  import tortona_pkg::*;
(
  // clocks and test controls
  input  logic core_clk,
  input  logic utmi_clk,
  input  logic link_rx_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic role_strap,
  input  logic link_lock,

  // domain resets
  output logic core_rst_n,
  output logic utmi_rst_n,
  output logic utmi_crossing_rst_n,
  output logic link_rst_n,
  output logic link_active,
  output logic role,

  // reset requests from the registers, core domain
  input  logic utmi_reset_request,
  input  logic link_reset_request,

  // root clock gates: requests in, gated clocks and open flags out
  input  logic host_engine_request,
  input  logic device_engine_request,
  input  logic endpoint_table_request,
  input  logic packet_buffer_request,
  input  logic link_framer_request,
  input  logic spi_registers_request,
  input  logic memory_bist_request,
  input  logic utmi_port_request,
  input  logic link_phy_request,
  output logic host_engine_clk,
  output logic device_engine_clk,
  output logic endpoint_table_clk,
  output logic packet_buffer_clk,
  output logic link_framer_clk,
  output logic spi_registers_clk,
  output logic memory_bist_clk,
  output logic utmi_port_clk,
  output logic link_phy_clk,
  output logic utmi_tx_write_clk,
  output logic host_engine_clock_on,
  output logic device_engine_clock_on,
  output logic endpoint_table_clock_on,
  output logic packet_buffer_clock_on,
  output logic link_framer_clock_on,
  output logic spi_registers_clock_on,
  output logic memory_bist_clock_on,
  output logic utmi_port_clock_on,
  output logic link_phy_clock_on,

  // SPI pins into the core domain
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_sclk_sync,
  output logic spi_cs_n_sync,
  output logic spi_mosi_sync,

  // UTMI status into the core domain
  input  logic utmi_rx_busy,
  input  logic [1:0] utmi_linestate,
  input  logic utmi_hostdisconnect,
  input  logic port_high_speed,
  input  logic port_line_busy,
  output logic utmi_rx_busy_sync,

  // USB line control
  input  logic [15:0] chirp_time,
  input  logic [19:0] suspend_time,
  input  logic usb_attach,
  input  logic link_restart,
  input  logic remote_event_valid,
  input  logic [3:0] remote_event_code,
  output logic bus_event_valid,
  output logic [3:0] bus_event_code,
  input  logic bus_event_ready,
  output logic port_attach,
  output logic port_fs_revert,
  output logic port_chirp_toggle,
  output logic port_resume_toggle,
  output logic utmi_suspendm,
  output logic utmi_reset,
  output logic usb_bus_reset_event,
  output logic usb_suspend_event,
  output logic usb_resume_event,
  output logic usb_connected,
  output logic usb_suspended,
  output logic usb_bus_active,
  output logic usb_bus_ready,
  output logic usb_high_speed
);

  logic core_rst_sync_n;
  logic utmi_rst_sync_n;
  logic utmi_crossing_rst_sync_n;
  logic link_rst_sync_n;
  logic utmi_reset_request_n;
  logic utmi_crossing_request_n;
  logic link_reset_request_n;
  logic utmi_reset_source_n;
  logic utmi_crossing_source_n;
  logic link_reset_source_n;

  logic strap_sync;
  logic [1:0] strap_settle;
  logic settle_step;
  logic settle_clk;
  logic heartbeat_step;

  logic utmi_heartbeat;
  logic heartbeat_sync;
  logic heartbeat_last;
  logic [2:0] heartbeats;
  logic utmi_clock_running;
  logic utmi_hold;

  logic [1:0] linestate_sync;
  logic [1:0] port_status_sync;
  logic host_disconnect_sync;
  logic bus_reset_seen;
  logic suspend_seen;
  logic resume_seen;
  logic connect_seen;
  logic disconnect_seen;
  logic remote_reset;
  logic remote_suspend;
  logic remote_resume;
  logic remote_wake;
  logic remote_disconnect;
  logic remote_connect;
  logic far_absent;
  logic [5:0] events_pending;
  logic [5:0] events_seen;
  logic [14:0] event_order;
  logic [5:0] event_oldest;
  logic event_change;
  logic event_clk;

  logic host_engine_enable;
  logic device_engine_enable;
  logic endpoint_table_enable;
  logic packet_buffer_enable;
  logic link_framer_enable;
  logic spi_registers_enable;
  logic memory_bist_enable;
  logic utmi_port_enable;
  logic link_phy_enable;
  logic utmi_tx_write_enable;

  // core reset, released on the core clock
  synchronizer #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .async_in(1'b1),
    .sync_out(core_rst_sync_n)
  );

  // take every domain reset straight from the pin in test mode
  reset_select u_core_reset_select (
    .test_mode(test_mode),
    .functional_rst_n(core_rst_sync_n),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  // UTMI reset, also held by the register bit; in test mode the synchronizers
  // themselves take rst_n, since flops on the chains drive the other sources
  assign utmi_reset_request_n = rst_n & ~utmi_reset_request;

  reset_select u_utmi_source_select (
    .test_mode(test_mode),
    .functional_rst_n(utmi_reset_request_n),
    .test_rst_n(rst_n),
    .rst_n(utmi_reset_source_n)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_utmi_reset_sync (
    .clk(utmi_clk),
    .rst_n(utmi_reset_source_n),
    .async_in(1'b1),
    .sync_out(utmi_rst_sync_n)
  );

  reset_select u_utmi_reset_select (
    .test_mode(test_mode),
    .functional_rst_n(utmi_rst_sync_n),
    .test_rst_n(rst_n),
    .rst_n(utmi_rst_n)
  );

  // UTMI crossings, also closed until the PHY clock is seen running
  assign utmi_crossing_request_n = utmi_reset_request_n & ~utmi_hold;

  reset_select u_utmi_crossing_source_select (
    .test_mode(test_mode),
    .functional_rst_n(utmi_crossing_request_n),
    .test_rst_n(rst_n),
    .rst_n(utmi_crossing_source_n)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_utmi_crossing_reset_sync (
    .clk(utmi_clk),
    .rst_n(utmi_crossing_source_n),
    .async_in(1'b1),
    .sync_out(utmi_crossing_rst_sync_n)
  );

  reset_select u_utmi_crossing_reset_select (
    .test_mode(test_mode),
    .functional_rst_n(utmi_crossing_rst_sync_n),
    .test_rst_n(rst_n),
    .rst_n(utmi_crossing_rst_n)
  );

  // link reset, also held by the register bit and while the serializer is unlocked
  assign link_reset_request_n = rst_n & ~link_reset_request & link_lock;

  reset_select u_link_source_select (
    .test_mode(test_mode),
    .functional_rst_n(link_reset_request_n),
    .test_rst_n(rst_n),
    .rst_n(link_reset_source_n)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_link_reset_sync (
    .clk(link_rx_clk),
    .rst_n(link_reset_source_n),
    .async_in(1'b1),
    .sync_out(link_rst_sync_n)
  );

  reset_select u_link_reset_select (
    .test_mode(test_mode),
    .functional_rst_n(link_rst_sync_n),
    .test_rst_n(rst_n),
    .rst_n(link_rst_n)
  );

  // tell the framer when the link domain is out of reset
  synchronizer #(
    .WIDTH(1)
  ) u_link_active_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(link_rst_n),
    .sync_out(link_active)
  );

  // capture the strap as the core leaves reset
  synchronizer #(
    .WIDTH(1)
  ) u_strap_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(role_strap),
    .sync_out(strap_sync)
  );

  // The strap and heartbeat counters take a clock only while they count, since they sit on the free clock.
  assign heartbeat_step = heartbeat_sync != heartbeat_last & heartbeats != 3'd7;
  assign settle_step = strap_settle != 2'd3 | heartbeat_step | ~utmi_suspendm & heartbeats != 3'd0;

  clock_gate u_settle_gate (
    .clk(core_clk),
    .enable(settle_step),
    .scan_en(scan_en),
    .gated_clk(settle_clk)
  );

  always_ff @(posedge settle_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strap_settle <= 2'd0;
      role <= 1'b0;
    end else if (strap_settle != 2'd3) begin
      strap_settle <= strap_settle + 2'd1;
      role <= strap_sync;
    end
  end

  // SPI pins
  synchronizer #(
    .WIDTH(3),
    .RESET_VALUE(3'b010)
  ) u_spi_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in({spi_sclk, spi_cs_n, spi_mosi}),
    .sync_out({spi_sclk_sync, spi_cs_n_sync, spi_mosi_sync})
  );

  // UTMI receive activity, line state and port status
  synchronizer #(
    .WIDTH(1)
  ) u_rx_busy_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(utmi_rx_busy),
    .sync_out(utmi_rx_busy_sync)
  );

  synchronizer #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_linestate_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(utmi_linestate),
    .sync_out(linestate_sync)
  );

  synchronizer #(
    .WIDTH(3)
  ) u_port_status_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in({port_high_speed, port_line_busy, utmi_hostdisconnect}),
    .sync_out({port_status_sync, host_disconnect_sync})
  );

  assign usb_high_speed = port_status_sync[1];

  // toggle on every UTMI clock, so the core can see the PHY clock run
  always_ff @(posedge utmi_clk or negedge utmi_rst_n) begin
    if (!utmi_rst_n) begin
      utmi_heartbeat <= 1'b0;
    end else begin
      utmi_heartbeat <= ~utmi_heartbeat;
    end
  end

  synchronizer #(
    .WIDTH(1)
  ) u_heartbeat_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(utmi_heartbeat),
    .sync_out(heartbeat_sync)
  );

  // count seven UTMI clock edges after each suspend before the crossings open
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      heartbeat_last <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat_sync;
    end
  end

  always_ff @(posedge settle_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      heartbeats <= 3'd0;
    end else if (!utmi_suspendm) begin
      heartbeats <= 3'd0;
    end else if (heartbeat_step) begin
      heartbeats <= heartbeats + 3'd1;
    end
  end

  assign utmi_clock_running = heartbeats == 3'd7;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      utmi_hold <= 1'b1;
    end else begin
      utmi_hold <= ~utmi_suspendm | ~utmi_clock_running;
    end
  end

  // PHY reset follows the chip reset and the register bit
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      utmi_reset <= 1'b1;
    end else begin
      utmi_reset <= utmi_reset_request;
    end
  end

  // requests carried from the other die by the engines
  assign remote_reset = remote_event_valid & remote_event_code == BUS_RESET;
  assign remote_suspend = remote_event_valid & remote_event_code == BUS_SUSPEND;
  assign remote_resume = remote_event_valid & remote_event_code == BUS_RESUME;
  assign remote_wake = remote_event_valid & remote_event_code == BUS_REMOTE_WAKE;
  assign remote_disconnect = remote_event_valid & remote_event_code == BUS_DISCONNECT;
  assign remote_connect = remote_event_valid & remote_event_code == BUS_CONNECT;

  // mirror the far device's presence to the host
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      far_absent <= 1'b0;
    end else if (remote_disconnect) begin
      far_absent <= 1'b1;
    end else if (remote_connect) begin
      far_absent <= 1'b0;
    end
  end

  // bus reset, suspend and resume
  usb_line_monitor u_line_monitor (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .role(role),
    .chirp_time(chirp_time),
    .suspend_time(suspend_time),
    .usb_attach(usb_attach),
    .detach_request(far_absent),
    .detach_pulse(link_restart),
    .reset_request(remote_reset),
    .suspend_request(remote_suspend),
    .resume_request(role ? remote_resume : remote_wake),
    .line_state(linestate_sync),
    .host_disconnect(host_disconnect_sync),
    .rx_busy(utmi_rx_busy_sync),
    .port_high_speed(port_status_sync[1]),
    .port_line_busy(port_status_sync[0]),
    .clock_running(utmi_clock_running),
    .attach(port_attach),
    .fs_revert(port_fs_revert),
    .chirp_toggle(port_chirp_toggle),
    .resume_toggle(port_resume_toggle),
    .utmi_suspendm(utmi_suspendm),
    .bus_reset_event(bus_reset_seen),
    .suspend_event(suspend_seen),
    .resume_event(resume_seen),
    .connect_event(connect_seen),
    .disconnect_event(disconnect_seen),
    .connected(usb_connected),
    .suspended(usb_suspended),
    .bus_active(usb_bus_active),
    .bus_ready(usb_bus_ready)
  );

  assign usb_bus_reset_event = bus_reset_seen;
  assign usb_suspend_event = suspend_seen;
  assign usb_resume_event = resume_seen;

  // Queue one event of each kind for the active engine and offer the oldest first. An event seen
  // again moves to the newest place, so the last event that leaves is the bus's latest state. The
  // queue takes a clock only when an event arrives or leaves.
  assign event_change = bus_event_valid & bus_event_ready | bus_reset_seen | suspend_seen | resume_seen
                      | disconnect_seen | connect_seen;

  clock_gate u_event_gate (
    .clk(core_clk),
    .enable(event_change),
    .scan_en(scan_en),
    .gated_clk(event_clk)
  );

  // events of this cycle by code
  always_comb begin
    events_seen = 6'd0;
    events_seen[BUS_RESET - 1] = bus_reset_seen;
    events_seen[BUS_SUSPEND - 1] = suspend_seen;
    events_seen[BUS_RESUME - 1] = resume_seen & ~role;
    events_seen[BUS_REMOTE_WAKE - 1] = resume_seen & role;
    events_seen[BUS_DISCONNECT - 1] = disconnect_seen;
    events_seen[BUS_CONNECT - 1] = connect_seen;
  end

  always_ff @(posedge event_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      events_pending <= 6'd0;
    end else begin
      for (int code = 1; code <= 6; code++) begin
        if (bus_event_valid & bus_event_ready & bus_event_code == 4'(code)) begin
          events_pending[code - 1] <= 1'b0;
        end
      end
      for (int index = 0; index < 6; index++) begin
        if (events_seen[index]) begin
          events_pending[index] <= 1'b1;
        end
      end
    end
  end

  // Keep one bit for each pair of codes, set when the lower code came first. Events of one cycle go
  // in code order.
  function automatic int pair_index(input int first, input int second);
    return first * 6 - first * (first + 1) / 2 + second - first - 1;
  endfunction

  always_ff @(posedge event_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_order <= 15'd0;
    end else begin
      for (int first = 0; first < 6; first++) begin
        for (int second = first + 1; second < 6; second++) begin
          if (events_seen[second]) begin
            event_order[pair_index(first, second)] <= 1'b1;
          end else if (events_seen[first]) begin
            event_order[pair_index(first, second)] <= 1'b0;
          end
        end
      end
    end
  end

  // offer the oldest waiting event
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      event_oldest[index] = events_pending[index];
      for (int other = 0; other < 6; other++) begin
        if (other < index) begin
          event_oldest[index] = event_oldest[index] & (~events_pending[other] | ~event_order[pair_index(other, index)]);
        end else if (other > index) begin
          event_oldest[index] = event_oldest[index] & (~events_pending[other] | event_order[pair_index(index, other)]);
        end
      end
    end
  end

  always_comb begin
    bus_event_code = 4'd0;
    for (int code = 6; code >= 1; code--) begin
      if (event_oldest[code - 1]) begin
        bus_event_code = 4'(code);
      end
    end
  end

  assign bus_event_valid = events_pending != 6'd0;

  // Root gate enables, registered beside each gate on the free clock. Each gate is
  // open while its domain is in reset, so that the registers behind it also take
  // their reset values on clock edges, as a simulator that acts only on the edge
  // of a reset held from time zero needs.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_engine_enable <= 1'b1;
      device_engine_enable <= 1'b1;
      endpoint_table_enable <= 1'b1;
      packet_buffer_enable <= 1'b1;
      link_framer_enable <= 1'b1;
      spi_registers_enable <= 1'b1;
      memory_bist_enable <= 1'b1;
    end else begin
      host_engine_enable <= host_engine_request | ~role & utmi_rx_busy_sync;
      device_engine_enable <= device_engine_request;
      endpoint_table_enable <= endpoint_table_request;
      packet_buffer_enable <= packet_buffer_request;
      link_framer_enable <= link_framer_request;
      spi_registers_enable <= spi_registers_request;
      memory_bist_enable <= memory_bist_request;
    end
  end

  always_ff @(posedge utmi_clk or negedge utmi_rst_n) begin
    if (!utmi_rst_n) begin
      utmi_port_enable <= 1'b1;
    end else begin
      utmi_port_enable <= utmi_port_request;
    end
  end

  // hold the link gate open through a link reset, since the forwarded clock
  // comes from it and the serializer may need that clock to lock
  always_ff @(posedge link_rx_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_phy_enable <= 1'b1;
    end else begin
      link_phy_enable <= link_phy_request;
    end
  end

  assign host_engine_clock_on = host_engine_enable;
  assign device_engine_clock_on = device_engine_enable;
  assign endpoint_table_clock_on = endpoint_table_enable;
  assign packet_buffer_clock_on = packet_buffer_enable;
  assign link_framer_clock_on = link_framer_enable;
  assign spi_registers_clock_on = spi_registers_enable;
  assign memory_bist_clock_on = memory_bist_enable;
  assign utmi_port_clock_on = utmi_port_enable;
  assign link_phy_clock_on = link_phy_enable;

  // root clock gates
  clock_gate u_host_engine_gate (
    .clk(core_clk),
    .enable(host_engine_enable),
    .scan_en(scan_en),
    .gated_clk(host_engine_clk)
  );

  clock_gate u_device_engine_gate (
    .clk(core_clk),
    .enable(device_engine_enable),
    .scan_en(scan_en),
    .gated_clk(device_engine_clk)
  );

  clock_gate u_endpoint_table_gate (
    .clk(core_clk),
    .enable(endpoint_table_enable),
    .scan_en(scan_en),
    .gated_clk(endpoint_table_clk)
  );

  clock_gate u_packet_buffer_gate (
    .clk(core_clk),
    .enable(packet_buffer_enable),
    .scan_en(scan_en),
    .gated_clk(packet_buffer_clk)
  );

  clock_gate u_link_framer_gate (
    .clk(core_clk),
    .enable(link_framer_enable),
    .scan_en(scan_en),
    .gated_clk(link_framer_clk)
  );

  clock_gate u_spi_registers_gate (
    .clk(core_clk),
    .enable(spi_registers_enable),
    .scan_en(scan_en),
    .gated_clk(spi_registers_clk)
  );

  clock_gate u_memory_bist_gate (
    .clk(core_clk),
    .enable(memory_bist_enable),
    .scan_en(scan_en),
    .gated_clk(memory_bist_clk)
  );

  clock_gate u_utmi_port_gate (
    .clk(utmi_clk),
    .enable(utmi_port_enable),
    .scan_en(scan_en),
    .gated_clk(utmi_port_clk)
  );

  clock_gate u_link_phy_gate (
    .clk(link_rx_clk),
    .enable(link_phy_enable),
    .scan_en(scan_en),
    .gated_clk(link_phy_clk)
  );

  // Open the UTMI transmit crossing's write side exactly when the active engine's gate opens, so that
  // it takes the same edges as its writer. The role and both enables are registers, so the selected
  // enable is steady while the gate's latch is open, and no clock is multiplexed.
  assign utmi_tx_write_enable = role ? device_engine_enable : host_engine_enable;

  clock_gate u_utmi_tx_write_gate (
    .clk(core_clk),
    .enable(utmi_tx_write_enable),
    .scan_en(scan_en),
    .gated_clk(utmi_tx_write_clk)
  );

endmodule
