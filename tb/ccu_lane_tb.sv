module ccu_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real DRIVE_DELAY = 0.1;
  localparam int unsigned RESET_CYCLES = 16;
  localparam bit [1:0] LANE = 2'd3;
  localparam bit [31:0] BASE = 32'h0035_7000;
  localparam int unsigned CREDITS = 8;
  localparam int unsigned CONTEXTS = 12;
  localparam int unsigned LOOKUP_LATENCY = 3;
  localparam int unsigned REMOTE_DELAY = 6;
  localparam longint unsigned REMOTE_HOP_CYCLES = 12;
  localparam longint unsigned PHASE_CYCLES_MAX = 20000;
  localparam longint unsigned RUN_CYCLES_MAX = 200000;

  localparam bit [2:0] PH_INIT = 3'd1;
  localparam bit [2:0] PH_SAMPLE = 3'd2;
  localparam bit [2:0] PH_COMPRESS = 3'd3;

  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_CAS = 2'd1;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] lane_id = LANE;
  logic job_valid = 1'b0;
  logic [11:0] job_u = '0;
  logic [11:0] job_v = '0;
  logic job_credit;
  logic xreq_out_valid;
  logic [1:0] xreq_out_op;
  logic [1:0] xreq_out_dest;
  logic [9:0] xreq_out_addr;
  logic [11:0] xreq_out_data;
  logic [3:0] xreq_out_tag;
  logic xreq_out_credit = 1'b0;
  logic xreq_in_valid = 1'b0;
  logic [1:0] xreq_in_op = '0;
  logic [1:0] xreq_in_src = '0;
  logic [9:0] xreq_in_addr = '0;
  logic [11:0] xreq_in_data = '0;
  logic [3:0] xreq_in_tag = '0;
  logic xreq_in_credit;
  logic xrsp_out_valid;
  logic [1:0] xrsp_out_dest;
  logic [3:0] xrsp_out_tag;
  logic [11:0] xrsp_out_data;
  logic xrsp_out_ok;
  logic xrsp_out_credit = 1'b0;
  logic xrsp_in_valid = 1'b0;
  logic [3:0] xrsp_in_tag = '0;
  logic [11:0] xrsp_in_data = '0;
  logic xrsp_in_ok = 1'b0;
  logic xrsp_in_credit;
  logic lkp_req_valid = 1'b0;
  logic [9:0] lkp_req_addr = '0;
  logic lkp_rsp_valid;
  logic [31:0] lkp_rsp_data;
  logic ctl_cmd_valid = 1'b0;
  logic [2:0] ctl_cmd_phase = '0;
  logic [31:0] ctl_base = BASE;
  logic [12:0] ctl_count = 13'd4096;
  logic [11:0] ctl_dominant = '0;
  logic [2:0] ctl_echo_phase;
  logic [15:0] ctl_retired;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ccu_lane dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .lane_id         (lane_id),
    .job_valid       (job_valid),
    .job_u           (job_u),
    .job_v           (job_v),
    .job_credit      (job_credit),
    .xreq_out_valid  (xreq_out_valid),
    .xreq_out_op     (xreq_out_op),
    .xreq_out_dest   (xreq_out_dest),
    .xreq_out_addr   (xreq_out_addr),
    .xreq_out_data   (xreq_out_data),
    .xreq_out_tag    (xreq_out_tag),
    .xreq_out_credit (xreq_out_credit),
    .xreq_in_valid   (xreq_in_valid),
    .xreq_in_op      (xreq_in_op),
    .xreq_in_src     (xreq_in_src),
    .xreq_in_addr    (xreq_in_addr),
    .xreq_in_data    (xreq_in_data),
    .xreq_in_tag     (xreq_in_tag),
    .xreq_in_credit  (xreq_in_credit),
    .xrsp_out_valid  (xrsp_out_valid),
    .xrsp_out_dest   (xrsp_out_dest),
    .xrsp_out_tag    (xrsp_out_tag),
    .xrsp_out_data   (xrsp_out_data),
    .xrsp_out_ok     (xrsp_out_ok),
    .xrsp_out_credit (xrsp_out_credit),
    .xrsp_in_valid   (xrsp_in_valid),
    .xrsp_in_tag     (xrsp_in_tag),
    .xrsp_in_data    (xrsp_in_data),
    .xrsp_in_ok      (xrsp_in_ok),
    .xrsp_in_credit  (xrsp_in_credit),
    .lkp_req_valid   (lkp_req_valid),
    .lkp_req_addr    (lkp_req_addr),
    .lkp_rsp_valid   (lkp_rsp_valid),
    .lkp_rsp_data    (lkp_rsp_data),
    .ctl_cmd_valid   (ctl_cmd_valid),
    .ctl_cmd_phase   (ctl_cmd_phase),
    .ctl_base        (ctl_base),
    .ctl_count       (ctl_count),
    .ctl_dominant    (ctl_dominant),
    .ctl_echo_phase  (ctl_echo_phase),
    .ctl_retired     (ctl_retired),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test_name = "";
  int unsigned run_seed = 1;
  real core_period = 1.25;
  longint unsigned core_cycle = 0;
  bit checks_on = 1'b0;

  // own generator, so that runs repeat in every simulator
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return limit == 0 ? 0 : random_word() % limit;
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s seed %0d, cycle %0d)", reason, test_name, run_seed, core_cycle);
    $fatal(1, "%s", reason);
  endfunction

  // parents as the bench expects them, for this lane's vertices and for the other lanes'
  bit [11:0] parent[4096];

  function automatic void init_parents();
    foreach (parent[v]) parent[v] = 12'(v);
  endfunction

  function automatic bit [11:0] own_vertex(int unsigned bank, int unsigned row);
    return {8'(row), 2'(bank), LANE};
  endfunction

  // clock and watchdog

  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_cycle++;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic watchdog();
    forever begin
      @(posedge clk_core);
      if (core_cycle > RUN_CYCLES_MAX) fail($sformatf("watchdog: run passed %0d cycles", RUN_CYCLES_MAX));
    end
  endtask

  task automatic wait_core(int unsigned cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // outputs known once reset has acted
  always @(posedge clk_core) begin
    if (checks_on) begin
      if ($isunknown({job_credit, xreq_out_valid, xreq_in_credit, xrsp_out_valid, xrsp_in_credit,
                      lkp_rsp_valid, ctl_echo_phase, ctl_retired}))
        fail("a valid, credit or control output is unknown");
      if (xreq_out_valid && $isunknown({xreq_out_op, xreq_out_dest, xreq_out_addr, xreq_out_data, xreq_out_tag}))
        fail("xreq_out fields unknown while valid");
      if (xrsp_out_valid && $isunknown({xrsp_out_dest, xrsp_out_tag, xrsp_out_data, xrsp_out_ok}))
        fail("xrsp_out fields unknown while valid");
      if (lkp_rsp_valid && $isunknown(lkp_rsp_data)) fail("lkp_rsp_data unknown while valid");
    end
  end

  // phase commands

  task automatic command(bit [2:0] phase);
    @(posedge clk_core);
    #(DRIVE_DELAY);
    ctl_cmd_valid = 1'b1;
    ctl_cmd_phase = phase;
    @(posedge clk_core);
    #(DRIVE_DELAY);
    ctl_cmd_valid = 1'b0;
  endtask

  task automatic wait_echo(bit [2:0] phase);
    longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;
    while (ctl_echo_phase !== phase) begin
      @(posedge clk_core);
      if (core_cycle > limit) fail($sformatf("no echo of phase %0d", phase));
    end
  endtask

  task automatic wait_retired(int unsigned count);
    longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;
    while (ctl_retired !== 16'(count)) begin
      @(posedge clk_core);
      if (ctl_retired > 16'(count)) fail($sformatf("%0d links retired, only %0d sent", ctl_retired, count));
      if (core_cycle > limit) fail($sformatf("%0d of %0d links retired", ctl_retired, count));
    end
  endtask

  // link jobs, with the lane's 8 credits

  bit [23:0] job_queue[$];
  int unsigned job_credits = CREDITS;

  function automatic void push_job(bit [11:0] u, bit [11:0] v);
    job_queue.push_back({u, v});
  endfunction

  task automatic job_driver();
    forever begin
      @(posedge clk_core);
      if (job_credit === 1'b1) job_credits++;
      if (job_credits > CREDITS) fail("job_credit returned more credits than were used");
      #(DRIVE_DELAY);
      if (job_queue.size() != 0 && job_credits != 0) begin
        {job_u, job_v} = job_queue.pop_front();
        job_valid = 1'b1;
        job_credits--;
      end else begin
        job_valid = 1'b0;
      end
    end
  endtask

  // the other three lanes: their banks answer this lane's requests after a fixed delay

  typedef struct {
    longint unsigned due;
    bit [3:0] tag;
    bit [11:0] data;
    bit ok;
    bit [11:0] vertex;
    bit root_read;
  } response_t;

  response_t response_queue[$];
  int unsigned response_credits = CREDITS;
  int unsigned request_credit_returns = 0;
  int unsigned remote_reads = 0;

  // root cache rules, checked in Compress
  bit cache_check = 1'b0;
  longint unsigned root_confirmed_cycle[bit [11:0]];
  bit root_confirmed_by[bit [15:0]];

  function automatic void clear_confirmations();
    root_confirmed_cycle.delete();
    root_confirmed_by.delete();
  endfunction

  function automatic void check_remote_read(bit [3:0] tag, bit [11:0] vertex);
    if (!cache_check || !root_confirmed_cycle.exists(vertex)) return;
    if (root_confirmed_by.exists({tag, vertex}))
      fail($sformatf("context %0d read root %03h again after its own read had confirmed it", tag, vertex));
    if (core_cycle > root_confirmed_cycle[vertex] + REMOTE_HOP_CYCLES)
      fail($sformatf("context %0d read root %03h %0d cycles after it was confirmed, with no more than 8 roots in the phase",
                     tag, vertex, core_cycle - root_confirmed_cycle[vertex]));
  endfunction

  task automatic remote_banks();
    response_t response;
    bit [11:0] vertex;
    forever begin
      @(posedge clk_core);
      if (xrsp_in_credit === 1'b1) response_credits++;
      if (response_credits > CREDITS) fail("xrsp_in_credit returned more credits than were used");

      if (xreq_out_valid === 1'b1) begin
        vertex = {xreq_out_addr, xreq_out_dest};
        if (xreq_out_dest == LANE) fail($sformatf("request for own vertex %03h sent to the crossbar", vertex));
        if (xreq_out_tag >= CONTEXTS) fail($sformatf("request tag %0d names no context", xreq_out_tag));
        response.due = core_cycle + REMOTE_DELAY;
        response.tag = xreq_out_tag;
        response.vertex = vertex;
        response.root_read = 1'b0;
        case (xreq_out_op)
          OP_READ: begin
            if (xreq_out_data != 0) fail("read request with nonzero data");
            remote_reads++;
            check_remote_read(xreq_out_tag, vertex);
            response.data = parent[vertex];
            response.ok = parent[vertex] == vertex;
            response.root_read = response.ok;
          end
          OP_CAS: begin
            if (xreq_out_data >= vertex) fail($sformatf("hook of %03h under %03h, not a smaller ID", vertex, xreq_out_data));
            response.ok = parent[vertex] == vertex;
            response.data = parent[vertex];
            if (response.ok) parent[vertex] = xreq_out_data;
          end
          default: fail($sformatf("request op %0d on the crossbar", xreq_out_op));
        endcase
        response_queue.push_back(response);
        request_credit_returns++;
      end

      #(DRIVE_DELAY);
      xreq_out_credit = request_credit_returns != 0;
      if (request_credit_returns != 0) request_credit_returns--;
      if (response_queue.size() != 0 && response_queue[0].due <= core_cycle && response_credits != 0) begin
        response = response_queue.pop_front();
        xrsp_in_valid = 1'b1;
        xrsp_in_tag = response.tag;
        xrsp_in_data = response.data;
        xrsp_in_ok = response.ok;
        response_credits--;
        if (response.root_read) begin
          if (!root_confirmed_cycle.exists(response.vertex)) root_confirmed_cycle[response.vertex] = core_cycle;
          root_confirmed_by[{response.tag, response.vertex}] = 1'b1;
        end
      end else begin
        xrsp_in_valid = 1'b0;
        xrsp_in_data = 12'(random_word());
      end
    end
  endtask

  // requests from the other lanes into this lane's banks

  typedef struct {
    bit [1:0] source;
    bit [3:0] tag;
    bit [11:0] vertex;
  } remote_request_t;

  remote_request_t sent_requests[$];
  bit flood_on = 1'b0;
  int unsigned flood_bank = 0;
  int unsigned flood_credits = CREDITS;
  int unsigned response_credit_returns = 0;
  longint unsigned remote_responses = 0;

  task automatic remote_requesters();
    remote_request_t request;
    forever begin
      @(posedge clk_core);
      if (xreq_in_credit === 1'b1) flood_credits++;
      if (flood_credits > CREDITS) fail("xreq_in_credit returned more credits than were used");

      if (xrsp_out_valid === 1'b1) begin
        if (sent_requests.size() == 0) fail("xrsp_out response with no request outstanding");
        request = sent_requests.pop_front();
        if (xrsp_out_dest != request.source || xrsp_out_tag != request.tag)
          fail($sformatf("response to lane %0d tag %0d, expected lane %0d tag %0d",
                         xrsp_out_dest, xrsp_out_tag, request.source, request.tag));
        if (xrsp_out_data != parent[request.vertex] || xrsp_out_ok != (parent[request.vertex] == request.vertex))
          fail($sformatf("read of %03h returned %03h ok %0d, expected %03h", request.vertex, xrsp_out_data,
                         xrsp_out_ok, parent[request.vertex]));
        remote_responses++;
        response_credit_returns++;
      end

      #(DRIVE_DELAY);
      xrsp_out_credit = response_credit_returns != 0;
      if (response_credit_returns != 0) response_credit_returns--;
      if (flood_on && flood_credits != 0) begin
        request.source = 2'(random_below(3));
        request.tag = 4'(random_below(CONTEXTS));
        request.vertex = own_vertex(flood_bank, random_below(256));
        sent_requests.push_back(request);
        xreq_in_valid = 1'b1;
        xreq_in_op = OP_READ;
        xreq_in_src = request.source;
        xreq_in_addr = request.vertex[11:2];
        xreq_in_data = '0;
        xreq_in_tag = request.tag;
        flood_credits--;
      end else begin
        xreq_in_valid = 1'b0;
        xreq_in_addr = 10'(random_word());
      end
    end
  endtask

  // lookups, answered exactly 3 cycles after the request

  typedef struct {
    longint unsigned due;
    bit [11:0] vertex;
  } lookup_t;

  lookup_t lookups_due[$];

  task automatic lookup_monitor();
    forever begin
      @(posedge clk_core);
      if (lookups_due.size() != 0 && lookups_due[0].due == core_cycle) begin
        lookup_t lookup = lookups_due.pop_front();
        bit [31:0] expect_data = {BASE[31:12], parent[lookup.vertex]};
        if (lkp_rsp_valid !== 1'b1) fail($sformatf("no lookup response %0d cycles after the request", LOOKUP_LATENCY));
        if (lkp_rsp_data !== expect_data)
          fail($sformatf("lookup of %03h returned %08h, expected %08h", lookup.vertex, lkp_rsp_data, expect_data));
      end else if (checks_on && lkp_rsp_valid !== 1'b0) begin
        fail("lookup response with no lookup due");
      end
    end
  endtask

  task automatic check_parents(bit [11:0] vertices[$]);
    foreach (vertices[i]) begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      lkp_req_valid = 1'b1;
      lkp_req_addr = vertices[i][11:2];
      lookups_due.push_back('{core_cycle + LOOKUP_LATENCY + 1, vertices[i]});
    end
    @(posedge clk_core);
    #(DRIVE_DELAY);
    lkp_req_valid = 1'b0;
    wait_core(LOOKUP_LATENCY + 2);
    if (lookups_due.size() != 0) fail("lookups left unanswered");
  endtask

  task automatic start_tile(int unsigned count);
    ctl_count = 13'(count);
    init_parents();
    command(PH_INIT);
    wait_echo(PH_INIT);
  endtask

  // every vertex of this lane hangs under one of eight roots in other lanes. In Compress each walk
  // reads its vertex and, unless the root is cached, the root's entry. The first twelve walks
  // start at once, one in each context, and seven of them each confirm a root of their own
  // (contexts 0 to 6, or 5 to 11 in the second round) while the rest share root 0. The walks up
  // to 128 use root 0 alone, and from then on every root comes back, long after it was confirmed.
  task automatic run_root_cache(int unsigned round);
    bit [11:0] own_roots[7] = '{12'h001, 12'h002, 12'h004, 12'h005, 12'h006, 12'h008, 12'h009};
    int unsigned first_own = round == 0 ? 0 : 5;
    bit [11:0] vertices[$];
    bit [11:0] vertex_roots[$];
    int unsigned reads_before;

    start_tile(1024);
    command(PH_SAMPLE);
    wait_echo(PH_SAMPLE);
    for (int unsigned walk = 0; walk < 256; walk++) begin
      bit [11:0] vertex = {walk[9:0], LANE};
      bit [11:0] root = '0;
      if (walk >= first_own && walk < first_own + 7) root = own_roots[walk - first_own];
      else if (walk >= 128 && random_below(8) != 0) root = own_roots[random_below(7)];
      vertices.push_back(vertex);
      vertex_roots.push_back(root);
      push_job(vertex, root);
    end
    wait_retired(vertices.size());
    foreach (vertices[i]) parent[vertices[i]] = vertex_roots[i];
    check_parents(vertices);

    clear_confirmations();
    reads_before = remote_reads;
    cache_check = 1'b1;
    command(PH_COMPRESS);
    wait_echo(PH_COMPRESS);
    cache_check = 1'b0;
    $display("root cache, round %0d: %0d remote reads in Compress for %0d walks", round,
             remote_reads - reads_before, vertices.size());
    check_parents(vertices);
  endtask

  // a chain in each bank, then for each bank in turn a flood of remote reads into it while local
  // links walk its chain. The bank alternates between the two, so neither waits for long.
  localparam int unsigned CHAIN = 12;
  localparam int unsigned FLOOD_LINKS = 24;

  function automatic bit [11:0] chain_vertex(int unsigned bank, int unsigned depth);
    return own_vertex(bank, 3 * depth + bank);
  endfunction

  task automatic run_fairness();
    bit [11:0] vertices[$];
    int unsigned retired = 0;

    start_tile(4096);
    command(PH_SAMPLE);
    wait_echo(PH_SAMPLE);
    for (int unsigned depth = CHAIN; depth > 0; depth--) begin
      for (int unsigned bank = 0; bank < 4; bank++) begin
        bit [11:0] child = chain_vertex(bank, depth);
        bit [11:0] above = chain_vertex(bank, depth - 1);
        push_job(child, above);
        parent[child] = above;
        vertices.push_back(child);
      end
      retired += 4;
      wait_retired(retired);
    end
    check_parents(vertices);

    // a new command clears the root cache, which still holds roots hooked while the chains grew
    command(PH_SAMPLE);
    wait_echo(PH_SAMPLE);
    retired = 0;
    for (int unsigned bank = 0; bank < 4; bank++) begin
      longint unsigned start;
      longint unsigned responses_before;
      longint unsigned window;
      longint unsigned limit;
      // half the bank's accesses at least go to the links, and the bound allows twice that
      longint unsigned local_cycles_max = 4 * FLOOD_LINKS * 2 * CHAIN + 4 * REMOTE_HOP_CYCLES;

      flood_bank = bank;
      flood_on = 1'b1;
      wait_core(4 * REMOTE_HOP_CYCLES);
      start = core_cycle;
      responses_before = remote_responses;
      for (int unsigned link = 0; link < FLOOD_LINKS; link++)
        push_job(chain_vertex(bank, CHAIN), chain_vertex(bank, CHAIN));
      retired += FLOOD_LINKS;
      limit = start + local_cycles_max;
      while (ctl_retired !== 16'(retired)) begin
        @(posedge clk_core);
        if (core_cycle > limit)
          fail($sformatf("bank %0d: %0d of %0d links walking its chain retired in %0d cycles of remote reads",
                         bank, ctl_retired - (retired - FLOOD_LINKS), FLOOD_LINKS, local_cycles_max));
      end
      window = core_cycle - start;
      flood_on = 1'b0;
      $display("bank %0d: %0d links in %0d cycles beside %0d remote reads", bank, FLOOD_LINKS, window,
               remote_responses - responses_before);
      if (4 * (remote_responses - responses_before) < window)
        fail($sformatf("bank %0d: %0d remote reads answered in %0d cycles of local links, fewer than one in four",
                       bank, remote_responses - responses_before, window));
      limit = core_cycle + PHASE_CYCLES_MAX;
      while (sent_requests.size() != 0) begin
        @(posedge clk_core);
        if (core_cycle > limit) fail($sformatf("%0d remote reads never answered", sent_requests.size()));
      end
    end
  endtask

  // test sequence

  initial begin
    string period_text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lane";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if ($value$plusargs("period_ns=%s", period_text)) core_period = period_text.atoreal();
    if (core_period <= 0.0) fail("bad +period_ns");
    random_state = run_seed * 32'h0101_0101 + 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
    $display("test %s seed %0d: clk_core %0.3f ns", test_name, run_seed, core_period);

    fork
      core_clock();
      watchdog();
      job_driver();
      remote_banks();
      remote_requesters();
      lookup_monitor();
    join_none

    wait_core(RESET_CYCLES);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    wait_core(2);
    checks_on = 1'b1;

    case (test_name)
      "lane": begin
        run_root_cache(0);
        run_root_cache(1);
        run_fairness();
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_core(20);
    $display("%s: %0d clk_core cycles", test_name, core_cycle);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
