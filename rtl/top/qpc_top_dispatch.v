module qpc_top_dispatch #(
    parameter WIDTH = 128,
    parameter PLACES = 4,
    parameter TAG_SELECT = 0,
    parameter QID_LSB = 16
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               port_reset,
    input  wire               enable,
    input  wire               port_valid,
    output wire               port_ready,
    input  wire [WIDTH-1:0]   port_data,
    output reg  [7:0]         slice_valid,
    output reg  [7:0]         slice_accepted,
    output wire [4*WIDTH-1:0] column_data,
    input  wire [7:0]         slice_credit
);

    localparam COUNT_BITS = $clog2(PLACES + 1);

    reg                  port_valid_q;
    reg  [WIDTH-1:0]     port_data_q;
    reg                  ready_register;
    reg                  ready_q;
    wire                 accepted;
    wire [2:0]           port_slice;

    reg  [WIDTH-1:0]     hold_data [0:1];
    reg  [2:0]           hold_slice [0:1];
    reg  [1:0]           hold_count;
    reg                  hold_read;
    reg                  hold_write;
    wire                 hold_push;
    wire                 hold_pop;
    wire [1:0]           hold_count_next;

    wire                 from_hold;
    wire                 candidate_valid;
    wire [2:0]           candidate_slice;
    wire [WIDTH-1:0]     candidate_data;
    wire                 issue;
    wire [7:0]           issue_slice;

    reg  [7:0]           credit_q;
    reg  [COUNT_BITS-1:0] credit_count [0:7];
    wire [7:0]           has_credit;

    reg  [WIDTH-1:0]     column_register [0:3];

    integer index;
    genvar slice;

    // port registers
    always @(posedge clk) begin
        port_valid_q <= port_valid;
        port_data_q <= port_data;
    end

    // ready_q follows the ready register, not the gated port ready, so that
    // port_reset reaches no flop. An item taken here while the gate is already
    // closed is cleared by rst, which rises two or three edges later.
    always @(posedge clk) begin
        if (rst)
            ready_q <= 1'b0;
        else
            ready_q <= ready_register;
    end

    assign accepted = port_valid_q & ready_q;

    // slice of the item at the port
    generate
        if (TAG_SELECT) begin : g_tag
            assign port_slice = port_data_q[10:8];
        end else begin : g_hash
            qpc_top_hash u_hash (
                .qid(port_data_q[QID_LSB +: 14]),
                .slice(port_slice)
            );
        end
    endgenerate

    // each item taken is announced to its slice, which orders its rejects
    // behind the completions announced before them
    always @(posedge clk) begin
        if (rst)
            slice_accepted <= 8'd0;
        else
            slice_accepted <= accepted ? 8'd1 << port_slice : 8'd0;
    end

    // issue in arrival order, held items first
    assign from_hold = hold_count != 2'd0;
    assign candidate_valid = from_hold | accepted;
    assign candidate_slice = from_hold ? hold_slice[hold_read] : port_slice;
    assign candidate_data = from_hold ? hold_data[hold_read] : port_data_q;
    assign issue = candidate_valid & has_credit[candidate_slice];
    assign issue_slice = issue ? 8'd1 << candidate_slice : 8'd0;

    // hold buffer for items whose slice has no credit
    assign hold_pop = issue & from_hold;
    assign hold_push = accepted & (from_hold | ~issue);
    assign hold_count_next = hold_count + {1'b0, hold_push} - {1'b0, hold_pop};

    always @(posedge clk) begin
        if (hold_push) begin
            hold_data[hold_write] <= port_data_q;
            hold_slice[hold_write] <= port_slice;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            hold_count <= 2'd0;
            hold_read <= 1'b0;
            hold_write <= 1'b0;
        end else begin
            hold_count <= hold_count_next;
            if (hold_pop)
                hold_read <= ~hold_read;
            if (hold_push)
                hold_write <= ~hold_write;
        end
    end

    // The ready register must assume that an item arrives in every cycle in
    // which it is high. Two held places then cover the item at the port and
    // the one behind it.
    always @(posedge clk) begin
        if (rst)
            ready_register <= 1'b0;
        else
            ready_register <= enable & (ready_register ? hold_count_next == 2'd0 : hold_count_next != 2'd2);
    end

    // port_reset asserts with core_rst_n, so ready falls at once and no
    // handshake completes at an edge in reset. After a reset of one cycle
    // port_reset can fall as rst rises, so rst closes the port as well until
    // the register is cleared, and the register keeps it closed until rst
    // falls.
    assign port_ready = ready_register & ~port_reset & ~rst;

    // credits for the slice input queues
    always @(posedge clk) begin
        if (rst)
            credit_q <= 8'd0;
        else
            credit_q <= slice_credit;
    end

    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (rst)
                credit_count[index] <= {COUNT_BITS{1'b0}};
            else
                credit_count[index] <= credit_count[index] + {{(COUNT_BITS-1){1'b0}}, credit_q[index]} - {{(COUNT_BITS-1){1'b0}}, issue_slice[index]};
        end
    end

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_credit
            assign has_credit[slice] = credit_count[slice] != {COUNT_BITS{1'b0}};
        end
    endgenerate

    // spine registers, one per column
    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (issue_slice[index] | issue_slice[index + 4])
                column_register[index] <= candidate_data;
        end
    end

    always @(posedge clk) begin
        if (rst)
            slice_valid <= 8'd0;
        else
            slice_valid <= issue_slice;
    end

    assign column_data = {column_register[3], column_register[2], column_register[1], column_register[0]};

endmodule
