// Group scheduler

module group_scheduler (
  input  logic         clk,
  input  logic         rst,

  // block control
  input  logic         body_start,
  input  logic         block_stop,
  output logic         front_idle,

  // table loader
  input  logic         limit_write,
  input  logic [2:0]   limit_table,
  input  logic [4:0]   limit_length,
  input  logic [20:0]  limit_value,
  input  logic [10:0]  limit_offset,
  input  logic         selector_valid,
  input  logic [2:0]   selector,
  output logic         selector_ready,
  input  logic         selectors_done,

  // configuration
  input  logic         cfg_late_guess,
  input  logic [7:0]   cfg_margin,

  // decode lanes
  input  logic [3:0]   group_ready,
  input  logic [3:0]   end_valid,
  input  logic [87:0]  end_position,
  input  logic [3:0]   lane_replay,
  output logic [3:0]   assign_group,
  output logic [21:0]  assign_start,
  output logic         assign_confirmed,
  output logic [2:0]   assign_table,
  output logic [383:0] assign_limits,
  output logic [3:0]   true_start_valid,
  output logic [21:0]  true_start,
  output logic         replay_event,

  // symbol merge
  output logic         selectors_exhausted,
  output logic [14:0]  group_limit
);

  localparam logic [12:0] DEFAULT_LENGTH = 13'd192;
  localparam logic [14:0] LATE_SHIFT = 15'd64;

  // block and group counters
  logic         active;
  logic [14:0]  next_group;
  logic [14:0]  known_group;
  logic [21:0]  known_start;
  logic         quiet;

  // recent group lengths
  logic [3:0][12:0] history;
  logic [14:0]  history_sum;

  // selector taken from the queue
  logic         held_valid;
  logic [2:0]   held_selector;

  // limits of all six tables, twelve lengths each
  logic [31:0]  limit_store [6][12];

  // guessed start of the next group
  logic [21:0]  guess;

  // Group end from the lane of the known group

  logic         end_any;
  logic [21:0]  end_value;

  always_comb begin
    end_any = 1'b0;
    end_value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (end_valid[lane]) begin
        end_any = 1'b1;
        end_value = end_value | end_position[22*lane +: 22];
      end
    end
  end

  // pass the end to the lane that speculates on the next group
  logic [14:0]  following_group;
  logic         following_assigned;

  assign following_group = known_group + 15'd1;
  assign following_assigned = (next_group - following_group) != 15'd0;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      true_start_valid[lane] = end_any & following_assigned & (following_group[1:0] == 2'(lane));
    end
  end

  assign true_start = end_value;

  // length of the group that ended, saturated to the window
  logic [21:0]  end_length;
  logic [12:0]  length_clipped;

  assign end_length = end_value - known_start;
  assign length_clipped = (end_length[21:13] != 9'd0) ? 13'h1FFF : end_length[12:0];

  // Guess

  logic [1:0]   distance;
  logic [12:0]  average;
  logic [14:0]  stride;
  logic [14:0]  forward;
  logic [14:0]  margin;

  assign distance = next_group[1:0] - known_group[1:0];
  assign average = history_sum[14:2];
  assign margin = {7'd0, cfg_margin};

  always_comb begin
    case (distance)
      2'd1: stride = {2'd0, average};
      2'd2: stride = {1'd0, average, 1'b0};
      2'd3: stride = {2'd0, average} + {1'd0, average, 1'b0};
      default: stride = '0;
    endcase
  end

  assign forward = stride + (cfg_late_guess ? LATE_SHIFT : 15'd0);

  // Assignment

  logic         exact;
  logic         assign_now;
  logic [1:0]   next_lane;

  assign next_lane = next_group[1:0];
  assign exact = next_group == known_group;
  assign assign_now = active & quiet & !end_any & held_valid & group_ready[next_lane] & !block_stop;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      assign_group[lane] = assign_now & (next_lane == 2'(lane));
    end
  end

  assign assign_start = exact ? known_start : guess;
  assign assign_confirmed = exact;
  assign assign_table = held_selector;

  // select the held table's limits
  always_comb begin
    assign_limits = '0;
    for (int table_number = 0; table_number < 6; table_number++) begin
      for (int length = 0; length < 12; length++) begin
        if (held_selector == 3'(table_number)) begin
          assign_limits[32*length +: 32] = assign_limits[32*length +: 32] | limit_store[table_number][length];
        end
      end
    end
  end

  // The loader offers selectors only for the block it has started, so one may be taken before the scheduler is active.
  assign selector_ready = !held_valid;

  assign selectors_exhausted = active & !held_valid & !selector_valid & selectors_done;
  assign group_limit = next_group;

  // Registers

  // block state
  always_ff @(posedge clk) begin
    if (rst || block_stop) begin
      active <= 1'b0;
      front_idle <= 1'b1;
      held_valid <= 1'b0;
      quiet <= 1'b0;
    end else begin
      quiet <= !assign_now & !end_any;
      if (body_start) begin
        active <= 1'b1;
        front_idle <= 1'b0;
      end
      if (assign_now) begin
        held_valid <= 1'b0;
      end else if (selector_valid && selector_ready) begin
        held_valid <= 1'b1;
        held_selector <= selector;
      end
    end
  end

  // group chain
  always_ff @(posedge clk) begin
    if (rst || block_stop || body_start) begin
      next_group <= '0;
      known_group <= '0;
      known_start <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        history[entry] <= DEFAULT_LENGTH;
      end
      history_sum <= {DEFAULT_LENGTH, 2'b00};
    end else begin
      if (assign_now) begin
        next_group <= next_group + 15'd1;
      end
      if (end_any) begin
        known_group <= following_group;
        known_start <= end_value;
        history[3] <= history[2];
        history[2] <= history[1];
        history[1] <= history[0];
        history[0] <= length_clipped;
        history_sum <= history_sum - {2'd0, history[3]} + {2'd0, length_clipped};
      end
    end
  end

  // The guess is registered a cycle ahead, and assignments wait for a quiet cycle so it is current.
  always_ff @(posedge clk) begin
    if (forward > margin) begin
      guess <= known_start + {7'd0, forward - margin};
    end else begin
      guess <= known_start;
    end
  end

  // limit store
  for (genvar table_number = 0; table_number < 6; table_number++) begin : g_table
    for (genvar length = 0; length < 12; length++) begin : g_length
      always_ff @(posedge clk) begin
        if (limit_write && limit_table == 3'(table_number) && limit_length == 5'(length + 9)) begin
          limit_store[table_number][length] <= {limit_value, limit_offset};
        end
      end
    end
  end

  // replay count pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_event <= 1'b0;
    end else begin
      replay_event <= |lane_replay;
    end
  end

endmodule
