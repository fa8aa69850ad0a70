// Register ring node

module ring_node (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic clk,
  input  logic rst,

  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [7:0] ring_out_data,

  output logic cfg_late_guess,
  output logic [7:0] cfg_margin,
  input  logic [5:0] error_event,
  input  logic replay_event,
  input  logic block_done
);

  localparam logic [7:0] BLOCK_ID = 8'h7A;

  // Ring side frame slots
  logic [1:0] slot_busy;
  logic [1:0] slot_local;
  logic [1:0] slot_done;
  logic [1:0] slot_age [2];
  logic [7:0] slot_header [2];
  logic [7:0] slot_address [2];
  logic [7:0] slot_data [2];

  logic fill_slot;
  logic [1:0] fill_byte;
  logic head_slot;
  logic [1:0] send_byte;

  logic in_accept;
  logic in_complete;
  logic out_load;
  logic head_eligible;
  logic head_sent;
  logic [7:0] send_value;
  logic [1:0] busy_next;
  logic fill_slot_next;

  // Ring side access request
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [7:0] request_data;
  logic ack_seen;
  logic core_in_reset;
  logic head_access;
  logic access_start;
  logic access_finish;
  logic access_refuse;

  // Core side registers
  logic request_seen;
  logic armed;
  logic pending;
  logic ack;
  logic held_write;
  logic [7:0] held_address;
  logic [7:0] held_data;
  logic [7:0] result;
  logic [7:0] read_value;
  logic [5:0] status_clear;

  logic late_guess;
  logic [7:0] margin;
  logic [5:0] status;
  logic [7:0] blocks;
  logic [7:0] replays;

  // Synchronize the handshake and the core reset
  sync_cell u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  sync_cell u_ack_sync (
    .clk(ring_clk),
    .d(ack),
    .q(ack_seen)
  );

  sync_cell u_reset_sync (
    .clk(ring_clk),
    .d(rst),
    .q(core_in_reset)
  );

  // Take frame bytes
  assign in_accept = ring_in_valid & ring_in_ready;
  assign in_complete = in_accept & (fill_byte == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      fill_slot <= 1'b0;
      fill_byte <= 2'd0;
    end else if (in_accept) begin
      fill_slot <= in_complete ? ~fill_slot : fill_slot;
      fill_byte <= in_complete ? 2'd0 : fill_byte + 2'd1;
    end
  end

  // Store frame bytes and rewrite the header as it arrives
  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (in_accept && fill_slot == 1'(s)) begin
        case (fill_byte)
          2'd0: begin
            slot_local[s] <= ~ring_in_data[7] & (ring_in_data[5:0] == 6'd0);
            if (!ring_in_data[7] && ring_in_data[5:0] != 6'd0) begin
              slot_header[s] <= ring_in_data - 8'd1;
            end else begin
              slot_header[s] <= ring_in_data;
            end
          end
          2'd1: slot_address[s] <= ring_in_data;
          default: slot_data[s] <= ring_in_data;
        endcase
      end else if ((access_finish || access_refuse) && head_slot == 1'(s)) begin
        // Turn the request into its reply
        slot_header[s] <= {1'b1, slot_header[s][6], 5'd0, access_refuse};
        if (access_refuse) begin
          slot_data[s] <= 8'd0;
        end else if (!slot_header[s][6]) begin
          slot_data[s] <= result;
        end
      end
    end
  end

  // Track each slot from arrival to departure
  always_comb begin
    busy_next = slot_busy;
    if (in_complete) begin
      busy_next[fill_slot] = 1'b1;
    end
    if (head_sent) begin
      busy_next[head_slot] = 1'b0;
    end
  end

  assign fill_slot_next = in_complete ? ~fill_slot : fill_slot;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      slot_busy <= 2'b00;
      ring_in_ready <= 1'b0;
    end else begin
      slot_busy <= busy_next;
      ring_in_ready <= ~busy_next[fill_slot_next];
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (in_complete && fill_slot == 1'(s)) begin
        slot_age[s] <= 2'd1;
        slot_done[s] <= ~slot_local[s];
      end else begin
        if (slot_age[s] != 2'd3) begin
          slot_age[s] <= slot_age[s] + 2'd1;
        end
        if ((access_finish || access_refuse) && head_slot == 1'(s)) begin
          slot_done[s] <= 1'b1;
        end
      end
    end
  end

  // Run the head frame's access through the core, or refuse it during a core reset
  assign head_access = slot_busy[head_slot] & slot_local[head_slot] & ~slot_done[head_slot];
  assign access_start = head_access & ~request & ~ack_seen & ~core_in_reset;
  assign access_finish = head_access & request & ack_seen;
  assign access_refuse = head_access & core_in_reset & ~(request & ack_seen);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (access_start) begin
      request <= 1'b1;
    end else if (access_finish || access_refuse) begin
      request <= 1'b0;
    end
  end

  // Keep the request fields out of the ring reset. The core side may still capture them
  // for a few clk cycles after the reset has withdrawn the request.
  always_ff @(posedge ring_clk) begin
    if (access_start) begin
      request_write <= slot_header[head_slot][6];
      request_address <= slot_address[head_slot];
      request_data <= slot_data[head_slot];
    end
  end

  // Send the head frame
  assign head_eligible = slot_busy[head_slot] & slot_done[head_slot] & (slot_age[head_slot] == 2'd3);
  assign out_load = ~ring_out_valid | ring_out_ready;
  assign head_sent = out_load & head_eligible & (send_byte == 2'd2);

  always_comb begin
    case (send_byte)
      2'd0: send_value = slot_header[head_slot];
      2'd1: send_value = slot_address[head_slot];
      default: send_value = slot_data[head_slot];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      send_byte <= 2'd0;
      head_slot <= 1'b0;
    end else if (out_load) begin
      ring_out_valid <= head_eligible;
      if (head_eligible) begin
        send_byte <= head_sent ? 2'd0 : send_byte + 2'd1;
        head_slot <= head_sent ? ~head_slot : head_slot;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (out_load && head_eligible) begin
      ring_out_data <= send_value;
    end
  end

  // Take a request only after seeing it low once since reset, so that a request
  // raised before a core reset is never executed after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      pending <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (armed && request_seen && !ack && !pending) begin
        pending <= 1'b1;
      end else if (pending) begin
        pending <= 1'b0;
        ack <= 1'b1;
      end else if (ack && !request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (armed && request_seen && !ack && !pending) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  // Read registers
  always_comb begin
    case (held_address)
      8'h00: read_value = BLOCK_ID;
      8'h01: read_value = {7'd0, late_guess};
      8'h02: read_value = margin;
      8'h03: read_value = {2'd0, status};
      8'h04: read_value = blocks;
      8'h05: read_value = replays;
      default: read_value = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      result <= read_value;
    end
  end

  // Write registers and count events
  assign status_clear = (pending && held_write && held_address == 8'h03) ? held_data[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_guess <= 1'b0;
      margin <= 8'h20;
      status <= 6'd0;
      blocks <= 8'd0;
      replays <= 8'd0;
    end else begin
      if (pending && held_write && held_address == 8'h01) begin
        late_guess <= held_data[0];
      end
      if (pending && held_write && held_address == 8'h02) begin
        margin <= held_data;
      end
      status <= (status & ~status_clear) | error_event;
      blocks <= blocks + {7'd0, block_done};
      if (replay_event && replays != 8'hFF) begin
        replays <= replays + 8'd1;
      end
    end
  end

  assign cfg_late_guess = late_guess;
  assign cfg_margin = margin;

endmodule
