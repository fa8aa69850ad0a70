// Taree decoder testbench

module taree_tb;

  // Case storage
  localparam int TABLE_DEPTH = 1 << 16;
  localparam int BODY_DEPTH = 1 << 18;
  localparam int OUT_DEPTH = 1 << 19;
  localparam int BLOCK_DEPTH = 512;

  // Ring frame kinds
  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] READ_REPLY = 2'd2;
  localparam logic [1:0] WRITE_REPLY = 2'd3;

  // Register addresses and values
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] MARGIN_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_ADDRESS = 8'h03;
  localparam logic [7:0] BLOCKS_ADDRESS = 8'h04;
  localparam logic [7:0] REPLAYS_ADDRESS = 8'h05;
  localparam logic [7:0] ID_VALUE = 8'h7A;
  localparam logic [7:0] MARGIN_RESET = 8'h20;

  // Reset lengths and limits
  localparam int FIRST_BYTE_LIMIT = 16;
  localparam int MINIMUM_CORE_RESET = 32;
  localparam int MINIMUM_RING_RESET = 4;
  localparam int STALL_LIMIT = 40000;
  localparam int RING_REPLY_LIMIT = 400;

  // Clocks and resets
  real period_ns = 1.25;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Design ports
  logic        cmp_valid = 1'b0;
  wire         cmp_ready;
  logic [63:0] cmp_data = '0;
  logic        cmp_last = 1'b0;
  logic        tbl_valid = 1'b0;
  wire         tbl_ready;
  logic [2:0]  tbl_kind = '0;
  logic [63:0] tbl_data = '0;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [63:0] out_data;
  wire  [3:0]  out_count;
  wire         out_last;
  logic        ring_in_valid = 1'b0;
  wire         ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  logic        ring_out_ready = 1'b0;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  taree dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .cmp_last       (cmp_last),
    .tbl_valid      (tbl_valid),
    .tbl_ready      (tbl_ready),
    .tbl_kind       (tbl_kind),
    .tbl_data       (tbl_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_last       (out_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Port rule assertions
  logic core_checks = 1'b0;
  logic ring_checks = 1'b0;

  taree_port_checks port_checks (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_checks    (core_checks),
    .ring_checks    (ring_checks),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .cmp_last       (cmp_last),
    .tbl_valid      (tbl_valid),
    .tbl_ready      (tbl_ready),
    .tbl_kind       (tbl_kind),
    .tbl_data       (tbl_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_last       (out_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // Run settings
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  int out_stall_percent = 0;
  int cmp_gap_percent = 0;
  int tbl_gap_percent = 0;
  int ring_gap_percent = 0;
  int ring_stall_percent = 0;
  int boundary_hold_cycles = 0;
  bit latency_figure = 1'b0;
  bit checks_armed = 1'b0;
  bit data_enable = 1'b0;
  bit failed = 1'b0;

  // Case contents
  logic [67:0] table_beats [0:TABLE_DEPTH-1];
  logic [67:0] body_words [0:BODY_DEPTH-1];
  logic [63:0] out_lines [0:OUT_DEPTH-1];
  logic [31:0] block_info [0:BLOCK_DEPTH-1];
  logic [31:0] case_counts [0:3];
  int table_count = 0;
  int body_count = 0;
  int out_byte_count = 0;
  int out_line_count = 0;
  int block_count = 0;
  longint symbol_count = 0;
  int table_start [0:BLOCK_DEPTH];
  int body_start [0:BLOCK_DEPTH];
  int out_start [0:BLOCK_DEPTH];

  // Per-block measurements
  longint table_first_cycle [0:BLOCK_DEPTH-1];
  longint body_first_cycle [0:BLOCK_DEPTH-1];
  longint byte_first_cycle [0:BLOCK_DEPTH-1];
  longint byte_last_cycle [0:BLOCK_DEPTH-1];
  longint worst_latency = -1;
  int latency_blocks = 0;

  // Core domain state
  longint cycle = 0;
  longint cycle_limit = 64'd5_000_000;
  longint progress_cycle = 0;
  longint disturb_cycle = 0;
  longint first_table_cycle = -1;
  longint last_out_cycle = -1;
  logic [4:0] core_history = 5'h1F;
  longint core_release_cycle = -1;
  bit core_release_check = 1'b0;
  bit core_table_seen = 1'b0;
  int core_resets = 0;
  bit core_replan = 1'b0;
  int table_limit = 0;
  int body_limit = 0;
  int table_pointer = 0;
  int table_block = 0;
  int body_pointer = 0;
  int body_block = 0;
  int out_block = 0;
  int out_position = 0;
  int block_bytes = 0;
  int blocks_since_reset = 0;
  longint hold_until = 0;
  int held_block = -1;
  logic [63:0] table_random = 64'h0;
  logic [63:0] body_random = 64'h0;
  logic [63:0] sink_random = 64'h0;

  // Values for the next negedge
  logic        next_cmp_valid = 1'b0;
  logic [63:0] next_cmp_data = '0;
  logic        next_cmp_last = 1'b0;
  logic        next_tbl_valid = 1'b0;
  logic [2:0]  next_tbl_kind = '0;
  logic [63:0] next_tbl_data = '0;
  logic        next_out_ready = 1'b0;

  // Register shadows
  logic [7:0] control_shadow = 8'h00;
  logic [7:0] margin_shadow = MARGIN_RESET;
  logic [5:0] status_shadow = 6'h00;

  // Ring domain state
  longint ring_cycle = 0;
  logic [4:0] ring_history = 5'h1F;
  longint ring_release_cycle = -1;
  bit ring_release_check = 1'b0;
  bit ring_frame_seen = 1'b0;
  bit ring_replan = 1'b0;
  logic [23:0] tx_frames [$];
  logic [23:0] tx_expect [$];
  logic [23:0] tx_mask [$];
  bit          tx_tolerant [$];
  logic [23:0] expect_frames [$];
  logic [23:0] expect_mask [$];
  bit          expect_tolerant [$];
  logic [23:0] reply_log [int unsigned];
  int tx_byte = 0;
  int rx_byte = 0;
  logic [23:0] rx_frame = '0;
  int unsigned ring_pushed = 0;
  int unsigned ring_sent = 0;
  int unsigned ring_received = 0;
  int unsigned ring_generation = 0;
  int unsigned ring_bytes = 0;
  int unsigned ring_sent_at_reset = 0;
  bit mask_read_data = 1'b0;
  longint ring_progress = 0;
  logic [63:0] ring_random = 64'h0;
  logic [63:0] ring_port_random = 64'h0;
  logic [63:0] ring_sink_random = 64'h0;
  logic        next_ring_in_valid = 1'b0;
  logic [7:0]  next_ring_in_data = '0;
  logic        next_ring_out_ready = 1'b0;
  bit traffic_stop = 1'b0;
  bit core_reset_tolerant = 1'b0;

  // Report and stop
  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (cycle %0d, ring cycle %0d)", message, cycle, ring_cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  // Step a random state
  function automatic logic [63:0] shuffle(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // Take a drawn state as a hit for the given percentage of draws
  function automatic bit below(input logic [63:0] state, input int percent);
    return (state[31:0] % 100) < percent;
  endfunction

  function automatic logic [7:0] expected_byte(input int position);
    logic [63:0] line;
    line = out_lines[position >> 3];
    return line[8 * (position & 7) +: 8];
  endfunction

  function automatic int block_size(input int block);
    return int'(block_info[block][23:0]);
  endfunction

  function automatic logic [5:0] block_errors(input int block);
    return block_info[block][29:24];
  endfunction

  // Count the lines of a text file
  function automatic longint count_lines(input string path);
    int descriptor;
    string line;
    longint lines;
    lines = 0;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return -1;
    end
    while ($fgets(line, descriptor) != 0) begin
      if (line.len() > 1) begin
        lines++;
      end
    end
    $fclose(descriptor);
    return lines;
  endfunction

  // Load one case after those already loaded, its bytes from a new line of out_lines
  task automatic load_one_case(input string name);
    string folder;
    int tables;
    int words;
    int bytes;
    int blocks;
    int lines;
    int found;
    longint symbols;
    folder = {"tests/cases/", name, "/"};
    case_counts[0] = '1;
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[0] == '1) begin
      fail({"cannot read ", folder, "counts.hex"});
    end
    tables = int'(case_counts[0]);
    words = int'(case_counts[1]);
    bytes = int'(case_counts[2]);
    blocks = int'(case_counts[3]);
    lines = (bytes + 7) / 8;
    if (tables < 1 || table_count + tables > TABLE_DEPTH || words < 1 || body_count + words > BODY_DEPTH
        || out_line_count + lines > OUT_DEPTH || blocks < 1 || block_count + blocks > BLOCK_DEPTH) begin
      fail($sformatf("case %s does not fit: %0d table beats, %0d body words, %0d bytes, %0d blocks",
                     name, tables, words, bytes, blocks));
    end
    $readmemh({folder, "tbl.hex"}, table_beats, table_count, table_count + tables - 1);
    $readmemh({folder, "cmp.hex"}, body_words, body_count, body_count + words - 1);
    if (lines > 0) begin
      $readmemh({folder, "out.hex"}, out_lines, out_line_count, out_line_count + lines - 1);
    end
    $readmemh({folder, "blocks.hex"}, block_info, block_count, block_count + blocks - 1);

    // Split the table beats at each PARAMS beat
    found = 0;
    for (int index = table_count; index < table_count + tables; index++) begin
      if (table_beats[index][67:64] == 4'd0) begin
        if (found < blocks) begin
          table_start[block_count + found] = index;
        end
        found++;
      end
    end
    if (found != blocks || table_start[block_count] != table_count) begin
      fail($sformatf("case %s: tbl.hex holds %0d PARAMS beats for %0d blocks", name, found, blocks));
    end

    // Split the body at each cmp_last
    found = 0;
    body_start[block_count] = body_count;
    for (int index = body_count; index < body_count + words; index++) begin
      if (body_words[index][64]) begin
        found++;
        if (found <= blocks) begin
          body_start[block_count + found] = index + 1;
        end
      end
    end
    if (found != blocks || body_start[block_count + blocks] != body_count + words) begin
      fail($sformatf("case %s: cmp.hex holds %0d bodies for %0d blocks", name, found, blocks));
    end

    // Place each block in the byte stream
    out_start[block_count] = 8 * out_line_count;
    for (int index = block_count; index < block_count + blocks; index++) begin
      out_start[index + 1] = out_start[index] + block_size(index);
    end
    if (out_start[block_count + blocks] != 8 * out_line_count + bytes) begin
      fail($sformatf("case %s: blocks.hex gives %0d bytes, counts.hex %0d",
                     name, out_start[block_count + blocks] - 8 * out_line_count, bytes));
    end
    $display("case %s: %0d table beats, %0d body words, %0d bytes, %0d blocks", name, tables, words, bytes, blocks);
    table_count += tables;
    body_count += words;
    out_byte_count += bytes;
    out_line_count += lines;
    block_count += blocks;
    table_start[block_count] = table_count;
    if (test_name == "workload") begin
      symbols = count_lines({folder, "symbols.hex"});
      if (symbols <= 0) begin
        fail({"cannot count the symbols in ", folder, "symbols.hex"});
      end
      symbol_count += symbols;
    end
  endtask

  // Load every case named in +case, separated by commas
  task automatic load_cases();
    int first;
    first = 0;
    for (int index = 0; index <= case_name.len(); index++) begin
      if (index == case_name.len() || case_name[index] == ",") begin
        if (index > first) begin
          load_one_case(case_name.substr(first, index - 1));
        end
        first = index + 1;
      end
    end
    if (block_count == 0) begin
      fail("no case loaded");
    end
    for (int index = 0; index < block_count; index++) begin
      table_first_cycle[index] = -1;
      body_first_cycle[index] = -1;
      byte_first_cycle[index] = -1;
      byte_last_cycle[index] = -1;
    end
    cycle_limit = 2_000_000 + 4 * (longint'(table_count) + longint'(body_count)) + longint'(out_byte_count);
  endtask

  // Clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start the ring clock off the core clock edges, since the two are asynchronous
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #0.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Restart the streams after a core reset
  task automatic core_rewind();
    int resume;
    resume = out_block;
    if (resume > block_count) begin
      resume = block_count;
    end
    table_pointer = table_start[resume];
    table_block = resume;
    body_pointer = body_start[resume];
    body_block = resume;
    out_position = out_start[resume];
    block_bytes = 0;
    for (int index = resume; index < block_count; index++) begin
      table_first_cycle[index] = -1;
      body_first_cycle[index] = -1;
      byte_first_cycle[index] = -1;
      byte_last_cycle[index] = -1;
    end
    control_shadow = 8'h00;
    margin_shadow = MARGIN_RESET;
    status_shadow = 6'h00;
    blocks_since_reset = 0;
    hold_until = 0;
    disturb_cycle = cycle;
    core_replan = 1'b1;
    core_resets++;
    if (checks_armed) begin
      $display("core reset at cycle %0d, resending from block %0d", cycle, resume);
    end
  endtask

  // Table port
  task automatic table_step();
    if (tbl_valid && tbl_ready) begin
      if (table_pointer >= table_count) begin
        fail("table beat accepted with none offered");
      end
      if (first_table_cycle < 0) begin
        first_table_cycle = cycle;
      end
      if (table_pointer == table_start[table_block] && table_first_cycle[table_block] < 0) begin
        table_first_cycle[table_block] = cycle;
      end
      table_pointer++;
      if (table_pointer == table_start[table_block + 1]) begin
        table_block++;
      end
      core_table_seen = 1'b1;
      progress_cycle = cycle;
    end
  endtask

  // Compressed input port
  task automatic body_step();
    if (cmp_valid && cmp_ready) begin
      if (body_pointer >= body_count) begin
        fail("body word accepted with none offered");
      end
      if (body_pointer == body_start[body_block] && body_first_cycle[body_block] < 0) begin
        body_first_cycle[body_block] = cycle;
      end
      body_pointer++;
      if (cmp_last) begin
        body_block++;
      end
      progress_cycle = cycle;
    end
  endtask

  // Output beat
  task automatic take_beat();
    longint latency;
    progress_cycle = cycle;
    last_out_cycle = cycle;
    if (out_block >= block_count) begin
      fail($sformatf("output beat after the last block (out_count %0d, out_last %0d)", out_count, out_last));
    end
    if (out_count > 4'd8) begin
      fail($sformatf("out_count %0d", out_count));
    end
    if (out_count == 4'd0 && !out_last) begin
      fail("out beat with out_count 0 and no out_last");
    end
    for (int lane = 0; lane < int'(out_count); lane++) begin
      if (block_bytes + lane >= block_size(out_block)) begin
        fail($sformatf("block %0d has more than its %0d bytes", out_block, block_size(out_block)));
      end
      if (out_data[8 * lane +: 8] !== expected_byte(out_position + lane)) begin
        fail($sformatf("block %0d byte %0d (stream byte %0d) is %02h, expected %02h",
                       out_block, block_bytes + lane, out_position + lane,
                       out_data[8 * lane +: 8], expected_byte(out_position + lane)));
      end
    end
    if (out_count != 4'd0 && byte_first_cycle[out_block] < 0) begin
      byte_first_cycle[out_block] = cycle;
    end
    out_position += int'(out_count);
    block_bytes += int'(out_count);
    if (out_last) begin
      if (block_bytes != block_size(out_block)) begin
        fail($sformatf("block %0d ends after %0d bytes, expected %0d", out_block, block_bytes, block_size(out_block)));
      end
      latency = -1;
      if (body_first_cycle[out_block] >= 0 && byte_first_cycle[out_block] >= 0) begin
        latency = byte_first_cycle[out_block] - body_first_cycle[out_block];
      end
      if (latency >= 0 && disturb_cycle < body_first_cycle[out_block]) begin
        $display("block %0d done at cycle %0d: %0d bytes, errors %02h, first byte %0d cycles after first word",
                 out_block, cycle, block_bytes, block_errors(out_block), latency);
        if (latency > FIRST_BYTE_LIMIT) begin
          fail($sformatf("block %0d sent its first byte %0d cycles after its first word, above %0d",
                         out_block, latency, FIRST_BYTE_LIMIT));
        end
        latency_blocks++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end else begin
        $display("block %0d done at cycle %0d: %0d bytes, errors %02h", out_block, cycle, block_bytes, block_errors(out_block));
      end
      byte_last_cycle[out_block] = cycle;
      status_shadow |= block_errors(out_block);
      blocks_since_reset++;
      out_block++;
      out_position = out_start[out_block];
      block_bytes = 0;
    end
  endtask

  // Output port
  task automatic output_step(input bit quiet);
    if (!out_ready) begin
      disturb_cycle = cycle;
    end
    if (out_valid && out_ready && !quiet) begin
      take_beat();
    end
  endtask

  // Choose the core inputs for the next cycle
  task automatic plan_core();
    table_random = shuffle(table_random);
    body_random = shuffle(body_random);
    sink_random = shuffle(sink_random);
    if (core_replan || !(tbl_valid && !tbl_ready)) begin
      next_tbl_valid = 1'b0;
      if (data_enable && table_pointer < table_limit && !below(table_random, tbl_gap_percent)) begin
        next_tbl_valid = 1'b1;
        next_tbl_kind = table_beats[table_pointer][66:64];
        next_tbl_data = table_beats[table_pointer][63:0];
      end
    end
    if (core_replan || !(cmp_valid && !cmp_ready)) begin
      next_cmp_valid = 1'b0;
      if (data_enable && body_pointer < body_limit) begin
        if (below(body_random, cmp_gap_percent)) begin
          disturb_cycle = cycle;
        end else begin
          next_cmp_valid = 1'b1;
          next_cmp_last = body_words[body_pointer][64];
          next_cmp_data = body_words[body_pointer][63:0];
        end
      end
    end
    core_replan = 1'b0;

    // Hold out_ready low across a block boundary
    if (boundary_hold_cycles > 0 && out_block < block_count - 1 && held_block != out_block
        && block_size(out_block) - block_bytes <= 16) begin
      held_block = out_block;
      hold_until = cycle + boundary_hold_cycles;
    end
    next_out_ready = cycle >= hold_until && !below(sink_random, out_stall_percent);
  endtask

  // Core clock edge
  always @(posedge clk) begin
    logic sample;
    bit quiet;
    cycle++;
    sample = rst_n;

    // Check that no ready is high while the core is in reset
    if (!core_history[1] || !core_history[2]) begin
      if (cmp_ready) begin
        fail("cmp_ready high while the core is in reset");
      end
      if (tbl_ready) begin
        fail("tbl_ready high while the core is in reset");
      end
    end
    quiet = !sample || core_history[3:0] != 4'hF;

    table_step();
    body_step();
    output_step(quiet);

    // Restart after the last edge at which a word can still be taken
    if (!core_history[0] && core_history[1]) begin
      core_rewind();
    end

    // Check the first table beat after a reset
    if (sample && !core_history[0]) begin
      core_release_cycle = cycle;
      core_release_check = 1'b1;
      core_table_seen = 1'b0;
    end
    if (core_release_check && cycle == core_release_cycle + 4) begin
      core_release_check = 1'b0;
      if (!core_table_seen && tbl_valid && checks_armed && sample && core_history[3:0] == 4'hF) begin
        fail("tbl_ready did not rise one cycle after the core reset ended");
      end
    end

    core_history = {core_history[3:0], sample};
    plan_core();
  end

  always @(negedge clk) begin
    cmp_valid = next_cmp_valid;
    cmp_data = next_cmp_data;
    cmp_last = next_cmp_last;
    tbl_valid = next_tbl_valid;
    tbl_kind = next_tbl_kind;
    tbl_data = next_tbl_data;
    out_ready = next_out_ready;
    core_checks = checks_armed && core_history == 5'h1F && rst_n;
  end

  // Flush the ring after a ring reset
  task automatic ring_rewind();
    tx_frames.delete();
    tx_expect.delete();
    tx_mask.delete();
    tx_tolerant.delete();
    expect_frames.delete();
    expect_mask.delete();
    expect_tolerant.delete();
    tx_byte = 0;
    rx_byte = 0;
    ring_sent_at_reset = ring_sent;
    ring_sent = ring_pushed;
    ring_received = ring_pushed;
    ring_generation++;
    ring_replan = 1'b1;
    if (checks_armed) begin
      $display("ring reset at ring cycle %0d, frames in flight dropped", ring_cycle);
    end
  endtask

  function automatic bit reply_matches(input logic [23:0] frame, input logic [23:0] expected,
                                       input logic [23:0] mask, input bit tolerant);
    if (((frame ^ expected) & mask) == 24'h0) begin
      return 1'b1;
    end
    return tolerant && frame[23:22] == expected[23:22] && frame[21:16] == 6'h01
           && frame[15:8] == expected[15:8] && frame[7:0] == 8'h00;
  endfunction

  // Ring input port
  task automatic ring_tx_step();
    if (ring_in_valid && ring_in_ready) begin
      if (tx_frames.size() == 0) begin
        fail("ring byte accepted with none offered");
      end
      ring_progress = ring_cycle;
      ring_frame_seen = 1'b1;
      ring_bytes++;
      if (tx_byte == 2) begin
        expect_frames.push_back(tx_expect.pop_front());
        expect_mask.push_back(tx_mask.pop_front());
        expect_tolerant.push_back(tx_tolerant.pop_front());
        void'(tx_frames.pop_front());
        tx_byte = 0;
        ring_sent++;
      end else begin
        tx_byte++;
      end
    end
  endtask

  // Ring output frame
  task automatic check_frame();
    logic [23:0] expected;
    logic [23:0] mask;
    bit tolerant;
    if (expect_frames.size() == 0) begin
      fail($sformatf("unexpected ring frame %06h", rx_frame));
    end
    expected = expect_frames.pop_front();
    mask = expect_mask.pop_front();
    tolerant = expect_tolerant.pop_front();
    if (!reply_matches(rx_frame, expected, mask, tolerant)) begin
      fail($sformatf("ring frame %0d is %06h, expected %06h under mask %06h", ring_received, rx_frame, expected, mask));
    end
    reply_log[ring_received] = rx_frame;
    ring_received++;
  endtask

  // Ring output port
  task automatic ring_rx_step(input bit quiet);
    if (ring_out_valid && ring_out_ready && !quiet) begin
      ring_progress = ring_cycle;
      rx_frame = {rx_frame[15:0], ring_out_data};
      rx_byte++;
      if (rx_byte == 3) begin
        rx_byte = 0;
        check_frame();
      end
    end
  endtask

  // Ring clock edge
  always @(posedge ring_clk) begin
    logic sample;
    bit quiet;
    ring_cycle++;
    sample = ring_rst_n;

    // Check that ring_in_ready is low while the ring is in reset
    if ((!ring_history[1] || !ring_history[2]) && ring_in_ready) begin
      fail("ring_in_ready high while the ring is in reset");
    end
    quiet = !sample || ring_history[3:0] != 4'hF;

    ring_tx_step();
    ring_rx_step(quiet);

    if (!ring_history[0] && ring_history[1]) begin
      ring_rewind();
    end

    // Check the first ring byte after a reset
    if (sample && !ring_history[0]) begin
      ring_release_cycle = ring_cycle;
      ring_release_check = 1'b1;
      ring_frame_seen = 1'b0;
    end
    if (ring_release_check && ring_cycle == ring_release_cycle + 4) begin
      ring_release_check = 1'b0;
      if (!ring_frame_seen && ring_in_valid && checks_armed && sample && ring_history[3:0] == 4'hF) begin
        fail("ring_in_ready did not rise one cycle after the ring reset ended");
      end
    end

    ring_history = {ring_history[3:0], sample};

    // Choose the ring inputs for the next cycle
    ring_port_random = shuffle(ring_port_random);
    ring_sink_random = shuffle(ring_sink_random);
    if (ring_replan || !(ring_in_valid && !ring_in_ready)) begin
      next_ring_in_valid = 1'b0;
      if (tx_frames.size() > 0 && !below(ring_port_random, ring_gap_percent)) begin
        next_ring_in_valid = 1'b1;
        next_ring_in_data = tx_frames[0][23 - 8 * tx_byte -: 8];
      end
    end
    ring_replan = 1'b0;
    next_ring_out_ready = !below(ring_sink_random, ring_stall_percent);
  end

  always @(negedge ring_clk) begin
    ring_in_valid = next_ring_in_valid;
    ring_in_data = next_ring_in_data;
    ring_out_ready = next_ring_out_ready;
    ring_checks = checks_armed && ring_history == 5'h1F && ring_rst_n;
  end

  // Watchdog
  initial begin
    forever begin
      repeat (1000) @(negedge clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("run passed its limit of %0d cycles", cycle_limit));
      end
      if (checks_armed && data_enable && (out_block < block_count || table_pointer < table_limit || body_pointer < body_limit)
          && cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles: block %0d at byte %0d, table beat %0d of %0d, body word %0d of %0d",
                       cycle - progress_cycle, out_block, block_bytes, table_pointer, table_count, body_pointer, body_count));
      end
    end
  end

  // Ring frames
  function automatic logic [23:0] frame_of(input logic [1:0] kind, input logic [5:0] hops,
                                            input logic [7:0] address, input logic [7:0] data);
    return {kind, hops, address, data};
  endfunction

  task automatic ring_push(input logic [23:0] frame, input logic [23:0] expected,
                           input logic [23:0] mask, input bit tolerant);
    tx_frames.push_back(frame);
    tx_expect.push_back(expected);
    tx_mask.push_back(mask);
    tx_tolerant.push_back(tolerant);
    ring_pushed++;
  endtask

  // Wait for the reply to frame number index, or until a ring reset drops it
  task automatic ring_wait_reply(input int unsigned index, input int unsigned generation,
                                 output logic [23:0] reply, output bit lost);
    int waited;
    waited = 0;
    lost = 1'b0;
    reply = '0;
    while (ring_received <= index && ring_generation == generation) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_REPLY_LIMIT && ring_rst_n && rst_n) begin
        fail($sformatf("no reply to ring frame %0d after %0d ring cycles", index, RING_REPLY_LIMIT));
      end
    end
    if (reply_log.exists(index)) begin
      reply = reply_log[index];
    end else begin
      lost = 1'b1;
    end
  endtask

  // Predict a register read, with known clear where traffic moves the value
  function automatic logic [7:0] register_value(input logic [7:0] address, output bit known);
    known = 1'b1;
    case (address)
      ID_ADDRESS: return ID_VALUE;
      CONTROL_ADDRESS: return control_shadow;
      MARGIN_ADDRESS: return margin_shadow;
      STATUS_ADDRESS, BLOCKS_ADDRESS, REPLAYS_ADDRESS: begin
        known = 1'b0;
        return 8'h00;
      end
      default: return 8'h00;
    endcase
  endfunction

  // Queue a request or reply frame with its expected outcome
  task automatic ring_queue(input logic [1:0] kind, input logic [5:0] hops, input logic [7:0] address,
                            input logic [7:0] data);
    logic [23:0] frame;
    logic [23:0] expected;
    logic [23:0] mask;
    logic [7:0] value;
    bit known;
    frame = frame_of(kind, hops, address, data);
    mask = 24'hFFFFFF;
    expected = frame;
    if (kind == READ_REQUEST && hops == 6'd0) begin
      value = register_value(address, known);
      expected = frame_of(READ_REPLY, 6'd0, address, value);
      if (!known || core_reset_tolerant || mask_read_data) begin
        mask = 24'hFFFF00;
      end
    end else if (kind == WRITE_REQUEST && hops == 6'd0) begin
      expected = frame_of(WRITE_REPLY, 6'd0, address, data);
      case (address)
        CONTROL_ADDRESS: control_shadow = data;
        MARGIN_ADDRESS: margin_shadow = data;
        STATUS_ADDRESS: status_shadow &= ~data[5:0];
        default: ;
      endcase
    end else if (kind == READ_REQUEST || kind == WRITE_REQUEST) begin
      expected = frame_of(kind, hops - 6'd1, address, data);
    end
    ring_push(frame, expected, mask, core_reset_tolerant);
  endtask

  // One access, waiting for its reply
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [7:0] data,
                             output logic [23:0] reply, output bit lost);
    int unsigned index;
    int unsigned generation;
    index = ring_pushed;
    generation = ring_generation;
    ring_queue(kind, 6'd0, address, data);
    ring_wait_reply(index, generation, reply, lost);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [23:0] reply;
    bit lost;
    ring_access(READ_REQUEST, address, 8'h00, reply, lost);
    if (lost) begin
      fail($sformatf("read of register %02h lost", address));
    end
    value = reply[7:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [23:0] reply;
    bit lost;
    ring_access(WRITE_REQUEST, address, data, reply, lost);
    if (lost) begin
      fail($sformatf("write of register %02h lost", address));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected, input string name);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %02h, expected %02h", name, value, expected));
    end
  endtask

  // Wait until every queued frame has its reply
  task automatic ring_drain();
    int waited;
    waited = 0;
    while (ring_received < ring_pushed) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_REPLY_LIMIT * 8) begin
        fail($sformatf("ring still owes %0d replies", ring_pushed - ring_received));
      end
    end
  endtask

  // Register checks after reset
  task automatic ring_register_checks();
    $display("ring register checks");
    ring_expect(ID_ADDRESS, ID_VALUE, "ID");
    ring_expect(CONTROL_ADDRESS, 8'h00, "CONTROL");
    ring_expect(MARGIN_ADDRESS, MARGIN_RESET, "MARGIN");
    ring_expect(STATUS_ADDRESS, 8'h00, "STATUS");
    ring_expect(BLOCKS_ADDRESS, 8'h00, "BLOCKS");
    ring_expect(REPLAYS_ADDRESS, 8'h00, "REPLAYS");

    // Write and read back
    ring_write(CONTROL_ADDRESS, 8'h01);
    ring_expect(CONTROL_ADDRESS, 8'h01, "CONTROL");
    ring_write(MARGIN_ADDRESS, 8'h5A);
    ring_expect(MARGIN_ADDRESS, 8'h5A, "MARGIN");
    ring_write(MARGIN_ADDRESS, 8'hA5);
    ring_expect(MARGIN_ADDRESS, 8'hA5, "MARGIN");
    ring_write(CONTROL_ADDRESS, 8'h00);
    ring_expect(CONTROL_ADDRESS, 8'h00, "CONTROL");
    ring_write(MARGIN_ADDRESS, MARGIN_RESET);
    ring_expect(MARGIN_ADDRESS, MARGIN_RESET, "MARGIN");

    // Unknown addresses
    ring_write(8'h06, 8'hFF);
    ring_expect(8'h06, 8'h00, "register 06");
    ring_write(8'hFF, 8'h3C);
    ring_expect(8'hFF, 8'h00, "register FF");
    ring_expect(8'h80, 8'h00, "register 80");
    ring_expect(8'h43, 8'h00, "register 43");

    // Frames for other nodes, queued back to back to fill the node
    ring_queue(WRITE_REQUEST, 6'd1, CONTROL_ADDRESS, 8'h01);
    ring_queue(WRITE_REQUEST, 6'd63, MARGIN_ADDRESS, 8'h11);
    ring_queue(READ_REQUEST, 6'd2, ID_ADDRESS, 8'hC3);
    ring_queue(READ_REPLY, 6'd0, MARGIN_ADDRESS, 8'h99);
    ring_queue(WRITE_REPLY, 6'd1, STATUS_ADDRESS, 8'h3F);
    ring_queue(READ_REPLY, 6'h2A, 8'hE7, 8'h18);
    ring_queue(READ_REQUEST, 6'd0, ID_ADDRESS, 8'h00);
    ring_queue(WRITE_REQUEST, 6'd0, 8'h77, 8'h42);
    ring_queue(READ_REQUEST, 6'd0, CONTROL_ADDRESS, 8'h00);
    ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
    ring_drain();
    ring_expect(CONTROL_ADDRESS, 8'h00, "CONTROL after a forwarded write");
    ring_expect(MARGIN_ADDRESS, MARGIN_RESET, "MARGIN after a forwarded write");
  endtask

  // One random frame for the ring traffic
  task automatic ring_random_frame();
    logic [63:0] draw;
    logic [7:0] address;
    ring_random = shuffle(ring_random);
    draw = ring_random;
    address = draw[15:8];
    if (address < 8'h06) begin
      address = address + 8'h06;
    end
    case (draw[3:0])
      4'd0, 4'd1: ring_queue(READ_REQUEST, 6'd0, ID_ADDRESS, draw[23:16]);
      4'd2: ring_queue(READ_REQUEST, 6'd0, CONTROL_ADDRESS, 8'h00);
      4'd3: ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
      4'd4: ring_queue(WRITE_REQUEST, 6'd0, CONTROL_ADDRESS, {7'd0, draw[16]});
      4'd5: ring_queue(WRITE_REQUEST, 6'd0, MARGIN_ADDRESS, draw[31:24]);
      4'd6: ring_queue(READ_REQUEST, 6'd0, STATUS_ADDRESS + {6'd0, draw[17:16] % 2'd3}, 8'h00);
      4'd7: ring_queue(READ_REQUEST, 6'd0, address, 8'h00);
      4'd8: ring_queue(WRITE_REQUEST, 6'd0, address, draw[31:24]);
      4'd9: ring_queue(WRITE_REQUEST, 6'd0, STATUS_ADDRESS, draw[31:24]);
      4'd10, 4'd11, 4'd12: ring_queue(draw[16] ? WRITE_REQUEST : READ_REQUEST, draw[29:24] == 6'd0 ? 6'd1 : draw[29:24],
                                      draw[39:32], draw[47:40]);
      default: ring_queue(draw[16] ? WRITE_REPLY : READ_REPLY, draw[29:24], draw[39:32], draw[47:40]);
    endcase
  endtask

  // Random ring traffic beside the data
  task automatic ring_traffic();
    int frames;
    frames = 0;
    while (!traffic_stop) begin
      if (tx_frames.size() < 3) begin
        ring_random_frame();
        frames++;
      end
      ring_random = shuffle(ring_random);
      repeat (int'(ring_random[3:0])) @(negedge ring_clk);
      @(negedge ring_clk);
    end
    $display("ring traffic: %0d random frames", frames);
  endtask

  // Core and ring reset pulses, driven at negedges so each edge samples a settled pin
  task automatic pulse_core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_done();
    while (out_block < block_count) begin
      @(negedge clk);
    end
  endtask

  // Start the streams
  task automatic start_data();
    progress_cycle = cycle;
    table_limit = table_count;
    body_limit = body_count;
    data_enable = 1'b1;
  endtask

  // Errors: one block at a time, with STATUS read after each
  task automatic run_errors();
    logic [7:0] value;
    progress_cycle = cycle;
    data_enable = 1'b1;
    for (int block = 0; block < block_count; block++) begin
      table_limit = table_start[block + 1];
      body_limit = body_start[block + 1];
      while (out_block <= block || table_pointer < table_limit || body_pointer < body_limit) begin
        @(negedge clk);
      end
      wait_clk(16);
      ring_read(STATUS_ADDRESS, value);
      $display("block %0d: STATUS %02h, expected %02h", block, value, block_errors(block));
      if (value !== {2'b00, block_errors(block)}) begin
        fail($sformatf("block %0d leaves STATUS %02h, expected %02h", block, value, block_errors(block)));
      end
      if (value != 8'h00) begin
        ring_write(STATUS_ADDRESS, 8'h3F);
        ring_expect(STATUS_ADDRESS, 8'h00, "STATUS after clearing");
      end
      ring_expect(BLOCKS_ADDRESS, 8'(block + 1), "BLOCKS");
    end
  endtask

  // Check that guesses exactly MARGIN bits early never replay
  task automatic run_speculation();
    logic [7:0] margins [5];
    logic [7:0] value;
    margins = '{8'd0, 8'd100, 8'd48, 8'd96, 8'd192};
    progress_cycle = cycle;
    data_enable = 1'b1;
    for (int block = 0; block < block_count; block++) begin
      ring_write(MARGIN_ADDRESS, margins[block % 5]);
      ring_expect(MARGIN_ADDRESS, margins[block % 5], "MARGIN");
      table_limit = table_start[block + 1];
      body_limit = body_start[block + 1];
      progress_cycle = cycle;
      while (out_block <= block || table_pointer < table_limit || body_pointer < body_limit) begin
        @(negedge clk);
      end
      ring_read(REPLAYS_ADDRESS, value);
      $display("block %0d: MARGIN %0d, REPLAYS %0d", block, margins[block % 5], value);
      if (value != 8'h00) begin
        fail($sformatf("block %0d with MARGIN %0d leaves REPLAYS at %0d, expected 0", block, margins[block % 5], value));
      end
    end
  endtask

  // Forced wrong speculation
  task automatic run_late_guess();
    logic [7:0] value;
    ring_write(CONTROL_ADDRESS, 8'h01);
    ring_write(MARGIN_ADDRESS, 8'h00);
    ring_expect(CONTROL_ADDRESS, 8'h01, "CONTROL");
    ring_expect(MARGIN_ADDRESS, 8'h00, "MARGIN");
    start_data();
    wait_done();
    ring_read(REPLAYS_ADDRESS, value);
    $display("REPLAYS %0d", value);
    if (value == 8'h00) begin
      fail("REPLAYS is 0 with CONTROL.late_guess set");
    end
  endtask

  // Core reset while a ring frame crosses to the core, offset in core cycles from its last byte
  task automatic core_reset_across_access(input int offset);
    logic [23:0] reply;
    logic [7:0] value;
    logic [7:0] written;
    bit lost;
    int unsigned index;
    int unsigned generation;
    ring_random = shuffle(ring_random);
    written = ring_random[7:0] == MARGIN_RESET ? 8'h21 : ring_random[7:0];
    index = ring_pushed;
    generation = ring_generation;
    core_reset_tolerant = 1'b1;
    ring_queue(WRITE_REQUEST, 6'd0, MARGIN_ADDRESS, written);
    core_reset_tolerant = 1'b0;
    while (ring_sent <= index) begin
      @(negedge clk);
    end
    wait_clk(offset);
    pulse_core_reset(MINIMUM_CORE_RESET);
    ring_wait_reply(index, generation, reply, lost);
    if (lost) begin
      fail("write reply lost across a core reset");
    end

    // Read back with the data unchecked, since the write may land before or after the reset
    wait_ring(2);
    mask_read_data = 1'b1;
    ring_read(MARGIN_ADDRESS, value);
    mask_read_data = 1'b0;
    if (reply[16] && value !== MARGIN_RESET) begin
      fail($sformatf("core reset %0d cycles after a write of %02h: reply %06h says not executed, MARGIN reads %02h, not %02h",
                     offset, written, reply, value, MARGIN_RESET));
    end
    if (!reply[16] && value !== MARGIN_RESET && value !== written) begin
      fail($sformatf("core reset %0d cycles after a write of %02h: MARGIN reads %02h", offset, written, value));
    end
    margin_shadow = value;
  endtask

  // Ring reset during a ring write, offset in ring cycles from its first byte
  task automatic ring_reset_across_access(input int offset);
    logic [7:0] value;
    logic [7:0] previous;
    logic [7:0] written;
    int unsigned index;
    int unsigned bytes;
    bit complete;
    ring_drain();
    previous = control_shadow;
    written = {7'd0, ~previous[0]};
    index = ring_pushed;
    bytes = ring_bytes;
    ring_queue(WRITE_REQUEST, 6'd0, CONTROL_ADDRESS, written);
    while (ring_bytes == bytes) begin
      @(negedge ring_clk);
    end
    wait_ring(offset);
    pulse_ring_reset(MINIMUM_RING_RESET);
    complete = ring_sent_at_reset > index;

    // Read back with the data unchecked, then compare
    wait_ring(2);
    mask_read_data = 1'b1;
    ring_read(CONTROL_ADDRESS, value);
    mask_read_data = 1'b0;
    if (!complete && value !== previous) begin
      fail($sformatf("ring reset %0d cycles into a write frame: CONTROL reads %02h, the frame was cut short", offset, value));
    end
    if (value !== previous && value !== written) begin
      fail($sformatf("ring reset %0d cycles into a write: CONTROL reads %02h", offset, value));
    end
    control_shadow = value;
    ring_write(CONTROL_ADDRESS, written);
    ring_expect(CONTROL_ADDRESS, written, "CONTROL after a ring reset");
  endtask

  // Core reset while a ring read crosses between the clocks, offset in core cycles from its last byte
  task automatic core_reset_across_read(input int offset);
    logic [23:0] reply;
    logic [7:0] previous;
    bit lost;
    int unsigned index;
    int unsigned generation;
    ring_random = shuffle(ring_random);
    previous = ring_random[7:0] == MARGIN_RESET ? 8'h21 : ring_random[7:0];
    ring_write(MARGIN_ADDRESS, previous);
    index = ring_pushed;
    generation = ring_generation;
    core_reset_tolerant = 1'b1;
    mask_read_data = 1'b1;
    ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
    mask_read_data = 1'b0;
    core_reset_tolerant = 1'b0;
    while (ring_sent <= index) begin
      @(negedge clk);
    end
    wait_clk(offset);
    pulse_core_reset(MINIMUM_CORE_RESET);
    ring_wait_reply(index, generation, reply, lost);
    if (lost) begin
      fail("read reply lost across a core reset");
    end

    // An executed read returns the value from before or after the reset
    if (!reply[16] && reply[7:0] !== previous && reply[7:0] !== MARGIN_RESET) begin
      fail($sformatf("core reset %0d cycles after a read of MARGIN at %02h: reply %06h", offset, previous, reply));
    end
    wait_ring(4);
    ring_expect(MARGIN_ADDRESS, MARGIN_RESET, "MARGIN after a core reset across a read");
  endtask

  // Ring reset during a ring read, offset in ring cycles from its first byte
  task automatic ring_reset_across_read(input int offset);
    int unsigned bytes;
    ring_drain();
    bytes = ring_bytes;
    ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
    while (ring_bytes == bytes) begin
      @(negedge ring_clk);
    end
    wait_ring(offset);
    pulse_ring_reset(MINIMUM_RING_RESET);
    wait_ring(2);
    ring_expect(MARGIN_ADDRESS, margin_shadow, "MARGIN after a ring reset across a read");
  endtask

  // Both resets for the joint minimum, the second pin falling a few core cycles after the first
  task automatic pulse_both_resets(input bit core_first);
    int core_length;
    core_length = int'($ceil(MINIMUM_RING_RESET * ring_period_ns / period_ns));
    fork
      begin
        if (!core_first) begin
          wait_clk(2);
        end
        pulse_core_reset(core_length);
      end
      begin
        if (core_first) begin
          wait_clk(2);
        end
        pulse_ring_reset(MINIMUM_RING_RESET);
      end
      begin
        wait_ring(2);
        core_reset_tolerant = 1'b1;
        ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
        core_reset_tolerant = 1'b0;
      end
    join
    ring_drain();
    wait_ring(4);
    ring_expect(MARGIN_ADDRESS, MARGIN_RESET, "MARGIN after both resets");
  endtask

  // Ring reset at an offset in ring cycles from the start of a core reset, while the core reset crosses to the ring side
  task automatic ring_reset_across_core_reset(input int offset);
    fork
      pulse_core_reset(MINIMUM_CORE_RESET);
      begin
        wait_ring(offset);
        pulse_ring_reset(MINIMUM_RING_RESET);
      end
      begin
        core_reset_tolerant = 1'b1;
        ring_queue(READ_REQUEST, 6'd0, CONTROL_ADDRESS, 8'h00);
        core_reset_tolerant = 1'b0;
      end
    join
    ring_drain();
    wait_ring(4);
    ring_expect(MARGIN_ADDRESS, MARGIN_RESET, "MARGIN after a ring reset across a core reset");
  endtask

  // Wait until the block in output has sent about half its bytes
  task automatic wait_mid_output();
    int block;
    block = out_block;
    while (out_block == block && out_block < block_count && block_bytes < (block_size(block) + 1) / 2) begin
      @(negedge clk);
    end
  endtask

  // Ring accesses while the core is held in reset. A reply that leaves during the reset must say not executed.
  task automatic ring_during_core_reset();
    logic [23:0] reply;
    logic [7:0] value;
    int unsigned index;
    int unsigned answered;
    index = ring_pushed;
    @(negedge clk);
    rst_n = 1'b0;
    wait_ring(3);
    core_reset_tolerant = 1'b1;
    ring_queue(READ_REQUEST, 6'd0, CONTROL_ADDRESS, 8'h00);
    ring_queue(WRITE_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h44);
    core_reset_tolerant = 1'b0;
    wait_ring(24);
    answered = ring_received - index;
    for (int unsigned frame = index; frame < ring_received; frame++) begin
      if (!reply_log[frame][16]) begin
        fail($sformatf("reply %06h left while the core was in reset, without bit 0 set", reply_log[frame]));
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    ring_drain();
    reply = reply_log[index + 1];
    wait_ring(2);
    mask_read_data = 1'b1;
    ring_read(MARGIN_ADDRESS, value);
    mask_read_data = 1'b0;
    if (value !== MARGIN_RESET && (reply[16] || value !== 8'h44)) begin
      fail($sformatf("MARGIN reads %02h after a write during a core reset, reply %06h", value, reply));
    end
    margin_shadow = value;
    $display("%0d of 2 replies left during the core reset", answered);
  endtask

  // Resets in mid-traffic, at the minimum length
  task automatic run_resets();
    logic [23:0] reply;
    bit lost;
    int unsigned index;
    int unsigned generation;
    start_data();

    // Core reset alone during the first table load, with a ring frame right after it
    while (table_pointer < 40) begin
      @(negedge clk);
    end
    $display("core reset during a table load");
    pulse_core_reset(MINIMUM_CORE_RESET);
    core_reset_tolerant = 1'b1;
    ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
    core_reset_tolerant = 1'b0;
    ring_drain();
    ring_expect(MARGIN_ADDRESS, MARGIN_RESET, "MARGIN after a core reset");

    // Core reset alone in mid-output
    wait_mid_output();
    $display("core reset in mid-output of block %0d", out_block);
    pulse_core_reset(MINIMUM_CORE_RESET);
    core_reset_tolerant = 1'b1;
    ring_queue(READ_REQUEST, 6'd0, CONTROL_ADDRESS, 8'h00);
    core_reset_tolerant = 1'b0;
    ring_drain();

    // Core reset alone while body words flow
    while (!(body_pointer >= body_start[body_block] + 2 && body_pointer + 8 <= body_start[body_block + 1])) begin
      @(negedge clk);
    end
    $display("core reset in mid-body of block %0d", body_block);
    pulse_core_reset(MINIMUM_CORE_RESET);
    wait_clk(20);

    // Core held in reset while ring frames arrive
    $display("ring accesses during a long core reset");
    ring_during_core_reset();

    // Ring reset alone in mid-traffic, with a frame in the node
    $display("ring reset in mid-traffic");
    ring_write(MARGIN_ADDRESS, 8'h30);
    ring_queue(READ_REQUEST, 6'd0, ID_ADDRESS, 8'h00);
    ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
    ring_queue(READ_REQUEST, 6'd0, CONTROL_ADDRESS, 8'h00);
    while (ring_sent == ring_received) begin
      @(negedge ring_clk);
    end
    fork
      pulse_ring_reset(MINIMUM_RING_RESET);
      begin
        wait_ring(3);
        ring_queue(READ_REQUEST, 6'd0, ID_ADDRESS, 8'h00);
      end
    join
    ring_drain();
    ring_expect(MARGIN_ADDRESS, 8'h30, "MARGIN after a ring reset");

    // Both resets together in mid-output
    wait_mid_output();
    $display("core and ring reset together in mid-output of block %0d", out_block);
    ring_queue(READ_REQUEST, 6'd0, ID_ADDRESS, 8'h00);
    fork
      pulse_ring_reset(MINIMUM_RING_RESET);
      begin
        wait_clk(2);
        pulse_core_reset(MINIMUM_CORE_RESET);
      end
      begin
        wait_ring(3);
        ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
      end
    join
    ring_drain();

    // Core reset in each core cycle of a ring write
    $display("core reset across a ring write, 56 offsets");
    for (int offset = 0; offset < 56; offset++) begin
      core_reset_across_access(offset);
    end

    // Ring reset in each ring cycle of a ring write
    $display("ring reset across a ring write, 10 offsets");
    for (int offset = 0; offset < 10; offset++) begin
      ring_reset_across_access(offset);
    end

    // Core reset in each core cycle of a ring read
    $display("core reset across a ring read, 56 offsets");
    for (int offset = 0; offset < 56; offset++) begin
      core_reset_across_read(offset);
    end

    // Ring reset in each ring cycle of a ring read
    $display("ring reset across a ring read, 12 offsets");
    for (int offset = 0; offset < 12; offset++) begin
      ring_reset_across_read(offset);
    end

    // Both resets for their joint minimum, each pin first, in mid-output
    wait_mid_output();
    $display("both resets for the joint minimum, ring pin first, in mid-output of block %0d", out_block);
    pulse_both_resets(1'b0);
    wait_mid_output();
    $display("both resets for the joint minimum, core pin first, in mid-output of block %0d", out_block);
    pulse_both_resets(1'b1);

    // Ring reset in each ring cycle of the core reset's crossing
    $display("ring reset across a core reset, 5 offsets");
    for (int offset = 0; offset < 5; offset++) begin
      ring_reset_across_core_reset(offset);
    end

    // Registers and data after the resets
    index = ring_pushed;
    generation = ring_generation;
    ring_queue(READ_REQUEST, 6'd0, MARGIN_ADDRESS, 8'h00);
    ring_wait_reply(index, generation, reply, lost);
    if (lost || reply[16]) begin
      fail("MARGIN read after the resets was not executed");
    end
    $display("decoding after the resets");
    wait_done();
  endtask

  // Final register checks
  task automatic final_checks();
    logic [7:0] value;
    ring_drain();
    ring_expect(STATUS_ADDRESS, {2'b00, status_shadow}, "STATUS");
    ring_expect(BLOCKS_ADDRESS, 8'(blocks_since_reset), "BLOCKS");
    ring_expect(CONTROL_ADDRESS, control_shadow, "CONTROL");
    ring_expect(MARGIN_ADDRESS, margin_shadow, "MARGIN");
    ring_read(REPLAYS_ADDRESS, value);
    $display("registers: STATUS %02h, BLOCKS %0d, REPLAYS %0d", status_shadow, blocks_since_reset, value);
  endtask

  // Release the ring reset in its own process, because Verilator's coverage build splits a fork here
  // from its join when the run process holds it.
  bit power_up = 1'b0;

  initial begin
    wait (power_up);
    repeat (MINIMUM_RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Run
  initial begin
    int core_reset_length;
    real rate;
    longint span;
    longint table_load;
    longint load_start;
    core_reset_length = 8 * MINIMUM_RING_RESET;

    // Settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("out_stall=%d", out_stall_percent));
    void'($value$plusargs("cmp_gap=%d", cmp_gap_percent));
    void'($value$plusargs("tbl_gap=%d", tbl_gap_percent));
    void'($value$plusargs("ring_gap=%d", ring_gap_percent));
    void'($value$plusargs("ring_stall=%d", ring_stall_percent));
    void'($value$plusargs("hold=%d", boundary_hold_cycles));
    if (test_name == "" || case_name == "") begin
      fail("give +test=NAME and +case=NAME");
    end
    table_random = 64'h9E3779B97F4A7C15 ^ {32'd0, seed};
    body_random = 64'hC2B2AE3D27D4EB4F ^ {32'd0, seed};
    sink_random = 64'h165667B19E3779F9 ^ {32'd0, seed};
    ring_random = 64'hD6E8FEB86659FD93 ^ {32'd0, seed};
    ring_port_random = 64'hFF51AFD7ED558CCD ^ {32'd0, seed};
    ring_sink_random = 64'hC4CEB9FE1A85EC53 ^ {32'd0, seed};
    if (test_name == "workload" || test_name == "latency" || test_name == "boundary" || test_name == "codes"
        || test_name == "reset") begin
      latency_figure = 1'b1;
    end
    if (test_name == "boundary" && boundary_hold_cycles == 0) begin
      boundary_hold_cycles = 3000;
    end
    if (test_name == "reset") begin
      core_reset_length = MINIMUM_CORE_RESET;
    end
    $display("test %s, case %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, case_name, seed, period_ns, ring_period_ns);
    load_cases();

    // Both resets from power-up
    power_up = 1'b1;
    repeat (core_reset_length) @(negedge clk);
    rst_n = 1'b1;
    wait (ring_rst_n);
    wait_ring(2);
    checks_armed = 1'b1;
    $display("resets released at %0t", $time);

    // Test body
    if (test_name == "workload" || test_name == "latency" || test_name == "boundary" || test_name == "codes") begin
      start_data();
      wait_done();
    end else if (test_name == "errors") begin
      run_errors();
    end else if (test_name == "speculation") begin
      run_speculation();
    end else if (test_name == "late_guess") begin
      run_late_guess();
    end else if (test_name == "stress") begin
      ring_register_checks();
      start_data();
      fork
        ring_traffic();
      join_none
      wait_done();
      traffic_stop = 1'b1;
      wait_ring(20);
    end else if (test_name == "reset") begin
      run_resets();
    end else begin
      fail({"unknown test ", test_name});
    end
    final_checks();

    // Figures
    if (test_name == "workload") begin
      span = last_out_cycle - first_table_cycle + 1;
      rate = real'(symbol_count) / real'(span);
      table_load = 0;
      // Count a block's load from its first table beat, or from the previous block's last beat where
      // that comes later, since PARAMS and LIST wait in the holding register while the previous block decodes
      for (int block = 0; block < block_count; block++) begin
        load_start = table_first_cycle[block];
        if (block > 0 && byte_last_cycle[block - 1] > load_start) begin
          load_start = byte_last_cycle[block - 1];
        end
        $display("block %0d: table load %0d cycles", block, body_first_cycle[block] - load_start);
        table_load += body_first_cycle[block] - load_start;
      end
      $display("workload: %0d symbols in %0d cycles", symbol_count, span);
      $display("FIGURE symbols_per_cycle %0.4f", rate);
      $display("FIGURE table_load_cycles %0d", table_load);
    end
    if (latency_figure) begin
      if (latency_blocks == 0) begin
        fail("no block gave a first-byte latency without backpressure");
      end
      $display("first-byte latency over %0d blocks: worst %0d cycles", latency_blocks, worst_latency);
      $display("FIGURE first_byte_cycles %0d", worst_latency);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
