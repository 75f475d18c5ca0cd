// Served smoothed tap of one tap-history word {t, h}.

module tap_smooth (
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
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;

    always_comb begin
        raw_i = word[15:0];
        raw_q = word[31:16];
        old_i = word[47:32];
        old_q = word[63:48];

        step_i = (17'(raw_i) - 17'(old_i)) >>> shift;
        step_q = (17'(raw_q) - 17'(old_q)) >>> shift;
        sum_i = 16'(17'(old_i) + step_i);
        sum_q = 16'(17'(old_q) + step_q);

        if (shift == 3'd0) begin
            smoothed = word[31:0];
        end else begin
            smoothed = {sum_q, sum_i};
        end
    end

endmodule
