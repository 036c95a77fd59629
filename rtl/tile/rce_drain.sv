// Response store, waiter walk and port queues of the tile.
// The top raises dsp_valid only for a response addressed to this tile. The
// response is stored on arrival and, a cycle later, closes its
// bank entry or is dropped if generation or echo differ. Closed responses are
// walked in arrival order, one waiter a cycle, each waiter going into the queue
// of its port and its slot back to the free list. A granted queue pops onto its
// port bus with its response's data, and a store entry is released, with a
// credit to the top, once its walk is done and no waiter of it is queued.
module rce_drain #(
    parameter int ENTRIES = 12,
    parameter int SLOTS = 48,
    parameter int SLOT_BITS = 6,
    parameter int BANKS = 4,
    parameter int PORTS = 4,
    parameter int STORE_DEPTH = 4,
    parameter int QUEUE_DEPTH = 3
) (
    input  logic                                core_clk,
    input  logic                                reset,
    input  logic                                scan_en,

    input  logic                                dsp_valid,
    input  logic [11:0]                         dsp_tag,
    input  logic [27:0]                         dsp_echo,
    input  logic [63:0]                         dsp_data,
    output logic                                dsp_credit,
    output logic                                drop,

    output logic [BANKS-1:0][ENTRIES-1:0]       close_select,
    output logic [2:0]                          close_generation,
    output logic [27:0]                         close_echo,
    input  logic [BANKS-1:0]                    close_match,
    input  logic [BANKS-1:0][SLOT_BITS-1:0]     close_head,
    input  logic [BANKS-1:0][SLOT_BITS-1:0]     close_tail,

    output logic [SLOTS-1:0]                    walk_position,
    input  logic [7:0]                          walk_id,
    input  logic [11:0]                         walk_tag,
    input  logic [1:0]                          walk_port,
    input  logic [SLOT_BITS-1:0]                walk_link,
    output logic                                return_valid,
    output logic [SLOT_BITS-1:0]                return_slot,

    output logic [PORTS-1:0]                    wq_push,
    input  logic [PORTS-1:0]                    wq_grant,
    output logic [PORTS-1:0]                    wtr_valid,
    output logic [PORTS*8-1:0]                  wtr_id,
    output logic [PORTS*12-1:0]                 wtr_tag,
    output logic [PORTS*64-1:0]                 wtr_data
);

    localparam int STORE_BITS = $clog2(STORE_DEPTH);
    localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
    localparam int COUNT_BITS = $clog2(PORTS * QUEUE_DEPTH + 1);

    // store state
    logic [STORE_DEPTH-1:0]                 busy;
    logic [STORE_DEPTH-1:0]                 walked;
    logic [STORE_DEPTH-1:0][COUNT_BITS-1:0] queued;
    logic [STORE_DEPTH-1:0][63:0]           store_data;
    logic [STORE_DEPTH-1:0][SLOT_BITS-1:0]  store_head;
    logic [STORE_DEPTH-1:0][SLOT_BITS-1:0]  store_tail;

    // dispatch take
    // dsp_valid arrives late from the top, so it selects in the data path of
    // the store registers. A gate's clock pin runs ahead of its registers, and
    // as the gates' enable it missed setup.
    logic                   take;
    logic [STORE_DEPTH-1:0] store_free;

    assign take = dsp_valid;

    // response data
    for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store_data
        logic        data_clk;
        logic [63:0] data_q;

        rce_clock_gate u_gate (
            .clk         (core_clk),
            .enable      (store_free[i] || reset),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            if (take || reset) begin
                data_q <= dsp_data;
            end
        end

        assign store_data[i] = data_q;
    end

    // close register
    logic                   close_take;
    logic [STORE_DEPTH-1:0] close_store;

    // An entry number past the last entry selects nothing and the response is
    // dropped.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            close_take <= 1'b0;
            close_select <= '0;
        end else begin
            close_take <= take;
            for (int b = 0; b < BANKS; b++) begin
                for (int e = 0; e < ENTRIES; e++) begin
                    close_select[b][e] <= take && (dsp_tag[5:4] == 2'(b)) && (dsp_tag[3:0] == 4'(e));
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (take || reset) begin
            close_generation <= dsp_tag[11:9];
            close_echo <= dsp_echo;
            close_store <= store_free;
        end
    end

    // close result
    logic                  closed;
    logic [SLOT_BITS-1:0]  entry_head;
    logic [SLOT_BITS-1:0]  entry_tail;
    logic [STORE_BITS-1:0] close_index;

    always_comb begin
        entry_head = '0;
        entry_tail = '0;
        for (int b = 0; b < BANKS; b++) begin
            entry_head = entry_head | close_head[b];
            entry_tail = entry_tail | close_tail[b];
        end
        close_index = '0;
        for (int i = 0; i < STORE_DEPTH; i++) begin
            close_index = close_index | ({STORE_BITS{close_store[i]}} & STORE_BITS'(i));
        end
    end

    assign closed = |close_match;
    assign drop = close_take && !closed;

    // list ends
    for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store_list
        logic                 list_clk;
        logic [SLOT_BITS-1:0] head_q;
        logic [SLOT_BITS-1:0] tail_q;

        rce_clock_gate u_gate (
            .clk         (core_clk),
            .enable      ((close_take && close_store[i]) || reset),
            .test_enable (scan_en),
            .gated_clk   (list_clk)
        );

        always_ff @(posedge list_clk) begin
            head_q <= entry_head;
            tail_q <= entry_tail;
        end

        assign store_head[i] = head_q;
        assign store_tail[i] = tail_q;
    end

    // port queue state
    logic [PORTS-1:0][QUEUE_BITS-1:0] queue_count;
    logic [PORTS-1:0]                 queue_open;
    logic [PORTS-1:0]                 push;
    logic [PORTS-1:0]                 pop;

    assign pop = wq_grant;

    // A queue's room ignores this cycle's pop, so that the grant from across the
    // spine does not reach the walk. Three words still take one push a cycle,
    // because a word pushed in cycle t is popped in cycle t+2.
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            queue_open[p] = (queue_count[p] != QUEUE_BITS'(QUEUE_DEPTH));
        end
    end

    // walk
    logic                  walk_valid;
    logic [SLOT_BITS-1:0]  walk_slot;
    logic [SLOT_BITS-1:0]  walk_tail;
    logic [STORE_BITS-1:0] walk_store;
    logic                  walk_push;
    logic                  walk_last;
    logic                  walk_finish;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            push[p] = walk_valid && (walk_port == 2'(p)) && queue_open[p];
        end
    end

    assign walk_push = |push;
    assign walk_last = (walk_slot == walk_tail);
    assign walk_finish = walk_push && walk_last;

    // The slot goes back to the free list a cycle after its read, which keeps
    // the walk out of the free list's timing.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            return_valid <= 1'b0;
            return_slot <= '0;
        end else begin
            return_valid <= walk_push;
            return_slot <= walk_slot;
        end
    end

    // walk order
    logic [STORE_DEPTH-1:0][STORE_BITS-1:0] order_word;
    logic [STORE_BITS-1:0]                  order_head;
    logic [STORE_BITS-1:0]                  order_tail;
    logic [STORE_BITS:0]                    order_count;
    logic                                   order_empty;
    logic [STORE_BITS-1:0]                  next_store;

    assign order_empty = (order_count == '0);
    assign next_store = order_word[order_head];

    // next walk state
    // Both outcomes of the port check are worked out and walk_push, which
    // waits for the port grants from the top, picks one at the end. The slot
    // is kept one-hot as well as in binary for the slot read.
    function automatic logic [SLOTS-1:0] decode_slot(input logic [SLOT_BITS-1:0] slot);
        logic [SLOTS-1:0] position;
        for (int s = 0; s < SLOTS; s++) begin
            position[s] = (slot == SLOT_BITS'(s));
        end
        return position;
    endfunction

    logic [1:0]                  load_order_by;
    logic [1:0]                  load_close_by;
    logic [1:0]                  valid_by;
    logic [1:0][SLOT_BITS-1:0]   slot_by;
    logic [1:0][SLOTS-1:0]       position_by;
    logic [1:0][SLOT_BITS-1:0]   tail_by;
    logic [1:0][STORE_BITS-1:0]  store_by;
    logic                        load_order;
    logic                        load_close;
    logic                        order_push;

    always_comb begin
        logic [1:0] free_by;

        // index 0 without a push, index 1 with one
        free_by[0] = !walk_valid;
        free_by[1] = walk_last;
        for (int k = 0; k < 2; k++) begin
            load_order_by[k] = free_by[k] && !order_empty;
            load_close_by[k] = free_by[k] && order_empty && closed;
            valid_by[k] = !free_by[k] || load_order_by[k] || load_close_by[k];
            if (load_order_by[k]) begin
                slot_by[k] = store_head[next_store];
                position_by[k] = decode_slot(store_head[next_store]);
                tail_by[k] = store_tail[next_store];
                store_by[k] = next_store;
            end else if (load_close_by[k]) begin
                slot_by[k] = entry_head;
                position_by[k] = decode_slot(entry_head);
                tail_by[k] = entry_tail;
                store_by[k] = close_index;
            end else begin
                slot_by[k] = walk_slot;
                position_by[k] = walk_position;
                tail_by[k] = walk_tail;
                store_by[k] = walk_store;
            end
        end
        if (!free_by[1]) begin
            slot_by[1] = walk_link;
            position_by[1] = decode_slot(walk_link);
        end
    end

    assign load_order = load_order_by[walk_push];
    assign load_close = load_close_by[walk_push];
    assign order_push = closed && !load_close;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            walk_valid <= 1'b0;
            walk_slot <= '0;
            walk_position <= '0;
            walk_tail <= '0;
            walk_store <= '0;
        end else begin
            walk_valid <= valid_by[walk_push];
            walk_slot <= slot_by[walk_push];
            walk_position <= position_by[walk_push];
            walk_tail <= tail_by[walk_push];
            walk_store <= store_by[walk_push];
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            order_head <= '0;
            order_tail <= '0;
            order_count <= '0;
        end else begin
            if (order_push) begin
                order_word[order_tail] <= close_index;
                order_tail <= order_tail + 1'b1;
            end
            if (load_order) begin
                order_head <= order_head + 1'b1;
            end
            order_count <= order_count + (STORE_BITS+1)'(order_push) - (STORE_BITS+1)'(load_order);
        end
    end

    // port queues
    logic [PORTS-1:0][QUEUE_BITS-1:0] queue_head;
    logic [PORTS-1:0][QUEUE_BITS-1:0] queue_tail;
    logic [PORTS-1:0][7:0]            pop_id;
    logic [PORTS-1:0][11:0]           pop_tag;
    logic [PORTS-1:0][STORE_BITS-1:0] pop_store;

    for (genvar p = 0; p < PORTS; p++) begin : g_queue
        logic [QUEUE_DEPTH-1:0][7:0]            word_id;
        logic [QUEUE_DEPTH-1:0][11:0]           word_tag;
        logic [QUEUE_DEPTH-1:0][STORE_BITS-1:0] word_store;

        for (genvar w = 0; w < QUEUE_DEPTH; w++) begin : g_word
            logic                  word_clk;
            logic [7:0]            id_q;
            logic [11:0]           tag_q;
            logic [STORE_BITS-1:0] store_q;

            rce_clock_gate u_gate (
                .clk         (core_clk),
                .enable      ((push[p] && (queue_tail[p] == QUEUE_BITS'(w))) || reset),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                id_q <= walk_id;
                tag_q <= walk_tag;
                store_q <= walk_store;
            end

            assign word_id[w] = id_q;
            assign word_tag[w] = tag_q;
            assign word_store[w] = store_q;
        end

        always_comb begin
            pop_id[p] = '0;
            pop_tag[p] = '0;
            pop_store[p] = '0;
            for (int w = 0; w < QUEUE_DEPTH; w++) begin
                if (queue_head[p] == QUEUE_BITS'(w)) begin
                    pop_id[p] = word_id[w];
                    pop_tag[p] = word_tag[w];
                    pop_store[p] = word_store[w];
                end
            end
        end

        always_ff @(posedge core_clk) begin
            if (reset) begin
                queue_head[p] <= '0;
                queue_tail[p] <= '0;
                queue_count[p] <= '0;
            end else begin
                if (push[p]) begin
                    if (queue_tail[p] == QUEUE_BITS'(QUEUE_DEPTH - 1)) begin
                        queue_tail[p] <= '0;
                    end else begin
                        queue_tail[p] <= queue_tail[p] + 1'b1;
                    end
                end
                if (pop[p]) begin
                    if (queue_head[p] == QUEUE_BITS'(QUEUE_DEPTH - 1)) begin
                        queue_head[p] <= '0;
                    end else begin
                        queue_head[p] <= queue_head[p] + 1'b1;
                    end
                end
                queue_count[p] <= queue_count[p] + QUEUE_BITS'(push[p]) - QUEUE_BITS'(pop[p]);
            end
        end

        // port bus
        logic [63:0] pop_data;

        always_comb begin
            pop_data = '0;
            for (int i = 0; i < STORE_DEPTH; i++) begin
                pop_data = pop_data | ({64{pop_store[p] == STORE_BITS'(i)}} & store_data[i]);
            end
        end

        always_ff @(posedge core_clk) begin
            if (reset || !pop[p]) begin
                wtr_valid[p] <= 1'b0;
                wtr_id[8*p +: 8] <= '0;
                wtr_tag[12*p +: 12] <= '0;
                wtr_data[64*p +: 64] <= '0;
            end else begin
                wtr_valid[p] <= 1'b1;
                wtr_id[8*p +: 8] <= pop_id[p];
                wtr_tag[12*p +: 12] <= pop_tag[p];
                wtr_data[64*p +: 64] <= pop_data;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            wq_push <= '0;
        end else begin
            wq_push <= push;
        end
    end

    // store release
    logic [STORE_DEPTH-1:0] releasable;
    logic [STORE_DEPTH-1:0] release_pick;

    always_comb begin
        logic found;
        found = 1'b0;
        for (int i = 0; i < STORE_DEPTH; i++) begin
            releasable[i] = busy[i] && walked[i] && (queued[i] == '0);
            release_pick[i] = releasable[i] && !found;
            found = found || releasable[i];
        end
    end

    // Pops are counted a cycle late, off registered grants, to keep the grant
    // inputs short. The count can only be high for that cycle, so a release is
    // at worst a cycle late.
    logic [PORTS-1:0]                       popped;
    logic [PORTS-1:0][STORE_BITS-1:0]       popped_store;
    logic [STORE_DEPTH-1:0][COUNT_BITS-1:0] store_pops;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            popped <= '0;
        end else begin
            popped <= pop;
        end
        popped_store <= pop_store;
    end

    always_comb begin
        for (int i = 0; i < STORE_DEPTH; i++) begin
            store_pops[i] = '0;
            for (int p = 0; p < PORTS; p++) begin
                store_pops[i] = store_pops[i] + COUNT_BITS'(popped[p] && (popped_store[p] == STORE_BITS'(i)));
            end
        end
    end

    // store occupancy and next free entry
    logic [STORE_DEPTH-1:0] busy_next;
    logic [STORE_DEPTH-1:0] free_next;

    always_comb begin
        logic found;
        found = 1'b0;
        for (int i = 0; i < STORE_DEPTH; i++) begin
            busy_next[i] = !release_pick[i] && (busy[i] || (take && store_free[i]));
            free_next[i] = !busy_next[i] && !found;
            found = found || !busy_next[i];
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            busy <= '0;
            store_free <= STORE_DEPTH'(1);
        end else begin
            busy <= busy_next;
            store_free <= free_next;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            walked <= '0;
            queued <= '0;
            dsp_credit <= 1'b0;
        end else begin
            dsp_credit <= (releasable != '0);
            for (int i = 0; i < STORE_DEPTH; i++) begin
                queued[i] <= queued[i] + COUNT_BITS'(walk_push && (walk_store == STORE_BITS'(i))) - store_pops[i];
                if (release_pick[i]) begin
                    walked[i] <= 1'b0;
                end else begin
                    if ((drop && close_store[i]) || (walk_finish && (walk_store == STORE_BITS'(i)))) begin
                        walked[i] <= 1'b1;
                    end
                end
            end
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
            assert (!take || (store_free != '0));
            assert (!order_push || (order_count != (STORE_BITS+1)'(STORE_DEPTH)));
            for (int p = 0; p < PORTS; p++) begin
                assert (!pop[p] || (queue_count[p] != '0));
                assert (!push[p] || (queue_count[p] != QUEUE_BITS'(QUEUE_DEPTH)));
            end
        end
    end

endmodule
