// Top-level testbench of the detector, driven by generated operation lists
`timescale 1ns/1ps

module jarvis_glrt_tb;

  localparam int LANES = `BENCH_LANES;  // BENCH_LANES and BENCH_DUT come from the design's JSON
  localparam int OPS_MAX = 65536;
  localparam int WORDS_MAX = 16384;
  localparam int ERRORS_MAX = 8;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  // operation codes of the case files
  localparam logic [7:0] OP_HEADER = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_REG_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_CORE = 8'h04;
  localparam logic [7:0] OP_WAIT_REG = 8'h05;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h06;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h07;
  localparam logic [7:0] OP_WAIT_REG_IDLE = 8'h08;
  localparam logic [7:0] OP_WAIT_STREAM_IDLE = 8'h09;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h0A;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h0B;
  localparam logic [7:0] OP_DET_READY = 8'h0C;
  localparam logic [7:0] OP_POLL = 8'h0D;
  localparam logic [7:0] OP_MARK = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_REPLAY = 8'h10;
  localparam logic [7:0] OP_WAIT_PS = 8'h11;
  localparam logic [7:0] OP_TEST_MODE = 8'h12;

  // det_ready modes
  localparam logic [7:0] READY_HIGH = 8'd0;
  localparam logic [7:0] READY_RANDOM = 8'd1;
  localparam logic [7:0] READY_LOW = 8'd2;

  // clocks and resets
  real period_ns = 7.692;
  real reg_phase_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // design ports
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic [63:0] smp_data = '0;
  logic smp_ready;
  logic det_valid;
  logic [39:0] det_data;
  logic det_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `BENCH_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last (smp_last),
    .smp_data (smp_data),
    .smp_ready(smp_ready),
    .det_valid(det_valid),
    .det_data (det_data),
    .det_ready(det_ready),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // case files
  string test_name;
  string case_folder = "tests/cases/bench";
  logic [95:0] ops [0:OPS_MAX-1];
  logic [39:0] expected [0:WORDS_MAX-1];
  int op_count;
  int word_count;
  longint time_limit_ns;

  // run state
  int errors = 0;
  logic started = 1'b0;

  // Set 0.1 ns after a reset pin falls, so that an assertion in the time step of
  // an edge is not judged against outputs that the reset has not yet cleared
  logic core_held = 1'b0;
  logic reg_held = 1'b0;
  string first_error = "";
  int op_index = 0;
  longint core_cycle = 0;
  longint reg_cycle = 0;
  longint last_progress_cycle = 0;
  longint stall_limit_cycles = 400000;

  // error reporting
  function automatic void error(input string text);
    errors++;
    $display("ERROR %0.3f ns (op %0d): %s", $realtime, op_index, text);
    if (errors == 1) first_error = text;
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
      $finish;
    end
  endfunction

  function automatic void fatal(input string text);
    $display("ERROR %0.3f ns (op %0d): %s", $realtime, op_index, text);
    $display("BENCH FAIL: test %s: %s", test_name, text);
    $finish;
  endfunction

  function automatic string word_text(input logic [39:0] word);
    return $sformatf("range %0d hit %03h sweep_start %0d x_power %04h", word[39:28], word[27:16], word[15], word[14:0]);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_phase_ns = real'($urandom_range(0, 19999)) / 1000.0;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) core_cycle++;
  always @(posedge reg_clk) reg_cycle++;

  // stream driver
  typedef struct packed {
    logic [15:0] gap;
    logic first;
    logic last;
    logic [63:0] data;
  } beat_t;

  beat_t beat_queue[$];
  beat_t beat_next;
  logic beat_held = 1'b0;
  int gap_left = 0;
  longint beats_accepted = 0;
  logic stream_flush = 1'b0;
  logic taken;

  // Inputs change one nanosecond after the edge that sampled the outputs. A
  // nonblocking assignment in an initial block would act as a blocking one here.
  initial begin
    forever begin
      @(posedge clk);
      taken = smp_valid && smp_ready && rst_n;
      if (taken) begin
        beats_accepted++;
        last_progress_cycle = core_cycle;
      end
      #(DRIVE_DELAY_NS);
      if (stream_flush) begin
        stream_flush = 1'b0;
        beat_held = 1'b0;
        gap_left = 0;
        smp_valid = 1'b0;
      end else if (!smp_valid || taken) begin
        if (!beat_held && beat_queue.size() > 0) begin
          beat_next = beat_queue.pop_front();
          beat_held = 1'b1;
          gap_left = int'(beat_next.gap);
        end
        if (beat_held && gap_left == 0) begin
          smp_valid = 1'b1;
          smp_first = beat_next.first;
          smp_last = beat_next.last;
          smp_data = beat_next.data;
          beat_held = 1'b0;
        end else begin
          if (gap_left > 0) gap_left--;
          smp_valid = 1'b0;
          smp_first = 1'b0;
          smp_last = 1'b0;
          smp_data = {$urandom(), $urandom()};
        end
      end
    end
  end

  // register master, four-phase
  typedef struct packed {
    logic write;
    logic persist;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  access_t access_queue[$];
  access_t access;
  int accesses_issued = 0;
  int accesses_done = 0;
  logic master_busy = 1'b0;
  logic [31:0] last_read;
  int reg_resets = 0;
  longint reg_release_cycle = 0;

  // A request raised one nanosecond after edge 0 is seen at edge 1 and its
  // acknowledge at edge 2, so any access that no reset touches takes exactly two
  // edges a phase. A commit may be held off while the core pulls a set.
  initial begin
    int edges;
    int resets_before;
    logic commit;
    forever begin
      @(posedge reg_clk);
      if (access_queue.size() > 0 && (reg_rst_n || access_queue[0].persist)) begin
        access = access_queue.pop_front();
        commit = access.write && access.address == 8'h01 && access.data[0];
        resets_before = reg_resets;
        if (!reg_rst_n || reg_cycle - reg_release_cycle < 3) resets_before--;
        master_busy = 1'b1;
        #(DRIVE_DELAY_NS);
        reg_write = access.write;
        reg_addr = access.address;
        reg_wdata = access.write ? access.data : $urandom();
        reg_req = 1'b1;
        edges = 0;
        do begin
          @(posedge reg_clk);
          edges++;
        end while (!reg_ack && (reg_rst_n || access.persist));
        if (reg_ack) begin
          if (reg_resets != resets_before) begin
            if (reg_cycle - reg_release_cycle > 5)
              error($sformatf("access to %02h held through a register reset: reg_ack came %0d edges after the release", access.address, reg_cycle - reg_release_cycle));
          end else if (access.write && access.mask != 0) begin
            if (edges < int'(access.mask))
              error($sformatf("commit during a pull: reg_ack came at edge %0d after reg_req, before edge %0d", edges, access.mask));
          end else if (!commit && edges != 2) begin
            error($sformatf("access to %02h: reg_ack came at edge %0d after reg_req, not 2", access.address, edges));
          end
          last_read = reg_rdata;
          if (!access.write && ((reg_rdata ^ access.data) & access.mask) != 0)
            error($sformatf("register read at %02h: expected %08h (mask %08h), got %08h", access.address, access.data, access.mask, reg_rdata));
          if (access.write && reg_rdata !== 32'h0)
            error($sformatf("reg_rdata is %08h during the acknowledge of a write", reg_rdata));
          resets_before = reg_resets;
          #(DRIVE_DELAY_NS);
          reg_req = 1'b0;
          edges = 0;
          do begin
            @(posedge reg_clk);
            edges++;
          end while (reg_ack && reg_rst_n);
          if (reg_resets == resets_before && edges != 2)
            error($sformatf("access to %02h: reg_ack fell at edge %0d after reg_req, not 2", access.address, edges));
        end
        #(DRIVE_DELAY_NS);
        reg_req = 1'b0;
        reg_write = $urandom();
        reg_addr = $urandom();
        reg_wdata = $urandom();
        last_progress_cycle = core_cycle;
        accesses_done++;
        master_busy = 1'b0;
      end
    end
  end

  // det_ready pattern
  logic [7:0] ready_mode = READY_HIGH;
  int ready_percent = 100;

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH: det_ready <= 1'b1;
      READY_LOW: det_ready <= 1'b0;
      default: det_ready <= ($urandom_range(0, 99) < ready_percent);
    endcase
  end

  // detection words
  int word_index = 0;
  int words_received = 0;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;
  int measured_words = 0;

  always @(posedge clk) begin
    if (rst_n && det_valid && det_ready) begin
      last_progress_cycle = core_cycle;
      if (word_index >= word_count) begin
        error($sformatf("unexpected detection word %s", word_text(det_data)));
      end else if (det_data !== expected[word_index]) begin
        error($sformatf("word %0d: expected %s, got %s", word_index, word_text(expected[word_index]), word_text(det_data)));
      end
      if (first_word_cycle < 0) first_word_cycle = core_cycle;
      last_word_cycle = core_cycle;
      measured_words++;
      word_index++;
      words_received++;
    end
  end

  // port rules of the sample and detection interfaces
  logic det_hold = 1'b0;
  logic [39:0] det_held_data;

  always @(posedge clk) begin
    if (core_held) begin
      if (smp_ready) error("smp_ready high while rst_n is low");
      if (det_valid) error("det_valid high while rst_n is low");
      det_hold = 1'b0;
    end else if (!rst_n) begin
      det_hold = 1'b0;
    end else begin
      if (det_hold && !det_valid) error("det_valid dropped before det_ready");
      if (det_hold && det_valid && det_data !== det_held_data)
        error($sformatf("det_data changed while stalled: %s became %s", word_text(det_held_data), word_text(det_data)));
      det_hold = det_valid && !det_ready;
      det_held_data = det_data;
    end
  end

  always @(negedge rst_n) det_hold = 1'b0;

  // port rules of the register interface
  logic reg_req_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen;

  always @(posedge reg_clk) begin
    if (reg_held) begin
      if (reg_ack) error("reg_ack high while reg_rst_n is low");
      reg_ack_seen = 1'b0;
      reg_req_seen = 1'b0;
    end else if (!reg_rst_n) begin
      reg_ack_seen = 1'b0;
      reg_req_seen = 1'b0;
    end else begin
      if (reg_ack && !reg_ack_seen && !reg_req) error("reg_ack rose without reg_req");
      if (!reg_ack && reg_ack_seen && reg_req) error("reg_ack fell while reg_req was high");
      if (!reg_ack && reg_rdata !== 32'h0 && started) error($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
      if (reg_ack && reg_ack_seen && !reg_write && reg_rdata !== reg_rdata_seen)
        error($sformatf("reg_rdata changed while reg_ack was high: %08h became %08h", reg_rdata_seen, reg_rdata));
      reg_ack_seen = reg_ack;
      reg_req_seen = reg_req;
      reg_rdata_seen = reg_rdata;
    end
  end

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (time_limit_ns > 0 && $realtime > real'(time_limit_ns))
        fatal($sformatf("watchdog: time limit of %0d ns reached at op %0d, %0d of %0d words", time_limit_ns, op_index, words_received, word_count));
      if (core_cycle - last_progress_cycle > stall_limit_cycles)
        fatal($sformatf("watchdog: no progress for %0d cycles at op %0d, %0d of %0d words, %0d beats, %0d queued, smp_valid %0d smp_ready %0d det_valid %0d det_ready %0d",
                        stall_limit_cycles, op_index, words_received, word_count, beats_accepted, beat_queue.size(), smp_valid, smp_ready, det_valid, det_ready));
    end
  end

  // operations
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask, input logic wait_done, input logic persist);
    access_t item;
    int ticket;
    item.write = write;
    item.persist = persist;
    item.address = address;
    item.data = data;
    item.mask = mask;
    access_queue.push_back(item);
    accesses_issued++;
    ticket = accesses_issued;
    if (wait_done) wait (accesses_done >= ticket);
  endtask

  task automatic poll(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask, input int tries, input int limit_ns);
    int count = 0;
    realtime begin_ns = $realtime;
    forever begin
      reg_access(1'b0, address, 32'h0, 32'h0, 1'b1, 1'b0);
      if (((last_read ^ value) & mask) == 0) begin
        if (limit_ns > 0 && $realtime - begin_ns > real'(limit_ns))
          error($sformatf("register %02h reached %08h under mask %08h only after %0.0f ns, limit %0d ns", address, value, mask, $realtime - begin_ns, limit_ns));
        break;
      end
      count++;
      if (count >= tries) begin
        error($sformatf("register %02h never reached %08h under mask %08h, last %08h", address, value, mask, last_read));
        break;
      end
      repeat (8) @(posedge reg_clk);
    end
  endtask

  task automatic assert_resets(input logic [7:0] which, input int resume_word);
    if (which[0]) begin
      rst_n = 1'b0;
      beat_queue.delete();
      stream_flush = 1'b1;
      beats_accepted = 0;
      if (word_index > resume_word)
        error($sformatf("core reset: %0d words received, beyond the %0d expected before the reset", word_index, resume_word));
      word_index = resume_word;
    end
    if (which[1]) begin
      reg_rst_n = 1'b0;
      reg_resets++;
    end
    #0.1;
    if (which[0] && (smp_ready || det_valid)) error("smp_ready or det_valid still high after rst_n fell");
    if (which[1] && reg_ack) error("reg_ack still high after reg_rst_n fell");
    if (which[0]) core_held = 1'b1;
    if (which[1]) reg_held = 1'b1;
  endtask

  task automatic release_resets(input logic [7:0] which);
    if (which[0]) begin
      rst_n = 1'b1;
      core_held = 1'b0;
    end
    if (which[1]) begin
      reg_held = 1'b0;
      reg_rst_n = 1'b1;
      reg_release_cycle = reg_cycle;
    end
  endtask

  function automatic void queue_beat(input logic [95:0] op);
    beat_t beat;
    beat.gap = op[87:72];
    beat.first = op[65];
    beat.last = op[64];
    beat.data = op[63:0];
    beat_queue.push_back(beat);
  endfunction

  task automatic run_op(input logic [95:0] op);
    logic [7:0] code;
    logic [15:0] argument;
    logic [7:0] flags;
    logic [63:0] data;
    code = op[95:88];
    argument = op[87:72];
    flags = op[71:64];
    data = op[63:0];
    case (code)
      OP_BEAT: queue_beat(op);
      OP_REG_WRITE: reg_access(1'b1, argument[7:0], data[31:0], data[63:32], !flags[0], flags[1]);
      OP_REG_READ: reg_access(1'b0, argument[7:0], data[31:0], data[63:32], !flags[0], flags[1]);
      OP_WAIT_CORE: repeat (int'(argument)) @(posedge clk);
      OP_WAIT_REG: repeat (int'(argument)) @(posedge reg_clk);
      OP_WAIT_BEATS: wait (beats_accepted >= longint'(data[31:0]));
      OP_WAIT_WORDS: wait (word_index >= int'(data[31:0]));
      OP_WAIT_REG_IDLE: wait (access_queue.size() == 0 && !master_busy);
      OP_WAIT_STREAM_IDLE: wait (beat_queue.size() == 0 && !beat_held && !smp_valid);
      OP_RESET_ASSERT: assert_resets(flags, int'(data[31:0]));
      OP_RESET_RELEASE: release_resets(flags);
      OP_DET_READY: begin
        ready_mode = flags;
        ready_percent = int'(argument);
      end
      OP_POLL: poll(argument[7:0], data[31:0], data[63:32], 2000, int'(flags) * 1000);
      OP_WAIT_PS: #(real'(data[31:0]) / 1000.0);
      OP_TEST_MODE: test_mode = flags[0];
      OP_REPLAY: begin
        if (data[31:0] == 0 || data[31:0] + data[63:32] > op_count) fatal("replay outside the operation list");
        for (int i = int'(data[31:0]); i < int'(data[31:0] + data[63:32]); i++) begin
          if (ops[i][95:88] != OP_BEAT) fatal($sformatf("replay of operation %0d, which is not a beat", i));
          queue_beat(ops[i]);
        end
      end
      OP_MARK: $display("%0.3f ns: %0d words, %0d beats, step %0d", $realtime, word_index, beats_accepted, data[31:0]);
      default: fatal($sformatf("unknown operation %02h at op %0d", code, op_index));
    endcase
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fatal("no +test=NAME given");
    end
    for (int i = 0; i < OPS_MAX; i++) ops[i] = {8'hFF, 88'h0};
    void'($value$plusargs("cases=%s", case_folder));
    $readmemh({case_folder, "/", test_name, ".ops.hex"}, ops);
    $readmemh({case_folder, "/", test_name, ".words.hex"}, expected);
    if (ops[0][95:88] != OP_HEADER) fatal($sformatf("%s/%s.ops.hex is missing or has no header", case_folder, test_name));
    op_count = int'(ops[0][31:0]);
    word_count = int'(ops[0][63:32]);
    time_limit_ns = longint'(ops[0][87:72]) * 1000;
    if (op_count < 2 || op_count > OPS_MAX || word_count > WORDS_MAX) fatal("bad header counts");
    if (ops[op_count - 1][95:88] != OP_END) fatal($sformatf("the last of %0d operations is not an end mark", op_count));
    $display("test %s: %0d operations, %0d words, register clock phase %0.3f ns", test_name, op_count, word_count, reg_phase_ns);

    // power-on reset of both domains, from a random state
    // A reset synchronizer that starts low gives its domain no reset edge, so
    // from a random state the domain is cleared only at its first clock edge.
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        #0.1;
        core_held = 1'b1;
      end
      begin
        @(posedge reg_clk);
        #0.1;
        reg_held = 1'b1;
      end
    join_none
    #200.1;
    release_resets(8'h3);
    started = 1'b1;

    for (op_index = 1; op_index < op_count - 1; op_index++) run_op(ops[op_index]);

    // drain and look for stray words
    wait (word_index >= word_count);
    repeat (2000) @(posedge clk);
    wait (access_queue.size() == 0 && !master_busy);

    if (test_name == "workload") begin
      if (measured_words < 2) error("too few words to measure throughput");
      else $display("FIGURE lane_cycles_per_cell %0.1f", real'(last_word_cycle - first_word_cycle) * LANES / real'(measured_words - 1));
    end
    if (word_index != word_count) error($sformatf("%0d words received, %0d expected", word_index, word_count));
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", errors, test_name, first_error);
    end else begin
      $display("test %s: %0d words checked, %0d beats, %0d register accesses, %0d core cycles", test_name, words_received, beats_accepted, accesses_done, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
