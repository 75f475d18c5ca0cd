// Correlator and derotator around LANES multiply-accumulate lanes.
// A pass walks the enabled cells, antenna 0 then 1, in blocks of LANES taps.
// In each block one chip of the window is handed to every lane per cycle while
// the coefficient read in that cycle moves one lane further per cycle, so lane
// j forms tap k+j. A shared scaler rounds each finished tap into a queue that
// feeds the tap record stream. Derotation reads both antennas a word at a
// time, rotates the two chips in lanes 0 and 1 by the phasors of phasor_gen,
// and writes the word back in place.

module correlator #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    // pass control
    input  logic        pass_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        pass_two,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [2:0]  cell_enable,
    input  logic [5:0]  cell_bank,
    input  logic [9:0]  window_start,
    input  logic [4:0]  tap_shift,
    output logic        pass_done,

    // derotation control
    input  logic        derot_start,
    input  logic [31:0] derot_offset,
    output logic        derot_done,

    // burst buffer process side
    output logic        proc_enable_ant0,
    output logic        proc_enable_ant1,
    output logic        proc_write,
    output logic [8:0]  proc_address,
    output logic [63:0] proc_write_data_ant0,
    output logic [63:0] proc_write_data_ant1,
    input  logic [63:0] proc_read_data_ant0,
    input  logic [63:0] proc_read_data_ant1,

    // coefficient port of the register bank
    input  logic        coef_request,
    input  logic        coef_write,
    input  logic [8:0]  coef_address,
    input  logic [31:0] coef_write_data,
    input  logic [3:0]  coef_byte_enable,
    output logic        coef_done,
    output logic [31:0] coef_read_data,

    // tap record stream
    output logic        tap_valid,
    input  logic        tap_ready,
    output logic [1:0]  tap_cell,
    output logic        tap_antenna,
    output logic [6:0]  tap_index,
    output logic        tap_cell_last,
    output logic [31:0] tap_half1,
    output logic [31:0] tap_half2,
    output logic [31:0] tap_value
);

    localparam int BLOCK_CYCLES = 129 + LANES;
    localparam int STREAM_LAST = 126 + LANES;
    localparam int COEF_SLOT = 127 + LANES;
    localparam int BLOCKS = (128 + LANES - 1) / LANES;
    localparam int LAST_BASE = (BLOCKS - 1) * LANES;
    localparam int TAIL_TAPS = 128 - LAST_BASE;
    localparam int QUEUE_DEPTH = 2 * LANES;
    localparam int CAPACITY = QUEUE_DEPTH + 1;
    localparam int READ_DELAY = 3;

    // Derotation schedule, in cycles after the phasor generator is ready.
    // The phasor of chip n reaches the lanes 18 cycles after its advance, and
    // a word read issued in cycle d puts its chips at the lanes in d + 4 and
    // d + 5, so word w is read in cycle 2w + 14. Writes then land on the odd
    // cycles and reads on the even ones.
    localparam int DEROT_CHIPS = 864;
    localparam int DEROT_WORDS = 432;
    localparam int DEROT_FIRST_READ = 14;

    // Settings of the pass
    logic [2:0] enable_mask;
    logic [5:0] banks;
    logic [9:0] window;
    logic [4:0] shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_mask <= '0;
            banks <= '0;
            window <= '0;
            shift <= '0;
        end else if (pass_start) begin
            enable_mask <= cell_enable;
            banks <= cell_bank;
            window <= window_start;
            shift <= tap_shift;
        end
    end

    // first enabled cell at or above the given one, 3 when there is none
    function automatic logic [1:0] find_cell(input logic [2:0] mask, input logic [2:0] lowest);
        logic [1:0] found;
        found = 2'd3;
        for (int candidate = 2; candidate >= 0; candidate--) begin
            if (mask[candidate] && 3'(candidate) >= lowest) begin
                found = 2'(candidate);
            end
        end
        return found;
    endfunction

    // Sequencing of blocks and derotation
    typedef enum logic [2:0] {
        IDLE,
        BLOCK,
        DRAIN,
        DEROT_LOAD,
        DEROT_RUN
    } state_t;

    state_t      state;
    logic [1:0]  current_cell;
    logic        antenna;
    logic [6:0]  block_base;
    logic [7:0]  step;
    logic [4:0]  outstanding;
    logic [8:0]  last_word;
    logic        block_wait;
    logic        block_stream;
    logic        final_block;
    logic [3:0]  block_taps;
    logic        output_taken;

    logic [9:0]  derot_count;
    logic [8:0]  derot_read_word;
    logic [8:0]  derot_write_word;
    logic        derot_read;
    logic        write_request;
    logic        phasor_ready;
    logic        phasor_load;
    logic        coef_grant;
    logic        coef_slot;

    // The phasor generator loads a cycle after the derotation starts, from
    // its own registers, so the start pulse doesn't reach its adders.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phasor_load <= 1'b0;
        end else begin
            phasor_load <= (state == IDLE) && !pass_start && derot_start;
        end
    end

    assign final_block = (block_base == 7'(LAST_BASE));
    assign block_taps = final_block ? 4'(TAIL_TAPS) : 4'(LANES);
    assign block_wait = (state == BLOCK) && (step == 8'd0) &&
                        ((outstanding + 5'(block_taps) > 5'(CAPACITY)) || coef_grant);
    assign block_stream = (state == BLOCK) && !block_wait && (step <= 8'(STREAM_LAST));
    assign output_taken = tap_valid & tap_ready;

    assign derot_read = (state == DEROT_RUN) && (derot_count >= 10'(DEROT_FIRST_READ)) &&
                        !derot_count[0] && (derot_read_word != 9'(DEROT_WORDS));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            current_cell <= '0;
            antenna <= 1'b0;
            block_base <= '0;
            step <= '0;
            pass_done <= 1'b0;
            derot_done <= 1'b0;
            derot_count <= '0;
            derot_read_word <= '0;
            derot_write_word <= '0;
        end else begin
            pass_done <= 1'b0;
            derot_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (pass_start) begin
                        current_cell <= find_cell(cell_enable, 3'd0);
                        antenna <= 1'b0;
                        block_base <= '0;
                        step <= '0;
                        if (cell_enable == 3'd0) begin
                            state <= DRAIN;
                        end else begin
                            state <= BLOCK;
                        end
                    end else if (derot_start) begin
                        state <= DEROT_LOAD;
                    end
                end
                BLOCK: begin
                    if (!block_wait) begin
                        step <= step + 8'd1;
                    end
                    if (step == 8'(BLOCK_CYCLES - 1)) begin
                        step <= '0;
                        if (!final_block) begin
                            block_base <= block_base + 7'(LANES);
                        end else begin
                            block_base <= '0;
                            antenna <= ~antenna;
                            if (antenna) begin
                                current_cell <= find_cell(enable_mask, 3'(current_cell) + 3'd1);
                                if (find_cell(enable_mask, 3'(current_cell) + 3'd1) == 2'd3) begin
                                    state <= DRAIN;
                                end
                            end
                        end
                    end
                end
                DRAIN: begin
                    if (outstanding == 5'd0) begin
                        pass_done <= 1'b1;
                        state <= IDLE;
                    end
                end
                DEROT_LOAD: begin
                    derot_count <= '0;
                    derot_read_word <= '0;
                    derot_write_word <= '0;
                    if (phasor_ready && !phasor_load) begin
                        state <= DEROT_RUN;
                    end
                end
                default: begin
                    derot_count <= derot_count + 10'd1;
                    if (derot_read) begin
                        derot_read_word <= derot_read_word + 9'd1;
                    end
                    if (write_request) begin
                        derot_write_word <= derot_write_word + 9'd1;
                        if (derot_write_word == 9'(DEROT_WORDS - 1)) begin
                            derot_done <= 1'b1;
                            state <= IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // Records reserved by started blocks and not yet taken downstream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding
                         + ((state == BLOCK && step == 8'd0 && !block_wait) ? 5'(block_taps) : 5'd0)
                         - (output_taken ? 5'd1 : 5'd0);
        end
    end

    // Read issue
    logic [6:0] chip_offset;
    logic [9:0] chip_number;
    logic [8:0] chip_word;
    logic       chip_read;

    assign chip_offset = step[6:0];
    assign chip_number = window + 10'(chip_offset);
    assign chip_word = chip_number[9:1];
    assign chip_read = block_stream && (step == 8'd0 || chip_word != last_word);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_word <= '0;
        end else if (block_stream) begin
            last_word <= chip_word;
        end
    end

    // burst buffer port, registered toward the west column
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proc_enable_ant0 <= 1'b0;
            proc_enable_ant1 <= 1'b0;
            proc_write <= 1'b0;
            proc_address <= '0;
        end else if (write_request) begin
            proc_enable_ant0 <= 1'b1;
            proc_enable_ant1 <= 1'b1;
            proc_write <= 1'b1;
            proc_address <= derot_write_word;
        end else if (derot_read) begin
            proc_enable_ant0 <= 1'b1;
            proc_enable_ant1 <= 1'b1;
            proc_write <= 1'b0;
            proc_address <= derot_read_word;
        end else begin
            proc_enable_ant0 <= chip_read & ~antenna;
            proc_enable_ant1 <= chip_read & antenna;
            proc_write <= 1'b0;
            proc_address <= chip_word;
        end
    end

    // Coefficient memory
    logic        lane_coef_read;
    logic        coef_pending;
    logic [2:0]  coef_flight;
    logic        mem_enable;
    logic        mem_write;
    logic [8:0]  mem_address;
    logic [31:0] mem_write_data;
    logic [3:0]  mem_byte_enable;
    logic [31:0] mem_read_data;
    logic [31:0] coef_capture;
    logic [1:0]  bank;

    assign bank = banks[2*current_cell +: 2];
    assign lane_coef_read = block_stream && !step[7];

    // Port grant
    // The request and the free cycle are both registered, so the grant is
    // an AND of local flip-flops ahead of the address multiplexer. A free
    // cycle is any cycle outside blocks, the cycle after the last coefficient
    // read of a block, and step 0 of a block, which a grant delays by a cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_pending <= 1'b0;
            coef_slot <= 1'b1;
        end else begin
            coef_pending <= coef_request && !coef_done;
            coef_slot <= (state != BLOCK) || (step == 8'(COEF_SLOT - 1)) ||
                         (step == 8'(BLOCK_CYCLES - 1)) || block_wait;
        end
    end

    assign coef_grant = coef_pending && (coef_flight == 3'd0) && coef_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_flight <= '0;
            mem_enable <= 1'b0;
            mem_write <= 1'b0;
            mem_address <= '0;
            mem_write_data <= '0;
            mem_byte_enable <= '0;
        end else begin
            coef_flight <= {coef_flight[1:0], coef_grant};
            if (coef_grant) begin
                mem_enable <= 1'b1;
                mem_write <= coef_write;
                mem_address <= coef_address;
                mem_write_data <= coef_write_data;
                mem_byte_enable <= coef_byte_enable;
            end else begin
                mem_enable <= lane_coef_read;
                mem_write <= 1'b0;
                mem_address <= {bank, chip_offset - block_base};
                mem_byte_enable <= 4'hF;
            end
        end
    end

    sram_512x32 u_coef (
        .clk(clk),
        .scan_en(scan_en),
        .enable(mem_enable),
        .write_enable(mem_write),
        .address(mem_address),
        .write_data(mem_write_data),
        .byte_enable(mem_byte_enable),
        .read_data(mem_read_data)
    );

    // capture register, placed at the macro pins
    always_ff @(posedge clk) begin
        coef_capture <= mem_read_data;
    end

    assign coef_done = coef_flight[2];
    assign coef_read_data = coef_capture;

    // Tags that travel with a read until its data arrives
    typedef struct packed {
        logic chip;
        logic derot;
        logic upper;
        logic antenna;
        logic second_half;
        logic coef;
        logic first;
        logic last;
        logic final_block;
    } read_tag_t;

    read_tag_t [READ_DELAY-1:0] read_tag;
    read_tag_t issue_tag;

    always_comb begin
        issue_tag.chip = block_stream;
        issue_tag.derot = derot_read;
        issue_tag.upper = chip_number[0];
        issue_tag.antenna = antenna;
        issue_tag.second_half = chip_offset[6];
        issue_tag.coef = lane_coef_read;
        issue_tag.first = (step == 8'd0);
        issue_tag.last = (step == 8'd127);
        issue_tag.final_block = final_block;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < READ_DELAY; stage++) begin
                read_tag[stage] <= '0;
            end
        end else begin
            read_tag[0] <= issue_tag;
            for (int stage = 1; stage < READ_DELAY; stage++) begin
                read_tag[stage] <= read_tag[stage-1];
            end
        end
    end

    // Chips into the lanes
    // The lanes take antenna and word half from the stage before.
    /* verilator lint_off UNUSEDSIGNAL */
    read_tag_t   data_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        derot_mode;
    logic        derot_upper;
    logic        chip_second_half;

    assign data_tag = read_tag[READ_DELAY-1];
    assign derot_mode = (state == DEROT_RUN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derot_upper <= 1'b0;
        end else begin
            derot_upper <= data_tag.derot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_second_half <= 1'b0;
        end else if (data_tag.chip) begin
            chip_second_half <= data_tag.second_half;
        end
    end

    // Coefficient shift
    // The shift register only carries the coefficients from lane to lane.
    // Every lane loads its own operand register from it while the lane is
    // busy, and the lane's valid flag for the next cycle is that load enable.
    logic [LANES-1:0]       coef_next;
    logic [LANES-1:0]       coef_valid;
    logic [LANES-1:0]       coef_rotate;
    logic [LANES-1:0]       coef_first;
    logic [LANES-1:0]       coef_last;
    logic [LANES-1:0]       coef_final;
    // The last lane passes no coefficient on.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0][31:0] coef_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LANES-1:0][31:0] lane_coef;
    logic                   phasor_valid;
    logic [15:0]            phasor_cos;
    logic [15:0]            phasor_sin;

    // Position 0 never takes the branches that read position - 1.
    /* verilator lint_off SELRANGE */
    for (genvar position = 0; position < LANES; position++) begin : g_coef
        if (position == 0) begin : g_first
            assign coef_next[position] = derot_mode ? phasor_valid : data_tag.coef;
        end else if (position == 1) begin : g_second
            assign coef_next[position] = derot_mode ? phasor_valid :
                                         coef_valid[position-1] & ~coef_rotate[position-1];
        end else begin : g_plain
            assign coef_next[position] = coef_valid[position-1] & ~coef_rotate[position-1];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                coef_valid[position] <= 1'b0;
                coef_rotate[position] <= 1'b0;
                coef_first[position] <= 1'b0;
                coef_last[position] <= 1'b0;
                coef_final[position] <= 1'b0;
            end else if (derot_mode && position < 2) begin
                coef_valid[position] <= coef_next[position];
                coef_rotate[position] <= 1'b1;
                coef_first[position] <= 1'b0;
                coef_last[position] <= 1'b0;
                coef_final[position] <= 1'b0;
            end else if (position == 0) begin
                coef_valid[position] <= coef_next[position];
                coef_rotate[position] <= 1'b0;
                coef_first[position] <= data_tag.first;
                coef_last[position] <= data_tag.last;
                coef_final[position] <= data_tag.final_block;
            end else begin
                coef_valid[position] <= coef_next[position];
                coef_rotate[position] <= 1'b0;
                coef_first[position] <= coef_first[position-1];
                coef_last[position] <= coef_last[position-1];
                coef_final[position] <= coef_final[position-1];
            end
        end

        always_ff @(posedge clk) begin
            if (position == 0) begin
                coef_shift[position] <= coef_capture;
            end else begin
                coef_shift[position] <= coef_shift[position-1];
            end
        end

        always_ff @(posedge clk) begin
            if (coef_next[position]) begin
                if (derot_mode && position < 2) begin
                    lane_coef[position] <= {phasor_sin, phasor_cos};
                end else if (position == 0) begin
                    lane_coef[position] <= coef_capture;
                end else begin
                    lane_coef[position] <= coef_shift[position-1];
                end
            end
        end
    end
    /* verilator lint_on SELRANGE */

    // Phasors for derotation
    // The offset and the window centre are sampled in every cycle, so the
    // registered load sees the values of the start cycle.
    logic [31:0] offset_sample;
    logic [9:0]  centre_sample;

    always_ff @(posedge clk) begin
        offset_sample <= derot_offset;
        centre_sample <= window_start + 10'd64;
    end

    phasor_gen u_phasor_gen (
        .clk(clk),
        .rst_n(rst_n),
        .load(phasor_load),
        .offset(offset_sample),
        .centre(centre_sample),
        .ready(phasor_ready),
        .advance(derot_mode && derot_count < 10'(DEROT_CHIPS)),
        .phasor_valid(phasor_valid),
        .phasor_cos(phasor_cos),
        .phasor_sin(phasor_sin)
    );

    // Lanes
    // Nets, since every lane drives its own element.
    wire [LANES-1:0]        result_valid;
    wire [LANES-1:0][79:0]  result_half1;
    wire [LANES-1:0][79:0]  result_half2;

    // Only lanes 0 and 1 derotate.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [LANES-1:0]        rotated_valid;
    wire [LANES-1:0][31:0]  rotated;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic        emit;
        logic        lane_result_valid;
        logic [79:0] lane_half1;
        logic [79:0] lane_half2;
        logic        lane_rotated_valid;
        logic [31:0] lane_rotated;
        logic [31:0] lane_chip;

        // Every lane has its own chip register, placed next to its
        // multipliers, and lane 1 takes antenna 1 in derotation. The register
        // loads only while its lane is busy. This keeps the copies of
        // different lanes apart in synthesis, which would otherwise merge them.
        // The chip is picked from the read words by a one-hot select that the
        // lane decodes a cycle early from the tags.
        logic       lane_load;
        logic [3:0] chip_select;
        logic       rotate_low;
        logic       rotate_high;

        if (lane < 2) begin : g_rotating_chip
            assign lane_load = data_tag.derot | derot_upper | (data_tag.chip & coef_next[lane]);
            assign rotate_low = read_tag[READ_DELAY-2].derot;
            assign rotate_high = data_tag.derot;
        end else begin : g_plain_chip
            assign lane_load = data_tag.chip & coef_next[lane];
            assign rotate_low = 1'b0;
            assign rotate_high = 1'b0;
        end

        // bits: antenna 0 low and high chip, antenna 1 low and high chip
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                chip_select <= '0;
            end else begin
                chip_select[0] <= (lane != 1 && rotate_low) ||
                                  (read_tag[READ_DELAY-2].chip && !read_tag[READ_DELAY-2].antenna &&
                                   !read_tag[READ_DELAY-2].upper);
                chip_select[1] <= (lane != 1 && rotate_high) ||
                                  (read_tag[READ_DELAY-2].chip && !read_tag[READ_DELAY-2].antenna &&
                                   read_tag[READ_DELAY-2].upper);
                chip_select[2] <= (lane == 1 && rotate_low) ||
                                  (read_tag[READ_DELAY-2].chip && read_tag[READ_DELAY-2].antenna &&
                                   !read_tag[READ_DELAY-2].upper);
                chip_select[3] <= (lane == 1 && rotate_high) ||
                                  (read_tag[READ_DELAY-2].chip && read_tag[READ_DELAY-2].antenna &&
                                   read_tag[READ_DELAY-2].upper);
            end
        end

        always_ff @(posedge clk) begin
            if (lane_load) begin
                lane_chip <= (proc_read_data_ant0[31:0] & {32{chip_select[0]}}) |
                             (proc_read_data_ant0[63:32] & {32{chip_select[1]}}) |
                             (proc_read_data_ant1[31:0] & {32{chip_select[2]}}) |
                             (proc_read_data_ant1[63:32] & {32{chip_select[3]}});
            end
        end

        // In a short last block the lanes past tap 127 run but report nothing.
        assign emit = !(coef_final[lane] && lane >= TAIL_TAPS);

        cmac_lane u_lane (
            .clk(clk),
            .rst_n(rst_n),
            .test_mode(test_mode),
            .in_valid(coef_valid[lane]),
            .in_rotate(coef_rotate[lane]),
            .in_first(coef_first[lane]),
            .in_last(coef_last[lane] & emit),
            .in_half(chip_second_half),
            .in_chip(lane_chip),
            .in_coef(lane_coef[lane]),
            .result_valid(lane_result_valid),
            .result_half1(lane_half1),
            .result_half2(lane_half2),
            .rotated_valid(lane_rotated_valid),
            .rotated(lane_rotated)
        );

        assign result_valid[lane] = lane_result_valid;
        assign result_half1[lane] = lane_half1;
        assign result_half2[lane] = lane_half2;
        assign rotated_valid[lane] = lane_rotated_valid;
        assign rotated[lane] = lane_rotated;
    end

    // Derotated words back to the buffers
    logic        rotated_odd;
    logic [31:0] low_chip_ant0;
    logic [31:0] low_chip_ant1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_odd <= 1'b0;
            write_request <= 1'b0;
        end else begin
            write_request <= rotated_valid[0] & rotated_odd;
            if (state == DEROT_LOAD) begin
                rotated_odd <= 1'b0;
            end else if (rotated_valid[0]) begin
                rotated_odd <= ~rotated_odd;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rotated_valid[0] && !rotated_odd) begin
            low_chip_ant0 <= rotated[0];
            low_chip_ant1 <= rotated[1];
        end
        if (rotated_valid[0] && rotated_odd) begin
            proc_write_data_ant0 <= {rotated[0], low_chip_ant0};
            proc_write_data_ant1 <= {rotated[1], low_chip_ant1};
        end
    end

    // Scaler
    // The lanes finish a block one after another, so at most one result is
    // valid per cycle, and a lane holds its sums until its next block starts.
    logic [79:0] finished_half1;
    logic [79:0] finished_half2;
    logic        scaled_valid;

    always_comb begin
        finished_half1 = '0;
        finished_half2 = '0;
        for (int index = 0; index < LANES; index++) begin
            if (result_valid[index]) begin
                finished_half1 = finished_half1 | result_half1[index];
                finished_half2 = finished_half2 | result_half2[index];
            end
        end
    end

    // Rounding uses the last bit shifted out: (A + 2^(S-1)) >> S equals
    // (A >> S) + A[S-1] for S above 0.
    typedef struct packed {
        logic        round;
        logic        in_range;
        logic        negative;
        logic [15:0] value;
    } shifted_part_t;

    function automatic shifted_part_t shift_part(input logic [39:0] sum, input logic [4:0] amount);
        shifted_part_t part;
        logic signed [39:0] shifted;
        logic [40:0]        extended;
        shifted = $signed(sum) >>> amount;
        extended = {sum, 1'b0};
        part.round = extended[{1'b0, amount}];
        part.in_range = (shifted[39:15] == '0) || (shifted[39:15] == '1);
        part.negative = shifted[39];
        part.value = shifted[15:0];
        return part;
    endfunction

    function automatic logic [15:0] finish_part(input shifted_part_t part);
        logic signed [16:0] rounded;
        rounded = 17'($signed(part.value)) + 17'(part.round);
        if (!part.in_range) begin
            return part.negative ? 16'h8000 : 16'h7FFF;
        end else if (rounded > 17'sd32767) begin
            return 16'h7FFF;
        end else begin
            return rounded[15:0];
        end
    endfunction

    shifted_part_t [3:0] shifted_parts;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= |result_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (|result_valid) begin
            shifted_parts[0] <= shift_part(finished_half1[39:0], shift);
            shifted_parts[1] <= shift_part(finished_half1[79:40], shift);
            shifted_parts[2] <= shift_part(finished_half2[39:0], shift);
            shifted_parts[3] <= shift_part(finished_half2[79:40], shift);
        end
    end

    logic [63:0] scaled_halves;

    assign scaled_halves = {finish_part(shifted_parts[3]), finish_part(shifted_parts[2]),
                            finish_part(shifted_parts[1]), finish_part(shifted_parts[0])};

    // Record queue
    // Every entry has its own clock gate, which replaces the load
    // multiplexer of its 64 flip-flops.
    localparam int POINTER_BITS = 4;

    logic [POINTER_BITS-1:0]      write_pointer;
    logic [POINTER_BITS-1:0]      read_pointer;
    logic [POINTER_BITS:0]        queue_count;
    logic [QUEUE_DEPTH-1:0][63:0] queue_entry;
    logic                         queue_pop;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
        logic entry_clk;

        clock_gate u_entry_gate (
            .clk(clk),
            .enable(scaled_valid && write_pointer == POINTER_BITS'(entry)),
            .test_enable(test_mode),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            queue_entry[entry] <= scaled_halves;
        end
    end

    // Queue head
    // The entry at the read pointer is copied into a head register ahead of
    // the output register, so the pointer multiplexer and the output adders
    // are in different cycles.
    logic        head_valid;
    logic        head_take;
    logic [63:0] head;
    logic [63:0] queue_front;

    assign head_take = head_valid && (!tap_valid || tap_ready);
    assign queue_pop = (queue_count != '0) && (!head_valid || head_take);

    always_comb begin
        queue_front = '0;
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (read_pointer == POINTER_BITS'(entry)) begin
                queue_front = queue_entry[entry];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (queue_pop) begin
            head_valid <= 1'b1;
        end else if (head_take) begin
            head_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            head <= queue_front;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queue_count <= '0;
        end else begin
            if (scaled_valid) begin
                write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (queue_pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
            queue_count <= queue_count + (POINTER_BITS + 1)'(scaled_valid) - (POINTER_BITS + 1)'(queue_pop);
        end
    end

    // Output register
    function automatic logic [15:0] add_saturate(input logic [15:0] left, input logic [15:0] right);
        logic signed [16:0] total;
        total = 17'($signed(left)) + 17'($signed(right));
        if (total > 17'sd32767) begin
            return 16'h7FFF;
        end else if (total < -17'sd32768) begin
            return 16'h8000;
        end else begin
            return total[15:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_half1 <= '0;
            tap_half2 <= '0;
            tap_value <= '0;
        end else begin
            if (head_take) begin
                tap_valid <= 1'b1;
                tap_half1 <= head[31:0];
                tap_half2 <= head[63:32];
                tap_value <= {add_saturate(head[31:16], head[63:48]), add_saturate(head[15:0], head[47:32])};
            end else if (tap_ready) begin
                tap_valid <= 1'b0;
            end
        end
    end

    // Records leave in a fixed order, so their labels are counted here.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_cell <= '0;
            tap_antenna <= 1'b0;
            tap_index <= '0;
        end else if (state == IDLE && pass_start) begin
            tap_cell <= find_cell(cell_enable, 3'd0);
            tap_antenna <= 1'b0;
            tap_index <= '0;
        end else if (output_taken) begin
            tap_index <= tap_index + 7'd1;
            if (tap_index == 7'd127) begin
                tap_antenna <= ~tap_antenna;
                if (tap_antenna) begin
                    tap_cell <= find_cell(enable_mask, 3'(tap_cell) + 3'd1);
                end
            end
        end
    end

    assign tap_cell_last = tap_antenna && (tap_index == 7'd127);

endmodule
