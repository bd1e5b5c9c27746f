// Chain from E_(m-1) to k_m in every order, on the Levinson stage's own signals
module lane_chain_monitor (
  input logic               clk,
  input logic               start,
  input logic               power_write,
  input logic               k_launch,
  input logic               k_write,
  input logic               recursion_done,
  input logic               held,
  input logic [3:0]         order,
  input logic [16:0]        reciprocal,
  input logic signed [17:0] k_re,
  input logic signed [17:0] k_im
);

  localparam int CHAIN_BOUND = 12;
  localparam longint K_LIMIT_SQUARED = 64'd4286582784;

  longint cycle;
  longint cut_start;
  longint power_cycle;
  longint ready_cycle;
  longint launch_power_cycle;
  longint launch_ready_cycle;
  longint launch_cycle;
  longint k_cycle;
  logic [16:0] reciprocal_q;
  logic pending;
  logic first_write;
  logic check_k;
  logic at_limit;
  logic order_held;
  logic measured;
  logic cut_at_limit;
  int launched_order;
  bit report;
  bit require_limit;

  // read by the testbench at the end of the run
  int failures;
  int orders_checked;
  int unmeasured;
  int recursions;
  int limit_recursions;
  int worst_chain;

  initial begin
    cycle = 0;
    pending = 1'b0;
    check_k = 1'b0;
    failures = 0;
    orders_checked = 0;
    unmeasured = 0;
    recursions = 0;
    limit_recursions = 0;
    worst_chain = 0;
    report = $test$plusargs("chain_report");
    require_limit = $test$plusargs("chain_limit");
  end

  function automatic longint square(input logic signed [17:0] re, input logic signed [17:0] im);
    return longint'(re) * longint'(re) + longint'(im) * longint'(im);
  endfunction

  task automatic close_order();
    longint wait_cycles;
    longint chain;
    string note;
    pending = 1'b0;
    if (!measured) begin
      return;
    end
    if (k_cycle < 0) begin
      $display("order %0d launched k in cycle %0d but never wrote it", launched_order, launch_cycle - cut_start);
      failures++;
      return;
    end
    wait_cycles = launch_cycle - launch_ready_cycle;
    chain = k_cycle - launch_power_cycle - wait_cycles;
    note = order_held ? " (predictor held)" : at_limit ? " (k at the limit)" : "";
    orders_checked++;
    if (chain > worst_chain) begin
      worst_chain = int'(chain);
    end
    if (report) begin
      $display("chain order %0d: E in cycle %0d, reciprocal ready in %0d, k launched in %0d, k in %0d, wait %0d, chain %0d%s",
               launched_order, launch_power_cycle - cut_start, launch_ready_cycle - cut_start,
               launch_cycle - cut_start, k_cycle - cut_start, wait_cycles, chain, note);
    end
    if (chain > CHAIN_BOUND) begin
      $display("chain order %0d takes %0d cycles from E to k, over %0d", launched_order, chain, CHAIN_BOUND);
      failures++;
    end
  endtask

  task automatic close_recursion();
    recursions++;
    if (cut_at_limit) begin
      limit_recursions++;
    end else if (require_limit) begin
      $display("no order of the CUT started in cycle %0d reaches the k limit", cut_start);
      failures++;
    end
  endtask

  // E_(m-1) counts from the cycle at whose end the E register takes it (start for E_0, the E
  // product with write_ok later). k_m counts to the first cycle in which the k register holds the
  // value that order m keeps, one cycle after its last write (op_pipe[3] == OP_K) before the next
  // launch or the end of order 11. Cycles in which the launch waits for the scaled Delta or the
  // snapshot, with the reciprocal of E_(m-1) already at the multiplier input, are not on the
  // chain and are taken off. The reciprocal is ready from the first cycle after the E write from
  // which it holds the value that the launch takes.
  always @(posedge clk) begin
    // the k register was written at the last edge
    if (check_k) begin
      order_held = held;
      if (first_write && square(k_re, k_im) >= K_LIMIT_SQUARED) begin
        at_limit = 1'b1;
        cut_at_limit |= !held;
      end
      first_write = 1'b0;
      check_k = 1'b0;
    end

    if (start) begin
      cut_start = cycle;
      cut_at_limit = 1'b0;
      pending = 1'b0;
    end

    if (power_write) begin
      power_cycle = cycle;
      ready_cycle = -1;
    end else if (reciprocal != reciprocal_q && cycle > power_cycle) begin
      ready_cycle = cycle;
    end

    if (k_launch) begin
      if (pending) begin
        close_order();
      end
      // A new E whose reciprocal equals the old one leaves the ready cycle unknown. Such an order is
      // left out of the figures, and in the run at the k limit it fails the test.
      measured = (ready_cycle >= 0);
      if (!measured) begin
        unmeasured++;
        if (require_limit) begin
          $display("order %0d: the reciprocal did not change after the E write, so the chain cannot be measured",
                   order + 1);
          failures++;
        end
      end
      launched_order = order + 1;
      launch_power_cycle = power_cycle;
      launch_ready_cycle = ready_cycle;
      launch_cycle = cycle;
      k_cycle = -1;
      first_write = 1'b1;
      at_limit = 1'b0;
      pending = 1'b1;
    end

    if (k_write && pending) begin
      k_cycle = cycle + 1;
      check_k = 1'b1;
    end

    if (recursion_done) begin
      if (pending) begin
        close_order();
      end
      close_recursion();
    end

    reciprocal_q <= reciprocal;
    cycle <= cycle + 1;
  end

endmodule

bind lane_levinson lane_chain_monitor u_chain_monitor (
  .clk(clk),
  .start(start),
  .power_write(start || (op_pipe[2] == OP_POWER && write_ok)),
  .k_launch(k_go),
  .k_write(op_pipe[3] == OP_K),
  .recursion_done(running && order == 4'd11 && slot == ready_step),
  .held(bad_sticky),
  .order(order),
  .reciprocal(reciprocal),
  .k_re(k_re),
  .k_im(k_im)
);
