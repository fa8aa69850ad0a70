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

  // Entry queue of two slots
  logic [1:0] slot_valid;
  logic [1:0] slot_end;
  logic [R-1:0][7:0] slot_byte [2];
  logic [R-1:0][19:0] slot_count [2];
  logic write_slot;
  logic read_slot;

  // Output register and skid register
  logic main_valid;
  logic [63:0] main_data;
  logic [3:0] main_count;
  logic main_last;
  logic [63:0] skid_data;
  logic [3:0] skid_count;
  logic skid_last;

  logic accept;
  logic head_valid;
  logic head_end;
  logic [R-1:0][7:0] head_byte;
  logic [R-1:0][19:0] head_count;
  logic active;
  logic done;
  logic [3:0] offset;
  logic [5:0] reach [R];
  logic [R-1:0] fit;
  logic [R-1:0][19:0] left;
  logic [1:0] valid_next;
  logic [63:0] merged_data;
  logic [3:0] merged_count;
  logic merged_last;
  logic merged_valid;

  assign accept = list_valid & list_ready;

  // Select the head entry
  assign head_valid = slot_valid[read_slot];
  assign head_end = slot_end[read_slot];
  assign head_byte = slot_byte[read_slot];
  assign head_count = slot_count[read_slot];

  // New bytes go behind the skid bytes while a beat is presented
  assign offset = main_valid ? skid_count : 4'd0;
  assign active = head_valid;

  // Find which slots fit in the free byte lanes
  always_comb begin
    logic [5:0] filled;
    logic fit_prior;
    filled = {2'd0, offset};
    fit_prior = 1'b1;
    for (int i = 0; i < R; i++) begin
      logic [19:0] count;
      logic [19:0] base;
      logic [15:0] base_carry;
      logic [4:0] low;
      logic [19:0] partial;
      count = head_count[i];
      reach[i] = filled + {2'd0, count[3:0]};
      fit[i] = fit_prior & (count[19:4] == 16'd0) & (reach[i] <= 6'd8);

      // Spend the free lanes on a slot that does not fit
      // The count less 8 and its upper part plus one come from the slot alone, so only a 4-bit sum waits for the lanes filled.
      base = count - 20'd8;
      base_carry = base[19:4] + 16'd1;
      low = {1'b0, base[3:0]} + {1'b0, filled[3:0]};
      partial = {low[4] ? base_carry : base[19:4], low[3:0]};

      if (!active || !fit_prior) begin
        left[i] = count;
      end else if (fit[i]) begin
        left[i] = '0;
      end else begin
        left[i] = partial;
      end
      filled = reach[i];
      fit_prior = fit[i];
    end
  end

  assign done = active & fit[R-1];

  // Append the new bytes behind the held ones
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [7:0] value;
      value = head_byte[R-1];
      for (int i = R - 2; i >= 0; i--) begin
        if (!fit[i] || q < int'(reach[i])) begin
          value = head_byte[i];
        end
      end
      merged_data[8*q +: 8] = q < int'(offset) ? skid_data[8*q +: 8] : value;
    end
    if (!active) begin
      merged_count = offset;
    end else if (fit[R-1]) begin
      merged_count = reach[R-1][3:0];
    end else begin
      merged_count = 4'd8;
    end
    merged_last = (main_valid & skid_last) | (done & head_end);
    merged_valid = (merged_count != 4'd0) | merged_last;
  end

  // Fill and drain the entry queue
  always_comb begin
    valid_next = slot_valid;
    if (done) begin
      valid_next[read_slot] = 1'b0;
    end
    if (accept) begin
      valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      list_ready <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ done;
      list_ready <= ~(valid_next[0] & valid_next[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (accept && write_slot == 1'(s)) begin
        slot_end[s] <= list_end;
        for (int i = 0; i < R; i++) begin
          slot_byte[s][i] <= list_bytes[8*i +: 8];
          slot_count[s][i] <= list_count[20*i +: 20];
        end
      end else if (read_slot == 1'(s)) begin
        slot_count[s] <= left;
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

endmodule
