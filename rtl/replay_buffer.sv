// Replay buffer for sequenced link frames

module replay_buffer
  import tortona_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // link state and acknowledgements
  input  logic link_up,
  input  logic restart,
  input  logic resume,
  input  logic [7:0] resume_ack,
  input  logic peer_ack_valid,
  input  logic [7:0] peer_ack,
  input  logic peer_nak,

  // data frames
  input  logic tx_data_valid,
  output logic tx_data_ready,
  input  logic [5:0] tx_data_slot,
  input  logic [1:0] tx_data_class,
  output logic tx_data_done_valid,
  input  logic tx_data_done_ready,
  output logic [5:0] tx_data_done_slot,

  // messages: port 0 engines, port 1 registers
  input  logic [1:0] message_valid,
  output logic [1:0] message_ready,
  input  logic [1:0][7:0] message_code,
  input  logic [1:0][31:0] message_arg,
  input  logic [1:0] message_has_payload,
  input  logic [1:0][31:0] message_payload,

  // packet buffer descriptor and read port
  output logic [5:0] descriptor_slot,
  input  descriptor_t descriptor,
  input  logic descriptor_valid,
  output logic read_request,
  output logic [5:0] read_slot,
  output logic [5:0] read_word,
  input  logic read_ack,
  input  logic [63:0] read_data,
  input  logic read_data_valid,

  // replay SRAM port
  output logic ram_request,
  output logic ram_write,
  output logic [8:0] ram_address,
  output logic [31:0] ram_write_data,
  input  logic [7:0] ram_read_length,

  // transmitter
  output logic stored_pending,
  input  logic stream_read,
  input  logic stream_idle,

  output logic intake_idle,
  output logic [15:0] replay_count,
  output logic busy
);

  typedef enum logic [2:0] {
    INTAKE_IDLE,
    INTAKE_ACCEPT,
    INTAKE_MESSAGE,
    INTAKE_HEADER,
    INTAKE_PAYLOAD,
    INTAKE_DONE
  } intake_state_t;

  // 20 us without progress
  localparam int REPLAY_CYCLES = 2300;
  localparam int WINDOW = 127;

  intake_state_t intake_state;

  // pointers carry a wrap bit above the 512-word address
  logic [9:0] head;
  logic [9:0] tail;
  logic [9:0] send;
  logic [7:0] next_seq;
  logic [7:0] oldest_seq;
  logic [7:0] acked_seq;
  logic [9:0] tail_distance;
  logic [9:0] send_distance;
  logic send_behind;
  logic [9:0] used_words;
  logic [9:0] used_seen;
  logic message_committed;
  logic window_open;

  logic message_turn;
  logic message_source;
  logic message_pick;
  logic message_any;
  logic [7:0] message_words;
  logic message_fits;
  logic start_message;

  descriptor_t offer_descriptor;
  logic [5:0] offer_slot;
  logic offer_seen;
  logic [7:0] offer_payload_words;
  logic data_fits;
  logic start_data;

  logic [1:0] data_class;
  logic [7:0] frame_words;
  logic [6:0] read_total;
  logic [6:0] read_count;
  logic [7:0] offset;
  logic [31:0] intake_word;
  logic intake_write_wanted;
  logic intake_grant;
  logic last_intake_word;

  logic [63:0] copy_buffer;
  logic copy_full;
  logic copy_high;
  logic copy_reading;
  logic copy_emptying;

  logic [1:0] walk_stage;
  logic walk_wanted;
  logic walk_read;
  logic [7:0] walk_length;

  logic [7:0] ack_offset;
  logic [7:0] ack_limit;
  logic ack_usable;
  logic [7:0] resume_offset;
  logic resume_usable;
  logic ack_progress;
  logic replay_pending;
  logic [11:0] replay_timer;
  logic replay_start;
  logic catch_up;
  logic replay_counted;

  // An acknowledgement that arrives after a replay began can free frames the replay
  // has not yet passed. Keep the words from the send pointer on until it catches up,
  // so the intake never overwrites a frame that is being read.
  assign tail_distance = head - tail;
  assign send_distance = head - send;
  assign send_behind = send_distance > tail_distance;
  assign used_words = send_behind ? send_distance : tail_distance;

  // Judge space from last cycle's count. Only a commit makes that count too low, so the
  // intake waits one cycle after storing a message; a data frame passes its done state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_seen <= '0;
      message_committed <= 1'b0;
    end else begin
      used_seen <= used_words;
      message_committed <= (intake_state == INTAKE_MESSAGE) & intake_grant & last_intake_word;
    end
  end

  // limit the frames in flight
  assign window_open = (next_seq - oldest_seq) < 8'(WINDOW);

  // pick a message port, taking turns when both ask
  assign message_any = |message_valid;
  assign message_pick = message_valid[message_turn] ? message_turn : ~message_turn;
  assign message_words = message_has_payload[message_pick] ? 8'd3 : 8'd2;
  assign message_fits = ({1'b0, used_seen} + {3'd0, message_words}) <= 11'd512;

  // Snapshot the slot on offer and its descriptor, valid from the second cycle of the offer,
  // and keep both from the start cycle on while that frame is built, because an engine's read
  // may take the shared port in the start cycle. The slot is compared too, because an engine may
  // put a control frame ahead of the data frame that it offered a cycle before.
  assign descriptor_slot = tx_data_slot;
  assign offer_payload_words = 8'((11'(offer_descriptor.length) + 11'd3) >> 2);
  assign data_fits = ({1'b0, used_seen} + {3'd0, offer_payload_words} + 11'd2) <= 11'd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_descriptor <= '0;
      offer_slot <= '0;
      offer_seen <= 1'b0;
    end else if (intake_state == INTAKE_IDLE && !start_data) begin
      offer_descriptor <= descriptor;
      offer_slot <= tx_data_slot;
      offer_seen <= tx_data_valid & descriptor_valid;
    end else begin
      offer_seen <= 1'b0;
    end
  end

  // messages and control go ahead of data
  assign start_message = (intake_state == INTAKE_IDLE) & ~message_committed & link_up & window_open & message_any & message_fits;
  assign start_data = (intake_state == INTAKE_IDLE) & ~message_committed & link_up & window_open & ~message_any & tx_data_valid & offer_seen & (tx_data_slot == offer_slot) & data_fits;
  assign tx_data_ready = intake_state == INTAKE_ACCEPT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_state <= INTAKE_IDLE;
      message_turn <= 1'b0;
      message_source <= 1'b0;
      data_class <= '0;
      frame_words <= '0;
      offset <= '0;
    end else begin
      case (intake_state)
        INTAKE_IDLE: begin
          offset <= '0;
          if (start_message) begin
            intake_state <= INTAKE_MESSAGE;
            message_source <= message_pick;
            frame_words <= message_words;
          end else if (start_data) begin
            intake_state <= INTAKE_ACCEPT;
            data_class <= tx_data_class;
            frame_words <= offer_payload_words + 8'd2;
          end
        end
        INTAKE_ACCEPT: begin
          intake_state <= INTAKE_HEADER;
        end
        INTAKE_MESSAGE: begin
          if (intake_grant) begin
            offset <= offset + 8'd1;
            if (last_intake_word) begin
              intake_state <= INTAKE_IDLE;
              message_turn <= ~message_source;
            end
          end
        end
        INTAKE_HEADER: begin
          if (intake_grant) begin
            offset <= offset + 8'd1;
            if (offset == 8'd1) begin
              intake_state <= INTAKE_PAYLOAD;
            end
          end
        end
        INTAKE_PAYLOAD: begin
          if (intake_grant) begin
            offset <= offset + 8'd1;
          end
          if (offset == frame_words && !copy_full && !copy_reading) begin
            intake_state <= INTAKE_DONE;
          end
        end
        INTAKE_DONE: begin
          if (tx_data_done_ready) begin
            intake_state <= INTAKE_IDLE;
          end
        end
        default: intake_state <= INTAKE_IDLE;
      endcase
    end
  end

  assign last_intake_word = offset == (frame_words - 8'd1);
  assign message_ready = {2{(intake_state == INTAKE_MESSAGE) & intake_grant & last_intake_word}} & {message_source, ~message_source};
  assign tx_data_done_valid = intake_state == INTAKE_DONE;
  assign tx_data_done_slot = offer_slot;
  assign intake_idle = (intake_state == INTAKE_IDLE) | (intake_state == INTAKE_DONE);

  // compose the word to store; the length field holds the frame's size until it is sent
  always_comb begin
    intake_word = '0;
    case (intake_state)
      INTAKE_MESSAGE: begin
        case (offset[1:0])
          2'd0: intake_word = {FRAME_MESSAGE, next_seq, frame_words, message_code[message_source], message_has_payload[message_source], 3'd0};
          2'd1: intake_word = message_arg[message_source];
          default: intake_word = message_payload[message_source];
        endcase
      end
      INTAKE_HEADER: begin
        if (offset[0]) begin
          intake_word = {offer_descriptor.crc16, offer_descriptor.key, offer_descriptor.length};
        end else begin
          intake_word = {FRAME_DATA, next_seq, frame_words, 6'd0, data_class, offer_descriptor.pid};
        end
      end
      default: intake_word = copy_high ? copy_buffer[63:32] : copy_buffer[31:0];
    endcase
  end

  assign intake_write_wanted = (intake_state == INTAKE_MESSAGE) | (intake_state == INTAKE_HEADER) | ((intake_state == INTAKE_PAYLOAD) & copy_full);

  // copy the payload from the packet buffer, one buffer word in hand at a time
  assign read_total = 7'((11'(offer_descriptor.length) + 11'd7) >> 3);
  assign copy_emptying = copy_full & intake_grant & (copy_high | last_intake_word);
  assign read_request = (intake_state == INTAKE_PAYLOAD) & (read_count != read_total) & ~copy_reading & (~copy_full | copy_emptying);
  assign read_slot = offer_slot;
  assign read_word = read_count[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      copy_reading <= 1'b0;
      copy_full <= 1'b0;
      copy_high <= 1'b0;
      copy_buffer <= '0;
    end else if (intake_state == INTAKE_IDLE) begin
      read_count <= '0;
      copy_reading <= 1'b0;
      copy_full <= 1'b0;
      copy_high <= 1'b0;
    end else begin
      if (read_request && read_ack) begin
        read_count <= read_count + 7'd1;
        copy_reading <= 1'b1;
      end else if (copy_reading && read_data_valid) begin
        copy_reading <= 1'b0;
      end

      if (copy_reading && read_data_valid) begin
        copy_buffer <= read_data;
        copy_full <= 1'b1;
        copy_high <= 1'b0;
      end else if (copy_emptying) begin
        copy_full <= 1'b0;
      end else if (copy_full && intake_grant) begin
        copy_high <= 1'b1;
      end
    end
  end

  // share the SRAM port: stream reads first, then the free walk, then stores
  assign walk_read = walk_wanted & ~stream_read;
  assign intake_grant = intake_write_wanted & ~stream_read & ~walk_read;

  assign ram_request = stream_read | walk_read | intake_grant;
  assign ram_write = ~stream_read & ~walk_read;
  assign ram_address = stream_read ? send[8:0] : (walk_read ? tail[8:0] : head[8:0] + {1'b0, offset});
  assign ram_write_data = intake_word;

  // commit a frame once its last word is stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      next_seq <= '0;
    end else if (restart) begin
      head <= '0;
      next_seq <= '0;
    end else if ((intake_state == INTAKE_MESSAGE && intake_grant && last_intake_word) || (intake_state == INTAKE_PAYLOAD && offset == frame_words && !copy_full && !copy_reading)) begin
      head <= head + {2'd0, frame_words};
      next_seq <= next_seq + 8'd1;
    end
  end

  // free acknowledged frames from the oldest on, reading each one's length
  assign walk_wanted = (walk_stage == 2'd0) & (oldest_seq != acked_seq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_stage <= '0;
      walk_length <= '0;
      tail <= '0;
      oldest_seq <= '0;
    end else if (restart) begin
      walk_stage <= '0;
      tail <= '0;
      oldest_seq <= '0;
    end else begin
      case (walk_stage)
        2'd0: begin
          if (walk_read) begin
            walk_stage <= 2'd1;
          end
        end
        2'd1: begin
          walk_length <= ram_read_length;
          walk_stage <= 2'd2;
        end
        default: begin
          tail <= tail + {2'd0, walk_length};
          oldest_seq <= oldest_seq + 8'd1;
          walk_stage <= 2'd0;
        end
      endcase
    end
  end

  // accept a cumulative acknowledgement that lies between the last one and the next number
  assign ack_offset = peer_ack - acked_seq;
  assign ack_limit = next_seq - acked_seq;
  assign ack_usable = ack_offset <= ack_limit;
  assign ack_progress = peer_ack_valid & link_up & ack_usable & (ack_offset != 8'd0);
  assign resume_offset = resume_ack - acked_seq;
  assign resume_usable = resume_offset <= ack_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acked_seq <= '0;
    end else if (restart) begin
      acked_seq <= '0;
    end else if (resume && resume_usable) begin
      acked_seq <= resume_ack;
    end else if (ack_progress) begin
      acked_seq <= peer_ack;
    end
  end

  // replay on a NAK, after a resume, or when nothing moves for the timer's span
  assign replay_start = replay_pending & stream_idle & ~stream_read & (walk_stage == 2'd0) & (oldest_seq == acked_seq);
  assign catch_up = send_behind & stream_idle & ~stream_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_pending <= 1'b0;
      replay_timer <= '0;
    end else if (restart) begin
      replay_pending <= 1'b0;
      replay_timer <= '0;
    end else begin
      if (resume || (peer_nak && link_up && ack_usable)) begin
        replay_pending <= 1'b1;
      end else if (replay_timer == 12'(REPLAY_CYCLES - 1)) begin
        replay_pending <= 1'b1;
      end else if (replay_start) begin
        replay_pending <= 1'b0;
      end

      if (!link_up || oldest_seq == next_seq || ack_progress || replay_pending || replay_timer == 12'(REPLAY_CYCLES - 1)) begin
        replay_timer <= '0;
      end else begin
        replay_timer <= replay_timer + 12'd1;
      end
    end
  end

  // send from the oldest frame again, skip frames freed behind the send pointer, or
  // step past each word read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send <= '0;
    end else if (restart) begin
      send <= '0;
    end else if (replay_start || catch_up) begin
      send <= tail;
    end else if (stream_read) begin
      send <= send + 10'd1;
    end
  end

  // count replays that send a frame again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_counted <= 1'b0;
      replay_count <= '0;
    end else begin
      replay_counted <= replay_start & (send != tail) & ~send_behind;
      if (replay_counted) begin
        replay_count <= replay_count + 16'd1;
      end
    end
  end

  // Register the offer to the transmitter to keep the pointer arithmetic off the SRAM port.
  // A late 1 is harmless: the words from the send pointer on are kept, and the pointer
  // reaches the head only by a read, which the transmitter follows with two busy cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_pending <= 1'b0;
    end else begin
      stored_pending <= link_up & ~restart & (send != head) & ~replay_pending & ~send_behind & ~replay_start & ~catch_up;
    end
  end

  assign busy = (intake_state != INTAKE_IDLE) | (walk_stage != 2'd0) | (oldest_seq != next_seq) | (oldest_seq != acked_seq) | replay_pending | replay_counted;

endmodule
