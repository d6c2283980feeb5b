// Retransmit scheduler

module llr_retransmit_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,
  input  logic [7:0]  ack_interval,

  input  logic        candidate_valid,
  input  logic [11:0] candidate_seq,
  input  logic        candidate_timer,

  input  logic [15:0]       word_mask,
  input  logic [3:0][11:0]  word_start,
  input  logic [3:0][9:0]   word_high,
  input  logic              word_first,
  output logic              rest_busy,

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

  // numbers of a NACK word, judged in its decode cycle and queued in the next, index 4 x range + step
  logic [15:0] word_known;
  logic [15:0] word_repeat;
  logic [15:0] word_take;
  logic [15:0] rest_take_q;
  logic [3:0][11:0] rest_start_q;
  logic [3:0][9:0]  rest_high_q;
  logic [3:0][3:0][11:0] rest_number;
  logic [3:0][2:0] word_count;
  logic [3:0][2:0] range_count_q;
  logic [3:0][3:0] range_before;
  logic [15:0][3:0] rest_place;
  logic [15:0] rest_placed;
  logic [3:0]  queue_free;
  logic [4:0]  rest_total;
  logic [4:0]  rest_sum;
  logic        rest_fills;
  logic [QUEUE_DEPTH-1:0][2:0] slot_offset;
  logic [QUEUE_DEPTH-1:0] slot_write;
  logic [QUEUE_DEPTH-1:0][11:0] slot_seq;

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

  // find the steps of range start..start+3 that equal a given number
  // A number lies in the range when its upper bits equal the start's and its low bits are not below
  // the start's, or when its upper bits equal the start's plus one and its low bits are below the start's.
  function automatic logic [3:0] range_hits(input logic [11:0] number, input logic [11:0] start,
                                            input logic [9:0] start_high_next);
    logic [1:0] step;
    logic       near;
    step = number[1:0] - start[1:0];
    near = ((number[11:2] == start[11:2]) && (number[1:0] >= start[1:0]))
           || ((number[11:2] == start_high_next) && (number[1:0] < start[1:0]));
    range_hits = near ? (4'b0001 << step) : 4'b0000;
  endfunction

  // match every step of one range against every step of another, as [step of first][step of second]
  // The upper bits of a number are those of its start or of its start plus one, so four comparisons of
  // upper bits serve all sixteen pairs.
  function automatic logic [3:0][3:0] range_pairs(input logic [11:0] first_start, input logic [9:0] first_high,
                                                  input logic [11:0] second_start, input logic [9:0] second_high);
    logic [1:0][1:0] upper_equal;
    logic [2:0] first_low;
    logic [2:0] second_low;
    upper_equal[0][0] = (first_start[11:2] == second_start[11:2]);
    upper_equal[0][1] = (first_start[11:2] == second_high);
    upper_equal[1][0] = (first_high == second_start[11:2]);
    upper_equal[1][1] = (first_high == second_high);
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        first_low = {1'b0, first_start[1:0]} + 3'(a);
        second_low = {1'b0, second_start[1:0]} + 3'(b);
        range_pairs[a][b] = upper_equal[first_low[2]][second_low[2]] && (first_low[1:0] == second_low[1:0]);
      end
    end
  endfunction

  // judge the word against the numbers queued, being read or inside a replay window
  always_comb begin
    word_known = 16'd0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_used_q[i]) begin
          word_known[4 * r +: 4] = word_known[4 * r +: 4] | range_hits(queue_seq_q[i], word_start[r], word_high[r]);
        end
      end
      for (int i = 0; i < RECENT_DEPTH; i++) begin
        if (recent_live_q[i]) begin
          word_known[4 * r +: 4] = word_known[4 * r +: 4] | range_hits(recent_seq_q[i], word_start[r], word_high[r]);
        end
      end
      if (lookup_q) begin
        word_known[4 * r +: 4] = word_known[4 * r +: 4] | range_hits(lookup_seq_q, word_start[r], word_high[r]);
      end
      if (next_valid_q) begin
        word_known[4 * r +: 4] = word_known[4 * r +: 4] | range_hits(next_seq_q, word_start[r], word_high[r]);
      end
      if (current_busy || started_q) begin
        word_known[4 * r +: 4] = word_known[4 * r +: 4] | range_hits(current_seq_q, word_start[r], word_high[r]);
      end
      if (candidate_valid && candidate_timer) begin
        word_known[4 * r +: 4] = word_known[4 * r +: 4] | range_hits(candidate_seq, word_start[r], word_high[r]);
      end
    end

    // numbers of the word before, queued in this cycle
    for (int e = 0; e < 4; e++) begin
      for (int r = 0; r < 4; r++) begin
        for (int a = 0; a < 4; a++) begin
          if (rest_placed[4 * e + a]) begin
            word_known[4 * r +: 4] = word_known[4 * r +: 4]
                                     | range_pairs(rest_start_q[e], rest_high_q[e], word_start[r], word_high[r])[a];
          end
        end
      end
    end
  end

  // drop numbers that an earlier range of the same word names too
  always_comb begin
    word_repeat = 16'd0;
    for (int r = 1; r < 4; r++) begin
      for (int e = 0; e < r; e++) begin
        for (int a = 0; a < 4; a++) begin
          if (word_mask[4 * e + a]) begin
            word_repeat[4 * r +: 4] = word_repeat[4 * r +: 4]
                                      | range_pairs(word_start[e], word_high[e], word_start[r], word_high[r])[a];
          end
        end
      end
    end
  end

  assign word_take = word_mask & ~word_known & ~word_repeat & ~{15'd0, word_first};

  // count each range's new numbers here, to keep the adders off the next cycle's path
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      word_count[r] = 3'(word_take[4 * r]) + 3'(word_take[4 * r + 1])
                      + 3'(word_take[4 * r + 2]) + 3'(word_take[4 * r + 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      rest_take_q <= 16'd0;
      range_count_q <= '0;
    end else begin
      rest_take_q <= word_take;
      range_count_q <= word_count;
    end
    rest_start_q <= word_start;
    rest_high_q <= word_high;
  end

  assign rest_busy = (rest_take_q != 16'd0);

  // place the word's numbers behind the tail in the order of the word, as many as the queue has room for
  always_comb begin
    range_before[0] = 4'd0;
    range_before[1] = 4'(range_count_q[0]);
    range_before[2] = 4'(range_count_q[0]) + 4'(range_count_q[1]);
    range_before[3] = (4'(range_count_q[0]) + 4'(range_count_q[1])) + 4'(range_count_q[2]);
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        rest_number[r][k] = rest_start_q[r] + 12'(k);
        rest_place[4 * r + k] = range_before[r];
        for (int j = 0; j < k; j++) begin
          rest_place[4 * r + k] = rest_place[4 * r + k] + 4'(rest_take_q[4 * r + j]);
        end
      end
    end
  end

  assign queue_free = 4'(QUEUE_DEPTH) - queue_count_q;

  for (genvar i = 0; i < 16; i++) begin : g_placed
    assign rest_placed[i] = rest_take_q[i] && (rest_place[i] < queue_free);
  end

  // fill the queue up to its depth, when the tail meets the head
  assign rest_total = (5'(range_count_q[0]) + 5'(range_count_q[1])) + (5'(range_count_q[2]) + 5'(range_count_q[3]));
  assign rest_sum = 5'(queue_count_q) + rest_total;
  assign rest_fills = (rest_sum >= 5'(QUEUE_DEPTH));

  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      slot_offset[q] = 3'(q) - queue_tail_q;
    end
    slot_write = '0;
    slot_seq = '0;
    for (int i = 0; i < 16; i++) begin
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (rest_placed[i] && (rest_place[i] == {1'b0, slot_offset[q]})) begin
          slot_write[q] = 1'b1;
          slot_seq[q] = slot_seq[q] | rest_number[i / 4][i % 4];
        end
      end
    end
  end

  // Check that a single number never comes beside a word's numbers, once a reset has set the decoder
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      assert (!reset_seen || !candidate_valid || !rest_busy)
        else $error("single number offered beside a NACK word's numbers");
    end
  end
`endif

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
      if (queue_pop) begin
        queue_used_q[queue_head_q] <= 1'b0;
        queue_head_q <= queue_head_q + 3'd1;
      end
      if (queue_push) begin
        queue_seq_q[queue_tail_q] <= candidate_seq;
        queue_used_q[queue_tail_q] <= 1'b1;
      end
      for (int q = 0; q < QUEUE_DEPTH; q++) begin
        if (slot_write[q]) begin
          queue_seq_q[q] <= slot_seq[q];
          queue_used_q[q] <= 1'b1;
        end
      end
      queue_tail_q <= (rest_fills ? queue_head_q : (queue_tail_q + rest_total[2:0])) + 3'(queue_push);
      queue_count_q <= (rest_fills ? 4'(QUEUE_DEPTH) : rest_sum[3:0]) + 4'(queue_push) - 4'(queue_pop);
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
