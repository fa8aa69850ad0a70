// Table port loader

module table_loader (
  input  logic clk,
  input  logic rst,
  input  logic tbl_valid,
  output logic tbl_ready,
  input  logic [2:0] tbl_kind,
  input  logic [63:0] tbl_data,
  input  logic front_idle,
  output logic table_write,
  output logic table_read,
  output logic [7:0] table_index,
  output logic [255:0] table_row_a,
  output logic [63:0] table_row_b,
  output logic table_write_a,
  output logic table_write_b,
  input  logic [255:0] table_read_a,
  input  logic [63:0] table_read_b,
  output logic limit_write,
  output logic [2:0] limit_table,
  output logic [4:0] limit_length,
  output logic [20:0] limit_value,
  output logic [10:0] limit_offset,
  output logic selector_valid,
  output logic [2:0] selector,
  input  logic selector_ready,
  output logic selectors_done,
  output logic [8:0] active_alphabet,
  output logic [2:0] active_tables,
  output logic body_start,
  input  logic block_stop,
  output logic activate,
  output logic [2047:0] active_list,
  output logic [3:0] active_level,
  input  logic block_done,
  output logic protocol_event
);

  localparam logic [2:0] KIND_PARAMS = 3'd0;
  localparam logic [2:0] KIND_LIST = 3'd1;
  localparam logic [2:0] KIND_LIMIT = 3'd2;
  localparam logic [2:0] KIND_ENTRY = 3'd3;
  localparam logic [2:0] KIND_SELECT = 3'd4;
  localparam int SELECTORS_PER_BEAT = 21;

  // Port register and beat queue
  logic port_valid;
  logic [2:0] port_kind;
  logic [63:0] port_data;
  logic port_same_row;
  logic [7:0] last_entry_index;
  logic last_entry_valid;
  logic [63:0] queue_data [4];
  logic [5:0] queue_kind [4];
  logic queue_same_row [4];
  logic [2:0] queue_count;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic push;
  logic pop;

  // Head beat
  logic head_valid;
  logic [5:0] head_kind;
  logic [63:0] head_data;
  logic head_same_row;
  logic is_params;
  logic is_list;
  logic is_limit;
  logic is_entry;
  logic is_select;
  logic is_reserved;
  logic [38:0] entry_value;
  logic [7:0] entry_index;
  logic [2:0] entry_page;

  // Stream block, the block whose beats arrive
  logic stream_valid;
  logic stream_activated;
  logic stream_started;
  logic held;
  logic list_complete;
  logic [5:0] list_count;
  logic [8:0] hold_alphabet;
  logic [14:0] hold_selectors;
  logic [3:0] hold_level;
  logic [2:0] hold_tables;
  logic [2047:0] hold_list;
  logic [14:0] selects_left;

  // Block in the front end and in the back end
  logic decoding;
  logic in_flight;
  logic activate_now;
  logic start_now;

  // Row being collected
  logic row_valid;
  logic row_merged;
  logic [7:0] row_index;
  logic [7:0] row_pages;
  logic [38:0] row_page [8];
  logic read_return;
  logic write_pending;
  logic write_hold;
  logic write_pending_a;
  logic write_pending_b;
  logic [7:0] write_index;
  logic [38:0] read_page [8];

  // Selector queue
  logic [62:0] serial_bits;
  logic [4:0] serial_count;
  logic [62:0] next_bits;
  logic [4:0] next_count;
  logic next_valid;
  logic [14:0] deliver_left;
  logic selector_pop;
  logic serial_empties;

  // Beat decisions
  logic tables_open;
  logic params_go;
  logic list_store;
  logic limit_store;
  logic same_row;
  logic entry_same_row;
  logic entry_new_row;
  logic entry_store;
  logic entry_drop;
  logic select_drop;
  logic select_extra;
  logic select_enqueue;
  logic select_flush;
  logic flush_now;
  logic [4:0] select_beat_count;
  logic misuse;

  // Pick the head beat
  assign head_valid = queue_count != 3'd0;
  assign head_kind = queue_kind[read_pointer];
  assign head_data = queue_data[read_pointer];
  assign head_same_row = queue_same_row[read_pointer];

  assign is_params = head_valid && head_kind[0];
  assign is_list = head_valid && head_kind[1];
  assign is_limit = head_valid && head_kind[2];
  assign is_entry = head_valid && head_kind[3];
  assign is_select = head_valid && head_kind[4];
  assign is_reserved = head_valid && head_kind[5];

  assign entry_value = head_data[38:0];
  assign entry_index = head_data[46:39];
  assign entry_page = head_data[49:47];

  // Decide what the head beat does this cycle
  assign tables_open = front_idle && !decoding;

  assign params_go = is_params && !held && (stream_started || !stream_valid);

  assign list_store = is_list && held && !list_complete;

  assign limit_store = is_limit && !stream_started && tables_open;

  assign same_row = row_valid && head_same_row;
  assign entry_same_row = is_entry && !stream_started && tables_open && same_row;
  assign entry_new_row = is_entry && !stream_started && tables_open && !same_row && (!row_valid || row_merged) && !write_pending;
  assign entry_store = entry_same_row || entry_new_row;
  assign entry_drop = is_entry && stream_started;

  assign select_extra = is_select && selects_left == 15'd0;
  assign select_drop = is_select && stream_started && !decoding;
  assign select_enqueue = is_select && !select_extra && !select_drop && (stream_started || !decoding) && !row_valid && !next_valid;
  assign select_flush = is_select && !select_extra && !select_drop && row_valid && row_merged && !write_pending;

  assign select_beat_count = selects_left > 15'(SELECTORS_PER_BEAT) ? 5'(SELECTORS_PER_BEAT) : selects_left[4:0];

  assign flush_now = (entry_new_row && row_valid) || select_flush;

  assign misuse = is_reserved || select_extra || (is_list && !list_store) || (is_limit && stream_started) || entry_drop;

  assign pop = params_go || is_list || limit_store || entry_store || select_enqueue || select_drop || select_extra || misuse;

  // Register the port beat
  assign push = tbl_valid && tbl_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      port_kind <= tbl_kind;
      port_data <= tbl_data;
    end
  end

  // Mark an entry that continues the row of the entry before it
  assign port_same_row = port_kind == KIND_ENTRY && last_entry_valid && port_data[46:39] == last_entry_index;

  always_ff @(posedge clk) begin
    if (port_valid && port_kind == KIND_ENTRY) begin
      last_entry_index <= port_data[46:39];
    end
  end

  // Queue beats, four slots cover the port register and the beat in flight
  always_ff @(posedge clk) begin
    if (port_valid) begin
      queue_data[write_pointer] <= port_data;
      queue_same_row[write_pointer] <= port_same_row;
      queue_kind[write_pointer] <= {port_kind > KIND_SELECT, port_kind == KIND_SELECT, port_kind == KIND_ENTRY, port_kind == KIND_LIMIT, port_kind == KIND_LIST, port_kind == KIND_PARAMS};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      last_entry_valid <= 1'b0;
      queue_count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      tbl_ready <= 1'b0;
    end else begin
      port_valid <= push;
      if (port_valid && port_kind == KIND_ENTRY) begin
        last_entry_valid <= 1'b1;
      end
      queue_count <= queue_count + 3'(port_valid) - 3'(pop);
      if (port_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      tbl_ready <= 3'(queue_count) + 3'(port_valid) + 3'(push) <= 3'd3;
    end
  end

  // Hold the parameters and list start of the stream block
  always_ff @(posedge clk) begin
    if (params_go) begin
      hold_alphabet <= head_data[8:0];
      hold_selectors <= head_data[23:9];
      hold_level <= head_data[27:24];
      hold_tables <= head_data[30:28];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 32; k++) begin
      if (list_store && list_count[4:0] == 5'(k)) begin
        hold_list[64 * k +: 64] <= head_data;
      end
    end
  end

  assign active_list = hold_list;
  assign active_level = hold_level;

  // Track the stream block
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      stream_activated <= 1'b0;
      stream_started <= 1'b0;
      held <= 1'b0;
      list_complete <= 1'b0;
      list_count <= 6'd0;
      selects_left <= 15'd0;
    end else begin
      if (params_go) begin
        stream_valid <= 1'b1;
        stream_activated <= 1'b0;
        stream_started <= 1'b0;
        held <= 1'b1;
        list_complete <= 1'b0;
        list_count <= 6'd0;
        selects_left <= head_data[23:9];
      end else begin
        if (list_store) begin
          list_count <= list_count + 6'd1;
        end
        if ((list_store && list_count == 6'd31) || limit_store || entry_store || select_enqueue) begin
          list_complete <= 1'b1;
        end
        if (activate_now) begin
          held <= 1'b0;
          stream_activated <= 1'b1;
        end
        if (start_now) begin
          stream_started <= 1'b1;
        end
        if (select_enqueue) begin
          selects_left <= selects_left - 15'(select_beat_count);
        end else if (select_drop && !select_extra) begin
          selects_left <= selects_left - 15'(select_beat_count);
        end
      end
    end
  end

  // Activate a held block once the previous one has left the output
  assign activate_now = held && list_complete && !in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
      activate <= 1'b0;
    end else begin
      activate <= activate_now;
      if (activate_now) begin
        in_flight <= 1'b1;
      end else if (block_done) begin
        in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (activate_now) begin
      active_alphabet <= hold_alphabet;
      active_tables <= hold_tables;
    end
  end

  // Open the body once tables are written and a selector beat is queued
  assign start_now = stream_activated && !stream_started && !decoding && serial_count != 5'd0 && !row_valid && !write_pending && !table_write && !table_read && !read_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoding <= 1'b0;
      body_start <= 1'b0;
    end else begin
      body_start <= start_now;
      if (start_now) begin
        decoding <= 1'b1;
      end else if (block_stop) begin
        decoding <= 1'b0;
      end
    end
  end

  // Forward limit beats to every lane
  always_ff @(posedge clk) begin
    if (rst) begin
      limit_write <= 1'b0;
    end else begin
      limit_write <= limit_store;
    end
  end

  always_ff @(posedge clk) begin
    if (limit_store) begin
      limit_table <= head_data[2:0];
      limit_length <= head_data[7:3];
      limit_value <= head_data[28:8];
      limit_offset <= head_data[39:29];
    end
  end

  // Collect the row and merge the stored row under it
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      read_page[p] = table_read_a[39 * p +: 39];
    end
    read_page[6] = table_read_b[38:0];
    read_page[7] = {table_read_b[55:39], table_read_a[255:234]};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (entry_store && entry_page == 3'(p)) begin
        row_page[p] <= entry_value;
      end else if (read_return && !row_pages[p]) begin
        row_page[p] <= read_page[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_new_row) begin
      row_index <= entry_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_merged <= 1'b0;
      row_pages <= 8'd0;
    end else begin
      if (entry_new_row) begin
        row_valid <= 1'b1;
        row_merged <= 1'b0;
        row_pages <= 8'd1 << entry_page;
      end else begin
        if (entry_same_row) begin
          row_pages <= row_pages | (8'd1 << entry_page);
        end
        if (read_return) begin
          row_merged <= 1'b1;
        end
        if (select_flush) begin
          row_valid <= 1'b0;
        end
      end
    end
  end

  // Read the new row one cycle after it starts, then write the old row
  always_ff @(posedge clk) begin
    if (rst) begin
      table_read <= 1'b0;
      read_return <= 1'b0;
      write_pending <= 1'b0;
      write_hold <= 1'b0;
      table_write <= 1'b0;
      table_write_a <= 1'b0;
      table_write_b <= 1'b0;
    end else begin
      table_read <= entry_new_row;
      read_return <= table_read;
      write_pending <= flush_now;
      write_hold <= flush_now && !table_write;
      table_write <= write_pending;
      table_write_a <= write_pending && write_pending_a;
      table_write_b <= write_pending && write_pending_b;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_new_row) begin
      table_index <= entry_index;
    end else if (write_pending) begin
      table_index <= write_index;
    end
  end

  // Copy the row every cycle until a write is pending, so that the wide copy
  // does not wait for the flush decision. A flush never meets table_write.
  // write_hold duplicates write_pending to keep the copy fanout off the beat path.
  // Its extra term never changes the value, and it stops synthesis from merging the two.
  always_ff @(posedge clk) begin
    if (!write_hold) begin
      write_index <= row_index;
      write_pending_a <= (|row_pages[5:0]) || row_pages[7];
      write_pending_b <= row_pages[6] || row_pages[7];
      table_row_b <= {8'd0, row_page[7][38:22], row_page[6]};
      table_row_a <= {row_page[7][21:0], row_page[5], row_page[4], row_page[3], row_page[2], row_page[1], row_page[0]};
    end
  end

  // Serialize selector beats, one selector a cycle
  assign selector_valid = decoding && serial_count != 5'd0;
  assign selector = serial_bits[2:0];
  assign selector_pop = selector_valid && selector_ready;
  assign serial_empties = serial_count == 5'd0 || (serial_count == 5'd1 && selector_pop);

  always_ff @(posedge clk) begin
    if (rst || block_stop) begin
      serial_count <= 5'd0;
      next_valid <= 1'b0;
    end else if (serial_empties) begin
      if (next_valid) begin
        serial_count <= next_count;
        next_valid <= 1'b0;
      end else if (select_enqueue) begin
        serial_count <= select_beat_count;
      end else begin
        serial_count <= 5'd0;
      end
    end else begin
      if (selector_pop) begin
        serial_count <= serial_count - 5'd1;
      end
      if (select_enqueue) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serial_empties) begin
      if (next_valid) begin
        serial_bits <= next_bits;
      end else if (select_enqueue) begin
        serial_bits <= head_data[62:0];
      end
    end else if (selector_pop) begin
      serial_bits <= {3'd0, serial_bits[62:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (select_enqueue && !serial_empties) begin
      next_bits <= head_data[62:0];
      next_count <= select_beat_count;
    end
  end

  // Count selectors delivered to the scheduler
  always_ff @(posedge clk) begin
    if (rst || block_stop) begin
      deliver_left <= 15'd0;
      selectors_done <= 1'b0;
    end else if (start_now) begin
      deliver_left <= hold_selectors;
      selectors_done <= hold_selectors == 15'd0;
    end else if (selector_pop) begin
      deliver_left <= deliver_left - 15'd1;
      selectors_done <= deliver_left == 15'd1;
    end
  end

  // Flag beats that break the port order
  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_event <= 1'b0;
    end else begin
      protocol_event <= misuse;
    end
  end

endmodule
