// Behavioural TIEHIx1_ASAP7_75t_R for Icarus

module TIEHIx1_ASAP7_75t_R (H);
    output H;

    assign H = 1'b1;

endmodule
