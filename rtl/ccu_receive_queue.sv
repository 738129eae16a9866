module ccu_receive_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = POINTER_W + 1;

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [FILL_W-1:0]    fill;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // an arrival bypasses the empty queue and is stored only if not taken at once
  logic empty;
  logic push;
  logic pop_stored;

  assign empty = fill == '0;
  assign head_valid = !empty || in_valid;
  assign head_data = empty ? in_data : storage[read_pointer];
  assign push = in_valid && !(empty && pop);
  assign pop_stored = pop && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + FILL_W'(push) - FILL_W'(pop_stored);
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] word;

    assign entry_write = push && write_pointer == POINTER_W'(entry);

    ccu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= in_data;
      end
    end

    assign storage[entry] = word;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> fill != FILL_W'(DEPTH));

  no_empty_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);

endmodule
