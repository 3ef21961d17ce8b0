// Transmit merge

module top_merge (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              credit_load,
  input  logic [7:0]        credit_value,

  input  logic [3:0]        xmit_request,
  output logic [3:0]        xmit_grant,
  input  logic [3:0]        xmit_valid,
  input  logic [3:0][255:0] xmit_data,
  input  logic [3:0][31:0]  xmit_byte_enable,
  input  logic [3:0][31:0]  xmit_header,

  output logic              tx_valid,
  output logic [255:0]      tx_data,
  output logic [31:0]       tx_byte_enable,
  output logic [31:0]       tx_header,
  input  logic              tx_credit
);

  logic [3:0]        request;
  logic [3:0][3:0]   requested_lines;
  logic              credit_returned;
  logic [7:0]        credits;
  logic [1:0]        grant_pointer;

  logic [3:0]        capture_valid;
  logic [3:0][255:0] capture_data;
  logic [3:0][31:0]  capture_byte_enable;
  logic [3:0][31:0]  capture_header;

  logic [3:0]        has_lines;
  logic [3:0]        rotated_lines;
  logic [1:0]        rotated_pick;
  logic [1:0]        picked_slice;
  logic              grant_now;
  logic [3:0]        grant_next;
  logic [7:0]        credits_next;

  logic [1:0]        beat_slice;
  logic [255:0]      beat_data;
  logic [31:0]       beat_byte_enable;
  logic [31:0]       beat_header;
  logic [31:0]       filled_header;

  // Capture the requests and the returned credit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request <= 4'd0;
      credit_returned <= 1'b0;
    end else begin
      request <= xmit_request;
      credit_returned <= tx_credit;
    end
  end

  // Grant one line with two credits in hand, never in consecutive cycles
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      has_lines[slice] = request[slice] | (requested_lines[slice] != 4'd0);
    end
  end

  assign rotated_lines = (has_lines >> grant_pointer) | (has_lines << (3'd4 - {1'b0, grant_pointer}));

  always_comb begin
    rotated_pick = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (rotated_lines[step]) begin
        rotated_pick = 2'(step);
      end
    end
  end

  assign picked_slice = rotated_pick + grant_pointer;
  assign grant_now = (|has_lines) & (credits >= 8'd2) & ~(|xmit_grant);

  always_comb begin
    grant_next = 4'd0;
    grant_next[picked_slice] = grant_now;
  end

  // Take two credits at the grant and add the returned one
  always_comb begin
    credits_next = credits + {7'd0, credit_returned};
    if (grant_now) begin
      credits_next = credits_next - 8'd2;
    end
    if (credit_load) begin
      credits_next = credit_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      requested_lines <= '0;
      credits <= 8'd0;
      grant_pointer <= 2'd0;
      xmit_grant <= 4'd0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        requested_lines[slice] <= requested_lines[slice] + {3'd0, request[slice]} - {3'd0, grant_next[slice]};
      end
      credits <= credits_next;
      if (grant_now) begin
        grant_pointer <= picked_slice + 2'd1;
      end
      xmit_grant <= grant_next;
    end
  end

  // Capture the beats at the strip
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= xmit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_data <= xmit_data;
    capture_byte_enable <= xmit_byte_enable;
    capture_header <= xmit_header;
  end

  // Select the sending slice
  // Grants are two cycles apart and lines are two beats, so at most one
  // slice sends in any cycle.
  always_comb begin
    beat_slice = 2'd0;
    beat_data = 256'd0;
    beat_byte_enable = 32'd0;
    beat_header = 32'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (capture_valid[slice]) begin
        beat_slice = beat_slice | 2'(slice);
        beat_data = beat_data | capture_data[slice];
        beat_byte_enable = beat_byte_enable | capture_byte_enable[slice];
        beat_header = beat_header | capture_header[slice];
      end
    end
  end

  // Fill in the slice number of the tag and of the beat 0 address
  always_comb begin
    filled_header = beat_header;
    filled_header[8:7] = beat_slice;
    if (!beat_header[9]) begin
      filled_header[13:12] = beat_slice;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= |capture_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_data <= beat_data;
    tx_byte_enable <= beat_byte_enable;
    tx_header <= filled_header;
  end

endmodule
