// Result choice and result port

module rpe_result (
  input              clk,
  input              rst,
  input              port_rst,
  input      [1023:0] entry_refs,
  input      [23:0]  rank_pairs,
  input              final_valid,
  input              final_half,
  input      [1:0]   final_slot,
  input      [20:0]  final_cost,
  input      [11:0]  final_disp,
  input              end_valid,
  input              end_empty,
  output             res_valid,
  input              res_ready,
  output     [95:0]  res_data,
  output             result_taken,
  output             result_busy
);

  // Look up the pair and its vectors
  wire [511:0] refs = final_half ? entry_refs[1023:512] : entry_refs[511:0];
  wire [11:0]  pairs = final_half ? rank_pairs[23:12] : rank_pairs[11:0];
  wire [3:0]   pair = pairs[4 * final_slot +: 4];
  wire [31:0]  vector0 = refs[64 * {1'b0, pair[3:2]} +: 32];
  wire [31:0]  vector1 = refs[256 + 64 * {1'b0, pair[1:0]} +: 32];

  function [15:0] moved;
    input [15:0] component;
    input [2:0] displacement;
    begin
      moved = component + {{11{displacement[2]}}, displacement, 2'b00};
    end
  endfunction

  reg        found_valid;
  reg        found_end;
  reg        found_empty;
  reg [3:0]  found_pair;
  reg [20:0] found_cost;
  reg [63:0] found_vectors;
  reg [11:0] found_disp;

  always @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
      found_end <= 1'b0;
    end else begin
      found_valid <= final_valid;
      found_end <= end_valid;
    end
  end

  always @(posedge clk)
    if (final_valid) begin
      found_pair <= pair;
      found_cost <= final_cost;
      found_vectors <= {vector1, vector0};
      found_disp <= final_disp;
    end

  always @(posedge clk)
    if (end_valid)
      found_empty <= end_empty;

  // Move the vectors by the final displacement
  wire [63:0] moved_vectors = {
    moved(found_vectors[63:48], found_disp[11:9]),
    moved(found_vectors[47:32], found_disp[8:6]),
    moved(found_vectors[31:16], found_disp[5:3]),
    moved(found_vectors[15:0], found_disp[2:0])
  };

  // Keep the best survivor of the job; an equal cost goes to the lower pair
  reg        best_valid;
  reg [3:0]  best_pair;
  reg [20:0] best_cost;
  reg [63:0] best_vectors;

  wire better = !best_valid | (found_cost < best_cost) | ((found_cost == best_cost) & (found_pair < best_pair));

  always @(posedge clk) begin
    if (rst)
      best_valid <= 1'b0;
    else if (found_end)
      best_valid <= 1'b0;
    else if (found_valid)
      best_valid <= 1'b1;
  end

  always @(posedge clk)
    if (found_valid & better) begin
      best_pair <= found_pair;
      best_cost <= found_cost;
      best_vectors <= moved_vectors;
    end

  wire [95:0] job_result = found_empty ?
    {6'd0, 1'b1, 4'd0, 21'h1FFFFF, 64'd0} :
    {6'd0, 1'b0, best_pair, best_cost, best_vectors};

  // Hold two results in job order
  reg        out_valid;
  reg [95:0] out_data;
  reg        wait_valid;
  reg [95:0] wait_data;

  wire taken = out_valid & res_ready & !port_rst;
  wire push = found_end;
  wire to_out = push & (!out_valid | (taken & !wait_valid));
  wire to_wait = push & !to_out;

  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (push | taken)
      out_valid <= to_out | wait_valid | (out_valid & !taken);
  end

  always @(posedge clk)
    if (to_out)
      out_data <= job_result;
    else if (taken & wait_valid)
      out_data <= wait_data;

  always @(posedge clk) begin
    if (rst)
      wait_valid <= 1'b0;
    else if (to_wait)
      wait_valid <= 1'b1;
    else if (taken)
      wait_valid <= 1'b0;
  end

  always @(posedge clk)
    if (to_wait)
      wait_data <= job_result;

  assign res_valid = out_valid & !port_rst;
  assign res_data = out_data;
  assign result_taken = taken;
  assign result_busy = found_valid | found_end | best_valid | out_valid | wait_valid;

endmodule
