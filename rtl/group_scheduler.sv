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

  localparam logic [13:0] DEFAULT_MEAN = 14'(192 * 16);
  localparam logic [11:0] LATE_SHIFT = 12'd64;

  // block and group counters
  logic         active;
  logic [14:0]  next_group;
  logic [14:0]  known_group;
  logic [21:0]  known_start;

  // hand-outs and group ends of the last two cycles
  logic [1:0]   recent_event;
  logic         quiet;

  // running mean length of each table, 10 whole and 4 fraction bits
  logic [5:0][13:0] table_mean;
  logic [3:0][2:0]  lane_table;

  // selector taken from the queue
  logic         held_valid;
  logic [2:0]   held_selector;

  // limits of all six tables, twelve lengths each
  logic [31:0]  limit_store [6][12];

  // guess pipeline
  logic [11:0]  stride;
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

  // A group is 50 codes of at most 20 bits, so its length, taken modulo 2^22, fits in 10 bits.
  logic [21:0]  end_length;
  logic [9:0]   group_length;

  assign end_length = end_value - known_start;
  assign group_length = end_length[9:0];

  // move the ended group's table mean an eighth of the way to its length
  logic [2:0]   ended_table;
  logic [14:0]  mean_step;
  logic [14:0]  mean_moved;

  assign ended_table = lane_table[known_group[1:0]];
  assign mean_step = {1'b0, group_length, 4'd0} - {1'b0, table_mean[ended_table]};
  assign mean_moved = {1'b0, table_mean[ended_table]} + {{3{mean_step[14]}}, mean_step[14:3]};

  // Stride

  // sum the means of the tables of the groups between the known start and the next group
  logic [1:0]   distance;
  logic [2:0]   term_table [3];
  logic [9:0]   term [3];
  logic [11:0]  stride_next;

  assign distance = next_group[1:0] - known_group[1:0];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      logic [13:0] mean;
      term_table[index] = lane_table[known_group[1:0] + 2'(index)];
      mean = table_mean[term_table[index]];
      term[index] = (2'(index) < distance) ? mean[13:4] : 10'd0;
    end
  end

  assign stride_next = {2'd0, term[0]} + {2'd0, term[1]} + {2'd0, term[2]};

  // Guess

  // Clamp the offset at 0 before the known start is added, so that no compare with that start is on the path.
  logic [11:0]  forward;
  logic [11:0]  margin;
  logic [11:0]  offset;

  assign forward = stride + (cfg_late_guess ? LATE_SHIFT : 12'd0);
  assign margin = {4'd0, cfg_margin};
  assign offset = (forward > margin) ? forward - margin : 12'd0;

  // Assignment

  logic         exact;
  logic         assign_now;
  logic [1:0]   next_lane;

  assign next_lane = next_group[1:0];
  assign exact = next_group == known_group;
  assign quiet = recent_event == 2'b00;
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
      recent_event <= 2'b00;
    end else begin
      recent_event <= {recent_event[0], assign_now | end_any};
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
      for (int table_number = 0; table_number < 6; table_number++) begin
        table_mean[table_number] <= DEFAULT_MEAN;
      end
    end else begin
      if (assign_now) begin
        next_group <= next_group + 15'd1;
      end
      if (end_any) begin
        known_group <= following_group;
        known_start <= end_value;
        table_mean[ended_table] <= mean_moved[13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (assign_now) begin
      lane_table[next_lane] <= held_selector;
    end
  end

  // The stride and then the guess are registered, and a hand-out waits two quiet cycles so that both are current.
  always_ff @(posedge clk) begin
    stride <= stride_next;
    guess <= known_start + {10'd0, offset};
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

  // Checks start with the first reset, because the flops may hold any value before it.
  logic         checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // The mean update keeps 10 whole bits, which holds only while no group is longer than 1,000 bits.
  always_ff @(posedge clk) begin
    if (checks_on && !rst && active && end_any) begin
      group_length_fits: assert (end_length <= 22'd1000);
    end
  end

  // A guess lies at or after the known start, modulo 2^22, and at most the stride and the late shift beyond it.
  logic [21:0]  guess_ahead;

  assign guess_ahead = assign_start - known_start;

  always_ff @(posedge clk) begin
    if (checks_on && !rst && assign_now && !exact) begin
      guess_after_known: assert (guess_ahead <= {10'd0, stride} + {10'd0, LATE_SHIFT});
    end
  end

endmodule
