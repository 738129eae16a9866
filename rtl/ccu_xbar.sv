module ccu_xbar
  import ccu_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,

  // requests from the lanes
  input  logic [LANES-1:0] xreq_out_valid,
  input  logic [LANES-1:0][1:0] xreq_out_op,
  input  logic [LANES-1:0][LANE_W-1:0] xreq_out_dest,
  input  logic [LANES-1:0][ADDR_W-1:0] xreq_out_addr,
  input  logic [LANES-1:0][LOCAL_W-1:0] xreq_out_data,
  input  logic [LANES-1:0][TAG_W-1:0] xreq_out_tag,
  output logic [LANES-1:0] xreq_out_credit,

  // requests to the lanes
  output logic [LANES-1:0] xreq_in_valid,
  output logic [LANES-1:0][1:0] xreq_in_op,
  output logic [LANES-1:0][LANE_W-1:0] xreq_in_src,
  output logic [LANES-1:0][ADDR_W-1:0] xreq_in_addr,
  output logic [LANES-1:0][LOCAL_W-1:0] xreq_in_data,
  output logic [LANES-1:0][TAG_W-1:0] xreq_in_tag,
  input  logic [LANES-1:0] xreq_in_credit,

  // responses from the lanes
  input  logic [LANES-1:0] xrsp_out_valid,
  input  logic [LANES-1:0][LANE_W-1:0] xrsp_out_dest,
  input  logic [LANES-1:0][TAG_W-1:0] xrsp_out_tag,
  input  logic [LANES-1:0][LOCAL_W-1:0] xrsp_out_data,
  input  logic [LANES-1:0] xrsp_out_ok,
  output logic [LANES-1:0] xrsp_out_credit,

  // responses to the lanes
  output logic [LANES-1:0] xrsp_in_valid,
  output logic [LANES-1:0][TAG_W-1:0] xrsp_in_tag,
  output logic [LANES-1:0][LOCAL_W-1:0] xrsp_in_data,
  output logic [LANES-1:0] xrsp_in_ok,
  input  logic [LANES-1:0] xrsp_in_credit,

  // lookups to the lanes
  output logic [LANES-1:0] lkp_req_valid,
  output logic [LANES-1:0][ADDR_W-1:0] lkp_req_addr,
  input  logic [LANES-1:0] lkp_rsp_valid,
  input  logic [LANES-1:0][ID_W-1:0] lkp_rsp_data,

  // lookup requesters
  input  logic [LANES-1:0] lk_filter_req_valid,
  input  logic [LANES-1:0][ADDR_W-1:0] lk_filter_req_addr,
  input  logic [LANES-1:0] lk_histogram_req_valid,
  input  logic [LANES-1:0][ADDR_W-1:0] lk_histogram_req_addr,
  input  logic [LANES-1:0] lk_label_req_valid,
  input  logic [LANES-1:0][ADDR_W-1:0] lk_label_req_addr,
  output logic [LANES-1:0] lk_rsp_valid,
  output logic [LANES-1:0][ID_W-1:0] lk_rsp_data,

  output logic xbar_empty
);

  localparam int REQUEST_W = 2 + ADDR_W + LOCAL_W + TAG_W;
  localparam int RESPONSE_W = TAG_W + LOCAL_W + 1;

  // request switch
  logic [LANES-1:0][REQUEST_W-1:0] request_in;
  logic [LANES-1:0][REQUEST_W-1:0] request_out;
  logic request_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign request_in[lane] = {xreq_out_op[lane], xreq_out_addr[lane], xreq_out_data[lane], xreq_out_tag[lane]};
    assign {xreq_in_op[lane], xreq_in_addr[lane], xreq_in_data[lane], xreq_in_tag[lane]} = request_out[lane];
  end

  ccu_xbar_switch #(
    .PAYLOAD_W(REQUEST_W),
    .IN_DEPTH(XREQ_CREDITS),
    .OUT_CREDITS(XREQ_CREDITS)
  ) u_request (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(xreq_out_valid),
    .in_dest(xreq_out_dest),
    .in_payload(request_in),
    .in_credit(xreq_out_credit),
    .out_valid(xreq_in_valid),
    .out_source(xreq_in_src),
    .out_payload(request_out),
    .out_credit(xreq_in_credit),
    .busy(request_busy)
  );

  // response switch
  logic [LANES-1:0][RESPONSE_W-1:0] response_in;
  logic [LANES-1:0][RESPONSE_W-1:0] response_out;
  logic [LANES-1:0][LANE_W-1:0] unused_response_source;
  logic response_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_response
    assign response_in[lane] = {xrsp_out_tag[lane], xrsp_out_data[lane], xrsp_out_ok[lane]};
    assign {xrsp_in_tag[lane], xrsp_in_data[lane], xrsp_in_ok[lane]} = response_out[lane];
  end

  ccu_xbar_switch #(
    .PAYLOAD_W(RESPONSE_W),
    .IN_DEPTH(XRSP_CREDITS),
    .OUT_CREDITS(XRSP_CREDITS)
  ) u_response (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(xrsp_out_valid),
    .in_dest(xrsp_out_dest),
    .in_payload(response_in),
    .in_credit(xrsp_out_credit),
    .out_valid(xrsp_in_valid),
    .out_source(unused_response_source),
    .out_payload(response_out),
    .out_credit(xrsp_in_credit),
    .busy(response_busy)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      xbar_empty <= 1'b1;
    end else begin
      xbar_empty <= !(request_busy || response_busy);
    end
  end

  // lookups, one requester active at a time
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lkp_req_valid <= '0;
      lk_rsp_valid <= '0;
    end else begin
      lkp_req_valid <= lk_filter_req_valid | lk_histogram_req_valid | lk_label_req_valid;
      lk_rsp_valid <= lkp_rsp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lkp_req_addr[lane] <= ({ADDR_W{lk_filter_req_valid[lane]}} & lk_filter_req_addr[lane])
                          | ({ADDR_W{lk_histogram_req_valid[lane]}} & lk_histogram_req_addr[lane])
                          | ({ADDR_W{lk_label_req_valid[lane]}} & lk_label_req_addr[lane]);
    end
    lk_rsp_data <= lkp_rsp_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup_check
    assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
      $onehot0({lk_filter_req_valid[lane], lk_histogram_req_valid[lane], lk_label_req_valid[lane]}))
      else $error("two lookup requesters on lane %0d in one cycle", lane);

    // a response is expected exactly the lane's fixed latency after its request, and the
    // request history from before the first reset edge is unknown, which counts as none
    assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
      lk_rsp_valid[lane] == ($past(lkp_req_valid[lane], LKP_LANE_LATENCY + 1) === 1'b1))
      else $error("lookup response of lane %0d out of its slot", lane);
  end

  assert property (@(posedge clk_core) LKP_ROUND_TRIP <= LKP_ROUND_TRIP_MAX)
    else $error("lookup round trip of %0d cycles exceeds %0d", LKP_ROUND_TRIP, LKP_ROUND_TRIP_MAX);

endmodule
