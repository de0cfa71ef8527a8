// ============================================================================
// sync_tb.sv : unit testbench of the synchronizer and clock gate wrappers
// ============================================================================
module sync_tb;

  localparam int HALF_PS = 500;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] async_in = 3'b000;
  logic [2:0] sync_out;
  logic       async_rst_n = 1'b0;
  logic       core_rst_n;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  int         gated_edges = 0;
  int         errors = 0;

  always #(HALF_PS) clk = ~clk;

  cau_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (async_in),
    .sync_out (sync_out)
  );

  cau_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .rst_n       (core_rst_n)
  );

  cau_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t ps", what, $time);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(200_000);
    $display("FAIL watchdog");
    $fatal(1);
  end

  initial begin
    int edges_before;

    // ------------------------------------------------------------------------
    // cau_sync
    // ------------------------------------------------------------------------

    async_in = 3'b010;
    repeat (2) @(posedge clk);
    #1;
    check(sync_out == 3'b101, "cau_sync holds its reset value in reset");
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(sync_out == 3'b101, "cau_sync output one edge after release");
    @(posedge clk);
    #1;
    check(sync_out == 3'b010, "cau_sync output two edges after release");
    async_in = 3'b111;
    @(posedge clk);
    #1;
    check(sync_out == 3'b010, "cau_sync change not visible after one edge");
    @(posedge clk);
    #1;
    check(sync_out == 3'b111, "cau_sync change visible after two edges");

    // ------------------------------------------------------------------------
    // cau_reset_sync
    // ------------------------------------------------------------------------

    @(posedge clk);
    #100;
    async_rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(core_rst_n == 1'b0, "reset held after the first edge");
    @(posedge clk);
    #1;
    check(core_rst_n == 1'b1, "reset released at the second edge");
    #(HALF_PS / 3);
    async_rst_n = 1'b0;
    #1;
    check(core_rst_n == 1'b0, "reset asserted without a clock edge");
    #(HALF_PS / 3);
    async_rst_n = 1'b1;
    #1;
    check(core_rst_n == 1'b0, "reset stays asserted after a short pulse");
    @(posedge clk);
    #1;
    check(core_rst_n == 1'b0, "short pulse released no earlier than two edges");
    @(posedge clk);
    #1;
    check(core_rst_n == 1'b1, "short pulse released at the second edge");

    // ------------------------------------------------------------------------
    // cau_clock_gate
    // ------------------------------------------------------------------------

    @(negedge clk);
    edges_before = gated_edges;
    repeat (3) @(posedge clk);
    #1;
    check(gated_edges == edges_before, "gate closed passes no edge");

    #10;
    enable = 1'b1;
    #1;
    check(gated_clk == 1'b0, "enable raised while clk is high makes no pulse");
    @(posedge clk);
    #1;
    check(gated_edges == edges_before + 1, "enable raised while clk is high opens the next edge");
    check(gated_clk == 1'b1, "gated clock follows clk");
    enable = 1'b0;
    #1;
    check(gated_clk == 1'b1, "enable lowered while clk is high keeps the pulse");
    @(negedge clk);
    #1;
    check(gated_clk == 1'b0, "gated clock falls with clk");
    repeat (2) @(posedge clk);
    #1;
    check(gated_edges == edges_before + 1, "gate closed again after enable falls");

    @(negedge clk);
    test_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check(gated_edges == edges_before + 5, "test enable opens the gate");
    @(negedge clk);
    test_enable = 1'b0;
    enable = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(gated_edges == edges_before + 7, "enable opens the gate");

    if (errors == 0) begin
      $display("PASS sync_tb");
      $finish;
    end else begin
      $display("FAIL sync_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
