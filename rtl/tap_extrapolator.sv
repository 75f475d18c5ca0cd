// Tap answers for the joint detector. A request is registered at the port
// with the generation it is served from, and its four words are then read one
// a cycle, smoothed, rotated by the segment's ramp phasor and rounded into the
// answer buffer. A word that pass 2 has already rewritten holds the turned
// tap, so we rotate it by the phasor of the ramp less the turn. Our own serial
// CORDIC fills the phasor table after pass 1 and again before the commit.

module tap_extrapolator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        treq_valid,
    output logic        treq_ready,
    input  logic [1:0]  treq_cell,
    input  logic        treq_antenna,
    input  logic [4:0]  treq_group,
    input  logic [2:0]  treq_segment,

    output logic        tap_valid,
    input  logic        tap_ready,
    output logic [31:0] tap_data,
    output logic        tap_last,
    output logic [1:0]  tap_tag,

    output logic        read_request,
    output logic        read_antenna,
    output logic [8:0]  read_address,
    input  logic        read_grant,
    input  logic [63:0] read_data_ant0,
    input  logic [63:0] read_data_ant1,
    input  logic [17:0] rewrite_pointer,
    input  logic [5:0]  rewrite_cells,

    input  logic        rotate_valid,
    input  logic [1:0]  rotate_cell,
    input  logic [31:0] rotate_value,
    output logic [31:0] rotate_result,

    input  logic        turn_fill_start,
    input  logic [47:0] turn,
    output logic        turn_fill_done,
    input  logic        next_fill_start,
    input  logic [95:0] next_ramp,
    input  logic [9:0]  next_window_centre,
    output logic        next_fill_done,

    input  logic        commit,
    input  logic [2:0]  commit_valid,
    input  logic [8:0]  commit_smooth,
    input  logic [1:0]  commit_tag,

    output logic        contended
);

    // Beats that the answer buffer holds, output register included. One
    // request is read at a time, and six beats keep four beats in nine cycles
    // with the seven-cycle answer pipeline.
    localparam int FIFO_DEPTH = 5;
    localparam int CAPACITY = FIFO_DEPTH + 1;
    localparam int ENTRIES = 24;

    typedef enum logic [2:0] {
        FILL_IDLE,
        FILL_SETUP,
        FILL_TURNS,
        FILL_TABLE,
        FILL_DRAIN
    } fill_state_t;

    // Served generation
    logic [2:0]  has_generation;
    logic [8:0]  served_shift;
    logic [1:0]  served_tag;
    logic        generation_parity;
    logic [3:0]  generation_table;
    logic [11:0] shift_table;

    // Request register
    logic        request_accept;
    logic        request_zero;
    logic [2:0]  request_shift;
    logic        head_valid;
    logic [1:0]  head_cell;
    logic        head_antenna;
    logic [4:0]  head_group;
    logic [2:0]  head_segment;
    logic        head_zero;
    logic [2:0]  head_shift;
    logic [1:0]  head_tag;
    logic        head_parity;
    logic        head_contended;
    logic        head_valid_next;
    logic [3:0]  reserved;
    logic [3:0]  reserved_next;

    // Read issue
    logic [1:0]  read_index;
    logic        issue;
    logic        head_done;
    logic [8:0]  issue_pointer;
    logic [2:0]  issue_cells;
    logic [3:0]  issue_cell_table;
    logic        issue_rewritten;

    // Answer pipeline
    logic        read_valid;
    logic        read_zero;
    logic        read_rewritten;
    logic        read_word_antenna;
    logic [23:0] read_select_served;
    logic [23:0] read_select_turned;
    logic [23:0] issue_entry;
    logic [2:0]  read_shift;
    logic [1:0]  read_tag;
    logic        read_last;
    logic        data_valid;
    logic        data_zero;
    logic [3:0]  data_low_select;
    logic [1:0]  data_high_select;
    logic [2:0]  data_shift;
    logic [1:0]  data_tag;
    logic        data_last;
    logic [5:0][31:0] data_pick;
    logic [63:0] smooth_word;
    logic [5:0][31:0] cell_pick;
    logic        smooth_valid;
    logic        smooth_zero;
    logic [1:0]  smooth_tag;
    logic        smooth_last;
    logic [31:0] smooth_phasor;
    logic [31:0] smooth_value;
    logic        operand_zero;
    logic [1:0]  operand_tag;
    logic        operand_last;
    logic        product_zero;
    logic [1:0]  product_tag;
    logic        product_last;
    logic        answer_rotate;
    logic [31:0] writer_phasor;
    logic        rotator_in_valid;
    logic [31:0] rotator_in_value;
    logic [31:0] rotator_in_phasor;
    logic        rotator_out_valid;
    logic [31:0] rotator_out_result;
    logic        operand_valid;
    logic        product_valid;

    // Answer buffer
    logic [31:0] answer_data;
    logic        answer_push;
    logic        output_free;
    logic        beat_sent;
    logic [FIFO_DEPTH-1:0][31:0] fifo_data;
    logic [FIFO_DEPTH-1:0]       fifo_last;
    logic [FIFO_DEPTH-1:0][1:0]  fifo_tag;
    logic [2:0]  fifo_write_pointer;
    logic [2:0]  fifo_read_pointer;
    logic [2:0]  fifo_count;
    logic        fifo_push;
    logic        fifo_pop;

    // Phasor table and its fill
    fill_state_t fill_state;
    logic        fill_turn;
    logic [2:0]  fill_mask;
    logic [2:0][31:0] ramp;
    logic [9:0]  centre;
    logic [2:0][15:0] turn_offset;
    logic [1:0]  send_cell;
    logic [2:0]  send_segment;
    logic [3:0]  send_step;
    logic signed [10:0] multiplier;
    logic [10:0] multiplier_bits;
    logic [31:0] ramp_value;
    logic        ramp_load;
    logic [2:0]  ramp_select;
    logic [31:0] addend;
    logic [31:0] partial_sum;
    logic [31:0] partial_carry;
    logic [31:0] shifted_sum;
    logic [31:0] shifted_carry;
    logic [16:0] low_sum;
    logic        low_carry;
    logic [15:0] high_sum;
    logic [15:0] ramp_phase;
    logic [1:0]  next_cell;
    logic [31:0] offset_term;
    logic        cordic_in_valid;
    logic        cordic_accept;
    logic        cordic_busy;
    logic [15:0] cordic_in_phase;
    logic [31:0] cordic_phasor;
    logic        cordic_out_valid;
    logic [15:0] cordic_out_cos;
    logic [15:0] cordic_out_sin;
    logic [1:0]  received_turns;
    logic [4:0]  received_entry;
    logic        receive_turn;
    logic        receive_table;
    logic        receive_last;
    logic [ENTRIES-1:0][31:0] bank_served;
    logic [ENTRIES-1:0][31:0] bank_turned;
    logic [2:0][31:0]         turn_phasor;

    // Served generation

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            has_generation <= 3'd0;
            served_shift <= 9'd0;
            served_tag <= 2'd0;
            generation_parity <= 1'b0;
        end else if (commit) begin
            has_generation <= commit_valid;
            served_shift <= commit_smooth;
            served_tag <= commit_tag;
            generation_parity <= ~generation_parity;
        end
    end

    assign generation_table = {1'b0, has_generation};
    assign shift_table = {3'd0, served_shift};

    // Request port

    assign request_accept = treq_valid & treq_ready;
    assign request_zero = ~generation_table[treq_cell];
    assign request_shift = shift_table[3 * treq_cell +: 3];

    assign issue = head_valid && (head_zero || read_grant);
    assign head_done = issue && (read_index == 2'd3);
    assign beat_sent = tap_valid & tap_ready;

    always_comb begin
        head_valid_next = request_accept || (head_valid && !head_done);

        reserved_next = reserved;
        if (request_accept) begin
            reserved_next = reserved_next + 4'd4;
        end
        if (beat_sent) begin
            reserved_next = reserved_next - 4'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            treq_ready <= 1'b0;
            reserved <= 4'd0;
        end else begin
            treq_ready <= !head_valid_next && (reserved_next <= 4'(CAPACITY - 4));
            reserved <= reserved_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_cell <= 2'd0;
            head_antenna <= 1'b0;
            head_group <= 5'd0;
            head_segment <= 3'd0;
            head_zero <= 1'b0;
            head_shift <= 3'd0;
            head_tag <= 2'd0;
            head_parity <= 1'b0;
        end else begin
            head_valid <= head_valid_next;

            if (request_accept) begin
                head_cell <= treq_cell;
                head_antenna <= treq_antenna;
                head_group <= treq_group;
                head_segment <= treq_segment;
                head_zero <= request_zero;
                head_shift <= request_shift;
                head_tag <= served_tag;
                head_parity <= generation_parity;
            end
        end
    end

    // Read issue

    assign read_request = head_valid && !head_zero;
    assign read_antenna = head_antenna;
    assign read_address = {head_cell, head_group, read_index};

    // A word counts as rewritten when pass 2 has written it, or when a newer
    // generation has been committed since the request and the cell was in
    // that burst.
    assign issue_pointer = head_antenna ? rewrite_pointer[17:9] : rewrite_pointer[8:0];
    assign issue_cells = head_antenna ? rewrite_cells[5:3] : rewrite_cells[2:0];
    assign issue_cell_table = {1'b0, issue_cells};

    always_comb begin
        if (head_parity != generation_parity) begin
            issue_rewritten = generation_table[head_cell];
        end else begin
            issue_rewritten = issue_cell_table[head_cell] && (read_address < issue_pointer);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 2'd0;
            head_contended <= 1'b0;
            contended <= 1'b0;
        end else begin
            if (issue) begin
                read_index <= read_index + 2'd1;
            end

            contended <= read_request && !read_grant && !head_contended;

            if (head_done) begin
                head_contended <= 1'b0;
            end else if (read_request && !read_grant) begin
                head_contended <= 1'b1;
            end
        end
    end

    // Word read and phasor lookup

    assign issue_entry = 24'(32'd1 << {head_cell, head_segment});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            smooth_valid <= 1'b0;
            answer_rotate <= 1'b0;
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            read_valid <= issue;
            data_valid <= read_valid;
            smooth_valid <= data_valid;
            answer_rotate <= data_valid && !data_zero;
            operand_valid <= smooth_valid;
            product_valid <= operand_valid;
        end
    end

    // The phasor entry is kept one-hot, split by bank, so the table read is a
    // plain AND-OR tree and the entry decode stays in the issue cycle.
    always_ff @(posedge clk) begin
        if (issue) begin
            read_zero <= head_zero;
            read_rewritten <= issue_rewritten;
            read_word_antenna <= head_antenna;
            read_select_served <= (head_zero || issue_rewritten) ? 24'd0 : issue_entry;
            read_select_turned <= (!head_zero && issue_rewritten) ? issue_entry : 24'd0;
            read_shift <= head_shift;
            read_tag <= head_tag;
            read_last <= (read_index == 2'd3);
        end

        if (read_valid) begin
            data_zero <= read_zero;
            data_low_select <= {read_rewritten && read_word_antenna,
                                read_rewritten && !read_word_antenna,
                                !read_rewritten && read_word_antenna,
                                !read_rewritten && !read_word_antenna};
            data_high_select <= {read_word_antenna, !read_word_antenna};
            data_shift <= read_shift;
            data_tag <= read_tag;
            data_last <= read_last;
            data_pick <= cell_pick;
        end

        if (data_valid) begin
            smooth_zero <= data_zero;
            smooth_tag <= data_tag;
            smooth_last <= data_last;
            smooth_phasor <= data_pick[0] | data_pick[1] | data_pick[2]
                           | data_pick[3] | data_pick[4] | data_pick[5];
        end

        if (smooth_valid) begin
            operand_zero <= smooth_zero;
            operand_tag <= smooth_tag;
            operand_last <= smooth_last;
        end

        if (operand_valid) begin
            product_zero <= operand_zero;
            product_tag <= operand_tag;
            product_last <= operand_last;
        end
    end

    // The table is read in two steps, since one 48-way AND-OR behind the
    // selects' fan-out was the block's slowest path after the clock tree. The
    // read cycle picks one segment of each cell and bank, and the next cycle,
    // which the phasor only waits through, ORs the six picks.
    always_comb begin
        for (int group = 0; group < 6; group++) begin
            cell_pick[group] = 32'd0;
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            cell_pick[entry / 8] = cell_pick[entry / 8]
                                 | (bank_served[entry] & {32{read_select_served[entry]}});
            cell_pick[3 + entry / 8] = cell_pick[3 + entry / 8]
                                     | (bank_turned[entry] & {32{read_select_turned[entry]}});
        end
    end

    // Smoothing. A rewritten word already holds its turned tap in the upper
    // half, so we smooth {t, t}, which gives t for every shift. The antenna
    // and half are picked by one-hot selects registered with the read.

    assign smooth_word[31:0] = (read_data_ant0[31:0] & {32{data_low_select[0]}})
                             | (read_data_ant1[31:0] & {32{data_low_select[1]}})
                             | (read_data_ant0[63:32] & {32{data_low_select[2]}})
                             | (read_data_ant1[63:32] & {32{data_low_select[3]}});
    assign smooth_word[63:32] = (read_data_ant0[63:32] & {32{data_high_select[0]}})
                              | (read_data_ant1[63:32] & {32{data_high_select[1]}});

    tap_smooth u_smooth (
        .clk      (clk),
        .enable   (data_valid),
        .word     (smooth_word),
        .shift    (data_shift),
        .smoothed (smooth_value)
    );

    // Rotation, shared with the tap-history writer. The writer's cell is
    // held for several cycles before its request, so its turn phasor is
    // looked up a cycle early. Both selects are registers and never high
    // together, so the operands are a plain AND-OR of the two sources.

    always_ff @(posedge clk) begin
        writer_phasor <= turn_phasor[rotate_cell];
    end

    assign rotator_in_valid = rotate_valid || answer_rotate;
    assign rotator_in_value = ({32{rotate_valid}} & rotate_value) | ({32{answer_rotate}} & smooth_value);
    assign rotator_in_phasor = ({32{rotate_valid}} & writer_phasor) | ({32{answer_rotate}} & smooth_phasor);

    complex_rotate u_rotate (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (rotator_in_valid),
        .in_value   (rotator_in_value),
        .in_cos     (rotator_in_phasor[15:0]),
        .in_sin     (rotator_in_phasor[31:16]),
        .out_valid  (rotator_out_valid),
        .out_result (rotator_out_result)
    );

    assign rotate_result = rotator_out_result;
    assign answer_push = product_valid;
    assign answer_data = (product_zero || !rotator_out_valid) ? 32'd0 : rotator_out_result;

    // Answer buffer behind the port register

    assign output_free = !tap_valid || tap_ready;
    assign fifo_pop = output_free && (fifo_count != 3'd0);
    assign fifo_push = answer_push && (!output_free || (fifo_count != 3'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_data <= 32'd0;
            tap_last <= 1'b0;
            tap_tag <= 2'd0;
        end else if (fifo_pop) begin
            tap_valid <= 1'b1;
            tap_data <= fifo_data[fifo_read_pointer];
            tap_last <= fifo_last[fifo_read_pointer];
            tap_tag <= fifo_tag[fifo_read_pointer];
        end else if (output_free && answer_push) begin
            tap_valid <= 1'b1;
            tap_data <= answer_data;
            tap_last <= product_last;
            tap_tag <= product_tag;
        end else if (output_free) begin
            tap_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo_data[fifo_write_pointer] <= answer_data;
            fifo_last[fifo_write_pointer] <= product_last;
            fifo_tag[fifo_write_pointer] <= product_tag;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= 3'd0;
            fifo_read_pointer <= 3'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push && fifo_write_pointer == 3'(FIFO_DEPTH - 1)) begin
                fifo_write_pointer <= 3'd0;
            end else if (fifo_push) begin
                fifo_write_pointer <= fifo_write_pointer + 3'd1;
            end

            if (fifo_pop && fifo_read_pointer == 3'(FIFO_DEPTH - 1)) begin
                fifo_read_pointer <= 3'd0;
            end else if (fifo_pop) begin
                fifo_read_pointer <= fifo_read_pointer + 3'd1;
            end

            if (fifo_push && !fifo_pop) begin
                fifo_count <= fifo_count + 3'd1;
            end else if (fifo_pop && !fifo_push) begin
                fifo_count <= fifo_count - 3'd1;
            end
        end
    end

    // Table fill: ramp phases are R * (108 s + 54 - n_c), formed by a
    // shift-and-add multiply over the 11 bits of the chip distance while the
    // CORDIC works on the phase before. The product is kept in carry-save
    // form, the turn is taken off in the last compression, and the sum is
    // resolved in two 16-bit halves, so no step has a 32-bit carry chain.
    // Fifteen steps a segment match the CORDIC's rate exactly.

    assign cordic_in_valid = (fill_state == FILL_TURNS) || (fill_state == FILL_TABLE && send_step == 4'd14);
    assign cordic_accept = cordic_in_valid && !cordic_busy;
    assign cordic_in_phase = (fill_state == FILL_TURNS) ? turn_offset[send_cell] : ramp_phase;

    assign addend = multiplier_bits[10] ? ramp_value : 32'd0;
    assign offset_term = {~turn_offset[send_cell], 16'hffff};

    assign shifted_sum = {partial_sum[30:0], 1'b0};
    assign shifted_carry = {partial_carry[30:0], 1'b0};
    assign low_sum = 17'(partial_sum[15:0]) + 17'(partial_carry[15:0]);
    assign next_cell = send_cell + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_state <= FILL_IDLE;
            fill_turn <= 1'b0;
            fill_mask <= 3'd0;
            ramp[0] <= 32'd0;
            ramp[1] <= 32'd0;
            ramp[2] <= 32'd0;
            centre <= 10'd0;
            turn_offset[0] <= 16'd0;
            turn_offset[1] <= 16'd0;
            turn_offset[2] <= 16'd0;
            send_cell <= 2'd0;
            send_segment <= 3'd0;
            send_step <= 4'd0;
            multiplier <= 11'sd0;
            multiplier_bits <= 11'd0;
            partial_sum <= 32'd0;
            partial_carry <= 32'd0;
            low_carry <= 1'b0;
            high_sum <= 16'd0;
            ramp_phase <= 16'd0;
        end else begin
            case (fill_state)
                FILL_IDLE: begin
                    if (turn_fill_start) begin
                        fill_state <= FILL_SETUP;
                        fill_turn <= 1'b1;
                        fill_mask <= 3'b111;
                        turn_offset[0] <= turn[15:0];
                        turn_offset[1] <= turn[31:16];
                        turn_offset[2] <= turn[47:32];
                    end else if (next_fill_start) begin
                        fill_state <= FILL_SETUP;
                        fill_turn <= 1'b0;
                        fill_mask <= rewrite_cells[2:0] | rewrite_cells[5:3];
                        ramp[0] <= next_ramp[31:0];
                        ramp[1] <= next_ramp[63:32];
                        ramp[2] <= next_ramp[95:64];
                        centre <= next_window_centre;
                        turn_offset[0] <= 16'd0;
                        turn_offset[1] <= 16'd0;
                        turn_offset[2] <= 16'd0;
                    end
                end

                FILL_SETUP: begin
                    send_cell <= 2'd0;
                    send_segment <= 3'd0;
                    send_step <= 4'd0;
                    multiplier <= 11'sd54 - 11'(centre);
                    if (fill_turn) begin
                        fill_state <= FILL_TURNS;
                    end else begin
                        fill_state <= FILL_TABLE;
                    end
                end

                FILL_TURNS: begin
                    if (cordic_accept && send_cell == 2'd2) begin
                        send_cell <= 2'd0;
                        fill_state <= FILL_TABLE;
                    end else if (cordic_accept) begin
                        send_cell <= send_cell + 2'd1;
                    end
                end

                FILL_TABLE: begin
                    if (send_step == 4'd0) begin
                        partial_sum <= multiplier[10] ? ~ramp_value : 32'd0;
                        partial_carry <= {31'd0, multiplier[10]};
                        multiplier_bits <= {multiplier[9:0], 1'b0};
                        send_step <= send_step + 4'd1;
                    end else if (send_step <= 4'd10) begin
                        partial_sum <= shifted_sum ^ shifted_carry ^ addend;
                        partial_carry <= {(shifted_sum[30:0] & shifted_carry[30:0])
                                        | (shifted_sum[30:0] & addend[30:0])
                                        | (shifted_carry[30:0] & addend[30:0]), 1'b0};
                        multiplier_bits <= {multiplier_bits[9:0], 1'b0};
                        send_step <= send_step + 4'd1;
                    end else if (send_step == 4'd11) begin
                        partial_sum <= partial_sum ^ partial_carry ^ offset_term;
                        partial_carry <= {(partial_sum[30:0] & partial_carry[30:0])
                                        | (partial_sum[30:0] & offset_term[30:0])
                                        | (partial_carry[30:0] & offset_term[30:0]), 1'b1};
                        send_step <= send_step + 4'd1;
                    end else if (send_step == 4'd12) begin
                        low_carry <= low_sum[16];
                        high_sum <= partial_sum[31:16] + partial_carry[31:16];
                        send_step <= send_step + 4'd1;
                    end else if (send_step == 4'd13) begin
                        ramp_phase <= high_sum + 16'(low_carry);
                        send_step <= send_step + 4'd1;
                    end else if (cordic_accept) begin
                        send_step <= 4'd0;

                        if (send_segment == 3'd7) begin
                            send_segment <= 3'd0;
                            multiplier <= 11'sd54 - 11'(centre);
                            if (send_cell == 2'd2) begin
                                fill_state <= FILL_DRAIN;
                            end else begin
                                send_cell <= next_cell;
                            end
                        end else begin
                            send_segment <= send_segment + 3'd1;
                            multiplier <= multiplier + 11'sd108;
                        end
                    end
                end

                FILL_DRAIN: begin
                    if (receive_last) begin
                        fill_state <= FILL_IDLE;
                    end
                end

                default: begin
                    fill_state <= FILL_IDLE;
                end
            endcase
        end
    end

    // The ramp of the next segment is loaded in step 12, after the last
    // step that reads it, from a registered load and one-hot cell select.
    // This keeps the CORDIC handshake out of its load path.

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_load <= 1'b0;
            ramp_select <= 3'd0;
        end else if (fill_state == FILL_IDLE) begin
            ramp_load <= turn_fill_start || next_fill_start;
            ramp_select <= 3'b001;
        end else begin
            ramp_load <= (fill_state == FILL_TABLE) && (send_step == 4'd11);
            if (send_segment != 3'd7) begin
                ramp_select <= 3'(4'd1 << send_cell);
            end else begin
                ramp_select <= 3'(4'd1 << next_cell);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_value <= 32'd0;
        end else if (ramp_load) begin
            ramp_value <= (ramp[0] & {32{ramp_select[0]}})
                        | (ramp[1] & {32{ramp_select[1]}})
                        | (ramp[2] & {32{ramp_select[2]}});
        end
    end

    phasor_cordic_serial u_phasor_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (cordic_in_valid),
        .in_phase  (cordic_in_phase),
        .busy      (cordic_busy),
        .out_valid (cordic_out_valid),
        .out_cos   (cordic_out_cos),
        .out_sin   (cordic_out_sin)
    );

    // Results come back in the order sent: the turn phasors first in a turn
    // fill, then the 24 entries of one bank.
    assign receive_turn = cordic_out_valid && fill_turn && (received_turns != 2'd3);
    assign receive_table = cordic_out_valid && !receive_turn;
    assign receive_last = receive_table && (received_entry == 5'(ENTRIES - 1));
    assign cordic_phasor = {cordic_out_sin, cordic_out_cos};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            received_turns <= 2'd0;
            received_entry <= 5'd0;
            turn_fill_done <= 1'b0;
            next_fill_done <= 1'b0;
        end else begin
            turn_fill_done <= receive_last && fill_turn;
            next_fill_done <= receive_last && !fill_turn;

            if (fill_state == FILL_SETUP) begin
                received_turns <= 2'd0;
            end else if (receive_turn) begin
                received_turns <= received_turns + 2'd1;
            end

            if (fill_state == FILL_SETUP || receive_last) begin
                received_entry <= 5'd0;
            end else if (receive_table) begin
                received_entry <= received_entry + 5'd1;
            end
        end
    end

    // Phasor table. Every entry has its own clock gate, which opens for the
    // one cycle in which the entry is written, so no entry needs a load mux.

    generate
        for (genvar turn_cell = 0; turn_cell < 3; turn_cell++) begin : g_turn
            logic        turn_write;
            logic        turn_clk;
            logic [31:0] turn_value;

            assign turn_write = receive_turn && (received_turns == 2'(turn_cell));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (turn_write),
                .test_enable (test_mode),
                .gated_clk   (turn_clk)
            );

            always_ff @(posedge turn_clk) begin
                turn_value <= cordic_phasor;
            end

            assign turn_phasor[turn_cell] = turn_value;
        end

        for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
            logic        turned_write;
            logic        served_write;
            logic        turned_clk;
            logic        served_clk;
            logic [31:0] turned_value;
            logic [31:0] served_value;

            assign turned_write = receive_table && fill_turn && (received_entry == 5'(entry));
            assign served_write = receive_table && !fill_turn && fill_mask[entry / 8] && (received_entry == 5'(entry));

            clock_gate u_turned_gate (
                .clk         (clk),
                .enable      (turned_write),
                .test_enable (test_mode),
                .gated_clk   (turned_clk)
            );

            clock_gate u_served_gate (
                .clk         (clk),
                .enable      (served_write),
                .test_enable (test_mode),
                .gated_clk   (served_clk)
            );

            always_ff @(posedge turned_clk) begin
                turned_value <= cordic_phasor;
            end

            always_ff @(posedge served_clk) begin
                served_value <= cordic_phasor;
            end

            assign bank_turned[entry] = turned_value;
            assign bank_served[entry] = served_value;
        end
    endgenerate

endmodule
