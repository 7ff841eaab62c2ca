`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int WALK_ZEROS = 8;
  localparam int RANDOM_MARGIN = 64;
  localparam real SHIFT_PERIOD_NS = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (CHAIN_LENGTH[c] > longest) begin
        longest = CHAIN_LENGTH[c];
      end
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int STREAM_LENGTH = 1 + LONGEST + WALK_ZEROS + LONGEST + RANDOM_MARGIN;
  localparam int CYCLES = STREAM_LENGTH + LONGEST;

  logic                   clock = 1'b0;
  logic                   scan_enable = 1'b1;
  logic [CHAIN_COUNT-1:0] chain_in = '0;
  wire  [CHAIN_COUNT-1:0] chain_out;

  bit stream [CHAIN_COUNT][STREAM_LENGTH];
  int errors [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int seen_length [CHAIN_COUNT];
  bit seen_inverts [CHAIN_COUNT];

  scan_shift_dut dut (
    .clock      (clock),
    .scan_enable(scan_enable),
    .chain_in   (chain_in),
    .chain_out  (chain_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clock = ~clock;

  function automatic void drive(int cycle);
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      chain_in[c] = cycle < STREAM_LENGTH ? stream[c][cycle] : 1'b0;
    end
  endfunction

  // after edge `cycle`, bit `cycle - length` of the stream is at the chain's output
  function automatic void sample(int cycle);
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      logic value;
      int position;
      value = chain_out[c];
      position = cycle - CHAIN_LENGTH[c];
      if (seen_length[c] < 0 && !$isunknown(value)) begin
        seen_length[c] = cycle;
        seen_inverts[c] = value ^ stream[c][0];
      end
      if (position >= 0 && position < STREAM_LENGTH) begin
        compared[c]++;
        if (value !== (stream[c][position] ^ CHAIN_INVERTS[c])) begin
          if (errors[c] < 5) begin
            $display("chain %0d: cycle %0d, bit %0d of the stream, expected %b, got %b", CHAIN_PORT[c], cycle,
                     position, stream[c][position] ^ CHAIN_INVERTS[c], value);
          end
          errors[c]++;
        end
      end
    end
  endfunction

  initial begin
    int seed;
    int failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // walking one, then a random word longer than the longest chain
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      stream[c][0] = 1'b1;
      for (int i = 1; i < STREAM_LENGTH; i++) begin
        stream[c][i] = i > LONGEST + WALK_ZEROS ? 1'($urandom) : 1'b0;
      end
      errors[c] = 0;
      compared[c] = 0;
      seen_length[c] = -1;
    end

    drive(0);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      sample(cycle);
      drive(cycle);
    end

    // Every register starts unknown, so the first known output bit shows how long the chain is.
    failed = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (seen_length[c] != CHAIN_LENGTH[c] || seen_inverts[c] != CHAIN_INVERTS[c]) begin
        errors[c]++;
      end
      $display("chain %0d: length %0d traced, %0d seen, %s traced, %s seen, %0d bits compared, %0d errors",
               CHAIN_PORT[c], CHAIN_LENGTH[c], seen_length[c], CHAIN_INVERTS[c] ? "inverting" : "non-inverting",
               seen_inverts[c] ? "inverting" : "non-inverting", compared[c], errors[c]);
      if (errors[c] != 0 || compared[c] != STREAM_LENGTH) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end
    else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

endmodule
