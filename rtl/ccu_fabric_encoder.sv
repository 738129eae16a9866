module ccu_fabric_encoder
  import ccu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        done_rst_n,
  input  logic        fifo_open,
  input  logic        scan_en,

  input  logic        fifo_full,
  output logic        fifo_push,
  output logic [64:0] fifo_data,

  input  logic        send_done,
  output logic        done_pending,
  input  logic        status_req,
  output logic        status_pending,

  input  logic [2:0]  st_phase,
  input  logic [15:0] st_malformed,
  input  logic [31:0] st_cycles,
  input  logic [31:0] st_out_of_tile,
  input  logic [31:0] st_links,
  input  logic [31:0] st_filtered,
  input  logic [31:0] st_dominant,
  input  logic [31:0] st_collisions,
  input  logic [31:0] st_rejected,
  input  logic        st_rejected_settling
);

  logic         sending;
  logic         sending_done;
  logic [1:0]   beat_index;
  logic [191:0] payload;

  logic         can_push;
  logic         start_packet;
  logic         choose_done;
  logic         status_held;
  logic         last_beat;
  logic [63:0]  header;

  // job values of the last DONE
  logic [31:0]  done_cycles;
  logic [31:0]  done_out_of_tile;
  logic [31:0]  done_links;
  logic [31:0]  done_filtered;
  logic [31:0]  done_dominant;
  logic [31:0]  done_collisions;

  // A reply waits in the cycle of send_done, so that the DONE then due goes first, and while a
  // refused START has not yet reached REJECTED.
  assign can_push = fifo_open && !fifo_full;
  assign choose_done = done_pending;
  assign status_held = send_done || st_rejected_settling;
  assign start_packet = !sending && (done_pending || (status_pending && !status_held)) && can_push;
  assign last_beat = beat_index == 2'd3;
  assign fifo_push = start_packet || (sending && can_push);

  assign header = choose_done ? {OPC_DONE, 5'd0, PH_IDLE, st_malformed, done_cycles}
                              : {OPC_STATUS, 5'd0, st_phase, st_malformed, st_cycles};
  assign fifo_data = sending ? {last_beat, payload[63:0]} : {1'b0, header};

  // packet sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      sending_done <= 1'b0;
      beat_index <= 2'd0;
      status_pending <= 1'b0;
    end else begin
      if (start_packet) begin
        sending <= 1'b1;
        sending_done <= choose_done;
        beat_index <= 2'd1;
      end else if (sending && can_push) begin
        sending <= !last_beat;
        beat_index <= beat_index + 2'd1;
      end
      status_pending <= status_req || (status_pending && !(start_packet && !choose_done));
    end
  end

  // a DONE cut short by a fabric reset is sent again whole, so its request is cleared only by a core
  // reset or by its own last beat
  always_ff @(posedge clk) begin
    if (!done_rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= send_done || (done_pending && !(sending && sending_done && can_push && last_beat));
    end
  end

  // The job's values are taken as it ends, since its DONE may wait behind a reply or a full FIFO
  // while the next job runs. The sequencer ends no job while a DONE is pending, so one set holds.
  logic done_values_clk;

  ccu_clock_gate u_done_values_gate (
    .clk(clk),
    .enable(send_done),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .gated_clk(done_values_clk)
  );

  always_ff @(posedge done_values_clk) begin
    done_cycles <= st_cycles;
    done_out_of_tile <= st_out_of_tile;
    done_links <= st_links;
    done_filtered <= st_filtered;
    done_dominant <= st_dominant;
    done_collisions <= st_collisions;
  end

  // payload beats, captured with the header
  logic payload_clk;

  ccu_clock_gate u_payload_gate (
    .clk(clk),
    .enable(fifo_push),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (sending) begin
      payload <= {payload[191:128], payload[191:64]};
    end else if (choose_done) begin
      payload <= {done_collisions, st_rejected, done_filtered, done_dominant, done_out_of_tile, done_links};
    end else begin
      payload <= {st_collisions, st_rejected, st_filtered, st_dominant, st_out_of_tile, st_links};
    end
  end

  done_never_overwritten: assert property (@(posedge clk) disable iff (done_rst_n !== 1'b1)
    send_done |-> !done_pending);

endmodule
