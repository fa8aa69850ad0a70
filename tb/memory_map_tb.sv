// Table memory map bench

module memory_map_tb;

  localparam int LANES = 4;
  localparam int PAGES = 8;
  localparam int ENTRY_BITS = 39;
  localparam int MAX_PIECES = 16;
  localparam int TIMEOUT_CYCLES = 20000;

  // Beat kinds
  localparam logic [2:0] KIND_PARAMS = 3'd0;
  localparam logic [2:0] KIND_LIST = 3'd1;
  localparam logic [2:0] KIND_ENTRY = 3'd3;
  localparam logic [2:0] KIND_SELECT = 3'd4;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.625 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // Design ports
  logic        tbl_valid = 1'b0;
  wire         tbl_ready;
  logic [2:0]  tbl_kind = '0;
  logic [63:0] tbl_data = '0;
  wire         cmp_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire  [3:0]  out_count;
  wire         out_last;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  taree dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmp_valid      (1'b0),
    .cmp_ready      (cmp_ready),
    .cmp_data       (64'd0),
    .cmp_last       (1'b0),
    .tbl_valid      (tbl_valid),
    .tbl_ready      (tbl_ready),
    .tbl_kind       (tbl_kind),
    .tbl_data       (tbl_data),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_last       (out_last),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Map under test, one piece per line: page, bank, macro bit, entry bit, width
  int piece_count [PAGES];
  byte piece_bank [PAGES][MAX_PIECES];
  int piece_macro [PAGES][MAX_PIECES];
  int piece_entry [PAGES][MAX_PIECES];
  int piece_width [PAGES][MAX_PIECES];

  // Entries loaded, by page and index
  logic [38:0] loaded [PAGES][256];
  bit written [PAGES][256];
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("MEMORY MAP FAIL: no result after %0d cycles", TIMEOUT_CYCLES);
      $fatal(1);
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MEMORY MAP FAIL: %s", message);
    end
  endfunction

  // Read the map and check that every page's pieces cover its 39 bits once
  task automatic read_map(input string path);
    int handle;
    int page;
    int macro_bit;
    int entry_bit;
    int width;
    byte bank;
    int found;
    logic [38:0] covered;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("MEMORY MAP FAIL: cannot read %s", path);
      $fatal(1);
    end
    while (!$feof(handle)) begin
      found = $fscanf(handle, "%d %c %d %d %d\n", page, bank, macro_bit, entry_bit, width);
      if (found != 5) begin
        break;
      end
      if (page < 0 || page >= PAGES || piece_count[page] == MAX_PIECES) begin
        fail($sformatf("map line for page %0d out of range", page));
        continue;
      end
      piece_bank[page][piece_count[page]] = bank;
      piece_macro[page][piece_count[page]] = macro_bit;
      piece_entry[page][piece_count[page]] = entry_bit;
      piece_width[page][piece_count[page]] = width;
      piece_count[page]++;
    end
    $fclose(handle);
    for (int p = 0; p < PAGES; p++) begin
      covered = '0;
      for (int k = 0; k < piece_count[p]; k++) begin
        if (piece_bank[p][k] != "A" && piece_bank[p][k] != "B") begin
          fail($sformatf("page %0d names bank %c", p, piece_bank[p][k]));
        end
        if (piece_macro[p][k] + piece_width[p][k] > (piece_bank[p][k] == "A" ? 256 : 64)) begin
          fail($sformatf("page %0d piece %0d lies beyond bank %c", p, k, piece_bank[p][k]));
        end
        for (int b = piece_entry[p][k]; b < piece_entry[p][k] + piece_width[p][k]; b++) begin
          if (b < 0 || b >= ENTRY_BITS || covered[b]) begin
            fail($sformatf("page %0d places entry bit %0d twice or out of range", p, b));
          end else begin
            covered[b] = 1'b1;
          end
        end
      end
      if (covered != '1) begin
        fail($sformatf("page %0d leaves entry bits %039b unplaced", p, ~covered));
      end
    end
    $display("map %s read", path);
  endtask

  // Send one beat and wait for the port to take it
  task automatic send(input logic [2:0] kind, input logic [63:0] data);
    @(negedge clk);
    tbl_valid = 1'b1;
    tbl_kind = kind;
    tbl_data = data;
    @(posedge clk);
    while (!tbl_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    tbl_valid = 1'b0;
  endtask

  // Make a distinct entry value for each page and index
  function automatic logic [38:0] entry_value(input int page, input int index);
    logic [63:0] mixed;
    mixed = 64'h9E3779B97F4A7C15 * (64'(page) * 257 + 64'(index) + 1);
    mixed = mixed ^ (mixed >> 29);
    return mixed[38:0];
  endfunction

  task automatic send_entry(input int page, input int index);
    loaded[page][index] = entry_value(page, index);
    written[page][index] = 1'b1;
    send(KIND_ENTRY, {14'd0, 3'(page), 8'(index), loaded[page][index]});
  endtask

  // Read a bank word from a lane's macro model
  function automatic logic [255:0] bank_word(input int lane, input byte bank, input int index);
    if (bank == "A") begin
      case (lane)
        0: return dut.u_lane_0.u_bank_a.u_macro.memory[index];
        1: return dut.u_lane_1.u_bank_a.u_macro.memory[index];
        2: return dut.u_lane_2.u_bank_a.u_macro.memory[index];
        default: return dut.u_lane_3.u_bank_a.u_macro.memory[index];
      endcase
    end
    case (lane)
      0: return {192'd0, dut.u_lane_0.u_bank_b.u_macro.memory[index]};
      1: return {192'd0, dut.u_lane_1.u_bank_b.u_macro.memory[index]};
      2: return {192'd0, dut.u_lane_2.u_bank_b.u_macro.memory[index]};
      default: return {192'd0, dut.u_lane_3.u_bank_b.u_macro.memory[index]};
    endcase
  endfunction

  // Compare every loaded entry with the macro bits that the map names
  task automatic check_entries();
    logic [255:0] word;
    logic [38:0] seen;
    int checked;
    checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < PAGES; p++) begin
        for (int index = 0; index < 256; index++) begin
          if (!written[p][index]) begin
            continue;
          end
          seen = 'x;
          for (int k = 0; k < piece_count[p]; k++) begin
            word = bank_word(lane, piece_bank[p][k], index);
            for (int b = 0; b < piece_width[p][k]; b++) begin
              seen[piece_entry[p][k] + b] = word[piece_macro[p][k] + b];
            end
          end
          if (seen !== loaded[p][index]) begin
            fail($sformatf("lane %0d page %0d index %0d: the map's bits hold %h, the port wrote %h",
                           lane, p, index, seen, loaded[p][index]));
          end
          checked++;
        end
      end
      $display("lane %0d checked", lane);
    end
    $display("%0d entries checked in %0d lanes", checked / LANES, LANES);
  endtask

  // Run
  initial begin
    string map_path;
    int rows [6] = '{0, 1, 85, 170, 254, 255};
    if (!$value$plusargs("map=%s", map_path)) begin
      $display("MEMORY MAP FAIL: give +map=FILE");
      $fatal(1);
    end
    read_map(map_path);

    // Reset both domains
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    $display("resets released");

    // Open a block of six tables and one selector
    send(KIND_PARAMS, {33'd0, 3'd6, 4'd1, 15'd1, 9'd258});
    for (int k = 0; k < 32; k++) begin
      send(KIND_LIST, {8'(8 * k + 7), 8'(8 * k + 6), 8'(8 * k + 5), 8'(8 * k + 4),
                       8'(8 * k + 3), 8'(8 * k + 2), 8'(8 * k + 1), 8'(8 * k)});
    end
    $display("parameters and list sent");

    // Load whole rows in page order
    foreach (rows[r]) begin
      for (int p = 0; p < PAGES; p++) begin
        send_entry(p, rows[r]);
      end
    end

    // Load rows of one and two entries out of page order, which take the read-modify-write
    send_entry(7, 64);
    send_entry(2, 64);
    send_entry(6, 128);
    send_entry(0, 200);
    send_entry(7, 200);
    send_entry(5, 200);
    $display("entries sent");

    // Write back the last row with the first selector beat
    send(KIND_SELECT, 64'd0);
    repeat (40) @(negedge clk);

    check_entries();
    if (errors == 0) begin
      $display("MEMORY MAP PASS");
    end else begin
      $display("MEMORY MAP FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
