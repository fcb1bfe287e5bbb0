module qpc_top_place #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg             write_select;
    reg             read_select;
    reg [1:0]       count;

    always @(posedge clk) begin
        if (push & ~write_select)
            entry0 <= push_data;
        if (push & write_select)
            entry1 <= push_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_select <= 1'b0;
            read_select <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push)
                write_select <= ~write_select;
            if (pop)
                read_select <= ~read_select;
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    assign head_valid = count != 2'd0;
    assign head_data = read_select ? entry1 : entry0;

endmodule
