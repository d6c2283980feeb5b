// Huemul-LLR top-level testbench

`timescale 1ns/1ps

module llr_tb;
  import llr_tb_pkg::*;

  localparam int PEER_PORT = 2;
  localparam int WATCHDOG_CYCLES = 100000;

  // Reset timing in rising edges after a pin change: the reset acts at edge 3 after the fall, so outputs
  // are idle from edge 4. Edge 3 after the rise is the first normal one, outputs may leave idle at edge 4,
  // and sw_tx takes its first beat at edge 4.
  localparam int RESET_ENTRY_EDGE = 3;
  localparam int RESET_EXIT_EDGE = 3;
  localparam int SW_TX_FIRST_EDGE = 4;

  // shorter crossing of a control word into the core, in core cycles
  localparam int CROSSING_MIN_CYCLES = 3;

  // clocks and resets
  real         period_ns;
  logic        core_clk;
  logic [3:0]  pcs_clk;
  logic        core_rst_n;
  logic [3:0]  pcs_rst_n;
  logic [31:0] core_cycle;
  logic [43:0] scan_out;

  // block pins by port
  logic         sw_tx_tvalid [4];
  logic         sw_tx_tready [4];
  logic [255:0] sw_tx_tdata [4];
  logic [31:0]  sw_tx_tkeep [4];
  logic         sw_tx_tlast [4];
  logic [0:0]   sw_tx_tuser [4];
  logic         sw_rx_tvalid [4];
  logic         sw_rx_tready [4];
  logic [255:0] sw_rx_tdata [4];
  logic [31:0]  sw_rx_tkeep [4];
  logic         sw_rx_tlast [4];
  logic [1:0]   sw_rx_tuser [4];
  logic         mac_tx_tvalid [4];
  logic         mac_tx_tready [4];
  logic [255:0] mac_tx_tdata [4];
  logic [31:0]  mac_tx_tkeep [4];
  logic         mac_tx_tlast [4];
  logic [13:0]  mac_tx_tuser [4];
  logic         mac_rx_tvalid [4];
  logic [255:0] mac_rx_tdata [4];
  logic [31:0]  mac_rx_tkeep [4];
  logic         mac_rx_tlast [4];
  logic [12:0]  mac_rx_tuser [4];
  logic         pcs_ctl_tx_valid [4];
  logic [63:0]  pcs_ctl_tx_data [4];
  logic         pcs_ctl_rx_valid [4];
  logic [63:0]  pcs_ctl_rx_data [4];

  // bench controls
  source_ctrl_t  source_ctrl [4];
  channel_ctrl_t channel_ctrl [4];
  logic [7:0]    sink_ready_pct [4];
  logic          sink_hold [4];
  logic          seq_restart [4];
  logic          cfg_valid [4];
  logic [63:0]   cfg_data [4];
  logic [1:0]    cfg_extra [4];
  logic          cfg_twice [4];
  logic          inject_request [4];
  logic [63:0]   inject_word [4];
  logic          use_peer;
  logic          peer_reset_n;
  logic          peer_traffic;
  logic [3:0]    peer_generation;
  logic [1:0]    peer_drop_init;
  logic [1:0]    peer_drop_init_ack;
  logic [1:0]    peer_drop_frame;
  logic [7:0][7:0] epoch;

  // bench observations
  logic          cfg_taken [4];
  logic [31:0]   serial_next [4];
  logic          source_in_frame [4];
  logic [31:0]   frames_accepted [4];
  logic [31:0]   beats_accepted [4];
  logic          rsp_valid [4];
  logic [71:0]   rsp_data [4];
  logic [31:0]   frames_good [4];
  logic [31:0]   frames_bad [4];
  logic [31:0]   frames_cut [4];
  logic [31:0]   closing_seen [4];
  logic [31:0]   sink_errors [4];
  channel_stat_t channel_stat [4];
  logic          inject_done [4];
  logic [63:0]   inject_time_ps [4];
  logic [7:0]    record_valid;
  logic [7:0][7:0] record_source;
  logic [7:0][31:0] record_serial;
  logic [31:0]   scoreboard_errors;

  // far-end lane for the peer port
  logic         lane_tvalid [4];
  logic [255:0] lane_tdata [4];
  logic [31:0]  lane_tkeep [4];
  logic         lane_tlast [4];
  logic [12:0]  lane_tuser [4];
  logic         lane_ctl_valid [4];
  logic [63:0]  lane_ctl_data [4];
  logic         peer_tvalid;
  logic [255:0] peer_tdata;
  logic [31:0]  peer_tkeep;
  logic         peer_tlast;
  logic [12:0]  peer_tuser;
  logic         peer_ctl_valid;
  logic [63:0]  peer_ctl_data;
  logic         peer_up;
  logic [31:0]  peer_serial_next;
  logic [31:0]  peer_frames_received;
  logic [31:0]  peer_frames_replayed;
  logic [31:0]  peer_init_acks_sent;
  logic [31:0]  peer_errors;
  logic [15:0]  peer_replay_timeout;

  int    bench_errors;
  int    failures;
  string test_name;
  logic [7:0] tag_counter [4];

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : pcs_clock
    initial begin
      pcs_clk[n] = 1'b0;
      #(0.17 + 0.29 * n);
      forever #0.64 pcs_clk[n] = ~pcs_clk[n];
    end
  end

  initial core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // block under test
  llr_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pcs_clk0       (pcs_clk[0]),
    .pcs_clk1       (pcs_clk[1]),
    .pcs_clk2       (pcs_clk[2]),
    .pcs_clk3       (pcs_clk[3]),
    .pcs_rst_n0     (pcs_rst_n[0]),
    .pcs_rst_n1     (pcs_rst_n[1]),
    .pcs_rst_n2     (pcs_rst_n[2]),
    .pcs_rst_n3     (pcs_rst_n[3]),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (44'd0),
    .scan_out       (scan_out),
    .sw0_tx_tvalid       (sw_tx_tvalid[0]),
    .sw0_tx_tready       (sw_tx_tready[0]),
    .sw0_tx_tdata        (sw_tx_tdata[0]),
    .sw0_tx_tkeep        (sw_tx_tkeep[0]),
    .sw0_tx_tlast        (sw_tx_tlast[0]),
    .sw0_tx_tuser        (sw_tx_tuser[0]),
    .sw0_rx_tvalid       (sw_rx_tvalid[0]),
    .sw0_rx_tready       (sw_rx_tready[0]),
    .sw0_rx_tdata        (sw_rx_tdata[0]),
    .sw0_rx_tkeep        (sw_rx_tkeep[0]),
    .sw0_rx_tlast        (sw_rx_tlast[0]),
    .sw0_rx_tuser        (sw_rx_tuser[0]),
    .mac0_tx_tvalid      (mac_tx_tvalid[0]),
    .mac0_tx_tready      (mac_tx_tready[0]),
    .mac0_tx_tdata       (mac_tx_tdata[0]),
    .mac0_tx_tkeep       (mac_tx_tkeep[0]),
    .mac0_tx_tlast       (mac_tx_tlast[0]),
    .mac0_tx_tuser       (mac_tx_tuser[0]),
    .mac0_rx_tvalid      (mac_rx_tvalid[0]),
    .mac0_rx_tdata       (mac_rx_tdata[0]),
    .mac0_rx_tkeep       (mac_rx_tkeep[0]),
    .mac0_rx_tlast       (mac_rx_tlast[0]),
    .mac0_rx_tuser       (mac_rx_tuser[0]),
    .pcs0_ctl_tx_valid   (pcs_ctl_tx_valid[0]),
    .pcs0_ctl_tx_data    (pcs_ctl_tx_data[0]),
    .pcs0_ctl_rx_valid   (pcs_ctl_rx_valid[0]),
    .pcs0_ctl_rx_data    (pcs_ctl_rx_data[0]),
    .sw1_tx_tvalid       (sw_tx_tvalid[1]),
    .sw1_tx_tready       (sw_tx_tready[1]),
    .sw1_tx_tdata        (sw_tx_tdata[1]),
    .sw1_tx_tkeep        (sw_tx_tkeep[1]),
    .sw1_tx_tlast        (sw_tx_tlast[1]),
    .sw1_tx_tuser        (sw_tx_tuser[1]),
    .sw1_rx_tvalid       (sw_rx_tvalid[1]),
    .sw1_rx_tready       (sw_rx_tready[1]),
    .sw1_rx_tdata        (sw_rx_tdata[1]),
    .sw1_rx_tkeep        (sw_rx_tkeep[1]),
    .sw1_rx_tlast        (sw_rx_tlast[1]),
    .sw1_rx_tuser        (sw_rx_tuser[1]),
    .mac1_tx_tvalid      (mac_tx_tvalid[1]),
    .mac1_tx_tready      (mac_tx_tready[1]),
    .mac1_tx_tdata       (mac_tx_tdata[1]),
    .mac1_tx_tkeep       (mac_tx_tkeep[1]),
    .mac1_tx_tlast       (mac_tx_tlast[1]),
    .mac1_tx_tuser       (mac_tx_tuser[1]),
    .mac1_rx_tvalid      (mac_rx_tvalid[1]),
    .mac1_rx_tdata       (mac_rx_tdata[1]),
    .mac1_rx_tkeep       (mac_rx_tkeep[1]),
    .mac1_rx_tlast       (mac_rx_tlast[1]),
    .mac1_rx_tuser       (mac_rx_tuser[1]),
    .pcs1_ctl_tx_valid   (pcs_ctl_tx_valid[1]),
    .pcs1_ctl_tx_data    (pcs_ctl_tx_data[1]),
    .pcs1_ctl_rx_valid   (pcs_ctl_rx_valid[1]),
    .pcs1_ctl_rx_data    (pcs_ctl_rx_data[1]),
    .sw2_tx_tvalid       (sw_tx_tvalid[2]),
    .sw2_tx_tready       (sw_tx_tready[2]),
    .sw2_tx_tdata        (sw_tx_tdata[2]),
    .sw2_tx_tkeep        (sw_tx_tkeep[2]),
    .sw2_tx_tlast        (sw_tx_tlast[2]),
    .sw2_tx_tuser        (sw_tx_tuser[2]),
    .sw2_rx_tvalid       (sw_rx_tvalid[2]),
    .sw2_rx_tready       (sw_rx_tready[2]),
    .sw2_rx_tdata        (sw_rx_tdata[2]),
    .sw2_rx_tkeep        (sw_rx_tkeep[2]),
    .sw2_rx_tlast        (sw_rx_tlast[2]),
    .sw2_rx_tuser        (sw_rx_tuser[2]),
    .mac2_tx_tvalid      (mac_tx_tvalid[2]),
    .mac2_tx_tready      (mac_tx_tready[2]),
    .mac2_tx_tdata       (mac_tx_tdata[2]),
    .mac2_tx_tkeep       (mac_tx_tkeep[2]),
    .mac2_tx_tlast       (mac_tx_tlast[2]),
    .mac2_tx_tuser       (mac_tx_tuser[2]),
    .mac2_rx_tvalid      (mac_rx_tvalid[2]),
    .mac2_rx_tdata       (mac_rx_tdata[2]),
    .mac2_rx_tkeep       (mac_rx_tkeep[2]),
    .mac2_rx_tlast       (mac_rx_tlast[2]),
    .mac2_rx_tuser       (mac_rx_tuser[2]),
    .pcs2_ctl_tx_valid   (pcs_ctl_tx_valid[2]),
    .pcs2_ctl_tx_data    (pcs_ctl_tx_data[2]),
    .pcs2_ctl_rx_valid   (pcs_ctl_rx_valid[2]),
    .pcs2_ctl_rx_data    (pcs_ctl_rx_data[2]),
    .sw3_tx_tvalid       (sw_tx_tvalid[3]),
    .sw3_tx_tready       (sw_tx_tready[3]),
    .sw3_tx_tdata        (sw_tx_tdata[3]),
    .sw3_tx_tkeep        (sw_tx_tkeep[3]),
    .sw3_tx_tlast        (sw_tx_tlast[3]),
    .sw3_tx_tuser        (sw_tx_tuser[3]),
    .sw3_rx_tvalid       (sw_rx_tvalid[3]),
    .sw3_rx_tready       (sw_rx_tready[3]),
    .sw3_rx_tdata        (sw_rx_tdata[3]),
    .sw3_rx_tkeep        (sw_rx_tkeep[3]),
    .sw3_rx_tlast        (sw_rx_tlast[3]),
    .sw3_rx_tuser        (sw_rx_tuser[3]),
    .mac3_tx_tvalid      (mac_tx_tvalid[3]),
    .mac3_tx_tready      (mac_tx_tready[3]),
    .mac3_tx_tdata       (mac_tx_tdata[3]),
    .mac3_tx_tkeep       (mac_tx_tkeep[3]),
    .mac3_tx_tlast       (mac_tx_tlast[3]),
    .mac3_tx_tuser       (mac_tx_tuser[3]),
    .mac3_rx_tvalid      (mac_rx_tvalid[3]),
    .mac3_rx_tdata       (mac_rx_tdata[3]),
    .mac3_rx_tkeep       (mac_rx_tkeep[3]),
    .mac3_rx_tlast       (mac_rx_tlast[3]),
    .mac3_rx_tuser       (mac_rx_tuser[3]),
    .pcs3_ctl_tx_valid   (pcs_ctl_tx_valid[3]),
    .pcs3_ctl_tx_data    (pcs_ctl_tx_data[3]),
    .pcs3_ctl_rx_valid   (pcs_ctl_rx_valid[3]),
    .pcs3_ctl_rx_data    (pcs_ctl_rx_data[3])
  );

  // bench components for each port
  for (genvar n = 0; n < 4; n++) begin : lane

    llr_tb_source #(
      .SOURCE (8'(n)),
      .SEED   (32'h1000 + 32'(n))
    ) source (
      .clk             (core_clk),
      .restart         (!core_rst_n),
      .ctrl            (source_ctrl[n]),
      .cfg_valid       (cfg_valid[n]),
      .cfg_data        (cfg_data[n]),
      .cfg_extra_beats (cfg_extra[n]),
      .cfg_twice       (cfg_twice[n]),
      .cfg_taken       (cfg_taken[n]),
      .tvalid          (sw_tx_tvalid[n]),
      .tready          (sw_tx_tready[n]),
      .tdata           (sw_tx_tdata[n]),
      .tkeep           (sw_tx_tkeep[n]),
      .tlast           (sw_tx_tlast[n]),
      .tuser           (sw_tx_tuser[n]),
      .serial_next     (serial_next[n]),
      .in_frame        (source_in_frame[n]),
      .frames_accepted (frames_accepted[n]),
      .beats_accepted  (beats_accepted[n])
    );

    llr_tb_sink #(
      .PORT (n),
      .SEED (32'h2000 + 32'(n))
    ) sink (
      .clk           (core_clk),
      .reset_pin_n   (core_rst_n),
      .ready_pct     (sink_ready_pct[n]),
      .hold          (sink_hold[n]),
      .tvalid        (sw_rx_tvalid[n]),
      .tready        (sw_rx_tready[n]),
      .tdata         (sw_rx_tdata[n]),
      .tkeep         (sw_rx_tkeep[n]),
      .tlast         (sw_rx_tlast[n]),
      .tuser         (sw_rx_tuser[n]),
      .rsp_valid     (rsp_valid[n]),
      .rsp_data      (rsp_data[n]),
      .record_valid  (record_valid[n]),
      .record_source (record_source[n]),
      .record_serial (record_serial[n]),
      .frames_good   (frames_good[n]),
      .frames_bad    (frames_bad[n]),
      .frames_cut    (frames_cut[n]),
      .closing_seen  (closing_seen[n]),
      .errors        (sink_errors[n])
    );

    llr_tb_channel #(
      .PORT (n),
      .SEED (32'h3000 + 32'(n))
    ) channel (
      .core_clk         (core_clk),
      .pcs_clk          (pcs_clk[n]),
      .core_reset_pin_n (core_rst_n),
      .pcs_reset_pin_n  (pcs_rst_n[n]),
      .seq_restart      (seq_restart[n]),
      .ctrl             (channel_ctrl[n]),
      .core_cycle       (core_cycle),
      .mac_tx_tvalid    (mac_tx_tvalid[n]),
      .mac_tx_tready    (mac_tx_tready[n]),
      .mac_tx_tdata     (mac_tx_tdata[n]),
      .mac_tx_tkeep     (mac_tx_tkeep[n]),
      .mac_tx_tlast     (mac_tx_tlast[n]),
      .mac_tx_tuser     (mac_tx_tuser[n]),
      .out_tvalid       (lane_tvalid[n]),
      .out_tdata        (lane_tdata[n]),
      .out_tkeep        (lane_tkeep[n]),
      .out_tlast        (lane_tlast[n]),
      .out_tuser        (lane_tuser[n]),
      .ctl_in_valid     (pcs_ctl_tx_valid[n]),
      .ctl_in_data      (pcs_ctl_tx_data[n]),
      .ctl_out_valid    (lane_ctl_valid[n]),
      .ctl_out_data     (lane_ctl_data[n]),
      .frame_inject_request (frame_inject_request[n]),
      .frame_burst      (frame_burst[n]),
      .inject_request   (inject_request[n]),
      .inject_word      (inject_word[n]),
      .inject_done      (inject_done[n]),
      .inject_time_ps   (inject_time_ps[n]),
      .stat             (channel_stat[n])
    );

    // loop the lane back, or connect the peer
    if (n == PEER_PORT) begin : with_peer
      assign mac_rx_tvalid[n] = use_peer ? peer_tvalid : lane_tvalid[n];
      assign mac_rx_tdata[n] = use_peer ? peer_tdata : lane_tdata[n];
      assign mac_rx_tkeep[n] = use_peer ? peer_tkeep : lane_tkeep[n];
      assign mac_rx_tlast[n] = use_peer ? peer_tlast : lane_tlast[n];
      assign mac_rx_tuser[n] = use_peer ? peer_tuser : lane_tuser[n];
      assign pcs_ctl_rx_valid[n] = use_peer ? peer_ctl_valid : lane_ctl_valid[n];
      assign pcs_ctl_rx_data[n] = use_peer ? peer_ctl_data : lane_ctl_data[n];
    end else begin : looped
      assign mac_rx_tvalid[n] = lane_tvalid[n];
      assign mac_rx_tdata[n] = lane_tdata[n];
      assign mac_rx_tkeep[n] = lane_tkeep[n];
      assign mac_rx_tlast[n] = lane_tlast[n];
      assign mac_rx_tuser[n] = lane_tuser[n];
      assign pcs_ctl_rx_valid[n] = lane_ctl_valid[n];
      assign pcs_ctl_rx_data[n] = lane_ctl_data[n];
    end
  end

  llr_tb_peer #(
    .PORT   (PEER_PORT),
    .SOURCE (8'(4 + PEER_PORT)),
    .SEED   (32'h4000)
  ) peer (
    .core_clk            (core_clk),
    .pcs_clk             (pcs_clk[PEER_PORT]),
    .reset_n             (peer_reset_n),
    .traffic             (peer_traffic),
    .generation          (peer_generation),
    .drop_init_count     (peer_drop_init),
    .drop_init_ack_count (peer_drop_init_ack),
    .drop_frame_count    (peer_drop_frame),
    .replay_timeout      (peer_replay_timeout),
    .gap_timeout         (16'd400),
    .ack_interval        (8'd32),
    .holdoff             (16'd300),
    .in_tvalid           (use_peer && lane_tvalid[PEER_PORT]),
    .in_tdata            (lane_tdata[PEER_PORT]),
    .in_tkeep            (lane_tkeep[PEER_PORT]),
    .in_tlast            (lane_tlast[PEER_PORT]),
    .in_tuser            (lane_tuser[PEER_PORT]),
    .out_tvalid          (peer_tvalid),
    .out_tdata           (peer_tdata),
    .out_tkeep           (peer_tkeep),
    .out_tlast           (peer_tlast),
    .out_tuser           (peer_tuser),
    .ctl_in_valid        (use_peer && lane_ctl_valid[PEER_PORT]),
    .ctl_in_data         (lane_ctl_data[PEER_PORT]),
    .ctl_out_valid       (peer_ctl_valid),
    .ctl_out_data        (peer_ctl_data),
    .record_valid        (record_valid[4 + PEER_PORT]),
    .record_source       (record_source[4 + PEER_PORT]),
    .record_serial       (record_serial[4 + PEER_PORT]),
    .link_up             (peer_up),
    .serial_next         (peer_serial_next),
    .frames_received     (peer_frames_received),
    .frames_replayed     (peer_frames_replayed),
    .init_acks_sent      (peer_init_acks_sent),
    .errors              (peer_errors)
  );

  for (genvar r = 4; r < 8; r++) begin : no_record
    if (r != 4 + PEER_PORT) begin : idle
      assign record_valid[r] = 1'b0;
      assign record_source[r] = '0;
      assign record_serial[r] = '0;
    end
  end

  llr_tb_scoreboard scoreboard (
    .clk           (core_clk),
    .record_valid  (record_valid),
    .record_source (record_source),
    .record_serial (record_serial),
    .epoch         (epoch),
    .errors        (scoreboard_errors)
  );

  task automatic fail(input string text);
    if (bench_errors < 40) $display("ERROR: test %s: %s at %0t", test_name, text, $time);
    bench_errors++;
  endtask

  // words at the pcs_ctl_tx pins, and the first INIT after each core reset
  int core_release_cycle;
  longint core_fall_ps;
  int tx_words [4];
  int tx_word_cycle [4];
  int first_init_cycle [4];
  initial begin
    core_release_cycle = 0;
    core_fall_ps = 0;
  end
  for (genvar n = 0; n < 4; n++) begin : word_monitor
    initial begin
      tx_words[n] = 0;
      tx_word_cycle[n] = 0;
      first_init_cycle[n] = -1;
    end
    always @(posedge pcs_clk[n]) begin
      if (!core_rst_n) first_init_cycle[n] = -1;
      if (pcs_ctl_tx_valid[n] === 1'b1) begin
        tx_words[n]++;
        tx_word_cycle[n] = int'(core_cycle);
        if (first_init_cycle[n] < 0 && pcs_ctl_tx_data[n][63:61] == TYPE_INIT) first_init_cycle[n] = int'(core_cycle);
      end
    end
  end

  // check that a port in reset takes and sends nothing
  int core_reset_cycles;
  int core_release_cycles;
  int pcs_reset_cycles [4];

  initial begin
    core_reset_cycles = 0;
    core_release_cycles = 1000;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_release_cycles <= 0;
    end else begin
      core_reset_cycles <= 0;
      if (core_release_cycles < 1000) core_release_cycles <= core_release_cycles + 1;
    end
    for (int n = 0; n < 4; n++) begin
      if (core_reset_cycles >= RESET_ENTRY_EDGE - 1 || (core_rst_n && core_release_cycles < RESET_EXIT_EDGE - 1)) begin
        if (sw_tx_tready[n] === 1'b1) fail($sformatf("port %0d: sw_tx_tready high at an edge in core reset", n));
      end
      if (core_reset_cycles >= RESET_ENTRY_EDGE || (core_rst_n && core_release_cycles < RESET_EXIT_EDGE)) begin
        if (sw_rx_tvalid[n] === 1'b1) fail($sformatf("port %0d: sw_rx_tvalid high in core reset", n));
        if (mac_tx_tvalid[n] === 1'b1) fail($sformatf("port %0d: mac_tx_tvalid high in core reset", n));
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : pcs_reset_check
    initial pcs_reset_cycles[n] = 0;
    always @(posedge pcs_clk[n]) begin
      if (!pcs_rst_n[n]) pcs_reset_cycles[n] <= pcs_reset_cycles[n] + 1;
      else pcs_reset_cycles[n] <= 0;
      if (pcs_reset_cycles[n] >= RESET_ENTRY_EDGE && pcs_ctl_tx_valid[n] === 1'b1) begin
        fail($sformatf("port %0d: pcs_ctl_tx_valid high in PCS reset", n));
      end
    end
  end

  // Outside reset sw_tx_tready may be low only behind a held or replaying mac_tx (the skid buffer lets it
  // lag by a few cycles), a full ring, or an outstanding command. The ring use is an upper bound, so the
  // check is made only well below the admission limit.
  localparam int RING_CHECK_BEATS = 1024 - 290 - 2 * 288 - 8;
  int   since_replay_or_hold [4];
  int   since_replay [4];
  logic command_open [4];
  int   since_response [4];
  int   responses [4];
  int   commands_taken [4];
  int   command_cycle [4];
  int   response_cycle [4];
  int   response_busy [4];
  initial begin
    for (int n = 0; n < 4; n++) begin
      since_replay_or_hold[n] = 100;
      since_replay[n] = 1000;
      command_open[n] = 1'b0;
      since_response[n] = 100;
      responses[n] = 0;
      commands_taken[n] = 0;
      command_cycle[n] = 0;
      response_cycle[n] = 0;
      response_busy[n] = 0;
    end
  end
  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if ((mac_tx_tvalid[n] && mac_tx_tuser[n][12]) || !mac_tx_tready[n]) since_replay_or_hold[n] = 0;
      else if (since_replay_or_hold[n] < 100) since_replay_or_hold[n]++;
      if (mac_tx_tvalid[n] && mac_tx_tuser[n][12]) since_replay[n] = 0;
      else if (since_replay[n] < 1000) since_replay[n]++;
      if (since_response[n] < 100) since_response[n]++;

      if (core_rst_n && core_release_cycles >= 8 && sw_tx_tready[n] !== 1'b1 &&
          since_replay_or_hold[n] > 3) begin
        if (source_in_frame[n] && sw_tx_tvalid[n]) begin
          fail($sformatf("port %0d: sw_tx_tready fell inside a frame with mac_tx free (mac_tx valid %0d user %h, %0d cycles since a replay beat or hold)",
                         n, mac_tx_tvalid[n], mac_tx_tuser[n], since_replay_or_hold[n]));
        end else if (!command_open[n] && since_response[n] > 2 && since_replay[n] > 600 &&
                     int'(channel_stat[n].ring_beats) <= RING_CHECK_BEATS && channel_stat[n].ring_frames < 500) begin
          fail($sformatf("port %0d: sw_tx_tready low at a frame boundary with no command outstanding and at most %0d ring beats in use",
                         n, channel_stat[n].ring_beats));
        end
      end

      // a command is outstanding from its first beat until its response leaves on sw_rx, and the next
      // configuration frame waits at its first beat until then
      if (!core_rst_n) begin
        command_open[n] = 1'b0;
      end else begin
        logic response_out;
        logic command_in;
        response_out = sw_rx_tvalid[n] && sw_rx_tready[n] && sw_rx_tuser[n] == 2'b10;
        command_in = sw_tx_tvalid[n] && sw_tx_tready[n] && !source_in_frame[n] && sw_tx_tuser[n][0];
        if (command_in && command_open[n] && !response_out) begin
          fail($sformatf("port %0d: configuration frame taken while a command is outstanding", n));
        end
        if (command_open[n] && ((sw_rx_tvalid[n] && !sw_rx_tuser[n][1]) || !sw_rx_tready[n])) response_busy[n]++;
        if (response_out) begin
          if (!command_open[n]) fail($sformatf("port %0d: configuration response with no command outstanding", n));
          command_open[n] = 1'b0;
          since_response[n] = 0;
          responses[n]++;
          response_cycle[n] = int'(core_cycle);
        end
        if (command_in) begin
          command_open[n] = 1'b1;
          commands_taken[n]++;
          command_cycle[n] = int'(core_cycle);
          response_busy[n] = 0;
        end
      end
    end
  end

  // count beats for the throughput figure
  logic        measuring;
  int          measure_cycles;
  int          measure_tx [4];
  int          measure_rx [4];
  int          measure_offered [4];
  initial begin
    measuring = 1'b0;
    measure_cycles = 0;
  end
  always @(posedge core_clk) begin
    if (measuring) begin
      measure_cycles <= measure_cycles + 1;
      for (int n = 0; n < 4; n++) begin
        if (mac_tx_tvalid[n] && mac_tx_tready[n]) measure_tx[n] <= measure_tx[n] + 1;
        if (mac_rx_tvalid[n]) measure_rx[n] <= measure_rx[n] + 1;
        if (sw_tx_tvalid[n]) measure_offered[n] <= measure_offered[n] + 1;
      end
    end
  end

  // record when each replayed sequence number first reaches mac_tx
  logic [63:0] replay_seen_ps [4][logic [11:0]];
  int          replays_seen [4][$];
  logic        tx_open [4];
  initial for (int n = 0; n < 4; n++) tx_open[n] = 1'b0;
  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (mac_tx_tvalid[n] === 1'b1 && !tx_open[n] && mac_tx_tuser[n][12] && !replay_seen_ps[n].exists(mac_tx_tuser[n][11:0])) begin
        replay_seen_ps[n][mac_tx_tuser[n][11:0]] = 64'($realtime * 1000.0);
      end
      if (mac_tx_tvalid[n] && mac_tx_tready[n]) begin
        if (!tx_open[n] && mac_tx_tuser[n][12]) replays_seen[n].push_back(int'(mac_tx_tuser[n][11:0]));
        tx_open[n] = !mac_tx_tlast[n];
      end
      if (!core_rst_n) tx_open[n] = 1'b0;
    end
  end

  // no ACK or NACK word from the peer's port between its core reset and the peer's INIT_ACK
  logic        quiet_until_init_ack;
  logic [31:0] init_acks_before;
  initial quiet_until_init_ack = 1'b0;
  always @(posedge pcs_clk[PEER_PORT]) begin
    if (quiet_until_init_ack && peer_init_acks_sent != init_acks_before) quiet_until_init_ack <= 1'b0;
    if (quiet_until_init_ack && core_rst_n && pcs_ctl_tx_valid[PEER_PORT] &&
        pcs_ctl_tx_data[PEER_PORT][63:61] >= TYPE_ACK && pcs_ctl_tx_data[PEER_PORT][63:61] <= TYPE_NACK4) begin
      fail($sformatf("port %0d: word %h sent before the receive window is set", PEER_PORT, pcs_ctl_tx_data[PEER_PORT]));
    end
  end

  // optional trace of frame starts
  logic trace;
  initial trace = $test$plusargs("trace");
  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (trace && sw_tx_tvalid[n] && sw_tx_tready[n] && !source_in_frame[n] && !sw_tx_tuser[n][0]) begin
        $display("trace %0t port %0d sw_tx first beat of serial %0d", $time, n, sw_tx_tdata[n][63:32]);
      end
      if (trace && measuring && !mac_tx_tvalid[n]) begin
        $display("trace %0t port %0d mac_tx idle in the measuring window, sw_tx valid %0d ready %0d", $time, n,
                 sw_tx_tvalid[n], sw_tx_tready[n]);
      end
      if (trace && mac_tx_tvalid[n] && mac_tx_tready[n] && !tx_open[n]) begin
        $display("trace %0t port %0d mac_tx frame %0d replay %0d", $time, n, mac_tx_tuser[n][11:0], mac_tx_tuser[n][12]);
      end
    end
  end

  // Count every error of the bench and its monitors
  function automatic int error_count();
    int total;
    total = bench_errors + int'(scoreboard_errors) + int'(peer_errors);
    for (int n = 0; n < 4; n++) total += int'(sink_errors[n]) + int'(channel_stat[n].errors);
    return total;
  endfunction

  // Print the verdict and stop
  task automatic finish_run(input int count);
    failures = count;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES));
    finish_run(bench_errors);
  end

  // Stop a failing run a while after its first error. The rest of the run would add little to the log,
  // and a design that has gone wrong would otherwise often run into the watchdog.
  localparam int STOP_AFTER_ERROR_CYCLES = 2000;
  int error_total;
  initial error_total = 0;
  always @(posedge core_clk) error_total <= error_count();

  initial begin
    wait (error_total != 0);
    repeat (STOP_AFTER_ERROR_CYCLES) @(posedge core_clk);
    progress($sformatf("stopped %0d cycles after the first error", STOP_AFTER_ERROR_CYCLES));
    finish_run(error_total);
  end

  // first transfer after each reset ends
  int   first_accept_edge [4];
  logic first_accept_seen [4];
  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!core_rst_n) begin
        first_accept_seen[n] = 1'b0;
        first_accept_edge[n] = -1;
      end else if (!first_accept_seen[n] && sw_tx_tvalid[n] && sw_tx_tready[n]) begin
        first_accept_seen[n] = 1'b1;
        first_accept_edge[n] = core_release_cycles + 1;
      end
    end
  end

  // counter baselines
  channel_stat_t stat_base [4];
  logic [31:0]   good_base [4];
  logic [31:0]   bad_base [4];
  logic [31:0]   accepted_at_release [4];
  logic          frame_inject_request [4];
  frame_burst_t  frame_burst [4];
  logic [15:0]   gap_setting [4];
  logic [15:0]   replay_setting [4];
  logic [7:0]    ack_setting [4];
  int            excuse_from [8];

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic progress(input string text);
    $display("test %s: %s (cycle %0d)", test_name, text, core_cycle);
  endtask

  function automatic channel_ctrl_t clean_channel(input int n);
    channel_ctrl_t c;
    c = '0;
    c.loopback = !(use_peer && n == PEER_PORT);
    c.tready_pct = 8'd100;
    c.gap_timeout = gap_setting[n];
    c.ack_interval = ack_setting[n];
    c.generation = channel_ctrl[n].generation;
    return c;
  endfunction

  // clear the block's counters and take the bench's own as the new base
  task automatic clear_counters(input int n);
    reg_write(n, 8'(n), REG_TX_FRAMES, '0);
    reg_write(n, 8'(n), REG_TX_DROPPED, '0);
    reg_write(n, 8'(n), REG_TX_REPLAYED, '0);
    reg_write(n, 8'(n), REG_RX_FRAMES, '0);
    reg_write(n, 8'(n), REG_RX_ERRORS, '0);
    reg_write(n, 8'(n), REG_CTL_CRC_ERRORS, '0);
    reg_write(n, 8'(n), REG_NACK_RANGES_SENT, '0);
    reg_write(n, 8'(n), REG_RX_DUPLICATES, '0);
    reg_write(n, 8'(n), REG_NACK_STALE, '0);
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUTS, '0);
    stat_base[n] = channel_stat[n];
    good_base[n] = frames_good[n];
    bad_base[n] = frames_bad[n];
  endtask

  task automatic rebase_all();
    fork
      clear_counters(0);
      clear_counters(1);
      clear_counters(2);
      clear_counters(3);
    join
  endtask

  // one configuration server a port, so that a command can wait in a reset
  logic        cfg_request [4];
  logic        cfg_done [4];
  logic [63:0] cfg_command [4];
  int          cfg_command_extra [4];
  logic [7:0]  cfg_status [4];
  logic [31:0] cfg_rdata [4];

  for (genvar n = 0; n < 4; n++) begin : config_server
    initial begin
      int waited;
      int busy;
      logic [63:0] command;
      cfg_request[n] = 1'b0;
      cfg_done[n] = 1'b0;
      forever begin
        @(posedge core_clk);
        if (cfg_request[n] != cfg_done[n]) begin
          @(negedge core_clk);
          command = cfg_command[n];
          command[47:40] = tag_counter[n];
          tag_counter[n]++;
          cfg_data[n] = command;
          cfg_extra[n] = 2'(cfg_command_extra[n]);
          cfg_valid[n] = 1'b1;
          cfg_status[n] = 8'hEE;
          cfg_rdata[n] = '0;
          waited = 0;
          while (!cfg_taken[n] && waited <= 20000) begin
            @(posedge core_clk);
            waited++;
          end
          @(negedge core_clk);
          cfg_valid[n] = 1'b0;
          if (waited > 20000) begin
            fail($sformatf("port %0d: configuration frame not taken from sw_tx", n));
          end else begin
            waited = 0;
            busy = 0;
            while (!rsp_valid[n] && waited <= 5000) begin
              @(posedge core_clk);
              waited++;
              if ((sw_rx_tvalid[n] && !sw_rx_tuser[n][1]) || !sw_rx_tready[n] || !core_rst_n) busy++;
            end
            if (waited > 64 + busy) fail($sformatf("port %0d: response after %0d cycles, %0d of them busy", n, waited, busy));
            if (waited > 5000) begin
              fail($sformatf("port %0d: no configuration response to %h", n, command));
            end else begin
              cfg_status[n] = rsp_data[n][71:64];
              if (rsp_data[n][71:64] != 0) $display("rsp %h", rsp_data[n]);
              cfg_rdata[n] = rsp_data[n][31:0];
              if (rsp_data[n][63:32] != {command[63:56] | 8'h80, command[55:32]}) begin
                fail($sformatf("port %0d: response %h does not echo command %h", n, rsp_data[n], command));
              end
              if (command[63:56] == OP_WRITE && cfg_status[n] == STATUS_OK && cfg_rdata[n] != command[31:0]) begin
                fail($sformatf("port %0d: write response carries %h, written %h", n, cfg_rdata[n], command[31:0]));
              end
            end
          end
          cfg_done[n] = cfg_request[n];
        end
      end
    end
  end

  task automatic config_issue(input int port, input logic [7:0] opcode, input logic [7:0] target,
                              input logic [7:0] address, input logic [31:0] data, input int extra);
    cfg_command[port] = {opcode, target, 8'h00, address, data};
    cfg_command_extra[port] = extra;
    cfg_request[port] = !cfg_request[port];
  endtask

  task automatic config_complete(input int port, output logic [7:0] status, output logic [31:0] rdata);
    while (cfg_done[port] != cfg_request[port]) @(posedge core_clk);
    status = cfg_status[port];
    rdata = cfg_rdata[port];
  endtask

  task automatic config_access(input int port, input logic [7:0] opcode, input logic [7:0] target,
                               input logic [7:0] address, input logic [31:0] data, input int extra,
                               output logic [7:0] status, output logic [31:0] rdata);
    config_issue(port, opcode, target, address, data, extra);
    config_complete(port, status, rdata);
  endtask

  task automatic reg_read(input int port, input logic [7:0] target, input logic [7:0] address,
                          output logic [31:0] value);
    logic [7:0] status;
    config_access(port, OP_READ, target, address, '0, 0, status, value);
    if (status != STATUS_OK) fail($sformatf("port %0d: read of %h:%h gave status %0d", port, target, address, status));
  endtask

  task automatic reg_write(input int port, input logic [7:0] target, input logic [7:0] address,
                           input logic [31:0] value);
    logic [7:0] status;
    logic [31:0] echo;
    config_access(port, OP_WRITE, target, address, value, 0, status, echo);
    if (status != STATUS_OK) fail($sformatf("port %0d: write of %h:%h gave status %0d", port, target, address, status));
  endtask

  task automatic expect_reg(input int port, input logic [7:0] target, input logic [7:0] address,
                            input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(port, target, address, value);
    if (value !== expected) fail($sformatf("port %0d: %s of target %h reads %h, expected %h", port, name, target, value, expected));
  endtask

  task automatic link_state(input int port, output logic [2:0] state);
    logic [31:0] value;
    reg_read(port, 8'(port), REG_STATUS, value);
    state = value[2:0];
  endtask

  task automatic wait_up(input logic [3:0] ports, input int limit);
    logic [2:0] state;
    int start;
    start = core_cycle;
    for (int n = 0; n < 4; n++) begin
      if (ports[n]) begin
        forever begin
          link_state(n, state);
          if (state == LINK_UP) break;
          if (int'(core_cycle) - start > limit) begin
            fail($sformatf("port %0d: link not up after %0d cycles (state %0d)", n, limit, state));
            break;
          end
          cycles(100);
        end
      end
    end
  endtask

  // timers for a run, in the registers and in the channel checks
  task automatic set_timing(input int n, input logic [15:0] gap, input logic [15:0] replay, input logic [7:0] ack);
    reg_write(n, 8'(n), REG_GAP_TIMEOUT, 32'(gap));
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'(replay));
    reg_write(n, 8'(n), REG_ACK_INTERVAL, 32'(ack));
    gap_setting[n] = gap;
    replay_setting[n] = replay;
    ack_setting[n] = ack;
    channel_ctrl[n].gap_timeout = gap;
    channel_ctrl[n].ack_interval = ack;
  endtask

  task automatic traffic(input int n, input logic enable, input size_mode_t mode, input int idle_pct,
                         input int count);
    @(negedge core_clk);
    source_ctrl[n].enable = enable;
    source_ctrl[n].size_mode = mode;
    source_ctrl[n].idle_pct = 8'(idle_pct);
    source_ctrl[n].frame_limit = count == 0 ? 32'd0 : serial_next[n] + 32'(count);
  endtask

  task automatic all_traffic(input logic enable, input size_mode_t mode, input int idle_pct, input int count);
    for (int n = 0; n < 4; n++) traffic(n, enable, mode, idle_pct, count);
  endtask

  function automatic int receiver_of(input int source);
    if (source == 4 + PEER_PORT) return PEER_PORT;
    return source;
  endfunction

  function automatic int offered(input int source);
    if (source == 4 + PEER_PORT) return int'(peer_serial_next);
    return int'(serial_next[source]);
  endfunction

  function automatic int lowest_missing(input int source);
    for (int serial = 0; serial < offered(source); serial++) begin
      if (!scoreboard.was_delivered(source, serial) && !scoreboard.is_excused(source, serial)) return serial;
    end
    return offered(source);
  endfunction

  // stop the sources and wait until every frame that must arrive has arrived
  task automatic drain(input int limit);
    int start;
    int lost;

    // let counted traffic finish first
    start = core_cycle;
    for (int n = 0; n < 4; n++) begin
      while (source_ctrl[n].enable && source_ctrl[n].frame_limit != 0 && serial_next[n] < source_ctrl[n].frame_limit &&
             int'(core_cycle) - start < limit) begin
        cycles(50);
      end
    end
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      source_ctrl[n].enable = 1'b0;
    end
    peer_traffic = 1'b0;
    cycles(300);
    start = core_cycle;
    forever begin
      lost = 0;
      for (int s = 0; s < 8; s++) begin
        if (s < 4 || (use_peer && s == 4 + PEER_PORT)) lost += scoreboard.missing(s, offered(s), 1'b0);
      end
      if (lost == 0) break;
      if (int'(core_cycle) - start > limit) begin
        fail($sformatf("%0d frames never delivered after %0d cycles", lost, limit));
        for (int s = 0; s < 8; s++) begin
          if (s < 4 || (use_peer && s == 4 + PEER_PORT)) lost = scoreboard.missing(s, offered(s), 1'b1);
        end
        break;
      end
      cycles(200);
    end
    progress("every frame delivered");
  endtask

  // quiet the channels so that counters stop moving
  task automatic quiet_channels();
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n] = clean_channel(n);
    end
    cycles(600);
  endtask

  // NACK_STALE is known while no corrupted NACK word can pass its CRC-5, REPLAY_TIMEOUTS while every lost
  // frame has a good frame after it and no frame or word is lost for long
  logic stale_known;
  logic timeouts_known;
  initial begin
    stale_known = 1'b1;
    timeouts_known = 1'b0;
  end

  // compare the port counters and STATUS with what the bench saw
  task automatic check_counters(input int n, input logic whole_drops);
    logic [31:0] value;
    expect_reg(n, 8'(n), REG_STATUS, {4'd0, channel_stat[n].last_ack, 11'd0, 1'b1, 1'b0, LINK_UP}, "STATUS");
    if (timeouts_known) expect_reg(n, 8'(n), REG_REPLAY_TIMEOUTS, 32'd0, "REPLAY_TIMEOUTS");
    if (stale_known && !(use_peer && n == PEER_PORT)) expect_reg(n, 8'(n), REG_NACK_STALE, 32'd0, "NACK_STALE");
    expect_reg(n, 8'(n), REG_TX_FRAMES, channel_stat[n].tx_new_frames - stat_base[n].tx_new_frames, "TX_FRAMES");
    expect_reg(n, 8'(n), REG_TX_REPLAYED, channel_stat[n].tx_replay_frames - stat_base[n].tx_replay_frames, "TX_REPLAYED");
    expect_reg(n, 8'(n), REG_TX_DROPPED, 32'd0, "TX_DROPPED");
    if (!(use_peer && n == PEER_PORT)) begin
      expect_reg(n, 8'(n), REG_RX_FRAMES, frames_good[n] - good_base[n], "RX_FRAMES");
      if (!whole_drops) begin
        expect_reg(n, 8'(n), REG_RX_ERRORS, frames_bad[n] - bad_base[n], "RX_ERRORS");
      end else begin
        reg_read(n, 8'(n), REG_RX_ERRORS, value);
        if (value < frames_bad[n] - bad_base[n]) fail($sformatf("port %0d: RX_ERRORS %0d below %0d errored frames", n, value, frames_bad[n] - bad_base[n]));
      end
      expect_reg(n, 8'(n), REG_CTL_CRC_ERRORS, channel_stat[n].words_failing - stat_base[n].words_failing, "CTL_CRC_ERRORS");
      expect_reg(n, 8'(n), REG_NACK_RANGES_SENT, channel_stat[n].nack_ranges - stat_base[n].nack_ranges, "NACK_RANGES_SENT");
      if (!whole_drops) begin
        expect_reg(n, 8'(n), REG_RX_DUPLICATES, channel_stat[n].duplicates_expected - stat_base[n].duplicates_expected, "RX_DUPLICATES");
      end else begin
        // A cut frame is not recorded, so its replay is no duplicate.
        reg_read(n, 8'(n), REG_RX_DUPLICATES, value);
        if (value > channel_stat[n].duplicates_expected - stat_base[n].duplicates_expected) fail($sformatf("port %0d: RX_DUPLICATES %0d too high", n, value));
      end
    end
  endtask

  // reset pins
  task automatic core_reset(input int length, input logic [7:0] access_target, input logic [7:0] access_address,
                            input real skew_ns = 0.0);
    @(negedge core_clk);
    if (skew_ns > 0.0) #(skew_ns);
    core_rst_n = 1'b0;
    core_fall_ps = now_ps();

    // deliveries up to edge 2 still count before the reset
    cycles(RESET_ENTRY_EDGE);
    for (int s = 0; s < 8; s++) excuse_from[s] = lowest_missing(s);
    for (int n = 0; n < 4; n++) begin
      if (!(use_peer && n == PEER_PORT)) epoch[n] = epoch[n] + 8'd1;
    end
    if (use_peer) epoch[4 + PEER_PORT] = epoch[4 + PEER_PORT] + 8'd1;
    cycles(length - RESET_ENTRY_EDGE);

    // present a read that the first cycle out of reset must take
    for (int n = 0; n < 4; n++) begin
      config_issue(n, OP_READ, access_target == 8'h00 ? 8'(n) : access_target, access_address, '0, 0);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = int'(core_cycle);
    for (int n = 0; n < 4; n++) accepted_at_release[n] = frames_accepted[n];

    // a frame on mac_rx in the first cycle after the reset (edge 3)
    @(posedge core_clk);
    @(negedge core_clk);
    for (int n = 0; n < 4; n++) begin
      frame_burst[n] = '0;
      frame_burst[n].count = 16'd1;
      frame_burst[n].serial_base = 32'hFFFF_0000;
      frame_inject_request[n] = !frame_inject_request[n];
    end
    for (int n = 0; n < 4; n++) begin
      gap_setting[n] = 16'd1024;
      replay_setting[n] = 16'd4096;
      ack_setting[n] = 8'd32;
      channel_ctrl[n].gap_timeout = 16'd1024;
      channel_ctrl[n].ack_interval = 8'd32;
    end
  endtask

  // The first INIT leaves INIT_HOLDOFF (1024 at reset) after the reset, through the PCS crossing.
  localparam int INIT_LATE_CYCLES = 40;
  task automatic check_first_init();
    for (int n = 0; n < 4; n++) begin
      int delay;
      delay = first_init_cycle[n] - core_release_cycle;
      if (first_init_cycle[n] < 0 || delay < 1024 || delay > 1024 + INIT_LATE_CYCLES) begin
        fail($sformatf("port %0d: first INIT at the pin %0d cycles after the core reset, expected %0d to %0d",
                       n, first_init_cycle[n] < 0 ? -1 : delay, 1024, 1024 + INIT_LATE_CYCLES));
      end
    end
  endtask

  // dropped frames after a core reset, and the frame taken in its first cycle
  task automatic check_after_reset();
    logic [31:0] value;
    for (int n = 0; n < 4; n++) begin
      expect_reg(n, 8'(n), REG_TX_DROPPED, frames_accepted[n] - accepted_at_release[n], "TX_DROPPED after the reset");
      reg_read(n, 8'(n), REG_RX_DUPLICATES, value);
      if (!(use_peer && n == PEER_PORT) && value != 1) begin
        fail($sformatf("port %0d: RX_DUPLICATES %0d after the reset, expected the frame sent in its first cycle", n, value));
      end
    end
  endtask

  // forgive the frames a reset may lose, once traffic is about to resume
  task automatic excuse_reset_losses(input int source);
    scoreboard.excuse(source, excuse_from[source], offered(source) - 1);
  endtask

  // check the first transfer after a core reset
  task automatic check_first_access();
    for (int n = 0; n < 4; n++) begin
      if (!first_accept_seen[n] || first_accept_edge[n] != SW_TX_FIRST_EDGE) begin
        fail($sformatf("port %0d: first sw_tx transfer after the core reset at edge %0d, expected at edge %0d",
                       n, first_accept_edge[n], SW_TX_FIRST_EDGE));
      end
    end
  endtask

  // power-up with a configuration read waiting on every port
  task automatic power_up(input logic [15:0] gap, input logic [15:0] replay, input logic [3:0] up_ports,
                          input logic check_holdoff);
    logic [7:0]  status [4];
    logic [31:0] value [4];
    logic [7:0]  rw_address [6];
    logic [31:0] rw_reset [6];
    logic [7:0]  counter_address [10];
    progress("power-up reset with a read of CTRL waiting on every port");
    pcs_rst_n = 4'h0;
    fork
      core_reset(30, 8'h00, REG_CTRL);
      begin
        cycles(26);
        @(negedge core_clk);
        pcs_rst_n = 4'hF;
      end
    join
    fork
      config_complete(0, status[0], value[0]);
      config_complete(1, status[1], value[1]);
      config_complete(2, status[2], value[2]);
      config_complete(3, status[3], value[3]);
    join
    check_first_access();
    for (int n = 0; n < 4; n++) begin
      if (status[n] != STATUS_OK || value[n] != 32'd1) begin
        fail($sformatf("port %0d: CTRL read at power-up gave status %0d value %h", n, status[n], value[n]));
      end
    end

    // reset values while the ports wait out the holdoff
    if (check_holdoff) begin
      progress("reset values during the holdoff");
      rw_address = '{REG_CTRL, REG_GAP_TIMEOUT, REG_REPLAY_TIMEOUT, REG_ACK_INTERVAL, REG_DOWN_LIMIT, REG_INIT_HOLDOFF};
      rw_reset = '{32'd1, 32'd1024, 32'd4096, 32'd32, 32'd8, 32'd1024};
      counter_address = '{REG_TX_FRAMES, REG_TX_DROPPED, REG_TX_REPLAYED, REG_RX_FRAMES, REG_RX_DUPLICATES,
                          REG_RX_ERRORS, REG_CTL_CRC_ERRORS, REG_NACK_STALE, REG_NACK_RANGES_SENT, REG_REPLAY_TIMEOUTS};
      for (int n = 0; n < 4; n++) begin
        expect_reg(n, 8'(n), REG_STATUS, 32'h1, "STATUS right after power-up");
        for (int r = 0; r < 6; r++) expect_reg(n, 8'(n), rw_address[r], rw_reset[r], "reset value");
        for (int r = 0; r < 10; r++) begin
          expect_reg(n, 8'(n), counter_address[r], counter_address[r] == REG_RX_DUPLICATES ? 32'd1 : 32'd0,
                     "counter after power-up");
        end
      end
      expect_reg(0, TOP_TARGET, REG_ID, ID_VALUE, "ID");
      expect_reg(1, TOP_TARGET, REG_SCRATCH, 32'd0, "SCRATCH");
      expect_reg(2, TOP_TARGET, REG_CFG_ERRORS, 32'd0, "CFG_ERRORS");
    end

    for (int n = 0; n < 4; n++) set_timing(n, gap, replay, 8'd32);
    progress("waiting for link-up");
    wait_up(up_ports, 20000);
    check_first_init();
    for (int n = 0; n < 4; n++) begin
      if (closing_seen[n] != 1 || channel_stat[n].tx_aborts != 1) begin
        fail($sformatf("port %0d: %0d closing beats on sw_rx and %0d on mac_tx after power-up, expected one each",
                       n, closing_seen[n], channel_stat[n].tx_aborts));
      end
    end
    check_after_reset();
    rebase_all();
    progress("links up");
  endtask

  // inject one word on pcs_ctl_rx and return the time it was sampled
  task automatic inject(input int n, input logic [63:0] word, output logic [63:0] arrival_ps);
    int waited;
    @(negedge core_clk);
    inject_word[n] = word;
    inject_request[n] = !inject_request[n];
    waited = 0;
    while (inject_done[n] != inject_request[n]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("port %0d: injected word not sent", n));
        break;
      end
    end
    arrival_ps = inject_time_ps[n];
  endtask

  // wait until the MAC side of a port is idle for a while
  task automatic wait_line_idle(input int n, input int quiet);
    int idle;
    idle = 0;
    while (idle < quiet) begin
      @(posedge core_clk);
      if (mac_tx_tvalid[n] || sw_tx_tvalid[n] || source_in_frame[n]) idle = 0;
      else idle++;
    end
  endtask

  // frames of the given lengths in bytes, one after the other
  task automatic send_lengths(input int n, input int lengths [$]);
    foreach (lengths[i]) begin
      @(negedge core_clk);
      source_ctrl[n].fixed_length = 16'(lengths[i]);
      traffic(n, 1'b1, SIZE_MIXED, 0, 1);
      while (serial_next[n] < source_ctrl[n].frame_limit) @(posedge core_clk);
    end
    @(negedge core_clk);
    source_ctrl[n].fixed_length = '0;
  endtask

  // keep frames outstanding by dropping the port's own ACK and NACK words on the line
  task automatic hold_acks(input int n, input logic hold);
    @(negedge core_clk);
    channel_ctrl[n].ctl_drop_types = hold ? 8'b0011_1110 : 8'b0;
  endtask

  // short traffic on every port without loss
  task automatic test_smoke();
    timeouts_known = 1'b1;
    progress("40 frames on each port");
    all_traffic(1'b1, SIZE_MIXED, 0, 40);
    drain(20000);
    quiet_channels();
    for (int n = 0; n < 4; n++) begin
      if (channel_stat[n].tx_replay_frames != 0 || channel_stat[n].nacks != 0) begin
        fail($sformatf("port %0d: %0d replays and %0d NACK words without loss", n,
                       channel_stat[n].tx_replay_frames, channel_stat[n].nacks));
      end
      if (frames_good[n] != 40) fail($sformatf("port %0d: %0d frames on sw_rx, expected 40", n, frames_good[n]));
      check_counters(n, 1'b0);
    end
  endtask

  // NACK to MAC latency on an idle line, in core cycles from the first core edge after the PCS edge that
  // samples the word at the pin to the edge that samples the first replayed beat
  task automatic measure_nack_latency(input int n, output int worst);
    logic [11:0] first;
    logic [63:0] arrival_ps;
    logic [63:0] start_ps;
    logic [63:0] period_ps;
    int          latency;
    int          waited;
    worst = 0;
    period_ps = 64'(period_ns * 1000.0);
    hold_acks(n, 1'b1);
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'hFFFF);
    cycles(300);
    first = channel_stat[n].next_seq;
    traffic(n, 1'b1, SIZE_SMALL, 0, 4);
    cycles(50);
    wait_line_idle(n, 100);
    for (int k = 0; k < 4; k++) begin
      logic [11:0] seq;
      seq = first + 12'(k);
      replay_seen_ps[n].delete(seq);
      inject(n, make_nack(seq - 12'd1, 1, '0), arrival_ps);

      // count from the first core edge after the PCS edge that sampled the word
      start_ps = ((arrival_ps * 2 / period_ps + 1) / 2) * period_ps + period_ps / 2;
      if (start_ps <= arrival_ps) start_ps += period_ps;
      waited = 0;
      while (!replay_seen_ps[n].exists(seq) && waited < 1000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!replay_seen_ps[n].exists(seq)) begin
        fail($sformatf("port %0d: no replay of %0d after an injected NACK", n, seq));
      end else begin
        latency = int'((replay_seen_ps[n][seq] - start_ps) / period_ps);
        if (latency > worst) worst = latency;
      end
      wait_line_idle(n, 60);
    end
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'(replay_setting[n]));
    hold_acks(n, 1'b0);
  endtask

  // sustained traffic through a lossy channel
  task automatic test_workload();
    real worst_pct;
    int  worst_latency;
    int  latency;
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n].frame_corrupt_pct = 8'd2;
      channel_ctrl[n].ctl_drop_pct = 8'd3;
      channel_ctrl[n].ctl_corrupt_pct = 8'd3;
    end
    stale_known = 1'b0;
    progress("back-to-back mixed frames on four ports, corrupted frames and control words");
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    cycles(3000);
    for (int n = 0; n < 4; n++) begin
      measure_tx[n] = 0;
      measure_rx[n] = 0;
      measure_offered[n] = 0;
    end
    measure_cycles = 0;
    @(negedge core_clk);
    measuring = 1'b1;
    cycles(20000);
    @(negedge core_clk);
    measuring = 1'b0;
    worst_pct = 1000.0;
    for (int n = 0; n < 4; n++) begin
      real tx_pct;
      real rx_pct;
      tx_pct = 100.0 * real'(measure_tx[n]) / real'(measure_cycles);
      rx_pct = 100.0 * real'(measure_rx[n]) / real'(measure_cycles);
      $display("test workload: port %0d mac_tx %.2f%% mac_rx %.2f%% of %0d cycles, sw_tx offered %0d cycles, %0d replays",
               n, tx_pct, rx_pct, measure_cycles, measure_offered[n],
               channel_stat[n].tx_replay_frames - stat_base[n].tx_replay_frames);
      if (measure_offered[n] != measure_cycles) fail($sformatf("port %0d: sw_tx not offered back to back", n));
      if (tx_pct < worst_pct) worst_pct = tx_pct;
      if (rx_pct < worst_pct) worst_pct = rx_pct;
    end
    $display("FIGURE port_beats_pct %.2f", worst_pct);
    progress("draining");
    drain(40000);
    quiet_channels();
    for (int n = 0; n < 4; n++) check_counters(n, 1'b0);

    // NACK to MAC latency, port by port
    worst_latency = 0;
    for (int n = 0; n < 4; n++) begin
      progress($sformatf("NACK to MAC latency on port %0d", n));
      measure_nack_latency(n, latency);
      progress($sformatf("port %0d: longest NACK to MAC latency %0d cycles from the pin", n, latency));
      if (latency > worst_latency) worst_latency = latency;
    end
    // Cycle 0 begins 3 or 4 cycles after the first core edge that follows the sampling PCS edge, and the
    // beat is visible in the cycle before the edge that samples it. Subtract the shorter crossing, so
    // that the figure can only over-report.
    progress($sformatf("longest NACK to MAC latency %0d cycles from the pin", worst_latency));
    $display("FIGURE nack_to_mac_cycles %0d", worst_latency - 1 - CROSSING_MIN_CYCLES);
    if (worst_latency - 1 - CROSSING_MIN_CYCLES > 16) fail("NACK to MAC latency above 16 cycles");
  endtask

  // registers, statuses and link states through the configuration path
  task automatic test_config();
    logic [7:0]  status [4];
    logic [31:0] value [4];
    logic [7:0]  one_status;
    logic [31:0] one_value;
    logic [2:0]  state;
    int          failures;
    int          first_serial;
    logic [31:0] quiet_words;
    logic [31:0] quiet_beats;
    logic [7:0]  rw_address [6];
    logic [31:0] rw_mask [6];

    rw_address = '{REG_CTRL, REG_GAP_TIMEOUT, REG_REPLAY_TIMEOUT, REG_ACK_INTERVAL, REG_DOWN_LIMIT, REG_INIT_HOLDOFF};
    rw_mask = '{32'h1, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFF, 32'hFFFF};
    failures = 0;

    link_state(3, state);
    if (state != LINK_INIT_WAIT) fail($sformatf("port 3: link state %0d with a silent partner, expected init wait", state));
    rebase_all();

    progress("register access in every port from its neighbour, with traffic");
    for (int n = 0; n < 3; n++) traffic(n, 1'b1, SIZE_MIXED, 0, 0);
    for (int n = 0; n < 4; n++) begin
      int from;
      from = (n + 1) % 4;
      for (int r = 0; r < 6; r++) begin
        logic [31:0] pattern;
        pattern = (r == 0) ? 32'hFFFF_FFFF : {16'hA5C3, 16'(300 + r)};
        reg_write(from, 8'(n), rw_address[r], pattern);
        expect_reg(from, 8'(n), rw_address[r], pattern & rw_mask[r], "written register");
      end
      reg_write(from, 8'(n), REG_CTRL, 32'd1);
      reg_write(from, 8'(n), REG_GAP_TIMEOUT, 32'd600);
      reg_write(from, 8'(n), REG_REPLAY_TIMEOUT, 32'd1500);
      reg_write(from, 8'(n), REG_ACK_INTERVAL, 32'd32);
      reg_write(from, 8'(n), REG_DOWN_LIMIT, 32'd8);
      reg_write(from, 8'(n), REG_INIT_HOLDOFF, 32'd200);
    end

    // a read changes nothing, so every setting reads the same twice
    progress("every setting read twice on every port");
    begin
      logic [31:0] settled [6];
      settled = '{32'd1, 32'd600, 32'd1500, 32'd32, 32'd8, 32'd200};
      for (int n = 0; n < 4; n++) begin
        for (int r = 0; r < 6; r++) begin
          expect_reg(n, 8'(n), rw_address[r], settled[r], "setting");
          expect_reg(n, 8'(n), rw_address[r], settled[r], "setting read again");
        end
      end
    end
    reg_write(0, TOP_TARGET, REG_SCRATCH, 32'hDEAD_BEEF);
    expect_reg(3, TOP_TARGET, REG_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    reg_write(2, TOP_TARGET, REG_ID, 32'h1234_5678);
    expect_reg(1, TOP_TARGET, REG_ID, ID_VALUE, "ID after a write");
    reg_write(0, 8'd3, REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(0, 8'd3, REG_STATUS, {27'd0, 2'b00, LINK_INIT_WAIT}, "STATUS of the port without partner after a write");

    progress("commands with a bad target, opcode or address");
    foreach (status[i]) status[i] = 0;
    begin
      logic [7:0] bad_targets [3];
      logic [7:0] bad_opcodes [4];
      logic [7:0] bad_addresses [3];
      bad_targets = '{8'h04, 8'h80, 8'hFE};
      bad_opcodes = '{8'h00, 8'h03, 8'h81, 8'hFF};
      bad_addresses = '{8'h1C, 8'h02, 8'h48};
      foreach (bad_targets[i]) begin
        config_access(i, OP_READ, bad_targets[i], REG_CTRL, '0, 0, one_status, one_value);
        if (one_status != STATUS_TARGET || one_value != 0) fail($sformatf("target %h gave status %0d data %h", bad_targets[i], one_status, one_value));
        failures++;
      end
      config_access(2, OP_WRITE, 8'h05, REG_SCRATCH, 32'h0BAD_0005, 0, one_status, one_value);
      if (one_status != STATUS_TARGET || one_value != 32'h0BAD_0005) begin
        fail($sformatf("write to target 05 gave status %0d data %h", one_status, one_value));
      end
      failures++;
      config_access(3, 8'h07, 8'h09, 8'h02, 32'h77, 0, one_status, one_value);
      if (one_status != STATUS_TARGET) fail($sformatf("bad target, opcode and address gave status %0d", one_status));
      failures++;
      config_access(1, 8'h00, 8'h01, 8'h4C, 32'h77, 0, one_status, one_value);
      if (one_status != STATUS_OPCODE) fail($sformatf("bad opcode and address gave status %0d", one_status));
      failures++;
      foreach (bad_opcodes[i]) begin
        config_access(i, bad_opcodes[i], 8'(i), REG_CTRL, 32'h0, 0, one_status, one_value);
        if (one_status != STATUS_OPCODE) fail($sformatf("opcode %h gave status %0d", bad_opcodes[i], one_status));
        failures++;
      end
      foreach (bad_addresses[i]) begin
        config_access(i, OP_READ, 8'(i), bad_addresses[i], '0, 0, one_status, one_value);
        if (one_status != STATUS_ADDRESS || one_value != 0) fail($sformatf("port address %h gave status %0d data %h", bad_addresses[i], one_status, one_value));
        failures++;
        config_access(i, OP_WRITE, 8'(i), bad_addresses[i] ^ 8'hE0, 32'h1234, 0, one_status, one_value);
        if (one_status != STATUS_ADDRESS || one_value != 32'h1234) begin
          fail($sformatf("port address %h write gave status %0d data %h", bad_addresses[i] ^ 8'hE0, one_status, one_value));
        end
        failures++;
      end
      config_access(2, OP_READ, TOP_TARGET, 8'h0C, '0, 0, one_status, one_value);
      if (one_status != STATUS_ADDRESS) fail($sformatf("top address 0C gave status %0d", one_status));
      failures++;
      config_access(2, OP_WRITE, TOP_TARGET, 8'h40, 32'h1, 0, one_status, one_value);
      if (one_status != STATUS_ADDRESS) fail($sformatf("top address 40 write gave status %0d", one_status));
      failures++;
    end
    expect_reg(1, TOP_TARGET, REG_CFG_ERRORS, 32'(failures), "CFG_ERRORS");
    expect_reg(1, TOP_TARGET, REG_SCRATCH, 32'hDEAD_BEEF, "SCRATCH after failed commands");
    reg_write(3, TOP_TARGET, REG_CFG_ERRORS, 32'h0000_5A5A);
    expect_reg(2, TOP_TARGET, REG_CFG_ERRORS, 32'd0, "CFG_ERRORS after a write");

    progress("longer configuration frames and four commands at once");
    config_access(0, OP_READ, TOP_TARGET, REG_SCRATCH, '0, 2, one_status, one_value);
    if (one_status != STATUS_OK || one_value != 32'hDEAD_BEEF) fail("three-beat configuration frame not served");
    for (int n = 0; n < 4; n++) config_issue(n, OP_READ, 8'((n + 2) % 4), REG_ACK_INTERVAL, '0, n % 2);
    fork
      config_complete(0, status[0], value[0]);
      config_complete(1, status[1], value[1]);
      config_complete(2, status[2], value[2]);
      config_complete(3, status[3], value[3]);
    join
    for (int n = 0; n < 4; n++) begin
      if (status[n] != STATUS_OK || value[n] != 32'd32) fail($sformatf("port %0d: simultaneous read gave %0d %h", n, status[n], value[n]));
    end

    // The second frame is offered in the cycle after the first, and the monitor of sw_tx fails it if it
    // is taken before the first response has left.
    progress("two configuration frames back to back on every port");
    for (int n = 0; n < 4; n++) begin
      int earlier;
      int waited;
      earlier = responses[n];
      @(negedge core_clk);
      cfg_twice[n] = 1'b1;
      config_access(n, OP_READ, 8'(n), REG_DOWN_LIMIT, '0, 0, one_status, one_value);
      @(negedge core_clk);
      cfg_twice[n] = 1'b0;
      waited = 0;
      while (responses[n] != earlier + 2 && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (responses[n] != earlier + 2) fail($sformatf("port %0d: %0d responses to two configuration frames", n, responses[n] - earlier));
      if (rsp_data[n] != {STATUS_OK, OP_READ | 8'h80, 8'(n), cfg_data[n][47:40], REG_DOWN_LIMIT, 32'd8}) begin
        fail($sformatf("port %0d: response %h to the second of two frames", n, rsp_data[n]));
      end
    end

    progress("data frames on the port without a partner are taken and dropped, INIT repeats");
    begin
      int inits;
      inits = channel_stat[3].inits;
      traffic(3, 1'b1, SIZE_SMALL, 0, 30);
      cycles(6000);
      inits = channel_stat[3].inits - inits;
      if (inits < 3 || inits > 5) fail($sformatf("port 3: %0d INIT words in 6000 cycles with REPLAY_TIMEOUT 1500", inits));
    end
    expect_reg(3, 8'd3, REG_TX_DROPPED, 32'd30, "TX_DROPPED with a silent partner");
    if (channel_stat[3].tx_new_frames != 0 || frames_good[3] != 0) fail("port 3 sent or delivered frames without a partner");
    scoreboard.excuse(3, 0, offered(3) - 1);

    progress("counter cleared by a write");
    traffic(0, 1'b0, SIZE_MIXED, 0, 0);
    wait_line_idle(0, 400);
    reg_write(0, 8'd0, REG_TX_FRAMES, 32'h55);
    expect_reg(0, 8'd0, REG_TX_FRAMES, 32'd0, "TX_FRAMES after a write");
    reg_write(1, 8'd3, REG_TX_DROPPED, 32'h0);
    expect_reg(1, 8'd3, REG_TX_DROPPED, 32'd0, "TX_DROPPED after a write");

    progress("port 1 disabled and enabled again");
    traffic(1, 1'b0, SIZE_MIXED, 0, 0);
    wait_line_idle(1, 400);
    reg_write(1, 8'd1, REG_CTRL, 32'd0);
    link_state(1, state);
    if (state != LINK_DISABLED) fail($sformatf("port 1: link state %0d after enable cleared", state));
    cycles(100);
    quiet_words = channel_stat[1].acks + channel_stat[1].nacks + channel_stat[1].inits + channel_stat[1].init_acks;
    quiet_beats = channel_stat[1].tx_beats;
    reg_write(1, 8'd1, REG_TX_DROPPED, 32'd0);
    first_serial = lowest_missing(1);
    traffic(1, 1'b1, SIZE_SMALL, 0, 10);
    begin
      logic [63:0] arrival;
      inject(1, make_init(12'd0), arrival);
    end
    cycles(400);
    expect_reg(1, 8'd1, REG_STATUS, 32'h0, "STATUS after an INIT while disabled");
    expect_reg(1, 8'd1, REG_TX_DROPPED, 32'd10, "TX_DROPPED while disabled");
    if (channel_stat[1].acks + channel_stat[1].nacks + channel_stat[1].inits + channel_stat[1].init_acks != quiet_words ||
        channel_stat[1].tx_beats != quiet_beats) begin
      fail($sformatf("port 1: %0d control words and %0d mac_tx beats while disabled",
                     channel_stat[1].acks + channel_stat[1].nacks + channel_stat[1].inits + channel_stat[1].init_acks - quiet_words,
                     channel_stat[1].tx_beats - quiet_beats));
    end
    scoreboard.excuse(1, first_serial, offered(1) - 1);
    restart_numbering(1);
    reg_write(1, 8'd1, REG_CTRL, 32'd1);
    link_state(1, state);
    if (state != LINK_HOLDOFF) fail($sformatf("port 1: link state %0d after enable set, expected holdoff", state));
    wait_up(4'b0010, 10000);
    traffic(1, 1'b1, SIZE_MIXED, 0, 20);
    traffic(0, 1'b1, SIZE_MIXED, 0, 0);

    // A frame that the MAC holds keeps the sequencer inside it, so the flush of the cleared enable must
    // wait for the frame's end, after enable is set again, and the numbering must still restart at 0. A
    // replay buffered behind the held frame must be discarded with the outstanding frames.
    progress("port 1 disabled and enabled again by port 0 while the MAC holds a frame of port 1 and a replay waits");
    while (serial_next[1] < source_ctrl[1].frame_limit) @(posedge core_clk);
    wait_line_idle(1, 200);
    first_serial = lowest_missing(1);
    hold_acks(1, 1'b1);
    traffic(1, 1'b1, SIZE_SMALL, 0, 1);
    wait_line_idle(1, 20);
    begin
      logic [11:0] short_frame;
      logic [63:0] arrival;
      short_frame = channel_stat[1].next_seq - 12'd1;
      traffic(1, 1'b1, SIZE_MAXIMUM, 0, 1);
      while (!(mac_tx_tvalid[1] && tx_open[1])) @(posedge core_clk);
      cycles(20);
      @(negedge core_clk);
      channel_ctrl[1].tready_pct = 8'd0;
      inject(1, make_nack(short_frame - 12'd1, 1, '0), arrival);
      cycles(40);
    end
    reg_write(0, 8'd1, REG_CTRL, 32'd0);
    reg_read(0, 8'd1, REG_STATUS, one_value);
    if (one_value[2:0] != LINK_DISABLED) fail($sformatf("port 1: link state %0d after enable cleared inside a frame", one_value[2:0]));
    reg_write(0, 8'd1, REG_CTRL, 32'd1);
    if (!mac_tx_tvalid[1] || !tx_open[1]) fail("port 1: the held frame ended before enable was set again");
    replays_seen[1].delete();
    @(negedge core_clk);
    channel_ctrl[1].tready_pct = 8'd100;
    wait_line_idle(1, 50);
    if (replays_seen[1].size() != 0) fail("port 1: a replay left after enable was cleared");
    hold_acks(1, 1'b0);
    scoreboard.excuse(1, first_serial, offered(1) - 1);
    restart_numbering(1);
    wait_up(4'b0010, 10000);
    traffic(1, 1'b1, SIZE_MIXED, 0, 20);

    progress("port 2 loses every frame until the link goes down");
    reg_write(2, 8'd2, REG_DOWN_LIMIT, 32'd2);
    reg_write(2, 8'd2, REG_REPLAY_TIMEOUT, 32'd300);
    @(negedge core_clk);
    channel_ctrl[2].frames_off = 1'b1;
    excuse_from[2] = lowest_missing(2);
    cycles(2500);
    link_state(2, state);
    if (state != LINK_DOWN) fail($sformatf("port 2: link state %0d after lost frames, expected down", state));
    quiet_beats = channel_stat[2].tx_beats;
    reg_read(2, 8'd2, REG_REPLAY_TIMEOUTS, one_value);
    if (one_value < 2) fail($sformatf("port 2: REPLAY_TIMEOUTS %0d, expected at least 2", one_value));
    reg_write(2, 8'd2, REG_TX_DROPPED, 32'd0);
    cycles(300);
    reg_read(2, 8'd2, REG_TX_DROPPED, one_value);
    if (one_value == 0) fail("port 2: no data frame dropped while down");
    if (channel_stat[2].tx_beats != quiet_beats) fail("port 2: mac_tx beats while down");
    traffic(2, 1'b0, SIZE_MIXED, 0, 0);
    wait_line_idle(2, 300);
    @(negedge core_clk);
    channel_ctrl[2].frames_off = 1'b0;
    reg_write(2, 8'd2, REG_CTRL, 32'd0);
    restart_numbering(2);
    reg_write(2, 8'd2, REG_CTRL, 32'd1);
    wait_up(4'b0100, 10000);
    excuse_reset_losses(2);
    traffic(2, 1'b1, SIZE_MIXED, 0, 20);
    cycles(2000);
    drain(20000);
  endtask

  // settings away from their reset values, so that a reset that misses one shows
  task automatic unsettle_registers(input int n);
    logic [7:0]  status;
    logic [31:0] echo;
    reg_write(n, 8'(n), REG_ACK_INTERVAL, 32'd30);
    reg_write(n, 8'(n), REG_DOWN_LIMIT, 32'd9);
    reg_write(n, 8'(n), REG_INIT_HOLDOFF, 32'd1000);
    reg_write(n, TOP_TARGET, REG_SCRATCH, 32'h5A5A_0F0F + 32'(n));
    config_access(n, OP_READ, 8'h10, REG_CTRL, '0, 0, status, echo);
    if (status != STATUS_TARGET) fail($sformatf("port %0d: target 10 gave status %0d", n, status));
  endtask

  task automatic unsettle_all();
    fork
      unsettle_registers(0);
      unsettle_registers(1);
      unsettle_registers(2);
      unsettle_registers(3);
    join
  endtask

  // reset values and an ignored INIT in the holdoff after a core reset
  task automatic check_reset_state(input int n);
    logic [31:0] init_acks;
    logic [63:0] arrival;
    logic [7:0]  rw_address [6];
    logic [31:0] rw_reset [6];
    logic [7:0]  counter_address [8];
    rw_address = '{REG_CTRL, REG_GAP_TIMEOUT, REG_REPLAY_TIMEOUT, REG_ACK_INTERVAL, REG_DOWN_LIMIT, REG_INIT_HOLDOFF};
    rw_reset = '{32'd1, 32'd1024, 32'd4096, 32'd32, 32'd8, 32'd1024};
    counter_address = '{REG_TX_FRAMES, REG_TX_REPLAYED, REG_RX_FRAMES, REG_RX_ERRORS, REG_CTL_CRC_ERRORS,
                        REG_NACK_STALE, REG_NACK_RANGES_SENT, REG_REPLAY_TIMEOUTS};
    expect_reg(n, 8'(n), REG_STATUS, 32'h1, "STATUS in the holdoff after a core reset");
    if (!(use_peer && n == PEER_PORT)) begin
      init_acks = channel_stat[n].init_acks;
      inject(n, make_init(12'd0), arrival);
      cycles(150);
      expect_reg(n, 8'(n), REG_STATUS, 32'h1, "STATUS after an INIT in the holdoff");
      if (channel_stat[n].init_acks != init_acks) fail($sformatf("port %0d: INIT answered in the holdoff", n));
    end
    for (int r = 0; r < 6; r++) expect_reg(n, 8'(n), rw_address[r], rw_reset[r], "reset value after a core reset");
    for (int r = 0; r < 8; r++) expect_reg(n, 8'(n), counter_address[r], 32'd0, "counter after a core reset");
    if (n == 0) begin
      expect_reg(n, TOP_TARGET, REG_SCRATCH, 32'd0, "SCRATCH after a core reset");
      expect_reg(n, TOP_TARGET, REG_CFG_ERRORS, 32'd0, "CFG_ERRORS after a core reset");
      expect_reg(n, TOP_TARGET, REG_ID, ID_VALUE, "ID after a core reset");
    end
  endtask

  task automatic check_reset_state_all();
    fork
      check_reset_state(0);
      check_reset_state(1);
      check_reset_state(2);
      check_reset_state(3);
    join
  endtask

  // core reset in mid-traffic with a read waiting on every port
  task automatic core_reset_with_access(input int length, input real skew_ns = 0.0);
    logic [7:0]  status [4];
    logic [31:0] value [4];
    core_reset(length, 8'h00, REG_GAP_TIMEOUT, skew_ns);
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      source_ctrl[n].enable = 1'b0;
    end
    fork
      config_complete(0, status[0], value[0]);
      config_complete(1, status[1], value[1]);
      config_complete(2, status[2], value[2]);
      config_complete(3, status[3], value[3]);
    join
    check_first_access();
    for (int n = 0; n < 4; n++) begin
      if (status[n] != STATUS_OK || value[n] != 32'd1024) begin
        fail($sformatf("port %0d: GAP_TIMEOUT read after the core reset gave status %0d value %0d", n, status[n], value[n]));
      end
    end
    check_reset_state_all();
  endtask

  // link-up after a core reset, then traffic again
  task automatic recover_from_core_reset(input logic [15:0] gap, input logic [15:0] replay, input int resets);
    for (int n = 0; n < 4; n++) set_timing(n, gap, replay, 8'd32);
    progress("waiting for link-up after the core reset");
    wait_up(4'hF, 20000);
    check_first_init();
    for (int n = 0; n < 4; n++) begin
      if (closing_seen[n] != resets || channel_stat[n].tx_aborts != resets) begin
        fail($sformatf("port %0d: %0d closing beats on sw_rx and %0d on mac_tx after %0d resets",
                       n, closing_seen[n], channel_stat[n].tx_aborts, resets));
      end
      excuse_reset_losses(n);
    end
    check_after_reset();
    rebase_all();
  endtask

  task automatic test_reset_core();
    timeouts_known = 1'b1;
    for (int n = 0; n < 4; n++) channel_ctrl[n].frame_corrupt_pct = 8'd1;
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    cycles(4000);
    unsettle_all();
    progress("core reset of 12 cycles in mid-traffic");
    core_reset_with_access(12);
    recover_from_core_reset(16'd600, 16'd1500, 2);
    all_traffic(1'b1, SIZE_SMALL, 0, 0);
    cycles(3000);
    unsettle_all();
    progress("port 0 disabled, then a core reset of 3 cycles in mid-traffic");
    reg_write(0, 8'd0, REG_CTRL, 32'd0);
    core_reset_with_access(3);
    recover_from_core_reset(16'd600, 16'd1500, 3);
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    cycles(3000);

    // Stop the corruption well before the sources stop. A corrupted last frame has no newer frame to
    // reveal its gap, so only the replay timer would recover it and REPLAY_TIMEOUTS would count it.
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n].frame_corrupt_pct = 8'd0;
    end
    cycles(800);
    drain(30000);
    quiet_channels();
    for (int n = 0; n < 4; n++) check_counters(n, 1'b0);
  endtask

  // wait for edges of one PCS clock
  task automatic pcs_edge(input int n, input logic rising, input int count);
    for (int i = 0; i < count; i++) begin
      case ({rising, 2'(n)})
        3'b100: @(posedge pcs_clk[0]);
        3'b101: @(posedge pcs_clk[1]);
        3'b110: @(posedge pcs_clk[2]);
        3'b111: @(posedge pcs_clk[3]);
        3'b000: @(negedge pcs_clk[0]);
        3'b001: @(negedge pcs_clk[1]);
        3'b010: @(negedge pcs_clk[2]);
        default: @(negedge pcs_clk[3]);
      endcase
    end
  endtask

  // Read the time through a real variable: the simulator rounds $realtime to whole ns inside an
  // arithmetic expression.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // latest core clock edge, in ps
  longint core_edge_ps;
  initial core_edge_ps = 0;
  always @(posedge core_clk) core_edge_ps = now_ps();

  // The PCS side of each outbound crossing follows a core reset through a synchronizer of its own, and the
  // top's PCS stage adds a register, so pcs_ctl_tx is idle from PCS edge 4 after the core pin falls. An edge
  // at the very time of the fall is not counted.
  localparam int CORE_RESET_WORD_EDGE = RESET_ENTRY_EDGE + 1;
  int     core_reset_pcs_edges [4];
  for (genvar n = 0; n < 4; n++) begin : core_reset_word_check
    initial core_reset_pcs_edges[n] = 0;
    always @(posedge pcs_clk[n]) begin
      if (core_rst_n) core_reset_pcs_edges[n] <= 0;
      else if (now_ps() > core_fall_ps) core_reset_pcs_edges[n] <= core_reset_pcs_edges[n] + 1;
      if (!core_rst_n && core_reset_pcs_edges[n] >= CORE_RESET_WORD_EDGE && pcs_ctl_tx_valid[n] === 1'b1) begin
        fail($sformatf("port %0d: pcs_ctl_tx_valid high %0d PCS edges into a core reset", n, core_reset_pcs_edges[n]));
      end
    end
  end

  // A failing word sampled shortly before a PCS reset, its lead growing by SWEEP_STEP_PS a round. The word
  // leaves the crossing in the cycle that begins 3 or 4 core edges after the first core edge past its
  // sampling, and the core side of the crossing is in reset from core edge 3 after the pin falls. So
  // CTL_CRC_ERRORS must count the word when even the later reading completes by edge 2, and must not
  // count it when even the earlier one completes at edge 3 or later. A lead between may go either way.
  localparam int SWEEP_ROUNDS = 40;
  localparam int SWEEP_STEP_PS = 150;

  task automatic pcs_reset_word_sweep(input int n);
    logic [63:0] bad_word;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint      period_ps;
    longint      sampled_ps;
    longint      word_edge_ps;
    longint      fall_ps;
    longint      fall_edge_ps;
    logic        coincident;
    int          lead_edges;
    int          counted;
    int          lost;
    int          either;
    bad_word = make_ack(12'd9) ^ 64'h2;
    period_ps = longint'(period_ns * 1000.0);
    counted = 0;
    lost = 0;
    either = 0;
    hold_acks(n, 1'b1);
    cycles(100);
    reg_read(n, 8'(n), REG_CTL_CRC_ERRORS, count_before);
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin

      // drive the word at the next PCS edge, sampled at the one after
      pcs_edge(n, 1'b0, 1);
      inject_word[n] = bad_word;
      inject_request[n] = !inject_request[n];
      pcs_edge(n, 1'b1, 2);
      sampled_ps = now_ps();
      coincident = core_edge_ps == sampled_ps || core_edge_ps + period_ps == sampled_ps;
      word_edge_ps = core_edge_ps + period_ps;

      // The pin falls 5 ps off the 10 ps grid of both clocks, so no edge meets it.
      #((5.0 + real'(SWEEP_STEP_PS * round)) / 1000.0);
      pcs_rst_n[n] = 1'b0;
      fall_ps = now_ps();
      fall_edge_ps = core_edge_ps + period_ps;
      lead_edges = int'((fall_edge_ps - word_edge_ps) / period_ps);

      // hold the reset, release it and let the crossing settle
      pcs_edge(n, 1'b1, 20);
      pcs_edge(n, 1'b0, 1);
      pcs_rst_n[n] = 1'b1;
      cycles(100);
      reg_read(n, 8'(n), REG_CTL_CRC_ERRORS, count_after);

      // judge the round
      if (trace) begin
        $display("trace %0t port %0d word sampled at %0d ps, pin fell at %0d ps, lead %0d core edges%s, counted %0d", $time, n,
                 sampled_ps, fall_ps, lead_edges, coincident ? " (sampled at a core edge)" : "", count_after - count_before);
      end
      if (count_after - count_before > 1) begin
        fail($sformatf("port %0d: CTL_CRC_ERRORS rose by %0d for one failing word before a PCS reset", n, count_after - count_before));
      end else if (coincident || lead_edges == 3) begin
        either++;
      end else if (lead_edges >= 4) begin
        counted++;
        if (count_after == count_before) begin
          fail($sformatf("port %0d: failing word sampled %0d core edges before the one after the PCS reset fell was not counted",
                         n, lead_edges));
        end
      end else begin
        lost++;
        if (count_after != count_before) begin
          fail($sformatf("port %0d: failing word sampled %0d core edges before the one after the PCS reset fell was counted, though it could leave the crossing at edge 3 at the earliest",
                         n, lead_edges));
        end
      end
      count_before = count_after;
    end
    hold_acks(n, 1'b0);
    if (counted == 0 || lost == 0) fail($sformatf("port %0d: the sweep met %0d counted and %0d lost leads", n, counted, lost));
    progress($sformatf("port %0d: %0d PCS resets around a failing word, %0d to be counted, %0d to be lost, %0d either way",
                       n, SWEEP_ROUNDS, counted, lost, either));
  endtask

  // PCS reset of each port alone, in mid-traffic
  task automatic test_reset_pcs();
    logic [31:0] count_before;
    logic [31:0] failing_before;
    logic [31:0] count_after;
    logic [63:0] arrival;
    logic [63:0] bad_word;
    logic [2:0]  state;
    int          words_before;
    int          release_cycle;
    timeouts_known = 1'b1;
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    for (int n = 0; n < 4; n++) begin
      cycles(2500);
      reg_read(n, 8'(n), REG_CTL_CRC_ERRORS, count_before);
      failing_before = channel_stat[n].words_failing;
      bad_word = make_ack(12'd5) ^ 64'h1;
      progress($sformatf("PCS reset of port %0d", n));
      pcs_edge(n, 1'b0, 1);
      pcs_rst_n[n] = 1'b0;
      pcs_edge(n, 1'b1, 8);

      // words during the reset must be ignored
      inject(n, bad_word, arrival);
      inject(n, bad_word, arrival);
      pcs_edge(n, 1'b1, 12);
      pcs_edge(n, 1'b0, 1);
      pcs_rst_n[n] = 1'b1;
      words_before = tx_words[n];
      release_cycle = int'(core_cycle);

      // A word toggled in before edge K-1 is driven at K-1 and sampled at K.
      pcs_edge(n, 1'b1, RESET_EXIT_EDGE - 2);
      #0.1;
      inject_word[n] = bad_word;
      inject_request[n] = !inject_request[n];
      while (inject_done[n] != inject_request[n]) @(posedge core_clk);
      while (tx_words[n] == words_before && int'(core_cycle) - release_cycle < 200) @(posedge core_clk);
      if (tx_words[n] == words_before) fail($sformatf("port %0d: no control word at the pin within 200 cycles of the PCS reset", n));
      else progress($sformatf("port %0d: first control word at the pin %0d cycles after the PCS reset", n, tx_word_cycle[n] - release_cycle));
      cycles(2000);

      // an ACK word every 32 cycles, none lost after the first
      if (tx_words[n] - words_before < (int'(core_cycle) - release_cycle - 200) / 32) begin
        fail($sformatf("port %0d: %0d control words at the pin in %0d cycles after the PCS reset", n,
                       tx_words[n] - words_before, int'(core_cycle) - release_cycle));
      end
      reg_read(n, 8'(n), REG_CTL_CRC_ERRORS, count_after);
      if (count_after - count_before != channel_stat[n].words_failing - failing_before ||
          channel_stat[n].words_failing - failing_before != 1) begin
        fail($sformatf("port %0d: CTL_CRC_ERRORS went from %0d to %0d, expected the one failing word sent in the first cycle after the PCS reset",
                       n, count_before, count_after));
      end
      link_state(n, state);
      if (state != LINK_UP) fail($sformatf("port %0d: link state %0d after the PCS reset", n, state));
    end
    drain(30000);
    quiet_channels();
    for (int n = 0; n < 4; n++) begin
      check_counters(n, 1'b0);
    end

    // The channel counts the sweep's words as delivered, so it runs after the counter checks.
    progress("PCS resets around a failing word on every port, at leads across the crossing's latency");
    fork
      pcs_reset_word_sweep(0);
      pcs_reset_word_sweep(1);
      pcs_reset_word_sweep(2);
      pcs_reset_word_sweep(3);
    join
    for (int n = 0; n < 4; n++) begin
      logic [2:0] state;
      link_state(n, state);
      if (state != LINK_UP) fail($sformatf("port %0d: link state %0d after the PCS reset sweep", n, state));
    end
  endtask

  function automatic drop_range_t drop(input logic [11:0] first, input int count, input int copies);
    drop_range_t range;
    range.valid = 1'b1;
    range.first = first;
    range.last = first + 12'(count - 1);
    range.copies = 2'(copies);
    return range;
  endfunction

  // NACK ranges that must reach the whole outstanding span
  task automatic test_dr_loss();
    logic [11:0] base [4];
    set_timing(1, 16'd500, 16'd2000, 8'd255);
    all_traffic(1'b1, SIZE_MINIMUM, 0, 0);
    cycles(500);
    for (int n = 0; n < 4; n++) base[n] = channel_stat[n].next_seq + 12'd60;
    @(negedge core_clk);
    channel_ctrl[0].drops[0] = drop(base[0] + 12'd1, 1, 1);
    channel_ctrl[0].drops[1] = drop(base[0] + 12'd140, 31, 1);
    channel_ctrl[1].drops[0] = drop(base[1] + 12'd1, 2, 1);
    channel_ctrl[1].drops[1] = drop(base[1] + 12'd140, 1, 1);
    channel_ctrl[1].drops[2] = drop(base[1] + 12'd300, 1, 1);
    channel_ctrl[1].drops[3] = drop(base[1] + 12'd355, 1, 1);
    channel_ctrl[2].drops[0] = drop(base[2] + 12'd10, 200, 1);
    channel_ctrl[3].drops[0] = drop(base[3] + 12'd1, 1, 2);
    channel_ctrl[3].drops[1] = drop(base[3] + 12'd140, 56, 2);
    for (int n = 0; n < 4; n++) channel_ctrl[n].generation = channel_ctrl[n].generation + 4'd1;

    // Port 2's burst holds every gap timer, so a missing number there can wait longer for its next NACK.
    for (int n = 0; n < 4; n++) channel_ctrl[n].renack_check = n != 2;
    progress("port 0 loses s+1 and s+140 to s+170, port 1 five single frames, port 2 a burst of 200");
    progress("port 3 loses s+1 and s+140 to s+195 twice, so that 15 gap timers run at once and expire");
    progress("port 1 sends ACK words every 255 cycles, so that a filled gap must be acknowledged at once");
    cycles(2000);
    progress("burst of 200 lost, waiting for recovery");
    drain(60000);
    quiet_channels();
    progress($sformatf("port 3: %0d numbers NACKed again after the gap timeout", channel_stat[3].renacks_checked));
    if (channel_stat[3].renacks_checked == 0) fail("port 3: no number NACKed again after its replay was lost");

    // ACK words far apart, so that only a first NACK word can meet the bound and not its repeat
    progress("single gaps on every port, the first NACK word of each within the bound, ACK_INTERVAL 250");
    begin
      int probes_before [4];
      for (int n = 0; n < 4; n++) begin
        set_timing(n, 16'd600, 16'd2000, 8'd250);
        probes_before[n] = channel_stat[n].probes_checked;
      end
      all_traffic(1'b1, SIZE_SMALL, 0, 0);
      cycles(300);
      for (int n = 0; n < 4; n++) begin
        @(negedge core_clk);
        channel_ctrl[n].nack_probe = 1'b1;
        channel_ctrl[n].drops[0] = drop(channel_stat[n].next_seq + 12'd20, 1, 1);
        channel_ctrl[n].drops[1] = drop(channel_stat[n].next_seq + 12'd170, 3, 1);
        channel_ctrl[n].drops[2] = drop(channel_stat[n].next_seq + 12'd320, 1, 1);
        channel_ctrl[n].drops[3] = '0;
        channel_ctrl[n].generation = channel_ctrl[n].generation + 4'd1;
      end
      cycles(2500);
      drain(20000);
      quiet_channels();
      for (int n = 0; n < 4; n++) begin
        progress($sformatf("port %0d: %0d first NACK words checked, latest %0d cycles from the pin", n,
                           channel_stat[n].probes_checked - probes_before[n], channel_stat[n].probe_worst));
        if (channel_stat[n].probes_checked - probes_before[n] < 3) begin
          fail($sformatf("port %0d: %0d of three gaps NACKed within the bound", n, channel_stat[n].probes_checked - probes_before[n]));
        end
        set_timing(n, 16'd500, 16'd2000, 8'd32);
      end
    end

    // case tail_loss: the last frame is lost, and only the replay timer recovers it
    progress("model case tail_loss on every port");
    for (int n = 0; n < 4; n++) begin
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'd600);
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUTS, '0);
      @(negedge core_clk);
      channel_ctrl[n].drops[0] = drop(channel_stat[n].next_seq, 1, 1);
      channel_ctrl[n].generation = channel_ctrl[n].generation + 4'd1;
    end
    all_traffic(1'b1, SIZE_SMALL, 0, 1);
    cycles(900);
    drain(3000);
    for (int n = 0; n < 4; n++) expect_reg(n, 8'(n), REG_REPLAY_TIMEOUTS, 32'd1, "REPLAY_TIMEOUTS after a lost tail frame");
    quiet_channels();
    for (int n = 0; n < 4; n++) begin
      logic [2:0] state;
      link_state(n, state);
      if (state != LINK_UP) fail($sformatf("port %0d: link state %0d after the losses", n, state));
      if (channel_stat[n].frames_dropped - stat_base[n].frames_dropped == 0) fail($sformatf("port %0d: the channel dropped nothing", n));
      check_counters(n, 1'b0);
    end
  endtask

  // word types, needless replays and corrupted words
  task automatic test_dr_ctl();
    logic [63:0] words [184];
    logic [63:0] arrival;
    logic [11:0] first [4];
    logic [31:0] stale_before;
    logic [31:0] value;
    logic [2:0]  state;
    logic [63:0] bad_crc32;
    int          vector_file;
    logic [31:0] crc_before;
    int          failing_before;
    int          valid_count;
    int          checked;

    // cross-check the bench encoder with the model vectors
    vector_file = $fopen("tests/cases/ctl_words.hex", "r");
    if (vector_file != 0) begin
      $fclose(vector_file);
      $readmemh("tests/cases/ctl_words.hex", words);
      valid_count = 0;
      while (valid_count < 184 && words[valid_count] != '0) valid_count++;
      checked = 0;
      for (int i = 0; i < valid_count; i++) begin
        if (!word_passes(words[i])) fail($sformatf("model vector %h fails the bench checks", words[i]));
        if (seal_word(words[i]) != words[i]) fail($sformatf("model vector %h sealed differently by the bench", words[i]));
        checked++;
      end
      progress($sformatf("%0d model vectors agree with the bench encoder", checked));
    end else begin
      fail("tests/cases/ctl_words.hex missing");
      valid_count = 0;
    end

    progress("loss-free traffic with ACK intervals 32, 8, 100 and 2");
    timeouts_known = 1'b1;
    set_timing(1, 16'd600, 16'd1500, 8'd8);
    set_timing(2, 16'd600, 16'd1500, 8'd100);
    set_timing(3, 16'd600, 16'd1500, 8'd2);
    rebase_all();
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    cycles(6000);
    for (int n = 0; n < 4; n++) begin
      int words_sent;
      int expected;
      words_sent = channel_stat[n].acks - stat_base[n].acks;
      expected = 6000 / int'(ack_setting[n]);
      if (channel_stat[n].tx_replay_frames != stat_base[n].tx_replay_frames || channel_stat[n].nacks != stat_base[n].nacks) begin
        fail($sformatf("port %0d: replays or NACK words without loss", n));
      end
      if (words_sent < expected - expected / 50 - 3 || words_sent > expected + expected / 50 + 3) begin
        fail($sformatf("port %0d: %0d ACK words in 6000 cycles with ACK_INTERVAL %0d", n, words_sent, ack_setting[n]));
      end
    end
    for (int n = 1; n < 4; n++) set_timing(n, 16'd600, 16'd1500, 8'd32);

    // An interval of 0 acts as 1, so the words fill the PCS crossing. NACK words of the gaps must still
    // leave, each once, and NACK_RANGES_SENT must match them.
    progress("ACK_INTERVAL 0 on every port, so that the PCS crossing stays full, with single gaps");
    begin
      int words_before [4];
      int probes_before [4];
      for (int n = 0; n < 4; n++) begin
        set_timing(n, 16'd600, 16'd1500, 8'd0);
        words_before[n] = channel_stat[n].acks;
        probes_before[n] = channel_stat[n].probes_checked;
      end
      for (int n = 0; n < 4; n++) begin
        @(negedge core_clk);
        channel_ctrl[n].nack_probe = 1'b1;
        channel_ctrl[n].drops[0] = drop(channel_stat[n].next_seq + 12'd3, 1, 1);
        channel_ctrl[n].drops[1] = drop(channel_stat[n].next_seq + 12'd8, 2, 1);
        channel_ctrl[n].generation = channel_ctrl[n].generation + 4'd1;
      end
      cycles(1500);
      for (int n = 0; n < 4; n++) begin
        if (channel_stat[n].acks - words_before[n] < 1000) begin
          fail($sformatf("port %0d: %0d ACK words in 1500 cycles with ACK_INTERVAL 0", n, channel_stat[n].acks - words_before[n]));
        end
      end
      drain(20000);
      for (int n = 0; n < 4; n++) begin
        if (channel_stat[n].probes_checked == probes_before[n]) fail($sformatf("port %0d: no gap checked with the crossing full", n));
      end
      for (int n = 0; n < 4; n++) set_timing(n, 16'd600, 16'd1500, 8'd32);
    end

    // Single losses with one short frame between them put first NACK words next to each other and next
    // to their repeats, which at this interval leave one cycle after each tick. The random lengths of the
    // frames between move the words against each other. GAP_TIMEOUT is far above the bound, so a first
    // word that is lost shows as a late NACK.
    progress("ACK_INTERVAL 0 with short frames, four nearby losses a round, every lost frame NACKed in time");
    begin
      int gaps_before [4];
      for (int n = 0; n < 4; n++) begin
        set_timing(n, 16'd3000, 16'd6000, 8'd0);
        gaps_before[n] = channel_stat[n].gaps_checked;
        @(negedge core_clk);
        channel_ctrl[n].gap_probe = 1'b1;
      end
      all_traffic(1'b1, SIZE_SMALL, 0, 0);
      for (int round = 0; round < 10; round++) begin
        cycles(300);
        for (int n = 0; n < 4; n++) begin
          logic [11:0] first;
          @(negedge core_clk);
          first = channel_stat[n].next_seq + 12'd4;
          for (int k = 0; k < 4; k++) channel_ctrl[n].drops[k] = drop(first + 12'(2 * k), 1, 1);
          channel_ctrl[n].generation = channel_ctrl[n].generation + 4'd1;
        end
      end
      drain(20000);
      for (int n = 0; n < 4; n++) begin
        progress($sformatf("port %0d: %0d lost frames NACKed in time, latest %0d cycles after the frame that passed it", n,
                           channel_stat[n].gaps_checked - gaps_before[n], channel_stat[n].gap_worst));
        if (channel_stat[n].gaps_checked - gaps_before[n] < 32) begin
          fail($sformatf("port %0d: only %0d lost frames checked against the NACK bound", n, channel_stat[n].gaps_checked - gaps_before[n]));
        end
        @(negedge core_clk);
        channel_ctrl[n].gap_probe = 1'b0;
        set_timing(n, 16'd600, 16'd1500, 8'd32);
      end
    end
    quiet_channels();
    for (int n = 0; n < 4; n++) check_counters(n, 1'b0);

    progress("each word type injected with frames outstanding");
    for (int n = 0; n < 4; n++) begin
      hold_acks(n, 1'b1);
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'hFFFF);
    end
    cycles(300);
    for (int n = 0; n < 4; n++) begin
      first[n] = channel_stat[n].next_seq;
      traffic(n, 1'b1, SIZE_SMALL, 0, 12);
    end
    cycles(100);
    for (int n = 0; n < 4; n++) wait_line_idle(n, 100);
    for (int n = 0; n < 4; n++) begin
      logic [11:0] s;
      int          count;
      logic [3:0][10:0] ranges;
      s = first[n];
      replays_seen[n].delete();
      reg_read(n, 8'(n), REG_NACK_STALE, stale_before);
      reg_read(n, 8'(n), REG_CTL_CRC_ERRORS, crc_before);
      failing_before = channel_stat[n].words_failing;

      // one to four ranges, with nonzero fields in the ranges that are not counted
      ranges = {11'h7FF, 11'h5A5, 11'h3C3, {9'd0, 2'd0}};
      inject(n, make_nack(s - 12'd1, 1, ranges), arrival);
      ranges = {11'h7FF, 11'h5A5, {9'd5, 2'd0}, {9'd2, 2'd1}};
      inject(n, make_nack(s - 12'd1, 2, ranges), arrival);
      cycles(700);
      ranges = {11'h7FF, {9'd8, 2'd0}, {9'd6, 2'd0}, {9'd1, 2'd0}};
      inject(n, make_nack(s - 12'd1, 3, ranges), arrival);
      ranges = {{9'd4, 2'd0}, {9'd3, 2'd0}, {9'd2, 2'd0}, {9'd0, 2'd0}};
      inject(n, make_nack(s + 12'd6, 4, ranges), arrival);
      cycles(700);
      begin
        logic [11:0] replayed [$];
        logic [11:0] wanted [$];
        wanted = '{12'd0, 12'd1, 12'd2, 12'd3, 12'd5, 12'd6, 12'd7, 12'd8, 12'd9, 12'd10, 12'd11};
        foreach (replays_seen[n][i]) replayed.push_back(12'(replays_seen[n][i] - int'(s)));
        replayed.sort();
        if (replayed.size() != wanted.size()) begin
          fail($sformatf("port %0d: %0d replays after NACKs of 11 numbers past %0d", n, replayed.size(), s));
        end else begin
          foreach (wanted[i]) begin
            if (replayed[i] != wanted[i]) fail($sformatf("port %0d: replay of %0d past %0d not expected", n, replayed[i], s));
          end
        end
      end

      // numbers past the outstanding span are stale
      ranges = '0;
      replays_seen[n].delete();
      inject(n, make_nack(s + 12'd20, 1, {33'd0, {9'd0, 2'd1}}), arrival);
      cycles(300);
      reg_read(n, 8'(n), REG_NACK_STALE, value);
      if (value != stale_before + 2) fail($sformatf("port %0d: NACK_STALE %0d, expected %0d", n, value, stale_before + 2));
      if (replays_seen[n].size() != 0) fail($sformatf("port %0d: stale NACK replayed a frame", n));

      // words that fail their checks, or a NACK reference, never free frames
      inject(n, make_ack(s + 12'd11) ^ 64'h20, arrival);
      bad_crc32 = make_ack(s + 12'd11);
      bad_crc32[5] = !bad_crc32[5];
      bad_crc32[4:0] = crc5(bad_crc32);
      inject(n, bad_crc32, arrival);
      inject(n, make_ack(s + 12'd11) ^ (64'h1 << 45) ^ (64'h1 << 14), arrival);
      inject(n, seal_word({TYPE_NONE, s + 12'd11, 49'd0}), arrival);
      inject(n, make_nack(s + 12'd11, 1, {33'd0, 11'h7FF}), arrival);
      inject(n, make_nack(s + 12'd11, 1, {33'd0, 11'h7FF}) ^ (64'h1 << 40) ^ (64'h1 << 9), arrival);
      replays_seen[n].delete();
      inject(n, make_nack(s + 12'd9, 1, {33'd0, {9'd1, 2'd0}}), arrival);
      cycles(500);
      if (replays_seen[n].size() < 1 || replays_seen[n][$] != int'(s + 12'd11)) begin
        fail($sformatf("port %0d: frame %0d no longer outstanding after words that must not free it", n, s + 12'd11));
      end

      // a good ACK frees, a later NACK of a freed number is stale
      inject(n, make_ack(s + 12'd3), arrival);
      cycles(100);
      reg_read(n, 8'(n), REG_NACK_STALE, stale_before);
      replays_seen[n].delete();
      inject(n, make_nack(s, 1, {33'd0, {9'd1, 2'd0}}), arrival);
      inject(n, make_nack(s + 12'd3, 1, {33'd0, {9'd0, 2'd0}}), arrival);
      cycles(400);
      reg_read(n, 8'(n), REG_NACK_STALE, value);
      if (value != stale_before + 1) fail($sformatf("port %0d: NACK of a freed frame not counted stale (%0d to %0d)", n, stale_before, value));
      if (replays_seen[n].size() != 1 || replays_seen[n][0] != int'(s + 12'd4)) begin
        fail($sformatf("port %0d: expected exactly a replay of %0d after the ACK of %0d", n, s + 12'd4, s + 12'd3));
      end

      // INIT with the next number: answered with INIT_ACK, the link stays up
      inject(n, make_init(first[n] + 12'd12), arrival);
      cycles(400);
      if (channel_stat[n].last_init_ack != make_init_ack(first[n] + 12'd12, s + 12'd4)) begin
        fail($sformatf("port %0d: INIT_ACK %h, expected echo %0d oldest %0d", n, channel_stat[n].last_init_ack,
                       first[n] + 12'd12, s + 12'd4));
      end
      inject(n, make_init_ack(12'd77, 12'd99), arrival);
      link_state(n, state);
      if (state != LINK_UP) fail($sformatf("port %0d: link state %0d after INIT and INIT_ACK in up state", n, state));

      // the model's failing words, each dropped and counted
      for (int i = valid_count + 1; i < 184 && words[i] != '0; i++) inject(n, words[i], arrival);
      cycles(100);
      reg_read(n, 8'(n), REG_CTL_CRC_ERRORS, value);
      if (value - crc_before != channel_stat[n].words_failing - 32'(failing_before)) begin
        fail($sformatf("port %0d: CTL_CRC_ERRORS rose by %0d for %0d failing words", n, value - crc_before,
                       channel_stat[n].words_failing - 32'(failing_before)));
      end
    end
    for (int n = 0; n < 4; n++) begin
      hold_acks(n, 1'b0);
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'(replay_setting[n]));
    end
    cycles(500);
    rebase_all();

    progress("traffic with corrupted and dropped control words");
    stale_known = 1'b0;
    timeouts_known = 1'b0;
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n].ctl_corrupt_pct = 8'd10;
      channel_ctrl[n].ctl_drop_pct = 8'd5;
      channel_ctrl[n].frame_drop_pct = 8'd2;
    end
    all_traffic(1'b1, SIZE_SMALL, 0, 0);
    cycles(8000);
    drain(30000);
    quiet_channels();
    for (int n = 0; n < 4; n++) check_counters(n, 1'b0);
  endtask

  // one-sided core resets against the bench's own peer
  task automatic test_dr_init();
    int   inits_before;
    int   start;
    logic [2:0] state;
    progress($sformatf("port %0d runs against the peer, the others are looped back", PEER_PORT));
    all_traffic(1'b1, SIZE_SMALL, 0, 0);
    peer_traffic = 1'b1;
    cycles(4000);

    progress("core reset with the peer's frames in flight, the first INIT and INIT_ACK dropped");
    @(negedge core_clk);
    channel_ctrl[PEER_PORT].drop_init_count = 2'd1;
    channel_ctrl[PEER_PORT].generation = channel_ctrl[PEER_PORT].generation + 4'd1;
    peer_drop_init_ack = 2'd1;

    // case ack_before_window: a frame of the peer is lost just before the reset
    peer_drop_frame = 2'd1;
    peer_generation = peer_generation + 4'd1;
    inits_before = channel_stat[PEER_PORT].inits;
    cycles(30);
    init_acks_before = peer_init_acks_sent;
    quiet_until_init_ack = 1'b1;
    core_reset_with_access(10);
    recover_from_core_reset(16'd500, 16'd400, 2);
    if (channel_stat[PEER_PORT].inits - inits_before < 3) begin
      fail($sformatf("port %0d: %0d INIT words after the reset, expected at least 3 with two answers lost",
                     PEER_PORT, channel_stat[PEER_PORT].inits - inits_before));
    end
    if (channel_stat[PEER_PORT].last_init[60:49] != 12'd0) fail("INIT after a core reset does not carry number 0");
    for (int n = 0; n < 4; n++) set_timing(n, 16'd500, 16'd1500, 8'd32);
    all_traffic(1'b1, SIZE_SMALL, 0, 0);
    cycles(4000);

    progress("the peer resets alone, its first INIT and the port's first INIT_ACK dropped");
    @(negedge core_clk);
    channel_ctrl[PEER_PORT].drop_init_ack_count = 2'd1;
    channel_ctrl[PEER_PORT].generation = channel_ctrl[PEER_PORT].generation + 4'd1;
    peer_drop_init = 2'd1;
    peer_drop_frame = 2'd0;
    peer_generation = peer_generation + 4'd1;
    peer_reset_n = 1'b0;

    // a delivery in the cycle of the reset still lands in the old epoch
    cycles(2);
    excuse_from[4 + PEER_PORT] = lowest_missing(4 + PEER_PORT);
    epoch[PEER_PORT] = epoch[PEER_PORT] + 8'd1;
    cycles(8);
    @(negedge core_clk);
    peer_reset_n = 1'b1;
    start = core_cycle;
    while (!peer_up && int'(core_cycle) - start < 20000) cycles(10);
    if (!peer_up) fail("peer link not up after its reset");
    excuse_reset_losses(4 + PEER_PORT);
    link_state(PEER_PORT, state);
    if (state != LINK_UP) fail($sformatf("port %0d: link state %0d after the peer's reset", PEER_PORT, state));
    cycles(3000);

    // cases init_ack_window and init_during_holdoff: the peer's INIT reaches the port in its holdoff,
    // and the port's later INIT_ACK must leave the window that this INIT set
    progress("the port and the peer reset together, the peer's INIT arrives in the port's holdoff");
    peer_traffic = 1'b1;
    fork
      core_reset_with_access(10);
      begin
        @(negedge core_clk);
        peer_reset_n = 1'b0;
        cycles(2);
        excuse_from[4 + PEER_PORT] = lowest_missing(4 + PEER_PORT);
        epoch[PEER_PORT] = epoch[PEER_PORT] + 8'd1;
        cycles(8);
        @(negedge core_clk);
        peer_reset_n = 1'b1;
      end
    join
    recover_from_core_reset(16'd500, 16'd1500, 3);
    start = core_cycle;
    while (!peer_up && int'(core_cycle) - start < 20000) cycles(10);
    if (!peer_up) fail("peer link not up after the common reset");
    excuse_reset_losses(4 + PEER_PORT);
    all_traffic(1'b1, SIZE_SMALL, 0, 0);
    cycles(3000);
    drain(40000);
    progress($sformatf("peer received %0d frames, replayed %0d", peer_frames_received, peer_frames_replayed));
  endtask

  // ring full with the oldest frame lost twice, and MAC backpressure
  task automatic test_dr_ring();
    int stalls [4];
    all_traffic(1'b1, SIZE_MAXIMUM, 0, 0);
    cycles(1500);
    @(negedge core_clk);
    for (int n = 0; n < 4; n++) begin
      channel_ctrl[n].drops[0] = drop(channel_stat[n].next_seq + 12'd1, 1, 2);
      channel_ctrl[n].generation = channel_ctrl[n].generation + 4'd1;
    end
    progress("maximum-size frames fill the ring, the oldest frame is lost twice");
    cycles(6000);
    drain(40000);
    for (int n = 0; n < 4; n++) begin
      if (channel_stat[n].frames_dropped - stat_base[n].frames_dropped != 2) begin
        fail($sformatf("port %0d: the channel dropped %0d frames, expected the two copies",
                       n, channel_stat[n].frames_dropped - stat_base[n].frames_dropped));
      end
    end

    progress("mac_tx_tready falls inside long frames");
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n] = clean_channel(n);
      channel_ctrl[n].tready_pct = 8'(55 + 10 * n);
      stalls[n] = 0;
    end
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    for (int i = 0; i < 8000; i++) begin
      @(posedge core_clk);
      for (int n = 0; n < 4; n++) if (source_in_frame[n] && !sw_tx_tready[n]) stalls[n]++;
    end
    for (int n = 0; n < 4; n++) progress($sformatf("port %0d: sw_tx held %0d cycles inside frames", n, stalls[n]));
    drain(40000);
    quiet_channels();
    for (int n = 0; n < 4; n++) check_counters(n, 1'b0);
  endtask

  // copies, repeated NACKs, scan rate and frames still arriving
  task automatic test_dr_dup();
    int repeats_before [4];
    int repeats;
    int lag;
    int worst_lag;
    int beats_before [4];
    logic [31:0] value;
    progress("back-to-back copies of one frame");
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n].frame_dup_pct = 8'd25;
    end
    all_traffic(1'b1, SIZE_SMALL, 0, 0);
    cycles(4000);
    progress("copies with losses and corruption, no number named a third time in one gap timeout");
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      repeats_before[n] = channel_stat[n].nack_repeats;
      channel_ctrl[n].frame_dup_pct = 8'd10;
      channel_ctrl[n].frame_drop_pct = 8'd4;
      channel_ctrl[n].frame_corrupt_pct = 8'd3;
    end
    all_traffic(1'b1, SIZE_MIXED, 10, 0);
    cycles(6000);
    drain(40000);
    quiet_channels();

    // The channel fails a third naming within the gap timeout. Repeats must also be seen, so that the
    // check has met second namings at all.
    repeats = 0;
    for (int n = 0; n < 4; n++) repeats += channel_stat[n].nack_repeats - repeats_before[n];
    progress($sformatf("%0d numbers named again by a repeat NACK word on four ports", repeats));
    if (repeats == 0) fail("no repeat NACK word seen with losses on four ports");
    for (int n = 0; n < 4; n++) begin
      reg_read(n, 8'(n), REG_RX_DUPLICATES, value);
      if (value < channel_stat[n].frames_duplicated - stat_base[n].frames_duplicated) begin
        fail($sformatf("port %0d: RX_DUPLICATES %0d below the %0d copies sent", n, value,
                       channel_stat[n].frames_duplicated - stat_base[n].frames_duplicated));
      end
      check_counters(n, 1'b0);
    end

    progress("scan rate with minimum-size frames");
    rebase_all();
    all_traffic(1'b1, SIZE_MINIMUM, 0, 0);
    cycles(500);
    worst_lag = 0;
    for (int n = 0; n < 4; n++) beats_before[n] = channel_stat[n].tx_beats;
    for (int i = 0; i < 500; i++) begin
      cycles(10);
      for (int n = 0; n < 4; n++) begin
        lag = seq_distance(channel_stat[n].last_ack, channel_stat[n].next_seq - 12'd1);
        if (lag < 2048 && lag > worst_lag) worst_lag = lag;
      end
    end
    for (int n = 0; n < 4; n++) begin
      progress($sformatf("port %0d: %0d mac_tx beats in 5000 cycles of minimum-size frames", n,
                         channel_stat[n].tx_beats - beats_before[n]));
    end
    progress($sformatf("cumulative ACK at most %0d frames behind the newest frame sent", worst_lag));
    if (worst_lag > 128) fail($sformatf("cumulative ACK fell %0d frames behind with minimum-size frames", worst_lag));
    drain(20000);

    progress("long replays while their gap timers expire");
    for (int n = 0; n < 4; n++) set_timing(n, 16'd150, 16'd3000, 8'd32);
    all_traffic(1'b1, SIZE_MAXIMUM, 0, 0);
    cycles(1000);
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n].drops[0] = drop(channel_stat[n].next_seq + 12'd1, 1, 1);
      channel_ctrl[n].drops[1] = drop(channel_stat[n].next_seq + 12'd5, 2, 1);
      channel_ctrl[n].generation = channel_ctrl[n].generation + 4'd1;
    end
    cycles(5000);
    drain(30000);
    quiet_channels();
    model_pipeline_cases();
  endtask

  // two-beat frames of the bench's own on one port's line, back to back
  task automatic send_burst(input int n, input logic run, input int count, input logic [7:0][11:0] seqs,
                            input logic [31:0] serial_base);
    @(negedge core_clk);
    frame_burst[n].run = run;
    frame_burst[n].count = 16'(count);
    frame_burst[n].seqs = seqs;
    frame_burst[n].serial_base = serial_base;
    frame_inject_request[n] = !frame_inject_request[n];
    cycles(2 * count + 4);
  endtask

  // restart the source's numbering at 0 and open a new scoreboard epoch
  task automatic restart_numbering(input int n);
    @(negedge core_clk);
    seq_restart[n] = 1'b1;
    @(negedge core_clk);
    seq_restart[n] = 1'b0;
    epoch[n] = epoch[n] + 8'd1;
  endtask

  // numbering of both sides from 0 again, by clearing and setting enable
  task automatic restart_port(input int n);
    reg_write(n, 8'(n), REG_INIT_HOLDOFF, 32'd200);
    reg_write(n, 8'(n), REG_CTRL, 32'd0);
    restart_numbering(n);
    reg_write(n, 8'(n), REG_CTRL, 32'd1);
  endtask

  function automatic int named_cycle(input int n, input logic [11:0] seq);
    case (n)
      0: return lane[0].channel.last_named(seq);
      1: return lane[1].channel.last_named(seq);
      2: return lane[2].channel.last_named(seq);
      default: return lane[3].channel.last_named(seq);
    endcase
  endfunction

  // Two gaps three bitmap words apart wait past the 511 offset while the frame after c is missing. Once
  // it arrives, one pass finds both, three cycles apart, and at ACK_INTERVAL 1 the second first NACK
  // word meets the repeat of the first. Both must leave within a pass or two.
  localparam int REACH_NACK_CYCLES = 300;
  task automatic far_gaps(input int n);
    logic [11:0] base;
    logic [11:0] near_gap;
    logic [11:0] far_gap;
    logic [31:0] serials;
    int          start;
    base = channel_stat[n].next_seq;
    near_gap = base + 12'd520;
    far_gap = base + 12'd616;
    serials = 32'h0008_0000 + 32'h1_0000 * 32'(n);
    send_burst(n, 1'b1, 519, {84'd0, base + 12'd1}, serials);
    send_burst(n, 1'b1, 95, {84'd0, near_gap + 12'd1}, serials + 32'd600);
    send_burst(n, 1'b1, 24, {84'd0, far_gap + 12'd1}, serials + 32'd700);
    cycles(200);
    start = core_cycle;
    send_burst(n, 1'b0, 1, {84'd0, base}, serials + 32'h1000);
    while ((named_cycle(n, near_gap) < start || named_cycle(n, far_gap) < start) &&
           int'(core_cycle) - start < REACH_NACK_CYCLES) begin
      @(posedge core_clk);
    end
    progress($sformatf("port %0d: gaps %0d and %0d first NACKed %0d and %0d cycles after the frame that let c reach them",
                       n, near_gap, far_gap, named_cycle(n, near_gap) - start, named_cycle(n, far_gap) - start));
    if (named_cycle(n, near_gap) < start || named_cycle(n, far_gap) < start) begin
      fail($sformatf("port %0d: gaps %0d and %0d not both NACKed within %0d cycles of c coming within reach",
                     n, near_gap, far_gap, REACH_NACK_CYCLES));
    end
    send_burst(n, 1'b0, 2, {72'd0, far_gap, near_gap}, serials + 32'h1000);
    cycles(100);
  endtask

  // The scan pipeline counterexamples, one a port at the same time, with frame numbers counted from
  // the port's next number.
  task automatic model_pipeline_cases();
    logic [11:0] base [4];
    logic [31:0] good [4];
    logic [31:0] duplicates [4];
    logic [31:0] nacks;
    progress("model cases duplicate_in_flight, window_race, masked_clear and stale_receipt on ports 0 to 3");
    for (int n = 0; n < 4; n++) begin
      reg_write(n, 8'(n), REG_RX_DUPLICATES, '0);
      base[n] = channel_stat[n].next_seq;
      good[n] = frames_good[n];
    end
    fork
      send_burst(0, 1'b0, 2, {72'd0, base[0], base[0]}, 32'h0001_0000);
      send_burst(1, 1'b0, 3, {60'd0, base[1], base[1], base[1] + 12'd3}, 32'h0002_0000);
      begin
        send_burst(2, 1'b0, 4, {48'd0, base[2] + 12'd2, base[2] + 12'd1, base[2], base[2] + 12'd3}, 32'h0003_0000);
        send_burst(2, 1'b1, 2100, {84'd0, base[2] + 12'd4}, 32'h0004_0000);
      end
      begin
        send_burst(3, 1'b0, 3, {60'd0, base[3] + 12'd1, base[3] + 12'd2, base[3]}, 32'h0005_0000);
        send_burst(3, 1'b1, 4094, {84'd0, base[3] + 12'd3}, 32'h0006_0000);
        nacks = channel_stat[3].nack_ranges;
        send_burst(3, 1'b0, 1, {84'd0, base[3] + 12'd2}, 32'h0007_0000);
      end
    join
    cycles(300);
    for (int n = 0; n < 4; n++) reg_read(n, 8'(n), REG_RX_DUPLICATES, duplicates[n]);
    if (frames_good[0] - good[0] != 1 || duplicates[0] != 1) begin
      fail($sformatf("case duplicate_in_flight: %0d frames and %0d duplicates, expected 1 and 1", frames_good[0] - good[0], duplicates[0]));
    end
    if (frames_good[1] - good[1] != 2 || duplicates[1] != 1) begin
      fail($sformatf("case window_race: %0d frames and %0d duplicates, expected 2 and 1", frames_good[1] - good[1], duplicates[1]));
    end
    if (frames_good[2] - good[2] != 2104 || channel_stat[2].last_ack != base[2] + 12'd2103) begin
      fail($sformatf("case masked_clear: %0d frames, cumulative ACK %0d, expected 2104 and %0d",
                     frames_good[2] - good[2], channel_stat[2].last_ack, base[2] + 12'd2103));
    end
    if (frames_good[3] - good[3] != 4098 || channel_stat[3].last_ack != base[3] || channel_stat[3].nack_ranges == nacks) begin
      fail($sformatf("case stale_receipt: %0d frames, cumulative ACK %0d, %0d new ranges, expected 4098, %0d and a NACK",
                     frames_good[3] - good[3], channel_stat[3].last_ack, channel_stat[3].nack_ranges - nacks, base[3]));
    end

    // numbering from 0 again on every port
    for (int n = 0; n < 4; n++) restart_port(n);
    wait_up(4'hF, 10000);

    progress("gaps past the 511 offset, NACKed once c comes within reach, ACK_INTERVAL 1");
    begin
      logic [15:0] gap [4];
      logic [15:0] replay [4];
      logic [7:0]  ack [4];
      for (int n = 0; n < 4; n++) begin
        gap[n] = gap_setting[n];
        replay[n] = replay_setting[n];
        ack[n] = ack_setting[n];
        set_timing(n, 16'd3000, replay[n], 8'd1);
      end
      fork
        far_gaps(0);
        far_gaps(1);
        far_gaps(2);
        far_gaps(3);
      join
      for (int n = 0; n < 4; n++) set_timing(n, gap[n], replay[n], ack[n]);
    end
    for (int n = 0; n < 4; n++) restart_port(n);
    wait_up(4'hF, 10000);

    rebase_all();
    timeouts_known = 1'b1;
    all_traffic(1'b1, SIZE_SMALL, 0, 20);
    drain(10000);
    quiet_channels();
    for (int n = 0; n < 4; n++) check_counters(n, 1'b0);
  endtask

  // replay frames leave at full rate
  task automatic test_dr_replay();
    logic [11:0] first;
    logic [63:0] arrival;
    int          start;
    int          busy;
    progress("maximum-size frames with losses, replays at full rate");
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n].frame_drop_pct = 8'd6;
    end
    all_traffic(1'b1, SIZE_MAXIMUM, 0, 0);
    cycles(8000);
    for (int n = 0; n < 4; n++) progress($sformatf("port %0d: channel dropped %0d frames, drop setting %0d", n,
                                                   channel_stat[n].frames_dropped, channel_ctrl[n].frame_drop_pct));
    progress("mixed frames with corruption");
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n].frame_drop_pct = 8'd0;
      channel_ctrl[n].frame_corrupt_pct = 8'd4;
    end
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    cycles(8000);
    drain(40000);
    quiet_channels();
    for (int n = 0; n < 4; n++) begin
      if (channel_stat[n].tx_replay_frames == stat_base[n].tx_replay_frames) fail($sformatf("port %0d: no replays", n));
      if (channel_stat[n].tx_replay_bubbles != 0) begin
        fail($sformatf("port %0d: mac_tx_tvalid fell %0d times inside replay frames", n, channel_stat[n].tx_replay_bubbles));
      end
      progress($sformatf("port %0d: %0d replays, %0d idle cycles inside new frames", n,
                         channel_stat[n].tx_replay_frames - stat_base[n].tx_replay_frames, channel_stat[n].tx_new_bubbles));
      check_counters(n, 1'b0);
    end

    progress("three outstanding maximum-size frames NACKed in one range");
    for (int n = 0; n < 4; n++) begin
      hold_acks(n, 1'b1);
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'hFFFF);
      cycles(200);
      first = channel_stat[n].next_seq;
      traffic(n, 1'b1, SIZE_MAXIMUM, 0, 3);
      cycles(100);
      wait_line_idle(n, 100);
      replays_seen[n].delete();
      inject(n, make_nack(first - 12'd1, 1, {33'd0, {9'd0, 2'd2}}), arrival);
      while (!mac_tx_tvalid[n]) @(posedge core_clk);
      start = core_cycle;
      busy = 0;
      while (int'(core_cycle) - start < 3 * 288 + 200) begin
        @(posedge core_clk);
        if (mac_tx_tvalid[n] && mac_tx_tready[n]) busy++;
      end
      if (replays_seen[n].size() != 3) fail($sformatf("port %0d: %0d replays of three NACKed frames", n, replays_seen[n].size()));
      if (busy != 3 * 288 - 1) fail($sformatf("port %0d: %0d replayed beats, expected %0d", n, busy + 1, 3 * 288));
      progress($sformatf("port %0d: three replays of 288 beats", n));
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'(replay_setting[n]));
      hold_acks(n, 1'b0);
    end
    drain(20000);

    // The channel compares every replayed beat, its tkeep and tlast included, with the frame's header.
    progress("eight frames with partial last beats replayed back to back");
    for (int n = 0; n < 4; n++) begin
      int lengths [$];
      int odd_before;
      int even_before;
      hold_acks(n, 1'b1);
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'hFFFF);
      cycles(200);
      first = channel_stat[n].next_seq;
      lengths = '{1030, 1025, 65, 1056, 97, 126, 9215, 1041};
      send_lengths(n, lengths);
      wait_line_idle(n, 100);
      replays_seen[n].delete();
      odd_before = channel_stat[n].odd_replays;
      even_before = channel_stat[n].even_replays;
      inject(n, make_nack(first - 12'd1, 2, {22'd0, {9'd4, 2'd3}, {9'd0, 2'd3}}), arrival);
      cycles(700);
      if (replays_seen[n].size() != 8) begin
        fail($sformatf("port %0d: %0d replays of eight NACKed frames", n, replays_seen[n].size()));
      end else begin
        foreach (replays_seen[n][i]) begin
          if (replays_seen[n][i] != int'(12'(first + 12'(i)))) fail($sformatf("port %0d: replay %0d is frame %0d", n, i, replays_seen[n][i]));
        end
      end
      if (channel_stat[n].odd_replays - odd_before != 5 || channel_stat[n].even_replays - even_before != 2) begin
        fail($sformatf("port %0d: %0d odd and %0d even partial last beats replayed, expected 5 and 2", n,
                       channel_stat[n].odd_replays - odd_before, channel_stat[n].even_replays - even_before));
      end

      // every byte count of a partial last beat, 1 to 31, eight numbers a NACK word to fit the replay queue
      first = channel_stat[n].next_seq;
      lengths.delete();
      for (int r = 1; r < 32; r++) lengths.push_back(64 + r);
      send_lengths(n, lengths);
      wait_line_idle(n, 100);
      replays_seen[n].delete();
      odd_before = channel_stat[n].odd_replays;
      even_before = channel_stat[n].even_replays;
      for (int k = 0; k < 4; k++) begin
        logic [8:0] offset;
        offset = 9'(8 * k);
        inject(n, make_nack(first - 12'd1, 2, {22'd0, {offset + 9'd4, k == 3 ? 2'd2 : 2'd3}, {offset, 2'd3}}), arrival);
        cycles(150);
      end
      if (replays_seen[n].size() != 31) fail($sformatf("port %0d: %0d replays of 31 NACKed frames", n, replays_seen[n].size()));
      if (channel_stat[n].odd_replays - odd_before != 16 || channel_stat[n].even_replays - even_before != 15) begin
        fail($sformatf("port %0d: %0d odd and %0d even partial last beats replayed, expected 16 and 15", n,
                       channel_stat[n].odd_replays - odd_before, channel_stat[n].even_replays - even_before));
      end
      reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'(replay_setting[n]));
      hold_acks(n, 1'b0);
    end
    drain(20000);
  endtask

  // closing beats after a core reset in mid-frame, and sw_rx overflow
  task automatic test_dr_cut();
    logic [7:0]  status [4];
    logic [31:0] value [4];
    int waited;
    logic all_inside;
    all_traffic(1'b1, SIZE_MAXIMUM, 0, 0);
    cycles(2000);
    progress("waiting until every port is inside a frame on sw_rx and mac_tx");
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      all_inside = 1'b1;
      for (int n = 0; n < 4; n++) begin
        if (!(tx_open[n] && mac_tx_tvalid[n] && sw_rx_tvalid[n] && !sw_rx_tlast[n])) all_inside = 1'b0;
      end
    end while (!all_inside && waited < 3000);
    progress("core reset in mid-frame, tready low when the closing beats come");
    for (int n = 0; n < 4; n++) begin
      sink_hold[n] = 1'b1;
      channel_ctrl[n].tready_pct = 8'd0;
    end
    core_reset(6, 8'h00, REG_ACK_INTERVAL);
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      source_ctrl[n].enable = 1'b0;
    end
    cycles(40);
    for (int n = 0; n < 4; n++) begin
      if (!sw_rx_tvalid[n] || !mac_tx_tvalid[n]) fail($sformatf("port %0d: closing beats not held while tready is low", n));
    end
    @(negedge core_clk);
    for (int n = 0; n < 4; n++) begin
      sink_hold[n] = 1'b0;
      channel_ctrl[n].tready_pct = 8'd100;
    end
    fork
      config_complete(0, status[0], value[0]);
      config_complete(1, status[1], value[1]);
      config_complete(2, status[2], value[2]);
      config_complete(3, status[3], value[3]);
    join
    check_first_access();
    for (int n = 0; n < 4; n++) begin
      if (status[n] != STATUS_OK || value[n] != 32'd32) fail($sformatf("port %0d: read after the core reset gave %0d %h", n, status[n], value[n]));
    end
    check_reset_state_all();
    recover_from_core_reset(16'd500, 16'd1500, 2);

    progress("switch backpressure overflows the sw_rx FIFO");
    all_traffic(1'b1, SIZE_MIXED, 0, 0);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 4; n++) begin
        waited = 0;
        while (!(sw_rx_tvalid[n] && !sw_rx_tlast[n]) && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        @(negedge core_clk);
        sink_hold[n] = 1'b1;
        cycles(40);
        @(negedge core_clk);
        sink_hold[n] = 1'b0;
      end
      cycles(1500);
    end
    drain(40000);
    quiet_channels();
    for (int n = 0; n < 4; n++) begin
      if (frames_cut[n] == 0) fail($sformatf("port %0d: no frame was cut by the overflow", n));
      check_counters(n, 1'b1);
    end
  endtask

  // bench words straight onto one port's pcs_ctl_rx, one a PCS cycle
  task automatic queue_words(input int n, input logic [63:0] words [$]);
    pcs_edge(n, 1'b0, 1);
    case (n)
      0: lane[0].channel.queue_words(words);
      1: lane[1].channel.queue_words(words);
      2: lane[2].channel.queue_words(words);
      default: lane[3].channel.queue_words(words);
    endcase
  endtask

  // longest run of words on pcs_ctl_rx on consecutive PCS cycles, over the next count edges
  task automatic word_run(input int n, input int count, output int longest, output int total);
    int run;
    run = 0;
    longest = 0;
    total = 0;
    for (int i = 0; i < count; i++) begin
      pcs_edge(n, 1'b1, 1);
      if (pcs_ctl_rx_valid[n] === 1'b1) begin
        run++;
        total++;
        if (run > longest) longest = run;
      end else begin
        run = 0;
      end
    end
  endtask

  // NACK words back to back on pcs_ctl_rx, every number in them stale
  localparam int BURST_GROUPS = 8;
  task automatic test_ctl_burst();
    logic [63:0]      words [$];
    logic [63:0]      nack;
    logic [63:0]      bad_ack;
    logic [3:0][10:0] ranges;
    logic [31:0]      stale;
    logic [31:0]      crc_errors;
    int               longest;
    int               total;

    // bring port 0 up again with nothing sent, by clearing and setting enable
    progress("port 0 enabled again, so that it comes up with no data frame sent");
    traffic(0, 1'b0, SIZE_MIXED, 0, 0);
    wait_line_idle(0, 100);
    restart_port(0);
    wait_up(4'b0001, 10000);
    if (channel_stat[0].next_seq != 12'd0) fail($sformatf("port 0: %0d frames sent since enable", channel_stat[0].next_seq));
    hold_acks(0, 1'b1);
    cycles(100);
    reg_write(0, 8'd0, REG_NACK_STALE, '0);
    reg_write(0, 8'd0, REG_CTL_CRC_ERRORS, '0);

    // build groups of three NACK words of four ranges and an ACK word with a wrong CRC-5
    ranges = {{9'd30, 2'd3}, {9'd20, 2'd3}, {9'd10, 2'd3}, {9'd0, 2'd3}};
    nack = make_nack(12'd100, 4, ranges);
    bad_ack = make_ack(12'd100) ^ 64'h1;
    for (int group = 0; group < BURST_GROUPS; group++) begin
      repeat (3) words.push_back(nack);
      words.push_back(bad_ack);
    end
    progress($sformatf("%0d words on consecutive PCS cycles: %0d NACK words naming %0d numbers, %0d ACK words with a wrong CRC-5",
                       words.size(), 3 * BURST_GROUPS, 48 * BURST_GROUPS, BURST_GROUPS));
    fork
      queue_words(0, words);
      word_run(0, 60, longest, total);
    join
    if (longest != words.size() || total != words.size()) begin
      fail($sformatf("port 0: the bench offered %0d words, %0d of them on consecutive cycles, expected %0d", total, longest, words.size()));
    end
    cycles(600);

    // check that every word was taken and counted
    reg_read(0, 8'd0, REG_NACK_STALE, stale);
    reg_read(0, 8'd0, REG_CTL_CRC_ERRORS, crc_errors);
    progress($sformatf("port 0: NACK_STALE %0d, CTL_CRC_ERRORS %0d", stale, crc_errors));
    if (stale != 32'(48 * BURST_GROUPS)) begin
      fail($sformatf("port 0: NACK_STALE %0d after %0d NACK words naming only numbers that are not outstanding, expected %0d",
                     stale, 3 * BURST_GROUPS, 48 * BURST_GROUPS));
    end
    if (crc_errors != 32'(BURST_GROUPS)) begin
      fail($sformatf("port 0: CTL_CRC_ERRORS %0d after %0d ACK words with a wrong CRC-5, expected %0d", crc_errors, BURST_GROUPS, BURST_GROUPS));
    end
    hold_acks(0, 1'b0);
    begin
      logic [2:0] state;
      link_state(0, state);
      if (state != LINK_UP) fail($sformatf("port 0: link state %0d after the burst", state));
    end
  endtask

  // A 12-beat frame is lost on the line while two-beat frames stream with 0 to 2 idle cycles between
  // them. ACK_INTERVAL 1 brings the port's own NACK, so the replay meets the stream at a frame boundary.
  localparam int GAP_ROUNDS = 150;
  localparam int GAP_STREAM_FRAMES = 60;
  task automatic test_replay_gap();
    logic [11:0] lost;
    int          amid;
    int          rounds;
    progress($sformatf("%0d rounds on port 0: a lost 12-beat frame, then %0d two-beat frames, ACK_INTERVAL 1",
                       GAP_ROUNDS, GAP_STREAM_FRAMES));
    traffic(0, 1'b0, SIZE_MIXED, 0, 0);
    @(negedge core_clk);
    channel_ctrl[0] = clean_channel(0);
    set_timing(0, 16'd600, 16'd1500, 8'd1);
    amid = 0;
    rounds = 0;
    for (int round = 0; round < GAP_ROUNDS && error_count() == 0; round++) begin
      logic replayed;
      wait_line_idle(0, 10);
      @(negedge core_clk);
      lost = channel_stat[0].next_seq;
      channel_ctrl[0].drops[0] = drop(lost, 1, 1);
      channel_ctrl[0].generation = channel_ctrl[0].generation + 4'd1;
      replays_seen[0].delete();

      // send the 12-beat frame, then the stream right behind it
      source_ctrl[0].fixed_length = 16'd384;
      traffic(0, 1'b1, SIZE_MIXED, 0, 1);
      while (serial_next[0] < source_ctrl[0].frame_limit) @(posedge core_clk);
      @(negedge core_clk);
      source_ctrl[0].fixed_length = '0;
      source_ctrl[0].idle_max = 8'd2;
      traffic(0, 1'b1, SIZE_MINIMUM, 67, GAP_STREAM_FRAMES);
      replayed = 1'b0;
      while (serial_next[0] < source_ctrl[0].frame_limit) begin
        @(posedge core_clk);
        if (!replayed && replays_seen[0].size() != 0) begin
          replayed = 1'b1;
          amid++;
        end
      end
      rounds++;
    end
    @(negedge core_clk);
    source_ctrl[0].idle_max = '0;
    progress($sformatf("port 0: %0d rounds, %0d replays of the lost frame started while the stream was running", rounds, amid));
    if (amid < rounds / 2) fail($sformatf("port 0: only %0d of %0d replays met the stream", amid, rounds));
    drain(20000);
    set_timing(0, 16'd600, 16'd1500, 8'd32);
  endtask

  // Configuration commands offered 20 cycles after a data frame that the MAC holds. The MAC lets go 100 to
  // 200 cycles later, and every command must be answered within 64 cycles of being taken all the same.
  localparam int HELD_ROUNDS = 7;
  localparam int RESPONSE_LIMIT_CYCLES = 64;
  task automatic test_cfg_held();
    int         beats [HELD_ROUNDS];
    logic [7:0] address [HELD_ROUNDS];
    string      command_name [HELD_ROUNDS];
    int         behind;
    beats = '{3, 2, 3, 4, 3, 2, 3};
    address = '{REG_STATUS, REG_TX_FRAMES, REG_CTRL, REG_STATUS, REG_TX_FRAMES, REG_STATUS, REG_TX_FRAMES};
    command_name = '{"read of STATUS", "read of TX_FRAMES", "write of CTRL clearing enable", "read of STATUS",
                     "read of TX_FRAMES", "read of STATUS", "read of TX_FRAMES"};
    behind = 0;
    traffic(0, 1'b0, SIZE_MIXED, 0, 0);
    @(negedge core_clk);
    channel_ctrl[0] = clean_channel(0);
    reg_write(0, 8'd0, REG_INIT_HOLDOFF, 32'd200);
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      int          hold;
      int          waited;
      int          offered_cycle;
      int          latency;
      int          first_serial;
      logic [7:0]  status;
      logic [31:0] value;
      string       when;
      hold = 100 + 100 * round / (HELD_ROUNDS - 1);
      wait_line_idle(0, 50);
      first_serial = lowest_missing(0);

      // hold the MAC and send a data frame into it
      @(negedge core_clk);
      channel_ctrl[0].tready_pct = 8'd0;
      source_ctrl[0].fixed_length = 16'(32 * beats[round]);
      traffic(0, 1'b1, SIZE_MIXED, 0, 1);
      waited = 0;
      while (serial_next[0] < source_ctrl[0].frame_limit && waited < 40) begin
        @(posedge core_clk);
        waited++;
      end
      @(negedge core_clk);
      source_ctrl[0].fixed_length = '0;
      cycles(20);

      // offer the command, and let the MAC go later
      config_issue(0, address[round] == REG_CTRL ? OP_WRITE : OP_READ, 8'd0, address[round], '0, 0);
      offered_cycle = int'(core_cycle);
      while (int'(core_cycle) < offered_cycle + hold) @(posedge core_clk);
      @(negedge core_clk);
      channel_ctrl[0].tready_pct = 8'd100;
      config_complete(0, status, value);
      latency = response_cycle[0] - command_cycle[0];
      if (command_cycle[0] < offered_cycle + hold) begin
        behind++;
        when = "while the MAC held";
      end else begin
        when = "after the MAC let go";
      end
      progress($sformatf("port 0: %s behind a %0d-beat frame taken %s, MAC held %0d cycles, answered %0d cycles after it was taken (%0d busy)",
                         command_name[round], beats[round], when, hold, latency, response_busy[0]));
      if (latency > RESPONSE_LIMIT_CYCLES + response_busy[0]) begin
        fail($sformatf("port 0: response to the %s on sw_rx %0d cycles after its first beat was taken behind a held %0d-beat frame, sw_rx idle and ready, expected at most %0d",
                       command_name[round], latency, beats[round], RESPONSE_LIMIT_CYCLES));
      end

      // enable the port again, since clearing enable lost the held frame
      if (address[round] == REG_CTRL) begin
        wait_line_idle(0, 50);
        scoreboard.excuse(0, first_serial, offered(0) - 1);
        restart_numbering(0);
        reg_write(0, 8'd0, REG_CTRL, 32'd1);
        wait_up(4'b0001, 10000);
      end
    end
    if (behind == 0) fail("port 0: no command was taken while the MAC held mac_tx");
    drain(20000);
  endtask

  // ACK words of the newest frame received on every PCS cycle while 64-byte frames stream, so the ring
  // tail moves by a frame about every other cycle. Whether each ACK word that the port takes names a newer
  // frame than the last one depends on where the PCS edges fall against the frames. Each round therefore
  // moves the far end's sampling point, to 0 to 240 ps before the word leaves and 0 or 1 cycle behind.
  localparam int ACK_FAST_CYCLES = 2000;
  localparam int ACK_FAST_DELAYS = 2;
  localparam int ACK_FAST_LEADS = 6;
  localparam int ACK_FAST_LEAD_PS [ACK_FAST_LEADS] = '{0, 80, 120, 160, 200, 240};
  task automatic test_ack_fast();
    int  beats [4];
    int  refused [4];
    int  worst_ring [4];
    real pct;
    for (int n = 0; n < 4; n++) begin
      traffic(n, 1'b0, SIZE_MIXED, 0, 0);
      wait_line_idle(n, 100);
      set_timing(n, 16'd600, 16'd1500, 8'd1);
    end

    // replace the ports' own ACK and NACK words with the far end's
    for (int n = 0; n < 4; n++) begin
      @(negedge core_clk);
      channel_ctrl[n] = clean_channel(n);
      channel_ctrl[n].ctl_drop_types = 8'b0011_1110;
      channel_ctrl[n].far_acks = 1'b1;
    end
    for (int round = 0; round < ACK_FAST_DELAYS * ACK_FAST_LEADS; round++) begin
      int delay;
      int lead;
      delay = round % ACK_FAST_DELAYS;
      lead = ACK_FAST_LEAD_PS[round / ACK_FAST_DELAYS];
      for (int n = 0; n < 4; n++) wait_line_idle(n, 50);
      @(negedge core_clk);
      progress($sformatf("round %0d: 64-byte frames back to back, the MAC always ready, an ACK on every PCS cycle of the newest frame received %0d ps before it, far end %0d cycles behind",
                         round, lead, delay));
      for (int n = 0; n < 4; n++) begin
        channel_ctrl[n].far_delay = 8'(delay);
        channel_ctrl[n].far_lead_ps = 16'(lead);
        source_ctrl[n].enable = 1'b1;
        source_ctrl[n].size_mode = SIZE_MINIMUM;
        source_ctrl[n].idle_pct = '0;
        source_ctrl[n].frame_limit = '0;
      end
      cycles(200);

      // count beats and refused first beats
      for (int n = 0; n < 4; n++) begin
        beats[n] = 0;
        refused[n] = 0;
        worst_ring[n] = 0;
      end
      for (int i = 0; i < ACK_FAST_CYCLES; i++) begin
        @(posedge core_clk);
        for (int n = 0; n < 4; n++) begin
          if (mac_tx_tvalid[n] && mac_tx_tready[n]) beats[n]++;
          if (int'(channel_stat[n].ring_beats) > worst_ring[n]) worst_ring[n] = int'(channel_stat[n].ring_beats);
          if (sw_tx_tvalid[n] && !source_in_frame[n] && !sw_tx_tready[n] &&
              int'(channel_stat[n].ring_beats) <= RING_CHECK_BEATS && channel_stat[n].ring_frames < 500) begin
            refused[n]++;
            if (refused[n] == 1) begin
              progress($sformatf("port %0d: sw_tx_tready 0 at a first beat while unfreed frames hold at most %0d ring beats and %0d frames",
                                 n, channel_stat[n].ring_beats, channel_stat[n].ring_frames));
            end
          end
        end
      end
      for (int n = 0; n < 4; n++) traffic(n, 1'b0, SIZE_MIXED, 0, 0);

      // check every first beat and every cycle of mac_tx
      for (int n = 0; n < 4; n++) begin
        pct = 100.0 * real'(beats[n]) / real'(ACK_FAST_CYCLES);
        progress($sformatf("port %0d: mac_tx %.2f%% of %0d cycles, %0d first beats refused, at most %0d ring beats unfreed",
                           n, pct, ACK_FAST_CYCLES, refused[n], worst_ring[n]));
        if (refused[n] != 0) begin
          fail($sformatf("port %0d, round %0d: sw_tx_tready 0 in %0d cycles at a first beat with at most %0d of the ring's 1024 beats unfreed",
                         n, round, refused[n], RING_CHECK_BEATS));
        end
        if (beats[n] != ACK_FAST_CYCLES) begin
          fail($sformatf("port %0d, round %0d: mac_tx carried %.2f%% of %0d cycles, expected 100%%", n, round, pct, ACK_FAST_CYCLES));
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      wait_line_idle(n, 100);
      @(negedge core_clk);
      channel_ctrl[n] = clean_channel(n);
    end
    drain(20000);
    for (int n = 0; n < 4; n++) set_timing(n, 16'd600, 16'd1500, 8'd32);
  endtask

  // PCS edge of each word at the pcs_ctl_tx pins since the core reset
  logic pin_record;
  int   pin_edges [4];
  int   pin_word_edge [4][$];
  initial pin_record = 1'b0;
  for (genvar n = 0; n < 4; n++) begin : pin_history
    initial pin_edges[n] = 0;
    always @(posedge pcs_clk[n]) begin
      if (!core_rst_n || !pin_record) pin_word_edge[n].delete();
      else if (pcs_ctl_tx_valid[n] === 1'b1) pin_word_edge[n].push_back(pin_edges[n]);
      pin_edges[n]++;
    end
  end

  // wait until a port's pcs_ctl_tx pins have been idle for a number of PCS edges
  task automatic wait_pin_quiet(input int n, input int quiet);
    int waited;
    waited = 0;
    while (waited < 5000 && (pin_word_edge[n].size() == 0 || pin_edges[n] - pin_word_edge[n][$] < quiet)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) fail($sformatf("port %0d: pcs_ctl_tx never idle for %0d PCS cycles", n, quiet));
  endtask

  // An ACK_INTERVAL of 0 makes an ACK word every core cycle, faster than the PCS takes them, so once the
  // first word of such a stream is at the pin, a word follows on every PCS cycle. Each round starts a
  // stream after single words 64 cycles apart have brought the crossing's pointers, counted in words
  // since the core reset, to a position not yet tried, until every one of the 16 has started a stream.
  localparam int STREAM_POSITIONS = 16;
  localparam int STREAM_SINGLE_INTERVAL = 64;
  localparam int STREAM_WORDS = 24;
  task automatic stream_port(input int n);
    logic [STREAM_POSITIONS-1:0] covered;
    int tries;
    covered = '0;
    tries = 0;
    reg_write(n, 8'(n), REG_ACK_INTERVAL, STREAM_SINGLE_INTERVAL);
    wait_pin_quiet(n, 20);
    while (covered != '1 && tries < 8 * STREAM_POSITIONS && error_count() == 0) begin
      int seen;
      int first;
      int position;
      int waited;

      // wait for the next single word and take its position
      seen = pin_word_edge[n].size();
      waited = 0;
      while (pin_word_edge[n].size() == seen && waited < 2 * STREAM_SINGLE_INTERVAL) begin
        @(posedge core_clk);
        waited++;
      end
      if (pin_word_edge[n].size() == seen) begin
        fail($sformatf("port %0d: no ACK word for %0d cycles with ACK_INTERVAL %0d", n, waited, STREAM_SINGLE_INTERVAL));
        break;
      end
      tries++;
      first = pin_word_edge[n].size();
      position = first % STREAM_POSITIONS;
      if (covered[position]) continue;

      // start the stream at the next tick, and take its words
      reg_write(n, 8'(n), REG_ACK_INTERVAL, 32'd0);
      waited = 0;
      while (pin_word_edge[n].size() < first + STREAM_WORDS && waited < 500) begin
        @(posedge core_clk);
        waited++;
      end
      reg_write(n, 8'(n), REG_ACK_INTERVAL, STREAM_SINGLE_INTERVAL);
      if (pin_word_edge[n].size() < first + STREAM_WORDS) begin
        fail($sformatf("port %0d: %0d words at the pin in %0d cycles with ACK_INTERVAL 0", n, pin_word_edge[n].size() - first, waited));
        break;
      end

      // the stream must start at the tick after the single word, and then leave without a gap
      if (pin_word_edge[n][first] - pin_word_edge[n][first - 1] < STREAM_SINGLE_INTERVAL / 2) begin
        fail($sformatf("port %0d: stream started %0d PCS cycles after the single word at position %0d", n,
                       pin_word_edge[n][first] - pin_word_edge[n][first - 1], position));
      end
      for (int k = first + 1; k < first + STREAM_WORDS; k++) begin
        if (pin_word_edge[n][k] != pin_word_edge[n][k - 1] + 1) begin
          fail($sformatf("port %0d: ACK stream from crossing position %0d idle for %0d PCS cycles after its word %0d",
                         n, position, pin_word_edge[n][k] - pin_word_edge[n][k - 1] - 1, k - first));
          break;
        end
      end
      covered[position] = 1'b1;
      wait_pin_quiet(n, 20);
    end
    progress($sformatf("port %0d: ACK streams from %0d of %0d crossing positions in %0d rounds", n,
                       $countones(covered), STREAM_POSITIONS, tries));
    if (covered != '1 && error_count() == 0) fail($sformatf("port %0d: ACK streams started at only %0d crossing positions", n, $countones(covered)));
  endtask

  // core reset while the outbound crossings are full, then ACK streams from every crossing position
  task automatic test_ctl_stream();
    int resets;
    progress("ACK_INTERVAL 0 on every port, so that the outbound crossings are full, then a core reset");
    for (int n = 0; n < 4; n++) set_timing(n, 16'd600, 16'd1500, 8'd0);
    cycles(300);
    for (int n = 0; n < 4; n++) begin
      if (pcs_ctl_tx_valid[n] !== 1'b1) fail($sformatf("port %0d: no word at the pin with ACK_INTERVAL 0", n));
    end

    // The pin falls 5 ps off the grid of every clock, so that no PCS edge meets it.
    resets = int'(closing_seen[0]) + 1;
    @(negedge core_clk);
    pin_record = 1'b1;
    core_reset_with_access(24, 0.005);
    recover_from_core_reset(16'd600, 16'd1500, resets);

    progress("ACK streams started from every position of the crossing pointers");
    fork
      stream_port(0);
      stream_port(1);
      stream_port(2);
      stream_port(3);
    join
    @(negedge core_clk);
    pin_record = 1'b0;
    for (int n = 0; n < 4; n++) set_timing(n, 16'd600, 16'd1500, 8'd32);
  endtask

  // replays of one number seen on mac_tx since the list was cleared
  function automatic int replays_of(input int n, input logic [11:0] seq);
    int count;
    count = 0;
    foreach (replays_seen[n][i]) if (replays_seen[n][i] == int'(seq)) count++;
    return count;
  endfunction

  // wait for one more replay of a number and return the cycle of its first beat
  task automatic await_replay(input int n, input logic [11:0] seq, input int earlier, output int start);
    int waited;
    waited = 0;
    while (replays_of(n, seq) == earlier && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    start = int'(core_cycle);
    if (replays_of(n, seq) == earlier) fail($sformatf("port %0d: no replay of %0d within %0d cycles of its NACK", n, seq, waited));
  endtask

  // frames held outstanding: the port's own ACK words are dropped and the replay timer is off
  task automatic hold_frames(input int n, input int count, output logic [11:0] first);
    hold_acks(n, 1'b1);
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'hFFFF);
    cycles(100);
    first = channel_stat[n].next_seq;
    traffic(n, 1'b1, SIZE_SMALL, 0, count);
    cycles(50);
    wait_line_idle(n, 100);
    replays_seen[n].delete();
  endtask

  task automatic release_frames(input int n);
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, 32'(replay_setting[n]));
    hold_acks(n, 1'b0);
  endtask

  // Three replays 40 cycles apart, each NACKed again once its replay window has closed. The window opens
  // at the first store read, at least 10 cycles before the replay's first beat on mac_tx, so a NACK sent
  // WINDOW_MARGIN cycles after the window's length from that beat is judged after the window.
  localparam int WINDOW_MARGIN = 16;
  task automatic window_port(input int n);
    logic [11:0] first;
    logic [63:0] arrival;
    int          start [3];
    int          window;
    int          restart;
    hold_frames(n, 4, first);
    window = 2 * int'(ack_setting[n]) + 64;
    for (int k = 0; k < 3; k++) begin
      inject(n, make_nack(first + 12'(k) - 12'd1, 1, '0), arrival);
      await_replay(n, first + 12'(k), 0, start[k]);
      cycles(40);
    end
    for (int k = 0; k < 3; k++) begin
      while (int'(core_cycle) < start[k] + window + WINDOW_MARGIN) @(posedge core_clk);
      inject(n, make_nack(first + 12'(k) - 12'd1, 1, '0), arrival);
      await_replay(n, first + 12'(k), 1, restart);
    end
    cycles(100);
    if (replays_seen[n].size() != 6) fail($sformatf("port %0d: %0d replays of three frames each NACKed twice, a window apart", n, replays_seen[n].size()));
    progress($sformatf("port %0d: three frames replayed again after their %0d-cycle windows", n, window));
    release_frames(n);
  endtask

  // Two NACK words on consecutive PCS cycles, four outstanding numbers each. The second word waits whole
  // while the first is handed over, and all eight numbers fit the replay queue.
  task automatic waiting_word_port(input int n);
    logic [11:0] first;
    logic [63:0] words [$];
    logic [11:0] replayed [$];
    hold_frames(n, 8, first);
    words.push_back(make_nack(first - 12'd1, 1, {33'd0, {9'd0, 2'd3}}));
    words.push_back(make_nack(first - 12'd1, 1, {33'd0, {9'd4, 2'd3}}));
    queue_words(n, words);
    cycles(400);
    foreach (replays_seen[n][i]) replayed.push_back(12'(replays_seen[n][i]) - first);
    replayed.sort();
    if (replayed.size() != 8) begin
      fail($sformatf("port %0d: %0d replays after two NACK words of four numbers each on consecutive PCS cycles", n, replayed.size()));
    end else begin
      foreach (replayed[i]) if (replayed[i] != 12'(i)) fail($sformatf("port %0d: replay of %0d past %0d not expected", n, replayed[i], first));
    end
    progress($sformatf("port %0d: %0d replays after two back-to-back NACK words", n, replayed.size()));
    release_frames(n);
  endtask

  // The replay timer runs far faster than the replay window lasts (2 x 255 + 64 cycles). Every expiry
  // queues the oldest frame, and the window of its last replay must not hold it back.
  localparam int TIMER_PERIOD = 150;
  localparam int TIMER_CYCLES = 1500;
  task automatic timer_port(input int n);
    logic [11:0] first;
    logic [31:0] expiries;
    logic [31:0] down_limit;
    int          replays;

    // A new timer setting applies from the next start, so set it while nothing is outstanding.
    reg_read(n, 8'(n), REG_DOWN_LIMIT, down_limit);
    reg_write(n, 8'(n), REG_ACK_INTERVAL, 32'd255);
    reg_write(n, 8'(n), REG_DOWN_LIMIT, 32'd255);
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUT, TIMER_PERIOD);
    hold_acks(n, 1'b1);
    cycles(100);
    reg_write(n, 8'(n), REG_REPLAY_TIMEOUTS, '0);
    first = channel_stat[n].next_seq;
    replays_seen[n].delete();
    traffic(n, 1'b1, SIZE_SMALL, 0, 1);
    cycles(TIMER_CYCLES);

    // an expiry just before the read may not have reached mac_tx yet
    reg_read(n, 8'(n), REG_REPLAY_TIMEOUTS, expiries);
    replays = replays_of(n, first);
    progress($sformatf("port %0d: %0d replay timer expiries, %0d replays of the oldest frame", n, expiries, replays));
    if (expiries < 32'(TIMER_CYCLES / TIMER_PERIOD - 2) || replays > int'(expiries) || replays < int'(expiries) - 1 ||
        replays_seen[n].size() != replays) begin
      fail($sformatf("port %0d: %0d replays of frame %0d for %0d replay timer expiries inside its replay window", n, replays, first, expiries));
    end
    reg_write(n, 8'(n), REG_DOWN_LIMIT, down_limit);
    reg_write(n, 8'(n), REG_ACK_INTERVAL, 32'(ack_setting[n]));
    release_frames(n);
  endtask

  // replay windows, the waiting NACK word and the replay timer
  task automatic test_nack_window();
    progress("frames NACKed again after their replay windows, on every port");
    fork
      window_port(0);
      window_port(1);
      window_port(2);
      window_port(3);
    join
    progress("two NACK words on consecutive PCS cycles, on every port");
    fork
      waiting_word_port(0);
      waiting_word_port(1);
      waiting_word_port(2);
      waiting_word_port(3);
    join
    progress("replay timer expiries inside the replay window of the oldest frame, on every port");
    fork
      timer_port(0);
      timer_port(1);
      timer_port(2);
      timer_port(3);
    join
    drain(20000);
  endtask

  // A NACK word of four outstanding numbers, the partner's repeat of it, and a third word of one number,
  // with no idle PCS cycle or one before the third. The replay queue has room for all five numbers, so
  // each named frame must be replayed once.
  localparam int QUEUE_FRAMES = 12;
  localparam int QUEUE_FIRST_OFFSET = 4;
  localparam int QUEUE_OFFSETS = QUEUE_FRAMES - QUEUE_FIRST_OFFSET;
  localparam int QUEUE_CASES = 2 * QUEUE_OFFSETS;
  localparam int QUEUE_REPLAY_CYCLES = 600;
  logic queue_missed [4][QUEUE_CASES];
  localparam int OVERLAP_BASES = 6;
  logic overlap_missed [4][3 + OVERLAP_BASES];

  // PCS edges, counted from the next one, at which pcs_ctl_rx holds a word
  task automatic word_edges(input int n, input int count, output int edges [$]);
    edges.delete();
    for (int i = 0; i < count; i++) begin
      pcs_edge(n, 1'b1, 1);
      if (pcs_ctl_rx_valid[n] === 1'b1) edges.push_back(i);
    end
  endtask

  function automatic string spacing_text(input int idle);
    return idle == 0 ? "right behind the repeat" : "one idle PCS cycle after the repeat";
  endfunction

  // send frames of two and three beats on one port and wait for the line to go idle
  task automatic send_two_three(input int n, input int count, output logic [11:0] first);
    int lengths [$];
    first = channel_stat[n].next_seq;
    for (int i = 0; i < count; i++) lengths.push_back(64 + 32 * (i % 2));
    send_lengths(n, lengths);
    wait_line_idle(n, 20);
  endtask

  // twelve frames outstanding, the three words, and an ACK word that frees the frames
  task automatic queue_case(input int n, input int offset, input int idle, output logic missed);
    logic [11:0] first;
    logic [63:0] arrival;
    logic [63:0] pair [$];
    logic [63:0] single [$];
    int          edges [$];
    int          seen [$];
    int          expected [$];
    string       replayed;

    // send frames of two and three beats
    send_two_three(n, QUEUE_FRAMES, first);
    if (channel_stat[n].next_seq != first + 12'(QUEUE_FRAMES)) begin
      fail($sformatf("port %0d: %0d frames sent from %0d, expected %0d", n, channel_stat[n].next_seq - first, first, QUEUE_FRAMES));
    end
    replays_seen[n].delete();

    // offer the three words
    pair.push_back(make_nack(first - 12'd1, 1, {33'd0, {9'd0, 2'd3}}));
    pair.push_back(pair[0]);
    single.push_back(make_nack(first - 12'd1, 1, {33'd0, {9'(offset), 2'd0}}));
    fork
      begin
        if (idle == 0) begin
          queue_words(n, {pair, single});
        end else begin
          queue_words(n, pair);
          pcs_edge(n, 1'b1, 3);
          queue_words(n, single);
        end
      end
      word_edges(n, 12, edges);
    join
    if (edges.size() != 3 || edges[1] != edges[0] + 1 || edges[2] != edges[1] + 1 + idle) begin
      fail($sformatf("port %0d: the three NACK words reached pcs_ctl_rx at PCS edges %p", n, edges));
    end
    cycles(QUEUE_REPLAY_CYCLES);

    // compare the replays with the named numbers
    foreach (replays_seen[n][i]) seen.push_back(int'(12'(replays_seen[n][i]) - first));
    seen.sort();
    expected = '{0, 1, 2, 3, offset};
    missed = seen.size() != expected.size();
    foreach (seen[i]) begin
      if (!missed && seen[i] != expected[i]) missed = 1'b1;
    end
    replayed = seen.size() == 0 ? " none" : "";
    foreach (seen[i]) replayed = {replayed, $sformatf(" n+%0d", seen[i])};
    progress($sformatf("port %0d: n = %0d, third word naming n+%0d %s, replayed%s", n, first, offset,
                       spacing_text(idle), replayed));

    inject(n, make_ack(first + 12'(QUEUE_FRAMES - 1)), arrival);
    cycles(20);
  endtask

  // NACK words whose ranges name numbers of earlier ranges again, each number to be replayed once
  task automatic overlap_case(input int n, input int count, input logic [3:0][10:0] ranges, input int low,
                              input int last, output logic missed);
    logic [11:0] first;
    logic [63:0] arrival;
    int          seen [$];
    string       replayed;
    string       named;

    // send frames of two and three beats
    send_two_three(n, QUEUE_FRAMES, first);
    replays_seen[n].delete();

    // offer the word, then the same ranges in turned orders, as the partner's repeats and later words
    for (int turn = 0; turn < count; turn++) begin
      logic [3:0][10:0] turned;
      for (int r = 0; r < count; r++) turned[r] = ranges[(r + turn) % count];
      for (int r = count; r < 4; r++) turned[r] = '0;
      inject(n, make_nack(first - 12'd1, count, turned), arrival);
    end
    cycles(QUEUE_REPLAY_CYCLES);

    // compare the replays with n+low to n+last
    foreach (replays_seen[n][i]) seen.push_back(int'(12'(replays_seen[n][i]) - first));
    seen.sort();
    missed = seen.size() != last - low + 1;
    foreach (seen[i]) begin
      if (!missed && seen[i] != low + i) missed = 1'b1;
    end
    replayed = seen.size() == 0 ? " none" : "";
    foreach (seen[i]) replayed = {replayed, $sformatf(" n+%0d", seen[i])};
    named = "";
    for (int r = 0; r < count; r++) named = {named, $sformatf(" {%0d, %0d}", ranges[r][10:2], ranges[r][1:0] + 1)};
    progress($sformatf("port %0d: n = %0d, ranges%s, replayed%s", n, first, named, replayed));

    inject(n, make_ack(first + 12'(QUEUE_FRAMES - 1)), arrival);
    cycles(20);
  endtask

  // two ranges of one NACK word that share numbers only with each other, shifted by -3 to 3
  // Each shared number is then found by one compare alone, so a fault in any step pair of any two range
  // places shows as a second replay. The partner's repeats follow at once and 40 cycles later, with the
  // ranges turned, to meet the numbers while queued, being read and inside their replay windows.
  localparam int PAIR_FRAMES = 20;
  localparam int PAIR_CASES = 6 * 7 * 2;
  logic pair_missed [4][PAIR_CASES];

  task automatic pair_case(input int n, input logic [11:0] first, input int earlier, input int later,
                           input int shift, input int align, output logic missed);
    logic [63:0] arrival;
    logic [3:0][10:0] ranges;
    logic        expected [PAIR_FRAMES];
    int          replays [PAIR_FRAMES];
    int          count;

    // place the two ranges, and the others on one number apart from them
    // At most eight numbers are named, so the queue never fills.
    count = later + 1;
    ranges = '0;
    foreach (expected[i]) expected[i] = 1'b0;
    for (int r = 0; r < count; r++) begin
      int offset;
      if (r == earlier || r == later) begin
        offset = (r == earlier) ? 8 + align : 8 + align + shift;
        ranges[r] = {9'(offset), 2'd3};
        for (int k = 0; k < 4; k++) expected[offset + k] = 1'b1;
      end else begin
        ranges[r] = {9'd16, 2'd0};
        expected[16] = 1'b1;
      end
    end

    // offer the word and its turned repeats
    replays_seen[n].delete();
    inject(n, make_nack(first - 12'd1, count, ranges), arrival);
    for (int repeat_index = 1; repeat_index < 3; repeat_index++) begin
      logic [3:0][10:0] turned;
      if (repeat_index == 2) cycles(40);
      turned = '0;
      for (int r = 0; r < count; r++) turned[r] = ranges[(r + repeat_index) % count];
      inject(n, make_nack(first - 12'd1, count, turned), arrival);
    end
    cycles(250);

    // each named number once
    foreach (replays[i]) replays[i] = 0;
    missed = 1'b0;
    foreach (replays_seen[n][i]) begin
      int index;
      index = int'(12'(replays_seen[n][i]) - first);
      if (index < 0 || index >= PAIR_FRAMES) missed = 1'b1;
      else replays[index]++;
    end
    foreach (expected[i]) begin
      if (replays[i] != int'(expected[i])) missed = 1'b1;
    end
    if (missed) begin
      progress($sformatf("port %0d: ranges %0d and %0d shifted by %0d at alignment %0d, replays other than once each",
                         n, earlier, later, shift, align));
    end
  endtask

  // every pair of range places, every shift and both alignments, on one set of outstanding frames
  task automatic pair_port(input int n);
    logic [11:0] first;
    logic [63:0] arrival;
    int          index;
    send_two_three(n, PAIR_FRAMES, first);
    index = 0;
    for (int later = 1; later < 4; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        for (int shift = -3; shift <= 3; shift++) begin
          for (int align = 0; align < 2; align++) begin
            pair_case(n, first, earlier, later, shift, align, pair_missed[n][index]);
            index++;
          end
        end
      end
    end
    progress($sformatf("port %0d: %0d cases of two ranges that share numbers", n, index));
    inject(n, make_ack(first + 12'(PAIR_FRAMES - 1)), arrival);
    cycles(20);
  endtask

  // every case on one port, brought up again so that numbering starts at 0
  task automatic queue_port(input int n);
    logic [15:0] replay;
    logic [7:0]  ack;
    replay = replay_setting[n];
    ack = ack_setting[n];
    traffic(n, 1'b0, SIZE_MIXED, 0, 0);
    wait_line_idle(n, 100);
    set_timing(n, gap_setting[n], 16'hFFFF, 8'd1);
    restart_port(n);
    wait_up(4'(1 << n), 10000);
    if (channel_stat[n].next_seq != 12'd0) fail($sformatf("port %0d: %0d frames sent since enable", n, channel_stat[n].next_seq));
    hold_acks(n, 1'b1);
    reg_write(n, 8'(n), REG_NACK_STALE, '0);

    for (int idle = 0; idle < 2; idle++) begin
      for (int offset = QUEUE_FIRST_OFFSET; offset < QUEUE_FRAMES; offset++) begin
        queue_case(n, offset, idle, queue_missed[n][idle * QUEUE_OFFSETS + offset - QUEUE_FIRST_OFFSET]);
      end
    end

    for (int step = 1; step < 4; step++) begin
      overlap_case(n, 2, {22'd0, 9'(step), 2'd1, 9'd0, 2'd3}, 0, (step + 1 > 3) ? step + 1 : 3,
                   overlap_missed[n][step - 1]);
    end
    for (int base = 0; base < OVERLAP_BASES; base++) begin
      overlap_case(n, 4, {9'(base + 3), 2'd3, 9'(base + 2), 2'd3, 9'(base + 1), 2'd3, 9'(base), 2'd3}, base, base + 6,
                   overlap_missed[n][3 + base]);
    end

    pair_port(n);

    expect_reg(n, 8'(n), REG_NACK_STALE, 32'd0, "NACK_STALE after NACKs of outstanding numbers only");
    hold_acks(n, 1'b0);
    set_timing(n, gap_setting[n], replay, ack);
  endtask

  // replays of NACK words that arrive while earlier ones are still handed to the queue
  task automatic test_nack_queue();
    progress("NACK words of four numbers, their repeats and a word of one more number, then words whose ranges overlap, on every port");
    fork
      queue_port(0);
      queue_port(1);
      queue_port(2);
      queue_port(3);
    join

    // Judge the cases only now, because the first error stops the run soon after and would hide the rest.
    for (int c = 0; c < QUEUE_CASES; c++) begin
      int    idle;
      int    offset;
      string ports;
      idle = c / QUEUE_OFFSETS;
      offset = QUEUE_FIRST_OFFSET + c % QUEUE_OFFSETS;
      ports = "";
      for (int n = 0; n < 4; n++) if (queue_missed[n][c]) ports = {ports, $sformatf(" %0d", n)};
      if (ports != "") begin
        fail($sformatf("third word naming n+%0d %s: replays other than n to n+3 and n+%0d once each on port%s",
                       offset, spacing_text(idle), offset, ports));
      end
    end
    for (int c = 0; c < 3 + OVERLAP_BASES; c++) begin
      string ports;
      ports = "";
      for (int n = 0; n < 4; n++) if (overlap_missed[n][c]) ports = {ports, $sformatf(" %0d", n)};
      if (ports != "" && c < 3) begin
        fail($sformatf("a second range from n+%0d over the first: replays other than n to n+%0d once each on port%s",
                       c + 1, (c + 2 > 3) ? c + 2 : 3, ports));
      end else if (ports != "") begin
        fail($sformatf("four ranges of four from n+%0d, each over the one before: replays other than n+%0d to n+%0d once each on port%s",
                       c - 3, c - 3, c + 3, ports));
      end
    end
    for (int c = 0; c < PAIR_CASES; c++) begin
      string ports;
      ports = "";
      for (int n = 0; n < 4; n++) if (pair_missed[n][c]) ports = {ports, $sformatf(" %0d", n)};
      if (ports != "") begin
        fail($sformatf("two ranges sharing numbers, case %0d: replays other than once each on port%s", c, ports));
      end
    end
    drain(20000);
  endtask

  task automatic run_test(input string name);
    case (name)
      "smoke":      test_smoke();
      "workload":   test_workload();
      "config":     test_config();
      "reset_core": test_reset_core();
      "reset_pcs":  test_reset_pcs();
      "dr_loss":    test_dr_loss();
      "dr_ctl":     test_dr_ctl();
      "dr_init":    test_dr_init();
      "dr_ring":    test_dr_ring();
      "dr_dup":     test_dr_dup();
      "dr_replay":  test_dr_replay();
      "dr_cut":     test_dr_cut();
      "ctl_burst":  test_ctl_burst();
      "replay_gap": test_replay_gap();
      "cfg_held":   test_cfg_held();
      "ack_fast":   test_ack_fast();
      "ctl_stream": test_ctl_stream();
      "nack_window": test_nack_window();
      "nack_queue": test_nack_queue();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run selection and verdict
  string next_test;
  logic  second_test;
  initial begin
    use_peer = 1'b0;
    peer_reset_n = 1'b0;
    peer_traffic = 1'b0;
    peer_generation = '0;
    peer_drop_init = '0;
    peer_drop_init_ack = '0;
    peer_drop_frame = '0;
    peer_replay_timeout = 16'd500;
    epoch = '0;
    bench_errors = 0;
    failures = 0;
    core_rst_n = 1'b0;
    pcs_rst_n = 4'h0;
    for (int n = 0; n < 4; n++) begin
      source_ctrl[n] = '0;
      gap_setting[n] = 16'd1024;
      replay_setting[n] = 16'd4096;
      ack_setting[n] = 8'd32;
      channel_ctrl[n] = '0;
      channel_ctrl[n] = clean_channel(n);
      sink_ready_pct[n] = 8'd100;
      sink_hold[n] = 1'b0;
      seq_restart[n] = 1'b0;
      cfg_valid[n] = 1'b0;
      cfg_data[n] = '0;
      cfg_extra[n] = '0;
      cfg_twice[n] = 1'b0;
      inject_request[n] = 1'b0;
      inject_word[n] = '0;
      tag_counter[n] = 8'(16 * n);
      frame_inject_request[n] = 1'b0;
      frame_burst[n] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    progress("start");

    // settings before power-up
    if (test_name == "config") begin
      channel_ctrl[3].frames_off = 1'b1;
      channel_ctrl[3].ctl_off = 1'b1;
    end
    if (test_name == "dr_init") begin
      use_peer = 1'b1;
      peer_reset_n = 1'b1;
      for (int n = 0; n < 4; n++) channel_ctrl[n] = clean_channel(n);
    end
    case (test_name)
      "smoke":     power_up(16'd1024, 16'd4096, 4'hF, 1'b0);
      "config":    power_up(16'd600, 16'd1500, 4'h7, 1'b1);
      "reset_pcs": power_up(16'd400, 16'd800, 4'hF, 1'b0);
      "dr_loss":   power_up(16'd500, 16'd2000, 4'hF, 1'b0);
      "dr_dup":    power_up(16'd400, 16'd1500, 4'hF, 1'b0);
      default:     power_up(16'd600, 16'd1500, 4'hF, 1'b0);
    endcase

    // run_test is called from one place only, since Verilator copies a task's body into every call
    second_test = 1'b0;
    forever begin
      run_test(test_name);

      // run a second test from where the first left the links
      if (second_test || !$value$plusargs("then=%s", next_test)) break;
      second_test = 1'b1;
      cycles(100);
      progress($sformatf("finished with %0d errors, test %s follows", error_count(), next_test));
      test_name = next_test;
      progress("start");
    end
    cycles(100);
    progress($sformatf("finished with %0d errors", error_count()));
    finish_run(error_count());
  end

  // The simulator stops at its first $error, so the verdict line is printed first.
  final begin
    if (failures != 0) $error("test %s failed with %0d errors", test_name, failures);
  end

endmodule
