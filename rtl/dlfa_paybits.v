// ============================================================================
// dlfa_paybits.v : payload half selection, word prefetch and bit extraction
// ============================================================================
module dlfa_paybits (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        half_check,
    input  wire [5:0]  check_symbol,
    input  wire [5:0]  frame_symbols,
    output reg         check_done,
    output reg         check_current,
    input  wire        symbol_end,

    output wire        bits_ready,
    output wire [5:0]  bits_head,
    input  wire        take_bits,
    input  wire [2:0]  take_count,

    output wire        pay_rd_en,
    output wire [7:0]  pay_rd_addr,
    input  wire [31:0] pay_rd_data,
    input  wire        pay_half_ready,
    input  wire [5:0]  pay_half_sym,
    output reg         pay_half_done,

    output reg         stale_event,
    output reg         missing_event
);

    // ------------------------------------------------------------------------
    // Half selection
    // ------------------------------------------------------------------------

    reg       checking;
    reg [2:0] arm_wait;
    reg       armed;
    reg [5:0] wanted;
    reg [5:0] early_first;
    reg [5:0] early_second;
    reg [5:0] frame_end;
    reg [2:0] quiet;
    reg       current;
    reg       releasing;
    reg [2:0] pending;

    // The early window wraps from the last payload symbol back to symbol 1
    wire [5:0] early_step = early_first + 6'd1;

    // The presented half is stale for up to 5 cycles after a release, so
    // it is examined only once quiet has run down.
    wire examine = armed & (quiet == 3'd0) & ~releasing;
    wire tag_current = pay_half_ready & (pay_half_sym == wanted);
    wire tag_early = pay_half_ready & ((pay_half_sym == early_first) | (pay_half_sym == early_second));
    wire tag_stale = pay_half_ready & ~tag_current & ~tag_early;
    wire release_now = releasing & (pending == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking      <= 1'b0;
            arm_wait      <= 3'd0;
            armed         <= 1'b0;
            wanted        <= 6'd0;
            early_first   <= 6'd0;
            early_second  <= 6'd0;
            frame_end     <= 6'd0;
            quiet         <= 3'd0;
            current       <= 1'b0;
            releasing     <= 1'b0;
            check_done    <= 1'b0;
            check_current <= 1'b0;
            pay_half_done <= 1'b0;
            stale_event   <= 1'b0;
            missing_event <= 1'b0;
        end else begin
            check_done    <= 1'b0;
            pay_half_done <= 1'b0;
            stale_event   <= 1'b0;
            missing_event <= 1'b0;

            if (half_check) begin
                checking  <= 1'b1;
                wanted    <= check_symbol;
                frame_end <= frame_symbols;
                if (check_symbol + 6'd1 >= frame_symbols)
                    early_first <= 6'd1;
                else
                    early_first <= check_symbol + 6'd1;
            end

            if (checking) begin
                checking <= 1'b0;
                arm_wait <= 3'd6;
                if (early_step >= frame_end)
                    early_second <= 6'd1;
                else
                    early_second <= early_step;
            end

            if (arm_wait != 3'd0) begin
                arm_wait <= arm_wait - 3'd1;
                if (arm_wait == 3'd1)
                    armed <= 1'b1;
            end

            if (quiet != 3'd0)
                quiet <= quiet - 3'd1;

            if (examine) begin
                if (tag_stale) begin
                    pay_half_done <= 1'b1;
                    stale_event   <= 1'b1;
                    quiet         <= 3'd6;
                end else begin
                    armed         <= 1'b0;
                    check_done    <= 1'b1;
                    check_current <= tag_current;
                    current       <= tag_current;
                    missing_event <= ~tag_current;
                end
            end

            if (symbol_end & current)
                releasing <= 1'b1;

            if (release_now) begin
                releasing     <= 1'b0;
                current       <= 1'b0;
                pay_half_done <= 1'b1;
                quiet         <= 3'd6;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word prefetch
    // ------------------------------------------------------------------------

    reg [7:0] address;
    reg [3:0] arrival_pipe;
    reg [2:0] words;

    // Up to four words are held or in flight, which covers the 4-cycle
    // round trip at 6 bits per cycle.
    wire reading = current & ~releasing;
    wire [2:0] occupied = words + pending;
    wire       arrival = arrival_pipe[3];

    assign pay_rd_en   = reading & ~occupied[2];
    assign pay_rd_addr = address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address      <= 8'd0;
            arrival_pipe <= 4'd0;
            pending      <= 3'd0;
        end else begin
            arrival_pipe <= {arrival_pipe[2:0], pay_rd_en};
            pending      <= pending + pay_rd_en - arrival;
            if (examine)
                address <= 8'd0;
            else if (pay_rd_en)
                address <= address + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Bit extraction
    // ------------------------------------------------------------------------

    reg [31:0] queue0;
    reg [31:0] queue1;
    reg [31:0] queue2;
    reg [31:0] queue3;
    reg [4:0]  pointer;

    wire [5:0] advance = pointer + (take_bits ? take_count : 3'd0);
    wire       shift = advance[5];
    wire [2:0] kept = words - shift;
    wire [2:0] slot = arrival ? kept : 3'd4;

    wire [63:0] window = {queue0, queue1} << pointer;

    assign bits_head  = window[63:58];
    assign bits_ready = ~current | words[2] | words[1] | (words[0] & (pointer <= 5'd26));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0  <= 32'd0;
            queue1  <= 32'd0;
            queue2  <= 32'd0;
            queue3  <= 32'd0;
            pointer <= 5'd0;
            words   <= 3'd0;
        end else if (examine) begin
            pointer <= 5'd0;
            words   <= 3'd0;
        end else begin
            pointer <= advance[4:0];
            words   <= kept + arrival;
            if (slot == 3'd0)
                queue0 <= pay_rd_data;
            else if (shift)
                queue0 <= queue1;
            if (slot == 3'd1)
                queue1 <= pay_rd_data;
            else if (shift)
                queue1 <= queue2;
            if (slot == 3'd2)
                queue2 <= pay_rd_data;
            else if (shift)
                queue2 <= queue3;
            if (slot == 3'd3)
                queue3 <= pay_rd_data;
        end
    end

endmodule
