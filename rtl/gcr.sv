// Ghost canceller top level, connecting the units.

module gcr #(
  parameter int LANES = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [9:0] vin_data,
  input  logic vin_strobe,
  input  logic vin_line_start,
  input  logic vin_field_start,
  input  logic vin_ref_line,
  output logic [9:0] vout_data,
  output logic vout_strobe,
  output logic vout_line_start,
  output logic vout_field_start,
  output logic vout_ref_line,
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,                       // ignored
  input  logic [3:0] hprot,                        // ignored
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq_update,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,                     // chains are stitched after the floorplan
  output logic [15:0] scan_out
);

  // VIDEO RESET
  logic reset_n;

  // INPUT SAMPLES
  logic in_strobe;
  logic [9:0] in_data;
  logic [2:0] in_flags;

  // FILTER OUTPUT AND BANK LOADING
  logic out_strobe;
  logic [9:0] out_data;
  logic [2:0] out_flags;
  logic out_saturated;
  logic tap_write;
  logic [8:0] tap_index;
  logic [13:0] tap_value;
  logic delay_write;
  logic [2:0] delay_window;
  logic [9:0] delay_value;
  logic taps_clear;
  logic swap_arm;
  logic swap_done;
  logic [79:0] delay_active;

  // CAPTURE
  logic capture_arm;
  logic capture_abandon;
  logic [2:0] phase;
  logic field_event;
  logic capture_done;
  logic capture_discard;
  logic cap_read_enable;
  logic [9:0] cap_read_address;
  logic [31:0] cap_read_data;

  // TRANSFORM
  logic transform_start;
  logic transform_done;
  logic [3:0] exponent_forward;
  logic [3:0] exponent_inverse;
  logic fft_saturated;
  logic resp_read_enable;
  logic [9:0] resp_read_pair;
  logic [15:0] resp_data_even;
  logic [15:0] resp_data_odd;

  // SOLVER STATUS
  logic busy;
  logic placed;
  logic refused;
  logic clearing;
  logic update_event;
  logic refuse_event;
  logic [17:0] main_tap;
  logic [15:0] update_cycles;

  // HOST CONTROLS
  logic enable;
  logic restart;
  logic load;
  logic [3:0] mu;
  logic [10:0] cap_offset;
  logic [4:0] spec_shift;
  logic phase_write;
  logic [2:0] phase_value;
  logic win_delay_write;
  logic [2:0] win_delay_index;
  logic [9:0] win_delay_value;

  // TABLE PORT
  logic transform_table_valid;
  logic solver_table_valid;
  logic table_write;
  logic table_select;
  logic [10:0] table_address;
  logic [31:0] table_write_data;
  logic [31:0] transform_table_read_data;
  logic transform_table_ready;
  logic [15:0] solver_table_read_data;
  logic solver_table_ready;

  gcr_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n)
  );

  gcr_video_in u_video_in (
    .clk(clk),
    .reset_n(reset_n),
    .vin_data(vin_data),
    .vin_strobe(vin_strobe),
    .vin_line_start(vin_line_start),
    .vin_field_start(vin_field_start),
    .vin_ref_line(vin_ref_line),
    .in_strobe(in_strobe),
    .in_data(in_data),
    .in_flags(in_flags)
  );

  gcr_filter #(
    .LANES(LANES)
  ) u_filter (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_strobe(in_strobe),
    .in_data(in_data),
    .in_flags(in_flags),
    .vout_strobe(vout_strobe),
    .vout_data(vout_data),
    .vout_line_start(vout_line_start),
    .vout_field_start(vout_field_start),
    .vout_ref_line(vout_ref_line),
    .out_strobe(out_strobe),
    .out_data(out_data),
    .out_flags(out_flags),
    .out_saturated(out_saturated),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_value(tap_value),
    .delay_write(delay_write),
    .delay_window(delay_window),
    .delay_value(delay_value),
    .taps_clear(taps_clear),
    .swap_arm(swap_arm),
    .swap_done(swap_done),
    .delay_active(delay_active)
  );

  gcr_capture u_capture (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .out_strobe(out_strobe),
    .out_data(out_data),
    .out_flags(out_flags),
    .arm(capture_arm),
    .abandon(capture_abandon),
    .cap_offset(cap_offset),
    .phase_write(phase_write),
    .phase_value(phase_value),
    .phase(phase),
    .field_event(field_event),
    .capture_done(capture_done),
    .capture_discard(capture_discard),
    .capture_active(),
    .read_enable(cap_read_enable),
    .read_address(cap_read_address),
    .read_data(cap_read_data)
  );

  gcr_transform u_transform (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(transform_start),
    .spec_shift(spec_shift),
    .done(transform_done),
    .busy(),
    .exponent_forward(exponent_forward),
    .exponent_inverse(exponent_inverse),
    .fft_saturated(fft_saturated),
    .cap_read_enable(cap_read_enable),
    .cap_read_address(cap_read_address),
    .cap_read_data(cap_read_data),
    .resp_read_enable(resp_read_enable),
    .resp_read_pair(resp_read_pair),
    .resp_data_even(resp_data_even),
    .resp_data_odd(resp_data_odd),
    .table_valid(transform_table_valid),
    .table_write(table_write),
    .table_select(table_select),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(transform_table_read_data),
    .table_ready(transform_table_ready)
  );

  gcr_solver #(
    .LANES(LANES)
  ) u_solver (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .enable(enable),
    .restart(restart),
    .load(load),
    .mu(mu),
    .capture_arm(capture_arm),
    .capture_abandon(capture_abandon),
    .capture_done(capture_done),
    .capture_discard(capture_discard),
    .transform_start(transform_start),
    .transform_done(transform_done),
    .exponent_forward(exponent_forward),
    .exponent_inverse(exponent_inverse),
    .resp_read_enable(resp_read_enable),
    .resp_read_pair(resp_read_pair),
    .resp_data_even(resp_data_even),
    .resp_data_odd(resp_data_odd),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_value(tap_value),
    .delay_write(delay_write),
    .delay_window(delay_window),
    .delay_value(delay_value),
    .taps_clear(taps_clear),
    .swap_arm(swap_arm),
    .swap_done(swap_done),
    .win_delay_write(win_delay_write),
    .win_delay_index(win_delay_index),
    .win_delay_value(win_delay_value),
    .table_valid(solver_table_valid),
    .table_write(table_write),
    .table_address(table_address[8:0]),
    .table_write_data(table_write_data[15:0]),
    .table_read_data(solver_table_read_data),
    .table_ready(solver_table_ready),
    .busy(busy),
    .placed(placed),
    .refused(refused),
    .clearing(clearing),
    .update_event(update_event),
    .refuse_event(refuse_event),
    .main_tap(main_tap),
    .update_cycles(update_cycles)
  );

  gcr_host #(
    .LANES(LANES)
  ) u_host (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq_update(irq_update),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset_n(reset_n),
    .enable(enable),
    .restart(restart),
    .load(load),
    .mu(mu),
    .cap_offset(cap_offset),
    .spec_shift(spec_shift),
    .phase_write(phase_write),
    .phase_value(phase_value),
    .phase(phase),
    .win_delay_write(win_delay_write),
    .win_delay_index(win_delay_index),
    .win_delay_value(win_delay_value),
    .delay_active(delay_active),
    .transform_table_valid(transform_table_valid),
    .solver_table_valid(solver_table_valid),
    .table_write(table_write),
    .table_select(table_select),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .transform_table_read_data(transform_table_read_data),
    .transform_table_ready(transform_table_ready),
    .solver_table_read_data(solver_table_read_data),
    .solver_table_ready(solver_table_ready),
    .busy(busy),
    .placed(placed),
    .refused(refused),
    .clearing(clearing),
    .fft_saturated(fft_saturated),
    .exponent_forward(exponent_forward),
    .exponent_inverse(exponent_inverse),
    .main_tap(main_tap),
    .update_cycles(update_cycles),
    .capture_discard(capture_discard),
    .refuse_event(refuse_event),
    .update_event(update_event),
    .field_event(field_event),
    .out_saturated(out_saturated)
  );

  // Scan chains replace this tie when they are stitched after the floorplan.
  assign scan_out = '0;

endmodule
