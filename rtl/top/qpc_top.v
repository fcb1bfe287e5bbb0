module qpc_top (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         scan_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         tr_cap_valid,
    output wire         tr_cap_ready,
    input  wire [127:0] tr_cap_data,
    output wire         tr_cqe_valid,
    input  wire         tr_cqe_ready,
    output wire [127:0] tr_cqe_data,
    output wire         be_cmd_valid,
    input  wire         be_cmd_ready,
    output wire [127:0] be_cmd_data,
    input  wire         be_cpl_valid,
    output wire         be_cpl_ready,
    input  wire [127:0] be_cpl_data,
    output wire         fab_req_valid,
    output wire [127:0] fab_req_data,
    input  wire         fab_req_credit,
    input  wire         fab_fill_valid,
    input  wire [127:0] fab_fill_data,
    output wire         fab_fill_credit,
    input  wire         adm_evt_valid,
    output wire         adm_evt_ready,
    input  wire [63:0]  adm_evt_data,
    output wire         adm_ack_valid,
    input  wire         adm_ack_ready,
    output wire [63:0]  adm_ack_data,
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data
);

    localparam COMMAND_WIDTH = 122;
    localparam CQE_WIDTH = 94;
    localparam REQUEST_WIDTH = 115;
    localparam ACK_WIDTH = 40;

    wire                         core_clock;
    wire                         ring_clock;
    wire                         core_reset;
    wire                         ring_reset;
    wire                         west_port_reset;
    wire                         east_port_reset;
    wire                         north_port_reset;
    wire [7:0]                   slice_reset;
    wire [3:0]                   column_reset;
    wire                         west_reset;
    wire                         east_reset;
    wire                         centre_reset;
    wire [7:0]                   init_done;
    wire [7:0]                   slice_done;
    wire                         all_done;
    wire [7:0]                   slice_wake;

    wire [7:0]                   capsule_valid;
    wire [511:0]                 capsule_column;
    wire [7:0]                   capsule_credit;
    wire [7:0]                   completion_valid;
    wire [7:0]                   completion_accepted;
    wire [255:0]                 completion_column;
    wire [7:0]                   completion_credit;
    wire [7:0]                   fill_valid;
    wire [511:0]                 fill_column;
    wire [7:0]                   admin_valid;
    wire [255:0]                 admin_column;
    wire [7:0]                   admin_credit;

    wire [7:0]                   command_valid;
    wire [1023:0]                command_data;
    wire [7:0]                   command_credit;
    wire [8*COMMAND_WIDTH-1:0]   command_packed;
    wire [3:0]                   command_column_valid;
    wire [4*COMMAND_WIDTH-1:0]   command_column_data;
    wire [3:0]                   command_column_taken;
    wire [COMMAND_WIDTH-1:0]     command_out;

    wire [7:0]                   cqe_valid;
    wire [1023:0]                cqe_data;
    wire [7:0]                   cqe_credit;
    wire [8*CQE_WIDTH-1:0]       cqe_packed;
    wire [3:0]                   cqe_column_valid;
    wire [4*CQE_WIDTH-1:0]       cqe_column_data;
    wire [3:0]                   cqe_column_taken;
    wire [CQE_WIDTH-1:0]         cqe_out;
    wire                         cqe_out_taken;
    wire [7:0]                   cqe_taken;

    wire [7:0]                   request_valid;
    wire [1023:0]                request_data;
    wire [7:0]                   request_credit;
    wire [8*REQUEST_WIDTH-1:0]   request_packed;
    wire [3:0]                   request_column_valid;
    wire [4*REQUEST_WIDTH-1:0]   request_column_data;
    wire [3:0]                   request_column_taken;
    wire [REQUEST_WIDTH-1:0]     request_out;
    wire [7:0]                   request_credits;

    wire [7:0]                   ack_valid;
    wire [511:0]                 ack_data;
    wire [7:0]                   ack_credit;
    wire [8*ACK_WIDTH-1:0]       ack_packed;
    wire [3:0]                   ack_column_valid;
    wire [4*ACK_WIDTH-1:0]       ack_column_data;
    wire [3:0]                   ack_column_taken;
    wire [ACK_WIDTH-1:0]         ack_out;

    wire [7:0]                   chain_valid;
    wire [383:0]                 chain_data;
    wire                         chain_start_valid;
    wire [47:0]                  chain_start_data;
    wire                         chain_middle_valid;
    wire [47:0]                  chain_middle_data;
    wire                         chain_wake;
    wire                         bridge_request;
    wire [3:0]                   bridge_target;
    wire [5:0]                   bridge_address;
    wire                         bridge_write;
    wire [31:0]                  bridge_write_data;
    wire                         bridge_epoch;
    wire                         bridge_acknowledge;
    wire                         bridge_busy;
    wire                         core_up;
    wire [31:0]                  bridge_read_data;
    wire                         bridge_error;
    wire                         bridge_response_epoch;

    wire [63:0]                  scan_chain;

    genvar slice;
    genvar column;

    // clocks and resets
    qpc_clock_mux u_core_clock_mux (
        .functional_clk(core_clk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .selected_clk(core_clock)
    );

    qpc_clock_mux u_ring_clock_mux (
        .functional_clk(ring_clk),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .selected_clk(ring_clock)
    );

    qpc_reset_sync u_core_reset_sync (
        .clk(core_clock),
        .reset_n(core_rst_n),
        .reset(core_reset)
    );

    qpc_reset_sync u_ring_reset_sync (
        .clk(ring_clock),
        .reset_n(ring_rst_n),
        .reset(ring_reset)
    );

    // One more synchronizer at each port edge gates the readies, valids and
    // fill credit there. It asserts with core_rst_n, so that no handshake
    // completes at an edge in reset, and it sits beside the port registers to
    // keep the gate off the long wires. The south ports use the core one, and
    // the ring output the ring one. These outputs reach only the gates and
    // the first flops of the reset chains.
    qpc_reset_sync u_west_reset_sync (
        .clk(core_clock),
        .reset_n(core_rst_n),
        .reset(west_port_reset)
    );

    qpc_reset_sync u_east_reset_sync (
        .clk(core_clock),
        .reset_n(core_rst_n),
        .reset(east_port_reset)
    );

    qpc_reset_sync u_north_reset_sync (
        .clk(core_clock),
        .reset_n(core_rst_n),
        .reset(north_port_reset)
    );

    qpc_top_reset u_reset (
        .clk(core_clock),
        .core_reset(core_reset),
        .init_done(init_done),
        .slice_reset(slice_reset),
        .column_reset(column_reset),
        .west_reset(west_reset),
        .east_reset(east_reset),
        .centre_reset(centre_reset),
        .slice_done(slice_done),
        .all_done(all_done)
    );

    // capsule distribution, west end
    qpc_top_dispatch #(
        .WIDTH(128),
        .PLACES(4),
        .TAG_SELECT(0),
        .QID_LSB(16)
    ) u_capsule (
        .clk(core_clock),
        .rst(west_reset),
        .port_reset(west_port_reset),
        .enable(all_done),
        .port_valid(tr_cap_valid),
        .port_ready(tr_cap_ready),
        .port_data(tr_cap_data),
        .slice_valid(capsule_valid),
        .column_data(capsule_column),
        .slice_accepted(),
        .slice_credit(capsule_credit)
    );

    // completion distribution, east end
    qpc_top_dispatch #(
        .WIDTH(64),
        .PLACES(4),
        .TAG_SELECT(1),
        .QID_LSB(0)
    ) u_completion (
        .clk(core_clock),
        .rst(east_reset),
        .port_reset(east_port_reset),
        .enable(all_done),
        .port_valid(be_cpl_valid),
        .port_ready(be_cpl_ready),
        .port_data(be_cpl_data[63:0]),
        .slice_valid(completion_valid),
        .column_data(completion_column),
        .slice_accepted(completion_accepted),
        .slice_credit(completion_credit)
    );

    // fabric port, spine centre
    qpc_top_fill u_fill (
        .clk(core_clock),
        .rst(centre_reset),
        .port_reset(north_port_reset),
        .enable(all_done),
        .port_valid(fab_fill_valid),
        .port_data(fab_fill_data),
        .port_credit(fab_fill_credit),
        .slice_valid(fill_valid),
        .column_data(fill_column)
    );

    qpc_top_request_end #(
        .WIDTH(REQUEST_WIDTH)
    ) u_request_end (
        .clk(core_clock),
        .rst(centre_reset),
        .port_reset(north_port_reset),
        .column_valid(request_column_valid),
        .column_data(request_column_data),
        .column_taken(request_column_taken),
        .out_valid(fab_req_valid),
        .out_data(request_out),
        .credit(fab_req_credit),
        .credit_count(request_credits)
    );

    assign fab_req_data = {13'd0, request_out};

    // admin port, spine centre
    qpc_top_dispatch #(
        .WIDTH(64),
        .PLACES(2),
        .TAG_SELECT(0),
        .QID_LSB(2)
    ) u_admin (
        .clk(core_clock),
        .rst(centre_reset),
        .port_reset(core_reset),
        .enable(all_done),
        .port_valid(adm_evt_valid),
        .port_ready(adm_evt_ready),
        .port_data(adm_evt_data),
        .slice_valid(admin_valid),
        .column_data(admin_column),
        .slice_accepted(),
        .slice_credit(admin_credit)
    );

    qpc_top_merge_end #(
        .WIDTH(ACK_WIDTH)
    ) u_ack_end (
        .clk(core_clock),
        .rst(centre_reset),
        .port_reset(core_reset),
        .column_valid(ack_column_valid),
        .column_data(ack_column_data),
        .column_taken(ack_column_taken),
        .out_valid(adm_ack_valid),
        .out_ready(adm_ack_ready),
        .out_data(ack_out),
        // verilator lint_off PINCONNECTEMPTY
        .out_taken()
        // verilator lint_on PINCONNECTEMPTY
    );

    assign adm_ack_data = {ack_out[39:24], 24'd0, ack_out[23:0]};

    // command merge, east end
    qpc_top_merge_end #(
        .WIDTH(COMMAND_WIDTH)
    ) u_command_end (
        .clk(core_clock),
        .rst(east_reset),
        .port_reset(east_port_reset),
        .column_valid(command_column_valid),
        .column_data(command_column_data),
        .column_taken(command_column_taken),
        .out_valid(be_cmd_valid),
        .out_ready(be_cmd_ready),
        .out_data(command_out),
        // verilator lint_off PINCONNECTEMPTY
        .out_taken()
        // verilator lint_on PINCONNECTEMPTY
    );

    assign be_cmd_data = {command_out[121:26], 2'd0, command_out[25:12], 4'd0, command_out[11:0]};

    // completion queue entry merge, west end
    qpc_top_merge_end #(
        .WIDTH(CQE_WIDTH)
    ) u_cqe_end (
        .clk(core_clock),
        .rst(west_reset),
        .port_reset(west_port_reset),
        .column_valid(cqe_column_valid),
        .column_data(cqe_column_data),
        .column_taken(cqe_column_taken),
        .out_valid(tr_cqe_valid),
        .out_ready(tr_cqe_ready),
        .out_data(cqe_out),
        .out_taken(cqe_out_taken)
    );

    assign tr_cqe_data = {cqe_out[93:62], 2'd0, cqe_out[61:32], 32'd0, cqe_out[31:0]};

    // one retire pulse to the slice of each entry taken, found by the hash of its qid
    qpc_top_retire u_retire (
        .clk(core_clock),
        .west_rst(west_reset),
        .column_rst(column_reset),
        .taken(cqe_out_taken),
        .taken_qid(cqe_out[61:48]),
        .slice_taken(cqe_taken)
    );

    // Fields that the formats fix at zero are not carried through the merges.
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_pack
            assign command_packed[slice*COMMAND_WIDTH +: COMMAND_WIDTH] = {command_data[slice*128+32 +: 96], command_data[slice*128+16 +: 14], command_data[slice*128 +: 12]};
            assign cqe_packed[slice*CQE_WIDTH +: CQE_WIDTH] = {cqe_data[slice*128+96 +: 32], cqe_data[slice*128+64 +: 30], cqe_data[slice*128 +: 32]};
            assign request_packed[slice*REQUEST_WIDTH +: REQUEST_WIDTH] = request_data[slice*128 +: REQUEST_WIDTH];
            assign ack_packed[slice*ACK_WIDTH +: ACK_WIDTH] = {ack_data[slice*64+48 +: 16], ack_data[slice*64 +: 24]};
        end
    endgenerate

    // column stages of the merges, south slice and north slice of each column
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column

            qpc_top_merge_column #(
                .WIDTH(COMMAND_WIDTH)
            ) u_command (
                .clk(core_clock),
                .rst(column_reset[column]),
                .south_valid(command_valid[column]),
                .south_data(command_packed[column*COMMAND_WIDTH +: COMMAND_WIDTH]),
                .south_credit(command_credit[column]),
                .north_valid(command_valid[column+4]),
                .north_data(command_packed[(column+4)*COMMAND_WIDTH +: COMMAND_WIDTH]),
                .north_credit(command_credit[column+4]),
                .column_valid(command_column_valid[column]),
                .column_data(command_column_data[column*COMMAND_WIDTH +: COMMAND_WIDTH]),
                .column_taken(command_column_taken[column])
            );

            qpc_top_merge_column #(
                .WIDTH(CQE_WIDTH)
            ) u_cqe (
                .clk(core_clock),
                .rst(column_reset[column]),
                .south_valid(cqe_valid[column]),
                .south_data(cqe_packed[column*CQE_WIDTH +: CQE_WIDTH]),
                .south_credit(cqe_credit[column]),
                .north_valid(cqe_valid[column+4]),
                .north_data(cqe_packed[(column+4)*CQE_WIDTH +: CQE_WIDTH]),
                .north_credit(cqe_credit[column+4]),
                .column_valid(cqe_column_valid[column]),
                .column_data(cqe_column_data[column*CQE_WIDTH +: CQE_WIDTH]),
                .column_taken(cqe_column_taken[column])
            );

            qpc_top_merge_column #(
                .WIDTH(REQUEST_WIDTH)
            ) u_request (
                .clk(core_clock),
                .rst(column_reset[column]),
                .south_valid(request_valid[column]),
                .south_data(request_packed[column*REQUEST_WIDTH +: REQUEST_WIDTH]),
                .south_credit(request_credit[column]),
                .north_valid(request_valid[column+4]),
                .north_data(request_packed[(column+4)*REQUEST_WIDTH +: REQUEST_WIDTH]),
                .north_credit(request_credit[column+4]),
                .column_valid(request_column_valid[column]),
                .column_data(request_column_data[column*REQUEST_WIDTH +: REQUEST_WIDTH]),
                .column_taken(request_column_taken[column])
            );

            qpc_top_merge_column #(
                .WIDTH(ACK_WIDTH)
            ) u_ack (
                .clk(core_clock),
                .rst(column_reset[column]),
                .south_valid(ack_valid[column]),
                .south_data(ack_packed[column*ACK_WIDTH +: ACK_WIDTH]),
                .south_credit(ack_credit[column]),
                .north_valid(ack_valid[column+4]),
                .north_data(ack_packed[(column+4)*ACK_WIDTH +: ACK_WIDTH]),
                .north_credit(ack_credit[column+4]),
                .column_valid(ack_column_valid[column]),
                .column_data(ack_column_data[column*ACK_WIDTH +: ACK_WIDTH]),
                .column_taken(ack_column_taken[column])
            );

        end
    endgenerate

    // ring node
    qpc_top_ring_stop u_ring_stop (
        .clk(ring_clock),
        .port_reset(ring_reset),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .bridge_request(bridge_request),
        .bridge_target(bridge_target),
        .bridge_address(bridge_address),
        .bridge_write(bridge_write),
        .bridge_write_data(bridge_write_data),
        .bridge_epoch(bridge_epoch),
        .bridge_acknowledge(bridge_acknowledge),
        .bridge_busy(bridge_busy),
        .core_up(core_up),
        .bridge_read_data(bridge_read_data),
        .bridge_error(bridge_error),
        .bridge_response_epoch(bridge_response_epoch)
    );

    qpc_top_chain_master u_chain_master (
        .clk(core_clock),
        .rst(centre_reset),
        .slice_done(slice_done),
        .all_done(all_done),
        .request_credits(request_credits),
        .bridge_request(bridge_request),
        .bridge_target(bridge_target),
        .bridge_address(bridge_address),
        .bridge_write(bridge_write),
        .bridge_write_data(bridge_write_data),
        .bridge_epoch(bridge_epoch),
        .bridge_acknowledge(bridge_acknowledge),
        .bridge_busy(bridge_busy),
        .core_up(core_up),
        .bridge_read_data(bridge_read_data),
        .bridge_error(bridge_error),
        .bridge_response_epoch(bridge_response_epoch),
        .chain_out_valid(chain_start_valid),
        .chain_out_data(chain_start_data),
        .chain_middle_in_valid(chain_valid[3]),
        .chain_middle_in_data(chain_data[191:144]),
        .chain_middle_out_valid(chain_middle_valid),
        .chain_middle_out_data(chain_middle_data),
        .chain_in_valid(chain_valid[7]),
        .chain_in_data(chain_data[383:336]),
        .chain_wake(chain_wake)
    );

    // slice clock gates open for every item, credit, retire pulse and chain access
    assign slice_wake = capsule_valid | completion_valid | completion_accepted | fill_valid | admin_valid | command_credit | cqe_credit | request_credit | ack_credit | cqe_taken | {8{chain_wake}};

    // scan chains pass the slices in order, the top's own scan flops are stitched in later
    assign scan_out = scan_chain[63:56];

    // slices 0 to 3 in the south row and 4 to 7 in the north row, west to east
    qpc_slice u_slice0 (
        .clk(core_clock),
        .rst(slice_reset[0]),
        .wake(slice_wake[0]),
        .slice_id(3'd0),
        .init_done(init_done[0]),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_chain[7:0]),
        .cap_valid(capsule_valid[0]),
        .cap_data(capsule_column[127:0]),
        .cap_credit(capsule_credit[0]),
        .cpl_valid(completion_valid[0]),
        .cpl_data(completion_column[63:0]),
        .cpl_credit(completion_credit[0]),
        .cpl_accepted(completion_accepted[0]),
        .fill_valid(fill_valid[0]),
        .fill_data(fill_column[127:0]),
        .adm_valid(admin_valid[0]),
        .adm_data(admin_column[63:0]),
        .adm_credit(admin_credit[0]),
        .cmd_valid(command_valid[0]),
        .cmd_data(command_data[127:0]),
        .cmd_credit(command_credit[0]),
        .cqe_valid(cqe_valid[0]),
        .cqe_data(cqe_data[127:0]),
        .cqe_credit(cqe_credit[0]),
        .cqe_taken(cqe_taken[0]),
        .req_valid(request_valid[0]),
        .req_data(request_data[127:0]),
        .req_credit(request_credit[0]),
        .ack_valid(ack_valid[0]),
        .ack_data(ack_data[63:0]),
        .ack_credit(ack_credit[0]),
        .chain_in_valid(chain_start_valid),
        .chain_in_data(chain_start_data),
        .chain_out_valid(chain_valid[0]),
        .chain_out_data(chain_data[47:0])
    );

    qpc_slice u_slice1 (
        .clk(core_clock),
        .rst(slice_reset[1]),
        .wake(slice_wake[1]),
        .slice_id(3'd1),
        .init_done(init_done[1]),
        .scan_en(scan_en),
        .scan_in(scan_chain[7:0]),
        .scan_out(scan_chain[15:8]),
        .cap_valid(capsule_valid[1]),
        .cap_data(capsule_column[255:128]),
        .cap_credit(capsule_credit[1]),
        .cpl_valid(completion_valid[1]),
        .cpl_data(completion_column[127:64]),
        .cpl_credit(completion_credit[1]),
        .cpl_accepted(completion_accepted[1]),
        .fill_valid(fill_valid[1]),
        .fill_data(fill_column[255:128]),
        .adm_valid(admin_valid[1]),
        .adm_data(admin_column[127:64]),
        .adm_credit(admin_credit[1]),
        .cmd_valid(command_valid[1]),
        .cmd_data(command_data[255:128]),
        .cmd_credit(command_credit[1]),
        .cqe_valid(cqe_valid[1]),
        .cqe_data(cqe_data[255:128]),
        .cqe_credit(cqe_credit[1]),
        .cqe_taken(cqe_taken[1]),
        .req_valid(request_valid[1]),
        .req_data(request_data[255:128]),
        .req_credit(request_credit[1]),
        .ack_valid(ack_valid[1]),
        .ack_data(ack_data[127:64]),
        .ack_credit(ack_credit[1]),
        .chain_in_valid(chain_valid[0]),
        .chain_in_data(chain_data[47:0]),
        .chain_out_valid(chain_valid[1]),
        .chain_out_data(chain_data[95:48])
    );

    qpc_slice u_slice2 (
        .clk(core_clock),
        .rst(slice_reset[2]),
        .wake(slice_wake[2]),
        .slice_id(3'd2),
        .init_done(init_done[2]),
        .scan_en(scan_en),
        .scan_in(scan_chain[15:8]),
        .scan_out(scan_chain[23:16]),
        .cap_valid(capsule_valid[2]),
        .cap_data(capsule_column[383:256]),
        .cap_credit(capsule_credit[2]),
        .cpl_valid(completion_valid[2]),
        .cpl_data(completion_column[191:128]),
        .cpl_credit(completion_credit[2]),
        .cpl_accepted(completion_accepted[2]),
        .fill_valid(fill_valid[2]),
        .fill_data(fill_column[383:256]),
        .adm_valid(admin_valid[2]),
        .adm_data(admin_column[191:128]),
        .adm_credit(admin_credit[2]),
        .cmd_valid(command_valid[2]),
        .cmd_data(command_data[383:256]),
        .cmd_credit(command_credit[2]),
        .cqe_valid(cqe_valid[2]),
        .cqe_data(cqe_data[383:256]),
        .cqe_credit(cqe_credit[2]),
        .cqe_taken(cqe_taken[2]),
        .req_valid(request_valid[2]),
        .req_data(request_data[383:256]),
        .req_credit(request_credit[2]),
        .ack_valid(ack_valid[2]),
        .ack_data(ack_data[191:128]),
        .ack_credit(ack_credit[2]),
        .chain_in_valid(chain_valid[1]),
        .chain_in_data(chain_data[95:48]),
        .chain_out_valid(chain_valid[2]),
        .chain_out_data(chain_data[143:96])
    );

    qpc_slice u_slice3 (
        .clk(core_clock),
        .rst(slice_reset[3]),
        .wake(slice_wake[3]),
        .slice_id(3'd3),
        .init_done(init_done[3]),
        .scan_en(scan_en),
        .scan_in(scan_chain[23:16]),
        .scan_out(scan_chain[31:24]),
        .cap_valid(capsule_valid[3]),
        .cap_data(capsule_column[511:384]),
        .cap_credit(capsule_credit[3]),
        .cpl_valid(completion_valid[3]),
        .cpl_data(completion_column[255:192]),
        .cpl_credit(completion_credit[3]),
        .cpl_accepted(completion_accepted[3]),
        .fill_valid(fill_valid[3]),
        .fill_data(fill_column[511:384]),
        .adm_valid(admin_valid[3]),
        .adm_data(admin_column[255:192]),
        .adm_credit(admin_credit[3]),
        .cmd_valid(command_valid[3]),
        .cmd_data(command_data[511:384]),
        .cmd_credit(command_credit[3]),
        .cqe_valid(cqe_valid[3]),
        .cqe_data(cqe_data[511:384]),
        .cqe_credit(cqe_credit[3]),
        .cqe_taken(cqe_taken[3]),
        .req_valid(request_valid[3]),
        .req_data(request_data[511:384]),
        .req_credit(request_credit[3]),
        .ack_valid(ack_valid[3]),
        .ack_data(ack_data[255:192]),
        .ack_credit(ack_credit[3]),
        .chain_in_valid(chain_valid[2]),
        .chain_in_data(chain_data[143:96]),
        .chain_out_valid(chain_valid[3]),
        .chain_out_data(chain_data[191:144])
    );

    qpc_slice u_slice4 (
        .clk(core_clock),
        .rst(slice_reset[4]),
        .wake(slice_wake[4]),
        .slice_id(3'd4),
        .init_done(init_done[4]),
        .scan_en(scan_en),
        .scan_in(scan_chain[31:24]),
        .scan_out(scan_chain[39:32]),
        .cap_valid(capsule_valid[4]),
        .cap_data(capsule_column[127:0]),
        .cap_credit(capsule_credit[4]),
        .cpl_valid(completion_valid[4]),
        .cpl_data(completion_column[63:0]),
        .cpl_credit(completion_credit[4]),
        .cpl_accepted(completion_accepted[4]),
        .fill_valid(fill_valid[4]),
        .fill_data(fill_column[127:0]),
        .adm_valid(admin_valid[4]),
        .adm_data(admin_column[63:0]),
        .adm_credit(admin_credit[4]),
        .cmd_valid(command_valid[4]),
        .cmd_data(command_data[639:512]),
        .cmd_credit(command_credit[4]),
        .cqe_valid(cqe_valid[4]),
        .cqe_data(cqe_data[639:512]),
        .cqe_credit(cqe_credit[4]),
        .cqe_taken(cqe_taken[4]),
        .req_valid(request_valid[4]),
        .req_data(request_data[639:512]),
        .req_credit(request_credit[4]),
        .ack_valid(ack_valid[4]),
        .ack_data(ack_data[319:256]),
        .ack_credit(ack_credit[4]),
        .chain_in_valid(chain_middle_valid),
        .chain_in_data(chain_middle_data),
        .chain_out_valid(chain_valid[4]),
        .chain_out_data(chain_data[239:192])
    );

    qpc_slice u_slice5 (
        .clk(core_clock),
        .rst(slice_reset[5]),
        .wake(slice_wake[5]),
        .slice_id(3'd5),
        .init_done(init_done[5]),
        .scan_en(scan_en),
        .scan_in(scan_chain[39:32]),
        .scan_out(scan_chain[47:40]),
        .cap_valid(capsule_valid[5]),
        .cap_data(capsule_column[255:128]),
        .cap_credit(capsule_credit[5]),
        .cpl_valid(completion_valid[5]),
        .cpl_data(completion_column[127:64]),
        .cpl_credit(completion_credit[5]),
        .cpl_accepted(completion_accepted[5]),
        .fill_valid(fill_valid[5]),
        .fill_data(fill_column[255:128]),
        .adm_valid(admin_valid[5]),
        .adm_data(admin_column[127:64]),
        .adm_credit(admin_credit[5]),
        .cmd_valid(command_valid[5]),
        .cmd_data(command_data[767:640]),
        .cmd_credit(command_credit[5]),
        .cqe_valid(cqe_valid[5]),
        .cqe_data(cqe_data[767:640]),
        .cqe_credit(cqe_credit[5]),
        .cqe_taken(cqe_taken[5]),
        .req_valid(request_valid[5]),
        .req_data(request_data[767:640]),
        .req_credit(request_credit[5]),
        .ack_valid(ack_valid[5]),
        .ack_data(ack_data[383:320]),
        .ack_credit(ack_credit[5]),
        .chain_in_valid(chain_valid[4]),
        .chain_in_data(chain_data[239:192]),
        .chain_out_valid(chain_valid[5]),
        .chain_out_data(chain_data[287:240])
    );

    qpc_slice u_slice6 (
        .clk(core_clock),
        .rst(slice_reset[6]),
        .wake(slice_wake[6]),
        .slice_id(3'd6),
        .init_done(init_done[6]),
        .scan_en(scan_en),
        .scan_in(scan_chain[47:40]),
        .scan_out(scan_chain[55:48]),
        .cap_valid(capsule_valid[6]),
        .cap_data(capsule_column[383:256]),
        .cap_credit(capsule_credit[6]),
        .cpl_valid(completion_valid[6]),
        .cpl_data(completion_column[191:128]),
        .cpl_credit(completion_credit[6]),
        .cpl_accepted(completion_accepted[6]),
        .fill_valid(fill_valid[6]),
        .fill_data(fill_column[383:256]),
        .adm_valid(admin_valid[6]),
        .adm_data(admin_column[191:128]),
        .adm_credit(admin_credit[6]),
        .cmd_valid(command_valid[6]),
        .cmd_data(command_data[895:768]),
        .cmd_credit(command_credit[6]),
        .cqe_valid(cqe_valid[6]),
        .cqe_data(cqe_data[895:768]),
        .cqe_credit(cqe_credit[6]),
        .cqe_taken(cqe_taken[6]),
        .req_valid(request_valid[6]),
        .req_data(request_data[895:768]),
        .req_credit(request_credit[6]),
        .ack_valid(ack_valid[6]),
        .ack_data(ack_data[447:384]),
        .ack_credit(ack_credit[6]),
        .chain_in_valid(chain_valid[5]),
        .chain_in_data(chain_data[287:240]),
        .chain_out_valid(chain_valid[6]),
        .chain_out_data(chain_data[335:288])
    );

    qpc_slice u_slice7 (
        .clk(core_clock),
        .rst(slice_reset[7]),
        .wake(slice_wake[7]),
        .slice_id(3'd7),
        .init_done(init_done[7]),
        .scan_en(scan_en),
        .scan_in(scan_chain[55:48]),
        .scan_out(scan_chain[63:56]),
        .cap_valid(capsule_valid[7]),
        .cap_data(capsule_column[511:384]),
        .cap_credit(capsule_credit[7]),
        .cpl_valid(completion_valid[7]),
        .cpl_data(completion_column[255:192]),
        .cpl_credit(completion_credit[7]),
        .cpl_accepted(completion_accepted[7]),
        .fill_valid(fill_valid[7]),
        .fill_data(fill_column[511:384]),
        .adm_valid(admin_valid[7]),
        .adm_data(admin_column[255:192]),
        .adm_credit(admin_credit[7]),
        .cmd_valid(command_valid[7]),
        .cmd_data(command_data[1023:896]),
        .cmd_credit(command_credit[7]),
        .cqe_valid(cqe_valid[7]),
        .cqe_data(cqe_data[1023:896]),
        .cqe_credit(cqe_credit[7]),
        .cqe_taken(cqe_taken[7]),
        .req_valid(request_valid[7]),
        .req_data(request_data[1023:896]),
        .req_credit(request_credit[7]),
        .ack_valid(ack_valid[7]),
        .ack_data(ack_data[511:448]),
        .ack_credit(ack_credit[7]),
        .chain_in_valid(chain_valid[6]),
        .chain_in_data(chain_data[335:288]),
        .chain_out_valid(chain_valid[7]),
        .chain_out_data(chain_data[383:336])
    );

endmodule
