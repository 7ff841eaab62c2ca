module scan_case (clk, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire leaf_a;
 wire leaf_b;
 wire leaf_a_inverted;
 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain0_held;
 wire chain1_a;
 wire chain1_b;
 wire chain1_c;
 wire chain1_held;
 wire enable_buffered;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable_buffered));
 BUFx2_ASAP7_75t_R leaf_buffer_a (.A(clk), .Y(leaf_a));
 BUFx2_ASAP7_75t_R leaf_buffer_b (.A(clk), .Y(leaf_b));
 INVx1_ASAP7_75t_R leaf_inverter (.A(leaf_a), .Y(leaf_a_inverted));

 // chain 0 crosses from leaf a to leaf b through a proper lockup latch
 SDFHx1_ASAP7_75t_R chain0_flop_a (.CLK(leaf_a), .D(data_in[0]), .SE(enable_buffered), .SI(scan_in[0]), .QN(chain0_a));
 SDFHx1_ASAP7_75t_R chain0_flop_b (.CLK(leaf_a), .D(chain0_a), .SE(enable_buffered), .SI(chain0_a), .QN(chain0_b));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(leaf_a), .D(chain0_b), .Q(chain0_held));
 SDFHx1_ASAP7_75t_R chain0_flop_c (.CLK(leaf_b), .D(chain0_b), .SE(enable_buffered), .SI(chain0_held), .QN(chain0_c));

 // The lockup latch of chain 1 takes the inverted leaf clock, so it is open in the
 // high phase after the launching edge, like a latch that opens on a high clock.
 SDFHx1_ASAP7_75t_R chain1_flop_a (.CLK(leaf_a), .D(data_in[1]), .SE(enable_buffered), .SI(scan_in[1]), .QN(chain1_a));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(leaf_a_inverted), .D(chain1_a), .Q(chain1_held));
 SDFHx1_ASAP7_75t_R chain1_flop_b (.CLK(leaf_b), .D(chain1_a), .SE(enable_buffered), .SI(chain1_held), .QN(chain1_b));
 SDFHx1_ASAP7_75t_R chain1_flop_c (.CLK(leaf_b), .D(chain1_b), .SE(enable_buffered), .SI(chain1_b), .QN(chain1_c));

 BUFx2_ASAP7_75t_R out_buffer_0 (.A(chain0_c), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out_buffer_1 (.A(chain1_c), .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_inverter_0 (.A(chain0_c), .Y(data_out[0]));
 INVx1_ASAP7_75t_R data_inverter_1 (.A(chain1_c), .Y(data_out[1]));
endmodule
