// Port registers and counters

module llr_port_regs
  import llr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        enable,
  output logic [15:0] gap_timeout,
  output logic [15:0] replay_timeout,
  output logic [7:0]  ack_interval,
  output logic [7:0]  down_limit,
  output logic [15:0] init_holdoff,
  input  logic [2:0]  link_state,
  input  logic        rx_window_set,
  input  logic [11:0] rx_cum_ack,
  input  logic        cnt_tx_frame,
  input  logic        cnt_tx_dropped,
  input  logic        cnt_tx_replayed,
  input  logic        cnt_rx_frame,
  input  logic        cnt_rx_duplicate,
  input  logic        cnt_rx_error,
  input  logic        cnt_ctl_crc_error,
  input  logic [4:0]  cnt_nack_stale,
  input  logic        cnt_nack_range,
  input  logic        cnt_replay_timeout
);

  localparam int COUNTERS = 10;
  localparam int STALE_COUNTER = 7;

  localparam logic [7:0] COUNTER_ADDR [COUNTERS] = '{
    REG_TX_FRAMES, REG_TX_DROPPED, REG_TX_REPLAYED, REG_RX_FRAMES, REG_RX_DUPLICATES,
    REG_RX_ERRORS, REG_CTL_CRC_ERRORS, REG_NACK_STALE, REG_NACK_RANGES_SENT, REG_REPLAY_TIMEOUTS
  };

  logic                access_valid;
  logic                access_write;
  logic [7:0]          access_addr;
  logic [15:0]         access_wdata;
  logic                write_strobe;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] events_q;
  logic [4:0]          stale_amount_q;
  logic [31:0]         counters [COUNTERS];
  logic [31:0]         read_word;
  logic [11:0]         status_cum_ack;

  // register the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 8'd0;
      access_wdata <= 16'd0;
    end else begin
      access_valid <= cfg_valid;
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata[15:0];
    end
  end

  assign write_strobe = access_valid && access_write;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      gap_timeout <= GAP_TIMEOUT_RESET;
      replay_timeout <= REPLAY_TIMEOUT_RESET;
      ack_interval <= ACK_INTERVAL_RESET;
      down_limit <= DOWN_LIMIT_RESET;
      init_holdoff <= INIT_HOLDOFF_RESET;
    end else if (write_strobe) begin
      case (access_addr)
        REG_CTRL: enable <= access_wdata[0];
        REG_GAP_TIMEOUT: gap_timeout <= access_wdata[15:0];
        REG_REPLAY_TIMEOUT: replay_timeout <= access_wdata[15:0];
        REG_ACK_INTERVAL: ack_interval <= access_wdata[7:0];
        REG_DOWN_LIMIT: down_limit <= access_wdata[7:0];
        REG_INIT_HOLDOFF: init_holdoff <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  // register the count events
  // An event is counted one cycle late, which lines it up with the registered access: an event in the
  // cycle of a write at the pins is dropped, and a read at the pins returns the count before it.
  // NACK_STALE takes up to 16 numbers of one NACK word in a cycle.
  assign events = {cnt_replay_timeout, cnt_nack_range, (cnt_nack_stale != 5'd0), cnt_ctl_crc_error,
                   cnt_rx_error, cnt_rx_duplicate, cnt_rx_frame, cnt_tx_replayed, cnt_tx_dropped, cnt_tx_frame};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      stale_amount_q <= 5'd0;
    end else begin
      events_q <= events;
      stale_amount_q <= cnt_nack_stale;
    end
  end

  // count, saturate, clear on write
  // Each counter keeps flags for a low half of all ones and for all ones, taken from the next value,
  // so the carry into the high half and the saturation test need no long chain. NACK_STALE adds up to
  // 16: its high half is incremented beside the low half's add and chosen by that add's carry, and a
  // carry out of an all-ones high half saturates it.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;
    logic count;

    assign clear = write_strobe && (access_addr == COUNTER_ADDR[i]);

    if (i == STALE_COUNTER) begin : g_amount
      logic [16:0] low_sum;
      logic [15:0] high_next;
      logic        high_full;

      assign count = events_q[i];
      assign low_sum = {1'b0, counters[i][15:0]} + 17'(stale_amount_q);
      assign high_next = counters[i][31:16] + 16'd1;
      assign high_full = (counters[i][31:16] == 16'hFFFF);

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          counters[i] <= 32'd0;
        end else if (count) begin
          if (low_sum[16] && high_full) begin
            counters[i] <= 32'hFFFF_FFFF;
          end else begin
            counters[i][15:0] <= low_sum[15:0];
            if (low_sum[16]) begin
              counters[i][31:16] <= high_next;
            end
          end
        end
      end
    end else begin : g_one
      logic low_full_q;
      logic saturated_q;

      assign count = events_q[i] && !saturated_q;

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          counters[i] <= 32'd0;
          low_full_q <= 1'b0;
          saturated_q <= 1'b0;
        end else if (count) begin
          counters[i][15:0] <= counters[i][15:0] + 16'd1;
          if (low_full_q) begin
            counters[i][31:16] <= counters[i][31:16] + 16'd1;
          end
          low_full_q <= (counters[i][15:0] == 16'hFFFE);
          saturated_q <= (counters[i][31:16] == 16'hFFFF) && (counters[i][15:0] == 16'hFFFE);
        end
      end
    end
  end

  // report c only while the window is set
  assign status_cum_ack = rx_window_set ? rx_cum_ack : 12'd0;

  // select read data
  always_comb begin
    read_word = 32'd0;
    case (access_addr)
      REG_CTRL: read_word = {31'd0, enable};
      REG_GAP_TIMEOUT: read_word = {16'd0, gap_timeout};
      REG_REPLAY_TIMEOUT: read_word = {16'd0, replay_timeout};
      REG_ACK_INTERVAL: read_word = {24'd0, ack_interval};
      REG_DOWN_LIMIT: read_word = {24'd0, down_limit};
      REG_INIT_HOLDOFF: read_word = {16'd0, init_holdoff};
      REG_STATUS: read_word = {4'd0, status_cum_ack, 11'd0, rx_window_set, 1'b0, link_state};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_addr == COUNTER_ADDR[i]) begin
            read_word = counters[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= (access_valid && !access_write) ? read_word : 32'd0;
    end
  end

endmodule
