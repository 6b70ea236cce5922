// Scheduler and context manager of one engine group: picks CF and half-band tasks by round robin.
module scheduler (
    input  wire         eng_clk,
    input  wire         eng_reset,

    // SLOT FIFOS, SHOW-AHEAD
    input  wire [143:0] fifo_entry,
    input  wire [3:0]   fifo_empty,
    output wire [3:0]   fifo_read,

    // CONFIGURATION
    input  wire [271:0] next_config,
    input  wire         next_valid,
    input  wire [271:0] committed_config,

    // RESTART, DROPS EVERY TASK IN FLIGHT
    output reg          kill,

    // CF TASKS
    output reg          cf_task_valid,
    output reg          cf_task_marker,
    output reg  [1:0]   cf_task_column,
    output reg  [31:0]  cf_task_payload,
    output reg  [4:0]   cf_task_pointer,
    output reg  [4:0]   cf_task_fill,

    // CF RESULTS
    input  wire         cf_result_valid,
    input  wire         cf_result_marker,
    input  wire [1:0]   cf_result_column,
    input  wire [71:0]  cf_result_data,
    input  wire [1:0]   cf_next_column,

    // HALF-BAND TASKS
    output reg          hb_task_valid,
    output reg  [1:0]   hb_task_kind,
    output reg  [1:0]   hb_task_column,
    output reg          hb_task_phase,
    output reg  [71:0]  hb_task_data0,
    output reg  [71:0]  hb_task_data1,
    output reg  [11:0]  hb_task_index,
    output reg  [7:0]   hb_task_distance,
    output reg          hb_task_epoch_old,
    output reg          hb_task_epoch_new,
    output reg  [3:0]   hb_task_mask,
    output reg  [2:0]   hb_task_hb1_pointer,
    output reg  [2:0]   hb_task_hb1_fill,
    output reg  [2:0]   hb_task_hb2_pointer,
    output reg  [1:0]   hb_task_hb2_fill
);

    // The shared definitions hold constants of other units too.
    /* verilator lint_off UNUSEDPARAM */
`include "duc_defs.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam ENTRY_EPOCH = 33;   // epoch bit of a FIFO entry

    // CF-side roles of a slot. A 20 MHz carrier takes both samples of each
    // turn from the FIFO of its even slot, where rx writes them in order. The
    // odd slot of the pair (the partner) gets control entries only.
    localparam ROLE_OFF    = 3'd0;
    localparam ROLE_5      = 3'd1;
    localparam ROLE_10     = 3'd2;
    localparam ROLE_20     = 3'd3;
    localparam ROLE_PARTNER = 3'd4;

    localparam KIND_FILL = 2'd0;

    localparam QUEUE_DEPTH = 4'd8;

    localparam [11:0] SWITCH      = SWITCH_DELAY;
    localparam [6:0]  OFFSET_5    = OFFSET_5MHZ;
    localparam [6:0]  OFFSET_10   = OFFSET_10MHZ;
    localparam [6:0]  OFFSET_20   = OFFSET_20MHZ;
    localparam [6:0]  REMOVE_FILL = SWITCH_DELAY + 1;   // zeros up to and including Sw

    integer role_slot, entry_slot, slot, credit_slot, cf_slot, field_slot, hb_column,
            count_column, line_column, column, index_column, field_column;

    // ROLES FROM THE CONFIGURATION
    function [2:0] own_role;
        input [SLOT_CONFIG_BITS-1:0] fields;
        begin
            if (!fields[CFG_ENABLE])
                own_role = ROLE_OFF;
            else
                case (fields[CFG_BANDWIDTH +: 2])
                    BW_5MHZ:  own_role = ROLE_5;
                    BW_10MHZ: own_role = ROLE_10;
                    BW_20MHZ: own_role = ROLE_20;
                    default:  own_role = ROLE_OFF;
                endcase
        end
    endfunction

    function [2:0] slot_role;
        input [271:0] config_set;
        input integer number;
        reg [2:0] below;
        reg [2:0] own;
        begin
            own = own_role(config_set[SLOT_CONFIG_BITS*number +: SLOT_CONFIG_BITS]);
            if (number % 2 == 0)
                slot_role = own;
            else begin
                below = own_role(config_set[SLOT_CONFIG_BITS*(number-1) +: SLOT_CONFIG_BITS]);
                if (below == ROLE_20)
                    slot_role = ROLE_PARTNER;
                else if (own == ROLE_20)
                    slot_role = ROLE_OFF;
                else
                    slot_role = own;
            end
        end
    endfunction

    function idle;
        input [2:0] slot_role_value;
        idle = slot_role_value == ROLE_OFF || slot_role_value == ROLE_PARTNER;
    endfunction

    // ROUND ROBIN
    // A request wins when no request ahead of it, counted from the one after
    // the last winner, is set. Each grant then depends on the four requests
    // and the last winner alone, two LUT levels.
    function [3:0] round_robin;
        input [3:0] requests;
        input [1:0] last;
        reg [1:0] request_turn;
        reg [1:0] other_turn;
        integer request, other;
        begin
            for (request = 0; request < 4; request = request + 1) begin
                round_robin[request] = requests[request];
                request_turn = request[1:0] - last - 2'd1;
                for (other = 0; other < 4; other = other + 1) begin
                    other_turn = other[1:0] - last - 2'd1;
                    if (other_turn < request_turn && requests[other])
                        round_robin[request] = 1'b0;
                end
            end
        end
    endfunction

    reg [2:0] next_role      [0:3];
    reg [2:0] committed_role [0:3];
    reg       next_ready;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            next_ready <= 1'b0;
            for (role_slot = 0; role_slot < 4; role_slot = role_slot + 1) begin
                next_role[role_slot]      <= ROLE_OFF;
                committed_role[role_slot] <= ROLE_OFF;
            end
        end else begin
            next_ready <= next_valid;
            for (role_slot = 0; role_slot < 4; role_slot = role_slot + 1) begin
                next_role[role_slot]      <= slot_role(next_config, role_slot);
                committed_role[role_slot] <= slot_role(committed_config, role_slot);
            end
        end

    // INPUT REGISTERS
    // Two entries per slot are held out of the FIFO, the head and the next.
    // The FIFO is popped only into an empty next place, so fifo_read depends
    // on flops alone, and a slot can still give a task every other cycle, as
    // a 20 MHz carrier needs.
    //
    // A head that is granted, dropped or taken by the restart moves one edge
    // late, from head_moved. Everything that reads the places (entry
    // classes, drops, FIFO read, task fields) reads them as they stand after
    // that move, so they behave as if it had happened at once, and the place
    // enables start from flops instead of the arbiter and the drops.
    reg [3:0]  held_valid;
    reg [35:0] held_entry [0:3];
    reg [3:0]  next_held_valid;
    reg [35:0] next_held_entry [0:3];

    reg  [3:0]  head_moved;            // the head left in the last cycle

    wire [3:0]  front_valid;           // head after the pending move
    wire [35:0] front_entry [0:3];
    wire [3:0]  behind_valid;          // next place after the pending move

    // Each place keeps its entry kind decoded with its valid bit (restart,
    // sample, commit), which saves a LUT level on the drops and the restart
    // detection ahead of the place enables.
    reg  [2:0]  held_class  [0:3];
    reg  [2:0]  next_class  [0:3];
    wire [2:0]  front_class [0:3];

    function [2:0] entry_class;
        input [1:0] kind;
        entry_class = {kind == ENTRY_RESTART, kind == ENTRY_SAMPLE, kind == ENTRY_COMMIT};
    endfunction

    // The reads take a local copy of the eng reset, so that the route from
    // the domain synchronizer ends at one flop and not at the input register
    // enables. The copy is released a cycle after eng_reset, while every slot
    // FIFO still shows empty in its hold after the reset. The keep on the
    // flop stops synthesis from merging the copies of the two groups, and
    // the keep on its output keeps the scheduler's name on the flop for the
    // floorplan, which would otherwise take it from a net of the receiver.
    (* keep *)
    reg read_reset;

    (* keep *)
    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            read_reset <= 1'b1;
        else
            read_reset <= 1'b0;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : held
            assign front_valid[g]  = head_moved[g] ? next_held_valid[g] : held_valid[g];
            assign front_entry[g]  = head_moved[g] ? next_held_entry[g] : held_entry[g];
            assign behind_valid[g] = !head_moved[g] && next_held_valid[g];
            assign front_class[g]  = head_moved[g] ? next_class[g] : held_class[g];
            assign fifo_read[g]    = !read_reset && !behind_valid[g] && !fifo_empty[g];
        end
    endgenerate

    // CF CONTEXTS
    reg [2:0] role [0:3];
    reg [3:0] role_idle;         // the role is off or partner, so samples are dropped
    reg [3:0] synced;            // a restart was seen since the eng reset
    reg [3:0] pair_even;         // 20 MHz carrier takes its even sample next
    reg [4:0] cf_pointer [0:3];  // samples taken modulo 32
    reg [4:0] cf_fill    [0:3];  // samples since the chain started, up to 17
    reg [3:0] credit     [0:3];  // free places in the column's result queue

    // ENTRY CLASSES
    reg [3:0] is_restart;
    reg [3:0] is_sample;
    reg [3:0] is_commit;
    reg [3:0] live;
    reg [3:0] want_own;
    reg [3:0] want_commit;
    reg [3:0] drop;
    wire      any_restart  = |is_restart;
    reg       restart_fire;      // all four slots hold a restart entry
    wire      restart_seen = &is_restart && !restart_fire;

    // RESTART COPIES
    // The restart is registered because it resets every context. In the
    // cycle between, no grant can happen: the ready bits already saw a
    // restart entry. The CF contexts and each half-band column take their
    // own copy, so that no copy drives more than about a hundred loads. Each
    // copy masks itself where restart_fire masks restart_seen, which keeps
    // it equal to restart_fire and stops synthesis from merging the copies.
    reg       restart_slots;
    reg [3:0] restart_column;
    wire      restart_heads = &is_restart;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            restart_fire   <= 1'b0;
            restart_slots  <= 1'b0;
            restart_column <= 4'd0;
        end else begin
            restart_fire   <= restart_seen;
            restart_slots  <= restart_heads && !restart_slots;
            restart_column <= {4{restart_heads}} & ~restart_column;
        end

    // A restart keeps the entries written after the restart entry.
    reg  [3:0] cf_grant;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            head_moved <= 4'd0;
        else
            head_moved <= cf_grant | drop | {4{restart_fire}};

    generate
        for (g = 0; g < 4; g = g + 1) begin : input_registers
            wire [2:0] fifo_class = entry_class(fifo_entry[36*g+34 +: 2]);

            always @(posedge eng_clk or posedge eng_reset)
                if (eng_reset) begin
                    held_valid[g]      <= 1'b0;
                    next_held_valid[g] <= 1'b0;
                    held_class[g]      <= 3'd0;
                    next_class[g]      <= 3'd0;
                end else if (front_valid[g]) begin
                    held_valid[g]      <= 1'b1;
                    held_class[g]      <= front_class[g];
                    next_held_valid[g] <= behind_valid[g] || fifo_read[g];
                    next_class[g]      <= fifo_read[g] ? fifo_class : behind_valid[g] ? next_class[g] : 3'd0;
                end else begin
                    held_valid[g]      <= behind_valid[g] || fifo_read[g];
                    held_class[g]      <= behind_valid[g] ? next_class[g] : fifo_read[g] ? fifo_class : 3'd0;
                    next_held_valid[g] <= 1'b0;
                    next_class[g]      <= 3'd0;
                end

            // An empty head takes the next place or the FIFO, whichever is
            // valid, and holds whatever it loads when neither is.
            always @(posedge eng_clk) begin
                if (head_moved[g] || !held_valid[g])
                    held_entry[g] <= next_held_valid[g] ? next_held_entry[g] : fifo_entry[36*g +: 36];
                if (front_valid[g] && fifo_read[g])
                    next_held_entry[g] <= fifo_entry[36*g +: 36];
            end
        end
    endgenerate

    reg [3:0] cf_ready_own;
    reg [3:0] cf_ready_commit;
    wire [3:0] cf_available = cf_ready_own | cf_ready_commit;

    always @(*)
        for (entry_slot = 0; entry_slot < 4; entry_slot = entry_slot + 1)
            {is_restart[entry_slot], is_sample[entry_slot], is_commit[entry_slot]} = front_class[entry_slot];

    always @(*)
        for (slot = 0; slot < 4; slot = slot + 1) begin
            live[slot] = synced[slot] && !any_restart;

            want_own[slot] = is_sample[slot] && live[slot] && credit[slot] != 4'd0 && !role_idle[slot];

            // A commit waits for a whole pair of a 20 MHz carrier, which rx
            // guarantees by its entry order.
            want_commit[slot] = is_commit[slot] && live[slot] && next_ready && credit[slot] != 4'd0 &&
                                (role[slot] != ROLE_20 || pair_even[slot]);

            // An entry is dropped before a restart, after an eng reset until
            // the restart, and as a sample of a slot that is off or a partner.
            // A registered candidate is never dropped in the cycle it may be
            // granted.
            drop[slot] = front_valid[slot] && !cf_available[slot] &&
                         (!(is_restart[slot] || is_sample[slot] || is_commit[slot]) ||
                          (!is_restart[slot] && (!synced[slot] || any_restart)) ||
                          (is_sample[slot] && live[slot] && role_idle[slot]));
        end

    // CF TASK FIELDS
    // The task that each slot would start is registered with its ready bits,
    // so a grant only selects among four registers.
    reg [4:0]  field_pointer [0:3];
    reg [4:0]  field_fill    [0:3];
    reg [31:0] field_payload [0:3];
    reg [3:0]  role_change;           // the slot's commit changes its role

    // CF ARBITER
    // The ready bits are computed a cycle ahead, and the candidates with
    // them. The slot granted in this cycle is masked from the next cycle's
    // candidates, because its registered bits still describe the entry that
    // the grant takes. A grant changes no other slot's readiness.
    reg  [3:0] cf_candidates;
    reg  [1:0] cf_last_index;
    wire       cf_found = |cf_candidates;
    wire [1:0] cf_index = cf_found ? {cf_grant[3] | cf_grant[2], cf_grant[3] | cf_grant[1]} : cf_last_index;

    always @(*)
        cf_grant = round_robin(cf_candidates, cf_last_index);

    wire [3:0] grant_own    = cf_grant & cf_ready_own;
    wire [3:0] grant_commit = cf_grant & cf_ready_commit;
    wire       take_commit  = |grant_commit;

    // HALF-BAND GRANT SEEN BY THE CF SIDE
    reg  [3:0] hb_grant;               // registered pick, executing this cycle
    reg  [1:0] pop_amount [0:3];       // queue places a granted column frees

    // CF CONTEXT UPDATE
    // Each slot's context after a grant is formed from its own registers,
    // with the entry kind taken from its ready bits, so the grant only
    // selects and enables.
    reg [3:0] credit_kept   [0:3];
    reg [3:0] credit_taken  [0:3];
    reg [4:0] fill_taken    [0:3];
    reg [2:0] role_taken    [0:3];
    reg [3:0] pair_taken;

    always @(*)
        for (credit_slot = 0; credit_slot < 4; credit_slot = credit_slot + 1) begin
            credit_kept[credit_slot]  = credit[credit_slot] +
                                        (hb_grant[credit_slot] ? {2'd0, pop_amount[credit_slot]} : 4'd0);
            credit_taken[credit_slot] = credit_kept[credit_slot] - 4'd1;

            // Sample
            fill_taken[credit_slot]    = (cf_fill[credit_slot] != 5'd17) ? cf_fill[credit_slot] + 5'd1
                                                                       : cf_fill[credit_slot];
            role_taken[credit_slot]    = role[credit_slot];
            pair_taken[credit_slot]    = (role[credit_slot] == ROLE_20) ? !pair_even[credit_slot]
                                                                        : pair_even[credit_slot];

            // Commit
            if (cf_ready_commit[credit_slot]) begin
                fill_taken[credit_slot]    = role_change[credit_slot] ? 5'd0 : cf_fill[credit_slot];
                role_taken[credit_slot]    = next_role[credit_slot];
                pair_taken[credit_slot]    = role_change[credit_slot] || pair_even[credit_slot];
            end
        end

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            synced          <= 4'd0;
            pair_even       <= 4'b1111;
            role_idle       <= 4'b1111;
            cf_candidates   <= 4'd0;
            cf_last_index   <= 2'd0;
            cf_ready_own    <= 4'd0;
            cf_ready_commit <= 4'd0;
            for (cf_slot = 0; cf_slot < 4; cf_slot = cf_slot + 1) begin
                role[cf_slot]       <= ROLE_OFF;
                cf_pointer[cf_slot] <= 5'd0;
                cf_fill[cf_slot]    <= 5'd0;
                credit[cf_slot]     <= QUEUE_DEPTH;
            end
        end else if (restart_slots) begin
            synced          <= 4'b1111;
            pair_even       <= 4'b1111;
            cf_candidates   <= 4'd0;
            cf_ready_own    <= 4'd0;
            cf_ready_commit <= 4'd0;
            for (cf_slot = 0; cf_slot < 4; cf_slot = cf_slot + 1) begin
                role[cf_slot]      <= committed_role[cf_slot];
                role_idle[cf_slot] <= idle(committed_role[cf_slot]);
                cf_fill[cf_slot] <= 5'd0;
                credit[cf_slot]  <= QUEUE_DEPTH;
            end
        end else begin
            cf_candidates   <= (want_own | want_commit) & ~cf_grant;
            cf_last_index   <= cf_index;
            cf_ready_own    <= want_own;
            cf_ready_commit <= want_commit;

            for (cf_slot = 0; cf_slot < 4; cf_slot = cf_slot + 1) begin
                credit[cf_slot] <= cf_grant[cf_slot] ? credit_taken[cf_slot] : credit_kept[cf_slot];
                if (grant_own[cf_slot])
                    cf_pointer[cf_slot] <= cf_pointer[cf_slot] + 5'd1;
                if (cf_grant[cf_slot]) begin
                    cf_fill[cf_slot]    <= fill_taken[cf_slot];
                    role[cf_slot]       <= role_taken[cf_slot];
                    role_idle[cf_slot]  <= idle(role_taken[cf_slot]);
                    pair_even[cf_slot]  <= pair_taken[cf_slot];
                end
            end
        end

    // Fields for the next cycle. A granted slot's fields are read a cycle
    // after its grant and hold the granted entry, since the ready bits that
    // allowed the grant already saw that entry.
    always @(posedge eng_clk)
        for (field_slot = 0; field_slot < 4; field_slot = field_slot + 1) begin
            field_pointer[field_slot] <= cf_pointer[field_slot];
            field_fill[field_slot]    <= cf_fill[field_slot];
            field_payload[field_slot] <= is_commit[field_slot] ?
                {19'd0, (next_role[field_slot] == ROLE_PARTNER) ? 2'd0 : next_role[field_slot][1:0],
                 front_entry[field_slot][ENTRY_EPOCH], front_entry[field_slot][9:0]} :
                front_entry[field_slot][31:0];
            role_change[field_slot]   <= next_role[field_slot] != role[field_slot];
        end

    // CF TASK REGISTER
    // The grant is registered and selects the task fields a cycle later,
    // which keeps the select muxes off the arbiter loop.
    reg [3:0] cf_granted;
    reg [1:0] cf_granted_index;
    reg       cf_granted_commit;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            cf_granted        <= 4'd0;
            cf_granted_commit <= 1'b0;
            cf_task_valid     <= 1'b0;
        end else begin
            cf_granted        <= restart_fire ? 4'd0 : cf_grant;
            cf_granted_commit <= take_commit;
            cf_task_valid     <= |cf_granted;
        end

    always @(posedge eng_clk) begin
        cf_granted_index <= cf_index;
        cf_task_marker   <= cf_granted_commit;
        cf_task_column   <= cf_granted_index;
        cf_task_pointer  <= ({5{cf_granted[0]}} & field_pointer[0]) | ({5{cf_granted[1]}} & field_pointer[1]) |
                            ({5{cf_granted[2]}} & field_pointer[2]) | ({5{cf_granted[3]}} & field_pointer[3]);
        cf_task_fill     <= ({5{cf_granted[0]}} & field_fill[0]) | ({5{cf_granted[1]}} & field_fill[1]) |
                            ({5{cf_granted[2]}} & field_fill[2]) | ({5{cf_granted[3]}} & field_fill[3]);
        cf_task_payload  <= ({32{cf_granted[0]}} & field_payload[0]) | ({32{cf_granted[1]}} & field_payload[1]) |
                            ({32{cf_granted[2]}} & field_payload[2]) | ({32{cf_granted[3]}} & field_payload[3]);
    end

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            kill <= 1'b0;
        else
            kill <= restart_fire;

    // RESULT QUEUES
    // Eight places per column, even and odd places in two LUT RAMs so that a
    // 20 MHz task reads two consecutive places in one cycle.
    reg [71:0] queue_even [0:15];
    reg [71:0] queue_odd  [0:15];
    reg [2:0]  queue_head   [0:3];
    reg [2:0]  queue_tail   [0:3];
    reg [8:1]  queue_filled [0:3];   // bit k: k or more results queued
    reg [7:0]  marker_line  [0:3];   // marker bit of each queued result, head in bit 0

    // A result that leaves the CF engine in the cycle after a restart belongs
    // to the old chains and is not queued.
    wire push = cf_result_valid && !kill;

    // The push and the places that a grant frees are kept per column, so
    // that the occupancy and the marker line each start one LUT after them
    // and synthesis does not chain the columns' logic.
    (* keep *) reg [3:0] pushed;      // a result lands in the column
    (* keep *) reg [7:0] removed;     // places that the grant frees, two bits a column

    // The place of the next result is taken a cycle early from the column
    // that the CF engine announces, so that the LUT RAM write address and
    // enables start from flops. The tail read then is still the tail at the
    // push, because a slot is never granted in two successive cycles, so
    // no column gets two results in a row, and the cycle after a restart
    // pushes nothing (kill). The engine testbench asserts the place at
    // every push.
    reg [2:0] push_place;

    always @(posedge eng_clk)
        push_place <= queue_tail[cf_next_column];

    always @(posedge eng_clk)
        if (push && !push_place[0])
            queue_even[{cf_result_column, push_place[2:1]}] <= cf_result_data;

    always @(posedge eng_clk)
        if (push && push_place[0])
            queue_odd[{cf_result_column, push_place[2:1]}] <= cf_result_data;

    // HALF-BAND CONTEXTS
    reg [1:0]  hb_role        [0:3];   // 0 off, 1 5 MHz, 2 10 MHz, 3 20 MHz
    reg [11:0] chain_index    [0:3];   // buffer index of the next chain task
    reg [7:0]  chain_distance [0:3];   // Sw minus chain_index, floored at -4
    reg [3:0]  epoch_old;
    reg [3:0]  epoch_new;
    reg [11:0] fill_index     [0:3];
    reg [6:0]  fill_left      [0:3];   // zero samples still to write
    reg [3:0]  fill_any;               // fill_left is not zero
    reg [3:0]  fill_mask      [0:3];   // sample mask of the next fill task
    reg [7:0]  fill_distance  [0:3];
    reg [2:0]  hb1_pointer    [0:3];
    reg [2:0]  hb1_fill       [0:3];
    reg [2:0]  hb2_pointer    [0:3];
    reg [1:0]  hb2_fill       [0:3];
    reg [3:0]  hb_phase;               // 5 MHz: second CF output next
    reg [3:0]  marker_busy;

    function [7:0] step_distance;
        input [7:0] distance;
        step_distance = ($signed(distance) > 8'sd0) ? distance - 8'd4 : distance;
    endfunction

    // HALF-BAND READY BITS AND TASK FIELDS
    // The fill and queue tests are flags registered with the counts they
    // describe, and the head's marker bit is a flop of the marker line, so
    // each ready bit is one or two LUTs from flops. The keeps stop synthesis
    // from chaining the fields and the arbiter through the ready logic.
    (* keep *) reg [3:0] want_fill;
    (* keep *) reg [3:0] want_marker;
    (* keep *) reg [3:0] want_chain;
    reg [3:0] head_marker;
    reg [1:0] want_pop  [0:3];
    reg [1:0] want_kind [0:3];
    reg [3:0] want_mask [0:3];

    always @(*)
        for (hb_column = 0; hb_column < 4; hb_column = hb_column + 1) begin
            head_marker[hb_column] = marker_line[hb_column][0];
            want_fill[hb_column]   = !marker_busy[hb_column] && fill_any[hb_column];
            want_marker[hb_column] = !marker_busy[hb_column] && !fill_any[hb_column] &&
                                     queue_filled[hb_column][1] && head_marker[hb_column];
            want_chain[hb_column]  = !marker_busy[hb_column] && !fill_any[hb_column] &&
                                     !head_marker[hb_column] &&
                                     queue_filled[hb_column][hb_role[hb_column] == 2'd3 ? 2 : 1];

            if (want_fill[hb_column])
                want_pop[hb_column] = 2'd0;
            else if (want_marker[hb_column])
                want_pop[hb_column] = 2'd1;
            else
                case (hb_role[hb_column])
                    2'd1:    want_pop[hb_column] = {1'b0, hb_phase[hb_column]};
                    2'd3:    want_pop[hb_column] = 2'd2;
                    default: want_pop[hb_column] = 2'd1;
                endcase

            want_kind[hb_column] = want_fill[hb_column] ? KIND_FILL : hb_role[hb_column];
            if (want_fill[hb_column])
                want_mask[hb_column] = fill_mask[hb_column];
            else if (want_marker[hb_column] || hb_role[hb_column] == 2'd0)
                want_mask[hb_column] = 4'b0000;
            else
                want_mask[hb_column] = 4'b1111;
        end

    reg [3:0]  hb_ready_fill;
    reg [3:0]  hb_ready_marker;
    reg [3:0]  hb_ready_chain;
    wire [3:0] hb_wanted = want_fill | want_marker | want_chain;

    reg [1:0]  hb_field_kind     [0:3];
    reg [3:0]  hb_field_mask     [0:3];
    reg [11:0] hb_field_index    [0:3];
    reg [7:0]  hb_field_distance [0:3];
    reg [13:0] hb_field_state    [0:3];   // phase, epochs, HB1 and HB2 pointers and fills

    // HALF-BAND ARBITER
    // The pick is registered and the picked column's context is updated in
    // the next cycle, so the wide enables start from a flop. The ready bits
    // then lag two grants, and the columns of both (the pick that executes
    // now and the one before it) are masked from the registered candidates.
    // A column takes at most one task in three cycles, against the one in
    // six that any bandwidth needs.
    reg  [3:0] hb_candidates;
    reg  [1:0] hb_last_index;
    wire [3:0] hb_pick       = round_robin(hb_candidates, hb_last_index);
    wire       hb_pick_found = |hb_candidates;
    wire [1:0] hb_pick_index = {hb_pick[3] | hb_pick[2], hb_pick[3] | hb_pick[1]};

    wire [3:0] grant_fill   = hb_grant & hb_ready_fill;
    wire [3:0] grant_marker = hb_grant & hb_ready_marker;
    wire [3:0] grant_chain  = hb_grant & hb_ready_chain;
    wire       pick_marker  = |grant_marker;

    // MARKER EFFECT
    // A marker is read from the queue a cycle after its grant, the column's
    // context is gathered in the next cycle, the effect formed in the one
    // after, and written a cycle later. The column stays out of arbitration
    // meanwhile.
    reg        marker_valid;
    reg [1:0]  marker_column;
    reg [12:0] marker_fields;

    function [6:0] offset;
        input [1:0] bandwidth_role;
        case (bandwidth_role)
            2'd2:    offset = OFFSET_10;
            2'd3:    offset = OFFSET_20;
            default: offset = OFFSET_5;
        endcase
    endfunction

    // Start of the new chain at a commit, and its distance to Sw. A 5 MHz
    // chain that starts with leading zeros begins four indices later.
    function [6:0] chain_start;
        input [1:0] bandwidth_role;
        input       leading;
        case (bandwidth_role)
            2'd2:    chain_start = OFFSET_10;
            2'd3:    chain_start = OFFSET_20;
            default: chain_start = leading ? OFFSET_5 + 7'd4 : OFFSET_5;
        endcase
    endfunction

    function [7:0] start_distance;
        input [1:0] bandwidth_role;
        input       leading;
        case (bandwidth_role)
            2'd2:    start_distance = SWITCH[7:0] - OFFSET_10;
            2'd3:    start_distance = SWITCH[7:0] - OFFSET_20;
            default: start_distance = leading ? SWITCH[7:0] - OFFSET_5 - 8'd4 : SWITCH[7:0] - OFFSET_5;
        endcase
    endfunction

    reg        commit_valid;
    reg [1:0]  commit_column;
    reg [12:0] commit_fields;
    reg [1:0]  commit_old_role;
    reg [11:0] commit_chain_index;
    reg [11:0] commit_switch;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            commit_valid <= 1'b0;
        else
            commit_valid <= marker_valid && !kill;

    always @(posedge eng_clk) begin
        commit_column      <= marker_column;
        commit_fields      <= marker_fields;
        commit_old_role    <= hb_role[marker_column];
        commit_chain_index <= chain_index[marker_column];
        commit_switch      <= {marker_fields[9:0], 2'b00} + SWITCH;
    end

    wire [1:0]  old_role      = commit_old_role;
    wire [1:0]  change_role   = commit_fields[12:11];
    wire [11:0] commit_base   = {commit_fields[9:0], 2'b00};
    wire [6:0]  old_offset    = offset(old_role);
    wire [6:0]  new_offset    = offset(change_role);
    wire        old_on        = old_role != 2'd0;
    wire        new_on        = change_role != 2'd0;
    wire        leading_fill  = change_role == 2'd1 && commit_fields[0];
    wire [11:0] kept_distance = commit_switch - commit_chain_index;

    // Sw - b stays near 83 for a chain that runs on, the clamp is a guard.
    // It tests the bits of the difference, above 127 and below -4, so that
    // no second carry chain follows the subtraction.
    wire [7:0]  kept_distance_clamped =
        (!kept_distance[11] && kept_distance[10:7] != 4'd0)  ? 8'd127 :
        (kept_distance[11] && kept_distance[10:2] != 9'h1ff) ? 8'hfc  : kept_distance[7:0];

    reg [3:0]  effect_valid;      // one bit per column
    reg        effect_epoch;
    reg        effect_change;     // the bandwidth changes, so the chain restarts
    reg [1:0]  effect_role;
    reg [11:0] effect_chain_index;
    reg [7:0]  effect_chain_distance;
    reg        effect_fill;
    reg [11:0] effect_fill_index;
    reg [6:0]  effect_fill_left;
    reg        effect_fill_any;
    reg [3:0]  effect_fill_mask;
    reg [7:0]  effect_fill_distance;

    // Sample mask of the first task of a fill of the given length
    function [3:0] first_fill_mask;
        input [6:0] length;
        first_fill_mask = (length[6:2] != 5'd0) ? 4'b1111 : {1'b0, &length[1:0], length[1], |length[1:0]};
    endfunction

    wire [6:0] change_fill_left = new_on ? new_offset - old_offset : REMOVE_FILL - old_offset;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            effect_valid <= 4'd0;
        else
            effect_valid <= {4{commit_valid && !kill}} & (4'b0001 << commit_column);

    always @(posedge eng_clk) begin
        effect_epoch  <= commit_fields[10];
        effect_change <= change_role != old_role;
        effect_role   <= change_role;
        if (change_role == old_role) begin
            effect_chain_index    <= commit_chain_index;
            effect_chain_distance <= kept_distance_clamped;
        end else begin
            effect_chain_index    <= commit_base + {5'd0, chain_start(change_role, leading_fill)};
            effect_chain_distance <= start_distance(change_role, leading_fill);
        end
        effect_fill <= change_role != old_role &&
                       ((old_on && (!new_on || new_offset > old_offset)) || leading_fill);
        if (old_on && (!new_on || new_offset > old_offset)) begin
            effect_fill_index    <= commit_base + {5'd0, old_offset};
            effect_fill_left     <= change_fill_left;
            effect_fill_any      <= change_fill_left != 7'd0;
            effect_fill_mask     <= first_fill_mask(change_fill_left);
            effect_fill_distance <= SWITCH[7:0] - {1'b0, old_offset};
        end else begin
            effect_fill_index    <= commit_base;
            effect_fill_left     <= 7'd4;
            effect_fill_any      <= 1'b1;
            effect_fill_mask     <= first_fill_mask(7'd4);
            effect_fill_distance <= SWITCH[7:0];
        end
    end

    // Queue occupancy after this cycle's pop and push. The occupancy is a
    // thermometer, so a pop shifts it down and a push shifts it up, and no
    // count arithmetic sits ahead of the ready bits or the marker line.
    reg [10:0] filled_popped [0:3];   // bit k: k or more results stay after the pop
    reg [8:1]  filled_next   [0:3];

    always @(*)
        for (count_column = 0; count_column < 4; count_column = count_column + 1) begin
            pushed[count_column]          = push && cf_result_column == count_column[1:0];
            removed[2*count_column +: 2]  = hb_grant[count_column] ? pop_amount[count_column] : 2'd0;
            filled_popped[count_column]   = {2'b00, queue_filled[count_column], 1'b1} >>
                                            removed[2*count_column +: 2];
            filled_next[count_column]     = pushed[count_column] ? filled_popped[count_column][7:0]
                                                                 : filled_popped[count_column][8:1];
        end

    // Marker line after this cycle's pop and push. A pop shifts the line
    // toward the head, and a push lands at the first place left empty.
    (* keep *) reg [31:0] marker_write;   // the push lands at this place, eight bits a column
    reg [7:0] marker_next [0:3];

    always @(*)
        for (line_column = 0; line_column < 4; line_column = line_column + 1) begin
            marker_write[8*line_column +: 8] = {8{pushed[line_column]}} & filled_popped[line_column][7:0] &
                                               ~filled_popped[line_column][8:1];
            marker_next[line_column] = ((marker_line[line_column] >> removed[2*line_column +: 2]) &
                                        ~marker_write[8*line_column +: 8]) |
                                       ({8{cf_result_marker}} & marker_write[8*line_column +: 8]);
        end

    // HALF-BAND CONTEXT UPDATE
    // A grant writes the next values of its column, which are formed from the
    // column's own registers in parallel with the arbiter.
    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset)
            hb_last_index <= 2'd0;
        else if (hb_pick_found && !restart_fire)
            hb_last_index <= hb_pick_index;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            hb_grant        <= 4'd0;
            hb_candidates   <= 4'd0;
            hb_ready_fill   <= 4'd0;
            hb_ready_marker <= 4'd0;
            hb_ready_chain  <= 4'd0;
            epoch_old   <= 4'd0;
            epoch_new   <= 4'd0;
            hb_phase    <= 4'd0;
            marker_busy <= 4'd0;
            for (column = 0; column < 4; column = column + 1) begin
                hb_role[column]        <= 2'd0;
                fill_left[column]      <= 7'd0;
                fill_any[column]       <= 1'b0;
                fill_mask[column]      <= 4'd0;
                hb1_pointer[column]    <= 3'd0;
                hb1_fill[column]       <= 3'd0;
                hb2_pointer[column]    <= 3'd0;
                hb2_fill[column]       <= 2'd0;
                queue_head[column]     <= 3'd0;
                queue_tail[column]     <= 3'd0;
                queue_filled[column]   <= 8'd0;
            end
        end else
            for (column = 0; column < 4; column = column + 1)
                if (restart_column[column]) begin
                    // Every slot starts from zero state at turn 0 with the
                    // committed set, as a commit from all-off at Tc = 0.
                    // Entries carry the epoch of the restart entry until the
                    // first commit, because rx toggles the epoch from there
                    // and tx takes the restart set at index 83 by its index
                    // alone.
                    hb_grant[column]        <= 1'b0;
                    hb_candidates[column]   <= 1'b0;
                    hb_ready_fill[column]   <= 1'b0;
                    hb_ready_marker[column] <= 1'b0;
                    hb_ready_chain[column]  <= 1'b0;
                    epoch_old[column]       <= front_entry[0][ENTRY_EPOCH];
                    epoch_new[column]       <= front_entry[0][ENTRY_EPOCH];
                    hb_phase[column]        <= 1'b0;
                    marker_busy[column]     <= 1'b0;
                    hb_role[column]         <= (committed_role[column] == ROLE_PARTNER) ? 2'd0
                                                                                     : committed_role[column][1:0];
                    fill_left[column]       <= 7'd0;
                    fill_any[column]        <= 1'b0;
                    fill_mask[column]       <= 4'd0;
                    hb1_fill[column]        <= 3'd0;
                    hb2_fill[column]        <= 2'd0;
                    queue_head[column]      <= 3'd0;
                    queue_tail[column]      <= 3'd0;
                    queue_filled[column]    <= 8'd0;
                end else begin
                    hb_grant[column]        <= hb_pick[column];
                    hb_candidates[column]   <= hb_wanted[column] && !hb_pick[column] && !hb_grant[column];
                    hb_ready_fill[column]   <= want_fill[column];
                    hb_ready_marker[column] <= want_marker[column];
                    hb_ready_chain[column]  <= want_chain[column];

                    // Queue pointers
                    if (push && cf_result_column == column[1:0])
                        queue_tail[column] <= queue_tail[column] + 3'd1;
                    if (hb_grant[column])
                        queue_head[column] <= queue_head[column] + {1'b0, pop_amount[column]};
                    queue_filled[column] <= filled_next[column];

                    // Fill task. The flags of the four fewer zeros are taken
                    // from the bits of fill_left, with no subtraction ahead.
                    if (grant_fill[column]) begin
                        fill_left[column] <= (fill_left[column] > 7'd4) ? fill_left[column] - 7'd4 : 7'd0;
                        fill_any[column]  <= fill_left[column][6:3] != 4'd0 ||
                                             (fill_left[column][2] && fill_left[column][1:0] != 2'd0);
                        fill_mask[column] <= (fill_left[column][6:3] != 4'd0) ? 4'b1111 :
                                             fill_left[column][2] ? first_fill_mask({5'd0, fill_left[column][1:0]})
                                                                  : 4'b0000;
                    end

                    // Marker
                    if (grant_marker[column])
                        marker_busy[column] <= 1'b1;

                    // Chain task
                    if (grant_chain[column]) begin
                        if (hb_role[column] == 2'd1) begin
                            hb1_pointer[column] <= hb1_pointer[column] + 3'd1;
                            if (hb1_fill[column] != 3'd5)
                                hb1_fill[column] <= hb1_fill[column] + 3'd1;
                            hb_phase[column] <= !hb_phase[column];
                        end
                        if (hb_role[column] == 2'd1 || hb_role[column] == 2'd2) begin
                            hb2_pointer[column] <= hb2_pointer[column] + 3'd1;
                            if (hb2_fill[column] != 2'd3)
                                hb2_fill[column] <= hb2_fill[column] + 2'd1;
                        end
                    end

                    // Commit at the buffer: epoch switch, fills and the new chain
                    if (effect_valid[column] && !kill) begin
                        marker_busy[column]    <= 1'b0;
                        epoch_old[column]      <= epoch_new[column];
                        epoch_new[column]      <= effect_epoch;
                        if (effect_change) begin
                            hb_role[column]  <= effect_role;
                            hb1_fill[column] <= 3'd0;
                            hb2_fill[column] <= 2'd0;
                            hb_phase[column] <= 1'b0;
                        end
                        if (effect_fill) begin
                            fill_left[column]  <= effect_fill_left;
                            fill_any[column]   <= effect_fill_any;
                            fill_mask[column]  <= effect_fill_mask;
                        end
                    end
                end

    // Buffer indices, valid once the restart or a commit has set them
    always @(posedge eng_clk)
        for (index_column = 0; index_column < 4; index_column = index_column + 1)
            if (restart_column[index_column]) begin
                chain_index[index_column]    <= {5'd0, offset(committed_role[index_column][1:0])};
                chain_distance[index_column] <= SWITCH[7:0] - {1'b0, offset(committed_role[index_column][1:0])};
            end else begin
                if (grant_fill[index_column]) begin
                    fill_index[index_column]    <= fill_index[index_column] + 12'd4;
                    fill_distance[index_column] <= step_distance(fill_distance[index_column]);
                end
                if (grant_chain[index_column]) begin
                    chain_index[index_column]    <= chain_index[index_column] + 12'd4;
                    chain_distance[index_column] <= step_distance(chain_distance[index_column]);
                end
                if (effect_valid[index_column] && !kill) begin
                    chain_index[index_column]    <= effect_chain_index;
                    chain_distance[index_column] <= effect_chain_distance;
                    if (effect_fill) begin
                        fill_index[index_column]    <= effect_fill_index;
                        fill_distance[index_column] <= effect_fill_distance;
                    end
                end
            end

    // Fields for the next cycle, and the marker bit of every queued result
    always @(posedge eng_clk)
        for (field_column = 0; field_column < 4; field_column = field_column + 1) begin
            pop_amount[field_column]        <= want_pop[field_column];
            hb_field_kind[field_column]     <= want_kind[field_column];
            hb_field_mask[field_column]     <= want_mask[field_column];
            hb_field_index[field_column]    <= want_fill[field_column] ? fill_index[field_column]
                                                                       : chain_index[field_column];
            hb_field_distance[field_column] <= want_fill[field_column] ? fill_distance[field_column]
                                                                       : chain_distance[field_column];
            hb_field_state[field_column]    <= {hb_phase[field_column], epoch_new[field_column],
                                                epoch_old[field_column],
                                                hb1_pointer[field_column], hb1_fill[field_column],
                                                hb2_pointer[field_column], hb2_fill[field_column]};
            marker_line[field_column]       <= marker_next[field_column];
        end

    // HALF-BAND SELECT AND QUEUE READ
    // As on the CF side, the registered grant selects the column's fields a
    // cycle after the grant. The queue places are addressed from the grant
    // and the queue head in the grant's own cycle and the addresses
    // registered, so the LUT RAMs are read straight from flops.
    reg [3:0] hb_granted;
    reg       hb_granted_marker;
    reg [3:0] even_read;
    reg [3:0] odd_read;
    reg       odd_first;           // the task starts at an odd place

    // The parity drives the 72 muxes of each sample. The second sample takes
    // an inverted copy, which synthesis cannot merge with the first.
    reg       even_first;

    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            hb_granted        <= 4'd0;
            hb_granted_marker <= 1'b0;
        end else begin
            hb_granted        <= restart_fire ? 4'd0 : hb_grant;
            hb_granted_marker <= pick_marker;
        end

    wire [1:0] grant_column = {hb_grant[3] | hb_grant[2], hb_grant[3] | hb_grant[1]};
    wire [2:0] grant_place  = ({3{hb_grant[0]}} & queue_head[0]) | ({3{hb_grant[1]}} & queue_head[1]) |
                              ({3{hb_grant[2]}} & queue_head[2]) | ({3{hb_grant[3]}} & queue_head[3]);

    always @(posedge eng_clk) begin
        even_read <= {grant_column, grant_place[2:1] + {1'b0, grant_place[0]}};
        odd_read  <= {grant_column, grant_place[2:1]};
        odd_first  <= grant_place[0];
        even_first <= !grant_place[0];
    end

    wire [1:0]  select_column = {hb_granted[3] | hb_granted[2], hb_granted[3] | hb_granted[1]};
    wire [1:0]  select_kind   = ({2{hb_granted[0]}} & hb_field_kind[0]) | ({2{hb_granted[1]}} & hb_field_kind[1]) |
                                ({2{hb_granted[2]}} & hb_field_kind[2]) | ({2{hb_granted[3]}} & hb_field_kind[3]);
    wire [3:0]  select_mask   = ({4{hb_granted[0]}} & hb_field_mask[0]) | ({4{hb_granted[1]}} & hb_field_mask[1]) |
                                ({4{hb_granted[2]}} & hb_field_mask[2]) | ({4{hb_granted[3]}} & hb_field_mask[3]);
    wire [11:0] select_index  = ({12{hb_granted[0]}} & hb_field_index[0]) |
                                ({12{hb_granted[1]}} & hb_field_index[1]) |
                                ({12{hb_granted[2]}} & hb_field_index[2]) |
                                ({12{hb_granted[3]}} & hb_field_index[3]);
    wire [7:0]  select_distance = ({8{hb_granted[0]}} & hb_field_distance[0]) |
                                  ({8{hb_granted[1]}} & hb_field_distance[1]) |
                                  ({8{hb_granted[2]}} & hb_field_distance[2]) |
                                  ({8{hb_granted[3]}} & hb_field_distance[3]);
    wire [13:0] select_state  = ({14{hb_granted[0]}} & hb_field_state[0]) |
                                ({14{hb_granted[1]}} & hb_field_state[1]) |
                                ({14{hb_granted[2]}} & hb_field_state[2]) |
                                ({14{hb_granted[3]}} & hb_field_state[3]);

    wire [71:0] even_data   = queue_even[even_read];
    wire [71:0] odd_data    = queue_odd[odd_read];
    wire [71:0] first_data  = odd_first ? odd_data : even_data;
    wire [71:0] second_data = even_first ? odd_data : even_data;

    // HALF-BAND TASK REGISTER
    always @(posedge eng_clk or posedge eng_reset)
        if (eng_reset) begin
            hb_task_valid <= 1'b0;
            marker_valid  <= 1'b0;
        end else begin
            hb_task_valid <= |hb_granted && !hb_granted_marker && select_mask != 4'd0 && !kill;
            marker_valid  <= hb_granted_marker && !kill;
        end

    always @(posedge eng_clk) begin
        hb_task_kind        <= select_kind;
        hb_task_column      <= select_column;
        hb_task_data0       <= first_data;
        hb_task_data1       <= second_data;
        hb_task_index       <= select_index;
        hb_task_distance    <= select_distance;
        hb_task_mask        <= select_mask;
        {hb_task_phase, hb_task_epoch_new, hb_task_epoch_old, hb_task_hb1_pointer, hb_task_hb1_fill,
         hb_task_hb2_pointer, hb_task_hb2_fill} <= select_state;
        marker_column       <= select_column;
        marker_fields       <= first_data[12:0];
    end

endmodule
