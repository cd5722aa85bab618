// Capture unit that sums the reference line over the eight-field sign sequence.

module gcr_capture (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic out_strobe,
  input  logic [9:0] out_data,
  input  logic [2:0] out_flags,           // {ref_line, field_start, line_start}
  input  logic arm,
  input  logic abandon,
  input  logic [10:0] cap_offset,
  input  logic phase_write,
  input  logic [2:0] phase_value,
  output logic [2:0] phase,
  output logic field_event,
  output logic capture_done,
  output logic capture_discard,
  output logic capture_active,
  input  logic read_enable,
  input  logic [9:0] read_address,
  output logic [31:0] read_data
);

  typedef enum logic [1:0] {
    WAIT_REFERENCE,
    OFFSET,
    TAKING,
    COMPLETE
  } field_state_t;

  logic field_start;
  logic reference_start;

  assign field_start = out_strobe && out_flags[1];
  assign reference_start = out_strobe && out_flags[0] && out_flags[2];

  // SEQUENCE INDEX

  // The index and the field event run on the free clock because they follow
  // every field start, capture or not.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 3'd0;
      field_event <= 1'b0;
    end else begin
      field_event <= field_start;
      if (phase_write) begin
        phase <= phase_value;
      end else if (field_start) begin
        phase <= phase + 3'd1;
      end
    end
  end

  // Signs of the sequence: + - + - - + - +
  logic negative;

  assign negative = (phase == 3'd1) || (phase == 3'd3) || (phase == 3'd4) || (phase == 3'd6);

  // CLOCK GATE

  logic gated_clk;
  logic [1:0] read_pending;

  gcr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(arm || capture_active || capture_done || capture_discard || read_enable || (|read_pending)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // CAPTURE CONTROL

  field_state_t state;
  logic [2:0] field;
  logic [10:0] count;                     // offset still to run, or next sample index

  field_state_t state_next;
  logic [2:0] field_next;
  logic [10:0] count_next;
  logic active_next;
  logic discard_next;
  logic done_next;
  logic take;
  logic [10:0] sample_index;

  // Order within one cycle: abandon, a sequence index write, the field start,
  // then the sample itself. A second reference start in a field discards.
  always_comb begin
    state_next = state;
    field_next = field;
    count_next = count;
    active_next = capture_active;
    discard_next = 1'b0;
    done_next = 1'b0;
    take = 1'b0;
    sample_index = count;

    if (abandon) begin
      active_next = 1'b0;
    end

    if (active_next && phase_write) begin
      active_next = 1'b0;
      discard_next = 1'b1;
    end

    if (field_start) begin
      if (active_next) begin
        if (state == COMPLETE) begin
          field_next = field + 3'd1;
          state_next = WAIT_REFERENCE;
        end else begin
          active_next = 1'b0;
          discard_next = 1'b1;
        end
      end
      if (!active_next && arm && !abandon) begin
        active_next = 1'b1;
        field_next = 3'd0;
        state_next = WAIT_REFERENCE;
      end
    end

    if (active_next && out_strobe) begin
      if (reference_start && state_next != WAIT_REFERENCE) begin
        active_next = 1'b0;
        discard_next = 1'b1;
      end else if (reference_start && cap_offset != 11'd0) begin
        state_next = OFFSET;
        count_next = cap_offset;
      end else if (reference_start || (state_next == OFFSET && count == 11'd1)) begin
        take = 1'b1;
        sample_index = 11'd0;
      end else if (state_next == OFFSET) begin
        count_next = count - 11'd1;
      end else if (state_next == TAKING) begin
        take = 1'b1;
      end
    end

    if (take) begin
      count_next = sample_index + 11'd1;
      state_next = TAKING;
      if (sample_index == 11'd2047) begin
        state_next = COMPLETE;
        if (field_next == 3'd7) begin
          active_next = 1'b0;
          done_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_active <= 1'b0;
      capture_done <= 1'b0;
      capture_discard <= 1'b0;
      state <= WAIT_REFERENCE;
      field <= 3'd0;
      count <= 11'd0;
    end else begin
      capture_active <= active_next;
      capture_done <= done_next;
      capture_discard <= discard_next;
      state <= state_next;
      field <= field_next;
      count <= count_next;
    end
  end

  // ACCUMULATOR

  // Samples are added in pairs: the even sample reads the word, the odd one
  // writes both halves, so each word costs one read and one write per field.
  // Field 0 writes without reading.
  logic [9:0] even_sample;
  logic memory_select;
  logic memory_write;
  logic [9:0] memory_address;
  logic [31:0] memory_data;
  logic [31:0] previous;
  logic [15:0] even_extended;
  logic [15:0] odd_extended;
  logic [15:0] low_sum;
  logic [15:0] high_sum;

  assign previous = (field == 3'd0) ? 32'd0 : read_data;
  assign even_extended = {{6{even_sample[9]}}, even_sample};
  assign odd_extended = {{6{out_data[9]}}, out_data};
  assign low_sum = negative ? previous[15:0] - even_extended : previous[15:0] + even_extended;
  assign high_sum = negative ? previous[31:16] - odd_extended : previous[31:16] + odd_extended;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      memory_select <= 1'b0;
      memory_write <= 1'b0;
      read_pending <= 2'b00;
    end else begin
      if (take) begin
        memory_select <= sample_index[0] || (field_next != 3'd0);
        memory_write <= sample_index[0];
      end else begin
        memory_select <= read_enable;
        memory_write <= 1'b0;
      end
      read_pending <= {read_pending[0], read_enable};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      memory_address <= sample_index[10:1];
    end else begin
      memory_address <= read_address;
    end
    if (take && !sample_index[0]) begin
      even_sample <= out_data;
    end
    if (take && sample_index[0]) begin
      memory_data <= {high_sum, low_sum};
    end
  end

  gcr_sram_1024x32 u_memory (
    .clk(gated_clk),
    .select(memory_select),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_data),
    .read_data(read_data)
  );

endmodule
