// Drain of the derotated burst. Words of the draining buffer are read in order, carried east through
// two transport registers, rounded and saturated to 12 bits and queued two chips to an entry. A read is
// issued only while fewer words are reserved than the queue holds, counting every word from its read
// until it leaves the queue for the head register, so drt_ready can stall at any time without losing a
// word. The buffer is handed back once its last word is queued, and each entry carries its burst number.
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

    localparam int DEPTH = 4;
    localparam logic [8:0] LAST_WORD = 9'd431;

    logic       active_seen;
    logic [8:0] read_address;
    logic       reads_finished;
    logic       read_issue;
    logic       read_last;
    logic [2:0] reserved;
    logic       access_valid;
    logic       access_last;
    logic       capture_valid;
    logic       capture_last;
    logic       select_valid;
    logic       select_last;
    logic       arrive_valid;
    logic       arrive_last;
    logic [95:0] arrive_data;
    logic [1:0] drain_number;

    logic [DEPTH-1:0][95:0] queue_data;
    logic [DEPTH-1:0]       queue_last;
    logic [DEPTH-1:0][1:0]  queue_tag;
    logic [1:0]             write_pointer;
    logic [1:0]             next_write_pointer;
    logic [DEPTH-1:0]       write_select;
    logic [DEPTH-1:0]       read_select;
    logic [2:0]             queue_count;
    logic                   queue_push;
    logic                   queue_pop;
    logic [95:0]            rounded;
    logic [127:0]           drain_word;
    logic [95:0]            selected_data;
    logic                   selected_last;
    logic [1:0]             selected_tag;

    logic        head_valid;
    logic [95:0] head_data;
    logic        head_last;
    logic [1:0]  head_tag;
    logic        head_free;
    logic        high_half;
    logic        take;
    logic        output_free;
    logic        skid_valid;
    logic [47:0] skid_data;
    logic        skid_last;
    logic [1:0]  skid_tag;
    logic [47:0] next_data;
    logic        next_last;
    logic [1:0]  next_tag;

    // Read issue
    // drain_active arrives through one more register, so after drain_done it still reads high for a
    // cycle. reads_finished is therefore held until the registered copy has fallen, which keeps the
    // finished buffer from being read again.
    assign read_issue = active_seen & ~reads_finished & (reserved != 3'(DEPTH));
    assign read_last = (read_address == LAST_WORD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_seen <= 1'b0;
            read_address <= '0;
            reads_finished <= 1'b0;
            drain_read <= 1'b0;
            drain_address <= '0;
        end else begin
            active_seen <= drain_active;
            drain_read <= read_issue;
            if (read_issue) begin
                drain_address <= read_address;
                read_address <= read_last ? 9'd0 : read_address + 9'd1;
                reads_finished <= read_last;
            end else if (!active_seen) begin
                reads_finished <= 1'b0;
            end
        end
    end

    // Words in flight, from the macro access to the transport register here
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_last <= 1'b0;
            capture_valid <= 1'b0;
            capture_last <= 1'b0;
            select_valid <= 1'b0;
            select_last <= 1'b0;
            arrive_valid <= 1'b0;
            arrive_last <= 1'b0;
            drain_done <= 1'b0;
            drain_number <= '0;
        end else begin
            access_valid <= drain_read;
            access_last <= drain_read & reads_finished;
            capture_valid <= access_valid;
            capture_last <= access_last;
            select_valid <= capture_valid;
            select_last <= capture_last;
            arrive_valid <= select_valid;
            arrive_last <= select_last;
            drain_done <= arrive_valid & arrive_last;
            if (drain_done) begin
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

    always_ff @(posedge clk) begin
        arrive_data <= rounded;
    end

    // Word queue
    assign queue_push = arrive_valid;
    assign queue_pop = head_free & (queue_count != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
            write_pointer <= '0;
            queue_count <= '0;
            read_select <= 4'b0001;
        end else begin
            reserved <= reserved + 3'(read_issue) - 3'(queue_pop);
            if (queue_push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
            if (queue_pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
        end
    end

    // The entry to be written is decoded a cycle ahead, to keep the pointer
    // compare off the enables of the wide entries.
    assign next_write_pointer = queue_push ? write_pointer + 2'd1 : write_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                write_select[entry] <= select_valid && (next_write_pointer == 2'(entry));
            end
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (write_select[entry]) begin
                queue_data[entry] <= arrive_data;
                queue_last[entry] <= arrive_last;
                queue_tag[entry] <= drain_number;
            end
        end
    end

    always_comb begin
        selected_data = '0;
        selected_last = 1'b0;
        selected_tag = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            selected_data = selected_data | (queue_data[entry] & {96{read_select[entry]}});
            selected_last = selected_last | (queue_last[entry] & read_select[entry]);
            selected_tag = selected_tag | (queue_tag[entry] & {2{read_select[entry]}});
        end
    end

    // Head register
    // The oldest word is fetched here ahead of use, so the entry select never meets the output logic.
    assign take = head_valid & ~skid_valid;
    assign head_free = ~head_valid | (take & high_half);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            high_half <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= (queue_count != 3'd0);
            end
            if (take) begin
                high_half <= ~high_half;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            head_data <= selected_data;
            head_last <= selected_last;
            head_tag <= selected_tag;
        end
    end

    // Chips of a committed burst still on their way out
    assign drain_busy = (reserved != 3'd0) | head_valid | skid_valid | drt_valid;

    // Next chip, 2w from the low half of the word
    assign next_data = high_half ? {head_data[95:84], head_data[83:72], head_data[47:36], head_data[35:24]}
                                 : {head_data[71:60], head_data[59:48], head_data[23:12], head_data[11:0]};
    assign next_last = high_half & head_last;
    assign next_tag = head_tag;

    // Skid register
    // A chip leaves the head whenever the skid register is empty, and waits
    // there if the output is stalled. drt_ready then steers only the output
    // register and never reaches the queue.
    assign output_free = ~drt_valid | drt_ready;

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
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    // Output register
    // The data is loaded on output_free alone, even with no chip to send, so drt_ready
    // passes one gate before the enables.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drt_valid <= 1'b0;
            drt_data <= '0;
            drt_last <= 1'b0;
            drt_tag <= '0;
        end else if (output_free) begin
            drt_valid <= skid_valid | take;
            drt_data <= skid_valid ? skid_data : next_data;
            drt_last <= skid_valid ? skid_last : next_last;
            drt_tag <= skid_valid ? skid_tag : next_tag;
        end
    end

endmodule
