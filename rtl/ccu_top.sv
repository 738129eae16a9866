module ccu_top
  import ccu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [255:0] edge_data,

  output logic         label_valid,
  input  logic         label_ready,
  output logic [127:0] label_data,

  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic         fab_in_last,
  input  logic [63:0]  fab_in_data,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic         fab_out_last,
  output logic [63:0]  fab_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  // chains are stitched after placement, so the scan pins are open in RTL
  assign scan_out = 9'd0;

  // the lane chain outputs stay open, and so does the STATUS_REQ pulse, which the fabric port answers
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][7:0] lane_scan_out;
  logic            status_req;
  // verilator lint_on UNUSEDSIGNAL

  // resets
  logic core_rst_n;
  logic core_port_open;
  logic core_fifo_rst_n;
  logic core_fifo_open;
  logic fab_rst_n;
  logic fab_port_open;
  logic fab_fifo_rst_n;

  ccu_reset_ctrl u_reset_ctrl (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .core_rst_n(core_rst_n),
    .core_port_open(core_port_open),
    .core_fifo_rst_n(core_fifo_rst_n),
    .core_fifo_open(core_fifo_open),
    .fab_rst_n(fab_rst_n),
    .fab_port_open(fab_port_open),
    .fab_fifo_rst_n(fab_fifo_rst_n)
  );

  // one reset register per partition
  logic [3:0] lane_rst_n;

  always_ff @(posedge clk_core) begin
    lane_rst_n <= {4{core_rst_n}};
  end

  // fabric port
  logic        start_valid;
  logic [31:0] start_base;
  logic [31:0] start_count;
  logic [31:0] start_pass1_beats;
  logic [31:0] start_pass2_beats;
  logic [31:0] start_seed;
  logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last;
  logic        start_oversize;
  logic        send_done;
  logic        done_pending;
  logic [2:0]  phase;
  logic [31:0] cycles;
  logic [31:0] out_of_tile;
  logic [31:0] links;
  logic [31:0] filtered;
  logic [31:0] rejected;
  logic        rejected_settling;
  logic [31:0] dominant;
  logic [31:0] collisions;

  ccu_fabric_port u_fabric_port (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .core_fifo_rst_n(core_fifo_rst_n),
    .core_fifo_open(core_fifo_open),
    .fab_rst_n(fab_rst_n),
    .fab_fifo_rst_n(fab_fifo_rst_n),
    .fab_port_open(fab_port_open),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_last(fab_in_last),
    .fab_in_data(fab_in_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_last(fab_out_last),
    .fab_out_data(fab_out_data),
    .start_valid(start_valid),
    .start_base(start_base),
    .start_count(start_count),
    .start_pass1_beats(start_pass1_beats),
    .start_pass2_beats(start_pass2_beats),
    .start_seed(start_seed),
    .start_hist_last(start_hist_last),
    .start_oversize(start_oversize),
    .status_req(status_req),
    .send_done(send_done),
    .done_pending(done_pending),
    .st_phase(phase),
    .st_cycles(cycles),
    .st_out_of_tile(out_of_tile),
    .st_links(links),
    .st_filtered(filtered),
    .st_dominant(dominant),
    .st_collisions(collisions),
    .st_rejected(rejected),
    .st_rejected_settling(rejected_settling)
  );

  // sequencer
  logic             sample_active;
  logic             filter_active;
  logic [31:0]      hist_seed;
  logic [$clog2(HIST_SAMPLES)-1:0] hist_last;
  logic             beat_accepted;
  logic             pass_open;
  logic [3:0]       sample_job_valid;
  logic [3:0][11:0] sample_job_u;
  logic [3:0][11:0] sample_job_v;
  logic [3:0]       filter_job_valid;
  logic [3:0][11:0] filter_job_u;
  logic [3:0][11:0] filter_job_v;
  logic [3:0]       job_ready;
  logic [2:0]       sample_out_of_tile;
  logic [2:0]       sample_filtered;
  logic [2:0]       filter_out_of_tile;
  logic [2:0]       filter_filtered;
  logic             sample_drained;
  logic             filter_drained;
  logic             hist_clear;
  logic             hist_clear_done;
  logic             hist_start;
  logic             hist_done;
  logic             label_start;
  logic             label_done;
  logic             xbar_empty;

  logic [3:0]       lane_job_valid;
  logic [3:0][11:0] lane_job_u;
  logic [3:0][11:0] lane_job_v;
  logic [3:0]       lane_job_credit;
  logic             ctl_cmd_valid;
  logic [2:0]       ctl_cmd_phase;
  logic [31:0]      ctl_base;
  logic [12:0]      ctl_count;
  logic [31:0]      ctl_dominant;
  logic [3:0][2:0]  lane_echo_phase;
  logic [3:0][15:0] lane_retired;

  ccu_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_base(start_base),
    .start_count(start_count),
    .start_pass1_beats(start_pass1_beats),
    .start_pass2_beats(start_pass2_beats),
    .start_seed(start_seed),
    .start_hist_last(start_hist_last),
    .start_oversize(start_oversize),
    .send_done(send_done),
    .done_pending(done_pending),
    .phase(phase),
    .cycles(cycles),
    .out_of_tile(out_of_tile),
    .links(links),
    .filtered(filtered),
    .rejected(rejected),
    .rejected_settling(rejected_settling),
    .sample_active(sample_active),
    .filter_active(filter_active),
    .hist_seed(hist_seed),
    .hist_last(hist_last),
    .beat_accepted(beat_accepted),
    .pass_open(pass_open),
    .sample_job_valid(sample_job_valid),
    .sample_job_u(sample_job_u),
    .sample_job_v(sample_job_v),
    .filter_job_valid(filter_job_valid),
    .filter_job_u(filter_job_u),
    .filter_job_v(filter_job_v),
    .job_ready(job_ready),
    .sample_out_of_tile(sample_out_of_tile),
    .sample_filtered(sample_filtered),
    .filter_out_of_tile(filter_out_of_tile),
    .filter_filtered(filter_filtered),
    .sample_drained(sample_drained),
    .filter_drained(filter_drained),
    .hist_clear(hist_clear),
    .hist_clear_done(hist_clear_done),
    .hist_start(hist_start),
    .hist_done(hist_done),
    .hist_dominant(dominant),
    .label_start(label_start),
    .label_done(label_done),
    .xbar_empty(xbar_empty),
    .lane_job_valid(lane_job_valid),
    .lane_job_u(lane_job_u),
    .lane_job_v(lane_job_v),
    .lane_job_credit(lane_job_credit),
    .ctl_cmd_valid(ctl_cmd_valid),
    .ctl_cmd_phase(ctl_cmd_phase),
    .ctl_base(ctl_base),
    .ctl_count(ctl_count),
    .ctl_dominant(ctl_dominant),
    .lane_echo_phase(lane_echo_phase),
    .lane_retired(lane_retired)
  );

  // edge staging
  logic         lookup_room;
  logic         in_valid;
  logic [255:0] in_data;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         sample_pop;
  logic         filter_pop;
  logic         stage_empty;

  ccu_edge_stage u_edge_stage (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_open(core_port_open),
    .pass_open(pass_open),
    .lookup_room(lookup_room),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .edge_data(edge_data),
    .beat_accepted(beat_accepted),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(beat_valid),
    .out_data(beat_data),
    .out_pop(sample_pop | filter_pop),
    .empty(stage_empty)
  );

  // pass 1
  ccu_sampler u_sampler (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .active(sample_active),
    .vertex_base(ctl_base[31:12]),
    .vertex_count(ctl_count),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_pop(sample_pop),
    .stage_empty(stage_empty),
    .job_valid(sample_job_valid),
    .job_u(sample_job_u),
    .job_v(sample_job_v),
    .job_ready(job_ready),
    .out_of_tile_count(sample_out_of_tile),
    .filtered_count(sample_filtered),
    .drained(sample_drained)
  );

  // lookup requesters
  logic [3:0]       filter_lookup_valid;
  logic [3:0][9:0]  filter_lookup_address;
  logic [3:0]       hist_lookup_valid;
  logic [3:0][9:0]  hist_lookup_address;
  logic [3:0]       label_lookup_valid;
  logic [3:0][9:0]  label_lookup_address;
  logic [3:0]       lookup_response_valid;
  logic [3:0][31:0] lookup_response_data;

  // pass 2
  ccu_filter u_filter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .active(filter_active),
    .vertex_base(ctl_base[31:12]),
    .vertex_count(ctl_count),
    .dominant(ctl_dominant),
    .in_valid(in_valid),
    .in_data(in_data),
    .lookup_room(lookup_room),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_pop(filter_pop),
    .stage_empty(stage_empty),
    .lookup_valid(filter_lookup_valid),
    .lookup_address(filter_lookup_address),
    .response_valid(lookup_response_valid),
    .response_data(lookup_response_data),
    .job_valid(filter_job_valid),
    .job_u(filter_job_u),
    .job_v(filter_job_v),
    .job_ready(job_ready),
    .out_of_tile_count(filter_out_of_tile),
    .filtered_count(filter_filtered),
    .drained(filter_drained)
  );

  // root histogram
  ccu_histogram u_histogram (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(hist_clear),
    .clear_done(hist_clear_done),
    .start(hist_start),
    .seed(hist_seed),
    .count(ctl_count),
    .last(hist_last),
    .lk_req_valid(hist_lookup_valid),
    .lk_req_addr(hist_lookup_address),
    .lk_rsp_valid(lookup_response_valid),
    .lk_rsp_data(lookup_response_data),
    .done(hist_done),
    .dominant(dominant),
    .collisions(collisions)
  );

  // label stream
  logic label_out_valid;

  ccu_label_out u_label_out (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(label_start),
    .count(ctl_count),
    .lk_req_valid(label_lookup_valid),
    .lk_req_addr(label_lookup_address),
    .lk_rsp_valid(lookup_response_valid),
    .lk_rsp_data(lookup_response_data),
    .label_valid(label_out_valid),
    .label_ready(label_ready & core_port_open),
    .label_data(label_data),
    .done(label_done)
  );

  assign label_valid = label_out_valid & core_port_open;

  // crossbar and partitions
  logic [3:0]             xreq_out_valid;
  logic [3:0][1:0]        xreq_out_op;
  logic [3:0][1:0]        xreq_out_dest;
  logic [3:0][ADDR_W-1:0] xreq_out_addr;
  logic [3:0][11:0]       xreq_out_data;
  logic [3:0][TAG_W-1:0]  xreq_out_tag;
  logic [3:0]             xreq_out_credit;
  logic [3:0]             xreq_in_valid;
  logic [3:0][1:0]        xreq_in_op;
  logic [3:0][1:0]        xreq_in_src;
  logic [3:0][ADDR_W-1:0] xreq_in_addr;
  logic [3:0][11:0]       xreq_in_data;
  logic [3:0][TAG_W-1:0]  xreq_in_tag;
  logic [3:0]             xreq_in_credit;
  logic [3:0]             xrsp_out_valid;
  logic [3:0][1:0]        xrsp_out_dest;
  logic [3:0][TAG_W-1:0]  xrsp_out_tag;
  logic [3:0][11:0]       xrsp_out_data;
  logic [3:0]             xrsp_out_ok;
  logic [3:0]             xrsp_out_credit;
  logic [3:0]             xrsp_in_valid;
  logic [3:0][TAG_W-1:0]  xrsp_in_tag;
  logic [3:0][11:0]       xrsp_in_data;
  logic [3:0]             xrsp_in_ok;
  logic [3:0]             xrsp_in_credit;
  logic [3:0]             lkp_req_valid;
  logic [3:0][ADDR_W-1:0] lkp_req_addr;
  logic [3:0]             lkp_rsp_valid;
  logic [3:0][31:0]       lkp_rsp_data;

  ccu_xbar u_xbar (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .xreq_out_valid(xreq_out_valid),
    .xreq_out_op(xreq_out_op),
    .xreq_out_dest(xreq_out_dest),
    .xreq_out_addr(xreq_out_addr),
    .xreq_out_data(xreq_out_data),
    .xreq_out_tag(xreq_out_tag),
    .xreq_out_credit(xreq_out_credit),
    .xreq_in_valid(xreq_in_valid),
    .xreq_in_op(xreq_in_op),
    .xreq_in_src(xreq_in_src),
    .xreq_in_addr(xreq_in_addr),
    .xreq_in_data(xreq_in_data),
    .xreq_in_tag(xreq_in_tag),
    .xreq_in_credit(xreq_in_credit),
    .xrsp_out_valid(xrsp_out_valid),
    .xrsp_out_dest(xrsp_out_dest),
    .xrsp_out_tag(xrsp_out_tag),
    .xrsp_out_data(xrsp_out_data),
    .xrsp_out_ok(xrsp_out_ok),
    .xrsp_out_credit(xrsp_out_credit),
    .xrsp_in_valid(xrsp_in_valid),
    .xrsp_in_tag(xrsp_in_tag),
    .xrsp_in_data(xrsp_in_data),
    .xrsp_in_ok(xrsp_in_ok),
    .xrsp_in_credit(xrsp_in_credit),
    .lkp_req_valid(lkp_req_valid),
    .lkp_req_addr(lkp_req_addr),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_data(lkp_rsp_data),
    .lk_filter_req_valid(filter_lookup_valid),
    .lk_filter_req_addr(filter_lookup_address),
    .lk_histogram_req_valid(hist_lookup_valid),
    .lk_histogram_req_addr(hist_lookup_address),
    .lk_label_req_valid(label_lookup_valid),
    .lk_label_req_addr(label_lookup_address),
    .lk_rsp_valid(lookup_response_valid),
    .lk_rsp_data(lookup_response_data),
    .xbar_empty(xbar_empty)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    ccu_lane u_lane (
      .clk_core(clk_core),
      .rst_n(lane_rst_n[l]),
      .lane_id(2'(l)),
      .job_valid(lane_job_valid[l]),
      .job_u(lane_job_u[l]),
      .job_v(lane_job_v[l]),
      .job_credit(lane_job_credit[l]),
      .xreq_out_valid(xreq_out_valid[l]),
      .xreq_out_op(xreq_out_op[l]),
      .xreq_out_dest(xreq_out_dest[l]),
      .xreq_out_addr(xreq_out_addr[l]),
      .xreq_out_data(xreq_out_data[l]),
      .xreq_out_tag(xreq_out_tag[l]),
      .xreq_out_credit(xreq_out_credit[l]),
      .xreq_in_valid(xreq_in_valid[l]),
      .xreq_in_op(xreq_in_op[l]),
      .xreq_in_src(xreq_in_src[l]),
      .xreq_in_addr(xreq_in_addr[l]),
      .xreq_in_data(xreq_in_data[l]),
      .xreq_in_tag(xreq_in_tag[l]),
      .xreq_in_credit(xreq_in_credit[l]),
      .xrsp_out_valid(xrsp_out_valid[l]),
      .xrsp_out_dest(xrsp_out_dest[l]),
      .xrsp_out_tag(xrsp_out_tag[l]),
      .xrsp_out_data(xrsp_out_data[l]),
      .xrsp_out_ok(xrsp_out_ok[l]),
      .xrsp_out_credit(xrsp_out_credit[l]),
      .xrsp_in_valid(xrsp_in_valid[l]),
      .xrsp_in_tag(xrsp_in_tag[l]),
      .xrsp_in_data(xrsp_in_data[l]),
      .xrsp_in_ok(xrsp_in_ok[l]),
      .xrsp_in_credit(xrsp_in_credit[l]),
      .lkp_req_valid(lkp_req_valid[l]),
      .lkp_req_addr(lkp_req_addr[l]),
      .lkp_rsp_valid(lkp_rsp_valid[l]),
      .lkp_rsp_data(lkp_rsp_data[l]),
      .ctl_cmd_valid(ctl_cmd_valid),
      .ctl_cmd_phase(ctl_cmd_phase),
      .ctl_base(ctl_base),
      .ctl_count(ctl_count),
      .ctl_dominant(ctl_dominant[11:0]),
      .ctl_echo_phase(lane_echo_phase[l]),
      .ctl_retired(lane_retired[l]),
      .scan_en(scan_en),
      .scan_in(8'd0),
      .scan_out(lane_scan_out[l])
    );
  end

endmodule
