// Posted-write tracker top

module pwt_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          scan_enable,
  input  logic          test_mode,

  // Chains 16 to 18 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]   scan_out,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_last,
  input  logic [255:0]  in_data,
  input  logic [63:0]   in_byte_enable,
  input  logic [45:0]   in_address,
  input  logic [7:0]    in_source,

  output logic          cpl_valid,
  output logic [7:0]    cpl_source,

  output logic          tx_valid,
  output logic [255:0]  tx_data,
  output logic [31:0]   tx_byte_enable,
  output logic [31:0]   tx_header,
  input  logic          tx_credit,

  input  logic          rsp_valid,
  input  logic [8:0]    rsp_tag,
  input  logic          rsp_retry,

  input  logic          snp_valid,
  output logic          snp_ready,
  input  logic [7:0]    snp_id,
  // Snoop address bits [5:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]   snp_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          snp_answer_valid,
  output logic [7:0]    snp_answer_id,
  output logic          snp_answer_hit,

  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data
);

  logic              core_reset_n;
  logic              ring_reset_n;
  logic [3:0]        slice_reset_n;

  logic              configured;
  logic [3:0][15:0]  backoff;
  logic              credit_load;
  logic [7:0]        credit_value;
  logic              config_request;
  logic [72:0]       config_data;
  logic              config_acknowledge;
  logic              config_ask;
  logic              counter_request;
  logic [96:0]       counter_data;
  logic              counter_acknowledge;
  logic              counters_live;

  logic              head_valid;
  logic [1:0]        head_slice;
  logic [4:0]        head_set;
  logic [32:0]       head_address;
  logic [7:0]        head_source;
  logic [63:0]       head_byte_enable;
  logic [255:0]      head_first_data;
  logic [255:0]      head_second_data;
  logic [1:0]        upcoming_slice;
  logic [4:0]        upcoming_set;
  logic              head_pop;
  logic              head_pop_next;

  logic [3:0]        wr_valid;
  logic              wr_last;
  logic [1:0]        wr_way;
  logic [4:0]        wr_set;
  logic [32:0]       wr_address;
  logic [7:0]        wr_source;
  logic [255:0]      wr_data;
  logic [31:0]       wr_byte_enable;

  logic [3:0]        slice_rsp_valid;
  logic              slice_rsp_retry;
  logic [1:0]        slice_rsp_way;
  logic [4:0]        slice_rsp_set;

  logic [3:0]        wake_valid;
  logic [1:0]        wake_way;
  logic [4:0]        wake_set;
  logic              wake_generation;

  logic [3:0]        slice_snp_valid;
  logic [3:0]        slice_snp_entry;
  logic [4:0]        slice_snp_set;
  logic [32:0]       slice_snp_address;

  logic [3:0]        xmit_grant;
  logic [3:0]        release_valid;
  logic [3:0][1:0]   release_way;
  logic [3:0][4:0]   release_set;
  logic [3:0][7:0]   release_source;
  logic [3:0]        retry_valid;
  logic [3:0][1:0]   retry_way;
  logic [3:0][4:0]   retry_set;
  logic [3:0][1:0]   retry_attempt;
  logic [3:0]        retry_generation;
  logic [3:0]        answer_error;
  logic [3:0]        snp_result_valid;
  logic [3:0][3:0]   snp_result_entry;
  logic [3:0][3:0]   snp_result_hit;
  logic [3:0]        xmit_request;
  logic [3:0]        xmit_valid;
  logic [3:0][255:0] xmit_data;
  logic [3:0][31:0]  xmit_byte_enable;
  logic [3:0][31:0]  xmit_header;

  logic [8:0]        clear_tag;
  logic              offset_error;
  logic              beat_error;
  logic              line_accepted;
  logic              answer_counted;
  logic              answer_error_counted;
  logic              release_counted;
  logic              snoop_accepted;
  logic [15:0]       error_answer_count;
  logic [15:0]       error_offset_count;
  logic [15:0]       error_beat_count;
  logic [15:0]       line_count;
  logic [15:0]       retry_count;
  logic [15:0]       snoop_count;

  // Synchronize the resets
  pwt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // The ring reset is released synchronously to ring_clk, and one register
  // times it, so that the ring node takes a frame that starts in the first
  // ring_clk cycle that begins with ring_rst_n high
  pwt_reset_sync #(.Stages(1)) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Register the slice resets near each slice
  always_ff @(posedge core_clk) begin
    slice_reset_n <= {4{core_reset_n}};
  end

  // Tie the top chains for the flow to stitch
  assign scan_out[18:16] = 3'd0;

  // Connect the top units
  top_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .rst_n               (ring_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .config_request      (config_request),
    .config_data         (config_data),
    .config_acknowledge  (config_acknowledge),
    .config_ask          (config_ask),
    .counter_request     (counter_request),
    .counter_data        (counter_data),
    .counter_acknowledge (counter_acknowledge),
    .counters_live       (counters_live)
  );

  top_config_crossing u_config_crossing (
    .core_clk            (core_clk),
    .rst_n               (core_reset_n),
    .config_request      (config_request),
    .config_data         (config_data),
    .config_acknowledge  (config_acknowledge),
    .config_ask          (config_ask),
    .counter_request     (counter_request),
    .counter_data        (counter_data),
    .counter_acknowledge (counter_acknowledge),
    .counters_live       (counters_live),
    .counters            ({snoop_count, retry_count, line_count,
                           error_beat_count, error_offset_count, error_answer_count}),
    .backoff             (backoff),
    .credit_load         (credit_load),
    .credit_value        (credit_value),
    .configured          (configured)
  );

  top_counters u_counters (
    .core_clk           (core_clk),
    .rst_n              (core_reset_n),
    .answer_error       (answer_error_counted),
    .offset_error       (offset_error),
    .beat_error         (beat_error),
    .line_accepted      (line_accepted),
    .answer_counted     (answer_counted),
    .release_counted    (release_counted),
    .snoop_accepted     (snoop_accepted),
    .error_answer_count (error_answer_count),
    .error_offset_count (error_offset_count),
    .error_beat_count   (error_beat_count),
    .line_count         (line_count),
    .retry_count        (retry_count),
    .snoop_count        (snoop_count)
  );

  top_intake u_intake (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .configured       (configured),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_last          (in_last),
    .in_data          (in_data),
    .in_byte_enable   (in_byte_enable),
    .in_address       (in_address),
    .in_source        (in_source),
    .head_valid       (head_valid),
    .head_slice       (head_slice),
    .head_set         (head_set),
    .head_address     (head_address),
    .head_source      (head_source),
    .head_byte_enable (head_byte_enable),
    .head_first_data  (head_first_data),
    .head_second_data (head_second_data),
    .upcoming_slice   (upcoming_slice),
    .upcoming_set     (upcoming_set),
    .head_pop         (head_pop),
    .head_pop_next    (head_pop_next),
    .offset_error     (offset_error),
    .beat_error       (beat_error),
    .line_accepted    (line_accepted)
  );

  top_allocator u_allocator (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .head_valid       (head_valid),
    .head_slice       (head_slice),
    .head_set         (head_set),
    .head_address     (head_address),
    .head_source      (head_source),
    .head_byte_enable (head_byte_enable),
    .head_first_data  (head_first_data),
    .head_second_data (head_second_data),
    .upcoming_slice   (upcoming_slice),
    .upcoming_set     (upcoming_set),
    .head_pop         (head_pop),
    .head_pop_next    (head_pop_next),
    .clear_valid      (cpl_valid),
    .clear_tag        (clear_tag),
    .wr_valid         (wr_valid),
    .wr_last          (wr_last),
    .wr_way           (wr_way),
    .wr_set           (wr_set),
    .wr_address       (wr_address),
    .wr_source        (wr_source),
    .wr_data          (wr_data),
    .wr_byte_enable   (wr_byte_enable)
  );

  top_completion u_completion (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .release_valid   (release_valid),
    .release_way     (release_way),
    .release_set     (release_set),
    .release_source  (release_source),
    .cpl_valid       (cpl_valid),
    .cpl_source      (cpl_source),
    .clear_tag       (clear_tag),
    .release_counted (release_counted)
  );

  top_response u_response (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .rsp_valid            (rsp_valid),
    .rsp_tag              (rsp_tag),
    .rsp_retry            (rsp_retry),
    .slice_rsp_valid      (slice_rsp_valid),
    .slice_rsp_retry      (slice_rsp_retry),
    .slice_rsp_way        (slice_rsp_way),
    .slice_rsp_set        (slice_rsp_set),
    .answer_error         (answer_error),
    .answer_counted       (answer_counted),
    .answer_error_counted (answer_error_counted)
  );

  top_scheduler u_scheduler (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .backoff          (backoff),
    .retry_valid      (retry_valid),
    .retry_way        (retry_way),
    .retry_set        (retry_set),
    .retry_attempt    (retry_attempt),
    .retry_generation (retry_generation),
    .wake_valid       (wake_valid),
    .wake_way         (wake_way),
    .wake_set         (wake_set),
    .wake_generation  (wake_generation)
  );

  top_snoop u_snoop (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .configured        (configured),
    .snp_valid         (snp_valid),
    .snp_ready         (snp_ready),
    .snp_id            (snp_id),
    .snp_address       (snp_address[45:6]),
    .snp_answer_valid  (snp_answer_valid),
    .snp_answer_id     (snp_answer_id),
    .snp_answer_hit    (snp_answer_hit),
    .slice_snp_valid   (slice_snp_valid),
    .slice_snp_entry   (slice_snp_entry),
    .slice_snp_set     (slice_snp_set),
    .slice_snp_address (slice_snp_address),
    .result_valid      (snp_result_valid),
    .result_entry      (snp_result_entry),
    .result_hit        (snp_result_hit),
    .release_valid     (release_valid),
    .release_way       (release_way),
    .release_set       (release_set),
    .snoop_accepted    (snoop_accepted)
  );

  top_merge u_merge (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .credit_load      (credit_load),
    .credit_value     (credit_value),
    .xmit_request     (xmit_request),
    .xmit_grant       (xmit_grant),
    .xmit_valid       (xmit_valid),
    .xmit_data        (xmit_data),
    .xmit_byte_enable (xmit_byte_enable),
    .xmit_header      (xmit_header),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .tx_byte_enable   (tx_byte_enable),
    .tx_header        (tx_header),
    .tx_credit        (tx_credit)
  );

  // Place the four slices, slice 0 at the west
  pwt_slice u_slice0 (
    .core_clk         (core_clk),
    .rst_n            (slice_reset_n[0]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .wr_valid         (wr_valid[0]),
    .wr_last          (wr_last),
    .wr_way           (wr_way),
    .wr_set           (wr_set),
    .wr_address       (wr_address),
    .wr_source        (wr_source),
    .wr_data          (wr_data),
    .wr_byte_enable   (wr_byte_enable),
    .rsp_valid        (slice_rsp_valid[0]),
    .rsp_retry        (slice_rsp_retry),
    .rsp_way          (slice_rsp_way),
    .rsp_set          (slice_rsp_set),
    .wake_valid       (wake_valid[0]),
    .wake_way         (wake_way),
    .wake_set         (wake_set),
    .wake_generation  (wake_generation),
    .snp_valid        (slice_snp_valid[0]),
    .snp_entry        (slice_snp_entry),
    .snp_set          (slice_snp_set),
    .snp_address      (slice_snp_address),
    .xmit_grant       (xmit_grant[0]),
    .release_valid    (release_valid[0]),
    .release_way      (release_way[0]),
    .release_set      (release_set[0]),
    .release_source   (release_source[0]),
    .retry_valid      (retry_valid[0]),
    .retry_way        (retry_way[0]),
    .retry_set        (retry_set[0]),
    .retry_attempt    (retry_attempt[0]),
    .retry_generation (retry_generation[0]),
    .answer_error     (answer_error[0]),
    .snp_result_valid (snp_result_valid[0]),
    .snp_result_entry (snp_result_entry[0]),
    .snp_result_hit   (snp_result_hit[0]),
    .xmit_request     (xmit_request[0]),
    .xmit_valid       (xmit_valid[0]),
    .xmit_data        (xmit_data[0]),
    .xmit_byte_enable (xmit_byte_enable[0]),
    .xmit_header      (xmit_header[0])
  );


  pwt_slice u_slice1 (
    .core_clk         (core_clk),
    .rst_n            (slice_reset_n[1]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .wr_valid         (wr_valid[1]),
    .wr_last          (wr_last),
    .wr_way           (wr_way),
    .wr_set           (wr_set),
    .wr_address       (wr_address),
    .wr_source        (wr_source),
    .wr_data          (wr_data),
    .wr_byte_enable   (wr_byte_enable),
    .rsp_valid        (slice_rsp_valid[1]),
    .rsp_retry        (slice_rsp_retry),
    .rsp_way          (slice_rsp_way),
    .rsp_set          (slice_rsp_set),
    .wake_valid       (wake_valid[1]),
    .wake_way         (wake_way),
    .wake_set         (wake_set),
    .wake_generation  (wake_generation),
    .snp_valid        (slice_snp_valid[1]),
    .snp_entry        (slice_snp_entry),
    .snp_set          (slice_snp_set),
    .snp_address      (slice_snp_address),
    .xmit_grant       (xmit_grant[1]),
    .release_valid    (release_valid[1]),
    .release_way      (release_way[1]),
    .release_set      (release_set[1]),
    .release_source   (release_source[1]),
    .retry_valid      (retry_valid[1]),
    .retry_way        (retry_way[1]),
    .retry_set        (retry_set[1]),
    .retry_attempt    (retry_attempt[1]),
    .retry_generation (retry_generation[1]),
    .answer_error     (answer_error[1]),
    .snp_result_valid (snp_result_valid[1]),
    .snp_result_entry (snp_result_entry[1]),
    .snp_result_hit   (snp_result_hit[1]),
    .xmit_request     (xmit_request[1]),
    .xmit_valid       (xmit_valid[1]),
    .xmit_data        (xmit_data[1]),
    .xmit_byte_enable (xmit_byte_enable[1]),
    .xmit_header      (xmit_header[1])
  );


  pwt_slice u_slice2 (
    .core_clk         (core_clk),
    .rst_n            (slice_reset_n[2]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .wr_valid         (wr_valid[2]),
    .wr_last          (wr_last),
    .wr_way           (wr_way),
    .wr_set           (wr_set),
    .wr_address       (wr_address),
    .wr_source        (wr_source),
    .wr_data          (wr_data),
    .wr_byte_enable   (wr_byte_enable),
    .rsp_valid        (slice_rsp_valid[2]),
    .rsp_retry        (slice_rsp_retry),
    .rsp_way          (slice_rsp_way),
    .rsp_set          (slice_rsp_set),
    .wake_valid       (wake_valid[2]),
    .wake_way         (wake_way),
    .wake_set         (wake_set),
    .wake_generation  (wake_generation),
    .snp_valid        (slice_snp_valid[2]),
    .snp_entry        (slice_snp_entry),
    .snp_set          (slice_snp_set),
    .snp_address      (slice_snp_address),
    .xmit_grant       (xmit_grant[2]),
    .release_valid    (release_valid[2]),
    .release_way      (release_way[2]),
    .release_set      (release_set[2]),
    .release_source   (release_source[2]),
    .retry_valid      (retry_valid[2]),
    .retry_way        (retry_way[2]),
    .retry_set        (retry_set[2]),
    .retry_attempt    (retry_attempt[2]),
    .retry_generation (retry_generation[2]),
    .answer_error     (answer_error[2]),
    .snp_result_valid (snp_result_valid[2]),
    .snp_result_entry (snp_result_entry[2]),
    .snp_result_hit   (snp_result_hit[2]),
    .xmit_request     (xmit_request[2]),
    .xmit_valid       (xmit_valid[2]),
    .xmit_data        (xmit_data[2]),
    .xmit_byte_enable (xmit_byte_enable[2]),
    .xmit_header      (xmit_header[2])
  );


  pwt_slice u_slice3 (
    .core_clk         (core_clk),
    .rst_n            (slice_reset_n[3]),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .wr_valid         (wr_valid[3]),
    .wr_last          (wr_last),
    .wr_way           (wr_way),
    .wr_set           (wr_set),
    .wr_address       (wr_address),
    .wr_source        (wr_source),
    .wr_data          (wr_data),
    .wr_byte_enable   (wr_byte_enable),
    .rsp_valid        (slice_rsp_valid[3]),
    .rsp_retry        (slice_rsp_retry),
    .rsp_way          (slice_rsp_way),
    .rsp_set          (slice_rsp_set),
    .wake_valid       (wake_valid[3]),
    .wake_way         (wake_way),
    .wake_set         (wake_set),
    .wake_generation  (wake_generation),
    .snp_valid        (slice_snp_valid[3]),
    .snp_entry        (slice_snp_entry),
    .snp_set          (slice_snp_set),
    .snp_address      (slice_snp_address),
    .xmit_grant       (xmit_grant[3]),
    .release_valid    (release_valid[3]),
    .release_way      (release_way[3]),
    .release_set      (release_set[3]),
    .release_source   (release_source[3]),
    .retry_valid      (retry_valid[3]),
    .retry_way        (retry_way[3]),
    .retry_set        (retry_set[3]),
    .retry_attempt    (retry_attempt[3]),
    .retry_generation (retry_generation[3]),
    .answer_error     (answer_error[3]),
    .snp_result_valid (snp_result_valid[3]),
    .snp_result_entry (snp_result_entry[3]),
    .snp_result_hit   (snp_result_hit[3]),
    .xmit_request     (xmit_request[3]),
    .xmit_valid       (xmit_valid[3]),
    .xmit_data        (xmit_data[3]),
    .xmit_byte_enable (xmit_byte_enable[3]),
    .xmit_header      (xmit_header[3])
  );

endmodule
