// SRAM wrapper unit testbench

`timescale 1ns/1ps

module sram_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    always #5 clk = ~clk;

    // Assert reset with an edge so that four-state simulation sees it
    initial #1 rst_n = 1'b0;

    // 256 x 32 wrapper
    logic        ce32, we32;
    logic [3:0]  wmask32;
    logic [7:0]  addr32;
    logic [31:0] wdata32, rdata32;

    wve_sram_256x32 u_wide (
        .clk(clk), .rst_n(rst_n), .ce(ce32), .we(we32), .wmask(wmask32), .addr(addr32),
        .wdata(wdata32), .rdata(rdata32)
    );

    // 1024 x 8 wrapper
    logic       ce8, we8, wmask8;
    logic [9:0] addr8;
    logic [7:0] wdata8, rdata8;

    wve_sram_1024x8 u_narrow (
        .clk(clk), .rst_n(rst_n), .ce(ce8), .we(we8), .wmask(wmask8), .addr(addr8),
        .wdata(wdata8), .rdata(rdata8)
    );

    logic [31:0] mem32 [256];
    logic [7:0]  mem8 [1024];
    logic [31:0] hold32;
    logic [7:0]  hold8;
    logic [31:0] due32 [$];
    logic [7:0]  due8 [$];
    int errors = 0;
    int reads32 = 0, reads8 = 0;

    initial begin
        int n_ops;
        // Read data pipeline: entry i is due i+1 cycles ahead (x = no read)
        logic [32:0] pipe32 [2];
        logic [8:0]  pipe8 [2];
        if (!$value$plusargs("ops=%d", n_ops)) n_ops = 3000;
        ce32 = 0; we32 = 0; wmask32 = 0; addr32 = 0; wdata32 = 0;
        ce8 = 0; we8 = 0; wmask8 = 0; addr8 = 0; wdata8 = 0;
        pipe32[0] = '0; pipe32[1] = '0;
        pipe8[0] = '0; pipe8[1] = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // Fill both memories
        $display("sram_tb: fill, then %0d random accesses on each wrapper", n_ops);
        for (int a = 0; a < 1024; a++) begin
            ce32 = a < 256; we32 = 1; wmask32 = 4'hf; addr32 = a[7:0]; wdata32 = $urandom;
            ce8 = 1; we8 = 1; wmask8 = 1; addr8 = a[9:0]; wdata8 = $urandom;
            if (a < 256) mem32[a] = wdata32;
            mem8[a] = wdata8;
            @(negedge clk);
        end
        ce32 = 0; ce8 = 0;
        @(negedge clk);

        for (int i = 0; i < n_ops; i++) begin
            logic [32:0] next32;
            logic [8:0]  next8;
            // Drive one random access on each wrapper
            ce32 = $urandom % 4 != 0; we32 = $urandom % 3 == 0; wmask32 = $urandom;
            addr32 = $urandom % 16; wdata32 = $urandom;
            ce8 = $urandom % 4 != 0; we8 = $urandom % 3 == 0; wmask8 = $urandom;
            addr8 = $urandom % 16; wdata8 = $urandom;
            next32 = '0;
            next8 = '0;
            if (ce32 && !we32) next32 = {1'b1, mem32[addr32]};
            if (ce8 && !we8) next8 = {1'b1, mem8[addr8]};
            if (ce32 && we32)
                for (int b = 0; b < 4; b++) if (wmask32[b]) mem32[addr32][8*b +: 8] = wdata32[8*b +: 8];
            if (ce8 && we8 && wmask8) mem8[addr8] = wdata8;
            // Check read data: loaded two cycles after the request, held otherwise
            #2;
            if (pipe32[0][32]) begin
                hold32 = pipe32[0][31:0];
                reads32++;
            end
            if (pipe8[0][8]) begin
                hold8 = pipe8[0][7:0];
                reads8++;
            end
            if (reads32 > 0 && rdata32 !== hold32) begin
                $error("access %0d: 256x32 rdata %h, expected %h", i, rdata32, hold32);
                errors++;
            end
            if (reads8 > 0 && rdata8 !== hold8) begin
                $error("access %0d: 1024x8 rdata %h, expected %h", i, rdata8, hold8);
                errors++;
            end
            pipe32[0] = pipe32[1]; pipe32[1] = next32;
            pipe8[0] = pipe8[1]; pipe8[1] = next8;
            @(negedge clk);
        end
        $display("sram_tb: %0d and %0d reads checked", reads32, reads8);
        if (errors == 0 && reads32 > 0 && reads8 > 0)
            $display("sram_tb: PASS");
        else
            $fatal(1, "sram_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
