// ------------------------------------------------------------------
// tie_low.v     kept kit tie-low cell
// ------------------------------------------------------------------

module tie_low (
    output wire low
);

    (* keep *)
    wire tied_low;

    (* keep *)
    sg13g2_tielo tie_cell (
        .L_LO (tied_low)
    );

    assign low = tied_low;

endmodule
