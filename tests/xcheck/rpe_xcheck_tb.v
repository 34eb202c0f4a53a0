// Four-state reset check

`timescale 1ns/1ps

module rpe_xcheck_tb;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg job_valid = 1'b0;
  reg job_first = 1'b0;
  reg [127:0] job_data = 128'd0;
  reg req_ready = 1'b0;
  reg fill_valid = 1'b0;
  reg [383:0] fill_data = 384'd0;
  reg res_ready = 1'b0;
  reg ring_in = 1'b0;
  reg ring_shift = 1'b0;
  reg ring_update = 1'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [15:0] scan_in = 16'd0;

  wire job_ready;
  wire req_valid;
  wire [39:0] req_data;
  wire res_valid;
  wire [95:0] res_data;
  wire ring_out;
  wire [15:0] scan_out;

  rpe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_first   (job_first),
    .job_data    (job_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  reg core_hold = 1'b0;

  always #0.4545 core_clk = !core_clk && !core_hold;
  always #5 ring_clk = !ring_clk;

  integer errors = 0;
  integer reset_cycles = 10;
  integer wait_cycles;
  reg [95:0] expected;

`ifdef NETLIST
  // Root-gated flops and the longest chain, written for this netlist
  `include "xcheck_netlist.vh"

  reg [8*256-1:0] state_file;
  reg [TREE_FLOPS-1:0] reference [0:0];
  reg [8*128-1:0] flop_name;
  integer state_handle;
  integer index;
  integer count;
  integer compared;
  reg [7:0] engine_pulses = 8'd0;
  reg [7:0] buffer_pulses = 8'd0;
`else
  wire [1:0] root_clocks = {dut.buffer_gate.gated_clk, dut.engine_gate.gated_clk};
`endif

  localparam IDLE_CYCLES = 200;

  reg idle_window = 1'b0;
  integer engine_edges;
  integer buffer_edges;

  // Report a signal that is unknown
  task check_known;
    input [8*48-1:0] name;
    input value_known;
    begin
      if (!value_known) begin
        $display("XCHECK unknown: %0s at time %0t", name, $time);
        errors = errors + 1;
      end
    end
  endtask

`ifdef NETLIST
  // Load every flop with one; each stage inverts, so the bits alternate by their distance from the end.
  // The core clock stops once its chains are loaded, because the ring chain takes longer on its slower clock.
  task scan_load;
    begin
      $display("XCHECK scan shift of %0d core and %0d ring cycles loads a one into every flop", CORE_SHIFTS, RING_SHIFTS);
      scan_mode = 1'b1;
      scan_en = 1'b1;
      fork
        begin : core_chains
          integer core_shift;
          for (core_shift = 0; core_shift < CORE_SHIFTS; core_shift = core_shift + 1) begin
            @(negedge core_clk);
            scan_in[14:0] = ((CORE_SHIFTS - 1 - core_shift) % 2 == 0) ? 15'h7FFF : 15'h0000;
          end
          @(posedge core_clk);
          core_hold = 1'b1;
        end
        begin : ring_chain
          integer ring_shift;
          for (ring_shift = 0; ring_shift < RING_SHIFTS; ring_shift = ring_shift + 1) begin
            @(negedge ring_clk);
            scan_in[15] = ((RING_SHIFTS - 1 - ring_shift) % 2 == 0) ? 1'b1 : 1'b0;
          end
          @(negedge ring_clk);
        end
      join
      #1;
      if (scan_out !== 16'h0000) begin
        $display("XCHECK scan_out %b after the load, every chain should end on a one", scan_out);
        errors = errors + 1;
      end
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = 16'd0;
      core_hold = 1'b0;
    end
  endtask

  // Record which root-gated flops the reset sets, or compare them with a run from all unknown
  task reset_state;
    begin
      count = 0;
      for (index = 0; index < TREE_FLOPS; index = index + 1)
        if (tree_state[index] !== 1'bx)
          count = count + 1;
      $display("XCHECK %0d of %0d root-gated flops known after reset", count, TREE_FLOPS);
      if ($value$plusargs("record=%s", state_file)) begin
        state_handle = $fopen(state_file, "w");
        $fwrite(state_handle, "%b\n", tree_state);
        $fclose(state_handle);
        $display("XCHECK root-gated flops after reset written to %0s", state_file);
      end
      if ($value$plusargs("compare=%s", state_file)) begin
        reference[0] = {TREE_FLOPS{1'bx}};
        $readmemb(state_file, reference);
        compared = 0;
        count = 0;
        for (index = 0; index < TREE_FLOPS; index = index + 1) begin
          if (reference[0][index] !== 1'bx) begin
            compared = compared + 1;
            if (tree_state[index] !== reference[0][index]) begin
              if (count < 5) begin
                tree_flop_name(index, flop_name);
                $display("XCHECK %0s is %b after reset, %b after the reset from all unknown", flop_name, tree_state[index], reference[0][index]);
              end
              count = count + 1;
            end
          end
        end
        $display("XCHECK %0d root-gated flops compared with the reset from all unknown, %0d differ", compared, count);
        if (compared == 0 || count > 0)
          errors = errors + 1;
      end
    end
  endtask

  // Require both root gates to pass every clock edge in the last cycles of the core reset
  always @(posedge core_clk) begin
    #0.1;
    engine_pulses = {engine_pulses[6:0], root_clocks[0] === 1'b1};
    buffer_pulses = {buffer_pulses[6:0], root_clocks[1] === 1'b1};
  end

  task check_root_gates;
    begin
      if (engine_pulses !== 8'hFF || buffer_pulses !== 8'hFF) begin
        $display("XCHECK root gates closed in reset: engine tree %b, buffer tree %b over the last 8 cycles", engine_pulses, buffer_pulses);
        errors = errors + 1;
      end
      else begin
        $display("XCHECK both root gates open through the last 8 cycles of the reset");
      end
    end
  endtask
`endif

  // Count root gate edges in the idle window
  always @(posedge root_clocks[0])
    if (idle_window)
      engine_edges = engine_edges + 1;

  always @(posedge root_clocks[1])
    if (idle_window)
      buffer_edges = buffer_edges + 1;

  // Require both root gates to stay closed while no job, fill or ring access is pending
  task check_idle_gates;
    input [8*16-1:0] moment;
    begin
      engine_edges = 0;
      buffer_edges = 0;
      idle_window = 1'b1;
      repeat (IDLE_CYCLES) @(negedge core_clk);

      // Read the outputs well inside the low phase, because a gated clock falls a few steps after core_clk
      #0.2;
      idle_window = 1'b0;
      if (engine_edges != 0 || buffer_edges != 0 || root_clocks !== 2'b00) begin
        $display("XCHECK root gates not closed while idle %0s: %0d engine tree and %0d buffer tree clock edges in %0d core cycles, outputs %b",
                 moment, engine_edges, buffer_edges, IDLE_CYCLES, root_clocks);
        errors = errors + 1;
      end
      else begin
        $display("XCHECK both root gates closed for %0d idle core cycles %0s", IDLE_CYCLES, moment);
      end
    end
  endtask

  // Check the control outputs and the gated trees' control flops
  task check_state;
    begin
      check_known("job_ready", ^job_ready !== 1'bx);
      check_known("req_valid", ^req_valid !== 1'bx);
      check_known("res_valid", ^res_valid !== 1'bx);
      check_known("ring_out", ^ring_out !== 1'bx);
`ifndef NETLIST
      check_known("scan_out", ^scan_out !== 1'bx);
      check_known("window_buffer.read_pending0", ^dut.window_buffer.read_pending0 !== 1'bx);
      check_known("window_buffer.read_pending1", ^dut.window_buffer.read_pending1 !== 1'bx);
      check_known("original_buffer.read_pending", ^dut.original_buffer.read_pending !== 1'bx);
      check_known("fanout.decode_move_valid", ^dut.fanout.decode_move_valid !== 1'bx);
      check_known("fanout.decode_fix_valid", ^dut.fanout.decode_fix_valid !== 1'bx);
      check_known("fanout.select_move_valid", ^dut.fanout.select_move_valid !== 1'bx);
      check_known("fanout.select_active", ^dut.fanout.select_active !== 1'bx);
      check_known("fanout.operand_valid", ^dut.fanout.operand_valid !== 1'bx);
      check_known("engine 0 valid flags", ^{dut.engines[0].position.lane_valid, dut.engines[0].position.tree_valid, dut.engines[0].position.row_valid, dut.engines[0].position.result_valid} !== 1'bx);
      check_known("engine 1 valid flags", ^{dut.engines[1].position.lane_valid, dut.engines[1].position.tree_valid, dut.engines[1].position.row_valid, dut.engines[1].position.result_valid} !== 1'bx);
      check_known("engine 2 valid flags", ^{dut.engines[2].position.lane_valid, dut.engines[2].position.tree_valid, dut.engines[2].position.row_valid, dut.engines[2].position.result_valid} !== 1'bx);
      check_known("engine 3 valid flags", ^{dut.engines[3].position.lane_valid, dut.engines[3].position.tree_valid, dut.engines[3].position.row_valid, dut.engines[3].position.result_valid} !== 1'bx);
`endif
    end
  endtask

  initial begin
    if ($test$plusargs("short_reset"))
      reset_cycles = 1;
    $display("XCHECK start from all unknown, resets held %0d cycles", reset_cycles);
`ifdef NETLIST
    if ($test$plusargs("scan_load"))
      scan_load;
`endif

    // Hold both resets, then release the ring and the core
    repeat (reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (reset_cycles > 1)
      repeat (reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
`ifdef NETLIST
    check_root_gates;
`endif
    core_rst_n = 1'b1;
    $display("XCHECK resets released at time %0t", $time);

    // Check right after release and for the following cycles
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    check_state;
`ifdef NETLIST
    reset_state;
`endif

    // Leave the block idle after reset, which delays the job
    if ($test$plusargs("idle")) begin
      repeat (8) @(negedge core_clk);
      check_idle_gates("after reset");
    end

    // Wait for the core to load its configuration
    wait_cycles = 0;
    while (job_ready !== 1'b1 && wait_cycles < 2000) begin
      @(negedge core_clk);
      check_state;
      wait_cycles = wait_cycles + 1;
    end
    if (job_ready !== 1'b1) begin
      $display("XCHECK job_ready never rose");
      errors = errors + 1;
    end
    $display("XCHECK job_ready after %0d core cycles", wait_cycles);

    // Send a job with no valid pair, which needs no fill rows
    job_valid = 1'b1;
    job_first = 1'b1;
    job_data = {1'b1, 63'd0, 1'b1, 63'd0};
    @(posedge core_clk);
    #0.1;
    job_first = 1'b0;
    @(posedge core_clk);
    #0.1;
    job_data = 128'd0;
    @(posedge core_clk);
    #0.1;
    @(posedge core_clk);
    #0.1;
    job_valid = 1'b0;
    res_ready = 1'b1;

    // Expect the no-pair result
    wait_cycles = 0;
    while (res_valid !== 1'b1 && wait_cycles < 1200) begin
      @(negedge core_clk);
      check_state;
      wait_cycles = wait_cycles + 1;
    end
    expected = {6'd0, 1'b1, 4'd0, 21'h1FFFFF, 64'd0};
    if (res_valid !== 1'b1) begin
      $display("XCHECK no result");
      errors = errors + 1;
    end
    else if (res_data !== expected) begin
      $display("XCHECK result %h, expected %h", res_data, expected);
      errors = errors + 1;
    end
    else begin
      $display("XCHECK no-pair result after %0d cycles", wait_cycles);
    end

    repeat (20) @(negedge core_clk);
    check_state;
    check_idle_gates("after the job");
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL with %0d unknown or wrong values", errors);
    $finish;
  end

endmodule
