// Four-state reset testbench
`timescale 1ns/1ps

module xreset_tb;

  // The longer minimum applies when both resets are low together.
  localparam int RESET_NS = 40;
  localparam realtime RUN_NS = 2000.0;
  localparam int REPLY_LIMIT = 100;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        cmp_valid = 1'b0;
  wire         cmp_ready;
  logic [63:0] cmp_data = '0;
  logic        cmp_last = 1'b0;
  logic        tbl_valid = 1'b0;
  wire         tbl_ready;
  logic [2:0]  tbl_kind = '0;
  logic [63:0] tbl_data = '0;
  wire         out_valid;
  logic        out_ready = 1'b1;
  wire  [63:0] out_data;
  wire  [3:0]  out_count;
  wire         out_last;
  logic        ring_in_valid = 1'b0;
  wire         ring_in_ready;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  logic        ring_out_ready = 1'b1;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  taree dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_data(cmp_data),
    .cmp_last(cmp_last),
    .tbl_valid(tbl_valid),
    .tbl_ready(tbl_ready),
    .tbl_kind(tbl_kind),
    .tbl_data(tbl_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_count(out_count),
    .out_last(out_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Count unknown outputs, and print the first few
  bit checking = 1'b0;
  int unknown = 0;

  task automatic report_unknown(string name, logic [7:0] value);
    if (unknown < 10) begin
      $display("xreset: %0.3f ns  %s is %b", $realtime, name, value);
    end
    unknown++;
  endtask

  // Check the clk outputs at every edge once the resets have ended.
  // Data outputs need only be known while their valid is high.
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(cmp_ready)) report_unknown("cmp_ready", cmp_ready);
      if ($isunknown(tbl_ready)) report_unknown("tbl_ready", tbl_ready);
      if ($isunknown(out_valid)) report_unknown("out_valid", out_valid);
      if ($isunknown(out_last)) report_unknown("out_last", out_last);
      if ($isunknown(out_count)) report_unknown("out_count", out_count);
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
      for (int i = 0; i < 8; i++) begin
        if (out_valid === 1'b1 && i < out_count && $isunknown(out_data[8*i +: 8])) begin
          report_unknown("out_data byte", out_data[8*i +: 8]);
        end
      end
    end
  end

  // Check the ring_clk outputs the same way
  always @(posedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_in_ready)) report_unknown("ring_in_ready", ring_in_ready);
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report_unknown("ring_out_data", ring_out_data);
    end
  end

  // Send one ring byte
  task automatic ring_send(logic [7:0] value, output bit timed_out);
    int cycles = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = value;
    do begin
      @(posedge ring_clk);
      cycles++;
    end while (ring_in_ready !== 1'b1 && cycles < REPLY_LIMIT);
    timed_out = (cycles >= REPLY_LIMIT);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  // Wait for one ring byte
  task automatic ring_receive(output logic [7:0] value, output bit timed_out);
    int cycles = 0;
    timed_out = 1'b0;
    do begin
      @(posedge ring_clk);
      cycles++;
    end while (ring_out_valid !== 1'b1 && cycles < REPLY_LIMIT);
    value = ring_out_data;
    timed_out = (cycles >= REPLY_LIMIT);
  endtask

  initial begin
    string skip;
    int core_reset_ns = RESET_NS;
    int ring_reset_ns = RESET_NS;
    logic [7:0] reply [3];
    bit timed_out;
    bit missing = 1'b0;

    // Apply both resets from the start, unless a plusarg skips one
    void'($value$plusargs("core_reset_ns=%d", core_reset_ns));
    void'($value$plusargs("ring_reset_ns=%d", ring_reset_ns));
    if ($value$plusargs("skip_reset=%s", skip)) begin
      rst_n = (skip == "core" || skip == "both");
      ring_rst_n = (skip == "ring" || skip == "both");
    end
    $display("xreset: rst_n low for %0d ns, ring_rst_n low for %0d ns",
      rst_n ? 0 : core_reset_ns, ring_rst_n ? 0 : ring_reset_ns);
    fork
      #(core_reset_ns * 1.0ns) rst_n = 1'b1;
      #(ring_reset_ns * 1.0ns) ring_rst_n = 1'b1;
    join
    checking = 1'b1;
    $display("xreset: resets released at %0.3f ns, checking control outputs", $realtime);

    // Read the ID register over the ring
    #(200.0);
    $display("xreset: reading ID over the ring at %0.3f ns", $realtime);
    for (int i = 0; i < 3; i++) begin
      ring_send(8'h00, timed_out);
      missing |= timed_out;
    end
    for (int i = 0; i < 3; i++) begin
      ring_receive(reply[i], timed_out);
      missing |= timed_out;
    end
    $display("xreset: ring reply %h %h %h", reply[0], reply[1], reply[2]);

    // Idle until the end of the run
    if ($realtime < RUN_NS) begin
      #(RUN_NS - $realtime);
    end
    checking = 1'b0;
    if (missing || reply[0] !== 8'h80 || reply[1] !== 8'h00 || reply[2] !== 8'h7A) begin
      $display("xreset: the ID read returned %h %h %h, not 80 00 7a", reply[0], reply[1], reply[2]);
      unknown++;
    end
    if (unknown == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL: %0d unknown control outputs or bad replies", unknown);
    end
    $finish;
  end

endmodule
