// AHB-Lite host port: host registers, the video register file, the table port and the interrupt.

module gcr_host #(
  parameter int LANES = 32
) (
  // HOST BUS
  input  logic hclk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic hreadyout,
  output logic [31:0] hrdata,
  output logic hresp,
  output logic irq_update,

  // VIDEO DOMAIN
  input  logic clk,
  input  logic rst_n,                              // video reset pin, for the indicator only
  input  logic test_mode,                          // scan test: reset pins act directly
  input  logic reset_n,

  // CONTROLS
  output logic enable,
  output logic restart,
  output logic load,
  output logic [3:0] mu,
  output logic [10:0] cap_offset,
  output logic [4:0] spec_shift,
  output logic phase_write,
  output logic [2:0] phase_value,
  input  logic [2:0] phase,
  output logic win_delay_write,
  output logic [2:0] win_delay_index,
  output logic [9:0] win_delay_value,
  input  logic [79:0] delay_active,

  // TABLE PORT
  output logic transform_table_valid,              // spectrum and twiddles
  output logic solver_table_valid,                 // tap store
  output logic table_write,
  output logic table_select,                       // 0 spectrum, 1 twiddles
  output logic [10:0] table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] transform_table_read_data,
  input  logic transform_table_ready,
  input  logic [15:0] solver_table_read_data,
  input  logic solver_table_ready,

  // STATUS
  input  logic busy,
  input  logic placed,
  input  logic refused,
  input  logic clearing,
  input  logic fft_saturated,
  input  logic [3:0] exponent_forward,
  input  logic [3:0] exponent_inverse,
  input  logic [17:0] main_tap,
  input  logic [15:0] update_cycles,

  // EVENTS
  input  logic capture_discard,
  input  logic refuse_event,
  input  logic update_event,
  input  logic field_event,
  input  logic out_saturated                       // one pulse per saturated output sample
);

  localparam int WINDOWS = (LANES - 8) / 4;
  localparam int TAPS = 8 * LANES;

  typedef struct packed {
    logic write;
    logic table_access;
    logic [1:0] select;
    logic [10:0] address;                          // table entry, or register word from 0x100
    logic [31:0] data;
  } request_t;

  typedef struct packed {
    logic refused;
    logic [31:0] data;
  } result_t;

  typedef enum logic [2:0] {
    READY,
    CROSS_WAIT,
    CROSS_BUSY,
    ERROR_FIRST,
    ERROR_SECOND
  } bus_state_t;

  // =========================================================================
  // HCLK DOMAIN
  // =========================================================================

  logic video_reset_synchronized;
  logic video_reset_delayed;
  logic video_reset;                               // video reset indicator
  logic [2:0] settle_count;
  logic settled;
  bus_state_t bus_state;
  logic take;
  logic legal;
  logic video_register;
  logic table_data;
  logic data_write;
  logic data_table;
  logic [4:0] data_register;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_table_select;
  logic write_table_address;
  logic [1:0] irq_status;
  logic [1:0] irq_status_next;
  logic irq_enable;
  logic irq_enable_next;
  logic [1:0] host_table_select;
  logic [1:0] host_table_select_next;
  logic [10:0] host_table_address;
  logic [10:0] host_table_address_next;
  logic table_advance;
  logic update_toggle_synchronized;
  logic update_toggle_reference;
  logic update_done_event;
  logic [15:0] update_count;
  logic [15:0] field_count;
  logic [15:0] sat_count;
  logic crossing_busy;
  logic [31:0] host_read_value;
  logic crossing_start;
  logic crossing_ready;
  logic crossing_done;
  request_t crossing_request;
  result_t crossing_result;

  // VIDEO RESET INDICATOR
  // The pin presets the synchronizer directly, so even a short reset is seen. The two plain flops
  // make the indicator change on an hclk edge, ahead of anything the reset does to the crossings.
  gcr_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b1)
  ) u_video_reset_sync (
    .clk(hclk),
    .reset_n(rst_n),
    .d(1'b0),
    .q(video_reset_synchronized)
  );

  always_ff @(posedge hclk) begin
    video_reset_delayed <= video_reset_synchronized;
    video_reset <= video_reset_delayed;
  end

  // SETTLING AFTER HRESETN
  // Acknowledge samples from the first cycles after a short host reset can predate the video side's
  // view of that reset, so no crossing starts and no toggle event counts for six cycles.
  assign settled = settle_count == 3'd6;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // ADDRESS PHASE DECODE
  assign take = hsel && hready && htrans[1];
  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign video_register = haddr[11:8] == 4'h1 && ((haddr[7:6] == 2'b00 && haddr[5:2] <= 4'd10) || haddr[7:5] == 3'b010);
  assign table_data = haddr[11:2] == 10'h062;

  // HOST REGISTER UPDATES
  always_comb begin
    irq_status_next[0] = update_done_event || (irq_status[0] && !(write_irq_status && hwdata[0]));
    irq_status_next[1] = video_reset || (irq_status[1] && !(write_irq_status && hwdata[1]));
    irq_enable_next = write_irq_enable ? hwdata[0] : irq_enable;
    host_table_select_next = write_table_select ? hwdata[1:0] : host_table_select;
    if (write_table_address) begin
      host_table_address_next = hwdata[10:0];
    end else if (table_advance) begin
      host_table_address_next = host_table_address + 1'b1;
    end else begin
      host_table_address_next = host_table_address;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= 1'b0;
      host_table_select <= '0;
      host_table_address <= '0;
      irq_update <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      host_table_select <= host_table_select_next;
      host_table_address <= host_table_address_next;
      irq_update <= irq_status[0] && irq_enable;
    end
  end

  // HOST REGISTER READS
  // Reads see the next register values so that a write in the previous data phase is read back.
  always_comb begin
    case (haddr[11:2])
      10'h000: host_read_value = {16'h4743, 8'(LANES), 8'h01};
      10'h001: host_read_value = {30'b0, irq_status_next};
      10'h002: host_read_value = {31'b0, irq_enable_next};
      10'h003: host_read_value = {16'b0, update_count};
      10'h004: host_read_value = {16'b0, field_count};
      10'h005: host_read_value = {16'b0, sat_count};
      10'h006: host_read_value = {30'b0, crossing_busy, video_reset};
      10'h060: host_read_value = {30'b0, host_table_select_next};
      10'h061: host_read_value = {21'b0, host_table_address_next};
      default: host_read_value = '0;
    endcase
  end

  // BUS SEQUENCE
  assign crossing_start = bus_state == CROSS_WAIT && !video_reset && settled && crossing_ready;
  assign table_advance = bus_state == CROSS_BUSY && crossing_done && !crossing_result.refused && data_table;
  assign crossing_busy = !crossing_ready || !settled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      data_write <= 1'b0;
      data_table <= 1'b0;
      data_register <= '0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_table_select <= 1'b0;
      write_table_address <= 1'b0;
    end else begin
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_table_select <= 1'b0;
      write_table_address <= 1'b0;
      case (bus_state)
        CROSS_WAIT: begin
          if (video_reset) begin
            bus_state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (crossing_start) begin
            bus_state <= CROSS_BUSY;
          end
        end
        CROSS_BUSY: begin
          if (video_reset || (crossing_done && crossing_result.refused)) begin
            bus_state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (crossing_done) begin
            bus_state <= READY;
            hreadyout <= 1'b1;
            if (!data_write) begin
              hrdata <= crossing_result.data;
            end
          end
        end
        ERROR_FIRST: begin
          bus_state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          bus_state <= READY;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (take) begin
            data_write <= hwrite;
            data_table <= table_data;
            data_register <= haddr[6:2];
            if (!legal) begin
              bus_state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (video_register || table_data) begin
              bus_state <= video_reset ? ERROR_FIRST : CROSS_WAIT;
              hreadyout <= 1'b0;
              hresp <= video_reset;
            end else if (hwrite) begin
              write_irq_status <= haddr[11:2] == 10'h001;
              write_irq_enable <= haddr[11:2] == 10'h002;
              write_table_select <= haddr[11:2] == 10'h060;
              write_table_address <= haddr[11:2] == 10'h061;
            end else begin
              hrdata <= host_read_value;
            end
          end
        end
      endcase
    end
  end

  // VIDEO CROSSING
  assign crossing_request.write = data_write;
  assign crossing_request.table_access = data_table;
  assign crossing_request.select = host_table_select;
  assign crossing_request.address = data_table ? host_table_address : {6'b0, data_register};
  assign crossing_request.data = hwdata;

  request_t access;
  result_t access_result;
  logic access_perform;
  logic access_performed;
  logic host_reset;

  gcr_handshake #(
    .REQUEST_WIDTH($bits(request_t)),
    .RESULT_WIDTH($bits(result_t))
  ) u_handshake (
    .hclk(hclk),
    .hresetn(hresetn),
    .start(crossing_start),
    .video_reset(video_reset),
    .request_data(crossing_request),
    .ready(crossing_ready),
    .done(crossing_done),
    .result(crossing_result),
    .clk(clk),
    .reset_n(reset_n),
    .host_reset(host_reset),
    .perform(access_perform),
    .shadow(access),
    .performed(access_performed),
    .performed_result(access_result)
  );

  // UPDATE-DONE TOGGLE
  // Three stages, one more than usual, so the video reset indicator always arrives first. No more,
  // because the change that a short video reset makes must also be gone before the indicator clears.
  logic update_toggle;

  gcr_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_update_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .d(update_toggle),
    .q(update_toggle_synchronized)
  );

  // The reference follows the synchronizer every cycle; a change counts only once settled and
  // outside a video reset, so neither reset raises an event.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      update_toggle_reference <= 1'b0;
    end else begin
      update_toggle_reference <= update_toggle_synchronized;
    end
  end

  assign update_done_event = settled && !video_reset && update_toggle_synchronized != update_toggle_reference;

  // GRAY COUNTERS
  gcr_gray_sync #(
    .WIDTH(16),
    .STAGES(3)
  ) u_update_count (
    .source_clk(clk),
    .source_reset_n(reset_n),
    .increment(update_event),
    .destination_clk(hclk),
    .destination_reset_n(hresetn),
    .hold(video_reset),
    .count(update_count)
  );

  gcr_gray_sync #(
    .WIDTH(16),
    .STAGES(3)
  ) u_field_count (
    .source_clk(clk),
    .source_reset_n(reset_n),
    .increment(field_event),
    .destination_clk(hclk),
    .destination_reset_n(hresetn),
    .hold(video_reset),
    .count(field_count)
  );

  gcr_gray_sync #(
    .WIDTH(16),
    .STAGES(3)
  ) u_sat_count (
    .source_clk(clk),
    .source_reset_n(reset_n),
    .increment(out_saturated),
    .destination_clk(hclk),
    .destination_reset_n(hresetn),
    .hold(video_reset),
    .count(sat_count)
  );

  // =========================================================================
  // CLK DOMAIN
  // =========================================================================

  logic host_reset_synchronized;
  logic host_reset_delayed;
  logic [7:0] discard_count;
  logic [7:0] refuse_count;
  logic register_write;
  logic [31:0] register_read_value;
  logic table_refused;
  logic table_in_range;
  logic table_start;
  logic table_waiting;
  logic table_from_solver;
  logic table_ready;

  // HOST RESET INDICATOR
  // hresetn clears an hclk flop directly and that flop presets the indicator, so that the crossing
  // starts at a register whose delay fits one clk period while a pulse shorter than hclk is still
  // seen. In test mode the pin drives the preset itself, so that scan controls it.
  logic host_running;
  logic host_reset_preset_n;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_running <= 1'b0;
    end else begin
      host_running <= 1'b1;
    end
  end

  assign host_reset_preset_n = test_mode ? hresetn : host_running;

  gcr_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b1)
  ) u_host_reset_sync (
    .clk(clk),
    .reset_n(host_reset_preset_n),
    .d(1'b0),
    .q(host_reset_synchronized)
  );

  always_ff @(posedge clk) begin
    host_reset_delayed <= host_reset_synchronized;
    host_reset <= host_reset_delayed;
  end

  // EVENT TOGGLE AND COUNTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_toggle <= 1'b0;
      discard_count <= '0;
      refuse_count <= '0;
    end else begin
      if (update_event) begin
        update_toggle <= !update_toggle;
      end
      if (capture_discard) begin
        discard_count <= discard_count + 1'b1;
      end
      if (refuse_event) begin
        refuse_count <= refuse_count + 1'b1;
      end
    end
  end

  // REGISTER FILE
  assign register_write = access_perform && access.write && !access.table_access;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
      restart <= 1'b0;
      load <= 1'b0;
      mu <= 4'd4;
      cap_offset <= '0;
      spec_shift <= 5'd15;
      phase_write <= 1'b0;
      phase_value <= '0;
      win_delay_write <= 1'b0;
      win_delay_index <= '0;
      win_delay_value <= '0;
    end else begin
      restart <= 1'b0;
      load <= 1'b0;
      phase_write <= 1'b0;
      win_delay_write <= 1'b0;
      if (register_write) begin
        case (access.address[4:0])
          5'd0: begin
            enable <= access.data[0];
            restart <= access.data[1];
            load <= access.data[2] && !access.data[0] && !enable && !busy;
          end
          5'd1: mu <= access.data[3:0];
          5'd2: cap_offset <= access.data[10:0];
          5'd3: spec_shift <= access.data[4:0];
          5'd4: begin
            phase_write <= 1'b1;
            phase_value <= access.data[2:0];
          end
          5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23: begin
            win_delay_write <= 32'(access.address[2:0]) < WINDOWS;
            win_delay_index <= access.address[2:0];
            win_delay_value <= access.data[9:0];
          end
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    case (access.address[4:0])
      5'd0: register_read_value = {31'b0, enable};
      5'd1: register_read_value = {28'b0, mu};
      5'd2: register_read_value = {21'b0, cap_offset};
      5'd3: register_read_value = {27'b0, spec_shift};
      5'd4: register_read_value = {29'b0, phase};
      5'd5: register_read_value = {27'b0, clearing, refused, fft_saturated, placed, busy};
      5'd6: register_read_value = {24'b0, discard_count};
      5'd7: register_read_value = {24'b0, refuse_count};
      5'd8: register_read_value = {20'b0, exponent_inverse, 4'b0, exponent_forward};
      5'd9: register_read_value = {14'b0, main_tap};
      5'd10: register_read_value = {16'b0, update_cycles};
      5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd23:
        register_read_value = {22'b0, delay_active[10 * access.address[2:0] +: 10]};
      default: register_read_value = '0;
    endcase
  end

  // TABLE PORT
  assign table_refused = enable || busy;

  always_comb begin
    case (access.select)
      2'd0: table_in_range = 1'b1;
      2'd1: table_in_range = access.address < 11'd512;
      2'd2: table_in_range = 32'(access.address) < TAPS;
      default: table_in_range = 1'b0;
    endcase
  end

  assign table_start = access_perform && access.table_access && !table_refused && table_in_range;
  assign table_ready = table_from_solver ? solver_table_ready : transform_table_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      transform_table_valid <= 1'b0;
      solver_table_valid <= 1'b0;
      table_write <= 1'b0;
      table_select <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
      table_waiting <= 1'b0;
      table_from_solver <= 1'b0;
    end else begin
      transform_table_valid <= 1'b0;
      solver_table_valid <= 1'b0;
      if (table_start) begin
        transform_table_valid <= !access.select[1];
        solver_table_valid <= access.select[1];
        table_write <= access.write;
        table_select <= access.select[0];
        table_address <= access.address;
        table_write_data <= access.data;
        table_waiting <= 1'b1;
        table_from_solver <= access.select[1];
      end else if (table_ready) begin
        table_waiting <= 1'b0;
      end
    end
  end

  // ACCESS RESULT
  assign access_performed = (access_perform && !table_start) || (table_waiting && table_ready);

  always_comb begin
    access_result.refused = access_perform && access.table_access && table_refused;
    if (table_waiting) begin
      access_result.data = table_from_solver ? {{16{solver_table_read_data[15]}}, solver_table_read_data} : transform_table_read_data;
    end else if (access.table_access) begin
      access_result.data = '0;
    end else begin
      access_result.data = register_read_value;
    end
  end

endmodule
