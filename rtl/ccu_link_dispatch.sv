module ccu_link_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [3:0][11:0] load_source,
  input  logic [3:0][11:0] load_destination,
  input  logic [3:0]       load_links,
  output logic             free,
  output logic             idle,
  output logic [3:0]       job_valid,
  output logic [3:0][11:0] job_u,
  output logic [3:0][11:0] job_v,
  input  logic [3:0]       job_ready
);

  // a second beat register takes the next beat while the first is still sending, so that free
  // is a register and the stream pop does not wait on the lane credits
  logic [3:0][11:0] source;
  logic [3:0][11:0] destination;
  logic [3:0]       pending;
  logic [3:0][3:0]  chosen;
  logic             next_valid;
  logic [3:0][11:0] next_source;
  logic [3:0][11:0] next_destination;
  logic [3:0]       next_links;
  logic [3:0]       send;
  logic [3:0]       remaining;
  logic             done;
  logic             take;
  logic             hold;
  logic [3:0]       pending_next;
  logic [3:0][1:0]  lane_next;
  logic [3:0][3:0]  chosen_next;
  logic             beat_clk;
  logic             next_clk;

  always_comb begin
    send = '0;
    for (int l = 0; l < 4; l++) begin
      send = send | (chosen[l] & {4{job_ready[l]}});
    end
  end

  assign remaining = pending & ~send;
  assign done = remaining == 4'd0;
  assign take = done && (next_valid || load);
  assign hold = load && !done;
  assign free = !next_valid;
  assign idle = !next_valid && (pending == 4'd0);

  ccu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(take),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    source <= next_valid ? next_source : load_source;
    destination <= next_valid ? next_destination : load_destination;
  end

  ccu_clock_gate u_next_gate (
    .clk(clk),
    .enable(hold),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_source <= load_source;
    next_destination <= load_destination;
    next_links <= load_links;
  end

  // lowest pending slot of each lane goes next
  always_comb begin
    if (!done) begin
      pending_next = remaining;
    end else if (next_valid) begin
      pending_next = next_links;
    end else if (load) begin
      pending_next = load_links;
    end else begin
      pending_next = 4'd0;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (!take) begin
        lane_next[slot] = source[slot][1:0];
      end else if (next_valid) begin
        lane_next[slot] = next_source[slot][1:0];
      end else begin
        lane_next[slot] = load_source[slot][1:0];
      end
    end
    for (int l = 0; l < 4; l++) begin
      logic taken;
      taken = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        chosen_next[l][slot] = pending_next[slot] && (lane_next[slot] == 2'(l)) && !taken;
        taken = taken || chosen_next[l][slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'd0;
      chosen <= '0;
      next_valid <= 1'b0;
    end else begin
      pending <= pending_next;
      chosen <= chosen_next;
      next_valid <= next_valid ? !done : hold;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      job_valid[l] = |chosen[l];
      job_u[l] = '0;
      job_v[l] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        job_u[l] = job_u[l] | ({12{chosen[l][slot]}} & source[slot]);
        job_v[l] = job_v[l] | ({12{chosen[l][slot]}} & destination[slot]);
      end
    end
  end

  no_load_over_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    load |-> free);

endmodule
