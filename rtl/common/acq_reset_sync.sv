// Reset synchronizer.
// The engine's reset asserts and releases on the clock, on the second edge
// after rst_n falls or rises, so that the logic in front of the memories
// only ever changes after an edge. The port reset clears in_ready, out_valid
// and the partitions as soon as rst_n falls and releases with the engine's
// reset. A pulse of rst_n that falls and rises between two edges still
// resets the engine, once.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_port,
  output logic memory_allow
);

  logic [1:0] stages;
  logic       seen_fall;
  logic       seen;

  // engine stages, clocked, with no asynchronous clear
  // The first stage holds the reset until the port stages have seen the
  // engine in reset, so a short pulse is not lost.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n && (seen || !stages[1])};
  end

  // port stages, cleared by rst_n, set once the engine is in reset
  // The first samples the engine's reset on the falling edge, so that after
  // a long reset it is settled half a cycle before the engine's first stage
  // samples rst_n, and the port never leaves reset after the engine. The
  // second holds until rst_n falls again.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_fall <= 1'b0;
    end else begin
      seen_fall <= !stages[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= seen || seen_fall;
    end
  end

  // The memories' enables follow the engine's last stage on a plain timed
  // path: the clears of the engine's flops reach the memories' inputs a few
  // nanoseconds after the edge at which the reset asserts, too late for the
  // next edge, and from that edge on the enables are already held low.
  //
  // The tester drives the reset directly in test mode.
  assign rst_n_sync = test_mode ? rst_n : stages[1];
  assign rst_n_port = test_mode ? rst_n : (seen && stages[1]);
  assign memory_allow = test_mode || stages[1];

endmodule
