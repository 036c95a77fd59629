// One bank of the pending-read table.
// In the bank cycle the request address is compared against every entry; a hit
// moves the entry's tail to the request's slot and hands the old tail to the
// waiter store for its link, a miss allocates the first free entry. The entry
// registers themselves are the forward between back-to-back requests. A close
// checks generation and echo, returns head and the tail after any append in the
// same cycle, and frees the entry from the next cycle on. An entry whose read
// is out counts period ends until its response arrives, and its read is sent
// again at the third.
module rce_bank #(
    parameter int ENTRIES = 12,
    parameter int SLOT_BITS = 6
) (
    input  logic                             core_clk,
    input  logic                             reset,
    input  logic                             scan_en,

    input  logic                             request_valid,
    input  logic [51:0]                      request_addr,
    input  logic [SLOT_BITS-1:0]             request_slot,
    output logic                             hit,
    output logic                             allocate,
    output logic [SLOT_BITS-1:0]             old_tail,

    input  logic [ENTRIES-1:0]               close_select,
    input  logic [2:0]                       close_generation,
    input  logic [27:0]                      close_echo,
    output logic                             close_match,
    output logic [SLOT_BITS-1:0]             close_head,
    output logic [SLOT_BITS-1:0]             close_tail,

    input  logic                             arrive_valid,
    input  logic [3:0]                       arrive_entry,
    input  logic [2:0]                       arrive_generation,
    input  logic                             period_end,

    input  logic [ENTRIES-1:0]               read_clear,
    output logic [ENTRIES-1:0]               read_pending,
    output logic [ENTRIES-1:0][51:0]         entry_addr,
    output logic [ENTRIES-1:0][2:0]          entry_generation,
    output logic [ENTRIES-1:0]               entry_valid
);

    logic [ENTRIES-1:0]                valid;
    logic [ENTRIES-1:0]                pending;
    logic [ENTRIES-1:0][51:0]          addr;
    logic [ENTRIES-1:0][2:0]           generation;
    logic [ENTRIES-1:0][SLOT_BITS-1:0] head;
    logic [ENTRIES-1:0][SLOT_BITS-1:0] tail;

    // lookup
    logic [ENTRIES-1:0] match;
    logic               any_match;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            match[e] = valid[e] && (addr[e] == request_addr);
        end
    end

    assign any_match = |match;
    assign hit = request_valid && any_match;
    assign allocate = request_valid && !any_match;

    // first free entry
    logic [ENTRIES-1:0] free_pick;

    always_comb begin
        logic found;
        found = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
            free_pick[e] = !valid[e] && !found;
            found = found || !valid[e];
        end
    end

    // old tail of the hit entry
    always_comb begin
        old_tail = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            old_tail = old_tail | ({SLOT_BITS{match[e]}} & tail[e]);
        end
    end

    // close
    logic                 close_valid;
    logic [2:0]           close_entry_generation;
    logic [27:0]          close_entry_addr;
    logic [SLOT_BITS-1:0] tail_before;
    logic                 close_appended;

    always_comb begin
        close_valid = 1'b0;
        close_entry_generation = '0;
        close_entry_addr = '0;
        close_head = '0;
        tail_before = '0;
        close_appended = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
            close_valid = close_valid | (close_select[e] && valid[e]);
            close_entry_generation = close_entry_generation | ({3{close_select[e]}} & generation[e]);
            close_entry_addr = close_entry_addr | ({28{close_select[e]}} & addr[e][27:0]);
            close_head = close_head | ({SLOT_BITS{close_select[e]}} & head[e]);
            tail_before = tail_before | ({SLOT_BITS{close_select[e]}} & tail[e]);
            close_appended = close_appended | (close_select[e] && match[e]);
        end
    end

    assign close_match = close_valid && (close_entry_generation == close_generation) && (close_entry_addr == close_echo);

    // An append in the close cycle belongs to the closing list.
    assign close_tail = (request_valid && close_appended) ? request_slot : tail_before;

    // entries
    logic [ENTRIES-1:0] entry_allocate;
    logic [ENTRIES-1:0] entry_append;
    logic [ENTRIES-1:0] entry_close;
    logic [ENTRIES-1:0] entry_arrive;
    logic [ENTRIES-1:0] entry_resend;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic                 key_clk;
        logic                 tail_clk;
        logic [51:0]          addr_q;
        logic [SLOT_BITS-1:0] head_q;
        logic [2:0]           generation_q;
        logic [SLOT_BITS-1:0] tail_q;

        assign entry_allocate[e] = allocate && free_pick[e];
        assign entry_append[e] = request_valid && match[e];
        assign entry_close[e] = close_select[e] && close_match;

        // address, head and generation
        rce_clock_gate u_key_gate (
            .clk         (core_clk),
            .enable      (entry_allocate[e] || reset),
            .test_enable (scan_en),
            .gated_clk   (key_clk)
        );

        always_ff @(posedge key_clk) begin
            addr_q <= request_addr;
            head_q <= request_slot;
            if (reset) begin
                generation_q <= '0;
            end else begin
                generation_q <= generation_q + 3'd1;
            end
        end

        assign addr[e] = addr_q;
        assign head[e] = head_q;
        assign generation[e] = generation_q;

        // tail
        rce_clock_gate u_tail_gate (
            .clk         (core_clk),
            .enable      (entry_allocate[e] || entry_append[e] || reset),
            .test_enable (scan_en),
            .gated_clk   (tail_clk)
        );

        always_ff @(posedge tail_clk) begin
            tail_q <= request_slot;
        end

        assign tail[e] = tail_q;

        // resend timer
        logic       answered_q;
        logic [1:0] age_q;
        logic       waiting;

        assign entry_arrive[e] = arrive_valid && (arrive_entry == 4'(e)) && valid[e]
                               && (generation_q == arrive_generation);
        assign waiting = valid[e] && !pending[e] && !answered_q && !entry_arrive[e];
        assign entry_resend[e] = period_end && waiting && (age_q == 2'd2);

        // The timer clears when the read is queued rather than when it is
        // granted, which keeps rd_grant's fan-out to the pending bits alone.
        always_ff @(posedge core_clk) begin
            if (reset || entry_allocate[e] || entry_resend[e]) begin
                answered_q <= 1'b0;
                age_q <= '0;
            end else begin
                if (entry_arrive[e]) begin
                    answered_q <= 1'b1;
                end
                if (period_end && waiting) begin
                    age_q <= age_q + 2'd1;
                end
            end
        end

        // valid and read pending
        always_ff @(posedge core_clk) begin
            if (reset) begin
                valid[e] <= 1'b0;
                pending[e] <= 1'b0;
            end else if (entry_allocate[e]) begin
                valid[e] <= 1'b1;
                pending[e] <= 1'b1;
            end else if (entry_close[e]) begin
                valid[e] <= 1'b0;
                pending[e] <= 1'b0;
            end else if (read_clear[e]) begin
                pending[e] <= 1'b0;
            end else if (entry_resend[e]) begin
                pending[e] <= 1'b1;
            end
        end
    end

    assign read_pending = pending;
    assign entry_addr = addr;
    assign entry_generation = generation;
    assign entry_valid = valid;

    // Checks
    logic checks_armed;

    rce_check_arm u_check_arm (
        .clk   (core_clk),
        .reset (reset),
        .armed (checks_armed)
    );

    // checks
    always_ff @(posedge core_clk) begin
        if (!reset && checks_armed) begin
            assert ((match & (match - 1'b1)) == '0);
            assert (!allocate || (valid != '1));
            assert (!close_match || ((close_select & pending) == '0));
        end
    end

endmodule
