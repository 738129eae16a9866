module ccu_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // requesters above the last winner go first
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  assign upper_request = request & upper;
  assign upper_grant = upper_request & (~upper_request + 1'b1);
  assign lower_grant = request & (~request + 1'b1);
  assign grant = |upper_request ? upper_grant : lower_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '0;
    end else if (|request) begin
      upper <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
