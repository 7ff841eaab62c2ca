module tod_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  increment_ns,
  input  logic [31:0] increment_frac,
  input  logic [47:0] set_seconds,
  input  logic [29:0] set_ns,
  input  logic [31:0] set_frac,
  input  logic [31:0] adjust_ns,
  input  logic        load,
  input  logic        adjust,
  output logic [47:0] seconds,
  output logic [29:0] nanoseconds,
  output logic [31:0] fraction
);

  localparam logic signed [32:0] NS_PER_SECOND = 33'sd1_000_000_000;
  localparam logic [30:0] NS_PER_SECOND_31 = 31'd1_000_000_000;

  logic signed [32:0] adjust_sum;
  logic [29:0]        adjust_wrapped_up;
  logic [29:0]        adjust_wrapped_down;
  logic [30:0]        adjust_sum_less;
  logic [30:0]        adjust_sum_less_twice;
  logic [29:0]        adjust_step_next;
  logic [30:0]        adjust_step_less_next;
  logic [1:0]         adjust_carry_next;
  logic [29:0]        adjust_step;
  logic [30:0]        adjust_step_less;
  logic [1:0]         adjust_carry;
  logic [30:0]        increment_less;

  logic [29:0] step_ns;
  logic [30:0] step_less;
  logic [1:0]  seconds_carry;
  logic [31:0] step_frac;
  logic        load_pending;

  logic [32:0] frac_sum;
  logic        frac_carry;
  logic [29:0] ns_sum;
  logic [29:0] ns_sum_carry;
  logic [30:0] ns_less;
  logic [30:0] ns_less_carry;
  logic [29:0] ns_selected;
  logic [30:0] ns_less_selected;
  logic        ns_wrap;
  logic [47:0] seconds_less;
  logic [47:0] seconds_more;
  logic [47:0] seconds_most;
  logic [47:0] seconds_stay;
  logic [47:0] seconds_wrap;

  // adjust step, normalized into 0 to 10^9 - 1 with a seconds carry of -1, 0 or +1
  always_ff @(posedge clk) begin
    adjust_sum <= $signed({adjust_ns[31], adjust_ns}) + $signed({25'd0, increment_ns});
  end

  assign adjust_wrapped_up = adjust_sum[29:0] + NS_PER_SECOND[29:0];
  assign adjust_wrapped_down = adjust_sum[29:0] - NS_PER_SECOND[29:0];
  assign adjust_sum_less = adjust_sum[30:0] - NS_PER_SECOND_31;
  assign adjust_sum_less_twice = adjust_sum[30:0] - {NS_PER_SECOND_31[29:0], 1'b0};

  always_comb begin
    if (adjust_sum < 0) begin
      adjust_step_next = adjust_wrapped_up;
      adjust_step_less_next = adjust_sum[30:0];
      adjust_carry_next = 2'b11;
    end
    else if (adjust_sum >= NS_PER_SECOND) begin
      adjust_step_next = adjust_wrapped_down;
      adjust_step_less_next = adjust_sum_less_twice;
      adjust_carry_next = 2'b01;
    end
    else begin
      adjust_step_next = adjust_sum[29:0];
      adjust_step_less_next = adjust_sum_less;
      adjust_carry_next = 2'b00;
    end
  end

  assign increment_less = {23'd0, increment_ns} - NS_PER_SECOND_31;

  // Staged operands, ready ahead of the command. They follow their inputs without a reset of their
  // own, so during reset they already hold the reset increment.
  always_ff @(posedge clk) begin
    adjust_step <= adjust_step_next;
    adjust_step_less <= adjust_step_less_next;
    adjust_carry <= adjust_carry_next;
  end

  always_ff @(posedge clk) begin
    step_ns <= adjust ? adjust_step : {22'd0, increment_ns};
    step_less <= adjust ? adjust_step_less : increment_less;
    seconds_carry <= adjust ? adjust_carry : 2'b00;
    step_frac <= increment_frac;
    load_pending <= load;
  end

  // Every candidate is computed in parallel, and the fraction carry and the wrap only select,
  // because the whole count is a one-cycle loop.
  assign frac_sum = {1'b0, fraction} + {1'b0, step_frac};
  assign frac_carry = frac_sum[32];
  assign ns_sum = nanoseconds + step_ns;
  assign ns_sum_carry = nanoseconds + step_ns + 30'd1;
  assign ns_less = {1'b0, nanoseconds} + step_less;
  assign ns_less_carry = {1'b0, nanoseconds} + step_less + 31'd1;
  assign ns_selected = frac_carry ? ns_sum_carry : ns_sum;
  assign ns_less_selected = frac_carry ? ns_less_carry : ns_less;
  assign ns_wrap = !ns_less_selected[30];

  // seconds candidates, chosen by the staged carry before the wrap arrives
  assign seconds_less = seconds - 48'd1;
  assign seconds_more = seconds + 48'd1;
  assign seconds_most = seconds + 48'd2;

  always_comb begin
    case (seconds_carry)
      2'b11: begin
        seconds_stay = seconds_less;
        seconds_wrap = seconds;
      end
      2'b01: begin
        seconds_stay = seconds_more;
        seconds_wrap = seconds_most;
      end
      default: begin
        seconds_stay = seconds;
        seconds_wrap = seconds_more;
      end
    endcase
  end

  // count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seconds <= '0;
      nanoseconds <= '0;
      fraction <= '0;
    end
    else if (load_pending) begin
      seconds <= set_seconds;
      nanoseconds <= set_ns;
      fraction <= set_frac;
    end
    else begin
      seconds <= ns_wrap ? seconds_wrap : seconds_stay;
      nanoseconds <= ns_wrap ? ns_less_selected[29:0] : ns_selected;
      fraction <= frac_sum[31:0];
    end
  end

endmodule
