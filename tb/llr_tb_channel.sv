// Line channel with loss and corruption

`timescale 1ns/1ps

module llr_tb_channel
  import llr_tb_pkg::*;
#(
  parameter int          PORT = 0,
  parameter logic [31:0] SEED = 32'h1
) (
  input  logic          core_clk,
  input  logic          pcs_clk,
  input  logic          core_reset_pin_n,
  input  logic          pcs_reset_pin_n,
  input  logic          seq_restart,
  input  channel_ctrl_t ctrl,
  input  logic [31:0]   core_cycle,

  input  logic          mac_tx_tvalid,
  output logic          mac_tx_tready,
  input  logic [255:0]  mac_tx_tdata,
  input  logic [31:0]   mac_tx_tkeep,
  input  logic          mac_tx_tlast,
  input  logic [13:0]   mac_tx_tuser,

  output logic          out_tvalid,
  output logic [255:0]  out_tdata,
  output logic [31:0]   out_tkeep,
  output logic          out_tlast,
  output logic [12:0]   out_tuser,

  input  logic          ctl_in_valid,
  input  logic [63:0]   ctl_in_data,
  output logic          ctl_out_valid,
  output logic [63:0]   ctl_out_data,

  input  logic          frame_inject_request,
  input  frame_burst_t  frame_burst,
  input  logic          inject_request,
  input  logic [63:0]   inject_word,
  output logic          inject_done,
  output logic [63:0]   inject_time_ps,

  output channel_stat_t stat
);

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    logic [12:0]  user;
    logic         good;
    int           ready_cycle;
  } beat_t;

  typedef struct packed {
    logic [7:0]  source;
    logic [31:0] serial;
    logic [15:0] length_bytes;
  } header_t;

  // frame monitor state
  logic [31:0] core_random;
  logic [31:0] ready_random;
  logic        expect_abort;
  logic        tx_open;
  logic        tx_replay;
  logic [11:0] tx_seq;
  header_t     tx_header;
  int          tx_beat;
  logic        tx_bad;
  logic        tx_stalled;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic        held_last;
  logic [13:0] held_user;
  logic [11:0] expected_seq;
  header_t     sent [logic [11:0]];
  int          dropped_copies [logic [11:0]];
  logic [3:0]  seen_generation;

  // impairment of the frame being forwarded
  logic        fwd_open;
  logic        fwd_drop;
  logic        fwd_corrupt;
  logic        fwd_dup;
  beat_t       copy [$];
  beat_t       out_queue [$];

  // arrival on the lane output
  logic        good_copy [4096];
  logic        arriving;
  logic [11:0] arriving_seq;
  int          arriving_since;

  // control word state
  logic [31:0] pcs_random;
  logic [63:0] word_queue [$];
  logic        inject_queue [$];
  logic        inject_seen;
  logic        frame_inject_seen;
  logic [11:0] newest_good;
  logic        out_is_inject;
  logic        ack_valid;
  logic [11:0] ack_base;
  int          pin_last_cycle;
  int          pin_run_start;
  logic [3:0]  pcs_generation;
  int          init_drops;
  int          init_ack_drops;
  logic [11:0] init_delivered [$];
  logic [11:0] far_history_seq [$];
  realtime     far_history_time [$];
  logic [11:0] far_arrival_seq [$];
  int          far_arrival_cycle [$];

  // NACK history of each number. A naming is either a first NACK, a gap timeout after the last one, or
  // the one repeat of a first NACK, and where both fit both readings are kept. The repeat leaves at the
  // second ACK tick after its first word. At the pin its window widens by REPEAT_SLACK for the clock
  // phase and the sampling of core_cycle at the PCS edge, and by the backlog ahead of each word, taken as
  // the back-to-back run of words in front of it. The crossing holds eight words, so the backlog is
  // capped at BACKLOG_CAP.
  localparam int REPEAT_SLACK = 3;
  localparam int BACKLOG_CAP = 16;
  localparam int GAP_TOLERANCE = 32;
  typedef struct packed {
    int   last_first;
    logic pending0;
    int   start0;
    int   end0;
    logic pending1;
    int   start1;
    int   end1;
  } naming_t;
  naming_t     naming [4096][4];
  int          naming_count [4096];

  // With a long ACK interval, the first move of c after a NACK word must bring an ACK word well before
  // the next tick. The move follows the arrival of frame ref + 1 by at most one scanner pass.
  localparam int FILL_ACK_CYCLES = 160;
  logic        fill_armed;
  logic [11:0] fill_reference;
  int          fill_deadline;

  // First NACK of a single gap: at the pin within FIRST_NACK_CYCLES of the cycle in which the frame that
  // passes the gap is offered on mac_rx, plus CROSSING_OUT_CYCLES for the PCS crossing and the top's PCS
  // stage (two PCS cycles of synchronizer, the read, two register stages and the clock phase).
  localparam int FIRST_NACK_CYCLES = 100;
  localparam int CROSSING_OUT_CYCLES = 12;
  typedef enum int {PROBE_IDLE, PROBE_OPEN, PROBE_ARMED} probe_state_t;
  probe_state_t probe_state;
  logic [11:0] probe_first;
  logic [11:0] probe_last;
  int          probe_start;
  int          probes_checked;
  int          probe_worst;

  // With ACK_INTERVAL below 2 the crossing stays full of ACK words. A NACK word goes ahead of the next ACK
  // word but waits behind the eight words in the crossing, one a PCS cycle.
  localparam int FULL_CROSSING_CYCLES = 12;
  function automatic int probe_limit();
    return FIRST_NACK_CYCLES + CROSSING_OUT_CYCLES + (ctrl.ack_interval < 8'd2 ? FULL_CROSSING_CYCLES : 0);
  endfunction

  // A number still missing is NACKed again GAP_TIMEOUT after its first NACK. Its timer requests the clear
  // at most GAP_TIMERS + 1 cycles later (32 timers at most), and the next pass of the scanner, its pipeline
  // and the coalescer take at most RENACK_PASS_CYCLES more.
  localparam int GAP_TIMERS_MAX = 32;
  localparam int RENACK_PASS_CYCLES = 100;
  // Every lost new frame, with several gaps open: its first NACK must reach the pin within
  // GAP_PROBE_CYCLES of the good frame that passes it. The scanner takes one range of a word a pass, a
  // pass takes at most 64 cycles, and lookups of replays arriving in between take some of its reads.
  localparam int GAP_PROBE_CYCLES = 400;
  int          gap_deadline [logic [11:0]];
  int          gaps_checked;
  int          gap_worst;
  int          gap_start [logic [11:0]];

  // cycle of the latest NACK word that named each number, for the bench's own checks
  int          named_at [4096];

  logic        renack_armed [4096];
  int          renack_base [4096];
  int          renack_seq [$];
  int          renack_time [$];
  int          renacks_checked;

  // upper bound of the ring in use: new frames not yet freed by an ACK that reached the port long ago
  int          frame_beats_sent [logic [11:0]];
  logic [11:0] oldest_kept;
  int          ring_beats;
  logic [11:0] ack_arrival_value [$];
  int          ack_arrival_cycle [$];

  // counters
  int tx_beats;
  int tx_new_frames;
  int tx_replay_frames;
  int tx_replay_bubbles;
  int tx_new_bubbles;
  int tx_aborts;
  int rx_beats;
  int frames_dropped;
  int frames_corrupted;
  int frames_duplicated;
  int acks;
  int nacks;
  int nack_ranges;
  int nack_repeats;
  int inits;
  int init_acks;
  int words_dropped;
  int words_corrupted;
  int words_failing;
  int errors;
  int duplicates_expected;
  int odd_replays;
  int even_replays;
  logic [11:0] last_ack;
  logic [63:0] last_init;
  logic [63:0] last_init_ack;

  initial begin
    core_random = SEED;
    ready_random = SEED ^ 32'h0F0F_3C3C;
    pcs_random = SEED ^ 32'h5555_AAAA;
    expect_abort = 1'b1;
    tx_open = 1'b0;
    tx_stalled = 1'b0;
    expected_seq = '0;
    seen_generation = '0;
    pcs_generation = '0;
    init_drops = 0;
    init_ack_drops = 0;
    fwd_open = 1'b0;
    arriving = 1'b0;
    inject_seen = 1'b0;
    frame_inject_seen = 1'b0;
    newest_good = '0;
    inject_done = 1'b0;
    inject_time_ps = '0;
    out_is_inject = 1'b0;
    ack_valid = 1'b0;
    ack_base = '0;
    for (int i = 0; i < 4096; i++) good_copy[i] = 1'b0;
    mac_tx_tready = 1'b0;
    out_tvalid = 1'b0;
    out_tdata = '0;
    out_tkeep = '0;
    out_tlast = 1'b0;
    out_tuser = '0;
    ctl_out_valid = 1'b0;
    ctl_out_data = '0;
    tx_beats = 0;
    tx_new_frames = 0;
    tx_replay_frames = 0;
    tx_replay_bubbles = 0;
    tx_new_bubbles = 0;
    tx_aborts = 0;
    rx_beats = 0;
    frames_dropped = 0;
    frames_corrupted = 0;
    frames_duplicated = 0;
    acks = 0;
    nacks = 0;
    nack_ranges = 0;
    nack_repeats = 0;
    inits = 0;
    pin_last_cycle = -100;
    pin_run_start = 0;
    for (int i = 0; i < 4096; i++) naming_count[i] = 0;
    init_acks = 0;
    words_dropped = 0;
    words_corrupted = 0;
    words_failing = 0;
    errors = 0;
    duplicates_expected = 0;
    last_ack = '0;
    last_init = '0;
    last_init_ack = '0;
    oldest_kept = '0;
    ring_beats = 0;
    fill_armed = 1'b0;
    probe_state = PROBE_IDLE;
    probes_checked = 0;
    probe_worst = 0;
    renacks_checked = 0;
    gaps_checked = 0;
    gap_worst = 0;
    odd_replays = 0;
    even_replays = 0;
    for (int i = 0; i < 4096; i++) renack_armed[i] = 1'b0;
    for (int i = 0; i < 4096; i++) named_at[i] = -1;
  end

  task automatic fail(input string text);
    if (errors < 20) $display("ERROR: port %0d: %s at %0t", PORT, text, $time);
    errors++;
  endtask

  // Draws are plain statements on purpose: a function with an inout argument inside a short-circuit
  // expression lost its draws in the simulator build.
  function automatic logic below(input logic [31:0] value, input logic [7:0] pct);
    return pct != 0 && value % 100 < 32'(pct);
  endfunction

  // queue a beat for the lane output
  task automatic push_beat(input logic [255:0] data, input logic [31:0] keep, input logic last,
                           input logic [12:0] user, input logic good);
    beat_t entry;
    entry.data = data;
    entry.keep = keep;
    entry.last = last;
    entry.user = user;
    entry.good = good;
    entry.ready_cycle = int'(core_cycle) + 2;
    out_queue.push_back(entry);
  endtask

  // end a forwarded frame that lost its tail
  task automatic close_forward();
    if (fwd_open && !fwd_drop) push_beat('0, 32'h1, 1'b1, {1'b1, tx_seq}, 1'b0);
    fwd_open = 1'b0;
    copy.delete();
  endtask

  function automatic logic in_drop_range(input logic [11:0] seq);
    foreach (ctrl.drops[i]) begin
      if (ctrl.drops[i].valid && seq_distance(ctrl.drops[i].first, seq) <= seq_distance(ctrl.drops[i].first, ctrl.drops[i].last)) begin
        if (!dropped_copies.exists(seq)) dropped_copies[seq] = 0;
        if (dropped_copies[seq] < int'(ctrl.drops[i].copies)) begin
          dropped_copies[seq]++;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // decide the fate of a frame at its first beat
  task automatic start_forward(input logic [11:0] seq);
    if (ctrl.generation != seen_generation) begin
      seen_generation = ctrl.generation;
      dropped_copies.delete();
    end
    fwd_open = 1'b1;
    fwd_drop = in_drop_range(seq);
    core_random = next_random(core_random);
    if (ctrl.frames_off || below(core_random, ctrl.frame_drop_pct)) fwd_drop = 1'b1;
    core_random = next_random(core_random);
    fwd_corrupt = !fwd_drop && below(core_random, ctrl.frame_corrupt_pct);
    core_random = next_random(core_random);
    fwd_dup = !fwd_drop && below(core_random, ctrl.frame_dup_pct);
    if (fwd_drop) frames_dropped++;
    if (ctrl.gap_probe && fwd_drop && !tx_replay && !gap_deadline.exists(seq)) gap_deadline[seq] = -1;
    if (fwd_corrupt) frames_corrupted++;
    if (fwd_dup) frames_duplicated++;
    copy.delete();

    // open the probe at a lost new frame, and give it up at a second gap or any other impairment
    if (!ctrl.nack_probe) begin
      probe_state = PROBE_IDLE;
    end else if (fwd_drop && !tx_replay) begin
      if (probe_state == PROBE_IDLE) begin
        probe_state = PROBE_OPEN;
        probe_first = seq;
        probe_last = seq;
      end else if (probe_state == PROBE_OPEN && seq == 12'(probe_last + 1)) begin
        probe_last = seq;
      end else begin
        probe_state = PROBE_IDLE;
      end
    end else if (fwd_drop || fwd_corrupt || fwd_dup) begin
      probe_state = PROBE_IDLE;
    end
  endtask

  // forward one accepted beat
  task automatic forward_beat(input logic [11:0] seq);
    logic [255:0] data;
    logic         fcs_error;
    beat_t        entry;
    if (fwd_drop) begin
      if (mac_tx_tlast) fwd_open = 1'b0;
      return;
    end
    data = mac_tx_tdata;
    fcs_error = 1'b0;
    if (fwd_dup) begin
      entry.data = data;
      entry.keep = mac_tx_tkeep;
      entry.last = mac_tx_tlast;
      entry.user = {1'b0, seq};
      entry.good = 1'b1;
      copy.push_back(entry);
    end
    if (mac_tx_tlast && fwd_corrupt) begin
      data[0] = ~data[0];
      fcs_error = 1'b1;
    end
    push_beat(data, mac_tx_tkeep, mac_tx_tlast, {fcs_error, seq}, !fcs_error);
    if (mac_tx_tlast) begin
      foreach (copy[i]) push_beat(copy[i].data, copy[i].keep, copy[i].last, copy[i].user, 1'b1);
      copy.delete();
      fwd_open = 1'b0;
    end
  endtask

  // reset the monitor after a core reset or a new enable
  task automatic restart_sequence();
    expected_seq = '0;
    newest_good = ack_base;
    far_end_clear();
    sent.delete();
    tx_open = 1'b0;
    tx_stalled = 1'b0;
    ack_valid = 1'b0;
    for (int i = 0; i < 4096; i++) naming_count[i] = 0;
    for (int i = 0; i < 4096; i++) good_copy[i] = 1'b0;
    frame_beats_sent.delete();
    oldest_kept = '0;
    ring_beats = 0;
    fill_armed = 1'b0;
    ack_arrival_value.delete();
    ack_arrival_cycle.delete();
    forget_gaps();
  endtask

  // drop the gap checks after a restart of the numbering
  task automatic forget_gaps();
    probe_state = PROBE_IDLE;
    gap_deadline.delete();
    gap_start.delete();
    for (int i = 0; i < 4096; i++) renack_armed[i] = 1'b0;
    renack_seq.delete();
    renack_time.delete();
  endtask

  // free the ring space of frames acknowledged 64 cycles ago
  task automatic age_acks();
    while (ack_arrival_cycle.size() != 0 && int'(core_cycle) - ack_arrival_cycle[0] > 64) begin
      logic [11:0] value;
      int          advance;
      value = ack_arrival_value.pop_front();
      void'(ack_arrival_cycle.pop_front());
      advance = seq_distance(oldest_kept - 12'd1, value);
      if (advance >= 1 && advance <= seq_distance(oldest_kept, expected_seq)) begin
        for (int k = 0; k < advance; k++) begin
          if (frame_beats_sent.exists(12'(oldest_kept + k))) begin
            ring_beats -= frame_beats_sent[12'(oldest_kept + k)];
            frame_beats_sent.delete(12'(oldest_kept + k));
          end
        end
        oldest_kept = value + 12'd1;
      end
    end
  endtask

  // frame side
  always @(posedge core_clk) begin
    if (!core_reset_pin_n) begin
      if (!expect_abort) begin
        restart_sequence();

        // Drop what is queued, and close a frame already started at the far end after the
        // block has entered reset, so that the block never sees the closing beat.
        out_queue.delete();
        init_delivered.delete();
        if (arriving) begin
          push_beat('0, 32'h1, 1'b1, {1'b1, arriving_seq}, 1'b0);
          out_queue[0].ready_cycle = int'(core_cycle) + 2;
        end
        fwd_open = 1'b0;
        copy.delete();
      end
      expect_abort = 1'b1;
    end else begin
      if (seq_restart) restart_sequence();
      if (!ctrl.far_acks) far_end_clear();
      while (far_arrival_cycle.size() != 0 && far_arrival_cycle[0] + int'(ctrl.far_delay) <= int'(core_cycle)) begin
        far_history_seq.push_back(far_arrival_seq.pop_front());
        void'(far_arrival_cycle.pop_front());
        far_history_time.push_back($realtime);
      end
      // keep the far end's last few ns of arrivals
      while (far_history_time.size() > 4 && far_history_time[1] < $realtime - 10.0) begin
        void'(far_history_seq.pop_front());
        void'(far_history_time.pop_front());
      end
      age_acks();
      if (probe_state == PROBE_ARMED && int'(core_cycle) > probe_start + probe_limit()) begin
        fail($sformatf("first NACK of the gap %0d to %0d not at the pin within %0d cycles of the frame that passed it",
                       probe_first, probe_last, probe_limit()));
        probe_state = PROBE_IDLE;
      end
      if (!ctrl.gap_probe) begin
        gap_deadline.delete();
        gap_start.delete();
      end
      foreach (gap_deadline[seq]) begin
        if (gap_deadline[seq] >= 0 && int'(core_cycle) > gap_deadline[seq]) begin
          fail($sformatf("lost frame %0d not NACKed within %0d cycles of the frame that passed it", seq, GAP_PROBE_CYCLES));
          gap_deadline[seq] = -2;
        end
      end
      while (renack_time.size() != 0 &&
             int'(core_cycle) > renack_time[0] + int'(ctrl.gap_timeout) + GAP_TIMERS_MAX + 1 + RENACK_PASS_CYCLES + CROSSING_OUT_CYCLES) begin
        int seq;
        int named;
        seq = renack_seq.pop_front();
        named = renack_time.pop_front();
        if (ctrl.renack_check && renack_armed[seq] && renack_base[seq] == named) begin
          fail($sformatf("sequence number %0d still missing and not NACKed again %0d cycles after its NACK (GAP_TIMEOUT %0d)",
                         seq, int'(core_cycle) - named, ctrl.gap_timeout));
          renack_armed[seq] = 1'b0;
        end
      end
      if (fill_armed && fill_deadline >= 0 && int'(core_cycle) > fill_deadline) begin
        fail($sformatf("no ACK word within %0d cycles of frame %0d filling the gap after NACK reference %0d",
                       FILL_ACK_CYCLES, 12'(fill_reference + 1), fill_reference));
        fill_armed = 1'b0;
      end

      if (mac_tx_tvalid && tx_stalled &&
          (mac_tx_tdata != held_data || mac_tx_tkeep != held_keep || mac_tx_tlast != held_last || mac_tx_tuser != held_user)) begin
        fail("mac_tx beat changed while tready was low");
      end
      if (!mac_tx_tvalid && tx_stalled) fail("mac_tx_tvalid fell while tready was low");
      tx_stalled = mac_tx_tvalid && !mac_tx_tready;
      held_data = mac_tx_tdata;
      held_keep = mac_tx_tkeep;
      held_last = mac_tx_tlast;
      held_user = mac_tx_tuser;

      if (!mac_tx_tvalid && tx_open) begin
        if (tx_replay) tx_replay_bubbles++;
        else tx_new_bubbles++;
        fail($sformatf("mac_tx_tvalid low inside frame %0d (replay %0d)", tx_seq, tx_replay));
      end

      if (mac_tx_tvalid && mac_tx_tready) begin
        tx_beats++;
        if (mac_tx_tuser[13]) begin
          // closing beat
          if (!expect_abort) fail("mac_tx abort beat outside a reset");
          if (mac_tx_tkeep != '0 || !mac_tx_tlast || tx_open || mac_tx_tdata != '0 || mac_tx_tuser[12:0] != '0) begin
            fail("malformed mac_tx closing beat");
          end
          expect_abort = 1'b0;
          tx_aborts++;
          close_forward();
        end else begin
          if (expect_abort) begin
            fail("first mac_tx beat after reset is not the abort beat");
            expect_abort = 1'b0;
          end

          // first beat
          if (!tx_open) begin
            tx_open = 1'b1;
            tx_seq = mac_tx_tuser[11:0];
            tx_replay = mac_tx_tuser[12];
            tx_beat = 0;
            tx_bad = 1'b0;
            tx_header = {mac_tx_tdata[7:0], mac_tx_tdata[63:32], mac_tx_tdata[79:64]};
            if (!header_valid(mac_tx_tdata)) begin
              fail("mac_tx frame without a valid header");
              tx_bad = 1'b1;
            end
            if (!tx_replay) begin
              if (tx_seq != expected_seq) fail($sformatf("new frame numbered %0d, expected %0d", tx_seq, expected_seq));
              expected_seq = tx_seq + 1;
              sent[tx_seq] = tx_header;
              frame_beats_sent[tx_seq] = frame_beats(int'(tx_header.length_bytes));
              ring_beats += frame_beats_sent[tx_seq];
              tx_new_frames++;
            end else begin
              tx_replay_frames++;
              if (!sent.exists(tx_seq)) fail($sformatf("replay of sequence number %0d that was never sent", tx_seq));
              else if (sent[tx_seq] != tx_header) fail($sformatf("replay of %0d carries another frame", tx_seq));
            end
            start_forward(tx_seq);
          end

          // every beat
          if (mac_tx_tuser[11:0] != tx_seq || mac_tx_tuser[12] != tx_replay) fail("mac_tx tuser changed inside a frame");
          if (!tx_bad) begin
            if (tx_beat >= frame_beats(int'(tx_header.length_bytes))) begin
              fail($sformatf("mac_tx frame %0d longer than its header", tx_seq));
              tx_bad = 1'b1;
            end else if (!beat_matches(mac_tx_tdata, mac_tx_tkeep, tx_header.source, tx_header.serial,
                                       tx_header.length_bytes, tx_beat)) begin
              fail($sformatf("mac_tx frame %0d (replay %0d) beat %0d carries wrong data", tx_seq, tx_replay, tx_beat));
              tx_bad = 1'b1;
            end else if (mac_tx_tlast != (tx_beat == frame_beats(int'(tx_header.length_bytes)) - 1)) begin
              fail($sformatf("mac_tx frame %0d ends at beat %0d", tx_seq, tx_beat));
              tx_bad = 1'b1;
            end else if (mac_tx_tkeep != (mac_tx_tlast ? last_keep(int'(tx_header.length_bytes)) : 32'hFFFF_FFFF)) begin
              fail($sformatf("mac_tx frame %0d beat %0d has tkeep %h", tx_seq, tx_beat, mac_tx_tkeep));
              tx_bad = 1'b1;
            end
          end
          forward_beat(tx_seq);
          tx_beat++;
          if (mac_tx_tlast) begin
            tx_open = 1'b0;
            if (tx_replay && tx_header.length_bytes % 32 != 0) begin
              if (tx_header.length_bytes % 2 == 1) odd_replays++;
              else even_replays++;
            end
          end
        end
      end
    end

    // two-beat frames of the bench's own, back to back from the next cycle
    if (frame_inject_request != frame_inject_seen) begin
      frame_inject_seen = frame_inject_request;
      for (int i = 0; i < int'(frame_burst.count); i++) begin
        logic [11:0] seq;
        logic [31:0] serial;
        seq = frame_burst.run ? frame_burst.seqs[0] + 12'(i) : frame_burst.seqs[i % 8];
        serial = frame_burst.serial_base + 32'(frame_burst.run ? i : int'(frame_burst.seqs[i % 8]));
        push_beat(beat_data(BURST_SOURCE, serial, 16'd64, 0), 32'hFFFF_FFFF, 1'b0, {1'b0, seq}, 1'b1);
        push_beat(beat_data(BURST_SOURCE, serial, 16'd64, 1), 32'hFFFF_FFFF, 1'b1, {1'b0, seq}, 1'b1);
        out_queue[$ - 1].ready_cycle = 0;
        out_queue[$].ready_cycle = 0;
      end
    end

    // emit the lane output
    if (out_queue.size() != 0 && out_queue[0].ready_cycle <= int'(core_cycle)) begin
      beat_t entry;
      entry = out_queue.pop_front();
      out_tvalid <= 1'b1;
      out_tdata <= entry.data;
      out_tkeep <= entry.keep;
      out_tlast <= entry.last;
      out_tuser <= entry.user;
      rx_beats++;
      if (!arriving) begin
        if (good_copy[entry.user[11:0]]) duplicates_expected++;
        arriving = 1'b1;
        arriving_seq = entry.user[11:0];
        arriving_since = int'(core_cycle);
      end
      if (entry.last) begin
        arriving = 1'b0;
        if (entry.good) begin
          if (ctrl.far_acks) begin
            far_arrival_seq.push_back(entry.user[11:0]);
            far_arrival_cycle.push_back(int'(core_cycle));
          end
          if (fill_armed && fill_deadline < 0 && entry.user[11:0] == 12'(fill_reference + 1)) begin
            fill_deadline = int'(core_cycle) + FILL_ACK_CYCLES;
          end
          good_copy[entry.user[11:0]] = 1'b1;
          renack_armed[entry.user[11:0]] = 1'b0;
          gap_deadline.delete(entry.user[11:0]);
          foreach (gap_deadline[seq]) begin
            if (gap_deadline[seq] == -1 && seq_distance(seq, entry.user[11:0]) >= 1 &&
                seq_distance(seq, entry.user[11:0]) < 2048) begin
              gap_deadline[seq] = int'(core_cycle) + GAP_PROBE_CYCLES;
              gap_start[seq] = int'(core_cycle);
            end
          end
          if (probe_state == PROBE_OPEN && seq_distance(probe_last, entry.user[11:0]) >= 1 &&
              seq_distance(probe_last, entry.user[11:0]) < 2048) begin
            probe_state = PROBE_ARMED;
            probe_start = int'(core_cycle);
          end
          if (seq_distance(ack_base, entry.user[11:0]) <= 2048 &&
              seq_distance(ack_base, entry.user[11:0]) > seq_distance(ack_base, newest_good)) begin
            newest_good = entry.user[11:0];
          end
        end
      end
    end else begin
      out_tvalid <= 1'b0;
    end

    ready_random = next_random(ready_random);
    mac_tx_tready <= ctrl.tready_pct >= 8'd100 || below(ready_random, ctrl.tready_pct);
  end

  function automatic int last_named(input logic [11:0] seq);
    return named_at[seq];
  endfunction

  // open the repeat window of a first word at cycle now with its backlog
  function automatic naming_t with_first(input naming_t entry, input int now, input int backlog, input int interval);
    naming_t next;
    next = entry;
    next.last_first = now;
    if (next.pending0 && (!next.pending1 || next.end1 <= next.end0)) begin
      next.pending1 = next.pending0;
      next.start1 = next.start0;
      next.end1 = next.end0;
    end
    next.pending0 = 1'b1;
    next.start0 = now + interval - REPEAT_SLACK - backlog;
    next.end0 = now + 2 * interval + (interval < 2 ? 1 : 0) + REPEAT_SLACK;
    return next;
  endfunction

  // check one number named in a NACK word: a first NACK, a gap timeout after the last first NACK, or
  // the one repeat of a first NACK inside its window
  task automatic note_naming(input logic [11:0] seq);
    naming_t options [$];
    naming_t next;
    naming_t blank;
    int      now;
    int      backlog;
    int      interval;
    int      count;
    logic    first_possible;
    now = int'(core_cycle);
    if (ctrl.renack_check && !good_copy[seq]) begin
      if (!renack_armed[seq]) begin
        renack_armed[seq] = 1'b1;
        renack_base[seq] = now;
        renack_seq.push_back(int'(seq));
        renack_time.push_back(now);
      end else if (now - renack_base[seq] >= int'(ctrl.gap_timeout) - GAP_TOLERANCE) begin
        renacks_checked++;
        renack_base[seq] = now;
        renack_seq.push_back(int'(seq));
        renack_time.push_back(now);
      end
    end
    backlog = now - pin_run_start;
    if (backlog > BACKLOG_CAP) backlog = BACKLOG_CAP;
    interval = ctrl.ack_interval == 0 ? 1 : int'(ctrl.ack_interval);
    blank = '0;
    if (naming_count[seq] == 0) begin
      naming[seq][0] = with_first(blank, now, backlog, interval);
      naming_count[seq] = 1;
      return;
    end

    // extend every reading that still holds
    first_possible = 1'b0;
    for (int h = 0; h < naming_count[seq]; h++) begin
      naming_t entry;
      entry = naming[seq][h];
      if (entry.pending0 && now > entry.end0 + BACKLOG_CAP) entry.pending0 = 1'b0;
      if (entry.pending1 && now > entry.end1 + BACKLOG_CAP) entry.pending1 = 1'b0;
      if (entry.pending0 && now >= entry.start0 && now <= entry.end0 + backlog) begin
        next = entry;
        next.pending0 = 1'b0;
        options.push_back(next);
      end
      if (entry.pending1 && now >= entry.start1 && now <= entry.end1 + backlog) begin
        next = entry;
        next.pending1 = 1'b0;
        options.push_back(next);
      end
      if (now - entry.last_first >= int'(ctrl.gap_timeout) - GAP_TOLERANCE) begin
        options.push_back(with_first(entry, now, backlog, interval));
        first_possible = 1'b1;
      end
    end

    if (options.size() == 0) begin
      fail($sformatf("sequence number %0d NACKed again %0d cycles after its first NACK, outside its repeat window and within the gap timeout (ACK_INTERVAL %0d, GAP_TIMEOUT %0d)",
                     seq, now - naming[seq][0].last_first, ctrl.ack_interval, ctrl.gap_timeout));
      naming[seq][0] = with_first(blank, now, backlog, interval);
      naming_count[seq] = 1;
      return;
    end
    if (!first_possible) nack_repeats++;

    // keep up to four distinct readings
    count = 0;
    foreach (options[i]) begin
      logic known;
      known = 1'b0;
      for (int h = 0; h < count; h++) if (naming[seq][h] == options[i]) known = 1'b1;
      if (!known && count < 4) begin
        naming[seq][count] = options[i];
        count++;
      end
    end
    naming_count[seq] = count;
  endtask

  // check a word from the port
  task automatic watch_word(input logic [63:0] word);
    logic [2:0] kind;
    int         count;
    kind = word[63:61];
    if (!word_passes(word)) begin
      fail($sformatf("pcs_ctl_tx word %h fails its own checks", word));
      return;
    end
    case (kind)
      TYPE_ACK: begin
        acks++;
        last_ack = word[60:49];
        if (word[48:37] != '0) fail($sformatf("ACK word %h has nonzero bits 48:37", word));
        if (ctrl.loopback) begin
          if (ack_valid) begin
            int advance;
            advance = seq_distance(ack_base, word[60:49]);
            if (advance > 2048) fail($sformatf("cumulative ACK went back from %0d to %0d", ack_base, word[60:49]));
            else begin
              for (int k = 1; k <= advance; k++) begin
                if (!good_copy[12'(ack_base + k)]) begin
                  fail($sformatf("cumulative ACK %0d covers %0d, which never arrived with a good FCS",
                                 word[60:49], 12'(ack_base + k)));
                  break;
                end
              end
              for (int k = 1; k <= advance; k++) begin
                naming_count[12'(ack_base + k)] = 0;
                renack_armed[12'(ack_base + k)] = 1'b0;
                good_copy[12'(ack_base + k + 2048)] = 1'b0;
              end
            end
          end
          if (!ack_valid || seq_distance(ack_base, newest_good) < seq_distance(ack_base, word[60:49])) begin
            newest_good = word[60:49];
          end
          ack_valid = 1'b1;
          ack_base = word[60:49];
          if (fill_armed && word[60:49] != fill_reference) fill_armed = 1'b0;
        end
      end
      TYPE_INIT: begin
        inits++;
        last_init = word;
        if (word[48:37] != '0) fail($sformatf("INIT word %h has nonzero bits 48:37", word));
        if (word[60:49] != '0) fail($sformatf("INIT word %h does not carry the first number 0", word));
      end
      TYPE_INIT_ACK: begin
        init_acks++;
        last_init_ack = word;

        // answer only an INIT that reached the port
        if (ctrl.loopback) begin
          int found;
          found = -1;
          foreach (init_delivered[i]) if (found < 0 && init_delivered[i] == word[60:49]) found = i;
          if (found < 0) fail($sformatf("INIT_ACK %h echoes no INIT sent to the port", word));
          else repeat (found + 1) void'(init_delivered.pop_front());
        end
      end
      default: begin
        nacks++;
        count = nack_count(word);
        nack_ranges += count;
        for (int i = count; i < 4; i++) begin
          if (nack_range(word, i) != '0) fail($sformatf("NACK word %h has a nonzero range past its count", word));
        end
        if (ctrl.loopback && ack_valid && !fill_armed && ctrl.ack_interval >= 8'd200) begin
          fill_armed = 1'b1;
          fill_reference = word[60:49];
          fill_deadline = good_copy[12'(word[60:49] + 1)] ? int'(core_cycle) + FILL_ACK_CYCLES : -1;
        end
        for (int i = 0; i < count; i++) begin
          logic [10:0] range;
          logic [11:0] first;
          range = nack_range(word, i);
          first = word[60:49] + 12'd1 + 12'(range[10:2]);
          for (int k = 0; k <= int'(range[1:0]); k++) begin
            logic [11:0] seq;
            seq = first + 12'(k);
            note_naming(seq);
            named_at[seq] = int'(core_cycle);
            if (gap_deadline.exists(seq) && gap_deadline[seq] >= 0) begin
              gaps_checked++;
              if (int'(core_cycle) - gap_start[seq] > gap_worst) gap_worst = int'(core_cycle) - gap_start[seq];
            end
            if (gap_deadline.exists(seq) && gap_deadline[seq] != -2) begin
              gap_deadline.delete(seq);
              gap_start.delete(seq);
            end
            if (probe_state != PROBE_IDLE && seq_distance(probe_first, seq) <= seq_distance(probe_first, probe_last)) begin
              if (probe_state == PROBE_ARMED) begin
                probes_checked++;
                if (int'(core_cycle) - probe_start > probe_worst) probe_worst = int'(core_cycle) - probe_start;
              end
              probe_state = PROBE_IDLE;
            end
            if (ctrl.loopback && ack_valid &&
                seq_distance(word[60:49], seq) > seq_distance(word[60:49], newest_good)) begin
              fail($sformatf("sequence number %0d NACKed beyond the newest frame received (%0d)", seq, newest_good));
            end
          end
        end
      end
    endcase
  endtask

  // note a word that reaches the port
  task automatic deliver_word(input logic [63:0] word);
    if (!word_passes(word)) begin
      if (pcs_reset_pin_n && core_reset_pin_n) words_failing++;
      return;
    end
    if (word[63:61] == TYPE_INIT) begin
      init_delivered.push_back(word[60:49]);
      fill_armed = 1'b0;
      ack_valid = 1'b1;
      ack_base = word[60:49] - 12'd1;
      newest_good = ack_base;
      for (int i = 0; i < 4096; i++) naming_count[i] = 0;
      for (int i = 0; i < 4096; i++) good_copy[i] = 1'b0;
      forget_gaps();
    end else if (word[63:61] == TYPE_INIT_ACK) begin
      ack_valid = 1'b0;
    end else if (word[63:61] == TYPE_ACK && pcs_reset_pin_n && core_reset_pin_n) begin
      ack_arrival_value.push_back(word[60:49]);
      ack_arrival_cycle.push_back(int'(core_cycle));
    end
  endtask

  // control side
  always @(posedge pcs_clk) begin
    if (ctrl.generation != pcs_generation) begin
      pcs_generation = ctrl.generation;
      init_drops = int'(ctrl.drop_init_count);
      init_ack_drops = int'(ctrl.drop_init_ack_count);
    end

    // record the arrival time of an injected word
    if (ctl_out_valid && out_is_inject) begin
      inject_time_ps <= 64'($realtime * 1000.0);
      inject_done <= inject_request;
    end

    if (pcs_reset_pin_n && core_reset_pin_n && ctl_in_valid) begin
      logic [63:0] word;
      logic        drop;

      // track the back-to-back run at the pin, allowing one idle PCS cycle inside it
      if (int'(core_cycle) - pin_last_cycle > 3) pin_run_start = int'(core_cycle);
      pin_last_cycle = int'(core_cycle);

      word = ctl_in_data;
      watch_word(word);
      pcs_random = next_random(pcs_random);
      drop = ctrl.ctl_off || ctrl.ctl_drop_types[word[63:61]] || below(pcs_random, ctrl.ctl_drop_pct);
      if (!drop && word[63:61] == TYPE_INIT && init_drops > 0) begin
        init_drops--;
        drop = 1'b1;
      end
      if (!drop && word[63:61] == TYPE_INIT_ACK && init_ack_drops > 0) begin
        init_ack_drops--;
        drop = 1'b1;
      end
      if (drop) begin
        words_dropped++;
      end else begin
        pcs_random = next_random(pcs_random);
        if (below(pcs_random, ctrl.ctl_corrupt_pct)) begin
          int bit_index;
          pcs_random = next_random(pcs_random);
          words_corrupted++;
          // two flips 31 bits apart pass CRC-5
          if (pcs_random[31]) begin
            bit_index = int'(pcs_random[15:0] % 33);
            word[bit_index] = ~word[bit_index];
            word[bit_index + 31] = ~word[bit_index + 31];
          end else begin
            bit_index = int'(pcs_random[15:0] % 64);
            word[bit_index] = ~word[bit_index];
          end
        end
        word_queue.push_back(word);
        inject_queue.push_back(1'b0);
      end
    end

    // answer as a far end with ACK_INTERVAL 1, an ACK of the newest frame received each cycle, the frames
    // reaching the far end far_delay core cycles after they leave the line
    if (ctrl.far_acks && far_history_seq.size() != 0 && pcs_reset_pin_n && core_reset_pin_n) begin
      word_queue.push_back(make_ack(far_number()));
      inject_queue.push_back(1'b0);
    end

    if (inject_request != inject_seen) begin
      inject_seen = inject_request;
      word_queue.push_front(inject_word);
      inject_queue.push_front(1'b1);
    end

    // drive one word a cycle
    if (word_queue.size() != 0) begin
      logic [63:0] word;
      word = word_queue.pop_front();
      out_is_inject <= inject_queue.pop_front();
      deliver_word(word);
      ctl_out_valid <= 1'b1;
      ctl_out_data <= word;
    end else begin
      out_is_inject <= 1'b0;
      ctl_out_valid <= 1'b0;
    end
  end

  // forget the far end's frames
  task automatic far_end_clear();
    far_arrival_seq.delete();
    far_arrival_cycle.delete();
    far_history_seq.delete();
    far_history_time.delete();
  endtask

  // take the newest frame that had reached the far end far_lead_ps before now, or the oldest one kept
  function automatic logic [11:0] far_number();
    logic [11:0] number;
    number = '0;
    for (int i = far_history_time.size() - 1; i >= 0; i--) begin
      number = far_history_seq[i];
      if (far_history_time[i] <= $realtime - real'(ctrl.far_lead_ps) / 1000.0) break;
    end
    return number;
  endfunction

  // Queue words of the bench's own behind those waiting. Called between PCS edges, the words leave on
  // consecutive PCS cycles from the next edge.
  task automatic queue_words(input logic [63:0] words [$]);
    foreach (words[i]) begin
      word_queue.push_back(words[i]);
      inject_queue.push_back(1'b0);
    end
  endtask

  // statistics
  assign stat = '{
    tx_beats: 32'(tx_beats),
    tx_new_frames: 32'(tx_new_frames),
    tx_replay_frames: 32'(tx_replay_frames),
    tx_replay_bubbles: 32'(tx_replay_bubbles),
    tx_new_bubbles: 32'(tx_new_bubbles),
    tx_aborts: 32'(tx_aborts),
    next_seq: expected_seq,
    rx_beats: 32'(rx_beats),
    frames_dropped: 32'(frames_dropped),
    frames_corrupted: 32'(frames_corrupted),
    frames_duplicated: 32'(frames_duplicated),
    acks: 32'(acks),
    nacks: 32'(nacks),
    nack_ranges: 32'(nack_ranges),
    nack_repeats: 32'(nack_repeats),
    inits: 32'(inits),
    init_acks: 32'(init_acks),
    words_dropped: 32'(words_dropped),
    words_corrupted: 32'(words_corrupted),
    words_failing: 32'(words_failing),
    duplicates_expected: 32'(duplicates_expected),
    last_ack: last_ack,
    last_init: last_init,
    last_init_ack: last_init_ack,
    errors: 32'(errors),
    ring_beats: 32'(ring_beats),
    ring_frames: 32'(seq_distance(oldest_kept, expected_seq)),
    probes_checked: 32'(probes_checked),
    probe_worst: 32'(probe_worst),
    renacks_checked: 32'(renacks_checked),
    gaps_checked: 32'(gaps_checked),
    gap_worst: 32'(gap_worst),
    odd_replays: 32'(odd_replays),
    even_replays: 32'(even_replays)
  };

endmodule
