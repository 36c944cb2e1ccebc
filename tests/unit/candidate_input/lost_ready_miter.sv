// Candidate side against the lost-ready mutant
module lost_ready_miter #(
    parameter int TEST_MODE   = 0,
    parameter int RESET_EDGES = 28,
    parameter int LEMMAS      = 1,
    parameter int FREEZE_OFF  = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         candidate_valid,
    input  logic [289:0] candidate_data,

    input  logic         request_toggle,
    input  logic [1:0]   request_kind,
    input  logic [31:0]  request_data,
    input  logic         apb_reset_async,
    input  logic         drop_event,
    input  logic         vector_sent_event,
    input  logic         frozen_event,

    input  logic         record_offered,
    input  logic         row_filled,
    input  logic         fill_complete,
    input  logic         read_band_empty,
    input  logic         landing_credit_return,
    input  logic         vector_credit_return,
    input  logic         evaluation_busy,
    input  logic         landing_valid,
    input  logic         landing_queue_empty,
    input  logic         write_band_idle
);

    // Core reset
    logic reset;

    vct_reset_synchronizer u_core_reset_synchronizer (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (reset)
    );

    // Share the status registers. Their one input from admission,
    // sync_error_event, is compared in every cycle, so one copy serves both.
    logic        acknowledge_toggle;
    logic [31:0] acknowledge_data;
    logic        pending_config_valid;
    logic [7:0]  pending_width_minus_one;
    logic [10:0] pending_height_minus_one;
    logic        pending_freeze_off;
    logic        config_loaded;

    // Connect the rest by name, so that pending_freeze_off joins only where the
    // registers have it. Without it, the net stays undriven and unread.
    vct_status_registers u_status_registers (
        .core_reset       (reset),
        .sync_error_event (original.sync_error_event),
        .*
    );

    // Admission and candidate input, once with the RTL and once with the mutant
    candidate_side #(.MUTANT(0), .FREEZE_OFF(FREEZE_OFF)) original (.*);
    candidate_side #(.MUTANT(1), .FREEZE_OFF(FREEZE_OFF)) mutant (.*);

    // Count the edges since power-up, up to four
    logic [2:0] power_up_edges = 3'd0;

    always_ff @(posedge clk)
        if (power_up_edges != 3'd4)
            power_up_edges <= power_up_edges + 3'd1;

    wire first = (power_up_edges == 3'd0);

    // Power up both copies in the same state
    always_comb begin
        if (first) begin
            assume (original.admission_state == mutant.admission_state);
            assume (original.input_control == mutant.input_control);
            assume (original.input_ready == mutant.input_ready);
            assume (original.entry0 == mutant.entry0);
            assume (original.entry1 == mutant.entry1);
        end
    end

    // Count the edges of each rst_n low run, up to the minimum
    logic [4:0] low_edges = 5'd0;

    always_ff @(posedge clk) begin
        if (rst_n)
            low_edges <= 5'd0;
        else if (low_edges != 5'(RESET_EDGES))
            low_edges <= low_edges + 5'd1;
    end

    // Power up in reset and hold every reset for the minimum
    always_comb begin
        assume (test_mode == TEST_MODE[0]);
        if (first)
            assume (!rst_n);
        if (low_edges != 5'd0 && low_edges != 5'(RESET_EDGES))
            assume (!rst_n);
    end

    // Mark the power-up release as the core sees it. The synchronizer powers
    // up in any state and can pulse the core reset for one edge before the
    // first rst_n sample arrives, so head_valid is compared from here on.
    logic [2:0] release_seen = 3'b000;

    always_ff @(posedge clk)
        release_seen <= {release_seen[1:0], release_seen[0] | rst_n};

    wire settled = release_seen[2];

    // Compare what leaves the candidate side in every cycle
    always_comb begin
        assert (original.candidate_ready == mutant.candidate_ready);
        assert (original.stage1_track_reset == mutant.stage1_track_reset);
        assert (original.e0_candidates == mutant.e0_candidates);
        assert (original.towards_core == mutant.towards_core);
    end

    // Compare the unit's outputs once settled
    always_comb begin
        if (settled) begin
            assert (original.head_valid == mutant.head_valid);
            if (original.head_valid)
                assert (original.head_flags == mutant.head_flags);
        end
    end

    // Lemmas on the reset history. In functional mode the synchronizer holds
    // the last three rst_n samples, so a core reset that starts while the
    // ports are open lasts a second edge. In test mode the reset is rst_n
    // itself, and open ports mean that the last edge saw no reset.
    wire [2:0] chain = u_core_reset_synchronizer.stage;

    always_comb begin
        if (LEMMAS != 0) begin
            if (first)
                assert (low_edges == 5'd0 && release_seen == 3'b000);
            if (TEST_MODE == 0) begin
                if (!chain[0])
                    assert (low_edges == 5'd0);
                if (!first && chain[0] && !chain[1])
                    assert (low_edges == 5'd1);
                if (!first && chain[1] && !chain[2])
                    assert (chain[0]);
                if (power_up_edges >= 3'd2 && chain[2] && original.ports_open)
                    assert (chain[1]);
            end else begin
                if (original.ports_open)
                    assert (low_edges == 5'd0);
            end
        end
    end

    // Lemmas on the copies: they differ only in ready during a reset and in
    // empty entries. They start at the fourth edge, once the power-up reset
    // has cleared what a pulse of the synchronizer may have let differ.
    always_comb begin
        if (LEMMAS != 0 && power_up_edges == 3'd4) begin
            assert (original.admission_state == mutant.admission_state);
            assert (original.input_control == mutant.input_control);
            if (original.input_ready != mutant.input_ready)
                assert (reset && !original.ports_open);
            if (original.entry_valid[1])
                assert (original.entry1 == mutant.entry1);
            if (original.entry_valid[0])
                assert (original.entry0 == mutant.entry0);
        end
    end

    // Follow a word taken, a core reset with a word waiting, and a word taken after it
    logic [1:0] phase = 2'd0;

    always_ff @(posedge clk) begin
        if (phase == 2'd0 && settled && original.take)
            phase <= 2'd1;
        else if (phase == 2'd1 && reset && original.head_valid)
            phase <= 2'd2;
        else if (phase == 2'd2 && !reset && original.take)
            phase <= 2'd3;
    end

    // Reach that traffic and a ready that differs under the assumptions
    always_comb begin
        cover (phase == 2'd2 && original.input_ready != mutant.input_ready);
        cover (phase == 2'd3);
    end

endmodule

// Admission and candidate input
module candidate_side #(
    parameter int MUTANT     = 0,
    parameter int FREEZE_OFF = 0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         candidate_valid,
    input  logic [289:0] candidate_data,
    input  logic         pending_config_valid,
    input  logic [7:0]   pending_width_minus_one,
    input  logic [10:0]  pending_height_minus_one,
    input  logic         pending_freeze_off,
    input  logic         config_loaded,
    input  logic         record_offered,
    input  logic         row_filled,
    input  logic         fill_complete,
    input  logic         read_band_empty,
    input  logic         landing_credit_return,
    input  logic         vector_credit_return,
    input  logic         evaluation_busy,
    input  logic         landing_valid,
    input  logic         landing_queue_empty,
    input  logic         write_band_idle
);

    logic [7:0]   width_minus_one;
    logic [10:0]  height_minus_one;
    logic         freeze_off;
    logic         ports_open;
    logic         head_valid;
    logic         head_frame_start;
    logic         head_row_start;
    logic         take;
    logic         fill_enable;
    logic         stripe_end;
    logic         read_enable;
    logic [7:0]   read_column;
    logic [1:0]   read_row_low;
    logic         read_top_enable;
    logic         read_bottom_enable;
    logic         read_row_done;
    logic         window_shift;
    logic         window_column_first;
    logic         window_column_last;
    logic         window_row_first;
    logic         window_row_last;
    logic         e0_valid;
    logic         e0_pass;
    logic [10:0]  e0_row;
    logic [7:0]   e0_column;
    logic         e0_row_last;
    logic         e0_stripe_last;
    logic         sync_error_event;
    logic         candidate_ready;
    logic         stage1_track_reset;
    logic [289:0] e0_candidates;

    vct_admission u_admission (.*);

    if (MUTANT) begin : unit
        vct_candidate_input_mutant u_candidate_input (.*);
    end else begin : unit
        vct_candidate_input u_candidate_input (.*);
    end

    // Take the freeze-off registers and output where the admission has them
    if (FREEZE_OFF) begin : freeze
        wire [1:0] state = {u_admission.pending_freeze, u_admission.freeze_off};
        wire       applied = freeze_off;
    end else begin : freeze
        wire [1:0] state = 2'b00;
        wire       applied = 1'b0;
    end

    // Outputs of admission that reach the rest of the block
    wire [64:0] towards_core = {freeze.applied, width_minus_one, height_minus_one, fill_enable,
                                stripe_end, read_enable, read_column, read_row_low, read_top_enable,
                                read_bottom_enable, read_row_done, window_shift,
                                window_column_first, window_column_last, window_row_first,
                                window_row_last, e0_valid, e0_pass, e0_row, e0_column,
                                e0_row_last, e0_stripe_last, sync_error_event};

    wire [1:0] head_flags = {head_frame_start, head_row_start};

    // Every register of admission
    wire [134:0] admission_state = {freeze.state, u_admission.width_minus_one,
                                    u_admission.height_minus_one, u_admission.ports_open,
                                    u_admission.window_shift,
                                    u_admission.window_column_first, u_admission.window_column_last,
                                    u_admission.window_row_first, u_admission.window_row_last,
                                    u_admission.e0_valid, u_admission.e0_pass, u_admission.e0_row,
                                    u_admission.e0_column, u_admission.e0_row_last,
                                    u_admission.e0_stripe_last, u_admission.sync_error_event,
                                    u_admission.stripe_state, u_admission.pending_width,
                                    u_admission.width_minus_two, u_admission.pending_height,
                                    u_admission.row, u_admission.column, u_admission.rows_available,
                                    u_admission.slot_done, u_admission.pass_pending,
                                    u_admission.landing_credits, u_admission.vector_credits,
                                    u_admission.i1_valid, u_admission.i1_pass, u_admission.i1_row,
                                    u_admission.i1_column};

    // Registers of the candidate input
    wire [585:0] input_control = {unit.u_candidate_input.entry_valid,
                                  unit.u_candidate_input.write_pointer,
                                  unit.u_candidate_input.read_pointer,
                                  unit.u_candidate_input.port_ready,
                                  unit.u_candidate_input.stage1,
                                  unit.u_candidate_input.stage1_loaded,
                                  unit.u_candidate_input.e0_candidates};

    wire         input_ready = unit.u_candidate_input.ready;
    wire [1:0]   entry_valid = unit.u_candidate_input.entry_valid;
    wire [289:0] entry0 = unit.u_candidate_input.entry0;
    wire [289:0] entry1 = unit.u_candidate_input.entry1;

endmodule
