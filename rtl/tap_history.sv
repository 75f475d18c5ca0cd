// Tap history of both antennas and the port that its users share. Every
// record from the correlator goes on to the frequency estimator, in pass 1
// with the served smoothed tap of its word. In pass 2 the record also enters
// an eight-entry queue, and the writer reads, smooths, turns and writes back
// one word at a time. The port serves one access a cycle, the extrapolator
// first unless the writer's queue is half full, pass 2 is draining, or a
// pass-1 read has waited four cycles. Our own access is chosen a cycle ahead
// and held in registers, so the macro inputs see at most one mux.

module tap_history (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        tap_valid,
    output logic        tap_ready,
    input  logic [1:0]  tap_cell,
    input  logic        tap_antenna,
    input  logic [6:0]  tap_index,
    input  logic        tap_cell_last,
    input  logic [31:0] tap_half1,
    input  logic [31:0] tap_half2,
    input  logic [31:0] tap_value,

    input  logic        pass_two,
    input  logic [5:0]  pass_two_mode,
    input  logic [2:0]  turn_enable,
    input  logic [2:0]  cell_enable,

    input  logic        commit,
    input  logic [8:0]  commit_smooth,

    output logic        est_valid,
    input  logic        est_ready,
    output logic [1:0]  est_cell,
    output logic        est_antenna,
    output logic [6:0]  est_index,
    output logic        est_cell_last,
    output logic [31:0] est_half1,
    output logic [31:0] est_half2,
    output logic [31:0] est_value,
    output logic [31:0] est_smoothed,

    output logic        history_idle,

    input  logic        read_request,
    input  logic        read_antenna,
    input  logic [8:0]  read_address,
    output logic        read_grant,
    output logic [63:0] read_data_ant0,
    output logic [63:0] read_data_ant1,
    output logic [17:0] rewrite_pointer,
    output logic [5:0]  rewrite_cells,

    output logic        rotate_valid,
    output logic [1:0]  rotate_cell,
    output logic [31:0] rotate_value,
    input  logic [31:0] rotate_result
);

    localparam int QUEUE_DEPTH = 8;

    localparam logic [1:0] MODE_NORMAL = 2'd0;
    localparam logic [1:0] MODE_RESTART = 2'd1;

    typedef enum logic [2:0] {
        INPUT_IDLE,
        INPUT_READ,
        INPUT_WAIT,
        INPUT_SMOOTH,
        INPUT_SUM
    } input_state_t;

    typedef enum logic [2:0] {
        WRITER_IDLE,
        WRITER_READ,
        WRITER_WAIT,
        WRITER_SMOOTH,
        WRITER_SUM,
        WRITER_ROTATE,
        WRITER_TURNED,
        WRITER_WRITE
    } writer_state_t;

    input_state_t  input_state;
    input_state_t  input_state_next;
    writer_state_t writer_state;
    writer_state_t writer_state_next;

    logic [8:0]  served_shift;

    logic [3:0]  turn_enable_table;
    logic [7:0]  mode_table;
    logic [11:0] shift_table;
    logic [2:0]  writer_cell_bit;

    logic        input_accept;
    logic        est_valid_next;
    logic        record_turn_enabled;
    logic [1:0]  record_mode;
    logic [1:0]  last_cell;
    logic        record_pass_last;
    logic [2:0]  wait_count;
    logic [2:0]  wait_count_next;

    logic [QUEUE_DEPTH-1:0][1:0]  queue_mode;
    logic [QUEUE_DEPTH-1:0][1:0]  queue_cell;
    logic [QUEUE_DEPTH-1:0]       queue_antenna;
    logic [QUEUE_DEPTH-1:0][6:0]  queue_index;
    logic [QUEUE_DEPTH-1:0][31:0] queue_value;
    logic [2:0]  queue_write_pointer;
    logic [7:0]  queue_next_select;
    logic [3:0]  queue_count;
    logic [3:0]  queue_count_next;
    logic        queue_push;
    logic        queue_pop;
    logic        draining;
    logic        draining_next;
    logic        head_from_queue;
    logic        head_from_record;

    logic [1:0]  next_mode;
    logic [1:0]  next_cell;
    logic        next_antenna;
    logic [6:0]  next_index;
    logic [31:0] next_value;

    logic [1:0]  head_mode;
    logic [1:0]  head_cell;
    logic        head_antenna;
    logic [6:0]  head_index;
    logic [31:0] head_value;
    logic [63:0] write_data;

    logic        writer_antenna;
    logic [8:0]  writer_address;
    logic        writer_antenna_next;
    logic [8:0]  writer_address_next;
    logic        record_antenna_next;
    logic [8:0]  record_address_next;

    logic        writer_wants_next;
    logic        pass_one_wants_next;
    logic        writer_first_next;
    logic        pass_one_first_next;
    logic        local_writer_next;
    logic        local_wants;
    logic        local_first;
    logic        local_writer;
    logic        local_write;
    logic        local_antenna;
    logic [8:0]  local_address;
    logic        local_grant;
    logic        writer_grant;
    logic        pass_one_grant;

    logic        access_write;
    logic        access_antenna;
    logic [8:0]  access_address;
    logic        enable_ant0;
    logic        enable_ant1;
    logic [63:0] macro_data_ant0;
    logic [63:0] macro_data_ant1;
    logic        read_pending_ant0;
    logic        read_pending_ant1;
    logic [63:0] capture_ant0;
    logic [63:0] capture_ant1;

    logic        smooth_antenna;
    logic [2:0]  smooth_shift;
    logic [2:0]  writer_shift;
    logic [2:0]  record_shift;
    logic        smooth_enable;
    logic [63:0] smooth_word;
    logic [31:0] smoothed;

    logic [8:0]  pointer_ant0;
    logic [8:0]  pointer_ant1;
    logic [2:0]  written_ant0;
    logic [2:0]  written_ant1;

    // Served smoothing shift per cell

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served_shift <= 9'd0;
        end else if (commit) begin
            served_shift <= commit_smooth;
        end
    end

    // Record intake

    assign turn_enable_table = {1'b0, turn_enable};
    assign mode_table = {2'd2, pass_two_mode};
    assign record_turn_enabled = turn_enable_table[tap_cell];
    assign record_mode = mode_table[2 * tap_cell +: 2];

    always_comb begin
        if (cell_enable[2]) begin
            last_cell = 2'd2;
        end else if (cell_enable[1]) begin
            last_cell = 2'd1;
        end else if (cell_enable[0]) begin
            last_cell = 2'd0;
        end else begin
            last_cell = 2'd3;
        end
    end

    assign record_pass_last = tap_cell_last && (tap_cell == last_cell);
    assign input_accept = tap_valid & tap_ready;
    assign queue_push = input_accept & pass_two;

    always_comb begin
        input_state_next = input_state;
        wait_count_next = wait_count;

        case (input_state)
            INPUT_IDLE: begin
                if (input_accept && !pass_two && record_turn_enabled) begin
                    input_state_next = INPUT_READ;
                end
                wait_count_next = 3'd0;
            end
            INPUT_READ: begin
                if (pass_one_grant) begin
                    input_state_next = INPUT_WAIT;
                end else begin
                    wait_count_next = wait_count + 3'd1;
                end
            end
            INPUT_WAIT: begin
                input_state_next = INPUT_SMOOTH;
            end
            INPUT_SMOOTH: begin
                input_state_next = INPUT_SUM;
            end
            default: begin
                input_state_next = INPUT_IDLE;
            end
        endcase
    end

    always_comb begin
        if (input_accept && (pass_two || !record_turn_enabled)) begin
            est_valid_next = 1'b1;
        end else if (input_state == INPUT_SUM) begin
            est_valid_next = 1'b1;
        end else if (est_ready) begin
            est_valid_next = 1'b0;
        end else begin
            est_valid_next = est_valid;
        end
    end

    // tap_ready is formed from the next state, so the queue's write enables
    // start at a register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_state <= INPUT_IDLE;
            wait_count <= 3'd0;
            tap_ready <= 1'b1;
        end else begin
            input_state <= input_state_next;
            wait_count <= wait_count_next;
            tap_ready <= (input_state_next == INPUT_IDLE) && !est_valid_next && (queue_count_next != 4'(QUEUE_DEPTH));
        end
    end

    // Records to the frequency estimator

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_valid <= 1'b0;
            est_cell <= 2'd0;
            est_antenna <= 1'b0;
            est_index <= 7'd0;
            est_cell_last <= 1'b0;
        end else begin
            if (input_accept) begin
                est_cell <= tap_cell;
                est_antenna <= tap_antenna;
                est_index <= tap_index;
                est_cell_last <= tap_cell_last;
            end

            est_valid <= est_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (input_accept) begin
            est_half1 <= tap_half1;
            est_half2 <= tap_half2;
            est_value <= tap_value;
        end

        if (input_accept) begin
            est_smoothed <= 32'd0;
        end else if (input_state == INPUT_SUM) begin
            est_smoothed <= smoothed;
        end
    end

    // Write queue

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_mode[queue_write_pointer] <= record_mode;
            queue_cell[queue_write_pointer] <= tap_cell;
            queue_antenna[queue_write_pointer] <= tap_antenna;
            queue_index[queue_write_pointer] <= tap_index;
            queue_value[queue_write_pointer] <= tap_value;
        end
    end

    always_comb begin
        queue_count_next = queue_count;
        if (queue_push && !queue_pop) begin
            queue_count_next = queue_count + 4'd1;
        end else if (queue_pop && !queue_push) begin
            queue_count_next = queue_count - 4'd1;
        end

        draining_next = draining;
        if (queue_push && record_pass_last) begin
            draining_next = 1'b1;
        end else if (queue_count == 4'd0) begin
            draining_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_pointer <= 3'd0;
            queue_next_select <= 8'b0000_0010;
            queue_count <= 4'd0;
            draining <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_write_pointer <= queue_write_pointer + 3'd1;
            end

            if (queue_pop) begin
                queue_next_select <= {queue_next_select[6:0], queue_next_select[7]};
            end

            queue_count <= queue_count_next;
            draining <= draining_next;
        end
    end

    // Queue head. The head entry is copied into its own registers when it
    // moves up, so the writer never sees the queue through a pointer mux. The
    // entry behind the head is picked with a one-hot select that runs one
    // ahead of the pop.

    always_comb begin
        next_mode = 2'd0;
        next_cell = 2'd0;
        next_antenna = 1'b0;
        next_index = 7'd0;
        next_value = 32'd0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            next_mode = next_mode | (queue_mode[entry] & {2{queue_next_select[entry]}});
            next_cell = next_cell | (queue_cell[entry] & {2{queue_next_select[entry]}});
            next_antenna = next_antenna | (queue_antenna[entry] & queue_next_select[entry]);
            next_index = next_index | (queue_index[entry] & {7{queue_next_select[entry]}});
            next_value = next_value | (queue_value[entry] & {32{queue_next_select[entry]}});
        end
    end

    assign head_from_queue = queue_pop && (queue_count >= 4'd2);
    assign head_from_record = queue_push && ((queue_count == 4'd0) || ((queue_count == 4'd1) && queue_pop));

    always_ff @(posedge clk) begin
        if (head_from_queue) begin
            head_mode <= next_mode;
            head_cell <= next_cell;
            head_antenna <= next_antenna;
            head_index <= next_index;
            head_value <= next_value;
        end else if (head_from_record) begin
            head_mode <= record_mode;
            head_cell <= tap_cell;
            head_antenna <= tap_antenna;
            head_index <= tap_index;
            head_value <= tap_value;
        end
    end

    // Writer

    always_comb begin
        writer_state_next = writer_state;

        case (writer_state)
            WRITER_IDLE: begin
                if (queue_count != 4'd0) begin
                    if (head_mode == MODE_NORMAL || head_mode == MODE_RESTART) begin
                        writer_state_next = WRITER_READ;
                    end else begin
                        writer_state_next = WRITER_WRITE;
                    end
                end
            end
            WRITER_READ: begin
                if (writer_grant) begin
                    writer_state_next = WRITER_WAIT;
                end
            end
            WRITER_WAIT: begin
                writer_state_next = WRITER_SMOOTH;
            end
            WRITER_SMOOTH: begin
                writer_state_next = WRITER_SUM;
            end
            WRITER_SUM: begin
                if (head_mode == MODE_NORMAL) begin
                    writer_state_next = WRITER_ROTATE;
                end else begin
                    writer_state_next = WRITER_WRITE;
                end
            end
            WRITER_ROTATE: begin
                writer_state_next = WRITER_TURNED;
            end
            WRITER_TURNED: begin
                writer_state_next = WRITER_WRITE;
            end
            default: begin
                if (writer_grant) begin
                    writer_state_next = WRITER_IDLE;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_state <= WRITER_IDLE;
        end else begin
            writer_state <= writer_state_next;
        end
    end

    always_ff @(posedge clk) begin
        case (writer_state)
            WRITER_IDLE: begin
                write_data <= {head_value, head_value};
            end
            WRITER_SUM: begin
                write_data <= {smoothed, head_value};
            end
            WRITER_TURNED: begin
                write_data <= {rotate_result, head_value};
            end
            default: begin
            end
        endcase
    end

    assign queue_pop = writer_grant && (writer_state == WRITER_WRITE);

    // The writer borrows the extrapolator's rotator three cycles after its
    // read, as an answer does. It holds the port in the read cycle, so no
    // answer can be using the rotator then. The request is registered, since
    // it selects the rotator's operands.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate_valid <= 1'b0;
        end else begin
            rotate_valid <= (writer_state == WRITER_SMOOTH) && (head_mode == MODE_NORMAL);
        end
    end

    assign rotate_cell = head_cell;
    assign rotate_value = smoothed;

    // Port arbitration. Our own access for the next cycle is picked from the
    // next states by the same priorities, so only the extrapolator's request
    // is left to the cycle itself.

    assign writer_antenna_next = (writer_state == WRITER_IDLE) ? head_antenna : writer_antenna;
    assign writer_address_next = (writer_state == WRITER_IDLE) ? {head_cell, head_index} : writer_address;
    assign record_antenna_next = input_accept ? tap_antenna : est_antenna;
    assign record_address_next = input_accept ? {tap_cell, tap_index} : {est_cell, est_index};

    assign writer_wants_next = (writer_state_next == WRITER_READ) || (writer_state_next == WRITER_WRITE);
    assign pass_one_wants_next = (input_state_next == INPUT_READ);
    assign writer_first_next = writer_wants_next && ((queue_count_next >= 4'(QUEUE_DEPTH / 2)) || draining_next);
    assign pass_one_first_next = pass_one_wants_next && (wait_count_next == 3'd4);
    assign local_writer_next = writer_first_next || !pass_one_wants_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_antenna <= 1'b0;
            writer_address <= 9'd0;
            local_wants <= 1'b0;
            local_first <= 1'b0;
            local_writer <= 1'b0;
            local_write <= 1'b0;
            local_antenna <= 1'b0;
            local_address <= 9'd0;
        end else begin
            writer_antenna <= writer_antenna_next;
            writer_address <= writer_address_next;
            local_wants <= writer_wants_next || pass_one_wants_next;
            local_first <= writer_first_next || pass_one_first_next;
            local_writer <= local_writer_next;
            local_write <= local_writer_next && (writer_state_next == WRITER_WRITE);
            local_antenna <= local_writer_next ? writer_antenna_next : record_antenna_next;
            local_address <= local_writer_next ? writer_address_next : record_address_next;
        end
    end

    assign local_grant = local_first || (local_wants && !read_request);
    assign read_grant = read_request && !local_first;
    assign writer_grant = local_grant && local_writer;
    assign pass_one_grant = local_grant && !local_writer;

    // Macro inputs

    assign access_antenna = local_grant ? local_antenna : read_antenna;
    assign access_address = local_grant ? local_address : read_address;
    assign access_write = local_grant && local_write;
    assign enable_ant0 = local_grant ? !local_antenna : (read_request && !read_antenna);
    assign enable_ant1 = local_grant ? local_antenna : (read_request && read_antenna);

    // Macros and capture registers

    sram_512x64 u_taps_ant0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (enable_ant0),
        .write_enable (access_write),
        .address      (access_address),
        .write_data   (write_data),
        .read_data    (macro_data_ant0)
    );

    sram_512x64 u_taps_ant1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (enable_ant1),
        .write_enable (access_write),
        .address      (access_address),
        .write_data   (write_data),
        .read_data    (macro_data_ant1)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending_ant0 <= 1'b0;
            read_pending_ant1 <= 1'b0;
        end else begin
            read_pending_ant0 <= enable_ant0 && !access_write;
            read_pending_ant1 <= enable_ant1 && !access_write;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending_ant0) begin
            capture_ant0 <= macro_data_ant0;
        end

        if (read_pending_ant1) begin
            capture_ant1 <= macro_data_ant1;
        end
    end

    assign read_data_ant0 = capture_ant0;
    assign read_data_ant1 = capture_ant1;

    // Smoothing for pass 1 and the writer

    // The antenna and shift are registered while the word is read, which
    // keeps the queue's head mux out of the smoothing path.
    assign shift_table = {3'd0, served_shift};
    assign writer_shift = shift_table[3 * head_cell +: 3];
    assign record_shift = shift_table[3 * est_cell +: 3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smooth_antenna <= 1'b0;
            smooth_shift <= 3'd0;
        end else if (writer_state == WRITER_WAIT) begin
            smooth_antenna <= head_antenna;
            smooth_shift <= writer_shift;
        end else if (input_state == INPUT_WAIT) begin
            smooth_antenna <= est_antenna;
            smooth_shift <= record_shift;
        end
    end

    assign smooth_enable = (writer_state == WRITER_SMOOTH) || (input_state == INPUT_SMOOTH);
    assign smooth_word = smooth_antenna ? capture_ant1 : capture_ant0;

    tap_smooth u_smooth (
        .clk      (clk),
        .enable   (smooth_enable),
        .word     (smooth_word),
        .shift    (smooth_shift),
        .smoothed (smoothed)
    );

    // Rewrite state for the extrapolator

    assign writer_cell_bit = 3'(4'd1 << writer_address[8:7]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_ant0 <= 9'd0;
            pointer_ant1 <= 9'd0;
            written_ant0 <= 3'd0;
            written_ant1 <= 3'd0;
        end else if (commit) begin
            pointer_ant0 <= 9'd0;
            pointer_ant1 <= 9'd0;
            written_ant0 <= 3'd0;
            written_ant1 <= 3'd0;
        end else if (access_write && !writer_antenna) begin
            pointer_ant0 <= writer_address + 9'd1;
            written_ant0 <= written_ant0 | writer_cell_bit;
        end else if (access_write) begin
            pointer_ant1 <= writer_address + 9'd1;
            written_ant1 <= written_ant1 | writer_cell_bit;
        end
    end

    assign rewrite_pointer = {pointer_ant1, pointer_ant0};
    assign rewrite_cells = {written_ant1, written_ant0};

    assign history_idle = (queue_count == 4'd0) && (writer_state == WRITER_IDLE) && (input_state == INPUT_IDLE);

endmodule
