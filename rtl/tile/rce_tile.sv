// Combining tile of Massasauga-RCE.
// Requests from the four broadcast lanes are looked up in four banks of
// pending-read entries, each request becoming a waiter in a 48-slot store,
// and a miss marking its entry for a read to the router. A returning response
// closes its entry and the drain walks the entry's waiter list, one waiter a
// cycle, into per-port queues that the top drains through its response buses.
// A read whose response has not reached the engine after the router's
// lifetime is offered again.
module rce_tile #(
    parameter int ENTRIES_PER_BANK = 8
) (
    input  logic           core_clk,
    input  logic           rst_n,
    input  logic [2:0]     tile_id,
    input  logic           scan_en,
    input  logic [3:0]     scan_in,
    output logic [3:0]     scan_out,

    input  logic [3:0]     req_valid,
    input  logic [3:0]     req_bank_valid,
    input  logic [7:0]     req_bank,
    input  logic [207:0]   req_addr,
    input  logic [31:0]    req_id,
    input  logic [47:0]    req_tag,

    output logic [3:0]     room_entry,
    output logic           room_slot,
    output logic [3:0]     ev_alloc,
    output logic [3:0]     ev_merge,

    output logic           rd_valid,
    output logic [51:0]    rd_addr,
    output logic [11:0]    rd_tag,
    input  logic           rd_grant,

    input  logic           dsp_valid,
    input  logic [11:0]    dsp_tag,
    input  logic [27:0]    dsp_echo,
    input  logic [63:0]    dsp_data,
    output logic           dsp_credit,
    input  logic           arv_valid,
    input  logic [8:0]     arv_tag,
    output logic           ev_drop,

    output logic [3:0]     wq_push,
    input  logic [3:0]     wq_grant,
    output logic [3:0]     wtr_valid,
    output logic [31:0]    wtr_id,
    output logic [47:0]    wtr_tag,
    output logic [255:0]   wtr_data
);

    localparam int BANKS = 4;
    localparam int LANES = 4;
    localparam int SLOTS = 48;
    localparam int SLOT_BITS = 6;
    localparam int ENTRIES = ENTRIES_PER_BANK;

    // The chains are stitched in the layout.
    assign scan_out = 4'b0000;

    logic unused_scan;
    assign unused_scan = ^scan_in;

    // reset register
    logic reset_n_registered;
    logic reset;

    always_ff @(posedge core_clk) begin
        reset_n_registered <= rst_n;
    end

    assign reset = !reset_n_registered;

    // lane select
    logic [BANKS-1:0]            bank_request;
    logic [BANKS-1:0][51:0]      bank_addr;
    logic [BANKS-1:0][BANKS-1:0] bank_order;
    logic [LANES-1:0]            lane_take;
    logic [LANES-1:0][BANKS-1:0] lane_order;
    logic [BANKS:0]              take_count;
    logic [LANES-1:0][7:0]       lane_id;
    logic [LANES-1:0][11:0]      lane_tag;

    rce_lane_select u_lane_select (
        .core_clk         (core_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_bank_valid   (req_bank_valid),
        .req_bank         (req_bank),
        .req_addr         (req_addr),
        .req_id           (req_id),
        .req_tag          (req_tag),
        .bank_request     (bank_request),
        .bank_addr        (bank_addr),
        .bank_order       (bank_order),
        .lane_take        (lane_take),
        .lane_order       (lane_order),
        .take_count       (take_count),
        .lane_id          (lane_id),
        .lane_tag         (lane_tag)
    );

    // Response arrivals and resend period
    // The top reports each response as it reaches the router pins. An entry
    // whose read is out and unanswered at the third period boundary after it
    // left is offered again: by then the router has discarded that response.
    localparam int PERIOD_BITS = 9;

    logic                   arrive_valid_q;
    logic [8:0]             arrive_tag_q;
    logic [PERIOD_BITS-1:0] period_q;
    logic                   period_end;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            arrive_valid_q <= 1'b0;
            period_q <= '0;
        end else begin
            arrive_valid_q <= arv_valid;
            period_q <= period_q + 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        arrive_tag_q <= arv_tag;
    end

    assign period_end = (period_q == '1);

    // bank signals
    logic [BANKS-1:0][SLOT_BITS-1:0]       bank_slot;
    logic [BANKS-1:0]                      bank_hit;
    logic [BANKS-1:0]                      bank_allocate;
    logic [BANKS-1:0][SLOT_BITS-1:0]       bank_old_tail;
    logic [BANKS-1:0][ENTRIES-1:0]         close_select;
    logic [2:0]                            close_generation;
    logic [27:0]                           close_echo;
    logic [BANKS-1:0]                      close_match;
    logic [BANKS-1:0][SLOT_BITS-1:0]       close_head;
    logic [BANKS-1:0][SLOT_BITS-1:0]       close_tail;
    logic [BANKS-1:0][ENTRIES-1:0]         read_clear;
    logic [BANKS-1:0][ENTRIES-1:0]         read_pending;
    logic [BANKS-1:0][ENTRIES-1:0][51:0]   entry_addr;
    logic [BANKS-1:0][ENTRIES-1:0][2:0]    entry_generation;
    logic [BANKS-1:0][ENTRIES-1:0]         entry_valid;

    // banks
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        rce_bank #(
            .ENTRIES   (ENTRIES),
            .SLOT_BITS (SLOT_BITS)
        ) u_bank (
            .core_clk         (core_clk),
            .reset            (reset),
            .scan_en          (scan_en),
            .request_valid    (bank_request[b]),
            .request_addr     (bank_addr[b]),
            .request_slot     (bank_slot[b]),
            .hit              (bank_hit[b]),
            .allocate         (bank_allocate[b]),
            .old_tail         (bank_old_tail[b]),
            .close_select     (close_select[b]),
            .close_generation (close_generation),
            .close_echo       (close_echo),
            .close_match      (close_match[b]),
            .close_head       (close_head[b]),
            .close_tail       (close_tail[b]),
            .arrive_valid     (arrive_valid_q && (arrive_tag_q[5:4] == 2'(b))),
            .arrive_entry     (arrive_tag_q[3:0]),
            .arrive_generation(arrive_tag_q[8:6]),
            .period_end       (period_end),
            .read_clear       (read_clear[b]),
            .read_pending     (read_pending[b]),
            .entry_addr       (entry_addr[b]),
            .entry_generation (entry_generation[b]),
            .entry_valid      (entry_valid[b])
        );
    end

    // waiter store
    logic [SLOTS-1:0]     walk_position;
    logic [7:0]           walk_id;
    logic [11:0]          walk_tag;
    logic [1:0]           walk_port;
    logic [SLOT_BITS-1:0] walk_link;
    logic                 return_valid;
    logic [SLOT_BITS-1:0] return_slot;
    logic [SLOT_BITS:0]   free_slots;

    rce_waiter_store #(
        .SLOTS     (SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_waiter_store (
        .core_clk         (core_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .bank_order       (bank_order),
        .lane_take        (lane_take),
        .lane_order       (lane_order),
        .take_count       (take_count),
        .lane_id          (lane_id),
        .lane_tag         (lane_tag),
        .bank_slot        (bank_slot),
        .link_valid       (bank_hit),
        .link_slot        (bank_old_tail),
        .walk_position    (walk_position),
        .walk_id          (walk_id),
        .walk_tag         (walk_tag),
        .walk_port        (walk_port),
        .walk_link        (walk_link),
        .return_valid     (return_valid),
        .return_slot      (return_slot),
        .free_slots       (free_slots)
    );

    // read select
    rce_read_select #(
        .ENTRIES (ENTRIES)
    ) u_read_select (
        .core_clk         (core_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .tile_id          (tile_id),
        .read_pending     (read_pending),
        .entry_addr       (entry_addr),
        .entry_generation (entry_generation),
        .read_clear       (read_clear),
        .rd_valid         (rd_valid),
        .rd_addr          (rd_addr),
        .rd_tag           (rd_tag),
        .rd_grant         (rd_grant)
    );

    // drain
    logic drop;

    rce_drain #(
        .ENTRIES   (ENTRIES),
        .SLOTS     (SLOTS),
        .SLOT_BITS (SLOT_BITS)
    ) u_drain (
        .core_clk         (core_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .dsp_valid        (dsp_valid),
        .dsp_tag          (dsp_tag),
        .dsp_echo         (dsp_echo),
        .dsp_data         (dsp_data),
        .dsp_credit       (dsp_credit),
        .drop             (drop),
        .close_select     (close_select),
        .close_generation (close_generation),
        .close_echo       (close_echo),
        .close_match      (close_match),
        .close_head       (close_head),
        .close_tail       (close_tail),
        .walk_position    (walk_position),
        .walk_id          (walk_id),
        .walk_tag         (walk_tag),
        .walk_port        (walk_port),
        .walk_link        (walk_link),
        .return_valid     (return_valid),
        .return_slot      (return_slot),
        .wq_push          (wq_push),
        .wq_grant         (wq_grant),
        .wtr_valid        (wtr_valid),
        .wtr_id           (wtr_id),
        .wtr_tag          (wtr_tag),
        .wtr_data         (wtr_data)
    );

    // status
    rce_tile_status #(
        .ENTRIES   (ENTRIES),
        .SLOT_BITS (SLOT_BITS)
    ) u_tile_status (
        .core_clk      (core_clk),
        .reset         (reset),
        .entry_valid   (entry_valid),
        .bank_request  (bank_request),
        .bank_hit      (bank_hit),
        .bank_allocate (bank_allocate),
        .free_slots    (free_slots),
        .drop          (drop),
        .room_entry    (room_entry),
        .room_slot     (room_slot),
        .ev_alloc      (ev_alloc),
        .ev_merge      (ev_merge),
        .ev_drop       (ev_drop)
    );

endmodule
