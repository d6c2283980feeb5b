// Retransmit scheduler

module llr_retransmit_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic [7:0]  ack_interval,

  input  logic        candidate_valid,
  input  logic [11:0] candidate_seq,
  input  logic        candidate_timer,

  input  logic [11:0] oldest,
  input  logic [11:0] sent_next,

  output logic        index_valid,
  output logic [8:0]  index_seq,
  input  logic        index_grant,
  input  logic [23:0] index_entry,

  input  logic        credit,
  output logic        reserve,
  output logic        side_valid,
  output logic [11:0] side_seq,
  output logic        side_last,
  output logic [4:0]  side_bytes,

  output logic        st_rd_valid,
  output logic [9:0]  st_rd_addr,

  output logic        hold_valid,
  output logic [9:0]  hold_addr
);

  localparam int QUEUE_DEPTH = 8;
  localparam int RECENT_DEPTH = 8;

  // queue of frame numbers
  logic [QUEUE_DEPTH-1:0][11:0] queue_seq_q;
  logic [QUEUE_DEPTH-1:0] queue_used_q;
  logic [2:0]  queue_head_q;
  logic [2:0]  queue_tail_q;
  logic [3:0]  queue_count_q;
  logic        queue_empty;
  logic        queue_full;
  logic [11:0] head_seq;

  // index lookup, prefetched frame and current frame
  logic        lookup_q;
  logic [11:0] lookup_seq_q;
  logic        next_valid_q;
  logic [11:0] next_seq_q;
  logic [9:0]  next_start_q;
  logic [13:0] next_length_q;
  logic        next_multiple_q;
  logic [8:0]  next_last_beat_q;
  logic        entry_multiple;
  logic [8:0]  entry_last_beat;
  logic        current_busy_q;
  logic [11:0] current_seq_q;
  logic [9:0]  current_addr_q;
  logic [13:0] current_length_q;
  logic [8:0]  current_beat_q;
  logic [8:0]  current_last_beat_q;
  logic        current_busy;

  // replays started recently
  logic [RECENT_DEPTH-1:0][11:0] recent_seq_q;
  logic [RECENT_DEPTH-1:0][9:0]  recent_age_q;
  logic [RECENT_DEPTH-1:0]       recent_live_q;
  logic [2:0]  recent_slot_q;
  logic [9:0]  recent_window_q;
  logic        started_q;
  logic        candidate_recent;

  // beat attributes one cycle behind the read
  logic        issued_q;
  logic [11:0] issued_seq_q;
  logic [8:0]  issued_beat_q;
  logic [13:0] issued_length_q;
  logic [13:0] issued_length_less;

  logic        window_wraps;
  logic        candidate_outstanding;
  logic        head_outstanding;
  logic        next_outstanding;
  logic        lookup_outstanding;
  logic        candidate_duplicate;
  logic        candidate_accept;
  logic        lookup_allowed;
  logic        lookup_from_queue;
  logic        lookup_direct;
  logic        queue_push;
  logic        queue_pop;
  logic        start_next;
  logic        start_direct;
  logic        skip_next;
  logic        start_ready;
  logic        issue_current;
  logic        issue;

  assign queue_empty = (queue_count_q == 4'd0);
  assign queue_full = (queue_count_q == 4'(QUEUE_DEPTH));
  assign head_seq = queue_seq_q[queue_head_q];

  // check numbers against the outstanding window [oldest, sent_next)
  // Plain compares in place of the modulo distances, which need a subtract ahead of each compare.
  function automatic logic in_window(input logic [11:0] number, input logic [11:0] low,
                                     input logic [11:0] high, input logic wraps);
    in_window = wraps ? ((number >= low) || (number < high)) : ((number >= low) && (number < high));
  endfunction

  assign window_wraps = (sent_next < oldest);
  assign candidate_outstanding = in_window(candidate_seq, oldest, sent_next, window_wraps);
  assign head_outstanding = in_window(head_seq, oldest, sent_next, window_wraps);
  assign next_outstanding = in_window(next_seq_q, oldest, sent_next, window_wraps);
  assign lookup_outstanding = in_window(lookup_seq_q, oldest, sent_next, window_wraps);

  // refuse a number that is already waiting or being read
  always_comb begin
    candidate_duplicate = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_used_q[i] && (queue_seq_q[i] == candidate_seq)) begin
        candidate_duplicate = 1'b1;
      end
    end
    if (lookup_q && (lookup_seq_q == candidate_seq)) begin
      candidate_duplicate = 1'b1;
    end
    if (next_valid_q && (next_seq_q == candidate_seq)) begin
      candidate_duplicate = 1'b1;
    end
    if ((current_busy || started_q) && (current_seq_q == candidate_seq)) begin
      candidate_duplicate = 1'b1;
    end
  end

  // refuse a NACKed number whose replay started within the window
  always_comb begin
    candidate_recent = 1'b0;
    for (int i = 0; i < RECENT_DEPTH; i++) begin
      if (recent_live_q[i] && (recent_seq_q[i] == candidate_seq)) begin
        candidate_recent = 1'b1;
      end
    end
  end

  // drop a number that finds the queue full, as a lost NACK is repeated by the far end
  // A number that is not outstanding is dropped without a count: the decoder counts stale numbers when
  // it decodes the NACK word, and a number freed since then is not replayed.
  assign candidate_accept = candidate_valid && link_up && candidate_outstanding && !candidate_duplicate
                            && !(candidate_recent && !candidate_timer) && !queue_full;

  // read the index for the queue head, or at once for a new number
  assign lookup_allowed = link_up && !lookup_q && (!next_valid_q || start_ready);
  assign index_valid = lookup_allowed && (!queue_empty || candidate_valid);
  assign index_seq = queue_empty ? candidate_seq[8:0] : head_seq[8:0];
  assign lookup_from_queue = lookup_allowed && !queue_empty && (index_grant || !head_outstanding);
  assign lookup_direct = lookup_allowed && queue_empty && index_grant && candidate_accept;
  assign queue_pop = lookup_from_queue;
  assign queue_push = candidate_accept && !lookup_direct;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      queue_used_q <= '0;
      queue_head_q <= 3'd0;
      queue_tail_q <= 3'd0;
      queue_count_q <= 4'd0;
      lookup_q <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_seq_q[queue_tail_q] <= candidate_seq;
        queue_used_q[queue_tail_q] <= 1'b1;
        queue_tail_q <= queue_tail_q + 3'd1;
      end
      if (queue_pop) begin
        queue_used_q[queue_head_q] <= 1'b0;
        queue_head_q <= queue_head_q + 3'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count_q <= queue_count_q + 4'd1;
      end else if (!queue_push && queue_pop) begin
        queue_count_q <= queue_count_q - 4'd1;
      end
      lookup_q <= (lookup_from_queue && head_outstanding) || lookup_direct;
      lookup_seq_q <= queue_empty ? candidate_seq : head_seq;
    end
  end

  // start frames and issue one store read a cycle
  // The frame stays busy until its last beat is issued. The flag is kept in a register, set at the start
  // when the frame has a second beat.
  assign current_busy = current_busy_q;
  assign issue_current = current_busy && credit;
  assign entry_last_beat = index_entry[13:5] - 9'(index_entry[4:0] == 5'd0);
  assign entry_multiple = (entry_last_beat != 9'd0);

  // drop a frame that an ACK has freed before its reads start
  assign start_ready = !current_busy && next_valid_q && credit;
  assign start_next = start_ready && next_outstanding;
  assign skip_next = next_valid_q && !next_outstanding;
  assign start_direct = !current_busy && !next_valid_q && lookup_q && credit && lookup_outstanding;
  assign issue = issue_current || start_next || start_direct;
  assign reserve = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      current_busy_q <= 1'b0;
      st_rd_valid <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      st_rd_valid <= issue;
      issued_q <= issue;
      if (!link_up || start_next || skip_next) begin
        next_valid_q <= 1'b0;
      end
      if (lookup_q && link_up && lookup_outstanding && !start_direct) begin
        next_valid_q <= 1'b1;
      end
      if (issue_current) begin
        current_busy_q <= (current_beat_q != current_last_beat_q);
      end else if (start_next) begin
        current_busy_q <= next_multiple_q;
      end else if (start_direct) begin
        current_busy_q <= entry_multiple;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_q && !start_direct) begin
      next_seq_q <= lookup_seq_q;
      next_start_q <= index_entry[23:14];
      next_length_q <= index_entry[13:0];
      next_multiple_q <= entry_multiple;
      next_last_beat_q <= entry_last_beat;
    end

    if (issue_current) begin
      st_rd_addr <= current_addr_q;
      current_addr_q <= current_addr_q + 10'd1;
      current_beat_q <= current_beat_q + 9'd1;
    end else if (start_next) begin
      st_rd_addr <= next_start_q;
      current_seq_q <= next_seq_q;
      current_addr_q <= next_start_q + 10'd1;
      current_length_q <= next_length_q;
      current_last_beat_q <= next_last_beat_q;
      current_beat_q <= 9'd1;
    end else if (start_direct) begin
      st_rd_addr <= index_entry[23:14];
      current_seq_q <= lookup_seq_q;
      current_addr_q <= index_entry[23:14] + 10'd1;
      current_length_q <= index_entry[13:0];
      current_last_beat_q <= entry_last_beat;
      current_beat_q <= 9'd1;
    end

    if (issue_current) begin
      issued_seq_q <= current_seq_q;
      issued_beat_q <= current_beat_q;
      issued_length_q <= current_length_q;
    end else if (start_next) begin
      issued_seq_q <= next_seq_q;
      issued_beat_q <= 9'd0;
      issued_length_q <= next_length_q;
    end else if (start_direct) begin
      issued_seq_q <= lookup_seq_q;
      issued_beat_q <= 9'd0;
      issued_length_q <= index_entry[13:0];
    end
  end

  // Keep the last eight started numbers for 2 x ACK_INTERVAL + 64 cycles from the first store read, so the
  // far end's repeat NACK word does not replay a frame again. An entry is written at the end of the cycle of
  // that read, which the started_q term of the duplicate check covers, and lives one cycle less from then.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      started_q <= 1'b0;
      recent_live_q <= '0;
      recent_slot_q <= 3'd0;
    end else begin
      started_q <= start_next || start_direct;
      for (int i = 0; i < RECENT_DEPTH; i++) begin
        if (started_q && (recent_slot_q == 3'(i))) begin
          recent_live_q[i] <= 1'b1;
        end else if (recent_live_q[i]) begin
          recent_live_q[i] <= (recent_age_q[i] != 10'd1);
        end
      end
      if (started_q) begin
        recent_slot_q <= recent_slot_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    recent_window_q <= {1'b0, (ack_interval == 8'd0) ? 8'd1 : ack_interval, 1'b0} + 10'd63;
    for (int i = 0; i < RECENT_DEPTH; i++) begin
      if (started_q && (recent_slot_q == 3'(i))) begin
        recent_seq_q[i] <= current_seq_q;
        recent_age_q[i] <= recent_window_q;
      end else if (recent_live_q[i]) begin
        recent_age_q[i] <= recent_age_q[i] - 10'd1;
      end
    end
  end

  // derive tlast and tkeep of each issued beat
  assign issued_length_less = issued_length_q - 14'd1;
  assign side_valid = issued_q;
  assign side_seq = issued_seq_q;
  assign side_last = (issued_beat_q == issued_length_less[13:5]);
  assign side_bytes = side_last ? issued_length_less[4:0] : 5'd31;

  // keep the ring space of the frame being read
  assign hold_valid = current_busy;
  assign hold_addr = current_addr_q;

endmodule
