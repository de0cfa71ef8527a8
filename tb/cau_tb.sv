// ============================================================================
// cau_tb.sv : self-checking top-level testbench of the attribute unit
// ============================================================================
`timescale 1ns/1ps

module cau_tb;
  import cau_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  MEMORY_MAX      = 1024;
  localparam int  RECORDS_MAX     = 1100;
  localparam int  MARKS           = 1024;
  localparam int  QUERY_BOUND     = 5;
  localparam int  QUERY_TIMEOUT   = 6000;
  localparam int  AHB_TIMEOUT     = 400;
  localparam int  FIXED_BOUND     = 100;
  localparam int  COMPUTED_BOUND  = 400;
  localparam int  AGE_WAIT        = 16;
  localparam int  GAP_SPACING     = 5;
  localparam int  FIXED_WORDS     = 3;
  localparam int  COMPUTED_WORDS  = 8;
  localparam int  GAP_WINDOW      = 60;
  localparam int  MAX_FAILURES    = 40;
  localparam real FABRIC_HALF_NS  = 0.938;
  localparam real FABRIC_PHASE_NS = 0.311;

  // Core reset phases, in cycles after A1 or E1
  localparam int READIES_LOW = 2;
  localparam int RESET_TAKEN = 3;
  localparam int PORTS_ACT   = 5;

  localparam int SET_WORKLOAD = 0;
  localparam int SET_DIRECTED = 1;
  localparam int SET_RANDOM   = 2;

  // Directed records: special rays, then one instance for each cache entry
  // and a second instance for each entry
  localparam int SPECIAL_FIRST = 32;
  localparam int SPECIAL_COUNT = 16;
  localparam int ENTRY_FIRST   = 48;
  localparam int ENTRY_SECOND  = 112;

  // Directed record 30 is a full-demand candidate of instance 14. The rays
  // below give it a power-of-two determinant, or a scaled u or v beyond the
  // largest finite value, which no case file holds. The block is written by
  // python3 tb/reciprocal_records.py from the reference model.
  localparam int RECIPROCAL_RECORD = 30;

  // reciprocal_records.py begin
  localparam int          RECIPROCAL_CASES    = 4;
  localparam logic [31:0] RECIPROCAL_INSTANCE = 32'd14;
  localparam logic [39:0] RECIPROCAL_TRIANGLE = 40'h40000000F8;
  localparam logic [191:0] RECIPROCAL_RAY [RECIPROCAL_CASES] = '{
    192'h44EB1950_BE800000_3F000000_3F400000_C0200000_3FA00000,
    192'hC4EB1950_BE800000_3F000000_3F400000_C0200000_3FA00000,
    192'h44FA0000_BE800000_3F000000_3F400000_5E800000_5E000000,
    192'h44FA0000_BE800000_3F000000_3F400000_5F000000_DE000000
  };
  localparam logic [319:0] RECIPROCAL_FIELDS [RECIPROCAL_CASES] = '{
    320'h0001FFFF_82800000_61B84FEC_6158CE4C_44EB1950_3E000000_3F800000_3F400000_40880000_40200000,
    320'h0001FFFF_02800000_61B85108_6158E002_C4EB1950_3E000000_3F800000_3F400000_40880000_40200000,
    320'h0001FFFF_82881CEA_FF2D78EC_7F800000_44FA0000_3E000000_3F800000_3F400000_DE000000_5E800000,
    320'h0001FFFF_82881CEA_FF800000_FF800000_44FA0000_3E000000_3F800000_3F400000_DE800000_DE800000
  };
  // reciprocal_records.py end

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_HUNG    = 3;

  localparam int CREDIT_MANUAL = 0;
  localparam int CREDIT_EAGER  = 1;
  localparam int CREDIT_RETURN = 2;
  localparam int CREDIT_RANDOM = 3;

  localparam logic [31:0] ALL_LANES = 32'hFFFF_FFFF;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk;
  logic         core_rst_n;
  logic         cand_valid;
  logic [415:0] cand_data;
  logic         cand_ready;
  logic         query_req_valid;
  logic [2:0]   query_req_warp;
  logic [3:0]   query_req_field;
  logic [31:0]  query_req_mask;
  logic         query_req_ready;
  logic         query_rsp_valid;
  logic [255:0] query_rsp_data;
  logic         mem_req_valid;
  logic [39:0]  mem_req_addr;
  logic [7:0]   mem_req_tag;
  logic         mem_rtn_valid;
  logic [7:0]   mem_rtn_tag;
  logic [127:0] mem_rtn_data;
  logic         mem_rtn_credit;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cau dut (.*);

  // Single slave on the bus
  assign ahb_ready = ahb_readyout;

  // ==========================================================================
  // Run settings, random numbers and failures
  // ==========================================================================
  string       test_name;
  int          seed;
  real         period_ns;
  logic [31:0] rng_state;
  int          failures;
  longint      core_edges;
  longint      fabric_edges;

  function automatic logic [31:0] random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %0.3f ns, core edge %0d: %s", test_name, $realtime, core_edges,
             message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [175:0]  memory_file   [0:MEMORY_MAX];
  logic [1055:0] workload_file [0:RECORDS_MAX];
  logic [1055:0] directed_file [0:RECORDS_MAX];
  logic [1055:0] random_file   [0:RECORDS_MAX];
  int            set_size      [0:2];
  logic [127:0]  image         [logic [39:0]];
  logic [7:0]    image_flags   [logic [39:0]];
  logic [39:0]   second_base;

  task automatic load_cases();
    int lines;
    for (int i = 0; i <= MEMORY_MAX; i++) memory_file[i] = '0;
    for (int i = 0; i <= RECORDS_MAX; i++) begin
      workload_file[i] = '0;
      directed_file[i] = '0;
      random_file[i] = '0;
    end
    $readmemh("tests/cases/memory.hex", memory_file);
    $readmemh("tests/cases/workload.hex", workload_file);
    $readmemh("tests/cases/directed.hex", directed_file);
    $readmemh("tests/cases/random.hex", random_file);

    lines = int'(memory_file[0][167:128]);
    if (lines == 0 || lines > MEMORY_MAX) fail("memory.hex is missing or has a bad count");
    for (int i = 1; i <= lines; i++) begin
      image[memory_file[i][167:128]] = memory_file[i][127:0];
      image_flags[memory_file[i][167:128]] = memory_file[i][175:168];
    end
    second_base = memory_file[0][39:0];
    set_size[SET_WORKLOAD] = int'(workload_file[0][31:0]);
    set_size[SET_DIRECTED] = int'(directed_file[0][31:0]);
    set_size[SET_RANDOM] = int'(random_file[0][31:0]);
    for (int s = 0; s < 3; s++) begin
      if (set_size[s] == 0 || set_size[s] > RECORDS_MAX) fail($sformatf("case set %0d is missing", s));
    end
  endtask

  function automatic bit record_exists(int set, int index);
    if (index < 0 || index >= set_size[set]) begin
      fail($sformatf("record %0d of set %0d does not exist", index, set));
      return 0;
    end
    return 1;
  endfunction

  function automatic logic [1055:0] stored_record(int set, int index);
    case (set)
      SET_WORKLOAD: return workload_file[index + 1];
      SET_DIRECTED: return directed_file[index + 1];
      default:      return random_file[index + 1];
    endcase
  endfunction

  function automatic logic [1055:0] case_record(int set, int index);
    if (!record_exists(set, index)) return '0;
    return stored_record(set, index);
  endfunction

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================
  // A queued candidate holds the number of its record, not the record, which
  // is read where the candidate is driven and accepted. A 1056-bit record
  // copied at every push made the main process too large to compile quickly.
  typedef enum int {CANDIDATE_RECORD, CANDIDATE_RECIPROCAL, CANDIDATE_FULL_DEMAND} candidate_kind_t;

  typedef struct {
    candidate_kind_t kind;
    int              set;
    int              index;
    bit              exists;
    int              reciprocal;
    int              warp;
    int              lane;
    int              serial;
    int              delay;
    int              mark;
  } candidate_item_t;

  typedef struct {
    logic [2:0]  warp;
    logic [3:0]  field;
    logic [31:0] mask;
    int          delay;
    int          mark;
  } query_item_t;

  typedef struct {
    logic [2:0]    warp;
    logic [3:0]    field;
    logic [31:0]   mask;
    logic [1023:0] expected;
    logic [31:0]   defined;
    bit            bounded;
    longint        accept_edge;
    longint        last_beat_edge;
    int            beats;
    int            mark;
  } open_query_t;

  candidate_item_t candidate_queue[$];
  query_item_t     query_queue[$];
  open_query_t     open_queries[$];
  longint          candidate_mark_edge [0:MARKS-1];
  longint          query_mark_edge     [0:MARKS-1];
  int              query_mark_latency  [0:MARKS-1];
  bit              query_mark_bounded  [0:MARKS-1];
  int              serial;

  function automatic candidate_item_t make_candidate(int set, int index, int warp, int lane,
                                                     int delay, int mark);
    candidate_item_t item;
    item.kind = CANDIDATE_RECORD;
    item.set = set;
    item.index = index;
    item.exists = record_exists(set, index);
    item.reciprocal = 0;
    item.warp = warp;
    item.lane = lane;
    item.serial = serial;
    item.delay = delay;
    item.mark = mark;
    serial++;
    return item;
  endfunction

  function automatic logic [1055:0] item_record(candidate_item_t item);
    if (!item.exists) return '0;
    return stored_record(item.set, item.index);
  endfunction

  function automatic logic [415:0] candidate_data(candidate_item_t item);
    logic [415:0] data;
    data = item_record(item)[415:0];
    data[2:0] = 3'(item.warp);
    data[7:3] = 5'(item.lane);
    data[71:40] = 32'hA000_0000 | 32'(item.serial);
    case (item.kind)
      CANDIDATE_RECIPROCAL: begin
        data[103:72] = RECIPROCAL_INSTANCE;
        data[183:168] = 16'hFFFF;
        data[375:184] = RECIPROCAL_RAY[item.reciprocal];
        data[415:376] = RECIPROCAL_TRIANGLE;
      end
      CANDIDATE_FULL_DEMAND: data[183:168] = 16'hFFFF;
      default: ;
    endcase
    return data;
  endfunction

  // Fields 6 to 15 at the reset base, or at the second base
  function automatic logic [319:0] candidate_fields(candidate_item_t item, bit second);
    logic [1055:0] record;
    logic [319:0]  fields;
    record = item_record(item);
    fields = second ? record[1055:736] : record[735:416];
    case (item.kind)
      CANDIDATE_RECIPROCAL:  fields = second ? '0 : RECIPROCAL_FIELDS[item.reciprocal];
      CANDIDATE_FULL_DEMAND: fields[303:288] = 16'hFFFF;
      default: ;
    endcase
    return fields;
  endfunction

  task automatic push_candidate(int set, int index, int warp, int lane, int delay = 0,
                                int mark = -1);
    candidate_queue.push_back(make_candidate(set, index, warp, lane, delay, mark));
  endtask

  task automatic push_reciprocal(int index, int warp, int lane);
    candidate_item_t item;
    item = make_candidate(SET_DIRECTED, RECIPROCAL_RECORD, warp, lane, 0, -1);
    item.kind = CANDIDATE_RECIPROCAL;
    item.reciprocal = index;
    candidate_queue.push_back(item);
  endtask

  task automatic push_query(int warp, int field, logic [31:0] mask, int delay = 0,
                            int mark = -1);
    query_item_t item;
    item.warp = 3'(warp);
    item.field = 4'(field);
    item.mask = mask;
    item.delay = delay;
    item.mark = mark;
    query_queue.push_back(item);
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic [31:0] lane_fields      [0:7][0:31][0:15];
  bit          lane_defined     [0:7][0:31][0:15];
  longint      lane_accept_edge [0:7][0:31];
  bit          lane_confirmed   [0:7][0:31];
  int          lane_bound       [0:7][0:31];
  bit          use_lane_bounds;

  bit          cache_valid [0:63];
  logic [31:0] cache_tag   [0:63];
  logic [39:0] cache_base  [0:63];
  logic [39:0] live_base;
  logic [39:0] shadow_base;

  int          expected_lines [logic [39:0]];
  int          seen_lines     [logic [39:0]];
  longint      expected_fills;
  longint      accepted_candidates;
  longint      accepted_queries;
  longint      computed_candidates;
  longint      candidate_count_at [0:255];
  longint      query_count_at     [0:255];

  longint      last_query_accept_edge;
  longint      last_memory_edge;
  int          max_latency;
  int          bounded_queries;
  int          all_queries;

  function automatic void clear_scoreboard();
    for (int w = 0; w < 8; w++) begin
      for (int l = 0; l < 32; l++) begin
        for (int f = 0; f < 16; f++) begin
          lane_fields[w][l][f] = '0;
          lane_defined[w][l][f] = 0;
        end
        lane_accept_edge[w][l] = -1;
        lane_confirmed[w][l] = 0;
        lane_bound[w][l] = 0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      cache_valid[i] = 0;
      cache_tag[i] = '0;
      cache_base[i] = '0;
    end
    live_base = '0;
    shadow_base = '0;
    expected_lines.delete();
    seen_lines.delete();
    expected_fills = 0;
    accepted_candidates = 0;
    accepted_queries = 0;
    computed_candidates = 0;
    for (int i = 0; i < 256; i++) begin
      candidate_count_at[i] = 0;
      query_count_at[i] = 0;
    end
    open_queries.delete();
    last_query_accept_edge = -100;
  endfunction

  function automatic bit cache_lookup(logic [31:0] instance_index, output logic [39:0] base);
    int entry;
    entry = int'(instance_index[5:0]);
    if (cache_valid[entry] && cache_tag[entry] == instance_index) begin
      base = cache_base[entry];
      return 0;
    end
    cache_valid[entry] = 1;
    cache_tag[entry] = instance_index;
    cache_base[entry] = live_base;
    base = live_base;
    return 1;
  endfunction

  // The invalidate takes effect between the lookups of the candidates accepted
  // before the CONTROL write and those accepted after it
  function automatic void model_invalidate();
    for (int i = 0; i < 64; i++) cache_valid[i] = 0;
    live_base = shadow_base;
  endfunction

  function automatic void expect_line(logic [39:0] address);
    if (expected_lines.exists(address)) expected_lines[address] = expected_lines[address] + 1;
    else expected_lines[address] = 1;
  endfunction

  function automatic bit lane_pending(int warp, int lane, longint edge_number);
    if (lane_accept_edge[warp][lane] < 0) return 0;
    if (lane_confirmed[warp][lane]) return 0;
    if (use_lane_bounds && edge_number - lane_accept_edge[warp][lane] >= lane_bound[warp][lane])
      return 0;
    return 1;
  endfunction

  function automatic void accept_candidate(longint edge_number);
    candidate_item_t item;
    logic [415:0]    d;
    logic [15:0]     demand;
    logic [31:0]     instance_index;
    logic [39:0]     base;
    logic [319:0]    fields;
    int              w;
    int              l;
    bit              miss;
    item = candidate_queue.pop_front();
    d = candidate_data(item);
    w = int'(d[2:0]);
    l = int'(d[7:3]);
    demand = d[183:168];
    instance_index = d[103:72];

    lane_fields[w][l][0] = d[39:8];
    lane_fields[w][l][1] = d[71:40];
    lane_fields[w][l][2] = d[103:72];
    lane_fields[w][l][3] = d[135:104];
    lane_fields[w][l][4] = {8'h00, d[159:136]};
    lane_fields[w][l][5] = {24'h000000, d[167:160]};
    for (int f = 0; f < 6; f++) lane_defined[w][l][f] = 1;
    lane_bound[w][l] = FIXED_BOUND;

    if ((demand & COMPUTED_FIELDS) != 0) begin
      miss = cache_lookup(instance_index, base);
      if (base == 40'h0) begin
        fields = candidate_fields(item, 0);
      end else if (base == second_base) begin
        fields = candidate_fields(item, 1);
      end else begin
        fields = '0;
        fail($sformatf("no expected fields for matrix base %010h", base));
      end
      for (int f = 6; f < 16; f++) begin
        lane_fields[w][l][f] = fields[32 * (f - 6) +: 32];
        lane_defined[w][l][f] = 1;
      end
      if (miss) begin
        expected_fills++;
        for (int r = 0; r < 3; r++) expect_line(40'(base + 40'(instance_index) * 40'd3 + 40'(r)));
      end
      if ((demand & 16'hF000) != 0) begin
        for (int k = 0; k < 3; k++) expect_line(40'(d[415:376] + 40'(k)));
      end
      computed_candidates++;
      lane_bound[w][l] = COMPUTED_BOUND;
    end

    lane_accept_edge[w][l] = edge_number;
    lane_confirmed[w][l] = 0;
    accepted_candidates++;
    if (item.mark >= 0) candidate_mark_edge[item.mark] = edge_number;
  endfunction

  function automatic void accept_query(longint edge_number);
    query_item_t item;
    open_query_t query;
    int          w;
    int          f;
    item = query_queue.pop_front();
    w = int'(item.warp);
    f = int'(item.field);
    query.warp = item.warp;
    query.field = item.field;
    query.mask = item.mask;
    query.expected = '0;
    query.defined = '0;
    query.bounded = 1;
    query.accept_edge = edge_number;
    query.last_beat_edge = -1;
    query.beats = 0;
    query.mark = item.mark;
    for (int l = 0; l < 32; l++) begin
      if (item.mask[l]) begin
        query.expected[32 * l +: 32] = lane_fields[w][l][f];
        query.defined[l] = lane_defined[w][l][f];
        if (lane_pending(w, l, edge_number)) query.bounded = 0;
      end else begin
        query.defined[l] = 1;
      end
    end
    open_queries.push_back(query);
    accepted_queries++;
    last_query_accept_edge = edge_number;
    if (item.mark >= 0) begin
      query_mark_edge[item.mark] = edge_number;
      query_mark_bounded[item.mark] = query.bounded;
    end
  endfunction

  function automatic void response_beat(longint edge_number, logic [255:0] data);
    open_query_t query;
    int          latency;
    int          lane;
    logic [31:0] want;
    if (open_queries.size() == 0) begin
      fail("query_rsp_valid with no query open");
      return;
    end
    query = open_queries[0];
    if (query.beats == 0) begin
      latency = int'(edge_number - query.accept_edge);
      all_queries++;
      if (query.bounded) begin
        bounded_queries++;
        if (latency > max_latency) max_latency = latency;
        if (latency > QUERY_BOUND)
          fail($sformatf("query warp %0d field %0d mask %08h accepted at edge %0d: first beat after %0d cycles with no write pending",
                         query.warp, query.field, query.mask, query.accept_edge, latency));
      end
      if (latency < 1) fail("first beat in the cycle of acceptance");
      if (query.mark >= 0) query_mark_latency[query.mark] = latency;
    end else if (edge_number != query.last_beat_edge + 1) begin
      fail("response beats not in consecutive cycles");
    end

    for (int j = 0; j < 8; j++) begin
      lane = 8 * query.beats + j;
      want = query.expected[32 * lane +: 32];
      if (query.defined[lane] && data[32 * j +: 32] !== want)
        fail($sformatf("query warp %0d field %0d mask %08h accepted at edge %0d: lane %0d read %08h, expected %08h",
                       query.warp, query.field, query.mask, query.accept_edge, lane,
                       data[32 * j +: 32], want));
    end

    query.beats++;
    query.last_beat_edge = edge_number;
    if (query.beats == 4) begin
      for (int l = 0; l < 32; l++) begin
        if (query.mask[l] && lane_accept_edge[query.warp][l] <= query.accept_edge)
          lane_confirmed[query.warp][l] = 1;
      end
      void'(open_queries.pop_front());
    end else begin
      open_queries[0] = query;
    end
  endfunction

  // ==========================================================================
  // Memory system
  // ==========================================================================
  typedef struct {
    logic [7:0]  tag;
    logic [39:0] address;
    longint      due;
  } return_item_t;

  typedef struct {
    logic [7:0]   tag;
    logic [127:0] data;
    longint       at_edge;
  } inject_item_t;

  return_item_t return_list[$];
  inject_item_t inject_list[$];
  bit           tag_outstanding [0:255];
  logic [7:0]   stale_tags[$];
  int           fixed_latency;
  int           latency_min;
  int           latency_max;
  int           vertex_latency;
  int           credit_policy;
  int           initial_credits;
  int           credits_to_grant;
  int           credit_force;
  bit           allow_overflow;
  int           credit_count;
  int           launch_count;
  bit           port_reading_ok;
  bit           launch_reading_ok;
  bit           launch_overflow;
  bit           previous_credit;
  bit           expect_unknown_tag;
  bit           expect_credit_overflow;
  bit           stale_return_at_ready;
  longint       requests_seen;
  longint       credits_given;

  // Stale returns: a free tag presented where the block is expected to
  // issue it next, from the order in which it issued tags before
  localparam int STALE_OFF  = 0;
  localparam int STALE_IDLE = 1;
  localparam int STALE_ONCE = 2;

  int           stale_mode;
  bit           stale_wanted;
  bit           stale_armed;
  logic [7:0]   tag_after [logic [7:0]];
  logic [7:0]   last_request_tag;
  bit           request_tag_seen;
  logic [7:0]   stale_target;
  bit           stale_target_valid;
  logic [7:0]   stale_tag;
  longint       stale_edge;
  int           stale_returns;
  int           stale_hits;

  function automatic int pick_latency(logic [39:0] address);
    if (vertex_latency > 0 && image_flags.exists(address) && image_flags[address][2:0] == 3'b100)
      return vertex_latency;
    if (fixed_latency > 0) return fixed_latency;
    return latency_min + random_below(latency_max - latency_min + 1);
  endfunction

  function automatic void memory_request(longint edge_number, logic [39:0] address,
                                         logic [7:0] tag);
    return_item_t item;
    requests_seen++;
    last_memory_edge = edge_number;
    if (!image.exists(address)) begin
      fail($sformatf("request for line %010h, which is not in the memory image", address));
      return;
    end
    if (tag_outstanding[tag]) fail($sformatf("tag %02h requested while outstanding", tag));
    if (stale_mode != STALE_OFF) stale_request(edge_number, tag);
    if (seen_lines.exists(address)) seen_lines[address] = seen_lines[address] + 1;
    else seen_lines[address] = 1;
    if (!expected_lines.exists(address) || seen_lines[address] > expected_lines[address])
      fail($sformatf("request for line %010h that no accepted candidate needs", address));
    tag_outstanding[tag] = 1;
    item.tag = tag;
    item.address = address;
    item.due = edge_number + longint'(pick_latency(address));
    return_list.push_back(item);
    if (credit_policy == CREDIT_EAGER) credits_to_grant++;
  endfunction

  // A hit is a request whose tag was presented as a stale return at the
  // edge that issued it
  function automatic void stale_request(longint edge_number, logic [7:0] tag);
    if (stale_edge == edge_number - 1 && stale_tag == tag) stale_hits++;
    if (request_tag_seen) tag_after[last_request_tag] = tag;
    last_request_tag = tag;
    request_tag_seen = 1;
    stale_target_valid = tag_after.exists(tag);
    if (stale_target_valid) stale_target = tag_after[tag];
    if (stale_mode == STALE_ONCE && stale_wanted) begin
      stale_armed = 1;
      stale_wanted = 0;
    end
  endfunction

  function automatic void drive_stale(longint edge_number);
    if (!stale_target_valid || tag_outstanding[stale_target]) return;
    if (stale_mode == STALE_ONCE && !stale_armed) return;
    stale_armed = 0;
    mem_rtn_valid = 1'b1;
    mem_rtn_tag = stale_target;
    mem_rtn_data = {random32(), random32(), random32(), random32()};
    expect_unknown_tag = 1;
    stale_tag = stale_target;
    stale_edge = edge_number;
    stale_returns++;
  endfunction

  // Drives the return sampled at the coming edge
  function automatic void drive_return(longint edge_number);
    int           chosen;
    inject_item_t inject;
    mem_rtn_valid = 1'b0;
    mem_rtn_tag = random32()[7:0];
    mem_rtn_data = {random32(), random32(), random32(), random32()};

    if (inject_list.size() > 0 &&
        (inject_list[0].at_edge == 0 || inject_list[0].at_edge == edge_number)) begin
      inject = inject_list.pop_front();
      if (tag_outstanding[inject.tag]) begin
        for (int t = 0; t < 256; t++) begin
          if (!tag_outstanding[t]) begin
            inject.tag = 8'(t);
            break;
          end
        end
      end
      mem_rtn_valid = 1'b1;
      mem_rtn_tag = inject.tag;
      mem_rtn_data = inject.data;
      expect_unknown_tag = 1;
      last_memory_edge = edge_number;
      return;
    end

    chosen = -1;
    for (int i = 0; i < return_list.size(); i++) begin
      if (return_list[i].due <= edge_number &&
          (chosen < 0 || return_list[i].due < return_list[chosen].due))
        chosen = i;
    end
    if (chosen >= 0) begin
      mem_rtn_valid = 1'b1;
      mem_rtn_tag = return_list[chosen].tag;
      mem_rtn_data = image[return_list[chosen].address];
      tag_outstanding[return_list[chosen].tag] = 0;
      return_list.delete(chosen);
      last_memory_edge = edge_number;
      if (credit_policy == CREDIT_RETURN) credits_to_grant++;
    end else if (stale_mode != STALE_OFF) begin
      drive_stale(edge_number);
    end
  endfunction

  function automatic void drive_credit(bit request);
    bit credit;
    int next;
    credit = 0;
    if (credit_force > 0) begin
      credit = 1;
      credit_force--;
    end else if (credit_policy == CREDIT_EAGER || credit_policy == CREDIT_RETURN) begin
      if (credits_to_grant > 0) begin
        credit = 1;
        credits_to_grant--;
      end
    end else if (credit_policy == CREDIT_RANDOM) begin
      if (credit_count - int'(request) < CREDIT_CAPACITY) credit = (random_below(3) == 0);
      else if (allow_overflow) credit = (random_below(300) == 0);
    end
    mem_rtn_credit = credit;
    if (credit) credits_given++;

    // Port reading: the request and the credit of one edge meet in the count
    if (request && credit_count == 0) port_reading_ok = 0;
    next = credit_count - int'(request) + int'(credit);
    if (next < 0) next = 0;
    if (next > CREDIT_CAPACITY) begin
      next = CREDIT_CAPACITY;
      expect_credit_overflow = 1;
    end
    credit_count = next;

    // Launch reading: a request counts at the edge that launched it, one
    // edge before the memory system samples it
    if (request && launch_count + int'(previous_credit) == 0) launch_reading_ok = 0;
    next = launch_count - int'(request) + int'(previous_credit);
    if (next < 0) next = 0;
    if (next > CREDIT_CAPACITY) begin
      next = CREDIT_CAPACITY;
      launch_overflow = 1;
    end
    launch_count = next;
    previous_credit = credit;

    if (request && !port_reading_ok && !launch_reading_ok)
      fail("memory request made without a credit");
  endfunction

  function automatic void clear_credits();
    credit_count = 0;
    launch_count = 0;
    port_reading_ok = 1;
    launch_reading_ok = 1;
    launch_overflow = 0;
    previous_credit = 0;
    expect_credit_overflow = 0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_high_ns;
  real core_low_ns;

  initial begin
    core_clk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge fabric_clk) fabric_edges <= fabric_edges + 1;

  // ==========================================================================
  // Core-side cycle
  // ==========================================================================
  // Every output is sampled at the falling edge, where it holds the value
  // that the coming rising edge samples, and every input is driven there.
  // Reset phases: A1 is the first edge after the assertion, the core takes
  // its reset at A4, E1 is the first edge that samples core_rst_n high, and
  // the ports act from E6.
  bit     core_in_reset;
  bit     reset_open;
  bit     checks_on;
  longint reset_edge;
  real    reset_assert_ns;
  longint release_edge;
  longint ready_edge;
  bit     query_stream_on;

  function automatic void note_assertion(longint edge_number);
    reset_open = 1;
    reset_edge = edge_number;
    reset_assert_ns = $realtime;
    release_edge = -1;
    ready_edge = -1;
  endfunction

  always @(negedge core_rst_n) note_assertion(core_edges + 1);

  // From A1 + offset of the last reset until E6
  function automatic bit in_reset_window(longint edge_number, int offset);
    return reset_edge >= 0 && edge_number >= reset_edge + longint'(offset) &&
           (ready_edge < 0 || edge_number <= ready_edge);
  endfunction

  function automatic string reset_phase(longint edge_number);
    if (release_edge > 0 && edge_number >= release_edge)
      return $sformatf("E%0d", edge_number - release_edge + 1);
    return $sformatf("A%0d", edge_number - reset_edge + 1);
  endfunction

  // Everything from before A4 is dropped. Requests still outstanding leave
  // their tags for a stale return after the reset.
  function automatic void core_reset_begins();
    foreach (return_list[i]) stale_tags.push_back(return_list[i].tag);
    return_list.delete();
    inject_list.delete();
    for (int t = 0; t < 256; t++) tag_outstanding[t] = 0;
    clear_scoreboard();
    clear_credits();
    credits_to_grant = 0;
    credit_force = 0;
    expect_unknown_tag = 0;
  endfunction

  function automatic void core_ready_begins(longint edge_number);
    inject_item_t inject;
    credits_to_grant = initial_credits;
    if (stale_return_at_ready && stale_tags.size() > 0) begin
      inject.tag = stale_tags[0];
      inject.data = {random32(), random32(), random32(), random32()};
      inject.at_edge = edge_number;
      inject_list.push_back(inject);
      stale_return_at_ready = 0;
    end
  endfunction

  always @(negedge core_clk) begin : core_cycle
    longint e;
    bit     request;
    e = core_edges + 1;

    // Reset phases
    if (reset_open && core_rst_n && release_edge < 0) begin
      release_edge = e;
      ready_edge = e + longint'(PORTS_ACT);
    end
    if (reset_open && ready_edge > 0 && e >= ready_edge) begin
      reset_open = 0;
      core_in_reset = 0;
      checks_on = 1;
      core_ready_begins(e);
    end

    // Registered outputs are low from the cycle after A4 until E6
    if (in_reset_window(e, RESET_TAKEN + 1)) begin
      if (query_rsp_valid) fail($sformatf("query_rsp_valid high at %s of a core reset", reset_phase(e)));
      if (query_rsp_data != '0) fail($sformatf("query_rsp_data not zero at %s of a core reset", reset_phase(e)));
      if (mem_req_valid) fail($sformatf("memory request at %s of a core reset", reset_phase(e)));
    end

    // Query responses
    if (checks_on && !core_in_reset) begin
      if (query_rsp_valid) begin
        response_beat(e, query_rsp_data);
      end else begin
        if (query_rsp_data != '0) fail("query_rsp_data not zero without query_rsp_valid");
        if (open_queries.size() > 0 && open_queries[0].beats > 0)
          fail("response beats not in consecutive cycles");
        if (open_queries.size() > 0 && open_queries[0].beats == 0 &&
            e - open_queries[0].accept_edge > QUERY_TIMEOUT) begin
          fail($sformatf("query accepted at edge %0d has no response (credits %0d or %0d, %0d returns due)", open_queries[0].accept_edge, credit_count, launch_count, return_list.size()));
          void'(open_queries.pop_front());
        end
      end
    end

    // Candidate port
    cand_valid = 1'b0;
    cand_data = {13{random32()}};
    if (candidate_queue.size() > 0) begin
      if (candidate_queue[0].delay > 0) begin
        candidate_queue[0].delay = candidate_queue[0].delay - 1;
      end else begin
        cand_valid = 1'b1;
        cand_data = candidate_data(candidate_queue[0]);
      end
    end
    if (cand_valid && cand_ready && checks_on && !core_in_reset) accept_candidate(e);

    // Query port
    if (query_stream_on && query_queue.size() == 0) stream_query();
    query_req_valid = 1'b0;
    query_req_warp = random32()[2:0];
    query_req_field = random32()[3:0];
    query_req_mask = random32();
    if (query_queue.size() > 0) begin
      if (query_queue[0].delay > 0) begin
        query_queue[0].delay = query_queue[0].delay - 1;
      end else begin
        query_req_valid = 1'b1;
        query_req_warp = query_queue[0].warp;
        query_req_field = query_queue[0].field;
        query_req_mask = query_queue[0].mask;
      end
    end
    if (checks_on && !core_in_reset) begin
      if (query_req_ready && e - last_query_accept_edge <= 3)
        fail("query_req_ready high within three cycles of an acceptance");
      if (query_stream_on && query_req_valid && !query_req_ready && e - last_query_accept_edge > 3)
        withheld(e);
      if (query_req_valid && query_req_ready) accept_query(e);
    end

    // Memory port
    request = checks_on && !core_in_reset && mem_req_valid;
    if (request) memory_request(e, mem_req_addr, mem_req_tag);
    mem_rtn_valid = 1'b0;
    mem_rtn_credit = 1'b0;
    mem_rtn_tag = random32()[7:0];
    mem_rtn_data = {random32(), random32(), random32(), random32()};
    if (checks_on && !core_in_reset) begin
      drive_return(e);
      drive_credit(request);
    end

    // The core takes its reset at A4, once the outputs that A4 samples
    // have been checked
    if (reset_open && !core_in_reset && e >= reset_edge + longint'(RESET_TAKEN)) begin
      core_in_reset = 1;
      core_reset_begins();
    end

    // A credit and a return at every edge from A4 to E5, which the block
    // must ignore
    if (core_in_reset) begin
      mem_rtn_credit = 1'b1;
      mem_rtn_valid = 1'b1;
    end

    candidate_count_at[e % 256] = accepted_candidates;
    query_count_at[e % 256] = accepted_queries;
  end

  // ==========================================================================
  // Readies
  // ==========================================================================
  // Each ready is read 1 ps after every rising edge and 1 ps before the
  // next, and the two must agree, because a ready comes straight from a flop.
  // The value read after an edge is what the receiver samples at the next
  // edge, so a transfer there is that value with valid high.
  logic   cand_ready_launched;
  logic   query_ready_launched;
  longint ready_edges_checked;
  longint reset_edges_checked;
  int     reset_candidates [0:2];
  int     reset_queries    [0:2];

  always @(posedge core_clk) begin : ready_watch
    longint n;
    int     phase;
    #0.001;
    n = core_edges + 1;
    cand_ready_launched = cand_ready;
    query_ready_launched = query_req_ready;
    #(core_low_ns + core_high_ns - 0.002);

    ready_edges_checked++;
    if (cand_ready !== cand_ready_launched)
      fail($sformatf("cand_ready changed from %b to %b between rising edges of core_clk",
                     cand_ready_launched, cand_ready));
    if (query_req_ready !== query_ready_launched)
      fail($sformatf("query_req_ready changed from %b to %b between rising edges of core_clk",
                     query_ready_launched, query_req_ready));

    // No transfer from A3 until the block is ready after E6
    if (in_reset_window(n, READIES_LOW)) begin
      reset_edges_checked++;
      if (cand_ready_launched === 1'b1 && cand_valid)
        fail($sformatf("candidate transferred at %s of a core reset", reset_phase(n)));
      else if (cand_ready_launched !== 1'b0 || cand_ready !== 1'b0)
        fail($sformatf("cand_ready high at %s of a core reset", reset_phase(n)));
      if (query_ready_launched === 1'b1 && query_req_valid)
        fail($sformatf("query transferred at %s of a core reset", reset_phase(n)));
      else if (query_ready_launched !== 1'b0 || query_req_ready !== 1'b0)
        fail($sformatf("query_req_ready high at %s of a core reset", reset_phase(n)));
    end

    // Transfers at A1 and A2, and valids at A3
    phase = int'(n - reset_edge);
    if (reset_edge >= 0 && phase >= 0 && phase <= READIES_LOW) begin
      if (cand_valid && (phase == READIES_LOW || cand_ready_launched === 1'b1)) reset_candidates[phase]++;
      if (query_req_valid && (phase == READIES_LOW || query_ready_launched === 1'b1)) reset_queries[phase]++;
    end
  end

  // ==========================================================================
  // Query streams
  // ==========================================================================
  int     stream_kind;
  int     stream_index;
  int     stream_targets_warp [$];
  int     stream_targets_lane [$];
  longint stream_targets_edge [$];
  int     stream_checked;

  function automatic void stream_query();
    query_item_t item;
    item.delay = 0;
    item.mark = -1;
    item.field = random32()[3:0];
    item.warp = 3'(4 + random_below(4));
    item.mask = (random_below(4) == 0) ? random32() : ALL_LANES;
    stream_index++;
    if (stream_kind == 1 && stream_index % 6 == 0 && stream_targets_warp.size() > 0 &&
        core_edges - stream_targets_edge[0] >= longint'(lane_bound[stream_targets_warp[0]][stream_targets_lane[0]])) begin
      item.warp = 3'(stream_targets_warp.pop_front());
      item.mask = 32'h1 << stream_targets_lane.pop_front();
      void'(stream_targets_edge.pop_front());
      stream_checked++;
    end
    query_queue.push_back(item);
  endfunction

  // An edge at which a query of the stream could have been accepted but
  // query_req_ready was low. While no query waits for pending writes, each
  // such gap lasts exactly one cycle.
  longint withheld_edges [$];
  longint last_withheld_edge;
  int     gap_first_low  [0:15];
  int     gap_first_high [0:15];
  int     gap_last_high  [0:15];

  function automatic bit query_waits();
    foreach (open_queries[i]) begin
      if (!open_queries[i].bounded && open_queries[i].beats == 0) return 1;
    end
    return 0;
  endfunction

  function automatic void withheld(longint edge_number);
    if (!query_waits()) begin
      if (last_withheld_edge == edge_number - 1)
        fail("query_req_ready withheld for two cycles in a row with no query waiting");
      withheld_edges.push_back(edge_number);
    end
    last_withheld_edge = edge_number;
  endfunction

  // The gaps in (first_edge, last_edge] must be one for each word queued in
  // the bank: none before the oldest has waited 16 cycles, unless the queue
  // reached its high-water mark, and the gaps for words that are already old
  // at consecutive acceptances
  function automatic void check_gaps(string name, longint first_edge, longint last_edge,
                                     int words, bit high_water, bit consecutive);
    longint gaps [$];
    foreach (withheld_edges[i]) begin
      if (withheld_edges[i] > first_edge && withheld_edges[i] <= last_edge)
        gaps.push_back(withheld_edges[i]);
    end
    if (gaps.size() != words) begin
      fail($sformatf("%s accepted at edge %0d: %0d gaps in query_req_ready by edge %0d, expected %0d (%p)",
                     name, first_edge, gaps.size(), last_edge, words, gaps));
      return;
    end
    if (gap_first_low[words] < 0 || gaps[0] - first_edge < gap_first_low[words])
      gap_first_low[words] = int'(gaps[0] - first_edge);
    if (gaps[0] - first_edge > gap_first_high[words]) gap_first_high[words] = int'(gaps[0] - first_edge);
    if (gaps[words - 1] - first_edge > gap_last_high[words])
      gap_last_high[words] = int'(gaps[words - 1] - first_edge);
    if (high_water && gaps[0] > first_edge + AGE_WAIT)
      fail($sformatf("%s accepted at edge %0d: first gap at edge %0d, after the queue reached its high-water mark",
                     name, first_edge, gaps[0]));
    if (!high_water && gaps[0] <= first_edge + AGE_WAIT)
      fail($sformatf("%s accepted at edge %0d: gap at edge %0d, before any queued word waited %0d cycles",
                     name, first_edge, gaps[0], AGE_WAIT));
    if (consecutive) begin
      for (int i = high_water ? 2 : 1; i < gaps.size(); i++) begin
        if (gaps[i] - gaps[i - 1] != GAP_SPACING)
          fail($sformatf("%s accepted at edge %0d: gaps at edges %0d and %0d, expected %0d apart",
                         name, first_edge, gaps[i - 1], gaps[i], GAP_SPACING));
      end
    end
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  bit     ahb_busy;
  bit     ahb_data_phase;
  bit     ahb_end_in_reset;
  real    ahb_end_ns;

  task automatic ahb_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = random32()[11:0];
    ahb_write = random32()[0];
    ahb_size = 3'd2;
  endtask

  // Outputs are sampled at the falling edge of fabric_clk, where they hold the
  // value of the coming rising edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output int response);
    int  cycles;
    bit  error_first;
    ahb_busy = 1;
    rdata = '0;
    response = AHB_HUNG;
    @(negedge fabric_clk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    cycles = 0;
    while (!ahb_readyout || !fabric_rst_n) begin
      @(negedge fabric_clk);
      cycles++;
      if (cycles > AHB_TIMEOUT) begin
        fail("AHB address phase never accepted");
        ahb_idle();
        ahb_busy = 0;
        return;
      end
    end

    @(negedge fabric_clk);
    ahb_idle();
    ahb_wdata = wdata;
    ahb_data_phase = 1;
    cycles = 0;
    error_first = 0;
    forever begin
      if (!fabric_rst_n) begin
        response = AHB_ABORTED;
        break;
      end
      if (ahb_readyout) begin
        rdata = ahb_rdata;
        response = ahb_resp ? AHB_ERROR : AHB_OKAY;
        if (ahb_resp && !error_first) fail("ERROR response without its first cycle");
        break;
      end
      if (ahb_resp) error_first = 1;
      else if (error_first) fail("ERROR response cycle not followed by its second");
      cycles++;
      if (cycles > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer to %03h never completes", address));
        break;
      end
      @(negedge fabric_clk);
    end
    ahb_data_phase = 0;
    ahb_end_ns = $realtime + FABRIC_HALF_NS;
    ahb_end_in_reset = core_in_reset;
    ahb_busy = 0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_transfer(0, address, random32(), 3'd2, data, response);
    if (response != AHB_OKAY) fail($sformatf("read of %03h ended with response %0d", address, response));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          response;
    ahb_transfer(1, address, data, 3'd2, ignored, response);
    if (response != AHB_OKAY) fail($sformatf("write of %03h ended with response %0d", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s read %08h, expected %08h", name, data, expected));
  endtask

  // Retries while the core is not yet ready after a reset
  task automatic reg_read_when_ready(input logic [11:0] address, output logic [31:0] data,
                                     input int attempts);
    int response;
    for (int i = 0; i < attempts; i++) begin
      ahb_transfer(0, address, random32(), 3'd2, data, response);
      if (response == AHB_OKAY) return;
      if (response != AHB_ERROR) break;
    end
    fail($sformatf("read of %03h never succeeds after a core reset", address));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                  string name);
    logic [31:0] data;
    int          response;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, response);
    if (response != AHB_ERROR) fail($sformatf("%s ended with response %0d, expected ERROR", name, response));
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic settle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic settle_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic apply_power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    settle(12);
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    while (!checks_on) @(posedge core_clk);

    // An access whose address phase comes within two core cycles and two
    // fabric cycles after E6 may still end with ERROR
    settle(2);
    settle_fabric(2);
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
  endtask

  // An access open at a core reset ends with ERROR. One that ends within five
  // core cycles and three fabric cycles of the assertion may end OKAY,
  // because the core-ready status falls at A4 and reaches the slave through a
  // core flop and a two-stage synchronizer.
  function automatic real okay_window_ns();
    return 5.0 * period_ns + 6.0 * FABRIC_HALF_NS;
  endfunction

  function automatic bit okay_within_window(int response);
    return response == AHB_OKAY && ahb_end_ns - reset_assert_ns <= okay_window_ns();
  endfunction

  task automatic release_core_reset();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    @(posedge core_clk);
    while (reset_open) @(posedge core_clk);
  endtask

  task automatic wait_candidates_sent(int limit = 200000);
    longint start;
    start = core_edges;
    while (candidate_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_edges - start > longint'(limit)) begin
        fail($sformatf("%0d candidates never accepted", candidate_queue.size()));
        candidate_queue.delete();
      end
    end
  endtask

  task automatic wait_queries_done(int limit = 200000);
    longint start;
    start = core_edges;
    while (query_queue.size() != 0 || open_queries.size() != 0) begin
      @(posedge core_clk);
      if (core_edges - start > longint'(limit)) begin
        fail("queries never answered");
        query_queue.delete();
        open_queries.delete();
      end
    end
  endtask

  task automatic wait_memory_idle(int idle_cycles);
    longint start;
    start = core_edges;
    while (return_list.size() != 0 || inject_list.size() != 0 ||
           core_edges - last_memory_edge < longint'(idle_cycles)) begin
      @(posedge core_clk);
      if (core_edges - start > 200000) begin
        fail("memory traffic never stops");
        break;
      end
    end
  endtask

  task automatic quiesce();
    wait_candidates_sent();
    wait_memory_idle(300);
    wait_queries_done();
  endtask

  // Reads every field of every lane of the warps given
  task automatic sweep(logic [7:0] warps);
    for (int w = 0; w < 8; w++) begin
      if (warps[w]) begin
        for (int f = 0; f < 16; f++) push_query(w, f, ALL_LANES);
      end
    end
    wait_queries_done();
  endtask

  task automatic check_registers();
    logic [31:0] status;
    quiesce();
    reg_expect(REG_CAND_COUNT, 32'(accepted_candidates), "CAND_COUNT");
    reg_expect(REG_QUERY_COUNT, 32'(accepted_queries), "QUERY_COUNT");
    reg_expect(REG_MISS_COUNT, 32'(expected_fills), "MISS_COUNT");
    reg_expect(REG_COMPUTE_COUNT, 32'(computed_candidates), "COMPUTE_COUNT");
    check_credits("CREDITS");
    foreach (expected_lines[address]) begin
      if (!seen_lines.exists(address) || seen_lines[address] != expected_lines[address])
        fail($sformatf("line %010h requested %0d times, expected %0d", address,
                       seen_lines.exists(address) ? seen_lines[address] : 0,
                       expected_lines[address]));
    end
  endtask

  // CREDITS and STATUS against the readings of the count still consistent
  task automatic check_credits(string name);
    logic [31:0] credits;
    logic [31:0] status;
    reg_read(REG_CREDITS, credits);
    reg_read(REG_STATUS, status);
    if (port_reading_ok && credits == 32'(credit_count) &&
        status == {30'h0, expect_credit_overflow, expect_unknown_tag})
      return;
    if (launch_reading_ok && credits == 32'(launch_count) &&
        status == {30'h0, launch_overflow, expect_unknown_tag}) begin
      if (credit_count != launch_count || expect_credit_overflow != launch_overflow)
        $display("%s: the credit count follows the launch reading", test_name);
      return;
    end
    fail($sformatf("%s %0d and STATUS %08h, expected %0d and %08h (or %0d and %08h counting requests at launch)",
                   name, credits, status, credit_count,
                   {30'h0, expect_credit_overflow, expect_unknown_tag}, launch_count,
                   {30'h0, launch_overflow, expect_unknown_tag}));
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h3);
    expect_unknown_tag = 0;
    expect_credit_overflow = 0;
    launch_overflow = 0;
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing");
  endtask

  // Background traffic of random records to the warps given
  bit traffic_on;

  task automatic traffic(logic [7:0] warps, int candidates, int gap, logic [7:0] query_warps);
    int w;
    traffic_on = 1;
    for (int i = 0; i < candidates && traffic_on; i++) begin
      do w = random_below(8); while (!warps[w]);
      push_candidate(SET_RANDOM, random_below(set_size[SET_RANDOM]), w, random_below(32),
                     random_below(gap + 1));
      if (random_below(3) == 0) begin
        do w = random_below(8); while (!query_warps[w]);
        push_query(w, random_below(16), random_below(2) == 0 ? ALL_LANES : random32(),
                   random_below(gap + 1));
      end
      while (candidate_queue.size() > 2 && traffic_on) @(posedge core_clk);
      while (query_queue.size() > 2 && traffic_on) @(posedge core_clk);
    end
    traffic_on = 0;
  endtask

  function automatic string ratio_text(longint total, longint count);
    longint scaled;
    if (total % count == 0) return $sformatf("%0d", total / count);
    scaled = (total * 10000 + count - 1) / count;
    return $sformatf("%0d.%04d", scaled / 10000, scaled % 10000);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    logic [31:0] id;
    int          pipes;
    longint      first;
    longint      last;
    longint      step;
    bit          periodic;
    int          window_start;
    int          window_end;
    int          w;
    logic [31:0] old_lanes;

    reg_read(REG_ID, id);
    pipes = int'(id[11:8]);
    if (id[7:0] != REVISION) fail($sformatf("ID revision %02h", id[7:0]));
    if (id[23:16] != 8'(CREDIT_CAPACITY)) fail($sformatf("ID credit capacity %0d", id[23:16]));
    if (id[31:24] != 0 || id[15:12] != 0) fail("ID unused bits not zero");
    if (pipes < 2 || pipes > 4) fail($sformatf("ID gives %0d FMA pipes", pipes));
    if (pipes < 1) pipes = 1;

    // Warm instances 0 to 7 into warp 7
    for (int k = 0; k < 8; k++) push_candidate(SET_WORKLOAD, k, 7, k);
    wait_candidates_sent();
    push_query(7, 14, 32'h0000_00FF);
    wait_queries_done();
    wait_memory_idle(50);

    // Full-demand stream with queries alongside
    fork
      begin
        while (traffic_on == 0) @(posedge core_clk);
        while (traffic_on) begin
          settle(18 + random_below(8));
          if (random_below(4) != 0) begin
            push_query(7, random_below(16), random_below(2) == 0 ? ALL_LANES : random32());
          end else begin
            // Only lanes that no later candidate writes, so the intake is never held
            w = random_below(7);
            old_lanes = '0;
            for (int l = 0; l < 32; l++) begin
              if (lane_accept_edge[w][l] >= 0 && core_edges - lane_accept_edge[w][l] > 500)
                old_lanes[l] = 1'b1;
            end
            if (old_lanes != 0) push_query(w, random_below(16), old_lanes);
          end
        end
      end
    join_none
    traffic_on = 1;
    for (int k = 0; k < 200; k++) push_candidate(SET_WORKLOAD, 8 + k, (k / 32) % 7, k % 32, 0, k);
    wait_candidates_sent();
    traffic_on = 0;
    quiesce();
    sweep(8'hFF);
    check_registers();

    // Steady-state interval, once the pending store has filled
    window_start = 100;
    window_end = 199;
    first = candidate_mark_edge[window_start];
    last = candidate_mark_edge[window_end];
    step = candidate_mark_edge[window_start + 1] - first;
    periodic = 1;
    for (int k = window_start + 1; k <= window_end; k++) begin
      if (candidate_mark_edge[k] - candidate_mark_edge[k - 1] != step) periodic = 0;
    end
    if (periodic) $display("FIGURE candidate_interval %0d", step);
    else $display("FIGURE candidate_interval %s", ratio_text(last - first, window_end - window_start));
    $display("FIGURE fma_pipes %0d", pipes);
    $display("FIGURE query_latency %0d", max_latency);
    $display("workload: %0d queries, %0d with no write pending, intervals over candidates %0d to %0d",
             all_queries, bounded_queries, window_start, window_end);
    if ((last - first) * pipes > 48 * (window_end - window_start))
      fail($sformatf("candidate interval %s exceeds 48 / %0d cycles",
                     ratio_text(last - first, window_end - window_start), pipes));
    if (bounded_queries < 20) fail("too few queries without a pending write to measure latency");
  endtask

  // ==========================================================================
  // Run: full-demand stream into one bank
  // ==========================================================================
  task automatic run_same_bank();
    logic [31:0] id;
    int          pipes;
    longint      first;
    longint      last;
    int          window_start;
    int          window_end;

    reg_read(REG_ID, id);
    pipes = (id[11:8] < 2) ? 2 : int'(id[11:8]);
    for (int k = 0; k < 8; k++) push_candidate(SET_WORKLOAD, k, 7, k);
    wait_candidates_sent();
    push_query(7, 14, 32'h0000_00FF);
    wait_queries_done();
    wait_memory_idle(50);

    // Lanes 3, 11, 19 and 27 all sit in bank 3
    for (int k = 0; k < 120; k++)
      push_candidate(SET_WORKLOAD, 8 + k, (k / 4) % 8, 3 + 8 * (k % 4), 0, k);
    wait_candidates_sent();
    window_start = 70;
    window_end = 119;
    first = candidate_mark_edge[window_start];
    last = candidate_mark_edge[window_end];
    $display("same_bank: interval %s over candidates %0d to %0d",
             ratio_text(last - first, window_end - window_start), window_start, window_end);
    if ((last - first) * pipes > 48 * (window_end - window_start))
      fail($sformatf("candidate interval %s into one bank exceeds 48 / %0d cycles",
                     ratio_text(last - first, window_end - window_start), pipes));
    quiesce();
    sweep(8'hFF);
    check_registers();
  endtask

  // ==========================================================================
  // Run: core reset in mid-traffic
  // ==========================================================================
  task automatic run_core_reset();
    logic [31:0] data;
    int          response;
    int          candidates_before;
    bit          open_at_reset;
    longint      wait_start;

    latency_min = 40;
    latency_max = 100;
    fork
      traffic(8'h0F, 400, 3, 8'h0F);
    join_none
    settle(350);
    wait_start = core_edges;
    while (return_list.size() < 4 && core_edges - wait_start < 2000) @(posedge core_clk);
    if (return_list.size() < 4) fail("no memory requests outstanding before the reset");

    // Reset while an AHB read is open
    fork
      ahb_transfer(0, REG_CAND_COUNT, '0, 3'd2, data, response);
    join_none
    while (!ahb_data_phase) @(negedge fabric_clk);
    assert_core_reset();
    open_at_reset = ahb_data_phase;
    traffic_on = 0;
    $display("core_reset: reset at edge %0d with %0d returns outstanding", core_edges + 1,
             return_list.size());
    settle(12);
    while (ahb_busy) @(posedge fabric_clk);
    if (open_at_reset && okay_within_window(response))
      $display("core_reset: read open at the reset ended OKAY %0.3f ns after it, data %08h",
               ahb_end_ns - reset_assert_ns, data);
    else if (open_at_reset && response != AHB_ERROR)
      fail($sformatf("AHB read open at the core reset ended with response %0d, data %08h, %0.3f ns after the reset, beyond %0.3f ns",
                     response, data, ahb_end_ns - reset_assert_ns, okay_window_ns()));
    candidate_queue.delete();
    query_queue.delete();

    // In the first cycle after release: a candidate and a query; at E6 a
    // stale return and the first credit; an AHB read of ID
    credit_policy = CREDIT_RETURN;
    initial_credits = 1;
    stale_return_at_ready = 1;
    if (stale_tags.size() == 0) fail("no stale tag to return");
    release_core_reset();
    push_candidate(SET_DIRECTED, 16, 2, 9, 0, 1);
    push_query(2, 0, 32'h1 << 9, 0, 1);
    fork
      begin
        ahb_transfer(0, REG_ID, '0, 3'd2, data, response);
        if (response != AHB_ERROR)
          fail($sformatf("AHB read started before the core was ready ended with response %0d", response));
        reg_read_when_ready(REG_ID, data, 40);
        if (data[7:0] != REVISION) fail("ID after the core reset");
      end
    join_none
    wait_candidates_sent(2000);
    wait_queries_done(2000);
    $display("core_reset: released at edge %0d, ready at %0d, candidate accepted at %0d, query at %0d",
             release_edge, ready_edge, candidate_mark_edge[1], query_mark_edge[1]);
    if (candidate_mark_edge[1] != ready_edge + 1)
      fail($sformatf("candidate presented from E1 accepted at edge %0d, expected E7", candidate_mark_edge[1]));
    if (query_mark_edge[1] != ready_edge + 1)
      fail($sformatf("query presented from E1 accepted at edge %0d, expected E7", query_mark_edge[1]));
    while (ahb_busy) @(posedge fabric_clk);
    quiesce();
    sweep(8'h04);
    check_registers();

    // Credits granted later are counted exactly
    credit_force = 5;
    settle(10);
    check_credits("CREDITS after five more credits");
    clear_status();

    // Normal operation again
    credit_policy = CREDIT_EAGER;
    credits_to_grant = CREDIT_CAPACITY - credit_count;
    candidates_before = int'(accepted_candidates);
    traffic(8'hFF, 120, 4, 8'hFF);
    quiesce();
    sweep(8'hFF);
    check_registers();
    if (accepted_candidates - candidates_before < 120) fail("traffic after the reset incomplete");
  endtask

  // ==========================================================================
  // Run: fabric reset alone
  // ==========================================================================
  task automatic fabric_reset_during(bit write);
    logic [31:0] data;
    int          response;
    bit          open;
    fork
      ahb_transfer(write, REG_MATRIX_BASE_LO, 32'h1234_5670, 3'd2, data, response);
    join_none
    while (!ahb_data_phase) @(negedge fabric_clk);
    @(posedge fabric_clk);
    #0.2;
    open = ahb_data_phase;
    fabric_rst_n = 1'b0;
    @(posedge fabric_clk);
    repeat (3) begin
      @(negedge fabric_clk);
      if (!ahb_readyout) fail("ahb_readyout low during fabric reset");
    end
    while (ahb_busy) @(negedge fabric_clk);
    if (open && response != AHB_ABORTED) fail("transfer not open at the fabric reset");

    // A transfer in the first cycle after release
    @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b1;
    ahb_transfer(0, REG_MATRIX_BASE_LO, '0, 3'd2, data, response);
    if (response != AHB_OKAY) fail($sformatf("first read after the fabric reset ended with %0d", response));
    if (write) begin
      if (data != 32'h1234_5670 && data != 32'h0)
        fail($sformatf("MATRIX_BASE_LO %08h after a write cut by the fabric reset", data));
    end else if (data != 32'h0) begin
      fail($sformatf("MATRIX_BASE_LO %08h after a read cut by the fabric reset", data));
    end
    reg_write(REG_MATRIX_BASE_LO, 32'h0);
    reg_expect(REG_MATRIX_BASE_LO, 32'h0, "MATRIX_BASE_LO");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    latency_min = 20;
    latency_max = 80;
    fork
      traffic(8'hFF, 250, 6, 8'hFF);
    join_none
    settle(200);
    reg_write(REG_MATRIX_BASE_HI, 32'h0000_005A);
    fabric_reset_during(0);
    settle(100);
    fabric_reset_during(1);
    settle(50);
    fabric_reset_during(0);
    reg_expect(REG_MATRIX_BASE_HI, 32'h0000_005A, "MATRIX_BASE_HI after fabric resets");
    reg_read(REG_ID, data);
    if (data[7:0] != REVISION) fail("ID after fabric resets");
    while (traffic_on) @(posedge core_clk);
    quiesce();
    sweep(8'hFF);
    check_registers();
  endtask

  // ==========================================================================
  // Run: core reset during AHB accesses
  // ==========================================================================
  task automatic register_map_checks();
    logic [31:0] data;

    reg_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_MATRIX_BASE_LO, 32'h0, "MATRIX_BASE_LO after reset");
    reg_expect(REG_MATRIX_BASE_HI, 32'h0, "MATRIX_BASE_HI after reset");
    reg_write(REG_MATRIX_BASE_LO, 32'hDEAD_BEEF);
    reg_write(REG_MATRIX_BASE_HI, 32'hFFFF_FFA5);
    reg_expect(REG_MATRIX_BASE_LO, 32'hDEAD_BEEF, "MATRIX_BASE_LO");
    reg_expect(REG_MATRIX_BASE_HI, 32'h0000_00A5, "MATRIX_BASE_HI unused bits");
    reg_write(REG_ID, 32'h0);
    reg_read(REG_ID, data);
    if (data[11:8] < 2 || data[7:0] != REVISION) fail("ID changed by a write");
    reg_write(REG_CREDITS, 32'h1F);
    reg_write(REG_CAND_COUNT, 32'h55);
    reg_expect(REG_CAND_COUNT, 32'(accepted_candidates), "CAND_COUNT after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFC);
    reg_expect(REG_STATUS, 32'h0, "STATUS after writing unused bits");

    ahb_expect_error(0, 12'h002, 3'd2, "unaligned read");
    ahb_expect_error(1, 12'h00D, 3'd2, "unaligned write");
    ahb_expect_error(0, REG_ID, 3'd1, "halfword read");
    ahb_expect_error(1, REG_MATRIX_BASE_LO, 3'd0, "byte write");
    ahb_expect_error(0, 12'h018, 3'd2, "read of an unmapped address");
    ahb_expect_error(1, 12'h030, 3'd2, "write of an unmapped address");
    ahb_expect_error(0, 12'hFFC, 3'd2, "read of the last address");
    reg_expect(REG_MATRIX_BASE_LO, 32'hDEAD_BEEF, "MATRIX_BASE_LO after a byte write");

    // IDLE and BUSY get a zero-wait OKAY
    for (int k = 0; k < 2; k++) begin
      @(negedge fabric_clk);
      ahb_sel = 1'b1;
      ahb_trans = (k == 0) ? 2'b00 : 2'b01;
      ahb_addr = REG_CONTROL;
      ahb_write = 1'b1;
      @(negedge fabric_clk);
      ahb_idle();
      ahb_wdata = 32'h1;
      if (!ahb_readyout || ahb_resp) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
      @(negedge fabric_clk);
      if (!ahb_readyout || ahb_resp) fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
    end
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after IDLE and BUSY");
    reg_write(REG_MATRIX_BASE_LO, 32'h0);
    reg_write(REG_MATRIX_BASE_HI, 32'h0);
  endtask

  function automatic string access_name(bit write);
    string name;
    if (write) name = "write";
    else name = "read";
    return name;
  endfunction

  task automatic core_reset_during_access(bit write, int delay);
    logic [31:0] data;
    int          response;
    bit          open;

    reg_write(REG_MATRIX_BASE_LO, 32'h0000_0C00 | 32'(delay));
    fork
      ahb_transfer(write, write ? REG_MATRIX_BASE_LO : REG_CAND_COUNT, 32'h0BAD_0000, 3'd2,
                   data, response);
    join_none
    while (!ahb_data_phase) @(negedge fabric_clk);
    repeat (delay) @(negedge fabric_clk);
    assert_core_reset();
    open = ahb_data_phase;
    settle(6);

    // An access that starts during the reset
    while (ahb_busy) @(posedge fabric_clk);
    if (open && response != AHB_ERROR) begin
      // The reset reaches the slave through a two-stage synchronizer
      if (okay_within_window(response))
        $display("ahb_core_reset: %s at delay %0d ended OKAY %0.3f ns after the reset",
                 access_name(write), delay, ahb_end_ns - reset_assert_ns);
      else
        fail($sformatf("%s open at a core reset (delay %0d) ended with response %0d, data %08h, %0.3f ns after the reset, beyond %0.3f ns%s",
                       access_name(write), delay, response, data,
                       ahb_end_ns - reset_assert_ns, okay_window_ns(),
                       ahb_end_in_reset ? ", core still in reset" : ""));
    end
    ahb_transfer(0, REG_ID, '0, 3'd2, data, response);
    if (response != AHB_ERROR) fail($sformatf("read during core reset ended with response %0d", response));

    release_core_reset();
    wait_core_ready();
    // A write cut by the reset may still be made once after it
    reg_read_when_ready(REG_MATRIX_BASE_LO, data, 40);
    if (data != 32'h0 && !(write && data == 32'h0BAD_0000))
      fail($sformatf("MATRIX_BASE_LO %08h after a core reset", data));
    reg_write(REG_MATRIX_BASE_LO, 32'h0000_0ABC);
    reg_expect(REG_MATRIX_BASE_LO, 32'h0000_0ABC, "MATRIX_BASE_LO after recovery");
    if (!open) $display("ahb_core_reset: %s at delay %0d finished before the reset", access_name(write), delay);
  endtask

  task automatic run_ahb_core_reset();
    register_map_checks();
    for (int delay = 0; delay < 6; delay++) begin
      core_reset_during_access(0, delay);
      core_reset_during_access(1, delay);
    end
    push_candidate(SET_DIRECTED, 17, 0, 0);
    push_candidate(SET_DIRECTED, 20, 0, 1);
    quiesce();
    sweep(8'h01);
    check_registers();
  endtask

  // ==========================================================================
  // Run: matrix aliasing
  // ==========================================================================
  task automatic run_matrix_alias();
    fixed_latency = 0;
    latency_min = 10;
    latency_max = 30;
    vertex_latency = 300;

    // Cold entry: A, B and C all miss
    push_candidate(SET_DIRECTED, 0, 0, 0);
    push_candidate(SET_DIRECTED, 1, 0, 1);
    push_candidate(SET_DIRECTED, 2, 0, 2);
    quiesce();
    sweep(8'h01);
    check_registers();

    // Warm entry: A hits and waits for its vertices, B rewrites the entry,
    // and C must miss again
    push_candidate(SET_DIRECTED, 3, 1, 31);
    quiesce();
    push_candidate(SET_DIRECTED, 0, 1, 0);
    push_candidate(SET_DIRECTED, 1, 1, 1);
    push_candidate(SET_DIRECTED, 2, 1, 2);
    quiesce();

    // B without vertices, so that its fill is ready long before A issues
    push_candidate(SET_DIRECTED, 3, 2, 31);
    quiesce();
    push_candidate(SET_DIRECTED, 0, 2, 0);
    push_candidate(SET_DIRECTED, 29, 2, 1);
    push_candidate(SET_DIRECTED, 2, 2, 2);
    push_candidate(SET_DIRECTED, 28, 2, 3);
    quiesce();
    sweep(8'h07);
    check_registers();

    // NaN, infinite and zero determinants between normal ones, then long
    // borrows in the FMA adder, back to back
    latency_min = 20;
    latency_max = 20;
    vertex_latency = 0;
    for (int k = 0; k < SPECIAL_COUNT; k++) push_candidate(SET_DIRECTED, SPECIAL_FIRST + k, 3, k);

    // Power-of-two determinants, and scaled results that overflow
    for (int k = 0; k < RECIPROCAL_CASES; k++) push_reciprocal(k, 3, SPECIAL_COUNT + k);
    quiesce();
    sweep(8'h08);
    check_registers();
  endtask

  // ==========================================================================
  // Run: query stream that never pauses
  // ==========================================================================
  int stream_mark;

  // Reads the lane after the window, as a lane with no write pending
  task automatic stream_read(int warp, int lane, int field);
    longint start;
    query_mark_latency[stream_mark] = -1;
    push_query(warp, field, 32'h1 << lane, 0, stream_mark);
    start = core_edges;
    while (query_mark_latency[stream_mark] < 0 && core_edges - start < QUERY_TIMEOUT)
      @(posedge core_clk);
    if (query_mark_latency[stream_mark] < 0)
      fail($sformatf("query of warp %0d lane %0d never answered", warp, lane));
    else if (!query_mark_bounded[stream_mark])
      fail($sformatf("warp %0d lane %0d still has a write pending when read", warp, lane));
    stream_mark++;
  endtask

  // One candidate at a time, or a burst of candidates for one bank, with
  // nothing else queued in any bank
  task automatic stream_gap_case(string name, int set, int first_index, int warp, int lane,
                                 int count, int window, int words, bit high_water);
    longint first_edge;
    for (int k = 0; k < count; k++)
      push_candidate(set, first_index + k, (warp + k) % 4, (lane + 8 * k) % 32, 0, stream_mark + k);
    wait_candidates_sent(2000);
    first_edge = candidate_mark_edge[stream_mark];
    for (int k = 0; k < count; k++) lane_bound[(warp + k) % 4][(lane + 8 * k) % 32] = window;
    stream_mark += count;
    while (core_edges < first_edge + longint'(window)) @(posedge core_clk);
    check_gaps(name, first_edge, first_edge + longint'(window), words, high_water, set != SET_WORKLOAD);
    for (int k = 0; k < count; k++)
      stream_read((warp + k) % 4, (lane + 8 * k) % 32, set == SET_WORKLOAD ? 14 : k % 6);
    withheld_edges.delete();
  endtask

  task automatic stream_gaps();
    // No gap while every write queue is empty
    if (withheld_edges.size() != 0)
      fail($sformatf("%0d gaps in query_req_ready with no write queued", withheld_edges.size()));
    withheld_edges.delete();
    stream_mark = 200;
    for (int words = 0; words < 16; words++) begin
      gap_first_low[words] = -1;
      gap_first_high[words] = 0;
      gap_last_high[words] = 0;
    end

    // Each bank, with the queue tail at each of its eight entries
    for (int bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < 8; k++)
        stream_gap_case("fixed-only candidate", SET_DIRECTED, 20 + (k % 4), k % 4,
                        bank + 8 * (k / 2), 1, GAP_WINDOW, FIXED_WORDS, 0);
    end

    // Two back to back into one bank reach the high-water mark
    for (int bank = 0; bank < 8; bank++)
      stream_gap_case("two fixed-only candidates for one bank", SET_DIRECTED, 20 + (bank % 3), 0,
                      bank, 2, GAP_WINDOW, 2 * FIXED_WORDS, 1);

    // Computed candidates for the lanes of bank 7
    for (int k = 0; k < 4; k++)
      stream_gap_case("computed candidate", SET_WORKLOAD, 200 + k, k, 7 + 8 * k, 1,
                      COMPUTED_BOUND, COMPUTED_WORDS, 0);
    for (int words = 1; words < 16; words++) begin
      if (gap_first_low[words] >= 0)
        $display("query_stream: %0d words queued, first gap %0d to %0d cycles and last gap at most %0d cycles after the acceptance",
                 words, gap_first_low[words], gap_first_high[words], gap_last_high[words]);
    end
  endtask

  task automatic run_query_stream();
    int     held;
    int     warp;
    int     lane;

    use_lane_bounds = 1;
    stream_kind = 1;
    query_stream_on = 1;
    settle(100);
    stream_gaps();

    // Isolated fixed-only candidates: write queues stay below the high-water mark
    for (int k = 0; k < 8; k++) begin
      push_candidate(SET_DIRECTED, 20 + (k % 4), k % 4, k, 0);
      wait_candidates_sent();
      stream_targets_warp.push_back(k % 4);
      stream_targets_lane.push_back(k);
      stream_targets_edge.push_back(core_edges);
      settle(40);
    end

    // Computed candidates, with two consecutive ones for one lane
    for (int k = 0; k < 48; k++) begin
      warp = k / 16;
      lane = 8 + (k % 16);
      if (k == 20) begin
        warp = 3;
        lane = 30;
        push_candidate(SET_WORKLOAD, k, warp, lane);
        push_candidate(SET_WORKLOAD, k + 1, warp, lane);
      end else begin
        push_candidate(SET_WORKLOAD, k, warp, lane);
      end
      wait_candidates_sent(5000);

      // The second of a pair waits for the first to complete
      if (k == 20) lane_bound[warp][lane] = 2 * COMPUTED_BOUND;
      stream_targets_warp.push_back(warp);
      stream_targets_lane.push_back(lane);
      stream_targets_edge.push_back(core_edges);
      settle(10 + random_below(20));
    end
    held = 0;
    while (stream_targets_warp.size() > 0 && held < 20000) begin
      @(posedge core_clk);
      held++;
    end
    if (stream_targets_warp.size() > 0) fail("stream never reached every candidate");
    query_stream_on = 0;
    $display("query_stream: %0d candidates checked through the stream, %0d queries, %0d with no write pending",
             stream_checked, all_queries, bounded_queries);
    if (stream_checked < 56) fail("stream checked too few candidates");
    use_lane_bounds = 0;
    quiesce();
    sweep(8'h0F);
    check_registers();
  endtask

  // ==========================================================================
  // Run: visibility
  // ==========================================================================
  task automatic confirm(int warp, logic [31:0] mask);
    push_query(warp, 0, mask);
    wait_queries_done();
  endtask

  task automatic run_visibility();
    int     mark;
    int     field;
    bit     consecutive;

    // Fixed-only candidates back to back, one bank after another
    for (int k = 0; k < 16; k++) push_candidate(SET_DIRECTED, 20 + (k % 4), 6, k, 0, 100 + k);
    wait_candidates_sent();
    consecutive = 1;
    for (int k = 1; k < 16; k++) begin
      if (candidate_mark_edge[100 + k] != candidate_mark_edge[99 + k] + 1) consecutive = 0;
    end
    if (!consecutive) fail("fixed-only candidates not taken one a cycle");
    quiesce();
    confirm(6, ALL_LANES);

    // Old values in lanes 24 to 31 of warp 3
    for (int j = 0; j < 8; j++) push_candidate(SET_DIRECTED, 16 + (j % 4), 3, 24 + j);
    quiesce();
    confirm(3, ALL_LANES);

    mark = 10;
    for (int j = 0; j < 8; j++) begin
      field = (j * 3) % 16;

      // Same edge: the candidate is visible
      @(posedge core_clk);
      push_candidate(SET_DIRECTED, 20 + (j % 4), 3, 24 + j, 0, mark);
      push_query(3, j % 6, 32'h1 << (24 + j), 0, mark);
      wait_queries_done();
      if (candidate_mark_edge[mark] != query_mark_edge[mark])
        fail("same-edge candidate and query not accepted together");
      mark++;
      quiesce();
      confirm(3, ALL_LANES);

      // Next edge: the candidate is not visible and the query does not wait
      @(posedge core_clk);
      push_query(3, field, 32'h1 << (24 + j), 0, mark);
      push_candidate(SET_DIRECTED, 16 + (j % 4), 3, 24 + j, 1, mark);
      wait_queries_done();
      wait_candidates_sent();
      if (candidate_mark_edge[mark] != query_mark_edge[mark] + 1)
        fail("next-edge candidate not accepted one edge after the query");
      if (!query_mark_bounded[mark] || query_mark_latency[mark] > QUERY_BOUND)
        fail("query ahead of a next-edge candidate waited");
      mark++;
      quiesce();
      confirm(3, ALL_LANES);
    end

    // A query whose own lanes are complete does not wait for other lanes
    for (int l = 0; l < 8; l++) push_candidate(SET_DIRECTED, 24 + (l % 4), 2, l);
    quiesce();
    confirm(2, 32'h0000_00FF);
    fixed_latency = 200;
    push_candidate(SET_DIRECTED, 25, 2, 5, 0, mark);
    wait_candidates_sent();
    settle(2);
    push_query(2, 6, 32'h0000_00DF, 0, mark);
    wait_queries_done();
    if (!query_mark_bounded[mark] || query_mark_latency[mark] > QUERY_BOUND)
      fail("query of complete lanes waited for another lane");
    mark++;

    // A second candidate for a pending lane: a later query sees the second
    push_candidate(SET_DIRECTED, 26, 2, 5, 0, mark);
    push_candidate(SET_DIRECTED, 17, 2, 6, 0, mark + 1);
    push_candidate(SET_DIRECTED, 20, 2, 6, 0, mark + 2);
    wait_candidates_sent();
    for (int f = 0; f < 16; f++) push_query(2, f, 32'h0000_0060);
    wait_queries_done();
    mark += 3;
    quiesce();

    // A waiting query and a candidate for another of its lanes one edge later
    push_candidate(SET_DIRECTED, 24, 2, 7, 0, mark);
    wait_candidates_sent();
    @(posedge core_clk);
    push_query(2, 1, 32'h0000_0180, 0, mark + 1);
    push_candidate(SET_DIRECTED, 21, 2, 8, 1, mark + 1);
    wait_queries_done();
    if (candidate_mark_edge[mark + 1] != query_mark_edge[mark + 1] + 1)
      fail("candidate for another lane not accepted one edge after the waiting query");
    if (query_mark_bounded[mark + 1]) fail("query of a pending lane classed as not waiting");
    mark += 2;
    fixed_latency = 64;
    quiesce();

    // A query one edge behind a candidate for its lane waits and sees all
    // three words, in every bank and at every phase of the write queue
    for (int bank = 0; bank < 8; bank++) begin
      for (int k = 0; k < 24; k++) begin
        settle(1 + k % 8);
        push_candidate(SET_DIRECTED, 20 + (k % 4), 5, bank + 8 * (k % 4));
        push_query(5, 2 * (k / 8), 32'h1 << (bank + 8 * (k % 4)), 1);
        wait_queries_done();
      end
    end
    quiesce();
    sweep(8'h6C);
    check_registers();
  endtask

  // ==========================================================================
  // Run: invalidate and base change
  // ==========================================================================
  task automatic run_invalidate();
    logic [31:0] data;
    int          polls;
    bit          seen_busy;

    fixed_latency = 0;
    latency_min = 30;
    latency_max = 50;
    vertex_latency = 150;

    // Resident instances 5 and 6
    push_candidate(SET_DIRECTED, 4, 1, 0);
    push_candidate(SET_DIRECTED, 5, 1, 1);
    quiesce();

    // Hits and misses pending
    push_candidate(SET_DIRECTED, 10, 1, 2);
    push_candidate(SET_DIRECTED, 6, 1, 3);
    push_candidate(SET_DIRECTED, 7, 1, 4);
    push_candidate(SET_DIRECTED, 11, 1, 5);
    wait_candidates_sent();

    // A base written in halves changes nothing until the invalidate
    reg_write(REG_MATRIX_BASE_LO, second_base[31:0]);
    shadow_base[31:0] = second_base[31:0];
    push_candidate(SET_DIRECTED, 8, 1, 6);
    wait_candidates_sent();
    reg_write(REG_MATRIX_BASE_HI, {24'h0, second_base[39:32]});
    shadow_base[39:32] = second_base[39:32];
    push_candidate(SET_DIRECTED, 9, 1, 7);
    wait_candidates_sent();
    reg_expect(REG_MATRIX_BASE_LO, second_base[31:0], "MATRIX_BASE_LO");
    reg_expect(REG_MATRIX_BASE_HI, {24'h0, second_base[39:32]}, "MATRIX_BASE_HI");
    push_candidate(SET_DIRECTED, 10, 1, 8);
    push_candidate(SET_DIRECTED, 6, 1, 9);
    wait_candidates_sent();
    settle(20);
    if (return_list.size() == 0) fail("nothing pending at the invalidate");

    // Invalidate while they are pending
    reg_write(REG_CONTROL, 32'h1);
    model_invalidate();
    push_candidate(SET_DIRECTED, 12, 1, 10);
    push_candidate(SET_DIRECTED, 13, 1, 11);
    push_candidate(SET_DIRECTED, 14, 1, 12);
    push_candidate(SET_DIRECTED, 15, 1, 13);
    push_candidate(SET_DIRECTED, 4, 1, 14);
    reg_read(REG_CONTROL, data);
    seen_busy = data[0];
    if (data[31:1] != 0) fail("CONTROL unused bits not zero");
    if (seen_busy) reg_write(REG_CONTROL, 32'h1);
    polls = 0;
    while (data[0] && polls < 500) begin
      reg_read(REG_CONTROL, data);
      polls++;
    end
    if (data[0]) fail("invalidate never completes");
    if (!seen_busy) fail("invalidate complete before its pending candidates drained");
    $display("invalidate: CONTROL read 1 for %0d polls", polls);

    // Instances filled after the invalidate now hit
    push_candidate(SET_DIRECTED, 10, 1, 15);
    push_candidate(SET_DIRECTED, 12, 1, 16);
    push_candidate(SET_DIRECTED, 11, 1, 17);
    push_candidate(SET_DIRECTED, 5, 1, 18);
    quiesce();
    sweep(8'h02);
    check_registers();

    // A second invalidate with nothing pending
    reg_write(REG_MATRIX_BASE_LO, 32'h0);
    reg_write(REG_MATRIX_BASE_HI, 32'h0);
    shadow_base = '0;
    reg_write(REG_CONTROL, 32'h1);
    model_invalidate();
    reg_read(REG_CONTROL, data);
    polls = 0;
    while (data[0] && polls < 100) begin
      reg_read(REG_CONTROL, data);
      polls++;
    end
    if (data[0]) fail("idle invalidate never completes");
    push_candidate(SET_DIRECTED, 4, 1, 19);
    push_candidate(SET_DIRECTED, 13, 1, 20);
    quiesce();
    sweep(8'h02);
    check_registers();

    // Every entry: a miss, a miss of its second instance at least 64 slots
    // later with nothing ahead of it, a hit, and a miss after an invalidate
    fixed_latency = 40;
    vertex_latency = 0;
    for (int e = 0; e < 64; e++) push_candidate(SET_DIRECTED, ENTRY_FIRST + e, 2 + e / 32, e % 32);
    wait_candidates_sent();
    settle(64 * 24 + 600);
    for (int e = 0; e < 64; e++) begin
      push_candidate(SET_DIRECTED, ENTRY_SECOND + e, 4 + e / 32, e % 32);
      settle(100);
    end
    for (int e = 0; e < 64; e++) push_candidate(SET_DIRECTED, ENTRY_SECOND + e, 2 + e / 32, e % 32);
    quiesce();
    reg_write(REG_CONTROL, 32'h1);
    model_invalidate();
    reg_read(REG_CONTROL, data);
    polls = 0;
    while (data[0] && polls < 100) begin
      reg_read(REG_CONTROL, data);
      polls++;
    end
    if (data[0]) fail("invalidate after the entry sweep never completes");
    for (int e = 0; e < 64; e++) push_candidate(SET_DIRECTED, ENTRY_SECOND + e, 4 + e / 32, e % 32);
    quiesce();
    sweep(8'h3C);
    check_registers();
  endtask

  // ==========================================================================
  // Run: credits
  // ==========================================================================
  task automatic run_credits();
    longint requests_before;
    logic [31:0] data;

    // Up to the capacity and over it
    credit_policy = CREDIT_MANUAL;
    settle(4);
    reg_expect(REG_CREDITS, 32'h0, "CREDITS after reset");
    credit_force = 10;
    settle(20);
    reg_expect(REG_CREDITS, 32'd10, "CREDITS after ten credits");
    reg_expect(REG_STATUS, 32'h0, "STATUS below the capacity");
    credit_force = 6;
    settle(20);
    reg_expect(REG_CREDITS, 32'd16, "CREDITS at the capacity");
    reg_expect(REG_STATUS, 32'h0, "STATUS at the capacity");
    credit_force = 2;
    settle(10);
    reg_expect(REG_CREDITS, 32'd16, "CREDITS over the capacity");
    reg_expect(REG_STATUS, 32'h2, "STATUS over the capacity");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h2, "STATUS after clearing the other bit");
    reg_write(REG_STATUS, 32'h2);
    expect_credit_overflow = 0;
    launch_overflow = 0;
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing CREDIT_OVERFLOW");

    // A clear that meets a new overflow leaves the bit set
    fork
      begin
        for (int k = 0; k < 80; k++) begin
          credit_force = 1;
          settle(1);
        end
      end
    join_none
    settle(4);
    reg_write(REG_STATUS, 32'h2);
    settle(90);
    reg_expect(REG_STATUS, 32'h2, "STATUS after a clear under overflowing credits");
    reg_write(REG_STATUS, 32'h2);
    expect_credit_overflow = 0;
    launch_overflow = 0;

    // Unknown tags
    for (int k = 0; k < 3; k++) begin
      inject_list.push_back('{tag: 8'(random32()), data: {4{random32()}}, at_edge: 0});
      settle(3);
    end
    reg_expect(REG_STATUS, 32'h1, "STATUS after unknown tags");
    clear_status();

    // Sixteen credits, then demand far beyond them: no request without one
    latency_min = 1;
    latency_max = 150;
    requests_before = requests_seen;
    for (int k = 0; k < 10; k++) push_candidate(SET_DIRECTED, 16 + (k % 2), 4, k);
    settle(600);
    if (requests_seen - requests_before != 16)
      fail($sformatf("%0d requests with 16 credits", requests_seen - requests_before));
    reg_expect(REG_CREDITS, 32'h0, "CREDITS when exhausted");

    // Random credits, returns out of order
    credit_policy = CREDIT_RANDOM;
    allow_overflow = 0;
    for (int k = 0; k < 60; k++) begin
      push_candidate(SET_RANDOM, random_below(set_size[SET_RANDOM]), 5, random_below(32),
                     random_below(10));
      if (k % 20 == 0) inject_list.push_back('{tag: 8'(random32()), data: {4{random32()}}, at_edge: 0});
    end
    quiesce();
    credit_policy = CREDIT_MANUAL;
    settle(10);
    sweep(8'h30);
    check_registers();
    reg_read(REG_CREDITS, data);
    $display("credits: %0d requests, %0d credits given, %0d held at the end", requests_seen,
             credits_given, data);
  endtask

  // ==========================================================================
  // Run: core reset at every phase of the clock
  // ==========================================================================
  localparam int RESET_PHASES   = 72;
  localparam int RESET_EDGE_MIN = 10;

  // No edge of the wanted kind comes while a full pending store of computed
  // candidates drains, for up to 64 intervals of 24 cycles
  localparam int READY_WAIT = 4000;

  bit feed_on;

  function automatic logic [31:0] idle_lanes(int warp);
    logic [31:0] mask;
    for (int l = 0; l < 32; l++) mask[l] = !lane_pending(warp, l, core_edges);
    return mask;
  endfunction

  // A candidate and a query are presented in every cycle. A third of the
  // queries read only lanes with no write pending, so that query_req_ready
  // is low for only three cycles after their transfer.
  task automatic feed_ports();
    int          warp;
    logic [31:0] mask;
    while (feed_on) begin
      while (candidate_queue.size() < 2) begin
        if (random_below(4) == 0)
          push_candidate(SET_RANDOM, random_below(set_size[SET_RANDOM]), random_below(8), random_below(32));
        else
          push_candidate(SET_DIRECTED, 20 + random_below(4), random_below(8), random_below(32));
      end
      while (query_queue.size() < 2) begin
        warp = random_below(8);
        case (random_below(3))
          0:       mask = ALL_LANES;
          1:       mask = random32();
          default: mask = idle_lanes(warp);
        endcase
        if (mask == '0) mask = random32();
        push_query(warp, random_below(16), mask);
      end
      @(posedge core_clk);
    end
  endtask

  function automatic bit query_bounded_at(longint edge_number);
    foreach (open_queries[i]) begin
      if (open_queries[i].accept_edge == edge_number) return open_queries[i].bounded;
    end
    return 0;
  endfunction

  // Whether the coming edge can be A1 of an assertion of the given kind.
  // The feed presents both valids at every edge. Kinds 0 and 2 find
  // cand_ready high at A1, and kind 0 takes the query there too. Kind 1 comes
  // three edges after a query with no write pending, so query_req_ready is
  // back at A2 unless a write queue takes its gap. Kind 2 comes one or two
  // edges after a query transfer, with the query port busy at A1 and A2.
  function automatic bit reset_edge_due(int kind, int step);
    longint since;
    since = core_edges + 1 - last_query_accept_edge;
    if (kind != 1 && cand_ready !== 1'b1) return 0;
    case (kind)
      0:       return query_req_ready === 1'b1;
      1:       return since == 3 && query_bounded_at(last_query_accept_edge);
      default: return since == longint'(1 + step % 2);
    endcase
  endfunction

  task automatic run_reset_edge();
    real    phase_ns;
    int     cycles;
    int     candidates_before;
    longint edges_before;
    int     candidates_early [0:2];
    int     queries_early    [0:2];

    fixed_latency = 0;
    latency_min = 5;
    latency_max = 60;
    feed_on = 1;
    fork
      feed_ports();
    join_none
    settle(200);
    edges_before = reset_edges_checked;
    candidates_early = reset_candidates;
    queries_early = reset_queries;

    // Assertions at a phase that steps through the period, taking the
    // three kinds in turn
    for (int i = 0; i < RESET_PHASES; i++) begin
      phase_ns = period_ns * real'(2 * i + 1) / real'(2 * RESET_PHASES);
      cycles = 0;
      do begin
        @(posedge core_clk);
        #(phase_ns);
        cycles++;
      end while (!reset_edge_due(i % 3, i / 3) && cycles < READY_WAIT);
      if (cycles >= READY_WAIT) begin
        fail($sformatf("no edge for an assertion of kind %0d within %0d cycles", i % 3, READY_WAIT));
        break;
      end
      core_rst_n = 1'b0;
      settle(2 + random_below(5));
      release_core_reset();
      wait_core_ready();
      settle(20 + random_below(60));
    end
    for (int p = 0; p < 3; p++) begin
      candidates_early[p] = reset_candidates[p] - candidates_early[p];
      queries_early[p] = reset_queries[p] - queries_early[p];
    end
    $display("reset_edge: %0d assertions from %0.3f to %0.3f ns after an edge, %0d edges from A3 to E6 checked",
             RESET_PHASES, period_ns / real'(2 * RESET_PHASES),
             period_ns * real'(2 * RESET_PHASES - 1) / real'(2 * RESET_PHASES),
             reset_edges_checked - edges_before);
    $display("reset_edge: candidates taken at A1 %0d, at A2 %0d, presented at A3 %0d; queries taken at A1 %0d, at A2 %0d, presented at A3 %0d",
             candidates_early[0], candidates_early[1], candidates_early[2],
             queries_early[0], queries_early[1], queries_early[2]);

    // Transfers at A1 and A2 are rare in ordinary traffic, so each count has a floor
    if (candidates_early[0] < RESET_EDGE_MIN || candidates_early[1] < RESET_EDGE_MIN ||
        queries_early[0] < RESET_EDGE_MIN || queries_early[1] < RESET_EDGE_MIN)
      fail($sformatf("fewer than %0d transfers at A1 or A2 (candidates %0d and %0d, queries %0d and %0d)",
                     RESET_EDGE_MIN, candidates_early[0], candidates_early[1],
                     queries_early[0], queries_early[1]));
    feed_on = 0;
    quiesce();
    sweep(8'hFF);
    check_registers();

    // Normal operation again
    candidates_before = int'(accepted_candidates);
    traffic(8'hFF, 120, 4, 8'hFF);
    quiesce();
    sweep(8'hFF);
    check_registers();
    if (accepted_candidates - candidates_before < 120) fail("traffic after the resets incomplete");
  endtask

  // ==========================================================================
  // Run: stale returns at the issuing edge
  // ==========================================================================
  localparam int STALE_ROUNDS   = 2;
  localparam int STALE_SHOTS    = 16;
  localparam int STALE_MIN_HITS = 20;

  task automatic run_stale_return();
    int          order [256];
    int          index;
    int          swap;
    int          hits_before;
    int          shot_hits;
    longint      start;
    logic [31:0]   status;
    logic [1055:0] record;

    fixed_latency = 0;
    latency_min = 5;
    latency_max = 40;
    stale_mode = STALE_IDLE;

    // Full-demand and computed candidates, each round on 256 distinct lanes,
    // with a stale return in every cycle without a return due
    for (int round = 0; round < STALE_ROUNDS; round++) begin
      for (int k = 0; k < 256; k++) order[k] = k;
      for (int k = 255; k > 0; k--) begin
        index = random_below(k + 1);
        swap = order[k];
        order[k] = order[index];
        order[index] = swap;
      end
      for (int k = 0; k < 256; k++) begin
        if (random_below(2) == 0) begin
          push_candidate(SET_WORKLOAD, random_below(set_size[SET_WORKLOAD]), order[k] / 32, order[k] % 32,
                         random_below(3));
        end else begin
          do begin
            index = random_below(set_size[SET_RANDOM]);
            record = case_record(SET_RANDOM, index);
          end while ((record[183:168] & COMPUTED_FIELDS) == 0);
          push_candidate(SET_RANDOM, index, order[k] / 32, order[k] % 32, random_below(3));
        end
        while (candidate_queue.size() > 4) @(posedge core_clk);
      end
      quiesce();
      sweep(8'hFF);
    end
    $display("stale_return: %0d stale returns in traffic, %0d at the edge that issued their tag",
             stale_returns, stale_hits);
    if (stale_hits < STALE_MIN_HITS)
      fail($sformatf("only %0d stale returns met the edge that issued their tag", stale_hits));

    // One stale return at a time, with vertex lines returned long after it,
    // so that STATUS shows the stale return alone
    stale_mode = STALE_ONCE;
    vertex_latency = 150;
    shot_hits = 0;
    for (int shot = 0; shot < STALE_SHOTS; shot++) begin
      clear_status();
      hits_before = stale_hits;
      stale_wanted = 1;
      push_candidate(SET_WORKLOAD, random_below(set_size[SET_WORKLOAD]), shot % 8, 8 + shot);
      start = core_edges;
      while ((stale_wanted || stale_armed) && core_edges - start < 500) @(posedge core_clk);
      if (stale_wanted || stale_armed) begin
        fail("no stale return presented");
        stale_wanted = 0;
        stale_armed = 0;
      end else begin
        settle(4);
        reg_read(REG_STATUS, status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS %08h after a stale return of tag %02h%s", status, stale_tag,
                         stale_hits > hits_before ? " at the edge that issued it" : ""));
        if (stale_hits > hits_before) shot_hits++;
      end
      quiesce();
    end
    $display("stale_return: %0d of %0d single stale returns at the edge that issued their tag",
             shot_hits, STALE_SHOTS);
    if (shot_hits < STALE_SHOTS / 2)
      fail($sformatf("only %0d single stale returns met the edge that issued their tag", shot_hits));
    stale_mode = STALE_OFF;
    sweep(8'hFF);
    check_registers();
  endtask

  // ==========================================================================
  // Run: full-demand streams whose lanes share a bank
  // ==========================================================================
  localparam int SHARED_INSTANCES = 16;
  localparam int SHARED_COUNT     = 400;
  localparam int SHARED_WINDOW    = 200;

  int shared_records [SHARED_INSTANCES][$];

  // A random record that fetches vertices becomes a full-demand candidate by
  // its demand bits alone, which only field 15 carries
  function automatic candidate_item_t full_demand_candidate(int instance_number, int round, int warp,
                                                            int lane, int mark);
    candidate_item_t item;
    int              count;
    count = shared_records[instance_number].size();
    item = make_candidate(SET_RANDOM, shared_records[instance_number][round % count], warp, lane, 0, mark);
    item.kind = CANDIDATE_FULL_DEMAND;
    return item;
  endfunction

  task automatic shared_stream(string name, bit eight_per_bank, int pipes);
    int     warp;
    int     lane;
    longint first;
    longint last;
    for (int i = 0; i < SHARED_COUNT; i++) candidate_mark_edge[i] = -1;
    for (int i = 0; i < SHARED_COUNT; i++) begin
      if (eight_per_bank) begin
        warp = i % 8;
        lane = (7 * (i / 8)) % 32;
      end else begin
        warp = (i / 4) % 8;
        lane = 8 * (i % 4) + (i / 32) % 8;
      end
      candidate_queue.push_back(full_demand_candidate(i % SHARED_INSTANCES, i / SHARED_INSTANCES,
                                                      warp, lane, i));
    end
    wait_candidates_sent(SHARED_COUNT * 100);
    first = candidate_mark_edge[SHARED_COUNT - SHARED_WINDOW];
    last = candidate_mark_edge[SHARED_COUNT - 1];
    $display("shared_bank: %s, interval %s over candidates %0d to %0d", name,
             ratio_text(last - first, SHARED_WINDOW - 1), SHARED_COUNT - SHARED_WINDOW,
             SHARED_COUNT - 1);
    if ((last - first) * pipes > 48 * (SHARED_WINDOW - 1))
      fail($sformatf("candidate interval %s with %s exceeds 48 / %0d cycles",
                     ratio_text(last - first, SHARED_WINDOW - 1), name, pipes));
    quiesce();
    sweep(8'hFF);
  endtask

  task automatic run_shared_bank();
    logic [31:0]   id;
    int            pipes;
    logic [1055:0] record;
    logic [31:0]   instance_index;

    reg_read(REG_ID, id);
    pipes = int'(id[11:8]);
    if (pipes < 2 || pipes > 4) fail($sformatf("ID gives %0d FMA pipes", pipes));
    if (pipes < 2) pipes = 2;
    for (int n = 0; n < SHARED_INSTANCES; n++) shared_records[n].delete();
    for (int i = 0; i < set_size[SET_RANDOM]; i++) begin
      record = case_record(SET_RANDOM, i);
      instance_index = record[103:72];
      if (instance_index < SHARED_INSTANCES && record[183:180] != 0)
        shared_records[instance_index].push_back(i);
    end

    // Instances 0 to 15 resident
    for (int n = 0; n < SHARED_INSTANCES; n++) begin
      if (shared_records[n].size() == 0) fail($sformatf("no record fetches vertices for instance %0d", n));
      else candidate_queue.push_back(full_demand_candidate(n, 0, 7, n, -1));
    end
    quiesce();

    shared_stream("eight candidates per bank", 1, pipes);
    shared_stream("32 candidates per bank", 0, pipes);
    check_registers();
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================
  bit random_on;

  task automatic random_counter_reads();
    logic [31:0] data;
    longint      low;
    longint      start;
    while (random_on) begin
      settle_fabric(20 + random_below(60));
      if (!random_on) break;
      start = core_edges;
      case (random_below(6))
        0: begin
          low = (start > 8) ? candidate_count_at[(start - 8) % 256] : 0;
          reg_read(REG_CAND_COUNT, data);
          if (longint'(data) < low || longint'(data) > accepted_candidates)
            fail($sformatf("CAND_COUNT %0d outside %0d to %0d", data, low, accepted_candidates));
        end
        1: begin
          low = (start > 8) ? query_count_at[(start - 8) % 256] : 0;
          reg_read(REG_QUERY_COUNT, data);
          if (longint'(data) < low || longint'(data) > accepted_queries)
            fail($sformatf("QUERY_COUNT %0d outside %0d to %0d", data, low, accepted_queries));
        end
        2: begin
          reg_read(REG_MISS_COUNT, data);
          if (longint'(data) > expected_fills) fail("MISS_COUNT above the misses");
        end
        3: begin
          reg_read(REG_COMPUTE_COUNT, data);
          if (longint'(data) > computed_candidates) fail("COMPUTE_COUNT above the candidates");
        end
        4: begin
          // Shadow base writes change nothing until an invalidate
          reg_write(random_below(2) == 0 ? REG_MATRIX_BASE_LO : REG_MATRIX_BASE_HI, random32());
        end
        default: begin
          reg_read(REG_CREDITS, data);
          if (data > CREDIT_CAPACITY) fail("CREDITS above the capacity");
        end
      endcase
    end
  endtask

  task automatic run_random();
    int  w;
    int  l;
    int  count;
    logic [31:0] mask;

    credit_policy = CREDIT_RANDOM;
    allow_overflow = 1;
    latency_min = 1;
    latency_max = 150;
    random_on = 1;
    fork
      random_counter_reads();
      begin
        while (random_on) begin
          settle(1 + random_below(12));
          if (random_below(400) == 0)
            inject_list.push_back('{tag: 8'(random32()), data: {4{random32()}}, at_edge: 0});
          if (query_queue.size() < 2) begin
            w = random_below(8);
            case (random_below(6))
              0: mask = ALL_LANES;
              1: mask = 32'h1 << random_below(32);
              2: mask = 32'hFF << (8 * random_below(4));
              3: mask = '0;
              default: mask = random32();
            endcase
            push_query(w, random_below(16), mask, random_below(3) == 0 ? random_below(6) : 0);
          end
        end
      end
    join_none

    count = 1500;
    for (int i = 0; i < count; i++) begin
      w = random_below(8);
      l = (random_below(8) == 0) ? (random_below(4) * 8 + 3) : random_below(32);
      push_candidate(SET_RANDOM, random_below(set_size[SET_RANDOM]), w, l,
                     random_below(2) == 0 ? 0 : random_below(24));
      while (candidate_queue.size() > 3) @(posedge core_clk);
    end
    wait_candidates_sent();
    random_on = 0;
    while (ahb_busy) @(posedge fabric_clk);
    allow_overflow = 0;
    quiesce();
    sweep(8'hFF);
    shadow_base = '0;
    check_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : watchdog
    longint limit_ns;
    limit_ns = 400000;
    #(real'(limit_ns));
    fail("watchdog: run did not finish");
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // State of the testbench at the start of each run
  function automatic void start_run();
    core_in_reset = 0;
    reset_open = 0;
    checks_on = 0;
    reset_edge = -1;
    reset_assert_ns = 0.0;
    release_edge = -1;
    ready_edge = -1;
    query_stream_on = 0;
    use_lane_bounds = 0;
    last_withheld_edge = -100;
    withheld_edges.delete();
    stream_mark = 0;
    stream_kind = 0;
    stream_index = 0;
    stream_checked = 0;
    stream_targets_warp.delete();
    stream_targets_lane.delete();
    stream_targets_edge.delete();
    traffic_on = 0;
    random_on = 0;
    feed_on = 0;
    max_latency = 0;
    bounded_queries = 0;
    all_queries = 0;
    last_memory_edge = 0;
    requests_seen = 0;
    credits_given = 0;
    fixed_latency = 64;
    latency_min = 1;
    latency_max = 1;
    vertex_latency = 0;
    initial_credits = CREDIT_CAPACITY;
    credits_to_grant = 0;
    credit_force = 0;
    allow_overflow = 0;
    clear_credits();
    expect_unknown_tag = 0;
    stale_return_at_ready = 0;
    stale_tags.delete();
    stale_mode = STALE_OFF;
    stale_wanted = 0;
    stale_armed = 0;
    tag_after.delete();
    request_tag_seen = 0;
    stale_target_valid = 0;
    stale_edge = -1;
    stale_returns = 0;
    stale_hits = 0;
    ready_edges_checked = 0;
    reset_edges_checked = 0;
    for (int p = 0; p < 3; p++) begin
      reset_candidates[p] = 0;
      reset_queries[p] = 0;
    end
    candidate_queue.delete();
    query_queue.delete();
    for (int i = 0; i < MARKS; i++) begin
      candidate_mark_edge[i] = -1;
      query_mark_edge[i] = -1;
      query_mark_latency[i] = -1;
      query_mark_bounded[i] = 0;
    end
    for (int t = 0; t < 256; t++) tag_outstanding[t] = 0;
    clear_scoreboard();
    case (test_name)
      "credits": credit_policy = CREDIT_MANUAL;
      "random":  credit_policy = CREDIT_RANDOM;
      default:   credit_policy = CREDIT_EAGER;
    endcase
  endfunction

  initial begin : main
    string runs_text;
    string run_names [$];
    int    start;

    // Runs named in one +test=, separated by commas, follow each other, each
    // after a reset of both domains
    runs_text = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", runs_text));
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int i = 0; i <= runs_text.len(); i++) begin
      if (i == runs_text.len() || runs_text[i] == ",") begin
        run_names.push_back(runs_text.substr(start, i - 1));
        start = i + 1;
      end
    end
    rng_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (rng_state == 0) rng_state = 32'h1;

    failures = 0;
    core_edges = 0;
    fabric_edges = 0;
    serial = 0;
    ahb_busy = 0;
    ahb_data_phase = 0;
    test_name = run_names[0];
    start_run();

    // A reset held from time zero may give no negedge event
    core_rst_n = 1'b0;
    note_assertion(1);
    fabric_rst_n = 1'b0;
    cand_valid = 1'b0;
    cand_data = '0;
    query_req_valid = 1'b0;
    query_req_warp = '0;
    query_req_field = '0;
    query_req_mask = '0;
    mem_rtn_valid = 1'b0;
    mem_rtn_tag = '0;
    mem_rtn_data = '0;
    mem_rtn_credit = 1'b0;
    ahb_wdata = '0;
    ahb_idle();
    scan_en = 1'b0;
    scan_in = '0;

    load_cases();
    foreach (run_names[r]) begin
      test_name = run_names[r];
      if (r > 0) start_run();
      $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);
      apply_power_on_reset();

      // Each run is a process of its own, so that its code compiles as a
      // function of its own. Called inline, every run went into the one
      // function of this process, which took minutes to compile.
      case (test_name)
        "workload":       fork run_workload(); join
        "same_bank":      fork run_same_bank(); join
        "core_reset":     fork run_core_reset(); join
        "fabric_reset":   fork run_fabric_reset(); join
        "ahb_core_reset": fork run_ahb_core_reset(); join
        "matrix_alias":   fork run_matrix_alias(); join
        "query_stream":   fork run_query_stream(); join
        "visibility":     fork run_visibility(); join
        "invalidate":     fork run_invalidate(); join
        "credits":        fork run_credits(); join
        "random":         fork run_random(); join
        "reset_edge":     fork run_reset_edge(); join
        "stale_return":   fork run_stale_return(); join
        "shared_bank":    fork run_shared_bank(); join
        default:          fail($sformatf("unknown run %s", test_name));
      endcase

      $display("run %s: %0d core cycles, %0d candidates, %0d queries, %0d requests, readies checked at %0d edges",
               test_name, core_edges, accepted_candidates, accepted_queries, requests_seen,
               ready_edges_checked);
    end
    test_name = runs_text;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

endmodule
