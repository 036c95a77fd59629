// Four-state check of the engine's control outputs after reset, for Icarus
`timescale 1ns/1ps

module rce_xcheck_tb;

    localparam real CORE_HALF_NS  = 0.444;
    localparam real FAB_HALF_NS   = 1.25;
    localparam real FAB_OFFSET_NS = 0.613;
    localparam int  RESET_CYCLES  = 16;
    localparam int  QUIET_CYCLES  = 1024;
    localparam int  CREDIT_DELAY  = 32;
    localparam int  READ_CREDITS  = 16;
    localparam int  RTR_LATENCY   = 12;
    localparam int  REQUESTS      = 10;
    localparam int  RUN_LIMIT     = 3000;

    // Every input has a known value from time 0
    logic        core_clk   = 1'b0;
    logic        fab_clk    = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fab_rst_n  = 1'b0;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [16:0] scan_in    = '0;
    logic [16:0] scan_out;

    logic [3:0]  req_valid = '0;
    logic [3:0]  req_ready;
    logic [51:0] req_addr [4];
    logic [7:0]  req_id   [4];
    logic [11:0] req_tag  [4];
    logic [3:0]  rsp_valid;
    logic [3:0]  rsp_ready = '0;
    logic [7:0]  rsp_id   [4];
    logic [11:0] rsp_tag  [4];
    logic [63:0] rsp_data [4];

    logic        rtr_req_valid;
    logic [51:0] rtr_req_addr;
    logic [11:0] rtr_req_tag;
    logic        rtr_req_credit = 1'b0;
    logic        rtr_rsp_valid  = 1'b0;
    logic [11:0] rtr_rsp_tag    = '0;
    logic [27:0] rtr_rsp_echo   = '0;
    logic [63:0] rtr_rsp_data   = '0;
    logic        rtr_rsp_credit;

    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize  = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    initial begin
        for (int p = 0; p < 4; p++) begin
            req_addr[p] = '0;
            req_id[p]   = '0;
            req_tag[p]  = '0;
        end
    end

    rce_engine dut (
        .core_clk        (core_clk),
        .fab_clk         (fab_clk),
        .core_rst_n      (core_rst_n),
        .fab_rst_n       (fab_rst_n),
        .core_req0_valid (req_valid[0]),
        .core_req0_ready (req_ready[0]),
        .core_req0_addr  (req_addr[0]),
        .core_req0_id    (req_id[0]),
        .core_req0_tag   (req_tag[0]),
        .core_req1_valid (req_valid[1]),
        .core_req1_ready (req_ready[1]),
        .core_req1_addr  (req_addr[1]),
        .core_req1_id    (req_id[1]),
        .core_req1_tag   (req_tag[1]),
        .core_req2_valid (req_valid[2]),
        .core_req2_ready (req_ready[2]),
        .core_req2_addr  (req_addr[2]),
        .core_req2_id    (req_id[2]),
        .core_req2_tag   (req_tag[2]),
        .core_req3_valid (req_valid[3]),
        .core_req3_ready (req_ready[3]),
        .core_req3_addr  (req_addr[3]),
        .core_req3_id    (req_id[3]),
        .core_req3_tag   (req_tag[3]),
        .core_rsp0_valid (rsp_valid[0]),
        .core_rsp0_ready (rsp_ready[0]),
        .core_rsp0_id    (rsp_id[0]),
        .core_rsp0_tag   (rsp_tag[0]),
        .core_rsp0_data  (rsp_data[0]),
        .core_rsp1_valid (rsp_valid[1]),
        .core_rsp1_ready (rsp_ready[1]),
        .core_rsp1_id    (rsp_id[1]),
        .core_rsp1_tag   (rsp_tag[1]),
        .core_rsp1_data  (rsp_data[1]),
        .core_rsp2_valid (rsp_valid[2]),
        .core_rsp2_ready (rsp_ready[2]),
        .core_rsp2_id    (rsp_id[2]),
        .core_rsp2_tag   (rsp_tag[2]),
        .core_rsp2_data  (rsp_data[2]),
        .core_rsp3_valid (rsp_valid[3]),
        .core_rsp3_ready (rsp_ready[3]),
        .core_rsp3_id    (rsp_id[3]),
        .core_rsp3_tag   (rsp_tag[3]),
        .core_rsp3_data  (rsp_data[3]),
        .rtr_req_valid   (rtr_req_valid),
        .rtr_req_addr    (rtr_req_addr),
        .rtr_req_tag     (rtr_req_tag),
        .rtr_req_credit  (rtr_req_credit),
        .rtr_rsp_valid   (rtr_rsp_valid),
        .rtr_rsp_tag     (rtr_rsp_tag),
        .rtr_rsp_echo    (rtr_rsp_echo),
        .rtr_rsp_data    (rtr_rsp_data),
        .rtr_rsp_credit  (rtr_rsp_credit),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hreadyout),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Clocks
    always #(CORE_HALF_NS) core_clk = !core_clk;

    initial begin
        #(FAB_OFFSET_NS);
        forever #(FAB_HALF_NS) fab_clk = !fab_clk;
    end

    // Error log
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t: %s", $realtime, message);
    endtask

    // Both resets at their minimum length: 16 core cycles cover 5 fabric
    // cycles at these periods. Each is released at a falling edge of its clock.
    bit core_checked = 1'b0;
    bit fab_checked  = 1'b0;
    int cycle        = 0;

    always @(posedge core_clk)
        cycle++;

    initial begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n   = 1'b1;
        core_checked = 1'b1;
    end

    initial begin
        wait (core_rst_n);
        @(negedge fab_clk);
        fab_rst_n   = 1'b1;
        fab_checked = 1'b1;
    end

    // Core-domain outputs, sampled at every falling edge once the reset has
    // acted. Payloads count only in a cycle where their valid is high. Each
    // part is tested on its own, because Icarus 13 reports a concatenation of
    // net-array elements with a variable index as unknown.
    int core_samples  = 0;
    int unknown_until = -1;

    always @(negedge core_clk) begin
        if (!core_checked && ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(rtr_req_valid)
                              || $isunknown(rtr_rsp_credit) || $isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)))
            unknown_until = cycle;
        if (core_checked) begin
            core_samples++;
            for (int p = 0; p < 4; p++) begin
                if ($isunknown(req_ready[p]))
                    fail($sformatf("core_req%0d_ready is %b", p, req_ready[p]));
                if ($isunknown(rsp_valid[p]))
                    fail($sformatf("core_rsp%0d_valid is %b", p, rsp_valid[p]));
                if (rsp_valid[p] === 1'b1 && ($isunknown(rsp_id[p]) || $isunknown(rsp_tag[p]) || $isunknown(rsp_data[p])))
                    fail($sformatf("core_rsp%0d payload %h %h %h has unknown bits", p, rsp_id[p], rsp_tag[p], rsp_data[p]));
            end
            if ($isunknown(rtr_req_valid))
                fail($sformatf("rtr_req_valid is %b", rtr_req_valid));
            if (rtr_req_valid === 1'b1 && ($isunknown(rtr_req_addr) || $isunknown(rtr_req_tag)))
                fail($sformatf("rtr_req payload %h %h has unknown bits", rtr_req_addr, rtr_req_tag));
            if ($isunknown(rtr_rsp_credit))
                fail($sformatf("rtr_rsp_credit is %b", rtr_rsp_credit));
        end
    end

    int fab_samples = 0;

    always @(negedge fab_clk) begin
        if (fab_checked) begin
            fab_samples++;
            if ($isunknown(ahb_hreadyout))
                fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
            if ($isunknown(ahb_hresp))
                fail($sformatf("ahb_hresp is %b", ahb_hresp));
        end
    end

    // Router endpoint: grants its read credits after its own credit delay,
    // answers each read after a fixed latency while it holds a response
    // credit, and returns a read credit with every response
    logic [51:0] read_addr [64];
    logic [11:0] read_tag  [64];
    int          read_due  [64];
    int          read_head    = 0;
    int          read_tail    = 0;
    int          rsp_credits  = 0;
    int          credits_owed = READ_CREDITS;
    int          reads_seen   = 0;
    int          rsp_sent     = 0;

    function automatic logic [63:0] word_of(logic [51:0] addr);
        return {addr[31:0], ~addr[51:20]};
    endfunction

    always @(negedge core_clk) begin
        rtr_req_credit <= 1'b0;
        rtr_rsp_valid  <= 1'b0;
        if (core_rst_n) begin
            if (rtr_req_valid === 1'b1) begin
                read_addr[read_tail % 64] = rtr_req_addr;
                read_tag[read_tail % 64]  = rtr_req_tag;
                read_due[read_tail % 64]  = cycle + RTR_LATENCY;
                read_tail++;
                reads_seen++;
            end
            if (rtr_rsp_credit === 1'b1)
                rsp_credits++;
            if (cycle > RESET_CYCLES + CREDIT_DELAY && credits_owed > 0) begin
                rtr_req_credit <= 1'b1;
                credits_owed--;
            end
            if (read_head < read_tail && read_due[read_head % 64] <= cycle && rsp_credits > 0) begin
                rtr_rsp_valid <= 1'b1;
                rtr_rsp_tag   <= read_tag[read_head % 64];
                rtr_rsp_echo  <= read_addr[read_head % 64][27:0];
                rtr_rsp_data  <= word_of(read_addr[read_head % 64]);
                read_head++;
                rsp_credits--;
                credits_owed++;
                rsp_sent++;
            end
        end
    end

    // Cores: a few reads per port, some to one address so that they merge.
    // Port 3 takes its responses only every third cycle.
    logic [51:0] plan_addr [4][3];
    int          plan_size [4];
    int          next_req  [4];
    bit          taking    [4];
    int          taken     = 0;
    int          delivered = 0;
    bit          traffic   = 1'b0;

    initial begin
        plan_addr[0][0] = 52'h0_0001_2345_6780;
        plan_addr[0][1] = 52'h3_C0DE_0000_1004;
        plan_addr[0][2] = 52'h0_0000_0000_0041;
        plan_addr[1][0] = 52'h0_0001_2345_6780;
        plan_addr[1][1] = 52'hA_5A5A_5A5A_5A5A;
        plan_addr[2][0] = 52'h3_C0DE_0000_1004;
        plan_addr[2][1] = 52'h7_0F0F_1234_0008;
        plan_addr[2][2] = 52'h0_0001_2345_6780;
        plan_addr[3][0] = 52'hF_FFFF_FFFF_FFFF;
        plan_addr[3][1] = 52'hF_FFFF_FFFF_FFFF;
        plan_size = '{3, 2, 3, 2};
        for (int p = 0; p < 4; p++) begin
            next_req[p] = 0;
            taking[p]   = 1'b0;
        end
    end

    always @(negedge core_clk) begin
        for (int p = 0; p < 4; p++) begin
            if (taking[p]) begin
                next_req[p]++;
                taken++;
            end
            rsp_ready[p] = p < 3 || cycle % 3 == 0;
            if (rsp_valid[p] === 1'b1 && rsp_ready[p]) begin
                delivered++;
                if (rsp_id[p] !== 8'(p))
                    fail($sformatf("core_rsp%0d carries ID %h", p, rsp_id[p]));
                else if (rsp_tag[p] >= plan_size[p] || rsp_data[p] !== word_of(plan_addr[p][rsp_tag[p]]))
                    fail($sformatf("core_rsp%0d tag %h carries data %h", p, rsp_tag[p], rsp_data[p]));
            end
            if (traffic && next_req[p] < plan_size[p]) begin
                req_valid[p] = 1'b1;
                req_addr[p]  = plan_addr[p][next_req[p]];
                req_id[p]    = 8'(p);
                req_tag[p]   = 12'(next_req[p]);
            end else begin
                req_valid[p] = 1'b0;
            end
            taking[p] = req_valid[p] && req_ready[p] === 1'b1;
        end
    end

    // AHB-Lite master, one transfer at a time
    task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
        @(negedge fab_clk);
        while (ahb_hreadyout !== 1'b1)
            @(negedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_haddr  = addr;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize  = size;
        @(negedge fab_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = wdata;
        while (ahb_hreadyout !== 1'b1)
            @(negedge fab_clk);
        rdata = ahb_hrdata;
        error = ahb_hresp === 1'b1;
        if (!write && !error && $isunknown(ahb_hrdata))
            fail($sformatf("ahb_hrdata %h has unknown bits in the data phase of a read of %03h", ahb_hrdata, addr));
    endtask

    task automatic ahb_read(input logic [11:0] addr, input logic [31:0] expected, input bit check);
        logic [31:0] rdata;
        bit          error;
        ahb_access(1'b0, addr, 3'd2, '0, rdata, error);
        if (error)
            fail($sformatf("AHB read of %03h ended with ERROR", addr));
        else if (check && rdata !== expected)
            fail($sformatf("AHB read of %03h gave %h, expected %h", addr, rdata, expected));
    endtask

    // Run
    initial begin
        logic [31:0] rdata;
        bit          error;

        $timeformat(-9, 3, " ns", 0);
        wait (fab_checked);
        repeat (3) @(negedge fab_clk);
        ahb_read(12'h000, 32'h5243_4501, 1'b1);
        ahb_read(12'h008, '0, 1'b0);
        ahb_access(1'b0, 12'h002, 3'd2, '0, rdata, error);
        if (!error)
            fail("unaligned AHB read did not end with ERROR");
        ahb_access(1'b1, 12'h00C, 3'd2, 32'hF, rdata, error);
        ahb_read(12'h00C, 32'hF, 1'b1);

        while (cycle < RESET_CYCLES + QUIET_CYCLES + 8)
            @(negedge core_clk);
        traffic = 1'b1;
        while ((taken < REQUESTS || delivered < REQUESTS) && cycle < RUN_LIMIT)
            @(negedge core_clk);
        if (taken != REQUESTS || delivered != REQUESTS)
            fail($sformatf("%0d of %0d requests taken and %0d answered by cycle %0d", taken, REQUESTS, delivered, cycle));

        ahb_read(12'h120, 32'(REQUESTS), 1'b1);
        ahb_read(12'h12C, 32'(reads_seen), 1'b1);
        repeat (20) @(negedge core_clk);

        $display("control outputs unknown up to core cycle %0d of the %0d-cycle reset", unknown_until, RESET_CYCLES);
        $display("checked %0d core and %0d fabric cycles after reset: %0d requests, %0d reads, %0d responses",
                 core_samples, fab_samples, taken, reads_seen, rsp_sent);
        if (errors == 0) begin
            $display("XCHECK PASS");
            $finish_and_return(0);
        end
        $display("XCHECK FAIL after %0d errors", errors);
        $finish_and_return(1);
    end

    // Watchdog
    initial begin
        #(RUN_LIMIT * 2 * CORE_HALF_NS + 500.0);
        $display("XCHECK FAIL: watchdog at cycle %0d", cycle);
        $finish_and_return(1);
    end

endmodule
