// Compressed input stage

module stream_input (
  input  logic clk,
  input  logic rst,
  input  logic cmp_valid,
  output logic cmp_ready,
  input  logic [63:0] cmp_data,
  input  logic cmp_last,
  input  logic body_start,
  input  logic block_stop,
  input  logic [63:0] lane_oldest,
  output logic window_write,
  output logic [6:0] window_address,
  output logic [63:0] window_data,
  output logic bypass_valid,
  output logic [15:0] bypass_index,
  output logic [63:0] bypass_data,
  output logic [15:0] words_written,
  output logic body_complete,
  output logic [15:0] last_index
);

  // The room check runs on words_written and lane_oldest two cycles old, and
  // up to three more words can be accepted meanwhile, so 124 keeps the window at 128.
  localparam logic [15:0] ROOM_LIMIT = 16'd124;

  logic open;
  logic drain;
  logic start_pending;
  logic early;
  logic [15:0] oldest [4];
  logic [15:0] distance [4];
  logic [3:0] room;

  logic transfer;
  logic last_transfer;
  logic drain_next;
  logic start_now;
  logic open_next;
  logic space;

  logic in_valid;
  logic in_last;
  logic [63:0] in_data;

  // Follow the body handshake
  assign transfer = cmp_valid && cmp_ready;
  assign last_transfer = transfer && cmp_last;

  assign drain_next = (drain || (open && block_stop)) && !last_transfer;
  assign start_now = (body_start || start_pending) && !drain_next;
  assign open_next = start_now || (open && !block_stop && !last_transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      drain <= 1'b0;
      start_pending <= 1'b0;
      cmp_ready <= 1'b0;
    end else begin
      open <= open_next;
      drain <= drain_next;
      start_pending <= (body_start || start_pending) && drain_next;
      cmp_ready <= (open_next && (start_now || space)) || drain_next;
    end
  end

  // Register the accepted word of the body
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer && open;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && open) begin
      in_data <= cmp_data;
      in_last <= cmp_last;
    end
  end

  // Write every lane's window and offer the bypass
  assign window_write = in_valid;
  assign window_address = words_written[6:0];
  assign window_data = in_data;
  assign bypass_valid = in_valid;
  assign bypass_index = words_written;
  assign bypass_data = in_data;

  // Count words as they are written, so the port feeds no adder
  always_ff @(posedge clk) begin
    if (rst || body_start) begin
      words_written <= 16'd0;
      body_complete <= 1'b0;
    end else if (in_valid) begin
      words_written <= words_written + 16'd1;
      body_complete <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      last_index <= words_written;
    end
  end

  // Check window room per lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      oldest[lane] <= lane_oldest[16 * lane +: 16];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      distance[lane] = words_written - oldest[lane];
    end
  end

  // Treat a lane whose oldest word lies ahead of the input as no limit, because
  // an idle lane or one with a late guessed start holds no older word.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      room[lane] <= distance[lane][15] || distance[lane] <= ROOM_LIMIT;
    end
  end

  // Skip the room check for the first 120 words, while room and oldest may
  // still hold the previous block's values.
  always_ff @(posedge clk) begin
    if (rst) begin
      early <= 1'b0;
    end else if (body_start) begin
      early <= 1'b1;
    end else if (words_written == 16'd120) begin
      early <= 1'b0;
    end
  end

  assign space = early || (&room);

endmodule
