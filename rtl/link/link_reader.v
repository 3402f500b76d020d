// ==========================================================================
// link_reader.v   Credit-paced read side of one link FIFO
// ==========================================================================
`default_nettype none

module link_reader #(
    parameter [3:0] CREDITS = 4'd8
) (
    input  wire        clk,
    input  wire        rst,

    // Link FIFO read port
    output wire        fifo_rd,
    input  wire [35:0] fifo_data,
    input  wire        fifo_empty,
    input  wire        writer_reset,
    input  wire        flush,

    // Word stream to the frame parser
    output reg         word_valid,
    output reg  [35:0] word_data,
    output reg         word_mark,
    output reg         word_flush,
    input  wire        word_credit
);

    // ======================================================================
    // Credits
    // ======================================================================

    // The parser holds CREDITS stream entries and returns one credit for
    // each entry it removes. A flush empties the parser's buffer, so the
    // count is set back to full while the flush lasts. The flush must last
    // at least five cycles, so that the credits of entries removed before
    // it reached the parser have arrived first.
    reg       credit_in;
    reg [3:0] credits;
    reg       mark_last;
    reg       mark_wait;

    // Nothing is sent in the cycle after a flush, because the parser still
    // discards what arrives from it. A mark that rises then merges into the
    // flush, which is itself a link reset.
    wire quiet      = flush || word_flush;
    wire has_credit = (credits != 4'd0);
    wire mark_rise  = writer_reset && !mark_last && !quiet;
    wire mark_send  = (mark_rise || mark_wait) && has_credit;

    // No word passes a waiting mark, so the mark keeps its place
    assign fifo_rd = !fifo_empty && has_credit && !mark_wait && !mark_rise && !word_flush;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            credit_in <= 1'b0;
            credits   <= CREDITS;
            mark_last <= 1'b0;
            mark_wait <= 1'b0;
        end else begin
            credit_in <= word_credit;
            mark_last <= writer_reset;

            if (flush)
                credits <= CREDITS;
            else
                credits <= credits + {3'd0, credit_in} - {3'd0, fifo_rd || mark_send};

            if (flush)
                mark_wait <= 1'b0;
            else if (mark_send)
                mark_wait <= 1'b0;
            else if (mark_rise)
                mark_wait <= 1'b1;
        end
    end

    // ======================================================================
    // Stream registers
    // ======================================================================

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_valid <= 1'b0;
            word_mark  <= 1'b0;
            word_flush <= 1'b0;
        end else begin
            word_valid <= fifo_rd || mark_send;
            word_mark  <= mark_send;
            word_flush <= flush;
        end
    end

    always @(posedge clk)
        if (fifo_rd)
            word_data <= fifo_data;

`ifndef SYNTHESIS
    // The checks start when the first reset ends, because the flip-flops
    // hold their start values before it.
    reg checks_on;
    initial checks_on = 1'b0;
    always @(negedge rst)
        checks_on <= 1'b1;

    always @(posedge clk)
        if (checks_on && credits > CREDITS)
            $display("ERROR: %m: %0d credits held, more than the parser's %0d", credits, CREDITS);
`endif

endmodule

`default_nettype wire
