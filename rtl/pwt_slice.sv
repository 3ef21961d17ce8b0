// Posted-write matcher slice

module pwt_slice #(
  parameter int TAGS = 128
) (
  input  logic          core_clk,
  input  logic          rst_n,

  // Scan controls are used by the inserted chains only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_enable,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,

  input  logic          wr_valid,
  input  logic          wr_last,
  input  logic [1:0]    wr_way,
  input  logic [4:0]    wr_set,
  input  logic [32:0]   wr_address,
  input  logic [7:0]    wr_source,
  input  logic [255:0]  wr_data,
  input  logic [31:0]   wr_byte_enable,

  input  logic          rsp_valid,
  input  logic          rsp_retry,
  input  logic [1:0]    rsp_way,
  input  logic [4:0]    rsp_set,

  input  logic          wake_valid,
  input  logic [1:0]    wake_way,
  input  logic [4:0]    wake_set,
  input  logic          wake_generation,

  input  logic          snp_valid,
  input  logic [3:0]    snp_entry,
  input  logic [4:0]    snp_set,
  input  logic [32:0]   snp_address,

  input  logic          xmit_grant,

  output logic          release_valid,
  output logic [1:0]    release_way,
  output logic [4:0]    release_set,
  output logic [7:0]    release_source,

  output logic          retry_valid,
  output logic [1:0]    retry_way,
  output logic [4:0]    retry_set,
  output logic [1:0]    retry_attempt,
  output logic          retry_generation,

  output logic          answer_error,

  output logic          snp_result_valid,
  output logic [3:0]    snp_result_entry,
  output logic [3:0]    snp_result_hit,

  output logic          xmit_request,
  output logic          xmit_valid,
  output logic [255:0]  xmit_data,
  output logic [31:0]   xmit_byte_enable,
  output logic [31:0]   xmit_header
);

  // Reject any other tag count at elaboration
  // The set and way fields of the ports fix the slice at 128 tags.
  if (TAGS != 128) begin : gen_tags_check
    pwt_slice_supports_only_128_tags unsupported_tags ();
  end

  // Tie off the chains for the flow to stitch
  assign scan_out = 4'd0;

  logic              beat0_valid;
  logic              beat1_valid;
  logic [1:0]        beat0_way;
  logic [4:0]        beat0_set;
  logic [32:0]       beat0_address;
  logic [255:0]      beat_data;
  logic [31:0]       beat_byte_enable;
  logic [63:0]       line_byte_enable;

  logic              alloc_valid;
  logic [1:0]        alloc_way;
  logic [4:0]        alloc_set;
  logic [7:0]        alloc_source;
  logic              alloc_blocked;
  logic [3:0]        alloc_tail_ways;
  logic [1:0]        alloc_predecessor;
  logic              alloc_direct;

  logic              snoop_pending;
  logic [4:0]        snoop_set;
  logic              snoop_read;

  logic              reader_first_pending;
  logic              reader_second_pending;
  logic [1:0]        reader_way;
  logic [4:0]        reader_set;
  logic              reader_first_read;
  logic              reader_second_read;

  logic [255:0]      line_data;
  logic [63:0]       byte_enable_data;
  logic [3:0][32:0]  address_data;

  logic [TAGS-1:0]       free_tags;
  logic [TAGS-1:0]       retry_tags;
  logic [TAGS-1:0]       wake_tags;
  logic [TAGS-1:0]       hit_tags;
  logic [TAGS-1:0]       stage_tags;
  logic [TAGS-1:0]       send_tags;
  logic [TAGS-1:0]       ready_tags;
  logic [TAGS-1:0]       in_flight_tags;
  logic                  woken_generation;
  logic                  hit_valid;
  logic [4:0]            hit_set;
  logic [3:0]            hit_mask;
  logic [TAGS-1:0]       occupied_tags;
  logic [TAGS-1:0]       tail_tags;
  logic                  acknowledge_valid;
  logic [1:0]            acknowledge_way;
  logic [4:0]            acknowledge_set;
  logic [TAGS-1:0]       snoop_wait_tags;
  logic [TAGS-1:0]       reissue_order;
  logic [TAGS-1:0][7:0]  source;
  logic [TAGS-1:0][1:0]  attempt;
  logic [TAGS-1:0]       generation;

  logic                  reset_n;

  // Register the reset at the slice edge like every other input
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  slice_store #(
    .TAGS (TAGS)
  ) u_store (
    .core_clk          (core_clk),
    .rst_n             (reset_n),
    .wr_valid          (wr_valid),
    .wr_last           (wr_last),
    .wr_way            (wr_way),
    .wr_set            (wr_set),
    .wr_address        (wr_address),
    .wr_source         (wr_source),
    .wr_data           (wr_data),
    .wr_byte_enable    (wr_byte_enable),
    .address_data      (address_data),
    .tail_tags         (tail_tags),
    .in_flight_tags    (in_flight_tags),
    .acknowledge_valid (acknowledge_valid),
    .acknowledge_way   (acknowledge_way),
    .acknowledge_set   (acknowledge_set),
    .beat0_valid       (beat0_valid),
    .beat1_valid       (beat1_valid),
    .beat0_way         (beat0_way),
    .beat0_set         (beat0_set),
    .beat0_address     (beat0_address),
    .beat_data         (beat_data),
    .beat_byte_enable  (beat_byte_enable),
    .line_byte_enable  (line_byte_enable),
    .alloc_valid       (alloc_valid),
    .alloc_way         (alloc_way),
    .alloc_set         (alloc_set),
    .alloc_source      (alloc_source),
    .alloc_blocked     (alloc_blocked),
    .alloc_tail_ways   (alloc_tail_ways),
    .alloc_predecessor (alloc_predecessor)
  );

  slice_memory u_memory (
    .core_clk              (core_clk),
    .beat0_valid           (beat0_valid),
    .beat1_valid           (beat1_valid),
    .beat0_way             (beat0_way),
    .beat0_set             (beat0_set),
    .beat0_address         (beat0_address),
    .beat1_way             (alloc_way),
    .beat1_set             (alloc_set),
    .beat_data             (beat_data),
    .line_byte_enable      (line_byte_enable),
    .snoop_pending         (snoop_pending),
    .snoop_set             (snoop_set),
    .snoop_read            (snoop_read),
    .reader_first_pending  (reader_first_pending),
    .reader_second_pending (reader_second_pending),
    .reader_way            (reader_way),
    .reader_set            (reader_set),
    .reader_first_read     (reader_first_read),
    .reader_second_read    (reader_second_read),
    .line_data             (line_data),
    .byte_enable_data      (byte_enable_data),
    .address_data          (address_data)
  );

  slice_tag_state #(
    .TAGS (TAGS)
  ) u_tag_state (
    .core_clk          (core_clk),
    .rst_n             (reset_n),
    .alloc_valid       (alloc_valid),
    .alloc_way         (alloc_way),
    .alloc_set         (alloc_set),
    .alloc_source      (alloc_source),
    .alloc_blocked     (alloc_blocked),
    .alloc_tail_ways   (alloc_tail_ways),
    .alloc_predecessor (alloc_predecessor),
    .alloc_direct      (alloc_direct),
    .free_tags         (free_tags),
    .retry_tags        (retry_tags),
    .wake_tags         (wake_tags),
    .woken_generation  (woken_generation),
    .hit_tags          (hit_tags),
    .stage_tags        (stage_tags),
    .send_tags         (send_tags),
    .ready_tags        (ready_tags),
    .in_flight_tags    (in_flight_tags),
    .occupied_tags     (occupied_tags),
    .tail_tags         (tail_tags),
    .snoop_wait_tags   (snoop_wait_tags),
    .source            (source),
    .attempt           (attempt),
    .generation        (generation)
  );

  slice_response #(
    .TAGS (TAGS)
  ) u_response (
    .core_clk         (core_clk),
    .rst_n            (reset_n),
    .rsp_valid        (rsp_valid),
    .rsp_retry        (rsp_retry),
    .rsp_way          (rsp_way),
    .rsp_set          (rsp_set),
    .wake_valid       (wake_valid),
    .wake_way         (wake_way),
    .wake_set         (wake_set),
    .wake_generation  (wake_generation),
    .in_flight_tags   (in_flight_tags),
    .snoop_wait_tags  (snoop_wait_tags),
    .hit_valid        (hit_valid),
    .hit_set          (hit_set),
    .hit_mask         (hit_mask),
    .source           (source),
    .attempt          (attempt),
    .generation       (generation),
    .free_tags        (free_tags),
    .acknowledge_valid (acknowledge_valid),
    .acknowledge_way  (acknowledge_way),
    .acknowledge_set  (acknowledge_set),
    .retry_tags       (retry_tags),
    .wake_tags        (wake_tags),
    .woken_generation (woken_generation),
    .release_valid    (release_valid),
    .release_way      (release_way),
    .release_set      (release_set),
    .release_source   (release_source),
    .retry_valid      (retry_valid),
    .retry_way        (retry_way),
    .retry_set        (retry_set),
    .retry_attempt    (retry_attempt),
    .retry_generation (retry_generation),
    .answer_error     (answer_error)
  );

  slice_lookup #(
    .TAGS (TAGS)
  ) u_lookup (
    .core_clk         (core_clk),
    .rst_n            (reset_n),
    .snp_valid        (snp_valid),
    .snp_entry        (snp_entry),
    .snp_set          (snp_set),
    .snp_address      (snp_address),
    .snoop_pending    (snoop_pending),
    .snoop_set        (snoop_set),
    .snoop_read       (snoop_read),
    .address_data     (address_data),
    .occupied_tags    (occupied_tags),
    .in_flight_tags   (in_flight_tags),
    .acknowledge_valid (acknowledge_valid),
    .acknowledge_way  (acknowledge_way),
    .acknowledge_set  (acknowledge_set),
    .hit_tags         (hit_tags),
    .hit_valid        (hit_valid),
    .hit_set          (hit_set),
    .hit_mask         (hit_mask),
    .reissue_order    (reissue_order),
    .snp_result_valid (snp_result_valid),
    .snp_result_entry (snp_result_entry),
    .snp_result_hit   (snp_result_hit)
  );

  slice_transmit #(
    .TAGS (TAGS)
  ) u_transmit (
    .core_clk              (core_clk),
    .rst_n                 (reset_n),
    .xmit_grant            (xmit_grant),
    .beat0_valid           (beat0_valid),
    .beat0_way             (beat0_way),
    .beat0_set             (beat0_set),
    .beat0_address         (beat0_address),
    .beat_data             (beat_data),
    .beat_byte_enable      (beat_byte_enable),
    .alloc_valid           (alloc_valid),
    .alloc_blocked         (alloc_blocked),
    .alloc_direct          (alloc_direct),
    .ready_tags            (ready_tags),
    .attempt               (attempt),
    .reissue_order         (reissue_order),
    .stage_tags            (stage_tags),
    .send_tags             (send_tags),
    .reader_first_pending  (reader_first_pending),
    .reader_second_pending (reader_second_pending),
    .reader_way            (reader_way),
    .reader_set            (reader_set),
    .reader_first_read     (reader_first_read),
    .reader_second_read    (reader_second_read),
    .line_data             (line_data),
    .byte_enable_data      (byte_enable_data),
    .address_data          (address_data),
    .xmit_request          (xmit_request),
    .xmit_valid            (xmit_valid),
    .xmit_data             (xmit_data),
    .xmit_byte_enable      (xmit_byte_enable),
    .xmit_header           (xmit_header)
  );

endmodule
