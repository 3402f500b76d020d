// ============================================================================
// dwell_accumulator.v   Dwell accumulator, shared front end and four lanes
// ============================================================================

`default_nettype none

module dwell_accumulator (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   cp_valid,
    input  wire [39:0]  cp_gate,
    input  wire [3:0]   cp_first,
    input  wire [63:0]  cp_hi,
    input  wire [63:0]  cp_hq,
    input  wire [63:0]  cp_vi,
    input  wire [63:0]  cp_vq,

    input  wire [3:0]   pm_push,
    input  wire [7:0]   pm_mode,

    input  wire [3:0]   ro_req,
    input  wire [3:0]   ro_gen,
    input  wire [383:0] ro_desc,
    output wire [3:0]   ro_busy,

    output reg          ac_valid,
    output reg  [1:0]   ac_beam,
    output reg  [9:0]   ac_gate,
    output reg          ac_first,
    output reg  [95:0]  ac_desc,
    output reg  [22:0]  ac_shi,
    output reg  [22:0]  ac_shq,
    output reg  [23:0]  ac_sm,
    output reg  [38:0]  ac_ph,
    output reg  [38:0]  ac_pv,
    output reg  [39:0]  ac_cr,
    output reg  [39:0]  ac_ci,

    output reg  [3:0]   acc_fault
);

    // ========================================================================
    // Port registers
    // ========================================================================

    // Every input from another unit is registered here before any logic.
    // The compressed samples are shown to the front end one cycle later,
    // because the pulse modes and requests have already passed the
    // sequencer's own port register. Samples, modes and requests then reach
    // the lanes with the relative timing of the compressor outputs. Only
    // the valid bits take the second register: the holding registers load
    // their data a cycle early, at least 20 cycles after the gate before.
    reg [3:0]   cp_valid_q, cp_valid_qq;
    reg [39:0]  cp_gate_q;
    reg [3:0]   cp_first_q;
    reg [63:0]  cp_hi_q, cp_hq_q, cp_vi_q, cp_vq_q;
    reg [3:0]   pm_push_q;
    reg [7:0]   pm_mode_q;
    reg [3:0]   ro_req_q;
    reg [3:0]   ro_gen_q;
    reg [383:0] ro_desc_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            cp_valid_q  <= 4'd0;
            cp_valid_qq <= 4'd0;
            pm_push_q   <= 4'd0;
            ro_req_q    <= 4'd0;
        end else begin
            cp_valid_q  <= cp_valid;
            cp_valid_qq <= cp_valid_q;
            pm_push_q   <= pm_push;
            ro_req_q    <= ro_req;
        end

    always @(posedge clk) begin
        cp_gate_q  <= cp_gate;
        cp_first_q <= cp_first;
        cp_hi_q    <= cp_hi;
        cp_hq_q    <= cp_hq;
        cp_vi_q    <= cp_vi;
        cp_vq_q    <= cp_vq;
        pm_mode_q  <= pm_mode;
        ro_gen_q   <= ro_gen;
        ro_desc_q  <= ro_desc;
    end

    // ========================================================================
    // Slot counter
    // ========================================================================

    // The frame starts at 3, two steps back, because the lanes run two
    // cycles behind the compressor outputs. Reads and updates then keep
    // exactly the timing of the unit without port registers, which the
    // lockstep test compares.
    reg [2:0] slot;

    always @(posedge clk or posedge rst)
        if (rst)
            slot <= 3'd3;
        else
            slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;

    // ========================================================================
    // Shared front end
    // ========================================================================

    wire [3:0]  fe_valid;
    wire        fe_first;
    wire [9:0]  fe_gate;
    wire [15:0] fe_hi, fe_hq, fe_mag;
    wire [31:0] fe_ph, fe_pv;
    wire [32:0] fe_cr, fe_ci;
    wire [3:0]  overrun;

    accum_front u_front (
        .clk       (clk),
        .rst       (rst),
        .slot      (slot),
        .cp_load   (cp_valid_q),
        .cp_valid  (cp_valid_qq),
        .cp_gate   (cp_gate_q),
        .cp_first  (cp_first_q),
        .cp_hi     (cp_hi_q),
        .cp_hq     (cp_hq_q),
        .cp_vi     (cp_vi_q),
        .cp_vq     (cp_vq_q),
        .ctl_valid (fe_valid),
        .ctl_first (fe_first),
        .ctl_gate  (fe_gate),
        .inc_hi    (fe_hi),
        .inc_hq    (fe_hq),
        .inc_mag   (fe_mag),
        .inc_ph    (fe_ph),
        .inc_pv    (fe_pv),
        .inc_cr    (fe_cr),
        .inc_ci    (fe_ci),
        .overrun   (overrun)
    );

    // ========================================================================
    // Beam lanes
    // ========================================================================

    // Lane b updates in slot b+3 and reads out in slot b, so the four
    // read-out streams also leave in four different slots and merge by OR.
    wire [3:0]   lane_valid;
    wire [3:0]   lane_first;
    wire [39:0]  lane_gate;
    wire [383:0] lane_desc;
    wire [911:0] lane_sums;
    wire [3:0]   lane_fault;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : lane
            accum_lane #(.READ_SLOT(b)) u_lane (
                .clk       (clk),
                .rst       (rst),
                .slot      (slot),
                .pm_push   (pm_push_q[b]),
                .pm_mode   (pm_mode_q[2*b +: 2]),
                .fe_valid  (fe_valid[b]),
                .fe_first  (fe_first),
                .fe_gate   (fe_gate),
                .fe_hi     (fe_hi),
                .fe_hq     (fe_hq),
                .fe_mag    (fe_mag),
                .fe_ph     (fe_ph),
                .fe_pv     (fe_pv),
                .fe_cr     (fe_cr),
                .fe_ci     (fe_ci),
                .ro_req    (ro_req_q[b]),
                .ro_gen    (ro_gen_q[b]),
                .ro_desc   (ro_desc_q[96*b +: 96]),
                .ro_busy   (ro_busy[b]),
                .out_valid (lane_valid[b]),
                .out_first (lane_first[b]),
                .out_gate  (lane_gate[10*b +: 10]),
                .out_desc  (lane_desc[96*b +: 96]),
                .out_sums  (lane_sums[228*b +: 228]),
                .fault     (lane_fault[b])
            );
        end
    endgenerate

    // The fault counters of the control domain sample this register from
    // the first clock edge on, so it starts clear from configuration.
    initial acc_fault = 4'd0;

    always @(posedge clk or posedge rst)
        if (rst)
            acc_fault <= 4'd0;
        else
            acc_fault <= lane_fault | overrun;

    // ========================================================================
    // Read-out merge
    // ========================================================================

    // Idle lanes drive zeros, so two OR stages merge them. The first stage
    // pairs neighbouring lanes to keep each hop short.
    reg [1:0]   pair_valid;
    reg [3:0]   pair_beam;
    reg [1:0]   pair_first;
    reg [19:0]  pair_gate;
    reg [191:0] pair_desc;
    reg [455:0] pair_sums;

    always @(posedge clk or posedge rst)
        if (rst)
            pair_valid <= 2'd0;
        else
            pair_valid <= {lane_valid[3] | lane_valid[2], lane_valid[1] | lane_valid[0]};

    always @(posedge clk) begin
        pair_beam  <= {lane_valid[3] ? 2'd3 : (lane_valid[2] ? 2'd2 : 2'd0),
                       lane_valid[1] ? 2'd1 : 2'd0};
        pair_first <= {lane_first[3] | lane_first[2], lane_first[1] | lane_first[0]};
        pair_gate  <= {lane_gate[39:30] | lane_gate[29:20], lane_gate[19:10] | lane_gate[9:0]};
        pair_desc  <= {lane_desc[383:288] | lane_desc[287:192], lane_desc[191:96] | lane_desc[95:0]};
        pair_sums  <= {lane_sums[911:684] | lane_sums[683:456], lane_sums[455:228] | lane_sums[227:0]};
    end

    wire [227:0] merged_sums = pair_sums[455:228] | pair_sums[227:0];

    always @(posedge clk or posedge rst)
        if (rst)
            ac_valid <= 1'b0;
        else
            ac_valid <= |pair_valid;

    always @(posedge clk) begin
        ac_beam  <= pair_beam[3:2] | pair_beam[1:0];
        ac_first <= |pair_first;
        ac_gate  <= pair_gate[19:10] | pair_gate[9:0];
        ac_desc  <= pair_desc[191:96] | pair_desc[95:0];
        ac_shi   <= merged_sums[22:0];
        ac_shq   <= merged_sums[45:23];
        ac_sm    <= merged_sums[69:46];
        ac_ph    <= merged_sums[108:70];
        ac_pv    <= merged_sums[147:109];
        ac_cr    <= merged_sums[187:148];
        ac_ci    <= merged_sums[227:188];
    end

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    always @(posedge clk)
        if (checks_on && ((lane_valid & (lane_valid - 4'd1)) != 4'd0))
            $display("ERROR: %m: two lanes leave in one cycle (%b)", lane_valid);
`endif

endmodule

`default_nettype wire
