// One scaler lane: a value times its factor, rounded.
module puffin_pred_lane (
    input  wire               clk,
    input  wire signed [11:0] value,
    input  wire [23:0]        factor,
    output wire signed [17:0] scaled
);

    // The value is held as six radix-4 digits of -2 to 2, so the product
    // starts from its partial products after the register.
    wire [12:0] bits = {value, 1'b0};

    reg [5:0]  negative;
    reg [5:0]  single;
    reg [5:0]  double;
    reg [23:0] factor_q;                          // at most 61 * 2^18

    // The clock runs only in the cycles that issue to the lanes.
    always @(posedge clk) begin : digits
        integer i;
        for (i = 0; i < 6; i = i + 1) begin
            negative[i] <= bits[2*i+2];
            single[i]   <= bits[2*i+1] ^ bits[2*i];
            double[i]   <= (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
        end
        factor_q <= factor;
    end

    // PRODUCT
    // Each partial product is the factor or twice it, complemented for a
    // negative digit with the one added at its lowest bit. 2^17 rounds.
    reg [36:0] rounded;
    reg [25:0] partial;

    always @(*) begin : product
        integer i;
        rounded = 37'd131072;
        for (i = 0; i < 6; i = i + 1) begin
            partial = ({26{single[i]}} & {2'b00, factor_q}) | ({26{double[i]}} & {1'b0, factor_q, 1'b0});
            partial = partial ^ {26{negative[i]}};
            rounded = rounded + ({{11{partial[25]}}, partial} << (2 * i)) + ({36'd0, negative[i]} << (2 * i));
        end
    end

    assign scaled = rounded[35:18];

endmodule
