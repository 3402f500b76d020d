// ==========================================================================
// eth_mac_rx.v   Receive MAC, ARP requests and command datagrams
// ==========================================================================

`default_nettype none

module eth_mac_rx (
    input  wire        clk,
    input  wire        rst,

    // GMII from the RGMII pins
    input  wire [7:0]  rxd,
    input  wire        rx_dv,
    input  wire        rx_er,

    // addresses, taken only between frames
    input  wire        cfg_valid,
    input  wire [47:0] unit_mac,
    input  wire [31:0] unit_ip,
    input  wire [15:0] unit_port,
    output wire        cfg_ready,

    // command FIFO, one whole datagram per commit
    output reg         cmd_wr,
    output reg  [7:0]  cmd_data,
    output reg         cmd_commit,
    output reg         cmd_discard,

    // ARP requests for the transmitter, {sender MAC, sender IP}
    output reg         arp_push,
    output reg  [79:0] arp_request,
    input  wire        arp_full,
    output reg         arp_lost,

    output reg         bad_frame
);

    // Longest datagram kept: a 64-word burst write
    localparam [10:0] MAX_PAYLOAD = 11'd268;

    localparam [1:0] S_HUNT = 2'd0, S_PRE = 2'd1, S_BODY = 2'd2, S_SKIP = 2'd3;

    reg [1:0]  state;
    reg [10:0] pos;
    reg [31:0] crc;
    reg        error;

    // Field checks, cleared at each SFD
    reg        to_unit;
    reg        to_all;
    reg [7:0]  type_first;
    reg        ip_ok;
    reg        ip_addr_ok;
    reg        port_ok;
    reg [19:0] ip_sum;
    reg [15:0] ip_length;
    reg [15:0] udp_length;
    reg [47:0] src_mac;
    reg [31:0] src_ip;
    reg [15:0] src_port;
    reg        arp_ok;
    reg        arp_addr_ok;
    reg        writing;
    reg [10:0] to_write;
    reg [15:0] frame_needed;
    reg [15:0] udp_expect;
    reg [15:0] data_len;
    reg        lengths_ok;
    reg        long_enough;
    reg        min_size;
    reg        crc_match;
    reg        type_ip;
    reg        type_arp;
    reg        write_more;

    // Position decode: at[k] is pos == k below 64, and the range flags are
    // formed a byte ahead, so no field waits on a comparator.
    reg [63:0] at;
    reg        in_src_mac;
    reg        in_ip_header;
    reg        in_ip_src;
    reg        in_ip_dst;
    reg        in_arp_mac;
    reg        in_arp_ip;
    reg        in_arp_target;
    reg        in_prefix;
    reg        from_42;
    reg        in_arp_fixed;
    reg  [7:0] mac_expect;
    reg  [7:0] ip_expect;
    reg  [7:0] arp_expect;

    // FCS check: the last four bytes must equal the complemented CRC of
    // the bytes before them, which is the residue check without its 32-bit
    // compare behind the CRC step. fcs_held keeps the CRC of each possible
    // FCS start for the three bytes that follow it.
    reg [23:0] fcs_held1;
    reg [15:0] fcs_held2;
    reg [7:0]  fcs_held3;
    reg [2:0]  fcs_run;

    assign cfg_ready = (state == S_HUNT) && !rx_dv;

    // RX_DV of the two cycles before, kept through resets: a frame that
    // begins in the first cycle after a reset is taken, one already running
    // is not. The reset copy of this unit leaves a cycle after the domain
    // reset, so its first cycle looks two cycles back.
    reg [1:0] dv_before;
    reg       waking;

    initial dv_before = 2'b11;

    always @(posedge clk)
        dv_before <= {dv_before[0], rx_dv};

    wire frame_new = !dv_before[0] || (waking && !dv_before[1]);

    wire [31:0] crc_next;

    eth_crc32 u_crc (.crc_in (crc), .data (rxd), .crc_out (crc_next));

    // The datagram goes to the FIFO while it still looks like a command:
    // a prefix of sender MAC, IP, port and payload length is written from
    // byte 28 on, then the payload from byte 42 as it arrives.
    wire        candidate = to_unit && type_ip && ip_ok;
    wire [10:0] keep      = (data_len > {5'd0, MAX_PAYLOAD}) ? MAX_PAYLOAD : data_len[10:0];

    // Prefix byte for the FIFO, selected by the one-hot position. It is
    // used only from byte 28 on, where exactly one term is active.
    wire [7:0] prefix_byte = ({8{from_42}} & rxd)
                           | ({8{at[28]}} & src_mac[47:40]) | ({8{at[29]}} & src_mac[39:32])
                           | ({8{at[30]}} & src_mac[31:24]) | ({8{at[31]}} & src_mac[23:16])
                           | ({8{at[32]}} & src_mac[15:8])  | ({8{at[33]}} & src_mac[7:0])
                           | ({8{at[34]}} & src_ip[31:24])  | ({8{at[35]}} & src_ip[23:16])
                           | ({8{at[36]}} & src_ip[15:8])   | ({8{at[37]}} & src_ip[7:0])
                           | ({8{at[38]}} & src_port[15:8]) | ({8{at[39]}} & src_port[7:0])
                           | ({8{at[40]}} & data_len[15:8]) | ({8{at[41]}} & data_len[7:0]);

    // Fixed ARP fields (bytes 14 to 21) expected at the next position,
    // zero where no term is set
    wire [7:0] arp_next = ({8{at[14] | at[20]}} & 8'h01)
                        | ({8{at[15]}}          & 8'h08)
                        | ({8{at[17]}}          & 8'h06)
                        | ({8{at[18]}}          & 8'h04);

    // Expected bytes of the unit's MAC and IP addresses at the next
    // position. The IP address lines up with byte 30 and byte 38.
    wire [1:0] ip_next = (state == S_BODY) ? (pos[1:0] + 2'd1) ^ 2'b10 : 2'b10;
    reg  [7:0] mac_next;
    reg  [7:0] ip_next_byte;

    always @(*) begin
        mac_next = unit_mac[47:40];
        if (state == S_BODY)
            case (1'b1)
                at[0]:   mac_next = unit_mac[39:32];
                at[1]:   mac_next = unit_mac[31:24];
                at[2]:   mac_next = unit_mac[23:16];
                at[3]:   mac_next = unit_mac[15:8];
                default: mac_next = unit_mac[7:0];
            endcase
        case (ip_next)
            2'd0:    ip_next_byte = unit_ip[31:24];
            2'd1:    ip_next_byte = unit_ip[23:16];
            2'd2:    ip_next_byte = unit_ip[15:8];
            default: ip_next_byte = unit_ip[7:0];
        endcase
    end

    // Ones-complement sum of the IPv4 header, bytes 14 to 33: a plain sum
    // first, its carries folded back over the next two bytes
    wire [19:0] ip_sum_next = pos[0] ? ip_sum + {12'd0, rxd} : ip_sum + {4'd0, rxd, 8'd0};

    // Frame end checks, each settled in a register before the frame ends
    wire fcs_ok     = crc_match && !error && min_size;
    wire command_ok = candidate && ip_addr_ok && port_ok && lengths_ok && long_enough
                   && ip_sum == 20'h0FFFF && !write_more;
    wire arp_good   = (to_unit || to_all) && type_arp && arp_ok && arp_addr_ok;
    wire in_dst_mac = |at[5:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            state         <= S_SKIP;
            waking        <= 1'b1;
            pos           <= 11'd0;
            crc           <= 32'hFFFFFFFF;
            error         <= 1'b0;
            to_unit       <= 1'b0;
            to_all        <= 1'b0;
            type_first    <= 8'd0;
            type_ip       <= 1'b0;
            type_arp      <= 1'b0;
            ip_ok         <= 1'b0;
            ip_addr_ok    <= 1'b0;
            port_ok       <= 1'b0;
            ip_sum        <= 20'd0;
            ip_length     <= 16'd0;
            udp_length    <= 16'd0;
            src_mac       <= 48'd0;
            src_ip        <= 32'd0;
            src_port      <= 16'd0;
            arp_ok        <= 1'b0;
            arp_addr_ok   <= 1'b0;
            writing       <= 1'b0;
            to_write      <= 11'd0;
            write_more    <= 1'b0;
            frame_needed  <= 16'd0;
            udp_expect    <= 16'd0;
            data_len      <= 16'd0;
            lengths_ok    <= 1'b0;
            long_enough   <= 1'b0;
            min_size      <= 1'b0;
            crc_match     <= 1'b0;
            fcs_held1     <= 24'd0;
            fcs_held2     <= 16'd0;
            fcs_held3     <= 8'd0;
            fcs_run       <= 3'd0;
            at            <= 64'd1;
            in_src_mac    <= 1'b0;
            in_ip_header  <= 1'b0;
            in_ip_src     <= 1'b0;
            in_ip_dst     <= 1'b0;
            in_arp_mac    <= 1'b0;
            in_arp_ip     <= 1'b0;
            in_arp_target <= 1'b0;
            in_arp_fixed  <= 1'b0;
            in_prefix     <= 1'b0;
            from_42       <= 1'b0;
            mac_expect    <= 8'd0;
            ip_expect     <= 8'd0;
            arp_expect    <= 8'd0;
            cmd_wr        <= 1'b0;
            cmd_data      <= 8'd0;
            cmd_commit    <= 1'b0;
            cmd_discard   <= 1'b0;
            arp_push      <= 1'b0;
            arp_request   <= 80'd0;
            arp_lost      <= 1'b0;
            bad_frame     <= 1'b0;
        end else begin
            waking      <= 1'b0;
            cmd_wr      <= 1'b0;
            cmd_commit  <= 1'b0;
            cmd_discard <= 1'b0;
            arp_push    <= 1'b0;
            arp_lost    <= 1'b0;
            bad_frame   <= 1'b0;
            mac_expect  <= mac_next;
            ip_expect   <= ip_next_byte;
            arp_expect  <= arp_next;

            case (state)
                S_HUNT:
                    if (rx_dv && cfg_valid)
                        state <= (rxd == 8'h55) ? S_PRE : (rxd == 8'hD5) ? S_BODY : S_SKIP;

                S_PRE:
                    if (!rx_dv)
                        state <= S_HUNT;
                    else if (rxd == 8'hD5)
                        state <= S_BODY;
                    else if (rxd != 8'h55)
                        state <= S_SKIP;

                S_BODY:
                    if (!rx_dv) begin
                        // frame end
                        if (!fcs_ok)
                            bad_frame <= 1'b1;
                        if (writing) begin
                            cmd_commit  <= fcs_ok && command_ok;
                            cmd_discard <= !(fcs_ok && command_ok);
                        end
                        if (fcs_ok && arp_good && !arp_full) begin
                            arp_push    <= 1'b1;
                            arp_request <= {src_mac, src_ip};
                        end
                        arp_lost <= fcs_ok && arp_good && arp_full;
                        state <= S_HUNT;
                    end else begin
                        crc <= crc_next;
                        if (pos != 11'h7FF)
                            pos <= pos + 11'd1;
                        if (at[63])
                            min_size <= 1'b1;
                        if ({5'd0, pos} == frame_needed)
                            long_enough <= 1'b1;
                        if (rx_er)
                            error <= 1'b1;

                        // FCS against the CRC of the bytes before it
                        fcs_held1 <= crc[31:8];
                        fcs_held2 <= fcs_held1[23:8];
                        fcs_held3 <= fcs_held2[15:8];
                        fcs_run   <= {fcs_run[1] && rxd == ~fcs_held2[7:0],
                                      fcs_run[0] && rxd == ~fcs_held1[7:0],
                                      rxd == ~crc[7:0]};
                        crc_match <= fcs_run[2] && rxd == ~fcs_held3;

                        // Position of the next byte
                        at            <= {at[62:0], 1'b0};
                        in_src_mac    <= (in_src_mac    && !at[11]) || at[5];
                        in_ip_header  <= (in_ip_header  && !at[33]) || at[13];
                        in_ip_src     <= (in_ip_src     && !at[29]) || at[25];
                        in_ip_dst     <= (in_ip_dst     && !at[33]) || at[29];
                        in_arp_mac    <= (in_arp_mac    && !at[27]) || at[21];
                        in_arp_ip     <= (in_arp_ip     && !at[31]) || at[27];
                        in_arp_target <= (in_arp_target && !at[41]) || at[37];
                        in_arp_fixed  <= (in_arp_fixed  && !at[21]) || at[13];
                        in_prefix     <= (in_prefix     && !at[41]) || at[27];
                        from_42       <= from_42 || at[41];

                        // Ethernet header
                        if (in_dst_mac) begin
                            to_unit <= to_unit && rxd == mac_expect;
                            to_all  <= to_all && rxd == 8'hFF;
                        end
                        if (in_src_mac)
                            src_mac <= {src_mac[39:0], rxd};
                        if (at[12] || at[13]) begin
                            type_first <= rxd;
                            type_ip    <= {type_first, rxd} == 16'h0800;
                            type_arp   <= {type_first, rxd} == 16'h0806;
                        end

                        // IPv4 and UDP headers
                        if (in_ip_header)
                            ip_sum <= ip_sum_next;
                        if (at[34] || at[35])
                            ip_sum <= {4'd0, ip_sum[15:0]} + {16'd0, ip_sum[19:16]};
                        if (at[14] || at[20] || at[21] || at[23])
                            ip_ok <= (at[14] && rxd == 8'h45)
                                  || (ip_ok && ((at[20] && (rxd & 8'hBF) == 8'h00)
                                                || (at[21] && rxd == 8'h00)
                                                || (at[23] && rxd == 8'h11)));
                        if (at[16]) ip_length[15:8] <= rxd;
                        if (at[17]) ip_length[7:0]  <= rxd;
                        if (at[36]) port_ok <= rxd == unit_port[15:8];
                        if (at[37]) port_ok <= port_ok && rxd == unit_port[7:0];
                        if (at[38]) udp_length[15:8] <= rxd;
                        if (at[39]) udp_length[7:0]  <= rxd;
                        if (in_ip_src && type_ip)
                            src_ip <= {src_ip[23:0], rxd};
                        if (in_ip_dst)
                            ip_addr_ok <= (at[30] || ip_addr_ok) && rxd == ip_expect;
                        if (at[34] || at[35])
                            src_port <= {src_port[7:0], rxd};

                        // ARP request for the unit's address
                        if (in_arp_fixed)
                            arp_ok <= (at[14] || arp_ok) && rxd == arp_expect;
                        if (in_arp_mac && type_arp)
                            src_mac <= {src_mac[39:0], rxd};
                        if (in_arp_ip && type_arp)
                            src_ip <= {src_ip[23:0], rxd};
                        if (in_arp_target)
                            arp_addr_ok <= (at[38] || arp_addr_ok) && rxd == ip_expect;

                        // Lengths, each formed as soon as its inputs are known
                        if (at[18]) begin
                            frame_needed <= ip_length + 16'd17;
                            udp_expect   <= ip_length - 16'd20;
                        end
                        if (at[39])
                            data_len <= {udp_length[15:8], rxd} - 16'd8;
                        if (at[40]) begin
                            to_write   <= keep;
                            write_more <= (data_len != 16'd0);
                            lengths_ok <= udp_length >= 16'd8 && udp_length == udp_expect;
                        end

                        // Command FIFO writes
                        if (at[28] && candidate)
                            writing <= 1'b1;
                        if (from_42 && write_more) begin
                            to_write   <= to_write - 11'd1;
                            write_more <= (to_write != 11'd1);
                        end
                        if ((in_prefix && candidate)
                                || (from_42 && writing && ip_addr_ok && port_ok && write_more)) begin
                            cmd_wr   <= 1'b1;
                            cmd_data <= prefix_byte;
                        end
                    end

                // A frame already running when the receiver starts is skipped
                default:
                    if (!rx_dv)
                        state <= S_HUNT;
                    else if (frame_new && cfg_valid)
                        state <= (rxd == 8'h55) ? S_PRE : (rxd == 8'hD5) ? S_BODY : S_SKIP;
            endcase

            // Fresh checks at the start of each frame body
            if (state != S_BODY) begin
                pos           <= 11'd0;
                crc           <= 32'hFFFFFFFF;
                error         <= 1'b0;
                to_unit       <= 1'b1;
                to_all        <= 1'b1;
                ip_sum        <= 20'd0;
                writing       <= 1'b0;
                min_size      <= 1'b0;
                long_enough   <= 1'b0;
                frame_needed  <= 16'hFFFF;
                crc_match     <= 1'b0;
                fcs_run       <= 3'd0;
                at            <= 64'd1;
                in_src_mac    <= 1'b0;
                in_ip_header  <= 1'b0;
                in_ip_src     <= 1'b0;
                in_ip_dst     <= 1'b0;
                in_arp_mac    <= 1'b0;
                in_arp_ip     <= 1'b0;
                in_arp_target <= 1'b0;
                in_arp_fixed  <= 1'b0;
                in_prefix     <= 1'b0;
                from_42       <= 1'b0;
            end
        end

endmodule

`default_nettype wire
