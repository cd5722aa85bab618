// Multiplier lane with eight data registers, active and shadow tap banks and a two-stage multiplier.

module gcr_lane #(
  parameter int INDEX = 0,          // lane number, compared with the upper tap index bits
  parameter int DATA_WIDTH = 12,    // 10 for input samples, 12 for history
  parameter bit FIR = 1'b0          // position 0 reads the chain input instead of register 0
) (
  input  logic clk,
  input  logic data_clk,            // gated, once per frame
  input  logic active_clk,          // gated, bank swap
  input  logic shadow_clk,          // gated, tap loads
  input  logic reset_n,
  input  logic [DATA_WIDTH-1:0] data_in,
  output logic [DATA_WIDTH-1:0] data_out,
  input  logic [7:0] lane_select,   // one-hot operand position
  input  logic [7:0] shadow_position,
  input  logic [5:0] shadow_lane,
  input  logic shadow_all,
  input  logic [13:0] shadow_value,
  output logic [25:0] product
);

  // DATA REGISTERS

  logic [7:0][DATA_WIDTH-1:0] data;

  always_ff @(posedge data_clk or negedge reset_n) begin
    if (!reset_n) begin
      data <= '0;
    end else begin
      data <= {data[6:0], data_in};
    end
  end

  assign data_out = data[7];

  // Operand p multiplies tap 8 * lane + p of the tap store.
  logic [7:0][DATA_WIDTH-1:0] operand;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (FIR) begin
        operand[p] = (p == 0) ? data_in : data[(p + 7) % 8];
      end else begin
        operand[p] = data[p];
      end
    end
  end

  // SHADOW BANK

  logic lane_hit;
  logic [7:0][13:0] shadow;

  assign lane_hit = shadow_all | (shadow_lane == 6'(INDEX));

  for (genvar p = 0; p < 8; p++) begin : g_shadow
    logic [13:0] shadow_tap;

    always_ff @(posedge shadow_clk or negedge reset_n) begin
      if (!reset_n) begin
        shadow_tap <= '0;
      end else if (shadow_position[p] & lane_hit) begin
        shadow_tap <= shadow_value;
      end
    end

    assign shadow[p] = shadow_tap;
  end

  // ACTIVE BANK

  logic [7:0][13:0] active;

  always_ff @(posedge active_clk or negedge reset_n) begin
    if (!reset_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  // OPERAND SELECT

  // Each operand bit is an AND-OR over the one-hot select bits, which come straight from the filter's
  // registers. A decoder here would be shared between lanes by synthesis and stand between those
  // registers and the whole array.
  logic [DATA_WIDTH-1:0] data_selected;
  logic [13:0] tap_selected;
  logic signed [DATA_WIDTH-1:0] operand_data;
  logic signed [13:0] operand_tap;

  always_comb begin
    data_selected = '0;
    tap_selected = '0;
    for (int p = 0; p < 8; p++) begin
      data_selected = data_selected | (operand[p] & {DATA_WIDTH{lane_select[p]}});
      tap_selected = tap_selected | (active[p] & {14{lane_select[p]}});
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_data <= '0;
      operand_tap <= '0;
    end else begin
      operand_data <= data_selected;
      operand_tap <= tap_selected;
    end
  end

  // MULTIPLIER

  // The first stage multiplies by the upper nine tap bits and holds the lower five for the second,
  // which adds that smaller product to the first. Both stages then reduce about five rows.
  logic signed [DATA_WIDTH+8:0] partial_high;
  logic signed [DATA_WIDTH-1:0] held_data;
  logic [4:0] held_tap_low;
  logic signed [DATA_WIDTH+13:0] high_term;
  logic signed [DATA_WIDTH+13:0] low_term;
  logic signed [DATA_WIDTH+13:0] lane_product;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partial_high <= '0;
      held_data <= '0;
      held_tap_low <= '0;
    end else begin
      partial_high <= operand_data * $signed(operand_tap[13:5]);
      held_data <= operand_data;
      held_tap_low <= operand_tap[4:0];
    end
  end

  assign high_term = {partial_high, 5'd0};
  assign low_term = held_data * $signed({1'b0, held_tap_low});

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_product <= '0;
    end else begin
      lane_product <= high_term + low_term;
    end
  end

  // Input samples enter the product as 4x, so the FIR lanes append two zero bits.
  if (FIR) begin : g_fir_product
    assign product = {lane_product, 2'b00};
  end else begin : g_window_product
    assign product = lane_product;
  end

endmodule
