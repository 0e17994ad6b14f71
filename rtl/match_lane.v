module match_lane (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         shadow_load,
    input  wire [255:0] shadow_data,
    input  wire         active_load,
    input  wire [255:0] broadcast_complement,
    input  wire         count_enable,
    input  wire         update,
    input  wire         first,
    input  wire [7:0]   index,
    output reg  [8:0]   best,
    output reg  [8:0]   second,
    output reg  [7:0]   best_index
);

    // descriptor of the next pass and of this one. The active register holds
    // the complement, so that it loads from the shadow's inverted flop output
    // without an inverter per bit.
    wire shadow_clock;
    wire active_clock;
    reg  [255:0] shadow;
    reg  [255:0] active_complement;

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_load),
        .test_enable (test_enable),
        .gated_clk   (shadow_clock)
    );

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (active_load),
        .test_enable (test_enable),
        .gated_clk   (active_clock)
    );

    always @(posedge shadow_clock) begin
        shadow <= shadow_data;
    end

    always @(posedge active_clock) begin
        active_complement <= ~shadow;
    end

    // group counts of the differing bits
    wire         count_clock;
    wire [255:0] difference;
    reg  [5:0]   group_sum [0:7];
    reg  [5:0]   group_count [0:7];
    integer      group;
    integer      bit_index;
    integer      load_group;
    integer      term;

    // both registers hold complements, which leave their XOR unchanged
    assign difference = active_complement ^ broadcast_complement;

    always @(*) begin
        for (group = 0; group < 8; group = group + 1) begin
            group_sum[group] = 6'd0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                group_sum[group] = group_sum[group] + {5'd0, difference[32 * group + bit_index]};
            end
        end
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (test_enable),
        .gated_clk   (count_clock)
    );

    always @(posedge count_clock) begin
        for (load_group = 0; load_group < 8; load_group = load_group + 1) begin
            group_count[load_group] <= group_sum[load_group];
        end
    end

    // distance
    reg [8:0] distance_sum;
    reg [8:0] distance;

    always @(*) begin
        distance_sum = 9'd0;
        for (term = 0; term < 8; term = term + 1) begin
            distance_sum = distance_sum + {3'd0, group_count[term]};
        end
    end

    always @(posedge clk) begin
        distance <= distance_sum;
    end

    // best and second-best loop
    wire       loop_clock;
    wire       closer;
    wire       runner_up;

    assign closer = first | (distance < best);
    assign runner_up = distance < second;

    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (test_enable),
        .gated_clk   (loop_clock)
    );

    always @(posedge loop_clock) begin
        if (closer) begin
            best <= distance;
            best_index <= index;
        end
        if (first) begin
            second <= 9'd511;
        end else if (closer) begin
            second <= best;
        end else if (runner_up) begin
            second <= distance;
        end
    end

endmodule
