// Input stage of the sample stream. Every chip is captured at the boundary and then written into a
// four-entry queue, from which the framing takes its head. Chips are counted against the 864-chip
// framing, and each odd chip completes a word of two chips per antenna for the filling buffer. A burst
// whose smp_last misses chip 864 is aborted and flagged, and a missing smp_last discards chips up to
// the next one.
module sample_in (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [47:0] smp_data,
    input  logic        smp_last,

    input  logic        fill_available,
    input  logic        buffer_freed,
    output logic        fill_write,
    output logic [8:0]  fill_address,
    output logic [63:0] fill_data_ant0,
    output logic [63:0] fill_data_ant1,
    output logic        fill_complete,
    output logic        fill_abort,

    output logic        frame_error
);

    localparam logic [9:0] LAST_CHIP = 10'd863;

    logic        transfer;
    logic        in_valid;
    logic [47:0] in_data;
    logic        in_last;

    logic [3:0][47:0] queue_data;
    logic [3:0]  queue_last;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        queue_room;

    logic        head_valid;
    logic [47:0] head_data;
    logic        head_last;
    logic        chip_accept;

    logic [9:0]  port_chip;
    logic [9:0]  port_chip_next;
    logic        port_discarding;
    logic        port_discarding_next;
    logic        port_first;
    logic        port_first_next;
    logic        port_final_next;
    logic        port_first_ahead;
    logic        claim;
    logic        release_claim;
    logic        claim_ahead;
    logic        release_ahead;
    logic [1:0]  free_buffers;
    logic [1:0]  free_buffers_next;
    logic [1:0]  free_buffers_ahead;

    logic [9:0]  chip_count;
    logic        discarding;
    logic        chip_odd;
    logic        chip_final;

    logic [31:0] stored_ant0;
    logic [31:0] stored_ant1;
    logic [31:0] even_ant0;
    logic [31:0] even_ant1;

    // Boundary capture
    // The data registers load on every edge, so no input port reaches a load enable.
    assign transfer = smp_valid & smp_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= transfer;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= smp_data;
        in_last <= smp_last;
    end

    // Chip queue
    assign head_valid = (queue_count != 3'd0);
    assign head_data = queue_data[read_pointer];
    assign head_last = queue_last[read_pointer];
    assign chip_accept = head_valid & (discarding | fill_available);
    assign queue_count_next = queue_count + 3'(in_valid) - 3'(chip_accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            queue_count <= '0;
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (chip_accept) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (in_valid && write_pointer == 2'(i)) begin
                queue_data[i] <= in_data;
                queue_last[i] <= in_last;
            end
        end
    end

    // Buffer claims at the boundary
    assign port_first = ~port_discarding & (port_chip == 10'd0);
    assign claim = in_valid & port_first;
    assign release_claim = in_valid & ~port_discarding & (in_last ^ (port_chip == LAST_CHIP));
    assign free_buffers_next = free_buffers - 2'(claim) + 2'(release_claim) + 2'(buffer_freed);

    always_comb begin
        port_chip_next = port_chip;
        port_discarding_next = port_discarding;
        if (in_valid) begin
            if (port_discarding) begin
                port_discarding_next = ~in_last;
            end else if (in_last) begin
                port_chip_next = '0;
            end else if (port_chip == LAST_CHIP) begin
                port_chip_next = '0;
                port_discarding_next = 1'b1;
            end else begin
                port_chip_next = port_chip + 10'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_chip <= '0;
            port_discarding <= 1'b0;
            free_buffers <= 2'd2;
        end else begin
            port_chip <= port_chip_next;
            port_discarding <= port_discarding_next;
            free_buffers <= free_buffers_next;
        end
    end

    // smp_ready looks one chip ahead of the claims, because the chip taken on this edge reaches them
    // only on the next. It must fall on the first chip of a burst for which no buffer is free.
    assign port_first_next = ~port_discarding_next & (port_chip_next == 10'd0);
    assign port_final_next = (port_chip_next == LAST_CHIP);
    assign claim_ahead = transfer & port_first_next;
    assign release_ahead = transfer & ~port_discarding_next & (smp_last ^ port_final_next);
    assign free_buffers_ahead = free_buffers_next - 2'(claim_ahead) + 2'(release_ahead);

    always_comb begin
        if (!transfer) begin
            port_first_ahead = port_first_next;
        end else if (port_discarding_next | smp_last) begin
            port_first_ahead = smp_last;
        end else begin
            port_first_ahead = 1'b0;
        end
    end

    // Two chips can be in flight behind smp_ready, so it stays high only while the queue has room for
    // both. Chips leaving the queue are not counted, to keep fill_available out of this path.
    assign queue_room = (queue_count + 3'(in_valid) + 3'(transfer)) <= 3'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
        end else begin
            smp_ready <= queue_room & (~port_first_ahead | (free_buffers_ahead != 2'd0));
        end
    end

    // Burst framing
    assign chip_odd = chip_count[0];
    assign chip_final = (chip_count == LAST_CHIP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_count <= '0;
            discarding <= 1'b0;
            fill_write <= 1'b0;
            fill_complete <= 1'b0;
            fill_abort <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            fill_write <= 1'b0;
            fill_complete <= 1'b0;
            fill_abort <= 1'b0;
            frame_error <= 1'b0;
            if (chip_accept) begin
                if (discarding) begin
                    if (head_last) begin
                        discarding <= 1'b0;
                    end
                end else if (head_last) begin
                    chip_count <= '0;
                    if (chip_final) begin
                        fill_write <= 1'b1;
                        fill_complete <= 1'b1;
                    end else begin
                        fill_abort <= 1'b1;
                        frame_error <= 1'b1;
                    end
                end else if (chip_final) begin
                    chip_count <= '0;
                    discarding <= 1'b1;
                    fill_abort <= 1'b1;
                    frame_error <= 1'b1;
                end else begin
                    chip_count <= chip_count + 10'd1;
                    fill_write <= chip_odd;
                end
            end
        end
    end

    // Two chips a word, stored times 8
    assign stored_ant0 = {head_data[23], head_data[23:12], 3'b000, head_data[11], head_data[11:0], 3'b000};
    assign stored_ant1 = {head_data[47], head_data[47:36], 3'b000, head_data[35], head_data[35:24], 3'b000};

    // The word registers follow the head while the count stays on their chip, and hold once it is
    // accepted. Their enables then come from the count alone rather than from fill_available.
    always_ff @(posedge clk) begin
        if (!chip_odd) begin
            even_ant0 <= stored_ant0;
            even_ant1 <= stored_ant1;
        end
        if (chip_odd) begin
            fill_address <= chip_count[9:1];
            fill_data_ant0 <= {stored_ant0, even_ant0};
            fill_data_ant1 <= {stored_ant1, even_ant1};
        end
    end

endmodule
