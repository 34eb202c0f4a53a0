// Job intake and job queue

module rpe_job_intake (
  input              clk,
  input              rst,
  input              port_rst,
  input              config_loaded,
  input      [189:0] config_current,
  input              job_valid,
  input              job_first,
  input      [127:0] job_data,
  output             job_ready,
  input              entry_release,
  input              entry_release_index,
  output     [1:0]   entry_valid,
  output     [1023:0] entry_refs,
  output     [379:0] entry_config
);

  reg [1:0]   beat;
  reg [383:0] staging;
  reg [189:0] staging_config;
  reg         write_index;
  reg [1:0]   occupied;
  reg [511:0] refs0;
  reg [511:0] refs1;
  reg [189:0] config0;
  reg [189:0] config1;

  // Offer a beat; beat 3 needs a free entry
  wire entry_free = !occupied[write_index];
  wire ready = config_loaded & (beat != 2'd3 | entry_free) & !port_rst;
  wire take = job_valid & ready;

  // Sort the beat: a first beat restarts, a stray beat is dropped
  wire take_first = take & job_first;
  wire take_next = take & !job_first & (beat != 2'd0);
  wire take_last = take_next & (beat == 2'd3);

  always @(posedge clk) begin
    if (rst)
      beat <= 2'd0;
    else if (take_first)
      beat <= 2'd1;
    else if (take_next)
      beat <= beat + 2'd1;
  end

  // Keep the bus words of idle cycles out of the staging and entry registers
  wire [127:0] job_word = job_data & {128{job_valid}};

  // Hold beats 0 to 2 and the configuration of beat 0
  always @(posedge clk)
    if (take_first)
      staging[127:0] <= job_word;

  always @(posedge clk)
    if (take_next & (beat == 2'd1))
      staging[255:128] <= job_word;

  always @(posedge clk)
    if (take_next & (beat == 2'd2))
      staging[383:256] <= job_word;

  always @(posedge clk)
    if (take_first)
      staging_config <= config_current;

  // Write the entry with beat 3
  always @(posedge clk)
    if (take_last & !write_index)
      refs0 <= {job_word, staging};

  always @(posedge clk)
    if (take_last & write_index)
      refs1 <= {job_word, staging};

  always @(posedge clk)
    if (take_last & !write_index)
      config0 <= staging_config;

  always @(posedge clk)
    if (take_last & write_index)
      config1 <= staging_config;

  always @(posedge clk) begin
    if (rst)
      write_index <= 1'b0;
    else if (take_last)
      write_index <= !write_index;
  end

  // Track occupied entries
  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : track
      always @(posedge clk) begin
        if (rst)
          occupied[h] <= 1'b0;
        else if (take_last & (write_index == h))
          occupied[h] <= 1'b1;
        else if (entry_release & (entry_release_index == h))
          occupied[h] <= 1'b0;
      end
    end
  endgenerate

  assign job_ready = ready;
  assign entry_valid = occupied;
  assign entry_refs = {refs1, refs0};
  assign entry_config = {config1, config0};

endmodule
