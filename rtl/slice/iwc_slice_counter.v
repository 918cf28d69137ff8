// Reuse counters: lookups for the tag pipeline and feedback updates with same-counter forwarding.
module iwc_slice_counter (
  input  wire        clk_core,
  input  wire        rst_core_n,

  input  wire        fb_valid,
  input  wire [10:0] fb_sig,
  input  wire        fb_used,
  output reg         fb_credit,

  input  wire        init_busy,
  input  wire [6:0]  init_row,

  input  wire        lookup,
  input  wire [10:0] lookup_sig,
  input  wire        predict_enable,
  input  wire [3:0]  dead_threshold,
  output wire        dead
);

  // CHECKS ARMED
  // The assertions wait for a first reset, since a simulation that starts from
  // random register values means nothing before it. The flag drives only them.
  /* verilator lint_off PROCASSINIT */
  reg checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk_core)
    if (!rst_core_n)
      checks_armed <= 1'b1;

  localparam RECORDS = 4;

  // FEEDBACK INPUT REGISTER

  reg        record_valid;
  reg [10:0] record_sig;
  reg        record_used;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      record_valid <= 1'b0;
    else
      record_valid <= fb_valid;
  end

  always @(posedge clk_core) begin
    record_sig <= fb_sig;
    record_used <= fb_used;
  end

  // FEEDBACK QUEUE

  reg [RECORDS*12-1:0] queue_record;
  reg [1:0]            queue_write;
  reg [1:0]            queue_read;
  reg [2:0]            queue_count;

  wire [11:0] queue_head = queue_record[queue_read*12 +: 12];
  wire        update_read = (queue_count != 3'd0) & ~lookup & ~init_busy;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      fb_credit <= 1'b0;
    end else begin
      if (record_valid)
        queue_write <= queue_write + 2'd1;
      if (update_read)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, record_valid} - {2'd0, update_read};
      fb_credit <= update_read;
    end
  end

  // One enable per record. A write at a variable offset becomes a shift by a negative amount once Yosys has
  // elaborated it, and Verilator misreads that shift.
  always @(posedge clk_core) begin : queue_fill
    integer r;

    for (r = 0; r < RECORDS; r = r + 1)
      if (record_valid && queue_write == r[1:0])
        queue_record[r*12 +: 12] <= {record_used, record_sig};
  end

  // READ PORT

  // Lookups take the read port first, and an update waits for a cycle without one.
  reg        read_valid;
  reg        read_lookup;
  reg [10:0] read_sig;
  reg        read_used;

  wire [10:0] port_sig = lookup ? lookup_sig : queue_head[10:0];

  always @(posedge clk_core) begin
    if (!rst_core_n)
      read_valid <= 1'b0;
    else
      read_valid <= lookup | update_read;
  end

  always @(posedge clk_core) begin
    read_lookup <= lookup;
    read_sig <= port_sig;
    read_used <= queue_head[11];
  end

  // FORWARDING AND UPDATE

  // The read port returns a row as it was before a write at the same edge, so the last write is kept and
  // forwarded to the operation that read behind it.
  reg        last_valid;
  reg [10:0] last_sig;
  reg [3:0]  last_value;

  wire [63:0] row;
  wire [3:0]  stored = row[read_sig[3:0]*4 +: 4];
  wire [3:0]  current = (last_valid && last_sig == read_sig) ? last_value : stored;
  wire        update = read_valid & ~read_lookup;
  reg  [3:0]  stepped;

  always @* begin
    if (read_used)
      stepped = (current == 4'd0) ? 4'd0 : current - 4'd1;
    else
      stepped = (current == 4'd15) ? 4'd15 : current + 4'd1;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      last_valid <= 1'b0;
    else
      last_valid <= update;
  end

  always @(posedge clk_core) begin
    last_sig <= read_sig;
    last_value <= stepped;
  end

  assign dead = predict_enable & (current >= dead_threshold);

  // COUNTER ARRAY

  wire        write_enable = update | init_busy;
  wire [6:0]  write_row = init_busy ? init_row : read_sig[10:4];
  wire [63:0] write_data = init_busy ? 64'd0 : {16{stepped}};
  wire [63:0] write_mask = init_busy ? {64{1'b1}} : (64'hf << {read_sig[3:0], 2'b00});

  iwc_counter_ram u_counter_ram (
    .clk           (clk_core),
    .read_enable   (lookup | update_read),
    .read_address  (port_sig[10:4]),
    .read_data     (row),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // CHECKS

  always @(posedge clk_core) begin
    if (rst_core_n && checks_armed) begin
      assert (!(record_valid && queue_count == RECORDS))
        else $error("feedback queue overflow: a record arrived without a credit");
      assert (!(lookup && init_busy))
        else $error("counter lookup during the init sweep");
    end
  end

endmodule
