// Derotation phase accumulator in front of a rotation CORDIC.
// A load computes the phase of chip 0, offset times window centre modulo 2^32,
// by ten shift-and-add steps. After that every advance feeds the top half of
// the phase to the CORDIC and steps the phase back by the offset. The phase is
// kept as two 16-bit halves, the upper one a cycle behind the lower one with a
// registered carry, so the phasor of chip n comes out 17 cycles after the n-th
// advance.

module phasor_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [31:0] offset,
    input  logic [9:0]  centre,
    output logic        ready,
    input  logic        advance,
    output logic        phasor_valid,
    output logic [15:0] phasor_cos,
    output logic [15:0] phasor_sin
);

    logic [31:0] step;
    logic [9:0]  multiplier;
    logic [3:0]  multiply_count;
    logic        multiply_low;
    logic        multiply_high;
    logic        advance_low;
    logic        advance_high;
    logic        phase_ready;

    // Step control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
            multiplier <= '0;
            multiply_count <= '0;
            multiply_low <= 1'b0;
            multiply_high <= 1'b0;
            advance_low <= 1'b0;
            advance_high <= 1'b0;
            phase_ready <= 1'b1;
        end else begin
            multiply_high <= multiply_low;
            advance_low <= advance & phase_ready;
            advance_high <= advance_low;
            if (load) begin
                step <= offset;
                multiplier <= centre;
                multiply_count <= 4'd9;
                multiply_low <= 1'b1;
                phase_ready <= 1'b0;
            end else begin
                if (multiply_low) begin
                    multiplier <= {multiplier[8:0], 1'b0};
                    multiply_count <= multiply_count - 4'd1;
                    multiply_low <= (multiply_count != 4'd0);
                end
                if (multiply_high && !multiply_low) begin
                    phase_ready <= 1'b1;
                end
            end
        end
    end

    assign ready = phase_ready;

    // Lower half
    // A multiply step doubles the phase and adds the step when the multiplier
    // bit is set. An advance adds the inverted step plus one, so its carry
    // out is high when no borrow is left for the upper half.
    logic [15:0] phase_low;
    logic [16:0] low_product;
    logic [16:0] low_difference;
    logic        low_carry;
    logic        low_shifted;
    logic        high_add;

    assign low_product = {1'b0, phase_low[14:0], 1'b0} + {1'b0, multiplier[9] ? step[15:0] : 16'd0};
    assign low_difference = {1'b0, phase_low} + {1'b0, ~step[15:0]} + 17'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_low <= '0;
            low_carry <= 1'b0;
            low_shifted <= 1'b0;
            high_add <= 1'b0;
        end else if (load) begin
            phase_low <= '0;
        end else if (multiply_low) begin
            phase_low <= low_product[15:0];
            low_carry <= low_product[16];
            low_shifted <= phase_low[15];
            high_add <= multiplier[9];
        end else if (advance_low) begin
            phase_low <= low_difference[15:0];
            low_carry <= low_difference[16];
        end
    end

    // Upper half, one cycle behind
    logic [15:0] phase_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_high <= '0;
        end else if (load) begin
            phase_high <= '0;
        end else if (multiply_high) begin
            phase_high <= {phase_high[14:0], low_shifted} + (high_add ? step[31:16] : 16'd0) + 16'(low_carry);
        end else if (advance_high) begin
            phase_high <= phase_high + ~step[31:16] + 16'(low_carry);
        end
    end

    phasor_cordic u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(advance_high),
        .in_phase(phase_high),
        .out_valid(phasor_valid),
        .out_cos(phasor_cos),
        .out_sin(phasor_sin)
    );

endmodule
