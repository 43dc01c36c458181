// Incrementer that synthesis maps as a block of its own
//
// Mapped inside the flat block, a carry chain only has to meet the depth of the deepest
// cone in the block, so the increments in the record and sequence loops came out as
// ripple chains of about 500 ps at SS. Kept apart, the mapper gives each its own least
// depth.

(* keep_hierarchy *)
module ftm_increment #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] value,
    output logic [WIDTH-1:0] sum
);

    always_comb begin
        sum = value + WIDTH'(1);
    end

endmodule
