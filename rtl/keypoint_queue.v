module keypoint_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        push_valid,
    output wire        push_ready,
    input  wire        push_end,
    input  wire [11:0] push_x,
    input  wire [11:0] push_y,
    input  wire [1:0]  push_tag,

    output wire        kp_valid,
    input  wire        kp_ready,
    output wire        kp_end,
    output wire [11:0] kp_x,
    output wire [11:0] kp_y,
    output wire [1:0]  kp_tag,

    output wire        busy
);

    localparam DEPTH = 32;

    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;
    reg  [5:0]  count;
    reg         full;
    reg         filled;

    wire [26:0] entry [0:DEPTH-1];

    wire        push;
    wire        pop;
    wire [5:0]  count_next;
    wire [DEPTH-1:0] entry_clock;

    genvar e;

    assign push = push_valid & ~full;
    assign pop  = filled & kp_ready;

    assign count_next = count + {5'd0, push} - {5'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            count <= 6'd0;
            full <= 1'b0;
            filled <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 5'd1;
            end
            count <= count_next;
            full <= count_next == DEPTH;
            filled <= count_next != 6'd0;
        end
    end

    // storage, one gated register per entry
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : storage

            reg  [26:0] data;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (push && write_pointer == e),
                .test_enable (test_enable),
                .gated_clk   (entry_clock[e])
            );

            always @(posedge entry_clock[e]) begin
                data <= {push_end, push_tag, push_y, push_x};
            end

            assign entry[e] = data;

        end
    endgenerate

    assign push_ready = ~full;
    assign kp_valid   = filled;
    assign kp_x       = entry[read_pointer][11:0];
    assign kp_y       = entry[read_pointer][23:12];
    assign kp_tag     = entry[read_pointer][25:24];
    assign kp_end     = entry[read_pointer][26];

    assign busy = filled;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push_valid && push_ready && full));
            assert (count <= DEPTH);
            assert (filled == (count != 6'd0));
        end
    end

endmodule
