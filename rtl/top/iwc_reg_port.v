// Register port handshake in the clk_reg domain.
module iwc_reg_port (
  input  wire        clk,
  input  wire        rst_n,

  // register port
  input  wire        reg_req,
  output reg         reg_ack,
  output reg         reg_err,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg  [31:0] reg_rdata,

  // request to the core, held while core_req is 1
  output reg         core_req,
  output reg         core_write,
  output reg  [3:0]  core_index,        // reg_addr[5:2]
  output reg  [4:0]  core_wdata,       // {reg_wdata[7:4], reg_wdata[0]}

  // from the core, unsynchronized
  input  wire        core_ack,
  input  wire        core_err,
  input  wire [31:0] core_rdata,
  input  wire        core_busy
);

  // SYNCHRONIZERS
  wire ack_seen;
  wire busy_seen;

  iwc_sync u_sync_ack (
    .clk      (clk),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  iwc_sync u_sync_busy (
    .clk      (clk),
    .data_in  (core_busy),
    .data_out (busy_seen)
  );

  // ADDRESS DECODE
  localparam [31:0] ID_VALUE = 32'h4957_4301;
  wire is_id;
  wire is_status;
  wire is_core;
  wire [31:0] port_rdata;

  assign is_id = reg_addr == 8'h00;
  assign is_status = reg_addr == 8'h04;
  assign is_core = (reg_addr == 8'h10) | (reg_addr == 8'h14) | (reg_addr == 8'h20) | (reg_addr == 8'h24) | (reg_addr == 8'h28) | (reg_addr == 8'h2c);
  assign port_rdata = is_id ? ID_VALUE : {31'd0, ~busy_seen};

  // HANDSHAKE
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] CORE = 2'd1;
  localparam [1:0] DONE = 2'd2;
  reg [1:0] state;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
      core_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            if (is_id | is_status) begin
              reg_ack <= 1'b1;
              reg_err <= reg_write;
              reg_rdata <= reg_write ? 32'd0 : port_rdata;
              state <= DONE;
            end else if (~is_core | busy_seen) begin
              reg_ack <= 1'b1;
              reg_err <= 1'b1;
              reg_rdata <= 32'd0;
              state <= DONE;
            end else if (~ack_seen) begin
              core_req <= 1'b1;
              state <= CORE;
            end
          end
        end
        CORE: begin
          if (busy_seen) begin
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            reg_rdata <= 32'd0;
            state <= DONE;
          end else if (ack_seen) begin
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= core_err;
            reg_rdata <= core_rdata;
            state <= DONE;
          end
        end
        default: begin
          if (~reg_req) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // These have no reset, so that a register reset cannot change them while
  // the core may still see the request high.
  always @(posedge clk)
    if (rst_n && state == IDLE && reg_req && is_core && !busy_seen && !ack_seen) begin
      core_write <= reg_write;
      core_index <= reg_addr[5:2];
      core_wdata <= {reg_wdata[7:4], reg_wdata[0]};
    end

endmodule
