// Rotation CORDIC that turns a 16-bit phase into its phasor (cos, sin).
// The two top phase bits pick the starting axis and the other fourteen are
// rotated away in fourteen micro-rotations, one per pipeline stage, so a new
// phase can enter every cycle. Stage 1 also holds the axis selection and the
// last stage saturates, which gives a fixed latency of 15 cycles.

module phasor_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_phase,
    output logic        out_valid,
    output logic [15:0] out_cos,
    output logic [15:0] out_sin
);

    localparam int ITERATIONS = 14;
    localparam logic signed [16:0] GAIN_START = 17'sd19896;

    function automatic logic signed [15:0] angle(input int index);
        case (index)
            0: return 16'sd8192;
            1: return 16'sd4836;
            2: return 16'sd2555;
            3: return 16'sd1297;
            4: return 16'sd651;
            5: return 16'sd326;
            6: return 16'sd163;
            7: return 16'sd81;
            8: return 16'sd41;
            9: return 16'sd20;
            10: return 16'sd10;
            11: return 16'sd5;
            12: return 16'sd3;
            default: return 16'sd1;
        endcase
    endfunction

    // Element selects of a packed array are signed only when the element type
    // is, so the stages use signed typedefs to keep the shifts and compares signed.
    typedef logic signed [16:0] coordinate_t;
    typedef logic signed [15:0] residual_t;

    logic [ITERATIONS-1:0]        valid_pipe;
    coordinate_t [ITERATIONS-1:0] x_pipe;
    coordinate_t [ITERATIONS-1:0] y_pipe;
    // The last stage's residual is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    residual_t [ITERATIONS-1:0]   z_pipe;
    /* verilator lint_on UNUSEDSIGNAL */

    logic signed [16:0]      x_start;
    logic signed [16:0]      y_start;
    logic signed [15:0]      z_start;

    // starting axis
    always_comb begin
        z_start = {2'b00, in_phase[13:0]};
        case (in_phase[15:14])
            2'd0: begin
                x_start = GAIN_START;
                y_start = '0;
            end
            2'd1: begin
                x_start = '0;
                y_start = GAIN_START;
            end
            2'd2: begin
                x_start = -GAIN_START;
                y_start = '0;
            end
            default: begin
                x_start = '0;
                y_start = -GAIN_START;
            end
        endcase
    end

    // The residual phase starts at 0 or above, so the first
    // micro-rotation always turns forward.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe[0] <= 1'b0;
        end else begin
            valid_pipe[0] <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        x_pipe[0] <= x_start - y_start;
        y_pipe[0] <= y_start + x_start;
        z_pipe[0] <= z_start - angle(0);
    end

    // micro-rotations 1 to 13
    for (genvar i = 1; i < ITERATIONS; i++) begin : g_stage
        logic signed [16:0] x_shifted;
        logic signed [16:0] y_shifted;

        assign x_shifted = x_pipe[i-1] >>> i;
        assign y_shifted = y_pipe[i-1] >>> i;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_pipe[i] <= 1'b0;
            end else begin
                valid_pipe[i] <= valid_pipe[i-1];
            end
        end

        always_ff @(posedge clk) begin
            if (z_pipe[i-1] >= 0) begin
                x_pipe[i] <= x_pipe[i-1] - y_shifted;
                y_pipe[i] <= y_pipe[i-1] + x_shifted;
                z_pipe[i] <= z_pipe[i-1] - angle(i);
            end else begin
                x_pipe[i] <= x_pipe[i-1] + y_shifted;
                y_pipe[i] <= y_pipe[i-1] - x_shifted;
                z_pipe[i] <= z_pipe[i-1] + angle(i);
            end
        end
    end

    // saturation
    function automatic logic [15:0] saturate(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'h7FFF;
        end else if (value < -17'sd32768) begin
            return 16'h8000;
        end else begin
            return value[15:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cos <= '0;
            out_sin <= '0;
        end else begin
            out_valid <= valid_pipe[ITERATIONS-1];
            if (valid_pipe[ITERATIONS-1]) begin
                out_cos <= saturate(x_pipe[ITERATIONS-1]);
                out_sin <= saturate(y_pipe[ITERATIONS-1]);
            end
        end
    end

endmodule
