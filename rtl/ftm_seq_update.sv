// Read-modify-write engine for the sequence banks of one port. A request from egress
// issues its read in an even cycle. Two cycles later the macro data, or the result of
// the previous operation on the same word, goes back to egress as the sequence number
// and, incremented, straight into the result register, which holds it until the
// write-back three cycles after the read. There is no read register on this path.

module ftm_seq_update (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        read_slot,
    input  logic        clearing,

    // requests from egress
    input  logic        seq_req_valid,
    input  logic [8:0]  seq_req_flow,
    output logic        seq_rsp_valid,
    output logic [23:0] seq_rsp_value,

    // register operations
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic        reg_bank,
    input  logic [7:0]  reg_addr,
    input  logic [23:0] reg_wdata,
    output logic        reg_issue,
    output logic        reg_done,

    // bank pair
    output logic        access_valid,
    output logic        access_write,
    output logic        access_bank,
    output logic [7:0]  access_addr,
    input  logic [23:0] bank0_rdata,
    input  logic [23:0] bank1_rdata,
    output logic [23:0] result
);

    // Request wait
    logic        wait_clk;
    logic        wait_load;
    logic        request_wait;
    logic [8:0]  wait_flow;

    // Issue
    logic        request_issue;
    logic        issue;
    logic        issue_write;
    logic        issue_bank;
    logic [7:0]  issue_addr;
    logic        issue_hit;

    // Read stage
    logic        read_stage_clk;
    logic        read_update;
    logic        read_register;
    logic        read_writes;
    logic        read_hit;
    logic        read_bank;
    logic [7:0]  read_addr;

    // Write stage
    logic        write_stage_clk;
    logic        write_stage_load;
    logic        write_register;
    logic        write_pending;
    logic        write_bank;
    logic [7:0]  write_addr;

    // Result
    logic [23:0] word;
    logic [23:0] word_next;
    logic        result_clk;
    logic        result_load;
    logic [23:0] result_next;

    // Request wait, for a request that arrives in an odd cycle

    assign wait_load = seq_req_valid & ~read_slot;

    ftm_clock_gate u_wait_gate (
        .clk(clk),
        .enable(wait_load),
        .test_enable(scan_en),
        .gated_clk(wait_clk)
    );

    always_ff @(posedge wait_clk) begin
        wait_flow <= seq_req_flow;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_wait <= 1'b0;
        end else begin
            request_wait <= wait_load;
        end
    end

    // Issue, traffic first

    assign request_issue = read_slot & (seq_req_valid | request_wait);
    assign reg_issue     = read_slot & reg_request & ~request_issue;
    assign issue         = request_issue | reg_issue;
    assign issue_write   = request_issue | reg_write;

    always_comb begin
        issue_bank = reg_bank;
        issue_addr = reg_addr;
        if (request_wait) begin
            issue_bank = wait_flow[0];
            issue_addr = wait_flow[8:1];
        end else if (seq_req_valid) begin
            issue_bank = seq_req_flow[0];
            issue_addr = seq_req_flow[8:1];
        end
    end

    // Only the operation of the previous read slot can still be in flight
    assign issue_hit = issue & read_writes & (read_bank == issue_bank) & (read_addr == issue_addr);

    // Read stage

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_update   <= 1'b0;
            read_register <= 1'b0;
            read_writes   <= 1'b0;
            read_hit      <= 1'b0;
        end else if (read_slot) begin
            read_update   <= request_issue;
            read_register <= reg_issue;
            read_writes   <= issue & issue_write;
            read_hit      <= issue_hit;
        end
    end

    ftm_clock_gate u_read_stage_gate (
        .clk(clk),
        .enable(issue),
        .test_enable(scan_en),
        .gated_clk(read_stage_clk)
    );

    always_ff @(posedge read_stage_clk) begin
        read_bank <= issue_bank;
        read_addr <= issue_addr;
    end

    // Forwarding select, valid in the even cycle after the macro read
    always_comb begin
        word = read_bank ? bank1_rdata : bank0_rdata;
        if (read_hit) begin
            word = result;
        end
    end

    assign seq_rsp_valid = read_slot & read_update;
    assign seq_rsp_value = word;

    // Result register, zero during the clear sweep
    ftm_increment #(.WIDTH(24)) u_increment (
        .value(word),
        .sum(word_next)
    );

    assign result_next = ({24{read_update}} & word_next)
                       | ({24{read_register & read_writes}} & reg_wdata)
                       | ({24{read_register & ~read_writes}} & word);
    assign result_load = (read_slot & (read_update | read_register)) | clearing;

    ftm_clock_gate u_result_gate (
        .clk(clk),
        .enable(result_load),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= result_next;
    end

    // Write stage

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_register <= 1'b0;
            write_pending  <= 1'b0;
        end else if (read_slot) begin
            write_register <= read_register;
            write_pending  <= read_writes;
        end
    end

    assign write_stage_load = read_slot & read_writes;

    ftm_clock_gate u_write_stage_gate (
        .clk(clk),
        .enable(write_stage_load),
        .test_enable(scan_en),
        .gated_clk(write_stage_clk)
    );

    always_ff @(posedge write_stage_clk) begin
        write_bank <= read_bank;
        write_addr <= read_addr;
    end

    // Bank access: reads in even cycles, write-backs in odd cycles
    assign access_valid = read_slot ? (issue & ~issue_hit) : write_pending;
    assign access_write = ~read_slot;
    assign access_bank  = read_slot ? issue_bank : write_bank;
    assign access_addr  = read_slot ? issue_addr : write_addr;

    assign reg_done = ~read_slot & write_register;

endmodule
