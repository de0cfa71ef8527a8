// ============================================================================
// ahb_tb.sv : unit testbench of the AHB slave, crossing and registers
// ============================================================================
module ahb_tb;
  import cau_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam int FABRIC_HALF_PS = 938;
  localparam int CORE_HIGH_PS   = 471;
  localparam int CORE_LOW_PS    = 472;
  localparam int CORE_PERIOD_PS = CORE_HIGH_PS + CORE_LOW_PS;
  localparam int FABRIC_PS      = 2 * FABRIC_HALF_PS;

  localparam logic [31:0] ID_VALUE = {8'd0, 8'(CREDIT_CAPACITY), 4'd0, 4'(FMA_PIPES), REVISION};

  logic fabric_clk   = 1'b0;
  logic core_clk     = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_rst_n   = 1'b0;
  int   core_phase_ps;
  int   control_delay_ps;
  int   data_delay_ps;
  int   seed;
  int   errors = 0;

  always #(FABRIC_HALF_PS) fabric_clk = ~fabric_clk;

  initial begin
    if (!$value$plusargs("core_phase_ps=%d", core_phase_ps)) begin
      core_phase_ps = 300;
    end
    #(core_phase_ps);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_PS);
      core_clk = 1'b0;
      #(CORE_LOW_PS);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_ready;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;

  logic        cross_req;
  logic [3:0]  cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        core_ready;

  // Crossing nets as they arrive in the other domain
  logic        req_at_core;
  logic [3:0]  addr_at_core;
  logic        write_at_core;
  logic [31:0] wdata_at_core;
  logic        ack_at_fabric;
  logic [31:0] rdata_at_fabric;
  logic        ready_at_fabric;

  logic        rst_n;
  logic        invalidate_start;
  logic        invalidate_done = 1'b0;
  logic [39:0] matrix_base;
  logic [4:0]  credit_count = 5'd0;
  logic        event_unknown_tag = 1'b0;
  logic        event_credit_overflow = 1'b0;
  logic        event_miss = 1'b0;
  logic        event_compute = 1'b0;
  logic        event_cand_accept = 1'b0;
  logic        event_query_accept = 1'b0;

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_ready = ahb_readyout;

  // Transport delay on every crossing net, up to the one core period that
  // its maximum-delay constraint allows. Handshake and data nets take
  // separate delays, so that a word changing under its capture shows up.
  initial begin
    if (!$value$plusargs("control_delay_ps=%d", control_delay_ps)) begin
      control_delay_ps = 0;
    end
    if (!$value$plusargs("data_delay_ps=%d", data_delay_ps)) begin
      data_delay_ps = 0;
    end
  end

  always @(cross_req or cross_addr or cross_write or cross_wdata) begin
    req_at_core   <= #(control_delay_ps) cross_req;
    addr_at_core  <= #(data_delay_ps) cross_addr;
    write_at_core <= #(data_delay_ps) cross_write;
    wdata_at_core <= #(data_delay_ps / 4) cross_wdata;
  end

  always @(cross_ack or cross_rdata or core_ready) begin
    ack_at_fabric   <= #(control_delay_ps) cross_ack;
    rdata_at_fabric <= #(data_delay_ps) cross_rdata;
    ready_at_fabric <= #(control_delay_ps) core_ready;
  end

  cau_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (rst_n)
  );

  cau_ahb_slave u_slave (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .cross_req    (cross_req),
    .cross_addr   (cross_addr),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .cross_ack    (ack_at_fabric),
    .cross_rdata  (rdata_at_fabric),
    .core_ready   (ready_at_fabric)
  );

  cau_regs u_regs (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .cross_req             (req_at_core),
    .cross_addr            (addr_at_core),
    .cross_write           (write_at_core),
    .cross_wdata           (wdata_at_core),
    .cross_ack             (cross_ack),
    .cross_rdata           (cross_rdata),
    .core_ready            (core_ready),
    .invalidate_start      (invalidate_start),
    .invalidate_done       (invalidate_done),
    .matrix_base           (matrix_base),
    .credit_count          (credit_count),
    .event_unknown_tag     (event_unknown_tag),
    .event_credit_overflow (event_credit_overflow),
    .event_miss            (event_miss),
    .event_compute         (event_compute),
    .event_cand_accept     (event_cand_accept),
    .event_query_accept    (event_query_accept)
  );

  function automatic void fail(input string what);
    $display("FAIL %s (at %0t ps)", what, $time);
    errors++;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic measure = 1'b0;
  int   read_min = 1000;
  int   read_max = 0;
  int   write_min = 1000;
  int   write_max = 0;

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
  } request_t;

  typedef enum int {
    PENDING,
    OKAY,
    ERROR,
    ABORTED
  } outcome_t;

  request_t    requests[$];
  outcome_t    outcomes[$];
  logic [31:0] read_data[$];
  int          data_cycles[$];
  int          next_issue = 0;

  logic        pipelined = 1'b0;
  logic        issue_in_reset = 1'b0;
  logic        address_valid = 1'b0;
  int          address_id = 0;
  logic        data_valid = 1'b0;
  int          data_id = 0;

  function automatic int enqueue(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                 input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    request_t request;
    request.write = write;
    request.addr  = addr;
    request.size  = size;
    request.trans = trans;
    request.wdata = wdata;
    requests.push_back(request);
    outcomes.push_back(PENDING);
    read_data.push_back('0);
    data_cycles.push_back(0);
    return requests.size() - 1;
  endfunction

  // Drive the next address phase, or bus noise that the slave must ignore
  task automatic drive_next(input logic allowed);
    if (allowed && next_issue < requests.size()) begin
      address_valid = 1'b1;
      address_id    = next_issue;
      next_issue++;
      ahb_sel   <= 1'b1;
      ahb_addr  <= requests[address_id].addr;
      ahb_trans <= requests[address_id].trans;
      ahb_write <= requests[address_id].write;
      ahb_size  <= requests[address_id].size;
    end else begin
      address_valid = 1'b0;
      ahb_sel   <= 1'b0;
      ahb_addr  <= 12'($urandom);
      ahb_trans <= 2'($urandom);
      ahb_write <= 1'($urandom);
      ahb_size  <= 3'($urandom);
    end
  endtask

  initial begin
    ahb_sel   = 1'b0;
    ahb_addr  = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size  = 3'd2;
    ahb_wdata = '0;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (data_valid) begin
        outcomes[data_id] = ABORTED;
      end
      if (address_valid) begin
        outcomes[address_id] = ABORTED;
      end
      data_valid = 1'b0;
      drive_next(issue_in_reset);
    end else if (ahb_ready) begin
      if (data_valid) begin
        data_cycles[data_id] += 1;
        outcomes[data_id]  = ahb_resp ? ERROR : OKAY;
        read_data[data_id] = ahb_rdata;
        if (!(outcomes[data_id] == OKAY && !requests[data_id].write && requests[data_id].trans[1]) && ahb_rdata != '0) begin
          fail($sformatf("ahb_rdata %h outside a read's last cycle", ahb_rdata));
        end
      end else if (ahb_rdata != '0) begin
        fail($sformatf("ahb_rdata %h with no data phase", ahb_rdata));
      end
      data_valid = address_valid;
      data_id    = address_id;
      if (address_valid) begin
        ahb_wdata <= requests[address_id].write ? requests[address_id].wdata : $urandom;
      end else begin
        ahb_wdata <= $urandom;
      end
      drive_next(pipelined || !data_valid);
    end else begin
      if (data_valid) begin
        data_cycles[data_id] += 1;
      end else begin
        fail("ahb_readyout low with no data phase open");
      end
      if (ahb_rdata != '0) begin
        fail("ahb_rdata not zero in a wait state");
      end
    end
  end

  // ==========================================================================
  // Cycle counts
  // ==========================================================================

  function automatic string kind(input logic write);
    string name;
    name = write ? "write" : "read";
    return name;
  endfunction

  function automatic void count_cycles(input int id);
    if (outcomes[id] == OKAY && requests[id].trans[1]) begin
      if (requests[id].write) begin
        write_min = (data_cycles[id] < write_min) ? data_cycles[id] : write_min;
        write_max = (data_cycles[id] > write_max) ? data_cycles[id] : write_max;
      end else begin
        read_min = (data_cycles[id] < read_min) ? data_cycles[id] : read_min;
        read_max = (data_cycles[id] > read_max) ? data_cycles[id] : read_max;
      end
    end
  endfunction

  task automatic wait_done(input int id);
    int guard;
    guard = 0;
    while (outcomes[id] == PENDING) begin
      @(posedge fabric_clk);
      #1;
      guard++;
      if (guard > 100) begin
        fail($sformatf("transfer %0d to %h never ended", id, requests[id].addr));
        $fatal(1);
      end
    end
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output outcome_t outcome, output logic [31:0] data);
    int id;
    id = enqueue(write, addr, wdata);
    wait_done(id);
    if (measure) begin
      count_cycles(id);
    end
    outcome = outcomes[id];
    data    = read_data[id];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    outcome_t    outcome;
    logic [31:0] data;
    access(1'b0, addr, '0, outcome, data);
    if (outcome != OKAY) begin
      fail($sformatf("%s: read of %h got %s", what, addr, outcome.name()));
    end else if (data != expected) begin
      fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    outcome_t    outcome;
    logic [31:0] data;
    access(1'b1, addr, wdata, outcome, data);
    if (outcome != OKAY) begin
      fail($sformatf("%s: write of %h got %s", what, addr, outcome.name()));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string what);
    int id;
    id = enqueue(write, addr, 32'h0BAD_0BAD, size);
    wait_done(id);
    if (outcomes[id] != ERROR) begin
      fail($sformatf("%s: %s of %h size %0d got %s", what, kind(write), addr, size, outcomes[id].name()));
    end else if (data_cycles[id] != 2) begin
      fail($sformatf("%s: ERROR took %0d cycles, not 2", what, data_cycles[id]));
    end
  endtask

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  logic fabric_reset_seen = 1'b0;
  logic error_first_seen  = 1'b0;

  always @(posedge fabric_clk) begin
    if (fabric_reset_seen && ahb_readyout !== 1'b1) begin
      fail("ahb_readyout not high during fabric reset");
    end
    if (fabric_rst_n && !fabric_reset_seen) begin
      if ($isunknown({ahb_readyout, ahb_resp, ahb_rdata})) begin
        fail("AHB output unknown after reset");
      end
      if (ahb_resp && ahb_readyout && !error_first_seen) begin
        fail("ERROR response without its first cycle");
      end
      if (error_first_seen && !(ahb_resp && ahb_readyout)) begin
        fail("ERROR response first cycle not followed by its second");
      end
    end
    error_first_seen  = fabric_rst_n && ahb_resp && !ahb_readyout;
    fabric_reset_seen = !fabric_rst_n;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  int   invalidate_starts = 0;
  int   invalidate_delay = 6;
  int   invalidate_timer = 0;
  logic invalidate_hold = 1'b0;
  logic invalidate_start_last = 1'b0;

  always @(posedge core_clk) begin
    invalidate_done <= 1'b0;
    if (!rst_n) begin
      invalidate_timer = 0;
    end else begin
      if (invalidate_start) begin
        invalidate_starts++;
        if (invalidate_start_last) begin
          fail("invalidate_start longer than one cycle");
        end
        invalidate_timer = invalidate_delay;
      end else if (invalidate_timer > 1) begin
        invalidate_timer--;
      end else if (invalidate_timer == 1 && !invalidate_hold) begin
        invalidate_timer = 0;
        invalidate_done <= 1'b1;
      end
    end
    invalidate_start_last = invalidate_start;
  end

  // Raise one event for count core cycles, back to back
  task automatic pulse_event(input int which, input int count);
    repeat (count) begin
      @(posedge core_clk);
      case (which)
        0: event_unknown_tag     <= 1'b1;
        1: event_credit_overflow <= 1'b1;
        2: event_miss            <= 1'b1;
        3: event_compute         <= 1'b1;
        4: event_cand_accept     <= 1'b1;
        default: event_query_accept <= 1'b1;
      endcase
    end
    @(posedge core_clk);
    event_unknown_tag     <= 1'b0;
    event_credit_overflow <= 1'b0;
    event_miss            <= 1'b0;
    event_compute         <= 1'b0;
    event_cand_accept     <= 1'b0;
    event_query_accept    <= 1'b0;
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  task automatic reset_both(output int id);
    fabric_rst_n = 1'b0;
    core_rst_n   = 1'b0;
    repeat (4) begin
      @(posedge fabric_clk);
    end
    #(FABRIC_HALF_PS / 3);
    core_rst_n = 1'b1;
    repeat (8) begin
      @(posedge fabric_clk);
    end
    #1;
    fabric_reset_then_read(1, REG_ID, id);
  endtask

  // Fabric reset over the next cycles edges, called just after an edge. A
  // read of addr is on the bus in the first cycle after the reset.
  task automatic fabric_reset_then_read(input int cycles, input logic [11:0] addr, output int id);
    fabric_rst_n = 1'b0;
    repeat (cycles - 1) begin
      @(posedge fabric_clk);
    end
    id = enqueue(1'b0, addr, '0);
    issue_in_reset = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    #1;
    issue_in_reset = 1'b0;
  endtask

  task automatic wait_accepted(input int id);
    int guard;
    guard = 0;
    while (!(data_valid && data_id == id)) begin
      @(posedge fabric_clk);
      #1;
      guard++;
      if (guard > 100) begin
        fail($sformatf("transfer %0d never accepted", id));
        $fatal(1);
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_registers;
    logic [11:0] read_only[6];
    int          id;

    // Single transfers after the crossing has gone idle, over every phase
    measure = 1'b1;
    for (int n = 1; n <= 60; n++) begin
      repeat (12 + n % 7) begin
        @(posedge fabric_clk);
      end
      #1;
      id = enqueue(n[0], REG_MATRIX_BASE_LO, 32'(n));
      wait_done(id);
      if (outcomes[id] != OKAY || (!n[0] && read_data[id] != 32'(n - 1))) begin
        fail($sformatf("single %s %0d: %s %h", kind(n[0]), n, outcomes[id].name(), read_data[id]));
      end
      count_cycles(id);
    end
    measure = 1'b0;
    $display("single OKAY transfers, data-phase cycles: read %0d to %0d, write %0d to %0d", read_min, read_max, write_min, write_max);
    read_min = 1000;
    read_max = 0;
    write_min = 1000;
    write_max = 0;
    expect_write(REG_MATRIX_BASE_LO, 32'h0, "MATRIX_BASE_LO cleared");

    credit_count = 5'd13;
    expect_read(REG_ID, ID_VALUE, "ID after reset");
    expect_read(REG_CONTROL, 32'h0, "CONTROL after reset");
    expect_read(REG_STATUS, 32'h0, "STATUS after reset");
    expect_read(REG_MATRIX_BASE_LO, 32'h0, "MATRIX_BASE_LO after reset");
    expect_read(REG_MATRIX_BASE_HI, 32'h0, "MATRIX_BASE_HI after reset");
    expect_read(REG_CREDITS, 32'd13, "CREDITS");
    expect_read(REG_CAND_COUNT, 32'h0, "CAND_COUNT after reset");
    expect_read(REG_QUERY_COUNT, 32'h0, "QUERY_COUNT after reset");
    expect_read(REG_MISS_COUNT, 32'h0, "MISS_COUNT after reset");
    expect_read(REG_COMPUTE_COUNT, 32'h0, "COMPUTE_COUNT after reset");
    credit_count = 5'd16;
    expect_read(REG_CREDITS, 32'd16, "CREDITS at capacity");
    credit_count = 5'b10101;
    expect_read(REG_CREDITS, 32'b10101, "CREDITS every bit");

    // Shadow base
    expect_write(REG_MATRIX_BASE_LO, 32'hDEAD_BEEF, "write MATRIX_BASE_LO");
    expect_write(REG_MATRIX_BASE_HI, 32'hFFFF_FFA5, "write MATRIX_BASE_HI");
    expect_read(REG_MATRIX_BASE_LO, 32'hDEAD_BEEF, "MATRIX_BASE_LO read back");
    expect_read(REG_MATRIX_BASE_HI, 32'h0000_00A5, "MATRIX_BASE_HI read back, 8 bits");
    expect_write(REG_MATRIX_BASE_LO, 32'h2152_4110, "rewrite MATRIX_BASE_LO");
    expect_read(REG_MATRIX_BASE_LO, 32'h2152_4110, "MATRIX_BASE_LO read back again");
    if (matrix_base != '0) begin
      fail("matrix_base changed without an invalidate");
    end

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_CREDITS, REG_CAND_COUNT, REG_QUERY_COUNT, REG_MISS_COUNT, REG_COMPUTE_COUNT};
    foreach (read_only[i]) begin
      expect_write(read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
    end
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_CREDITS, 32'b10101, "CREDITS after a write");
    expect_read(REG_CAND_COUNT, 32'h0, "CAND_COUNT after a write");
    expect_read(REG_COMPUTE_COUNT, 32'h0, "COMPUTE_COUNT after a write");
    expect_read(REG_MATRIX_BASE_LO, 32'h2152_4110, "no write leaked into MATRIX_BASE_LO");

    // STATUS
    pulse_event(0, 1);
    expect_read(REG_STATUS, 32'h1, "STATUS after an unknown tag");
    pulse_event(1, 3);
    expect_read(REG_STATUS, 32'h3, "STATUS after credit overflows");
    expect_write(REG_STATUS, 32'hFFFF_FFFC, "STATUS write of zeros in bits 1:0");
    expect_read(REG_STATUS, 32'h3, "STATUS kept by a write of zeros");
    expect_write(REG_STATUS, 32'h1, "STATUS clear of bit 0");
    expect_read(REG_STATUS, 32'h2, "STATUS bit 0 cleared");
    expect_write(REG_STATUS, 32'h2, "STATUS clear of bit 1");
    expect_read(REG_STATUS, 32'h0, "STATUS bit 1 cleared");
    pulse_event(0, 1);
    pulse_event(1, 1);
    expect_write(REG_STATUS, 32'hFFFF_FFFF, "STATUS clear of both bits");
    expect_read(REG_STATUS, 32'h0, "STATUS both cleared");

    // Invalidate
    expect_write(REG_CONTROL, 32'hFFFF_FFFE, "CONTROL write with bit 0 clear");
    expect_read(REG_CONTROL, 32'h0, "CONTROL not started by a zero");
    if (invalidate_starts != 0) begin
      fail("invalidate started by a write of zero");
    end
    invalidate_hold = 1'b1;
    expect_write(REG_CONTROL, 32'h1, "CONTROL start");
    expect_read(REG_CONTROL, 32'h1, "CONTROL busy");
    expect_write(REG_CONTROL, 32'h1, "CONTROL start while busy");
    expect_write(REG_CONTROL, 32'h0, "CONTROL zero while busy");
    expect_read(REG_CONTROL, 32'h1, "CONTROL still busy");
    if (invalidate_starts != 1) begin
      fail($sformatf("%0d invalidate starts, expected 1", invalidate_starts));
    end
    expect_write(REG_MATRIX_BASE_HI, 32'h0000_0077, "base written during the invalidate");
    if (matrix_base != '0) begin
      fail("matrix_base changed before invalidate_done");
    end
    invalidate_hold = 1'b0;
    repeat (4) @(posedge fabric_clk);
    expect_read(REG_CONTROL, 32'h0, "CONTROL after invalidate_done");
    if (matrix_base != 40'h77_2152_4110) begin
      fail($sformatf("matrix_base %h after invalidate_done", matrix_base));
    end
    expect_write(REG_MATRIX_BASE_LO, 32'h0000_0040, "base for the next invalidate");
    if (matrix_base != 40'h77_2152_4110) begin
      fail("matrix_base followed the shadow");
    end
    expect_write(REG_CONTROL, 32'h1, "CONTROL second start");
    repeat (8) @(posedge fabric_clk);
    expect_read(REG_CONTROL, 32'h0, "CONTROL after the second invalidate");
    if (invalidate_starts != 2 || matrix_base != 40'h77_0000_0040) begin
      fail($sformatf("second invalidate: %0d starts, base %h", invalidate_starts, matrix_base));
    end

    // Event counters
    pulse_event(4, 5);
    pulse_event(5, 9);
    pulse_event(2, 2);
    pulse_event(3, 300);
    expect_read(REG_CAND_COUNT, 32'd5, "CAND_COUNT");
    expect_read(REG_QUERY_COUNT, 32'd9, "QUERY_COUNT");
    expect_read(REG_MISS_COUNT, 32'd2, "MISS_COUNT");
    expect_read(REG_COMPUTE_COUNT, 32'd300, "COMPUTE_COUNT");

    // Counters wrap at 2^32, preloaded to save four billion events
    u_regs.cand_count    = 32'hFFFF_FFFE;
    u_regs.query_count   = 32'hFFFF_FFFF;
    u_regs.miss_count    = 32'hFFFF_FFFD;
    u_regs.compute_count = 32'h7FFF_FFFF;
    pulse_event(4, 3);
    pulse_event(5, 1);
    pulse_event(2, 3);
    pulse_event(3, 1);
    expect_read(REG_CAND_COUNT, 32'd1, "CAND_COUNT wrap");
    expect_read(REG_QUERY_COUNT, 32'd0, "QUERY_COUNT wrap");
    expect_read(REG_MISS_COUNT, 32'd0, "MISS_COUNT wrap");
    expect_read(REG_COMPUTE_COUNT, 32'h8000_0000, "COMPUTE_COUNT carry");
  endtask

  task automatic test_errors;
    logic [11:0] unmapped[10];
    int          id;
    int          idle_id;

    expect_write(REG_MATRIX_BASE_LO, 32'h1357_9BDF, "base before the errors");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, REG_MATRIX_BASE_LO, 3'(size), "size");
        expect_error(1'b1, REG_MATRIX_BASE_LO, 3'(size), "size");
      end
    end
    unmapped = '{12'h00D, 12'h00E, 12'h00F, 12'h001, 12'h018, 12'h01C, 12'h030, 12'h100, 12'h80C, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'd2, "address");
      expect_error(1'b1, unmapped[i], 3'd2, "address");
    end
    expect_read(REG_MATRIX_BASE_LO, 32'h1357_9BDF, "no erroneous write took effect");

    // IDLE and BUSY get a zero-wait OKAY
    for (int trans = 0; trans < 2; trans++) begin
      idle_id = enqueue(1'b1, REG_MATRIX_BASE_LO, 32'hFFFF_FFFF, 3'd2, 2'(trans));
      wait_done(idle_id);
      if (outcomes[idle_id] != OKAY || data_cycles[idle_id] != 1) begin
        fail($sformatf("trans %0d: %s after %0d cycles", trans, outcomes[idle_id].name(), data_cycles[idle_id]));
      end
    end
    expect_read(REG_MATRIX_BASE_LO, 32'h1357_9BDF, "IDLE and BUSY wrote nothing");

    // Errors back to back with good transfers
    pipelined = 1'b1;
    id = enqueue(1'b0, 12'h018, '0);
    void'(enqueue(1'b1, REG_MATRIX_BASE_LO, 32'h0000_0001));
    void'(enqueue(1'b1, REG_MATRIX_BASE_HI, 32'h0000_0002, 3'd1));
    void'(enqueue(1'b0, REG_MATRIX_BASE_LO, '0));
    void'(enqueue(1'b0, REG_ID, '0, 3'd2, 2'b00));
    void'(enqueue(1'b0, REG_MATRIX_BASE_HI, '0));
    for (int i = 0; i < 6; i++) begin
      wait_done(id + i);
    end
    pipelined = 1'b0;
    if (outcomes[id] != ERROR || outcomes[id + 1] != OKAY || outcomes[id + 2] != ERROR || outcomes[id + 3] != OKAY
        || outcomes[id + 4] != OKAY || outcomes[id + 5] != OKAY) begin
      fail("mixed stream outcomes");
    end
    if (read_data[id + 3] != 32'h1 || read_data[id + 5] != 32'h0) begin
      fail($sformatf("mixed stream data %h %h", read_data[id + 3], read_data[id + 5]));
    end
  endtask

  // Back-to-back stream against a model of the two base registers
  task automatic test_stream;
    logic [31:0] model_lo;
    logic [31:0] model_hi;
    logic [31:0] expected[$];
    logic        legal[$];
    int          first;
    int          last;
    int          kind;
    logic [31:0] value;

    model_lo = 32'h0;
    model_hi = 32'h0;
    pipelined = 1'b1;
    first = requests.size();
    for (int n = 0; n < 120; n++) begin
      kind  = $urandom_range(0, 9);
      value = $urandom;
      case (kind)
        0, 1: begin
          last = enqueue(1'b1, REG_MATRIX_BASE_LO, value);
          model_lo = value;
          expected.push_back('0);
          legal.push_back(1'b1);
        end
        2: begin
          last = enqueue(1'b1, REG_MATRIX_BASE_HI, value);
          model_hi = {24'd0, value[7:0]};
          expected.push_back('0);
          legal.push_back(1'b1);
        end
        3, 4: begin
          last = enqueue(1'b0, REG_MATRIX_BASE_LO, '0);
          expected.push_back(model_lo);
          legal.push_back(1'b1);
        end
        5: begin
          last = enqueue(1'b0, REG_MATRIX_BASE_HI, '0);
          expected.push_back(model_hi);
          legal.push_back(1'b1);
        end
        6: begin
          last = enqueue(1'b0, REG_ID, '0);
          expected.push_back(ID_VALUE);
          legal.push_back(1'b1);
        end
        7: begin
          last = enqueue(1'($urandom), 12'h040 | 12'(value[5:0] & 6'h3C), value);
          expected.push_back('0);
          legal.push_back(1'b0);
        end
        8: begin
          last = enqueue(1'b1, REG_MATRIX_BASE_LO, value, 3'd1);
          expected.push_back('0);
          legal.push_back(1'b0);
        end
        default: begin
          last = enqueue(1'b0, REG_ID, '0, 3'd2, 2'b00);
          expected.push_back('0);
          legal.push_back(1'b1);
        end
      endcase
    end
    for (int id = first; id <= last; id++) begin
      wait_done(id);
      if (outcomes[id] != (legal[id - first] ? OKAY : ERROR)) begin
        fail($sformatf("stream transfer %0d to %h got %s", id, requests[id].addr, outcomes[id].name()));
      end else if (outcomes[id] == OKAY && !requests[id].write && read_data[id] != expected[id - first]) begin
        fail($sformatf("stream read %0d of %h gave %h, expected %h", id, requests[id].addr, read_data[id], expected[id - first]));
      end
      if (measure) begin
        count_cycles(id);
      end
    end
    pipelined = 1'b0;
  endtask

  // A fabric reset at every cycle of a read and a write, for 1 to 3 cycles
  task automatic test_fabric_reset;
    int          victim;
    int          after;
    int          lengths[3];
    logic [31:0] old_lo;
    logic [31:0] new_lo;
    logic [31:0] data;
    outcome_t    outcome;
    int          first_cycles_max;

    lengths = '{1, 2, 3};
    first_cycles_max = 0;
    for (int write = 0; write < 2; write++) begin
      foreach (lengths[l]) begin
        for (int offset = 0; offset < 10; offset++) begin
          old_lo = $urandom;
          new_lo = ~old_lo;
          expect_write(REG_MATRIX_BASE_LO, old_lo, "fabric reset set-up");
          expect_write(REG_MATRIX_BASE_HI, 32'(offset + 16 * l), "fabric reset set-up");
          victim = write ? enqueue(1'b1, REG_MATRIX_BASE_LO, new_lo) : enqueue(1'b0, REG_MATRIX_BASE_HI, '0);
          wait_accepted(victim);
          repeat (offset) begin
            @(posedge fabric_clk);
            #1;
          end
          fabric_reset_then_read(lengths[l], REG_MATRIX_BASE_HI, after);
          wait_done(after);
          if (outcomes[victim] != ABORTED && outcomes[victim] != OKAY) begin
            fail($sformatf("fabric reset victim got %s", outcomes[victim].name()));
          end
          if (outcomes[after] != OKAY || read_data[after] != 32'(offset + 16 * l)) begin
            fail($sformatf("first access after a fabric reset (write %0d, offset %0d, length %0d): %s %h",
                           write, offset, lengths[l], outcomes[after].name(), read_data[after]));
          end
          first_cycles_max = (data_cycles[after] > first_cycles_max) ? data_cycles[after] : first_cycles_max;
          access(1'b0, REG_MATRIX_BASE_LO, '0, outcome, data);
          if (outcome != OKAY || !(data == old_lo || (write && data == new_lo))) begin
            fail($sformatf("MATRIX_BASE_LO %h after a fabric reset, old %h new %h", data, old_lo, new_lo));
          end
          expect_read(REG_ID, ID_VALUE, "ID after a fabric reset");
          expect_read(REG_MATRIX_BASE_HI, 32'(offset + 16 * l), "MATRIX_BASE_HI after a fabric reset");
        end
      end
    end
    $display("first access after a fabric reset: at most %0d data-phase cycles", first_cycles_max);
  endtask

  // A one-cycle fabric reset just after the request rises, at core clock
  // phases 10 ps apart. An acknowledge to the withdrawn request must not
  // complete the first transfer after the reset.
  task automatic test_fabric_race;
    int          victim;
    int          after;
    logic [31:0] lo;
    logic [31:0] hi;

    for (int n = 0; n < 400; n++) begin
      lo = $urandom;
      hi = 32'(n[7:0]);
      expect_write(REG_MATRIX_BASE_LO, lo, "race set-up");
      expect_write(REG_MATRIX_BASE_HI, hi, "race set-up");
      repeat ($urandom_range(0, 94)) begin
        @(posedge fabric_clk);
      end
      #1;
      victim = n[0] ? enqueue(1'b1, REG_MATRIX_BASE_LO, ~lo) : enqueue(1'b0, REG_MATRIX_BASE_LO, '0);
      wait_accepted(victim);
      if (n[0]) begin
        @(posedge fabric_clk);
        #1;
      end
      fabric_reset_then_read(1, REG_MATRIX_BASE_HI, after);
      wait_done(after);
      if (outcomes[after] != OKAY || read_data[after] != hi) begin
        fail($sformatf("first read after a fabric reset on a %s: %s %h, expected %h",
                       kind(n[0]), outcomes[after].name(), read_data[after], hi));
      end
      expect_read(REG_ID, ID_VALUE, "ID after the race");
      expect_read(REG_MATRIX_BASE_HI, hi, "MATRIX_BASE_HI after the race");
    end
  endtask

  // A core reset at points through a read and a write
  task automatic test_core_reset;
    int          victim;
    int          after;
    int          attempts;
    int          step_ps;
    int          delay_ps;
    int          lengths[2];
    int          start_ps;
    logic [31:0] old_lo;
    logic [31:0] data;
    outcome_t    outcome;
    int          ends_error;
    int          ends_okay;
    int          first_errors;
    int          attempts_max;
    int          late_writes;
    logic [31:0] after_lo;

    lengths = '{CORE_PERIOD_PS, 5 * FABRIC_PS};
    step_ps = 377;
    ends_error = 0;
    ends_okay = 0;
    first_errors = 0;
    attempts_max = 0;
    late_writes = 0;
    for (int write = 0; write < 2; write++) begin
      foreach (lengths[l]) begin
        for (int step = 0; step < 30; step++) begin
          delay_ps = step * step_ps;
          old_lo = $urandom | 32'h1;
          expect_write(REG_MATRIX_BASE_LO, old_lo, "core reset set-up");
          expect_read(REG_MATRIX_BASE_LO, old_lo, "core reset set-up");
          victim = write ? enqueue(1'b1, REG_MATRIX_BASE_LO, ~old_lo) : enqueue(1'b0, REG_MATRIX_BASE_LO, '0);
          wait_accepted(victim);
          start_ps = int'($time) - 1;
          #(delay_ps);
          core_rst_n = 1'b0;
          #(lengths[l]);
          core_rst_n = 1'b1;

          // Access in the first cycle after the core reset ends
          after = enqueue(1'b0, REG_MATRIX_BASE_LO, '0);
          wait_done(victim);
          wait_done(after);

          // A reset that lands before the core could have acknowledged must end in ERROR
          if (delay_ps < (write ? FABRIC_PS : 0) + 2 * CORE_PERIOD_PS - 100 && outcomes[victim] != ERROR) begin
            fail($sformatf("core reset %0d ps into a %s: %s", delay_ps, kind(write), outcomes[victim].name()));
          end
          if (outcomes[victim] == OKAY && !write && read_data[victim] != old_lo) begin
            fail($sformatf("read ended OKAY across a core reset with %h, expected %h", read_data[victim], old_lo));
          end
          if (outcomes[victim] != OKAY && outcomes[victim] != ERROR) begin
            fail("core reset victim neither OKAY nor ERROR");
          end
          ends_error += (outcomes[victim] == ERROR);
          ends_okay  += (outcomes[victim] == OKAY);

          // The next accesses must work. A write that ended OKAY was made
          // before the reset and is cleared by it. One that ended with ERROR
          // may also be made once after the reset, and never twice.
          attempts = 0;
          do begin
            access(1'b0, REG_MATRIX_BASE_LO, '0, outcome, data);
            attempts++;
          end while (outcome == ERROR && attempts < 8);
          attempts_max = (attempts > attempts_max) ? attempts : attempts_max;
          after_lo = data;
          if (after_lo == ~old_lo && write && outcomes[victim] == ERROR) begin
            late_writes++;
          end else if (after_lo != 32'h0) begin
            fail($sformatf("MATRIX_BASE_LO %h after a core reset during a %s that ended %s",
                           after_lo, kind(write), outcomes[victim].name()));
          end
          if (outcome != OKAY) begin
            fail($sformatf("MATRIX_BASE_LO still %s after %0d reads following a core reset", outcome.name(), attempts));
          end
          if (outcomes[after] == ERROR) begin
            first_errors++;
          end else if (outcomes[after] != OKAY || read_data[after] != after_lo) begin
            fail($sformatf("first access after a core reset: %s %h, later %h", outcomes[after].name(), read_data[after], after_lo));
          end
          expect_read(REG_ID, ID_VALUE, "ID after a core reset");
          expect_read(REG_STATUS, 32'h0, "STATUS after a core reset");
          if (matrix_base != '0) begin
            fail("matrix_base not cleared by a core reset");
          end
          if (int'($time) - start_ps > 200 * FABRIC_PS) begin
            fail("core reset recovery too slow");
          end
        end
      end
    end
    $display("core reset victims: %0d ERROR, %0d OKAY, %0d ERROR writes made after the reset",
             ends_error, ends_okay, late_writes);
    $display("first access after the core reset: %0d of %0d ERROR; at most %0d reads until OKAY",
             first_errors, 2 * 2 * 30, attempts_max);
  endtask

  // A STATUS clear in the same cycle as a new event leaves the bit set
  task automatic test_w1c_event;
    int id;

    pulse_event(0, 1);
    pulse_event(1, 1);
    expect_read(REG_STATUS, 32'h3, "STATUS set-up");

    @(posedge core_clk);
    event_unknown_tag <= 1'b1;
    id = enqueue(1'b1, REG_STATUS, 32'h3);
    do begin
      @(posedge core_clk);
      #1;
    end while (!cross_ack);
    event_unknown_tag = 1'b0;
    wait_done(id);
    if (outcomes[id] != OKAY) begin
      fail("STATUS write did not end OKAY");
    end
    expect_read(REG_STATUS, 32'h1, "STATUS bit 0 kept by a coincident event, bit 1 cleared");
    expect_write(REG_STATUS, 32'h1, "STATUS clear without an event");
    expect_read(REG_STATUS, 32'h0, "STATUS cleared");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(1_000_000_000);
    $display("FAIL watchdog");
    $fatal(1);
  end

  initial begin
    string test;
    int    id;

    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s, core clock phase %0d ps, crossing delays %0d ps (handshake) and %0d ps (data), seed %0d",
             test, core_phase_ps, control_delay_ps, data_delay_ps, seed);

    // Access in the first cycle after both resets end
    reset_both(id);
    wait_done(id);
    if (outcomes[id] != OKAY || read_data[id] != ID_VALUE) begin
      fail($sformatf("first access after reset: %s %h", outcomes[id].name(), read_data[id]));
    end

    measure = (test == "stream");
    case (test)
      "registers": test_registers();
      "errors":    test_errors();
      "stream":    test_stream();
      "fabric":    test_fabric_reset();
      "race":      test_fabric_race();
      "core":      test_core_reset();
      "w1c":       test_w1c_event();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    if (test == "stream") begin
      $display("back-to-back OKAY transfers, data-phase cycles: read %0d to %0d, write %0d to %0d", read_min, read_max, write_min, write_max);
    end
    if (errors == 0) begin
      $display("PASS ahb_tb %s", test);
      $finish;
    end else begin
      $display("FAIL ahb_tb %s: %0d errors", test, errors);
      $fatal(1);
    end
  end

endmodule
