// Rotation CORDIC with one micro-rotation a cycle, for table fills that need
// no throughput. A phase is taken while the unit is idle and its phasor leaves
// 15 cycles later, with the same values as the pipelined phasor_cordic.

module phasor_cordic_serial (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [15:0] in_phase,
    output logic        busy,
    output logic        out_valid,
    output logic [15:0] out_cos,
    output logic [15:0] out_sin
);

    localparam logic signed [17:0] GAIN_START = 18'sd19896;

    logic [3:0]         iteration;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [15:0] z;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic signed [15:0] step_angle;

    // arctangent steps by iteration, 15 down to 0
    localparam logic [15:0][15:0] STEP_ANGLES = {
        16'd1,   16'd1,   16'd1,    16'd3,    16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,  16'd163, 16'd326,  16'd651,  16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    assign step_angle = STEP_ANGLES[iteration];

    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;

    // Start axis

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            out_valid <= 1'b0;
            iteration <= 4'd0;
            x <= 18'sd0;
            y <= 18'sd0;
            z <= 16'sd0;
        end else begin
            out_valid <= 1'b0;

            if (!busy) begin
                if (in_valid) begin
                    busy <= 1'b1;
                    iteration <= 4'd0;
                    z <= {2'b00, in_phase[13:0]};
                    case (in_phase[15:14])
                        2'd0: begin
                            x <= GAIN_START;
                            y <= 18'sd0;
                        end
                        2'd1: begin
                            x <= 18'sd0;
                            y <= GAIN_START;
                        end
                        2'd2: begin
                            x <= -GAIN_START;
                            y <= 18'sd0;
                        end
                        default: begin
                            x <= 18'sd0;
                            y <= -GAIN_START;
                        end
                    endcase
                end
            end else begin

                // Micro-rotation
                if (z >= 16'sd0) begin
                    x <= x - y_shifted;
                    y <= y + x_shifted;
                    z <= z - step_angle;
                end else begin
                    x <= x + y_shifted;
                    y <= y - x_shifted;
                    z <= z + step_angle;
                end

                iteration <= iteration + 4'd1;
                if (iteration == 4'd13) begin
                    busy <= 1'b0;
                    out_valid <= 1'b1;
                end
            end
        end
    end

    // Saturation

    always_comb begin
        if (x > 18'sd32767) begin
            out_cos = 16'h7fff;
        end else if (x < -18'sd32768) begin
            out_cos = 16'h8000;
        end else begin
            out_cos = x[15:0];
        end

        if (y > 18'sd32767) begin
            out_sin = 16'h7fff;
        end else if (y < -18'sd32768) begin
            out_sin = 16'h8000;
        end else begin
            out_sin = y[15:0];
        end
    end

endmodule
