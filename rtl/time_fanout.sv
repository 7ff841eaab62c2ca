module time_fanout (
  input  logic            clk,
  input  logic [31:0]     seconds,
  input  logic [29:0]     nanoseconds,
  output logic [3:0][31:0] pipe_seconds,
  output logic [3:0][29:0] pipe_ns
);

  logic [31:0] first_seconds;
  logic [29:0] first_ns;
  logic [31:0] second_seconds;
  logic [29:0] second_ns;

  // The stages carry no reset, because the counter's reset value flushes them within three cycles,
  // before a packet taken after the reset samples its time.
  always_ff @(posedge clk) begin
    first_seconds <= seconds;
    first_ns <= nanoseconds;
    second_seconds <= first_seconds;
    second_ns <= first_ns;
  end

  // one final copy for each pipe
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pipe_seconds[k] <= second_seconds;
      pipe_ns[k] <= second_ns;
    end
  end

endmodule
