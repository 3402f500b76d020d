// ==========================================================================
// frame_parser.v   Link FIFO frame parser for one beam
// ==========================================================================
`default_nettype none

module frame_parser (
    input  wire        clk,
    input  wire        rst,

    input  wire        word_valid,
    input  wire [35:0] word_data,
    input  wire        word_mark,
    input  wire        word_flush,
    output reg         word_credit,
    output reg         link_reset,

    input  wire        ready_h,
    input  wire        ready_v,
    output reg         smp_valid,
    output reg         smp_zero,
    output reg  [31:0] smp_h,
    output reg  [31:0] smp_v,

    output reg         hdr_valid,
    output reg  [15:0] hdr_sweep,
    output reg  [15:0] hdr_radial,
    output reg  [7:0]  hdr_beam,
    output reg  [7:0]  hdr_flags,
    output reg  [7:0]  hdr_pulse,
    output reg  [7:0]  hdr_n,
    output reg  [15:0] hdr_gates,
    output reg  [15:0] hdr_az,
    output reg  [15:0] hdr_el,
    output reg  [7:0]  hdr_elev_idx,

    output reg         end_valid,
    output reg         end_good,
    output reg  [2:0]  end_status
);

    localparam [1:0] KIND_HEADER = 2'd0,
                     KIND_SAMPLE = 2'd1,
                     KIND_STATUS = 2'd2;

    localparam [2:0] TRUNCATED = 3'b010,
                     LOCK_LOST = 3'b100;

    localparam [10:0] PAIRS = 11'd1024;

    // Word class bits, decoded once as a word enters the queue. A SOF word
    // belongs to no other class, because it never continues a frame.
    localparam SOF = 0, OPEN = 1, HEADER = 2, SAMPLE = 3, STATUS = 4, GOOD = 5;

    // ======================================================================
    // Link stream
    // ======================================================================

    // The link side sends words and reset marks as they leave the link
    // FIFO, up to BUFFER entries ahead, and gets a credit back for each
    // entry taken out here. The buffer below stands in for the FIFO port
    // of the queue, three cycles later than the FIFO itself: it shows a
    // word while it holds one, a mark for one cycle, and nothing during a
    // flush, which discards the words it holds as the FIFO reset would.
    localparam BUFFER = 8;

    reg         in_valid;
    reg  [35:0] in_data;
    reg         in_mark;
    reg         in_flush;
    reg         flush_late;
    reg         ready_h_in;
    reg         ready_v_in;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_valid   <= 1'b0;
            in_mark    <= 1'b0;
            in_flush   <= 1'b0;
            flush_late <= 1'b0;
            ready_h_in <= 1'b0;
            ready_v_in <= 1'b0;
        end else begin
            in_valid   <= word_valid;
            in_mark    <= word_mark;
            in_flush   <= word_flush;
            flush_late <= in_flush;
            ready_h_in <= ready_h;
            ready_v_in <= ready_v;
        end
    end

    always @(posedge clk)
        in_data <= word_data;

    wire smp_ready = ready_h_in && ready_v_in;

    reg  [36:0] buffer_mem [0:BUFFER-1];
    reg  [3:0]  buffer_wp;
    reg  [3:0]  buffer_rp;

    wire        buffer_any  = (buffer_wp != buffer_rp);
    wire [36:0] buffer_head = buffer_mem[buffer_rp[2:0]];
    wire        buffer_mark = buffer_any && buffer_head[36] && !flush_late;

    wire        fifo_rd;
    wire [35:0] fifo_data       = buffer_head[35:0];
    wire        fifo_empty      = !buffer_any || buffer_head[36] || flush_late;
    wire        link_reset_seen = flush_late || buffer_mark;

    always @(posedge clk)
        if (in_valid)
            buffer_mem[buffer_wp[2:0]] <= {in_mark, in_data};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            buffer_wp   <= 4'd0;
            buffer_rp   <= 4'd0;
            word_credit <= 1'b0;
            link_reset  <= 1'b0;
        end else begin
            if (flush_late) begin
                buffer_wp <= 4'd0;
                buffer_rp <= 4'd0;
            end else begin
                if (in_valid)
                    buffer_wp <= buffer_wp + 4'd1;
                if (fifo_rd || buffer_mark)
                    buffer_rp <= buffer_rp + 4'd1;
            end
            word_credit <= !flush_late && (fifo_rd || buffer_mark);
            link_reset  <= link_reset_seen;
        end
    end

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    always @(posedge clk)
        if (checks_on && in_valid && !flush_late && (buffer_wp - buffer_rp) == BUFFER)
            $display("ERROR: %m: link stream entry arrived with the buffer full");
`endif

    // ======================================================================
    // Word queue
    // ======================================================================

    // The FIFO shows its head word while not empty and fifo_rd pops it. Two
    // queue words keep fifo_rd a function of registers only. New words are
    // held off while a link reset waits behind the queued words.
    reg  [31:0] queue_head;
    reg  [31:0] queue_tail;
    reg  [5:0]  head_class;
    reg  [5:0]  tail_class;
    reg         head_valid;
    reg         tail_valid;
    reg         take;
    reg         reset_pending;

    wire       fifo_sof    = fifo_data[35];
    wire       fifo_header = !fifo_data[34] && (fifo_data[33:32] == KIND_HEADER);
    wire [5:0] fifo_class;

    assign fifo_class[SOF]    = fifo_sof;
    assign fifo_class[OPEN]   = fifo_sof && fifo_header;
    assign fifo_class[HEADER] = !fifo_sof && fifo_header;
    assign fifo_class[SAMPLE] = !fifo_sof && !fifo_data[34] && (fifo_data[33:32] == KIND_SAMPLE);
    assign fifo_class[STATUS] = !fifo_sof && fifo_data[34] && (fifo_data[33:32] == KIND_STATUS);
    assign fifo_class[GOOD]   = fifo_data[0] && !fifo_data[1] && !fifo_data[2];

    assign fifo_rd = !rst && !fifo_empty && !tail_valid && !reset_pending;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= tail_valid || fifo_rd || (head_valid && !take);
            tail_valid <= !take && (tail_valid || (fifo_rd && head_valid));
        end
    end

    // The head reloads whenever it is taken or empty, from the tail if that
    // holds a word and from the FIFO otherwise
    always @(posedge clk) begin
        if (take || !head_valid) begin
            queue_head <= tail_valid ? queue_tail : fifo_data[31:0];
            head_class <= tail_valid ? tail_class : fifo_class;
        end
        if (!tail_valid) begin
            queue_tail <= fifo_data[31:0];
            tail_class <= fifo_class;
        end
    end

    wire        head_sof    = head_class[SOF];
    wire        head_open   = head_class[OPEN];
    wire        head_header = head_class[HEADER];
    wire        head_sample = head_class[SAMPLE];
    wire        head_status = head_class[STATUS];
    wire [31:0] head_word   = queue_head;

    // ======================================================================
    // Frame state
    // ======================================================================

    // One flag per state, so that every decision reads its state from a
    // single register
    reg st_hunt;
    reg st_frame;
    reg st_header;
    reg st_sample;
    reg st_status;
    reg st_late_hdr;
    reg st_verdict;
    reg st_fill;

    reg  [2:0]  header_index;
    reg         header_sent;
    reg         phase_v;
    reg  [10:0] pair_count;
    reg         last_pair;
    reg  [2:0]  abandon_code;
    reg  [2:0]  abandon_status;
    reg         abandon;
    reg         link_reset_last;

    wire reset_service = reset_pending && !head_valid;
    wire expected      = (st_header && head_header) || (st_sample && head_sample)
                      || (st_status && head_status);

    // A SOF inside a frame is left in the queue to open the next frame. A
    // V word waits for the compressors, and phase_v is set only while
    // st_sample is.
    always @(*) begin
        take         = head_valid && (st_hunt || (st_frame && !head_sof
                                                  && !(phase_v && head_sample && !smp_ready)));
        abandon      = st_frame && (reset_service || (head_valid && !expected));
        abandon_code = reset_service ? LOCK_LOST :
                       head_status   ? (head_word[2:0] | TRUNCATED) : TRUNCATED;
    end

    // The frame in flight when the queue has drained is the one the link
    // reset cut
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_reset_last <= 1'b0;
            reset_pending   <= 1'b0;
        end else begin
            link_reset_last <= link_reset_seen;
            if (link_reset_seen && !link_reset_last)
                reset_pending <= 1'b1;
            else if (reset_service)
                reset_pending <= 1'b0;
        end
    end

    wire open_frame  = st_hunt && head_valid && head_open;
    wire next_field  = st_header && head_valid && head_header;
    wire take_sample = st_sample && head_valid && head_sample && (!phase_v || smp_ready);
    wire pair_done   = take_sample && phase_v;
    wire take_status = st_status && head_valid && head_status;
    wire pair_step   = pair_done || (st_fill && smp_ready);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            st_hunt        <= 1'b1;
            st_frame       <= 1'b0;
            st_header      <= 1'b0;
            st_sample      <= 1'b0;
            st_status      <= 1'b0;
            st_late_hdr    <= 1'b0;
            st_verdict     <= 1'b0;
            st_fill        <= 1'b0;
            header_index   <= 3'd0;
            header_sent    <= 1'b0;
            phase_v        <= 1'b0;
            pair_count     <= 11'd0;
            last_pair      <= 1'b0;
            abandon_status <= 3'd0;
            hdr_valid      <= 1'b0;
            end_valid      <= 1'b0;
            end_good       <= 1'b0;
            end_status     <= 3'd0;
            smp_valid      <= 1'b0;
        end else begin
            hdr_valid <= 1'b0;
            end_valid <= 1'b0;
            smp_valid <= 1'b0;

            // Abandon
            if (abandon) begin
                abandon_status <= abandon_code;
                phase_v        <= 1'b0;
                st_frame       <= 1'b0;
                st_header      <= 1'b0;
                st_sample      <= 1'b0;
                st_status      <= 1'b0;
                st_late_hdr    <= !header_sent;
                st_verdict     <= header_sent;
            end

            // Open
            if (open_frame) begin
                st_hunt      <= 1'b0;
                st_frame     <= 1'b1;
                st_header    <= 1'b1;
                header_index <= 3'd1;
                header_sent  <= 1'b0;
                phase_v      <= 1'b0;
                pair_count   <= 11'd0;
                last_pair    <= 1'b0;
            end

            // Header words
            if (next_field) begin
                header_index <= header_index + 3'd1;
                if (header_index == 3'd7) begin
                    hdr_valid   <= 1'b1;
                    header_sent <= 1'b1;
                    st_header   <= 1'b0;
                    st_sample   <= 1'b1;
                end
            end

            // Sample words
            if (take_sample)
                phase_v <= !phase_v;

            // Received and zero pairs
            if (pair_step) begin
                smp_valid  <= 1'b1;
                pair_count <= pair_count + 11'd1;
                last_pair  <= (pair_count == PAIRS - 11'd2);
                if (last_pair) begin
                    st_sample <= 1'b0;
                    st_status <= !st_fill;
                    st_fill   <= 1'b0;
                    st_hunt   <= st_fill;
                end
            end

            // Status word
            if (take_status) begin
                end_valid  <= 1'b1;
                end_good   <= head_class[GOOD];
                end_status <= head_word[2:0];
                st_frame   <= 1'b0;
                st_status  <= 1'b0;
                st_hunt    <= 1'b1;
            end

            // Header of a frame abandoned before H7
            if (st_late_hdr) begin
                hdr_valid   <= 1'b1;
                header_sent <= 1'b1;
                st_late_hdr <= 1'b0;
                st_verdict  <= 1'b1;
            end

            // Verdict of an abandoned frame
            if (st_verdict) begin
                end_valid  <= 1'b1;
                end_good   <= 1'b0;
                end_status <= abandon_status;
                st_verdict <= 1'b0;
                st_hunt    <= pair_count[10];
                st_fill    <= !pair_count[10];
            end
        end
    end

    // ======================================================================
    // Header fields and sample pairs
    // ======================================================================

    // Every taken word is kept for a cycle. The header fields are loaded
    // from this copy one cycle after their word, by strobes that are
    // registers, so the wide field enables stay off the queue decisions.
    // H7 follows H4 by three words, so hdr_valid still finds every field.
    reg [31:0] taken_word;
    reg        open_strobe;
    reg [4:1]  field_strobe;
    reg        pulse_zero;

    always @(posedge clk)
        if (take)
            taken_word <= head_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            open_strobe  <= 1'b0;
            field_strobe <= 4'd0;
        end else begin
            open_strobe     <= open_frame;
            field_strobe[1] <= next_field && (header_index == 3'd1);
            field_strobe[2] <= next_field && (header_index == 3'd2);
            field_strobe[3] <= next_field && (header_index == 3'd3);
            field_strobe[4] <= next_field && (header_index == 3'd4);
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hdr_sweep    <= 16'd0;
            hdr_radial   <= 16'd0;
            hdr_beam     <= 8'd0;
            hdr_flags    <= 8'd0;
            hdr_pulse    <= 8'd0;
            hdr_n        <= 8'd0;
            hdr_gates    <= 16'd0;
            hdr_az       <= 16'd0;
            hdr_el       <= 16'd0;
            hdr_elev_idx <= 8'd0;
            pulse_zero   <= 1'b0;
        end else if (open_strobe) begin
            hdr_sweep    <= taken_word[31:16];
            hdr_radial   <= taken_word[15:0];
            hdr_beam     <= 8'd0;
            hdr_flags    <= 8'd0;
            hdr_pulse    <= 8'd0;
            hdr_n        <= 8'd0;
            hdr_gates    <= 16'd0;
            hdr_az       <= 16'd0;
            hdr_el       <= 16'd0;
            hdr_elev_idx <= 8'd0;
            pulse_zero   <= 1'b0;
        end else begin
            if (field_strobe[1]) begin
                hdr_beam   <= taken_word[31:24];
                hdr_flags  <= taken_word[23:16];
                hdr_pulse  <= taken_word[15:8];
                hdr_n      <= taken_word[7:0];
                pulse_zero <= (taken_word[15:8] == 8'd0);
            end
            if (field_strobe[2])
                hdr_gates <= taken_word[31:16];
            if (field_strobe[3]) begin
                hdr_az <= taken_word[31:16];
                hdr_el <= taken_word[15:0];
            end
            if (field_strobe[4])
                hdr_elev_idx <= taken_word[7:0];
        end
    end

    // Gates cut off by an abandon are sent as zero pairs, a half-received
    // pair included. The H word of a pair is the word taken before its V.
    always @(posedge clk) begin
        if (st_fill) begin
            smp_h <= 32'd0;
            smp_v <= 32'd0;
        end else if (pair_done) begin
            smp_h <= taken_word;
            smp_v <= head_word;
        end
        smp_zero <= pulse_zero;
    end

endmodule

`default_nettype wire
