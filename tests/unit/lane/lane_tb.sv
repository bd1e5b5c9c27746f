// Unit testbench of glrt_lane: CUT loads from the model's vectors, back to back, results compared bit for bit
module lane_tb;

  localparam int MAX_CUTS = 1024;

  logic clk;
  logic rst_n;
  logic ld_valid;
  logic ld_ready;
  logic [3:0] ld_beat;
  logic [23:0] ld_lag_re;
  logic [23:0] ld_lag_im;
  logic [31:0] ld_smp;
  logic [15:0] ld_eta;
  logic [5:0] ld_exp;
  logic [5:0] ld_k;
  logic [11:0] ld_range;
  logic ld_sweep_start;
  logic ld_blank;
  logic res_valid;
  logic res_ready;
  logic [11:0] res_hit;
  logic [14:0] res_xpow;
  logic [11:0] res_range;
  logic res_sweep_start;
  logic [2:0] scan_out;

  glrt_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(3'd0),
    .scan_out(scan_out),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_beat(ld_beat),
    .ld_lag_re(ld_lag_re),
    .ld_lag_im(ld_lag_im),
    .ld_smp(ld_smp),
    .ld_eta(ld_eta),
    .ld_exp(ld_exp),
    .ld_k(ld_k),
    .ld_range(ld_range),
    .ld_sweep_start(ld_sweep_start),
    .ld_blank(ld_blank),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_hit(res_hit),
    .res_xpow(res_xpow),
    .res_range(res_range),
    .res_sweep_start(res_sweep_start)
  );

  // vectors
  logic [23:0] lag_re [MAX_CUTS][12];
  logic [23:0] lag_im [MAX_CUTS][12];
  logic [31:0] smp [MAX_CUTS][12];
  logic [15:0] eta [MAX_CUTS][12];
  logic [5:0] exponent [MAX_CUTS];
  logic [5:0] count [MAX_CUTS];
  logic blank [MAX_CUTS];
  logic [11:0] expect_hit [MAX_CUTS];
  logic [14:0] expect_xpow [MAX_CUTS];
  int cuts;

  task automatic read_cases(input string path);
    int handle;
    string line;
    int beat;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    cuts = 0;
    beat = 0;
    while ($fgets(line, handle)) begin
      logic [23:0] a;
      logic [23:0] b;
      logic [31:0] c;
      logic [15:0] d;
      logic [5:0] e;
      logic [5:0] f;
      int g;
      logic [11:0] h;
      logic [14:0] x;
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line[0] == "B") begin
        void'($sscanf(line, "B %h %h %h %h %h %h %d %h", a, b, c, d, e, f, g, h));
        lag_re[cuts][beat] = a;
        lag_im[cuts][beat] = b;
        smp[cuts][beat] = c;
        eta[cuts][beat] = d;
        exponent[cuts] = e;
        count[cuts] = f;
        blank[cuts] = (g != 0);
        beat++;
      end else if (line[0] == "R") begin
        void'($sscanf(line, "R %h %h", h, x));
        expect_hit[cuts] = h;
        expect_xpow[cuts] = x;
        if (beat != 12) begin
          $fatal(1, "CUT %0d has %0d beats", cuts, beat);
        end
        beat = 0;
        cuts++;
      end
    end
    $fclose(handle);
  endtask

  // clock
  initial begin
    clk = 0;
    forever #1 clk = ~clk;
  end

  longint cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // loads, back to back, all beats of a CUT in order
  int stall_percent;
  int gap_percent;
  longint loaded_cycle [MAX_CUTS];

  initial begin
    ld_valid = 0;
    ld_beat = 0;
    rst_n = 0;
    cycle = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    begin
      string path;
      if (!$value$plusargs("cases=%s", path)) begin
        $fatal(1, "no +cases given");
      end
      read_cases(path);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1;
    // Inputs change on the falling edge, where ld_ready already holds its value for the next rising edge.
    for (int cut = 0; cut < cuts; cut++) begin
      for (int beat = 0; beat < 12; beat++) begin
        @(negedge clk);
        // Idle cycles carry random bus data, which the lane must not take
        while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
          ld_valid = 0;
          ld_beat = 4'($urandom);
          ld_lag_re = 24'($urandom);
          ld_lag_im = 24'($urandom);
          ld_smp = $urandom;
          ld_eta = 16'($urandom);
          ld_exp = 6'($urandom);
          ld_k = 6'($urandom);
          ld_range = 12'($urandom);
          ld_sweep_start = 1'($urandom);
          ld_blank = 1'($urandom);
          @(negedge clk);
        end
        ld_valid = 1;
        ld_beat = 4'(beat);
        ld_lag_re = lag_re[cut][beat];
        ld_lag_im = lag_im[cut][beat];
        ld_smp = smp[cut][beat];
        ld_eta = eta[cut][beat];
        ld_exp = exponent[cut];
        ld_k = count[cut];
        ld_range = 12'(cut);
        ld_sweep_start = (cut % 5 == 0);
        ld_blank = blank[cut];
        while (!ld_ready) begin
          @(negedge clk);
        end
      end
      loaded_cycle[cut] = cycle;
    end
    @(negedge clk);
    ld_valid = 0;
  end

  // Beats taken in the cycle after a CUT's last beat, which the lane's pin register must hold
  // until the lane is idle again
  int skid_beats;
  longint last_beat_cycle;

  initial begin
    skid_beats = 0;
    last_beat_cycle = -2;
  end

  always @(posedge clk) begin
    if (rst_n && ld_valid && ld_ready) begin
      if (cycle == last_beat_cycle + 1) begin
        skid_beats++;
      end
      if (ld_beat == 4'd11) begin
        last_beat_cycle = cycle;
      end
    end
  end

  // results in order
  int received;
  int errors;
  longint first_cycle;
  longint last_cycle;
  longint worst_gap;
  longint previous_cycle;
  longint service;
  longint worst_service;
  longint service_sum;
  int service_count;

  initial begin
    received = 0;
    errors = 0;
    worst_gap = 0;
    worst_service = 0;
    service_sum = 0;
    service_count = 0;
    res_ready = 1;
  end

  // A result is taken at the rising edge that follows a falling edge with res_valid and res_ready.
  always @(negedge clk) begin
    if (rst_n && stall_percent > 0) begin
      res_ready = ($urandom_range(0, 99) >= stall_percent);
    end
    if (rst_n && res_valid && res_ready) begin
      if (received == 0) begin
        first_cycle = cycle;
      end else if (cycle - previous_cycle > worst_gap) begin
        worst_gap = cycle - previous_cycle;
      end
      // service time: from the later of the previous result and this CUT's last beat, to this result
      if (received > 0 && !blank[received] && res_ready && stall_percent == 0) begin
        service = cycle - ((loaded_cycle[received] > previous_cycle) ? loaded_cycle[received] : previous_cycle);
        service_sum += service;
        service_count++;
        if (service > worst_service) begin
          worst_service = service;
        end
      end
      previous_cycle = cycle;
      last_cycle = cycle;
      if (res_hit !== expect_hit[received] || res_xpow !== expect_xpow[received] || res_range !== 12'(received) ||
          res_sweep_start !== (received % 5 == 0)) begin
        errors++;
        if (errors <= 20) begin
          $display("CUT %0d: hit %03h xpow %04h range %0d, model hit %03h xpow %04h", received, res_hit, res_xpow,
                   res_range, expect_hit[received], expect_xpow[received]);
        end
      end
      received++;
    end
  end

  // end of run; back to back, a new CUT must be taken at least every 480 cycles
  initial begin
    longint limit;
    int max_gap;
    if (!$value$plusargs("max_gap=%d", max_gap)) begin
      max_gap = 480;
    end
    wait (cuts > 0);
    limit = 1000 * longint'(cuts) + 1000;
    while (received < cuts && cycle < limit) begin
      @(posedge clk);
    end
    $display("lane: %0d CUTs, %0d results, %0d mismatches, %0d beats taken right after a last beat", cuts, received,
             errors, skid_beats);
    if (received > 1) begin
      $display("FIGURE lane_cycles_per_cut %0.1f (worst gap %0d)", real'(last_cycle - first_cycle) / real'(received - 1),
               worst_gap);
    end
    if (service_count > 0) begin
      $display("FIGURE lane_service_cycles mean %0.1f worst %0d over %0d CUTs", real'(service_sum) / real'(service_count),
               worst_service, service_count);
    end
    // chain from E to k, from the monitor bound into the Levinson stage
    $display("FIGURE lane_chain_cycles worst %0d over %0d orders (%0d not measured), k at the limit in %0d of %0d recursions",
             dut.u_levinson.u_chain_monitor.worst_chain, dut.u_levinson.u_chain_monitor.orders_checked,
             dut.u_levinson.u_chain_monitor.unmeasured, dut.u_levinson.u_chain_monitor.limit_recursions,
             dut.u_levinson.u_chain_monitor.recursions);
    errors += dut.u_levinson.u_chain_monitor.failures;
    if ($test$plusargs("chain_limit") && dut.u_levinson.u_chain_monitor.recursions == 0) begin
      $display("no recursion ran, so the chain at the k limit was not measured");
      errors++;
    end
    if (stall_percent == 0 && worst_gap > max_gap) begin
      $display("worst gap of %0d cycles between results exceeds %0d", worst_gap, max_gap);
      errors++;
    end
    if (errors != 0 || received != cuts) begin
      $display("0 passed, 1 failed");
      $fatal(1, "lane results or CUT interval out of bounds");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
