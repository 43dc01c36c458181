// Core reset synchronizer with a minimum reset length and test bypass
//
// rst_n_in passes through two flops on clk. Once the second stage has fallen,
// it is held low for at least HOLD_CYCLES edges, counted by a thermometer
// that fills while the core is in reset. The AHB side sees the core reset
// only through its own hclk synchronizer, so without the hold a short pulse
// could end before a request that the AHB side launched unaware of it reached
// the bridge. The default of 24 covers the AHB side's worst case at 250 MHz,
// which is 17 edges.

module ftm_reset_sync #(
    parameter int HOLD_CYCLES = 24
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic                   stage1;
    logic                   stage2;
    logic [HOLD_CYCLES-2:0] hold;

    // Both edges of rst_n_in are synchronized because no scan flop in the kit
    // has an asynchronous reset. The hold gates only the second stage, so the
    // first stage feeds nothing else.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1 && (stage2 || hold[HOLD_CYCLES-2]);
    end

    // Hold count
    always_ff @(posedge clk) begin
        if (stage2) begin
            hold <= '0;
        end else begin
            hold <= {hold[HOLD_CYCLES-3:0], 1'b1};
        end
    end

    // In test mode the pin drives the reset directly
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
