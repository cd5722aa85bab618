// Event counter kept in Gray code and copied bit by bit into another clock domain.

module gcr_gray_sync #(
  parameter int WIDTH = 16,
  parameter int STAGES = 3
) (
  input  logic source_clk,
  input  logic source_reset_n,
  input  logic increment,
  input  logic destination_clk,
  input  logic destination_reset_n,
  input  logic hold,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] source_gray;
  logic [WIDTH-1:0] source_binary;
  logic [WIDTH-1:0] next_binary;
  logic [WIDTH-1:0] synchronized_gray;
  logic [WIDTH-1:0] synchronized_binary;

  // SOURCE COUNTER
  always_comb begin
    source_binary[WIDTH-1] = source_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      source_binary[i] = source_binary[i+1] ^ source_gray[i];
    end
  end

  assign next_binary = source_binary + 1'b1;

  // The synchronizers read this register directly, so one bit at most changes per increment.
  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      source_gray <= '0;
    end else if (increment) begin
      source_gray <= next_binary ^ (next_binary >> 1);
    end
  end

  // BIT SYNCHRONIZERS
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    gcr_sync #(
      .STAGES(STAGES),
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(destination_clk),
      .reset_n(destination_reset_n),
      .d(source_gray[i]),
      .q(synchronized_gray[i])
    );
  end

  // DESTINATION COPY
  always_comb begin
    synchronized_binary[WIDTH-1] = synchronized_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      synchronized_binary[i] = synchronized_binary[i+1] ^ synchronized_gray[i];
    end
  end

  always_ff @(posedge destination_clk or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      count <= '0;
    end else if (!hold) begin
      count <= synchronized_binary;
    end
  end

endmodule
