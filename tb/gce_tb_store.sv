// ============================================================================
// gce_tb_store.sv: entry store checks of the four-state testbench runs
// ============================================================================

// The sign-off bench must not reach inside the design, so these checks are
// bound into the subdivision unit from this file, which only the four-state
// runs compile. A signal that the unit lacks stops the compile.
module gce_tb_store #(
  parameter int STORE_N  = 64,
  parameter int CONTEXTS = 32
) (
  input logic                clk,
  input logic [STORE_N-1:0]  store_free_q,
  input logic [CONTEXTS-1:0] ctx_open,
  input logic                decision_meets_emission
);

  localparam int MEETINGS_NEEDED = 4;

  int meetings = 0;

  always @(posedge clk)
    if (decision_meets_emission === 1'b1) meetings++;

  // End of run
  // Runs at the bench's $finish, after its verdict line, so a failure here
  // prints a second verdict that ends the log.
  final begin
    string test_name;
    int errors;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "frames";
    if (store_free_q !== '1) begin
      $display("ERROR %s: store entries not free at the end: free map %h", test_name, store_free_q);
      errors++;
    end
    if (ctx_open !== '0) begin
      $display("ERROR %s: contexts open at the end: %h", test_name, ctx_open);
      errors++;
    end
    if (test_name == "collision") begin
      if (meetings < MEETINGS_NEEDED) begin
        $display("ERROR %s: decision met emission in %0d cycles, at least %0d needed",
                 test_name, meetings, MEETINGS_NEEDED);
        errors++;
      end
    end
    if (errors > 0) begin
      $error("%s: entry store check failed", test_name);
      $display("BENCH FAIL");
    end
  end

endmodule

bind gce_subdiv gce_tb_store #(
  .STORE_N  (STORE_N),
  .CONTEXTS ($bits(ctx_open))
) u_store_check (
  .clk                     (clk),
  .store_free_q            (store_free_q),
  .ctx_open                (ctx_open),
  .decision_meets_emission (decision_meets_emission)
);
