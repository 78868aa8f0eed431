// ============================================================================
// dlfa_bank_arb.v : bank write queues, IFFT-first arbitration, slot flags
// ============================================================================
module dlfa_bank_arb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         symbol_start,
    input  wire [1:0]   symbol_slot,
    input  wire         walker_issue,
    input  wire         walker_done,
    input  wire         pilot_wants,
    input  wire         pilot_done,
    output reg          credit,
    output wire         walker_go,
    input  wire         map_valid,
    input  wire [9:0]   map_bin,
    input  wire [31:0]  map_word,
    input  wire         pilot_valid,
    input  wire [9:0]   pilot_bin,
    input  wire [31:0]  pilot_word,
    input  wire         read_req,
    input  wire [9:0]   read_addr,
    output reg  [127:0] read_data,
    output reg  [3:0]   slot_valid,
    output reg          symbol_complete
);

    // Seven items can be in flight between issue and the queues, one more
    // waits behind a bank write, and the registered credit looks one cycle
    // late and assumes an issue in that cycle. Ten entries keep one write per
    // cycle flowing while no IFFT read holds the banks.
    localparam       QUEUE_DEPTH = 10;
    localparam [3:0] LAST_ENTRY  = QUEUE_DEPTH - 1;
    localparam [4:0] CREDIT_FILL = QUEUE_DEPTH - 2;

    // ------------------------------------------------------------------------
    // Merge point
    // ------------------------------------------------------------------------

    wire        write_valid = map_valid | pilot_valid;
    wire [9:0]  write_bin   = pilot_valid ? pilot_bin : map_bin;
    wire [31:0] write_word  = pilot_valid ? pilot_word : map_word;

    // ------------------------------------------------------------------------
    // Items in flight
    // ------------------------------------------------------------------------

    wire      issue = walker_issue | (pilot_wants & credit);
    reg [3:0] in_flight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_flight <= 4'd0;
        else
            in_flight <= in_flight + {3'd0, issue} - {3'd0, write_valid};
    end

    assign walker_go = credit & ~pilot_wants;

    // ------------------------------------------------------------------------
    // Write queues
    // ------------------------------------------------------------------------

    wire [3:0]  queue_room;
    wire [3:0]  queue_empty;
    wire [3:0]  bank_enable;
    wire [3:0]  bank_write;
    wire [9:0]  bank_address [0:3];
    wire [31:0] bank_write_data [0:3];
    wire [31:0] bank_read_data [0:3];

    genvar bank;
    genvar entry;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            reg  [3:0]  count;
            reg  [3:0]  head;
            reg  [3:0]  tail;
            wire [39:0] entry_value [0:QUEUE_DEPTH-1];

            wire push = write_valid & (write_bin[1:0] == bank);
            wire pop  = ~read_req & ~queue_empty[bank];

            // An entry is loaded about once in forty cycles, so each entry
            // has a clock gate of its own.
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
                reg  [39:0] value;
                wire        entry_clock;

                dlfa_clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (push & (tail == entry)),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clock)
                );

                always @(posedge entry_clock or negedge rst_n) begin
                    if (!rst_n)
                        value <= 40'd0;
                    else
                        value <= {write_bin[9:2], write_word};
                end

                assign entry_value[entry] = value;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 4'd0;
                    head  <= 4'd0;
                    tail  <= 4'd0;
                end else begin
                    count <= count + {3'd0, push} - {3'd0, pop};
                    if (push) begin
                        if (tail == LAST_ENTRY)
                            tail <= 4'd0;
                        else
                            tail <= tail + 4'd1;
                    end
                    if (pop) begin
                        if (head == LAST_ENTRY)
                            head <= 4'd0;
                        else
                            head <= head + 4'd1;
                    end
                end
            end

            assign queue_room[bank]  = ({1'b0, count} + {1'b0, in_flight}) <= CREDIT_FILL;
            assign queue_empty[bank] = (count == 4'd0);

            // IFFT first: the request register drives the pins directly
            wire [39:0] head_value = entry_value[head];

            assign bank_write[bank]      = pop;
            assign bank_enable[bank]     = ~test_mode & (read_req | bank_write[bank]);
            assign bank_address[bank]    = read_req ? read_addr : {symbol_slot, head_value[39:32]};
            assign bank_write_data[bank] = head_value[31:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    dlfa_sram_1p1024x32 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  (bank_read_data[0])
    );

    dlfa_sram_1p1024x32 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  (bank_read_data[1])
    );

    dlfa_sram_1p1024x32 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  (bank_read_data[2])
    );

    dlfa_sram_1p1024x32 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  (bank_read_data[3])
    );

    // ------------------------------------------------------------------------
    // Credit
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit <= 1'b0;
        else
            credit <= &queue_room;
    end

    // ------------------------------------------------------------------------
    // R+3 read data capture
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 128'd0;
        else
            read_data <= {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};
    end

    // ------------------------------------------------------------------------
    // Assembly end and slot flags
    // ------------------------------------------------------------------------

    reg  assembling;
    wire finished = assembling & pilot_done & walker_done & (in_flight == 4'd0) & (&queue_empty);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembling      <= 1'b0;
            symbol_complete <= 1'b0;
            slot_valid      <= 4'd0;
        end else begin
            symbol_complete <= finished;
            if (symbol_start) begin
                assembling              <= 1'b1;
                slot_valid[symbol_slot] <= 1'b0;
            end else if (finished) begin
                assembling              <= 1'b0;
                slot_valid[symbol_slot] <= 1'b1;
            end
        end
    end

endmodule
