// ============================================================================
// accum_lane.v   Accumulator beam lane, record RAM and read-out
// ============================================================================

`default_nettype none

module accum_lane #(
    parameter [2:0] READ_SLOT = 3'd0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   slot,

    input  wire         pm_push,
    input  wire [1:0]   pm_mode,

    input  wire         fe_valid,
    input  wire         fe_first,
    input  wire [9:0]   fe_gate,

    input  wire [15:0]  fe_hi,
    input  wire [15:0]  fe_hq,
    input  wire [15:0]  fe_mag,
    input  wire [31:0]  fe_ph,
    input  wire [31:0]  fe_pv,
    input  wire [32:0]  fe_cr,
    input  wire [32:0]  fe_ci,

    input  wire         ro_req,
    input  wire         ro_gen,
    input  wire [95:0]  ro_desc,
    output wire         ro_busy,

    output reg          out_valid,
    output reg          out_first,
    output reg  [9:0]   out_gate,
    output reg  [95:0]  out_desc,
    output reg  [227:0] out_sums,

    output reg          fault
);

    localparam [1:0] MODE_DISCARD = 2'd0;
    localparam [1:0] MODE_FIRST   = 2'd1;

    // ========================================================================
    // Input registers
    // ========================================================================

    // The front-end bus runs to all four lanes, so it ends in a register
    // here. The address arrives four cycles ahead of its increments.
    reg         ctl_valid;
    reg         ctl_first;
    reg  [9:0]  ctl_gate;
    reg  [15:0] inc_hi, inc_hq, inc_mag;
    reg  [31:0] inc_ph, inc_pv;
    reg  [32:0] inc_cr, inc_ci;

    always @(posedge clk or posedge rst)
        if (rst)
            ctl_valid <= 1'b0;
        else
            ctl_valid <= fe_valid;

    always @(posedge clk) begin
        ctl_first <= fe_first;
        ctl_gate  <= fe_gate;
        inc_hi    <= fe_hi;
        inc_hq    <= fe_hq;
        inc_mag   <= fe_mag;
        inc_ph    <= fe_ph;
        inc_pv    <= fe_pv;
        inc_cr    <= fe_cr;
        inc_ci    <= fe_ci;
    end

    // ========================================================================
    // Pulse mode queue
    // ========================================================================

    reg [7:0] mode_queue;
    reg [2:0] mode_count;
    reg [3:0] push_count;

    wire       queue_full  = (mode_count == 3'd4);
    wire       queue_empty = (mode_count == 3'd0);
    wire       push_ok     = pm_push && !queue_full;
    wire       pop         = ctl_valid && ctl_first;
    wire [1:0] queue_head  = mode_queue[1:0];

    always @(posedge clk or posedge rst)
        if (rst) begin
            mode_queue <= 8'd0;
            mode_count <= 3'd0;
            push_count <= 4'd0;
        end else begin
            case ({push_ok, pop && !queue_empty})
                2'b10: begin
                    mode_queue[2*mode_count[1:0] +: 2] <= pm_mode;
                    mode_count <= mode_count + 3'd1;
                end
                2'b01: begin
                    mode_queue <= {2'd0, mode_queue[7:2]};
                    mode_count <= mode_count - 3'd1;
                end
                2'b11: begin
                    mode_queue <= {2'd0, mode_queue[7:2]};
                    mode_queue[2*(mode_count[1:0] - 2'd1) +: 2] <= pm_mode;
                end
                default: ;
            endcase
            if (push_ok)
                push_count <= push_count + 4'd1;
        end

    // ========================================================================
    // Update pipeline control, c0 to c5
    // ========================================================================

    // c0 loads the read address and the EBR is read at the end of c1. Its
    // data are registered beside the EBR in c2 and again in c3, added in c4
    // (low halves) and c5 (high halves), and written at the end of c6. The
    // read of the next update of this lane comes five cycles after its own
    // read, at the edge of that write, so two consecutive updates of one gate
    // would read stale data. They cannot meet, because a lane's updates
    // follow the gate order 0 to 1,023 and a pulse has 1,024 gates, and the
    // order is checked below.
    reg [1:0]  mode_now;
    reg [9:0]  last_gate;
    reg        gate_seen;

    wire [1:0] mode_gate = ctl_first ? (queue_empty ? MODE_DISCARD : queue_head) : mode_now;

    reg        c1_valid, c2_valid, c3_valid, c4_valid, c5_valid, c6_valid;
    reg        c1_first, c2_first, c3_first, c4_first, c5_first, c6_first;
    reg [1:0]  c1_mode,  c2_mode,  c3_mode,  c4_mode,  c5_mode;
    reg [9:0]  c1_gate,  c2_gate,  c3_gate,  c4_gate,  c5_gate;
    reg        clear_read;

    always @(posedge clk or posedge rst)
        if (rst) begin
            mode_now   <= MODE_DISCARD;
            c1_valid   <= 1'b0;
            c2_valid   <= 1'b0;
            c3_valid   <= 1'b0;
            c4_valid   <= 1'b0;
            c5_valid   <= 1'b0;
            c6_valid   <= 1'b0;
            clear_read <= 1'b0;
        end else begin
            if (pop)
                mode_now <= mode_gate;
            c1_valid   <= ctl_valid;
            c2_valid   <= c1_valid;
            c3_valid   <= c2_valid;
            c4_valid   <= c3_valid;
            c5_valid   <= c4_valid;
            c6_valid   <= c5_valid;
            clear_read <= c2_valid && (c2_mode == MODE_FIRST);
        end

    always @(posedge clk) begin
        c1_first <= ctl_first;
        c1_mode  <= mode_gate;
        c1_gate  <= ctl_gate;
        c2_first <= c1_first;
        c2_mode  <= c1_mode;
        c2_gate  <= c1_gate;
        c3_first <= c2_first;
        c3_mode  <= c2_mode;
        c3_gate  <= c2_gate;
        c4_first <= c3_first;
        c4_mode  <= c3_mode;
        c4_gate  <= c3_gate;
        c5_first <= c4_first;
        c5_mode  <= c4_mode;
        c5_gate  <= c4_gate;
        c6_first <= c5_first;
    end

    // ========================================================================
    // Read-out sequencing
    // ========================================================================

    // The read-out uses its own slot of the five-cycle frame, so it never
    // meets an update on the EBR read port or on the read register. Its
    // pace of one gate every five frames is exactly 25 cycles.
    reg        ro_active;
    reg        ro_generated;
    reg [95:0] ro_descriptor;
    reg [3:0]  ro_target;
    reg [9:0]  ro_next;
    reg [2:0]  ro_gap;
    reg        r1_valid, r2_valid, r3_valid, r4_valid;
    reg        r1_gen,   r2_gen,   r3_gen,   r4_gen;
    reg [9:0]  r1_gate,  r2_gate,  r3_gate,  r4_gate;

    reg [3:0]  written_pulses;
    reg [10:0] written_gates;

    // A read-out runs on into the next pulse, so the last pulse of the
    // radial counts as written as soon as a newer pulse has started.
    wire [3:0] target_lead = written_pulses - ro_target;
    wire       read_slot   = (slot == READ_SLOT);
    wire       pace_ok     = (ro_gap == 3'd4);
    wire       data_ready  = ro_generated
                          || ((target_lead != 4'd0) && !target_lead[3])
                          || ((target_lead == 4'd0) && (written_gates > {1'b0, ro_next}));
    wire ro_read    = ro_active && read_slot && pace_ok && data_ready;

    // Busy is registered from the next state of its terms, so that no OR
    // of five flops sits in front of its users.
    reg  ro_busy_q;
    reg  busy_shown;
    wire active_next = (ro_req && !ro_busy_q)                  ? 1'b1
                     : (ro_read && (ro_next == 10'd1023))      ? 1'b0
                     :                                           ro_active;

    // The sequencer reads busy through its own port register, and its
    // request reaches the lane through the accumulator's, so the flag shown
    // to it ends two cycles before the lane is idle. A request then reaches
    // the lane as soon after the end of a read-out as with no registers
    // between the units.
    always @(posedge clk or posedge rst)
        if (rst) begin
            ro_busy_q  <= 1'b0;
            busy_shown <= 1'b0;
        end else begin
            ro_busy_q  <= active_next || ro_read || r1_valid || r2_valid || r3_valid;
            busy_shown <= active_next || ro_read || r1_valid;
        end

    assign ro_busy = busy_shown;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ro_active <= 1'b0;
            ro_gap    <= 3'd4;
            r1_valid  <= 1'b0;
            r2_valid  <= 1'b0;
            r3_valid  <= 1'b0;
            r4_valid  <= 1'b0;
        end else begin
            if (ro_req && !ro_busy_q)
                ro_active <= 1'b1;
            else if (ro_read && (ro_next == 10'd1023))
                ro_active <= 1'b0;

            if (ro_read)
                ro_gap <= 3'd0;
            else if (read_slot && !pace_ok)
                ro_gap <= ro_gap + 3'd1;

            r1_valid <= ro_read;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            r4_valid <= r3_valid;
        end

    // The target is the pulse count pushed before the request, so the lane
    // waits until the last pulse of the radial is being written.
    always @(posedge clk) begin
        if (ro_req && !ro_busy_q) begin
            ro_generated  <= ro_gen;
            ro_descriptor <= ro_desc;
            ro_target     <= push_count;
            ro_next       <= 10'd0;
        end else if (ro_read)
            ro_next <= ro_next + 10'd1;

        r1_gen  <= ro_generated;
        r1_gate <= ro_next;
        r2_gen  <= r1_gen;
        r2_gate <= r1_gate;
        r3_gen  <= r2_gen;
        r3_gate <= r2_gate;
        r4_gen  <= r3_gen;
        r4_gate <= r3_gate;
    end

    // ========================================================================
    // Record RAM, 13 blocks of 1024 x 18
    // ========================================================================

    reg  [9:0]   read_address;
    // The top six bits of the last block are padding.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [233:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [227:0] read_hold;
    reg  [227:0] record;
    reg          write_enable;
    reg  [9:0]   write_address;
    wire [233:0] write_word;

    always @(posedge clk)
        if (ctl_valid)
            read_address <= ctl_gate;
        else if (ro_read)
            read_address <= ro_next;

    genvar k;
    generate
        for (k = 0; k < 13; k = k + 1) begin : block
            accum_ram u_ram (
                .clk           (clk),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_word[18*k +: 18]),
                .read_address  (read_address),
                .read_data     (read_word[18*k +: 18])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    // Read-during-write check of the record blocks, which are inferred
    // without a bypass. An update read is used unless its pulse is a first
    // or a discarded one, and a read-out read unless the stream is generated.
    wire update_read_used = c1_valid && (c1_mode != MODE_FIRST) && (c1_mode != MODE_DISCARD);
    wire readout_read_used = r1_valid && !r1_gen;

    always @(posedge clk)
        if (checks_on && write_enable && write_address == read_address
            && (update_read_used || readout_read_used)) begin
            $display("ERROR: %m: read and write of gate %0d in one cycle", write_address);
            $fatal(1);
        end
`endif

    // The EBR clock-to-out takes most of a cycle, so its data go straight
    // into a register with no logic in front, placed beside the block. A
    // first pulse adds to zero, cleared by the next register's own
    // synchronous reset.
    always @(posedge clk)
        read_hold <= read_word[227:0];

    always @(posedge clk)
        if (clear_read)
            record <= 228'd0;
        else
            record <= read_hold;

    // ========================================================================
    // Adders, c4 and c5
    // ========================================================================

    wire [22:0] old_shi = record[22:0];
    wire [22:0] old_shq = record[45:23];
    wire [23:0] old_sm  = record[69:46];
    wire [38:0] old_ph  = record[108:70];
    wire [38:0] old_pv  = record[147:109];
    wire [39:0] old_cr  = record[187:148];
    wire [39:0] old_ci  = record[227:188];

    reg  [22:0] s4_shi, s4_shq;
    reg  [23:0] s4_sm;
    reg  [20:0] s4_ph_low, s4_pv_low, s4_cr_low, s4_ci_low;
    reg  [18:0] s4_ph_old, s4_pv_old;
    reg  [19:0] s4_cr_old, s4_ci_old;
    reg  [11:0] s4_ph_inc, s4_pv_inc;
    reg  [12:0] s4_cr_inc, s4_ci_inc;

    always @(posedge clk) begin
        s4_shi    <= old_shi + {{7{inc_hi[15]}}, inc_hi};
        s4_shq    <= old_shq + {{7{inc_hq[15]}}, inc_hq};
        s4_sm     <= old_sm + {8'd0, inc_mag};
        s4_ph_low <= {1'b0, old_ph[19:0]} + {1'b0, inc_ph[19:0]};
        s4_pv_low <= {1'b0, old_pv[19:0]} + {1'b0, inc_pv[19:0]};
        s4_cr_low <= {1'b0, old_cr[19:0]} + {1'b0, inc_cr[19:0]};
        s4_ci_low <= {1'b0, old_ci[19:0]} + {1'b0, inc_ci[19:0]};
        s4_ph_old <= old_ph[38:20];
        s4_pv_old <= old_pv[38:20];
        s4_cr_old <= old_cr[39:20];
        s4_ci_old <= old_ci[39:20];
        s4_ph_inc <= inc_ph[31:20];
        s4_pv_inc <= inc_pv[31:20];
        s4_cr_inc <= inc_cr[32:20];
        s4_ci_inc <= inc_ci[32:20];
    end

    reg [22:0] s5_shi, s5_shq;
    reg [23:0] s5_sm;
    reg [38:0] s5_ph, s5_pv;
    reg [39:0] s5_cr, s5_ci;

    always @(posedge clk) begin
        s5_shi <= s4_shi;
        s5_shq <= s4_shq;
        s5_sm  <= s4_sm;
        s5_ph  <= {s4_ph_old + {7'd0, s4_ph_inc} + {18'd0, s4_ph_low[20]}, s4_ph_low[19:0]};
        s5_pv  <= {s4_pv_old + {7'd0, s4_pv_inc} + {18'd0, s4_pv_low[20]}, s4_pv_low[19:0]};
        s5_cr  <= {s4_cr_old + {{7{s4_cr_inc[12]}}, s4_cr_inc} + {19'd0, s4_cr_low[20]}, s4_cr_low[19:0]};
        s5_ci  <= {s4_ci_old + {{7{s4_ci_inc[12]}}, s4_ci_inc} + {19'd0, s4_ci_low[20]}, s4_ci_low[19:0]};
    end

    assign write_word = {6'd0, s5_ci, s5_cr, s5_pv, s5_ph, s5_sm, s5_shq, s5_shi};

    always @(posedge clk or posedge rst)
        if (rst)
            write_enable <= 1'b0;
        else
            write_enable <= c5_valid && (c5_mode != MODE_DISCARD);

    always @(posedge clk)
        write_address <= c5_gate;

    // ========================================================================
    // Write progress
    // ========================================================================

    // Counted at the write itself, so a read-out address loaded in a later
    // cycle always sees the written data.
    always @(posedge clk or posedge rst)
        if (rst) begin
            written_pulses <= 4'd0;
            written_gates  <= 11'd0;
        end else if (c6_valid) begin
            if (c6_first) begin
                written_pulses <= written_pulses + 4'd1;
                written_gates  <= 11'd1;
            end else
                written_gates <= written_gates + 11'd1;
        end

    // ========================================================================
    // Read-out stream
    // ========================================================================

    always @(posedge clk or posedge rst)
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= r4_valid;

    always @(posedge clk)
        if (!r4_valid) begin
            out_first <= 1'b0;
            out_gate  <= 10'd0;
            out_desc  <= 96'd0;
            out_sums  <= 228'd0;
        end else begin
            out_first <= (r4_gate == 10'd0);
            out_gate  <= r4_gate;
            out_desc  <= ro_descriptor;
            out_sums  <= r4_gen ? 228'd0 : record;
        end

    // ========================================================================
    // Fault flag
    // ========================================================================

    // Sticky: a mode pushed into a full queue or missing at a first gate, a
    // gate out of order, a request while busy, or a newer pulse writing a
    // gate that the read-out has not reached yet.
    wire [3:0] pulses_after = written_pulses + {3'd0, c6_valid && c6_first};
    wire [3:0] pulses_ahead = pulses_after - ro_target;
    wire       overtaken    = ro_active && !ro_generated && write_enable
                           && (pulses_ahead != 4'd0) && !pulses_ahead[3]
                           && (write_address >= ro_next);
    wire       out_of_order = ctl_valid && (ctl_first ? (ctl_gate != 10'd0)
                                                      : (!gate_seen || ctl_gate != last_gate + 10'd1));

    initial fault = 1'b0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            fault     <= 1'b0;
            gate_seen <= 1'b0;
            last_gate <= 10'd0;
        end else begin
            if (ctl_valid) begin
                gate_seen <= 1'b1;
                last_gate <= ctl_gate;
            end
            if ((pm_push && queue_full) || (pop && queue_empty) || out_of_order
                || (ro_req && ro_busy_q) || overtaken)
                fault <= 1'b1;
        end

`ifndef SYNTHESIS
    always @(posedge clk) if (checks_on) begin
        if (ctl_valid && read_slot)
            $display("ERROR: %m: update and read-out meet in slot %0d", slot);
        if (out_of_order)
            $display("ERROR: %m: gate %0d out of order", ctl_gate);
        if (overtaken)
            $display("ERROR: %m: gate %0d written before its read-out", write_address);
        if (ro_req && ro_busy_q)
            $display("ERROR: %m: read-out request while busy");
        if (pm_push && queue_full)
            $display("ERROR: %m: pulse mode queue overflow");
        if (pop && queue_empty)
            $display("ERROR: %m: no pulse mode at a first gate");
    end
`endif

endmodule

`default_nettype wire
