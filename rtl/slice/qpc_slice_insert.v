module qpc_slice_insert (
  input  wire        clk,
  input  wire        rst,

  input  wire        completion_announce,
  input  wire        completion_drop,

  input  wire        done_valid,
  output wire        done_ready,
  input  wire [13:0] done_qid,
  input  wire [15:0] done_cid,
  input  wire [14:0] done_status,
  input  wire [31:0] done_dw0,

  input  wire        reject_push,
  input  wire [13:0] reject_qid,
  input  wire [15:0] reject_cid,
  input  wire [14:0] reject_status,
  input  wire [1:0]  reserved,
  output wire        room,

  output wire        ins_valid,
  input  wire        ins_ready,
  output wire [13:0] ins_qid,
  output wire [15:0] ins_cid,
  output wire [14:0] ins_status,
  output wire [31:0] ins_dw0,
  output wire        ins_backend,

  output wire        busy
);

  wire        reject_valid;
  wire [44:0] reject_data;
  wire [1:0]  reject_count;
  reg  [1:0]  reject_held;
  reg  [44:0] reject_word [0:1];
  reg  [4:0]  reject_ahead [0:1];
  reg  [4:0]  in_path;
  reg         stalled;
  reg         stalled_reject;
  reg         last_reject;
  wire        choose_reject;
  wire        accept;
  wire        pop;
  wire [1:0]  leaving;
  wire        keep_first;
  wire        keep_second;
  wire [44:0] first_word;
  wire [4:0]  first_ahead;
  wire [4:0]  first_left;
  wire [4:0]  second_left;
  wire [4:0]  path_left;

  // completions ahead
  // the top announces each completion it accepts for the slice, so the count
  // covers the ones it still holds for want of a credit. they leave in order,
  // into the buffer or dropped at the slot check.
  assign leaving = {1'b0, accept & ~choose_reject} + {1'b0, completion_drop};
  assign path_left = in_path - {3'd0, leaving};

  always @(posedge clk) begin
    if (rst)
      in_path <= 5'd0;
    else
      in_path <= path_left + {4'd0, completion_announce};
  end

  // reject queue
  // a reject takes the number of completions then ahead of it and may enter
  // the buffer once they have, so that it never passes an older completion of
  // its queue, and later completions never hold it
  assign reject_valid = reject_held[0] & (reject_ahead[0] == 5'd0);
  assign reject_data = reject_word[0];
  assign reject_count = {1'b0, reject_held[0]} + {1'b0, reject_held[1]};
  assign pop = accept & choose_reject;

  assign keep_first = pop ? reject_held[1] : reject_held[0];
  assign keep_second = ~pop & reject_held[1];
  assign first_word = pop ? reject_word[1] : reject_word[0];
  assign first_ahead = pop ? reject_ahead[1] : reject_ahead[0];
  assign first_left = (first_ahead > {3'd0, leaving}) ? first_ahead - {3'd0, leaving} : 5'd0;
  assign second_left = (reject_ahead[1] > {3'd0, leaving}) ? reject_ahead[1] - {3'd0, leaving} : 5'd0;

  always @(posedge clk) begin
    if (rst)
      reject_held <= 2'b00;
    else
      reject_held <= {keep_second | (reject_push & keep_first), keep_first | reject_push};
  end

  always @(posedge clk) begin
    if (reject_push && !keep_first) begin
      reject_word[0] <= {reject_qid, reject_cid, reject_status};
      reject_ahead[0] <= path_left;
    end else begin
      reject_word[0] <= first_word;
      reject_ahead[0] <= first_left;
    end
    if (reject_push && keep_first) begin
      reject_word[1] <= {reject_qid, reject_cid, reject_status};
      reject_ahead[1] <= path_left;
    end else begin
      reject_ahead[1] <= second_left;
    end
  end

  assign room = ({1'b0, reject_count} + {1'b0, reserved}) < 3'd2;

  // alternate between rejects and completions, and keep an offer that the
  // buffer has not taken so that its data holds until it is taken
  assign choose_reject = stalled ? stalled_reject : (reject_valid & (~done_valid | ~last_reject));
  assign ins_valid = choose_reject ? reject_valid : done_valid;
  assign accept = ins_valid & ins_ready;
  assign done_ready = ins_ready & ~choose_reject;

  assign ins_qid = choose_reject ? reject_data[44:31] : done_qid;
  assign ins_cid = choose_reject ? reject_data[30:15] : done_cid;
  assign ins_status = choose_reject ? reject_data[14:0] : done_status;
  assign ins_dw0 = choose_reject ? 32'd0 : done_dw0;
  assign ins_backend = ~choose_reject;

  always @(posedge clk) begin
    if (rst) begin
      stalled <= 1'b0;
      stalled_reject <= 1'b0;
      last_reject <= 1'b0;
    end else begin
      stalled <= ins_valid & ~ins_ready;
      stalled_reject <= choose_reject;
      if (accept) begin
        last_reject <= choose_reject;
      end
    end
  end

  assign busy = reject_held[0] | stalled;

endmodule
