// Move-to-front list

module mtf_list #(
  parameter int RANKS_PER_CYCLE = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic activate,
  input  logic [2047:0] active_list,

  input  logic runs_valid,
  output logic runs_ready,
  input  logic [RANKS_PER_CYCLE-1:0] runs_rank_valid,
  input  logic [RANKS_PER_CYCLE-1:0] runs_run_valid,
  input  logic [RANKS_PER_CYCLE-1:0] runs_keep,
  input  logic [8*RANKS_PER_CYCLE-1:0] runs_rank,
  input  logic [20*RANKS_PER_CYCLE-1:0] runs_share,
  input  logic runs_second_below,
  input  logic runs_end,

  output logic list_valid,
  input  logic list_ready,
  output logic [8*RANKS_PER_CYCLE-1:0] list_bytes,
  output logic [20*RANKS_PER_CYCLE-1:0] list_count,
  output logic list_end
);

  localparam int R = RANKS_PER_CYCLE;

  // Lookahead register
  logic ahead_valid;
  logic ahead_end;
  logic [R-1:0][255:0] ahead_select;
  logic [R-1:0][19:0] ahead_count;
  logic ahead_front_last;
  logic ahead_second_first;
  logic [255:1] ahead_shift_1;
  logic [255:2] ahead_shift_2;
  logic [15:0] ahead_touch;

  // Lookup register
  logic lookup_valid;
  logic lookup_end;
  logic [R-1:0][7:0] lookup_byte;
  logic [R-1:0][19:0] lookup_count;

  logic [2047:0] list_flat;
  logic [7:0] list_q [256];
  logic [7:0] list_d [256];
  logic [R-1:0][7:0] found;
  logic [15:0] bank_enable;
  logic [15:0] bank_clk;

  logic ahead_load;
  logic lookup_advance;

  logic [R-1:0][255:0] next_select;
  logic [R-1:0][19:0] next_count;
  logic next_front_last;
  logic next_second_first;
  logic [255:1] next_shift_1;
  logic [255:2] next_shift_2;
  logic [15:0] next_touch;

  // Form the ready from the valid flops rather than the lookup enable, because it reaches the merge late in the cycle.
  assign lookup_advance = ahead_valid & (~lookup_valid | list_ready);
  assign runs_ready = ~ahead_valid | ~lookup_valid | list_ready;
  assign ahead_load = runs_valid & runs_ready;

  // Derive lookup and position selects from the ranks
  if (R == 1) begin : g_ahead_single
    always_comb begin
      logic [7:0] rank;
      rank = runs_rank[7:0];
      next_select[0] = runs_rank_valid[0] ? 256'd1 << rank : 256'd1;
      next_front_last = 1'b0;
      next_second_first = 1'b0;
      for (int i = 1; i < 256; i++) begin
        next_shift_1[i] = runs_rank_valid[0] & (i <= int'(rank));
      end
      next_shift_2 = '0;
      for (int b = 0; b < 16; b++) begin
        next_touch[b] = runs_rank_valid[0] & (b <= int'(rank[7:4]));
      end
    end
  end else begin : g_ahead_pair
    always_comb begin
      logic [7:0] rank_0;
      logic [7:0] rank_1;
      logic valid_0;
      logic valid_1;
      logic below_0;
      logic below_1;
      logic after_0;
      logic [255:0] decoded_1;
      rank_0 = runs_rank[7:0];
      rank_1 = runs_rank[15:8];
      valid_0 = runs_rank_valid[0];
      valid_1 = runs_rank_valid[1];

      // A second rank at or below the first finds its byte one place lower
      // The run counter registers that comparison, and rotating the decoded rank keeps it off the decoder.
      next_select[0] = valid_0 ? 256'd1 << rank_0 : 256'd1;
      decoded_1 = 256'd1 << rank_1;
      if (!valid_1) begin
        next_select[1] = next_select[0];
      end else if (runs_second_below) begin
        next_select[1] = {decoded_1[0], decoded_1[255:1]};
      end else begin
        next_select[1] = decoded_1;
      end

      next_front_last = valid_1;
      next_second_first = valid_0 & valid_1;
      next_shift_1[1] = valid_0 ^ valid_1;
      for (int i = 2; i < 256; i++) begin
        below_0 = valid_0 & (i <= int'(rank_0));
        after_0 = valid_0 & (i <= int'(rank_0) + 1);
        below_1 = valid_1 & (i <= int'(rank_1));
        next_shift_2[i] = below_1 & after_0;
        next_shift_1[i] = (below_1 & ~after_0) | (~below_1 & below_0);
      end
      for (int b = 0; b < 16; b++) begin
        next_touch[b] = (valid_0 & (b <= int'(rank_0[7:4]))) | (valid_1 & (b <= int'(rank_1[7:4])));
      end
    end
  end

  // Count the bytes of each slot
  always_comb begin
    for (int i = 0; i < R; i++) begin
      if (!runs_keep[i]) begin
        next_count[i] = '0;
      end else if (runs_rank_valid[i]) begin
        next_count[i] = 20'd1;
      end else if (runs_run_valid[i]) begin
        next_count[i] = runs_share[20*i +: 20];
      end else begin
        next_count[i] = '0;
      end
    end
  end

  // Register the lookahead
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= 1'b0;
    end else if (ahead_load) begin
      ahead_valid <= 1'b1;
    end else if (lookup_advance) begin
      ahead_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_load) begin
      ahead_end <= runs_end;
      ahead_select <= next_select;
      ahead_count <= next_count;
      ahead_front_last <= next_front_last;
      ahead_second_first <= next_second_first;
      ahead_shift_1 <= next_shift_1;
      ahead_shift_2 <= next_shift_2;
      ahead_touch <= next_touch;
    end
  end

  // Look up the bytes with one-hot selects
  for (genvar k = 0; k < R; k++) begin : g_lookup
    logic [255:0] select;

    assign select = ahead_select[k];

    always_comb begin
      found[k] = 8'd0;
      for (int i = 0; i < 256; i++) begin
        found[k] = found[k] | ({8{select[i]}} & list_q[i]);
      end
    end
  end

  // Rewrite the list
  always_comb begin
    list_d[0] = ahead_front_last ? found[R-1] : found[0];
    if (ahead_second_first) begin
      list_d[1] = found[0];
    end else if (ahead_shift_1[1]) begin
      list_d[1] = list_q[0];
    end else begin
      list_d[1] = list_q[1];
    end
    for (int i = 2; i < 256; i++) begin
      if (ahead_shift_2[i]) begin
        list_d[i] = list_q[i-2];
      end else if (ahead_shift_1[i]) begin
        list_d[i] = list_q[i-1];
      end else begin
        list_d[i] = list_q[i];
      end
    end
  end

  // Clock each bank only when a rank reaches it or the list loads
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [127:0] entries;
    logic [127:0] entries_d;

    assign bank_enable[b] = activate | (lookup_advance & ahead_touch[b]);

    clock_gate u_gate (
      .clk(clk),
      .enable(bank_enable[b]),
      .test_enable(scan_en),
      .gated_clk(bank_clk[b])
    );

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        entries_d[8*j +: 8] = activate ? active_list[128*b+8*j +: 8] : list_d[16*b+j];
      end
    end

    always_ff @(posedge bank_clk[b]) begin
      entries <= entries_d;
    end

    assign list_flat[128*b +: 128] = entries;
  end

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      list_q[i] = list_flat[8*i +: 8];
    end
  end

  // Register the bytes for the packer
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (lookup_advance) begin
      lookup_valid <= 1'b1;
    end else if (list_ready) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      lookup_end <= ahead_end;
      lookup_byte <= found;
      lookup_count <= ahead_count;
    end
  end

  assign list_valid = lookup_valid;
  assign list_end = lookup_end;

  always_comb begin
    for (int i = 0; i < R; i++) begin
      list_bytes[8*i +: 8] = lookup_byte[i];
      list_count[20*i +: 20] = lookup_count[i];
    end
  end

endmodule
