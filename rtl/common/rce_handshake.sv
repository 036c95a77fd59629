// Four-phase request and acknowledge handshake that moves one held word from a
// source clock domain to a destination domain. The source holds the word and
// raises the request; the destination captures the word on the synchronized
// request and, a cycle later, gives a one-cycle valid pulse, takes its own
// return word in that cycle and raises the acknowledge, which carries the
// return word back.
// A reset of either side, seen through the other side's synchronized copy of
// it, puts that side's half back to idle, and the source reports the cut.
module rce_handshake #(
    parameter int                WIDTH        = 1,
    parameter logic [WIDTH-1:0]  RESET_VALUE  = '0,
    parameter int                RETURN_WIDTH = 1
) (
    input  logic                    src_clk,
    input  logic                    src_rst_n,
    input  logic                    src_peer_rst_n,
    input  logic                    src_start,
    input  logic [WIDTH-1:0]        src_data,
    output logic                    src_ready,
    output logic                    src_busy,
    output logic                    src_done,
    output logic                    src_abort,
    output logic [RETURN_WIDTH-1:0] src_return_data,

    input  logic                    dst_clk,
    input  logic                    dst_rst_n,
    input  logic                    dst_peer_rst_n,
    output logic                    dst_valid,
    output logic [WIDTH-1:0]        dst_data,
    input  logic [RETURN_WIDTH-1:0] dst_return_data
);

    logic                    request;
    logic                    releasing;
    logic                    ack_sync;
    logic                    launch;
    logic                    finish;
    logic [WIDTH-1:0]        hold;
    logic [RETURN_WIDTH-1:0] source_return;

    logic                    acknowledge;
    logic                    settle;
    logic                    valid;
    logic                    req_sync;
    logic                    capture;
    logic [WIDTH-1:0]        captured;
    logic [RETURN_WIDTH-1:0] return_hold;

    // Source half
    assign src_ready = !request && !releasing && !ack_sync && src_peer_rst_n;
    assign launch    = src_start && src_ready;
    assign finish    = request && (ack_sync || !src_peer_rst_n);

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            request   <= 1'b0;
            releasing <= 1'b0;
            src_done  <= 1'b0;
            src_abort <= 1'b0;
        end else begin
            src_done  <= request && ack_sync && src_peer_rst_n;
            src_abort <= request && !src_peer_rst_n;
            if (launch) begin
                request <= 1'b1;
            end else if (finish) begin
                request <= 1'b0;
            end
            if (finish) begin
                releasing <= 1'b1;
            end else if (!ack_sync) begin
                releasing <= 1'b0;
            end
        end
    end

    // The held words have no reset. A reset of one side must not change a
    // word that the other side may still be capturing in the same moment.
    always_ff @(posedge src_clk) begin
        if (launch) begin
            hold <= src_data;
        end
    end

    always_ff @(posedge src_clk) begin
        if (request && ack_sync && src_peer_rst_n) begin
            source_return <= return_hold;
        end
    end

    rce_sync u_sync_ack (
        .clk      (src_clk),
        .rst_n    (src_rst_n),
        .async_in (acknowledge),
        .sync_out (ack_sync)
    );

    assign src_busy        = request;
    assign src_return_data = source_return;

    // Destination half. The valid pulse trails the capture by a cycle, so the
    // user can decode the captured word before it acts on it.
    assign capture = req_sync && !acknowledge && !settle && !valid && dst_peer_rst_n;

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n || !dst_peer_rst_n) begin
            settle      <= 1'b0;
            valid       <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            settle <= capture;
            valid  <= settle;
            if (valid) begin
                acknowledge <= 1'b1;
            end else if (!req_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            captured <= RESET_VALUE;
        end else if (capture) begin
            captured <= hold;
        end
    end

    always_ff @(posedge dst_clk) begin
        if (valid) begin
            return_hold <= dst_return_data;
        end
    end

    rce_sync u_sync_req (
        .clk      (dst_clk),
        .rst_n    (dst_rst_n),
        .async_in (request),
        .sync_out (req_sync)
    );

    assign dst_valid = valid;
    assign dst_data  = captured;

endmodule
