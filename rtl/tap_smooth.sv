// Served smoothed tap of one tap-history word {t, h}, one cycle after enable.

module tap_smooth (
    input  logic        clk,
    input  logic        enable,
    input  logic [63:0] word,
    input  logic [2:0]  shift,
    output logic [31:0] smoothed
);

    logic signed [15:0] raw_i;
    logic signed [15:0] raw_q;
    logic signed [15:0] old_i;
    logic signed [15:0] old_q;
    logic signed [16:0] step_i;
    logic signed [16:0] step_q;
    logic        [15:0] held_old_i;
    logic        [15:0] held_old_q;
    logic        [15:0] held_step_i;
    logic        [15:0] held_step_q;

    // Difference and shift

    always_comb begin
        raw_i = word[15:0];
        raw_q = word[31:16];
        old_i = word[47:32];
        old_q = word[63:48];

        step_i = (17'(raw_i) - 17'(old_i)) >>> shift;
        step_q = (17'(raw_q) - 17'(old_q)) >>> shift;
    end

    // A shift of 0 needs no case of its own, because t + (h - t) is exactly h
    // once the 17-bit sum is cut to 16 bits.
    always_ff @(posedge clk) begin
        if (enable) begin
            held_old_i <= old_i;
            held_old_q <= old_q;
            held_step_i <= step_i[15:0];
            held_step_q <= step_q[15:0];
        end
    end

    // Sum

    assign smoothed = {held_old_q + held_step_q, held_old_i + held_step_i};

endmodule
