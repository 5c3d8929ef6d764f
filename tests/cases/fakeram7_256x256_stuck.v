// ==========================================================================
// fakeram7_256x256_stuck.v : 256x256 SRAM model with one stuck bit
// ==========================================================================

// Stands in for rtl/models/fakeram7_256x256.v in the stuck-bit BIST test.
// Bit 37 of word 0xA5 always reads 1, so March C- must flag the replay
// buffer (BIST_RESULT bit 11) and no other macro.
module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    localparam [7:0] STUCK_ADDR = 8'hA5;
    localparam       STUCK_BIT  = 37;

    reg [255:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
            if (addr_in == STUCK_ADDR) begin
                rd_out[STUCK_BIT] <= 1'b1;
            end
        end
    end

endmodule
