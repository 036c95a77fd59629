// Self-checking top-level testbench of Massasauga-RCE
`timescale 1ns/1ps

module rce_engine_tb;

    import rce_model_pkg::*;

    // Clocks, resets and test pins
    logic        core_clk   = 1'b0;
    logic        fab_clk    = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        fab_rst_n  = 1'b0;
    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [16:0] scan_in    = '0;
    logic [16:0] scan_out;

    // Core ports
    logic [3:0]  req_valid = '0;
    logic [3:0]  req_ready;
    logic [51:0] req_addr [4] = '{default: '0};
    logic [7:0]  req_id   [4] = '{default: '0};
    logic [11:0] req_tag  [4] = '{default: '0};
    logic [3:0]  rsp_valid;
    logic [3:0]  rsp_ready = '0;
    logic [7:0]  rsp_id   [4];
    logic [11:0] rsp_tag  [4];
    logic [63:0] rsp_data [4];

    // Router ports
    logic        rtr_req_valid;
    logic [51:0] rtr_req_addr;
    logic [11:0] rtr_req_tag;
    logic        rtr_req_credit = 1'b0;
    logic        rtr_rsp_valid  = 1'b0;
    logic [11:0] rtr_rsp_tag    = '0;
    logic [27:0] rtr_rsp_echo   = '0;
    logic [63:0] rtr_rsp_data   = '0;
    logic        rtr_rsp_credit;

    // AHB-Lite, with a second slave on the bus to exercise ahb_hready
    logic        ahb_hsel   = 1'b0;
    logic [11:0] ahb_haddr  = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize  = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        other_phase = 1'b0;
    logic        other_ready = 1'b1;

    assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

    rce_engine dut (
        .core_clk        (core_clk),
        .fab_clk         (fab_clk),
        .core_rst_n      (core_rst_n),
        .fab_rst_n       (fab_rst_n),
        .core_req0_valid (req_valid[0]),
        .core_req0_ready (req_ready[0]),
        .core_req0_addr  (req_addr[0]),
        .core_req0_id    (req_id[0]),
        .core_req0_tag   (req_tag[0]),
        .core_req1_valid (req_valid[1]),
        .core_req1_ready (req_ready[1]),
        .core_req1_addr  (req_addr[1]),
        .core_req1_id    (req_id[1]),
        .core_req1_tag   (req_tag[1]),
        .core_req2_valid (req_valid[2]),
        .core_req2_ready (req_ready[2]),
        .core_req2_addr  (req_addr[2]),
        .core_req2_id    (req_id[2]),
        .core_req2_tag   (req_tag[2]),
        .core_req3_valid (req_valid[3]),
        .core_req3_ready (req_ready[3]),
        .core_req3_addr  (req_addr[3]),
        .core_req3_id    (req_id[3]),
        .core_req3_tag   (req_tag[3]),
        .core_rsp0_valid (rsp_valid[0]),
        .core_rsp0_ready (rsp_ready[0]),
        .core_rsp0_id    (rsp_id[0]),
        .core_rsp0_tag   (rsp_tag[0]),
        .core_rsp0_data  (rsp_data[0]),
        .core_rsp1_valid (rsp_valid[1]),
        .core_rsp1_ready (rsp_ready[1]),
        .core_rsp1_id    (rsp_id[1]),
        .core_rsp1_tag   (rsp_tag[1]),
        .core_rsp1_data  (rsp_data[1]),
        .core_rsp2_valid (rsp_valid[2]),
        .core_rsp2_ready (rsp_ready[2]),
        .core_rsp2_id    (rsp_id[2]),
        .core_rsp2_tag   (rsp_tag[2]),
        .core_rsp2_data  (rsp_data[2]),
        .core_rsp3_valid (rsp_valid[3]),
        .core_rsp3_ready (rsp_ready[3]),
        .core_rsp3_id    (rsp_id[3]),
        .core_rsp3_tag   (rsp_tag[3]),
        .core_rsp3_data  (rsp_data[3]),
        .rtr_req_valid   (rtr_req_valid),
        .rtr_req_addr    (rtr_req_addr),
        .rtr_req_tag     (rtr_req_tag),
        .rtr_req_credit  (rtr_req_credit),
        .rtr_rsp_valid   (rtr_rsp_valid),
        .rtr_rsp_tag     (rtr_rsp_tag),
        .rtr_rsp_echo    (rtr_rsp_echo),
        .rtr_rsp_data    (rtr_rsp_data),
        .rtr_rsp_credit  (rtr_rsp_credit),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // -------------------------------------------------------------------
    // Run setup and error reporting
    // -------------------------------------------------------------------

    string       test_name = "workload";
    int unsigned run_seed  = 1;
    int          errors    = 0;
    longint      run_limit = 60000;

    longint      core_period_ps = 888;
    longint      core_high_ps;
    longint      core_low_ps;
    real         core_period_ns;

    localparam int  FAB_PERIOD_PS = 2500;
    localparam int  FAB_OFFSET_PS = 613;
    localparam real FAB_PERIOD_NS = 2.5;
    localparam real FAB_TO_EDGE_NS = 1.25;

    longint cyc     = 0;
    longint fab_cyc = 0;
    bit     clocks_running = 1'b0;
    bit     mirror_on      = 1'b1;
    bit     trace      = 1'b0;
    event   cyc_ev;
    event   core_reset_planned_ev;

    function automatic void fail(string msg);
        errors++;
        $display("ERROR cycle %0d time %0t: %s", cyc, $realtime, msg);
    endfunction

    function automatic void note(string msg);
        $display("note cycle %0d: %s", cyc, msg);
    endfunction

    function automatic logic [51:0] random_addr();
        return {$urandom, $urandom};
    endfunction

    // -------------------------------------------------------------------
    // Records of requests, reads and responses
    // -------------------------------------------------------------------

    typedef enum int { REQ_PENDING, REQ_FENCED, REQ_DONE, REQ_VOID } req_state_e;

    typedef struct {
        int          port;
        logic [51:0] addr;
        logic [19:0] key;
        longint      take;
        int          epoch;
        req_state_e  state;
        int          served;
        longint      delivered;
    } req_rec_t;

    typedef enum int { RSP_GOOD, RSP_STALE, RSP_BAD } rsp_kind_e;

    typedef struct {
        logic [51:0] addr;
        logic [11:0] tag;
        longint      pin;
        rsp_kind_e   kind;
        int          epoch;
        int          read;
        logic [63:0] data;
        int          waiters;
        longint      first_delivery;
        longint      last_delivery;
    } rsp_rec_t;

    typedef struct {
        logic [51:0] addr;
        logic [11:0] tag;
        longint      sent;
        longint      due;
        int          epoch;
        bit          answered;
        longint      answered_at;
        int          response;
        bit          late;
        bit          discarded;
        bit          resend;
    } read_rec_t;

    localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;

    req_rec_t  reqs [int];
    int        req_count = 0;
    int        key_index [longint];
    int        addr_waiting [longint][$];
    int        last_delivered [longint];
    rsp_rec_t  rsps [int];
    int        rsp_count = 0;
    read_rec_t reads [int];
    int        read_count = 0;
    int        rtr_queue [$];
    int        answered_recent [$];
    int        gen_last [512];
    int        entry_read [512];
    int        addr_responses [longint][$];

    // Counts since the last core reset, as the bench sees them at the pins
    typedef struct {
        longint taken;
        longint reads;
        longint resends;
        longint responses;
        longint delivered;
        longint stall_lo;
        longint stall_hi;
        longint dropped;
        int     epoch;
    } counts_t;

    counts_t counts;
    counts_t history [1024];
    longint  discarded      = 0;
    longint  taken_port     [4];
    longint  delivered_port [4];
    int      pending_count  = 0;
    int      fenced_count   = 0;

    // Core reset state
    bit      engine_up      = 1'b1;
    bit      judging        = 1'b0;
    int      core_epoch     = 0;
    longint  core_assert_cyc  = 0;
    longint  core_release_cyc = 0;
    realtime core_rst_change  = 0;
    bit      config_since_reset = 1'b0;

    // Fabric reset state
    bit      fab_judging      = 1'b0;
    int      fab_reset_edges  = 0;
    longint  fab_release_edge = 0;

    // -------------------------------------------------------------------
    // Register mirror and seeds in use
    // -------------------------------------------------------------------

    typedef struct {
        seeds_t seeds;
        longint first_cyc;
        longint last_cyc;
    } seed_window_t;

    seed_window_t seed_windows [$];
    logic [51:0]  stage_seed   [5];
    logic [51:0]  commit_seed  [5];
    logic [3:0]   port_enable  = 4'hF;

    bit fence_marked  [4];
    bit fence_settled [4];
    bit relaxed_rsp   [4];

    function automatic seeds_t seeds_now();
        return seed_windows[seed_windows.size() - 1].seeds;
    endfunction

    function automatic seeds_t committed_seeds();
        seeds_t seeds;
        for (int k = 0; k < 5; k++)
            seeds[k] = commit_seed[k];
        return seeds;
    endfunction

    function automatic bit window_overlaps(int w, longint t0, longint t1);
        return seed_windows[w].first_cyc <= t1 && (seed_windows[w].last_cyc < 0 || seed_windows[w].last_cyc >= t0);
    endfunction

    function automatic int windows_in(longint t0, longint t1);
        int n = 0;
        foreach (seed_windows[w])
            if (window_overlaps(w, t0, t1))
                n++;
        return n;
    endfunction

    function automatic bit bank_allowed(logic [51:0] addr, logic [4:0] bank, longint t0, longint t1);
        foreach (seed_windows[w])
            if (window_overlaps(w, t0, t1) && bank_of(addr, seed_windows[w].seeds) == bank)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void open_window(seeds_t seeds);
        seed_window_t w;
        if (seeds == seeds_now())
            return;
        w.seeds = seeds;
        w.first_cyc  = cyc;
        w.last_cyc = -1;
        seed_windows.push_back(w);
    endfunction

    // COMMIT_BUSY was seen clear: every change before it is in use
    function automatic void config_settled(longint at);
        for (int w = 0; w < seed_windows.size() - 1; w++)
            if (seed_windows[w].last_cyc < 0 || seed_windows[w].last_cyc > at)
                seed_windows[w].last_cyc = at;
        while (seed_windows.size() > 1 && seed_windows[0].last_cyc >= 0 && seed_windows[0].last_cyc < cyc - 4000)
            void'(seed_windows.pop_front());
        for (int p = 0; p < 4; p++)
            if (fence_marked[p] && !port_enable[p])
                fence_settled[p] = 1'b1;
        if (engine_up)
            config_since_reset = 1'b1;
    endfunction

    function automatic void mark_fenced(int p);
        foreach (key_index[index]) begin
            int n = key_index[index];
            if (reqs[n].port == p && reqs[n].state == REQ_PENDING) begin
                reqs[n].state = REQ_FENCED;
                pending_count--;
                fenced_count++;
            end
        end
    endfunction

    function automatic void set_port_enable(logic [3:0] value);
        for (int p = 0; p < 4; p++) begin
            if (port_enable[p] && !value[p]) begin
                fence_marked[p]  = 1'b1;
                fence_settled[p] = 1'b0;
                relaxed_rsp[p]   = 1'b1;
                mark_fenced(p);
            end else if (!port_enable[p] && value[p]) begin
                fence_settled[p] = 1'b0;
            end
        end
        port_enable = value;
    endfunction

    function automatic void model_fab_reset();
        for (int k = 0; k < 5; k++) begin
            stage_seed[k]  = reset_seeds()[k];
            commit_seed[k] = reset_seeds()[k];
        end
        open_window(reset_seeds());
        set_port_enable(4'hF);
    endfunction

    // Remove a request from the outstanding indexes
    function automatic void retire(int n);
        longint index = {reqs[n].port, 20'(reqs[n].key)};
        longint a = reqs[n].addr;
        key_index.delete(index);
        if (addr_waiting.exists(a)) begin
            foreach (addr_waiting[a][i])
                if (addr_waiting[a][i] == n) begin
                    addr_waiting[a].delete(i);
                    break;
                end
            if (addr_waiting[a].size() == 0)
                addr_waiting.delete(a);
        end
    endfunction

    // Every fenced request of a port still outstanding has been discarded
    function automatic void resolve_fenced(int p);
        int victims [$];
        foreach (key_index[index])
            if (reqs[key_index[index]].port == p && reqs[key_index[index]].state == REQ_FENCED)
                victims.push_back(key_index[index]);
        foreach (victims[i]) begin
            retire(victims[i]);
            reqs[victims[i]].state = REQ_VOID;
            fenced_count--;
            discarded++;
        end
    endfunction

    // -------------------------------------------------------------------
    // Router model state
    // -------------------------------------------------------------------

    bit     rtr_up          = 1'b0;
    longint rtr_release_cyc = 0;
    longint rtr_assert_cyc  = 0;
    longint rtr_down_at     = -1;
    longint rtr_up_at       = -1;
    int     rtr_rsp_credits = 0;
    int     rtr_granted     = 0;
    int     rd_cap          = 32;
    bit     rd_hold         = 1'b0;
    int     rd_return       = 0;
    longint rd_return_due [$];
    longint rd_pulse_at     = -1;
    int     lat_min         = 8;
    int     lat_max         = 8;
    bit     hold_addr [longint];
    int     bad_pct         = 0;
    bit     rsp_junk        = 1'b0;
    bit     req_junk        = 1'b0;

    // Reads the router discards at the end of their lifetime. Only runs that
    // stall a response port on purpose allow it; elsewhere it is an error.
    bit     discard_allowed = 1'b0;
    int     discarded_reads = 0;

    // Power-virus data: each response the inverse of the one before
    bit          toggle_data   = 1'b0;
    logic [63:0] last_rsp_data = '0;

    typedef enum int { BAD_GENERATION, BAD_ECHO, BAD_DUPLICATE, BAD_RANDOM } bad_kind_e;
    bad_kind_e bad_queue [$];

    // Mismatching responses with a given tag and echo
    typedef struct {
        logic [51:0] addr;
        logic [11:0] tag;
        logic [27:0] echo;
    } forged_t;

    forged_t forged_queue [$];

    // Credits as the engine holds them
    int     eng_credits   = 0;
    longint last_read_cyc = -1;
    longint last_rsp_cyc  = 0;
    longint credit_first  = -1;
    longint credit_last   = -1;
    int     credit_pulses = 0;

    // Router outputs for the next cycle
    bit          nxt_rd_credit = 1'b0;
    bit          nxt_rsp_valid = 1'b0;
    logic [11:0] nxt_rsp_tag   = '0;
    logic [27:0] nxt_rsp_echo  = '0;
    logic [63:0] nxt_rsp_data  = '0;
    int          nxt_rsp_number = -1;

    // -------------------------------------------------------------------
    // Core models
    // -------------------------------------------------------------------

    typedef struct {
        logic [51:0] addr;
        longint      at;
    } plan_t;

    typedef enum int { GEN_NONE, GEN_WORKLOAD, GEN_RANDOM, GEN_STREAM } gen_e;
    typedef enum int { READY_ALWAYS, READY_RANDOM, READY_LOW } ready_e;

    plan_t       plan_q     [4][$];
    gen_e        gen_mode   [4] = '{default: GEN_NONE};
    bit          cur_valid  [4];
    logic [51:0] cur_addr   [4];
    logic [19:0] cur_key    [4];
    int          key_seq    [4];
    ready_e      ready_mode [4] = '{default: READY_ALWAYS};
    int          ready_pct  [4] = '{default: 100};
    bit          nxt_ready  [4];
    bit          rsp_hold_prev [4];
    logic [83:0] rsp_prev   [4];
    longint      last_take  [4];

    // Random traffic
    int          rnd_issue_pct  = 50;
    int          rnd_pool_pct   = 60;
    int          rnd_repeat_pct = 10;
    logic [51:0] rnd_pool [$];

    // Streams: fresh addresses to one bank, or one address again and again
    logic [4:0]  stream_bank   [4];
    bit          stream_repeat [4];
    logic [51:0] stream_addr   [4];
    int          stream_left   [4];
    int          stream_hit_pct = 0;
    bit          cur_repeat    [4];

    // Power-virus pattern
    int          wl_tile_base = 0;
    logic [1:0]  wl_bank      = 2'd0;
    logic [51:0] wl_current [4];
    int          wl_count   [4];

    // Read fairness inside a tile: a read-pending entry may be overtaken by
    // about a tile's worth of entries allocated after it, one round of the
    // read select, with some slack for the order of allocation. The read
    // select takes turns among the entries of a bank, so while an entry waits
    // no other entry of its bank is read twice. Each port streams into its own
    // bank then, so the order of takes is the order of allocation.
    typedef struct {
        logic [51:0] addr;
        logic [4:0]  bank;
        int          overtaken;
        logic [15:0] passed;
    } fair_t;

    bit          fairness_on = 1'b0;
    fair_t       fair_wait [8][$];
    logic [51:0] fill_addrs [8][$];
    int          fair_worst = 0;
    logic [15:0] entries_used [32];
    int          entries_seen = 0;

    // Measurement window and take log
    longint      measure_from = -1;
    longint      measure_to   = -1;
    longint      m_taken = 0;
    longint      m_reads = 0;
    longint      m_responses = 0;
    bit          log_takes = 1'b0;

    // Data bits that change between consecutive responses in the window, on
    // the router port and between consecutive deliveries of each core port
    int          rtr_toggle_min  = 64;
    longint      rtr_toggle_sum  = 0;
    longint      rtr_toggle_n    = 0;
    bit          rtr_data_seen   = 1'b0;
    logic [63:0] rtr_data_prev   = '0;
    int          port_toggle_min = 64;
    longint      port_toggle_sum = 0;
    longint      port_toggle_n   = 0;
    bit          port_data_seen [4];
    logic [63:0] port_data_prev [4];
    longint      take_log [4][$];

    function automatic logic [19:0] next_key(int p);
        key_seq[p]++;
        return 20'(key_seq[p] * 32'h0009_E3B5 + p * 32'h0004_1A27);
    endfunction

    function automatic logic [51:0] addr_for(logic [4:0] bank, seeds_t seeds);
        logic [51:0] a;
        for (int tries = 0; tries < 20000; tries++) begin
            a = random_addr();
            if (bank_of(a, seeds) == bank)
                return a;
        end
        fail("no address found for a bank");
        return a;
    endfunction

    function automatic void present(int p, logic [51:0] addr);
        cur_repeat[p] = 1'b0;
        cur_valid[p] = 1'b1;
        cur_addr[p]  = addr;
        cur_key[p]   = next_key(p);
    endfunction

    function automatic void next_request(int p);
        if (plan_q[p].size() > 0) begin
            if (plan_q[p][0].at <= cyc) begin
                present(p, plan_q[p][0].addr);
                void'(plan_q[p].pop_front());
            end
            return;
        end
        case (gen_mode[p])
            GEN_WORKLOAD: begin
                int n = wl_count[p];
                int t = (p + n) % 4;
                wl_count[p]++;
                if (p == 0)
                    wl_current[t] = addr_for({3'(wl_tile_base + t), wl_bank}, seeds_now());
                present(p, wl_current[t]);
            end
            GEN_RANDOM: begin
                if (($urandom % 100) < rnd_issue_pct) begin
                    if (($urandom % 100) < rnd_repeat_pct && cur_addr[p] != '0)
                        present(p, cur_addr[p]);
                    else if (($urandom % 100) < rnd_pool_pct && rnd_pool.size() > 0)
                        present(p, rnd_pool[$urandom % rnd_pool.size()]);
                    else
                        present(p, random_addr());
                end
            end
            GEN_STREAM: begin
                if (stream_left[p] != 0) begin
                    if (stream_left[p] > 0)
                        stream_left[p]--;
                    if (stream_repeat[p])
                        present(p, stream_addr[p]);
                    else if (($urandom % 100) < stream_hit_pct && bank_of(cur_addr[p], seeds_now()) == stream_bank[p]) begin
                        present(p, cur_addr[p]);
                        cur_repeat[p] = 1'b1;
                    end else
                        present(p, addr_for(stream_bank[p], seeds_now()));
                end
            end
            default: ;
        endcase
    endfunction

    // -------------------------------------------------------------------
    // Core-domain cycle: decide, drive, then sample and check
    // -------------------------------------------------------------------

    function automatic void drive_core();
        for (int p = 0; p < 4; p++) begin
            req_valid[p] = cur_valid[p];
            if (cur_valid[p]) begin
                req_addr[p] = cur_addr[p];
                req_id[p]   = cur_key[p][19:12];
                req_tag[p]  = cur_key[p][11:0];
            end else if (req_junk) begin
                req_addr[p] = random_addr();
                req_id[p]   = 8'($urandom);
                req_tag[p]  = 12'($urandom);
            end
            rsp_ready[p] = nxt_ready[p];
        end
        rtr_req_credit = nxt_rd_credit;
        rtr_rsp_valid  = nxt_rsp_valid;
        if (nxt_rsp_valid || !rsp_junk) begin
            rtr_rsp_tag  = nxt_rsp_tag;
            rtr_rsp_echo = nxt_rsp_echo;
            rtr_rsp_data = nxt_rsp_data;
        end else begin
            rtr_rsp_tag  = 12'($urandom);
            rtr_rsp_echo = 28'($urandom);
            rtr_rsp_data = {$urandom, $urandom};
        end
    endfunction

    function automatic void core_reset_seen();
        core_epoch++;
        core_assert_cyc = cyc;
        foreach (key_index[index])
            reqs[key_index[index]].state = REQ_VOID;
        key_index.delete();
        addr_waiting.delete();
        last_delivered.delete();
        for (int e = 0; e < 512; e++) begin
            gen_last[e]   = -1;
            entry_read[e] = -1;
        end
        counts = '{default: 0};
        counts.epoch = core_epoch;
        discarded     = 0;
        pending_count = 0;
        fenced_count  = 0;
        for (int p = 0; p < 4; p++) begin
            taken_port[p]     = 0;
            delivered_port[p] = 0;
            rsp_hold_prev[p]  = 1'b0;
            fence_marked[p]   = !port_enable[p];
            fence_settled[p]  = 1'b0;
            relaxed_rsp[p]    = !port_enable[p];
        end
        eng_credits        = 0;
        config_since_reset = 1'b0;
    endfunction

    function automatic void core_release_seen();
        core_release_cyc = cyc;
        credit_first  = -1;
        credit_last   = -1;
        credit_pulses = 0;
    endfunction

    function automatic void take(int p);
        int     n = req_count++;
        longint index = {p, 20'(cur_key[p])};
        req_rec_t r;
        if (fence_marked[p] && port_enable[p]) begin
            resolve_fenced(p);
            fence_marked[p] = 1'b0;
            relaxed_rsp[p]  = 1'b0;
        end
        if (cyc - core_release_cyc < QUIET_CYCLES)
            fail($sformatf("port %0d took a request %0d cycles after the core reset, in the quiet time", p, cyc - core_release_cyc));
        if (fence_settled[p] && !port_enable[p])
            fail($sformatf("port %0d took a request while fenced", p));
        r.port      = p;
        r.addr      = cur_addr[p];
        r.key       = cur_key[p];
        r.take      = cyc;
        r.epoch     = core_epoch;
        r.state     = fence_marked[p] ? REQ_FENCED : REQ_PENDING;
        r.served    = -1;
        r.delivered = -1;
        reqs[n] = r;
        if (r.state == REQ_FENCED)
            fenced_count++;
        else
            pending_count++;
        key_index[index] = n;
        addr_waiting[longint'(r.addr)].push_back(n);
        counts.taken++;
        taken_port[p]++;
        last_take[p] = cyc;
        if (fairness_on && !cur_repeat[p]) begin
            int t = bank_of(r.addr, seeds_now()) >> 2;
            fair_t f;
            f.addr      = r.addr;
            f.bank      = bank_of(r.addr, seeds_now());
            f.overtaken = 0;
            f.passed    = '0;
            fair_wait[t].push_back(f);
            fill_addrs[t].push_back(r.addr);
        end
        if (log_takes)
            take_log[p].push_back(cyc);
        if (measure_from >= 0 && cyc >= measure_from && cyc < measure_to)
            m_taken++;
        cur_valid[p] = 1'b0;
    endfunction

    // The response that served request n on port p. With toggling data every
    // response carries one of two words, so the bench takes the earliest
    // response for the address with that word that the order on the port
    // still allows.
    function automatic bit serving_response(int p, int n, output int unsigned k);
        req_rec_t r = reqs[n];
        longint   a = r.addr;
        longint   order_index = {p, r.addr};
        int       floor = -1;
        int       fallback = -1;
        int       candidates [$];
        if (!toggle_data)
            return response_number(rsp_data[p], r.addr, k) && rsps.exists(int'(k));
        if (!addr_responses.exists(a))
            return 1'b0;
        candidates = addr_responses[a];
        if (last_delivered.exists(order_index) && last_delivered[order_index] < n)
            floor = reqs[last_delivered[order_index]].served;
        foreach (candidates[i]) begin
            int m = candidates[i];
            if (rsps[m].data != rsp_data[p])
                continue;
            if (fallback < 0)
                fallback = m;
            if (rsps[m].kind == RSP_GOOD && rsps[m].epoch == r.epoch && cyc >= rsps[m].pin + RESPONSE_LATENCY && m >= floor) begin
                k = m;
                return 1'b1;
            end
        end
        k = fallback;
        return fallback >= 0;
    endfunction

    function automatic void deliver(int p);
        longint      index = {p, rsp_id[p], rsp_tag[p]};
        int          n;
        int unsigned k;
        req_rec_t    r;
        if (!key_index.exists(index)) begin
            fail($sformatf("port %0d delivered id %02h tag %03h, which no outstanding request of the port has", p, rsp_id[p], rsp_tag[p]));
            counts.delivered++;
            delivered_port[p]++;
            return;
        end
        n = key_index[index];
        r = reqs[n];
        if (!serving_response(p, n, k)) begin
            fail($sformatf("port %0d request %0d (address %013h) got data %016h, which no router response for that address carried", p, n, r.addr, rsp_data[p]));
        end else begin
            rsp_rec_t s = rsps[int'(k)];
            longint   order_index = {p, r.addr};
            if (s.kind != RSP_GOOD)
                fail($sformatf("port %0d request %0d was served by response %0d, which the engine must drop", p, n, k));
            if (s.addr != r.addr)
                fail($sformatf("port %0d request %0d served by response %0d of another address", p, n, k));
            if (s.epoch != r.epoch)
                fail($sformatf("port %0d request %0d served by response %0d from across a core reset", p, n, k));
            if (cyc < s.pin + RESPONSE_LATENCY)
                fail($sformatf("port %0d delivered response %0d after %0d cycles, below the fixed latency", p, k, cyc - s.pin));
            if (!bank_allowed(r.addr, tag_bank(s.tag), r.take, cyc))
                fail($sformatf("port %0d request %0d served by response %0d of tile/bank %0d, not the bank of its address", p, n, k, tag_bank(s.tag)));
            if (last_delivered.exists(order_index)) begin
                int       m = last_delivered[order_index];
                req_rec_t q = reqs[m];
                if (windows_in(q.take < r.take ? q.take : r.take, cyc) == 1) begin
                    if (n < m && int'(k) == q.served)
                        fail($sformatf("port %0d: waiters of response %0d delivered out of request order (%0d after %0d)", p, k, n, m));
                    else if (n < m && int'(k) > q.served)
                        fail($sformatf("port %0d: request %0d served by a later response (%0d) than the younger request %0d (%0d)", p, n, k, m, q.served));
                    else if (n > m && int'(k) < q.served)
                        fail($sformatf("port %0d: request %0d served by an older response (%0d) than the older request %0d (%0d)", p, n, k, m, q.served));
                end
            end
            last_delivered[order_index] = n;
            if (rsps[int'(k)].waiters == 0)
                rsps[int'(k)].first_delivery = cyc;
            rsps[int'(k)].waiters++;
            rsps[int'(k)].last_delivery = cyc;
            reqs[n].served = int'(k);
        end
        if (r.state == REQ_FENCED)
            fenced_count--;
        else
            pending_count--;
        reqs[n].state     = REQ_DONE;
        reqs[n].delivered = cyc;
        retire(n);
        counts.delivered++;
        delivered_port[p]++;
    endfunction

    function automatic longint latency_draw();
        if (lat_max <= lat_min)
            return lat_min;
        return lat_min + ($urandom % (lat_max - lat_min + 1));
    endfunction

    function automatic void read_seen();
        logic [51:0] a = rtr_req_addr;
        logic [11:0] t = rtr_req_tag;
        longint      la = a;
        read_rec_t   rd;
        int          e = tag_entry(t);
        bit          resend = 1'b0;
        if (eng_credits <= 0)
            fail($sformatf("read of %013h sent without a read credit", a));
        else
            eng_credits--;
        counts.reads++;
        last_read_cyc = cyc;

        // Same tag as the entry's last read: a read sent again, which is legal
        // only once the router can no longer answer the earlier one
        if (gen_last[e] >= 0 && tag_generation(t) == 3'(gen_last[e]) && entry_read[e] >= 0) begin
            int prior = entry_read[e];
            resend = 1'b1;
            if (reads[prior].addr != a)
                fail($sformatf("read tag %03h of %013h repeats the tag of the entry's read of %013h", t, a, reads[prior].addr));
            else if (reads[prior].answered)
                fail($sformatf("read of %013h sent again with tag %03h after the router answered it in cycle %0d", a, t, reads[prior].answered_at));
            else if (cyc - reads[prior].sent <= RSP_LIFETIME)
                fail($sformatf("read of %013h sent again with tag %03h only %0d cycles after the earlier read, within its lifetime", a, t, cyc - reads[prior].sent));
            counts.resends++;
        end
        if (measure_from >= 0 && cyc >= measure_from && cyc < measure_to)
            m_reads++;
        if (!addr_waiting.exists(la)) begin
            fail($sformatf("read of %013h (tag %03h), an address that no request is waiting on", a, t));
        end else begin
            longint oldest = reqs[addr_waiting[la][0]].take;
            if (cyc - oldest < READ_LATENCY)
                fail($sformatf("read of %013h only %0d cycles after its request", a, cyc - oldest));
            if (!bank_allowed(a, tag_bank(t), oldest, cyc))
                fail($sformatf("read of %013h from tile %0d bank %0d; the seeds give tile %0d bank %0d", a, t[8:6], t[5:4], bank_of(a, seeds_now()) >> 2, bank_of(a, seeds_now()) & 3));
        end
        foreach (rtr_queue[i]) begin
            read_rec_t q = reads[rtr_queue[i]];
            if (q.epoch == core_epoch) begin
                if (tag_entry(q.tag) == tag_entry(t))
                    fail($sformatf("read tag %03h reuses entry %03h whose read (tag %03h) is unanswered", t, tag_entry(t), q.tag));
                if (q.addr == a && tag_bank(q.tag) == tag_bank(t))
                    fail($sformatf("second read of %013h to one bank while the first is unanswered", a));
            end
        end
        if (fairness_on) begin
            int tile = t[8:6];
            int found = -1;
            foreach (fair_wait[tile][i])
                if (fair_wait[tile][i].addr == a) begin
                    found = i;
                    break;
                end
            if (found >= 0) begin
                for (int i = 0; i < found; i++) begin
                    fair_wait[tile][i].overtaken++;
                    if (fair_wait[tile][i].overtaken > fair_worst)
                        fair_worst = fair_wait[tile][i].overtaken;
                    if (fair_wait[tile][i].overtaken == 4 * (entries_seen > 8 ? entries_seen : 8) + 8)
                        fail($sformatf("tile %0d: the read of %013h was overtaken by %0d entries allocated after it", tile, fair_wait[tile][i].addr, fair_wait[tile][i].overtaken));
                    if (fair_wait[tile][i].bank == tag_bank(t)) begin
                        if (fair_wait[tile][i].passed[t[3:0]])
                            fail($sformatf("tile %0d bank %0d: entry %0d read twice while the read of %013h waited", tile, t[5:4], t[3:0], fair_wait[tile][i].addr));
                        fair_wait[tile][i].passed[t[3:0]] = 1'b1;
                    end
                end
                fair_wait[tile].delete(found);
            end
        end
        if (int'(t[3:0]) + 1 > entries_seen)
            entries_seen = int'(t[3:0]) + 1;
        if (fairness_on)
            entries_used[t[8:4]][t[3:0]] = 1'b1;
        if (!resend && gen_last[e] >= 0 && tag_generation(t) != 3'(gen_last[e] + 1))
            fail($sformatf("entry %03h allocated with generation %0d after %0d", e, tag_generation(t), gen_last[e]));
        gen_last[e]   = tag_generation(t);
        entry_read[e] = read_count;
        rd.addr        = a;
        rd.tag         = t;
        rd.sent        = cyc;
        rd.due         = hold_addr.exists(la) ? HELD : cyc + latency_draw();
        rd.epoch       = core_epoch;
        rd.answered    = 1'b0;
        rd.answered_at = -1;
        rd.response    = -1;
        rd.late        = 1'b0;
        rd.discarded   = 1'b0;
        rd.resend      = resend;
        reads[read_count] = rd;
        if (rtr_up) begin
            rtr_queue.push_back(read_count);
            rtr_granted--;
            if (rd_return > 0)
                rd_return_due.push_back(cyc + rd_return);
        end
        read_count++;
    endfunction

    function automatic void rsp_credit_seen();
        if (!rtr_up) begin
            if (core_release_cyc > rtr_assert_cyc)
                fail("a response credit reached the router while it was still in reset");
        end else begin
            rtr_rsp_credits++;
            if (rtr_rsp_credits > RSP_CREDITS)
                fail($sformatf("the router holds %0d response credits, more than the buffer", rtr_rsp_credits));
        end
        if (credit_first < 0) begin
            credit_first = cyc;
            if (cyc - core_release_cyc < CREDIT_DELAY)
                fail($sformatf("first response credit %0d cycles after the core reset, before CREDIT_DELAY", cyc - core_release_cyc));
            if (cyc - core_release_cyc > CREDIT_DELAY + 8)
                fail($sformatf("first response credit only %0d cycles after the core reset", cyc - core_release_cyc));
        end else if (credit_pulses < RSP_CREDITS && cyc != credit_last + 1) begin
            fail($sformatf("initial response credits not one a cycle (pulse %0d)", credit_pulses + 1));
        end
        credit_pulses++;
        credit_last = cyc;
    endfunction

    function automatic bit measuring();
        return measure_from >= 0 && cyc >= measure_from && cyc < measure_to;
    endfunction

    function automatic void count_toggles(logic [63:0] changed, inout int least, inout longint sum, inout longint pairs);
        int bits = $countones(changed);
        if (bits < least)
            least = bits;
        sum += bits;
        pairs++;
    endfunction

    longint last_sample_ps  = 0;
    longint last_sample_cyc = 0;

    function automatic longint now_ps();
        real now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    // Number of the first core sample after a time (in ps)
    function automatic longint first_sample_after(longint t_ps);
        if (t_ps < last_sample_ps)
            return last_sample_cyc;
        return last_sample_cyc + 1 + (t_ps - last_sample_ps) / core_period_ps;
    endfunction

    // Samples fall on falling edges, so rising edges are core_low_ps later
    function automatic bit near_clock_edge(longint t_ps);
        longint phase = (t_ps - last_sample_ps) % core_period_ps;
        if (phase < 0)
            phase += core_period_ps;
        return phase < 3 || phase > core_period_ps - 3 || (phase > core_low_ps - 3 && phase < core_low_ps + 3);
    endfunction

    // Rising edges of core_clk from the assertion of core_rst_n up to the one at t_ps
    function automatic longint reset_edge_number(longint t_ps);
        return (t_ps - longint'(core_rst_change * 1000.0)) / core_period_ps + 1;
    endfunction

    function automatic void check_reset_outputs(string at);
        if (req_ready != 4'h0)
            fail($sformatf("request ready %b at %s", req_ready, at));
        if (rsp_valid != 4'h0)
            fail($sformatf("response valid %b at %s", rsp_valid, at));
        if (rtr_req_valid)
            fail($sformatf("read sent at %s", at));
        if (rtr_rsp_credit)
            fail($sformatf("response credit granted at %s", at));
    endfunction

    function automatic void sample_core();
        bit up = core_rst_n;
        bit judge_reset;
        longint since;

        if (!up && engine_up) begin
            engine_up = 1'b0;
            core_reset_seen();
        end else if (up && !engine_up) begin
            engine_up = 1'b1;
            core_release_seen();
        end
        if (!judging && !up && cyc >= core_assert_cyc + 3)
            judging = 1'b1;
        judge_reset = judging && !up;
        since = cyc - core_release_cyc;

        // Outputs held quiet in reset, from the first edge on. The values
        // sampled here are those that the next rising edge takes.
        if (judge_reset)
            check_reset_outputs($sformatf("core_clk edge %0d of a core reset", reset_edge_number(now_ps() + core_low_ps)));

        if (up && judging) begin
            for (int p = 0; p < 4; p++) begin
                if (req_ready[p] && since < QUIET_CYCLES)
                    fail($sformatf("port %0d ready %0d cycles after core reset, in the quiet time", p, since));
                if (req_ready[p] && fence_settled[p] && !port_enable[p])
                    fail($sformatf("port %0d ready while fenced", p));
                if (cur_valid[p] && !req_ready[p]) begin
                    counts.stall_hi++;
                    if (since >= 4)
                        counts.stall_lo++;
                end
            end
            for (int p = 0; p < 4; p++)
                if (cur_valid[p] && req_ready[p])
                    take(p);
            for (int p = 0; p < 4; p++) begin
                logic [83:0] payload = {rsp_id[p], rsp_tag[p], rsp_data[p]};
                if (rsp_hold_prev[p] && !relaxed_rsp[p]) begin
                    if (!rsp_valid[p])
                        fail($sformatf("port %0d withdrew a response that was not taken", p));
                    else if (payload != rsp_prev[p])
                        fail($sformatf("port %0d changed a response that was not taken", p));
                end
                if (rsp_valid[p] && fence_settled[p] && !port_enable[p])
                    fail($sformatf("port %0d offers a response while fenced", p));
                if (rsp_valid[p] && rsp_ready[p]) begin
                    if (port_data_seen[p] && measuring())
                        count_toggles(rsp_data[p] ^ port_data_prev[p], port_toggle_min, port_toggle_sum, port_toggle_n);
                    port_data_seen[p] = 1'b1;
                    port_data_prev[p] = rsp_data[p];
                    deliver(p);
                end
                rsp_hold_prev[p] = rsp_valid[p] && !rsp_ready[p];
                rsp_prev[p] = payload;
            end
            if (rtr_req_valid)
                read_seen();
            if (rtr_rsp_credit)
                rsp_credit_seen();
            if (rtr_req_credit) begin
                eng_credits++;
                if (eng_credits > MAX_READ_CREDITS)
                    fail("router model granted more than 63 read credits");
            end
            if (rtr_rsp_valid) begin
                counts.responses++;
                if (rtr_data_seen && measuring())
                    count_toggles(rtr_rsp_data ^ rtr_data_prev, rtr_toggle_min, rtr_toggle_sum, rtr_toggle_n);
                rtr_data_seen = 1'b1;
                rtr_data_prev = rtr_rsp_data;
                if (measure_from >= 0 && cyc >= measure_from && cyc < measure_to)
                    m_responses++;
                if (nxt_rsp_number >= 0 && rsps[nxt_rsp_number].kind != RSP_GOOD)
                    counts.dropped++;
            end
        end else if (judging) begin
            if (rtr_req_credit && rtr_release_cyc > core_assert_cyc)
                fail($sformatf("router model granted a read credit to an engine in reset (router up %b, down at %0d, up at %0d, released %0d)", rtr_up, rtr_down_at, rtr_up_at, rtr_release_cyc));
            if (rtr_rsp_valid && nxt_rsp_number >= 0)
                rsps[nxt_rsp_number].kind = RSP_STALE;
        end
        if (trace && rtr_up && engine_up && eng_credits != rtr_granted)
            $display("credit views differ at %0d: engine %0d router %0d", cyc, eng_credits, rtr_granted);
        history[cyc % 1024] = counts;
        last_sample_ps  = now_ps();
        last_sample_cyc = cyc;
    endfunction

    // A mismatching response for the router to send, or -1 if none fits now
    function automatic int make_bad(bad_kind_e kind, output logic [11:0] tag, output logic [27:0] echo, output logic [51:0] addr);
        int candidates [$];
        case (kind)
            BAD_GENERATION, BAD_ECHO: begin
                foreach (rtr_queue[i])
                    if (reads[rtr_queue[i]].epoch == core_epoch)
                        candidates.push_back(rtr_queue[i]);
                if (candidates.size() == 0)
                    return -1;
                begin
                    read_rec_t q = reads[candidates[$urandom % candidates.size()]];
                    addr = q.addr;
                    tag  = q.tag;
                    echo = q.addr[27:0];
                    if (kind == BAD_GENERATION)
                        tag[11:9] = q.tag[11:9] + 3'(1 + $urandom % 7);
                    else
                        echo = echo ^ 28'(1 << ($urandom % 28));
                end
                return 1;
            end
            BAD_DUPLICATE: begin
                foreach (answered_recent[i]) begin
                    read_rec_t q = reads[answered_recent[i]];
                    if (q.epoch == core_epoch && q.answered_at < cyc && cyc - q.answered_at < 40)
                        candidates.push_back(answered_recent[i]);
                end
                if (candidates.size() == 0)
                    return -1;
                begin
                    read_rec_t q = reads[candidates[$urandom % candidates.size()]];
                    addr = q.addr;
                    tag  = q.tag;
                    echo = q.addr[27:0];
                end
                return 1;
            end
            default: begin
                addr = random_addr();
                tag  = 12'($urandom);
                echo = 28'($urandom);
                foreach (rtr_queue[i])
                    if (reads[rtr_queue[i]].tag == tag && reads[rtr_queue[i]].addr[27:0] == echo)
                        return -1;
                return 1;
            end
        endcase
    endfunction

    function automatic void send_response(logic [51:0] addr, logic [11:0] tag, logic [27:0] echo, rsp_kind_e kind, int read);
        rsp_rec_t s;
        int       k = rsp_count++;
        s.addr           = addr;
        s.tag            = tag;
        s.pin            = cyc;
        s.kind           = kind;
        s.epoch          = core_epoch;
        s.read           = read;
        s.data           = toggle_data && k > 0 ? ~last_rsp_data : response_data(addr, k);
        s.waiters        = 0;
        s.first_delivery = -1;
        s.last_delivery  = -1;
        rsps[k] = s;
        addr_responses[longint'(addr)].push_back(k);
        last_rsp_data  = s.data;
        nxt_rsp_valid  = 1'b1;
        nxt_rsp_tag    = tag;
        nxt_rsp_echo   = echo;
        nxt_rsp_data   = s.data;
        nxt_rsp_number = k;
        last_rsp_cyc   = cyc;
        rtr_rsp_credits--;
    endfunction

    function automatic void decide_router();
        int best = -1;
        int best_slot = -1;

        if (rtr_down_at >= 0 && cyc >= rtr_down_at) begin
            rtr_up          = 1'b0;
            rtr_assert_cyc  = cyc;
            rtr_rsp_credits = 0;
            rtr_granted     = 0;
            rd_return_due   = {};
            rtr_down_at     = -1;
        end
        if (rtr_up_at >= 0 && cyc >= rtr_up_at && rtr_down_at < 0) begin
            rtr_up          = 1'b1;
            rtr_release_cyc = cyc;
            rtr_up_at       = -1;
        end

        // Read credits: those used come back rd_return cycles after their read
        while (rd_return_due.size() > 0 && rd_return_due[0] <= cyc)
            void'(rd_return_due.pop_front());
        nxt_rd_credit = rtr_up && !rd_hold && (cyc - rtr_release_cyc >= CREDIT_DELAY) && rtr_granted + rd_return_due.size() < rd_cap;
        if (rtr_up && rd_pulse_at == cyc)
            nxt_rd_credit = 1'b1;
        if (nxt_rd_credit)
            rtr_granted++;

        nxt_rsp_valid  = 1'b0;
        nxt_rsp_number = -1;
        if (!rtr_up)
            return;

        // Reads past the router's lifetime are discarded unanswered
        for (int i = rtr_queue.size() - 1; i >= 0; i--) begin
            read_rec_t q = reads[rtr_queue[i]];
            if (cyc - q.sent >= RSP_LIFETIME && !q.late) begin
                if (q.epoch == core_epoch) begin
                    if (!discard_allowed)
                        fail($sformatf("read of %013h (tag %03h) reached the router's lifetime unanswered", q.addr, q.tag));
                    reads[rtr_queue[i]].discarded = 1'b1;
                    discarded_reads++;
                end
                rtr_queue.delete(i);
            end
        end

        if (rtr_rsp_credits <= 0)
            return;

        if (forged_queue.size() > 0) begin
            forged_t f = forged_queue.pop_front();
            send_response(f.addr, f.tag, f.echo, RSP_BAD, -1);
            return;
        end

        if (bad_queue.size() > 0 || (bad_pct > 0 && ($urandom % 100) < bad_pct)) begin
            logic [11:0] tag;
            logic [27:0] echo;
            logic [51:0] addr;
            bad_kind_e   kind = bad_queue.size() > 0 ? bad_queue[0] : bad_kind_e'($urandom % 4);
            if (make_bad(kind, tag, echo, addr) > 0) begin
                if (bad_queue.size() > 0)
                    void'(bad_queue.pop_front());
                send_response(addr, tag, echo, RSP_BAD, -1);
                return;
            end
        end

        foreach (rtr_queue[i]) begin
            read_rec_t q = reads[rtr_queue[i]];
            if (q.due <= cyc && (best < 0 || q.due < reads[best].due)) begin
                best = rtr_queue[i];
                best_slot = i;
            end
        end
        if (best >= 0) begin
            read_rec_t q = reads[best];
            send_response(q.addr, q.tag, q.addr[27:0], q.epoch == core_epoch ? RSP_GOOD : RSP_STALE, best);
            rtr_queue.delete(best_slot);
            reads[best].answered    = 1'b1;
            reads[best].answered_at = cyc;
            reads[best].response    = nxt_rsp_number;
            answered_recent.push_back(best);
            if (answered_recent.size() > 32)
                void'(answered_recent.pop_front());
        end
    endfunction

    function automatic void decide_core();
        decide_router();
        for (int p = 0; p < 4; p++) begin
            if (!cur_valid[p])
                next_request(p);
            case (ready_mode[p])
                READY_ALWAYS: nxt_ready[p] = 1'b1;
                READY_RANDOM: nxt_ready[p] = ($urandom % 100) < ready_pct[p];
                default:      nxt_ready[p] = 1'b0;
            endcase
        end
    endfunction

    // Clocks
    initial begin : clock_setup
        real period_ns = 0.888;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_period_ps  = $rtoi(period_ns * 1000.0 + 0.5);
        core_high_ps    = core_period_ps / 2;
        core_low_ps     = core_period_ps - core_high_ps;
        core_period_ns  = core_period_ps / 1000.0;
        clocks_running  = 1'b1;
        fork
            forever begin
                #(core_low_ps / 1000.0);
                core_clk = 1'b1;
                #(core_high_ps / 1000.0);
                core_clk = 1'b0;
            end
            begin
                #(FAB_OFFSET_PS / 1000.0);
                forever begin
                    fab_clk = 1'b1;
                    #(FAB_PERIOD_PS / 2000.0);
                    fab_clk = 1'b0;
                    #(FAB_PERIOD_PS / 2000.0);
                end
            end
        join_none
    end

    // Inputs change and outputs are sampled at the falling edge. Verilator
    // clocks a gated register after the non-blocking updates of its edge, so
    // an input driven at the rising edge would reach gated registers early.
    // The values sampled are the ones the next rising edge takes.
    initial begin : core_cycle
        wait (clocks_running);
        forever begin
            @(negedge core_clk);
            cyc++;
            decide_core();
            drive_core();
            sample_core();
            -> cyc_ev;
        end
    end

    task automatic wait_cycles(int n);
        repeat (n) @(cyc_ev);
    endtask

    // -------------------------------------------------------------------
    // AHB-Lite master
    // -------------------------------------------------------------------

    typedef struct {
        bit          ours;
        bit          write;
        logic [11:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        bit          seq;
        int          other_waits;
    } ahb_op_t;

    typedef struct {
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        int          waits;
        longint      start_cyc;
        longint      end_cyc;
        realtime     start_time;
        realtime     end_time;
    } ahb_res_t;

    bit   ahb_lock = 1'b0;
    event ahb_accept_ev;
    event ahb_done_ev;

    // Snapshot bookkeeping for counter reads
    longint snap_start = -1;
    longint snap_end   = -1;
    int     snap_epoch = -1;

    function automatic ahb_op_t op_read(logic [11:0] addr);
        ahb_op_t op = '{ours: 1'b1, write: 1'b0, addr: addr, size: 3'd2, wdata: 32'h0, seq: 1'b0, other_waits: 0};
        return op;
    endfunction

    function automatic ahb_op_t op_write(logic [11:0] addr, logic [31:0] data);
        ahb_op_t op = '{ours: 1'b1, write: 1'b1, addr: addr, size: 3'd2, wdata: data, seq: 1'b0, other_waits: 0};
        return op;
    endfunction

    function automatic void drive_address(ahb_op_t op);
        ahb_hsel   = op.ours;
        ahb_htrans = op.seq ? 2'b11 : 2'b10;
        ahb_haddr  = op.addr;
        ahb_hwrite = op.write;
        ahb_hsize  = op.size;
    endfunction

    function automatic void drive_idle();
        ahb_hsel   = 1'($urandom);
        ahb_htrans = 2'b00;
        ahb_haddr  = 12'($urandom);
        ahb_hwrite = 1'($urandom);
        ahb_hsize  = 3'($urandom);
    endfunction

    function automatic bit core_up_throughout(realtime t0, realtime t1);
        return core_rst_n && core_rst_change <= t0 - 4 * FAB_PERIOD_NS;
    endfunction

    function automatic bit core_down_throughout(realtime t0, realtime t1);
        return !core_rst_n && core_rst_change <= t0 - 4 * FAB_PERIOD_NS;
    endfunction

    function automatic counts_t counts_at(longint c, output bit known);
        known = c > cyc - 1000 && c >= 0 && history[c % 1024].epoch == core_epoch;
        return history[c % 1024];
    endfunction

    function automatic void check_range(string name, longint value, longint lo, longint hi);
        if (value < lo || value > hi)
            fail($sformatf("%s reads %0d, outside %0d to %0d", name, value, lo, hi));
    endfunction

    // Expected value of a fabric-domain register, with 1 in known
    function automatic logic [31:0] fab_value(logic [11:0] a, output bit known);
        int k;
        known = 1'b1;
        if (a == REG_ID)
            return ID_VALUE;
        if (a == REG_CONTROL)
            return 32'h0;
        if (a == REG_PORT_ENABLE)
            return {28'h0, port_enable};
        if (a >= REG_SEED_STAGE && a < REG_SEED_STAGE + 40) begin
            k = (a - REG_SEED_STAGE) / 8;
            return a[2] ? seed_high(stage_seed[k]) : seed_low(stage_seed[k]);
        end
        if (a >= REG_SEED && a < REG_SEED + 40) begin
            k = (a - REG_SEED) / 8;
            return a[2] ? seed_high(commit_seed[k]) : seed_low(commit_seed[k]);
        end
        if (a == REG_STATUS) begin
            known = 1'b0;
            return 32'h0;
        end
        return 32'h0;
    endfunction

    function automatic void check_core_read(ahb_op_t op, ahb_res_t res);
        logic [31:0] v = res.rdata;
        bit          lo_known;
        bit          hi_known;
        counts_t     lo_c;
        counts_t     hi_c;
        // A read that a core reset overlaps may return either side of it
        if (!engine_up || core_assert_cyc >= res.start_cyc - 2)
            return;
        if (op.addr == REG_CORE_STATUS) begin
            if (v[31:10] != 0)
                fail($sformatf("CORE_STATUS %08h has bits above 9 set", v));
            if (res.end_cyc < core_release_cyc + QUIET_CYCLES - 8 && !v[8])
                fail($sformatf("CORE_STATUS %08h does not show the quiet time", v));
            if (res.start_cyc > core_release_cyc + QUIET_CYCLES + 8 && v[8])
                fail($sformatf("CORE_STATUS %08h shows the quiet time after it ended", v));
            if (config_since_reset && !v[9])
                fail($sformatf("CORE_STATUS %08h does not show the configuration that arrived", v));
            return;
        end
        if (op.addr >= REG_OUTSTANDING && op.addr < REG_OUTSTANDING + 16) begin
            int p = (op.addr - REG_OUTSTANDING) / 4;
            if (v[31:10] != 0)
                fail($sformatf("OUTSTANDING[%0d] %08h has bits above 9 set", p, v));
            if (v > taken_port[p] - delivered_port[p])
                fail($sformatf("OUTSTANDING[%0d] reads %0d, more than the %0d taken and not delivered", p, v, taken_port[p] - delivered_port[p]));
            return;
        end
        if (op.addr >= REG_REQUESTS && op.addr <= REG_DISCARDED) begin
            if (op.addr == REG_REQUESTS) begin
                snap_start = res.start_cyc;
                snap_end   = res.end_cyc;
                snap_epoch = core_epoch;
            end
            if (snap_epoch != core_epoch)
                return;
            lo_c = counts_at(snap_start - 16, lo_known);
            hi_c = counts_at(snap_end, hi_known);
            if (!hi_known)
                return;
            if (!lo_known)
                lo_c = '{default: 0};
            case (op.addr)
                REG_REQUESTS:    check_range("REQUESTS", v, lo_c.taken, hi_c.taken);
                REG_MERGES:      check_range("MERGES", v, 0, hi_c.taken);
                REG_ALLOCATIONS: check_range("ALLOCATIONS", v, lo_c.reads - lo_c.resends, hi_c.taken);
                REG_READS:       check_range("READS", v, lo_c.reads, hi_c.reads);
                REG_RESPONSES:   check_range("RESPONSES", v, lo_c.responses, hi_c.responses);
                REG_WAITERS:     check_range("WAITERS_DELIVERED", v, lo_c.delivered, hi_c.delivered);
                REG_STALLS:      check_range("STALL_CYCLES", v, lo_c.stall_lo, hi_c.stall_hi);
                REG_DROPPED:     check_range("DROPPED_RESPONSES", v, 0, hi_c.dropped);
                REG_DISCARDED:   check_range("DISCARDED_WAITERS", v, 0, discarded + fenced_count);
                default: if (v != 0)
                    fail($sformatf("unused core register %03h reads %08h", op.addr, v));
            endcase
            return;
        end
        if (v != 0)
            fail($sformatf("unused core-domain address %03h reads %08h", op.addr, v));
    endfunction

    // Checks and mirror updates when a transfer completes
    function automatic void ahb_complete(ahb_op_t op, ahb_res_t res);
        bit bad_form = op.size != 3'd2 || op.addr[1:0] != 2'b00;
        bit core_reg = op.addr >= 12'h100;
        bit must_error = bad_form || (core_reg && core_down_throughout(res.start_time, res.end_time));
        bit may_error  = must_error || (core_reg && !core_up_throughout(res.start_time, res.end_time));
        if (res.error && !may_error)
            fail($sformatf("AHB %s of %03h ended with ERROR", op.write ? "write" : "read", op.addr));
        if (!res.error && must_error)
            fail($sformatf("AHB %s of %03h (size %0d) did not end with ERROR", op.write ? "write" : "read", op.addr, op.size));
        if (!core_reg && res.waits != 0)
            fail($sformatf("AHB access to fabric register %03h took %0d wait states", op.addr, res.waits));
        if (res.error || !mirror_on)
            return;
        if (op.write) begin
            if (op.addr == REG_CONTROL && op.wdata[0]) begin
                for (int k = 0; k < 5; k++)
                    commit_seed[k] = stage_seed[k];
                open_window(committed_seeds());
            end else if (op.addr == REG_PORT_ENABLE) begin
                set_port_enable(op.wdata[3:0]);
            end else if (op.addr >= REG_SEED_STAGE && op.addr < REG_SEED_STAGE + 40) begin
                int k = (op.addr - REG_SEED_STAGE) / 8;
                if (op.addr[2])
                    stage_seed[k][51:32] = op.wdata[19:0];
                else
                    stage_seed[k][31:0] = op.wdata;
            end
            return;
        end
        if (core_reg) begin
            check_core_read(op, res);
        end else if (op.addr == REG_STATUS) begin
            if (res.rdata[31:2] != 0)
                fail($sformatf("STATUS %08h has unused bits set", res.rdata));
            if (core_down_throughout(res.start_time, res.end_time) && !res.rdata[1])
                fail("STATUS does not show CORE_DOWN during core reset");
            if (core_up_throughout(res.start_time, res.end_time) && res.rdata[1])
                fail("STATUS shows CORE_DOWN while the core domain runs");
            if (!res.rdata[0] && core_up_throughout(res.start_time, res.end_time))
                config_settled(res.start_cyc);
        end else begin
            bit known;
            logic [31:0] expect_value = fab_value(op.addr, known);
            if (known && res.rdata != expect_value)
                fail($sformatf("register %03h reads %08h, expected %08h", op.addr, res.rdata, expect_value));
        end
    endfunction

    // The master runs each list of transfers back to back with AHB-Lite
    // pipelining. It is one process that the runs hand their lists to, which
    // keeps the simulator from copying the bus cycle into every caller.
    ahb_op_t  job_ops [$];
    ahb_res_t job_res [$];
    bit       job_go = 1'b0;

    function automatic void ahb_drive_cycle(ahb_op_t ops [$], int a, int d, int phase_cycles);
        if (a < ops.size())
            drive_address(ops[a]);
        else
            drive_idle();
        if (d >= 0) begin
            ahb_hwdata  = ops[d].write ? ops[d].wdata : $urandom;
            other_phase = !ops[d].ours;
            other_ready = ops[d].ours || phase_cycles >= ops[d].other_waits;
        end else begin
            other_phase = 1'b0;
            other_ready = 1'b1;
        end
    endfunction

    task automatic ahb_execute(input ahb_op_t ops [$], output ahb_res_t res [$]);
        int n = ops.size();
        int a = 0;
        int d = -1;
        int phase_cycles = 0;
        bit error_first  = 1'b0;
        ahb_res_t blank = '{rdata: 0, error: 0, aborted: 0, waits: 0, start_cyc: 0, end_cyc: 0, start_time: 0, end_time: 0};
        res = {};
        for (int i = 0; i < n; i++)
            res.push_back(blank);
        @(negedge fab_clk);
        while (a < n || d >= 0) begin
            bit bus_ready;
            ahb_drive_cycle(ops, a, d, phase_cycles);
            if (!fab_rst_n) begin
                for (int i = (d >= 0 ? d : a); i < n; i++)
                    res[i].aborted = 1'b1;
                ahb_htrans  = 2'b00;
                ahb_hsel    = 1'b0;
                other_phase = 1'b0;
                break;
            end
            if (d >= 0 && ops[d].ours) begin
                if (!ahb_hreadyout && !ahb_hresp) begin
                    res[d].waits++;
                    if (res[d].waits > 60)
                        fail($sformatf("AHB access to %03h waits for more than 60 cycles", ops[d].addr));
                end else if (!ahb_hreadyout && ahb_hresp) begin
                    if (error_first)
                        fail("AHB ERROR first cycle repeated");
                    error_first = 1'b1;
                end else if (ahb_hresp && !error_first) begin
                    fail($sformatf("AHB ERROR on %03h without its first cycle", ops[d].addr));
                end else if (!ahb_hresp && error_first) begin
                    fail($sformatf("AHB ERROR on %03h turned into OKAY", ops[d].addr));
                end
            end else if (fab_judging && fab_rst_n && (!ahb_hreadyout || ahb_hresp)) begin
                fail($sformatf("AHB slave shows ready %b resp %b with no transfer of its own", ahb_hreadyout, ahb_hresp));
            end
            bus_ready = (d >= 0 && !ops[d].ours) ? (phase_cycles >= ops[d].other_waits) : ahb_hreadyout;
            if (bus_ready) begin
                if (d >= 0) begin
                    res[d].rdata    = ahb_hrdata;
                    res[d].error    = ops[d].ours && ahb_hresp;
                    res[d].end_cyc  = cyc;
                    res[d].end_time = $realtime;
                    if (ops[d].ours)
                        ahb_complete(ops[d], res[d]);
                    -> ahb_done_ev;
                end
                d = -1;
                error_first  = 1'b0;
                phase_cycles = 0;
                if (a < n) begin
                    d = a;
                    res[d].start_cyc  = cyc;
                    res[d].start_time = $realtime;
                    a++;
                    -> ahb_accept_ev;
                end
            end else begin
                phase_cycles++;
            end
            @(negedge fab_clk);
        end
        drive_idle();
        other_phase = 1'b0;
        other_ready = 1'b1;
    endtask

    initial begin : ahb_master
        forever begin
            wait (job_go);
            ahb_execute(job_ops, job_res);
            job_go = 1'b0;
        end
    end

    task automatic ahb_run(input ahb_op_t ops [$], output ahb_res_t res [$]);
        while (ahb_lock)
            @(posedge fab_clk);
        ahb_lock = 1'b1;
        job_ops = ops;
        job_go  = 1'b1;
        wait (!job_go);
        res = job_res;
        ahb_lock = 1'b0;
    endtask

    task automatic ahb_one(input ahb_op_t op, output ahb_res_t res);
        ahb_op_t  ops [$];
        ahb_res_t all [$];
        ops.push_back(op);
        ahb_run(ops, all);
        res = all[0];
    endtask

    task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
        ahb_res_t res;
        ahb_one(op_write(addr, data), res);
    endtask

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
        ahb_res_t res;
        ahb_one(op_read(addr), res);
        data = res.rdata;
    endtask

    task automatic wait_settled(int limit = 300);
        logic [31:0] v;
        for (int i = 0; i < limit; i++) begin
            ahb_res_t res;
            ahb_one(op_read(REG_STATUS), res);
            if (!res.error && !res.rdata[0] && core_up_throughout(res.start_time, res.end_time))
                return;
        end
        fail("COMMIT_BUSY did not clear");
    endtask

    task automatic write_stage(seeds_t seeds);
        ahb_op_t  ops [$];
        ahb_res_t all [$];
        for (int k = 0; k < 5; k++) begin
            ops.push_back(op_write(REG_SEED_STAGE + 8 * k, seeds[k][31:0]));
            ops.push_back(op_write(REG_SEED_STAGE + 8 * k + 4, {12'($urandom), seeds[k][51:32]}));
        end
        ahb_run(ops, all);
    endtask

    task automatic commit_seeds(seeds_t seeds);
        write_stage(seeds);
        ahb_write(REG_CONTROL, 32'h1);
    endtask

    // Random seeds whose 52 columns span all five hash bits over GF(2)
    function automatic seeds_t random_seeds();
        seeds_t seeds;
        forever begin
            logic [4:0] basis [5];
            int rank = 0;
            for (int k = 0; k < 5; k++) begin
                seeds[k] = random_addr();
                basis[k] = '0;
            end
            for (int i = 0; i < 52; i++) begin
                logic [4:0] column;
                for (int k = 0; k < 5; k++)
                    column[k] = seeds[k][i];
                for (int b = 4; b >= 0; b--) begin
                    if (column[b]) begin
                        if (basis[b] == 0) begin
                            basis[b] = column;
                            rank++;
                            break;
                        end
                        column = column ^ basis[b];
                    end
                end
            end
            if (rank == 5)
                return seeds;
        end
    endfunction

    // Read the nine counters (REQUESTS first, for the snapshot)
    logic [31:0] counter_value [9];

    task automatic read_counters_body();
        logic [31:0] value [9];
        ahb_op_t  ops [$];
        ahb_res_t all [$];
        for (int i = 0; i < 9; i++)
            ops.push_back(op_read(REG_REQUESTS + 4 * i));
        ahb_run(ops, all);
        for (int i = 0; i < 9; i++)
            value[i] = all[i].rdata;
        if (!all[0].error && !all[1].error && !all[2].error && !all[3].error) begin
            if (value[1] + value[2] > value[0])
                fail($sformatf("MERGES %0d and ALLOCATIONS %0d exceed REQUESTS %0d in one snapshot", value[1], value[2], value[0]));
            if (value[0] - (value[1] + value[2]) > 16)
                fail($sformatf("REQUESTS %0d runs %0d ahead of MERGES and ALLOCATIONS in one snapshot", value[0], value[0] - value[1] - value[2]));
            if (value[3] > value[2] + 32'(counts.resends))
                fail($sformatf("READS %0d exceed ALLOCATIONS %0d and %0d reads sent again in one snapshot", value[3], value[2], counts.resends));
            if (value[5] + value[8] > value[0])
                fail("WAITERS_DELIVERED and DISCARDED_WAITERS exceed REQUESTS in one snapshot");
            if (value[7] > value[4])
                fail("DROPPED_RESPONSES exceed RESPONSES in one snapshot");
        end
        counter_value = value;
    endtask

    // -------------------------------------------------------------------
    // Fabric-domain monitor
    // -------------------------------------------------------------------

    initial begin : fab_monitor
        wait (clocks_running);
        forever begin
            @(posedge fab_clk);
            fab_cyc++;
            @(negedge fab_clk);
            if (trace)
                $display("ahb %0t rst %b sel %b trans %b addr %03h write %b size %0d wdata %08h | ready %b readyout %b resp %b rdata %08h",
                         $realtime, fab_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata);
            if (!fab_rst_n) begin
                fab_reset_edges++;
                if (fab_reset_edges >= 3)
                    fab_judging = 1'b1;
                if (fab_judging && fab_reset_edges >= 2 && (!ahb_hreadyout || ahb_hresp))
                    fail($sformatf("AHB slave shows ready %b resp %b during fabric reset", ahb_hreadyout, ahb_hresp));
            end else begin
                fab_reset_edges = 0;
            end
        end
    end

    // -------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------

    function automatic real min_reset_ns();
        real core_part = 16.0 * core_period_ps / 1000.0;
        real fab_part  = 5.0 * FAB_PERIOD_NS;
        return core_part > fab_part ? core_part : fab_part;
    endfunction

    function automatic void set_core_reset(bit value);
        core_rst_n      = value;
        core_rst_change = $realtime;
    endfunction

    function automatic void set_fab_reset(bit value);
        fab_rst_n = value;
        if (value)
            fab_release_edge = fab_cyc;
    endfunction

    // Core reset with the router endpoint's reset skewed by skew cycles
    // (positive: the router follows the engine). Unless now is set, the
    // assertion lands at a random point of a later core cycle, early enough
    // for a router that leads, or at phase eighths of the cycle after its
    // rising edge, plus a sixteenth. with_fab asserts the fabric reset too.
    longint core_release_planned_ps = 0;

    task automatic core_reset_body(real length_ns, int skew, bit with_fab, bit now, int phase);
        longint assert_ps;
        longint release_ps;
        longint length_ps = longint'(length_ns * 1000.0);
        longint first_low;
        longint first_high;
        longint first_edge_ps;
        if (now) begin
            assert_ps = now_ps();
        end else begin
            longint lead = 1;
            @(cyc_ev);
            if (skew < 0)
                lead = 2 - skew;
            if (phase >= 0)
                assert_ps = now_ps() + (lead - 1) * core_period_ps + core_low_ps + (2 * phase + 1) * core_period_ps / 16;
            else
                assert_ps = now_ps() + lead * core_period_ps + 50 + longint'($urandom) % (core_period_ps - 100);
        end
        // Keep both edges of the reset off the clock edges
        if (near_clock_edge(assert_ps))
            assert_ps += 7;
        release_ps = assert_ps + length_ps;
        if (near_clock_edge(release_ps))
            release_ps += 7;
        first_low  = first_sample_after(assert_ps);
        first_high = first_sample_after(release_ps);
        rtr_down_at = first_low + skew;
        rtr_up_at   = first_high + skew;
        if (rtr_down_at <= cyc + 1)
            rtr_down_at = cyc + 1;
        core_release_planned_ps = release_ps;
        if (trace)
            $display("core reset planned at cycle %0d: low from sample %0d, high from %0d, router %0d to %0d, assert %0d release %0d last sample %0d ps %0d",
                     cyc, first_low, first_high, rtr_down_at, rtr_up_at, assert_ps, release_ps, last_sample_cyc, last_sample_ps);
        -> core_reset_planned_ev;
        #((assert_ps - now_ps()) / 1000.0);
        set_core_reset(1'b0);
        if (with_fab) begin
            set_fab_reset(1'b0);
            model_fab_reset();
        end

        // An assertion after the last sample reaches the next rising edge
        // unseen, so the outputs are read just before that edge
        first_edge_ps = ((assert_ps - core_low_ps) / core_period_ps + 1) * core_period_ps + core_low_ps;
        #((first_edge_ps - 2 - now_ps()) / 1000.0);
        if (judging && !core_rst_n && last_sample_ps < assert_ps)
            check_reset_outputs("core_clk edge 1 of a core reset");

        #((release_ps - now_ps()) / 1000.0);
        set_core_reset(1'b1);
        if (with_fab)
            set_fab_reset(1'b1);
    endtask

    task automatic fab_reset(real length_ns);
        set_fab_reset(1'b0);
        model_fab_reset();
        #(length_ns);
        set_fab_reset(1'b1);
    endtask

    // Wait until the fabric slave has passed its reset synchronizer
    task automatic wait_fab_edges_after_release(int edges);
        while (fab_cyc - fab_release_edge < edges)
            @(negedge fab_clk);
    endtask

    task automatic wait_quiet_end();
        while (!engine_up || cyc < core_release_cyc + QUIET_CYCLES + 4)
            @(cyc_ev);
    endtask

    // -------------------------------------------------------------------
    // Common steps of the runs
    // -------------------------------------------------------------------

    task automatic power_on();
        seed_window_t w;
        w.seeds = reset_seeds();
        w.first_cyc  = 0;
        w.last_cyc = -1;
        seed_windows.push_back(w);
        for (int k = 0; k < 5; k++) begin
            stage_seed[k]  = reset_seeds()[k];
            commit_seed[k] = reset_seeds()[k];
        end
        for (int e = 0; e < 512; e++) begin
            gen_last[e]   = -1;
            entry_read[e] = -1;
        end
        for (int p = 0; p < 4; p++) begin
            port_data_seen[p] = 1'b0;
            port_data_prev[p] = '0;
            fence_marked[p]  = 1'b0;
            fence_settled[p] = 1'b0;
            relaxed_rsp[p]   = 1'b0;
            cur_valid[p]     = 1'b0;
            cur_addr[p]      = '0;
            key_seq[p]       = $urandom % 1000;
            nxt_ready[p]     = 1'b1;
            last_take[p]     = 0;
        end
        counts = '{default: 0};
        for (int i = 0; i < 1024; i++)
            history[i] = counts;
        rtr_down_at = -1;
        rtr_up_at   = -1;
        wait (cyc >= 24);
        @(cyc_ev);
        #(core_period_ns / 4.0);
        set_fab_reset(1'b1);
        #(0.31);
        rtr_up_at = cyc + 1;
        set_core_reset(1'b1);
        wait_fab_edges_after_release(3);
        wait_settled();
    endtask

    task automatic stop_traffic();
        for (int p = 0; p < 4; p++)
            gen_mode[p] = GEN_NONE;
    endtask

    function automatic int current_reads_pending();
        int n = 0;
        foreach (rtr_queue[i])
            if (reads[rtr_queue[i]].epoch == core_epoch)
                n++;
        return n;
    endfunction

    task automatic drain_body();
        longint limit = cyc + drain_timeout;
        stop_traffic();
        all_ready();
        while (cyc < limit) begin
            bit idle = 1'b1;
            for (int p = 0; p < 4; p++)
                if (plan_q[p].size() > 0 || cur_valid[p])
                    idle = 1'b0;
            if (idle && pending_count == 0 && current_reads_pending() == 0)
                break;
            @(cyc_ev);
        end
        if (cyc >= limit) begin
            int shown = 0;
            fail($sformatf("engine did not drain: %0d accepted requests unanswered after %0d cycles, %0d reads unanswered by the router, %0d reads discarded at their lifetime",
                           pending_count, drain_timeout, current_reads_pending(), discarded_reads));
            foreach (key_index[index]) begin
                int n = key_index[index];
                if (reqs[n].state == REQ_PENDING && shown < 3) begin
                    note($sformatf("outstanding: request %0d port %0d address %013h taken %0d", n, reqs[n].port, reqs[n].addr, reqs[n].take));
                    shown++;
                end
            end
        end
        wait_cycles(24);
        for (int p = 0; p < 4; p++)
            resolve_fenced(p);
    endtask

    // Counters and status against the bench once everything has drained
    task automatic check_counters_body();
        logic [31:0] value [9];
        logic [31:0] v;
        read_counters(value);
        if (value[0] != 32'(counts.taken))
            fail($sformatf("REQUESTS %0d, bench took %0d", value[0], counts.taken));
        if (value[2] != 32'(counts.reads - counts.resends))
            fail($sformatf("ALLOCATIONS %0d, bench saw %0d reads, %0d of them sent again", value[2], counts.reads, counts.resends));
        if (value[1] != 32'(counts.taken - counts.reads + counts.resends))
            fail($sformatf("MERGES %0d, expected %0d", value[1], counts.taken - counts.reads + counts.resends));
        if (value[3] != 32'(counts.reads))
            fail($sformatf("READS %0d, bench saw %0d", value[3], counts.reads));
        if (value[4] != 32'(counts.responses))
            fail($sformatf("RESPONSES %0d, bench sent %0d", value[4], counts.responses));
        if (value[5] != 32'(counts.delivered))
            fail($sformatf("WAITERS_DELIVERED %0d, bench took %0d", value[5], counts.delivered));
        if (value[6] < 32'(counts.stall_lo) || value[6] > 32'(counts.stall_hi))
            fail($sformatf("STALL_CYCLES %0d, bench counted %0d to %0d", value[6], counts.stall_lo, counts.stall_hi));
        if (value[7] != 32'(counts.dropped))
            fail($sformatf("DROPPED_RESPONSES %0d, bench expected %0d", value[7], counts.dropped));
        if (value[8] != 32'(discarded))
            fail($sformatf("DISCARDED_WAITERS %0d, bench expected %0d", value[8], discarded));
        if (check_ports) begin
            for (int p = 0; p < 4; p++) begin
                ahb_read(REG_OUTSTANDING + 4 * p, v);
                if (v != 0)
                    fail($sformatf("OUTSTANDING[%0d] is %0d after the drain", p, v));
            end
            ahb_read(REG_CORE_STATUS, v);
            if (v[3:0] != port_enable || v[7:4] != 4'h0 || !v[9])
                fail($sformatf("CORE_STATUS %08h after the drain, enables %h", v, port_enable));
        end
        if (rtr_up && engine_up && credit_pulses >= RSP_CREDITS && rtr_rsp_credits != RSP_CREDITS)
            fail($sformatf("router holds %0d response credits after the drain, not %0d", rtr_rsp_credits, RSP_CREDITS));
        if (discarded == 0)
            foreach (rsps[k])
                if (rsps[k].kind == RSP_GOOD && rsps[k].epoch == core_epoch && rsps[k].waiters == 0)
                    fail($sformatf("response %0d (address %013h) reached no waiter", k, rsps[k].addr));
    endtask

    // Misses that use up the engine's read credits: exactly as many reads
    // leave as the bench granted, and the four more that wait then leave one
    // for each single credit pulse, CREDIT_TO_READ cycles after it
    task automatic audit_read_credits_body();
        int     held;
        longint reads_before;
        rd_hold = 1'b1;
        wait_cycles(8);
        held = eng_credits;
        reads_before = counts.reads;
        for (int i = 0; i < held + 4; i++)
            plan_q[i % 4].push_back('{addr: addr_for(5'(i), seeds_now()), at: 0});
        wait_cycles(80);
        if (counts.reads - reads_before != held)
            fail($sformatf("credit audit: %0d reads left for %0d credits held", counts.reads - reads_before, held));
        for (int i = 0; i < 4; i++) begin
            longint pulse = cyc + 2;
            if (eng_credits != 0)
                fail($sformatf("credit audit: the engine holds %0d read credits before a single pulse", eng_credits));
            reads_before = counts.reads;
            rd_pulse_at  = pulse;
            while (cyc < pulse + CREDIT_TO_READ + 4)
                @(cyc_ev);
            if (counts.reads - reads_before != 1)
                fail($sformatf("credit audit: %0d reads left for the single credit pulse of cycle %0d", counts.reads - reads_before, pulse));
            else if (last_read_cyc != pulse + CREDIT_TO_READ)
                fail($sformatf("credit audit: read on the pins %0d cycles after the credit pulse of cycle %0d, not %0d",
                               last_read_cyc - pulse, pulse, CREDIT_TO_READ));
        end
        rd_pulse_at = -1;
        rd_hold = 1'b0;
        drain();
    endtask

    task automatic random_phase();
        rnd_issue_pct  = 20 + $urandom % 80;
        rnd_pool_pct   = $urandom % 90;
        rnd_repeat_pct = $urandom % 30;
        lat_min        = 1 + $urandom % 12;
        lat_max        = lat_min + $urandom % 70;
        rd_cap         = 2 + $urandom % 62;
        for (int p = 0; p < 4; p++) begin
            ready_mode[p] = ($urandom % 4 == 0) ? READY_ALWAYS : READY_RANDOM;
            ready_pct[p]  = 50 + $urandom % 51;
        end
    endtask

    task automatic new_pool(int size);
        rnd_pool = {};
        for (int i = 0; i < size; i++)
            rnd_pool.push_back(random_addr());
    endtask

    task automatic random_traffic_on();
        for (int p = 0; p < 4; p++)
            gen_mode[p] = GEN_RANDOM;
    endtask

    task automatic all_ready();
        for (int p = 0; p < 4; p++)
            ready_mode[p] = READY_ALWAYS;
    endtask

    // Plan one request for a port, offered no earlier than cycle at
    function automatic void plan_at(int p, logic [51:0] addr, longint at);
        plan_q[p].push_back('{addr: addr, at: at});
    endfunction

    task automatic wait_delivered(int timeout = 2000);
        longint limit = cyc + timeout;
        while (cyc < limit && (pending_count != 0 || plan_q[0].size() || plan_q[1].size() || plan_q[2].size() || plan_q[3].size() || cur_valid[0] || cur_valid[1] || cur_valid[2] || cur_valid[3]))
            @(cyc_ev);
        if (cyc >= limit)
            fail("requests not delivered in time");
    endtask

    function automatic int last_request_of(int p);
        for (int n = req_count - 1; n >= 0; n--)
            if (reqs.exists(n) && reqs[n].port == p)
                return n;
        return -1;
    endfunction

    function automatic void release_held(logic [51:0] addr, longint at);
        hold_addr.delete(longint'(addr));
        foreach (rtr_queue[i])
            if (reads[rtr_queue[i]].addr == addr && reads[rtr_queue[i]].due == HELD)
                reads[rtr_queue[i]].due = at;
    endfunction

    function automatic int read_of(logic [51:0] addr);
        foreach (rtr_queue[i])
            if (reads[rtr_queue[i]].addr == addr)
                return rtr_queue[i];
        return -1;
    endfunction


    // Serving processes. Each long step runs in one process that the runs
    // call into, which keeps the simulator from copying its body into every
    // caller.
    bit     drain_lock    = 1'b0;
    bit     drain_go      = 1'b0;
    int     drain_timeout = 4000;
    bit     check_lock    = 1'b0;
    bit     check_go      = 1'b0;
    bit     check_ports   = 1'b0;
    bit     audit_lock    = 1'b0;
    bit     audit_go      = 1'b0;
    bit     counters_lock = 1'b0;
    bit     counters_go   = 1'b0;
    bit     reset_lock    = 1'b0;
    bit     reset_go      = 1'b0;
    real    reset_length;
    int     reset_skew;
    bit     reset_with_fab;
    bit     reset_now;
    int     reset_phase;

    initial forever begin
        wait (drain_go);
        drain_body();
        drain_go = 1'b0;
    end

    initial forever begin
        wait (check_go);
        check_counters_body();
        check_go = 1'b0;
    end

    initial forever begin
        wait (audit_go);
        audit_read_credits_body();
        audit_go = 1'b0;
    end

    initial forever begin
        wait (counters_go);
        read_counters_body();
        counters_go = 1'b0;
    end

    initial forever begin
        wait (reset_go);
        core_reset_body(reset_length, reset_skew, reset_with_fab, reset_now, reset_phase);
        reset_go = 1'b0;
    end

    task automatic drain(int timeout = 4000);
        while (drain_lock)
            @(cyc_ev);
        drain_lock    = 1'b1;
        drain_timeout = timeout;
        drain_go      = 1'b1;
        wait (!drain_go);
        drain_lock = 1'b0;
    endtask

    task automatic check_counters(bit ports = 1'b0);
        while (check_lock)
            @(cyc_ev);
        check_lock  = 1'b1;
        check_ports = ports;
        check_go   = 1'b1;
        wait (!check_go);
        check_lock = 1'b0;
    endtask

    task automatic audit_read_credits();
        while (audit_lock)
            @(cyc_ev);
        audit_lock = 1'b1;
        audit_go   = 1'b1;
        wait (!audit_go);
        audit_lock = 1'b0;
    endtask

    task automatic read_counters(output logic [31:0] value [9]);
        while (counters_lock)
            @(cyc_ev);
        counters_lock = 1'b1;
        counters_go   = 1'b1;
        wait (!counters_go);
        value = counter_value;
        counters_lock = 1'b0;
    endtask

    task automatic core_reset(real length_ns, int skew, bit with_fab = 1'b0, bit now = 1'b0, int phase = -1);
        while (reset_lock)
            @(cyc_ev);
        reset_lock     = 1'b1;
        reset_length   = length_ns;
        reset_skew     = skew;
        reset_with_fab = with_fab;
        reset_now      = now;
        reset_phase    = phase;
        reset_go       = 1'b1;
        wait (!reset_go);
        reset_lock = 1'b0;
    endtask

    // -------------------------------------------------------------------
    // Helpers of the runs
    // -------------------------------------------------------------------

    task automatic read_fabric_region();
        ahb_op_t  ops [$];
        ahb_res_t all [$];
        for (int a = 0; a < 12'h100; a += 4)
            ops.push_back(op_read(12'(a)));
        ahb_run(ops, all);
    endtask

    task automatic read_seeds();
        ahb_op_t  ops [$];
        ahb_res_t all [$];
        for (int a = REG_SEED_STAGE; a < REG_SEED + 40; a += 4)
            ops.push_back(op_read(12'(a)));
        ahb_run(ops, all);
    endtask

    task automatic wait_until_idle(int p, int timeout = 2000);
        longint limit = cyc + timeout;
        while ((plan_q[p].size() > 0 || cur_valid[p]) && cyc < limit)
            @(cyc_ev);
        if (cyc >= limit)
            fail($sformatf("port %0d did not take its planned requests", p));
    endtask

    function automatic longint fab_edge_after_ps(longint t_ps);
        return FAB_OFFSET_PS + ((t_ps - FAB_OFFSET_PS) / FAB_PERIOD_PS + 1) * FAB_PERIOD_PS;
    endfunction

    // Latest response of the current epoch for an address
    function automatic int response_of(logic [51:0] addr);
        int found = -1;
        foreach (rsps[k])
            if (rsps[k].addr == addr && rsps[k].kind == RSP_GOOD && rsps[k].epoch == core_epoch)
                found = k;
        return found;
    endfunction

    // Deliveries of the last n requests of a port fall on consecutive cycles
    task automatic check_consecutive(int p, int n);
        longint cycles [$];
        for (int m = req_count - 1; m >= 0 && cycles.size() < n; m--)
            if (reqs.exists(m) && reqs[m].port == p)
                cycles.push_front(reqs[m].delivered);
        cycles.sort();
        for (int i = 1; i < cycles.size(); i++)
            if (cycles[i] != cycles[i - 1] + 1)
                fail($sformatf("port %0d: %0d waiters of one response not delivered on consecutive cycles (%0d then %0d)", p, n, cycles[i - 1], cycles[i]));
    endtask

    // -------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------

    // Power-virus pattern: in cycle n port p sends to tile base + (p + n) % 4
    // in one hot bank; port 0 brings a new address and the others merge onto
    // the addresses of the three previous cycles. A phase that follows
    // another keeps the pattern going and changes only the router latency.
    localparam int VIRUS_WARMUP = 150;
    localparam int VIRUS_WINDOW = 500;

    typedef struct {
        longint  requests;
        longint  reads;
        longint  responses;
        int      response_toggles;
        int      port_toggles;
        realtime from_time;
        realtime to_time;
    } virus_figures_t;

    task automatic virus_phase(int base, int latency, output virus_figures_t figures);
        logic [31:0] value [9];
        rd_cap  = MAX_READ_CREDITS;
        lat_min = latency;
        lat_max = latency;
        all_ready();
        if (gen_mode[0] != GEN_WORKLOAD) begin
            wl_tile_base = base;
            wl_bank      = 2'($urandom);
            for (int t = 0; t < 4; t++) begin
                wl_current[t] = addr_for({3'(base + t), wl_bank}, seeds_now());
                wl_count[t]   = 0;
            end
        end
        @(cyc_ev);
        m_taken         = 0;
        m_reads         = 0;
        m_responses     = 0;
        rtr_toggle_min  = 64;
        rtr_toggle_sum  = 0;
        rtr_toggle_n    = 0;
        port_toggle_min = 64;
        port_toggle_sum = 0;
        port_toggle_n   = 0;
        measure_from    = cyc + VIRUS_WARMUP;
        measure_to      = measure_from + VIRUS_WINDOW;
        for (int p = 0; p < 4; p++)
            gen_mode[p] = GEN_WORKLOAD;
        while (cyc < measure_from)
            @(cyc_ev);
        figures.from_time = $realtime;
        wait_cycles(VIRUS_WINDOW / 2);
        read_counters(value);
        while (cyc < measure_to)
            @(cyc_ev);
        figures.to_time          = $realtime;
        figures.requests         = m_taken * 1000 / VIRUS_WINDOW;
        figures.reads            = m_reads * 1000 / VIRUS_WINDOW;
        figures.responses        = m_responses * 1000 / VIRUS_WINDOW;
        figures.response_toggles = rtr_toggle_min;
        figures.port_toggles     = port_toggle_min;
        note($sformatf("virus at router latency %0d: %0d data bits changed over %0d pairs of consecutive responses, %0d over %0d pairs of consecutive deliveries on the core ports",
                       latency, rtr_toggle_sum, rtr_toggle_n, port_toggle_sum, port_toggle_n));
    endtask

    // Full rate holds up to a router latency of 4 * ENTRIES_PER_BANK - 22
    function automatic void check_full_rate(string name, virus_figures_t figures);
        if (figures.requests < 4000 || figures.reads < 1000 || figures.responses < 1000)
            fail($sformatf("%s: %0d requests, %0d reads and %0d responses a kilocycle at router latency 8, below 4000, 1000 and 1000",
                           name, figures.requests, figures.reads, figures.responses));
    endfunction

    function automatic void print_virus(string prefix, virus_figures_t figures);
        $display("FIGURE %srequests_per_kcycle %0d", prefix, figures.requests);
        $display("FIGURE %sreads_per_kcycle %0d", prefix, figures.reads);
        $display("FIGURE %sresponses_per_kcycle %0d", prefix, figures.responses);
        $display("FIGURE %sresponse_toggle_bits %0d", prefix, figures.response_toggles);
        $display("FIGURE %sport_toggle_bits %0d", prefix, figures.port_toggles);
    endfunction

    function automatic void print_window(virus_figures_t figures);
        $display("FIGURE workload_start_ns %0d", longint'(figures.from_time));
        $display("FIGURE workload_end_ns %0d", longint'(figures.to_time));
    endfunction

    // The virus figures at router latency 26, beyond what eight entries a
    // bank sustain, then the full-rate virus at latency 8 in the same tiles,
    // whose window gives their activity for the IR analysis
    localparam int VIRUS_LATENCY = 26;

    task automatic run_workload();
        virus_figures_t figures;
        wait_quiet_end();
        virus_phase(0, VIRUS_LATENCY, figures);
        $display("FIGURE workload_latency_cycles %0d", VIRUS_LATENCY);
        print_virus("", figures);
        virus_phase(0, 8, figures);
        print_virus("full_", figures);
        print_window(figures);
        check_full_rate("full-rate virus in tiles 0 to 3", figures);
        wait_cycles(60);
        stop_traffic();
        measure_from = -1;
        drain();
        check_counters(1'b1);
    endtask

    // The full-rate virus in tiles 4 to 7, whose window gives the activity for
    // the sign-off power
    task automatic run_workload_high();
        virus_figures_t figures;
        wait_quiet_end();
        virus_phase(4, 8, figures);
        print_virus("high_", figures);
        print_window(figures);
        check_full_rate("full-rate virus in tiles 4 to 7", figures);
        wait_cycles(60);
        stop_traffic();
        measure_from = -1;
        drain();
        check_counters(1'b1);
    endtask

    // One-waiter misses, one a cycle, taking turns between tile 0 and one
    // other tile. Each tile then offers a read every second cycle and holds
    // its four response-store entries for one response every second cycle,
    // so the engine runs at exactly one read and one response a cycle.
    localparam int TWO_TILE_WARMUP = 60;
    localparam int TWO_TILE_WINDOW = 400;
    localparam int TWO_TILE_FLOOR  = 380;

    task automatic two_tile_case();
        int     other = 1 + $urandom % 7;
        int     count = TWO_TILE_WARMUP + TWO_TILE_WINDOW + 20;
        longint start;
        rd_cap  = MAX_READ_CREDITS;
        lat_min = 8;
        lat_max = 8;
        all_ready();
        @(cyc_ev);
        start = cyc + 4;

        // Ports take turns two requests at a time and each tile's banks in turn
        for (int i = 0; i < count; i++) begin
            int tile = (i % 2) ? other : 0;
            int k    = i / 2;
            int bank = (k + k / 4) % 4;
            plan_at(k % 4, addr_for(5'(tile * 4 + bank), seeds_now()), start + i);
        end

        m_taken      = 0;
        m_reads      = 0;
        m_responses  = 0;
        measure_from = start + TWO_TILE_WARMUP;
        measure_to   = measure_from + TWO_TILE_WINDOW;
        while (cyc < measure_to)
            @(cyc_ev);
        $display("FIGURE two_tile_requests_per_kcycle %0d", m_taken * 1000 / TWO_TILE_WINDOW);
        $display("FIGURE two_tile_reads_per_kcycle %0d", m_reads * 1000 / TWO_TILE_WINDOW);
        $display("FIGURE two_tile_responses_per_kcycle %0d", m_responses * 1000 / TWO_TILE_WINDOW);
        if (m_taken < TWO_TILE_FLOOR || m_reads < TWO_TILE_FLOOR || m_responses < TWO_TILE_FLOOR)
            fail($sformatf("misses into tiles 0 and %0d: %0d requests, %0d reads and %0d responses in %0d cycles, below %0d",
                           other, m_taken, m_reads, m_responses, TWO_TILE_WINDOW, TWO_TILE_FLOOR));
        measure_from = -1;
        wait_delivered();
        drain();
        check_counters(1'b1);
    endtask

    // Misses over every tile at four a cycle, with a router that grants six
    // read credits and returns each one 4 cycles after its read. With the
    // engine's 2 cycles from a credit to its read the loop is 6 cycles, so
    // the engine must send one read every cycle. Port p sends its misses to
    // tiles 2p and 2p + 1 in turn, so two misses taken one after the other
    // never go to one tile, whose reads could then leave only every second
    // cycle.
    localparam int LOOP_CREDITS = 6;
    localparam int LOOP_RETURN  = 4;
    localparam int LOOP_WARMUP  = 100;
    localparam int LOOP_WINDOW  = 400;

    task automatic credit_loop_case();
        longint rate;
        lat_min   = 8;
        lat_max   = 8;
        rd_cap    = LOOP_CREDITS;
        rd_return = LOOP_RETURN;
        all_ready();
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < LOOP_WARMUP + LOOP_WINDOW; i++)
                plan_at(p, addr_for({3'(2 * p + i % 2), 2'($urandom)}, seeds_now()), 0);
        @(cyc_ev);
        m_taken      = 0;
        m_reads      = 0;
        m_responses  = 0;
        measure_from = cyc + LOOP_WARMUP;
        measure_to   = measure_from + LOOP_WINDOW;
        while (cyc < measure_to)
            @(cyc_ev);
        measure_from = -1;
        for (int p = 0; p < 4; p++)
            plan_q[p] = {};
        rate = m_reads * 1000 / LOOP_WINDOW;
        $display("FIGURE credit_loop_reads_per_kcycle %0d", rate);
        if (rate < 1000)
            fail($sformatf("%0d read credits returned %0d cycles after each read carry %0d reads a kilocycle, not 1000",
                           LOOP_CREDITS, LOOP_RETURN, rate));
        drain();
        rd_return = 0;
        rd_cap    = 32;
        check_counters(1'b1);
    endtask

    // A response port held not ready for longer than the router's response
    // lifetime, with every port sending. The router discards the responses
    // that it cannot deliver in time, and once the port takes responses
    // again every request must be answered exactly once.
    localparam int STALL_FROM   = 300;
    localparam int STALL_CYCLES = 1100;

    task automatic stalled_port_case();
        int     discarded_before = discarded_reads;
        longint resends_before   = counts.resends;
        longint start;
        new_pool(16);
        rnd_issue_pct   = 50;
        rnd_pool_pct    = 50;
        rnd_repeat_pct  = 0;
        lat_min         = 2;
        lat_max         = 20;
        rd_cap          = MAX_READ_CREDITS;
        discard_allowed = 1'b1;
        all_ready();
        random_traffic_on();
        start = cyc;
        while (cyc < start + STALL_FROM)
            @(cyc_ev);
        ready_mode[1] = READY_LOW;
        while (cyc < start + STALL_FROM + STALL_CYCLES)
            @(cyc_ev);
        ready_mode[1] = READY_ALWAYS;
        wait_cycles(200);
        drain();
        note($sformatf("stalled port: %0d reads discarded by the router, %0d sent again", discarded_reads - discarded_before, counts.resends - resends_before));
        if (discarded_reads == discarded_before)
            fail("stalled port: the router discarded no read, so the case shows nothing");
        discard_allowed = 1'b0;
        check_counters(1'b1);
    endtask

    // Misses from a port that takes no response, into one tile, fill the
    // tile's response store and then the response buffer, whose responses the
    // engine has taken but cannot dispatch. They wait there past the resend
    // time, and the engine must not send their reads again.
    localparam int HOLD_MISSES = 24;
    localparam int HOLD_CYCLES = 1600;

    task automatic answered_hold_case();
        int     tile = $urandom % 8;
        int     discarded_before = discarded_reads;
        longint resends_before   = counts.resends;
        lat_min         = 4;
        lat_max         = 4;
        rd_cap          = MAX_READ_CREDITS;
        discard_allowed = 1'b1;
        all_ready();
        ready_mode[1] = READY_LOW;
        for (int i = 0; i < HOLD_MISSES; i++)
            plan_at(1, addr_for({3'(tile), 2'(i % 4)}, seeds_now()), 0);
        wait_until_idle(1);
        wait_cycles(HOLD_CYCLES);
        if (rtr_rsp_credits != 0)
            fail($sformatf("answered hold: the router holds %0d response credits, so the response buffer is not full and the case shows nothing", rtr_rsp_credits));
        ready_mode[1] = READY_ALWAYS;
        drain();
        note($sformatf("answered hold in tile %0d: %0d reads discarded by the router, %0d sent again", tile, discarded_reads - discarded_before, counts.resends - resends_before));
        discard_allowed = 1'b0;
        check_counters(1'b1);
    endtask

    // Port 0 takes responses in 6% of cycles while every port sends every
    // cycle, four in five requests to one hot address in each bank. How soon
    // the router first discards a read varies with the random ready, so the
    // traffic runs until it has, and a little longer. Port 0 is the slow one,
    // because with port 1 slow the engine can settle into a state in which no
    // read waits out its lifetime.
    localparam int SLOW_PORT   = 0;
    localparam int SLOW_LIMIT  = 4000;
    localparam int SLOW_AFTER  = 100;
    localparam int SLOW_READY  = 6;

    task automatic slow_port_case();
        int     discarded_before = discarded_reads;
        longint resends_before   = counts.resends;
        longint start;
        rnd_pool = {};
        for (int b = 0; b < 32; b++)
            rnd_pool.push_back(addr_for(5'(b), seeds_now()));
        rnd_issue_pct   = 100;
        rnd_pool_pct    = 80;
        rnd_repeat_pct  = 0;
        lat_min         = 2;
        lat_max         = 30;
        rd_cap          = MAX_READ_CREDITS;
        discard_allowed = 1'b1;
        all_ready();
        ready_mode[SLOW_PORT] = READY_RANDOM;
        ready_pct[SLOW_PORT]  = SLOW_READY;
        random_traffic_on();
        start = cyc;
        while (discarded_reads == discarded_before && cyc < start + SLOW_LIMIT)
            @(cyc_ev);
        note($sformatf("slow port %0d: first read discarded by the router %0d cycles into the traffic", SLOW_PORT, cyc - start));
        wait_cycles(SLOW_AFTER);
        drain();
        note($sformatf("slow port %0d: %0d reads discarded by the router, %0d sent again", SLOW_PORT, discarded_reads - discarded_before, counts.resends - resends_before));
        if (discarded_reads == discarded_before)
            fail("slow port: the router discarded no read, so the case shows nothing");
        discard_allowed = 1'b0;
        check_counters(1'b1);
    endtask

    // Every port sending every cycle and ready, reads and responses in
    // flight, then a minimum core reset at the given eighth of the cycle. It
    // needs open ports, which only come a quiet time after the last reset, so
    // it ends the runs that take one.
    task automatic reset_in_traffic(int phase);
        counts_t previous;
        int      pulses;
        new_pool(32);
        rnd_issue_pct  = 100;
        rnd_pool_pct   = 25;
        rnd_repeat_pct = 0;
        lat_min = 4;
        lat_max = 12;
        rd_cap  = MAX_READ_CREDITS;
        bad_pct = 0;
        all_ready();
        random_traffic_on();
        wait_cycles(24);
        previous = counts;
        pulses = credit_pulses;
        wait_cycles(16);
        if (counts.taken == previous.taken || counts.reads == previous.reads || counts.delivered == previous.delivered || credit_pulses == pulses)
            fail($sformatf("reset in traffic: in 16 cycles %0d requests taken, %0d reads, %0d responses delivered and %0d response credits, so the reset shows nothing",
                           counts.taken - previous.taken, counts.reads - previous.reads, counts.delivered - previous.delivered, credit_pulses - pulses));
        core_reset(min_reset_ns(), 0, 1'b0, 1'b0, phase);
        wait_cycles(4);
        stop_traffic();
        note($sformatf("core reset in traffic at eighth %0d of the cycle", phase));
    endtask

    task automatic run_latency();
        int response_latency = 0;
        int read_latency     = 0;
        int hit_interval     = 0;
        all_ready();
        rd_cap  = 32;
        lat_min = 12;
        lat_max = 12;
        wait_quiet_end();

        // One miss at a time on an idle engine
        for (int i = 0; i < 12; i++) begin
            int p = i % 4;
            int n;
            int k;
            plan_at(p, addr_for(5'($urandom), seeds_now()), cyc + 2);
            wait_delivered();
            n = last_request_of(p);
            k = reqs[n].served;
            if (k < 0) begin
                fail("latency request not served");
            end else begin
                int to_read  = int'(reads[rsps[k].read].sent - reqs[n].take);
                int to_first = int'(reqs[n].delivered - rsps[k].pin);
                if (to_read > read_latency)
                    read_latency = to_read;
                if (to_first > response_latency)
                    response_latency = to_first;
            end
            wait_cycles(6);
        end

        // Back-to-back hits from one port to one address
        begin
            logic [51:0] a = addr_for(5'($urandom), seeds_now());
            longint      earlier = taken_port[0];
            longint      limit  = cyc + 400;
            hold_addr[longint'(a)] = 1'b1;
            take_log[0] = {};
            log_takes   = 1'b1;
            for (int i = 0; i < 24; i++)
                plan_at(0, a, 0);
            while (taken_port[0] - earlier < 24 && cyc < limit)
                @(cyc_ev);
            log_takes = 1'b0;
            if (take_log[0].size() < 24)
                fail("back-to-back hits not all taken");
            for (int i = 1; i < take_log[0].size(); i++)
                if (take_log[0][i] - take_log[0][i - 1] > hit_interval)
                    hit_interval = int'(take_log[0][i] - take_log[0][i - 1]);
            wait_cycles(10);
            release_held(a, cyc + 2);
            wait_delivered();
            check_consecutive(0, 24);
        end

        // Eight waiters of one port on one response
        begin
            logic [51:0] a = addr_for(5'($urandom), seeds_now());
            hold_addr[longint'(a)] = 1'b1;
            for (int i = 0; i < 8; i++)
                plan_at(3, a, 0);
            wait_until_idle(3);
            wait_cycles(10);
            release_held(a, cyc + 2);
            wait_delivered();
            check_consecutive(3, 8);
        end

        $display("FIGURE response_latency_cycles %0d", response_latency);
        $display("FIGURE hit_interval_cycles %0d", hit_interval);
        $display("FIGURE read_latency_cycles %0d", read_latency);
        if (response_latency > RESPONSE_LIMIT || response_latency == 0)
            fail($sformatf("response latency %0d cycles, the limit is %0d", response_latency, RESPONSE_LIMIT));
        if (hit_interval > 1 || hit_interval == 0)
            fail($sformatf("back-to-back hits taken every %0d cycles", hit_interval));
        if (read_latency > READ_LATENCY || read_latency == 0)
            fail($sformatf("miss to read latency %0d cycles, the specification gives %0d", read_latency, READ_LATENCY));
        drain();
        check_counters(1'b1);
    endtask

    // One entry with one or three waiters whose response reaches the pins in
    // cycle t, and a hit taken in cycle t + d. The hit reaches its bank in
    // t + d + REQUEST_TO_BANK and the response closes the entry in
    // t + RESPONSE_TO_CLOSE, so the hit must merge up to the cycle in which
    // both meet and allocate a new entry after it.
    task automatic close_case(int variant, int d);
        logic [51:0] a       = addr_for(5'($urandom), seeds_now());
        int          hitter  = variant == 0 ? 1 : (variant == 1 ? 0 : 3);
        int          waiters = variant == 2 ? 3 : 1;
        int          start_n = req_count;
        longint      c0      = cyc + 3;
        longint      reads_before = counts.reads;
        longint      t;
        longint      limit;
        int          first = -1;
        int          hit   = -1;
        bit          merged;
        hold_addr[longint'(a)] = 1'b1;
        for (int w = 0; w < waiters; w++)
            plan_at(w, a, c0 + w);
        limit = cyc + 200;
        while (read_of(a) < 0 && cyc < limit)
            @(cyc_ev);
        if (read_of(a) < 0) begin
            fail("close case: no read");
            return;
        end
        t = cyc + 12;
        release_held(a, t);
        plan_at(hitter, a, t + d);
        wait_delivered();
        for (int n = start_n; n < req_count; n++) begin
            if (reqs[n].addr == a && reqs[n].port == 0 && first < 0)
                first = n;
            if (reqs[n].addr == a && reqs[n].port == hitter)
                hit = n;
        end
        if (first < 0 || hit < 0 || first == hit) begin
            fail("close case: requests missing");
            return;
        end
        if (reqs[hit].take != t + d)
            fail($sformatf("close case: hit planned for cycle %0d taken in %0d", t + d, reqs[hit].take));
        merged = reqs[hit].served == reqs[first].served;
        if (merged != (d + REQUEST_TO_BANK <= RESPONSE_TO_CLOSE))
            fail($sformatf("hit taken %0d cycles from its entry's response (%0d waiters, port %0d) %s", d, waiters, hitter,
                           merged ? "merged onto the closed entry" : "missed the closing entry"));
        if (counts.reads - reads_before != (merged ? 1 : 2))
            fail($sformatf("close case %0d: %0d reads", d, counts.reads - reads_before));
        wait_cycles(4);
    endtask

    task automatic run_collide();
        all_ready();
        rd_cap  = 32;
        lat_min = 10;
        lat_max = 10;
        wait_quiet_end();

        // Two and four ports with one address in one cycle
        for (int ports = 2; ports <= 4; ports += 2) begin
            logic [51:0] a = addr_for(5'($urandom), seeds_now());
            longint      reads_before = counts.reads;
            longint      at = cyc + 3;
            int          served;
            for (int p = 0; p < ports; p++)
                plan_at(p, a, at);
            wait_delivered();
            if (counts.reads - reads_before != 1)
                fail($sformatf("%0d ports on one address sent %0d reads", ports, counts.reads - reads_before));
            served = reqs[last_request_of(0)].served;
            for (int p = 1; p < ports; p++)
                if (reqs[last_request_of(p)].served != served)
                    fail($sformatf("port %0d not merged onto the entry of port 0", p));
            wait_cycles(5);
        end

        // Two and four ports with different addresses in one bank
        for (int ports = 2; ports <= 4; ports += 2) begin
            logic [4:0] bank = 5'($urandom);
            longint     reads_before = counts.reads;
            longint     at = cyc + 3;
            for (int p = 0; p < ports; p++)
                plan_at(p, addr_for(bank, seeds_now()), at);
            wait_delivered();
            if (counts.reads - reads_before != ports)
                fail($sformatf("%0d addresses in one bank sent %0d reads", ports, counts.reads - reads_before));
            wait_cycles(5);
        end

        // Hits around the cycle in which the entry closes
        for (int variant = 0; variant < 3; variant++)
            for (int d = RESPONSE_TO_CLOSE - REQUEST_TO_BANK - 3; d <= RESPONSE_TO_CLOSE - REQUEST_TO_BANK + 1; d++)
                close_case(variant, d);

        // Four ports on one address in every cycle
        begin
            logic [51:0] a = addr_for(5'($urandom), seeds_now());
            for (int i = 0; i < 16; i++)
                for (int p = 0; p < 4; p++)
                    plan_at(p, a, 0);
            wait_delivered();
        end

        // Four ports on four addresses of one bank in every cycle
        begin
            logic [4:0]  bank = 5'($urandom);
            logic [51:0] a [4];
            for (int p = 0; p < 4; p++)
                a[p] = addr_for(bank, seeds_now());
            for (int i = 0; i < 16; i++)
                for (int p = 0; p < 4; p++)
                    plan_at(p, a[(p + i) % 4], 0);
            wait_delivered();
        end

        drain();
        check_counters(1'b1);
    endtask

    // Once the sweeps' resets have passed, the router holds all response credits
    task automatic check_link_after_reset();
        while (cyc < core_release_cyc + CREDIT_DELAY + 40 || cyc < last_rsp_cyc + 8)
            @(cyc_ev);
        if (rtr_rsp_credits != RSP_CREDITS)
            fail($sformatf("router holds %0d response credits after a core reset with skew, not %0d", rtr_rsp_credits, RSP_CREDITS));
    endtask

    // A minimum core reset timed from an AHB event, d core cycles after the
    // edge that takes the transfer's address or data phase
    task automatic core_reset_after(bit on_done, int d, bit with_fab, int skew = 0);
        if (on_done)
            @(ahb_done_ev);
        else
            @(ahb_accept_ev);
        #(FAB_TO_EDGE_NS + 0.1 + d * core_period_ns);
        core_reset(min_reset_ns(), skew, with_fab, 1'b1);
    endtask

    task automatic fab_reset_after(bit on_done, int d);
        if (on_done)
            @(ahb_done_ev);
        else
            @(ahb_accept_ev);
        #(FAB_TO_EDGE_NS + 0.1 + d * core_period_ns);
        fab_reset(min_reset_ns());
    endtask

    task automatic run_core_reset();
        ahb_res_t    r;
        logic [31:0] v;
        int          start_n;
        longint      first_take;
        int          stale;
        int          edge_skews [5] = '{0, 1, -1, 3, -3};
        int          skews [1] = '{16};
        logic [51:0] late_addr;
        int          late_read;
        longint      late_limit;
        bit          seen_okay = 1'b0;
        all_ready();

        // Core-domain reads offered at each fabric edge after a core reset,
        // with the router endpoint leaving reset a few cycles apart
        for (int e = 1; e <= 5; e++) begin
            fork
                core_reset(min_reset_ns(), edge_skews[e - 1]);
                begin
                    longint start_ps;
                    @(core_reset_planned_ev);
                    start_ps = fab_edge_after_ps(core_release_planned_ps) + (e - 2) * FAB_PERIOD_PS - 1000;
                    #((start_ps - now_ps()) / 1000.0);
                    ahb_one(op_read(REG_CORE_STATUS), r);
                end
            join
            if (r.error && seen_okay)
                fail($sformatf("core-domain read at fabric edge %0d after the core reset ended with ERROR after an OKAY", e));
            if (r.error && e >= 4)
                fail($sformatf("core-domain read at fabric edge %0d after the core reset ended with ERROR", e));
            if (!r.error)
                seen_okay = 1'b1;
            wait_settled();
            check_link_after_reset();
        end

        // Accesses during a long core reset
        fork
            core_reset(150.0, 0);
            begin
                @(core_reset_planned_ev);
                wait (!core_rst_n);
                #12.0;
                ahb_read(REG_STATUS, v);
                for (int i = 0; i < 9; i++)
                    ahb_one(op_read(REG_REQUESTS + 4 * i), r);
                ahb_one(op_read(REG_CORE_STATUS), r);
                ahb_one(op_read(REG_OUTSTANDING + 8), r);
                ahb_one(op_write(REG_CORE_STATUS, 32'hFFFF_FFFF), r);
                ahb_one(op_read(12'h200), r);
                ahb_read(REG_ID, v);
                ahb_write(REG_PORT_ENABLE, 32'hF);
            end
        join
        wait_settled();

        // Core resets across a seed commit
        for (int d = 0; d <= 8; d++) begin
            ahb_write(REG_SEED_STAGE + 8 * (d % 5) + 4 * (d % 2), $urandom);
            fork
                ahb_write(REG_CONTROL, 32'h1);
                core_reset_after(1'b1, d, 1'b0);
            join
            wait_settled();
        end
        read_seeds();

        // Core resets across a counter read: cut early, it must end with ERROR
        for (int d = 0; d <= 4; d++) begin
            fork
                ahb_one(op_read(REG_REQUESTS), r);
                core_reset_after(1'b0, d, 1'b0);
            join
            if (d <= 1 && !r.error)
                fail($sformatf("counter read cut %0d cycles into its handshake ended OKAY", d));
            wait_settled();
        end

        // Traffic under the last commit, reads left outstanding, requests
        // waiting at every port, and a core-domain read cut by the reset;
        // the router endpoint leaves reset 16 cycles before the engine
        wait_quiet_end();
        new_pool(32);
        random_phase();
        random_traffic_on();
        wait_cycles(200);
        lat_min = 150;
        lat_max = 500;
        late_addr = random_addr();
        hold_addr[longint'(late_addr)] = 1'b1;
        plan_at(0, late_addr, 0);

        // A slow random phase can keep the request waiting in its port for a while
        wait_cycles(60);
        late_limit = cyc + 600;
        while (read_of(late_addr) < 0 && cyc < late_limit)
            @(cyc_ev);
        late_read = read_of(late_addr);
        if (late_read < 0)
            fail("no read of the address held across the reset");
        plan_at(0, late_addr, 0);
        for (int p = 1; p < 4; p++)
            plan_at(p, random_addr(), 0);
        fork
            ahb_one(op_read(REG_REQUESTS), r);
            core_reset_after(1'b0, 0, 1'b0, -LINK_SKEW);
        join
        if (!r.error)
            fail("a core-domain read cut by the core reset ended OKAY");
        start_n = req_count;
        lat_min = 5;
        lat_max = 40;

        // The held read is answered 1,020 cycles after the release, past the
        // router's lifetime but inside the quiet time; the same address is
        // asked for again from the release on
        hold_addr.delete(longint'(late_addr));
        if (late_read >= 0) begin
            reads[late_read].due  = core_release_cyc + QUIET_CYCLES - 4;
            reads[late_read].late = 1'b1;
        end

        // The configuration is sent again, the requests wait for the quiet time
        wait_settled();
        read_seeds();
        ahb_read(REG_CORE_STATUS, v);
        wait_quiet_end();
        wait_cycles(30);
        first_take = -1;
        for (int n = start_n; n < req_count; n++)
            if (first_take < 0 || reqs[n].take < first_take)
                first_take = reqs[n].take;
        if (first_take < 0 || first_take - core_release_cyc > QUIET_CYCLES + 24)
            fail($sformatf("first request after the core reset taken %0d cycles after it", first_take - core_release_cyc));
        stale = 0;
        foreach (rsps[k])
            if (rsps[k].kind == RSP_STALE && rsps[k].epoch == core_epoch)
                stale++;
        if (stale == 0)
            fail("no response to a read from before the reset reached the engine after it");
        if (late_read >= 0 && reads[late_read].response < 0)
            fail("the late response was never sent");
        note($sformatf("%0d late responses dropped after the core reset", stale));
        wait_cycles(170);
        drain();
        check_counters();
        audit_read_credits();

        // The router endpoint leaves reset 16 cycles after the engine (it left
        // 16 cycles before the engine in the reset above)
        foreach (skews[i]) begin
            random_phase();
            random_traffic_on();
            wait_cycles(120);
            core_reset(min_reset_ns(), skews[i]);
            wait_settled();
            wait_quiet_end();
            wait_cycles(120);
            drain();
            check_counters(1'b1);
            audit_read_credits();
        end
    endtask

    // Writes offered at the first five fabric edges after a fabric reset:
    // those inside the synchronizer may be dropped, the rest must land
    task automatic first_cycle_writes();
        ahb_op_t     ops [$];
        ahb_res_t    all [$];
        logic [31:0] words [5];
        logic [31:0] seen  [5];
        longint      edge0_ps  = fab_edge_after_ps(now_ps() + 20000);
        longint      assert_ps = edge0_ps + 300 - longint'(min_reset_ns() * 1000.0);
        bit          written [5];
        for (int k = 0; k < 5; k++) begin
            words[k] = $urandom;
            ops.push_back(op_write(REG_SEED_STAGE + 8 * k, words[k]));
        end
        fork
            begin
                #((assert_ps - now_ps()) / 1000.0);
                set_fab_reset(1'b0);
                model_fab_reset();
                #((edge0_ps + 300 - now_ps()) / 1000.0);
                set_fab_reset(1'b1);
            end
            begin
                #((edge0_ps - 500 - now_ps()) / 1000.0);
                mirror_on = 1'b0;
                ahb_run(ops, all);
                ops = {};
                for (int k = 0; k < 5; k++)
                    ops.push_back(op_read(REG_SEED_STAGE + 8 * k));
                ahb_run(ops, all);
                mirror_on = 1'b1;
            end
        join
        for (int k = 0; k < 5; k++) begin
            seen[k]    = all[k].rdata;
            written[k] = seen[k] == words[k];
            if (!written[k] && seen[k] != reset_seeds()[k][31:0])
                fail($sformatf("SEED_STAGE_LO[%0d] reads %08h after a write at fabric edge %0d", k, seen[k], k + 1));
            if (k > 0 && written[k - 1] && !written[k])
                fail($sformatf("write at fabric edge %0d after the reset landed but the one at edge %0d did not", k, k + 1));
            stage_seed[k][31:0] = seen[k];
        end
        if (!written[2])
            fail("write at the first fabric edge after the reset synchronizer was dropped");
    endtask

    task automatic run_fab_reset();
        ahb_res_t    r;
        logic [31:0] v;
        longint      earlier;
        longint      limit;
        all_ready();

        // Across a counter read, during the quiet time
        for (int d = 0; d <= 10; d++) begin
            fork
                ahb_one(op_read(REG_REQUESTS), r);
                fab_reset_after(1'b0, d);
            join
            wait_fab_edges_after_release(3);
            ahb_one(op_read(REG_REQUESTS), r);
            if (r.error)
                fail("counter read after a fabric reset ended with ERROR");
            wait_settled();
        end
        first_cycle_writes();
        wait_settled();

        // Alone in mid-traffic under committed seeds
        wait_quiet_end();
        commit_seeds(random_seeds());
        wait_settled();
        new_pool(32);
        random_phase();
        random_traffic_on();
        wait_cycles(150);
        fab_reset(min_reset_ns());
        wait_fab_edges_after_release(3);
        read_fabric_region();
        wait_settled();
        wait_cycles(100);

        // Across a seed commit, from its data phase on, with every seed
        // staged away from its reset value and the traffic checking the
        // seeds in use. Every committed seed must read its reset value after.
        for (int d = -2; d <= 12; d++) begin
            ahb_op_t  ops [$];
            ahb_res_t all [$];
            for (int k = 0; k < 5; k++)
                ops.push_back(op_write(REG_SEED_STAGE + 8 * k, $urandom));
            ahb_run(ops, all);
            fork
                ahb_write(REG_CONTROL, 32'h1);
                fab_reset_after(d >= 0, d >= 0 ? d : d + 2);
            join
            wait_fab_edges_after_release(3);
            ops = {};
            for (int k = 0; k < 5; k++)
                ops.push_back(op_read(REG_SEED + 8 * k));
            ahb_run(ops, all);
            wait_settled();
        end

        // A fabric reset lifts a fence
        ahb_write(REG_PORT_ENABLE, 32'h7);
        wait_settled();
        wait_cycles(60);
        earlier = taken_port[3];
        fab_reset(min_reset_ns());
        wait_fab_edges_after_release(3);
        ahb_read(REG_PORT_ENABLE, v);
        wait_settled();

        // The enable takes effect once the port's fenced requests are gone,
        // which a slow random phase can delay by a few hundred cycles
        wait_cycles(120);
        limit = cyc + 1000;
        while (taken_port[3] == earlier && cyc < limit)
            @(cyc_ev);
        if (taken_port[3] == earlier)
            fail("port 3 still fenced after the fabric reset");

        drain();
        check_counters(1'b1);
        audit_read_credits();
    endtask

    task automatic run_both_reset();
        ahb_res_t r;
        all_ready();

        // Both across a seed commit and across a counter read, during the quiet time
        for (int d = 0; d <= 4; d++) begin
            ahb_write(REG_SEED_STAGE + 8 * d, $urandom);
            fork
                ahb_write(REG_CONTROL, 32'h1);
                core_reset_after(1'b1, 2 * d, 1'b1);
            join
            wait_fab_edges_after_release(3);
            wait_settled();
        end
        read_seeds();
        for (int d = 0; d <= 2; d++) begin
            fork
                ahb_one(op_read(REG_REQUESTS), r);
                core_reset_after(1'b0, 2 * d, 1'b1);
            join
            wait_fab_edges_after_release(3);
            wait_settled();
        end

        // Both at the minimum length in mid-traffic, from committed seeds and a fence
        wait_quiet_end();
        commit_seeds(random_seeds());
        wait_settled();
        ahb_write(REG_PORT_ENABLE, 32'hB);
        wait_settled();
        new_pool(24);
        random_phase();
        random_traffic_on();
        wait_cycles(250);
        core_reset(min_reset_ns(), int'($urandom % 7) - 3, 1'b1);
        wait_fab_edges_after_release(3);
        read_fabric_region();
        wait_settled();
        wait_quiet_end();
        wait_cycles(250);
        drain();
        check_counters(1'b1);
        audit_read_credits();
    endtask

    function automatic ahb_op_t op_other(bit write, logic [11:0] addr, logic [31:0] data, int waits);
        ahb_op_t op = '{ours: 1'b0, write: write, addr: addr, size: 3'd2, wdata: data, seq: 1'b0, other_waits: waits};
        return op;
    endfunction

    function automatic ahb_op_t op_sized(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] data);
        ahb_op_t op = '{ours: 1'b1, write: write, addr: addr, size: size, wdata: data, seq: 1'b0, other_waits: 0};
        return op;
    endfunction

    task automatic run_ahb();
        ahb_op_t     ops [$];
        ahb_res_t    all [$];
        ahb_res_t    r;
        logic [31:0] v;
        logic [31:0] value [9];
        longint      earlier [4];
        logic [11:0] core_addrs [$] = '{12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114, 12'h118, 12'h11C,
                                        12'h144, 12'h148, 12'h1FC, 12'h400, 12'hFFC};
        all_ready();

        // Reset values of the fabric region, back to back
        read_fabric_region();

        // Core-domain region, reads and ignored writes
        foreach (core_addrs[i])
            ahb_one(op_read(core_addrs[i]), r);
        ahb_write(REG_REQUESTS, 32'h1234_5678);
        ahb_write(REG_CORE_STATUS, 32'hFFFF_FFFF);
        ahb_write(REG_OUTSTANDING, 32'h5);
        ahb_write(12'h800, 32'h5);

        // Writes to read-only and unused fabric addresses are ignored
        ahb_write(REG_ID, 32'h0);
        ahb_write(REG_STATUS, 32'h3);
        ahb_write(REG_SEED, 32'hFFFF);
        ahb_write(REG_SEED + 4, 32'hFF);
        ahb_write(REG_SEED + 36, 32'hFF);
        ahb_write(12'h038, 32'h1234);
        ahb_write(12'h080, 32'hABCD);
        ahb_write(12'h0FC, 32'hABCD);
        read_fabric_region();

        // Staging, and CONTROL written without COMMIT
        write_stage(random_seeds());
        ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
        ahb_read(REG_STATUS, v);
        if (v[0])
            fail("CONTROL written without COMMIT set COMMIT_BUSY");
        read_seeds();

        // COMMIT, with STATUS read straight after it
        ops = {};
        ops.push_back(op_write(REG_CONTROL, 32'h1));
        ops.push_back(op_read(REG_STATUS));
        ahb_run(ops, all);
        if (!all[1].rdata[0])
            fail("STATUS straight after a commit does not show COMMIT_BUSY");
        wait_settled();
        read_seeds();

        // ERROR responses for sizes and alignment, with no effect
        for (int size = 0; size < 8; size++) begin
            if (size == 2)
                continue;
            ahb_one(op_sized(1'b0, REG_PORT_ENABLE, 3'(size), 0), r);
            ahb_one(op_sized(1'b1, REG_PORT_ENABLE, 3'(size), 32'h0), r);
            ahb_one(op_sized(1'b1, REG_CONTROL, 3'(size), 32'h1), r);
            ahb_one(op_sized(1'b0, REG_REQUESTS, 3'(size), 0), r);
        end
        for (int offset = 1; offset < 4; offset++) begin
            ahb_one(op_sized(1'b0, REG_ID + offset, 3'd2, 0), r);
            ahb_one(op_sized(1'b1, REG_PORT_ENABLE + offset, 3'd2, 32'h0), r);
            ahb_one(op_sized(1'b1, REG_SEED_STAGE + offset, 3'd2, 32'h0), r);
            ahb_one(op_sized(1'b0, REG_MERGES + offset, 3'd2, 0), r);
        end
        ahb_read(REG_STATUS, v);
        if (v[0])
            fail("a CONTROL write that ended with ERROR started a commit");
        read_fabric_region();

        // Pipelined transfers: write then read of one register, SEQ, a second
        // slave with wait states, ERROR followed at once by a transfer
        begin
            ahb_op_t seq_op;
            ops = {};
            ops.push_back(op_write(REG_SEED_STAGE, $urandom));
            ops.push_back(op_read(REG_SEED_STAGE));
            seq_op = op_write(REG_SEED_STAGE + 4, $urandom);
            seq_op.seq = 1'b1;
            ops.push_back(seq_op);
            seq_op = op_read(REG_SEED_STAGE + 4);
            seq_op.seq = 1'b1;
            ops.push_back(seq_op);
            ops.push_back(op_other(1'b1, REG_PORT_ENABLE, 32'h0, 3));
            ops.push_back(op_write(REG_SEED_STAGE + 8, $urandom));
            ops.push_back(op_read(REG_SEED_STAGE + 8));
            ops.push_back(op_sized(1'b0, REG_ID, 3'd0, 0));
            ops.push_back(op_read(REG_ID));
            ops.push_back(op_other(1'b0, REG_CONTROL, 32'h1, 0));
            ops.push_back(op_read(REG_CORE_STATUS));
            ops.push_back(op_other(1'b1, REG_SEED_STAGE + 16, 32'hDEAD_BEEF, 5));
            ops.push_back(op_write(REG_SEED_STAGE + 16, $urandom));
            ops.push_back(op_read(REG_PORT_ENABLE));
            ops.push_back(op_read(REG_SEED_STAGE + 16));
            ops.push_back(op_read(REG_REQUESTS));
            ops.push_back(op_read(REG_STATUS));
            ahb_run(ops, all);
        end

        // The hash checked by traffic under the committed seeds
        wait_quiet_end();
        new_pool(24);
        random_phase();
        random_traffic_on();
        wait_cycles(150);

        // Port enables
        ahb_write(REG_PORT_ENABLE, 32'hFFFF_FFF5);
        ahb_read(REG_PORT_ENABLE, v);
        wait_settled();
        wait_cycles(20);
        for (int p = 0; p < 4; p++)
            earlier[p] = taken_port[p];
        wait_cycles(100);
        if (taken_port[1] != earlier[1] || taken_port[3] != earlier[3])
            fail("fenced ports 1 and 3 took requests");
        if (taken_port[0] == earlier[0] || taken_port[2] == earlier[2])
            fail("enabled ports 0 and 2 took no request");
        ahb_read(REG_CORE_STATUS, v);
        if (v[7:0] != 8'h05)
            fail($sformatf("CORE_STATUS %08h with ports 1 and 3 fenced", v));
        ahb_write(REG_PORT_ENABLE, 32'hF);
        wait_settled();
        wait_cycles(100);
        if (taken_port[1] == earlier[1] || taken_port[3] == earlier[3])
            fail("ports 1 and 3 took no request after the fence was lifted");
        ahb_read(REG_CORE_STATUS, v);
        if (v[7:0] != 8'h0F)
            fail($sformatf("CORE_STATUS %08h with all ports enabled", v));

        // Counters under traffic, then exact after the drain
        wait_cycles(100);
        read_counters(value);
        wait_cycles(100);
        read_counters(value);
        drain();
        check_counters();

        // OUTSTANDING of a port that does not take its responses
        ready_mode[2] = READY_LOW;
        for (int i = 0; i < 10; i++)
            plan_at(2, random_addr(), 0);
        wait_until_idle(2);
        wait_cycles(80);
        ahb_read(REG_OUTSTANDING + 8, v);
        if (v != 32'(taken_port[2] - delivered_port[2]) || v != 10)
            fail($sformatf("OUTSTANDING[2] reads %0d with %0d responses held", v, taken_port[2] - delivered_port[2]));
        ready_mode[2] = READY_ALWAYS;
        wait_delivered();
        ahb_read(REG_OUTSTANDING + 8, v);

        // Commits under traffic
        random_phase();
        random_traffic_on();
        wait_cycles(120);
        commit_seeds(random_seeds());
        wait_settled();
        wait_cycles(150);
        commit_seeds(random_seeds());
        wait_settled();
        wait_cycles(100);
        drain();
        check_counters(1'b1);
    endtask

    task automatic fence_case();
        logic [51:0] held [4];
        logic [31:0] v;
        logic [31:0] value [9];
        longint      earlier;
        longint      limit;
        longint      last_pin;
        int          taken_n;
        new_pool(8);
        lat_min = 5;
        lat_max = 20;
        for (int i = 0; i < 4; i++) begin
            held[i] = random_addr();
            hold_addr[longint'(held[i])] = 1'b1;
        end

        // Port 0 stops taking responses; the others share its lists
        ready_mode[0] = READY_LOW;
        for (int i = 0; i < 4; i++)
            plan_at(0, held[i], 0);
        for (int i = 0; i < 16; i++)
            plan_at(0, rnd_pool[i % 8], 0);
        rnd_issue_pct  = 60;
        rnd_pool_pct   = 70;
        rnd_repeat_pct = 0;
        for (int p = 1; p < 4; p++)
            gen_mode[p] = GEN_RANDOM;
        wait_cycles(200);
        wait_until_idle(0);
        ahb_read(REG_OUTSTANDING, v);
        if (v != 32'(taken_port[0] - delivered_port[0]))
            fail($sformatf("OUTSTANDING[0] reads %0d, bench has %0d undelivered", v, taken_port[0] - delivered_port[0]));

        // Fence port 0: the others drain and its waiters are discarded
        ahb_write(REG_PORT_ENABLE, 32'hE);
        wait_settled();
        for (int p = 1; p < 4; p++)
            gen_mode[p] = GEN_NONE;
        limit = cyc + 3000;
        while (pending_count != 0 && cyc < limit)
            @(cyc_ev);
        if (pending_count != 0)
            fail("the other ports did not drain after the fence");
        wait_cycles(60);
        ahb_read(REG_OUTSTANDING, v);
        if (v != 4)
            fail($sformatf("OUTSTANDING[0] reads %0d with four responses held by the router", v));
        read_counters(value);
        if (value[8] != 32'(taken_port[0] - delivered_port[0] - 4))
            fail($sformatf("DISCARDED_WAITERS %0d, expected %0d", value[8], taken_port[0] - delivered_port[0] - 4));

        // Re-enable while OUTSTANDING is not zero: it waits
        ahb_write(REG_PORT_ENABLE, 32'hF);
        wait_settled();
        ahb_read(REG_CORE_STATUS, v);
        if (v[0] || !v[4])
            fail($sformatf("CORE_STATUS %08h while port 0 waits for its fence", v));
        ready_mode[0] = READY_ALWAYS;
        earlier = taken_port[0];
        plan_at(0, random_addr(), 0);
        wait_cycles(80);
        if (taken_port[0] != earlier)
            fail("port 0 took a request before its OUTSTANDING fell to zero");
        for (int i = 0; i < 4; i++)
            release_held(held[i], cyc + 2 + i);
        limit = cyc + 500;
        while (taken_port[0] == earlier && cyc < limit)
            @(cyc_ev);
        last_pin = 0;
        for (int i = 0; i < 4; i++) begin
            int k = response_of(held[i]);
            if (k >= 0 && rsps[k].pin > last_pin)
                last_pin = rsps[k].pin;
        end
        taken_n = last_request_of(0);
        if (taken_port[0] == earlier)
            fail("port 0 never came back after its fence");
        else if (reqs[taken_n].take <= last_pin)
            fail("port 0 took a request before the last of its waiters was discarded");
        wait_delivered();
        ahb_read(REG_CORE_STATUS, v);
        if (v[7:0] != 8'h0F)
            fail($sformatf("CORE_STATUS %08h after the fence ended", v));
        drain();
        check_counters();
    endtask

    // Sustained misses into the four banks of each tile in turn, then misses
    // and hits, with reads flowing at the tile's own rate: the entries and
    // slots of every bank fill through their reserve, every entry is
    // allocated and appended to, and reads must take turns
    task automatic fill_every_tile();
        rd_cap  = 16;
        lat_min = 8;
        lat_max = 8;
        fair_worst     = 0;
        for (int b = 0; b < 32; b++)
            entries_used[b] = '0;
        fairness_on = 1'b1;
        for (int t = 0; t < 8; t++) begin
            fair_wait[t]  = {};
            fill_addrs[t] = {};
            for (int p = 0; p < 4; p++) begin
                stream_bank[p]   = {3'(t), 2'(p)};
                stream_repeat[p] = 1'b0;
                stream_left[p]   = -1;
                gen_mode[p]      = GEN_STREAM;
            end
            stream_hit_pct = 0;
            wait_cycles(120);
            stream_hit_pct = 75;
            wait_cycles(90);
        end
        drain();
        fairness_on    = 1'b0;
        stream_hit_pct = 0;
        note($sformatf("every tile filled: %0d entries a bank, a read overtaken by at most %0d", entries_seen, fair_worst));
        for (int b = 0; b < 32; b++)
            if (entries_used[b] != 16'((32'h1 << entries_seen) - 1))
                fail($sformatf("tile %0d bank %0d allocated only entries %04h of %0d under sustained misses", b >> 2, b & 3, entries_used[b], entries_seen));

        // The addresses that last held each tile's entries, asked for again
        for (int t = 0; t < 8; t++)
            for (int i = fill_addrs[t].size() - 32; i < fill_addrs[t].size(); i++)
                if (i >= 0)
                    plan_at(i % 4, fill_addrs[t][i], 0);
        drain();
        check_counters();
    endtask

    // A burst of hits into each tile with the responses held, past the slot
    // reserve, so that appends reach the high waiter slots of every tile;
    // the waiters then leave through response ports that take them only now
    // and then
    task automatic hits_every_tile();
        logic [51:0] burst [4];
        for (int p = 0; p < 4; p++) begin
            ready_mode[p] = READY_RANDOM;
            ready_pct[p]  = 50;
        end
        for (int t = 0; t < 8; t++) begin
            for (int p = 0; p < 4; p++) begin
                burst[p] = addr_for({3'(t), 2'(p)}, seeds_now());
                hold_addr[longint'(burst[p])] = 1'b1;
                for (int i = 0; i < 12; i++)
                    plan_at(p, burst[p], 0);
            end
            wait_cycles(24);
            for (int p = 0; p < 4; p++)
                release_held(burst[p], cyc + 1 + p);
        end
        drain();
        check_counters();
    endtask

    // Two lists built side by side in one tile by one port, in the same entry
    // of two banks, with the reads held. The entry is reached by allocating
    // that many held single waiters in each bank first, which are answered
    // as the lists grow. The two lists take the free slots alternately, so
    // that most slots get another successor than in their last list, and
    // each list has 16 tails that a hit appends to.
    logic [51:0] slot_lists [8][2];
    logic [15:0] slot_entries [32];

    task automatic slot_round(int p, int tile, int entry, int pair);
        logic [51:0] single [$];
        logic [51:0] list [2];
        longint      limit;

        // the tile's last lists have left
        limit = cyc + 600;
        while (cyc < limit && (addr_waiting.exists(longint'(slot_lists[tile][0])) || addr_waiting.exists(longint'(slot_lists[tile][1]))))
            @(cyc_ev);

        // single waiters, then the first waiter of each list
        for (int k = 0; k < 2; k++) begin
            logic [4:0] bank = {3'(tile), 2'(2 * pair + k)};
            for (int i = 0; i < entry; i++) begin
                logic [51:0] a = addr_for(bank, seeds_now());
                hold_addr[longint'(a)] = 1'b1;
                single.push_back(a);
                plan_at(p, a, 0);
            end
            list[k] = addr_for(bank, seeds_now());
            hold_addr[longint'(list[k])] = 1'b1;
            plan_at(p, list[k], 0);
        end
        wait_until_idle(p, 300);
        foreach (single[i])
            release_held(single[i], cyc + 1);

        // the lists grow side by side, once the single waiters leave room
        for (int i = 0; i < 16; i++)
            for (int k = 0; k < 2; k++)
                plan_at(p, list[k], 0);
        wait_until_idle(p, 300);
        for (int k = 0; k < 2; k++) begin
            int n = read_of(list[k]);
            if (n >= 0)
                slot_entries[reads[n].tag[8:4]][reads[n].tag[3:0]] = 1'b1;
            release_held(list[k], cyc + 2 + k);
            slot_lists[tile][k] = list[k];
        end
    endtask

    // Port p works in tiles p and p + 4 in turn, so that one tile's lists
    // leave while the other tile's grow
    task automatic slot_lane(int p);
        for (int round = 0; round < 4 * ENTRIES_PER_BANK; round++)
            slot_round(p, p + 4 * (round % 2), (round / 2) % ENTRIES_PER_BANK, round / (2 * ENTRIES_PER_BANK));
    endtask

    task automatic slot_bits_case();
        int covered = 0;
        all_ready();
        for (int b = 0; b < 32; b++)
            slot_entries[b] = '0;
        for (int t = 0; t < 8; t++)
            slot_lists[t] = '{default: '0};
        fork
            slot_lane(0);
            slot_lane(1);
            slot_lane(2);
            slot_lane(3);
        join
        wait_delivered();
        drain();
        check_counters();
        for (int b = 0; b < 32; b++)
            covered += $countones(slot_entries[b]);
        note($sformatf("long lists side by side in %0d entries", covered));
    endtask

    task automatic run_limits();
        int          tile;
        longint      held_taken;
        longint      latest;
        logic [31:0] v;
        logic [31:0] value [9];
        logic [51:0] burst [4];
        int          full;
        int          run;
        all_ready();
        wait_quiet_end();
        if (eng_credits != 0)
            fail("router model granted read credits in the limits run");

        // Cold misses into the four banks of one tile with no read credit
        tile = $urandom % 8;
        for (int p = 0; p < 4; p++) begin
            stream_bank[p]   = {3'(tile), 2'(p)};
            stream_repeat[p] = 1'b0;
            stream_left[p]   = -1;
            gen_mode[p]      = GEN_STREAM;
        end
        wait_cycles(100);
        held_taken = counts.taken;
        latest = 0;
        for (int p = 0; p < 4; p++)
            if (last_take[p] > latest)
                latest = last_take[p];
        if (counts.reads != 0)
            fail("reads sent with no read credit");
        if (cyc - latest < 30)
            fail("engine still takes cold misses with every entry waiting for a credit");
        note($sformatf("%0d cold misses taken into tile %0d with no read credit", held_taken, tile));
        for (int p = 0; p < 4; p++) begin
            ahb_read(REG_OUTSTANDING + 4 * p, v);
            if (v != 32'(taken_port[p]))
                fail($sformatf("OUTSTANDING[%0d] reads %0d, bench took %0d", p, v, taken_port[p]));
        end
        read_counters(value);
        rd_cap = MAX_READ_CREDITS;
        drain();
        check_counters();
        fill_every_tile();
        hits_every_tile();
        slot_bits_case();

        // A burst of hits into one tile, with the responses held
        tile = $urandom % 8;
        for (int p = 0; p < 4; p++) begin
            burst[p] = addr_for({3'(tile), 2'(p)}, seeds_now());
            hold_addr[longint'(burst[p])] = 1'b1;
            take_log[p] = {};
        end
        log_takes = 1'b1;
        for (int p = 0; p < 4; p++) begin
            stream_repeat[p] = 1'b1;
            stream_addr[p]   = burst[p];
            stream_left[p]   = 40;
            gen_mode[p]      = GEN_STREAM;
        end
        wait_cycles(100);
        log_takes = 1'b0;
        full = 0;
        run  = 0;
        for (longint c = take_log[0].size() > 0 ? take_log[0][0] : cyc; c < cyc; c++) begin
            int ports = 0;
            for (int p = 0; p < 4; p++)
                foreach (take_log[p][i])
                    if (take_log[p][i] == c)
                        ports++;
            run = ports == 4 ? run + 1 : 0;
            if (run > full)
                full = run;
        end
        note($sformatf("one-tile burst: four requests a cycle for %0d cycles", full));
        if (full < 9)
            fail($sformatf("one-tile burst taken at four a cycle for only %0d cycles", full));
        for (int p = 0; p < 4; p++)
            release_held(burst[p], cyc + 2 + p);
        for (int p = 0; p < 4; p++)
            wait_until_idle(p, 3000);
        drain();
        check_counters(1'b1);

        fence_case();
        audit_read_credits();
    endtask

    task automatic long_list_case();
        int          tile = $urandom % 8;
        logic [51:0] x    = addr_for({3'(tile), 2'($urandom)}, seeds_now());
        logic [51:0] y [5];
        longint      t0;
        longint      limit;
        longint      x_end;
        int          kx;
        int          flowing = 0;
        int          worst = 0;
        hold_addr[longint'(x)] = 1'b1;
        for (int i = 0; i < 5; i++) begin
            y[i] = addr_for({3'(tile), 2'($urandom)}, seeds_now());
            hold_addr[longint'(y[i])] = 1'b1;
        end
        for (int i = 0; i < 28; i++)
            plan_at(0, x, 0);
        for (int i = 0; i < 5; i++)
            plan_at(0, y[i], 0);
        wait_until_idle(0);
        limit = cyc + 200;
        while (cyc < limit && (read_of(x) < 0 || read_of(y[0]) < 0 || read_of(y[1]) < 0 || read_of(y[2]) < 0 || read_of(y[3]) < 0 || read_of(y[4]) < 0))
            @(cyc_ev);
        lat_min = 4;
        lat_max = 4;
        t0 = cyc + 14;
        release_held(x, t0);
        for (int i = 0; i < 5; i++)
            release_held(y[i], t0 + 1 + i);
        for (int p = 1; p < 4; p++)
            for (int i = 0; i < 12; i++) begin
                int other = (tile + 1 + $urandom % 7) % 8;
                plan_at(p, addr_for({3'(other), 2'($urandom)}, seeds_now()), t0 - 12 + 4 * i + p);
            end
        wait_delivered();
        kx = response_of(x);
        x_end = kx >= 0 ? rsps[kx].last_delivery : cyc;
        foreach (rsps[k])
            if (rsps[k].kind == RSP_GOOD && rsps[k].epoch == core_epoch && tag_bank(rsps[k].tag) >> 2 != tile
                && rsps[k].pin >= t0 && rsps[k].pin <= x_end) begin
                flowing++;
                if (rsps[k].first_delivery - rsps[k].pin > worst)
                    worst = int'(rsps[k].first_delivery - rsps[k].pin);
            end
        note($sformatf("long list: %0d responses for other tiles during the walk, worst latency %0d", flowing, worst));
        if (flowing < 6)
            fail($sformatf("only %0d responses for other tiles arrived during the long walk", flowing));
        if (worst > RESPONSE_LIMIT + 2)
            fail($sformatf("responses for other tiles waited %0d cycles behind the long walk", worst));
    endtask

    // An address of a bank whose low 28 bits, the echo, are given
    function automatic logic [51:0] addr_with_echo(logic [4:0] bank, logic [27:0] echo, seeds_t seeds);
        logic [51:0] a;
        for (int tries = 0; tries < 20000; tries++) begin
            a = {24'($urandom), echo};
            if (bank_of(a, seeds) == bank)
                return a;
        end
        fail("no address found for a bank and echo");
        return a;
    endfunction

    // Every entry of four tiles held at once, with one echo in banks 0 and 1
    // and another in banks 2 and 3 of each tile, so the addresses differ
    // only above bit 27. For each echo and generation held in a tile, one
    // response to the tile carries them with the index of an entry of the
    // other echo, and then one response for the next tile names each held
    // entry of that echo and generation. Every one of them must be dropped,
    // and the held reads are answered once released. The waits between the
    // groups keep each group's responses in order on the dispatch.
    task automatic foreign_entry_case();
        int entries_held = 0;
        for (int half = 0; half < 2; half++) begin
            logic [51:0] held [4][$];
            logic [27:0] echo [4][2];
            longint      limit;
            int          planned = 0;
            int          pending_held;

            // fill every entry, port b streaming into bank b of each tile
            for (int i = 0; i < 4; i++) begin
                int tile = 4 * half + i;
                echo[i][0] = {27'($urandom), 1'b0};
                echo[i][1] = echo[i][0] ^ 28'h2;
                for (int b = 0; b < 4; b++)
                    for (int e = 0; e < ENTRIES_PER_BANK; e++) begin
                        logic [51:0] a;
                        bit          fresh;
                        do begin
                            a = addr_with_echo({3'(tile), 2'(b)}, echo[i][b / 2], seeds_now());
                            fresh = 1'b1;
                            foreach (held[i][j])
                                if (held[i][j] == a)
                                    fresh = 1'b0;
                        end while (!fresh);
                        hold_addr[longint'(a)] = 1'b1;
                        held[i].push_back(a);
                        plan_at(b, a, 0);
                        planned++;
                    end
            end
            limit = cyc + 400;
            while (cyc < limit && (plan_q[0].size() > 0 || plan_q[1].size() > 0 || plan_q[2].size() > 0 || plan_q[3].size() > 0
                                   || cur_valid[0] || cur_valid[1] || cur_valid[2] || cur_valid[3] || current_reads_pending() < planned))
                @(cyc_ev);
            entries_held += current_reads_pending();
            pending_held = pending_count;

            // forge, tile by tile
            for (int i = 0; i < 4; i++) begin
                int tile = 4 * half + i;
                for (int c = 0; c < 2; c++)
                    for (int g = 0; g < 8; g++) begin
                        read_rec_t group [$];
                        read_rec_t other;
                        bit        have_other = 1'b0;
                        forged_t   f;
                        foreach (held[i][j]) begin
                            int n = read_of(held[i][j]);
                            if (n >= 0 && reads[n].addr[27:0] == echo[i][1 - c]) begin
                                other      = reads[n];
                                have_other = 1'b1;
                            end
                            if (n >= 0 && reads[n].addr[27:0] == echo[i][c] && reads[n].tag[11:9] == 3'(g))
                                group.push_back(reads[n]);
                        end
                        if (group.size() == 0 || !have_other)
                            continue;
                        f.addr = other.addr;
                        f.tag  = {3'(g), 3'(tile), other.tag[5:0]};
                        f.echo = echo[i][c];
                        forged_queue.push_back(f);
                        foreach (group[j]) begin
                            f.addr = group[j].addr;
                            f.tag  = {3'($urandom), 3'(tile + 1), group[j].tag[5:0]};
                            f.echo = {27'($urandom), 1'b1};
                            forged_queue.push_back(f);
                        end
                        limit = cyc + 200;
                        while (cyc < limit && (forged_queue.size() > 0 || rtr_rsp_credits != RSP_CREDITS))
                            @(cyc_ev);
                        wait_cycles(2);
                    end
            end
            if (pending_count != pending_held)
                fail($sformatf("%0d held requests answered by responses for other entries or tiles", pending_held - pending_count));

            // answer the held reads
            for (int i = 0; i < 4; i++)
                foreach (held[i][j])
                    release_held(held[i][j], cyc + 2 + 32 * i + j);
            wait_delivered(600);
        end
        note($sformatf("foreign entries: %0d entries held and named from another tile", entries_held));
    endtask

    task automatic run_nomatch();
        logic [51:0] held [6];
        longint      limit;
        all_ready();
        lat_min = 5;
        lat_max = 5;
        wait_quiet_end();

        // Light load, one response at a time, more than eight of them
        for (int i = 0; i < 12; i++) begin
            plan_at(i % 4, random_addr(), cyc + 2);
            wait_delivered();
        end
        wait_cycles(10);
        if (rtr_rsp_credits != RSP_CREDITS)
            fail($sformatf("router holds %0d response credits after light load", rtr_rsp_credits));

        // Mismatching responses for reads still pending
        for (int i = 0; i < 6; i++) begin
            held[i] = random_addr();
            hold_addr[longint'(held[i])] = 1'b1;
            plan_at(i % 4, held[i], 0);
        end
        limit = cyc + 200;
        while (current_reads_pending() < 6 && cyc < limit)
            @(cyc_ev);
        for (int i = 0; i < 6; i++) begin
            bad_queue.push_back(BAD_GENERATION);
            bad_queue.push_back(BAD_ECHO);
        end
        for (int i = 0; i < 4; i++)
            bad_queue.push_back(BAD_RANDOM);
        limit = cyc + 300;
        while (bad_queue.size() > 0 && cyc < limit)
            @(cyc_ev);
        wait_cycles(20);
        if (pending_count != 6)
            fail("a mismatching response completed a pending read");
        for (int i = 0; i < 6; i++)
            release_held(held[i], cyc + 2 + 2 * i);
        for (int i = 0; i < 6; i++)
            bad_queue.push_back(BAD_DUPLICATE);
        limit = cyc + 300;
        while (bad_queue.size() > 0 && cyc < limit)
            @(cyc_ev);
        if (bad_queue.size() > 0) begin
            fail("bench could not send duplicate responses");
            bad_queue = {};
        end
        wait_delivered();
        drain();
        check_counters();

        // Responses that name a held read's entry in another tile
        foreign_entry_case();

        // Random traffic with mismatching responses mixed in
        new_pool(16);
        random_phase();
        bad_pct = 10;
        random_traffic_on();
        wait_cycles(400);
        bad_pct = 0;
        drain();
        check_counters();

        // A long waiter list in one tile while other tiles' responses flow
        all_ready();
        long_list_case();
        drain();
        check_counters(1'b1);
        audit_read_credits();
    endtask

    task automatic run_random();
        longint stop_at;
        wait_quiet_end();
        new_pool(24 + $urandom % 40);
        rsp_junk = 1'b1;
        req_junk = 1'b1;
        random_phase();
        random_traffic_on();
        stop_at = cyc + 1400;
        fork
            while (cyc < stop_at) begin
                random_phase();
                bad_pct = $urandom % 4;
                wait_cycles(250 + $urandom % 150);
            end
            while (cyc < stop_at - 400) begin
                wait_cycles(300 + $urandom % 300);
                commit_seeds(random_seeds());
                wait_settled();
            end
            begin
                bit fenced = 1'b0;
                while (cyc < stop_at - 400) begin
                    logic [31:0] value [9];
                    wait_cycles(150 + $urandom % 150);
                    read_counters(value);
                    if (!fenced && $urandom % 2 == 0) begin
                        int p = $urandom % 4;
                        fenced = 1'b1;
                        ahb_write(REG_PORT_ENABLE, 32'(4'hF & ~(4'h1 << p)));
                        wait_settled();
                        wait_cycles(100);
                        ahb_write(REG_PORT_ENABLE, 32'hF);
                        wait_settled();
                    end
                end
            end
        join
        bad_pct = 0;
        all_ready();
        drain();
        check_counters(1'b1);
        audit_read_credits();
    endtask

    // -------------------------------------------------------------------
    // Run selection
    // -------------------------------------------------------------------

    // Each run is its own process, started once the engine is up
    bit run_go   = 1'b0;
    bit run_done = 1'b0;

    initial begin
        wait (run_go);
        if (test_name == "workload") begin
            run_workload();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "workload_high") begin
            run_workload_high();
            two_tile_case();
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "latency") begin
            run_latency();
            credit_loop_case();
            audit_read_credits();
            reset_in_traffic(0);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "collide") begin
            run_collide();
            slow_port_case();
            reset_in_traffic(1);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "core_reset") begin
            run_core_reset();
            reset_in_traffic(3);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "fab_reset") begin
            run_fab_reset();
            reset_in_traffic(4);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "both_reset") begin
            run_both_reset();
            reset_in_traffic(5);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "ahb") begin
            run_ahb();
            reset_in_traffic(6);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "limits") begin
            run_limits();
            stalled_port_case();
            answered_hold_case();
            reset_in_traffic(2);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "nomatch") begin
            run_nomatch();
            reset_in_traffic(7);
            run_done = 1'b1;
        end
    end

    initial begin
        wait (run_go);
        if (test_name == "random") begin
            run_random();
            run_done = 1'b1;
        end
    end

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", run_seed));
        void'($urandom(run_seed));
        trace = $test$plusargs("trace");
        wait (clocks_running);
        $display("run %s seed %0d core period %0d ps", test_name, run_seed, core_period_ps);
        case (test_name)
            "workload": run_limit = 9000;
            "workload_high": run_limit = 9000;
            "latency": run_limit = 10000;
            "collide": run_limit = 14000;
            "core_reset": run_limit = 30000;
            "fab_reset": run_limit = 15000;
            "both_reset": run_limit = 12000;
            "ahb": run_limit = 10000;
            "limits": run_limit = 24000;
            "nomatch": run_limit = 10000;
            "random": run_limit = 12000;
            default: begin
                fail($sformatf("unknown run %s", test_name));
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        if (test_name == "limits")
            rd_cap = 0;
        toggle_data = test_name == "workload" || test_name == "workload_high";
        power_on();
        run_go = 1'b1;
        wait (run_done);
        $display("FIGURE cycles %0d", cyc);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    initial begin : watchdog
        wait (clocks_running);
        while (cyc < run_limit && errors < 20)
            @(cyc_ev);
        if (errors >= 20)
            $display("BENCH FAIL after %0d errors", errors);
        else
            $display("ERROR watchdog: run %s still going after %0d core cycles", test_name, cyc);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
