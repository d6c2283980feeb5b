// Switch transmit source

`timescale 1ns/1ps

module llr_tb_source
  import llr_tb_pkg::*;
#(
  parameter logic [7:0]  SOURCE = 8'd0,
  parameter logic [31:0] SEED   = 32'h1
) (
  input  logic         clk,
  input  logic         restart,
  input  source_ctrl_t ctrl,
  input  logic         cfg_valid,
  input  logic [63:0]  cfg_data,
  input  logic [1:0]   cfg_extra_beats,
  input  logic         cfg_twice,
  output logic         cfg_taken,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic [0:0]   tuser,
  output logic [31:0]  serial_next,
  output logic         in_frame,
  output logic [31:0]  frames_accepted,
  output logic [31:0]  beats_accepted
);

  logic [31:0] random;
  logic        sending;
  logic        sending_cfg;
  logic [31:0] serial;
  logic [31:0] next_serial;
  logic [15:0] length_bytes;
  int          beat;
  int          beats;
  logic [63:0] cfg_word;
  logic        cfg_done;
  logic        cfg_again;
  logic        cfg_repeat;
  int          idle;

  initial begin
    random = SEED;
    sending = 1'b0;
    sending_cfg = 1'b0;
    serial = 0;
    next_serial = 0;
    cfg_done = 1'b0;
    cfg_again = 1'b0;
    cfg_repeat = 1'b0;
    idle = 0;
    beat = 0;
    beats = 1;
    serial_next = 0;
    cfg_taken = 1'b0;
    in_frame = 1'b0;
    frames_accepted = 0;
    beats_accepted = 0;
    tvalid = 1'b0;
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  function automatic logic [15:0] pick_length(input size_mode_t mode, input logic [31:0] value);
    case (mode)
      SIZE_MINIMUM: return 16'd64;
      SIZE_MAXIMUM: return 16'd9216;
      SIZE_SMALL:   return 16'(64 + value % 193);
      default: begin
        // one frame in four short, to mix both ends of the range
        if (value[31:30] == 2'b00) return 16'(64 + value % 129);
        return 16'(64 + value % 9153);
      end
    endcase
  endfunction

  // choose the next frame
  task automatic start_frame();
    beat = 0;
    if (cfg_again) begin
      // the same command once more, right behind the first
      cfg_again = 1'b0;
      cfg_repeat = 1'b1;
      sending = 1'b1;
      sending_cfg = 1'b1;
      beats = 1 + int'(cfg_extra_beats);
    end else if (cfg_valid && !cfg_done) begin
      cfg_repeat = 1'b0;
      sending = 1'b1;
      sending_cfg = 1'b1;
      cfg_word = cfg_data;
      beats = 1 + int'(cfg_extra_beats);
    end else if (ctrl.enable && (ctrl.frame_limit == 0 || next_serial < ctrl.frame_limit)) begin
      if (idle > 0) begin
        idle--;
      end else begin
        random = next_random(random);
        sending = 1'b1;
        sending_cfg = 1'b0;
        serial = next_serial;
        length_bytes = ctrl.fixed_length != 0 ? ctrl.fixed_length : pick_length(ctrl.size_mode, random);
        beats = frame_beats(int'(length_bytes));
        random = next_random(random);
        if (ctrl.idle_pct != 0 && random % 100 < ctrl.idle_pct) begin
          idle = 1 + int'(random[15:8] % (ctrl.idle_max != 0 ? ctrl.idle_max : 8'd8));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!cfg_valid) cfg_done = 1'b0;

    // start the frame again while the core is in reset
    if (restart) begin
      if (sending && sending_cfg && beat != 0) sending = 1'b0;
      cfg_again = 1'b0;
      beat = 0;
    end else if (tvalid && tready) begin
      beats_accepted <= beats_accepted + 1;
      if (beat == 0 && sending_cfg && !cfg_repeat) begin
        cfg_done = 1'b1;
        cfg_again = cfg_twice;
      end
      if (beat == beats - 1) begin
        if (!sending_cfg) begin
          next_serial = serial + 1;
          frames_accepted <= frames_accepted + 1;
        end
        sending = 1'b0;
      end else begin
        beat++;
      end
    end

    // offer the next frame
    if (!sending) start_frame();

    // drive the beat
    tvalid <= sending;
    tuser <= sending_cfg;
    tlast <= sending && beat == beats - 1;
    if (!sending) begin
      tdata <= '0;
      tkeep <= '0;
    end else if (sending_cfg) begin
      tdata <= {192'd0, (beat == 0) ? cfg_word : ~cfg_word};
      tkeep <= (beat == beats - 1) ? 32'h0000_00FF : 32'hFFFF_FFFF;
    end else begin
      tdata <= beat_data(SOURCE, serial, length_bytes, beat);
      tkeep <= (beat == beats - 1) ? last_keep(int'(length_bytes)) : 32'hFFFF_FFFF;
    end
    in_frame <= sending && beat != 0;
    cfg_taken <= cfg_done;
    serial_next <= next_serial;
  end

endmodule
