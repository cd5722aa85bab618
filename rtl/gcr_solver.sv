// Tap solver: window placement, tap update and the adaptation sequence, with the tap store.

module gcr_solver #(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic enable,
  input  logic restart,
  input  logic load,
  input  logic [3:0] mu,
  output logic capture_arm,
  output logic capture_abandon,
  input  logic capture_done,
  input  logic capture_discard,        // unused: the capture restarts by itself while armed
  output logic transform_start,
  input  logic transform_done,
  input  logic [3:0] exponent_forward,
  input  logic [3:0] exponent_inverse,
  output logic resp_read_enable,
  output logic [9:0] resp_read_pair,
  input  logic [15:0] resp_data_even,
  input  logic [15:0] resp_data_odd,
  output logic tap_write,
  output logic [8:0] tap_index,
  output logic [13:0] tap_value,
  output logic delay_write,
  output logic [2:0] delay_window,
  output logic [9:0] delay_value,
  output logic taps_clear,
  output logic swap_arm,
  input  logic swap_done,
  input  logic win_delay_write,
  input  logic [2:0] win_delay_index,
  input  logic [9:0] win_delay_value,
  input  logic table_valid,
  input  logic table_write,
  input  logic [8:0] table_address,
  input  logic [15:0] table_write_data,
  output logic [15:0] table_read_data,
  output logic table_ready,
  output logic busy,
  output logic placed,
  output logic refused,
  output logic clearing,
  output logic update_event,
  output logic refuse_event,
  output logic [17:0] main_tap,
  output logic [15:0] update_cycles
);

  localparam int WINDOWS = (LANES - 8) / 4;
  localparam int WINDOW_BITS = $clog2(WINDOWS);
  localparam int TAPS = 8 * LANES;
  localparam int FIR_TAPS = 64;
  localparam int FIR_RESPONSE = 1984;   // response index of FIR tap 0
  localparam int LINE_PAIRS = 16;       // one 32-sample span of pairs
  localparam int LAST_PAIR = 511;       // holds R[1022] and R[1023]
  localparam int FIRST_START = 3;
  localparam int UNITY_LOW = 16384;
  localparam int UNITY_HIGH = 49152;

  typedef enum logic [3:0] {
    S_CLEAR,
    S_IDLE,
    S_ARMED,
    S_TRANSFORM,
    S_MAIN,
    S_PLACE,
    S_UPDATE,
    S_DELAYS,
    S_LOAD,
    S_SWAP
  } state_t;

  // ARITHMETIC

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // The response times 2^(18 - shift), floored and clamped to 18 bits.
  function automatic logic signed [17:0] scale(input logic signed [15:0] value, input logic [5:0] shift);
    logic signed [33:0] wide;
    wide = $signed({value, 18'b0}) >>> shift;
    if (wide > 34'sd131071) begin
      return 18'sd131071;
    end
    if (wide < -34'sd131072) begin
      return -18'sd131072;
    end
    return wide[17:0];
  endfunction

  // A gain of 2^18 or more already saturates every non-zero response, so it is cut there.
  function automatic logic [5:0] shift_for(input logic [4:0] exponent, input logic [3:0] step);
    logic signed [6:0] gain;
    gain = $signed({2'b00, exponent}) - $signed({3'b000, step});
    if (gain >= 7'sd18) begin
      return 6'd0;
    end
    return 6'(7'sd18 - gain);
  endfunction

  function automatic logic [15:0] saturate_tap(input logic signed [15:0] tap, input logic signed [17:0] correction);
    logic signed [18:0] difference;
    difference = 19'(tap) - 19'(correction);
    if (difference > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (difference < -19'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  function automatic logic [13:0] lane_tap(input logic signed [15:0] tap);
    logic signed [16:0] rounded;
    rounded = (17'(tap) + 17'sd2) >>> 2;
    if (rounded > 17'sd8191) begin
      return 14'h1FFF;
    end
    return rounded[13:0];
  endfunction

  // DECLARATIONS

  state_t state;
  state_t state_next;
  state_t finish_state;
  logic [9:0] index;                  // entry, pair or window of the current step
  logic phase;                        // update: read on 0, write on 1
  logic [6:0] pipe;                   // reads in flight, one bit per cycle since issue
  logic [2:0] pass;
  logic restart_pending;
  logic load_pending;
  logic placing;
  logic loading;
  logic [15:0] cycle_count;
  logic [5:0] shift_amount;

  logic [9:0] win_delay [WINDOWS];    // host values for LOAD
  logic [9:0] force_delay [WINDOWS];  // delays in force in the lanes

  logic memory_select;
  logic memory_write;
  logic [8:0] memory_address;
  logic [15:0] memory_data;
  logic [15:0] memory_read_data;

  logic host_pending;
  logic host_write;
  logic [8:0] host_address;
  logic [15:0] host_data;
  logic host_hit;
  logic [1:0] host_stage;

  logic response_parity;
  logic [1:0] parity_delay;
  logic signed [15:0] response;
  logic signed [15:0] stored_tap;
  logic signed [17:0] correction;
  logic signed [15:0] held_tap;

  logic [15:0] magnitude_even;
  logic [15:0] magnitude_odd;
  logic [31:0] line [LINE_PAIRS];
  logic [4:0] line_fill;
  logic signed [16:0] delta_even;
  logic signed [16:0] delta_odd;
  logic [20:0] sum_even;
  logic [20:0] sum_odd;
  logic signed [10:0] sum_start;      // start of sum_odd; sum_even starts one later
  logic start_valid;
  logic blocked_odd;
  logic blocked_even;
  logic pick_valid;
  logic [20:0] pick_score;
  logic [9:0] pick_start;
  logic pick_even;
  logic best_valid;
  logic [20:0] best_score;
  logic [9:0] best_start;
  logic [15:0] tail_even;
  logic [15:0] tail_odd;
  logic next_blocked_odd;
  logic next_blocked_even;
  logic odd_ok;
  logic even_ok;
  logic take_odd;

  // STEP CONDITIONS

  logic [4:0] exponent;
  logic port_owned;
  logic host_serve;
  logic clear_last;
  logic main_ready;
  logic accept;
  logic place_issue;
  logic pass_end;
  logic sweep_read;
  logic sweep_write;
  logic sweep_last;
  logic issue;
  logic load_request;
  logic finish_to_clear;
  logic next_busy;
  logic load_start;
  logic [15:0] new_tap;
  logic [7:0] window_entry;
  logic [9:0] window_delay;
  logic [9:0] delay_selected;
  logic [10:0] response_index;
  logic place_active;
  logic update_active;
  logic place_clk;
  logic update_clk;

  assign exponent = 5'(exponent_forward) + 5'(exponent_inverse);
  assign port_owned = (state == S_CLEAR) || (state == S_UPDATE) || (state == S_LOAD);
  assign host_serve = host_pending && !port_owned;
  assign clear_last = (state == S_CLEAR) && (index == 10'(TAPS - 1));
  assign main_ready = (state == S_MAIN) && pipe[4];
  assign accept = (correction >= 18'(UNITY_LOW)) && (correction <= 18'(UNITY_HIGH));
  assign place_issue = (state == S_PLACE) && (index != 0) && (index <= 10'(LAST_PAIR));
  assign pass_end = (state == S_PLACE) && (index > 10'(LAST_PAIR)) && (pipe == 0);
  assign sweep_read = (((state == S_UPDATE) && !phase) || (state == S_LOAD)) && (index < 10'(TAPS));
  assign sweep_write = (state == S_UPDATE) && pipe[4];
  assign sweep_last = tap_write && (tap_index == 9'(TAPS - 1));
  assign issue = ((state == S_MAIN) && (index == 0)) || place_issue || sweep_read;
  assign load_request = load && !enable;
  assign finish_to_clear = restart_pending || restart;
  assign new_tap = saturate_tap(held_tap, correction);

  // NEXT STATE

  always_comb begin
    finish_state = S_IDLE;
    if (finish_to_clear) begin
      finish_state = S_CLEAR;
    end else if (enable) begin
      finish_state = S_ARMED;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      S_CLEAR: begin
        if (clear_last) begin
          if (load_pending || load_request) begin
            state_next = S_DELAYS;
          end else if (enable) begin
            state_next = S_ARMED;
          end else begin
            state_next = S_IDLE;
          end
        end
      end
      S_IDLE: begin
        if (restart) begin
          state_next = S_CLEAR;
        end else if (load_request) begin
          state_next = S_DELAYS;
        end else if (enable) begin
          state_next = S_ARMED;
        end
      end
      // A capture that completes in the cycle that ENABLE falls is kept.
      S_ARMED: begin
        if (capture_done) begin
          state_next = S_TRANSFORM;
        end else if (restart) begin
          state_next = S_CLEAR;
        end else if (load_request) begin
          state_next = S_DELAYS;
        end else if (!enable) begin
          state_next = S_IDLE;
        end
      end
      S_TRANSFORM: begin
        if (transform_done) begin
          state_next = S_MAIN;
        end
      end
      S_MAIN: begin
        if (main_ready) begin
          if (!placed) begin
            state_next = S_PLACE;
          end else if (accept) begin
            state_next = S_UPDATE;
          end else begin
            state_next = finish_state;
          end
        end
      end
      S_PLACE: begin
        if (pass_end && (pass == 3'(WINDOWS - 1))) begin
          state_next = S_DELAYS;
        end
      end
      S_UPDATE: begin
        if (sweep_last) begin
          state_next = S_SWAP;
        end
      end
      S_DELAYS: begin
        if (index == 10'(WINDOWS - 1)) begin
          state_next = S_LOAD;
        end
      end
      S_LOAD: begin
        if (sweep_last) begin
          state_next = S_SWAP;
        end
      end
      S_SWAP: begin
        if (swap_done) begin
          state_next = finish_state;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  assign load_start = (((state == S_IDLE) || ((state == S_ARMED) && !capture_done)) && !restart && load_request)
                      || (clear_last && (load_pending || load_request));
  assign next_busy = (state_next != S_IDLE) && (state_next != S_ARMED);

  // SEQUENCER

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= S_CLEAR;
      index <= '0;
      phase <= 1'b0;
      pipe <= '0;
      pass <= '0;
      restart_pending <= 1'b0;
      load_pending <= 1'b0;
      placing <= 1'b0;
      loading <= 1'b0;
      shift_amount <= '0;
    end else begin
      state <= state_next;

      if ((state_next != state) || pass_end) begin
        index <= '0;
      end else if ((state == S_CLEAR) || (state == S_DELAYS) || (state == S_LOAD)) begin
        index <= index + 1'b1;
      end else if (state == S_MAIN) begin
        index <= 10'd1;
      end else if ((state == S_PLACE) && (index <= 10'(LAST_PAIR))) begin
        index <= index + 1'b1;
      end else if ((state == S_UPDATE) && !phase) begin
        index <= index + 1'b1;
      end

      phase <= (state_next != state) ? 1'b0 : !phase;

      // The main tap read leaves the pipeline here, so that it never reaches the sweep stages.
      if (main_ready) begin
        pipe <= '0;
      end else begin
        pipe <= {pipe[5:0], issue};
      end

      if (state_next == S_PLACE && state != S_PLACE) begin
        pass <= '0;
      end else if (pass_end) begin
        pass <= pass + 1'b1;
      end

      if (state == S_CLEAR) begin
        restart_pending <= 1'b0;
      end else if (restart && next_busy) begin
        restart_pending <= 1'b1;
      end

      if ((state_next == S_CLEAR) && load_request) begin
        load_pending <= 1'b1;
      end else if (state_next != S_CLEAR) begin
        load_pending <= 1'b0;
      end

      if ((state == S_MAIN) && (state_next == S_PLACE)) begin
        placing <= 1'b1;
      end else if ((state == S_SWAP) && swap_done) begin
        placing <= 1'b0;
      end

      if (load_start) begin
        loading <= 1'b1;
      end else if ((state == S_SWAP) && swap_done) begin
        loading <= 1'b0;
      end

      // MU is taken when the update starts
      if ((state == S_TRANSFORM) && transform_done) begin
        shift_amount <= shift_for(exponent, 4'd0);
      end else if ((state == S_MAIN) && (state_next == S_UPDATE)) begin
        shift_amount <= shift_for(exponent, mu);
      end
    end
  end

  // EVENTS AND STATUS

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_arm <= 1'b0;
      capture_abandon <= 1'b0;
      transform_start <= 1'b0;
      swap_arm <= 1'b0;
      taps_clear <= 1'b0;
      busy <= 1'b0;
      clearing <= 1'b0;
      placed <= 1'b0;
      refused <= 1'b0;
      update_event <= 1'b0;
      refuse_event <= 1'b0;
      main_tap <= '0;
      cycle_count <= '0;
      update_cycles <= '0;
    end else begin
      capture_arm <= (state_next == S_ARMED);
      capture_abandon <= (state == S_ARMED) && (state_next != S_ARMED) && (state_next != S_TRANSFORM);
      transform_start <= (state == S_ARMED) && (state_next == S_TRANSFORM);
      swap_arm <= (state_next == S_SWAP);
      taps_clear <= (state == S_CLEAR) && (index == 0);
      busy <= next_busy;
      clearing <= (state_next == S_CLEAR);
      update_event <= (state == S_SWAP) && swap_done && !loading;
      refuse_event <= main_ready && placed && !accept;

      if (state == S_CLEAR) begin
        placed <= 1'b0;
      end else if ((state == S_SWAP) && swap_done && placing) begin
        placed <= 1'b1;
      end

      if (main_ready) begin
        main_tap <= correction;
        refused <= placed && !accept;
      end

      if ((state == S_ARMED) && capture_done) begin
        cycle_count <= 16'd1;
      end else if (busy && (cycle_count != 16'hFFFF)) begin
        cycle_count <= cycle_count + 1'b1;
      end

      if (sweep_last && !loading) begin
        update_cycles <= cycle_count;
      end
    end
  end

  // WINDOW DELAYS

  // Placement writes both copies. The delays in force change before the swap, but nothing reads them until it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        win_delay[w] <= 10'(FIRST_START + 32 * w);
        force_delay[w] <= 10'(FIRST_START + 32 * w);
      end
    end else begin
      if (win_delay_write && (32'(win_delay_index) < WINDOWS)) begin
        win_delay[win_delay_index[WINDOW_BITS-1:0]] <= win_delay_value;
      end
      if (load_start) begin
        for (int w = 0; w < WINDOWS; w++) begin
          force_delay[w] <= win_delay[w];
        end
      end
      if (pass_end) begin
        win_delay[pass[WINDOW_BITS-1:0]] <= best_start;
        force_delay[pass[WINDOW_BITS-1:0]] <= best_start;
      end
    end
  end

  // Selected by compare so that no read passes the end of the table when WINDOWS is not a power of two.
  always_comb begin
    window_delay = '0;
    delay_selected = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (32'(window_entry[7:5]) == w) begin
        window_delay = force_delay[w];
      end
      if (32'(index[2:0]) == w) begin
        delay_selected = force_delay[w];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_write <= 1'b0;
      delay_window <= '0;
      delay_value <= '0;
    end else begin
      delay_write <= (state == S_DELAYS);
      if (state == S_DELAYS) begin
        delay_window <= index[2:0];
        delay_value <= delay_selected;
      end
    end
  end

  // TAP STORE

  // The update writes an entry while the reads of the next three are already issued.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_select <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      memory_data <= '0;
    end else begin
      memory_select <= 1'b0;
      memory_write <= 1'b0;
      memory_data <= new_tap;
      if (state == S_CLEAR) begin
        memory_select <= 1'b1;
        memory_write <= 1'b1;
        memory_address <= index[8:0];
        memory_data <= '0;
      end else if (sweep_read) begin
        memory_select <= !placing;
        memory_address <= index[8:0];
      end else if (sweep_write) begin
        memory_select <= 1'b1;
        memory_write <= 1'b1;
        memory_address <= index[8:0] - 9'd3;
      end else if (host_serve) begin
        memory_select <= (host_address < 9'(TAPS));
        memory_write <= host_write;
        memory_address <= host_address;
        memory_data <= host_data;
      end
    end
  end

  gcr_sram_512x16 u_tap_store (
    .clk(clk),
    .select(memory_select),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_data),
    .read_data(memory_read_data)
  );

  // HOST ACCESS

  // A request that arrives during a clear waits for its end, so that it lands after the clear.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_pending <= 1'b0;
      host_write <= 1'b0;
      host_address <= '0;
      host_data <= '0;
      host_hit <= 1'b0;
      host_stage <= '0;
      table_ready <= 1'b0;
    end else begin
      if (table_valid) begin
        host_pending <= 1'b1;
        host_write <= table_write;
        host_address <= table_address;
        host_data <= table_write_data;
      end else if (host_serve) begin
        host_pending <= 1'b0;
      end
      if (host_serve) begin
        host_hit <= (host_address < 9'(TAPS));
      end
      host_stage <= {host_stage[0], host_serve};
      table_ready <= host_stage[1];
    end
  end

  assign table_read_data = host_hit ? memory_read_data : '0;

  // RESPONSE READ

  assign window_entry = index[7:0] - 8'(FIR_TAPS);

  always_comb begin
    if (index < 10'(FIR_TAPS)) begin
      response_index = 11'(FIR_RESPONSE) + 11'(index);
    end else begin
      response_index = 11'(window_delay) + 11'(window_entry[4:0]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      resp_read_enable <= 1'b0;
      resp_read_pair <= '0;
      response_parity <= 1'b0;
    end else begin
      resp_read_enable <= 1'b0;
      if ((state == S_MAIN) && (index == 0)) begin
        resp_read_enable <= 1'b1;
        resp_read_pair <= '0;
        response_parity <= 1'b0;
      end else if (place_issue) begin
        resp_read_enable <= 1'b1;
        resp_read_pair <= index;
      end else if (sweep_read && (state == S_UPDATE)) begin
        resp_read_enable <= 1'b1;
        resp_read_pair <= response_index[10:1];
        response_parity <= response_index[0];
      end
    end
  end

  // CLOCK GATES

  assign place_active = (state == S_PLACE);
  assign update_active = (state == S_MAIN) || (state == S_UPDATE) || (state == S_LOAD);

  gcr_clock_gate u_place_gate (
    .clk(clk),
    .enable(place_active),
    .test_enable(scan_en),
    .gated_clk(place_clk)
  );

  gcr_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_active),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  // UPDATE PIPELINE

  always_ff @(posedge update_clk or negedge reset_n) begin
    if (!reset_n) begin
      parity_delay <= '0;
      response <= '0;
      stored_tap <= '0;
      correction <= '0;
      held_tap <= '0;
    end else begin
      parity_delay <= {parity_delay[0], response_parity};
      if (state == S_LOAD) begin
        response <= '0;
      end else if (parity_delay[1]) begin
        response <= resp_data_odd;
      end else begin
        response <= resp_data_even;
      end
      // Placement loads zero taps, so that new delays never meet old taps.
      stored_tap <= placing ? '0 : memory_read_data;
      correction <= scale(response, shift_amount);
      held_tap <= stored_tap;
    end
  end

  // LANE LOAD

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tap_write <= 1'b0;
      tap_index <= '0;
      tap_value <= '0;
    end else begin
      tap_write <= pipe[5] && ((state == S_UPDATE) || (state == S_LOAD));
      if (pipe[5] && ((state == S_UPDATE) || (state == S_LOAD))) begin
        tap_value <= lane_tap(memory_data);
      end
      if (tap_write) begin
        tap_index <= tap_index + 1'b1;
      end else if ((state != S_UPDATE) && (state != S_LOAD)) begin
        tap_index <= '0;
      end
    end
  end

  // PLACEMENT

  assign tail_even = line_fill[4] ? line[LINE_PAIRS - 1][15:0] : '0;
  assign tail_odd = line_fill[4] ? line[LINE_PAIRS - 1][31:16] : '0;

  // A start is blocked when its span overlaps a window placed by an earlier pass. The flags are formed a cycle
  // ahead, for the start two above sum_start, which sum_start takes at the edge that registers them.
  always_comb begin
    logic signed [11:0] distance;
    next_blocked_odd = 1'b0;
    next_blocked_even = 1'b0;
    for (int k = 0; k < WINDOWS - 1; k++) begin
      distance = 12'(sum_start) - $signed({2'b00, force_delay[k]});
      if (3'(k) < pass) begin
        if ((distance >= -12'sd33) && (distance <= 12'sd29)) begin
          next_blocked_odd = 1'b1;
        end
        if ((distance >= -12'sd34) && (distance <= 12'sd28)) begin
          next_blocked_even = 1'b1;
        end
      end
    end
  end

  assign odd_ok = start_valid && !blocked_odd;
  assign even_ok = start_valid && !blocked_even;
  assign take_odd = odd_ok && (!even_ok || (sum_odd >= sum_even));

  always_ff @(posedge place_clk or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_even <= '0;
      magnitude_odd <= '0;
      for (int k = 0; k < LINE_PAIRS; k++) begin
        line[k] <= '0;
      end
      line_fill <= '0;
      delta_even <= '0;
      delta_odd <= '0;
      sum_even <= '0;
      sum_odd <= '0;
      sum_start <= '0;
      start_valid <= 1'b0;
      blocked_odd <= 1'b0;
      blocked_even <= 1'b0;
      pick_valid <= 1'b0;
      pick_score <= '0;
      pick_start <= '0;
      pick_even <= 1'b0;
      best_valid <= 1'b0;
      best_score <= '0;
      best_start <= '0;
    end else begin
      magnitude_even <= magnitude(resp_data_even);
      magnitude_odd <= magnitude(resp_data_odd);
      line[0] <= {magnitude_odd, magnitude_even};
      for (int k = 1; k < LINE_PAIRS; k++) begin
        line[k] <= line[k - 1];
      end

      delta_even <= $signed({1'b0, magnitude_even}) - $signed({1'b0, tail_even});
      delta_odd <= $signed({1'b0, magnitude_odd}) - $signed({1'b0, tail_odd});

      if (index == 0) begin
        line_fill <= '0;
      end else if (pipe[3] && !line_fill[4]) begin
        line_fill <= line_fill + 1'b1;
      end

      if (index == 0) begin
        sum_even <= '0;
        sum_start <= -11'sd31;
      end else if (pipe[4]) begin
        sum_even <= sum_even + 21'(delta_even) + 21'(delta_odd);
        sum_odd <= sum_even + 21'(delta_even);
        sum_start <= sum_start + 11'sd2;
        start_valid <= (sum_start >= 11'sd1);
        blocked_odd <= next_blocked_odd;
        blocked_even <= next_blocked_even;
      end

      pick_valid <= pipe[5] && (odd_ok || even_ok);
      pick_score <= take_odd ? sum_odd : sum_even;
      pick_start <= sum_start[9:0];
      pick_even <= !take_odd;

      if (index == 0) begin
        best_valid <= 1'b0;
      end else if (pick_valid && (!best_valid || (pick_score > best_score))) begin
        best_valid <= 1'b1;
        best_score <= pick_score;
        best_start <= pick_start + 10'(pick_even);
      end
    end
  end

endmodule
