module ccu_sampler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic [31:12]     vertex_base,
  input  logic [12:0]      vertex_count,
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  output logic             beat_pop,
  input  logic             stage_empty,
  output logic [3:0]       job_valid,
  output logic [3:0][11:0] job_u,
  output logic [3:0][11:0] job_v,
  input  logic [3:0]       job_ready,
  output logic [2:0]       out_of_tile_count,
  output logic [2:0]       filtered_count,
  output logic             drained
);

  logic        first_edge;
  logic [31:0] last_source;
  logic        last_start;
  logic [3:0]  source_in_tile;
  logic [3:0]  destination_in_tile;
  logic [3:0]  edge_in_tile;
  logic [3:0]  run_start;
  logic [3:0]  first_two;
  logic [3:0]  link;
  logic [3:0]  dropped;
  logic [3:0]  filtered;
  logic        dispatch_free;
  logic        dispatch_idle;

  ccu_edge_classify u_classify (
    .source({beat_data[192 +: 32], beat_data[128 +: 32], beat_data[64 +: 32], beat_data[0 +: 32]}),
    .vertex_base(vertex_base),
    .vertex_count(vertex_count),
    .first_edge(first_edge),
    .last_source(last_source),
    .source_in_tile(source_in_tile),
    .run_start(run_start)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_destination
    ccu_tile_check u_destination (
      .id(beat_data[64*slot + 32 +: 32]),
      .vertex_base(vertex_base),
      .vertex_count(vertex_count),
      .in_tile(destination_in_tile[slot])
    );
  end

  assign edge_in_tile = source_in_tile & destination_in_tile;

  // first two entries of each source run are linked
  assign first_two = run_start | {run_start[2:0], last_start};
  assign link = edge_in_tile & first_two;
  assign dropped = ~edge_in_tile;
  assign filtered = edge_in_tile & ~first_two;

  assign beat_pop = active && beat_valid && dispatch_free;

  // run position across beats
  logic last_clk;

  ccu_clock_gate u_last_gate (
    .clk(clk),
    .enable(beat_pop),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_source <= beat_data[192 +: 32];
    last_start <= run_start[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      first_edge <= 1'b1;
    end else if (beat_pop) begin
      first_edge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_of_tile_count <= 3'd0;
      filtered_count <= 3'd0;
    end else if (beat_pop) begin
      out_of_tile_count <= {2'd0, dropped[0]} + {2'd0, dropped[1]} + {2'd0, dropped[2]} + {2'd0, dropped[3]};
      filtered_count <= {2'd0, filtered[0]} + {2'd0, filtered[1]} + {2'd0, filtered[2]} + {2'd0, filtered[3]};
    end else begin
      out_of_tile_count <= 3'd0;
      filtered_count <= 3'd0;
    end
  end

  ccu_link_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(beat_pop),
    .load_source({beat_data[192 +: 12], beat_data[128 +: 12], beat_data[64 +: 12], beat_data[0 +: 12]}),
    .load_destination({beat_data[224 +: 12], beat_data[160 +: 12], beat_data[96 +: 12], beat_data[32 +: 12]}),
    .load_links(link),
    .free(dispatch_free),
    .idle(dispatch_idle),
    .job_valid(job_valid),
    .job_u(job_u),
    .job_v(job_v),
    .job_ready(job_ready)
  );

  assign drained = stage_empty && dispatch_idle;

endmodule
