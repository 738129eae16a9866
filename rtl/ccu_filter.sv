module ccu_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic [31:12]     vertex_base,
  input  logic [12:0]      vertex_count,
  input  logic [31:0]      dominant,
  input  logic             in_valid,
  input  logic [255:0]     in_data,
  output logic             lookup_room,
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  output logic             beat_pop,
  input  logic             stage_empty,
  output logic [3:0]       lookup_valid,
  output logic [3:0][9:0]  lookup_address,
  input  logic [3:0]       response_valid,
  input  logic [3:0][31:0] response_data,
  output logic [3:0]       job_valid,
  output logic [3:0][11:0] job_u,
  output logic [3:0][11:0] job_v,
  input  logic [3:0]       job_ready,
  output logic [2:0]       out_of_tile_count,
  output logic [2:0]       filtered_count,
  output logic             drained
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = 2;
  localparam int RESULT_DEPTH = 8;
  localparam int RESULT_W = 3;

  function automatic logic [3:0][1:0] lane_offsets(input logic [3:0] need, input logic [3:0][1:0] lane);
    for (int slot = 0; slot < 4; slot++) begin
      lane_offsets[slot] = 2'd0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        lane_offsets[slot] = lane_offsets[slot] + 2'(need[earlier] && lane[earlier] == lane[slot]);
      end
    end
  endfunction

  function automatic logic [3:0][2:0] lane_totals(input logic [3:0] need, input logic [3:0][1:0] lane);
    for (int l = 0; l < 4; l++) begin
      lane_totals[l] = 3'd0;
      for (int slot = 0; slot < 4; slot++) begin
        lane_totals[l] = lane_totals[l] + 3'(need[slot] && lane[slot] == 2'(l));
      end
    end
  endfunction

  function automatic logic [3:0][1:0] slot_lanes(input logic [255:0] beat);
    for (int slot = 0; slot < 4; slot++) begin
      slot_lanes[slot] = beat[64*slot +: 2];
    end
  endfunction

  // lookup requests, one per source run, in stream order per lane
  logic        in_first;
  logic [31:0] in_last_source;
  logic [3:0]  in_source_in_tile;
  logic [3:0]  in_run_start;
  logic [3:0]  in_need;

  ccu_edge_classify u_classify_in (
    .source({in_data[192 +: 32], in_data[128 +: 32], in_data[64 +: 32], in_data[0 +: 32]}),
    .vertex_base(vertex_base),
    .vertex_count(vertex_count),
    .first_edge(in_first),
    .last_source(in_last_source),
    .source_in_tile(in_source_in_tile),
    .run_start(in_run_start)
  );

  assign in_need = in_run_start & in_source_in_tile & {4{in_valid && active}};

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      in_first <= 1'b1;
    end else if (in_valid) begin
      in_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_last_source <= in_data[192 +: 32];
    end
  end

  // beats with a run start wait here for their lookups
  logic [QUEUE_DEPTH-1:0][3:0]       queue_need;
  logic [QUEUE_DEPTH-1:0][3:0][11:0] queue_source;
  logic [QUEUE_W-1:0]                queue_head;
  logic [QUEUE_W-1:0]                queue_tail;
  logic [QUEUE_W:0]                  queue_count;
  logic [QUEUE_W:0]                  queue_count_next;
  logic                              push;
  logic                              pop;
  logic [3:0]                        issued;
  logic [3:0]                        waiting;
  logic [3:0][11:0]                  head_source;
  logic [3:0][3:0]                   chosen;
  logic [3:0]                        issue;
  logic [3:0]                        issued_now;
  logic [3:0][9:0]                   address;

  logic [3:0][RESULT_DEPTH-1:0] result;
  logic [3:0][RESULT_W:0]       held;
  logic [3:0][RESULT_W:0]       reserved;
  logic [3:0][2:0]              take;
  logic [3:0]                   answer;

  assign push = in_need != 4'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_need[queue_tail] <= in_need;
      for (int slot = 0; slot < 4; slot++) begin
        queue_source[queue_tail][slot] <= in_data[64*slot +: 12];
      end
    end
  end

  // one lookup per lane and cycle, lowest slot first
  assign head_source = queue_source[queue_head];
  assign waiting = queue_need[queue_head] & ~issued & {4{queue_count != '0}};

  always_comb begin
    issued_now = 4'd0;
    for (int l = 0; l < 4; l++) begin
      logic taken;
      taken = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        chosen[l][slot] = waiting[slot] && (head_source[slot][1:0] == 2'(l)) && !taken;
        taken = taken || chosen[l][slot];
      end
      issue[l] = taken && (reserved[l] < (RESULT_W+1)'(RESULT_DEPTH));
      issued_now = issued_now | (chosen[l] & {4{issue[l]}});
    end
  end

  assign pop = (queue_count != '0) && ((waiting & ~issued_now) == 4'd0);
  assign queue_count_next = queue_count + (QUEUE_W+1)'(push) - (QUEUE_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      issued <= 4'd0;
      lookup_valid <= 4'd0;
      lookup_room <= 1'b1;
    end else begin
      queue_head <= queue_head + QUEUE_W'(pop);
      queue_tail <= queue_tail + QUEUE_W'(push);
      queue_count <= queue_count_next;
      issued <= pop ? 4'd0 : issued | issued_now;
      lookup_valid <= issue;
      // the input register and the beat now accepted may each still push
      lookup_room <= queue_count_next <= (QUEUE_W+1)'(QUEUE_DEPTH - 2);
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      address[l] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        address[l] = address[l] | ({10{chosen[l][slot]}} & head_source[slot][11:2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_address <= address;
  end

  // results, kept as one bit (parent equals the dominant root), oldest in bit 0
  assign answer = response_valid & {4{active}};

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [RESULT_DEPTH-1:0] shifted;
      logic [RESULT_W-1:0]     kept;
      shifted = result[l] >> take[l];
      kept = RESULT_W'(held[l] - (RESULT_W+1)'(take[l]));
      if (answer[l]) begin
        shifted[kept] = response_data[l] == dominant;
      end
      result[l] <= shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      reserved <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        held[l] <= held[l] + (RESULT_W+1)'(answer[l]) - (RESULT_W+1)'(take[l]);
        reserved[l] <= reserved[l] + (RESULT_W+1)'(issue[l]) - (RESULT_W+1)'(take[l]);
      end
    end
  end

  // stream side: classify, then wait for the run results
  logic        out_first;
  logic [31:0] out_last_source;
  logic        out_last_start;
  logic [3:0]  out_source_in_tile;
  logic [3:0]  out_destination_in_tile;
  logic [3:0]  out_edge_in_tile;
  logic [3:0]  out_run_start;
  logic [3:0]  out_need;

  ccu_edge_classify u_classify_out (
    .source({beat_data[192 +: 32], beat_data[128 +: 32], beat_data[64 +: 32], beat_data[0 +: 32]}),
    .vertex_base(vertex_base),
    .vertex_count(vertex_count),
    .first_edge(out_first),
    .last_source(out_last_source),
    .source_in_tile(out_source_in_tile),
    .run_start(out_run_start)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_destination
    ccu_tile_check u_destination (
      .id(beat_data[64*slot + 32 +: 32]),
      .vertex_base(vertex_base),
      .vertex_count(vertex_count),
      .in_tile(out_destination_in_tile[slot])
    );
  end

  assign out_edge_in_tile = out_source_in_tile & out_destination_in_tile;

  assign out_need = out_run_start & out_source_in_tile;

  logic             run_valid;
  logic [3:0][11:0] run_source;
  logic [3:0][11:0] run_destination;
  logic [3:0]       run_need;
  logic [3:0]       run_outside;
  logic [3:0]       run_first_two;
  logic [3:0][1:0]  run_offset;
  logic [3:0][2:0]  run_total;
  logic             run_dominant;
  logic             run_results_ready;
  logic             run_advance;
  logic [3:0]       run_bit;
  logic [3:0]       slot_dominant;
  logic [3:0]       link;
  logic [3:0]       filtered;
  logic             run_clk;
  logic             dispatch_free;
  logic             dispatch_idle;

  assign beat_pop = active && beat_valid && (!run_valid || run_advance);

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      out_first <= 1'b1;
    end else if (beat_pop) begin
      out_first <= 1'b0;
    end
  end

  ccu_clock_gate u_run_gate (
    .clk(clk),
    .enable(beat_pop),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    out_last_source <= beat_data[192 +: 32];
    out_last_start <= out_run_start[3];
    for (int slot = 0; slot < 4; slot++) begin
      run_source[slot] <= beat_data[64*slot +: 12];
      run_destination[slot] <= beat_data[64*slot + 32 +: 12];
    end
    run_need <= out_need;
    run_outside <= ~out_edge_in_tile;
    run_first_two <= out_run_start | {out_run_start[2:0], out_last_start};
    run_offset <= lane_offsets(out_need, slot_lanes(beat_data));
    run_total <= lane_totals(out_need, slot_lanes(beat_data));
  end

  always_comb begin
    run_results_ready = 1'b1;
    for (int l = 0; l < 4; l++) begin
      if ((RESULT_W+1)'(run_total[l]) > held[l]) begin
        run_results_ready = 1'b0;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      run_bit[slot] = result[run_source[slot][1:0]][{1'b0, run_offset[slot]}];
    end
  end

  // a run keeps its result for its later edges, across beats too
  assign slot_dominant[0] = run_need[0] ? run_bit[0] : run_dominant;
  assign slot_dominant[1] = run_need[1] ? run_bit[1] : slot_dominant[0];
  assign slot_dominant[2] = run_need[2] ? run_bit[2] : slot_dominant[1];
  assign slot_dominant[3] = run_need[3] ? run_bit[3] : slot_dominant[2];

  assign link = ~run_outside & ~run_first_two & ~slot_dominant;
  assign filtered = ~run_outside & (run_first_two | slot_dominant);

  assign run_advance = run_valid && run_results_ready && dispatch_free;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      take[l] = run_advance ? run_total[l] : 3'd0;
    end
  end

  logic [3:0] counted_outside;
  logic [3:0] counted_filtered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_dominant <= 1'b0;
      counted_outside <= 4'd0;
      counted_filtered <= 4'd0;
      out_of_tile_count <= 3'd0;
      filtered_count <= 3'd0;
    end else begin
      if (beat_pop) begin
        run_valid <= 1'b1;
      end else if (run_advance) begin
        run_valid <= 1'b0;
      end
      if (run_advance) begin
        run_dominant <= slot_dominant[3];
      end
      counted_outside <= run_advance ? run_outside : 4'd0;
      counted_filtered <= run_advance ? filtered : 4'd0;
      out_of_tile_count <= {2'd0, counted_outside[0]} + {2'd0, counted_outside[1]}
                           + {2'd0, counted_outside[2]} + {2'd0, counted_outside[3]};
      filtered_count <= {2'd0, counted_filtered[0]} + {2'd0, counted_filtered[1]}
                        + {2'd0, counted_filtered[2]} + {2'd0, counted_filtered[3]};
    end
  end

  ccu_link_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(run_advance),
    .load_source(run_source),
    .load_destination(run_destination),
    .load_links(link),
    .free(dispatch_free),
    .idle(dispatch_idle),
    .job_valid(job_valid),
    .job_u(job_u),
    .job_v(job_v),
    .job_ready(job_ready)
  );

  // every accepted edge counted, no lookup outstanding
  assign drained = stage_empty && (queue_count == '0) && (reserved == '0) && !run_valid && dispatch_idle;

  queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push |-> queue_count < (QUEUE_W+1)'(QUEUE_DEPTH) || pop);

  results_only_when_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (answer & ~{reserved[3] > held[3], reserved[2] > held[2], reserved[1] > held[1], reserved[0] > held[0]}) == 4'd0);

endmodule
