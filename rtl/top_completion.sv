// Completion unit

module top_completion (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic [3:0]       release_valid,
  input  logic [3:0][1:0]  release_way,
  input  logic [3:0][4:0]  release_set,
  input  logic [3:0][7:0]  release_source,

  output logic             cpl_valid,
  output logic [7:0]       cpl_source,

  output logic [8:0]       clear_tag,
  output logic             release_counted
);

  logic [3:0]       capture_valid;
  logic [3:0][1:0]  capture_way;
  logic [3:0][4:0]  capture_set;
  logic [3:0][7:0]  capture_source;

  logic [8:0]       release_tag;
  logic [7:0]       release_source_selected;

  // Capture the releases at the strip
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= release_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_way <= release_way;
    capture_set <= release_set;
    capture_source <= release_source;
  end

  // Select the one release of this cycle
  // Answers reach every slice through equal depth, so at most one slice
  // gives a release in any cycle.
  always_comb begin
    release_tag = 9'd0;
    release_source_selected = 8'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (capture_valid[slice]) begin
        release_tag = release_tag | {2'(slice), capture_way[slice], capture_set[slice]};
        release_source_selected = release_source_selected | capture_source[slice];
      end
    end
  end

  assign release_counted = |capture_valid;

  // Present the completion and free the tag in the same cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= |capture_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cpl_source <= release_source_selected;
    clear_tag <= release_tag;
  end

endmodule
