module ccu_xbar_switch
  import ccu_pkg::*;
#(
  parameter int PAYLOAD_W = 8,
  parameter int IN_DEPTH = 4,
  parameter int OUT_CREDITS = 4
) (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic [LANES-1:0] in_valid,
  input  logic [LANES-1:0][LANE_W-1:0] in_dest,
  input  logic [LANES-1:0][PAYLOAD_W-1:0] in_payload,
  output logic [LANES-1:0] in_credit,

  output logic [LANES-1:0] out_valid,
  output logic [LANES-1:0][LANE_W-1:0] out_source,
  output logic [LANES-1:0][PAYLOAD_W-1:0] out_payload,
  input  logic [LANES-1:0] out_credit,

  output logic busy
);

  localparam int STORE_DEPTH = IN_DEPTH - 1;
  localparam int PTR_W = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int STORED_W = $clog2(STORE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(OUT_CREDITS + 1);
  localparam int ENTRY_W = LANE_W + PAYLOAD_W;

  function automatic logic [LANE_W-1:0] encode(input logic [LANES-1:0] onehot);
    logic [LANE_W-1:0] index;
    index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (onehot[lane]) begin
        index = index | LANE_W'(lane);
      end
    end
    return index;
  endfunction

  // boundary registers on the lane inputs
  logic [LANES-1:0] arrive_valid;
  logic [LANES-1:0][LANE_W-1:0] arrive_dest;
  logic [LANES-1:0][PAYLOAD_W-1:0] arrive_payload;
  logic [LANES-1:0] credit_return;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      arrive_valid <= '0;
      credit_return <= '0;
    end else begin
      arrive_valid <= in_valid;
      credit_return <= out_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    arrive_dest <= in_dest;
    arrive_payload <= in_payload;
  end

  // input buffer per source lane, a head register with a queue behind it
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][LANES-1:0] head_dest;
  logic [LANES-1:0][PAYLOAD_W-1:0] head_payload;
  logic [LANES-1:0] pop;

  for (genvar source = 0; source < LANES; source++) begin : g_source
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic [STORED_W-1:0] stored;
    logic [STORE_DEPTH-1:0][ENTRY_W-1:0] entry;
    logic head_free;
    logic refill;
    logic [ENTRY_W-1:0] next_head;

    // head_free comes late from the arbiters and only selects between outcomes prepared from
    // registers
    assign head_free = pop[source] || !head_valid[source];
    assign refill = stored != '0;
    assign next_head = refill ? entry[read_ptr] : {arrive_dest[source], arrive_payload[source]};

    for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : g_slot
      logic slot_clk;
      logic [ENTRY_W-1:0] held;

      ccu_clock_gate u_gate (
        .clk(clk_core),
        .enable(arrive_valid[source] && write_ptr == PTR_W'(slot) && (refill || !head_free)),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        held <= {arrive_dest[source], arrive_payload[source]};
      end

      assign entry[slot] = held;
    end

    logic head_clk;
    logic [PAYLOAD_W-1:0] payload;
    logic [LANES-1:0] dest;

    ccu_clock_gate u_head_gate (
      .clk(clk_core),
      .enable(head_free && (refill || arrive_valid[source])),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      dest <= LANES'(1) << next_head[PAYLOAD_W +: LANE_W];
      payload <= next_head[PAYLOAD_W-1:0];
    end

    assign head_dest[source] = dest;
    assign head_payload[source] = payload;

    logic [PTR_W-1:0] write_next;
    logic [PTR_W-1:0] read_next;
    logic [STORED_W-1:0] stored_freed;
    logic [STORED_W-1:0] stored_held;

    assign write_next = (write_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
    assign read_next = (read_ptr == PTR_W'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
    assign stored_held = stored + STORED_W'(arrive_valid[source]);
    assign stored_freed = refill ? stored - STORED_W'(!arrive_valid[source]) : '0;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        head_valid[source] <= 1'b0;
        write_ptr <= '0;
        read_ptr <= '0;
        stored <= '0;
      end else if (head_free) begin
        head_valid[source] <= refill || arrive_valid[source];
        stored <= stored_freed;
        if (refill) begin
          read_ptr <= read_next;
          if (arrive_valid[source]) begin
            write_ptr <= write_next;
          end
        end
      end else begin
        stored <= stored_held;
        if (arrive_valid[source]) begin
          write_ptr <= write_next;
        end
      end
    end

    // an arrival always finds a free place because a lane sends only with a credit
    assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
      arrive_valid[source] |-> stored < STORED_W'(STORE_DEPTH) || head_free)
      else $error("crossbar input buffer %0d overflow", source);
  end

  // round robin per destination
  logic [LANES-1:0][CREDIT_W-1:0] credits;
  logic [LANES-1:0] credit_ok;
  logic [LANES-1:0][LANES-1:0] request;
  logic [LANES-1:0][LANES-1:0] grant;
  logic [LANES-1:0] send;

  for (genvar dest = 0; dest < LANES; dest++) begin : g_arbiter
    for (genvar source = 0; source < LANES; source++) begin : g_request
      assign request[dest][source] = head_valid[source] && head_dest[source][dest] && credit_ok[dest];
    end

    ccu_rr_arbiter #(
      .WIDTH(LANES)
    ) u_arbiter (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .request(request[dest]),
      .grant(grant[dest])
    );

    assign send[dest] = request[dest] != '0;
  end

  always_comb begin
    pop = '0;
    for (int dest = 0; dest < LANES; dest++) begin
      pop = pop | grant[dest];
    end
  end

  // output registers and credits per destination
  for (genvar dest = 0; dest < LANES; dest++) begin : g_dest
    logic out_clk;
    logic [PAYLOAD_W-1:0] selected;
    logic [PAYLOAD_W-1:0] payload;
    logic [LANE_W-1:0] winner;
    logic [CREDIT_W-1:0] credit_next;
    logic credit_ok_next;

    // send arrives late and only selects between outcomes prepared from the registered count
    always_comb begin
      case ({send[dest], credit_return[dest]})
        2'b10: credit_next = credits[dest] - 1'b1;
        2'b01: credit_next = credits[dest] + 1'b1;
        default: credit_next = credits[dest];
      endcase
    end

    assign credit_ok_next = credit_return[dest] || credits[dest] > CREDIT_W'(1) || (credit_ok[dest] && !send[dest]);

    always_comb begin
      selected = '0;
      for (int source = 0; source < LANES; source++) begin
        selected = selected | ({PAYLOAD_W{grant[dest][source]}} & head_payload[source]);
      end
    end

    ccu_clock_gate u_gate (
      .clk(clk_core),
      .enable(send[dest]),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      payload <= selected;
      winner <= encode(grant[dest]);
    end

    assign out_payload[dest] = payload;
    assign out_source[dest] = winner;

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        out_valid[dest] <= 1'b0;
        credits[dest] <= CREDIT_W'(OUT_CREDITS);
        credit_ok[dest] <= 1'b1;
      end else begin
        out_valid[dest] <= send[dest];
        credits[dest] <= credit_next;
        credit_ok[dest] <= credit_ok_next;
      end
    end
  end

  // buffer slot freed, one credit back to the source lane
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= pop;
    end
  end

  assign busy = arrive_valid != '0 || head_valid != '0 || out_valid != '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
      credit_return[lane] |-> credits[lane] < CREDIT_W'(OUT_CREDITS))
      else $error("credit returned by lane %0d beyond its buffer depth", lane);

    assert property (@(posedge clk_core) disable iff (core_rst_n !== 1'b1)
      credit_ok[lane] == (credits[lane] != '0))
      else $error("credit flag of lane %0d differs from its count", lane);
  end

endmodule
