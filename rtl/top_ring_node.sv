// Register ring node

module top_ring_node (
  input  logic         ring_clk,
  input  logic         rst_n,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  output logic         config_request,
  output logic [72:0]  config_data,
  input  logic         config_acknowledge,
  input  logic         config_ask,

  input  logic         counter_request,
  input  logic [96:0]  counter_data,
  output logic         counter_acknowledge,
  input  logic         counters_live
);

  // The node number of this block on the ring
  localparam logic [5:0] NodeNumber = 6'd1;

  logic [1:0]   byte_position;
  logic         frame_ours;
  logic         frame_write;
  logic [7:0]   register_address;
  logic [7:0]   data_high;
  logic [7:0]   read_low;

  logic [3:0][15:0] backoff;
  logic [7:0]   credits;
  logic         config_pending;

  logic [96:0]  counters;
  logic         counters_valid;

  logic         config_acknowledge_sync;
  logic         config_ask_sync;
  logic         counter_request_sync;
  logic         counters_live_sync;

  logic         command_ours;
  logic         register_write;
  logic         config_write;
  logic         config_start;
  logic [15:0]  read_value;
  logic [7:0]   out_data_next;

  pwt_sync u_config_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (config_acknowledge),
    .sync_out (config_acknowledge_sync)
  );

  pwt_sync u_config_ask_sync (
    .clk      (ring_clk),
    .async_in (config_ask),
    .sync_out (config_ask_sync)
  );

  pwt_sync u_counter_request_sync (
    .clk      (ring_clk),
    .async_in (counter_request),
    .sync_out (counter_request_sync)
  );

  pwt_sync u_counters_live_sync (
    .clk      (ring_clk),
    .async_in (counters_live),
    .sync_out (counters_live_sync)
  );

  // Track the byte position of the frame
  // rst_n is released by one register, so the output and the frame logic
  // leave reset together in the first ring_clk cycle that begins with
  // ring_rst_n high, and a frame that starts in that cycle is handled. The
  // byte position counts through a reset and restarts at every gap in
  // ring_in_valid, so the framing of the bytes that pass stays intact. A frame
  // with a byte in reset is not ours: its bytes after the release pass
  // unchanged and write nothing.
  assign command_ours = rst_n & ring_in_data[7] & (ring_in_data[5:0] == NodeNumber);

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      byte_position <= byte_position + 2'd1;
    end else begin
      byte_position <= 2'd0;
    end
    if (!rst_n) begin
      frame_ours <= 1'b0;
    end else if (ring_in_valid && (byte_position == 2'd0)) begin
      frame_ours <= command_ours;
    end
    if (ring_in_valid && (byte_position == 2'd0)) begin
      frame_write <= ring_in_data[6];
    end
    if (ring_in_valid && (byte_position == 2'd1)) begin
      register_address <= ring_in_data;
    end
    if (ring_in_valid && (byte_position == 2'd2)) begin
      data_high <= ring_in_data;
      read_low <= read_value[7:0];
    end
  end

  // Read the addressed register
  always_comb begin
    case (register_address)
      8'h00: read_value = backoff[0];
      8'h01: read_value = backoff[1];
      8'h02: read_value = backoff[2];
      8'h03: read_value = backoff[3];
      8'h04: read_value = {8'd0, credits};
      8'h08: read_value = counters_valid ? counters[15:0] : 16'd0;
      8'h09: read_value = counters_valid ? counters[31:16] : 16'd0;
      8'h0a: read_value = counters_valid ? counters[47:32] : 16'd0;
      8'h0c: read_value = counters_valid ? counters[63:48] : 16'd0;
      8'h0d: read_value = counters_valid ? counters[79:64] : 16'd0;
      8'h0e: read_value = counters_valid ? counters[95:80] : 16'd0;
      8'h0f: read_value = {15'd0, counters_valid & counters[96]};
      default: read_value = 16'd0;
    endcase
  end

  // Answer a request to this node on its way through
  always_comb begin
    out_data_next = ring_in_data;
    if ((byte_position == 2'd0) && command_ours) begin
      out_data_next[7] = 1'b0;
    end
    if ((byte_position == 2'd2) && frame_ours && !frame_write) begin
      out_data_next = read_value[15:8];
    end
    if ((byte_position == 2'd3) && frame_ours && !frame_write) begin
      out_data_next = read_low;
    end
  end

  // Hold the ring output idle while the ring is in reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
    ring_out_data <= out_data_next;
  end

  // Write a configuration register on the last byte
  assign register_write = ring_in_valid & (byte_position == 2'd3) & frame_ours & frame_write;
  assign config_write = register_write & (register_address <= 8'h04);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      backoff[0] <= 16'd64;
      backoff[1] <= 16'd256;
      backoff[2] <= 16'd1024;
      backoff[3] <= 16'd4096;
      credits <= 8'd16;
    end else if (config_write) begin
      case (register_address[2:0])
        3'd0: backoff[0] <= {data_high, ring_in_data};
        3'd1: backoff[1] <= {data_high, ring_in_data};
        3'd2: backoff[2] <= {data_high, ring_in_data};
        3'd3: backoff[3] <= {data_high, ring_in_data};
        default: credits <= ring_in_data;
      endcase
    end
  end

  // Send the set after a write, after a ring reset and when the core asks
  assign config_start = (config_pending | config_ask_sync) & ~config_request & ~config_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_pending <= config_write | (config_pending & ~config_start);
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // Hold the set stable from request to acknowledge
  // The top bit marks a set that was started after the core's ask was seen,
  // so that the core takes its credit count only from values written before
  // it left reset.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_data <= {config_ask_sync, credits, backoff[3], backoff[2], backoff[1], backoff[0]};
    end
  end

  // Take each counter snapshot and acknowledge it
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      counter_acknowledge <= 1'b0;
    end else begin
      counter_acknowledge <= counter_request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (counter_request_sync && !counter_acknowledge) begin
      counters <= counter_data;
    end
  end

  // Read the counters as 0 from a core reset until its first snapshot
  always_ff @(posedge ring_clk) begin
    if (counter_request_sync && !counter_acknowledge && counters_live_sync) begin
      counters_valid <= 1'b1;
    end else if (!counters_live_sync) begin
      counters_valid <= 1'b0;
    end
  end

endmodule
