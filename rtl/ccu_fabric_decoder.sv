module ccu_fabric_decoder
  import ccu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,
  input  logic        fifo_open,

  input  logic        fifo_empty,
  input  logic [64:0] fifo_data,
  output logic        fifo_pop,

  input  logic        status_pending,

  output logic        start_valid,
  output logic [31:0] start_base,
  output logic [31:0] start_count,
  output logic [31:0] start_pass1_beats,
  output logic [31:0] start_pass2_beats,
  output logic [31:0] start_seed,
  output logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last,
  output logic        start_oversize,
  output logic        status_req,
  output logic [15:0] malformed
);

  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [1:0]  beat_index;
  logic        discarding;
  logic        malformed_seen;

  // beat classification
  logic [7:0] opcode;
  logic       at_header;
  logic       is_start;
  logic       is_status_req;
  logic       hold_beat;
  logic       take_beat;

  assign opcode = beat_data[63:56];
  assign at_header = !discarding && beat_index == 2'd0;
  assign is_start = opcode == OPC_START;
  assign is_status_req = opcode == OPC_STATUS_REQ;

  // a second STATUS_REQ waits here until the first reply has started. no request is lost, and the
  // input backs up to the neighbour instead.
  assign hold_beat = at_header && is_status_req && beat_last && (status_pending || status_req);
  assign take_beat = beat_valid && !hold_beat;

  // sample count of beat 3, where 0 stands for the most
  localparam int HIST_LAST_W = $clog2(HIST_SAMPLES);
  localparam int HIST_FIELD_W = HIST_LAST_W + 1;

  logic [HIST_FIELD_W-1:0] hist_field;
  logic                    hist_field_ok;

  assign hist_field = beat_data[32 +: HIST_FIELD_W];
  assign hist_field_ok = hist_field <= HIST_FIELD_W'(HIST_SAMPLES);

  // beat register
  assign fifo_pop = fifo_open && !fifo_empty && (!beat_valid || take_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fifo_pop || (beat_valid && hold_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      beat_last <= fifo_data[64];
      beat_data <= fifo_data[63:0];
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
      discarding <= 1'b0;
      start_valid <= 1'b0;
      start_oversize <= 1'b0;
      status_req <= 1'b0;
      malformed_seen <= 1'b0;
    end else begin
      start_valid <= 1'b0;
      start_oversize <= 1'b0;
      status_req <= 1'b0;
      malformed_seen <= 1'b0;
      if (take_beat) begin
        if (discarding) begin
          discarding <= !beat_last;
        end else if (beat_index == 2'd0) begin
          if (is_start && !beat_last) begin
            beat_index <= 2'd1;
          end else if (is_status_req && beat_last) begin
            status_req <= 1'b1;
          end else begin
            malformed_seen <= 1'b1;
            discarding <= !beat_last;
          end
        end else if (beat_index == 2'd3) begin
          beat_index <= 2'd0;
          start_valid <= beat_last && hist_field_ok;
          start_oversize <= beat_last && !hist_field_ok;
          malformed_seen <= !beat_last;
          discarding <= !beat_last;
        end else if (beat_last) begin
          beat_index <= 2'd0;
          malformed_seen <= 1'b1;
        end else begin
          beat_index <= beat_index + 2'd1;
        end
      end
    end
  end

  // start fields
  always_ff @(posedge clk) begin
    if (take_beat && !discarding) begin
      if (beat_index == 2'd1) begin
        start_count <= beat_data[63:32];
        start_base <= beat_data[31:0];
      end
      if (beat_index == 2'd2) begin
        start_pass2_beats <= beat_data[63:32];
        start_pass1_beats <= beat_data[31:0];
      end
      if (beat_index == 2'd3) begin
        start_seed <= beat_data[31:0];
        start_hist_last <= (hist_field == '0) ? HIST_LAST_W'(HIST_SAMPLES - 1) : HIST_LAST_W'(hist_field - 1'b1);
      end
    end
  end

  // malformed packet count, saturating
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      malformed <= '0;
    end else if (malformed_seen && malformed != 16'hFFFF) begin
      malformed <= malformed + 16'd1;
    end
  end

endmodule
