module qpc_slice_slots (
  input  wire        clk,
  input  wire        rst,
  input  wire        generation,

  input  wire        completion_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [63:0] completion_data,
  // verilator lint_on UNUSEDSIGNAL
  output wire        completion_pop,

  input  wire        capsule_write,
  input  wire [7:0]  capsule_slot,
  input  wire [13:0] capsule_qid,
  input  wire [15:0] capsule_cid,
  input  wire        held_valid,
  input  wire [7:0]  held_slot,
  input  wire        dispatch_valid,
  input  wire [7:0]  dispatch_slot,
  output reg         next_valid,
  output reg  [7:0]  next_slot,

  output wire        done_valid,
  input  wire        done_ready,
  output wire [13:0] done_qid,
  output wire [15:0] done_cid,
  output wire [14:0] done_status,
  output wire [31:0] done_dw0,

  output wire        accepted_event,
  output wire        dropped_event,
  output wire        busy
);

  reg  [255:0] slot_valid;
  reg          read_valid;
  reg  [14:0]  read_status;
  reg  [31:0]  read_dw0;
  // verilator lint_off UNUSEDSIGNAL
  wire [31:0]  ram_data;
  // verilator lint_on UNUSEDSIGNAL
  wire [7:0]   head_slot;
  wire         head_match;
  wire         read_room;
  wire         read;
  wire         drop;
  wire [76:0]  done_data;
  wire [76:0]  read_word;
  wire         done_queued;
  wire [76:0]  queued_data;
  wire [1:0]   done_count;
  wire         done_pop;
  wire         direct;
  reg  [255:0] taken;
  reg          free_found;
  reg  [7:0]   free_index;
  integer      i;

  // S0 check and slot read
  assign head_slot = completion_data[7:0];
  assign head_match = slot_valid[head_slot] & (completion_data[11] == generation);
  assign done_pop = done_queued & done_ready;
  assign direct = read_valid & ~done_queued & done_ready;
  assign read_room = ({1'b0, done_count} + {2'd0, read_valid & ~direct} - {2'd0, done_pop}) < 3'd2;
  assign drop = completion_valid & ~head_match;
  assign read = completion_valid & head_match & ~capsule_write & read_room;
  assign completion_pop = drop | read;
  assign accepted_event = read;
  assign dropped_event = drop;

  qpc_slot_ram u_slot_ram (
    .clk        (clk),
    .enable     (capsule_write | read),
    .write      (capsule_write),
    .address    (capsule_write ? capsule_slot : head_slot),
    .write_data ({2'b00, capsule_qid, capsule_cid}),
    .read_data  (ram_data)
  );

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always @(posedge clk) begin
    if (read) begin
      read_status <= completion_data[30:16];
      read_dw0 <= completion_data[63:32];
    end
  end

  // the read data goes to the merge insert in the cycle after the read, or is
  // caught then, because a capsule write may reach the macro in the next cycle
  assign read_word = {ram_data[29:16], ram_data[15:0], read_status, read_dw0};

  qpc_slice_fifo #(
    .WIDTH      (77),
    .DEPTH      (2),
    .INDEX_BITS (1)
  ) u_done_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (read_valid & ~direct),
    .push_data  (read_word),
    .pop        (done_pop),
    .head_valid (done_queued),
    .head_data  (queued_data),
    .count      (done_count)
  );

  assign done_valid = done_queued | read_valid;
  assign done_data = done_queued ? queued_data : read_word;

  assign done_qid = done_data[76:63];
  assign done_cid = done_data[62:47];
  assign done_status = done_data[46:32];
  assign done_dw0 = done_data[31:0];

  // valid bits
  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 256'd0;
    end else begin
      if (read) begin
        slot_valid[head_slot] <= 1'b0;
      end
      if (dispatch_valid) begin
        slot_valid[dispatch_slot] <= 1'b1;
      end
    end
  end

  // free slot a cycle ahead
  // the offered slot is kept out of the search whether or not a capsule takes
  // it, so the search needs no input from this cycle's issue
  always @* begin
    taken = slot_valid;
    if (next_valid) begin
      taken[next_slot] = 1'b1;
    end
    if (capsule_write) begin
      taken[capsule_slot] = 1'b1;
    end
    if (held_valid) begin
      taken[held_slot] = 1'b1;
    end
  end

  always @* begin
    free_found = 1'b0;
    free_index = 8'd0;
    for (i = 255; i >= 0; i = i - 1) begin
      if (!taken[i]) begin
        free_found = 1'b1;
        free_index = i[7:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_slot <= 8'd0;
    end else begin
      next_valid <= free_found;
      next_slot <= free_index;
    end
  end

  assign busy = read_valid | done_queued;

endmodule
