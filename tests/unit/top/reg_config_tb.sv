// Register port and configuration pull across the two clocks
`timescale 1ns / 1ps

module reg_config_tb;

  localparam real CORE_HALF = 3.846;
  localparam real REG_HALF = 10.0;

  // Clocks with a random phase between them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic monitors_on = 1'b0;

  int seed = 1;
  real reg_reset_ns = 80.0;
  real core_reset_ns = 80.0;
  int errors = 0;
  int checks = 0;

  initial begin
    real core_phase;
    real reg_phase;
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("reg_reset_ns=%f", reg_reset_ns)) begin
      $display("register reset pulses of %.1f ns", reg_reset_ns);
    end
    if ($value$plusargs("core_reset_ns=%f", core_reset_ns)) begin
      $display("core reset pulses of %.1f ns", core_reset_ns);
    end
    void'($urandom(seed));
    core_phase = ($urandom % 7692) / 1000.0;
    reg_phase = ($urandom % 20000) / 1000.0;
    $display("seed %0d: core clock phase %.3f ns, register clock phase %.3f ns", seed, core_phase, reg_phase);
    fork
      begin
        #(core_phase);
        forever #(CORE_HALF) clk = ~clk;
      end
      begin
        #(reg_phase);
        forever #(REG_HALF) reg_clk = ~reg_clk;
      end
    join_none
  end

  // Design under test
  logic        core_rst_n;
  logic        reg_side_rst_n;
  logic        error_src_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_set_valid;
  logic        cfg_set_seq;
  logic [31:0] cfg_word;
  logic        cfg_ack;
  logic        cfg_req;
  logic [3:0]  cfg_index;
  logic        cfg_busy;
  logic        set_current;
  logic        held_seq;
  logic        frame_error = 1'b0;
  logic        frame_error_reg;
  logic        cfg_valid;
  glrt_pkg::glrt_cfg_t cfg;

  // Extra delay on single crossing levels. A level may reach its synchronizer up to one core period
  // late, and a first stage may resolve one cycle late, so a level can be seen up to two cycles
  // after another level that changed at the same instant. The directed runs below set these.
  realtime valid_delay = 0.0;
  realtime seq_delay = 0.0;
  realtime core_levels_delay = 0.0;
  logic    valid_to_core = 1'b0;
  logic    seq_to_core = 1'b0;
  logic    req_to_reg = 1'b0;
  logic    busy_to_reg = 1'b0;
  logic    current_to_reg = 1'b0;
  logic    held_seq_to_reg = 1'b0;

  always @(cfg_set_valid) valid_to_core <= #(valid_delay) cfg_set_valid;
  always @(cfg_set_seq) seq_to_core <= #(seq_delay) cfg_set_seq;
  always @(cfg_req) req_to_reg <= #(core_levels_delay) cfg_req;
  always @(cfg_busy) busy_to_reg <= #(core_levels_delay) cfg_busy;
  always @(set_current) current_to_reg <= #(core_levels_delay) set_current;
  always @(held_seq) held_seq_to_reg <= #(core_levels_delay) held_seq;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(reg_side_rst_n)
  );

  reset_sync u_error_reset (
    .clk      (clk),
    .rst_n_in (reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(error_src_rst_n)
  );

  toggle_sync u_error_sync (
    .src_clk  (clk),
    .src_rst_n(error_src_rst_n),
    .src_pulse(frame_error),
    .dst_clk  (reg_clk),
    .dst_rst_n(reg_side_rst_n),
    .dst_pulse(frame_error_reg)
  );

  reg_port u_reg (
    .clk          (reg_clk),
    .rst_n        (reg_side_rst_n),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cfg_set_valid(cfg_set_valid),
    .cfg_set_seq  (cfg_set_seq),
    .cfg_word     (cfg_word),
    .cfg_ack      (cfg_ack),
    .cfg_req      (req_to_reg),
    .cfg_index    (cfg_index),
    .cfg_busy     (busy_to_reg),
    .set_current  (current_to_reg),
    .held_seq     (held_seq_to_reg),
    .frame_error  (frame_error_reg)
  );

  config_pull u_pull (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .cfg_set_valid(valid_to_core),
    .cfg_set_seq  (seq_to_core),
    .cfg_word     (cfg_word),
    .cfg_ack      (cfg_ack),
    .cfg_req      (cfg_req),
    .cfg_index    (cfg_index),
    .cfg_busy     (cfg_busy),
    .set_current  (set_current),
    .held_seq     (held_seq),
    .cfg          (cfg),
    .cfg_valid    (cfg_valid)
  );

  // Reference of the two banks, as 15 words in pull order
  typedef logic [14:0][15:0] word_set_t;

  word_set_t staging;
  word_set_t committed;
  word_set_t defaults;
  word_set_t history[$];

  function automatic word_set_t default_set();
    word_set_t set;
    set[0] = 16'h0210;
    set[1] = 16'd4096;
    set[2] = 16'd16;
    for (int bin = 0; bin < 12; bin++) begin
      set[bin + 3] = 16'h18B0;
    end
    return set;
  endfunction

  function automatic word_set_t words_of(glrt_pkg::glrt_cfg_t value);
    word_set_t set;
    set[0] = {3'b000, value.guard, 3'b000, value.train};
    set[1] = {3'b000, value.sweep_cells};
    set[2] = value.floor;
    for (int bin = 0; bin < 12; bin++) begin
      set[bin + 3] = value.eta[bin];
    end
    return set;
  endfunction

  function automatic logic [7:0] address_of(int word);
    if (word == 0) begin
      return 8'h03;
    end
    if (word == 1) begin
      return 8'h04;
    end
    if (word == 2) begin
      return 8'h05;
    end
    return 8'h10 + 8'(word - 3);
  endfunction

  function automatic logic committed_before(word_set_t set);
    foreach (history[entry]) begin
      if (history[entry] === set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(string what);
    errors++;
    $display("FAIL at %t: %s", $realtime, what);
  endtask

  task automatic expect_equal(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s read %h, expected %h", what, seen, wanted));
    end
  endtask

  // Register master, four-phase
  int ack_timeout = 4000;
  realtime ack_seen_at = 0;

  // The fast master raises its next request right after the edge at which it samples reg_ack low,
  // the earliest that a master clocked by reg_clk can, so its accesses start every fourth edge.
  logic fast_master = 1'b0;

  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    if (!fast_master) begin
      @(posedge reg_clk);
    end
    #2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < ack_timeout);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", addr));
    end
    ack_seen_at = $realtime;
    rdata = reg_rdata;
    #2;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < ack_timeout);
    if (reg_ack) begin
      fail("acknowledge stuck high");
    end
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] wanted);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal($sformatf("address %h", addr), data, wanted);
  endtask

  function automatic logic [15:0] random_word(int word);
    logic [4:0] train;
    logic [4:0] guard;
    if (word == 0) begin
      train = 5'(1 + ($urandom % 18));
      guard = 5'($urandom % (19 - int'(train)));
      return {3'b000, guard, 3'b000, train};
    end
    if (word == 1) begin
      return 16'(1 + ($urandom % 4096));
    end
    return 16'($urandom);
  endfunction

  task automatic stage_word(int word, logic [15:0] value);
    reg_write_word(address_of(word), {16'($urandom), value});
    staging[word] = value;
  endtask

  task automatic stage_random_set();
    for (int word = 0; word < 15; word++) begin
      stage_word(word, random_word(word));
    end
  endtask

  // Starts a commit and returns once the request is raised
  task automatic commit();
    reg_write_word(8'h01, 32'h1);
    committed = staging;
    history.push_back(committed);
  endtask

  task automatic wait_current();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(8'h02, status);
      polls++;
    end while (!status[0] && polls < 400);
    checks++;
    if (!status[0]) begin
      fail("SET_CURRENT never rose");
    end
    checks++;
    if (!cfg_valid || words_of(cfg) !== committed) begin
      fail("core set differs from the committed bank");
    end
  endtask

  task automatic check_banks();
    for (int word = 0; word < 15; word++) begin
      reg_expect(address_of(word), {16'd0, staging[word]});
      reg_expect(8'h20 + 8'(word), {16'd0, committed[word]});
    end
  endtask

  // Returns once the register side has seen the core's request for the word
  task automatic wait_word(int word, int spread_ns = 19);
    int waited;
    waited = 0;
    while (!(u_reg.req_sync && cfg_index == 4'(word)) && waited < 20000) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!(u_reg.req_sync && cfg_index == 4'(word))) begin
      fail($sformatf("pull never reached word %0d", word));
    end
    #(($urandom % (spread_ns * 100 + 1)) / 100.0);
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #(reg_reset_ns);
    reg_rst_n = 1'b1;
    staging = defaults;
    committed = defaults;
    history.push_back(committed);
  endtask

  realtime core_reset_at = -1000.0;

  task automatic pulse_core_reset();
    core_reset_at = $realtime;
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
  endtask

  // No port answers while its domain is in reset
  always @(posedge reg_clk) begin
    if (monitors_on && !reg_side_rst_n && reg_ack) begin
      fail("reg_ack high in register reset");
    end
  end

  always @(posedge clk) begin
    if (monitors_on && !core_rst_n && (cfg_valid || cfg_req)) begin
      fail("core configuration active in core reset");
    end
  end

  // Every set the core presents must be one that was committed, never a mix
  word_set_t applied[$];

  always @(posedge clk) begin
    if (u_pull.complete) begin
      #0.1;
      applied.push_back(words_of(cfg));
      checks++;
      if (!committed_before(words_of(cfg))) begin
        fail($sformatf("core presents a set that was never committed: %h", words_of(cfg)));
      end
    end
  end

  // SET_CURRENT may read 1 only while the core holds the committed bank. This is sampled at every
  // register edge at which the port could take a read (reg_ack low), so also at the first read that
  // a master can place after a commit. A core reset reaches the register side only through the
  // synchronizer, so the check rests for 120 ns after one.
  always @(posedge reg_clk) begin
    if (monitors_on && reg_side_rst_n && !reg_ack && u_reg.set_is_current && ($realtime - core_reset_at > 120.0)) begin
      checks++;
      if (!cfg_valid || words_of(cfg) !== u_reg.committed_words) begin
        fail("SET_CURRENT is 1 while the core does not hold the committed bank");
      end
    end
  end

  realtime core_edge_at = 0;

  always @(posedge clk) begin
    core_edge_at = $realtime;
  end

  // Time the last pull ended, to show a held commit waited for it
  realtime pull_end = 0;

  always @(negedge cfg_busy) begin
    pull_end = $realtime;
  end

  // Scenarios
  task automatic scenario_reset_values();
    reg_expect(8'h00, 32'h474C_5254);
    wait_current();
    reg_expect(8'h02, 32'h1);
    reg_expect(8'h01, 32'h0);
    check_banks();
    reg_expect(8'h06, 32'h0);
    reg_expect(8'h1C, 32'h0);
    reg_expect(8'h2F, 32'h0);
    reg_expect(8'hFF, 32'h0);
  endtask

  task automatic scenario_writes();
    logic [31:0] status;

    // Legal window extremes, upper bits ignored
    reg_write_word(8'h03, 32'hFFFF_F1E1);
    staging[0] = 16'h1101;
    reg_expect(8'h03, 32'h0000_1101);
    reg_expect(8'h02, 32'h1);
    reg_write_word(8'h03, 32'h0000_0012);
    staging[0] = 16'h0012;
    reg_expect(8'h03, 32'h0000_0012);

    // Illegal windows keep the staging value and set WINDOW_ERR
    reg_write_word(8'h03, 32'h0000_0300);
    reg_expect(8'h03, 32'h0000_0012);
    reg_expect(8'h02, 32'h5);
    reg_write_word(8'h02, 32'h4);
    reg_expect(8'h02, 32'h1);
    reg_write_word(8'h03, 32'h0000_0310);
    reg_expect(8'h03, 32'h0000_0012);
    reg_expect(8'h02, 32'h5);
    reg_write_word(8'h02, 32'h2);
    reg_expect(8'h02, 32'h5);
    reg_write_word(8'h02, 32'h4);
    reg_expect(8'h02, 32'h1);

    // Sweep length
    reg_write_word(8'h04, 32'd1);
    staging[1] = 16'd1;
    reg_expect(8'h04, 32'd1);
    reg_write_word(8'h04, 32'd0);
    reg_expect(8'h04, 32'd1);
    reg_expect(8'h02, 32'h5);
    reg_write_word(8'h02, 32'h7);
    reg_write_word(8'h04, 32'd4097);
    reg_expect(8'h04, 32'd1);
    reg_read(8'h02, status);
    expect_equal("WINDOW_ERR after sweep 4097", {29'd0, status[2:0]}, 32'h5);
    reg_write_word(8'h02, 32'h4);
    reg_write_word(8'h04, 32'd4096);
    staging[1] = 16'd4096;
    reg_expect(8'h04, 32'd4096);
    reg_expect(8'h02, 32'h1);

    // Floor and thresholds, ignored addresses
    stage_word(2, 16'hBEEF);
    for (int bin = 0; bin < 12; bin++) begin
      stage_word(bin + 3, 16'($urandom));
    end
    reg_write_word(8'h00, 32'hFFFF_FFFF);
    reg_write_word(8'h1C, 32'hFFFF_FFFF);
    reg_write_word(8'h25, 32'hFFFF_FFFF);
    reg_write_word(8'h01, 32'h0);
    reg_expect(8'h00, 32'h474C_5254);
    reg_expect(8'h1C, 32'h0);
    check_banks();
    reg_expect(8'h02, 32'h1);

    // A commit makes the staging bank current
    commit();
    wait_current();
    check_banks();
  endtask

  // The core pulls after its reset while the staging bank already holds the next set
  task automatic scenario_commit_after_core_reset(int word);
    realtime held_from;
    stage_random_set();
    pulse_core_reset();
    wait_word(word);
    held_from = $realtime;
    commit();
    checks++;
    if (pull_end < held_from || pull_end > ack_seen_at) begin
      fail($sformatf("commit at word %0d after core reset acknowledged before the pull ended", word));
    end
    wait_current();
  endtask

  // A commit arrives while the pull of the previous commit is at the given word
  task automatic scenario_commit_during_pull(int word);
    realtime held_from;
    stage_random_set();
    commit();
    stage_word(14, random_word(14));
    stage_word(2, random_word(2));
    wait_word(word);
    held_from = $realtime;
    commit();
    checks++;
    if (pull_end < held_from || pull_end > ack_seen_at) begin
      fail($sformatf("commit at word %0d acknowledged before the pull ended", word));
    end
    wait_current();
  endtask

  task automatic scenario_reg_reset(int word);
    logic [31:0] data;
    stage_random_set();
    commit();
    wait_word(word, 200);
    fork
      pulse_reg_reset();
      begin
        // An access waits through the reset and is taken in its first cycle
        #1;
        reg_read(8'h00, data);
        expect_equal("ID after register reset", data, 32'h474C_5254);
      end
    join
    wait_current();
    check_banks();
  endtask

  task automatic scenario_core_reset(int word);
    stage_random_set();
    commit();
    wait_word(word, 200);
    pulse_core_reset();
    @(posedge clk);
    checks++;
    if (cfg_valid) begin
      fail("core reset left the set valid");
    end
    wait_current();
  endtask

  // A commit while the core is in reset is taken at once, and the core pulls it after the release
  task automatic scenario_commit_in_core_reset();
    stage_random_set();
    fork
      pulse_core_reset();
      begin
        #(($urandom % 3000) / 100.0);
        commit();
      end
    join
    wait_current();
  endtask

  task automatic scenario_both_resets(int word);
    stage_random_set();
    commit();
    wait_word(word, 200);
    fork
      pulse_reg_reset();
      begin
        #(($urandom % 3000) / 100.0);
        pulse_core_reset();
      end
    join
    wait_current();
    check_banks();
  endtask

  // SWEEP_CELLS goes from 2,200 (10 tiles) to 4,096 (19 tiles), and STATUS is polled from the
  // acknowledge of the commit on. Every read must return SET_CURRENT = 0 until the core holds the
  // whole new set. A second commit of the same bank right after the first must not let the old
  // held level through either.
  task automatic scenario_commit_visibility(int commits, realtime to_core, realtime to_reg);
    logic [31:0] status;
    int polls;
    stage_word(1, 16'd2200);
    commit();
    wait_current();
    for (int word = 0; word < 15; word++) begin
      stage_word(word, (word == 1) ? 16'd4096 : random_word(word));
    end
    seq_delay = to_core;
    core_levels_delay = to_reg;
    fast_master = 1'b1;
    for (int count = 0; count < commits; count++) begin
      commit();
    end
    polls = 0;
    do begin
      reg_read(8'h02, status);
      polls++;
      if (polls == 1) begin
        expect_equal($sformatf("SET_CURRENT in the first read after %0d commits", commits), {31'd0, status[0]}, 32'd0);
      end
      if (status[0]) begin
        checks++;
        if (!cfg_valid || words_of(cfg) !== committed) begin
          fail($sformatf("SET_CURRENT read 1 with SWEEP_CELLS %0d in the core, %0d committed", cfg.sweep_cells, committed[1]));
        end
      end
    end while (!status[0] && polls < 2000);
    fast_master = 1'b0;
    seq_delay = 0.0;
    core_levels_delay = 0.0;
    checks++;
    if (!status[0]) begin
      fail("SET_CURRENT never rose after the commit");
    end
  endtask

  // The register reset is asserted 0.2 ns before a core edge near the capture of the given word. Edge
  // 0 is the edge after the register side raises the acknowledge, at which the first synchronizer
  // stage takes it, and edge 2 is the capture. Edge -1 puts the reset right after the acknowledge.
  // The core must apply only complete sets, keep the old one, and pull the reset values afterwards.
  task automatic scenario_reg_reset_at_capture(int word, int offset, realtime valid_late);
    word_set_t previous;
    word_set_t interrupted;
    realtime reset_at;
    stage_random_set();
    commit();
    wait_current();
    previous = committed;
    stage_random_set();
    commit();
    interrupted = committed;
    valid_delay = valid_late;
    applied.delete();
    do begin
      @(posedge cfg_ack);
    end while (cfg_index != 4'(word));
    if (offset >= 0) begin
      reset_at = core_edge_at + (offset + 1) * 2.0 * CORE_HALF - 0.2;
      if (reset_at > $realtime) begin
        #(reset_at - $realtime);
      end
    end
    pulse_reg_reset();
    wait_current();
    foreach (applied[entry]) begin
      checks++;
      if (applied[entry] !== previous && applied[entry] !== interrupted && applied[entry] !== defaults) begin
        fail($sformatf("register reset at edge %0d of word %0d, set-valid %.1f ns late: core applied %h", offset, word, valid_late, applied[entry]));
      end
    end
    checks++;
    if (words_of(cfg) !== defaults) begin
      fail($sformatf("register reset at edge %0d of word %0d: the core did not pull the reset values", offset, word));
    end
    valid_delay = 0.0;
  endtask

  task automatic pulse_frame_error();
    @(posedge clk);
    #0.5;
    frame_error = 1'b1;
    @(posedge clk);
    #0.5;
    frame_error = 1'b0;
    repeat (8) @(posedge reg_clk);
  endtask

  task automatic scenario_frame_error();
    // Error in the core, seen in STATUS, cleared by writing one
    pulse_frame_error();
    reg_expect(8'h02, 32'h3);
    reg_write_word(8'h02, 32'h2);
    reg_expect(8'h02, 32'h1);

    // The toggle is now high, and a core reset must not report an error
    pulse_core_reset();
    repeat (8) @(posedge reg_clk);
    wait_current();
    reg_expect(8'h02, 32'h1);

    // The register reset clears the bit
    pulse_frame_error();
    reg_expect(8'h02, 32'h3);
    pulse_reg_reset();
    wait_current();
    reg_expect(8'h02, 32'h1);
  endtask

  // Two error pulses, sampled at core edges gap cycles apart, starting at a random phase of reg_clk.
  // Returns the time of the edge that samples the first one.
  task automatic pulse_frame_error_pair(int gap, output realtime first_at);
    @(posedge reg_clk);
    #(($urandom % 2000) / 100.0);
    @(posedge clk);
    #0.5;
    frame_error = 1'b1;
    @(posedge clk);
    first_at = $realtime;
    for (int cycle = 1; cycle <= gap; cycle++) begin
      #0.5;
      frame_error = (cycle == gap);
      @(posedge clk);
    end
    #0.5;
    frame_error = 1'b0;
  endtask

  int close_pairs[3];
  int close_lost[3];
  int close_late[3];

  // A discarded beat leaves smp_ready high, so the tile writer can flag errors on consecutive beats.
  // Every pair must set FRAME_ERR within 200 ns of its first pulse.
  task automatic scenario_close_frame_errors(int pairs);
    logic [31:0] status;
    realtime first_at;
    for (int pair = 0; pair < pairs; pair++) begin
      int gap;
      gap = 1 + pair % 3;
      pulse_frame_error_pair(gap, first_at);
      close_pairs[gap - 1]++;

      #(first_at + 200.0 - $realtime);
      checks++;
      if (!u_reg.frame_err) begin
        close_late[gap - 1]++;
      end

      reg_read(8'h02, status);
      checks++;
      if (!status[1]) begin
        close_lost[gap - 1]++;
        fail($sformatf("FRAME_ERR not set by two errors %0d core cycles apart", gap));
      end

      // Cleared for the next pair, and nothing arrives late to set it again
      reg_write_word(8'h02, 32'h2);
      reg_expect(8'h02, 32'h1);
    end
    for (int gap = 1; gap <= 3; gap++) begin
      $display("close frame errors %0d cycles apart: %0d pairs, %0d lost, %0d later than 200 ns", gap,
               close_pairs[gap - 1], close_lost[gap - 1], close_late[gap - 1]);
      checks++;
      if (close_late[gap - 1] != 0) begin
        fail($sformatf("FRAME_ERR later than 200 ns in %0d pairs %0d cycles apart", close_late[gap - 1], gap));
      end
    end
  endtask

  // A register reset at a random time in the crossing's handshake drops the events in flight and
  // must leave it idle, so the next error still sets FRAME_ERR.
  task automatic scenario_close_frame_errors_reset(int rounds);
    realtime first_at;
    realtime reset_at;
    for (int round = 0; round < rounds; round++) begin
      pulse_frame_error_pair(1 + round % 3, first_at);
      reset_at = first_at + 1.0 + ($urandom % 15000) / 100.0;
      if (reset_at > $realtime) begin
        #(reset_at - $realtime);
      end
      pulse_reg_reset();
      wait_current();
      reg_expect(8'h02, 32'h1);

      pulse_frame_error();
      reg_expect(8'h02, 32'h3);
      reg_write_word(8'h02, 32'h2);
      reg_expect(8'h02, 32'h1);
    end
  endtask

  // Watchdog
  initial begin
    #(20ms);
    $display("FAIL: watchdog");
    $display("TEST FAIL");
    $finish;
  end

  realtime valid_lateness[3] = '{0.0, 7.0, 15.0};

  initial begin
    defaults = default_set();
    staging = defaults;
    committed = defaults;
    history.push_back(defaults);

    // The start state is random, so outputs are judged only once a clock has applied the reset
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #50;
    monitors_on = 1'b1;
    #(($urandom % 5000) / 100.0);
    rst_n = 1'b1;
    #(($urandom % 5000) / 100.0);
    reg_rst_n = 1'b1;

    scenario_reset_values();
    scenario_writes();
    for (int word = 0; word < 15; word++) begin
      scenario_commit_after_core_reset(word);
      if (word >= 2) begin
        scenario_commit_during_pull(word);
      end
      scenario_reg_reset(word);
      scenario_core_reset(word);
      scenario_both_resets(word);
    end
    scenario_commit_in_core_reset();
    scenario_frame_error();
    scenario_close_frame_errors(96);
    scenario_close_frame_errors_reset(12);

    // Commit visibility, with no crossing delay and with 15 ns toward the core and 27 ns toward the
    // register side, just under one core period plus one period of the receiving clock
    scenario_commit_visibility(1, 0.0, 0.0);
    scenario_commit_visibility(2, 0.0, 0.0);
    scenario_commit_visibility(1, 15.0, 27.0);
    scenario_commit_visibility(2, 15.0, 27.0);

    // Register reset around the capture of a word, with set-valid on time and late
    foreach (valid_lateness[late]) begin
      for (int offset = -1; offset <= 12; offset++) begin
        scenario_reg_reset_at_capture(14, offset, valid_lateness[late]);
      end
      for (int offset = -1; offset <= 3; offset++) begin
        scenario_reg_reset_at_capture(0, offset, valid_lateness[late]);
        scenario_reg_reset_at_capture(7, offset, valid_lateness[late]);
        scenario_reg_reset_at_capture(13, offset, valid_lateness[late]);
      end
    end

    $display("seed %0d: %0d checks, %0d errors", seed, checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
