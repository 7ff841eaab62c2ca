`timescale 1ns/1ps

module reset_x_tb;

  localparam real REF_PERIOD_NS = 6.4;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int RESET_REG_CYCLES = 16;
  localparam int READY_POLLS = 100;
  localparam int CLEAR_POLLS = 100;
  localparam real WATCH_NS = 2000.0;
  localparam real SAMPLE_NS = 0.1;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [12:0] HIST_CLEAR = 13'h006;
  localparam logic [12:0] SRAM_WORDS [6] = '{13'h400, 13'h7FF, 13'h1000, 13'h1015, 13'h10AA, 13'h1FFF};
  localparam int CONTROL_COUNT = 19;
  localparam int DATA_COUNT = 13;

  logic         ref_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         core_clk_out;
  logic [3:0]   in_valid = '0;
  logic [3:0]   in_sop = '0;
  logic [3:0]   in_eop = '0;
  logic [3:0][5:0]   in_empty = '0;
  logic [3:0][511:0] in_data = '0;
  logic [3:0][63:0]  in_meta = '0;
  logic [3:0]   out_valid;
  logic [3:0]   out_sop;
  logic [3:0]   out_eop;
  logic [3:0]   out_err;
  logic [3:0][5:0]   out_empty;
  logic [3:0][511:0] out_data;
  logic [3:0][63:0]  out_meta;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  oam_stamper dut (
    .ref_clk     (ref_clk),
    .core_rst_n  (core_rst_n),
    .core_clk_out(core_clk_out),
    .in0_valid   (in_valid[0]),
    .in0_sop     (in_sop[0]),
    .in0_eop     (in_eop[0]),
    .in0_empty   (in_empty[0]),
    .in0_data    (in_data[0]),
    .in0_meta    (in_meta[0]),
    .in1_valid   (in_valid[1]),
    .in1_sop     (in_sop[1]),
    .in1_eop     (in_eop[1]),
    .in1_empty   (in_empty[1]),
    .in1_data    (in_data[1]),
    .in1_meta    (in_meta[1]),
    .in2_valid   (in_valid[2]),
    .in2_sop     (in_sop[2]),
    .in2_eop     (in_eop[2]),
    .in2_empty   (in_empty[2]),
    .in2_data    (in_data[2]),
    .in2_meta    (in_meta[2]),
    .in3_valid   (in_valid[3]),
    .in3_sop     (in_sop[3]),
    .in3_eop     (in_eop[3]),
    .in3_empty   (in_empty[3]),
    .in3_data    (in_data[3]),
    .in3_meta    (in_meta[3]),
    .out0_valid  (out_valid[0]),
    .out0_sop    (out_sop[0]),
    .out0_eop    (out_eop[0]),
    .out0_err    (out_err[0]),
    .out0_empty  (out_empty[0]),
    .out0_data   (out_data[0]),
    .out0_meta   (out_meta[0]),
    .out1_valid  (out_valid[1]),
    .out1_sop    (out_sop[1]),
    .out1_eop    (out_eop[1]),
    .out1_err    (out_err[1]),
    .out1_empty  (out_empty[1]),
    .out1_data   (out_data[1]),
    .out1_meta   (out_meta[1]),
    .out2_valid  (out_valid[2]),
    .out2_sop    (out_sop[2]),
    .out2_eop    (out_eop[2]),
    .out2_err    (out_err[2]),
    .out2_empty  (out_empty[2]),
    .out2_data   (out_data[2]),
    .out2_meta   (out_meta[2]),
    .out3_valid  (out_valid[3]),
    .out3_sop    (out_sop[3]),
    .out3_eop    (out_eop[3]),
    .out3_err    (out_err[3]),
    .out3_empty  (out_empty[3]),
    .out3_data   (out_data[3]),
    .out3_meta   (out_meta[3]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  // outputs by name, control first
  string names [CONTROL_COUNT + DATA_COUNT];
  bit    unknown_now [CONTROL_COUNT + DATA_COUNT];
  int    unknown_samples [CONTROL_COUNT + DATA_COUNT];
  real   last_unknown_ns [CONTROL_COUNT + DATA_COUNT];
  bit    watching = 1'b0;
  int    clock_edges = 0;

  function automatic void look();
    int i = 0;
    for (int k = 0; k < 4; k++) begin
      unknown_now[i++] = $isunknown(out_valid[k]);
      unknown_now[i++] = $isunknown(out_sop[k]);
      unknown_now[i++] = $isunknown(out_eop[k]);
      unknown_now[i++] = $isunknown(out_err[k]);
    end
    unknown_now[i++] = $isunknown(reg_ack);
    unknown_now[i++] = $isunknown(core_clk_out);
    unknown_now[i++] = $isunknown(scan_out);
    for (int k = 0; k < 4; k++) begin
      unknown_now[i++] = $isunknown(out_empty[k]);
      unknown_now[i++] = $isunknown(out_data[k]);
      unknown_now[i++] = $isunknown(out_meta[k]);
    end
    unknown_now[i++] = $isunknown(reg_rdata);
  endfunction

  initial begin
    int i;
    i = 0;
    for (int k = 0; k < 4; k++) begin
      names[i++] = $sformatf("out%0d_valid", k);
      names[i++] = $sformatf("out%0d_sop", k);
      names[i++] = $sformatf("out%0d_eop", k);
      names[i++] = $sformatf("out%0d_err", k);
    end
    names[i++] = "reg_ack";
    names[i++] = "core_clk_out";
    names[i++] = "scan_out";
    for (int k = 0; k < 4; k++) begin
      names[i++] = $sformatf("out%0d_empty", k);
      names[i++] = $sformatf("out%0d_data", k);
      names[i++] = $sformatf("out%0d_meta", k);
    end
    names[i++] = "reg_rdata";
    foreach (last_unknown_ns[n]) begin
      last_unknown_ns[n] = -1.0;
    end
  end

  // every output, all through the run
  always #(SAMPLE_NS) begin
    look();
    foreach (unknown_now[n]) begin
      if (unknown_now[n]) begin
        last_unknown_ns[n] = $realtime;
        if (watching) begin
          unknown_samples[n]++;
        end
      end
    end
  end

  always @(posedge core_clk_out) begin
    if (watching && core_clk_out === 1'b1) begin
      clock_edges++;
    end
  end

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit acknowledged);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    acknowledged = 1'b0;
    data = 'x;
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        data = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  function automatic string unknown_list(int first, int count);
    string list = "";
    look();
    for (int n = first; n < first + count; n++) begin
      if (unknown_now[n]) begin
        list = {list, " ", names[n]};
      end
    end
    return list == "" ? " none" : list;
  endfunction

  initial begin
    logic [31:0] data;
    bit acknowledged;
    bit ready;
    bit cleared;
    int failures;
    int sram_findings;
    real released_ns;
    real ready_ns;
    real cleared_ns;
    real watch_ns;

    // both resets for the minimum length, from an unknown start
    #(RESET_REG_CYCLES * REG_PERIOD_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released_ns = $realtime;
    $display("%8.1f ns: both resets released after %0d reg_clk cycles", $realtime, RESET_REG_CYCLES);

    // lock and the end of the core reset, as the register domain sees them
    ready = 1'b0;
    for (int poll = 0; poll < READY_POLLS && !ready; poll++) begin
      read_register(STATUS, data, acknowledged);
      ready = acknowledged && data[0] === 1'b1 && data[1] === 1'b0;
    end
    ready_ns = $realtime;
    if (ready) begin
      $display("%8.1f ns: STATUS shows lock and no core reset", $realtime);
    end

    // from here on no control output may be unknown
    watching = 1'b1;
    watch_ns = $realtime;

    // the clear of every pipe's SRAMs
    cleared = 1'b0;
    for (int poll = 0; poll < CLEAR_POLLS && ready && !cleared; poll++) begin
      cleared = 1'b1;
      for (int k = 0; k < 4; k++) begin
        read_register({3'(k + 1), HIST_CLEAR}, data, acknowledged);
        cleared &= acknowledged && data[0] === 1'b0;
      end
    end
    cleared_ns = $realtime;
    if (cleared) begin
      $display("%8.1f ns: every pipe reports its clear done", $realtime);
    end

    // a word of each of the six SRAMs, which the clear must have zeroed
    sram_findings = 0;
    for (int k = 0; k < 4 && cleared; k++) begin
      foreach (SRAM_WORDS[w]) begin
        read_register({3'(k + 1), SRAM_WORDS[w]}, data, acknowledged);
        if (!acknowledged || data !== 32'd0) begin
          $display("pipe %0d address 0x%04h reads %h after the clear", k, SRAM_WORDS[w], data);
          sram_findings++;
        end
      end
    end

    // port reads for a while longer
    while ($realtime < cleared_ns + WATCH_NS) begin
      read_register(STATUS, data, acknowledged);
    end
    watching = 1'b0;

    failures = 0;
    if (!ready) begin
      $display("no lock or core reset release seen in %0d STATUS reads, unknown now:%s", READY_POLLS,
               unknown_list(0, CONTROL_COUNT));
      failures++;
    end
    else if (!cleared) begin
      $display("the clear did not end in %0d rounds of reads", CLEAR_POLLS);
      failures++;
    end
    failures += sram_findings;
    if (clock_edges == 0) begin
      $display("core_clk_out did not run while the outputs were watched");
      failures++;
    end
    $display("watched %.1f ns to %.1f ns, %0d core_clk_out edges", watch_ns, $realtime, clock_edges);
    for (int n = 0; n < CONTROL_COUNT + DATA_COUNT; n++) begin
      string state;
      if (last_unknown_ns[n] < 0.0) begin
        state = "known from the start";
      end
      else begin
        state = $sformatf("last unknown at %.1f ns", last_unknown_ns[n]);
      end
      $display("%s %s: %s%s", n < CONTROL_COUNT ? "control" : "data", names[n], state,
               unknown_samples[n] ? $sformatf(", UNKNOWN in %0d samples while watched", unknown_samples[n]) : "");
      if (n < CONTROL_COUNT && unknown_samples[n] != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("RESET X FAIL: %0d findings", failures);
    end
    else begin
      $display("RESET X PASS: released at %.1f ns, ready at %.1f ns, cleared at %.1f ns", released_ns, ready_ns,
               cleared_ns);
    end
    $finish;
  end

endmodule
