// Transmit sequencer

module llr_tx_sequencer
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_up,
  input  logic         ack_enable,
  input  logic         flush,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_keep,
  input  logic         in_last,
  output logic         in_pop,
  output logic         data_ok,

  output logic         new_valid,
  output logic [255:0] new_data,
  output logic [31:0]  new_keep,
  output logic         new_last,
  output logic [11:0]  new_seq,
  output logic [9:0]   new_addr,
  input  logic         new_take,
  input  logic         sent_valid,
  input  logic [11:0]  sent_after,

  input  logic         hold_valid,
  input  logic [9:0]   hold_addr,

  input  logic         ack_valid,
  input  logic [11:0]  ack_seq,
  output logic         ack_progress,

  output logic         index_write_valid,
  output logic [8:0]   index_write_seq,
  output logic [23:0]  index_write_entry,

  output logic         tail_valid,
  output logic [8:0]   tail_seq,
  input  logic         tail_grant,
  input  logic [23:0]  tail_entry,

  output logic [11:0]  oldest,
  output logic [11:0]  sent_next,
  output logic         flushing,
  output logic         outstanding,

  output logic         cnt_tx_dropped
);

  // The skid buffer can still hold two beats of earlier frames when a first beat is taken.
  localparam int SKID_BEATS = 2;
  localparam logic [9:0] RING_ROOM_LIMIT = 10'(RING_BEATS - MAX_FRAME_BEATS - SKID_BEATS);
  localparam logic [11:0] INDEX_ROOM_LIMIT = 12'(MAX_OUTSTANDING - 1);

  // frame in progress
  logic        in_frame_q;
  logic        sending_q;
  logic        dropping_q;
  logic [11:0] seq_q;
  logic [8:0]  beats_q;
  logic [9:0]  write_addr_q;
  logic [9:0]  write_addr_next;
  logic [11:0] next_seq_next;
  logic [9:0]  frame_start_q;
  logic [11:0] next_seq_q;
  logic        first;
  logic        take;
  logic        send_beat;
  logic        drop_first;
  logic [4:0]  last_bytes;

  // index write stage
  logic        iw_valid_q;
  logic [11:0] iw_seq_q;
  logic [9:0]  iw_start_q;
  logic [8:0]  iw_beats_q;
  logic [4:0]  iw_bytes_q;

  // outstanding window and ring tail
  logic [11:0] oldest_q;
  logic [11:0] indexed_next_q;
  logic [11:0] sent_next_q;
  logic [11:0] sent_next_now;
  logic        sent_keep_q;
  logic        none_indexed;
  logic [9:0]  tail_q;
  logic [9:0]  tail_used;
  logic [9:0]  hold_used;
  logic        tail_full;
  logic        hold_full;
  logic        tail_stale_q;
  logic        tail_wait_q;
  logic        ring_room;
  logic        index_room;
  logic        flush_now;
  logic        flush_pend_q;

  // acknowledgement pipeline
  logic        ack_pend_q;
  logic [11:0] ack_pend_seq_q;
  logic        ack_check_q;
  logic [11:0] ack_distance_q;
  logic [11:0] ack_span_q;
  logic [11:0] ack_next_oldest_q;
  logic        ack_start;
  logic        ack_apply;

  // classify the beat at the head
  assign first = !in_frame_q;
  assign send_beat = first ? link_up : sending_q;
  assign new_valid = in_valid && send_beat;
  assign drop_first = first && !link_up;
  assign take = send_beat ? new_take : 1'b1;

  assign in_pop = in_valid && take;

  // present the beat to the mux
  assign new_data = in_data;
  assign new_keep = in_keep;
  assign new_last = in_last;
  assign new_seq = first ? next_seq_q : seq_q;
  assign new_addr = write_addr_q;

  // find the bytes of the last beat
  always_comb begin
    last_bytes = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (in_keep[i]) begin
        last_bytes = 5'(i);
      end
    end
  end

  // apply a flush only between frames, and keep it until then
  assign flush_now = (flush || flush_pend_q) && !(in_frame_q && sending_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pend_q <= 1'b0;
    end else begin
      flush_pend_q <= (flush || flush_pend_q) && !flush_now;
    end
  end

  assign flushing = flush_pend_q;

  // number, place and index each frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      sending_q <= 1'b0;
      dropping_q <= 1'b0;
      seq_q <= 12'd0;
      beats_q <= 9'd0;
      write_addr_q <= 10'd0;
      frame_start_q <= 10'd0;
      next_seq_q <= 12'd0;
      iw_valid_q <= 1'b0;
      iw_seq_q <= 12'd0;
      iw_start_q <= 10'd0;
      iw_beats_q <= 9'd0;
      iw_bytes_q <= 5'd0;
    end else begin
      iw_valid_q <= 1'b0;
      if (in_pop) begin
        in_frame_q <= !in_last;
        if (first) begin
          sending_q <= new_take;
          dropping_q <= drop_first;
        end
      end
      if (new_take) begin
        write_addr_q <= write_addr_next;
        beats_q <= first ? 9'd1 : beats_q + 9'd1;
        if (first) begin
          seq_q <= next_seq_q;
        end
        if (in_last) begin
          frame_start_q <= write_addr_next;
          iw_valid_q <= 1'b1;
          iw_seq_q <= new_seq;
          iw_start_q <= frame_start_q;
          iw_beats_q <= first ? 9'd0 : beats_q;
          iw_bytes_q <= last_bytes;
        end
      end
      next_seq_q <= next_seq_next;
      if (flush_now) begin
        next_seq_q <= 12'd0;
      end
    end
  end

  assign write_addr_next = write_addr_q + 10'(new_take);
  assign next_seq_next = next_seq_q + 12'(new_take && first);

  assign index_write_valid = iw_valid_q;
  assign index_write_seq = iw_seq_q[8:0];
  assign index_write_entry = {iw_start_q, {iw_beats_q, iw_bytes_q} + 14'd1};

  // count a dropped frame at its last beat
  assign cnt_tx_dropped = in_pop && in_last && (first ? drop_first : dropping_q);

  // merge acknowledgements, the newest one wins
  assign ack_start = ack_pend_q && ack_enable && !ack_check_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pend_q <= 1'b0;
      ack_pend_seq_q <= 12'd0;
      ack_check_q <= 1'b0;
      ack_distance_q <= 12'd0;
      ack_span_q <= 12'd0;
      ack_next_oldest_q <= 12'd0;
    end else begin
      ack_check_q <= 1'b0;
      if (ack_valid && ack_enable) begin
        ack_pend_q <= 1'b1;
        ack_pend_seq_q <= ack_seq;
      end else if (ack_start || !ack_enable) begin
        ack_pend_q <= 1'b0;
      end
      if (ack_start) begin
        ack_check_q <= 1'b1;
        ack_distance_q <= ack_pend_seq_q - oldest_q;
        ack_span_q <= sent_next_now - oldest_q;
        ack_next_oldest_q <= ack_pend_seq_q + 12'd1;
      end
    end
  end

  // free frames up to the acknowledged number when it is outstanding
  assign ack_apply = ack_check_q && ack_enable && (ack_distance_q < ack_span_q);
  assign ack_progress = ack_apply;
  assign none_indexed = (oldest_q == indexed_next_q);

  // A frame is outstanding only once its last beat has left on mac_tx, while the ring
  // tail follows the index, which is written earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q <= 12'd0;
      indexed_next_q <= 12'd0;
      sent_next_q <= 12'd0;
    end else if (flush_now) begin
      oldest_q <= 12'd0;
      indexed_next_q <= 12'd0;
      sent_next_q <= 12'd0;
    end else begin
      if (ack_apply) begin
        oldest_q <= ack_next_oldest_q;
      end
      if (iw_valid_q) begin
        indexed_next_q <= iw_seq_q + 12'd1;
      end
      sent_next_q <= sent_next_now;
    end
  end

  // apply a frame sent in the cycle before, unless a flush or a stopped link came with it
  assign sent_next_now = (sent_valid && sent_keep_q) ? sent_after : sent_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_keep_q <= 1'b0;
    end else begin
      sent_keep_q <= ack_enable && !flush_now;
    end
  end

  // follow the start of the oldest frame
  assign tail_valid = tail_stale_q && !tail_wait_q && !none_indexed && !ack_apply && !flush_now;
  assign tail_seq = oldest_q[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= 10'd0;
      tail_stale_q <= 1'b0;
      tail_wait_q <= 1'b0;
    end else if (flush_now) begin
      tail_q <= frame_start_q;
      tail_stale_q <= 1'b0;
      tail_wait_q <= 1'b0;
    end else if (tail_wait_q) begin
      // An ACK in the cycle of the return only makes the start older than the new oldest
      // frame, so keep it and look up again. Dropping it starves the tail at one ACK every
      // second cycle.
      tail_q <= tail_entry[23:14];
      tail_stale_q <= ack_apply;
      tail_wait_q <= 1'b0;
    end else if (ack_apply) begin
      tail_stale_q <= 1'b1;
    end else if (none_indexed) begin
      tail_q <= iw_valid_q ? iw_start_q : frame_start_q;
      tail_stale_q <= 1'b0;
    end else if (tail_valid && tail_grant) begin
      tail_wait_q <= 1'b1;
    end
  end

  // Measure the ring from the older of the tail and a replay still reading, so a frame
  // freed during its replay is not overwritten. Equal pointers with frames held mean full.
  assign tail_used = write_addr_next - tail_q;
  assign hold_used = write_addr_next - hold_addr;
  assign tail_full = (tail_used == 10'd0) && !none_indexed;
  assign hold_full = hold_valid && (hold_used == 10'd0);

  // reserve a full frame of ring and one index entry
  assign ring_room = !tail_full && !hold_full && (tail_used <= RING_ROOM_LIMIT)
                     && (!hold_valid || (hold_used <= RING_ROOM_LIMIT));
  assign index_room = ((next_seq_next - oldest_q) <= INDEX_ROOM_LIMIT);

  // Admit data first beats at the switch pins for the next cycle. A link that comes up
  // finds the ring and the index empty.
  assign data_ok = !link_up || (ring_room && index_room);

  assign oldest = oldest_q;
  assign sent_next = sent_next_now;
  assign outstanding = (oldest_q != sent_next_now);

endmodule
