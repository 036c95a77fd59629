// Massasauga-RCE engine: eight combining tiles under the shared top. Requests
// enter the core ports at the west, are hashed and broadcast down the spine to
// the tiles, and misses leave as router reads at the east. Router responses
// enter at the east, are dispatched to their tile, and the tiles' waiters
// return through the response crossbar to the core ports at the west.
module rce_engine (
    input  logic        core_clk,
    input  logic        fab_clk,
    input  logic        core_rst_n,
    input  logic        fab_rst_n,

    input  logic        core_req0_valid,
    output logic        core_req0_ready,
    input  logic [51:0] core_req0_addr,
    input  logic [7:0]  core_req0_id,
    input  logic [11:0] core_req0_tag,
    input  logic        core_req1_valid,
    output logic        core_req1_ready,
    input  logic [51:0] core_req1_addr,
    input  logic [7:0]  core_req1_id,
    input  logic [11:0] core_req1_tag,
    input  logic        core_req2_valid,
    output logic        core_req2_ready,
    input  logic [51:0] core_req2_addr,
    input  logic [7:0]  core_req2_id,
    input  logic [11:0] core_req2_tag,
    input  logic        core_req3_valid,
    output logic        core_req3_ready,
    input  logic [51:0] core_req3_addr,
    input  logic [7:0]  core_req3_id,
    input  logic [11:0] core_req3_tag,

    output logic        core_rsp0_valid,
    input  logic        core_rsp0_ready,
    output logic [7:0]  core_rsp0_id,
    output logic [11:0] core_rsp0_tag,
    output logic [63:0] core_rsp0_data,
    output logic        core_rsp1_valid,
    input  logic        core_rsp1_ready,
    output logic [7:0]  core_rsp1_id,
    output logic [11:0] core_rsp1_tag,
    output logic [63:0] core_rsp1_data,
    output logic        core_rsp2_valid,
    input  logic        core_rsp2_ready,
    output logic [7:0]  core_rsp2_id,
    output logic [11:0] core_rsp2_tag,
    output logic [63:0] core_rsp2_data,
    output logic        core_rsp3_valid,
    input  logic        core_rsp3_ready,
    output logic [7:0]  core_rsp3_id,
    output logic [11:0] core_rsp3_tag,
    output logic [63:0] core_rsp3_data,

    output logic        rtr_req_valid,
    output logic [51:0] rtr_req_addr,
    output logic [11:0] rtr_req_tag,
    input  logic        rtr_req_credit,
    input  logic        rtr_rsp_valid,
    input  logic [11:0] rtr_rsp_tag,
    input  logic [27:0] rtr_rsp_echo,
    input  logic [63:0] rtr_rsp_data,
    output logic        rtr_rsp_credit,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [16:0] scan_in,
    output logic [16:0] scan_out
);

    // Chains are stitched in the layout
    assign scan_out = '0;

    // Resets
    logic core_rst_sync_n;
    logic fab_rst_sync_n;

    rce_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    // A second synchronizer of the core reset beside the router pins gates the
    // two router outputs, so that their reset gate does not cross the spine.
    // It is asserted with core_rst_n like the first. Its release may come one
    // edge before or after the first's; either way it is released before the
    // registers behind those outputs, which leave reset one edge after the
    // first's release, can raise them.
    logic core_rst_east_n;

    rce_reset_sync u_core_reset_sync_east (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_east_n)
    );

    rce_reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .rst_n_in  (fab_rst_n),
        .test_mode (test_mode),
        .rst_n_out (fab_rst_sync_n)
    );

    // The top's own flops sit at both ends of the spine, so each strip gets a
    // copy of the core reset from its own register. The tiles register the
    // synchronizer output themselves, which releases them on the same edge.
    // Synthesis merges equal registers, so both copies are marked keep.
    logic west_rst_n_q;
    logic east_rst_n_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
        west_rst_n_q <= core_rst_sync_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        east_rst_n_q <= core_rst_sync_n;
    end

    // Port pins as vectors
    logic [3:0]   pin_req_valid;
    logic [3:0]   pin_req_ready;
    logic [207:0] pin_req_addr;
    logic [31:0]  pin_req_id;
    logic [47:0]  pin_req_tag;
    logic [3:0]   pin_rsp_valid;
    logic [3:0]   pin_rsp_ready;
    logic [31:0]  pin_rsp_id;
    logic [47:0]  pin_rsp_tag;
    logic [255:0] pin_rsp_data;

    assign pin_req_valid = {core_req3_valid, core_req2_valid, core_req1_valid, core_req0_valid};
    assign pin_req_addr = {core_req3_addr, core_req2_addr, core_req1_addr, core_req0_addr};
    assign pin_req_id = {core_req3_id, core_req2_id, core_req1_id, core_req0_id};
    assign pin_req_tag = {core_req3_tag, core_req2_tag, core_req1_tag, core_req0_tag};
    assign pin_rsp_ready = {core_rsp3_ready, core_rsp2_ready, core_rsp1_ready, core_rsp0_ready};

    // Handshake outputs
    // The synchronizers' outputs fall with core_rst_n, while the registers
    // behind these outputs clear only at the edges after it. Gating them with
    // those outputs keeps every ready, valid and credit low at each edge of a
    // core reset: the core ports' with the first synchronizer, the router
    // link's with the one beside the router pins.
    logic arb_req_valid;
    logic ingress_credit;

    assign core_req0_ready = pin_req_ready[0] & core_rst_sync_n;
    assign core_req1_ready = pin_req_ready[1] & core_rst_sync_n;
    assign core_req2_ready = pin_req_ready[2] & core_rst_sync_n;
    assign core_req3_ready = pin_req_ready[3] & core_rst_sync_n;
    assign core_rsp0_valid = pin_rsp_valid[0] & core_rst_sync_n;
    assign core_rsp1_valid = pin_rsp_valid[1] & core_rst_sync_n;
    assign core_rsp2_valid = pin_rsp_valid[2] & core_rst_sync_n;
    assign core_rsp3_valid = pin_rsp_valid[3] & core_rst_sync_n;
    assign rtr_req_valid = arb_req_valid & core_rst_east_n;
    assign rtr_rsp_credit = ingress_credit & core_rst_east_n;

    assign core_rsp0_id = pin_rsp_id[7:0];
    assign core_rsp0_tag = pin_rsp_tag[11:0];
    assign core_rsp0_data = pin_rsp_data[63:0];
    assign core_rsp1_id = pin_rsp_id[15:8];
    assign core_rsp1_tag = pin_rsp_tag[23:12];
    assign core_rsp1_data = pin_rsp_data[127:64];
    assign core_rsp2_id = pin_rsp_id[23:16];
    assign core_rsp2_tag = pin_rsp_tag[35:24];
    assign core_rsp2_data = pin_rsp_data[191:128];
    assign core_rsp3_id = pin_rsp_id[31:24];
    assign core_rsp3_tag = pin_rsp_tag[47:36];
    assign core_rsp3_data = pin_rsp_data[255:192];

    // Configuration and registers
    logic [259:0] cfg_seed;
    logic [3:0]   cfg_port_enable;
    logic         cfg_loaded;
    logic         reg_read;
    logic [7:0]   reg_addr;
    logic [31:0]  reg_rdata;

    rce_ahb_regs u_ahb_regs (
        .fab_clk          (fab_clk),
        .fab_rst_n        (fab_rst_sync_n),
        .fab_rst_n_async  (fab_rst_sync_n),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hsize        (ahb_hsize),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hready       (ahb_hready),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hresp        (ahb_hresp),
        .core_clk         (core_clk),
        .core_rst_n       (west_rst_n_q),
        .core_rst_n_async (core_rst_sync_n),
        .cfg_seed         (cfg_seed),
        .cfg_port_enable  (cfg_port_enable),
        .cfg_loaded       (cfg_loaded),
        .reg_read         (reg_read),
        .reg_addr         (reg_addr),
        .reg_rdata        (reg_rdata)
    );

    // Core ports
    logic         quiet;
    logic [3:0]   head_valid;
    logic [207:0] head_addr;
    logic [31:0]  head_id;
    logic [47:0]  head_tag;
    logic [11:0]  head_tile;
    logic [7:0]   head_bank;
    logic [3:0]   head_pop;
    logic [3:0]   out_write;
    logic [31:0]  out_id;
    logic [47:0]  out_tag;
    logic [255:0] out_data;
    logic [3:0]   out_free;
    logic [3:0]   port_enable_eff;
    logic [3:0]   port_fencing;
    logic [39:0]  outstanding;
    logic [3:0]   ev_request;
    logic [3:0]   ev_delivered;
    logic [3:0]   ev_discard;
    logic [3:0]   ev_stall;

    for (genvar n = 0; n < 4; n++) begin : g_port
        rce_core_port u_port (
            .clk          (core_clk),
            .rst_n        (west_rst_n_q),
            .scan_en      (scan_en),
            .cfg_enable   (cfg_port_enable[n]),
            .cfg_seed     (cfg_seed),
            .quiet        (quiet),
            .req_valid    (pin_req_valid[n]),
            .req_ready    (pin_req_ready[n]),
            .req_addr     (pin_req_addr[52*n +: 52]),
            .req_id       (pin_req_id[8*n +: 8]),
            .req_tag      (pin_req_tag[12*n +: 12]),
            .head_valid   (head_valid[n]),
            .head_addr    (head_addr[52*n +: 52]),
            .head_id      (head_id[8*n +: 8]),
            .head_tag     (head_tag[12*n +: 12]),
            .head_tile    (head_tile[3*n +: 3]),
            .head_bank    (head_bank[2*n +: 2]),
            .head_pop     (head_pop[n]),
            .rsp_valid    (pin_rsp_valid[n]),
            .rsp_ready    (pin_rsp_ready[n]),
            .rsp_id       (pin_rsp_id[8*n +: 8]),
            .rsp_tag      (pin_rsp_tag[12*n +: 12]),
            .rsp_data     (pin_rsp_data[64*n +: 64]),
            .out_write    (out_write[n]),
            .out_id       (out_id[8*n +: 8]),
            .out_tag      (out_tag[12*n +: 12]),
            .out_data     (out_data[64*n +: 64]),
            .out_free     (out_free[n]),
            .enable_eff   (port_enable_eff[n]),
            .fencing      (port_fencing[n]),
            .outstanding  (outstanding[10*n +: 10]),
            .ev_request   (ev_request[n]),
            .ev_delivered (ev_delivered[n]),
            .ev_discard   (ev_discard[n]),
            .ev_stall     (ev_stall[n])
        );
    end

    // Request crossbar and broadcast
    logic [31:0]  room_entry;
    logic [7:0]   room_slot;
    logic [31:0]  req_valid;
    logic [31:0]  req_bank_valid;
    logic [7:0]   req_bank;
    logic [207:0] req_addr;
    logic [31:0]  req_id;
    logic [47:0]  req_tag;

    rce_req_xbar u_req_xbar (
        .clk            (core_clk),
        .rst_n          (west_rst_n_q),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_addr      (head_addr),
        .head_id        (head_id),
        .head_tag       (head_tag),
        .head_tile      (head_tile),
        .head_bank      (head_bank),
        .head_pop       (head_pop),
        .room_entry     (room_entry),
        .room_slot      (room_slot),
        .req_valid      (req_valid),
        .req_bank_valid (req_bank_valid),
        .req_bank       (req_bank),
        .req_addr       (req_addr),
        .req_id         (req_id),
        .req_tag        (req_tag)
    );

    // Response crossbar
    logic [31:0]   wq_push;
    logic [31:0]   wq_grant;
    logic [31:0]   wtr_valid;
    logic [255:0]  wtr_id;
    logic [383:0]  wtr_tag;
    logic [2047:0] wtr_data;

    rce_rsp_xbar u_rsp_xbar (
        .clk       (core_clk),
        .rst_n     (west_rst_n_q),
        .wq_push   (wq_push),
        .wq_grant  (wq_grant),
        .wtr_valid (wtr_valid),
        .wtr_id    (wtr_id),
        .wtr_tag   (wtr_tag),
        .wtr_data  (wtr_data),
        .out_free  (out_free),
        .out_write (out_write),
        .out_id    (out_id),
        .out_tag   (out_tag),
        .out_data  (out_data)
    );

    // Read arbiter
    logic [7:0]   rd_valid;
    logic [415:0] rd_addr;
    logic [95:0]  rd_tag;
    logic [7:0]   rd_grant;
    logic         ev_read;

    rce_read_arb u_read_arb (
        .clk            (core_clk),
        .rst_n          (east_rst_n_q),
        .scan_en        (scan_en),
        .rd_valid       (rd_valid),
        .rd_addr        (rd_addr),
        .rd_tag         (rd_tag),
        .rd_grant       (rd_grant),
        .rtr_req_credit (rtr_req_credit),
        .rtr_req_valid  (arb_req_valid),
        .rtr_req_addr   (rtr_req_addr),
        .rtr_req_tag    (rtr_req_tag),
        .ev_read        (ev_read)
    );

    // Response ingress
    logic [7:0]  dsp_valid;
    logic [11:0] dsp_tag;
    logic [27:0] dsp_echo;
    logic [63:0] dsp_data;
    logic [7:0]  dsp_credit;
    logic [7:0]  arv_valid;
    logic [8:0]  arv_tag;
    logic        ev_response;
    logic        ev_ingress_drop;

    rce_rsp_ingress u_rsp_ingress (
        .clk            (core_clk),
        .rst_n          (east_rst_n_q),
        .scan_en        (scan_en),
        .rtr_rsp_valid  (rtr_rsp_valid),
        .rtr_rsp_tag    (rtr_rsp_tag),
        .rtr_rsp_echo   (rtr_rsp_echo),
        .rtr_rsp_data   (rtr_rsp_data),
        .rtr_rsp_credit (ingress_credit),
        .dsp_valid      (dsp_valid),
        .dsp_tag        (dsp_tag),
        .dsp_echo       (dsp_echo),
        .dsp_data       (dsp_data),
        .dsp_credit     (dsp_credit),
        .arv_valid      (arv_valid),
        .arv_tag        (arv_tag),
        .quiet          (quiet),
        .ev_response    (ev_response),
        .ev_drop        (ev_ingress_drop)
    );

    // Tiles
    logic [31:0] ev_alloc;
    logic [31:0] ev_merge;
    logic [7:0]  ev_tile_drop;

    for (genvar t = 0; t < 8; t++) begin : g_tile
        rce_tile u_tile (
            .core_clk       (core_clk),
            .rst_n          (core_rst_sync_n),
            .tile_id        (3'(t)),
            .scan_en        (scan_en),
            .scan_in        (4'b0000),
            .scan_out       (),
            .req_valid      (req_valid[4*t +: 4]),
            .req_bank_valid (req_bank_valid[4*t +: 4]),
            .req_bank       (req_bank),
            .req_addr       (req_addr),
            .req_id         (req_id),
            .req_tag        (req_tag),
            .room_entry     (room_entry[4*t +: 4]),
            .room_slot      (room_slot[t]),
            .ev_alloc       (ev_alloc[4*t +: 4]),
            .ev_merge       (ev_merge[4*t +: 4]),
            .rd_valid       (rd_valid[t]),
            .rd_addr        (rd_addr[52*t +: 52]),
            .rd_tag         (rd_tag[12*t +: 12]),
            .rd_grant       (rd_grant[t]),
            .dsp_valid      (dsp_valid[t]),
            .dsp_tag        (dsp_tag),
            .dsp_echo       (dsp_echo),
            .dsp_data       (dsp_data),
            .dsp_credit     (dsp_credit[t]),
            .arv_valid      (arv_valid[t]),
            .arv_tag        (arv_tag),
            .ev_drop        (ev_tile_drop[t]),
            .wq_push        (wq_push[4*t +: 4]),
            .wq_grant       (wq_grant[4*t +: 4]),
            .wtr_valid      (wtr_valid[4*t +: 4]),
            .wtr_id         (wtr_id[32*t +: 32]),
            .wtr_tag        (wtr_tag[48*t +: 48]),
            .wtr_data       (wtr_data[256*t +: 256])
        );
    end

    // Counters
    rce_counters u_counters (
        .core_clk        (core_clk),
        .core_rst_n      (west_rst_n_q),
        .ev_request      (ev_request),
        .ev_merge        (ev_merge),
        .ev_alloc        (ev_alloc),
        .ev_read         (ev_read),
        .ev_response     (ev_response),
        .ev_delivered    (ev_delivered),
        .ev_stall        (ev_stall),
        .ev_drop         ({ev_ingress_drop, ev_tile_drop}),
        .ev_discard      (ev_discard),
        .port_enable_eff (port_enable_eff),
        .port_fencing    (port_fencing),
        .quiet           (quiet),
        .cfg_loaded      (cfg_loaded),
        .outstanding     (outstanding),
        .reg_read        (reg_read),
        .reg_addr        (reg_addr),
        .reg_rdata       (reg_rdata)
    );

endmodule
