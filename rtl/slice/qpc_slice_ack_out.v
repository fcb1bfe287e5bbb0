module qpc_slice_ack_out (
  input  wire        clk,
  input  wire        rst,
  input  wire        push,
  input  wire [63:0] push_data,
  input  wire [4:0]  stamp,
  input  wire        retire,
  input  wire [1:0]  reserved,
  output wire        room,
  input  wire        credit_in,
  output reg         out_valid,
  output reg  [63:0] out_data,
  output wire        busy
);

  reg         credit_edge;
  reg  [1:0]  credits;
  reg  [1:0]  count;
  reg  [63:0] head_data;
  reg  [63:0] next_data;
  reg  [4:0]  head_wait;
  reg  [4:0]  next_wait;
  wire        deleted;
  wire [4:0]  push_wait;
  wire [4:0]  head_left;
  wire [4:0]  next_left;
  wire        queued;
  wire        credit_ok;
  wire        send_head;
  wire        bypass;
  wire        send;
  wire        load;
  wire        pop;
  wire [1:0]  slot;
  wire [3:0]  used;

  // only a delete acknowledged with status 0 waits for the entries counted
  // ahead of it, the others take no stamp and keep their place in order
  assign deleted = (push_data[1:0] == 2'd2) & (push_data[23:16] == 8'd0);
  assign push_wait = deleted ? stamp : 5'd0;

  // stamps count down with each retire pulse, but not in the cycle they are
  // loaded, since the stamp already counts that cycle's pulse
  assign head_left = ((head_wait != 5'd0) & retire) ? head_wait - 5'd1 : head_wait;
  assign next_left = ((next_wait != 5'd0) & retire) ? next_wait - 5'd1 : next_wait;

  // send in order, the head only once its stamp is zero
  assign queued = (count != 2'd0);
  assign credit_ok = (credits != 2'd0) | credit_edge;
  assign send_head = credit_ok & queued & (head_wait == 5'd0);
  assign bypass = credit_ok & ~queued & push & (push_wait == 5'd0);
  assign send = send_head | bypass;
  assign load = push & ~bypass;
  assign pop = send_head;
  assign slot = pop ? count - 2'd1 : count;

  assign used = {2'd0, count} + {2'd0, reserved};
  assign room = (used < 4'd2);
  assign busy = queued | out_valid | credit_edge | (credits != 2'd2);

  // two places, the head in place 0
  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      head_wait <= 5'd0;
      next_wait <= 5'd0;
    end else begin
      count <= count + {1'b0, load} - {1'b0, pop};
      if (load & (slot == 2'd0)) begin
        head_wait <= push_wait;
      end else if (pop) begin
        head_wait <= next_left;
      end else begin
        head_wait <= head_left;
      end
      if (load & (slot == 2'd1)) begin
        next_wait <= push_wait;
      end else begin
        next_wait <= next_left;
      end
    end
  end

  always @(posedge clk) begin
    if (load & (slot == 2'd0)) begin
      head_data <= push_data;
    end else if (pop) begin
      head_data <= next_data;
    end
    if (load & (slot == 2'd1)) begin
      next_data <= push_data;
    end
  end

  // edge register and credits
  always @(posedge clk) begin
    if (rst) begin
      credit_edge <= 1'b0;
      credits <= 2'd2;
      out_valid <= 1'b0;
      out_data <= 64'd0;
    end else begin
      credit_edge <= credit_in;
      credits <= credits - {1'b0, send} + {1'b0, credit_edge};
      out_valid <= send;
      if (send_head) begin
        out_data <= head_data;
      end else if (bypass) begin
        out_data <= push_data;
      end
    end
  end

endmodule
