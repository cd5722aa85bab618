// Shifts a marked pattern through every scan chain of the layout netlist and checks that it comes out intact.

module gcr_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The top module and its chain count come from the command line.
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int INDEX_BITS = CHAINS > 1 ? $clog2(CHAINS) : 1;
  localparam int MARKER_BITS = INDEX_BITS + 1;
  localparam real QUARTER_PERIOD = 10.0;

  // TEST PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // FUNCTIONAL PORTS, HELD
  logic [9:0] vin_data = '0;
  logic vin_strobe = 1'b0;
  logic vin_line_start = 1'b0;
  logic vin_field_start = 1'b0;
  logic vin_ref_line = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = '0;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [9:0] vout_data;
  wire vout_strobe;
  wire vout_line_start;
  wire vout_field_start;
  wire vout_ref_line;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq_update;

  `SCAN_TOP dut (.*);

  // STREAM
  // Every chain starts with a marker (a one, then its own index, most significant first) and continues with
  // alternating ones and zeros.
  function automatic logic stream_bit(int chain, int position);
    if (position == 0) begin
      return 1'b1;
    end
    if (position < MARKER_BITS) begin
      return chain[MARKER_BITS - 1 - position];
    end
    return position[0];
  endfunction

  int reported[CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] history[];

  // Counted by the checkers bound into the cells
  int scan_flops = 0;
  int flop_faults = 0;
  int other_registers = 0;

  function automatic logic marker_at(int chain, int cycle);
    for (int position = 0; position < MARKER_BITS; position++) begin
      if (history[cycle + position][chain] !== stream_bit(chain, position)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    bit failed;
    int flops;

    // REPORTED LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), reported[chain]) || reported[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no reported length for chain %0d", chain);
      end
      longest = reported[chain] > longest ? reported[chain] : longest;
    end
    if ($value$plusargs($sformatf("length%0d=%%d", CHAINS), flops)) begin
      $fatal(1, "SCAN FAIL: a length is reported for chain %0d, beyond the %0d chains given", CHAINS, CHAINS);
    end

    // SHIFT
    // The longest chain is filled once with the pattern and emptied again, so every flop of every chain
    // passes every bit of the marker and the alternating part. scan_out is read, then scan_in is driven, in the
    // low phase before each rising edge; the value read in cycle c left the chain's last flop at edge c - 1.
    cycles = 2 * longest + MARKER_BITS + 16;
    history = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(QUARTER_PERIOD);
      history[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(QUARTER_PERIOD);
      clk = 1'b1;
      hclk = 1'b1;
      #(2 * QUARTER_PERIOD);
      clk = 1'b0;
      hclk = 1'b0;
    end

    // CHECK
    // Bit p of a chain of n flops must be read in cycle n + p. The marker is looked for from cycle 0, so a
    // chain that is shorter, longer, or tied to another chain's pins shows it in the wrong cycle or never.
    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int errors;
      int first_error;
      measured = -1;
      for (int cycle = 0; cycle + MARKER_BITS <= cycles; cycle++) begin
        if (marker_at(chain, cycle)) begin
          measured = cycle;
          break;
        end
      end
      errors = 0;
      first_error = -1;
      for (int cycle = reported[chain]; cycle < cycles; cycle++) begin
        if (history[cycle][chain] !== stream_bit(chain, cycle - reported[chain])) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end
      if (measured == reported[chain] && errors == 0) begin
        $display("chain %2d  reported %5d  marker at %5d  bits checked %5d  errors %0d  PASS", chain,
          reported[chain], measured, cycles - reported[chain], errors);
      end else begin
        failed = 1;
        $display("chain %2d  reported %5d  marker at %5d  bits checked %5d  errors %0d  first error in cycle %0d  FAIL",
          chain, reported[chain], measured, cycles - reported[chain], errors, first_error);
      end
      flops += reported[chain];
    end

    // CELLS
    // An unknown clock gate enable still clocks the flops behind it in four states, and an unknown reset is
    // read as inactive, so each scan flop reports every edge at which its clock, reset or scan enable was
    // not exactly as the test mode sets it.
    if (scan_flops != flops) begin
      failed = 1;
      $display("cells: %0d scan flops in the netlist against %0d on the reported chains  FAIL", scan_flops, flops);
    end else if (flop_faults != 0 || other_registers != 0) begin
      failed = 1;
      $display("cells: %0d scan flops, %0d shift edges with an unknown clock or a reset or scan enable not set, %0d other registers  FAIL",
        scan_flops, flop_faults, other_registers);
    end else begin
      $display("cells: %0d scan flops, every shift edge clean, no other registers  PASS", scan_flops);
    end

    if (failed) begin
      $display("SCAN FAIL: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
      $fatal(1, "scan shift check failed");
    end
    $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    $finish;
  end

endmodule

module gcr_scan_flop_check (
  input logic CLK,
  input logic RESET_B,
  input logic SCE
);

  initial begin
    gcr_scan_tb.scan_flops++;
  end

  always @(posedge CLK) begin
    if (CLK !== 1'b1 || RESET_B !== 1'b1 || SCE !== 1'b1) begin
      if (gcr_scan_tb.flop_faults < 5) begin
        $display("fault in %m at %0t: CLK %b RESET_B %b SCE %b", $time, CLK, RESET_B, SCE);
      end
      gcr_scan_tb.flop_faults++;
    end
  end

endmodule

module gcr_scan_other_register;

  initial begin
    gcr_scan_tb.other_registers++;
  end

endmodule

// CHECKERS
bind sg13g2_sdfrbp_1 gcr_scan_flop_check flop_check (.*);
bind sg13g2_sdfrbp_2 gcr_scan_flop_check flop_check (.*);
bind sg13g2_sdfrbpq_1 gcr_scan_flop_check flop_check (.*);
bind sg13g2_sdfrbpq_2 gcr_scan_flop_check flop_check (.*);
bind sg13g2_sdfbbp_1 gcr_scan_other_register other_register ();
bind sg13g2_dfrbp_1 gcr_scan_other_register other_register ();
bind sg13g2_dfrbp_2 gcr_scan_other_register other_register ();
bind sg13g2_dfrbpq_1 gcr_scan_other_register other_register ();
bind sg13g2_dfrbpq_2 gcr_scan_other_register other_register ();
bind sg13g2_dlhq_1 gcr_scan_other_register other_register ();
bind sg13g2_dlhr_1 gcr_scan_other_register other_register ();
bind sg13g2_dlhrq_1 gcr_scan_other_register other_register ();
bind sg13g2_dllr_1 gcr_scan_other_register other_register ();
bind sg13g2_dllrq_1 gcr_scan_other_register other_register ();
