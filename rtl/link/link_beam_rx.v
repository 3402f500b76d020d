// ==========================================================================
// link_beam_rx.v   Beam link alignment, framing and CRC
// ==========================================================================

`default_nettype none

module link_beam_rx (
    input  wire        clk,
    input  wire        rst,

    // Four bits a cycle, nibble[3] earliest (IDDRX2F Q0)
    input  wire [3:0]  nibble,

    // Link FIFO write port
    input  wire        fifo_full,
    input  wire        fifo_afull,
    output reg         fifo_wr,
    output reg  [35:0] fifo_data,

    // Status
    output reg         locked,
    output reg         frame_done,
    output reg         crc_error,
    output reg         lock_lost,
    output reg         truncated
);

    localparam [31:0] IDLE       = 32'h5A0FC3E1;
    localparam [31:0] SYNC       = 32'h1ACFFC1D;
    localparam [31:0] CRC_INIT   = 32'hFFFFFFFF;
    localparam [11:0] CRC_INDEX  = 12'd2056;
    localparam [11:0] FIRST_SAMPLE = 12'd8;

    localparam [1:0] KIND_HEADER = 2'd0;
    localparam [1:0] KIND_SAMPLE = 2'd1;
    localparam [1:0] KIND_STATUS = 2'd2;

    // Four bits a step, most significant first
    function [31:0] crc_nibble;
        input [31:0] crc;
        input [3:0]  data;
        integer i;
        reg [31:0] value;
        begin
            value = crc;
            for (i = 3; i >= 0; i = i - 1)
                value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
            crc_nibble = value;
        end
    endfunction

    function [35:0] status_word;
        input good;
        input cut;
        input lost;
        status_word = {1'b0, 1'b1, KIND_STATUS, 29'd0, lost, cut, good};
    endfunction

    // ======================================================================
    // Bit history and word compare
    // ======================================================================

    reg [3:0]  nibble_q;
    reg [34:0] history;
    reg [34:0] history_q;
    reg [3:0]  idle_hit;
    reg [3:0]  sync_hit;

    integer k;

    always @(posedge clk) begin
        if (rst) begin
            nibble_q  <= 4'd0;
            history   <= 35'd0;
            history_q <= 35'd0;
            idle_hit  <= 4'd0;
            sync_hit  <= 4'd0;
        end else begin
            nibble_q  <= nibble;
            history   <= {history[30:0], nibble_q};
            history_q <= history;
            for (k = 0; k < 4; k = k + 1) begin
                idle_hit[k] <= (history[k +: 32] == IDLE);
                sync_hit[k] <= (history[k +: 32] == SYNC);
            end
        end
    end

    // ======================================================================
    // Alignment
    // ======================================================================

    localparam [1:0] SEARCH = 2'd0;
    localparam [1:0] TRACK  = 2'd1;
    localparam [1:0] LOCK   = 2'd2;

    reg  [1:0]  align_state;
    reg  [1:0]  offset;
    reg  [2:0]  phase;
    reg  [1:0]  idle_count;
    reg         unlock;

    reg         word_strobe;
    reg  [31:0] word;
    reg         word_idle;
    reg         word_sync;

    // A side without a forwarded clock never applies its reset, so the lock
    // state starts from its configuration value. The lock flag is a flop of
    // its own, which keeps logic out of its crossing into ctl_clk.
    initial begin
        align_state = SEARCH;
        locked      = 1'b0;
    end

    wire at_word = (phase == 3'd0);

    reg [1:0]  first_hit;
    reg [31:0] window;

    always @(*) begin
        casez (idle_hit)
            4'b???1: first_hit = 2'd0;
            4'b??10: first_hit = 2'd1;
            4'b?100: first_hit = 2'd2;
            default: first_hit = 2'd3;
        endcase
        case (offset)
            2'd0:    window = history_q[31:0];
            2'd1:    window = history_q[32:1];
            2'd2:    window = history_q[33:2];
            default: window = history_q[34:3];
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            align_state <= SEARCH;
            locked      <= 1'b0;
            offset      <= 2'd0;
            phase       <= 3'd0;
            idle_count  <= 2'd0;
            word_strobe <= 1'b0;
            word        <= 32'd0;
            word_idle   <= 1'b0;
            word_sync   <= 1'b0;
        end else begin
            word_strobe <= 1'b0;
            phase       <= phase + 3'd1;

            case (align_state)
                SEARCH: if (|idle_hit) begin
                    offset      <= first_hit;
                    phase       <= 3'd1;
                    idle_count  <= 2'd1;
                    align_state <= TRACK;
                end

                TRACK: if (at_word) begin
                    if (idle_hit[offset]) begin
                        idle_count <= idle_count + 2'd1;
                        if (idle_count == 2'd3) begin
                            align_state <= LOCK;
                            locked      <= 1'b1;
                        end
                    end else begin
                        align_state <= SEARCH;
                    end
                end

                default: if (unlock) begin
                    align_state <= SEARCH;
                    locked      <= 1'b0;
                end else if (at_word) begin
                    word_strobe <= 1'b1;
                    word        <= window;
                    word_idle   <= idle_hit[offset];
                    word_sync   <= sync_hit[offset];
                end
            endcase
        end
    end

    // ======================================================================
    // Framing, CRC and FIFO writes
    // ======================================================================

    localparam [1:0] OUTSIDE = 2'd0;
    localparam [1:0] INSIDE  = 2'd1;
    localparam [1:0] PENDING = 2'd2;

    reg [1:0]  frame_state;
    reg [11:0] index;
    reg [31:0] crc;
    reg [31:0] crc_data;
    reg [3:0]  crc_left;
    reg        crc_match;
    reg [1:0]  closing;
    reg [2:0]  errors;
    reg        frame_open;
    reg        status_written;

    wire [1:0] data_kind = (index < FIRST_SAMPLE) ? KIND_HEADER : KIND_SAMPLE;

    // The never-reset link counters take these events at the first link
    // clock edge, before the reset has cleared them.
    initial begin
        frame_done = 1'b0;
        crc_error  = 1'b0;
        lock_lost  = 1'b0;
        truncated  = 1'b0;
    end

    // The CRC takes each data word four bits a cycle over the eight cycles
    // that follow its strobe. The CRC word is compared once the last data
    // word is in, two cycles after its own strobe.
    always @(posedge clk) begin
        crc_match <= (crc == word);
        if (rst) begin
            crc      <= CRC_INIT;
            crc_left <= 4'd0;
        end else begin
            if (word_strobe && frame_state != INSIDE && word_sync)
                crc <= CRC_INIT;
            else if (crc_left != 4'd0)
                crc <= crc_nibble(crc, crc_data[31:28]);

            if (word_strobe && frame_state == INSIDE && index != CRC_INDEX) begin
                crc_data <= word;
                crc_left <= 4'd8;
            end else if (crc_left != 4'd0) begin
                crc_data <= {crc_data[27:0], 4'd0};
                crc_left <= crc_left - 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            frame_state    <= OUTSIDE;
            index          <= 12'd0;
            closing        <= 2'd0;
            errors         <= 3'd0;
            frame_open     <= 1'b0;
            status_written <= 1'b0;
            unlock         <= 1'b0;
            fifo_wr        <= 1'b0;
            fifo_data      <= 36'd0;
            frame_done     <= 1'b0;
            crc_error      <= 1'b0;
            lock_lost      <= 1'b0;
            truncated      <= 1'b0;
        end else begin
            closing    <= {closing[0], 1'b0};
            unlock     <= 1'b0;
            fifo_wr    <= 1'b0;
            frame_done <= 1'b0;
            crc_error  <= 1'b0;
            lock_lost  <= 1'b0;
            truncated  <= 1'b0;

            // Frame end
            if (closing[1]) begin
                frame_done <= 1'b1;
                crc_error  <= ~crc_match;
                if (frame_open && !status_written) begin
                    // A bad frame keeps its status until the next word
                    // shows whether the lock survived it.
                    if (crc_match) begin
                        fifo_wr   <= ~fifo_full;
                        fifo_data <= status_word(1'b1, 1'b0, 1'b0);
                    end else begin
                        frame_state <= PENDING;
                    end
                end
            end

            if (word_strobe) begin
                case (frame_state)
                    INSIDE: begin
                        index <= index + 12'd1;

                        if (index == CRC_INDEX) begin
                            closing     <= 2'b01;
                            errors      <= 3'd0;
                            frame_state <= OUTSIDE;
                        end else begin
                            if (index == 12'd0) begin
                                // First header word opens the frame, or the
                                // whole frame is dropped for want of room.
                                status_written <= 1'b0;
                                if (!fifo_afull) begin
                                    frame_open <= 1'b1;
                                    fifo_wr    <= 1'b1;
                                    fifo_data  <= {1'b1, 1'b0, KIND_HEADER, word};
                                end else begin
                                    frame_open <= 1'b0;
                                    truncated  <= 1'b1;
                                end
                            end else if (frame_open && !status_written) begin
                                // The last free word is kept for the status.
                                if (!fifo_afull) begin
                                    fifo_wr   <= 1'b1;
                                    fifo_data <= {1'b0, 1'b0, data_kind, word};
                                end else begin
                                    status_written <= 1'b1;
                                    truncated      <= 1'b1;
                                    fifo_wr        <= ~fifo_full;
                                    fifo_data      <= status_word(1'b0, 1'b1, 1'b0);
                                end
                            end
                        end
                    end

                    default: begin
                        if (word_sync || word_idle) begin
                            errors <= 3'd0;
                            if (frame_state == PENDING) begin
                                fifo_wr   <= ~fifo_full;
                                fifo_data <= status_word(1'b0, 1'b0, 1'b0);
                            end
                            if (word_sync) begin
                                frame_state <= INSIDE;
                                index       <= 12'd0;
                            end else begin
                                frame_state <= OUTSIDE;
                            end
                        end else if (errors == 3'd7) begin
                            errors      <= 3'd0;
                            unlock      <= 1'b1;
                            lock_lost   <= 1'b1;
                            frame_state <= OUTSIDE;
                            if (frame_state == PENDING) begin
                                fifo_wr   <= ~fifo_full;
                                fifo_data <= status_word(1'b0, 1'b0, 1'b1);
                            end
                        end else begin
                            errors <= errors + 3'd1;
                        end
                    end
                endcase
            end
        end
    end

endmodule

`default_nettype wire
