module ccu_async_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic                      scan_en,

  input  logic                      write_clk,
  input  logic                      write_rst_n,
  input  logic                      write_push,
  input  logic [WIDTH-1:0]          write_data,
  output logic [$clog2(DEPTH):0]    write_level,

  input  logic                      read_clk,
  input  logic                      read_rst_n,
  input  logic                      read_pop,
  output logic                      read_empty,
  output logic [WIDTH-1:0]          read_data
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_in_write;
  logic [PTR_W-1:0] write_gray_in_read;
  logic [PTR_W-1:0] read_bin_in_write;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] read_bin_next;
  logic [WIDTH-1:0] storage [DEPTH];

  // write pointer
  assign write_bin_next = write_bin + PTR_W'(1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // storage, one gated clock per word
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic word_enable;
    logic word_clk;
    logic [WIDTH-1:0] word;

    assign word_enable = write_push && (write_bin[ADDR_W-1:0] == ADDR_W'(entry));

    // the words hold no reset state, so the gate stays closed through reset
    ccu_clock_gate u_gate (
      .clk(write_clk),
      .enable(word_enable),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // read pointer into the write domain
  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_read_sync
    ccu_sync u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .async_in(read_gray[bit_index]),
      .sync_out(read_gray_in_write[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_read_bin
    assign read_bin_in_write[bit_index] = ^read_gray_in_write[PTR_W-1:bit_index];
  end

  assign write_level = write_bin - read_bin_in_write;

  // read pointer
  assign read_bin_next = read_bin + PTR_W'(1);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // write pointer into the read domain
  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_write_sync
    ccu_sync u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .async_in(write_gray[bit_index]),
      .sync_out(write_gray_in_read[bit_index])
    );
  end

  assign read_empty = read_gray == write_gray_in_read;

  // a word is read only after its pointer has crossed, so it is stable here
  assign read_data = storage[read_bin[ADDR_W-1:0]];

  // overflow and underflow
  write_no_overflow: assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1)
    write_push |-> write_level < PTR_W'(DEPTH));

  read_no_underflow: assert property (@(posedge read_clk) disable iff (read_rst_n !== 1'b1)
    read_pop |-> !read_empty);

endmodule
