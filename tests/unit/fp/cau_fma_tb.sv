// ============================================================================
// cau_fma_tb.sv : cau_fma against reference vectors
// ============================================================================
module cau_fma_tb;
  import cau_fp_schedule_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [31:0] in_c = '0;
  logic        out_valid;
  logic [31:0] out_result;

  cau_fma dut (.*);

  always #0.5 clk = ~clk;

  // Vectors
  logic [127:0] vectors [$];
  string        path;

  initial begin
    int          handle;
    logic [127:0] line;
    if (!$value$plusargs("vectors=%s", path)) path = "build/fp/vectors/fma.hex";
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%h\n", line) == 1) vectors.push_back(line);
    $fclose(handle);
    if (vectors.size() == 0) $fatal(1, "no vectors in %s", path);
  end

  // Stimulus and checking
  int           sent = 0;
  int           checked = 0;
  int           errors = 0;
  longint       cycle = 0;
  logic [31:0]  expected [$];
  longint       sent_cycle [$];
  logic [127:0] sent_vector [$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (out_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL result with nothing outstanding at cycle %0d", cycle);
        errors++;
      end else begin
        logic [31:0]  want;
        longint       issued;
        logic [127:0] vector;
        want   = expected.pop_front();
        issued = sent_cycle.pop_front();
        vector = sent_vector.pop_front();
        if (out_result !== want) begin
          if (errors < 20) begin
            $display("FAIL fma(%08x, %08x, %08x) = %08x, expected %08x", vector[127:96],
                     vector[95:64], vector[63:32], out_result, want);
          end
          errors++;
        end
        if (cycle - issued != longint'(FMA_LATENCY)) begin
          if (errors < 20) $display("FAIL latency %0d, expected %0d", cycle - issued, FMA_LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while (sent < vectors.size()) begin
      // Mostly back to back, with bubbles
      if (($urandom % 8) != 0) begin
        in_valid = 1'b1;
        in_a     = vectors[sent][127:96];
        in_b     = vectors[sent][95:64];
        in_c     = vectors[sent][63:32];
        expected.push_back(vectors[sent][31:0]);
        sent_cycle.push_back(cycle);
        sent_vector.push_back(vectors[sent]);
        sent++;
      end else begin
        in_valid = 1'b0;
        in_a     = $urandom;
        in_b     = $urandom;
        in_c     = $urandom;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (FMA_LATENCY + 4) @(negedge clk);

    if (expected.size() != 0) begin
      $display("FAIL %0d results never came", expected.size());
      errors++;
    end
    $display("cau_fma: %0d vectors checked, %0d errors, latency %0d", checked, errors,
             FMA_LATENCY);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #10000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
