// Scoring pipeline: FAST and Harris in one fixed-latency pipeline
// (doc/spec.rst, Border, Score code, Latency; doc/units.rst, score_pipe).
//
// Edge 0 loads a column into the window (window_valid is then high). Stage N
// registers load at edge N, and stage LATENCY is this module's output
// register, so score_valid rises exactly LATENCY cycles after window_valid,
// whether or not other windows follow. Each stage carries a valid bit
// (stageN_valid, reset); the data banks of stage N load on a gated clock whose
// enable is the valid entering stage N, so nothing moves unless a window does.
//
//   stage 1  FAST test; Harris differences, products, column sums (carry-save)
//   stage 2  Harris 3x3 sums, >> 5, sxx + syy
//   stage 3  Harris R as a carry-save pair; least R for score_threshold
//   stage 4  final adder, score code, score rule -> score (output register)
//
// The score is the code when the centre lies inside the border
// (window_inside), the FAST test passes and the code is at least
// score_threshold; otherwise 0.

module score_pipe #(
    parameter integer LATENCY = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         window_valid,
    input  wire [391:0] window_pixels,
    input  wire [11:0]  window_x,
    input  wire [11:0]  window_y,
    input  wire         window_inside,
    input  wire [7:0]   fast_threshold,
    input  wire [7:0]   score_threshold,
    output wire         score_valid,
    output wire [7:0]   score,
    output wire [11:0]  score_x,
    output wire [11:0]  score_y
);

    localparam integer STAGES = 4;

    generate
        if (LATENCY != STAGES) begin : latency_check
            // the staging below has STAGES register stages: LATENCY must match
            score_pipe_latency_must_be_4 u_latency_mismatch ();
        end
    endgenerate

    // ------------------------------------------------------------------
    // valid bits and stage clock gates

    reg stage1_valid, stage2_valid, stage3_valid, stage4_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= window_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    assign score_valid = stage4_valid;

    wire stage1_clock, stage2_clock, stage3_clock, stage4_clock;

    clock_gate u_stage1_gate (.clk(clk), .enable(window_valid), .test_enable(test_enable), .gated_clk(stage1_clock));
    clock_gate u_stage2_gate (.clk(clk), .enable(stage1_valid), .test_enable(test_enable), .gated_clk(stage2_clock));
    clock_gate u_stage3_gate (.clk(clk), .enable(stage2_valid), .test_enable(test_enable), .gated_clk(stage3_clock));
    clock_gate u_stage4_gate (.clk(clk), .enable(stage3_valid), .test_enable(test_enable), .gated_clk(stage4_clock));

    // ------------------------------------------------------------------
    // FAST (stage 1 logic) and Harris (stages 1 to 4)

    wire fast_pass;

    fast_test u_fast_test (
        .window_pixels  (window_pixels),
        .fast_threshold (fast_threshold),
        .pass           (fast_pass)
    );

    wire [7:0] harris_code;
    wire       harris_above_threshold;

    harris u_harris (
        .stage1_clock    (stage1_clock),
        .stage2_clock    (stage2_clock),
        .stage3_clock    (stage3_clock),
        .window_pixels   (window_pixels),
        .score_threshold (score_threshold),
        .code            (harris_code),
        .above_threshold (harris_above_threshold)
    );

    // ------------------------------------------------------------------
    // centre position and the FAST and border terms of the score rule

    reg        stage1_keep, stage2_keep, stage3_keep;
    reg [11:0] stage1_x, stage2_x, stage3_x;
    reg [11:0] stage1_y, stage2_y, stage3_y;

    always @(posedge stage1_clock) begin
        stage1_keep <= fast_pass & window_inside;
        stage1_x    <= window_x;
        stage1_y    <= window_y;
    end

    always @(posedge stage2_clock) begin
        stage2_keep <= stage1_keep;
        stage2_x    <= stage1_x;
        stage2_y    <= stage1_y;
    end

    always @(posedge stage3_clock) begin
        stage3_keep <= stage2_keep;
        stage3_x    <= stage2_x;
        stage3_y    <= stage2_y;
    end

    // stage 4: the output register
    reg [7:0]  stage4_score;
    reg [11:0] stage4_x, stage4_y;

    always @(posedge stage4_clock) begin
        stage4_score <= (stage3_keep & harris_above_threshold) ? harris_code : 8'd0;
        stage4_x     <= stage3_x;
        stage4_y     <= stage3_y;
    end

    assign score   = stage4_score;
    assign score_x = stage4_x;
    assign score_y = stage4_y;

    // ------------------------------------------------------------------
    // checks (simulation only)

`ifndef SYNTHESIS
    // a valid window gives score_valid exactly LATENCY cycles later, and
    // score_valid never rises otherwise
    reg [LATENCY-1:0] check_window_history;
    reg               check_reset_seen;

    initial check_reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_window_history <= {LATENCY{1'b0}};
            check_reset_seen     <= 1'b1;
        end else begin
            check_window_history <= {check_window_history[LATENCY-2:0], window_valid};
            if (check_reset_seen && (check_window_history[LATENCY-1] !== score_valid))
                $error("score_pipe: score_valid is %b, but window_valid was %b %0d cycles before",
                       score_valid, check_window_history[LATENCY-1], LATENCY);
        end
    end
`endif

endmodule
