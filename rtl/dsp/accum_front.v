// ============================================================================
// accum_front.v   Accumulator front end, products and magnitude per gate
// ============================================================================

`default_nettype none

module accum_front (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  slot,

    input  wire [3:0]  cp_load,
    input  wire [3:0]  cp_valid,
    input  wire [39:0] cp_gate,
    input  wire [3:0]  cp_first,
    input  wire [63:0] cp_hi,
    input  wire [63:0] cp_hq,
    input  wire [63:0] cp_vi,
    input  wire [63:0] cp_vq,

    output reg  [3:0]  ctl_valid,
    output reg         ctl_first,
    output reg  [9:0]  ctl_gate,

    output reg  [15:0] inc_hi,
    output reg  [15:0] inc_hq,
    output reg  [15:0] inc_mag,
    output reg  [31:0] inc_ph,
    output reg  [31:0] inc_pv,
    output reg  [32:0] inc_cr,
    output reg  [32:0] inc_ci,

    output reg  [3:0]  overrun
);

    // ========================================================================
    // Holding registers, one per beam
    // ========================================================================

    // Each beam is served in its own slot of a five-cycle frame (slot 4 is
    // idle). A beam delivers one gate per 25 cycles at most, so one holding
    // register per beam is enough and a gate waits four cycles at most. The
    // data are loaded at cp_load, one cycle before cp_valid marks them.
    reg  [3:0]  hold_valid;
    reg  [3:0]  hold_first;
    reg  [39:0] hold_gate;
    reg  [63:0] hold_hi, hold_hq, hold_vi, hold_vq;

    wire [3:0]  serve;

    initial overrun = 4'd0;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : beam
            assign serve[b] = hold_valid[b] && (slot == b);

            always @(posedge clk or posedge rst)
                if (rst) begin
                    hold_valid[b] <= 1'b0;
                    overrun[b]    <= 1'b0;
                end else begin
                    if (cp_valid[b])
                        hold_valid[b] <= 1'b1;
                    else if (serve[b])
                        hold_valid[b] <= 1'b0;
                    if (cp_valid[b] && hold_valid[b] && !serve[b])
                        overrun[b] <= 1'b1;
                end

            always @(posedge clk)
                if (cp_load[b]) begin
                    hold_first[b]          <= cp_first[b];
                    hold_gate[10*b +: 10]  <= cp_gate[10*b +: 10];
                    hold_hi[16*b +: 16]    <= cp_hi[16*b +: 16];
                    hold_hq[16*b +: 16]    <= cp_hq[16*b +: 16];
                    hold_vi[16*b +: 16]    <= cp_vi[16*b +: 16];
                    hold_vq[16*b +: 16]    <= cp_vq[16*b +: 16];
                end
        end
    endgenerate

    // ========================================================================
    // Stage A: slot multiplexer, multiplier operands
    // ========================================================================

    reg        a_valid;
    reg [1:0]  a_beam;
    reg        a_first;
    reg [9:0]  a_gate;
    reg [15:0] a_hi, a_hq;

    wire [1:0]  pick   = slot[1:0];
    wire [15:0] pick_hi = hold_hi[16*pick +: 16];
    wire [15:0] pick_hq = hold_hq[16*pick +: 16];
    wire [15:0] pick_vi = hold_vi[16*pick +: 16];
    wire [15:0] pick_vq = hold_vq[16*pick +: 16];

    always @(posedge clk or posedge rst)
        if (rst)
            a_valid <= 1'b0;
        else
            a_valid <= |serve;

    always @(posedge clk) begin
        a_beam  <= pick;
        a_first <= hold_first[pick];
        a_gate  <= hold_gate[10*pick +: 10];
    end

    // Loaded only when a gate is served. With the same input as the operand
    // registers below, synthesis merged them with two of those, which were
    // then placed beside the magnitude logic instead of their multipliers.
    always @(posedge clk)
        if (|serve) begin
            a_hi <= pick_hi;
            a_hq <= pick_hq;
        end

    // Every multiplier has operand registers of its own, placed beside its
    // MULT18X18D. The keep attribute stops them from being merged.
    reg signed [15:0] m_hh, m_qq, m_vv, m_ww;
    reg signed [15:0] m_hv_h, m_hv_v, m_qw_q, m_qw_w;
    reg signed [15:0] m_qv_q, m_qv_v, m_hw_h, m_hw_w;

    (* keep *)
    always @(posedge clk) begin
        m_hh   <= pick_hi;
        m_qq   <= pick_hq;
        m_vv   <= pick_vi;
        m_ww   <= pick_vq;
        m_hv_h <= pick_hi;
        m_hv_v <= pick_vi;
        m_qw_q <= pick_hq;
        m_qw_w <= pick_vq;
        m_qv_q <= pick_hq;
        m_qv_v <= pick_vi;
        m_hw_h <= pick_hi;
        m_hw_w <= pick_vq;
    end

    // ========================================================================
    // Stage B: products, absolute values, lane control
    // ========================================================================

    // The lane gets the gate address four cycles ahead of the increments,
    // which is the time its EBR read takes.
    reg signed [31:0] p_hh, p_qq, p_vv, p_ww;
    reg signed [31:0] p_hv, p_qw, p_qv, p_hw;
    reg        [15:0] b_abs_hi, b_abs_hq;
    reg        [15:0] b_hi, b_hq;

    always @(posedge clk or posedge rst)
        if (rst)
            ctl_valid <= 4'd0;
        else
            ctl_valid <= a_valid ? (4'd1 << a_beam) : 4'd0;

    always @(posedge clk) begin
        ctl_first <= a_first;
        ctl_gate  <= a_gate;

        p_hh <= m_hh * m_hh;
        p_qq <= m_qq * m_qq;
        p_vv <= m_vv * m_vv;
        p_ww <= m_ww * m_ww;
        p_hv <= m_hv_h * m_hv_v;
        p_qw <= m_qw_q * m_qw_w;
        p_qv <= m_qv_q * m_qv_v;
        p_hw <= m_hw_h * m_hw_w;

        b_abs_hi <= a_hi[15] ? 16'd0 - a_hi : a_hi;
        b_abs_hq <= a_hq[15] ? 16'd0 - a_hq : a_hq;
        b_hi     <= a_hi;
        b_hq     <= a_hq;
    end

    // ========================================================================
    // Stage C: low halves of the product sums, magnitude order
    // ========================================================================

    // The 33-bit sums are split at bit 16 with a registered carry.
    reg [16:0] c_ph_low, c_pv_low, c_cr_low, c_ci_low;
    reg [15:0] c_ph_a, c_ph_b, c_pv_a, c_pv_b;
    reg [16:0] c_cr_a, c_cr_b, c_ci_a, c_ci_b;
    reg [15:0] c_major;
    reg [14:0] c_half_minor;
    reg [15:0] c_hi, c_hq;

    always @(posedge clk) begin
        c_ph_low <= {1'b0, p_hh[15:0]} + {1'b0, p_qq[15:0]};
        c_pv_low <= {1'b0, p_vv[15:0]} + {1'b0, p_ww[15:0]};
        c_cr_low <= {1'b0, p_hv[15:0]} + {1'b0, p_qw[15:0]};
        c_ci_low <= {1'b0, p_qv[15:0]} + {1'b0, ~p_hw[15:0]} + 17'd1;

        c_ph_a <= p_hh[31:16];
        c_ph_b <= p_qq[31:16];
        c_pv_a <= p_vv[31:16];
        c_pv_b <= p_ww[31:16];
        c_cr_a <= {p_hv[31], p_hv[31:16]};
        c_cr_b <= {p_qw[31], p_qw[31:16]};
        c_ci_a <= {p_qv[31], p_qv[31:16]};
        c_ci_b <= ~{p_hw[31], p_hw[31:16]};

        c_major <= (b_abs_hi >= b_abs_hq) ? b_abs_hi : b_abs_hq;
        c_half_minor <= (b_abs_hi >= b_abs_hq) ? b_abs_hq[15:1] : b_abs_hi[15:1];
        c_hi    <= b_hi;
        c_hq    <= b_hq;
    end

    // ========================================================================
    // Stage D: high halves, magnitude terms
    // ========================================================================

    reg [31:0] d_ph, d_pv;
    reg [32:0] d_cr, d_ci;
    reg [15:0] d_major, d_reduced, d_half;
    reg        d_use_sum;
    reg [15:0] d_hi, d_hq;

    always @(posedge clk) begin
        d_ph <= {c_ph_a + c_ph_b + {15'd0, c_ph_low[16]}, c_ph_low[15:0]};
        d_pv <= {c_pv_a + c_pv_b + {15'd0, c_pv_low[16]}, c_pv_low[15:0]};
        d_cr <= {c_cr_a + c_cr_b + {16'd0, c_cr_low[16]}, c_cr_low[15:0]};
        d_ci <= {c_ci_a + c_ci_b + {16'd0, c_ci_low[16]}, c_ci_low[15:0]};

        d_major   <= c_major;
        d_reduced <= c_major - {3'd0, c_major[15:3]};
        d_half    <= {1'd0, c_half_minor};
        d_use_sum <= c_half_minor > {2'd0, c_major[15:3]};
        d_hi      <= c_hi;
        d_hq      <= c_hq;
    end

    // ========================================================================
    // Stage E: magnitude
    // ========================================================================

    // max(M, M - M/8 + m/2) is the sum exactly when m/2 exceeds M/8.
    reg [31:0] e_ph, e_pv;
    reg [32:0] e_cr, e_ci;
    reg [15:0] e_mag, e_hi, e_hq;

    always @(posedge clk) begin
        e_mag <= d_use_sum ? d_reduced + d_half : d_major;
        e_ph  <= d_ph;
        e_pv  <= d_pv;
        e_cr  <= d_cr;
        e_ci  <= d_ci;
        e_hi  <= d_hi;
        e_hq  <= d_hq;
    end

    // ========================================================================
    // Stage F: increments to the lanes
    // ========================================================================

    always @(posedge clk) begin
        inc_mag <= e_mag;
        inc_ph  <= e_ph;
        inc_pv  <= e_pv;
        inc_cr  <= e_cr;
        inc_ci  <= e_ci;
        inc_hi  <= e_hi;
        inc_hq  <= e_hq;
    end

endmodule

`default_nettype wire
