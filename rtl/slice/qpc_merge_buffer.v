module qpc_merge_buffer #(
  parameter DEPTH = 16
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         cfg_enable,
  input  wire [7:0]   cfg_hold,
  input  wire [2:0]   cfg_fold_max,
  input  wire         ins_valid,
  output wire         ins_ready,
  input  wire [13:0]  ins_qid,
  input  wire [15:0]  ins_cid,
  input  wire [14:0]  ins_status,
  input  wire [31:0]  ins_dw0,
  input  wire         ins_backend,
  input  wire         flush_valid,
  input  wire [13:0]  flush_qid,
  output wire         post_valid,
  input  wire         post_ready,
  output wire [13:0]  post_qid,
  output wire [4:0]   post_entry,
  output wire [2:0]   post_count,
  output wire [2:0]   post_backend,
  input  wire         park_valid,
  input  wire [4:0]   park_entry,
  input  wire         resume_valid,
  input  wire [4:0]   resume_entry,
  input  wire [4:0]   rd_entry,
  output wire [251:0] rd_items,
  input  wire         free_valid,
  input  wire [4:0]   free_entry,
  output wire [5:0]   used,
  output wire         busy
);

  localparam [6:0] CAPACITY = DEPTH[6:0];

  integer i;
  integer j;
  integer k;

  // fold limit
  reg [2:0] fold_limit;

  always @(posedge clk) begin
    if (rst)
      fold_limit <= 3'd1;
    else if (!cfg_enable || cfg_fold_max == 3'd0)
      fold_limit <= 3'd1;
    else if (cfg_fold_max > 3'd4)
      fold_limit <= 3'd4;
    else
      fold_limit <= cfg_fold_max;
  end

  // insert register
  reg         ready_reg;
  reg         pending_valid;
  reg  [13:0] pending_qid;
  reg  [62:0] pending_item;
  reg         pending_backend;
  wire        accept;

  assign accept = ins_valid & ready_reg;
  assign ins_ready = ready_reg;

  always @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= accept;
  end

  always @(posedge clk) begin
    if (accept) begin
      pending_qid <= ins_qid;
      pending_item <= {ins_status, ins_cid, ins_dw0};
      pending_backend <= ins_backend;
    end
  end

  // flush register
  reg flush_pending;
  reg flush_same_queue;

  always @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      flush_same_queue <= 1'b0;
    end
    else begin
      flush_pending <= flush_valid;
      flush_same_queue <= flush_valid & (flush_qid == ins_qid);
    end
  end

  // entry state
  reg [DEPTH-1:0]       entry_valid;
  reg [DEPTH-1:0]       entry_open;
  reg [DEPTH-1:0]       entry_picked;
  reg [DEPTH-1:0]       entry_parked;
  reg [DEPTH*14-1:0]    entry_qid;
  reg [DEPTH*3-1:0]     entry_count;
  reg [DEPTH*3-1:0]     entry_backend;
  reg [DEPTH*8-1:0]     entry_age;
  reg [DEPTH*252-1:0]   entry_items;
  reg [5:0]             used_count;
  reg                   blocked;
  wire [DEPTH*DEPTH-1:0] ahead;
  wire [DEPTH-1:0]       allocate;

  // opening order
  // ahead[i*DEPTH+j] is set when entry i opened before entry j. only the upper
  // triangle is stored, and the diagonal reads as 1 so that a row can be ANDed whole.
  genvar row;
  genvar column;

  generate
    for (row = 0; row < DEPTH; row = row + 1) begin : order_row
      assign ahead[row*DEPTH+row] = 1'b1;
      for (column = row + 1; column < DEPTH; column = column + 1) begin : order_column
        reg row_first;

        always @(posedge clk) begin
          if (rst)
            row_first <= 1'b0;
          else if (allocate[row])
            row_first <= 1'b0;
          else if (allocate[column])
            row_first <= 1'b1;
        end

        assign ahead[row*DEPTH+column] = row_first;
        assign ahead[column*DEPTH+row] = ~row_first;
      end
    end
  endgenerate

  // queue-ID match
  // the insert and the flush are compared with the entry queue IDs as they are
  // registered. an entry opening in that cycle is compared with the queue ID it
  // takes, so back-to-back inserts of one queue fold.
  reg [DEPTH-1:0] insert_match;
  reg [DEPTH-1:0] flush_match;

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (accept)
        insert_match[i] <= allocate[i] ? (pending_qid == ins_qid) : (entry_qid[14*i +: 14] == ins_qid);
      if (flush_valid)
        flush_match[i] <= allocate[i] ? (pending_qid == flush_qid) : (entry_qid[14*i +: 14] == flush_qid);
    end
  end

  // entry conditions
  reg [DEPTH-1:0] insert_hit;
  reg [DEPTH-1:0] flush_hit;
  reg [DEPTH-1:0] expired;
  reg [DEPTH-1:0] full;
  reg [DEPTH-1:0] oldest_open;
  reg [DEPTH-1:0] first_free;
  reg [DEPTH-1:0] freed;
  wire [DEPTH-1:0] sealed;
  wire            starve;

  assign sealed = entry_valid & ~entry_open & ~entry_parked;

  // a refused insert seals the oldest open entry only while no sealed entry is
  // left, because a sealed entry frees a place without help. an entry whose
  // post waits in the miss table for a fill does not count.
  assign starve = blocked & (used_count == CAPACITY[5:0]) & ~(|sealed);

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      insert_hit[i] = entry_open[i] & insert_match[i];
      flush_hit[i] = entry_open[i] & flush_pending & flush_match[i];
      expired[i] = entry_age[8*i +: 8] >= cfg_hold;
      full[i] = entry_count[3*i +: 3] >= fold_limit;
      freed[i] = free_valid & (free_entry == i[4:0]);
    end
  end

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      oldest_open[i] = entry_open[i];
      for (j = 0; j < DEPTH; j = j + 1)
        oldest_open[i] = oldest_open[i] & (~entry_open[j] | ahead[i*DEPTH+j]);
    end
  end

  always @(*) begin
    first_free = {DEPTH{1'b0}};
    for (i = DEPTH - 1; i >= 0; i = i - 1) begin
      if (!entry_valid[i]) begin
        first_free = {DEPTH{1'b0}};
        first_free[i] = 1'b1;
      end
    end
  end

  // seal
  // a sealed entry has left the queue-ID search and takes no more folds.
  wire [DEPTH-1:0] seal;

  assign seal = entry_open & (expired | full | flush_hit | ({DEPTH{starve}} & oldest_open));

  // insert decision
  // fold into the open entry of the queue unless it is sealed in this cycle,
  // else open the first free entry. a flush of the same queue in this cycle
  // seals the new entry as it opens.
  wire [DEPTH-1:0] fold;
  wire [DEPTH-1:0] target;
  wire             seal_on_open;
  wire             open_new;

  assign fold = {DEPTH{pending_valid}} & insert_hit & ~seal;
  assign open_new = pending_valid & ~(|fold);
  assign allocate = {DEPTH{open_new}} & first_free;
  assign target = fold | allocate;
  assign seal_on_open = flush_same_queue;

  // entry flags
  always @(posedge clk) begin
    if (rst) begin
      entry_valid <= {DEPTH{1'b0}};
      entry_open <= {DEPTH{1'b0}};
    end
    else begin
      entry_valid <= (entry_valid | allocate) & ~freed;
      entry_open <= (entry_open & ~seal) | (allocate & {DEPTH{~seal_on_open}});
    end
  end

  // free entries keep count, backend count and age at zero
  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (rst || freed[i]) begin
        entry_count[3*i +: 3] <= 3'd0;
        entry_backend[3*i +: 3] <= 3'd0;
      end
      else if (target[i]) begin
        entry_count[3*i +: 3] <= entry_count[3*i +: 3] + 3'd1;
        entry_backend[3*i +: 3] <= entry_backend[3*i +: 3] + {2'd0, pending_backend};
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (rst || freed[i])
        entry_age[8*i +: 8] <= 8'd0;
      else if (entry_open[i] && entry_age[8*i +: 8] != 8'hff)
        entry_age[8*i +: 8] <= entry_age[8*i +: 8] + 8'd1;
    end
  end

  // entry data
  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (allocate[i])
        entry_qid[14*i +: 14] <= pending_qid;
      for (k = 0; k < 4; k = k + 1) begin
        if (target[i] && entry_count[3*i +: 3] == k[2:0])
          entry_items[63*(4*i+k) +: 63] <= pending_item;
      end
    end
  end

  // occupancy and ready
  // ready counts the registered insert as if it opens an entry, so it can stay
  // low for one cycle after a fold into an almost full buffer.
  wire [6:0] reserved;
  wire       ready_next;

  assign reserved = {1'b0, used_count} + {6'd0, pending_valid} + {6'd0, accept};
  assign ready_next = free_valid ? (reserved <= CAPACITY) : (reserved < CAPACITY);

  always @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
      blocked <= 1'b0;
      used_count <= 6'd0;
    end
    else begin
      ready_reg <= ready_next;
      blocked <= ins_valid & ~ready_reg;
      used_count <= used_count + {5'd0, open_new} - {5'd0, free_valid};
    end
  end

  assign used = used_count;
  assign busy = (used_count != 6'd0) | pending_valid;

  // post selection
  // sealed entries post oldest first. this keeps the order of one queue,
  // because a queue opens its next entry only once its previous one is sealed.
  // the next post is picked a cycle ahead into a one-hot candidate register to
  // keep the order search and the field mux in separate cycles.
  reg  [DEPTH-1:0] waiting;
  reg  [DEPTH-1:0] oldest_waiting;
  reg  [DEPTH-1:0] candidate;
  reg              candidate_valid;
  reg  [13:0]      pick_qid;
  reg  [4:0]       pick_entry;
  reg  [2:0]       pick_count;
  reg  [2:0]       pick_backend;
  reg              post_valid_reg;
  reg  [13:0]      post_qid_reg;
  reg  [4:0]       post_entry_reg;
  reg  [2:0]       post_count_reg;
  reg  [2:0]       post_backend_reg;
  wire             post_load;
  wire             candidate_load;

  always @(*) begin
    waiting = entry_valid & ~entry_open & ~entry_picked;
    for (i = 0; i < DEPTH; i = i + 1) begin
      oldest_waiting[i] = waiting[i];
      for (j = 0; j < DEPTH; j = j + 1)
        oldest_waiting[i] = oldest_waiting[i] & (~waiting[j] | ahead[i*DEPTH+j]);
    end
  end

  assign post_load = ~post_valid_reg | post_ready;
  assign candidate_load = post_load | ~candidate_valid;

  always @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate <= {DEPTH{1'b0}};
    end
    else if (candidate_load) begin
      candidate_valid <= |waiting;
      candidate <= oldest_waiting;
    end
  end

  // posts parked for a fill, until their replay goes on
  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (rst || freed[i] || (resume_valid && resume_entry == i[4:0]))
        entry_parked[i] <= 1'b0;
      else if (park_valid && park_entry == i[4:0])
        entry_parked[i] <= 1'b1;
    end
  end

  // an entry leaves the waiting set when it becomes the candidate
  always @(posedge clk) begin
    if (rst)
      entry_picked <= {DEPTH{1'b0}};
    else if (candidate_load)
      entry_picked <= (entry_picked | oldest_waiting) & ~freed;
    else
      entry_picked <= entry_picked & ~freed;
  end

  always @(*) begin
    pick_qid = 14'd0;
    pick_entry = 5'd0;
    pick_count = 3'd0;
    pick_backend = 3'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (candidate[i]) begin
        pick_qid = pick_qid | entry_qid[14*i +: 14];
        pick_entry = pick_entry | i[4:0];
        pick_count = pick_count | entry_count[3*i +: 3];
        pick_backend = pick_backend | entry_backend[3*i +: 3];
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      post_valid_reg <= 1'b0;
    else if (post_load)
      post_valid_reg <= candidate_valid;
  end

  always @(posedge clk) begin
    if (post_load) begin
      post_qid_reg <= pick_qid;
      post_entry_reg <= pick_entry;
      post_count_reg <= pick_count;
      post_backend_reg <= pick_backend;
    end
  end

  assign post_valid = post_valid_reg;
  assign post_qid = post_qid_reg;
  assign post_entry = post_entry_reg;
  assign post_count = post_count_reg;
  assign post_backend = post_backend_reg;

  // item read
  reg [251:0] read_items;

  always @(*) begin
    read_items = 252'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (rd_entry == i[4:0])
        read_items = entry_items[252*i +: 252];
    end
  end

  assign rd_items = read_items;

endmodule
