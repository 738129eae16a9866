module ccu_histogram
  import ccu_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic clear,
  output logic clear_done,
  input  logic start,
  input  logic [ID_W-1:0] seed,
  input  logic [COUNT_W-1:0] count,
  input  logic [$clog2(HIST_SAMPLES)-1:0] last,

  output logic [LANES-1:0] lk_req_valid,
  output logic [LANES-1:0][ADDR_W-1:0] lk_req_addr,
  input  logic [LANES-1:0] lk_rsp_valid,
  input  logic [LANES-1:0][ID_W-1:0] lk_rsp_data,

  output logic done,
  output logic [ID_W-1:0] dominant,
  output logic [ID_W-1:0] collisions
);

  localparam int TALLY_W = $clog2(HIST_SAMPLES + 1);
  localparam int BIN_W = 8;

  function automatic logic [BIN_W-1:0] bin_of(input logic [LOCAL_W-1:0] root);
    return root[7:0] ^ {4'b0, root[11:8]};
  endfunction

  function automatic logic [ID_W-1:0] lfsr_step(input logic [ID_W-1:0] state);
    return (state >> 1) ^ (state[0] ? LFSR_TAPS : '0);
  endfunction

  // every register shares one gate because the unit idles outside INIT and HISTOGRAM
  logic clearing;
  logic running;
  logic gated_clk;

  ccu_clock_gate u_gate (
    .clk(clk_core),
    .enable(clear || start || clearing || running),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // table clear
  logic [BIN_W-1:0] clear_row;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b0;
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clear) begin
      clearing <= 1'b1;
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // candidates and lookups
  logic sampling;
  logic candidate;
  logic issue_gap;
  logic [TALLY_W-1:0] issued;
  logic [ID_W-1:0] lfsr;
  logic [ADDR_W-1:0] request_addr;
  logic accept;
  logic take;
  logic step;

  // one lookup every other cycle matches the table and keeps responses from queueing
  assign accept = candidate && {1'b0, lfsr[LOCAL_W-1:0]} < count;
  assign take = sampling && accept && !issue_gap;
  assign step = sampling && !(accept && issue_gap);

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      sampling <= 1'b0;
      candidate <= 1'b0;
      issue_gap <= 1'b0;
      issued <= '0;
      lk_req_valid <= '0;
    end else begin
      issue_gap <= take;
      lk_req_valid <= take ? LANES'(1) << lfsr[LANE_W-1:0] : '0;
      if (start) begin
        sampling <= 1'b1;
        candidate <= 1'b0;
        issued <= '0;
      end else begin
        if (step) begin
          candidate <= 1'b1;
        end
        if (take) begin
          issued <= issued + 1'b1;
          if (issued == TALLY_W'(last)) begin
            sampling <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      lfsr <= seed;
    end else if (step) begin
      lfsr <= lfsr_step(lfsr);
    end
    request_addr <= lfsr[LOCAL_W-1:LANE_W];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign lk_req_addr[lane] = request_addr;
  end

  // response held until the next read slot
  logic arrival;
  logic [ID_W-1:0] arrival_root;
  logic sample_valid;
  logic [ID_W-1:0] sample_root;
  logic read_slot;
  logic consume;

  always_comb begin
    arrival_root = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrival_root = arrival_root | ({ID_W{lk_rsp_valid[lane]}} & lk_rsp_data[lane]);
    end
  end

  assign arrival = running && lk_rsp_valid != '0;
  assign consume = sample_valid && read_slot;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      sample_valid <= arrival || (sample_valid && !consume);
      read_slot <= !read_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (arrival) begin
      sample_root <= arrival_root;
    end
  end

  // table read, reads on one slot parity and writes on the other
  logic read_valid;
  logic read_bypass;
  logic [ID_W-1:0] read_root;
  logic [BIN_W-1:0] read_bin;
  logic [63:0] table_read;

  logic entry_valid;
  logic [ID_W-1:0] entry_root;
  logic [BIN_W-1:0] entry_bin;
  logic [ID_W-1:0] entry_table_root;
  logic [TALLY_W-1:0] entry_tally;

  logic update_valid;
  logic update_collision;
  logic [BIN_W-1:0] update_bin;
  logic [ID_W-1:0] update_table_root;
  logic [TALLY_W-1:0] update_tally;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      entry_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= consume;
      entry_valid <= read_valid;
      update_valid <= entry_valid;
    end
  end

  // the previous sample's write lands one cycle after this read, and a same-bin read takes its result
  always_ff @(posedge gated_clk) begin
    read_root <= sample_root;
    read_bin <= bin_of(sample_root[LOCAL_W-1:0]);
    read_bypass <= entry_valid && entry_bin == bin_of(sample_root[LOCAL_W-1:0]);
  end

  always_ff @(posedge gated_clk) begin
    entry_root <= read_root;
    entry_bin <= read_bin;
    if (read_bypass) begin
      entry_table_root <= update_table_root;
      entry_tally <= update_tally;
    end else begin
      entry_table_root <= table_read[63:32];
      entry_tally <= table_read[TALLY_W-1:0];
    end
  end

  // empty entry, same root or collision
  logic entry_empty;
  logic entry_collision;

  assign entry_empty = entry_tally == '0;
  assign entry_collision = !entry_empty && entry_table_root != entry_root;

  always_ff @(posedge gated_clk) begin
    update_bin <= entry_bin;
    update_collision <= entry_collision;
    update_table_root <= entry_empty ? entry_root : entry_table_root;
    update_tally <= entry_tally + TALLY_W'(!entry_collision);
  end

  // table port
  logic table_write;
  logic table_enable;
  logic [BIN_W-1:0] table_row;
  logic [63:0] table_data;

  assign table_write = clearing || (update_valid && !update_collision);
  assign table_enable = table_write || consume;
  assign table_row = clearing ? clear_row : (consume ? bin_of(sample_root[LOCAL_W-1:0]) : update_bin);
  assign table_data = {64{!clearing}} & {update_table_root, {(32 - TALLY_W){1'b0}}, update_tally};

  ccu_hist_ram u_table (
    .clk(gated_clk),
    .enable(table_enable),
    .write(table_write),
    .row(table_row),
    .write_data(table_data),
    .read_data(table_read)
  );

  logic unused_table_bits;
  assign unused_table_bits = ^table_read[31:TALLY_W];

  // counts and dominant root, ties keep the earlier root
  logic [TALLY_W-1:0] counted;
  logic [TALLY_W-1:0] best_tally;
  logic [TALLY_W-1:0] collision_count;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n || clear) begin
      running <= 1'b0;
      done <= 1'b0;
      counted <= '0;
      best_tally <= '0;
      dominant <= '0;
      collision_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      counted <= '0;
    end else if (update_valid) begin
      counted <= counted + 1'b1;
      if (counted == TALLY_W'(last)) begin
        running <= 1'b0;
        done <= 1'b1;
      end
      if (update_collision) begin
        collision_count <= collision_count + 1'b1;
      end else if (update_tally > best_tally) begin
        best_tally <= update_tally;
        dominant <= update_table_root;
      end
    end
  end

  assign collisions = ID_W'(collision_count);

  // the sequencer replaces a zero seed, which would hold the register at zero
  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    start |-> seed != '0)
    else $error("histogram started with a zero seed");

  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    arrival |-> !sample_valid || consume)
    else $error("histogram lookup response arrived with the previous one still waiting");

  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    !(consume && update_valid && !update_collision))
    else $error("histogram table read and write in one cycle");

  assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
    running |-> $onehot0(lk_rsp_valid))
    else $error("histogram lookup responses from two lanes in one cycle");

endmodule
