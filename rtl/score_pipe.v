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

    // stage valids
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

    // stage clock gates
    wire stage1_clock;
    wire stage2_clock;
    wire stage3_clock;
    wire stage4_clock;

    clock_gate u_stage1_gate (.clk(clk), .enable(window_valid), .test_enable(test_enable), .gated_clk(stage1_clock));
    clock_gate u_stage2_gate (.clk(clk), .enable(stage1_valid), .test_enable(test_enable), .gated_clk(stage2_clock));
    clock_gate u_stage3_gate (.clk(clk), .enable(stage2_valid), .test_enable(test_enable), .gated_clk(stage3_clock));
    clock_gate u_stage4_gate (.clk(clk), .enable(stage3_valid), .test_enable(test_enable), .gated_clk(stage4_clock));

    // segment test
    wire fast_pass;

    fast_test u_fast_test (
        .window_pixels  (window_pixels),
        .fast_threshold (fast_threshold),
        .pass           (fast_pass)
    );

    // corner response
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

    // centre and border terms
    reg        stage1_keep, stage2_keep, stage3_keep;
    reg [11:0] stage1_x, stage2_x, stage3_x;
    reg [11:0] stage1_y, stage2_y, stage3_y;

    always @(posedge stage1_clock) begin
        stage1_keep <= fast_pass & window_inside;
        stage1_x    <= window_x;
    end

    always @(posedge stage2_clock) begin
        stage2_keep <= stage1_keep;
        stage2_x    <= stage1_x;
    end

    always @(posedge stage3_clock) begin
        stage3_keep <= stage2_keep;
        stage3_x    <= stage2_x;
    end

    // output register
    reg [7:0]  stage4_score;
    reg [11:0] stage4_x, stage4_y;

    always @(posedge stage4_clock) begin
        stage4_score <= (stage3_keep & harris_above_threshold) ? harris_code : 8'd0;
        stage4_x     <= stage3_x;
    end

    // row numbers, each clocked only when it changes
    wire stage1_y_clock;
    wire stage2_y_clock;
    wire stage3_y_clock;
    wire stage4_y_clock;

    clock_gate u_stage1_y_gate (.clk(clk), .enable(window_valid & (window_y != stage1_y)), .test_enable(test_enable), .gated_clk(stage1_y_clock));
    clock_gate u_stage2_y_gate (.clk(clk), .enable(stage1_valid & (stage1_y != stage2_y)), .test_enable(test_enable), .gated_clk(stage2_y_clock));
    clock_gate u_stage3_y_gate (.clk(clk), .enable(stage2_valid & (stage2_y != stage3_y)), .test_enable(test_enable), .gated_clk(stage3_y_clock));
    clock_gate u_stage4_y_gate (.clk(clk), .enable(stage3_valid & (stage3_y != stage4_y)), .test_enable(test_enable), .gated_clk(stage4_y_clock));

    always @(posedge stage1_y_clock) stage1_y <= window_y;
    always @(posedge stage2_y_clock) stage2_y <= stage1_y;
    always @(posedge stage3_y_clock) stage3_y <= stage2_y;
    always @(posedge stage4_y_clock) stage4_y <= stage3_y;

    assign score   = stage4_score;
    assign score_x = stage4_x;
    assign score_y = stage4_y;

    // latency check
    // the window history feeds only the assertions, so synthesis removes it
    reg [LATENCY-1:0] window_history;

    always @(posedge clk) begin
        if (!rst_n) window_history <= {LATENCY{1'b0}};
        else        window_history <= {window_history[LATENCY-2:0], window_valid};
    end

    always @(posedge clk) begin
        assert (LATENCY == STAGES);
        if (rst_n) assert (score_valid == window_history[LATENCY-1]);
    end

endmodule
