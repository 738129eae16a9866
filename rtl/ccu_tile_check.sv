module ccu_tile_check (
  input  logic [31:0]  id,
  input  logic [31:12] vertex_base,
  input  logic [12:0]  vertex_count,
  output logic         in_tile
);

  assign in_tile = (id[31:12] == vertex_base) && ({1'b0, id[11:0]} < vertex_count);

endmodule
