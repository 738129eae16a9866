diff --git a/rtl/ccu_fabric_decoder.sv b/rtl/ccu_fabric_decoder.sv
index 01ac341..f1c15c3 100644
--- a/rtl/ccu_fabric_decoder.sv
+++ b/rtl/ccu_fabric_decoder.sv
@@ -18,6 +18,8 @@ module ccu_fabric_decoder
   output logic [31:0] start_pass1_beats,
   output logic [31:0] start_pass2_beats,
   output logic [31:0] start_seed,
+  output logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last,
+  output logic        start_oversize,
   output logic        status_req,
   output logic [15:0] malformed
 );
@@ -47,6 +49,16 @@ module ccu_fabric_decoder
   assign hold_beat = at_header && is_status_req && beat_last && (status_pending || status_req);
   assign take_beat = beat_valid && !hold_beat;
 
+  // sample count of beat 3, where 0 stands for the most
+  localparam int HIST_LAST_W = $clog2(HIST_SAMPLES);
+  localparam int HIST_FIELD_W = HIST_LAST_W + 1;
+
+  logic [HIST_FIELD_W-1:0] hist_field;
+  logic                    hist_field_ok;
+
+  assign hist_field = beat_data[32 +: HIST_FIELD_W];
+  assign hist_field_ok = hist_field <= HIST_FIELD_W'(HIST_SAMPLES);
+
   // beat register
   assign fifo_pop = fifo_open && !fifo_empty && (!beat_valid || take_beat);
 
@@ -71,10 +83,12 @@ module ccu_fabric_decoder
       beat_index <= 2'd0;
       discarding <= 1'b0;
       start_valid <= 1'b0;
+      start_oversize <= 1'b0;
       status_req <= 1'b0;
       malformed_seen <= 1'b0;
     end else begin
       start_valid <= 1'b0;
+      start_oversize <= 1'b0;
       status_req <= 1'b0;
       malformed_seen <= 1'b0;
       if (take_beat) begin
@@ -91,7 +105,8 @@ module ccu_fabric_decoder
           end
         end else if (beat_index == 2'd3) begin
           beat_index <= 2'd0;
-          start_valid <= beat_last;
+          start_valid <= beat_last && hist_field_ok;
+          start_oversize <= beat_last && !hist_field_ok;
           malformed_seen <= !beat_last;
           discarding <= !beat_last;
         end else if (beat_last) begin
@@ -117,6 +132,7 @@ module ccu_fabric_decoder
       end
       if (beat_index == 2'd3) begin
         start_seed <= beat_data[31:0];
+        start_hist_last <= (hist_field == '0) ? HIST_LAST_W'(HIST_SAMPLES - 1) : HIST_LAST_W'(hist_field - 1'b1);
       end
     end
   end
diff --git a/rtl/ccu_fabric_port.sv b/rtl/ccu_fabric_port.sv
index 6668a25..2b6f1ec 100644
--- a/rtl/ccu_fabric_port.sv
+++ b/rtl/ccu_fabric_port.sv
@@ -27,6 +27,8 @@ module ccu_fabric_port
   output logic [31:0] start_pass1_beats,
   output logic [31:0] start_pass2_beats,
   output logic [31:0] start_seed,
+  output logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last,
+  output logic        start_oversize,
   output logic        status_req,
   input  logic        send_done,
 
@@ -136,6 +138,8 @@ module ccu_fabric_port
     .start_pass1_beats(start_pass1_beats),
     .start_pass2_beats(start_pass2_beats),
     .start_seed(start_seed),
+    .start_hist_last(start_hist_last),
+    .start_oversize(start_oversize),
     .status_req(status_req),
     .malformed(malformed)
   );
diff --git a/rtl/ccu_histogram.sv b/rtl/ccu_histogram.sv
index 4e49bea..d4d9387 100644
--- a/rtl/ccu_histogram.sv
+++ b/rtl/ccu_histogram.sv
@@ -10,6 +10,7 @@ module ccu_histogram
   input  logic start,
   input  logic [ID_W-1:0] seed,
   input  logic [COUNT_W-1:0] count,
+  input  logic [$clog2(HIST_SAMPLES)-1:0] last,
 
   output logic [LANES-1:0] lk_req_valid,
   output logic [LANES-1:0][ADDR_W-1:0] lk_req_addr,
@@ -102,7 +103,7 @@ module ccu_histogram
         end
         if (take) begin
           issued <= issued + 1'b1;
-          if (issued == TALLY_W'(HIST_SAMPLES - 1)) begin
+          if (issued == TALLY_W'(last)) begin
             sampling <= 1'b0;
           end
         end
@@ -263,7 +264,7 @@ module ccu_histogram
       counted <= '0;
     end else if (update_valid) begin
       counted <= counted + 1'b1;
-      if (counted == TALLY_W'(HIST_SAMPLES - 1)) begin
+      if (counted == TALLY_W'(last)) begin
         running <= 1'b0;
         done <= 1'b1;
       end
diff --git a/rtl/ccu_sequencer.sv b/rtl/ccu_sequencer.sv
index 27b508f..cc0e62b 100644
--- a/rtl/ccu_sequencer.sv
+++ b/rtl/ccu_sequencer.sv
@@ -11,6 +11,8 @@ module ccu_sequencer
   input  logic [31:0]      start_pass1_beats,
   input  logic [31:0]      start_pass2_beats,
   input  logic [31:0]      start_seed,
+  input  logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last,
+  input  logic             start_oversize,
   output logic             send_done,
 
   output logic [2:0]       phase,
@@ -23,6 +25,7 @@ module ccu_sequencer
   output logic             sample_active,
   output logic             filter_active,
   output logic [31:0]      hist_seed,
+  output logic [$clog2(HIST_SAMPLES)-1:0] hist_last,
 
   input  logic             beat_accepted,
   output logic             pass_open,
@@ -222,6 +225,8 @@ module ccu_sequencer
   end
 
   // job configuration
+  localparam int HIST_LAST_W = $clog2(HIST_SAMPLES);
+
   logic [31:0] pass2_beats;
   logic [31:0] remaining;
 
@@ -231,12 +236,14 @@ module ccu_sequencer
       ctl_count <= 13'd0;
       ctl_dominant <= 32'd0;
       hist_seed <= 32'd1;
+      hist_last <= HIST_LAST_W'(HIST_SAMPLES - 1);
       pass2_beats <= 32'd0;
     end else begin
       if (start_ok) begin
         ctl_base <= start_base;
         ctl_count <= start_count[12:0];
         hist_seed <= (start_seed == 32'd0) ? 32'd1 : start_seed;
+        hist_last <= start_hist_last;
         pass2_beats <= start_pass2_beats;
       end
       if (phase_end && phase_next == PH_FILTER) begin
@@ -320,7 +327,7 @@ module ccu_sequencer
       credit[l] <= CREDIT_W'(JOB_CREDITS));
   end
 
-  // status counters
+  // status counters, where a START with too many samples comes as a pulse of its own
   logic       start_refused;
   logic       counting;
 
@@ -332,7 +339,7 @@ module ccu_sequencer
       start_refused <= 1'b0;
     end else begin
       sent_count <= sent_now;
-      start_refused <= start_valid && !start_ok;
+      start_refused <= (start_valid && !start_ok) || start_oversize;
     end
   end
 
diff --git a/rtl/ccu_top.sv b/rtl/ccu_top.sv
index 0c32429..5e118d6 100644
--- a/rtl/ccu_top.sv
+++ b/rtl/ccu_top.sv
@@ -76,6 +76,8 @@ module ccu_top
   logic [31:0] start_pass1_beats;
   logic [31:0] start_pass2_beats;
   logic [31:0] start_seed;
+  logic [$clog2(HIST_SAMPLES)-1:0] start_hist_last;
+  logic        start_oversize;
   logic        send_done;
   logic [2:0]  phase;
   logic [31:0] cycles;
@@ -110,6 +112,8 @@ module ccu_top
     .start_pass1_beats(start_pass1_beats),
     .start_pass2_beats(start_pass2_beats),
     .start_seed(start_seed),
+    .start_hist_last(start_hist_last),
+    .start_oversize(start_oversize),
     .status_req(status_req),
     .send_done(send_done),
     .st_phase(phase),
@@ -126,6 +130,7 @@ module ccu_top
   logic             sample_active;
   logic             filter_active;
   logic [31:0]      hist_seed;
+  logic [$clog2(HIST_SAMPLES)-1:0] hist_last;
   logic             beat_accepted;
   logic             pass_open;
   logic [3:0]       sample_job_valid;
@@ -171,6 +176,8 @@ module ccu_top
     .start_pass1_beats(start_pass1_beats),
     .start_pass2_beats(start_pass2_beats),
     .start_seed(start_seed),
+    .start_hist_last(start_hist_last),
+    .start_oversize(start_oversize),
     .send_done(send_done),
     .phase(phase),
     .cycles(cycles),
@@ -181,6 +188,7 @@ module ccu_top
     .sample_active(sample_active),
     .filter_active(filter_active),
     .hist_seed(hist_seed),
+    .hist_last(hist_last),
     .beat_accepted(beat_accepted),
     .pass_open(pass_open),
     .sample_job_valid(sample_job_valid),
@@ -316,6 +324,7 @@ module ccu_top
     .start(hist_start),
     .seed(hist_seed),
     .count(ctl_count),
+    .last(hist_last),
     .lk_req_valid(hist_lookup_valid),
     .lk_req_addr(hist_lookup_address),
     .lk_rsp_valid(lookup_response_valid),
