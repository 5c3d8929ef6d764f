// ==========================================================================
// gl_fakeregfile_64x64_stuck.v : 64x64 register file with one stuck bit
// ==========================================================================

module fakeregfile_64x64 (
    output reg  [63:0] rdata_out,
    input  wire [5:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [63:0] wdata_in,
    input  wire        wen_in,
    input  wire [63:0] wmask_in,
    input  wire [5:0]  waddr_in,
    input  wire        wclk
);

    // Bit 9 of word 0x2A always reads 0, in every header queue's macro
    localparam [5:0] STUCK_ADDR = 6'h2A;
    localparam       STUCK_BIT  = 9;

    reg [63:0] mem [0:63];

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the word written at the same edge returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
            if (raddr_in == STUCK_ADDR) begin
                rdata_out[STUCK_BIT] <= 1'b0;
            end
        end
    end

endmodule
