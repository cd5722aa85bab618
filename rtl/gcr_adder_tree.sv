// Three-stage pipelined sum of all lane products, modulo 2^30.

module gcr_adder_tree #(
  parameter int LANES = 32
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [LANES-1:0][25:0] products,
  output logic [29:0] sum
);

  // The first stage adds groups of the cube root of LANES, rounded up, and the second groups of the
  // square root of what is left, so that the third stage adds no more operands than the others.
  function automatic int root_up(int count, int power);
    int root;
    root = 0;
    for (int g = 8; g >= 1; g--) begin
      if (g ** power >= count) begin
        root = g;
      end
    end
    return root;
  endfunction

  localparam int FIRST_GROUP = root_up(LANES, 3);
  localparam int FIRST_COUNT = (LANES + FIRST_GROUP - 1) / FIRST_GROUP;
  localparam int SECOND_GROUP = root_up(FIRST_COUNT, 2);
  localparam int SECOND_COUNT = (FIRST_COUNT + SECOND_GROUP - 1) / SECOND_GROUP;
  localparam int FIRST_WIDTH = 26 + $clog2(FIRST_GROUP);
  localparam int SECOND_WIDTH = (FIRST_WIDTH + $clog2(SECOND_GROUP) > 30) ? 30 : FIRST_WIDTH + $clog2(SECOND_GROUP);

  // FIRST STAGE

  logic signed [FIRST_WIDTH-1:0] first_next [FIRST_COUNT];
  logic signed [FIRST_WIDTH-1:0] first_sum [FIRST_COUNT];

  always_comb begin
    for (int k = 0; k < FIRST_COUNT; k++) begin
      first_next[k] = '0;
      for (int l = k * FIRST_GROUP; l < (k + 1) * FIRST_GROUP; l++) begin
        if (l < LANES) begin
          first_next[k] = first_next[k] + FIRST_WIDTH'($signed(products[l]));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < FIRST_COUNT; k++) begin
        first_sum[k] <= '0;
      end
    end else begin
      for (int k = 0; k < FIRST_COUNT; k++) begin
        first_sum[k] <= first_next[k];
      end
    end
  end

  // SECOND STAGE

  logic signed [SECOND_WIDTH-1:0] second_next [SECOND_COUNT];
  logic signed [SECOND_WIDTH-1:0] second_sum [SECOND_COUNT];

  always_comb begin
    for (int k = 0; k < SECOND_COUNT; k++) begin
      second_next[k] = '0;
      for (int l = k * SECOND_GROUP; l < (k + 1) * SECOND_GROUP; l++) begin
        if (l < FIRST_COUNT) begin
          second_next[k] = second_next[k] + SECOND_WIDTH'(first_sum[l]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < SECOND_COUNT; k++) begin
        second_sum[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SECOND_COUNT; k++) begin
        second_sum[k] <= second_next[k];
      end
    end
  end

  // THIRD STAGE

  logic signed [29:0] third_next;

  always_comb begin
    third_next = '0;
    for (int k = 0; k < SECOND_COUNT; k++) begin
      third_next = third_next + 30'(second_sum[k]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum <= '0;
    end else begin
      sum <= third_next;
    end
  end

endmodule
