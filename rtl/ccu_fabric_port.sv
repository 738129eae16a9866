module ccu_fabric_port
  import ccu_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        scan_en,

  input  logic        core_rst_n,
  input  logic        core_fifo_rst_n,
  input  logic        core_fifo_open,
  input  logic        fab_rst_n,
  input  logic        fab_fifo_rst_n,
  input  logic        fab_port_open,

  input  logic        fab_in_valid,
  output logic        fab_in_ready,
  input  logic        fab_in_last,
  input  logic [63:0] fab_in_data,
  output logic        fab_out_valid,
  input  logic        fab_out_ready,
  output logic        fab_out_last,
  output logic [63:0] fab_out_data,

  output logic        start_valid,
  output logic [31:0] start_base,
  output logic [31:0] start_count,
  output logic [31:0] start_pass1_beats,
  output logic [31:0] start_pass2_beats,
  output logic [31:0] start_seed,
  output logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last,
  output logic        start_oversize,
  output logic        status_req,
  input  logic        send_done,
  output logic        done_pending,

  input  logic [2:0]  st_phase,
  input  logic [31:0] st_cycles,
  input  logic [31:0] st_out_of_tile,
  input  logic [31:0] st_links,
  input  logic [31:0] st_filtered,
  input  logic [31:0] st_dominant,
  input  logic [31:0] st_collisions,
  input  logic [31:0] st_rejected,
  input  logic        st_rejected_settling
);

  localparam int FIFO_DEPTH = 8;
  localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1;

  // fabric input register
  logic               in_ready;
  logic               in_valid;
  logic               in_last;
  logic [63:0]        in_data;
  logic               in_accept;
  logic               in_push;
  logic               in_packet_open;
  logic               in_discard;
  logic [LEVEL_W-1:0] in_level;
  logic [LEVEL_W-1:0] in_level_next;

  assign fab_in_ready = in_ready && fab_port_open;
  assign in_accept = fab_in_valid && fab_in_ready;
  assign in_push = in_valid && !in_discard;

  // ready is registered, so it keeps room for the beat in the input register and one more accepted
  // before it falls
  assign in_level_next = in_level + LEVEL_W'(in_push);

  always_ff @(posedge clk_fab) begin
    if (!fab_fifo_rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= in_accept;
      in_ready <= in_level_next <= LEVEL_W'(FIFO_DEPTH - 2);
    end
  end

  always_ff @(posedge clk_fab) begin
    in_last <= fab_in_last;
    in_data <= fab_in_data;
  end

  // input framing across a core reset
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      in_packet_open <= 1'b0;
      in_discard <= 1'b0;
    end else begin
      if (in_accept) begin
        in_packet_open <= !fab_in_last;
      end
      if (!fab_fifo_rst_n) begin
        in_discard <= in_packet_open;
      end else if (in_valid && in_last) begin
        in_discard <= 1'b0;
      end
    end
  end

  // input FIFO, clk_fab to clk_core
  logic        in_fifo_empty;
  logic [64:0] in_fifo_data;
  logic        in_fifo_pop;

  ccu_async_fifo #(
    .WIDTH(65),
    .DEPTH(FIFO_DEPTH)
  ) u_in_fifo (
    .scan_en(scan_en),
    .write_clk(clk_fab),
    .write_rst_n(fab_fifo_rst_n),
    .write_push(in_push),
    .write_data({in_last, in_data}),
    .write_level(in_level),
    .read_clk(clk_core),
    .read_rst_n(core_fifo_rst_n),
    .read_pop(in_fifo_pop),
    .read_empty(in_fifo_empty),
    .read_data(in_fifo_data)
  );

  // packet decoder
  logic [15:0] malformed;
  logic        status_pending;

  ccu_fabric_decoder u_decoder (
    .clk(clk_core),
    .rst_n(core_fifo_rst_n),
    .count_rst_n(core_rst_n),
    .fifo_open(core_fifo_open),
    .fifo_empty(in_fifo_empty),
    .fifo_data(in_fifo_data),
    .fifo_pop(in_fifo_pop),
    .status_pending(status_pending),
    .start_valid(start_valid),
    .start_base(start_base),
    .start_count(start_count),
    .start_pass1_beats(start_pass1_beats),
    .start_pass2_beats(start_pass2_beats),
    .start_seed(start_seed),
    .start_hist_last(start_hist_last),
    .start_oversize(start_oversize),
    .status_req(status_req),
    .malformed(malformed)
  );

  // packet encoder
  logic [LEVEL_W-1:0] out_level;
  logic               out_fifo_full;
  logic               out_fifo_push;
  logic [64:0] out_fifo_write_data;

  // the level never exceeds the depth, so its top bit alone means full
  assign out_fifo_full = out_level[LEVEL_W-1];

  ccu_fabric_encoder u_encoder (
    .clk(clk_core),
    .rst_n(core_fifo_rst_n),
    .done_rst_n(core_rst_n),
    .fifo_open(core_fifo_open),
    .scan_en(scan_en),
    .fifo_full(out_fifo_full),
    .fifo_push(out_fifo_push),
    .fifo_data(out_fifo_write_data),
    .send_done(send_done),
    .done_pending(done_pending),
    .status_req(status_req),
    .status_pending(status_pending),
    .st_phase(st_phase),
    .st_malformed(malformed),
    .st_cycles(st_cycles),
    .st_out_of_tile(st_out_of_tile),
    .st_links(st_links),
    .st_filtered(st_filtered),
    .st_dominant(st_dominant),
    .st_collisions(st_collisions),
    .st_rejected(st_rejected),
    .st_rejected_settling(st_rejected_settling)
  );

  // output FIFO, clk_core to clk_fab
  logic        out_fifo_empty;
  logic [64:0] out_fifo_data;
  logic        out_fifo_pop;

  ccu_async_fifo #(
    .WIDTH(65),
    .DEPTH(FIFO_DEPTH)
  ) u_out_fifo (
    .scan_en(scan_en),
    .write_clk(clk_core),
    .write_rst_n(core_fifo_rst_n),
    .write_push(out_fifo_push),
    .write_data(out_fifo_write_data),
    .write_level(out_level),
    .read_clk(clk_fab),
    .read_rst_n(fab_fifo_rst_n),
    .read_pop(out_fifo_pop),
    .read_empty(out_fifo_empty),
    .read_data(out_fifo_data)
  );

  // fabric output register
  logic out_valid;
  logic out_taken;
  logic out_load;
  logic out_packet_open;
  logic abort_pending;
  logic abort_load;

  assign fab_out_valid = out_valid && fab_port_open;
  assign out_taken = fab_out_valid && fab_out_ready;
  assign out_load = fab_port_open && (!out_valid || fab_out_ready);
  assign abort_load = out_load && abort_pending;
  assign out_fifo_pop = out_load && !abort_pending && !out_fifo_empty;

  always_ff @(posedge clk_fab) begin
    if (!fab_fifo_rst_n) begin
      out_valid <= 1'b0;
      fab_out_last <= 1'b0;
    end else if (abort_load) begin
      out_valid <= 1'b1;
      fab_out_last <= 1'b1;
    end else if (out_load) begin
      out_valid <= out_fifo_pop;
      fab_out_last <= out_fifo_pop && out_fifo_data[64];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (abort_load) begin
      fab_out_data <= {OPC_ABORT, 56'd0};
    end else if (out_fifo_pop) begin
      fab_out_data <= out_fifo_data[63:0];
    end
  end

  // output framing across a core reset
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      out_packet_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (out_taken) begin
        out_packet_open <= !fab_out_last;
      end
      if (!fab_fifo_rst_n) begin
        abort_pending <= out_packet_open;
      end else if (abort_load) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // no transfer while the fabric side is in reset
  fab_closed_in_reset: assert property (@(posedge clk_fab)
    (fab_in_ready || fab_out_valid) |-> fab_rst_n && fab_fifo_rst_n);

  fab_no_push_in_reset: assert property (@(posedge clk_fab)
    in_valid |-> fab_fifo_rst_n);

endmodule
