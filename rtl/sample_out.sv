// Drain of the derotated burst. Words of the draining buffer are read in order, rounded and saturated
// to 12 bits and queued two chips to an entry. A read is issued only when the queue has room for every
// word in flight, so drt_ready can stall at any time without losing a word. The buffer is handed back
// once its last word is queued, and each entry carries its burst number.
module sample_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        drain_active,
    output logic        drain_read,
    output logic [8:0]  drain_address,
    input  logic [63:0] drain_data_ant0,
    input  logic [63:0] drain_data_ant1,
    output logic        drain_done,
    output logic        drain_busy,

    output logic        drt_valid,
    input  logic        drt_ready,
    output logic [47:0] drt_data,
    output logic        drt_last,
    output logic [1:0]  drt_tag
);

    localparam int DEPTH = 3;
    localparam logic [8:0] LAST_WORD = 9'd431;

    logic [8:0] read_address;
    logic       reads_finished;
    logic       read_issue;
    logic       read_last;
    logic       flight_valid;
    logic       flight_last;
    logic       arrive_valid;
    logic       arrive_last;
    logic [1:0] drain_number;

    logic [DEPTH-1:0][95:0] queue_data;
    logic [DEPTH-1:0]       queue_last;
    logic [DEPTH-1:0][1:0]  queue_tag;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             queue_count;
    logic [2:0]             in_flight;
    logic                   queue_push;
    logic                   queue_pop;
    logic                   high_half;
    logic                   output_free;
    logic                   output_load;
    logic [95:0]            rounded;
    logic [95:0]            head_data;
    logic [127:0]           drain_word;
    logic [1:0]             next_write_pointer;
    logic [DEPTH-1:0]       write_select;
    logic                   skid_valid;
    logic [47:0]            skid_data;
    logic                   skid_last;
    logic [1:0]             skid_tag;
    logic [47:0]            next_data;
    logic                   next_last;
    logic [1:0]             next_tag;

    // Read issue
    assign in_flight = 3'(drain_read) + 3'(flight_valid) + 3'(arrive_valid);
    assign read_issue = drain_active & ~reads_finished & (queue_count + in_flight < 3'(DEPTH));
    assign read_last = (read_address == LAST_WORD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= '0;
            reads_finished <= 1'b0;
            drain_read <= 1'b0;
            drain_address <= '0;
            flight_valid <= 1'b0;
            flight_last <= 1'b0;
            arrive_valid <= 1'b0;
            arrive_last <= 1'b0;
            drain_done <= 1'b0;
            drain_number <= '0;
        end else begin
            drain_read <= read_issue;
            if (read_issue) begin
                drain_address <= read_address;
                read_address <= read_last ? 9'd0 : read_address + 9'd1;
                reads_finished <= read_last;
            end
            flight_valid <= drain_read;
            flight_last <= drain_read & reads_finished;
            arrive_valid <= flight_valid;
            arrive_last <= flight_last;
            drain_done <= arrive_valid & arrive_last;
            if (drain_done) begin
                reads_finished <= 1'b0;
                drain_number <= drain_number + 2'd1;
            end
        end
    end

    // Round and saturate
    assign drain_word = {drain_data_ant1, drain_data_ant0};

    for (genvar v = 0; v < 8; v++) begin : g_round
        logic [15:0] stored;
        logic [13:0] shifted;

        assign stored = drain_word[16*v +: 16];
        assign shifted = 14'(($signed({stored[15], stored}) + 17'sd4) >>> 3);

        always_comb begin
            if (~shifted[13] & (shifted[12:11] != 2'b00)) begin
                rounded[12*v +: 12] = 12'h7FF;
            end else if (shifted[13] & (shifted[12:11] != 2'b11)) begin
                rounded[12*v +: 12] = 12'h800;
            end else begin
                rounded[12*v +: 12] = shifted[11:0];
            end
        end
    end

    // Word queue
    assign queue_push = arrive_valid;
    assign output_free = ~drt_valid | drt_ready;
    assign output_load = ~skid_valid & (queue_count != 3'd0);
    assign queue_pop = output_load & high_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queue_count <= '0;
            high_half <= 1'b0;
        end else begin
            if (queue_push) begin
                write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
            end
            if (queue_pop) begin
                read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
            if (output_load) begin
                high_half <= ~high_half;
            end
        end
    end

    // The entry to be written is decoded a cycle ahead, to keep the pointer
    // compare off the enables of the wide entries.
    assign next_write_pointer = !queue_push ? write_pointer :
                                (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                write_select[entry] <= flight_valid && (next_write_pointer == 2'(entry));
            end
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (write_select[entry]) begin
                queue_data[entry] <= rounded;
                queue_last[entry] <= arrive_last;
                queue_tag[entry] <= drain_number;
            end
        end
    end

    // Chips of a committed burst still on their way out
    assign drain_busy = (in_flight != 3'd0) | (queue_count != 3'd0) | skid_valid | drt_valid;

    // Next chip, 2w from the low half of each entry
    assign head_data = queue_data[read_pointer];
    assign next_data = high_half ? {head_data[95:84], head_data[83:72], head_data[47:36], head_data[35:24]}
                                 : {head_data[71:60], head_data[59:48], head_data[23:12], head_data[11:0]};
    assign next_last = high_half & queue_last[read_pointer];
    assign next_tag = queue_tag[read_pointer];

    // Skid register
    // A chip leaves the queue whenever the skid register is empty, and waits
    // there if the output is stalled. drt_ready then steers only the output
    // register and never reaches the queue.
    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= next_data;
            skid_last <= next_last;
            skid_tag <= next_tag;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (output_free) begin
            skid_valid <= 1'b0;
        end else if (output_load) begin
            skid_valid <= 1'b1;
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drt_valid <= 1'b0;
            drt_data <= '0;
            drt_last <= 1'b0;
            drt_tag <= '0;
        end else if (output_free) begin
            drt_valid <= skid_valid | output_load;
            if (skid_valid) begin
                drt_data <= skid_data;
                drt_last <= skid_last;
                drt_tag <= skid_tag;
            end else if (output_load) begin
                drt_data <= next_data;
                drt_last <= next_last;
                drt_tag <= next_tag;
            end
        end
    end

endmodule
