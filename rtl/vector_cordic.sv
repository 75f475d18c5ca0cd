// Sequential vectoring CORDIC that returns the angle of a 42-bit complex sum
// in 2^-16 turn. It first shifts both parts right until the larger magnitude is
// below 2^19, folds the left half-plane onto the right one with a half turn,
// and then runs fourteen micro-rotations, one every two cycles. The angle is valid
// with the done pulse and holds until the next start.

module vector_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,
    input  logic [41:0] x_in,
    input  logic [41:0] y_in,
    output logic        done,
    output logic [15:0] angle
);

    localparam int ITERATIONS = 14;

    typedef enum logic [2:0] {
        IDLE,
        MEASURE,
        NORMALIZE,
        FOLD,
        SHIFT,
        ROTATE
    } state_t;

    state_t     state;
    logic [3:0] iteration;
    logic       busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            iteration <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MEASURE;
                    end
                end
                MEASURE: begin
                    state <= NORMALIZE;
                end
                NORMALIZE: begin
                    state <= FOLD;
                end
                FOLD: begin
                    state <= SHIFT;
                    iteration <= '0;
                end
                SHIFT: begin
                    state <= ROTATE;
                end
                default: begin
                    iteration <= iteration + 4'd1;
                    if (iteration == 4'(ITERATIONS - 1)) begin
                        state <= IDLE;
                        done <= 1'b1;
                    end else begin
                        state <= SHIFT;
                    end
                end
            endcase
        end
    end

    assign busy = (state != IDLE);

    // Datapath registers are clocked only while a start or a run is under way.
    logic datapath_clk;

    clock_gate u_datapath_gate (
        .clk(clk),
        .enable(start | busy),
        .test_enable(test_mode),
        .gated_clk(datapath_clk)
    );

    // Normalization
    logic signed [41:0] sum_x;
    logic signed [41:0] sum_y;
    logic [4:0]         shift;
    logic [41:0]        magnitude_x;
    logic [41:0]        magnitude_y;
    logic [41:0]        magnitude;
    logic [4:0]         needed_shift;

    assign magnitude_x = sum_x[41] ? 42'(-sum_x) : sum_x;
    assign magnitude_y = sum_y[41] ? 42'(-sum_y) : sum_y;

    // The larger magnitude and the OR of both have the same leading one.
    assign magnitude = magnitude_x | magnitude_y;

    always_comb begin
        needed_shift = '0;
        for (int position = 19; position < 42; position++) begin
            if (magnitude[position]) begin
                needed_shift = 5'(position - 18);
            end
        end
    end

    // After the shift both parts fit 20 bits, so only the low bits are kept.
    logic signed [22:0] shifted_x;
    logic signed [22:0] shifted_y;

    assign shifted_x = 23'(sum_x >>> shift);
    assign shifted_y = 23'(sum_y >>> shift);

    // Micro-rotations
    // Each one takes two cycles, the shift and then the add, to keep the
    // barrel shifter and the 23-bit adders in separate stages.
    logic signed [22:0] x;
    logic signed [22:0] y;
    logic [15:0]        z;
    logic signed [22:0] x_step;
    logic signed [22:0] y_step;
    logic [15:0]        z_step;
    logic [15:0]        angle_step;

    // arctangent steps by iteration, 15 down to 0
    localparam logic [15:0][15:0] ANGLE_STEPS = {
        16'd1,   16'd1,   16'd1,    16'd3,    16'd5,    16'd10,   16'd20,   16'd41,
        16'd81,  16'd163, 16'd326,  16'd651,  16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    assign angle_step = ANGLE_STEPS[iteration];

    always_ff @(posedge datapath_clk) begin
        case (state)
            IDLE: begin
                sum_x <= x_in;
                sum_y <= y_in;
            end
            MEASURE: begin
                shift <= needed_shift;
            end
            NORMALIZE: begin
                x <= shifted_x;
                y <= shifted_y;
            end
            FOLD: begin
                if (x[22]) begin
                    x <= -x;
                    y <= -y;
                    z <= 16'd32768;
                end else begin
                    z <= 16'd0;
                end
            end
            SHIFT: begin
                x_step <= x >>> iteration;
                y_step <= y >>> iteration;
                z_step <= angle_step;
            end
            default: begin
                if (!y[22]) begin
                    x <= x + y_step;
                    y <= y - x_step;
                    z <= z + z_step;
                end else begin
                    x <= x - y_step;
                    y <= y + x_step;
                    z <= z - z_step;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= '0;
        end else if (state == ROTATE && iteration == 4'(ITERATIONS - 1)) begin
            if (!y[22]) begin
                angle <= z + z_step;
            end else begin
                angle <= z - z_step;
            end
        end
    end

endmodule
