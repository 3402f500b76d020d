// ==========================================================================
// we_sched.v   Window engine input queue, slot history and issue
// ==========================================================================

`default_nettype none

module we_sched #(
    parameter PASS_BEATS = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [7:0]   spin_thr,

    input  wire         cv_valid,
    input  wire [1:0]   cv_beam,
    input  wire [9:0]   cv_gate,
    input  wire         cv_first,
    input  wire [95:6]  cv_desc,
    input  wire [35:0]  cv_record,

    output reg          op_valid,
    output reg  [1:0]   op_beam,
    output reg  [10:0]  op_gate,
    output reg          op_real,
    output reg  [35:0]  op_record,
    output reg  [2:0]   op_ptr,
    output reg  [4:0]   op_exist,
    output reg  [4:0]   op_rvalid,
    output reg  [7:0]   op_spin,
    output reg          op_desc_we,
    output reg  [89:0]  op_desc,

    output reg  [15:0]  overruns,
    output wire [3:0]   busy
);

    // Own copy of the beat phase, which keeps the fan-out of each counter
    // small. Every copy leaves reset in the same cycle.
    reg [1:0] phase;

    always @(posedge clk or posedge rst)
        if (rst)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;

    localparam LAST_GATE  = 11'd1023;
    localparam FINAL_GATE = 11'd1027;

    // ======================================================================
    // Input queue
    // ======================================================================

    reg [48:0] queue [0:7];
    reg [2:0]  wr_ptr;
    reg [2:0]  rd_ptr;
    reg [3:0]  count;
    wire       full = count[3];
    wire       pop;

    always @(posedge clk)
        if (cv_valid && !full)
            queue[wr_ptr] <= {cv_first, cv_beam, cv_gate, cv_record};

    wire [48:0] head = queue[rd_ptr];

    always @(posedge clk or posedge rst)
        if (rst) begin
            wr_ptr   <= 3'd0;
            rd_ptr   <= 3'd0;
            count    <= 4'd0;
            overruns <= 16'd0;
        end else begin
            if (cv_valid && !full)
                wr_ptr <= wr_ptr + 3'd1;
            if (pop)
                rd_ptr <= rd_ptr + 3'd1;
            count <= count + {3'd0, cv_valid && !full} - {3'd0, pop};
            if (cv_valid && full && overruns != 16'hFFFF)
                overruns <= overruns + 16'd1;
        end

    // Descriptor of each beam's next stream
    reg [89:0] pend_desc [0:3];

    always @(posedge clk)
        if (cv_valid && cv_first)
            pend_desc[cv_beam] <= cv_desc;

    // ======================================================================
    // Per-beam slot history and generated gates
    // ======================================================================

    reg [2:0]  ptr      [0:3];
    reg [4:0]  exist    [0:3];
    reg [4:0]  rvalid   [0:3];
    reg [3:0]  sweep_end;
    reg [3:0]  gen_on;
    reg [3:0]  gen_pass;
    reg [10:0] gen_gate [0:3];
    reg [3:0]  gen_zero;
    reg [3:0]  gen_final;
    reg [1:0]  passes   [0:3];
    reg [7:0]  spin     [0:3];

    assign busy = gen_on;

    // ======================================================================
    // Selection, one beat ahead of the issue
    // ======================================================================

    localparam SEL_NONE = 2'd0;
    localparam SEL_REAL = 2'd1;
    localparam SEL_GEN  = 2'd2;

    // The queue head is taken in phase 0, the op is chosen in phase 1, the
    // chosen beam's state is taken in phase 2 and the op issues in phase 3.
    // A word that arrives at an empty queue after phase 0 waits one beat.
    reg        head_ok;
    reg [48:0] head_q;
    reg        head_last;

    always @(posedge clk or posedge rst)
        if (rst)
            head_ok <= 1'b0;
        else if (phase == 2'd0)
            head_ok <= (count != 4'd0);

    always @(posedge clk)
        if (phase == 2'd0) begin
            head_q    <= head;
            head_last <= (head[45:36] == 10'd1023);
        end

    wire [1:0] head_beam = head_q[47:46];

    reg [1:0] pace;
    reg [1:0] pass_turn;
    reg [1:0] sel_kind;
    reg [1:0] sel_beam;
    reg [35:0] sel_record;

    reg [1:0] flush_beam;
    reg       flush_any;
    reg [1:0] pass_beam;
    reg       pass_any;
    integer   i, j, k;

    always @(*) begin
        flush_any  = 1'b0;
        flush_beam = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (gen_on[i] && !gen_pass[i]) begin
                flush_any  = 1'b1;
                flush_beam = i[1:0];
            end
        pass_any  = 1'b0;
        pass_beam = 2'd0;
        for (j = 3; j >= 0; j = j - 1)
            if (gen_on[pass_turn + j[1:0]] && gen_pass[pass_turn + j[1:0]]) begin
                pass_any  = 1'b1;
                pass_beam = pass_turn + j[1:0];
            end
    end

    // A beam's own generated gates go before its next input word, so that
    // a new stream never enters while the last one is still flushing.
    reg [1:0] pick_kind;
    reg [1:0] pick_beam;

    always @(*) begin
        pick_kind = SEL_NONE;
        pick_beam = 2'd0;
        if (head_ok && !gen_on[head_beam]) begin
            pick_kind = SEL_REAL;
            pick_beam = head_beam;
        end else if (head_ok) begin
            pick_kind = SEL_GEN;
            pick_beam = head_beam;
        end else if (flush_any) begin
            pick_kind = SEL_GEN;
            pick_beam = flush_beam;
        end else if (pass_any && pace == 2'd0) begin
            pick_kind = SEL_GEN;
            pick_beam = pass_beam;
        end
    end

    reg [1:0] chosen_kind;
    reg [1:0] chosen_beam;

    always @(posedge clk or posedge rst)
        if (rst) begin
            chosen_kind <= SEL_NONE;
            chosen_beam <= 2'd0;
        end else if (phase == 2'd1) begin
            chosen_kind <= pick_kind;
            chosen_beam <= pick_beam;
        end

    wire        pick_real = (chosen_kind == SEL_REAL);
    wire [10:0] pick_gate = pick_real ? {1'b0, head_q[45:36]} : gen_gate[chosen_beam];

    reg        sel_start, sel_last, sel_final, sel_pass, sel_more;
    reg [10:0] sel_gate;
    reg [2:0]  sel_ptr;
    reg [4:0]  sel_exist, sel_rvalid;
    reg [7:0]  sel_spin;
    reg        sel_end;
    reg [89:0] sel_desc;

    always @(posedge clk or posedge rst)
        if (rst)
            sel_kind <= SEL_NONE;
        else if (phase == 2'd2)
            sel_kind <= chosen_kind;

    always @(posedge clk)
        if (phase == 2'd2) begin
            sel_beam   <= chosen_beam;
            sel_record <= head_q[35:0];
            sel_gate   <= pick_gate;
            sel_start  <= pick_real ? head_q[48] : (gen_pass[chosen_beam] && gen_zero[chosen_beam]);
            sel_last   <= pick_real && head_last;
            sel_final  <= !pick_real && gen_final[chosen_beam];
            sel_pass   <= gen_pass[chosen_beam];
            sel_more   <= (passes[chosen_beam] != 2'd0);
            sel_ptr    <= ptr[chosen_beam];
            sel_exist  <= exist[chosen_beam];
            sel_rvalid <= rvalid[chosen_beam];
            sel_spin   <= spin[chosen_beam];
            sel_end    <= sweep_end[chosen_beam];
            sel_desc   <= pend_desc[chosen_beam];
        end

    assign pop = (phase == 2'd3) && (sel_kind == SEL_REAL);

    // ======================================================================
    // Issue
    // ======================================================================

    wire        issue    = (phase == 2'd3) && (sel_kind != SEL_NONE);
    wire        is_real  = (sel_kind == SEL_REAL);
    wire        d_valid  = sel_desc[2];
    wire        d_start  = sel_desc[3];
    wire        d_end    = sel_desc[4];

    wire [2:0]  ptr_new  = (sel_ptr == 3'd4) ? 3'd0 : sel_ptr + 3'd1;
    wire [4:0]  keep     = (is_real && d_start) ? 5'd0 : 5'b11111;
    wire [4:0]  slot_new = 5'd1 << ptr_new;
    wire [4:0]  ex_new   = (sel_exist & keep & ~slot_new) | (is_real ? slot_new : 5'd0);
    wire [4:0]  rv_new   = (sel_rvalid & keep & ~slot_new) | ((is_real && d_valid) ? slot_new : 5'd0);

    // A beam keeps the pass turn until both its passes end. Taking turns gate
    // by gate would open the first flag packets of every beam together at a
    // sweep end of the four beams in step, and reserve their 16 blocks at the
    // output buffer's peak.
    always @(posedge clk or posedge rst)
        if (rst) begin
            pace      <= 2'd0;
            pass_turn <= 2'd0;
        end else if (phase == 2'd3) begin
            if (issue && !is_real && sel_pass) begin
                pace      <= PASS_BEATS - 1;
                pass_turn <= sel_beam;
            end else if (pace != 2'd0)
                pace <= pace - 2'd1;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (k = 0; k < 4; k = k + 1) begin
                ptr[k]      <= 3'd0;
                exist[k]    <= 5'd0;
                rvalid[k]   <= 5'd0;
                gen_gate[k] <= 11'd0;
                passes[k]   <= 2'd0;
                spin[k]     <= 8'd0;
            end
            sweep_end <= 4'd0;
            gen_on    <= 4'd0;
            gen_pass  <= 4'd0;
            gen_zero  <= 4'd0;
            gen_final <= 4'd0;
        end else if (issue) begin
            if (sel_start) begin
                ptr[sel_beam]    <= ptr_new;
                exist[sel_beam]  <= ex_new;
                rvalid[sel_beam] <= rv_new;
                spin[sel_beam]   <= spin_thr;
                if (is_real)
                    sweep_end[sel_beam] <= d_end;
            end

            // After gate 1023 the last four centres are flushed, then a
            // sweep end adds two passes with an empty newest slot.
            if (is_real) begin
                if (sel_last) begin
                    gen_on[sel_beam]   <= 1'b1;
                    gen_pass[sel_beam] <= 1'b0;
                    gen_gate[sel_beam] <= LAST_GATE + 11'd1;
                    gen_zero[sel_beam]  <= 1'b0;
                    gen_final[sel_beam] <= 1'b0;
                    passes[sel_beam]   <= sel_end ? 2'd2 : 2'd0;
                end
            end else if (sel_final) begin
                if (sel_more) begin
                    passes[sel_beam]   <= passes[sel_beam] - 2'd1;
                    gen_pass[sel_beam]  <= 1'b1;
                    gen_gate[sel_beam]  <= 11'd0;
                    gen_zero[sel_beam]  <= 1'b1;
                    gen_final[sel_beam] <= 1'b0;
                end else
                    gen_on[sel_beam] <= 1'b0;
            end else begin
                gen_gate[sel_beam]  <= sel_gate + 11'd1;
                gen_zero[sel_beam]  <= 1'b0;
                gen_final[sel_beam] <= (sel_gate == FINAL_GATE - 11'd1);
            end
        end

    always @(posedge clk or posedge rst)
        if (rst)
            op_valid <= 1'b0;
        else if (phase == 2'd3)
            op_valid <= issue;

    always @(posedge clk)
        if (phase == 2'd3) begin
            op_beam    <= sel_beam;
            op_gate    <= sel_gate;
            op_real    <= is_real;
            op_record  <= sel_record;
            op_ptr     <= sel_start ? ptr_new : sel_ptr;
            op_exist   <= sel_start ? ex_new : sel_exist;
            op_rvalid  <= sel_start ? rv_new : sel_rvalid;
            op_spin    <= sel_start ? spin_thr : sel_spin;
            op_desc_we <= issue && is_real && sel_start;
            op_desc    <= sel_desc;
        end

endmodule
