module ccu_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [3:0]  increment,
  output logic [31:0] value
);

  // the upper 24 bits take the carry a cycle late to keep the adders short, and the lower byte is
  // shown a cycle late too, so the value read is the count of the cycle before, never a torn one
  logic [8:0]  low_sum;
  logic [7:0]  low;
  logic        carry;
  logic [23:0] high;
  logic [7:0]  low_shown;

  assign low_sum = {1'b0, low} + {5'd0, increment};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low <= 8'd0;
      carry <= 1'b0;
      high <= 24'd0;
      low_shown <= 8'd0;
    end else begin
      low <= low_sum[7:0];
      carry <= low_sum[8];
      high <= high + {23'd0, carry};
      low_shown <= low;
    end
  end

  assign value = {high, low_shown};

endmodule
