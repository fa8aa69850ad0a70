// Port rule assertions

module taree_port_checks (
  input logic        clk,
  input logic        ring_clk,
  input logic        core_checks,
  input logic        ring_checks,
  input logic        cmp_valid,
  input logic        cmp_ready,
  input logic [63:0] cmp_data,
  input logic        cmp_last,
  input logic        tbl_valid,
  input logic        tbl_ready,
  input logic [2:0]  tbl_kind,
  input logic [63:0] tbl_data,
  input logic        out_valid,
  input logic        out_ready,
  input logic [63:0] out_data,
  input logic [3:0]  out_count,
  input logic        out_last,
  input logic        ring_in_valid,
  input logic        ring_in_ready,
  input logic [7:0]  ring_in_data,
  input logic        ring_out_valid,
  input logic        ring_out_ready,
  input logic [7:0]  ring_out_data
);

  // Output beat
  out_beat_held: assert property (@(posedge clk) disable iff (!core_checks)
      out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_count) && $stable(out_last))
    else $error("out beat dropped or changed while out_ready was low");

  out_count_range: assert property (@(posedge clk) disable iff (!core_checks)
      out_valid |-> out_count <= 4'd8)
    else $error("out_count %0d is above 8", out_count);

  out_empty_beat: assert property (@(posedge clk) disable iff (!core_checks)
      out_valid && out_count == 4'd0 |-> out_last)
    else $error("out beat with out_count 0 and no out_last");

  // Ring output
  ring_out_held: assert property (@(posedge ring_clk) disable iff (!ring_checks)
      ring_out_valid && !ring_out_ready |=> ring_out_valid && $stable(ring_out_data))
    else $error("ring_out byte dropped or changed while ring_out_ready was low");

  // Bench-driven inputs
  cmp_word_held: assert property (@(posedge clk) disable iff (!core_checks)
      cmp_valid && !cmp_ready |=> cmp_valid && $stable(cmp_data) && $stable(cmp_last))
    else $error("bench changed cmp word before it was accepted");

  tbl_beat_held: assert property (@(posedge clk) disable iff (!core_checks)
      tbl_valid && !tbl_ready |=> tbl_valid && $stable(tbl_kind) && $stable(tbl_data))
    else $error("bench changed table beat before it was accepted");

  ring_in_held: assert property (@(posedge ring_clk) disable iff (!ring_checks)
      ring_in_valid && !ring_in_ready |=> ring_in_valid && $stable(ring_in_data))
    else $error("bench changed ring byte before it was accepted");

endmodule
