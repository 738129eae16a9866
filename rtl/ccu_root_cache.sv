module ccu_root_cache
  import ccu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       clear,
  input  logic                                       insert_valid,
  input  logic [LOCAL_W-1:0]                         insert_root,
  output logic [ROOT_CACHE_ENTRIES-1:0]              entry_valid,
  output logic [ROOT_CACHE_ENTRIES-1:0][LOCAL_W-1:0] entry_root
);

  localparam int POINTER_W = $clog2(ROOT_CACHE_ENTRIES);

  // two contexts can confirm one root, so a root already held is not stored again
  logic present;
  logic store;
  logic [POINTER_W-1:0] replace_pointer;

  ccu_root_match #(
    .ENTRIES(ROOT_CACHE_ENTRIES)
  ) u_present (
    .known_valid(entry_valid),
    .known_root(entry_root),
    .probe(insert_root),
    .hit(present)
  );

  assign store = insert_valid && !present && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      replace_pointer <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      replace_pointer <= '0;
    end else if (store) begin
      entry_valid[replace_pointer] <= 1'b1;
      replace_pointer <= replace_pointer + 1'b1;
    end
  end

  for (genvar entry = 0; entry < ROOT_CACHE_ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic entry_write;

    assign entry_write = store && replace_pointer == POINTER_W'(entry);

    ccu_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [LOCAL_W-1:0] root;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        root <= '0;
      end else begin
        root <= insert_root;
      end
    end

    assign entry_root[entry] = root;
  end

endmodule
