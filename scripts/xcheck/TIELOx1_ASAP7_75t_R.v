// Behavioural TIELOx1_ASAP7_75t_R for Icarus

module TIELOx1_ASAP7_75t_R (L);
    output L;

    assign L = 1'b0;

endmodule
