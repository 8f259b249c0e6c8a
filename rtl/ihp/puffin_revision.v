// Revision byte of the ID register on IHP, a constant.
module puffin_revision (
    output wire [7:0] revision
);

    assign revision = 8'h03;

endmodule
