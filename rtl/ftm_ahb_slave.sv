// AHB-Lite slave on hclk, serving one transfer at a time. ID and STATUS are
// answered here with no wait state, and every other aligned word access goes
// to the bridge while hreadyout is held low until the core side answers. Bad
// sizes, unaligned addresses and core accesses while the core is in reset end
// at once with the two-cycle ERROR response.

module ftm_ahb_slave (
    input  logic        hclk,
    input  logic        ahb_hresetn,
    input  logic        scan_en,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // core state, on clk
    input  logic        core_reset_n,
    input  logic [1:0]  port_ready,

    // fabric side state
    output logic        fabric_reset,
    output logic        core_in_reset,

    // bridge, hclk side
    output logic        request,
    output logic        request_write,
    output logic [13:0] request_addr,
    output logic [31:0] request_wdata,
    input  logic        pending,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    localparam logic [23:0] ID_PART = 24'h4654_4D;
    localparam logic [7:0]  ID_REVISION = 8'h02;

    typedef enum logic [1:0] {
        IDLE,
        ERROR,
        LAUNCH,
        RESPONSE
    } state_t;

    state_t      state;
    logic        hresetn_sync;
    logic        core_reset_n_sync;
    logic [1:0]  port_ready_sync;
    logic [31:0] status;
    logic [7:0]  revision;
    logic        transfer;
    logic        local_access;
    logic        access_error;
    logic        complete;
    logic        address_load;
    logic        address_clk;
    logic        rdata_load;
    logic        rdata_clk;
    logic        hreadyout_q;
    logic        hresp_q;
    logic [31:0] hrdata_q;
    logic        write_q;
    logic [13:0] addr_q;

    // Fabric reset. Assertion waits for the synchronized copy, so an
    // asynchronous fall of the pin never reaches a flop directly. Release
    // follows the pin, so a transfer at the first edge with the pin high is
    // taken.
    ftm_sync u_hresetn_sync (
        .clk(hclk),
        .d(ahb_hresetn),
        .q(hresetn_sync)
    );

    assign fabric_reset = !ahb_hresetn && !hresetn_sync;

    // Core state
    ftm_sync u_core_reset_sync (
        .clk(hclk),
        .d(core_reset_n),
        .q(core_reset_n_sync)
    );

    ftm_sync #(
        .WIDTH(2)
    ) u_ready_sync (
        .clk(hclk),
        .d(port_ready),
        .q(port_ready_sync)
    );

    assign core_in_reset = !core_reset_n_sync;
    assign status = {30'd0, &port_ready_sync && !core_in_reset, core_in_reset};

    // Address phase
    assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign local_access = ahb_haddr[15:3] == 13'd0;
    assign access_error = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || (!local_access && core_in_reset);

    // Transfer state. A request abandoned by a fabric reset can still be
    // pending, so a new transfer waits in LAUNCH and its response is dropped.
    assign request = state == LAUNCH && !pending && !core_in_reset;
    assign complete = state == RESPONSE && !pending;

    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    hreadyout_q <= 1'b1;
                    hresp_q <= 1'b0;
                    if (transfer && access_error) begin
                        state <= ERROR;
                        hreadyout_q <= 1'b0;
                        hresp_q <= 1'b1;
                    end else if (transfer && !local_access) begin
                        state <= LAUNCH;
                        hreadyout_q <= 1'b0;
                    end
                end

                ERROR: begin
                    state <= IDLE;
                    hreadyout_q <= 1'b1;
                end

                LAUNCH: begin
                    if (core_in_reset) begin
                        state <= ERROR;
                        hresp_q <= 1'b1;
                    end else if (!pending) begin
                        state <= RESPONSE;
                    end
                end

                RESPONSE: begin
                    if (!pending && response_error) begin
                        state <= ERROR;
                        hresp_q <= 1'b1;
                    end else if (!pending) begin
                        state <= IDLE;
                        hreadyout_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Address register
    assign address_load = state == IDLE && transfer;

    ftm_clock_gate u_address_gate (
        .clk(hclk),
        .enable(address_load),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
        write_q <= ahb_hwrite;
        addr_q <= ahb_haddr[15:2];
    end

    // Revision field of ID
    // Each bit comes from a tie cell of its own, so that a later revision
    // changes only the wiring of these bits.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_revision
        ftm_tie #(
            .VALUE(ID_REVISION[bit_index])
        ) u_tie (
            .value(revision[bit_index])
        );
    end

    // Read data
    assign rdata_load = (address_load && local_access) || complete;

    ftm_clock_gate u_rdata_gate (
        .clk(hclk),
        .enable(rdata_load),
        .test_enable(scan_en),
        .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (state == RESPONSE) begin
            hrdata_q <= response_rdata;
        end else if (ahb_haddr[2]) begin
            hrdata_q <= status;
        end else begin
            hrdata_q <= {ID_PART, revision};
        end
    end

    // Bridge request
    assign request_write = write_q;
    assign request_addr = addr_q;
    assign request_wdata = ahb_hwdata;

    // Outputs come straight from flops for the 1.8 ns output budget
    assign ahb_hrdata = hrdata_q;
    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp = hresp_q;

endmodule
