// Core-domain event counters and the read mux of the core-domain registers.
// Event pulses are registered on arrival, counted in groups of eight, summed
// and then added, one step a cycle, so no adder is longer than one count.
// Reading REQUESTS copies every counter into the snapshot in that cycle and
// returns the live value, which is the new snapshot's value. The read address
// must be stable from the cycle before the read pulse, as the register
// handshake provides, because the snapshot decode is registered.
module rce_counters (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic [3:0]  ev_request,
    input  logic [31:0] ev_merge,
    input  logic [31:0] ev_alloc,
    input  logic        ev_read,
    input  logic        ev_response,
    input  logic [3:0]  ev_delivered,
    input  logic [3:0]  ev_stall,
    input  logic [8:0]  ev_drop,
    input  logic [3:0]  ev_discard,

    input  logic [3:0]  port_enable_eff,
    input  logic [3:0]  port_fencing,
    input  logic        quiet,
    input  logic        cfg_loaded,
    input  logic [39:0] outstanding,

    input  logic        reg_read,
    input  logic [7:0]  reg_addr,
    output logic [31:0] reg_rdata
);

    localparam int COUNTERS = 9;
    localparam logic [7:0] SNAPSHOT_OFFSET = 8'h08;

    function automatic logic [3:0] count_eight(input logic [7:0] bits);
        logic [1:0] pair [4];
        logic [2:0] quad [2];
        for (int i = 0; i < 4; i++) begin
            pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
        end
        return {1'b0, quad[0]} + {1'b0, quad[1]};
    endfunction

    // Arrival registers
    logic [3:0]  request_q;
    logic [31:0] merge_q;
    logic [31:0] alloc_q;
    logic        read_q;
    logic        response_q;
    logic [3:0]  delivered_q;
    logic [3:0]  stall_q;
    logic [8:0]  drop_q;
    logic [3:0]  discard_q;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_q   <= '0;
            merge_q     <= '0;
            alloc_q     <= '0;
            read_q      <= 1'b0;
            response_q  <= 1'b0;
            delivered_q <= '0;
            stall_q     <= '0;
            drop_q      <= '0;
            discard_q   <= '0;
        end else begin
            request_q   <= ev_request;
            merge_q     <= ev_merge;
            alloc_q     <= ev_alloc;
            read_q      <= ev_read;
            response_q  <= ev_response;
            delivered_q <= ev_delivered;
            stall_q     <= ev_stall;
            drop_q      <= ev_drop;
            discard_q   <= ev_discard;
        end
    end

    // Group counts
    logic [3:0] request_group;
    logic [3:0] merge_group [4];
    logic [3:0] alloc_group [4];
    logic       read_group;
    logic       response_group;
    logic [3:0] delivered_group;
    logic [3:0] stall_group;
    logic [3:0] drop_group;
    logic       drop_extra;
    logic [3:0] discard_group;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_group   <= '0;
            read_group      <= 1'b0;
            response_group  <= 1'b0;
            delivered_group <= '0;
            stall_group     <= '0;
            drop_group      <= '0;
            drop_extra      <= 1'b0;
            discard_group   <= '0;
            for (int g = 0; g < 4; g++) begin
                merge_group[g] <= '0;
                alloc_group[g] <= '0;
            end
        end else begin
            request_group   <= count_eight({4'b0, request_q});
            read_group      <= read_q;
            response_group  <= response_q;
            delivered_group <= count_eight({4'b0, delivered_q});
            stall_group     <= count_eight({4'b0, stall_q});
            drop_group      <= count_eight(drop_q[7:0]);
            drop_extra      <= drop_q[8];
            discard_group   <= count_eight({4'b0, discard_q});
            for (int g = 0; g < 4; g++) begin
                merge_group[g] <= count_eight(merge_q[8*g +: 8]);
                alloc_group[g] <= count_eight(alloc_q[8*g +: 8]);
            end
        end
    end

    // Increments, in the order of the register map
    logic [5:0] increment [COUNTERS];
    logic [4:0] merge_half [2];
    logic [4:0] alloc_half [2];

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            merge_half[h] = {1'b0, merge_group[2*h]} + {1'b0, merge_group[2*h+1]};
            alloc_half[h] = {1'b0, alloc_group[2*h]} + {1'b0, alloc_group[2*h+1]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (int c = 0; c < COUNTERS; c++) begin
                increment[c] <= '0;
            end
        end else begin
            increment[0] <= {2'b0, request_group};
            increment[1] <= {1'b0, merge_half[0]} + {1'b0, merge_half[1]};
            increment[2] <= {1'b0, alloc_half[0]} + {1'b0, alloc_half[1]};
            increment[3] <= {5'b0, read_group};
            increment[4] <= {5'b0, response_group};
            increment[5] <= {2'b0, delivered_group};
            increment[6] <= {2'b0, stall_group};
            increment[7] <= {2'b0, drop_group} + {5'b0, drop_extra};
            increment[8] <= {2'b0, discard_group};
        end
    end

    // Counters and snapshot
    logic [31:0] count [COUNTERS];
    logic [31:0] snapshot [1:COUNTERS-1];
    logic        snapshot_select;
    logic        take_snapshot;

    // Decode a cycle early to keep it off the enable of 256 flops
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            snapshot_select <= 1'b0;
        end else begin
            snapshot_select <= reg_addr == SNAPSHOT_OFFSET;
        end
    end

    assign take_snapshot = reg_read && snapshot_select;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (int c = 0; c < COUNTERS; c++) begin
                count[c] <= '0;
            end
        end else begin
            for (int c = 0; c < COUNTERS; c++) begin
                count[c] <= count[c] + {26'b0, increment[c]};
            end
        end
    end

    // REQUESTS is returned live in the cycle that takes the snapshot, so it
    // has no snapshot register.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            for (int c = 1; c < COUNTERS; c++) begin
                snapshot[c] <= '0;
            end
        end else if (take_snapshot) begin
            for (int c = 1; c < COUNTERS; c++) begin
                snapshot[c] <= count[c];
            end
        end
    end

    // Live status, registered because it comes from both ends of the spine
    logic [3:0]  enable_q;
    logic [3:0]  fencing_q;
    logic        quiet_q;
    logic        loaded_q;
    logic [39:0] outstanding_q;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            enable_q      <= '0;
            fencing_q     <= '0;
            quiet_q       <= 1'b0;
            loaded_q      <= 1'b0;
            outstanding_q <= '0;
        end else begin
            enable_q      <= port_enable_eff;
            fencing_q     <= port_fencing;
            quiet_q       <= quiet;
            loaded_q      <= cfg_loaded;
            outstanding_q <= outstanding;
        end
    end

    // Read mux
    always_comb begin
        reg_rdata = '0;
        case (reg_addr)
            8'h00: reg_rdata = {22'b0, loaded_q, quiet_q, fencing_q, enable_q};
            8'h04: reg_rdata = {22'b0, outstanding_q[9:0]};
            8'h05: reg_rdata = {22'b0, outstanding_q[19:10]};
            8'h06: reg_rdata = {22'b0, outstanding_q[29:20]};
            8'h07: reg_rdata = {22'b0, outstanding_q[39:30]};
            8'h08: reg_rdata = count[0];
            8'h09: reg_rdata = snapshot[1];
            8'h0A: reg_rdata = snapshot[2];
            8'h0B: reg_rdata = snapshot[3];
            8'h0C: reg_rdata = snapshot[4];
            8'h0D: reg_rdata = snapshot[5];
            8'h0E: reg_rdata = snapshot[6];
            8'h0F: reg_rdata = snapshot[7];
            8'h10: reg_rdata = snapshot[8];
            default: reg_rdata = '0;
        endcase
    end

endmodule
