// Random comparison of the low-power filter and lanes with revision 2's, cycle for cycle.

module gcr_equal_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 40;
  localparam int WINDOWS = (LANES - 8) / 4;
  localparam int FIR_INDEX = 5;
  localparam int WINDOW_INDEX = LANES - 1;
  localparam int PORT_COUNT = 11;

  // RUN SETTINGS

  longint unsigned seed;
  longint unsigned cycle_limit;
  logic [63:0] random_state;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd20260102;
    end
    if (!$value$plusargs("cycles=%d", cycle_limit)) begin
      cycle_limit = 64'd1100000;
    end
    random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
  end

  // RANDOM SOURCE

  // Own generator, so that the stimulus depends on the seed alone and not on the simulator.
  function automatic logic [63:0] draw();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic bit chance(int unsigned one_in);
    return (draw() % 64'(one_in)) == 0;
  endfunction

  // Profiles: 0 almost every tap zero, 1 small taps, 2 extremes and small values, 3 uniform.
  function automatic logic [13:0] draw_tap(int profile);
    int unsigned pick;
    pick = 32'(draw() % 1000);
    case (profile)
      0: begin
        if (pick < 990) return 14'h0000;
        if (pick < 994) return 14'h1fff;
        if (pick < 998) return 14'h2000;
        return 14'(draw());
      end
      1: begin
        if (pick < 400) return 14'h0000;
        if (pick < 980) return 14'(32'(draw() % 129) - 64);
        if (pick < 985) return 14'h1fff;
        if (pick < 990) return 14'h2000;
        return 14'(draw());
      end
      2: begin
        if (pick < 350) return 14'h0000;
        if (pick < 500) return 14'h1fff;
        if (pick < 650) return 14'h2000;
        if (pick < 700) return 14'h3fff;
        if (pick < 850) return 14'(32'(draw() % 129) - 64);
        return 14'(draw());
      end
      default: begin
        if (pick < 50) return 14'h1fff;
        if (pick < 100) return 14'h2000;
        return 14'(draw());
      end
    endcase
  endfunction

  // Profiles: 0 small values with a few extremes, 1 extremes and uniform values.
  function automatic logic [11:0] draw_data(int width, int profile);
    int unsigned pick;
    logic [11:0] value;
    pick = 32'(draw() % 100);
    if (profile == 0) begin
      pick = (pick < 50) ? pick / 10 : 99;
    end
    if (pick < 8) begin
      value = 12'h000;
    end else if (pick < 18) begin
      value = 12'hfff >> (12 - width + 1);
    end else if (pick < 28) begin
      value = 12'h001 << (width - 1);
    end else if (pick < 32) begin
      value = 12'hfff;
    end else if (profile == 0) begin
      value = 12'(32'(draw() % 65) - 32);
    end else begin
      value = 12'(draw());
    end
    return value & ((12'h001 << width) - 12'h001);
  endfunction

  function automatic logic [7:0] draw_one_hot(int unsigned zero_in);
    if (chance(zero_in)) begin
      return 8'h00;
    end
    return 8'h01 << (draw() % 8);
  endfunction

  // CLOCK

  logic clk = 1'b0;
  longint unsigned cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FILTER STIMULUS

  // Both resets start high and fall at the first rising edge. A reset that is low from time zero has no
  // falling edge, so registers on a gated clock would keep their start values.
  logic reset_n = 1'b1;
  logic in_strobe = 1'b0;
  logic [9:0] in_data = '0;
  logic [2:0] in_flags = '0;
  logic tap_write = 1'b0;
  logic [8:0] tap_index = '0;
  logic [13:0] tap_value = '0;
  logic delay_write = 1'b0;
  logic [2:0] delay_window = '0;
  logic [9:0] delay_value = '0;
  logic taps_clear = 1'b0;
  logic swap_arm = 1'b0;

  int reset_left = 6;               // cycles of reset still to come
  int strobe_wait = 0;              // cycles to the next strobe
  int tap_profile = 1;
  int data_profile = 1;
  int regime_left = 0;
  int unsigned tap_write_gap = 4;

  // LANE PAIR STIMULUS

  logic lane_reset_n = 1'b1;
  logic lane_data_enable = 1'b0;
  logic lane_active_enable = 1'b0;
  logic lane_shadow_enable = 1'b0;
  logic [9:0] lane_fir_data_in = '0;
  logic [11:0] lane_window_data_in = '0;
  logic [7:0] lane_select = '0;
  logic [7:0] lane_shadow_position = '0;
  logic [5:0] lane_shadow_lane = '0;
  logic lane_shadow_all = 1'b0;
  logic [13:0] lane_shadow_value = '0;

  // COUNTS

  longint unsigned resets = 0;
  longint unsigned lane_resets = 0;
  longint unsigned tap_writes = 0;
  longint unsigned zero_taps = 0;
  longint unsigned high_taps = 0;
  longint unsigned low_taps = 0;
  longint unsigned clears = 0;
  longint unsigned delay_writes = 0;
  longint unsigned regimes = 0;

  always @(posedge clk) begin
    logic [7:0] position;
    logic [13:0] value;
    logic shadow_all_next;

    // RESETS
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      reset_n <= 1'b0;
      strobe_wait <= 3 + int'(draw() % 16);
    end else if (cycle > 100 && chance(150000)) begin
      reset_left <= 2 + int'(draw() % 20);
      reset_n <= 1'b0;
      resets <= resets + 1;
    end else begin
      reset_n <= 1'b1;
    end

    // STROBE EVERY EIGHTH CYCLE
    // The phase is free after each reset, and the frames then follow one another without gaps.
    if (reset_left == 0 && reset_n) begin
      in_strobe <= (strobe_wait == 0);
      strobe_wait <= (strobe_wait == 0) ? 7 : strobe_wait - 1;
    end else begin
      in_strobe <= 1'b0;
    end
    in_data <= 10'(draw_data(10, data_profile));
    in_flags <= {chance(6), chance(20), chance(10)};

    // REGIMES OF TAPS AND DATA
    if (regime_left == 0) begin
      regime_left <= 10000 + int'(draw() % 40000);
      case (draw() % 20)
        0, 1, 2, 3, 4, 5: tap_profile <= 0;
        6, 7, 8, 9, 10, 11, 12, 13: tap_profile <= 1;
        14, 15, 16: tap_profile <= 2;
        default: tap_profile <= 3;
      endcase
      data_profile <= int'(draw() % 2);
      tap_write_gap <= 32'(1) << (draw() % 6);
      regimes <= regimes + 1;
    end else begin
      regime_left <= regime_left - 1;
    end

    // TAP WRITES, CLEARS AND SWAPS
    taps_clear <= (regime_left == 1 && chance(2)) || chance(60000);
    if (chance(tap_write_gap)) begin
      value = draw_tap(tap_profile);
      tap_write <= 1'b1;
      tap_index <= chance(16) ? 9'(draw()) : 9'(draw() % (8 * LANES));
      tap_value <= value;
      tap_writes <= tap_writes + 1;
      zero_taps <= zero_taps + 64'(value == 14'h0000);
      high_taps <= high_taps + 64'(value == 14'h1fff);
      low_taps <= low_taps + 64'(value == 14'h2000);
    end else begin
      tap_write <= 1'b0;
      tap_index <= 9'(draw());
      tap_value <= 14'(draw());
    end
    clears <= clears + 64'(taps_clear);
    if (chance(300)) begin
      swap_arm <= ~swap_arm;
    end

    // WINDOW DELAYS
    // Delays stay in the specification's range of 3 to 992.
    delay_write <= chance(400);
    delay_window <= 3'(draw());
    case (draw() % 4)
      0: delay_value <= 10'd3;
      1: delay_value <= 10'd992;
      default: delay_value <= 10'(3 + draw() % 990);
    endcase
    delay_writes <= delay_writes + 64'(delay_write);

    // LANE PAIRS
    if (chance(100000) || cycle < 4) begin
      lane_reset_n <= 1'b0;
      lane_resets <= lane_resets + 1;
    end else begin
      lane_reset_n <= 1'b1;
    end
    lane_fir_data_in <= 10'(draw_data(10, 1));
    lane_window_data_in <= draw_data(12, 1);
    lane_data_enable <= chance(2);
    lane_active_enable <= chance(8);
    lane_select <= draw_one_hot(10);
    case (draw() % 10)
      0, 1: position = 8'h00;
      2: position = 8'hff;
      default: position = draw_one_hot(1000000);
    endcase
    shadow_all_next = chance(64);
    lane_shadow_position <= position;
    lane_shadow_all <= shadow_all_next;
    lane_shadow_enable <= shadow_all_next | (|position);
    case (draw() % 10)
      0, 1, 2, 3, 4: lane_shadow_lane <= 6'(FIR_INDEX);
      5, 6, 7, 8: lane_shadow_lane <= 6'(WINDOW_INDEX);
      default: lane_shadow_lane <= 6'(draw());
    endcase
    lane_shadow_value <= draw_tap(2);
  end

  // FILTERS

  wire new_vout_strobe, rev2_vout_strobe;
  wire [9:0] new_vout_data, rev2_vout_data;
  wire new_vout_line_start, rev2_vout_line_start;
  wire new_vout_field_start, rev2_vout_field_start;
  wire new_vout_ref_line, rev2_vout_ref_line;
  wire new_out_strobe, rev2_out_strobe;
  wire [9:0] new_out_data, rev2_out_data;
  wire [2:0] new_out_flags, rev2_out_flags;
  wire new_out_saturated, rev2_out_saturated;
  wire new_swap_done, rev2_swap_done;
  wire [79:0] new_delay_active, rev2_delay_active;

  gcr_filter #(
    .LANES(LANES)
  ) u_new (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .in_strobe(in_strobe),
    .in_data(in_data),
    .in_flags(in_flags),
    .vout_strobe(new_vout_strobe),
    .vout_data(new_vout_data),
    .vout_line_start(new_vout_line_start),
    .vout_field_start(new_vout_field_start),
    .vout_ref_line(new_vout_ref_line),
    .out_strobe(new_out_strobe),
    .out_data(new_out_data),
    .out_flags(new_out_flags),
    .out_saturated(new_out_saturated),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_value(tap_value),
    .delay_write(delay_write),
    .delay_window(delay_window),
    .delay_value(delay_value),
    .taps_clear(taps_clear),
    .swap_arm(swap_arm),
    .swap_done(new_swap_done),
    .delay_active(new_delay_active)
  );

  rev2_gcr_filter #(
    .LANES(LANES)
  ) u_rev2 (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .in_strobe(in_strobe),
    .in_data(in_data),
    .in_flags(in_flags),
    .vout_strobe(rev2_vout_strobe),
    .vout_data(rev2_vout_data),
    .vout_line_start(rev2_vout_line_start),
    .vout_field_start(rev2_vout_field_start),
    .vout_ref_line(rev2_vout_ref_line),
    .out_strobe(rev2_out_strobe),
    .out_data(rev2_out_data),
    .out_flags(rev2_out_flags),
    .out_saturated(rev2_out_saturated),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_value(tap_value),
    .delay_write(delay_write),
    .delay_window(delay_window),
    .delay_value(delay_value),
    .taps_clear(taps_clear),
    .swap_arm(swap_arm),
    .swap_done(rev2_swap_done),
    .delay_active(rev2_delay_active)
  );

  logic [PORT_COUNT-1:0][79:0] new_ports;
  logic [PORT_COUNT-1:0][79:0] rev2_ports;
  string port_names [PORT_COUNT] = '{"vout_strobe", "vout_data", "vout_line_start", "vout_field_start",
    "vout_ref_line", "out_strobe", "out_data", "out_flags", "out_saturated", "swap_done", "delay_active"};

  assign new_ports = {80'(new_delay_active), 80'(new_swap_done), 80'(new_out_saturated), 80'(new_out_flags),
    80'(new_out_data), 80'(new_out_strobe), 80'(new_vout_ref_line), 80'(new_vout_field_start),
    80'(new_vout_line_start), 80'(new_vout_data), 80'(new_vout_strobe)};
  assign rev2_ports = {80'(rev2_delay_active), 80'(rev2_swap_done), 80'(rev2_out_saturated), 80'(rev2_out_flags),
    80'(rev2_out_data), 80'(rev2_out_strobe), 80'(rev2_vout_ref_line), 80'(rev2_vout_field_start),
    80'(rev2_vout_line_start), 80'(rev2_vout_data), 80'(rev2_vout_strobe)};

  // LANE PORTS INSIDE THE FILTERS

  logic [LANES-1:0][25:0] new_products;
  logic [LANES-1:0][25:0] rev2_products;
  logic [LANES-1:0][11:0] new_data_out;
  logic [LANES-1:0][11:0] rev2_data_out;

  for (genvar l = 0; l < 8; l++) begin : g_fir_probe
    assign new_products[l] = u_new.g_fir[l].u_lane.product;
    assign rev2_products[l] = u_rev2.g_fir[l].u_lane.product;
    assign new_data_out[l] = 12'(u_new.g_fir[l].u_lane.data_out);
    assign rev2_data_out[l] = 12'(u_rev2.g_fir[l].u_lane.data_out);
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window_probe
    for (genvar q = 0; q < 4; q++) begin : g_quarter_probe
      assign new_products[8 + 4 * w + q] = u_new.g_window[w].g_quarter[q].u_lane.product;
      assign rev2_products[8 + 4 * w + q] = u_rev2.g_window[w].g_quarter[q].u_lane.product;
      assign new_data_out[8 + 4 * w + q] = u_new.g_window[w].g_quarter[q].u_lane.data_out;
      assign rev2_data_out[8 + 4 * w + q] = u_rev2.g_window[w].g_quarter[q].u_lane.data_out;
    end
  end

  // LANE PAIRS AT THEIR PORTS

  logic lane_data_clk;
  logic lane_active_clk;
  logic lane_shadow_clk;

  gcr_clock_gate u_lane_data_gate (
    .clk(clk),
    .enable(lane_data_enable),
    .test_enable(1'b0),
    .gated_clk(lane_data_clk)
  );

  gcr_clock_gate u_lane_active_gate (
    .clk(clk),
    .enable(lane_active_enable),
    .test_enable(1'b0),
    .gated_clk(lane_active_clk)
  );

  gcr_clock_gate u_lane_shadow_gate (
    .clk(clk),
    .enable(lane_shadow_enable),
    .test_enable(1'b0),
    .gated_clk(lane_shadow_clk)
  );

  wire [9:0] new_fir_data_out, rev2_fir_data_out;
  wire [25:0] new_fir_product, rev2_fir_product;
  wire [11:0] new_window_data_out, rev2_window_data_out;
  wire [25:0] new_window_product, rev2_window_product;

  gcr_lane #(
    .INDEX(FIR_INDEX),
    .DATA_WIDTH(10),
    .FIR(1'b1)
  ) u_fir_new (
    .clk(clk),
    .data_clk(lane_data_clk),
    .active_clk(lane_active_clk),
    .shadow_clk(lane_shadow_clk),
    .reset_n(lane_reset_n),
    .data_in(lane_fir_data_in),
    .data_out(new_fir_data_out),
    .lane_select(lane_select),
    .shadow_position(lane_shadow_position),
    .shadow_lane(lane_shadow_lane),
    .shadow_all(lane_shadow_all),
    .shadow_value(lane_shadow_value),
    .product(new_fir_product)
  );

  rev2_gcr_lane #(
    .INDEX(FIR_INDEX),
    .DATA_WIDTH(10),
    .FIR(1'b1)
  ) u_fir_rev2 (
    .clk(clk),
    .data_clk(lane_data_clk),
    .active_clk(lane_active_clk),
    .shadow_clk(lane_shadow_clk),
    .reset_n(lane_reset_n),
    .data_in(lane_fir_data_in),
    .data_out(rev2_fir_data_out),
    .lane_select(lane_select),
    .shadow_position(lane_shadow_position),
    .shadow_lane(lane_shadow_lane),
    .shadow_all(lane_shadow_all),
    .shadow_value(lane_shadow_value),
    .product(rev2_fir_product)
  );

  gcr_lane #(
    .INDEX(WINDOW_INDEX),
    .DATA_WIDTH(12),
    .FIR(1'b0)
  ) u_window_new (
    .clk(clk),
    .data_clk(lane_data_clk),
    .active_clk(lane_active_clk),
    .shadow_clk(lane_shadow_clk),
    .reset_n(lane_reset_n),
    .data_in(lane_window_data_in),
    .data_out(new_window_data_out),
    .lane_select(lane_select),
    .shadow_position(lane_shadow_position),
    .shadow_lane(lane_shadow_lane),
    .shadow_all(lane_shadow_all),
    .shadow_value(lane_shadow_value),
    .product(new_window_product)
  );

  rev2_gcr_lane #(
    .INDEX(WINDOW_INDEX),
    .DATA_WIDTH(12),
    .FIR(1'b0)
  ) u_window_rev2 (
    .clk(clk),
    .data_clk(lane_data_clk),
    .active_clk(lane_active_clk),
    .shadow_clk(lane_shadow_clk),
    .reset_n(lane_reset_n),
    .data_in(lane_window_data_in),
    .data_out(rev2_window_data_out),
    .lane_select(lane_select),
    .shadow_position(lane_shadow_position),
    .shadow_lane(lane_shadow_lane),
    .shadow_all(lane_shadow_all),
    .shadow_value(lane_shadow_value),
    .product(rev2_window_product)
  );

  // COMPARISON

  // Every value is read at the falling edge, when the registers of the rising edge have settled. A new lane
  // forms its product one cycle before revision 2's, so revision 2's product of cycle n is compared with the
  // new lane's of cycle n - 1. That pair is skipped where a reset was asserted in either cycle, because the
  // reset clears both products at once.
  logic [LANES-1:0][25:0] new_products_last;
  logic [25:0] new_fir_product_last;
  logic [25:0] new_window_product_last;
  logic reset_last = 1'b1;
  logic lane_reset_last = 1'b1;
  longint unsigned port_values = 0;
  longint unsigned filter_lane_values = 0;
  longint unsigned pair_values = 0;
  longint unsigned outputs = 0;
  longint unsigned saturated = 0;
  longint unsigned swaps = 0;
  longint unsigned corner_products = 0;
  bit failed = 1'b0;
  string failure;

  function automatic bit extreme_tap(logic [13:0] tap);
    return tap == 14'h1fff || tap == 14'h2000 || tap == 14'h0000;
  endfunction

  always @(negedge clk) begin
    logic reset_now;
    logic lane_reset_now;
    reset_now = !reset_n;
    lane_reset_now = !lane_reset_n;

    if (!failed) begin

      // FILTER PORTS
      for (int p = 0; p < PORT_COUNT; p++) begin
        if (!failed && new_ports[p] !== rev2_ports[p]) begin
          failed = 1'b1;
          failure = $sformatf("cycle %0d filter port %s: new 0x%0h, revision 2 0x%0h", cycle, port_names[p],
            new_ports[p], rev2_ports[p]);
        end
      end
      port_values += PORT_COUNT;
      outputs += longint'(rev2_out_strobe);
      saturated += longint'(rev2_out_saturated);
      swaps += longint'(rev2_swap_done);

      // LANES INSIDE THE FILTERS
      for (int l = 0; l < LANES; l++) begin
        if (!failed && new_data_out[l] !== rev2_data_out[l]) begin
          failed = 1'b1;
          failure = $sformatf("cycle %0d filter lane %0d data_out: new 0x%0h, revision 2 0x%0h", cycle, l,
            new_data_out[l], rev2_data_out[l]);
        end
        if (!failed && !reset_now && !reset_last && new_products_last[l] !== rev2_products[l]) begin
          failed = 1'b1;
          failure = $sformatf("cycle %0d filter lane %0d product: new 0x%0h (cycle %0d), revision 2 0x%0h",
            cycle, l, new_products_last[l], cycle - 1, rev2_products[l]);
        end
      end
      filter_lane_values += 64'(LANES) * ((!reset_now && !reset_last) ? 2 : 1);

      // LANE PAIRS
      if (!failed && new_fir_data_out !== rev2_fir_data_out) begin
        failed = 1'b1;
        failure = $sformatf("cycle %0d FIR lane pair data_out: new 0x%0h, revision 2 0x%0h", cycle,
          new_fir_data_out, rev2_fir_data_out);
      end
      if (!failed && new_window_data_out !== rev2_window_data_out) begin
        failed = 1'b1;
        failure = $sformatf("cycle %0d window lane pair data_out: new 0x%0h, revision 2 0x%0h", cycle,
          new_window_data_out, rev2_window_data_out);
      end
      if (!lane_reset_now && !lane_reset_last) begin
        if (!failed && new_fir_product_last !== rev2_fir_product) begin
          failed = 1'b1;
          failure = $sformatf("cycle %0d FIR lane pair product: new 0x%0h (cycle %0d), revision 2 0x%0h", cycle,
            new_fir_product_last, cycle - 1, rev2_fir_product);
        end
        if (!failed && new_window_product_last !== rev2_window_product) begin
          failed = 1'b1;
          failure = $sformatf("cycle %0d window lane pair product: new 0x%0h (cycle %0d), revision 2 0x%0h",
            cycle, new_window_product_last, cycle - 1, rev2_window_product);
        end
        pair_values += 2;
      end
      pair_values += 2;

      // Operand pairs of revision 2's lanes where both the tap and the data are zero or full-scale.
      corner_products += longint'(extreme_tap(u_fir_rev2.operand_tap)
        && (u_fir_rev2.operand_data == 10'h1ff || u_fir_rev2.operand_data == 10'h200));
      corner_products += longint'(extreme_tap(u_window_rev2.operand_tap)
        && (u_window_rev2.operand_data == 12'h7ff || u_window_rev2.operand_data == 12'h800));
    end

    new_products_last <= new_products;
    new_fir_product_last <= new_fir_product;
    new_window_product_last <= new_window_product;
    reset_last <= reset_now;
    lane_reset_last <= lane_reset_now;
  end

  // RUN AND VERDICT

  initial begin
    $display("EQUAL seed %0d, %0d lanes, %0d cycles planned", seed, LANES, cycle_limit);
    $display("NOTE compared in every cycle: the %0d output ports of the filter; data_out of its %0d lanes; their product one cycle later in revision 2; data_out and product of a FIR lane (%0d) and a window lane (%0d) pair driven at their own ports",
      PORT_COUNT, LANES, FIR_INDEX, WINDOW_INDEX);
    $display("NOTE not exercised: scan_en high, other LANES, strobe spacing other than eight cycles, window delays outside 3 to 992");
    wait (failed || cycle >= cycle_limit);
    @(posedge clk);
    $display("NOTE filter: %0d outputs (%0d saturated), %0d swaps, %0d resets, %0d tap writes (%0d zero, %0d 0x1fff, %0d 0x2000), %0d clears, %0d delay writes, %0d regimes",
      outputs, saturated, swaps, resets, tap_writes, zero_taps, high_taps, low_taps, clears, delay_writes, regimes);
    $display("NOTE lane pairs: %0d resets, %0d products with zero or full-scale tap and full-scale data",
      lane_resets, corner_products);
    if (failed) begin
      $display("MISMATCH %s", failure);
      $display("EQUAL FAIL seed %0d at %s", seed, failure);
    end else begin
      $display("EQUAL PASS seed %0d, %0d cycles, %0d values equal (%0d filter ports, %0d lane ports in the filters, %0d lane pair ports); random simulation, not a proof",
        seed, cycle, port_values + filter_lane_values + pair_values, port_values, filter_lane_values, pair_values);
    end
    $finish;
  end

endmodule
