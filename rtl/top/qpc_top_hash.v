module qpc_top_hash (
    input  wire [13:0] qid,
    output wire [2:0]  slice
);

    assign slice = qid[2:0] ^ qid[5:3] ^ qid[8:6] ^ qid[11:9] ^ {1'b0, qid[13:12]};

endmodule
