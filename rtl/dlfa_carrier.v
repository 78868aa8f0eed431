// ============================================================================
// dlfa_carrier.v : carrier partition, one sector symbol assembler
// ============================================================================
module dlfa_carrier #(
    parameter DESC_ENTRIES = 16
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,
    input  wire         sym_strobe,
    input  wire         sym_frame,
    output reg          sym_ready,
    output reg  [1:0]   sym_slot,
    output reg          pay_rd_en,
    output reg  [7:0]   pay_rd_addr,
    input  wire [31:0]  pay_rd_data,
    input  wire         pay_half_ready,
    input  wire [5:0]   pay_half_sym,
    output reg          pay_half_done,
    input  wire         ifft_req,
    input  wire [9:0]   ifft_addr,
    output wire [127:0] ifft_data
);

    // Held low until the flow stitches the chains, so that no port-to-port
    // path stands in for them in functional timing
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Input edge flops
    // ------------------------------------------------------------------------

    reg        reg_req_q;
    reg        reg_we_q;
    reg [7:0]  reg_addr_q;
    reg [31:0] reg_wdata_q;
    reg        sym_strobe_q;
    reg        sym_frame_q;
    reg [31:0] pay_rd_data_q;
    reg        pay_half_ready_q;
    reg [5:0]  pay_half_sym_q;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_req_q        <= 1'b0;
            reg_we_q         <= 1'b0;
            reg_addr_q       <= 8'd0;
            reg_wdata_q      <= 32'd0;
            sym_strobe_q     <= 1'b0;
            sym_frame_q      <= 1'b0;
            pay_rd_data_q    <= 32'd0;
            pay_half_ready_q <= 1'b0;
            pay_half_sym_q   <= 6'd0;
        end else begin
            reg_req_q        <= reg_req;
            reg_we_q         <= reg_we;
            reg_addr_q       <= reg_addr;
            reg_wdata_q      <= reg_wdata;
            sym_strobe_q     <= sym_strobe;
            sym_frame_q      <= sym_frame;
            pay_rd_data_q    <= pay_rd_data;
            pay_half_ready_q <= pay_half_ready;
            pay_half_sym_q   <= pay_half_sym;
        end
    end

    // ------------------------------------------------------------------------
    // Unit interconnect
    // ------------------------------------------------------------------------

    wire         regif_ack;
    wire [31:0]  regif_rdata;
    wire [5:0]   frame_symbols;
    wire [1:0]   preamble_segment;
    wire [283:0] preamble_series;
    wire         desc_write;
    wire         zone_write;
    wire [4:0]   write_index;
    wire [31:0]  write_data;
    wire [4:0]   read_index;
    wire [31:0]  desc_read_data;
    wire [31:0]  zone_read_data;
    wire         swap;
    wire         clear_active;
    wire         shadow_clear;

    wire         frame_start;
    wire         overrun_event;
    wire         stale_event;
    wire         missing_event;
    wire         busy;
    wire [1:0]   ready_slot;
    wire [5:0]   symbol_counter;

    wire [3:0]   zone_valid;
    wire [23:0]  zone_first;
    wire [7:0]   zone_perm;
    wire [19:0]  zone_base;
    wire [3:0]   zone_rotate;
    wire [7:0]   zone_prbs_id;
    wire         match_request;
    wire [5:0]   match_symbol;
    wire [5:0]   match_subchannel;
    wire         match_valid;
    wire         match_hit;
    wire [1:0]   match_modulation;
    wire [2:0]   match_boost;

    wire         symbol_start;
    wire [1:0]   symbol_slot;
    wire [1:0]   symbol_kind;
    wire [1:0]   symbol_zone_type;
    wire [4:0]   symbol_perm_base;
    wire [1:0]   symbol_prbs_id;
    wire [5:0]   symbol_index;
    wire         walker_done;
    wire         symbol_complete;
    wire         symbol_end;
    wire         walker_go;
    wire         walker_issue;

    wire         half_check;
    wire [5:0]   check_symbol;
    wire         check_done;
    wire         check_current;
    wire         bits_ready;
    wire         take_bits;
    wire [2:0]   take_count;
    wire [5:0]   bits_head;
    wire         paybits_rd_en;
    wire [7:0]   paybits_rd_addr;
    wire         paybits_half_done;

    wire         data_valid;
    wire [9:0]   data_bin;
    wire         data_allocated;
    wire [1:0]   data_modulation;
    wire [2:0]   data_boost;
    wire [5:0]   data_bits;

    wire         map_valid;
    wire [9:0]   map_bin;
    wire [31:0]  map_word;
    wire         pilot_wants;
    wire         pilot_done;
    wire         pilot_valid;
    wire [9:0]   pilot_bin;
    wire [31:0]  pilot_word;
    wire         credit;

    wire         read_req;
    wire [9:0]   read_addr;
    wire [127:0] read_data;
    wire [3:0]   slot_valid;

    // ------------------------------------------------------------------------
    // Register slave and descriptor table
    // ------------------------------------------------------------------------

    dlfa_regif #(
        .DESC_ENTRIES (DESC_ENTRIES)
    ) u_regif (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req_q),
        .reg_we            (reg_we_q),
        .reg_addr          (reg_addr_q),
        .reg_wdata         (reg_wdata_q),
        .reg_ack           (regif_ack),
        .reg_rdata         (regif_rdata),
        .frame_symbols     (frame_symbols),
        .preamble_segment  (preamble_segment),
        .preamble_series   (preamble_series),
        .desc_write        (desc_write),
        .zone_write        (zone_write),
        .write_index       (write_index),
        .write_data        (write_data),
        .read_index        (read_index),
        .desc_read_data    (desc_read_data),
        .zone_read_data    (zone_read_data),
        .swap              (swap),
        .clear_active      (clear_active),
        .shadow_clear      (shadow_clear),
        .frame_start       (frame_start),
        .overrun_event     (overrun_event),
        .stale_event       (stale_event),
        .missing_event     (missing_event),
        .ready_slot        (ready_slot),
        .busy              (busy),
        .symbol_counter    (symbol_counter)
    );

    dlfa_desc_table #(
        .DESC_ENTRIES (DESC_ENTRIES)
    ) u_desc_table (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .desc_write        (desc_write),
        .zone_write        (zone_write),
        .write_index       (write_index),
        .write_data        (write_data),
        .read_index        (read_index),
        .desc_read_data    (desc_read_data),
        .zone_read_data    (zone_read_data),
        .swap              (swap),
        .clear_active      (clear_active),
        .shadow_clear      (shadow_clear),
        .zone_valid        (zone_valid),
        .zone_first        (zone_first),
        .zone_perm         (zone_perm),
        .zone_base         (zone_base),
        .zone_rotate       (zone_rotate),
        .zone_prbs_id      (zone_prbs_id),
        .match_request     (match_request),
        .match_symbol      (match_symbol),
        .match_subchannel  (match_subchannel),
        .match_valid       (match_valid),
        .match_hit         (match_hit),
        .match_modulation  (match_modulation),
        .match_boost       (match_boost)
    );

    // ------------------------------------------------------------------------
    // Walker and payload bits
    // ------------------------------------------------------------------------

    dlfa_walker u_walker (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .sym_strobe        (sym_strobe_q),
        .sym_frame         (sym_frame_q),
        .frame_start       (frame_start),
        .overrun_event     (overrun_event),
        .busy              (busy),
        .ready_slot        (ready_slot),
        .symbol_counter    (symbol_counter),
        .frame_symbols     (frame_symbols),
        .zone_valid        (zone_valid),
        .zone_first        (zone_first),
        .zone_perm         (zone_perm),
        .zone_base         (zone_base),
        .zone_rotate       (zone_rotate),
        .zone_prbs_id      (zone_prbs_id),
        .symbol_start      (symbol_start),
        .symbol_slot       (symbol_slot),
        .symbol_kind       (symbol_kind),
        .symbol_zone_type  (symbol_zone_type),
        .symbol_perm_base  (symbol_perm_base),
        .symbol_prbs_id    (symbol_prbs_id),
        .symbol_index      (symbol_index),
        .symbol_number     (),
        .walker_done       (walker_done),
        .symbol_complete   (symbol_complete),
        .symbol_end        (symbol_end),
        .match_request     (match_request),
        .match_symbol      (match_symbol),
        .match_subchannel  (match_subchannel),
        .match_valid       (match_valid),
        .match_hit         (match_hit),
        .match_modulation  (match_modulation),
        .match_boost       (match_boost),
        .half_check        (half_check),
        .check_symbol      (check_symbol),
        .check_done        (check_done),
        .check_current     (check_current),
        .bits_ready        (bits_ready),
        .bits_head         (bits_head),
        .take_bits         (take_bits),
        .take_count        (take_count),
        .walker_go         (walker_go),
        .walker_issue      (walker_issue),
        .data_valid        (data_valid),
        .data_bin          (data_bin),
        .data_allocated    (data_allocated),
        .data_modulation   (data_modulation),
        .data_boost        (data_boost),
        .data_bits         (data_bits)
    );

    dlfa_paybits u_paybits (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .half_check        (half_check),
        .check_symbol      (check_symbol),
        .frame_symbols     (frame_symbols),
        .check_done        (check_done),
        .check_current     (check_current),
        .symbol_end        (symbol_end),
        .bits_ready        (bits_ready),
        .bits_head         (bits_head),
        .take_bits         (take_bits),
        .take_count        (take_count),
        .pay_rd_en         (paybits_rd_en),
        .pay_rd_addr       (paybits_rd_addr),
        .pay_rd_data       (pay_rd_data_q),
        .pay_half_ready    (pay_half_ready_q),
        .pay_half_sym      (pay_half_sym_q),
        .pay_half_done     (paybits_half_done),
        .stale_event       (stale_event),
        .missing_event     (missing_event)
    );

    // ------------------------------------------------------------------------
    // Mapper and pilot unit
    // ------------------------------------------------------------------------

    dlfa_mapper u_mapper (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .data_valid        (data_valid),
        .data_bin          (data_bin),
        .data_allocated    (data_allocated),
        .data_modulation   (data_modulation),
        .data_boost        (data_boost),
        .data_bits         (data_bits),
        .map_valid         (map_valid),
        .map_bin           (map_bin),
        .map_word          (map_word)
    );

    dlfa_pilot u_pilot (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .symbol_start      (symbol_start),
        .symbol_kind       (symbol_kind),
        .symbol_zone_type  (symbol_zone_type),
        .symbol_perm_base  (symbol_perm_base),
        .symbol_prbs_id    (symbol_prbs_id),
        .symbol_index      (symbol_index),
        .preamble_segment  (preamble_segment),
        .preamble_series   (preamble_series),
        .credit            (credit),
        .pilot_wants       (pilot_wants),
        .pilot_done        (pilot_done),
        .pilot_valid       (pilot_valid),
        .pilot_bin         (pilot_bin),
        .pilot_word        (pilot_word)
    );

    // ------------------------------------------------------------------------
    // Banks and IFFT read
    // ------------------------------------------------------------------------

    dlfa_bank_arb u_bank_arb (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .symbol_start      (symbol_start),
        .symbol_slot       (symbol_slot),
        .walker_issue      (walker_issue),
        .walker_done       (walker_done),
        .pilot_wants       (pilot_wants),
        .pilot_done        (pilot_done),
        .credit            (credit),
        .walker_go         (walker_go),
        .map_valid         (map_valid),
        .map_bin           (map_bin),
        .map_word          (map_word),
        .pilot_valid       (pilot_valid),
        .pilot_bin         (pilot_bin),
        .pilot_word        (pilot_word),
        .read_req          (read_req),
        .read_addr         (read_addr),
        .read_data         (read_data),
        .slot_valid        (slot_valid),
        .symbol_complete   (symbol_complete)
    );

    dlfa_ifft_rd u_ifft_rd (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .ifft_req          (ifft_req),
        .ifft_addr         (ifft_addr),
        .slot_valid        (slot_valid),
        .read_data         (read_data),
        .read_req          (read_req),
        .read_addr         (read_addr),
        .ifft_data         (ifft_data)
    );

    // ------------------------------------------------------------------------
    // Output edge flops
    // ------------------------------------------------------------------------

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
            sym_ready     <= 1'b0;
            sym_slot      <= 2'd0;
            pay_rd_en     <= 1'b0;
            pay_rd_addr   <= 8'd0;
            pay_half_done <= 1'b0;
        end else begin
            reg_ack       <= regif_ack;
            reg_rdata     <= regif_rdata;
            sym_ready     <= symbol_complete;
            pay_rd_en     <= paybits_rd_en;
            pay_rd_addr   <= paybits_rd_addr;
            pay_half_done <= paybits_half_done;
            if (symbol_complete)
                sym_slot <= symbol_slot;
        end
    end

endmodule
