// Ghost cancelling filter built around the multiplier lanes.

module gcr_filter #(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic in_strobe,
  input  logic [9:0] in_data,
  input  logic [2:0] in_flags,
  output logic vout_strobe,
  output logic [9:0] vout_data,
  output logic vout_line_start,
  output logic vout_field_start,
  output logic vout_ref_line,
  output logic out_strobe,
  output logic [9:0] out_data,
  output logic [2:0] out_flags,
  output logic out_saturated,
  input  logic tap_write,
  input  logic [8:0] tap_index,
  input  logic [13:0] tap_value,
  input  logic delay_write,
  input  logic [2:0] delay_window,
  input  logic [9:0] delay_value,
  input  logic taps_clear,
  input  logic swap_arm,
  output logic swap_done,
  output logic [79:0] delay_active
);

  localparam int WINDOWS = (LANES - 8) / 4;

  if (LANES < 16 || LANES > 40 || LANES % 4 != 0) begin : g_lanes_check
    $error("LANES must be 16 to 40 in steps of 4");
  end

  // SLOT SEQUENCER

  // The strobe arrives in slot 6, so slot 7 follows it whatever the phase after reset.
  logic [2:0] slot_next;
  logic [2:0] slot_select;
  logic [7:0] lane_select;
  logic frame_shift;

  always_comb begin
    if (in_strobe) begin
      slot_next = 3'd7;
    end else begin
      slot_next = slot_select + 3'd1;
    end
  end

  // Slot s serves lane position 7 - s, which the lanes take one-hot from this register so that the flow
  // can copy the register itself. It resets to zero rather than to position 7, because the library has no
  // flop with a set pin and a flop stored inverted drives the lanes through an inverter that the flow
  // cannot copy. Every operand source is zero in reset, so the first operands are the same.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_select <= '0;
      lane_select <= '0;
      frame_shift <= 1'b0;
    end else begin
      slot_select <= slot_next;
      lane_select <= 8'h80 >> slot_next;
      frame_shift <= in_strobe;
    end
  end

  // BROADCAST REGISTER

  logic [9:0] broadcast_sample;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      broadcast_sample <= '0;
    end else if (in_strobe) begin
      broadcast_sample <= in_data;
    end
  end

  // FLAG LINE

  // Entry p holds the flags of the sample p strobes older than the newest, entry 64 those of the main path.
  logic flag_clk;
  logic [64:0][2:0] flag_line;

  gcr_clock_gate u_flag_gate (
    .clk(clk),
    .enable(in_strobe),
    .test_enable(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk or negedge reset_n) begin
    if (!reset_n) begin
      flag_line <= '0;
    end else begin
      flag_line <= {flag_line[63:0], in_flags};
    end
  end

  // The 65th strobe is the first whose frame has a main-path sample from after reset.
  logic [6:0] strobe_count;
  logic primed;

  assign primed = strobe_count[6];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      strobe_count <= '0;
    end else if (in_strobe && !primed) begin
      strobe_count <= strobe_count + 7'd1;
    end
  end

  // TAP LOADING

  logic [7:0] shadow_position;
  logic [5:0] shadow_lane;
  logic shadow_all;
  logic [13:0] shadow_value;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shadow_position <= '0;
      shadow_lane <= '0;
      shadow_all <= 1'b0;
      shadow_value <= '0;
    end else begin
      shadow_all <= taps_clear;
      if (taps_clear) begin
        shadow_position <= 8'hff;
        shadow_value <= '0;
      end else if (tap_write) begin
        shadow_position <= 8'd1 << tap_index[2:0];
        shadow_lane <= tap_index[8:3];
        shadow_value <= tap_value;
      end else begin
        shadow_position <= '0;
      end
    end
  end

  // BANK SWAP

  // The swap is decided two frames ahead, while the field start is still at entry 61, so that the
  // head fetch for the swap frame already uses the new delays.
  logic delay_swap;
  logic swap_pending;
  logic bank_swap;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_swap <= 1'b0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
      bank_swap <= 1'b0;
    end else begin
      delay_swap <= in_strobe & swap_arm & ~swap_pending & flag_line[61][1];
      swap_pending <= delay_swap | (swap_pending & ~in_strobe);
      swap_done <= in_strobe & swap_pending;
      bank_swap <= (in_strobe & swap_pending) | shadow_all;
    end
  end

  // WINDOW DELAYS

  logic [WINDOWS-1:0][9:0] delay_shadow;
  logic [WINDOWS-1:0][9:0] delay_fetch;
  logic [7:0][9:0] window_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        delay_shadow[w] <= 10'(3 + 32 * w);
        delay_fetch[w] <= 10'(3 + 32 * w);
      end
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (delay_write && delay_window == 3'(w)) begin
          delay_shadow[w] <= delay_value;
        end
        if (delay_swap) begin
          delay_fetch[w] <= delay_shadow[w];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      if (w < WINDOWS) begin
        window_delay[w] = delay_fetch[w];
      end else begin
        window_delay[w] = '0;
      end
      delay_active[10*w +: 10] = window_delay[w];
    end
  end

  // HISTORY

  // Both copies are written with h[j-2] on the edge that starts frame j, one cycle after rounding, and
  // read for the heads of frame j+1 on edges 2 to 5 of that frame. Delay 3 thus reads its entry two to
  // five edges after the write, so the heads need no bypass of the latest outputs.
  logic [11:0] round_history;
  logic [9:0] frame_count;
  logic history_full;
  logic history_write;
  logic [1:0] history_select;
  logic [1:0][9:0] history_address;
  logic [1:0][15:0] history_read_data;
  logic [1:0] read_issued;
  logic [1:0] read_stale;
  logic [1:0] history_stale;
  logic [1:0][11:0] history_data;
  logic [1:0] read_slot;
  logic [1:0][9:0] read_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
      history_full <= 1'b0;
    end else if (in_strobe) begin
      frame_count <= frame_count + 10'd1;
      if (frame_count == 10'd1023) begin
        history_full <= 1'b1;
      end
    end
  end

  // Window 2r + c reads copy c in read slot r.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      read_slot[c] = !slot_select[2] && (2 * int'(slot_select[1:0]) + c < WINDOWS);
      read_address[c] = frame_count + 10'd2 - window_delay[{slot_select[1:0], 1'(c)}];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_write <= 1'b0;
      history_select <= '0;
      history_address <= '0;
    end else begin
      history_write <= in_strobe;
      for (int c = 0; c < 2; c++) begin
        history_select[c] <= in_strobe | read_slot[c];
        if (in_strobe) begin
          history_address[c] <= frame_count;
        end else if (read_slot[c]) begin
          history_address[c] <= read_address[c];
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_history
    gcr_sram_1024x16 u_history (
      .clk(clk),
      .select(history_select[c]),
      .write(history_write),
      .address(history_address[c]),
      .write_data({4'd0, round_history}),
      .read_data(history_read_data[c])
    );
  end

  // The copies have no reset, so an entry not written since reset reads as zero.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= '0;
      read_stale <= '0;
      history_stale <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        read_issued[c] <= history_select[c] & ~history_write;
        read_stale[c] <= ~history_full & (history_address[c] >= frame_count);
        if (read_issued[c]) begin
          history_stale[c] <= read_stale[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      history_data[c] = history_stale[c] ? 12'd0 : history_read_data[c][11:0];
    end
  end

  // WINDOW HEADS

  // A head is held from its read until the shift edge, except in the last window of each copy,
  // whose read data stay in the macro's output register until then.
  logic [11:0] window_head [WINDOWS];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_head
    if (w + 2 < WINDOWS) begin : g_staged
      logic [11:0] head_fetch;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          head_fetch <= '0;
        end else if (slot_select == 3'(3 + w / 2)) begin
          head_fetch <= history_data[w % 2];
        end
      end

      assign window_head[w] = head_fetch;
    end else begin : g_direct
      assign window_head[w] = history_data[w % 2];
    end
  end

  // LANE CLOCK GATES

  // One gate each for the data registers, the active banks and the shadow banks of every lane, so
  // that the tree below each gate is built and balanced by the clock tree step.
  logic data_clk;
  logic active_clk;
  logic shadow_clk;
  logic shadow_write;

  assign shadow_write = shadow_all | (|shadow_position);

  gcr_clock_gate u_data_gate (
    .clk(clk),
    .enable(frame_shift),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  gcr_clock_gate u_active_gate (
    .clk(clk),
    .enable(bank_swap),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  gcr_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_write),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  // LANES

  logic [LANES-1:0][25:0] products;
  logic [9:0] fir_chain [9];
  logic [11:0] window_chain [WINDOWS][5];

  assign fir_chain[0] = broadcast_sample;

  for (genvar l = 0; l < 8; l++) begin : g_fir
    gcr_lane #(
      .INDEX(l),
      .DATA_WIDTH(10),
      .FIR(1'b1)
    ) u_lane (
      .clk(clk),
      .reset_n(reset_n),
      .data_clk(data_clk),
      .active_clk(active_clk),
      .shadow_clk(shadow_clk),
      .data_in(fir_chain[l]),
      .data_out(fir_chain[l+1]),
      .lane_select(lane_select),
      .shadow_position(shadow_position),
      .shadow_lane(shadow_lane),
      .shadow_all(shadow_all),
      .shadow_value(shadow_value),
      .product(products[l])
    );
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    assign window_chain[w][0] = window_head[w];

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      gcr_lane #(
        .INDEX(8 + 4 * w + q),
        .DATA_WIDTH(12),
        .FIR(1'b0)
      ) u_lane (
        .clk(clk),
        .reset_n(reset_n),
        .data_clk(data_clk),
        .active_clk(active_clk),
        .shadow_clk(shadow_clk),
        .data_in(window_chain[w][q]),
        .data_out(window_chain[w][q+1]),
        .lane_select(lane_select),
        .shadow_position(shadow_position),
        .shadow_lane(shadow_lane),
        .shadow_all(shadow_all),
        .shadow_value(shadow_value),
        .product(products[8 + 4 * w + q])
      );
    end
  end

  // ADDER TREE AND ACCUMULATOR

  logic [29:0] tree_sum;
  logic [9:0] main_sample;
  logic [29:0] accumulator;

  gcr_adder_tree #(
    .LANES(LANES)
  ) u_tree (
    .clk(clk),
    .reset_n(reset_n),
    .products(products),
    .sum(tree_sum)
  );

  assign main_sample = fir_chain[8];

  // Slot 0 of a frame reaches the accumulator in slot 6, the strobe cycle. Registers of their own mark
  // that cycle beside the accumulator, because the strobe comes from the far end of the lane array.
  // A frame gives an output only if its newest sample arrived, so no output follows a missing strobe.
  logic frame_end;
  logic frame_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_end <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      frame_end <= (slot_select == 3'd5);
      if (in_strobe) begin
        frame_valid <= primed;
      end else if (frame_end) begin
        frame_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else if (frame_end) begin
      accumulator <= {{5{main_sample[9]}}, main_sample, 15'd0} + tree_sum;
    end else begin
      accumulator <= accumulator + tree_sum;
    end
  end

  // ROUND AND SATURATE

  logic signed [30:0] output_sum;
  logic signed [30:0] history_sum;
  logic signed [15:0] output_rounded;
  logic signed [17:0] history_rounded;
  logic output_high;
  logic output_low;
  logic [9:0] output_value;
  logic [11:0] history_value;

  assign output_sum = 31'($signed(accumulator)) + 31'sd16384;
  assign history_sum = 31'($signed(accumulator)) + 31'sd4096;
  assign output_rounded = 16'(output_sum >>> 15);
  assign history_rounded = 18'(history_sum >>> 13);
  assign output_high = output_rounded > 16'sd511;
  assign output_low = output_rounded < -16'sd512;

  always_comb begin
    if (output_high) begin
      output_value = 10'h1ff;
    end else if (output_low) begin
      output_value = 10'h200;
    end else begin
      output_value = output_rounded[9:0];
    end
    if (history_rounded > 18'sd2047) begin
      history_value = 12'h7ff;
    end else if (history_rounded < -18'sd2048) begin
      history_value = 12'h800;
    end else begin
      history_value = history_rounded[11:0];
    end
  end

  // The final sum of a frame stands in the accumulator during the next slot 6.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
      round_history <= '0;
      out_strobe <= 1'b0;
      out_flags <= '0;
      out_saturated <= 1'b0;
    end else begin
      if (frame_end) begin
        out_data <= output_value;
        round_history <= history_value;
      end
      out_strobe <= frame_end & frame_valid;
      out_flags <= flag_line[64] & {3{frame_end & frame_valid}};
      out_saturated <= frame_end & frame_valid & (output_high | output_low);
    end
  end

  // OUTPUT PORT

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vout_strobe <= 1'b0;
      vout_data <= '0;
      vout_line_start <= 1'b0;
      vout_field_start <= 1'b0;
      vout_ref_line <= 1'b0;
    end else begin
      vout_strobe <= out_strobe;
      vout_data <= out_data;
      vout_line_start <= out_flags[0];
      vout_field_start <= out_flags[1];
      vout_ref_line <= out_flags[2];
    end
  end

endmodule
