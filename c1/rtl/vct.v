// Vector-consistency tracker
module vct #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         candidate_valid,
    output wire         candidate_ready,
    input  wire [289:0] candidate_data,

    input  wire         track_read_valid,
    output wire         track_read_ready,
    input  wire [63:0]  track_read_data,

    output wire         track_write_valid,
    input  wire         track_write_ready,
    output wire [63:0]  track_write_data,

    output wire         vector_valid,
    input  wire         vector_ready,
    output wire [31:0]  vector_data,

    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    localparam PAIRS          = LANES / 2;
    localparam LANDING_DEPTH  = 16;
    localparam VECTOR_ENTRIES = 16;

    // Resets
    wire reset;
    wire apb_reset;

    vct_reset_synchronizer u_core_reset_synchronizer (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (reset)
    );

    vct_reset_synchronizer u_apb_reset_synchronizer (
        .clk        (pclk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset_out  (apb_reset)
    );

    // Register handshake between the clocks
    wire        request_toggle;
    wire [1:0]  request_kind;
    wire [31:0] request_data;
    wire        acknowledge_toggle;
    wire [31:0] acknowledge_data;

    wire        sync_error_event;
    wire        drop_event;
    wire        vector_sent_event;
    wire        frozen_event;
    wire        pending_config_valid;
    wire [7:0]  pending_width_minus_one;
    wire [10:0] pending_height_minus_one;
    wire        pending_freeze_off;
    wire        config_loaded;

    vct_apb_registers u_apb_registers (
        .pclk               (pclk),
        .apb_reset          (apb_reset),
        .scan_en            (scan_en),
        .core_reset_async   (reset),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request_toggle     (request_toggle),
        .request_kind       (request_kind),
        .request_data       (request_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data)
    );

    vct_status_registers u_status_registers (
        .clk                      (clk),
        .core_reset               (reset),
        .apb_reset_async          (apb_reset),
        .request_toggle           (request_toggle),
        .request_kind             (request_kind),
        .request_data             (request_data),
        .acknowledge_toggle       (acknowledge_toggle),
        .acknowledge_data         (acknowledge_data),
        .sync_error_event         (sync_error_event),
        .drop_event               (drop_event),
        .vector_sent_event        (vector_sent_event),
        .frozen_event             (frozen_event),
        .pending_config_valid     (pending_config_valid),
        .pending_width_minus_one  (pending_width_minus_one),
        .pending_height_minus_one (pending_height_minus_one),
        .pending_freeze_off       (pending_freeze_off),
        .config_loaded            (config_loaded)
    );

    // Admission and the active configuration
    wire [7:0]  width_minus_one;
    wire [10:0] height_minus_one;
    wire        freeze_off;
    wire        ports_open;
    wire        head_valid;
    wire        head_frame_start;
    wire        head_row_start;
    wire        take;
    wire        fill_enable;
    wire        stripe_end;
    wire        record_offered;
    wire        row_filled;
    wire        fill_complete;
    wire        read_band_empty;
    wire        read_enable;
    wire [7:0]  read_column;
    wire [1:0]  read_row_low;
    wire        read_top_enable;
    wire        read_bottom_enable;
    wire        read_row_done;
    wire        window_shift;
    wire        window_column_first;
    wire        window_column_last;
    wire        window_row_first;
    wire        window_row_last;
    wire        landing_credit_return;
    wire        vector_credit_return;
    wire        evaluation_busy;
    wire        landing_queue_empty;
    wire        write_band_idle;

    wire                 e0_valid;
    wire                 e0_pass;
    wire [289:0]         e0_candidates;
    wire [PAIRS*9*28-1:0] e0_tracks;
    wire [63:0]          e0_own_track;
    wire [10:0]          e0_row;
    wire [7:0]           e0_column;
    wire                 e0_row_last;
    wire                 e0_stripe_last;

    wire        landing_valid;
    wire        landing_drop;
    wire [10:0] landing_row;
    wire [7:0]  landing_column;
    wire [63:0] landing_record;
    wire [10:0] landing_source_row;
    wire        landing_row_last;
    wire        landing_stripe_last;

    vct_admission #(
        .LANES           (LANES),
        .LANDING_CREDITS (LANDING_DEPTH),
        .VECTOR_CREDITS  (VECTOR_ENTRIES)
    ) u_admission (
        .clk                      (clk),
        .reset                    (reset),
        .pending_config_valid     (pending_config_valid),
        .pending_width_minus_one  (pending_width_minus_one),
        .pending_height_minus_one (pending_height_minus_one),
        .pending_freeze_off       (pending_freeze_off),
        .config_loaded            (config_loaded),
        .width_minus_one          (width_minus_one),
        .height_minus_one         (height_minus_one),
        .freeze_off               (freeze_off),
        .ports_open               (ports_open),
        .head_valid               (head_valid),
        .head_frame_start         (head_frame_start),
        .head_row_start           (head_row_start),
        .take                     (take),
        .fill_enable              (fill_enable),
        .stripe_end               (stripe_end),
        .record_offered           (record_offered),
        .row_filled               (row_filled),
        .fill_complete            (fill_complete),
        .read_band_empty          (read_band_empty),
        .read_enable              (read_enable),
        .read_column              (read_column),
        .read_row_low             (read_row_low),
        .read_top_enable          (read_top_enable),
        .read_bottom_enable       (read_bottom_enable),
        .read_row_done            (read_row_done),
        .window_shift             (window_shift),
        .window_column_first      (window_column_first),
        .window_column_last       (window_column_last),
        .window_row_first         (window_row_first),
        .window_row_last          (window_row_last),
        .landing_credit_return    (landing_credit_return),
        .vector_credit_return     (vector_credit_return),
        .evaluation_busy          (evaluation_busy),
        .landing_valid            (landing_valid),
        .landing_queue_empty      (landing_queue_empty),
        .write_band_idle          (write_band_idle),
        .e0_valid                 (e0_valid),
        .e0_pass                  (e0_pass),
        .e0_row                   (e0_row),
        .e0_column                (e0_column),
        .e0_row_last              (e0_row_last),
        .e0_stripe_last           (e0_stripe_last),
        .sync_error_event         (sync_error_event)
    );

    // West candidate port
    wire stage1_track_reset;

    vct_candidate_input u_candidate_input (
        .clk                (clk),
        .reset              (reset),
        .ports_open         (ports_open),
        .candidate_valid    (candidate_valid),
        .candidate_ready    (candidate_ready),
        .candidate_data     (candidate_data),
        .head_valid         (head_valid),
        .head_frame_start   (head_frame_start),
        .head_row_start     (head_row_start),
        .take               (take),
        .stage1_track_reset (stage1_track_reset),
        .e0_candidates      (e0_candidates)
    );

    // Read band and window
    wire [27:0] window_top;
    wire [63:0] window_middle;
    wire [27:0] window_bottom;

    vct_read_band u_read_band (
        .clk                (clk),
        .test_mode          (test_mode),
        .reset              (reset),
        .width_minus_one    (width_minus_one),
        .height_minus_one   (height_minus_one),
        .fill_enable        (fill_enable),
        .stripe_end         (stripe_end),
        .track_read_valid   (track_read_valid),
        .track_read_ready   (track_read_ready),
        .track_read_data    (track_read_data),
        .record_offered     (record_offered),
        .row_filled         (row_filled),
        .fill_complete      (fill_complete),
        .empty              (read_band_empty),
        .read_enable        (read_enable),
        .read_column        (read_column),
        .read_row_low       (read_row_low),
        .read_top_enable    (read_top_enable),
        .read_bottom_enable (read_bottom_enable),
        .read_row_done      (read_row_done),
        .window_top         (window_top),
        .window_middle      (window_middle),
        .window_bottom      (window_bottom)
    );

    vct_window #(
        .LANES (LANES)
    ) u_window (
        .clk           (clk),
        .scan_en       (scan_en),
        .shift         (window_shift),
        .column_first  (window_column_first),
        .column_last   (window_column_last),
        .row_first     (window_row_first),
        .row_last      (window_row_last),
        .track_reset   (stage1_track_reset),
        .window_top    (window_top),
        .window_middle (window_middle),
        .window_bottom (window_bottom),
        .e0_tracks     (e0_tracks),
        .e0_own_track  (e0_own_track)
    );

    // Lanes, winner select and track update
    wire        vector_out_valid;
    wire [31:0] vector_out_data;

    vct_evaluation #(
        .LANES (LANES)
    ) u_evaluation (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .width_minus_one     (width_minus_one),
        .height_minus_one    (height_minus_one),
        .freeze_off          (freeze_off),
        .e0_valid            (e0_valid),
        .e0_pass             (e0_pass),
        .e0_candidates       (e0_candidates),
        .e0_tracks           (e0_tracks),
        .e0_own_track        (e0_own_track),
        .e0_row              (e0_row),
        .e0_column           (e0_column),
        .e0_row_last         (e0_row_last),
        .e0_stripe_last      (e0_stripe_last),
        .vector_out_valid    (vector_out_valid),
        .vector_out_data     (vector_out_data),
        .landing_valid       (landing_valid),
        .landing_drop        (landing_drop),
        .landing_row         (landing_row),
        .landing_column      (landing_column),
        .landing_record      (landing_record),
        .landing_source_row  (landing_source_row),
        .landing_row_last    (landing_row_last),
        .landing_stripe_last (landing_stripe_last),
        .frozen_event        (frozen_event),
        .drop_event          (drop_event),
        .busy                (evaluation_busy)
    );

    // Landing queue and write band
    wire        head_landing_valid;
    wire        head_drop;
    wire [10:0] head_row;
    wire [7:0]  head_column;
    wire [63:0] head_record;
    wire [10:0] head_source_row;
    wire        head_row_last;
    wire        head_stripe_last;
    wire        head_take;

    vct_landing_queue #(
        .DEPTH (LANDING_DEPTH)
    ) u_landing_queue (
        .clk                 (clk),
        .reset               (reset),
        .landing_valid       (landing_valid),
        .landing_drop        (landing_drop),
        .landing_row         (landing_row),
        .landing_column      (landing_column),
        .landing_record      (landing_record),
        .landing_source_row  (landing_source_row),
        .landing_row_last    (landing_row_last),
        .landing_stripe_last (landing_stripe_last),
        .head_valid          (head_landing_valid),
        .head_drop           (head_drop),
        .head_row            (head_row),
        .head_column         (head_column),
        .head_record         (head_record),
        .head_source_row     (head_source_row),
        .head_row_last       (head_row_last),
        .head_stripe_last    (head_stripe_last),
        .head_take           (head_take),
        .credit_return       (landing_credit_return),
        .empty               (landing_queue_empty)
    );

    vct_write_band u_write_band (
        .clk               (clk),
        .test_mode         (test_mode),
        .reset             (reset),
        .scan_en           (scan_en),
        .width_minus_one   (width_minus_one),
        .height_minus_one  (height_minus_one),
        .head_valid        (head_landing_valid),
        .head_drop         (head_drop),
        .head_row          (head_row),
        .head_column       (head_column),
        .head_record       (head_record),
        .head_source_row   (head_source_row),
        .head_row_last     (head_row_last),
        .head_stripe_last  (head_stripe_last),
        .head_take         (head_take),
        .track_write_valid (track_write_valid),
        .track_write_ready (track_write_ready),
        .track_write_data  (track_write_data),
        .idle              (write_band_idle)
    );

    // East vector port
    vct_vector_output u_vector_output (
        .clk               (clk),
        .reset             (reset),
        .vector_in_valid   (vector_out_valid),
        .vector_in_data    (vector_out_data),
        .vector_valid      (vector_valid),
        .vector_ready      (vector_ready),
        .vector_data       (vector_data),
        .credit_return     (vector_credit_return),
        .vector_sent_event (vector_sent_event)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
