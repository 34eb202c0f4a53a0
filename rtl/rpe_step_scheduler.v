// Step scheduler

module rpe_step_scheduler #(
  parameter ENGINES = 4
) (
  input              clk,
  input              rst,
  input              stall,
  input      [1:0]   requested,
  input      [3:0]   rank_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [379:0] entry_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [11:0]  window_complete,
  input      [1:0]   original_complete,
  input              result_taken,
  input              cmp_valid,
  input      [5:0]   cmp_hit,
  input      [4:1]   cmp_win,
  input              cmp_stop,
  input      [20:0]  cmp_cost,
  output reg         cmd_move_valid,
  output reg         cmd_fix_valid,
  output reg         cmd_move_list,
  output reg [2:0]   cmd_move_offset,
  output reg [2:0]   cmd_fix_offset,
  output reg         cmd_center,
  output reg         cmd_pass,
  output reg         cmd_first,
  output reg         cmd_last,
  output reg [7:0]   cmd_tag,
  output reg         rd_en0,
  output reg [7:0]   rd_addr0,
  output reg         rd_en1,
  output reg [7:0]   rd_addr1,
  output reg         orig_rd_en,
  output reg [5:0]   orig_rd_addr,
  output reg         setup_valid,
  output reg         setup_half,
  output reg [1:0]   setup_slot,
  output reg         setup_center,
  output reg         setup_list,
  output reg         setup_closing,
  output reg [11:0]  setup_disp,
  output reg [20:0]  setup_cost,
  output reg         final_valid,
  output reg         final_half,
  output reg [1:0]   final_slot,
  output reg [20:0]  final_cost,
  output reg [11:0]  final_disp,
  output reg         end_valid,
  output reg         end_half,
  output reg         end_empty
);

  localparam PASSES = (4 + ENGINES - 1) / ENGINES;
  localparam [0:0] PASS_LAST = (PASSES > 1) ? 1'b1 : 1'b0;

  // Window word of row 0 of each survivor, 128 x half + 36 x slot
  localparam [47:0] SURVIVOR_BASE = {8'd200, 8'd164, 8'd128, 8'd72, 8'd36, 8'd0};

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_CENTER = 2'd1;
  localparam [1:0] STATE_READY = 2'd2;
  localparam [1:0] STATE_BUSY = 2'd3;

  // Per-job settings
  wire [2:0] step_limit0 = entry_config[188:186];
  wire [2:0] step_limit1 = entry_config[378:376];

  // Arm jobs in order while a result slot is reserved for each
  reg       arm_index;
  reg       search_index;
  reg [1:0] armed;
  reg [1:0] credits;

  wire       arm = requested[arm_index] & !armed[arm_index] & (credits != 2'd0) & !rst;

  always @(posedge clk) begin
    if (rst)
      credits <= 2'd2;
    else if (arm & !result_taken)
      credits <= credits - 2'd1;
    else if (!arm & result_taken)
      credits <= credits + 2'd1;
  end

  always @(posedge clk) begin
    if (rst)
      arm_index <= 1'b0;
    else if (arm)
      arm_index <= !arm_index;
  end

  // Survivor state, index 3 x half + slot
  reg [11:0]  status;
  reg [71:0]  disp;
  reg [17:0]  steps;
  reg [125:0] cost;
  reg [5:0]   closing;

  // First command of each survivor's next pass
  reg [5:0]  plan_center;
  reg [5:0]  plan_list;
  reg [17:0] plan_move_offset;
  reg [17:0] plan_fix_offset;
  reg [11:0] plan_move_row;
  reg [5:0]  plan_hold_first;
  reg [5:0]  plan_hold_last;
  reg [5:0]  plan_closing;

  // The same for the pass after the one in flight, one set of fix offsets
  // and moved components per winner
  reg [5:0]  prepare;
  reg [5:0]  next_list;
  reg [17:0] next_move_offset;
  reg [53:0] next_fix_offset;
  reg [11:0] next_move_row;
  reg [5:0]  next_hold_first;
  reg [5:0]  next_hold_last;
  reg [5:0]  next_closing;
  reg [17:0] next_steps;
  reg [71:0] next_moves;

  // Present every survivor with the compare of this cycle applied; the
  // compare hands over one-hot survivor and winner flags so that this is
  // a narrow select
  wire [5:0]   can_start;
  wire [5:0]   may_continue;
  wire [5:0]   view_center;
  wire [5:0]   view_list;
  wire [17:0]  view_move_offset;
  wire [17:0]  view_fix_offset;
  wire [11:0]  view_move_row;
  wire [5:0]   view_hold_first;
  wire [5:0]   view_hold_last;
  wire [5:0]   view_closing;
  wire [71:0]  view_disp;
  wire [71:0]  moved_disp;
  wire [17:0]  view_steps;
  wire [125:0] view_cost;

  wire win_left = cmp_win[1];
  wire win_right = cmp_win[2];
  wire win_up = cmp_win[3];
  wire win_down = cmp_win[4];
  wire still_x = !(win_left | win_right);
  wire still_y = !(win_up | win_down);

  genvar e;
  generate
    for (e = 0; e < 6; e = e + 1) begin : view
      localparam HALF = e / 3;
      localparam SLOT = e % 3;
      wire hit = cmp_hit[e];
      wire data_ready = window_complete[6 * HALF + 2 * SLOT] & window_complete[6 * HALF + 2 * SLOT + 1] & original_complete[HALF];
      wire [1:0] state = status[2 * e +: 2];

      assign can_start[e] = hit ? !cmp_stop : (state == STATE_READY) | ((state == STATE_CENTER) & data_ready);
      assign may_continue[e] = hit ? !cmp_stop : (state == STATE_READY) | (state == STATE_CENTER) | ((state == STATE_BUSY) & !closing[e]);

      // Move the list of the pass in flight to the winner
      wire        moving = steps[3 * e];
      wire [11:0] old_disp = disp[12 * e +: 12];
      wire [11:0] moves = next_moves[12 * e +: 12];
      wire [2:0]  old_dx = moving ? old_disp[8:6] : old_disp[2:0];
      wire [2:0]  old_dy = moving ? old_disp[11:9] : old_disp[5:3];
      wire [2:0]  new_dx = ({3{win_left}} & moves[2:0]) | ({3{win_right}} & moves[5:3]) | ({3{still_x}} & old_dx);
      wire [2:0]  new_dy = ({3{win_up}} & moves[8:6]) | ({3{win_down}} & moves[11:9]) | ({3{still_y}} & old_dy);

      assign moved_disp[12 * e +: 12] = moving ? {new_dy, new_dx, old_disp[5:0]} : {old_disp[11:6], new_dy, new_dx};

      // Pick the fix offset of the next step by the winner
      wire [8:0] fix_choices = next_fix_offset[9 * e +: 9];
      wire [2:0] next_fix = ({3{win_left}} & fix_choices[5:3]) | ({3{win_right}} & fix_choices[8:6]) | ({3{still_x}} & fix_choices[2:0]);

      assign view_center[e] = !hit & plan_center[e];
      assign view_list[e] = hit ? next_list[e] : plan_list[e];
      assign view_move_offset[3 * e +: 3] = hit ? next_move_offset[3 * e +: 3] : plan_move_offset[3 * e +: 3];
      assign view_fix_offset[3 * e +: 3] = hit ? next_fix : plan_fix_offset[3 * e +: 3];
      assign view_move_row[2 * e +: 2] = hit ? next_move_row[2 * e +: 2] : plan_move_row[2 * e +: 2];
      assign view_hold_first[e] = hit ? next_hold_first[e] : plan_hold_first[e];
      assign view_hold_last[e] = hit ? next_hold_last[e] : plan_hold_last[e];
      assign view_closing[e] = hit ? next_closing[e] : plan_closing[e];
      assign view_disp[12 * e +: 12] = hit ? moved_disp[12 * e +: 12] : old_disp;
      assign view_steps[3 * e +: 3] = hit ? next_steps[3 * e +: 3] : steps[3 * e +: 3];
      assign view_cost[21 * e +: 21] = ({21{hit}} & cmp_cost) | ({21{!hit}} & cost[21 * e +: 21]);
    end
  endgenerate

  // Pick the next pass: the oldest job first, its survivors in turn. The
  // next job starts only when no survivor of the oldest can go on, so the
  // jobs finish in order.
  reg [1:0] last_slot;

  wire [2:0] old_ready = search_index ? can_start[5:3] : can_start[2:0];
  wire [2:0] new_ready = search_index ? can_start[2:0] : can_start[5:3];
  wire [2:0] old_continue = search_index ? may_continue[5:3] : may_continue[2:0];
  wire       use_old = |old_ready;
  wire       use_new = !use_old & !(|old_continue) & armed[!search_index] & (|new_ready);
  wire [2:0] ready = use_old ? old_ready : new_ready;
  wire       pick_half = use_old ? search_index : !search_index;

  function [2:0] rotate_pick;
    input [2:0] candidates;
    input [1:0] last;
    begin
      case (last)
        2'd0: rotate_pick = candidates[1] ? 3'b010 : candidates[2] ? 3'b100 : {2'b00, candidates[0]};
        2'd1: rotate_pick = candidates[2] ? 3'b100 : candidates[0] ? 3'b001 : {1'b0, candidates[1], 1'b0};
        default: rotate_pick = candidates[0] ? 3'b001 : candidates[1] ? 3'b010 : {candidates[2], 2'b00};
      endcase
    end
  endfunction

  wire [2:0] pick_slot_select = rotate_pick(ready, last_slot);
  wire [1:0] pick_slot = {pick_slot_select[2], pick_slot_select[1]};
  wire [5:0] pick = {pick_slot_select & {3{pick_half}}, pick_slot_select & {3{!pick_half}}};

  // Select the picked survivor's first command
  reg        pick_center;
  reg        pick_list;
  reg [2:0]  pick_move_offset;
  reg [2:0]  pick_fix_offset;
  reg [7:0]  pick_move_addr;
  reg [7:0]  pick_base;
  reg        pick_hold_first;
  reg        pick_hold_last;
  reg        pick_closing;
  reg [11:0] pick_disp;
  reg [2:0]  pick_steps;
  reg [20:0] pick_cost;
  integer    n;

  always @* begin
    pick_center = 1'b0;
    pick_list = 1'b0;
    pick_move_offset = 3'd0;
    pick_fix_offset = 3'd0;
    pick_move_addr = 8'd0;
    pick_base = 8'd0;
    pick_hold_first = 1'b0;
    pick_hold_last = 1'b0;
    pick_closing = 1'b0;
    pick_disp = 12'd0;
    pick_steps = 3'd0;
    pick_cost = 21'd0;
    for (n = 0; n < 6; n = n + 1) begin
      pick_center = pick_center | (pick[n] & view_center[n]);
      pick_list = pick_list | (pick[n] & view_list[n]);
      pick_move_offset = pick_move_offset | ({3{pick[n]}} & view_move_offset[3 * n +: 3]);
      pick_fix_offset = pick_fix_offset | ({3{pick[n]}} & view_fix_offset[3 * n +: 3]);
      pick_move_addr = pick_move_addr | ({8{pick[n]}} & (SURVIVOR_BASE[8 * n +: 8] + {6'd0, view_move_row[2 * n +: 2]}));
      pick_base = pick_base | ({8{pick[n]}} & SURVIVOR_BASE[8 * n +: 8]);
      pick_hold_first = pick_hold_first | (pick[n] & view_hold_first[n]);
      pick_hold_last = pick_hold_last | (pick[n] & view_hold_last[n]);
      pick_closing = pick_closing | (pick[n] & view_closing[n]);
      pick_disp = pick_disp | ({12{pick[n]}} & view_disp[12 * n +: 12]);
      pick_steps = pick_steps | ({3{pick[n]}} & view_steps[3 * n +: 3]);
      pick_cost = pick_cost | ({21{pick[n]}} & view_cost[21 * n +: 21]);
    end
  end

  // Issue state of the running pass
  reg        active;
  reg [5:0]  row;
  reg        pass;
  reg        group_half;
  reg [1:0]  group_slot;
  reg        group_center;
  reg        group_list;
  reg [11:0] group_disp;
  reg [2:0]  group_steps;
  reg [7:0]  group_base;
  reg [7:0]  group_move_addr;
  reg        group_hold_first;
  reg        group_hold_last;

  wire start = !stall & !active & (use_old | use_new);
  wire issue = !stall & (active | start);

  // Form the next command of the running pass. Row counts the command in
  // the registers, and the addresses step from it; the moving row is
  // clamped into the window by holding its address at either end.
  wire       wrap = cmd_last;
  wire [5:0] run_row = wrap ? 6'd0 : row + 6'd1;
  wire       run_pass = wrap | pass;
  wire       run_fix = group_center | (!wrap & (row != 6'd0));
  wire       run_first = !group_center & !wrap & (row == 6'd1);
  wire       run_last = !wrap & (row == (group_center ? 6'd30 : 6'd32));
  wire       run_end = run_last & (group_center | (run_pass == PASS_LAST));
  wire       run_hold = ((row == 6'd0) & group_hold_first) | ((row == 6'd32) & group_hold_last);

  wire [7:0] move_addr = group_list ? rd_addr1 : rd_addr0;
  wire [7:0] fix_addr = group_list ? rd_addr0 : rd_addr1;
  wire [2:0] fix_dy = group_list ? group_disp[5:3] : group_disp[11:9];
  wire [7:0] fix_row1 = group_base + {{5{fix_dy[2]}}, fix_dy} + 8'd1;
  wire [7:0] run_move_addr = wrap ? group_move_addr : move_addr + {7'd0, !run_hold};
  wire [7:0] run_fix_addr = (!group_center & (row == 6'd0)) ? fix_row1 : fix_addr + 8'd1;
  wire [4:0] run_block_row = wrap ? 5'd30 : orig_rd_addr[4:0] + 5'd1;

  // Register the command at the macros
  always @(posedge clk) begin
    if (rst) begin
      cmd_move_valid <= 1'b0;
      cmd_fix_valid <= 1'b0;
      rd_en0 <= 1'b0;
      rd_en1 <= 1'b0;
      orig_rd_en <= 1'b0;
    end else if (start) begin
      cmd_move_valid <= 1'b1;
      cmd_fix_valid <= pick_center;
      rd_en0 <= !pick_list;
      rd_en1 <= pick_list | pick_center;
      orig_rd_en <= pick_center;
    end else begin
      cmd_move_valid <= issue;
      cmd_fix_valid <= issue & run_fix;
      rd_en0 <= issue & (!group_list | run_fix);
      rd_en1 <= issue & (group_list | run_fix);
      orig_rd_en <= issue & run_fix;
    end
  end

  always @(posedge clk)
    if (start) begin
      cmd_move_list <= pick_list;
      cmd_move_offset <= pick_move_offset;
      cmd_fix_offset <= pick_fix_offset;
      cmd_center <= pick_center;
      cmd_pass <= 1'b0;
      cmd_first <= pick_center;
      cmd_last <= 1'b0;
      cmd_tag <= {2'b00, pick_center | !PASS_LAST, 1'b0, pick_half, pick_slot, pick_center};
      rd_addr0 <= pick_move_addr;
      rd_addr1 <= pick_move_addr;
      orig_rd_addr <= {pick_half, pick_center ? 5'd0 : 5'd30};
    end else if (issue) begin
      cmd_pass <= run_pass;
      cmd_first <= run_first;
      cmd_last <= run_last;
      cmd_tag <= {2'b00, group_center | (run_pass == PASS_LAST), run_pass, group_half, group_slot, group_center};
      rd_addr0 <= group_list ? run_fix_addr : run_move_addr;
      rd_addr1 <= group_list ? run_move_addr : run_fix_addr;
      orig_rd_addr <= {group_half, run_block_row};
    end

  // Advance through the rows and passes
  always @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (issue)
      active <= start | !run_end;
  end

  always @(posedge clk)
    if (issue) begin
      row <= start ? 6'd0 : run_row;
      pass <= !start & run_pass;
    end

  always @(posedge clk)
    if (start) begin
      group_half <= pick_half;
      group_slot <= pick_slot;
      group_center <= pick_center;
      group_list <= pick_list;
      group_disp <= pick_disp;
      group_steps <= pick_steps;
      group_base <= pick_base;
      group_move_addr <= pick_move_addr;
      group_hold_first <= pick_hold_first;
      group_hold_last <= pick_hold_last;
    end

  always @(posedge clk) begin
    if (rst)
      last_slot <= 2'd2;
    else if (start)
      last_slot <= pick_slot;
  end

  // Hand the pass to the cost compare
  always @(posedge clk) begin
    if (rst)
      setup_valid <= 1'b0;
    else
      setup_valid <= start;
  end

  always @(posedge clk)
    if (start) begin
      setup_half <= pick_half;
      setup_slot <= pick_slot;
      setup_center <= pick_center;
      setup_list <= pick_list;
      setup_closing <= pick_closing;
      setup_disp <= pick_disp;
      setup_cost <= pick_cost;
    end

  // Derive the step after the running pass from its settings
  wire       after_list = !group_center & !group_list;
  wire [2:0] after_move_dx = after_list ? group_disp[8:6] : group_disp[2:0];
  wire [2:0] after_move_dy = after_list ? group_disp[11:9] : group_disp[5:3];
  wire [2:0] after_fix_dx = after_list ? group_disp[2:0] : group_disp[8:6];
  wire [1:0] after_move_row = (after_move_dy == 3'b110) ? 2'd0 : after_move_dy[1:0] + 2'd1;
  wire [2:0] after_steps = group_center ? 3'd0 : group_steps + 3'd1;
  wire [2:0] after_limit = group_half ? step_limit1 : step_limit0;
  wire       after_closing = (after_steps + 3'd1 == after_limit);
  wire [2:0] flight_dx = group_list ? group_disp[8:6] : group_disp[2:0];
  wire [2:0] flight_dy = group_list ? group_disp[11:9] : group_disp[5:3];

  // Update the survivors
  genvar h;
  genvar s;
  generate
    for (h = 0; h < 2; h = h + 1) begin : half
      for (s = 0; s < 3; s = s + 1) begin : survivor
        localparam SURVIVOR = 3 * h + s;
        wire [1:0] count = rank_count[2 * h +: 2];
        wire [2:0] limit = h ? step_limit1 : step_limit0;
        wire arm_here = arm & (arm_index == h);
        wire hit = cmp_hit[SURVIVOR];
        wire start_here = start & pick[SURVIVOR];

        always @(posedge clk) begin
          if (rst)
            status[2 * SURVIVOR +: 2] <= STATE_IDLE;
          else if (start_here)
            status[2 * SURVIVOR +: 2] <= STATE_BUSY;
          else if (hit)
            status[2 * SURVIVOR +: 2] <= cmp_stop ? STATE_IDLE : STATE_READY;
          else if (arm_here)
            status[2 * SURVIVOR +: 2] <= (s < count) ? STATE_CENTER : STATE_IDLE;
        end

        always @(posedge clk)
          if (start_here)
            closing[SURVIVOR] <= view_closing[SURVIVOR];

        always @(posedge clk)
          if (hit | arm_here) begin
            disp[12 * SURVIVOR +: 12] <= hit ? moved_disp[12 * SURVIVOR +: 12] : 12'd0;
            steps[3 * SURVIVOR +: 3] <= hit ? next_steps[3 * SURVIVOR +: 3] : 3'd0;
          end

        always @(posedge clk)
          if (hit)
            cost[21 * SURVIVOR +: 21] <= cmp_cost;

        // Take the next step's first command on a compare, the center
        // pass on arming
        always @(posedge clk)
          if (hit) begin
            plan_center[SURVIVOR] <= 1'b0;
            plan_list[SURVIVOR] <= next_list[SURVIVOR];
            plan_move_offset[3 * SURVIVOR +: 3] <= next_move_offset[3 * SURVIVOR +: 3];
            plan_fix_offset[3 * SURVIVOR +: 3] <= view_fix_offset[3 * SURVIVOR +: 3];
            plan_move_row[2 * SURVIVOR +: 2] <= next_move_row[2 * SURVIVOR +: 2];
            plan_hold_first[SURVIVOR] <= next_hold_first[SURVIVOR];
            plan_hold_last[SURVIVOR] <= next_hold_last[SURVIVOR];
            plan_closing[SURVIVOR] <= next_closing[SURVIVOR];
          end else if (arm_here) begin
            plan_center[SURVIVOR] <= 1'b1;
            plan_list[SURVIVOR] <= 1'b0;
            plan_move_offset[3 * SURVIVOR +: 3] <= 3'd2;
            plan_fix_offset[3 * SURVIVOR +: 3] <= 3'd2;
            plan_move_row[2 * SURVIVOR +: 2] <= 2'd2;
            plan_hold_first[SURVIVOR] <= 1'b0;
            plan_hold_last[SURVIVOR] <= 1'b0;
            plan_closing[SURVIVOR] <= (limit == 3'd0);
          end

        // Prepare the step after the pass in flight in the cycle after the
        // pass starts; the survivor's compare is a whole pass away
        always @(posedge clk) begin
          if (rst)
            prepare[SURVIVOR] <= 1'b0;
          else
            prepare[SURVIVOR] <= start_here;
        end

        always @(posedge clk)
          if (prepare[SURVIVOR]) begin
            next_list[SURVIVOR] <= after_list;
            next_move_offset[3 * SURVIVOR +: 3] <= after_move_dx + 3'd2;
            next_fix_offset[9 * SURVIVOR +: 9] <= {after_fix_dx + 3'd3, after_fix_dx + 3'd1, after_fix_dx + 3'd2};
            next_move_row[2 * SURVIVOR +: 2] <= after_move_row;
            next_hold_first[SURVIVOR] <= (after_move_dy == 3'b110);
            next_hold_last[SURVIVOR] <= (after_move_dy == 3'b010);
            next_closing[SURVIVOR] <= after_closing;
            next_steps[3 * SURVIVOR +: 3] <= after_steps;
            next_moves[12 * SURVIVOR +: 12] <= {flight_dy + 3'd1, flight_dy - 3'd1, flight_dx + 3'd1, flight_dx - 3'd1};
          end
      end
    end
  endgenerate

  // Report a finished survivor
  reg [11:0] hit_disp;
  integer    m;

  always @* begin
    hit_disp = 12'd0;
    for (m = 0; m < 6; m = m + 1)
      hit_disp = hit_disp | ({12{cmp_hit[m]}} & moved_disp[12 * m +: 12]);
  end

  always @(posedge clk) begin
    if (rst)
      final_valid <= 1'b0;
    else
      final_valid <= cmp_valid & cmp_stop;
  end

  always @(posedge clk)
    if (cmp_valid & cmp_stop) begin
      final_half <= |cmp_hit[5:3];
      final_slot <= {cmp_hit[2] | cmp_hit[5], cmp_hit[1] | cmp_hit[4]};
      final_cost <= cmp_cost;
      final_disp <= hit_disp;
    end

  // End the oldest job once all its survivors have finished
  wire [1:0] old_status0 = search_index ? status[7:6] : status[1:0];
  wire [1:0] old_status1 = search_index ? status[9:8] : status[3:2];
  wire [1:0] old_status2 = search_index ? status[11:10] : status[5:4];
  wire       old_idle = (old_status0 == STATE_IDLE) & (old_status1 == STATE_IDLE) & (old_status2 == STATE_IDLE);
  wire       job_end = armed[search_index] & old_idle & !rst;
  wire [1:0] old_count = search_index ? rank_count[3:2] : rank_count[1:0];

  always @(posedge clk) begin
    if (rst)
      search_index <= 1'b0;
    else if (job_end)
      search_index <= !search_index;
  end

  generate
    for (h = 0; h < 2; h = h + 1) begin : jobs
      always @(posedge clk) begin
        if (rst)
          armed[h] <= 1'b0;
        else if (arm & (arm_index == h))
          armed[h] <= 1'b1;
        else if (job_end & (search_index == h))
          armed[h] <= 1'b0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      end_valid <= 1'b0;
    else
      end_valid <= job_end;
  end

  always @(posedge clk)
    if (job_end) begin
      end_half <= search_index;
      end_empty <= (old_count == 2'd0);
    end

endmodule
