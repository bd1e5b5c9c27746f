// Single-cycle pulse carried between clocks as a toggle. An isolated pulse flips src_toggle at the
// next source edge, and the destination turns each flip into one pulse. Two flips between two
// destination edges would cancel, so no new flip is made until the last one has come back through
// u_return_sync. Pulses in the meantime wait in src_pending and merge into one flip.
module toggle_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic src_pending;
  logic src_returned;
  logic src_idle;
  logic dst_toggle;
  logic dst_seen;

  // Source side
  assign src_idle = (src_toggle == src_returned);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
      src_pending <= 1'b0;
    end else if (src_idle) begin
      if (src_pulse || src_pending) begin
        src_toggle <= ~src_toggle;
      end
      src_pending <= 1'b0;
    end else if (src_pulse) begin
      src_pending <= 1'b1;
    end
  end

  // Forward to the destination
  sync2 u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (src_toggle),
    .q    (dst_toggle)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_seen <= 1'b0;
    end else begin
      dst_seen <= dst_toggle;
    end
  end

  assign dst_pulse = dst_toggle ^ dst_seen;

  // Return to the source
  sync2 u_return_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (dst_toggle),
    .q    (src_returned)
  );

endmodule
