// Merge slot probe

// Bound into taree by scripts/probe_bench.sh. Each cycle it charges the merge's unused issue slots to one cause,
// and it follows every speculative group from its guess to its outcome.
module merge_probe #(
  parameter int R = 2
) (
  input logic        clk,
  input logic        tbl_handshake,
  input logic        out_handshake,
  input logic        loader_write,
  input logic        merge_active,
  input logic        read_now,
  input logic [6:0]  read_count,
  input logic        prefix_now,
  input logic [3:0]  prefix_count,
  input logic        pair_now,
  input logic [6:0]  next_count,
  input logic        bypass_now,
  input logic [6:0]  bypass_count,
  input logic        finish_now,
  input logic        credit,
  input logic        group_open,
  input logic [6:0]  available,
  input logic [6:0]  word_rest,
  input logic        recorded,
  input logic        merge_ready,
  input logic        merge_valid,
  input logic [1:0]  lane,
  input logic [14:0] group,
  input logic [3:0]  assign_group,
  input logic        assign_confirmed,
  input logic [21:0] assign_start,
  input logic [3:0]  true_start_valid,
  input logic [21:0] true_start,
  input logic [3:0]  older_valid,
  input logic [3:0]  replaying,
  input logic [3:0]  miss_wait,
  input logic [3:0]  scan_active,
  input logic [3:0]  tail_wait,
  input logic [3:0]  confirmed,
  input logic [3:0]  group_valid,
  input logic [3:0]  trip_long,
  input logic [3:0]  long_next,
  input logic [3:0]  stall_check,
  input logic [3:0]  stall_space,
  input logic [3:0]  stall_bits,
  input logic [3:0]  stopped,
  input logic [3:0]  end_pending,
  input logic [3:0]  replayed,
  input logic [3:0]  store_full,
  input logic [3:0]  miss_now,
  input logic [3:0]  evaluate_miss,
  input logic [3:0]  before_start,
  input logic [3:0]  behind,
  input logic [3:0]  stop_hard,
  input logic [3:0]  rejoin_now,
  input logic [31:0] rejoin_prefix,
  input logic [3:0]  store_full_now,
  input logic [3:0]  store_stop_now,
  input logic [3:0]  evaluate_confirm,
  input logic [3:0]  scan_confirm,
  input logic [27:0] recorded_count,
  input logic [3:0]  at_start,
  input logic [3:0]  lane_running,
  input logic [3:0]  trip_issue,
  input logic [3:0]  miss_start,
  input logic [19:0] older_prefix,
  input logic [19:0] group_prefix,
  input logic [19:0] store_count,
  input logic [4:0]  prefix_left,
  input logic [14:0] next_group,
  input logic [3:0]  settle_now,
  input logic [3:0]  end_valid,
  input logic [3:0]  back_end_stall,
  input logic        scheduler_waits_selector,
  input logic        input_waits_space,
  input logic [3:0]  lane_waits_bits
);

  // causes, in the order of the budget table
  localparam int TABLE = 0;
  localparam int EDGE = 1;
  localparam int HALF = 2;
  localparam int LANE = 3;
  localparam int REPLAY = 4;
  localparam int LONG = 5;
  localparam int OUTPUT = 6;
  localparam int CAUSES = 7;

  string names [CAUSES] = '{"table loads", "block start and end", "half-filled result words",
                            "merge waiting on a lane", "merge waiting on a replay", "merge waiting on a long code",
                            "output backpressure"};

  longint cycle;
  longint start_cycle;
  longint last_out;
  longint lost [CAUSES];
  longint lost_at_out [CAUSES];
  longint issued;
  longint issued_at_out;
  longint lane_detail [8];
  longint lane_detail_at_out [8];
  bit started;
  bit block_open;

  // speculation records
  longint guesses;
  longint guess_error_sum;
  longint guess_error_square;
  longint guess_early;
  longint guess_late;
  longint guess_exact;
  longint outcome [8];
  longint miss_symbols_sum;
  longint miss_count;
  longint rejoin_store_sum;
  longint stall_check_cycles;
  longint stall_space_cycles;
  longint stall_bits_cycles;
  longint running_cycles;
  longint trip_cycles;
  logic [21:0] lane_guess [4];
  bit lane_guessed [4];

  int issued_now;
  int cause;
  int detail;
  int replay_detail;
  longint replay_split [3];
  longint replay_split_at_out [3];
  int merge_lane;

  always_comb begin
    issued_now = 0;
    if (prefix_now) begin
      issued_now = int'(prefix_count);
    end else if (read_now) begin
      issued_now = int'(read_count) + (pair_now ? int'(next_count) : 0);
    end else if (bypass_now) begin
      issued_now = int'(bypass_count);
    end
  end

  // charge the slots left empty this cycle
  always_comb begin
    merge_lane = int'(lane);
    detail = 7;
    replay_detail = 0;
    if (!merge_active) begin
      cause = loader_write ? TABLE : EDGE;
    end else if (!block_open) begin
      cause = EDGE;
    end else if (!credit || (merge_valid && !merge_ready)) begin
      cause = OUTPUT;
    end else if (issued_now > 0) begin
      if (read_now && available < word_rest && !older_valid[merge_lane]) begin
        cause = LANE;
        detail = 6;
      end else begin
        cause = HALF;
      end
    end else if (!older_valid[merge_lane] && (replaying[merge_lane] || miss_wait[merge_lane] || replayed[merge_lane])) begin
      cause = REPLAY;
      replay_detail = (replaying[merge_lane] || miss_wait[merge_lane]) ? 0 : (store_full[merge_lane] ? 2 : 1);
    end else if (!older_valid[merge_lane] && (trip_long[merge_lane] || long_next[merge_lane])) begin
      cause = LONG;
    end else begin
      cause = LANE;
      if (older_valid[merge_lane]) begin
        detail = 0;
      end else if (!confirmed[merge_lane] && !end_pending[merge_lane]) begin
        detail = 1;
      end else if (!confirmed[merge_lane] && (stall_check[merge_lane] || scan_active[merge_lane])) begin
        detail = 2;
      end else if (!confirmed[merge_lane]) begin
        detail = 3;
      end else if (tail_wait[merge_lane]) begin
        detail = 4;
      end else begin
        detail = 5;
      end
    end
  end

  string detail_names [8] = '{"older group waiting", "no true start yet", "compare or scan", "unconfirmed, chasing end",
                              "reading group end", "confirmed, decoding", "word half written", "-"};

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (tbl_handshake && !started) begin
      started <= 1'b1;
      start_cycle <= cycle;
    end
    if (prefix_now || read_now || bypass_now) begin
      block_open <= 1'b1;
    end
    if (!merge_active) begin
      block_open <= 1'b0;
    end
    if (started || tbl_handshake) begin
      issued <= issued + longint'(issued_now);
      lost[cause] <= lost[cause] + longint'(R - issued_now);
      if (cause == REPLAY) begin
        replay_split[replay_detail] <= replay_split[replay_detail] + longint'(R - issued_now);
      end
      if (cause == LANE) begin
        lane_detail[detail] <= lane_detail[detail] + longint'(R - issued_now);
      end
    end
    if (out_handshake) begin
      last_out <= cycle;
      lost_at_out <= lost;
      lane_detail_at_out <= lane_detail;
      replay_split_at_out <= replay_split;
      issued_at_out <= issued;
    end

    // lane states
    stall_check_cycles <= stall_check_cycles + longint'($countones(stall_check));
    stall_space_cycles <= stall_space_cycles + longint'($countones(stall_space));
    stall_bits_cycles <= stall_bits_cycles + longint'($countones(stall_bits));
    running_cycles <= running_cycles + longint'($countones(lane_running));
    trip_cycles <= trip_cycles + longint'($countones(trip_issue));
  end

  // follow each guessed group
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (assign_group[index]) begin
        lane_guessed[index] <= !assign_confirmed;
        lane_guess[index] <= assign_start;
        if (!assign_confirmed) begin
          guesses <= guesses + 1;
        end else begin
          outcome[0] <= outcome[0] + 1;
        end
      end
      if (true_start_valid[index] && lane_guessed[index] && !assign_group[index]) begin
        automatic longint error = longint'(signed'({1'b0, lane_guess[index]})) - longint'(signed'({1'b0, true_start}));
        guess_error_sum <= guess_error_sum + error;
        guess_error_square <= guess_error_square + error * error;
        if (error > 0) begin
          guess_late <= guess_late + 1;
        end else if (error < 0) begin
          guess_early <= guess_early + 1;
        end else begin
          guess_exact <= guess_exact + 1;
        end
      end
      if (evaluate_confirm[index]) begin
        outcome[at_start[index] ? 1 : 2] <= outcome[at_start[index] ? 1 : 2] + 1;
      end
      if (scan_confirm[index]) begin
        outcome[3] <= outcome[3] + 1;
      end
      if (evaluate_miss[index]) begin
        miss_count <= miss_count + 1;
        miss_symbols_sum <= miss_symbols_sum + longint'(recorded_count[7*index +: 7]);
        if (before_start[index]) begin
          outcome[4] <= outcome[4] + 1;
        end else if (!behind[index]) begin
          outcome[5] <= outcome[5] + 1;
        end else begin
          outcome[6] <= outcome[6] + 1;
        end
      end
      if (rejoin_now[index]) begin
        outcome[7] <= outcome[7] + 1;
        rejoin_store_sum <= rejoin_store_sum + longint'(rejoin_prefix[8*index +: 8]);
      end
    end
  end

  longint full_live_cycles;
  longint full_live_trips;
  longint full_live_space;
  longint full_live_bits;
  longint full_live_other;
  logic [3:0] full_live;
  assign full_live = store_full & confirmed & group_valid & ~older_valid;
  always_ff @(posedge clk) begin
    full_live_cycles <= full_live_cycles + longint'($countones(full_live));
    full_live_trips <= full_live_trips + longint'($countones(full_live & trip_issue));
    full_live_space <= full_live_space + longint'($countones(full_live & stall_space));
    full_live_bits <= full_live_bits + longint'($countones(full_live & stall_bits));
    full_live_other <= full_live_other + longint'($countones(full_live & ~lane_running));
  end

  longint back_end_cycles [4];
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      back_end_cycles[index] <= back_end_cycles[index] + longint'(back_end_stall[index]);
    end
  end

  longint selector_wait_cycles;
  longint space_wait_cycles;
  longint bits_wait_cycles;
  always_ff @(posedge clk) begin
    selector_wait_cycles <= selector_wait_cycles + longint'(scheduler_waits_selector);
    space_wait_cycles <= space_wait_cycles + longint'(input_waits_space);
    bits_wait_cycles <= bits_wait_cycles + longint'($countones(lane_waits_bits));
  end

  longint full_replays;
  longint miss_wait_cycles;
  longint replay_cycles;
  longint rejoin_cycles;
  longint full_cycles;
  longint miss_cycle [4];
  always_ff @(posedge clk) begin
    full_replays <= full_replays + longint'($countones(store_full_now));
    miss_wait_cycles <= miss_wait_cycles + longint'($countones(miss_wait));
    replay_cycles <= replay_cycles + longint'($countones(replaying));
    for (int index = 0; index < 4; index++) begin
      if (miss_now[index]) begin
        miss_cycle[index] <= cycle;
      end
      if (rejoin_now[index]) begin
        rejoin_cycles <= rejoin_cycles + cycle - miss_cycle[index];
      end
      if (store_full_now[index]) begin
        full_cycles <= full_cycles + cycle - miss_cycle[index];
      end
    end
  end

  // Replays behind a replayed group. A group's stored symbols count as held while the merge has not read them:
  // every one before the merge reaches the group, and the merge's remaining prefix while it reads it.
  logic [14:0] current_group [4];
  logic [14:0] older_group [4];
  int unsigned held_older [4];
  int unsigned held_current [4];
  longint behind_own;
  longint behind_own_unread;
  longint behind_other;
  longint behind_wait_cycles;
  longint behind_cycle [4];
  longint behind_delay_sum;
  bit behind_waiting [4];

  function automatic int unsigned held_symbols(logic [14:0] number, logic [4:0] stored);
    if (!merge_active || stored == 5'd0 || number < group) begin
      return 0;
    end
    if (number == group) begin
      return int'(prefix_left);
    end
    return int'(stored);
  endfunction

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      held_older[index] = older_valid[index] ? held_symbols(older_group[index], older_prefix[5*index +: 5]) : 0;
      held_current[index] = !group_valid[index] ? 0
                            : held_symbols(current_group[index], replaying[index] ? store_count[5*index +: 5] : group_prefix[5*index +: 5]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (assign_group[index]) begin
        older_group[index] <= current_group[index];
        current_group[index] <= next_group;
      end

      // count a miss behind the lane's own older replayed group, and the cycles until its replay starts
      if (miss_now[index] && older_valid[index] && older_prefix[5*index +: 5] != 5'd0) begin
        behind_own <= behind_own + 1;
        behind_cycle[index] <= cycle;
        behind_waiting[index] <= 1'b1;
        if (held_older[index] != 0) begin
          behind_own_unread <= behind_own_unread + 1;
        end
      end
      if (miss_start[index] && behind_waiting[index]) begin
        behind_waiting[index] <= 1'b0;
        behind_delay_sum <= behind_delay_sum + cycle - behind_cycle[index];
      end
      if (assign_group[index]) begin
        behind_waiting[index] <= 1'b0;
      end

      // count a replay that starts while an earlier group on another lane holds unread stored symbols
      if (miss_start[index]) begin
        automatic bit found = 1'b0;
        for (int other = 0; other < 4; other++) begin
          if (other != index && ((held_older[other] != 0 && older_group[other] < current_group[index])
                                 || (held_current[other] != 0 && current_group[other] < current_group[index]))) begin
            found = 1'b1;
          end
        end
        if (found) begin
          behind_other <= behind_other + 1;
        end
      end
    end
    behind_wait_cycles <= behind_wait_cycles + longint'($countones(miss_wait & older_valid & {older_prefix[19:15] != 5'd0, older_prefix[14:10] != 5'd0, older_prefix[9:5] != 5'd0, older_prefix[4:0] != 5'd0}));
  end

  // optional trace of group events for a comparison with the cycle model
  int trace;
  string trace_name;
  logic [14:0] lane_group [4];
  logic [14:0] merge_group_seen;
  bit merge_was_active;
  initial begin
    trace = 0;
    if ($value$plusargs("probe_trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
    end
  end

  always_ff @(posedge clk) begin
    if (trace != 0) begin
      for (int index = 0; index < 4; index++) begin
        if (assign_group[index]) begin
          lane_group[index] <= next_group;
          $fwrite(trace, "A %0d %0d\n", next_group, cycle);
        end
        if (true_start_valid[index] && !assign_group[index]) begin
          $fwrite(trace, "E %0d %0d\n", lane_group[index], cycle);
          $fwrite(trace, "R %0d %0d\n", lane_group[index], recorded_count[7*index +: 7]);
        end
        if (miss_now[index]) begin
          $fwrite(trace, "M %0d %0d\n", lane_group[index], cycle);
        end
        if (settle_now[index]) begin
          $fwrite(trace, "C %0d %0d\n", lane_group[index], cycle);
        end
        if (store_full_now[index]) begin
          $fwrite(trace, "F %0d %0d\n", lane_group[index], cycle);
        end
        if (end_valid[index]) begin
          $fwrite(trace, "N %0d %0d\n", lane_group[index], cycle);
        end
      end
      merge_was_active <= merge_active;
      if (merge_active && (!merge_was_active || group != merge_group_seen)) begin
        $fwrite(trace, "S %0d %0d\n", group, cycle);
      end
      merge_group_seen <= group;
      if (merge_active && !merge_was_active) begin
        $fwrite(trace, "B 0 %0d\n", cycle);
      end
    end
  end

  // optional record of each cycle's issue and cause, from the merge's first read of a block
  int issue_trace;
  string issue_trace_name;
  initial begin
    issue_trace = 0;
    if ($value$plusargs("probe_issue=%s", issue_trace_name)) begin
      issue_trace = $fopen(issue_trace_name, "w");
    end
  end

  always_ff @(posedge clk) begin
    if (issue_trace != 0 && merge_active && block_open) begin
      $fwrite(issue_trace, "%0d %0d %0d %0d\n", cycle, group, issued_now, cause);
    end
  end

  final begin
    automatic longint cycles = last_out - start_cycle + 1;
    automatic longint slots = longint'(R) * cycles;
    automatic real mean = guesses > 0 ? real'(guess_error_sum) / real'(guess_early + guess_late + guess_exact) : 0.0;
    automatic real spread = guesses > 0 ? $sqrt(real'(guess_error_square) / real'(guess_early + guess_late + guess_exact) - mean * mean) : 0.0;
    $display("PROBE cycles %0d, symbols issued %0d, rate %0.4f", cycles, issued_at_out, real'(issued_at_out) / real'(cycles));
    for (int index = 0; index < CAUSES; index++) begin
      $display("PROBE lost %-36s %6.2f%% (%0d slots)", names[index], 100.0 * real'(lost_at_out[index]) / real'(slots), lost_at_out[index]);
    end
    for (int index = 0; index < 7; index++) begin
      $display("PROBE   lane wait %-28s %6.2f%%", detail_names[index], 100.0 * real'(lane_detail_at_out[index]) / real'(slots));
    end
    $display("PROBE   replay wait: miss or store phase %0.2f%%, after a rejoin %0.2f%%, after a full store %0.2f%%",
             100.0 * real'(replay_split_at_out[0]) / real'(slots), 100.0 * real'(replay_split_at_out[1]) / real'(slots),
             100.0 * real'(replay_split_at_out[2]) / real'(slots));
    $display("PROBE guessed groups %0d, exact-start groups %0d", guesses, outcome[0]);
    $display("PROBE guess minus true start: mean %0.1f bits, deviation %0.1f, early %0d, late %0d, exact %0d", mean, spread, guess_early, guess_late, guess_exact);
    $display("PROBE confirmed at the start %0d, at a recorded end or the pointer %0d, by a scan %0d", outcome[1], outcome[2], outcome[3]);
    $display("PROBE misses: guess late %0d, lane stopped short %0d, boundary passed %0d, symbols recorded at a miss %0.1f",
             outcome[4], outcome[5], outcome[6], miss_count > 0 ? real'(miss_symbols_sum) / real'(miss_count) : 0.0);
    $display("PROBE rejoins %0d (mean prefix %0.2f), full replays %0d", outcome[7],
             outcome[7] > 0 ? real'(rejoin_store_sum) / real'(outcome[7]) : 0.0, full_replays);
    $display("PROBE miss to rejoin %0.2f cycles, miss to full store %0.2f cycles, store wait %0d lane cycles, replaying %0d",
             real'(rejoin_cycles) / real'(outcome[7]), real'(full_cycles) / real'(full_replays), miss_wait_cycles, replay_cycles);
    $display("PROBE scheduler waiting on a selector %0d cycles, input held for window space %0d cycles, lanes waiting on body words beyond the input %0d lane cycles",
             selector_wait_cycles, space_wait_cycles, bits_wait_cycles);
    $display("PROBE after a full store: %0d lane cycles, %0d trips, %0d space stalls, %0d bit stalls, %0d not running",
             full_live_cycles, full_live_trips, full_live_space, full_live_bits, full_live_other);
    $display("PROBE back end stalls: run counter %0d, list %0d, packer %0d, output port %0d cycles",
             back_end_cycles[0], back_end_cycles[1], back_end_cycles[2], back_end_cycles[3]);
    $display("PROBE replay behind a replayed group: %0d misses behind the lane's own older group (%0d with its stored symbols unread), held %0d lane cycles, %0.1f cycles from miss to replay, %0d replays started while an earlier group on another lane held unread stored symbols",
             behind_own, behind_own_unread, behind_wait_cycles, behind_own > 0 ? real'(behind_delay_sum) / real'(behind_own) : 0.0, behind_other);
    $display("PROBE lane cycles: running %0d, trips %0d, compare stalls %0d, space stalls %0d, bit stalls %0d",
             running_cycles, trip_cycles, stall_check_cycles, stall_space_cycles, stall_bits_cycles);
  end

endmodule
