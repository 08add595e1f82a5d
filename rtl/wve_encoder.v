// Word encoder pipeline and staging register

module wve_encoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   ws,
    input  wire [3:0]   wr,
    input  wire         in_new_valid,
    input  wire [255:0] in_new,
    input  wire         in_old_valid,
    input  wire [255:0] in_old,
    input  wire [7:0]   in_old_flip,
    input  wire         in_beat,
    input  wire [5:0]   in_entry,
    input  wire [15:0]  in_addr,
    output wire         in_ready,
    output reg          room,
    output reg          eq_valid,
    output wire [7:0]   eq_flags,
    output reg          stg_full,
    output reg          stg_no_pulse,
    output wire [527:0] stg_target,
    output wire [527:0] stg_mask,
    output reg  [5:0]   stg_entry,
    output reg  [15:0]  stg_addr,
    input  wire         stg_load
);

    localparam [1:0] STG_EMPTY = 2'd0;
    localparam [1:0] STG_HALF  = 2'd1;
    localparam [1:0] STG_BOTH  = 2'd2;
    localparam [1:0] STG_FULL  = 2'd3;

    reg        valid1, valid2, valid3, valid4, valid5;
    reg [1:0]  stg_state;
    reg [22:0] tag1, tag2, tag3, tag4, tag5;

    // Advance from the staging register backwards
    wire stg_accept = (stg_state == STG_EMPTY) | (stg_state == STG_HALF) |
                      ((stg_state == STG_FULL) & stg_load);
    wire advance5 = ~valid5 | stg_accept;
    wire advance4 = ~valid4 | advance5;
    wire advance3 = ~valid3 | advance4;
    wire advance2 = ~valid2 | advance3;
    wire advance1 = ~valid1 | advance2;

    wire load_new = in_new_valid & advance1;
    wire load_old = in_old_valid & advance1;
    wire load_s2  = valid1 & advance2;
    wire load_s3  = valid2 & advance3;
    wire load_s4  = valid3 & advance4;
    wire load_s5  = valid4 & advance5;
    wire stg_write   = valid5 & stg_accept;
    wire write_beat0 = stg_write & ~tag5[22];
    wire write_beat1 = stg_write & tag5[22];

    assign in_ready = advance1;

    // Stage valid bits
    wire next1 = advance1 ? in_old_valid : valid1;
    wire next2 = advance2 ? valid1 : valid2;
    wire next3 = advance3 ? valid2 : valid3;
    wire next4 = advance4 ? valid3 : valid4;
    wire next5 = advance5 ? valid4 : valid5;
    wire [2:0] next_count = {2'd0, next1} + {2'd0, next2} + {2'd0, next3} +
                            {2'd0, next4} + {2'd0, next5};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1   <= 1'b0;
            valid2   <= 1'b0;
            valid3   <= 1'b0;
            valid4   <= 1'b0;
            valid5   <= 1'b0;
            room     <= 1'b1;
            eq_valid <= 1'b0;
        end else begin
            valid1   <= next1;
            valid2   <= next2;
            valid3   <= next3;
            valid4   <= next4;
            valid5   <= next5;
            room     <= next_count <= 3'd3;
            eq_valid <= load_s5;
        end
    end

    // Tag pipeline: beat, entry, address
    wire gclk_t1, gclk_t2, gclk_t3, gclk_t4, gclk_t5, gclk_tag;

    wve_clock_gate u_cg_t1  (.clk(clk), .enable(load_old),  .scan_en(scan_en), .gclk(gclk_t1));
    wve_clock_gate u_cg_t2  (.clk(clk), .enable(load_s2),   .scan_en(scan_en), .gclk(gclk_t2));
    wve_clock_gate u_cg_t3  (.clk(clk), .enable(load_s3),   .scan_en(scan_en), .gclk(gclk_t3));
    wve_clock_gate u_cg_t4  (.clk(clk), .enable(load_s4),   .scan_en(scan_en), .gclk(gclk_t4));
    wve_clock_gate u_cg_t5  (.clk(clk), .enable(load_s5),   .scan_en(scan_en), .gclk(gclk_t5));
    wve_clock_gate u_cg_tag (.clk(clk), .enable(stg_write), .scan_en(scan_en), .gclk(gclk_tag));

    always @(posedge gclk_t1) tag1 <= {in_beat, in_entry, in_addr};
    always @(posedge gclk_t2) tag2 <= tag1;
    always @(posedge gclk_t3) tag3 <= tag2;
    always @(posedge gclk_t4) tag4 <= tag3;
    always @(posedge gclk_t5) tag5 <= tag4;

    always @(posedge gclk_tag) begin
        stg_entry <= tag5[21:16];
        stg_addr  <= tag5[15:0];
    end

    // Word columns
    wire [15:0] word_any;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_word
            wire [65:0] word_target, word_mask;

            wve_encoder_word u_word (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .ws          (ws),
                .wr          (wr),
                .load_new    (load_new),
                .load_old    (load_old),
                .in_new      (in_new[32*k +: 32]),
                .in_old      (in_old[32*k +: 32]),
                .in_old_flip (in_old_flip[k]),
                .load_s2     (load_s2),
                .load_s3     (load_s3),
                .load_s4     (load_s4),
                .load_s5     (load_s5),
                .write_beat0 (write_beat0),
                .write_beat1 (write_beat1),
                .eq          (eq_flags[k]),
                .stg_target  (word_target),
                .stg_mask    (word_mask),
                .stg_any     ({word_any[8 + k], word_any[k]})
            );

            assign stg_target[33*k +: 33]       = word_target[32:0];
            assign stg_target[264 + 33*k +: 33] = word_target[65:33];
            assign stg_mask[33*k +: 33]         = word_mask[32:0];
            assign stg_mask[264 + 33*k +: 33]   = word_mask[65:33];
        end
    endgenerate

    // Staging register state
    reg [1:0] stg_next;

    always @(*) begin
        case (stg_state)
            STG_EMPTY: stg_next = write_beat0 ? STG_HALF : STG_EMPTY;
            STG_HALF:  stg_next = write_beat1 ? STG_BOTH : STG_HALF;
            STG_BOTH:  stg_next = STG_FULL;
            default:   stg_next = !stg_load ? STG_FULL : write_beat0 ? STG_HALF : STG_EMPTY;
        endcase
    end

    // Judge the mask one cycle after beat 1 lands, so the 16 word flags come from registers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stg_state    <= STG_EMPTY;
            stg_full     <= 1'b0;
            stg_no_pulse <= 1'b0;
        end else begin
            stg_state <= stg_next;
            stg_full  <= stg_next == STG_FULL;
            if (stg_state == STG_BOTH)
                stg_no_pulse <= ~|word_any;
        end
    end

endmodule
