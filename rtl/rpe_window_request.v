// Window and original requests

module rpe_window_request (
  input              clk,
  input              rst,
  input              port_rst,
  input              fill_seen,
  input      [1:0]   ranked,
  input      [3:0]   rank_count,
  input      [23:0]  rank_pairs,
  input      [1023:0] entry_refs,
  input              entry_release,
  input              entry_release_index,
  output             req_valid,
  input              req_ready,
  output     [39:0]  req_data,
  input              tag_valid,
  input      [5:0]   tag_row,
  input              tag_original,
  input              tag_list,
  input      [1:0]   tag_slot,
  input              tag_half,
  output             fill_accept,
  output     [1:0]   requested,
  output     [11:0]  window_complete,
  output     [1:0]   original_complete,
  output             outstanding_any
);

  // Wait for a quiet fill bus after reset
  reg [9:0] quiet;
  reg       quiet_done;

  always @(posedge clk) begin
    if (rst)
      quiet <= 10'd0;
    else if (fill_seen)
      quiet <= 10'd0;
    else if (!quiet_done)
      quiet <= quiet + 10'd1;
  end

  always @(posedge clk) begin
    if (rst)
      quiet_done <= 1'b0;
    else if (!fill_seen & (quiet == 10'd511))
      quiet_done <= 1'b1;
  end

  // Sequence the requests of one job
  reg        index;
  reg        active;
  reg [2:0]  step;
  reg [1:0]  done;
  reg        request_valid;
  reg [39:0] request_data;
  reg        request_last;

  wire [1:0]   count = index ? rank_count[3:2] : rank_count[1:0];
  wire [11:0]  pairs = index ? rank_pairs[23:12] : rank_pairs[11:0];
  wire [511:0] refs = index ? entry_refs[1023:512] : entry_refs[511:0];

  wire start = !active & ranked[index] & !done[index] & quiet_done;
  wire start_empty = start & (count == 2'd0);
  wire accepted = request_valid & req_ready;
  wire finished = accepted & request_last;
  wire [2:0] step_last = {count, 1'b0};
  wire issue = active & (!request_valid | req_ready) & (step <= step_last);

  always @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (start & !start_empty)
      active <= 1'b1;
    else if (finished)
      active <= 1'b0;
  end

  always @(posedge clk) begin
    if (start)
      step <= 3'd0;
    else if (issue)
      step <= step + 3'd1;
  end

  always @(posedge clk) begin
    if (rst)
      index <= 1'b0;
    else if (start_empty | finished)
      index <= !index;
  end

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : track
      always @(posedge clk) begin
        if (rst)
          done[h] <= 1'b0;
        else if ((start_empty | finished) & (index == h))
          done[h] <= 1'b1;
        else if (entry_release & (entry_release_index == h))
          done[h] <= 1'b0;
      end
    end
  endgenerate

  // Build the request: original first, then list 0 and list 1 per slot
  wire [1:0]  slot = (step <= 3'd2) ? 2'd0 : (step <= 3'd4) ? 2'd1 : 2'd2;
  wire        list = !step[0];
  wire [3:0]  pair = pairs[4 * slot +: 4];
  wire [1:0]  reference = list ? pair[1:0] : pair[3:2];
  wire [31:0] vector = refs[256 * list + 64 * reference +: 32];
  wire        original = (step == 3'd0);

  wire [39:0] request_next = original ?
    {1'b0, 1'b1, index, 37'd0} :
    {1'b0, 1'b0, index, slot, reference, list, vector};

  always @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else if (issue)
      request_valid <= 1'b1;
    else if (accepted)
      request_valid <= 1'b0;
  end

  always @(posedge clk)
    if (issue) begin
      request_data <= request_next;
      request_last <= (step == step_last);
    end

  // Track outstanding requests and their rows
  wire accepted_original = accepted & request_data[38];
  wire accepted_window = accepted & !request_data[38];
  wire accepted_half = request_data[37];
  wire [3:0] accepted_window_index = 4'd6 * {3'd0, accepted_half} + {1'b0, request_data[36:35], 1'b0} + {3'd0, request_data[32]};

  wire [3:0] tag_window_index = 4'd6 * {3'd0, tag_half} + {1'b0, tag_slot, 1'b0} + {3'd0, tag_list};

  reg [11:0] window_open;
  reg [11:0] window_full;
  reg [1:0]  original_open;
  reg [1:0]  original_full;

  wire hit_window = tag_valid & !tag_original & (tag_slot != 2'd3) & (tag_row < 6'd36) & window_open[tag_window_index];
  wire hit_original = tag_valid & tag_original & (tag_row < 6'd32) & original_open[tag_half];

  genvar w;
  generate
    for (w = 0; w < 12; w = w + 1) begin : windows
      reg [5:0] rows;
      wire hit = hit_window & (tag_window_index == w);
      wire last = hit & (rows == 6'd35);

      always @(posedge clk) begin
        if (accepted_window & (accepted_window_index == w))
          rows <= 6'd0;
        else if (hit)
          rows <= rows + 6'd1;
      end

      always @(posedge clk) begin
        if (rst)
          window_open[w] <= 1'b0;
        else if (accepted_window & (accepted_window_index == w))
          window_open[w] <= 1'b1;
        else if (last)
          window_open[w] <= 1'b0;
      end

      always @(posedge clk) begin
        if (rst)
          window_full[w] <= 1'b0;
        else if (accepted_window & (accepted_window_index == w))
          window_full[w] <= 1'b0;
        else if (last)
          window_full[w] <= 1'b1;
      end
    end

    for (h = 0; h < 2; h = h + 1) begin : originals
      reg [4:0] rows;
      wire hit = hit_original & (tag_half == h);
      wire last = hit & (rows == 5'd31);

      always @(posedge clk) begin
        if (accepted_original & (accepted_half == h))
          rows <= 5'd0;
        else if (hit)
          rows <= rows + 5'd1;
      end

      always @(posedge clk) begin
        if (rst)
          original_open[h] <= 1'b0;
        else if (accepted_original & (accepted_half == h))
          original_open[h] <= 1'b1;
        else if (last)
          original_open[h] <= 1'b0;
      end

      always @(posedge clk) begin
        if (rst)
          original_full[h] <= 1'b0;
        else if (accepted_original & (accepted_half == h))
          original_full[h] <= 1'b0;
        else if (last)
          original_full[h] <= 1'b1;
      end
    end
  endgenerate

  assign req_valid = request_valid & !port_rst;
  assign req_data = request_data;
  assign fill_accept = hit_window | hit_original;
  assign requested = done;
  assign window_complete = window_full;
  assign original_complete = original_full;
  assign outstanding_any = (|window_open) | (|original_open);

endmodule
