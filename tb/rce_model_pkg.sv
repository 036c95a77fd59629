// Reference model of Massasauga-RCE: hashing, tags, data words and registers
package rce_model_pkg;

    // Link and reset constants
    localparam int QUIET_CYCLES     = 1024;
    localparam int CREDIT_DELAY     = 32;
    localparam int RSP_CREDITS      = 8;
    localparam int MAX_READ_CREDITS = 63;
    localparam int LINK_SKEW        = 16;
    localparam int RSP_LIFETIME     = 1000;

    // Read credit pulse on the pins to the read it pays for, with a read waiting
    localparam int CREDIT_TO_READ   = 2;

    // Pending-read entries in each bank, as the engine is built
    localparam int ENTRIES_PER_BANK = 8;

    // Fixed latencies
    localparam int READ_LATENCY      = 6;
    localparam int RESPONSE_LATENCY  = 7;
    localparam int RESPONSE_LIMIT    = 8;

    // Cycles to the bank cycle on an idle engine, from a request taken and
    // from a response on the pins
    localparam int REQUEST_TO_BANK   = 3;
    localparam int RESPONSE_TO_CLOSE = 2;

    // Fabric-domain registers
    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CONTROL     = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h008;
    localparam logic [11:0] REG_PORT_ENABLE = 12'h00C;
    localparam logic [11:0] REG_SEED_STAGE  = 12'h010;
    localparam logic [11:0] REG_SEED        = 12'h040;

    // Core-domain registers
    localparam logic [11:0] REG_CORE_STATUS = 12'h100;
    localparam logic [11:0] REG_OUTSTANDING = 12'h110;
    localparam logic [11:0] REG_REQUESTS    = 12'h120;
    localparam logic [11:0] REG_MERGES      = 12'h124;
    localparam logic [11:0] REG_ALLOCATIONS = 12'h128;
    localparam logic [11:0] REG_READS       = 12'h12C;
    localparam logic [11:0] REG_RESPONSES   = 12'h130;
    localparam logic [11:0] REG_WAITERS     = 12'h134;
    localparam logic [11:0] REG_STALLS      = 12'h138;
    localparam logic [11:0] REG_DROPPED     = 12'h13C;
    localparam logic [11:0] REG_DISCARDED   = 12'h140;

    localparam logic [31:0] ID_VALUE = 32'h5243_4501;

    typedef logic [4:0][51:0] seeds_t;

    // Seed k has bits k, k+5, k+10 and so on below 52
    function automatic seeds_t reset_seeds();
        seeds_t seeds;
        seeds = '0;
        for (int k = 0; k < 5; k++)
            for (int i = k; i < 52; i += 5)
                seeds[k][i] = 1'b1;
        return seeds;
    endfunction

    // H3 hash, returned as {tile[2:0], bank[1:0]}, the order of tag bits 8 to 4
    function automatic logic [4:0] bank_of(logic [51:0] addr, seeds_t seeds);
        logic [4:0] h;
        for (int k = 0; k < 5; k++)
            h[k] = ^(addr & seeds[k]);
        return h;
    endfunction

    // Read tag fields
    function automatic logic [2:0] tag_generation(logic [11:0] tag);
        return tag[11:9];
    endfunction

    function automatic logic [4:0] tag_bank(logic [11:0] tag);
        return tag[8:4];
    endfunction

    function automatic logic [8:0] tag_entry(logic [11:0] tag);
        return tag[8:0];
    endfunction

    // Router data: a word fixed by the address, XORed with a pattern unique to
    // each response. Odd responses invert the pattern. The power-virus runs
    // send the inverse of the previous response instead.
    function automatic logic [63:0] address_word(logic [51:0] addr);
        return {addr[31:0], addr[51:20]} ^ 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function automatic logic [63:0] response_pattern(int unsigned number);
        logic [63:0] pattern;
        pattern = {32'h0, number};
        return number[0] ? ~pattern : pattern;
    endfunction

    function automatic logic [63:0] response_data(logic [51:0] addr, int unsigned number);
        return address_word(addr) ^ response_pattern(number);
    endfunction

    // Recover the response number from a delivered word, or return 0 if the
    // word belongs to no response for this address
    function automatic bit response_number(logic [63:0] data, logic [51:0] addr, output int unsigned number);
        logic [63:0] pattern;
        logic        inverted;
        pattern  = data ^ address_word(addr);
        inverted = pattern[63];
        if (inverted)
            pattern = ~pattern;
        number = pattern[31:0];
        return pattern[63:32] == 32'h0 && pattern[0] == inverted;
    endfunction

    // Register words
    function automatic logic [31:0] seed_low(logic [51:0] seed);
        return seed[31:0];
    endfunction

    function automatic logic [31:0] seed_high(logic [51:0] seed);
        return {12'h0, seed[51:32]};
    endfunction

endpackage
