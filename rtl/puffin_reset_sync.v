// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module puffin_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    wire released;

    puffin_sync u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // Scan controls every flop reset directly from the port.
    assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
