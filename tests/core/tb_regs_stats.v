`timescale 1ns/1ps
`default_nettype none

// regs_stats: register reads and writes, coinciding events from every
// source, scanned counts, deliveries by ticket, counter reads while the
// counter increments across a 32-bit carry, and a core reset in mid-traffic
module tb_regs_stats;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg rst_stats = 1'b1;
    always #5 clk = !clk;

    localparam DROP_PORTS = 4;

    integer seed, errors, checks, pass_count, fail_count, phase_errors;

    reg         dn_valid;
    wire        dn_ready;
    reg  [63:0] dn_data;
    reg         dn_last;
    wire        rsp_valid;
    reg         rsp_ready;
    wire [63:0] rsp_data;
    wire        rsp_last;
    wire [2:0]  exception_queue;
    wire [15:0] poll_interval, miss_timeout;
    wire [8:0]  reset_request;
    wire        snapshot_start;
    reg         snapshot_done;
    reg  [DROP_PORTS-1:0]   drop_valid;
    reg  [5*DROP_PORTS-1:0] drop_reason;
    reg  [2*DROP_PORTS-1:0] drop_port;
    reg  [127:0] frames_count;
    reg  [127:0] sent_count;
    reg  [127:0] aborted_count;
    reg  [63:0]  overflow_count;
    reg         credit_drop_valid;
    reg  [2:0]  credit_drop_queue;
    reg         note_valid;
    reg  [9:0]  note_ticket;
    reg  [2:0]  note_queue;
    reg  [1:0]  note_port;
    reg         dlv_done_valid;
    reg  [9:0]  dlv_done_ticket;
    reg         dlv_done_discarded;
    reg  [9:0]  stat_pulse;
    reg  [1:0]  stale_reports;
    reg  [3:0]  ack_dropped;
    reg  [3:0]  phy_link;
    reg         phy_interrupt;
    wire [1:0]  mdio_command_valid;
    wire [26:0] mdio_command;
    reg  [1:0]  mdio_busy;
    reg  [1:0]  mdio_no_answer;
    reg  [31:0] mdio_read_data;

    regs_stats #(.DROP_PORTS(DROP_PORTS)) dut (
        .clk(clk), .rst(rst), .rst_stats(rst_stats),
        .dn_reg_valid(dn_valid), .dn_reg_ready(dn_ready), .dn_reg_data(dn_data), .dn_reg_last(dn_last),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_data(rsp_data), .rsp_last(rsp_last),
        .exception_queue(exception_queue), .poll_interval(poll_interval), .miss_timeout(miss_timeout),
        .reset_request(reset_request), .snapshot_start(snapshot_start), .snapshot_epoch(), .snapshot_done(snapshot_done),
        .link_up(1'b1), .link_state(3'd1), .host_boot_count(32'h0000_1234), .credit_ok(8'hA5),
        .stash_used(3'd2), .miss_entries(7'd5), .operation_issued(1'b0),
        .phy_link(phy_link), .phy_interrupt(phy_interrupt),
        .mdio_command_valid(mdio_command_valid), .mdio_command(mdio_command), .mdio_busy(mdio_busy),
        .mdio_no_answer(mdio_no_answer), .mdio_read_data(mdio_read_data),
        .drop_valid(drop_valid), .drop_reason(drop_reason), .drop_port(drop_port),
        .frames_count(frames_count), .sent_count(sent_count), .aborted_count(aborted_count),
        .overflow_count(overflow_count),
        .credit_drop_valid(credit_drop_valid), .credit_drop_queue(credit_drop_queue),
        .note_valid(note_valid), .note_ticket(note_ticket), .note_queue(note_queue), .note_port(note_port),
        .dlv_done_valid(dlv_done_valid), .dlv_done_ticket(dlv_done_ticket),
        .dlv_done_discarded(dlv_done_discarded), .stat_pulse(stat_pulse), .stale_reports(stale_reports),
        .ack_dropped(ack_dropped)
    );

    // Expected counter values
    reg [47:0] expected [0:255];

    always @(posedge clk)
        rsp_ready <= (($random(seed) & 3) != 0);

    // Register access
    reg [63:0] read_data;
    integer reset_seen;
    always @(posedge clk)
        if (reset_request != 9'd0)
            reset_seen = reset_seen | reset_request;

    task access;
        input        write;
        input [15:0] address;
        input [63:0] value;
        reg   [7:0]  tag;
        begin
            tag = $random(seed);
            dn_valid <= 1'b1;
            dn_data  <= {4'd4, 12'd0, tag, address, write, 23'd0};
            dn_last  <= !write;
            @(posedge clk);
            while (!dn_ready) @(posedge clk);
            if (write) begin
                dn_data <= value;
                dn_last <= 1'b1;
                @(posedge clk);
                while (!dn_ready) @(posedge clk);
            end
            dn_valid <= 1'b0;
            while (!(rsp_valid && rsp_ready)) @(posedge clk);
            checks = checks + 1;
            if (rsp_data !== {4'd5, 12'd0, tag, address, 24'd0} || rsp_last) begin
                errors = errors + 1;
                $display("FAIL response header %h", rsp_data);
            end
            @(posedge clk);
            while (!(rsp_valid && rsp_ready)) @(posedge clk);
            read_data = rsp_data;
            if (!rsp_last) begin
                errors = errors + 1;
                $display("FAIL response without last");
            end
            @(posedge clk);
        end
    endtask

    task expect_register;
        input [15:0] address;
        input [63:0] value;
        begin
            access(1'b0, address, 64'd0);
            if (read_data !== value) begin
                errors = errors + 1;
                $display("FAIL register %h read %h expected %h", address, read_data, value);
            end
        end
    endtask

    // Status bits only, for registers that also hold a time
    task expect_status;
        input [15:0] address;
        input [2:0]  value;
        begin
            access(1'b0, address, 64'd0);
            if (read_data[31:0] !== {29'd0, value}) begin
                errors = errors + 1;
                $display("FAIL register %h read %h expected status %h", address, read_data, value);
            end
        end
    endtask

    task report;
        input [8*48-1:0] name;
        begin
            if (errors == phase_errors) begin
                pass_count = pass_count + 1;
                $display("PASS %0s", name);
            end else begin
                fail_count = fail_count + 1;
                $display("FAIL %0s (%0d errors)", name, errors - phase_errors);
            end
            phase_errors = errors;
        end
    endtask

    // Event generator
    integer events_on;
    integer burst;
    integer quiet;
    integer i, j, k, t, q, reason, port;
    reg [9:0] ticket;
    reg [2:0] ticket_queue [0:1023];
    reg [1:0] ticket_port [0:1023];
    reg       ticket_open [0:1023];

    always @(posedge clk) begin
        drop_valid        <= 0;
        credit_drop_valid <= 1'b0;
        stat_pulse        <= 10'd0;
        stale_reports     <= 2'd0;
        ack_dropped       <= 4'd0;
        note_valid        <= 1'b0;
        dlv_done_valid    <= 1'b0;
        if (events_on) begin
            // Bursts in which every source fires in the same cycle, apart
            // by at least the 40 cycles that a few frames take
            quiet = quiet + 1;
            if (burst == 0 && quiet > 40 && ($random(seed) & 15) == 0) begin
                burst = 1 + (($random(seed) & 7) % 6);
                quiet = 0;
            end
            for (k = 0; k < DROP_PORTS; k = k + 1)
                if (burst > 0 || ($random(seed) & 15) == 0) begin
                    reason = ($random(seed) & 31) % 21;
                    port = $random(seed) & 3;
                    drop_valid[k] <= 1'b1;
                    drop_reason[5*k +: 5] <= reason;
                    drop_port[2*k +: 2] <= port;
                    expected[port * 32 + reason] = expected[port * 32 + reason] + 1;
                end
            if (burst > 0 || ($random(seed) & 7) == 0) begin
                q = $random(seed) & 7;
                credit_drop_valid <= 1'b1;
                credit_drop_queue <= q;
                expected[8'h88 + q] = expected[8'h88 + q] + 1;
            end
            for (k = 0; k < 10; k = k + 1)
                if (burst > 0 || ($random(seed) & 7) == 0) begin
                    stat_pulse[k] <= 1'b1;
                    expected[8'h90 + k] = expected[8'h90 + k] + 1;
                end
            for (k = 0; k < 4; k = k + 1)
                if (($random(seed) & 3) == 0) begin
                    frames_count[32*k +: 32] <= frames_count[32*k +: 32] + 1;
                    expected[k * 32 + 31] = expected[k * 32 + 31] + 1;
                end
            for (k = 0; k < 4; k = k + 1)
                if (($random(seed) & 31) == 0) begin
                    overflow_count[16*k +: 16] <= overflow_count[16*k +: 16] + 3;
                    expected[k * 32 + 6] = expected[k * 32 + 6] + 3;
                end
            for (k = 0; k < 4; k = k + 1)
                if (($random(seed) & 7) == 0) begin
                    sent_count[32*k +: 32] <= sent_count[32*k +: 32] + 1;
                    expected[k * 32 + 29] = expected[k * 32 + 29] + 1;
                end
            for (k = 0; k < 4; k = k + 1)
                if (($random(seed) & 63) == 0) begin
                    aborted_count[32*k +: 32] <= aborted_count[32*k +: 32] + 2;
                    expected[k * 32 + 30] = expected[k * 32 + 30] + 2;
                end
            if (burst > 0 || ($random(seed) & 15) == 0) begin
                q = ($random(seed) & 1) + 1;
                stale_reports <= q;
                expected[8'h9A] = expected[8'h9A] + q;
            end
            if (($random(seed) & 7) == 0) begin
                q = $random(seed) & 15;
                ack_dropped <= q;
                for (k = 0; k < 4; k = k + 1)
                    if (q[k])
                        expected[8'h9B + k] = expected[8'h9B + k] + 1;
            end
            // Deliveries: note a ticket, finish an older one
            if (($random(seed) & 1) == 0) begin
                q = $random(seed) & 7;
                note_valid  <= 1'b1;
                note_ticket <= ticket;
                note_queue  <= q;
                ticket_queue[ticket] = q;
                port = $random(seed) & 3;
                note_port   <= port;
                ticket_port[ticket] = port;
                ticket_open[ticket] = 1'b1;
                ticket = ticket + 1;
            end
            t = (ticket - 10'd40) & 10'h3ff;
            if (ticket_open[t] === 1'b1 && ($random(seed) & 1) == 0) begin
                ticket_open[t] = 1'b0;
                dlv_done_valid     <= 1'b1;
                dlv_done_ticket    <= t;
                dlv_done_discarded <= (($random(seed) & 7) == 0);
            end
            if (burst > 0)
                burst = burst - 1;
        end
    end

    // Deliveries are expected as the DUT sees them
    always @(posedge clk)
        if (dlv_done_valid && !dlv_done_discarded) begin
            expected[8'h80 + ticket_queue[dlv_done_ticket]] = expected[8'h80 + ticket_queue[dlv_done_ticket]] + 1;
            expected[ticket_port[dlv_done_ticket] * 32 + 28] = expected[ticket_port[dlv_done_ticket] * 32 + 28] + 1;
        end

    // MDIO command pulses
    reg [26:0] mdio_seen [0:1];
    integer    mdio_pulses;
    always @(posedge clk)
        for (j = 0; j < 2; j = j + 1)
            if (mdio_command_valid[j]) begin
                mdio_seen[j] = mdio_command;
                mdio_pulses = mdio_pulses + 1;
            end

    reg [47:0] previous_value;

    initial begin
        seed = 11;
        if ($value$plusargs("seed=%d", seed)) ;
        errors = 0; checks = 0; pass_count = 0; fail_count = 0; phase_errors = 0;
        dn_valid = 0; dn_data = 0; dn_last = 0; snapshot_done = 0; events_on = 0; burst = 0; quiet = 0;
        drop_valid = 0; drop_reason = 0; drop_port = 0; frames_count = 0; overflow_count = 0;
        sent_count = 0; aborted_count = 0; stale_reports = 0; ack_dropped = 0; note_port = 0;
        credit_drop_valid = 0; credit_drop_queue = 0; note_valid = 0; note_ticket = 0; note_queue = 0;
        dlv_done_valid = 0; dlv_done_ticket = 0; dlv_done_discarded = 0; stat_pulse = 0;
        phy_link = 4'b1010; phy_interrupt = 1'b1; mdio_busy = 2'b00; mdio_no_answer = 2'b10;
        mdio_read_data = 32'hBEEF_1234; mdio_pulses = 0;
        reset_seen = 0; ticket = 0;
        for (i = 0; i < 256; i = i + 1)
            expected[i] = 48'd0;
        for (i = 0; i < 1024; i = i + 1)
            ticket_open[i] = 1'b0;
        repeat (4) @(posedge clk);
        rst = 1'b0;
        rst_stats = 1'b0;
        repeat (300) @(posedge clk);

        // Registers
        expect_register(16'h0000, 64'h4855_4E49_0001_0000);
        expect_register(16'h0002, 64'd7);
        expect_register(16'h0003, 64'd900);
        expect_register(16'h0004, 64'd3600);
        access(1'b1, 16'h0002, 64'd3);
        expect_register(16'h0002, 64'd3);
        access(1'b1, 16'h0003, 64'd1234);
        access(1'b1, 16'h0004, 64'd4321);
        if (exception_queue != 3 || poll_interval != 1234 || miss_timeout != 4321) begin
            errors = errors + 1;
            $display("FAIL configuration outputs");
        end
        expect_register(16'h0001, {41'd0, 3'd2, 1'b0, 3'd2, 8'hA5, 7'd0, 1'b1});
        expect_register(16'h0123, 64'd0);
        access(1'b1, 16'h0005, 64'h0000_0000_0000_0105);
        repeat (3) @(posedge clk);
        if (reset_seen != 9'h105) begin
            errors = errors + 1;
            $display("FAIL reset request %h", reset_seen);
        end
        expect_register(16'h0006, 64'd0);
        access(1'b1, 16'h0006, 64'd1);
        expect_status(16'h0006, 3'd1);
        snapshot_done <= 1'b1;
        @(posedge clk);
        snapshot_done <= 1'b0;
        expect_status(16'h0006, 3'd2);
        expect_register(16'h0008, {48'd0, 1'b0, 7'd5, 1'b0, 7'd5});
        expect_register(16'h000A, 64'h0000_0000_0000_010A);
        expect_register(16'h000B, 64'h0000_1234_0000_0001);
        report("register map");

        // MDIO commands reach the bus named, and a command while busy is ignored
        expect_register(16'h000D, {46'd0, 1'b0, 1'b0, 16'h1234});
        expect_register(16'h000F, {46'd0, 1'b1, 1'b0, 16'hBEEF});
        access(1'b1, 16'h000C, 64'h0000_0000_0461_ABCD);
        expect_register(16'h000C, 64'h0000_0000_0461_ABCD);
        if (mdio_pulses != 1 || mdio_seen[0] !== 27'h461_ABCD) begin
            errors = errors + 1;
            $display("FAIL MDIO bus 0 command %h after %0d pulses", mdio_seen[0], mdio_pulses);
        end
        mdio_busy = 2'b10;
        expect_register(16'h000F, {46'd0, 1'b1, 1'b1, 16'hBEEF});
        access(1'b1, 16'h000E, 64'h0000_0000_0062_0000);
        expect_register(16'h000E, 64'd0);
        mdio_busy = 2'b00;
        access(1'b1, 16'h000E, 64'h0000_0000_0062_0000);
        if (mdio_pulses != 2 || mdio_seen[1] !== 27'h062_0000) begin
            errors = errors + 1;
            $display("FAIL MDIO bus 1 command %h after %0d pulses", mdio_seen[1], mdio_pulses);
        end
        report("MDIO commands");

        // A snapshot cut by a core reset says so, and the next one clears it
        access(1'b1, 16'h0006, 64'd1);
        repeat (50) @(posedge clk);
        rst <= 1'b1;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (5) @(posedge clk);
        expect_status(16'h0006, 3'd4);
        if (dut.snapshot_cycles < 50) begin
            errors = errors + 1;
            $display("FAIL snapshot time %0d cycles", dut.snapshot_cycles);
        end
        access(1'b1, 16'h0003, 64'd1234);
        access(1'b1, 16'h0002, 64'd3);
        access(1'b1, 16'h0006, 64'd1);
        repeat (100) @(posedge clk);
        snapshot_done <= 1'b1;
        @(posedge clk);
        snapshot_done <= 1'b0;
        access(1'b0, 16'h0006, 64'd0);
        if (read_data[2:0] !== 3'b010 || read_data[63:32] < 100 || read_data[63:32] > 200) begin
            errors = errors + 1;
            $display("FAIL snapshot status %h after a finished snapshot", read_data);
        end
        report("snapshot status across a core reset");

        // Every counter starts at zero
        for (i = 0; i < 256; i = i + 16)
            expect_register(16'h1000 + i, 64'd0);
        report("counters cleared");

        // Coinciding events from every source, with counter reads going on
        events_on = 1;
        for (i = 0; i < 60; i = i + 1) begin
            access(1'b0, 16'h1000 + ($random(seed) & 255), 64'd0);
            repeat ($random(seed) & 63) @(posedge clk);
        end
        events_on = 0;
        repeat (100) @(posedge clk);
        for (i = 0; i < 256; i = i + 1) begin
            access(1'b0, 16'h1000 + i, 64'd0);
            checks = checks + 1;
            if (read_data !== {16'd0, expected[i]}) begin
                errors = errors + 1;
                $display("FAIL counter %h read %0d expected %0d", i, read_data, expected[i]);
            end
        end
        expect_register(16'h0007, 64'd0);
        report("coinciding events all counted");

        // Events go on through a core reset, and none is lost
        events_on = 1;
        for (i = 0; i < 10; i = i + 1) begin
            repeat (20 + ($random(seed) & 63)) @(posedge clk);
            rst <= 1'b1;
            repeat (1 + ($random(seed) & 7)) @(posedge clk);
            rst <= 1'b0;
            repeat (5) @(posedge clk);
            access(1'b0, 16'h1000 + ($random(seed) & 255), 64'd0);
        end
        events_on = 0;
        repeat (100) @(posedge clk);
        for (i = 0; i < 256; i = i + 1) begin
            access(1'b0, 16'h1000 + i, 64'd0);
            checks = checks + 1;
            if (read_data !== {16'd0, expected[i]}) begin
                errors = errors + 1;
                $display("FAIL counter %h read %0d expected %0d after core resets", i, read_data, expected[i]);
            end
        end
        expect_register(16'h0007, 64'd0);
        report("events counted across core resets");
        access(1'b1, 16'h0002, 64'd3);

        // Reads of a counter that crosses 2^32 while it increments. The
        // counter is set just below the carry, with nothing in flight.
        repeat (80) @(posedge clk);
        expected[31] = expected[31] + 48'h0000_FFFF_FF00;
        dut.counters[31] = expected[31];
        previous_value = 0;
        fork
            for (t = 0; t < 2000; t = t + 1) begin
                @(posedge clk);
                frames_count[31:0] <= frames_count[31:0] + 1;
                expected[31] = expected[31] + 1;
            end
            for (i = 0; i < 60; i = i + 1) begin
                access(1'b0, 16'h101F, 64'd0);
                checks = checks + 1;
                if (read_data[47:0] < previous_value || read_data[47:0] > expected[31] ||
                    read_data[63:48] != 16'd0) begin
                    errors = errors + 1;
                    $display("FAIL torn or stale read %h after %h (now %h)", read_data, previous_value,
                             expected[31]);
                end
                previous_value = read_data[47:0];
            end
        join
        repeat (100) @(posedge clk);
        access(1'b0, 16'h101F, 64'd0);
        if (read_data[47:0] !== expected[31]) begin
            errors = errors + 1;
            $display("FAIL final frames count %h expected %h", read_data, expected[31]);
        end
        $display("INFO frames counter %h, last read during increments %h", read_data[47:0], previous_value);
        report("read during increment across a carry");

        // A statistics reset clears the counters but not the registers
        rst_stats <= 1'b1;
        @(posedge clk);
        rst_stats <= 1'b0;
        frames_count = 0;
        overflow_count = 0;
        sent_count = 0;
        aborted_count = 0;
        repeat (300) @(posedge clk);
        expect_register(16'h101F, 64'd0);
        expect_register(16'h1090, 64'd0);
        expect_register(16'h0002, 64'd3);
        report("statistics reset");

        $display("RESULT tb_regs_stats checks %0d pass %0d fail %0d", checks, pass_count, fail_count);
        $finish;
    end

endmodule

`default_nettype wire
