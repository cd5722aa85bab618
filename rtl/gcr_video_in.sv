// Input register of the video port, with each flag kept only alongside its strobe.

module gcr_video_in (
  input  logic clk,
  input  logic reset_n,
  input  logic [9:0] vin_data,
  input  logic vin_strobe,
  input  logic vin_line_start,
  input  logic vin_field_start,
  input  logic vin_ref_line,
  output logic in_strobe,
  output logic [9:0] in_data,
  output logic [2:0] in_flags     // {ref_line, field_start, line_start}
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_strobe <= 1'b0;
      in_data <= '0;
      in_flags <= '0;
    end else begin
      in_strobe <= vin_strobe;
      in_data <= vin_data;
      in_flags <= {vin_ref_line, vin_field_start, vin_line_start} & {3{vin_strobe}};
    end
  end

endmodule
