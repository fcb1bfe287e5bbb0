module qpc_top_retire (
    input  wire        clk,
    input  wire        west_rst,
    input  wire [3:0]  column_rst,
    input  wire        taken,
    input  wire [13:0] taken_qid,
    output reg  [7:0]  slice_taken
);

    reg        taken_q;
    reg  [2:0] taken_slice;
    wire [2:0] slice;

    integer index;

    qpc_top_hash u_hash (
        .qid(taken_qid),
        .slice(slice)
    );

    // west register beside the port register; out_ready arrives late and
    // meets only the last gate in front of it
    always @(posedge clk) begin
        if (west_rst)
            taken_q <= 1'b0;
        else
            taken_q <= taken;
    end

    always @(posedge clk) begin
        if (taken)
            taken_slice <= slice;
    end

    // spine registers at each slice's column, which drive the pin and wake
    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (column_rst[index % 4])
                slice_taken[index] <= 1'b0;
            else
                slice_taken[index] <= taken_q & (taken_slice == index[2:0]);
        end
    end

endmodule
