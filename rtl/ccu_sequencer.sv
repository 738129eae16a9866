module ccu_sequencer
  import ccu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start_valid,
  input  logic [31:0]      start_base,
  input  logic [31:0]      start_count,
  input  logic [31:0]      start_pass1_beats,
  input  logic [31:0]      start_pass2_beats,
  input  logic [31:0]      start_seed,
  input  logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last,
  input  logic             start_oversize,
  output logic             send_done,
  input  logic             done_pending,

  output logic [2:0]       phase,
  output logic [31:0]      cycles,
  output logic [31:0]      out_of_tile,
  output logic [31:0]      links,
  output logic [31:0]      filtered,
  output logic [31:0]      rejected,
  output logic             rejected_settling,

  output logic             sample_active,
  output logic             filter_active,
  output logic [31:0]      hist_seed,
  output logic [$clog2(HIST_SAMPLES)-1:0] hist_last,

  input  logic             beat_accepted,
  output logic             pass_open,

  input  logic [3:0]       sample_job_valid,
  input  logic [3:0][11:0] sample_job_u,
  input  logic [3:0][11:0] sample_job_v,
  input  logic [3:0]       filter_job_valid,
  input  logic [3:0][11:0] filter_job_u,
  input  logic [3:0][11:0] filter_job_v,
  output logic [3:0]       job_ready,
  input  logic [2:0]       sample_out_of_tile,
  input  logic [2:0]       sample_filtered,
  input  logic [2:0]       filter_out_of_tile,
  input  logic [2:0]       filter_filtered,
  input  logic             sample_drained,
  input  logic             filter_drained,

  output logic             hist_clear,
  input  logic             hist_clear_done,
  output logic             hist_start,
  input  logic             hist_done,
  input  logic [31:0]      hist_dominant,
  output logic             label_start,
  input  logic             label_done,
  input  logic             xbar_empty,

  output logic [3:0]       lane_job_valid,
  output logic [3:0][11:0] lane_job_u,
  output logic [3:0][11:0] lane_job_v,
  input  logic [3:0]       lane_job_credit,
  output logic             ctl_cmd_valid,
  output logic [2:0]       ctl_cmd_phase,
  output logic [31:0]      ctl_base,
  output logic [12:0]      ctl_count,
  output logic [31:0]      ctl_dominant,
  input  logic [3:0][2:0]  lane_echo_phase,
  input  logic [3:0][15:0] lane_retired
);

  // lane outputs, registered on this side of the boundary
  logic [3:0]       credit_return;
  logic [3:0][2:0]  echo;
  logic [3:0][15:0] retired;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      echo <= '0;
      retired <= '0;
    end else begin
      credit_return <= lane_job_credit;
      echo <= lane_echo_phase;
      retired <= lane_retired;
    end
  end

  // start packet check
  logic start_ok;

  assign start_ok = start_valid && (phase == PH_IDLE) && (start_base[11:0] == 12'd0)
                    && (start_count != 32'd0) && (start_count <= 32'(TILE_VERTICES));

  // phase completion, from counts and echoes only
  localparam int CREDIT_W = $clog2(JOB_CREDITS + 1);

  logic [3:0][CREDIT_W-1:0] credit;
  logic [3:0]       credit_ok;
  logic [3:0][15:0] sent;
  logic             all_echoed;
  logic             counts_match;
  logic             link_drained;
  logic             table_cleared;
  logic             phase_end;
  logic [2:0]       phase_next;
  logic             labels_sent;

  always_comb begin
    all_echoed = 1'b1;
    counts_match = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if (echo[l] != phase) begin
        all_echoed = 1'b0;
      end
      if (sent[l] != retired[l]) begin
        counts_match = 1'b0;
      end
    end
  end

  // sent counts a job one cycle late, from its boundary register, so that register must be empty
  logic link_quiet;

  assign link_quiet = !pass_open && (sample_active ? sample_drained : filter_drained)
                      && (lane_job_valid == 4'd0) && all_echoed && counts_match && xbar_empty;

  // an edge reaches its status counter up to three cycles after its unit reads drained, and the
  // counter shows it two cycles later, so a link phase ends only after four quiet cycles
  logic [2:0] sent_now;
  logic [2:0] sent_count;
  logic       counts_moving;
  logic [2:0] quiet_cycles;

  assign counts_moving = (sample_out_of_tile != 3'd0) || (sample_filtered != 3'd0)
                         || (filter_out_of_tile != 3'd0) || (filter_filtered != 3'd0)
                         || (sent_now != 3'd0) || (sent_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_quiet || counts_moving) begin
      quiet_cycles <= 3'd0;
    end else if (quiet_cycles != 3'd4) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  assign link_drained = link_quiet && (quiet_cycles == 3'd4);

  always_comb begin
    phase_end = 1'b0;
    phase_next = phase;
    case (phase)
      PH_IDLE: begin
        phase_end = start_ok;
        phase_next = PH_INIT;
      end
      PH_INIT: begin
        phase_end = all_echoed && table_cleared;
        phase_next = PH_SAMPLE;
      end
      PH_SAMPLE: begin
        phase_end = link_drained;
        phase_next = PH_COMPRESS;
      end
      PH_COMPRESS: begin
        phase_end = all_echoed && xbar_empty;
        phase_next = PH_HISTOGRAM;
      end
      PH_HISTOGRAM: begin
        phase_end = hist_done && !hist_start;
        phase_next = PH_FILTER;
      end
      PH_FILTER: begin
        phase_end = link_drained;
        phase_next = PH_FINAL;
      end
      PH_FINAL: begin
        phase_end = all_echoed && xbar_empty;
        phase_next = PH_OUTPUT;
      end
      default: begin
        phase_end = (label_done || labels_sent) && !done_pending;
        phase_next = PH_IDLE;
      end
    endcase
  end

  logic lane_command;

  assign lane_command = phase_end && (phase_next inside {PH_INIT, PH_SAMPLE, PH_COMPRESS, PH_FILTER, PH_FINAL});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      sample_active <= 1'b0;
      filter_active <= 1'b0;
      ctl_cmd_valid <= 1'b0;
      ctl_cmd_phase <= PH_IDLE;
      hist_clear <= 1'b0;
      hist_start <= 1'b0;
      label_start <= 1'b0;
      send_done <= 1'b0;
    end else begin
      if (phase_end) begin
        phase <= phase_next;
        sample_active <= phase_next == PH_SAMPLE;
        filter_active <= phase_next == PH_FILTER;
      end
      ctl_cmd_valid <= lane_command;
      if (lane_command) begin
        ctl_cmd_phase <= phase_next;
      end
      hist_clear <= phase_end && (phase_next == PH_INIT);
      hist_start <= phase_end && (phase_next == PH_HISTOGRAM);
      label_start <= phase_end && (phase_next == PH_OUTPUT);
      send_done <= phase_end && (phase_next == PH_IDLE);
    end
  end

  // A job whose last label beat is taken while the last job's DONE is still pending stays in
  // Output until that DONE has left, because the encoder holds the values of one DONE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      labels_sent <= 1'b0;
    end else begin
      labels_sent <= (phase == PH_OUTPUT) && (label_done || labels_sent) && !phase_end;
    end
  end

  // the clear may be reported as a pulse or a level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_cleared <= 1'b0;
    end else if (phase != PH_INIT) begin
      table_cleared <= 1'b0;
    end else if (hist_clear_done && !hist_clear) begin
      table_cleared <= 1'b1;
    end
  end

  // job configuration
  localparam int HIST_LAST_W = $clog2(HIST_SAMPLES);

  logic [31:0] pass2_beats;
  logic [31:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_base <= 32'd0;
      ctl_count <= 13'd0;
      ctl_dominant <= 32'd0;
      hist_seed <= 32'd1;
      hist_last <= HIST_LAST_W'(HIST_SAMPLES - 1);
      pass2_beats <= 32'd0;
    end else begin
      if (start_ok) begin
        ctl_base <= start_base;
        ctl_count <= start_count[12:0];
        hist_seed <= (start_seed == 32'd0) ? 32'd1 : start_seed;
        hist_last <= start_hist_last;
        pass2_beats <= start_pass2_beats;
      end
      if (phase_end && phase_next == PH_FILTER) begin
        ctl_dominant <= hist_dominant;
      end
    end
  end

  // beats of each pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 32'd0;
      pass_open <= 1'b0;
    end else if (start_ok) begin
      remaining <= start_pass1_beats;
    end else if (phase_end && phase_next == PH_SAMPLE) begin
      pass_open <= remaining != 32'd0;
    end else if (phase_end && phase_next == PH_FILTER) begin
      remaining <= pass2_beats;
      pass_open <= pass2_beats != 32'd0;
    end else if (beat_accepted) begin
      remaining <= remaining - 32'd1;
      pass_open <= remaining != 32'd1;
    end
  end

  // job dispatch against the lane credits
  logic [3:0]       request;
  logic [3:0][11:0] request_u;
  logic [3:0][11:0] request_v;
  logic [3:0]       send;

  assign request = filter_active ? filter_job_valid : sample_job_valid;
  assign request_u = filter_active ? filter_job_u : sample_job_u;
  assign request_v = filter_active ? filter_job_v : sample_job_v;
  assign send = request & credit_ok;
  assign job_ready = credit_ok;
  assign sent_now = {2'd0, send[0]} + {2'd0, send[1]} + {2'd0, send[2]} + {2'd0, send[3]};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [CREDIT_W-1:0] credit_next;
    logic        job_clk;
    logic [21:0] job;

    assign credit_next = credit[l] - CREDIT_W'(send[l]) + CREDIT_W'(credit_return[l]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[l] <= CREDIT_W'(JOB_CREDITS);
        credit_ok[l] <= 1'b1;
        sent[l] <= 16'd0;
        lane_job_valid[l] <= 1'b0;
      end else begin
        credit[l] <= credit_next;
        credit_ok[l] <= credit_next != '0;
        sent[l] <= lane_command ? 16'd0 : sent[l] + {15'd0, lane_job_valid[l]};
        lane_job_valid[l] <= send[l];
      end
    end

    // the owner lane is implied, so bits 1:0 of u are not held
    ccu_clock_gate u_job_gate (
      .clk(clk),
      .enable(send[l]),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gated_clk(job_clk)
    );

    always_ff @(posedge job_clk) begin
      job <= {request_u[l][11:2], request_v[l]};
    end

    assign lane_job_u[l] = {job[21:12], 2'(l)};
    assign lane_job_v[l] = job[11:0];

    credit_never_underflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      send[l] |-> credit[l] != '0);

    credit_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credit[l] <= CREDIT_W'(JOB_CREDITS));
  end

  // status counters, where a START with too many samples comes as a pulse of its own
  logic       start_refused;
  logic       counting;

  assign counting = (phase != PH_IDLE) && !label_done && !labels_sent;

  // A refused START reaches the value of REJECTED two cycles after start_refused. A STATUS reply is
  // held in the cycle between, since its request may have come right behind that START.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= 3'd0;
      start_refused <= 1'b0;
      rejected_settling <= 1'b0;
    end else begin
      sent_count <= sent_now;
      start_refused <= (start_valid && !start_ok) || start_oversize;
      rejected_settling <= start_refused;
    end
  end

  // done follows the last label beat by one cycle, which is not counted
  ccu_event_counter u_cycles (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start_ok),
    .increment({3'd0, counting}),
    .value(cycles)
  );

  ccu_event_counter u_out_of_tile (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start_ok),
    .increment({1'b0, sample_out_of_tile} + {1'b0, filter_out_of_tile}),
    .value(out_of_tile)
  );

  ccu_event_counter u_links (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start_ok),
    .increment({1'b0, sent_count}),
    .value(links)
  );

  ccu_event_counter u_filtered (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start_ok),
    .increment({1'b0, sample_filtered} + {1'b0, filter_filtered}),
    .value(filtered)
  );

  ccu_event_counter u_rejected (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .increment({3'd0, start_refused}),
    .value(rejected)
  );

  link_phase_ends_balanced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (phase_end && (phase == PH_SAMPLE || phase == PH_FILTER)) |-> counts_match);

  pass_closed_outside_link_phases: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pass_open |-> (sample_active || filter_active));

endmodule
