// Pulse beat gather and array data pins

module wve_pulse_gather #(
    parameter NUM_LANES = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire [NUM_LANES-1:0]     sel_lane,
    input  wire                     sel_beat,
    input  wire [NUM_LANES*528-1:0] lane_target,
    input  wire [NUM_LANES*528-1:0] lane_mask,
    output wire [263:0]             arr_wdata,
    output wire [263:0]             arr_wen,
    input  wire [263:0]             arr_rdata,
    output reg  [263:0]             rdata
);

    localparam SOURCES = 2 * NUM_LANES;

    // Decode the grant into one select per lane beat, source 2i + j = lane i beat j
    wire [SOURCES-1:0] sel_next;

    genvar i, w;
    generate
        for (i = 0; i < NUM_LANES; i = i + 1) begin : g_decode
            assign sel_next[2*i]     = sel_lane[i] & ~sel_beat;
            assign sel_next[2*i + 1] = sel_lane[i] & sel_beat;
        end
    endgenerate

    // Per word column: grant copy, AND-OR select, pin registers
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_col
            reg [SOURCES-1:0] sel_q;
            reg               sel_any_q;
            reg [32:0]        wdata_sel, wen_sel;
            reg [32:0]        wdata_q, wen_q;
            wire              gclk_pins;
            integer s;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sel_q     <= {SOURCES{1'b0}};
                    sel_any_q <= 1'b0;
                end else begin
                    sel_q     <= sel_next;
                    sel_any_q <= |sel_q;
                end
            end

            always @(*) begin
                wdata_sel = 33'd0;
                wen_sel   = 33'd0;
                for (s = 0; s < SOURCES; s = s + 1) begin
                    wdata_sel = wdata_sel | ({33{sel_q[s]}} & lane_target[528*(s/2) + 264*(s%2) + 33*w +: 33]);
                    wen_sel   = wen_sel   | ({33{sel_q[s]}} & lane_mask[528*(s/2) + 264*(s%2) + 33*w +: 33]);
                end
            end

            // Keep the gate open for the cycle after a grant, which loads the zeros that a
            // closed gate then holds
            wve_clock_gate u_cg_pins (.clk(clk), .enable((|sel_q) | sel_any_q), .scan_en(scan_en), .gclk(gclk_pins));

            always @(posedge gclk_pins or negedge rst_n) begin
                if (!rst_n) begin
                    wdata_q <= 33'd0;
                    wen_q   <= 33'd0;
                end else begin
                    wdata_q <= wdata_sel;
                    wen_q   <= wen_sel;
                end
            end

            assign arr_wdata[33*w +: 33] = wdata_q;
            assign arr_wen[33*w +: 33]   = wen_q;
        end
    endgenerate

    // Read beat pin register
    always @(posedge clk)
        rdata <= arr_rdata;

endmodule
