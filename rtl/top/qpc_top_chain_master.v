module qpc_top_chain_master (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  slice_done,
    input  wire        all_done,
    input  wire [7:0]  request_credits,
    input  wire        bridge_request,
    input  wire [3:0]  bridge_target,
    input  wire [5:0]  bridge_address,
    input  wire        bridge_write,
    input  wire [31:0] bridge_write_data,
    input  wire        bridge_epoch,
    output reg         bridge_acknowledge,
    output reg         bridge_busy,
    output reg         core_up,
    output reg  [31:0] bridge_read_data,
    output reg         bridge_error,
    output wire        bridge_response_epoch,
    output reg         chain_out_valid,
    output reg  [47:0] chain_out_data,
    input  wire        chain_middle_in_valid,
    input  wire [47:0] chain_middle_in_data,
    output reg         chain_middle_out_valid,
    output reg  [47:0] chain_middle_out_data,
    input  wire        chain_in_valid,
    input  wire [47:0] chain_in_data,
    output wire        chain_wake
);

    localparam IDLE = 2'd0;
    localparam EXECUTE = 2'd1;
    localparam CHAIN = 2'd2;
    localparam ACKNOWLEDGE = 2'd3;

    localparam TOP_TARGET = 4'd8;
    localparam IDENTIFIER = 32'h51504301;

    wire        request_seen;
    reg  [1:0]  state;
    reg  [3:0]  target;
    reg  [5:0]  address;
    reg         write;
    reg  [31:0] write_data;
    reg         epoch;
    reg         flush;
    reg  [31:0] scratch;
    reg  [31:0] top_read_data;
    reg         top_error;
    wire        top_access;
    wire        chain_start;
    wire        chain_response;

    qpc_sync u_request_sync (
        .clk(clk),
        .data_in(bridge_request),
        .data_out(request_seen)
    );

    // the ring side holds these words while its request is high
    always @(posedge clk) begin
        if (state == IDLE & request_seen) begin
            target <= bridge_target;
            address <= bridge_address;
            write <= bridge_write;
            write_data <= bridge_write_data;
            epoch <= bridge_epoch;
        end
    end

    // top registers
    always @(*) begin
        top_error = 1'b0;
        case (address)
            6'h00: top_read_data = IDENTIFIER;
            6'h01: top_read_data = scratch;
            6'h02: top_read_data = {24'd0, slice_done};
            6'h03: top_read_data = {24'd0, request_credits};
            default: begin
                top_read_data = 32'd0;
                top_error = 1'b1;
            end
        endcase
    end

    assign top_access = state == EXECUTE & all_done & target == TOP_TARGET;
    assign chain_start = state == EXECUTE & all_done & target != TOP_TARGET;

    always @(posedge clk) begin
        if (rst)
            scratch <= 32'd0;
        else if (top_access & write & address == 6'h01)
            scratch <= write_data;
    end

    // access sequence, four-phase against the ring side
    assign chain_response = chain_in_valid & chain_in_data[43];

    // A request still raised after a reset is the one it cut or one that came
    // during it, and is answered with an error without being executed.
    always @(posedge clk) begin
        if (rst)
            flush <= 1'b1;
        else if (~request_seen)
            flush <= 1'b0;
    end

    // bridge_error is held through a reset like the read data, because the
    // ring side may still take it behind an acknowledgement that the reset
    // cuts short
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            bridge_acknowledge <= 1'b0;
            bridge_busy <= 1'b0;
            chain_out_valid <= 1'b0;
        end else begin
            chain_out_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_seen & flush) begin
                        bridge_busy <= 1'b1;
                        bridge_error <= 1'b1;
                        bridge_acknowledge <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end else if (request_seen) begin
                        bridge_busy <= 1'b1;
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (~all_done) begin
                        bridge_error <= 1'b1;
                        bridge_acknowledge <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end else if (target == TOP_TARGET) begin
                        bridge_error <= top_error;
                        bridge_acknowledge <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end else begin
                        chain_out_valid <= 1'b1;
                        state <= CHAIN;
                    end
                end
                CHAIN: begin
                    if (chain_response) begin
                        bridge_error <= chain_in_data[44];
                        bridge_acknowledge <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end
                end
                default: begin
                    if (~request_seen) begin
                        bridge_acknowledge <= 1'b0;
                        bridge_busy <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == IDLE & request_seen & flush)
            bridge_read_data <= 32'd0;
        else if (state == EXECUTE & ~all_done)
            bridge_read_data <= 32'd0;
        else if (top_access)
            bridge_read_data <= top_read_data;
        else if (state == CHAIN & chain_response)
            bridge_read_data <= chain_in_data[31:0];
    end

    assign bridge_response_epoch = epoch;

    // request word for slice 0
    always @(posedge clk) begin
        if (chain_start)
            chain_out_data <= {2'd0, epoch, 1'b0, 1'b0, write, target, address, write_data};
    end

    // The chain passes a top register between slices 3 and 4, which sit at
    // opposite ends of the die.
    always @(posedge clk) begin
        if (rst)
            chain_middle_out_valid <= 1'b0;
        else
            chain_middle_out_valid <= chain_middle_in_valid;
    end

    always @(posedge clk) begin
        if (chain_middle_in_valid)
            chain_middle_out_data <= chain_middle_in_data;
    end

    always @(posedge clk) begin
        if (rst)
            core_up <= 1'b0;
        else
            core_up <= 1'b1;
    end

    assign chain_wake = state == CHAIN;

endmodule
