module clock_reset (
  input  logic       pll_clk,
  input  logic       pll_lock,
  input  logic       reg_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  output logic       core_clk,
  output logic       reg_domain_clk,
  output logic       core_clk_out,
  output logic [3:0] pipe_rst_n,
  output logic       spine_rst_n,
  output logic       bus_rst_n,
  output logic       reg_domain_rst_n,
  output logic       lock_synced,
  output logic       core_active
);

  logic core_async_rst_n;
  logic core_sync_rst_n;
  logic core_reset_stage;
  logic [2:0] core_hold_count;
  logic core_held_rst_n;
  logic core_state_rst_n;

  // clock selection
  clock_mux u_core_clock_mux (
    .functional_clk(pll_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (core_clk)
  );

  clock_mux u_reg_clock_mux (
    .functional_clk(reg_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .clk_out       (reg_domain_clk)
  );

  clock_buffer u_clock_out_buffer (
    .clk_in (core_clk),
    .clk_out(core_clk_out)
  );

  // core reset, also held while the pll is unlocked
  assign core_async_rst_n = core_rst_n & pll_lock;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_async_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  // The release is held for eight more cycles, and the assertion passes at once. When the core
  // clock returns after a stop, the synchronizer releases two edges later, which is too short
  // to flush the partitions' data stages.
  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      core_hold_count <= '0;
      core_held_rst_n <= 1'b0;
    end
    else if (!core_held_rst_n) begin
      core_hold_count <= core_hold_count + 3'd1;
      core_held_rst_n <= &core_hold_count;
    end
  end

  // two stages to every core destination
  always_ff @(posedge core_clk) begin
    core_reset_stage <= core_held_rst_n & core_sync_rst_n;
    pipe_rst_n <= {4{core_reset_stage}};
    spine_rst_n <= core_reset_stage;
  end

  // Each pipe registers its reset once more at its boundary, so the pipes enter and leave
  // reset one cycle after the spine. The bridge's core half and the bus fan-out follow the
  // pipes, so that no bus request reaches a pipe that is still in reset.
  always_ff @(posedge core_clk) begin
    bus_rst_n <= spine_rst_n;
  end

  // reg domain reset
  reset_sync u_reg_reset_sync (
    .clk        (reg_domain_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n (reg_domain_rst_n)
  );

  // core state as seen by the reg domain
  bit_sync u_lock_sync (
    .clk     (reg_domain_clk),
    .data_in (pll_lock),
    .data_out(lock_synced)
  );

  // Asserts at once, also while the core clock is stopped, and releases only once the
  // bridge's core half and the pipes have left reset, so the register port takes no core
  // access while the logic behind it is still in reset.
  assign core_state_rst_n = core_async_rst_n & bus_rst_n;

  reset_sync u_core_state_sync (
    .clk        (reg_domain_clk),
    .async_rst_n(core_state_rst_n),
    .sync_rst_n (core_active)
  );

endmodule
