// Write-verify engine top level

module wve #(
    parameter NUM_LANES   = 8,
    parameter SCAN_CHAINS = 32
) (
    // clocks and resets
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   hclk,
    input  wire                   hresetn,

    // bridge write
    input  wire                   br_wr_valid,
    output wire                   br_wr_ready,
    input  wire                   br_wr_last,
    input  wire [15:0]            br_wr_addr,
    input  wire [255:0]           br_wr_data,

    // bridge read
    input  wire                   br_rd_valid,
    output wire                   br_rd_ready,
    input  wire [15:0]            br_rd_addr,
    output wire                   br_rsp_valid,
    output wire                   br_rsp_last,
    output wire [255:0]           br_rsp_data,

    // array command
    output wire                   arr_cmd_valid,
    output wire [1:0]             arr_cmd,
    output wire [3:0]             arr_bank,
    output wire [11:0]            arr_row,
    output wire                   arr_beat,
    output wire [7:0]             arr_set_amp,
    output wire [7:0]             arr_reset_amp,
    output wire                   arr_cancel,
    output wire [3:0]             arr_cancel_bank,

    // array status
    input  wire [15:0]            arr_bank_busy,
    input  wire                   arr_rvalid,

    // array data
    output wire [263:0]           arr_wdata,
    output wire [263:0]           arr_wen,
    input  wire [263:0]           arr_rdata,

    // AHB-Lite slave
    input  wire                   ahb_hsel,
    input  wire [11:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire [31:0]            ahb_hrdata,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp,

    // interrupt
    output wire                   irq,

    // scan
    input  wire                   scan_en,
    input  wire                   scan_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

endmodule
