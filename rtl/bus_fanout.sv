module bus_fanout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       target,
  input  logic             write,
  input  logic [12:0]      address,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic [31:0]      rdata,
  output logic [3:0]       pipe_req,
  output logic [3:0]       pipe_we,
  output logic [3:0][12:0] pipe_addr,
  output logic [3:0][31:0] pipe_wdata,
  input  logic [3:0]       pipe_ack,
  input  logic [3:0][31:0] pipe_rdata
);

  logic [3:0]       return_ack;
  logic [3:0][31:0] return_rdata;
  logic [31:0]      merged_rdata;

  // request copies, one register stage for every pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_req <= '0;
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        pipe_req[k] <= start && (target == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pipe_we[k] <= write;
      pipe_addr[k] <= address;
      pipe_wdata[k] <= wdata;
    end
  end

  // return registers, one stage for every pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ack <= '0;
    end
    else begin
      return_ack <= pipe_ack;
    end
  end

  always_ff @(posedge clk) begin
    return_rdata <= pipe_rdata;
  end

  // Only one request is outstanding, so the answering pipe's data is merged by an or.
  always_comb begin
    merged_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      merged_rdata = merged_rdata | (return_rdata[k] & {32{return_ack[k]}});
    end
  end

  assign done = |return_ack;
  assign rdata = merged_rdata;

endmodule
