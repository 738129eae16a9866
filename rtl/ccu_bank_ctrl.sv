module ccu_bank_ctrl
  import ccu_pkg::*;
#(
  parameter int         REQUESTERS = 9,
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [1:0]                            lane_id,
  input  logic [ID_W-LOCAL_W-1:0]               base_high,

  input  logic                                  lookup_valid,
  input  logic [7:0]                            lookup_row,
  input  logic                                  init_valid,
  input  logic [7:0]                            init_row,

  input  logic [REQUESTERS-1:0]                 request_valid,
  input  logic [REQUESTERS-1:0][1:0]            request_op,
  input  logic [REQUESTERS-1:0][7:0]            request_row,
  input  logic [REQUESTERS-1:0][LOCAL_W-1:0]    request_data,
  output logic [REQUESTERS-1:0]                 request_grant,

  input  logic [ROOT_CACHE_ENTRIES:0]              known_valid,
  input  logic [ROOT_CACHE_ENTRIES:0][LOCAL_W-1:0] known_root,

  output logic [ID_W-1:0]                       read_value,
  output logic                                  read_root,

  output logic                                  response_valid,
  output logic [TAG_W-1:0]                      response_tag,
  output logic [LOCAL_W-1:0]                    response_data,
  output logic                                  response_root,
  output logic                                  response_hit,
  output logic                                  response_new_root,

  output logic                                  write_idle
);

  // read stage and pending write
  logic                  pending_valid;
  logic [7:0]            pending_row;
  logic [LOCAL_W-1:0]    pending_data;
  logic                  read_request;
  logic [1:0]            read_op;
  logic [7:0]            read_row;
  logic [LOCAL_W-1:0]    read_data;
  logic [TAG_W-1:0]      read_tag;
  logic                  read_local;
  logic                  read_modify;

  // a CAS or MIN is issued only when no other one can still write, so at most one
  // read-modify-write is in flight and the pending write never has to queue
  localparam int LOCALS = REQUESTERS - 1;

  logic                  port_free;
  logic [REQUESTERS-1:0] allowed;
  logic [LOCALS-1:0]     local_ready;
  logic                  remote_ready;

  assign read_modify = read_request && read_op != OP_READ;
  assign port_free = !lookup_valid && !init_valid && !pending_valid;

  for (genvar index = 0; index < REQUESTERS; index++) begin : g_allowed
    assign allowed[index] = request_valid[index] && (request_op[index] == OP_READ || !read_modify);
  end

  assign local_ready = allowed[LOCALS-1:0] & {LOCALS{port_free}};
  assign remote_ready = allowed[LOCALS] && port_free;

  // the remote queue stands for three other lanes, so it alternates with the contexts as a
  // group, and the contexts share their turns in round robin
  logic              remote_turn;
  logic              remote_grant;
  logic [LOCALS-1:0] upper;
  logic [LOCALS-1:0] upper_ready;
  logic [LOCALS-1:0] local_pick;

  assign upper_ready = local_ready & upper;
  assign local_pick = |upper_ready ? upper_ready & (~upper_ready + 1'b1)
                                   : local_ready & (~local_ready + 1'b1);
  assign remote_grant = remote_ready && (remote_turn || !(|local_ready));
  assign request_grant = {remote_grant, local_pick & {LOCALS{!remote_grant}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_turn <= 1'b0;
      upper <= '0;
    end else if (remote_grant) begin
      remote_turn <= 1'b0;
    end else if (|local_ready) begin
      remote_turn <= 1'b1;
      upper <= ~(local_pick | (local_pick - 1'b1));
    end
  end

  // winner's fields, the remote one selected last because its queue head settles late
  logic [1:0]         local_op;
  logic [7:0]         local_row;
  logic [LOCAL_W-1:0] local_data;
  logic [TAG_W-1:0]   local_tag;
  logic [1:0]         granted_op;
  logic [7:0]         granted_row;
  logic [LOCAL_W-1:0] granted_data;

  always_comb begin
    local_op = '0;
    local_row = '0;
    local_data = '0;
    local_tag = '0;
    for (int index = 0; index < LOCALS; index++) begin
      local_op |= local_pick[index] ? request_op[index] : '0;
      local_row |= local_pick[index] ? request_row[index] : '0;
      local_data |= local_pick[index] ? request_data[index] : '0;
      local_tag |= local_pick[index] ? TAG_W'(index) : '0;
    end
  end

  assign granted_op = remote_grant ? request_op[LOCALS] : local_op;
  assign granted_row = remote_grant ? request_row[LOCALS] : local_row;
  assign granted_data = remote_grant ? request_data[LOCALS] : local_data;

  // memory port
  logic            memory_enable;
  logic            memory_write;
  logic [7:0]      fixed_row;
  logic [7:0]      memory_row;
  logic [ID_W-1:0] memory_write_data;
  logic [ID_W-1:0] memory_read_data;

  assign memory_enable = !port_free || |allowed;
  assign memory_write = init_valid || (pending_valid && !lookup_valid);

  always_comb begin
    if (init_valid) begin
      fixed_row = init_row;
    end else if (lookup_valid) begin
      fixed_row = lookup_row;
    end else begin
      fixed_row = pending_row;
    end
  end

  assign memory_row = port_free ? granted_row : fixed_row;

  assign memory_write_data = init_valid ? {base_high, init_row, BANK, lane_id}
                                        : {base_high, pending_data};

  ccu_parent_ram u_ram (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .row(memory_row),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_op <= OP_READ;
      read_row <= '0;
      read_data <= '0;
      read_tag <= '0;
      read_local <= 1'b0;
    end else begin
      read_request <= port_free && |allowed;
      read_op <= granted_op;
      read_row <= memory_row;
      read_data <= granted_data;
      read_tag <= local_tag;
      read_local <= !remote_grant;
    end
  end

  // the pending write is forwarded to every read until it reaches the macro
  logic               forward;
  logic [LOCAL_W-1:0] own_id;
  logic               lower;
  logic               write_new;

  assign forward = pending_valid && pending_row == read_row;
  assign read_value = forward ? {base_high, pending_data} : memory_read_data;
  assign own_id = {read_row, BANK, lane_id};
  assign read_root = read_value[LOCAL_W-1:0] == own_id;
  assign lower = read_data < read_value[LOCAL_W-1:0];
  assign write_new = read_request
                   && ((read_op == OP_CAS && read_root) || (read_op == OP_MIN && lower));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_row <= '0;
      pending_data <= '0;
    end else if (write_new) begin
      pending_valid <= 1'b1;
      pending_row <= read_row;
      pending_data <= read_data;
    end else if (!lookup_valid && !init_valid) begin
      pending_valid <= 1'b0;
    end
  end

  assign write_idle = !read_modify && !pending_valid;

  // local response
  logic hit;

  ccu_root_match u_hit (
    .known_valid(known_valid),
    .known_root(known_root),
    .probe(read_value[LOCAL_W-1:0]),
    .hit(hit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_tag <= '0;
      response_data <= '0;
      response_root <= 1'b0;
      response_hit <= 1'b0;
      response_new_root <= 1'b0;
    end else begin
      response_valid <= read_request && read_local && read_op != OP_MIN;
      response_tag <= read_tag;
      response_data <= read_value[LOCAL_W-1:0];
      response_root <= read_root;
      response_hit <= hit;
      response_new_root <= read_request && read_local && read_op == OP_READ && read_root && !hit;
    end
  end

  one_write_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pending_valid && read_modify));

  no_lost_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_new |-> !pending_valid);

endmodule
