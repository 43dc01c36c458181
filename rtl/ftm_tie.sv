// Constant bit on a kit tie cell, so that it stays a cell of its own through the flow

module ftm_tie #(
    parameter logic VALUE = 1'b0
) (
    output logic value
);

    if (VALUE) begin : gen_tie
        TIEHIx1_ASAP7_75t_R u_cell (
            .H(value)
        );
    end else begin : gen_tie
        TIELOx1_ASAP7_75t_R u_cell (
            .L(value)
        );
    end

endmodule
