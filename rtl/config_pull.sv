// Core side of the configuration crossing.
// After a core reset, and whenever the register side commits or comes out of its own reset, we
// pull the 15 committed words one at a time over a four-phase level handshake into a pull buffer.
// Only a complete pull is copied into the set presented to the front end, and a pull is thrown
// away and restarted from word 0 if set-valid drops or the commit sequence changes under it.
// After the last word the pull waits three cycles with set-valid still high before it is applied.
module config_pull (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_set_valid,
  input  logic                  cfg_set_seq,
  input  logic [31:0]           cfg_word,
  input  logic                  cfg_ack,
  output logic                  cfg_req,
  output logic [3:0]            cfg_index,
  output logic                  cfg_busy,
  output logic                  set_current,
  output logic                  held_seq,

  output glrt_pkg::glrt_cfg_t   cfg,
  output logic                  cfg_valid
);

  localparam logic [3:0] PULL_DONE = 4'd15;

  // A register reset drops the acknowledge and set-valid together and may corrupt the last word
  // as it is captured. The two levels can be seen up to two cycles apart (one period of path delay
  // and one late first stage), so the pull waits one cycle longer than that before it is applied.
  localparam logic [1:0] CONFIRM_LAST = 2'd2;

  // Crossing inputs from the register side
  logic valid_sync;
  logic seq_sync;
  logic ack_sync;

  sync2 u_sync_valid (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_set_valid),
    .q    (valid_sync)
  );

  sync2 u_sync_seq (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_set_seq),
    .q    (seq_sync)
  );

  sync2 u_sync_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_ack),
    .q    (ack_sync)
  );

  // Pull sequence
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RELEASE,
    CONFIRM,
    ABANDON
  } pull_state_t;

  pull_state_t state;
  pull_state_t state_next;
  logic [3:0]  index_next;
  logic [1:0]  confirm_count;
  logic [1:0]  confirm_next;
  logic        stale;
  logic        stale_next;
  logic        pull_seq;
  logic        seq_next;
  logic        held_seq_next;
  logic        capture;
  logic        complete;
  logic        discard;
  logic        start;

  // After a core reset the acknowledge may still be high from a word that the reset cut short.
  // A pull starts only once set-valid has come through its synchronizer, and by then the
  // acknowledge has come through its own, so a stale acknowledge is seen and waited out.
  assign discard = !valid_sync || (seq_sync != pull_seq);
  assign start = valid_sync && !ack_sync && (stale || (seq_sync != held_seq));

  always_comb begin
    state_next = state;
    index_next = cfg_index;
    confirm_next = confirm_count;
    stale_next = stale || !valid_sync;
    seq_next = pull_seq;
    held_seq_next = held_seq;
    capture = 1'b0;
    complete = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = REQUEST;
          index_next = 4'd0;
          seq_next = seq_sync;
        end
      end
      REQUEST: begin
        if (discard) begin
          state_next = ABANDON;
          stale_next = 1'b1;
        end else if (ack_sync) begin
          state_next = RELEASE;
          index_next = cfg_index + 4'd1;
          capture = 1'b1;
        end
      end
      RELEASE: begin
        if (discard) begin
          state_next = ABANDON;
          stale_next = 1'b1;
        end else if (!ack_sync && (cfg_index == PULL_DONE)) begin
          state_next = CONFIRM;
          confirm_next = CONFIRM_LAST;
        end else if (!ack_sync) begin
          state_next = REQUEST;
        end
      end
      CONFIRM: begin
        if (discard) begin
          state_next = IDLE;
          stale_next = 1'b1;
        end else if (confirm_count == 2'd0) begin
          state_next = IDLE;
          stale_next = 1'b0;
          held_seq_next = pull_seq;
          complete = 1'b1;
        end else begin
          confirm_next = confirm_count - 2'd1;
        end
      end
      ABANDON: begin
        if (!ack_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_index <= 4'd0;
      confirm_count <= 2'd0;
      stale <= 1'b1;
      pull_seq <= 1'b0;
      held_seq <= 1'b0;
      cfg_req <= 1'b0;
      cfg_busy <= 1'b0;
      set_current <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      state <= state_next;
      cfg_index <= index_next;
      confirm_count <= confirm_next;
      stale <= stale_next;
      pull_seq <= seq_next;
      held_seq <= held_seq_next;
      cfg_req <= (state_next == REQUEST);
      cfg_busy <= (state_next == REQUEST) || (state_next == RELEASE) || (state_next == CONFIRM);
      set_current <= (cfg_valid || complete) && !stale_next && (state_next == IDLE);
      cfg_valid <= cfg_valid || complete;
    end
  end

  // Pull buffer, one clock gate a word. The gates also open during reset, so that a simulation
  // starting with the reset already low still clocks the reset values in.
  logic [14:0][15:0] pulled;
  logic              in_reset;

  assign in_reset = !rst_n;

  for (genvar word = 0; word < 15; word++) begin : g_pulled
    logic word_clk;

    clock_gate u_gate_word (
      .clk      (clk),
      .enable   ((capture && (cfg_index == word)) || in_reset),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    logic [15:0] value;

    // The word is held by the register side while its acknowledge is high
    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else begin
        value <= cfg_word[15:0];
      end
    end

    assign pulled[word] = value;
  end

  // Presented set, replaced only by a complete pull
  logic set_clk;

  clock_gate u_gate_set (
    .clk      (clk),
    .enable   (complete || in_reset),
    .scan_en  (scan_en),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
    end else begin
      cfg.train <= pulled[0][4:0];
      cfg.guard <= pulled[0][12:8];
      cfg.sweep_cells <= pulled[1][12:0];
      cfg.floor <= pulled[2];
      for (int bin = 0; bin < 12; bin++) begin
        cfg.eta[bin] <= pulled[bin + 3];
      end
    end
  end

endmodule
