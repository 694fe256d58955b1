// Self-checking testbench of the Garfish-BPI top

module garfish_bpi_tb;

  // Register map
  localparam logic [11:0] CTRL_ADDRESS             = 12'h000;
  localparam logic [11:0] TILE_DISABLE_ADDRESS     = 12'h004;
  localparam logic [11:0] INFO_ADDRESS             = 12'h008;
  localparam logic [11:0] JOBS_ACCEPTED_ADDRESS    = 12'h010;
  localparam logic [11:0] RESULTS_RETURNED_ADDRESS = 12'h014;

  // Vector sets
  localparam int DIRECTED  = 0;
  localparam int RANDOM    = 1;
  localparam int REALISTIC = 2;
  localparam int REFILL    = 3;
  localparam int STRESS    = 4;
  localparam int SETS      = 5;
  localparam int MAX_JOBS  = 8192;

  // Patch contents of a slot
  localparam int UNKNOWN = 0;
  localparam int PATCH_A = 1;
  localparam int PATCH_B = 2;
  localparam int GARBAGE = 3;
  localparam int PATCH_C = 4;

  // Driver modes
  localparam int OFF      = 0;
  localparam int ALWAYS   = 1;
  localparam int RANDOMLY = 2;
  localparam int PERIODIC = 3;

  localparam int PLAN_SIZE = 16384;
  localparam int LOG_SIZE  = 16384;

  // Tile interval, latency and inner tiles of a half from the specification
  localparam real TILE_INTERVAL = 160.0;
  localparam int  LATENCY_LIMIT = 176;
  localparam int  INNER_TILES   = 4;

  // Design ports
  logic         core_clk;
  logic         core_rst_n;
  logic         pclk;
  logic         presetn;
  logic         job_valid;
  wire          job_ready;
  logic [223:0] job_ray;
  logic [7:0]   job_tag;
  logic [7:0]   job_slot;
  wire          res_valid;
  logic         res_ready;
  wire  [7:0]   res_tag;
  wire          res_hit;
  wire  [31:0]  res_t;
  wire  [31:0]  res_u;
  wire  [31:0]  res_v;
  logic         fill_valid;
  wire          fill_ready;
  logic [7:0]   fill_slot;
  logic [1:0]   fill_beat;
  logic [127:0] fill_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [10:0]  scan_in;
  wire  [10:0]  scan_out;

  garfish_bpi dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_ray     (job_ray),
    .job_tag     (job_tag),
    .job_slot    (job_slot),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_tag     (res_tag),
    .res_hit     (res_hit),
    .res_t       (res_t),
    .res_u       (res_u),
    .res_v       (res_v),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_slot   (fill_slot),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string       test_name;
  real         core_period;
  real         pclk_period;
  int unsigned seed;
  int unsigned random_state;
  longint      watchdog_cycles;

  // Vectors
  logic [343:0] directed_jobs  [MAX_JOBS];
  logic [343:0] random_jobs    [MAX_JOBS];
  logic [343:0] realistic_jobs [MAX_JOBS];
  logic [343:0] refill_jobs    [MAX_JOBS];
  logic [343:0] stress_jobs    [MAX_JOBS];
  logic [383:0] patches_a      [256];
  logic [383:0] patches_b      [256];
  logic [383:0] patches_c      [256];
  int           job_total      [SETS];

  // Clock bookkeeping
  realtime core_edge_time;
  realtime pclk_edge_time;
  longint  core_cycle;
  longint  pclk_cycle;
  event    core_driven;
  event    pclk_sampled;
  event    pclk_driven;

  // Reset tracking
  int     core_low_count;
  int     core_high_count;
  int     core_last_low;
  int     apb_low_count;
  int     apb_high_count;
  int     apb_last_low;
  bit     core_checks_on;
  bit     apb_checks_on;
  bit     core_enable_expected;
  realtime core_reset_fall_time;
  longint last_busy_cycle;
  bit     fill_ready_was_low;

  // Results
  int     error_count;
  bit     run_finished;
  int     num_tiles;
  logic [31:0] populated_mask;

  // Job and beat plans
  int     job_plan  [PLAN_SIZE];
  int     job_head;
  int     job_tail;
  int     beat_plan [PLAN_SIZE];
  int     beat_head;
  int     beat_tail;

  // Driver modes
  int     job_mode;
  int     job_percent;
  int     job_withdraw_percent;
  bit     job_withdrawn;
  int     withdrawn_job;
  int     withdrawals;
  int     ready_mode;
  int     ready_percent;
  int     ready_period;
  int     fill_mode;
  int     fill_percent;
  int     ready_phase;
  bit     job_taken;
  bit     beat_taken;
  int     current_job;
  int     current_beat_source;
  int     same_edge_jobs;
  int     last_completed_slot;
  longint last_completed_cycle;
  bit     slot_planned [256];

  // Patch buffer contents, per slot and beat
  int     beat_source [256][3];

  // Scoreboard
  bit          tag_outstanding  [256];
  longint      tag_accept_cycle [256];
  longint      tag_return_cycle [256];
  int          tag_accept_index [256];
  int          tag_job          [256];
  int          tag_slot         [256];
  logic [96:0] tag_expected     [256];
  int          slot_outstanding [256];
  int          outstanding_count;
  int unsigned accepted_since_reset;
  int unsigned returned_since_reset;
  int          discarded_total;

  // Logs
  longint accept_log_cycle  [LOG_SIZE];
  realtime accept_log_time  [LOG_SIZE];
  int     accept_total;
  longint result_log_cycle  [LOG_SIZE];
  int     result_log_latency[LOG_SIZE];
  int     result_log_index  [LOG_SIZE];
  int     result_total;
  int     latency_max;

  // Held result
  bit          result_held;
  logic [104:0] result_held_value;

  //--------------------------------------------------------------------------
  // Messages

  function automatic void fail(string message);
    if (run_finished)
      return;
    error_count++;
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", message, core_cycle, $realtime / 1ns);
    if (error_count >= 10)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (run_finished)
      return;
    // no call back into fail here: the pair would recurse, which the
    // split C++ output of Verilator cannot compile
    if (outstanding_count != 0 && error_count == 0) begin
      error_count++;
      $display("BENCH FAIL %0d accepted jobs never returned (core cycle %0d, %0.3f ns)",
               outstanding_count, core_cycle, $realtime / 1ns);
    end
    run_finished = 1'b1;
    $display("core cycles %0d, accepted %0d, returned %0d, discarded by reset %0d",
             core_cycle, accept_total, result_total, discarded_total);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", error_count, test_name);
    $finish;
  endfunction

  //--------------------------------------------------------------------------
  // Random numbers, independent of the simulator

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

  //--------------------------------------------------------------------------
  // Vectors

  function automatic logic [343:0] job_vector(int set, int index);
    case (set)
      DIRECTED:  return directed_jobs[index];
      RANDOM:    return random_jobs[index];
      REALISTIC: return realistic_jobs[index];
      REFILL:    return refill_jobs[index];
      default:   return stress_jobs[index];
    endcase
  endfunction

  function automatic string set_name(int set);
    case (set)
      DIRECTED:  return "directed";
      RANDOM:    return "random";
      REALISTIC: return "realistic";
      REFILL:    return "refill";
      default:   return "stress";
    endcase
  endfunction

  // The refill vectors expect the second patch set, the stress vectors the third
  function automatic int patch_set_of(int set);
    case (set)
      REFILL:  return PATCH_B;
      STRESS:  return PATCH_C;
      default: return PATCH_A;
    endcase
  endfunction

  function automatic int job_slot_of(int job);
    logic [343:0] vector;
    vector = job_vector(job >> 16, job & 32'hFFFF);
    return int'(vector[239:232]);
  endfunction

  function automatic int job_tag_of(int job);
    logic [343:0] vector;
    vector = job_vector(job >> 16, job & 32'hFFFF);
    return int'(vector[231:224]);
  endfunction

  function automatic string job_name(int job);
    return $sformatf("%s[%0d]", set_name(job >> 16), job & 32'hFFFF);
  endfunction

  function automatic int count_jobs(int set);
    int count;
    logic [343:0] vector;
    count = 0;
    for (int i = 0; i < MAX_JOBS; i++) begin
      vector = job_vector(set, i);
      if (vector === {344{1'b1}} || $isunknown(vector))
        break;
      count++;
    end
    return count;
  endfunction

  task automatic load_vectors();
    for (int i = 0; i < MAX_JOBS; i++) begin
      directed_jobs[i]  = {344{1'b1}};
      random_jobs[i]    = {344{1'b1}};
      realistic_jobs[i] = {344{1'b1}};
      refill_jobs[i]    = {344{1'b1}};
      stress_jobs[i]    = {344{1'b1}};
    end
    for (int i = 0; i < 256; i++) begin
      patches_a[i] = {384{1'b1}};
      patches_b[i] = {384{1'b1}};
      patches_c[i] = {384{1'b1}};
    end
    $readmemh("tests/cases/patches_a.hex", patches_a);
    $readmemh("tests/cases/patches_b.hex", patches_b);
    $readmemh("tests/cases/patches_c.hex", patches_c);
    $readmemh("tests/cases/jobs_directed.hex", directed_jobs);
    $readmemh("tests/cases/jobs_random.hex", random_jobs);
    $readmemh("tests/cases/jobs_realistic.hex", realistic_jobs);
    $readmemh("tests/cases/jobs_refill.hex", refill_jobs);
    $readmemh("tests/cases/jobs_stress.hex", stress_jobs);
    for (int set = 0; set < SETS; set++) begin
      job_total[set] = count_jobs(set);
      if (job_total[set] == 0)
        fail($sformatf("no vectors read from tests/cases/jobs_%s.hex", set_name(set)));
    end
    if (patches_a[255] === {384{1'b1}} || $isunknown(patches_a[255]))
      fail("tests/cases/patches_a.hex holds fewer than 256 patches");
    if (patches_b[255] === {384{1'b1}} || $isunknown(patches_b[255]))
      fail("tests/cases/patches_b.hex holds fewer than 256 patches");
    if (patches_c[255] === {384{1'b1}} || $isunknown(patches_c[255]))
      fail("tests/cases/patches_c.hex holds fewer than 256 patches");
    $display("vectors: directed %0d, random %0d, realistic %0d, refill %0d, stress %0d",
             job_total[DIRECTED], job_total[RANDOM], job_total[REALISTIC], job_total[REFILL],
             job_total[STRESS]);
  endtask

  //--------------------------------------------------------------------------
  // Scoreboard

  function automatic void clear_scoreboard();
    for (int i = 0; i < 256; i++) begin
      tag_outstanding[i] = 1'b0;
      slot_outstanding[i] = 0;
    end
    outstanding_count = 0;
  endfunction

  function automatic int slot_state(int slot);
    if (beat_source[slot][0] == beat_source[slot][1] && beat_source[slot][1] == beat_source[slot][2])
      return beat_source[slot][0];
    return UNKNOWN;
  endfunction

  // A core reset discards every job in flight and any beat not yet written
  function automatic void discard_in_flight();
    for (int i = 0; i < 256; i++) begin
      if (tag_outstanding[i])
        discarded_total++;
      tag_outstanding[i] = 1'b0;
      slot_outstanding[i] = 0;
    end
    outstanding_count = 0;
    accepted_since_reset = 0;
    returned_since_reset = 0;
    result_held = 1'b0;
  endfunction

  function automatic void take_beat();
    int slot;
    int beat;
    int source;
    int previous_state;
    slot = int'(fill_slot);
    beat = int'(fill_beat);
    source = current_beat_source;
    beat_taken = 1'b1;
    if (beat == 3)
      return;
    previous_state = slot_state(slot);
    if (!core_rst_n)
      beat_source[slot][beat] = UNKNOWN;
    else
      beat_source[slot][beat] = source;
    if (slot_state(slot) != UNKNOWN && previous_state != slot_state(slot)) begin
      last_completed_slot = slot;
      last_completed_cycle = core_cycle;
    end
  endfunction

  function automatic void take_job();
    logic [343:0] vector;
    int tag;
    int slot;
    int set;
    vector = job_vector(current_job >> 16, current_job & 32'hFFFF);
    tag = int'(job_tag);
    slot = int'(job_slot);
    set = current_job >> 16;
    job_taken = 1'b1;
    if (tag_outstanding[tag])
      fail($sformatf("bench sent tag %0d twice", tag));
    if (core_rst_n && slot_state(slot) != patch_set_of(set))
      fail($sformatf("bench sent %s to slot %0d before its patch was complete", job_name(current_job), slot));
    if (slot == last_completed_slot && core_cycle == last_completed_cycle)
      same_edge_jobs++;
    tag_outstanding[tag] = 1'b1;
    tag_accept_cycle[tag] = core_cycle;
    tag_accept_index[tag] = accept_total;
    tag_job[tag] = current_job;
    tag_slot[tag] = slot;
    tag_expected[tag] = {vector[240], vector[279:248], vector[311:280], vector[343:312]};
    slot_outstanding[slot]++;
    outstanding_count++;
    accepted_since_reset++;
    if (accept_total < LOG_SIZE) begin
      accept_log_cycle[accept_total] = core_cycle;
      accept_log_time[accept_total] = $realtime;
    end
    accept_total++;
  endfunction

  function automatic void take_result();
    int tag;
    int latency;
    logic [96:0] expected;
    logic [96:0] seen;
    tag = int'(res_tag);
    if (!tag_outstanding[tag]) begin
      fail($sformatf("result with tag %0d that is not in flight", tag));
      return;
    end
    expected = tag_expected[tag];
    seen = {res_hit, res_t, res_u, res_v};
    if (seen !== expected)
      fail($sformatf("%s tag %0d slot %0d: hit %0b t %08h u %08h v %08h, expected hit %0b t %08h u %08h v %08h",
                     job_name(tag_job[tag]), tag, tag_slot[tag], res_hit, res_t, res_u, res_v,
                     expected[96], expected[95:64], expected[63:32], expected[31:0]));
    latency = int'(core_cycle - tag_accept_cycle[tag]);
    if (latency > latency_max)
      latency_max = latency;
    if (result_total < LOG_SIZE) begin
      result_log_cycle[result_total] = core_cycle;
      result_log_latency[result_total] = latency;
      result_log_index[result_total] = tag_accept_index[tag];
    end
    result_total++;
    tag_return_cycle[tag] = core_cycle;
    tag_outstanding[tag] = 1'b0;
    slot_outstanding[tag_slot[tag]]--;
    outstanding_count--;
    returned_since_reset++;
  endfunction

  //--------------------------------------------------------------------------
  // Core clock: sample just before the rising edge, drive after it

  function automatic void core_sample();
    logic [104:0] result_value;

    if (!core_rst_n) begin
      core_low_count++;
      core_high_count = 0;
    end else begin
      if (core_low_count != 0)
        core_last_low = core_low_count;
      core_low_count = 0;
      core_high_count++;
    end

    if (!core_checks_on && core_low_count == 4) begin
      core_checks_on = 1'b1;
      clear_scoreboard();
    end
    if (!core_checks_on)
      return;

    // Ports while in reset
    if ($isunknown({job_ready, fill_ready, res_valid}))
      fail($sformatf("unknown port flag: job_ready %b fill_ready %b res_valid %b", job_ready, fill_ready, res_valid));
    if (core_low_count >= 4 || (core_high_count >= 1 && core_high_count <= 3 && core_last_low >= 4)) begin
      if (job_ready !== 1'b0 || fill_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("port flag high at edge %0d %s core reset: job_ready %b fill_ready %b res_valid %b",
                       core_low_count != 0 ? core_low_count : core_high_count,
                       core_low_count != 0 ? "of the" : "after the", job_ready, fill_ready, res_valid));
    end
    if (core_high_count == 5 && core_last_low >= 4) begin
      if (fill_ready !== 1'b1)
        fail("fill_ready did not rise within four cycles of the core reset");
      if (core_enable_expected && job_ready !== 1'b1)
        fail("job_ready did not rise within four cycles of the core reset");
    end

    // Handshakes, beats before jobs
    if (fill_valid && fill_ready)
      take_beat();
    if (job_valid && job_ready)
      take_job();

    // fill_ready falls only in the cycle after a beat that made a dispatch
    // read wait, and a read needs a job in the block
    if (outstanding_count != 0)
      last_busy_cycle = core_cycle;
    if (core_low_count == 0 && core_high_count > 5 && fill_ready === 1'b0) begin
      if (fill_ready_was_low)
        fail("fill_ready low for two cycles in a row");
      else if (core_cycle - last_busy_cycle > 3)
        fail("fill_ready low with no job in the block");
    end
    fill_ready_was_low = core_low_count == 0 && core_high_count > 5 && fill_ready === 1'b0;

    result_value = {res_tag, res_hit, res_t, res_u, res_v};
    if (core_low_count == 0 && result_held && (res_valid !== 1'b1 || result_value !== result_held_value))
      fail($sformatf("offered result changed before it was taken (tag %0d)", result_held_value[104:97]));
    result_held = 1'b0;
    if (res_valid) begin
      if ($isunknown(result_value))
        fail("unknown result fields while res_valid is 1");
      else if (!tag_outstanding[res_tag])
        fail($sformatf("result offered with tag %0d that is not in flight", res_tag));
      else if (res_ready)
        take_result();
      else begin
        result_held = 1'b1;
        result_held_value = result_value;
      end
    end

    // Discard at the first edge at which the ports are closed
    if (core_low_count == 4)
      discard_in_flight();
    if (core_low_count >= 1)
      result_held = 1'b0;
  endfunction

  function automatic bit beat_allowed(int beat_entry);
    int slot;
    int beat;
    slot = beat_entry & 32'hFF;
    beat = (beat_entry >> 8) & 3;
    if (beat == 3)
      return 1'b1;
    return slot_outstanding[slot] == 0 && !(job_valid && int'(job_slot) == slot);
  endfunction

  // Slot content after the beat that is being offered, if it is taken
  function automatic int state_after_beat(int slot);
    int saved;
    int state;
    if (!fill_valid || int'(fill_slot) != slot || fill_beat == 2'd3)
      return slot_state(slot);
    saved = beat_source[slot][fill_beat];
    beat_source[slot][fill_beat] = current_beat_source;
    state = slot_state(slot);
    beat_source[slot][fill_beat] = saved;
    return state;
  endfunction

  function automatic bit job_allowed(int job);
    int slot;
    int tag;
    slot = job_slot_of(job);
    tag = job_tag_of(job);
    if (tag_outstanding[tag])
      return 1'b0;
    if (fill_valid && int'(fill_slot) == slot && fill_beat != 2'd3) begin
      // Same edge as the beat: the job must see it
      if (!(fill_ready && job_ready && core_rst_n))
        return 1'b0;
      return state_after_beat(slot) == patch_set_of(job >> 16);
    end
    return slot_state(slot) == patch_set_of(job >> 16);
  endfunction

  function automatic bit mode_offers(int mode, int percent);
    case (mode)
      ALWAYS:   return 1'b1;
      RANDOMLY: return random_percent(percent);
      default:  return 1'b0;
    endcase
  endfunction

  function automatic void core_drive();
    logic [343:0] vector;
    int entry;
    int slot;
    int beat;
    int source;

    // Result ready
    case (ready_mode)
      ALWAYS:   res_ready = 1'b1;
      RANDOMLY: res_ready = random_percent(ready_percent);
      PERIODIC: begin
        ready_phase++;
        if (ready_phase >= ready_period)
          ready_phase = 0;
        res_ready = (ready_phase == 0);
      end
      default:  res_ready = 1'b0;
    endcase

    // Fill beats
    if (beat_taken) begin
      fill_valid = 1'b0;
      beat_taken = 1'b0;
    end
    if (!fill_valid && beat_head < beat_tail && mode_offers(fill_mode, fill_percent)
        && beat_allowed(beat_plan[beat_head])) begin
      entry = beat_plan[beat_head];
      beat_head++;
      slot = entry & 32'hFF;
      beat = (entry >> 8) & 3;
      source = (entry >> 12) & 7;
      fill_valid = 1'b1;
      fill_slot = 8'(slot);
      fill_beat = 2'(beat);
      current_beat_source = source;
      case (source)
        PATCH_A: fill_data = patches_a[slot][128 * (beat % 3) +: 128];
        PATCH_B: fill_data = patches_b[slot][128 * (beat % 3) +: 128];
        PATCH_C: fill_data = patches_c[slot][128 * (beat % 3) +: 128];
        default: fill_data = {random_word(), random_word(), random_word(), random_word()};
      endcase
    end

    // Jobs
    if (job_taken) begin
      job_valid = 1'b0;
      job_taken = 1'b0;
    end
    // A job may be taken back while job_ready is low, and the next one offered first
    if (job_valid && !job_ready && random_percent(job_withdraw_percent)) begin
      job_valid = 1'b0;
      withdrawals++;
      if (job_head < job_tail) begin
        job_head--;
        job_plan[job_head] = job_plan[job_head + 1];
        job_plan[job_head + 1] = current_job;
      end else begin
        job_withdrawn = 1'b1;
        withdrawn_job = current_job;
      end
    end
    if (!job_valid && (job_withdrawn || job_head < job_tail) && mode_offers(job_mode, job_percent)
        && job_allowed(job_withdrawn ? withdrawn_job : job_plan[job_head])) begin
      if (job_withdrawn) begin
        current_job = withdrawn_job;
        job_withdrawn = 1'b0;
      end else begin
        current_job = job_plan[job_head];
        job_head++;
      end
      vector = job_vector(current_job >> 16, current_job & 32'hFFFF);
      job_valid = 1'b1;
      job_ray = vector[223:0];
      job_tag = vector[231:224];
      job_slot = vector[239:232];
    end
    if (!job_valid) begin
      job_ray = {7{random_word()}};
      job_tag = 8'(random_word());
      job_slot = 8'(random_word());
    end
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    real half;
    real lead;
    real lag;
    half = core_period / 2.0;
    lead = core_period * 0.05;
    lag = core_period * 0.2;
    core_clk = 1'b0;
    #(random_fraction() * core_period * 1ns);
    forever begin
      #((half - lead) * 1ns);
      core_sample();
      #(lead * 1ns);
      core_clk = 1'b1;
      core_edge_time = $realtime;
      core_cycle++;
      #(lag * 1ns);
      core_drive();
      -> core_driven;
      #((half - lag) * 1ns);
      core_clk = 1'b0;
    end
  endtask

  function automatic void pclk_sample();
    if (!presetn) begin
      apb_low_count++;
      apb_high_count = 0;
    end else begin
      if (apb_low_count != 0)
        apb_last_low = apb_low_count;
      apb_low_count = 0;
      apb_high_count++;
    end
    if (!apb_checks_on && apb_low_count == 4)
      apb_checks_on = 1'b1;
    if (!apb_checks_on)
      return;
    if ($isunknown(apb_pready))
      fail("apb_pready unknown");
    if ((apb_low_count >= 4 || (apb_high_count >= 1 && apb_high_count <= 3 && apb_last_low >= 4)) && apb_pready !== 1'b0)
      fail("apb_pready high in or right after APB reset");
  endfunction

  task automatic run_pclk();
    real half;
    half = pclk_period / 2.0;
    pclk = 1'b0;
    #(random_fraction() * pclk_period * 1ns);
    forever begin
      #((half - 0.5) * 1ns);
      pclk_sample();
      -> pclk_sampled;
      #(0.5 * 1ns);
      pclk = 1'b1;
      pclk_edge_time = $realtime;
      pclk_cycle++;
      #(1.0 * 1ns);
      -> pclk_driven;
      #((half - 1.0) * 1ns);
      pclk = 1'b0;
    end
  endtask

  // Outputs come from flops, so they move only at a rising edge of their clock
  always @(job_ready or fill_ready or res_valid or res_tag or res_hit or res_t or res_u or res_v) begin
    if (core_checks_on && $realtime != core_edge_time)
      fail("core-domain output changed away from a rising edge of core_clk");
  end

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (apb_checks_on && $realtime != pclk_edge_time)
      fail("APB output changed away from a rising edge of pclk");
  end

  task automatic run_watchdog();
    forever begin
      @(core_driven);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test=%s still running after %0d core cycles, %0d jobs in flight",
                       test_name, core_cycle, outstanding_count));
        finish_run();
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // APB master

  typedef struct {
    logic [31:0] data;
    logic        error;
    bit          dropped;
    int          waits;
    realtime     start_time;
    realtime     end_time;
    int unsigned accepted_at_start;
    int unsigned returned_at_start;
  } apb_response_t;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output apb_response_t response);
    response.dropped = 1'b0;
    response.waits = 0;
    response.data = 32'h0;
    response.error = 1'b0;
    @(pclk_driven);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : random_word();
    response.start_time = $realtime;
    response.accepted_at_start = accepted_since_reset;
    response.returned_at_start = returned_since_reset;
    @(pclk_driven);
    apb_penable = 1'b1;
    forever begin
      @(pclk_sampled);
      if (apb_pready === 1'b1)
        break;
      if (!presetn) begin
        response.dropped = 1'b1;
        break;
      end
      response.waits++;
      if (response.waits > 400) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    response.data = apb_prdata;
    response.error = apb_pslverr;
    response.end_time = $realtime;
    if (!response.dropped && response.waits == 0)
      fail($sformatf("APB access to %03h completed without a wait state", address));
    if (!response.dropped && $isunknown({apb_pslverr, write ? 32'h0 : apb_prdata}))
      fail($sformatf("APB access to %03h completed with unknown data or error", address));
    if (!response.dropped && !write && response.error && response.data !== 32'h0)
      fail($sformatf("APB read of %03h with an error returned %08h, not 0", address, response.data));
    @(pclk_driven);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    apb_response_t response;
    apb_access(1'b1, address, data, response);
    if (!response.dropped && response.error !== error_expected)
      fail($sformatf("APB write of %08h to %03h: pslverr %b, expected %b", data, address, response.error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_response_t response;
    apb_access(1'b0, address, 32'h0, response);
    data = response.data;
    error = response.error;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit error_expected);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== error_expected || data !== expected)
      fail($sformatf("APB read of %03h: %08h pslverr %b, expected %08h pslverr %b",
                     address, data, error, expected, error_expected));
  endtask

  task automatic set_enable(input bit enable);
    apb_write(CTRL_ADDRESS, {31'h0, enable}, 1'b0);
    core_enable_expected = enable;
  endtask

  task automatic set_mask(input logic [31:0] mask);
    apb_write(TILE_DISABLE_ADDRESS, mask, 1'b0);
  endtask

  // A counter read copies the counter at some cycle inside the read
  task automatic check_counters_in_flight();
    apb_response_t response;
    int unsigned low;
    int unsigned high;
    apb_access(1'b0, JOBS_ACCEPTED_ADDRESS, 32'h0, response);
    low = response.accepted_at_start;
    high = accepted_since_reset;
    if (response.error || response.data < low || response.data > high)
      fail($sformatf("JOBS_ACCEPTED read %0d (pslverr %b) outside %0d..%0d", response.data, response.error, low, high));
    apb_access(1'b0, RESULTS_RETURNED_ADDRESS, 32'h0, response);
    low = response.returned_at_start;
    high = returned_since_reset;
    if (response.error || response.data < low || response.data > high)
      fail($sformatf("RESULTS_RETURNED read %0d (pslverr %b) outside %0d..%0d", response.data, response.error, low, high));
  endtask

  task automatic check_counters_quiet();
    expect_read(JOBS_ACCEPTED_ADDRESS, accepted_since_reset, 1'b0);
    expect_read(RESULTS_RETURNED_ADDRESS, returned_since_reset, 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // Plans

  function automatic void plan_job(int set, int index);
    if (job_tail >= PLAN_SIZE) begin
      fail("job plan full");
      return;
    end
    job_plan[job_tail] = (set << 16) | index;
    job_tail++;
  endfunction

  function automatic void plan_jobs(int set, int first, int count);
    for (int i = 0; i < count; i++)
      plan_job(set, (first + i) % job_total[set]);
  endfunction

  // Jobs from the first entries of a set only, whose slots are filled
  function automatic void plan_jobs_within(int set, int first, int count, int limit);
    for (int i = 0; i < count; i++)
      plan_job(set, (first + i) % limit);
  endfunction

  function automatic void plan_beat(int slot, int beat, int source);
    if (beat_tail >= PLAN_SIZE) begin
      fail("beat plan full");
      return;
    end
    beat_plan[beat_tail] = slot | (beat << 8) | (source << 12);
    beat_tail++;
  endfunction

  // Beats in order, or in a random order
  function automatic void plan_fill(int slot, int source, bit shuffle);
    int order [3];
    int swap;
    int j;
    order[0] = 0;
    order[1] = 1;
    order[2] = 2;
    if (shuffle) begin
      for (int i = 2; i > 0; i--) begin
        j = random_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    for (int i = 0; i < 3; i++)
      plan_beat(slot, order[i], source);
  endfunction

  function automatic void clear_planned();
    for (int s = 0; s < 256; s++)
      slot_planned[s] = 1'b0;
  endfunction

  // Every slot that some jobs of a set use, in the order of first use
  function automatic void plan_fill_for(int set, int first, int count);
    int slot;
    for (int i = 0; i < count; i++) begin
      slot = job_slot_of((set << 16) | ((first + i) % job_total[set]));
      if (!slot_planned[slot]) begin
        slot_planned[slot] = 1'b1;
        plan_fill(slot, patch_set_of(set), 1'b0);
      end
    end
  endfunction

  // Slots that a reset left incomplete are sent again
  function automatic void plan_unknown_slots(int source);
    for (int s = 0; s < 256; s++)
      if (slot_planned[s] && slot_state(s) == UNKNOWN)
        plan_fill(s, source, 1'b1);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(core_driven);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(pclk_driven);
  endtask

  task automatic wait_beats_done(input int limit);
    int waited;
    waited = 0;
    while (beat_head < beat_tail || fill_valid) begin
      @(core_driven);
      waited++;
      if (waited > limit) begin
        fail($sformatf("fill stalled with %0d beats left", beat_tail - beat_head));
        return;
      end
    end
  endtask

  task automatic wait_jobs_sent(input int limit);
    int waited;
    waited = 0;
    while (job_head < job_tail || job_valid || job_withdrawn) begin
      @(core_driven);
      waited++;
      if (waited > limit) begin
        fail($sformatf("job input stalled with %0d jobs left, next %s", job_tail - job_head,
                       job_name(job_valid ? current_job : job_plan[job_head])));
        return;
      end
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (outstanding_count != 0) begin
      @(core_driven);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d jobs still in flight after %0d cycles", outstanding_count, limit));
        return;
      end
    end
  endtask

  task automatic wait_all(input int limit);
    wait_beats_done(limit);
    wait_jobs_sent(limit);
    wait_drained(limit);
  endtask

  // The job being offered stays until it is taken
  function automatic void drop_jobs();
    job_head = job_tail;
    job_withdrawn = 1'b0;
  endfunction

  task automatic wait_until(input realtime moment);
    while ($realtime < moment)
      @(core_driven);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  function automatic real core_reset_minimum();
    real cycles;
    cycles = 40.0 * core_period;
    return (cycles > 3.0 * pclk_period) ? cycles : 3.0 * pclk_period;
  endfunction

  task automatic pulse_core_reset(input real low_time);
    core_rst_n = 1'b0;
    core_reset_fall_time = $realtime;
    #(low_time * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real low_time);
    presetn = 1'b0;
    #(low_time * 1ns);
    presetn = 1'b1;
  endtask

  // Wait a random part of a core cycle, so the reset pin moves between edges
  task automatic random_phase();
    #(random_fraction() * core_period * 1ns);
  endtask

  //--------------------------------------------------------------------------
  // Start-up

  task automatic read_info();
    logic [31:0] data;
    logic error;
    apb_read(INFO_ADDRESS, data, error);
    num_tiles = int'(data[4:0]);
    if (error !== 1'b0 || num_tiles < 12 || num_tiles > 16 || num_tiles % 2 != 0) begin
      fail($sformatf("INFO reads %08h pslverr %b: NUM_TILES must be even, 12 to 16", data, error));
      num_tiles = 16;
    end
    if (data[8] !== 1'b0)
      fail("INFO bit 8 reads 1 with the core out of reset");
    if (data[31:9] !== 23'h0 || data[7:5] !== 3'h0)
      fail($sformatf("INFO reads %08h: unused bits are not 0", data));
    populated_mask = (32'h1 << num_tiles) - 32'h1;
  endtask

  // The APB side sees the end of a core reset through its synchronizer
  task automatic wait_core_seen_running();
    logic [31:0] data;
    logic error;
    for (int i = 0; i < 20; i++) begin
      apb_read(INFO_ADDRESS, data, error);
      if (data[8] === 1'b0 && !error)
        return;
    end
    fail("INFO bit 8 still 1 long after the core reset ended");
  endtask

  task automatic start_up(input bit enable);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #((core_reset_minimum() + 2.0 * core_period + random_fraction() * 10.0) * 1ns);
    core_rst_n = 1'b1;
    #(random_fraction() * 10.0 * 1ns);
    presetn = 1'b1;
    wait_pclk(2);
    read_info();
    if (enable)
      set_enable(1'b1);
  endtask

  task automatic fill_and_wait(input int set, input int first, input int count);
    plan_fill_for(set, first, count);
    fill_mode = ALWAYS;
    wait_beats_done(20000);
  endtask

  //--------------------------------------------------------------------------
  // test=directed: special operands and the register map

  task automatic check_register_map();
    logic [31:0] info;
    logic error;
    logic [31:0] probe;
    logic [11:0] unmapped [8];

    // Reset values
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
    expect_read(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);
    expect_read(JOBS_ACCEPTED_ADDRESS, 32'h0, 1'b0);
    expect_read(RESULTS_RETURNED_ADDRESS, 32'h0, 1'b0);
    apb_read(INFO_ADDRESS, info, error);

    // CTRL
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFF, 1'b0);
    expect_read(CTRL_ADDRESS, 32'h1, 1'b0);
    apb_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0);
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);

    // TILE_DISABLE, with the refused writes
    apb_write(TILE_DISABLE_ADDRESS, 32'h0000_0003, 1'b0);
    expect_read(TILE_DISABLE_ADDRESS, 32'h0000_0003, 1'b0);
    apb_write(TILE_DISABLE_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    expect_read(TILE_DISABLE_ADDRESS, 32'h0000_0003, 1'b0);
    apb_write(TILE_DISABLE_ADDRESS, populated_mask, 1'b1);
    expect_read(TILE_DISABLE_ADDRESS, 32'h0000_0003, 1'b0);
    apb_write(TILE_DISABLE_ADDRESS, 32'h0000_FFFF, 1'b1);
    expect_read(TILE_DISABLE_ADDRESS, 32'h0000_0003, 1'b0);
    probe = 32'hA5A5_5A5A;
    apb_write(TILE_DISABLE_ADDRESS, probe, 1'b0);
    expect_read(TILE_DISABLE_ADDRESS, probe & populated_mask, 1'b0);
    probe = ~populated_mask | (32'h1 << (num_tiles - 1));
    apb_write(TILE_DISABLE_ADDRESS, probe, 1'b0);
    expect_read(TILE_DISABLE_ADDRESS, 32'h1 << (num_tiles - 1), 1'b0);
    probe = populated_mask & ~32'h1;
    apb_write(TILE_DISABLE_ADDRESS, probe | ~populated_mask, 1'b0);
    expect_read(TILE_DISABLE_ADDRESS, probe, 1'b0);
    apb_write(TILE_DISABLE_ADDRESS, ~populated_mask, 1'b0);
    expect_read(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);

    // Read-only registers
    apb_write(INFO_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    expect_read(INFO_ADDRESS, info, 1'b0);
    apb_write(JOBS_ACCEPTED_ADDRESS, 32'h1234_5678, 1'b1);
    expect_read(JOBS_ACCEPTED_ADDRESS, 32'h0, 1'b0);
    apb_write(RESULTS_RETURNED_ADDRESS, 32'h8765_4321, 1'b1);
    expect_read(RESULTS_RETURNED_ADDRESS, 32'h0, 1'b0);

    // Unmapped addresses, some of them aliases of CTRL and TILE_DISABLE
    unmapped[0] = 12'h00C;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h01C;
    unmapped[3] = 12'h020;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'h404;
    unmapped[6] = 12'h800;
    unmapped[7] = 12'hFFC;
    for (int i = 0; i < 8; i++) begin
      expect_read(unmapped[i], 32'h0, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
    expect_read(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);
    expect_read(INFO_ADDRESS, info, 1'b0);
  endtask

  task automatic test_directed();
    start_up(1'b0);
    check_register_map();
    set_enable(1'b1);
    fill_and_wait(DIRECTED, 0, job_total[DIRECTED]);
    job_mode = ALWAYS;
    ready_mode = RANDOMLY;
    ready_percent = 80;
    plan_jobs(DIRECTED, 0, job_total[DIRECTED]);
    wait_all(20000);
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // test=random: model vectors with random handshakes

  task automatic test_random();
    int random_count;
    int realistic_count;
    start_up(1'b1);
    random_count = (job_total[RANDOM] < 600) ? job_total[RANDOM] : 600;
    realistic_count = (job_total[REALISTIC] < 200) ? job_total[REALISTIC] : 200;
    fill_and_wait(RANDOM, 0, random_count);
    fill_and_wait(REALISTIC, 0, realistic_count);
    job_mode = RANDOMLY;
    job_percent = 70;
    job_withdraw_percent = 20;
    ready_mode = RANDOMLY;
    ready_percent = 60;
    plan_jobs(RANDOM, 0, random_count);
    plan_jobs(REALISTIC, 0, realistic_count);
    for (int phase = 0; phase < 20 && job_head < job_tail; phase++) begin
      wait_cycles(400);
      job_percent = random_range(20, 100);
      ready_percent = random_range(20, 100);
      check_counters_in_flight();
    end
    ready_mode = ALWAYS;
    job_mode = ALWAYS;
    wait_all(20000);
    check_counters_quiet();
    $display("%0d jobs taken back while job_ready was low", withdrawals);
    if (withdrawals == 0)
      fail("no job was taken back while job_ready was low");
  endtask

  //--------------------------------------------------------------------------
  // test=backpressure: long stretches without res_ready

  task automatic test_backpressure();
    int count;
    int capacity;
    int accepted_before;
    start_up(1'b1);
    count = (job_total[RANDOM] < 300) ? job_total[RANDOM] : 300;
    fill_and_wait(RANDOM, 0, count);
    plan_jobs(RANDOM, 0, count);
    job_mode = ALWAYS;

    // Saturate: every tile holds a result and the queue is full
    ready_mode = OFF;
    wait_cycles(500);
    capacity = outstanding_count;
    $display("jobs held with res_ready low: %0d (%0d tiles)", capacity, num_tiles);
    if (capacity < num_tiles + 4)
      fail($sformatf("only %0d jobs taken with res_ready low, expected at least %0d tiles and 4 queued",
                     capacity, num_tiles + 4));
    accepted_before = accept_total;
    wait_cycles(200);
    if (accept_total != accepted_before)
      fail("jobs taken while every tile and the queue were full");

    // One result at a time: never more in flight than when full
    for (int i = 0; i < 8; i++) begin
      ready_mode = ALWAYS;
      @(core_driven);
      ready_mode = OFF;
      wait_cycles(40);
      if (outstanding_count > capacity)
        fail($sformatf("%0d jobs in flight after one result was taken, %0d when full", outstanding_count, capacity));
    end

    // Toggle, then hold again
    ready_mode = RANDOMLY;
    ready_percent = 30;
    wait_cycles(400);
    ready_mode = OFF;
    wait_cycles(250);
    if (outstanding_count > capacity || outstanding_count < num_tiles + 4)
      fail($sformatf("%0d jobs in flight after a second stretch without res_ready, %0d after the first",
                     outstanding_count, capacity));
    ready_mode = RANDOMLY;
    ready_percent = 10;
    wait_cycles(300);
    ready_mode = ALWAYS;
    drop_jobs();
    wait_all(5000);
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // test=fill: fills against dispatch reads, refills, beat order, reset in mid-fill

  // Next random job whose slot is not being refilled
  function automatic void plan_other_job(ref bit refill_slot [256], input int count, ref int next);
    while (next < count && refill_slot[job_slot_of((RANDOM << 16) | next)])
      next++;
    if (next < count) begin
      plan_job(RANDOM, next);
      next++;
    end
  endfunction

  task automatic test_fill();
    bit refill_slot [256];
    bit random_slot [256];
    int count;
    int refill_count;
    int reset_slot;
    int random_between;
    int burst_slots;
    int first_same_edge;

    start_up(1'b1);
    count = (job_total[RANDOM] < 200) ? job_total[RANDOM] : 200;
    refill_count = (job_total[REFILL] < 120) ? job_total[REFILL] : 120;
    for (int s = 0; s < 256; s++) begin
      refill_slot[s] = 1'b0;
      random_slot[s] = 1'b0;
    end
    for (int i = 0; i < refill_count; i++)
      refill_slot[job_slot_of((REFILL << 16) | i)] = 1'b1;
    for (int i = 0; i < count; i++)
      random_slot[job_slot_of((RANDOM << 16) | i)] = 1'b1;

    // First fill while jobs arrive every cycle, each as soon as its slot is complete
    fill_mode = ALWAYS;
    job_mode = ALWAYS;
    ready_mode = ALWAYS;
    for (int s = 0; s < 256; s++) begin
      if (random_slot[s] || refill_slot[s]) begin
        slot_planned[s] = 1'b1;
        plan_fill(s, PATCH_A, s % 3 != 0);
        if (s % 5 == 0)
          plan_beat(random_range(0, 255), 3, GARBAGE);
      end
      for (int i = 0; i < count; i++)
        if (job_slot_of((RANDOM << 16) | i) == s)
          plan_job(RANDOM, i);
    end
    wait_all(20000);
    $display("first fill: %0d jobs taken on the edge that completed their slot", same_edge_jobs);

    // Refill in the middle of a dispatch burst: idle tiles, a few jobs on other slots, then jobs on the slot
    random_between = 0;
    burst_slots = 0;
    first_same_edge = same_edge_jobs;
    for (int s = 0; s < 256 && burst_slots < 12; s++) begin
      if (!refill_slot[s])
        continue;
      fill_mode = OFF;
      job_mode = OFF;
      plan_fill(s, PATCH_B, 1'b1);
      for (int n = 0; n < 1 + burst_slots % 5; n++)
        plan_other_job(refill_slot, count, random_between);
      for (int i = 0; i < refill_count; i++)
        if (job_slot_of((REFILL << 16) | i) == s)
          plan_job(REFILL, i);
      for (int n = 0; n < 6; n++)
        plan_other_job(refill_slot, count, random_between);
      fill_mode = ALWAYS;
      job_mode = ALWAYS;
      wait_all(5000);
      burst_slots++;
    end
    $display("refill in a dispatch burst: %0d jobs taken on the edge of the last beat of their slot",
             same_edge_jobs - first_same_edge);
    if (same_edge_jobs == first_same_edge)
      fail("no job was taken on the edge of the last beat of a refill");

    // The other slots slowly, while jobs on other slots keep the dispatcher busy
    fill_mode = RANDOMLY;
    fill_percent = 30;
    for (int s = 0; s < 256; s++) begin
      if (!refill_slot[s] || slot_state(s) == PATCH_B)
        continue;
      plan_fill(s, PATCH_B, s % 2 == 0);
      if (s % 4 == 1)
        plan_beat(s, 3, GARBAGE);
      for (int n = 0; n < 2; n++)
        plan_other_job(refill_slot, count, random_between);
      for (int i = 0; i < refill_count; i++)
        if (job_slot_of((REFILL << 16) | i) == s)
          plan_job(REFILL, i);
    end
    wait_all(20000);

    // Core reset between beat 0 and beat 1 of a refill back to the first set
    reset_slot = -1;
    for (int s = 0; s < 256 && reset_slot < 0; s++)
      if (refill_slot[s] && random_slot[s])
        reset_slot = s;
    if (reset_slot < 0) begin
      fail("no slot is used by both the random and the refill vectors");
      return;
    end
    fill_mode = ALWAYS;
    job_mode = RANDOMLY;
    job_percent = 80;
    ready_mode = RANDOMLY;
    ready_percent = 50;
    for (int i = 0; i < count; i++)
      if (!refill_slot[job_slot_of((RANDOM << 16) | i)])
        plan_job(RANDOM, i);
    wait_cycles(100);
    plan_beat(reset_slot, 0, PATCH_A);
    wait_beats_done(2000);
    wait_cycles(4);
    random_phase();
    pulse_core_reset(core_reset_minimum() + random_fraction() * 20.0);
    plan_beat(reset_slot, 2, PATCH_A);
    plan_beat(reset_slot, 1, PATCH_A);
    wait_beats_done(2000);
    if (slot_state(reset_slot) != PATCH_A)
      fail($sformatf("bench: slot %0d incomplete after the refill across the reset", reset_slot));

    // Jobs on refilled slots after the reset
    drop_jobs();
    for (int s = 0; s < 256; s++)
      if (slot_planned[s] && slot_state(s) == UNKNOWN)
        plan_fill(s, refill_slot[s] ? PATCH_B : PATCH_A, 1'b1);
    for (int i = 0; i < count; i++)
      if (job_slot_of((RANDOM << 16) | i) == reset_slot)
        plan_job(RANDOM, i);
    for (int i = 0; i < refill_count; i++)
      if (job_slot_of((REFILL << 16) | i) != reset_slot)
        plan_job(REFILL, i);
    ready_mode = ALWAYS;
    job_mode = ALWAYS;
    wait_all(20000);
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // test=mask: tile disable and ENABLE in mid-traffic

  // With a single tile enabled, results come once per tile interval
  task automatic single_tile_interval(input int tile, input int settle, output int interval);
    int first;
    set_mask(populated_mask & ~(32'h1 << tile));
    wait_cycles(settle);
    first = result_total;
    wait_cycles(int'(TILE_INTERVAL) * 5 + 20);
    interval = -1;
    if (result_total - first < 4) begin
      fail($sformatf("tile %0d alone: only %0d results in %0d cycles", tile, result_total - first,
                     int'(TILE_INTERVAL) * 5 + 20));
      return;
    end
    interval = int'(result_log_cycle[first + 1] - result_log_cycle[first]);
    for (int i = first + 1; i < result_total; i++)
      if (int'(result_log_cycle[i] - result_log_cycle[i - 1]) != interval)
        fail($sformatf("tile %0d alone: results %0d and %0d cycles apart", tile, interval,
                       result_log_cycle[i] - result_log_cycle[i - 1]));
    $display("tile %0d alone: one result every %0d cycles", tile, interval);
  endtask

  // Results delivered in a window while some tiles are disabled
  task automatic measure_mask(input logic [31:0] mask, input int settle, input int interval, input int window);
    int enabled;
    int first;
    int delivered;
    real expected;
    enabled = 0;
    for (int i = 0; i < num_tiles; i++)
      if (!mask[i])
        enabled++;
    set_mask(mask);
    wait_cycles(settle);
    first = result_total;
    wait_cycles(window);
    delivered = result_total - first;
    expected = real'(enabled) * real'(window) / real'(interval);
    $display("mask %04h: %0d tiles enabled, %0d results in %0d cycles, %0.1f expected",
             mask, enabled, delivered, window, expected);
    if (real'(delivered) > expected + real'(enabled) || real'(delivered) < expected - real'(enabled) - 1.0)
      fail($sformatf("mask %04h: %0d results from %0d enabled tiles in %0d cycles, expected %0.1f",
                     mask, delivered, enabled, window, expected));
  endtask

  task automatic test_mask();
    int count;
    int minimum_latency;
    int settle;
    int interval;
    int second;
    int accepted_then;
    apb_response_t response;
    logic [31:0] mask;

    start_up(1'b1);
    count = job_total[REALISTIC];
    fill_and_wait(REALISTIC, 0, count);

    // Uncontended latency of one job
    plan_job(REALISTIC, 0);
    job_mode = ALWAYS;
    ready_mode = ALWAYS;
    wait_all(2000);
    minimum_latency = result_log_latency[0];
    settle = minimum_latency + 40;

    // Saturated traffic; one tile, then two, then the others
    plan_jobs(REALISTIC, 1, 3000);
    wait_cycles(200);
    single_tile_interval(num_tiles - 1, settle, interval);
    if (interval > int'(TILE_INTERVAL))
      fail($sformatf("one job every %0d cycles on a tile, more than %0d", interval, int'(TILE_INTERVAL)));
    mask = populated_mask & ~32'h1 & ~(32'h1 << (num_tiles / 2));
    measure_mask(mask, settle + interval, interval, 4 * interval);

    // Refused write in mid-traffic, with one tile enabled
    single_tile_interval(0, settle, second);
    if (second > int'(TILE_INTERVAL))
      fail($sformatf("one job every %0d cycles on tile 0, more than %0d", second, int'(TILE_INTERVAL)));
    mask = populated_mask & ~32'h1;
    apb_write(TILE_DISABLE_ADDRESS, populated_mask, 1'b1);
    expect_read(TILE_DISABLE_ADDRESS, mask, 1'b0);
    apb_write(TILE_DISABLE_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    expect_read(TILE_DISABLE_ADDRESS, mask, 1'b0);
    measure_mask(mask, 20, interval, 3 * interval);
    measure_mask(32'h5555_5555 & populated_mask, settle, interval, 3 * interval);
    measure_mask(32'h0, settle, interval, 3 * interval);

    // ENABLE low with jobs queued and job_valid held
    apb_access(1'b1, CTRL_ADDRESS, 32'h0, response);
    core_enable_expected = 1'b0;
    wait_until(response.end_time + 8.0 * core_period * 1ns);
    accepted_then = accept_total;
    wait_drained(3000);
    wait_cycles(100);
    if (accept_total != accepted_then)
      fail($sformatf("%0d jobs taken more than 8 cycles after ENABLE was cleared", accept_total - accepted_then));
    if (!job_valid)
      fail("bench: no job offered while ENABLE was low");
    set_enable(1'b1);
    wait_cycles(200);
    drop_jobs();
    wait_all(3000);
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // test=reset_core: core reset alone

  // One job from idle, and its latency
  task automatic single_job_latency(input int set, input int index, output int latency);
    int results_then;
    results_then = result_total;
    plan_job(set, index);
    wait_all(3000);
    latency = (result_total > results_then) ? result_log_latency[result_total - 1] : -1;
  endtask

  // Random traffic ahead of a reset case, so that each case starts from its own state
  task automatic reset_case_traffic(inout int index, input int count);
    job_mode = RANDOMLY;
    job_percent = random_range(30, 100);
    ready_mode = RANDOMLY;
    ready_percent = random_range(30, 100);
    plan_jobs_within(RANDOM, index, 30, count);
    index += 30;
    wait_cycles(random_range(20, 120));
  endtask

  // Mask that leaves the given number of random populated tiles enabled
  function automatic logic [31:0] mask_leaving(int enabled);
    logic [31:0] on;
    on = '0;
    while ($countones(on) < enabled)
      on[random_range(0, num_tiles - 1)] = 1'b1;
    return populated_mask & ~on;
  endfunction

  function automatic bit counter_in_range(logic [11:0] address, apb_response_t response);
    if (address == JOBS_ACCEPTED_ADDRESS)
      return response.data >= response.accepted_at_start && response.data <= accepted_since_reset;
    return response.data >= response.returned_at_start && response.data <= returned_since_reset;
  endfunction

  // Undisturbed length of an access, in pclk cycles from its setup phase to
  // the edge that completes it
  task automatic access_length(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output int cycles);
    apb_response_t response;
    apb_access(write, address, data, response);
    cycles = int'((response.end_time - response.start_time) / (pclk_period * 1ns) + 0.5);
  endtask

  // When the core must use a control value written across a core reset: 8
  // core cycles after the completing edge, which the master samples 0.5 ns
  // ahead of, and not before the fifth edge after core_rst_n rises
  function automatic realtime control_taken_time(realtime write_end, realtime release_time);
    realtime written;
    realtime released;
    written = write_end + (0.5 + 8.0 * core_period) * 1ns;
    released = release_time + 5.0 * core_period * 1ns;
    return (written > released) ? written : released;
  endfunction

  // core_rst_n at its minimum length across a CTRL write. A job is on offer
  // all through the case.
  task automatic core_reset_in_enable_write(input int offset, input bit value, inout int index,
                                            input int count, output bit in_reset);
    int accepted_at_release;
    realtime release_time;
    realtime taken_time;
    realtime written_time;
    apb_response_t response;

    reset_case_traffic(index, count);
    job_mode = ALWAYS;
    core_enable_expected = 1'b0;
    fork
      apb_access(1'b1, CTRL_ADDRESS, {31'h0, value}, response);
      begin
        @(pclk_driven);
        #((real'(offset) + random_fraction()) * core_period * 1ns);
        pulse_core_reset(core_reset_minimum());
        release_time = $realtime;
        accepted_at_release = accept_total;
      end
    join
    if (response.error)
      fail($sformatf("CTRL write of %0d ended with pslverr across a core reset %0d core cycles in", value, offset));
    in_reset = response.end_time >= core_reset_fall_time;

    written_time = response.end_time + (0.5 + 8.0 * core_period) * 1ns;
    taken_time = control_taken_time(response.end_time, release_time);
    wait_until(taken_time);
    if (value && accept_total == accepted_at_release)
      fail($sformatf("no job taken %0.1f ns after a core reset that fell %0d core cycles into a CTRL write setting ENABLE",
                     (taken_time - release_time) / 1ns, offset));
    core_enable_expected = value;
    expect_read(CTRL_ADDRESS, {31'h0, value}, 1'b0);
    if (!value && accept_log_time[accept_total - 1] > written_time)
      fail($sformatf("job taken %0.1f ns after a CTRL write cleared ENABLE across a core reset %0d core cycles in",
                     (accept_log_time[accept_total - 1] - response.end_time) / 1ns, offset));
  endtask

  // core_rst_n at its minimum length across a TILE_DISABLE write that
  // changes the number of enabled tiles. After the reset a burst of one job
  // more than the new mask enables is sent. The first wave then holds exactly
  // one result per enabled tile, because a first-wave job returns within 176
  // cycles and a second job on any tile needs two schedules of 134 cycles.
  task automatic core_reset_in_mask_write(input int offset, inout int enabled_tiles, inout int index,
                                          input int count, output bit in_reset);
    int new_enabled;
    int first_accept;
    int results_then;
    int first_wave;
    int wave_length;
    longint wave_end;
    logic [31:0] value;
    realtime release_time;
    apb_response_t response;

    wave_length = (LATENCY_LIMIT + 2 * 134) / 2;
    reset_case_traffic(index, count);
    do
      new_enabled = random_range(1, 4);
    while (new_enabled == enabled_tiles);
    value = mask_leaving(new_enabled);
    fork
      apb_access(1'b1, TILE_DISABLE_ADDRESS, value, response);
      begin
        @(pclk_driven);
        #((real'(offset) + random_fraction()) * core_period * 1ns);
        // The job on offer is taken back once job_ready falls, so that the
        // burst is the first traffic after the reset
        job_mode = OFF;
        job_withdraw_percent = 100;
        pulse_core_reset(core_reset_minimum());
        release_time = $realtime;
      end
    join
    if (response.error)
      fail($sformatf("TILE_DISABLE write of %08h ended with pslverr across a core reset %0d core cycles in",
                     value, offset));
    in_reset = response.end_time >= core_reset_fall_time;

    wait_until(control_taken_time(response.end_time, release_time));
    drop_jobs();
    job_withdraw_percent = 0;
    first_accept = accept_total;
    results_then = result_total;
    plan_jobs_within(RANDOM, index, new_enabled + 1, count);
    index += new_enabled + 1;
    job_mode = ALWAYS;
    ready_mode = ALWAYS;

    // The APB side keeps the mask, and the counters restart
    expect_read(TILE_DISABLE_ADDRESS, value, 1'b0);
    wait_core_seen_running();
    check_counters_in_flight();

    if (accept_total == first_accept) begin
      fail("no job of the burst taken after a core reset across a mask write");
      return;
    end
    wave_end = accept_log_cycle[first_accept] + longint'(wave_length);
    while (core_cycle < wave_end)
      @(core_driven);
    first_wave = 0;
    for (int i = results_then; i < result_total && i < LOG_SIZE; i++)
      if (result_log_index[i] >= first_accept && result_log_cycle[i] <= wave_end)
        first_wave++;
    if (first_wave != new_enabled)
      fail($sformatf("mask %08h written across a core reset %0d core cycles in: %0d results in the first %0d cycles, expected %0d",
                     value, offset, first_wave, wave_length, new_enabled));
    enabled_tiles = new_enabled;
  endtask

  // core_rst_n falls in each core cycle from the setup phase of a write
  // until the core has taken the new value, 8 core cycles after the write
  // completes
  task automatic core_reset_in_control_writes(inout int index, input int count);
    int window;
    int enabled_tiles;
    bit in_reset;
    int in_reset_count [3];
    int earlier_count [3];
    apb_response_t response;

    set_mask(32'h0);
    enabled_tiles = num_tiles;
    apb_access(1'b1, CTRL_ADDRESS, 32'h1, response);
    window = int'($ceil((response.end_time + 0.5ns - response.start_time) / (core_period * 1ns))) + 8 + 1;
    for (int kind = 0; kind < 3; kind++) begin
      in_reset_count[kind] = 0;
      earlier_count[kind] = 0;
    end

    for (int offset = 0; offset < window; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        case (kind)
          0: core_reset_in_enable_write(offset, 1'b0, index, count, in_reset);
          1: core_reset_in_enable_write(offset, 1'b1, index, count, in_reset);
          default: core_reset_in_mask_write(offset, enabled_tiles, index, count, in_reset);
        endcase
        if (in_reset)
          in_reset_count[kind]++;
        else
          earlier_count[kind]++;
      end
    end

    $display("core reset in each of %0d core cycles of a write and its crossing; completed in reset / before it:",
             window);
    $display("  CTRL clearing ENABLE %0d / %0d, CTRL setting ENABLE %0d / %0d, TILE_DISABLE %0d / %0d",
             in_reset_count[0], earlier_count[0], in_reset_count[1], earlier_count[1], in_reset_count[2], earlier_count[2]);
    for (int kind = 0; kind < 3; kind++)
      if (in_reset_count[kind] == 0 || earlier_count[kind] == 0)
        fail("the core resets did not meet every write both before and after its completion");

    set_mask(32'h0);
    drop_jobs();
    wait_all(3000);
    check_counters_quiet();
  endtask

  task automatic test_reset_core();
    int count;
    int index;
    int steady;
    int after_reset;
    int tile;
    int positions [4];
    logic [31:0] mask;
    logic [31:0] data;
    logic error;

    start_up(1'b1);
    count = (job_total[RANDOM] < 300) ? job_total[RANDOM] : 300;
    fill_and_wait(RANDOM, 0, count);
    mask = 32'h0000_0004;
    set_mask(mask);
    index = 0;

    for (int round = 0; round < 3; round++) begin
      // Traffic and a refill, then the reset at a random point and phase
      job_mode = RANDOMLY;
      job_percent = 80;
      ready_mode = RANDOMLY;
      ready_percent = 70;
      plan_jobs_within(RANDOM, index, 80, count);
      index += 80;
      plan_fill(job_slot_of((RANDOM << 16) | (index % count)), PATCH_A, 1'b1);
      fill_mode = RANDOMLY;
      fill_percent = 30;
      wait_cycles(random_range(150, 300));
      random_phase();
      fork
        pulse_core_reset(round == 1 ? 20.0 * pclk_period : core_reset_minimum() + random_fraction() * 15.0);
        begin
          // The APB side sees the core in reset, and a counter read fails
          if (round == 1) begin
            wait_pclk(5);
            apb_read(INFO_ADDRESS, data, error);
            if (data[8] !== 1'b1 || error)
              fail($sformatf("INFO reads %08h pslverr %b during a core reset", data, error));
            expect_read(JOBS_ACCEPTED_ADDRESS, 32'h0, 1'b1);
            expect_read(RESULTS_RETURNED_ADDRESS, 32'h0, 1'b1);
          end
        end
      join

      // A job and a beat are offered from the first cycle after the reset
      plan_unknown_slots(PATCH_A);
      job_mode = ALWAYS;
      fill_mode = ALWAYS;
      expect_read(CTRL_ADDRESS, 32'h1, 1'b0);
      expect_read(TILE_DISABLE_ADDRESS, mask, 1'b0);
      wait_core_seen_running();
      check_counters_in_flight();
      ready_mode = ALWAYS;
      drop_jobs();
      wait_all(5000);
      check_counters_quiet();
    end

    // Every tile position leaves reset with the others
    positions[0] = 0;
    positions[1] = num_tiles / 2 - 1;
    positions[2] = num_tiles / 2;
    positions[3] = num_tiles - 1;
    for (int p = 0; p < 4; p++) begin
      tile = positions[p];
      set_mask(populated_mask & ~(32'h1 << tile));
      wait_cycles(20);
      single_job_latency(RANDOM, index % count, steady);
      index++;
      job_mode = OFF;
      plan_job(RANDOM, index % count);
      index++;
      random_phase();
      pulse_core_reset(core_reset_minimum() + random_fraction() * 5.0);
      job_mode = ALWAYS;
      wait_all(3000);
      after_reset = result_log_latency[result_total - 1];
      $display("tile %0d: latency %0d from idle, %0d for a job offered in the first cycle after reset",
               tile, steady, after_reset);
      if (after_reset != steady)
        fail($sformatf("tile %0d: latency %0d right after reset, %0d from idle", tile, after_reset, steady));
    end
    set_mask(32'h0);
    check_counters_quiet();

    // Minimum-length resets across the control writes and their crossing
    core_reset_in_control_writes(index, count);
  endtask

  //--------------------------------------------------------------------------
  // test=reset_apb: APB reset alone

  // presetn is held at its minimum length and falls in each pclk cycle of a
  // counter read, and of the four pclk cycles after it in which the request
  // and the acknowledge fall back through their synchronizers
  task automatic apb_reset_in_counter_read(inout int index, input int count);
    int read_cycles;
    int completed;
    int dropped;
    logic [11:0] address;
    realtime fall_time;
    realtime last_accept_time;
    apb_response_t response;
    apb_response_t first;

    set_enable(1'b1);
    access_length(1'b0, JOBS_ACCEPTED_ADDRESS, 32'h0, read_cycles);
    completed = 0;
    dropped = 0;

    for (int offset = 0; offset < read_cycles + 4; offset++) begin
      set_enable(1'b1);
      if (random_percent(50))
        set_mask(mask_leaving(random_range(2, num_tiles)));
      reset_case_traffic(index, count);
      address = random_percent(50) ? JOBS_ACCEPTED_ADDRESS : RESULTS_RETURNED_ADDRESS;
      fork
        apb_access(1'b0, address, 32'h0, response);
        begin
          @(pclk_driven);
          wait_pclk(offset);
          #(random_fraction() * pclk_period * 1ns);
          fall_time = $realtime;
          core_enable_expected = 1'b0;
          pulse_apb_reset(4.0 * pclk_period);
        end
      join

      if (response.dropped) begin
        dropped++;
      end else begin
        completed++;
        if (response.error || !counter_in_range(address, response))
          fail($sformatf("counter read at %03h completing %0d pclk cycles before presetn fell: %0d pslverr %b",
                         address, offset, response.data, response.error));
      end

      // The first access starts in the next pclk cycle and must not meet the old handshake
      apb_access(1'b0, RESULTS_RETURNED_ADDRESS, 32'h0, first);
      if (first.error || !counter_in_range(RESULTS_RETURNED_ADDRESS, first))
        fail($sformatf("first counter read after presetn in pclk cycle %0d of a read: %0d pslverr %b, expected %0d..%0d",
                       offset, first.data, first.error, first.returned_at_start, returned_since_reset));
      expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
      expect_read(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);

      // The core domain keeps its jobs and its counters
      drop_jobs();
      wait_drained(3000);
      last_accept_time = accept_log_time[accept_total - 1];
      if (last_accept_time > fall_time + (5.0 * pclk_period + 8.0 * core_period) * 1ns)
        fail($sformatf("job taken %0.1f ns after presetn fell in pclk cycle %0d of a counter read",
                       (last_accept_time - fall_time) / 1ns, offset));
      check_counters_quiet();
    end
    $display("presetn in each of %0d pclk cycles of a %0d-cycle counter read: %0d reads completed, %0d dropped",
             read_cycles + 4, read_cycles, completed, dropped);
    if (completed == 0 || dropped == 0)
      fail("the APB resets did not cover both ends of the counter read");
  endtask

  // presetn is held at its minimum length and falls in each pclk cycle of a
  // CTRL write that sets ENABLE, or of a TILE_DISABLE write, and in the two
  // pclk cycles after it in which the value crosses to the core clock
  task automatic apb_reset_in_control_write(input bit mask_write, inout int index, input int count);
    int write_cycles;
    int completed;
    int dropped;
    int dropped_acting;
    int in_flight;
    int accepted_before;
    int drain_limit;
    int drain_worst;
    int drain_cycles;
    longint fall_cycle;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] old_mask;
    realtime fall_time;
    realtime last_accept_time;
    apb_response_t response;

    // A cleared mask acts like a write of 0 once the reset has cleared the
    // register. The queued jobs then find idle tiles, and the last of four is
    // dispatched within three handoffs (14 cycles each) of the first.
    drain_limit = int'($ceil(5.0 * pclk_period / core_period)) + 8 + LATENCY_LIMIT + 3 * 14;
    drain_worst = 0;

    address = mask_write ? TILE_DISABLE_ADDRESS : CTRL_ADDRESS;
    set_enable(1'b1);
    access_length(1'b1, address, mask_write ? 32'h0 : 32'h1, write_cycles);
    completed = 0;
    dropped = 0;
    dropped_acting = 0;

    for (int offset = 0; offset < write_cycles + 2; offset++) begin
      // One tile takes every job, so the queue stays full behind it
      if (mask_write) begin
        set_enable(1'b1);
        old_mask = mask_leaving(1);
        set_mask(old_mask);
        job_mode = ALWAYS;
        ready_mode = RANDOMLY;
        ready_percent = random_range(50, 100);
        plan_jobs_within(RANDOM, index, 12, count);
        index += 12;
        wait_cycles(LATENCY_LIMIT + random_range(10, 80));
        do
          value = mask_leaving(1);
        while (value == old_mask);
      end else begin
        set_enable(1'b1);
        reset_case_traffic(index, count);
        set_enable(1'b0);
        job_mode = ALWAYS;
        wait_cycles(random_range(9, 30));
        value = 32'h1;
      end

      accepted_before = accept_total;
      fork
        apb_access(1'b1, address, value, response);
        begin
          @(pclk_driven);
          wait_pclk(offset);
          #(random_fraction() * pclk_period * 1ns);
          fall_time = $realtime;
          fall_cycle = core_cycle;
          in_flight = outstanding_count;
          core_enable_expected = 1'b0;
          pulse_apb_reset(4.0 * pclk_period);
        end
      join

      if (response.dropped) begin
        dropped++;
        if (accept_total != accepted_before && !mask_write)
          dropped_acting++;
      end else begin
        completed++;
        if (response.error)
          fail($sformatf("write of %08h to %03h ended with pslverr as presetn fell", value, address));
      end

      // Both registers are back at 0, the first access in the next pclk cycle
      expect_read(address, 32'h0, 1'b0);
      expect_read(mask_write ? CTRL_ADDRESS : TILE_DISABLE_ADDRESS, 32'h0, 1'b0);

      // Jobs stop, and every accepted one returns
      drop_jobs();
      wait_drained(3000);
      last_accept_time = accept_log_time[accept_total - 1];
      if (last_accept_time > fall_time + (5.0 * pclk_period + 8.0 * core_period) * 1ns)
        fail($sformatf("job taken %0.1f ns after presetn fell in pclk cycle %0d of a write to %03h",
                       (last_accept_time - fall_time) / 1ns, offset, address));
      if (mask_write) begin
        if (in_flight < 4)
          fail($sformatf("only %0d jobs in flight behind the single enabled tile", in_flight));
        drain_cycles = int'(result_log_cycle[result_total - 1] - fall_cycle);
        if (drain_cycles > drain_worst)
          drain_worst = drain_cycles;
        if (drain_cycles > drain_limit)
          fail($sformatf("jobs queued behind one tile returned %0d cycles after presetn fell in pclk cycle %0d of a mask write, limit %0d",
                         drain_cycles, offset, drain_limit));
      end
      check_counters_quiet();
    end

    $display("presetn in each of %0d pclk cycles of a %0d-cycle write to %03h: %0d writes completed, %0d dropped",
             write_cycles + 2, write_cycles, address, completed, dropped);
    if (mask_write)
      $display("jobs queued behind one tile returned at most %0d cycles after presetn fell, limit %0d",
               drain_worst, drain_limit);
    else
      $display("dropped CTRL writes after which jobs were still taken: %0d", dropped_acting);
    if (completed == 0 || dropped == 0)
      fail($sformatf("the APB resets did not cover both ends of the write to %03h", address));
  endtask

  task automatic test_reset_apb();
    int count;
    int index;
    int accepted_then;
    realtime fall_time;
    apb_response_t response;
    apb_response_t first;

    start_up(1'b1);
    count = (job_total[RANDOM] < 300) ? job_total[RANDOM] : 300;
    fill_and_wait(RANDOM, 0, count);
    index = 0;

    for (int round = 0; round < 3; round++) begin
      set_mask(32'h0000_0010);
      job_mode = ALWAYS;
      ready_mode = RANDOMLY;
      ready_percent = 60;
      plan_jobs_within(RANDOM, index, 100, count);
      index += 100;
      wait_cycles(random_range(150, 250));

      // Reset in the middle of a counter read
      fork
        apb_access(1'b0, JOBS_ACCEPTED_ADDRESS, 32'h0, response);
        begin
          wait_pclk(random_range(1, 3));
          #(random_fraction() * pclk_period * 1ns);
          fall_time = $realtime;
          core_enable_expected = 1'b0;
          pulse_apb_reset((4.0 + random_fraction() * 2.0) * pclk_period);
        end
      join

      if (!response.dropped && !response.error
          && (response.data < response.accepted_at_start || response.data > accepted_since_reset))
        fail($sformatf("counter read completed across the APB reset with %0d", response.data));

      // First access in the first cycle after the reset, while the core keeps running
      fork
        begin
          case (round)
            0: apb_access(1'b0, CTRL_ADDRESS, 32'h0, first);
            1: apb_access(1'b0, JOBS_ACCEPTED_ADDRESS, 32'h0, first);
            default: apb_access(1'b0, TILE_DISABLE_ADDRESS, 32'h0, first);
          endcase
        end
        begin
          wait_until(fall_time + (5.0 * pclk_period + 8.0 * core_period) * 1ns);
          accepted_then = accept_total;
        end
      join
      if (first.error || (round != 1 && first.data !== 32'h0)
          || (round == 1 && (first.data < first.accepted_at_start || first.data > accepted_since_reset)))
        fail($sformatf("first APB read after the APB reset: %08h pslverr %b", first.data, first.error));
      expect_read(TILE_DISABLE_ADDRESS, 32'h0, 1'b0);
      expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
      wait_drained(4000);
      if (accept_total != accepted_then)
        fail($sformatf("%0d jobs taken after the APB reset cleared ENABLE", accept_total - accepted_then));
      check_counters_quiet();
      set_enable(1'b1);
      wait_cycles(100);
      drop_jobs();
      wait_all(4000);
    end

    // Reset falling inside the cycle in which apb_pready is high
    set_mask(32'h0000_0020);
    fork
      apb_access(1'b0, TILE_DISABLE_ADDRESS, 32'h0, response);
      begin
        @(pclk_driven);
        while (apb_pready !== 1'b1)
          @(pclk_driven);
        #(random_fraction() * (pclk_period - 2.0) * 1ns);
        core_enable_expected = 1'b0;
        pulse_apb_reset(4.0 * pclk_period);
      end
    join
    if (response.dropped || response.error || response.data !== 32'h0000_0020)
      fail($sformatf("read completing as presetn fell: %08h pslverr %b dropped %b",
                     response.data, response.error, response.dropped));
    wait_drained(4000);

    // A write as the first access after the reset
    random_phase();
    core_enable_expected = 1'b0;
    pulse_apb_reset(4.0 * pclk_period);
    apb_write(CTRL_ADDRESS, 32'h1, 1'b0);
    core_enable_expected = 1'b1;
    expect_read(CTRL_ADDRESS, 32'h1, 1'b0);
    plan_jobs_within(RANDOM, index, 40, count);
    ready_mode = ALWAYS;
    wait_all(4000);
    check_counters_quiet();

    // Minimum-length resets across a counter read and the control writes
    apb_reset_in_counter_read(index, count);
    apb_reset_in_control_write(1'b0, index, count);
    apb_reset_in_control_write(1'b1, index, count);
  endtask

  //--------------------------------------------------------------------------
  // test=reset_both: both resets at minimum length, and core resets across a counter read

  task automatic burst_latencies(input int first, input int limit, output int latencies [16]);
    int results_then;
    int first_accept;
    int position;
    results_then = result_total;
    first_accept = accept_total;
    job_mode = ALWAYS;
    ready_mode = ALWAYS;
    plan_jobs_within(RANDOM, first, num_tiles, limit);
    wait_all(3000);
    for (int i = 0; i < 16; i++)
      latencies[i] = -1;
    for (int i = results_then; i < result_total && i < LOG_SIZE; i++) begin
      position = result_log_index[i] - first_accept;
      if (position >= 0 && position < 16)
        latencies[position] = result_log_latency[i];
    end
  endtask

  task automatic test_reset_both();
    int count;
    int index;
    int reference [16];
    int latencies [16];
    int handshake_cycles;
    int unsigned expected;
    int jobs_now;
    int read_errors;
    int read_values;
    apb_response_t response;

    // Idle from the random start state, then both resets together
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #((5.0 + random_fraction() * 20.0) * 1ns);
    index = 0;
    count = (job_total[RANDOM] < 200) ? job_total[RANDOM] : 200;
    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        job_mode = ALWAYS;
        ready_mode = RANDOMLY;
        ready_percent = 50;
        plan_jobs_within(RANDOM, index, 60, count);
        index += 60;
        wait_cycles(random_range(100, 200));
      end
      core_enable_expected = 1'b0;
      fork
        begin
          random_phase();
          pulse_core_reset(core_reset_minimum());
        end
        begin
          #(random_fraction() * pclk_period * 1ns);
          pulse_apb_reset(4.0 * pclk_period);
        end
      join
      drop_jobs();
      set_enable(1'b1);
      wait_core_seen_running();
      read_info();
      if (round == 0)
        fill_and_wait(RANDOM, 0, count);
      ready_mode = ALWAYS;
      wait_all(3000);
      check_counters_quiet();

      // One job per tile after the reset
      burst_latencies(index, count, latencies);
      index += num_tiles;
      if (round == 0)
        reference = latencies;
      for (int i = 0; i < num_tiles; i++)
        if (latencies[i] != reference[i] || latencies[i] < 0)
          fail($sformatf("after reset %0d job %0d of the burst took %0d cycles, %0d after the first reset",
                         round, i, latencies[i], reference[i]));
    end

    // Length of an undisturbed counter read, in core cycles
    apb_access(1'b0, JOBS_ACCEPTED_ADDRESS, 32'h0, response);
    handshake_cycles = int'((response.end_time - response.start_time) / (core_period * 1ns)) + 2;
    $display("counter read takes %0d core cycles", handshake_cycles);

    // Core reset starting in each cycle of the read
    read_errors = 0;
    read_values = 0;
    job_mode = ALWAYS;
    for (int offset = 0; offset < handshake_cycles + 3; offset++) begin
      jobs_now = 1 + offset % 3;
      plan_jobs_within(RANDOM, index, jobs_now, count);
      index += jobs_now;
      wait_jobs_sent(200);
      wait_core_seen_running();
      expected = accepted_since_reset;
      fork
        apb_access(1'b0, JOBS_ACCEPTED_ADDRESS, 32'h0, response);
        begin
          @(pclk_driven);
          #((real'(offset) + random_fraction()) * core_period * 1ns);
          pulse_core_reset(core_reset_minimum());
        end
      join
      if (core_reset_fall_time > response.end_time) begin
        if (response.error || response.data !== expected)
          fail($sformatf("counter read before a core reset: %0d pslverr %b, expected %0d",
                         response.data, response.error, expected));
      end else if (!response.error && response.data !== expected) begin
        fail($sformatf("counter read of %0d cycles met a core reset %0d cycles in: %0d without pslverr, expected %0d or pslverr",
                       int'((response.end_time - response.start_time) / (core_period * 1ns)),
                       int'((core_reset_fall_time - response.start_time) / (core_period * 1ns)),
                       response.data, expected));
      end else if (!response.error && response.end_time - core_reset_fall_time > (2.0 * core_period + 4.0 * pclk_period) * 1ns) begin
        fail($sformatf("counter read completed %0.1f ns into a core reset without pslverr",
                       (response.end_time - core_reset_fall_time) / 1ns));
      end
      if (response.error)
        read_errors++;
      else
        read_values++;
      wait_cycles(6);
    end
    $display("counter reads across a core reset: %0d ended with pslverr, %0d returned the count", read_errors, read_values);
    if (read_errors == 0 || read_values == 0)
      fail("the core resets did not cover both ends of the counter read");
    drop_jobs();
    wait_all(3000);
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // test=workload: sustained traffic, measured throughput

  task automatic test_workload();
    int first;
    int last;
    int rounds;
    int parallel;
    longint start;
    longint stop;
    real cycles_per_job;
    real limit;

    start_up(1'b1);
    fill_and_wait(REALISTIC, 0, job_total[REALISTIC]);
    job_mode = ALWAYS;
    ready_mode = ALWAYS;
    plan_jobs(REALISTIC, 0, 1000);
    wait_cycles(3200);
    drop_jobs();
    wait_all(2000);

    // Tiles that worked in parallel on the first jobs, from their return times
    start = accept_log_cycle[0];
    parallel = 0;
    for (int i = 0; i < result_total && i < LOG_SIZE; i++)
      if (result_log_cycle[i] < start + (3 * result_log_latency[0]) / 2)
        parallel++;

    // Steady state from the second round of jobs, in whole rounds of num_tiles jobs
    first = 0;
    while (first < accept_total && accept_log_cycle[first] < start + 2 * LATENCY_LIMIT)
      first++;
    last = accept_total - 1;
    rounds = (last - first) / num_tiles;
    if (rounds < 4) begin
      fail($sformatf("only %0d jobs in steady state", last - first));
      return;
    end
    last = first + rounds * num_tiles;
    stop = accept_log_cycle[last];
    cycles_per_job = real'(stop - accept_log_cycle[first]) / real'(last - first);
    limit = TILE_INTERVAL / real'(num_tiles);
    $display("steady state: %0d jobs from cycle %0d to %0d, %0d tiles busy at the start",
             last - first, accept_log_cycle[first], stop, parallel);
    $display("FIGURE cycles_per_job %0.2f", cycles_per_job);
    $display("FIGURE tiles %0d", num_tiles);
    $display("FIGURE steady_start_ns %0.1f", accept_log_time[first] / 1ns);
    $display("FIGURE steady_end_ns %0.1f", accept_log_time[last] / 1ns);
    if (parallel != num_tiles)
      fail($sformatf("%0d jobs returned in the first round, INFO gives %0d tiles", parallel, num_tiles));
    if (cycles_per_job > limit + 0.005)
      fail($sformatf("%0.2f cycles per job, more than %0.2f for %0d tiles", cycles_per_job, limit, num_tiles));
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // test=latency: uncontended jobs, one at a time

  task automatic test_latency();
    int latency;
    int reference;
    int gaps [6];
    int index;

    start_up(1'b1);
    plan_fill_for(DIRECTED, 0, job_total[DIRECTED]);
    plan_fill_for(RANDOM, 0, 16);
    fill_mode = ALWAYS;
    wait_beats_done(5000);
    job_mode = ALWAYS;
    ready_mode = ALWAYS;

    // Lowest tile, after gaps of different lengths
    gaps[0] = 0;
    gaps[1] = 1;
    gaps[2] = 2;
    gaps[3] = 7;
    gaps[4] = 40;
    gaps[5] = 300;
    reference = -1;
    index = 0;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(gaps[i]);
      single_job_latency(DIRECTED, index % job_total[DIRECTED], latency);
      index += 7;
      if (reference < 0)
        reference = latency;
      if (latency != reference)
        fail($sformatf("uncontended latency %0d after a gap of %0d cycles, %0d before", latency, gaps[i], reference));
    end

    // Every tile on its own; an idle block gives the job to tile 0
    for (int tile = 0; tile < num_tiles; tile++) begin
      set_mask(populated_mask & ~(32'h1 << tile));
      wait_cycles(10);
      single_job_latency(RANDOM, tile, latency);
      $display("tile %0d: latency %0d", tile, latency);
      if (latency < 0)
        fail($sformatf("tile %0d returned no result", tile));
      if (tile == 0 && latency != reference)
        fail($sformatf("latency %0d with every tile enabled, %0d on tile 0 alone", reference, latency));
    end
    set_mask(32'h0);

    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, more than %0d", latency_max, LATENCY_LIMIT));
  endtask

  //--------------------------------------------------------------------------
  // test=fairness: one result taken every 40 cycles, then holder hand-overs

  // Position in a half, counted from the centre or from the edge, that is none of three others
  function automatic int free_position(int skip_a, int skip_b, int skip_c, bit from_edge, int n);
    int position;
    for (int k = 0; k < num_tiles / 2; k++) begin
      position = from_edge ? num_tiles / 2 - 1 - k : k;
      if (position == skip_a || position == skip_b || position == skip_c)
        continue;
      if (n == 0)
        return position;
      n--;
    end
    return 0;
  endfunction

  function automatic logic [31:0] both_halves(int position);
    return (32'h1 << position) | (32'h1 << (position + num_tiles / 2));
  endfunction

  // An idle block gives jobs to the lowest-numbered enabled tiles
  task automatic load_tiles(input logic [31:0] tiles, input int jobs, inout int index, input int count);
    set_mask(populated_mask & ~tiles);
    wait_cycles(10);
    plan_jobs_within(RANDOM, index, jobs, count);
    index += jobs;
    wait_jobs_sent(1000);
  endtask

  // With res_ready low, six results fill the output buffer and the centre and
  // re-timing slots of both halves. In each half the result at the holder
  // position then waits until it becomes the holder, and the results at the
  // next position and, where there is room, at the outermost one wait behind
  // it. Once res_ready rises the holder is served and hands over to the next
  // position, which keeps the outermost tile out until it is served.
  task automatic holder_handover(input int holder_position, input int next_position, inout int index,
                                 input int count, output bit passed);
    int half;
    int outer;
    int waited;
    int next_tag [2];
    int outer_tag [2];
    logic [31:0] fillers;
    half = num_tiles / 2;
    outer = (holder_position < next_position && next_position < half - 1) ? half - 1 : -1;
    // The last filler of the west half must be an outer tile, for the re-timing slot
    if (free_position(holder_position, next_position, outer, 1'b1, 0) < INNER_TILES)
      outer = -1;
    fillers = (32'h1 << free_position(holder_position, next_position, outer, 1'b0, 0))
            | (32'h1 << free_position(holder_position, next_position, outer, 1'b0, 1))
            | (32'h1 << free_position(holder_position, next_position, outer, 1'b1, 1))
            | (32'h1 << free_position(holder_position, next_position, outer, 1'b1, 0))
            | (32'h1 << (half + free_position(holder_position, next_position, outer, 1'b0, 0)))
            | (32'h1 << (half + free_position(holder_position, next_position, outer, 1'b1, 0)));
    ready_mode = OFF;
    job_mode = ALWAYS;
    load_tiles(fillers, 6, index, count);
    load_tiles(both_halves(holder_position), 2, index, count);
    for (int h = 0; h < 2; h++) begin
      next_tag[h] = job_tag_of((RANDOM << 16) | ((index + h) % count));
      outer_tag[h] = job_tag_of((RANDOM << 16) | ((index + 2 + h) % count));
    end
    load_tiles(both_halves(next_position), 2, index, count);
    if (outer >= 0)
      load_tiles(both_halves(outer), 2, index, count);
    wait_cycles(LATENCY_LIMIT + 4 * num_tiles);
    ready_mode = ALWAYS;
    waited = 0;
    while (outstanding_count != 0 && waited < 400) begin
      @(core_driven);
      waited++;
    end
    passed = outstanding_count == 0;
    if (!passed)
      fail($sformatf("hand-over from position %0d to %0d: %0d results not returned %0d cycles after res_ready rose",
                     holder_position, next_position, outstanding_count, waited));
    for (int h = 0; h < 2 && passed && outer >= 0; h++)
      if (tag_return_cycle[outer_tag[h]] <= tag_return_cycle[next_tag[h]]) begin
        fail($sformatf("hand-over from position %0d to %0d in half %0d: the result at position %0d came first",
                       holder_position, next_position, h, outer));
        passed = 1'b0;
      end
  endtask

  task automatic test_fairness();
    int count;
    int bound;
    int oldest;
    int oldest_tag;
    int index;
    bit passed;
    longint stretch_end;

    start_up(1'b1);
    count = (job_total[RANDOM] < 400) ? job_total[RANDOM] : 400;
    fill_and_wait(RANDOM, 0, count);
    job_mode = ALWAYS;
    ready_mode = PERIODIC;
    ready_period = 40;
    plan_jobs(RANDOM, 0, 2000);

    // Five deliveries free a tile for the job, then L, then at most one delivery for each other result held
    bound = LATENCY_LIMIT + (num_tiles + 11) * ready_period;
    $display("fairness bound %0d cycles from acceptance to result", bound);
    stretch_end = core_cycle + 4500;
    while (core_cycle < stretch_end) begin
      @(core_driven);
      if (latency_max > bound) begin
        fail($sformatf("a result took %0d cycles, more than %0d", latency_max, bound));
        break;
      end
      if (core_cycle % 100 == 0) begin
        oldest = 0;
        oldest_tag = -1;
        for (int t = 0; t < 256; t++)
          if (tag_outstanding[t] && int'(core_cycle - tag_accept_cycle[t]) > oldest) begin
            oldest = int'(core_cycle - tag_accept_cycle[t]);
            oldest_tag = t;
          end
        if (oldest > bound) begin
          fail($sformatf("tag %0d (%s) waiting %0d cycles, more than %0d", oldest_tag,
                         job_name(tag_job[oldest_tag]), oldest, bound));
          break;
        end
      end
    end
    $display("longest wait %0d cycles", latency_max);
    drop_jobs();
    ready_mode = ALWAYS;
    wait_all(4000);

    // Every hand-over between two positions of a half, in both halves at once
    index = 0;
    passed = 1'b1;
    for (int holder = 0; holder < num_tiles / 2 && passed; holder++)
      for (int next = 0; next < num_tiles / 2 && passed; next++)
        if (next != holder)
          holder_handover(holder, next, index, count, passed);
    set_mask(32'h0);
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // test=stress: arithmetic corner cases streamed through every tile

  task automatic test_stress();
    int count;
    start_up(1'b1);
    count = job_total[STRESS];
    fill_and_wait(STRESS, 0, count);
    job_mode = ALWAYS;
    ready_mode = ALWAYS;
    plan_jobs(STRESS, 0, count);
    wait_all(20 * count + 2000);
    $display("%0d stress jobs, about %0d a tile", count, count / num_tiles);
    check_counters_quiet();
  endtask

  //--------------------------------------------------------------------------
  // Main

  function automatic void initialize();
    core_clk = 1'b0;
    pclk = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    job_valid = 1'b0;
    job_ray = '0;
    job_tag = '0;
    job_slot = '0;
    res_ready = 1'b0;
    fill_valid = 1'b0;
    fill_slot = '0;
    fill_beat = '0;
    fill_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_edge_time = 0;
    pclk_edge_time = 0;
    core_cycle = 0;
    pclk_cycle = 0;
    core_low_count = 0;
    core_high_count = 0;
    core_last_low = 0;
    apb_low_count = 0;
    apb_high_count = 0;
    apb_last_low = 0;
    core_checks_on = 1'b0;
    apb_checks_on = 1'b0;
    core_enable_expected = 1'b0;
    core_reset_fall_time = 0;
    last_busy_cycle = 0;
    fill_ready_was_low = 1'b0;
    error_count = 0;
    run_finished = 1'b0;
    num_tiles = 16;
    populated_mask = 32'hFFFF;
    job_head = 0;
    job_tail = 0;
    beat_head = 0;
    beat_tail = 0;
    job_mode = OFF;
    job_percent = 100;
    job_withdraw_percent = 0;
    job_withdrawn = 1'b0;
    withdrawn_job = 0;
    withdrawals = 0;
    ready_mode = OFF;
    ready_percent = 100;
    ready_period = 1;
    ready_phase = 0;
    fill_mode = OFF;
    fill_percent = 100;
    job_taken = 1'b0;
    beat_taken = 1'b0;
    current_job = 0;
    current_beat_source = UNKNOWN;
    same_edge_jobs = 0;
    last_completed_slot = -1;
    last_completed_cycle = -10;
    clear_planned();
    for (int s = 0; s < 256; s++)
      for (int k = 0; k < 3; k++)
        beat_source[s][k] = UNKNOWN;
    clear_scoreboard();
    accepted_since_reset = 0;
    returned_since_reset = 0;
    discarded_total = 0;
    accept_total = 0;
    result_total = 0;
    latency_max = 0;
    result_held = 1'b0;
    result_held_value = '0;
  endfunction

  initial begin
    realtime start_time;
    initialize();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_period = 10.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 1;

    // The clock phases need a time precision of 1 ps
    start_time = $realtime;
    #(0.001 * 1ns);
    if ($realtime - start_time < 0.0005 * 1ns || $realtime - start_time > 0.0015 * 1ns) begin
      $display("BENCH FAIL time precision coarser than 1 ps; run with a 1ns/1ps timescale");
      $finish;
    end

    load_vectors();
    if (error_count != 0)
      finish_run();

    case (test_name)
      "directed":     watchdog_cycles = 10000;
      "random":       watchdog_cycles = 20000;
      "backpressure": watchdog_cycles = 10000;
      "fill":         watchdog_cycles = 20000;
      "mask":         watchdog_cycles = 16000;
      "reset_core":   watchdog_cycles = 60000;
      "reset_apb":    watchdog_cycles = 40000;
      "reset_both":   watchdog_cycles = 25000;
      "workload":     watchdog_cycles = 10000;
      "latency":      watchdog_cycles = 12000;
      "fairness":     watchdog_cycles = 40000;
      "stress":       watchdog_cycles = 12 * job_total[STRESS] + 10000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // APB and reset stretches take more core cycles at a shorter period
    if (core_period < 1.111)
      watchdog_cycles = longint'(real'(watchdog_cycles) * 1.111 / core_period);

    fork
      run_core_clock();
      run_pclk();
      run_watchdog();
    join_none

    case (test_name)
      "directed":     test_directed();
      "random":       test_random();
      "backpressure": test_backpressure();
      "fill":         test_fill();
      "mask":         test_mask();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "workload":     test_workload();
      "latency":      test_latency();
      "stress":       test_stress();
      default:        test_fairness();
    endcase
    finish_run();
  end

endmodule
