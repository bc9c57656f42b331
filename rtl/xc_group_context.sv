// Hunt, release, idle edits and alignment check of one group.
module xc_group_context (
    input  logic         clk,
    input  logic         rst,

    input  logic [7:0]   members,
    input  logic         members_changed,
    input  logic [7:0]   member_rst,

    // MEMBER REPORTS
    input  logic [7:0]   found,
    input  logic [7:0]   fill_at_setpoint,
    input  logic [7:0]   fill_above,
    input  logic [7:0]   fill_below,
    input  logic [7:0]   overhead_out,
    input  logic [7:0]   edit_done,
    input  logic [7:0]   idle_ready,

    // MEMBER COUNTERS
    input  logic [95:0]  count,               // 12 bits per member
    input  logic [95:0]  snapshot,            // 12 bits per member
    input  logic [7:0]   skew_exceeded,

    // CONTROL
    output logic         restart,
    output logic         locked,
    output logic         order_insert,
    output logic         order_delete,
    output logic         count_clear,
    output logic [7:0]   count_hunt,          // counters that add accepted blocks
    output logic         offset_clear,
    output logic         offset_load,
    output logic [11:0]  reference_count,
    output logic [7:0]   snap,

    // STATUS
    output logic [1:0]   state,
    output logic [2:0]   reference,
    output logic [7:0]   found_mask,
    output logic         group_loss
);

    localparam logic [1:0] STATE_EMPTY   = 2'd0;
    localparam logic [1:0] STATE_HUNT    = 2'd1;
    localparam logic [1:0] STATE_FILLING = 2'd2;
    localparam logic [1:0] STATE_LOCKED  = 2'd3;

    // HUNT
    // Reports made before a restart reach the context in the two cycles after
    // it and are ignored, because the members are emptying their queues.
    logic [7:0]  found_new;
    logic [7:0]  found_all;
    logic        complete;
    logic        loss_now;
    logic        begin_hunt;
    logic [2:0]  last_found;
    logic        counting;

    assign found_new = found & members & ~found_mask & {8{counting}};
    assign found_all = found_mask | found_new;
    assign complete  = found_new != 8'd0 && found_all == members;

    // lowest new find, one-hot and then encoded
    logic [7:0] found_before;
    logic [7:0] found_lowest;

    always_comb begin
        found_before = '0;
        for (int m = 1; m < 8; m++)
            for (int k = 0; k < m; k++)
                found_before[m] = found_before[m] || found_new[k];
        found_lowest  = found_new & ~found_before;
        last_found[0] = |(found_lowest & 8'b1010_1010);
        last_found[1] = |(found_lowest & 8'b1100_1100);
        last_found[2] = |(found_lowest & 8'b1111_0000);
    end

    assign begin_hunt = members_changed
                     || (members & member_rst) != 8'd0
                     || (counting && (skew_exceeded & found_mask & members) != 8'd0)
                     || loss_now;

    // STATE
    // counting is registered from the next state: in hunt, neither in the
    // cycle of a restart nor in the one after it.
    logic release_now;

    always_ff @(posedge clk) begin
        if (rst)
            counting <= 1'b0;
        else
            counting <= members != 8'd0 && !begin_hunt && state == STATE_HUNT && !complete && !restart;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= STATE_EMPTY;
            restart    <= 1'b0;
            found_mask <= '0;
            reference  <= '0;
        end else if (members == 8'd0) begin
            state      <= STATE_EMPTY;
            restart    <= 1'b0;
            found_mask <= '0;
        end else if (begin_hunt || state == STATE_EMPTY) begin
            state      <= STATE_HUNT;
            restart    <= 1'b1;
            found_mask <= '0;
        end else begin
            restart    <= 1'b0;
            found_mask <= found_all;
            if (complete) begin
                state     <= STATE_FILLING;
                reference <= last_found;
            end else if (release_now) begin
                state     <= STATE_LOCKED;
            end
        end
    end

    assign locked = state == STATE_LOCKED;

    // BLOCK COUNTERS
    // Up to the release each member's counter holds the blocks it accepted
    // from its multiframe start on. From the release on it counts delivered
    // blocks, two for every pull. The clear reaches the counters a cycle
    // late, and they then start from that cycle's increment, which is none
    // after a restart and none before the first delivery after a release.
    always_ff @(posedge clk) begin
        if (rst)
            count_clear <= 1'b1;
        else
            count_clear <= begin_hunt || state == STATE_EMPTY || release_now;
    end

    assign count_hunt = counting ? found_all : 8'd0;

    // OFFSETS
    // Counters stand still while the group fills, once the last accepted
    // blocks are counted in its first cycle. The reference's count is taken
    // in the second cycle, each member's lane copies it in the third, and
    // every offset is loaded in the fourth.
    logic [3:0] step;

    always_ff @(posedge clk) begin
        if (rst || state != STATE_FILLING)
            step <= '0;
        else if (step != 4'd9)
            step <= step + 4'd1;
    end

    always_ff @(posedge clk) begin
        if (step == 4'd1)
            reference_count <= count[12*reference +: 12];
    end

    assign offset_clear = begin_hunt || state == STATE_EMPTY;

    assign offset_load = state == STATE_FILLING && step == 4'd3;

    // RELEASE
    logic reference_at_setpoint;
    logic reference_above;
    logic reference_below;

    always_ff @(posedge clk) begin
        reference_at_setpoint <= fill_at_setpoint[reference];
        reference_above       <= fill_above[reference];
        reference_below       <= fill_below[reference];
    end

    // The release waits for the last offset, nine cycles after the
    // reference is chosen, so that the counters can start again from zero.
    assign release_now = state == STATE_FILLING && step == 4'd9 && reference_at_setpoint && !begin_hunt;

    // EDITS
    // After an edit the members' reports are still those from before it, so
    // the next order waits one cycle for reports that have seen it. No order
    // is made while a member has delivered an overhead block that another
    // has not, nor in the cycle of such a delivery, because the members'
    // reports then refer to different overhead periods.
    logic [7:0] snapped;
    logic       pending;
    logic [7:0] done;
    logic [1:0] settle;
    logic       periods_differ;
    logic       order_now;

    assign periods_differ = ((snapped | overhead_out) & members) != 8'd0;

    assign order_now = locked && !pending && settle == 2'd0 && !begin_hunt && !periods_differ
                    && (reference_above || reference_below)
                    && (idle_ready | ~members) == 8'hFF;

    always_ff @(posedge clk) begin
        if (rst || !locked || begin_hunt) begin
            pending      <= 1'b0;
            done         <= '0;
            order_insert <= 1'b0;
            order_delete <= 1'b0;
            settle       <= 2'd1;
        end else begin
            order_insert <= order_now && reference_below;
            order_delete <= order_now && reference_above;
            if (order_now) begin
                pending <= 1'b1;
                done    <= '0;
                settle  <= 2'd1;
            end else if (pending) begin
                if ((done | edit_done | ~members) == 8'hFF)
                    pending <= 1'b0;
                done <= done | edit_done;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

    // ALIGNMENT CHECK
    // Every member snapshots its counter at the overhead block it delivers.
    // Once all members hold one, they must all match the reference's.
    logic        overrun;
    logic        judge;
    logic        mismatch;
    logic [11:0] reference_snapshot;

    assign judge              = locked && (snapped | ~members) == 8'hFF;
    assign reference_snapshot = snapshot[12*reference +: 12];
    assign snap               = overhead_out & (~snapped | {8{judge}});

    always_comb begin
        mismatch = overrun;
        for (int m = 0; m < 8; m++)
            if (members[m] && snapshot[12*m +: 12] != reference_snapshot)
                mismatch = 1'b1;
    end

    // registered, and the hunt restarts one cycle after the judgement
    always_ff @(posedge clk) begin
        if (rst || !locked || begin_hunt)
            loss_now <= 1'b0;
        else
            loss_now <= judge && mismatch;
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 8; m++) begin
            if (rst || !locked || begin_hunt)
                snapped[m] <= 1'b0;
            else if (snap[m] && members[m])
                snapped[m] <= 1'b1;
            else if (judge)
                snapped[m] <= 1'b0;
        end
    end

    // A member that reaches a second overhead block before the others have
    // delivered the first one cannot be judged and counts as a mismatch.
    always_ff @(posedge clk) begin
        if (rst || !locked || begin_hunt || judge)
            overrun <= 1'b0;
        else if ((overhead_out & members & snapped) != 8'd0)
            overrun <= 1'b1;
    end

    assign group_loss = loss_now;

endmodule
