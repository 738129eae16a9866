module ccu_root_match
  import ccu_pkg::*;
#(
  parameter int ENTRIES = ROOT_CACHE_ENTRIES + 1
) (
  input  logic [ENTRIES-1:0]              known_valid,
  input  logic [ENTRIES-1:0][LOCAL_W-1:0] known_root,
  input  logic [LOCAL_W-1:0]              probe,
  output logic                            hit
);

  logic [ENTRIES-1:0] match;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign match[entry] = known_valid[entry] && known_root[entry] == probe;
  end

  assign hit = |match;

endmodule
