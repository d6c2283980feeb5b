// Transmit output mux and MAC register

module llr_tx_mux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,

  input  logic         replay_has_one,
  input  logic         replay_has_two,
  input  logic         replay_has_nine,
  input  logic         replay_has_frame,
  input  logic [255:0] replay_data,
  input  logic [11:0]  replay_seq,
  input  logic         replay_last,
  input  logic [4:0]   replay_bytes,
  output logic         replay_pop,

  input  logic         new_valid,
  input  logic [255:0] new_data,
  input  logic [31:0]  new_keep,
  input  logic         new_last,
  input  logic [11:0]  new_seq,
  input  logic [9:0]   new_addr,
  output logic         new_take,

  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic [13:0]  mac_tx_tuser,
  output logic         st_wr_en,
  output logic [9:0]   st_wr_addr,

  output logic         closing_done,
  output logic         sent_valid,
  output logic [11:0]  sent_after,
  output logic         cnt_tx_frame,
  output logic         cnt_tx_replayed
);

  localparam int BEAT_BITS = 256 + 32 + 1 + 14 + 10;

  // A new-frame beat taken from the output register in cycle t is written to its bank in t + 2. A read
  // that it slips there would have reached the FIFO in t + 7, so the slip is not seen in the count before t + 8.
  localparam logic [2:0] WRITE_WINDOW = 3'd7;

  typedef enum logic [1:0] {
    MODE_BOUNDARY,
    MODE_NEW,
    MODE_REPLAY
  } mode_t;

  mode_t                mode_q;
  logic                 closing_q;
  logic                 drain_q;
  logic                 out_valid_q;
  logic                 out_write_q;
  logic                 out_frame_q;
  logic                 out_replay_q;
  logic                 hold_valid_q;
  logic                 hold_write_q;
  logic                 hold_frame_q;
  logic                 hold_replay_q;
  logic                 sent_valid_q;
  logic [2:0]           write_wait_q;
  logic                 write_quiet;
  logic [11:0]          sent_after_q;
  logic [BEAT_BITS-1:0] out_q;
  logic [BEAT_BITS-1:0] hold_q;
  logic                 accept;
  logic                 out_free;
  logic                 replay_start;
  logic                 push_closing;
  logic                 push_replay;
  logic                 push_new;
  logic                 push;
  logic                 drain;
  logic                 out_fill;
  logic                 beat_frame;
  logic                 beat_replay;
  logic [31:0]          replay_keep;
  logic [BEAT_BITS-1:0] beat;
  logic                 out_gclk;
  logic                 hold_gclk;

  // take a beat only while the hold register is empty
  assign accept = !hold_valid_q;

  // Start a replay frame only when each of its beats will be buffered by the time it is due. Every
  // new-frame beat in the output register in the last 8 cycles can still slip the reads behind it, so the
  // frame waits for 9 beats or all of them unless no such beat is left.
  assign write_quiet = (write_wait_q == 3'd0) && !out_write_q;
  assign replay_start = replay_has_frame || replay_has_nine || (replay_has_two && write_quiet);

  // Discard whole replay frames that have not started once the link leaves UP, because
  // the scheduler still completes the reads of the frame it is on.
  assign drain = (mode_q == MODE_BOUNDARY) && replay_has_one && (drain_q || !link_up);

  // choose the source at a frame boundary, replay first
  always_comb begin
    push_closing = 1'b0;
    push_replay = 1'b0;
    push_new = 1'b0;
    if (accept) begin
      if (closing_q) begin
        push_closing = 1'b1;
      end else begin
        case (mode_q)
          MODE_BOUNDARY: begin
            if (drain_q || !link_up) begin
              push_new = new_valid && !drain;
            end else if (replay_start) begin
              push_replay = 1'b1;
            end else begin
              push_new = new_valid;
            end
          end
          MODE_REPLAY: begin
            push_replay = replay_has_one;
          end
          default: begin
            push_new = new_valid;
          end
        endcase
      end
    end
  end

  assign push = push_closing || push_replay || push_new;
  assign beat_frame = push_new && new_last;
  assign beat_replay = push_replay && replay_last;
  assign replay_pop = push_replay || drain;
  assign new_take = push_new;

  // expand the byte count of a replay beat
  assign replay_keep[0] = 1'b1;

  for (genvar i = 1; i < 32; i++) begin : g_keep
    assign replay_keep[i] = (5'(i) <= replay_bytes);
  end

  // assemble the beat
  always_comb begin
    if (push_replay) begin
      beat = {replay_data, replay_keep, replay_last, 2'b01, replay_seq, 10'd0};
    end else if (push_new) begin
      beat = {new_data, new_keep, new_last, 2'b00, new_seq, new_addr};
    end else begin
      beat = {256'd0, 32'd0, 1'b1, 2'b10, 12'd0, 10'd0};
    end
  end

  // track frames and the closing beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_BOUNDARY;
      closing_q <= 1'b1;
      drain_q <= 1'b0;
    end else begin
      if (push_closing) begin
        closing_q <= 1'b0;
      end
      if (drain) begin
        drain_q <= !replay_last;
      end
      if (push_replay) begin
        mode_q <= replay_last ? MODE_BOUNDARY : MODE_REPLAY;
      end else if (push_new) begin
        mode_q <= new_last ? MODE_BOUNDARY : MODE_NEW;
      end
    end
  end

  assign closing_done = !closing_q;

  // age the last new-frame beat in the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_wait_q <= 3'd0;
    end else if (out_write_q) begin
      write_wait_q <= WRITE_WINDOW;
    end else if (write_wait_q != 3'd0) begin
      write_wait_q <= write_wait_q - 3'd1;
    end
  end

  // output register with a hold register behind it
  // mac_tx_tready only chooses between the two registers and enables loads. Every decision behind it is
  // made from registers or from push, which does not depend on it.
  assign out_free = !out_valid_q || mac_tx_tready;
  assign out_fill = hold_valid_q || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_write_q <= 1'b0;
      out_frame_q <= 1'b0;
      out_replay_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= out_fill;
      out_write_q <= hold_valid_q ? hold_write_q : push_new;
      out_frame_q <= hold_valid_q ? hold_frame_q : beat_frame;
      out_replay_q <= hold_valid_q ? hold_replay_q : beat_replay;
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= out_fill;
    end
  end

  // follow the offered beat's flags while the hold register is empty, whether or not it is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write_q <= 1'b0;
      hold_frame_q <= 1'b0;
      hold_replay_q <= 1'b0;
    end else if (!hold_valid_q) begin
      hold_write_q <= push_new;
      hold_frame_q <= beat_frame;
      hold_replay_q <= beat_replay;
    end
  end

  llr_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_free && out_fill),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  llr_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (push && !out_free),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_q <= hold_valid_q ? hold_q : beat;
  end

  always_ff @(posedge hold_gclk) begin
    hold_q <= beat;
  end

  assign mac_tx_tvalid = out_valid_q;

  assign {mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser, st_wr_addr} = out_q;
  assign st_wr_en = out_write_q;

  // count frames as their last beat leaves
  assign cnt_tx_frame = out_frame_q && mac_tx_tready;
  assign cnt_tx_replayed = out_replay_q && mac_tx_tready;

  // Pass a sent frame to the sequencer a cycle later, with the number after it formed ahead. The sequencer
  // applies it in that cycle, so the frame is still outstanding from the cycle after its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= out_frame_q && mac_tx_tready;
    end
  end

  always_ff @(posedge clk) begin
    sent_after_q <= mac_tx_tuser[11:0] + 12'd1;
  end

  assign sent_valid = sent_valid_q;
  assign sent_after = sent_after_q;

  // Check that a started replay frame always has its next beat buffered. The check waits for the first
  // reset, because the mode register holds its power-up value until then.
`ifndef SYNTHESIS
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      assert (!checks_on || !(mode_q == MODE_REPLAY && accept && !closing_q && !replay_has_one))
        else $error("replay frame found the replay FIFO empty");
    end
  end
`endif

endmodule
