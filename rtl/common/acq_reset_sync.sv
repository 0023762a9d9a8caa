// Reset synchronizer.
// The engine's reset asserts and releases on the clock, on the second edge
// after rst_n falls or rises, so that the logic in front of the memories
// only ever changes after an edge. The port reset clears in_ready and
// out_valid as soon as rst_n falls and releases with the engine's reset. A
// pulse of rst_n that falls and rises between two edges still resets the
// engine, once: the first stage then holds the reset until the engine has
// been in it.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_port,
  output logic memory_allow
);

  logic [1:0] stages;
  logic       engine_reset_seen;
  logic       allow;

  // clocked stages, with no asynchronous clear
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n && (engine_reset_seen || !stages[1])};
  end

  // cleared by rst_n, set again once the engine has been in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_reset_seen <= 1'b0;
    end else begin
      engine_reset_seen <= engine_reset_seen || !stages[1];
    end
  end

  // The clears of the engine's flops reach the memories' inputs a few
  // nanoseconds after the edge at which the reset asserts, too late for the
  // next edge. A copy of the last stage, on a plain timed path, keeps the
  // memories from being accessed from that next edge on, and lets them be
  // used again as the engine leaves reset.
  always_ff @(posedge clk) begin
    allow <= stages[0];
  end

  // the tester drives the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n : stages[1];
  assign rst_n_port = test_mode ? rst_n : (engine_reset_seen && stages[1]);
  assign memory_allow = test_mode || allow;

endmodule
