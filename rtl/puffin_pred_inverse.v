// DC step, AC step and their rounded inverses for a quantizer.
module puffin_pred_inverse (
    input  wire [4:0]  quant,
    output wire [5:0]  dc_step,
    output wire [5:0]  ac_step,
    output wire [18:0] dc_inverse,
    output wire [18:0] ac_inverse
);

    function [5:0] dc_step_of;
        input integer q;
        begin
            if (q <= 2)
                dc_step_of = 2 * q;
            else if (q <= 4)
                dc_step_of = 8;
            else
                dc_step_of = q / 2 + 6;
        end
    endfunction

    function [18:0] inverse_of;
        input integer step;
        begin
            inverse_of = (262144 + step / 2) / step;
        end
    endfunction

    wire [5:0]  dc_step_table    [0:31];
    wire [18:0] dc_inverse_table [0:31];
    wire [18:0] ac_inverse_table [0:31];

    // Quantizer 0 never reaches here, because the job decode takes it as 1.
    genvar q;
    generate
        for (q = 0; q < 32; q = q + 1) begin : g_quant
            assign dc_step_table[q]    = dc_step_of(q > 0 ? q : 1);
            assign dc_inverse_table[q] = inverse_of(dc_step_of(q > 0 ? q : 1));
            assign ac_inverse_table[q] = inverse_of(q > 0 ? 2 * q - 1 : 1);
        end
    endgenerate

    assign dc_step    = dc_step_table[quant];
    assign ac_step    = {quant, 1'b0} - 6'd1;
    assign dc_inverse = dc_inverse_table[quant];
    assign ac_inverse = ac_inverse_table[quant];

endmodule
