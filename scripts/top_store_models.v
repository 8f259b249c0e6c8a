// Proof models of the IHP top-store macro and clock gate, for make prove-top-store.

// SINGLE-PORT MACRO
// The read and write-through follow the kit's core behavioural model. The
// array is left out, and the proof drives stored with the word at A_ADDR
// before the edge. read_anyway is tied low in the original and left free in
// the mutant, where it makes the macro read during any write.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    wire [63:0] stored;
    wire        read_anyway;
    wire        read = A_REN | read_anyway;
    reg  [63:0] read_word;

    always @(posedge A_CLK) begin
        if (A_MEN && A_WEN) begin
            if (read)
                read_word <= (stored & ~A_BM) | (A_DIN & A_BM);
        end else if (A_MEN && read) begin
            read_word <= stored;
        end
    end

    assign A_DOUT = read_word;

endmodule

// CLOCK GATE
// Latch on the low phase, then AND, with the test enable ahead of the latch.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
