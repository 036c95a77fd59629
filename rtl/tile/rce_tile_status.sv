// Registered room flags and event pulses of the tile
module rce_tile_status #(
    parameter int ENTRIES = 12,
    parameter int SLOT_BITS = 6,
    parameter int BANKS = 4,
    parameter int ENTRY_RESERVE = 3,
    parameter int SLOT_RESERVE = 12
) (
    input  logic                           core_clk,
    input  logic                           reset,

    input  logic [BANKS-1:0][ENTRIES-1:0]  entry_valid,
    input  logic [BANKS-1:0]               bank_request,
    input  logic [BANKS-1:0]               bank_hit,
    input  logic [BANKS-1:0]               bank_allocate,
    input  logic [SLOT_BITS:0]             free_slots,
    input  logic                           drop,

    output logic [BANKS-1:0]               room_entry,
    output logic                           room_slot,
    output logic [BANKS-1:0]               ev_alloc,
    output logic [BANKS-1:0]               ev_merge,
    output logic                           ev_drop
);

    localparam int ENTRY_BITS = $clog2(ENTRIES + 1);

    // free entries
    logic [BANKS-1:0][ENTRY_BITS-1:0] free_entries;
    logic [BANKS-1:0]                 entry_room;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            free_entries[b] = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                free_entries[b] = free_entries[b] + ENTRY_BITS'(!entry_valid[b][e]);
            end
            entry_room[b] = free_entries[b] >= ENTRY_BITS'(ENTRY_RESERVE + int'(bank_request[b]));
        end
    end

    // free slots
    logic [2:0] requests;
    logic       slot_room;

    always_comb begin
        requests = '0;
        for (int b = 0; b < BANKS; b++) begin
            requests = requests + 3'(bank_request[b]);
        end
    end

    assign slot_room = free_slots >= ((SLOT_BITS+1)'(SLOT_RESERVE) + (SLOT_BITS+1)'(requests));

    always_ff @(posedge core_clk) begin
        if (reset) begin
            room_entry <= '0;
            room_slot <= 1'b0;
            ev_alloc <= '0;
            ev_merge <= '0;
            ev_drop <= 1'b0;
        end else begin
            room_entry <= entry_room;
            room_slot <= slot_room;
            ev_alloc <= bank_allocate;
            ev_merge <= bank_hit;
            ev_drop <= drop;
        end
    end

endmodule
