module qpc_top_round_robin (
    input  wire       clk,
    input  wire       rst,
    input  wire [3:0] request,
    input  wire       enable,
    output wire       grant_valid,
    output wire [1:0] grant_index
);

    reg  [1:0] pointer;
    wire [7:0] doubled;
    wire [2:0] rotated;
    wire [1:0] offset;

    // first request at or after the pointer
    assign doubled = {request, request};
    assign rotated = doubled[{1'b0, pointer} +: 3];
    assign offset = rotated[0] ? 2'd0 : rotated[1] ? 2'd1 : rotated[2] ? 2'd2 : 2'd3;
    assign grant_index = pointer + offset;
    assign grant_valid = enable & (|request);

    always @(posedge clk) begin
        if (rst)
            pointer <= 2'd0;
        else if (grant_valid)
            pointer <= grant_index + 2'd1;
    end

endmodule
