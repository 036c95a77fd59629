// Seeded H3 hash of a word address to its tile and bank
module rce_hash (
    input  logic [51:0]  addr,
    input  logic [259:0] seed,
    output logic [2:0]   tile,
    output logic [1:0]   bank
);

    logic [4:0] hash;

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            hash[k] = ^(addr & seed[52*k +: 52]);
        end
    end

    assign bank = hash[1:0];
    assign tile = hash[4:2];

endmodule
