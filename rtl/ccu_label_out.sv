module ccu_label_out
  import ccu_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic [COUNT_W-1:0] count,

  output logic [LANES-1:0] lk_req_valid,
  output logic [LANES-1:0][ADDR_W-1:0] lk_req_addr,
  input  logic [LANES-1:0] lk_rsp_valid,
  input  logic [LANES-1:0][ID_W-1:0] lk_rsp_data,

  output logic label_valid,
  input  logic label_ready,
  output logic [LANES*ID_W-1:0] label_data,

  output logic done
);

  localparam int DEPTH = LABEL_BUFFER_BEATS;
  localparam int RESERVE_W = $clog2(DEPTH + 1);

  // lookups, one beat of four lanes at a time
  logic active;
  logic issuing;
  logic [COUNT_W-1:0] remaining;
  logic [ADDR_W-1:0] beat_addr;
  logic [ADDR_W-1:0] request_addr;
  logic [RESERVE_W-1:0] reserved;
  logic [RESERVE_W-1:0] reserved_next;
  logic room;
  logic [LANES-1:0] slot_mask;
  logic pop;
  logic issue;

  // a beat is issued only into a reserved buffer slot because lookups have no flow control
  assign pop = label_valid && label_ready;
  assign issue = issuing && room;
  assign reserved_next = reserved + RESERVE_W'(issue) - RESERVE_W'(pop);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_mask[lane] = remaining > COUNT_W'(lane);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      reserved <= '0;
      room <= 1'b1;
      lk_req_valid <= '0;
      done <= 1'b0;
    end else begin
      lk_req_valid <= issue ? slot_mask : '0;
      reserved <= reserved_next;
      room <= reserved_next != RESERVE_W'(DEPTH);
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        issuing <= 1'b1;
      end else begin
        if (issue && remaining <= COUNT_W'(LANES)) begin
          issuing <= 1'b0;
        end
        if (active && !issuing && pop && reserved == RESERVE_W'(1)) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      remaining <= count;
      beat_addr <= '0;
    end else if (issue) begin
      remaining <= remaining - COUNT_W'(LANES);
      beat_addr <= beat_addr + 1'b1;
    end
    request_addr <= beat_addr;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign lk_req_addr[lane] = request_addr;
  end

  // beat buffer, slots past VERTEX_COUNT were not looked up and read as all ones
  logic arrival;
  logic [LANES*ID_W-1:0] arrival_beat;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [RESERVE_W-1:0] fill;
  logic [RESERVE_W-1:0] fill_next;
  logic [DEPTH-1:0][LANES*ID_W-1:0] beat;

  assign arrival = active && lk_rsp_valid[0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_arrival
    assign arrival_beat[lane*ID_W +: ID_W] = lk_rsp_data[lane] | {ID_W{!lk_rsp_valid[lane]}};
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;
    logic [LANES*ID_W-1:0] stored;

    ccu_clock_gate u_gate (
      .clk(clk_core),
      .enable(arrival && write_select[slot]),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= arrival_beat;
    end

    assign beat[slot] = stored;
  end

  assign fill_next = fill + RESERVE_W'(arrival) - RESERVE_W'(pop);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fill <= '0;
      label_valid <= 1'b0;
    end else begin
      if (arrival) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill_next;
      label_valid <= fill_next != '0;
    end
  end

  // output held low while empty to keep it known after reset
  always_comb begin
    label_data = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      label_data = label_data | ({LANES*ID_W{read_select[slot] && label_valid}} & beat[slot]);
    end
  end

  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    arrival |-> fill < RESERVE_W'(DEPTH) && reserved > fill)
    else $error("label beat arrived without a reserved buffer slot");

  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    active && lk_rsp_valid != '0 |-> lk_rsp_valid[0])
    else $error("label lookup response without lane 0");

  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    reserved <= RESERVE_W'(DEPTH))
    else $error("label buffer reservation above its depth");

endmodule
