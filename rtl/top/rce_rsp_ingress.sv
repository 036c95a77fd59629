// Response ingress at the east edge: takes one router response a cycle into
// its edge register and hands responses to the tiles on the shared dispatch
// bus. The oldest response whose tile holds a store credit goes first, the
// edge register counting as the youngest, and the others wait in an 8-word
// buffer ordered by an age matrix. The choice is made a cycle ahead and
// registered as one dispatch valid per tile. Every response that leaves,
// dispatched or dropped in the quiet time after a core reset, returns one
// router credit.
module rce_rsp_ingress #(
    parameter int RSP_BUFFER = 8,
    parameter int STORE_DEPTH = 4,
    parameter int QUIET_CYCLES = 1024,
    parameter int CREDIT_DELAY = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        rtr_rsp_valid,
    input  logic [11:0] rtr_rsp_tag,
    input  logic [27:0] rtr_rsp_echo,
    input  logic [63:0] rtr_rsp_data,
    output logic        rtr_rsp_credit,

    output logic [7:0]  dsp_valid,
    output logic [11:0] dsp_tag,
    output logic [27:0] dsp_echo,
    output logic [63:0] dsp_data,
    input  logic [7:0]  dsp_credit,

    output logic [7:0]  arv_valid,
    output logic [8:0]  arv_tag,

    output logic        quiet,
    output logic        ev_response,
    output logic        ev_drop
);

    // Checks
    logic checks_armed;

    rce_check_arm u_check_arm (
        .clk   (clk),
        .reset (!rst_n),
        .armed (checks_armed)
    );

    localparam int WORD_WIDTH = 104;
    localparam int SINCE_WIDTH = $clog2(QUIET_CYCLES);
    localparam int OWED_WIDTH = $clog2(RSP_BUFFER + 1);
    localparam int STORE_WIDTH = $clog2(STORE_DEPTH + 1);
    localparam logic [SINCE_WIDTH-1:0] QUIET_LAST = SINCE_WIDTH'(QUIET_CYCLES - 1);
    localparam logic [SINCE_WIDTH-1:0] CREDIT_START = SINCE_WIDTH'(CREDIT_DELAY - 1);
    localparam logic [OWED_WIDTH-1:0] OWED_RESET = OWED_WIDTH'(RSP_BUFFER);
    localparam logic [STORE_WIDTH-1:0] STORE_RESET = STORE_WIDTH'(STORE_DEPTH);

    // Time since the core reset
    logic [SINCE_WIDTH-1:0] since_q;
    logic                   quiet_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            since_q <= '0;
            quiet_q <= 1'b1;
        end else begin
            if (since_q != QUIET_LAST) begin
                since_q <= since_q + 1'b1;
            end
            quiet_q <= (since_q != QUIET_LAST);
        end
    end

    assign quiet = quiet_q;

    // Edge register
    logic                  edge_valid_q;
    logic [WORD_WIDTH-1:0] edge_word_q;
    logic                  edge_gated_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_valid_q <= 1'b0;
        end else begin
            edge_valid_q <= rtr_rsp_valid;
        end
    end

    rce_clock_gate u_edge_gate (
        .clk         (clk),
        .enable      (rtr_rsp_valid),
        .test_enable (scan_en),
        .gated_clk   (edge_gated_clk)
    );

    always_ff @(posedge edge_gated_clk) begin
        edge_word_q <= {rtr_rsp_tag, rtr_rsp_echo, rtr_rsp_data};
    end

    // Store credits per tile
    // The flag for the next cycle takes the late spend and return only as
    // selects, because it feeds the choice for the next cycle.
    logic [7:0] credit_ok;
    logic [7:0] credit_ok_next;
    logic [7:0] spend;

    for (genvar t = 0; t < 8; t++) begin : g_store
        logic [STORE_WIDTH-1:0] count_q;
        logic                   count_many;

        assign count_many = (count_q > STORE_WIDTH'(1));
        assign credit_ok[t] = (count_q != '0);
        assign credit_ok_next[t] = spend[t] ? (count_many | dsp_credit[t]) : (credit_ok[t] | dsp_credit[t]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count_q <= STORE_RESET;
            end else if (dsp_credit[t] & !spend[t]) begin
                count_q <= count_q + 1'b1;
            end else if (spend[t] & !dsp_credit[t]) begin
                count_q <= count_q - 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (rst_n && checks_armed) begin
                assert (!(dsp_credit[t] & !spend[t] & (count_q == STORE_RESET)));
                assert (!(spend[t] & !credit_ok[t]));
            end
        end
    end

    // Dispatch in this cycle
    // Both the buffered response and the edge register's response to go in
    // this cycle were chosen in the previous cycle, so the dispatch valids and
    // the word's select come straight from registers.
    logic [RSP_BUFFER-1:0] entry_valid_q;
    logic [RSP_BUFFER-1:0] select_q;
    logic                  edge_select_q;
    logic [7:0]            dispatch_q;
    logic [7:0]            entry_tile [RSP_BUFFER];
    logic [WORD_WIDTH-1:0] entry_word [RSP_BUFFER];
    logic [RSP_BUFFER-1:0] entry_write;
    logic                  older [RSP_BUFFER][RSP_BUFFER];
    logic [7:0]            edge_tile;
    logic                  edge_live;
    logic                  edge_store;
    logic                  edge_drop;
    logic                  dispatch;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            edge_tile[t] = (edge_word_q[100:98] == 3'(t));
        end
        edge_live = edge_valid_q & !quiet_q;
        edge_drop = edge_valid_q & quiet_q;
        edge_store = edge_live & !edge_select_q;
        dispatch = (dispatch_q != '0);
        spend = dispatch_q;
    end

    // Free slot for a response that has to wait
    // A free slot always exists, because the router holds at most RSP_BUFFER
    // credits and the edge register and the buffer never hold more together.
    logic [RSP_BUFFER-1:0] free_slot;

    always_comb begin
        free_slot = '0;
        for (int i = RSP_BUFFER - 1; i >= 0; i--) begin
            if (!entry_valid_q[i]) begin
                free_slot = RSP_BUFFER'(1 << i);
            end
        end
        entry_write = free_slot & {RSP_BUFFER{edge_store}};
    end

    // Choice for the next cycle
    // The oldest response that will be buffered and whose tile will hold a
    // credit. A response written in this cycle is younger than all others.
    logic [RSP_BUFFER-1:0] valid_next;
    logic [RSP_BUFFER-1:0] ok_next;
    logic [RSP_BUFFER-1:0] select_next;
    logic [7:0]            tile_next [RSP_BUFFER];
    logic                  older_next;

    always_comb begin
        valid_next = entry_write | (entry_valid_q & ~select_q);
        for (int i = 0; i < RSP_BUFFER; i++) begin
            tile_next[i] = entry_write[i] ? edge_tile : entry_tile[i];
            ok_next[i] = valid_next[i] & ((tile_next[i] & credit_ok_next) != '0);
        end
        for (int i = 0; i < RSP_BUFFER; i++) begin
            select_next[i] = ok_next[i];
            for (int j = 0; j < RSP_BUFFER; j++) begin
                if (j != i) begin
                    older_next = entry_write[i] | (!entry_write[j] & older[j][i]);
                    select_next[i] = select_next[i] & !(ok_next[j] & older_next);
                end
            end
        end
    end

    // The response now arriving at the pins goes in the next cycle when its
    // tile will hold a credit and no buffered response can go. Some entry is
    // selected exactly when some entry is ready, so ok_next stands in for the
    // later select_next there.
    logic [7:0] pin_tile;
    logic       pin_first;
    logic [7:0] dispatch_next;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            pin_tile[t] = (rtr_rsp_tag[8:6] == 3'(t));
        end
        pin_first = rtr_rsp_valid & (since_q == QUIET_LAST) & (ok_next == '0);
        dispatch_next = pin_tile & credit_ok_next & {8{pin_first}};
        for (int i = 0; i < RSP_BUFFER; i++) begin
            dispatch_next = dispatch_next | (tile_next[i] & {8{select_next[i]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid_q <= '0;
            select_q <= '0;
            edge_select_q <= 1'b0;
            dispatch_q <= '0;
        end else begin
            entry_valid_q <= valid_next;
            select_q <= select_next;
            edge_select_q <= pin_first & ((pin_tile & credit_ok_next) != '0);
            dispatch_q <= dispatch_next;
        end
    end

    // Age matrix
    // One register per pair, set while the lower-numbered entry is older. A
    // new entry is younger than every other, valid or not.
    for (genvar i = 0; i < RSP_BUFFER; i++) begin : g_age_row
        assign older[i][i] = 1'b0;

        for (genvar j = i + 1; j < RSP_BUFFER; j++) begin : g_age_col
            logic older_q;

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    older_q <= 1'b1;
                end else if (entry_write[j]) begin
                    older_q <= 1'b1;
                end else if (entry_write[i]) begin
                    older_q <= 1'b0;
                end
            end

            assign older[i][j] = older_q;
            assign older[j][i] = !older_q;
        end
    end

    // Buffer words
    for (genvar i = 0; i < RSP_BUFFER; i++) begin : g_entry
        logic                  entry_gated_clk;
        logic [WORD_WIDTH-1:0] word_q;

        rce_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_write[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_gated_clk)
        );

        always_ff @(posedge entry_gated_clk) begin
            word_q <= edge_word_q;
        end

        assign entry_word[i] = word_q;

        for (genvar t = 0; t < 8; t++) begin : g_tile
            assign entry_tile[i][t] = (word_q[100:98] == 3'(t));
        end
    end

    // Dispatch bus
    // The word is left combinational here because the tiles register it at
    // their inputs, which keeps the edge-to-tile path at one cycle. Its
    // selects are registers.
    logic [WORD_WIDTH-1:0] dispatch_word;

    always_comb begin
        dispatch_word = edge_word_q & {WORD_WIDTH{edge_select_q}};
        for (int i = 0; i < RSP_BUFFER; i++) begin
            dispatch_word = dispatch_word | (entry_word[i] & {WORD_WIDTH{select_q[i]}});
        end
    end

    assign dsp_valid = dispatch_q;
    assign dsp_tag = dispatch_word[103:92];
    assign dsp_echo = dispatch_word[91:64];
    assign dsp_data = dispatch_word[63:0];

    // Arrival notice
    // Each response that reaches the edge register tells its tile, which then
    // stops the resend timer of the entry that the tag names.
    logic [7:0] arv_valid_q;
    logic [8:0] arv_tag_q;
    logic       arv_gated_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arv_valid_q <= '0;
        end else begin
            arv_valid_q <= edge_tile & {8{edge_valid_q}};
        end
    end

    rce_clock_gate u_arv_gate (
        .clk         (clk),
        .enable      (edge_valid_q),
        .test_enable (scan_en),
        .gated_clk   (arv_gated_clk)
    );

    always_ff @(posedge arv_gated_clk) begin
        arv_tag_q <= {edge_word_q[103:101], edge_word_q[97:92]};
    end

    assign arv_valid = arv_valid_q;
    assign arv_tag = arv_tag_q;

    // Router credits
    // Credits owed start at RSP_BUFFER, the initial grant, and every response
    // that leaves adds one. One pulse a cycle is sent once the credit delay
    // has passed.
    logic [OWED_WIDTH-1:0] owed_q;
    logic                  credit_out_q;
    logic                  leave;
    logic                  credit_start;
    logic                  pulse;

    assign leave = dispatch | edge_drop;
    assign credit_start = (since_q >= CREDIT_START);
    assign pulse = credit_start & ((owed_q != '0) | leave);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed_q <= OWED_RESET;
            credit_out_q <= 1'b0;
        end else begin
            if (leave & !pulse) begin
                owed_q <= owed_q + 1'b1;
            end else if (pulse & !leave) begin
                owed_q <= owed_q - 1'b1;
            end
            credit_out_q <= pulse;
        end
    end

    assign rtr_rsp_credit = credit_out_q;

    // Events
    assign ev_response = edge_valid_q;
    assign ev_drop = edge_drop;

    // Checks
    always_ff @(posedge clk) begin
        if (rst_n && checks_armed) begin
            logic       edge_now;
            logic [7:0] spend_now;
            edge_now = edge_live & ((edge_tile & credit_ok) != '0) & (select_q == '0);
            spend_now = edge_tile & {8{edge_now}};
            for (int i = 0; i < RSP_BUFFER; i++) begin
                spend_now = spend_now | (entry_tile[i] & {8{select_q[i]}});
            end
            assert (edge_select_q == edge_now);
            assert (dispatch_q == spend_now);
            assert (!(edge_store & (free_slot == '0)));
            assert ((select_q & ~entry_valid_q) == '0);
            assert (!(leave & !pulse & (owed_q == OWED_RESET)));
        end
    end

endmodule
