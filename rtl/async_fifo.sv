// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 27,
  parameter int DEPTH = 16,
  parameter bit FALLING_FIRST_STAGE = 1'b0
) (
  input  logic test_mode,
  input  logic scan_en,

  // write side; the reset clock is the write domain's ungated clock
  input  logic wr_clk,
  input  logic wr_reset_clk,
  input  logic wr_rst_n,
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  // read side
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [WIDTH-1:0] rd_data,

  // second entry, for a reader that takes two at once
  output logic rd_second_valid,
  output logic [WIDTH-1:0] rd_second_data,
  input  logic rd_take_two
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic wr_sync_clear_n;
  logic rd_sync_clear_n;
  logic wr_side_sync_n;
  logic rd_side_sync_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  logic wr_running;
  logic wr_pointer_clk;
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic full;
  logic write_accept;

  logic rd_running;
  logic rd_pointer_clk;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic [ADDR_BITS:0] wr_binary_at_rd;
  logic [ADDR_BITS:0] rd_filled;
  logic [ADDR_BITS:0] rd_step;
  logic empty;
  logic read_accept;

  // Reset both sides when either side is in reset. Each side's own reset clears it at once,
  // and the other side's reset reaches it as data through its synchronizer, so that both the
  // start and the end of that reset arrive on its own clock. The write side's synchronizer runs
  // on the ungated clock, so that it sees a reset of the read side while the write gate is shut.
  assign wr_sync_clear_n = wr_rst_n;
  assign rd_sync_clear_n = rd_rst_n;

  synchronizer #(
    .WIDTH(1)
  ) u_wr_reset_sync (
    .clk(wr_reset_clk),
    .rst_n(wr_sync_clear_n),
    .async_in(rd_rst_n),
    .sync_out(wr_side_sync_n)
  );

  synchronizer #(
    .WIDTH(1)
  ) u_rd_reset_sync (
    .clk(rd_clk),
    .rst_n(rd_sync_clear_n),
    .async_in(wr_rst_n),
    .sync_out(rd_side_sync_n)
  );

  // Check that the other side's reset alone never clears a side's synchronizers, since its
  // running flag and pointers would then clear between its clock edges.
  always_comb begin
    write_synchronizer_own_clear : assert final ((wr_rst_n !== 1'b1) | (wr_sync_clear_n === 1'b1));
    read_synchronizer_own_clear : assert final ((rd_rst_n !== 1'b1) | (rd_sync_clear_n === 1'b1));
  end

  // take each side's own reset straight in test mode
  reset_select u_wr_reset_select (
    .test_mode(test_mode),
    .functional_rst_n(wr_side_sync_n),
    .test_rst_n(wr_rst_n),
    .rst_n(wr_side_rst_n)
  );

  reset_select u_rd_reset_select (
    .test_mode(test_mode),
    .functional_rst_n(rd_side_sync_n),
    .test_rst_n(rd_rst_n),
    .rst_n(rd_side_rst_n)
  );

  // write side
  assign full = wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]};
  assign wr_ready = wr_running & ~full;
  assign write_accept = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_running <= 1'b0;
    end else begin
      wr_running <= 1'b1;
    end
  end

  // The pointers sit behind the cross-domain reset too, so each side gates its own.
  clock_gate u_wr_pointer_gate (
    .clk(wr_clk),
    .enable(write_accept),
    .scan_en(scan_en),
    .gated_clk(wr_pointer_clk)
  );

  always_ff @(posedge wr_pointer_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (write_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // The contents take no reset, because the pointers decide what is valid. A clear from the
  // write side's reset would change words that the read side still shows as valid, between
  // its own clock edges, until that reset reaches it. The words are a packed array, so that
  // they stay registers rather than a memory, which the equivalence check against the RTL
  // cannot read. Each entry has its own clock gate, since synthesis gates no register behind
  // the cross-domain reset of the pointers.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_storage
    assign entry_write[entry] = write_accept & (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    clock_gate u_gate (
      .clk(wr_clk),
      .enable(entry_write[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      storage[entry] <= wr_data;
    end
  end

  synchronizer #(
    .WIDTH(ADDR_BITS + 1)
  ) u_rd_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_side_rst_n),
    .async_in(rd_gray),
    .sync_out(rd_gray_at_wr)
  );

  // read side
  assign empty = rd_gray == wr_gray_at_rd;
  assign rd_valid = rd_running & ~empty;
  assign read_accept = rd_valid & (rd_ready | rd_take_two);
  assign rd_step = (rd_take_two & rd_second_valid) ? (ADDR_BITS + 1)'(2) : (ADDR_BITS + 1)'(1);
  assign rd_binary_next = rd_binary + rd_step;
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  // count the entries the read side can see
  always_comb begin
    for (int bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin
      wr_binary_at_rd[bit_index] = ^(wr_gray_at_rd >> bit_index);
    end
  end

  assign rd_filled = wr_binary_at_rd - rd_binary;
  assign rd_second_valid = rd_running & rd_filled > (ADDR_BITS + 1)'(1);
  assign rd_second_data = storage[rd_binary[ADDR_BITS-1:0] + 1'b1];

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_running <= 1'b0;
    end else begin
      rd_running <= 1'b1;
    end
  end

  clock_gate u_rd_pointer_gate (
    .clk(rd_clk),
    .enable(read_accept),
    .scan_en(scan_en),
    .gated_clk(rd_pointer_clk)
  );

  always_ff @(posedge rd_pointer_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (read_accept) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  synchronizer #(
    .WIDTH(ADDR_BITS + 1),
    .FALLING_FIRST_STAGE(FALLING_FIRST_STAGE)
  ) u_wr_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_side_rst_n),
    .async_in(wr_gray),
    .sync_out(wr_gray_at_rd)
  );

endmodule
