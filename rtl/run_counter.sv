// Run counter

module run_counter #(
  parameter int RANKS_PER_CYCLE = 2
) (
  input  logic clk,
  input  logic rst,

  input  logic merge_valid,
  output logic merge_ready,
  input  logic [1:0] merge_count,
  input  logic [9*RANKS_PER_CYCLE-1:0] merge_symbols,
  input  logic merge_end,
  input  logic [4:0] merge_error,

  input  logic activate,
  input  logic [3:0] active_level,
  output logic abort_request,
  output logic run_overflow_event,
  output logic [4:0] error_event_front,

  output logic runs_valid,
  input  logic runs_ready,
  output logic [RANKS_PER_CYCLE-1:0] runs_rank_valid,
  output logic [RANKS_PER_CYCLE-1:0] runs_run_valid,
  output logic [RANKS_PER_CYCLE-1:0] runs_keep,
  output logic [8*RANKS_PER_CYCLE-1:0] runs_rank,
  output logic [20*RANKS_PER_CYCLE-1:0] runs_share,
  output logic runs_second_below,
  output logic runs_end
);

  localparam int R = RANKS_PER_CYCLE;

  // Stage register
  logic stage_valid;
  logic stage_end;
  logic stage_drop;
  logic [R-1:0] stage_rank_valid;
  logic [R-1:0] stage_run_valid;
  logic [7:0] stage_rank [R];
  logic [19:0] stage_share [R];
  logic [22:0] stage_total [R];
  logic stage_second_below;
  logic [4:0] stage_error;

  // Block state
  logic [20:0] digit_weight;
  logic [19:0] remaining;
  logic dropping;

  logic accept;
  logic advance;
  logic [R-1:0] over;
  logic overflow;
  logic dropping_next;

  logic [R-1:0] symbol_rank;
  logic [R-1:0] symbol_run;
  logic [R-1:0] symbol_runb;
  logic [7:0] symbol_rank_value [R];
  logic [21:0] symbol_bytes [R];
  logic [22:0] symbol_total [R];
  logic [20:0] weight_after;
  logic second_below;

  logic [19:0] level_limit;

  // Classify the merge beat
  always_comb begin
    logic [20:0] weight;
    weight = digit_weight;
    for (int i = 0; i < R; i++) begin
      logic [8:0] symbol;
      symbol = merge_symbols[9*i +: 9];
      symbol_rank[i] = 1'b0;
      symbol_run[i] = 1'b0;
      symbol_runb[i] = symbol[0];
      symbol_bytes[i] = '0;
      symbol_rank_value[i] = symbol[7:0] - 8'd1;
      if (i < int'(merge_count)) begin
        if (symbol[8:1] == 8'd0) begin
          symbol_run[i] = 1'b1;
          symbol_bytes[i] = symbol[0] ? {weight, 1'b0} : {1'b0, weight};
          weight = {weight[20] | weight[19], weight[18:0], 1'b0};
        end else begin
          symbol_rank[i] = 1'b1;
          symbol_bytes[i] = 22'd1;
          weight = 21'd1;
        end
      end
    end
    weight_after = weight;
  end

  // Add up the beat without a carry chain, because each share is a power of two
  if (R == 1) begin : g_total_single
    assign symbol_total[0] = {1'b0, symbol_bytes[0]};
  end else begin : g_total_pair
    logic equal;

    assign equal = (symbol_rank[0] & symbol_rank[1])
                 | (symbol_rank[0] & symbol_run[1] & ~symbol_runb[1])
                 | (symbol_run[0] & ~symbol_runb[0] & digit_weight[0] & symbol_rank[1])
                 | (symbol_run[0] & symbol_runb[0] & symbol_run[1] & ~symbol_runb[1]);
    assign symbol_total[0] = {1'b0, symbol_bytes[0]};
    assign symbol_total[1] = equal ? {symbol_bytes[0], 1'b0} : {1'b0, symbol_bytes[0] | symbol_bytes[1]};
  end

  // Compare the two ranks a stage ahead of the list, which fans the result out to 256 selects
  if (R == 1) begin : g_below_single
    assign second_below = 1'b0;
  end else begin : g_below_pair
    assign second_below = symbol_rank[0] & symbol_rank[1] & (symbol_rank_value[1] <= symbol_rank_value[0]);
  end

  // Check the beat against the block size
  always_comb begin
    for (int i = 0; i < R; i++) begin
      over[i] = stage_total[i] > {3'd0, remaining};
    end
  end

  assign overflow = stage_valid & ~stage_drop & over[R-1];
  assign advance = stage_valid & runs_ready;
  assign merge_ready = ~stage_valid | runs_ready;
  assign accept = merge_valid & merge_ready;
  assign dropping_next = (dropping | (advance & overflow & ~stage_end)) & ~(advance & stage_end);

  // Look up the block size limit
  always_comb begin
    case (active_level)
      4'd1: level_limit = 20'd100000;
      4'd2: level_limit = 20'd200000;
      4'd3: level_limit = 20'd300000;
      4'd4: level_limit = 20'd400000;
      4'd5: level_limit = 20'd500000;
      4'd6: level_limit = 20'd600000;
      4'd7: level_limit = 20'd700000;
      4'd8: level_limit = 20'd800000;
      default: level_limit = 20'd900000;
    endcase
  end

  // Advance the stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_end <= 1'b0;
      stage_drop <= 1'b0;
      stage_rank_valid <= '0;
      stage_run_valid <= '0;
    end else if (accept) begin
      stage_valid <= 1'b1;
      stage_end <= merge_end;
      stage_drop <= dropping_next;
      stage_rank_valid <= symbol_rank;
      stage_run_valid <= symbol_run;
    end else if (advance) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int i = 0; i < R; i++) begin
        stage_rank[i] <= symbol_rank_value[i];
        stage_share[i] <= symbol_bytes[i][19:0];
        stage_total[i] <= symbol_total[i];
      end
      stage_second_below <= second_below;
      stage_error <= merge_error;
    end
  end

  // Track the digit position
  always_ff @(posedge clk) begin
    if (rst || activate) begin
      digit_weight <= 21'd1;
    end else if (accept) begin
      digit_weight <= merge_end ? 21'd1 : weight_after;
    end
  end

  // Count down the bytes left in the block
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (activate) begin
      remaining <= level_limit;
    end else if (advance && !overflow) begin
      remaining <= remaining - stage_total[R-1][19:0];
    end
  end

  // Drop the rest of an overflowing block
  always_ff @(posedge clk) begin
    if (rst || activate) begin
      dropping <= 1'b0;
    end else begin
      dropping <= dropping_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || activate) begin
      abort_request <= 1'b0;
    end else if (accept && merge_end) begin
      abort_request <= 1'b0;
    end else if (advance && overflow && !stage_end) begin
      abort_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run_overflow_event <= 1'b0;
    end else begin
      run_overflow_event <= advance & overflow;
    end
  end

  // Report the front end's error as the block's end leaves, unless the block overflowed
  // The overflow is found only here, some beats after the merge ends the block, and it replaces any later error.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_event_front <= '0;
    end else begin
      error_event_front <= (advance & stage_end & ~stage_drop & ~over[R-1]) ? stage_error : 5'd0;
    end
  end

  // Drive the list
  assign runs_valid = stage_valid;
  assign runs_end = stage_end;
  assign runs_rank_valid = stage_rank_valid;
  assign runs_run_valid = stage_run_valid;
  assign runs_second_below = stage_second_below;

  always_comb begin
    for (int i = 0; i < R; i++) begin
      runs_keep[i] = ~stage_drop & ~over[i];
      runs_rank[8*i +: 8] = stage_rank[i];
      runs_share[20*i +: 20] = stage_share[i];
    end
  end

endmodule
