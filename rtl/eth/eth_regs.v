// ==========================================================================
// eth_regs.v   Ethernet address registers and counters
// ==========================================================================

`default_nettype none

module eth_regs (
    input  wire        clk,
    input  wire        rst_hard,

    // register bus slave
    input  wire        req,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output reg         ack,
    output reg  [31:0] rdata,
    output reg  [2:0]  status,

    // addresses
    output reg  [47:0] unit_mac,
    output reg  [31:0] unit_ip,
    output reg  [15:0] unit_port,
    output reg  [47:0] host_mac,
    output reg  [31:0] host_ip,
    output reg  [15:0] host_port,

    // counters of the other domains
    input  wire [31:0] frames_sent,
    input  wire [31:0] packets_dropped,
    input  wire [31:0] bad_frames,
    input  wire [31:0] arp_replies,
    input  wire [31:0] commands_dropped,
    input  wire [31:0] arps_dropped,

    // command port events
    input  wire        executed,
    input  wire        replayed,
    input  wire        stale
);

    localparam [2:0] ST_OK = 3'd0, ST_ADDRESS = 3'd1;

    localparam [7:0] R_UNIT_MAC_HI  = 8'h00,
                     R_UNIT_MAC_LO  = 8'h01,
                     R_UNIT_IP      = 8'h02,
                     R_UNIT_PORT    = 8'h03,
                     R_HOST_MAC_HI  = 8'h04,
                     R_HOST_MAC_LO  = 8'h05,
                     R_HOST_IP      = 8'h06,
                     R_HOST_PORT    = 8'h07,
                     R_FRAMES_SENT  = 8'h10,
                     R_ARPS_DROPPED = 8'h18;

    // Defaults: unit 02:00:00:00:00:0A at 192.0.2.10 port 7000,
    // host 02:00:00:00:00:01 at 192.0.2.1 port 7001
    localparam [47:0] UNIT_MAC  = 48'h0200_0000_000A;
    localparam [31:0] UNIT_IP   = 32'hC000_020A;
    localparam [15:0] UNIT_PORT = 16'd7000;
    localparam [47:0] HOST_MAC  = 48'h0200_0000_0001;
    localparam [31:0] HOST_IP   = 32'hC000_0201;
    localparam [15:0] HOST_PORT = 16'd7001;

    reg [31:0] commands;
    reg [31:0] replays;
    reg [31:0] stales;

    // Read data
    reg  [31:0] readable;
    wire        mapped   = addr <= R_HOST_PORT || (addr >= R_FRAMES_SENT && addr <= R_ARPS_DROPPED);
    wire        writable = addr[7:3] == 5'd0;

    always @(*)
        case (addr[4:0])
            5'h00:   readable = {16'd0, unit_mac[47:32]};
            5'h01:   readable = unit_mac[31:0];
            5'h02:   readable = unit_ip;
            5'h03:   readable = {16'd0, unit_port};
            5'h04:   readable = {16'd0, host_mac[47:32]};
            5'h05:   readable = host_mac[31:0];
            5'h06:   readable = host_ip;
            5'h07:   readable = {16'd0, host_port};
            5'h10:   readable = frames_sent;
            5'h11:   readable = packets_dropped;
            5'h12:   readable = bad_frames;
            5'h13:   readable = arp_replies;
            5'h14:   readable = commands;
            5'h15:   readable = replays;
            5'h16:   readable = stales;
            5'h17:   readable = commands_dropped;
            5'h18:   readable = arps_dropped;
            default: readable = 32'd0;
        endcase

    // Everything here lives under the hard reset, so a control soft reset
    // keeps the unit reachable at the address the host set.
    always @(posedge clk or posedge rst_hard)
        if (rst_hard) begin
            ack       <= 1'b0;
            rdata     <= 32'd0;
            status    <= ST_OK;
            unit_mac  <= UNIT_MAC;
            unit_ip   <= UNIT_IP;
            unit_port <= UNIT_PORT;
            host_mac  <= HOST_MAC;
            host_ip   <= HOST_IP;
            host_port <= HOST_PORT;
            commands  <= 32'd0;
            replays   <= 32'd0;
            stales    <= 32'd0;
        end else begin
            ack <= req;
            if (executed)
                commands <= commands + 32'd1;
            if (replayed)
                replays <= replays + 32'd1;
            if (stale)
                stales <= stales + 32'd1;

            if (req) begin
                rdata  <= (mapped && !we) ? readable : 32'd0;
                status <= (we ? writable : mapped) ? ST_OK : ST_ADDRESS;
                if (we)
                    case (addr)
                        R_UNIT_MAC_HI: unit_mac[47:32] <= wdata[15:0];
                        R_UNIT_MAC_LO: unit_mac[31:0]  <= wdata;
                        R_UNIT_IP:     unit_ip         <= wdata;
                        R_UNIT_PORT:   unit_port       <= wdata[15:0];
                        R_HOST_MAC_HI: host_mac[47:32] <= wdata[15:0];
                        R_HOST_MAC_LO: host_mac[31:0]  <= wdata;
                        R_HOST_IP:     host_ip         <= wdata;
                        R_HOST_PORT:   host_port       <= wdata[15:0];
                        default:       ;
                    endcase
            end
        end

endmodule

`default_nettype wire
