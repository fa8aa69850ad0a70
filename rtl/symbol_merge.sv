// Symbol merge

module symbol_merge #(
  parameter int RANKS_PER_CYCLE = 2
) (
  input  logic                         clk,
  input  logic                         rst,

  // block control
  input  logic                         body_start,
  output logic                         block_stop,
  input  logic                         abort_request,

  // run counter
  output logic                         merge_valid,
  input  logic                         merge_ready,
  output logic [1:0]                   merge_count,
  output logic [9*RANKS_PER_CYCLE-1:0] merge_symbols,
  output logic                         merge_end,
  output logic [4:0]                   merge_error,

  // group scheduler
  input  logic                         selectors_exhausted,
  input  logic [14:0]                  group_limit,

  // decode lanes
  input  logic [3:0]                   head_valid,
  input  logic [3:0]                   head_confirmed,
  input  logic [27:0]                  head_first,
  input  logic [3:0]                   head_done,
  input  logic [27:0]                  head_end,
  input  logic [3:0]                   head_eob,
  input  logic [19:0]                  head_error,
  input  logic [19:0]                  head_prefix,
  input  logic [3:0]                   head_streaming,
  input  logic [575:0]                 store_symbols,
  input  logic [27:0]                  result_written,
  input  logic [3:0]                   result_write,
  input  logic [19:0]                  result_address,
  input  logic [79:0]                  result_word,
  input  logic [79:0]                  result_data,
  output logic [3:0]                   merge_read,
  output logic [19:0]                  merge_address,
  output logic [3:0]                   merge_here,
  output logic [5:0]                   merge_word,
  output logic [3:0]                   merge_pop
);

  localparam int R = RANKS_PER_CYCLE;
  localparam logic [4:0] ERROR_NO_SELECTOR = 5'b10000;
  localparam int QUEUE_SYMBOLS = 12;

  // read position
  logic         active;
  logic [14:0]  group;
  logic [1:0]   lane;
  logic         started;
  logic         recorded_started;
  logic [6:0]   position;
  logic [4:0]   store_position;

  // request stage, while the lane reads its result buffer
  logic         request_valid;
  logic [1:0]   request_lane;
  logic         request_slot;
  logic [1:0]   request_count;
  logic         request_store;
  logic [17:0]  request_store_pair;
  logic [1:0]   request_next_lane;
  logic         request_next_slot;
  logic [1:0]   request_next_count;
  logic         request_next_store;
  logic [17:0]  request_next_pair;
  logic         request_end;
  logic [4:0]   request_error;

  // data stage, with the read word at the lane output
  logic         data_valid;
  logic [1:0]   data_lane;
  logic         data_slot;
  logic [1:0]   data_count;
  logic         data_store;
  logic [17:0]  data_store_pair;
  logic [1:0]   data_next_lane;
  logic         data_next_slot;
  logic [1:0]   data_next_count;
  logic         data_next_store;
  logic [17:0]  data_next_pair;
  logic         data_end;
  logic [4:0]   data_error;

  // arrival stage, with the selected symbols registered
  logic         arrive_valid;
  logic [2:0]   arrive_count;
  logic [35:0]  arrive_symbols;
  logic         arrive_end;
  logic [4:0]   arrive_error;

  // symbols for the run counter, packed into beats as they leave
  logic [3:0]   queue_count;
  logic [QUEUE_SYMBOLS-1:0][8:0] queue_symbol;
  logic         queue_end;
  logic [4:0]   queue_error;

  // Lane in merge order

  logic         lane_valid;
  logic         lane_confirmed;
  logic         lane_streaming;
  logic [6:0]   lane_first;
  logic         lane_done;
  logic [6:0]   lane_end;
  logic         lane_eob;
  logic [4:0]   lane_error;
  logic [6:0]   lane_written;
  logic         lane_write;
  logic [4:0]   lane_write_address;
  logic [19:0]  lane_write_word;
  logic [4:0]   lane_prefix;
  logic [143:0] lane_store;

  assign lane_valid = head_valid[lane];
  assign lane_confirmed = head_confirmed[lane];
  assign lane_streaming = head_streaming[lane];
  assign lane_first = head_first[7*lane +: 7];
  assign lane_done = head_done[lane];
  assign lane_end = head_end[7*lane +: 7];
  assign lane_eob = head_eob[lane];
  assign lane_error = head_error[5*lane +: 5];
  assign lane_written = result_written[7*lane +: 7];
  assign lane_write = result_write[lane];
  assign lane_write_address = result_address[5*lane +: 5];
  assign lane_write_word = result_word[20*lane +: 20];
  assign lane_prefix = head_prefix[5*lane +: 5];
  assign lane_store = store_symbols[144*lane +: 144];

  // Symbols available in the group

  logic         group_open;
  logic [6:0]   read_position;
  logic [6:0]   limit;
  logic [6:0]   difference;
  logic [6:0]   available;
  logic         terminal;

  // Replayed symbols may be read while the replay runs, the recorded ones only once the lane is confirmed.
  assign group_open = started | (lane_valid & (lane_confirmed | lane_streaming));
  assign read_position = recorded_started ? position : lane_first;
  assign limit = lane_done ? lane_end : lane_written;
  assign difference = limit - read_position;
  assign terminal = lane_eob | (lane_error != 5'd0);

  // The written count reaches the merge a cycle late, so after a bypass it may lag the read position.
  assign available = difference[6] ? 7'd0 : difference;

  // A read issued now reaches the queue three edges later, so room is kept for every stage and the new symbols.
  logic [3:0]   request_total;
  logic [3:0]   data_total;
  logic [3:0]   committed;
  logic         credit;
  logic         credit_pair;

  assign request_total = request_valid ? {2'd0, request_count} + {2'd0, request_next_count} : 4'd0;
  assign data_total = data_valid ? {2'd0, data_count} + {2'd0, data_next_count} : 4'd0;
  assign committed = queue_count + request_total + data_total + (arrive_valid ? {1'b0, arrive_count} : 4'd0);
  assign credit = committed <= 4'(QUEUE_SYMBOLS - 2);
  assign credit_pair = committed <= 4'(QUEUE_SYMBOLS - 4);

  // replayed symbols come first, from the lane's store
  logic [4:0]   store_read;
  logic [4:0]   prefix_left;
  logic [4:0]   prefix_count;
  logic [17:0]  prefix_pair;

  assign store_read = started ? store_position : 5'd0;
  assign prefix_left = lane_prefix - store_read;
  assign prefix_count = (prefix_left < 5'(R)) ? prefix_left : ((R > 1) ? 5'd2 : 5'd1);
  assign prefix_pair = {lane_store[9*(store_read[3:0] + 4'd1) +: 9], lane_store[9*store_read[3:0] +: 9]};

  // beat size: the rest of the word, at most R symbols
  logic [6:0]   word_rest;
  logic [6:0]   read_count;
  logic         write_hit;
  logic [6:0]   bypass_rest;
  logic [6:0]   bypass_count;
  logic [17:0]  bypass_pair;

  assign word_rest = read_position[0] ? 7'd1 : 7'd2;
  assign read_count = (available < word_rest) ? ((available < 7'(R)) ? available : 7'(R)) : ((word_rest < 7'(R)) ? word_rest : 7'(R));
  assign write_hit = lane_write & (lane_write_address == read_position[5:1]) & (read_position[0] ? lane_write_word[19] : lane_write_word[18]);
  assign bypass_rest = (!read_position[0] && lane_write_word[19]) ? 7'd2 : 7'd1;
  assign bypass_count = (bypass_rest < 7'(R)) ? bypass_rest : 7'(R);
  assign bypass_pair = read_position[0] ? {9'd0, lane_write_word[17:9]} : lane_write_word[17:0];

  // First symbols of the following group, taken with the last word of this one
  logic [1:0]   next_lane;
  logic         next_open;
  logic [6:0]   next_first;
  logic         next_done;
  logic [6:0]   next_difference;
  logic [6:0]   next_available;
  logic [4:0]   next_prefix;
  logic [17:0]  next_store_pair;
  logic [6:0]   next_total;
  logic [6:0]   next_count;
  logic         next_ready;

  assign next_lane = lane + 2'd1;
  assign next_open = head_valid[next_lane] & head_confirmed[next_lane];
  assign next_first = head_first[7*next_lane +: 7];
  assign next_done = head_done[next_lane];
  assign next_difference = (next_done ? head_end[7*next_lane +: 7] : result_written[7*next_lane +: 7]) - next_first;
  assign next_available = next_difference[6] ? 7'd0 : next_difference;
  assign next_prefix = head_prefix[5*next_lane +: 5];
  assign next_store_pair = store_symbols[144*next_lane +: 18];
  assign next_total = next_available + {2'd0, next_prefix};

  always_comb begin
    if (next_prefix != 5'd0) begin
      next_count = (next_prefix == 5'd1) ? 7'd1 : 7'd2;
    end else if (next_first[0] || next_available == 7'd1) begin
      next_count = 7'd1;
    end else begin
      next_count = 7'd2;
    end
  end

  // The following group must keep symbols after these, so that its own end is seen by a later issue.
  assign next_ready = (R > 1) & next_open & ((next_prefix != 5'd0) | (next_available != 7'd0)) & (!next_done | (next_total > next_count));

  // Issue

  logic         abort_now;
  logic         prefix_now;
  logic         recorded;
  logic         no_selector_now;
  logic         read_now;
  logic         read_last;
  logic         finish_now;
  logic         bypass_now;
  logic         end_now;
  logic         advance_now;
  logic         pair_now;
  logic [4:0]   end_error;

  assign abort_now = active & abort_request & credit;
  assign no_selector_now = active & !abort_request & !group_open & !lane_valid & selectors_exhausted & (group == group_limit) & credit;
  assign prefix_now = active & !abort_request & group_open & (prefix_left != 5'd0) & credit;
  assign recorded = (prefix_left == 5'd0) & lane_confirmed;
  assign read_now = active & !abort_request & group_open & recorded & (available != 7'd0) & credit;
  assign read_last = lane_done & (available == read_count);
  assign finish_now = active & !abort_request & group_open & recorded & (available == 7'd0) & lane_done & (!terminal | credit);
  assign bypass_now = active & !abort_request & group_open & recorded & !lane_done & (available == 7'd0) & write_hit & (queue_count == 4'd0) & !request_valid & !data_valid & !arrive_valid;

  assign end_now = abort_now | no_selector_now | ((read_now & read_last) | finish_now) & terminal;
  assign advance_now = ((read_now & read_last) | finish_now) & !terminal;
  assign pair_now = read_now & read_last & !terminal & next_ready & credit_pair;

  always_comb begin
    if (abort_now) begin
      end_error = '0;
    end else if (no_selector_now) begin
      end_error = ERROR_NO_SELECTOR;
    end else begin
      end_error = lane_error;
    end
  end

  // lane requests
  logic [3:0]   read_next;
  logic [19:0]  address_next;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_next[index] = (read_now & (lane == 2'(index))) | (pair_now & (next_prefix == 5'd0) & (next_lane == 2'(index)));
      address_next[5*index +: 5] = (next_lane == 2'(index)) ? next_first[5:1] : read_position[5:1];
      merge_here[index] = active & recorded_started & (lane == 2'(index));
    end
  end

  assign merge_word = position[6:1];

  // Data stage

  logic [17:0]  data_word;
  logic [17:0]  data_pair;
  logic [17:0]  next_word;
  logic [17:0]  next_word_pair;
  logic [17:0]  first_part;
  logic [17:0]  next_part;

  assign data_word = result_data[20*data_lane +: 18];
  assign data_pair = data_slot ? {9'd0, data_word[17:9]} : data_word;
  assign next_word = result_data[20*data_next_lane +: 18];
  assign next_word_pair = data_next_slot ? {9'd0, next_word[17:9]} : next_word;
  assign first_part = data_store ? data_store_pair : data_pair;
  assign next_part = data_next_store ? data_next_pair : next_word_pair;

  // Symbol queue

  logic [3:0]   out_count;
  logic [3:0]   leaving;
  logic [3:0]   kept;
  logic [3:0]   arriving;
  logic [35:0]  arriving_symbols;

  assign out_count = (queue_count < 4'(R)) ? queue_count : 4'(R);
  assign leaving = (merge_valid & merge_ready) ? out_count : 4'd0;
  assign kept = queue_count - leaving;

  always_comb begin
    if (arrive_valid) begin
      arriving = {1'b0, arrive_count};
      arriving_symbols = arrive_symbols;
    end else if (bypass_now) begin
      arriving = bypass_count[3:0];
      arriving_symbols = {18'd0, bypass_pair};
    end else begin
      arriving = 4'd0;
      arriving_symbols = {18'd0, bypass_pair};
    end
  end

  assign merge_valid = (queue_count != 4'd0) | queue_end;
  assign merge_count = out_count[1:0];
  assign merge_end = queue_end & (queue_count <= 4'(R));
  assign merge_error = queue_error;

  always_comb begin
    for (int index = 0; index < R; index++) begin
      merge_symbols[9*index +: 9] = queue_symbol[index];
    end
  end

  // Registers

  // read position
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      started <= 1'b0;
      recorded_started <= 1'b0;
      block_stop <= 1'b0;
      merge_pop <= '0;
    end else begin
      block_stop <= end_now;
      for (int index = 0; index < 4; index++) begin
        merge_pop[index] <= advance_now & (lane == 2'(index));
      end
      if (body_start) begin
        active <= 1'b1;
        group <= '0;
        lane <= '0;
        started <= 1'b0;
        recorded_started <= 1'b0;
      end else if (end_now) begin
        active <= 1'b0;
      end else if (advance_now) begin
        group <= group + 15'd1;
        lane <= lane + 2'd1;
        started <= pair_now;
        recorded_started <= pair_now & (next_prefix == 5'd0);
        if (next_prefix != 5'd0) begin
          position <= next_first;
          store_position <= next_count[4:0];
        end else begin
          position <= next_first + next_count;
          store_position <= '0;
        end
      end else if (prefix_now) begin
        started <= 1'b1;
        store_position <= store_read + prefix_count;
      end else if (read_now) begin
        started <= 1'b1;
        recorded_started <= 1'b1;
        position <= read_position + read_count;
        store_position <= store_read;
      end else if (bypass_now) begin
        started <= 1'b1;
        recorded_started <= 1'b1;
        position <= read_position + bypass_count;
        store_position <= store_read;
      end
    end
  end

  // request stage
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      merge_read <= '0;
    end else begin
      request_valid <= prefix_now | read_now | end_now;
      merge_read <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    merge_address <= address_next;
    request_lane <= lane;
    request_slot <= read_position[0];
    request_store <= prefix_now;
    request_store_pair <= (prefix_count == 5'd1) ? {9'd0, prefix_pair[8:0]} : prefix_pair;
    request_next_lane <= next_lane;
    request_next_slot <= next_first[0];
    request_next_count <= pair_now ? next_count[1:0] : 2'd0;
    request_next_store <= next_prefix != 5'd0;
    request_next_pair <= (next_count == 7'd1) ? {9'd0, next_store_pair[8:0]} : next_store_pair;
    request_end <= end_now;
    request_error <= end_error;
    if (prefix_now) begin
      request_count <= prefix_count[1:0];
    end else if (read_now) begin
      request_count <= read_count[1:0];
    end else begin
      request_count <= 2'd0;
    end
  end

  // data stage
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_lane <= request_lane;
    data_slot <= request_slot;
    data_count <= request_count;
    data_store <= request_store;
    data_store_pair <= request_store_pair;
    data_next_lane <= request_next_lane;
    data_next_slot <= request_next_slot;
    data_next_count <= request_next_count;
    data_next_store <= request_next_store;
    data_next_pair <= request_next_pair;
    data_end <= request_end;
    data_error <= request_error;
  end

  // arrival stage
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_count <= {1'b0, data_count} + {1'b0, data_next_count};
    arrive_symbols <= (data_count == 2'd1) ? {9'd0, next_part, first_part[8:0]} : {next_part, first_part};
    arrive_end <= data_end;
    arrive_error <= data_error;
  end

  // symbol queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_end <= 1'b0;
    end else begin
      queue_count <= kept + arriving;
      for (int index = 0; index < QUEUE_SYMBOLS; index++) begin
        if (4'(index) < kept) begin
          queue_symbol[index] <= queue_symbol[(index + int'(leaving) < QUEUE_SYMBOLS) ? index + int'(leaving) : index];
        end else if (4'(index) - kept < 4'd4) begin
          queue_symbol[index] <= arriving_symbols[9*(4'(index) - kept) +: 9];
        end
      end
      if (arrive_valid && arrive_end) begin
        queue_end <= 1'b1;
        queue_error <= arrive_error;
      end else if (merge_valid && merge_ready && merge_end) begin
        queue_end <= 1'b0;
      end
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

  // Replayed symbols are read only from the places that the lane's store holds.
  always_ff @(posedge clk) begin
    if (checks_on && !rst && prefix_now) begin
      store_read_within: assert ((store_read < lane_prefix) && ({1'b0, store_read} + {1'b0, prefix_count} <= 6'd16));
    end
  end

endmodule
