// Input stage of the sample stream. Chips pass a boundary register with a one-entry skid behind the
// registered smp_ready and are counted against the 864-chip framing. Each odd chip completes a word of
// two chips per antenna, which is written into the filling buffer. A burst whose smp_last misses chip
// 864 is aborted and flagged, and a missing smp_last discards chips up to the next one.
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

    logic        head_valid;
    logic [47:0] head_data;
    logic        head_last;
    logic        skid_valid;
    logic [47:0] skid_data;
    logic        skid_last;

    logic        transfer;
    logic        head_free;
    logic        head_load;
    logic        skid_valid_next;
    logic        chip_accept;

    logic [9:0]  port_chip;
    logic        port_discarding;
    logic        port_first;
    logic        port_first_next;
    logic        port_final;
    logic        claim;
    logic        release_claim;
    logic [1:0]  free_buffers;
    logic [1:0]  free_buffers_next;

    logic [9:0]  chip_count;
    logic        discarding;
    logic        chip_odd;
    logic        chip_final;

    logic [31:0] stored_ant0;
    logic [31:0] stored_ant1;
    logic [31:0] even_ant0;
    logic [31:0] even_ant1;

    // Boundary handshake
    assign transfer = smp_valid & smp_ready;
    assign chip_accept = head_valid & (discarding | fill_available);
    assign head_free = ~head_valid | chip_accept;
    assign head_load = head_free & (skid_valid | transfer);
    assign skid_valid_next = ~head_free & (skid_valid | transfer);

    // Buffer claims at the port
    assign port_first = ~port_discarding & (port_chip == 10'd0);
    assign port_final = (port_chip == LAST_CHIP);
    assign claim = transfer & port_first;
    assign release_claim = transfer & ~port_discarding & (smp_last ^ port_final);
    assign free_buffers_next = free_buffers - 2'(claim) + 2'(release_claim) + 2'(buffer_freed);

    always_comb begin
        if (!transfer) begin
            port_first_next = port_first;
        end else if (port_discarding | smp_last) begin
            port_first_next = smp_last;
        end else begin
            port_first_next = 1'b0;
        end
    end

    // The framing is repeated at the port so that smp_ready can fall on the first chip of a burst
    // for which no buffer is free. Waiting for the framing stage would let two or three chips of
    // that burst in before smp_ready fell.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_chip <= '0;
            port_discarding <= 1'b0;
            free_buffers <= 2'd2;
        end else begin
            free_buffers <= free_buffers_next;
            if (transfer) begin
                if (port_discarding) begin
                    port_discarding <= ~smp_last;
                end else if (smp_last) begin
                    port_chip <= '0;
                end else if (port_final) begin
                    port_chip <= '0;
                    port_discarding <= 1'b1;
                end else begin
                    port_chip <= port_chip + 10'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            smp_ready <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= skid_valid | transfer;
            end
            skid_valid <= skid_valid_next;
            smp_ready <= ~skid_valid_next & (~port_first_next | (free_buffers_next != 2'd0));
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_data <= skid_valid ? skid_data : smp_data;
            head_last <= skid_valid ? skid_last : smp_last;
        end
        if (~head_free & ~skid_valid & transfer) begin
            skid_data <= smp_data;
            skid_last <= smp_last;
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

    always_ff @(posedge clk) begin
        if (chip_accept & ~discarding & ~chip_odd) begin
            even_ant0 <= stored_ant0;
            even_ant1 <= stored_ant1;
        end
        if (chip_accept & ~discarding & chip_odd) begin
            fill_address <= chip_count[9:1];
            fill_data_ant0 <= {stored_ant0, even_ant0};
            fill_data_ant1 <= {stored_ant1, even_ant1};
        end
    end

endmodule
