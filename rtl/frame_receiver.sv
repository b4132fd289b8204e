// Link frame receiver

module frame_receiver
  import tortona_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic role,
  input  logic link_active,
  input  logic link_up,
  input  logic restart,

  // link receive crossing
  input  logic rx_fifo_valid,
  output logic rx_fifo_ready,
  input  link_entry_t rx_fifo_data,

  // packet buffer slot, payload and descriptor
  output logic alloc_request,
  output logic [1:0] alloc_pool,
  input  logic alloc_ack,
  input  logic [5:0] alloc_slot,
  output logic write_request,
  output logic [5:0] write_slot,
  output logic [5:0] write_word,
  output logic [63:0] write_data,
  input  logic write_ack,
  output logic descriptor_write_valid,
  output logic [5:0] descriptor_write_slot,
  output descriptor_t descriptor_write_data,
  input  logic descriptor_write_ready,
  output logic free_valid,
  output logic [5:0] free_slot,
  input  logic free_ready,

  // delivery to the engines and the registers
  output logic rx_data_valid,
  input  logic rx_data_ready,
  output logic [5:0] rx_data_slot,
  output logic [5:0] rx_data_key,
  output logic [3:0] rx_data_pid,
  output logic [9:0] rx_data_length,
  output logic rx_msg_valid,
  input  logic rx_msg_ready,
  output logic [7:0] rx_msg_code,
  output logic [31:0] rx_msg_arg,
  output logic [31:0] rx_msg_payload,
  output logic reg_rx_valid,
  input  logic reg_rx_ready,
  output logic [7:0] reg_rx_code,
  output logic [31:0] reg_rx_arg,
  output logic [31:0] reg_rx_payload,

  // link control
  output logic peer_ack_valid,
  output logic [7:0] peer_ack,
  output logic peer_nak,
  output logic init_valid,
  output logic [7:0] init_flags,
  output logic [7:0] init_ack,
  output logic [7:0] expected_seq,
  output logic ack_due,
  output logic nak_due,
  input  logic ack_sent,
  input  logic nak_sent,

  output logic [15:0] crc_error_count,
  output logic busy
);

  typedef enum logic [2:0] {
    RECEIVE_IDLE,
    RECEIVE_FRAME,
    RECEIVE_DRAIN,
    RECEIVE_DESCRIPTOR,
    RECEIVE_FREE
  } receive_state_t;

  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // acknowledge after 32 received words or 2 us
  localparam int ACK_WORDS = 32;
  localparam int ACK_CYCLES = 230;

  receive_state_t state;

  logic in_valid;
  link_entry_t in_entry;
  logic consume;

  logic [7:0] word_index;
  logic [31:0] crc;
  logic [31:0] next_crc;
  logic [31:0] header0;
  logic [31:0] header1;
  logic [31:0] pair_low;
  logic pair_low_valid;
  logic [5:0] pair_word;
  logic slot_valid;
  logic [5:0] slot;
  logic pair_written;
  logic flush_written;
  logic deliver;
  logic hand_over;

  logic delivery_pending;
  logic delivery_dropped;
  logic delivery_release;
  logic delivery_released;
  logic delivery_data_frame;
  logic delivery_register_message;
  logic [11:0] delivery_header;
  logic [31:0] delivery_argument;
  logic [31:0] delivery_payload;
  logic [5:0] delivery_slot;
  logic delivery_taken;

  logic [3:0] frame_type;
  logic [7:0] frame_seq;
  logic [1:0] frame_class;
  logic [7:0] message_code;
  logic message_has_payload;
  logic [9:0] data_length;
  logic register_message;
  logic sequenced;
  logic [7:0] seq_delta;
  logic in_order;
  logic duplicate;
  logic [8:0] expected_payload;
  logic shape_ok;
  logic crc_match;
  logic frame_good;

  logic [6:0] payload_index;
  logic payload_word;
  logic payload_in_range;
  logic pair_complete;
  logic frame_begin;
  logic frame_short;
  logic frame_end;
  logic frame_cut;
  logic frame_abort;
  logic end_error;
  logic accept_frame;
  logic flush_half;
  logic drain_done;

  logic ack_owed;
  logic ack_now;
  logic [5:0] ack_words;
  logic [7:0] ack_timer;
  logic nak_outstanding;

  // header fields
  assign frame_type = header0[31:28];
  assign frame_seq = header0[27:20];
  assign frame_class = header0[5:4];
  assign message_code = header0[11:4];
  assign message_has_payload = header0[3];
  assign data_length = header1[9:0];
  assign register_message = (message_code == MSG_REG_WRITE) | (message_code == MSG_REG_READ) | (message_code == MSG_REG_DATA);
  assign sequenced = (frame_type == FRAME_DATA) | (frame_type == FRAME_MESSAGE);

  // place the sequence number against the expected one
  assign seq_delta = frame_seq - expected_seq;
  assign in_order = seq_delta == 8'd0;
  assign duplicate = seq_delta[7];

  // check the frame's length against its header
  always_comb begin
    case (frame_type)
      FRAME_DATA: expected_payload = 9'((11'(data_length) + 11'd3) >> 2);
      FRAME_MESSAGE: expected_payload = {8'd0, message_has_payload};
      default: expected_payload = 9'd0;
    endcase
  end

  assign shape_ok = (frame_type <= FRAME_MESSAGE) & ((data_length <= 10'd512) | (frame_type != FRAME_DATA)) & ({1'b0, word_index} == expected_payload + 9'd2);

  // take words from the crossing into the input register
  assign rx_fifo_ready = ~in_valid | consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_entry <= '0;
    end else if (!link_active) begin
      in_valid <= 1'b0;
    end else if (rx_fifo_ready) begin
      in_valid <= rx_fifo_valid;
      if (rx_fifo_valid) begin
        in_entry <= rx_fifo_data;
      end
    end
  end

  // classify the word in the input register
  assign payload_index = word_index[6:0] - 7'd2;
  assign payload_word = (word_index >= 8'd2) & ~in_entry.last;
  assign payload_in_range = word_index < 8'd130;
  assign pair_complete = payload_word & payload_in_range & slot_valid & payload_index[0];

  always_comb begin
    consume = 1'b0;
    case (state)
      RECEIVE_IDLE: consume = in_valid;
      RECEIVE_FRAME: consume = in_valid & ~in_entry.start & link_active & (~pair_complete | pair_written);
      default: consume = 1'b0;
    endcase
  end

  assign frame_begin = (state == RECEIVE_IDLE) & consume & in_entry.start & ~in_entry.last;
  assign frame_short = (state == RECEIVE_IDLE) & consume & in_entry.start & in_entry.last;
  assign frame_end = (state == RECEIVE_FRAME) & consume & in_entry.last;
  assign frame_cut = (state == RECEIVE_FRAME) & in_valid & in_entry.start & link_active;
  assign frame_abort = (state == RECEIVE_FRAME) & ~link_active;

  // Run the CRC over every word but the last. The register is back at its start value
  // outside a frame, so no selection sits in front of the CRC.
  crc32_word u_crc (
    .crc(crc),
    .data(in_entry.data),
    .next_crc(next_crc)
  );

  assign crc_match = in_entry.data == ~crc;
  assign frame_good = crc_match & shape_ok;
  assign end_error = (frame_end & ~frame_good) | frame_cut | frame_short;
  assign accept_frame = frame_end & frame_good & link_up & sequenced & in_order & (slot_valid | (frame_type == FRAME_MESSAGE)) & ~delivery_pending;

  // follow the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE_IDLE;
      word_index <= '0;
      crc <= CRC_INIT;
      header0 <= '0;
      header1 <= '0;
      deliver <= 1'b0;
    end else begin
      case (state)
        RECEIVE_IDLE: begin
          if (frame_begin) begin
            state <= RECEIVE_FRAME;
            word_index <= 8'd1;
            crc <= next_crc;
            header0 <= in_entry.data;
            deliver <= 1'b0;
          end
        end
        RECEIVE_FRAME: begin
          if (frame_abort || frame_cut) begin
            state <= RECEIVE_DRAIN;
            crc <= CRC_INIT;
            deliver <= 1'b0;
          end else if (frame_end) begin
            state <= RECEIVE_DRAIN;
            crc <= CRC_INIT;
            deliver <= accept_frame;
          end else if (consume) begin
            crc <= next_crc;
            if (word_index != 8'hFF) begin
              word_index <= word_index + 8'd1;
            end
            if (word_index == 8'd1) begin
              header1 <= in_entry.data;
            end
          end
        end
        RECEIVE_DRAIN: begin
          if (drain_done) begin
            if (deliver && frame_type == FRAME_DATA) begin
              state <= RECEIVE_DESCRIPTOR;
            end else if (slot_valid && !deliver) begin
              state <= RECEIVE_FREE;
            end else begin
              state <= RECEIVE_IDLE;
            end
          end
        end
        RECEIVE_DESCRIPTOR: begin
          if (descriptor_write_ready) begin
            state <= RECEIVE_IDLE;
          end
        end
        RECEIVE_FREE: begin
          if (free_ready) begin
            state <= RECEIVE_IDLE;
          end
        end
        default: state <= RECEIVE_IDLE;
      endcase
    end
  end

  // take a slot for an in-order data frame once its first header word is in
  assign alloc_request = (state == RECEIVE_FRAME) & consume & (word_index == 8'd1) & ~in_entry.last & (frame_type == FRAME_DATA) & in_order & link_up;
  assign alloc_pool = role ? ((frame_class == 2'd2) ? POOL_CONTROL : POOL_OUT) : POOL_IN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot <= '0;
    end else if (alloc_request && alloc_ack) begin
      slot_valid <= 1'b1;
      slot <= alloc_slot;
    end else if ((state == RECEIVE_FREE && free_ready) || (state == RECEIVE_DESCRIPTOR && descriptor_write_ready)) begin
      slot_valid <= 1'b0;
    end
  end

  // pair payload words into buffer words, low word first; a frame that ends on a low
  // word writes it alone while draining
  assign flush_half = (state == RECEIVE_DRAIN) & deliver & (frame_type == FRAME_DATA) & pair_low_valid;
  assign drain_done = ~flush_half | flush_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
      pair_low_valid <= 1'b0;
      pair_word <= '0;
    end else if (frame_begin) begin
      pair_low_valid <= 1'b0;
    end else if (state == RECEIVE_FRAME && consume && payload_word && payload_in_range && !payload_index[0]) begin
      pair_low <= in_entry.data;
      pair_low_valid <= 1'b1;
      pair_word <= payload_index[6:1];
    end else if ((state == RECEIVE_FRAME && consume && pair_complete) || (flush_half && flush_written)) begin
      pair_low_valid <= 1'b0;
    end
  end

  // write straight from the input register, which holds its word until the write is taken
  assign write_request = ((state == RECEIVE_FRAME) & in_valid & ~in_entry.start & link_active & pair_complete & ~pair_written) | (flush_half & ~flush_written);
  assign write_slot = slot;
  assign write_word = flush_half ? pair_word : payload_index[6:1];
  assign write_data = {flush_half ? 32'd0 : in_entry.data, pair_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_written <= 1'b0;
      flush_written <= 1'b0;
    end else begin
      pair_written <= (state == RECEIVE_FRAME) & ~consume & (pair_written | (write_request & write_ack));
      flush_written <= flush_half & (flush_written | (write_request & write_ack)) & ~drain_done;
    end
  end

  // record the descriptor
  assign descriptor_write_valid = state == RECEIVE_DESCRIPTOR;
  assign descriptor_write_slot = slot;
  assign descriptor_write_data.length = data_length;
  assign descriptor_write_data.pid = header0[3:0];
  assign descriptor_write_data.crc16 = header1[31:16];
  assign descriptor_write_data.key = header1[15:10];

  // Hold a taken frame for its engine or the registers and go on reading frames meanwhile.
  // A delivery can wait for replay space, which only the acknowledgements behind it free, so
  // a sequenced frame that ends while one waits is dropped without a NAK and comes back in
  // the peer's replay.
  assign hand_over = ((state == RECEIVE_DRAIN) & drain_done & deliver & (frame_type != FRAME_DATA)) | ((state == RECEIVE_DESCRIPTOR) & descriptor_write_ready);
  assign delivery_taken = (rx_data_valid & rx_data_ready) | (rx_msg_valid & rx_msg_ready) | (reg_rx_valid & reg_rx_ready);

  // Drop a delivery that still waits when the link restarts, because the restart discards the
  // frames of the earlier round, and give a data frame's slot back.
  assign delivery_release = delivery_dropped & delivery_data_frame & (state != RECEIVE_FREE);
  assign delivery_released = delivery_dropped & (~delivery_data_frame | (delivery_release & free_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivery_pending <= 1'b0;
      delivery_dropped <= 1'b0;
    end else if (hand_over) begin
      delivery_pending <= 1'b1;
    end else if (delivery_taken || delivery_released) begin
      delivery_pending <= 1'b0;
      delivery_dropped <= 1'b0;
    end else if (restart && delivery_pending) begin
      delivery_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivery_data_frame <= 1'b0;
      delivery_register_message <= 1'b0;
      delivery_header <= '0;
      delivery_argument <= '0;
      delivery_payload <= '0;
      delivery_slot <= '0;
    end else if (hand_over) begin
      delivery_data_frame <= frame_type == FRAME_DATA;
      delivery_register_message <= (frame_type == FRAME_MESSAGE) & register_message;
      delivery_header <= header0[11:0];
      delivery_argument <= header1;
      delivery_payload <= pair_low;
      delivery_slot <= slot;
    end
  end

  assign rx_data_valid = delivery_pending & ~delivery_dropped & delivery_data_frame;
  assign rx_data_slot = delivery_slot;
  assign rx_data_key = delivery_argument[15:10];
  assign rx_data_pid = delivery_header[3:0];
  assign rx_data_length = delivery_argument[9:0];

  assign rx_msg_valid = delivery_pending & ~delivery_dropped & ~delivery_data_frame & ~delivery_register_message;
  assign rx_msg_code = delivery_header[11:4];
  assign rx_msg_arg = delivery_argument;
  assign rx_msg_payload = delivery_payload;

  assign reg_rx_valid = delivery_pending & ~delivery_dropped & delivery_register_message;
  assign reg_rx_code = delivery_header[11:4];
  assign reg_rx_arg = delivery_argument;
  assign reg_rx_payload = delivery_payload;

  assign free_valid = (state == RECEIVE_FREE) | delivery_release;
  assign free_slot = (state == RECEIVE_FREE) ? slot : delivery_slot;

  // pass acknowledgements and initialisation frames on, one cycle after the frame ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_ack_valid <= 1'b0;
      peer_nak <= 1'b0;
      init_valid <= 1'b0;
    end else begin
      peer_ack_valid <= frame_end & frame_good & link_up & (frame_type != FRAME_INIT);
      peer_nak <= frame_end & frame_good & link_up & (frame_type == FRAME_NAK);
      init_valid <= frame_end & frame_good & link_active & (frame_type == FRAME_INIT);
    end
  end

  // The fields come straight from the first header word. It holds the ended frame's word
  // while the valids pulse, since a frame is drained for a cycle before the next one begins.
  assign peer_ack = header0[19:12];
  assign init_ack = header0[19:12];
  assign init_flags = header0[7:0];

  // advance the expected sequence number on every accepted frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_seq <= '0;
    end else if (restart) begin
      expected_seq <= '0;
    end else if (accept_frame) begin
      expected_seq <= expected_seq + 8'd1;
    end
  end

  // owe an acknowledgement for accepted frames and a prompt one for duplicates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_owed <= 1'b0;
      ack_now <= 1'b0;
      ack_words <= '0;
      ack_timer <= '0;
    end else if (!link_active || restart) begin
      ack_owed <= 1'b0;
      ack_now <= 1'b0;
      ack_words <= '0;
      ack_timer <= '0;
    end else begin
      if (accept_frame) begin
        ack_owed <= 1'b1;
      end else if (ack_sent) begin
        ack_owed <= 1'b0;
      end

      if (frame_end && frame_good && link_up && sequenced && duplicate) begin
        ack_now <= 1'b1;
      end else if (ack_sent) begin
        ack_now <= 1'b0;
      end

      if (ack_sent) begin
        ack_words <= '0;
      end else if (consume && link_up && ack_words != 6'(ACK_WORDS)) begin
        ack_words <= ack_words + 6'd1;
      end

      if (ack_sent || !ack_owed) begin
        ack_timer <= '0;
      end else if (ack_timer != 8'(ACK_CYCLES)) begin
        ack_timer <= ack_timer + 8'd1;
      end
    end
  end

  assign ack_due = ack_now | (ack_owed & ((ack_words == 6'(ACK_WORDS)) | (ack_timer == 8'(ACK_CYCLES))));

  // ask for a replay once per gap or damaged frame, until an in-order frame arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nak_due <= 1'b0;
      nak_outstanding <= 1'b0;
    end else if (!link_active || restart) begin
      nak_due <= 1'b0;
      nak_outstanding <= 1'b0;
    end else if (accept_frame) begin
      nak_due <= 1'b0;
      nak_outstanding <= 1'b0;
    end else if (link_up && !nak_outstanding && (end_error || (frame_end && frame_good && sequenced && !in_order && !duplicate))) begin
      nak_due <= 1'b1;
      nak_outstanding <= 1'b1;
    end else if (nak_sent) begin
      nak_due <= 1'b0;
    end
  end

  // count damaged frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error_count <= '0;
    end else if (end_error) begin
      crc_error_count <= crc_error_count + 16'd1;
    end
  end

  assign busy = in_valid | (state != RECEIVE_IDLE) | delivery_pending | ack_owed | ack_now | nak_due | peer_ack_valid | init_valid;

endmodule
