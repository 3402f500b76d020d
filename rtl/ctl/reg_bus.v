// ==========================================================================
// reg_bus.v   Register bus decoder and control registers
// ==========================================================================

`default_nettype none

module reg_bus #(
    // RELEASE_MAJOR and RELEASE_MINOR come from the build (cfg/release.txt)
    parameter [31:0] VERSION   = (`RELEASE_MAJOR << 16) | `RELEASE_MINOR,
    parameter        UPGRADE   = 0,
    parameter        CFG_UNITS = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        hard_rst,

    // command port master
    input  wire        bus_req,
    input  wire        bus_we,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ack,
    output reg  [31:0] bus_rdata,
    output reg  [2:0]  bus_status,
    input  wire        reply_sent,

    // resets
    output reg  [4:0]  soft_reset,
    output reg         ctl_reset_request,
    input  wire [4:0]  domain_in_reset,

    // health block
    output wire [7:0]  health_addr,
    input  wire [31:0] health_rdata,
    input  wire        health_valid,

    // PHY management, 0x0040-0x004F
    output reg         phy_req,
    output wire        phy_we,
    output wire [3:0]  phy_addr,
    output wire [31:0] phy_wdata,
    input  wire        phy_ack,
    input  wire [31:0] phy_rdata,
    input  wire [2:0]  phy_status,

    // flash port
    output reg         flash_req,
    output wire        flash_we,
    output wire [7:0]  flash_addr,
    output wire [31:0] flash_wdata,
    input  wire        flash_ack,
    input  wire [31:0] flash_rdata,
    input  wire [2:0]  flash_status,
    output wire [31:0] build_id,

    // Ethernet and command port registers
    output reg         eth_req,
    output wire        eth_we,
    output wire [7:0]  eth_addr,
    output wire [31:0] eth_wdata,
    input  wire        eth_ack,
    input  wire [31:0] eth_rdata,
    input  wire [2:0]  eth_status,

    // DSP configuration bus, one read data word per unit
    input  wire                    dsp_clk,
    input  wire                    dsp_rst,
    output wire                    cfg_we,
    output wire                    cfg_re,
    output wire [15:0]             cfg_addr,
    output wire [31:0]             cfg_wdata,
    input  wire [32*CFG_UNITS-1:0] cfg_rdata
);

    // ======================================================================
    // Map
    // ======================================================================

    localparam [2:0] ST_OK        = 3'd0,
                     ST_ADDRESS   = 3'd1,
                     ST_IN_RESET  = 3'd2,
                     ST_MALFORMED = 3'd4;

    localparam [7:0] R_ID           = 8'h00,
                     R_VERSION      = 8'h01,
                     R_SCRATCH      = 8'h02,
                     R_SIZE         = 8'h03,
                     R_SOFT_RESET   = 8'h04,
                     R_CTL_RESET    = 8'h05,
                     R_RESET_STATE  = 8'h06,
                     R_BUILD_ID     = 8'h07;

    localparam DSP_DOMAIN      = 2;
    localparam TX_DOMAIN       = 3;
    localparam RX_DOMAIN       = 4;
    localparam RX_RESET_CYCLES = 5000;

    localparam [31:0] CTL_RESET_KEY = 32'h4354_4C52;

    // "CM", the image in bit 15, major and minor release
    localparam [0:0]  UPGRADE_BIT = UPGRADE != 0;
    localparam [31:0] BUILD_ID    = {16'h434D, UPGRADE_BIT, VERSION[22:16], VERSION[7:0]};

    assign build_id = BUILD_ID;

    reg        hold_we;
    reg [15:0] hold_addr;
    reg [31:0] hold_wdata;

    wire in_ctl   = hold_addr[15:8] == 8'h00;
    wire in_phy   = hold_addr[15:4] == 12'h004;
    wire in_eth   = hold_addr[15:8] == 8'h02;
    wire in_flash = hold_addr[15:8] == 8'h03;
    wire in_dsp   = hold_addr[15:8] == 8'h01
                 || hold_addr[15:11] == 5'b00010
                 || hold_addr[15:10] == 6'b001000
                 || hold_addr[15:12] == 4'h3;

    assign health_addr = hold_addr[7:0];
    assign phy_we      = hold_we;
    assign phy_addr    = hold_addr[3:0];
    assign phy_wdata   = hold_wdata;
    assign flash_we    = hold_we;
    assign flash_addr  = hold_addr[7:0];
    assign flash_wdata = hold_wdata;
    assign eth_we      = hold_we;
    assign eth_addr    = hold_addr[7:0];
    assign eth_wdata   = hold_wdata;

    // ======================================================================
    // DSP crossing
    // ======================================================================

    reg         bridge_start;
    wire        bridge_done;
    wire        bridge_refused;
    wire [31:0] bridge_rdata;

    // A transfer never starts while the soft reset bit or the reset state
    // of the DSP domain is set.
    wire dsp_blocked = soft_reset[DSP_DOMAIN] | domain_in_reset[DSP_DOMAIN];

    cfg_bridge #(.UNITS(CFG_UNITS)) bridge (
        .clk         (clk),
        .rst         (rst),
        .start       (bridge_start),
        .write       (hold_we),
        .addr        (hold_addr),
        .wdata       (hold_wdata),
        .dsp_blocked (dsp_blocked),
        .done        (bridge_done),
        .refused     (bridge_refused),
        .rdata       (bridge_rdata),
        .dsp_clk     (dsp_clk),
        .dsp_rst     (dsp_rst),
        .cfg_we      (cfg_we),
        .cfg_re      (cfg_re),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata)
    );

    // ======================================================================
    // Transfer sequencer
    // ======================================================================

    localparam [2:0] IDLE   = 3'd0,
                     LOCAL  = 3'd1,
                     FLASH  = 3'd2,
                     ETH    = 3'd3,
                     DSP    = 3'd4,
                     PHY    = 3'd5,
                     REST   = 3'd6;

    reg [2:0]  state;
    reg [31:0] scratch;
    reg        reset_pending;
    reg        tx_reset_pending;

    // Turnaround after each acknowledge, so a master that holds bus_req
    // until it has seen bus_ack is not served twice.
    always @(posedge clk or posedge rst)
        if (rst) begin
            state             <= IDLE;
            hold_we           <= 1'b0;
            hold_addr         <= 16'd0;
            hold_wdata        <= 32'd0;
            bus_ack           <= 1'b0;
            bus_rdata         <= 32'd0;
            bus_status        <= ST_OK;
            scratch           <= 32'd0;
            flash_req         <= 1'b0;
            phy_req           <= 1'b0;
            eth_req           <= 1'b0;
            bridge_start      <= 1'b0;
            reset_pending     <= 1'b0;
        end else begin
            bus_ack      <= 1'b0;
            flash_req    <= 1'b0;
            phy_req      <= 1'b0;
            eth_req      <= 1'b0;
            bridge_start <= 1'b0;

            case (state)
                IDLE:
                    if (bus_req) begin
                        hold_we    <= bus_we;
                        hold_addr  <= bus_addr;
                        hold_wdata <= bus_wdata;
                        state      <= LOCAL;
                    end

                LOCAL:
                    if (in_phy) begin
                        phy_req <= 1'b1;
                        state   <= PHY;
                    end else if (in_flash) begin
                        flash_req <= 1'b1;
                        state     <= FLASH;
                    end else if (in_eth) begin
                        eth_req <= 1'b1;
                        state   <= ETH;
                    end else if (in_dsp) begin
                        bridge_start <= 1'b1;
                        state        <= DSP;
                    end else begin
                        bus_ack    <= 1'b1;
                        bus_rdata  <= 32'd0;
                        bus_status <= ST_OK;
                        state      <= REST;
                        if (!in_ctl)
                            bus_status <= ST_ADDRESS;
                        else if (hold_we)
                            case (hold_addr[7:0])
                                R_SCRATCH:      scratch <= hold_wdata;
                                R_SOFT_RESET:   ;
                                R_CTL_RESET:    if (hold_wdata == CTL_RESET_KEY) reset_pending <= 1'b1;
                                                else bus_status <= ST_MALFORMED;
                                default:        bus_status <= ST_ADDRESS;
                            endcase
                        else
                            case (hold_addr[7:0])
                                R_ID:           bus_rdata <= 32'h434D_4455;
                                R_VERSION:      bus_rdata <= VERSION;
                                R_SCRATCH:      bus_rdata <= scratch;
                                R_SIZE:         bus_rdata <= {8'd4, 8'd8, 16'd1024};
                                R_SOFT_RESET:   bus_rdata <= {27'd0, soft_reset | {1'b0, tx_reset_pending, 3'd0}};
                                R_CTL_RESET:    bus_rdata <= 32'd0;
                                R_RESET_STATE:  bus_rdata <= {27'd0, domain_in_reset};
                                R_BUILD_ID:     bus_rdata <= BUILD_ID;
                                default:
                                    if (health_valid)
                                        bus_rdata <= health_rdata;
                                    else
                                        bus_status <= ST_ADDRESS;
                            endcase
                    end

                FLASH:
                    if (flash_ack) begin
                        bus_ack    <= 1'b1;
                        bus_rdata  <= flash_rdata;
                        bus_status <= flash_status;
                        state      <= REST;
                    end

                PHY:
                    if (phy_ack) begin
                        bus_ack    <= 1'b1;
                        bus_rdata  <= phy_rdata;
                        bus_status <= phy_status;
                        state      <= REST;
                    end

                ETH:
                    if (eth_ack) begin
                        bus_ack    <= 1'b1;
                        bus_rdata  <= eth_rdata;
                        bus_status <= eth_status;
                        state      <= REST;
                    end

                DSP:
                    if (bridge_done) begin
                        bus_ack    <= 1'b1;
                        bus_rdata  <= bridge_refused ? 32'd0 : bridge_rdata;
                        bus_status <= bridge_refused ? ST_IN_RESET : ST_OK;
                        state      <= REST;
                    end

                default:
                    state <= IDLE;
            endcase
        end

    // ======================================================================
    // Resets that wait for the reply
    // ======================================================================

    // The control reset and the transmit reset cut the path of their own
    // reply, so they wait for it to leave. A reply that cannot leave
    // releases them after 1.3 ms.
    reg [15:0] reply_wait;

    wire reply_gone = reply_sent || reply_wait == 16'hFFFF;

    always @(posedge clk or posedge hard_rst)
        if (hard_rst)
            reply_wait <= 16'd0;
        else if (!reset_pending && !tx_reset_pending)
            reply_wait <= 16'd0;
        else if (reply_wait != 16'hFFFF)
            reply_wait <= reply_wait + 16'd1;

    always @(posedge clk or posedge rst)
        if (rst)
            ctl_reset_request <= 1'b0;
        else
            ctl_reset_request <= reset_pending && reply_gone;

    // ======================================================================
    // Soft reset bits
    // ======================================================================

    // These bits live under the hard reset only, so a control soft reset
    // leaves every other domain as it was. The receive domain carries the
    // commands, so a host could never clear its bit. That bit clears itself
    // after RX_RESET_CYCLES (100 us).
    reg [12:0] rx_reset_count;

    wire soft_reset_write = state == LOCAL && in_ctl && hold_we && hold_addr[7:0] == R_SOFT_RESET;

    always @(posedge clk or posedge hard_rst)
        if (hard_rst) begin
            soft_reset       <= 5'd0;
            tx_reset_pending <= 1'b0;
            rx_reset_count   <= 13'd0;
        end else if (soft_reset_write) begin
            soft_reset       <= {hold_wdata[4], soft_reset[TX_DOMAIN] & hold_wdata[3], hold_wdata[2:0]};
            tx_reset_pending <= hold_wdata[3] && !soft_reset[TX_DOMAIN];
            rx_reset_count   <= 13'd0;
        end else begin
            if (tx_reset_pending && reply_gone) begin
                soft_reset[TX_DOMAIN] <= 1'b1;
                tx_reset_pending      <= 1'b0;
            end
            if (soft_reset[RX_DOMAIN]) begin
                if (rx_reset_count == RX_RESET_CYCLES - 1)
                    soft_reset[RX_DOMAIN] <= 1'b0;
                else
                    rx_reset_count <= rx_reset_count + 13'd1;
            end
        end

endmodule

`default_nettype wire
