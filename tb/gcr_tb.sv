// Self-checking top-level testbench of the ghost canceller, played from the model's case files.

module gcr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILES
  localparam int VIDEO_DEPTH = 1 << 19;
  localparam int HOST_DEPTH = 1 << 14;
  localparam string HOST_CASES = "";            // default of +host_cases, empty for the +cases folder

  // FRAME OF THE BENCH
  localparam int FRAME = 8;
  localparam int FIRST_STROBE = 64;             // clk cycle of sample 0
  localparam int OUTPUT_DELAY = 523;            // vin_strobe to vout_strobe, clk cycles
  localparam int MATCH_WINDOW = 3;              // a strobe this close to its due cycle counts as late or early
  localparam int TIMED_SLACK = 8;               // clk cycles a timed action may start after its sample
  localparam int VIDEO_RELEASE = 16;            // clk cycle in which the first rst_n rises
  localparam int HOST_RELEASE = 4;              // hclk cycle in which the first hresetn rises
  localparam int INDICATOR_EDGES = 4;           // hclk edges with rst_n high at which video accesses answer ERROR
  localparam int INDICATOR_SET_EDGES = 3;       // hclk edge after the fall of rst_n from which ERROR comes at once
  localparam int QUIET_SAMPLES = 16384;         // eight fields of 2048 samples
  localparam int DATA_PHASE_LIMIT = 4000;       // hclk cycles
  localparam int WATCHDOG_CYCLES = 40000;       // clk cycles past the planned end
  localparam int ERROR_LIMIT = 12;
  localparam int NEVER_CYCLE = 1 << 30;
  localparam real NEVER = 1.0e18;
  localparam real HCLK_HALF = 10.0;

  // hclk starts an odd number of picoseconds late and clk edges fall on 10 ps steps, so no edge of one
  // clock ever meets an edge of the other and no event in the bench depends on the order of the two.
  localparam real HCLK_PHASE = 3.101;

  // Own transfers go only into gaps of the case, so that no action of the case starts later than the
  // model assumed. Costs are clk cycles from the decision to the end of the transfer.
  localparam int OWN_COST = 10;
  localparam int MU_READ_COST = 34;

  // HOST MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDRESS_CTRL = 12'h100;
  localparam logic [11:0] ADDRESS_MU = 12'h104;
  localparam logic [11:0] ADDRESS_STATUS = 12'h114;
  localparam logic [11:0] ADDRESS_UPDATE_CYCLES = 12'h128;
  localparam logic [11:0] ADDRESS_TABLE_ADDR = 12'h184;
  localparam logic [11:0] ADDRESS_TABLE_DATA = 12'h188;
  localparam logic [31:0] OWN_TABLE_ADDR = 32'h5A5;
  localparam logic [31:0] OWN_MU = 32'h9;
  localparam logic [3:0] MU_RESET = 4'd4;

  // ACTIONS
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_VIDEO_RESET = 8'h03;
  localparam logic [7:0] OP_HOST_RESET = 8'h04;
  localparam logic [7:0] OP_IRQ = 8'h05;
  localparam logic [7:0] OP_UPDATE_CYCLES = 8'h06;
  localparam logic [7:0] OP_END = 8'h07;
  localparam logic [7:0] RESP_OKAY = 8'h00;
  localparam logic [7:0] RESP_ERROR = 8'h01;
  localparam logic [7:0] RESP_EITHER = 8'hFF;

  // TRANSFERS
  localparam int OUTCOME_OKAY = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_LOST = 2;
  localparam int BUS_IDLE = 0;
  localparam int BUS_ADDRESS = 1;
  localparam int BUS_DATA = 2;
  localparam int SOURCE_ACTION = 0;
  localparam int OWN_ID_READ = 1;
  localparam int OWN_ADDR_WRITE = 2;
  localparam int OWN_ADDR_READ = 3;
  localparam int OWN_ADDR_CLEAR = 4;
  localparam int OWN_BAD_SIZE = 5;
  localparam int OWN_BAD_ALIGN = 6;
  localparam int OWN_ENABLE_READ = 7;
  localparam int OWN_WINDOW_READ = 8;
  localparam int OWN_WINDOW_WRITE = 9;
  localparam int OWN_MU_READ = 10;
  localparam int RELEASE_STEPS = 7;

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

  // The block is the only slave on this bus.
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

  // CASE DATA
  logic [16:0] video [VIDEO_DEPTH];             // bit 16 marks an entry that the file did not fill
  logic [40:0] expected [VIDEO_DEPTH];
  logic [160:0] actions [HOST_DEPTH];
  int video_count;
  int expected_count;
  int action_count;
  int video_reset_count;
  int video_reset_start [HOST_DEPTH];
  int video_reset_length [HOST_DEPTH];
  int video_reset_entry [HOST_DEPTH];
  string test_name;
  string case_folder;
  string host_folder;                           // host.hex and id.hex
  logic [31:0] id_file [1];
  logic [31:0] id_expected;                     // ID as the case folder gives it
  real clk_period = 9.259;
  real clk_half;
  bit setup_done = 1'b0;
  int final_cycle = 0;
  int checked_until = 0;                        // last clk cycle in which vout_strobe is judged
  int unsorted_line = 0;

  // RUN STATE
  int errors = 0;
  bit run_over = 1'b0;
  int clk_cycle = -1;
  int hclk_cycle = -1;

  // VIDEO SIDE
  int driven = 0;                               // samples whose strobe has been driven
  logic [12:0] last_sample = '0;
  int next_output = 0;
  int outputs_checked = 0;
  int last_output_sample = -2;
  int last_output_cycle = 0;
  longint gap_sum = 0;
  int gap_count = 0;
  int delay_min = NEVER_CYCLE;
  int delay_max = -1;
  bit delay_changed = 1'b0;
  int video_reset_next = 0;
  bit video_reset_active = 1'b0;
  int video_resets_released = 0;

  // VIDEO RESET WINDOW AND QUIET TIME
  int rst_high_edges = 0;                       // hclk edges with rst_n high since it last fell
  int fall_edges = 0;                           // hclk edges since rst_n last fell
  bit rst_fell = 1'b1;
  bit window_access_seen = 1'b0;
  int windows_checked = 0;
  int windows_missed = 0;
  int window_accesses = 0;
  bit window_write_next = 1'b0;
  bit mu_check_due = 1'b0;
  int mu_checks = 0;
  int mu_checks_dropped = 0;
  real quiet_from = 0.0;
  real quiet_until = NEVER;
  bit quiet_edge = 1'b1;                        // no update-done event can reach the host side at this edge

  // HOST BUS
  int bus_state = BUS_IDLE;
  int transfer_source;
  bit transfer_write;
  logic [11:0] transfer_address;
  logic [31:0] transfer_data;
  int transfer_edges;
  int transfer_fall_edges;
  int transfer_cycles;
  bit hready_seen = 1'b1;
  int host_reset_left = HOST_RELEASE + 1;
  int host_reset_request = 0;
  int host_edges = 0;                           // rising hclk edges with hresetn high since it rose
  int release_plan [RELEASE_STEPS];             // own transfers after a host release
  int release_index = 0;
  int release_length = 0;
  bit group_open = 1'b0;                        // own TABLE_ADDR write not yet undone
  int first_reads = 0;
  int first_writes = 0;
  int first_actions = 0;
  int first_skipped = 0;
  bit enable_expected = 1'b0;                   // IRQ_ENABLE[0] as the case left it since the last hresetn

  // HOST ACTIONS
  bit request_valid = 1'b0;                     // an action handed over and not yet started
  int request_index;
  bit action_busy = 1'b0;                       // an action's transfer is on the bus
  int action_index;
  int action_cursor = 0;                        // first action not yet started
  int actions_done = 0;
  bit actions_over = 1'b0;
  bit end_seen = 1'b0;

  // PROTOCOL MONITOR
  bit data_phase = 1'b0;
  bit error_second_due = 1'b0;
  bit irq_seen = 1'b0;
  bit enable_may_be_set = 1'b0;
  bit enable_clear_due = 1'b0;
  int enable_known_from = NEVER_CYCLE;
  bit status_known_clear = 1'b1;

  // FIGURES
  int crossing_min = NEVER_CYCLE;               // hclk cycles of an OKAY transfer that crosses to clk
  int crossing_max = 0;
  bit update_cycles_seen = 1'b0;
  int update_cycles_max = 0;

  // REPORTING
  function automatic void report_run();
    $display("outputs checked %0d of %0d, host actions %0d of %0d, errors %0d",
             outputs_checked, expected_count, actions_done, action_count, errors);
    $display("host releases: first transfer an own read %0d, an own write %0d, the case's %0d, none %0d",
             first_reads, first_writes, first_actions, first_skipped);
    $display("video resets: %0d with an own access in the indicator window, %0d without, %0d own video accesses",
             windows_checked, windows_missed, window_accesses);
    $display("MU read back after a refused write %0d times, dropped %0d times because the case wrote MU",
             mu_checks, mu_checks_dropped);
    if (crossing_max > 0) begin
      $display("data phases of OKAY transfers to the video domain: %0d to %0d hclk cycles", crossing_min,
               crossing_max);
    end
    if (gap_count > 0) begin
      $display("FIGURE cycles_per_sample %0.3f", real'(gap_sum) / real'(gap_count));
    end
    if (update_cycles_seen) begin
      $display("FIGURE update_cycles %0d", update_cycles_max);
    end
    if (delay_max >= 0) begin
      $display("FIGURE output_delay_cycles %0d", delay_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (errors >= ERROR_LIMIT && !run_over) begin
      run_over = 1'b1;
      $display("error limit reached, run stopped");
      report_run();
    end
  endfunction

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit read_case_file(input string name);
    string path;

    path = {name == "host.hex" ? host_folder : case_folder, "/", test_name, "/", name};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return 1'b0;
    end
    case (name)
      "video.hex": $readmemh(path, video);
      "expected.hex": $readmemh(path, expected);
      default: $readmemh(path, actions);
    endcase
    return 1'b1;
  endfunction

  function automatic bit read_id();
    string path;

    path = {host_folder, "/id.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return 1'b0;
    end
    id_file[0] = 'x;
    $readmemh(path, id_file);
    id_expected = id_file[0];
    if ($isunknown(id_expected)) begin
      fail({path, " holds no ID word"});
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int sample_cycle(input int sample);
    return FIRST_STROBE + FRAME * sample;
  endfunction

  function automatic void load_case();
    int previous;
    int action_sample;
    logic [7:0] op;
    int start;

    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = $rtoi(clk_period * 50.0 + 0.5) / 100.0;
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("host_cases=%s", host_folder)) begin
      host_folder = HOST_CASES == "" ? case_folder : HOST_CASES;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    if (!read_id()) begin
      return;
    end

    foreach (video[i]) video[i] = {1'b1, 16'h0};
    foreach (expected[i]) expected[i] = {1'b1, 40'h0};
    foreach (actions[i]) actions[i] = {1'b1, 160'h0};
    if (!read_case_file("video.hex") || !read_case_file("expected.hex") || !read_case_file("host.hex")) begin
      return;
    end
    video_count = 0;
    while (video_count < VIDEO_DEPTH && video[video_count][16] === 1'b0) video_count++;
    expected_count = 0;
    while (expected_count < VIDEO_DEPTH && expected[expected_count][40] === 1'b0) expected_count++;
    action_count = 0;
    while (action_count < HOST_DEPTH && actions[action_count][160] === 1'b0) action_count++;
    if (video_count == 0 || expected_count == 0) begin
      fail("empty video or expected file");
      return;
    end
    if (video_count == VIDEO_DEPTH || expected_count == VIDEO_DEPTH || action_count == HOST_DEPTH) begin
      fail("case longer than the bench holds");
    end

    // samples and expected outputs
    for (int i = 0; i < video_count; i++) begin
      if ($isunknown(video[i]) || video[i][15:13] != 3'b000) begin
        fail($sformatf("video.hex entry %0d is not a sample word", i));
      end
    end
    previous = -1;
    for (int i = 0; i < expected_count; i++) begin
      if ($isunknown(expected[i]) || expected[i][15:13] != 3'b000) begin
        fail($sformatf("expected.hex entry %0d is not an output word", i));
      end else if (int'(expected[i][39:16]) <= previous || int'(expected[i][39:16]) >= video_count) begin
        fail($sformatf("expected.hex entry %0d: sample %0d out of order or past the video", i, expected[i][39:16]));
      end
      previous = int'(expected[i][39:16]);
    end

    // host actions, with the video resets laid out ahead
    previous = 0;
    video_reset_count = 0;
    for (int i = 0; i < action_count; i++) begin
      action_sample = int'(actions[i][159:136]);
      op = actions[i][135:128];
      if ($isunknown(actions[i])) begin
        fail($sformatf("host.hex entry %0d is not an action word", i));
      end else if (action_sample >= video_count) begin
        fail($sformatf("host.hex entry %0d: sample %0d past the video", i, action_sample));
      end else if (op < OP_WRITE || op > OP_END) begin
        fail($sformatf("host.hex entry %0d: unknown op %02h", i, op));
      end else if (op != OP_VIDEO_RESET && actions[i][127:124] != 4'h0) begin
        fail($sformatf("host.hex entry %0d: address %04h past the 4 KB map", i, actions[i][127:112]));
      end else if ((op == OP_VIDEO_RESET || op == OP_HOST_RESET) && actions[i][111:80] == 0) begin
        fail($sformatf("host.hex entry %0d: reset of no cycles", i));
      end
      if (op == OP_VIDEO_RESET) begin
        start = sample_cycle(action_sample) + int'(actions[i][127:112]);
        if (video_reset_count > 0
            && start <= video_reset_start[video_reset_count - 1] + video_reset_length[video_reset_count - 1]) begin
          fail($sformatf("host.hex entry %0d: video reset overlaps the one before", i));
        end
        video_reset_start[video_reset_count] = start;
        video_reset_length[video_reset_count] = int'(actions[i][111:80]);
        video_reset_entry[video_reset_count] = i;
        video_reset_count++;
      end
      if (action_sample < previous && unsorted_line == 0) begin
        unsorted_line = i + 1;
      end
      previous = action_sample > previous ? action_sample : previous;
    end
    if (unsorted_line > 0) begin
      $display("NOTE: host.hex goes back in sample at action %0d, which starts when the one before ends",
               unsorted_line - 1);
    end

    checked_until = sample_cycle(int'(expected[expected_count - 1][39:16])) + OUTPUT_DELAY + MATCH_WINDOW;
    final_cycle = checked_until + 1;
    if (sample_cycle(previous) > final_cycle) begin
      final_cycle = sample_cycle(previous);
    end
    $display("test %s: %0d samples, %0d expected outputs, %0d host actions, clk period %0.3f ns",
             test_name, video_count, expected_count, action_count, 2.0 * clk_half);
  endfunction

  initial begin
    load_case();
    if (errors > 0) begin
      run_over = 1'b1;
      report_run();
    end
    setup_done = 1'b1;
  end

  // CLOCKS
  initial begin
    wait (setup_done);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    wait (setup_done);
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

  always @(posedge hclk) host_edges <= hresetn ? host_edges + 1 : 0;

  initial begin
    wait (setup_done);
    #((final_cycle + 2 * WATCHDOG_CYCLES) * 2.0 * clk_half);
    fail("watchdog: the run did not end");
    report_run();
  end

  // VIDEO RESET EDGES
  always @(negedge rst_n) begin
    rst_fell = 1'b1;
    fall_edges = 0;
    quiet_from = $realtime;
    quiet_until = NEVER;
  end

  always @(posedge hclk) begin
    if (!rst_n) begin
      rst_high_edges = 0;
      rst_fell = 1'b0;
    end else if (rst_fell) begin
      rst_high_edges = 1;
      rst_fell = 1'b0;
    end else if (rst_high_edges < 1000) begin
      rst_high_edges++;
    end
    if (fall_edges < 1000) begin
      fall_edges++;
    end
    if (rst_high_edges == INDICATOR_EDGES + 1) begin
      if (window_access_seen) begin
        windows_checked++;
      end else begin
        windows_missed++;
        $display("NOTE at %0.3f ns: the case kept the bus busy through the indicator window of this video reset",
                 $realtime);
      end
      window_access_seen = 1'b0;
    end
    quiet_edge = $realtime > quiet_from && $realtime < quiet_until;
  end

  // VIDEO PORT: outputs are read and inputs driven at the falling edge of clk
  always @(negedge clk) begin
    int sample;
    int due;
    int delay;

    // reset and unknown values, once the reset synchronizer has seen two edges
    if (clk_cycle >= 2 && !rst_n && {vout_strobe, vout_line_start, vout_field_start, vout_ref_line} !== 4'b0000) begin
      fail("vout_strobe or an output flag is not low while rst_n is low");
    end
    if (clk_cycle >= 2 && $isunknown({vout_strobe, vout_line_start, vout_field_start, vout_ref_line})) begin
      fail("vout_strobe or an output flag is unknown");
    end
    if (clk_cycle > VIDEO_RELEASE && hclk_cycle > HOST_RELEASE && $isunknown(scan_out)) begin
      fail("scan_out is unknown");
    end

    // outputs that never came
    while (next_output < expected_count
           && clk_cycle > sample_cycle(int'(expected[next_output][39:16])) + OUTPUT_DELAY + MATCH_WINDOW) begin
      sample = int'(expected[next_output][39:16]);
      fail($sformatf("no output for sample %0d, due in clk cycle %0d", sample, sample_cycle(sample) + OUTPUT_DELAY));
      next_output++;
    end

    // outputs at their delay
    if (vout_strobe === 1'b1) begin
      due = next_output < expected_count
            ? sample_cycle(int'(expected[next_output][39:16])) + OUTPUT_DELAY : NEVER_CYCLE;
      if (clk_cycle >= due - MATCH_WINDOW) begin
        sample = int'(expected[next_output][39:16]);
        delay = clk_cycle - sample_cycle(sample);
        if (delay != OUTPUT_DELAY) begin
          fail($sformatf("output of sample %0d came %0d cycles after its input strobe, not %0d", sample, delay,
                         OUTPUT_DELAY));
        end
        if ({vout_ref_line, vout_field_start, vout_line_start, vout_data} !== expected[next_output][12:0]) begin
          fail($sformatf("sample %0d: output %03h flags %b, expected %03h flags %b", sample, vout_data,
                         {vout_ref_line, vout_field_start, vout_line_start}, expected[next_output][9:0],
                         expected[next_output][12:10]));
        end
        if (sample == last_output_sample + 1) begin
          gap_sum += clk_cycle - last_output_cycle;
          gap_count++;
        end
        last_output_sample = sample;
        last_output_cycle = clk_cycle;
        delay_min = delay < delay_min ? delay : delay_min;
        delay_max = delay > delay_max ? delay : delay_max;
        if (delay_min != delay_max && !delay_changed) begin
          fail($sformatf("output delay changed: %0d to %0d cycles", delay_min, delay_max));
          delay_changed = 1'b1;
        end
        outputs_checked++;
        next_output++;
      end else if (clk_cycle <= checked_until) begin
        fail($sformatf("vout_strobe high in clk cycle %0d, where no output is due", clk_cycle));
      end
    end

    // Input samples carry their complement between strobes. Zero samples follow the video at the same
    // rate, because the filter needs the strobes of later samples to finish the last outputs.
    if (clk_cycle >= FIRST_STROBE && (clk_cycle - FIRST_STROBE) % FRAME == 0) begin
      last_sample = driven < video_count ? video[driven][12:0] : '0;
      {vin_ref_line, vin_field_start, vin_line_start, vin_data} <= last_sample;
      vin_strobe <= 1'b1;
      driven++;
    end else begin
      {vin_ref_line, vin_field_start, vin_line_start, vin_data} <= ~last_sample;
      vin_strobe <= 1'b0;
    end

    // video resets
    if (clk_cycle == VIDEO_RELEASE) begin
      rst_n <= 1'b1;
    end
    if (video_reset_next < video_reset_count) begin
      if (!video_reset_active && clk_cycle == video_reset_start[video_reset_next]) begin
        rst_n <= 1'b0;
        video_reset_active = 1'b1;
        if (action_cursor < video_reset_entry[video_reset_next]) begin
          fail($sformatf("video reset of host.hex entry %0d came before entry %0d had started",
                         video_reset_entry[video_reset_next], action_cursor));
        end
      end else if (video_reset_active
                   && clk_cycle == video_reset_start[video_reset_next] + video_reset_length[video_reset_next]) begin
        rst_n <= 1'b1;
        video_reset_active = 1'b0;
        video_reset_next++;
        video_resets_released++;
      end
    end

    // end of the run
    if (!run_over && (end_seen || actions_over) && clk_cycle > final_cycle && next_output == expected_count
        && !request_valid && !action_busy && bus_state == BUS_IDLE && host_reset_left == 0
        && release_index >= release_length
        && !mu_check_due) begin
      run_over = 1'b1;
      report_run();
    end
    if (!run_over && clk_cycle > final_cycle + WATCHDOG_CYCLES) begin
      run_over = 1'b1;
      fail("watchdog: the host actions did not finish");
      report_run();
    end
  end

  // ACTION CHECKS
  function automatic string action_name(input int index);
    return $sformatf("host.hex entry %0d (op %02h at %03h)", index, actions[index][135:128],
                     actions[index][123:112]);
  endfunction

  function automatic void check_late(input int index);
    if (actions[index][0] && clk_cycle > sample_cycle(int'(actions[index][159:136])) + TIMED_SLACK) begin
      fail($sformatf("%s: late timed action, started in clk cycle %0d for sample %0d", action_name(index),
                     clk_cycle, actions[index][159:136]));
    end
  endfunction

  function automatic void check_action(input int index, input int outcome, input logic [31:0] data);
    logic [7:0] op;
    logic [7:0] response;
    logic [31:0] expect_data;
    logic [31:0] mask;

    op = actions[index][135:128];
    response = actions[index][15:8];
    expect_data = actions[index][79:48];
    mask = actions[index][47:16];
    actions_done++;
    if (outcome == OUTCOME_LOST) begin
      if (response != RESP_EITHER) begin
        fail({action_name(index), ": transfer lost to a host reset"});
      end
      return;
    end
    if (response == RESP_OKAY && outcome != OUTCOME_OKAY) begin
      fail({action_name(index), ": ERROR response, expected OKAY"});
    end else if (response == RESP_ERROR && outcome != OUTCOME_ERROR) begin
      fail({action_name(index), ": OKAY response, expected ERROR"});
    end else if (response != RESP_OKAY && response != RESP_ERROR && response != RESP_EITHER) begin
      fail({action_name(index), ": unknown response code"});
    end
    if (op == OP_WRITE || outcome != OUTCOME_OKAY) begin
      return;
    end
    if ((data & mask) !== (expect_data & mask)) begin
      fail($sformatf("%s: read %08h, expected %08h under mask %08h", action_name(index), data, expect_data, mask));
    end
    if (op == OP_UPDATE_CYCLES) begin
      // The count is compared above like any read. A case that carries no expected count would pass unchecked.
      if (mask[15:0] !== 16'hFFFF) begin
        fail({action_name(index), ": UPDATE_CYCLES read without an expected count"});
      end
      update_cycles_seen = 1'b1;
      if (int'(data[15:0]) > update_cycles_max) begin
        update_cycles_max = int'(data[15:0]);
      end
    end
  endfunction

  // BUS MASTER STEPS
  task automatic drive_address(input int source, input bit write, input logic [11:0] address,
                               input logic [31:0] data, input logic [2:0] size);
    transfer_source = source;
    transfer_write = write;
    transfer_address = address;
    transfer_data = data;
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
    hburst <= 3'b000;
    hprot <= 4'b0011;
    bus_state = BUS_ADDRESS;
  endtask

  task automatic drive_own(input int source);
    case (source)
      OWN_ID_READ: drive_address(source, 1'b0, ADDRESS_ID, '0, 3'b010);
      OWN_ADDR_WRITE: drive_address(source, 1'b1, ADDRESS_TABLE_ADDR, OWN_TABLE_ADDR, 3'b010);
      OWN_ADDR_READ: drive_address(source, 1'b0, ADDRESS_TABLE_ADDR, '0, 3'b010);
      OWN_ADDR_CLEAR: drive_address(source, 1'b1, ADDRESS_TABLE_ADDR, '0, 3'b010);
      OWN_BAD_SIZE: drive_address(source, 1'b1, ADDRESS_IRQ_ENABLE, 32'h1, 3'b000);
      OWN_BAD_ALIGN: drive_address(source, 1'b1, ADDRESS_IRQ_ENABLE + 12'h2, 32'h1, 3'b010);
      OWN_ENABLE_READ: drive_address(source, 1'b0, ADDRESS_IRQ_ENABLE, '0, 3'b010);
      OWN_WINDOW_READ: drive_address(source, 1'b0, ADDRESS_STATUS, '0, 3'b010);
      OWN_WINDOW_WRITE: drive_address(source, 1'b1, ADDRESS_MU, OWN_MU, 3'b010);
      OWN_MU_READ: drive_address(source, 1'b0, ADDRESS_MU, '0, 3'b010);
      default: ;
    endcase
  endtask

  task automatic start_action();
    logic [7:0] op;

    action_index = request_index;
    request_valid = 1'b0;
    action_busy = 1'b1;
    op = actions[action_index][135:128];
    check_late(action_index);
    if (op == OP_UPDATE_CYCLES) begin
      drive_address(SOURCE_ACTION, 1'b0, ADDRESS_UPDATE_CYCLES, '0, 3'b010);
    end else begin
      drive_address(SOURCE_ACTION, op == OP_WRITE, actions[action_index][123:112],
                    actions[action_index][111:80], actions[action_index][1] ? 3'b001 : 3'b010);
    end
  endtask

  // Idle cycles select the block with an IDLE write to TABLE_DATA, which must change nothing.
  task automatic drive_idle();
    hsel <= 1'b1;
    htrans <= 2'b00;
    haddr <= ADDRESS_TABLE_DATA;
    hwrite <= 1'b1;
    hsize <= 3'b010;
  endtask

  // Writes of 1 to IRQ_ENABLE are offered in every cycle of a host reset, and the read after the
  // release must still find the value that the case left.
  task automatic drive_reset_traffic();
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= ADDRESS_IRQ_ENABLE;
    hwrite <= 1'b1;
    hsize <= 3'b010;
    hwdata <= 32'h1;
  endtask

  function automatic bit own_allowed(input int cost);
    int next_cycle;

    next_cycle = action_cursor < action_count ? sample_cycle(int'(actions[action_cursor][159:136])) : NEVER_CYCLE;
    return !request_valid && clk_cycle + cost < next_cycle;
  endfunction

  function automatic bit window_open();
    return rst_n && (rst_fell || rst_high_edges < INDICATOR_EDGES);
  endfunction

  // The first transfer after a host release is the case's next action where one waits, else an own
  // read of ID or write of TABLE_ADDR, alternately. The own write is read back and undone before the
  // case goes on.
  task automatic start_release();
    bit write_first;
    bit case_first;

    release_index = 0;
    release_length = 0;
    write_first = first_writes < first_reads;
    case_first = request_valid;
    if (case_first) begin
      first_actions++;
      start_action();
    end else if (own_allowed(4 * OWN_COST)) begin
      release_plan[0] = write_first ? OWN_ADDR_WRITE : OWN_ID_READ;
      release_plan[1] = write_first ? OWN_ID_READ : OWN_ADDR_WRITE;
      release_plan[2] = OWN_ADDR_READ;
      release_plan[3] = OWN_ADDR_CLEAR;
      release_length = 4;
      if (write_first) begin
        first_writes++;
      end else begin
        first_reads++;
      end
    end else if (own_allowed(OWN_COST)) begin
      release_plan[0] = OWN_ID_READ;
      release_length = 1;
      first_reads++;
    end else begin
      first_skipped++;
      $display("NOTE at %0.3f ns: the next action of the case is due too soon for an own transfer after hresetn",
               $realtime);
    end
    release_plan[release_length] = OWN_BAD_SIZE;
    release_plan[release_length + 1] = OWN_BAD_ALIGN;
    release_plan[release_length + 2] = OWN_ENABLE_READ;
    release_length += 3;
    if (case_first) begin
      return;
    end
    if (release_length > 3) begin
      start_release_step();
    end else begin
      drive_idle();
    end
  endtask

  task automatic start_release_step();
    if (release_plan[release_index] == OWN_ADDR_WRITE) begin
      group_open = 1'b1;
    end else if (release_plan[release_index] == OWN_ADDR_CLEAR) begin
      group_open = 1'b0;
    end
    drive_own(release_plan[release_index]);
    release_index++;
  endtask

  task automatic start_next();
    if (group_open) begin
      start_release_step();
    end else if (request_valid) begin
      start_action();
    end else if (window_open() && own_allowed(OWN_COST)) begin
      window_write_next = !window_write_next;
      drive_own(window_write_next ? OWN_WINDOW_WRITE : OWN_WINDOW_READ);
    end else if (release_index < release_length
                 && own_allowed(release_plan[release_index] == OWN_ADDR_WRITE ? 3 * OWN_COST : OWN_COST)) begin
      start_release_step();
    end else if (!rst_n && own_allowed(OWN_COST)) begin
      window_write_next = !window_write_next;
      drive_own(window_write_next ? OWN_WINDOW_WRITE : OWN_WINDOW_READ);
    end else if (mu_check_due && !window_open() && !rst_fell && own_allowed(MU_READ_COST)) begin
      mu_check_due = 1'b0;
      drive_own(OWN_MU_READ);
    end else begin
      drive_idle();
    end
  endtask

  // OWN CHECKS AND ACTION RESULTS
  function automatic void check_own(input int outcome, input logic [31:0] data);
    string name;

    name = $sformatf("own %s of %03h", transfer_write ? "write" : "read", transfer_address);
    case (transfer_source)
      OWN_ID_READ: begin
        if (outcome != OUTCOME_OKAY || data[31:16] !== 16'h4743 || data[7:0] !== 8'h01
            || data[15:8] < 16 || data[15:8] > 40 || data[9:8] != 2'b00) begin
          fail($sformatf("%s: ID read as %08h", name, data));
        end
      end
      OWN_ADDR_READ: begin
        if (outcome != OUTCOME_OKAY || data[10:0] !== OWN_TABLE_ADDR[10:0]) begin
          fail($sformatf("%s: TABLE_ADDR read as %03h, so a write after hresetn was lost", name, data[10:0]));
        end
      end
      OWN_ADDR_WRITE, OWN_ADDR_CLEAR: begin
        if (outcome != OUTCOME_OKAY) begin
          fail({name, ": ERROR response"});
        end
      end
      OWN_BAD_SIZE, OWN_BAD_ALIGN: begin
        if (outcome != OUTCOME_ERROR) begin
          fail({name, transfer_source == OWN_BAD_SIZE ? " as a byte" : " misaligned", ": OKAY response"});
        end
      end
      OWN_ENABLE_READ: begin
        if (outcome != OUTCOME_OKAY || data[0] !== enable_expected) begin
          fail({name, ": IRQ_ENABLE changed by a write offered during hresetn or by a refused write"});
        end
      end
      OWN_WINDOW_READ, OWN_WINDOW_WRITE: begin
        window_accesses++;
        if (transfer_write) begin
          mu_check_due = 1'b1;
        end
        if (transfer_edges >= 1 && transfer_edges <= INDICATOR_EDGES) begin
          window_access_seen = 1'b1;
        end
        if (transfer_edges <= INDICATOR_EDGES && outcome != OUTCOME_ERROR) begin
          fail($sformatf("%s at the %0d. hclk edge with rst_n high: OKAY response", name, transfer_edges));
        end else if (transfer_edges <= INDICATOR_EDGES && transfer_fall_edges >= INDICATOR_SET_EDGES
                     && transfer_cycles != 2) begin
          fail({name, ": ERROR response not at once while the video reset indicator is set"});
        end
      end
      OWN_MU_READ: begin
        mu_checks++;
        if (outcome != OUTCOME_OKAY || data[3:0] !== MU_RESET) begin
          fail($sformatf("%s after a video reset: %s, MU %0d, so a refused write landed", name,
                         outcome == OUTCOME_OKAY ? "OKAY" : "ERROR", data[3:0]));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void complete_transfer(input int outcome, input logic [31:0] data);
    if (transfer_source == OWN_ID_READ && outcome == OUTCOME_OKAY && data[15:8] !== id_expected[15:8]) begin
      fail($sformatf("own read of ID: ID[15:8] reads %0d, the case folder's ID has %0d", data[15:8],
                     id_expected[15:8]));
    end
    if (transfer_source != SOURCE_ACTION) begin
      check_own(outcome, data);
      return;
    end
    if (transfer_write && transfer_address == ADDRESS_IRQ_ENABLE && outcome == OUTCOME_OKAY) begin
      enable_expected = transfer_data[0];
      if (transfer_data[0]) begin
        enable_known_from = hclk_cycle;
      end else begin
        enable_clear_due = 1'b1;
      end
    end
    if (transfer_address == ADDRESS_IRQ_STATUS && outcome == OUTCOME_OKAY && quiet_edge) begin
      if (transfer_write && transfer_data[0]) begin
        status_known_clear = 1'b1;
      end else if (!transfer_write && !data[0]) begin
        status_known_clear = 1'b1;
      end else if (!transfer_write && data[0] && status_known_clear) begin
        fail("IRQ_STATUS.UPDATE_DONE set while no update could have ended");
      end
    end
    if (outcome == OUTCOME_OKAY && transfer_cycles > 1) begin
      crossing_min = transfer_cycles < crossing_min ? transfer_cycles : crossing_min;
      crossing_max = transfer_cycles > crossing_max ? transfer_cycles : crossing_max;
    end
    check_action(action_index, outcome, data);
    action_busy = 1'b0;
  endfunction

  function automatic void accept_transfer();
    transfer_edges = rst_high_edges;
    transfer_fall_edges = fall_edges;
    transfer_cycles = 0;
    if (transfer_source == SOURCE_ACTION && actions[action_index][7:2] != 0
        && host_edges != int'(actions[action_index][7:2])) begin
      fail($sformatf("%s: taken at hclk edge %0d after the host release, not at edge %0d", action_name(action_index),
                     host_edges, actions[action_index][7:2]));
    end
    if (transfer_source != SOURCE_ACTION || !transfer_write) begin
      return;
    end
    if (transfer_address == ADDRESS_MU && mu_check_due) begin
      mu_check_due = 1'b0;
      mu_checks_dropped++;
    end
    if (transfer_address == ADDRESS_IRQ_ENABLE && transfer_data[0]) begin
      enable_may_be_set = 1'b1;
      enable_known_from = NEVER_CYCLE;
    end
    if (transfer_address == ADDRESS_CTRL && transfer_data[0] && rst_n && quiet_until == NEVER) begin
      quiet_until = $realtime + QUIET_SAMPLES * FRAME * 2.0 * clk_half;
    end
  endfunction

  task automatic abort_transfer();
    if (bus_state != BUS_IDLE && transfer_source == SOURCE_ACTION) begin
      check_action(action_index, OUTCOME_LOST, '0);
      action_busy = 1'b0;
    end
    release_index = 0;
    release_length = 0;
    group_open = 1'b0;
    bus_state = BUS_IDLE;
  endtask

  task automatic data_phase_cycle();
    transfer_cycles++;
    if (hreadyout === 1'b1) begin
      complete_transfer(hresp === 1'b1 ? OUTCOME_ERROR : OUTCOME_OKAY, hrdata);
      bus_state = BUS_IDLE;
      start_next();
    end else if (transfer_cycles > DATA_PHASE_LIMIT) begin
      run_over = 1'b1;
      fail($sformatf("hreadyout held low for %0d hclk cycles", DATA_PHASE_LIMIT));
      report_run();
    end
  endtask

  // HOST PORT: outputs are read and inputs driven at the falling edge of hclk
  always @(negedge hclk) begin
    bit accepted;

    // protocol and reset checks, on the inputs of the last rising edge and the outputs of this cycle
    accepted = hresetn && hsel && htrans[1] && hready_seen;
    if (hclk_cycle >= 1 && $isunknown({hreadyout, hresp, irq_update})) begin
      fail("hreadyout, hresp or irq_update is unknown");
    end
    if (!hresetn) begin
      if (hclk_cycle >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq_update !== 1'b0)) begin
        fail("hreadyout low, hresp or irq_update high while hresetn is low");
      end
      data_phase = 1'b0;
      error_second_due = 1'b0;
      status_known_clear = 1'b1;
      enable_may_be_set = 1'b0;
      enable_clear_due = 1'b0;
      enable_known_from = NEVER_CYCLE;
      enable_expected = 1'b0;
      irq_seen = 1'b0;
    end else begin
      if (accepted) begin
        data_phase = 1'b1;
      end
      if (error_second_due) begin
        if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
          fail("ERROR response not held for its second cycle");
        end
        error_second_due = 1'b0;
        data_phase = 1'b0;
      end else if (data_phase) begin
        if (hresp === 1'b1 && hreadyout === 1'b0) begin
          error_second_due = 1'b1;
        end else if (hresp === 1'b1) begin
          fail("ERROR response without its first cycle with hreadyout low");
          data_phase = 1'b0;
        end else if (hreadyout === 1'b1) begin
          data_phase = 1'b0;
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("hreadyout low or hresp high outside a data phase");
      end

      // interrupt
      if (irq_update === 1'b1 && !irq_seen) begin
        if (!enable_may_be_set) begin
          fail("irq_update rose while IRQ_ENABLE[0] was clear");
        end else if (status_known_clear) begin
          fail("irq_update rose without an update-done event");
        end
      end
      if (!quiet_edge) begin
        status_known_clear = 1'b0;
      end else if (hclk_cycle - 1 >= enable_known_from && irq_update === 1'b0) begin
        status_known_clear = 1'b1;
      end
      irq_seen = irq_update === 1'b1;
      if (enable_clear_due) begin
        enable_may_be_set = 1'b0;
        enable_clear_due = 1'b0;
      end
    end

    // master
    if (host_reset_request > 0 && host_reset_left == 0) begin
      hresetn <= 1'b0;
      host_reset_left = host_reset_request;
      host_reset_request = 0;
      abort_transfer();
      drive_reset_traffic();
    end else if (host_reset_left > 0) begin
      host_reset_left--;
      if (host_reset_left == 0) begin
        hresetn <= 1'b1;
        start_release();
      end else begin
        drive_reset_traffic();
      end
    end else begin
      case (bus_state)
        BUS_IDLE: start_next();
        BUS_ADDRESS: begin
          if (hready_seen) begin
            accept_transfer();
            if (transfer_write) begin
              hwdata <= transfer_data;
            end
            drive_idle();
            bus_state = BUS_DATA;
            data_phase_cycle();
          end
        end
        BUS_DATA: data_phase_cycle();
        default: ;
      endcase
    end
    hready_seen = hreadyout === 1'b1;
  end

  // HOST ACTIONS
  // Case transfers keep one idle hclk cycle between them, as the case generator assumes. A bus action
  // that follows a host reset is handed over while hresetn is still low, so that it is the transfer
  // taken at the first edge after the release.
  initial begin
    logic [7:0] op;
    int action_sample;
    int video_resets_seen;

    wait (setup_done);
    video_resets_seen = 0;
    for (int i = 0; i < action_count; i++) begin
      op = actions[i][135:128];
      action_sample = int'(actions[i][159:136]);
      case (op)
        OP_VIDEO_RESET: begin
          action_cursor = i + 1;
          wait (video_resets_released > video_resets_seen);
          video_resets_seen++;
          actions_done++;
        end
        OP_HOST_RESET: begin
          wait (!request_valid && host_reset_left == 0 && host_reset_request == 0);
          wait (driven > action_sample);
          @(posedge hclk);
          action_cursor = i + 1;
          host_reset_request = int'(actions[i][111:80]);
          wait (host_reset_left > 0);
          actions_done++;
        end
        OP_IRQ: begin
          wait (!request_valid && !action_busy && host_reset_left == 0);
          wait (driven > action_sample);
          @(negedge hclk);
          action_cursor = i + 1;
          check_late(i);
          if (irq_update !== actions[i][48]) begin
            fail($sformatf("%s: irq_update %b, expected %b", action_name(i), irq_update, actions[i][48]));
          end
          actions_done++;
        end
        OP_END: begin
          wait (!request_valid && !action_busy && host_reset_left == 0);
          wait (driven > action_sample);
          action_cursor = i + 1;
          end_seen = 1'b1;
          actions_done++;
        end
        default: begin
          // An action placed at the second edge after a host release or later is handed over once the one
          // before it has started, so that it follows with no idle cycle.
          if (actions[i][7:2] > 1) begin
            wait (!request_valid);
            wait (driven > action_sample);
          end else begin
            wait (!request_valid && !action_busy);
            wait (driven > action_sample);
            @(posedge hclk);
          end
          action_cursor = i + 1;
          request_index = i;
          request_valid = 1'b1;
        end
      endcase
    end
    wait (!request_valid && !action_busy);
    actions_over = 1'b1;
  end

endmodule
