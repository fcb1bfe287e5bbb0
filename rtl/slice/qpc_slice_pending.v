module qpc_slice_pending (
  input  wire       clk,
  input  wire       rst,
  input  wire       cqe_taken,
  input  wire       record_push,
  input  wire [2:0] record_count,
  output reg        retire,
  output wire [4:0] stamp,
  output wire       busy
);

  reg  [4:0] pending;
  wire [4:0] added;

  // the stamp is the count after this cycle's record and pulse, so that an
  // acknowledgement pushed with the last record of its queue waits for it
  assign added = record_push ? {2'd0, record_count} : 5'd0;
  assign stamp = pending + added - {4'd0, retire};

  // the pulse register keeps the clock on for the edge that counts it
  assign busy = retire;

  always @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
      pending <= 5'd0;
    end else begin
      retire <= cqe_taken;
      pending <= stamp;
    end
  end

  // The checks start with the first reset, since the count is unknown until
  // then; the flag has no load and leaves no cell.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // at most 8 entries in the record queue and 5 beyond it, pulses on their
  // way included
  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      pending_bound: assert (pending <= 5'd13);
      retire_counted: assert (!(retire && pending == 5'd0));
    end
  end

endmodule
