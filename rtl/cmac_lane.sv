// One complex multiply-accumulate lane of the correlator.
// Each cycle it multiplies a chip by a coefficient in two stages and adds the
// product to the accumulator of the window half that the chip belongs to. In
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
    logic       sum_first;
    logic       sum_last;
    logic       sum_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_rotate <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            product_half <= 1'b0;
            sum_valid <= 1'b0;
            sum_rotate <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            sum_half <= 1'b0;
        end else begin
            product_valid <= in_valid;
            product_rotate <= in_rotate;
            product_first <= in_first;
            product_last <= in_last;
            product_half <= in_half;
            sum_valid <= product_valid;
            sum_rotate <= product_rotate;
            sum_first <= product_first;
            sum_last <= product_last;
            sum_half <= product_half;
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
    logic accumulate;
    logic accumulator_clk;

    assign accumulate = sum_valid & ~sum_rotate;

    clock_gate u_accumulator_gate (
        .clk(clk),
        .enable(accumulate),
        .test_enable(test_mode),
        .gated_clk(accumulator_clk)
    );

    logic signed [39:0] half1_real;
    logic signed [39:0] half1_imag;
    logic signed [39:0] half2_real;
    logic signed [39:0] half2_imag;
    logic signed [39:0] base_real;
    logic signed [39:0] base_imag;
    logic signed [39:0] total_real;
    logic signed [39:0] total_imag;

    // One adder pair serves both halves, since a chip belongs to one of them.
    always_comb begin
        if (sum_first) begin
            base_real = '0;
            base_imag = '0;
        end else if (sum_half) begin
            base_real = half2_real;
            base_imag = half2_imag;
        end else begin
            base_real = half1_real;
            base_imag = half1_imag;
        end
    end

    assign total_real = base_real + 40'(sum_real);
    assign total_imag = base_imag + 40'(sum_imag);

    // A first product clears the other half, so no accumulator needs a reset.
    always_ff @(posedge accumulator_clk) begin
        if (sum_half) begin
            half2_real <= total_real;
            half2_imag <= total_imag;
        end else begin
            half1_real <= total_real;
            half1_imag <= total_imag;
        end
        if (sum_first & sum_half) begin
            half1_real <= '0;
            half1_imag <= '0;
        end
        if (sum_first & ~sum_half) begin
            half2_real <= '0;
            half2_imag <= '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= accumulate & sum_last;
        end
    end

    assign result_half1 = {half1_imag, half1_real};
    assign result_half2 = {half2_imag, half2_real};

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
