// USB bus reset, suspend and resume control

module usb_line_monitor (
  input  logic clk,
  input  logic rst_n,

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
  output logic bus_active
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

  bus_t state;
  bus_t next_state;
  logic [1:0] stable_state;
  logic [11:0] stable_count;
  logic stable_restart;
  logic line_settled;
  logic [19:0] idle_count;
  logic idle_clear;
  logic idle_carry;
  logic idle_long;
  logic [15:0] unit_count;
  logic unit_end;
  logic [10:0] units;
  logic restart_units;
  logic busy_seen;
  logic port_done;
  logic wake_for_reset;
  logic detach_hold;
  logic attach_seen;

  logic reset_wanted;
  logic suspend_wanted;
  logic resume_wanted;

  logic start_chirp;
  logic start_resume;
  logic reset_seen;
  logic suspend_seen;
  logic resume_seen;
  logic connect_seen;
  logic disconnect_seen;

  // The head takes no reset until its pull-up has shown J, because the SE0 of a
  // detached port lasts until the PHY and the synchronizers have passed the attach.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attach_seen <= 1'b0;
    end else if (state == BUS_DETACHED) begin
      attach_seen <= 1'b0;
    end else if (line_state == LINE_J) begin
      attach_seen <= 1'b1;
    end
  end

  // a line state counts once it has held for a sixteenth of a chirp unit
  // The upper bits step only on a carry out of the low four, so that they take a clock once in 16 cycles.
  assign stable_restart = line_state != stable_state | ~role & ~attach_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stable_state <= LINE_SE0;
      stable_count[3:0] <= 4'd0;
    end else if (stable_restart) begin
      stable_state <= line_state;
      stable_count[3:0] <= 4'd0;
    end else if (stable_count != 12'hFFF) begin
      stable_count[3:0] <= stable_count[3:0] + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stable_count[11:4] <= 8'd0;
    end else if (stable_restart) begin
      if (stable_count[11:4] != 8'd0) begin
        stable_count[11:4] <= 8'd0;
      end
    end else if (stable_count != 12'hFFF & stable_count[3:0] == 4'hF) begin
      stable_count[11:4] <= stable_count[11:4] + 8'd1;
    end
  end

  assign line_settled = stable_count >= chirp_time[15:4];

  // Time without bus traffic. The upper bits step only on a carry out of the low six, so that they
  // take a clock once in 64 cycles while the bus idles.
  assign idle_clear = rx_busy | port_line_busy | (state != BUS_HIGH_SPEED & state != BUS_FULL_SPEED);
  assign idle_carry = ~idle_long & idle_count[5:0] == 6'h3F;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count[5:0] <= 6'd0;
    end else if (idle_clear) begin
      idle_count[5:0] <= 6'd0;
    end else if (!idle_long) begin
      idle_count[5:0] <= idle_count[5:0] + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count[19:6] <= 14'd0;
    end else if (idle_clear) begin
      if (idle_count[19:6] != 14'd0) begin
        idle_count[19:6] <= 14'd0;
      end
    end else if (idle_carry) begin
      idle_count[19:6] <= idle_count[19:6] + 14'd1;
    end
  end

  // compare a cycle late, which the millisecond times allow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_long <= 1'b0;
    end else begin
      idle_long <= idle_count >= suspend_time & (state == BUS_HIGH_SPEED | state == BUS_FULL_SPEED) & ~rx_busy & ~port_line_busy;
    end
  end

  // Chirp units since the state began. The upper bits of the cycle count change only on a carry out of
  // the low five or when they are cleared, so that they take a clock once in 32 cycles.
  assign unit_end = unit_count >= chirp_time - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_count[4:0] <= 5'd0;
    end else if (restart_units | unit_end) begin
      unit_count[4:0] <= 5'd0;
    end else begin
      unit_count[4:0] <= unit_count[4:0] + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_count[15:5] <= 11'd0;
    end else if (restart_units | unit_end) begin
      if (unit_count[15:5] != 11'd0) begin
        unit_count[15:5] <= 11'd0;
      end
    end else if (unit_count[4:0] == 5'h1F) begin
      unit_count[15:5] <= unit_count[15:5] + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units <= 11'd0;
    end else if (restart_units) begin
      if (units != 11'd0) begin
        units <= 11'd0;
      end
    end else if (unit_end & units != 11'h7FF) begin
      units <= units + 11'd1;
    end
  end

  // wait for the port to take up a request and finish it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else if (restart_units) begin
      busy_seen <= 1'b0;
    end else if (port_line_busy) begin
      busy_seen <= 1'b1;
    end
  end

  // give up after a unit when the port never took the request, as when its domain is in reset
  assign port_done = (busy_seen & ~port_line_busy) | (~busy_seen & units != 11'd0);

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
          end else if (line_settled & stable_state == LINE_SE0) begin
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
          if (port_high_speed ? host_disconnect : line_settled & stable_state == LINE_SE0) begin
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
          if (units >= REVERT_UNITS) begin
            next_state = BUS_SUSPENDED;
          end
        end
        BUS_SUSPENDED: begin
          if (line_settled & stable_state == LINE_SE0) begin
            disconnect_seen = 1'b1;
            next_state = BUS_DISCONNECTED;
          end else if (reset_wanted | resume_wanted) begin
            next_state = BUS_WAKE_CLOCK;
          end else if (line_settled & stable_state == LINE_K & stable_count == chirp_time[15:4]) begin
            resume_seen = 1'b1;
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

  // restart the unit timer on each change, and while the far line is not J
  assign restart_units = next_state != state | (role & state == BUS_DISCONNECTED & stable_state != LINE_J);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUS_DETACHED;
    end else begin
      state <= next_state;
    end
  end

  // hold requests until a state takes them up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_wanted <= 1'b0;
      suspend_wanted <= 1'b0;
      resume_wanted <= 1'b0;
    end else begin
      if (start_chirp | next_state == BUS_DISCONNECTED | next_state == BUS_DETACHED) begin
        reset_wanted <= 1'b0;
      end else if (reset_request) begin
        reset_wanted <= 1'b1;
      end
      if (start_chirp | next_state == BUS_SUSPEND_WAIT | next_state == BUS_DISCONNECTED | next_state == BUS_DETACHED) begin
        suspend_wanted <= 1'b0;
      end else if (suspend_request) begin
        suspend_wanted <= 1'b1;
      end
      if (start_chirp | start_resume | next_state == BUS_DISCONNECTED | next_state == BUS_DETACHED | state == BUS_HIGH_SPEED | state == BUS_FULL_SPEED) begin
        resume_wanted <= 1'b0;
      end else if (resume_request) begin
        resume_wanted <= 1'b1;
      end
    end
  end

  // stay detached for a while after a pulse, timed by the unit counter of the detached state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detach_hold <= 1'b0;
    end else if (detach_pulse & ~role) begin
      detach_hold <= 1'b1;
    end else if (state == BUS_DETACHED & units >= DETACH_UNITS) begin
      detach_hold <= 1'b0;
    end
  end

  // remember why the clock was woken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_for_reset <= 1'b0;
    end else if (state == BUS_SUSPENDED) begin
      wake_for_reset <= role ? reset_wanted : line_settled & stable_state == LINE_SE0;
    end
  end

  // port requests and PHY suspend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_toggle <= 1'b0;
      resume_toggle <= 1'b0;
      fs_revert <= 1'b0;
      utmi_suspendm <= 1'b1;
      attach <= 1'b0;
    end else begin
      if (start_chirp) begin
        chirp_toggle <= ~chirp_toggle;
      end
      if (start_resume) begin
        resume_toggle <= ~resume_toggle;
      end
      attach <= next_state != BUS_DETACHED;
      fs_revert <= next_state == BUS_REVERT_WAIT | next_state == BUS_SUSPEND_WAIT | next_state == BUS_SUSPENDED | next_state == BUS_WAKE_CLOCK & ~wake_for_reset | next_state == BUS_RESUMING & ~role;
      utmi_suspendm <= next_state != BUS_SUSPENDED;
    end
  end

  // events and status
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
    end else begin
      bus_reset_event <= reset_seen;
      suspend_event <= suspend_seen;
      resume_event <= resume_seen;
      connect_event <= connect_seen;
      disconnect_event <= disconnect_seen;
      connected <= role ? next_state != BUS_DISCONNECTED & next_state != BUS_DETACHED : next_state != BUS_DETACHED;
      suspended <= next_state == BUS_SUSPENDED | next_state == BUS_SUSPEND_WAIT;
      bus_active <= role & next_state == BUS_HIGH_SPEED;
    end
  end

endmodule
