// ==========================================================================
// tb_flash_port.v   Flash port and trial boot against the SPI flash model
// ==========================================================================

`timescale 1ns/1ps

module tb_flash_port;

    localparam TICK_CYCLES = 200;
    localparam TRIAL_TICKS = 150;

    localparam [31:0] BUILD_ID = 32'h434D_0000 | (`RELEASE_MAJOR << 8) | `RELEASE_MINOR;

    // ctl_clk at 50 MHz, boot_clk at 25 MHz with an unrelated phase
    reg clk = 1'b0;
    reg boot_clk = 1'b0;
    reg rst = 1'b1;
    always #10 clk = !clk;
    initial begin
        #7;
        forever #20 boot_clk = !boot_clk;
    end

    reg         req = 1'b0;
    reg         we = 1'b0;
    reg  [7:0]  addr = 8'd0;
    reg  [31:0] wdata = 32'd0;
    wire        ack;
    wire [31:0] rdata;
    wire [2:0]  status;
    reg         reply_sent = 1'b0;
    reg         refuse_write_enable = 1'b0;

    wire       sck;
    wire       csn;
    wire [3:0] dq_out;
    wire [3:0] dq_oe;
    wire       reboot;
    tri  [3:0] dq;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : pad
            assign dq[p] = dq_oe[p] ? dq_out[p] : 1'bz;
        end
    endgenerate
    pullup (dq[1]);
    pullup (dq[2]);
    pullup (dq[3]);

    boot_domain #(
        .REPLY_TIMEOUT (1000),
        .TICK_CYCLES   (TICK_CYCLES),
        .TRIAL_TICKS   (TRIAL_TICKS)
    ) dut (
        .ctl_clk      (clk),
        .ctl_rst      (rst),
        .req          (req),
        .we           (we),
        .addr         (addr),
        .wdata        (wdata),
        .ack          (ack),
        .rdata        (rdata),
        .status       (status),
        .reply_sent   (reply_sent),
        .build_id     (BUILD_ID),
        .boot_clk     (boot_clk),
        .flash_sck    (sck),
        .flash_csn    (csn),
        .flash_dq_out (dq_out),
        .flash_dq_oe  (dq_oe),
        .flash_dq_in  (dq),
        .reboot       (reboot)
    );

    // The testbench takes the flash pins over to check the model alone.
    reg direct      = 1'b0;
    reg direct_sck  = 1'b0;
    reg direct_csn  = 1'b1;
    reg direct_mosi = 1'b0;
    reg direct_wp_n = 1'b0;

    spi_flash_model flash (
        .sck                 (direct ? direct_sck  : sck),
        .csn                 (direct ? direct_csn  : csn),
        .mosi                (direct ? direct_mosi : dq[0]),
        .miso                (dq[1]),
        .wp_n                (direct ? direct_wp_n : dq[2]),
        .hold_n              (dq[3]),
        .refuse_write_enable (refuse_write_enable)
    );

    // ======================================================================
    // Checks
    // ======================================================================

    integer passed = 0;
    integer failed = 0;

    task expect_equal(input [511:0] what, input [31:0] got, input [31:0] want);
        if (got === want) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s: got %08x, want %08x", what, got, want);
        end
    endtask

    task expect_true(input [511:0] what, input condition);
        if (condition === 1'b1) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s", what);
        end
    endtask

    reg [31:0] read_value;
    reg [2:0]  read_status;

    task access(input write, input [7:0] address, input [31:0] data);
        begin
            @(posedge clk);
            req   <= 1'b1;
            we    <= write;
            addr  <= address;
            wdata <= data;
            @(posedge clk);
            req <= 1'b0;
            while (!ack) @(posedge clk);
            read_value  = rdata;
            read_status = status;
        end
    endtask

    task write_expect(input [511:0] what, input [7:0] address, input [31:0] data, input [2:0] want);
        begin
            access(1'b1, address, data);
            expect_equal(what, {29'd0, read_status}, {29'd0, want});
        end
    endtask

    task read_expect(input [511:0] what, input [7:0] address, input [31:0] want);
        begin
            access(1'b0, address, 32'd0);
            expect_equal(what, read_value, want);
        end
    endtask

    task wait_idle;
        begin
            read_value = 32'd1;
            while (read_value[0]) access(1'b0, 8'h03, 32'd0);
        end
    endtask

    function [31:0] crc32_bytes;
        input [23:0] start;
        input integer count;
        integer n, b;
        reg [31:0] value;
        reg [7:0] data;
        begin
            value = 32'hFFFF_FFFF;
            for (n = 0; n < count; n = n + 1) begin
                data = flash.memory[flash.location(start + n)];
                for (b = 0; b < 8; b = b + 1)
                    value = (value >> 1) ^ ((value[0] ^ data[b]) ? 32'hEDB8_8320 : 32'h0);
            end
            crc32_bytes = ~value;
        end
    endfunction

    // ======================================================================
    // Boot record helpers
    // ======================================================================

    localparam [31:0] ARM_WORD     = 32'h4152_4D44,
                      START_WORD   = 32'h5354_5254,
                      CONFIRM_WORD = 32'h434F_4E46,
                      FAIL_WORD    = 32'h4641_494C,
                      BLANK        = 32'hFFFF_FFFF;

    localparam [3:0] BOOT_READING   = 4'd0,
                     BOOT_NONE      = 4'd1,
                     BOOT_TRIAL     = 4'd2,
                     BOOT_CONFIRMED = 4'd3,
                     BOOT_FAILED    = 4'd4,
                     BOOT_FALLING   = 4'd5,
                     BOOT_REFUSED   = 4'd6;

    localparam TRIAL_CYCLES = TICK_CYCLES * TRIAL_TICKS;

    // trial timing is counted in boot_clk cycles
    integer cycle = 0;
    always @(posedge boot_clk) cycle <= cycle + 1;

    // reboot pulses, and the flash writes already done at each pulse
    integer reboot_count = 0;
    integer log_at_reboot = 0;
    always @(posedge reboot) begin
        reboot_count  = reboot_count + 1;
        log_at_reboot = flash.log_count;
    end

    function [31:0] flash_word(input [23:0] at);
        flash_word = {flash.memory[flash.location(at)], flash.memory[flash.location(at + 24'd1)],
                      flash.memory[flash.location(at + 24'd2)], flash.memory[flash.location(at + 24'd3)]};
    endfunction

    task put_word(input [23:0] at, input [31:0] value);
        begin
            flash.memory[flash.location(at)]         = value[31:24];
            flash.memory[flash.location(at + 24'd1)] = value[23:16];
            flash.memory[flash.location(at + 24'd2)] = value[15:8];
            flash.memory[flash.location(at + 24'd3)] = value[7:0];
        end
    endtask

    // Sector 0 gets a pattern so that its erase can be seen.
    task put_record(input [31:0] arm, input [31:0] start, input [31:0] confirm, input [31:0] fail);
        begin
            put_word(24'h400000, arm);
            put_word(24'h400004, start);
            put_word(24'h400008, confirm);
            put_word(24'h40000C, fail);
            put_word(24'h000000, 32'h1234_5678);
            put_word(24'h00FFFC, 32'h9ABC_DEF0);
        end
    endtask

    reg [3:0]  boot_state;
    reg [23:0] ticks_left;

    task read_boot_state;
        begin
            access(1'b0, 8'h12, 32'd0);
            boot_state = read_value[3:0];
            ticks_left = read_value[31:8];
        end
    endtask

    // Start-up as after configuration: the power-on reset restarts, the
    // control side is reset as well, then the record is read.
    integer log_before;
    integer reads_before;

    task start_up;
        integer polls;
        begin
            @(posedge boot_clk);
            dut.u_reset.count = 0;
            @(posedge clk);
            rst <= 1'b1;
            repeat (4) @(posedge clk);
            log_before   = flash.log_count;
            reads_before = flash.read_count;
            rst <= 1'b0;
            polls = 0;
            read_boot_state;
            while (boot_state == BOOT_READING && polls < 5000) begin
                read_boot_state;
                polls = polls + 1;
            end
        end
    endtask

    task soft_reset;
        begin
            @(posedge clk);
            rst <= 1'b1;
            repeat (16) @(posedge clk);
            rst <= 1'b0;
        end
    endtask

    task wait_boot_state(input [3:0] want, input integer limit);
        integer start;
        begin
            start = cycle;
            read_boot_state;
            while (boot_state != want && cycle - start < limit)
                read_boot_state;
        end
    endtask

    task expect_log(input [511:0] what, input integer index, input [7:0] command, input [23:0] at);
        begin
            expect_equal(what, {24'd0, flash.log_command[index]}, {24'd0, command});
            expect_equal(what, {8'd0, flash.log_address[index]}, {8'd0, at});
        end
    endtask

    // ======================================================================
    // Page buffer and golden range helpers
    // ======================================================================

    reg [7:0] page [0:255];

    task load_buffer;
        integer n;
        begin
            for (n = 0; n < 64; n = n + 1)
                write_expect("page buffer write", 8'h80 + n[7:0],
                             {page[4 * n], page[4 * n + 1], page[4 * n + 2], page[4 * n + 3]}, 3'd0);
        end
    endtask

    task put_signature(input integer at);
        reg [103:0] text;
        integer n;
        begin
            text = "Product: CMDU";
            for (n = 0; n < 13; n = n + 1)
                page[at + n] = text[8 * (12 - n) +: 8];
        end
    endtask

    localparam [31:0] GOLDEN_FIRST  = 32'h600D_C0DE,
                      GOLDEN_SECOND = 32'h0123_4567,
                      GOLDEN_LAST   = 32'h4A55_4D50;

    integer port_refusals;
    integer refusals_before;

    // direct SPI mode 0 to the model, 12.5 MHz
    task direct_byte(input [7:0] value);
        integer n;
        begin
            for (n = 7; n >= 0; n = n - 1) begin
                direct_mosi = value[n];
                #40 direct_sck = 1'b1;
                #40 direct_sck = 1'b0;
            end
        end
    endtask

    task direct_command(input [7:0] command, input integer count, input [31:0] data);
        integer n;
        begin
            direct_csn = 1'b0;
            #40;
            direct_byte(command);
            for (n = 0; n < count; n = n + 1)
                direct_byte(data[31 - 8 * n -: 8]);
            #40 direct_csn = 1'b1;
            #100;
        end
    endtask

    task direct_wait_idle;
        while (flash.wip) #1000;
    endtask

    function golden_intact(input dummy);
        golden_intact = flash_word(24'hC00000) == GOLDEN_FIRST && flash_word(24'hC00010) == GOLDEN_SECOND
                     && flash_word(24'hFFFFF0) == GOLDEN_LAST;
    endfunction

    // ======================================================================
    // Sequence
    // ======================================================================

    integer i;
    integer programs_before;
    integer erases_before;
    integer reboots_before;
    integer trial_start;
    integer ticks_before;
    integer accepted;
    integer errors_before;
    reg     reboot_seen;

    always @(posedge clk) if (reboot) reboot_seen <= 1'b1;

    // boot_clk cycles from configuration to the end of the start-up reads
    integer startup_cycles = -1;
    integer state_cycles   = -1;
    always @(negedge dut.u_port.port_busy) if (startup_cycles < 0) startup_cycles = cycle;
    always @(dut.u_port.boot_state)
        if (state_cycles < 0 && cycle > 16 && dut.u_port.boot_state != 4'd0) state_cycles = cycle;

    initial begin
        reboot_seen = 1'b0;
        put_word(24'hC00000, GOLDEN_FIRST);
        put_word(24'hC00010, GOLDEN_SECOND);
        put_word(24'hFFFFF0, GOLDEN_LAST);
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // ------------------------------------------------------------------
        // power-on reset: every access gets status 3 and does nothing
        // ------------------------------------------------------------------
        write_expect("address write in the power-on reset", 8'h01, 32'h0012_3456, 3'd3);
        access(1'b0, 8'h13, 32'd0);
        expect_equal("read in the power-on reset: status", {29'd0, read_status}, 32'd3);
        expect_equal("read in the power-on reset: data", read_value, 32'd0);
        expect_equal("flash pins released in the reset", {28'd0, dq_oe}, 32'd0);
        while (dut.boot_rst !== 1'b0) @(posedge boot_clk);
        expect_true("power-on reset of 16 boot_clk cycles", cycle >= 15 && cycle <= 17);
        @(posedge boot_clk);
        expect_equal("flash pins driven after the reset", {28'd0, dq_oe}, 32'h0000_000D);

        // The request is sampled on the first ctl_clk edge at which the
        // end of the reset has crossed.
        while (dut.u_bridge.ready !== 1'b1) @(posedge clk);
        req   <= 1'b1;
        we    <= 1'b0;
        addr  <= 8'h13;
        wdata <= 32'd0;
        @(posedge clk);
        req <= 1'b0;
        i = 1;
        while (!ack) begin
            @(posedge clk);
            i = i + 1;
        end
        $display("tb_flash_port: access across the flash handshake acknowledged %0d ctl_clk cycles after the request", i);
        expect_equal("first access after the power-on reset: status", {29'd0, status}, 32'd0);
        expect_equal("first access after the power-on reset: data", rdata, 32'h0040_0000);
        expect_equal("WP# low and HOLD# high", {30'd0, dq[3:2]}, 32'd2);

        // ------------------------------------------------------------------
        // blank record: the start-up read, then state none
        // ------------------------------------------------------------------
        write_expect("host command during the record read", 8'h00, 32'd6, 3'd3);
        access(1'b0, 8'h03, 0);
        expect_equal("busy during the record read", read_value & 32'd1, 32'd1);
        read_expect("state reading", 8'h12, {24'd0, 4'd0, BOOT_READING});
        wait_boot_state(BOOT_NONE, 2000);
        expect_equal("blank record: state none", {28'd0, boot_state}, {28'd0, BOOT_NONE});
        expect_equal("blank record: ticks left", {8'd0, ticks_left}, 32'd0);
        expect_equal("record read once", flash.read_count, 32'd1);
        expect_equal("record read address", {8'd0, flash.last_read_address}, 32'h0040_0000);
        expect_equal("blank record: nothing written", flash.log_count, 32'd0);
        read_expect("address write in the reset did nothing", 8'h01, 32'd0);
        read_expect("boot record address", 8'h13, 32'h0040_0000);
        read_expect("golden base", 8'h06, 32'h00C0_0000);
        read_expect("golden limit", 8'h07, 32'h00FF_0000);
        read_expect("jump sector", 8'h08, 32'h00FF_0000);
        wait_idle;
        read_expect("start-up: jedec id", 8'h05, 32'h00EF_7018);
        read_expect("start-up: status registers", 8'h09, 32'h0060_0094);
        write_expect("flash protect is read-only", 8'h09, 32'd0, 3'd1);
        write_expect("confirm with state none", 8'h11, BUILD_ID, 3'd3);
        write_expect("confirm with a wrong key", 8'h11, 32'h434F_4E47, 3'd4);
        write_expect("confirm with the retired key", 8'h11, CONFIRM_WORD, 3'd4);
        write_expect("boot state is read-only", 8'h12, 32'd0, 3'd1);
        read_expect("confirm reads zero", 8'h11, 32'd0);
        wait_idle;

        // identification
        write_expect("id command", 8'h00, 32'd6, 3'd0);
        wait_idle;
        access(1'b0, 8'h05, 0);
        expect_equal("jedec id", read_value, 32'h00EF7018);
        access(1'b0, 8'h09, 0);
        expect_equal("status registers", read_value, 32'h0060_0094);

        // control reset while a write crosses: the write lands, and the
        // next access waits for its acknowledge
        @(posedge clk);
        req   <= 1'b1;
        we    <= 1'b1;
        addr  <= 8'h01;
        wdata <= 32'h0000_1234;
        @(posedge clk);
        req <= 1'b0;
        repeat (2) @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
        rst <= 1'b0;
        read_expect("write crossing at a control reset lands", 8'h01, 32'h0000_1234);
        expect_equal("access after a control reset: status", {29'd0, read_status}, 32'd0);

        // program one page
        for (i = 0; i < 64; i = i + 1)
            write_expect("buffer write", 8'h80 + i[7:0], 32'h0101_0101 * i + 32'h00_10_20_30, 3'd0);
        write_expect("address", 8'h01, 32'h0000_1000, 3'd0);
        write_expect("length", 8'h02, 32'd256, 3'd0);
        write_expect("program", 8'h00, 32'd2, 3'd0);
        access(1'b0, 8'h03, 0);
        expect_equal("busy after start", read_value & 32'd1, 32'd1);
        write_expect("command while busy", 8'h00, 32'd4, 3'd3);
        write_expect("address while busy", 8'h01, 32'h0000_2000, 3'd3);
        write_expect("buffer while busy", 8'h80, 32'h0, 3'd3);
        wait_idle;
        expect_equal("page programmed", flash.program_count, 32'd1);
        for (i = 0; i < 256; i = i + 4)
            expect_equal("flash contents",
                {flash.memory[32'h1000 + i], flash.memory[32'h1001 + i], flash.memory[32'h1002 + i], flash.memory[32'h1003 + i]},
                32'h0101_0101 * (i / 4) + 32'h00_10_20_30);

        // read back into a cleared buffer
        for (i = 0; i < 64; i = i + 1)
            write_expect("buffer clear", 8'h80 + i[7:0], 32'h0, 3'd0);
        write_expect("read", 8'h00, 32'd1, 3'd0);
        wait_idle;
        for (i = 0; i < 64; i = i + 1) begin
            access(1'b0, 8'h80 + i[7:0], 0);
            expect_equal("read back", read_value, 32'h0101_0101 * i + 32'h00_10_20_30);
        end

        // CRC over the page and beyond it
        write_expect("length 600", 8'h02, 32'd600, 3'd0);
        write_expect("address 0xF80", 8'h01, 32'h0000_0F80, 3'd0);
        write_expect("crc", 8'h00, 32'd5, 3'd0);
        wait_idle;
        access(1'b0, 8'h04, 0);
        expect_equal("crc", read_value, crc32_bytes(24'h000F80, 600));

        // first page: product signature and armed record
        for (i = 0; i < 256; i = i + 1)
            page[i] = i[7:0] ^ 8'h5A;
        page[4] = "P";
        page[5] = "r";
        put_signature(6);
        load_buffer;
        programs_before = flash.program_count;
        reads_before    = flash.read_count;
        write_expect("first page length", 8'h02, 32'd256, 3'd0);
        write_expect("first page address", 8'h01, 32'h0000_0000, 3'd0);
        write_expect("first page, blank record", 8'h00, 32'd2, 3'd0);
        wait_idle;
        expect_equal("blank record: record flag", (read_value >> 3) & 32'd3, 32'd1);
        expect_equal("blank record: record read", flash.read_count, reads_before + 1);
        expect_equal("blank record: record address", {8'd0, flash.last_read_address}, 32'h0040_0000);
        expect_equal("blank record: first page not programmed", flash.program_count, programs_before);

        put_word(24'h400000, ARM_WORD);
        put_word(24'h400004, START_WORD);
        write_expect("first page, START set", 8'h00, 32'd2, 3'd0);
        wait_idle;
        expect_equal("START set: record flag", (read_value >> 3) & 32'd3, 32'd1);
        expect_equal("START set: first page not programmed", flash.program_count, programs_before);

        put_word(24'h400004, BLANK);
        reads_before = flash.read_count;
        write_expect("length 16 cuts the signature", 8'h02, 32'd16, 3'd0);
        write_expect("first page, signature cut", 8'h00, 32'd2, 3'd0);
        wait_idle;
        expect_equal("signature cut: signature flag", (read_value >> 3) & 32'd3, 32'd2);
        expect_equal("signature cut: record not read", flash.read_count, reads_before);
        expect_equal("signature cut: first page not programmed", flash.program_count, programs_before);
        write_expect("status clears the flags", 8'h00, 32'd4, 3'd0);
        wait_idle;
        expect_equal("flags cleared by the next operation", (read_value >> 3) & 32'd3, 32'd0);

        write_expect("length 19 holds the signature", 8'h02, 32'd19, 3'd0);
        write_expect("first page, armed", 8'h00, 32'd2, 3'd0);
        wait_idle;
        expect_equal("armed: no flag", (read_value >> 3) & 32'd3, 32'd0);
        expect_equal("armed: first page programmed", flash.program_count, programs_before + 1);
        expect_equal("armed: program address", {8'd0, flash.last_program_address}, 32'd0);
        for (i = 0; i < 20; i = i + 1)
            expect_equal("first page contents", {24'd0, flash.memory[i]}, (i < 19) ? {24'd0, page[i]} : 32'hFF);

        put_word(24'h400000, BLANK);
        erases_before = flash.erase_count;
        write_expect("sector 0 erase with a blank record", 8'h00, 32'd3, 3'd0);
        wait_idle;
        expect_equal("sector 0 erased", flash.erase_count, erases_before + 1);
        expect_equal("sector 0 blank", flash_word(24'h000000), BLANK);

        // protected range
        programs_before = flash.program_count;
        erases_before   = flash.erase_count;
        write_expect("length 16", 8'h02, 32'd16, 3'd0);
        write_expect("address golden", 8'h01, 32'h00C0_0000, 3'd0);
        write_expect("program golden", 8'h00, 32'd2, 3'd3);
        write_expect("erase golden", 8'h00, 32'd3, 3'd3);
        write_expect("address golden end", 8'h01, 32'h00FF_FFF0, 3'd0);
        write_expect("program golden end", 8'h00, 32'd2, 3'd3);
        write_expect("address jump", 8'h01, 32'h00FF_0000, 3'd0);
        write_expect("erase jump sector", 8'h00, 32'd3, 3'd3);
        write_expect("address page end", 8'h01, 32'h0000_10F8, 3'd0);
        write_expect("program across page", 8'h00, 32'd2, 3'd4);
        write_expect("bad opcode", 8'h00, 32'd9, 3'd4);
        write_expect("bad register", 8'h20, 32'd0, 3'd1);
        write_expect("reboot key", 8'h10, 32'h1234_5678, 3'd4);
        repeat (200) @(posedge clk);
        expect_equal("no program reached the flash", flash.program_count, programs_before);
        expect_equal("no erase reached the flash", flash.erase_count, erases_before);
        wait_idle;
        port_refusals = flash.protected_refusals;
        expect_equal("no protected write reached the flash", port_refusals, 32'd0);
        expect_true("golden range unchanged", golden_intact(1'b0));

        write_expect("address below the protected range", 8'h01, 32'h00BF_FFFF, 3'd0);
        write_expect("erase below the protected range", 8'h00, 32'd3, 3'd0);
        wait_idle;
        expect_equal("erase below the protected range", flash.erase_count, erases_before + 1);
        expect_equal("erase address below the protected range", {8'd0, flash.last_erase_address}, 32'h00BF_0000);
        erases_before = flash.erase_count;

        // refused write enable
        refuse_write_enable = 1'b1;
        write_expect("address erase", 8'h01, 32'h0000_0000, 3'd0);
        write_expect("erase refused by flash", 8'h00, 32'd3, 3'd0);
        wait_idle;
        expect_equal("enable failed flag", (read_value >> 2) & 32'd1, 32'd1);
        expect_equal("no erase", flash.erase_count, erases_before);
        refuse_write_enable = 1'b0;

        // erase, then a reboot while it runs
        write_expect("erase", 8'h00, 32'd3, 3'd0);
        write_expect("reboot during erase", 8'h10, 32'h5245_424F, 3'd0);
        write_expect("command after reboot", 8'h00, 32'd6, 3'd3);
        repeat (100) @(posedge clk);
        reply_sent <= 1'b1;
        @(posedge clk);
        reply_sent <= 1'b0;
        repeat (100) @(posedge clk);
        expect_equal("no reboot while erasing", {31'd0, reboot_seen}, 32'd0);
        wait_idle;
        repeat (4) @(posedge clk);
        expect_equal("reboot after erase", {31'd0, reboot_seen}, 32'd1);
        expect_equal("sector erased", {24'd0, flash.memory[32'h1000]}, 32'h0000_00FF);
        expect_equal("erase count", flash.erase_count, erases_before + 1);
        expect_equal("erase address", {8'd0, flash.last_erase_address}, 32'h0000_0000);
        repeat (100) @(posedge clk);
        access(1'b0, 8'h03, 0);
        expect_equal("reboot pending cleared", (read_value >> 1) & 32'd1, 32'd0);

        // reboot with no reply falls back on the timeout
        reboot_seen = 1'b0;
        write_expect("reboot idle", 8'h10, 32'h5245_424F, 3'd0);
        repeat (1000) @(posedge clk);
        expect_equal("reboot waits for reply", {31'd0, reboot_seen}, 32'd0);
        repeat (1200) @(posedge clk);
        expect_equal("reboot after timeout", {31'd0, reboot_seen}, 32'd1);

        expect_equal("reboot pulses of the flash cases", reboot_count, 32'd2);

        // ------------------------------------------------------------------
        // armed record: START, trial, confirm in time, CONFIRM
        // ------------------------------------------------------------------
        put_record(ARM_WORD, BLANK, BLANK, BLANK);
        reboots_before = reboot_count;
        start_up;
        expect_equal("armed: state trial", {28'd0, boot_state}, {28'd0, BOOT_TRIAL});
        expect_equal("armed: record read again", flash.read_count, reads_before + 1);
        wait_idle;
        expect_equal("armed: one write", flash.log_count, log_before + 1);
        expect_log("armed: START programmed", log_before, 8'h02, 24'h400004);
        expect_equal("armed: START word", flash_word(24'h400004), START_WORD);
        read_boot_state;
        ticks_before = ticks_left;
        expect_true("armed: ticks left in range", ticks_left > 0 && ticks_left <= TRIAL_TICKS);
        repeat (3 * TICK_CYCLES) @(posedge clk);
        read_boot_state;
        expect_true("armed: timer runs", ticks_left < ticks_before && ticks_left > 0);
        expect_equal("armed: still in trial", {28'd0, boot_state}, {28'd0, BOOT_TRIAL});

        write_expect("confirm in time", 8'h11, BUILD_ID, 3'd0);
        ticks_before = ticks_left;
        write_expect("host command during the CONFIRM program", 8'h00, 32'd4, 3'd3);
        write_expect("host address during the CONFIRM program", 8'h01, 32'h10, 3'd3);
        write_expect("confirm repeated while CONFIRM is programmed", 8'h11, BUILD_ID, 3'd0);
        access(1'b0, 8'h03, 0);
        expect_equal("busy during the CONFIRM program", read_value & 32'd1, 32'd1);
        wait_boot_state(BOOT_CONFIRMED, 4000);
        expect_equal("confirmed after CONFIRM", {28'd0, boot_state}, {28'd0, BOOT_CONFIRMED});
        expect_true("ticks left at the confirm", ticks_left + 1 >= ticks_before && ticks_left > 0);
        ticks_before = ticks_left;
        expect_equal("CONFIRM word", flash_word(24'h400008), CONFIRM_WORD);
        expect_log("CONFIRM programmed", log_before + 1, 8'h02, 24'h400008);
        write_expect("confirm repeated after CONFIRM", 8'h11, BUILD_ID, 3'd0);
        write_expect("host command after the boot writes", 8'h00, 32'd4, 3'd0);
        wait_idle;
        repeat (TRIAL_CYCLES + 1000) @(posedge clk);
        read_boot_state;
        expect_equal("confirmed: stays confirmed", {28'd0, boot_state}, {28'd0, BOOT_CONFIRMED});
        expect_equal("confirmed: timer stopped", {8'd0, ticks_left}, {8'd0, ticks_before[23:0]});
        expect_equal("confirmed: two writes in all", flash.log_count, log_before + 2);
        expect_equal("confirmed: no reboot", reboot_count, reboots_before);
        expect_equal("confirmed: sector 0 kept", flash_word(24'h000000), 32'h1234_5678);

        // ------------------------------------------------------------------
        // no confirm: erase sector 0, FAIL, then PROGRAMN
        // ------------------------------------------------------------------
        put_record(ARM_WORD, BLANK, BLANK, BLANK);
        reboots_before = reboot_count;
        start_up;
        expect_equal("unconfirmed: state trial", {28'd0, boot_state}, {28'd0, BOOT_TRIAL});
        read_boot_state;
        while (boot_state == BOOT_TRIAL && ticks_left == TRIAL_TICKS)
            read_boot_state;
        trial_start = cycle;
        expect_equal("unconfirmed: first tick", {8'd0, ticks_left}, TRIAL_TICKS - 1);
        wait_boot_state(BOOT_FALLING, TRIAL_CYCLES + 1000);
        expect_equal("unconfirmed: falls back", {28'd0, boot_state}, {28'd0, BOOT_FALLING});
        expect_true("unconfirmed: trial length", cycle - trial_start >= (TRIAL_TICKS - 1) * TICK_CYCLES - 10
                                               && cycle - trial_start <= (TRIAL_TICKS - 1) * TICK_CYCLES + 10);
        write_expect("confirm too late", 8'h11, BUILD_ID, 3'd3);
        write_expect("host command during the fall back", 8'h00, 32'd4, 3'd3);

        // host commands back to back, so one lands between erase and FAIL
        accepted = 0;
        i = 0;
        while (reboot_count == reboots_before && i < 20000) begin
            access(1'b1, 8'h00, 32'd4);
            if (read_status != 3'd3 && reboot_count == reboots_before)
                accepted = accepted + 1;
            i = i + 1;
        end
        expect_equal("unconfirmed: host commands refused until the pulse", accepted, 32'd0);
        i = 0;
        while (reboot_count == reboots_before && i < 30000) begin
            @(posedge clk);
            i = i + 1;
        end
        expect_equal("unconfirmed: one reboot", reboot_count, reboots_before + 1);
        expect_equal("unconfirmed: three writes", flash.log_count, log_before + 3);
        expect_log("unconfirmed: START first", log_before, 8'h02, 24'h400004);
        expect_log("unconfirmed: sector 0 erased second", log_before + 1, 8'hD8, 24'h000000);
        expect_log("unconfirmed: FAIL programmed third", log_before + 2, 8'h02, 24'h40000C);
        expect_equal("unconfirmed: reboot after FAIL", log_at_reboot, log_before + 3);
        expect_equal("unconfirmed: FAIL word", flash_word(24'h40000C), FAIL_WORD);
        expect_equal("unconfirmed: CONFIRM blank", flash_word(24'h400008), BLANK);
        expect_equal("unconfirmed: sector 0 start erased", flash_word(24'h000000), BLANK);
        expect_equal("unconfirmed: sector 0 end erased", flash_word(24'h00FFFC), BLANK);
        expect_equal("unconfirmed: record kept", flash_word(24'h400000), ARM_WORD);
        wait_idle;
        read_boot_state;
        expect_equal("unconfirmed: state after the pulse", {28'd0, boot_state}, {28'd0, BOOT_FALLING});

        // next start-up on the same record: failed, no action
        reboots_before = reboot_count;
        start_up;
        expect_equal("after fall back: state failed", {28'd0, boot_state}, {28'd0, BOOT_FAILED});

        // ------------------------------------------------------------------
        // START set without CONFIRM at start-up: fall back at once
        // ------------------------------------------------------------------
        put_record(ARM_WORD, START_WORD, BLANK, BLANK);
        reboots_before = reboot_count;
        trial_start = cycle;
        start_up;
        expect_equal("started: state falling back", {28'd0, boot_state}, {28'd0, BOOT_FALLING});
        write_expect("started: confirm refused", 8'h11, BUILD_ID, 3'd3);
        i = 0;
        while (reboot_count == reboots_before && i < 30000) begin
            @(posedge clk);
            i = i + 1;
        end
        expect_equal("started: one reboot", reboot_count, reboots_before + 1);
        expect_equal("started: two writes", flash.log_count, log_before + 2);
        expect_log("started: sector 0 erased first", log_before, 8'hD8, 24'h000000);
        expect_log("started: FAIL programmed second", log_before + 1, 8'h02, 24'h40000C);
        expect_equal("started: reboot after FAIL", log_at_reboot, log_before + 2);
        expect_equal("started: sector 0 erased", flash_word(24'h000000), BLANK);
        expect_true("started: no trial before the fall back", cycle - trial_start < TRIAL_CYCLES / 2);

        // ------------------------------------------------------------------
        // hard reset inside the erase of a fall back: the record is read
        // once the write cycle has ended, and the fall back runs again
        // ------------------------------------------------------------------
        put_record(ARM_WORD, START_WORD, BLANK, BLANK);
        reboots_before = reboot_count;
        start_up;
        i = 0;
        while (!flash.wip && i < 4000) begin
            @(posedge clk);
            i = i + 1;
        end
        repeat (200) @(posedge clk);
        expect_true("cut erase: reset inside the write cycle", flash.wip);
        errors_before = flash.protocol_errors;
        start_up;
        expect_equal("cut erase: no command in the write cycle", flash.protocol_errors, errors_before);
        expect_equal("cut erase: status read cut", flash.cut_status_reads, 32'd1);
        expect_equal("cut erase: falling back again", {28'd0, boot_state}, {28'd0, BOOT_FALLING});
        i = 0;
        while (reboot_count == reboots_before && i < 30000) begin
            @(posedge clk);
            i = i + 1;
        end
        expect_equal("cut erase: one reboot", reboot_count, reboots_before + 1);
        expect_equal("cut erase: erase and FAIL", flash.log_count, log_before + 2);
        expect_log("cut erase: FAIL last", log_before + 1, 8'h02, 24'h40000C);

        // ------------------------------------------------------------------
        // confirmed and failed records: no action
        // ------------------------------------------------------------------
        put_record(ARM_WORD, START_WORD, CONFIRM_WORD, BLANK);
        reboots_before = reboot_count;
        start_up;
        expect_equal("confirmed record: state", {28'd0, boot_state}, {28'd0, BOOT_CONFIRMED});
        write_expect("confirmed record: confirm", 8'h11, BUILD_ID, 3'd0);
        repeat (TRIAL_CYCLES + 1000) @(posedge clk);
        read_boot_state;
        expect_equal("confirmed record: state kept", {28'd0, boot_state}, {28'd0, BOOT_CONFIRMED});
        expect_equal("confirmed record: no write", flash.log_count, log_before);
        expect_equal("confirmed record: no reboot", reboot_count, reboots_before);

        put_record(ARM_WORD, START_WORD, BLANK, FAIL_WORD);
        start_up;
        expect_equal("failed record: state", {28'd0, boot_state}, {28'd0, BOOT_FAILED});
        write_expect("failed record: confirm refused", 8'h11, BUILD_ID, 3'd3);

        put_record(ARM_WORD, START_WORD, CONFIRM_WORD, FAIL_WORD);
        start_up;
        expect_equal("failed and confirmed record: state", {28'd0, boot_state}, {28'd0, BOOT_FAILED});

        put_record(ARM_WORD, BLANK, BLANK, FAIL_WORD);
        start_up;
        expect_equal("failed record without START: state", {28'd0, boot_state}, {28'd0, BOOT_FAILED});

        put_record(BLANK, START_WORD, BLANK, BLANK);
        start_up;
        expect_equal("START without ARM: state none", {28'd0, boot_state}, {28'd0, BOOT_NONE});

        // one zero bit sets a word
        put_record(32'hFFFF_FFFE, BLANK, BLANK, BLANK);
        start_up;
        expect_equal("one zero bit arms", {28'd0, boot_state}, {28'd0, BOOT_TRIAL});
        wait_idle;
        write_expect("confirm the one-bit trial", 8'h11, BUILD_ID, 3'd0);
        wait_boot_state(BOOT_CONFIRMED, 4000);
        repeat (TRIAL_CYCLES + 1000) @(posedge clk);
        expect_equal("one-bit trial: START and CONFIRM only", flash.log_count, log_before + 2);
        expect_equal("confirmed and failed records: no reboot", reboot_count, reboots_before);

        // ------------------------------------------------------------------
        // control soft reset in the trial: trial and timer keep
        // ------------------------------------------------------------------
        put_record(ARM_WORD, BLANK, BLANK, BLANK);
        reboots_before = reboot_count;
        start_up;
        read_boot_state;
        while (boot_state == BOOT_TRIAL && ticks_left == TRIAL_TICKS)
            read_boot_state;
        trial_start = cycle;
        repeat (TRIAL_CYCLES / 2) @(posedge clk);
        read_boot_state;
        ticks_before = ticks_left;
        soft_reset;
        read_boot_state;
        expect_equal("soft reset: trial kept", {28'd0, boot_state}, {28'd0, BOOT_TRIAL});
        expect_true("soft reset: timer kept", ticks_left <= ticks_before && ticks_left + 1 >= ticks_before);
        wait_boot_state(BOOT_FALLING, TRIAL_CYCLES);
        expect_equal("soft reset: record not read again", flash.read_count, reads_before + 1);
        expect_true("soft reset: trial length unchanged",
                    cycle - trial_start >= (TRIAL_TICKS - 1) * TICK_CYCLES - 10
                    && cycle - trial_start <= (TRIAL_TICKS - 1) * TICK_CYCLES + 10);
        i = 0;
        while (reboot_count == reboots_before && i < 30000) begin
            @(posedge clk);
            i = i + 1;
        end
        expect_equal("soft reset: fall back completes", flash.log_count, log_before + 3);
        expect_equal("soft reset: one reboot", reboot_count, reboots_before + 1);

        // soft reset while CONFIRM is programmed: the write completes
        put_record(ARM_WORD, BLANK, BLANK, BLANK);
        start_up;
        wait_idle;
        write_expect("confirm before a soft reset", 8'h11, BUILD_ID, 3'd0);
        repeat (40) @(posedge clk);
        soft_reset;
        access(1'b0, 8'h03, 0);
        expect_equal("soft reset: CONFIRM program continues", read_value & 32'd1, 32'd1);
        wait_boot_state(BOOT_CONFIRMED, 4000);
        expect_equal("soft reset: confirmed", {28'd0, boot_state}, {28'd0, BOOT_CONFIRMED});
        expect_equal("soft reset: CONFIRM word", flash_word(24'h400008), CONFIRM_WORD);

        // ------------------------------------------------------------------
        // write enable refused: state 6, nothing more
        // ------------------------------------------------------------------
        put_record(ARM_WORD, BLANK, BLANK, BLANK);
        reboots_before = reboot_count;
        refuse_write_enable = 1'b1;
        start_up;
        wait_boot_state(BOOT_REFUSED, 4000);
        expect_equal("START refused: state", {28'd0, boot_state}, {28'd0, BOOT_REFUSED});
        write_expect("START refused: confirm refused", 8'h11, BUILD_ID, 3'd3);
        repeat (TRIAL_CYCLES + 1000) @(posedge clk);
        read_boot_state;
        expect_equal("START refused: state kept", {28'd0, boot_state}, {28'd0, BOOT_REFUSED});
        expect_equal("START refused: no write", flash.log_count, log_before);
        expect_equal("START refused: no reboot", reboot_count, reboots_before);
        access(1'b0, 8'h03, 0);
        expect_equal("START refused: host flag untouched", (read_value >> 2) & 32'd1, 32'd0);

        put_record(ARM_WORD, START_WORD, BLANK, BLANK);
        start_up;
        wait_boot_state(BOOT_REFUSED, 4000);
        expect_equal("erase refused: state", {28'd0, boot_state}, {28'd0, BOOT_REFUSED});
        repeat (2000) @(posedge clk);
        expect_equal("erase refused: no write", flash.log_count, log_before);
        expect_equal("erase refused: no reboot", reboot_count, reboots_before);
        expect_equal("erase refused: sector 0 kept", flash_word(24'h000000), 32'h1234_5678);
        refuse_write_enable = 1'b0;

        expect_equal("flash protocol errors", flash.protocol_errors, 32'd0);
        expect_equal("WP# low at every command of the port", flash.wp_high_selects, 32'd0);

        // ------------------------------------------------------------------
        // flash model alone: block protection and status register locks
        // ------------------------------------------------------------------
        wait_idle;
        direct          = 1'b1;
        direct_wp_n     = 1'b0;
        refusals_before = flash.protected_refusals;
        programs_before = flash.program_count;
        erases_before   = flash.erase_count;
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h02, 4, {24'hC00000, 8'h00});
        expect_equal("model: program in the protected range refused", flash.program_count, programs_before);
        expect_equal("model: WEL cleared after a refused program", {31'd0, flash.wel}, 32'd0);
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'hD8, 3, {24'hFF0000, 8'h00});
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h20, 3, {24'hC01000, 8'h00});
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h52, 3, {24'hFF8000, 8'h00});
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'hC7, 0, 32'd0);
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h20, 3, {24'hBFF000, 8'h00});
        direct_wait_idle;
        expect_equal("model: five protected writes refused", flash.protected_refusals, refusals_before + 5);
        expect_equal("model: erase below the range executed", flash.erase_count, erases_before + 1);
        expect_true("model: golden range unchanged", golden_intact(1'b0));

        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h01, 1, 32'h0000_0000);
        expect_equal("model: SR1 kept with SRP set and WP# low", {24'd0, flash.sr1}, 32'h94);
        expect_equal("model: status write refused", flash.status_refusals, 32'd1);
        direct_wp_n = 1'b1;
        direct_command(8'h01, 1, 32'h0000_0000);
        expect_equal("model: SR1 kept without WEL", {24'd0, flash.sr1}, 32'h94);
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h01, 1, 32'h0000_0000);
        direct_wait_idle;
        expect_equal("model: SR1 written with WP# high", {24'd0, flash.sr1}, 32'h00);
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h02, 4, {24'hC00010, 8'h00});
        direct_wait_idle;
        expect_equal("model: program without block protection", flash_word(24'hC00010), 32'h0023_4567);
        put_word(24'hC00010, GOLDEN_SECOND);

        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h01, 1, 32'h9400_0000);
        direct_wait_idle;
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h31, 1, 32'h0200_0000);
        direct_wait_idle;
        expect_equal("model: QE set", {24'd0, flash.sr2}, 32'h02);
        direct_wp_n = 1'b0;
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h01, 1, 32'h9800_0000);
        direct_wait_idle;
        expect_equal("model: QE set, WP# low does not lock", {24'd0, flash.sr1}, 32'h98);

        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h01, 2, 32'h9401_0000);
        direct_wait_idle;
        expect_equal("model: SRL set, QE clear", {24'd0, flash.sr2}, 32'h01);
        direct_wp_n = 1'b1;
        direct_command(8'h06, 0, 32'd0);
        direct_command(8'h01, 1, 32'h0000_0000);
        expect_equal("model: SRL locks the status registers", {24'd0, flash.sr1}, 32'h94);
        expect_equal("model: protocol errors", flash.protocol_errors, 32'd0);
        flash.sr2 = 8'h00;
        direct    = 1'b0;

        $display("tb_flash_port: record read by boot_clk cycle %0d, start-up reads ended at cycle %0d",
                 state_cycles, startup_cycles);
        $display("tb_flash_port: protected writes from the port refused by the flash model: %0d", port_refusals);
        $display("tb_flash_port: golden range %0s", golden_intact(1'b0) ? "unchanged" : "changed");

        $display("tb_flash_port: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_flash_port: FAIL");
        $finish;
    end

    initial begin
        #50_000_000;
        $fatal(1, "tb_flash_port: time-out");
    end

endmodule
