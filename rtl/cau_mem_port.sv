// ============================================================================
// cau_mem_port.sv : memory requests, credits, returns and line buffers
// ============================================================================
module cau_mem_port
  import cau_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Memory request pins
  output logic         mem_req_valid,
  output logic [39:0]  mem_req_addr,
  output logic [7:0]   mem_req_tag,

  // Memory return pins
  input  logic         mem_rtn_valid,
  input  logic [7:0]   mem_rtn_tag,
  input  logic [127:0] mem_rtn_data,
  input  logic         mem_rtn_credit,

  // Register side
  input  logic [39:0]  matrix_base,
  output logic [4:0]   credit_count,
  output logic         event_unknown_tag,
  output logic         event_credit_overflow,

  // Fill requests from the matrix cache
  input  logic         fill_request_valid,
  input  logic [31:0]  fill_request_instance,
  input  logic [5:0]   fill_request_owner,
  input  logic         fill_request_wait_valid,
  input  logic [6:0]   fill_request_wait_slot,
  output logic         fill_request_ready,

  // Fill writes to the matrix cache
  output logic         fill_write_valid,
  output logic [5:0]   fill_write_entry,
  output logic [383:0] fill_write_data,
  input  logic         fill_write_ready,

  // Vertex allocation from the intake
  input  logic         alloc_valid,
  input  logic         alloc_vertices,
  input  logic [39:0]  alloc_triangle,
  output logic         vertex_alloc_ready,

  // Head slot status
  input  logic [6:0]   issue_pointer,
  output logic         head_fill_wait,
  output logic         vertex_head_ready,

  // Vertex operands at issue
  input  logic         issue_fire,
  input  logic         issue_vertices,
  output logic [287:0] op_vertex
);

  localparam int LINES        = 3;
  localparam int FILL_QUEUE   = 4;
  localparam int STAGES       = 2;
  localparam int VERTEX_INDEX = $clog2(VERTEX_ENTRIES);
  localparam int VERTEX_COUNT = VERTEX_INDEX + 1;

  // Tag = {kind, fill buffer, vertex entry, line}. The fill buffer bit of a
  // vertex tag and the entry bits of a matrix tag are zero, and every tag
  // bit toggles, so each one leaves from its own flop.
  localparam logic [1:0] TAG_MATRIX = 2'd1;
  localparam logic [1:0] TAG_VERTEX = 2'd2;

  // ==========================================================================
  // Return capture at the pins
  // ==========================================================================
  logic         return_valid;
  logic [7:0]   return_tag;
  logic [127:0] return_data;
  logic         credit_in;
  logic         return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      credit_in    <= 1'b0;
    end else begin
      return_valid <= mem_rtn_valid;
      credit_in    <= mem_rtn_credit;
    end
  end

  cau_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (mem_rtn_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_tag  <= mem_rtn_tag;
    return_data <= mem_rtn_data;
  end

  // ==========================================================================
  // Tag decode
  // ==========================================================================
  logic [1:0]       return_kind;
  logic [3:0]       return_index;
  logic [1:0]       return_line;
  logic [LINES-1:0] return_lines;
  logic [LINES-1:0] stage_out [STAGES];
  logic [LINES-1:0] stage_land [STAGES];
  logic [LINES-1:0] vertex_out [VERTEX_ENTRIES];
  logic [LINES-1:0] vertex_land [VERTEX_ENTRIES];
  logic             return_known;

  assign return_kind  = return_tag[7:6];
  assign return_index = return_tag[5:2];
  assign return_line  = return_tag[1:0];

  // Line 3 decodes to nothing
  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      return_lines[l] = return_line == 2'(l);
    end
  end

  // A return sampled at the edge that issues its tag was not outstanding
  // there, although the tag is already marked out, so it is not taken
  logic return_current;

  assign return_current = return_valid & ~(mem_req_valid & (return_tag == mem_req_tag));

  always_comb begin
    return_known = 1'b0;
    for (int b = 0; b < STAGES; b++) begin
      stage_land[b] = stage_out[b] & return_lines
                    & {LINES{return_current & (return_kind == TAG_MATRIX) & (return_index == {1'(b), 3'd0})}};
      return_known  = return_known | (|stage_land[b]);
    end
    for (int e = 0; e < VERTEX_ENTRIES; e++) begin
      vertex_land[e] = vertex_out[e] & return_lines
                     & {LINES{return_current & (return_kind == TAG_VERTEX) & (return_index == 4'(e))}};
      return_known   = return_known | (|vertex_land[e]);
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  logic request;
  logic credit_full;

  assign credit_full = credit_count == 5'(CREDIT_CAPACITY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count          <= '0;
      event_credit_overflow <= 1'b0;
      event_unknown_tag     <= 1'b0;
    end else begin
      if (!(credit_in & ~request & credit_full)) begin
        credit_count <= credit_count + 5'(credit_in) - 5'(request);
      end
      event_credit_overflow <= credit_in & ~request & credit_full;
      event_unknown_tag     <= return_valid & ~return_known;
    end
  end

  // ==========================================================================
  // Fill request queue
  // ==========================================================================
  logic [33:0]           queue_triple [FILL_QUEUE];
  logic [5:0]            queue_entry [FILL_QUEUE];
  logic [5:0]            queue_owner [FILL_QUEUE];
  logic                  queue_wait_valid [FILL_QUEUE];
  logic [6:0]            queue_wait_slot [FILL_QUEUE];
  logic [FILL_QUEUE-1:0] queue_live;
  logic [1:0]            queue_head;
  logic [1:0]            queue_tail;
  logic [2:0]            queue_count;
  logic                  move;
  logic [STAGES-1:0]     stage_busy;
  logic                  move_to;

  assign fill_request_ready = queue_count != 3'(FILL_QUEUE);
  assign move               = (queue_count != 3'd0) & ~(&stage_busy);
  assign move_to            = stage_busy[0];

  always_comb begin
    for (int q = 0; q < FILL_QUEUE; q++) begin
      queue_live[q] = {1'b0, 2'(q) - queue_head} < queue_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + 2'(move);
      queue_tail  <= queue_tail + 2'(fill_request_valid);
      queue_count <= queue_count + 3'(fill_request_valid) - 3'(move);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_request_valid) begin
      queue_triple[queue_tail]     <= {fill_request_instance, 1'b0} + 34'(fill_request_instance);
      queue_entry[queue_tail]      <= fill_request_instance[5:0];
      queue_owner[queue_tail]      <= fill_request_owner;
      queue_wait_valid[queue_tail] <= fill_request_wait_valid;
      queue_wait_slot[queue_tail]  <= fill_request_wait_slot;
    end
  end

  // ==========================================================================
  // Fill staging
  // ==========================================================================
  logic [5:0]        stage_entry [STAGES];
  logic [5:0]        stage_owner [STAGES];
  logic              stage_wait_valid [STAGES];
  logic [6:0]        stage_wait_slot [STAGES];
  logic [39:0]       stage_address [STAGES];
  logic [1:0]        stage_next [STAGES];
  logic [LINES-1:0]  stage_landed [STAGES];
  logic [127:0]      stage_line [STAGES][LINES];
  logic [6:0]        stage_age [STAGES];
  logic [STAGES-1:0] stage_read;
  logic [STAGES-1:0] stage_ready;
  logic [STAGES-1:0] stage_want;
  logic [39:0]       move_address;
  logic              write_pick;
  logic              write_done;
  logic              pick_vertex;
  logic              matrix_pick;

  // Line 0 of the matrix is at base + 3 * instance, with the product formed
  // when the request is queued
  assign move_address = matrix_base + 40'(queue_triple[queue_head]);

  // Slots issue in order, so the waited-for reader has read the matrix once
  // the issue pointer is past it, within half the 7-bit circle.
  always_comb begin
    for (int b = 0; b < STAGES; b++) begin
      stage_age[b]   = issue_pointer - stage_wait_slot[b];
      stage_read[b]  = ~stage_wait_valid[b] | ((stage_age[b] != 7'd0) & ~stage_age[b][6]);
      stage_ready[b] = stage_busy[b] & (&stage_landed[b]) & stage_read[b];
      stage_want[b]  = stage_busy[b] & (stage_next[b] != 2'd3);
    end
  end

  assign fill_write_valid = |stage_ready;
  assign write_pick       = ~stage_ready[0];
  assign write_done       = fill_write_valid & fill_write_ready;
  assign fill_write_entry = stage_entry[write_pick];
  assign fill_write_data  = {stage_line[write_pick][2], stage_line[write_pick][1], stage_line[write_pick][0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_busy <= '0;
      for (int b = 0; b < STAGES; b++) begin
        stage_next[b]   <= '0;
        stage_out[b]    <= '0;
        stage_landed[b] <= '0;
      end
    end else begin
      for (int b = 0; b < STAGES; b++) begin
        if (move & (move_to == 1'(b))) begin
          stage_busy[b]   <= 1'b1;
          stage_next[b]   <= 2'd0;
          stage_landed[b] <= '0;
        end else begin
          if (write_done & (write_pick == 1'(b))) begin
            stage_busy[b] <= 1'b0;
          end
          if (request & ~pick_vertex & (matrix_pick == 1'(b))) begin
            stage_next[b] <= stage_next[b] + 2'd1;
          end
          stage_landed[b] <= stage_landed[b] | stage_land[b];
        end
        for (int l = 0; l < LINES; l++) begin
          if (request & ~pick_vertex & (matrix_pick == 1'(b)) & (stage_next[b] == 2'(l))) begin
            stage_out[b][l] <= 1'b1;
          end else if (stage_land[b][l]) begin
            stage_out[b][l] <= 1'b0;
          end
        end
      end
    end
  end

  // Each buffer holds the address of its next line to request, so that the
  // request register only selects
  always_ff @(posedge clk) begin
    for (int b = 0; b < STAGES; b++) begin
      if (move & (move_to == 1'(b))) begin
        stage_entry[b]      <= queue_entry[queue_head];
        stage_owner[b]      <= queue_owner[queue_head];
        stage_wait_valid[b] <= queue_wait_valid[queue_head];
        stage_wait_slot[b]  <= queue_wait_slot[queue_head];
        stage_address[b]    <= move_address;
      end else if (request & ~pick_vertex & (matrix_pick == 1'(b))) begin
        stage_address[b] <= stage_address[b] + 40'd1;
      end
    end
  end

  for (genvar b = 0; b < STAGES; b++) begin : g_stage
    for (genvar l = 0; l < LINES; l++) begin : g_line
      logic         line_clk;
      logic [127:0] line;

      cau_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (stage_land[b][l]),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk) begin
        line <= return_data;
      end

      assign stage_line[b][l] = line;
    end
  end

  // ==========================================================================
  // Head slot waits for its own fill
  // ==========================================================================
  logic [FILL_QUEUE-1:0] queue_owns_head;
  logic [STAGES-1:0]     stage_owns_head;

  always_comb begin
    for (int q = 0; q < FILL_QUEUE; q++) begin
      queue_owns_head[q] = queue_live[q] & (queue_owner[q] == issue_pointer[5:0]);
    end
    for (int b = 0; b < STAGES; b++) begin
      stage_owns_head[b] = stage_busy[b] & (stage_owner[b] == issue_pointer[5:0]);
    end
  end

  assign head_fill_wait = |queue_owns_head | |stage_owns_head;

  // ==========================================================================
  // Vertex buffer
  // ==========================================================================
  logic [39:0]             vertex_address [VERTEX_ENTRIES];
  logic [LINES-1:0]        vertex_landed [VERTEX_ENTRIES];
  logic [95:0]             vertex_line [VERTEX_ENTRIES][LINES];
  logic [VERTEX_INDEX-1:0] alloc_pointer;
  logic [VERTEX_INDEX-1:0] fetch_pointer;
  logic [VERTEX_INDEX-1:0] use_pointer;
  logic [1:0]              fetch_line;
  logic [VERTEX_COUNT-1:0] vertex_count;
  logic [VERTEX_COUNT-1:0] fetch_count;
  logic                    vertex_alloc;
  logic                    vertex_use;
  logic                    fetch_last;
  logic                    vertex_want;
  logic                    operand_vertex;
  logic [VERTEX_INDEX-1:0] operand_pointer;

  assign vertex_alloc       = alloc_valid & alloc_vertices;
  assign vertex_use         = issue_fire & issue_vertices;
  assign vertex_want        = fetch_count != '0;
  assign fetch_last         = request & pick_vertex & (fetch_line == 2'd2);
  assign vertex_alloc_ready = vertex_count != VERTEX_COUNT'(VERTEX_ENTRIES);
  assign vertex_head_ready  = (vertex_count != '0) & (&vertex_landed[use_pointer]);

  function automatic logic [VERTEX_INDEX-1:0] next_entry(input logic [VERTEX_INDEX-1:0] index);
    return (index == VERTEX_INDEX'(VERTEX_ENTRIES - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer  <= '0;
      fetch_pointer  <= '0;
      use_pointer    <= '0;
      fetch_line     <= '0;
      vertex_count   <= '0;
      fetch_count    <= '0;
      operand_vertex <= 1'b0;
      for (int e = 0; e < VERTEX_ENTRIES; e++) begin
        vertex_out[e]    <= '0;
        vertex_landed[e] <= '0;
      end
    end else begin
      if (vertex_alloc) begin
        alloc_pointer <= next_entry(alloc_pointer);
      end
      if (request & pick_vertex) begin
        fetch_line <= fetch_last ? 2'd0 : fetch_line + 2'd1;
      end
      if (fetch_last) begin
        fetch_pointer <= next_entry(fetch_pointer);
      end
      if (vertex_use) begin
        use_pointer <= next_entry(use_pointer);
      end
      vertex_count   <= vertex_count + VERTEX_COUNT'(vertex_alloc) - VERTEX_COUNT'(vertex_use);
      fetch_count    <= fetch_count + VERTEX_COUNT'(vertex_alloc) - VERTEX_COUNT'(fetch_last);
      operand_vertex <= vertex_use;
      for (int e = 0; e < VERTEX_ENTRIES; e++) begin
        if (vertex_alloc & (alloc_pointer == VERTEX_INDEX'(e))) begin
          vertex_landed[e] <= '0;
        end else begin
          vertex_landed[e] <= vertex_landed[e] | vertex_land[e];
        end
        for (int l = 0; l < LINES; l++) begin
          if (request & pick_vertex & (fetch_pointer == VERTEX_INDEX'(e)) & (fetch_line == 2'(l))) begin
            vertex_out[e][l] <= 1'b1;
          end else if (vertex_land[e][l]) begin
            vertex_out[e][l] <= 1'b0;
          end
        end
      end
    end
  end

  // The address steps to the next line after each request of the entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < VERTEX_ENTRIES; e++) begin
      if (vertex_alloc & (alloc_pointer == VERTEX_INDEX'(e))) begin
        vertex_address[e] <= alloc_triangle;
      end else if (request & pick_vertex & (fetch_pointer == VERTEX_INDEX'(e))) begin
        vertex_address[e] <= vertex_address[e] + 40'd1;
      end
    end
    if (vertex_use) begin
      operand_pointer <= use_pointer;
    end
  end

  for (genvar e = 0; e < VERTEX_ENTRIES; e++) begin : g_vertex
    for (genvar l = 0; l < LINES; l++) begin : g_line
      logic        line_clk;
      logic [95:0] line;

      cau_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (vertex_land[e][l]),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk) begin
        line <= return_data[95:0];
      end

      assign vertex_line[e][l] = line;
    end
  end

  // Zero vertices when the candidate fetched none
  assign op_vertex = operand_vertex
                   ? {vertex_line[operand_pointer][2], vertex_line[operand_pointer][1], vertex_line[operand_pointer][0]}
                   : '0;

  // ==========================================================================
  // Request arbiter
  // ==========================================================================
  logic        matrix_want;
  logic        prefer_vertex;
  logic [39:0] request_address;
  logic [7:0]  request_tag;

  assign matrix_want  = |stage_want;
  assign matrix_pick  = ~stage_want[0];
  assign request      = ((credit_count != 5'd0) | credit_in) & (matrix_want | vertex_want);
  assign pick_vertex  = vertex_want & (~matrix_want | prefer_vertex);

  assign request_address = pick_vertex ? vertex_address[fetch_pointer] : stage_address[matrix_pick];
  assign request_tag     = pick_vertex ? {TAG_VERTEX, 1'b0, 3'(fetch_pointer), fetch_line}
                                       : {TAG_MATRIX, matrix_pick, 3'd0, stage_next[matrix_pick]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_addr  <= '0;
      mem_req_tag   <= '0;
      prefer_vertex <= 1'b0;
    end else begin
      mem_req_valid <= request;
      if (request) begin
        mem_req_addr  <= request_address;
        mem_req_tag   <= request_tag;
        prefer_vertex <= ~pick_vertex;
      end
    end
  end

endmodule
