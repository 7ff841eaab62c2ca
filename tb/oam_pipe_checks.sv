// Bound into every partition by tb/bench.mk. The sign-off bench may only use the ports,
// so these checks on internal signals run in the project's own bench runs alone.
module oam_pipe_checks (
  input logic clk,
  input logic local_rst_n,
  input logic bus_req
);

  logic reset_stage_before = 1'b1;
  int edges_seen = 0;

  // No register request while the partition is in reset. A request sampled at the edge at
  // which the partition enters reset was sent by the fan-out one edge before its own reset,
  // and both die at that edge with the access, which the core reset aborts. The power-on
  // reset has reached the fan-out by the fourth edge, so the edges before it hold the
  // registers' start values and are not judged.
  always @(posedge clk) begin
    if (edges_seen >= 4 && bus_req === 1'b1 && local_rst_n !== 1'b1 && reset_stage_before !== 1'b1)
      $error("%m: bus_req sampled while the partition is in reset");
    if (edges_seen < 4)
      edges_seen++;
    reset_stage_before <= local_rst_n;
  end

endmodule

bind oam_pipe oam_pipe_checks u_checks (
  .clk        (clk),
  .local_rst_n(local_rst_n),
  .bus_req    (bus_req)
);
