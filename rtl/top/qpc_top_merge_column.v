module qpc_top_merge_column #(
    parameter WIDTH = 128
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             south_valid,
    input  wire [WIDTH-1:0] south_data,
    output reg              south_credit,
    input  wire             north_valid,
    input  wire [WIDTH-1:0] north_data,
    output reg              north_credit,
    output reg              column_valid,
    output reg  [WIDTH-1:0] column_data,
    input  wire             column_taken
);

    wire             south_head_valid;
    wire [WIDTH-1:0] south_head_data;
    wire             north_head_valid;
    wire [WIDTH-1:0] north_head_data;
    wire             column_free;
    wire             load;
    wire             pick_north;
    reg              prefer_north;

    // places for the items each slice may send on its own credits
    qpc_top_place #(
        .WIDTH(WIDTH)
    ) u_south_place (
        .clk(clk),
        .rst(rst),
        .push(south_valid),
        .push_data(south_data),
        .pop(load & ~pick_north),
        .head_valid(south_head_valid),
        .head_data(south_head_data)
    );

    qpc_top_place #(
        .WIDTH(WIDTH)
    ) u_north_place (
        .clk(clk),
        .rst(rst),
        .push(north_valid),
        .push_data(north_data),
        .pop(load & pick_north),
        .head_valid(north_head_valid),
        .head_data(north_head_data)
    );

    // column register, refilled once the end has taken it
    assign column_free = ~column_valid | column_taken;
    assign pick_north = north_head_valid & (~south_head_valid | prefer_north);
    assign load = column_free & (south_head_valid | north_head_valid);

    always @(posedge clk) begin
        if (rst) begin
            column_valid <= 1'b0;
            prefer_north <= 1'b0;
            south_credit <= 1'b0;
            north_credit <= 1'b0;
        end else begin
            column_valid <= load | ~column_free;
            if (load)
                prefer_north <= ~pick_north;
            south_credit <= load & ~pick_north;
            north_credit <= load & pick_north;
        end
    end

    always @(posedge clk) begin
        if (load)
            column_data <= pick_north ? north_head_data : south_head_data;
    end

endmodule
