// Reset synchronizer: asynchronous pin, synchronous assertion and release
//
// The first two flops clear as soon as the pin falls. Their output could fall at
// any phase of the clock, so two more flops without an asynchronous reset follow
// them, and every user of the reset sees assertion and release on a clock edge.
// test_mode hands the pin straight to the logic for scan. The bypass is a kit
// AND-OR cell, so that synthesis cannot fold it into the reset's loads, where a
// consensus term would keep the pin as an input of functional registers.
module l2pc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic async_stage1;
  logic async_stage2;
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  always_ff @(posedge clk) begin
    sync_stage1 <= async_stage2;
    sync_stage2 <= sync_stage1;
  end

  logic functional_mode;

  INVx1_ASAP7_75t_L u_test_mode_n (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin_n),
    .B1 (functional_mode),
    .B2 (sync_stage2),
    .Y  (rst_n)
  );

endmodule
