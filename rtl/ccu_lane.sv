module ccu_lane
  import ccu_pkg::*;
#(
  parameter int OUTSTANDING_FINDS = 12
) (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic [1:0]         lane_id,

  input  logic               job_valid,
  input  logic [LOCAL_W-1:0] job_u,
  input  logic [LOCAL_W-1:0] job_v,
  output logic               job_credit,

  output logic               xreq_out_valid,
  output logic [1:0]         xreq_out_op,
  output logic [1:0]         xreq_out_dest,
  output logic [ADDR_W-1:0]  xreq_out_addr,
  output logic [LOCAL_W-1:0] xreq_out_data,
  output logic [TAG_W-1:0]   xreq_out_tag,
  input  logic               xreq_out_credit,

  input  logic               xreq_in_valid,
  input  logic [1:0]         xreq_in_op,
  input  logic [1:0]         xreq_in_src,
  input  logic [ADDR_W-1:0]  xreq_in_addr,
  input  logic [LOCAL_W-1:0] xreq_in_data,
  input  logic [TAG_W-1:0]   xreq_in_tag,
  output logic               xreq_in_credit,

  output logic               xrsp_out_valid,
  output logic [1:0]         xrsp_out_dest,
  output logic [TAG_W-1:0]   xrsp_out_tag,
  output logic [LOCAL_W-1:0] xrsp_out_data,
  output logic               xrsp_out_ok,
  input  logic               xrsp_out_credit,

  input  logic               xrsp_in_valid,
  input  logic [TAG_W-1:0]   xrsp_in_tag,
  input  logic [LOCAL_W-1:0] xrsp_in_data,
  input  logic               xrsp_in_ok,
  output logic               xrsp_in_credit,

  input  logic               lkp_req_valid,
  input  logic [ADDR_W-1:0]  lkp_req_addr,
  output logic               lkp_rsp_valid,
  output logic [ID_W-1:0]    lkp_rsp_data,

  input  logic               ctl_cmd_valid,
  input  logic [2:0]         ctl_cmd_phase,
  input  logic [ID_W-1:0]    ctl_base,
  input  logic [COUNT_W-1:0] ctl_count,
  input  logic [LOCAL_W-1:0] ctl_dominant,
  output logic [2:0]         ctl_echo_phase,
  output logic [15:0]        ctl_retired,

  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  localparam int FINDS = OUTSTANDING_FINDS;
  localparam int REQUESTERS = FINDS + 1;
  localparam int REMOTE = FINDS;
  localparam int HIGH_W = ID_W - LOCAL_W;
  localparam int XREQ_W = 2 + 2 + ADDR_W + LOCAL_W + TAG_W;
  localparam int REQUEST_CREDIT_W = $clog2(XREQ_CREDITS + 1);
  localparam int RESPONSE_CREDIT_W = $clog2(XRSP_CREDITS + 1);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // input registers, holding local indices only, since every vertex of a tile shares
  // the upper bits of ctl_base
  logic [1:0]         lane;
  logic [HIGH_W-1:0]  base_high;
  logic [COUNT_W-1:0] count;
  logic [LOCAL_W-1:0] dominant;
  logic               command_valid;
  logic [2:0]         command_phase;
  logic               job_in_valid;
  logic [LOCAL_W-1:0] job_in_u;
  logic [LOCAL_W-1:0] job_in_v;
  logic               xreq_in_q_valid;
  logic [XREQ_W-1:0]  xreq_in_q;
  logic               xrsp_in_q_valid;
  logic [TAG_W-1:0]   xrsp_in_q_tag;
  logic [LOCAL_W-1:0] xrsp_in_q_data;
  logic               xrsp_in_q_ok;
  logic [BANKS-1:0]   lookup_bank;
  logic [ADDR_W-1:0]  lookup_addr;
  logic               request_credit_return;
  logic               response_credit_return;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lane <= '0;
      base_high <= '0;
      count <= '0;
      dominant <= '0;
      command_valid <= 1'b0;
      command_phase <= PH_IDLE;
      job_in_valid <= 1'b0;
      job_in_u <= '0;
      job_in_v <= '0;
      xreq_in_q_valid <= 1'b0;
      xreq_in_q <= '0;
      xrsp_in_q_valid <= 1'b0;
      xrsp_in_q_tag <= '0;
      xrsp_in_q_data <= '0;
      xrsp_in_q_ok <= 1'b0;
      lookup_bank <= '0;
      lookup_addr <= '0;
      request_credit_return <= 1'b0;
      response_credit_return <= 1'b0;
    end else begin
      lane <= lane_id;
      base_high <= ctl_base[ID_W-1:LOCAL_W];
      count <= ctl_count;
      dominant <= ctl_dominant;
      command_valid <= ctl_cmd_valid;
      command_phase <= ctl_cmd_phase;
      job_in_valid <= job_valid;
      job_in_u <= job_u;
      job_in_v <= job_v;
      xreq_in_q_valid <= xreq_in_valid;
      xreq_in_q <= {xreq_in_op, xreq_in_src, xreq_in_addr, xreq_in_data, xreq_in_tag};
      xrsp_in_q_valid <= xrsp_in_valid;
      xrsp_in_q_tag <= xrsp_in_tag;
      xrsp_in_q_data <= xrsp_in_data;
      xrsp_in_q_ok <= xrsp_in_ok;
      for (int bank = 0; bank < BANKS; bank++) begin
        lookup_bank[bank] <= lkp_req_valid && lkp_req_addr[1:0] == 2'(bank);
      end
      lookup_addr <= lkp_req_addr;
      request_credit_return <= xreq_out_credit;
      response_credit_return <= xrsp_out_credit;
    end
  end

  // phase control
  logic [2:0] phase;
  logic       compress;
  logic       filter;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
    end else if (command_valid) begin
      phase <= command_phase;
    end
  end

  assign compress = phase == PH_COMPRESS || phase == PH_FINAL;
  assign filter = phase == PH_FILTER;

  // init sweep, one row of every bank each cycle
  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_row <= '0;
    end else if (command_valid) begin
      init_active <= command_phase == PH_INIT;
      init_row <= '0;
    end else if (init_active) begin
      init_active <= init_row != 8'hFF;
      init_row <= init_row + 1'b1;
    end
  end

  // compress walker
  logic               walk_active;
  logic [ADDR_W-1:0]  walk_addr;
  logic [LOCAL_W-1:0] walk_vertex;
  logic               walk_valid;
  logic               walk_take;

  assign walk_vertex = {walk_addr, lane};
  assign walk_valid = walk_active && {1'b0, walk_vertex} < count;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_addr <= '0;
    end else if (command_valid) begin
      walk_active <= command_phase == PH_COMPRESS || command_phase == PH_FINAL;
      walk_addr <= '0;
    end else if (!walk_valid) begin
      walk_active <= 1'b0;
    end else if (walk_take) begin
      walk_active <= walk_addr != '1;
      walk_addr <= walk_addr + 1'b1;
    end
  end

  // job queue
  logic               job_head_valid;
  logic [LOCAL_W-1:0] job_head_u;
  logic [LOCAL_W-1:0] job_head_v;
  logic               job_take;

  ccu_receive_queue #(
    .WIDTH(2 * LOCAL_W),
    .DEPTH(JOB_CREDITS)
  ) u_job_queue (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(job_in_valid),
    .in_data({job_in_u, job_in_v}),
    .pop(job_take),
    .head_valid(job_head_valid),
    .head_data({job_head_u, job_head_v})
  );

  // root cache and the dominant root, which counts as known in filter only
  logic [ROOT_CACHE_ENTRIES-1:0]              cache_valid;
  logic [ROOT_CACHE_ENTRIES-1:0][LOCAL_W-1:0] cache_root;
  logic [ROOT_CACHE_ENTRIES:0]                known_valid;
  logic [ROOT_CACHE_ENTRIES:0][LOCAL_W-1:0]   known_root;
  logic                                       insert_valid;
  logic [LOCAL_W-1:0]                         insert_root;

  ccu_root_cache u_root_cache (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(command_valid),
    .insert_valid(insert_valid),
    .insert_root(insert_root),
    .entry_valid(cache_valid),
    .entry_root(cache_root)
  );

  assign known_valid = {filter, cache_valid};
  assign known_root = {dominant, cache_root};

  // find contexts
  logic [FINDS-1:0]                   context_idle;
  logic [FINDS-1:0]                   context_request;
  logic [FINDS-1:0][1:0]              context_op;
  logic [FINDS-1:0][LOCAL_W-1:0]      context_addr;
  logic [FINDS-1:0][LOCAL_W-1:0]      context_data;
  logic [FINDS-1:0]                   context_waiting_read;
  logic [FINDS-1:0]                   context_retire;
  logic [FINDS-1:0]                   context_start;
  logic [FINDS-1:0]                   context_grant;
  logic [FINDS-1:0]                   context_response;
  logic [FINDS-1:0][LOCAL_W-1:0]      context_response_data;
  logic [FINDS-1:0]                   context_response_root;
  logic [FINDS-1:0]                   context_response_hit;
  logic [LOCAL_W-1:0]                 start_first;

  // first idle context takes the next job or vertex
  logic [FINDS-1:0] first_idle;
  logic             start_valid;

  assign first_idle = context_idle & (~context_idle + 1'b1);
  assign start_valid = compress ? walk_valid : job_head_valid;
  assign start_first = compress ? walk_vertex : job_head_u;
  assign job_take = !compress && job_head_valid && |context_idle;
  assign walk_take = compress && |context_idle;
  assign context_start = first_idle & {FINDS{start_valid}};

  for (genvar index = 0; index < FINDS; index++) begin : g_context
    ccu_find_context u_context (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .compress(compress),
      .start(context_start[index]),
      .start_first(start_first),
      .start_second(job_head_v),
      .grant(context_grant[index]),
      .response_valid(context_response[index]),
      .response_data(context_response_data[index]),
      .response_root(context_response_root[index]),
      .response_hit(context_response_hit[index]),
      .idle(context_idle[index]),
      .request_valid(context_request[index]),
      .request_op(context_op[index]),
      .request_addr(context_addr[index]),
      .request_data(context_data[index]),
      .waiting_read(context_waiting_read[index]),
      .retire(context_retire[index])
    );
  end

  // remote request queue
  logic               remote_head_valid;
  logic [1:0]         remote_head_op;
  logic [1:0]         remote_head_src;
  logic [ADDR_W-1:0]  remote_head_addr;
  logic [LOCAL_W-1:0] remote_head_data;
  logic [TAG_W-1:0]   remote_head_tag;
  logic               remote_take;

  ccu_receive_queue #(
    .WIDTH(XREQ_W),
    .DEPTH(XREQ_CREDITS)
  ) u_remote_queue (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(xreq_in_q_valid),
    .in_data(xreq_in_q),
    .pop(remote_take),
    .head_valid(remote_head_valid),
    .head_data({remote_head_op, remote_head_src, remote_head_addr, remote_head_data, remote_head_tag})
  );

  // response credits are taken when a remote request enters a bank, so its answer always
  // has a place to go. A returning credit is usable in the cycle it arrives.
  logic [RESPONSE_CREDIT_W-1:0] response_credits;
  logic                         response_credit_ready;

  assign response_credit_ready = response_credits != '0 || response_credit_return;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      response_credits <= RESPONSE_CREDIT_W'(XRSP_CREDITS);
    end else begin
      response_credits <= response_credits - RESPONSE_CREDIT_W'(remote_take)
                        + RESPONSE_CREDIT_W'(response_credit_return);
    end
  end

  // banks
  logic [FINDS-1:0] context_local;

  for (genvar index = 0; index < FINDS; index++) begin : g_local
    assign context_local[index] = context_addr[index][1:0] == lane;
  end

  logic [BANKS-1:0][REQUESTERS-1:0] bank_grant;
  logic [BANKS-1:0][ID_W-1:0]       bank_value;
  logic [BANKS-1:0]                 bank_root;
  logic [BANKS-1:0]                 bank_response;
  logic [BANKS-1:0][TAG_W-1:0]      bank_response_tag;
  logic [BANKS-1:0][LOCAL_W-1:0]    bank_response_data;
  logic [BANKS-1:0]                 bank_response_root;
  logic [BANKS-1:0]                 bank_response_hit;
  logic [BANKS-1:0]                 bank_new_root;
  logic [BANKS-1:0]                 bank_write_idle;

  logic [REQUESTERS-1:0][1:0]         request_op;
  logic [REQUESTERS-1:0][7:0]         request_row;
  logic [REQUESTERS-1:0][LOCAL_W-1:0] request_data;

  for (genvar index = 0; index < FINDS; index++) begin : g_request
    assign request_op[index] = context_op[index];
    assign request_row[index] = context_addr[index][LOCAL_W-1:4];
    assign request_data[index] = context_data[index];
  end

  assign request_op[REMOTE] = remote_head_op;
  assign request_row[REMOTE] = remote_head_addr[ADDR_W-1:2];
  assign request_data[REMOTE] = remote_head_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [REQUESTERS-1:0] bank_request;

    for (genvar index = 0; index < FINDS; index++) begin : g_request_valid
      assign bank_request[index] = context_request[index] && context_local[index]
                                && context_addr[index][3:2] == 2'(bank);
    end

    assign bank_request[REMOTE] = remote_head_valid && response_credit_ready
                               && remote_head_addr[1:0] == 2'(bank);

    ccu_bank_ctrl #(
      .REQUESTERS(REQUESTERS),
      .BANK(2'(bank))
    ) u_bank (
      .clk(clk_core),
      .rst_n(rst_n),
      .lane_id(lane),
      .base_high(base_high),
      .lookup_valid(lookup_bank[bank]),
      .lookup_row(lookup_addr[ADDR_W-1:2]),
      .init_valid(init_active),
      .init_row(init_row),
      .request_valid(bank_request),
      .request_op(request_op),
      .request_row(request_row),
      .request_data(request_data),
      .request_grant(bank_grant[bank]),
      .known_valid(known_valid),
      .known_root(known_root),
      .read_value(bank_value[bank]),
      .read_root(bank_root[bank]),
      .response_valid(bank_response[bank]),
      .response_tag(bank_response_tag[bank]),
      .response_data(bank_response_data[bank]),
      .response_root(bank_response_root[bank]),
      .response_hit(bank_response_hit[bank]),
      .response_new_root(bank_new_root[bank]),
      .write_idle(bank_write_idle[bank])
    );
  end

  logic [REQUESTERS-1:0] any_bank_grant;

  always_comb begin
    any_bank_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      any_bank_grant |= bank_grant[bank];
    end
  end

  assign remote_take = any_bank_grant[REMOTE];

  // outgoing remote requests
  logic [REQUEST_CREDIT_W-1:0] request_credits;
  logic [FINDS-1:0]            send_request;
  logic [FINDS-1:0]            send_grant;
  logic                        send;
  logic [1:0]                  send_op;
  logic [LOCAL_W-1:0]          send_addr;
  logic [LOCAL_W-1:0]          send_data;
  logic [TAG_W-1:0]            send_tag;

  assign send_request = context_request & ~context_local
                      & {FINDS{request_credits != '0 || request_credit_return}};

  ccu_rr_arbiter #(
    .WIDTH(FINDS)
  ) u_send_arbiter (
    .clk(clk_core),
    .rst_n(rst_n),
    .request(send_request),
    .grant(send_grant)
  );

  always_comb begin
    send_op = '0;
    send_addr = '0;
    send_data = '0;
    send_tag = '0;
    for (int index = 0; index < FINDS; index++) begin
      send_op |= send_grant[index] ? context_op[index] : '0;
      send_addr |= send_grant[index] ? context_addr[index] : '0;
      send_data |= send_grant[index] ? context_data[index] : '0;
      send_tag |= send_grant[index] ? TAG_W'(index) : '0;
    end
  end

  assign send = |send_grant;
  assign context_grant = any_bank_grant[FINDS-1:0] | send_grant;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_credits <= REQUEST_CREDIT_W'(XREQ_CREDITS);
    end else begin
      request_credits <= request_credits - REQUEST_CREDIT_W'(send)
                       + REQUEST_CREDIT_W'(request_credit_return);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      xreq_out_valid <= 1'b0;
      xreq_out_op <= OP_READ;
      xreq_out_dest <= '0;
      xreq_out_addr <= '0;
      xreq_out_data <= '0;
      xreq_out_tag <= '0;
    end else begin
      xreq_out_valid <= send;
      xreq_out_op <= send_op;
      xreq_out_dest <= send_addr[1:0];
      xreq_out_addr <= send_addr[LOCAL_W-1:2];
      xreq_out_data <= send_op == OP_CAS ? send_data : '0;
      xreq_out_tag <= send_tag;
    end
  end

  // remote responses and lookup responses leave from the read stage of their bank
  logic             remote_read;
  logic [1:0]       remote_read_bank;
  logic [1:0]       remote_read_src;
  logic [TAG_W-1:0] remote_read_tag;
  logic             lookup_read;
  logic [1:0]       lookup_read_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      remote_read <= 1'b0;
      remote_read_bank <= '0;
      remote_read_src <= '0;
      remote_read_tag <= '0;
      lookup_read <= 1'b0;
      lookup_read_bank <= '0;
    end else begin
      remote_read <= remote_take;
      remote_read_bank <= remote_head_addr[1:0];
      remote_read_src <= remote_head_src;
      remote_read_tag <= remote_head_tag;
      lookup_read <= |lookup_bank;
      lookup_read_bank <= lookup_addr[1:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      xrsp_out_valid <= 1'b0;
      xrsp_out_dest <= '0;
      xrsp_out_tag <= '0;
      xrsp_out_data <= '0;
      xrsp_out_ok <= 1'b0;
      lkp_rsp_valid <= 1'b0;
      lkp_rsp_data <= '0;
    end else begin
      xrsp_out_valid <= remote_read;
      xrsp_out_dest <= remote_read_src;
      xrsp_out_tag <= remote_read_tag;
      xrsp_out_data <= bank_value[remote_read_bank][LOCAL_W-1:0];
      xrsp_out_ok <= bank_root[remote_read_bank];
      lkp_rsp_valid <= lookup_read;
      lkp_rsp_data <= bank_value[lookup_read_bank];
    end
  end

  // responses to contexts
  logic remote_hit;

  ccu_root_match u_remote_hit (
    .known_valid(known_valid),
    .known_root(known_root),
    .probe(xrsp_in_q_data),
    .hit(remote_hit)
  );

  for (genvar index = 0; index < FINDS; index++) begin : g_response
    logic [BANKS-1:0] from_bank;
    logic             from_remote;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_from_bank
      assign from_bank[bank] = bank_response[bank] && bank_response_tag[bank] == TAG_W'(index);
    end

    assign from_remote = xrsp_in_q_valid && xrsp_in_q_tag == TAG_W'(index);

    always_comb begin
      context_response_data[index] = from_remote ? xrsp_in_q_data : '0;
      context_response_root[index] = from_remote && xrsp_in_q_ok;
      context_response_hit[index] = from_remote && remote_hit;
      for (int bank = 0; bank < BANKS; bank++) begin
        context_response_data[index] |= from_bank[bank] ? bank_response_data[bank] : '0;
        context_response_root[index] |= from_bank[bank] && bank_response_root[bank];
        context_response_hit[index] |= from_bank[bank] && bank_response_hit[bank];
      end
    end

    assign context_response[index] = from_remote || |from_bank;
  end

  // roots confirmed by a read, one a cycle into the cache
  logic remote_new_root;
  logic remote_was_read;

  always_comb begin
    remote_was_read = 1'b0;
    for (int index = 0; index < FINDS; index++) begin
      remote_was_read |= context_waiting_read[index] && xrsp_in_q_tag == TAG_W'(index);
    end
  end

  assign remote_new_root = xrsp_in_q_valid && xrsp_in_q_ok && remote_was_read && !remote_hit;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_root <= '0;
    end else begin
      insert_valid <= |bank_new_root || remote_new_root;
      if (bank_new_root[0]) begin
        insert_root <= bank_response_data[0];
      end else if (bank_new_root[1]) begin
        insert_root <= bank_response_data[1];
      end else if (bank_new_root[2]) begin
        insert_root <= bank_response_data[2];
      end else if (bank_new_root[3]) begin
        insert_root <= bank_response_data[3];
      end else begin
        insert_root <= xrsp_in_q_data;
      end
    end
  end

  // credit returns
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      job_credit <= 1'b0;
      xreq_in_credit <= 1'b0;
      xrsp_in_credit <= 1'b0;
    end else begin
      job_credit <= job_take;
      xreq_in_credit <= remote_take;
      xrsp_in_credit <= xrsp_in_q_valid;
    end
  end

  // retired links and phase echo
  localparam int RETIRE_W = $clog2(FINDS + 1);

  logic [FINDS-1:0]    retire_seen;
  logic [RETIRE_W-1:0] retire_count;
  logic                echo_pending;
  logic                walk_done;

  always_comb begin
    retire_count = '0;
    for (int index = 0; index < FINDS; index++) begin
      retire_count += RETIRE_W'(retire_seen[index]);
    end
  end

  assign walk_done = !walk_active && &context_idle && &bank_write_idle;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retire_seen <= '0;
      ctl_retired <= '0;
      echo_pending <= 1'b0;
      ctl_echo_phase <= PH_IDLE;
    end else begin
      retire_seen <= context_retire;
      if (command_valid) begin
        ctl_retired <= '0;
      end else begin
        ctl_retired <= ctl_retired + 16'(retire_count);
      end
      if (command_valid) begin
        echo_pending <= command_phase == PH_COMPRESS || command_phase == PH_FINAL;
      end else if (echo_pending && walk_done) begin
        echo_pending <= 1'b0;
      end
      if (command_valid && (command_phase == PH_SAMPLE || command_phase == PH_FILTER)) begin
        ctl_echo_phase <= command_phase;
      end else if (init_active && init_row == 8'hFF) begin
        ctl_echo_phase <= PH_INIT;
      end else if (echo_pending && walk_done) begin
        ctl_echo_phase <= phase;
      end
    end
  end

  // checks
  request_credits_in_range: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    request_credits <= REQUEST_CREDIT_W'(XREQ_CREDITS));

  response_credits_in_range: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    response_credits <= RESPONSE_CREDIT_W'(XRSP_CREDITS));

  no_request_credit_underflow: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    send |-> request_credits != '0 || request_credit_return);

  no_lookup_during_init: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    !(init_active && |lookup_bank));

  remote_response_has_context: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1)
    xrsp_in_q_valid |-> xrsp_in_q_tag < TAG_W'(FINDS));

endmodule
