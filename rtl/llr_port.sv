// Port partition

module llr_port #(
  parameter int GAP_TIMERS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pcs_clk,
  input  logic         pcs_rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         sw_tx_tvalid,
  output logic         sw_tx_tready,
  input  logic [255:0] sw_tx_tdata,
  input  logic [31:0]  sw_tx_tkeep,
  input  logic         sw_tx_tlast,
  input  logic [0:0]   sw_tx_tuser,

  output logic         sw_rx_tvalid,
  input  logic         sw_rx_tready,
  output logic [255:0] sw_rx_tdata,
  output logic [31:0]  sw_rx_tkeep,
  output logic         sw_rx_tlast,
  output logic [1:0]   sw_rx_tuser,

  output logic         mac_tx_tvalid,
  input  logic         mac_tx_tready,
  output logic [255:0] mac_tx_tdata,
  output logic [31:0]  mac_tx_tkeep,
  output logic         mac_tx_tlast,
  output logic [13:0]  mac_tx_tuser,

  input  logic         mac_rx_tvalid,
  input  logic [255:0] mac_rx_tdata,
  input  logic [31:0]  mac_rx_tkeep,
  input  logic         mac_rx_tlast,
  input  logic [12:0]  mac_rx_tuser,

  output logic         pcs_ctl_tx_valid,
  output logic [63:0]  pcs_ctl_tx_data,
  input  logic         pcs_ctl_rx_valid,
  input  logic [63:0]  pcs_ctl_rx_data,

  output logic         st_wr_en,
  output logic [9:0]   st_wr_addr,
  output logic         st_rd_valid,
  output logic [9:0]   st_rd_addr,
  input  logic         st_rd_data_valid,
  input  logic [255:0] st_rd_data,

  output logic         cfg_req_valid,
  output logic [63:0]  cfg_req_data,
  input  logic         cfg_req_ready,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         cfg_rsp_valid,
  input  logic [71:0]  cfg_rsp_data
);

  logic         rst_n;
  logic         pcs_rst_sync_n;

  // switch input buffer
  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  logic         head_pop;
  logic         data_ok;
  logic         cfg_free;
  logic         cfg_take;

  // sequencer and mux
  logic         new_valid;
  logic [255:0] new_data;
  logic [31:0]  new_keep;
  logic         new_last;
  logic [11:0]  new_seq;
  logic [9:0]   new_addr;
  logic         new_take;
  logic         closing_done;
  logic         sent_valid;
  logic [11:0]  sent_after;

  // index
  logic         index_write_valid;
  logic [8:0]   index_write_seq;
  logic [23:0]  index_write_entry;
  logic         tail_valid;
  logic [8:0]   tail_seq;
  logic         tail_grant;
  logic [23:0]  tail_entry;
  logic         sched_index_valid;
  logic [8:0]   sched_index_seq;
  logic         sched_index_grant;
  logic [23:0]  sched_index_entry;

  // window and link
  logic [11:0]  oldest;
  logic [11:0]  sent_next;
  logic         outstanding;
  logic         ack_progress;
  logic         link_up;
  logic         ack_enable;
  logic         flush;
  logic         flushing;
  logic [2:0]   link_state;
  logic         replay_request;
  logic         send_init_req;
  logic [11:0]  send_init_seq;
  logic         send_init_sent;
  logic         init_ack_match;
  logic [11:0]  init_ack_match_oldest;
  logic         init_accept;

  // control words
  logic         ctl_in_valid;
  logic [63:0]  ctl_in_data;
  logic         ctl_in_ready;
  logic         ack_valid;
  logic [11:0]  ack_seq;
  logic         partner_init_valid;
  logic [11:0]  partner_init_seq;
  logic         init_ack_valid;
  logic [11:0]  init_ack_echo;
  logic [11:0]  init_ack_oldest;
  logic         candidate_valid;
  logic [11:0]  candidate_seq;
  logic         candidate_timer;
  logic [15:0]  word_mask;
  logic [3:0][11:0] word_start;
  logic [3:0][9:0]  word_high;
  logic         word_first;
  logic         rest_busy;
  logic         ctl_out_valid;
  logic [63:0]  ctl_out_data;
  logic         ctl_out_ready;

  // replay buffer
  logic         reserve;
  logic         credit;
  logic         hold_valid;
  logic [9:0]   hold_addr;
  logic         side_valid;
  logic [11:0]  side_seq;
  logic         side_last;
  logic [4:0]   side_bytes;
  logic         replay_has_one;
  logic         replay_has_two;
  logic         replay_has_nine;
  logic         replay_has_frame;
  logic [255:0] replay_data;
  logic [11:0]  replay_seq;
  logic         replay_last;
  logic [4:0]   replay_bytes;
  logic         replay_pop;

  // PCS side registers
  logic         pcs_rx_valid_q;
  logic [63:0]  pcs_rx_data_q;
  logic [4:0]   pcs_rx_crc5;
  logic [31:0]  pcs_rx_crc32;
  logic [63:0]  pcs_rx_checked;
  logic         pcs_tx_valid;
  logic [63:0]  pcs_tx_data;

  // registers and counters
  logic         enable;
  logic [15:0]  gap_timeout;
  logic [15:0]  replay_timeout;
  logic [7:0]   ack_interval;
  logic [7:0]   down_limit;
  logic [15:0]  init_holdoff;
  logic         rx_window_set;
  logic [11:0]  rx_cum_ack;
  logic         cnt_tx_frame;
  logic         cnt_tx_dropped;
  logic         cnt_tx_replayed;
  logic         cnt_rx_frame;
  logic         cnt_rx_duplicate;
  logic         cnt_rx_error;
  logic         cnt_ctl_crc_error;
  logic [4:0]   cnt_nack_stale;
  logic         cnt_nack_range;
  logic         cnt_replay_timeout;
  logic         cfg_rsp_sent;

  // scan chains are stitched after placement
  assign scan_out = 9'd0;

  // synchronize both reset pins
  llr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  llr_reset_sync u_pcs_reset (
    .clk       (pcs_clk),
    .rst_n_in  (pcs_rst_n),
    .test_mode (test_mode),
    .rst_n     (pcs_rst_sync_n)
  );

  // transmit path
  llr_tx_skid #(
    .WIDTH (289)
  ) u_tx_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sw_tx_tvalid),
    .in_ready  (sw_tx_tready),
    .in_data   ({sw_tx_tdata, sw_tx_tkeep, sw_tx_tlast}),
    .in_last   (sw_tx_tlast),
    .in_cfg    (sw_tx_tuser[0]),
    .data_ok   (data_ok),
    .cfg_free  (cfg_free),
    .cfg_take  (cfg_take),
    .out_valid (head_valid),
    .out_data  ({head_data, head_keep, head_last}),
    .out_pop   (head_pop)
  );

  llr_tx_sequencer u_tx_sequencer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .link_up           (link_up),
    .ack_enable        (ack_enable),
    .flush             (flush),
    .in_valid          (head_valid),
    .in_data           (head_data),
    .in_keep           (head_keep),
    .in_last           (head_last),
    .in_pop            (head_pop),
    .data_ok           (data_ok),
    .new_valid         (new_valid),
    .new_data          (new_data),
    .new_keep          (new_keep),
    .new_last          (new_last),
    .new_seq           (new_seq),
    .new_addr          (new_addr),
    .new_take          (new_take),
    .sent_valid        (sent_valid),
    .sent_after        (sent_after),
    .hold_valid        (hold_valid),
    .hold_addr         (hold_addr),
    .ack_valid         (ack_valid),
    .ack_seq           (ack_seq),
    .ack_progress      (ack_progress),
    .index_write_valid (index_write_valid),
    .index_write_seq   (index_write_seq),
    .index_write_entry (index_write_entry),
    .tail_valid        (tail_valid),
    .tail_seq          (tail_seq),
    .tail_grant        (tail_grant),
    .tail_entry        (tail_entry),
    .oldest            (oldest),
    .sent_next         (sent_next),
    .flushing          (flushing),
    .outstanding       (outstanding),
    .cnt_tx_dropped    (cnt_tx_dropped)
  );

  llr_cfg_port u_cfg_port (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .take          (cfg_take),
    .command       (sw_tx_tdata[63:0]),
    .free          (cfg_free),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_ready (cfg_req_ready),
    .response_sent (cfg_rsp_sent)
  );

  llr_tx_index u_tx_index (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .write_valid (index_write_valid),
    .write_seq   (index_write_seq),
    .write_entry (index_write_entry),
    .sched_valid (sched_index_valid),
    .sched_seq   (sched_index_seq),
    .sched_grant (sched_index_grant),
    .sched_entry (sched_index_entry),
    .tail_valid  (tail_valid),
    .tail_seq    (tail_seq),
    .tail_grant  (tail_grant),
    .tail_entry  (tail_entry)
  );

  llr_retransmit_scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .link_up         (link_up),
    .ack_interval    (ack_interval),
    .candidate_valid (candidate_valid),
    .candidate_seq   (candidate_seq),
    .candidate_timer (candidate_timer),
    .word_mask       (word_mask),
    .word_start      (word_start),
    .word_high       (word_high),
    .word_first      (word_first),
    .rest_busy       (rest_busy),
    .oldest          (oldest),
    .sent_next       (sent_next),
    .index_valid     (sched_index_valid),
    .index_seq       (sched_index_seq),
    .index_grant     (sched_index_grant),
    .index_entry     (sched_index_entry),
    .credit          (credit),
    .reserve         (reserve),
    .side_valid      (side_valid),
    .side_seq        (side_seq),
    .side_last       (side_last),
    .side_bytes      (side_bytes),
    .st_rd_valid     (st_rd_valid),
    .st_rd_addr      (st_rd_addr),
    .hold_valid      (hold_valid),
    .hold_addr       (hold_addr)
  );

  llr_replay_fifo u_replay_fifo (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .reserve    (reserve),
    .credit     (credit),
    .side_valid (side_valid),
    .side_seq   (side_seq),
    .side_last  (side_last),
    .side_bytes (side_bytes),
    .data_valid (st_rd_data_valid),
    .data       (st_rd_data),
    .has_one    (replay_has_one),
    .has_two    (replay_has_two),
    .has_nine   (replay_has_nine),
    .has_frame  (replay_has_frame),
    .head_data  (replay_data),
    .head_seq   (replay_seq),
    .head_last  (replay_last),
    .head_bytes (replay_bytes),
    .pop        (replay_pop)
  );

  llr_tx_mux u_tx_mux (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .link_up         (link_up),
    .replay_has_one  (replay_has_one),
    .replay_has_two  (replay_has_two),
    .replay_has_nine (replay_has_nine),
    .replay_has_frame(replay_has_frame),
    .replay_data     (replay_data),
    .replay_seq      (replay_seq),
    .replay_last     (replay_last),
    .replay_bytes    (replay_bytes),
    .replay_pop      (replay_pop),
    .new_valid       (new_valid),
    .new_data        (new_data),
    .new_keep        (new_keep),
    .new_last        (new_last),
    .new_seq         (new_seq),
    .new_addr        (new_addr),
    .new_take        (new_take),
    .mac_tx_tvalid   (mac_tx_tvalid),
    .mac_tx_tready   (mac_tx_tready),
    .mac_tx_tdata    (mac_tx_tdata),
    .mac_tx_tkeep    (mac_tx_tkeep),
    .mac_tx_tlast    (mac_tx_tlast),
    .mac_tx_tuser    (mac_tx_tuser),
    .st_wr_en        (st_wr_en),
    .st_wr_addr      (st_wr_addr),
    .closing_done    (closing_done),
    .sent_valid      (sent_valid),
    .sent_after      (sent_after),
    .cnt_tx_frame    (cnt_tx_frame),
    .cnt_tx_replayed (cnt_tx_replayed)
  );

  // link state and control words
  llr_link_ctrl u_link_ctrl (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .enable                (enable),
    .init_holdoff          (init_holdoff),
    .replay_timeout        (replay_timeout),
    .down_limit            (down_limit),
    .closing_done          (closing_done),
    .flushing              (flushing),
    .outstanding           (outstanding),
    .ack_progress          (ack_progress),
    .init_ack_valid        (init_ack_valid),
    .init_ack_echo         (init_ack_echo),
    .init_ack_oldest       (init_ack_oldest),
    .send_init_req         (send_init_req),
    .send_init_seq         (send_init_seq),
    .send_init_sent        (send_init_sent),
    .init_ack_match        (init_ack_match),
    .init_ack_match_oldest (init_ack_match_oldest),
    .link_state            (link_state),
    .link_up               (link_up),
    .init_accept           (init_accept),
    .ack_enable            (ack_enable),
    .flush                 (flush),
    .replay_request        (replay_request),
    .cnt_replay_timeout    (cnt_replay_timeout)
  );

  llr_ctl_decoder u_ctl_decoder (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .link_up            (link_up),
    .word_valid         (ctl_in_valid),
    .word               (ctl_in_data),
    .word_ready         (ctl_in_ready),
    .ack_valid          (ack_valid),
    .ack_seq            (ack_seq),
    .partner_init_valid (partner_init_valid),
    .partner_init_seq   (partner_init_seq),
    .init_ack_valid     (init_ack_valid),
    .init_ack_echo      (init_ack_echo),
    .init_ack_oldest    (init_ack_oldest),
    .oldest             (oldest),
    .sent_next          (sent_next),
    .replay_request     (replay_request),
    .candidate_valid    (candidate_valid),
    .candidate_seq      (candidate_seq),
    .candidate_timer    (candidate_timer),
    .word_mask          (word_mask),
    .word_start         (word_start),
    .word_high          (word_high),
    .word_first         (word_first),
    .rest_busy          (rest_busy),
    .cnt_ctl_crc_error  (cnt_ctl_crc_error),
    .cnt_nack_stale     (cnt_nack_stale)
  );

  // receive path
  llr_rx_path #(
    .GAP_TIMERS (GAP_TIMERS)
  ) u_rx_path (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .init_accept        (init_accept),
    .mac_rx_tvalid      (mac_rx_tvalid),
    .mac_rx_tdata       (mac_rx_tdata),
    .mac_rx_tkeep       (mac_rx_tkeep),
    .mac_rx_tlast       (mac_rx_tlast),
    .mac_rx_tuser       (mac_rx_tuser),
    .sw_rx_tvalid       (sw_rx_tvalid),
    .sw_rx_tready       (sw_rx_tready),
    .sw_rx_tdata        (sw_rx_tdata),
    .sw_rx_tkeep        (sw_rx_tkeep),
    .sw_rx_tlast        (sw_rx_tlast),
    .sw_rx_tuser        (sw_rx_tuser),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_data       (cfg_rsp_data),
    .cfg_rsp_sent       (cfg_rsp_sent),
    .ctl_tx_valid       (ctl_out_valid),
    .ctl_tx_data        (ctl_out_data),
    .ctl_tx_ready       (ctl_out_ready),
    .partner_init_valid (partner_init_valid),
    .partner_init_seq   (partner_init_seq),
    .init_ack_valid     (init_ack_match),
    .init_ack_oldest    (init_ack_match_oldest),
    .send_init_req      (send_init_req),
    .send_init_seq      (send_init_seq),
    .send_init_sent     (send_init_sent),
    .tx_oldest_unacked  (oldest),
    .gap_timeout        (gap_timeout),
    .ack_interval       (ack_interval),
    .rx_window_set      (rx_window_set),
    .rx_cum_ack         (rx_cum_ack),
    .cnt_rx_frame       (cnt_rx_frame),
    .cnt_rx_duplicate   (cnt_rx_duplicate),
    .cnt_rx_error       (cnt_rx_error),
    .cnt_nack_range     (cnt_nack_range)
  );

  // PCS crossings
  llr_pcs_crossing u_ctl_out_crossing (
    .wr_clk       (core_clk),
    .wr_rst_n_pin (core_rst_n),
    .rd_clk       (pcs_clk),
    .rd_rst_n_pin (pcs_rst_n),
    .test_mode    (test_mode),
    .wr_valid     (ctl_out_valid),
    .wr_data      (ctl_out_data),
    .wr_ready     (ctl_out_ready),
    .rd_valid     (pcs_tx_valid),
    .rd_data      (pcs_tx_data),
    .rd_ready     (1'b1)
  );

  // Check both CRCs in the PCS clock, where the word has most of a cycle, and pass the results in
  // the CRC-5 field (bit 0 CRC-5, bit 1 CRC-32), so the core reads no CRC logic behind the crossing.
  llr_ctl_crc u_rx_crc (
    .word  (pcs_rx_data_q),
    .crc5  (pcs_rx_crc5),
    .crc32 (pcs_rx_crc32)
  );

  assign pcs_rx_checked = {pcs_rx_data_q[63:5], 3'd0, pcs_rx_crc32 == pcs_rx_data_q[36:5],
                           pcs_rx_crc5 == pcs_rx_data_q[4:0]};

  // The PCS cannot be held off, so a word that found the crossing full would be dropped. The decoder
  // takes a word every core cycle, faster than they can come, so the crossing never fills.
  llr_pcs_crossing u_ctl_in_crossing (
    .wr_clk       (pcs_clk),
    .wr_rst_n_pin (pcs_rst_n),
    .rd_clk       (core_clk),
    .rd_rst_n_pin (core_rst_n),
    .test_mode    (test_mode),
    .wr_valid     (pcs_rx_valid_q),
    .wr_data      (pcs_rx_checked),
    .wr_ready     (),
    .rd_valid     (ctl_in_valid),
    .rd_data      (ctl_in_data),
    .rd_ready     (ctl_in_ready)
  );

  // register the PCS words at the pins
  always_ff @(posedge pcs_clk) begin
    if (!pcs_rst_sync_n) begin
      pcs_rx_valid_q <= 1'b0;
      pcs_ctl_tx_valid <= 1'b0;
    end else begin
      pcs_rx_valid_q <= pcs_ctl_rx_valid;
      pcs_ctl_tx_valid <= pcs_tx_valid;
    end
  end

  always_ff @(posedge pcs_clk) begin
    pcs_rx_data_q <= pcs_ctl_rx_data;
    pcs_ctl_tx_data <= pcs_tx_data;
  end

  // port registers
  llr_port_regs u_port_regs (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .enable             (enable),
    .gap_timeout        (gap_timeout),
    .replay_timeout     (replay_timeout),
    .ack_interval       (ack_interval),
    .down_limit         (down_limit),
    .init_holdoff       (init_holdoff),
    .link_state         (link_state),
    .rx_window_set      (rx_window_set),
    .rx_cum_ack         (rx_cum_ack),
    .cnt_tx_frame       (cnt_tx_frame),
    .cnt_tx_dropped     (cnt_tx_dropped),
    .cnt_tx_replayed    (cnt_tx_replayed),
    .cnt_rx_frame       (cnt_rx_frame),
    .cnt_rx_duplicate   (cnt_rx_duplicate),
    .cnt_rx_error       (cnt_rx_error),
    .cnt_ctl_crc_error  (cnt_ctl_crc_error),
    .cnt_nack_stale     (cnt_nack_stale),
    .cnt_nack_range     (cnt_nack_range),
    .cnt_replay_timeout (cnt_replay_timeout)
  );

endmodule
