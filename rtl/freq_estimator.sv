// Frequency estimator: significance, frequency sums, angles and tracking.
// Every tap record passes one shared 16x16 multiplier ten times, for the tap
// power, for conj(H1) * H2 and for conj(s) * h, and the two complex products
// are summed per cell over the significant taps. When the last tap of a cell is
// in, the sums go through the vectoring CORDIC, and the angles update the
// cell's tracked offset, turn or residual before the next cell is taken.

module freq_estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // tap records with the served smoothed tap
    input  logic        est_valid,
    output logic        est_ready,
    input  logic [1:0]  est_cell,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        est_antenna,
    input  logic [6:0]  est_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        est_cell_last,
    input  logic [31:0] est_half1,
    input  logic [31:0] est_half2,
    input  logic [31:0] est_value,
    input  logic [31:0] est_smoothed,

    // pass control and settings
    input  logic        pass_start,
    input  logic        pass_two,
    input  logic [2:0]  cell_enable,
    input  logic [95:0] cell_threshold,
    input  logic [8:0]  cell_gain,
    input  logic [2:0]  track_restart_set,
    input  logic [2:0]  turn_enable,

    // estimates
    output logic [95:0] offset,
    output logic [47:0] angle1,
    output logic [47:0] residual,
    output logic [47:0] turn,
    output logic [26:0] significant1,
    output logic [26:0] significant2,
    output logic        freq_done
);

    // Each record takes ten real products on one shared multiplier: two for
    // the tap power, four for conj(H1) * H2 and four for conj(s) * h. Real and
    // imaginary products alternate, because a sum is written two cycles after
    // it is read.
    localparam logic [3:0] LAST_STEP = 4'd9;

    // Pass state
    logic       pass_active;
    logic       second_pass;
    logic [2:0] pass_cells;
    logic [2:0] cells_done;
    logic       cell_closing;
    logic       sums_clear;

    // Record intake
    logic        accept;
    logic        issuing;
    logic [3:0]  issue_step;
    logic [1:0]  record_cell;
    logic        record_last;
    logic [31:0] record_value;
    logic [31:0] record_half1;
    logic [31:0] record_half2;
    logic [31:0] record_smoothed;
    logic        record_clk;

    assign est_ready = (!issuing || issue_step == LAST_STEP) && !cell_closing;
    assign accept = est_valid & est_ready;

    clock_gate u_record_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(test_mode),
        .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_cell <= est_cell;
        record_last <= est_cell_last;
        record_value <= est_value;
        record_half1 <= est_half1;
        record_half2 <= est_half2;
        record_smoothed <= est_smoothed;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            issue_step <= '0;
        end else if (accept) begin
            issuing <= 1'b1;
            issue_step <= '0;
        end else if (issue_step == LAST_STEP) begin
            issuing <= 1'b0;
        end else if (issuing) begin
            issue_step <= issue_step + 4'd1;
        end
    end

    // Operands, registered in front of the multiplier
    logic signed [15:0] left;
    logic signed [15:0] right;
    logic signed [15:0] operand_left;
    logic signed [15:0] operand_right;
    logic               operand_valid;
    logic [3:0]         operand_step;
    logic [1:0]         operand_cell;
    logic               operand_last;

    always_comb begin
        case (issue_step)
            4'd0: begin
                left = record_value[15:0];
                right = record_value[15:0];
            end
            4'd1: begin
                left = record_value[31:16];
                right = record_value[31:16];
            end
            4'd2: begin
                left = record_half1[15:0];
                right = record_half2[15:0];
            end
            4'd3: begin
                left = record_half1[15:0];
                right = record_half2[31:16];
            end
            4'd4: begin
                left = record_half1[31:16];
                right = record_half2[31:16];
            end
            4'd5: begin
                left = record_half1[31:16];
                right = record_half2[15:0];
            end
            4'd6: begin
                left = record_smoothed[15:0];
                right = record_value[15:0];
            end
            4'd7: begin
                left = record_smoothed[15:0];
                right = record_value[31:16];
            end
            4'd8: begin
                left = record_smoothed[31:16];
                right = record_value[31:16];
            end
            default: begin
                left = record_smoothed[31:16];
                right = record_value[15:0];
            end
        endcase
    end

    // Stage 1: partial products
    // The right operand is split into a signed high and an unsigned low byte,
    // as in the lanes.
    logic       partial_valid;
    logic [3:0] partial_step;
    logic [1:0] partial_cell;
    logic       partial_last;
    logic       product_valid;
    logic [3:0] product_step;
    logic [1:0] product_cell;
    logic       product_last;
    logic [1:0] ending_cell;
    logic [1:0] sum_cell;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_step <= '0;
            operand_cell <= '0;
            operand_last <= 1'b0;
            partial_valid <= 1'b0;
            partial_step <= '0;
            partial_cell <= '0;
            partial_last <= 1'b0;
            product_valid <= 1'b0;
            product_step <= '0;
            product_cell <= '0;
            product_last <= 1'b0;
            ending_cell <= '0;
            sum_cell <= '0;
        end else begin
            operand_valid <= issuing;
            operand_step <= issue_step;
            operand_cell <= record_cell;
            operand_last <= record_last;
            partial_valid <= operand_valid;
            partial_step <= operand_step;
            partial_cell <= operand_cell;
            partial_last <= operand_last;
            product_valid <= partial_valid;
            product_step <= partial_step;
            product_cell <= partial_cell;
            product_last <= partial_last;
            ending_cell <= product_cell;
            sum_cell <= ending_cell;
        end
    end

    logic multiply_clk;

    clock_gate u_multiply_gate (
        .clk(clk),
        .enable(issuing | operand_valid | partial_valid | product_valid),
        .test_enable(test_mode),
        .gated_clk(multiply_clk)
    );

    logic signed [8:0]  right_low;
    logic signed [7:0]  right_high;
    logic signed [23:0] partial_high;
    logic signed [23:0] partial_low;
    logic signed [31:0] product;
    logic [3:0]         product_target;
    logic               product_subtract;
    logic [31:0]        threshold;

    assign right_low = {1'b0, operand_right[7:0]};
    assign right_high = operand_right[15:8];

    always_ff @(posedge multiply_clk) begin
        operand_left <= left;
        operand_right <= right;
        partial_high <= operand_left * right_high;
        partial_low <= operand_left * right_low;
    end

    // Stage 2: product, with the target sum decoded ahead of the adder
    always_ff @(posedge multiply_clk) begin
        threshold <= cell_threshold[32*partial_cell +: 32];
        product <= (32'(partial_high) <<< 8) + 32'(partial_low);
        product_target[0] <= (partial_step == 4'd2) || (partial_step == 4'd4);
        product_target[1] <= (partial_step == 4'd3) || (partial_step == 4'd5);
        product_target[2] <= (partial_step == 4'd6) || (partial_step == 4'd8);
        product_target[3] <= (partial_step == 4'd7) || (partial_step == LAST_STEP);
        product_subtract <= (partial_step == 4'd5) || (partial_step == LAST_STEP);
    end

    // Stage 3: significance, then the sum read
    // P and Q are summed over the significant taps only, so the four
    // products of each sum are added after the tap power has been compared.
    logic [30:0]        power_first;
    logic [31:0]        power;
    logic               significant;
    logic               add_product;
    logic               add_turn;
    logic               sums_ending;
    logic               sums_complete;
    logic               sum_clk;
    logic signed [41:0] p_real;
    logic signed [41:0] p_imag;
    logic signed [41:0] q_real;
    logic signed [41:0] q_imag;
    logic [8:0]         count;
    logic [3:0]         write_target;
    logic signed [41:0] addend;
    logic signed [41:0] operand;
    logic               carry;
    logic [21:0]        lower_sum;
    logic [3:0]         upper_target;
    logic [20:0]        upper_addend;
    logic [20:0]        upper_operand;
    logic               upper_carry;
    logic [20:0]        upper_sum;

    assign power = {1'b0, power_first} + 32'(product);
    assign add_product = product_valid && significant && (product_target[0] || product_target[1]);
    assign add_turn = product_valid && significant && (product_target[2] || product_target[3]) &&
                      !second_pass && turn_enable[product_cell];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_first <= '0;
            significant <= 1'b0;
            write_target <= '0;
            upper_target <= '0;
            sums_ending <= 1'b0;
            sums_complete <= 1'b0;
        end else begin
            if (product_valid && product_step == 4'd0) begin
                power_first <= product[30:0];
            end
            if (product_valid && product_step == 4'd1) begin
                significant <= (power >= threshold);
            end
            write_target <= product_target & {4{add_product | add_turn}};
            upper_target <= write_target;
            sums_ending <= product_valid && product_step == LAST_STEP && product_last;
            sums_complete <= sums_ending;
        end
    end

    always_ff @(posedge multiply_clk) begin
        addend <= ({42{product_target[0]}} & p_real) | ({42{product_target[1]}} & p_imag) |
                  ({42{product_target[2]}} & q_real) | ({42{product_target[3]}} & q_imag);
        operand <= 42'(product) ^ {42{product_subtract}};
        carry <= product_subtract;
    end

    // Stage 4: lower sum write, upper sum read
    // The upper 21 bits of a sum are read and written one cycle after the
    // lower ones with the registered carry. A sum is read again two cycles
    // later at the earliest, so both halves are current by then.
    assign lower_sum = {1'b0, addend[20:0]} + {1'b0, operand[20:0]} + 22'(carry);

    always_ff @(posedge sum_clk) begin
        upper_addend <= ({21{write_target[0]}} & p_real[41:21]) | ({21{write_target[1]}} & p_imag[41:21]) |
                        ({21{write_target[2]}} & q_real[41:21]) | ({21{write_target[3]}} & q_imag[41:21]);
        upper_operand <= operand[41:21];
        upper_carry <= lower_sum[21];
    end

    // Stage 5: upper sum write
    assign upper_sum = upper_addend + upper_operand + 21'(upper_carry);

    clock_gate u_sum_gate (
        .clk(clk),
        .enable((write_target != 4'd0) || (upper_target != 4'd0) || (add_product && product_step == 4'd2) || sums_clear),
        .test_enable(test_mode),
        .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            p_real <= '0;
            p_imag <= '0;
            q_real <= '0;
            q_imag <= '0;
            count <= '0;
        end else if (sums_clear) begin
            p_real <= '0;
            p_imag <= '0;
            q_real <= '0;
            q_imag <= '0;
            count <= '0;
        end else begin
            if (add_product && product_step == 4'd2) begin
                count <= count + 9'd1;
            end
            if (write_target[0]) begin
                p_real[20:0] <= lower_sum[20:0];
            end
            if (write_target[1]) begin
                p_imag[20:0] <= lower_sum[20:0];
            end
            if (write_target[2]) begin
                q_real[20:0] <= lower_sum[20:0];
            end
            if (write_target[3]) begin
                q_imag[20:0] <= lower_sum[20:0];
            end
            if (upper_target[0]) begin
                p_real[41:21] <= upper_sum;
            end
            if (upper_target[1]) begin
                p_imag[41:21] <= upper_sum;
            end
            if (upper_target[2]) begin
                q_real[41:21] <= upper_sum;
            end
            if (upper_target[3]) begin
                q_imag[41:21] <= upper_sum;
            end
        end
    end

    // Angles of the finished cell
    typedef enum logic [2:0] {
        ANGLE_IDLE,
        ANGLE_P,
        ANGLE_Q,
        TRACK,
        SCALE,
        UPDATE
    } angle_state_t;

    angle_state_t       angle_state;
    logic [1:0]         closing_cell;
    logic [2:0]         closing_select;
    logic [2:0]         sum_select;
    logic               cordic_start;
    logic               cordic_done;
    logic [15:0]        cordic_angle;
    logic               cordic_started;
    logic [15:0]        frequency_angle;
    logic [15:0]        turn_angle;
    logic               turn_summed;
    logic [31:0]        measured;
    logic [31:0]        tracked;
    logic [2:0]         gain;
    logic signed [32:0] error;
    logic signed [32:0] difference;
    logic [31:0]        tracked_held;
    logic [31:0]        correction;
    logic [2:0]         restart_pending;

    always_comb begin
        tracked = '0;
        gain = '0;
        for (int c = 0; c < 3; c++) begin
            sum_select[c] = sum_cell == 2'(c);
            tracked |= {32{closing_select[c]}} & offset[32*c +: 32];
            gain |= {3{closing_select[c]}} & cell_gain[3*c +: 3];
        end
    end

    assign turn_summed = !second_pass && ((turn_enable & closing_select) != 3'd0);
    assign cordic_start = (angle_state == ANGLE_P || angle_state == ANGLE_Q) && !cordic_started;
    assign measured = {{6{frequency_angle[15]}}, frequency_angle, 10'd0};
    assign error = 33'($signed(measured)) - 33'($signed(tracked));

    vector_cordic u_vector_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .start(cordic_start),
        .x_in(angle_state == ANGLE_Q ? q_real : p_real),
        .y_in(angle_state == ANGLE_Q ? q_imag : p_imag),
        .done(cordic_done),
        .angle(cordic_angle)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_state <= ANGLE_IDLE;
            closing_cell <= '0;
            closing_select <= '0;
            cordic_started <= 1'b0;
            frequency_angle <= '0;
            turn_angle <= '0;
            difference <= '0;
            tracked_held <= '0;
            correction <= '0;
            cell_closing <= 1'b0;
            sums_clear <= 1'b0;
        end else begin
            sums_clear <= pass_start;
            if (accept && est_cell_last) begin
                cell_closing <= 1'b1;
            end
            case (angle_state)
                ANGLE_IDLE: begin
                    cordic_started <= 1'b0;
                    if (sums_complete) begin
                        closing_cell <= sum_cell;
                        closing_select <= sum_select;
                        if (count == 9'd0) begin
                            angle_state <= UPDATE;
                        end else begin
                            angle_state <= ANGLE_P;
                        end
                    end
                end
                ANGLE_P: begin
                    if (cordic_start) begin
                        cordic_started <= 1'b1;
                    end
                    if (cordic_done) begin
                        frequency_angle <= cordic_angle;
                        cordic_started <= 1'b0;
                        if (turn_summed) begin
                            angle_state <= ANGLE_Q;
                        end else begin
                            angle_state <= TRACK;
                        end
                    end
                end
                ANGLE_Q: begin
                    if (cordic_start) begin
                        cordic_started <= 1'b1;
                    end
                    if (cordic_done) begin
                        turn_angle <= cordic_angle;
                        cordic_started <= 1'b0;
                        angle_state <= TRACK;
                    end
                end
                TRACK: begin
                    difference <= error;
                    tracked_held <= tracked;
                    angle_state <= SCALE;
                end
                SCALE: begin
                    correction <= 32'(difference >>> gain);
                    angle_state <= UPDATE;
                end
                default: begin
                    angle_state <= ANGLE_IDLE;
                    cell_closing <= 1'b0;
                    sums_clear <= 1'b1;
                end
            endcase
        end
    end

    // Estimates and tracking state
    // The per-cell write enables are registered on the edge that enters UPDATE, so each one is a
    // single flop.
    logic       update;
    logic       entering_update;
    logic [2:0] next_select;
    logic       sums_found;
    logic [2:0] update_first;
    logic [2:0] update_offset;
    logic [2:0] update_second;
    logic [2:0] update_residual;

    assign update = (angle_state == UPDATE);
    assign entering_update = (angle_state == ANGLE_IDLE && sums_complete && count == 9'd0) || (angle_state == SCALE);
    assign next_select = (angle_state == ANGLE_IDLE) ? sum_select : closing_select;
    assign sums_found = (count != 9'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_first <= '0;
            update_offset <= '0;
            update_second <= '0;
            update_residual <= '0;
        end else begin
            update_first <= next_select & {3{entering_update && !second_pass}};
            update_offset <= next_select & {3{entering_update && !second_pass && sums_found}};
            update_second <= next_select & {3{entering_update && second_pass}};
            update_residual <= next_select & {3{entering_update && second_pass && sums_found}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= '0;
            angle1 <= '0;
            residual <= '0;
            turn <= '0;
            significant1 <= '0;
            significant2 <= '0;
            restart_pending <= 3'b111;
        end else begin
            restart_pending <= restart_pending | track_restart_set;

            // Per-cell writes use constant slices. Yosys lowers a variable-base slice on the left
            // into a select that starts below bit 0, which Verilator reads wrongly, so cells 1 and 2
            // would never update in the netlist.
            for (int c = 0; c < 3; c++) begin
                if (update_first[c]) begin
                    significant1[9*c +: 9] <= count;
                    if (sums_found && turn_summed) begin
                        turn[16*c +: 16] <= turn_angle;
                    end else begin
                        turn[16*c +: 16] <= '0;
                    end
                end
                if (update_offset[c]) begin
                    angle1[16*c +: 16] <= frequency_angle;
                    if (restart_pending[c]) begin
                        offset[32*c +: 32] <= measured;
                        restart_pending[c] <= 1'b0;
                    end else begin
                        offset[32*c +: 32] <= tracked_held + correction;
                    end
                end
                if (update_second[c]) begin
                    significant2[9*c +: 9] <= count;
                end
                if (update_residual[c]) begin
                    residual[16*c +: 16] <= frequency_angle;
                end
            end
        end
    end

    // Pass bookkeeping
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            second_pass <= 1'b0;
            pass_cells <= '0;
            cells_done <= '0;
            freq_done <= 1'b0;
        end else begin
            freq_done <= 1'b0;
            if (pass_start) begin
                pass_active <= 1'b1;
                second_pass <= pass_two;
                pass_cells <= cell_enable;
                cells_done <= '0;
            end else if (pass_active) begin
                if (update) begin
                    cells_done[closing_cell] <= 1'b1;
                end
                if (cells_done == pass_cells && !update) begin
                    pass_active <= 1'b0;
                    freq_done <= 1'b1;
                end
            end
        end
    end

endmodule
