`timescale 1ns/1ps
// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off ZERODLY

module oam_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [3:0] cfg,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_CYCLES = 16;
  localparam int MULTIPLIER = 7;

  logic    locked;
  logic    oscillator;
  logic    stalled;
  int      cycles;
  realtime last_edge;
  realtime ref_period;
  realtime half_period;

  assign lock = locked && enable && !stalled;
  assign clk_out = oscillator && lock;

  // Acquire on every reference edge, then run one burst of seven output cycles. The burst is
  // rounded down to the picosecond and its last low phase lasts until the next reference edge,
  // so the output stays in phase with ref_clk and no reference edge is missed.
  initial begin
    locked = 1'b0;
    oscillator = 1'b0;
    cycles = 0;
    last_edge = 0.0;
    ref_period = 0.0;
    half_period = 0.0;
    forever begin
      @(posedge ref_clk);
      if (!enable) begin
        cycles = 0;
        locked = 1'b0;
      end
      else begin
        if (cycles > 0 && locked && ($realtime - last_edge) > 1.5 * ref_period) begin
          cycles = 0;
          locked = 1'b0;
        end
        if (cycles > 0) begin
          ref_period = $realtime - last_edge;
        end
        last_edge = $realtime;
        if (cycles < LOCK_CYCLES) begin
          cycles = cycles + 1;
        end
        if (cycles == LOCK_CYCLES) begin
          locked = 1'b1;
          half_period = $floor(ref_period * 1000.0 / (2.0 * MULTIPLIER)) / 1000.0;
        end
        if (locked) begin
          for (int i = 0; i < MULTIPLIER; i++) begin
            oscillator = 1'b1;
            #(half_period);
            oscillator = 1'b0;
            if (i < MULTIPLIER - 1) begin
              #(half_period);
            end
          end
        end
      end
    end
  end

  // reference loss drops lock
  initial begin
    stalled = 1'b0;
    forever begin
      #(0.5);
      stalled = locked && (($realtime - last_edge) > 1.5 * ref_period);
    end
  end

endmodule
