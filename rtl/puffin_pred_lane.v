// One scaler lane: step times inverse, then the value times that factor, rounded.
module puffin_pred_lane (
    input  wire               clk,
    input  wire               load,
    input  wire signed [11:0] value,
    input  wire [5:0]         step,
    input  wire [18:0]        inverse,
    output wire signed [17:0] scaled
);

    reg signed [11:0] value_q;
    reg        [23:0] factor_q;                   // at most 61 * 2^18

    always @(posedge clk) begin
        if (load) begin
            value_q  <= value;
            factor_q <= step * inverse;
        end
    end

    wire signed [36:0] product = value_q * $signed({1'b0, factor_q});
    wire signed [36:0] rounded = product + 37'sd131072;

    assign scaled = rounded[35:18];

endmodule
