// ------------------------------------------------------------------
// prefix_adder.v     Kogge-Stone adder with a kept middle level
// ------------------------------------------------------------------

module prefix_adder #(
    parameter WIDTH = 33
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS       = $clog2(WIDTH);
    localparam LOWER_LEVELS = LEVELS / 2;

    // One level of the tree on {generate, propagate}: each position takes
    // the group that ends span bits below it
    function [2*WIDTH-1:0] combine;
        input [2*WIDTH-1:0] groups;
        input integer       span;
        reg   [WIDTH-1:0]   group_generate;
        reg   [WIDTH-1:0]   group_propagate;
        reg   [WIDTH-1:0]   next_generate;
        reg   [WIDTH-1:0]   next_propagate;
        integer             position;
        begin
            group_generate  = groups[2*WIDTH-1:WIDTH];
            group_propagate = groups[WIDTH-1:0];
            next_generate   = group_generate;
            next_propagate  = group_propagate;
            for (position = span; position < WIDTH; position = position + 1) begin
                next_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position - span]);
                next_propagate[position] = group_propagate[position] & group_propagate[position - span];
            end
            combine = {next_generate, next_propagate};
        end
    endfunction

    // ------------------------------------------------------------------
    // Bit generate and propagate
    // ------------------------------------------------------------------

    wire [WIDTH-1:0] bit_generate   = a & b;
    wire [WIDTH-1:0] bit_propagate  = a ^ b;
    wire [WIDTH-1:0] first_generate = {bit_generate[WIDTH-1:1], bit_generate[0] | (bit_propagate[0] & carry_in)};

    // ------------------------------------------------------------------
    // Carry tree
    // ------------------------------------------------------------------

    // The groups after the lower half of the levels are kept, because ABC
    // otherwise folds the tree into a ripple chain wherever the path looks
    // shorter than the clock period.
    (* keep *)
    wire [2*WIDTH-1:0] middle_groups;

    wire [2*WIDTH-1:0] level_groups [0:LEVELS];

    assign level_groups[0] = {first_generate, bit_propagate};

    genvar level;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tree
            if (level == LOWER_LEVELS - 1) begin : middle
                assign middle_groups           = combine(level_groups[level], 1 << level);
                assign level_groups[level + 1] = middle_groups;
            end else begin : step
                assign level_groups[level + 1] = combine(level_groups[level], 1 << level);
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------

    wire [WIDTH-1:0] carry = level_groups[LEVELS][2*WIDTH-1:WIDTH];

    assign sum = bit_propagate ^ {carry[WIDTH-2:0], carry_in};

endmodule
