// Derotation phase accumulator in front of a rotation CORDIC.
// A load computes the phase of chip 0, offset times window centre modulo 2^32,
// by ten shift-and-add steps. After that every advance feeds the top half of
// the phase to the CORDIC and steps the phase back by the offset, so the
// phasor of chip n comes out 15 cycles after the n-th advance.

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
    logic [31:0] phase;
    logic [9:0]  multiplier;
    logic [3:0]  multiply_count;

    // phase of chip 0, then one step per advance
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
            phase <= '0;
            multiplier <= '0;
            multiply_count <= '0;
        end else if (load) begin
            step <= offset;
            phase <= '0;
            multiplier <= centre;
            multiply_count <= 4'd10;
        end else if (multiply_count != 4'd0) begin
            phase <= {phase[30:0], 1'b0} + (multiplier[9] ? step : 32'd0);
            multiplier <= {multiplier[8:0], 1'b0};
            multiply_count <= multiply_count - 4'd1;
        end else if (advance) begin
            phase <= phase - step;
        end
    end

    assign ready = (multiply_count == 4'd0);

    phasor_cordic u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(advance & ready),
        .in_phase(phase[31:16]),
        .out_valid(phasor_valid),
        .out_cos(phasor_cos),
        .out_sin(phasor_sin)
    );

endmodule
