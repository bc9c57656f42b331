// Read side of one egress member: read-ahead queue, idle edits and the answer to each pull.
module xc_member_read (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,

    // BUFFER
    input  logic         reading,             // a read is issued this cycle
    input  logic         arriving,
    input  logic [283:0] read_blocks,
    output logic         space_next,          // room for one more word in the next cycle

    // MODE AND EDITS
    input  logic         grouped,
    input  logic         released,
    input  logic         fill_above,          // free member: fill over the window
    input  logic         fill_below,          // free member: fill under the window
    input  logic         order_insert,
    input  logic         order_delete,

    // PULL
    input  logic         pull,
    output logic [1:0]   consumed,            // queue blocks taken by this cycle's pull
    output logic         out_valid,
    output logic [131:0] out_data,

    // EVENTS
    output logic         underflow,
    output logic         inserted,
    output logic         deleted,
    output logic         loss,

    // ALIGNER
    output logic         delivered,           // pull answered from the queue
    output logic         overhead_out,
    output logic         overhead_position,
    output logic         edit_done,
    output logic [1:0]   overheads_consumed,  // overhead blocks taken by the last pull
    output logic         window_ready         // allowed idle of this period seven to twelve places ahead
);

    localparam logic [65:0] IDLE_BLOCK = 66'h79;
    localparam int SLOTS     = 4;
    localparam int PLACES    = 4 * SLOTS;
    localparam int SLOT_BITS = 272;               // four blocks, four overhead and four candidate flags
    localparam int SLICE     = 31;                // storage bits per load enable copy
    localparam int COPIES    = (SLOT_BITS + SLICE - 1) / SLICE;

    // Bit j of the result is bit j + distance of the vector, so that a
    // one-hot position masked with it picks the place that lies ahead.
    function automatic logic [PLACES-1:0] ahead(logic [PLACES-1:0] vector, int distance);
        logic [PLACES-1:0] result;
        for (int j = 0; j < PLACES; j++)
            result[j] = vector[(j + distance) % PLACES];
        return result;
    endfunction

    // Bit j of the result is bit j - distance of the one-hot position.
    function automatic logic [PLACES-1:0] advance(logic [PLACES-1:0] position, int distance);
        logic [PLACES-1:0] result;
        for (int j = 0; j < PLACES; j++)
            result[j] = position[(j + PLACES - distance) % PLACES];
        return result;
    endfunction

    // QUEUE STATE
    // Four word slots in a ring, filled in read order and never shifted.
    // The one-hot position marks the next block to deliver.
    logic [SLOTS-1:0]  slot_valid;
    logic [SLOTS-1:0]  land_slot;                 // one-hot slot of the next arriving word
    logic [SLOTS-1:0]  land_target;               // slot of a read issued now
    logic [PLACES-1:0] position;
    logic              previous_overhead;         // last block of the last word landed
    logic              fresh;                     // no word landed since the flush
    logic              insert_done;               // current block already had an idle put before it

    assign land_target = arriving ? {land_slot[SLOTS-2:0], land_slot[SLOTS-1]} : land_slot;

    // LANDING WORD
    // The candidate flag marks an idle whose left neighbour is no overhead
    // block. Its right neighbour is judged when the block is delivered.
    logic [SLOT_BITS-1:0] landing_word;
    logic [3:0]           landing_overhead;
    logic [3:0]           landing_idle;
    logic [3:0]           landing_candidate;
    logic                 landing_skip;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            landing_word[66*j +: 66] = read_blocks[71*j +: 66];
            landing_overhead[j]      = read_blocks[71*j + 66];
            landing_idle[j]          = read_blocks[71*j + 68];
        end
        landing_candidate[0] = landing_idle[0] && !previous_overhead;
        for (int j = 1; j < 4; j++)
            landing_candidate[j] = landing_idle[j] && !landing_overhead[j - 1];
        landing_word[264 +: 4] = landing_overhead;
        landing_word[268 +: 4] = landing_candidate;
    end

    // A grouped member's first word begins with the pair that ended its
    // hunt. Without a multiframe start marker on block 0, the hunt ended
    // on block 1 and block 0 is passed over.
    assign landing_skip = fresh && grouped && !read_blocks[67];

    // STORAGE
    // Each slot loads through replicated enable registers, so that no
    // enable drives more than one slice of the slot. A slot holds the
    // complement of its word, because every kit flop has only an inverted
    // output, and the enable comes as two registers of opposite sense.
    // Each bit is then one and-or-invert gate with no inverter.
    logic [SLOT_BITS-1:0] slot_word_n [SLOTS];
    logic [SLOT_BITS-1:0] slot_word [SLOTS];

    for (genvar w = 0; w < SLOTS; w++) begin : g_slot
        for (genvar c = 0; c < COPIES; c++) begin : g_copy
            localparam int LOW   = c * SLICE;
            localparam int WIDTH = (LOW + SLICE <= SLOT_BITS) ? SLICE : SLOT_BITS - LOW;

            logic load;
            logic hold;                       // complement of load

            (* keep *) always_ff @(posedge clk) begin
                if (rst || flush) begin
                    load <= 1'b0;
                    hold <= 1'b1;
                end else begin
                    load <= reading && land_target[w];
                    hold <= !(reading && land_target[w]);
                end
            end

            always_ff @(posedge clk) begin
                slot_word_n[w][LOW +: WIDTH] <= ~((landing_word[LOW +: WIDTH] & {WIDTH{load}})
                                               | (slot_word[w][LOW +: WIDTH] & {WIDTH{hold}}));
            end
        end

        assign slot_word[w] = ~slot_word_n[w];
    end

    // PLACES
    // The flags of the places are looked at in the next state, after the
    // landing at the end of this cycle, so that the flags of the blocks at
    // the next position are registered ahead of the pull that reads them.
    // A place at or after the next position never lies in a slot that this
    // pull empties, so its validity needs no vacate.
    logic [65:0]       place_data [PLACES];
    logic [PLACES-1:0] place_valid_soon;
    logic [PLACES-1:0] place_overhead_next;
    logic [PLACES-1:0] place_candidate_next;
    logic [SLOTS-1:0]  land;

    always_comb begin
        for (int j = 0; j < PLACES; j++) begin
            place_data[j]           = slot_word[j / 4][66 * (j % 4) +: 66];
            place_valid_soon[j]     = slot_valid[j / 4] || land[j / 4];
            place_overhead_next[j]  = land[j / 4] ? landing_overhead[j % 4] : slot_word[j / 4][264 + j % 4];
            place_candidate_next[j] = land[j / 4] ? landing_candidate[j % 4] : slot_word[j / 4][268 + j % 4];
        end
    end

    // AHEAD FLAGS
    // Flags of the three blocks from the position on, which answer the pull.
    // The allowed flags and the room for a deletion are registered with
    // them. Each flag is picked for the four ways the position can move, and
    // the move of this cycle only chooses among them.
    logic [1:0]        ahead_valid;
    logic [2:0]        ahead_overhead;
    logic [2:0]        ahead_allowed;
    logic              ahead_rich;
    logic [7:0]        valid_from;                // flags at the position plus 0 to 7
    logic [7:0]        overhead_from;
    logic [7:0]        candidate_from;
    logic [2:0]        allowed_from [4];          // allowed flags for each move
    logic [2:0]        allowed_after;
    logic [2:0]        valid_after;
    logic              fifth_after;               // five blocks ready
    logic [2:0]        overhead_after;
    logic [3:0]        move;                      // one-hot, blocks the position moves on
    logic [PLACES-1:0] position_after;

    always_comb begin
        for (int d = 0; d < 8; d++) begin
            valid_from[d]     = |(position & ahead(place_valid_soon, d));
            overhead_from[d]  = |(position & ahead(place_overhead_next, d));
            candidate_from[d] = |(position & ahead(place_candidate_next, d));
        end
        for (int k = 0; k < 3; k++)
            valid_after[k] = |(move & valid_from[k +: 4]);
        fifth_after = |(move & valid_from[4 +: 4]);
        for (int k = 0; k < 3; k++)
            overhead_after[k] = |(move & overhead_from[k +: 4]);
        allowed_after = '0;
        for (int t = 0; t < 4; t++) begin
            for (int k = 0; k < 3; k++)
                allowed_from[t][k] = candidate_from[t + k] && valid_from[t + k + 1] && !overhead_from[t + k + 1];
            allowed_after = allowed_after | (allowed_from[t] & {3{move[t]}});
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        if (rst || flush) begin
            ahead_valid    <= '0;
            ahead_overhead <= '0;
            ahead_allowed  <= '0;
            ahead_rich     <= 1'b0;
        end else begin
            ahead_valid    <= valid_after[1:0];
            ahead_overhead <= overhead_after;
            ahead_allowed  <= allowed_after;
            ahead_rich     <= fifth_after || (valid_after[2] && reading);
        end
    end

    // WINDOW REPORT
    // The read-ahead shows the allowed idles of the current overhead period
    // whatever the depth of the queue. A pull moves the position by three
    // places at most, so an idle seven places ahead still has four ahead of
    // it once this cycle's pull is answered. Places wrap at twelve ahead of
    // the position into the slot behind it, and the right neighbour must be
    // seen, so the window ends at eleven.
    logic [12:0] window_valid;
    logic [12:0] window_overhead;
    logic [11:7] window_candidate;
    logic [11:7] window_allowed;
    logic [12:0] window_open;               // no overhead block from the position to here

    always_comb begin
        for (int d = 0; d < 13; d++) begin
            window_valid[d]    = |(position & ahead(place_valid_soon, d));
            window_overhead[d] = |(position & ahead(place_overhead_next, d));
        end
        for (int d = 7; d < 12; d++)
            window_candidate[d] = |(position & ahead(place_candidate_next, d));
        window_open[0] = !window_overhead[0];
        for (int d = 1; d < 13; d++)
            window_open[d] = window_open[d - 1] && !window_overhead[d];
        for (int d = 7; d < 12; d++)
            window_allowed[d] = window_candidate[d] && window_valid[d + 1] && window_open[d + 1];
    end

    always_ff @(posedge clk) begin
        if (rst || flush)
            window_ready <= 1'b0;
        else
            window_ready <= window_allowed != 5'd0;
    end

    // CANDIDATES
    logic [1:0] candidate_valid;
    logic [2:0] candidate_allowed;
    logic [2:0] candidate_overhead;

    assign candidate_valid    = ahead_valid;
    assign candidate_allowed  = ahead_allowed;
    assign candidate_overhead = ahead_overhead;

    // EDIT REQUESTS
    // The aligner's mode and orders are taken into registers here first,
    // so that the answer starts from flops beside it. An order is acted on
    // from the pending flag, a cycle after it arrives.
    logic in_group;
    logic group_released;
    logic pending_insert;
    logic pending_delete;
    logic deliver;
    logic want_insert;
    logic want_delete;
    logic insert_blocked;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_group       <= 1'b0;
            group_released <= 1'b0;
        end else begin
            in_group       <= grouped;
            group_released <= released;
        end
    end

    assign deliver        = !in_group || group_released;
    assign want_insert    = in_group ? pending_insert : fill_below;
    assign want_delete    = in_group ? pending_delete : fill_above;
    assign insert_blocked = insert_done && !in_group;

    // ANSWER
    // Insertion and deletion are never wanted together. A deletion takes
    // three blocks where reads bring two a cycle, so it is made only while
    // the next pull still finds two blocks: five are ready, or a word lands
    // at the end of this cycle (ahead_rich).
    logic can_delete;
    logic answer_hold;           // group not released: idles, no underflow
    logic answer_empty;          // idle, idle and an underflow
    logic answer_short;          // block 0, idle and an underflow
    logic answer_insert_first;   // idle, block 0
    logic answer_insert_second;  // block 0, idle
    logic answer_delete_first;   // block 1, block 2
    logic answer_delete_second;  // block 0, block 2
    logic answer_normal;         // block 0, block 1
    logic edit;

    assign can_delete           = deliver && want_delete && ahead_rich;
    assign answer_hold          = !deliver;
    assign answer_empty         = deliver && !candidate_valid[0];
    assign answer_short         = deliver && candidate_valid[0] && !candidate_valid[1];
    assign answer_insert_first  = deliver && want_insert && candidate_allowed[0] && !insert_blocked;
    assign answer_insert_second = deliver && want_insert && candidate_allowed[1]
                               && !(candidate_allowed[0] && !insert_blocked);
    assign answer_delete_first  = can_delete && candidate_allowed[0];
    assign answer_delete_second = can_delete && candidate_allowed[1] && !candidate_allowed[0];
    assign edit                 = answer_insert_first || answer_insert_second
                               || answer_delete_first || answer_delete_second;
    assign answer_normal        = deliver && candidate_valid[1] && !edit;

    // SELECTS
    logic first_idle;
    logic first_0;
    logic first_1;
    logic second_idle;
    logic second_0;
    logic second_1;
    logic second_2;
    logic take_1;
    logic take_2;
    logic take_3;

    assign first_1     = answer_delete_first;
    assign first_idle  = answer_hold || answer_empty || answer_insert_first;
    assign first_0     = !first_idle && !first_1;
    assign second_0    = answer_insert_first;
    assign second_2    = answer_delete_first || answer_delete_second;
    assign second_1    = answer_normal;
    assign second_idle = !second_0 && !second_1 && !second_2;
    assign take_1      = answer_short || answer_insert_first || answer_insert_second;
    assign take_2      = answer_normal;
    assign take_3      = second_2;

    assign consumed = !pull ? 2'd0 : take_3 ? 2'd3 : take_2 ? 2'd2 : take_1 ? 2'd1 : 2'd0;

    // OUTPUT REGISTER
    // Each half is an and-or over the sixteen places, with the place picked
    // by the position moved on by the answer. An idle picks no place. The
    // upper 33 bits of each block take their picks from copies of the
    // position and of the answer's flags, so that each pick drives half a
    // block. The copies and their originals are kept apart.
    logic [PLACES-1:0] copy_position;
    logic [1:0]        copy_valid;
    logic [1:0]        copy_allowed;
    logic              copy_rich;
    logic              copy_delete;
    logic              copy_insert_first;
    logic              copy_insert_second;
    logic              copy_delete_first;
    logic              copy_delete_second;
    logic              copy_normal;
    logic [PLACES-1:0] first_place;
    logic [PLACES-1:0] second_place;
    logic [PLACES-1:0] upper_first_place;
    logic [PLACES-1:0] upper_second_place;
    logic [65:0]       first_block;
    logic [65:0]       second_block;

    (* keep *) always_ff @(posedge clk) begin
        if (rst || flush) begin
            copy_position <= PLACES'(1);
            copy_valid    <= '0;
            copy_allowed  <= '0;
            copy_rich     <= 1'b0;
        end else begin
            copy_position <= position_after;
            copy_valid    <= valid_after[1:0];
            copy_allowed  <= allowed_after[1:0];
            copy_rich     <= fifth_after || (valid_after[2] && reading);
        end
    end

    assign copy_delete        = deliver && want_delete && copy_rich;
    assign copy_insert_first  = deliver && want_insert && copy_allowed[0] && !insert_blocked;
    assign copy_insert_second = deliver && want_insert && copy_allowed[1] && !(copy_allowed[0] && !insert_blocked);
    assign copy_delete_first  = copy_delete && copy_allowed[0];
    assign copy_delete_second = copy_delete && copy_allowed[1] && !copy_allowed[0];
    assign copy_normal        = deliver && copy_valid[1] && !copy_insert_first && !copy_insert_second
                             && !copy_delete_first && !copy_delete_second;

    assign first_place  = (position & {PLACES{first_0}}) | (advance(position, 1) & {PLACES{first_1}});
    assign second_place = (position & {PLACES{second_0}}) | (advance(position, 1) & {PLACES{second_1}})
                        | (advance(position, 2) & {PLACES{second_2}});

    assign upper_first_place  = (copy_position & {PLACES{deliver && copy_valid[0] && !copy_insert_first
                                                        && !copy_delete_first}})
                              | (advance(copy_position, 1) & {PLACES{copy_delete_first}});
    assign upper_second_place = (copy_position & {PLACES{copy_insert_first}})
                              | (advance(copy_position, 1) & {PLACES{copy_normal}})
                              | (advance(copy_position, 2) & {PLACES{copy_delete_first || copy_delete_second}});

    always_comb begin
        first_block  = IDLE_BLOCK & {66{first_idle}};
        second_block = IDLE_BLOCK & {66{second_idle}};
        for (int j = 0; j < PLACES; j++) begin
            first_block[32:0]   = first_block[32:0] | (place_data[j][32:0] & {33{first_place[j]}});
            second_block[32:0]  = second_block[32:0] | (place_data[j][32:0] & {33{second_place[j]}});
            first_block[65:33]  = first_block[65:33] | (place_data[j][65:33] & {33{upper_first_place[j]}});
            second_block[65:33] = second_block[65:33] | (place_data[j][65:33] & {33{upper_second_place[j]}});
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= pull;
        out_data <= {second_block, first_block};
    end

    // EVENTS
    // The answer of a pull in a flush cycle still leaves the port, so its
    // events are cleared by reset alone.
    logic first_overhead;
    logic second_overhead;

    assign first_overhead  = (first_0 && candidate_overhead[0]) || (first_1 && candidate_overhead[1]);
    assign second_overhead = (second_0 && candidate_overhead[0]) || (second_1 && candidate_overhead[1])
                          || (second_2 && candidate_overhead[2]);

    always_ff @(posedge clk) begin
        if (rst) begin
            underflow <= 1'b0;
            inserted  <= 1'b0;
            deleted   <= 1'b0;
            loss      <= 1'b0;
        end else begin
            underflow <= pull && (answer_empty || answer_short);
            inserted  <= pull && (answer_insert_first || answer_insert_second);
            deleted   <= pull && (answer_delete_first || answer_delete_second);
            loss      <= pull && in_group && (want_insert || want_delete) && !edit
                      && (first_overhead || second_overhead);
        end
    end

    // ALIGNER REPORTS
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            delivered         <= 1'b0;
            overhead_out      <= 1'b0;
            overhead_position <= 1'b0;
            edit_done         <= 1'b0;
        end else begin
            delivered         <= pull && deliver;
            overhead_out      <= pull && (first_overhead || second_overhead);
            overhead_position <= !first_overhead;
            edit_done         <= pull && in_group && edit;
        end
    end

    // PENDING GROUP EDIT
    always_ff @(posedge clk) begin
        if (rst || flush || !in_group || !group_released) begin
            pending_insert <= 1'b0;
            pending_delete <= 1'b0;
        end else if (pull && edit) begin
            pending_insert <= 1'b0;
            pending_delete <= 1'b0;
        end else begin
            if (order_insert)
                pending_insert <= 1'b1;
            if (order_delete)
                pending_delete <= 1'b1;
        end
    end

    // QUEUE UPDATE
    // The room for another read is found from the next state, so that the
    // buffer can register its next access.
    logic [SLOTS-1:0]  vacate;
    logic [SLOTS-1:0]  slot_valid_next;
    logic [2:0]        slots_held_next;

    always_comb begin
        move[1] = (pull && take_1) || (arriving && landing_skip);
        move[2] = pull && take_2;
        move[3] = pull && take_3;
        move[0] = !move[1] && !move[2] && !move[3];
        position_after = '0;
        for (int t = 0; t < 4; t++)
            position_after = position_after | (advance(position, t) & {PLACES{move[t]}});
        for (int w = 0; w < SLOTS; w++) begin
            vacate[w] = pull && ((position[4*w + 3] && (take_1 || take_2 || take_3))
                              || (position[4*w + 2] && (take_2 || take_3))
                              || (position[4*w + 1] && take_3));
            land[w]   = arriving && land_slot[w];
        end
        slot_valid_next = land | (slot_valid & ~vacate);
        slots_held_next = 3'(reading);
        for (int w = 0; w < SLOTS; w++)
            slots_held_next = slots_held_next + 3'(slot_valid_next[w]);
        space_next = slots_held_next < 3'(SLOTS);
    end

    (* keep *) always_ff @(posedge clk) begin
        if (rst || flush) begin
            slot_valid        <= '0;
            land_slot         <= SLOTS'(1);
            position          <= PLACES'(1);
            previous_overhead <= 1'b0;
            fresh             <= 1'b1;
            insert_done       <= 1'b0;
        end else begin
            slot_valid  <= slot_valid_next;
            position    <= position_after;
            if (arriving) begin
                land_slot         <= {land_slot[SLOTS-2:0], land_slot[SLOTS-1]};
                previous_overhead <= landing_overhead[3];
                fresh             <= 1'b0;
            end
            if (pull && answer_insert_second)
                insert_done <= 1'b1;
            else if (consumed != 2'd0)
                insert_done <= 1'b0;
        end
    end

    // OVERHEAD BLOCKS TAKEN
    logic [1:0] overheads_taken;

    always_comb begin
        overheads_taken = 2'd0;
        for (int k = 0; k < 3; k++)
            if (k < consumed)
                overheads_taken = overheads_taken + {1'b0, candidate_overhead[k]};
    end

    always_ff @(posedge clk) begin
        if (rst || flush)
            overheads_consumed <= 2'd0;
        else
            overheads_consumed <= overheads_taken;
    end

endmodule
