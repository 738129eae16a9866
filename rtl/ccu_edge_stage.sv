module ccu_edge_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_open,
  input  logic         pass_open,
  input  logic         lookup_room,
  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [255:0] edge_data,
  output logic         beat_accepted,
  output logic         in_valid,
  output logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_pop,
  output logic         empty
);

  localparam int DEPTH = 64;

  logic       room;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] stored;
  logic       read;
  logic [2:0] fits;
  logic       input_clk;

  // port handshake
  assign edge_ready = room & pass_open & lookup_room & port_open;
  assign beat_accepted = edge_valid & edge_ready;

  // input register
  ccu_clock_gate u_input_gate (
    .clk(clk),
    .enable(beat_accepted),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= edge_data;
  end

  // one beat a cycle into the four buffers
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    ccu_stage_ram u_ram (
      .clk(clk),
      .write(in_valid),
      .write_address(write_pointer[5:0]),
      .write_data(in_data[64*slot +: 64]),
      .read(read),
      .read_address(read_pointer[5:0]),
      .read_data(out_data[64*slot +: 64])
    );
  end

  // read ahead into the buffer outputs, which hold until the next read
  assign stored = write_pointer - read_pointer;
  assign read = (write_pointer != read_pointer) && (!out_valid || out_pop);

  // room leaves out this cycle's read, which costs one row of depth at most, to keep the stream
  // pop out of the ready path
  assign fits[0] = stored < 7'(DEPTH);
  assign fits[1] = stored < 7'(DEPTH - 1);
  assign fits[2] = stored < 7'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      out_valid <= 1'b0;
      room <= 1'b1;
    end else begin
      in_valid <= beat_accepted;
      if (in_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 7'd1;
        out_valid <= 1'b1;
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
      if (in_valid) begin
        room <= beat_accepted ? fits[2] : fits[1];
      end else begin
        room <= beat_accepted ? fits[1] : fits[0];
      end
    end
  end

  assign empty = !in_valid && (write_pointer == read_pointer) && !out_valid;

  no_write_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> stored < 7'(DEPTH));

  no_pop_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    out_pop |-> out_valid);

endmodule
