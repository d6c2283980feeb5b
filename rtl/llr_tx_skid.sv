// Switch transmit input buffer

module llr_tx_skid #(
  parameter int WIDTH = 289
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,
  input  logic             in_cfg,
  input  logic             data_ok,
  input  logic             cfg_free,
  output logic             cfg_take,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic             in_frame_q;
  logic             in_frame_next;
  logic             cfg_frame_q;
  logic             cfg_frame_next;
  logic             accept;
  logic             cfg_beat;
  logic             cfg_ok;
  logic             data_room;
  logic             start_next;
  logic [1:0]       count_q;
  logic             write_ptr_q;
  logic             read_ptr_q;
  logic             push;
  logic [1:0]       count_next;
  logic [1:0]       entry_gclk;
  logic [WIDTH-1:0] entry_data [2];

  // Hold tready low in reset and raise it one cycle after, while the gate on rst_n
  // drops it in the first cycle of a reset.
  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;

  // Hand a command to the decoder port straight from the pins and drop the rest of its
  // frame, so that it never waits behind data beats that the MAC holds.
  assign cfg_beat = in_frame_q ? cfg_frame_q : in_cfg;
  assign cfg_take = accept && !in_frame_q && in_cfg;
  assign push = accept && !cfg_beat;

  always_comb begin
    count_next = count_q;
    if (push && !out_pop) begin
      count_next = count_q + 2'd1;
    end else if (!push && out_pop) begin
      count_next = count_q - 2'd1;
    end
  end

  // A first beat is taken only when its frame can then pass with no wait but the MAC's.
  // While one kind of frame would have to wait, tready stays low until the offered first
  // beat shows its kind, which the switch holds stable until it is taken.
  assign in_frame_next = accept ? !in_last : in_frame_q;
  assign cfg_frame_next = in_frame_q ? cfg_frame_q : (accept && in_cfg);
  assign cfg_ok = cfg_free && !cfg_take;
  assign data_room = (count_next != 2'd2);
  assign start_next = (data_ok && data_room && cfg_ok)
                      || (in_valid && !in_ready && !in_frame_q && (in_cfg ? cfg_ok : (data_ok && data_room)));

  // pointers and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
      in_frame_q <= 1'b0;
      cfg_frame_q <= 1'b0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= in_frame_next ? (cfg_frame_next || data_room) : start_next;
      in_frame_q <= in_frame_next;
      cfg_frame_q <= cfg_frame_next;
      if (push) begin
        write_ptr_q <= ~write_ptr_q;
      end
      if (out_pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
    end
  end

  // gate each entry on its write
  for (genvar e = 0; e < 2; e++) begin : g_entry
    llr_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_ptr_q == 1'(e))),
      .scan_en (scan_en),
      .gclk    (entry_gclk[e])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_gclk[e]) begin
      entry_q <= in_data;
    end

    assign entry_data[e] = entry_q;
  end

  assign out_valid = (count_q != 2'd0);
  assign out_data = entry_data[read_ptr_q];

endmodule
