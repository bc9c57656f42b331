// One egress member: write side, SRAM buffer, read side and fill window.
module xc_member (
    input  logic         clk,
    input  logic         rst,

    // LANE AND TRANSMIT
    input  logic         lane_valid,
    input  logic [131:0] lane_data,
    input  logic         pull,
    output logic         out_valid,
    output logic [131:0] out_data,

    // CONFIGURATION
    input  logic [15:0]  oh_spacing,
    input  logic [8:0]   mf_length,
    input  logic [10:0]  setpoint,
    input  logic [9:0]   window,

    // FROM THE ALIGNER
    input  logic         grouped,
    input  logic         restart,
    input  logic         released,
    input  logic         order_insert,
    input  logic         order_delete,
    input  logic [11:0]  offset,              // two's complement

    // TO THE ALIGNER
    output logic         found,
    output logic [1:0]   accepted,
    output logic         fill_at_setpoint,
    output logic         fill_above,
    output logic         fill_below,
    output logic         delivered,
    output logic         overhead_out,
    output logic         overhead_position,
    output logic         edit_done,
    output logic         idle_ready,

    // STATUS AND EVENTS
    output logic [10:0]  fill,
    output logic         ev_underflow,
    output logic         ev_overflow,
    output logic         ev_insert,
    output logic         ev_delete,
    output logic         ev_error,
    output logic         ev_oh_error,
    output logic         ev_loss
);

    // WRITE SIDE
    logic         room;
    logic         word_valid;
    logic         word_next;
    logic [283:0] word_blocks;
    logic [1:0]   accepted_now;
    logic         overflow_now;
    logic         found_now;
    logic         idle_before;
    logic         idle_first;
    logic         overhead_first;
    logic         overhead_second;
    logic         stream_valid;
    logic [1:0]   stream_overhead;
    logic [1:0]   stream_mf_start;

    xc_member_write u_write (
        .clk                (clk),
        .rst                (rst),
        .restart            (restart),
        .grouped            (grouped),
        .lane_valid         (lane_valid),
        .lane_data          (lane_data),
        .room               (room),
        .word_valid         (word_valid),
        .word_next          (word_next),
        .word_blocks        (word_blocks),
        .accepted           (accepted_now),
        .overflow           (overflow_now),
        .found              (found_now),
        .idle_before        (idle_before),
        .idle_first         (idle_first),
        .overhead_first     (overhead_first),
        .overhead_second    (overhead_second),
        .stream_valid       (stream_valid),
        .stream_overhead    (stream_overhead),
        .stream_mf_start    (stream_mf_start)
    );

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            accepted    <= 2'd0;
            found       <= 1'b0;
            ev_overflow <= 1'b0;
        end else begin
            accepted    <= accepted_now;
            found       <= found_now;
            ev_overflow <= overflow_now;
        end
    end

    xc_member_monitor u_monitor (
        .clk             (clk),
        .rst             (rst),
        .stream_valid    (stream_valid),
        .stream_overhead (stream_overhead),
        .stream_mf_start (stream_mf_start),
        .oh_spacing      (oh_spacing),
        .mf_length       (mf_length),
        .oh_error        (ev_oh_error)
    );

    // BUFFER
    logic         space_next;
    logic         reading;
    logic         arriving;
    logic [283:0] read_blocks;

    xc_member_buffer u_buffer (
        .clk         (clk),
        .rst         (rst),
        .flush       (restart),
        .word_valid  (word_valid),
        .word_next   (word_next),
        .word_blocks (word_blocks),
        .space_next  (space_next),
        .reading     (reading),
        .arriving    (arriving),
        .read_blocks (read_blocks),
        .error       (ev_error)
    );

    // READ SIDE
    logic [1:0] consumed;
    logic [1:0] consumed_last;
    logic [1:0] overheads_consumed;
    logic       window_ready;
    logic       count_ready;

    xc_member_read u_read (
        .clk                 (clk),
        .rst                 (rst),
        .flush               (restart),
        .reading             (reading),
        .arriving            (arriving),
        .read_blocks         (read_blocks),
        .space_next          (space_next),
        .grouped             (grouped),
        .released            (released),
        .fill_above          (fill_above),
        .fill_below          (fill_below),
        .order_insert        (order_insert),
        .order_delete        (order_delete),
        .pull                (pull),
        .consumed            (consumed),
        .out_valid           (out_valid),
        .out_data            (out_data),
        .underflow           (ev_underflow),
        .inserted            (ev_insert),
        .deleted             (ev_delete),
        .loss                (ev_loss),
        .delivered           (delivered),
        .overhead_out        (overhead_out),
        .overhead_position   (overhead_position),
        .edit_done           (edit_done),
        .overheads_consumed  (overheads_consumed),
        .window_ready        (window_ready)
    );

    xc_member_idle_count u_idle_count (
        .clk                (clk),
        .rst                (rst),
        .flush              (restart),
        .accepted           (accepted),
        .idle_before        (idle_before),
        .idle_first         (idle_first),
        .overhead_first     (overhead_first),
        .overhead_second    (overhead_second),
        .consumed           (consumed_last),
        .overheads_consumed (overheads_consumed),
        .taking             (consumed),
        .ready              (count_ready)
    );

    // Either report alone shows an idle that an order still reaches.
    assign idle_ready = count_ready || window_ready;

    // FILL
    // The pull's blocks are taken out of the fill through a register of
    // their own, so that the answer logic ends at two flops and the fill
    // output is the count less the blocks of the last pull. The write side's
    // room and the next count are picked from values of the registers alone.
    logic [10:0] fill_count;
    logic [3:0]  room_for;                // room for a word with 0 to 3 blocks still to come out
    logic [10:0] fill_plus [3];

    assign fill = fill_count - {9'd0, consumed_last};

    always_comb begin
        for (int c = 0; c < 4; c++)
            room_for[c] = fill_count <= 11'(1020 + c);
        for (int a = 0; a < 3; a++)
            fill_plus[a] = fill_count + 11'(a) - {9'd0, consumed_last};
    end

    assign room = room_for[consumed_last];

    always_ff @(posedge clk) begin
        if (rst || restart) begin
            fill_count    <= '0;
            consumed_last <= 2'd0;
        end else begin
            fill_count    <= accepted_now == 2'd2 ? fill_plus[2] : accepted_now == 2'd1 ? fill_plus[1] : fill_plus[0];
            consumed_last <= consumed;
        end
    end

    // WINDOW
    // The thresholds are registered from the configuration, so that only the
    // compare with the fill stands between two flops. A register write takes
    // effect two cycles later. The edit thresholds compare a registered copy
    // of the fill, two cycles old when the answer uses them, which keeps
    // the subtraction behind fill out of the compare.
    logic signed [13:0] setpoint_wide;
    logic signed [13:0] offset_wide;
    logic signed [13:0] window_wide;
    logic signed [13:0] fill_wide;
    logic signed [13:0] fill_seen_wide;
    logic signed [13:0] centre;
    logic signed [13:0] high;
    logic signed [13:0] low;
    logic [10:0]        fill_seen;

    assign setpoint_wide  = {3'b000, setpoint};
    assign offset_wide    = {{2{offset[11]}}, offset};
    assign window_wide    = {4'b0000, window};
    assign fill_wide      = {3'b000, fill};
    assign fill_seen_wide = {3'b000, fill_seen};

    always_ff @(posedge clk) begin
        centre <= setpoint_wide + offset_wide;
        high   <= centre + window_wide;
        low    <= centre - window_wide;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_seen        <= '0;
            fill_at_setpoint <= 1'b0;
            fill_above       <= 1'b0;
            fill_below       <= 1'b0;
        end else begin
            fill_seen        <= fill;
            fill_at_setpoint <= fill_wide >= centre;
            fill_above       <= fill_seen_wide > high;
            fill_below       <= fill_seen_wide < low;
        end
    end

endmodule
