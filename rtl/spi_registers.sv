// SPI slave and register file

module spi_registers
  import tortona_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clock_on,
  output logic clock_request,
  input  logic role,

  // SPI, sampled in the core domain
  input  logic spi_sclk_sync,
  input  logic spi_cs_n_sync,
  input  logic spi_mosi_sync,
  output logic spi_miso,
  output logic irq_n,

  // register bus to the endpoint table
  output logic reg_valid,
  output logic reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic reg_ready,
  input  logic [31:0] reg_read_data,

  // register messages over the link
  output logic reg_tx_valid,
  input  logic reg_tx_ready,
  output logic [7:0] reg_tx_code,
  output logic [31:0] reg_tx_arg,
  output logic reg_tx_has_payload,
  output logic [31:0] reg_tx_payload,
  input  logic reg_rx_valid,
  output logic reg_rx_ready,
  input  logic [7:0] reg_rx_code,
  input  logic [31:0] reg_rx_arg,
  input  logic [31:0] reg_rx_payload,

  // controls
  output logic usb_attach,
  output logic utmi_reset_request,
  output logic link_reset_request,
  output logic bist_start,
  output logic [3:0] bist_select,
  output logic bist_offline,
  input  logic bist_start_ready,
  output logic [15:0] chirp_time,
  output logic [19:0] suspend_time,

  // status
  input  logic link_up,
  input  logic link_active,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [8:0] bist_fail_address,
  input  logic usb_connected,
  input  logic usb_suspended,
  input  logic usb_high_speed,
  input  logic [10:0] frame_number,

  // interrupt sources
  input  logic link_restart,
  input  logic usb_bus_reset_event,
  input  logic usb_suspend_event,
  input  logic usb_resume_event,
  input  logic endpoint_error,

  // statistics
  input  logic [31:0] stat_tokens,
  input  logic [31:0] stat_naks,
  input  logic [15:0] stat_link_replays,
  input  logic [15:0] stat_link_crc_errors,
  input  logic [7:0] stat_token_latency_max,
  input  logic token_error_toggle,
  input  logic crc_error_toggle
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0002;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDRESS_FAR_READ_DATA = 16'h0005;
  localparam logic [15:0] ADDRESS_BIST_RESULT = 16'h0006;
  localparam logic [15:0] ADDRESS_FRAME_NUMBER = 16'h0007;
  localparam logic [15:0] ADDRESS_CHIRP_TIME = 16'h0008;
  localparam logic [15:0] ADDRESS_SUSPEND_TIME = 16'h0009;
  localparam logic [15:0] ADDRESS_STAT_TOKENS = 16'h0010;
  localparam logic [15:0] ADDRESS_STAT_NAKS = 16'h0011;
  localparam logic [15:0] ADDRESS_STAT_CRC_ERRORS = 16'h0012;
  localparam logic [15:0] ADDRESS_STAT_LINK_REPLAYS = 16'h0013;
  localparam logic [15:0] ADDRESS_STAT_TOKEN_LATENCY_MAX = 16'h0014;
  localparam logic [15:0] ADDRESS_STAT_TOKEN_ERRORS = 16'h0015;
  localparam logic [15:0] ADDRESS_STAT_LINK_CRC_ERRORS = 16'h0016;

  localparam logic [31:0] ID_VALUE = 32'h54555450;
  localparam logic [15:0] CHIRP_TIME_DEFAULT = 16'd6000;
  localparam logic [19:0] SUSPEND_TIME_DEFAULT = 20'd345000;
  localparam logic [6:0] LINK_RESET_CYCLES = 7'd64;

  // SPI transaction
  logic sclk_last;
  logic sclk_rise;
  logic sclk_fall;
  logic [5:0] bit_count;
  logic [31:0] shift_data;
  logic read_phase;
  logic [1:0] command;
  logic [15:0] command_address;
  logic [31:0] shift_in_next;
  logic address_done;
  logic data_done;
  logic command_write;
  logic command_far;

  // register access, from SPI or from a link message
  logic access_pending;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic access_from_link;
  logic access_on_bus;
  logic access_complete;
  logic [31:0] access_read_data;
  logic [31:0] local_read_data;
  logic local_write;
  logic spi_access;
  logic spi_far_access;
  logic link_access;
  logic link_read_data;
  logic message_valid;
  logic [1:0] message_kind;
  logic [15:0] message_address;

  // register file
  logic [6:0] link_reset_count;
  logic bist_start_pending;
  logic [6:0] irq_enable;
  logic [31:0] far_read_data;
  logic far_done;
  logic [6:0] irq_status;
  logic [6:0] irq_clear;
  logic [6:0] irq_set;
  logic irq_clk;
  logic bist_done_last;
  logic far_done_event;

  // counters on the free clock
  logic token_error_sync;
  logic token_error_last;
  logic [15:0] token_errors;
  logic crc_error_sync;
  logic crc_error_last;
  logic [15:0] crc_errors;
  logic token_count;
  logic crc_count;
  logic counter_clk;

  // find SCLK edges in the sampled stream
  assign sclk_rise = spi_sclk_sync & ~sclk_last & ~spi_cs_n_sync;
  assign sclk_fall = ~spi_sclk_sync & sclk_last & ~spi_cs_n_sync;
  assign shift_in_next = {shift_data[30:0], spi_mosi_sync};
  assign address_done = sclk_rise & bit_count == 6'd23;
  assign data_done = sclk_rise & bit_count == 6'd55;
  assign command_write = command[1];
  assign command_far = command[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      bit_count <= 6'd0;
      command <= 2'b00;
      command_address <= 16'h0000;
    end else begin
      sclk_last <= spi_sclk_sync;
      if (spi_cs_n_sync) begin
        bit_count <= 6'd0;
      end else if (sclk_rise) begin
        if (bit_count != 6'd56) begin
          bit_count <= bit_count + 6'd1;
        end
        if (bit_count == 6'd7) begin
          command <= shift_in_next[7:6];
        end
        if (bit_count == 6'd23) begin
          command_address <= shift_in_next[15:0];
        end
      end
    end
  end

  // one shift register: bits come in on rising edges, and in the data phase of
  // a read the read data leaves on falling edges, first bit as soon as it is known
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_data <= 32'h00000000;
      read_phase <= 1'b0;
    end else if (spi_cs_n_sync) begin
      shift_data <= 32'h00000000;
      read_phase <= 1'b0;
    end else if (access_complete & ~access_write & ~access_from_link) begin
      shift_data <= access_read_data;
    end else if (address_done & ~command_write) begin
      shift_data <= 32'h00000000;
      read_phase <= 1'b1;
    end else if (sclk_fall & read_phase & bit_count >= 6'd25 & bit_count <= 6'd55) begin
      shift_data <= {shift_data[30:0], 1'b0};
    end else if (sclk_rise & ~read_phase) begin
      shift_data <= shift_in_next;
    end
  end

  assign spi_miso = shift_data[31] & read_phase;

  // start accesses: local ones here, far ones as link messages; the far die takes no SPI
  assign spi_access = (address_done & ~command_write | data_done & command_write) & ~command_far & ~role;
  assign spi_far_access = (address_done & ~command_write | data_done & command_write) & command_far & ~role;
  assign link_access = reg_rx_valid & (reg_rx_code == MSG_REG_WRITE | reg_rx_code == MSG_REG_READ) & role;
  assign link_read_data = reg_rx_valid & reg_rx_code == MSG_REG_DATA;

  // take a link message only while no access and no reply is waiting
  assign reg_rx_ready = clock_on & reg_rx_valid & (link_read_data | ~link_access | ~access_pending & ~message_valid & ~spi_access);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_address <= 16'h0000;
      access_data <= 32'h00000000;
      access_from_link <= 1'b0;
    end else if (spi_access) begin
      access_pending <= 1'b1;
      access_write <= command_write;
      access_address <= command_write ? command_address : shift_in_next[15:0];
      access_data <= shift_in_next;
      access_from_link <= 1'b0;
    end else if (link_access & reg_rx_ready) begin
      access_pending <= 1'b1;
      access_write <= reg_rx_code == MSG_REG_WRITE;
      access_address <= reg_rx_arg[15:0];
      access_data <= reg_rx_payload;
      access_from_link <= 1'b1;
    end else if (access_complete) begin
      access_pending <= 1'b0;
    end
  end

  // endpoint registers go over the register bus, the rest are here
  assign access_on_bus = access_address[15:8] == 8'h01;
  assign reg_valid = access_pending & access_on_bus & clock_on;
  assign reg_write = access_write;
  assign reg_address = access_address;
  assign reg_write_data = access_data;
  assign access_complete = access_pending & (~access_on_bus | reg_ready);
  assign access_read_data = access_on_bus ? reg_read_data : local_read_data;
  assign local_write = access_pending & access_write & ~access_on_bus;

  // local register reads
  always_comb begin
    case (access_address)
      ADDRESS_ID: local_read_data = ID_VALUE;
      ADDRESS_STATUS: local_read_data = {23'h000000, usb_high_speed, usb_suspended, usb_connected, far_done, bist_fail, bist_done, bist_busy, link_up, role};
      ADDRESS_CONTROL: local_read_data = {24'h000000, bist_select, bist_start_pending, link_reset_count != 7'd0, utmi_reset_request, usb_attach};
      ADDRESS_IRQ_STATUS: local_read_data = {25'h0000000, irq_status};
      ADDRESS_IRQ_ENABLE: local_read_data = {25'h0000000, irq_enable};
      ADDRESS_FAR_READ_DATA: local_read_data = far_read_data;
      ADDRESS_BIST_RESULT: local_read_data = {16'h0000, bist_fail_address[7:0], 6'b000000, bist_fail, bist_done & ~bist_fail};
      ADDRESS_FRAME_NUMBER: local_read_data = {21'h000000, frame_number};
      ADDRESS_CHIRP_TIME: local_read_data = {16'h0000, chirp_time};
      ADDRESS_SUSPEND_TIME: local_read_data = {12'h000, suspend_time};
      ADDRESS_STAT_TOKENS: local_read_data = stat_tokens;
      ADDRESS_STAT_NAKS: local_read_data = stat_naks;
      ADDRESS_STAT_CRC_ERRORS: local_read_data = {16'h0000, crc_errors};
      ADDRESS_STAT_LINK_REPLAYS: local_read_data = {16'h0000, stat_link_replays};
      ADDRESS_STAT_TOKEN_LATENCY_MAX: local_read_data = {24'h000000, stat_token_latency_max};
      ADDRESS_STAT_TOKEN_ERRORS: local_read_data = {16'h0000, token_errors};
      ADDRESS_STAT_LINK_CRC_ERRORS: local_read_data = {16'h0000, stat_link_crc_errors};
      default: local_read_data = 32'h00000000;
    endcase
  end

  // control and settings
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      usb_attach <= 1'b0;
      utmi_reset_request <= 1'b0;
      link_reset_count <= 7'd0;
      bist_start_pending <= 1'b0;
      bist_select <= 4'd0;
      irq_enable <= 7'd0;
      chirp_time <= CHIRP_TIME_DEFAULT;
      suspend_time <= SUSPEND_TIME_DEFAULT;
    end else begin
      if (link_reset_count != 7'd0) begin
        link_reset_count <= link_reset_count - 7'd1;
      end
      if (bist_start_pending & bist_start_ready) begin
        bist_start_pending <= 1'b0;
      end
      if (local_write) begin
        case (access_address)
          ADDRESS_CONTROL: begin
            usb_attach <= access_data[0];
            utmi_reset_request <= access_data[1];
            if (access_data[2]) begin
              link_reset_count <= LINK_RESET_CYCLES;
            end
            if (access_data[3]) begin
              bist_start_pending <= 1'b1;
            end
            bist_select <= access_data[7:4];
          end
          ADDRESS_IRQ_ENABLE: irq_enable <= access_data[6:0];
          ADDRESS_CHIRP_TIME: chirp_time <= access_data[15:0];
          ADDRESS_SUSPEND_TIME: suspend_time <= access_data[19:0];
          default: begin
          end
        endcase
      end
    end
  end

  // Memory test runs only offline, with USB detached and the link held in reset by
  // the register bit or by link_lock, and keeps the link in reset while it runs.
  assign bist_start = bist_start_pending & clock_on;
  assign bist_offline = ~usb_attach & (link_reset_count != 7'd0 | ~link_active);

  // Drive the link reset from one flop on the free clock, because it resets the link
  // domain asynchronously and a decode could glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_request <= 1'b0;
    end else begin
      link_reset_request <= link_reset_count != 7'd0 | bist_busy;
    end
  end

  // outgoing link messages, one at a time
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_kind <= 2'd0;
      message_address <= 16'h0000;
      reg_tx_has_payload <= 1'b0;
      reg_tx_payload <= 32'h00000000;
    end else if (message_valid) begin
      if (reg_tx_ready) begin
        message_valid <= 1'b0;
      end
    end else if (spi_far_access) begin
      message_valid <= 1'b1;
      message_kind <= command_write ? MSG_REG_WRITE[1:0] : MSG_REG_READ[1:0];
      message_address <= command_write ? command_address : shift_in_next[15:0];
      reg_tx_has_payload <= command_write;
      reg_tx_payload <= shift_in_next;
    end else if (access_complete & ~access_write & access_from_link) begin
      message_valid <= 1'b1;
      message_kind <= MSG_REG_DATA[1:0];
      message_address <= access_address;
      reg_tx_has_payload <= 1'b1;
      reg_tx_payload <= access_read_data;
    end
  end

  // Store only what differs between register messages: the low two bits of the code and
  // the 16-bit address that forms the argument.
  assign reg_tx_code = {MSG_REG_WRITE[7:2], message_kind};
  assign reg_tx_arg = {16'h0000, message_address};

  if (MSG_REG_READ[7:2] != MSG_REG_WRITE[7:2] || MSG_REG_DATA[7:2] != MSG_REG_WRITE[7:2]) begin : gen_code_check
    $error("register message codes must differ only in their low two bits");
  end

  // offer requests to other units only in cycles this unit sees
  assign reg_tx_valid = message_valid & clock_on;

  // far read replies
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      far_read_data <= 32'h00000000;
      far_done <= 1'b0;
    end else if (link_read_data & reg_rx_ready) begin
      far_read_data <= reg_rx_payload;
      far_done <= 1'b1;
    end else if (spi_far_access & ~command_write & ~message_valid) begin
      far_done <= 1'b0;
    end
  end

  assign far_done_event = link_read_data & reg_rx_ready;

  // interrupts, on the free clock so no event is missed while the gate is shut
  assign irq_set = {endpoint_error, usb_resume_event, usb_suspend_event, usb_bus_reset_event, link_restart, bist_done & ~bist_done_last, far_done_event};
  assign irq_clear = (local_write & access_address == ADDRESS_IRQ_STATUS & clock_on) ? access_data[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_last <= 1'b0;
      irq_n <= 1'b1;
    end else begin
      bist_done_last <= bist_done;
      irq_n <= (irq_status & irq_enable) == 7'd0;
    end
  end

  // the status bits take a clock only when one is set or cleared
  clock_gate u_irq_gate (
    .clk(clk),
    .enable(irq_set != 7'd0 | irq_clear != 7'd0),
    .scan_en(scan_en),
    .gated_clk(irq_clk)
  );

  always_ff @(posedge irq_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 7'd0;
    end else begin
      irq_status <= irq_status & ~irq_clear | irq_set;
    end
  end

  // count dropped tokens and data CRC errors reported by the UTMI port, saturating
  synchronizer #(
    .WIDTH(2)
  ) u_error_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in({token_error_toggle, crc_error_toggle}),
    .sync_out({token_error_sync, crc_error_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_error_last <= 1'b0;
      crc_error_last <= 1'b0;
    end else begin
      token_error_last <= token_error_sync;
      crc_error_last <= crc_error_sync;
    end
  end

  // The counters take a clock only in a cycle that counts, since they sit on the free clock.
  assign token_count = token_error_sync != token_error_last & token_errors != 16'hFFFF;
  assign crc_count = crc_error_sync != crc_error_last & crc_errors != 16'hFFFF;

  clock_gate u_counter_gate (
    .clk(clk),
    .enable(token_count | crc_count),
    .scan_en(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_errors <= 16'h0000;
      crc_errors <= 16'h0000;
    end else begin
      if (token_count) begin
        token_errors <= token_errors + 16'h0001;
      end
      if (crc_count) begin
        crc_errors <= crc_errors + 16'h0001;
      end
    end
  end

  assign clock_request = ~spi_cs_n_sync | reg_rx_valid | access_pending | message_valid | link_reset_count != 7'd0 | bist_start_pending;

endmodule
