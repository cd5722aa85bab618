// Transform engine that turns the capture into the residual echo response.

module gcr_transform (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic start,
  input  logic [4:0] spec_shift,
  output logic done,
  output logic busy,
  output logic [3:0] exponent_forward,
  output logic [3:0] exponent_inverse,
  output logic fft_saturated,
  output logic cap_read_enable,
  output logic [9:0] cap_read_address,
  input  logic [31:0] cap_read_data,
  input  logic resp_read_enable,
  input  logic [9:0] resp_read_pair,
  output logic [15:0] resp_data_even,
  output logic [15:0] resp_data_odd,
  input  logic table_valid,
  input  logic table_write,
  input  logic table_select,
  input  logic [10:0] table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data,
  output logic table_ready
);

  typedef enum logic [1:0] {
    LOAD,
    FORWARD,
    PRODUCT,
    INVERSE
  } pass_t;

  // CLOCK GATE

  logic gated_clk;
  logic gate_enable;
  logic [2:0] table_pending;
  logic resp_pending;

  gcr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign gate_enable = busy || start || done || table_valid || (|table_pending) || resp_read_enable || resp_pending;

  // ADDRESS MAPPING

  // A point n lies in bank ^n at word n[10:1], so the two points of any
  // butterfly, which differ in one bit, always lie in different banks.
  function automatic logic [9:0] reverse10(input logic [9:0] value);
    logic [9:0] reversed;
    for (int i = 0; i < 10; i++) begin
      reversed[i] = value[9 - i];
    end
    return reversed;
  endfunction

  function automatic logic [10:0] insert_zero(input logic [9:0] index, input logic [3:0] stage);
    logic [10:0] wide;
    logic [10:0] point;
    wide = {1'b0, index};
    point[0] = (stage == 4'd0) ? 1'b0 : wide[0];
    for (int n = 1; n < 11; n++) begin
      if (n < 32'(stage)) begin
        point[n] = wide[n];
      end else if (n == 32'(stage)) begin
        point[n] = 1'b0;
      end else begin
        point[n] = wide[n - 1];
      end
    end
    return point;
  endfunction

  // {first bank, first word, second word} of operation index in a pass. The
  // load and the response read share the bit-reversed pair mapping.
  function automatic logic [20:0] pair_words(input pass_t pass, input logic [3:0] stage, input logic [9:0] index);
    logic [10:0] lower;
    logic [10:0] upper;
    logic [9:0] reversed;
    lower = insert_zero(index, stage);
    upper = lower | (11'd1 << stage);
    reversed = reverse10(index);
    case (pass)
      LOAD: return {^index, 1'b0, reversed[9:1], 1'b1, reversed[9:1]};
      PRODUCT: return {^index, index, index};
      default: return {^index, lower[10:1], upper[10:1]};
    endcase
  endfunction

  // PASS SEQUENCER

  pass_t pass;
  logic [3:0] stage;
  logic [9:0] issue_count;
  logic issuing;
  logic issue_slot;
  logic [9:0] write_count;
  logic halve;
  logic [4:0] shift_used;
  logic peak_seen;
  logic [3:0] count_forward;
  logic [3:0] count_inverse;
  logic pass_begin;
  logic pass_settle;
  logic last_write;

  logic issue_now;
  logic write_now;
  logic write_last;
  logic final_pass;

  logic [2:0] load_pending;
  logic result_valid;
  logic result_saturated;
  logic [31:0] result_first;
  logic [31:0] result_second;

  assign issue_now = issuing && (pass == LOAD || issue_slot);
  assign write_now = (pass == LOAD) ? load_pending[2] : result_valid;
  assign write_last = write_now && (write_count == 10'd1023);
  assign final_pass = (pass == INVERSE) && (stage == 4'd0);

  // A pass starts reading only after the previous pass has written its last
  // word, so no read of a stage can meet a pending write of the one before.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= LOAD;
      stage <= 4'd0;
      issue_count <= 10'd0;
      issuing <= 1'b0;
      issue_slot <= 1'b0;
      write_count <= 10'd0;
      pass_begin <= 1'b0;
      pass_settle <= 1'b0;
      last_write <= 1'b0;
    end else begin
      done <= 1'b0;
      pass_begin <= write_last && !final_pass;
      pass_settle <= pass_begin;
      last_write <= write_last && final_pass;

      if (start && !busy) begin
        busy <= 1'b1;
        pass <= LOAD;
        stage <= 4'd0;
        issuing <= 1'b1;
        issue_slot <= 1'b1;
        issue_count <= 10'd0;
        write_count <= 10'd0;
      end

      if (issue_now) begin
        issue_count <= issue_count + 10'd1;
        if (issue_count == 10'd1023) begin
          issuing <= 1'b0;
        end
      end
      if (issuing) begin
        issue_slot <= !issue_slot;
      end

      if (write_now) begin
        write_count <= write_count + 10'd1;
      end

      if (write_last) begin
        issuing <= !final_pass;
        issue_slot <= 1'b1;
        issue_count <= 10'd0;
        case (pass)
          LOAD: begin
            pass <= FORWARD;
            stage <= 4'd0;
          end
          FORWARD: begin
            if (stage == 4'd10) begin
              pass <= PRODUCT;
            end else begin
              stage <= stage + 4'd1;
            end
          end
          PRODUCT: begin
            pass <= INVERSE;
            stage <= 4'd10;
          end
          INVERSE: begin
            if (!final_pass) begin
              stage <= stage - 4'd1;
            end
          end
        endcase
      end

      if (last_write) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // BLOCK EXPONENT

  logic [1:0] bank_write_peak;

  // The halving decision is taken one cycle after the next pass starts, when
  // the peak already holds the last write of the previous pass. The first
  // halving output comes six cycles later.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      halve <= 1'b0;
      peak_seen <= 1'b0;
      count_forward <= 4'd0;
      count_inverse <= 4'd0;
      exponent_forward <= 4'd0;
      exponent_inverse <= 4'd0;
      fft_saturated <= 1'b0;
      shift_used <= 5'd0;
    end else begin
      if (start && !busy) begin
        halve <= 1'b0;
        peak_seen <= 1'b0;
        count_forward <= 4'd0;
        count_inverse <= 4'd0;
      end else if (pass_settle) begin
        halve <= peak_seen && (pass != PRODUCT);
        peak_seen <= 1'b0;
        if (peak_seen && pass == FORWARD) begin
          count_forward <= count_forward + 4'd1;
        end
        if (peak_seen && pass == INVERSE) begin
          count_inverse <= count_inverse + 4'd1;
        end
      end else if (|bank_write_peak) begin
        peak_seen <= 1'b1;
      end

      if (write_last && pass == FORWARD && stage == 4'd10) begin
        shift_used <= spec_shift;
      end

      if (result_valid && result_saturated) begin
        fft_saturated <= 1'b1;
      end

      if (last_write) begin
        exponent_forward <= count_forward;
        exponent_inverse <= count_inverse;
      end
    end
  end

  // READ ISSUE

  logic [20:0] issue_words;
  logic [20:0] write_words;
  logic [9:0] twiddle_index;
  logic [3:0] issue_valid;                // bit 2: read data at the macro register
  logic [3:0] issue_first_bank;
  logic [2:0] issue_rotate;

  assign issue_words = pair_words(pass, stage, issue_count);
  assign write_words = pair_words(pass, stage, write_count);
  assign twiddle_index = 10'({issue_count, 10'd0} >> stage);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      cap_read_enable <= 1'b0;
      load_pending <= 3'd0;
      issue_valid <= 4'd0;
    end else begin
      cap_read_enable <= issue_now && (pass == LOAD);
      load_pending <= {load_pending[1:0], cap_read_enable};
      issue_valid <= {issue_valid[2:0], issue_now && (pass != LOAD)};
    end
  end

  always_ff @(posedge gated_clk) begin
    cap_read_address <= issue_count;
    issue_first_bank <= {issue_first_bank[2:0], issue_words[20]};
    issue_rotate <= {issue_rotate[1:0], twiddle_index[9]};
  end

  // BANKS

  logic [1:0] bank_select;
  logic [1:0] bank_write;
  logic [9:0] bank_address [2];
  logic [31:0] bank_data [2];
  logic [31:0] bank_read_data [2];
  logic [1:0] bank_select_q;
  logic [1:0] bank_write_q;
  logic [9:0] bank_address_q [2];
  logic [31:0] bank_data_q [2];

  logic [31:0] load_first;
  logic [31:0] load_second;
  logic [31:0] write_first;
  logic [31:0] write_second;
  logic write_swap;
  logic issue_swap;

  assign load_first = {16'd0, cap_read_data[15:0]};
  assign load_second = {16'd0, cap_read_data[31:16]};
  assign write_first = (pass == LOAD) ? load_first : result_first;
  assign write_second = (pass == LOAD) ? load_second : result_second;
  assign write_swap = write_words[20];
  assign issue_swap = issue_words[20];

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_select_q <= 2'b00;
      bank_write_q <= 2'b00;
    end else begin
      bank_select_q <= {2{write_now || (issue_now && pass != LOAD)}};
      bank_write_q <= {2{write_now}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_now) begin
      bank_address_q[0] <= write_swap ? write_words[9:0] : write_words[19:10];
      bank_address_q[1] <= write_swap ? write_words[19:10] : write_words[9:0];
      bank_data_q[0] <= write_swap ? write_second : write_first;
      bank_data_q[1] <= write_swap ? write_first : write_second;
    end else begin
      bank_address_q[0] <= issue_swap ? issue_words[9:0] : issue_words[19:10];
      bank_address_q[1] <= issue_swap ? issue_words[19:10] : issue_words[9:0];
    end
  end

  // Outside a transform the response read goes straight to the macro inputs,
  // which keeps the read latency of that port at two cycles.
  logic [20:0] resp_words;
  logic [1:0] resp_first_bank;

  assign resp_words = pair_words(LOAD, 4'd0, resp_read_pair);

  always_comb begin
    if (busy) begin
      bank_select = bank_select_q;
      bank_write = bank_write_q;
      bank_address[0] = bank_address_q[0];
      bank_address[1] = bank_address_q[1];
    end else begin
      bank_select = {2{resp_read_enable}};
      bank_write = 2'b00;
      bank_address[0] = resp_words[20] ? resp_words[9:0] : resp_words[19:10];
      bank_address[1] = resp_words[20] ? resp_words[19:10] : resp_words[9:0];
    end
    bank_data[0] = bank_data_q[0];
    bank_data[1] = bank_data_q[1];
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    gcr_sram_1024x32 u_bank (
      .clk(gated_clk),
      .select(bank_select[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_data[b]),
      .read_data(bank_read_data[b])
    );
  end

  function automatic logic above_half(input logic [15:0] value);
    return (!value[15] && value[14] && (|value[13:0])) || (value[15] && !value[14]);
  endfunction

  for (genvar b = 0; b < 2; b++) begin : g_peak
    assign bank_write_peak[b] = bank_write_q[b] && (above_half(bank_data_q[b][15:0]) || above_half(bank_data_q[b][31:16]));
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      resp_pending <= 1'b0;
    end else begin
      resp_pending <= resp_read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    resp_first_bank <= {resp_first_bank[0], resp_words[20]};
  end

  assign resp_data_even = resp_first_bank[1] ? bank_read_data[1][15:0] : bank_read_data[0][15:0];
  assign resp_data_odd = resp_first_bank[1] ? bank_read_data[0][15:0] : bank_read_data[1][15:0];

  // TWIDDLES AND SPECTRUM

  logic twiddle_select;
  logic twiddle_write;
  logic [8:0] twiddle_address;
  logic [31:0] twiddle_data;
  logic [31:0] twiddle_read_data;
  logic spectrum_select;
  logic spectrum_write;
  logic [9:0] spectrum_address;
  logic [31:0] spectrum_data;
  logic spectrum_mask_low;
  logic spectrum_mask_high;
  logic [63:0] spectrum_read_data;
  logic table_twiddle_q;
  logic table_high_q;

  // The host port answers twiddle entries past 511 itself and refuses tables
  // while busy, so every access that arrives here is performed.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      twiddle_select <= 1'b0;
      twiddle_write <= 1'b0;
      spectrum_select <= 1'b0;
      spectrum_write <= 1'b0;
      table_pending <= 3'd0;
    end else begin
      if (busy) begin
        twiddle_select <= issue_now && (pass == FORWARD || pass == INVERSE);
        twiddle_write <= 1'b0;
        spectrum_select <= issue_now && (pass == PRODUCT);
        spectrum_write <= 1'b0;
      end else begin
        twiddle_select <= table_valid && table_select;
        twiddle_write <= table_write;
        spectrum_select <= table_valid && !table_select;
        spectrum_write <= table_write;
      end
      table_pending <= {table_pending[1:0], table_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (busy) begin
      twiddle_address <= twiddle_index[8:0];
      spectrum_address <= issue_count;
    end else if (table_valid) begin
      twiddle_address <= table_address[8:0];
      twiddle_data <= table_write_data;
      spectrum_address <= table_address[10:1];
      spectrum_data <= table_write_data;
      spectrum_mask_low <= !table_address[0];
      spectrum_mask_high <= table_address[0];
      table_twiddle_q <= table_select;
      table_high_q <= table_address[0];
    end
  end

  gcr_sram_512x32 u_twiddle (
    .clk(gated_clk),
    .select(twiddle_select),
    .write(twiddle_write),
    .address(twiddle_address),
    .write_data(twiddle_data),
    .read_data(twiddle_read_data)
  );

  gcr_sram_1024x64 u_spectrum (
    .clk(gated_clk),
    .select(spectrum_select),
    .write(spectrum_write),
    .address(spectrum_address),
    .write_data({spectrum_data, spectrum_data}),
    .write_mask({{32{spectrum_mask_high}}, {32{spectrum_mask_low}}}),
    .read_data(spectrum_read_data)
  );

  assign table_ready = table_pending[2];

  always_comb begin
    if (table_twiddle_q) begin
      table_read_data = twiddle_read_data;
    end else if (table_high_q) begin
      table_read_data = spectrum_read_data[63:32];
    end else begin
      table_read_data = spectrum_read_data[31:0];
    end
  end

  // BUTTERFLY

  logic operand_valid;
  logic operand_second;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_w;
  logic b_bank;

  // A product pair is read once and fed to the multiplier over two cycles,
  // the even bin first, while the macro outputs hold.
  always_comb begin
    operand_second = (pass == PRODUCT) && issue_valid[3];
    operand_valid = issue_valid[2] || operand_second;
    if (operand_second) begin
      b_bank = !issue_first_bank[3];
    end else if (pass == PRODUCT) begin
      b_bank = issue_first_bank[2];
    end else begin
      b_bank = !issue_first_bank[2];
    end
    operand_a = issue_first_bank[2] ? bank_read_data[1] : bank_read_data[0];
    operand_b = b_bank ? bank_read_data[1] : bank_read_data[0];
    if (pass != PRODUCT) begin
      operand_w = twiddle_read_data;
    end else if (operand_second) begin
      operand_w = spectrum_read_data[63:32];
    end else begin
      operand_w = spectrum_read_data[31:0];
    end
  end

  gcr_butterfly u_butterfly (
    .clk(gated_clk),
    .reset_n(reset_n),
    .inverse(pass == INVERSE),
    .product(pass == PRODUCT),
    .halve(halve),
    .spec_shift(shift_used),
    .operand_valid(operand_valid),
    .operand_second(operand_second),
    .rotate(issue_rotate[2]),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_w(operand_w),
    .result_valid(result_valid),
    .result_saturated(result_saturated),
    .result_first(result_first),
    .result_second(result_second)
  );

endmodule
