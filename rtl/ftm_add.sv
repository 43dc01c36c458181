// Adder that synthesis maps as a block of its own, for the same reason as ftm_increment

(* keep_hierarchy *)
module ftm_add #(
    parameter int WIDTH = 48
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    always_comb begin
        sum = a + b;
    end

endmodule
