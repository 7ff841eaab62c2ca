module scan_case (clk, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain1_a;
 wire chain1_b;
 wire chain1_c;
 wire logic_b;
 wire enable_buffered;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
 NAND2x1_ASAP7_75t_R logic_gate (.A(data_in[0]), .B(data_in[1]), .Y(logic_b));

 SDFHx1_ASAP7_75t_R chain0_flop_a (.CLK(clk), .D(data_in[0]), .SE(enable_buffered), .SI(scan_in[0]), .QN(chain0_a));
 SDFHx1_ASAP7_75t_R chain0_flop_b (.CLK(clk), .D(chain0_a), .SE(enable_buffered), .SI(chain0_a), .QN(chain0_b));
 SDFHx1_ASAP7_75t_R chain0_flop_c (.CLK(clk), .D(chain0_b), .SE(enable_buffered), .SI(chain0_b), .QN(chain0_c));

 // the middle flop of chain 1 takes SI from logic, so the chain is cut there
 SDFHx1_ASAP7_75t_R chain1_flop_a (.CLK(clk), .D(data_in[1]), .SE(enable_buffered), .SI(scan_in[1]), .QN(chain1_a));
 SDFHx1_ASAP7_75t_R chain1_flop_b (.CLK(clk), .D(logic_b), .SE(enable_buffered), .SI(logic_b), .QN(chain1_b));
 SDFHx1_ASAP7_75t_R chain1_flop_c (.CLK(clk), .D(chain1_b), .SE(enable_buffered), .SI(chain1_b), .QN(chain1_c));

 BUFx2_ASAP7_75t_R out_buffer_0 (.A(chain0_c), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out_buffer_1 (.A(chain1_c), .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_inverter_0 (.A(chain0_c), .Y(data_out[0]));
 INVx1_ASAP7_75t_R data_inverter_1 (.A(chain1_a), .Y(data_out[1]));
endmodule
