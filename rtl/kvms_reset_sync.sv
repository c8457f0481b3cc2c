// Reset synchronizer. The first two stages take kv_rst_n asynchronously and
// stretch any fall until two edges after the rise. Two plain stages behind
// them bring the assertion onto the clock too, so the rest of the block sees
// a reset that falls and rises only just after an edge.
module kvms_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage0_n;
  logic stage1;
  logic stage2;
  logic stage3;

  // The kit's asynchronous flop has only an inverted output. We reset the
  // first stage and set the second, so the second stage's QN is the released
  // reset with no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_L u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (stage0_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (stage0_n),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (stage1)
  );

  // assertion synchronizer
  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // test bypass
  assign rst_n = test_mode ? async_rst_n : stage3;

endmodule
