module ccu_reset_ctrl (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,

  output logic core_rst_n,
  output logic core_port_open,
  output logic core_fifo_rst_n,
  output logic core_fifo_open,

  output logic fab_rst_n,
  output logic fab_port_open,
  output logic fab_fifo_rst_n
);

  logic core_own_n;
  logic core_other_n;
  logic fab_closed_in_core;
  logic fab_own_n;
  logic fab_other_n;
  logic core_open_in_fab;

  // assertion is synchronized as well as release, so every open bit and logic reset changes on an
  // edge of its own clock. the stages need no reset, since a reset held for its minimum length fills
  // them.

  // resets into clk_core
  ccu_sync u_core_own (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(rst_core_n),
    .sync_out(core_own_n)
  );

  ccu_sync u_core_other (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(rst_fab_n),
    .sync_out(core_other_n)
  );

  ccu_sync u_fab_closed (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(~fab_port_open),
    .sync_out(fab_closed_in_core)
  );

  // resets into clk_fab
  ccu_sync u_fab_own (
    .clk(clk_fab),
    .rst_n(1'b1),
    .async_in(rst_fab_n),
    .sync_out(fab_own_n)
  );

  ccu_sync u_fab_other (
    .clk(clk_fab),
    .rst_n(1'b1),
    .async_in(rst_core_n),
    .sync_out(fab_other_n)
  );

  ccu_sync u_core_open (
    .clk(clk_fab),
    .rst_n(1'b1),
    .async_in(core_fifo_open),
    .sync_out(core_open_in_fab)
  );

  // core ports and core logic
  always_ff @(posedge clk_core) begin
    core_port_open <= core_own_n && core_rst_n;
    core_rst_n <= core_own_n || core_port_open;
  end

  // core side of the fabric FIFOs
  logic core_fifo_request;

  assign core_fifo_request = !core_own_n || !core_other_n;

  // clear the pointers only after the fabric side has closed, to avoid it reading a Gray pointer that
  // jumps to zero in several bits at once. the fabric side below waits for this side the same way.
  always_ff @(posedge clk_core) begin
    core_fifo_open <= !core_fifo_request && core_fifo_rst_n;
    if (!core_fifo_request) begin
      core_fifo_rst_n <= 1'b1;
    end else if (!core_fifo_open && fab_closed_in_core) begin
      core_fifo_rst_n <= 1'b0;
    end
  end

  // fabric ports, fabric logic and fabric side of the FIFOs
  logic fab_request;

  assign fab_request = !fab_own_n || !fab_other_n;

  always_ff @(posedge clk_fab) begin
    fab_port_open <= !fab_request && fab_rst_n && fab_fifo_rst_n && core_open_in_fab;
    fab_rst_n <= fab_own_n || fab_port_open;
    if (!fab_request) begin
      fab_fifo_rst_n <= 1'b1;
    end else if (!fab_port_open && !core_open_in_fab) begin
      fab_fifo_rst_n <= 1'b0;
    end
  end

  // ports closed ahead of their logic
  core_closed_in_reset: assert property (@(posedge clk_core)
    !core_rst_n |-> !core_port_open && !$past(core_port_open));

  core_fifo_closed_in_reset: assert property (@(posedge clk_core)
    !core_fifo_rst_n |-> !core_fifo_open && !$past(core_fifo_open));

  fab_closed_in_reset: assert property (@(posedge clk_fab)
    (!fab_rst_n || !fab_fifo_rst_n) |-> !fab_port_open && !$past(fab_port_open));

endmodule
