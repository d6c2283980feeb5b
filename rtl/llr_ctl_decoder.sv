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

  output logic [15:0]       word_mask,
  output logic [3:0][11:0]  word_start,
  output logic [3:0][9:0]   word_high,
  output logic              word_first,
  input  logic              rest_busy,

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
  logic [3:0][9:0]  high_q;
  logic [1:0]  last_range_q;

  // numbers of the held NACK word against the outstanding window
  logic        nack_held;
  logic        window_wraps;
  logic [3:1][11:0] oldest_less;
  logic [3:1][11:0] next_less;
  logic [3:0][3:0]  named;
  logic [3:0][3:0]  in_window;
  logic [3:0][2:0]  range_stale;

  logic        first_direct;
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
        high_q[i] <= 10'((word[60:49] + 12'(word[40 - 11 * i +: 9]) + 12'd5) >> 2);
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

  // offer the word's outstanding numbers to the scheduler, which judges them all in this cycle
  // The first number also goes to the scheduler alone, unjudged, to keep the NACK to MAC latency, unless
  // the scheduler is queueing the numbers of the word before or a replay timeout waits. The scheduler
  // checks that number against the window itself.
  assign first_direct = nack_held && !rest_busy && !timer_pend_q;
  assign timer_go = timer_pend_q && !rest_busy;
  assign word_mask = named & in_window;
  assign word_start = start_q;
  assign word_high = high_q;
  assign word_first = first_direct;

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

  assign candidate_valid = first_direct || timer_go;
  assign candidate_seq = first_direct ? start_q[0] : oldest;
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
