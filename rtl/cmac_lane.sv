// One complex multiply-accumulate lane of the correlator.
// Each cycle it multiplies a chip by a coefficient in two stages and adds the
// product to the accumulator of the window half that the chip belongs to, the
// lower 20 bits first and the upper 20 bits a cycle later. In
// derotation the coefficient input carries a phasor and the product is rounded
// and saturated into a rotated chip instead of being accumulated.

module cmac_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic        in_rotate,
    input  logic        in_first,
    input  logic        in_last,
    input  logic        in_half,
    input  logic [31:0] in_chip,
    input  logic [31:0] in_coef,
    output logic        result_valid,
    output logic [79:0] result_half1,
    output logic [79:0] result_half2,
    output logic        rotated_valid,
    output logic [31:0] rotated
);

    logic signed [15:0] chip_i;
    logic signed [15:0] chip_q;

    assign chip_i = in_chip[15:0];
    assign chip_q = in_chip[31:16];

    // control pipeline
    logic       product_valid;
    logic       product_rotate;
    logic       product_first;
    logic       product_last;
    logic       product_half;
    logic       sum_valid;
    logic       sum_rotate;
    logic       sum_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_rotate <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_half <= 1'b0;
            sum_valid <= 1'b0;
            sum_rotate <= 1'b0;
            sum_last <= 1'b0;
        end else begin
            product_valid <= in_valid;
            product_rotate <= in_rotate;
            product_first <= in_first;
            product_last <= in_last;
            product_half <= in_half;
            sum_valid <= product_valid;
            sum_rotate <= product_rotate;
            sum_last <= product_last;
        end
    end

    // The datapath registers of both multiply stages run on one gated clock
    // that is open while a product is in flight.
    logic pipe_clk;

    clock_gate u_pipe_gate (
        .clk(clk),
        .enable(in_valid | product_valid),
        .test_enable(test_mode),
        .gated_clk(pipe_clk)
    );

    // Stage 1: partial products
    // Each 16x16 product is split on the coefficient byte boundary into a
    // signed high and an unsigned low 16x8 product, summed in stage 2.
    logic signed [8:0]  coef_i_low;
    logic signed [8:0]  coef_q_low;
    logic signed [7:0]  coef_i_high;
    logic signed [7:0]  coef_q_high;

    assign coef_i_low = {1'b0, in_coef[7:0]};
    assign coef_q_low = {1'b0, in_coef[23:16]};
    assign coef_i_high = in_coef[15:8];
    assign coef_q_high = in_coef[31:24];

    logic signed [23:0] ii_high;
    logic signed [23:0] ii_low;
    logic signed [23:0] qq_high;
    logic signed [23:0] qq_low;
    logic signed [23:0] iq_high;
    logic signed [23:0] iq_low;
    logic signed [23:0] qi_high;
    logic signed [23:0] qi_low;

    always_ff @(posedge pipe_clk) begin
        ii_high <= chip_i * coef_i_high;
        ii_low <= chip_i * coef_i_low;
        qq_high <= chip_q * coef_q_high;
        qq_low <= chip_q * coef_q_low;
        iq_high <= chip_i * coef_q_high;
        iq_low <= chip_i * coef_q_low;
        qi_high <= chip_q * coef_i_high;
        qi_low <= chip_q * coef_i_low;
    end

    // Stage 2: real and imaginary sums
    // Both sums fit 32 bits for any pair of 16-bit operands.
    logic signed [31:0] sum_real;
    logic signed [31:0] sum_imag;

    always_ff @(posedge pipe_clk) begin
        sum_real <= (32'(ii_high) <<< 8) + 32'(ii_low) - (32'(qq_high) <<< 8) - 32'(qq_low);
        sum_imag <= (32'(iq_high) <<< 8) + 32'(iq_low) + (32'(qi_high) <<< 8) + 32'(qi_low);
    end

    // Stage 3: half-window accumulators
    // The 40-bit sums are kept as 20-bit halves. The upper halves run one
    // cycle behind the lower ones and add the registered carry, so a result
    // is complete one cycle after its last product.
    logic accumulate;
    logic upper_accumulate;
    logic upper_last;

    assign accumulate = sum_valid & ~sum_rotate;

    // Half selects
    // They are decoded a stage early in every lane. Each one includes the
    // lane's own first flag, so synthesis can't merge the selects of
    // different lanes into one net that fans out across the correlator.
    logic keep_lower1;
    logic keep_lower2;
    logic write_lower1;
    logic write_lower2;
    logic clear_lower1;
    logic clear_lower2;
    logic keep_upper1;
    logic keep_upper2;
    logic write_upper1;
    logic write_upper2;
    logic clear_upper1;
    logic clear_upper2;
    logic product_accumulate;

    assign product_accumulate = product_valid & ~product_rotate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_lower1 <= 1'b0;
            keep_lower2 <= 1'b0;
            write_lower1 <= 1'b0;
            write_lower2 <= 1'b0;
            clear_lower1 <= 1'b0;
            clear_lower2 <= 1'b0;
            keep_upper1 <= 1'b0;
            keep_upper2 <= 1'b0;
            write_upper1 <= 1'b0;
            write_upper2 <= 1'b0;
            clear_upper1 <= 1'b0;
            clear_upper2 <= 1'b0;
            upper_accumulate <= 1'b0;
            upper_last <= 1'b0;
        end else begin
            keep_lower1 <= ~product_first & ~product_half;
            keep_lower2 <= ~product_first & product_half;
            write_lower1 <= product_accumulate & (product_first | ~product_half);
            write_lower2 <= product_accumulate & (product_first | product_half);
            clear_lower1 <= product_first & product_half;
            clear_lower2 <= product_first & ~product_half;
            keep_upper1 <= keep_lower1;
            keep_upper2 <= keep_lower2;
            write_upper1 <= write_lower1;
            write_upper2 <= write_lower2;
            clear_upper1 <= clear_lower1;
            clear_upper2 <= clear_lower2;
            upper_accumulate <= accumulate;
            upper_last <= sum_last;
        end
    end

    // One gated clock per register group, so that the selects need no
    // load multiplexer behind the adders.
    logic carry_clk;
    logic lower1_clk;
    logic lower2_clk;
    logic upper1_clk;
    logic upper2_clk;

    clock_gate u_carry_gate (
        .clk(clk),
        .enable(accumulate),
        .test_enable(test_mode),
        .gated_clk(carry_clk)
    );

    clock_gate u_lower1_gate (
        .clk(clk),
        .enable(write_lower1),
        .test_enable(test_mode),
        .gated_clk(lower1_clk)
    );

    clock_gate u_lower2_gate (
        .clk(clk),
        .enable(write_lower2),
        .test_enable(test_mode),
        .gated_clk(lower2_clk)
    );

    clock_gate u_upper1_gate (
        .clk(clk),
        .enable(write_upper1),
        .test_enable(test_mode),
        .gated_clk(upper1_clk)
    );

    clock_gate u_upper2_gate (
        .clk(clk),
        .enable(write_upper2),
        .test_enable(test_mode),
        .gated_clk(upper2_clk)
    );

    logic [19:0] lower1_real;
    logic [19:0] lower1_imag;
    logic [19:0] lower2_real;
    logic [19:0] lower2_imag;
    logic [19:0] upper1_real;
    logic [19:0] upper1_imag;
    logic [19:0] upper2_real;
    logic [19:0] upper2_imag;

    // Lower halves
    // One adder pair serves both halves, since a chip belongs to one of them.
    logic [19:0] lower_base_real;
    logic [19:0] lower_base_imag;
    logic [20:0] lower_total_real;
    logic [20:0] lower_total_imag;
    logic        carry_real;
    logic        carry_imag;
    logic [19:0] upper_addend_real;
    logic [19:0] upper_addend_imag;

    assign lower_base_real = (lower1_real & {20{keep_lower1}}) | (lower2_real & {20{keep_lower2}});
    assign lower_base_imag = (lower1_imag & {20{keep_lower1}}) | (lower2_imag & {20{keep_lower2}});
    assign lower_total_real = {1'b0, lower_base_real} + {1'b0, sum_real[19:0]};
    assign lower_total_imag = {1'b0, lower_base_imag} + {1'b0, sum_imag[19:0]};

    always_ff @(posedge carry_clk) begin
        carry_real <= lower_total_real[20];
        carry_imag <= lower_total_imag[20];
        upper_addend_real <= 20'($signed(sum_real[31:20]));
        upper_addend_imag <= 20'($signed(sum_imag[31:20]));
    end

    // A first product clears the other half, so no accumulator needs a reset.
    always_ff @(posedge lower1_clk) begin
        lower1_real <= clear_lower1 ? '0 : lower_total_real[19:0];
        lower1_imag <= clear_lower1 ? '0 : lower_total_imag[19:0];
    end

    always_ff @(posedge lower2_clk) begin
        lower2_real <= clear_lower2 ? '0 : lower_total_real[19:0];
        lower2_imag <= clear_lower2 ? '0 : lower_total_imag[19:0];
    end

    // Upper halves
    logic [19:0] upper_base_real;
    logic [19:0] upper_base_imag;
    logic [19:0] upper_total_real;
    logic [19:0] upper_total_imag;

    assign upper_base_real = (upper1_real & {20{keep_upper1}}) | (upper2_real & {20{keep_upper2}});
    assign upper_base_imag = (upper1_imag & {20{keep_upper1}}) | (upper2_imag & {20{keep_upper2}});
    assign upper_total_real = upper_base_real + upper_addend_real + 20'(carry_real);
    assign upper_total_imag = upper_base_imag + upper_addend_imag + 20'(carry_imag);

    always_ff @(posedge upper1_clk) begin
        upper1_real <= clear_upper1 ? '0 : upper_total_real;
        upper1_imag <= clear_upper1 ? '0 : upper_total_imag;
    end

    always_ff @(posedge upper2_clk) begin
        upper2_real <= clear_upper2 ? '0 : upper_total_real;
        upper2_imag <= clear_upper2 ? '0 : upper_total_imag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= upper_accumulate & upper_last;
        end
    end

    assign result_half1 = {upper1_imag, lower1_imag, upper1_real, lower1_real};
    assign result_half2 = {upper2_imag, lower2_imag, upper2_real, lower2_real};

    // Stage 3: rotated chip
    function automatic logic [15:0] round_saturate(input logic signed [31:0] value);
        logic signed [17:0] shifted;
        shifted = 18'((33'(value) + 33'sd16384) >>> 15);
        if (shifted > 18'sd32767) begin
            return 16'h7FFF;
        end else if (shifted < -18'sd32768) begin
            return 16'h8000;
        end else begin
            return shifted[15:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_valid <= 1'b0;
            rotated <= '0;
        end else begin
            rotated_valid <= sum_valid & sum_rotate;
            if (sum_valid & sum_rotate) begin
                rotated <= {round_saturate(sum_imag), round_saturate(sum_real)};
            end
        end
    end

endmodule
