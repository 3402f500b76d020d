// ==========================================================================
// fuzzy_decision.v   Membership lookup, weighted score and flag word
// ==========================================================================

`default_nettype none

module fuzzy_decision #(
    parameter UPGRADE = 0
) (
    input  wire        dsp_clk,
    input  wire        dsp_rst,

    input  wire        cfg_we,
    input  wire        cfg_re,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,

    input  wire        tx_valid,
    input  wire [1:0]  tx_beam,
    input  wire [9:0]  tx_gate,
    input  wire        tx_first,
    input  wire [95:0] tx_desc,
    input  wire [4:0]  tx_wmask,
    input  wire [15:0] tx_f0,
    input  wire [15:0] tx_f1,
    input  wire [15:0] tx_f2,
    input  wire [15:0] tx_f3,
    input  wire [15:0] tx_f4,
    input  wire [15:0] tx_f5,
    input  wire [5:0]  tx_nrec,
    input  wire        tx_crv,
    input  wire        tx_csg,

    output reg         fz_valid,
    output reg  [1:0]  fz_beam,
    output reg  [9:0]  fz_gate,
    output reg         fz_first,
    output reg  [95:0] fz_desc,
    output reg  [4:0]  fz_wmask,
    output reg  [15:0] fz_flag
);

    wire clk = dsp_clk;
    wire rst = dsp_rst;

    localparam FEATURES = (UPGRADE != 0) ? 6 : 5;

    integer i;

    // ======================================================================
    // Registers
    // ======================================================================

    localparam [15:0] ADDR_THRESHOLD = 16'h01C1;
    localparam [15:0] ADDR_BANK      = 16'h01C2;
    localparam [15:0] ADDR_MASK_0    = 16'h01C3;
    localparam [15:0] ADDR_STATUS    = 16'h01C5;
    localparam [15:0] ADDR_MASK_1    = 16'h01C6;

    reg [7:0]  threshold;
    reg        bank_sel;
    reg [4:0]  shift  [0:5];
    reg [3:0]  active_bank;
    reg [3:0]  beam_set;
    reg [3:0]  set_view;

    wire       at_shift  = (cfg_addr[15:3] == 13'h0039) && (cfg_addr[2:0] < FEATURES);
    wire       at_weight = (cfg_addr[15:4] == 12'h01D || cfg_addr[15:4] == 12'h01E)
                        && (cfg_addr[2:0] < FEATURES) && (UPGRADE != 0 || !cfg_addr[3]);

    always @(posedge clk or posedge rst)
        if (rst) begin
            threshold <= 8'd0;
            bank_sel  <= 1'b0;
            for (i = 0; i < 6; i = i + 1)
                shift[i] <= 5'd0;
        end else if (cfg_we) begin
            if (cfg_addr == ADDR_THRESHOLD)
                threshold <= cfg_wdata[7:0];
            if (cfg_addr == ADDR_BANK)
                bank_sel <= cfg_wdata[0];
            if (at_shift)
                shift[cfg_addr[2:0]] <= cfg_wdata[4:0];
        end

    // ======================================================================
    // Elevation masks, one per bank (upgrade only)
    // ======================================================================

    // Both masks share one distributed RAM, whose single read port serves
    // host reads and first-word lookups. Every host read addresses it by
    // address bit 2, which keeps the decode off the port. A read that
    // points at the other bank moves the lookup to the next cycle. Nothing
    // has changed by then, because a read cycle carries no write.
    wire        at_mask   = (UPGRADE != 0) && (cfg_addr == ADDR_MASK_0 || cfg_addr == ADDR_MASK_1);
    wire        mask_bank = cfg_addr[2];
    wire        mask_read = cfg_re && at_mask;
    wire        mask_busy = (UPGRADE != 0) && cfg_re && (mask_bank != bank_sel);
    wire [31:0] mask_word;
    reg  [1:0]  mask_loaded;
    reg         set_late, set_pick;

    generate
        if (UPGRADE != 0) begin : g_masks
            reg [31:0] mask_ram [0:1];

            always @(posedge clk)
                if (cfg_we && at_mask)
                    mask_ram[mask_bank] <= cfg_wdata;

            assign mask_word = mask_ram[cfg_re ? mask_bank : bank_sel];
        end else begin : g_no_masks
            /* verilator lint_off UNUSEDSIGNAL */
            wire [23:0] unused_data = cfg_wdata[31:8];
            /* verilator lint_on UNUSEDSIGNAL */
            assign mask_word = 32'd0;
        end
    endgenerate

    // A RAM word is not cleared by a reset, so each reads as zero until
    // written after one
    always @(posedge clk or posedge rst)
        if (rst)
            mask_loaded <= 2'b00;
        else if (cfg_we && at_mask)
            mask_loaded[mask_bank] <= 1'b1;

    // ======================================================================
    // Weights, in distributed RAM like the tables. Word address 0x01D0 +
    // 0x10 bank + 8 set + feature. One copy holds features 0 to 2 and
    // another 3 to 5 for the two lanes, a third all of them for read-back.
    // The set bit of the RAM addresses exists in the upgrade only.
    // ======================================================================

    localparam LA = (UPGRADE != 0) ? 4 : 3;

    wire          weight_up = (cfg_addr[2:0] >= 3'd3);
    wire [1:0]    weight_f  = weight_up ? cfg_addr[1:0] - 2'd3 : cfg_addr[1:0];
    wire [LA:0]   weight_at;
    wire [LA-1:0] weight_lane_at;
    wire [LA-1:0] weight_at_step;
    reg  [1:0]    step_a, step_b;
    reg           bank_a, bank_b, set_b;

    generate
        if (UPGRADE != 0) begin : g_sets
            assign weight_at      = {cfg_addr[5], cfg_addr[3], cfg_addr[2:0]};
            assign weight_lane_at = {cfg_addr[5], cfg_addr[3], weight_f};
            assign weight_at_step = {bank_b, set_b, step_b};
        end else begin : g_one_set
            // The shipped build has one weight set
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused_set = set_b;
            /* verilator lint_on UNUSEDSIGNAL */
            assign weight_at      = {cfg_addr[5], cfg_addr[2:0]};
            assign weight_lane_at = {cfg_addr[5], weight_f};
            assign weight_at_step = {bank_b, step_b};
        end
    endgenerate

    reg [7:0] weight_lo_ram   [0:(1 << LA) - 1];
    reg [7:0] weight_hi_ram   [0:(1 << LA) - 1];
    reg [7:0] weight_host_ram [0:(2 << LA) - 1];

    // Weights and tables are cleared by configuration, never by a reset
    integer weight_index;
    initial
        for (weight_index = 0; weight_index < (2 << LA); weight_index = weight_index + 1) begin
            weight_host_ram[weight_index] = 8'd0;
            if (weight_index < (1 << LA)) begin
                weight_lo_ram[weight_index] = 8'd0;
                weight_hi_ram[weight_index] = 8'd0;
            end
        end

    always @(posedge clk)
        if (cfg_we && at_weight) begin
            if (!weight_up)
                weight_lo_ram[weight_lane_at] <= cfg_wdata[7:0];
            if (weight_up)
                weight_hi_ram[weight_lane_at] <= cfg_wdata[7:0];
            weight_host_ram[weight_at] <= cfg_wdata[7:0];
        end

    // ======================================================================
    // Membership tables: features 0 to 2 in one block, 3 to 5 in the other
    // ======================================================================

    // Block address: bank, feature within the block, index
    wire       at_table = (cfg_addr[15:12] == 4'h3) && (cfg_addr[10:8] < FEATURES);
    wire       table_hi = (cfg_addr[10:8] >= 3'd3);
    wire [1:0] table_f  = table_hi ? cfg_addr[9:8] - 2'd3 : cfg_addr[9:8];
    wire [10:0] table_at = {cfg_addr[11], table_f, cfg_addr[7:0]};

    (* no_rw_check *)
    reg [7:0]  table_lo [0:2047];
    (* no_rw_check *)
    reg [7:0]  table_hi_mem [0:2047];

    integer table_index;
    initial
        for (table_index = 0; table_index < 2048; table_index = table_index + 1) begin
            table_lo[table_index]     = 8'd0;
            table_hi_mem[table_index] = 8'd0;
        end

    reg [7:0]  host_lo, host_hi;
    reg [10:0] look_lo, look_hi;
    reg [7:0]  ram_lo, ram_hi;

    always @(posedge clk) begin
        if (cfg_we && at_table && !table_hi)
            table_lo[table_at] <= cfg_wdata[7:0];
        host_lo <= table_lo[table_at];
    end

    always @(posedge clk) begin
        if (cfg_we && at_table && table_hi)
            table_hi_mem[table_at] <= cfg_wdata[7:0];
        host_hi <= table_hi_mem[table_at];
    end

    always @(posedge clk) begin
        ram_lo <= table_lo[look_lo];
        ram_hi <= table_hi_mem[look_hi];
    end

    // ======================================================================
    // Register read-back
    // ======================================================================

    reg [31:0] reg_q;
    reg        read_table, read_hi;

    always @(posedge clk or posedge rst)
        if (rst) begin
            reg_q      <= 32'd0;
            read_table <= 1'b0;
            read_hi    <= 1'b0;
        end else begin
            read_table <= cfg_re && at_table;
            read_hi    <= table_hi;
            if (!cfg_re)
                reg_q <= 32'd0;
            else if (cfg_addr == ADDR_THRESHOLD)
                reg_q <= {24'd0, threshold};
            else if (cfg_addr == ADDR_BANK)
                reg_q <= {31'd0, bank_sel};
            else if (cfg_addr == ADDR_STATUS)
                reg_q <= {23'd0, UPGRADE != 0, set_view, active_bank};
            else if (at_shift)
                reg_q <= {27'd0, shift[cfg_addr[2:0]]};
            else if (at_weight)
                reg_q <= {24'd0, weight_host_ram[weight_at]};
            else
                reg_q <= 32'd0;
        end

    // A mask read has its own register with no reset, which maps to the
    // flip-flops' clear. A mask reads as zero in reset because its loaded
    // bit is held clear there.
    reg [31:0] mask_q;

    always @(posedge clk)
        mask_q <= (mask_read && mask_loaded[mask_bank]) ? mask_word : 32'd0;

    assign cfg_rdata = reg_q | mask_q
                     | (read_table ? {24'd0, read_hi ? host_hi : host_lo} : 32'd0);

    // ======================================================================
    // Input registers
    // ======================================================================

    // Every rule below that counts cycles from a feature word counts from
    // the word in these registers, one cycle after it is presented.
    reg        word_valid, word_first;
    reg [1:0]  word_beam;
    reg [9:0]  word_gate;
    reg [95:0] word_desc;
    reg [4:0]  word_wmask;
    reg [15:0] word_f0, word_f1, word_f2, word_f3, word_f4, word_f5;
    reg [5:0]  word_nrec;
    reg        word_crv, word_csg;

    always @(posedge clk or posedge rst)
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= tx_valid;

    always @(posedge clk) begin
        word_first <= tx_first;
        word_beam  <= tx_beam;
        word_gate  <= tx_gate;
        word_desc  <= tx_desc;
        word_wmask <= tx_wmask;
        word_f0    <= tx_f0;
        word_f1    <= tx_f1;
        word_f2    <= tx_f2;
        word_f3    <= tx_f3;
        word_f4    <= tx_f4;
        word_f5    <= tx_f5;
        word_nrec  <= tx_nrec;
        word_crv   <= tx_crv;
        word_csg   <= tx_csg;
    end

    // ======================================================================
    // Word capture; each beam's settings are taken at its first word
    // ======================================================================

    reg [10:0] run;

    always @(posedge clk or posedge rst)
        if (rst)
            run <= 11'd0;
        else
            run <= {run[9:0], word_valid};

    reg [7:0]  beam_threshold [0:3];
    reg [29:0] beam_shift     [0:3];

    wire [29:0] shift_now = {shift[5], shift[4], shift[3], shift[2], shift[1], shift[0]};

    // Weight set: bit elev_index of the bank's mask. The port word is
    // registered in the lookup cycle and the bit is taken from it in the
    // next (set_pick), which keeps the mask port off a long path. That is
    // the cycle after a first word, or two after it when the lookup moved.
    reg  [1:0]  w_beam;
    reg  [95:0] w_desc;
    wire        first_word = word_valid && word_first;
    reg  [31:0] mask_held;
    reg         held_loaded;

    always @(posedge clk)
        mask_held <= mask_word;

    always @(posedge clk or posedge rst)
        if (rst) begin
            held_loaded <= 1'b0;
            set_late    <= 1'b0;
            set_pick    <= 1'b0;
        end else begin
            held_loaded <= mask_loaded[bank_sel];
            set_late    <= first_word && mask_busy;
            set_pick    <= (first_word && !mask_busy) || set_late;
        end

    wire set_next = held_loaded && mask_held[w_desc[20:16]];

    // FZ_STATUS reads the picked set in its own cycle, as it did when the
    // set was taken with the first word
    always @(*) begin
        set_view = beam_set;
        if (UPGRADE != 0 && set_pick)
            set_view[w_beam] = set_next;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            active_bank <= 4'd0;
            beam_set    <= 4'd0;
        end else begin
            if (first_word)
                active_bank[word_beam] <= bank_sel;
            beam_set <= set_view;
        end

    always @(posedge clk)
        if (word_valid && word_first) begin
            beam_threshold[word_beam] <= threshold;
            beam_shift[word_beam]     <= shift_now;
        end

    reg [9:0]  w_gate;
    reg        w_first;
    reg [4:0]  w_wmask;
    reg [15:0] w_feature [0:5];
    reg [5:0]  w_nrec;
    reg        w_crv, w_csg;
    reg        w_bank;
    reg [7:0]  w_threshold;
    reg [29:0] w_shift;

    always @(posedge clk)
        if (word_valid) begin
            w_beam       <= word_beam;
            w_gate       <= word_gate;
            w_first      <= word_first;
            w_desc       <= word_desc;
            w_wmask      <= word_wmask;
            w_feature[0] <= word_f0;
            w_feature[1] <= word_f1;
            w_feature[2] <= word_f2;
            w_feature[3] <= word_f3;
            w_feature[4] <= word_f4;
            w_feature[5] <= (UPGRADE != 0) ? word_f5 : 16'd0;
            w_nrec       <= word_nrec;
            w_crv        <= word_crv;
            w_csg        <= word_csg;
            w_bank       <= word_first ? bank_sel  : active_bank[word_beam];
            w_threshold  <= word_first ? threshold : beam_threshold[word_beam];
            w_shift      <= word_first ? shift_now : beam_shift[word_beam];
        end

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    // A moved lookup holds the mask port in the next cycle. The register
    // bridge leaves more than ten cycles between accesses, so no read can
    // follow in that cycle. A testbench that drives the bus directly is
    // stopped.
    always @(posedge clk)
        if (checks_on && set_late && cfg_re) begin
            $display("ERROR: %m: register read in the cycle after a moved mask lookup");
            $fatal(1);
        end
`endif

    // ======================================================================
    // Three steps of two features: f and f + 3
    // ======================================================================

    reg [1:0] step;

    always @(*)
        step = run[0] ? 2'd0 : run[1] ? 2'd1 : 2'd2;

    wire [2:0] upper = {1'b0, step} + 3'd3;

    // Feature and shift of each lane
    reg [15:0] val_lo, val_hi;
    reg [4:0]  amount_lo, amount_hi;
    reg        live_a;

    always @(posedge clk) begin
        val_lo    <= w_feature[{1'b0, step}];
        val_hi    <= w_feature[upper];
        amount_lo <= w_shift[5*step +: 5];
        amount_hi <= w_shift[5*upper +: 5];
        step_a    <= step;
        bank_a    <= w_bank;
        live_a    <= (UPGRADE != 0) || (step != 2'd2);
    end

    // Table index min(255, F >> shift), and the lane weights
    function [7:0] index_of;
        input [15:0] value;
        input [4:0]  amount;
        reg   [15:0] shifted;
        begin
            shifted = value >> amount[3:0];
            if (amount[4])
                index_of = 8'd0;
            else if (shifted[15:8] != 8'd0)
                index_of = 8'hFF;
            else
                index_of = shifted[7:0];
        end
    endfunction

    reg       live_b;

    // set_b takes the picked bit straight from set_next rather than through
    // set_view, which keeps the elevation mask mux two levels shorter
    always @(posedge clk) begin
        look_lo <= {bank_a, step_a, index_of(val_lo, amount_lo)};
        look_hi <= {bank_a, step_a, index_of(val_hi, amount_hi)};
        step_b  <= step_a;
        bank_b  <= bank_a;
        set_b   <= (UPGRADE != 0 && set_pick) ? set_next : beam_set[w_beam];
        live_b  <= live_a;
    end

    // Weights read beside the table read, a cycle behind the lookup
    // address so that a moved set lookup is in time
    reg [7:0] weight_lo, weight_hi;

    always @(posedge clk) begin
        weight_lo <= weight_lo_ram[weight_at_step];
        weight_hi <= live_b ? weight_hi_ram[weight_at_step] : 8'd0;
    end

    reg [7:0] weight_lo_1, weight_hi_1;
    reg       live_c;
    reg [7:0] member_lo, member_hi;

    always @(posedge clk) begin
        weight_lo_1 <= weight_lo;
        weight_hi_1 <= weight_hi;
        live_c      <= live_b;
        member_lo   <= ram_lo;
        member_hi   <= live_c ? ram_hi : 8'd0;
    end

`ifndef SYNTHESIS
    // Read-during-write check of the table blocks, which are inferred
    // without a bypass. The lookups of run[2] to run[4] are the three steps
    // of a word. The upper block has no third feature in the shipped build,
    // so that read is dropped with live_b. A host read is used whenever it
    // falls in the cycle of the write.
    wire table_write = cfg_we && at_table;
    wire look_used   = run[2] || run[3] || run[4];

    always @(posedge clk)
        if (checks_on && table_write && (cfg_re
                            || (look_used && !table_hi && look_lo == table_at)
                            || (look_used && live_b && table_hi && look_hi == table_at))) begin
            $display("ERROR: %m: membership word %0d of the %0s block read and written in one cycle",
                     table_at, table_hi ? "upper" : "lower");
            $fatal(1);
        end
`endif

    // ======================================================================
    // Weighted sum, weight sum and threshold product
    // ======================================================================

    // Operands are registered again beside the multipliers, which sit on
    // another row than the table blocks.
    reg [7:0]  factor_lo, factor_hi, scale_lo, scale_hi;
    reg [15:0] product_lo, product_hi;

    always @(posedge clk) begin
        factor_lo  <= member_lo;
        factor_hi  <= member_hi;
        scale_lo   <= weight_lo_1;
        scale_hi   <= weight_hi_1;
        product_lo <= factor_lo * scale_lo;
        product_hi <= factor_hi * scale_hi;
    end

    reg [10:0] weight_acc, weight_total;
    reg [18:0] score;

    always @(posedge clk) begin
        if (run[3])
            weight_acc <= {3'd0, weight_lo} + {3'd0, weight_hi};
        else
            weight_acc <= weight_acc + {3'd0, weight_lo} + {3'd0, weight_hi};
        if (run[6])
            weight_total <= weight_acc;
        if (run[6])
            score <= {3'd0, product_lo} + {3'd0, product_hi};
        else if (run[7] || run[8])
            score <= score + {3'd0, product_lo} + {3'd0, product_hi};
    end

    // Word fields for the second half of the pipeline
    reg [7:0]  s_threshold;
    reg [1:0]  s_beam;
    reg [9:0]  s_gate;
    reg        s_first;
    reg [95:0] s_desc;
    reg [4:0]  s_wmask;
    reg [5:0]  s_nrec;
    reg        s_crv, s_csg;

    always @(posedge clk)
        if (run[3]) begin
            s_threshold <= w_threshold;
            s_beam      <= w_beam;
            s_gate      <= w_gate;
            s_first     <= w_first;
            s_desc      <= w_desc;
            s_wmask     <= w_wmask;
            s_nrec      <= w_nrec;
            s_crv       <= w_crv;
            s_csg       <= w_csg;
        end

    reg [7:0]  t_threshold;
    reg [1:0]  t_beam;
    reg [9:0]  t_gate;
    reg        t_first;
    reg [95:0] t_desc;
    reg [4:0]  t_wmask;
    reg [5:0]  t_nrec;
    reg        t_crv, t_csg;

    always @(posedge clk)
        if (run[7]) begin
            t_threshold <= s_threshold;
            t_beam  <= s_beam;
            t_gate  <= s_gate;
            t_first <= s_first;
            t_desc  <= s_desc;
            t_wmask <= s_wmask;
            t_nrec  <= s_nrec;
            t_crv   <= s_crv;
            t_csg   <= s_csg;
        end

    // Threshold times weight sum, operands registered beside the multiplier
    reg [7:0]  bar_t;
    reg [10:0] bar_w;
    reg [18:0] bar;

    always @(posedge clk) begin
        bar_t <= t_threshold;
        bar_w <= weight_total;
        bar   <= bar_t * bar_w;
    end

    // ======================================================================
    // Flag word
    // ======================================================================

    wire       hit   = t_crv && t_csg && (bar_w != 11'd0) && (score >= bar);
    wire [6:0] level = (score[18:16] != 3'd0) ? 7'd127 : score[15:9];

    always @(posedge clk or posedge rst)
        if (rst)
            fz_valid <= 1'b0;
        else
            fz_valid <= run[10];

    always @(posedge clk)
        if (run[10]) begin
            fz_beam  <= t_beam;
            fz_gate  <= t_gate;
            fz_first <= t_first;
            fz_desc  <= t_desc;
            fz_wmask <= t_wmask;
            fz_flag  <= {hit, t_crv, t_csg, t_nrec, level};
        end

endmodule
