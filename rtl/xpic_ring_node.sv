// ============================================================================
// xpic_ring_node.sv   Register ring node and ring side of the crossing
// ============================================================================

module xpic_ring_node (
    input  logic        clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_request,
    output logic        ring_active,
    output logic [9:0]  held_address,
    output logic        held_write,
    output logic [31:0] held_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata,
    input  logic        core_active
);

    localparam logic [2:0] NODE_ID = 3'd1;

    localparam logic [1:0] MODE_FORWARD = 2'd0;
    localparam logic [1:0] MODE_TAKE    = 2'd1;
    localparam logic [1:0] MODE_DROP    = 2'd2;

    typedef enum logic [2:0] {
        NODE_IDLE,
        NODE_RECEIVE,
        NODE_REQUEST,
        NODE_RELEASE,
        NODE_SETTLE,
        NODE_RESPOND
    } node_state_t;

    // ------------------------------------------------------------------------
    // Crossing from the core
    // ------------------------------------------------------------------------

    // Not reset, so that both follow the core through a ring reset and the
    // first request after it sees the true acknowledge
    logic ack_sync;
    logic core_active_sync;

    xpic_sync #(.WIDTH(1)) u_sync_ack (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (core_ack),
        .q       (ack_sync)
    );

    xpic_sync #(.WIDTH(1)) u_sync_core_state (
        .clk     (clk),
        .reset_n (1'b1),
        .d       (core_active),
        .q       (core_active_sync)
    );

    always_ff @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_active <= 1'b0;
        end else begin
            ring_active <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // Placed at the west pins, so that the forward path to the east output
    // register starts from a flop and not from the input port
    logic        flit_valid;
    logic [15:0] flit_data;

    always_ff @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            flit_valid <= 1'b0;
            flit_data  <= 16'd0;
        end else begin
            flit_valid <= ring_in_valid;
            flit_data  <= ring_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Packet parsing
    // ------------------------------------------------------------------------

    node_state_t state_q;
    logic [1:0]  mode_q;
    logic [1:0]  flits_left_q;
    logic        header_flit;
    logic [2:0]  header_node;
    logic        header_write;
    logic        header_response;
    logic [9:0]  header_address;
    logic [1:0]  header_length;
    logic        header_ours;
    logic        handshake_idle;
    logic        node_free;
    logic        take_header;
    logic        receive_data;
    logic        take_data;
    logic        last_data;
    logic        forward_flit;

    assign header_flit     = flit_valid & (flits_left_q == 2'd0);
    assign header_node     = flit_data[15:13];
    assign header_write    = flit_data[12];
    assign header_response = flit_data[11];
    assign header_address  = flit_data[9:0];
    assign header_length   = (header_write ^ header_response) ? (header_address[9] ? 2'd1 : 2'd2) : 2'd0;
    assign header_ours     = (header_node == NODE_ID) & ~header_response;

    assign handshake_idle = ~ring_request & ~ack_sync;
    assign node_free      = (state_q == NODE_IDLE) & handshake_idle;
    assign take_header    = header_flit & header_ours & node_free;
    assign receive_data   = flit_valid & (flits_left_q != 2'd0) & (mode_q == MODE_TAKE);
    assign take_data      = receive_data & handshake_idle;
    assign last_data      = receive_data & (flits_left_q == 2'd1);

    assign forward_flit = flit_valid & (header_flit ? ~header_ours : (mode_q == MODE_FORWARD));

    always_ff @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            mode_q       <= MODE_FORWARD;
            flits_left_q <= 2'd0;
        end else if (flit_valid) begin
            if (header_flit) begin
                flits_left_q <= header_length;
                if (!header_ours) begin
                    mode_q <= MODE_FORWARD;
                end else if (node_free) begin
                    mode_q <= MODE_TAKE;
                end else begin
                    mode_q <= MODE_DROP;
                end
            end else begin
                flits_left_q <= flits_left_q - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held request, loaded only while the handshake is idle
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (take_header) begin
            held_address <= header_address;
            held_write   <= header_write;
        end
        if (take_data) begin
            if (flits_left_q == 2'd2 || held_address[9]) begin
                held_wdata <= {16'd0, flit_data};
            end else begin
                held_wdata[31:16] <= flit_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Handshake and response
    // ------------------------------------------------------------------------

    logic        request_ready;
    logic        error_q;
    logic [31:0] response_data_q;
    logic [1:0]  response_flit_q;
    logic [1:0]  response_length;
    logic [15:0] response_word;
    logic        responding;

    assign request_ready   = (take_header & (header_length == 2'd0)) | last_data;
    assign response_length = held_write ? 2'd0 : (held_address[9] ? 2'd1 : 2'd2);
    assign responding      = (state_q == NODE_RESPOND);

    always_ff @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state_q         <= NODE_IDLE;
            ring_request    <= 1'b0;
            error_q         <= 1'b0;
            response_data_q <= 32'd0;
            response_flit_q <= 2'd0;
        end else begin
            case (state_q)
                NODE_IDLE,
                NODE_RECEIVE: begin
                    if (request_ready) begin
                        if (core_active_sync) begin
                            state_q      <= NODE_REQUEST;
                            ring_request <= 1'b1;
                        end else begin
                            state_q         <= NODE_RESPOND;
                            error_q         <= 1'b1;
                            response_data_q <= 32'd0;
                            response_flit_q <= 2'd0;
                        end
                    end else if (take_header) begin
                        state_q <= NODE_RECEIVE;
                    end
                end
                NODE_REQUEST: begin
                    if (ack_sync) begin
                        state_q         <= NODE_RELEASE;
                        ring_request    <= 1'b0;
                        response_data_q <= core_rdata;
                    end else if (!core_active_sync) begin
                        state_q      <= NODE_RELEASE;
                        ring_request <= 1'b0;
                        error_q      <= 1'b1;
                    end
                end
                NODE_RELEASE: begin
                    // A core reset drops the acknowledge and the core state
                    // together; the extra cycle lets the slower of the two
                    // synchronizers show it before the response goes out.
                    error_q <= error_q | ~core_active_sync;
                    if (!ack_sync) begin
                        state_q <= NODE_SETTLE;
                    end
                end
                NODE_SETTLE: begin
                    error_q         <= error_q | ~core_active_sync;
                    state_q         <= NODE_RESPOND;
                    response_flit_q <= 2'd0;
                end
                default: begin
                    if (response_flit_q == response_length) begin
                        state_q <= NODE_IDLE;
                        error_q <= 1'b0;
                    end
                    response_flit_q <= response_flit_q + 2'd1;
                end
            endcase
        end
    end

    always_comb begin
        case (response_flit_q)
            2'd0:    response_word = {NODE_ID, held_write, 1'b1, error_q, held_address};
            2'd1:    response_word = error_q ? 16'd0 : response_data_q[15:0];
            default: response_word = error_q ? 16'd0 : response_data_q[31:16];
        endcase
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // A response has the output; a forwarded flit that meets it is lost
    always_ff @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 16'd0;
        end else begin
            ring_out_valid <= responding | forward_flit;
            ring_out_data  <= responding ? response_word : flit_data;
        end
    end

endmodule
