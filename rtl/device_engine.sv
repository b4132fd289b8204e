// Device-side transaction engine

module device_engine
  import tortona_pkg::*;
#(
  parameter int ENDPOINT_ENTRIES = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic role,
  input  logic clock_on,
  output logic clock_request,

  // UTMI receive crossing
  input  logic utmi_rx_valid,
  output logic utmi_rx_ready,
  input  utmi_entry_t utmi_rx_data,

  // UTMI transmit crossing
  output logic utmi_tx_valid,
  input  logic utmi_tx_ready,
  output utmi_entry_t utmi_tx_data,

  // endpoint table
  output logic update_valid,
  output logic [5:0] update_key,
  input  logic update_ready,
  input  logic update_present,
  input  endpoint_state_t update_state,
  input  endpoint_hot_t update_hot,
  input  logic [6:0] update_address,
  input  logic [3:0] update_endpoint,
  output logic update_write,
  output endpoint_state_t update_write_state,
  output endpoint_hot_t update_write_hot,
  input  logic [ENDPOINT_ENTRIES-1:0] ready_vector,
  input  logic [ENDPOINT_ENTRIES-1:0] poll_vector,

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
  input  logic link_up,
  input  logic link_restart,
  input  logic bus_active,
  input  logic bus_ready,
  input  logic device_wake,

  // bus events
  input  logic bus_event_valid,
  input  logic [3:0] bus_event_code,
  output logic bus_event_ready,
  output logic remote_event_valid,
  output logic [3:0] remote_event_code,

  // status
  output logic [10:0] frame_number,
  output logic endpoint_error
);

  localparam int N = ENDPOINT_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENDPOINT_ENTRIES);

  typedef enum logic [2:0] {
    OP_READ,
    OP_APPEND,
    OP_IN_FREE,
    OP_FLUSH_REQUEST,
    OP_FINISH,
    OP_RESTART
  } operation_t;

  typedef struct packed {
    logic pop;
    logic toggle_flip;
    logic toggle_one;
    logic tries_reset;
    logic tries_fail;
    logic halt;
    logic outstanding;
    logic flush_done;
    logic poll_clear;
    logic poll_set;
    logic poll_recompute;
    logic count_stats;
  } finish_t;

  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_READ,
    STEP_DECIDE,
    STEP_CONTEXT_READ,
    STEP_CONTEXT_WAIT,
    STEP_CONTEXT_CHECK,
    STEP_ALLOCATE,
    STEP_SEND_ARM,
    STEP_SEND_SPLIT,
    STEP_SEND_TOKEN,
    STEP_FETCH,
    STEP_FETCH_WAIT,
    STEP_SEND_DATA,
    STEP_SEND_END,
    STEP_WAIT,
    STEP_RECEIVE,
    STEP_STORE,
    STEP_JUDGE,
    STEP_CONTEXT_WRITE,
    STEP_FINISH,
    STEP_MESSAGE,
    STEP_RELEASE,
    STEP_SOF,
    STEP_ORPHAN
  } step_t;

  // phases of a control transfer, kept in the entry's SETUP store word
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_OUT_DATA = 2'd1;
  localparam logic [1:0] PHASE_IN_DATA = 2'd2;
  localparam logic [1:0] PHASE_IN_STATUS = 2'd3;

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

  logic active;

  // link events
  logic event_push;
  logic [26:0] event_push_data;
  logic event_pop;
  logic [26:0] event_head;
  logic event_empty;
  logic event_full;
  logic [2:0] unused_event_count;
  logic event_is_data;
  logic [7:0] event_code;
  logic event_is_operation;
  logic suspended;

  // operations
  logic op_busy;
  logic op_issued;
  logic op_done;
  logic op_request;
  operation_t op_code;
  logic [5:0] op_key;
  logic [5:0] op_slot;
  logic op_reset;
  finish_t op_finish;
  logic grant_restart;
  logic grant_event;
  logic grant_step;
  operation_t request_code;
  logic [5:0] request_key;
  logic step_op_request;
  operation_t step_op;
  finish_t step_finish;
  endpoint_state_t new_state;
  endpoint_hot_t new_hot;
  logic write_back;
  logic op_again;
  logic op_for_step;
  logic step_op_done;
  logic orphan_add;
  logic restart_free;
  logic [2:0] count_after;
  logic [1:0] limit;
  logic is_in_entry;
  logic [1:0] flush_total_change;
  logic [6:0] flush_total;
  logic [3:0] marker_depth;
  logic restart_walk;
  logic [5:0] restart_key;

  // slots
  logic free_push;
  logic [5:0] free_push_slot;
  logic free_pop;
  logic [5:0] free_head;
  logic free_empty;
  logic free_full;
  logic [2:0] free_count;
  logic restart_in_flight;
  logic drain_push;
  logic orphan_release;
  logic orphan_drain;
  logic orphan_draining;
  logic [5:0] orphan_head;
  logic orphan_empty;
  logic orphan_full;
  logic [2:0] unused_orphan_count;
  logic step_free;
  logic [5:0] step_free_slot;
  logic [4:0] in_credit;
  logic data_fifo_push;
  logic [5:0] data_fifo_push_slot;
  logic data_fifo_pop;
  logic [5:0] data_fifo_head;
  logic data_fifo_empty;
  logic data_fifo_full;
  logic [3:0] data_fifo_count;
  logic drain_fifo;

  // scheduling
  logic [N-1:0] interrupt_polled;
  logic [N-1:0] candidates;
  logic [N-1:0] candidates_above;
  logic [5:0] last_key;
  logic poll_ok;
  logic sof_guard;
  logic [13:0] sof_counter;
  logic sof_due;
  logic [2:0] microframe;
  logic split_busy;
  logic split_due;
  logic [5:0] split_key;
  logic split_in;
  logic split_periodic;
  logic [2:0] split_microframe;

  // transaction
  step_t step;
  logic [5:0] key;
  endpoint_state_t entry_state;
  endpoint_hot_t entry_hot;
  logic [6:0] device_address;
  logic [3:0] device_endpoint;
  descriptor_t head_descriptor;
  logic transaction_in;
  logic transaction_setup;
  logic transaction_control;
  logic transaction_split;
  logic transaction_complete;
  logic transaction_periodic;
  logic transaction_marker;
  logic [5:0] in_slot;
  logic in_slot_valid;
  logic [17:0] context_word;
  logic [1:0] context_phase;
  logic [15:0] context_remaining;
  logic [15:0] context_after;
  logic [1:0] phase_after;
  logic [17:0] context_next;
  logic [15:0] setup_length;
  logic setup_in;
  logic [5:0] fetch_word;
  logic [63:0] fetch_data;
  logic [1:0] fetch_part;
  logic [9:0] send_entries;
  logic start_split_periodic;
  logic token_awaits;
  logic end_awaits;
  logic no_answer;
  logic [8:0] wait_timer;
  logic [3:0] message_pid;
  logic message_split;
  logic message_wanted;
  logic context_wanted;
  logic [3:0] store_pid;
  logic store_marker;
  logic last_try;
  logic control_setup;
  logic setup_after_flush;
  finish_t finish_plan;
  logic [1:0] split_et;
  utmi_entry_t tx_entry;
  logic tx_entry_valid;
  logic tx_taken;
  logic tx_load;
  logic send_go;
  utmi_entry_t send_entry;
  logic [3:0] expected_pid;
  logic tx_started_data;
  logic marker_ok;
  logic entry_queue;

  // IN data receive
  logic rx_take;
  utmi_kind_t rx_kind;
  logic [3:0] receive_pid;
  logic [10:0] receive_bytes;
  logic receive_overflow;
  logic [63:0] pack_word;
  logic pack_dirty;
  logic word_complete;
  logic write_pending;
  logic [5:0] write_word;
  logic receive_good;
  logic [15:0] receive_crc;
  logic disarm_pending;

  // messages
  logic message_load;
  logic step_message;
  logic bus_message;
  logic orphan_message;

  assign active = role;

  // link events in arrival order
  assign rx_data_ready = active & clock_on & ~event_full;
  assign rx_msg_ready = active & clock_on & ~event_full & ~rx_data_valid;
  assign event_push = rx_data_valid & rx_data_ready | rx_msg_valid & rx_msg_ready;
  assign event_push_data = rx_data_valid ? {1'b1, 6'd0, rx_data_slot, 8'd0, rx_data_key} : {3'd0, rx_msg_code, rx_msg_arg[15:0]};

  small_fifo #(.WIDTH(27), .DEPTH(4)) u_event_fifo (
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

  assign event_is_data = event_head[26];
  assign event_code = event_head[23:16];
  assign event_is_operation = event_is_data | (event_code == MSG_IN_FREE) | (event_code == MSG_ENDPOINT_FLUSH);
  assign event_pop = ~event_empty & (op_request & grant_event | ~event_is_operation);
  assign remote_event_valid = active & ~event_empty & ~event_is_data & (event_code == MSG_BUS_EVENT);
  assign remote_event_code = event_head[3:0];

  // follow the host's suspend and resume, and the device's own wake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suspended <= 1'b0;
    end else if (device_wake) begin
      suspended <= 1'b0;
    end else if (remote_event_valid) begin
      if (remote_event_code == BUS_SUSPEND) begin
        suspended <= 1'b1;
      end else if ((remote_event_code == BUS_RESUME) | (remote_event_code == BUS_RESET)) begin
        suspended <= 1'b0;
      end
    end
  end

  // choose the next operation
  // The restart walk waits for both drains and for room in the free queue, and
  // nothing else starts while it runs. A frame goes to an entry only while the
  // orphan queue has room for it.
  assign grant_restart = restart_walk & ~drain_fifo & ~orphan_draining & (free_count < 3'd3);
  assign grant_event = ~restart_walk & ~event_empty & event_is_operation & ~(event_is_data & orphan_full);
  assign grant_step = ~restart_walk & ~grant_event & step_op_request;
  assign op_request = active & ~op_busy & (grant_restart | grant_event | grant_step);

  always_comb begin
    request_code = step_op;
    request_key = key;
    if (grant_restart) begin
      request_code = OP_RESTART;
      request_key = restart_key;
    end else if (grant_event & event_is_data) begin
      request_code = OP_APPEND;
      request_key = event_head[5:0];
    end else if (grant_event) begin
      request_code = event_code == MSG_IN_FREE ? OP_IN_FREE : OP_FLUSH_REQUEST;
      request_key = event_head[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_busy <= 1'b0;
      op_issued <= 1'b0;
      op_for_step <= 1'b0;
      op_code <= OP_READ;
      op_key <= '0;
      op_slot <= '0;
      op_reset <= 1'b0;
      op_finish <= '0;
    end else if (op_request) begin
      op_busy <= 1'b1;
      op_issued <= 1'b0;
      op_for_step <= grant_step;
      op_code <= request_code;
      op_key <= request_key;
      op_slot <= event_head[19:14];
      op_reset <= event_head[8];
      op_finish <= step_finish;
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
  assign step_op_done = op_done & op_for_step;

  // new entry value in stage 3
  assign is_in_entry = update_hot.direction & (update_hot.kind != KIND_CONTROL);
  assign limit = update_state.prefetch == 2'd0 ? 2'd2 : update_state.prefetch;

  always_comb begin
    new_state = update_state;
    new_hot = update_hot;
    write_back = 1'b0;
    op_again = 1'b0;
    orphan_add = 1'b0;
    restart_free = 1'b0;
    flush_total_change = 2'd0;
    count_after = update_state.count;
    case (op_code)
      OP_APPEND: begin
        if (~update_hot.valid | (update_state.count == 3'(QUEUE_DEPTH))) begin
          orphan_add = 1'b1;
        end else begin
          write_back = 1'b1;
          new_state.count = update_state.count + 1'b1;
          new_hot.ready = 1'b1;
          if (update_state.count == '0) begin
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
      OP_IN_FREE: begin
        write_back = 1'b1;
        if (update_hot.kind == KIND_CONTROL) begin
          new_state.answer[2] = 1'b0;
          new_hot.poll = ~update_hot.dead & ~update_hot.halt;
        end else if (update_hot.direction & (update_state.count != '0)) begin
          new_state.count = update_state.count - 1'b1;
          new_hot.poll = ({1'b0, limit} > (update_state.count - 1'b1)) & ~update_hot.dead & ~update_hot.halt;
        end
      end
      OP_FLUSH_REQUEST: begin
        write_back = update_hot.valid;
        new_hot.ready = 1'b1;
        new_state.reset_toggle = update_state.reset_toggle | op_reset;
        if (update_hot.valid & (update_state.flushes != 2'd3)) begin
          new_state.flushes = update_state.flushes + 1'b1;
          flush_total_change = 2'd1;
        end
      end
      OP_FINISH: begin
        write_back = 1'b1;
        if (op_finish.pop & (update_state.count != '0)) begin
          new_hot.slot = update_state.slots[5:0];
          new_state.slots = {6'd0, update_state.slots[17:6]};
          new_state.count = update_state.count - 1'b1;
        end
        if (op_finish.outstanding & is_in_entry) begin
          new_state.count = update_state.count + 1'b1;
        end
        if (op_finish.outstanding & (update_hot.kind == KIND_CONTROL)) begin
          new_state.answer[2] = 1'b1;
        end
        if (op_finish.toggle_flip) begin
          new_hot.toggle = ~update_hot.toggle;
        end
        // the device's ACK of a SETUP ends the entry's stall
        if (op_finish.toggle_one) begin
          new_hot.toggle = 1'b1;
          new_hot.halt = 1'b0;
        end
        if (op_finish.tries_reset) begin
          new_state.answer[1:0] = 2'd0;
        end
        if (op_finish.tries_fail) begin
          if (update_state.answer[1:0] == 2'(FAR_TRIES - 1)) begin
            new_state.answer[1:0] = 2'd0;
            new_hot.dead = 1'b1;
          end else begin
            new_state.answer[1:0] = update_state.answer[1:0] + 1'b1;
          end
        end
        if (op_finish.halt) begin
          new_hot.halt = 1'b1;
        end
        if (op_finish.flush_done & (update_state.flushes != '0)) begin
          new_state.flushes = update_state.flushes - 1'b1;
          flush_total_change = 2'd2;
          if (update_state.reset_toggle) begin
            new_state.reset_toggle = 1'b0;
            new_hot.toggle = 1'b0;
            new_hot.halt = 1'b0;
          end
        end
        if (op_finish.count_stats) begin
          new_state.stats = update_state.stats + 1'b1;
        end
        count_after = new_state.count;
        new_hot.ready = (new_state.count != '0) & (update_hot.direction == 1'b0 | update_hot.kind == KIND_CONTROL) | (new_state.flushes != '0);
        if (op_finish.poll_set) begin
          new_hot.poll = 1'b1;
        end
        if (op_finish.poll_recompute) begin
          new_hot.poll = is_in_entry & ({1'b0, limit} > count_after);
        end
        if (op_finish.poll_clear | new_hot.halt | new_hot.dead) begin
          new_hot.poll = 1'b0;
        end
      end
      OP_RESTART: begin
        write_back = 1'b1;
        if (update_hot.ready & (update_state.count != '0) & ~is_in_entry) begin
          restart_free = 1'b1;
          op_again = 1'b1;
          new_hot.slot = update_state.slots[5:0];
          new_state.slots = {6'd0, update_state.slots[17:6]};
          new_state.count = update_state.count - 1'b1;
        end else begin
          new_state.count = '0;
          new_state.flushes = '0;
          new_state.answer = '0;
          new_state.reset_toggle = 1'b0;
          new_hot.ready = 1'b0;
          new_hot.poll = update_hot.valid & is_in_entry;
        end
      end
      default: begin
      end
    endcase
    if (~op_done) begin
      orphan_add = 1'b0;
      restart_free = 1'b0;
      flush_total_change = 2'd0;
    end
  end

  assign update_write = op_done & write_back;
  assign update_write_state = new_state;
  assign update_write_hot = new_hot;
  assign endpoint_error = op_done & write_back & new_hot.dead & ~update_hot.dead;

  // flush requests still open at this die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_total <= '0;
    end else if (link_restart) begin
      flush_total <= '0;
    end else if (flush_total_change == 2'd1) begin
      flush_total <= flush_total + 1'b1;
    end else if ((flush_total_change == 2'd2) & (flush_total != '0)) begin
      flush_total <= flush_total - 1'b1;
    end
  end

  // frames queued up to the newest flush marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_depth <= '0;
    end else if (link_restart) begin
      marker_depth <= '0;
    end else if (data_fifo_push & store_marker & (store_pid == PID_MDATA)) begin
      marker_depth <= data_fifo_count + 4'd1 - {3'd0, data_fifo_pop};
    end else if (data_fifo_pop & (marker_depth != '0)) begin
      marker_depth <= marker_depth - 1'b1;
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

  // Free slots. The framer's copies go straight to the pool, and the rest pass a
  // short queue, one a cycle: a step's slot, a slot of the restart walk, the
  // frames left after a link restart, and slots that arrived for no usable entry.
  assign restart_in_flight = op_busy & (op_code == OP_RESTART);
  assign drain_push = drain_fifo & ~data_fifo_empty & ~step_free & ~restart_in_flight & ~free_full;
  assign orphan_drain = orphan_draining & ~drain_fifo & ~orphan_empty & ~step_free & ~restart_in_flight & ~free_full;
  assign orphan_release = orphan_message & message_load;
  assign free_push = step_free | restart_free | drain_push | orphan_drain | orphan_release;

  always_comb begin
    free_push_slot = orphan_head;
    if (step_free) begin
      free_push_slot = step_free_slot;
    end else if (restart_free) begin
      free_push_slot = update_hot.slot;
    end else if (drain_push) begin
      free_push_slot = data_fifo_head;
    end
  end

  small_fifo #(.WIDTH(6), .DEPTH(4)) u_free_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(free_push),
    .push_data(free_push_slot),
    .pop(free_pop),
    .head(free_head),
    .empty(free_empty),
    .full(free_full),
    .count(free_count)
  );

  assign free_pop = ~free_empty & ~tx_data_done_valid;
  assign free_valid = active & (tx_data_done_valid | ~free_empty);
  assign free_slot = tx_data_done_valid ? tx_data_done_slot : free_head;

  free_queue_single_push : assert property (@(posedge clk) $onehot0({step_free, restart_free, drain_push, orphan_drain, orphan_release}));
  free_queue_room : assert property (@(posedge clk) !(free_push && free_full));

  // orphans wait for their MSG_RESULT NAK, or leave without one after a link restart
  small_fifo #(.WIDTH(6), .DEPTH(4)) u_orphan_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(orphan_add),
    .push_data(op_slot),
    .pop(orphan_release | orphan_drain),
    .head(orphan_head),
    .empty(orphan_empty),
    .full(orphan_full),
    .count(unused_orphan_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan_draining <= 1'b0;
    end else if (link_restart) begin
      orphan_draining <= 1'b1;
    end else if (orphan_empty & ~drain_fifo) begin
      orphan_draining <= 1'b0;
    end
  end

  // frames toward the head: IN data and markers
  small_fifo #(.WIDTH(6), .DEPTH(8)) u_data_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(data_fifo_push),
    .push_data(data_fifo_push_slot),
    .pop(data_fifo_pop),
    .head(data_fifo_head),
    .empty(data_fifo_empty),
    .full(data_fifo_full),
    .count(data_fifo_count)
  );

  // Offer no frame in the restart cycle, because the drain that follows would free a slot
  // that the replay buffer had already taken.
  assign tx_data_valid = active & ~drain_fifo & ~link_restart & ~data_fifo_empty;
  assign tx_data_slot = data_fifo_head;
  assign tx_data_class = CLASS_DATA;
  assign data_fifo_pop = tx_data_valid & tx_data_ready & clock_on | drain_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_fifo <= 1'b0;
    end else if (link_restart) begin
      drain_fifo <= 1'b1;
    end else if (data_fifo_empty) begin
      drain_fifo <= 1'b0;
    end
  end

  // head IN credits, one kept back for markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_credit <= 5'(IN_POOL_SLOTS);
    end else if (link_restart) begin
      in_credit <= 5'(IN_POOL_SLOTS);
    end else begin
      in_credit <= in_credit - {4'd0, data_fifo_push} + {4'd0, op_done & (op_code == OP_IN_FREE)};
    end
  end

  // microframe timer and frame number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_counter <= '0;
      sof_due <= 1'b0;
      microframe <= '0;
      frame_number <= '0;
    end else begin
      if (32'(sof_counter) == MICROFRAME_CYCLES - 1) begin
        sof_counter <= '0;
        sof_due <= link_up & ~suspended & bus_active;
      end else begin
        sof_counter <= sof_counter + 1'b1;
      end
      if (step == STEP_SOF & tx_load) begin
        sof_due <= 1'b0;
        microframe <= microframe + 1'b1;
        if (microframe == 3'd7) begin
          frame_number <= frame_number + 1'b1;
        end
      end
    end
  end

  // no transaction starts that could run into the next SOF
  assign sof_guard = 32'(sof_counter) >= MICROFRAME_CYCLES - SOF_GUARD_CYCLES;
  assign poll_ok = (in_credit > 5'd1) & (pool_free_count[POOL_IN] != '0) & (data_fifo_count < 4'd6) & ~data_fifo_full;
  assign entry_queue = (entry_state.count != '0) & (~entry_hot.direction | (entry_hot.kind == KIND_CONTROL));
  assign marker_ok = (in_credit != '0) & (pool_free_count[POOL_IN] != '0) & ~data_fifo_full;
  assign candidates = ready_vector | poll_vector & ~interrupt_polled & {N{poll_ok}};

  always_comb begin
    for (int i = 0; i < N; i++) begin
      candidates_above[i] = candidates[i] & (6'(i) > last_key);
    end
  end

  // split transaction waiting for its complete-split
  assign split_due = split_busy & (~split_periodic | (microframe - split_microframe >= 3'd2));

  // transmit register toward the UTMI crossing
  assign tx_taken = tx_entry_valid & utmi_tx_ready & clock_on;
  assign tx_load = ~tx_entry_valid | tx_taken;
  assign utmi_tx_valid = tx_entry_valid & active;
  assign utmi_tx_data = tx_entry;

  assign split_et = entry_hot.kind == KIND_CONTROL ? 2'd0 : (entry_hot.kind == KIND_BULK ? 2'd2 : entry_hot.kind);

  // Ask the UTMI port to time the answer of every packet after which the sequencer waits. A periodic
  // start-split gets no handshake, so it is not timed.
  assign start_split_periodic = transaction_split & transaction_periodic & ~transaction_complete;
  assign token_awaits = (transaction_in | transaction_complete) & ~(start_split_periodic & transaction_in);
  assign end_awaits = ~start_split_periodic;

  assign expected_pid = entry_hot.toggle ? PID_DATA1 : PID_DATA0;

  always_comb begin
    send_go = 1'b0;
    send_entry = '0;
    case (step)
      STEP_SOF: begin
        send_go = 1'b1;
        send_entry = {UTMI_SOF, 9'd0, frame_number, PID_SOF};
      end
      STEP_SEND_ARM: begin
        send_go = 1'b1;
        send_entry = {UTMI_CONTROL, 16'd0, PID_ACK, UTMI_CONTROL_ARM};
      end
      STEP_SEND_SPLIT: begin
        send_go = 1'b1;
        send_entry = {UTMI_SPLIT, 1'b0, split_et, 1'b0, 1'b0, entry_state.hub_port, transaction_complete, entry_state.hub_address, PID_SPLIT};
      end
      STEP_SEND_TOKEN: begin
        send_go = 1'b1;
        send_entry = {UTMI_TOKEN, token_awaits, 8'd0, device_endpoint, device_address, transaction_in ? PID_IN : (transaction_setup ? PID_SETUP : PID_OUT)};
      end
      STEP_SEND_DATA: begin
        send_go = 1'b1;
        if (~tx_started_data) begin
          send_entry = {UTMI_DATA_START, 20'd0, transaction_setup ? PID_DATA0 : head_descriptor.pid};
        end else begin
          send_entry = {UTMI_DATA_WORD, 7'd0, ~((send_entries == 10'd1) & head_descriptor.length[0]), fetch_data[16 * fetch_part +: 16]};
        end
      end
      STEP_SEND_END: begin
        send_go = 1'b1;
        send_entry = {UTMI_DATA_END, end_awaits, 7'd0, head_descriptor.crc16};
      end
      STEP_RECEIVE: begin
        send_go = disarm_pending;
        send_entry = {UTMI_CONTROL, 20'd0, UTMI_CONTROL_DISARM};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_entry_valid <= 1'b0;
      tx_entry <= '0;
    end else if (tx_load) begin
      tx_entry_valid <= active & send_go;
      tx_entry <= send_entry;
    end
  end

  // transaction sequencer
  always_comb begin
    step_op_request = 1'b0;
    step_op = OP_READ;
    step_finish = finish_plan;
    case (step)
      STEP_READ: begin
        step_op_request = ~op_busy;
      end
      STEP_FINISH: begin
        step_op_request = ~op_busy;
        step_op = OP_FINISH;
      end
      default: begin
      end
    endcase
  end

  assign alloc_req = active & (step == STEP_ALLOCATE);
  assign alloc_pool = POOL_IN;
  assign desc_rd_request = active & ((step == STEP_DECIDE) | (step == STEP_ORPHAN));

  // a failure on the last try ends the entry, and an IN entry then reports ERR to the head
  assign last_try = entry_state.answer[1:0] == 2'(FAR_TRIES - 1);

  // A control entry's SETUP came after the flush on the link, so it closes the flush with the marker
  // before it is sent or, on a dead entry, answered. The packets queued ahead of it came before the
  // flush and are delivered first. A SETUP goes to the device whatever the halt, since a control pipe's
  // stall ends at the next SETUP. It also waits until the marker has left the frame queue, because
  // messages go ahead of queued frames and the head ignores every result that beats the marker.
  assign control_setup = (entry_hot.kind == KIND_CONTROL) & (desc_rd_data.pid == PID_SETUP);
  assign setup_after_flush = entry_queue & control_setup;
  assign desc_rd_slot = (step == STEP_ORPHAN) ? orphan_head : entry_hot.slot;
  assign context_phase = context_word[17:16];
  assign context_remaining = context_word[15:0];
  assign rx_kind = utmi_rx_data.kind;

  // read port 0: payload words and the control context
  always_comb begin
    buffer_rd_req = 1'b0;
    buffer_rd_slot = entry_hot.slot;
    buffer_rd_word = fetch_word;
    if (step == STEP_FETCH) begin
      buffer_rd_req = active;
    end else if (step == STEP_CONTEXT_READ) begin
      buffer_rd_req = active;
      buffer_rd_slot = SETUP_STORE_SLOT;
      buffer_rd_word = key;
    end
  end

  // write port 0: received IN words and the control context
  always_comb begin
    buffer_wr_req = 1'b0;
    buffer_wr_slot = in_slot;
    buffer_wr_word = write_word;
    buffer_wr_data = pack_word;
    if (write_pending) begin
      buffer_wr_req = active;
    end else if (step == STEP_CONTEXT_WRITE) begin
      buffer_wr_req = active;
      buffer_wr_slot = SETUP_STORE_SLOT;
      buffer_wr_word = key;
      buffer_wr_data = {46'd0, context_next};
    end
  end

  // descriptor of a stored IN packet or marker
  always_comb begin
    desc_wr_valid = active & (step == STEP_STORE);
    desc_wr_slot = in_slot;
    desc_wr_data = '{length: store_marker ? 10'd0 : receive_bytes[9:0], pid: store_pid, crc16: store_marker ? 16'd0 : receive_crc, key: key};
  end

  assign data_fifo_push = active & (step == STEP_STORE);
  assign data_fifo_push_slot = in_slot;

  // accept device answers only while waiting for them
  assign utmi_rx_ready = active & clock_on & ((step == STEP_WAIT) | (step == STEP_RECEIVE) & ~write_pending | (step == STEP_IDLE));
  assign rx_take = utmi_rx_valid & utmi_rx_ready;
  assign no_answer = rx_take & (rx_kind == UTMI_CONTROL) & (utmi_rx_data.data[3:0] == UTMI_CONTROL_NO_ANSWER);
  assign word_complete = rx_take & (step == STEP_RECEIVE) & ~receive_overflow & ((rx_kind == UTMI_DATA_WORD) & ((receive_bytes[2:1] == 2'd3) | ~utmi_rx_data.data[16]) | (rx_kind == UTMI_DATA_END) & pack_dirty);

  // next phase of a control transfer
  always_comb begin
    phase_after = context_phase;
    context_after = context_remaining;
    if (transaction_marker) begin
      phase_after = PHASE_IDLE;
    end else if (transaction_setup) begin
      context_after = setup_length;
      if (setup_length == 16'd0) begin
        phase_after = PHASE_IN_STATUS;
      end else begin
        phase_after = setup_in ? PHASE_IN_DATA : PHASE_OUT_DATA;
      end
    end else if (transaction_in) begin
      context_after = (context_remaining > 16'(receive_bytes)) ? context_remaining - 16'(receive_bytes) : 16'd0;
      if (context_phase == PHASE_IN_STATUS) begin
        phase_after = PHASE_IDLE;
      end else if ((context_after == 16'd0) | (receive_bytes[9:0] < entry_state.max_packet)) begin
        phase_after = PHASE_IDLE;
      end
    end else begin
      context_after = (context_remaining > 16'(head_descriptor.length)) ? context_remaining - 16'(head_descriptor.length) : 16'd0;
      if (context_phase != PHASE_OUT_DATA) begin
        phase_after = PHASE_IDLE;
      end else if ((context_after == 16'd0) | (head_descriptor.length < entry_state.max_packet)) begin
        phase_after = PHASE_IN_STATUS;
      end
    end
  end

  // register the next control context before its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_next <= '0;
    end else if ((step == STEP_CONTEXT_CHECK) | (step == STEP_STORE)) begin
      context_next <= {phase_after, context_after};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      key <= '0;
      last_key <= '0;
      entry_state <= '0;
      entry_hot <= '0;
      device_address <= '0;
      device_endpoint <= '0;
      head_descriptor <= '0;
      transaction_in <= 1'b0;
      transaction_setup <= 1'b0;
      transaction_control <= 1'b0;
      transaction_split <= 1'b0;
      transaction_complete <= 1'b0;
      transaction_periodic <= 1'b0;
      transaction_marker <= 1'b0;
      in_slot <= '0;
      in_slot_valid <= 1'b0;
      context_word <= '0;
      setup_length <= '0;
      setup_in <= 1'b0;
      fetch_word <= '0;
      fetch_data <= '0;
      fetch_part <= '0;
      send_entries <= '0;
      wait_timer <= '0;
      message_pid <= '0;
      message_split <= 1'b0;
      message_wanted <= 1'b0;
      context_wanted <= 1'b0;
      store_pid <= '0;
      store_marker <= 1'b0;
      finish_plan <= '0;
      split_busy <= 1'b0;
      split_key <= '0;
      split_in <= 1'b0;
      split_periodic <= 1'b0;
      split_microframe <= '0;
      interrupt_polled <= '0;
      tx_started_data <= 1'b0;
      step_free <= 1'b0;
      step_free_slot <= '0;
      receive_pid <= '0;
      receive_bytes <= '0;
      receive_overflow <= 1'b0;
      pack_word <= '0;
      pack_dirty <= 1'b0;
      receive_good <= 1'b0;
      receive_crc <= '0;
      disarm_pending <= 1'b0;
    end else if (link_restart) begin
      step <= STEP_IDLE;
      split_busy <= 1'b0;
      step_free <= in_slot_valid;
      step_free_slot <= in_slot;
      in_slot_valid <= 1'b0;
    end else begin
      step_free <= 1'b0;
      if (step == STEP_SOF & tx_load) begin
        interrupt_polled <= '0;
      end
      case (step)
        STEP_IDLE: begin
          transaction_marker <= 1'b0;
          tx_started_data <= 1'b0;
          message_wanted <= 1'b0;
          context_wanted <= 1'b0;
          finish_plan <= '0;
          if (sof_due & tx_load) begin
            step <= STEP_SOF;
          end else if (~orphan_empty & ~orphan_draining) begin
            step <= STEP_ORPHAN;
          end else if (~restart_walk & link_up & bus_ready & ~suspended & ~sof_guard & split_due) begin
            key <= split_key;
            transaction_complete <= 1'b1;
            step <= STEP_READ;
          end else if (~restart_walk & link_up & bus_ready & ~suspended & ~sof_guard & (candidates != '0)) begin
            key <= (candidates_above != '0) ? lowest_key(candidates_above) : lowest_key(candidates);
            last_key <= (candidates_above != '0) ? lowest_key(candidates_above) : lowest_key(candidates);
            transaction_complete <= 1'b0;
            step <= STEP_READ;
          end
        end
        STEP_SOF: begin
          if (tx_load) begin
            step <= STEP_IDLE;
          end
        end
        STEP_ORPHAN: begin
          if (message_load) begin
            step <= STEP_IDLE;
          end
        end
        STEP_READ: begin
          if (step_op_done) begin
            entry_state <= update_state;
            entry_hot <= update_hot;
            device_address <= update_address;
            device_endpoint <= update_endpoint;
            step <= STEP_DECIDE;
          end
        end
        STEP_DECIDE: begin
          head_descriptor <= desc_rd_data;
          transaction_control <= entry_hot.kind == KIND_CONTROL;
          transaction_split <= entry_state.split;
          transaction_periodic <= entry_hot.kind[0];
          transaction_setup <= desc_rd_data.pid == PID_SETUP;
          fetch_word <= '0;
          fetch_part <= '0;
          send_entries <= (desc_rd_data.length + 10'd1) >> 1;
          finish_plan <= '0;
          if (transaction_complete) begin
            transaction_in <= split_in;
            transaction_setup <= split_in ? 1'b0 : desc_rd_data.pid == PID_SETUP;
            step <= split_in ? STEP_ALLOCATE : STEP_SEND_SPLIT;
          end else if ((entry_state.flushes != '0) & (~entry_queue | entry_hot.halt | entry_hot.dead | setup_after_flush)) begin
            if (entry_queue & ~setup_after_flush) begin
              message_wanted <= 1'b1;
              message_split <= 1'b0;
              message_pid <= entry_hot.halt ? PID_STALL : PID_ERR;
              finish_plan.pop <= 1'b1;
              step_free <= 1'b1;
              step_free_slot <= entry_hot.slot;
              step <= STEP_FINISH;
            end else begin
              transaction_marker <= 1'b1;
              transaction_in <= 1'b1;
              store_pid <= PID_MDATA;
              store_marker <= 1'b1;
              finish_plan.flush_done <= 1'b1;
              finish_plan.outstanding <= entry_hot.kind != KIND_CONTROL;
              context_wanted <= entry_hot.kind == KIND_CONTROL;
              transaction_setup <= 1'b0;
              step <= marker_ok ? STEP_ALLOCATE : STEP_IDLE;
            end
          end else if (entry_queue) begin
            transaction_in <= 1'b0;
            if ((desc_rd_data.pid == PID_SETUP) & ((flush_total != '0) | (marker_depth != '0))) begin
              step <= STEP_IDLE;
            end else if (entry_hot.halt & ~control_setup | entry_hot.dead) begin
              message_wanted <= 1'b1;
              message_split <= 1'b0;
              message_pid <= entry_hot.halt ? PID_STALL : PID_ERR;
              finish_plan.pop <= 1'b1;
              step_free <= 1'b1;
              step_free_slot <= entry_hot.slot;
              step <= STEP_FINISH;
            end else if (entry_state.split & split_busy) begin
              step <= STEP_IDLE;
            end else begin
              step <= entry_state.split ? STEP_SEND_SPLIT : STEP_SEND_TOKEN;
            end
          end else if (entry_hot.poll & ~entry_hot.halt & ~entry_hot.dead & poll_ok & ~(entry_state.split & split_busy)) begin
            transaction_in <= 1'b1;
            transaction_setup <= 1'b0;
            if (entry_hot.kind == KIND_CONTROL) begin
              step <= STEP_CONTEXT_READ;
            end else begin
              step <= STEP_ALLOCATE;
            end
          end else begin
            step <= STEP_IDLE;
          end
        end
        STEP_CONTEXT_READ: begin
          if (buffer_rd_ack) begin
            step <= STEP_CONTEXT_WAIT;
          end
        end
        STEP_CONTEXT_WAIT: begin
          if (buffer_rd_data_valid) begin
            context_word <= buffer_rd_data[17:0];
            step <= STEP_CONTEXT_CHECK;
          end
        end
        STEP_CONTEXT_CHECK: begin
          if (transaction_in & ((context_phase == PHASE_IN_DATA) | (context_phase == PHASE_IN_STATUS)) & ~entry_state.answer[2]) begin
            step <= STEP_ALLOCATE;
          end else if (transaction_in) begin
            finish_plan.poll_clear <= 1'b1;
            step <= STEP_FINISH;
          end else begin
            step <= STEP_CONTEXT_WRITE;
          end
        end
        STEP_ALLOCATE: begin
          if (alloc_ack) begin
            in_slot <= alloc_slot;
            in_slot_valid <= 1'b1;
            if ((entry_hot.kind == KIND_INTERRUPT) & ~transaction_marker & (32'(key) < N)) begin
              interrupt_polled[key[INDEX_BITS-1:0]] <= 1'b1;
            end
            if (transaction_marker) begin
              step <= STEP_STORE;
            end else begin
              step <= entry_state.split ? STEP_SEND_SPLIT : STEP_SEND_ARM;
            end
          end
        end
        STEP_SEND_ARM: begin
          if (tx_load) begin
            step <= STEP_SEND_TOKEN;
          end
        end
        STEP_SEND_SPLIT: begin
          if (tx_load) begin
            step <= STEP_SEND_TOKEN;
          end
        end
        STEP_SEND_TOKEN: begin
          if (tx_load) begin
            wait_timer <= '0;
            if (transaction_in | transaction_complete) begin
              step <= STEP_WAIT;
            end else begin
              step <= STEP_FETCH;
            end
          end
        end
        STEP_FETCH: begin
          if (head_descriptor.length == '0) begin
            step <= STEP_SEND_DATA;
          end else if (buffer_rd_ack) begin
            step <= STEP_FETCH_WAIT;
          end
        end
        STEP_FETCH_WAIT: begin
          if (buffer_rd_data_valid) begin
            fetch_data <= buffer_rd_data;
            if (fetch_word == 6'd0) begin
              setup_length <= buffer_rd_data[63:48];
              setup_in <= buffer_rd_data[7];
            end
            step <= STEP_SEND_DATA;
          end
        end
        STEP_SEND_DATA: begin
          if (tx_load) begin
            if (~tx_started_data) begin
              tx_started_data <= 1'b1;
              if (send_entries == '0) begin
                step <= STEP_SEND_END;
              end
            end else begin
              send_entries <= send_entries - 1'b1;
              fetch_part <= fetch_part + 1'b1;
              if (send_entries == 10'd1) begin
                step <= STEP_SEND_END;
              end else if (fetch_part == 2'd3) begin
                fetch_word <= fetch_word + 1'b1;
                step <= STEP_FETCH;
              end
            end
          end
        end
        STEP_SEND_END: begin
          if (tx_load) begin
            wait_timer <= '0;
            if (start_split_periodic) begin
              split_busy <= 1'b1;
              split_key <= key;
              split_in <= 1'b0;
              split_periodic <= 1'b1;
              split_microframe <= microframe;
              step <= STEP_IDLE;
            end else begin
              step <= STEP_WAIT;
            end
          end
        end
        STEP_WAIT: begin
          wait_timer <= wait_timer + 1'b1;
          if (start_split_periodic & transaction_in) begin
            split_busy <= 1'b1;
            split_key <= key;
            split_in <= 1'b1;
            split_periodic <= 1'b1;
            split_microframe <= microframe;
            step_free <= 1'b1;
            step_free_slot <= in_slot;
            in_slot_valid <= 1'b0;
            step <= STEP_IDLE;
          end else if (rx_take & (rx_kind == UTMI_HANDSHAKE)) begin
            step <= STEP_FINISH;
            finish_plan.tries_reset <= 1'b1;
            if (transaction_split & ~transaction_complete) begin
              // start-split answered: ACK starts the complete-split
              if (utmi_rx_data.data[3:0] == PID_ACK) begin
                split_busy <= 1'b1;
                split_key <= key;
                split_in <= transaction_in;
                split_periodic <= 1'b0;
                split_microframe <= microframe;
                step <= STEP_IDLE;
              end
              if (transaction_in) begin
                step_free <= 1'b1;
                step_free_slot <= in_slot;
                in_slot_valid <= 1'b0;
              end
            end else if (transaction_in) begin
              if ((utmi_rx_data.data[3:0] == PID_NYET) & transaction_complete) begin
                step_free <= 1'b1;
                step_free_slot <= in_slot;
                in_slot_valid <= 1'b0;
                step <= STEP_IDLE;
              end else if (utmi_rx_data.data[3:0] == PID_STALL) begin
                transaction_marker <= 1'b1;
                store_pid <= PID_STALL;
                store_marker <= 1'b1;
                finish_plan.halt <= 1'b1;
                finish_plan.outstanding <= 1'b1;
                split_busy <= 1'b0;
                step <= STEP_STORE;
              end else begin
                step_free <= 1'b1;
                step_free_slot <= in_slot;
                in_slot_valid <= 1'b0;
                split_busy <= split_busy & ~transaction_complete;
                if (utmi_rx_data.data[3:0] == PID_ERR) begin
                  finish_plan.tries_reset <= 1'b0;
                  finish_plan.tries_fail <= 1'b1;
                  message_wanted <= 1'b1;
                  message_split <= 1'b1;
                  message_pid <= PID_ERR;
                end
              end
            end else begin
              case (utmi_rx_data.data[3:0])
                PID_ACK, PID_NYET: begin
                  if ((utmi_rx_data.data[3:0] == PID_NYET) & transaction_complete) begin
                    step <= STEP_IDLE;
                  end else begin
                    split_busy <= split_busy & ~transaction_complete;
                    message_wanted <= 1'b1;
                    message_split <= 1'b0;
                    message_pid <= PID_ACK;
                    finish_plan.pop <= 1'b1;
                    finish_plan.count_stats <= 1'b1;
                    finish_plan.toggle_one <= transaction_setup;
                    step_free <= 1'b1;
                    step_free_slot <= entry_hot.slot;
                    context_wanted <= transaction_control;
                    step <= transaction_control ? STEP_CONTEXT_READ : STEP_FINISH;
                  end
                end
                PID_STALL: begin
                  split_busy <= split_busy & ~transaction_complete;
                  finish_plan.halt <= 1'b1;
                end
                PID_ERR: begin
                  split_busy <= split_busy & ~transaction_complete;
                  finish_plan.tries_reset <= 1'b0;
                  finish_plan.tries_fail <= 1'b1;
                end
                default: begin
                  split_busy <= split_busy & ~transaction_complete;
                end
              endcase
            end
          end else if (rx_take & (rx_kind == UTMI_DATA_START) & transaction_in) begin
            receive_pid <= utmi_rx_data.data[3:0];
            receive_bytes <= '0;
            receive_overflow <= 1'b0;
            pack_dirty <= 1'b0;
            step <= STEP_RECEIVE;
          end else if (no_answer | 32'(wait_timer) >= ANSWER_BACKSTOP_CYCLES) begin
            finish_plan.tries_fail <= 1'b1;
            split_busy <= 1'b0;
            if (transaction_in & last_try & ~transaction_split) begin
              transaction_marker <= 1'b1;
              store_pid <= PID_ERR;
              store_marker <= 1'b1;
              finish_plan.outstanding <= 1'b1;
              context_wanted <= 1'b0;
              step <= STEP_STORE;
            end else begin
              if (transaction_in) begin
                step_free <= 1'b1;
                step_free_slot <= in_slot;
                in_slot_valid <= 1'b0;
              end
              step <= STEP_FINISH;
            end
          end
        end
        STEP_RECEIVE: begin
          if (disarm_pending & tx_load) begin
            disarm_pending <= 1'b0;
          end
          if (rx_take) begin
            case (rx_kind)
              UTMI_DATA_WORD: begin
                for (int part = 0; part < 4; part++) begin
                  if (receive_bytes[2:1] == 2'(part)) begin
                    pack_word[16 * part +: 16] <= utmi_rx_data.data[15:0];
                  end
                end
                receive_bytes <= receive_bytes + (utmi_rx_data.data[16] ? 11'd2 : 11'd1);
                pack_dirty <= ~word_complete;
                if ((receive_bytes >= 11'd512) & ~receive_overflow) begin
                  receive_overflow <= 1'b1;
                  disarm_pending <= 1'b1;
                end
              end
              UTMI_DATA_END: begin
                receive_crc <= utmi_rx_data.data[15:0];
                receive_good <= utmi_rx_data.data[16] & ~utmi_rx_data.data[17] & ~receive_overflow;
                step <= STEP_JUDGE;
              end
              default: begin
              end
            endcase
          end
        end
        STEP_JUDGE: begin
          // the last word write finishes before the packet is judged
          if (~write_pending) begin
            split_busy <= split_busy & ~transaction_complete;
            if (receive_good & (receive_pid == expected_pid)) begin
              store_pid <= receive_pid;
              store_marker <= 1'b0;
              finish_plan.tries_reset <= 1'b1;
              finish_plan.toggle_flip <= 1'b1;
              finish_plan.outstanding <= 1'b1;
              finish_plan.count_stats <= 1'b1;
              finish_plan.poll_recompute <= ~transaction_control;
              finish_plan.poll_clear <= transaction_control;
              context_wanted <= transaction_control;
              step <= STEP_STORE;
            end else if (~receive_good & last_try & ~transaction_split) begin
              transaction_marker <= 1'b1;
              store_pid <= PID_ERR;
              store_marker <= 1'b1;
              finish_plan.tries_fail <= 1'b1;
              finish_plan.outstanding <= 1'b1;
              context_wanted <= 1'b0;
              step <= STEP_STORE;
            end else begin
              finish_plan.tries_reset <= receive_good;
              finish_plan.tries_fail <= ~receive_good;
              step_free <= 1'b1;
              step_free_slot <= in_slot;
              in_slot_valid <= 1'b0;
              step <= STEP_FINISH;
            end
          end
        end
        STEP_STORE: begin
          in_slot_valid <= 1'b0;
          step <= context_wanted ? STEP_CONTEXT_WRITE : STEP_FINISH;
        end
        STEP_CONTEXT_WRITE: begin
          if (buffer_wr_ack & ~write_pending) begin
            step <= STEP_FINISH;
            if (~transaction_in & ~transaction_marker) begin
              finish_plan.poll_set <= context_next[17];
            end
          end
        end
        STEP_FINISH: begin
          if (step_op_done) begin
            step <= message_wanted ? STEP_MESSAGE : STEP_IDLE;
          end
        end
        STEP_MESSAGE: begin
          if (message_load) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // pack received IN words into the reserved slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_word <= '0;
    end else if (word_complete) begin
      write_pending <= 1'b1;
      write_word <= receive_bytes[8:3];
    end else if (write_pending & buffer_wr_ack | link_restart) begin
      write_pending <= 1'b0;
    end
  end

  // send results, bus events and returns of orphan slots
  assign step_message = (step == STEP_MESSAGE);
  assign orphan_message = ~step_message & (step == STEP_ORPHAN) & ~free_full;
  assign bus_message = ~step_message & ~orphan_message & bus_event_valid;
  assign message_load = ~tx_msg_valid | tx_msg_ready & clock_on;
  assign bus_event_ready = active & bus_message & message_load & clock_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_msg_valid <= 1'b0;
      tx_msg_code <= '0;
      tx_msg_arg <= '0;
    end else if (message_load) begin
      tx_msg_valid <= active & (step_message | orphan_message | bus_message);
      if (step_message) begin
        tx_msg_code <= message_split ? MSG_SPLIT_RESULT : MSG_RESULT;
        tx_msg_arg <= {22'd0, key, message_pid};
      end else if (orphan_message) begin
        tx_msg_code <= MSG_RESULT;
        tx_msg_arg <= {22'd0, desc_rd_data.key, PID_NAK};
      end else begin
        tx_msg_code <= MSG_BUS_EVENT;
        tx_msg_arg <= {28'd0, bus_event_code};
      end
    end
  end

  assign tx_msg_has_payload = 1'b0;
  assign tx_msg_payload = '0;

  // the SOF timer runs whenever this role is active
  assign clock_request = active;

endmodule
