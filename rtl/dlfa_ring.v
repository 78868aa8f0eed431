// ============================================================================
// dlfa_ring.v : register ring node, register bus and top registers
// ============================================================================
module dlfa_ring (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output reg  [7:0]   ring_out_data,
    output reg          ring_out_valid,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         core_settled,
    output reg  [3:0]   reg_req,
    output reg          reg_we,
    output reg  [7:0]   reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [3:0]   reg_ack,
    input  wire [127:0] reg_rdata,
    input  wire [3:0]   drop_toggle,
    input  wire         header_error_toggle,
    input  wire         length_error_toggle,
    input  wire         accept_toggle,
    input  wire         link_up
);

    localparam [3:0]  NODE_ID      = 4'h5;
    localparam [3:0]  OP_READ      = 4'h1;
    localparam [3:0]  OP_WRITE     = 4'h2;
    localparam [1:0]  ST_DONE      = 2'd0;
    localparam [1:0]  ST_NOT_READY = 2'd1;
    localparam [1:0]  ST_NO_UNIT   = 2'd2;
    localparam [31:0] TOP_ID       = 32'hD1FA_0100;

    localparam [2:0] R_IDLE = 3'd0;
    localparam [2:0] R_WAIT = 3'd1;
    localparam [2:0] R_REQ  = 3'd2;
    localparam [2:0] R_ACK1 = 3'd3;
    localparam [2:0] R_ACK2 = 3'd4;
    localparam [2:0] R_RESP = 3'd5;

    localparam [1:0] C_SETTLE = 2'd0;
    localparam [1:0] C_IDLE   = 2'd1;
    localparam [1:0] C_BUS    = 2'd2;
    localparam [1:0] C_ACK    = 2'd3;

    // Ring domain
    reg         in_valid_last;
    reg         mine;
    reg         capture_ok;
    reg  [3:0]  byte_count;
    reg  [2:0]  ring_state;
    reg         request;
    reg  [1:0]  resp_status;
    reg  [31:0] resp_data;
    reg         resp_sending;
    reg  [2:0]  resp_index;
    reg  [8:0]  fifo [0:7];
    reg  [2:0]  fifo_read;
    reg  [2:0]  fifo_write;
    reg  [3:0]  fifo_count;
    wire        ack_seen;
    wire        core_up_seen;

    // Request fields, held for the core domain
    reg  [3:0]  req_op;
    reg  [7:0]  req_unit;
    reg  [7:0]  req_addr;
    reg  [31:0] req_wdata;

    // Core domain
    reg  [1:0]  core_state;
    reg         ack;
    reg  [2:0]  bus_unit;
    reg         bus_ack;
    reg  [31:0] bus_rdata;
    wire        req_seen;

    // Read data, held for the ring domain
    reg  [31:0] cross_rdata;

    integer entry;
    integer carrier;

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // Request enters the core domain as busy after a core reset, so that
    // the core side never takes a request raised before the reset
    dlfa_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (req_seen)
    );

    // Acknowledge enters the ring domain as busy after a ring reset
    dlfa_sync2 #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    dlfa_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_core_up_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_settled),
        .q     (core_up_seen)
    );

    // ------------------------------------------------------------------------
    // Ring input
    // ------------------------------------------------------------------------

    wire       first       = ring_in_valid & ~in_valid_last;
    wire       for_me      = first ? (ring_in_data[7:4] == NODE_ID) : mine;
    wire       forward     = ring_in_valid & ~for_me;
    wire       node_idle   = ring_state == R_IDLE;
    wire       capture     = ring_in_valid & for_me & (first ? node_idle : capture_ok);
    wire [3:0] byte_index  = first ? 4'd0 : byte_count;
    wire       message_end = in_valid_last & ~ring_in_valid & mine;
    wire       request_end = message_end & capture_ok & (byte_count == 4'd7);
    wire       op_ok       = (req_op == OP_READ) | (req_op == OP_WRITE);
    wire       unit_ok     = req_unit <= 8'd4;

    // Runs through the reset, so that a message starting in the first cycle
    // after it is seen as a start and one in progress is not
    always @(posedge ring_clk) begin
        in_valid_last <= ring_in_valid;
    end

    // A message in progress when the reset ends is consumed and discarded
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            mine          <= 1'b1;
            capture_ok    <= 1'b0;
            byte_count    <= 4'd0;
        end else begin
            if (first) begin
                mine       <= ring_in_data[7:4] == NODE_ID;
                capture_ok <= node_idle;
            end
            if (ring_in_valid & for_me & first) begin
                byte_count <= 4'd1;
            end else if (ring_in_valid & for_me & (byte_count != 4'd8)) begin
                byte_count <= byte_count + 4'd1;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (capture) begin
            case (byte_index)
                4'd0:    req_op           <= ring_in_data[3:0];
                4'd1:    req_unit         <= ring_in_data;
                4'd2:    req_addr         <= ring_in_data;
                4'd3:    req_wdata[31:24] <= ring_in_data;
                4'd4:    req_wdata[23:16] <= ring_in_data;
                4'd5:    req_wdata[15:8]  <= ring_in_data;
                4'd6:    req_wdata[7:0]   <= ring_in_data;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Request handshake, ring side
    // ------------------------------------------------------------------------

    wire       resp_last  = resp_index == 3'd6;
    wire       fifo_empty = fifo_count == 4'd0;
    wire       resp_go    = (ring_state == R_RESP) & ~resp_sending & fifo_empty & ~ring_in_valid & ~ring_out_valid;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_state   <= R_IDLE;
            request      <= 1'b0;
            resp_status  <= ST_DONE;
            resp_data    <= 32'd0;
            resp_sending <= 1'b0;
            resp_index   <= 3'd0;
        end else begin
            case (ring_state)
                R_IDLE: begin
                    if (request_end & ~(op_ok & unit_ok)) begin
                        resp_status <= ST_NO_UNIT;
                        resp_data   <= 32'd0;
                        ring_state  <= R_RESP;
                    end else if (request_end & ~core_up_seen) begin
                        resp_status <= ST_NOT_READY;
                        resp_data   <= 32'd0;
                        ring_state  <= R_RESP;
                    end else if (request_end) begin
                        ring_state  <= R_WAIT;
                    end
                end
                R_WAIT: begin
                    if (!core_up_seen) begin
                        resp_status <= ST_NOT_READY;
                        resp_data   <= 32'd0;
                        ring_state  <= R_RESP;
                    end else if (!ack_seen) begin
                        request     <= 1'b1;
                        ring_state  <= R_REQ;
                    end
                end
                R_REQ: begin
                    if (ack_seen) begin
                        ring_state  <= R_ACK1;
                    end else if (!core_up_seen) begin
                        request     <= 1'b0;
                        resp_status <= ST_NOT_READY;
                        resp_data   <= 32'd0;
                        ring_state  <= R_RESP;
                    end
                end
                R_ACK1: begin
                    ring_state  <= R_ACK2;
                end
                R_ACK2: begin
                    request     <= 1'b0;
                    resp_status <= ST_DONE;
                    resp_data   <= cross_rdata;
                    ring_state  <= R_RESP;
                end
                default: begin
                    if (resp_go | resp_sending) begin
                        resp_sending <= ~resp_last;
                        resp_index   <= resp_last ? 3'd0 : resp_index + 3'd1;
                    end
                    if (resp_sending & resp_last) begin
                        ring_state   <= R_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Ring output and forwarding buffer
    // ------------------------------------------------------------------------

    // A forwarded message that follows another output byte waits one cycle,
    // so that every message leaves with an idle cycle in front of it.
    wire [8:0] head       = fifo[fifo_read];
    wire       cand_valid = fifo_empty ? forward : 1'b1;
    wire       cand_first = fifo_empty ? first : head[8];
    wire [7:0] cand_data  = fifo_empty ? ring_in_data : head[7:0];
    wire       emit       = cand_valid & ~resp_sending & ~(cand_first & ring_out_valid);
    wire       pop        = emit & ~fifo_empty;
    wire       push       = forward & ~(emit & fifo_empty);

    reg  [7:0] resp_byte;

    always @(*) begin
        case (resp_index)
            3'd0:    resp_byte = {6'd0, resp_status};
            3'd1:    resp_byte = req_unit;
            3'd2:    resp_byte = req_addr;
            3'd3:    resp_byte = resp_data[31:24];
            3'd4:    resp_byte = resp_data[23:16];
            3'd5:    resp_byte = resp_data[15:8];
            default: resp_byte = resp_data[7:0];
        endcase
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
            fifo_read      <= 3'd0;
            fifo_write     <= 3'd0;
            fifo_count     <= 4'd0;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                fifo[entry] <= 9'd0;
            end
        end else begin
            ring_out_valid <= emit | resp_go | resp_sending;
            ring_out_data  <= (resp_go | resp_sending) ? resp_byte : cand_data;
            if (push) begin
                fifo[fifo_write] <= {first, ring_in_data};
                fifo_write       <= fifo_write + 3'd1;
            end
            if (pop) begin
                fifo_read <= fifo_read + 3'd1;
            end
            fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Request handshake, core side
    // ------------------------------------------------------------------------

    wire        top_write = (core_state == C_BUS) & bus_unit[2] & reg_we;
    reg  [31:0] top_rdata;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state <= C_SETTLE;
            ack        <= 1'b0;
            bus_unit   <= 3'd0;
            reg_req    <= 4'd0;
            reg_we     <= 1'b0;
            reg_addr   <= 8'd0;
            reg_wdata  <= 32'd0;
            bus_ack    <= 1'b0;
            bus_rdata  <= 32'd0;
        end else begin
            reg_req   <= 4'd0;
            bus_ack   <= |reg_ack;
            bus_rdata <= reg_rdata[32*bus_unit[1:0] +: 32];

            case (core_state)
                // Leaves only once the settled level is high and a request
                // raised before the reset has ended
                C_SETTLE: begin
                    if (core_settled & ~req_seen) begin
                        core_state <= C_IDLE;
                    end
                end
                C_IDLE: begin
                    if (req_seen) begin
                        bus_unit   <= req_unit[2:0];
                        reg_req    <= req_unit[2] ? 4'd0 : (4'b0001 << req_unit[1:0]);
                        reg_we     <= req_op == OP_WRITE;
                        reg_addr   <= req_addr;
                        reg_wdata  <= req_wdata;
                        core_state <= C_BUS;
                    end
                end
                C_BUS: begin
                    if (bus_unit[2] | bus_ack) begin
                        ack        <= 1'b1;
                        core_state <= C_ACK;
                    end
                end
                default: begin
                    if (!req_seen) begin
                        ack        <= 1'b0;
                        core_state <= C_IDLE;
                    end
                end
            endcase
        end
    end

    // No reset: loaded before the acknowledge rises and held until the ring
    // side has captured it, whatever reset the core domain takes meanwhile.
    always @(posedge core_clk) begin
        if ((core_state == C_BUS) & (bus_unit[2] | bus_ack)) begin
            cross_rdata <= reg_we ? reg_wdata : (bus_unit[2] ? top_rdata : bus_rdata);
        end
    end

    // ------------------------------------------------------------------------
    // Link counters
    // ------------------------------------------------------------------------

    // Events are counted only while the link has been up for three cycles,
    // because the reset of the toggles and the fall of link_up can arrive a
    // cycle apart, and a core reset restarts every synchronizer at 0.
    wire [6:0] toggle_seen;
    wire       link_up_seen;
    reg  [6:0] toggle_last;
    reg  [6:0] toggle_change;
    reg  [1:0] link_up_last;
    reg  [7:0] drop_count [0:3];
    reg  [7:0] header_error_count;
    reg  [7:0] length_error_count;
    reg [15:0] frame_count;

    wire [6:0] toggle_in = {accept_toggle, length_error_toggle, header_error_toggle, drop_toggle};
    wire       link_open = link_up_seen & link_up_last[0] & link_up_last[1];
    wire [6:0] event_in  = toggle_change & {7{link_open}};

    genvar t;
    generate
        for (t = 0; t < 7; t = t + 1) begin : g_toggle
            dlfa_sync2 #(
                .RESET_VALUE (1'b0)
            ) u_toggle_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (toggle_in[t]),
                .q     (toggle_seen[t])
            );
        end
    endgenerate

    dlfa_sync2 #(
        .RESET_VALUE (1'b0)
    ) u_link_up_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (link_up),
        .q     (link_up_seen)
    );

    wire clear_drops  = top_write & (reg_addr == 8'h01);
    wire clear_errors = top_write & (reg_addr == 8'h02);
    wire clear_frames = top_write & (reg_addr == 8'h03);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            toggle_last        <= 7'd0;
            toggle_change      <= 7'd0;
            link_up_last       <= 2'd0;
            header_error_count <= 8'd0;
            length_error_count <= 8'd0;
            frame_count        <= 16'd0;
            for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
                drop_count[carrier] <= 8'd0;
            end
        end else begin
            toggle_last   <= toggle_seen;
            toggle_change <= toggle_seen ^ toggle_last;
            link_up_last  <= {link_up_last[0], link_up_seen};

            for (carrier = 0; carrier < 4; carrier = carrier + 1) begin
                if (clear_drops) begin
                    drop_count[carrier] <= 8'd0;
                end else if (event_in[carrier] & ~&drop_count[carrier]) begin
                    drop_count[carrier] <= drop_count[carrier] + 8'd1;
                end
            end

            if (clear_errors) begin
                header_error_count <= 8'd0;
            end else if (event_in[4] & ~&header_error_count) begin
                header_error_count <= header_error_count + 8'd1;
            end

            if (clear_errors) begin
                length_error_count <= 8'd0;
            end else if (event_in[5] & ~&length_error_count) begin
                length_error_count <= length_error_count + 8'd1;
            end

            if (clear_frames) begin
                frame_count <= 16'd0;
            end else if (event_in[6] & ~&frame_count) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    always @(*) begin
        case (reg_addr)
            8'h00:   top_rdata = TOP_ID;
            8'h01:   top_rdata = {drop_count[3], drop_count[2], drop_count[1], drop_count[0]};
            8'h02:   top_rdata = {16'd0, length_error_count, header_error_count};
            8'h03:   top_rdata = {16'd0, frame_count};
            default: top_rdata = 32'd0;
        endcase
    end

endmodule
