// ==========================================================================
// we_range.v   Window engine range sums and descriptor store
// ==========================================================================

`default_nettype none

module we_range #(
    parameter UPGRADE = 0
) (
    input  wire         clk,
    input  wire         rst,

    // beat 0: descriptor of a new stream
    input  wire         desc_we,
    input  wire [1:0]   desc_beam,
    input  wire [2:0]   desc_slot,
    input  wire [89:0]  desc_in,

    // beat 2 and 3: old columns of the op that enters beat 3
    input  wire [1:0]   beam2,
    input  wire [10:0]  gate2,
    input  wire [1:0]   beam3,
    input  wire [10:0]  gate3,

    // beat 4: column of the op in beat 4
    input  wire         valid4,
    input  wire [1:0]   beam4,
    input  wire [3:0]   gate4,
    input  wire [2:0]   col_n,
    input  wire [9:0]   col_d1,
    input  wire [16:0]  col_d2,
    input  wire [10:0]  col_p1,
    input  wire [18:0]  col_p2,
    // Field upgrade only
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]   col_h1,
    input  wire [14:0]  col_h2,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [18:0]  col_t,
    input  wire [2:0]   col_nt,
    input  wire [2:0]   col_ss,
    input  wire [2:0]   col_ns,

    // beat 6: descriptor of the centre radial
    input  wire [1:0]   beam6,
    input  wire [2:0]   slot6,
    output reg  [89:0]  desc_out,

    // range sums, valid from phase 2 of beat 4 to phase 1 of beat 5
    output reg  [5:0]   sum_n,
    output reg  [12:0]  sum_d1,
    output reg  [19:0]  sum_d2,
    output reg  [13:0]  sum_p1,
    output reg  [21:0]  sum_p2,
    output wire [11:0]  sum_h1,
    output wire [17:0]  sum_h2,
    output reg  [21:0]  sum_t,
    output reg  [5:0]   sum_nt,
    output reg  [5:0]   sum_ss,
    output reg  [5:0]   sum_ns
);

    // Own copy of the beat phase, which keeps the fan-out of each counter
    // small. Every copy leaves reset in the same cycle.
    reg [1:0] phase;

    always @(posedge clk or posedge rst)
        if (rst)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;

    // ======================================================================
    // Column history and descriptors in one block RAM row
    // ======================================================================

    // Column word: n d1 d2 p1 p2 t nt ss ns in bits 87:0, and in the
    // upgrade h1 h2 in bits 113:90, clear of the descriptor so that a
    // descriptor write needs no select on them.
    localparam WORD_BITS = (UPGRADE != 0) ? 114 : 90;

    // Word 0x1FF is never written and reads as zero, which stands in for
    // the columns before gate 0 of a stream.
    localparam [8:0] ZERO_WORD = 9'h1FF;

    (* no_rw_check *)
    reg [WORD_BITS-1:0] mem [0:511];

    integer w;
    initial
        for (w = 0; w < 512; w = w + 1)
            mem[w] = {WORD_BITS{1'b0}};
    reg [8:0]           raddr;
    reg [8:0]           waddr;
    reg                 wen;
    reg [WORD_BITS-1:0] wdata;
    reg [WORD_BITS-1:0] ram_q;
    reg [WORD_BITS-1:0] ram_r;

    always @(posedge clk)
        if (wen)
            mem[waddr] <= wdata;

    always @(posedge clk)
        ram_q <= mem[raddr];

    always @(posedge clk)
        ram_r <= ram_q;

    // Reads: gate g-9, g-8, g-7 of the op entering beat 3, then the
    // descriptor of the op in beat 6.
    wire [3:0] back9 = gate2[3:0] - 4'd9;
    wire [3:0] back8 = gate3[3:0] - 4'd8;
    wire [3:0] back7 = gate3[3:0] - 4'd7;

    always @(posedge clk)
        case (phase)
            2'd3:    raddr <= (gate2 >= 11'd9) ? {3'b000, beam2, back9} : ZERO_WORD;
            2'd0:    raddr <= (gate3 >= 11'd8) ? {3'b000, beam3, back8} : ZERO_WORD;
            2'd1:    raddr <= (gate3 >= 11'd7) ? {3'b000, beam3, back7} : ZERO_WORD;
            default: raddr <= {2'b01, beam6, 2'b00, slot6};
        endcase

    // Writes: column of the op in beat 4, then the descriptor of the op
    // in beat 0.
    wire [87:0] col_main = {col_ns, col_ss, col_nt, col_t, col_p2, col_p1, col_d2, col_d1, col_n};
    wire [WORD_BITS-1:0] col_word;

    generate
        if (UPGRADE != 0) begin : g_word_rho
            assign col_word = {col_h2, col_h1, 2'b00, col_main};
        end else begin : g_word
            assign col_word = {2'b00, col_main};
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            wen <= 1'b0;
        else
            wen <= (phase == 2'd0 && valid4) || (phase == 2'd1 && desc_we);

    always @(posedge clk)
        if (phase == 2'd0) begin
            waddr       <= {3'b000, beam4, gate4};
            wdata[89:0] <= col_word[89:0];
        end else begin
            waddr       <= {2'b01, desc_beam, 2'b00, desc_slot};
            wdata[89:0] <= desc_in;
        end

    generate
        if (UPGRADE != 0) begin : g_write_rho
            always @(posedge clk)
                wdata[113:90] <= col_word[113:90];
        end
    endgenerate

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    // Read-during-write check. The reads of phases 1 and 2 are columns of
    // the op in beat 3, which are used only if that op is valid in beat 4,
    // so a collision is held until valid4 of the next phase 0. A collision
    // in phase 3 or 0 fails at once.
    reg       column_clash;
    reg [8:0] clash_word;

    always @(posedge clk or posedge rst)
        if (rst)
            column_clash <= 1'b0;
        else if (phase == 2'd0) begin
            if (checks_on && column_clash && valid4) begin
                $display("ERROR: %m: word %0d read and written in one cycle", clash_word);
                $fatal(1);
            end
            column_clash <= 1'b0;
        end else if (wen && raddr == waddr) begin
            column_clash <= 1'b1;
            clash_word   <= waddr;
        end

    always @(posedge clk)
        if (checks_on && wen && raddr == waddr && (phase == 2'd3 || phase == 2'd0)) begin
            $display("ERROR: %m: word %0d read and written in one cycle", waddr);
            $fatal(1);
        end
`endif

    // ======================================================================
    // Outgoing columns
    // ======================================================================

    reg [59:0] old_col;
    reg [81:60] old_t;

    always @(posedge clk) begin
        if (phase == 2'd2)
            old_col <= ram_r[59:0];
        if (phase == 2'd3)
            old_t <= ram_r[81:60];
        if (phase == 2'd1)
            desc_out <= ram_r[89:0];
    end

    reg restart;

    always @(posedge clk)
        if (phase == 2'd3)
            restart <= (gate3 == 11'd0);

    wire [2:0]  out_n  = old_col[2:0];
    wire [9:0]  out_d1 = old_col[12:3];
    wire [16:0] out_d2 = old_col[29:13];
    wire [10:0] out_p1 = old_col[40:30];
    wire [18:0] out_p2 = old_col[59:41];
    wire [18:0] out_t  = old_t[78:60];
    wire [2:0]  out_nt = old_t[81:79];
    wire [2:0]  out_ss = ram_r[84:82];
    wire [2:0]  out_ns = ram_r[87:85];

    // ======================================================================
    // Sliding sums per beam
    // ======================================================================

    reg [5:0]  dl_n, dl_nt, dl_ss, dl_ns;
    reg [12:0] dl_d1;
    reg [19:0] dl_d2;
    reg [13:0] dl_p1;
    reg [21:0] dl_p2, dl_t;
    reg        first;
    reg        update;
    reg [1:0]  beam_d;

    always @(posedge clk)
        if (phase == 2'd0) begin
            dl_n    <= {3'd0, col_n}   - {3'd0, out_n};
            dl_d1   <= {3'd0, col_d1}  - {3'd0, out_d1};
            dl_d2   <= {3'd0, col_d2}  - {3'd0, out_d2};
            dl_p1   <= {3'd0, col_p1}  - {3'd0, out_p1};
            dl_p2   <= {3'd0, col_p2}  - {3'd0, out_p2};
            dl_t    <= {3'd0, col_t}   - {3'd0, out_t};
            dl_nt   <= {3'd0, col_nt}  - {3'd0, out_nt};
            dl_ss   <= {3'd0, col_ss}  - {3'd0, out_ss};
            dl_ns   <= {3'd0, col_ns}  - {3'd0, out_ns};
            first   <= restart;
            update  <= valid4;
            beam_d  <= beam4;
        end

    reg [5:0]  r_n   [0:3];
    reg [12:0] r_d1  [0:3];
    reg [19:0] r_d2  [0:3];
    reg [13:0] r_p1  [0:3];
    reg [21:0] r_p2  [0:3];
    reg [21:0] r_t   [0:3];
    reg [5:0]  r_nt  [0:3];
    reg [5:0]  r_ss  [0:3];
    reg [5:0]  r_ns  [0:3];

    wire [5:0]  nx_n  = (first ? 6'd0  : r_n[beam_d])  + dl_n;
    wire [12:0] nx_d1 = (first ? 13'd0 : r_d1[beam_d]) + dl_d1;
    wire [19:0] nx_d2 = (first ? 20'd0 : r_d2[beam_d]) + dl_d2;
    wire [13:0] nx_p1 = (first ? 14'd0 : r_p1[beam_d]) + dl_p1;
    wire [21:0] nx_p2 = (first ? 22'd0 : r_p2[beam_d]) + dl_p2;
    wire [21:0] nx_t  = (first ? 22'd0 : r_t[beam_d])  + dl_t;
    wire [5:0]  nx_nt = (first ? 6'd0  : r_nt[beam_d]) + dl_nt;
    wire [5:0]  nx_ss = (first ? 6'd0  : r_ss[beam_d]) + dl_ss;
    wire [5:0]  nx_ns = (first ? 6'd0  : r_ns[beam_d]) + dl_ns;

    always @(posedge clk)
        if (phase == 2'd1 && update) begin
            r_n[beam_d]  <= nx_n;
            r_d1[beam_d] <= nx_d1;
            r_d2[beam_d] <= nx_d2;
            r_p1[beam_d] <= nx_p1;
            r_p2[beam_d] <= nx_p2;
            r_t[beam_d]  <= nx_t;
            r_nt[beam_d] <= nx_nt;
            r_ss[beam_d] <= nx_ss;
            r_ns[beam_d] <= nx_ns;
        end

    always @(posedge clk)
        if (phase == 2'd1) begin
            sum_n  <= nx_n;
            sum_d1 <= nx_d1;
            sum_d2 <= nx_d2;
            sum_p1 <= nx_p1;
            sum_p2 <= nx_p2;
            sum_t  <= nx_t;
            sum_nt <= nx_nt;
            sum_ss <= nx_ss;
            sum_ns <= nx_ns;
        end

    // ======================================================================
    // rhoHV lane of the field upgrade
    // ======================================================================

    generate
        if (UPGRADE != 0) begin : g_rho
            reg  [113:90] old_rho;

            always @(posedge clk)
                if (phase == 2'd2)
                    old_rho <= ram_r[113:90];

            wire [8:0]  out_h1 = old_rho[98:90];
            wire [14:0] out_h2 = old_rho[113:99];

            reg [11:0] dl_h1;
            reg [17:0] dl_h2;
            reg [11:0] r_h1 [0:3];
            reg [17:0] r_h2 [0:3];
            reg [11:0] s_h1;
            reg [17:0] s_h2;

            always @(posedge clk)
                if (phase == 2'd0) begin
                    dl_h1 <= {3'd0, col_h1} - {3'd0, out_h1};
                    dl_h2 <= {3'd0, col_h2} - {3'd0, out_h2};
                end

            wire [11:0] nx_h1 = (first ? 12'd0 : r_h1[beam_d]) + dl_h1;
            wire [17:0] nx_h2 = (first ? 18'd0 : r_h2[beam_d]) + dl_h2;

            always @(posedge clk)
                if (phase == 2'd1 && update) begin
                    r_h1[beam_d] <= nx_h1;
                    r_h2[beam_d] <= nx_h2;
                end

            always @(posedge clk)
                if (phase == 2'd1) begin
                    s_h1 <= nx_h1;
                    s_h2 <= nx_h2;
                end

            assign sum_h1 = s_h1;
            assign sum_h2 = s_h2;
        end else begin : g_no_rho
            assign sum_h1 = 12'd0;
            assign sum_h2 = 18'd0;
        end
    endgenerate

endmodule
