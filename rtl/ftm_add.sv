// Adder that synthesis maps as a block of its own, for the same reason as ftm_increment
//
// The narrower operand is widened inside, so that its zero bits are folded into the
// adder rather than tied across the block's edge.

(* keep_hierarchy *)
module ftm_add #(
    parameter int WIDTH = 48,
    parameter int WIDTH_B = 40
) (
    input  logic [WIDTH-1:0]   a,
    input  logic [WIDTH_B-1:0] b,
    output logic [WIDTH-1:0]   sum
);

    always_comb begin
        sum = a + WIDTH'(b);
    end

endmodule
