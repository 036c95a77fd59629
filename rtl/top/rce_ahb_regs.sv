// AHB-Lite register slave in the fabric domain and its two crossings to the
// core domain. The committed seeds and PORT_ENABLE form the configuration,
// which is sent as one word through a handshake after every commit or enable
// write and after either domain leaves reset. Core-domain registers are read
// through a second handshake that carries the address over and the data back,
// with wait states on the bus, and end with ERROR when the core is in reset.
module rce_ahb_regs (
    input  logic         fab_clk,
    input  logic         fab_rst_n,
    input  logic         fab_rst_n_async,

    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,

    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         core_rst_n_async,
    output logic [259:0] cfg_seed,
    output logic [3:0]   cfg_port_enable,
    output logic         cfg_loaded,
    output logic         reg_read,
    output logic [7:0]   reg_addr,
    input  logic [31:0]  reg_rdata
);

    localparam logic [31:0] ID_VALUE      = 32'h5243_4501;
    localparam int          SEEDS         = 5;
    localparam int          SEED_BITS     = 52;
    localparam int          CONFIG_BITS   = SEEDS * SEED_BITS + 4;
    localparam logic [1:0]  GRACE_LAST    = 2'd3;
    localparam logic [9:0]  CORE_BASE     = 10'h040;
    localparam logic [7:0]  UNUSED_WORD   = 8'hFF;
    localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0]  HTRANS_SEQ    = 2'b11;

    // Seed k has bits k, k+5, k+10 and so on set
    function automatic logic [SEEDS*SEED_BITS-1:0] reset_seeds();
        logic [SEEDS*SEED_BITS-1:0] seeds;
        seeds = '0;
        for (int k = 0; k < SEEDS; k++) begin
            for (int i = k; i < SEED_BITS; i += SEEDS) begin
                seeds[SEED_BITS*k + i] = 1'b1;
            end
        end
        return seeds;
    endfunction

    localparam logic [SEEDS*SEED_BITS-1:0] RESET_SEEDS = reset_seeds();

    // Each domain's view of the other domain's reset. The fabric copy leaves
    // its own reset showing the core up, so STATUS reads its reset value. A
    // transfer started in that window is aborted and sent again if the core
    // turns out to be down.
    logic core_up;
    logic fabric_up;

    rce_sync #(
        .RESET_VALUE (1'b1)
    ) u_sync_core_reset (
        .clk      (fab_clk),
        .rst_n    (fab_rst_n),
        .async_in (core_rst_n_async),
        .sync_out (core_up)
    );

    rce_sync u_sync_fab_reset (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (fab_rst_n_async),
        .sync_out (fabric_up)
    );

    // Address phase
    logic accept;
    logic bad_format;
    logic core_region;

    assign accept      = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
    assign bad_format  = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
    assign core_region = ahb_haddr[11:8] != 4'h0;

    // Data phase and response
    logic [9:0] data_word;
    logic       data_core;
    logic       fabric_write;
    logic       core_wait;
    logic       core_read;
    logic       read_sent;
    logic [1:0] grace;
    logic       ready;
    logic       error;

    logic       read_start;
    logic       read_ready;
    logic       read_done;
    logic       read_abort;

    // A core-region access that finds the core down waits a few cycles
    // before it ends with ERROR, because the fabric sees the end of a core
    // reset up to three cycles late and such an access must be served.
    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            data_word    <= '0;
            data_core    <= 1'b0;
            fabric_write <= 1'b0;
            core_wait    <= 1'b0;
            core_read    <= 1'b0;
            read_sent    <= 1'b0;
            grace        <= '0;
            ready        <= 1'b1;
            error        <= 1'b0;
        end else begin
            fabric_write <= 1'b0;
            if (core_wait) begin
                if (core_read && read_sent) begin
                    if (read_done) begin
                        core_wait <= 1'b0;
                        ready     <= 1'b1;
                    end else if (read_abort) begin
                        core_wait <= 1'b0;
                        error     <= 1'b1;
                    end
                end else if (!core_up) begin
                    if (grace == GRACE_LAST) begin
                        core_wait <= 1'b0;
                        error     <= 1'b1;
                    end else begin
                        grace <= grace + 2'd1;
                    end
                end else if (!core_read) begin
                    core_wait <= 1'b0;
                    ready     <= 1'b1;
                end else if (read_ready) begin
                    read_sent <= 1'b1;
                end
            end else if (!ready) begin
                ready <= 1'b1;
            end else if (accept) begin
                data_word <= ahb_haddr[11:2];
                data_core <= core_region;
                error     <= 1'b0;
                if (bad_format) begin
                    ready <= 1'b0;
                    error <= 1'b1;
                end else if (core_region) begin
                    if (!ahb_hwrite || !core_up) begin
                        core_wait <= 1'b1;
                        core_read <= !ahb_hwrite;
                        read_sent <= 1'b0;
                        grace     <= '0;
                        ready     <= 1'b0;
                    end
                end else begin
                    fabric_write <= ahb_hwrite;
                end
            end else begin
                error <= 1'b0;
            end
        end
    end

    assign read_start = core_wait && core_read && !read_sent && core_up;

    // Fabric registers
    logic [SEED_BITS-1:0] stage_seed [SEEDS];
    logic [SEED_BITS-1:0] commit_seed [SEEDS];
    logic [3:0]           port_enable;
    logic                 commit_write;
    logic                 enable_write;

    assign commit_write = fabric_write && (data_word == 10'd1) && ahb_hwdata[0];
    assign enable_write = fabric_write && (data_word == 10'd3);

    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            port_enable <= 4'hF;
            for (int k = 0; k < SEEDS; k++) begin
                stage_seed[k]  <= RESET_SEEDS[SEED_BITS*k +: SEED_BITS];
                commit_seed[k] <= RESET_SEEDS[SEED_BITS*k +: SEED_BITS];
            end
        end else begin
            if (enable_write) begin
                port_enable <= ahb_hwdata[3:0];
            end
            for (int k = 0; k < SEEDS; k++) begin
                if (fabric_write && (data_word == 10'(4 + 2*k))) begin
                    stage_seed[k][31:0] <= ahb_hwdata;
                end
                if (fabric_write && (data_word == 10'(5 + 2*k))) begin
                    stage_seed[k][51:32] <= ahb_hwdata[19:0];
                end
                if (commit_write) begin
                    commit_seed[k] <= stage_seed[k];
                end
            end
        end
    end

    // Configuration transfer
    logic [CONFIG_BITS-1:0] config_word;
    logic [CONFIG_BITS-1:0] config_core;
    logic                   config_dirty;
    logic                   config_ready;
    logic                   config_busy;
    logic                   config_valid;
    logic                   commit_busy;
    logic                   config_done_unused;
    logic                   config_abort_unused;
    logic                   config_return_unused;

    always_comb begin
        config_word[CONFIG_BITS-1 -: 4] = port_enable;
        for (int k = 0; k < SEEDS; k++) begin
            config_word[SEED_BITS*k +: SEED_BITS] = commit_seed[k];
        end
    end

    // A write in the cycle of a launch is not in the copy, so it keeps the
    // configuration dirty for one more transfer.
    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            config_dirty <= 1'b1;
        end else if (commit_write || enable_write || !core_up) begin
            config_dirty <= 1'b1;
        end else if (config_ready) begin
            config_dirty <= 1'b0;
        end
    end

    assign commit_busy = config_dirty || config_busy;

    rce_handshake #(
        .WIDTH        (CONFIG_BITS),
        .RESET_VALUE  ({4'b0000, RESET_SEEDS}),
        .RETURN_WIDTH (1)
    ) u_config_handshake (
        .src_clk         (fab_clk),
        .src_rst_n       (fab_rst_n),
        .src_peer_rst_n  (core_up),
        .src_start       (config_dirty),
        .src_data        (config_word),
        .src_ready       (config_ready),
        .src_busy        (config_busy),
        .src_done        (config_done_unused),
        .src_abort       (config_abort_unused),
        .src_return_data (config_return_unused),
        .dst_clk         (core_clk),
        .dst_rst_n       (core_rst_n),
        .dst_peer_rst_n  (fabric_up),
        .dst_valid       (config_valid),
        .dst_data        (config_core),
        .dst_return_data (1'b0)
    );

    assign cfg_port_enable = config_core[CONFIG_BITS-1 -: 4];
    assign cfg_seed        = config_core[SEEDS*SEED_BITS-1:0];

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            cfg_loaded <= 1'b0;
        end else if (config_valid) begin
            cfg_loaded <= 1'b1;
        end
    end

    // Core register read
    logic [9:0]  core_offset;
    logic [7:0]  read_word;
    logic [31:0] read_data;
    logic        read_busy_unused;

    // Offsets past the last core word are sent as an unused word, which reads 0
    assign core_offset = data_word - CORE_BASE;
    assign read_word   = (core_offset[9:8] == 2'b00) ? core_offset[7:0] : UNUSED_WORD;

    rce_handshake #(
        .WIDTH        (8),
        .RESET_VALUE  (8'h00),
        .RETURN_WIDTH (32)
    ) u_read_handshake (
        .src_clk         (fab_clk),
        .src_rst_n       (fab_rst_n),
        .src_peer_rst_n  (core_up),
        .src_start       (read_start),
        .src_data        (read_word),
        .src_ready       (read_ready),
        .src_busy        (read_busy_unused),
        .src_done        (read_done),
        .src_abort       (read_abort),
        .src_return_data (read_data),
        .dst_clk         (core_clk),
        .dst_rst_n       (core_rst_n),
        .dst_peer_rst_n  (fabric_up),
        .dst_valid       (reg_read),
        .dst_data        (reg_addr),
        .dst_return_data (reg_rdata)
    );

    // Read data
    logic [31:0] fabric_data;

    always_comb begin
        fabric_data = '0;
        if (data_word == 10'd0) begin
            fabric_data = ID_VALUE;
        end
        if (data_word == 10'd2) begin
            fabric_data = {30'b0, !core_up, commit_busy};
        end
        if (data_word == 10'd3) begin
            fabric_data = {28'b0, port_enable};
        end
        for (int k = 0; k < SEEDS; k++) begin
            if (data_word == 10'(4 + 2*k)) begin
                fabric_data = stage_seed[k][31:0];
            end
            if (data_word == 10'(5 + 2*k)) begin
                fabric_data = {12'b0, stage_seed[k][51:32]};
            end
            if (data_word == 10'(16 + 2*k)) begin
                fabric_data = commit_seed[k][31:0];
            end
            if (data_word == 10'(17 + 2*k)) begin
                fabric_data = {12'b0, commit_seed[k][51:32]};
            end
        end
    end

    assign ahb_hrdata = data_core ? read_data : fabric_data;

    assign ahb_hreadyout = ready;
    assign ahb_hresp     = error;

endmodule
