// Endpoint table

module endpoint_table
  import tortona_pkg::*;
#(
  parameter int ENDPOINT_ENTRIES = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clock_on,
  output logic clock_request,
  input  logic engine_request,

  // token match
  input  logic match_valid,
  input  logic [1:0] match_scope,
  input  logic [6:0] match_address,
  input  logic [3:0] match_endpoint,
  input  logic match_direction,
  output logic match_hit,
  output logic [5:0] match_key,
  output endpoint_hot_t match_hot,

  // token state pipeline
  output endpoint_state_t token_state,
  input  logic token_write,
  input  endpoint_state_t token_write_state,

  // read-modify-write of one entry
  input  logic update_valid,
  input  logic [5:0] update_key,
  output logic update_ready,
  output logic update_present,
  output endpoint_state_t update_state,
  output endpoint_hot_t update_hot,
  output logic [6:0] update_address,
  output logic [3:0] update_endpoint,
  output logic [7:0] update_interface,
  input  logic update_write,
  input  endpoint_state_t update_write_state,
  input  endpoint_hot_t update_write_hot,

  // entries found by a scan match
  output logic scan_valid,
  output logic [5:0] scan_key,
  input  logic scan_clear,

  // scheduling views
  output logic [ENDPOINT_ENTRIES-1:0] ready_vector,
  output logic [ENDPOINT_ENTRIES-1:0] poll_vector,

  // internal register bus
  input  logic reg_valid,
  input  logic reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic reg_ready,
  output logic [31:0] reg_read_data,

  // memory test
  input  logic bist_active,
  input  logic bist_request,
  input  logic bist_write,
  input  logic [5:0] bist_address,
  input  logic [63:0] bist_write_data,
  output logic [63:0] bist_read_data
);

  localparam int N = ENDPOINT_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENDPOINT_ENTRIES);

  // entry flops
  logic [N-1:0] entry_valid;
  logic [N-1:0] entry_direction;
  logic [6:0] entry_address [N];
  logic [3:0] entry_endpoint [N];
  logic [7:0] entry_interface [N];
  logic [1:0] entry_kind [N];
  logic [N-1:0] entry_halt;
  logic [N-1:0] entry_toggle;
  logic [N-1:0] entry_dead;
  logic [N-1:0] entry_ready;
  logic [N-1:0] entry_poll;
  logic [5:0] entry_slot [N];

  // match and the shared entry read
  logic token_match;
  logic [N-1:0] hit_vector;
  logic [5:0] hit_key;
  logic [N-1:0] read_select;
  endpoint_hot_t read_hot;
  logic [6:0] read_address;
  logic [3:0] read_endpoint;
  logic [7:0] read_interface;

  // token pipeline
  logic token_read;
  logic token_stage2;
  logic token_stage3;
  logic token_stage4;
  logic token_window;
  logic token_port_write;

  // update pipeline
  logic update_stage2;
  logic update_stage3;
  logic update_from_register;
  logic op_fire;
  logic engine_ok;
  logic register_ok;
  logic choose_register;
  logic choose_engine;
  logic prefer_register;
  logic port_free_for_update;
  logic [5:0] op_key;
  logic op_write;
  logic [1:0] op_field;
  logic [31:0] op_data;
  logic op_in_range;
  endpoint_state_t op_value;
  endpoint_hot_t op_hot;
  logic [6:0] op_address;
  logic [3:0] op_endpoint;
  logic [7:0] op_interface;

  // writes of stage 3
  logic engine_write;
  logic register_write;
  logic match_field_write;
  logic config_field_write;
  logic state_field_write;
  logic hot_write;
  endpoint_hot_t hot_value;
  endpoint_state_t config_value;

  // newest value of one key, also the pending SRAM write
  logic write_pending;
  logic recent_valid;
  logic [5:0] recent_key;
  endpoint_state_t recent_value;
  logic recent_load;
  logic recent_valid_next;
  logic token_bypass;
  logic recent_token_match;
  logic op_token_match;

  // state SRAM port
  logic ram_request;
  logic ram_write;
  logic [5:0] ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic read_last;
  logic capture_clk;
  logic [63:0] captured;

  // register access
  logic register_hit;
  logic register_pending;
  logic reg_ready_q;
  logic [31:0] reg_data_q;

  // scan mask
  logic [N-1:0] scan_mask;

  // state word clear
  logic [INDEX_BITS:0] clear_count;
  logic clearing;
  logic clear_write;

  // compare every entry against the token
  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic address_equal;
      logic endpoint_equal;
      logic direction_equal;
      address_equal = entry_address[i] == match_address;
      endpoint_equal = entry_endpoint[i] == match_endpoint;
      direction_equal = (entry_direction[i] == match_direction) | (entry_kind[i] == KIND_CONTROL);
      case (match_scope)
        MATCH_DEVICE: hit_vector[i] = entry_valid[i] & address_equal & (entry_endpoint[i] != 4'd0);
        MATCH_ALL: hit_vector[i] = entry_valid[i];
        default: hit_vector[i] = entry_valid[i] & address_equal & endpoint_equal & direction_equal;
      endcase
    end
  end

  // one entry expected per token
  always_comb begin
    hit_key = '0;
    for (int i = 0; i < N; i++) begin
      if (hit_vector[i]) begin
        hit_key = hit_key | 6'(i);
      end
    end
  end

  // share one read mux between the token match and stage 2
  assign token_match = match_valid & (match_scope == MATCH_TOKEN);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      read_select[i] = token_match ? hit_vector[i] : (op_key == 6'(i));
    end
  end

  always_comb begin
    read_hot = '0;
    read_address = '0;
    read_endpoint = '0;
    read_interface = '0;
    for (int i = 0; i < N; i++) begin
      if (read_select[i]) begin
        read_hot.valid = read_hot.valid | entry_valid[i];
        read_hot.direction = read_hot.direction | entry_direction[i];
        read_hot.kind = read_hot.kind | entry_kind[i];
        read_hot.halt = read_hot.halt | entry_halt[i];
        read_hot.toggle = read_hot.toggle | entry_toggle[i];
        read_hot.dead = read_hot.dead | entry_dead[i];
        read_hot.ready = read_hot.ready | entry_ready[i];
        read_hot.poll = read_hot.poll | entry_poll[i];
        read_hot.slot = read_hot.slot | entry_slot[i];
        read_address = read_address | entry_address[i];
        read_endpoint = read_endpoint | entry_endpoint[i];
        read_interface = read_interface | entry_interface[i];
      end
    end
  end

  // register the match at edge 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_hit <= 1'b0;
      match_key <= '0;
      match_hot <= '0;
    end else if (token_match) begin
      match_hit <= |hit_vector;
      match_key <= hit_key;
      match_hot <= read_hot;
    end
  end

  // load and drain the scan mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_mask <= '0;
    end else if (match_valid & (match_scope != MATCH_TOKEN)) begin
      scan_mask <= hit_vector;
    end else if (scan_clear & scan_valid) begin
      scan_mask[scan_key[INDEX_BITS-1:0]] <= 1'b0;
    end
  end

  always_comb begin
    scan_key = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (scan_mask[i]) begin
        scan_key = 6'(i);
      end
    end
  end

  assign scan_valid = |scan_mask;

  // step the token from its read at edge 2 to its write-back at edge 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_read <= 1'b0;
      token_stage2 <= 1'b0;
      token_stage3 <= 1'b0;
      token_stage4 <= 1'b0;
    end else begin
      token_read <= token_match & (|hit_vector);
      token_stage2 <= token_read;
      token_stage3 <= token_stage2;
      token_stage4 <= token_stage3;
    end
  end

  assign token_window = token_stage2 | token_stage3 | token_stage4;
  assign token_port_write = token_stage4 & token_write;

  // pick the next read-modify-write, engine and registers in turn
  // No operation starts on the token's key inside its window, so a merge never meets its write-back.
  assign register_hit = reg_valid & (reg_address[15:8] == 8'h01);
  assign register_pending = register_hit & ~reg_ready_q;
  assign engine_ok = update_valid & ~(token_window & (update_key == match_key));
  assign register_ok = register_pending & ~(token_window & (reg_address[7:2] == match_key));
  assign choose_register = register_ok & (~engine_ok | prefer_register);
  assign choose_engine = engine_ok & ~choose_register;
  assign port_free_for_update = ~clearing & ~token_read & ~token_port_write & ~write_pending & ~update_stage2 & ~update_stage3;
  assign op_fire = port_free_for_update & (choose_register | choose_engine) & clock_on;
  assign update_ready = port_free_for_update & choose_engine & clock_on;

  // stage 2 waits one cycle when a token takes the read mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage2 <= 1'b0;
      update_stage3 <= 1'b0;
      update_from_register <= 1'b0;
      prefer_register <= 1'b0;
      op_key <= '0;
      op_hot <= '0;
      op_address <= '0;
      op_endpoint <= '0;
      op_interface <= '0;
    end else begin
      update_stage2 <= op_fire | update_stage2 & token_match;
      update_stage3 <= update_stage2 & ~token_match;
      if (update_stage2 & ~token_match) begin
        op_hot <= read_hot;
        op_address <= read_address;
        op_endpoint <= read_endpoint;
        op_interface <= read_interface;
      end
      if (op_fire) begin
        update_from_register <= choose_register;
        prefer_register <= choose_engine;
        op_key <= choose_engine ? update_key : reg_address[7:2];
      end
    end
  end

  // capture the SRAM output beside its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= bist_active ? bist_request & ~bist_write : ram_request & ~ram_write;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_last),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= ram_read_data;
    end
  end

  // The newest value of a key wins over the SRAM for the token. The choice is registered a
  // cycle ahead to keep the merge off the SRAM read path. The keys are compared before the
  // write of this cycle is known, so that the engine's decision only selects between them.
  assign recent_load = engine_write | config_field_write;
  assign recent_valid_next = (recent_valid | recent_load) & ~bist_active;
  assign recent_token_match = recent_valid & (recent_key == match_key);
  assign op_token_match = op_key == match_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_bypass <= 1'b0;
    end else begin
      token_bypass <= ~bist_active & (recent_load ? op_token_match : recent_token_match);
    end
  end

  // An operation starts only while no write is pending and reads outside the token's
  // window, so the SRAM already holds the newest value of its key.
  assign token_state = token_bypass ? recent_value : captured;
  assign op_value = captured;
  assign op_in_range = 32'(op_key) < N;
  assign update_present = update_stage3 & ~update_from_register;
  assign update_state = op_value;
  assign update_hot = op_hot;
  assign update_address = op_address;
  assign update_endpoint = op_endpoint;
  assign update_interface = op_interface;

  // The register bus holds its access until reg_ready, one cycle after stage 3,
  // so a register operation reads its field and data from the bus itself.
  assign op_write = reg_write;
  assign op_field = reg_address[1:0];
  assign op_data = reg_write_data;

  // one write value per operation, shared by all entries
  assign engine_write = update_present & update_write & op_in_range;
  assign register_write = update_stage3 & update_from_register & op_write & op_in_range;
  assign match_field_write = register_write & (op_field == 2'd0);
  assign config_field_write = register_write & (op_field == 2'd1);
  assign state_field_write = register_write & (op_field == 2'd2);
  assign hot_write = engine_write | match_field_write | config_field_write | state_field_write;

  always_comb begin
    hot_value = op_hot;
    if (engine_write) begin
      hot_value = update_write_hot;
    end else if (match_field_write) begin
      hot_value.halt = 1'b0;
      hot_value.toggle = 1'b0;
      hot_value.dead = 1'b0;
      hot_value.poll = op_data[31] & op_data[11] & (op_hot.kind != KIND_CONTROL);
    end else if (config_field_write) begin
      hot_value.dead = 1'b0;
      hot_value.poll = op_hot.valid & op_hot.direction & (op_data[11:10] != KIND_CONTROL);
    end else if (state_field_write) begin
      hot_value.toggle = op_data[0];
      hot_value.halt = op_data[1];
      hot_value.dead = op_data[2];
    end
  end

  always_comb begin
    config_value = op_value;
    config_value[CONFIG_BITS-1:0] = op_data[CONFIG_BITS-1:0];
  end

  // hot fields of the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_direction <= '0;
      entry_halt <= '0;
      entry_toggle <= '0;
      entry_dead <= '0;
      entry_ready <= '0;
      entry_poll <= '0;
      for (int i = 0; i < N; i++) begin
        entry_address[i] <= '0;
        entry_endpoint[i] <= '0;
        entry_interface[i] <= '0;
        entry_kind[i] <= '0;
        entry_slot[i] <= '0;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (op_key == 6'(i)) begin
          if (hot_write) begin
            entry_halt[i] <= hot_value.halt;
            entry_toggle[i] <= hot_value.toggle;
            entry_dead[i] <= hot_value.dead;
            entry_ready[i] <= hot_value.ready;
            entry_poll[i] <= hot_value.poll;
            entry_slot[i] <= hot_value.slot;
          end
          if (match_field_write) begin
            entry_valid[i] <= op_data[31];
            entry_direction[i] <= op_data[11];
            entry_endpoint[i] <= op_data[10:7];
            entry_interface[i] <= op_data[19:12];
            entry_address[i] <= op_data[6:0];
          end
          if (config_field_write) begin
            entry_kind[i] <= op_data[11:10];
          end
        end
      end
    end
  end

  // newest value per key; its SRAM write waits for a free port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      recent_valid <= 1'b0;
      recent_key <= '0;
      recent_value <= '0;
    end else begin
      recent_valid <= recent_valid_next;
      if (recent_load) begin
        write_pending <= 1'b1;
        recent_key <= op_key;
        recent_value <= engine_write ? update_write_state : config_value;
      end else if (token_port_write & (recent_key == match_key)) begin
        write_pending <= 1'b0;
        recent_value <= token_write_state;
      end else if (write_pending & ~token_read & ~token_port_write) begin
        write_pending <= 1'b0;
      end
    end
  end

  // the state SRAM is selected only in cycles that clock it
  always_comb begin
    state_ram_clocked : assert final ((rst_n !== 1'b1) | ~(bist_active ? bist_request : ram_request) | clock_on);
  end

  // Clear every state word after reset and after a memory test of the state SRAM, since
  // neither leaves it at 0. Operations wait until the last word is written.
  assign clearing = (32'(clear_count) < N) & ~bist_active;
  assign clear_write = clearing & clock_on & ~token_read & ~token_port_write & ~write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (bist_active) begin
      clear_count <= '0;
    end else if (clear_write) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  // state SRAM port: token read, token write, pending write, clear, operation read
  always_comb begin
    ram_request = 1'b0;
    ram_write = 1'b0;
    ram_address = recent_key;
    ram_write_data = recent_value;
    if (token_read) begin
      ram_request = 1'b1;
      ram_address = match_key;
    end else if (token_port_write) begin
      ram_request = 1'b1;
      ram_write = 1'b1;
      ram_address = match_key;
      ram_write_data = token_write_state;
    end else if (write_pending) begin
      ram_request = 1'b1;
      ram_write = 1'b1;
    end else if (clear_write) begin
      ram_request = 1'b1;
      ram_write = 1'b1;
      ram_address = 6'(clear_count);
      ram_write_data = '0;
    end else if (op_fire) begin
      ram_request = 1'b1;
      ram_address = choose_engine ? update_key : reg_address[7:2];
    end
  end

  sram_64x64 u_state_ram (
    .clk(clk),
    .scan_en(scan_en),
    .request(ram_request),
    .write(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data),
    .bist_active(bist_active),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // memory test reads come back through the same capture register
  assign bist_read_data = captured;

  // register answers, one cycle after stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ready_q <= 1'b0;
      reg_data_q <= '0;
    end else begin
      reg_ready_q <= update_stage3 & update_from_register;
      if (update_stage3 & update_from_register) begin
        reg_data_q <= '0;
        if (op_in_range & ~op_write) begin
          case (op_field)
            2'd0: reg_data_q <= {op_hot.valid, 11'd0, op_interface, op_hot.direction, op_endpoint, op_address};
            2'd1: reg_data_q <= 32'(op_value[CONFIG_BITS-1:0]);
            2'd2: reg_data_q <= {26'd0, op_value.count, op_hot.dead, op_hot.halt, op_hot.toggle};
            default: reg_data_q <= {24'd0, op_value.stats};
          endcase
        end
      end
    end
  end

  assign reg_ready = reg_ready_q & clock_on;
  assign reg_read_data = reg_ready ? reg_data_q : '0;

  // scheduling views
  assign ready_vector = entry_valid & entry_ready;
  assign poll_vector = entry_valid & entry_poll;

  // keep the clock while anything is in flight
  assign clock_request = engine_request | register_hit | bist_active | clearing | token_read | token_window | update_stage2 | update_stage3 | write_pending | reg_ready_q;

endmodule
