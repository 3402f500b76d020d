// ==========================================================================
// moment_converter.v   Dwell sums to moments and window records
// ==========================================================================

`default_nettype none

module moment_converter (
    input  wire        dsp_clk,
    input  wire        dsp_rst,

    input  wire        cfg_we,
    input  wire        cfg_re,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,

    input  wire        ac_valid,
    input  wire [1:0]  ac_beam,
    input  wire [9:0]  ac_gate,
    input  wire        ac_first,
    input  wire [95:0] ac_desc,
    input  wire [22:0] ac_shi,
    input  wire [22:0] ac_shq,
    input  wire [23:0] ac_sm,
    input  wire [38:0] ac_ph,
    input  wire [38:0] ac_pv,
    input  wire [39:0] ac_cr,
    input  wire [39:0] ac_ci,

    output reg         cv_valid,
    output reg  [1:0]  cv_beam,
    output reg  [9:0]  cv_gate,
    output reg         cv_first,
    output reg  [95:0] cv_desc,
    output reg  [15:0] cv_dbz,
    output reg  [15:0] cv_zdr,
    output reg  [15:0] cv_phidp,
    output reg  [15:0] cv_rhohv,
    output reg  [15:0] cv_cpa,
    output reg  [35:0] cv_record
);

    wire clk = dsp_clk;
    wire rst = dsp_rst;

    // ======================================================================
    // Configuration registers
    // ======================================================================

    localparam [5:0] REG_NOISE_H    = 6'h00;
    localparam [5:0] REG_NOISE_V    = 6'h01;
    localparam [5:0] REG_SIG_THR    = 6'h02;
    localparam [5:0] REG_CAL_DBZ    = 6'h03;
    localparam [5:0] REG_CAL_ZDR    = 6'h04;
    localparam [5:0] REG_PHI_OFFSET = 6'h05;

    wire reg_sel = (cfg_addr[15:6]  == 10'h006);
    wire rc_sel  = (cfg_addr[15:10] == 6'h08);

    reg [31:0] noise_h, noise_v, sig_thr;
    reg [15:0] cal_dbz, cal_zdr, phi_offset;

    always @(posedge clk or posedge rst)
        if (rst) begin
            noise_h    <= 32'd0;
            noise_v    <= 32'd0;
            sig_thr    <= 32'd0;
            cal_dbz    <= 16'd0;
            cal_zdr    <= 16'd0;
            phi_offset <= 16'd0;
        end else if (cfg_we && reg_sel) begin
            case (cfg_addr[5:0])
                REG_NOISE_H:    noise_h    <= cfg_wdata;
                REG_NOISE_V:    noise_v    <= cfg_wdata;
                REG_SIG_THR:    sig_thr    <= cfg_wdata;
                REG_CAL_DBZ:    cal_dbz    <= cfg_wdata[15:0];
                REG_CAL_ZDR:    cal_zdr    <= cfg_wdata[15:0];
                REG_PHI_OFFSET: phi_offset <= cfg_wdata[15:0];
                default: ;
            endcase
        end

    reg [31:0] reg_rdata;
    reg        rc_read;

    always @(posedge clk or posedge rst)
        if (rst) begin
            reg_rdata <= 32'd0;
            rc_read   <= 1'b0;
        end else begin
            rc_read   <= cfg_re && rc_sel;
            reg_rdata <= 32'd0;
            if (cfg_re && reg_sel)
                case (cfg_addr[5:0])
                    REG_NOISE_H:    reg_rdata <= noise_h;
                    REG_NOISE_V:    reg_rdata <= noise_v;
                    REG_SIG_THR:    reg_rdata <= sig_thr;
                    REG_CAL_DBZ:    reg_rdata <= {16'd0, cal_dbz};
                    REG_CAL_ZDR:    reg_rdata <= {16'd0, cal_zdr};
                    REG_PHI_OFFSET: reg_rdata <= {16'd0, phi_offset};
                    default:        reg_rdata <= 32'd0;
                endcase
        end

    // ----------------------------------------------------------------------
    // Range correction table
    // ----------------------------------------------------------------------

    wire [9:0]  gate14;
    wire [15:0] rc15;
    wire [15:0] rc_cfg_rdata;

    mc_rc_table rc_table (
        .clk       (clk),
        .read_gate (gate14),
        .read_data (rc15),
        .cfg_write (cfg_we && rc_sel && !rst),
        .cfg_gate  (cfg_addr[9:0]),
        .cfg_wdata (cfg_wdata[15:0]),
        .cfg_rdata (rc_cfg_rdata)
    );

    // The table read data comes straight from the block RAM, because the
    // bus returns read data in the cycle after cfg_re.
    assign cfg_rdata = reg_rdata | (rc_read ? {16'd0, rc_cfg_rdata} : 32'd0);

    // ======================================================================
    // Input and stream context
    // ======================================================================

    // Every input goes straight into a flip-flop, as the accumulator is
    // placed away from the converter
    reg        in_valid, in_first;
    reg [1:0]  in_beam;
    reg [9:0]  in_gate;
    reg [95:0] in_desc;
    reg [22:0] in_shi, in_shq;
    reg [23:0] in_sm;
    reg [38:0] in_ph, in_pv;
    reg [39:0] in_cr, in_ci;

    always @(posedge clk or posedge rst)
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= ac_valid;

    always @(posedge clk) begin
        in_first <= ac_first;
        in_beam  <= ac_beam;
        in_gate  <= ac_gate;
        in_desc  <= ac_desc;
        in_shi   <= ac_shi;
        in_shq   <= ac_shq;
        in_sm    <= ac_sm;
        in_ph    <= ac_ph;
        in_pv    <= ac_pv;
        in_cr    <= ac_cr;
        in_ci    <= ac_ci;
    end

    reg               valid0, first0;
    reg        [1:0]  beam0;
    reg        [9:0]  gate0;
    reg signed [22:0] shi0, shq0;
    reg        [23:0] sm0;
    reg        [38:0] ph0, pv0;
    reg signed [39:0] cr0, ci0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid0 <= 1'b0;
            first0 <= 1'b0;
            beam0  <= 2'd0;
            gate0  <= 10'd0;
        end else begin
            valid0 <= in_valid;
            first0 <= in_valid && in_first;
            beam0  <= in_beam;
            gate0  <= in_gate;
        end

    always @(posedge clk) begin
        shi0 <= in_shi;
        shq0 <= in_shq;
        sm0  <= in_sm;
        ph0  <= in_ph;
        pv0  <= in_pv;
        cr0  <= in_cr;
        ci0  <= in_ci;
    end

    // Per-beam snapshot of the descriptor and the registers, taken in the
    // cycle of the stream's first word. A beam that has seen no first word
    // since reset reads as a generated (invalid) radial. Streams are 1,024
    // words long, so a beam's next snapshot cannot overtake a word in flight.
    wire take = in_valid && in_first;

    reg [3:0]  slot_rv;
    reg [7:0]  slot_n       [0:3];
    reg [31:0] slot_noise_h [0:3];
    reg [31:0] slot_noise_v [0:3];
    reg [31:0] slot_sig_thr [0:3];
    reg [47:0] slot_cal     [0:3];
    reg [95:0] slot_desc    [0:3];

    always @(posedge clk or posedge rst)
        if (rst)
            slot_rv <= 4'd0;
        else if (take)
            slot_rv[in_beam] <= in_desc[8];

    always @(posedge clk)
        if (take) begin
            slot_n[in_beam]       <= in_desc[31:24];
            slot_noise_h[in_beam] <= noise_h;
            slot_noise_v[in_beam] <= noise_v;
            slot_sig_thr[in_beam] <= sig_thr;
            slot_cal[in_beam]     <= {cal_dbz, cal_zdr, phi_offset};
            slot_desc[in_beam]    <= in_desc;
        end

    reg        rv1;
    reg [7:0]  n1;
    reg [31:0] noise_h1, noise_v1, sig_thr1;
    reg [15:0] cal_dbz1, cal_zdr1, phi_offset1;
    reg [38:0] ph1, pv1;
    reg [23:0] sm1;
    reg        sm_nonzero1;

    always @(posedge clk) begin
        rv1                               <= slot_rv[beam0];
        n1                                <= slot_n[beam0];
        noise_h1                          <= slot_noise_h[beam0];
        noise_v1                          <= slot_noise_v[beam0];
        sig_thr1                          <= slot_sig_thr[beam0];
        {cal_dbz1, cal_zdr1, phi_offset1} <= slot_cal[beam0];
        ph1                               <= ph0;
        pv1                               <= pv0;
        sm1                               <= sm0;
        sm_nonzero1                       <= (sm0 != 24'd0);
    end

    wire       valid14, first14, valid31, first31;
    wire [1:0] beam14, beam31;
    wire [9:0] gate31;

    mc_delay #(.WIDTH(14), .DEPTH(14), .RESET(1)) context_early (
        .clk (clk), .rst (rst),
        .d   ({valid0, first0, beam0, gate0}),
        .q   ({valid14, first14, beam14, gate14})
    );

    mc_delay #(.WIDTH(14), .DEPTH(17), .RESET(1)) context_late (
        .clk (clk), .rst (rst),
        .d   ({valid14, first14, beam14, gate14}),
        .q   ({valid31, first31, beam31, gate31})
    );

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    // Read-during-write check of the range correction table, which is
    // inferred without a bypass. A gate's read is used when valid14 is set,
    // and the host read when it falls in the cycle of the write.
    wire rc_write = cfg_we && rc_sel && !rst;

    always @(posedge clk)
        if (checks_on && rc_write && ((valid14 && gate14 == cfg_addr[9:0]) || cfg_re)) begin
            $display("ERROR: %m: range correction of gate %0d read and written in one cycle",
                     cfg_addr[9:0]);
            $fatal(1);
        end
`endif

    // ======================================================================
    // Signal power and thresholds
    // ======================================================================

    // Every multiplier has two register ranks on each side, and the rank
    // next to it feeds or takes nothing else, so that the placer can put
    // that rank beside the MULT18X18D. The keep attribute stops the copies
    // of N from being merged back into one register.
    reg [47:0] n_operand2;
    reg [95:0] noise_operand2;
    reg [38:0] ph2, pv2;

    (* keep *)
    always @(posedge clk)
        n_operand2 <= {6{n1}};

    always @(posedge clk) begin
        noise_operand2 <= {noise_h1, noise_v1, sig_thr1};
        ph2            <= ph1;
        pv2            <= pv1;
    end

    // N times the noise and threshold registers, in 16-bit halves
    reg [23:0] nh_low3, nh_high3, nv_low3, nv_high3, nt_low3, nt_high3;
    reg [38:0] ph3, pv3;

    always @(posedge clk) begin
        nh_low3  <= n_operand2[7:0]   * noise_operand2[79:64];
        nh_high3 <= n_operand2[15:8]  * noise_operand2[95:80];
        nv_low3  <= n_operand2[23:16] * noise_operand2[47:32];
        nv_high3 <= n_operand2[31:24] * noise_operand2[63:48];
        nt_low3  <= n_operand2[39:32] * noise_operand2[15:0];
        nt_high3 <= n_operand2[47:40] * noise_operand2[31:16];
        ph3      <= ph2;
        pv3      <= pv2;
    end

    reg [23:0] nh_low4, nh_high4, nv_low4, nv_high4, nt_low4, nt_high4;
    reg [38:0] ph4, pv4;

    always @(posedge clk) begin
        {nh_low4, nh_high4, nv_low4, nv_high4, nt_low4, nt_high4}
            <= {nh_low3, nh_high3, nv_low3, nv_high3, nt_low3, nt_high3};
        ph4 <= ph3;
        pv4 <= pv3;
    end

    reg [39:0] nh5, nv5, nt5;
    reg [38:0] ph5, pv5;

    always @(posedge clk) begin
        nh5 <= {nh_high4 + {16'd0, nh_low4[23:16]}, nh_low4[15:0]};
        nv5 <= {nv_high4 + {16'd0, nv_low4[23:16]}, nv_low4[15:0]};
        nt5 <= {nt_high4 + {16'd0, nt_low4[23:16]}, nt_low4[15:0]};
        ph5 <= ph4;
        pv5 <= pv4;
    end

    // Noise subtraction in two 21-bit halves
    wire [21:0] sh_low_diff = {1'b0, ph5[20:0]} - {1'b0, nh5[20:0]};
    wire [21:0] sv_low_diff = {1'b0, pv5[20:0]} - {1'b0, nv5[20:0]};

    reg [20:0] sh_low6, sv_low6;
    reg        sh_borrow6, sv_borrow6;
    reg [17:0] ph_high6, pv_high6;
    reg [18:0] nh_high6, nv_high6;
    reg [39:0] nt6;

    always @(posedge clk) begin
        sh_low6    <= sh_low_diff[20:0];
        sv_low6    <= sv_low_diff[20:0];
        sh_borrow6 <= sh_low_diff[21];
        sv_borrow6 <= sv_low_diff[21];
        ph_high6   <= ph5[38:21];
        pv_high6   <= pv5[38:21];
        nh_high6   <= nh5[39:21];
        nv_high6   <= nv5[39:21];
        nt6        <= nt5;
    end

    reg signed [40:0] sh7, sv7;
    reg        [39:0] nt7;

    always @(posedge clk) begin
        sh7 <= {{2'b00, ph_high6} - {1'b0, nh_high6} - {19'd0, sh_borrow6}, sh_low6};
        sv7 <= {{2'b00, pv_high6} - {1'b0, nv_high6} - {19'd0, sv_borrow6}, sv_low6};
        nt7 <= nt6;
    end

    // Signal test SHs > N*sig_thr, again in two halves
    reg        sh_cmp_borrow8, sv_cmp_borrow8;
    reg [19:0] sh_high8, sv_high8;
    reg [18:0] nt_high8;

    always @(posedge clk) begin
        sh_cmp_borrow8 <= (nt7[20:0] < sh7[20:0]);
        sv_cmp_borrow8 <= (nt7[20:0] < sv7[20:0]);
        sh_high8       <= sh7[40:21];
        sv_high8       <= sv7[40:21];
        nt_high8       <= nt7[39:21];
    end

    reg sg_h9, sg_v9;

    always @(posedge clk) begin
        sg_h9 <= $signed({3'b000, nt_high8}) < $signed({{2{sh_high8[19]}}, sh_high8})
                                              + $signed({21'd0, sh_cmp_borrow8});
        sg_v9 <= $signed({3'b000, nt_high8}) < $signed({{2{sv_high8[19]}}, sv_high8})
                                              + $signed({21'd0, sv_cmp_borrow8});
    end

    // ======================================================================
    // Logarithms of the powers, N and SM
    // ======================================================================

    wire [15:0] log_sh12, log_sv12;
    wire [15:0] log_sm6, log_n6;

    mc_log2 #(.WIDTH_A(39), .WIDTH_B(39)) log_power (
        .clk   (clk),
        .a_in  (sh7[38:0]),
        .b_in  (sv7[38:0]),
        .a_log (log_sh12),
        .b_log (log_sv12)
    );

    mc_log2 #(.WIDTH_A(24), .WIDTH_B(8)) log_count (
        .clk   (clk),
        .a_in  (sm1),
        .b_in  (n1),
        .a_log (log_sm6),
        .b_log (log_n6)
    );

    reg [16:0] log_sm_gain7;

    always @(posedge clk)
        log_sm_gain7 <= {1'b0, log_sm6} + 17'd737;

    wire [15:0] log_n12;

    mc_delay #(.WIDTH(16), .DEPTH(6)) log_n_delay (
        .clk (clk), .rst (rst), .d (log_n6), .q (log_n12)
    );

    // ======================================================================
    // Reflectivity and differential reflectivity
    // ======================================================================

    wire        sg_h18, sg_v18;
    wire [15:0] cal_dbz16, cal_zdr17;

    mc_delay #(.WIDTH(2), .DEPTH(9)) sg_early (
        .clk (clk), .rst (rst), .d ({sg_h9, sg_v9}), .q ({sg_h18, sg_v18})
    );

    mc_delay #(.WIDTH(16), .DEPTH(15)) cal_dbz_delay (
        .clk (clk), .rst (rst), .d (cal_dbz1), .q (cal_dbz16)
    );

    mc_delay #(.WIDTH(16), .DEPTH(16)) cal_zdr_delay (
        .clk (clk), .rst (rst), .d (cal_zdr1), .q (cal_zdr17)
    );

    reg signed [16:0] lh13, lv13, lhv13;
    reg        [15:0] log_n_gain13;

    always @(posedge clk) begin
        lh13         <= $signed({1'b0, log_sh12}) - $signed({1'b0, log_n12});
        lv13         <= $signed({1'b0, log_sv12}) - $signed({1'b0, log_n12});
        lhv13        <= $signed({1'b0, log_sh12}) - $signed({1'b0, log_sv12});
        log_n_gain13 <= log_n12 + 16'd737;
    end

    // rhoHV normalization LN + 737 + (LH + LV)/2
    reg signed [17:0] lh_lv14;
    reg        [15:0] log_n_gain14;
    reg signed [17:0] rho_norm15;

    always @(posedge clk) begin
        lh_lv14      <= $signed({lh13[16], lh13}) + $signed({lv13[16], lv13});
        log_n_gain14 <= log_n_gain13;
        rho_norm15   <= $signed({2'b00, log_n_gain14}) + (lh_lv14 >>> 1);
    end

    // DB100, times 19266 with rounding
    reg signed [16:0] lh_operand14, lhv_operand14;

    always @(posedge clk) begin
        lh_operand14  <= lh13;
        lhv_operand14 <= lhv13;
    end

    reg signed [32:0] db_h_product15, db_hv_product15;

    always @(posedge clk) begin
        db_h_product15  <= lh_operand14 * 17'sd19266;
        db_hv_product15 <= lhv_operand14 * 17'sd19266;
    end

    reg signed [17:0] db_h_product16, db_hv_product16;
    reg signed [15:0] rc16;

    always @(posedge clk) begin
        db_h_product16  <= db_h_product15[32:15];
        db_hv_product16 <= db_hv_product15[32:15];
        rc16            <= rc15;
    end

    reg signed [16:0] db_h17, db_hv17;
    reg signed [17:0] cal_rc17;

    always @(posedge clk) begin
        db_h17   <= db_h_product16[17:1] + $signed({16'd0, db_h_product16[0]});
        db_hv17  <= db_hv_product16[17:1] + $signed({16'd0, db_hv_product16[0]});
        cal_rc17 <= $signed({{2{cal_dbz16[15]}}, cal_dbz16}) + $signed({{2{rc16[15]}}, rc16});
    end

    reg signed [17:0] dbz_sum18, zdr_sum18;

    always @(posedge clk) begin
        dbz_sum18 <= $signed({db_h17[16], db_h17}) + cal_rc17;
        zdr_sum18 <= $signed({db_hv17[16], db_hv17}) + $signed({{2{cal_zdr17[15]}}, cal_zdr17});
    end

    reg [15:0] dbz19, zdr19;
    reg        sg_h19, sg_v19;

    always @(posedge clk) begin
        dbz19  <= !sg_h18             ? 16'h8000 : clamp_moment(dbz_sum18);
        zdr19  <= !(sg_h18 && sg_v18) ? 16'h8000 : clamp_moment(zdr_sum18);
        sg_h19 <= sg_h18;
        sg_v19 <= sg_v18;
    end

    // Record quantization of dBZ and ZDR
    reg signed [16:0] dbz_offset20, zdr_offset20;

    always @(posedge clk) begin
        dbz_offset20 <= $signed({dbz19[15], dbz19}) + 17'sd3200;
        zdr_offset20 <= $signed({zdr19[15], zdr19}) + 17'sd800;
    end

    reg signed [16:0] dbz_operand21, zdr_operand21;

    always @(posedge clk) begin
        dbz_operand21 <= dbz_offset20;
        zdr_operand21 <= zdr_offset20;
    end

    reg signed [28:0] dbz_product22;
    reg signed [30:0] zdr_product22;

    always @(posedge clk) begin
        dbz_product22 <= dbz_operand21 * 12'sd1311;
        zdr_product22 <= zdr_operand21 * 14'sd5243;
    end

    reg signed [12:0] dbz_step23;
    reg signed [14:0] zdr_step23;

    always @(posedge clk) begin
        dbz_step23 <= dbz_product22[28:16];
        zdr_step23 <= zdr_product22[30:16];
    end

    wire unused_product_low = |{db_h_product15[14:0], db_hv_product15[14:0],
                                dbz_product22[15:0], zdr_product22[15:0]};

    wire sg_h23, sg_v23;

    mc_delay #(.WIDTH(2), .DEPTH(4)) sg_record (
        .clk (clk), .rst (rst), .d ({sg_h19, sg_v19}), .q ({sg_h23, sg_v23})
    );

    reg [7:0] z24;
    reg [6:0] d24;

    always @(posedge clk) begin
        z24 <= !sg_h23             ? 8'd0 : dbz_step23[12] ? 8'd0
             : (dbz_step23 > 13'sd255) ? 8'd255 : dbz_step23[7:0];
        d24 <= !(sg_h23 && sg_v23) ? 7'd0 : zdr_step23[14] ? 7'd0
             : (zdr_step23 > 15'sd127) ? 7'd127 : zdr_step23[6:0];
    end

    function [15:0] clamp_moment;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767)
                clamp_moment = 16'h7FFF;
            else if (value < -18'sd32767)
                clamp_moment = 16'h8001;
            else
                clamp_moment = value[15:0];
        end
    endfunction

    // ======================================================================
    // PhiDP, rhoHV and CPA
    // ======================================================================

    wire [23:0] mag_r22, mag_c22;
    wire [4:0]  shift_r22, shift_c22;
    wire [15:0] ang_r22, ang_c22;
    wire        zero_r22, zero_c22;

    mc_cordic #(.IN_WIDTH(40), .ANGLE(1)) cordic_r (
        .clk   (clk),
        .x_in  (cr0),
        .y_in  (ci0),
        .mag   (mag_r22),
        .shift (shift_r22),
        .ang16 (ang_r22),
        .zero  (zero_r22)
    );

    mc_cordic #(.IN_WIDTH(23), .ANGLE(0)) cordic_c (
        .clk   (clk),
        .x_in  (shi0),
        .y_in  (shq0),
        .mag   (mag_c22),
        .shift (shift_c22),
        .ang16 (ang_c22),
        .zero  (zero_c22)
    );

    wire unused_ang_c = |ang_c22;

    wire [15:0] phi_offset22;
    wire [17:0] rho_norm22;
    wire [16:0] log_sm_gain22;

    mc_delay #(.WIDTH(16), .DEPTH(21)) phi_offset_delay (
        .clk (clk), .rst (rst), .d (phi_offset1), .q (phi_offset22)
    );

    mc_delay #(.WIDTH(18), .DEPTH(7)) rho_norm_delay (
        .clk (clk), .rst (rst), .d (rho_norm15), .q (rho_norm22)
    );

    mc_delay #(.WIDTH(17), .DEPTH(15)) log_sm_delay (
        .clk (clk), .rst (rst), .d (log_sm_gain7), .q (log_sm_gain22)
    );

    // LMAG offsets 1024*(s - 2) - 737, less the normalizing logarithms
    reg        [15:0] phidp23;
    reg signed [18:0] rho_offset23, cpa_offset23;

    always @(posedge clk) begin
        phidp23      <= ang_r22 + phi_offset22;
        rho_offset23 <= $signed({4'd0, shift_r22, 10'd0}) - 19'sd2048
                      - $signed({rho_norm22[17], rho_norm22});
        cpa_offset23 <= $signed({4'd0, shift_c22, 10'd0}) - 19'sd2048
                      - $signed({2'b00, log_sm_gain22});
    end

    wire [15:0] log_mag_r27, log_mag_c27;

    mc_log2 #(.WIDTH_A(24), .WIDTH_B(24)) log_magnitude (
        .clk   (clk),
        .a_in  (mag_r22),
        .b_in  (mag_c22),
        .a_log (log_mag_r27),
        .b_log (log_mag_c27)
    );

    wire [18:0] rho_offset27, cpa_offset27;

    mc_delay #(.WIDTH(38), .DEPTH(4)) offset_delay (
        .clk (clk), .rst (rst),
        .d   ({rho_offset23, cpa_offset23}),
        .q   ({rho_offset27, cpa_offset27})
    );

    reg signed [18:0] rho_arg28, cpa_arg28;

    always @(posedge clk) begin
        rho_arg28 <= $signed({3'b000, log_mag_r27}) + $signed(rho_offset27);
        cpa_arg28 <= $signed({3'b000, log_mag_c27}) + $signed(cpa_offset27);
    end

    wire [15:0] rho31, cpa31;

    mc_exp2 exp_unit (
        .clk     (clk),
        .a_arg   (rho_arg28),
        .b_arg   (cpa_arg28),
        .a_value (rho31),
        .b_value (cpa31)
    );

    // ======================================================================
    // Output
    // ======================================================================

    wire        rv31, sg_h31, sg_v31, sm_nonzero31, zero_r31, zero_c31;
    wire [15:0] dbz31, zdr31, phidp31;
    wire [7:0]  z31;
    wire [6:0]  d31;

    mc_delay #(.WIDTH(2), .DEPTH(30)) flag_delay (
        .clk (clk), .rst (rst), .d ({rv1, sm_nonzero1}), .q ({rv31, sm_nonzero31})
    );

    mc_delay #(.WIDTH(2), .DEPTH(12)) sg_late (
        .clk (clk), .rst (rst), .d ({sg_h19, sg_v19}), .q ({sg_h31, sg_v31})
    );

    mc_delay #(.WIDTH(2), .DEPTH(9)) zero_delay (
        .clk (clk), .rst (rst), .d ({zero_r22, zero_c22}), .q ({zero_r31, zero_c31})
    );

    mc_delay #(.WIDTH(32), .DEPTH(12)) moment_delay (
        .clk (clk), .rst (rst), .d ({dbz19, zdr19}), .q ({dbz31, zdr31})
    );

    mc_delay #(.WIDTH(15), .DEPTH(7)) record_delay (
        .clk (clk), .rst (rst), .d ({z24, d24}), .q ({z31, d31})
    );

    mc_delay #(.WIDTH(16), .DEPTH(8)) phidp_delay (
        .clk (clk), .rst (rst), .d (phidp23), .q (phidp31)
    );

    wire        signal31 = rv31 && sg_h31;
    wire        both31   = rv31 && sg_h31 && sg_v31;
    wire [15:0] rho_out  = (both31 && !zero_r31) ? rho31 : 16'd0;
    wire [15:0] cpa_out  = (rv31 && sm_nonzero31 && !zero_c31) ? cpa31 : 16'd0;
    wire [5:0]  rho_code = rho_out[15] ? 6'd63 : rho_out[14:9];
    wire [4:0]  cpa_code = cpa_out[15] ? 5'd31 : cpa_out[14:10];

    always @(posedge clk or posedge rst)
        if (rst) begin
            cv_valid <= 1'b0;
            cv_first <= 1'b0;
            cv_beam  <= 2'd0;
            cv_gate  <= 10'd0;
        end else begin
            cv_valid <= valid31;
            cv_first <= valid31 && first31;
            cv_beam  <= beam31;
            cv_gate  <= gate31;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            cv_desc   <= 96'd0;
            cv_dbz    <= 16'h8000;
            cv_zdr    <= 16'h8000;
            cv_phidp  <= 16'd0;
            cv_rhohv  <= 16'd0;
            cv_cpa    <= 16'd0;
            cv_record <= 36'd0;
        end else if (valid31) begin
            cv_desc   <= slot_desc[beam31];
            cv_dbz    <= rv31 ? dbz31 : 16'h8000;
            cv_zdr    <= rv31 ? zdr31 : 16'h8000;
            cv_phidp  <= rv31 ? phidp31 : 16'd0;
            cv_rhohv  <= rho_out;
            cv_cpa    <= cpa_out;
            cv_record <= rv31 ? {1'b1, signal31, z31, d31, phidp31[15:8], rho_code, cpa_code}
                              : 36'd0;
        end

endmodule

`default_nettype wire
