// Video clock health monitor

`default_nettype none

module bvm_video_monitor (
    input  logic        clk_ref,
    input  logic        rst_ref,
    input  logic        clk_video,

    input  logic [15:0] video_rate,
    input  logic        pll_video_lock,
    input  logic        vid_lock,

    output logic        video_healthy,
    output logic [15:0] window_count
);

    localparam int WINDOW = 250;

    // Count clk_video edges

    // Reset the counter from the board reset, not the video-domain reset, because the
    // video domain is held in reset until this count looks right.
    logic        rst_count;
    logic [15:0] edge_count, edge_gray;

    bvm_reset_sync u_count_reset (
        .clk     (clk_video),
        .arst_in (rst_ref),
        .rst_out (rst_count)
    );

    always_ff @(posedge clk_video or posedge rst_count) begin
        if (rst_count) begin
            edge_count <= '0;
            edge_gray  <= '0;
        end else begin
            edge_count <= edge_count + 16'd1;
            edge_gray  <= edge_count ^ (edge_count >> 1);
        end
    end

    // Cross into clk_ref

    logic [15:0] gray_ref;
    logic        pll_lock_ref, vid_lock_ref;

    bvm_sync #(.WIDTH(16), .STAGES(2)) u_gray_sync (
        .clk (clk_ref),
        .rst (rst_ref),
        .d   (edge_gray),
        .q   (gray_ref)
    );

    bvm_sync #(.WIDTH(2), .STAGES(2)) u_lock_sync (
        .clk (clk_ref),
        .rst (rst_ref),
        .d   ({pll_video_lock, vid_lock}),
        .q   ({pll_lock_ref, vid_lock_ref})
    );

    // Time the 10 us window

    logic [7:0]  window_cycle;
    logic        window_end;

    always_ff @(posedge clk_ref or posedge rst_ref) begin
        if (rst_ref)
            window_cycle <= '0;
        else if (window_end)
            window_cycle <= '0;
        else
            window_cycle <= window_cycle + 8'd1;
    end

    assign window_end = (window_cycle == 8'(WINDOW - 1));

    // Take the count per window

    logic [15:0] binary_ref, previous;
    logic        have_previous, window_valid;

    always_comb begin
        for (int i = 0; i < 16; i++)
            binary_ref[i] = ^(gray_ref >> i);
    end

    always_ff @(posedge clk_ref or posedge rst_ref) begin
        if (rst_ref) begin
            previous      <= '0;
            have_previous <= 1'b0;
            window_valid  <= 1'b0;
            window_count  <= '0;
        end else if (window_end) begin
            previous      <= binary_ref;
            have_previous <= 1'b1;
            window_valid  <= have_previous;
            window_count  <= binary_ref - previous;
        end
    end

    // Judge against 1% of the programmed rate

    logic signed [16:0] deviation;
    logic [15:0]        deviation_abs;
    logic [22:0]        deviation_scaled;
    logic               count_ok;

    assign deviation        = $signed({1'b0, window_count}) - $signed({1'b0, video_rate});
    assign deviation_abs    = deviation[16] ? 16'(-deviation) : deviation[15:0];
    assign deviation_scaled = 23'(deviation_abs) * 23'd100;

    always_ff @(posedge clk_ref or posedge rst_ref) begin
        if (rst_ref) begin
            count_ok      <= 1'b0;
            video_healthy <= 1'b0;
        end else begin
            count_ok      <= window_valid && window_count != 16'd0
                          && deviation_scaled <= {7'd0, video_rate};
            video_healthy <= count_ok && pll_lock_ref && vid_lock_ref;
        end
    end

endmodule

`default_nettype wire
