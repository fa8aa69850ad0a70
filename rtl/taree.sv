// Taree decoder top

module taree #(
  parameter int RANKS_PER_CYCLE = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // compressed input
  input  logic        cmp_valid,
  output logic        cmp_ready,
  input  logic [63:0] cmp_data,
  input  logic        cmp_last,

  // table port
  input  logic        tbl_valid,
  output logic        tbl_ready,
  input  logic [2:0]  tbl_kind,
  input  logic [63:0] tbl_data,

  // decoded bytes
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [3:0]  out_count,
  output logic        out_last,

  // register ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int R = RANKS_PER_CYCLE;

  // Resets

  logic rst_early;
  logic rst;
  logic ring_rst_early;
  logic ring_rst;

  reset_sync u_reset_core (
    .clk(clk),
    .reset_pin_n(rst_n),
    .rst_early(rst_early),
    .rst(rst)
  );

  reset_sync u_reset_ring (
    .clk(ring_clk),
    .reset_pin_n(ring_rst_n),
    .rst_early(ring_rst_early),
    .rst(ring_rst)
  );

  // Front-end buses

  logic          input_ready;
  logic          loader_ready;
  logic          ring_ready;
  logic          body_start;
  logic          block_stop;
  logic [63:0]   lane_oldest;
  logic          window_write;
  logic [6:0]    window_address;
  logic [63:0]   window_data;
  logic          bypass_valid;
  logic [15:0]   bypass_index;
  logic [63:0]   bypass_data;
  logic [15:0]   words_written;
  logic          body_complete;
  logic [15:0]   last_index;
  logic          front_idle;
  logic          table_write;
  logic          table_read;
  logic [7:0]    table_index;
  logic [255:0]  table_row_a;
  logic [63:0]   table_row_b;
  logic          table_write_a;
  logic          table_write_b;
  logic [255:0]  table_read_a;
  logic [63:0]   table_read_b;
  logic          limit_write;
  logic [2:0]    limit_table;
  logic [4:0]    limit_length;
  logic [20:0]   limit_value;
  logic [10:0]   limit_offset;
  logic          selector_valid;
  logic [2:0]    selector;
  logic          selector_ready;
  logic          selectors_done;
  logic [8:0]    active_alphabet;
  logic [2:0]    active_tables;
  logic          activate;
  logic [2047:0] active_list;
  logic [3:0]    active_level;
  logic          block_done;
  logic          protocol_event;
  logic          cfg_late_guess;
  logic [7:0]    cfg_margin;

  // Scheduler and lane buses

  logic [3:0]    assign_group;
  logic [21:0]   assign_start;
  logic          assign_confirmed;
  logic [2:0]    assign_table;
  logic [383:0]  assign_limits;
  logic [3:0]    group_ready;
  logic [3:0]    true_start_valid;
  logic [21:0]   true_start;
  logic [3:0]    end_valid;
  logic [87:0]   end_position;
  logic [3:0]    lane_replay;
  logic          replay_event;
  logic          selectors_exhausted;
  logic [14:0]   group_limit;

  // Lane and merge buses

  logic [3:0]    merge_read;
  logic [19:0]   merge_address;
  logic [3:0]    merge_here;
  logic [5:0]    merge_word;
  logic [3:0]    merge_pop;
  logic [183:0]  result_data;
  logic [79:0]   result_symbols;
  logic [3:0]    result_write;
  logic [19:0]   result_address;
  logic [183:0]  result_word;
  logic [79:0]   write_symbols;
  logic [27:0]   result_written;
  logic [3:0]    head_valid;
  logic [3:0]    head_confirmed;
  logic [27:0]   head_first;
  logic [3:0]    head_done;
  logic [27:0]   head_end;
  logic [3:0]    head_eob;
  logic [19:0]   head_error;
  logic [19:0]   head_prefix;
  logic [3:0]    head_streaming;
  logic [575:0]  store_symbols;

  // Merge to back end

  logic          merge_valid;
  logic          merge_ready;
  logic [1:0]    merge_count;
  logic [9*R-1:0] merge_symbols;
  logic          merge_end;
  logic [4:0]    merge_error;
  logic [4:0]    error_event_front;
  logic          abort_request;
  logic          run_overflow_event;

  // Back-end chain

  logic          runs_valid;
  logic          runs_ready;
  logic [R-1:0]  runs_rank_valid;
  logic [R-1:0]  runs_run_valid;
  logic [R-1:0]  runs_keep;
  logic [8*R-1:0] runs_rank;
  logic [20*R-1:0] runs_share;
  logic          runs_second_below;
  logic          runs_end;
  logic          list_valid;
  logic          list_ready;
  logic [8*R-1:0] list_bytes;
  logic [20*R-1:0] list_count;
  logic          list_end;

  // Ready outputs

  // Mask each ready with the synchronizer's second stage only. The ready flops are cleared by the
  // internal reset, which covers its last cycle, and the light second-stage net keeps the port path short.
  assign cmp_ready = input_ready & !rst_early;
  assign tbl_ready = loader_ready & !rst_early;
  assign ring_in_ready = ring_ready & !ring_rst_early;

  // Input stage and loader

  stream_input u_input (
    .clk(clk),
    .rst(rst),
    .cmp_valid(cmp_valid),
    .cmp_ready(input_ready),
    .cmp_data(cmp_data),
    .cmp_last(cmp_last),
    .body_start(body_start),
    .block_stop(block_stop),
    .lane_oldest(lane_oldest),
    .window_write(window_write),
    .window_address(window_address),
    .window_data(window_data),
    .bypass_valid(bypass_valid),
    .bypass_index(bypass_index),
    .bypass_data(bypass_data),
    .words_written(words_written),
    .body_complete(body_complete),
    .last_index(last_index)
  );

  table_loader u_loader (
    .clk(clk),
    .rst(rst),
    .tbl_valid(tbl_valid),
    .tbl_ready(loader_ready),
    .tbl_kind(tbl_kind),
    .tbl_data(tbl_data),
    .front_idle(front_idle),
    .table_write(table_write),
    .table_read(table_read),
    .table_index(table_index),
    .table_row_a(table_row_a),
    .table_row_b(table_row_b),
    .table_write_a(table_write_a),
    .table_write_b(table_write_b),
    .table_read_a(table_read_a),
    .table_read_b(table_read_b),
    .limit_write(limit_write),
    .limit_table(limit_table),
    .limit_length(limit_length),
    .limit_value(limit_value),
    .limit_offset(limit_offset),
    .selector_valid(selector_valid),
    .selector(selector),
    .selector_ready(selector_ready),
    .selectors_done(selectors_done),
    .active_alphabet(active_alphabet),
    .active_tables(active_tables),
    .body_start(body_start),
    .block_stop(block_stop),
    .activate(activate),
    .active_list(active_list),
    .active_level(active_level),
    .block_done(block_done),
    .protocol_event(protocol_event)
  );

  // Group scheduler

  group_scheduler u_scheduler (
    .clk(clk),
    .rst(rst),
    .body_start(body_start),
    .block_stop(block_stop),
    .front_idle(front_idle),
    .limit_write(limit_write),
    .limit_table(limit_table),
    .limit_length(limit_length),
    .limit_value(limit_value),
    .limit_offset(limit_offset),
    .selector_valid(selector_valid),
    .selector(selector),
    .selector_ready(selector_ready),
    .selectors_done(selectors_done),
    .cfg_late_guess(cfg_late_guess),
    .cfg_margin(cfg_margin),
    .group_ready(group_ready),
    .end_valid(end_valid),
    .end_position(end_position),
    .lane_replay(lane_replay),
    .assign_group(assign_group),
    .assign_start(assign_start),
    .assign_confirmed(assign_confirmed),
    .assign_table(assign_table),
    .assign_limits(assign_limits),
    .true_start_valid(true_start_valid),
    .true_start(true_start),
    .replay_event(replay_event),
    .selectors_exhausted(selectors_exhausted),
    .group_limit(group_limit)
  );

  // Decode lanes

  decode_lane u_lane_0 (
    .clk(clk),
    .rst(rst),
    .table_write(table_write),
    .table_read(table_read),
    .table_index(table_index),
    .table_row_a(table_row_a),
    .table_row_b(table_row_b),
    .table_write_a(table_write_a),
    .table_write_b(table_write_b),
    .table_read_a(table_read_a),
    .table_read_b(table_read_b),
    .window_write(window_write),
    .window_address(window_address),
    .window_data(window_data),
    .bypass_valid(bypass_valid),
    .bypass_index(bypass_index),
    .bypass_data(bypass_data),
    .words_written(words_written),
    .body_complete(body_complete),
    .last_index(last_index),
    .lane_oldest(lane_oldest[15:0]),
    .active_alphabet(active_alphabet),
    .block_stop(block_stop),
    .assign_group(assign_group[0]),
    .assign_start(assign_start),
    .assign_confirmed(assign_confirmed),
    .assign_table(assign_table),
    .assign_limits(assign_limits),
    .group_ready(group_ready[0]),
    .true_start_valid(true_start_valid[0]),
    .true_start(true_start),
    .end_valid(end_valid[0]),
    .end_position(end_position[21:0]),
    .replay_event(lane_replay[0]),
    .merge_read(merge_read[0]),
    .merge_address(merge_address[4:0]),
    .merge_here(merge_here[0]),
    .merge_word(merge_word),
    .merge_pop(merge_pop[0]),
    .result_data(result_data[45:0]),
    .result_write(result_write[0]),
    .result_address(result_address[4:0]),
    .result_word(result_word[45:0]),
    .result_written(result_written[6:0]),
    .head_valid(head_valid[0]),
    .head_confirmed(head_confirmed[0]),
    .head_first(head_first[6:0]),
    .head_done(head_done[0]),
    .head_end(head_end[6:0]),
    .head_eob(head_eob[0]),
    .head_error(head_error[4:0]),
    .head_prefix(head_prefix[4:0]),
    .head_streaming(head_streaming[0]),
    .store_symbols(store_symbols[143:0])
  );

  decode_lane u_lane_1 (
    .clk(clk),
    .rst(rst),
    .table_write(table_write),
    .table_read(table_read),
    .table_index(table_index),
    .table_row_a(table_row_a),
    .table_row_b(table_row_b),
    .table_write_a(table_write_a),
    .table_write_b(table_write_b),
    .table_read_a(),
    .table_read_b(),
    .window_write(window_write),
    .window_address(window_address),
    .window_data(window_data),
    .bypass_valid(bypass_valid),
    .bypass_index(bypass_index),
    .bypass_data(bypass_data),
    .words_written(words_written),
    .body_complete(body_complete),
    .last_index(last_index),
    .lane_oldest(lane_oldest[31:16]),
    .active_alphabet(active_alphabet),
    .block_stop(block_stop),
    .assign_group(assign_group[1]),
    .assign_start(assign_start),
    .assign_confirmed(assign_confirmed),
    .assign_table(assign_table),
    .assign_limits(assign_limits),
    .group_ready(group_ready[1]),
    .true_start_valid(true_start_valid[1]),
    .true_start(true_start),
    .end_valid(end_valid[1]),
    .end_position(end_position[43:22]),
    .replay_event(lane_replay[1]),
    .merge_read(merge_read[1]),
    .merge_address(merge_address[9:5]),
    .merge_here(merge_here[1]),
    .merge_word(merge_word),
    .merge_pop(merge_pop[1]),
    .result_data(result_data[91:46]),
    .result_write(result_write[1]),
    .result_address(result_address[9:5]),
    .result_word(result_word[91:46]),
    .result_written(result_written[13:7]),
    .head_valid(head_valid[1]),
    .head_confirmed(head_confirmed[1]),
    .head_first(head_first[13:7]),
    .head_done(head_done[1]),
    .head_end(head_end[13:7]),
    .head_eob(head_eob[1]),
    .head_error(head_error[9:5]),
    .head_prefix(head_prefix[9:5]),
    .head_streaming(head_streaming[1]),
    .store_symbols(store_symbols[287:144])
  );

  decode_lane u_lane_2 (
    .clk(clk),
    .rst(rst),
    .table_write(table_write),
    .table_read(table_read),
    .table_index(table_index),
    .table_row_a(table_row_a),
    .table_row_b(table_row_b),
    .table_write_a(table_write_a),
    .table_write_b(table_write_b),
    .table_read_a(),
    .table_read_b(),
    .window_write(window_write),
    .window_address(window_address),
    .window_data(window_data),
    .bypass_valid(bypass_valid),
    .bypass_index(bypass_index),
    .bypass_data(bypass_data),
    .words_written(words_written),
    .body_complete(body_complete),
    .last_index(last_index),
    .lane_oldest(lane_oldest[47:32]),
    .active_alphabet(active_alphabet),
    .block_stop(block_stop),
    .assign_group(assign_group[2]),
    .assign_start(assign_start),
    .assign_confirmed(assign_confirmed),
    .assign_table(assign_table),
    .assign_limits(assign_limits),
    .group_ready(group_ready[2]),
    .true_start_valid(true_start_valid[2]),
    .true_start(true_start),
    .end_valid(end_valid[2]),
    .end_position(end_position[65:44]),
    .replay_event(lane_replay[2]),
    .merge_read(merge_read[2]),
    .merge_address(merge_address[14:10]),
    .merge_here(merge_here[2]),
    .merge_word(merge_word),
    .merge_pop(merge_pop[2]),
    .result_data(result_data[137:92]),
    .result_write(result_write[2]),
    .result_address(result_address[14:10]),
    .result_word(result_word[137:92]),
    .result_written(result_written[20:14]),
    .head_valid(head_valid[2]),
    .head_confirmed(head_confirmed[2]),
    .head_first(head_first[20:14]),
    .head_done(head_done[2]),
    .head_end(head_end[20:14]),
    .head_eob(head_eob[2]),
    .head_error(head_error[14:10]),
    .head_prefix(head_prefix[14:10]),
    .head_streaming(head_streaming[2]),
    .store_symbols(store_symbols[431:288])
  );

  decode_lane u_lane_3 (
    .clk(clk),
    .rst(rst),
    .table_write(table_write),
    .table_read(table_read),
    .table_index(table_index),
    .table_row_a(table_row_a),
    .table_row_b(table_row_b),
    .table_write_a(table_write_a),
    .table_write_b(table_write_b),
    .table_read_a(),
    .table_read_b(),
    .window_write(window_write),
    .window_address(window_address),
    .window_data(window_data),
    .bypass_valid(bypass_valid),
    .bypass_index(bypass_index),
    .bypass_data(bypass_data),
    .words_written(words_written),
    .body_complete(body_complete),
    .last_index(last_index),
    .lane_oldest(lane_oldest[63:48]),
    .active_alphabet(active_alphabet),
    .block_stop(block_stop),
    .assign_group(assign_group[3]),
    .assign_start(assign_start),
    .assign_confirmed(assign_confirmed),
    .assign_table(assign_table),
    .assign_limits(assign_limits),
    .group_ready(group_ready[3]),
    .true_start_valid(true_start_valid[3]),
    .true_start(true_start),
    .end_valid(end_valid[3]),
    .end_position(end_position[87:66]),
    .replay_event(lane_replay[3]),
    .merge_read(merge_read[3]),
    .merge_address(merge_address[19:15]),
    .merge_here(merge_here[3]),
    .merge_word(merge_word),
    .merge_pop(merge_pop[3]),
    .result_data(result_data[183:138]),
    .result_write(result_write[3]),
    .result_address(result_address[19:15]),
    .result_word(result_word[183:138]),
    .result_written(result_written[27:21]),
    .head_valid(head_valid[3]),
    .head_confirmed(head_confirmed[3]),
    .head_first(head_first[27:21]),
    .head_done(head_done[3]),
    .head_end(head_end[27:21]),
    .head_eob(head_eob[3]),
    .head_error(head_error[19:15]),
    .head_prefix(head_prefix[19:15]),
    .head_streaming(head_streaming[3]),
    .store_symbols(store_symbols[575:432])
  );

  // Symbols and valid bits of the result words, for the merge
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      result_symbols[20*lane +: 20] = {result_data[46*lane + 44 +: 2], result_data[46*lane + 22 +: 9], result_data[46*lane +: 9]};
      write_symbols[20*lane +: 20] = {result_word[46*lane + 44 +: 2], result_word[46*lane + 22 +: 9], result_word[46*lane +: 9]};
    end
  end

  // Symbol merge

  symbol_merge #(
    .RANKS_PER_CYCLE(R)
  ) u_merge (
    .clk(clk),
    .rst(rst),
    .body_start(body_start),
    .block_stop(block_stop),
    .abort_request(abort_request),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_count(merge_count),
    .merge_symbols(merge_symbols),
    .merge_end(merge_end),
    .merge_error(merge_error),
    .selectors_exhausted(selectors_exhausted),
    .group_limit(group_limit),
    .head_valid(head_valid),
    .head_confirmed(head_confirmed),
    .head_first(head_first),
    .head_done(head_done),
    .head_end(head_end),
    .head_eob(head_eob),
    .head_error(head_error),
    .head_prefix(head_prefix),
    .head_streaming(head_streaming),
    .store_symbols(store_symbols),
    .result_written(result_written),
    .result_write(result_write),
    .result_address(result_address),
    .result_word(write_symbols),
    .result_data(result_symbols),
    .merge_read(merge_read),
    .merge_address(merge_address),
    .merge_here(merge_here),
    .merge_word(merge_word),
    .merge_pop(merge_pop)
  );

  // Back end

  run_counter #(
    .RANKS_PER_CYCLE(R)
  ) u_runs (
    .clk(clk),
    .rst(rst),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_count(merge_count),
    .merge_symbols(merge_symbols),
    .merge_end(merge_end),
    .merge_error(merge_error),
    .activate(activate),
    .active_level(active_level),
    .abort_request(abort_request),
    .run_overflow_event(run_overflow_event),
    .error_event_front(error_event_front),
    .runs_valid(runs_valid),
    .runs_ready(runs_ready),
    .runs_rank_valid(runs_rank_valid),
    .runs_run_valid(runs_run_valid),
    .runs_keep(runs_keep),
    .runs_rank(runs_rank),
    .runs_share(runs_share),
    .runs_second_below(runs_second_below),
    .runs_end(runs_end)
  );

  mtf_list #(
    .RANKS_PER_CYCLE(R)
  ) u_mtf (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .activate(activate),
    .active_list(active_list),
    .runs_valid(runs_valid),
    .runs_ready(runs_ready),
    .runs_rank_valid(runs_rank_valid),
    .runs_run_valid(runs_run_valid),
    .runs_keep(runs_keep),
    .runs_rank(runs_rank),
    .runs_share(runs_share),
    .runs_second_below(runs_second_below),
    .runs_end(runs_end),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_bytes(list_bytes),
    .list_count(list_count),
    .list_end(list_end)
  );

  byte_packer #(
    .RANKS_PER_CYCLE(R)
  ) u_packer (
    .clk(clk),
    .rst(rst),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_bytes(list_bytes),
    .list_count(list_count),
    .list_end(list_end),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_count(out_count),
    .out_last(out_last),
    .block_done(block_done)
  );

  // Register ring

  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .cfg_late_guess(cfg_late_guess),
    .cfg_margin(cfg_margin),
    .error_event({protocol_event, error_event_front[4:3], run_overflow_event, error_event_front[1:0]}),
    .replay_event(replay_event),
    .block_done(block_done)
  );

  // Scan chains are stitched in the layout, so the outputs are tied here.
  assign scan_out = '0;

endmodule
