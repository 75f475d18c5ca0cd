// Burst schedule.
// When a buffer is full and no burst is in processing, we take a snapshot of the settings and the cell
// restart flags and run the burst through pass 1, the serving offset and ramps, derotation alongside the
// turn table fill, pass 2, the fill of the next generation's phasor table, and the commit. Each step
// starts with a pulse and ends when every unit that it started has reported done. The served-generation
// state and the burst number change only at the commit.
module sequencer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [1:0]   ctrl_serving,
    input  logic [4:0]   tap_shift,
    input  logic [9:0]   window_start,
    input  logic [2:0]   cell_enable,
    input  logic [5:0]   cell_bank,
    input  logic [8:0]   cell_smooth,
    input  logic [8:0]   cell_gain,
    input  logic [95:0]  cell_threshold,
    input  logic [2:0]   cell_restart,
    output logic [2:0]   restart_taken,

    output logic         snapshot_active,
    output logic [2:0]   snapshot_enable,
    output logic [5:0]   snapshot_bank,
    output logic [9:0]   snapshot_window_start,
    output logic [4:0]   snapshot_tap_shift,
    output logic [8:0]   snapshot_gain,
    output logic [95:0]  snapshot_threshold,

    input  logic         buffer_draining,
    input  logic         output_draining,
    output logic [4:0]   status,

    input  logic         process_ready,
    output logic         process_start,

    output logic         pass_start,
    output logic         pass_two,
    input  logic         pass_done,
    output logic         derot_start,
    output logic [31:0]  derot_offset,
    input  logic         derot_done,

    output logic [2:0]   track_restart_set,
    output logic [2:0]   turn_enable,
    input  logic [95:0]  offset,
    input  logic         freq_done,

    output logic [5:0]   pass_two_mode,
    input  logic         history_idle,

    output logic         turn_fill_start,
    input  logic         turn_fill_done,
    output logic         next_fill_start,
    output logic [95:0]  next_ramp,
    output logic [9:0]   next_window_centre,
    input  logic         next_fill_done,

    output logic         commit,
    output logic [2:0]   commit_valid,
    output logic [8:0]   commit_smooth,
    output logic [1:0]   commit_tag
);

    typedef enum logic [2:0] {
        IDLE,
        PASS_ONE,
        SERVING_OFFSET,
        RAMPS_LOW,
        RAMPS_HIGH,
        DEROTATE,
        PASS_TWO,
        NEXT_FILL
    } step_t;

    localparam logic [1:0] MODE_NORMAL = 2'd0;
    localparam logic [1:0] MODE_RESTART = 2'd1;
    localparam logic [1:0] MODE_FIRST = 2'd2;

    step_t       step;
    logic        ready_seen;
    logic        start_now;
    logic        finish_now;
    logic        draining;
    logic [1:0]  snapshot_serving;
    logic [8:0]  snapshot_smooth;
    logic [2:0]  snapshot_restart;
    logic [2:0]  has_generation;
    logic [2:0]  next_enable;
    logic [2:0]  next_restart;
    logic [8:0]  next_smooth;
    logic [9:0]  next_window_start;
    logic [2:0]  next_generation;
    logic [5:0]  next_mode;
    logic [8:0]  next_commit_smooth;
    logic [1:0]  burst_number;
    logic        served;
    logic [1:0]  last_tag;
    logic        serving_valid;
    logic [31:0] serving_offset;
    logic [2:0]  ramp_borrow;

    logic pass_seen;
    logic freq_seen;
    logic derot_seen;
    logic turn_fill_seen;
    logic pass_finished;
    logic freq_finished;
    logic derot_finished;
    logic turn_fill_finished;

    // Snapshot
    // process_ready is taken through a register, which starts a burst a cycle later. That is safe
    // because the flag only falls on our own process_start, and we leave IDLE on that same edge.
    assign start_now = (step == IDLE) & ready_seen;
    assign finish_now = (step == NEXT_FILL) & next_fill_done;
    assign process_start = start_now;
    assign restart_taken = start_now ? (cell_restart & cell_enable) : 3'b000;
    assign status = {served, last_tag, draining, snapshot_active};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
            snapshot_active <= 1'b0;
            draining <= 1'b0;
        end else begin
            ready_seen <= process_ready;
            draining <= buffer_draining | output_draining;
            if (start_now) begin
                snapshot_active <= 1'b1;
            end else if (finish_now) begin
                snapshot_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_serving <= 2'd3;
            snapshot_tap_shift <= '0;
            snapshot_window_start <= '0;
            snapshot_enable <= '0;
            snapshot_bank <= '0;
            snapshot_smooth <= '0;
            snapshot_gain <= '0;
            snapshot_threshold <= '0;
            snapshot_restart <= '0;
        end else if (start_now) begin
            snapshot_serving <= ctrl_serving;
            snapshot_tap_shift <= tap_shift;
            snapshot_window_start <= window_start;
            snapshot_enable <= cell_enable;
            snapshot_bank <= cell_bank;
            snapshot_smooth <= cell_smooth;
            snapshot_gain <= cell_gain;
            snapshot_threshold <= cell_threshold;
            snapshot_restart <= cell_restart & cell_enable;
        end
    end

    // Cell modes of this burst
    // The modes and the values derived from the snapshot leave from registers. They are computed
    // from the next snapshot and generation, so they change on the same edges as before.
    assign next_enable = start_now ? cell_enable : snapshot_enable;
    assign next_restart = start_now ? (cell_restart & cell_enable) : snapshot_restart;
    assign next_smooth = start_now ? cell_smooth : snapshot_smooth;
    assign next_window_start = start_now ? window_start : snapshot_window_start;
    assign next_generation = finish_now ? snapshot_enable : has_generation;

    for (genvar c = 0; c < 3; c++) begin : g_cell
        always_comb begin
            if (!next_generation[c]) begin
                next_mode[2*c +: 2] = MODE_FIRST;
            end else if (next_restart[c]) begin
                next_mode[2*c +: 2] = MODE_RESTART;
            end else begin
                next_mode[2*c +: 2] = MODE_NORMAL;
            end
        end

        assign next_commit_smooth[3*c +: 3] = (next_mode[2*c +: 2] == MODE_NORMAL) ? next_smooth[3*c +: 3] : 3'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_two_mode <= {3{MODE_FIRST}};
            commit_smooth <= '0;
            turn_enable <= '0;
            next_window_centre <= 10'd64;
        end else begin
            pass_two_mode <= next_mode;
            commit_smooth <= next_commit_smooth;
            turn_enable <= next_enable & next_generation & ~next_restart;
            next_window_centre <= next_window_start + 10'd64;
        end
    end

    assign commit_valid = snapshot_enable;
    assign commit_tag = last_tag;

    // Done reports, held until the step ends
    assign pass_finished = pass_seen | pass_done;
    assign freq_finished = freq_seen | freq_done;
    assign derot_finished = derot_seen | derot_done;
    assign turn_fill_finished = turn_fill_seen | turn_fill_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_seen <= 1'b0;
            freq_seen <= 1'b0;
            derot_seen <= 1'b0;
            turn_fill_seen <= 1'b0;
        end else begin
            if (pass_start) begin
                pass_seen <= 1'b0;
                freq_seen <= 1'b0;
            end else begin
                pass_seen <= pass_finished;
                freq_seen <= freq_finished;
            end
            if (derot_start) begin
                derot_seen <= 1'b0;
                turn_fill_seen <= 1'b0;
            end else begin
                derot_seen <= derot_finished;
                turn_fill_seen <= turn_fill_finished;
            end
        end
    end

    // Steps
    assign serving_valid = (snapshot_serving != 2'd3) & snapshot_enable[snapshot_serving];
    assign derot_offset = serving_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= IDLE;
            pass_start <= 1'b0;
            pass_two <= 1'b0;
            track_restart_set <= '0;
            derot_start <= 1'b0;
            turn_fill_start <= 1'b0;
            next_fill_start <= 1'b0;
            commit <= 1'b0;
            serving_offset <= '0;
            ramp_borrow <= '0;
            next_ramp <= '0;
        end else begin
            pass_start <= 1'b0;
            track_restart_set <= '0;
            derot_start <= 1'b0;
            turn_fill_start <= 1'b0;
            next_fill_start <= 1'b0;
            commit <= 1'b0;
            case (step)
                IDLE: begin
                    if (start_now) begin
                        step <= PASS_ONE;
                        pass_start <= 1'b1;
                        pass_two <= 1'b0;
                        track_restart_set <= cell_restart & cell_enable;
                    end
                end
                PASS_ONE: begin
                    if (~pass_start & pass_finished & freq_finished) begin
                        step <= SERVING_OFFSET;
                    end
                end
                SERVING_OFFSET: begin
                    step <= RAMPS_LOW;
                    serving_offset <= serving_valid ? offset[32*snapshot_serving +: 32] : 32'd0;
                end
                RAMPS_LOW: begin
                    step <= RAMPS_HIGH;
                    {ramp_borrow[0], next_ramp[15:0]} <= {1'b0, offset[15:0]} - {1'b0, serving_offset[15:0]};
                    {ramp_borrow[1], next_ramp[47:32]} <= {1'b0, offset[47:32]} - {1'b0, serving_offset[15:0]};
                    {ramp_borrow[2], next_ramp[79:64]} <= {1'b0, offset[79:64]} - {1'b0, serving_offset[15:0]};
                end
                RAMPS_HIGH: begin
                    step <= DEROTATE;
                    next_ramp[31:16] <= offset[31:16] - serving_offset[31:16] - 16'(ramp_borrow[0]);
                    next_ramp[63:48] <= offset[63:48] - serving_offset[31:16] - 16'(ramp_borrow[1]);
                    next_ramp[95:80] <= offset[95:80] - serving_offset[31:16] - 16'(ramp_borrow[2]);
                    derot_start <= 1'b1;
                    turn_fill_start <= 1'b1;
                end
                DEROTATE: begin
                    if (~derot_start & derot_finished & turn_fill_finished) begin
                        step <= PASS_TWO;
                        pass_start <= 1'b1;
                        pass_two <= 1'b1;
                    end
                end
                PASS_TWO: begin
                    if (~pass_start & pass_seen & freq_seen & history_idle) begin
                        step <= NEXT_FILL;
                        next_fill_start <= 1'b1;
                    end
                end
                NEXT_FILL: begin
                    if (next_fill_done) begin
                        step <= IDLE;
                        pass_two <= 1'b0;
                        commit <= 1'b1;
                    end
                end
                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

    // Served generation and burst numbering
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            has_generation <= '0;
            burst_number <= '0;
            last_tag <= '0;
            served <= 1'b0;
        end else if (finish_now) begin
            has_generation <= snapshot_enable;
            burst_number <= burst_number + 2'd1;
            last_tag <= burst_number;
            served <= 1'b1;
        end
    end

endmodule
