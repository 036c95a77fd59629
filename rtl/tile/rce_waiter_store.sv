// Waiter slots and their free list.
// Free slot numbers sit in a FIFO whose four head words are kept in registers,
// refetched every cycle, and bank b takes the word at the number of lower banks
// with a request, so the slots are ready long before the compare settles. The
// link of a slot has its own clock gate, because it is written later, when the
// next waiter of its list arrives.
module rce_waiter_store #(
    parameter int SLOTS = 48,
    parameter int SLOT_BITS = 6,
    parameter int LANES = 4,
    parameter int BANKS = 4
) (
    input  logic                                core_clk,
    input  logic                                reset,
    input  logic                                scan_en,

    input  logic [BANKS-1:0][BANKS-1:0]         bank_order,
    input  logic [LANES-1:0]                    lane_take,
    input  logic [LANES-1:0][BANKS-1:0]         lane_order,
    input  logic [BANKS:0]                      take_count,
    input  logic [LANES-1:0][7:0]               lane_id,
    input  logic [LANES-1:0][11:0]              lane_tag,
    output logic [BANKS-1:0][SLOT_BITS-1:0]     bank_slot,

    input  logic [BANKS-1:0]                    link_valid,
    input  logic [BANKS-1:0][SLOT_BITS-1:0]     link_slot,

    input  logic [SLOTS-1:0]                    walk_position,
    output logic [7:0]                          walk_id,
    output logic [11:0]                         walk_tag,
    output logic [1:0]                          walk_port,
    output logic [SLOT_BITS-1:0]                walk_link,

    input  logic                                return_valid,
    input  logic [SLOT_BITS-1:0]                return_slot,
    output logic [SLOT_BITS:0]                  free_slots
);

    // free slot FIFO
    logic [SLOTS-1:0][SLOT_BITS-1:0] free_word;
    logic [SLOTS-1:0]                head_position;
    logic [SLOT_BITS-1:0]            free_tail;
    logic [SLOT_BITS:0]              free_count;
    logic [SLOTS-1:0]                tail_position;
    logic [BANKS-1:0][SLOT_BITS-1:0] head_word;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            tail_position[i] = (free_tail == SLOT_BITS'(i));
        end
    end

    // slots taken in this cycle
    logic [LANES-1:0][SLOT_BITS-1:0] lane_slot;
    logic [2:0]                      takes;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_slot[b] = '0;
            for (int j = 0; j < BANKS; j++) begin
                bank_slot[b] = bank_slot[b] | ({SLOT_BITS{bank_order[b][j]}} & head_word[j]);
            end
        end
        for (int l = 0; l < LANES; l++) begin
            lane_slot[l] = '0;
            for (int j = 0; j < BANKS; j++) begin
                lane_slot[l] = lane_slot[l] | ({SLOT_BITS{lane_order[l][j]}} & head_word[j]);
            end
        end
        takes = '0;
        for (int k = 0; k <= BANKS; k++) begin
            takes = takes | ({3{take_count[k]}} & 3'(k));
        end
    end

    // free list pointers
    logic [SLOTS-1:0] next_position;

    always_comb begin
        next_position = '0;
        for (int k = 0; k <= BANKS; k++) begin
            next_position = next_position | ({SLOTS{take_count[k]}} & ((head_position << k) | (head_position >> (SLOTS - k))));
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            head_position <= SLOTS'(1);
            free_tail <= '0;
            free_count <= (SLOT_BITS+1)'(SLOTS);
        end else begin
            head_position <= next_position;
            if (return_valid) begin
                if (free_tail == SLOT_BITS'(SLOTS - 1)) begin
                    free_tail <= '0;
                end else begin
                    free_tail <= free_tail + 1'b1;
                end
            end
            free_count <= free_count + (SLOT_BITS+1)'(return_valid) - (SLOT_BITS+1)'(takes);
        end
    end

    assign free_slots = free_count;

    // head word prefetch
    // The word returned in this cycle is forwarded, because the free count can
    // be low enough for it to land among the next four head words.
    logic [SLOTS-1:0][SLOT_BITS-1:0] word_after;
    logic [BANKS-1:0][SLOT_BITS-1:0] fetch_word;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            word_after[i] = (return_valid && tail_position[i]) ? return_slot : free_word[i];
        end
        for (int j = 0; j < BANKS; j++) begin
            fetch_word[j] = '0;
            for (int i = 0; i < SLOTS; i++) begin
                fetch_word[j] = fetch_word[j] | ({SLOT_BITS{next_position[(i + SLOTS - j) % SLOTS]}} & word_after[i]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            for (int j = 0; j < BANKS; j++) begin
                head_word[j] <= SLOT_BITS'(j);
            end
        end else begin
            head_word <= fetch_word;
        end
    end

    // free list words
    for (genvar i = 0; i < SLOTS; i++) begin : g_free_word
        logic                 word_clk;
        logic [SLOT_BITS-1:0] word_q;

        rce_clock_gate u_gate (
            .clk         (core_clk),
            .enable      ((return_valid && tail_position[i]) || reset),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (reset) begin
                word_q <= SLOT_BITS'(i);
            end else begin
                word_q <= return_slot;
            end
        end

        assign free_word[i] = word_q;
    end

    // takes by lane
    logic [SLOTS-1:0][LANES-1:0] slot_take;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            for (int l = 0; l < LANES; l++) begin
                slot_take[s][l] = lane_take[l] && (lane_slot[l] == SLOT_BITS'(s));
            end
        end
    end

    // link writes by bank
    logic [SLOTS-1:0][BANKS-1:0] slot_link;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            for (int b = 0; b < BANKS; b++) begin
                slot_link[s][b] = link_valid[b] && (link_slot[b] == SLOT_BITS'(s));
            end
        end
    end

    // slots
    logic [SLOTS-1:0][7:0]           slot_id;
    logic [SLOTS-1:0][11:0]          slot_tag;
    logic [SLOTS-1:0][1:0]           slot_port;
    logic [SLOTS-1:0][SLOT_BITS-1:0] slot_next;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic                 waiter_clk;
        logic                 link_clk;
        logic [7:0]           id_in;
        logic [11:0]          tag_in;
        logic [SLOT_BITS-1:0] link_in;
        logic [7:0]           id_q;
        logic [11:0]          tag_q;
        logic [1:0]           port_q;
        logic [SLOT_BITS-1:0] link_q;

        always_comb begin
            id_in = '0;
            tag_in = '0;
            for (int l = 0; l < LANES; l++) begin
                id_in = id_in | ({8{slot_take[s][l]}} & lane_id[l]);
                tag_in = tag_in | ({12{slot_take[s][l]}} & lane_tag[l]);
            end
            link_in = '0;
            for (int b = 0; b < BANKS; b++) begin
                link_in = link_in | ({SLOT_BITS{slot_link[s][b]}} & bank_slot[b]);
            end
        end

        // requester fields
        rce_clock_gate u_waiter_gate (
            .clk         (core_clk),
            .enable      ((|slot_take[s]) || reset),
            .test_enable (scan_en),
            .gated_clk   (waiter_clk)
        );

        always_ff @(posedge waiter_clk) begin
            id_q <= id_in;
            tag_q <= tag_in;
            port_q <= {slot_take[s][3] || slot_take[s][2], slot_take[s][3] || slot_take[s][1]};
        end

        assign slot_id[s] = id_q;
        assign slot_tag[s] = tag_q;
        assign slot_port[s] = port_q;

        // link
        rce_clock_gate u_link_gate (
            .clk         (core_clk),
            .enable      ((|slot_link[s]) || reset),
            .test_enable (scan_en),
            .gated_clk   (link_clk)
        );

        always_ff @(posedge link_clk) begin
            link_q <= link_in;
        end

        assign slot_next[s] = link_q;
    end

    // walk read
    always_comb begin
        walk_id = '0;
        walk_tag = '0;
        walk_port = '0;
        walk_link = '0;
        for (int s = 0; s < SLOTS; s++) begin
            walk_id = walk_id | ({8{walk_position[s]}} & slot_id[s]);
            walk_tag = walk_tag | ({12{walk_position[s]}} & slot_tag[s]);
            walk_port = walk_port | ({2{walk_position[s]}} & slot_port[s]);
            walk_link = walk_link | ({SLOT_BITS{walk_position[s]}} & slot_next[s]);
        end
    end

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
            assert ((SLOT_BITS+1)'(takes) <= free_count);
            for (int a = 0; a < LANES; a++) begin
                for (int b = a + 1; b < LANES; b++) begin
                    assert (!(lane_take[a] && lane_take[b]) || (lane_slot[a] != lane_slot[b]));
                end
                assert (!(return_valid && lane_take[a]) || (lane_slot[a] != return_slot));
            end
            assert (!return_valid || (free_count < (SLOT_BITS+1)'(SLOTS)));
        end
    end

endmodule
