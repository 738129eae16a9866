module ccu_find_context
  import ccu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               compress,

  input  logic               start,
  input  logic [LOCAL_W-1:0] start_first,
  input  logic [LOCAL_W-1:0] start_second,
  input  logic               grant,
  input  logic               response_valid,
  input  logic [LOCAL_W-1:0] response_data,
  input  logic               response_root,
  input  logic               response_hit,

  output logic               idle,
  output logic               request_valid,
  output logic [1:0]         request_op,
  output logic [LOCAL_W-1:0] request_addr,
  output logic [LOCAL_W-1:0] request_data,
  output logic               waiting_read,
  output logic               retire
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    REQUEST = 2'd1,
    WAIT = 2'd2
  } state_t;

  // address is the row being read or hooked. kept holds the vertex of a compress walk, the
  // first root of a link or the low root of a hook. step counts the reads of a walk up to
  // two, and is one once a link has its first root.
  state_t             state;
  logic [1:0]         op;
  logic [1:0]         step;
  logic [LOCAL_W-1:0] address;
  logic [LOCAL_W-1:0] kept;
  logic [LOCAL_W-1:0] second;

  assign idle = state == IDLE;
  assign request_valid = state == REQUEST;
  assign request_op = op;
  assign request_addr = address;
  assign request_data = kept;
  assign waiting_read = state == WAIT && op == OP_READ;

  // response decode
  logic hooked;
  logic found;
  logic same_root;
  logic data_above;
  logic need_write;

  assign hooked = op == OP_CAS && response_root;
  assign found = response_hit || (op == OP_READ && response_root);
  assign same_root = response_data == kept;
  assign data_above = response_data > kept;

  // a compress walk writes only when the root is not already the vertex's parent
  assign need_write = step[1] || (step[0] && !response_root);

  assign retire = response_valid && !compress
               && (hooked || (found && step[0] && same_root));

  // registers change only on a start, a grant or a response, and each state allows one of
  // them, so the next state is chosen by the state and the late grant only opens the gate
  logic context_clk;

  ccu_clock_gate u_gate (
    .clk(clk),
    .enable(start || grant || response_valid),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      op <= OP_READ;
      step <= '0;
      address <= '0;
      kept <= '0;
      second <= '0;
    end else if (state == IDLE) begin
      state <= REQUEST;
      op <= OP_READ;
      step <= '0;
      address <= start_first;
      kept <= start_first;
      second <= start_second;
    end else if (state == REQUEST) begin
      state <= op == OP_MIN ? IDLE : WAIT;
    end else if (hooked) begin
      state <= IDLE;
    end else if (!found) begin
      state <= REQUEST;
      op <= OP_READ;
      address <= response_data;
      if (compress) begin
        step <= step == 2'd0 ? 2'd1 : 2'd2;
      end
    end else if (compress) begin
      state <= need_write ? REQUEST : IDLE;
      op <= OP_MIN;
      address <= kept;
      kept <= response_data;
    end else if (!step[0]) begin
      state <= REQUEST;
      op <= OP_READ;
      step <= 2'd1;
      address <= second;
      kept <= response_data;
    end else if (same_root) begin
      state <= IDLE;
    end else begin
      state <= REQUEST;
      op <= OP_CAS;
      address <= data_above ? response_data : kept;
      kept <= data_above ? kept : response_data;
    end
  end

  response_when_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    response_valid |-> state == WAIT);

  grant_when_requesting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant |-> state == REQUEST);

  start_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> state == IDLE);

endmodule
