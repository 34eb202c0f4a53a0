// Fill bus capture and buffer writes

module rpe_fill_writer (
  input              clk,
  input              rst,
  input              fill_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [383:0] fill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output             fill_seen,
  output             tag_valid,
  output     [5:0]   tag_row,
  output             tag_original,
  output             tag_list,
  output     [1:0]   tag_slot,
  output             tag_half,
  input              fill_accept,
  output             write_next,
  output             window_we,
  output             window_list,
  output     [7:0]   window_addr,
  output     [359:0] window_data,
  output             original_we,
  output     [5:0]   original_addr,
  output     [319:0] original_data
);

  // Register the bus at the port
  reg         seen;
  reg         row_valid;
  reg [370:0] row;

  always @(posedge clk)
    seen <= fill_valid;

  always @(posedge clk) begin
    if (rst)
      row_valid <= 1'b0;
    else
      row_valid <= fill_valid;
  end

  // Keep the bus words of idle cycles out of the row register
  wire [370:0] fill_word = fill_data[370:0] & {371{fill_valid}};

  always @(posedge clk)
    if (fill_valid)
      row <= fill_word;

  // Decode the tag a cycle ahead of the write
  assign tag_valid = row_valid;
  assign tag_row = row[365:360];
  assign tag_original = row[366];
  assign tag_list = row[367];
  assign tag_slot = row[369:368];
  assign tag_half = row[370];

  wire [7:0] slot_base = (tag_slot == 2'd2) ? 8'd72 : (tag_slot == 2'd1) ? 8'd36 : 8'd0;
  wire [7:0] window_row_addr = {tag_half, 7'd0} + slot_base + {2'b00, tag_row};
  wire [5:0] original_row_addr = {tag_half, tag_row[4:0]};

  // Write the accepted row
  reg         write_window;
  reg         write_original;
  reg         write_list;
  reg [7:0]   write_addr;
  reg [359:0] write_data;

  always @(posedge clk) begin
    if (rst) begin
      write_window <= 1'b0;
      write_original <= 1'b0;
    end else begin
      write_window <= fill_accept & !tag_original;
      write_original <= fill_accept & tag_original;
    end
  end

  always @(posedge clk)
    if (fill_accept) begin
      write_list <= tag_list;
      write_addr <= tag_original ? {2'b00, original_row_addr} : window_row_addr;
      write_data <= row[359:0];
    end

  assign fill_seen = seen;
  assign write_next = fill_accept;
  assign window_we = write_window;
  assign window_list = write_list;
  assign window_addr = write_addr;
  assign window_data = write_data;
  assign original_we = write_original;
  assign original_addr = write_addr[5:0];
  assign original_data = write_data[319:0];

endmodule
