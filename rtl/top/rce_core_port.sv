// One core port: the request skid buffer, the response output stage and the
// port fence. Requests enter a two-word skid buffer straight from the pins and
// leave from its head when the request crossbar grants them. Waiters from the
// response crossbar fill an output stage of OUT_DEPTH words whose head
// register drives the pins, and every word that leaves returns one credit to
// the crossbar. A fenced port takes no requests and discards every waiter that
// reaches its output stage.
module rce_core_port #(
    parameter int OUT_DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         cfg_enable,
    input  logic [259:0] cfg_seed,
    input  logic         quiet,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic [51:0]  req_addr,
    input  logic [7:0]   req_id,
    input  logic [11:0]  req_tag,

    output logic         head_valid,
    output logic [51:0]  head_addr,
    output logic [7:0]   head_id,
    output logic [11:0]  head_tag,
    output logic [2:0]   head_tile,
    output logic [1:0]   head_bank,
    input  logic         head_pop,

    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [7:0]   rsp_id,
    output logic [11:0]  rsp_tag,
    output logic [63:0]  rsp_data,

    input  logic         out_write,
    input  logic [7:0]   out_id,
    input  logic [11:0]  out_tag,
    input  logic [63:0]  out_data,
    output logic         out_free,

    output logic         enable_eff,
    output logic         fencing,
    output logic [9:0]   outstanding,

    output logic         ev_request,
    output logic         ev_delivered,
    output logic         ev_discard,
    output logic         ev_stall
);

    // Checks
    logic checks_armed;

    rce_check_arm u_check_arm (
        .clk   (clk),
        .reset (!rst_n),
        .armed (checks_armed)
    );

    localparam int REQ_WIDTH = 72;
    localparam int RSP_WIDTH = 84;
    localparam int FIFO_DEPTH = OUT_DEPTH - 1;
    localparam int PTR_WIDTH = $clog2(FIFO_DEPTH);
    localparam int FILL_WIDTH = $clog2(FIFO_DEPTH + 1);
    localparam logic [PTR_WIDTH-1:0] LAST_PTR = PTR_WIDTH'(FIFO_DEPTH - 1);
    localparam logic [FILL_WIDTH-1:0] FULL_FILL = FILL_WIDTH'(FIFO_DEPTH);

    // Port fence
    logic       enable_eff_q;
    logic       enable_eff_next;
    logic       fencing_q;
    logic [9:0] outstanding_q;
    logic       ev_request_q;

    // Re-enabling also waits for a take that has not reached the count yet
    assign enable_eff_next = cfg_enable & (enable_eff_q | ((outstanding_q == 10'd0) & !ev_request_q));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable_eff_q <= 1'b0;
            fencing_q <= 1'b0;
        end else begin
            enable_eff_q <= enable_eff_next;
            fencing_q <= cfg_enable & !enable_eff_next;
        end
    end

    assign enable_eff = enable_eff_q;
    assign fencing = fencing_q;

    // Request skid buffer
    // Two words with write and read pointers. Each word is written only from
    // the pins, and the late pop from the crossbar moves just the read pointer
    // and the count, never a data mux.
    logic                 ready_q;
    logic [1:0]           skid_count_q;
    logic                 write_slot_q;
    logic                 read_slot_q;
    logic [REQ_WIDTH-1:0] skid_word [2];
    logic [2:0]           skid_tile [2];
    logic [1:0]           skid_bank [2];
    logic [REQ_WIDTH-1:0] req_word;
    logic [REQ_WIDTH-1:0] head_word;
    logic                 req_take;
    logic                 skid_room;

    assign req_word = {req_addr, req_id, req_tag};
    assign req_take = req_valid & ready_q;

    // Ready for the next cycle needs a free word after this edge, so it never
    // depends on the valid of the cycle in which it is shown.
    assign skid_room = head_pop | (skid_count_q == 2'd0) | ((skid_count_q == 2'd1) & !req_take);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            skid_count_q <= '0;
            write_slot_q <= 1'b0;
            read_slot_q <= 1'b0;
        end else begin
            ready_q <= skid_room & enable_eff_next & !quiet;
            if (req_take & !head_pop) begin
                skid_count_q <= skid_count_q + 1'b1;
            end else if (head_pop & !req_take) begin
                skid_count_q <= skid_count_q - 1'b1;
            end
            if (req_take) begin
                write_slot_q <= !write_slot_q;
            end
            if (head_pop) begin
                read_slot_q <= !read_slot_q;
            end
        end
    end

    // Each request is hashed once on its way in, and its tile and bank are
    // written with the word, so that the read slot selects a finished target
    // and the arbitration behind it sees no hash. Words taken before a seed
    // commit keep the old seeds' target.
    logic [2:0] req_tile;
    logic [1:0] req_bank;

    rce_hash u_hash (
        .addr (req_addr),
        .seed (cfg_seed),
        .tile (req_tile),
        .bank (req_bank)
    );

    for (genvar i = 0; i < 2; i++) begin : g_skid
        logic                 word_gated_clk;
        logic [REQ_WIDTH-1:0] word_q;
        logic [2:0]           tile_q;
        logic [1:0]           bank_q;

        rce_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (req_take & (write_slot_q == 1'(i))),
            .test_enable (scan_en),
            .gated_clk   (word_gated_clk)
        );

        always_ff @(posedge word_gated_clk) begin
            word_q <= req_word;
            tile_q <= req_tile;
            bank_q <= req_bank;
        end

        assign skid_word[i] = word_q;
        assign skid_tile[i] = tile_q;
        assign skid_bank[i] = bank_q;
    end

    assign head_word = read_slot_q ? skid_word[1] : skid_word[0];
    assign head_tile = read_slot_q ? skid_tile[1] : skid_tile[0];
    assign head_bank = read_slot_q ? skid_bank[1] : skid_bank[0];
    assign req_ready = ready_q;
    assign head_valid = (skid_count_q != 2'd0);
    assign head_addr = head_word[71:20];
    assign head_id = head_word[19:12];
    assign head_tag = head_word[11:0];

    // Response output stage
    // The head register drives the pins and a small FIFO behind it holds the
    // rest. A word goes straight into the head register when the FIFO is empty,
    // so an idle port shows a waiter the cycle after it arrives. The pin ready
    // arrives late, so every register that it affects is given its next value
    // for a pop and for a hold, and the pop only selects between them.
    logic                  pin_valid_q;
    logic                  head_full_q;
    logic [RSP_WIDTH-1:0]  pin_word_q;
    logic [RSP_WIDTH-1:0]  fifo_word [FIFO_DEPTH];
    logic [PTR_WIDTH-1:0]  read_ptr_q;
    logic [PTR_WIDTH-1:0]  write_ptr_q;
    logic [FILL_WIDTH-1:0] fill_q;
    logic [RSP_WIDTH-1:0]  in_word;
    logic                  deliver;
    logic                  discard;
    logic                  pop;
    logic                  fifo_empty;
    logic [PTR_WIDTH-1:0]  read_ptr_step;
    logic [PTR_WIDTH-1:0]  write_ptr_step;
    logic                  head_load_pop;
    logic                  head_load_hold;
    logic                  head_load;
    logic                  fifo_push_pop;
    logic                  fifo_push_hold;
    logic                  fifo_push;
    logic [FILL_WIDTH-1:0] fill_pop;
    logic [FILL_WIDTH-1:0] fill_hold;
    logic                  head_full_next;

    assign in_word = {out_id, out_tag, out_data};
    assign deliver = pin_valid_q & rsp_ready;
    assign discard = head_full_q & !enable_eff_q;
    assign pop = deliver | discard;
    assign fifo_empty = (fill_q == '0);
    assign read_ptr_step = (read_ptr_q == LAST_PTR) ? '0 : read_ptr_q + 1'b1;
    assign write_ptr_step = (write_ptr_q == LAST_PTR) ? '0 : write_ptr_q + 1'b1;

    // With the head empty the FIFO is empty too, so an arriving word can
    // only go to the FIFO while the head stays full.
    assign head_load_pop = !fifo_empty | out_write;
    assign head_load_hold = !head_full_q & out_write;
    assign fifo_push_pop = out_write & !fifo_empty;
    assign fifo_push_hold = out_write & head_full_q;
    assign fill_pop = fifo_empty ? '0 : (out_write ? fill_q : fill_q - 1'b1);
    assign fill_hold = fifo_push_hold ? fill_q + 1'b1 : fill_q;

    assign head_load = pop ? head_load_pop : head_load_hold;
    assign fifo_push = pop ? fifo_push_pop : fifo_push_hold;
    assign head_full_next = pop ? head_load_pop : (head_full_q | out_write);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_full_q <= 1'b0;
            pin_valid_q <= 1'b0;
            read_ptr_q <= '0;
            write_ptr_q <= '0;
            fill_q <= '0;
        end else begin
            head_full_q <= head_full_next;
            pin_valid_q <= head_full_next & enable_eff_next;
            read_ptr_q <= pop ? (fifo_empty ? read_ptr_q : read_ptr_step) : read_ptr_q;
            write_ptr_q <= fifo_push ? write_ptr_step : write_ptr_q;
            fill_q <= pop ? fill_pop : fill_hold;
        end
    end

    // Pin word
    logic pin_gated_clk;

    rce_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (head_load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pin_gated_clk)
    );

    always_ff @(posedge pin_gated_clk) begin
        if (!rst_n) begin
            pin_word_q <= '0;
        end else if (!fifo_empty) begin
            pin_word_q <= fifo_word[read_ptr_q];
        end else begin
            pin_word_q <= in_word;
        end
    end

    // FIFO words
    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
        logic                 word_gated_clk;
        logic                 word_write;
        logic [RSP_WIDTH-1:0] word_q;

        assign word_write = fifo_push & (write_ptr_q == PTR_WIDTH'(i));

        rce_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (word_write),
            .test_enable (scan_en),
            .gated_clk   (word_gated_clk)
        );

        always_ff @(posedge word_gated_clk) begin
            word_q <= in_word;
        end

        assign fifo_word[i] = word_q;
    end

    assign rsp_valid = pin_valid_q;
    assign rsp_id = pin_word_q[83:76];
    assign rsp_tag = pin_word_q[75:64];
    assign rsp_data = pin_word_q[63:0];

    // Leaving word returns its credit in the same cycle
    assign out_free = pop;

    // Events
    logic ev_delivered_q;
    logic ev_discard_q;
    logic ev_stall_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_request_q <= 1'b0;
            ev_delivered_q <= 1'b0;
            ev_discard_q <= 1'b0;
            ev_stall_q <= 1'b0;
        end else begin
            ev_request_q <= req_take;
            ev_delivered_q <= deliver;
            ev_discard_q <= discard;
            ev_stall_q <= req_valid & !ready_q;
        end
    end

    assign ev_request = ev_request_q;
    assign ev_delivered = ev_delivered_q;
    assign ev_discard = ev_discard_q;
    assign ev_stall = ev_stall_q;

    // Outstanding requests
    // The count follows the registered events a cycle late, which keeps the
    // pin inputs off its adder.
    logic [9:0] outstanding_up;
    logic [9:0] outstanding_down;
    logic       ev_leave;

    assign outstanding_up = outstanding_q + 10'd1;
    assign outstanding_down = outstanding_q - 10'd1;
    assign ev_leave = ev_delivered_q | ev_discard_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding_q <= '0;
        end else if (ev_request_q & !ev_leave) begin
            outstanding_q <= outstanding_up;
        end else if (ev_leave & !ev_request_q) begin
            outstanding_q <= outstanding_down;
        end
    end

    assign outstanding = outstanding_q;

    // Checks
    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(req_take & (skid_count_q == 2'd2)));
            assert (!(head_pop & (skid_count_q == 2'd0)));
            assert (!(out_write & (fill_q == FULL_FILL) & !pop));
            assert (fifo_empty | head_full_q);
            assert (!(ev_leave & !ev_request_q & (outstanding_q == 10'd0)));
            assert (!(deliver & discard));
        end
    end

endmodule
