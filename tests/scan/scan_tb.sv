// Scan shift testbench

`timescale 1ns/1ps

module scan_tb #(
  parameter int CHAINS = 9
);

  // Every chain is compared on at least MARGIN bits after its first bit comes out. A failing chain is
  // matched against every chain's stream at delays up to DRIFT from its traced length.
  localparam int MARGIN = 256;
  localparam int DRIFT = 64;
  localparam int REPORT_EVERY = 500;
  localparam int MESSAGE_LIMIT = 20;
  localparam int DIAGNOSE_LIMIT = 8;

  logic              clock = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clock     (clock),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz shift clock on every clock pin
  always #5 clock = ~clock;

  // chains from the tracer
  bit                checked [CHAINS];
  int                length [CHAINS];
  bit                invert [CHAINS];
  string             clock_name [CHAINS];
  longint unsigned   state [CHAINS];

  // shifted and observed bits, one vector a cycle
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int                cycles;
  int                compared [CHAINS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];
  int                total_wrong;
  int                messages;

  // Draw the next bit of a chain's own xorshift stream
  function automatic bit next_bit(int chain);
    longint unsigned x = state[chain];
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    state[chain] = x;
    return bit'((x * 64'h2545F4914F6CDD1D) >> 63);
  endfunction

  // Name a polarity
  function automatic string polarity(bit inverted);
    if (inverted) return "inverting";
    return "not inverting";
  endfunction

  // Read the chain table
  task automatic read_chains();
    string path;
    int file, index, chain_length, chain_invert, count;
    string name;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL (no +chains=FILE)");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL (cannot open %s)", path);
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %s\n", index, chain_length, chain_invert, name) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || checked[index]) begin
        $display("scan: FAIL (bad line for chain %0d in %s)", index, path);
        $finish;
      end
      checked[index] = 1'b1;
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      clock_name[index] = name;
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $display("scan: FAIL (no chain in %s)", path);
      $finish;
    end
  endtask

  // Find which chain's stream, at which delay and polarity, a failing output carries
  task automatic diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      if (!checked[source]) continue;
      for (int delay = length[chain] - DRIFT; delay <= length[chain] + DRIFT; delay++) begin
        for (int inverse = 0; inverse < 2; inverse++) begin
          bit match = 1'b1;
          int start = delay > length[chain] ? delay : length[chain];
          if (delay < 1 || cycles - start < DRIFT) continue;
          for (int cycle = start; cycle < cycles && match; cycle++) begin
            match = seen[cycle][chain] === (sent[cycle - delay][source] ^ inverse[0]);
          end
          if (match) begin
            $display("scan: chain %0d carries chain %0d's bits, delayed %0d cycles, %s (traced: %0d, %s)", chain,
                     source, delay, polarity(inverse[0]), length[chain], polarity(invert[chain]));
            return;
          end
        end
      end
    end
    $display("scan: chain %0d carries no chain's bits at a delay within %0d cycles of %0d", chain, DRIFT,
             length[chain]);
  endtask

  // Shift a stream through every chain and compare each output with its input, delayed and inverted
  // Each cycle reads the outputs and drives the next inputs at the falling edge.
  initial begin
    int longest = 0;
    int failing = 0;
    int checked_count = 0;
    logic [CHAINS-1:0] next;

    read_chains();
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 64'h9E3779B97F4A7C15 * longint'(i + 1) ^ 64'hD1B54A32D192ED03;
      if (checked[i]) begin
        checked_count++;
        if (length[i] > longest) longest = length[i];
      end
    end
    cycles = longest + MARGIN;
    sent = new[cycles];
    seen = new[cycles];
    $display("scan: shifting %0d chains of up to %0d flops for %0d cycles", checked_count, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        next[i] = 1'b0;
        if (!checked[i]) continue;
        if (cycle >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (sent[cycle - length[i]][i] ^ invert[i])) begin
            if (wrong[i] == 0) first_wrong[i] = cycle;
            wrong[i]++;
            total_wrong++;
            if (messages < MESSAGE_LIMIT) begin
              messages++;
              $display("scan: chain %0d gave %b at cycle %0d for bit %0d, expected %b", i, scan_out[i], cycle,
                       cycle - length[i], sent[cycle - length[i]][i] ^ invert[i]);
            end
          end
        end
        next[i] = next_bit(i);
      end
      sent[cycle] = next;
      scan_in = next;
      if ((cycle + 1) % REPORT_EVERY == 0 || cycle + 1 == cycles) begin
        $display("scan: cycle %0d of %0d, %0d bits wrong", cycle + 1, cycles, total_wrong);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (!checked[i]) continue;
      if (wrong[i] == 0) begin
        $display("scan: chain %0d on %s, %0d flops, %s: %0d bits right", i, clock_name[i], length[i],
                 polarity(invert[i]), compared[i]);
      end else begin
        $display("scan: chain %0d on %s, %0d flops, %s: %0d of %0d bits wrong, first at cycle %0d", i,
                 clock_name[i], length[i], polarity(invert[i]), wrong[i], compared[i], first_wrong[i]);
        if (failing < DIAGNOSE_LIMIT) diagnose(i);
        failing++;
      end
    end
    if (failing == 0) begin
      $display("scan: PASS, %0d chains shifted %0d cycles with no bit lost, added or flipped", checked_count, cycles);
    end else begin
      $display("scan: FAIL, %0d of %0d chains wrong", failing, checked_count);
    end
    $finish;
  end

endmodule
