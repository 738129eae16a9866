module ccu_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.25;
  localparam real FAB_PERIOD = 1.0;
  localparam real MIN_RESET_NS = 20.0;
  localparam int unsigned RUN_CORE_CYCLES = 400;
  localparam int unsigned REPLY_FAB_CYCLES = 300;
  localparam logic [63:0] STATUS_REQ_BEAT = 64'h0200_0000_0000_0000;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic edge_valid = 1'b0;
  logic edge_ready;
  logic [255:0] edge_data = '0;
  logic label_valid;
  logic label_ready = 1'b1;
  logic [127:0] label_data;
  logic fab_in_valid = 1'b0;
  logic fab_in_ready;
  logic fab_in_last = 1'b0;
  logic [63:0] fab_in_data = '0;
  logic fab_out_valid;
  logic fab_out_ready = 1'b1;
  logic fab_out_last;
  logic [63:0] fab_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ccu_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .label_valid   (label_valid),
    .label_ready   (label_ready),
    .label_data    (label_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_in_last   (fab_in_last),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_last  (fab_out_last),
    .fab_out_data  (fab_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, the fabric one offset so that no edges coincide
  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #0.37;
    forever #(FAB_PERIOD / 2) clk_fab = !clk_fab;
  end

  // control outputs at every edge of either clock once the minimum reset has passed
  int unsigned unknown_count = 0;
  int unsigned checked_edges = 0;

  function automatic void check_outputs(string clock_name);
    logic [4:0] outputs;
    outputs = {edge_ready, label_valid, fab_in_ready, fab_out_valid, fab_out_last};
    checked_edges++;
    if (!$isunknown(outputs)) begin
      return;
    end
    unknown_count++;
    if (unknown_count <= 10) begin
      $error("unknown control output at %0.3f ns (%s edge): edge_ready %b label_valid %b fab_in_ready %b fab_out_valid %b fab_out_last %b",
        $realtime, clock_name, edge_ready, label_valid, fab_in_ready, fab_out_valid, fab_out_last);
    end
  endfunction

  always @(posedge clk_core) begin
    if ($realtime >= MIN_RESET_NS) begin
      check_outputs("clk_core");
    end
  end

  always @(posedge clk_fab) begin
    if ($realtime >= MIN_RESET_NS) begin
      check_outputs("clk_fab");
    end
  end

  // A shorter reset can be asked for with +reset_ns=N, so that the check is seen to fail.
  real reset_ns = MIN_RESET_NS;
  bit reply_seen = 1'b0;

  // The design's own assertions are held off until the minimum reset has passed, because their
  // disable condition is itself unknown before the reset has reached every register.
  initial begin
    $assertoff(0);
    #(MIN_RESET_NS);
    $asserton(0);
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    $display("both resets held for %0.2f ns from time 0, checks from %0.2f ns", reset_ns, MIN_RESET_NS);

    #(reset_ns);
    rst_core_n = 1'b1;
    #0.21;
    rst_fab_n = 1'b1;
  end

  // one status request after reset, so that the fabric outputs are seen to move
  initial begin
    int unsigned waited;
    #(MIN_RESET_NS);
    @(posedge clk_fab);
    #0.1;
    fab_in_valid = 1'b1;
    fab_in_last = 1'b1;
    fab_in_data = STATUS_REQ_BEAT;
    waited = 0;
    do begin
      @(posedge clk_fab);
      waited++;
    end while (fab_in_ready !== 1'b1 && waited < REPLY_FAB_CYCLES);
    #0.1;
    fab_in_valid = 1'b0;
    fab_in_last = 1'b0;
    fab_in_data = '0;
  end

  always @(posedge clk_fab) begin
    if (fab_out_valid === 1'b1 && fab_out_ready && fab_out_last === 1'b1) begin
      reply_seen = 1'b1;
    end
  end

  // result
  initial begin
    repeat (RUN_CORE_CYCLES) @(posedge clk_core);
    if (!reply_seen) begin
      $error("no status reply left the fabric port within the run");
    end
    $display("%0d edges checked, %0d with an unknown control output", checked_edges, unknown_count);
    if (unknown_count == 0 && reply_seen && checked_edges > 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
