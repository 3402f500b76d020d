// ==========================================================================
// eth_mac_tx.v   Transmit MAC with UDP, IPv4 and ARP framing
// ==========================================================================

`default_nettype none

module eth_mac_tx (
    input  wire        clk,
    input  wire        rst,

    // addresses, taken only between frames
    input  wire        cfg_valid,
    input  wire [47:0] unit_mac,
    input  wire [31:0] unit_ip,
    input  wire [15:0] unit_port,
    input  wire [47:0] host_mac,
    input  wire [31:0] host_ip,
    input  wire [15:0] host_port,
    output wire        cfg_ready,

    // ARP requests to answer, {sender MAC, sender IP}
    input  wire        arp_empty,
    input  wire [79:0] arp_request,
    output reg         arp_pop,

    // command reply, four-phase handshake with the command port
    input  wire        reply_request_async,
    input  wire        reply_slot,
    input  wire [8:0]  reply_length,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_port,
    output reg         reply_done,
    output reg         reply_rd,
    output reg  [7:0]  reply_addr,
    input  wire [31:0] reply_data,

    // data packets, each given by its first block
    input  wire        flag_empty,
    input  wire [6:0]  flag_block,
    output reg         flag_pop,
    input  wire        moment_empty,
    input  wire [6:0]  moment_block,
    output reg         moment_pop,
    output reg         buf_rd,
    output reg  [12:0] buf_addr,
    input  wire [15:0] buf_even,
    input  wire [15:0] buf_odd,
    output reg         link_rd,
    output reg  [6:0]  link_addr,
    input  wire [6:0]  link_data,
    output reg         return_push,
    output reg  [6:0]  return_block,
    output reg         idle,

    // GMII towards the RGMII pins
    output reg  [7:0]  txd,
    output reg         tx_en,
    output reg         tx_er,

    output reg         frame_sent,
    output reg         arp_sent
);

    localparam [1:0] S_IDLE = 2'd0, S_LOAD = 2'd1, S_FRAME = 2'd2, S_GAP = 2'd3;
    localparam [1:0] K_ARP = 2'd0, K_REPLY = 2'd1, K_FLAG = 2'd2, K_MOMENT = 2'd3;
    localparam [1:0] B_NONE = 2'd0, B_PRE = 2'd1, B_BODY = 2'd2, B_FCS = 2'd3;

    localparam [10:0] MOMENT_BYTES = 11'd1312;
    localparam [10:0] FLAG_BYTES   = 11'd1056;
    localparam [10:0] HEADER_BYTES = 11'd42;
    localparam [10:0] MIN_BODY     = 11'd60;
    localparam [6:0]  BLOCK_LAST   = 7'd65;

    reg  [1:0]  state;
    reg  [1:0]  kind;
    reg  [3:0]  count;
    reg  [10:0] pos;
    reg  [10:0] length;
    reg  [10:0] body_last;
    reg  [47:0] dst_mac;
    reg  [31:0] dst_ip;
    reg  [15:0] dst_port;
    reg  [15:0] ip_length;
    reg  [15:0] udp_length;
    reg  [31:0] seq_number;

    wire is_data = kind[1];
    wire is_arp  = (kind == K_ARP);

    // Reply request from the control domain
    wire reply_request;

    sync_bit #(.WIDTH(1), .RESET_VALUE(0)) u_reply_sync (
        .clk (clk), .rst (rst), .d (reply_request_async), .q (reply_request)
    );

    assign cfg_ready = (state == S_IDLE) || (state == S_GAP);

    // ======================================================================
    // IPv4 header checksum, ready well before byte 24
    // ======================================================================

    // Identification is zero and DF is set, so the fixed words sum to
    // 0x4500 + 0x4000 + 0x4011.
    reg [16:0] sum_fixed;
    reg [16:0] sum_src;
    reg [16:0] sum_dst;
    reg [18:0] sum_all;
    reg [16:0] sum_fold;
    reg [15:0] checksum;

    always @(posedge clk) begin
        sum_fixed <= 17'h0C511 + {1'b0, ip_length};
        sum_src   <= {1'b0, unit_ip[31:16]} + {1'b0, unit_ip[15:0]};
        sum_dst   <= {1'b0, dst_ip[31:16]} + {1'b0, dst_ip[15:0]};
        sum_all   <= {2'd0, sum_fixed} + {2'd0, sum_src} + {2'd0, sum_dst};
        sum_fold  <= {1'b0, sum_all[15:0]} + {14'd0, sum_all[18:16]};
        checksum  <= ~(sum_fold[15:0] + {15'd0, sum_fold[16]});
    end

    // ======================================================================
    // Header bytes
    // ======================================================================

    wire [335:0] udp_header = {dst_mac, unit_mac, 16'h0800,
                               16'h4500, ip_length, 16'h0000, 16'h4000, 16'h4011, checksum,
                               unit_ip, dst_ip,
                               unit_port, dst_port, udp_length, 16'h0000};
    wire [335:0] arp_header = {dst_mac, unit_mac, 16'h0806,
                               16'h0001, 16'h0800, 16'h0604, 16'h0002,
                               unit_mac, unit_ip, dst_mac, dst_ip};

    // Header bytes are selected two cycles ahead, a 32-bit word of each
    // header first and then the byte, which keeps the 42-way multiplexer
    // out of the output path. header_ptr runs two positions ahead of
    // header_index.
    wire [511:0] udp_bytes = {176'd0, udp_header};
    wire [511:0] arp_bytes = {176'd0, arp_header};

    reg  [5:0]  header_index;
    reg  [5:0]  header_ptr;
    reg  [31:0] udp_word;
    reg  [31:0] arp_word;
    reg  [1:0]  header_lane;
    reg  [7:0]  header_byte;

    always @(posedge clk) begin
        udp_word    <= udp_bytes[{header_ptr[5:2], 5'd0} +: 32];
        arp_word    <= arp_bytes[{header_ptr[5:2], 5'd0} +: 32];
        header_lane <= header_ptr[1:0];
        header_byte <= is_arp ? arp_word[{header_lane, 3'd0} +: 8]
                              : udp_word[{header_lane, 3'd0} +: 8];
    end

    // ======================================================================
    // Payload words
    // ======================================================================

    // Words are fetched up to two ahead of use. A word reaches next_word
    // five cycles after its fetch, because the buffer data pass two
    // registers behind the EBR, and spare_word holds a second word that
    // arrives before the first is taken. Word w of a data packet is
    // halfword pair w of its block chain, 66 pairs to a block.
    reg  [8:0]  words_left;
    reg  [8:0]  fetch_word;
    reg  [6:0]  fetch_half;
    reg  [6:0]  cur_blk;
    reg  [6:0]  next_blk;
    reg         link_wait;
    reg         link_pend;
    reg  [1:0]  queued;
    reg  [3:0]  arrive;
    reg  [3:0]  arrive_seq;
    reg  [3:0]  arrive_last;
    reg  [27:0] arrive_block;
    reg  [31:0] next_word;
    reg         next_valid;
    reg  [31:0] spare_word;
    reg         spare_valid;
    reg  [31:0] word;

    wire in_frame   = (state == S_FRAME);

    // Body position flags kept as state, so no byte waits on a comparator
    reg         in_header;
    reg         in_payload;
    reg  [10:0] pay_left;
    reg  [1:0]  lane;
    reg         last_byte;
    reg         header_one;
    reg         pay_one;
    reg         words_more;
    reg         half_last;

    // take marks the last byte of the header and of each payload word; it
    // is formed a cycle early because half the fetch logic hangs on it
    wire body_now   = in_frame && count == 4'd8;
    reg  take;
    wire pop        = take && next_valid;
    wire fetch_now  = in_frame && words_more && (queued != 2'd2 || pop)
                   && !(is_data && half_last && link_wait);
    wire block_end  = half_last || (words_left == 9'd1);

    // Bytes 4 to 7 of a data payload carry the packet sequence number,
    // given here in the order the packets leave.
    wire [31:0] fetched = (is_data && arrive_seq[3]) ? seq_number :
                          is_data ? {buf_even, buf_odd} : reply_data;

    reg [7:0] payload_byte;

    always @(*)
        case (lane)
            2'd0:    payload_byte = word[31:24];
            2'd1:    payload_byte = word[23:16];
            2'd2:    payload_byte = word[15:8];
            default: payload_byte = word[7:0];
        endcase

    wire [7:0] body_byte = in_header  ? header_byte :
                           in_payload ? payload_byte : 8'h00;

    // ======================================================================
    // Frame choice: flag packet, moment packet, ARP reply, command reply
    // ======================================================================

    // The next frame is chosen a cycle ahead, so the queue flags reach only
    // these registers and never the enables of the sequencer. A queue that
    // shows a packet keeps it until this unit pops it or both are reset, so
    // a choice one cycle old is still good.
    //
    // Replies wait behind every queued data frame. The output buffer is sized
    // for block returns at the line rate, so a reply may only delay them by
    // the one frame it has started.
    wire reply_waiting = reply_request && !reply_done;

    reg       pick_valid;
    reg [1:0] pick_kind;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pick_valid <= 1'b0;
            pick_kind  <= K_ARP;
        end else begin
            pick_valid <= cfg_valid && (!arp_empty || reply_waiting || !flag_empty || !moment_empty);
            pick_kind  <= !flag_empty   ? K_FLAG :
                          !moment_empty ? K_MOMENT :
                          !arp_empty    ? K_ARP : K_REPLY;
        end

    // ======================================================================
    // Frame sequencer: one byte a cycle into the output stage
    // ======================================================================

    reg  [1:0] gen_kind;
    reg  [7:0] gen_byte;
    reg        gen_last;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= S_GAP;
            kind         <= K_ARP;
            count        <= 4'd4;
            pos          <= 11'd0;
            length       <= 11'd0;
            body_last    <= 11'd0;
            dst_mac      <= 48'd0;
            dst_ip       <= 32'd0;
            dst_port     <= 16'd0;
            ip_length    <= 16'd0;
            udp_length   <= 16'd0;
            seq_number   <= 32'd0;
            cur_blk      <= 7'd0;
            arp_pop      <= 1'b0;
            flag_pop     <= 1'b0;
            moment_pop   <= 1'b0;
            reply_done   <= 1'b0;
            frame_sent   <= 1'b0;
            arp_sent     <= 1'b0;
            idle         <= 1'b0;
            gen_kind     <= B_NONE;
            gen_byte     <= 8'h00;
            gen_last     <= 1'b0;
            header_index <= 6'd41;
            header_ptr   <= 6'd41;
            take         <= 1'b0;
            words_left   <= 9'd0;
            words_more   <= 1'b0;
            in_header    <= 1'b1;
            in_payload   <= 1'b0;
            pay_left     <= 11'd0;
            pay_one      <= 1'b0;
            lane         <= 2'd0;
            last_byte    <= 1'b0;
            header_one   <= 1'b0;
        end else begin
            arp_pop    <= 1'b0;
            flag_pop   <= 1'b0;
            moment_pop <= 1'b0;
            frame_sent <= 1'b0;
            arp_sent   <= 1'b0;
            gen_kind   <= B_NONE;
            gen_last   <= 1'b0;
            idle       <= !(is_data && in_frame) && flag_empty && moment_empty;
            take       <= body_now && !is_arp && !last_byte
                       && ((in_header && header_one)
                           || (in_payload && lane == 2'd2 && !pay_one));

            // last_byte is pos == body_last in every body cycle; body_last
            // settles in the first frame cycle, long before the body.
            last_byte  <= body_now && (pos + 11'd1 == body_last);

            if (!reply_request)
                reply_done <= 1'b0;

            case (state)
                S_IDLE: begin
                    count        <= 4'd0;
                    pos          <= 11'd0;
                    header_index <= 6'd41;
                    header_ptr   <= 6'd41;
                    header_one   <= 1'b0;
                    in_header    <= 1'b1;
                    in_payload   <= 1'b0;
                    lane         <= 2'd0;
                    if (pick_valid) begin
                        kind  <= pick_kind;
                        state <= S_LOAD;
                    end
                end

                S_LOAD: begin
                    state      <= S_FRAME;
                    words_left <= (kind == K_ARP)   ? 9'd0 :
                                  (kind == K_REPLY) ? {2'd0, reply_length[8:2]} + {8'd0, reply_length[1:0] != 2'd0} :
                                  (kind == K_FLAG)  ? FLAG_BYTES[10:2] : MOMENT_BYTES[10:2];
                    words_more <= (kind == K_REPLY) ? (reply_length != 9'd0) : (kind != K_ARP);
                    pay_left <= (kind == K_ARP) ? 11'd0 :
                                (kind == K_REPLY) ? {2'd0, reply_length} :
                                (kind == K_FLAG) ? FLAG_BYTES : MOMENT_BYTES;
                    pay_one  <= (kind == K_REPLY) && (reply_length == 9'd1);
                    case (kind)
                        K_ARP: begin
                            dst_mac <= arp_request[79:32];
                            dst_ip  <= arp_request[31:0];
                            length  <= 11'd0;
                            arp_pop <= 1'b1;
                        end
                        K_REPLY: begin
                            dst_mac  <= reply_mac;
                            dst_ip   <= reply_ip;
                            dst_port <= reply_port;
                            length   <= {2'd0, reply_length};
                        end
                        K_FLAG: begin
                            dst_mac  <= host_mac;
                            dst_ip   <= host_ip;
                            dst_port <= host_port;
                            length   <= FLAG_BYTES;
                            cur_blk  <= flag_block;
                            flag_pop <= 1'b1;
                        end
                        default: begin
                            dst_mac    <= host_mac;
                            dst_ip     <= host_ip;
                            dst_port   <= host_port;
                            length     <= MOMENT_BYTES;
                            cur_blk    <= moment_block;
                            moment_pop <= 1'b1;
                        end
                    endcase
                end

                S_FRAME: begin
                    ip_length  <= {5'd0, length} + 16'd28;
                    udp_length <= {5'd0, length} + 16'd8;
                    body_last  <= (length < MIN_BODY - HEADER_BYTES) ? MIN_BODY - 11'd1
                                                                    : length + HEADER_BYTES - 11'd1;
                    if (count != 4'd8) begin
                        // preamble and SFD
                        count    <= count + 4'd1;
                        gen_kind <= B_PRE;
                        gen_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
                        if (count[3:1] == 3'd3)
                            header_ptr <= header_ptr - 6'd1;
                    end else begin
                        gen_kind <= B_BODY;
                        gen_byte <= body_byte;
                        pos      <= pos + 11'd1;
                        if (in_header) begin
                            header_index <= header_index - 6'd1;
                            header_ptr   <= header_ptr - 6'd1;
                            header_one   <= (header_index == 6'd2);
                            if (header_index == 6'd0) begin
                                in_header  <= 1'b0;
                                in_payload <= (length != 11'd0);
                            end
                        end else if (in_payload) begin
                            lane     <= lane + 2'd1;
                            pay_left <= pay_left - 11'd1;
                            pay_one  <= (pay_left == 11'd2);
                            if (pay_one)
                                in_payload <= 1'b0;
                        end
                        if (last_byte) begin
                            count <= 4'd0;
                            state <= S_GAP;
                            if (kind == K_REPLY)
                                reply_done <= 1'b1;
                            if (is_data)
                                seq_number <= seq_number + 32'd1;
                        end
                    end
                    if (fetch_now) begin
                        words_left <= words_left - 9'd1;
                        words_more <= (words_left != 9'd1);
                    end
                    if (is_data && fetch_now && half_last)
                        cur_blk <= next_blk;
                end

                // FCS and the inter-frame gap: ten cycles here and the IDLE
                // and LOAD cycles make the 12 byte times
                default: begin
                    count <= count + 4'd1;
                    if (count < 4'd4) begin
                        gen_kind <= B_FCS;
                        gen_last <= (count == 4'd3);
                        if (count == 4'd3) begin
                            frame_sent <= 1'b1;
                            arp_sent   <= is_arp;
                        end
                    end
                    if (count == 4'd13)
                        state <= S_IDLE;
                end
            endcase
        end

    // ======================================================================
    // Payload fetch
    // ======================================================================

    always @(posedge clk or posedge rst)
        if (rst) begin
            fetch_word   <= 9'd0;
            fetch_half   <= 7'd0;
            half_last    <= 1'b0;
            next_blk     <= 7'd0;
            link_wait    <= 1'b0;
            link_pend    <= 1'b0;
            link_rd      <= 1'b0;
            link_addr    <= 7'd0;
            queued       <= 2'd0;
            arrive       <= 4'd0;
            arrive_seq   <= 4'd0;
            arrive_last  <= 4'd0;
            arrive_block <= 28'd0;
            next_word    <= 32'd0;
            next_valid   <= 1'b0;
            spare_word   <= 32'd0;
            spare_valid  <= 1'b0;
            word         <= 32'd0;
            buf_rd       <= 1'b0;
            buf_addr     <= 13'd0;
            reply_rd     <= 1'b0;
            reply_addr   <= 8'd0;
            return_push  <= 1'b0;
            return_block <= 7'd0;
        end else begin
            buf_rd      <= 1'b0;
            reply_rd    <= 1'b0;
            link_rd     <= 1'b0;
            return_push <= 1'b0;

            if (!in_frame) begin
                fetch_word  <= 9'd0;
                fetch_half  <= 7'd0;
                half_last   <= 1'b0;
                link_wait   <= 1'b1;
                link_pend   <= 1'b0;
                queued      <= 2'd0;
                arrive      <= 4'd0;
                next_valid  <= 1'b0;
                spare_valid <= 1'b0;
            end else begin
                // successor of the current block, read once per block
                if (is_data && link_wait && !link_rd && !link_pend) begin
                    link_rd   <= 1'b1;
                    link_addr <= cur_blk;
                end
                link_pend <= link_rd;
                if (link_pend) begin
                    next_blk  <= link_data;
                    link_wait <= 1'b0;
                end

                if (fetch_now) begin
                    buf_rd     <= is_data;
                    buf_addr   <= {cur_blk, 6'd0} + {5'd0, cur_blk, 1'b0} + {6'd0, fetch_half};
                    reply_rd   <= !is_data;
                    reply_addr <= {reply_slot, fetch_word[6:0]};
                    fetch_word <= fetch_word + 9'd1;
                    if (half_last) begin
                        fetch_half <= 7'd0;
                        half_last  <= 1'b0;
                        link_wait  <= 1'b1;
                    end else begin
                        fetch_half <= fetch_half + 7'd1;
                        half_last  <= (fetch_half == BLOCK_LAST - 7'd1);
                    end
                end
                queued       <= queued + {1'b0, fetch_now} - {1'b0, pop};
                arrive       <= {arrive[2:0], fetch_now};
                arrive_seq   <= {arrive_seq[2:0], fetch_word == 9'd1};
                arrive_last  <= {arrive_last[2:0], is_data && block_end};
                arrive_block <= {arrive_block[20:0], cur_blk};

                // Two-word queue: a take moves the spare word up, and an
                // arriving word fills the first free place behind it.
                if (pop) begin
                    if (spare_valid) begin
                        next_word   <= spare_word;
                        spare_word  <= fetched;
                        spare_valid <= arrive[3];
                    end else begin
                        next_word  <= fetched;
                        next_valid <= arrive[3];
                    end
                end else if (arrive[3]) begin
                    if (next_valid) begin
                        spare_word  <= fetched;
                        spare_valid <= 1'b1;
                    end else begin
                        next_word  <= fetched;
                        next_valid <= 1'b1;
                    end
                end
                if (take)
                    word <= next_word;

                if (arrive[3]) begin
                    return_push  <= arrive_last[3];
                    return_block <= arrive_block[27:21];
                end
            end
        end

    // ======================================================================
    // Output stage
    // ======================================================================

    // The CRC runs over registered bytes; the FCS leaves low byte first.
    reg  [31:0] crc;
    wire [31:0] crc_next;

    eth_crc32 u_crc (.crc_in (crc), .data (gen_byte), .crc_out (crc_next));

    always @(posedge clk)
        case (gen_kind)
            B_PRE:   crc <= 32'hFFFFFFFF;
            B_BODY:  crc <= crc_next;
            B_FCS:   crc <= {8'h00, crc[31:8]};
            default: ;
        endcase

    wire       core_en   = (gen_kind != B_NONE);
    wire [7:0] core_byte = (gen_kind == B_FCS) ? ~crc[7:0] : gen_byte;

    // Kept out of reset: a reset that stops a frame before its FCS leaves
    // one byte with TX_ER set, so the PHY sends an error symbol and the
    // far end discards the frame.
    reg in_flight;

    wire cut = in_flight && !core_en;

    // The output stage is out of reset and takes the generator's byte kind
    // at the first clock edge, so that kind starts idle from configuration.
    initial begin
        in_flight = 1'b0;
        txd       = 8'h00;
        tx_en     = 1'b0;
        tx_er     = 1'b0;
        gen_kind  = B_NONE;
    end

    always @(posedge clk) begin
        txd       <= core_en ? core_byte : 8'h00;
        tx_en     <= core_en || cut;
        tx_er     <= cut;
        in_flight <= core_en && !gen_last;
    end

endmodule

`default_nettype wire
