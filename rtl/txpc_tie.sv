// Constant bit driven by its own tie cell of the library.
module txpc_tie #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

    if (VALUE) begin : g_high
        TIEHIx1_ASAP7_75t_R u_cell (
            .H(value)
        );
    end else begin : g_low
        TIELOx1_ASAP7_75t_R u_cell (
            .L(value)
        );
    end

endmodule
