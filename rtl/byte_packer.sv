// Byte packer

module byte_packer #(
  parameter int RANKS_PER_CYCLE = 2
) (
  input  logic clk,
  input  logic rst,

  input  logic list_valid,
  output logic list_ready,
  input  logic [8*RANKS_PER_CYCLE-1:0] list_bytes,
  input  logic [20*RANKS_PER_CYCLE-1:0] list_count,
  input  logic list_end,

  output logic out_valid,
  input  logic out_ready,
  output logic [63:0] out_data,
  output logic [3:0] out_count,
  output logic out_last,
  output logic block_done
);

  localparam int R = RANKS_PER_CYCLE;
  localparam int ENTRIES = 8;
  localparam int SHARES = 2 * R;

  // Entry queue, the head in place 0 and the next entry in place 1
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_end;
  logic [R-1:0][7:0] entry_byte [ENTRIES];
  logic [R-1:0][19:0] entry_count [ENTRIES];

  // Output register and skid register
  logic main_valid;
  logic [63:0] main_data;
  logic [3:0] main_count;
  logic main_last;
  logic [63:0] skid_data;
  logic [3:0] skid_count;
  logic skid_last;

  logic accept;

  assign accept = list_valid & list_ready;

  // Shares of the head entry, then of the next entry
  logic [SHARES-1:0][7:0] share_byte;
  logic [SHARES-1:0][19:0] share_count;
  logic [SHARES-1:0] share_small;

  always_comb begin
    for (int i = 0; i < R; i++) begin
      share_byte[i] = entry_byte[0][i];
      share_count[i] = entry_valid[0] ? entry_count[0][i] : 20'd0;
      share_byte[R + i] = entry_byte[1][i];
      share_count[R + i] = entry_count[1][i];
    end
    for (int i = 0; i < SHARES; i++) begin
      logic [19:0] count;
      count = share_count[i];
      share_small[i] = count[19:4] == 16'd0;
    end
  end

  // New bytes go behind the skid bytes while a beat is presented
  logic [3:0] offset;

  assign offset = main_valid ? skid_count : 4'd0;

  // Sum the short counts from the registers, so that only the offset is added in the fill
  logic [SHARES-1:0][6:0] share_sum;

  always_comb begin
    logic [6:0] sum;
    sum = '0;
    for (int i = 0; i < SHARES; i++) begin
      logic [19:0] count;
      count = share_count[i];
      sum = sum + {3'd0, count[3:0]};
      share_sum[i] = sum;
    end
  end

  // Find the shares that fit in the free byte lanes
  logic [SHARES-1:0][7:0] reach;
  logic [SHARES-1:0] fit;
  logic [SHARES-1:0] fit_before;
  logic [SHARES-1:0][3:0] filled_before;

  always_comb begin
    logic all_small;
    all_small = 1'b1;
    for (int i = 0; i < SHARES; i++) begin
      all_small = all_small & share_small[i];
      reach[i] = {4'd0, offset} + {1'd0, share_sum[i]};
      fit[i] = all_small & (reach[i] <= 8'd8);
    end
    fit_before[0] = 1'b1;
    filled_before[0] = offset;
    for (int i = 1; i < SHARES; i++) begin
      logic [7:0] reached;
      reached = reach[i - 1];
      fit_before[i] = fit[i - 1];
      filled_before[i] = reached[3:0];
    end
  end

  // The next entry follows in the same beat only when the head is spent and does not end the block.
  logic head_done;
  logic chain;
  logic second_done;

  assign head_done = entry_valid[0] & fit[R - 1];
  assign chain = head_done & !entry_end[0] & entry_valid[1];
  assign second_done = chain & fit[SHARES - 1];

  // Counts left in each share
  logic [SHARES-1:0][19:0] left;

  always_comb begin
    for (int i = 0; i < SHARES; i++) begin
      logic [19:0] count;
      logic [19:0] base;
      logic [15:0] base_carry;
      logic [4:0] low;
      logic [19:0] partial;
      count = share_count[i];

      // Spend the free lanes on the first share that does not fit
      // The count less 8 and its upper part plus one come from the entry alone, so only a 4-bit sum waits for the lanes filled.
      base = count - 20'd8;
      base_carry = base[19:4] + 16'd1;
      low = {1'b0, base[3:0]} + {1'b0, filled_before[i]};
      partial = {low[4] ? base_carry : base[19:4], low[3:0]};

      if (!fit_before[i] || (i >= R && !chain)) begin
        left[i] = count;
      end else if (fit[i]) begin
        left[i] = '0;
      end else begin
        left[i] = partial;
      end
    end
  end

  // Append the new bytes behind the held ones
  logic [63:0] merged_data;
  logic [3:0] merged_count;
  logic merged_last;
  logic merged_valid;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [7:0] value;
      value = share_byte[SHARES - 1];
      for (int i = SHARES - 2; i >= 0; i--) begin
        if (!fit[i] || 8'(q) < reach[i]) begin
          value = share_byte[i];
        end
      end
      merged_data[8*q +: 8] = (q < int'(offset)) ? skid_data[8*q +: 8] : value;
    end
    if (!entry_valid[0]) begin
      merged_count = offset;
    end else if (chain && fit[SHARES - 1]) begin
      merged_count = reach[SHARES - 1][3:0];
    end else if (!chain && fit[R - 1]) begin
      merged_count = reach[R - 1][3:0];
    end else begin
      merged_count = 4'd8;
    end
    merged_last = (main_valid & skid_last) | (head_done & entry_end[0]) | (second_done & entry_end[1]);
    merged_valid = (merged_count != 4'd0) | merged_last;
  end

  // Shift the queue by the entries spent, and write a new entry behind the rest
  logic [ENTRIES+1:0] valid_shift_0;
  logic [ENTRIES+1:0] valid_shift_1;
  logic [ENTRIES+1:0] valid_shift_2;
  logic [ENTRIES-1:0] valid_kept;
  logic [ENTRIES-1:0] valid_before;
  logic [ENTRIES-1:0] write_place;
  logic [ENTRIES-1:0] valid_next;

  assign valid_shift_0 = {2'b00, entry_valid};
  assign valid_shift_1 = valid_shift_0 >> 1;
  assign valid_shift_2 = valid_shift_0 >> 2;

  always_comb begin
    if (second_done) begin
      valid_kept = valid_shift_2[ENTRIES-1:0];
    end else if (head_done) begin
      valid_kept = valid_shift_1[ENTRIES-1:0];
    end else begin
      valid_kept = entry_valid;
    end
    valid_before = {valid_kept[ENTRIES-2:0], 1'b1};
    write_place = {ENTRIES{accept}} & ~valid_kept & valid_before;
    valid_next = valid_kept | write_place;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      list_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      list_ready <= !valid_next[ENTRIES-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (write_place[k]) begin
        entry_end[k] <= list_end;
        for (int i = 0; i < R; i++) begin
          entry_byte[k][i] <= list_bytes[8*i +: 8];
          entry_count[k][i] <= list_count[20*i +: 20];
        end
      end else if (second_done) begin
        if (k + 2 < ENTRIES) begin
          entry_end[k] <= entry_end[k + 2];
          entry_byte[k] <= entry_byte[k + 2];
          entry_count[k] <= entry_count[k + 2];
        end
      end else if (head_done) begin
        if (k == 0) begin
          entry_end[0] <= entry_end[1];
          entry_byte[0] <= entry_byte[1];
          for (int i = 0; i < R; i++) begin
            entry_count[0][i] <= left[R + i];
          end
        end else if (k + 1 < ENTRIES) begin
          entry_end[k] <= entry_end[k + 1];
          entry_byte[k] <= entry_byte[k + 1];
          entry_count[k] <= entry_count[k + 1];
        end
      end else if (k == 0) begin
        for (int i = 0; i < R; i++) begin
          entry_count[0][i] <= left[i];
        end
      end
    end
  end

  // Present beats and hold one more behind the output
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      main_last <= 1'b0;
      main_count <= 4'd0;
      skid_count <= 4'd0;
      skid_last <= 1'b0;
    end else if (!main_valid || out_ready) begin
      main_valid <= merged_valid;
      main_last <= merged_last;
      main_count <= merged_count;
      skid_count <= 4'd0;
      skid_last <= 1'b0;
    end else begin
      skid_count <= merged_count;
      skid_last <= merged_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || out_ready) begin
      main_data <= merged_data;
    end else begin
      skid_data <= merged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_done <= 1'b0;
    end else begin
      block_done <= main_valid & main_last & out_ready;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;
  assign out_count = main_count;
  assign out_last = main_last;

  // Checks start with the first reset, because the flops may hold any value before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // The queue holds at most 8 entries, filled from place 0 without gaps.
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      queue_within_places: assert (!(accept && entry_valid[ENTRIES-1] && !head_done));
      queue_without_gaps: assert ((entry_valid & (entry_valid + 1'b1)) == '0);
    end
  end

endmodule
