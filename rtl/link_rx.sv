// Link receiver with hit alignment, framing check and frame stamp.
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable_async,
  input  logic        reset_async,
  input  logic [3:0]  data,
  input  logic        strobe,
  input  logic [7:0]  frame_stamp,
  output logic        hit_valid,
  output logic [39:0] hit,
  output logic        framing_toggle,
  output logic        skipped_toggle
);

  // CONTROL SYNCHRONIZERS
  logic enable;
  logic soft_reset;
  logic soft_reset_seen;

  synchronizer u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable_async),
    .q     (enable)
  );

  synchronizer u_soft_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_async),
    .q     (soft_reset)
  );

  // INPUT CAPTURE
  // The nibble register is the capture stage and the hit shift register in one, so
  // the last eight nibbles form the hit in the cycle in which the eighth is captured.
  logic        strobe_q;
  logic [31:0] nibbles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= strobe;
    end
  end

  always_ff @(posedge clk) begin
    nibbles <= {nibbles[27:0], data};
  end

  // ALIGNMENT AND FRAMING
  // A link soft reset acts on its rising edge only. The receiver then realigns and
  // runs on, so that hits that end after the reset is cleared are taken normally.
  logic       hold;
  logic       aligned;      // idle slot seen since the last hold or enable
  logic [2:0] nibble_count; // nibbles of the current hit before this one

  assign hold = ~enable | (soft_reset & ~soft_reset_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_seen <= 1'b0;
      aligned         <= 1'b0;
      nibble_count    <= 3'd0;
      framing_toggle  <= 1'b0;
      skipped_toggle  <= 1'b0;
    end else begin
      soft_reset_seen <= soft_reset;

      if (hold) begin
        aligned      <= 1'b0;
        nibble_count <= 3'd0;
      end else if (!aligned) begin
        aligned <= ~strobe_q;
        if (strobe_q) begin
          skipped_toggle <= ~skipped_toggle;
        end
      end else if (strobe_q) begin
        nibble_count <= nibble_count + 3'd1;
      end else begin
        nibble_count <= 3'd0;
        if (nibble_count != 3'd0) begin
          framing_toggle <= ~framing_toggle;
        end
      end
    end
  end

  // HIT OUTPUT
  // A hit whose eighth nibble is captured in the cycle of a soft reset is complete, so it goes
  // on to the FIFO, whose flush writes and removes it or counts it as overflow. Only the
  // partial hit is dropped.
  assign hit_valid = enable & aligned & strobe_q & (nibble_count == 3'd7);
  assign hit       = {frame_stamp, nibbles};

endmodule
