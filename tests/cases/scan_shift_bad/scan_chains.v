// Three scan chains, two of them faulty
module scan_chains (core_clk,
    scan_enable,
    test_mode,
    scan_in,
    scan_out,
    data_in,
    data_out);
 input core_clk;
 input scan_enable;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input data_in;
 output data_out;

 wire \scan_in[0]_scan ;
 wire first_q;
 wire second_q;
 wire third_q;
 wire fourth_q;
 wire fifth_q;
 wire sixth_q;
 wire seventh_q;
 wire eighth_q;
 wire low;

 // Chain 0 is sound: a buffer, three flops and an inverter
 BUFx2_ASAP7_75t_L \scan_in[0]_scan_buffer  (.A(scan_in[0]),
    .Y(\scan_in[0]_scan ));
 SDFHx1_ASAP7_75t_L first (.CLK(core_clk),
    .QN(first_q),
    .D(data_in),
    .SE(scan_enable),
    .SI(\scan_in[0]_scan ));
 SDFHx1_ASAP7_75t_L second (.CLK(core_clk),
    .QN(second_q),
    .D(first_q),
    .SE(scan_enable),
    .SI(first_q));
 SDFHx2_ASAP7_75t_L third (.CLK(core_clk),
    .QN(third_q),
    .D(second_q),
    .SE(scan_enable),
    .SI(second_q));
 INVx1_ASAP7_75t_L scan_out_inverter (.A(third_q),
    .Y(scan_out[0]));

 // Chain 1 has a broken link: the fifth flop shifts in a tie instead of the fourth
 TIELOx1_ASAP7_75t_L tie (.L(low));
 SDFHx1_ASAP7_75t_L fourth (.CLK(core_clk),
    .QN(fourth_q),
    .D(third_q),
    .SE(scan_enable),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L fifth (.CLK(core_clk),
    .QN(fifth_q),
    .D(fourth_q),
    .SE(scan_enable),
    .SI(low));
 SDFHx1_ASAP7_75t_L sixth (.CLK(core_clk),
    .QN(sixth_q),
    .D(fifth_q),
    .SE(scan_enable),
    .SI(fifth_q));
 assign scan_out[1] = sixth_q;

 // Chain 2 is linked, but the eighth flop has lost its scan enable
 SDFHx1_ASAP7_75t_L seventh (.CLK(core_clk),
    .QN(seventh_q),
    .D(sixth_q),
    .SE(scan_enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L eighth (.CLK(core_clk),
    .QN(eighth_q),
    .D(data_in),
    .SE(low),
    .SI(seventh_q));
 assign scan_out[2] = eighth_q;
 assign data_out = eighth_q;
endmodule
