// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WALK_CYCLES = 64;
  localparam int WALK_AT = 3;
  localparam int STATE_CHECKS = 32;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int latches [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int state_errors [CHAINS];
  int first_wrong_flop [CHAINS];
  bit history [CHAINS][MAX_CYCLES];

  // Hold every functional input, and shift with both clocks in phase
  taree dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(clk),
    .ring_rst_n(1'b1),
    .cmp_valid(1'b0),
    .cmp_ready(),
    .cmp_data(64'd0),
    .cmp_last(1'b0),
    .tbl_valid(1'b0),
    .tbl_ready(),
    .tbl_kind(3'd0),
    .tbl_data(64'd0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_count(),
    .out_last(),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Flop outputs along each chain, with the chain's inversions taken out, from the chain order file
  `include "chain_probes.svh"

  initial begin
    string path;
    int file;
    int chain;
    int longest;
    int cycles;
    int random_cycles;
    int check_from;
    int unsigned state;
    int failed;

    // Read the chain lengths, inversions and lockup latches of the chain order file
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      int bit_inverted;
      if ($fscanf(file, "%d %d %d %d", chain, length[i], bit_inverted, latches[i]) != 4 || chain != i) begin
        $fatal(1, "scan_shift: %s has no line for chain %0d", path, i);
      end
      inverted[i] = bit_inverted[0];
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
    end
    if (!$value$plusargs("seed=%d", state)) begin
      state = 32'h2545F491;
    end

    // Build a walking one, then random bits that fill every chain, then zeros to flush them out of the longest chain
    random_cycles = longest + STATE_CHECKS;
    check_from = WALK_CYCLES + longest;
    cycles = WALK_CYCLES + random_cycles + longest;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: chains of %0d flops are too long for this bench", longest);
    end
    for (int i = 0; i < CHAINS; i++) begin
      for (int c = 0; c < cycles; c++) begin
        if (c < WALK_CYCLES) begin
          history[i][c] = (c == WALK_AT);
        end else if (c < WALK_CYCLES + random_cycles) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          history[i][c] = state[0];
        end else begin
          history[i][c] = 1'b0;
        end
      end
      errors[i] = 0;
      first_error[i] = -1;
      state_errors[i] = 0;
      first_wrong_flop[i] = -1;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive each bit after a falling edge, and check scan_out one chain length later.
    // While the chains are full of random bits, also check every flop against its place in the order file.
    for (int c = 0; c <= cycles; c++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= length[i]) begin
          if (scan_out[i] !== (history[i][c - length[i]] ^ inverted[i])) begin
            if (errors[i] == 0) begin
              first_error[i] = c;
            end
            errors[i]++;
          end
        end
      end
      if (c >= check_from && c < check_from + STATE_CHECKS) begin
        for (int i = 0; i < CHAINS; i++) begin
          for (int p = 0; p < length[i]; p++) begin
            if (state_bit(i, p) !== history[i][c - 1 - p]) begin
              if (state_errors[i] == 0) begin
                first_wrong_flop[i] = p;
              end
              state_errors[i]++;
            end
          end
        end
        if (c == check_from) begin
          $display("scan_shift: checking every flop's state for %0d cycles", STATE_CHECKS);
        end
      end
      if (c < cycles) begin
        for (int i = 0; i < CHAINS; i++) begin
          scan_in[i] = history[i][c];
        end
      end
      if (c % 1000 == 0) begin
        $display("scan_shift: cycle %0d", c);
      end
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string polarity;
      polarity = inverted[i] ? "inverted" : "not inverted";
      if (errors[i] == 0 && state_errors[i] == 0) begin
        $display("scan_shift: chain %0d  %0d flops  %0d lockup latches  %s  PASS", i, length[i], latches[i], polarity);
      end else begin
        $display("scan_shift: chain %0d  %0d flops  %0d lockup latches  %s  FAIL", i, length[i], latches[i], polarity);
        if (errors[i] != 0) begin
          $display("scan_shift: chain %0d  %0d of %0d bits at scan_out wrong, first at cycle %0d",
            i, errors[i], cycles - length[i] + 1, first_error[i]);
        end
        if (state_errors[i] != 0) begin
          $display("scan_shift: chain %0d  %0d flop states wrong, first at flop %0d counted from scan_in",
            i, state_errors[i], first_wrong_flop[i] + 1);
        end
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
