// AHB-Lite register slave

module wve_ahb #(
    parameter IRQ_SETTLE = 4
) (
    input  wire        hclk,
    // The hresetn port itself, with no synchronizer: asserted asynchronously and released synchronously to
    // hclk (AHB-Lite), so every register below takes a transfer at the first hclk edge after it rises.
    input  wire        hrst_n,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,

    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg         irq,

    output reg         req,
    output reg         req_write,
    output reg  [9:0]  req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        irq_level
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] PEND   = 3'd1;
    localparam [2:0] WAIT   = 3'd2;
    localparam [2:0] SETTLE = 3'd3;
    localparam [2:0] ERROR  = 3'd4;

    localparam [9:0] STATUS_WORD = 10'h005;

    reg  [2:0] state;
    reg  [2:0] settle_count;
    reg        phase_write;
    reg  [2:0] phase_size;
    reg  [9:0] phase_addr;
    reg        core_down;
    wire       ack_sync;
    wire       irq_sync;
    wire       core_up;
    wire       hold_clk;
    wire       rdata_clk;

    // Acknowledge and irq synchronizers. hresetn lasts at least 4 hclk cycles, so the clk side has dropped an
    // acknowledge of a request cut by hresetn before the acknowledge synchronizer samples it again.
    wve_sync u_ack_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    wve_sync u_irq_sync (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (irq_level),
        .q     (irq_sync)
    );

    // Core-in-reset flag, set at once by the raw rst_n
    wve_reset_sync u_core_sync (
        .clk       (hclk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_up)
    );

    // The flag is asserted asynchronously, so it is registered once more before the state machine reads it.
    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n)
            core_down <= 1'b1;
        else
            core_down <= ~core_up;
    end

    // Address phase pin register
    wire unused_inputs = |ahb_haddr[1:0] | ahb_htrans[0];
    wire take_phase = (state == IDLE) & ahb_hready & ahb_hsel & ahb_htrans[1];

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            phase_write <= 1'b0;
            phase_size  <= 3'd0;
            phase_addr  <= 10'd0;
        end else if (take_phase) begin
            phase_write <= ahb_hwrite;
            phase_size  <= ahb_hsize;
            phase_addr  <= ahb_haddr[11:2];
        end
    end

    // Transfer state
    wire bad_size  = phase_size != 3'd2;
    wire can_raise = (state == PEND) & ~core_down & ~bad_size & ~ack_sync;
    wire take_ack  = (state == WAIT) & ~core_down & ack_sync;
    wire to_error  = core_down & ((state == PEND) | (state == WAIT) | (state == SETTLE))
                   | (state == PEND) & bad_size;
    wire settle    = req_write & (req_addr == STATUS_WORD);

    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            state         <= IDLE;
            settle_count  <= 3'd0;
            req           <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    ahb_hresp <= 1'b0;
                    if (take_phase) begin
                        state         <= PEND;
                        ahb_hreadyout <= 1'b0;
                    end
                end

                PEND: begin
                    if (to_error) begin
                        state     <= ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (can_raise) begin
                        state <= WAIT;
                        req   <= 1'b1;
                    end
                end

                WAIT: begin
                    if (to_error) begin
                        state     <= ERROR;
                        req       <= 1'b0;
                        ahb_hresp <= 1'b1;
                    end else if (take_ack) begin
                        req <= 1'b0;
                        if (settle) begin
                            state        <= SETTLE;
                            settle_count <= IRQ_SETTLE[2:0] - 3'd1;
                        end else begin
                            state         <= IDLE;
                            ahb_hreadyout <= 1'b1;
                        end
                    end
                end

                SETTLE: begin
                    if (to_error) begin
                        state     <= ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (settle_count == 3'd0) begin
                        state         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                    end else begin
                        settle_count <= settle_count - 3'd1;
                    end
                end

                ERROR: begin
                    state         <= IDLE;
                    ahb_hreadyout <= 1'b1;
                end

                default: begin
                    state         <= IDLE;
                    req           <= 1'b0;
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp     <= 1'b0;
                end
            endcase
        end
    end

    // Gate the holding registers on the request
    wve_clock_gate u_hold_gate (
        .clk     (hclk),
        .enable  (can_raise),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    // Hold address and data while req is high
    always @(posedge hold_clk) begin
        req_write <= phase_write;
        req_addr  <= phase_addr;
        req_wdata <= ahb_hwdata;
    end

    // Gate the read data register on the acknowledge of a read
    wve_clock_gate u_rdata_gate (
        .clk     (hclk),
        .enable  (take_ack & ~req_write),
        .scan_en (scan_en),
        .gclk    (rdata_clk)
    );

    always @(posedge rdata_clk or negedge hrst_n) begin
        if (!hrst_n)
            ahb_hrdata <= 32'd0;
        else
            ahb_hrdata <= ack_rdata;
    end

    // Register irq at the pin
    always @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n)
            irq <= 1'b0;
        else
            irq <= irq_sync;
    end

endmodule
