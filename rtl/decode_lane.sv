// Decode lane

module decode_lane (
  input  logic         clk,
  input  logic         rst,

  // table loader
  input  logic         table_write,
  input  logic         table_read,
  input  logic [7:0]   table_index,
  input  logic [255:0] table_row_a,
  input  logic [63:0]  table_row_b,
  input  logic         table_write_a,
  input  logic         table_write_b,
  output logic [255:0] table_read_a,
  output logic [63:0]  table_read_b,

  // input stage
  input  logic         window_write,
  input  logic [6:0]   window_address,
  input  logic [63:0]  window_data,
  input  logic         bypass_valid,
  input  logic [15:0]  bypass_index,
  input  logic [63:0]  bypass_data,
  input  logic [15:0]  words_written,
  input  logic         body_complete,
  input  logic [15:0]  last_index,
  output logic [15:0]  lane_oldest,

  // active block
  input  logic [8:0]   active_alphabet,
  input  logic         block_stop,

  // group scheduler
  input  logic         assign_group,
  input  logic [21:0]  assign_start,
  input  logic         assign_confirmed,
  input  logic [2:0]   assign_table,
  input  logic [383:0] assign_limits,
  output logic         group_ready,
  input  logic         true_start_valid,
  input  logic [21:0]  true_start,
  output logic         end_valid,
  output logic [21:0]  end_position,
  output logic         replay_event,

  // symbol merge
  input  logic         merge_read,
  input  logic [4:0]   merge_address,
  input  logic         merge_here,
  input  logic [5:0]   merge_word,
  input  logic         merge_pop,
  output logic [45:0]  result_data,
  output logic         result_write,
  output logic [4:0]   result_address,
  output logic [45:0]  result_word,
  output logic [6:0]   result_written,
  output logic         head_valid,
  output logic         head_confirmed,
  output logic [6:0]   head_first,
  output logic         head_done,
  output logic [6:0]   head_end,
  output logic         head_eob,
  output logic [4:0]   head_error,
  output logic [4:0]   head_prefix,
  output logic         head_streaming,
  output logic [143:0] store_symbols
);

  localparam logic [6:0] GROUP_SYMBOLS = 7'd50;
  localparam logic [6:0] SPECULATIVE_SYMBOLS = 7'd64;
  localparam logic [6:0] STORE_SYMBOLS = 7'd16;
  localparam int RECORDED_ENDS = 24;
  localparam logic [4:0] ERROR_INVALID_CODE = 5'b00001;
  localparam logic [4:0] ERROR_BAD_SYMBOL = 5'b00010;
  localparam logic [4:0] ERROR_NO_END = 5'b01000;

  // group being decoded
  logic         group_valid;
  logic         confirmed;
  logic         group_done;
  logic         group_eob;
  logic [4:0]   group_error;
  logic [21:0]  group_start;
  logic [6:0]   group_first;
  logic [6:0]   confirmed_first;
  logic [6:0]   group_end;
  logic [6:0]   decoded;
  logic [6:0]   written;
  logic [21:0]  pointer;
  logic         stop_cap;
  logic         stop_hard;
  logic         stop_eob;
  logic [4:0]   stop_error;
  logic [5:0]   table_select;
  logic [11:0][20:0] limit_value;
  logic [11:0][10:0] limit_offset;

  // older group, decoded and waiting for the merge
  logic         older_valid;
  logic [6:0]   older_first;
  logic [6:0]   older_end;
  logic [4:0]   older_prefix;

  // replay store and the ends of the first recorded symbols
  logic         miss_wait;
  logic         replaying;
  logic [4:0]   store_count;
  logic [4:0]   store_safe;
  logic [15:0][8:0] store_symbol;
  logic [4:0]   prefix;
  logic [21:0]  resume_pointer;
  logic         resume_hard;
  logic         resume_eob;
  logic [4:0]   resume_error;
  logic [RECORDED_ENDS-1:0][12:0] recorded_end;

  // trip in flight
  logic         trip_pending;
  logic         trip_long;
  logic         trip_cancel;
  logic         long_next;
  logic [11:0]  long_select;
  logic [19:0]  long_window;
  logic [2:0]   trip_field;
  logic [21:0]  code_start;
  logic [19:0]  peek_window;
  logic [4:0]   room;
  logic         at_end;
  logic         one_left;
  logic         two_left;

  // entry register
  logic         retire_valid;
  logic         retire_long;
  logic         retire_at_end;
  logic         retire_entry_valid;
  logic         retire_escape;
  logic         retire_long_found;
  logic         retire_long_room;
  logic [8:0]   retire_symbol_0;
  logic [3:0]   retire_length_0;
  logic [8:0]   retire_symbol_1;
  logic [3:0]   retire_length_1;
  logic         retire_pair;
  logic [1:0]   retire_bound;
  logic [21:0]  retire_pointer;
  logic         retire_one_left;
  logic         retire_two_left;
  logic         retire_fits_0;
  logic         retire_bad_0;
  logic         retire_eob_0;
  logic         retire_bad_1;
  logic         retire_eob_1;

  // bit buffer
  logic [2:0][63:0] buffer_word;
  logic [2:0]   buffer_valid;
  logic [15:0]  buffer_base;
  logic         ahead;
  logic         window_pending;
  logic [15:0]  window_pending_index;

  // result writes
  logic         write_b_valid;
  logic [4:0]   write_b_address;
  logic [21:0]  write_b_data;
  logic [6:0]   write_b_count;
  logic [21:0]  partial;

  // predecessor end and its resolution
  logic         end_pending;
  logic [21:0]  end_target;
  logic         end_fresh;
  logic [21:0]  middle_end;
  logic         middle_valid;
  logic         scan_active;
  logic [6:0]   scan_next;
  logic         scan_pending;
  logic [6:0]   scan_base;
  logic         tail_wait;
  logic         tail_pending;
  logic [6:0]   tail_index;

  // result buffer write port and block clear
  logic         port_write;
  logic [4:0]   port_address;
  logic [45:0]  port_word;
  logic         clear;

  // macro ports
  logic         bank_a_enable;
  logic         bank_a_write;
  logic [7:0]   bank_a_address;
  logic [255:0] bank_a_data;
  logic         bank_b_enable;
  logic         bank_b_write;
  logic [7:0]   bank_b_address;
  logic [63:0]  bank_b_data;
  logic         window_read;
  logic [6:0]   window_read_address;
  logic [63:0]  window_read_data;
  logic         result_read;
  logic [4:0]   result_read_address;

  // Peek stage

  // select the bits at the pointer
  // The buffer shifts a cycle after the pointer crosses into its next word, so the peek may start in word 1.
  logic [82:0]  window_bits;
  logic [50:0]  shift_32;
  logic [34:0]  shift_16;
  logic [26:0]  shift_8;
  logic [22:0]  shift_4;
  logic [20:0]  shift_2;
  logic [19:0]  long_bits;
  logic [7:0]   peek_index;

  // keep the 83 bits that a 20-bit peek can reach, then shift by the bit offset in stages
  assign window_bits = ahead ? {buffer_word[1], buffer_word[2][63:45]} : {buffer_word[0], buffer_word[1][63:45]};
  assign shift_32 = pointer[5] ? window_bits[50:0] : window_bits[82:32];
  assign shift_16 = pointer[4] ? shift_32[34:0] : shift_32[50:16];
  assign shift_8 = pointer[3] ? shift_16[26:0] : shift_16[34:8];
  assign shift_4 = pointer[2] ? shift_8[22:0] : shift_8[26:4];
  assign shift_2 = pointer[1] ? shift_4[20:0] : shift_4[22:2];
  assign long_bits = pointer[0] ? shift_2[19:0] : shift_2[20:1];
  assign peek_index = long_bits[19:12];

  // explicit stall conditions
  logic         stopped;
  logic         running;
  logic         bits_ready;
  logic [5:0]   tail_word;
  logic [6:0]   used;
  logic         space_ready;
  logic         trip_issue;
  logic         stall_bits;
  logic         stall_space;

  assign stopped = stop_cap | stop_hard;
  assign running = group_valid & !group_done & !stopped & !miss_wait & !scan_active & !tail_wait & !tail_pending;
  logic         words_present;

  assign words_present = ahead ? (buffer_valid[1] & ((pointer[5:0] <= 6'd44) | buffer_valid[2])) : (buffer_valid[0] & ((pointer[5:0] <= 6'd44) | buffer_valid[1]));
  assign bits_ready = long_next | words_present;

  // count the symbols left before the group, speculation or store limit, with the entry being retired
  logic [1:0]   retiring;
  logic [6:0]   symbols_counted;
  logic [6:0]   symbols_left;

  assign retiring = retire_valid ? retire_bound : 2'd0;

  always_comb begin
    if (replaying) begin
      symbols_counted = {2'd0, store_count} + {5'd0, retiring};
      symbols_left = STORE_SYMBOLS - symbols_counted;
    end else if (confirmed) begin
      symbols_counted = decoded - confirmed_first + {2'd0, prefix} + {5'd0, retiring};
      symbols_left = GROUP_SYMBOLS - symbols_counted;
    end else begin
      symbols_counted = decoded - group_first + {5'd0, retiring};
      symbols_left = SPECULATIVE_SYMBOLS - symbols_counted;
    end
  end

  always_comb begin
    if (merge_here) begin
      tail_word = merge_word;
    end else if (older_valid) begin
      tail_word = older_first[6:1];
    end else if (group_valid && confirmed) begin
      tail_word = confirmed_first[6:1];
    end else if (group_valid) begin
      tail_word = group_first[6:1];
    end else begin
      tail_word = decoded[6:1];
    end
  end

  // A word is written whole, so space is counted from the start of the tail word.
  assign used = decoded + {5'd0, retiring} - {tail_word, 1'b0};
  assign space_ready = replaying | (used <= 7'd62) | ((used == 7'd63) & (symbols_left == 7'd1));

  // A lane that holds its predecessor's end compares it after every retired entry before the next peek.
  logic         evaluate;
  logic         store_evaluate;
  logic         store_pending;
  logic         checked;
  logic         need_check;
  logic         check_now;
  logic         stall_check;

  // The flag of the last compare clears only after the retiring entry, so a retire owes a compare too.
  assign need_check = end_pending & !confirmed & !replaying & (!checked | retire_valid) & !long_next;
  assign check_now = evaluate;
  assign stall_check = running & !trip_pending & need_check & !check_now;

  assign trip_issue = running & !trip_pending & bits_ready & space_ready & !stall_check;
  assign stall_bits = running & !trip_pending & !bits_ready;
  assign stall_space = running & !trip_pending & bits_ready & !space_ready;

  // measure the bits left in the body
  logic [21:0]  body_end;
  logic [21:0]  body_distance;

  assign body_end = {last_index + 16'd1, 6'd0};
  assign body_distance = body_end - pointer;


  // Decode stage

  // select the page of the group table
  logic [38:0]  short_entry;

  always_comb begin
    short_entry = '0;
    for (int page = 0; page < 6; page++) begin
      if (table_select[page]) begin
        short_entry = short_entry | bank_a_data[39*page +: 39];
      end
    end
  end

  logic         entry_valid;
  logic         entry_escape;
  logic [8:0]   symbol_0;
  logic [3:0]   length_0;
  logic [8:0]   symbol_1;
  logic [3:0]   length_1;

  assign entry_valid = short_entry[0];
  assign entry_escape = short_entry[1];
  assign symbol_0 = short_entry[10:2];
  assign length_0 = short_entry[14:11];
  assign symbol_1 = short_entry[23:15];
  assign length_1 = short_entry[27:24];

  // select the long-code symbol from page 6 or 7
  logic [35:0]  long_entry;
  logic [8:0]   long_symbol;

  assign long_entry = trip_field[2] ? {bank_b_data[52:39], bank_a_data[255:234]} : bank_b_data[35:0];

  always_comb begin
    case (trip_field[1:0])
      2'd0: long_symbol = long_entry[8:0];
      2'd1: long_symbol = long_entry[17:9];
      2'd2: long_symbol = long_entry[26:18];
      default: long_symbol = long_entry[35:27];
    endcase
  end

  // compare the peeked 20 bits with the group table limits, from registers while the table is read
  logic [11:0]  below_limit;
  logic [11:0]  long_first;
  logic         long_found;
  logic [4:0]   long_length;

  always_comb begin
    for (int length = 0; length < 12; length++) begin
      below_limit[length] = {1'b0, peek_window} < limit_value[length];
    end
  end

  assign long_first = below_limit & (~below_limit + 12'd1);
  assign long_found = |below_limit;

  always_comb begin
    long_length = '0;
    for (int length = 0; length < 12; length++) begin
      if (long_first[length]) begin
        long_length = long_length | 5'(length + 9);
      end
    end
  end

  // form the slot, and move the pointer past the long code, in the peek stage of the long-code trip
  logic [10:0]  long_code;
  logic [10:0]  long_offset;
  logic [10:0]  long_slot;
  logic [4:0]   long_advance;
  logic [6:0]   long_sum;
  logic [21:0]  pointer_long;

  always_comb begin
    long_code = '0;
    long_offset = '0;
    long_advance = '0;
    for (int length = 0; length < 12; length++) begin
      if (long_select[length]) begin
        long_code = long_code | 11'(long_window >> (11 - length));
        long_offset = long_offset | limit_offset[length];
        long_advance = long_advance | 5'(length + 9);
      end
    end
  end

  assign long_slot = long_code + long_offset;
  assign long_sum = {1'b0, pointer[5:0]} + {2'd0, long_advance};
  assign pointer_long = {long_sum[6] ? pointer[21:6] + 16'd1 : pointer[21:6], long_sum[5:0]};

  // compare the symbols with the alphabet here, so that the retire stage only combines flags
  logic [8:0]   alphabet_last;
  logic [8:0]   first_symbol;

  assign alphabet_last = active_alphabet - 9'd1;
  assign first_symbol = trip_long ? long_symbol : symbol_0;

  // advance the pointer, leaving symbol checks to the retire stage
  logic [4:0]   pair_length;
  logic         pair_fits;
  logic         short_found;
  logic         escape_found;
  logic [1:0]   take_bound;

  assign pair_length = {1'b0, length_0} + {1'b0, length_1};
  // The second symbol is left to the next trip when the first fills the group, the speculation limit or the replay store.
  assign pair_fits = (length_1 != 4'd0) & !one_left & (pair_length <= room);
  assign short_found = !trip_long & !at_end & entry_valid & !entry_escape;
  // An escape whose code has no length or no room stops at retire, which cancels the long-code trip.
  assign escape_found = !trip_long & !at_end & entry_valid & entry_escape;

  always_comb begin
    if (trip_long) begin
      take_bound = 2'd1;
    end else if (short_found) begin
      take_bound = pair_fits ? 2'd2 : 2'd1;
    end else begin
      take_bound = 2'd0;
    end
  end

  // form each possible offset in parallel and select it at the end, because this is the loop's path
  logic [6:0]   first_offset;
  logic [6:0]   pair_offset;
  logic [6:0]   advanced_sum;
  logic [15:0]  word_following;
  logic [21:0]  pointer_decoded;
  logic         crossed;
  logic         trip_done;

  assign first_offset = {1'b0, pointer[5:0]} + {3'd0, length_0};
  assign pair_offset = {1'b0, pointer[5:0]} + {3'd0, length_0} + {3'd0, length_1};

  always_comb begin
    if (short_found && pair_fits) begin
      advanced_sum = pair_offset;
    end else if (short_found) begin
      advanced_sum = first_offset;
    end else begin
      advanced_sum = {1'b0, pointer[5:0]};
    end
  end

  assign word_following = pointer[21:6] + 16'd1;
  assign pointer_decoded = {advanced_sum[6] ? word_following : pointer[21:6], advanced_sum[5:0]};
  assign crossed = advanced_sum[6];
  assign trip_done = trip_pending & !trip_cancel;

  // Retire stage


  // check the symbols of the entry
  logic [1:0]   take;
  logic         stop_found;
  logic         stop_found_eob;
  logic [4:0]   stop_found_error;
  logic         stop_after_first;

  always_comb begin
    take = 2'd0;
    stop_found = 1'b0;
    stop_found_eob = 1'b0;
    stop_found_error = '0;
    stop_after_first = 1'b0;
    if (retire_long) begin
      if (retire_bad_0) begin
        stop_found = 1'b1;
        stop_found_error = ERROR_BAD_SYMBOL;
      end else if (retire_eob_0) begin
        stop_found = 1'b1;
        stop_found_eob = 1'b1;
      end else begin
        take = 2'd1;
      end
    end else if (retire_at_end) begin
      stop_found = 1'b1;
      stop_found_error = ERROR_NO_END;
    end else if (!retire_entry_valid) begin
      stop_found = 1'b1;
      stop_found_error = ERROR_INVALID_CODE;
    end else if (retire_escape) begin
      if (!retire_long_found) begin
        stop_found = 1'b1;
        stop_found_error = ERROR_INVALID_CODE;
      end else if (!retire_long_room) begin
        stop_found = 1'b1;
        stop_found_error = ERROR_NO_END;
      end
    end else if (retire_length_0 == 4'd0) begin
      stop_found = 1'b1;
      stop_found_error = ERROR_INVALID_CODE;
    end else if (!retire_fits_0) begin
      stop_found = 1'b1;
      stop_found_error = ERROR_NO_END;
    end else if (retire_bad_0) begin
      stop_found = 1'b1;
      stop_found_error = ERROR_BAD_SYMBOL;
    end else if (retire_eob_0) begin
      stop_found = 1'b1;
      stop_found_eob = 1'b1;
    end else begin
      take = 2'd1;
      if (retire_pair) begin
        if (retire_bad_1) begin
          stop_found = 1'b1;
          stop_found_error = ERROR_BAD_SYMBOL;
          stop_after_first = 1'b1;
        end else if (retire_eob_1) begin
          stop_found = 1'b1;
          stop_found_eob = 1'b1;
          stop_after_first = 1'b1;
        end else begin
          take = 2'd2;
        end
      end
    end
  end

  // symbol ends and the position of a stop
  logic [6:0]   first_sum;
  logic [15:0]  retire_word_following;
  logic [21:0]  end_first;
  logic [12:0]  end_second;
  logic [21:0]  stop_position;

  assign retire_word_following = retire_pointer[21:6] + 16'd1;
  assign first_sum = {1'b0, retire_pointer[5:0]} + {3'd0, retire_long ? 4'd0 : retire_length_0};
  assign end_first = {first_sum[6] ? retire_word_following : retire_pointer[21:6], first_sum[5:0]};
  assign end_second = end_first[12:0] + {9'd0, retire_length_1};
  assign stop_position = retire_long ? code_start : (stop_after_first ? end_first : retire_pointer);

  // pack the result words
  logic [21:0]  content_first;
  logic [21:0]  content_second;
  logic [45:0]  word_a;
  logic [45:0]  word_b;
  logic [6:0]   decoded_after;
  logic         limit_hit;
  logic         retire_end;
  logic         retire_write;

  assign content_first = {end_first[12:0], retire_symbol_0};
  assign content_second = {end_second, retire_symbol_1};
  assign word_a = decoded[0] ? {2'b11, content_first, partial} : {take[1], 1'b1, take[1] ? content_second : 22'd0, content_first};
  assign word_b = {2'b01, 22'd0, write_b_data};
  assign decoded_after = decoded + {5'd0, take};
  assign limit_hit = (take == 2'd1 && retire_one_left) || (take == 2'd2 && retire_two_left);
  assign retire_end = retire_valid & (stop_found | limit_hit);
  assign retire_write = retire_valid & !replaying & (take != 2'd0);

  // Resolution of the predecessor end

  logic [21:0]  from_start;
  logic [21:0]  from_pointer;
  logic         before_start;
  logic         at_start;
  logic         at_pointer;
  logic         at_middle;
  logic         behind;
  logic         evaluate_miss;
  logic         evaluate_confirm;
  logic         evaluate_scan;
  logic [6:0]   evaluate_index;

  assign from_start = end_target - group_start;
  assign from_pointer = end_target - pointer;
  assign evaluate = end_pending & group_valid & !confirmed & !replaying & !miss_wait & !trip_pending & !retire_valid & !long_next & !scan_active;
  assign before_start = end_fresh & from_start[21];
  assign at_start = end_fresh & (from_start == 22'd0);
  assign at_pointer = from_pointer == 22'd0;
  assign at_middle = middle_valid & (end_target == middle_end);
  assign behind = from_pointer[21];

  // match the end against the recorded ends held in flops, and scan the result buffer only beyond them
  logic [6:0]   recorded_count;
  logic [12:0]  probe;
  logic [RECORDED_ENDS-1:0] probe_hits;
  logic [6:0]   probe_index;
  logic         at_recorded;
  logic [12:0]  target_offset;
  logic [12:0]  last_recorded_offset;
  logic         beyond_recorded;
  logic         matched;

  assign recorded_count = decoded - group_first;

  // The same comparators check the end before a replay and the last replayed end during it.
  assign probe = replaying ? pointer[12:0] : end_target[12:0];

  always_comb begin
    probe_index = group_first;
    for (int index = RECORDED_ENDS - 1; index >= 0; index--) begin
      probe_hits[index] = (7'(index) < recorded_count) & (recorded_end[index] == probe);
      if (probe_hits[index]) begin
        probe_index = group_first + 7'(index + 1);
      end
    end
  end

  assign at_recorded = end_fresh & (|probe_hits);
  assign target_offset = end_target[12:0] - group_start[12:0];
  assign last_recorded_offset = recorded_end[RECORDED_ENDS-1] - group_start[12:0];
  assign beyond_recorded = (recorded_count > 7'(RECORDED_ENDS)) & (target_offset > last_recorded_offset);
  assign matched = at_start | at_recorded | at_pointer | at_middle;

  assign evaluate_confirm = evaluate & !before_start & matched;
  assign evaluate_miss = evaluate & (before_start | (!matched & ((behind & !(end_fresh & beyond_recorded)) | (!behind & stopped))));
  assign evaluate_scan = evaluate & !before_start & !matched & behind & end_fresh & beyond_recorded;

  always_comb begin
    if (at_start) begin
      evaluate_index = group_first;
    end else if (at_recorded) begin
      evaluate_index = probe_index;
    end else if (at_pointer) begin
      evaluate_index = decoded;
    end else begin
      evaluate_index = decoded - 7'd1;
    end
  end

  // scan the recorded ends in the result buffer
  logic         drained;
  logic         scan_more;
  logic         scan_issue;
  logic         tail_issue;

  assign drained = !retire_valid & !write_b_valid;
  assign scan_more = (scan_next - group_first) < (decoded - group_first);
  assign scan_issue = scan_active & drained & !merge_read & scan_more;
  assign tail_issue = tail_wait & drained & !merge_read & !scan_issue;

  logic [12:0]  target_relative;
  logic [12:0]  relative_0;
  logic [12:0]  relative_1;
  logic         inside_0;
  logic         inside_1;
  logic         last_word;
  logic         match_0;
  logic         match_1;
  logic         past_0;
  logic         past_1;
  logic         scan_confirm;
  logic         scan_miss;
  logic [6:0]   scan_index;

  assign target_relative = end_target[12:0] - group_start[12:0];
  assign relative_0 = result_data[21:9] - group_start[12:0];
  assign relative_1 = result_data[43:31] - group_start[12:0];
  assign inside_0 = (scan_base - group_first) < (decoded - group_first);
  assign inside_1 = (scan_base + 7'd1 - group_first) < (decoded - group_first);
  assign last_word = (scan_base + 7'd2 - group_first) >= (decoded - group_first);
  assign match_0 = inside_0 & (relative_0 == target_relative);
  assign match_1 = inside_1 & (relative_1 == target_relative);
  assign past_0 = inside_0 & (relative_0 > target_relative);
  assign past_1 = inside_1 & (relative_1 > target_relative);
  assign scan_confirm = scan_pending & (match_0 | (!past_0 & match_1));
  assign scan_miss = scan_pending & !scan_confirm & (past_0 | past_1 | last_word);
  assign scan_index = match_0 ? scan_base + 7'd1 : scan_base + 7'd2;

  // A miss waits until an older group no longer needs the replay store.
  logic         miss_now;
  logic         store_free;
  logic         miss_start;

  assign miss_now = evaluate_miss | scan_miss;
  assign store_free = !older_valid | (older_prefix == 5'd0);
  assign miss_start = miss_wait & store_free & !trip_pending;

  // compare the last replayed ends with the start and the recorded ends
  logic         middle_start;
  logic         pointer_start;
  logic [RECORDED_ENDS-1:0] middle_hits;
  logic [6:0]   middle_index;
  logic         middle_match;
  logic         pointer_match;
  logic         rejoin_now;
  logic [6:0]   rejoin_index;
  logic [4:0]   rejoin_prefix;
  logic         store_stop_now;
  logic         store_full_now;

  // The replayed ends are compared in the cycle after they retire, while the next trip is decoded.
  assign store_evaluate = replaying & store_pending;
  assign middle_start = middle_end[12:0] == group_start[12:0];
  assign pointer_start = pointer[12:0] == group_start[12:0];

  always_comb begin
    middle_index = group_first;
    for (int index = RECORDED_ENDS - 1; index >= 0; index--) begin
      middle_hits[index] = (7'(index) < recorded_count) & (recorded_end[index] == middle_end[12:0]);
      if (middle_hits[index]) begin
        middle_index = group_first + 7'(index + 1);
      end
    end
  end

  assign middle_match = middle_valid & (middle_start | (|middle_hits));
  assign pointer_match = pointer_start | (|probe_hits);
  assign rejoin_now = store_evaluate & (middle_match | pointer_match);
  assign rejoin_index = middle_match ? middle_index : probe_index;
  assign rejoin_prefix = middle_match ? store_count - 5'd1 : store_count;
  assign store_stop_now = store_evaluate & !rejoin_now & stop_hard;
  assign store_full_now = store_evaluate & !rejoin_now & !stop_hard & stop_cap;

  // settle the group at a confirmation or a rejoin
  logic         settle_now;
  logic [6:0]   settle_index;
  logic [4:0]   settle_prefix;
  logic         settle_hard;
  logic         settle_eob;
  logic [4:0]   settle_error;
  logic [6:0]   settle_count;

  assign settle_now = evaluate_confirm | scan_confirm | rejoin_now;
  assign settle_index = rejoin_now ? rejoin_index : (scan_confirm ? scan_index : evaluate_index);
  assign settle_prefix = rejoin_now ? rejoin_prefix : 5'd0;
  assign settle_hard = rejoin_now ? resume_hard : stop_hard;
  assign settle_eob = rejoin_now ? resume_eob : stop_eob;
  assign settle_error = rejoin_now ? resume_error : stop_error;
  assign settle_count = decoded - settle_index + {2'd0, settle_prefix};

  // Each event that settles, replays or stops the lane cancels the trip in flight
  logic         trip_halt;

  assign trip_halt = settle_now | evaluate_scan | miss_now | store_stop_now | store_full_now | retire_end;

  // true end of a group settled with 50 symbols already decoded
  logic [6:0]   recorded_tail;
  logic [12:0]  tail_relative;
  logic [21:0]  tail_position;

  assign recorded_tail = GROUP_SYMBOLS - 7'd1 - {2'd0, settle_prefix};
  assign tail_relative = (tail_index[0] ? result_data[43:31] : result_data[21:9]) - group_start[12:0];
  assign tail_position = group_start + {9'd0, tail_relative};

  // Result buffer port

  // A merge read of the word being written takes the write data instead of the buffer.
  logic         forward_hit;
  logic         forward_valid;
  logic [45:0]  forward_word;
  logic [45:0]  buffer_data;

  // The merge only reads halves already written, and a retiring entry rewrites its word with the written half
  // unchanged, so the hit is decided from registers whether or not the entry takes a symbol.
  logic         forward_retire;
  logic         forward_second;

  assign forward_retire = retire_valid & !replaying & (decoded[5:1] == merge_address);
  assign forward_second = write_b_valid & (write_b_address == merge_address);
  assign forward_hit = merge_read & (forward_retire | forward_second);
  assign result_read = (merge_read & !forward_hit) | scan_issue | tail_issue;
  // Bit 44 is set in every word written, so the bypass gives it as a constant.
  assign result_data = forward_valid ? {forward_word[45], 1'b1, forward_word[43:0]} : buffer_data;

  always_comb begin
    if (merge_read) begin
      result_read_address = merge_address;
    end else if (scan_issue) begin
      result_read_address = scan_next[5:1];
    end else begin
      result_read_address = tail_index[5:1];
    end
  end

  // A group settled after more than 50 symbols may hold symbols of the next group, so the merge sees at most 50.
  logic [6:0]   written_count;
  logic [6:0]   recorded_limit;
  logic [6:0]   merge_limit;

  assign written_count = written - confirmed_first + {2'd0, prefix};
  assign recorded_limit = GROUP_SYMBOLS - {2'd0, prefix};
  assign merge_limit = (written_count > GROUP_SYMBOLS) ? confirmed_first + recorded_limit : written;
  // write a retired entry at once, and the second word of a pair that crosses words a cycle later

  assign port_write = retire_write | write_b_valid;
  assign port_address = write_b_valid ? write_b_address : decoded[5:1];
  assign port_word = write_b_valid ? word_b : word_a;
  // The merge never takes the bypass from a replaying group, so its write view leaves out the replay state.
  assign result_write = ((retire_valid & (take != 2'd0)) | write_b_valid) & !tail_wait & !tail_pending;
  assign result_address = port_address;
  assign result_word = port_word;

  // Merge view of the oldest group

  // The view is registered, so the merge sees each change a cycle late and never early.
  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
      head_confirmed <= 1'b0;
      head_done <= 1'b0;
      head_prefix <= '0;
      head_streaming <= 1'b0;
    end else begin
      head_valid <= older_valid | group_valid;
      head_confirmed <= older_valid | confirmed;
      head_done <= older_valid | (group_done & drained);
      head_prefix <= older_valid ? older_prefix : (confirmed ? prefix : (replaying ? store_safe : 5'd0));
      head_streaming <= !older_valid & replaying;
    end
  end

  always_ff @(posedge clk) begin
    head_first <= older_valid ? older_first : confirmed_first;
    head_end <= older_valid ? older_end : group_end;
    head_eob <= !older_valid & group_eob;
    head_error <= older_valid ? 5'd0 : group_error;
    result_written <= merge_limit;
    forward_word <= write_b_valid ? word_b : word_a;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= forward_hit;
    end
  end

  assign store_symbols = store_symbol;

  logic         group_terminal;

  assign group_terminal = group_eob | (group_error != 5'd0);
  assign group_ready = drained & !older_valid & (!group_valid | (group_done & !group_terminal & !end_valid));

  // Oldest window word still needed

  logic [15:0]  start_word;
  logic [15:0]  target_word;
  logic [15:0]  need_word;
  logic [15:0]  need_ahead;

  assign start_word = group_start[21:6];
  assign target_word = end_target[21:6];

  always_comb begin
    if (group_done && !group_terminal) begin
      need_word = end_position[21:6];
    end else if ((end_pending || miss_wait || replaying) && ((target_word - start_word) >= 16'h8000)) begin
      need_word = target_word;
    end else begin
      need_word = start_word;
    end
  end

  // A lane waiting for words not yet written must not hold the input back.
  assign need_ahead = need_word - words_written;
  assign lane_oldest = (!group_valid || (need_ahead < 16'h8000)) ? words_written : need_word;

  // Next pointer and bit buffer

  logic [21:0]  pointer_next;
  logic         restart;
  logic [6:0]   last_symbol;
  logic [6:0]   new_first;

  assign restart = assign_group | miss_start | rejoin_now;

  logic [21:0]  restart_position;

  always_comb begin
    if (assign_group) begin
      restart_position = assign_start;
    end else if (miss_start) begin
      restart_position = end_target;
    end else begin
      restart_position = resume_pointer;
    end
  end

  // start a new group on a word boundary after the last one
  assign last_symbol = group_valid ? group_end : decoded;
  assign new_first = last_symbol + {6'd0, last_symbol[0]};

  always_comb begin
    if (restart) begin
      pointer_next = restart_position;
    end else if (trip_done) begin
      pointer_next = pointer_decoded;
    end else if (retire_valid && stop_found) begin
      pointer_next = stop_position;
    end else if (long_next && trip_issue) begin
      pointer_next = pointer_long;
    end else begin
      pointer_next = pointer;
    end
  end

  // shift the buffer after a crossing, or start it afresh at a new position
  logic         shift;
  logic [15:0]  base_next;

  // A new start position empties the buffer, which fills again from the next cycle by word index.
  assign shift = ahead;
  assign base_next = buffer_base + {15'd0, shift};

  // fill each buffer word from the buffer, a window read, the bypass or past the body
  logic [2:0][63:0] fill_word;
  logic [2:0]   fill_valid;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic [15:0] index;
      index = base_next + 16'(slot);
      fill_valid[slot] = 1'b0;
      fill_word[slot] = buffer_word[slot];
      if (!shift && buffer_valid[slot]) begin
        fill_valid[slot] = 1'b1;
      end else if (shift && slot < 2 && buffer_valid[(slot + 1) % 3]) begin
        fill_valid[slot] = 1'b1;
        fill_word[slot] = buffer_word[(slot + 1) % 3];
      end else if (window_pending && window_pending_index == index) begin
        fill_valid[slot] = 1'b1;
        fill_word[slot] = window_read_data;
      end else if (bypass_valid && bypass_index == index) begin
        fill_valid[slot] = 1'b1;
        fill_word[slot] = bypass_data;
      end else if (body_complete && ((index - last_index - 16'd1) < 16'h8000)) begin
        fill_valid[slot] = 1'b1;
        fill_word[slot] = '0;
      end
    end
  end

  // request the first missing word that has been written
  logic [2:0]   arriving;
  logic [2:0]   readable;
  logic [15:0]  request_index;
  logic         request;

  always_comb begin
    request = 1'b0;
    request_index = buffer_base;
    for (int slot = 2; slot >= 0; slot--) begin
      logic [15:0] index;
      index = buffer_base + 16'(slot);
      arriving[slot] = (window_pending && window_pending_index == index) || (bypass_valid && bypass_index == index);
      readable[slot] = ((words_written - index - 16'd1) < 16'h8000) && !(body_complete && ((index - last_index - 16'd1) < 16'h8000));
      if (!buffer_valid[slot] && !arriving[slot] && readable[slot]) begin
        request = 1'b1;
        request_index = index;
      end
    end
  end

  assign window_read = request & group_valid;
  assign window_read_address = request_index[6:0];

  // Table port

  // The port selects come from registers, so the peeked bits pass one AND-OR level to the macro.
  logic         loader_access;
  logic         select_long;
  logic         select_short;
  logic [7:0]   lookup_index;

  assign loader_access = table_write | table_read;
  assign select_long = !loader_access & long_next;
  assign select_short = !loader_access & !long_next;
  assign lookup_index = ({8{loader_access}} & table_index) | ({8{select_long}} & long_slot[9:2]) | ({8{select_short}} & peek_index);

  always_comb begin
    bank_a_address = lookup_index;
    bank_b_address = lookup_index;
    if (loader_access) begin
      bank_a_enable = table_write ? table_write_a : table_read;
      bank_a_write = table_write;
      bank_b_enable = table_write ? table_write_b : table_read;
      bank_b_write = table_write;
    end else begin
      bank_a_enable = trip_issue & (!long_next | long_slot[10]);
      bank_a_write = 1'b0;
      bank_b_enable = trip_issue & long_next;
      bank_b_write = 1'b0;
    end
  end

  assign table_read_a = bank_a_data;
  assign table_read_b = bank_b_data;

  // Macros

  table_bank_a u_bank_a (
    .clk(clk),
    .enable(bank_a_enable),
    .write(bank_a_write),
    .address(bank_a_address),
    .write_data(table_row_a),
    .read_data(bank_a_data)
  );

  table_bank_b u_bank_b (
    .clk(clk),
    .enable(bank_b_enable),
    .write(bank_b_write),
    .address(bank_b_address),
    .write_data(table_row_b),
    .read_data(bank_b_data)
  );

  window_buffer u_window (
    .clk(clk),
    .write(window_write),
    .write_address(window_address),
    .write_data(window_data),
    .read(window_read),
    .read_address(window_read_address),
    .read_data(window_read_data)
  );

  result_buffer u_result (
    .clk(clk),
    .write(port_write),
    .write_address(port_address),
    .write_data(port_word),
    .read(result_read),
    .read_address(result_read_address),
    .read_data(buffer_data)
  );

  // Registers


  assign clear = rst | block_stop;

  // group state
  always_ff @(posedge clk) begin
    if (clear) begin
      group_valid <= 1'b0;
      confirmed <= 1'b0;
      group_done <= 1'b0;
      group_eob <= 1'b0;
      group_error <= '0;
      older_valid <= 1'b0;
      older_prefix <= '0;
      stop_cap <= 1'b0;
      stop_hard <= 1'b0;
      stop_eob <= 1'b0;
      stop_error <= '0;
      decoded <= '0;
      group_first <= '0;
      confirmed_first <= '0;
      group_end <= '0;
      prefix <= '0;
      end_valid <= 1'b0;
      replay_event <= 1'b0;
    end else begin
      end_valid <= 1'b0;
      replay_event <= 1'b0;

      // take a new group
      if (assign_group) begin
        older_valid <= group_valid & !merge_pop;
        older_first <= confirmed_first;
        older_end <= group_end;
        older_prefix <= prefix;
        group_valid <= 1'b1;
        confirmed <= assign_confirmed;
        group_done <= 1'b0;
        group_eob <= 1'b0;
        group_error <= '0;
        group_start <= assign_start;
        group_first <= new_first;
        confirmed_first <= new_first;
        decoded <= new_first;
        prefix <= '0;
        stop_cap <= 1'b0;
        stop_hard <= 1'b0;
        stop_eob <= 1'b0;
        stop_error <= '0;
        for (int page = 0; page < 6; page++) begin
          table_select[page] <= assign_table == 3'(page);
        end
        for (int length = 0; length < 12; length++) begin
          limit_value[length] <= assign_limits[32*length + 11 +: 21];
          limit_offset[length] <= assign_limits[32*length +: 11];
        end
      end else begin
        if (merge_pop) begin
          if (older_valid) begin
            older_valid <= 1'b0;
          end else begin
            group_valid <= 1'b0;
          end
        end

        // replay from the predecessor end into the store
        if (miss_start) begin
          stop_cap <= 1'b0;
          stop_hard <= 1'b0;
          stop_eob <= 1'b0;
          stop_error <= '0;
          replay_event <= 1'b1;
        end

        // replay stopped by an error or end-of-block before a rejoin
        if (store_stop_now) begin
          group_start <= end_target;
          confirmed <= 1'b1;
          prefix <= store_count;
          confirmed_first <= decoded;
          group_done <= 1'b1;
          group_end <= decoded;
          group_eob <= stop_eob;
          group_error <= stop_error;
        end

        // decode the rest of the group after a full store
        if (store_full_now) begin
          group_start <= end_target;
          confirmed <= 1'b1;
          prefix <= store_count;
          confirmed_first <= group_first;
          decoded <= group_first;
          stop_cap <= 1'b0;
        end

        // confirm at a recorded end, or rejoin the recorded symbols
        if (settle_now) begin
          if (rejoin_now) begin
            group_start <= end_target;
          end
          confirmed <= 1'b1;
          confirmed_first <= settle_index;
          prefix <= settle_prefix;
          stop_cap <= 1'b0;
          stop_hard <= settle_hard;
          stop_eob <= settle_eob;
          stop_error <= settle_error;
          if (settle_count < GROUP_SYMBOLS && settle_hard) begin
            group_done <= 1'b1;
            group_end <= decoded;
            group_eob <= settle_eob;
            group_error <= settle_error;
          end
        end

        // group end found in the result buffer
        if (tail_pending) begin
          group_done <= 1'b1;
          group_end <= tail_index + 7'd1;
          end_valid <= 1'b1;
          end_position <= tail_position;
        end

        // retire stage
        if (retire_valid) begin
          if (!replaying) begin
            decoded <= decoded_after;
          end
          if (stop_found) begin
            if (confirmed) begin
              group_done <= 1'b1;
              group_end <= decoded_after;
              group_eob <= stop_found_eob;
              group_error <= stop_found_error;
            end else begin
              stop_hard <= 1'b1;
              stop_eob <= stop_found_eob;
              stop_error <= stop_found_error;
            end
          end else if (limit_hit) begin
            if (confirmed) begin
              group_done <= 1'b1;
              group_end <= decoded_after;
              end_valid <= 1'b1;
              end_position <= pointer;
            end else begin
              stop_cap <= 1'b1;
            end
          end
        end
      end
    end
  end

  // replay store and recorded ends
  always_ff @(posedge clk) begin
    if (clear || assign_group) begin
      miss_wait <= 1'b0;
      replaying <= 1'b0;
      store_count <= '0;
      store_safe <= '0;
    end else begin
      if (miss_now) begin
        miss_wait <= 1'b1;
      end else if (miss_start) begin
        miss_wait <= 1'b0;
      end
      if (miss_start) begin
        replaying <= 1'b1;
        store_count <= '0;
        store_safe <= '0;
        resume_pointer <= pointer;
        resume_hard <= stop_hard;
        resume_eob <= stop_eob;
        resume_error <= stop_error;
      end else if (rejoin_now || store_stop_now || store_full_now) begin
        replaying <= 1'b0;
        store_count <= rejoin_now ? rejoin_prefix : store_count;
        store_safe <= rejoin_now ? rejoin_prefix : store_count;
      end else begin
        if (retire_valid && replaying) begin
          store_count <= store_count + {3'd0, take};
        end
        if (store_evaluate) begin
          store_safe <= store_count;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid && replaying) begin
      for (int index = 0; index < 16; index++) begin
        if (store_count[3:0] == 4'(index) && take != 2'd0) begin
          store_symbol[index] <= retire_symbol_0;
        end
        if (store_count[3:0] + 4'd1 == 4'(index) && take == 2'd2) begin
          store_symbol[index] <= retire_symbol_1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid && !confirmed && !replaying) begin
      for (int index = 0; index < RECORDED_ENDS; index++) begin
        if (recorded_count == 7'(index) && take != 2'd0) begin
          recorded_end[index] <= end_first[12:0];
        end
        if (recorded_count + 7'd1 == 7'(index) && take == 2'd2) begin
          recorded_end[index] <= end_second;
        end
      end
    end
  end

  // pointer and trip pipeline
  always_ff @(posedge clk) begin
    if (clear) begin
      trip_pending <= 1'b0;
      trip_cancel <= 1'b0;
      trip_long <= 1'b0;
      long_next <= 1'b0;
      middle_valid <= 1'b0;
      ahead <= 1'b0;
    end else begin
      pointer <= pointer_next;
      ahead <= !restart & ((trip_done & crossed) | (long_next & trip_issue & !(retire_valid & stop_found) & long_sum[6]));
      trip_pending <= trip_issue;
      trip_cancel <= trip_halt;
      trip_long <= long_next;
      if (trip_issue) begin
        peek_window <= long_bits;
        trip_field <= {long_slot[10], long_slot[1:0]};
        one_left <= symbols_left == 7'd1;
        two_left <= symbols_left == 7'd2;
        at_end <= body_complete & ((body_distance == 22'd0) | body_distance[21]);
        room <= (!body_complete || body_distance >= 22'd31) ? 5'd31 : body_distance[4:0];
      end
      if (restart) begin
        long_next <= 1'b0;
        middle_valid <= 1'b0;
      end else begin
        // A lane that halts drops the long-code trip it announced, which would otherwise hold its compare for good.
        if (trip_halt) begin
          long_next <= 1'b0;
        end else if (trip_done) begin
          long_next <= escape_found;
        end
        if (trip_done) begin
          long_select <= long_first;
          long_window <= peek_window;
          if (escape_found) begin
            code_start <= pointer;
          end
        end
        if (retire_valid) begin
          middle_valid <= take == 2'd2;
          middle_end <= end_first;
        end
      end
    end
  end

  // compare flags
  always_ff @(posedge clk) begin
    if (clear || restart) begin
      store_pending <= 1'b0;
    end else begin
      store_pending <= retire_valid & replaying & ((take != 2'd0) | stop_found | limit_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (clear || restart || retire_valid || true_start_valid) begin
      checked <= 1'b0;
    end else if (check_now) begin
      checked <= 1'b1;
    end
  end

  // entry register
  always_ff @(posedge clk) begin
    if (clear || restart) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= trip_done;
    end
  end

  always_ff @(posedge clk) begin
    if (trip_done) begin
      retire_long <= trip_long;
      retire_at_end <= at_end;
      retire_entry_valid <= entry_valid;
      retire_escape <= entry_escape;
      retire_long_found <= long_found;
      retire_long_room <= long_length <= room;
      retire_symbol_0 <= first_symbol;
      retire_length_0 <= length_0;
      retire_symbol_1 <= symbol_1;
      retire_length_1 <= length_1;
      retire_pair <= pair_fits;
      retire_bound <= take_bound;
      retire_pointer <= pointer;
      retire_one_left <= one_left;
      retire_two_left <= two_left;
      retire_fits_0 <= {1'b0, length_0} <= room;
      retire_bad_0 <= first_symbol >= active_alphabet;
      retire_eob_0 <= first_symbol == alphabet_last;
      retire_bad_1 <= symbol_1 >= active_alphabet;
      retire_eob_1 <= symbol_1 == alphabet_last;
    end
  end

  // bit buffer
  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_valid <= '0;
      window_pending <= 1'b0;
    end else begin
      buffer_valid <= restart ? 3'd0 : fill_valid;
      buffer_word <= fill_word;
      buffer_base <= restart ? restart_position[21:6] : base_next;
      window_pending <= window_read;
      window_pending_index <= request_index;
    end
  end

  // result writes
  always_ff @(posedge clk) begin
    if (clear) begin
      write_b_valid <= 1'b0;
      written <= '0;
    end else begin
      if (assign_group) begin
        written <= new_first;
        write_b_valid <= 1'b0;
      end else if (store_full_now) begin
        written <= group_first;
      end else if (retire_write) begin
        written <= decoded[0] ? decoded + 7'd1 : decoded_after;
        write_b_valid <= decoded[0] & take[1];
        write_b_address <= decoded[5:1] + 5'd1;
        write_b_data <= content_second;
        write_b_count <= decoded_after;
        partial <= (decoded[0] & take[1]) ? content_second : content_first;
      end else if (write_b_valid) begin
        written <= write_b_count;
        write_b_valid <= 1'b0;
      end
    end
  end

  // predecessor end, scan and group end read
  always_ff @(posedge clk) begin
    if (clear || assign_group) begin
      end_pending <= 1'b0;
      end_fresh <= 1'b0;
      scan_active <= 1'b0;
      scan_pending <= 1'b0;
      tail_wait <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      if (true_start_valid) begin
        end_pending <= 1'b1;
        end_target <= true_start;
        end_fresh <= 1'b1;
      end else if (evaluate && !evaluate_confirm && !evaluate_miss && !evaluate_scan) begin
        end_fresh <= 1'b0;
      end
      if (evaluate_scan) begin
        scan_active <= 1'b1;
        scan_next <= group_first + 7'(RECORDED_ENDS);
      end
      if (settle_now || miss_now) begin
        end_pending <= 1'b0;
        scan_active <= 1'b0;
        scan_pending <= 1'b0;
      end else begin
        scan_pending <= scan_issue;
        if (scan_issue) begin
          scan_base <= scan_next;
          scan_next <= scan_next + 7'd2;
        end
      end
      if (settle_now && settle_count >= GROUP_SYMBOLS) begin
        tail_wait <= 1'b1;
        tail_index <= settle_index + recorded_tail;
      end else if (tail_issue) begin
        tail_wait <= 1'b0;
      end
      tail_pending <= tail_issue;
    end
  end

  // Peek-to-peek loop check

  // Checks start with the first reset, because the flops may hold any value before it.
  logic         checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  logic         trip_decoded;

  always_ff @(posedge clk) begin
    if (clear) begin
      trip_decoded <= 1'b0;
    end else begin
      trip_decoded <= trip_done;
    end
  end

  // A trip decoded last cycle must be followed by the next peek unless one of its causes holds it: the words at the
  // pointer not yet in the window, a full result buffer, or a compare owed for the entry just retired.
  logic         words_waiting;
  logic         result_held;
  logic         compare_owed;

  assign words_waiting = !long_next & !words_present;
  assign result_held = !space_ready;
  assign compare_owed = need_check & !evaluate;

  always_ff @(posedge clk) begin
    if (checks_on && !clear && trip_decoded && running) begin
      loop_two_cycles: assert (trip_issue || words_waiting || result_held || compare_owed);
    end
  end

  // The store is emptied into a full replay only once the speculative writes are done.
  always_ff @(posedge clk) begin
    if (checks_on && !clear && store_full_now) begin
      full_replay_drained: assert (drained);
    end
  end

  // A replayed entry never retires into a full store or past its last place.
  logic [6:0]   store_after;

  assign store_after = {2'd0, store_count} + {5'd0, take};

  always_ff @(posedge clk) begin
    if (checks_on && !clear && retire_valid && replaying) begin
      store_last_place: assert ((store_count < 5'(STORE_SYMBOLS)) && (store_after <= STORE_SYMBOLS));
    end
  end

endmodule
