// ============================================================================
// front_seq_stub.sv : stand-in for cau_fp_seq in the front-part benches
// ============================================================================
module front_seq_stub
  import cau_pkg::*;
#(
  parameter int LATENCY = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         issue_ready,
  input  logic         issue_valid,
  input  logic [5:0]   issue_slot,
  input  logic [2:0]   issue_warp,
  input  logic [4:0]   issue_lane,
  input  logic [15:0]  issue_demand,
  input  logic         issue_vertices,
  input  logic [383:0] op_matrix,
  input  logic [191:0] op_ray,
  input  logic [287:0] op_vertex,
  output logic         result_valid,
  output logic [2:0]   result_warp,
  output logic [4:0]   result_lane,
  output logic [2:0]   result_word,
  output logic [63:0]  result_data,
  output logic         result_last,
  output logic [5:0]   result_slot
);

  typedef struct {
    longint     start;
    logic [2:0] warp;
    logic [4:0] lane;
    logic [5:0] slot;
  } job_t;

  job_t   jobs[$];
  longint cycle;
  int     countdown;
  int     word;
  bit     sticky;

  initial begin
    sticky = $test$plusargs("sticky");
  end

  // Ready is one cycle in every INTERVAL, or held until used with +sticky
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
      countdown   <= INTERVAL - 1;
      cycle       <= 0;
    end else begin
      cycle <= cycle + 1;
      if (issue_ready & (issue_valid | ~sticky)) begin
        issue_ready <= 1'b0;
        countdown   <= INTERVAL - 2;
      end else if (~issue_ready) begin
        if (countdown == 0) begin
          issue_ready <= 1'b1;
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      word         <= 3;
      jobs.delete();
    end else begin
      if (issue_valid & issue_ready) begin
        jobs.push_back('{cycle + LATENCY, issue_warp, issue_lane, issue_slot});
      end
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      if (jobs.size() != 0 && jobs[0].start <= cycle) begin
        result_valid <= 1'b1;
        result_warp  <= jobs[0].warp;
        result_lane  <= jobs[0].lane;
        result_slot  <= jobs[0].slot;
        result_word  <= 3'(word);
        result_data  <= {32'(word), 32'(jobs[0].slot)};
        result_last  <= word == 7;
        if (word == 7) begin
          word <= 3;
          void'(jobs.pop_front());
        end else begin
          word <= word + 1;
        end
      end
    end
  end

endmodule
