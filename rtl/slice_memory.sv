// Slice memories and port arbitration

module slice_memory (
  input  logic              core_clk,

  input  logic              beat0_valid,
  input  logic              beat1_valid,
  input  logic [1:0]        beat0_way,
  input  logic [4:0]        beat0_set,
  input  logic [32:0]       beat0_address,
  input  logic [1:0]        beat1_way,
  input  logic [4:0]        beat1_set,
  input  logic [255:0]      beat_data,
  input  logic [63:0]       line_byte_enable,

  input  logic              snoop_pending,
  input  logic [4:0]        snoop_set,
  output logic              snoop_read,

  input  logic              reader_first_pending,
  input  logic              reader_second_pending,
  input  logic [1:0]        reader_way,
  input  logic [4:0]        reader_set,
  output logic              reader_first_read,
  output logic              reader_second_read,

  output logic [255:0]      line_data,
  output logic [63:0]       byte_enable_data,
  output logic [3:0][32:0]  address_data
);

  logic         data_write;
  logic         data_enable;
  logic [7:0]   data_address;
  logic         byte_enable_enable;
  logic [6:0]   byte_enable_address;
  logic [4:0]   address_set;
  logic [45:0]  address_write_data;

  logic         reader_waited;
  logic         reader_turn;

  // Give intake writes priority, then snoops, then the transmit reader, except
  // that a first line read that waited in the cycle before goes ahead of a
  // snoop, so that snoops in every cycle cannot hold it off. The reader then
  // waits for the intake and at most one snoop, and a snoop for the intake and
  // at most one line read.
  assign data_write = beat0_valid | beat1_valid;
  assign reader_turn = reader_waited & reader_first_pending & ~data_write;
  assign snoop_read = snoop_pending & ~beat0_valid & ~reader_turn;
  assign reader_first_read = reader_first_pending & ~data_write & ~snoop_read;
  assign reader_second_read = reader_second_pending & ~data_write;

  // The flag needs no reset: the reader is idle in reset, so it clears on the
  // first edge
  always_ff @(posedge core_clk) begin
    reader_waited <= reader_first_pending & ~reader_first_read;
  end

  // Select the line data address
  always_comb begin
    if (beat0_valid)
      data_address = {beat0_way, beat0_set, 1'b0};
    else if (beat1_valid)
      data_address = {beat1_way, beat1_set, 1'b1};
    else
      data_address = {reader_way, reader_set, reader_second_pending};
  end

  assign data_enable = data_write | reader_first_read | reader_second_read;

  // Store the low and high halves of each beat
  pwt_ram_line u_ram_line_low (
    .core_clk     (core_clk),
    .chip_enable  (data_enable),
    .write_enable (data_write),
    .address      (data_address),
    .write_data   (beat_data[127:0]),
    .read_data    (line_data[127:0])
  );

  pwt_ram_line u_ram_line_high (
    .core_clk     (core_clk),
    .chip_enable  (data_enable),
    .write_enable (data_write),
    .address      (data_address),
    .write_data   (beat_data[255:128]),
    .read_data    (line_data[255:128])
  );

  // Write byte enables on beat 1, read them with the first beat
  assign byte_enable_enable = beat1_valid | reader_first_read;
  assign byte_enable_address = beat1_valid ? {beat1_way, beat1_set} : {reader_way, reader_set};

  pwt_ram_byte_enable u_ram_byte_enable (
    .core_clk     (core_clk),
    .chip_enable  (byte_enable_enable),
    .write_enable (beat1_valid),
    .address      (byte_enable_address),
    .write_data   (line_byte_enable),
    .read_data    (byte_enable_data)
  );

  // Select the address table set
  always_comb begin
    if (beat0_valid)
      address_set = beat0_set;
    else if (snoop_read)
      address_set = snoop_set;
    else
      address_set = reader_set;
  end

  // Fill the unused upper bits with 0
  assign address_write_data = {13'd0, beat0_address};

  // Write the allocated way and read the other three on beat 0
  for (genvar way = 0; way < 4; way++) begin : gen_address_way
    logic         address_enable;
    logic         address_write;
    // Bits [45:33] are always written 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0]  address_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign address_write = beat0_valid & (beat0_way == way);
    assign address_enable = beat0_valid | snoop_read | (reader_first_read & (reader_way == way));

    pwt_ram_address u_ram_address (
      .core_clk     (core_clk),
      .chip_enable  (address_enable),
      .write_enable (address_write),
      .address      (address_set),
      .write_data   (address_write_data),
      .read_data    (address_read_data)
    );

    assign address_data[way] = address_read_data[32:0];
  end

endmodule
