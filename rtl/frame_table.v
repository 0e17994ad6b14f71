module frame_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    output wire        slot_available,
    output wire [1:0]  slot_tag,

    input  wire        alloc,
    input  wire [1:0]  alloc_tag,
    input  wire [31:0] alloc_base,
    input  wire [15:0] alloc_stride,
    input  wire [3:0]  alloc_ratio,
    input  wire [7:0]  alloc_flags,

    input  wire        flag_set_a,
    input  wire [1:0]  flag_tag_a,
    input  wire [7:0]  flag_bits_a,
    input  wire        flag_set_b,
    input  wire [1:0]  flag_tag_b,
    input  wire [7:0]  flag_bits_b,
    input  wire        flag_set_c,
    input  wire [1:0]  flag_tag_c,
    input  wire [7:0]  flag_bits_c,

    input  wire [1:0]  fetch_tag,
    output wire [31:0] fetch_base,
    output wire [15:0] fetch_stride,

    input  wire [1:0]  match_tag,
    output wire [3:0]  match_ratio,
    output wire [7:0]  match_flags,
    output wire [7:0]  match_number,

    input  wire        release_slot,
    input  wire [1:0]  release_tag,

    output wire        busy
);

    reg  [3:0]  in_use;
    reg  [7:0]  frame_count;

    // base and stride are multiples of 64, so their low six bits are not stored
    wire [25:0] slot_base   [0:3];
    wire [9:0]  slot_stride [0:3];
    wire [3:0]  slot_ratio  [0:3];
    wire [7:0]  slot_number [0:3];
    wire [5:0]  slot_flags  [0:3];

    wire [3:0]  alloc_select;
    wire [3:0]  release_select;
    wire [3:0]  slot_clock;

    genvar s;

    // lowest free slot
    assign slot_available = ~&in_use;
    assign slot_tag = ~in_use[0] ? 2'd0 :
                      ~in_use[1] ? 2'd1 :
                      ~in_use[2] ? 2'd2 :
                                   2'd3;

    assign alloc_select   = {4{alloc}} & (4'b0001 << alloc_tag);
    assign release_select = {4{release_slot}} & (4'b0001 << release_tag);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_use <= 4'd0;
            frame_count <= 8'd0;
        end else begin
            in_use <= (in_use | alloc_select) & ~release_select;
            if (alloc) begin
                frame_count <= frame_count + 8'd1;
            end
        end
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : slot

            reg  [25:0] base;
            reg  [9:0]  stride;
            reg  [3:0]  ratio;
            reg  [7:0]  number;
            reg  [5:0]  flags;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (alloc_select[s]),
                .test_enable (test_enable),
                .gated_clk   (slot_clock[s])
            );

            always @(posedge slot_clock[s]) begin
                base   <= alloc_base[31:6];
                stride <= alloc_stride[15:6];
                ratio  <= alloc_ratio;
                number <= frame_count;
            end

            // flags of a slot are written at allocation and only gain bits after it
            always @(posedge clk) begin
                if (alloc_select[s]) begin
                    flags <= alloc_flags[5:0];
                end else begin
                    flags <= flags
                                   | ({6{flag_set_a && flag_tag_a == s}} & flag_bits_a[5:0])
                                   | ({6{flag_set_b && flag_tag_b == s}} & flag_bits_b[5:0])
                                   | ({6{flag_set_c && flag_tag_c == s}} & flag_bits_c[5:0]);
                end
            end

            assign slot_base[s]   = base;
            assign slot_stride[s] = stride;
            assign slot_ratio[s]  = ratio;
            assign slot_number[s] = number;
            assign slot_flags[s]  = flags;

        end
    endgenerate

    // lookups
    assign fetch_base   = {slot_base[fetch_tag], 6'd0};
    assign fetch_stride = {slot_stride[fetch_tag], 6'd0};
    assign match_ratio  = slot_ratio[match_tag];
    assign match_flags  = {2'b00, slot_flags[match_tag]};
    assign match_number = slot_number[match_tag];

    assign busy = |in_use;

    // allocation and release rules
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(alloc && in_use[alloc_tag]));
            assert (!(release_slot && !in_use[release_tag]));
            assert (!(alloc && release_slot && alloc_tag == release_tag));
            assert (!(flag_set_a && !in_use[flag_tag_a]));
            assert (!(flag_set_b && !in_use[flag_tag_b]));
            assert (!(flag_set_c && !in_use[flag_tag_c]));
            assert (!(alloc && alloc_base[5:0] != 6'd0));
            assert (!(alloc && alloc_stride[5:0] != 6'd0));
            assert (!(alloc && alloc_flags[7:6] != 2'd0));
            assert (!(flag_set_a && flag_bits_a[7:6] != 2'd0));
            assert (!(flag_set_b && flag_bits_b[7:6] != 2'd0));
            assert (!(flag_set_c && flag_bits_c[7:6] != 2'd0));
        end
    end

endmodule
