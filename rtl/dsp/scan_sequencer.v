// ============================================================================
// scan_sequencer.v   Scan sequencer, radial open and close rules
// ============================================================================

`default_nettype none

module scan_sequencer (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   hdr_valid,
    input  wire [63:0]  hdr_sweep,
    input  wire [63:0]  hdr_radial,
    input  wire [31:0]  hdr_beam,
    // Only the sweep start and end flags are used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  hdr_flags,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  hdr_pulse,
    input  wire [31:0]  hdr_n,
    input  wire [63:0]  hdr_gates,
    input  wire [63:0]  hdr_az,
    input  wire [63:0]  hdr_el,
    input  wire [31:0]  hdr_elev_idx,

    input  wire [3:0]   end_valid,
    input  wire [3:0]   end_good,
    // The verdict bit is enough here, the status detail is counted by the
    // link and front-end units.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  end_status,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [3:0]   link_rst,

    output reg  [3:0]   pm_push,
    output reg  [7:0]   pm_mode,

    output reg  [3:0]   ro_req,
    output reg  [3:0]   ro_gen,
    output reg  [383:0] ro_desc,
    input  wire [3:0]   ro_busy,
    input  wire [3:0]   acc_fault,

    input  wire         cfg_we,
    input  wire         cfg_re,
    input  wire [15:0]  cfg_addr,
    // The widest register field is 24 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0]  cfg_rdata
);

    localparam [1:0] MODE_DISCARD = 2'd0;
    localparam [1:0] MODE_FIRST   = 2'd1;
    localparam [1:0] MODE_ADD     = 2'd2;

    localparam [23:0] SKEW_RESET    = 24'd12000;
    localparam [23:0] TIMEOUT_RESET = 24'd240000;
    localparam [1:0]  SILENT_MAX    = 2'd3;
    localparam [16:0] READOUT_GAP     = 17'd61440;
    localparam [16:0] READOUT_GAP_END = 17'd122880;

    integer i0, i1, i2, i3, i4, i6, i15, i22, i23, i27, i29, i31, i32, i33, i35, i36, i37, i38;

    function [1:0] lowest;
        input [3:0] bits;
        lowest = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : bits[3] ? 2'd3 : 2'd0;
    endfunction

    // First set bit in ring order from a one-hot start, the start itself
    // when no bit is set
    function [1:0] ring_first;
        input [3:0] bits;
        input [3:0] start;
        reg   [1:0] from0, from1, from2, from3;
        begin
            from0 = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : bits[3] ? 2'd3 : 2'd0;
            from1 = bits[1] ? 2'd1 : bits[2] ? 2'd2 : bits[3] ? 2'd3 : bits[0] ? 2'd0 : 2'd1;
            from2 = bits[2] ? 2'd2 : bits[3] ? 2'd3 : bits[0] ? 2'd0 : bits[1] ? 2'd1 : 2'd2;
            from3 = bits[3] ? 2'd3 : bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
            ring_first = ({2{start[0]}} & from0) | ({2{start[1]}} & from1)
                       | ({2{start[2]}} & from2) | ({2{start[3]}} & from3);
        end
    endfunction

    // ========================================================================
    // Port registers
    // ========================================================================

    // Every input from another unit is registered here before any logic.
    // The flag bytes keep only the sweep start and end bits, and the verdict
    // status is not taken.
    reg [3:0]  hdr_valid_q;
    reg [63:0] hdr_sweep_q;
    reg [63:0] hdr_radial_q;
    reg [31:0] hdr_beam_q;
    reg [7:0]  hdr_flags_q;
    reg [31:0] hdr_pulse_q;
    reg [31:0] hdr_n_q;
    reg [63:0] hdr_gates_q;
    reg [63:0] hdr_az_q;
    reg [63:0] hdr_el_q;
    reg [31:0] hdr_elev_idx_q;
    reg [3:0]  end_valid_q;
    reg [3:0]  end_good_q;
    reg [3:0]  link_rst_q;
    reg [3:0]  ro_busy_q;
    reg [3:0]  acc_fault_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            hdr_valid_q <= 4'd0;
            end_valid_q <= 4'd0;
            link_rst_q  <= 4'd0;
            ro_busy_q   <= 4'd0;
            acc_fault_q <= 4'd0;
        end else begin
            hdr_valid_q <= hdr_valid;
            end_valid_q <= end_valid;
            link_rst_q  <= link_rst;
            ro_busy_q   <= ro_busy;
            acc_fault_q <= acc_fault;
        end

    always @(posedge clk) begin
        hdr_sweep_q    <= hdr_sweep;
        hdr_radial_q   <= hdr_radial;
        hdr_beam_q     <= hdr_beam;
        for (i0 = 0; i0 < 4; i0 = i0 + 1)
            hdr_flags_q[2*i0 +: 2] <= hdr_flags[8*i0 +: 2];
        hdr_pulse_q    <= hdr_pulse;
        hdr_n_q        <= hdr_n;
        hdr_gates_q    <= hdr_gates;
        hdr_az_q       <= hdr_az;
        hdr_el_q       <= hdr_el;
        hdr_elev_idx_q <= hdr_elev_idx;
        end_good_q     <= end_good;
    end

    // ========================================================================
    // Registers
    // ========================================================================

    reg [23:0] skew_allow;
    reg [23:0] timeout;
    reg        enable;
    reg        clear_counters;

    wire cfg_hit = (cfg_addr[15:6] == 10'b0000_0001_00);

    always @(posedge clk or posedge rst)
        if (rst) begin
            skew_allow     <= SKEW_RESET;
            timeout        <= TIMEOUT_RESET;
            enable         <= 1'b1;
            clear_counters <= 1'b0;
        end else begin
            clear_counters <= 1'b0;
            if (cfg_we && cfg_hit)
                case (cfg_addr[5:0])
                    6'h00: skew_allow <= cfg_wdata[23:0];
                    6'h01: timeout    <= cfg_wdata[23:0];
                    6'h02: begin
                        enable         <= cfg_wdata[0];
                        clear_counters <= cfg_wdata[1];
                    end
                    default: ;
                endcase
        end

    // ========================================================================
    // Header and verdict latches, per beam
    // ========================================================================

    // The header is latched at hdr_valid and its pulse mode computed from
    // the state left by the previous verdict. At end_valid the header is
    // copied with the verdict, because the next header can arrive before
    // the engine has taken the verdict.
    reg [31:0] h_key   [0:3];
    reg [7:0]  h_pulse [0:3];
    reg [7:0]  h_n     [0:3];
    reg [15:0] h_az    [0:3];
    reg [15:0] h_el    [0:3];
    reg [7:0]  h_elev  [0:3];
    reg [1:0]  h_flags [0:3];
    reg [3:0]  h_fields_ok;
    reg [3:0]  h_enabled;
    reg [3:0]  need_mode;

    reg [31:0] v_key   [0:3];
    reg [7:0]  v_pulse [0:3];
    reg [7:0]  v_n     [0:3];
    reg [15:0] v_az    [0:3];
    reg [15:0] v_el    [0:3];
    reg [7:0]  v_elev  [0:3];
    reg [1:0]  v_flags [0:3];
    reg [3:0]  v_fields_ok;
    reg [3:0]  v_good;
    reg [3:0]  v_last_of;
    reg [3:0]  v_zero_of;
    reg [7:0]  v_remaining [0:3];
    reg [3:0]  v_enabled;
    reg [3:0]  v_pend;

    reg [3:0]  mode_done;
    reg [3:0]  verdict_done;

    // A header outside the frame format (beam field not the link's own, gate
    // count not 1,024, dwell length outside 16 to 128) makes its radial
    // invalid.
    reg [3:0] fields_ok;
    always @*
        for (i1 = 0; i1 < 4; i1 = i1 + 1)
            fields_ok[i1] = (hdr_beam_q[8*i1 +: 8] == i1[7:0])
                        && (hdr_gates_q[16*i1 +: 16] == 16'd1024)
                        && (hdr_n_q[8*i1 +: 8] >= 8'd16) && (hdr_n_q[8*i1 +: 8] <= 8'd128);

    always @(posedge clk or posedge rst)
        if (rst) begin
            need_mode <= 4'd0;
            v_pend    <= 4'd0;
            h_enabled <= 4'd0;
            v_enabled <= 4'd0;
        end else
            for (i2 = 0; i2 < 4; i2 = i2 + 1) begin
                if (hdr_valid_q[i2])
                    need_mode[i2] <= 1'b1;
                else if (mode_done[i2])
                    need_mode[i2] <= 1'b0;
                if (mode_done[i2])
                    h_enabled[i2] <= enable;
                if (end_valid_q[i2]) begin
                    v_pend[i2]    <= 1'b1;
                    v_enabled[i2] <= h_enabled[i2] && enable && !need_mode[i2];
                end else if (verdict_done[i2])
                    v_pend[i2] <= 1'b0;
            end

    always @(posedge clk)
        for (i3 = 0; i3 < 4; i3 = i3 + 1) begin
            if (hdr_valid_q[i3]) begin
                h_key[i3]       <= {hdr_sweep_q[16*i3 +: 16], hdr_radial_q[16*i3 +: 16]};
                h_pulse[i3]     <= hdr_pulse_q[8*i3 +: 8];
                h_n[i3]         <= hdr_n_q[8*i3 +: 8];
                h_az[i3]        <= hdr_az_q[16*i3 +: 16];
                h_el[i3]        <= hdr_el_q[16*i3 +: 16];
                h_elev[i3]      <= hdr_elev_idx_q[8*i3 +: 8];
                h_flags[i3]     <= hdr_flags_q[2*i3 +: 2];
                h_fields_ok[i3] <= fields_ok[i3];
            end
            if (end_valid_q[i3]) begin
                v_key[i3]       <= h_key[i3];
                v_pulse[i3]     <= h_pulse[i3];
                v_n[i3]         <= h_n[i3];
                v_az[i3]        <= h_az[i3];
                v_el[i3]        <= h_el[i3];
                v_elev[i3]      <= h_elev[i3];
                v_flags[i3]     <= h_flags[i3];
                v_fields_ok[i3] <= h_fields_ok[i3];
                v_good[i3]      <= end_good_q[i3];

                // index tests for the compare phase
                v_last_of[i3]   <= (h_pulse[i3] == h_n[i3] - 8'd1);
                v_zero_of[i3]   <= (h_pulse[i3] == 8'd0);
                v_remaining[i3] <= (h_pulse[i3] < h_n[i3]) ? h_n[i3] - 8'd1 - h_pulse[i3] : 8'd0;
            end
        end

    // ========================================================================
    // Beam state
    // ========================================================================

    reg [3:0]  open;
    reg [3:0]  okay;
    reg [31:0] key        [0:3];
    reg [7:0]  next_pulse [0:3];
    reg [7:0]  cur_n      [0:3];
    reg [15:0] d_az       [0:3];
    reg [15:0] d_el       [0:3];
    reg [7:0]  d_n        [0:3];
    reg [7:0]  d_elev     [0:3];
    reg [1:0]  d_flags    [0:3];
    reg [3:0]  d_seen;

    // Pulse interval, measured between good frames of consecutive pulses.
    // Pulse indices are kept plus one and the last good frame's wrap as a
    // flag, so that the compare phase has no adder after the beam select.
    reg [31:0] lg_key        [0:3];
    reg [7:0]  lg_pulse_next [0:3];
    reg [3:0]  lg_last;
    reg [3:0]  lg_valid;
    reg [23:0] lg_time       [0:3];
    reg [23:0] now;
    reg [23:0] now_ahead;
    reg [95:0] interval;
    reg [3:0]  interval_ok;

    // Predicted last-pulse end plus the skew allowance, counted down
    reg [3:0]  pred_on, pred_done, pred_phase;
    reg [31:0] pred_pulses;
    reg [95:0] pred_timer;
    reg [3:0]  pred_zero;

    // Radial period after the newest first close, for silent links
    reg [23:0] last_interval;
    reg        last_interval_ok;
    reg        silent_on, silent_due, silent_skew;
    reg [7:0]  silent_pulses;
    reg [23:0] silent_timer;
    reg [23:0] silent_interval;
    reg [1:0]  silent_count;

    // ========================================================================
    // Closed-radial table
    // ========================================================================

    // Each radial that some beam has closed is held until every beam has
    // closed it, with its first close's descriptor and the time since that
    // close. Entries are allocated in a ring, so the ring order from the
    // allocation pointer is the order of first closes.
    reg [3:0]  t_live;
    reg [3:0]  t_forced;
    reg [31:0] t_key   [0:3];
    reg [15:0] t_az    [0:3];
    reg [15:0] t_el    [0:3];
    reg [7:0]  t_n     [0:3];
    reg [7:0]  t_elev  [0:3];
    reg [1:0]  t_flags [0:3];
    reg [3:0]  t_mask [0:3];
    reg [95:0] t_age;
    reg [3:0]  t_expired;
    reg [1:0]  t_next;
    reg [3:0]  alloc_hot;
    reg        t_used;

    // Entry t_next - 1 holds the newest first close, retired or not,
    // because an allocation always writes entry t_next.
    wire [1:0]  newest       = t_next - 2'd1;

    // The newest entry's fields are copied behind the table, to keep the
    // entry select and the increment out of the queue write. The key takes
    // two cycles and the rest one. An allocation comes five cycles before
    // the next compare phase.
    reg [31:0] newest_key;
    reg [31:0] lost_key;
    reg [15:0] newest_az;
    reg [15:0] newest_el;
    reg [7:0]  newest_n;
    reg [7:0]  newest_elev;
    reg        newest_end;

    always @(posedge clk) begin
        newest_key  <= t_key[newest];
        lost_key    <= {newest_key[31:16], newest_key[15:0] + 16'd1};
        newest_az   <= t_az[newest];
        newest_el   <= t_el[newest];
        newest_n    <= t_n[newest];
        newest_elev <= t_elev[newest];
        newest_end  <= t_flags[newest][1];
    end

    // Radials closed on every beam, most recent first
    reg [31:0] r_key [0:3];
    reg [3:0]  r_valid;

    // Registered to keep the age compare out of the select path. A new
    // entry starts from its own forced bit, not from the old occupant's.
    wire       allocate;
    wire [1:0] alloc_entry;
    reg        alloc_forced;

    always @(posedge clk)
        for (i4 = 0; i4 < 4; i4 = i4 + 1)
            if (allocate && alloc_hot[i4])
                t_expired[i4] <= alloc_forced;
            else
                t_expired[i4] <= t_forced[i4] || (t_age[24*i4 +: 24] >= skew_allow);

    // ========================================================================
    // Timeout
    // ========================================================================

    reg [23:0] idle_count;
    reg        idle_armed;
    reg        timeout_closing;
    reg        timeout_fire;

    always @(posedge clk or posedge rst)
        if (rst) begin
            idle_count      <= 24'd0;
            idle_armed      <= 1'b0;
            timeout_fire    <= 1'b0;
            timeout_closing <= 1'b0;
        end else begin
            timeout_fire <= 1'b0;
            if (|end_valid_q) begin
                idle_count <= 24'd0;
                idle_armed <= 1'b1;
            end else begin
                if (idle_count != 24'hFFFFFF)
                    idle_count <= idle_count + 24'd1;
                if (idle_armed && (timeout != 24'd0) && (idle_count >= timeout)) begin
                    idle_armed   <= 1'b0;
                    timeout_fire <= 1'b1;
                end
            end
            if (timeout_fire && (|open))
                timeout_closing <= 1'b1;
            else if (!(|open))
                timeout_closing <= 1'b0;
        end

    // ========================================================================
    // Engine, select
    // ========================================================================

    // Each action takes seven cycles (select, pick, compare, decide, apply,
    // then settle and choose, in which the next candidates are registered
    // from the new state), so no action sees a state that another is
    // changing.
    // The order
    // is: a pulse mode, a verdict step, a skew-allowance close, a timeout or
    // disable close, a predicted close. Pulse modes go first because the
    // lane needs the mode at the pulse's first gate, at least 160 cycles
    // after its header.
    localparam [2:0] ACT_NONE    = 3'd0;
    localparam [2:0] ACT_MODE    = 3'd1;
    localparam [2:0] ACT_VERDICT = 3'd2;
    localparam [2:0] ACT_SKEW    = 3'd3;
    localparam [2:0] ACT_SHUT    = 3'd4;
    localparam [2:0] ACT_PREDICT = 3'd5;
    localparam [2:0] ACT_SILENT  = 3'd6;

    localparam [1:0] V_FIRST     = 2'd0;
    localparam [1:0] V_CLOSE_OLD = 2'd1;
    localparam [1:0] V_OPEN      = 2'd2;
    localparam [1:0] V_LAST      = 2'd3;

    localparam [2:0] P_SELECT    = 3'd0;
    localparam [2:0] P_PICK      = 3'd6;
    localparam [2:0] P_COMPARE   = 3'd1;
    localparam [2:0] P_DECIDE    = 3'd2;
    localparam [2:0] P_APPLY     = 3'd3;
    localparam [2:0] P_SETTLE    = 3'd4;
    localparam [2:0] P_CHOOSE    = 3'd5;

    reg [2:0]  phase;
    reg [1:0]  v_step;
    reg [1:0]  v_beam;
    reg        v_busy;
    reg [1:0]  predict_beam;
    reg        predict_pending;
    reg [1:0]  predict_pick;
    reg [3:0]  valid_waiting;

    reg [3:0] skew_candidates;
    always @*
        for (i6 = 0; i6 < 4; i6 = i6 + 1)
            skew_candidates[i6] = t_live[i6] && t_expired[i6] && (t_mask[i6] != 4'hF);

    reg  [1:0] skew_entry;
    reg        skew_any;
    always @(posedge clk) begin
        skew_entry <= ring_first(skew_candidates, alloc_hot);
        skew_any   <= |skew_candidates;
    end
    wire [1:0] skew_beam  = lowest(~t_mask[skew_entry]);

    wire       shut_any   = (timeout_closing || !enable) && (|open);
    wire [1:0] shut_beam  = lowest(open);

    // A beam whose next header is already waiting gets its verdict first.
    wire       verdict_any  = v_busy || (|v_pend);
    wire [3:0] verdict_hurry = v_pend & need_mode;
    wire [1:0] verdict_beam = v_busy ? v_beam
                            : (|verdict_hurry) ? lowest(verdict_hurry) : lowest(v_pend);

    wire [3:0] mode_ready = need_mode & ~v_pend & ~valid_waiting
                          & ~({4{v_busy}} & (4'd1 << v_beam));
    wire       mode_any   = |mode_ready;
    wire [1:0] mode_beam  = lowest(mode_ready);

    wire       predict_any = predict_pending
                          || (open[predict_beam] && pred_on[predict_beam] && pred_done[predict_beam]);

    wire       silent_any = silent_due && !(|open) && enable;

    wire [2:0] next_action = mode_any    ? ACT_MODE
                           : verdict_any ? ACT_VERDICT
                           : skew_any    ? ACT_SKEW
                           : shut_any    ? ACT_SHUT
                           : predict_any ? ACT_PREDICT
                           : silent_any  ? ACT_SILENT
                           : ACT_NONE;

    reg [1:0] next_beam;
    always @*
        case (next_action)
            ACT_MODE:    next_beam = mode_beam;
            ACT_VERDICT: next_beam = verdict_beam;
            ACT_SKEW:    next_beam = skew_beam;
            ACT_SHUT:    next_beam = shut_beam;
            ACT_SILENT:  next_beam = 2'd0;
            default:     next_beam = predict_pending ? predict_pick : predict_beam;
        endcase

    reg [2:0] action;
    reg [1:0] sel_beam;
    reg [1:0] sel_entry;
    reg [1:0] sel_step;

    always @(posedge clk or posedge rst)
        if (rst)
            action <= ACT_NONE;
        else
            action <= (phase == P_CHOOSE || phase == P_SELECT) ? next_action : ACT_NONE;

    always @(posedge clk) begin
        sel_beam  <= next_beam;
        sel_entry <= skew_entry;
        sel_step  <= v_busy ? v_step : V_FIRST;
    end

    // The subject key is picked in two steps: the candidates of the chosen
    // beam and entry, then the one that the action needs.
    reg [31:0] cand_header, cand_open_key, cand_verdict, cand_table;
    reg        cand_open;

    always @(posedge clk)
        if (phase == P_SELECT) begin
            cand_header   <= h_key[sel_beam];
            cand_open_key <= key[sel_beam];
            cand_verdict  <= v_key[sel_beam];
            cand_table    <= t_key[sel_entry];
            cand_open     <= open[sel_beam];
        end

    reg [2:0]  act;
    reg [31:0] sel_key;
    reg [1:0]  act_step;
    always @*
        case (act)
            ACT_MODE:    sel_key = cand_header;
            ACT_VERDICT: sel_key = (act_step == V_CLOSE_OLD) ? cand_open_key : cand_verdict;
            ACT_SKEW:    sel_key = cand_open ? cand_open_key : cand_table;
            default:     sel_key = cand_open_key;
        endcase

    reg [1:0]  subject_beam;
    reg [3:0]  subject_hot;
    reg [31:0] subject_last_good;
    reg [31:0] subject;
    reg [1:0]  act_entry;

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase <= P_SELECT;
            act   <= ACT_NONE;
        end else
            case (phase)
                P_SELECT: begin
                    act <= action;
                    if (action != ACT_NONE)
                        phase <= P_PICK;
                end
                P_PICK:    phase <= P_COMPARE;
                P_COMPARE: phase <= P_DECIDE;
                P_DECIDE:  phase <= P_APPLY;
                P_APPLY:   phase <= P_SETTLE;
                P_SETTLE:  phase <= P_CHOOSE;
                default:   phase <= P_SELECT;
            endcase

    // A copy of the subject beam for the lane and queue levels alone, kept
    // so that synthesis does not merge it back into the widely loaded one
    reg [1:0] lane_beam;

    (* keep *)
    always @(posedge clk)
        if (phase == P_SELECT)
            lane_beam <= sel_beam;

    always @(posedge clk) begin
        if (phase == P_SELECT) begin
            subject_beam <= sel_beam;
            subject_hot  <= 4'd1 << sel_beam;
            act_entry    <= sel_entry;
            act_step     <= sel_step;
        end
        if (phase == P_PICK) begin
            subject           <= sel_key;
            subject_last_good <= lg_key[subject_beam];
        end
    end

    // ========================================================================
    // Engine, compare
    // ========================================================================

    reg [3:0] hit_table;
    reg [3:0] hit_closed;
    reg [3:0] hit_open;
    reg [3:0] hit_recent;
    reg       hit_last_good;

    // Radials that other beams have closed and this beam has not
    reg [3:0] catch_up;

    // Pulse-index and dwell comparisons of the subject beam
    reg       v_next, v_same_n, v_last, v_zero, lg_next, lg_wrap;
    reg       h_next, h_same_n, h_zero;
    reg [7:0] remaining;
    reg       lost_end;

    // Subject beam fields for the apply phase. They change only in an
    // apply phase, so they hold from here to the next one.
    reg [7:0] subject_pulse_next;
    reg [7:0] subject_n;
    reg       subject_end;

    always @(posedge clk)
        if (phase == P_COMPARE) begin
            lost_end    <= t_used && v_flags[subject_beam][0] && !newest_end
                        && (lost_key[31:16] != subject[31:16]);
            for (i15 = 0; i15 < 4; i15 = i15 + 1) begin
                hit_table[i15]  <= t_live[i15] && (t_key[i15] == subject);
                hit_closed[i15] <= t_live[i15] && (t_key[i15] == subject) && t_mask[i15][subject_beam];
                catch_up[i15]   <= t_live[i15] && (t_key[i15] != subject) && !t_mask[i15][subject_beam];
                hit_open[i15]   <= open[i15] && (key[i15] == subject);
                hit_recent[i15] <= r_valid[i15] && (r_key[i15] == subject);
            end
            hit_last_good <= (subject_last_good == subject);

            v_next    <= (v_pulse[subject_beam] == next_pulse[subject_beam]);
            v_same_n  <= (v_n[subject_beam] == cur_n[subject_beam]);
            v_last    <= v_last_of[subject_beam];
            v_zero    <= v_zero_of[subject_beam];
            lg_next   <= (v_pulse[subject_beam] == lg_pulse_next[subject_beam]);
            lg_wrap   <= lg_last[subject_beam];
            h_next    <= (h_pulse[subject_beam] == next_pulse[subject_beam]);
            h_same_n  <= (h_n[subject_beam] == cur_n[subject_beam]);
            h_zero    <= (h_pulse[subject_beam] == 8'd0);
            remaining <= v_remaining[subject_beam];

            subject_pulse_next <= v_pulse[subject_beam] + 8'd1;
            subject_n          <= d_n[subject_beam];
            subject_end        <= d_flags[subject_beam][1];
        end

    // ========================================================================
    // Engine, decide
    // ========================================================================

    wire [1:0] sb = subject_beam;

    wire       hit_retired = |hit_recent;
    wire       closed_here = (|hit_closed) || hit_retired;
    wire       in_table    = |hit_table;

    wire       consecutive = lg_valid[sb]
                          && ((hit_last_good && lg_next) || (!hit_last_good && v_zero && lg_wrap));
    wire       same_ok     = okay[sb] && v_next && v_same_n && v_fields_ok[sb];

    // Predicted close: every beam with the radial open and a measured
    // interval has passed its own predicted end plus the allowance. The
    // lowest beam holding the radial closes first, so that its descriptor
    // is the one that beams without the radial take.
    wire       predict_due  = open[sb] && (predict_pending || (pred_on[sb] && pred_done[sb]))
                           && !in_table && !hit_retired
                           && ((hit_open & pred_on & ~pred_done) == 4'd0);
    wire [1:0] predict_low  = lowest(hit_open);
    wire       predict_fire = predict_due && (predict_low == sb);

    wire       mode_next = okay[sb] && h_next && h_same_n && h_fields_ok[sb];
    wire       mode_new  = h_zero && h_fields_ok[sb];

    reg        dc_own, dc_missing, dc_lost, dc_silent, dc_valid, dc_forced;
    reg [1:0]  dc_entry;
    reg        dc_finish;
    reg [1:0]  dc_next;
    reg        dc_open, dc_same, dc_bad, dc_discard, dc_good;
    reg        dc_mode;
    reg [1:0]  dc_mode_value;

    always @* begin
        dc_own        = 1'b0;
        dc_missing    = 1'b0;
        dc_lost       = 1'b0;
        dc_silent     = 1'b0;
        dc_valid      = 1'b0;
        dc_forced     = 1'b0;
        dc_entry      = act_entry;
        dc_finish     = 1'b0;
        dc_next       = V_FIRST;
        dc_open       = 1'b0;
        dc_same       = 1'b0;
        dc_bad        = 1'b0;
        dc_discard    = 1'b0;
        dc_good       = 1'b0;
        dc_mode       = 1'b0;
        dc_mode_value = MODE_DISCARD;

        case (act)
            ACT_MODE: begin
                dc_mode = 1'b1;
                if (!enable || closed_here)
                    dc_mode_value = MODE_DISCARD;
                else if (hit_open[sb])
                    dc_mode_value = mode_next ? MODE_ADD : MODE_DISCARD;
                else
                    dc_mode_value = mode_new ? MODE_FIRST : MODE_DISCARD;
            end

            ACT_VERDICT:
                case (act_step)
                    V_FIRST:
                        if (!v_enabled[sb])
                            dc_finish = 1'b1;
                        else if (!v_good[sb]) begin
                            dc_bad    = 1'b1;
                            dc_finish = 1'b1;
                        end else if (closed_here) begin
                            dc_discard = 1'b1;
                            dc_finish  = 1'b1;
                        end else begin
                            dc_good = 1'b1;
                            if (hit_open[sb]) begin
                                dc_same   = 1'b1;
                                dc_finish = 1'b1;
                                dc_own    = v_last;
                                dc_valid  = same_ok;
                            end else if (open[sb])
                                dc_next = V_CLOSE_OLD;
                            else
                                dc_next = V_OPEN;
                        end
                    V_CLOSE_OLD: begin
                        dc_own  = 1'b1;
                        dc_next = V_OPEN;
                    end
                    // The first radial of a sweep whose previous sweep
                    // never ended closes that sweep's lost last radial.
                    V_OPEN:
                        if (|catch_up) begin
                            dc_missing = 1'b1;
                            dc_entry   = ring_first(catch_up, alloc_hot);
                            dc_next    = V_OPEN;
                        end else if (lost_end) begin
                            dc_lost = 1'b1;
                            dc_next = V_OPEN;
                        end else begin
                            dc_open = 1'b1;
                            if (v_last)
                                dc_next = V_LAST;
                            else
                                dc_finish = 1'b1;
                        end
                    default: begin
                        dc_own    = 1'b1;
                        dc_valid  = okay[sb];
                        dc_finish = 1'b1;
                    end
                endcase

            // A beam still holding another radial closes it first.
            ACT_SKEW:
                if (open[sb])
                    dc_own = 1'b1;
                else
                    dc_missing = 1'b1;

            ACT_SHUT:
                dc_own = open[sb];

            ACT_PREDICT:
                if (predict_fire) begin
                    dc_own    = 1'b1;
                    dc_forced = 1'b1;
                end

            // Beam 0 takes the first close, the others follow at once by
            // the skew rule because the entry is forced.
            ACT_SILENT:
                if (silent_any) begin
                    dc_silent = 1'b1;
                    dc_forced = 1'b1;
                end

            default: ;
        endcase
    end

    // A valid close always finds its lane idle (the previous close of that
    // beam is at least 15 frames earlier). If it ever did not, its read-out
    // could not stay ahead of the next dwell, so it is sent as invalid and
    // counted.
    reg [2:0]  q_count [0:3];

    // The lane's busy flag comes back three cycles after a request, through
    // its port register and ours, so the request itself marks the lane busy
    // for the two cycles in between. The lane shows the end of a read-out
    // two cycles early for the same reason.
    reg [3:0]  req_sent, req_sent_late;
    wire [3:0] lane_busy  = ro_busy_q | req_sent | req_sent_late;
    wire       lane_idle  = (q_count[lane_beam] == 3'd0) && !lane_busy[lane_beam] && !ro_req[lane_beam];
    wire       queue_full = (q_count[lane_beam] == 3'd4);

    wire       do_own, do_missing, do_lost, do_silent;
    wire       do_close, do_valid_radial, do_allocate, do_verdict, do_mode;
    wire       do_open, do_same, do_bad, do_discard, do_good;
    reg        do_forced;
    reg        do_lane_idle, do_queue_room;
    reg [1:0]  do_entry;
    reg        do_finish;
    reg [1:0]  do_next;
    reg        do_consecutive, do_same_ok, do_in_table;
    reg [1:0]  do_table_entry;
    reg [1:0]  do_mode_value;

    // Decision strobes, high in the apply cycle only
    localparam [13:0] NO_STROBES = 14'd0;

    wire [13:0] dc_strobes = {dc_own, dc_missing, dc_lost, dc_silent,
                              dc_own || dc_missing || dc_lost || dc_silent,
                              dc_own && dc_valid,
                              (dc_own && !in_table) || dc_lost || dc_silent,
                              act == ACT_VERDICT, dc_mode,
                              dc_open, dc_same, dc_bad, dc_discard, dc_good};
    reg  [13:0] do_strobes;

    always @(posedge clk or posedge rst)
        if (rst)
            do_strobes <= NO_STROBES;
        else
            do_strobes <= (phase == P_DECIDE) ? dc_strobes : NO_STROBES;

    assign {do_own, do_missing, do_lost, do_silent,
            do_close,
            do_valid_radial,
            do_allocate,
            do_verdict, do_mode,
            do_open, do_same, do_bad, do_discard, do_good} = do_strobes;

    always @(posedge clk or posedge rst)
        if (rst) begin
            predict_pending <= 1'b0;
            predict_pick    <= 2'd0;
        end else if (phase == P_DECIDE && act == ACT_PREDICT) begin
            predict_pending <= predict_due && !predict_fire;
            predict_pick    <= predict_low;
        end

    // The lane and queue levels are taken with the decision and applied
    // to it a cycle later, to keep them off the end of the decision logic.
    always @(posedge clk)
        if (phase == P_DECIDE) begin
            do_lane_idle  <= lane_idle;
            do_queue_room <= !queue_full;
        end

    wire do_push       = do_close && do_queue_room;
    wire do_queue_full = do_close && !do_queue_room;
    wire do_valid      = do_valid_radial && do_lane_idle;
    wire do_late       = do_valid_radial && !do_lane_idle;

    always @(posedge clk)
        if (phase == P_DECIDE) begin
            do_forced      <= dc_forced;
            do_entry       <= dc_entry;
            do_finish      <= dc_finish;
            do_next        <= dc_next;
            do_consecutive <= consecutive;
            do_same_ok     <= same_ok;
            do_in_table    <= in_table;
            do_table_entry <= lowest(hit_table);
            do_mode_value  <= dc_mode_value;
        end

    // ========================================================================
    // Read-out queues
    // ========================================================================

    // Four closes per beam in distributed RAM, one write a cycle from the
    // engine, one read a cycle for the request of one beam in turn. The
    // largest burst is the close of the old radial, three catch-up closes
    // and a lost sweep end before a beam opens a new radial. Its first close
    // leaves at once for an idle lane, so four wait.
    reg  [82:0] queue_ram [0:15];
    reg  [1:0]  q_head [0:3];
    reg  [1:0]  q_tail [0:3];
    reg  [1:0]  send_beam;
    reg  [3:0]  send_turn;

    wire [82:0] own_word  = {!do_valid, key[sb], d_az[sb], d_el[sb], d_n[sb], d_elev[sb], d_flags[sb]};
    // A close that is not the beam's own radial keeps the elevation of the
    // last radial that the beam opened, so its weight set stays its own.
    wire [15:0] miss_el   = d_seen[sb] ? d_el[sb]   : t_el[do_entry];
    wire [7:0]  miss_elev = d_seen[sb] ? d_elev[sb] : t_elev[do_entry];
    wire [15:0] lost_el   = d_seen[sb] ? d_el[sb]   : newest_el;
    wire [7:0]  lost_elev = d_seen[sb] ? d_elev[sb] : newest_elev;

    wire [82:0] miss_word = {1'b1, t_key[do_entry], t_az[do_entry], miss_el, t_n[do_entry],
                             miss_elev, t_flags[do_entry]};
    wire [82:0] lost_word = {1'b1, lost_key, newest_az, lost_el, newest_n,
                             lost_elev, !do_silent, 1'b0};

    always @(posedge clk)
        if (do_push)
            queue_ram[{sb, q_tail[sb]}] <= do_own ? own_word
                                         : (do_lost || do_silent) ? lost_word : miss_word;

    reg  [16:0] gap_left [0:3];
    reg  [3:0]  gap_open;
    reg  [3:0]  send_ready;

    // The turn comes back to a beam four cycles after its request, when the
    // lane's busy flag has arrived, so it needs neither the request nor the
    // two cycles of cover that the decision needs.
    wire [82:0] send_word = queue_ram[{send_beam, q_head[send_beam]}];
    // The turn is also kept one-hot, so that each beam's send enable is one
    // LUT in front of its descriptor enables.
    wire [3:0]  send_hot  = send_turn & send_ready & ~ro_busy_q;
    wire        send_now  = |send_hot;

    // Read-out spacing
    // A generated read-out waits READOUT_GAP cycles from the beam's previous
    // request, and READOUT_GAP_END after one with the sweep end flag, so that
    // the window engine has ended its flushes and end passes and the output
    // buffer has drained before the next stream. A valid read-out never
    // waits. It is pushed only into an empty queue, so valid_waiting marks
    // the head word without a read of the queue RAM.
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (i36 = 0; i36 < 4; i36 = i36 + 1)
                gap_left[i36] <= 17'd0;
            gap_open <= 4'hF;
        end else
            for (i36 = 0; i36 < 4; i36 = i36 + 1) begin
                if (send_hot[i36]) begin
                    gap_left[i36] <= send_word[1] ? READOUT_GAP_END : READOUT_GAP;
                    gap_open[i36] <= 1'b0;
                end else begin
                    if (gap_left[i36] != 17'd0)
                        gap_left[i36] <= gap_left[i36] - 17'd1;
                    gap_open[i36] <= (gap_left[i36] <= 17'd1);
                end
            end

    // The turn's send condition is registered per beam from the next values
    // of the queue level, the hold and the valid mark, to keep the request
    // choice to one lookup before the descriptor enables.

    reg  [2:0] count_next [0:3];
    reg  [3:0] open_next, valid_next;

    always @* begin
        for (i37 = 0; i37 < 4; i37 = i37 + 1) begin
            count_next[i37] = q_count[i37] + ((do_push && subject_hot[i37]) ? 3'd1 : 3'd0)
                            - (send_hot[i37] ? 3'd1 : 3'd0);
            open_next[i37]  = !send_hot[i37] && (gap_left[i37] <= 17'd1);
            valid_next[i37] = !send_hot[i37] && (valid_waiting[i37] || (do_valid && subject_hot[i37]));
        end
    end

    always @(posedge clk or posedge rst)
        if (rst)
            send_ready <= 4'd0;
        else
            for (i38 = 0; i38 < 4; i38 = i38 + 1)
                send_ready[i38] <= (count_next[i38] != 3'd0) && (open_next[i38] || valid_next[i38]);

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (i22 = 0; i22 < 4; i22 = i22 + 1) begin
                q_head[i22]  <= 2'd0;
                q_tail[i22]  <= 2'd0;
                q_count[i22] <= 3'd0;
            end
            // The turn starts one step back because the engine runs a
            // cycle behind the ports. The requests then keep exactly the
            // timing of the unit without port registers, which the
            // lockstep test compares. The predicted-close turn does the same.
            send_beam     <= 2'd3;
            send_turn     <= 4'b1000;
            ro_req        <= 4'd0;
            ro_gen        <= 4'd0;
            valid_waiting <= 4'd0;
            req_sent      <= 4'd0;
            req_sent_late <= 4'd0;
        end else begin
            send_beam     <= send_beam + 2'd1;
            send_turn     <= {send_turn[2:0], send_turn[3]};
            ro_req        <= 4'd0;
            req_sent      <= ro_req;
            req_sent_late <= req_sent;
            for (i22 = 0; i22 < 4; i22 = i22 + 1) begin
                q_count[i22] <= count_next[i22];
                if (do_push && subject_hot[i22])
                    q_tail[i22] <= q_tail[i22] + 2'd1;
                if (send_hot[i22])
                    q_head[i22] <= q_head[i22] + 2'd1;
            end
            if (do_valid)
                valid_waiting[sb] <= 1'b1;
            if (send_now) begin
                ro_req[send_beam]        <= 1'b1;
                ro_gen[send_beam]        <= send_word[82];
                valid_waiting[send_beam] <= 1'b0;
            end
        end

    always @(posedge clk)
        for (i23 = 0; i23 < 4; i23 = i23 + 1)
            if (send_hot[i23])
                ro_desc[96*i23 +: 96] <= {send_word[81:50], send_word[49:34], send_word[33:18],
                                        send_word[17:10], send_word[9:2], 5'd0,
                                        send_word[1:0], !send_word[82], i23[1:0], 6'd0};

    // ========================================================================
    // Engine, apply
    // ========================================================================

    // The allocation is decided with the close, and the entry is also kept
    // one-hot, because both fan out to every table entry.
    assign alloc_entry = t_next;
    assign allocate    = do_allocate;
    always @*
        alloc_forced = do_forced;
    wire [3:0] full_mask;
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : full
            assign full_mask[e] = t_live[e] && (t_mask[e] == 4'hF);
        end
    endgenerate
    // A full entry retires in the choose cycle after the action that filled
    // it, so retirement never meets an allocation.
    reg        retire_any;
    reg [1:0]  retire_entry;
    always @(posedge clk) begin
        retire_any   <= |full_mask;
        retire_entry <= lowest(full_mask);
    end
    wire       overwrite    = allocate && (|(t_live & alloc_hot));

    // The overflow count takes the allocation entry's state from a register
    // to keep the table masks off the counter enable. The table holds still
    // from the decide cycle to the apply cycle, in which allocate is high.
    reg        alloc_unfilled;
    always @(posedge clk)
        alloc_unfilled <= |(alloc_hot & t_live & ~full_mask);
    wire       retire_now   = retire_any && (phase == P_CHOOSE);
    wire [31:0] retired_key = (phase == P_APPLY) ? t_key[alloc_entry] : t_key[retire_entry];

    always @* begin
        mode_done    = do_mode ? subject_hot : 4'd0;
        verdict_done = (do_verdict && do_finish) ? subject_hot : 4'd0;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            v_busy       <= 1'b0;
            v_step       <= V_FIRST;
            v_beam       <= 2'd0;
            predict_beam <= 2'd3;
            pm_push      <= 4'd0;
            pm_mode      <= 8'd0;
            open         <= 4'd0;
            okay         <= 4'd0;
            d_seen       <= 4'd0;
            lg_valid     <= 4'd0;
            interval_ok  <= 4'd0;
            t_live       <= 4'd0;
            t_forced     <= 4'd0;
            t_next       <= 2'd0;
            alloc_hot    <= 4'b0001;
            t_used       <= 1'b0;
            for (i27 = 0; i27 < 4; i27 = i27 + 1)
                t_mask[i27] <= 4'd0;
            r_valid      <= 4'd0;
        end else begin
            if (phase == P_SELECT && (action == ACT_PREDICT || action == ACT_NONE))
                predict_beam <= predict_beam + 2'd1;

            pm_push <= mode_done;
            if (do_mode)
                pm_mode[2*sb +: 2] <= do_mode_value;

            if (do_verdict) begin
                v_beam <= sb;
                v_busy <= !do_finish;
                v_step <= do_next;
            end

            // link resets spoil the open radial
            for (i27 = 0; i27 < 4; i27 = i27 + 1)
                if (link_rst_q[i27])
                    okay[i27] <= 1'b0;

            if (do_bad)
                okay[sb] <= 1'b0;

            if (do_good) begin
                lg_valid[sb] <= 1'b1;
                if (do_consecutive)
                    interval_ok[sb] <= 1'b1;
            end

            if (do_same)
                okay[sb] <= do_same_ok && !link_rst_q[sb];

            if (do_own)
                open[sb] <= 1'b0;

            if (do_open) begin
                open[sb]   <= 1'b1;
                d_seen[sb] <= 1'b1;
                okay[sb] <= v_zero && v_fields_ok[sb] && !link_rst_q[sb];
            end

            // table: close marks, allocation and retirement
            for (i27 = 0; i27 < 4; i27 = i27 + 1) begin
                if (do_own && do_in_table && do_table_entry == i27[1:0])
                    t_mask[i27] <= t_mask[i27] | subject_hot;
                if (do_missing && do_entry == i27[1:0])
                    t_mask[i27] <= t_mask[i27] | subject_hot;
                if (allocate && alloc_hot[i27])
                    t_mask[i27] <= subject_hot;
            end
            if (do_own && do_in_table && do_forced)
                t_forced[do_table_entry] <= 1'b1;
            for (i27 = 0; i27 < 4; i27 = i27 + 1)
                if (allocate && alloc_hot[i27]) begin
                    t_live[i27]   <= 1'b1;
                    t_forced[i27] <= do_forced;
                end
            if (allocate) begin
                t_next    <= t_next + 2'd1;
                alloc_hot <= {alloc_hot[2:0], alloc_hot[3]};
                t_used    <= 1'b1;
            end
            if (retire_now)
                t_live[retire_entry] <= 1'b0;
            if (overwrite || retire_now)
                r_valid <= {r_valid[2:0], 1'b1};
        end

    // Wide fields without reset
    always @(posedge clk) begin
        if (overwrite || retire_now) begin
            r_key[3] <= r_key[2];
            r_key[2] <= r_key[1];
            r_key[1] <= r_key[0];
            r_key[0] <= retired_key;
        end

        if (allocate && (do_lost || do_silent)) begin
            t_key[alloc_entry]   <= lost_key;
            t_az[alloc_entry]    <= newest_az;
            t_el[alloc_entry]    <= lost_el;
            t_n[alloc_entry]     <= newest_n;
            t_elev[alloc_entry]  <= lost_elev;
            t_flags[alloc_entry] <= {!do_silent, 1'b0};
        end else if (allocate) begin
            t_key[alloc_entry]   <= key[sb];
            t_az[alloc_entry]    <= d_az[sb];
            t_el[alloc_entry]    <= d_el[sb];
            t_n[alloc_entry]     <= d_n[sb];
            t_elev[alloc_entry]  <= d_elev[sb];
            t_flags[alloc_entry] <= d_flags[sb];
        end

        if (do_good) begin
            lg_time[sb]       <= now;
            lg_key[sb]        <= subject;
            lg_pulse_next[sb] <= subject_pulse_next;
            lg_last[sb]       <= v_last;
        end

        if (do_same) begin
            next_pulse[sb] <= subject_pulse_next;
            cur_n[sb]      <= v_n[sb];
        end

        if (do_open) begin
            key[sb]        <= subject;
            next_pulse[sb] <= subject_pulse_next;
            cur_n[sb]      <= v_n[sb];
            d_az[sb]       <= v_az[sb];
            d_el[sb]       <= v_el[sb];
            d_n[sb]        <= v_n[sb];
            d_elev[sb]     <= v_elev[sb];
            d_flags[sb]    <= v_flags[sb];
        end
    end

    // Ages, in cycles since the first close
    always @(posedge clk)
        for (i29 = 0; i29 < 4; i29 = i29 + 1)
            if (allocate && alloc_hot[i29])
                t_age[24*i29 +: 24] <= 24'd0;
            else if (t_age[24*i29 +: 24] != 24'hFFFFFF)
                t_age[24*i29 +: 24] <= t_age[24*i29 +: 24] + 24'd1;

    // ========================================================================
    // Interval counters and predicted ends, per beam
    // ========================================================================

    wire       reload    = do_same || do_open;

    // One free-running time base for the intervals. It wraps after 139.8 ms,
    // far beyond the longest pulse interval.
    always @(posedge clk or posedge rst)
        if (rst) begin
            now       <= 24'd0;
            now_ahead <= 24'd1;
        end else begin
            now       <= now + 24'd1;
            now_ahead <= now_ahead + 24'd1;
        end

    // The time since the last good frame is used in the apply phase. It is
    // formed a cycle early from the time base that runs one count ahead,
    // because sb and the beam's last good time hold still from the pick
    // phase to the apply phase.
    reg [23:0] since_good;
    always @(posedge clk)
        since_good <= now_ahead - lg_time[sb];

    // The timers are reset so that each zero flag is exact from the first
    // reset on. The reset also takes the timers' LSR, so the reload to zero
    // is a data input and the enable, a flag test, stays off the LSR.
    always @(posedge clk or posedge rst)
        if (rst) begin
            interval   <= 96'd0;
            pred_on    <= 4'd0;
            pred_done  <= 4'd0;
            pred_phase <= 4'd0;
            pred_timer <= 96'd0;
            pred_zero  <= 4'hF;
        end else
            for (i31 = 0; i31 < 4; i31 = i31 + 1) begin
                if (do_good && do_consecutive && subject_hot[i31])
                    interval[24*i31 +: 24] <= since_good;

                if (reload && subject_hot[i31]) begin
                    pred_on[i31]             <= do_consecutive || interval_ok[i31];
                    pred_done[i31]           <= 1'b0;
                    pred_phase[i31]          <= 1'b0;
                    pred_pulses[8*i31 +: 8]  <= remaining;
                    pred_timer[24*i31 +: 24] <= 24'd0;
                    pred_zero[i31]           <= 1'b1;
                end else if (do_own && subject_hot[i31])
                    pred_on[i31] <= 1'b0;
                else if (pred_on[i31] && !pred_done[i31]) begin
                    if (!pred_zero[i31]) begin
                        pred_timer[24*i31 +: 24] <= pred_timer[24*i31 +: 24] - 24'd1;
                        pred_zero[i31]           <= pred_timer[24*i31 +: 24] == 24'd1;
                    end else if (!pred_phase[i31] && pred_pulses[8*i31 +: 8] != 8'd0) begin
                        pred_pulses[8*i31 +: 8]  <= pred_pulses[8*i31 +: 8] - 8'd1;
                        pred_timer[24*i31 +: 24] <= interval[24*i31 +: 24];
                        pred_zero[i31]           <= interval[24*i31 +: 24] == 24'd0;
                    end else if (!pred_phase[i31]) begin
                        pred_phase[i31]          <= 1'b1;
                        pred_timer[24*i31 +: 24] <= skew_allow;
                        pred_zero[i31]           <= skew_allow == 24'd0;
                    end else
                        pred_done[i31] <= 1'b1;
                end
            end

    // ========================================================================
    // Radial period of silent links
    // ========================================================================

    // Every first close starts one radial period, N pulse intervals plus the
    // skew allowance. Predicted and silent closes already carry the
    // allowance, so it is not added again. An open ends the period, and
    // so does a first close with the sweep end flag.
    wire        measured      = do_good && do_consecutive;
    wire [23:0] arm_interval  = measured ? since_good : last_interval;
    wire        arm_known     = measured || last_interval_ok;
    wire [7:0]  arm_n         = (do_lost || do_silent) ? newest_n : subject_n;
    wire        arm_end       = do_lost || (!do_silent && subject_end);
    wire [1:0]  arm_count     = do_silent ? silent_count + 2'd1 : 2'd0;
    wire        arm           = allocate && !arm_end && arm_known && (arm_count != SILENT_MAX)
                             && enable;

    always @(posedge clk or posedge rst)
        if (rst) begin
            last_interval_ok <= 1'b0;
            silent_on        <= 1'b0;
            silent_due       <= 1'b0;
            silent_count     <= 2'd0;
        end else begin
            if (measured)
                last_interval_ok <= 1'b1;

            if (arm) begin
                silent_on    <= 1'b1;
                silent_due   <= 1'b0;
                silent_count <= arm_count;
            end else if (allocate || do_open || !enable) begin
                silent_on  <= 1'b0;
                silent_due <= 1'b0;
            end else if (silent_on && !silent_due && silent_timer <= 24'd1
                         && silent_pulses <= 8'd1 && !silent_skew)
                silent_due <= 1'b1;
        end

    always @(posedge clk) begin
        if (measured)
            last_interval <= since_good;

        if (arm) begin
            silent_pulses   <= arm_n;
            silent_timer    <= arm_interval;
            silent_interval <= arm_interval;
            silent_skew     <= !do_forced;
        end else if (silent_on && !silent_due) begin
            if (silent_timer > 24'd1)
                silent_timer <= silent_timer - 24'd1;
            else if (silent_pulses > 8'd1) begin
                silent_pulses <= silent_pulses - 8'd1;
                silent_timer  <= silent_interval;
            end else if (silent_skew) begin
                silent_skew  <= 1'b0;
                silent_timer <= skew_allow;
            end
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    reg [63:0] valid_radials;
    reg [63:0] invalid_radials;
    reg [63:0] discarded_frames;
    reg [15:0] timeouts;
    reg [7:0]  table_overflows;
    reg [7:0]  queue_overflows;
    reg [7:0]  late_readouts;

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid_radials    <= 64'd0;
            invalid_radials  <= 64'd0;
            discarded_frames <= 64'd0;
            timeouts         <= 16'd0;
            table_overflows  <= 8'd0;
            queue_overflows  <= 8'd0;
            late_readouts    <= 8'd0;
        end else if (clear_counters) begin
            valid_radials    <= 64'd0;
            invalid_radials  <= 64'd0;
            discarded_frames <= 64'd0;
            timeouts         <= 16'd0;
            table_overflows  <= 8'd0;
            queue_overflows  <= 8'd0;
            late_readouts    <= 8'd0;
        end else begin
            for (i32 = 0; i32 < 4; i32 = i32 + 1) begin
                if (subject_hot[i32] && do_valid)
                    valid_radials[16*i32 +: 16] <= valid_radials[16*i32 +: 16] + 16'd1;
                else if (subject_hot[i32] && do_close)
                    invalid_radials[16*i32 +: 16] <= invalid_radials[16*i32 +: 16] + 16'd1;
                if (subject_hot[i32] && do_discard)
                    discarded_frames[16*i32 +: 16] <= discarded_frames[16*i32 +: 16] + 16'd1;
            end
            if (timeout_fire && (|open))
                timeouts <= timeouts + 16'd1;
            if (allocate && alloc_unfilled && table_overflows != 8'hFF)
                table_overflows <= table_overflows + 8'd1;
            if (do_queue_full && queue_overflows != 8'hFF)
                queue_overflows <= queue_overflows + 8'd1;
            if (do_late && late_readouts != 8'hFF)
                late_readouts <= late_readouts + 8'd1;
        end

    // ========================================================================
    // Register read
    // ========================================================================

    reg [3:0] live_queues;
    always @*
        for (i33 = 0; i33 < 4; i33 = i33 + 1)
            live_queues[i33] = (q_count[i33] != 3'd0);

    always @(posedge clk or posedge rst)
        if (rst)
            cfg_rdata <= 32'd0;
        else if (cfg_re && cfg_hit)
            case (cfg_addr[5:0])
                6'h00:   cfg_rdata <= {8'd0, skew_allow};
                6'h01:   cfg_rdata <= {8'd0, timeout};
                6'h02:   cfg_rdata <= {31'd0, enable};
                6'h03:   cfg_rdata <= {8'd0, t_live, acc_fault_q, live_queues, lane_busy, open & okay, open};
                6'h04:   cfg_rdata <= {interval_ok[0], 7'd0, interval[23:0]};
                6'h05:   cfg_rdata <= {interval_ok[1], 7'd0, interval[47:24]};
                6'h06:   cfg_rdata <= {interval_ok[2], 7'd0, interval[71:48]};
                6'h07:   cfg_rdata <= {interval_ok[3], 7'd0, interval[95:72]};
                6'h08:   cfg_rdata <= {invalid_radials[15:0],  valid_radials[15:0]};
                6'h09:   cfg_rdata <= {invalid_radials[31:16], valid_radials[31:16]};
                6'h0A:   cfg_rdata <= {invalid_radials[47:32], valid_radials[47:32]};
                6'h0B:   cfg_rdata <= {invalid_radials[63:48], valid_radials[63:48]};
                6'h0C:   cfg_rdata <= {16'd0, discarded_frames[15:0]};
                6'h0D:   cfg_rdata <= {16'd0, discarded_frames[31:16]};
                6'h0E:   cfg_rdata <= {16'd0, discarded_frames[47:32]};
                6'h0F:   cfg_rdata <= {16'd0, discarded_frames[63:48]};
                6'h10:   cfg_rdata <= {16'd0, timeouts};
                6'h11:   cfg_rdata <= {8'd0, late_readouts, table_overflows, queue_overflows};
                default: cfg_rdata <= 32'd0;
            endcase
        else
            cfg_rdata <= 32'd0;

`ifndef SYNTHESIS
    // The checks run from the end of the first reset on, because the
    // flip-flops hold arbitrary values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    always @(posedge clk) if (checks_on) begin
        for (i35 = 0; i35 < 4; i35 = i35 + 1) begin
            if (hdr_valid_q[i35] && need_mode[i35] && !mode_done[i35])
                $display("ERROR: %m: beam %0d header before its previous pulse mode", i35);
            if (end_valid_q[i35] && v_pend[i35] && !verdict_done[i35])
                $display("ERROR: %m: beam %0d verdict before the previous one was taken", i35);
        end
        if (do_late)
            $display("ERROR: %m: valid close of beam %0d with its lane busy", sb);
        if (send_now && (ro_req[send_beam] || req_sent[send_beam] || req_sent_late[send_beam]))
            $display("ERROR: %m: request of beam %0d before its busy flag has arrived", send_beam);
        if (do_queue_full)
            $display("ERROR: %m: read-out queue of beam %0d full", sb);
        if (overwrite && !full_mask[alloc_entry])
            $display("ERROR: %m: closed-radial table full");

        // retimed copies against their sources
        if ((phase == P_COMPARE || phase == P_APPLY)
            && ({lost_key[31:16], lost_key[15:0] - 16'd1, newest_az, newest_el, newest_n, newest_elev,
                 newest_end} != {t_key[newest], t_az[newest], t_el[newest], t_n[newest],
                                 t_elev[newest], t_flags[newest][1]}))
            $display("ERROR: %m: newest-entry copy stale at its use");
        if (phase == P_DECIDE) begin
            for (i35 = 0; i35 < 4; i35 = i35 + 1)
                if (hit_closed[i35] != (hit_table[i35] && t_mask[i35][sb])
                    || catch_up[i35] != (t_live[i35] && !t_mask[i35][sb] && !hit_table[i35]))
                    $display("ERROR: %m: table hits stale at the decision");
        end
        if (phase == P_COMPARE
            && (subject_hot != (4'd1 << sb) || subject_last_good != lg_key[sb]))
            $display("ERROR: %m: subject copies disagree");
        if ((alloc_hot != (4'd1 << t_next)
                             || allocate != ((do_own && !do_in_table) || do_lost || do_silent)))
            $display("ERROR: %m: allocation copies disagree");
        if (phase == P_APPLY && (do_good || do_same || do_open)
            && subject_pulse_next != v_pulse[sb] + 8'd1)
            $display("ERROR: %m: subject pulse index stale at its use");
        if (allocate && {subject_n, subject_end} != {d_n[sb], d_flags[sb][1]})
            $display("ERROR: %m: subject descriptor stale at its use");
        if (allocate
            && alloc_unfilled != (overwrite && !(|(full_mask & alloc_hot))))
            $display("ERROR: %m: allocation entry state stale at its use");
        if (phase == P_APPLY && since_good != now - lg_time[sb])
            $display("ERROR: %m: time since the last good frame stale at its use");
        for (i35 = 0; i35 < 4; i35 = i35 + 1)
            if (pred_zero[i35] != (pred_timer[24*i35 +: 24] == 24'd0))
                $display("ERROR: %m: beam %0d interval timer zero flag stale", i35);
        for (i35 = 0; i35 < 4; i35 = i35 + 1)
            if (send_ready[i35] != ((q_count[i35] != 3'd0)
                                                    && (gap_open[i35] || valid_waiting[i35])))
                $display("ERROR: %m: beam %0d send condition stale", i35);
        if (send_turn != (4'd1 << send_beam))
            $display("ERROR: %m: one-hot turn disagrees with the turn");
    end
`endif

endmodule

`default_nettype wire
