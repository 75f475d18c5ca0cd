// Complex rotation of one tap by a phasor, rounded and saturated to 16 bits a
// part. Operands are registered, then their products with the high and low
// bytes of the phasor, and the result is joined combinationally two cycles
// after the operands. The data registers load every cycle and only the valid
// bit says whether a result is live, so no enable fans out over them.

module complex_rotate (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_value,
    input  logic [15:0] in_cos,
    input  logic [15:0] in_sin,
    output logic        out_valid,
    output logic [31:0] out_result
);

    logic               operand_valid;
    logic signed [15:0] value_i;
    logic signed [15:0] value_q;
    logic signed [7:0]  cos_high;
    logic signed [8:0]  cos_low;
    logic signed [7:0]  sin_high;
    logic signed [8:0]  sin_low;

    logic               partial_valid;
    logic signed [23:0] product_ic_high;
    logic signed [23:0] product_ic_low;
    logic signed [23:0] product_qs_high;
    logic signed [23:0] product_qs_low;
    logic signed [23:0] product_is_high;
    logic signed [23:0] product_is_low;
    logic signed [23:0] product_qc_high;
    logic signed [23:0] product_qc_low;

    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;
    logic signed [17:0] scaled_i;
    logic signed [17:0] scaled_q;
    logic        [15:0] result_i;
    logic        [15:0] result_q;

    // Operand stage

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        value_i <= in_value[15:0];
        value_q <= in_value[31:16];
        cos_high <= in_cos[15:8];
        cos_low <= {1'b0, in_cos[7:0]};
        sin_high <= in_sin[15:8];
        sin_low <= {1'b0, in_sin[7:0]};
    end

    // Partial products

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= operand_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_ic_high <= value_i * cos_high;
        product_ic_low <= value_i * cos_low;
        product_qs_high <= value_q * sin_high;
        product_qs_low <= value_q * sin_low;
        product_is_high <= value_i * sin_high;
        product_is_low <= value_i * sin_low;
        product_qc_high <= value_q * cos_high;
        product_qc_low <= value_q * cos_low;
    end

    // Join, round and saturate. The high partial products carry a weight of
    // 2^8, and a result fits 16 bits when bits 17 to 15 of the scaled sum
    // agree.

    always_comb begin
        sum_i = 33'(product_ic_high) * 33'sd256 - 33'(product_qs_high) * 33'sd256
              + 33'(product_ic_low) - 33'(product_qs_low) + 33'sd16384;
        sum_q = 33'(product_is_high) * 33'sd256 + 33'(product_qc_high) * 33'sd256
              + 33'(product_is_low) + 33'(product_qc_low) + 33'sd16384;
        scaled_i = 18'(sum_i >>> 15);
        scaled_q = 18'(sum_q >>> 15);

        if (scaled_i[17:15] == 3'b000 || scaled_i[17:15] == 3'b111) begin
            result_i = scaled_i[15:0];
        end else if (scaled_i[17]) begin
            result_i = 16'h8000;
        end else begin
            result_i = 16'h7fff;
        end

        if (scaled_q[17:15] == 3'b000 || scaled_q[17:15] == 3'b111) begin
            result_q = scaled_q[15:0];
        end else if (scaled_q[17]) begin
            result_q = 16'h8000;
        end else begin
            result_q = 16'h7fff;
        end
    end

    assign out_valid = partial_valid;
    assign out_result = {result_q, result_i};

endmodule
