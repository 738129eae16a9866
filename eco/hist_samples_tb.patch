diff --git a/tb/ccu_tb_pkg.sv b/tb/ccu_tb_pkg.sv
index 0d00ef0..6b07268 100644
--- a/tb/ccu_tb_pkg.sv
+++ b/tb/ccu_tb_pkg.sv
@@ -35,6 +35,7 @@ package ccu_tb_pkg;
     bit [31:0] base;
     bit [31:0] count;
     bit [31:0] seed;
+    bit [10:0] samples;
     bit full_pass1;
 
     // neighbour lists by source, in stored order
@@ -53,9 +54,13 @@ package ccu_tb_pkg;
     bit [31:0] links_max;
     bit [31:0] dominant;
     bit [31:0] collisions;
+    int unsigned hist_draws;
     bit [31:0] pass1_out_of_tile;
     bit [31:0] pass1_handled;
 
+    // roots after pass 1, which the histogram samples
+    bit [31:0] root1[];
+
     local int unsigned union_parent[];
 
     function new(string name, bit [31:0] base, bit [31:0] count, bit [31:0] seed);
@@ -63,9 +68,15 @@ package ccu_tb_pkg;
       this.base = base;
       this.count = count;
       this.seed = seed;
+      this.samples = '0;
       this.full_pass1 = 1'b0;
     endfunction
 
+    // HIST_SAMPLES 0 takes the full 1,024
+    function int unsigned hist_samples();
+      return samples == 0 ? HIST_SAMPLES : 32'(samples);
+    endfunction
+
     function bit in_tile(bit [31:0] id);
       return id[31:12] == base[31:12] && {20'h0, id[11:0]} < count;
     endfunction
@@ -257,14 +268,47 @@ package ccu_tb_pkg;
       end
     endfunction
 
-    function void compute();
-      int unsigned position[$];
-      bit [31:0] root1[];
+    // the histogram of the pass-1 roots for any sample count, with this job's seed
+    function void histogram(int unsigned samples, output bit [31:0] best_root,
+                            output bit [31:0] dropped, output int unsigned draws);
       bit [31:0] table_root[256];
       int unsigned table_count[256];
-      bit [31:0] state;
-      int unsigned best;
-      int unsigned accepted;
+      bit [31:0] state = seed == 0 ? 32'h1 : seed;
+      int unsigned best = 0;
+      int unsigned accepted = 0;
+      foreach (table_count[i]) begin
+        table_count[i] = 0;
+        table_root[i] = 0;
+      end
+      best_root = 0;
+      dropped = 0;
+      draws = 0;
+      while (accepted < samples) begin
+        state = (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'h0);
+        draws++;
+        if ({20'h0, state[11:0]} < count) begin
+          bit [31:0] root = root1[state[11:0]];
+          bit [7:0] bin = root[7:0] ^ {4'h0, root[11:8]};
+          accepted++;
+          if (table_count[bin] == 0) begin
+            table_root[bin] = root;
+            table_count[bin] = 1;
+          end else if (table_root[bin] == root) begin
+            table_count[bin]++;
+          end else begin
+            dropped++;
+            continue;
+          end
+          if (table_count[bin] > best) begin
+            best = table_count[bin];
+            best_root = root;
+          end
+        end
+      end
+    endfunction
+
+    function void compute();
+      int unsigned position[$];
       int unsigned final_dominant;
 
       pass1_beats = pass1.size() / 4;
@@ -297,38 +341,7 @@ package ccu_tb_pkg;
 
       root1 = new[count];
       foreach (root1[i]) root1[i] = vertex(find(i));
-
-      // histogram
-      foreach (table_count[i]) begin
-        table_count[i] = 0;
-        table_root[i] = 0;
-      end
-      state = seed == 0 ? 32'h1 : seed;
-      best = 0;
-      accepted = 0;
-      collisions = 0;
-      dominant = 0;
-      while (accepted < HIST_SAMPLES) begin
-        state = (state >> 1) ^ (state[0] ? LFSR_TAPS : 32'h0);
-        if ({20'h0, state[11:0]} < count) begin
-          bit [31:0] root = root1[state[11:0]];
-          bit [7:0] bin = root[7:0] ^ {4'h0, root[11:8]};
-          accepted++;
-          if (table_count[bin] == 0) begin
-            table_root[bin] = root;
-            table_count[bin] = 1;
-          end else if (table_root[bin] == root) begin
-            table_count[bin]++;
-          end else begin
-            collisions++;
-            continue;
-          end
-          if (table_count[bin] > best) begin
-            best = table_count[bin];
-            dominant = root;
-          end
-        end
-      end
+      histogram(hist_samples(), dominant, collisions, hist_draws);
 
       // pass 2: every third or later entry joins, whoever skips it
       positions(pass2, position);
diff --git a/tb/ccu_top_tb.sv b/tb/ccu_top_tb.sv
index 12632d3..24046d4 100644
--- a/tb/ccu_top_tb.sv
+++ b/tb/ccu_top_tb.sv
@@ -8,7 +8,8 @@ module ccu_top_tb;
   localparam int unsigned CLOSE_EDGES = 4;
   localparam longint unsigned CYCLES_TOLERANCE = 12;
   localparam longint unsigned INIT_CYCLES_MIN = 256;
-  localparam longint unsigned HISTOGRAM_CYCLES_MIN = 1024;
+  localparam longint unsigned HIST_CYCLES_PER_SAMPLE = 2;
+  localparam longint unsigned HIST_CYCLES_FIXED = 14;
   localparam longint unsigned WORKLOAD_CYCLES_MAX = 30000;
   localparam real FILTER_RATIO_MIN = 0.95;
   localparam longint unsigned JOB_CYCLES_MAX = 120000;
@@ -134,6 +135,7 @@ module ccu_top_tb;
   longint unsigned first_pass2_cycle = 0;
   longint unsigned last_pass2_cycle = 0;
   longint unsigned job_cycles = 0;
+  longint unsigned done_cycles = 0;
   bit done_seen = 1'b0;
   bit [255:0] done_packet = '0;
   int unsigned status_phase_seen = 0;
@@ -279,11 +281,12 @@ module ccu_top_tb;
 
   function automatic void push_start(bit [31:0] base, bit [31:0] count, bit [31:0] pass1_beats,
                                      bit [31:0] pass2_beats, bit [31:0] seed,
-                                     logic [1:0] marker = MARK_NONE, bit [55:0] header_bits = '0);
+                                     logic [1:0] marker = MARK_NONE, bit [55:0] header_bits = '0,
+                                     bit [10:0] samples = '0, bit [20:0] ignored_bits = '0);
     push_beat({8'h01, header_bits}, 1'b0);
     push_beat({count, base}, 1'b0);
     push_beat({pass2_beats, pass1_beats}, 1'b0);
-    push_beat({32'h0, seed}, 1'b1, marker);
+    push_beat({ignored_bits, samples, seed}, 1'b1, marker);
   endfunction
 
   bit fab_in_taken = 1'b0;
@@ -443,6 +446,17 @@ module ccu_top_tb;
     end
   endfunction
 
+  // one candidate drawn a cycle and one sample counted every two cycles
+  function automatic longint unsigned histogram_cycles_min(tile_job graph);
+    longint unsigned samples = HIST_CYCLES_PER_SAMPLE * graph.hist_samples();
+    return samples > graph.hist_draws ? samples : longint'(graph.hist_draws);
+  endfunction
+
+  // every candidate taken, as on a full tile
+  function automatic longint unsigned histogram_cycles_full(int unsigned samples);
+    return HIST_CYCLES_PER_SAMPLE * samples + HIST_CYCLES_FIXED;
+  endfunction
+
   function automatic void edge_beat_taken();
     void'(edge_queue.pop_front());
     edges_taken++;
@@ -454,9 +468,9 @@ module ccu_top_tb;
     if (edges_taken == job.pass1_beats + 1) begin
       longint unsigned previous = job.pass1_beats == 0 ? start_cycle : last_pass1_cycle;
       first_pass2_cycle = core_cycle;
-      if (core_cycle - previous < HISTOGRAM_CYCLES_MIN)
-        fail($sformatf("first pass 2 beat taken %0d cycles after pass 1, before Histogram could end",
-                       core_cycle - previous));
+      if (core_cycle - previous < histogram_cycles_min(job))
+        fail($sformatf("first pass 2 beat taken %0d cycles after pass 1, before Histogram could end (%0d samples, %0d draws)",
+                       core_cycle - previous, job.hist_samples(), job.hist_draws));
     end
     if (edges_taken == job.pass1_beats + job.pass2_beats) last_pass2_cycle = core_cycle;
   endfunction
@@ -708,7 +722,8 @@ module ccu_top_tb;
     job_started = 1'b0;
     job_active = 1'b1;
     push_start(next.base, next.count, next.pass1_beats, next.pass2_beats, next.seed, MARK_START,
-               header_bits_set ? 56'h5A_A5C3_3C0F_F0E1 : 56'h0);
+               header_bits_set ? 56'h5A_A5C3_3C0F_F0E1 : 56'h0, next.samples,
+               header_bits_set ? 21'h15_A5C3 : 21'h0);
   endtask
 
   task automatic finish_job();
@@ -741,9 +756,10 @@ module ccu_top_tb;
     if (done.rejected != rejected_expect)
       fail($sformatf("%s: REJECTED %0d, expected %0d", where, done.rejected, rejected_expect));
 
-    $display("%s: %0d + %0d beats, %0d vertices, %0d cycles, LINKS %0d FILTERED %0d OUT_OF_TILE %0d DOMINANT %08h COLLISIONS %0d",
-             job.name, job.pass1_beats, job.pass2_beats, job.count, job_cycles, done.links, done.filtered,
-             done.out_of_tile, done.dominant, done.collisions);
+    $display("%s: %0d + %0d beats, %0d vertices, %0d samples, %0d cycles, LINKS %0d FILTERED %0d OUT_OF_TILE %0d DOMINANT %08h COLLISIONS %0d",
+             job.name, job.pass1_beats, job.pass2_beats, job.count, job.hist_samples(), job_cycles, done.links,
+             done.filtered, done.out_of_tile, done.dominant, done.collisions);
+    done_cycles = done.cycles;
     idle_expect = done_packet;
     idle_expect[55:48] = 8'h00;
     job_active = 1'b0;
@@ -1015,6 +1031,56 @@ module ccu_top_tb;
     return graph;
   endfunction
 
+  // Few histogram samples on a small tile, which rejects most candidates. Roots 0x000 and 0x101
+  // share bin 0, and 0x010 and 0x111 share bin 0x10, so a sample either counts for the root of its
+  // bin or collides. The seed is drawn until one sample more or fewer, or the full 1,024, would
+  // give another DOMINANT or COLLISIONS.
+  function automatic tile_job few_samples_job(string name, int unsigned samples);
+    int unsigned count = 280 + random_below(200);
+    bit [31:0] base = random_base();
+    tile_job graph = new(name, base, count, 32'h0);
+    int unsigned roots[4] = '{32'h000, 32'h101, 32'h010, 32'h111};
+    int unsigned group_of[];
+    group_of = new[count];
+    for (int unsigned vertex = 0; vertex < count; vertex++) begin
+      int unsigned choice = random_below(4);
+      while (roots[choice] > vertex) choice = random_below(4);
+      group_of[vertex] = choice;
+    end
+    foreach (roots[i]) group_of[roots[i]] = i;
+    foreach (roots[i]) begin
+      int unsigned members[$];
+      for (int unsigned vertex = 0; vertex < count; vertex++) if (group_of[vertex] == i) members.push_back(vertex);
+      graph.add_tree(members);
+    end
+    graph.add_arc(graph.vertex(random_below(count)), graph.outside_vertex(), random_below(3));
+    graph.samples = 11'(samples);
+    graph.build();
+
+    for (int unsigned tries = 0; tries < 1000; tries++) begin
+      bit [31:0] dominant;
+      bit [31:0] collisions;
+      int unsigned draws;
+      bit visible = 1'b1;
+      graph.seed = random_word();
+      graph.histogram(samples, graph.dominant, graph.collisions, draws);
+      for (int unsigned other = samples - 1; other <= samples + 1; other++) begin
+        if (other != samples && other != 0) begin
+          graph.histogram(other, dominant, collisions, draws);
+          visible &= {dominant, collisions} != {graph.dominant, graph.collisions};
+        end
+      end
+      graph.histogram(HIST_SAMPLES, dominant, collisions, draws);
+      visible &= {dominant, collisions} != {graph.dominant, graph.collisions};
+      if (visible) begin
+        graph.compute();
+        return graph;
+      end
+    end
+    fail($sformatf("%s: no histogram seed shows %0d samples", name, samples));
+    return graph;
+  endfunction
+
   function automatic tile_job empty_job(string name, int unsigned count);
     bit [31:0] base = random_base();
     tile_job graph = new(name, base, count, 32'h0);
@@ -1125,6 +1191,9 @@ module ccu_top_tb;
     run_job(graph, 2000);
     graph = random_job("random tile", 1500 + random_below(2597), 1);
     run_job(graph, 3000);
+
+    graph = few_samples_job("small tile, few histogram samples", run_seed == 1 ? 1 : 2 + random_below(23));
+    run_job(graph, 500);
     status_check_idle("random: idle");
   endtask
 
@@ -1154,6 +1223,7 @@ module ccu_top_tb;
 
   task automatic run_packets();
     tile_job graph;
+    longint unsigned cycles_default;
     fab_in_gap_percent = 20;
     fab_out_ready_percent = 60;
     status_check_idle("packets: after reset");
@@ -1194,13 +1264,26 @@ module ccu_top_tb;
     settle();
     status_check_idle("packets: bad STARTs");
 
-    // header bits ignored, START while busy, malformed packet during a job
+    // HIST_SAMPLES above 1,024, every other field good
+    push_start(32'h0003_0000, 32'd100, 32'd1, 32'd1, 32'd1, MARK_NONE, 56'h0, 11'd1025);
+    push_start(32'h0003_0000, 32'd100, 32'd1, 32'd1, 32'd1, MARK_NONE, 56'h0, 11'd1536, 21'h0A_5A3C);
+    push_start(32'h0003_0000, 32'd100, 32'd1, 32'd1, 32'd1, MARK_NONE, 56'h0, 11'd2047);
+    rejected_expect += 3;
+    settle();
+    status_check_idle("packets: HIST_SAMPLES above 1,024");
+
+    // header bits and beat 3 bits 63 to 43 ignored, START while busy with too many samples as
+    // well (one rejection), malformed packet during a job, which starts right behind a START
+    // rejected for its HIST_SAMPLES
     graph = light_job("header bits set, START and junk while busy");
     graph.seed = 0;
+    graph.samples = 11'd1024;
     graph.build();
+    push_start(graph.base, graph.count, graph.pass1_beats, graph.pass2_beats, 32'd1, MARK_NONE, 56'h0, 11'd1025);
+    rejected_expect++;
     start_job(graph, 1'b1);
     while (edges_taken < graph.pass1_beats / 2) @(posedge clk_core);
-    push_start(graph.base, graph.count, graph.pass1_beats, graph.pass2_beats, 32'd5);
+    push_start(graph.base, graph.count, graph.pass1_beats, graph.pass2_beats, 32'd5, MARK_NONE, 56'h0, 11'd1500);
     push_beat({8'h44, 56'h0}, 1'b1);
     rejected_expect++;
     foreach (malformed_options[i]) malformed_options[i]++;
@@ -1217,8 +1300,30 @@ module ccu_top_tb;
     status_check_idle("packets: after the job");
 
     // the same job again: the job's counters restart, MALFORMED and REJECTED do not
+    graph.samples = 11'd0;
+    graph.compute();
     run_job(graph, 1000);
-    run_job(empty_job("no edges", 4093));
+
+    // with every candidate taken, HIST_SAMPLES 0 and 1,024 run alike, and one sample is
+    // 2 x 1,023 cycles shorter
+    graph = empty_job("no edges", 4093);
+    if (graph.hist_draws != graph.hist_samples()) fail("no edges: the histogram seed rejects a candidate");
+    run_job(graph);
+    cycles_default = done_cycles;
+    graph.name = "no edges, HIST_SAMPLES 1024";
+    graph.samples = 11'd1024;
+    graph.compute();
+    run_job(graph);
+    if (done_cycles != cycles_default)
+      fail($sformatf("%s: CYCLES %0d, HIST_SAMPLES 0 took %0d", graph.name, done_cycles, cycles_default));
+    graph.name = "no edges, HIST_SAMPLES 1";
+    graph.samples = 11'd1;
+    graph.compute();
+    run_job(graph);
+    if (done_cycles + histogram_cycles_full(HIST_SAMPLES) - histogram_cycles_full(1) != cycles_default)
+      fail($sformatf("%s: CYCLES %0d, so Histogram took %0d cycles, expected %0d", graph.name, done_cycles,
+                     longint'(done_cycles) + histogram_cycles_full(HIST_SAMPLES) - cycles_default,
+                     histogram_cycles_full(1)));
     status_check_idle("packets: end");
   endtask
 
