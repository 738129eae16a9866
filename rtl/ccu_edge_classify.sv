module ccu_edge_classify (
  input  logic [3:0][31:0] source,
  input  logic [31:12]     vertex_base,
  input  logic [12:0]      vertex_count,
  input  logic             first_edge,
  input  logic [31:0]      last_source,
  output logic [3:0]       source_in_tile,
  output logic [3:0]       run_start
);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    ccu_tile_check u_source (
      .id(source[slot]),
      .vertex_base(vertex_base),
      .vertex_count(vertex_count),
      .in_tile(source_in_tile[slot])
    );
  end

  // a run is counted on the list as stored, out-of-tile edges included
  assign run_start[0] = first_edge || (source[0] != last_source);
  assign run_start[1] = source[1] != source[0];
  assign run_start[2] = source[2] != source[1];
  assign run_start[3] = source[3] != source[2];

endmodule
