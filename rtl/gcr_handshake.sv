// Four-phase request and acknowledge crossing from hclk to clk with held request and result registers.

module gcr_handshake #(
  parameter int REQUEST_WIDTH = 47,
  parameter int RESULT_WIDTH = 33
) (
  // HOST SIDE
  input  logic hclk,
  input  logic hresetn,
  input  logic start,                                // only while ready
  input  logic video_reset,                          // video reset indicator: drop the request unanswered
  input  logic [REQUEST_WIDTH-1:0] request_data,
  output logic ready,
  output logic done,                                 // result valid in this cycle
  output logic [RESULT_WIDTH-1:0] result,

  // VIDEO SIDE
  input  logic clk,
  input  logic reset_n,
  input  logic host_reset,                           // host reset indicator
  output logic perform,                              // pulse: carry out the shadow
  output logic [REQUEST_WIDTH-1:0] shadow,
  input  logic performed,
  input  logic [RESULT_WIDTH-1:0] performed_result
);

  typedef enum logic [2:0] {
    WAIT_REPORT,
    WAIT_CLEAR,
    WAIT_LOW,
    IDLE,
    BUSY,
    DRAIN,
    ACKNOWLEDGED
  } video_state_t;

  logic request;
  logic acknowledge;
  logic acknowledge_synchronized;
  logic request_synchronized;
  logic video_reset_returned;
  video_state_t video_state;

  // REQUEST
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_synchronized || video_reset) begin
      request <= 1'b0;
    end
  end

  // The shadow has no reset so that a host reset never changes an access the video side may be carrying out.
  always_ff @(posedge hclk) begin
    if (start) begin
      shadow <= request_data;
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // Three stages put an acknowledge that a video reset forced behind the video reset indicator.
  gcr_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .d(acknowledge),
    .q(acknowledge_synchronized)
  );

  assign ready = !request && !acknowledge_synchronized;
  assign done = request && acknowledge_synchronized && !video_reset;

  // REQUEST SYNCHRONIZER
  gcr_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .reset_n(reset_n),
    .d(request),
    .q(request_synchronized)
  );

  // RETURNED VIDEO RESET INDICATOR
  // The host side can raise a request in the two hclk cycles before its indicator shows a video
  // reset, and then answers it ERROR. The video side therefore takes nothing after its reset until
  // it has seen the host side's indicator set and clear again, by which time that request is gone.
  gcr_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_video_reset_sync (
    .clk(clk),
    .reset_n(reset_n),
    .d(video_reset),
    .q(video_reset_returned)
  );

  // VIDEO SIDE SEQUENCE
  // The acknowledge stays high whenever the video side cannot take a request, so the host side
  // starts nothing until this side is idle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      video_state <= WAIT_REPORT;
      acknowledge <= 1'b1;
      perform <= 1'b0;
    end else begin
      perform <= 1'b0;
      case (video_state)
        WAIT_REPORT: begin
          if (video_reset_returned) begin
            video_state <= WAIT_CLEAR;
          end
        end
        WAIT_CLEAR: begin
          if (!video_reset_returned) begin
            video_state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (!host_reset && !request_synchronized) begin
            video_state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        IDLE: begin
          if (host_reset) begin
            video_state <= WAIT_LOW;
            acknowledge <= 1'b1;
          end else if (request_synchronized) begin
            video_state <= BUSY;
            perform <= 1'b1;
          end
        end
        BUSY: begin
          if (performed) begin
            video_state <= host_reset ? WAIT_LOW : ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end else if (host_reset) begin
            video_state <= DRAIN;
            acknowledge <= 1'b1;
          end
        end
        DRAIN: begin
          if (performed) begin
            video_state <= WAIT_LOW;
          end
        end
        ACKNOWLEDGED: begin
          if (host_reset) begin
            video_state <= WAIT_LOW;
          end else if (!request_synchronized) begin
            video_state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          video_state <= WAIT_REPORT;
          acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // RESULT
  // No reset, so a video reset cannot change the result while the host side takes it.
  always_ff @(posedge clk) begin
    if (video_state == BUSY && performed) begin
      result <= performed_result;
    end
  end

endmodule
