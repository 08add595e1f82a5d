// Encoder unit testbench

`timescale 1ns/1ps

module encoder_tb;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    always #5 clk = ~clk;

    // Assert reset with an edge so that four-state simulation sees it
    initial #1 rst_n = 1'b0;

    logic [3:0]   ws, wr;
    logic         in_new_valid, in_old_valid, in_beat;
    logic [255:0] in_new, in_old;
    logic [7:0]   in_old_flip;
    logic [5:0]   in_entry;
    logic [15:0]  in_addr;
    logic         in_ready, room, eq_valid, stg_full, stg_no_pulse, stg_load;
    logic [7:0]   eq_flags;
    logic [527:0] stg_target, stg_mask;
    logic [5:0]   stg_entry;
    logic [15:0]  stg_addr;

    wve_encoder dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ws(ws), .wr(wr),
        .in_new_valid(in_new_valid), .in_new(in_new), .in_old_valid(in_old_valid), .in_old(in_old),
        .in_old_flip(in_old_flip), .in_beat(in_beat), .in_entry(in_entry), .in_addr(in_addr),
        .in_ready(in_ready), .room(room), .eq_valid(eq_valid), .eq_flags(eq_flags),
        .stg_full(stg_full), .stg_no_pulse(stg_no_pulse), .stg_target(stg_target), .stg_mask(stg_mask),
        .stg_entry(stg_entry), .stg_addr(stg_addr), .stg_load(stg_load)
    );

    // Expected results, computed from the encoding rules
    typedef struct {
        logic [527:0] target;
        logic [527:0] mask;
        logic [5:0]   entry;
        logic [15:0]  addr;
        logic         no_pulse;
    } line_t;

    line_t      lines_q[$];
    logic [7:0] eq_q[$];
    int errors = 0;
    int lines_checked = 0;
    int beats_checked = 0;
    int eq_words = 0;
    int inv_words = 0;
    int stall_cycles = 0;
    bit bad_expect = 0;

    function automatic void code_word(input logic [31:0] n, input logic [31:0] o, input logic fo,
                                      input logic [3:0] set_w, input logic [3:0] reset_w,
                                      output logic [32:0] target, output logic [32:0] mask,
                                      output logic eq);
        int a = 0, b = 0, z = 0;
        int cost0, cost1;
        logic f;
        logic [31:0] c;
        for (int i = 0; i < 32; i++) begin
            if (!o[i] && n[i]) a++;
            if (o[i] && !n[i]) b++;
            if (!o[i]) z++;
        end
        cost0 = set_w * a + reset_w * b + (fo ? reset_w : 0);
        cost1 = set_w * (z - a) + reset_w * ((32 - z) - b) + (fo ? 0 : set_w);
        f = cost1 < cost0;
        eq = cost1 == cost0;
        c = f ? ~n : n;
        target = {f, c};
        mask = {f ^ fo, c ^ o};
        if (eq) eq_words++;
        if (f) inv_words++;
    endfunction

    // Random word with a chosen character
    function automatic logic [31:0] pick_word(input logic [31:0] old, input int kind);
        logic [31:0] r = $urandom;
        case (kind)
            0: return old;
            1: return ~old;
            2: return 32'h0;
            3: return 32'hffff_ffff;
            4: return old ^ (32'h1 << ($urandom % 32));
            5: return old ^ ($urandom & $urandom & $urandom);
            default: return r;
        endcase
    endfunction

    // Line stimulus
    typedef struct {
        logic [255:0] new_data [2];
        logic [255:0] old_data [2];
        logic [7:0]   old_flip [2];
        logic [5:0]   entry;
        logic [15:0]  addr;
    } stim_t;

    function automatic stim_t make_line(input int style);
        stim_t s;
        line_t e;
        logic [32:0] t, m;
        logic eq;
        logic [7:0] eqs;
        s.entry = $urandom;
        s.addr = $urandom;
        for (int j = 0; j < 2; j++) begin
            for (int k = 0; k < 8; k++) begin
                s.old_data[j][32*k +: 32] = $urandom;
                s.old_flip[j][k] = $urandom;
                if (style == 1) begin
                    // Same data, flip 0: nothing to program
                    s.old_flip[j][k] = 1'b0;
                    s.new_data[j][32*k +: 32] = s.old_data[j][32*k +: 32];
                end else begin
                    s.new_data[j][32*k +: 32] = pick_word(s.old_data[j][32*k +: 32], $urandom % 8);
                end
            end
        end
        for (int j = 0; j < 2; j++) begin
            for (int k = 0; k < 8; k++) begin
                code_word(s.new_data[j][32*k +: 32], s.old_data[j][32*k +: 32], s.old_flip[j][k], ws, wr,
                          t, m, eq);
                e.target[264*j + 33*k +: 33] = t;
                e.mask[264*j + 33*k +: 33] = m;
                eqs[k] = eq;
            end
            eq_q.push_back(eqs);
        end
        e.entry = s.entry;
        e.addr = s.addr;
        e.no_pulse = (e.mask == '0);
        lines_q.push_back(e);
        return s;
    endfunction

    // Staging register and equal-cost flag checks, at the falling edge
    int load_percent = 50;

    always @(negedge clk) begin
        if (rst_n) begin
            if (eq_valid) begin
                logic [7:0] want;
                if (eq_q.size() == 0) begin
                    $error("eq_valid with no beat expected");
                    errors++;
                end else begin
                    want = eq_q.pop_front();
                    if (eq_flags !== want) begin
                        $error("eq_flags %h, expected %h", eq_flags, want);
                        errors++;
                    end
                    beats_checked++;
                end
            end
            stg_load = 1'b0;
            if (stg_full && ($urandom % 100) < load_percent) begin
                line_t want;
                if (lines_q.size() == 0) begin
                    $error("staging register full with no line expected");
                    errors++;
                end else begin
                    want = lines_q.pop_front();
                    if (bad_expect && lines_checked == 3)
                        want.target[$urandom % 528] ^= 1'b1;
                    if (stg_target !== want.target || stg_mask !== want.mask ||
                        stg_entry !== want.entry || stg_addr !== want.addr || stg_no_pulse !== want.no_pulse) begin
                        $error("line %0d: staging register differs (target %0s, mask %0s, tag %0s, no_pulse %b/%b)",
                               lines_checked, stg_target === want.target ? "ok" : "wrong",
                               stg_mask === want.mask ? "ok" : "wrong",
                               (stg_entry === want.entry && stg_addr === want.addr) ? "ok" : "wrong",
                               stg_no_pulse, want.no_pulse);
                        errors++;
                    end
                    lines_checked++;
                end
                stg_load = 1'b1;
            end
            // Check the stall rule: ready falls only while the staging register holds a line
            #1;
            if (!in_ready && dut.stg_state < 2'd2) begin
                $error("in_ready low while the staging register is not full");
                errors++;
            end
            if (!in_ready) stall_cycles++;
        end
    end

    // Present one beat with a handshake; new and old in one cycle or split
    task automatic send_beat_handshake(input stim_t s, input int j, input bit split);
        in_beat = j[0];
        in_entry = s.entry;
        in_addr = s.addr;
        in_new = s.new_data[j];
        in_old = s.old_data[j];
        in_old_flip = s.old_flip[j];
        if (split) begin
            in_new_valid = 1'b1;
            #2;
            while (!in_ready) begin
                @(negedge clk);
                #2;
            end
            @(negedge clk);
            in_new_valid = 1'b0;
            in_new = 'x;
            repeat ($urandom % 2) @(negedge clk);
        end else begin
            in_new_valid = 1'b1;
        end
        in_old_valid = 1'b1;
        #2;
        while (!in_ready) begin
            @(negedge clk);
            #2;
        end
        @(negedge clk);
        in_new_valid = 1'b0;
        in_old_valid = 1'b0;
        in_old = 'x;
        in_new = 'x;
    endtask

    // Present a line as the line buffer returns it: fixed slots, ready not consulted
    task automatic send_line_fixed(input stim_t s);
        while (!room) @(negedge clk);
        repeat (3) @(negedge clk);
        for (int j = 0; j < 2; j++) begin
            in_beat = j[0];
            in_entry = s.entry;
            in_addr = s.addr;
            in_new = s.new_data[j];
            in_new_valid = 1'b1;
            #2;
            if (!in_ready) begin
                $error("in_ready low under the room rule");
                errors++;
            end
            @(negedge clk);
            in_new_valid = 1'b0;
            in_new = 'x;
            in_old = s.old_data[j];
            in_old_flip = s.old_flip[j];
            in_old_valid = 1'b1;
            #2;
            if (!in_ready) begin
                $error("in_ready low under the room rule");
                errors++;
            end
            @(negedge clk);
            in_old_valid = 1'b0;
            in_old = 'x;
        end
        // The next line may start only in a later cycle
        @(negedge clk);
    endtask

    initial begin
        stim_t s;
        int n_lines;
        if ($test$plusargs("bad_expect")) bad_expect = 1;
        if (!$value$plusargs("lines=%d", n_lines)) n_lines = 400;
        in_new_valid = 1'b0;
        in_old_valid = 1'b0;
        in_new = '0;
        in_old = '0;
        in_old_flip = '0;
        in_beat = 1'b0;
        in_entry = '0;
        in_addr = '0;
        stg_load = 1'b0;
        ws = 4'd2;
        wr = 4'd3;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // Phase 1: handshake, default weights, slow and fast lanes
        $display("encoder_tb: handshake phase, WS=%0d WR=%0d", ws, wr);
        for (int i = 0; i < n_lines / 2; i++) begin
            if (i == n_lines / 8) load_percent = 5;
            if (i == n_lines / 4) load_percent = 90;
            s = make_line(($urandom % 10 == 0) ? 1 : 0);
            send_beat_handshake(s, 0, $urandom % 2);
            send_beat_handshake(s, 1, $urandom % 2);
        end

        // Phase 2: line-buffer timing under the room rule, changing weights
        for (int seg = 0; seg < 4; seg++) begin
            wait (lines_q.size() == 0);
            repeat (8) @(negedge clk);
            case (seg)
                0: begin ws = 4'd0; wr = 4'd0; end
                1: begin ws = 4'd15; wr = 4'd15; end
                2: begin ws = 4'd1; wr = 4'd15; end
                default: begin ws = $urandom; wr = $urandom; end
            endcase
            load_percent = (seg % 2) ? 10 : 60;
            repeat (2) @(negedge clk);
            $display("encoder_tb: line-buffer phase %0d, WS=%0d WR=%0d", seg, ws, wr);
            for (int i = 0; i < n_lines / 8; i++) begin
                s = make_line(($urandom % 10 == 0) ? 1 : 0);
                send_line_fixed(s);
            end
        end

        load_percent = 100;
        repeat (40) @(negedge clk);
        if (lines_q.size() != 0 || eq_q.size() != 0) begin
            $error("%0d lines and %0d beats never came out", lines_q.size(), eq_q.size());
            errors++;
        end
        $display("encoder_tb: %0d lines, %0d beats checked, %0d equal-cost and %0d inverted words, %0d stall cycles",
                 lines_checked, beats_checked, eq_words, inv_words, stall_cycles);
        if (errors == 0 && lines_checked > 0)
            $display("encoder_tb: PASS");
        else
            $fatal(1, "encoder_tb: FAIL, %0d errors", errors);
        $finish;
    end

    // Guard against a hang
    initial begin
        #2ms;
        $fatal(1, "encoder_tb: FAIL, time-out");
    end

endmodule
