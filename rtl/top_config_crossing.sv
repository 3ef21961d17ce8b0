// Core side of the register crossings

module top_config_crossing (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         config_request,
  input  logic [72:0]  config_data,
  output logic         config_acknowledge,
  output logic         config_ask,

  output logic         counter_request,
  output logic [96:0]  counter_data,
  input  logic         counter_acknowledge,
  output logic         counters_live,

  input  logic [95:0]  counters,

  output logic [3:0][15:0] backoff,
  output logic         credit_load,
  output logic [7:0]   credit_value,
  output logic         configured
);

  logic config_request_sync;
  logic counter_acknowledge_sync;
  logic config_capture;
  logic config_answer;
  logic [5:0] settle_count;
  logic snapshot_start;

  pwt_sync u_config_request_sync (
    .clk      (core_clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  pwt_sync u_counter_acknowledge_sync (
    .clk      (core_clk),
    .async_in (counter_acknowledge),
    .sync_out (counter_acknowledge_sync)
  );

  // Take a new set on the rising request and answer it
  assign config_capture = config_request_sync & ~config_acknowledge;

  // Take the credit count only from a set that answers this reset's ask
  // A set that was already in flight when the core left reset may carry
  // values from before a configuration write, so the ask rises only once
  // no set is in flight, and a set counts only if the ring started it after
  // seeing the ask.
  assign config_answer = config_capture & config_ask & config_data[72];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      configured <= 1'b0;
      config_ask <= 1'b0;
      credit_load <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_answer) begin
        configured <= 1'b1;
      end
      config_ask <= ~configured & ~config_answer & (config_ask | (~config_request_sync & ~config_acknowledge));
      credit_load <= config_answer & ~configured;
    end
  end

  // Hold the set until the next one
  always_ff @(posedge core_clk) begin
    if (config_capture) begin
      backoff <= config_data[63:0];
    end
    if (config_answer && !configured) begin
      credit_value <= config_data[71:64];
    end
  end

  // Wait after a core reset before the first snapshot
  // A reset can cut a request short that the ring has only just seen. The
  // ring takes such a snapshot within three of its cycles, so the data must
  // not change for that long.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_count <= 6'd0;
      counters_live <= 1'b0;
    end else if (!counters_live) begin
      settle_count <= settle_count + 6'd1;
      counters_live <= settle_count == 6'd47;
    end
  end

  // Snapshot the counters each time the previous snapshot is acknowledged
  assign snapshot_start = counters_live & ~counter_request & ~counter_acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      counter_request <= 1'b0;
    end else if (snapshot_start) begin
      counter_request <= 1'b1;
    end else if (counter_acknowledge_sync) begin
      counter_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_start) begin
      counter_data <= {configured, counters};
    end
  end

endmodule
