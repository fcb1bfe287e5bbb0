module qpc_top_request_end #(
    parameter WIDTH = 128
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               port_reset,
    input  wire [3:0]         column_valid,
    input  wire [4*WIDTH-1:0] column_data,
    output reg  [3:0]         column_taken,
    output wire               out_valid,
    output reg  [WIDTH-1:0]   out_data,
    input  wire               credit,
    output reg  [7:0]         credit_count
);

    reg              credit_q;
    reg              valid_register;
    wire [3:0]       eligible;
    wire             grant_valid;
    wire [1:0]       grant_index;
    wire [WIDTH-1:0] selected;

    always @(posedge clk) begin
        credit_q <= credit;
    end

    assign eligible = column_valid & ~column_taken;

    qpc_top_round_robin u_arbiter (
        .clk(clk),
        .rst(rst),
        .request(eligible),
        .enable(credit_count != 8'd0),
        .grant_valid(grant_valid),
        .grant_index(grant_index)
    );

    assign selected = column_data[grant_index * WIDTH +: WIDTH];

    always @(posedge clk) begin
        if (rst) begin
            column_taken <= 4'd0;
            credit_count <= 8'd0;
        end else begin
            column_taken <= grant_valid ? 4'd1 << grant_index : 4'd0;
            credit_count <= credit_count + {7'd0, credit_q} - {7'd0, grant_valid};
        end
    end

    always @(posedge clk) begin
        if (rst)
            valid_register <= 1'b0;
        else
            valid_register <= grant_valid;
    end

    // closed at once by port_reset, and by rst until the register is cleared
    assign out_valid = valid_register & ~port_reset & ~rst;

    always @(posedge clk) begin
        if (grant_valid)
            out_data <= selected;
    end

endmodule
