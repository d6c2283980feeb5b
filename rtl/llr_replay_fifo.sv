// Replay beat buffer

module llr_replay_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reserve,
  output logic         credit,

  input  logic         side_valid,
  input  logic [11:0]  side_seq,
  input  logic         side_last,
  input  logic [4:0]   side_bytes,

  input  logic         data_valid,
  input  logic [255:0] data,

  output logic         has_one,
  output logic         has_two,
  output logic         has_nine,
  output logic         has_frame,
  output logic [255:0] head_data,
  output logic [11:0]  head_seq,
  output logic         head_last,
  output logic [4:0]   head_bytes,
  input  logic         pop
);

  localparam int DEPTH = 16;
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 256 / SLICES;

  logic [4:0]   reserved_q;
  logic [4:0]   filled_q;
  logic [3:0]   side_ptr_q;
  logic [3:0]   data_ptr_q;
  logic [3:0]   read_ptr_q;
  (* keep *) logic [SLICES-1:0][3:0] read_slice_ptr_q;
  logic [4:0]   filled_next;
  logic [4:0]   ends_q;
  logic [4:0]   ends_next;
  logic         end_in;
  logic         end_out;
  logic [DEPTH-1:0] entry_gclk;
  logic [255:0] entry_data [DEPTH];
  logic [DEPTH-1:0][11:0] entry_seq_q;
  logic [DEPTH-1:0]       entry_last_q;
  logic [DEPTH-1:0][4:0]  entry_bytes_q;

  // count reserved slots and filled beats
  always_comb begin
    filled_next = filled_q;
    if (data_valid && !pop) begin
      filled_next = filled_q + 5'd1;
    end else if (!data_valid && pop) begin
      filled_next = filled_q - 5'd1;
    end
  end

  // count filled beats that end a frame
  assign end_in = data_valid && entry_last_q[data_ptr_q];
  assign end_out = pop && head_last;

  always_comb begin
    ends_next = ends_q;
    if (end_in && !end_out) begin
      ends_next = ends_q + 5'd1;
    end else if (!end_in && end_out) begin
      ends_next = ends_q - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= 5'd0;
      filled_q <= 5'd0;
      ends_q <= 5'd0;
      side_ptr_q <= 4'd0;
      data_ptr_q <= 4'd0;
      read_ptr_q <= 4'd0;
      read_slice_ptr_q <= '0;
      has_one <= 1'b0;
      has_two <= 1'b0;
      has_nine <= 1'b0;
      has_frame <= 1'b0;
    end else begin
      if (reserve && !pop) begin
        reserved_q <= reserved_q + 5'd1;
      end else if (!reserve && pop) begin
        reserved_q <= reserved_q - 5'd1;
      end
      filled_q <= filled_next;
      has_one <= (filled_next != 5'd0);
      has_two <= (filled_next > 5'd1);
      has_nine <= (filled_next > 5'd8);
      ends_q <= ends_next;
      has_frame <= (ends_next != 5'd0);
      if (side_valid) begin
        side_ptr_q <= side_ptr_q + 4'd1;
      end
      if (data_valid) begin
        data_ptr_q <= data_ptr_q + 4'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 4'd1;
        for (int slice = 0; slice < SLICES; slice++) begin
          read_slice_ptr_q[slice] <= read_slice_ptr_q[slice] + 4'd1;
        end
      end
    end
  end

  assign credit = (reserved_q != 5'(DEPTH));

  // write beat attributes at issue
  always_ff @(posedge clk) begin
    if (side_valid) begin
      entry_seq_q[side_ptr_q] <= side_seq;
      entry_last_q[side_ptr_q] <= side_last;
      entry_bytes_q[side_ptr_q] <= side_bytes;
    end
  end

  // gate each data entry on its write
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    llr_clock_gate u_gate (
      .clk     (clk),
      .enable  (data_valid && (data_ptr_q == 4'(e))),
      .scan_en (scan_en),
      .gclk    (entry_gclk[e])
    );

    logic [255:0] entry_q;

    always_ff @(posedge entry_gclk[e]) begin
      entry_q <= data;
    end

    assign entry_data[e] = entry_q;
  end

  // Select each slice of the head word by its own pointer copy
  // The pointer drives a select input in every entry of the 256-bit word. One register placed beside each
  // 32-bit slice keeps that fanout local, where a single register needed a chain of seven buffers.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_head_slice
    assign head_data[slice*SLICE_BITS +: SLICE_BITS] =
      entry_data[read_slice_ptr_q[slice]][slice*SLICE_BITS +: SLICE_BITS];
  end

  // Check the pointer copies once a reset has set them
  // Until then they hold their power-up values, which need not agree.
`ifndef SYNTHESIS
  bit copies_set = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copies_set <= 1'b1;
    end else begin
      assert (!copies_set || read_slice_ptr_q == {SLICES{read_ptr_q}})
        else $error("replay head pointer copies disagree");
    end
  end
`endif

  assign head_seq = entry_seq_q[read_ptr_q];
  assign head_last = entry_last_q[read_ptr_q];
  assign head_bytes = entry_bytes_q[read_ptr_q];

endmodule
