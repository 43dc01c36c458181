// Read-modify-write engine for the delay bucket banks of one port. It runs the same
// frame as the record engine: the read issues in an even cycle, the word lands in the
// read register, and one 32-bit counter of it is incremented into the result register
// in the odd cycle that issues the write-back, three cycles after the read. A read that
// meets the previous operation on the same word takes the word from the result register.

module ftm_bucket_update (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         read_slot,
    input  logic         clearing,

    // updates from ingress
    input  logic         upd_valid,
    input  logic [4:0]   upd_group,
    input  logic [5:0]   upd_bucket,

    // register operations
    input  logic         reg_request,
    input  logic         reg_write,
    input  logic         reg_bank,
    input  logic [7:0]   reg_addr,
    input  logic [1:0]   reg_lane,
    input  logic [31:0]  reg_wdata,
    output logic         reg_issue,
    output logic         reg_done,

    // bank pair
    output logic         access_valid,
    output logic         access_write,
    output logic         access_bank,
    output logic [7:0]   access_addr,
    input  logic [127:0] bank0_rdata,
    input  logic [127:0] bank1_rdata,
    output logic [127:0] result
);

    // Update capture
    logic        capture_clk;
    logic [4:0]  capture_group;
    logic [5:0]  capture_bucket;
    logic        update_wait;
    logic        arrival_delay1;
    logic        arrival_delay2;

    // Issue
    logic        update_issue;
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
    logic        read_data_clk;
    logic        read_data_load;
    logic [127:0] read_data;

    // Modify stage
    logic        modify_stage_clk;
    logic        modify_stage_load;
    logic        modify_update;
    logic        modify_register;
    logic        modify_writes;
    logic [7:0]  modify_hit_copy;
    logic        modify_bank;
    logic [7:0]  modify_addr;
    logic        operand_clk;
    logic [1:0]  operand_lane;

    // Counter arithmetic
    logic [127:0] word;
    logic [127:0] lane_next;
    logic [127:0] updated_word;
    logic [127:0] register_word;

    // Result
    logic         result_clk;
    logic         result_load;
    logic [127:0] result_next;

    // Update capture

    ftm_clock_gate u_capture_gate (
        .clk(clk),
        .enable(upd_valid),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_group  <= upd_group;
        capture_bucket <= upd_bucket;
    end

    // An update that arrives in an odd cycle waits one cycle in the capture register.
    // Its lane moves on two cycles after arrival, before the next update can overwrite
    // it, and stays until its modify cycle three or four cycles after arrival.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            update_wait    <= 1'b0;
            arrival_delay1 <= 1'b0;
            arrival_delay2 <= 1'b0;
        end else begin
            update_wait    <= upd_valid & ~read_slot;
            arrival_delay1 <= upd_valid;
            arrival_delay2 <= arrival_delay1;
        end
    end

    // Issue, traffic first

    assign update_issue = read_slot & (upd_valid | update_wait);
    assign reg_issue    = read_slot & reg_request & ~update_issue;
    assign issue        = update_issue | reg_issue;
    assign issue_write  = update_issue | reg_write;

    // Word {group[4:1], bucket[5:2]} of bank group[0]
    always_comb begin
        issue_bank = reg_bank;
        issue_addr = reg_addr;
        if (update_wait) begin
            issue_bank = capture_group[0];
            issue_addr = {capture_group[4:1], capture_bucket[5:2]};
        end else if (upd_valid) begin
            issue_bank = upd_group[0];
            issue_addr = {upd_group[4:1], upd_bucket[5:2]};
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
            read_update   <= update_issue;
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

    // Read register

    assign read_data_load = read_slot & (read_update | read_register) & ~read_hit;

    ftm_clock_gate u_read_data_gate (
        .clk(clk),
        .enable(read_data_load),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        read_data <= read_bank ? bank1_rdata : bank0_rdata;
    end

    // Modify stage

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            modify_update   <= 1'b0;
            modify_register <= 1'b0;
            modify_writes   <= 1'b0;
        end else if (read_slot) begin
            modify_update   <= read_update;
            modify_register <= read_register;
            modify_writes   <= read_writes;
        end
    end

    assign modify_stage_load = read_slot & (read_update | read_register);

    ftm_clock_gate u_modify_stage_gate (
        .clk(clk),
        .enable(modify_stage_load),
        .test_enable(scan_en),
        .gated_clk(modify_stage_clk)
    );

    always_ff @(posedge modify_stage_clk) begin
        modify_bank <= read_bank;
        modify_addr <= read_addr;
    end

    ftm_clock_gate u_operand_gate (
        .clk(clk),
        .enable(arrival_delay2),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_lane <= capture_bucket[1:0];
    end

    // Forwarding select, one copy of the hit flag per 16 bits of the word
    // The copies share clock, enable and reset, so synthesis would merge them into one
    // flop. The keep attribute on each process holds all eight apart.
    for (genvar copy = 0; copy < 8; copy++) begin : g_select
        (* keep *)
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                modify_hit_copy[copy] <= 1'b0;
            end else if (read_slot) begin
                modify_hit_copy[copy] <= read_hit;
            end
        end

        assign word[16*copy +: 16] = modify_hit_copy[copy] ? result[16*copy +: 16] : read_data[16*copy +: 16];
    end

    // Every lane has its own incrementer, so the lane select stays off the carry chain
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        ftm_increment #(.WIDTH(32)) u_increment (
            .value(word[32*lane +: 32]),
            .sum(lane_next[32*lane +: 32])
        );
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            updated_word[32*lane +: 32] = word[32*lane +: 32];
            if (operand_lane == 2'(lane)) begin
                updated_word[32*lane +: 32] = lane_next[32*lane +: 32];
            end
        end
    end

    // Register access, merged into one lane for a write
    // The lane is picked by a constant-index loop. Written at a variable offset, the
    // part-select becomes an out-of-range slice in the Verilog that Yosys writes, and the
    // simulator then reads that slice as zero.
    always_comb begin
        register_word = word;
        for (int lane = 0; lane < 4; lane++) begin
            if (modify_writes && reg_lane == 2'(lane)) begin
                register_word[32*lane +: 32] = reg_wdata;
            end
        end
    end

    // Result register, zero during the clear sweep
    assign result_next = ({128{modify_update}} & updated_word) | ({128{modify_register}} & register_word);
    assign result_load = (~read_slot & (modify_update | modify_register)) | clearing;

    ftm_clock_gate u_result_gate (
        .clk(clk),
        .enable(result_load),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= result_next;
    end

    // Bank access: reads in even cycles, write-backs in odd cycles
    assign access_valid = read_slot ? (issue & ~issue_hit) : modify_writes;
    assign access_write = ~read_slot;
    assign access_bank  = read_slot ? issue_bank : modify_bank;
    assign access_addr  = read_slot ? issue_addr : modify_addr;

    assign reg_done = read_slot & modify_register;

endmodule
