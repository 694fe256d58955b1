// Tile datapath under hand-made schedules

module tile_tb;

  localparam int RING = 16;

  // Tile ports
  logic         core_clk = 1'b0;
  logic         tile_rst_n;
  logic         wake;
  logic         load;
  logic [607:0] operands;
  logic [7:0]   tag;
  logic         idle;
  logic         result_valid;
  logic         result_take;
  logic [7:0]   result_tag;
  logic         result_hit;
  logic [31:0]  result_t;
  logic [31:0]  result_u;
  logic [31:0]  result_v;
  logic [3:0]   scan_out;

  always #5 core_clk = !core_clk;

  bpi_tile dut (
    .core_clk     (core_clk),
    .tile_rst_n   (tile_rst_n),
    .wake         (wake),
    .load         (load),
    .operands     (operands),
    .tag          (tag),
    .idle         (idle),
    .result_valid (result_valid),
    .result_take  (result_take),
    .result_tag   (result_tag),
    .result_hit   (result_hit),
    .result_t     (result_t),
    .result_u     (result_u),
    .result_v     (result_v),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // Scripted schedule
  // The sequencer's outputs are forced from here, so that short hand-made
  // schedules run through the real datapath and arithmetic units.
  logic            script_running;
  logic            script_finish;
  logic [5:0][5:0] script_read_address;
  logic [1:0]      script_fma_issue;
  logic [1:0]      script_negate_product;
  logic [1:0]      script_negate_addend;
  logic [1:0]      script_copysign;
  logic            script_div_issue;
  logic            script_div_sqrt;
  logic [2:0]      script_write_enable;
  logic [2:0][5:0] script_write_address;
  logic [8:0]      script_capture;

  initial begin
    force dut.running = script_running;
    force dut.finish = script_finish;
    force dut.read_address = script_read_address;
    force dut.fma0_issue = script_fma_issue[0];
    force dut.fma0_negate_product = script_negate_product[0];
    force dut.fma0_negate_addend = script_negate_addend[0];
    force dut.fma0_copysign = script_copysign[0];
    force dut.fma1_issue = script_fma_issue[1];
    force dut.fma1_negate_product = script_negate_product[1];
    force dut.fma1_negate_addend = script_negate_addend[1];
    force dut.fma1_copysign = script_copysign[1];
    force dut.div_issue = script_div_issue;
    force dut.div_sqrt = script_div_sqrt;
    force dut.write_enable = script_write_enable;
    force dut.write_address = script_write_address;
    force dut.capture = script_capture;
  end

  // Planned writes, by write cycle
  logic [2:0]       plan_expect  [RING];
  logic [2:0]       plan_known   [RING];
  logic [2:0]       plan_enable  [RING];
  logic [2:0][5:0]  plan_address [RING];
  logic [2:0][31:0] plan_data    [RING];
  logic [8:0]       plan_capture [RING];

  // Model
  logic [31:0] model_word [35];
  logic        model_known [35];
  logic [31:0] model_root [6];
  logic [31:0] model_t_max;
  logic [7:0]  model_tag;
  logic        model_rst;
  logic        model_idle;
  logic        model_valid;
  logic        model_hit;
  logic [31:0] model_t;
  logic [31:0] model_u;
  logic [31:0] model_v;

  int cycle;
  int passed;
  int failed;
  int tile_edges;
  logic tile_edge_seen;

  always @(posedge dut.tile_clk) begin
    tile_edges++;
    tile_edge_seen = 1'b1;
  end

  // Leaf gates open in reset
  int leaf_edges;

  always @(posedge dut.u_regfile.g_entry[5].entry_clk)
    leaf_edges++;

  always @(posedge dut.u_operands.g_word[3].word_clk)
    leaf_edges++;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  // Reference arithmetic
  function automatic logic [31:0] flush_input(input logic [31:0] x);
    return x[30:23] == 8'h00 ? {x[31], 31'h0} : x;
  endfunction

  function automatic logic is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'h0;
  endfunction

  // Conversions through the double's bit pattern, with the tile's rounding
  function automatic logic [31:0] to_word(input real r);
    logic [63:0] bits;
    logic [24:0] keep;
    int exponent;
    bits = $realtobits(r);
    if (bits[62:52] == 11'h7FF)
      return bits[51:0] != 52'h0 ? 32'h7FC0_0000 : {bits[63], 31'h7F80_0000};
    if (bits[62:52] == 11'h000)
      return {bits[63], 31'h0};
    exponent = int'(bits[62:52]) - 1023;
    keep = {2'b01, bits[51:29]};
    if (bits[28] && (bits[27:0] != 28'h0 || keep[0]))
      keep++;
    if (keep[24]) begin
      keep >>= 1;
      exponent++;
    end
    if (exponent < -126)
      return {bits[63], 31'h0};
    if (exponent > 127)
      return {bits[63], 31'h7F80_0000};
    return {bits[63], 8'(exponent + 127), keep[22:0]};
  endfunction

  function automatic real to_real(input logic [31:0] x);
    if (x[30:23] == 8'hFF)
      return $bitstoreal(x[22:0] != 23'h0 ? 64'h7FF8_0000_0000_0000 : {x[31], 63'h7FF0_0000_0000_0000});
    if (x[30:23] == 8'h00)
      return (x[31] ? -1.0 : 1.0) * real'(x[22:0]) * (2.0 ** -149);
    return $bitstoreal({x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'h0});
  endfunction

  // Double precision gives the tile's result for the operations this test
  // issues, which scale by powers of two or take square roots.
  function automatic logic [31:0] reference_fma(input logic [31:0] a, input logic [31:0] b,
                                                input logic [31:0] c, input logic negate_product,
                                                input logic negate_addend, input logic copysign);
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    x = flush_input(a);
    y = flush_input(b);
    z = flush_input(c);
    if (negate_addend)
      z[31] = !z[31];
    if (copysign ? (x[31] ^ y[31]) != z[31] : negate_product)
      x[31] = !x[31];
    if (is_nan(x) || is_nan(y) || is_nan(z))
      return 32'h7FC0_0000;
    return to_word(to_real(x) * to_real(y) + to_real(z));
  endfunction

  function automatic logic [31:0] reference_divsqrt(input logic [31:0] a, input logic [31:0] b,
                                                    input logic sqrt);
    logic [31:0] x;
    logic [31:0] y;
    x = flush_input(a);
    y = flush_input(b);
    if (is_nan(x) || (!sqrt && is_nan(y)))
      return 32'h7FC0_0000;
    if (sqrt) begin
      if (x[30:0] == 31'h0)
        return x;
      if (x[31])
        return 32'h7FC0_0000;
      return to_word($sqrt(to_real(x)));
    end
    return to_word(to_real(x) / to_real(y));
  endfunction

  function automatic logic root_valid(input logic [31:0] t, input logic [31:0] u,
                                      input logic [31:0] v, input logic [31:0] t_max);
    return to_real(t) > 0.0 && to_real(t) <= to_real(t_max) &&
           to_real(u) >= 0.0 && to_real(u) <= 1.0 &&
           to_real(v) >= 0.0 && to_real(v) <= 1.0;
  endfunction

  // Register space
  function automatic logic [31:0] constant_word(input logic [5:0] address);
    case (address)
      6'd41:   return 32'h8000_0000;
      6'd42:   return 32'h3F80_0000;
      6'd43:   return 32'h4000_0000;
      6'd44:   return 32'h4080_0000;
      6'd45:   return 32'h3F00_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [5:0] address);
    int slot;
    slot = cycle % RING;
    if (address > 6'd34)
      return constant_word(address);
    for (int k = 2; k >= 0; k--)
      if (plan_enable[slot][k] && plan_address[slot][k] == address)
        return plan_data[slot][k];
    return model_word[address];
  endfunction

  function automatic logic model_read_known(input logic [5:0] address);
    int slot;
    slot = cycle % RING;
    if (address > 6'd34)
      return 1'b1;
    for (int k = 2; k >= 0; k--)
      if (plan_enable[slot][k] && plan_address[slot][k] == address)
        return plan_known[slot][k];
    return model_known[address];
  endfunction

  function automatic logic write_free(input int write_cycle, input int address);
    int slot;
    slot = write_cycle % RING;
    for (int k = 0; k < 3; k++)
      if (plan_enable[slot][k] && plan_address[slot][k] == 6'(address))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_plans();
    for (int s = 0; s < RING; s++) begin
      plan_expect[s] = '0;
      plan_known[s] = '0;
      plan_enable[s] = '0;
      plan_address[s] = '0;
      plan_data[s] = '0;
      plan_capture[s] = '0;
    end
  endtask

  // Operations of the script, issued in the current cycle
  task automatic fma(input int pipe, input logic [5:0] a, input logic [5:0] b, input logic [5:0] c,
                     input int destination, input int code, input logic negate_product = 1'b0,
                     input logic negate_addend = 1'b0, input logic copysign = 1'b0);
    int slot;
    slot = (cycle + 4) % RING;
    script_read_address[3*pipe] = a;
    script_read_address[3*pipe + 1] = b;
    script_read_address[3*pipe + 2] = c;
    script_fma_issue[pipe] = 1'b1;
    script_negate_product[pipe] = negate_product;
    script_negate_addend[pipe] = negate_addend;
    script_copysign[pipe] = copysign;
    plan_expect[slot][pipe] = 1'b1;
    plan_known[slot][pipe] = model_read_known(a) && model_read_known(b) && model_read_known(c);
    plan_data[slot][pipe] = reference_fma(model_read(a), model_read(b), model_read(c),
                                          negate_product, negate_addend, copysign);
    if (destination >= 0) begin
      plan_enable[slot][pipe] = 1'b1;
      plan_address[slot][pipe] = 6'(destination);
    end
    plan_capture[slot][3*pipe +: 3] = 3'(code);
  endtask

  task automatic divsqrt(input logic [5:0] a, input logic [5:0] b, input logic sqrt,
                         input int destination, input int code);
    int slot;
    slot = (cycle + 10) % RING;
    script_read_address[3] = a;
    script_read_address[4] = b;
    script_div_issue = 1'b1;
    script_div_sqrt = sqrt;
    plan_expect[slot][2] = 1'b1;
    plan_known[slot][2] = model_read_known(a) && model_read_known(b);
    plan_data[slot][2] = reference_divsqrt(model_read(a), model_read(b), sqrt);
    if (destination >= 0) begin
      plan_enable[slot][2] = 1'b1;
      plan_address[slot][2] = 6'(destination);
    end
    plan_capture[slot][8:6] = 3'(code);
  endtask

  // Cycle boundary: commit the ended cycle to the model, then drive the next
  task automatic commit_cycle();
    int slot;
    logic [1:0] valid;
    logic second;
    slot = cycle % RING;

    check(tile_edge_seen == (wake || load || script_running || model_valid || model_rst),
          "tile clock edge follows the root gate enable");

    if (model_rst) begin
      model_idle = 1'b1;
      model_valid = 1'b0;
      for (int i = 0; i < 35; i++)
        model_known[i] = 1'b0;
    end else begin
      if (script_finish) begin
        valid[0] = root_valid(model_root[2], model_root[0], model_root[1], model_t_max);
        valid[1] = root_valid(model_root[5], model_root[3], model_root[4], model_t_max);
        second = valid[1] && (!valid[0] || to_real(model_root[5]) < to_real(model_root[2]));
        model_valid = 1'b1;
        model_hit = |valid;
        model_t = !model_hit ? 32'h0 : second ? model_root[5] : model_root[2];
        model_u = !model_hit ? 32'h0 : second ? model_root[3] : model_root[0];
        model_v = !model_hit ? 32'h0 : second ? model_root[4] : model_root[1];
      end else if (result_take) begin
        model_valid = 1'b0;
      end
      if (load)
        model_idle = 1'b0;
      else if (result_take)
        model_idle = 1'b1;
    end
    model_rst = !tile_rst_n;

    for (int k = 0; k < 3; k++) begin
      if (plan_enable[slot][k] && plan_address[slot][k] <= 6'd34 &&
          !(load && plan_address[slot][k] >= 6'd16)) begin
        model_word[plan_address[slot][k]] = plan_data[slot][k];
        model_known[plan_address[slot][k]] = plan_known[slot][k];
      end
      for (int j = 0; j < 6; j++)
        if (plan_capture[slot][3*k +: 3] == 3'(j + 1))
          model_root[j] = plan_data[slot][k];
    end

    if (load) begin
      for (int i = 0; i < 19; i++) begin
        model_word[16 + i] = operands[32*i +: 32];
        model_known[16 + i] = 1'b1;
      end
      model_t_max = operands[223:192];
      model_tag = tag;
    end

    plan_expect[slot] = '0;
    plan_known[slot] = '0;
    plan_enable[slot] = '0;
    plan_capture[slot] = '0;
  endtask

  task automatic begin_cycle();
    int slot;
    logic [5:0] written [$];
    @(negedge core_clk);
    commit_cycle();
    cycle++;
    tile_edge_seen = 1'b0;
    slot = cycle % RING;

    wake = 1'b0;
    load = 1'b0;
    result_take = 1'b0;
    script_finish = 1'b0;
    script_fma_issue = '0;
    script_negate_product = '0;
    script_negate_addend = '0;
    script_copysign = '0;
    script_div_issue = 1'b0;
    script_div_sqrt = 1'b0;
    script_write_enable = plan_enable[slot];
    script_write_address = plan_address[slot];
    script_capture = plan_capture[slot];

    // Idle ports read at random, half of the time an address being written
    for (int k = 0; k < 3; k++)
      if (plan_enable[slot][k])
        written.push_back(plan_address[slot][k]);
    for (int p = 0; p < 6; p++)
      if (written.size() != 0 && $urandom_range(1) == 1)
        script_read_address[p] = written[$urandom_range(written.size() - 1)];
      else
        script_read_address[p] = 6'($urandom_range(63));
  endtask

  // Checks of the driven cycle, just before its clock edge
  task automatic end_cycle();
    int slot;
    logic [31:0] expected;
    slot = cycle % RING;
    #2;
    for (int p = 0; p < 6; p++) begin
      expected = model_read(script_read_address[p]);
      if (model_read_known(script_read_address[p]))
        check(dut.read_value[p] == expected,
              $sformatf("port %0d reads address %0d: %h, expected %h", p,
                        script_read_address[p], dut.read_value[p], expected));
    end
    for (int k = 0; k < 3; k++)
      if (plan_expect[slot][k] && plan_known[slot][k])
        check(dut.write_data[k] == plan_data[slot][k],
              $sformatf("W%0d data %h, expected %h", k, dut.write_data[k], plan_data[slot][k]));
    check(idle == model_idle, "idle");
    check(result_valid == model_valid, "result_valid");
    if (model_valid)
      check(result_hit == model_hit && result_t == model_t && result_u == model_u &&
            result_v == model_v && result_tag == model_tag,
            $sformatf("result %b %h %h %h tag %h, expected %b %h %h %h tag %h", result_hit,
                      result_t, result_u, result_v, result_tag, model_hit, model_t, model_u,
                      model_v, model_tag));
  endtask

  task automatic next_cycle();
    end_cycle();
    begin_cycle();
  endtask

  task automatic run_cycles(input int count);
    for (int i = 0; i < count; i++)
      next_cycle();
  endtask

  // Jobs
  task automatic random_words(output logic [18:0][31:0] words);
    for (int i = 0; i < 19; i++)
      case ($urandom_range(9))
        0:       words[i] = {1'($urandom), 31'h0};
        1:       words[i] = {1'($urandom), 8'hFF, 23'h0};
        2:       words[i] = {1'($urandom), 8'hFF, 23'($urandom_range(1, 32'h7FFFFF))};
        3:       words[i] = {1'($urandom), 8'h00, 23'($urandom)};
        default: words[i] = $urandom;
      endcase
  endtask

  task automatic start_job(input logic [18:0][31:0] words, input logic [7:0] job_tag);
    wake = 1'b1;
    next_cycle();
    check(idle == 1'b1, "idle in the load cycle");
    load = 1'b1;
    operands = words;
    tag = job_tag;
    next_cycle();
    script_running = 1'b1;
  endtask

  task automatic finish_job();
    script_finish = 1'b1;
    next_cycle();
    script_running = 1'b0;
  endtask

  task automatic take_result(input int hold);
    for (int i = 0; i < hold; i++)
      next_cycle();
    check(result_valid == 1'b1, "result held until taken");
    result_take = 1'b1;
    next_cycle();
    next_cycle();
  endtask

  task automatic reset_tile(input int length);
    clear_plans();
    script_write_enable = '0;
    script_capture = '0;
    script_running = 1'b0;
    tile_rst_n = 1'b0;
    leaf_edges = 0;
    run_cycles(length);
    check(leaf_edges >= 2 * (length - 1), "leaf clocks run in reset");
    tile_rst_n = 1'b1;
    next_cycle();
    next_cycle();
  endtask

  // Pass-through of a word on a pipe: x*1 + (-0) keeps every x, -0 included
  task automatic pass(input int pipe, input logic [5:0] address, input int destination,
                      input int code);
    fma(pipe, address, 6'd42, 6'd41, destination, code);
  endtask

  task automatic hit_case(input string name, input logic [31:0] t1, input logic [31:0] u1,
                          input logic [31:0] v1, input logic [31:0] t2, input logic [31:0] u2,
                          input logic [31:0] v2, input logic [31:0] t_max, input int root,
                          input logic late);
    logic [18:0][31:0] words;
    int failed_before;
    failed_before = failed;
    random_words(words);
    words[6] = t_max;
    words[7] = u1;
    words[8] = v1;
    words[9] = t1;
    words[10] = u2;
    words[11] = v2;
    words[12] = t2;
    start_job(words, tag + 8'd1);

    pass(0, 6'd23, -1, 1);
    pass(1, 6'd24, -1, 2);
    next_cycle();
    pass(0, 6'd25, 3, 3);
    pass(1, 6'd26, 22, 4);
    next_cycle();
    pass(0, 6'd27, -1, 5);
    pass(1, 6'd28, 14, 6);
    run_cycles(late ? 7 : 5);

    finish_job();
    check(model_hit == (root != 0) &&
          (root != 1 || (model_t == model_root[2] && model_u == model_root[0])) &&
          (root != 2 || (model_t == model_root[5] && model_u == model_root[3])),
          $sformatf("%s: reference picks the expected root %0d", name, root));
    take_result(2);
    if (failed != failed_before)
      $display("hit case %s failed", name);
  endtask

  // Test
  initial begin
    logic [18:0][31:0] words;
    int address;
    int destination;
    int pipe;

    cycle = 0;
    passed = 0;
    failed = 0;
    tile_edges = 0;
    tile_edge_seen = 1'b0;
    tile_rst_n = 1'b0;
    wake = 1'b0;
    load = 1'b0;
    operands = '0;
    tag = 8'h40;
    result_take = 1'b0;
    script_running = 1'b0;
    script_finish = 1'b0;
    script_read_address = '0;
    script_fma_issue = '0;
    script_negate_product = '0;
    script_negate_addend = '0;
    script_copysign = '0;
    script_div_issue = 1'b0;
    script_div_sqrt = 1'b0;
    script_write_enable = '0;
    script_write_address = '0;
    script_capture = '0;
    model_rst = 1'b1;
    model_idle = 1'b1;
    model_valid = 1'b0;
    for (int i = 0; i < 35; i++) begin
      model_word[i] = '0;
      model_known[i] = 1'b0;
    end
    for (int j = 0; j < 6; j++)
      model_root[j] = '0;
    clear_plans();

    // Reset, then the root gate stays closed
    repeat (4)
      @(negedge core_clk);
    begin_cycle();
    reset_tile(4);
    check(idle == 1'b1 && result_valid == 1'b0, "state after reset");
    run_cycles(4);

    // Register file and operand writes, with bypass on every port
    random_words(words);
    start_job(words, 8'h11);
    for (int i = 0; i < 16; i += 2) begin
      pass(0, 6'(16 + i), i, 0);
      pass(1, 6'(17 + i), i + 1, 0);
      next_cycle();
    end
    run_cycles(4);

    // Random traffic
    for (int n = 0; n < 600; n++) begin
      for (pipe = 0; pipe < 2; pipe++) begin
        if ($urandom_range(3) != 0) begin
          address = $urandom_range(46);
          destination = $urandom_range(35) == 35 ? -1 : $urandom_range(34);
          if (!write_free(cycle + 4, destination))
            destination = -1;
          fma(pipe, 6'(address), 6'd42 + 6'($urandom_range(3)), 6'd40 + 6'($urandom_range(1)),
              destination, 0, 1'($urandom), 1'($urandom), 1'($urandom));
        end
      end
      if (n % 12 == 0) begin
        script_fma_issue[1] = 1'b0;
        plan_expect[(cycle + 4) % RING][1] = 1'b0;
        plan_enable[(cycle + 4) % RING][1] = 1'b0;
        destination = $urandom_range(34);
        divsqrt(6'($urandom_range(34)), 6'd42 + 6'($urandom_range(3)), 1'($urandom),
                write_free(cycle + 10, destination) ? destination : -1, 0);
      end
      next_cycle();
    end
    run_cycles(10);

    // Same address on every write port: W2 wins, then W1
    divsqrt(6'd20, 6'd42, 1'b0, 7, 0);
    run_cycles(6);
    pass(0, 6'd21, 7, 0);
    pass(1, 6'd22, 7, 0);
    run_cycles(4);
    check(script_write_enable == 3'b111 && script_write_address == {3{6'd7}}, "three writes to r7");
    script_read_address = {6{6'd7}};
    next_cycle();
    script_read_address = {6{6'd7}};
    next_cycle();
    divsqrt(6'd3, 6'd44, 1'b0, 30, 0);
    run_cycles(6);
    pass(0, 6'd4, 30, 0);
    pass(1, 6'd5, 30, 0);
    run_cycles(4);
    script_read_address = {6{6'd30}};
    run_cycles(2);
    script_read_address = {6{6'd30}};
    pass(0, 6'd8, 12, 0);
    pass(1, 6'd9, 12, 0);
    run_cycles(4);
    script_read_address = {6{6'd12}};
    run_cycles(2);

    // Writes outside the register space change nothing
    pass(0, 6'd9, 40, 0);
    pass(1, 6'd10, 45, 0);
    run_cycles(4);
    script_read_address = {6'd40, 6'd45, 6'd40, 6'd45, 6'd40, 6'd45};
    next_cycle();
    script_read_address = {6'd40, 6'd45, 6'd40, 6'd45, 6'd40, 6'd45};
    next_cycle();

    // Load over every write port
    divsqrt(6'd1, 6'd42, 1'b0, 20, 0);
    run_cycles(6);
    pass(0, 6'd2, 25, 0);
    pass(1, 6'd3, 5, 0);
    run_cycles(4);
    random_words(words);
    load = 1'b1;
    operands = words;
    tag = 8'h12;
    next_cycle();
    for (int i = 0; i < 5; i++) begin
      script_read_address = {6'd5, 6'd20, 6'd25, 6'd16, 6'd34, 6'd5};
      next_cycle();
    end
    check(model_word[20] == words[4] && model_word[25] == words[9], "model keeps the loaded words");

    // Result of the first job, then hold
    pass(0, 6'd0, -1, 1);
    pass(1, 6'd1, -1, 2);
    next_cycle();
    pass(0, 6'd2, -1, 3);
    pass(1, 6'd3, -1, 4);
    next_cycle();
    pass(0, 6'd4, -1, 5);
    pass(1, 6'd5, -1, 6);
    run_cycles(5);
    finish_job();
    take_result(20);
    run_cycles(3);

    // Hit rule
    hit_case("both valid, t1 nearer", 32'h4000_0000, 32'h3F00_0000, 32'h3E80_0000,
             32'h4040_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 1, 1'b0);
    hit_case("both valid, t2 nearer", 32'h4040_0000, 32'h3F00_0000, 32'h3E80_0000,
             32'h4000_0000, 32'h3E00_0000, 32'h3F00_0000, 32'h4120_0000, 2, 1'b1);
    hit_case("equal t", 32'h4000_0000, 32'h3E80_0000, 32'h3E80_0000,
             32'h4000_0000, 32'h3F40_0000, 32'h3F40_0000, 32'h4120_0000, 1, 1'b0);
    hit_case("t2 nearer by one ulp", 32'h4000_0001, 32'h3E80_0000, 32'h3E80_0000,
             32'h4000_0000, 32'h3F40_0000, 32'h3F40_0000, 32'h4120_0000, 2, 1'b0);
    hit_case("t1 at t-max, t2 beyond", 32'h4120_0000, 32'h0000_0000, 32'h3F80_0000,
             32'h4120_0001, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 1, 1'b1);
    hit_case("t1 +0", 32'h0000_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h3F80_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 2, 1'b0);
    hit_case("t -0 and negative", 32'h8000_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'hBF80_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 0, 1'b0);
    hit_case("u -0 and v 1", 32'h4000_0000, 32'h8000_0000, 32'h3F80_0000,
             32'h3F80_0000, 32'h3F80_0001, 32'h3F00_0000, 32'h4120_0000, 1, 1'b1);
    hit_case("u negative, v NaN", 32'h4000_0000, 32'h8080_0000, 32'h3F00_0000,
             32'h3F80_0000, 32'h3F00_0000, 32'h7FC0_0000, 32'h4120_0000, 0, 1'b0);
    hit_case("t1 NaN", 32'h7F80_0001, 32'h3F00_0000, 32'h3F00_0000,
             32'h4100_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 2, 1'b0);
    hit_case("t-max positive NaN", 32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h7F80_0001, 0, 1'b0);
    hit_case("t-max negative NaN", 32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000, 32'hFFC0_0000, 0, 1'b1);
    hit_case("t-max infinite", 32'h7F80_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h7149_F2CA, 32'h3F00_0000, 32'h3F00_0000, 32'h7F80_0000, 2, 1'b0);
    hit_case("t-max negative", 32'h3F80_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000, 32'hC0A0_0000, 0, 1'b0);
    hit_case("t-max -0", 32'h3F80_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h8000_0000, 0, 1'b1);
    hit_case("t-max subnormal", 32'h3F80_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h0080_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h0000_0001, 0, 1'b0);
    hit_case("u 1 and v +0", 32'h4040_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h4000_0000, 32'h3F80_0000, 32'h0000_0000, 32'h4120_0000, 2, 1'b1);
    hit_case("v beyond 1", 32'h4040_0000, 32'h3F00_0000, 32'h3F80_0001,
             32'h4000_0000, 32'h3F80_0000, 32'h0000_0000, 32'h4120_0000, 2, 1'b0);
    hit_case("u NaN", 32'h4000_0000, 32'h7FC0_0000, 32'h3F00_0000,
             32'h4040_0000, 32'hBF00_0000, 32'h3F00_0000, 32'h4120_0000, 0, 1'b0);
    hit_case("smallest t", 32'h0080_0000, 32'h3F00_0000, 32'h3F00_0000,
             32'h0080_0001, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 1, 1'b1);

    // Reset in the middle of a job, and with a result held
    random_words(words);
    start_job(words, 8'h21);
    pass(0, 6'd16, 0, 1);
    pass(1, 6'd17, 1, 2);
    run_cycles(2);
    reset_tile(3);
    check(idle == 1'b1 && result_valid == 1'b0, "state after reset in a job");
    run_cycles(3);
    hit_case("after reset", 32'h4000_0000, 32'h3F00_0000, 32'h3E80_0000,
             32'h4040_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 1, 1'b0);
    random_words(words);
    start_job(words, 8'h22);
    run_cycles(2);
    finish_job();
    run_cycles(3);
    reset_tile(2);
    check(idle == 1'b1 && result_valid == 1'b0, "state after reset with a result held");
    run_cycles(3);
    hit_case("after second reset", 32'h4040_0000, 32'h3F00_0000, 32'h3E80_0000,
             32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h4120_0000, 2, 1'b1);
    run_cycles(4);
    end_cycle();

    $display("tile_tb: %0d checks, %0d cycles, %0d tile clock edges", passed + failed, cycle,
             tile_edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tile_tb failed");
    $finish;
  end

endmodule
