module ccu_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ccu_tb_pkg::*;

  localparam real MIN_RESET_CYCLES = 16.0;
  localparam int unsigned CLOSE_EDGES = 4;
  localparam longint unsigned CYCLES_TOLERANCE = 12;
  localparam longint unsigned INIT_CYCLES_MIN = 256;
  localparam longint unsigned HIST_CYCLES_PER_SAMPLE = 2;
  localparam longint unsigned HIST_CYCLES_FIXED = 14;
  localparam longint unsigned WORKLOAD_CYCLES_MAX = 30000;
  localparam real FILTER_RATIO_MIN = 0.95;
  localparam longint unsigned JOB_CYCLES_MAX = 120000;
  localparam longint unsigned STATUS_CYCLES_MAX = 2000;
  localparam bit [63:0] ABORT_BEAT = 64'hFF00_0000_0000_0000;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic edge_valid = 1'b0;
  logic edge_ready;
  logic [255:0] edge_data = '0;
  logic label_valid;
  logic label_ready = 1'b0;
  logic [127:0] label_data;
  logic fab_in_valid = 1'b0;
  logic fab_in_ready;
  logic fab_in_last = 1'b0;
  logic [63:0] fab_in_data = '0;
  logic fab_out_valid;
  logic fab_out_ready = 1'b0;
  logic fab_out_last;
  logic [63:0] fab_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ccu_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .edge_data     (edge_data),
    .label_valid   (label_valid),
    .label_ready   (label_ready),
    .label_data    (label_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_in_last   (fab_in_last),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_last  (fab_out_last),
    .fab_out_data  (fab_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string test_name = "";
  int unsigned run_seed = 1;
  real core_period = 1.25;
  real fab_period = 1.0;
  real fab_phase = 0.0;
  real min_reset_ns = 20.0;
  longint unsigned run_cycles_max = 400000;

  // back-pressure profile
  int unsigned edge_gap_percent = 0;
  int unsigned label_ready_percent = 100;
  int unsigned fab_out_ready_percent = 100;
  int unsigned fab_in_gap_percent = 0;
  int fab_out_pause_at = -1;
  int label_pause_at = -1;

  // clock state
  realtime core_rise_time = 0.0;
  realtime fab_rise_time = 0.0;
  longint unsigned core_cycle = 0;
  bit checks_on = 1'b0;

  // reset tracking
  int unsigned core_low_edges = 0;
  int unsigned fab_low_edges_own = 0;
  int unsigned fab_low_edges_core = 0;
  bit core_port_was_closed = 1'b0;
  bit fab_port_was_closed = 1'b0;
  int unsigned core_edges_since_reset = 1000;
  int unsigned reset_epoch = 0;
  bit reset_busy = 1'b0;

  // fabric host
  typedef struct packed {
    logic last;
    logic [63:0] data;
    logic [2:0] marker;
  } host_beat_t;
  localparam logic [2:0] MARK_NONE = 3'd0;
  localparam logic [2:0] MARK_START = 3'd1;
  localparam logic [2:0] MARK_STATUS = 3'd2;
  localparam logic [2:0] MARK_NEXT_START = 3'd3;
  localparam logic [2:0] MARK_REJECTED = 3'd4;
  localparam logic [2:0] MARK_MALFORMED = 3'd5;

  host_beat_t fab_queue[$];
  bit host_packet_open = 1'b0;
  bit status_request_taken = 1'b0;

  // what a STATUS reply must reflect, noted as its request is taken
  typedef struct {
    longint unsigned cycle;
    int unsigned rejected;
    int unsigned malformed;
    int unsigned started;
  } request_t;
  request_t status_requests[$];

  // packets taken since the last reset that must be counted, and the last START taken
  int unsigned rejected_taken = 0;
  int unsigned malformed_taken = 0;
  int unsigned started_number = 0;

  // fabric output parser
  int unsigned out_position = 0;
  bit [63:0] out_packet[4];
  bit out_cut_by_core_reset = 1'b0;
  longint unsigned out_header_cycle = 0;
  bit [255:0] status_replies[$];
  longint unsigned status_reply_cycles[$];
  longint unsigned status_reply_requests[$];
  int unsigned status_outstanding = 0;
  int unsigned abort_count = 0;

  // edge and label streams
  bit [255:0] edge_queue[$];
  bit edge_restart = 1'b0;

  // current job
  tile_job job;
  int unsigned job_number = 0;
  int unsigned jobs_sent = 0;
  bit job_active = 1'b0;
  bit job_started = 1'b0;
  int unsigned edges_taken = 0;
  int unsigned labels_taken = 0;
  int unsigned label_beats = 0;
  longint unsigned start_cycle = 0;
  longint unsigned last_pass1_cycle = 0;
  longint unsigned first_pass2_cycle = 0;
  longint unsigned last_pass2_cycle = 0;
  longint unsigned job_cycles = 0;
  longint unsigned done_cycles = 0;
  bit done_seen = 1'b0;
  bit [255:0] done_packet = '0;
  int unsigned status_phase_seen = 0;
  longint unsigned status_cycles_seen = 0;

  // jobs whose last label beat was taken and whose DONE has not left
  typedef struct {
    tile_job graph;
    longint unsigned cycles;
    int unsigned number;
  } ended_t;
  ended_t ended_jobs[$];

  // a START sent while the previous job has not finished
  tile_job next_job;
  int unsigned next_number = 0;
  bit next_started = 1'b0;
  longint unsigned next_start_cycle = 0;

  // what an idle STATUS must report
  bit [255:0] idle_expect = '0;
  int unsigned rejected_expect = 0;
  int unsigned rejected_late = 0;
  int unsigned malformed_options[$] = '{0};

  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s seed %0d, %0t)", reason, test_name, run_seed, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  typedef struct {
    bit [7:0] opcode;
    bit [7:0] phase;
    bit [15:0] malformed;
    bit [31:0] cycles;
    bit [31:0] out_of_tile;
    bit [31:0] links;
    bit [31:0] filtered;
    bit [31:0] dominant;
    bit [31:0] collisions;
    bit [31:0] rejected;
  } status_t;

  function automatic status_t decode_status(bit [255:0] packet);
    status_t status;
    status.opcode = packet[63:56];
    status.phase = packet[55:48];
    status.malformed = packet[47:32];
    status.cycles = packet[31:0];
    status.out_of_tile = packet[127:96];
    status.links = packet[95:64];
    status.filtered = packet[191:160];
    status.dominant = packet[159:128];
    status.collisions = packet[255:224];
    status.rejected = packet[223:192];
    return status;
  endfunction

  // clocks

  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_rise_time = $realtime;
      core_cycle++;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  endtask

  // The fabric logic uses rising edges alone, so clk_fab falls on a clk_core edge where one lies
  // within a quarter period of mid-cycle. Every time step evaluates the whole design, and this saves
  // most of the steps that a falling edge of its own would cost. Inputs are driven at falling edges
  // for the same reason.
  task automatic fab_clock();
    realtime rise;
    realtime fall;
    realtime half_core;
    #(fab_phase);
    #(fab_period / 2.0);
    forever begin
      rise = $realtime;
      fab_rise_time = rise;
      clk_fab = 1'b1;
      half_core = core_period / 2.0;
      fall = $ceil((rise + fab_period / 4.0) / half_core - 0.0001) * half_core;
      if (fall > rise + 3.0 * fab_period / 4.0) fall = rise + fab_period / 2.0;
      #(fall - rise);
      clk_fab = 1'b0;
      #(rise + fab_period - $realtime);
    end
  endtask


  // outputs move only on their own clock

  always @(edge_ready or label_valid or label_data) begin
    if (checks_on && $realtime != core_rise_time)
      fail("a clk_core output changed away from a rising clk_core edge");
  end

  always @(fab_in_ready or fab_out_valid or fab_out_last or fab_out_data) begin
    if (checks_on && $realtime != fab_rise_time)
      fail("a clk_fab output changed away from a rising clk_fab edge");
  end

  // port closing

  function automatic void core_port_check();
    if (!rst_core_n) begin
      core_low_edges++;
      core_edges_since_reset = 0;
    end else begin
      core_low_edges = 0;
      if (core_edges_since_reset < 1000) core_edges_since_reset++;
    end

    if (core_low_edges >= CLOSE_EDGES || (rst_core_n && core_port_was_closed)) begin
      if (edge_ready !== 1'b0 || label_valid !== 1'b0)
        fail($sformatf("edge_ready %b label_valid %b at clk_core edge %0d of rst_core_n, expected both low",
                       edge_ready, label_valid, core_low_edges));
    end
    core_port_was_closed = core_low_edges >= CLOSE_EDGES;

    if (core_low_edges >= CLOSE_EDGES && fab_low_edges_own >= CLOSE_EDGES) checks_on = 1'b1;
    if (checks_on) begin
      if ($isunknown({edge_ready, label_valid})) fail("edge_ready or label_valid unknown");
      if (label_valid && $isunknown(label_data)) fail("label_data unknown while label_valid");
    end
  endfunction

  function automatic void fab_port_check();
    bit must_close;
    fab_low_edges_own = rst_fab_n ? 0 : fab_low_edges_own + 1;
    fab_low_edges_core = rst_core_n ? 0 : fab_low_edges_core + 1;

    must_close = fab_low_edges_own >= CLOSE_EDGES || fab_low_edges_core >= CLOSE_EDGES;
    if (must_close || (rst_fab_n && rst_core_n && fab_port_was_closed)) begin
      if (fab_in_ready !== 1'b0 || fab_out_valid !== 1'b0)
        fail($sformatf("fab_in_ready %b fab_out_valid %b at clk_fab edge %0d of rst_fab_n, %0d of rst_core_n, expected both low",
                       fab_in_ready, fab_out_valid, fab_low_edges_own, fab_low_edges_core));
    end
    fab_port_was_closed = must_close;

    if (checks_on) begin
      if ($isunknown({fab_in_ready, fab_out_valid})) fail("fab_in_ready or fab_out_valid unknown");
      if (fab_out_valid && $isunknown({fab_out_last, fab_out_data}))
        fail("fab_out_data or fab_out_last unknown while fab_out_valid");
    end
  endfunction

  // fabric host, input side

  function automatic void push_beat(bit [63:0] data, bit last, logic [2:0] marker = MARK_NONE);
    fab_queue.push_back({last, data, marker});
  endfunction

  function automatic void push_start(bit [31:0] base, bit [31:0] count, bit [31:0] pass1_beats,
                                     bit [31:0] pass2_beats, bit [31:0] seed,
                                     logic [2:0] marker = MARK_NONE, bit [55:0] header_bits = '0,
                                     bit [10:0] samples = '0, bit [20:0] ignored_bits = '0);
    push_beat({8'h01, header_bits}, 1'b0);
    push_beat({count, base}, 1'b0);
    push_beat({pass2_beats, pass1_beats}, 1'b0);
    push_beat({ignored_bits, samples, seed}, 1'b1, marker);
  endfunction

  bit fab_in_taken = 1'b0;

  function automatic void fabric_take();
    host_beat_t beat;
    fab_in_taken = fab_in_valid && fab_in_ready;
    if (fab_in_taken && fab_queue.size() != 0) begin
      beat = fab_queue.pop_front();
      host_packet_open = !beat.last;
      case (beat.marker)
        MARK_START: begin
          start_cycle = core_cycle;
          job_started = 1'b1;
          started_number = job_number;
        end
        MARK_NEXT_START: begin
          next_start_cycle = core_cycle;
          next_started = 1'b1;
          started_number = next_number;
        end
        MARK_STATUS: begin
          status_requests.push_back('{core_cycle, rejected_taken, malformed_taken, started_number});
          status_request_taken = 1'b1;
        end
        MARK_REJECTED: rejected_taken++;
        MARK_MALFORMED: malformed_taken++;
        default: ;
      endcase
    end
  endfunction

  function automatic void fabric_drive();
    if (!rst_fab_n) begin
      fab_queue.delete();
      host_packet_open = 1'b0;
      fab_in_valid = 1'b0;
      fab_in_last = 1'b0;
    end else if (fab_in_taken || !fab_in_valid) begin
      if (fab_queue.size() != 0 && !random_percent(fab_in_gap_percent)) begin
        fab_in_valid = 1'b1;
        fab_in_data = fab_queue[0].data;
        fab_in_last = fab_queue[0].last;
      end else begin
        fab_in_valid = 1'b0;
        fab_in_data = {random_word(), random_word()};
        fab_in_last = random_percent(50);
      end
    end
  endfunction

  // counters may be updated a few cycles after a packet is taken
  task automatic settle();
    wait_fabric_sent();
    wait_core(30);
  endtask

  task automatic wait_fabric_sent();
    longint unsigned limit = core_cycle + JOB_CYCLES_MAX;
    while (fab_queue.size() != 0) begin
      @(posedge clk_fab);
      if (core_cycle > limit) fail("fab_in did not take the queued packets");
    end
  endtask

  // fabric host, output side

  function automatic void parse_out_beat(bit [63:0] data, bit last);
    bit [255:0] packet;
    if (out_position == 0) begin
      if (data[63:56] != 8'h81 && data[63:56] != 8'h82)
        fail($sformatf("fab_out header with opcode %02h (beat %016h last %0d)", data[63:56], data, last));
      if (last) fail("fab_out header beat carries the last flag");
      if (data[55:51] != 0) fail($sformatf("fab_out phase field %0d out of range", data[55:48]));
      out_packet[0] = data;
      out_position = 1;
      out_header_cycle = core_cycle;
      return;
    end

    if (out_cut_by_core_reset && last && data == ABORT_BEAT) begin
      abort_count++;
      out_position = 0;
      out_cut_by_core_reset = 1'b0;
      return;
    end

    if (last != (out_position == 3))
      fail($sformatf("fab_out last flag %0d on beat %0d of opcode %02h", last, out_position, out_packet[0][63:56]));
    out_packet[out_position] = data;
    out_position++;
    if (out_position < 4) return;

    out_position = 0;
    if (out_cut_by_core_reset) begin
      out_cut_by_core_reset = 1'b0;
      return;
    end
    packet = {out_packet[3], out_packet[2], out_packet[1], out_packet[0]};
    if (out_packet[0][63:56] == 8'h81) begin
      request_t request;
      if (status_outstanding == 0) fail("STATUS packet with no STATUS_REQ outstanding");
      if (status_requests.size() == 0) fail("STATUS packet before its STATUS_REQ was taken");
      status_outstanding--;
      request = status_requests.pop_front();
      check_status_order(packet, request);
      status_replies.push_back(packet);
      status_reply_cycles.push_back(out_header_cycle);
      status_reply_requests.push_back(request.cycle);
    end else begin
      ended_t ended;
      if (ended_jobs.size() == 0) begin
        if (job_active && job_started && labels_taken != label_beats)
          fail($sformatf("DONE packet after %0d of %0d label beats", labels_taken, label_beats));
        fail("DONE packet with no job ended since the last DONE");
      end
      ended = ended_jobs.pop_front();
      check_done(ended, packet);
      if (ended.number == job_number) begin
        done_seen = 1'b1;
        done_packet = packet;
      end
    end
  endfunction

  // a reply reflects every packet decoded before its request, and a DONE due goes ahead of it
  function automatic void check_status_order(bit [255:0] packet, request_t request);
    status_t status = decode_status(packet);
    if (status.rejected < request.rejected)
      fail($sformatf("STATUS REJECTED %0d, but %0d refused STARTs were taken before its request (cycle %0d)",
                     status.rejected, request.rejected, request.cycle));
    if (status.malformed < request.malformed)
      fail($sformatf("STATUS MALFORMED %0d, but %0d malformed packets were taken before its request (cycle %0d)",
                     status.malformed, request.malformed, request.cycle));
    if (status.phase == 0 && ended_jobs.size() != 0 && ended_jobs[0].number <= request.started)
      fail($sformatf("%s: STATUS in phase 0 left ahead of the job's DONE (request at cycle %0d)",
                     ended_jobs[0].graph.name, request.cycle));
    if (status.phase == 0 && job_active && request.started == job_number && labels_taken < label_beats)
      fail($sformatf("%s: STATUS in phase 0 before the last label beat, its request taken after the START (cycle %0d)",
                     job.name, request.cycle));
  endfunction

  // every DONE holds phase 0 and the results of its own job, however long it waits
  function automatic void check_done(ended_t ended, bit [255:0] packet);
    status_t done = decode_status(packet);
    tile_job graph = ended.graph;
    string where = $sformatf("%s: DONE", graph.name);
    if (done.phase != 0) fail($sformatf("%s: phase %0d", where, done.phase));
    if (64'(done.cycles) > ended.cycles || 64'(done.cycles) + CYCLES_TOLERANCE < ended.cycles)
      fail($sformatf("%s: CYCLES %0d, the bench counted %0d", where, done.cycles, ended.cycles));
    if (done.out_of_tile != graph.out_of_tile)
      fail($sformatf("%s: OUT_OF_TILE %0d, expected %0d", where, done.out_of_tile, graph.out_of_tile));
    if (done.links + done.filtered != graph.handled)
      fail($sformatf("%s: LINKS + FILTERED %0d, expected %0d", where, done.links + done.filtered, graph.handled));
    if (done.links < graph.links_min || done.links > graph.links_max)
      fail($sformatf("%s: LINKS %0d outside %0d to %0d", where, done.links, graph.links_min, graph.links_max));
    if (done.dominant != graph.dominant)
      fail($sformatf("%s: DOMINANT %08h, expected %08h", where, done.dominant, graph.dominant));
    if (done.collisions != graph.collisions)
      fail($sformatf("%s: COLLISIONS %0d, expected %0d", where, done.collisions, graph.collisions));
  endfunction

  bit out_held = 1'b0;
  bit [64:0] out_held_beat;
  int unsigned out_held_epoch;

  function automatic void fabric_out_sample();
    if (out_held && out_held_epoch == reset_epoch && rst_core_n && rst_fab_n &&
        {fab_out_valid, fab_out_last, fab_out_data} !== {1'b1, out_held_beat})
      fail($sformatf("fab_out beat %016h last %0d was offered and not taken, then valid %b beat %016h last %0d",
                     out_held_beat[63:0], out_held_beat[64], fab_out_valid, fab_out_data, fab_out_last));
    out_held = fab_out_valid === 1'b1 && !fab_out_ready && rst_core_n && rst_fab_n;
    out_held_beat = {fab_out_last, fab_out_data};
    out_held_epoch = reset_epoch;
    if (fab_out_valid === 1'b1 && fab_out_ready) parse_out_beat(fab_out_data, fab_out_last);
  endfunction

  function automatic void fabric_ready_drive();
    if (!rst_fab_n) fab_out_ready = 1'b0;
    else if (fab_out_pause_at >= 0 && out_position >= fab_out_pause_at) fab_out_ready = 1'b0;
    else fab_out_ready = random_percent(fab_out_ready_percent);
  endfunction

  // edge stream

  bit edge_taken_now = 1'b0;

  function automatic void edge_sample();
    bit in_window;
    edge_taken_now = edge_valid && edge_ready === 1'b1;
    in_window = job_active && job_started && edges_taken < job.pass1_beats + job.pass2_beats;
    if (edge_ready === 1'b1 && !in_window && core_edges_since_reset >= CLOSE_EDGES)
      fail($sformatf("edge_ready high outside pass 1 and pass 2 (beats taken %0d)", edges_taken));
    if (edge_taken_now && in_window) edge_beat_taken();
  endfunction

  function automatic void edge_drive();
    if (edge_restart) begin
      edge_restart = 1'b0;
      edge_valid = 1'b0;
    end
    if (!job_active && rst_core_n) begin
      edge_queue.delete();
      edge_valid = 1'b0;
    end else if (!job_active) begin
      // a streamer that was not reset goes on offering its beat
    end else if (edge_taken_now || !edge_valid) begin
      if (edge_queue.size() != 0 &&
          (edges_taken == job.pass1_beats || !random_percent(edge_gap_percent))) begin
        edge_valid = 1'b1;
        edge_data = edge_queue[0];
      end else begin
        edge_valid = 1'b0;
        edge_data = {8{random_word()}};
      end
    end
  endfunction

  // one candidate drawn a cycle and one sample counted every two cycles
  function automatic longint unsigned histogram_cycles_min(tile_job graph);
    longint unsigned samples = HIST_CYCLES_PER_SAMPLE * graph.hist_samples();
    return samples > graph.hist_draws ? samples : longint'(graph.hist_draws);
  endfunction

  // every candidate taken, as on a full tile
  function automatic longint unsigned histogram_cycles_full(int unsigned samples);
    return HIST_CYCLES_PER_SAMPLE * samples + HIST_CYCLES_FIXED;
  endfunction

  function automatic void edge_beat_taken();
    void'(edge_queue.pop_front());
    edges_taken++;
    if (edges_taken == 1) begin
      if (core_cycle - start_cycle < INIT_CYCLES_MIN)
        fail($sformatf("first edge beat taken %0d cycles after START, before Init could end", core_cycle - start_cycle));
    end
    if (edges_taken == job.pass1_beats) last_pass1_cycle = core_cycle;
    if (edges_taken == job.pass1_beats + 1) begin
      longint unsigned previous = job.pass1_beats == 0 ? start_cycle : last_pass1_cycle;
      first_pass2_cycle = core_cycle;
      if (core_cycle - previous < histogram_cycles_min(job))
        fail($sformatf("first pass 2 beat taken %0d cycles after pass 1, before Histogram could end (%0d samples, %0d draws)",
                       core_cycle - previous, job.hist_samples(), job.hist_draws));
    end
    if (edges_taken == job.pass1_beats + job.pass2_beats) last_pass2_cycle = core_cycle;
  endfunction

  // label stream

  bit label_held = 1'b0;
  bit [127:0] label_held_data;
  int unsigned label_held_epoch;

  function automatic void label_sample();
    bit due;
    if (label_held && label_held_epoch == reset_epoch && rst_core_n &&
        (label_valid !== 1'b1 || label_data !== label_held_data))
      fail($sformatf("label beat %032h was offered and not taken, then label_valid %b beat %032h",
                     label_held_data, label_valid, label_data));
    label_held = label_valid === 1'b1 && !label_ready && rst_core_n;
    label_held_data = label_data;
    label_held_epoch = reset_epoch;

    due = job_active && job_started && edges_taken == job.pass1_beats + job.pass2_beats
          && labels_taken < label_beats;
    if (label_valid === 1'b1 && !due && core_edges_since_reset >= CLOSE_EDGES)
      fail($sformatf("label_valid high with no label beat due (beats taken %0d of %0d)", labels_taken, label_beats));
    if (label_valid === 1'b1 && label_ready && due) label_beat_taken(label_data);
  endfunction

  function automatic void label_beat_taken(bit [127:0] data);
    for (int unsigned slot = 0; slot < 4; slot++) begin
      int unsigned index = 4 * labels_taken + slot;
      bit [31:0] expect_label = index < job.count ? job.label[index] : 32'hFFFF_FFFF;
      if (data[32 * slot +: 32] != expect_label)
        fail($sformatf("%s: label beat %0d slot %0d (vertex %08h): expected %08h, seen %08h",
                       job.name, labels_taken, slot, job.vertex(index), expect_label, data[32 * slot +: 32]));
    end
    labels_taken++;
    if (labels_taken == label_beats) begin
      job_cycles = core_cycle - start_cycle;
      ended_jobs.push_back('{job, job_cycles, job_number});
    end
  endfunction

  // resets

  function automatic void note_reset(bit core, bit fabric);
    reset_epoch++;
    status_outstanding = 0;
    status_requests.delete();
    status_replies.delete();
    status_reply_cycles.delete();
    status_reply_requests.delete();
    rejected_taken = 0;
    malformed_taken = 0;
    if (fabric) begin
      out_position = 0;
      out_cut_by_core_reset = 1'b0;
      // the decoder's abandoned packet may or may not be counted as malformed
      if (!core) begin
        int unsigned options[$] = malformed_options;
        foreach (options[i]) malformed_options.push_back(options[i] + 1);
      end
    end else if (out_position != 0) begin
      out_cut_by_core_reset = 1'b1;
    end
    if (core) begin
      job_active = 1'b0;
      job_started = 1'b0;
      next_started = 1'b0;
      ended_jobs.delete();
      rejected_expect = 0;
      malformed_options = '{0};
      idle_expect = '0;
    end
  endfunction

  task automatic pulse_reset(bit core, bit fabric, real offset, real length, bit fab_aligned = 1'b0);
    reset_busy = 1'b1;
    if (core && !fab_aligned) begin
      @(posedge clk_core);
      #(offset * core_period);
    end else begin
      @(posedge clk_fab);
      #(offset * fab_period);
    end
    note_reset(core, fabric);
    if (core) rst_core_n = 1'b0;
    if (fabric) rst_fab_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // offer the START while the fabric port is closed, so that it is taken in the first open
  // cycle; a fabric reset holds the host too, which then offers it on release
  task automatic start_during_reset(tile_job next);
    while (rst_core_n && rst_fab_n) @(posedge clk_fab);
    if (!rst_fab_n) wait (rst_fab_n);
    else repeat (CLOSE_EDGES + 1) @(posedge clk_fab);
    start_job(next);
    while (reset_busy) @(posedge clk_fab);
  endtask

  task automatic wait_core(int unsigned cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // status requests

  function automatic void status_request();
    status_request_taken = 1'b0;
    status_outstanding++;
    push_beat({8'h02, 56'h0}, 1'b1, MARK_STATUS);
  endfunction

  task automatic status_reply(output bit [255:0] reply, output longint unsigned request_cycle,
                              output longint unsigned reply_cycle);
    longint unsigned limit = core_cycle + STATUS_CYCLES_MAX;
    while (status_replies.size() == 0) begin
      @(posedge clk_core);
      if (core_cycle > limit) fail("no STATUS reply to a STATUS_REQ");
    end
    reply = status_replies.pop_front();
    reply_cycle = status_reply_cycles.pop_front();
    request_cycle = status_reply_requests.pop_front();
  endtask

  task automatic status_query(output bit [255:0] reply, output longint unsigned request_cycle,
                              output longint unsigned reply_cycle);
    status_request();
    status_reply(reply, request_cycle, reply_cycle);
  endtask

  function automatic void check_malformed(int unsigned seen, string where);
    foreach (malformed_options[i]) begin
      if (malformed_options[i] == seen) begin
        malformed_options = '{seen};
        return;
      end
    end
    fail($sformatf("%s: MALFORMED %0d, expected %0d", where, seen, malformed_options[0]));
  endfunction

  function automatic void check_status_job(bit [255:0] reply, longint unsigned request_cycle,
                                           longint unsigned reply_cycle);
    status_t status = decode_status(reply);
    bit finished = labels_taken == label_beats;
    string where = $sformatf("%s: STATUS in phase %0d", job.name, status.phase);

    check_malformed(status.malformed, where);
    if (status.rejected != rejected_expect)
      fail($sformatf("%s: REJECTED %0d, expected %0d", where, status.rejected, rejected_expect));
    if (status.phase == 0 && !finished) fail($sformatf("%s: idle before the last label beat", where));
    if (status.phase != 0 && status.phase < status_phase_seen)
      fail($sformatf("%s: phase went back from %0d", where, status_phase_seen));
    if (status.phase != 0) status_phase_seen = status.phase;

    // CYCLES lies between the request's arrival and the reply's departure
    if (status.cycles < status_cycles_seen)
      fail($sformatf("%s: CYCLES went back from %0d to %0d", where, status_cycles_seen, status.cycles));
    status_cycles_seen = status.cycles;
    if (64'(status.cycles) > reply_cycle - start_cycle)
      fail($sformatf("%s: CYCLES %0d above the %0d cycles since START", where, status.cycles, reply_cycle - start_cycle));
    if (!finished && 64'(status.cycles) + CYCLES_TOLERANCE < request_cycle - start_cycle)
      fail($sformatf("%s: CYCLES %0d, but the request came %0d cycles after START", where, status.cycles,
                     request_cycle - start_cycle));

    // bounds that hold in every phase
    if (status.out_of_tile > job.out_of_tile)
      fail($sformatf("%s: OUT_OF_TILE %0d above the job's %0d", where, status.out_of_tile, job.out_of_tile));
    if (status.links > job.links_max)
      fail($sformatf("%s: LINKS %0d above the bound %0d", where, status.links, job.links_max));
    if (status.links + status.filtered > job.handled)
      fail($sformatf("%s: LINKS + FILTERED %0d above the job's %0d", where, status.links + status.filtered, job.handled));
    if (status.collisions > job.collisions)
      fail($sformatf("%s: COLLISIONS %0d above the job's %0d", where, status.collisions, job.collisions));

    // counts that a finished phase fixes, since later beats of a reply are never older
    if (status.phase >= 3 || status.phase == 0) begin
      if (status.out_of_tile < job.pass1_out_of_tile)
        fail($sformatf("%s: OUT_OF_TILE %0d below pass 1's %0d", where, status.out_of_tile, job.pass1_out_of_tile));
      if (status.links + status.filtered < job.pass1_handled)
        fail($sformatf("%s: LINKS + FILTERED %0d below pass 1's %0d", where, status.links + status.filtered, job.pass1_handled));
    end
    if (status.phase >= 5 || status.phase == 0) begin
      if (status.dominant != job.dominant)
        fail($sformatf("%s: DOMINANT %08h, expected %08h", where, status.dominant, job.dominant));
      if (status.collisions != job.collisions)
        fail($sformatf("%s: COLLISIONS %0d, expected %0d", where, status.collisions, job.collisions));
    end
    if (status.phase >= 6 || status.phase == 0) begin
      if (status.out_of_tile != job.out_of_tile)
        fail($sformatf("%s: OUT_OF_TILE %0d, expected %0d", where, status.out_of_tile, job.out_of_tile));
      if (status.links + status.filtered != job.handled)
        fail($sformatf("%s: LINKS + FILTERED %0d, expected %0d", where, status.links + status.filtered, job.handled));
      if (status.links < job.links_min)
        fail($sformatf("%s: LINKS %0d below the bound %0d", where, status.links, job.links_min));
    end
  endfunction

  // status checks of a running job begin 20 cycles into it
  task automatic wait_job_running();
    while (!job_started) @(posedge clk_fab);
    while (core_cycle < start_cycle + 20) @(posedge clk_core);
  endtask

  task automatic status_check_job();
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    wait_job_running();
    status_query(reply, request_cycle, reply_cycle);
    if (job_active) check_status_job(reply, request_cycle, reply_cycle);
  endtask

  // idle replies repeat the last DONE, or hold zeros after a core reset
  function automatic void check_status_idle(bit [255:0] reply, string where);
    bit [255:0] expect_reply;
    check_malformed(reply[47:32], where);
    expect_reply = idle_expect;
    expect_reply[63:32] = {8'h81, 8'h00, reply[47:32]};
    expect_reply[192 +: 32] = rejected_expect;
    if (reply !== expect_reply)
      fail($sformatf("%s: idle STATUS %064h, expected %064h", where, reply, expect_reply));
  endfunction

  task automatic status_check_idle(string where);
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    status_query(reply, request_cycle, reply_cycle);
    check_status_idle(reply, where);
  endtask

  // a STATUS_REQ right behind an accepted START finds the job in Init with its counters cleared
  task automatic status_check_started();
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    status_t status;
    status_query(reply, request_cycle, reply_cycle);
    status = decode_status(reply);
    if (status.phase != 1 || {status.out_of_tile, status.links, status.filtered, status.collisions} != 0)
      fail($sformatf("%s: STATUS right behind the START in phase %0d, OUT_OF_TILE %0d LINKS %0d FILTERED %0d COLLISIONS %0d, expected phase 1 and zeros",
                     job.name, status.phase, status.out_of_tile, status.links, status.filtered, status.collisions));
    check_status_job(reply, request_cycle, reply_cycle);
  endtask

  task automatic wait_phase(int unsigned phase);
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    longint unsigned limit = core_cycle + JOB_CYCLES_MAX;
    wait_job_running();
    forever begin
      status_query(reply, request_cycle, reply_cycle);
      check_status_job(reply, request_cycle, reply_cycle);
      if (reply[55:48] >= phase || reply[55:48] == 0) return;
      if (core_cycle > limit) fail($sformatf("phase %0d not reached", phase));
    end
  endtask

  // jobs

  function automatic void load_job(tile_job next);
    job = next;
    edges_taken = 0;
    labels_taken = 0;
    label_beats = (next.count + 3) / 4;
    done_seen = 1'b0;
    status_phase_seen = 0;
    status_cycles_seen = 0;
    edge_queue.delete();
    edge_restart = 1'b1;
    for (int unsigned i = 0; i < next.pass1_beats; i++) edge_queue.push_back(next.beat(1'b0, i));
    for (int unsigned i = 0; i < next.pass2_beats; i++) edge_queue.push_back(next.beat(1'b1, i));
    job_started = 1'b0;
    job_active = 1'b1;
  endfunction

  task automatic start_job(tile_job next, bit header_bits_set = 1'b0);
    longint unsigned limit = core_cycle + JOB_CYCLES_MAX;
    while (job_active) begin
      @(posedge clk_core);
      if (core_cycle > limit) fail("previous job did not end");
    end
    load_job(next);
    job_number = ++jobs_sent;
    push_start(next.base, next.count, next.pass1_beats, next.pass2_beats, next.seed, MARK_START,
               header_bits_set ? 56'h5A_A5C3_3C0F_F0E1 : 56'h0, next.samples,
               header_bits_set ? 21'h15_A5C3 : 21'h0);
  endtask

  // the next job's START, sent before the current job has finished
  function automatic void send_next_start(tile_job next);
    next_job = next;
    next_number = ++jobs_sent;
    next_started = 1'b0;
    push_start(next.base, next.count, next.pass1_beats, next.pass2_beats, next.seed, MARK_NEXT_START,
               56'h0, next.samples);
  endfunction

  // stream the next job once the current one has finished
  function automatic void take_next_job();
    if (job_active) fail($sformatf("%s: next job taken before this one finished", job.name));
    if (!next_started) fail($sformatf("%s: next job taken before its START", next_job.name));
    load_job(next_job);
    job_number = next_number;
    start_cycle = next_start_cycle;
    job_started = 1'b1;
  endfunction

  task automatic finish_job();
    status_t done;
    longint unsigned limit = core_cycle + JOB_CYCLES_MAX;
    string where = $sformatf("%s: DONE", job.name);

    while (!(done_seen && labels_taken == label_beats)) begin
      @(posedge clk_core);
      if (core_cycle > limit)
        fail($sformatf("%s: job hung: edge beats %0d of %0d, label beats %0d of %0d, DONE %0d",
                       job.name, edges_taken, job.pass1_beats + job.pass2_beats, labels_taken, label_beats, done_seen));
    end

    // the job's own results were checked as the DONE arrived
    done = decode_status(done_packet);
    check_malformed(done.malformed, where);
    if (done.rejected > rejected_expect || done.rejected + rejected_late < rejected_expect)
      fail($sformatf("%s: REJECTED %0d, expected %0d", where, done.rejected, rejected_expect));
    rejected_late = 0;

    $display("%s: %0d + %0d beats, %0d vertices, %0d samples, %0d cycles, LINKS %0d FILTERED %0d OUT_OF_TILE %0d DOMINANT %08h COLLISIONS %0d",
             job.name, job.pass1_beats, job.pass2_beats, job.count, job.hist_samples(), job_cycles, done.links,
             done.filtered, done.out_of_tile, done.dominant, done.collisions);
    done_cycles = done.cycles;
    idle_expect = done_packet;
    idle_expect[55:48] = 8'h00;
    job_active = 1'b0;
  endtask

  task automatic run_job(tile_job next, int unsigned status_every = 0);
    start_job(next);
    if (status_every != 0) begin
      while (!(done_seen && labels_taken == label_beats)) begin
        wait_core(status_every);
        if (!done_seen) status_check_job();
      end
    end
    finish_job();
  endtask

  // graphs

  function automatic bit [31:0] random_base();
    return {20'(1 + random_below(20'hFFFFD)), 12'h0};
  endfunction

  function automatic tile_job random_job(string name, int unsigned count, int unsigned density);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, count, seed);
    graph.random_graph(60 + random_below(35), count * density / 4, 1 + random_below(8),
                       2 + random_below(count / 64 + 1), 1 + random_below(6));
    graph.build();
    return graph;
  endfunction

  function automatic tile_job small_job(string name);
    return random_job(name, 1200 + random_below(1500), 1);
  endfunction

  // A job after a reset only has to start in the first open cycle and give the right results.
  // One vertex in eight is linked, in a random tree with an out-of-tile arc, so the phases that
  // every job runs take most of its time. Histogram takes 1,024 samples from 4,096 IDs and grows
  // as the count falls, while Compress and Output grow with the count.
  function automatic tile_job light_job(string name);
    // the simulator passes 0 for a call among the arguments of new(), so they are drawn first
    int unsigned count = 1536 + random_below(512);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, count, seed);
    int unsigned members[$];
    for (int unsigned i = 0; i < graph.count; i++) if (random_percent(12)) members.push_back(i);
    graph.shuffle(members);
    graph.add_tree(members);
    graph.add_arc(graph.vertex(random_below(graph.count)), graph.outside_vertex(), random_below(3));
    graph.build();
    return graph;
  endfunction

  // many hooks at once on each group's highest vertex, from every lane, with hubs in every
  // lane and bank
  function automatic tile_job star_job(string name);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, 2047, seed);
    int unsigned first = 0;
    int unsigned group = 0;
    while (first + 28 < graph.count) begin
      int unsigned hub = first + 28;
      while (hub % 16 != (group * 7) % 16) hub++;
      if (hub >= graph.count) break;
      for (int unsigned member = first; member < hub; member++) graph.add_local_pair(member, hub);
      if (first != 0) graph.add_local_pair(first, 0);
      first = hub + 1;
      group++;
    end
    for (int unsigned member = first; member < graph.count; member++) graph.add_local_pair(member, 0);
    graph.build();
    return graph;
  endfunction

  // small components outside the dominant one, each joined to it by one pair whose entry is
  // third in its own list and early in a dominant vertex's list. The dominant side's entry is
  // dropped in Filter, so a lost hook stays lost. The roots of each quarter of the tile lie in
  // one bank, where their hooks meet each other and the lookups of their runs. With partners,
  // every other group of 16 has a partner in the next lane, whose link hooks the root from there.
  // histogram seed 0 samples the 64-vertex core often enough for it to be dominant
  function automatic tile_job filter_hook_job(string name, bit partners);
    bit [31:0] base = random_base();
    tile_job graph = new(name, base, 4096, 32'h0);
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

  // each block of 512 vertices opens with 64 whose lane 0, 2 and 3 vertices form a tree and link in
  // Filter to hubs in bank 0 of lane 1. It ends with pairs of lone vertices in that bank, whose
  // lookups take the bank in every cycle while the finds into it still arrive. Lane 1's remote
  // request queue then stays full with its head waiting, about a dozen times a job.
  function automatic tile_job lane_stall_job(string name);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, 4096, seed);
    for (int unsigned first = 0; first < graph.count; first += 512) begin
      int unsigned members[$];
      int unsigned hubs[$];
      for (int unsigned member = first; member < first + 64; member++) begin
        if (member % 4 != 1) members.push_back(member);
        else if (member % 16 == 1) hubs.push_back(member);
      end
      graph.add_tree(members);
      foreach (members[i]) begin
        graph.add_local_pair(members[i], hubs[i % hubs.size()]);
        graph.add_local_pair(members[i], hubs[(i + 1) % hubs.size()]);
      end
      for (int unsigned source = first + 65; source + 16 < first + 512; source += 32)
        graph.add_local_pair(source, source + 16);
    end
    graph.build();
    return graph;
  endfunction

  // Vertex 5L is the root of lane L's vertices, and each index that differs from it in one clear
  // bit is a near parent, which joins that root only in Filter. In final compress each child of a
  // near parent then reads a parent one bit from a cached root. In each round of 32 vertices of a
  // lane, eight lone roots come first and evict the lane's root from the cache, three vertices under
  // it bring it back one slot further on, and 21 children follow. Over 32 rounds the root moves
  // through every slot of each lane's cache while children in each bank read parents one bit from
  // it, in the bits clear in 5L, so that a root compare that loses one of these bits, in most banks
  // and slots, leaves a wrong label.
  function automatic tile_job near_root_job(string name);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, 4096, seed);
    int unsigned bit_order[4][5] = '{'{0, 1, 2, 3, 4}, '{5, 0, 1, 2, 3}, '{6, 7, 8, 9, 10}, '{11, 6, 7, 8, 9}};
    int unsigned near[int unsigned];
    for (int unsigned lane = 0; lane < 4; lane++) begin
      for (int unsigned power = 0; power < 12; power++) begin
        if (!((5 * lane) & (1 << power))) near[5 * lane + (1 << power)] = 5 * lane;
      end
    end

    for (int unsigned round = 0; round < 32; round++) begin
      for (int unsigned lane = 0; lane < 4; lane++) begin
        for (int unsigned slot = 8; slot < 32; slot++) begin
          int unsigned index = 128 * round + 4 * slot + lane;
          int unsigned child = slot - 11;
          int unsigned power;
          if (near.exists(index) || index <= 5 * lane) continue;
          if (slot < 11) begin
            graph.add_local_pair(index, 5 * lane);
            continue;
          end
          power = bit_order[round / 8][child % 5];
          while ((5 * lane) & (1 << power) || 5 * lane + (1 << power) >= index) power = (power + 11) % 12;
          graph.add_local_pair(index, 5 * lane + (1 << power));
        end
      end
    end
    foreach (near[parent]) graph.add_local_pair(parent, near[parent]);
    graph.build();
    return graph;
  endfunction

  // chains of consecutive vertices, or scrambled within each chain
  function automatic tile_job chain_job(string name, int unsigned count, int unsigned length, bit scrambled);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, count, seed);
    for (int unsigned first = 0; first < graph.count; first += length) begin
      int unsigned members[$];
      for (int unsigned i = first; i < first + length && i < graph.count; i++) members.push_back(i);
      if (scrambled) graph.shuffle(members);
      graph.add_path(members);
    end
    graph.build();
    return graph;
  endfunction

  // the last edge of pass 2 is the third entry of the highest vertex and joins its small
  // component to the dominant one while the other lanes are idle; vertex 700 has an
  // out-of-tile first neighbour, so only its third entry joins it to the dominant component
  function automatic tile_job last_job_idle_lane(string name);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, 2043, seed);
    int unsigned main_group[$];
    int unsigned tail[$];
    int unsigned high = graph.count - 1;
    for (int unsigned i = 0; i < graph.count - 7; i++) if (i != 700 && i != 701) main_group.push_back(i);
    for (int unsigned i = graph.count - 7; i < graph.count; i++) tail.push_back(i);
    graph.add_tree(main_group);
    graph.add_path(tail);
    graph.add_local_pair(high, graph.count - 4);
    graph.fill_first_two(100, main_group);
    graph.add_local_pair(high, 100);

    graph.add_arc(graph.vertex(700), graph.outside_vertex());
    graph.add_local_pair(700, 701);
    graph.fill_first_two(900, main_group);
    graph.add_local_pair(700, 900);
    graph.build();
    return graph;
  endfunction

  // the dominant root 5 is hooked under 3 in Filter, so the final labels are not D
  function automatic tile_job stale_dominant_job(string name);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, 3001, seed);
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

  // roots 0x000, 0x101, 0x202 and 0x303 share bin 0, and 0x010 and 0x111 share bin 0x10
  function automatic tile_job same_bin_job(string name);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, 4096, seed);
    int unsigned roots[6] = '{32'h000, 32'h101, 32'h202, 32'h303, 32'h010, 32'h111};
    int unsigned group_of[4096];
    for (int unsigned vertex = 0; vertex < graph.count; vertex++) begin
      int unsigned choice = random_below(6);
      while (roots[choice] > vertex) choice = random_below(6);
      group_of[vertex] = choice;
    end
    foreach (roots[i]) group_of[roots[i]] = i;
    foreach (roots[i]) begin
      int unsigned members[$];
      for (int unsigned vertex = 0; vertex < graph.count; vertex++)
        if (group_of[vertex] == i) members.push_back(vertex);
      graph.add_tree(members);
    end
    graph.build();
    if (graph.collisions == 0) fail($sformatf("%s: graph gives no histogram collisions", name));
    return graph;
  endfunction

  // four heavy lists a lane, to keep every find context waiting
  function automatic tile_job heavy_job(string name);
    bit [31:0] base = random_base();
    bit [31:0] seed = random_word();
    tile_job graph = new(name, base, 4096, seed);
    for (int unsigned i = 0; i < graph.count; i++) begin
      graph.add_local_pair(i, random_below(graph.count));
    end
    graph.build();
    return graph;
  endfunction

  // Few histogram samples on a small tile, which rejects most candidates. Roots 0x000 and 0x101
  // share bin 0, and 0x010 and 0x111 share bin 0x10, so a sample either counts for the root of its
  // bin or collides. The seed is drawn until one sample more or fewer, or the full 1,024, would
  // give another DOMINANT or COLLISIONS.
  function automatic tile_job few_samples_job(string name, int unsigned samples);
    int unsigned count = 280 + random_below(200);
    bit [31:0] base = random_base();
    tile_job graph = new(name, base, count, 32'h0);
    int unsigned roots[4] = '{32'h000, 32'h101, 32'h010, 32'h111};
    int unsigned group_of[];
    group_of = new[count];
    for (int unsigned vertex = 0; vertex < count; vertex++) begin
      int unsigned choice = random_below(4);
      while (roots[choice] > vertex) choice = random_below(4);
      group_of[vertex] = choice;
    end
    foreach (roots[i]) group_of[roots[i]] = i;
    foreach (roots[i]) begin
      int unsigned members[$];
      for (int unsigned vertex = 0; vertex < count; vertex++) if (group_of[vertex] == i) members.push_back(vertex);
      graph.add_tree(members);
    end
    graph.add_arc(graph.vertex(random_below(count)), graph.outside_vertex(), random_below(3));
    graph.samples = 11'(samples);
    graph.build();

    for (int unsigned tries = 0; tries < 1000; tries++) begin
      bit [31:0] dominant;
      bit [31:0] collisions;
      int unsigned draws;
      bit visible = 1'b1;
      graph.seed = random_word();
      graph.histogram(samples, graph.dominant, graph.collisions, draws);
      for (int unsigned other = samples - 1; other <= samples + 1; other++) begin
        if (other != samples && other != 0) begin
          graph.histogram(other, dominant, collisions, draws);
          visible &= {dominant, collisions} != {graph.dominant, graph.collisions};
        end
      end
      graph.histogram(HIST_SAMPLES, dominant, collisions, draws);
      visible &= {dominant, collisions} != {graph.dominant, graph.collisions};
      if (visible) begin
        graph.compute();
        return graph;
      end
    end
    fail($sformatf("%s: no histogram seed shows %0d samples", name, samples));
    return graph;
  endfunction

  function automatic tile_job empty_job(string name, int unsigned count);
    bit [31:0] base = random_base();
    tile_job graph = new(name, base, count, 32'h0);
    graph.build();
    return graph;
  endfunction

  // runs

  bit [255:0] file_beats[0:16383];

  function automatic void require_file(string path);
    int file = $fopen(path, "r");
    if (file == 0) fail({"cannot read ", path});
    $fclose(file);
  endfunction

  task automatic run_workload();
    string directory = "tests/cases/workload/";
    bit [31:0] config_words[0:7];
    bit [31:0] expect_words[0:7];
    bit [31:0] labels[0:4096];
    bit [31:0] sentinel = 32'hDEAD_BEEF;
    bit [255:0] beat_sentinel = {8{32'hDEAD_BEEF}};
    tile_job graph;
    real ratio;

    // a sentinel after the last expected line catches short and long files
    foreach (config_words[i]) config_words[i] = sentinel;
    foreach (expect_words[i]) expect_words[i] = sentinel;
    foreach (labels[i]) labels[i] = sentinel;
    require_file({directory, "config.hex"});
    $readmemh({directory, "config.hex"}, config_words);
    require_file({directory, "expect.hex"});
    $readmemh({directory, "expect.hex"}, expect_words);
    for (int i = 0; i < 8; i++) begin
      if ((i < 5) == (config_words[i] == sentinel)) fail("config.hex does not hold exactly 5 words");
      if ((i < 4) == (expect_words[i] == sentinel)) fail("expect.hex does not hold exactly 4 words");
    end
    if (config_words[1] == 0 || config_words[1] > 4096 || config_words[2] > 16383 || config_words[3] > 16383)
      fail("config.hex holds a count out of range");
    graph = new("workload", config_words[0], config_words[1], config_words[4]);

    foreach (file_beats[i]) file_beats[i] = beat_sentinel;
    require_file({directory, "pass1.hex"});
    $readmemh({directory, "pass1.hex"}, file_beats);
    for (int unsigned i = 0; i <= config_words[2]; i++) begin
      if ((i < config_words[2]) == (file_beats[i] == beat_sentinel))
        fail($sformatf("pass1.hex does not hold exactly %0d beats", config_words[2]));
      if (i < config_words[2]) graph.load_beat(1'b0, file_beats[i]);
    end
    foreach (file_beats[i]) file_beats[i] = beat_sentinel;
    require_file({directory, "pass2.hex"});
    $readmemh({directory, "pass2.hex"}, file_beats);
    for (int unsigned i = 0; i <= config_words[3]; i++) begin
      if ((i < config_words[3]) == (file_beats[i] == beat_sentinel))
        fail($sformatf("pass2.hex does not hold exactly %0d beats", config_words[3]));
      if (i < config_words[3]) graph.load_beat(1'b1, file_beats[i]);
    end
    graph.compute();

    // the generator's expected results must agree with the bench's own
    require_file({directory, "labels.hex"});
    $readmemh({directory, "labels.hex"}, labels);
    for (int unsigned i = 0; i <= graph.count; i++) begin
      if ((i < graph.count) == (labels[i] == sentinel))
        fail($sformatf("labels.hex does not hold exactly %0d labels", graph.count));
      if (i < graph.count && labels[i] != graph.label[i])
        fail($sformatf("labels.hex gives vertex %0d label %08h, the bench computes %08h", i, labels[i], graph.label[i]));
    end
    if (expect_words[0] != graph.out_of_tile || expect_words[1] != graph.handled ||
        expect_words[2] != graph.dominant || expect_words[3] != graph.collisions)
      fail($sformatf("expect.hex holds %08h %08h %08h %08h, the bench computes %08h %08h %08h %08h",
                     expect_words[0], expect_words[1], expect_words[2], expect_words[3],
                     graph.out_of_tile, graph.handled, graph.dominant, graph.collisions));

    run_job(graph, 4000);

    $display("FIGURE workload_cycles %0d", job_cycles);
    if (job_cycles > WORKLOAD_CYCLES_MAX)
      fail($sformatf("workload took %0d cycles, above the limit of %0d", job_cycles, WORKLOAD_CYCLES_MAX));
    ratio = real'(graph.pass2_beats) / real'(last_pass2_cycle - first_pass2_cycle + 1);
    $display("workload pass 2: %0d beats in %0d cycles with edge_valid held high, %0.3f beats a cycle",
             graph.pass2_beats, last_pass2_cycle - first_pass2_cycle + 1, ratio);
    if (ratio < FILTER_RATIO_MIN)
      fail($sformatf("filter took %0.3f beats a cycle in pass 2, below %0.2f", ratio, FILTER_RATIO_MIN));
    status_check_idle("workload: idle");
  endtask

  task automatic run_random();
    tile_job graph;
    edge_gap_percent = 5 + random_below(30);
    label_ready_percent = 40 + random_below(50);
    fab_out_ready_percent = 30 + random_below(60);
    fab_in_gap_percent = 10 + random_below(50);

    graph = random_job("random tile, count not a multiple of 4", 1001 + 2 * random_below(500), 3);
    run_job(graph, 1500);
    case (run_seed % 3)
      0: graph = random_job("random tile, small count", 301 + random_below(60), 6);
      1: graph = random_job("random tile, full size", 4096, 4);
      default: begin
        graph = random_job("random tile, pass 1 with complete lists", 2050 + random_below(100), 2);
        graph.full_pass1 = 1'b1;
        graph.build();
      end
    endcase
    run_job(graph, 2000);
    graph = random_job("random tile", 1500 + random_below(2597), 1);
    run_job(graph, 3000);

    graph = few_samples_job("small tile, few histogram samples", run_seed == 1 ? 1 : 2 + random_below(23));
    run_job(graph, 500);
    status_check_idle("random: idle");
  endtask

  task automatic run_hooks();
    edge_gap_percent = 0;
    label_ready_percent = 100;
    fab_out_ready_percent = 100;
    fab_in_gap_percent = 0;
    // each seed runs half of the jobs, which are built the same way for every seed
    if (run_seed % 2 == 1) begin
      run_job(star_job("star into each group's highest vertex"));
      run_job(chain_job("ascending chains", 601, 40, 1'b0));
      run_job(chain_job("scrambled chains", 1999, 96, 1'b1));
      label_ready_percent = 70;
      run_job(last_job_idle_lane("last job to an idle lane"), 2500);
      run_job(stale_dominant_job("dominant root hooked in Filter"), 2500);
    end else begin
      run_job(lane_stall_job("lookups holding the bank of remote finds"));
      run_job(near_root_job("parents one bit from a cached root"));
      label_ready_percent = 70;
      run_job(same_bin_job("same-bin histogram roots"));
      run_job(filter_hook_job("hooks in Filter beside lookups", 1'b0), 1500);
      run_job(filter_hook_job("local and remote hooks in Filter beside lookups", 1'b1), 1500);
    end

    // packets at the end of short jobs, half for each seed
    fab_in_gap_percent = 0;
    fab_out_ready_percent = 100;
    label_ready_percent = 100;
    if (run_seed % 2 == 1) begin
      run_status_at_end();
    end else begin
      run_start_at_end();
      run_start_before_done();
    end
    run_done_behind_next_job(3, 157);
    run_done_behind_next_job(2, 67);
    status_check_idle("hooks: idle");
  endtask

  task automatic run_packets();
    tile_job graph;
    longint unsigned cycles_default;
    fab_in_gap_percent = 20;
    fab_out_ready_percent = 60;
    status_check_idle("packets: after reset");

    // a STATUS_REQ right behind a refused START or a malformed packet, with no gap or stall
    fab_in_gap_percent = 0;
    fab_out_ready_percent = 100;
    for (int unsigned round = 1; round <= 3; round++) begin
      push_start(32'h0000_7000, 32'd0, 32'd1, 32'd2, 32'd5, MARK_REJECTED);
      rejected_expect++;
      status_check_idle($sformatf("packets: STATUS_REQ right behind START %0d with VERTEX_COUNT 0", round));
      wait_core(50);
    end
    push_start(32'h0000_7000, 32'd100, 32'd1, 32'd2, 32'd5, MARK_REJECTED, 56'h0, 11'd1025);
    rejected_expect++;
    status_check_idle("packets: STATUS_REQ right behind a START with HIST_SAMPLES 1025");
    push_beat({8'h37, 56'h0}, 1'b1, MARK_MALFORMED);
    foreach (malformed_options[i]) malformed_options[i]++;
    status_check_idle("packets: STATUS_REQ right behind a malformed packet");
    fab_in_gap_percent = 20;
    fab_out_ready_percent = 60;

    // unknown opcodes
    push_beat(64'h0, 1'b1, MARK_MALFORMED);
    push_beat({8'h37, 56'h12_3456}, 1'b0);
    push_beat(64'h0200_0000_0000_0000, 1'b0);
    push_beat(64'h0100_0000_0000_0000, 1'b1, MARK_MALFORMED);
    push_beat({8'h81, 56'h0}, 1'b0);
    push_beat(64'h1, 1'b0);
    push_beat(64'h2, 1'b0);
    push_beat(64'h3, 1'b1, MARK_MALFORMED);
    foreach (malformed_options[i]) malformed_options[i] += 3;
    settle();
    status_check_idle("packets: unknown opcodes");

    // last flag early, then late, on START and STATUS_REQ
    push_beat(64'h0100_0000_0000_0000, 1'b0);
    push_beat({32'd64, 32'h0001_0000}, 1'b0);
    push_beat({32'd1, 32'd1}, 1'b1, MARK_MALFORMED);
    push_start(32'h0002_0000, 32'd64, 32'd1, 32'd1, 32'd7);
    fab_queue[$].last = 1'b0;
    push_beat(64'h0100_0000_0000_0000, 1'b0);
    push_beat(64'h0200_0000_0000_0000, 1'b1, MARK_MALFORMED);
    push_beat({8'h02, 56'h0}, 1'b0);
    push_beat({8'h02, 56'h0}, 1'b1, MARK_MALFORMED);
    foreach (malformed_options[i]) malformed_options[i] += 3;
    settle();
    status_check_idle("packets: early and late last flags");

    // STARTs with bad fields
    push_start(32'h0003_0800, 32'd100, 32'd1, 32'd1, 32'd1, MARK_REJECTED);
    push_start(32'h0003_0000, 32'd0, 32'd1, 32'd1, 32'd1, MARK_REJECTED);
    push_start(32'h0003_0000, 32'd4097, 32'd1, 32'd1, 32'd1, MARK_REJECTED);
    push_start(32'h0003_0000, 32'h8000_0800, 32'd1, 32'd1, 32'd1, MARK_REJECTED);
    rejected_expect += 4;
    settle();
    status_check_idle("packets: bad STARTs");

    // HIST_SAMPLES above 1,024, every other field good
    push_start(32'h0003_0000, 32'd100, 32'd1, 32'd1, 32'd1, MARK_REJECTED, 56'h0, 11'd1025);
    push_start(32'h0003_0000, 32'd100, 32'd1, 32'd1, 32'd1, MARK_REJECTED, 56'h0, 11'd1536, 21'h0A_5A3C);
    push_start(32'h0003_0000, 32'd100, 32'd1, 32'd1, 32'd1, MARK_REJECTED, 56'h0, 11'd2047);
    rejected_expect += 3;
    settle();
    status_check_idle("packets: HIST_SAMPLES above 1,024");

    // header bits and beat 3 bits 63 to 43 ignored, START while busy with too many samples as
    // well (one rejection), malformed packet during a job, which starts right behind a START
    // rejected for its HIST_SAMPLES
    graph = light_job("header bits set, START and junk while busy");
    graph.seed = 0;
    graph.samples = 11'd1024;
    graph.build();
    push_start(graph.base, graph.count, graph.pass1_beats, graph.pass2_beats, 32'd1, MARK_REJECTED, 56'h0, 11'd1025);
    rejected_expect++;
    start_job(graph, 1'b1);
    while (edges_taken < graph.pass1_beats / 2) @(posedge clk_core);
    push_start(graph.base, graph.count, graph.pass1_beats, graph.pass2_beats, 32'd5, MARK_REJECTED, 56'h0, 11'd1500);
    push_beat({8'h44, 56'h0}, 1'b1, MARK_MALFORMED);
    rejected_expect++;
    foreach (malformed_options[i]) malformed_options[i]++;
    wait_fabric_sent();
    wait_core(200);
    status_check_job();
    wait_phase(5);
    fab_in_gap_percent = 0;
    fab_out_ready_percent = 100;
    push_start(graph.base, graph.count, graph.pass1_beats, graph.pass2_beats, 32'd3, MARK_REJECTED);
    rejected_expect++;
    status_check_job();
    fab_in_gap_percent = 20;
    fab_out_ready_percent = 60;
    push_start(32'h0004_0000, 32'd100, 32'd1, 32'd1, 32'd1, MARK_REJECTED);
    rejected_expect++;
    wait_fabric_sent();
    wait_core(40);
    status_check_job();
    finish_job();
    status_check_idle("packets: after the job");

    // the same job again: the job's counters restart, MALFORMED and REJECTED do not
    graph.samples = 11'd0;
    graph.compute();
    run_job(graph, 1000);

    // with every candidate taken, HIST_SAMPLES 0 and 1,024 run alike, and one sample is
    // 2 x 1,023 cycles shorter
    graph = empty_job("no edges", 4093);
    if (graph.hist_draws != graph.hist_samples()) fail("no edges: the histogram seed rejects a candidate");
    fab_in_gap_percent = 0;
    fab_out_ready_percent = 100;
    start_job(graph);
    status_check_started();
    fab_in_gap_percent = 20;
    fab_out_ready_percent = 60;
    finish_job();
    cycles_default = done_cycles;
    graph.name = "no edges, HIST_SAMPLES 1024";
    graph.samples = 11'd1024;
    graph.compute();
    run_job(graph);
    if (done_cycles != cycles_default)
      fail($sformatf("%s: CYCLES %0d, HIST_SAMPLES 0 took %0d", graph.name, done_cycles, cycles_default));
    graph.name = "no edges, HIST_SAMPLES 1";
    graph.samples = 11'd1;
    graph.compute();
    run_job(graph);
    if (done_cycles + histogram_cycles_full(HIST_SAMPLES) - histogram_cycles_full(1) != cycles_default)
      fail($sformatf("%s: CYCLES %0d, so Histogram took %0d cycles, expected %0d", graph.name, done_cycles,
                     longint'(done_cycles) + histogram_cycles_full(HIST_SAMPLES) - cycles_default,
                     histogram_cycles_full(1)));
    status_check_idle("packets: end");
  endtask

  // a job short enough to end many times in one run
  function automatic tile_job short_job(string name, int unsigned count);
    tile_job graph = random_job(name, count, 2);
    graph.samples = 11'(1 + random_below(8));
    graph.compute();
    return graph;
  endfunction

  task automatic wait_last_label();
    longint unsigned limit = core_cycle + JOB_CYCLES_MAX;
    while (!(labels_taken + 1 == label_beats && label_valid === 1'b1)) begin
      @(posedge clk_core);
      if (core_cycle > limit) fail($sformatf("%s: last label beat not offered", job.name));
    end
  endtask

  // STATUS_REQ taken a few ns before label_ready rises for the last label beat, over a sweep of
  // clk_core cycles, since the window is narrower than a cycle and the clocks' phase is random
  task automatic run_status_at_end();
    tile_job graph;
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    for (int unsigned delay = 0; delay < 8; delay++) begin
      graph = short_job($sformatf("STATUS_REQ taken %0d cycles before the last label beat", delay),
                        100 + random_below(101));
      start_job(graph);
      label_pause_at = label_beats - 1;
      wait_last_label();
      status_request();
      while (!status_request_taken) @(posedge clk_fab);
      wait_core(delay);
      label_pause_at = -1;
      status_reply(reply, request_cycle, reply_cycle);
      if (reply[55:48] != 0) check_status_job(reply, request_cycle, reply_cycle);
      finish_job();
      if (reply[55:48] == 0) check_status_idle(reply, graph.name);
    end
  endtask

  // The next job's START taken a few ns before the last label beat, over the same sweep. A
  // START decoded before the job's end is rejected and sent again. One decoded after it starts
  // the next job, which must not change the DONE of this one.
  task automatic run_start_at_end();
    tile_job next;
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    start_job(short_job("START sweep, first job", 100 + random_below(101)));
    for (int unsigned delay = 0; delay < 8; delay++) begin
      next = short_job($sformatf("START taken %0d cycles before the last label beat", delay),
                       100 + random_below(101));
      label_pause_at = label_beats - 1;
      wait_last_label();
      send_next_start(next);
      while (!next_started) @(posedge clk_fab);
      wait_core(delay);
      label_pause_at = -1;
      while (labels_taken < label_beats) @(posedge clk_core);
      status_query(reply, request_cycle, reply_cycle);
      if (reply[55:48] == 0) begin
        // a START refused in the job's last cycle may be counted after the DONE is built
        $display("%s: rejected, sent again", next.name);
        rejected_expect++;
        rejected_late = 1;
        finish_job();
        check_status_idle(reply, $sformatf("%s, rejected", next.name));
        start_job(next);
      end else begin
        finish_job();
        take_next_job();
        check_status_job(reply, request_cycle, reply_cycle);
      end
    end
    finish_job();
  endtask

  // the DONE held behind three STATUS replies while the next job starts
  task automatic run_start_before_done();
    tile_job graph = short_job("DONE held behind STATUS replies", 100 + random_below(201));
    tile_job next = short_job("START before the last DONE left", 100 + random_below(201));
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    start_job(graph);
    label_pause_at = label_beats - 1;
    wait_last_label();
    fab_out_pause_at = 0;
    repeat (3) status_request();
    wait_fabric_sent();
    wait_core(20);
    label_pause_at = -1;
    while (labels_taken < label_beats) @(posedge clk_core);

    wait_core(50 + random_below(201));
    send_next_start(next);
    while (!next_started) @(posedge clk_fab);
    wait_core(50);
    fab_out_pause_at = -1;
    repeat (3) begin
      status_reply(reply, request_cycle, reply_cycle);
      check_status_job(reply, request_cycle, reply_cycle);
    end
    finish_job();
    take_next_job();
    status_check_job();
    finish_job();
  endtask

  // a job whose labels are all taken gives way to the next before its DONE has come, which is
  // checked against it as it arrives
  function automatic void leave_job();
    if (labels_taken != label_beats) fail($sformatf("%s: left before its last label beat", job.name));
    job_active = 1'b0;
  endfunction

  // The DONE held behind STATUS replies until the next job has ended, so that two DONEs wait at
  // once. Each must leave whole, in order, with its own job's values. With three replies ahead the
  // first DONE has not started when the next job ends, and with two it has. A START sent while the
  // next job waits for the first DONE to leave finds that job still running and is rejected.
  task automatic run_done_behind_next_job(int unsigned replies, int unsigned next_count);
    tile_job graph = short_job($sformatf("DONE held behind %0d replies", replies), 117);
    tile_job next = short_job($sformatf("job ended behind the last DONE, %0d replies", replies), next_count);
    bit [255:0] reply;
    longint unsigned request_cycle;
    longint unsigned reply_cycle;
    start_job(graph);
    label_pause_at = label_beats - 1;
    wait_last_label();
    fab_out_pause_at = 0;
    repeat (replies) status_request();
    wait_fabric_sent();
    wait_core(100);
    label_pause_at = -1;
    while (labels_taken < label_beats) @(posedge clk_core);
    leave_job();

    wait_core(50 + random_below(201));
    send_next_start(next);
    while (!next_started) @(posedge clk_fab);
    take_next_job();
    while (labels_taken < label_beats) @(posedge clk_core);
    wait_core(20);
    push_start(next.base, next.count, next.pass1_beats, next.pass2_beats, next.seed, MARK_REJECTED);
    rejected_expect++;
    wait_fabric_sent();
    wait_core(30 + random_below(101));
    fab_out_pause_at = -1;
    repeat (replies) begin
      status_reply(reply, request_cycle, reply_cycle);
      if (reply[55:48] != 7) fail($sformatf("%s: STATUS reply in phase %0d, expected 7", graph.name, reply[55:48]));
    end
    finish_job();
    status_check_idle($sformatf("DONEs behind %0d replies", replies));
  endtask

  real reset_offsets[6] = '{0.0, 0.13, 0.37, 0.5, 0.81, 0.99};

  function automatic real reset_offset(int unsigned index);
    return reset_offsets[(index + run_seed) % 6];
  endfunction

  // rst_core_n alone, the fabric side running on
  task automatic run_reset_core();
    tile_job graph;
    int unsigned threshold;
    int unsigned phases[$];
    int unsigned count = 0;
    edge_gap_percent = 10;
    label_ready_percent = 70;
    fab_out_ready_percent = 80;
    fab_in_gap_percent = 10;

    // heavy Sample with an input packet open, whose last beats must be discarded
    graph = heavy_job("heavy Sample before core reset");
    start_job(graph);
    threshold = graph.pass1_beats / 2 + random_below(graph.pass1_beats / 4);
    while (edges_taken < threshold) @(posedge clk_core);
    push_beat(64'h0100_0000_0000_0000, 1'b0);
    push_beat({32'd4096, graph.base}, 1'b0);
    wait_fabric_sent();
    if (!host_packet_open) fail("fab_in packet not open before the reset");
    pulse_reset(1'b1, 1'b0, reset_offset(count++), min_reset_ns);
    push_beat({32'h0201_0000, 32'h0200_0000}, 1'b0);
    push_beat({8'h02, 56'h0}, 1'b1);
    status_check_idle("core reset with an input packet open");
    run_job(light_job("after core reset in Sample"), 1500);

    // an output packet cut in Compress or Histogram, then other phases, each reset
    // followed by a START in the first cycle after it
    // the Filter of a light job is too short for a reset to land in it
    phases = run_seed % 2 == 1 ? '{3, 7, 1} : '{4, 6, 5};
    foreach (phases[p]) begin
      if (p == 0) graph = heavy_job($sformatf("heavy job, core reset in phase %0d", phases[p]));
      else if (phases[p] == 5) graph = small_job($sformatf("core reset in phase %0d", phases[p]));
      else graph = light_job($sformatf("core reset in phase %0d", phases[p]));
      start_job(graph);
      if (phases[p] == 7) begin
        while (labels_taken < 10) @(posedge clk_core);
      end else if (phases[p] == 1) begin
        while (!job_started) @(posedge clk_fab);
        wait_core(30 + random_below(100));
      end else begin
        wait_phase(phases[p]);
      end
      if (p == 0) begin
        fab_out_pause_at = 2;
        status_request();
        while (out_position < 2) @(posedge clk_fab);
      end
      fork
        pulse_reset(1'b1, 1'b0, reset_offset(count++), min_reset_ns + real'(random_below(8)));
      join_none
      start_during_reset(light_job($sformatf("START at the end of core reset in phase %0d", phases[p])));
      fab_out_pause_at = -1;
      finish_job();
      if (p == 0 && abort_count != 1) fail("no ABORT beat closed the packet cut by the core reset");
    end
    status_check_idle("reset_core: end");
  endtask

  // rst_fab_n alone, mid-packet in both directions, with the job running on
  task automatic run_reset_fab();
    tile_job graph;
    int unsigned count = 0;
    fab_out_ready_percent = 70;
    fab_in_gap_percent = 10;
    label_ready_percent = 80;

    // input packet open while idle, then START in the first cycle after the reset
    push_beat({8'h01, 56'h0}, 1'b0);
    push_beat({32'd4096, 32'h0001_0000}, 1'b0);
    wait_fabric_sent();
    pulse_reset(1'b0, 1'b1, reset_offset(count++), min_reset_ns);
    run_job(light_job("START at the end of fabric reset, input packet cut"), 2000);

    // output packet cut in Sample, the job goes on
    graph = random_job("job through fabric resets", 4096, 3);
    start_job(graph);
    while (edges_taken < graph.pass1_beats / 3) @(posedge clk_core);
    fab_out_pause_at = 2;
    status_request();
    while (out_position < 2) @(posedge clk_fab);
    pulse_reset(1'b0, 1'b1, reset_offset(count++), min_reset_ns);
    fab_out_pause_at = -1;
    status_check_job();
    wait_phase(5);

    // input packet cut in Filter
    push_beat({8'h01, 56'h0}, 1'b0);
    wait_fabric_sent();
    pulse_reset(1'b0, 1'b1, reset_offset(count++), min_reset_ns + 3.0);
    status_check_job();
    finish_job();
    status_check_idle("reset_fab: after the job");

    // fabric reset in Output
    graph = light_job("fabric reset in Output");
    start_job(graph);
    while (labels_taken < 20) @(posedge clk_core);
    pulse_reset(1'b0, 1'b1, reset_offset(count++), min_reset_ns);
    finish_job();
    run_job(light_job("after fabric reset in Output"), 2000);
  endtask

  // both resets at the minimum length
  task automatic run_reset_both();
    tile_job graph;
    int unsigned count = 0;
    label_ready_percent = 90;
    fab_out_ready_percent = 90;

    // random point of a job
    graph = random_job("both resets at a random point", 1500 + random_below(2500), 2);
    start_job(graph);
    while (!job_started) @(posedge clk_fab);
    wait_core(random_below(6000));
    pulse_reset(1'b1, 1'b1, reset_offset(count++), min_reset_ns);
    status_check_idle("both resets at a random point");
    run_job(light_job("after both resets at a random point"));

    // each cycle of a START, or of a STATUS_REQ and its reply, crossing between the clocks
    for (int unsigned delay = 0; delay < 7; delay++) begin
      if (run_seed % 2 == 1) begin
        start_job(small_job($sformatf("START cut %0d cycles after its last beat", delay)));
        while (!job_started) @(posedge clk_fab);
      end else begin
        status_request();
        while (!status_request_taken) @(posedge clk_fab);
      end
      repeat (delay) @(posedge clk_fab);
      fork
        pulse_reset(1'b1, 1'b1, reset_offset(count++), min_reset_ns, 1'b1);
      join_none
      start_during_reset(light_job($sformatf("START at the end of both resets, cut after %0d cycles", delay)));
      finish_job();
    end
    status_check_idle("reset_both: end");
  endtask

  // checks and drivers, one process for each clock edge

  always @(posedge clk_core) begin
    if (core_cycle > run_cycles_max) fail($sformatf("watchdog: run passed %0d cycles", run_cycles_max));
    core_port_check();
    edge_sample();
    label_sample();
  end

  always @(negedge clk_core) begin
    edge_drive();
    label_ready = random_percent(label_ready_percent);
    if (label_pause_at >= 0 && labels_taken >= label_pause_at) label_ready = 1'b0;
  end

  always @(posedge clk_fab) begin
    fab_port_check();
    fabric_take();
    fabric_out_sample();
  end

  always @(negedge clk_fab) begin
    fabric_drive();
    fabric_ready_drive();
  end

  // test sequence

  initial begin
    string period_text;

    // the design's own assertions wait until both resets have acted, since a random start state
    // holds arbitrary values until then
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if ($value$plusargs("period_ns=%s", period_text)) core_period = period_text.atoreal();
    if (core_period <= 0.0) fail("bad +period_ns");
    random_seed(run_seed * 32'h0101_0101 + test_name.len() * 7919 + test_name.getc(0));
    fab_phase = real'(random_below(1000)) / 1000.0 * fab_period;
    min_reset_ns = MIN_RESET_CYCLES * (core_period > fab_period ? core_period : fab_period);
    $display("test %s seed %0d: clk_core %0.3f ns, clk_fab %0.3f ns at phase %0.3f ns",
             test_name, run_seed, core_period, fab_period, fab_phase);

    fork
      core_clock();
      fab_clock();
    join_none

    // both resets from time 0, released in either order
    #(min_reset_ns + real'(random_below(5000)) / 1000.0);
    $asserton;
    if (random_percent(50)) rst_core_n = 1'b1;
    else rst_fab_n = 1'b1;
    #(real'(random_below(3000)) / 1000.0);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_core(4);
    if (!checks_on) fail("reset did not reach both clocks");

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "hooks": run_hooks();
      "packets": run_packets();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_both": run_reset_both();
      default: fail({"unknown test ", test_name});
    endcase

    wait_core(20);
    $display("%s: %0d clk_core cycles", test_name, core_cycle);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
