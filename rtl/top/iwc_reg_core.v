// Core-side registers, counters and the core end of the register handshake.
module iwc_reg_core (
  input  wire        clk,
  input  wire        rst_n,

  // request from the clk_reg side, fields held while port_req is 1
  input  wire        port_req,
  input  wire        port_write,
  input  wire [3:0]  port_index,
  input  wire [4:0]  port_wdata,       // {reg_wdata[7:4], reg_wdata[0]}
  output reg         core_ack,
  output reg         core_err,
  output reg  [31:0] core_rdata,

  // state of the core
  input  wire        core_busy,
  input  wire        flush_busy,
  output reg         flush_start,
  output reg         cfg_predict_en,
  output reg  [3:0]  cfg_dead_thresh,

  // events for the counters
  input  wire        lines_in0,
  input  wire        lines_in1,
  input  wire        drain_llc,
  input  wire        drain_mem,
  input  wire        feedback
);

  // REQUEST
  // A request is served only after it has been seen low since this domain's
  // reset, so that a request raised before the reset is never carried out.
  wire req_seen;
  reg  armed;
  wire serve;

  iwc_sync u_sync_req (
    .clk      (clk),
    .data_in  (port_req),
    .data_out (req_seen)
  );

  assign serve = armed & req_seen & ~core_ack;

  // COUNTERS
  // Events are registered first, since they come straight from port pins.
  reg  [1:0]  step_lines;
  reg         step_llc;
  reg         step_mem;
  reg         step_feedback;
  wire [31:0] lines_in;
  wire [31:0] drains_llc;
  wire [31:0] drains_mem;
  wire [31:0] feedback_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      step_lines <= 2'd0;
      step_llc <= 1'b0;
      step_mem <= 1'b0;
      step_feedback <= 1'b0;
    end else begin
      step_lines <= {1'b0, lines_in0} + {1'b0, lines_in1};
      step_llc <= drain_llc;
      step_mem <= drain_mem;
      step_feedback <= feedback;
    end
  end

  iwc_event_counter u_lines_in (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (step_lines),
    .count (lines_in)
  );

  iwc_event_counter u_drains_llc (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({1'b0, step_llc}),
    .count (drains_llc)
  );

  iwc_event_counter u_drains_mem (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({1'b0, step_mem}),
    .count (drains_mem)
  );

  iwc_event_counter u_feedback (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({1'b0, step_feedback}),
    .count (feedback_count)
  );

  // DECODE
  localparam [3:0] CONTROL = 4'h4;
  localparam [3:0] FLUSH = 4'h5;
  localparam [3:0] LINES_IN = 4'h8;
  localparam [3:0] DRAINS_LLC = 4'h9;
  localparam [3:0] DRAINS_MEM = 4'ha;
  localparam [3:0] FEEDBACK = 4'hb;
  reg  [31:0] value;
  reg         known;
  reg         writable;
  wire        refuse;

  always @(*) begin
    value = 32'd0;
    known = 1'b1;
    writable = 1'b0;
    case (port_index)
      CONTROL: begin
        value = {24'd0, cfg_dead_thresh, 3'd0, cfg_predict_en};
        writable = 1'b1;
      end
      FLUSH: begin
        value = {31'd0, flush_busy};
        writable = 1'b1;
      end
      LINES_IN: value = lines_in;
      DRAINS_LLC: value = drains_llc;
      DRAINS_MEM: value = drains_mem;
      FEEDBACK: value = feedback_count;
      default: known = 1'b0;
    endcase
  end

  assign refuse = core_busy | ~known | (port_write & ~writable);

  // SERVE
  localparam [3:0] THRESH_RESET = 4'd8;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      core_ack <= 1'b0;
      core_err <= 1'b0;
      core_rdata <= 32'd0;
      flush_start <= 1'b0;
      cfg_predict_en <= 1'b1;
      cfg_dead_thresh <= THRESH_RESET;
    end else begin
      armed <= armed | ~req_seen;
      flush_start <= 1'b0;
      if (serve) begin
        core_ack <= 1'b1;
        core_err <= refuse;
        core_rdata <= (refuse | port_write) ? 32'd0 : value;
        if (~refuse & port_write & (port_index == CONTROL)) begin
          cfg_predict_en <= port_wdata[0];
          cfg_dead_thresh <= port_wdata[4:1];
        end
        if (~refuse & port_write & (port_index == FLUSH))
          flush_start <= port_wdata[0] & ~flush_busy;
      end else if (~req_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

endmodule
