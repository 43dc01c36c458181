// Read-modify-write engine for the flow record banks of one port. An update or a
// register operation issues its read in an even cycle, the word lands in the read
// register, and the new record is formed into the result register in the odd cycle
// three cycles after the read issued, which is also when its write-back issues. A read
// that issues while the previous operation on the same word is still in flight skips
// the macro and takes that operation's result from the result register.

module ftm_record_update (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         read_slot,
    input  logic         clearing,

    // updates from ingress
    input  logic         upd_valid,
    input  logic [8:0]   upd_flow,
    input  logic [23:0]  upd_seq,
    input  logic [39:0]  upd_delay,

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
    logic [8:0]  capture_flow;
    logic [23:0] capture_seq;
    logic [39:0] capture_delay;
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
    logic [23:0] operand_seq;
    logic [39:0] operand_delay;

    // Record arithmetic
    logic [127:0] word;
    logic [23:0]  expected;
    logic         valid;
    logic [14:0]  reorders;
    logic [15:0]  losses;
    logic [23:0]  packets;
    logic [14:0]  reorders_next;
    logic [23:0]  packets_next;
    logic [47:0]  delay_sum_next;
    logic [47:0]  delay_sum;
    logic         behind;
    logic         late;
    logic [15:0]  loss_sum;
    logic [23:0]  next_seq;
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
        capture_flow  <= upd_flow;
        capture_seq   <= upd_seq;
        capture_delay <= upd_delay;
    end

    // An update that arrives in an odd cycle waits one cycle in the capture register.
    // Its operands move on two cycles after arrival, before the next update can
    // overwrite them, and stay until its modify cycle three or four cycles after arrival.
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

    always_comb begin
        issue_bank = reg_bank;
        issue_addr = reg_addr;
        if (update_wait) begin
            issue_bank = capture_flow[0];
            issue_addr = capture_flow[8:1];
        end else if (upd_valid) begin
            issue_bank = upd_flow[0];
            issue_addr = upd_flow[8:1];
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
        operand_seq   <= capture_seq;
        operand_delay <= capture_delay;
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

    assign expected  = word[23:0];
    assign valid     = word[24];
    assign reorders  = word[39:25];
    assign losses    = word[55:40];
    assign packets   = word[79:56];
    assign delay_sum = word[127:80];

    // The loss sum is formed beside the sequence compare and selected by it, so the
    // compare never feeds an adder inside the forwarding loop.
    assign behind   = (operand_seq - expected) >= 24'h80_0000;
    assign late     = valid & behind;
    assign loss_sum = losses + operand_seq[15:0] - expected[15:0];
    assign next_seq = operand_seq + 24'd1;

    ftm_increment #(.WIDTH(15)) u_reorders_increment (
        .value(reorders),
        .sum(reorders_next)
    );

    ftm_increment #(.WIDTH(24)) u_packets_increment (
        .value(packets),
        .sum(packets_next)
    );

    ftm_add #(.WIDTH(48), .WIDTH_B(40)) u_delay_add (
        .a(delay_sum),
        .b(operand_delay),
        .sum(delay_sum_next)
    );

    // Updated record
    assign updated_word[23:0]   = late ? expected : next_seq;
    assign updated_word[24]     = 1'b1;
    assign updated_word[39:25]  = late ? reorders_next : reorders;
    assign updated_word[55:40]  = (valid & ~behind) ? loss_sum : losses;
    assign updated_word[79:56]  = packets_next;
    assign updated_word[127:80] = delay_sum_next;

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
