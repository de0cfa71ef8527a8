// ============================================================================
// cau_recip_tb.sv : cau_recip against reference vectors
// ============================================================================
module cau_recip_tb;
  import cau_fp_schedule_pkg::*;

  localparam int MIN_INTERVAL = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic [31:0] det = '0;
  logic        mul_valid = 1'b0;
  logic [31:0] mul_operand = '0;
  logic        recip_valid;
  logic [31:0] recip_result;
  logic        mul_result_valid;
  logic [31:0] mul_result;

  cau_recip dut (.*);

  always #0.5 clk = ~clk;

  // Vectors: x, unum, vnum, recip(x), mul(unum, r), mul(vnum, r)
  logic [191:0] vectors [$];

  initial begin
    string        path;
    int           handle;
    logic [191:0] line;
    if (!$value$plusargs("vectors=%s", path)) path = "build/fp/vectors/recip.hex";
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(handle, "%h\n", line) == 1) vectors.push_back(line);
    $fclose(handle);
    if (vectors.size() == 0) $fatal(1, "no vectors in %s", path);
  end

  // Planned events, by cycle
  int          start_vector [int];
  int          mul_vector [int];
  int          mul_which [int];
  int          last_cycle;

  initial begin
    int seed;
    int when;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #0;
    when = 10;
    foreach (vectors[index]) begin
      int interval;
      int first;
      int second;
      interval = (($urandom % 3) == 0) ? MIN_INTERVAL + ($urandom % 9) : MIN_INTERVAL;
      start_vector[when] = index;

      // Both multiplies inside the window in which this reciprocal is held
      first  = $urandom % interval;
      second = $urandom % interval;
      if (second == first) second = (first + 1) % interval;
      mul_vector[when + RECIP_LATENCY + first]  = index;
      mul_which[when + RECIP_LATENCY + first]   = 0;
      mul_vector[when + RECIP_LATENCY + second] = index;
      mul_which[when + RECIP_LATENCY + second]  = 1;
      when += interval;
    end
    last_cycle = when + RECIP_LATENCY + 40;
  end

  // Stimulus and checking
  longint      cycle = 0;
  int          errors = 0;
  int          recips = 0;
  int          products = 0;
  logic [31:0] recip_expected [$];
  longint      recip_due [$];
  logic [31:0] mul_expected [$];
  longint      mul_due [$];
  string       mul_name [$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (recip_valid) begin
      if (recip_expected.size() == 0) begin
        $display("FAIL reciprocal with nothing outstanding");
        errors++;
      end else begin
        logic [31:0] want;
        longint      due;
        want = recip_expected.pop_front();
        due  = recip_due.pop_front();
        if (recip_result !== want || cycle != due) begin
          if (errors < 20) $display("FAIL recip = %08x at %0d, expected %08x at %0d",
                                    recip_result, cycle, want, due);
          errors++;
        end
        recips++;
      end
    end
    if (mul_result_valid) begin
      if (mul_expected.size() == 0) begin
        $display("FAIL product with nothing outstanding");
        errors++;
      end else begin
        logic [31:0] want;
        longint      due;
        string       name;
        want = mul_expected.pop_front();
        due  = mul_due.pop_front();
        name = mul_name.pop_front();
        if (mul_result !== want || cycle != due) begin
          if (errors < 20) $display("FAIL %s = %08x at %0d, expected %08x at %0d", name,
                                    mul_result, cycle, want, due);
          errors++;
        end
        products++;
      end
    end
  end

  initial begin
    #0;
    #0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (cycle < last_cycle) begin
      @(negedge clk);
      if (start_vector.exists(int'(cycle))) begin
        logic [191:0] vector;
        vector = vectors[start_vector[int'(cycle)]];
        start  = 1'b1;
        det    = vector[191:160];
        recip_expected.push_back(vector[95:64]);
        recip_due.push_back(cycle + RECIP_LATENCY);
      end else begin
        start = 1'b0;
        det   = $urandom;
      end
      if (mul_vector.exists(int'(cycle))) begin
        logic [191:0] vector;
        vector    = vectors[mul_vector[int'(cycle)]];
        mul_valid = 1'b1;
        if (mul_which[int'(cycle)] == 0) begin
          mul_operand = vector[159:128];
          mul_expected.push_back(vector[63:32]);
          mul_name.push_back($sformatf("mul(%08x, recip(%08x))", vector[159:128], vector[191:160]));
        end else begin
          mul_operand = vector[127:96];
          mul_expected.push_back(vector[31:0]);
          mul_name.push_back($sformatf("mul(%08x, recip(%08x))", vector[127:96], vector[191:160]));
        end
        mul_due.push_back(cycle + MUL_LATENCY);
      end else begin
        mul_valid   = 1'b0;
        mul_operand = $urandom;
      end
    end

    if (recip_expected.size() != 0 || mul_expected.size() != 0) begin
      $display("FAIL %0d reciprocals and %0d products never came", recip_expected.size(),
               mul_expected.size());
      errors++;
    end
    $display("cau_recip: %0d reciprocals, %0d products checked, %0d errors, latency %0d",
             recips, products, errors, RECIP_LATENCY);
    if (recips != vectors.size() || products != 2 * vectors.size()) begin
      $display("FAIL not every vector was checked");
      errors++;
    end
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
