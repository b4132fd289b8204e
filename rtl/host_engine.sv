// Host-side transaction engine

module host_engine
  import tortona_pkg::*;
#(
  parameter int ENDPOINT_ENTRIES = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic role,
  input  logic clock_on,
  output logic clock_request,
  input  logic utmi_rx_busy_sync,

  // UTMI receive crossing
  input  logic utmi_rx_valid,
  output logic utmi_rx_ready,
  input  utmi_entry_t utmi_rx_data,

  // UTMI transmit crossing
  output logic utmi_tx_valid,
  input  logic utmi_tx_ready,
  output utmi_entry_t utmi_tx_data,

  // endpoint table
  output logic match_valid,
  output logic [1:0] match_scope,
  output logic [6:0] match_address,
  output logic [3:0] match_endpoint,
  output logic match_direction,
  input  logic match_hit,
  input  logic [5:0] match_key,
  input  endpoint_hot_t match_hot,
  input  endpoint_state_t token_state,
  output logic token_write,
  output endpoint_state_t token_write_state,
  output logic update_valid,
  output logic [5:0] update_key,
  input  logic update_ready,
  input  logic update_present,
  input  endpoint_state_t update_state,
  input  endpoint_hot_t update_hot,
  input  logic [6:0] update_address,
  input  logic [7:0] update_interface,
  output logic update_write,
  output endpoint_state_t update_write_state,
  output endpoint_hot_t update_write_hot,
  input  logic scan_valid,
  input  logic [5:0] scan_key,
  output logic scan_clear,

  // packet buffer
  output logic buffer_rd_req,
  output logic [5:0] buffer_rd_slot,
  output logic [5:0] buffer_rd_word,
  input  logic buffer_rd_ack,
  input  logic [63:0] buffer_rd_data,
  input  logic buffer_rd_data_valid,
  output logic buffer_wr_req,
  output logic [5:0] buffer_wr_slot,
  output logic [5:0] buffer_wr_word,
  output logic [63:0] buffer_wr_data,
  input  logic buffer_wr_ack,
  output logic desc_wr_valid,
  output logic [5:0] desc_wr_slot,
  output descriptor_t desc_wr_data,
  output logic desc_rd_request,
  output logic [5:0] desc_rd_slot,
  input  descriptor_t desc_rd_data,
  output logic alloc_req,
  output logic [1:0] alloc_pool,
  input  logic alloc_ack,
  input  logic [5:0] alloc_slot,
  output logic free_valid,
  output logic [5:0] free_slot,
  input  logic [2:0][5:0] pool_free_count,

  // link framer
  output logic tx_data_valid,
  input  logic tx_data_ready,
  output logic [5:0] tx_data_slot,
  output logic [1:0] tx_data_class,
  input  logic tx_data_done_valid,
  input  logic [5:0] tx_data_done_slot,
  output logic tx_msg_valid,
  input  logic tx_msg_ready,
  output logic [7:0] tx_msg_code,
  output logic [31:0] tx_msg_arg,
  output logic tx_msg_has_payload,
  output logic [31:0] tx_msg_payload,
  input  logic rx_msg_valid,
  output logic rx_msg_ready,
  input  logic [7:0] rx_msg_code,
  input  logic [31:0] rx_msg_arg,
  input  logic rx_data_valid,
  output logic rx_data_ready,
  input  logic [5:0] rx_data_slot,
  input  logic [5:0] rx_data_key,
  input  logic [3:0] rx_data_pid,
  input  logic [9:0] rx_data_length,
  input  logic link_up,
  input  logic link_restart,
  input  logic link_rx_busy,

  // bus events
  input  logic bus_event_valid,
  input  logic [3:0] bus_event_code,
  output logic bus_event_ready,
  output logic remote_event_valid,
  output logic [3:0] remote_event_code,

  // statistics
  output logic [31:0] stat_tokens,
  output logic [31:0] stat_naks,
  output logic [7:0] stat_token_latency_max,
  output logic [10:0] frame_number,
  output logic endpoint_error
);

  localparam int N = ENDPOINT_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENDPOINT_ENTRIES);

  typedef enum logic [3:0] {
    OP_POP,
    OP_APPEND,
    OP_RESULT,
    OP_SPLIT_RESULT,
    OP_RELEASE,
    OP_SETUP_DONE,
    OP_READ,
    OP_FLUSH_COUNT,
    OP_RESET,
    OP_RESTART,
    OP_FORWARD
  } operation_t;

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_DISCARD,
    RECEIVE_OUT,
    RECEIVE_SETUP
  } receive_mode_t;

  typedef enum logic [3:0] {
    MOVER_IDLE,
    MOVER_READ_STATE,
    MOVER_READ_STORE,
    MOVER_WAIT_STORE,
    MOVER_CHECK,
    MOVER_SCAN,
    MOVER_SCAN_WAIT,
    MOVER_RESET_KEY,
    MOVER_RESET_MESSAGE,
    MOVER_CONTROL_COUNT,
    MOVER_CONTROL_MESSAGE,
    MOVER_ALLOCATE,
    MOVER_WRITE,
    MOVER_QUEUE
  } mover_state_t;

  // lowest set bit of a slot vector
  function automatic logic [5:0] lowest_slot(input logic [63:0] vector);
    logic [5:0] index;
    index = '0;
    for (int i = 63; i >= 0; i--) begin
      if (vector[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  // lowest entry with a SETUP in the store
  function automatic logic [5:0] lowest_key(input logic [N-1:0] vector);
    logic [5:0] index;
    index = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = 6'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] answer_of(input logic [3:0] pid);
    case (pid)
      PID_ACK: return ANSWER_ACK;
      PID_NAK: return ANSWER_NAK;
      PID_STALL: return ANSWER_STALL;
      PID_ERR: return ANSWER_ERR;
      default: return ANSWER_NONE;
    endcase
  endfunction

  function automatic logic [3:0] pid_of(input logic [2:0] answer);
    case (answer)
      ANSWER_ACK: return PID_ACK;
      ANSWER_NAK: return PID_NAK;
      ANSWER_STALL: return PID_STALL;
      ANSWER_ERR: return PID_ERR;
      default: return PID_NYET;
    endcase
  endfunction

  function automatic utmi_entry_t handshake(input logic [3:0] pid);
    return {UTMI_HANDSHAKE, 20'd0, pid};
  endfunction

  function automatic utmi_entry_t arm(input logic [3:0] pid);
    return {UTMI_CONTROL, 16'd0, pid, UTMI_CONTROL_ARM};
  endfunction

  logic active;

  // receive intake
  utmi_kind_t rx_kind;
  logic rx_take;
  logic intake_open;
  logic abort_receive;

  // split token before the token
  logic split_valid;
  logic split_complete;
  logic split_periodic;

  // token pipeline
  logic token_stage0;
  logic token_stage1;
  logic token_stage2;
  logic token_stage3;
  logic token_stage4;
  logic token_busy;
  logic [3:0] token_pid;
  logic [6:0] token_address;
  logic [3:0] token_endpoint;
  logic token_split;
  logic token_complete;
  logic token_periodic;
  logic [7:0] token_age;
  descriptor_t head_descriptor;
  logic speculative_read;

  // stage 3 decision
  logic is_in;
  logic is_out;
  logic is_setup;
  logic is_ping;
  logic is_control;
  logic entry_usable;
  logic key_setup_pending;
  logic room;
  logic nyet_after;
  logic decide_respond;
  utmi_entry_t decide_entry;
  logic decide_nak;
  logic decide_stream;
  logic decide_pop_after;
  logic decide_await;
  logic decide_marker_pop;
  logic decide_marker_halt;
  logic decide_marker_dead;
  receive_mode_t decide_receive;
  logic decide_reserve_count;
  logic decide_reserve_credit;
  logic decide_write;
  endpoint_state_t decide_state;

  // transmit register
  utmi_entry_t tx_entry;
  logic tx_entry_valid;
  logic tx_taken;
  logic tx_load;
  utmi_entry_t tx_next;
  logic tx_next_valid;
  logic tx_next_first;
  logic tx_next_nak;
  logic response_first;
  logic response_nak;

  // IN stream
  logic stream_active;
  logic [5:0] stream_slot;
  logic [5:0] stream_key;
  logic [9:0] stream_entries;
  logic stream_odd;
  logic [15:0] stream_crc;
  logic [6:0] stream_words_to_read;
  logic [5:0] stream_read_word;
  logic stream_end_pending;
  logic stream_pop_after;
  logic stream_await;
  logic stream_read_request;
  logic stream_data_in;
  logic stream_emit_word;
  logic stream_emit_end;
  logic read_outstanding;
  logic [63:0] current_word;
  logic current_valid;
  logic [1:0] current_part;
  logic word_done;
  logic [6:0] stream_words_total;

  // host handshake after IN data
  logic await_ack;
  logic [5:0] await_key;

  // OUT and SETUP data
  receive_mode_t receive_mode;
  logic [5:0] receive_key;
  logic [5:0] receive_slot;
  logic receive_slot_valid;
  logic receive_control;
  logic receive_reserved_count;
  logic [3:0] receive_pid;
  logic [10:0] receive_bytes;
  logic receive_overflow;
  logic pack_dirty;
  logic [63:0] pack_word;
  logic receive_storing;
  logic word_complete;
  logic write_pending;
  logic [5:0] write_slot;
  logic [5:0] write_word;
  logic receive_write_go;
  logic finish_pending;
  logic finish_good;
  logic finish_is_out;
  logic [15:0] finish_crc;
  logic finish_step;
  logic finish_queue;
  logic finish_refund;
  logic finish_op_pending;
  operation_t finish_op;

  // credits and frames toward the framer
  logic [4:0] out_credit;
  logic out_credit_take;
  logic out_credit_return;
  logic out_credit_refund;
  logic control_credit_take;
  logic control_credit_return;
  logic control_credit_refund;
  logic [2:0] control_credit;
  logic [5:0] out_queued;
  logic out_done;
  logic data_fifo_push;
  logic data_fifo_pop;
  logic [5:0] data_fifo_head;
  logic data_fifo_empty;
  logic unused_data_fifo_full;
  logic [3:0] data_fifo_count;
  logic control_fifo_push;
  logic [5:0] control_fifo_push_slot;
  logic control_fifo_pop;
  logic [5:0] control_fifo_head;
  logic control_fifo_empty;
  logic control_fifo_full;
  logic [2:0] unused_control_fifo_count;
  logic drain_fifos;
  logic offer_control;

  // slots to free
  logic restart_free;
  logic free_push;
  logic [5:0] free_push_slot;
  logic free_pick;
  logic [5:0] free_head;
  logic free_empty;
  logic free_full;
  logic [3:0] unused_free_count;
  logic release_pick;
  logic [11:0] release_head;
  logic release_empty;
  logic unused_release_full;
  logic [3:0] release_count;
  logic [3:0] quiet_count;
  logic quiet_pick;

  // link events
  logic event_push;
  logic [17:0] event_push_data;
  logic [1:0] event_push_kind;
  logic event_pop;
  logic [17:0] event_head;
  logic event_empty;
  logic event_full;
  logic [2:0] unused_event_count;
  logic event_is_data;
  logic event_is_operation;
  logic [1:0] event_kind;

  // operations on the endpoint state
  logic op_busy;
  logic op_issued;
  logic op_done;
  logic op_request;
  operation_t op_code;
  logic [5:0] op_key;
  logic [5:0] op_slot;
  logic [3:0] op_pid;
  logic op_empty;
  logic [15:0] op_crc;
  logic op_flip;
  logic op_halt;
  logic op_dead;
  logic op_again;
  logic op_for_mover;
  logic mover_op_done;
  operation_t request_code;
  logic [5:0] request_key;
  logic [5:0] request_slot;
  logic [3:0] request_pid;
  logic request_empty;
  logic request_flip;
  logic request_halt;
  logic request_dead;
  logic grant_restart;
  logic grant_finish;
  logic grant_pop;
  logic grant_event;
  logic grant_mover;
  logic pop_pending;
  logic [5:0] pop_key;
  logic pop_flip;
  logic pop_halt;
  logic pop_dead;
  endpoint_state_t new_state;
  endpoint_hot_t new_hot;
  logic write_back;
  logic release_add;
  logic [5:0] release_add_slot;
  logic result_control;
  logic op_key_pending;
  logic result_stale;
  logic [N-1:0] setup_pending;

  // restart walk
  logic restart_walk;
  logic [5:0] restart_key;

  // SETUP mover
  mover_state_t mover_state;
  logic mover_start;
  logic [5:0] mover_key;
  logic [15:0] mover_crc;
  logic [6:0] mover_address;
  logic [63:0] mover_word;
  logic mover_stale;
  logic [5:0] mover_slot;
  logic mover_match;
  logic [1:0] mover_scope;
  logic mover_read_go;
  logic mover_write_go;
  logic mover_descriptor_go;
  logic mover_op_request;
  operation_t mover_op;
  logic [5:0] mover_op_key;
  logic [6:0] transfer_number;
  logic clear_halt_request;
  logic set_interface_request;
  logic set_configuration_request;
  logic reset_skipped;

  // messages
  logic message_load;
  logic mover_message;
  logic bus_message;
  logic [7:0] message_code;
  logic [31:0] message_arg;

  assign active = ~role;

  // receive intake
  assign rx_kind = utmi_rx_data.kind;
  assign token_busy = token_stage0 | token_stage1 | token_stage2 | token_stage3 | token_stage4;
  assign abort_receive = utmi_rx_valid & ((receive_mode == RECEIVE_OUT) | (receive_mode == RECEIVE_SETUP)) & ((rx_kind == UTMI_TOKEN) | (rx_kind == UTMI_SOF) | (rx_kind == UTMI_SPLIT) | (rx_kind == UTMI_HANDSHAKE));
  assign intake_open = active & clock_on & ~token_busy & ~stream_active & ~tx_entry_valid & ~finish_pending & ~finish_op_pending & ~write_pending & ~pop_pending & ~abort_receive;
  assign utmi_rx_ready = intake_open;
  assign rx_take = utmi_rx_valid & intake_open;

  // remember a split token for the token after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_complete <= 1'b0;
      split_periodic <= 1'b0;
    end else if (rx_take) begin
      split_valid <= rx_kind == UTMI_SPLIT;
      if (rx_kind == UTMI_SPLIT) begin
        split_complete <= utmi_rx_data.data[11];
        split_periodic <= utmi_rx_data.data[21];
      end
    end
  end

  // frame number of the last SOF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (rx_take & (rx_kind == UTMI_SOF)) begin
      frame_number <= utmi_rx_data.data[14:4];
    end
  end

  // step the token through match, reads, capture and answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_stage0 <= 1'b0;
      token_stage1 <= 1'b0;
      token_stage2 <= 1'b0;
      token_stage3 <= 1'b0;
      token_stage4 <= 1'b0;
      token_pid <= '0;
      token_address <= '0;
      token_endpoint <= '0;
      token_split <= 1'b0;
      token_complete <= 1'b0;
      token_periodic <= 1'b0;
      token_age <= '0;
    end else begin
      token_stage0 <= rx_take & (rx_kind == UTMI_TOKEN);
      token_stage1 <= token_stage0;
      token_stage2 <= token_stage1;
      token_stage3 <= token_stage2;
      token_stage4 <= token_stage3;
      if (rx_take & (rx_kind == UTMI_TOKEN)) begin
        token_pid <= utmi_rx_data.data[3:0];
        token_address <= utmi_rx_data.data[10:4];
        token_endpoint <= utmi_rx_data.data[14:11];
        token_split <= split_valid;
        token_complete <= split_complete;
        token_periodic <= split_periodic;
        token_age <= '0;
      end else if (token_age != 8'hff) begin
        token_age <= token_age + 1'b1;
      end
    end
  end

  // present the token, or a scan for the mover
  assign match_valid = active & (token_stage0 | mover_match);
  assign match_scope = token_stage0 ? MATCH_TOKEN : mover_scope;
  assign match_address = token_stage0 ? token_address : mover_address;
  assign match_endpoint = token_stage0 ? token_endpoint : mover_word[35:32];
  assign match_direction = token_stage0 ? (token_pid == PID_IN) : mover_word[39];

  // prefetch the first word of the ready slot at edge 2
  assign speculative_read = token_stage1 & match_hit & match_hot.valid & match_hot.ready & (token_pid == PID_IN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_descriptor <= '0;
      key_setup_pending <= 1'b0;
    end else if (token_stage1) begin
      head_descriptor <= desc_rd_data;
      key_setup_pending <= (32'(match_key) < N) ? setup_pending[match_key[INDEX_BITS-1:0]] : 1'b0;
    end
  end

  // decide the answer in stage 3
  assign is_in = token_pid == PID_IN;
  assign is_out = token_pid == PID_OUT;
  assign is_setup = token_pid == PID_SETUP;
  assign is_ping = token_pid == PID_PING;
  assign is_control = match_hot.kind == KIND_CONTROL;
  assign entry_usable = match_hit & match_hot.valid;

  always_comb begin
    if (is_control) begin
      room = (control_credit != '0) & (pool_free_count[POOL_CONTROL] != '0) & ~control_fifo_full;
      nyet_after = 1'b0;
    end else begin
      room = (out_credit != '0) & (pool_free_count[POOL_OUT] != '0) & (token_state.count < 3'(QUEUE_DEPTH)) & (data_fifo_count < 4'd7);
      nyet_after = (out_credit == 5'd1) | (pool_free_count[POOL_OUT] == 6'd1) | (token_state.count == 3'(QUEUE_DEPTH - 1)) | (data_fifo_count == 4'd6);
    end
  end

  always_comb begin
    decide_respond = 1'b0;
    decide_entry = handshake(PID_NAK);
    decide_nak = 1'b0;
    decide_stream = 1'b0;
    decide_pop_after = 1'b0;
    decide_await = 1'b0;
    decide_marker_pop = 1'b0;
    decide_marker_halt = 1'b0;
    decide_marker_dead = 1'b0;
    decide_receive = RECEIVE_DISCARD;
    decide_reserve_count = 1'b0;
    decide_reserve_credit = 1'b0;
    decide_write = 1'b0;
    decide_state = token_state;
    if (is_in) begin
      decide_receive = RECEIVE_IDLE;
      if (!entry_usable) begin
        decide_respond = 1'b0;
      end else if (token_split & ~token_complete) begin
        decide_respond = ~token_periodic;
        decide_entry = handshake(PID_ACK);
      end else if (match_hot.dead) begin
        decide_respond = token_split;
        decide_entry = handshake(PID_ERR);
      end else if (match_hot.ready & (head_descriptor.pid == PID_STALL)) begin
        decide_respond = 1'b1;
        decide_entry = handshake(PID_STALL);
        decide_marker_pop = 1'b1;
        decide_marker_halt = 1'b1;
      end else if (match_hot.ready & (head_descriptor.pid == PID_ERR)) begin
        decide_respond = token_split;
        decide_entry = handshake(PID_ERR);
        decide_marker_pop = 1'b1;
        decide_marker_dead = 1'b1;
      end else if (match_hot.ready) begin
        decide_respond = 1'b1;
        decide_entry = {UTMI_DATA_START, 20'd0, match_hot.toggle ? PID_DATA1 : PID_DATA0};
        decide_stream = 1'b1;
        decide_pop_after = token_split;
        decide_await = ~token_split;
        decide_write = 1'b1;
        decide_state.stats = token_state.stats + 1'b1;
      end else if (token_split & (token_state.answer == ANSWER_ERR)) begin
        decide_respond = 1'b1;
        decide_entry = handshake(PID_ERR);
        decide_write = 1'b1;
        decide_state.answer = ANSWER_NONE;
      end else if (match_hot.halt) begin
        decide_respond = 1'b1;
        decide_entry = handshake(PID_STALL);
      end else begin
        decide_respond = 1'b1;
        decide_nak = 1'b1;
      end
    end else if (!entry_usable) begin
      decide_respond = 1'b0;
    end else if (token_split & token_complete) begin
      decide_respond = 1'b1;
      decide_receive = RECEIVE_IDLE;
      if (match_hot.dead) begin
        decide_entry = handshake(PID_ERR);
      end else begin
        decide_entry = handshake(pid_of(token_state.answer));
        decide_nak = token_state.answer == ANSWER_NAK;
        decide_write = token_state.answer != ANSWER_NONE;
        decide_state.answer = ANSWER_NONE;
      end
    end else if (token_split) begin
      decide_respond = ~token_periodic;
      decide_entry = arm(PID_ACK);
      decide_write = ~match_hot.dead;
      decide_state.answer = ANSWER_NONE;
      if (match_hot.dead) begin
        decide_receive = RECEIVE_DISCARD;
      end else if (is_setup) begin
        decide_receive = RECEIVE_SETUP;
      end else if (match_hot.halt) begin
        decide_state.answer = ANSWER_STALL;
      end else if ((is_control & key_setup_pending) | ~room) begin
        decide_entry = arm(PID_NAK);
        decide_nak = 1'b1;
        decide_state.answer = ANSWER_NAK;
      end else begin
        decide_receive = RECEIVE_OUT;
        decide_reserve_credit = 1'b1;
        decide_reserve_count = ~is_control;
        decide_state.count = is_control ? token_state.count : token_state.count + 1'b1;
      end
    end else if (match_hot.dead) begin
      decide_respond = 1'b0;
    end else if (is_setup) begin
      decide_respond = 1'b1;
      decide_entry = arm(PID_ACK);
      decide_receive = RECEIVE_SETUP;
    end else if (match_hot.halt) begin
      decide_respond = 1'b1;
      decide_entry = is_ping ? handshake(PID_STALL) : arm(PID_STALL);
    end else if ((is_control & key_setup_pending) | ~room) begin
      decide_respond = 1'b1;
      decide_entry = is_ping ? handshake(PID_NAK) : arm(PID_NAK);
      decide_nak = 1'b1;
    end else if (is_ping) begin
      decide_respond = 1'b1;
      decide_entry = handshake(PID_ACK);
      decide_receive = RECEIVE_IDLE;
    end else if (is_out) begin
      decide_respond = 1'b1;
      decide_entry = arm(nyet_after ? PID_NYET : PID_ACK);
      decide_receive = RECEIVE_OUT;
      decide_reserve_credit = 1'b1;
      decide_reserve_count = ~is_control;
      decide_write = 1'b1;
      decide_state.count = is_control ? token_state.count : token_state.count + 1'b1;
    end
  end

  // write the state back at edge 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_write <= 1'b0;
      token_write_state <= '0;
    end else begin
      token_write <= token_stage3 & decide_write;
      if (token_stage3) begin
        token_write_state <= decide_state;
      end
    end
  end

  // transmit register toward the UTMI crossing
  assign tx_taken = tx_entry_valid & utmi_tx_ready & clock_on;
  assign tx_load = ~tx_entry_valid | tx_taken;
  assign utmi_tx_valid = tx_entry_valid & active;
  assign utmi_tx_data = tx_entry;

  // choose the next entry for the crossing
  always_comb begin
    tx_next_valid = 1'b0;
    tx_next = decide_entry;
    tx_next_first = 1'b0;
    tx_next_nak = 1'b0;
    stream_emit_word = 1'b0;
    stream_emit_end = 1'b0;
    if (token_stage3 & decide_respond) begin
      tx_next_valid = 1'b1;
      tx_next_first = 1'b1;
      tx_next_nak = decide_nak;
    end else if (stream_active & current_valid & (stream_entries != '0)) begin
      tx_next_valid = 1'b1;
      tx_next.kind = UTMI_DATA_WORD;
      tx_next.data = {7'd0, ~((stream_entries == 10'd1) & stream_odd), current_word[16 * current_part +: 16]};
      stream_emit_word = tx_load;
    end else if (stream_active & (stream_entries == '0) & stream_end_pending) begin
      tx_next_valid = 1'b1;
      tx_next.kind = UTMI_DATA_END;
      tx_next.data = {8'd0, stream_crc};
      stream_emit_end = tx_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_entry_valid <= 1'b0;
      tx_entry <= '0;
      response_first <= 1'b0;
      response_nak <= 1'b0;
    end else if (tx_load) begin
      tx_entry_valid <= tx_next_valid;
      tx_entry <= tx_next;
      response_first <= tx_next_first;
      response_nak <= tx_next_nak;
    end
  end

  // count answered tokens and keep the largest turnaround
  event_counter #(.WIDTH(32)) u_token_counter (
    .clk(clk),
    .rst_n(rst_n),
    .increment(tx_taken & response_first),
    .count(stat_tokens)
  );

  event_counter #(.WIDTH(32)) u_nak_counter (
    .clk(clk),
    .rst_n(rst_n),
    .increment(tx_taken & response_first & response_nak),
    .count(stat_naks)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_token_latency_max <= '0;
    end else if (tx_taken & response_first & (token_age + 1'b1 > stat_token_latency_max)) begin
      stat_token_latency_max <= token_age + 1'b1;
    end
  end

  // stream the prefetched slot, one 64-bit word ahead
  assign stream_data_in = buffer_rd_data_valid & (stream_active | token_stage3);
  assign word_done = stream_emit_word & ((current_part == 2'd3) | (stream_entries == 10'd1));
  assign stream_read_request = stream_active & (stream_words_to_read != '0) & ~read_outstanding & (~current_valid | word_done);
  assign stream_words_total = 7'((head_descriptor.length + 10'd7) >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_slot <= '0;
      stream_key <= '0;
      stream_entries <= '0;
      stream_odd <= 1'b0;
      stream_crc <= '0;
      stream_words_to_read <= '0;
      stream_read_word <= '0;
      stream_end_pending <= 1'b0;
      stream_pop_after <= 1'b0;
      stream_await <= 1'b0;
      current_part <= '0;
    end else if (token_stage3 & decide_stream) begin
      stream_active <= 1'b1;
      stream_slot <= match_hot.slot;
      stream_key <= match_key;
      stream_entries <= (head_descriptor.length + 10'd1) >> 1;
      stream_odd <= head_descriptor.length[0];
      stream_crc <= head_descriptor.crc16;
      stream_words_to_read <= stream_words_total == '0 ? '0 : stream_words_total - 1'b1;
      stream_read_word <= 6'd1;
      stream_end_pending <= 1'b1;
      stream_pop_after <= decide_pop_after;
      stream_await <= decide_await;
      current_part <= '0;
    end else begin
      if (stream_read_request & buffer_rd_ack) begin
        stream_words_to_read <= stream_words_to_read - 1'b1;
        stream_read_word <= stream_read_word + 1'b1;
      end
      if (stream_emit_word) begin
        stream_entries <= stream_entries - 1'b1;
        current_part <= current_part + 1'b1;
      end
      if (stream_emit_end) begin
        stream_end_pending <= 1'b0;
        stream_active <= 1'b0;
      end
    end
  end

  // hold one word for the crossing
  // The first word can arrive in stage 3 or stage 4, so it is taken in either.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
      current_word <= '0;
      current_valid <= 1'b0;
    end else begin
      if (speculative_read | stream_read_request & buffer_rd_ack) begin
        read_outstanding <= 1'b1;
      end else if (buffer_rd_data_valid) begin
        read_outstanding <= 1'b0;
      end
      if (stream_data_in) begin
        current_word <= buffer_rd_data;
        current_valid <= stream_active | decide_stream;
      end else if (word_done | ~stream_active) begin
        current_valid <= 1'b0;
      end
    end
  end

  // read port 0: token prefetch, stream, then the mover
  always_comb begin
    buffer_rd_req = 1'b0;
    buffer_rd_slot = stream_slot;
    buffer_rd_word = stream_read_word;
    mover_read_go = 1'b0;
    if (speculative_read) begin
      buffer_rd_req = active;
      buffer_rd_slot = match_hot.slot;
      buffer_rd_word = '0;
    end else if (stream_read_request) begin
      buffer_rd_req = active;
    end else if ((mover_state == MOVER_READ_STORE) & ~token_busy & ~stream_active & ~read_outstanding) begin
      buffer_rd_req = active;
      buffer_rd_slot = SETUP_STORE_SLOT;
      buffer_rd_word = mover_key;
      mover_read_go = buffer_rd_ack;
    end
  end

  // wait for the host's handshake after IN data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      await_ack <= 1'b0;
      await_key <= '0;
    end else if (stream_emit_end & stream_await) begin
      await_ack <= 1'b1;
      await_key <= stream_key;
    end else if (rx_take | link_restart) begin
      await_ack <= 1'b0;
    end
  end

  // collect OUT and SETUP payload into 64-bit words
  assign receive_storing = (receive_mode == RECEIVE_OUT) | (receive_mode == RECEIVE_SETUP);
  assign word_complete = rx_take & receive_storing & ~receive_overflow & ((rx_kind == UTMI_DATA_WORD) & ((receive_bytes[2:1] == 2'd3) | ~utmi_rx_data.data[16]) | (rx_kind == UTMI_DATA_END) & pack_dirty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_mode <= RECEIVE_IDLE;
      receive_key <= '0;
      receive_control <= 1'b0;
      receive_reserved_count <= 1'b0;
      receive_pid <= '0;
      receive_bytes <= '0;
      receive_overflow <= 1'b0;
      pack_dirty <= 1'b0;
      pack_word <= '0;
      finish_pending <= 1'b0;
      finish_good <= 1'b0;
      finish_is_out <= 1'b0;
      finish_crc <= '0;
    end else if (link_restart) begin
      receive_mode <= RECEIVE_IDLE;
      finish_pending <= 1'b0;
    end else begin
      if (token_stage3) begin
        receive_mode <= decide_receive;
        receive_key <= match_key;
        receive_control <= is_control;
        receive_reserved_count <= decide_reserve_count;
        receive_bytes <= '0;
        receive_overflow <= 1'b0;
        pack_dirty <= 1'b0;
        finish_is_out <= decide_receive == RECEIVE_OUT;
      end
      if (rx_take & (receive_mode != RECEIVE_IDLE)) begin
        case (rx_kind)
          UTMI_DATA_START: begin
            receive_pid <= utmi_rx_data.data[3:0];
          end
          UTMI_DATA_WORD: begin
            for (int part = 0; part < 4; part++) begin
              if (receive_bytes[2:1] == 2'(part)) begin
                pack_word[16 * part +: 16] <= utmi_rx_data.data[15:0];
              end
            end
            receive_bytes <= receive_bytes + (utmi_rx_data.data[16] ? 11'd2 : 11'd1);
            pack_dirty <= ~word_complete;
            if (receive_bytes >= 11'd512) begin
              receive_overflow <= 1'b1;
            end
          end
          UTMI_DATA_END: begin
            if (receive_storing) begin
              finish_pending <= 1'b1;
              finish_crc <= utmi_rx_data.data[15:0];
              finish_good <= utmi_rx_data.data[16] & ~utmi_rx_data.data[17] & ~receive_overflow & ((receive_mode == RECEIVE_OUT) ? receive_slot_valid : (receive_bytes == 11'd8));
            end
            receive_mode <= RECEIVE_IDLE;
          end
          default: begin
          end
        endcase
      end
      if (abort_receive) begin
        finish_pending <= 1'b1;
        finish_good <= 1'b0;
        receive_mode <= RECEIVE_IDLE;
      end else if (finish_step) begin
        finish_pending <= 1'b0;
      end
    end
  end

  // allocate the OUT slot in stage 4
  assign alloc_req = active & (token_stage4 ? (receive_mode == RECEIVE_OUT) : (mover_state == MOVER_ALLOCATE) & ~mover_stale);
  assign alloc_pool = token_stage4 ? (receive_control ? POOL_CONTROL : POOL_OUT) : POOL_CONTROL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_slot <= '0;
      receive_slot_valid <= 1'b0;
    end else if (token_stage4) begin
      receive_slot <= alloc_slot;
      receive_slot_valid <= alloc_req & alloc_ack;
    end
  end

  // write each full word, and the last partial one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_slot <= '0;
      write_word <= '0;
    end else if (word_complete & ((receive_mode == RECEIVE_SETUP) | receive_slot_valid)) begin
      write_pending <= 1'b1;
      write_slot <= receive_mode == RECEIVE_SETUP ? SETUP_STORE_SLOT : receive_slot;
      write_word <= receive_mode == RECEIVE_SETUP ? receive_key : receive_bytes[8:3];
    end else if (receive_write_go | link_restart) begin
      write_pending <= 1'b0;
    end
  end

  // write port 0: received data first, then the mover
  always_comb begin
    buffer_wr_req = 1'b0;
    buffer_wr_slot = write_slot;
    buffer_wr_word = write_word;
    buffer_wr_data = pack_word;
    receive_write_go = 1'b0;
    mover_write_go = 1'b0;
    if (write_pending) begin
      buffer_wr_req = active;
      receive_write_go = buffer_wr_ack;
    end else if (mover_state == MOVER_WRITE) begin
      buffer_wr_req = active;
      buffer_wr_slot = mover_slot;
      buffer_wr_word = '0;
      buffer_wr_data = mover_word;
      mover_write_go = buffer_wr_ack;
    end
  end

  // finish a packet with its descriptor and frame, or give its room back
  assign finish_step = finish_pending & ~write_pending & ~free_full;
  assign finish_queue = finish_step & finish_good & finish_is_out;
  assign finish_refund = finish_step & ~finish_good & finish_is_out;

  always_comb begin
    desc_wr_valid = 1'b0;
    desc_wr_slot = receive_slot;
    desc_wr_data = '{length: receive_bytes[9:0], pid: receive_pid, crc16: finish_crc, key: receive_key};
    mover_descriptor_go = 1'b0;
    if (finish_queue) begin
      desc_wr_valid = active;
    end else if (mover_state == MOVER_QUEUE) begin
      desc_wr_valid = active;
      desc_wr_slot = mover_slot;
      desc_wr_data = '{length: 10'd8, pid: PID_SETUP, crc16: mover_crc, key: mover_key};
      mover_descriptor_go = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_op_pending <= 1'b0;
      finish_op <= OP_RELEASE;
    end else if (link_restart) begin
      finish_op_pending <= 1'b0;
    end else if (finish_step) begin
      finish_op_pending <= finish_is_out ? finish_good | receive_reserved_count : finish_good;
      finish_op <= finish_is_out ? (finish_good ? OP_FORWARD : OP_RELEASE) : OP_SETUP_DONE;
    end else if (grant_finish & op_request) begin
      finish_op_pending <= 1'b0;
    end
  end

  // frames toward the framer, control class first
  assign data_fifo_push = finish_queue & ~receive_control;
  assign control_fifo_push = finish_queue & receive_control | mover_descriptor_go;
  assign control_fifo_push_slot = mover_descriptor_go ? mover_slot : receive_slot;

  small_fifo #(.WIDTH(6), .DEPTH(8)) u_data_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(data_fifo_push),
    .push_data(receive_slot),
    .pop(data_fifo_pop),
    .head(data_fifo_head),
    .empty(data_fifo_empty),
    .full(unused_data_fifo_full),
    .count(data_fifo_count)
  );

  small_fifo #(.WIDTH(6), .DEPTH(4)) u_control_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(control_fifo_push),
    .push_data(control_fifo_push_slot),
    .pop(control_fifo_pop),
    .head(control_fifo_head),
    .empty(control_fifo_empty),
    .full(control_fifo_full),
    .count(unused_control_fifo_count)
  );

  // Offer no frame in the restart cycle, because the drain that follows would free a slot
  // that the replay buffer had already taken.
  assign tx_data_valid = active & ~drain_fifos & ~link_restart & (~control_fifo_empty | ~data_fifo_empty);
  assign tx_data_slot = ~control_fifo_empty ? control_fifo_head : data_fifo_head;
  assign tx_data_class = ~control_fifo_empty ? CLASS_CONTROL : CLASS_DATA;

  // Pop the queue that was on offer a cycle before, when the replay buffer took the slot. A
  // control slot pushed in that cycle heads the offer by the time the buffer answers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_control <= 1'b0;
    end else begin
      offer_control <= ~control_fifo_empty;
    end
  end

  assign control_fifo_pop = (tx_data_valid & tx_data_ready & clock_on & offer_control | drain_fifos & ~free_full) & ~control_fifo_empty;
  assign data_fifo_pop = (tx_data_valid & tx_data_ready & clock_on & ~offer_control | drain_fifos & ~free_full & control_fifo_empty) & ~data_fifo_empty;

  // empty both queues into the free vector after a link restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_fifos <= 1'b0;
    end else if (link_restart) begin
      drain_fifos <= 1'b1;
    end else if (control_fifo_empty & data_fifo_empty) begin
      drain_fifos <= 1'b0;
    end
  end

  // OUT data still held at the head
  assign out_done = tx_data_done_valid & ~tx_data_done_slot[0] & (tx_data_done_slot < 6'd59) & (out_queued != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_queued <= '0;
    end else if (link_restart) begin
      out_queued <= '0;
    end else if (data_fifo_push & ~out_done) begin
      out_queued <= out_queued + 1'b1;
    end else if (~data_fifo_push & out_done) begin
      out_queued <= out_queued - 1'b1;
    end
  end

  // free slots, and send IN_FREE for released IN slots
  always_comb begin
    free_push = 1'b0;
    free_push_slot = receive_slot;
    if (finish_refund & receive_slot_valid) begin
      free_push = 1'b1;
    end else if (restart_free) begin
      free_push = 1'b1;
      free_push_slot = update_hot.slot;
    end else if (drain_fifos & ~control_fifo_empty) begin
      free_push = 1'b1;
      free_push_slot = control_fifo_head;
    end else if (drain_fifos & ~data_fifo_empty) begin
      free_push = 1'b1;
      free_push_slot = data_fifo_head;
    end
  end

  small_fifo #(.WIDTH(6), .DEPTH(8)) u_free_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(free_push),
    .push_data(free_push_slot),
    .pop(free_pick),
    .head(free_head),
    .empty(free_empty),
    .full(free_full),
    .count(unused_free_count)
  );

  small_fifo #(.WIDTH(12), .DEPTH(8)) u_release_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(release_add),
    .push_data({op_key, release_add_slot}),
    .pop(release_pick | quiet_pick),
    .head(release_head),
    .empty(release_empty),
    .full(unused_release_full),
    .count(release_count)
  );

  // free releases from before a link restart without a message
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (link_restart) begin
      quiet_count <= release_count;
    end else if (quiet_pick) begin
      quiet_count <= quiet_count - 1'b1;
    end
  end

  assign free_pick = ~tx_data_done_valid & ~free_empty;
  assign quiet_pick = ~tx_data_done_valid & free_empty & ~release_empty & (quiet_count != '0);
  assign release_pick = ~tx_data_done_valid & free_empty & ~release_empty & (quiet_count == '0) & ~mover_message & ~bus_event_valid & message_load;
  assign free_valid = active & (tx_data_done_valid | free_pick | quiet_pick | release_pick);
  assign free_slot = tx_data_done_valid ? tx_data_done_slot : (free_pick ? free_head : release_head[5:0]);
  assign desc_rd_request = active & token_stage1;
  assign desc_rd_slot = match_hot.slot;

  // link events in arrival order
  assign rx_data_ready = active & clock_on & ~event_full;
  assign rx_msg_ready = active & clock_on & ~event_full & ~rx_data_valid;
  assign event_push = rx_data_valid & rx_data_ready | rx_msg_valid & rx_msg_ready;
  assign event_push_kind = (rx_msg_code == MSG_RESULT) ? 2'd1 : ((rx_msg_code == MSG_SPLIT_RESULT) ? 2'd2 : ((rx_msg_code == MSG_BUS_EVENT) ? 2'd3 : 2'd0));
  assign event_push_data = rx_data_valid ? {1'b1, rx_data_slot, rx_data_key, rx_data_pid, rx_data_length == '0} : {1'b0, 5'd0, event_push_kind, rx_msg_arg[9:0]};

  small_fifo #(.WIDTH(18), .DEPTH(4)) u_event_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(link_restart),
    .push(event_push),
    .push_data(event_push_data),
    .pop(event_pop),
    .head(event_head),
    .empty(event_empty),
    .full(event_full),
    .count(unused_event_count)
  );

  assign event_is_data = event_head[17];
  assign event_kind = event_head[11:10];
  assign event_is_operation = event_is_data | (event_kind == 2'd1) | (event_kind == 2'd2);

  // bus events of the far end leave at once
  assign remote_event_valid = active & ~event_empty & ~event_is_data & (event_kind == 2'd3);
  assign remote_event_code = event_head[3:0];

  // the ACK pop finishes before the next token is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
      pop_key <= '0;
      pop_flip <= 1'b0;
      pop_halt <= 1'b0;
      pop_dead <= 1'b0;
    end else if (link_restart) begin
      pop_pending <= 1'b0;
    end else if (rx_take & (rx_kind == UTMI_HANDSHAKE) & await_ack & (utmi_rx_data.data[3:0] == PID_ACK)) begin
      pop_pending <= 1'b1;
      pop_key <= await_key;
      pop_flip <= 1'b1;
      pop_halt <= 1'b0;
      pop_dead <= 1'b0;
    end else if (stream_emit_end & stream_pop_after) begin
      pop_pending <= 1'b1;
      pop_key <= stream_key;
      pop_flip <= 1'b1;
      pop_halt <= 1'b0;
      pop_dead <= 1'b0;
    end else if (token_stage3 & decide_marker_pop) begin
      pop_pending <= 1'b1;
      pop_key <= match_key;
      pop_flip <= 1'b0;
      pop_halt <= decide_marker_halt;
      pop_dead <= decide_marker_dead;
    end else if (grant_pop & op_request) begin
      pop_pending <= 1'b0;
    end
  end

  // choose the next operation
  assign grant_restart = restart_walk & ~drain_fifos & ~free_full;
  assign grant_finish = ~grant_restart & finish_op_pending;
  assign grant_pop = ~grant_restart & ~grant_finish & pop_pending;
  assign grant_event = ~grant_restart & ~grant_finish & ~grant_pop & ~event_empty & event_is_operation;
  assign grant_mover = ~grant_restart & ~grant_finish & ~grant_pop & ~grant_event & mover_op_request;
  assign op_request = active & ~op_busy & (release_count < 4'd7) & (grant_restart | grant_finish | grant_pop | grant_event | grant_mover);

  always_comb begin
    request_code = OP_READ;
    request_key = mover_op_key;
    request_slot = event_head[16:11];
    request_pid = event_head[3:0];
    request_empty = event_head[0];
    request_flip = pop_flip;
    request_halt = pop_halt;
    request_dead = pop_dead;
    if (grant_restart) begin
      request_code = OP_RESTART;
      request_key = restart_key;
    end else if (grant_finish) begin
      request_code = finish_op;
      request_key = receive_key;
    end else if (grant_pop) begin
      request_code = OP_POP;
      request_key = pop_key;
    end else if (grant_event & event_is_data) begin
      request_code = OP_APPEND;
      request_key = event_head[10:5];
      request_pid = event_head[4:1];
    end else if (grant_event) begin
      request_code = (event_kind == 2'd1) ? OP_RESULT : OP_SPLIT_RESULT;
      request_key = event_head[9:4];
    end else begin
      request_code = mover_op;
    end
  end

  // hold one operation until its stage 3 answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      op_issued <= 1'b0;
      op_for_mover <= 1'b0;
      op_code <= OP_READ;
      op_key <= '0;
      op_slot <= '0;
      op_pid <= '0;
      op_empty <= 1'b0;
      op_crc <= '0;
      op_flip <= 1'b0;
      op_halt <= 1'b0;
      op_dead <= 1'b0;
    end else if (op_request) begin
      op_busy <= 1'b1;
      op_issued <= 1'b0;
      op_for_mover <= grant_mover;
      op_code <= request_code;
      op_key <= request_key;
      op_slot <= request_slot;
      op_pid <= request_pid;
      op_empty <= request_empty;
      op_crc <= finish_crc;
      op_flip <= request_flip;
      op_halt <= request_halt;
      op_dead <= request_dead;
    end else begin
      if (update_valid & update_ready) begin
        op_issued <= 1'b1;
      end
      if (op_done) begin
        op_busy <= 1'b0;
      end
    end
  end

  assign update_valid = active & op_busy & ~op_issued;
  assign update_key = op_key;
  assign op_done = op_busy & op_issued & update_present;
  assign mover_op_done = op_done & op_for_mover;

  // an event leaves its queue when granted, bus events at once
  assign event_pop = ~event_empty & (op_request & grant_event | ~event_is_operation);

  // new entry value in stage 3
  assign result_control = update_hot.kind == KIND_CONTROL;
  assign op_key_pending = (32'(op_key) < N) ? setup_pending[op_key[INDEX_BITS-1:0]] : 1'b0;

  // A result that arrives while the entry holds a SETUP not yet sent, or waits for a flush marker,
  // belongs to a transfer that the flush ended. It returns its credit but leaves the halt, the dead
  // flag and the kept split answer to the new transfer.
  assign result_stale = (update_state.flushes != '0) | op_key_pending;

  always_comb begin
    new_state = update_state;
    new_hot = update_hot;
    write_back = 1'b0;
    op_again = 1'b0;
    release_add = 1'b0;
    release_add_slot = update_hot.slot;
    restart_free = 1'b0;
    case (op_code)
      OP_POP, OP_RESET, OP_RESTART: begin
        if (reset_skipped) begin
          write_back = 1'b0;
        end else if (update_hot.ready) begin
          write_back = 1'b1;
          release_add = op_code != OP_RESTART;
          restart_free = op_code == OP_RESTART;
          new_hot.slot = update_state.slots[5:0];
          new_state.slots = {6'd0, update_state.slots[17:6]};
          new_state.count = update_state.count - 1'b1;
          new_hot.ready = update_state.count > 3'd1;
          op_again = op_code != OP_POP;
          if (op_code == OP_POP) begin
            new_hot.toggle = update_hot.toggle ^ op_flip;
            new_hot.halt = update_hot.halt | op_halt;
            new_hot.dead = update_hot.dead | op_dead;
          end
        end else if (op_code == OP_RESET) begin
          write_back = 1'b1;
          new_hot.toggle = 1'b0;
          new_hot.halt = 1'b0;
          new_state.flushes = update_state.flushes + 1'b1;
        end else if (op_code == OP_RESTART) begin
          write_back = 1'b1;
          new_state.count = '0;
          new_state.flushes = '0;
          new_state.answer = ANSWER_NONE;
        end
      end
      OP_APPEND: begin
        if ((update_state.flushes != '0) | op_key_pending | (update_state.count == 3'(QUEUE_DEPTH)) | ~update_hot.valid) begin
          release_add = 1'b1;
          release_add_slot = op_slot;
          if ((op_pid == PID_MDATA) & op_empty & (update_state.flushes != '0)) begin
            write_back = 1'b1;
            new_state.flushes = update_state.flushes - 1'b1;
          end
        end else begin
          write_back = 1'b1;
          new_state.count = update_state.count + 1'b1;
          if (update_state.count == '0) begin
            new_hot.ready = 1'b1;
            new_hot.slot = op_slot;
          end else begin
            for (int part = 0; part < 3; part++) begin
              if (update_state.count == 3'(part + 1)) begin
                new_state.slots[6 * part +: 6] = op_slot;
              end
            end
          end
        end
      end
      OP_RESULT: begin
        write_back = 1'b1;
        if (~result_control & (update_state.count != '0)) begin
          new_state.count = update_state.count - 1'b1;
        end
        if ((op_pid == PID_STALL) & ~result_stale) begin
          new_hot.halt = 1'b1;
        end
        if ((op_pid == PID_ERR) & ~result_stale) begin
          new_hot.dead = 1'b1;
        end
        if (update_state.split & ~result_stale) begin
          new_state.answer = answer_of(op_pid);
        end
      end
      OP_SPLIT_RESULT: begin
        write_back = ~result_stale;
        new_state.answer = answer_of(op_pid);
      end
      OP_RELEASE: begin
        write_back = update_state.count != '0;
        new_state.count = update_state.count - 1'b1;
      end
      OP_FORWARD: begin
        write_back = 1'b1;
        new_state.stats = update_state.stats + 1'b1;
      end
      OP_SETUP_DONE: begin
        write_back = 1'b1;
        release_add = update_hot.ready;
        new_state.slots = {2'd0, op_crc};
        new_state.count = '0;
        new_hot.ready = 1'b0;
        new_hot.toggle = 1'b1;
        new_hot.halt = 1'b0;
      end
      OP_FLUSH_COUNT: begin
        write_back = 1'b1;
        new_state.flushes = update_state.flushes + 1'b1;
      end
      default: begin
      end
    endcase
    if (~op_done) begin
      release_add = 1'b0;
      restart_free = 1'b0;
    end
  end

  assign update_write = op_done & write_back;
  assign update_write_state = new_state;
  assign update_write_hot = new_hot;
  assign endpoint_error = op_done & write_back & new_hot.dead & ~update_hot.dead;

  // count credits taken by accepted packets and returned by results
  assign out_credit_take = token_stage3 & decide_reserve_credit & ~is_control;
  assign out_credit_return = op_done & (op_code == OP_RESULT) & ~result_control;
  assign out_credit_refund = finish_refund & ~receive_control;
  assign control_credit_take = token_stage3 & decide_reserve_credit & is_control;
  assign control_credit_return = op_done & (op_code == OP_RESULT) & result_control;
  assign control_credit_refund = finish_refund & receive_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_credit <= 5'(OUT_POOL_SLOTS);
      control_credit <= 3'(CONTROL_POOL_SLOTS);
    end else if (link_restart) begin
      out_credit <= 5'(OUT_POOL_SLOTS);
      control_credit <= 3'(CONTROL_POOL_SLOTS);
    end else begin
      out_credit <= out_credit - {4'd0, out_credit_take} + {4'd0, out_credit_return} + {4'd0, out_credit_refund};
      control_credit <= control_credit - {2'd0, control_credit_take} - {2'd0, mover_descriptor_go} + {2'd0, control_credit_return} + {2'd0, control_credit_refund};
    end
  end

  // SETUP store entries still to be sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_pending <= '0;
    end else if (link_restart) begin
      setup_pending <= '0;
    end else begin
      if (mover_descriptor_go & ~mover_stale & (32'(mover_key) < N)) begin
        setup_pending[mover_key[INDEX_BITS-1:0]] <= 1'b0;
      end
      if (op_done & (op_code == OP_SETUP_DONE) & (32'(op_key) < N)) begin
        setup_pending[op_key[INDEX_BITS-1:0]] <= 1'b1;
      end
    end
  end

  // walk every entry after a link restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_walk <= 1'b0;
      restart_key <= '0;
    end else if (link_restart) begin
      restart_walk <= 1'b1;
      restart_key <= '0;
    end else if (op_done & (op_code == OP_RESTART) & ~op_again) begin
      if (32'(restart_key) == N - 1) begin
        restart_walk <= 1'b0;
      end
      restart_key <= restart_key + 1'b1;
    end
  end

  // move a stored SETUP to a control slot after its flushes
  assign mover_start = (setup_pending != '0) & (control_credit != '0) & (pool_free_count[POOL_CONTROL] != '0) & ~control_fifo_full & link_up & ~restart_walk;
  assign clear_halt_request = (mover_word[7:0] == 8'h02) & (mover_word[15:8] == REQUEST_CLEAR_FEATURE) & (mover_word[31:16] == 16'd0);
  assign set_interface_request = (mover_word[7:0] == 8'h01) & (mover_word[15:8] == REQUEST_SET_INTERFACE);
  assign set_configuration_request = (mover_word[7:0] == 8'h00) & (mover_word[15:8] == REQUEST_SET_CONFIGURATION);
  assign mover_match = (mover_state == MOVER_SCAN) & ~token_stage0;
  assign mover_scope = clear_halt_request ? MATCH_EXACT : MATCH_DEVICE;
  assign scan_clear = active & ((mover_state == MOVER_RESET_MESSAGE) & message_load | (mover_state == MOVER_RESET_KEY) & mover_op_done & reset_skipped);

  // SET_INTERFACE leaves the entries of other interfaces alone
  assign reset_skipped = (op_code == OP_RESET) & set_interface_request & (update_interface != mover_word[39:32]);

  always_comb begin
    mover_op_request = 1'b0;
    mover_op = OP_READ;
    mover_op_key = mover_key;
    case (mover_state)
      MOVER_READ_STATE: begin
        mover_op_request = ~op_busy;
      end
      MOVER_RESET_KEY: begin
        mover_op_request = ~op_busy;
        mover_op = OP_RESET;
        mover_op_key = scan_key;
      end
      MOVER_CONTROL_COUNT: begin
        mover_op_request = ~op_busy;
        mover_op = OP_FLUSH_COUNT;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mover_state <= MOVER_IDLE;
      mover_key <= '0;
      mover_crc <= '0;
      mover_address <= '0;
      mover_word <= '0;
      mover_stale <= 1'b0;
      mover_slot <= '0;
      transfer_number <= '0;
    end else if (link_restart) begin
      mover_state <= MOVER_IDLE;
    end else begin
      if (op_done & (op_code == OP_SETUP_DONE) & (op_key == mover_key) & (mover_state != MOVER_IDLE)) begin
        mover_stale <= 1'b1;
      end
      if (mover_message & message_load) begin
        transfer_number <= transfer_number + 1'b1;
      end
      case (mover_state)
        MOVER_IDLE: begin
          mover_stale <= 1'b0;
          if (mover_start) begin
            mover_key <= lowest_key(setup_pending);
            mover_state <= MOVER_READ_STATE;
          end
        end
        MOVER_READ_STATE: begin
          if (mover_op_done) begin
            mover_crc <= update_state.slots[15:0];
            mover_address <= update_address;
            mover_state <= (update_state.flushes == 2'd3) ? MOVER_IDLE : MOVER_READ_STORE;
          end
        end
        MOVER_READ_STORE: begin
          if (mover_read_go) begin
            mover_state <= MOVER_WAIT_STORE;
          end
        end
        MOVER_WAIT_STORE: begin
          if (buffer_rd_data_valid) begin
            mover_word <= buffer_rd_data;
            mover_state <= MOVER_CHECK;
          end
        end
        MOVER_CHECK: begin
          if (clear_halt_request | set_interface_request | set_configuration_request) begin
            mover_state <= (out_queued == '0) ? MOVER_SCAN : MOVER_IDLE;
          end else begin
            mover_state <= MOVER_CONTROL_COUNT;
          end
        end
        MOVER_SCAN: begin
          if (mover_match) begin
            mover_state <= MOVER_SCAN_WAIT;
          end
        end
        MOVER_SCAN_WAIT: begin
          mover_state <= scan_valid ? MOVER_RESET_KEY : MOVER_CONTROL_COUNT;
        end
        MOVER_RESET_KEY: begin
          if (mover_op_done & ~op_again) begin
            mover_state <= reset_skipped ? MOVER_SCAN_WAIT : MOVER_RESET_MESSAGE;
          end
        end
        MOVER_RESET_MESSAGE: begin
          if (message_load) begin
            mover_state <= MOVER_SCAN_WAIT;
          end
        end
        MOVER_CONTROL_COUNT: begin
          if (mover_op_done) begin
            mover_state <= MOVER_CONTROL_MESSAGE;
          end
        end
        MOVER_CONTROL_MESSAGE: begin
          if (message_load) begin
            mover_state <= MOVER_ALLOCATE;
          end
        end
        MOVER_ALLOCATE: begin
          if (mover_stale) begin
            mover_state <= MOVER_IDLE;
          end else if (~token_stage4 & alloc_ack) begin
            mover_slot <= alloc_slot;
            mover_state <= MOVER_WRITE;
          end
        end
        MOVER_WRITE: begin
          if (mover_write_go) begin
            mover_state <= MOVER_QUEUE;
          end
        end
        MOVER_QUEUE: begin
          if (mover_descriptor_go) begin
            mover_state <= MOVER_IDLE;
          end
        end
        default: begin
          mover_state <= MOVER_IDLE;
        end
      endcase
    end
  end

  // messages toward the far end: flushes, bus events, IN_FREE
  assign mover_message = (mover_state == MOVER_RESET_MESSAGE) | (mover_state == MOVER_CONTROL_MESSAGE);
  assign bus_message = ~mover_message & bus_event_valid;
  assign message_load = ~tx_msg_valid | tx_msg_ready & clock_on;
  assign bus_event_ready = active & bus_message & message_load & clock_on;

  always_comb begin
    message_code = MSG_IN_FREE;
    message_arg = {26'd0, release_head[11:6]};
    if (mover_message) begin
      message_code = MSG_ENDPOINT_FLUSH;
      message_arg = {16'd0, transfer_number, mover_state == MOVER_RESET_MESSAGE, 2'd0, (mover_state == MOVER_RESET_MESSAGE) ? scan_key : mover_key};
    end else if (bus_message) begin
      message_code = MSG_BUS_EVENT;
      message_arg = {28'd0, bus_event_code};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_msg_valid <= 1'b0;
      tx_msg_code <= '0;
      tx_msg_arg <= '0;
    end else if (message_load) begin
      tx_msg_valid <= active & (mover_message | bus_message | release_pick);
      tx_msg_code <= message_code;
      tx_msg_arg <= message_arg;
    end
  end

  assign tx_msg_has_payload = 1'b0;
  assign tx_msg_payload = '0;

  // keep the clock while anything is pending
  assign clock_request = active & (utmi_rx_busy_sync | utmi_rx_valid | link_rx_busy | rx_msg_valid | rx_data_valid | tx_data_done_valid | ~link_up | bus_event_valid | token_busy | stream_active | tx_entry_valid | finish_pending | finish_op_pending | write_pending | pop_pending | op_busy | ~event_empty | ~free_empty | ~release_empty | ~control_fifo_empty | ~data_fifo_empty | (out_queued != '0) | (setup_pending != '0) | (mover_state != MOVER_IDLE) | tx_msg_valid | restart_walk | drain_fifos);

endmodule
