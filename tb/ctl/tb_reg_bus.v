// ==========================================================================
// tb_reg_bus.v   Register bus, DSP crossing and domain resets
// ==========================================================================

`timescale 1ns/1ps

module tb_reg_bus;

    // Identity of the release built
    localparam [31:0] VERSION  = (`RELEASE_MAJOR << 16) | `RELEASE_MINOR;
    localparam [31:0] BUILD_ID = 32'h434D_0000 | (`RELEASE_MAJOR << 8) | `RELEASE_MINOR;

    reg clk = 1'b0;
    reg dsp_clk = 1'b0;
    always #10 clk = !clk;
    always #4.17 dsp_clk = !dsp_clk;

    reg ctl_hard = 1'b1;
    reg ctl_soft = 1'b0;
    reg dsp_hard = 1'b1;

    reg         bus_req = 1'b0;
    reg         bus_we = 1'b0;
    reg  [15:0] bus_addr = 16'd0;
    reg  [31:0] bus_wdata = 32'd0;
    wire        bus_ack;
    wire [31:0] bus_rdata;
    wire [2:0]  bus_status;
    reg         reply_sent = 1'b0;

    wire [4:0]  soft_reset;
    wire        ctl_reset_request;
    wire [4:0]  domain_in_reset;

    wire        ctl_rst = ctl_hard | ctl_soft;
    wire        dsp_rst;

    // DSP reset as the clock block makes it
    reset_sync dsp_sync (
        .clk          (dsp_clk),
        .hard_async   (dsp_hard),
        .soft_request (soft_reset[2]),
        .rst          (dsp_rst),
        .rst_hard     ()
    );

    sync_bit #(.WIDTH(5), .RESET_VALUE(5'h1F)) state_sync (
        .clk (clk),
        .rst (ctl_hard),
        .d   ({2'b00, dsp_rst, 2'b00}),
        .q   (domain_in_reset)
    );

    // sub-slaves that answer at once
    wire       flash_req;
    wire       eth_req;
    wire       phy_req;
    reg        phy_ack = 1'b0;
    always @(posedge clk) phy_ack <= phy_req;
    reg        flash_ack = 1'b0;
    reg        eth_ack = 1'b0;
    always @(posedge clk) flash_ack <= flash_req;
    always @(posedge clk) eth_ack <= eth_req;

    wire        cfg_we;
    wire        cfg_re;
    wire [15:0] cfg_addr;
    wire [31:0]  cfg_wdata;
    reg  [255:0] cfg_rdata;

    reg_bus bus (
        .clk               (clk),
        .rst               (ctl_rst),
        .hard_rst          (ctl_hard),
        .bus_req           (bus_req),
        .bus_we            (bus_we),
        .bus_addr          (bus_addr),
        .bus_wdata         (bus_wdata),
        .bus_ack           (bus_ack),
        .bus_rdata         (bus_rdata),
        .bus_status        (bus_status),
        .reply_sent        (reply_sent),
        .soft_reset        (soft_reset),
        .ctl_reset_request (ctl_reset_request),
        .domain_in_reset   (domain_in_reset),
        .health_addr       (),
        .health_rdata      (32'hBEEF_0000),
        .health_valid      (bus.health_addr == 8'h10),
        .phy_req           (phy_req),
        .phy_we            (),
        .phy_addr          (),
        .phy_wdata         (),
        .phy_ack           (phy_ack),
        .phy_rdata         (32'h0000_0004),
        .phy_status        (3'd0),
        .flash_req         (flash_req),
        .flash_we          (),
        .flash_addr        (),
        .flash_wdata       (),
        .flash_ack         (flash_ack),
        .flash_rdata       (32'hF1A5_0000),
        .flash_status      (3'd3),
        .eth_req           (eth_req),
        .eth_we            (),
        .eth_addr          (),
        .eth_wdata         (),
        .eth_ack           (eth_ack),
        .eth_rdata         (32'hE700_0000),
        .eth_status        (3'd0),
        .dsp_clk           (dsp_clk),
        .dsp_rst           (dsp_rst),
        .cfg_we            (cfg_we),
        .cfg_re            (cfg_re),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata)
    );

    // DSP register model: 64 words behind the top level's bus stage, so the
    // staged data reach the bridge three cycles after cfg_re. Each read is
    // answered in one cycle only, by the unit word chosen by the low address
    // bits, and every other word is zero.
    reg [31:0] dsp_regs [0:63];
    integer    dsp_writes = 0;
    integer    dsp_protocol_errors = 0;
    reg        stage_we, stage_re;
    reg [15:0] stage_addr;
    reg [31:0] stage_wdata;
    reg [31:0] unit_rdata;
    reg [2:0]  unit_word;

    always @(posedge dsp_clk) begin
        stage_we    <= cfg_we;
        stage_re    <= cfg_re;
        stage_addr  <= cfg_addr;
        stage_wdata <= cfg_wdata;
        unit_rdata  <= 32'd0;
        unit_word   <= stage_addr[2:0];
        cfg_rdata   <= {224'd0, unit_rdata} << (32 * unit_word);
        if (stage_we) begin
            dsp_writes = dsp_writes + 1;
            dsp_regs[stage_addr[5:0]] <= stage_wdata;
        end
        if (stage_re)
            unit_rdata <= dsp_regs[stage_addr[5:0]] ^ {stage_addr, 16'h0000};
        if ((cfg_we || cfg_re) && dsp_rst)
            dsp_protocol_errors = dsp_protocol_errors + 1;
    end

    // ======================================================================
    // Checks
    // ======================================================================

    integer passed = 0;
    integer failed = 0;

    task expect_equal(input [255:0] what, input [31:0] got, input [31:0] want);
        if (got === want) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL %0s: got %08x, want %08x", what, got, want);
        end
    endtask

    reg [31:0] value;
    reg [2:0]  result;

    // The master holds bus_req until it sees bus_ack, as a command port
    // with a registered request does.
    task access(input write, input [15:0] address, input [31:0] data);
        begin
            @(posedge clk);
            bus_req   <= 1'b1;
            bus_we    <= write;
            bus_addr  <= address;
            bus_wdata <= data;
            @(posedge clk);
            while (!bus_ack) @(posedge clk);
            bus_req <= 1'b0;
            value  = bus_rdata;
            result = bus_status;
        end
    endtask

    task write_expect(input [255:0] what, input [15:0] address, input [31:0] data, input [2:0] want);
        begin
            access(1'b1, address, data);
            expect_equal(what, {29'd0, result}, {29'd0, want});
        end
    endtask

    task read_expect(input [255:0] what, input [15:0] address, input [31:0] want, input [2:0] want_status);
        begin
            access(1'b0, address, 32'd0);
            expect_equal(what, value, want);
            expect_equal(what, {29'd0, result}, {29'd0, want_status});
        end
    endtask

    integer writes_before;
    integer first_wait;
    integer requests = 0;
    integer i;

    always @(posedge clk) if (ctl_reset_request) requests = requests + 1;

    initial begin
        repeat (3) @(posedge clk);
        ctl_hard <= 1'b0;
        dsp_hard <= 1'b0;
        repeat (10) @(posedge clk);

        // identity and scratch
        read_expect("id", 16'h0000, 32'h434D_4455, 3'd0);
        read_expect("version", 16'h0001, VERSION, 3'd0);
        read_expect("build id", 16'h0007, BUILD_ID, 3'd0);
        write_expect("build id is read-only", 16'h0007, 32'd0, 3'd1);
        expect_equal("build id to the flash port", bus.build_id, BUILD_ID);
        write_expect("scratch write", 16'h0002, 32'hA5A5_0F0F, 3'd0);
        read_expect("scratch read", 16'h0002, 32'hA5A5_0F0F, 3'd0);
        write_expect("write read-only", 16'h0000, 32'd1, 3'd1);
        read_expect("unmapped", 16'h0500, 32'd0, 3'd1);
        read_expect("unmapped table", 16'h4000, 32'd0, 3'd1);
        read_expect("health", 16'h0010, 32'hBEEF_0000, 3'd0);
        read_expect("health hole", 16'h0011, 32'd0, 3'd1);
        read_expect("flash status passes", 16'h0300, 32'hF1A5_0000, 3'd3);
        read_expect("eth", 16'h0200, 32'hE700_0000, 3'd0);
        read_expect("phy", 16'h0042, 32'h0000_0004, 3'd0);

        // DSP bus
        for (i = 0; i < 8; i = i + 1)
            write_expect("dsp write", 16'h0100 + i[15:0], 32'h1000_0000 + i, 3'd0);
        for (i = 0; i < 8; i = i + 1)
            read_expect("dsp read", 16'h0100 + i[15:0], (32'h1000_0000 + i) ^ {16'h0100 + i[15:0], 16'h0000}, 3'd0);
        write_expect("coefficient", 16'h1004, 32'h0000_0123, 3'd0);
        read_expect("coefficient", 16'h1004, 32'h1004_0123, 3'd0);
        read_expect("membership", 16'h3FC1, 32'h2FC1_0001, 3'd0);
        expect_equal("dsp writes", dsp_writes, 9);

        // soft reset of the DSP domain
        write_expect("dsp soft reset", 16'h0004, 32'h0000_0004, 3'd0);
        writes_before = dsp_writes;
        write_expect("write into reset", 16'h0101, 32'hDEAD_BEEF, 3'd2);
        read_expect("read from reset", 16'h0101, 32'd0, 3'd2);
        repeat (20) @(posedge clk);
        read_expect("reset state", 16'h0006, 32'h0000_0004, 3'd0);
        write_expect("write into reset later", 16'h0102, 32'hDEAD_BEEF, 3'd2);
        expect_equal("no transfer into reset", dsp_writes, writes_before);

        // release, then the first access the bus can make
        write_expect("dsp release", 16'h0004, 32'h0000_0000, 3'd0);
        while (domain_in_reset[2]) @(posedge clk);
        write_expect("first access after reset", 16'h0103, 32'h0000_0103, 3'd0);
        read_expect("first read after reset", 16'h0103, 32'h0103_0103, 3'd0);

        // a hard DSP reset in the middle of a transfer
        fork
            access(1'b1, 16'h0104, 32'h0000_0104);
            begin
                repeat (2) @(posedge clk);
                dsp_hard <= 1'b1;
            end
        join
        expect_equal("transfer cut by reset", {29'd0, result}, 32'd2);
        repeat (10) @(posedge clk);
        write_expect("access during hard reset", 16'h0105, 32'h0, 3'd2);
        dsp_hard <= 1'b0;
        while (domain_in_reset[2]) @(posedge clk);
        write_expect("access after hard reset", 16'h0105, 32'h0000_0105, 3'd0);
        read_expect("read after hard reset", 16'h0105, 32'h0105_0105, 3'd0);

        // the transmit reset waits for the reply
        write_expect("transmit reset", 16'h0004, 32'h0000_0008, 3'd0);
        read_expect("transmit reset requested", 16'h0004, 32'h0000_0008, 3'd0);
        expect_equal("transmit reset not yet applied", {31'd0, soft_reset[3]}, 32'd0);
        reply_sent <= 1'b1;
        @(posedge clk);
        reply_sent <= 1'b0;
        repeat (2) @(posedge clk);
        expect_equal("transmit reset after the reply", {31'd0, soft_reset[3]}, 32'd1);
        write_expect("transmit release", 16'h0004, 32'h0000_0000, 3'd0);
        expect_equal("transmit released", {31'd0, soft_reset[3]}, 32'd0);

        // the receive reset clears itself
        write_expect("receive reset", 16'h0004, 32'h0000_0010, 3'd0);
        read_expect("receive reset held", 16'h0004, 32'h0000_0010, 3'd0);
        repeat (5000) @(posedge clk);
        read_expect("receive reset cleared", 16'h0004, 32'h0000_0000, 3'd0);

        // control soft reset waits for the reply
        write_expect("other domain held", 16'h0004, 32'h0000_0001, 3'd0);
        write_expect("bad reset key", 16'h0005, 32'h0000_0001, 3'd4);
        write_expect("control reset", 16'h0005, 32'h4354_4C52, 3'd0);
        repeat (50) @(posedge clk);
        expect_equal("no reset before reply", requests, 0);
        reply_sent <= 1'b1;
        @(posedge clk);
        reply_sent <= 1'b0;
        repeat (3) @(posedge clk);
        expect_equal("one reset after reply", requests, 1);
        ctl_soft <= 1'b1;
        repeat (5) @(posedge clk);
        ctl_soft <= 1'b0;
        repeat (2) @(posedge clk);
        read_expect("scratch cleared", 16'h0002, 32'h0, 3'd0);
        read_expect("soft bits kept", 16'h0004, 32'h0000_0001, 3'd0);
        expect_equal("still one reset", requests, 1);

        // a write already waiting in the first cycle after a control reset
        ctl_soft <= 1'b1;
        repeat (5) @(posedge clk);
        ctl_soft  <= 1'b0;
        bus_req   <= 1'b1;
        bus_we    <= 1'b1;
        bus_addr  <= 16'h0002;
        bus_wdata <= 32'h600D_0002;
        first_wait = 0;
        @(posedge clk);
        while (!bus_ack) begin
            first_wait = first_wait + 1;
            @(posedge clk);
        end
        bus_req <= 1'b0;
        expect_equal("write in the first cycle after a control reset", {29'd0, bus_status}, 32'd0);
        $display("tb_reg_bus: write presented in the first cycle after the control reset, acknowledged %0d cycles later",
                 first_wait);
        read_expect("first-cycle write taken", 16'h0002, 32'h600D_0002, 3'd0);
        expect_equal("first-cycle write does not reset", requests, 1);

        expect_equal("dsp protocol errors", dsp_protocol_errors, 0);
        $display("tb_reg_bus: %0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "tb_reg_bus: FAIL");
        $finish;
    end

    initial begin
        #2_000_000;
        $fatal(1, "tb_reg_bus: time-out");
    end

endmodule
