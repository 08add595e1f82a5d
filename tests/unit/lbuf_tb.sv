// Line buffer unit testbench

`timescale 1ns/1ps

module lbuf_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    always #5 clk = ~clk;

    // Assert reset with an edge so that four-state simulation sees it
    initial #1 rst_n = 1'b0;

    logic         req_valid, req_write;
    logic [7:0]   req_addr, req_word_en, req_tag, rsp_tag;
    logic [255:0] req_wdata, rsp_data;
    logic         rsp_valid;

    wve_lbuf #(.TAG_WIDTH(8)) dut (
        .clk(clk), .rst_n(rst_n), .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr),
        .req_word_en(req_word_en), .req_wdata(req_wdata), .req_tag(req_tag),
        .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_tag(rsp_tag)
    );

    logic [255:0] mem [256];
    int cycle = 0;
    int errors = 0;
    int reads = 0, writes = 0;

    typedef struct { int due; logic [255:0] data; logic [7:0] tag; } rsp_t;
    rsp_t rsp_q[$];

    // Responses
    always @(negedge clk) begin
        if (rst_n) begin
            #1;
            if (rsp_q.size() > 0 && rsp_q[0].due == cycle) begin
                rsp_t r;
                r = rsp_q.pop_front();
                if (!rsp_valid || rsp_data !== r.data || rsp_tag !== r.tag) begin
                    $error("cycle %0d: read response differs (valid %b, tag %h/%h)", cycle, rsp_valid, rsp_tag, r.tag);
                    errors++;
                end
                reads++;
            end else if (rsp_valid) begin
                $error("cycle %0d: unexpected rsp_valid", cycle);
                errors++;
            end
        end
    end

    task automatic request(input bit valid, input bit write, input logic [7:0] addr, input logic [7:0] word_en);
        req_valid = valid;
        req_write = write;
        req_addr = addr;
        req_word_en = word_en;
        req_tag = $urandom;
        for (int k = 0; k < 8; k++) req_wdata[32*k +: 32] = $urandom;
        if (valid && write) begin
            for (int k = 0; k < 8; k++)
                if (word_en[k]) mem[addr][32*k +: 32] = req_wdata[32*k +: 32];
            writes++;
        end else if (valid) begin
            rsp_t r;
            r.due = cycle + 3;
            r.data = mem[addr];
            r.tag = req_tag;
            rsp_q.push_back(r);
        end
        @(negedge clk);
        cycle++;
    endtask

    initial begin
        int n_ops;
        if (!$value$plusargs("ops=%d", n_ops)) n_ops = 4000;
        req_valid = 0;
        req_write = 0;
        req_addr = 0;
        req_word_en = 0;
        req_wdata = 0;
        req_tag = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        $display("lbuf_tb: fill, then %0d random accesses", n_ops);
        for (int a = 0; a < 256; a++) request(1, 1, a[7:0], 8'hff);
        for (int i = 0; i < n_ops; i++) begin
            int kind;
            logic [7:0] addr;
            kind = $urandom % 10;
            // Keep to a few entries now and then so reads follow writes closely
            addr = ($urandom % 2) ? 8'($urandom % 8) : 8'($urandom);
            case (kind)
                0, 1:    request(0, 0, addr, 0);
                2, 3, 4: request(1, 1, addr, 8'($urandom));
                default: request(1, 0, addr, 0);
            endcase
        end
        repeat (6) request(0, 0, 0, 0);
        $display("lbuf_tb: %0d writes, %0d reads checked", writes, reads);
        if (errors == 0 && reads > 0 && rsp_q.size() == 0)
            $display("lbuf_tb: PASS");
        else
            $fatal(1, "lbuf_tb: FAIL, %0d errors", errors);
        $finish;
    end

endmodule
