// Reset synchronizer
module swc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out,
    output wire rst_n_sync_out
);

    reg release1;
    reg release2;
    reg sync1;
    reg sync2;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            release1 <= 1'b0;
            release2 <= 1'b0;
        end else begin
            release1 <= 1'b1;
            release2 <= release1;
        end
    end

    // Both edges synchronized, so that a register on this copy changes on a
    // reset only after a clock edge, on a timed path
    always @(posedge clk) begin
        sync1 <= rst_n_in;
        sync2 <= sync1;
    end

    // Bypass in test mode
    assign rst_n_out = test_mode ? rst_n_in : release2;
    assign rst_n_sync_out = test_mode ? rst_n_in : sync2;

endmodule
