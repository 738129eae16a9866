module ccu_lane_tb;
  import ccu_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned RESET_CYCLES = 16;
  localparam int unsigned CREDITS = 8;
  localparam int unsigned CONTEXTS = 12;
  localparam int unsigned LOOKUP_LATENCY = 3;
  localparam int unsigned REMOTE_DELAY = 6;
  localparam int unsigned ECHO_LATENCY = 2;
  localparam longint unsigned REMOTE_HOP_CYCLES = 12;
  localparam longint unsigned PHASE_CYCLES_MAX = 60000;
  localparam longint unsigned RUN_CYCLES_MAX = 600000;

  localparam bit [2:0] PH_IDLE = 3'd0;
  localparam bit [2:0] PH_INIT = 3'd1;
  localparam bit [2:0] PH_SAMPLE = 3'd2;
  localparam bit [2:0] PH_COMPRESS = 3'd3;
  localparam bit [2:0] PH_FILTER = 3'd5;
  localparam bit [2:0] PH_FINAL = 3'd6;

  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_CAS = 2'd1;

  // sections that the checks cite
  localparam string FUNCTION = "specification, Function";
  localparam string ARCHITECTURE = "specification, Architecture";
  localparam string BANK_PIPELINE = "specification, Bank pipeline";
  localparam string COMPLETION = "specification, Phase completion";
  localparam string LATENCIES = "specification, Latencies and buffers";
  localparam string RESETS = "specification, Resets";
  localparam string PORTS = "interface, Partition ports";

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] lane_id = 2'd0;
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
  logic [31:0] ctl_base = '0;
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
  event sampled;

  bit [1:0] lane = 2'd0;
  bit [31:0] base = 32'h0035_7000;
  int unsigned count = 4096;

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s seed %0d, cycle %0d)", reason, test_name, run_seed, core_cycle);
    $fatal(1, "%s", reason);
  endfunction

  function automatic bit owned(bit [11:0] vertex);
    return vertex[1:0] == lane;
  endfunction

  function automatic bit [11:0] own_vertex(int unsigned bank, int unsigned row);
    return {8'(row), 2'(bank), lane};
  endfunction

  // traffic settings, changed by the tests
  int unsigned job_gap_percent = 0;
  int unsigned lookup_gap_percent = 0;
  int unsigned response_delay_min = REMOTE_DELAY;
  int unsigned response_delay_spread = 0;
  int unsigned credit_delay_spread = 0;
  int unsigned credit_delay_min = 1;
  int unsigned background_lookup_percent = 0;
  bit background_held = 1'b0;
  int lookup_bank = -1;
  int unsigned lookup_period = 0;
  bit foreign_on = 1'b1;

  // parents of the other lanes' vertices, as their banks hold them
  bit [11:0] parent[4096];

  // what is known of this lane's parents: the value last seen, the one before it and when it changed
  bit [11:0] known[4096];
  bit [11:0] previous[4096];
  longint unsigned changed_cycle[4096];

  // components of the links dispatched so far, each named by its smallest vertex
  int unsigned component[4096];

  function automatic int unsigned component_of(int unsigned vertex);
    while (component[vertex] != vertex) begin
      component[vertex] = component[component[vertex]];
      vertex = component[vertex];
    end
    return vertex;
  endfunction

  function automatic void unite(bit [11:0] first, bit [11:0] second);
    int unsigned a = component_of(first);
    int unsigned b = component_of(second);
    if (a < b) component[b] = a;
    else if (b < a) component[a] = b;
  endfunction

  // phase state
  bit [2:0] phase_command = PH_IDLE;
  longint unsigned command_cycle = 0;
  bit compress_phase = 1'b0;
  int unsigned jobs_sent = 0;
  bit [2:0] echo_before = PH_IDLE;
  bit echo_seen = 1'b1;
  bit [15:0] retired_seen = '0;

  function automatic void reset_model();
    foreach (parent[v]) begin
      parent[v] = 12'(v);
      known[v] = 12'(v);
      previous[v] = 12'(v);
      changed_cycle[v] = 0;
      component[v] = v;
    end
  endfunction

  // a parent of this lane seen at a port, for a request that entered at cycle issued
  function automatic void observe(bit [11:0] vertex, bit [11:0] value, longint unsigned issued, string where);
    int unsigned root = component_of(vertex);
    if (value == known[vertex]) return;
    if (value == previous[vertex] && issued <= changed_cycle[vertex]) return;
    if (compress_phase) begin
      if (value != 12'(root) || value > known[vertex])
        fail($sformatf("%s: parent of %03h is %03h, expected %03h or its root %03h (%s)", where, vertex, value,
                       known[vertex], root, FUNCTION));
    end else begin
      if (known[vertex] != vertex)
        fail($sformatf("%s: parent of %03h is %03h, expected %03h, since only a hook on a root changes a parent in a link phase (%s)",
                       where, vertex, value, known[vertex], FUNCTION));
      if (value > vertex || component_of(value) != root)
        fail($sformatf("%s: root %03h hooked under %03h, not a smaller vertex of its component (%s)", where, vertex,
                       value, FUNCTION));
    end
    previous[vertex] = known[vertex];
    known[vertex] = value;
    changed_cycle[vertex] = core_cycle;
  endfunction

  // lookups, one a cycle, each answered exactly 3 cycles after the request

  typedef struct {
    bit [11:0] vertex;
    int id;
  } lookup_request_t;

  typedef struct {
    longint unsigned due;
    longint unsigned issued;
    bit [11:0] vertex;
    int id;
  } lookup_t;

  lookup_request_t lookup_queue[$];
  lookup_t lookups_due[$];
  bit [11:0] lookup_value[int];
  int lookup_next = 0;

  function automatic int request_lookup(bit [11:0] vertex);
    lookup_queue.push_back('{vertex, lookup_next});
    return lookup_next++;
  endfunction

  task automatic wait_lookup(int id, output bit [11:0] value);
    longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;
    while (!lookup_value.exists(id)) begin
      @(sampled);
      if (core_cycle > limit) fail($sformatf("lookup never answered (%s)", PORTS));
    end
    value = lookup_value[id];
    lookup_value.delete(id);
  endtask

  // link jobs from the top, with the lane's 8 credits
  bit [23:0] job_queue[$];
  int unsigned job_credits = CREDITS;

  // requests of this lane into the other lanes' banks, and their responses

  typedef struct {
    longint unsigned due;
    bit [3:0] tag;
    bit [11:0] data;
    bit ok;
    bit [11:0] vertex;
    bit root_read;
  } response_t;

  response_t responses[$];
  int unsigned response_credits = CREDITS;
  int unsigned lane_request_credits = CREDITS;
  longint unsigned request_credit_due[$];
  int unsigned remote_reads = 0;

  // root cache rules, checked where the remote side answers after a fixed delay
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
      fail($sformatf("context %0d read root %03h again after its own read had confirmed it (%s)", tag, vertex,
                     FUNCTION));
    if (core_cycle > root_confirmed_cycle[vertex] + REMOTE_HOP_CYCLES)
      fail($sformatf("context %0d read root %03h %0d cycles after it was confirmed, with no more than 8 roots in the phase (%s)",
                     tag, vertex, core_cycle - root_confirmed_cycle[vertex], FUNCTION));
  endfunction

  function automatic longint unsigned later(int unsigned least, int unsigned spread);
    return core_cycle + least + (spread == 0 ? 0 : random_below(spread + 1));
  endfunction

  function automatic void take_lane_request();
    response_t response;
    bit [11:0] vertex = {xreq_out_addr, xreq_out_dest};
    if (lane_request_credits == 0)
      fail($sformatf("xreq_out request sent with no credit left (%s)", ARCHITECTURE));
    lane_request_credits--;
    if (xreq_out_dest == lane) fail($sformatf("request for own vertex %03h sent to the crossbar (%s)", vertex, PORTS));
    if (xreq_out_tag >= CONTEXTS) fail($sformatf("request tag %0d names no context (%s)", xreq_out_tag, PORTS));
    response.due = later(response_delay_min, response_delay_spread);
    response.tag = xreq_out_tag;
    response.vertex = vertex;
    response.root_read = 1'b0;
    case (xreq_out_op)
      OP_READ: begin
        if (xreq_out_data != 0) fail($sformatf("read request with nonzero data (%s)", PORTS));
        remote_reads++;
        check_remote_read(xreq_out_tag, vertex);
        response.data = parent[vertex];
        response.ok = parent[vertex] == vertex;
        response.root_read = response.ok;
      end
      OP_CAS: begin
        if (xreq_out_data >= vertex || component_of(xreq_out_data) != component_of(vertex))
          fail($sformatf("hook of %03h under %03h, not a smaller vertex of its component (%s)", vertex, xreq_out_data,
                         FUNCTION));
        response.ok = parent[vertex] == vertex;
        response.data = parent[vertex];
        if (response.ok) parent[vertex] = xreq_out_data;
      end
      default: fail($sformatf("request op %0d on the crossbar (%s)", xreq_out_op, PORTS));
    endcase
    responses.push_back(response);
    request_credit_due.push_back(later(credit_delay_min, credit_delay_spread));
  endfunction

  // the other three lanes: their find contexts, each with one request into this lane at a time

  typedef enum int {F_IDLE, F_FIND, F_WAIT_READ, F_WAIT_CAS} foreign_state_t;

  typedef struct {
    foreign_state_t state;
    bit walk;
    bit second;
    int side;
    bit [11:0] u;
    bit [11:0] v;
    bit [11:0] current;
    bit [11:0] roots[2];
  } foreign_context_t;

  typedef struct {
    bit [1:0] op;
    bit [1:0] source;
    bit [3:0] tag;
    bit [11:0] vertex;
    bit [11:0] data;
    longint unsigned issued;
  } foreign_request_t;

  foreign_context_t contexts[64];
  bit [23:0] foreign_jobs[4][$];
  bit [11:0] foreign_walks[4][$];
  int unsigned foreign_busy = 0;
  foreign_request_t request_queue[$];
  foreign_request_t outstanding[int];
  int unsigned request_credits = CREDITS;
  int unsigned lane_response_credits = CREDITS;
  longint unsigned response_credit_due[$];
  longint unsigned remote_responses = 0;

  // a flood of reads into one bank, from no context in particular
  bit flood_on = 1'b0;
  int unsigned flood_bank = 0;

  function automatic void send_request(bit [1:0] op, int unsigned index, bit [11:0] vertex, bit [11:0] data);
    request_queue.push_back('{op, 2'(index / 16), 4'(index % 16), vertex, data, 0});
  endfunction

  function automatic void foreign_root(int unsigned index, bit [11:0] root);
    bit [11:0] high;
    bit [11:0] low;
    if (contexts[index].walk) begin
      if (root < parent[contexts[index].u]) parent[contexts[index].u] = root;
      contexts[index].state = F_IDLE;
      foreign_busy--;
      return;
    end
    contexts[index].roots[contexts[index].side] = root;
    if (!contexts[index].second) begin
      contexts[index].second = 1'b1;
      contexts[index].side = 1;
      contexts[index].current = contexts[index].v;
      contexts[index].state = F_FIND;
      return;
    end
    if (contexts[index].roots[0] == contexts[index].roots[1]) begin
      contexts[index].state = F_IDLE;
      foreign_busy--;
      return;
    end
    high = contexts[index].roots[0] > contexts[index].roots[1] ? contexts[index].roots[0] : contexts[index].roots[1];
    low = contexts[index].roots[0] > contexts[index].roots[1] ? contexts[index].roots[1] : contexts[index].roots[0];
    contexts[index].side = contexts[index].roots[0] == high ? 0 : 1;
    if (owned(high)) begin
      send_request(OP_CAS, index, high, low);
      contexts[index].state = F_WAIT_CAS;
    end else if (parent[high] == high) begin
      parent[high] = low;
      contexts[index].state = F_IDLE;
      foreign_busy--;
    end else begin
      contexts[index].current = parent[high];
      contexts[index].state = F_FIND;
    end
  endfunction

  function automatic void foreign_step();
    for (int unsigned source = 0; source < 4; source++) begin
      if (source == lane) continue;
      for (int unsigned tag = 0; tag < CONTEXTS; tag++) begin
        int unsigned index = 16 * source + tag;
        case (contexts[index].state)
          F_IDLE: begin
            if (foreign_jobs[source].size() != 0) begin
              bit [23:0] job = foreign_jobs[source].pop_front();
              contexts[index] = '{F_FIND, 1'b0, 1'b0, 0, job[23:12], job[11:0], job[23:12], '{12'h0, 12'h0}};
              foreign_busy++;
            end else if (foreign_walks[source].size() != 0) begin
              bit [11:0] vertex = foreign_walks[source].pop_front();
              contexts[index] = '{F_FIND, 1'b1, 1'b0, 0, vertex, vertex, vertex, '{12'h0, 12'h0}};
              foreign_busy++;
            end
          end
          F_FIND: begin
            bit [11:0] vertex = contexts[index].current;
            if (owned(vertex)) begin
              send_request(OP_READ, index, vertex, 12'h0);
              contexts[index].state = F_WAIT_READ;
            end else if (parent[vertex] == vertex) begin
              foreign_root(index, vertex);
            end else begin
              contexts[index].current = parent[vertex];
            end
          end
          default: ;
        endcase
      end
    end
  endfunction

  function automatic void take_lane_response();
    int key = 16 * xrsp_out_dest + xrsp_out_tag;
    foreign_request_t request;
    if (lane_response_credits == 0)
      fail($sformatf("xrsp_out response sent with no credit left (%s)", ARCHITECTURE));
    lane_response_credits--;
    response_credit_due.push_back(later(credit_delay_min, credit_delay_spread));
    if (!outstanding.exists(key))
      fail($sformatf("response to lane %0d tag %0d, which has no request outstanding (%s)", xrsp_out_dest,
                     xrsp_out_tag, PORTS));
    request = outstanding[key];
    outstanding.delete(key);
    remote_responses++;
    if (request.op == OP_READ) begin
      observe(request.vertex, xrsp_out_data, request.issued, $sformatf("read from lane %0d", request.source));
      if (xrsp_out_ok != (xrsp_out_data == request.vertex))
        fail($sformatf("read of %03h returned %03h with ok %0d (%s)", request.vertex, xrsp_out_data, xrsp_out_ok, PORTS));
    end else if (xrsp_out_ok) begin
      if (xrsp_out_data != request.vertex)
        fail($sformatf("hook of %03h succeeded but returned parent %03h, not the root it found (%s)", request.vertex,
                       xrsp_out_data, PORTS));
      // a root is hooked once in a link phase, whatever the timing
      if (known[request.vertex] != request.vertex)
        fail($sformatf("hook of %03h under %03h succeeded after it was hooked under %03h (%s)", request.vertex,
                       request.data, known[request.vertex], BANK_PIPELINE));
      previous[request.vertex] = request.vertex;
      known[request.vertex] = request.data;
      changed_cycle[request.vertex] = core_cycle;
    end else begin
      if (xrsp_out_data >= request.vertex)
        fail($sformatf("hook of %03h failed, returning parent %03h, which is no smaller (%s)", request.vertex,
                       xrsp_out_data, FUNCTION));
      observe(request.vertex, xrsp_out_data, request.issued, $sformatf("hook from lane %0d", request.source));
    end

    if (contexts[key].state != F_IDLE) begin
      if (contexts[key].state == F_WAIT_READ) begin
        if (xrsp_out_ok) foreign_root(key, request.vertex);
        else begin
          contexts[key].current = xrsp_out_data;
          contexts[key].state = F_FIND;
        end
      end else if (xrsp_out_ok) begin
        contexts[key].state = F_IDLE;
        foreign_busy--;
      end else begin
        contexts[key].current = xrsp_out_data;
        contexts[key].state = F_FIND;
      end
    end
  endfunction

  function automatic void flood_request();
    int key;
    bit [11:0] vertex = own_vertex(flood_bank, random_below(256));
    for (int tries = 0; tries < 8; tries++) begin
      int unsigned source = random_below(4);
      if (source == lane) continue;
      key = 16 * source + random_below(CONTEXTS);
      if (outstanding.exists(key) || contexts[key].state != F_IDLE) continue;
      foreach (request_queue[i]) if (16 * request_queue[i].source + request_queue[i].tag == key) return;
      request_queue.push_back('{OP_READ, 2'(key / 16), 4'(key % 16), vertex, 12'h0, 0});
      return;
    end
  endfunction

  function automatic bit crossbar_empty();
    return responses.size() == 0 && request_queue.size() == 0 && outstanding.size() == 0 && foreign_busy == 0 &&
           foreign_jobs[0].size() + foreign_jobs[1].size() + foreign_jobs[2].size() + foreign_jobs[3].size() == 0 &&
           foreign_walks[0].size() + foreign_walks[1].size() + foreign_walks[2].size() + foreign_walks[3].size() == 0;
  endfunction

  // reset state of everything the bench plays

  bit in_reset = 1'b0;
  int unsigned reset_remaining = RESET_CYCLES;
  int unsigned reset_edges = 0;
  bit quiet_after_reset = 1'b0;

  function automatic void clear_traffic();
    lookup_queue.delete();
    lookups_due.delete();
    lookup_value.delete();
    job_queue.delete();
    job_credits = CREDITS;
    responses.delete();
    response_credits = CREDITS;
    lane_request_credits = CREDITS;
    request_credit_due.delete();
    for (int unsigned i = 0; i < 64; i++) contexts[i].state = F_IDLE;
    for (int unsigned l = 0; l < 4; l++) begin
      foreign_jobs[l].delete();
      foreign_walks[l].delete();
    end
    foreign_busy = 0;
    request_queue.delete();
    outstanding.delete();
    request_credits = CREDITS;
    lane_response_credits = CREDITS;
    response_credit_due.delete();
    flood_on = 1'b0;
    pending_command = PH_IDLE;
    phase_command = PH_IDLE;
    echo_seen = 1'b1;
    retired_seen = '0;
    jobs_sent = 0;
    compress_phase = 1'b0;
  endfunction

  // one rising edge: every output of the partition is read here

  bit [2:0] pending_command = PH_IDLE;
  bit [11:0] pending_dominant = '0;

  function automatic void sample_outputs();
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 2 && {xreq_out_valid, xrsp_out_valid, lkp_rsp_valid, job_credit, xreq_in_credit,
                              xrsp_in_credit} !== 6'b0)
        fail($sformatf("a valid or credit output is high in reset (%s)", RESETS));
      return;
    end
    if (!checks_on) return;

    if ($isunknown({job_credit, xreq_out_valid, xreq_in_credit, xrsp_out_valid, xrsp_in_credit, lkp_rsp_valid,
                    ctl_echo_phase, ctl_retired}))
      fail($sformatf("a valid, credit or control output is unknown (%s)", PORTS));
    if (xreq_out_valid && $isunknown({xreq_out_op, xreq_out_dest, xreq_out_addr, xreq_out_data, xreq_out_tag}))
      fail($sformatf("xreq_out fields unknown while valid (%s)", PORTS));
    if (xrsp_out_valid && $isunknown({xrsp_out_dest, xrsp_out_tag, xrsp_out_data, xrsp_out_ok}))
      fail($sformatf("xrsp_out fields unknown while valid (%s)", PORTS));
    if (lkp_rsp_valid && $isunknown(lkp_rsp_data)) fail($sformatf("lkp_rsp_data unknown while valid (%s)", PORTS));

    if (quiet_after_reset) begin
      if ({xreq_out_valid, xrsp_out_valid, lkp_rsp_valid, job_credit, xreq_in_credit, xrsp_in_credit} != 6'b0)
        fail($sformatf("a valid or credit output pulsed after reset with no traffic (%s)", RESETS));
      if (ctl_echo_phase != PH_IDLE || ctl_retired != 0)
        fail($sformatf("echo %0d and retired count %0d after reset, expected 0 (%s)", ctl_echo_phase, ctl_retired,
                       RESETS));
    end

    // credits
    if (job_credit) begin
      job_credits++;
      if (job_credits > CREDITS) fail($sformatf("job_credit returned more credits than were used (%s)", ARCHITECTURE));
    end
    if (xreq_in_credit) begin
      request_credits++;
      if (request_credits > CREDITS)
        fail($sformatf("xreq_in_credit returned more credits than were used (%s)", ARCHITECTURE));
    end
    if (xrsp_in_credit) begin
      response_credits++;
      if (response_credits > CREDITS)
        fail($sformatf("xrsp_in_credit returned more credits than were used (%s)", ARCHITECTURE));
    end

    // echo and retired count
    if (echo_seen && ctl_echo_phase != phase_command)
      fail($sformatf("echo of phase %0d, but the last command was phase %0d (%s)", ctl_echo_phase, phase_command,
                     COMPLETION));
    if (!echo_seen) begin
      if (ctl_echo_phase != echo_before && ctl_echo_phase != phase_command)
        fail($sformatf("echo of phase %0d after a command of phase %0d (%s)", ctl_echo_phase, phase_command,
                       COMPLETION));
      // a repeated phase leaves the echo unchanged, so it is taken as seen once a link echo is due
      if (ctl_echo_phase == phase_command &&
          (phase_command != echo_before || core_cycle >= command_cycle + ECHO_LATENCY)) begin
        if (phase_command inside {PH_SAMPLE, PH_FILTER} && core_cycle < command_cycle + ECHO_LATENCY)
          fail($sformatf("echo of link phase %0d %0d cycles after the command, expected %0d (%s)", phase_command,
                         core_cycle - command_cycle, ECHO_LATENCY, PORTS));
        echo_seen = 1'b1;
        retired_seen = '0;
        if (!(phase_command inside {PH_SAMPLE, PH_FILTER}) && ctl_retired != 0)
          fail($sformatf("%0d links retired by the echo of phase %0d, which links none (%s)", ctl_retired,
                         phase_command, COMPLETION));
      end else if (phase_command inside {PH_SAMPLE, PH_FILTER} && core_cycle >= command_cycle + ECHO_LATENCY) begin
        fail($sformatf("no echo of link phase %0d %0d cycles after the command (%s)", phase_command, ECHO_LATENCY,
                       PORTS));
      end
    end
    if (echo_seen && phase_command != PH_IDLE) begin
      if (ctl_retired < retired_seen) fail($sformatf("retired count fell from %0d to %0d (%s)", retired_seen, ctl_retired, PORTS));
      if (ctl_retired > jobs_sent)
        fail($sformatf("%0d links retired, only %0d sent (%s)", ctl_retired, jobs_sent, COMPLETION));
      retired_seen = ctl_retired;
    end

    // lookups
    if (lookups_due.size() != 0 && lookups_due[0].due == core_cycle) begin
      lookup_t lookup = lookups_due.pop_front();
      if (lkp_rsp_valid !== 1'b1)
        fail($sformatf("no lookup response %0d cycles after the request (%s)", LOOKUP_LATENCY, LATENCIES));
      if (lookup.id != -3) begin
        if (lkp_rsp_data[31:12] != base[31:12])
          fail($sformatf("lookup of %03h returned %08h, outside the tile (%s)", lookup.vertex, lkp_rsp_data, PORTS));
        observe(lookup.vertex, lkp_rsp_data[11:0], lookup.issued, "lookup");
      end
      if (lookup.id >= 0) lookup_value[lookup.id] = lkp_rsp_data[11:0];
    end else if (lkp_rsp_valid !== 1'b0) begin
      fail($sformatf("lookup response with no lookup due (%s)", LATENCIES));
    end

    // this lane's requests and the responses to them
    if (xreq_out_valid) take_lane_request();
    if (xrsp_out_valid) take_lane_response();
    if (foreign_on) foreign_step();
    if (flood_on && request_queue.size() == 0) flood_request();
    if (lookup_period != 0) begin
      if (core_cycle % lookup_period != 0 && lookup_queue.size() == 0)
        lookup_queue.push_back('{own_vertex(lookup_bank, random_below(256)), -1});
    end else if (background_lookup_percent != 0 && !background_held && lookup_queue.size() == 0 &&
        random_percent(background_lookup_percent))
      lookup_queue.push_back('{own_vertex(lookup_bank < 0 ? random_below(4) : lookup_bank, random_below(256)), -1});
  endfunction

  // one falling edge: every input of the partition is driven here

  function automatic void drive_inputs();
    bit commanded;
    if (reset_remaining != 0) begin
      if (!in_reset) clear_traffic();
      rst_n = 1'b0;
      in_reset = 1'b1;
      reset_edges = 0;
      reset_remaining--;
      lane_id = lane;
      {job_valid, xreq_in_valid, xrsp_in_valid, lkp_req_valid, ctl_cmd_valid, xreq_out_credit, xrsp_out_credit} = '0;
      job_u = 12'(random_word());
      job_v = 12'(random_word());
      return;
    end
    if (in_reset) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      quiet_after_reset = 1'b1;
    end

    // phase command, with the dominant root changing in the same cycle as the top does it
    commanded = pending_command != PH_IDLE;
    ctl_cmd_valid = commanded;
    ctl_cmd_phase = commanded ? pending_command : 3'(random_word());
    if (commanded) begin
      if (pending_command == PH_FILTER) ctl_dominant = pending_dominant;
      if (pending_command == PH_INIT) reset_model();
      quiet_after_reset = 1'b0;
      phase_command = pending_command;
      command_cycle = core_cycle + 1;
      echo_before = ctl_echo_phase;
      echo_seen = 1'b0;
      jobs_sent = 0;
      compress_phase = pending_command inside {PH_COMPRESS, PH_FINAL};
      foreach (previous[v]) previous[v] = known[v];
      pending_command = PH_IDLE;
    end

    // jobs
    if (!commanded && job_queue.size() != 0 && job_credits != 0 && !random_percent(job_gap_percent)) begin
      {job_u, job_v} = job_queue.pop_front();
      job_valid = 1'b1;
      job_credits--;
      jobs_sent++;
    end else begin
      job_valid = 1'b0;
      job_u = 12'(random_word());
      job_v = 12'(random_word());
    end

    // lookups
    if (lookup_queue.size() != 0 && !random_percent(lookup_gap_percent) && !(phase_command == PH_INIT && !echo_seen)) begin
      lookup_request_t request = lookup_queue.pop_front();
      lkp_req_valid = 1'b1;
      lkp_req_addr = request.vertex[11:2];
      lookups_due.push_back('{core_cycle + 1 + LOOKUP_LATENCY, core_cycle + 1, request.vertex, request.id});
      quiet_after_reset = 1'b0;
    end else begin
      lkp_req_valid = 1'b0;
      lkp_req_addr = 10'(random_word());
    end

    // responses to this lane's requests, in any order once due
    begin
      int pick = -1;
      foreach (responses[i]) begin
        if (responses[i].due <= core_cycle && (pick < 0 || responses[i].due < responses[pick].due)) pick = i;
      end
      if (pick >= 0 && response_credits != 0) begin
        response_t response = responses[pick];
        responses.delete(pick);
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
        xrsp_in_tag = 4'(random_word());
        xrsp_in_data = 12'(random_word());
        xrsp_in_ok = random_word() % 2;
      end
    end

    // requests of the other lanes into this lane
    if (request_queue.size() != 0 && request_credits != 0) begin
      foreign_request_t request = request_queue.pop_front();
      request.issued = core_cycle + 1;
      outstanding[16 * request.source + request.tag] = request;
      xreq_in_valid = 1'b1;
      xreq_in_op = request.op;
      xreq_in_src = request.source;
      xreq_in_addr = request.vertex[11:2];
      xreq_in_data = request.data;
      xreq_in_tag = request.tag;
      request_credits--;
    end else begin
      xreq_in_valid = 1'b0;
      xreq_in_op = 2'(random_word());
      xreq_in_src = 2'(random_word());
      xreq_in_addr = 10'(random_word());
      xreq_in_data = 12'(random_word());
      xreq_in_tag = 4'(random_word());
    end

    // crossbar credits back to the lane
    xreq_out_credit = request_credit_due.size() != 0 && request_credit_due[0] <= core_cycle;
    if (xreq_out_credit) begin
      void'(request_credit_due.pop_front());
      lane_request_credits++;
    end
    xrsp_out_credit = response_credit_due.size() != 0 && response_credit_due[0] <= core_cycle;
    if (xrsp_out_credit) begin
      void'(response_credit_due.pop_front());
      lane_response_credits++;
    end
  endfunction

  // clock, reset and the cycle loop

  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_cycle++;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic cycle_loop();
    forever begin
      @(posedge clk_core);
      if (core_cycle > RUN_CYCLES_MAX) fail($sformatf("watchdog: run passed %0d cycles", RUN_CYCLES_MAX));
      sample_outputs();
      ->sampled;
      @(negedge clk_core);
      drive_inputs();
    end
  endtask

  task automatic wait_core(int unsigned cycles);
    repeat (cycles) @(sampled);
  endtask

  // the partition's reset is synchronous, from a register in the top, so it is driven like any
  // other input; the other lanes and the crossbar are reset with it, and a first access can be
  // queued for the first cycle after it
  task automatic lane_reset(int unsigned cycles, bit [2:0] first_command = PH_IDLE, int first_lookups = 0,
                            bit [31:0] tile_base = base, int unsigned tile_count = count);
    reset_remaining = cycles;
    background_held = 1'b1;
    @(sampled);
    set_tile(tile_base, tile_count);
    while (reset_remaining != 0) @(sampled);
    pending_command = first_command;
    for (int i = 0; i < first_lookups; i++) lookup_queue.push_back('{own_vertex(random_below(4), random_below(256)), -3});
    @(sampled);
    while (in_reset) @(sampled);
  endtask

  // phase commands

  task automatic command(bit [2:0] phase, bit [11:0] dominant = 12'h0);
    // the top sends no lookup during Init, so those in flight end first
    if (phase == PH_INIT) begin
      background_held = 1'b1;
      while (lookup_queue.size() != 0 || lookups_due.size() != 0) @(sampled);
    end
    pending_command = phase;
    pending_dominant = dominant;
    @(sampled);
    while (pending_command != PH_IDLE) @(sampled);
    quiet_after_reset = 1'b0;
  endtask

  task automatic wait_echo(bit [2:0] phase);
    longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;
    while (!echo_seen || phase_command != phase) begin
      @(sampled);
      if (core_cycle > limit) fail($sformatf("no echo of phase %0d (%s)", phase, COMPLETION));
    end
    if (phase == PH_INIT) background_held = 1'b0;
  endtask

  task automatic wait_link_phase();
    longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;
    while (!echo_seen || job_queue.size() != 0 || ctl_retired != jobs_sent || !crossbar_empty()) begin
      @(sampled);
      if (core_cycle > limit)
        fail($sformatf("link phase not drained: %0d of %0d links retired, %0d remote links busy (%s)", ctl_retired,
                       jobs_sent, foreign_busy, COMPLETION));
    end
    wait_credits();
  endtask

  // once a compress phase has ended, every parent is expected to be its root
  task automatic wait_compress_phase(bit [2:0] phase);
    longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;
    wait_echo(phase);
    while (!crossbar_empty()) begin
      @(sampled);
      if (core_cycle > limit) fail($sformatf("compress phase %0d not drained (%s)", phase, COMPLETION));
    end
    wait_credits();
    for (int unsigned v = 0; v < 4096; v++) begin
      if (owned(12'(v)) && known[v] != component_of(v)) begin
        previous[v] = known[v];
        known[v] = 12'(component_of(v));
        changed_cycle[v] = core_cycle;
      end
    end
  endtask

  // every credit is back once the traffic has stopped
  task automatic wait_credits();
    longint unsigned limit = core_cycle + 40;
    while (job_credits != CREDITS || request_credits != CREDITS || response_credits != CREDITS ||
           lane_request_credits != CREDITS || lane_response_credits != CREDITS) begin
      @(sampled);
      if (core_cycle > limit)
        fail($sformatf("credits not all back when idle: job %0d, xreq_in %0d, xrsp_in %0d (%s)", job_credits,
                       request_credits, response_credits, ARCHITECTURE));
    end
  endtask

  // parents of the whole tile, read with lookups

  task automatic read_lane_parents(output bit [11:0] values[4096]);
    int ids[$];
    int unsigned order[$];
    for (int unsigned i = 0; i < 1024; i++) order.push_back(i);
    for (int i = order.size() - 1; i > 0; i--) begin
      int unsigned j = random_below(i + 1);
      int unsigned swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (values[v]) values[v] = parent[v];
    foreach (order[i]) ids.push_back(request_lookup(own_vertex(order[i] % 4, order[i] / 4)));
    foreach (order[i]) wait_lookup(ids[i], values[own_vertex(order[i] % 4, order[i] / 4)]);
  endtask

  // after a link phase every chain falls to the smallest vertex of its component
  task automatic check_forest(string where);
    bit [11:0] values[4096];
    read_lane_parents(values);
    for (int unsigned v = 0; v < 4096; v++) begin
      bit [11:0] vertex = 12'(v);
      int unsigned steps = 0;
      if (values[v] > vertex || component_of(values[v]) != component_of(vertex))
        fail($sformatf("%s: parent of %03h is %03h, not a smaller vertex of its component (%s)", where, vertex,
                       values[v], FUNCTION));
      while (values[vertex] != vertex) begin
        vertex = values[vertex];
        if (++steps > 4096) fail($sformatf("%s: parents of %03h form a loop (%s)", where, v, FUNCTION));
      end
      if (vertex != component_of(v))
        fail($sformatf("%s: vertex %03h has root %03h, expected %03h (%s)", where, v, vertex, component_of(v),
                       FUNCTION));
    end
  endtask

  // after Init and each compress phase every parent is known to be its root, so each lookup of
  // the sweep is held to it as it returns
  task automatic check_roots();
    bit [11:0] values[4096];
    read_lane_parents(values);
  endtask

  // a job of one graph tile, played as the top and the other lanes play it

  longint unsigned job_start_cycle = 0;
  int unsigned links_here = 0;

  function automatic void dispatch(bit [11:0] u, bit [11:0] v);
    if (owned(u)) begin
      unite(u, v);
      job_queue.push_back({u, v});
      links_here++;
    end else if (foreign_on) begin
      unite(u, v);
      foreign_jobs[u[1:0]].push_back({u, v});
    end
  endfunction

  function automatic bit in_tile(bit [31:0] id);
    return id[31:12] == base[31:12] && {20'h0, id[11:0]} < count;
  endfunction

  // lookups of the last tile end before its base changes
  task automatic start_tile(bit [31:0] tile_base, int unsigned tile_count);
    background_held = 1'b1;
    while (lookup_queue.size() != 0 || lookups_due.size() != 0) @(sampled);
    set_tile(tile_base, tile_count);
    command(PH_INIT);
    wait_echo(PH_INIT);
  endtask

  task automatic link_pass(bit [63:0] edges[$], bit second, bit [11:0] dominant);
    int unsigned position = 0;
    bit [31:0] source = 32'hFFFF_FFFF;
    bit [11:0] run_value = '0;
    int run_lookup = -1;
    int decisions[$];
    bit [23:0] pending[$];
    int unsigned next = 0;
    longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;

    while (next < edges.size() || pending.size() != 0) begin
      if (core_cycle > limit)
        fail($sformatf("link pass stalled with %0d of %0d edges taken (%s)", next, edges.size(), COMPLETION));
      // one beat a cycle, while the job queue is short
      if (next < edges.size() && pending.size() < 32 && job_queue.size() < 8) begin
        for (int unsigned slot = 0; slot < 4 && next < edges.size(); slot++) begin
          bit [31:0] u = edges[next][31:0];
          bit [31:0] v = edges[next][63:32];
          position = (next != 0 && u == source) ? (position == 2 ? 2 : position + 1) : 0;
          next++;
          if (position == 0) begin
            source = u;
            run_lookup = -1;
            if (second && in_tile(u)) begin
              if (owned(u[11:0])) run_lookup = request_lookup(u[11:0]);
              else run_value = parent[u[11:0]];
            end
          end
          if (!in_tile(u) || !in_tile(v) || (position >= 2) != second) continue;
          pending.push_back({u[11:0], v[11:0]});
          decisions.push_back(second ? (run_lookup >= 0 ? run_lookup : (run_value == dominant ? -2 : -1)) : -1);
        end
      end

      // jobs in stream order once the run's lookup is back
      while (pending.size() != 0) begin
        int decision = decisions[0];
        if (decision >= 0) begin
          if (!lookup_value.exists(decision)) break;
          decision = lookup_value[decision] == dominant ? -2 : -1;
          foreach (decisions[i]) if (decisions[i] == decisions[0]) decisions[i] = decision;
        end
        if (decision == -1) dispatch(pending[0][23:12], pending[0][11:0]);
        void'(pending.pop_front());
        void'(decisions.pop_front());
      end
      @(sampled);
    end
    lookup_value.delete();
  endtask

  function automatic void queue_walks();
    for (int unsigned v = 0; v < count; v++) if (!owned(12'(v)) && foreign_on) foreign_walks[v % 4].push_back(12'(v));
  endfunction

  task automatic histogram(tile_job graph, output bit [11:0] dominant);
    bit [31:0] state = graph.seed == 0 ? 32'h1 : graph.seed;
    bit [11:0] table_root[256];
    int unsigned table_count[256];
    bit [11:0] samples[$];
    int ids[$];
    int unsigned best = 0;
    foreach (table_count[i]) begin
      table_count[i] = 0;
      table_root[i] = '0;
    end
    while (samples.size() < HIST_SAMPLES) begin
      state = (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'h0);
      if ({20'h0, state[11:0]} < count) begin
        samples.push_back(state[11:0]);
        ids.push_back(owned(state[11:0]) ? request_lookup(state[11:0]) : -1);
      end
    end
    dominant = '0;
    foreach (samples[i]) begin
      bit [11:0] root;
      bit [7:0] bin;
      if (ids[i] >= 0) wait_lookup(ids[i], root);
      else root = parent[samples[i]];
      bin = root[7:0] ^ {4'h0, root[11:8]};
      if (table_count[bin] == 0) begin
        table_root[bin] = root;
        table_count[bin] = 1;
      end else if (table_root[bin] == root) begin
        table_count[bin]++;
      end else begin
        continue;
      end
      if (table_count[bin] > best) begin
        best = table_count[bin];
        dominant = root;
      end
    end
    if ({base[31:12], dominant} != graph.dominant)
      fail($sformatf("%s: dominant root %03h from the lookups, the tile gives %08h (%s)", graph.name, dominant,
                     graph.dominant, FUNCTION));
  endtask

  task automatic output_labels(tile_job graph);
    int ids[$];
    for (int unsigned v = 0; v < count; v++) if (owned(12'(v))) ids.push_back(request_lookup(12'(v)));
    for (int unsigned v = lane, i = 0; v < count; v += 4, i++) begin
      bit [11:0] label;
      wait_lookup(ids[i], label);
      if ({base[31:12], label} != graph.label[v])
        fail($sformatf("%s: label of %03h is %03h, expected %08h (%s)", graph.name, v, label, graph.label[v], FUNCTION));
    end
  endtask

  function automatic void set_tile(bit [31:0] tile_base, int unsigned tile_count);
    base = tile_base;
    count = tile_count;
    ctl_base = tile_base;
    ctl_count = 13'(tile_count);
  endfunction

  task automatic run_job(tile_job graph, bit checks = 1'b1, bit init_sent = 1'b0);
    bit [11:0] dominant;
    job_start_cycle = core_cycle;
    links_here = 0;
    if (init_sent) wait_echo(PH_INIT);
    else start_tile(graph.base, graph.count);
    if (checks) check_roots();

    command(PH_SAMPLE);
    link_pass(graph.pass1, 1'b0, 12'h0);
    wait_link_phase();
    if (checks) check_forest({graph.name, ": Sample"});

    command(PH_COMPRESS);
    queue_walks();
    wait_compress_phase(PH_COMPRESS);
    if (checks) check_roots();

    histogram(graph, dominant);

    command(PH_FILTER, dominant);
    link_pass(graph.pass2, 1'b1, dominant);
    wait_link_phase();
    if (checks) check_forest({graph.name, ": Filter"});

    command(PH_FINAL);
    queue_walks();
    wait_compress_phase(PH_FINAL);
    if (checks) check_roots();

    output_labels(graph);
    $display("%s: base %08h, lane %0d, %0d vertices, %0d links here, %0d cycles", graph.name, base, lane, count, links_here,
             core_cycle - job_start_cycle);
  endtask

  // graphs

  function automatic bit [31:0] random_base();
    return {12'(random_word()), 8'(random_word()), 12'h0};
  endfunction

  // the simulator passes 0 for a function call among the arguments of new(), so the base and the
  // histogram seed are drawn first
  function automatic tile_job new_tile(string name, int unsigned vertices);
    bit [31:0] tile_base = random_base();
    bit [31:0] tile_seed = random_word();
    tile_job graph;
    graph = new(name, tile_base, vertices, tile_seed);
    return graph;
  endfunction

  function automatic tile_job random_job(string name, int unsigned vertices, int unsigned density);
    tile_job graph = new_tile(name, vertices);
    graph.random_graph(60 + random_below(30), vertices / 2 * density, vertices / 40, vertices / 30, vertices / 100);
    graph.build();
    return graph;
  endfunction

  // many edges into a few vertices, so that hooks from this lane and the others meet on one root
  function automatic tile_job star_job(string name, int unsigned vertices);
    tile_job graph = new_tile(name, vertices);
    int unsigned hubs[4];
    foreach (hubs[i]) hubs[i] = vertices - 1 - random_below(8);
    for (int unsigned v = 0; v < vertices; v++) begin
      graph.add_local_pair(v, hubs[random_below(4)]);
      if (random_percent(50)) graph.add_local_pair(v, random_below(vertices));
    end
    graph.build();
    return graph;
  endfunction

  function automatic tile_job chain_job(string name, int unsigned vertices, int unsigned length, bit scrambled);
    tile_job graph = new_tile(name, vertices);
    int unsigned members[$];
    for (int unsigned v = 0; v < vertices; v++) begin
      members.push_back(v);
      if (members.size() == length || v == vertices - 1) begin
        if (scrambled) graph.shuffle(members);
        graph.add_path(members);
        members.delete();
      end
    end
    graph.build();
    return graph;
  endfunction

  // the dominant root is hooked under a smaller root in Filter, so it is no label
  function automatic tile_job stale_dominant_job(string name);
    tile_job graph = new_tile(name, 3001);
    int unsigned main_group[$];
    int unsigned side_path[$];
    for (int unsigned i = 5; i < graph.count; i++) if (i < 50 || i > 52) main_group.push_back(i);
    side_path = {3, 50, 51, 52};
    graph.add_tree(main_group);
    graph.add_path(side_path);
    graph.fill_first_two(60, main_group);
    graph.add_local_pair(50, 60);
    graph.build();
    if (graph.dominant != graph.vertex(5)) fail($sformatf("%s: graph does not make vertex 5 dominant", name));
    return graph;
  endfunction

  // small components outside the dominant one, each joined to it by one pair whose entry is third
  // in its own list and early in a dominant vertex's list, so that it is linked only in Filter and a
  // lost hook stays lost. The roots of each quarter of the tile lie in one bank, where their hooks
  // meet each other and the lookups of their runs. With partners, every other group of 16 has a
  // partner in the next lane, whose link hooks the root from there.
  function automatic tile_job filter_hook_job(string name, bit partners);
    tile_job graph = new_tile(name, 4096);
    int unsigned core[$];
    for (int unsigned i = 0; i < 64; i++) core.push_back(i);
    graph.add_tree(core);
    foreach (core[i]) graph.fill_first_two(core[i], core);
    for (int unsigned root = 64; root < graph.count - 16; root++) begin
      int unsigned bank = (root >> 10) % 4;
      int unsigned linked = root;
      if ((root >> 2) % 4 != bank) continue;
      if (partners && (root >> 4) % 2 == 1) begin
        linked = (root & ~32'hF) + 16 + ((bank + 1) % 4) * 4 + (root + 1) % 4;
        graph.add_local_pair(root, linked);
      end
      graph.add_arc(graph.vertex(root), graph.outside_vertex());
      graph.add_arc(graph.vertex(linked), graph.outside_vertex());
      graph.add_local_pair(linked, 1 + random_below(63));
    end
    graph.build();
    if (graph.dominant != graph.vertex(0)) fail($sformatf("%s: graph does not make vertex 0 dominant", name));
    return graph;
  endfunction

  // runs

  bit [255:0] file_beats[0:16383];

  function automatic void require_file(string path);
    int file = $fopen(path, "r");
    if (file == 0) fail({"cannot read ", path});
    $fclose(file);
  endfunction

  function automatic void read_beats(tile_job graph, string path, int unsigned beats, bit second);
    bit [255:0] sentinel = {8{32'hDEAD_BEEF}};
    foreach (file_beats[i]) file_beats[i] = sentinel;
    require_file(path);
    $readmemh(path, file_beats);
    for (int unsigned i = 0; i <= beats; i++) begin
      if ((i < beats) == (file_beats[i] == sentinel)) fail($sformatf("%s does not hold exactly %0d beats", path, beats));
      if (i < beats) graph.load_beat(second, file_beats[i]);
    end
  endfunction

  // lane 0's share of the sustained workload, with the other three lanes running the same graph
  task automatic run_workload();
    string directory = "tests/cases/workload/";
    bit [31:0] config_words[0:7];
    bit [31:0] labels[0:4096];
    bit [31:0] sentinel = 32'hDEAD_BEEF;
    tile_job graph;

    foreach (config_words[i]) config_words[i] = sentinel;
    foreach (labels[i]) labels[i] = sentinel;
    require_file({directory, "config.hex"});
    $readmemh({directory, "config.hex"}, config_words);
    for (int i = 0; i < 8; i++)
      if ((i < 5) == (config_words[i] == sentinel)) fail("config.hex does not hold exactly 5 words");
    if (config_words[1] == 0 || config_words[1] > 4096 || config_words[2] > 16383 || config_words[3] > 16383)
      fail("config.hex holds a count out of range");
    graph = new("workload", config_words[0], config_words[1], config_words[4]);
    read_beats(graph, {directory, "pass1.hex"}, config_words[2], 1'b0);
    read_beats(graph, {directory, "pass2.hex"}, config_words[3], 1'b1);
    graph.compute();
    require_file({directory, "labels.hex"});
    $readmemh({directory, "labels.hex"}, labels);
    for (int unsigned i = 0; i <= graph.count; i++) begin
      if ((i < graph.count) == (labels[i] == sentinel))
        fail($sformatf("labels.hex does not hold exactly %0d labels", graph.count));
      if (i < graph.count && labels[i] != graph.label[i])
        fail($sformatf("labels.hex gives vertex %0d label %08h, the bench computes %08h", i, labels[i], graph.label[i]));
    end

    run_job(graph, 1'b0);
    $display("FIGURE cycles %0d", core_cycle - job_start_cycle);
  endtask

  // graphs and settings are drawn from the seed before any traffic, since the traffic draws numbers
  // of its own whose count depends on the timing
  function automatic void graph_seed();
    random_seed(run_seed * 32'h0101_0101 + test_name.len() * 7919 + test_name.getc(0) + 32'h1000);
  endfunction

  task automatic run_random();
    tile_job graphs[2];
    graph_seed();
    job_gap_percent = random_below(30);
    lookup_gap_percent = random_below(50);
    response_delay_min = 4 + random_below(4);
    response_delay_spread = random_below(16);
    credit_delay_spread = random_below(8);
    background_lookup_percent = 10 + random_below(30);
    graphs[0] = random_job("random tile, count not a multiple of 4", 1001 + 2 * random_below(500), 3);
    case (run_seed % 3)
      0: graphs[1] = random_job("random tile, small count", 61 + random_below(60), 6);
      1: graphs[1] = random_job("random tile, full size", 4096, 2);
      default: graphs[1] = random_job("random tile, dense", 600 + random_below(100), 8);
    endcase
    run_job(graphs[0]);

    // the crossbar holds its credits back, so that the lane runs out of them on both ports
    credit_delay_min = 24;
    run_job(graphs[1]);
    credit_delay_min = 1;
  endtask

  // the three other lanes and this one link roots of this lane at once, so that their hooks reach
  // one bank within a few cycles of each other while lookups hold its port for a few cycles at a
  // time. Even rounds hook one root from every lane, odd rounds a different root from each, and
  // this lane adds links between pairs of its own roots in that bank.
  task automatic run_hook_bursts();
    int unsigned next_row = 0;
    start_tile(random_base(), 4096);
    command(PH_SAMPLE);
    for (int unsigned round = 0; round < 96; round++) begin
      int unsigned bank = round % 4;
      int unsigned k = 0;
      longint unsigned limit = core_cycle + PHASE_CYCLES_MAX;
      bit [11:0] shared = own_vertex(bank, 255 - round / 4);
      lookup_bank = bank;
      lookup_period = round % 3 == 0 ? 0 : 3 + random_below(4);
      for (int unsigned source = 0; source < 4; source++) begin
        bit [11:0] root = round % 2 == 0 ? shared : own_vertex(bank, 200 - 3 * (round / 4) - k);
        if (source == lane) continue;
        dispatch({8'(3 * (round / 4) + k), 2'(bank), 2'(source)}, root);
        k++;
      end
      for (int unsigned pair = 0; pair < 1 + round % 3; pair++) begin
        dispatch(own_vertex(bank, 120 - next_row % 110), own_vertex(bank, 119 - next_row % 110));
        next_row += 2;
      end
      if (round % 2 == 0) dispatch(shared, {8'(200 + round / 4), 2'(bank), lane + 2'd1});
      while (job_queue.size() != 0 || ctl_retired != jobs_sent || !crossbar_empty()) begin
        @(sampled);
        if (core_cycle > limit) fail($sformatf("hook burst %0d not drained (%s)", round, COMPLETION));
      end
    end
    lookup_bank = -1;
    lookup_period = 0;
    wait_link_phase();
    check_forest("hook bursts");
  endtask

  task automatic run_hooks();
    tile_job graphs[5];
    int unsigned lookup_percent[5] = '{60, 60, 20, 0, 0};
    graph_seed();
    graphs[0] = star_job("hooks from every lane on a few roots", 200 + random_below(100));
    graphs[1] = chain_job(run_seed % 2 ? "ascending chains" : "scrambled chains", 600, 30, run_seed % 2 == 0);
    graphs[2] = stale_dominant_job("dominant root hooked in Filter");
    graphs[3] = filter_hook_job("hooks in Filter beside lookups", 1'b0);
    graphs[4] = filter_hook_job("local and remote hooks in Filter beside lookups", 1'b1);

    response_delay_min = 4;
    response_delay_spread = 3;
    run_hook_bursts();
    response_delay_spread = 6;
    credit_delay_spread = 3;
    foreach (graphs[i]) begin
      background_lookup_percent = lookup_percent[i];
      run_job(graphs[i]);
    end
  endtask

  // every vertex of this lane hangs under one of eight roots in other lanes. In Compress each walk
  // reads its vertex and, unless the root is cached, the root's entry. The first twelve walks
  // start at once, one in each context, and seven of them each confirm a root of their own
  // (contexts 0 to 6, or 5 to 11 in the second round) while the rest share root 0. The walks up
  // to 128 use root 0 alone, and from then on every root comes back, long after it was confirmed.
  task automatic run_root_cache(int unsigned round);
    bit [11:0] own_roots[7] = '{12'h001, 12'h002, 12'h004, 12'h005, 12'h006, 12'h008, 12'h009};
    int unsigned first_own = round == 0 ? 0 : 5;
    int unsigned reads_before;

    start_tile(base, 1024);
    command(PH_SAMPLE);
    for (int unsigned walk = 0; walk < 256; walk++) begin
      bit [11:0] vertex = {walk[9:0], lane};
      bit [11:0] root = '0;
      if (walk >= first_own && walk < first_own + 7) root = own_roots[walk - first_own];
      else if (walk >= 128 && random_below(8) != 0) root = own_roots[random_below(7)];
      dispatch(vertex, root);
    end
    wait_link_phase();
    check_forest("root cache: Sample");

    clear_confirmations();
    reads_before = remote_reads;
    cache_check = 1'b1;
    command(PH_COMPRESS);
    wait_compress_phase(PH_COMPRESS);
    cache_check = 1'b0;
    $display("root cache, round %0d: %0d remote reads in Compress for 256 walks", round, remote_reads - reads_before);
    check_roots();
  endtask

  // a chain in each bank, then for each bank in turn a flood of remote reads into it while local
  // links walk its chain. The bank alternates between the two, so neither waits for long.
  localparam int unsigned CHAIN = 12;
  localparam int unsigned FLOOD_LINKS = 24;

  function automatic bit [11:0] chain_vertex(int unsigned bank, int unsigned depth);
    return own_vertex(bank, 3 * depth + bank);
  endfunction

  task automatic run_fairness();
    start_tile(base, 4096);
    command(PH_SAMPLE);
    for (int unsigned depth = CHAIN; depth > 0; depth--) begin
      for (int unsigned bank = 0; bank < 4; bank++) dispatch(chain_vertex(bank, depth), chain_vertex(bank, depth - 1));
      wait_link_phase();
    end
    check_forest("chains");

    // a new command clears the root cache, which still holds roots hooked while the chains grew
    command(PH_SAMPLE);
    for (int unsigned bank = 0; bank < 4; bank++) begin
      longint unsigned start;
      longint unsigned responses_before;
      longint unsigned window;
      longint unsigned limit;
      int unsigned retired;
      // half the bank's accesses at least go to the links, and the bound allows twice that
      longint unsigned local_cycles_max = 4 * FLOOD_LINKS * 2 * CHAIN + 4 * REMOTE_HOP_CYCLES;

      flood_bank = bank;
      flood_on = 1'b1;
      wait_core(4 * REMOTE_HOP_CYCLES);
      start = core_cycle;
      responses_before = remote_responses;
      retired = jobs_sent + FLOOD_LINKS;
      for (int unsigned link = 0; link < FLOOD_LINKS; link++)
        dispatch(chain_vertex(bank, CHAIN), chain_vertex(bank, CHAIN));
      limit = start + local_cycles_max;
      while (ctl_retired !== 16'(retired)) begin
        @(sampled);
        if (core_cycle > limit)
          fail($sformatf("bank %0d: %0d of %0d links walking its chain retired in %0d cycles of remote reads (%s)",
                         bank, ctl_retired - (retired - FLOOD_LINKS), FLOOD_LINKS, local_cycles_max, ARCHITECTURE));
      end
      window = core_cycle - start;
      flood_on = 1'b0;
      $display("bank %0d: %0d links in %0d cycles beside %0d remote reads", bank, FLOOD_LINKS, window,
               remote_responses - responses_before);
      if (4 * (remote_responses - responses_before) < window)
        fail($sformatf("bank %0d: %0d remote reads answered in %0d cycles of local links, fewer than one in four (%s)",
                       bank, remote_responses - responses_before, window, ARCHITECTURE));
      wait_link_phase();
    end
  endtask

  task automatic run_rules();
    foreign_on = 1'b0;
    run_root_cache(0);
    run_root_cache(1);
    run_fairness();
  endtask

  // the partition's reset at its minimum length in the middle of traffic, and an Init command in
  // the first cycle after it
  task automatic run_reset();
    tile_job interrupted[3];
    tile_job restarted[3];
    int unsigned wait_cycles[3];
    bit [1:0] next_lane[3];
    int unsigned first_lookups[3];
    graph_seed();
    foreach (interrupted[round]) begin
      interrupted[round] = random_job($sformatf("reset in traffic, round %0d", round), 1500 + random_below(2000), 3);
      restarted[round] = random_job($sformatf("after reset, round %0d", round), 200 + random_below(800), 3);
      wait_cycles[round] = random_below(1500);
      next_lane[round] = 2'(random_below(4));
      first_lookups[round] = 1 + random_below(4);
    end

    response_delay_spread = 8;
    credit_delay_spread = 4;
    background_lookup_percent = 30;
    for (int unsigned round = 0; round < 3; round++) begin
      int unsigned stop = (round + run_seed) % 3;
      tile_job graph = interrupted[round];
      fork
        begin
          fork
            run_job(graph);
          join_none
          case (stop)
            0: wait_core(300 + wait_cycles[round]);
            1: begin
              while (phase_command != PH_FILTER) @(sampled);
              wait_core(wait_cycles[round] % 400);
            end
            default: begin
              while (phase_command != PH_FINAL) @(sampled);
              wait_core(wait_cycles[round] % 40);
            end
          endcase
          disable fork;
        end
      join
      $display("reset in phase %0d at cycle %0d", phase_command, core_cycle);
      lane = next_lane[round];
      graph = restarted[round];
      if (stop == 2) begin
        lane_reset(RESET_CYCLES, PH_IDLE, first_lookups[round]);
        wait_core(8);
        run_job(graph);
      end else begin
        lane_reset(RESET_CYCLES, PH_INIT, 0, graph.base, graph.count);
        run_job(graph, 1'b1, 1'b1);
      end
    end
  endtask

  // test sequence

  initial begin
    string period_text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if ($value$plusargs("period_ns=%s", period_text)) core_period = period_text.atoreal();
    if (core_period <= 0.0) fail("bad +period_ns");
    random_seed(run_seed * 32'h0101_0101 + test_name.len() * 7919 + test_name.getc(0));
    reset_model();
    lane = test_name == "workload" ? 2'd0 : test_name == "rules" ? 2'd3 : 2'(random_below(4));
    lane_id = lane;
    $display("test %s seed %0d: clk_core %0.3f ns, lane %0d", test_name, run_seed, core_period, lane);

    fork
      core_clock();
      cycle_loop();
    join_none

    while (reset_remaining != 0 || in_reset) @(sampled);
    checks_on = 1'b1;
    wait_core(RESET_CYCLES);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "hooks": run_hooks();
      "rules": run_rules();
      "reset": run_reset();
      default: fail({"unknown test ", test_name});
    endcase

    wait_core(20);
    $display("%s: %0d clk_core cycles", test_name, core_cycle);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
