// ------------------------------------------------------------------
// kit_cell_models.v     four-state stand-ins for kit cells, simulation only
// ------------------------------------------------------------------

// These modules replace the kit's cell Verilog, which Icarus cannot
// compile, in the reset X check. They model the logic function with
// Verilog gate primitives so that an unknown input gives an unknown
// output. They carry no timing and are never used for synthesis.

`timescale 1ns/1ps

// ==================================================================
// Tie cells
// ==================================================================

module sg13g2_tielo (
    output wire L_LO
);

    assign L_LO = 1'b0;

endmodule

module sg13g2_tiehi (
    output wire L_HI
);

    assign L_HI = 1'b1;

endmodule

// ==================================================================
// Combinational spare gates
// ==================================================================

module sg13g2_inv_1 (
    input  wire A,
    output wire Y
);

    not (Y, A);

endmodule

module sg13g2_nand2_1 (
    input  wire A,
    input  wire B,
    output wire Y
);

    nand (Y, A, B);

endmodule

module sg13g2_nor2_1 (
    input  wire A,
    input  wire B,
    output wire Y
);

    nor (Y, A, B);

endmodule

module sg13g2_and2_1 (
    input  wire A,
    input  wire B,
    output wire X
);

    and (X, A, B);

endmodule

module sg13g2_or2_1 (
    input  wire A,
    input  wire B,
    output wire X
);

    or (X, A, B);

endmodule

module sg13g2_nor4_1 (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Y
);

    nor (Y, A, B, C, D);

endmodule

module sg13g2_nand4_1 (
    input  wire A,
    input  wire B,
    input  wire C,
    input  wire D,
    output wire Y
);

    nand (Y, A, B, C, D);

endmodule

module sg13g2_xor2_1 (
    input  wire A,
    input  wire B,
    output wire X
);

    xor (X, A, B);

endmodule

// An unknown select still gives a known output when both data inputs
// agree, as the real cell does.
module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_a21oi_1 (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    output wire Y
);

    wire product;

    and (product, A1, A2);
    nor (Y, product, B1);

endmodule

module sg13g2_a22oi_1 (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    wire product_a;
    wire product_b;

    and (product_a, A1, A2);
    and (product_b, B1, B2);
    nor (Y, product_a, product_b);

endmodule

// ==================================================================
// Flop with active-low asynchronous reset
// ==================================================================

// An unknown reset leaves Q at 0 only when it is 0 already and D is 0.
// Every other case gives an unknown Q.
module sg13g2_dfrbp_1 (
    input  wire CLK,
    input  wire D,
    input  wire RESET_B,
    output reg  Q,
    output wire Q_N
);

    always @(posedge CLK or negedge RESET_B) begin
        if (RESET_B === 1'b0)
            Q <= 1'b0;
        else if (RESET_B === 1'b1)
            Q <= D;
        else if (Q === 1'b0 && D === 1'b0)
            Q <= 1'b0;
        else
            Q <= 1'bx;
    end

    not (Q_N, Q);

endmodule

// ==================================================================
// Clock gate
// ==================================================================

// The latch is open while CLK is low. An unknown enable therefore gives
// an unknown GCLK pulse, which is the four-state truth. Note that Icarus
// runs a posedge block on a 0 to X edge, so flops behind such a gate
// still load their D input in this simulation.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg  enable_latch;
    wire enable_in;

    or (enable_in, GATE, SCE);

    always @(CLK or enable_in) begin
        if (CLK === 1'b0)
            enable_latch = enable_in;
        else if (CLK !== 1'b1)
            enable_latch = (enable_latch === enable_in) ? enable_latch : 1'bx;
    end

    and (GCLK, CLK, enable_latch);

endmodule
