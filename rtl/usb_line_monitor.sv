// USB bus reset, suspend and resume control

module usb_line_monitor
  import tortona_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic role,
  input  logic [15:0] chirp_time,
  input  logic [19:0] suspend_time,

  // requests from the registers and the engines
  input  logic usb_attach,
  input  logic detach_request,
  input  logic detach_pulse,
  input  logic reset_request,
  input  logic suspend_request,
  input  logic resume_request,

  // synchronized line and port status
  input  logic [1:0] line_state,
  input  logic host_disconnect,
  input  logic rx_busy,
  input  logic port_high_speed,
  input  logic port_line_busy,
  input  logic clock_running,

  // to the UTMI port
  output logic attach,
  output logic fs_revert,
  output logic chirp_toggle,
  output logic resume_toggle,
  output logic utmi_suspendm,

  // events, one cycle each, and status
  output logic bus_reset_event,
  output logic suspend_event,
  output logic resume_event,
  output logic connect_event,
  output logic disconnect_event,
  output logic connected,
  output logic suspended,
  output logic bus_active,
  output logic bus_ready
);

  typedef enum logic [3:0] {
    BUS_DETACHED,
    BUS_FULL_SPEED,
    BUS_CHIRP,
    BUS_HIGH_SPEED,
    BUS_REVERT_WAIT,
    BUS_SUSPENDED,
    BUS_WAKE_CLOCK,
    BUS_RESUMING,
    BUS_DISCONNECTED,
    BUS_CONNECTED,
    BUS_SUSPEND_WAIT
  } bus_t;

  localparam logic [1:0] LINE_SE0 = 2'b00;
  localparam logic [1:0] LINE_J = 2'b01;
  localparam logic [1:0] LINE_K = 2'b10;

  // times in chirp units
  localparam logic [10:0] REVERT_UNITS = 11'd4;
  localparam logic [10:0] CONNECT_UNITS = 11'd2000;
  localparam logic [10:0] DETACH_UNITS = 11'd63;
  localparam logic [10:0] SUSPEND_WAIT_UNITS = 11'd64;
  localparam logic [10:0] RECOVERY_UNITS = 11'd200;

  logic [1:0] divider;
  logic tick;
  logic count_enable;
  logic count_clk;

  bus_t state;
  bus_t next_state;
  logic [1:0] stable_state;
  logic [10:0] stable_ticks;
  logic [10:0] settle_ticks;
  logic stable_restart;
  logic line_settled;
  logic line_just_settled;
  logic [6:0] disconnect_ticks;
  logic disconnect_restart;
  logic se0_disconnect;
  logic host_disconnect_held;
  logic [18:0] idle_ticks;
  logic [18:0] suspend_ticks;
  logic idle_clear;
  logic idle_long;
  logic idle_long_next;
  logic [14:0] unit_ticks;
  logic unit_end;
  logic [10:0] units;
  logic restart_units;
  logic busy_seen;
  logic busy_seen_next;
  logic port_done;
  logic wake_for_reset;
  logic wake_for_reset_next;
  logic detach_hold;
  logic detach_hold_next;
  logic attach_seen;
  logic attach_seen_next;

  logic reset_wanted;
  logic suspend_wanted;
  logic resume_wanted;
  logic reset_wanted_next;
  logic suspend_wanted_next;
  logic resume_wanted_next;
  logic control_change;

  logic start_chirp;
  logic start_resume;
  logic reset_seen;
  logic suspend_seen;
  logic resume_seen;
  logic connect_seen;
  logic disconnect_seen;
  logic far_wake;

  logic attach_next;
  logic fs_revert_next;
  logic utmi_suspendm_next;
  logic connected_next;
  logic suspended_next;
  logic bus_active_next;
  logic output_change;

  // Divide the core clock by four for the counters. The divider holds the tick through reset, so that
  // the counters behind the gate also take their reset values on clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 2'd3;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  assign tick = divider == 2'd3;

  // open the counters' clock on a tick, and on a restart of a counter that is not at zero
  assign count_enable = tick | line_state != stable_state | stable_restart & stable_ticks != 11'd0
                      | idle_clear & idle_ticks != 19'd0 | restart_units & (unit_ticks != 15'd0 | units != 11'd0)
                      | disconnect_restart & disconnect_ticks != 7'd0;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  // The head takes no reset until its pull-up has shown J, because the SE0 of a
  // detached port lasts until the PHY and the synchronizers have passed the attach.
  always_comb begin
    attach_seen_next = attach_seen;
    if (state == BUS_DETACHED) begin
      attach_seen_next = 1'b0;
    end else if (line_state == LINE_J) begin
      attach_seen_next = 1'b1;
    end
  end

  // count ticks while the line state holds
  assign stable_restart = line_state != stable_state | ~role & ~attach_seen;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stable_state <= LINE_SE0;
      stable_ticks[3:0] <= 4'd0;
    end else if (stable_restart) begin
      stable_state <= line_state;
      stable_ticks[3:0] <= 4'd0;
    end else if (tick & stable_ticks != 11'h7FF) begin
      stable_ticks[3:0] <= stable_ticks[3:0] + 4'd1;
    end
  end

  // the upper bits step only on a carry out of the low four
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stable_ticks[10:4] <= 7'd0;
    end else if (stable_restart) begin
      if (stable_ticks[10:4] != 7'd0) begin
        stable_ticks[10:4] <= 7'd0;
      end
    end else if (tick & stable_ticks != 11'h7FF & stable_ticks[3:0] == 4'hF) begin
      stable_ticks[10:4] <= stable_ticks[10:4] + 7'd1;
    end
  end

  // A line state counts once it has held for a sixteenth of a chirp unit. The first tick after a restart
  // comes one to four cycles later, so the count takes one tick more to be sure of the whole time.
  assign settle_ticks = 11'((13'(chirp_time[15:4]) + 13'd6) >> 2);
  assign line_settled = stable_ticks >= settle_ticks;
  assign line_just_settled = stable_ticks == settle_ticks & divider == 2'd0;

  // The far die's disconnect threshold is fixed, so that it stays within the USB limits whatever
  // CHIRP_TIME is set to.
  assign se0_disconnect = stable_state == LINE_SE0 & stable_ticks >= 11'(DISCONNECT_TICKS);

  // count ticks while the PHY reports a disconnect
  assign disconnect_restart = ~role | ~host_disconnect;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      disconnect_ticks <= 7'd0;
    end else if (disconnect_restart) begin
      disconnect_ticks <= 7'd0;
    end else if (tick & disconnect_ticks != 7'(DISCONNECT_TICKS)) begin
      disconnect_ticks <= disconnect_ticks + 7'd1;
    end
  end

  assign host_disconnect_held = disconnect_ticks == 7'(DISCONNECT_TICKS);

  // ticks without bus traffic
  // At high speed the head also takes any line state but SE0 as activity, since the host's chirps go on
  // to the end of its reset after the handshake and carry no packet.
  assign idle_clear = rx_busy | port_line_busy | (state != BUS_HIGH_SPEED & state != BUS_FULL_SPEED)
                    | ~role & state == BUS_HIGH_SPEED & line_state != LINE_SE0;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_ticks[3:0] <= 4'd0;
    end else if (idle_clear) begin
      idle_ticks[3:0] <= 4'd0;
    end else if (tick & ~idle_long) begin
      idle_ticks[3:0] <= idle_ticks[3:0] + 4'd1;
    end
  end

  // the upper bits step only on a carry out of the low four
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_ticks[18:4] <= 15'd0;
    end else if (idle_clear) begin
      if (idle_ticks[18:4] != 15'd0) begin
        idle_ticks[18:4] <= 15'd0;
      end
    end else if (tick & ~idle_long & idle_ticks[3:0] == 4'hF) begin
      idle_ticks[18:4] <= idle_ticks[18:4] + 15'd1;
    end
  end

  // compare a cycle late, which the millisecond times allow
  assign suspend_ticks = 19'((21'(suspend_time) + 21'd6) >> 2);
  assign idle_long_next = idle_ticks >= suspend_ticks & (state == BUS_HIGH_SPEED | state == BUS_FULL_SPEED) & ~rx_busy & ~port_line_busy;

  // Chirp units since the state began, up to their limit. The first unit after a restart takes one tick
  // more, as the line states do, and each later unit starts on a tick.
  assign unit_end = tick & units != 11'h7FF & {unit_ticks, 2'b00} > {1'b0, chirp_time - 16'd1};

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_ticks <= 15'd0;
    end else if (restart_units) begin
      unit_ticks <= 15'd0;
    end else if (unit_end) begin
      unit_ticks <= 15'd1;
    end else if (tick & units != 11'h7FF) begin
      unit_ticks <= unit_ticks + 15'd1;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      units <= 11'd0;
    end else if (restart_units) begin
      units <= 11'd0;
    end else if (unit_end) begin
      units <= units + 11'd1;
    end
  end

  // wait for the port to take up a request and finish it
  always_comb begin
    busy_seen_next = busy_seen;
    if (restart_units) begin
      busy_seen_next = 1'b0;
    end else if (port_line_busy) begin
      busy_seen_next = 1'b1;
    end
  end

  // give up after a unit when the port never took the request, as when its domain is in reset
  // A port that never takes the request is given up after a unit, but not in the cycle in which its busy
  // flag arrives, which a short CHIRP_TIME can make the same cycle.
  assign port_done = (busy_seen & ~port_line_busy) | (~busy_seen & ~port_line_busy & units != 11'd0);

  // next bus state
  always_comb begin
    next_state = state;
    start_chirp = 1'b0;
    start_resume = 1'b0;
    reset_seen = 1'b0;
    suspend_seen = 1'b0;
    resume_seen = 1'b0;
    connect_seen = 1'b0;
    disconnect_seen = 1'b0;
    if (!role) begin
      if (!usb_attach | detach_request | detach_hold) begin
        next_state = BUS_DETACHED;
      end else begin
        case (state)
          BUS_DETACHED: begin
            next_state = BUS_FULL_SPEED;
          end
          BUS_FULL_SPEED: begin
            if (line_settled & stable_state == LINE_SE0) begin
              reset_seen = 1'b1;
              start_chirp = 1'b1;
              next_state = BUS_CHIRP;
            end else if (idle_long & stable_state == LINE_J) begin
              suspend_seen = 1'b1;
              next_state = BUS_SUSPENDED;
            end
          end
          BUS_CHIRP: begin
            if (port_done & port_high_speed) begin
              next_state = BUS_HIGH_SPEED;
            end else if (port_done & line_settled & stable_state != LINE_SE0) begin
              next_state = BUS_FULL_SPEED;
            end
          end
          BUS_HIGH_SPEED: begin
            if (idle_long) begin
              next_state = BUS_REVERT_WAIT;
            end
          end
          BUS_REVERT_WAIT: begin
            if (units >= REVERT_UNITS & stable_state == LINE_SE0) begin
              reset_seen = 1'b1;
              start_chirp = 1'b1;
              next_state = BUS_CHIRP;
            end else if (units >= REVERT_UNITS & stable_state == LINE_J) begin
              suspend_seen = 1'b1;
              next_state = BUS_SUSPENDED;
            end else if (units >= REVERT_UNITS) begin
              next_state = BUS_HIGH_SPEED;
            end
          end
          BUS_SUSPENDED: begin
            if (line_settled & stable_state == LINE_K) begin
              resume_seen = 1'b1;
              next_state = BUS_RESUMING;
            end else if (line_settled & stable_state == LINE_SE0) begin
              next_state = BUS_WAKE_CLOCK;
            end else if (resume_wanted) begin
              next_state = BUS_WAKE_CLOCK;
            end
          end
          BUS_WAKE_CLOCK: begin
            if (clock_running & wake_for_reset) begin
              reset_seen = 1'b1;
              start_chirp = 1'b1;
              next_state = BUS_CHIRP;
            end else if (clock_running) begin
              start_resume = 1'b1;
              next_state = BUS_RESUMING;
            end
          end
          BUS_RESUMING: begin
            if (clock_running & ~port_line_busy & line_settled & stable_state != LINE_K) begin
              next_state = port_high_speed ? BUS_HIGH_SPEED : BUS_FULL_SPEED;
            end
          end
          default: begin
            next_state = BUS_DETACHED;
          end
        endcase
      end
    end else begin
      case (state)
        BUS_CONNECTED: begin
          if (reset_wanted) begin
            start_chirp = 1'b1;
            next_state = BUS_CHIRP;
          end else if (se0_disconnect) begin
            disconnect_seen = 1'b1;
            next_state = BUS_DISCONNECTED;
          end
        end
        BUS_CHIRP: begin
          if (port_done) begin
            next_state = BUS_HIGH_SPEED;
          end
        end
        BUS_HIGH_SPEED: begin
          if (port_high_speed ? host_disconnect_held : se0_disconnect) begin
            disconnect_seen = 1'b1;
            next_state = BUS_DISCONNECTED;
          end else if (reset_wanted) begin
            start_chirp = 1'b1;
            next_state = BUS_CHIRP;
          end else if (suspend_wanted) begin
            next_state = BUS_SUSPEND_WAIT;
          end
        end
        BUS_SUSPEND_WAIT: begin
          if (units >= SUSPEND_WAIT_UNITS) begin
            next_state = BUS_SUSPENDED;
          end
        end
        BUS_SUSPENDED: begin
          if (se0_disconnect) begin
            disconnect_seen = 1'b1;
            next_state = BUS_DISCONNECTED;
          end else if (reset_wanted | resume_wanted) begin
            next_state = BUS_WAKE_CLOCK;
          end else if (line_settled & stable_state == LINE_K & line_just_settled) begin
            resume_seen = 1'b1;
            next_state = BUS_WAKE_CLOCK;
          end
        end
        BUS_WAKE_CLOCK: begin
          if (clock_running & wake_for_reset) begin
            start_chirp = 1'b1;
            next_state = BUS_CHIRP;
          end else if (clock_running) begin
            start_resume = 1'b1;
            next_state = BUS_RESUMING;
          end
        end
        BUS_RESUMING: begin
          if (port_done) begin
            next_state = BUS_HIGH_SPEED;
          end
        end
        default: begin
          if (units >= CONNECT_UNITS & stable_state == LINE_J) begin
            connect_seen = 1'b1;
            next_state = BUS_CONNECTED;
          end else if (stable_state != LINE_J) begin
            next_state = BUS_DISCONNECTED;
          end
        end
      endcase
    end
  end

  // the far device's remote wake
  assign far_wake = role & resume_seen;

  // Restart the unit timer on each change, and while the far line is not J. The device's wake leaves the
  // count running into the wake state, which does not read it, so that the change stays within metal.
  assign restart_units = next_state != state & ~far_wake | (role & state == BUS_DISCONNECTED & stable_state != LINE_J);

  // Hold requests until a state takes them up. The far die keeps a reset through its connect debounce,
  // because the head forwards the host's first reset before the device is reported, and drops it only
  // when it reports a disconnect. A suspend is kept through the debounce and a disconnect as the device
  // engine keeps it, and survives the chirp of an earlier reset. Only a later reset or resume cancels it.
  always_comb begin
    reset_wanted_next = reset_wanted;
    suspend_wanted_next = suspend_wanted;
    resume_wanted_next = resume_wanted;
    if (start_chirp | disconnect_seen | ~role & next_state == BUS_DETACHED) begin
      reset_wanted_next = 1'b0;
    end else if (reset_request) begin
      reset_wanted_next = 1'b1;
    end
    if (reset_request | resume_request | next_state == BUS_SUSPEND_WAIT) begin
      suspend_wanted_next = 1'b0;
    end else if (suspend_request) begin
      suspend_wanted_next = 1'b1;
    end
    if (start_chirp | start_resume | state == BUS_HIGH_SPEED | state == BUS_FULL_SPEED) begin
      resume_wanted_next = 1'b0;
    end else if (resume_request) begin
      resume_wanted_next = 1'b1;
    end
  end

  // stay detached for a while after a pulse, timed by the unit counter of the detached state
  always_comb begin
    detach_hold_next = detach_hold;
    if (detach_pulse & ~role) begin
      detach_hold_next = 1'b1;
    end else if (state == BUS_DETACHED & units >= DETACH_UNITS) begin
      detach_hold_next = 1'b0;
    end
  end

  // remember why the clock was woken
  assign wake_for_reset_next = state == BUS_SUSPENDED ? (role ? reset_wanted : line_settled & stable_state == LINE_SE0) : wake_for_reset;

  // Write the state and its flags only when one of them changes, so that their clock gates stay shut
  // while the bus holds its state.
  assign control_change = {next_state, attach_seen_next, busy_seen_next, idle_long_next, reset_wanted_next, suspend_wanted_next,
                           resume_wanted_next, detach_hold_next, wake_for_reset_next}
                        != {state, attach_seen, busy_seen, idle_long, reset_wanted, suspend_wanted,
                            resume_wanted, detach_hold, wake_for_reset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUS_DETACHED;
      attach_seen <= 1'b0;
      busy_seen <= 1'b0;
      idle_long <= 1'b0;
    end else if (control_change) begin
      state <= next_state;
      attach_seen <= attach_seen_next;
      busy_seen <= busy_seen_next;
      idle_long <= idle_long_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_wanted <= 1'b0;
      suspend_wanted <= 1'b0;
      resume_wanted <= 1'b0;
      detach_hold <= 1'b0;
      wake_for_reset <= 1'b0;
    end else if (control_change) begin
      reset_wanted <= reset_wanted_next;
      suspend_wanted <= suspend_wanted_next;
      resume_wanted <= resume_wanted_next;
      detach_hold <= detach_hold_next;
      wake_for_reset <= wake_for_reset_next;
    end
  end

  // port requests, PHY suspend, events and status
  assign attach_next = next_state != BUS_DETACHED;
  // The far port also takes full-speed host terminations while no device is connected, since a device
  // attached again pulls up against the high-speed terminations only to SE0.
  // The far port keeps its full-speed terminations as it leaves suspend on its device's wake.
  assign fs_revert_next = next_state == BUS_REVERT_WAIT | next_state == BUS_SUSPEND_WAIT | next_state == BUS_SUSPENDED | next_state == BUS_WAKE_CLOCK & ~wake_for_reset | next_state == BUS_RESUMING & ~role
                        | role & (next_state == BUS_DISCONNECTED | next_state == BUS_CONNECTED) | far_wake;
  // On the device's wake the PHY and the status leave suspend a cycle later, from the wake state, so that
  // the change stays within metal.
  assign utmi_suspendm_next = next_state != BUS_SUSPENDED & ~far_wake;
  assign connected_next = role ? next_state != BUS_DISCONNECTED & next_state != BUS_DETACHED : next_state != BUS_DETACHED;
  assign suspended_next = next_state == BUS_SUSPENDED | next_state == BUS_SUSPEND_WAIT | far_wake;
  assign bus_active_next = role & next_state == BUS_HIGH_SPEED;

  // no transaction until the device has recovered from the far bus's reset or resume
  assign bus_ready = bus_active & units >= RECOVERY_UNITS;

  // Write the outputs only when one of them changes. An event clears in the cycle after it is set, so it
  // stays one cycle wide.
  assign output_change = {start_chirp, start_resume, attach_next, fs_revert_next, utmi_suspendm_next,
                          reset_seen, suspend_seen, resume_seen, connect_seen, disconnect_seen,
                          connected_next, suspended_next, bus_active_next}
                       != {1'b0, 1'b0, attach, fs_revert, utmi_suspendm,
                           bus_reset_event, suspend_event, resume_event, connect_event, disconnect_event,
                           connected, suspended, bus_active};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_toggle <= 1'b0;
      resume_toggle <= 1'b0;
      fs_revert <= 1'b0;
      utmi_suspendm <= 1'b1;
      attach <= 1'b0;
    end else if (output_change) begin
      chirp_toggle <= chirp_toggle ^ start_chirp;
      resume_toggle <= resume_toggle ^ start_resume;
      attach <= attach_next;
      fs_revert <= fs_revert_next;
      utmi_suspendm <= utmi_suspendm_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_reset_event <= 1'b0;
      suspend_event <= 1'b0;
      resume_event <= 1'b0;
      connect_event <= 1'b0;
      disconnect_event <= 1'b0;
      connected <= 1'b0;
      suspended <= 1'b0;
      bus_active <= 1'b0;
    end else if (output_change) begin
      bus_reset_event <= reset_seen;
      suspend_event <= suspend_seen;
      resume_event <= resume_seen;
      connect_event <= connect_seen;
      disconnect_event <= disconnect_seen;
      connected <= connected_next;
      suspended <= suspended_next;
      bus_active <= bus_active_next;
    end
  end

endmodule
