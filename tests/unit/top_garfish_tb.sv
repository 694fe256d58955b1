// Directed tests of the top with stand-in tiles

`timescale 1ns / 1ps

module top_garfish_tb;

  parameter int NUM_TILES = 16;

  localparam int HALF = NUM_TILES / 2;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [223:0] job_ray = '0;
  logic [7:0]   job_tag = '0;
  logic [7:0]   job_slot = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [7:0]   res_tag;
  logic         res_hit;
  logic [31:0]  res_t;
  logic [31:0]  res_u;
  logic [31:0]  res_v;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [7:0]   fill_slot = '0;
  logic [1:0]   fill_beat = '0;
  logic [127:0] fill_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [10:0]  scan_out;

  always #0.5555 core_clk = !core_clk;
  always #5 pclk = !pclk;

  garfish_bpi #(
    .NUM_TILES (NUM_TILES)
  ) dut (
    .core_clk, .core_rst_n, .pclk, .presetn,
    .job_valid, .job_ready, .job_ray, .job_tag, .job_slot,
    .res_valid, .res_ready, .res_tag, .res_hit, .res_t, .res_u, .res_v,
    .fill_valid, .fill_ready, .fill_slot, .fill_beat, .fill_data,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (11'd0), .scan_out
  );

  // Bookkeeping
  int          cycle = 0;
  int          failures = 0;
  int          tests_passed = 0;
  int          tests_failed = 0;
  logic [383:0] patch_memory [256];
  logic [223:0] job_ray_of [256];
  logic [383:0] job_patch_of [256];
  logic [7:0]   job_slot_of [256];
  int          job_accept_cycle [256];
  bit          job_outstanding [256];
  bit          job_loaded [256];
  int          slot_pending [256];
  int          jobs_accepted = 0;
  int          results_returned = 0;
  int          outstanding = 0;
  int          unloaded = 0;
  int          last_load_tile = -1;
  int          last_load_delay = -1;
  int          last_result_rise = -1;
  int          last_response_delay = -1;
  int          last_total_delay = -1;
  logic [NUM_TILES-1:0] disabled_tiles = '0;
  bit          ready_random = 1'b0;
  int          last_apb_cycles = 0;
  int          ready_percent = 100;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_test(input string name, input int start_failures_count);
    if (failures == start_failures_count) begin
      tests_passed++;
      $display("PASS %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s", name);
    end
  endtask

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Core side monitors
  always @(posedge core_clk) begin
    if (fill_valid && fill_ready && fill_beat != 2'd3)
      patch_memory[fill_slot][128*fill_beat +: 128] = fill_data;

    if (job_valid && job_ready) begin
      check(!job_outstanding[job_tag], "tag reused while outstanding");
      job_outstanding[job_tag] = 1'b1;
      job_loaded[job_tag] = 1'b0;
      job_ray_of[job_tag] = job_ray;
      job_patch_of[job_tag] = patch_memory[job_slot];
      job_slot_of[job_tag] = job_slot;
      job_accept_cycle[job_tag] = cycle;
      slot_pending[job_slot]++;
      jobs_accepted++;
      outstanding++;
      unloaded++;
    end

    if (res_valid && res_ready) begin
      check(job_outstanding[res_tag] && job_loaded[res_tag], $sformatf("result for unknown tag %0d", res_tag));
      if (job_outstanding[res_tag]) begin
        last_total_delay = cycle - job_accept_cycle[res_tag];
        check(res_hit == res_tag[0], "result hit");
        check(res_t == job_patch_of[res_tag][31:0], "result t");
        check(res_u == job_patch_of[res_tag][383:352], "result u");
        check(res_v == job_ray_of[res_tag][31:0], "result v");
        job_outstanding[res_tag] = 1'b0;
        outstanding--;
      end
      results_returned++;
    end

    check(unloaded <= 4 + 1, "more jobs waiting than the queue holds");
    // The first cycles are unknown until the power-on reset reaches the spine
    if (cycle >= 8)
      check(dut.tile_reset_n == '0 || dut.tile_reset_n == '1, "tiles in and out of reset together");
  end

  // The read displaced by a fill write goes in the next cycle
  logic displaced = 1'b0;
  int   displaced_reads = 0;
  always @(posedge core_clk) begin
    if (displaced)
      displaced_reads++;
    if (displaced)
      check(dut.ram_read == 1'b1 || !core_rst_n, "displaced read did not go next");
    displaced <= dut.u_dispatcher.reading && dut.fill_write && !dut.core_reset;
  end

  logic [NUM_TILES-1:0] protocol_error;

  for (genvar i = 0; i < NUM_TILES; i++) begin : g_monitor
    logic result_before = 1'b0;

    assign protocol_error[i] = dut.g_tile[i].u_tile.protocol_errors != 0;

    always @(posedge core_clk) begin
      logic [7:0] tag;

      tag = dut.g_tile[i].u_tile.tag;
      if (dut.g_tile[i].u_tile.load && dut.tile_reset_n[i]) begin
        check(job_outstanding[tag] && !job_loaded[tag], $sformatf("tile %0d loaded unknown tag %0d", i, tag));
        check(!disabled_tiles[i], $sformatf("disabled tile %0d loaded", i));
        check(dut.g_tile[i].u_tile.operands == {job_patch_of[tag], job_ray_of[tag]},
              $sformatf("tile %0d operands for tag %0d", i, tag));
        job_loaded[tag] = 1'b1;
        slot_pending[job_slot_of[tag]]--;
        unloaded--;
        last_load_tile = i;
        last_load_delay = cycle - job_accept_cycle[tag];
      end
      if (dut.g_tile[i].u_tile.result_valid && !result_before)
        last_result_rise = cycle;
      result_before <= dut.g_tile[i].u_tile.result_valid;
    end
  end

  logic res_valid_before = 1'b0;
  always @(posedge core_clk) begin
    if (res_valid && !res_valid_before && last_result_rise >= 0)
      last_response_delay = cycle - last_result_rise;
    res_valid_before <= res_valid;
  end

  // Result sink
  always @(negedge core_clk)
    res_ready <= ready_random ? ($urandom_range(99) < ready_percent) : 1'b1;

  // Drivers
  int next_tag = 0;

  task automatic send_job(input logic [7:0] slot, input int gap);
    logic [223:0] ray;
    for (int k = 0; k < 7; k++)
      ray[32*k +: 32] = $urandom;
    repeat (gap) @(negedge core_clk);
    job_valid <= 1'b1;
    job_ray <= ray;
    job_tag <= 8'(next_tag);
    job_slot <= slot;
    next_tag++;
    #0.1;
    while (!job_ready && core_rst_n)
      @(negedge core_clk);
    @(posedge core_clk);
    #0.1;
    job_valid <= 1'b0;
  endtask

  task automatic send_beat(input logic [7:0] slot, input logic [1:0] beat, input logic [127:0] data);
    @(negedge core_clk);
    fill_valid <= 1'b1;
    fill_slot <= slot;
    fill_beat <= beat;
    fill_data <= data;
    #0.1;
    while (!fill_ready && core_rst_n)
      @(negedge core_clk);
    @(posedge core_clk);
    #0.1;
    fill_valid <= 1'b0;
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fill_slot_random(input logic [7:0] slot);
    for (int beat = 0; beat < 3; beat++)
      send_beat(slot, 2'(beat), random_beat());
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((outstanding != 0 || job_valid) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    check(outstanding == 0, $sformatf("%0d jobs still outstanding", outstanding));
    repeat (5) @(negedge core_clk);
  endtask

  // APB master
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output bit done);
    int waited = 0;
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (!apb_pready && waited < 200 && presetn);
    done = apb_pready;
    last_apb_cycles = waited;
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb(1'b1, address, data, read_data, error, done);
    check(done, $sformatf("write to %h did not complete", address));
    check(error == expect_error, $sformatf("write to %h: pslverr %0d", address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, input bit expect_error);
    bit error;
    bit done;
    apb(1'b0, address, 32'd0, read_data, error, done);
    check(done, $sformatf("read of %h did not complete", address));
    check(error == expect_error, $sformatf("read of %h: pslverr %0d", address, error));
    if (error)
      check(read_data == 32'd0, "read data of a failed access");
  endtask

  task automatic set_disable(input logic [NUM_TILES-1:0] mask);
    apb_write(12'h004, 32'(mask), 1'b0);
    disabled_tiles = mask;
    repeat (6) @(negedge core_clk);
  endtask

  task automatic core_reset(input int cycles);
    core_rst_n <= 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n <= 1'b1;
    for (int t = 0; t < 256; t++) begin
      job_outstanding[t] = 1'b0;
      job_loaded[t] = 1'b0;
    end
    for (int s = 0; s < 256; s++)
      slot_pending[s] = 0;
    outstanding = 0;
    unloaded = 0;
    jobs_accepted = 0;
    results_returned = 0;
    repeat (10) @(negedge core_clk);
  endtask

  // Tests
  initial begin
    logic [31:0] value;
    int          start_failures;

    for (int s = 0; s < 256; s++) begin
      patch_memory[s] = 'x;
      slot_pending[s] = 0;
    end
    for (int t = 0; t < 256; t++) begin
      job_outstanding[t] = 1'b0;
      job_loaded[t] = 1'b0;
    end

    repeat (45) @(negedge core_clk);
    core_rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (10) @(negedge pclk);

    // Registers after reset
    start_failures = 0;
    apb_read(12'h000, value, 1'b0);
    check(value == 32'd0, "CTRL after reset");
    apb_read(12'h008, value, 1'b0);
    check(value == 32'(NUM_TILES), $sformatf("INFO reads %h", value));
    apb_read(12'h00c, value, 1'b1);
    apb_read(12'h100, value, 1'b1);
    apb_write(12'h008, 32'h1, 1'b1);
    apb_write(12'h010, 32'h1, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    check(job_ready == 1'b0, "job_ready low while ENABLE is 0");
    apb_write(12'h000, 32'hffff_ffff, 1'b0);
    apb_read(12'h000, value, 1'b0);
    check(value == 32'd1, "CTRL reads only ENABLE");
    repeat (6) @(negedge core_clk);
    check(job_ready == 1'b1, "job_ready after ENABLE");
    finish_test("registers", start_failures);

    // Refusal of a write that disables every tile
    start_failures = failures;
    apb_write(12'h004, 32'h0000_0005, 1'b0);
    apb_write(12'h004, 32'hffff_ffff, 1'b1);
    apb_read(12'h004, value, 1'b0);
    check(value == 32'h5, "TILE_DISABLE unchanged by a refused write");
    apb_write(12'h004, 32'((1 << NUM_TILES) - 1), 1'b1);
    apb_write(12'h004, 32'hffff_0000 | 32'((1 << NUM_TILES) - 2), 1'b0);
    apb_read(12'h004, value, 1'b0);
    check(value == 32'((1 << NUM_TILES) - 2), $sformatf("TILE_DISABLE keeps populated bits only, reads %h", value));
    apb_write(12'h004, 32'd0, 1'b0);
    finish_test("all_disabled_refusal", start_failures);

    // Fill and dispatch timing to an inner and an outer tile
    start_failures = failures;
    for (int s = 0; s < 32; s++)
      fill_slot_random(8'(s));
    send_job(8'd3, 0);
    wait_drained(400);
    check(last_load_tile == 0 && last_load_delay == 4, $sformatf("inner load: tile %0d after %0d cycles", last_load_tile, last_load_delay));
    check(last_response_delay == 3, $sformatf("inner result to res_valid: %0d cycles", last_response_delay));
    check(last_total_delay == dut.g_tile[0].u_tile.latency + 8, $sformatf("inner job to result: %0d cycles", last_total_delay));
    set_disable(NUM_TILES'(4'hf));
    send_job(8'd4, 0);
    wait_drained(400);
    check(last_load_tile == 4 && last_load_delay == 5, $sformatf("outer load: tile %0d after %0d cycles", last_load_tile, last_load_delay));
    check(last_response_delay == 4, $sformatf("outer result to res_valid: %0d cycles", last_response_delay));
    check(last_total_delay == dut.g_tile[0].u_tile.latency + 10, $sformatf("outer job to result: %0d cycles", last_total_delay));
    $display("outer tile: load %0d cycles after acceptance, res_valid %0d after result_valid, result %0d after acceptance",
             last_load_delay, last_response_delay, last_total_delay);
    set_disable('0);
    finish_test("dispatch_timing", start_failures);

    // Queue full: job_valid held while every tile is busy
    start_failures = failures;
    begin
      int accepted_before;
      accepted_before = jobs_accepted;
      fork
        for (int j = 0; j < NUM_TILES + 8; j++)
          send_job(8'(j % 32), 0);
      join_none
      repeat (80) @(negedge core_clk);
      check(jobs_accepted - accepted_before == NUM_TILES + 4,
            $sformatf("accepted %0d jobs with %0d tiles busy", jobs_accepted - accepted_before, NUM_TILES));
      check(!job_ready, "job_ready low with the queue full");
      wait fork;
    end
    wait_drained(2000);
    finish_test("queue_full", start_failures);

    // Per-tile disable and enable
    start_failures = failures;
    set_disable(NUM_TILES'(16'b1010_0110_0000_0111));
    for (int j = 0; j < 3 * NUM_TILES; j++)
      send_job(8'($urandom_range(31)), $urandom_range(3));
    wait_drained(3000);
    set_disable('0);
    send_job(8'd7, 0);
    wait_drained(400);
    check(last_load_tile == 0, "tile 0 back in use");
    finish_test("tile_disable", start_failures);

    // Fill against dispatch: a beat in the job's own cycle is seen, reads wait one cycle
    start_failures = failures;
    fork
      begin
        do @(negedge core_clk); while (!(job_ready && fill_ready));
        job_valid <= 1'b1;
        job_ray <= {7{$urandom}};
        job_tag <= 8'(next_tag);
        job_slot <= 8'd9;
        next_tag++;
        fill_valid <= 1'b1;
        fill_slot <= 8'd9;
        fill_beat <= 2'd2;
        fill_data <= random_beat();
        @(posedge core_clk);
        #0.1;
        job_valid <= 1'b0;
        fill_valid <= 1'b0;
      end
    join
    wait_drained(400);
    ready_random = 1'b1;
    ready_percent = 70;
    fork
      for (int j = 0; j < 120; j++)
        send_job(8'($urandom_range(15)), $urandom_range(2));
      for (int j = 0; j < 200; j++)
        send_beat(8'(16 + $urandom_range(15)), 2'($urandom_range(3)), random_beat());
    join
    wait_drained(4000);
    fork
      for (int j = 0; j < 120; j++)
        send_job(8'(16 + $urandom_range(15)), $urandom_range(2));
      for (int j = 0; j < 200; j++)
        send_beat(8'($urandom_range(15)), 2'($urandom_range(3)), random_beat());
    join
    wait_drained(4000);
    ready_random = 1'b0;
    check(displaced_reads > 0, "no read was displaced by a fill");
    $display("reads displaced by a fill write: %0d", displaced_reads);
    finish_test("fill_dispatch_priority", start_failures);

    // Refill replaces words, beat 3 is dropped
    start_failures = failures;
    for (int beat = 0; beat < 3; beat++)
      send_beat(8'd40, 2'(beat), '1);
    for (int beat = 0; beat < 3; beat++)
      send_beat(8'd40, 2'(beat), {4{32'h0f0f_0000 + 32'(beat)}});
    send_beat(8'd40, 2'd3, '1);
    send_job(8'd40, 0);
    wait_drained(400);
    for (int beat = 0; beat < 3; beat++)
      check(job_patch_of[8'(next_tag - 1)][128*beat +: 128] == {4{32'h0f0f_0000 + 32'(beat)}},
            $sformatf("refilled words of beat %0d", beat));
    finish_test("refill_and_beat3", start_failures);

    // Counter snapshots
    start_failures = failures;
    repeat (20) @(negedge core_clk);
    apb_read(12'h010, value, 1'b0);
    check(value == 32'(jobs_accepted), $sformatf("JOBS_ACCEPTED %0d, expected %0d", value, jobs_accepted));
    apb_read(12'h014, value, 1'b0);
    check(value == 32'(results_returned), $sformatf("RESULTS_RETURNED %0d, expected %0d", value, results_returned));
    $display("counter read: pready in access cycle %0d", last_apb_cycles + 1);
    core_rst_n <= 1'b0;
    repeat (8) @(negedge pclk);
    apb_read(12'h008, value, 1'b0);
    check(value[8] == 1'b1, "INFO shows the core in reset");
    apb_read(12'h010, value, 1'b1);
    apb_read(12'h014, value, 1'b1);
    core_reset(10);
    apb_read(12'h008, value, 1'b0);
    check(value[8] == 1'b0, "INFO shows the core out of reset");
    apb_read(12'h010, value, 1'b0);
    check(value == 32'd0, "JOBS_ACCEPTED cleared by the core reset");
    fork
      apb_read(12'h014, value, 1'b1);
      begin
        @(negedge pclk);
        core_reset(45);
      end
    join
    apb_read(12'h014, value, 1'b0);
    check(value == 32'd0, "RESULTS_RETURNED after the reset");
    apb_write(12'h000, 32'h1, 1'b0);
    apb_read(12'h000, value, 1'b0);
    check(value == 32'd1, "ENABLE kept over a core reset");
    finish_test("counter_snapshot", start_failures);

    // Counter reads overtaken by a core reset at every phase of the handshake
    start_failures = failures;
    for (int offset = 0; offset < 90; offset += 3) begin
      int          expected;
      logic [31:0] read_data;
      bit          error;
      bit          done;
      send_job(8'd5, 0);
      wait_drained(400);
      expected = jobs_accepted;
      fork
        apb(1'b0, 12'h010, 32'd0, read_data, error, done);
        begin
          repeat (offset) @(negedge core_clk);
          core_reset(45);
        end
      join
      check(done, "counter read against a core reset did not complete");
      check(error || read_data == 32'(expected),
            $sformatf("counter read against a core reset %0d cycles in: %0d without pslverr, expected %0d",
                      offset, read_data, expected));
    end
    apb_write(12'h000, 32'h1, 1'b0);
    finish_test("counter_read_against_core_reset", start_failures);

    // Core reset in the middle of traffic
    start_failures = failures;
    ready_random = 1'b1;
    ready_percent = 50;
    fork
      begin
        fork
          for (int j = 0; j < 200; j++)
            send_job(8'($urandom_range(31)), $urandom_range(2));
          for (int j = 0; j < 100; j++)
            send_beat(8'(32 + $urandom_range(15)), 2'($urandom_range(3)), random_beat());
        join
      end
      begin
        repeat (300) @(negedge core_clk);
        core_rst_n <= 1'b0;
        repeat (3) @(negedge core_clk);
        check(!job_ready && !fill_ready && !res_valid, "ports dropped within the reset step");
        repeat (40) @(negedge core_clk);
        check(!job_ready && !fill_ready && !res_valid, "ports low in reset");
        core_reset(0);
      end
    join
    ready_random = 1'b0;
    wait_drained(4000);
    for (int j = 0; j < 40; j++)
      send_job(8'($urandom_range(31)), 0);
    wait_drained(4000);
    repeat (20) @(negedge core_clk);
    apb_read(12'h010, value, 1'b0);
    check(value == 32'(jobs_accepted), $sformatf("JOBS_ACCEPTED %0d after reset, expected %0d", value, jobs_accepted));
    finish_test("core_reset_in_traffic", start_failures);

    // APB reset in the middle of a counter read and of traffic
    start_failures = failures;
    fork
      for (int j = 0; j < 60; j++)
        send_job(8'($urandom_range(31)), $urandom_range(4));
      begin
        logic [31:0] read_data;
        bit error;
        bit done;
        fork
          apb(1'b0, 12'h010, 32'd0, read_data, error, done);
          begin
            repeat (3) @(negedge pclk);
            presetn <= 1'b0;
            repeat (2) @(negedge pclk);
            check(apb_pready == 1'b0, "pready low in reset");
            repeat (3) @(negedge pclk);
            presetn <= 1'b1;
          end
        join
        repeat (4) @(negedge pclk);
        apb_read(12'h000, value, 1'b0);
        check(value == 32'd0, "ENABLE cleared by the APB reset");
        apb_write(12'h000, 32'h1, 1'b0);
      end
    join
    wait_drained(4000);
    repeat (20) @(negedge core_clk);
    apb_read(12'h010, value, 1'b0);
    check(value == 32'(jobs_accepted), $sformatf("JOBS_ACCEPTED %0d after APB reset, expected %0d", value, jobs_accepted));
    apb_read(12'h014, value, 1'b0);
    check(value == 32'(results_returned), "RESULTS_RETURNED after APB reset");
    finish_test("apb_reset_in_traffic", start_failures);

    start_failures = failures;
    check(protocol_error == '0, $sformatf("tile protocol errors %b", protocol_error));
    finish_test("tile_protocol", start_failures);

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
