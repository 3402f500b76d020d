// ==========================================================================
// pulse_compressor.v   48-tap complex matched filter, one polarization
// ==========================================================================
`default_nettype none

module pulse_compressor #(
    parameter [2:0] COMP = 3'd0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire        in_zero,
    input  wire [31:0] in_sample,
    output reg         in_ready,

    output reg         out_valid,
    output reg         out_first,
    output reg  [9:0]  out_gate,
    output reg  [15:0] out_i,
    output reg  [15:0] out_q,

    input  wire        cfg_we,
    input  wire [15:0] cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    // Shared bus: taps and registers use the low 18 bits only
    input  wire [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire [5:0]  status_ctrl,
    output wire [15:0] status_state,
    output wire [31:0] status_sat
);

    localparam [15:0] REG_CTRL     = 16'h0140 + {11'd0, COMP, 2'b00};
    localparam [15:0] REG_STATE    = REG_CTRL + 16'd1;
    localparam [15:0] REG_SAT      = REG_CTRL + 16'd2;
    localparam [5:0]  LAST_TAP     = 6'd47;
    localparam [5:0]  LAST_READ    = 6'd48;
    localparam [10:0] BUFFER_LIMIT = 11'd504;
    localparam [9:0]  LAST_PAIR    = 10'd1022;
    localparam [9:0]  TAIL_PAIR    = 10'd976;

    // ======================================================================
    // Configuration registers
    // ======================================================================

    reg         ctrl_bank;
    reg  [4:0]  ctrl_shift;
    reg         active_bank;
    reg  [4:0]  active_shift;
    reg  [9:0]  high_water;
    reg  [31:0] sat_count;
    reg         sat_event;

    wire ctrl_write  = cfg_we && (cfg_addr == REG_CTRL);
    wire state_write = cfg_we && (cfg_addr == REG_STATE);
    wire sat_write   = cfg_we && (cfg_addr == REG_SAT);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ctrl_bank  <= 1'b0;
            ctrl_shift <= 5'd0;
        end else if (ctrl_write) begin
            ctrl_bank  <= cfg_wdata[0];
            ctrl_shift <= cfg_wdata[12:8];
        end
    end

    // Clear wins over a count in the same cycle
    always @(posedge clk or posedge rst) begin
        if (rst)
            sat_count <= 32'd0;
        else if (sat_write)
            sat_count <= 32'd0;
        else if (sat_event && !(&sat_count))
            sat_count <= sat_count + 32'd1;
    end

    // The read multiplexer is in the beam front, which keeps its own copies
    assign status_ctrl  = {ctrl_shift, ctrl_bank};
    assign status_state = {high_water, active_shift, active_bank};
    assign status_sat   = sat_count;

    // ======================================================================
    // Coefficient memory (two banks of 64 words, 48 used)
    // ======================================================================

    reg         coef_we_re;
    reg         coef_we_im;
    reg  [6:0]  coef_waddr;
    reg  [17:0] coef_wdata;
    reg  [35:0] coef_mem [0:127];
    reg  [35:0] coef_rd;

    wire coef_hit = cfg_we && (cfg_addr[15:11] == 5'b00010) &&
                    (cfg_addr[10:8] == COMP) && (cfg_addr[6:1] <= LAST_TAP);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            coef_we_re <= 1'b0;
            coef_we_im <= 1'b0;
        end else begin
            coef_we_re <= coef_hit && !cfg_addr[0];
            coef_we_im <= coef_hit &&  cfg_addr[0];
        end
    end

    always @(posedge clk) begin
        coef_waddr <= cfg_addr[7:1];
        coef_wdata <= cfg_wdata[17:0];
    end

    integer init_index;
    initial begin
        for (init_index = 0; init_index < 128; init_index = init_index + 1)
            coef_mem[init_index] = 36'd0;
    end

    always @(posedge clk) begin
        if (coef_we_re)
            coef_mem[coef_waddr][17:0] <= coef_wdata;
        if (coef_we_im)
            coef_mem[coef_waddr][35:18] <= coef_wdata;
    end

    // ======================================================================
    // Input buffer and its fill level
    // ======================================================================

    // The parser's pairs are registered here before any use
    reg         in_valid_q;
    reg         in_zero_q;
    reg  [31:0] in_sample_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_valid_q <= 1'b0;
            in_zero_q  <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
            in_zero_q  <= in_zero;
        end

    always @(posedge clk)
        in_sample_q <= in_sample;

    // No read-during-write bypass: the stall keeps the writes at most 505
    // samples ahead of the oldest one held, so a used read never meets one
    (* no_rw_check *)
    reg  [31:0] sample_mem [0:511];
    reg  [31:0] sample_rd;
    reg  [10:0] write_count;
    reg         pulse_start;
    reg  [10:0] base;
    reg         zero_pending;
    reg         bank_pending;
    reg  [4:0]  shift_pending;

    wire [9:0]  occupancy = write_count[9:0] - base[9:0];

    always @(posedge clk) begin
        if (in_valid_q)
            sample_mem[write_count[8:0]] <= in_sample_q;
    end

    // Bank and shift are sampled with gate 0 of a pulse of index 0. The
    // gate 0 flag is kept as a register, so that the load enable does not
    // carry the write count compare.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_count   <= 11'd0;
            pulse_start   <= 1'b1;
            zero_pending  <= 1'b0;
            bank_pending  <= 1'b0;
            shift_pending <= 5'd0;
        end else if (in_valid_q) begin
            write_count <= write_count + 11'd1;
            pulse_start <= (write_count[9:0] == 10'd1023);
            if (pulse_start) begin
                zero_pending <= in_zero_q;
                if (in_zero_q) begin
                    bank_pending  <= ctrl_bank;
                    shift_pending <= ctrl_shift;
                end
            end
        end
    end

    // ======================================================================
    // Pass sequencer
    // ======================================================================

    // A pass reads samples g to g+48 and taps 0 to 47 for gates g and g+1.
    // The next pass is checked two cycles ahead (need, can_start), which is
    // safe because a pass lasts 50 cycles and the written count only grows.
    reg         busy;
    reg  [5:0]  tap;
    reg  [10:0] read_index;
    reg  [9:0]  next_gate;
    reg         next_parity;
    reg  [10:0] need;
    reg         can_start;
    reg  [9:0]  pass_gate;
    reg  [9:0]  end_gate;
    reg  [4:0]  end_shift;

    wire        start   = !busy && can_start;
    wire [10:0] written = write_count - {next_parity, 10'd0};

    // Ready is formed from the fill level of the next cycle, because the
    // input register delays every write by one cycle and the parser
    // registers ready once more. The parser thus sees the same level, in its
    // own cycle, as without the input register.
    // Both bases are compared at once, and the write and the start only
    // pick a result.
    wire [10:0] fill_keep  = write_count - base;
    wire [10:0] fill_start = write_count - {next_parity, next_gate};
    wire        keep_ok    = in_valid_q ? (fill_keep < BUFFER_LIMIT - 11'd1) : (fill_keep < BUFFER_LIMIT);
    wire        start_ok   = in_valid_q ? (fill_start < BUFFER_LIMIT - 11'd1) : (fill_start < BUFFER_LIMIT);

    // The high-water mark follows a registered copy of the occupancy, so
    // that the subtraction and the compare are not one carry path. The mark
    // lags the level by a cycle, and after a clear it can take the level of
    // the clearing cycle.
    reg  [9:0]  occupancy_q;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_ready    <= 1'b0;
            occupancy_q <= 10'd0;
            high_water  <= 10'd0;
        end else begin
            in_ready    <= start ? start_ok : keep_ok;
            occupancy_q <= occupancy;
            if (state_write)
                high_water <= 10'd0;
            else if (occupancy_q > high_water)
                high_water <= occupancy_q;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            need      <= 11'd49;
            can_start <= 1'b0;
        end else begin
            need      <= (next_gate >= TAIL_PAIR) ? 11'd1024 : {1'b0, next_gate} + 11'd49;
            can_start <= (written >= need);
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy         <= 1'b0;
            tap          <= 6'd0;
            read_index   <= 11'd0;
            next_gate    <= 10'd0;
            next_parity  <= 1'b0;
            base         <= 11'd0;
            pass_gate    <= 10'd0;
            end_gate     <= 10'd0;
            end_shift    <= 5'd0;
            active_bank  <= 1'b0;
            active_shift <= 5'd0;
        end else if (start) begin
            busy       <= 1'b1;
            tap        <= 6'd0;
            read_index <= {1'b0, next_gate};
            base       <= {next_parity, next_gate};
            pass_gate  <= next_gate;
            if (next_gate == 10'd0 && zero_pending) begin
                active_bank  <= bank_pending;
                active_shift <= shift_pending;
            end
            if (next_gate == LAST_PAIR) begin
                next_gate   <= 10'd0;
                next_parity <= ~next_parity;
            end else begin
                next_gate <= next_gate + 10'd2;
            end
        end else if (busy) begin
            tap        <= tap + 6'd1;
            read_index <= read_index + 11'd1;
            if (tap == LAST_READ) begin
                busy      <= 1'b0;
                end_gate  <= pass_gate;
                end_shift <= active_shift;
            end
        end
    end

    always @(posedge clk) begin
        sample_rd <= sample_mem[read_index[8:0]];
        coef_rd   <= coef_mem[{active_bank, tap}];
    end

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    // Read-during-write check of the input buffer, which is inferred without
    // a bypass. A read is used while busy unless it lies past the pulse end.
    always @(posedge clk)
        if (checks_on && in_valid_q && busy && !read_index[10] && write_count[8:0] == read_index[8:0])
            $display("ERROR: %m: input buffer word %0d read and written in one cycle", read_index[8:0]);
`endif

    // ======================================================================
    // Tap pipeline control
    // ======================================================================

    reg  [6:1] stage_valid;
    reg  [6:1] stage_first;
    reg  [7:1] stage_last;
    reg        read_zero;
    reg        read_coef;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid <= 6'd0;
            stage_first <= 6'd0;
            stage_last  <= 7'd0;
            read_zero   <= 1'b0;
            read_coef   <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[5:1], busy};
            stage_first <= {stage_first[5:1], busy && (tap == 6'd0)};
            stage_last  <= {stage_last[6:1],  busy && (tap == LAST_READ)};
            read_zero   <= read_index[10];
            read_coef   <= (tap != LAST_READ);
        end
    end

    // ======================================================================
    // Multiplier operands
    // ======================================================================

    // Output A (gate g) takes tap j with sample g+j, output B (gate g+1)
    // takes tap j-1 with the same sample. Masks act as synchronous clears.
    reg  [31:0] sample_reg;
    reg  [35:0] coef_a;
    reg  [35:0] coef_b;

    always @(posedge clk) begin
        if (read_zero)
            sample_reg <= 32'd0;
        else
            sample_reg <= sample_rd;

        if (!read_coef)
            coef_a <= 36'd0;
        else
            coef_a <= coef_rd;

        if (stage_first[1])
            coef_b <= 36'd0;
        else
            coef_b <= coef_a;
    end

    wire signed [15:0] x_i = sample_reg[31:16];
    wire signed [15:0] x_q = sample_reg[15:0];

    // ======================================================================
    // Products and complex addends
    // ======================================================================

    wire [4*35-1:0] addends;

    // Each product is taken in its MULT18X18D's own input and output
    // registers on clock 0, which keeps the operand and product stages of
    // the pipeline and leaves no path between a multiplier and the fabric
    // without a register at the multiplier. Terms 0 to 3 are the products
    // rr, ii, ri and ir. The registers have no reset, like the rest of the
    // data path, because every pass starts its sums afresh.
    genvar output_index;
    genvar term;
    generate
        for (output_index = 0; output_index < 2; output_index = output_index + 1) begin : product
            wire [35:0]  coef = (output_index == 0) ? coef_a : coef_b;
            wire [4*34-1:0] products;

            for (term = 0; term < 4; term = term + 1) begin : term_block
                wire [17:0] coef_part   = (term == 1 || term == 3) ? coef[35:18] : coef[17:0];
                wire [15:0] sample_part = (term == 0 || term == 3) ? x_i : x_q;
                wire [17:0] a = coef_part;
                wire [17:0] b = {{2{sample_part[15]}}, sample_part};
                /* verilator lint_off UNUSEDSIGNAL */
                // A signed 18 by 16 bit product needs 34 of the 36 bits
                wire [35:0] p;
                /* verilator lint_on UNUSEDSIGNAL */

                /* verilator lint_off PINMISSING */
                MULT18X18D #(
                    .REG_INPUTA_CLK ("CLK0"),
                    .REG_INPUTA_CE  ("CE0"),
                    .REG_INPUTA_RST ("RST0"),
                    .REG_INPUTB_CLK ("CLK0"),
                    .REG_INPUTB_CE  ("CE0"),
                    .REG_INPUTB_RST ("RST0"),
                    .REG_OUTPUT_CLK ("CLK0"),
                    .REG_OUTPUT_CE  ("CE0"),
                    .REG_OUTPUT_RST ("RST0"),
                    .RESETMODE      ("SYNC")
                ) multiplier (
                    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]),
                    .A11(a[11]), .A10(a[10]), .A9(a[9]),   .A8(a[8]),   .A7(a[7]),   .A6(a[6]),
                    .A5(a[5]),   .A4(a[4]),   .A3(a[3]),   .A2(a[2]),   .A1(a[1]),   .A0(a[0]),
                    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]),
                    .B11(b[11]), .B10(b[10]), .B9(b[9]),   .B8(b[8]),   .B7(b[7]),   .B6(b[6]),
                    .B5(b[5]),   .B4(b[4]),   .B3(b[3]),   .B2(b[2]),   .B1(b[1]),   .B0(b[0]),
                    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
                    .C11(1'b0), .C10(1'b0), .C9(1'b0),  .C8(1'b0),  .C7(1'b0),  .C6(1'b0),
                    .C5(1'b0),  .C4(1'b0),  .C3(1'b0),  .C2(1'b0),  .C1(1'b0),  .C0(1'b0),
                    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
                    .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
                    .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]),
                    .P29(p[29]), .P28(p[28]), .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]),
                    .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]), .P19(p[19]), .P18(p[18]),
                    .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
                    .P11(p[11]), .P10(p[10]), .P9(p[9]),   .P8(p[8]),   .P7(p[7]),   .P6(p[6]),
                    .P5(p[5]),   .P4(p[4]),   .P3(p[3]),   .P2(p[2]),   .P1(p[1]),   .P0(p[0])
                );
                /* verilator lint_on PINMISSING */

                assign products[term*34 +: 34] = p[33:0];
            end

            wire signed [33:0] p_rr = products[0*34 +: 34];
            wire signed [33:0] p_ii = products[1*34 +: 34];
            wire signed [33:0] p_ri = products[2*34 +: 34];
            wire signed [33:0] p_ir = products[3*34 +: 34];
            reg  signed [34:0] add_re;
            reg  signed [34:0] add_im;

            always @(posedge clk) begin
                add_re <= p_rr - p_ii;
                add_im <= p_ri + p_ir;
            end

            assign addends[(2*output_index)*35   +: 35] = add_re;
            assign addends[(2*output_index+1)*35 +: 35] = add_im;
        end
    endgenerate

    // ======================================================================
    // Split accumulators
    // ======================================================================

    // Each 42-bit sum is kept as two 21-bit halves. The low carry is
    // registered and enters the high half one cycle later as its carry-in.
    wire [4*42-1:0] sums;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : accumulate
            wire [34:0] addend = addends[lane*35 +: 35];
            reg  [20:0] acc_lo;
            reg         carry;
            reg  [20:0] addend_hi;
            reg  [20:0] acc_hi;

            wire [20:0] lo_in  = stage_first[5] ? 21'd0 : acc_lo;
            wire [21:0] lo_sum = {1'b0, lo_in} + {1'b0, addend[20:0]};
            wire [20:0] hi_in  = stage_first[6] ? 21'd0 : acc_hi;
            /* verilator lint_off UNUSEDSIGNAL */
            // Bit 0 only turns the registered carry into a carry-in
            wire [21:0] hi_sum = {hi_in, 1'b1} + {addend_hi, carry};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                if (stage_valid[5]) begin
                    acc_lo    <= lo_sum[20:0];
                    carry     <= lo_sum[21];
                    addend_hi <= {{7{addend[34]}}, addend[34:21]};
                end
                if (stage_valid[6])
                    acc_hi <= hi_sum[21:1];
            end

            assign sums[lane*42 +: 42] = {acc_hi, acc_lo};
        end
    endgenerate

    // ======================================================================
    // Rounding and saturation, one part a cycle
    // ======================================================================

    reg  [4*42-1:0] result;
    reg  [2:0]      round_left;
    reg  [1:0]      round_index;

    always @(posedge clk) begin
        if (stage_last[7])
            result <= sums;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            round_left  <= 3'd0;
            round_index <= 2'd0;
        end else if (stage_last[7]) begin
            round_left  <= 3'd4;
            round_index <= 2'd0;
        end else if (round_left != 3'd0) begin
            round_left  <= round_left - 3'd1;
            round_index <= round_index + 2'd1;
        end
    end

    // Shifting {sum, 0} right by s and adding one when s > 0 gives twice the
    // rounded result, so the add stays narrow and s = 0 needs no case.
    reg  [4:1]  round_valid;
    reg  [1:0]  round_tag1;
    reg  [1:0]  round_tag2;
    reg  [1:0]  round_tag3;
    reg  [1:0]  round_tag4;
    reg  [41:0] round_sum;
    reg  [42:0] round_coarse;
    reg  [42:0] round_fine;
    /* verilator lint_off UNUSEDSIGNAL */
    // Bit 0 is the half that the final halving drops
    reg  [18:0] round_low;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         round_hi_zero;
    reg         round_hi_ones;
    reg         round_sign;

    wire        round_bit  = (end_shift != 5'd0);
    wire        low_carry  = round_low[18];
    wire        in_range   = low_carry ? round_hi_ones :
                             ((round_hi_zero && round_low[17:16] == 2'b00) ||
                              (round_hi_ones && round_low[17:16] == 2'b11));
    wire [15:0] round_out  = in_range   ? round_low[16:1] :
                             round_sign ? 16'h8000 : 16'h7FFF;

    always @(posedge clk or posedge rst) begin
        if (rst)
            round_valid <= 4'd0;
        else
            round_valid <= {round_valid[3:1], round_left != 3'd0};
    end

    always @(posedge clk) begin
        round_sum    <= result[round_index*42 +: 42];
        round_tag1   <= round_index;
        round_coarse <= $signed({round_sum, 1'b0}) >>> {end_shift[4:3], 3'b000};
        round_tag2   <= round_tag1;
        round_fine   <= $signed(round_coarse) >>> end_shift[2:0];
        round_tag3   <= round_tag2;
        round_low    <= {1'b0, round_fine[17:0]} + {18'd0, round_bit};
        round_hi_zero <= ~|round_fine[42:18];
        round_hi_ones <=  &round_fine[42:18];
        round_sign   <= round_fine[42];
        round_tag4   <= round_tag3;
    end

    // ======================================================================
    // Output pacing
    // ======================================================================

    // Gate g leaves when its imaginary part is rounded, gate g+1 exactly
    // 25 cycles later, so the stream runs at one gate every 25 cycles.
    reg  [15:0] a_i;
    reg  [15:0] b_i;
    reg  [15:0] b_q;
    reg         b_pending;
    reg  [4:0]  b_wait;

    always @(posedge clk) begin
        if (round_valid[4] && round_tag4 == 2'd0)
            a_i <= round_out;
        if (round_valid[4] && round_tag4 == 2'd2)
            b_i <= round_out;
        if (round_valid[4] && round_tag4 == 2'd3)
            b_q <= round_out;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_gate  <= 10'd0;
            out_i     <= 16'd0;
            out_q     <= 16'd0;
            b_pending <= 1'b0;
            b_wait    <= 5'd0;
            sat_event <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            sat_event <= round_valid[4] && !in_range;
            if (round_valid[4] && round_tag4 == 2'd1) begin
                out_valid <= 1'b1;
                out_first <= (end_gate == 10'd0);
                out_gate  <= end_gate;
                out_i     <= a_i;
                out_q     <= round_out;
                b_pending <= 1'b1;
                b_wait    <= 5'd24;
            end else if (b_pending) begin
                if (b_wait == 5'd0) begin
                    out_valid <= 1'b1;
                    out_first <= 1'b0;
                    out_gate  <= {end_gate[9:1], 1'b1};
                    out_i     <= b_i;
                    out_q     <= b_q;
                    b_pending <= 1'b0;
                end else begin
                    b_wait <= b_wait - 5'd1;
                end
            end
        end
    end

endmodule

`default_nettype wire
