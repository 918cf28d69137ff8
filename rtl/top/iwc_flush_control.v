// Init status and flush sequence of the core.
module iwc_flush_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] init_busy,          // from the stations
  input  wire [7:0] flush_done,
  input  wire [3:0] station_idle,
  input  wire       ports_quiet,        // both inbound stages empty, readys low
  input  wire       credits_home,
  input  wire       flush_start,
  output reg        core_busy,
  output reg        flush_busy,
  output reg        cfg_flush
);

  // STATUS LANDING
  reg [7:0] init_landed;
  reg [7:0] done_landed;
  reg [3:0] idle_landed;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_landed <= 8'hff;
      done_landed <= 8'h00;
      idle_landed <= 4'h0;
    end else begin
      init_landed <= init_busy;
      done_landed <= flush_done;
      idle_landed <= station_idle;
    end
  end

  // INIT
  always @(posedge clk) begin
    if (!rst_n)
      core_busy <= 1'b1;
    else
      core_busy <= core_busy & (|init_landed);
  end

  // FLUSH SEQUENCE
  // The station status arrives two cycles late, but a line in flight keeps
  // the steering credits short for longer than that, so settled can only be
  // seen once every line is in its slice's cache.
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] SETTLE = 2'd1;
  localparam [1:0] SWEEP = 2'd2;
  reg  [1:0] state;
  reg  [7:0] done_seen;
  wire       settled;

  assign settled = ports_quiet & credits_home & (&idle_landed);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flush_busy <= 1'b0;
      cfg_flush <= 1'b0;
      done_seen <= 8'h00;
    end else begin
      cfg_flush <= 1'b0;
      case (state)
        IDLE: begin
          if (flush_start & ~core_busy) begin
            flush_busy <= 1'b1;
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (settled) begin
            cfg_flush <= 1'b1;
            done_seen <= 8'h00;
            state <= SWEEP;
          end
        end
        default: begin
          done_seen <= done_seen | done_landed;
          if (&(done_seen | done_landed)) begin
            flush_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
