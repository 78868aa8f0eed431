// ============================================================================
// dlfa_tb_tests.svh : directed reset, conflict and overrun tests
// ============================================================================

    // ------------------------------------------------------------------------
    // Shared steps
    // ------------------------------------------------------------------------
    localparam real CORE_SWEEP_STEP  = 4.1;
    localparam real ACCESS_SWEEP_STEP = 17.9;
    localparam real RING_SWEEP_STEP  = 8.3;
    localparam real RING_SWEEP_PULSE = 120.0;

    // Carriers with the same configuration must assemble the same bins.
    task automatic compare_carriers(input bit [1:0] slot, input bit [3:0] others);
        int c;
        capture_nonzero = 1'b0;
        read_full(0, READ_CAPTURE, slot, 0);
        wait_reads_done();
        if (!capture_nonzero)
            fail($sformatf("carrier 0 slot %0d reads all zero", slot));
        for (c = 1; c < 4; c++)
            if (others[c])
                read_full(c, READ_BUFFER, slot, 0);
        wait_reads_done();
    endtask

    function automatic bit [31:0] register_value(input bit [7:0] address);
        bit [31:0] value;
        value = $urandom;
        if (address == REG_CONFIG)
            register_value = value & 32'h0003_003F;
        else if (address >= REG_ZONE && address < REG_ZONE + 4)
            register_value = (value & 32'h003F_031F) | 32'h8000_0000;
        else if (address == REG_PREAMBLE + 8)
            register_value = value & 32'h0FFF_FFFF;
        else if (address >= REG_DESC)
            register_value = value & 32'hFFFF_FFFC;
        else
            register_value = value;
    endfunction

    task automatic release_ring_reset(input int hold_cycles);
        repeat (hold_cycles) @(posedge ring_clk);
        #10.0;
        ring_rst_n = 1'b1;
        // the node leaves reset two edges later, through its synchronizer
        @(posedge ring_clk);
        @(posedge ring_clk);
    endtask

    // Time from the first request byte to the end of the response, for an
    // access that nothing disturbs.
    task automatic ring_access_span(input bit [3:0] operation, input bit [7:0] unit, input bit [7:0] address,
                                    input bit [31:0] data, output real span);
        bit [3:0]  status;
        bit [31:0] rdata;
        real       first_byte;
        fork
            ring_access(operation, unit, address, data, status, rdata);
            begin
                wait (ring_in_valid);
                first_byte = $realtime;
            end
        join
        span = $realtime - first_byte;
        if (status != STATUS_DONE)
            fail($sformatf("ring access of unit %0d address %02x for the sweep span, status %0x", unit, address, status));
    endtask

    // ------------------------------------------------------------------------
    // rx_reset
    // ------------------------------------------------------------------------
    // The link is held at the first data strobe. A frame for carrier 0 is cut
    // by a link reset while carrier 0 reads its held half, and the script's
    // next frame starts at the first edge after the reset has left the
    // synchronizer. The script's own expectations check both symbols.
    task automatic test_rx_reset();
        hold_link_at_data_strobe = 1'b1;
        fork
            play_script();
            rx_reset_agent();
        join
    endtask

    task automatic rx_reset_agent();
        bit [31:0] frames_before;
        bit [31:0] frames_after;
        int        base;
        int        i;
        real       start_ns;

        wait (data_strobe_count >= 1);
        ring_read(TOP_UNIT, TOP_LINK_FRAMES, frames_before);

        // frame cut in its third word
        link_inject.push_back({2'b01, 8'hA5, 2'd0, 6'd2, 16'd144});
        for (i = 0; i < 144; i++)
            link_inject.push_back({2'b01, 32'($urandom)});
        base = link_words;
        wait (link_words >= base + 3);
        @(rx_clk);
        @(rx_clk);
        #2.0;
        rx_rst_n   = 1'b0;
        link_flush = 1'b1;
        #100.0;
        @(posedge rx_clk);
        #3.0;
        rx_rst_n = 1'b1;

        if (link_queue.size() == 0)
            fail("rx_reset: the case queues no link frame after its first data strobe");
        @(posedge rx_clk);
        @(posedge rx_clk);
        start_ns   = $realtime + 20.0;
        link_allow = 1;
        wait (link_allow == 0);
        wait (!link_active);
        if (link_start_ns < start_ns - 0.01 || link_start_ns > start_ns + 0.01)
            fail($sformatf("rx_reset: frame after the reset started at %0.3f ns, not %0.3f ns", link_start_ns, start_ns));

        wait_cycles(100);
        ring_read(TOP_UNIT, TOP_LINK_FRAMES, frames_after);
        if (frames_after[15:0] != frames_before[15:0] + 16'd1)
            fail($sformatf("rx_reset: LINK_FRAMES went from %0d to %0d, expected one frame accepted",
                           frames_before[15:0], frames_after[15:0]));
        link_hold = 1'b0;
        $display("rx_reset: link reset at the third word of a frame, next frame at %0.3f ns", start_ns);
    endtask

    // ------------------------------------------------------------------------
    // core_reset
    // ------------------------------------------------------------------------
    task automatic test_core_reset();
        fork
            play_script();
            core_reset_agent();
        join
    endtask

    // core_rst_n rises 2 ns after core edge E0. The synchronizer's first
    // stage takes the 1 at E1 and its output rises at E2, so the port register
    // of dlfa_strobe is still held in reset at E2 and first samples sym_strobe
    // at E3. A frame strobe seen at E2 must be ignored, one seen at E3 starts
    // frame 0.
    task automatic release_core_reset(input int strobe_edge, input bit accepted);
        @(posedge core_clk);
        #2.0;
        core_rst_n = 1'b1;
        repeat (strobe_edge - 1) @(posedge core_clk);
        @(negedge core_clk);
        sym_strobe = 1'b1;
        sym_frame  = 1'b1;
        if (accepted)
            note_strobe(1'b1);
        @(negedge core_clk);
        sym_strobe = 1'b0;
        sym_frame  = 1'b0;
    endtask

    task automatic core_reset_agent();
        int        c;
        int        s;
        int        i;
        int        ignored_cycle;
        bit [3:0]  status;
        bit [31:0] rdata;
        bit [31:0] zone;

        wait (data_strobe_count >= 1);
        wait_cycles(100);
        player_abort = 1'b1;
        @(posedge core_clk);
        #2.0;
        core_rst_n = 1'b0;
        $display("core_reset: core reset at %0.3f ns, %0d cycles after the first data strobe", $realtime, cycle - last_strobe_cycle);
        clear_carriers();
        script_mode = 1'b0;

        // every slot reads zero during the reset and after it
        for (c = 0; c < 4; c++)
            for (s = 0; s < 4; s++)
                read_full(c, READ_ZERO, s[1:0], 0);

        // ring requests while the core domain is in reset
        ring_access(RING_READ_OP, 8'd0, REG_ID, 32'd0, status, rdata);
        if (status != STATUS_NOTREADY)
            fail($sformatf("core_reset: ring read of carrier 0 during reset, status %0x", status));
        ring_access(RING_WRITE_OP, 8'd1, REG_CONFIG, 32'h0000_0A15, status, rdata);
        if (status != STATUS_NOTREADY)
            fail($sformatf("core_reset: ring write of carrier 1 during reset, status %0x", status));
        ring_access(RING_READ_OP, TOP_UNIT, TOP_ID, 32'd0, status, rdata);
        if (status != STATUS_NOTREADY)
            fail($sformatf("core_reset: ring read of the top during reset, status %0x", status));
        wait_cycles(20);

        // strobe in the last cycle of the synchronized reset
        release_core_reset(2, 1'b0);
        ignored_cycle = cycle;

        // a ring request that starts in the first ring cycle after the reset
        ring_check(8'd0, REG_CONFIG, 32'h0000_0030, '1);
        ring_check(8'd1, REG_CONFIG, 32'h0000_0030, '1);
        ring_check(TOP_UNIT, TOP_ID, TOP_ID_VALUE, '1);
        zone = register_value(REG_ZONE + 1);
        ring_write(8'd2, REG_ZONE + 1, zone);
        ring_check(8'd2, REG_ZONE + 1, zone, '1);

        // the ignored strobe left frame number, counters and slots alone
        for (c = 0; c < 4; c++) begin
            ring_check(8'(c), REG_COMMIT, 32'h0000_00FF, '1);
            ring_check(8'(c), REG_SLOT, 32'd0, '1);
            ring_check(8'(c), REG_COUNTS, 32'd0, '1);
        end
        while (cycle - ignored_cycle <= ASSEMBLY_LIMIT + READY_WINDOW)
            @(negedge core_clk);
        wait_reads_done();

        // second reset, with the strobe in the first cycle after it
        @(posedge core_clk);
        #2.0;
        core_rst_n = 1'b0;
        wait_cycles(20);
        release_core_reset(3, 1'b1);

        // first frame after the reset: slot 0 reads zero until it is ready
        for (c = 0; c < 4; c++)
            for (i = 0; i < 400; i++)
                read_queue[c].push_back(make_item((i % 4 == 0) ? READ_ASSEMBLY : READ_ZERO, 3, i[1:0],
                                                  8'($urandom_range(255, 0)), 0, c));
        wait_assemblies_done();
        for (c = 0; c < 4; c++)
            read_queue[c].delete();
        wait_cycles(10);
        compare_carriers(2'd0, 4'b1110);
        for (c = 0; c < 4; c++) begin
            ring_check(8'(c), REG_COMMIT, 32'h0000_0000, '1);
            ring_check(8'(c), REG_SLOT, 32'd0, '1);
            ring_check(8'(c), REG_COUNTS, 32'h0001_0000, '1);
        end

        core_reset_sweep();
    endtask

    // A short core reset is placed at every offset of a ring read, from the
    // first request byte to the last response byte. The step is a multiple
    // of neither clock period, so that the reset meets the handshake and its
    // synchronizers in many phases.
    task automatic core_reset_sweep();
        bit [31:0] expected [0:4];
        bit [31:0] rdata;
        bit [3:0]  status;
        bit [7:0]  unit;
        bit [7:0]  address;
        real       span;
        real       span_top;
        real       offset;
        real       pulse;
        int        trials;
        int        completed;
        int        refused;
        int        c;
        int        t;

        // values the reads must return
        for (c = 0; c < 4; c++) begin
            ring_read(8'(c), REG_ID, expected[c]);
            if (expected[c][31:16] != 16'hCA00 || expected[c][7:0] != 8'd0)
                fail($sformatf("core_reset: carrier %0d ID %08x", c, expected[c]));
        end
        expected[4] = TOP_ID_VALUE;

        ring_access_span(RING_READ_OP, 8'd3, REG_ID, 32'd0, span);
        ring_access_span(RING_READ_OP, TOP_UNIT, TOP_ID, 32'd0, span_top);
        if (span_top > span)
            span = span_top;
        span   = span + 50.0;
        pulse  = 3.0 * period_ns;
        trials = int'(span / CORE_SWEEP_STEP) + 1;

        completed = 0;
        refused   = 0;
        for (t = 0; t < trials; t++) begin
            unit    = 8'(t % 5);
            address = (unit == TOP_UNIT) ? TOP_ID : REG_ID;
            offset  = t * CORE_SWEEP_STEP;
            fork
                ring_access(RING_READ_OP, unit, address, 32'd0, status, rdata);
                begin
                    wait (ring_in_valid);
                    #(offset);
                    core_rst_n = 1'b0;
                    #(pulse);
                    core_rst_n = 1'b1;
                end
            join
            if (status == STATUS_DONE && rdata == expected[unit])
                completed++;
            else if (status == STATUS_NOTREADY)
                refused++;
            else
                fail($sformatf("core_reset: reset %0.1f ns into a read of unit %0d, status %0x data %08x, expected not ready or %08x",
                               offset, unit, status, rdata, expected[unit]));

            // settled level high again and seen by the node
            wait_cycles(30);
            repeat (3) @(negedge ring_clk);
        end

        $display("core_reset: %0d ring reads with a %0.1f ns core reset 0 to %0.1f ns after the first request byte, step %0.1f ns: %0d completed, %0d not ready",
                 trials, pulse, offset, CORE_SWEEP_STEP, completed, refused);
        if (completed == 0 || refused == 0)
            fail("core_reset: the sweep did not give both outcomes");

        // ring and registers after the sweep
        ring_check(TOP_UNIT, TOP_ID, TOP_ID_VALUE, '1);
        for (c = 0; c < 4; c++) begin
            ring_check(8'(c), REG_CONFIG, 32'h0000_0030, '1);
            ring_check(8'(c), REG_COMMIT, 32'h0000_00FF, '1);
        end

        core_reset_access_sweep();
    endtask

    // A short core reset is placed after the last byte of a ring write or
    // read of a register that holds a value other than its reset value, at
    // every offset up to the end of the response and with reset lengths of 1
    // to 16 cycles. The reset meets a handshake in progress, so a write is
    // made before it or not at all, and a read answered done returns the value
    // held before it. Either way the register holds its reset value after.
    task automatic core_reset_access_sweep();
        bit [7:0]  address;
        bit [31:0] reset_value;
        bit [31:0] held;
        bit [31:0] written;
        bit [31:0] rdata;
        bit [3:0]  status;
        bit [3:0]  operation;
        bit [7:0]  unit;
        real       span;
        real       offset;
        real       pulse;
        int        lengths [0:7];
        int        trials;
        int        completed;
        int        refused;
        int        t;

        lengths = '{1, 2, 3, 4, 6, 8, 12, 16};
        ring_access_span(RING_WRITE_OP, 8'd0, REG_CONFIG, 32'h0000_0015, span);
        span   = span - 7.0 * 50.0;
        trials = int'(span / ACCESS_SWEEP_STEP) + 1;

        completed = 0;
        refused   = 0;
        for (t = 0; t < trials; t++) begin
            unit        = 8'(t % 4);
            address     = (t % 3 == 2) ? REG_ZONE + 8'd1 : REG_CONFIG;
            reset_value = (address == REG_CONFIG) ? 32'h0000_0030 : 32'd0;
            operation   = (t % 2 == 0) ? RING_WRITE_OP : RING_READ_OP;
            offset      = t * ACCESS_SWEEP_STEP;
            pulse       = lengths[t % 8] * period_ns;
            held        = sweep_value(address, reset_value);
            do
                written = sweep_value(address, held);
            while (written == reset_value);
            ring_write(unit, address, held);
            fork
                ring_access(operation, unit, address, written, status, rdata);
                begin
                    wait (ring_in_valid);
                    wait (!ring_in_valid);
                    #(offset);
                    core_rst_n = 1'b0;
                    #(pulse);
                    core_rst_n = 1'b1;
                end
            join
            if (status == STATUS_DONE)
                completed++;
            else if (status == STATUS_NOTREADY)
                refused++;
            else
                fail($sformatf("core_reset: reset of %0.1f ns %0.1f ns after a ring %s of unit %0d address %02x, status %0x",
                               pulse, offset, (operation == RING_WRITE_OP) ? "write" : "read", unit, address, status));
            if (operation == RING_READ_OP && status == STATUS_DONE && rdata != held)
                fail($sformatf("core_reset: reset of %0.1f ns %0.1f ns after a ring read of unit %0d address %02x, done with %08x, the register held %08x",
                               pulse, offset, unit, address, rdata, held));

            // settled level high again and seen by the node
            wait_cycles(30);
            repeat (3) @(negedge ring_clk);
            ring_read(unit, address, rdata);
            if (rdata != reset_value)
                fail($sformatf("core_reset: reset of %0.1f ns %0.1f ns after a ring %s of unit %0d address %02x (status %0x), reads %08x after it, reset value %08x",
                               pulse, offset, (operation == RING_WRITE_OP) ? "write" : "read", unit, address, status, rdata,
                               reset_value));
        end

        $display("core_reset: %0d ring writes and reads with a core reset of 1 to 16 cycles 0 to %0.1f ns after the last request byte, step %0.1f ns: %0d done, %0d not ready",
                 trials, offset, ACCESS_SWEEP_STEP, completed, refused);
        if (completed == 0 || refused == 0)
            fail("core_reset: the access sweep did not give both outcomes");
    endtask

    // ------------------------------------------------------------------------
    // ring_reset
    // ------------------------------------------------------------------------
    task automatic test_ring_reset();
        bit [7:0]  unit    [0:19];
        bit [7:0]  address [0:19];
        bit [31:0] value   [0:19];
        bit [31:0] other   [0:19];
        bit [31:0] rdata;
        bit [31:0] written;
        bit [3:0]  status;
        int        count;
        int        c;
        int        i;
        int        k;

        // identification
        ring_check(TOP_UNIT, TOP_ID, TOP_ID_VALUE, '1);
        ring_read(8'd0, REG_ID, rdata);
        if (rdata[31:16] != 16'hCA00 || rdata[7:0] != 8'd0 || rdata[15:8] < 8'd16 || rdata[15:8] > 8'd32)
            fail($sformatf("ring_reset: carrier ID %08x", rdata));
        ring_write(TOP_UNIT, TOP_ID, 32'h1234_5678);
        ring_check(TOP_UNIT, TOP_ID, TOP_ID_VALUE, '1);

        // known register contents
        count = 0;
        for (c = 0; c < 4; c++) begin
            unit[count] = 8'(c);  address[count] = REG_CONFIG;               count++;
            unit[count] = 8'(c);  address[count] = REG_ZONE + 8'(c);         count++;
            unit[count] = 8'(c);  address[count] = REG_PREAMBLE + 8'(c);     count++;
            unit[count] = 8'(c);  address[count] = REG_PREAMBLE + 8'd8;      count++;
            unit[count] = 8'(c);  address[count] = REG_DESC + 8'(3 * c);     count++;
        end
        for (i = 0; i < count; i++) begin
            value[i] = register_value(address[i]);
            other[i] = value[i];
            ring_write(unit[i], address[i], value[i]);
        end

        // plain forwarding
        ring_forward(4'h3, 6);
        ring_forward(4'hC, 12);
        wait_forwarded();

        // short messages for other nodes keep arriving while the response waits
        ring_take();
        responses.delete();
        ring_load_request(RING_READ_OP, unit[0], address[0], 32'd0);
        ring_send(7);
        for (k = 0; k < 12; k++) begin
            ring_send(ring_load_forward(4'h9, 2 + k % 3));
            @(negedge ring_clk);
        end
        ring_wait_response(RING_READ_OP, unit[0], address[0], 32'd0, status, rdata);
        if (status != STATUS_DONE || rdata != value[0])
            fail($sformatf("ring_reset: read among forwarded messages, status %0x data %08x expected %08x",
                           status, rdata, value[0]));
        ring_give();
        wait_forwarded();

        // reset while a message for another node passes
        ring_take();
        k = ring_load_forward(4'h7, 10);
        for (i = 0; i < 4; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = ring_tx[i];
        end
        @(posedge ring_clk);
        #5.0;
        ring_rst_n = 1'b0;
        void'(forward_lengths.pop_back());
        repeat (k) void'(forward_bytes.pop_back());
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
        release_ring_reset(4);

        // access in the first cycle after the reset
        responses.delete();
        ring_load_request(RING_READ_OP, unit[1], address[1], 32'd0);
        ring_send(7);
        ring_wait_response(RING_READ_OP, unit[1], address[1], 32'd0, status, rdata);
        if (status != STATUS_DONE || rdata != value[1])
            fail($sformatf("ring_reset: read right after the reset, status %0x data %08x expected %08x",
                           status, rdata, value[1]));
        ring_give();
        ring_forward(4'h2, 5);
        wait_forwarded();

        // reset inside a write request: nothing is written
        ring_take();
        responses.delete();
        ring_load_request(RING_WRITE_OP, unit[2], address[2], register_value(address[2]));
        for (i = 0; i < 4; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = ring_tx[i];
        end
        @(posedge ring_clk);
        #5.0;
        ring_rst_n = 1'b0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
        release_ring_reset(3);
        repeat (40) @(negedge ring_clk);
        if (responses.size() != 0)
            fail("ring_reset: response to a request cut by the reset");
        ring_give();

        // resets at growing distances after complete write requests: the
        // write either reaches the core domain or is dropped, and its reply
        // never comes out after the reset
        for (k = 0; k < 8; k++) begin
            i       = 3 + 2 * k;
            written = register_value(address[i]);
            ring_take();
            responses.delete();
            ring_load_request(RING_WRITE_OP, unit[i], address[i], written);
            ring_send(7);
            repeat (2 * k) @(posedge ring_clk);
            #5.0;
            ring_rst_n = 1'b0;
            release_ring_reset(6);
            responses.delete();
            repeat (30) @(negedge ring_clk);
            if (responses.size() != 0)
                fail($sformatf("ring_reset: response after a reset %0d cycles after the request", 2 * k));
            other[i] = written;
            ring_give();
        end

        // node answers
        ring_access(RING_READ_OP, 8'd5, REG_ID, 32'd0, status, rdata);
        if (status != STATUS_NOUNIT)
            fail($sformatf("ring_reset: read of unit 5, status %0x", status));
        ring_access(4'h3, 8'd0, REG_CONFIG, 32'h0000_0101, status, rdata);
        if (status != STATUS_NOUNIT)
            fail($sformatf("ring_reset: operation 3, status %0x", status));
        ring_take();
        responses.delete();
        ring_load_request(RING_WRITE_OP, unit[0], address[0], 32'h0000_0000);
        ring_send(6);
        ring_load_request(RING_WRITE_OP, unit[0], address[0], 32'h0000_0000);
        ring_tx[7] = 8'h00;
        ring_send(8);
        repeat (60) @(negedge ring_clk);
        if (responses.size() != 0)
            fail("ring_reset: response to a request that is not seven bytes long");
        ring_give();

        // contents after all of it
        for (i = 0; i < count; i++) begin
            ring_read(unit[i], address[i], rdata);
            if (rdata != value[i] && rdata != other[i])
                fail($sformatf("ring_reset: unit %0d address %02x reads %08x, expected %08x or %08x",
                               unit[i], address[i], rdata, value[i], other[i]));
        end
        ring_forward(4'hE, 9);
        ring_forward(4'h1, 3);
        wait_forwarded();

        ring_reset_sweep();
    endtask

    // A short ring reset is placed at every offset of a ring write. The
    // request bytes stop at the reset, because the node's handling of the
    // rest of a cut message is not defined.
    task automatic ring_reset_sweep();
        bit [7:0]  unit    [0:31];
        bit [7:0]  address [0:31];
        bit [31:0] value   [0:31];
        bit [31:0] written;
        bit [31:0] rdata;
        bit [55:0] response;
        bit [7:0]  registers [0:7];
        real       span;
        real       offset;
        real       first_byte;
        bit        cut;
        int        replies;
        int        trials;
        int        kept;
        int        taken;
        int        answered;
        int        count;
        int        partner;
        int        b;
        int        c;
        int        i;
        int        t;

        // registers under test, carriers interleaved
        registers = '{REG_CONFIG, REG_ZONE, REG_ZONE + 8'd1, REG_ZONE + 8'd2, REG_ZONE + 8'd3,
                      REG_PREAMBLE + 8'd1, REG_PREAMBLE + 8'd8, REG_DESC + 8'd1};
        count = 0;
        for (i = 0; i < 8; i++)
            for (c = 0; c < 4; c++) begin
                unit[count]    = 8'(c);
                address[count] = registers[i];
                count++;
            end
        for (i = 0; i < count; i++) begin
            value[i] = sweep_value(address[i], 32'd0);
            ring_write(unit[i], address[i], value[i]);
        end

        value[0] = sweep_value(address[0], value[0]);
        ring_access_span(RING_WRITE_OP, unit[0], address[0], value[0], span);
        span   = span + 50.0;
        trials = int'(span / RING_SWEEP_STEP) + 1;

        kept     = 0;
        taken    = 0;
        answered = 0;
        for (t = 0; t < trials; t++) begin
            i       = t % count;
            partner = (unit[i] == 8'd0) ? i + 1 : i - int'(unit[i]);
            offset  = t * RING_SWEEP_STEP;
            written = sweep_value(address[i], value[i]);

            ring_take();
            responses.delete();
            ring_load_request(RING_WRITE_OP, unit[i], address[i], written);
            cut     = 1'b0;
            replies = 0;
            fork
                begin
                    for (b = 0; b < 7; b++) begin
                        @(negedge ring_clk);
                        if (cut)
                            break;
                        ring_in_valid = 1'b1;
                        ring_in_data  = ring_tx[b];
                    end
                    if (!cut)
                        @(negedge ring_clk);
                    ring_in_valid = 1'b0;
                    ring_in_data  = 8'd0;
                end
                begin
                    wait (ring_in_valid);
                    first_byte = $realtime;
                    #(offset);
                    replies    = responses.size();
                    ring_rst_n = 1'b0;
                    cut        = 1'b1;
                    #(RING_SWEEP_PULSE);
                    ring_rst_n = 1'b1;
                end
            join

            // a reply can only have come out before the reset
            repeat (6) @(negedge ring_clk);
            while ($realtime < first_byte + span)
                @(negedge ring_clk);
            if (responses.size() > replies)
                fail($sformatf("ring_reset: reply after a reset %0.1f ns into a write", offset));
            if (replies > 0) begin
                answered++;
                response = responses.pop_front();
                if (response[51:48] != STATUS_DONE || response[31:0] != written)
                    fail($sformatf("ring_reset: reply before a reset %0.1f ns into a write, status %0x data %08x expected %08x",
                                   offset, response[51:48], response[31:0], written));
            end
            responses.delete();
            ring_give();

            // target holds the old or the new value, its partner is untouched
            ring_read(unit[i], address[i], rdata);
            if (rdata == value[i]) begin
                kept++;
            end else if (rdata == written) begin
                taken++;
                value[i] = written;
            end else begin
                fail($sformatf("ring_reset: reset %0.1f ns into a write of %08x to unit %0d address %02x, reads %08x, old value %08x",
                               offset, written, unit[i], address[i], rdata, value[i]));
                value[i] = rdata;
            end
            ring_read(unit[partner], address[partner], rdata);
            if (rdata != value[partner]) begin
                fail($sformatf("ring_reset: reset %0.1f ns into a write to unit %0d address %02x, unit %0d address %02x reads %08x expected %08x",
                               offset, unit[i], address[i], unit[partner], address[partner], rdata, value[partner]));
                value[partner] = rdata;
            end
        end

        $display("ring_reset: %0d ring writes with a %0.1f ns ring reset 0 to %0.1f ns after the first request byte, step %0.1f ns: %0d kept the old value, %0d took the new one, %0d replied before the reset",
                 trials, RING_SWEEP_PULSE, offset, RING_SWEEP_STEP, kept, taken, answered);
        if (kept == 0 || taken == 0)
            fail("ring_reset: the sweep did not give both outcomes");

        // every register after the sweep
        for (i = 0; i < count; i++) begin
            ring_read(unit[i], address[i], rdata);
            if (rdata != value[i])
                fail($sformatf("ring_reset: unit %0d address %02x reads %08x after the sweep, expected %08x",
                               unit[i], address[i], rdata, value[i]));
        end
    endtask

    // A value that differs from the old one and from 0, so that a cleared
    // data word cannot pass as either outcome.
    function automatic bit [31:0] sweep_value(input bit [7:0] address, input bit [31:0] old);
        bit [31:0] value;
        do
            value = register_value(address);
        while (value == old || value == 32'd0);
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // ifft_conflict
    // ------------------------------------------------------------------------
    // Before the first strobe every slot is read as never written. Each strobe
    // then adds scattered reads of the symbol just read and sparse reads of
    // the slot under assembly and of slots still never written.
    task automatic test_ifft_conflict();
        int c;
        int s;
        conflict_mode = 1'b1;
        for (c = 0; c < 4; c++)
            for (s = 0; s < 4; s++)
                read_full(c, READ_ZERO, s[1:0], 0);
        play_script();
    endtask

    // ------------------------------------------------------------------------
    // strobe_overrun
    // ------------------------------------------------------------------------
    // Every clock root runs from test_clk and the reset synchronizers are
    // bypassed. scan_en stays 0, because with stitched chains it would turn
    // every flop of a netlist into a shift stage.
    task automatic test_clock_phase();
        int c;

        // change the roots over with every domain in reset
        rx_rst_n   = 1'b0;
        ring_rst_n = 1'b0;
        core_rst_n = 1'b0;
        wait_cycles(4);
        test_mode = 1'b1;
        repeat (4) @(posedge test_clk);
        #10.0;
        rx_rst_n   = 1'b1;
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (24) @(posedge test_clk);

        // ring and core domains on test_clk
        ring_check(TOP_UNIT, TOP_ID, TOP_ID_VALUE, '1);
        for (c = 0; c < 4; c++)
            ring_check(8'(c), REG_CONFIG, 32'h0000_0030, '1);
        ring_write(8'd2, REG_CONFIG, 32'h0002_0015);
        ring_check(8'd2, REG_CONFIG, 32'h0002_0015, '1);
        ring_write(8'd1, REG_COMMIT, 32'd5);
        ring_check(8'd1, REG_COMMIT, 32'h0005_01FF, '1);

        // link domain on test_clk
        link_push_random({8'hA5, 2'd3, 6'd9, 16'd2}, 2);
        while (link_busy())
            @(negedge core_clk);
        repeat (20) @(posedge test_clk);
        ring_check(TOP_UNIT, TOP_LINK_FRAMES, 32'd1, '1);

        // back to the functional clocks
        rx_rst_n   = 1'b0;
        ring_rst_n = 1'b0;
        core_rst_n = 1'b0;
        repeat (4) @(posedge test_clk);
        test_mode = 1'b0;
        wait_cycles(4);
        power_on_reset();
        ring_check(8'd2, REG_CONFIG, 32'h0000_0030, '1);
        ring_check(8'd1, REG_COMMIT, 32'h0000_00FF, '1);
    endtask

    task automatic test_strobe_overrun();
        int        c;
        bit [31:0] zone;
        bit [31:0] descriptor;

        if ($test$plusargs("test_clk"))
            test_clock_phase();
        else
            fail("strobe_overrun: test_clk does not run, +test_clk is needed");

        for (c = 0; c < 4; c++)
            ring_check(8'(c), REG_OVERRUN, 32'd0, '1);

        // frame 0 preamble, with a frame strobe and a symbol strobe during it
        pulse_strobe(1'b1);
        wait_cycles(100);
        pulse_strobe(1'b1);
        wait_cycles(100);
        pulse_strobe(1'b0);
        wait_assemblies_done();
        wait_cycles(200);
        for (c = 0; c < 4; c++) begin
            if (overrun_count[c] != 2)
                fail($sformatf("strobe_overrun: carrier %0d had %0d strobes during assembly", c, overrun_count[c]));
            ring_check(8'(c), REG_OVERRUN, 32'd2, '1);
            ring_check(8'(c), REG_SLOT, 32'h0000_0100, '1);
            ring_check(8'(c), REG_COMMIT, 32'h0000_0001, 32'h0000_01FF);
            ring_check(8'(c), REG_COUNTS, 32'h0002_0000, '1);
        end

        // clearing write on carrier 0 alone
        ring_write(8'd0, REG_OVERRUN, 32'hFFFF_FFFF);
        ring_check(8'd0, REG_OVERRUN, 32'd0, '1);
        ring_check(8'd1, REG_OVERRUN, 32'd2, '1);

        // late commit, then a pending one for frame 2
        zone       = 32'h8005_0103;
        descriptor = 32'h8000_0000 | (32'd1 << 25) | (32'd2 << 19) | (32'd0 << 13) | (32'd4 << 7);
        ring_write(8'd0, REG_ZONE, zone);
        ring_write(8'd0, REG_DESC, descriptor);
        ring_write(8'd0, REG_COMMIT, 32'd1);
        ring_check(8'd0, REG_DESC, 32'd0, 32'h8000_0000);
        ring_check(8'd0, REG_COUNTS, 32'h0102_0000, '1);
        ring_write(8'd0, REG_DESC + 1, descriptor);
        ring_write(8'd0, REG_COMMIT, 32'd2);
        ring_check(8'd0, REG_COMMIT, 32'h0002_0101, 32'h00FF_01FF);

        // frame 2 takes the commit on carrier 0 alone
        pulse_strobe(1'b1);
        wait_assemblies_done();
        ring_check(8'd0, REG_COMMIT, 32'h0000_0002, 32'h0000_01FF);
        ring_check(8'd0, REG_DESC + 1, 32'd0, 32'h8000_0000);
        ring_check(8'd0, REG_ZONE, zone, '1);
        ring_check(8'd0, REG_COUNTS, 32'h0102_0000, '1);
        for (c = 1; c < 4; c++) begin
            ring_check(8'(c), REG_COUNTS, 32'h0003_0000, '1);
            ring_check(8'(c), REG_SLOT, 32'h0000_0001, '1);
        end

        // both preambles alike on every carrier, slots 2 and 3 never written
        compare_carriers(2'd0, 4'b1110);
        read_full(0, READ_BUFFER, 2'd1, 0);
        for (c = 1; c < 4; c++)
            read_full(c, READ_BUFFER, 2'd1, 0);
        for (c = 0; c < 4; c++) begin
            read_full(c, READ_ZERO, 2'd2, 0);
            read_full(c, READ_ZERO, 2'd3, 0);
        end
        wait_reads_done();

        // symbol 1 lies in no zone, so slot 2 receives a zero symbol
        pulse_strobe(1'b0);
        wait_assemblies_done();
        for (c = 0; c < 4; c++)
            read_full(c, READ_ZERO, 2'd2, 0);
        wait_reads_done();
        for (c = 0; c < 4; c++)
            ring_check(8'(c), REG_SLOT, 32'h0000_0102, '1);

        frame_before_strobe();
    endtask

    // The payload frame of each data symbol of carrier 3 ends shortly before
    // the symbol's strobe, which is sampled 1 to 55 ns after the rx_clk edge
    // at which the frame lane falls. A frame that has arrived before the
    // strobe is the current half of its symbol, so the missing and stale
    // counts stay 0.
    task automatic frame_before_strobe();
        bit [31:0] frame_number;
        bit [31:0] counts;
        real       end_ns;
        real       sample_ns;
        real       delay;
        int        s;

        ring_write(8'd3, REG_ZONE, 32'h8001_0000);
        ring_write(8'd3, REG_DESC, 32'h8000_0000 | (32'd63 << 19) | (32'd63 << 7));
        ring_read(8'd3, REG_COMMIT, frame_number);
        ring_write(8'd3, REG_COMMIT, 32'(frame_number[7:0] + 8'd1));
        pulse_strobe(1'b1);
        wait_assemblies_done();
        ring_write(8'd3, REG_COUNTS, 32'd0);

        for (s = 1; s < 13; s++) begin
            link_push_random({8'hA5, 2'd3, 6'(s), 16'd4}, 4);
            wait (rx_frame === 1'b1);
            wait (rx_frame === 1'b0);
            // the frame lane is driven a quarter period ahead of its edge
            end_ns = $realtime + 5.0;
            delay  = (s * 4.9) - 6.0 - period_ns;
            if (delay > 0.0)
                #(delay);
            @(negedge core_clk);
            sym_strobe = 1'b1;
            sym_frame  = 1'b0;
            note_strobe(1'b0);
            sample_ns  = $realtime + period_ns / 2.0;
            @(negedge core_clk);
            sym_strobe = 1'b0;
            wait_assemblies_done();
            ring_read(8'd3, REG_COUNTS, counts);
            if (counts[15:0] != 16'd0)
                fail($sformatf("frame_before_strobe: symbol %0d, frame ended %0.1f ns before the strobe, COUNTS %08x (missing %0d, stale %0d)",
                               s, sample_ns - end_ns, counts, counts[15:8], counts[7:0]));
            ring_write(8'd3, REG_COUNTS, 32'd0);
        end
        $display("frame_before_strobe: 12 symbols of carrier 3 with their frame ending 1 to 55 ns before the strobe");
    endtask
