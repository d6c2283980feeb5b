// Control word decoder

module llr_ctl_decoder
  import llr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        word_ready,

  output logic        ack_valid,
  output logic [11:0] ack_seq,

  output logic        partner_init_valid,
  output logic [11:0] partner_init_seq,

  output logic        init_ack_valid,
  output logic [11:0] init_ack_echo,
  output logic [11:0] init_ack_oldest,

  input  logic [11:0] oldest,
  input  logic [11:0] sent_next,
  input  logic        replay_request,

  output logic        candidate_valid,
  output logic [11:0] candidate_seq,
  output logic        candidate_timer,

  output logic        cnt_ctl_crc_error,
  output logic [4:0]  cnt_nack_stale
);

  logic [2:0]  word_type;
  logic        word_nack;
  logic        word_good;

  // registered word
  logic        held_q;
  logic [2:0]  type_q;
  logic        good_q;
  logic        nack_q;
  logic [11:0] number_q;
  logic [11:0] field_q;
  logic [3:0][1:0]  length_q;
  logic [3:0][11:0] start_q;
  logic [1:0]  last_range_q;

  // numbers of the held NACK word against the outstanding window
  logic        nack_held;
  logic        window_wraps;
  logic [3:1][11:0] oldest_less;
  logic [3:1][11:0] next_less;
  logic [3:0][3:0]  named;
  logic [3:0][3:0]  in_window;
  logic [3:0][2:0]  range_stale;

  // hand-over of the outstanding numbers, one a cycle, from the word being handed and one waiting word
  logic [3:0][11:0] hand_start_q;
  logic [15:0] hand_mask_q;
  logic        hand_valid_q;
  logic [11:0] candidate_q;
  logic [3:0][11:0] wait_start_q;
  logic [15:0] wait_mask_q;
  logic        hand_busy;
  logic        wait_busy;
  logic        wait_move;
  logic        wait_load;
  logic        hand_take;
  logic        hand_advance;
  logic        hand_go;
  logic [15:0] hand_lowest;
  logic [1:0]  hand_range;
  logic [1:0]  hand_step;
  logic        timer_pend_q;
  logic        timer_go;

  // judge the word from the CRC results in bits 1:0
  // The port checks both CRCs before the crossing and replaces the CRC-5 field with the two results.
  assign word_type = word[63:61];
  assign word_nack = (word_type != CTL_NONE) && (word_type != CTL_ACK) && (word_type < CTL_INIT);
  assign word_good = (word_type != CTL_NONE) && word[0] && (word_nack || word[1]);

  // take every word in the cycle in which the crossing offers it
  // Words come at most one a pcs_clk cycle, and the PCS cannot be held off.
  assign word_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      type_q <= CTL_NONE;
      good_q <= 1'b0;
      nack_q <= 1'b0;
    end else begin
      held_q <= word_valid;
      if (word_valid) begin
        type_q <= word_type;
        good_q <= word_good;
        nack_q <= word_nack && word_good;
      end
    end
  end

  // precompute the first number of every range
  always_ff @(posedge clk) begin
    if (word_valid) begin
      number_q <= word[60:49];
      field_q <= word[48:37];
      last_range_q <= word_type[1:0] - 2'd2;
      for (int i = 0; i < 4; i++) begin
        length_q[i] <= word[38 - 11 * i +: 2];
        start_q[i] <= word[60:49] + 12'(word[40 - 11 * i +: 9]) + 12'd1;
      end
    end
  end

  // judge every named number against the outstanding window [oldest, sent_next)
  // Number start + k of a range is outstanding when start is, toggled where start + j meets either end of
  // the window for j from 1 to k. The window holds at most 512 numbers, so the ends are passed at most
  // once in a range of four, and an empty window toggles twice. Only equality compares follow the
  // registered starts, beside one plain window compare of each start.
  assign nack_held = held_q && nack_q && link_up;
  assign window_wraps = (sent_next < oldest);

  for (genvar j = 1; j < 4; j++) begin : g_ends
    assign oldest_less[j] = oldest - 12'(j);
    assign next_less[j] = sent_next - 12'(j);
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      in_window[r][0] = window_wraps ? ((start_q[r] >= oldest) || (start_q[r] < sent_next))
                                  : ((start_q[r] >= oldest) && (start_q[r] < sent_next));
      for (int k = 1; k < 4; k++) begin
        in_window[r][k] = in_window[r][k - 1] ^ (start_q[r] == oldest_less[k]) ^ (start_q[r] == next_less[k]);
      end
      for (int k = 0; k < 4; k++) begin
        named[r][k] = nack_held && (2'(r) <= last_range_q) && (2'(k) <= length_q[r]);
      end
    end
  end

  // count every named number that is not outstanding, up to 16 in the cycle
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      range_stale[r] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        range_stale[r] = range_stale[r] + 3'(named[r][k] && !in_window[r][k]);
      end
    end
  end

  assign cnt_nack_stale = (5'(range_stale[0]) + 5'(range_stale[1])) + (5'(range_stale[2]) + 5'(range_stale[3]));

  // hand over the outstanding numbers one a cycle
  // A word's first number leaves unjudged in its decode cycle, because the scheduler checks it against
  // the window itself. A word that finds the waiting slot taken loses its numbers, as at a full queue.
  assign hand_busy = hand_valid_q || (hand_mask_q != 16'd0);
  assign wait_busy = (wait_mask_q != 16'd0);
  assign wait_move = wait_busy && (hand_mask_q == 16'd0);
  assign hand_take = nack_held && !hand_busy && !wait_busy;
  assign wait_load = nack_held && !hand_take && (!wait_busy || wait_move);
  assign timer_go = timer_pend_q && !hand_take;
  assign hand_go = hand_valid_q && !timer_pend_q;
  assign hand_advance = !hand_valid_q || hand_go;

  // next waiting number: the lowest mask bit, range in bits 3:2 and step in bits 1:0
  always_comb begin
    hand_range = 2'd0;
    hand_step = 2'd0;
    for (int i = 15; i >= 0; i--) begin
      if (hand_mask_q[i]) begin
        hand_range = 2'(i / 4);
        hand_step = 2'(i % 4);
      end
    end
  end

  assign hand_lowest = 16'd1 << {hand_range, hand_step};

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      hand_valid_q <= 1'b0;
      hand_mask_q <= 16'd0;
      wait_mask_q <= 16'd0;
    end else begin
      if (hand_take) begin
        hand_mask_q <= (named & in_window) & 16'hFFFE;
      end else if (wait_move) begin
        hand_mask_q <= wait_mask_q;
      end else if (hand_advance) begin
        hand_mask_q <= hand_mask_q & ~hand_lowest;
      end
      if (hand_advance) begin
        hand_valid_q <= (hand_mask_q != 16'd0);
      end
      if (wait_load) begin
        wait_mask_q <= named & in_window;
      end else if (wait_move) begin
        wait_mask_q <= 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hand_take) begin
      hand_start_q <= start_q;
    end else if (wait_move) begin
      hand_start_q <= wait_start_q;
    end
    if (wait_load) begin
      wait_start_q <= start_q;
    end
    if (hand_advance && (hand_mask_q != 16'd0)) begin
      candidate_q <= hand_start_q[hand_range] + 12'(hand_step);
    end
  end

  // queue the oldest frame after a replay timeout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_pend_q <= 1'b0;
    end else if (replay_request) begin
      timer_pend_q <= 1'b1;
    end else if (timer_go) begin
      timer_pend_q <= 1'b0;
    end
  end

  assign candidate_valid = hand_take || timer_go || hand_go;
  assign candidate_seq = hand_take ? start_q[0] : (timer_go ? oldest : candidate_q);
  assign candidate_timer = timer_go;

  // dispatch the other word types
  assign ack_valid = held_q && good_q && (type_q == CTL_ACK);
  assign ack_seq = number_q;
  assign partner_init_valid = held_q && good_q && (type_q == CTL_INIT);
  assign partner_init_seq = number_q;
  assign init_ack_valid = held_q && good_q && (type_q == CTL_INIT_ACK);
  assign init_ack_echo = number_q;
  assign init_ack_oldest = field_q;
  assign cnt_ctl_crc_error = held_q && !good_q;

endmodule
