// Four-state check that no control output of the block is unknown once reset has acted.

module gcr_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 4.63;
  localparam real HCLK_HALF = 10.0;
  localparam real HCLK_PHASE = 3.101;
  localparam int VIDEO_RELEASE = 16;            // clk cycle in which rst_n rises
  localparam int HOST_RELEASE = 4;              // hclk cycle in which hresetn rises
  localparam int FIRST_STROBE = 64;
  localparam int RUN_CYCLES = 1200;             // clk cycles after rst_n rises

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [9:0] vin_data = '0;
  logic vin_strobe = 1'b0;
  logic vin_line_start = 1'b0;
  logic vin_field_start = 1'b0;
  logic vin_ref_line = 1'b0;
  wire [9:0] vout_data;
  wire vout_strobe;
  wire vout_line_start;
  wire vout_field_start;
  wire vout_ref_line;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire irq_update;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  assign hready = hreadyout;

  gcr dut (
    .clk(clk),
    .rst_n(rst_n),
    .vin_data(vin_data),
    .vin_strobe(vin_strobe),
    .vin_line_start(vin_line_start),
    .vin_field_start(vin_field_start),
    .vin_ref_line(vin_ref_line),
    .vout_data(vout_data),
    .vout_strobe(vout_strobe),
    .vout_line_start(vout_line_start),
    .vout_field_start(vout_field_start),
    .vout_ref_line(vout_ref_line),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq_update(irq_update),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int clk_cycle = -1;
  int hclk_cycle = -1;
  int unknown_cycles = 0;
  int unknown_outputs = 0;
  int unknown_data = 0;
  int strobes = 0;
  int transfers = 0;

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // VIDEO SIDE
  always @(negedge clk) begin
    int sample;

    if (clk_cycle >= 1) begin
      if ($isunknown({vout_strobe, vout_line_start, vout_field_start, vout_ref_line, scan_out})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("ERROR at clk cycle %0d: strobe %b flags %b scan_out %h", clk_cycle, vout_strobe,
                   {vout_ref_line, vout_field_start, vout_line_start}, scan_out);
        end
      end
      if (vout_strobe === 1'b1) begin
        strobes++;
        unknown_data += $isunknown(vout_data);
      end
    end
    if (clk_cycle == VIDEO_RELEASE) begin
      rst_n <= 1'b1;
    end

    // a line every 64 samples, a field every four lines
    sample = (clk_cycle - FIRST_STROBE) / 8;
    if (clk_cycle >= FIRST_STROBE && (clk_cycle - FIRST_STROBE) % 8 == 0) begin
      vin_strobe <= 1'b1;
      vin_data <= 10'(sample * 37);
      vin_line_start <= sample % 64 == 0;
      vin_field_start <= sample % 256 == 0;
      vin_ref_line <= sample % 256 >= 64 && sample % 256 < 128;
    end else begin
      vin_strobe <= 1'b0;
    end

    if (clk_cycle == VIDEO_RELEASE + RUN_CYCLES) begin
      report();
    end
  end

  // HOST SIDE
  always @(negedge hclk) begin
    if (hclk_cycle >= 1 && $isunknown({hreadyout, hresp, irq_update})) begin
      unknown_outputs++;
      if (unknown_outputs <= 5) begin
        $display("ERROR at hclk cycle %0d: hreadyout %b hresp %b irq_update %b", hclk_cycle, hreadyout, hresp,
                 irq_update);
      end
    end
    if (hclk_cycle == HOST_RELEASE) begin
      hresetn <= 1'b1;
    end
  end

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size);
    @(negedge hclk);
    while (hreadyout !== 1'b1) @(negedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    for (int i = 0; i < 100 && hreadyout !== 1'b1; i++) @(negedge hclk);
    transfers++;
  endtask

  // host traffic over the checked cycles: registers of both domains, an interrupt enable and a bad size
  initial begin
    wait (hclk_cycle == HOST_RELEASE + 1);
    transfer(1'b0, 12'h000, '0, 3'b010);
    transfer(1'b1, 12'h008, 32'h1, 3'b010);
    transfer(1'b0, 12'h114, '0, 3'b010);
    transfer(1'b1, 12'h100, 32'h0, 3'b010);
    transfer(1'b0, 12'h004, '0, 3'b001);
    transfer(1'b0, 12'h00C, '0, 3'b010);
    transfer(1'b1, 12'h180, 32'h2, 3'b010);
    transfer(1'b0, 12'h188, '0, 3'b010);
    transfer(1'b0, 12'h004, '0, 3'b010);
  end

  function automatic void report();
    $display("%0d clk cycles checked after rst_n, %0d output strobes, %0d host transfers", RUN_CYCLES, strobes,
             transfers);
    if (unknown_data > 0) begin
      $display("NOTE: vout_data unknown in %0d of %0d output samples", unknown_data, strobes);
    end
    if (unknown_cycles == 0 && unknown_outputs == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: video outputs or scan_out unknown in %0d clk cycles, host outputs in %0d hclk cycles",
               unknown_cycles, unknown_outputs);
      $error("control output unknown after reset");
    end
    $finish;
  endfunction

endmodule
