// Register bank on reg_clk with the register side of the configuration crossing.
// Writes land in a staging bank, and a commit copies the staging bank into the committed bank
// and toggles cfg_set_seq. The core pulls the committed bank one word at a time over a four-phase
// level handshake, and a commit is not acknowledged while the core reports a pull in progress.
module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_set_valid,
  output logic        cfg_set_seq,
  output logic [31:0] cfg_word,
  output logic        cfg_ack,
  input  logic        cfg_req,
  input  logic [3:0]  cfg_index,
  input  logic        cfg_busy,
  input  logic        set_current,
  input  logic        held_seq,

  input  logic        frame_error
);

  localparam logic [31:0] ID_VALUE = 32'h474C_5254;
  localparam logic [4:0] TRAIN_RESET = 5'd16;
  localparam logic [4:0] GUARD_RESET = 5'd2;
  localparam logic [12:0] SWEEP_RESET = 13'd4096;
  localparam logic [15:0] FLOOR_RESET = 16'd16;
  // 6.86, a false-alarm rate of 1e-4 a bin on noise with the reset window
  localparam logic [15:0] ETA_RESET = 16'h18B0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_SWEEP = 8'h04;
  localparam logic [7:0] ADDR_FLOOR = 8'h05;

  // Crossing inputs from the core
  logic req_sync;
  logic busy_sync;
  logic current_sync;
  logic held_seq_sync;

  sync2 u_sync_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_req),
    .q    (req_sync)
  );

  sync2 u_sync_busy (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_busy),
    .q    (busy_sync)
  );

  sync2 #(.WIDTH(2)) u_sync_status (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({set_current, held_seq}),
    .q    ({current_sync, held_seq_sync})
  );

  // Access decode. A commit also waits for a word request, since the core raises its request and
  // cfg_busy together and either can come through its synchronizer first.
  logic        access;
  logic        write_access;
  logic        is_eta;
  logic        is_committed;
  logic [3:0]  eta_index;
  logic        commit_request;
  logic        commit_hold;
  logic        perform;
  logic        commit;

  assign access = reg_req && !reg_ack;
  assign write_access = access && reg_write;
  assign is_eta = (reg_addr[7:4] == 4'h1) && (reg_addr[3:0] < 4'd12);
  assign is_committed = (reg_addr[7:4] == 4'h2) && (reg_addr[3:0] != 4'hF);
  assign eta_index = reg_addr[3:0];
  assign commit_request = write_access && (reg_addr == ADDR_CONTROL) && reg_wdata[0];
  assign commit_hold = commit_request && (busy_sync || req_sync);
  assign perform = access && !commit_hold;
  assign commit = commit_request && !commit_hold;

  // Legality of window and sweep writes
  logic [4:0]  new_train;
  logic [4:0]  new_guard;
  logic [5:0]  window_span;
  logic        window_legal;
  logic [12:0] new_sweep;
  logic        sweep_legal;

  assign new_train = reg_wdata[4:0];
  assign new_guard = reg_wdata[12:8];
  assign window_span = {1'b0, new_train} + {1'b0, new_guard};
  assign window_legal = (new_train != 5'd0) && (window_span <= 6'd18);
  assign new_sweep = reg_wdata[12:0];
  assign sweep_legal = (new_sweep != 13'd0) && (new_sweep <= 13'd4096);

  logic window_write;
  logic sweep_write;
  logic floor_write;
  logic illegal_write;

  assign window_write = perform && reg_write && (reg_addr == ADDR_WINDOW);
  assign sweep_write = perform && reg_write && (reg_addr == ADDR_SWEEP);
  assign floor_write = perform && reg_write && (reg_addr == ADDR_FLOOR);
  assign illegal_write = (window_write && !window_legal) || (sweep_write && !sweep_legal);

  // Staging bank, one clock gate a word. The gates also open during reset, because a simulation
  // that starts with the reset already low sees no reset edge and needs a clock to load the values.
  logic in_reset;

  assign in_reset = !rst_n;

  logic [4:0]        staging_train;
  logic [4:0]        staging_guard;
  logic [12:0]       staging_sweep;
  logic [15:0]       staging_floor;
  logic [11:0][15:0] staging_eta;

  logic window_clk;
  logic sweep_clk;
  logic floor_clk;

  clock_gate u_gate_window (
    .clk      (clk),
    .enable   ((window_write && window_legal) || in_reset),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  clock_gate u_gate_sweep (
    .clk      (clk),
    .enable   ((sweep_write && sweep_legal) || in_reset),
    .scan_en  (scan_en),
    .gated_clk(sweep_clk)
  );

  clock_gate u_gate_floor (
    .clk      (clk),
    .enable   (floor_write || in_reset),
    .scan_en  (scan_en),
    .gated_clk(floor_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_train <= TRAIN_RESET;
      staging_guard <= GUARD_RESET;
    end else begin
      staging_train <= new_train;
      staging_guard <= new_guard;
    end
  end

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_sweep <= SWEEP_RESET;
    end else begin
      staging_sweep <= new_sweep;
    end
  end

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_floor <= FLOOR_RESET;
    end else begin
      staging_floor <= reg_wdata[15:0];
    end
  end

  for (genvar bin = 0; bin < 12; bin++) begin : g_eta
    logic eta_clk;

    clock_gate u_gate_eta (
      .clk      (clk),
      .enable   ((perform && reg_write && is_eta && (eta_index == bin)) || in_reset),
      .scan_en  (scan_en),
      .gated_clk(eta_clk)
    );

    logic [15:0] eta;

    always_ff @(posedge eta_clk or negedge rst_n) begin
      if (!rst_n) begin
        eta <= ETA_RESET;
      end else begin
        eta <= reg_wdata[15:0];
      end
    end

    assign staging_eta[bin] = eta;
  end

  // Committed bank
  logic [4:0]        committed_train;
  logic [4:0]        committed_guard;
  logic [12:0]       committed_sweep;
  logic [15:0]       committed_floor;
  logic [11:0][15:0] committed_eta;
  logic              commit_clk;

  clock_gate u_gate_commit (
    .clk      (clk),
    .enable   (commit || in_reset),
    .scan_en  (scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_train <= TRAIN_RESET;
      committed_guard <= GUARD_RESET;
      committed_sweep <= SWEEP_RESET;
      committed_floor <= FLOOR_RESET;
      committed_eta <= {12{ETA_RESET}};
    end else begin
      committed_train <= staging_train;
      committed_guard <= staging_guard;
      committed_sweep <= staging_sweep;
      committed_floor <= staging_floor;
      committed_eta <= staging_eta;
    end
  end

  // Words of the committed set in pull order
  logic [14:0][15:0] committed_words;

  assign committed_words[0] = {3'b000, committed_guard, 3'b000, committed_train};
  assign committed_words[1] = {3'b000, committed_sweep};
  assign committed_words[2] = committed_floor;
  for (genvar bin = 0; bin < 12; bin++) begin : g_words
    assign committed_words[bin + 3] = committed_eta[bin];
  end

  // Status
  logic frame_err;
  logic window_err;
  logic status_clear;
  logic set_is_current;

  assign status_clear = perform && reg_write && (reg_addr == ADDR_STATUS);
  assign set_is_current = current_sync && (held_seq_sync == cfg_set_seq);

  // A new error in the cycle of its clear is kept, so none is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err <= 1'b0;
      window_err <= 1'b0;
    end else begin
      frame_err <= frame_error || (frame_err && !(status_clear && reg_wdata[1]));
      window_err <= illegal_write || (window_err && !(status_clear && reg_wdata[2]));
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (reg_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (reg_addr == ADDR_STATUS) begin
      read_value = {29'd0, window_err, frame_err, set_is_current};
    end
    if (reg_addr == ADDR_WINDOW) begin
      read_value = {19'd0, staging_guard, 3'b000, staging_train};
    end
    if (reg_addr == ADDR_SWEEP) begin
      read_value = {19'd0, staging_sweep};
    end
    if (reg_addr == ADDR_FLOOR) begin
      read_value = {16'd0, staging_floor};
    end
    if (is_eta) begin
      read_value = {16'd0, staging_eta[eta_index]};
    end
    if (is_committed) begin
      read_value = {16'd0, committed_words[reg_addr[3:0]]};
    end
  end

  // Four-phase acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (perform) begin
      reg_ack <= 1'b1;
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

  // Set handshake toward the core
  logic [15:0] answer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_set_valid <= 1'b0;
      cfg_set_seq <= 1'b0;
    end else begin
      cfg_set_valid <= 1'b1;
      cfg_set_seq <= cfg_set_seq ^ commit;
    end
  end

  // The index is held by the core while its request is high, so it is sampled directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      answer <= 16'd0;
    end else if (req_sync && !cfg_ack) begin
      cfg_ack <= 1'b1;
      answer <= (cfg_index < 4'd15) ? committed_words[cfg_index] : 16'd0;
    end else if (!req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  assign cfg_word = {16'd0, answer};

endmodule
