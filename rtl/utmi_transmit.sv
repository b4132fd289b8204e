// UTMI transmit path

module utmi_transmit
  import tortona_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clock_on,

  // transmit crossing, with a look at its second entry
  input  logic entry_valid,
  output logic entry_ready,
  input  utmi_entry_t entry,
  input  logic second_valid,
  input  utmi_entry_t second_entry,
  output logic take_two,

  // receive side
  input  logic rx_active,
  input  logic data_good_end,
  input  logic token_seen,

  // line control
  input  logic chirp_mode,
  input  logic chirp_drive,
  input  logic [7:0] chirp_data,
  input  logic detached,
  input  logic late_arm,

  // answer timer
  output logic answer_missed,
  output logic answer_expired,

  // bus
  input  logic tx_ready,
  output logic tx_valid,
  output logic [15:0] tx_data,
  output logic tx_valid_high,

  output logic busy
);

  logic [47:0] queue_bytes;
  logic [2:0] queue_count;
  logic queue_end;
  logic word_last;
  logic chirping;
  logic discarding;

  logic armed;
  logic arm_fresh;
  logic [3:0] armed_pid;
  logic handshake_pending;
  logic [3:0] handshake_pid;
  logic [1:0] await_arm;

  logic [31:0] head_bytes;
  logic [2:0] head_count;
  logic head_ends;
  logic head_is_control;
  logic [15:0] second_bytes;
  logic [1:0] second_count;
  logic second_ends;
  logic pair_fits;

  logic [4:0] token_crc_field;
  logic [4:0] split_crc_field;
  logic [7:0] head_pid_byte;

  logic accept_head;
  logic accept_pair;
  logic [47:0] merged_bytes;
  logic [2:0] merged_count;
  logic merged_end;
  logic word_available;
  logic [2:0] pop_count;
  logic merged_last;

  logic start_handshake;
  logic start_packet;
  logic advance;
  logic load_word;
  logic underrun;
  logic arm_now;
  logic disarm_now;
  logic packet_open;
  logic stray;
  logic token_taken;
  logic sof_taken;

  logic head_awaits;
  logic second_awaits;
  logic merged_awaits;
  logic queue_awaits;
  logic word_awaits;
  logic end_dropped;
  logic answer_start;
  logic answer_waiting;
  logic [5:0] answer_clocks;

  // turn the head entry into wire bytes
  assign head_pid_byte = {~entry.data[3:0], entry.data[3:0]};

  crc5 #(
    .BITS(11)
  ) u_token_crc (
    .data(entry.data[14:4]),
    .field(token_crc_field)
  );

  crc5 #(
    .BITS(19)
  ) u_split_crc (
    .data(entry.data[22:4]),
    .field(split_crc_field)
  );

  always_comb begin
    head_bytes = 32'h00000000;
    head_count = 3'd0;
    head_ends = 1'b0;
    head_is_control = 1'b0;
    case (entry.kind)
      UTMI_TOKEN, UTMI_SOF: begin
        head_bytes = {8'h00, token_crc_field, entry.data[14:12], entry.data[11:4], head_pid_byte};
        head_count = 3'd3;
        head_ends = 1'b1;
      end
      UTMI_SPLIT: begin
        head_bytes = {split_crc_field, entry.data[22:20], entry.data[19:12], entry.data[11:4], head_pid_byte};
        head_count = 3'd4;
        head_ends = 1'b1;
      end
      UTMI_HANDSHAKE: begin
        head_bytes = {24'h000000, head_pid_byte};
        head_count = 3'd1;
        head_ends = 1'b1;
      end
      UTMI_DATA_START: begin
        head_bytes = {24'h000000, head_pid_byte};
        head_count = 3'd1;
      end
      UTMI_DATA_WORD: begin
        head_bytes = {16'h0000, entry.data[15:0]};
        head_count = entry.data[16] ? 3'd2 : 3'd1;
      end
      UTMI_DATA_END: begin
        head_bytes = {16'h0000, entry.data[15:0]};
        head_count = 3'd2;
        head_ends = 1'b1;
      end
      default: begin
        head_is_control = 1'b1;
      end
    endcase
  end

  // take the first payload word with its DATA_START, to start without a lost cycle
  always_comb begin
    second_bytes = second_entry.data[15:0];
    second_count = 2'd2;
    second_ends = second_entry.kind == UTMI_DATA_END;
    if (second_entry.kind == UTMI_DATA_WORD & ~second_entry.data[16]) begin
      second_count = 2'd1;
    end
  end

  assign pair_fits = second_valid & (second_entry.kind == UTMI_DATA_WORD | second_entry.kind == UTMI_DATA_END);

  // TOKEN and DATA_END entries with [23] set await an answer
  assign head_awaits = entry.data[23] & (entry.kind == UTMI_TOKEN | entry.kind == UTMI_DATA_END);
  assign second_awaits = second_entry.data[23] & second_entry.kind == UTMI_DATA_END;

  // Drop the rest of a packet whose start this side never saw, as after its own
  // reset, and every packet while the port is detached or in chirp mode.
  assign packet_open = (queue_count != 3'd0) | queue_end | tx_valid & ~word_last & ~chirping;
  assign stray = detached | chirp_mode | ~packet_open & ((entry.kind == UTMI_DATA_WORD) | (entry.kind == UTMI_DATA_END));

  // accept entries while the packet still has room in the queue
  always_comb begin
    accept_head = 1'b0;
    accept_pair = 1'b0;
    if (entry_valid & ~head_is_control & ~discarding & ~stray & ~queue_end) begin
      if ({1'b0, queue_count} + {1'b0, head_count} <= 4'd6) begin
        accept_head = 1'b1;
      end
      if (entry.kind == UTMI_DATA_START & queue_count == 3'd0 & pair_fits) begin
        accept_pair = 1'b1;
      end
    end
  end

  assign entry_ready = clock_on & entry_valid & (head_is_control | discarding | stray | accept_head);
  assign take_two = clock_on & accept_pair;

  always_comb begin
    merged_bytes = queue_bytes;
    merged_count = queue_count;
    merged_end = queue_end;
    merged_awaits = queue_awaits;
    if (accept_head) begin
      merged_bytes = merged_bytes | ({16'h0000, head_bytes} << {queue_count, 3'b000});
      merged_count = merged_count + head_count;
      merged_end = head_ends;
      merged_awaits = head_awaits;
    end
    if (accept_pair) begin
      merged_bytes = merged_bytes | ({32'h00000000, second_bytes} << {merged_count, 3'b000});
      merged_count = merged_count + {1'b0, second_count};
      merged_end = second_ends;
      merged_awaits = second_awaits;
    end
  end

  assign word_available = merged_count >= 3'd2 | (merged_end & merged_count == 3'd1);
  assign pop_count = merged_count >= 3'd2 ? 3'd2 : merged_count;
  assign merged_last = merged_end & merged_count <= 3'd2;

  // start a packet only while the bus is quiet and out of chirp mode
  assign start_handshake = ~tx_valid & ~chirping & ~rx_active & ~chirp_mode & ~detached & handshake_pending;
  assign start_packet = ~tx_valid & ~chirping & ~rx_active & ~chirp_mode & ~handshake_pending & word_available;
  assign advance = tx_valid & tx_ready & ~chirp_mode & ~chirping;
  assign load_word = start_packet | (advance & ~word_last & word_available);
  assign underrun = advance & ~word_last & ~word_available;

  // bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= 16'h0000;
      tx_valid_high <= 1'b0;
      word_last <= 1'b0;
      chirping <= 1'b0;
    end else if (chirp_drive) begin
      tx_valid <= 1'b1;
      tx_data <= {chirp_data, chirp_data};
      tx_valid_high <= 1'b1;
      word_last <= 1'b1;
      chirping <= 1'b1;
    end else if (chirping | chirp_mode) begin
      tx_valid <= 1'b0;
      word_last <= 1'b0;
      chirping <= 1'b0;
    end else if (start_handshake) begin
      tx_valid <= 1'b1;
      tx_data <= {8'h00, ~handshake_pid, handshake_pid};
      tx_valid_high <= 1'b0;
      word_last <= 1'b1;
    end else if (load_word) begin
      tx_valid <= 1'b1;
      tx_data <= merged_bytes[15:0];
      tx_valid_high <= merged_count >= 3'd2;
      word_last <= merged_last;
    end else if (advance) begin
      tx_valid <= 1'b0;
      word_last <= 1'b0;
    end
  end

  // byte queue of the packet being sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_bytes <= 48'h000000000000;
      queue_count <= 3'd0;
      queue_end <= 1'b0;
      queue_awaits <= 1'b0;
    end else if (underrun | chirp_mode) begin
      queue_bytes <= 48'h000000000000;
      queue_count <= 3'd0;
      queue_end <= 1'b0;
      queue_awaits <= 1'b0;
    end else if (load_word) begin
      queue_bytes <= merged_bytes >> {pop_count, 3'b000};
      queue_count <= merged_count - pop_count;
      queue_end <= merged_end & ~merged_last;
      queue_awaits <= merged_awaits & ~merged_last;
    end else begin
      queue_bytes <= merged_bytes;
      queue_count <= merged_count;
      queue_end <= merged_end;
      queue_awaits <= merged_awaits;
    end
  end

  // mark the last word of a packet that awaits an answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_awaits <= 1'b0;
    end else if (chirp_mode) begin
      word_awaits <= 1'b0;
    end else if (load_word) begin
      word_awaits <= merged_awaits & merged_last;
    end else if (advance) begin
      word_awaits <= 1'b0;
    end
  end

  // drop the rest of a packet that ran dry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (underrun & ~queue_end) begin
      discarding <= 1'b1;
    end else if (discarding & entry_ready & entry.kind == UTMI_DATA_END) begin
      discarding <= 1'b0;
    end
  end

  // Armed handshakes. Only the head's arm may come just after the data packet, since
  // it follows the token through the core; the far end arms before its own token,
  // so an arm after a packet there belongs to the next transaction. A token that the
  // far end sends keeps the arm only if the arm came after the previous token, and
  // a SOF drops it, so an IN that the device NAKed leaves no arm behind.
  assign arm_now = entry_ready & entry.kind == UTMI_CONTROL & entry.data[3:0] == UTMI_CONTROL_ARM;
  assign disarm_now = entry_ready & entry.kind == UTMI_CONTROL & entry.data[3:0] == UTMI_CONTROL_DISARM;
  assign token_taken = entry_ready & accept_head & entry.kind == UTMI_TOKEN;
  assign sof_taken = entry_ready & accept_head & entry.kind == UTMI_SOF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      arm_fresh <= 1'b0;
      armed_pid <= 4'h0;
      handshake_pending <= 1'b0;
      handshake_pid <= 4'h0;
      await_arm <= 2'd0;
    end else begin
      if (start_handshake) begin
        handshake_pending <= 1'b0;
      end
      if (await_arm != 2'd0) begin
        await_arm <= await_arm - 2'd1;
      end
      if (token_seen | disarm_now | detached) begin
        armed <= 1'b0;
        await_arm <= 2'd0;
      end else if (data_good_end & armed) begin
        armed <= 1'b0;
        handshake_pending <= 1'b1;
        handshake_pid <= armed_pid;
      end else if (data_good_end & late_arm) begin
        await_arm <= 2'd3;
      end else if (arm_now & await_arm != 2'd0) begin
        await_arm <= 2'd0;
        handshake_pending <= 1'b1;
        handshake_pid <= entry.data[7:4];
      end else if (arm_now) begin
        armed <= 1'b1;
        armed_pid <= entry.data[7:4];
      end
      if (detached | chirp_mode) begin
        handshake_pending <= 1'b0;
      end
      if (arm_now) begin
        arm_fresh <= 1'b1;
      end else if (token_taken | sof_taken) begin
        arm_fresh <= 1'b0;
      end
      if (sof_taken | token_taken & ~arm_fresh) begin
        armed <= 1'b0;
      end
    end
  end

  // Time the answer from the edge at which tx_valid falls after the packet's last word. A packet that
  // chirp mode cuts, or whose end entry is dropped, starts the timer too, so that the core never waits
  // for an answer to a packet that was not sent whole.
  assign end_dropped = entry_ready & ~accept_head & head_awaits;
  assign answer_start = advance & word_last & word_awaits | chirp_mode & (queue_awaits | word_awaits) | end_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_waiting <= 1'b0;
      answer_clocks <= 6'd0;
    end else if (answer_start) begin
      answer_waiting <= 1'b1;
      answer_clocks <= 6'd0;
    end else if (answer_waiting) begin
      answer_waiting <= ~rx_active & answer_clocks != 6'(RESPONSE_CLOCKS);
      answer_clocks <= answer_clocks + 6'd1;
    end
  end

  assign answer_missed = answer_waiting & ~rx_active & answer_clocks == 6'(RESPONSE_CLOCKS);

  // drop received packets after a missed answer until the next packet is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_expired <= 1'b0;
    end else if (answer_missed) begin
      answer_expired <= 1'b1;
    end else if (start_packet | start_handshake) begin
      answer_expired <= 1'b0;
    end
  end

  assign busy = tx_valid | queue_count != 3'd0 | queue_end | discarding | handshake_pending | await_arm != 2'd0 | answer_waiting;

endmodule
