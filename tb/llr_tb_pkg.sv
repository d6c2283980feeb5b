// Testbench types and helpers

package llr_tb_pkg;

  // control word types
  localparam logic [2:0] TYPE_NONE     = 3'd0;
  localparam logic [2:0] TYPE_ACK      = 3'd1;
  localparam logic [2:0] TYPE_NACK1    = 3'd2;
  localparam logic [2:0] TYPE_NACK4    = 3'd5;
  localparam logic [2:0] TYPE_INIT     = 3'd6;
  localparam logic [2:0] TYPE_INIT_ACK = 3'd7;

  // port registers
  localparam logic [7:0] REG_CTRL             = 8'h00;
  localparam logic [7:0] REG_GAP_TIMEOUT      = 8'h04;
  localparam logic [7:0] REG_REPLAY_TIMEOUT   = 8'h08;
  localparam logic [7:0] REG_ACK_INTERVAL     = 8'h0C;
  localparam logic [7:0] REG_DOWN_LIMIT       = 8'h10;
  localparam logic [7:0] REG_INIT_HOLDOFF     = 8'h14;
  localparam logic [7:0] REG_STATUS           = 8'h18;
  localparam logic [7:0] REG_TX_FRAMES        = 8'h20;
  localparam logic [7:0] REG_TX_DROPPED       = 8'h24;
  localparam logic [7:0] REG_TX_REPLAYED      = 8'h28;
  localparam logic [7:0] REG_RX_FRAMES        = 8'h2C;
  localparam logic [7:0] REG_RX_DUPLICATES    = 8'h30;
  localparam logic [7:0] REG_RX_ERRORS        = 8'h34;
  localparam logic [7:0] REG_CTL_CRC_ERRORS   = 8'h38;
  localparam logic [7:0] REG_NACK_STALE       = 8'h3C;
  localparam logic [7:0] REG_NACK_RANGES_SENT = 8'h40;
  localparam logic [7:0] REG_REPLAY_TIMEOUTS  = 8'h44;

  // top registers
  localparam logic [7:0]  TOP_TARGET     = 8'hFF;
  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_SCRATCH    = 8'h04;
  localparam logic [7:0]  REG_CFG_ERRORS = 8'h08;
  localparam logic [31:0] ID_VALUE       = 32'h4C4C_5231;

  // configuration opcodes and statuses
  localparam logic [7:0] OP_READ        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] STATUS_OK      = 8'd0;
  localparam logic [7:0] STATUS_TARGET  = 8'd1;
  localparam logic [7:0] STATUS_OPCODE  = 8'd2;
  localparam logic [7:0] STATUS_ADDRESS = 8'd3;

  // link states in STATUS[2:0]
  localparam logic [2:0] LINK_DISABLED  = 3'd0;
  localparam logic [2:0] LINK_HOLDOFF   = 3'd1;
  localparam logic [2:0] LINK_INIT_WAIT = 3'd2;
  localparam logic [2:0] LINK_UP        = 3'd3;
  localparam logic [2:0] LINK_DOWN      = 3'd4;

  localparam logic [15:0] FRAME_MAGIC = 16'hF5A3;

  // frame lengths in the source
  typedef enum logic [1:0] {
    SIZE_MIXED,
    SIZE_MINIMUM,
    SIZE_MAXIMUM,
    SIZE_SMALL
  } size_mode_t;

  typedef struct packed {
    logic        enable;
    size_mode_t  size_mode;
    logic [7:0]  idle_pct;
    logic [7:0]  idle_max;
    logic [31:0] frame_limit;
    logic [15:0] fixed_length;
  } source_ctrl_t;

  typedef struct packed {
    logic [7:0]  ready_pct;
    logic [15:0] stall_cycles;
  } sink_ctrl_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] first;
    logic [11:0] last;
    logic [1:0]  copies;
  } drop_range_t;

  typedef struct packed {
    logic              loopback;
    logic              frames_off;
    logic              ctl_off;
    logic [7:0]        frame_corrupt_pct;
    logic [7:0]        frame_drop_pct;
    logic [7:0]        frame_dup_pct;
    logic [7:0]        ctl_drop_pct;
    logic [7:0]        ctl_corrupt_pct;
    logic [7:0]        ctl_drop_types;
    logic [7:0]        tready_pct;
    logic [3:0]        generation;
    logic [1:0]        drop_init_count;
    logic [1:0]        drop_init_ack_count;
    drop_range_t [3:0] drops;
    logic [15:0]       gap_timeout;
    logic [7:0]        ack_interval;
    logic              nack_probe;
    logic              renack_check;
    logic              gap_probe;
    logic              far_acks;
    logic [7:0]        far_delay;
    logic [15:0]       far_lead_ps;
  } channel_ctrl_t;

  typedef struct packed {
    logic [31:0] tx_beats;
    logic [31:0] tx_new_frames;
    logic [31:0] tx_replay_frames;
    logic [31:0] tx_replay_bubbles;
    logic [31:0] tx_new_bubbles;
    logic [31:0] tx_aborts;
    logic [11:0] next_seq;
    logic [31:0] rx_beats;
    logic [31:0] frames_dropped;
    logic [31:0] frames_corrupted;
    logic [31:0] frames_duplicated;
    logic [31:0] acks;
    logic [31:0] nacks;
    logic [31:0] nack_ranges;
    logic [31:0] nack_repeats;
    logic [31:0] inits;
    logic [31:0] init_acks;
    logic [31:0] words_dropped;
    logic [31:0] words_corrupted;
    logic [31:0] words_failing;
    logic [31:0] duplicates_expected;
    logic [11:0] last_ack;
    logic [63:0] last_init;
    logic [63:0] last_init_ack;
    logic [31:0] errors;
    logic [31:0] ring_beats;
    logic [31:0] ring_frames;
    logic [31:0] probes_checked;
    logic [31:0] probe_worst;
    logic [31:0] renacks_checked;
    logic [31:0] gaps_checked;
    logic [31:0] gap_worst;
    logic [31:0] odd_replays;
    logic [31:0] even_replays;
  } channel_stat_t;

  // two-beat frames sent by the channel itself, a list of numbers or a run from the first
  typedef struct packed {
    logic              run;
    logic [15:0]       count;
    logic [7:0][11:0]  seqs;
    logic [31:0]       serial_base;
  } frame_burst_t;

  localparam logic [7:0] BURST_SOURCE = 8'd7;

  // xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // CRC-5, bits 63 down to 5
  function automatic logic [4:0] crc5(input logic [63:0] word);
    logic [4:0] crc;
    logic feedback;
    crc = 5'b11111;
    for (int i = 63; i >= 5; i--) begin
      feedback = crc[4] ^ word[i];
      crc = {crc[3:0], 1'b0};
      if (feedback) crc = crc ^ 5'b00101;
    end
    return crc;
  endfunction

  // CRC-32, bits 63 down to 37
  function automatic logic [31:0] crc32(input logic [63:0] word);
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 63; i >= 37; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic type_has_crc32(input logic [2:0] kind);
    return kind == TYPE_ACK || kind == TYPE_INIT || kind == TYPE_INIT_ACK;
  endfunction

  // close a word with its checks
  function automatic logic [63:0] seal_word(input logic [63:0] word);
    logic [63:0] sealed;
    sealed = word;
    if (type_has_crc32(word[63:61])) sealed[36:5] = crc32(sealed);
    sealed[4:0] = crc5(sealed);
    return sealed;
  endfunction

  function automatic logic word_passes(input logic [63:0] word);
    if (word[63:61] == TYPE_NONE) return 1'b0;
    if (crc5(word) != word[4:0]) return 1'b0;
    if (type_has_crc32(word[63:61]) && crc32(word) != word[36:5]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [63:0] make_ack(input logic [11:0] cumulative);
    return seal_word({TYPE_ACK, cumulative, 49'd0});
  endfunction

  function automatic logic [63:0] make_init(input logic [11:0] first);
    return seal_word({TYPE_INIT, first, 49'd0});
  endfunction

  function automatic logic [63:0] make_init_ack(input logic [11:0] echo, input logic [11:0] oldest);
    return seal_word({TYPE_INIT_ACK, echo, oldest, 37'd0});
  endfunction

  // NACK of up to four ranges, {offset, length - 1} each
  function automatic logic [63:0] make_nack(input logic [11:0] reference, input int count,
                                            input logic [3:0][10:0] ranges);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'(count + 1);
    word[60:49] = reference;
    for (int i = 0; i < 4; i++) word[48 - 11 * i -: 11] = ranges[i];
    return seal_word(word);
  endfunction

  function automatic logic [10:0] nack_range(input logic [63:0] word, input int index);
    return word[48 - 11 * index -: 11];
  endfunction

  function automatic int nack_count(input logic [63:0] word);
    if (word[63:61] >= TYPE_NACK1 && word[63:61] <= TYPE_NACK4) return int'(word[63:61]) - 1;
    return 0;
  endfunction

  // modular distance b - a
  function automatic int seq_distance(input logic [11:0] a, input logic [11:0] b);
    return int'(12'(b - a));
  endfunction

  // frame beats
  function automatic int frame_beats(input int length_bytes);
    return (length_bytes + 31) / 32;
  endfunction

  function automatic logic [31:0] last_keep(input int length_bytes);
    int bytes;
    bytes = length_bytes % 32;
    if (bytes == 0) return 32'hFFFF_FFFF;
    return (32'h1 << bytes) - 32'h1;
  endfunction

  function automatic logic [31:0] beat_hash(input logic [7:0] source, input logic [31:0] serial,
                                            input int beat);
    logic [31:0] h;
    h = serial * 32'h9E37_79B1;
    h = h ^ {source, 24'h0} ^ (32'(beat) * 32'h85EB_CA6B);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  function automatic logic [31:0] header_check(input logic [7:0] source, input logic [31:0] serial,
                                               input logic [15:0] length_bytes);
    return beat_hash(source ^ 8'h5A, serial ^ {length_bytes, 16'h0}, 1000);
  endfunction

  // beat data: header in beat 0 lanes 0 to 3, pattern elsewhere
  function automatic logic [255:0] beat_data(input logic [7:0] source, input logic [31:0] serial,
                                             input logic [15:0] length_bytes, input int beat);
    logic [255:0] data;
    logic [31:0] h;
    h = beat_hash(source, serial, beat);
    for (int lane = 0; lane < 8; lane++) data[32 * lane +: 32] = h + 32'(lane) * 32'h9E37_79B9;
    if (beat == 0) begin
      data[127:0] = {header_check(source, serial, length_bytes), 16'h0, length_bytes,
                     serial, FRAME_MAGIC, 8'h00, source};
    end
    return data;
  endfunction

  // masked compare with the pattern
  function automatic logic beat_matches(input logic [255:0] data, input logic [31:0] keep,
                                        input logic [7:0] source, input logic [31:0] serial,
                                        input logic [15:0] length_bytes, input int beat);
    logic [255:0] expected;
    logic [255:0] mask;
    expected = beat_data(source, serial, length_bytes, beat);
    for (int i = 0; i < 32; i++) mask[8 * i +: 8] = {8{keep[i]}};
    return ((data ^ expected) & mask) == '0;
  endfunction

  // header fields of a first beat, valid when the check matches
  function automatic logic header_valid(input logic [255:0] data);
    return data[31:16] == FRAME_MAGIC &&
           data[127:96] == header_check(data[7:0], data[63:32], data[79:64]) &&
           data[79:64] >= 16'd64 && data[79:64] <= 16'd9216;
  endfunction

endpackage
