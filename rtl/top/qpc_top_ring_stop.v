module qpc_top_ring_stop (
    input  wire        clk,
    input  wire        port_reset,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output reg  [15:0] ring_out_data,
    output reg         bridge_request,
    output reg  [3:0]  bridge_target,
    output reg  [5:0]  bridge_address,
    output reg         bridge_write,
    output reg  [31:0] bridge_write_data,
    output reg         bridge_epoch,
    input  wire        bridge_acknowledge,
    input  wire        bridge_busy,
    input  wire        core_up,
    input  wire [31:0] bridge_read_data,
    input  wire        bridge_error,
    input  wire        bridge_response_epoch
);

    localparam STOP = 3'd2;
    localparam LAST_TARGET = 4'd8;

    localparam IDLE = 3'd0;
    localparam WAIT = 3'd1;
    localparam REQUEST = 3'd2;
    localparam RELEASE = 3'd3;
    localparam RESPOND = 3'd4;

    reg         reset_first;
    reg         rst;

    reg         in_valid;
    reg  [15:0] in_data;
    reg  [1:0]  in_index;
    reg         taking;
    reg         capturing;
    reg         dropping;
    reg  [10:0] request_head;
    wire        accept;
    wire        first_word;
    wire        word_for_stop;
    wire        take_word;
    wire        pass_word;
    wire        request_done;

    wire        acknowledge_seen;
    wire        busy_seen;
    wire        core_up_seen;
    wire        bridge_idle;
    reg         idle_before;
    reg         seen_idle;
    wire        local_error;

    reg  [2:0]  state;
    reg         response_error;
    reg  [31:0] response_data;
    reg         response_epoch;
    reg  [1:0]  response_step;
    wire        response_start;
    wire        response_active;
    wire [15:0] response_word;
    wire [31:0] response_payload;

    reg  [16:0] fifo [0:3];
    reg  [1:0]  fifo_read;
    reg  [1:0]  fifo_write;
    reg  [2:0]  fifo_count;
    wire        fifo_nonempty;
    wire        fifo_push;
    wire        fifo_pop;
    wire        candidate_valid;
    wire        candidate_first;
    reg         valid_register;

    // port_reset asserts at any point in the cycle, so the synchronous resets
    // here come from the second of two flops behind it
    always @(posedge clk) begin
        reset_first <= port_reset;
        rst <= reset_first;
    end

    // port registers
    always @(posedge clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
    end

    // Frames are followed through a ring reset and find their place again at
    // the first idle cycle. A passing frame that starts in reset is dropped
    // whole.
    always @(posedge clk) begin
        if (in_valid & in_index != 2'd2)
            in_index <= in_index + 2'd1;
        else
            in_index <= 2'd0;
    end

    assign first_word = in_index == 2'd0;
    assign word_for_stop = in_data[12:10] == STOP & (in_data[15:14] == 2'd1 | in_data[15:14] == 2'd2);
    assign take_word = in_valid & (first_word ? word_for_stop : taking);
    assign pass_word = in_valid & ~take_word & ~(first_word ? rst : dropping);

    // A request that arrives before the previous one is answered breaks the
    // ring protocol. It is taken off the ring and dropped, so that the words
    // held for the bridge stay stable. The choice is made at the second word,
    // with the first one held here, because after a short ring reset a
    // request can start while the abandoned access still runs and rst has not
    // yet reached it.
    assign accept = state == IDLE | rst;

    always @(posedge clk) begin
        if (in_valid & first_word) begin
            taking <= word_for_stop;
            dropping <= rst;
            request_head <= {in_data[15:14] == 2'd2, in_data[9:0]};
        end
        if (in_valid & in_index == 2'd1)
            capturing <= accept;
    end

    assign request_done = take_word & capturing & in_index == 2'd2;

    // request words, held for the core side while the request is high
    always @(posedge clk) begin
        if (take_word & in_index == 2'd1 & accept) begin
            bridge_write <= request_head[10];
            bridge_target <= request_head[9:6];
            bridge_address <= request_head[5:0];
            bridge_write_data[31:16] <= in_data;
        end
        if (take_word & capturing & in_index == 2'd2)
            bridge_write_data[15:0] <= in_data;
    end

    // bridge status from the core side
    qpc_sync u_acknowledge_sync (
        .clk(clk),
        .data_in(bridge_acknowledge),
        .data_out(acknowledge_seen)
    );

    qpc_sync u_busy_sync (
        .clk(clk),
        .data_in(bridge_busy),
        .data_out(busy_seen)
    );

    qpc_sync u_core_up_sync (
        .clk(clk),
        .data_in(core_up),
        .data_out(core_up_seen)
    );

    // After a ring reset an abandoned access may still run on the core side.
    // Accesses are refused until the bridge has been seen idle twice in a row.
    assign bridge_idle = ~acknowledge_seen & ~busy_seen;

    always @(posedge clk) begin
        if (rst) begin
            idle_before <= 1'b0;
            seen_idle <= 1'b0;
        end else begin
            idle_before <= bridge_idle;
            seen_idle <= seen_idle | (bridge_idle & idle_before);
        end
    end

    assign local_error = ~seen_idle | bridge_target > LAST_TARGET;

    // A request that ends in the last cycle of rst is answered with an error
    // once rst falls, so that a request sent at the first edge after release
    // is answered even when the reset synchronizer takes a cycle more. One
    // that ends earlier in rst is cleared in the next cycle.
    always @(posedge clk) begin
        if (rst) begin
            state <= request_done ? RESPOND : IDLE;
            bridge_request <= 1'b0;
            bridge_epoch <= 1'b0;
            response_error <= 1'b1;
            response_epoch <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_done & local_error) begin
                        response_error <= 1'b1;
                        state <= RESPOND;
                    end else if (request_done) begin
                        bridge_epoch <= ~bridge_epoch;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (bridge_idle) begin
                        bridge_request <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (acknowledge_seen) begin
                        response_error <= bridge_error;
                        response_epoch <= bridge_response_epoch;
                        bridge_request <= 1'b0;
                        state <= RELEASE;
                    end else if (~core_up_seen) begin
                        response_error <= 1'b1;
                        response_epoch <= bridge_epoch;
                        bridge_request <= 1'b0;
                        state <= RELEASE;
                    end
                end
                // A response with another epoch belongs to an abandoned access.
                // The request is then raised again.
                RELEASE: begin
                    if (~acknowledge_seen & response_epoch == bridge_epoch)
                        state <= RESPOND;
                    else if (~acknowledge_seen)
                        state <= WAIT;
                end
                default: begin
                    if (response_step == 2'd2)
                        state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == IDLE & request_done)
            response_data <= 32'd0;
        else if (state == REQUEST & acknowledge_seen)
            response_data <= bridge_read_data;
        else if (state == REQUEST & ~core_up_seen)
            response_data <= 32'd0;
    end

    // response frame
    assign fifo_nonempty = fifo_count != 3'd0;
    assign candidate_valid = fifo_nonempty | pass_word;
    assign candidate_first = fifo_nonempty ? fifo[fifo_read][16] : first_word;

    // the response starts only between passing frames
    assign response_start = state == RESPOND & response_step == 2'd0 & (~candidate_valid | candidate_first);
    assign response_active = response_start | response_step != 2'd0;
    assign response_payload = bridge_write ? bridge_write_data : response_data;

    assign response_word = response_start ? {2'd3, response_error, STOP, bridge_target, bridge_address} :
                           response_step == 2'd1 ? response_payload[31:16] : response_payload[15:0];

    always @(posedge clk) begin
        if (rst)
            response_step <= 2'd0;
        else if (response_start)
            response_step <= 2'd1;
        else if (response_step == 2'd1)
            response_step <= 2'd2;
        else
            response_step <= 2'd0;
    end

    // passing frames wait here while a response goes out
    assign fifo_push = pass_word & (response_active | fifo_nonempty);
    assign fifo_pop = ~response_active & fifo_nonempty;

    always @(posedge clk) begin
        if (fifo_push)
            fifo[fifo_write] <= {first_word, in_data};
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_read <= 2'd0;
            fifo_write <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push)
                fifo_write <= fifo_write + 2'd1;
            if (fifo_pop)
                fifo_read <= fifo_read + 2'd1;
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    // output port registers
    always @(posedge clk) begin
        if (rst)
            valid_register <= 1'b0;
        else
            valid_register <= response_active | candidate_valid;
    end

    // closed at once by port_reset, and by rst until the register is cleared
    assign ring_out_valid = valid_register & ~port_reset & ~rst;

    always @(posedge clk) begin
        if (response_active)
            ring_out_data <= response_word;
        else if (fifo_nonempty)
            ring_out_data <= fifo[fifo_read][15:0];
        else if (pass_word)
            ring_out_data <= in_data;
    end

endmodule
