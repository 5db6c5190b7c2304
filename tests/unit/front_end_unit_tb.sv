// -----------------------------------------------------------------------------
// front_end_unit_tb.sv
// Flow input and occlusion check against a reference model
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module front_end_unit_tb;

    localparam int MAX_WIDTH  = 256;
    localparam int MAX_HEIGHT = 40;
    localparam int DEPTH      = 8;
    localparam int WATCHDOG   = 3000000;

    // -------------------------------------------------------------------------
    // Clock, reset and device
    // -------------------------------------------------------------------------

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #0.4545 clk = ~clk;

    logic               flow_valid = 1'b0;
    logic               flow_ready;
    logic [71:0]        flow_data = '0;
    logic               advance = 1'b0;
    logic               stripe_start = 1'b0;
    logic [7:0]         cfg_width_m1 = '0;
    logic [11:0]        cfg_height_m1 = '0;
    logic [7:0]         cfg_alpha = '0;
    logic [15:0]        cfg_beta = '0;
    logic               tok_valid;
    logic               tok_pad;
    logic [8:0]         tok_x;
    logic signed [13:0] tok_y;
    logic [71:0]        tok_data;
    logic               chk_flag;

    // Inverted between edges by the flow_ready probe
    logic advance_probe = 1'b0;
    logic valid_probe   = 1'b0;
    logic advance_in;
    logic valid_in;

    assign advance_in = advance ^ advance_probe;
    assign valid_in   = flow_valid ^ valid_probe;

    flow_input u_flow_input (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .flow_valid   (valid_in),
        .flow_ready   (flow_ready),
        .flow_data    (flow_data),
        .advance      (advance_in),
        .stripe_start (stripe_start),
        .cfg_width_m1 (cfg_width_m1),
        .cfg_height_m1(cfg_height_m1),
        .tok_valid    (tok_valid),
        .tok_pad      (tok_pad),
        .tok_x        (tok_x),
        .tok_y        (tok_y),
        .tok_data     (tok_data)
    );

    occlusion_check u_occlusion_check (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (1'b0),
        .advance      (advance_in),
        .cfg_width_m1 (cfg_width_m1),
        .cfg_height_m1(cfg_height_m1),
        .cfg_alpha    (cfg_alpha),
        .cfg_beta     (cfg_beta),
        .tok_valid    (tok_valid),
        .tok_pad      (tok_pad),
        .tok_x        (tok_x),
        .tok_y        (tok_y),
        .tok_data     (tok_data[71:8]),
        .chk_flag     (chk_flag)
    );

    // -------------------------------------------------------------------------
    // Bookkeeping
    // -------------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("BENCH FAIL at %0t: %s", $time, message);
        end
    endtask

    // Coverage of directed cases
    typedef enum int {
        FORCED_LEFT,
        FORCED_RIGHT,
        FORCED_TOP,
        FORCED_BOTTOM,
        FORCED_REACH_UP,
        FORCED_REACH_DOWN,
        FORCED_NOT_ARRIVED,
        REACH_UP_SEVEN,
        ROW_R_SELF,
        ROW_R_SAME_WORD,
        ROW_R_PREVIOUS_WORD,
        ROW_R_WELL_BEFORE,
        HALF_POSITIVE_U,
        HALF_NEGATIVE_U,
        HALF_POSITIVE_V,
        HALF_NEGATIVE_V,
        FLAG_CLEAR,
        FLAG_SET,
        FLAG_EQUAL,
        PAD_TOKEN,
        STALL_CYCLE,
        VALID_GAP,
        READY_IN_STALL,
        ACCEPT_OUTSIDE_SLOT,
        BUFFER_FULL,
        ISSUE_FROM_FULL,
        LAST_BEAT_WITH_ROOM,
        STRIPE_WIDTH_1,
        STRIPE_WIDTH_4,
        STRIPE_WIDTH_5,
        STRIPE_WIDTH_256,
        STRIPE_SHORT,
        RESET_IN_STRIPE,
        CATEGORIES
    } category_t;

    int coverage [CATEGORIES];

    // -------------------------------------------------------------------------
    // Stripe model
    // -------------------------------------------------------------------------

    typedef struct {
        int          x;
        int          y;
        bit          pad;
        bit          checked;
        bit          flag;
        logic [71:0] data;
    } token_t;

    int width;
    int height;
    int alpha;
    int beta;

    int backward_u [MAX_HEIGHT][MAX_WIDTH];
    int backward_v [MAX_HEIGHT][MAX_WIDTH];
    int forward_u  [MAX_HEIGHT][MAX_WIDTH];
    int forward_v  [MAX_HEIGHT][MAX_WIDTH];

    token_t      tokens [$];
    logic [71:0] beats [$];

    int expected_reads;
    int expected_writes;

    // floor((value + 8) / 16), written without shifts
    function automatic int round_to_pixel(input int value);
        int sum;
        sum = value + 8;
        if (sum >= 0) begin
            return sum / 16;
        end
        return -((15 - sum) / 16);
    endfunction

    function automatic int clamp16(input int value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'($urandom_range(high - low));
    endfunction

    // Target, reach and bypass of forward vector (x, y)
    typedef struct {
        int tx;
        int ty;
        int du;
        int dv;
        bit forced;
        bit live_word;
    } target_t;

    function automatic target_t find_target(input int x, input int y);
        target_t target;
        target.du        = round_to_pixel(forward_u[y][x]);
        target.dv        = round_to_pixel(forward_v[y][x]);
        target.tx        = x + target.du;
        target.ty        = y + target.dv;
        target.forced    = target.tx < 0 || target.tx >= width
                        || target.ty < 0 || target.ty >= height
                        || target.dv > 7 || target.dv < -7
                        || (target.dv == 7 && target.tx > x);
        target.live_word = !target.forced && target.dv == 7 && target.tx / 4 == x / 4;
        return target;
    endfunction

    function automatic bit exact_flag(input int x, input int y, input target_t target, output bit equal);
        longint fu;
        longint fv;
        longint bu;
        longint bv;
        longint eu;
        longint ev;
        longint left;
        longint right;
        equal = 1'b0;
        if (target.forced) begin
            return 1'b1;
        end
        fu    = forward_u[y][x];
        fv    = forward_v[y][x];
        bu    = backward_u[target.ty][target.tx];
        bv    = backward_v[target.ty][target.tx];
        eu    = fu + bu;
        ev    = fv + bv;
        left  = 256 * (eu * eu + ev * ev);
        right = longint'(alpha) * (fu * fu + fv * fv + bu * bu + bv * bv) + 256 * longint'(beta);
        equal = left == right;
        return left > right;
    endfunction

    // Forward component aimed at a whole-pixel offset, with rounding edges
    function automatic int aimed_component(input int offset);
        int fraction;
        int pick;
        pick = int'($urandom_range(99));
        if (pick < 25) begin
            fraction = -8;
        end else if (pick < 45) begin
            fraction = 7;
        end else if (pick < 55) begin
            fraction = 8;
        end else begin
            fraction = random_range(-8, 7);
        end
        return clamp16(16 * offset + fraction);
    endfunction

    function automatic int backward_component();
        int pick;
        pick = int'($urandom_range(99));
        if (pick < 4) begin
            return -32768;
        end
        if (pick < 8) begin
            return 32767;
        end
        if (pick < 20) begin
            return random_range(-32768, 32767);
        end
        return random_range(-600, 600);
    endfunction

    task automatic generate_fields();
        int      dv_pick;
        int      du_pick;
        int      dv_target;
        int      du_target;
        int      noise;
        target_t target;

        for (int r = 0; r < height; r++) begin
            for (int x = 0; x < width; x++) begin
                backward_u[r][x] = backward_component();
                backward_v[r][x] = backward_component();
            end
        end

        // Forward vectors aimed at chosen targets
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                dv_pick = int'($urandom_range(99));
                if (dv_pick < 30) begin
                    dv_target = 7;
                end else if (dv_pick < 40) begin
                    dv_target = -7;
                end else if (dv_pick < 46) begin
                    dv_target = 8;
                end else if (dv_pick < 52) begin
                    dv_target = -8;
                end else begin
                    dv_target = random_range(-6, 6);
                end

                du_pick = int'($urandom_range(11));
                case (du_pick)
                    0:       du_target = 0;
                    1:       du_target = -1;
                    2:       du_target = -(x % 4);
                    3:       du_target = -(x % 4) - 1;
                    4:       du_target = -random_range(4, 12);
                    5:       du_target = -x - random_range(1, 3);
                    6:       du_target = width - x + random_range(0, 2);
                    7:       du_target = 1;
                    8:       du_target = -2;
                    9:       du_target = -3;
                    default: du_target = random_range(-5, 5);
                endcase

                forward_u[y][x] = aimed_component(du_target);
                forward_v[y][x] = aimed_component(dv_target);

                // Occasional vector far outside the reach
                if ($urandom_range(99) < 3) begin
                    forward_u[y][x] = random_range(-32768, 32767);
                    forward_v[y][x] = random_range(-32768, 32767);
                end
            end
        end

        // Backward vectors near the inverse at many targets, so that both
        // outcomes of the comparison occur
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x++) begin
                target = find_target(x, y);
                if (!target.forced && $urandom_range(99) < 60) begin
                    case ($urandom_range(4))
                        0:       noise = 0;
                        1:       noise = 3;
                        2:       noise = 12;
                        3:       noise = 40;
                        default: noise = 200;
                    endcase
                    backward_u[target.ty][target.tx] = clamp16(-forward_u[y][x] + random_range(-noise, noise));
                    backward_v[target.ty][target.tx] = clamp16(-forward_v[y][x] + random_range(-noise, noise));
                end
            end
        end
    endtask

    task automatic count_target(input int x, input int y, input target_t target, input bit flag);
        int fu;
        int fv;
        fu = forward_u[y][x];
        fv = forward_v[y][x];
        if (target.tx < 0 && target.dv <= 7 && target.dv >= -7) coverage[FORCED_LEFT]++;
        if (target.tx >= width && target.dv < 7 && target.dv >= -7) coverage[FORCED_RIGHT]++;
        if (target.ty < 0 && target.dv >= -7) coverage[FORCED_TOP]++;
        if (target.ty >= height && target.dv <= 7) coverage[FORCED_BOTTOM]++;
        if (target.dv < -7) coverage[FORCED_REACH_UP]++;
        if (target.dv > 7) coverage[FORCED_REACH_DOWN]++;
        if (target.dv == 7 && target.tx > x && target.tx < width && target.ty < height) coverage[FORCED_NOT_ARRIVED]++;
        if (!target.forced && target.dv == -7) coverage[REACH_UP_SEVEN]++;
        if (!target.forced && target.dv == 7 && target.tx == x) coverage[ROW_R_SELF]++;
        if (!target.forced && target.dv == 7 && target.tx < x && target.live_word) coverage[ROW_R_SAME_WORD]++;
        if (!target.forced && target.dv == 7 && target.tx == x - 1 && !target.live_word) coverage[ROW_R_PREVIOUS_WORD]++;
        if (!target.forced && target.dv == 7 && target.tx <= x - 8) coverage[ROW_R_WELL_BEFORE]++;
        if (!target.forced && fu > 0 && (fu % 16) == 8) coverage[HALF_POSITIVE_U]++;
        if (!target.forced && fu < 0 && ((-fu) % 16) == 8) coverage[HALF_NEGATIVE_U]++;
        if (!target.forced && fv > 0 && (fv % 16) == 8) coverage[HALF_POSITIVE_V]++;
        if (!target.forced && fv < 0 && ((-fv) % 16) == 8) coverage[HALF_NEGATIVE_V]++;
        if (!target.forced && !flag) coverage[FLAG_CLEAR]++;
        if (!target.forced && flag) coverage[FLAG_SET]++;
    endtask

    // Token order: beats of rows y = -7 .. H-1, two padding columns after
    // each row with y >= 0, then padding rows H and H+1
    task automatic build_stripe();
        token_t      token;
        target_t     target;
        logic [71:0] data;
        int          r;
        bit          equal;

        tokens.delete();
        beats.delete();
        expected_reads  = 0;
        expected_writes = 0;

        for (int y = -7; y <= height + 1; y++) begin
            r = y + 7;
            if (y < height) begin
                for (int x = 0; x < width; x++) begin
                    data = {$urandom, $urandom, $urandom};
                    if (r < height) begin
                        data[71:56] = 16'(backward_u[r][x]);
                        data[55:40] = 16'(backward_v[r][x]);
                        if (x % 4 == 3 || x == width - 1) begin
                            expected_writes++;
                        end
                    end
                    token.x       = x;
                    token.y       = y;
                    token.pad     = 1'b0;
                    token.checked = 1'b0;
                    token.flag    = 1'b0;
                    if (y >= 0) begin
                        data[39:24]   = 16'(forward_u[y][x]);
                        data[23:8]    = 16'(forward_v[y][x]);
                        target        = find_target(x, y);
                        token.checked = 1'b1;
                        token.flag    = exact_flag(x, y, target, equal);
                        if (equal) begin
                            coverage[FLAG_EQUAL]++;
                        end
                        count_target(x, y, target, token.flag);
                        if (!target.forced && !target.live_word) begin
                            expected_reads++;
                        end
                    end
                    token.data = data;
                    tokens.push_back(token);
                    beats.push_back(data);
                end
            end

            if (y >= 0) begin
                for (int x = (y < height) ? width : 0; x <= width + 1; x++) begin
                    token.x       = x;
                    token.y       = y;
                    token.pad     = 1'b1;
                    token.checked = 1'b0;
                    token.flag    = 1'b0;
                    token.data    = 'x;
                    tokens.push_back(token);
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Stimulus controls
    // -------------------------------------------------------------------------

    int valid_percent   = 100;
    int advance_percent = 100;
    int stall_burst     = 0;
    bit source_enabled  = 1'b0;
    int source_index    = 0;

    // -------------------------------------------------------------------------
    // Cycle model of the flow port and stage-0 register, flag checks
    // -------------------------------------------------------------------------

    bit     model_active   = 1'b0;
    bit     model_phase    = 1'b0;
    int     token_index    = 0;
    longint advance_count  = 0;
    int     cycle          = 0;
    int     read_count     = 0;
    int     write_count    = 0;
    int     flags_compared = 0;

    bit          expect_valid     = 1'b0;
    bit          expect_known     = 1'b0;
    token_t      expect_token;

    // Port side: beats accepted ahead of their issue wait in the buffer
    bit     model_accepting = 1'b0;
    bit     model_ready     = 1'b0;
    int     model_fill      = 0;
    longint pad_count       = 0;
    int     issue_delay_max = 0;
    int     issue_delays    = 0;

    typedef struct {
        int     cycle;
        longint advances;
        longint pads;
        bit     empty;
    } acceptance_t;

    acceptance_t acceptances [$];

    typedef struct {
        longint due;
        bit     flag;
        int     x;
        int     y;
    } flag_check_t;

    flag_check_t flag_queue [$];

    always @(posedge clk) begin
        bit          ready_model;
        bit          slot;
        bit          issue;
        bit          beat_issue;
        bit          accepted;
        flag_check_t check;
        acceptance_t acceptance;
        int          gap;
        int          delay;

        cycle++;
        if (cycle > WATCHDOG) begin
            fail("watchdog");
            $display("BENCH FAIL");
            $finish;
        end

        // Stage-0 register against the previous edge's expectation
        if (expect_known) begin
            if (tok_valid !== expect_valid) begin
                fail($sformatf("tok_valid %b, expected %b", tok_valid, expect_valid));
            end else if (expect_valid) begin
                if (tok_pad !== expect_token.pad
                 || int'(tok_x) != expect_token.x
                 || int'(tok_y) != expect_token.y) begin
                    fail($sformatf("token (%0d, %0d, pad %b), expected (%0d, %0d, pad %b)",
                                   tok_x, tok_y, tok_pad, expect_token.x, expect_token.y, expect_token.pad));
                end else if (!expect_token.pad && tok_data !== expect_token.data) begin
                    fail($sformatf("token (%0d, %0d) data %h, expected %h",
                                   expect_token.x, expect_token.y, tok_data, expect_token.data));
                end
            end
        end

        // Flags due after the eighth advancing edge
        while (flag_queue.size() > 0 && flag_queue[0].due == advance_count) begin
            check = flag_queue.pop_front();
            flags_compared++;
            if (chk_flag !== check.flag) begin
                fail($sformatf("flag of (%0d, %0d) is %b, expected %b", check.x, check.y, chk_flag, check.flag));
            end
        end

        // Ready rule: stripe beats still to come, buffer not full, no reset.
        // Issue rule: a slot, and a buffered beat unless padding is due.
        slot        = !reset && advance && model_active && !model_phase && token_index < tokens.size();
        ready_model = !reset && model_ready;
        if (flow_ready !== ready_model) begin
            fail($sformatf("flow_ready %b, expected %b (fill %0d)", flow_ready, ready_model, model_fill));
        end
        if (flow_ready === 1'b1 && (reset || !model_accepting || model_fill >= 2)) begin
            fail("flow_ready high in reset, outside the stripe's beats or with a full buffer");
        end
        accepted   = flow_valid && flow_ready;
        beat_issue = slot && !tokens[token_index].pad && model_fill > 0;
        issue      = beat_issue || (slot && tokens[token_index].pad);

        if (flow_ready && !advance) begin
            coverage[READY_IN_STALL]++;
        end
        if (accepted && !slot) begin
            coverage[ACCEPT_OUTSIDE_SLOT]++;
        end
        if (model_fill == 2) begin
            coverage[BUFFER_FULL]++;
        end
        if (beat_issue && model_fill == 2) begin
            coverage[ISSUE_FROM_FULL]++;
        end

        // Macro access only in advancing cycles
        if (|u_occlusion_check.sram_enable && !advance) begin
            fail("macro access in a stalled cycle");
        end
        if (!reset && |u_occlusion_check.sram_enable) begin
            if (u_occlusion_check.sram_write) begin
                write_count++;
            end else begin
                read_count++;
            end
        end

        if (!reset && !advance) begin
            coverage[STALL_CYCLE]++;
        end
        if (source_enabled && !flow_valid && source_index < beats.size()) begin
            coverage[VALID_GAP]++;
        end

        // Expectation for the stage-0 register after this edge
        expect_known = 1'b1;
        if (reset) begin
            expect_valid = 1'b0;
        end else if (advance) begin
            expect_valid = issue;
            if (issue) begin
                expect_token = tokens[token_index];
            end
        end

        // Model state
        if (!reset && advance) begin
            advance_count++;
        end

        // Acceptance into the buffer
        if (accepted) begin
            if (beats[source_index] !== flow_data) begin
                fail("source out of order");
            end
            acceptance.cycle    = cycle;
            acceptance.advances = advance_count;
            acceptance.pads     = pad_count;
            acceptance.empty    = model_fill == 0;
            acceptances.push_back(acceptance);
            if (source_index == beats.size() - 1) begin
                model_accepting = 1'b0;
                if (model_fill + 1 - int'(beat_issue) < 2) begin
                    coverage[LAST_BEAT_WITH_ROOM]++;
                end
            end
        end

        // A beat accepted into an empty buffer, with no stall and no padding
        // token before its issue, issues within two edges of its acceptance
        if (beat_issue) begin
            acceptance = acceptances.pop_front();
            delay      = cycle - acceptance.cycle;
            if (acceptance.empty
             && advance_count - acceptance.advances == longint'(delay)
             && pad_count == acceptance.pads) begin
                issue_delays++;
                if (delay > issue_delay_max) begin
                    issue_delay_max = delay;
                end
                if (delay > 2) begin
                    fail($sformatf("beat issued %0d edges after its acceptance", delay));
                end
            end
        end

        if (issue) begin
            if (tokens[token_index].pad) begin
                coverage[PAD_TOKEN]++;
                pad_count++;
            end
            if (tokens[token_index].checked) begin
                check.due  = advance_count + DEPTH;
                check.flag = tokens[token_index].flag;
                check.x    = tokens[token_index].x;
                check.y    = tokens[token_index].y;
                flag_queue.push_back(check);
            end
            token_index++;
            if (token_index == tokens.size()) begin
                model_active = 1'b0;
            end
        end

        model_fill = model_fill + int'(accepted) - int'(beat_issue);

        if (reset) begin
            model_active    = 1'b0;
            model_phase     = 1'b0;
            model_accepting = 1'b0;
            model_fill      = 0;
            flag_queue.delete();
            acceptances.delete();
        end else begin
            if (advance) begin
                model_phase = !model_phase;
            end
            if (stripe_start) begin
                model_active    = 1'b1;
                model_accepting = 1'b1;
                token_index     = 0;
            end
        end
        model_ready = !reset && model_accepting && model_fill < 2;

        // Flow source: hold an offered beat until it is taken
        if (accepted) begin
            source_index++;
        end
        if (flow_valid && !accepted && !reset && source_enabled) begin
            flow_valid <= 1'b1;
        end else if (source_enabled && source_index < beats.size()
                  && int'($urandom_range(99)) < valid_percent) begin
            flow_valid <= 1'b1;
            flow_data  <= beats[source_index];
        end else begin
            flow_valid <= 1'b0;
            flow_data  <= {$urandom, $urandom, $urandom};
        end

        // Advance with random stalls and stall bursts
        if (stall_burst > 0) begin
            stall_burst = stall_burst - 1;
            advance <= 1'b0;
        end else if (int'($urandom_range(99)) >= advance_percent) begin
            advance <= 1'b0;
            if ($urandom_range(19) == 0) begin
                gap         = random_range(2, 12);
                stall_burst = gap;
            end
        end else begin
            advance <= 1'b1;
        end
    end

    // -------------------------------------------------------------------------
    // flow_ready probe
    // -------------------------------------------------------------------------

    // flow_ready is a register output, so inverting advance and flow_valid
    // between edges must leave it unchanged
    int probes = 0;

    always @(negedge clk) begin
        logic ready_before;
        ready_before  = flow_ready;
        advance_probe = 1'b1;
        valid_probe   = 1'b1;
        #0.1;
        if (flow_ready !== ready_before) begin
            fail("flow_ready follows advance or flow_valid within a cycle");
        end
        probes++;
        advance_probe = 1'b0;
        valid_probe   = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Scenarios
    // -------------------------------------------------------------------------

    // Threshold settings, random unless given
    int alpha_setting = -1;
    int beta_setting  = -1;

    task automatic start_stripe(input int stripe_width, input int stripe_height);
        width  = stripe_width;
        height = stripe_height;
        case ($urandom_range(4))
            0:       alpha = 3;
            1:       alpha = 0;
            2:       alpha = 255;
            default: alpha = random_range(0, 255);
        endcase
        case ($urandom_range(4))
            0:       beta = 128;
            1:       beta = 0;
            2:       beta = 65535;
            default: beta = random_range(0, 65535);
        endcase
        if (alpha_setting >= 0) begin
            alpha = alpha_setting;
        end
        if (beta_setting >= 0) begin
            beta = beta_setting;
        end

        generate_fields();
        build_stripe();

        if (width == 1) coverage[STRIPE_WIDTH_1]++;
        if (width == 4) coverage[STRIPE_WIDTH_4]++;
        if (width == 5) coverage[STRIPE_WIDTH_5]++;
        if (width == 256) coverage[STRIPE_WIDTH_256]++;
        if (height <= 2) coverage[STRIPE_SHORT]++;

        // The source may offer the first beat before the stripe starts
        source_index   = 0;
        source_enabled = 1'b1;

        // Sequence inputs change at the falling edge. A clock gate's latch
        // closes at the rising edge, so in simulation an input that changes
        // on that edge is taken by the plain flops but not by the gated ones.
        @(negedge clk);
        stripe_start  <= 1'b1;
        cfg_width_m1  <= 8'(width - 1);
        cfg_height_m1 <= 12'(height - 1);
        cfg_alpha     <= 8'(alpha);
        cfg_beta      <= 16'(beta);
        @(negedge clk);
        stripe_start  <= 1'b0;
    endtask

    task automatic finish_stripe();
        while (token_index < tokens.size() || model_active || flag_queue.size() > 0) begin
            @(posedge clk);
        end
        repeat (12) @(posedge clk);
        source_enabled = 1'b0;
    endtask

    task automatic run_stripe(input int stripe_width, input int stripe_height);
        int reads_start;
        int writes_start;
        reads_start  = read_count;
        writes_start = write_count;
        start_stripe(stripe_width, stripe_height);
        finish_stripe();
        if (read_count - reads_start != expected_reads) begin
            fail($sformatf("%0d macro reads in a %0dx%0d stripe, expected %0d",
                           read_count - reads_start, width, height, expected_reads));
        end
        if (write_count - writes_start != expected_writes) begin
            fail($sformatf("%0d macro writes in a %0dx%0d stripe, expected %0d",
                           write_count - writes_start, width, height, expected_writes));
        end
        $display("stripe %0dx%0d alpha %0d beta %0d: %0d tokens, %0d reads, %0d writes, %0d errors",
                 width, height, alpha, beta, tokens.size(), expected_reads, expected_writes, errors);
        repeat (random_range(0, 6)) @(posedge clk);
    endtask

    // Reset in the middle of a stripe, then a stripe that starts in the
    // first cycle after the reset
    task automatic reset_in_stripe();
        start_stripe(9, 12);
        repeat (random_range(150, 400)) @(posedge clk);

        // Reset while the port is ready, so that its first cycle is checked.
        // It rises after the probe window of the falling edge. The source
        // drops the aborted stripe.
        @(negedge clk);
        while (flow_ready !== 1'b1) begin
            @(negedge clk);
        end
        #0.2;
        reset <= 1'b1;
        source_enabled = 1'b0;
        coverage[RESET_IN_STRIPE]++;
        repeat (8) @(negedge clk);
        reset <= 1'b0;
        run_stripe(6, 10);
    endtask

    // -------------------------------------------------------------------------
    // Test sequence
    // -------------------------------------------------------------------------

    int        seed = 1;
    category_t name;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));

        reset <= 1'b1;
        repeat (10) @(negedge clk);
        reset <= 1'b0;
        repeat (3) @(posedge clk);

        // Steady source and sink
        valid_percent   = 100;
        advance_percent = 100;
        run_stripe(5, 3);
        run_stripe(1, 9);

        // Random valid gaps and advance stalls
        valid_percent   = 70;
        advance_percent = 80;
        run_stripe(4, 20);
        run_stripe(1, 30);
        run_stripe(5, 16);
        run_stripe(4, 1);
        run_stripe(7, 2);
        run_stripe(256, 3);
        run_stripe(13, 25);

        // Zero threshold: a zero round-trip error is not occluded
        alpha_setting = 0;
        beta_setting  = 0;
        run_stripe(12, 14);

        // Largest threshold
        alpha_setting = 255;
        beta_setting  = 65535;
        run_stripe(10, 12);
        alpha_setting = -1;
        beta_setting  = -1;

        // Heavy stalls
        valid_percent   = 45;
        advance_percent = 55;
        run_stripe(8, 17);
        run_stripe(1, 3);
        run_stripe(random_range(2, 30), random_range(1, 24));

        // Slow source, so the buffer seldom fills
        valid_percent   = 25;
        advance_percent = 95;
        run_stripe(6, 5);
        run_stripe(1, 4);
        run_stripe(random_range(2, 12), random_range(1, 6));

        // Full width, source always valid
        valid_percent   = 100;
        advance_percent = 90;
        run_stripe(256, 9);

        valid_percent   = 80;
        advance_percent = 75;
        reset_in_stripe();

        for (int stripe = 0; stripe < 4; stripe++) begin
            run_stripe(random_range(1, 40), random_range(1, 30));
        end

        // Directed cases must all have occurred
        for (int category = 0; category < CATEGORIES; category++) begin
            name = category_t'(category);
            $display("coverage %-22s %0d", name.name(), coverage[category]);
            if (coverage[category] == 0) begin
                fail($sformatf("case %s never occurred", name.name()));
            end
        end

        $display("%0d flags compared", flags_compared);
        $display("%0d beats issued unstalled from an empty buffer, at most %0d edges after acceptance",
                 issue_delays, issue_delay_max);
        $display("%0d flow_ready probes", probes);
        if (issue_delays == 0 || probes == 0) begin
            fail("issue delay or flow_ready probe never checked");
        end
        if (flags_compared == 0) begin
            fail("no flag was compared");
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
