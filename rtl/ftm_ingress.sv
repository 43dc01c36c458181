// Ingress stream path of one port. Beats pass unchanged through the input register at the
// east edge and the output register at the west edge. Stage 1 keeps the packet's flow and
// arrival time from its first beat and copies the tag when the shim beat passes. A packet
// that is counted at its last beat goes through four more registers (two for the delay,
// then leading one and bucket) and leaves as one update request.

module ftm_ingress (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic [255:0] in_tdata,
    input  logic [31:0]  in_tkeep,
    input  logic         in_tlast,
    input  logic         in_tvalid,
    input  logic [15:0]  in_tuser,

    output logic [255:0] out_tdata,
    output logic [31:0]  out_tkeep,
    output logic         out_tlast,
    output logic         out_tvalid,
    output logic [15:0]  out_tuser,

    input  logic [39:0]  time_now,
    input  logic         update_enable,
    input  logic         ready,
    input  logic [4:0]   bucket_shift,

    output logic         upd_valid,
    output logic [8:0]   upd_flow,
    output logic [23:0]  upd_seq,
    output logic [39:0]  upd_delay,
    output logic [5:0]   upd_bucket
);

    // Input register
    logic         input_valid;
    logic         input_clk;
    logic [255:0] input_data;
    logic [31:0]  input_keep;
    logic         input_last;
    logic [15:0]  input_user;

    // Packet state at stage 1
    logic       discard;
    logic       expect_first;
    logic       shim_pending;
    logic [3:0] beat_index;
    logic [3:0] shim_beat;
    logic [1:0] shim_lane;
    logic       eligible;
    logic       tag_found;

    logic        accept;
    logic        first_beat;
    logic        shim_present;
    logic        shim_open;
    logic        shim_here;
    logic [1:0]  lane_here;
    logic        eligible_here;
    logic        tag_capture;
    logic        last_counted;
    logic [63:0] lane_word;

    // Packet context
    logic        context_clk;
    logic        tag_clk;
    logic [8:0]  context_flow;
    logic [39:0] context_arrival;
    logic [4:0]  context_shift;
    logic [23:0] tag_sequence;
    logic [39:0] tag_departure;

    // Update pipeline
    logic        commit_pending;
    logic        counted;

    logic        difference_valid;
    logic        difference_clk;
    logic [8:0]  difference_flow;
    logic [23:0] difference_sequence;
    logic [4:0]  difference_shift;
    logic [19:0] difference_low;
    logic        difference_borrow;
    logic [19:0] difference_high;

    logic        delay_valid;
    logic        delay_clk;
    logic [8:0]  delay_flow;
    logic [23:0] delay_sequence;
    logic [39:0] delay_value;
    logic [4:0]  delay_shift;

    logic        encode_valid;
    logic        encode_clk;
    logic [8:0]  encode_flow;
    logic [23:0] encode_sequence;
    logic [39:0] encode_delay;
    logic [4:0]  encode_shift;
    logic        encode_nonzero;
    logic [5:0]  encode_top;
    logic [1:0]  encode_mantissa;
    logic [1:0]  encode_low;

    logic        leading_nonzero;
    logic [5:0]  leading_top;
    logic [1:0]  leading_mantissa;
    logic [1:0]  shifted_low;

    logic        update_clk;
    logic [3:0]  octave;
    logic        span_small;
    logic        span_large;
    logic [5:0]  bucket;

    // Output
    logic        output_load;
    logic        output_clk;
    logic        output_open;
    logic        closing;

    // Input register
    always_ff @(posedge clk) begin
        input_valid <= reset_n & in_tvalid;
    end

    ftm_clock_gate u_input_gate (
        .clk(clk),
        .enable(in_tvalid),
        .test_enable(scan_en),
        .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= in_tdata;
        input_keep <= in_tkeep;
        input_last <= in_tlast;
        input_user <= in_tuser;
    end

    // Beat classification
    always_comb begin
        accept = input_valid & reset_n & ~discard;
        first_beat = accept & expect_first;
        shim_present = input_user[15];

        if (expect_first) begin
            shim_open = shim_present;
            shim_here = shim_present & (input_user[14:11] == 4'd0);
            lane_here = input_user[10:9];
            eligible_here = shim_present & update_enable & ready;
        end else begin
            shim_open = shim_pending;
            shim_here = shim_pending & (beat_index == shim_beat);
            lane_here = shim_lane;
            eligible_here = eligible;
        end

        tag_capture = accept & shim_here;
        last_counted = accept & input_last & eligible_here & (tag_found | shim_here) & ~input_user[0];
        lane_word = input_data[64*lane_here +: 64];
    end

    // Packet state
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            discard <= 1'b1;
            expect_first <= 1'b1;
            shim_pending <= 1'b0;
            beat_index <= 4'd0;
            eligible <= 1'b0;
            tag_found <= 1'b0;
        end else begin
            if (input_valid && discard && input_last) begin
                discard <= 1'b0;
            end

            if (accept) begin
                expect_first <= input_last;
                shim_pending <= shim_open & ~shim_here;
                beat_index <= expect_first ? 4'd1 : beat_index + 4'd1;
                eligible <= eligible_here;
                tag_found <= shim_here | (tag_found & ~expect_first);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (first_beat) begin
            shim_beat <= input_user[14:11];
            shim_lane <= input_user[10:9];
        end
    end

    // Flow, arrival time and bucket spacing of the packet
    ftm_clock_gate u_context_gate (
        .clk(clk),
        .enable(first_beat),
        .test_enable(scan_en),
        .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
        context_flow <= input_user[8:0];
        context_arrival <= time_now;
        context_shift <= bucket_shift;
    end

    // Tag from the shim lane
    ftm_clock_gate u_tag_gate (
        .clk(clk),
        .enable(tag_capture),
        .test_enable(scan_en),
        .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        tag_sequence <= lane_word[63:40];
        tag_departure <= lane_word[39:0];
    end

    // Commit one cycle after the last beat. The context and tag registers still hold this
    // packet then, because the next packet's first beat loads them at that edge at the
    // earliest.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            commit_pending <= 1'b0;
        end else begin
            commit_pending <= last_counted;
        end
    end

    assign counted = commit_pending & ({tag_sequence, tag_departure} != 64'd0);

    // Delay in two halves. A 40-bit subtraction in one cycle does not fit at the slow
    // corner once synthesis builds it as a ripple chain, so the borrow of the low half is
    // applied to the high half one cycle later.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= counted;
        end
    end

    ftm_clock_gate u_difference_gate (
        .clk(clk),
        .enable(counted),
        .test_enable(scan_en),
        .gated_clk(difference_clk)
    );

    always_ff @(posedge difference_clk) begin
        difference_flow <= context_flow;
        difference_sequence <= tag_sequence;
        difference_shift <= context_shift;
        {difference_borrow, difference_low} <= {1'b0, context_arrival[19:0]} - {1'b0, tag_departure[19:0]};
        difference_high <= context_arrival[39:20] - tag_departure[39:20];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            delay_valid <= 1'b0;
        end else begin
            delay_valid <= difference_valid;
        end
    end

    ftm_clock_gate u_delay_gate (
        .clk(clk),
        .enable(difference_valid),
        .test_enable(scan_en),
        .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        delay_flow <= difference_flow;
        delay_sequence <= difference_sequence;
        delay_value <= {difference_high - 20'(difference_borrow), difference_low};
        delay_shift <= difference_shift;
    end

    // Leading one of the delay and the two bits below it
    always_comb begin
        leading_nonzero = 1'b0;
        leading_top = 6'd0;
        leading_mantissa = 2'd0;
        for (int bit_index = 0; bit_index < 40; bit_index++) begin
            if (delay_value[bit_index]) begin
                leading_nonzero = 1'b1;
                leading_top = 6'(bit_index);
                if (bit_index >= 2) begin
                    leading_mantissa = delay_value[bit_index-1 -: 2];
                end
            end
        end
        shifted_low = 2'(delay_value >> delay_shift);
    end

    // A delay of 2^39 or more (a departure after the arrival, or a corrupt tag) is not
    // counted. Only the valid bit is dropped, so the packet makes no update request.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            encode_valid <= 1'b0;
        end else begin
            encode_valid <= delay_valid & ~delay_value[39];
        end
    end

    ftm_clock_gate u_encode_gate (
        .clk(clk),
        .enable(delay_valid),
        .test_enable(scan_en),
        .gated_clk(encode_clk)
    );

    always_ff @(posedge encode_clk) begin
        encode_flow <= delay_flow;
        encode_sequence <= delay_sequence;
        encode_delay <= delay_value;
        encode_shift <= delay_shift;
        encode_nonzero <= leading_nonzero;
        encode_top <= leading_top;
        encode_mantissa <= leading_mantissa;
        encode_low <= shifted_low;
    end

    // Bucket index. With e = top - shift, the shifted delay is below 4 when e < 2 and the
    // bucket is then the shifted delay itself, else it is 4*(e-1) + mantissa up to 63. The
    // octave e-1 lies in 1 to 15 in the last case, so four bits of the difference suffice.
    always_comb begin
        octave = encode_top[3:0] - encode_shift[3:0] - 4'd1;
        span_small = ~encode_nonzero | ({1'b0, encode_top} < {2'b00, encode_shift} + 7'd2);
        span_large = ({1'b0, encode_top} > {2'b00, encode_shift} + 7'd16);

        if (span_small) begin
            bucket = {4'd0, encode_low};
        end else if (span_large) begin
            bucket = 6'd63;
        end else begin
            bucket = {octave, encode_mantissa};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            upd_valid <= 1'b0;
        end else begin
            upd_valid <= encode_valid;
        end
    end

    ftm_clock_gate u_update_gate (
        .clk(clk),
        .enable(encode_valid),
        .test_enable(scan_en),
        .gated_clk(update_clk)
    );

    always_ff @(posedge update_clk) begin
        upd_flow <= encode_flow;
        upd_seq <= encode_sequence;
        upd_delay <= encode_delay;
        upd_bucket <= bucket;
    end

    // Closing beat. The open flag clears at the first reset edge, so only that edge sends one.
    assign closing = ~reset_n & output_open;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_tvalid <= closing;
            output_open <= 1'b0;
        end else begin
            out_tvalid <= accept;
            if (accept) begin
                output_open <= ~input_last;
            end
        end
    end

    // Output register
    assign output_load = accept | ~reset_n;

    ftm_clock_gate u_output_gate (
        .clk(clk),
        .enable(output_load),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (!reset_n) begin
            out_tdata <= '0;
            out_tkeep <= '1;
            out_tlast <= closing;
            out_tuser <= {15'd0, closing};
        end else begin
            out_tdata <= input_data;
            out_tkeep <= input_keep;
            out_tlast <= input_last;
            out_tuser <= input_user;
        end
    end

endmodule
