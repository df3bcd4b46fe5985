// Speed bridge

`default_nettype none

module bvm_speed_bridge #(
    parameter int INIT_CYCLES    = 26667,
    parameter int REFRESH_CYCLES = 900,
    parameter int CAPTURE_EDGE   = 4
) (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        rst_board,

    input  wire logic [2:0]  mode,
    input  wire logic [7:0]  replay_count,
    input  wire logic [15:0] width,
    input  wire logic [15:0] height,
    input  wire logic [1:0]  hold_level,
    input  wire logic        hold_valid,

    input  wire logic        cap_valid,
    output logic             cap_ready,
    input  wire logic [35:0] cap_data,
    input  wire logic        cap_fifo_reset_req,

    output logic             pix_valid,
    input  wire logic        pix_ready,
    output logic [35:0]      pix_data,
    input  wire logic        pix_fifo_reset_req,

    input  wire logic        rb_request_valid,
    input  wire logic [54:0] rb_request_data,
    input  wire logic        rb_fifo_open,
    output logic             rb_fifo_valid,
    input  wire logic        rb_fifo_ready,
    output logic [35:0]      rb_fifo_data,
    input  wire logic [10:0] rb_fifo_level,

    output logic [31:0]      frames_stored,
    output logic [31:0]      frames_read,
    output logic [31:0]      store_status,
    output logic [31:0]      hold_status,
    output logic             init_done,

    input  wire logic        mt_start,
    input  wire logic [3:0]  mt_tests,
    input  wire logic [23:0] mt_base,
    input  wire logic [24:0] mt_count,
    input  wire logic [31:0] mt_seed,
    output logic [31:0]      mt_status,
    output logic [31:0]      mt_errors,
    output logic [23:0]      mt_first_address,
    output logic [31:0]      mt_first_expected,
    output logic [31:0]      mt_first_read,
    output logic [31:0]      mt_dq_lanes,
    output logic [23:0]      mt_address_lanes,
    output logic [3:0]       mt_dqm_lanes,

    input  wire logic        pin_step_req,
    output logic             pin_step_ack,

    output logic             sdr_cke,
    output logic             sdr_cs_n,
    output logic             sdr_ras_n,
    output logic             sdr_cas_n,
    output logic             sdr_we_n,
    output logic [1:0]       sdr_ba,
    output logic [12:0]      sdr_a,
    output logic [3:0]       sdr_dqm,
    output logic [31:0]      sdr_dq_o,
    output logic [31:0]      sdr_dq_oe,
    input  wire logic [31:0] sdr_dq_i
);

    // Format words from the quasi-static width and height
    logic [9:0]  words_per_line;
    logic [10:0] frame_lines;

    // Divide width by 48 as (width / 16) * 171 >> 9, exact for legal widths
    wire [11:0] sixteenths = width[15:4];
    wire [19:0] scaled = ({8'd0, sixteenths} << 7) + ({8'd0, sixteenths} << 5) +
                         ({8'd0, sixteenths} << 3) + ({8'd0, sixteenths} << 1) +
                         {8'd0, sixteenths};

    always_ff @(posedge clk) begin
        words_per_line <= {scaled[14:9], 4'b0000};
        frame_lines    <= height[10:0];
    end

    // Slot manager
    logic        wr_start;
    logic        wr_decision;
    logic        wr_accept;
    logic [4:0]  wr_slot;
    logic [7:0]  wr_attempt;
    logic [15:0] wr_frame_number;
    logic        wr_done;
    logic        wr_abort;
    logic        rd_req;
    logic        rd_grant;
    logic [4:0]  rd_slot;
    logic [7:0]  rd_attempt;
    logic [15:0] rd_frame_number;
    logic        rd_restart;
    logic [1:0]  rd_hold;
    logic        rd_done;
    logic        rd_abort;
    logic        rb_req;
    logic [4:0]  rb_slot;
    logic        rb_slot_beyond;
    logic        rb_range_beyond;
    logic        rb_decision;
    logic        rb_grant;
    logic [3:0]  rb_status;
    logic [7:0]  rb_attempt;
    logic        rb_done;
    logic        rb_abort;
    logic        readback_error;
    logic        frame_stored;
    logic        frame_read;

    bvm_slot_manager u_manager (
        .clk             (clk),
        .rst             (rst),
        .rst_board       (rst_board),
        .mode            (mode),
        .replay_count    (replay_count),
        .hold_level      (hold_level),
        .hold_valid      (hold_valid),
        .wr_start        (wr_start),
        .wr_decision     (wr_decision),
        .wr_accept       (wr_accept),
        .wr_slot         (wr_slot),
        .wr_attempt      (wr_attempt),
        .wr_frame_number (wr_frame_number),
        .wr_done         (wr_done),
        .wr_abort        (wr_abort),
        .rd_req          (rd_req),
        .rd_grant        (rd_grant),
        .rd_slot         (rd_slot),
        .rd_attempt      (rd_attempt),
        .rd_frame_number (rd_frame_number),
        .rd_restart      (rd_restart),
        .rd_hold         (rd_hold),
        .rd_done         (rd_done),
        .rd_abort        (rd_abort),
        .rb_req          (rb_req),
        .rb_slot         (rb_slot),
        .rb_slot_beyond  (rb_slot_beyond),
        .rb_range_beyond (rb_range_beyond),
        .rb_decision     (rb_decision),
        .rb_grant        (rb_grant),
        .rb_status       (rb_status),
        .rb_attempt      (rb_attempt),
        .rb_done         (rb_done),
        .rb_abort        (rb_abort),
        .status          (store_status),
        .hold_status     (hold_status),
        .frames_stored   (frame_stored),
        .frames_read     (frame_read)
    );

    // Writer, reader and read-back reader
    logic        write_valid;
    logic        write_ready;
    logic [23:6] write_addr;
    logic        read_valid;
    logic        read_ready;
    logic [23:6] read_addr;
    logic        wdata_req;
    logic [31:0] wdata;
    logic        readback_valid;
    logic        readback_ready;
    logic [23:6] readback_addr;
    logic        rdata_valid;
    logic        rdata_readback;
    logic [31:0] rdata;
    logic [31:0] writer_wdata;
    logic [9:0]  stored_words;
    logic [10:0] stored_lines;
    logic [13:0] stored_bursts;

    bvm_frame_writer u_writer (
        .clk                (clk),
        .rst                (rst),
        .init_done          (init_done),
        .words_per_line     (words_per_line),
        .frame_lines        (frame_lines),
        .cap_valid          (cap_valid),
        .cap_ready          (cap_ready),
        .cap_data           (cap_data),
        .cap_fifo_reset_req (cap_fifo_reset_req),
        .wr_start           (wr_start),
        .wr_decision        (wr_decision),
        .wr_accept          (wr_accept),
        .wr_slot            (wr_slot),
        .wr_done            (wr_done),
        .wr_abort           (wr_abort),
        .wr_words           (stored_words),
        .wr_lines           (stored_lines),
        .wr_bursts          (stored_bursts),
        .burst_valid        (write_valid),
        .burst_ready        (write_ready),
        .burst_addr         (write_addr),
        .wdata_req          (wdata_req),
        .wdata              (writer_wdata)
    );

    // Keep the format of the frame in each slot, written when the frame is
    // stored whole. A frame is read with the format that it was written in,
    // whatever VIDEO_FORMAT holds by the time it is granted. The table has no
    // reset, because the slot manager grants only slots stored since its own.
    // The reader takes the entry a cycle after its grant.
    logic [34:0] slot_format [32];
    logic [34:0] grant_format;

    always_ff @(posedge clk)
        if (wr_done)
            slot_format[wr_slot] <= {stored_bursts, stored_lines, stored_words};

    always_ff @(posedge clk)
        grant_format <= slot_format[rd_slot];

    bvm_frame_reader u_reader (
        .clk                (clk),
        .rst                (rst),
        .words_per_line     (grant_format[9:0]),
        .frame_lines        (grant_format[20:10]),
        .frame_bursts       (grant_format[34:21]),
        .pix_valid          (pix_valid),
        .pix_ready          (pix_ready),
        .pix_data           (pix_data),
        .pix_fifo_reset_req (pix_fifo_reset_req),
        .rd_req             (rd_req),
        .rd_grant           (rd_grant),
        .rd_slot            (rd_slot),
        .rd_attempt         (rd_attempt),
        .rd_frame_number    (rd_frame_number),
        .rd_restart         (rd_restart),
        .rd_hold            (rd_hold),
        .rd_done            (rd_done),
        .rd_abort           (rd_abort),
        .burst_valid        (read_valid),
        .burst_ready        (read_ready),
        .burst_addr         (read_addr),
        .rdata_valid        (rdata_valid),
        .rdata              (rdata)
    );

    bvm_readback_reader u_readback (
        .clk             (clk),
        .rst             (rst),
        .request_valid   (rb_request_valid),
        .request_data    (rb_request_data),
        .rb_req          (rb_req),
        .rb_slot         (rb_slot),
        .rb_slot_beyond  (rb_slot_beyond),
        .rb_range_beyond (rb_range_beyond),
        .rb_decision     (rb_decision),
        .rb_grant        (rb_grant),
        .rb_status       (rb_status),
        .rb_attempt      (rb_attempt),
        .rb_done         (rb_done),
        .rb_abort        (rb_abort),
        .fifo_open       (rb_fifo_open),
        .fifo_valid      (rb_fifo_valid),
        .fifo_ready      (rb_fifo_ready),
        .fifo_data       (rb_fifo_data),
        .fifo_level      (rb_fifo_level),
        .burst_valid     (readback_valid),
        .burst_ready     (readback_ready),
        .burst_addr      (readback_addr),
        .rdata_valid     (rdata_readback),
        .rdata           (rdata),
        .protocol_error  (readback_error)
    );

    // Memory test engine. The manager shows the memory test in STORE_STATUS,
    // and its waits are over once the writer, the reader, a read-back and a
    // marked grant have all ended.
    wire store_memtest = (store_status[25:21] == 5'd31);
    wire store_quiet   = !store_status[4] && !store_status[5] && !store_status[7] &&
                         !hold_status[28] && !hold_status[25];

    logic        memtest_mode;
    logic        memtest_ready;
    logic        engine_valid;
    logic        engine_ready;
    logic        engine_write;
    logic [23:6] engine_addr;
    logic        wdata_req_engine;
    logic [31:0] engine_wdata;
    logic        engine_wdata_valid;
    logic [3:0]  wmask;
    logic        rdata_engine;
    logic        reload_start;
    logic        reload_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            memtest_mode  <= 1'b0;
            memtest_ready <= 1'b0;
        end else begin
            memtest_mode  <= store_memtest;
            memtest_ready <= store_memtest && store_quiet;
        end
    end

    bvm_memtest u_memtest (
        .clk            (clk),
        .rst            (rst),
        .memtest_mode   (memtest_mode),
        .memtest_ready  (memtest_ready),
        .start          (mt_start),
        .tests          (mt_tests),
        .base           (mt_base),
        .count          (mt_count),
        .seed           (mt_seed),
        .burst_valid    (engine_valid),
        .burst_ready    (engine_ready),
        .burst_write    (engine_write),
        .burst_addr     (engine_addr),
        .wdata_req      (wdata_req_engine),
        .wdata          (engine_wdata),
        .wdata_valid    (engine_wdata_valid),
        .wmask          (wmask),
        .rdata_valid    (rdata_engine),
        .rdata          (rdata),
        .reload_start   (reload_start),
        .reload_done    (reload_done),
        .status         (mt_status),
        .errors         (mt_errors),
        .first_address  (mt_first_address),
        .first_expected (mt_first_expected),
        .first_read     (mt_first_read),
        .dq_lanes       (mt_dq_lanes),
        .address_lanes  (mt_address_lanes),
        .dqm_lanes      (mt_dqm_lanes)
    );

    assign wdata = engine_wdata_valid ? engine_wdata : writer_wdata;

    // Synchronize the pin clock step request from clk_ref
    logic pin_step_sync;

    bvm_sync u_pin_step_sync (
        .clk (clk),
        .rst (rst),
        .d   (pin_step_req),
        .q   (pin_step_sync)
    );

    // Arbiter and controller
    logic        req_valid;
    logic        req_ready;
    logic [1:0]  req_kind;
    logic [23:6] req_addr;
    logic        req_engine;

    bvm_sdram_arbiter #(.REFRESH_CYCLES(REFRESH_CYCLES)) u_arbiter (
        .clk             (clk),
        .rst             (rst),
        .init_done       (init_done),
        .write_valid     (write_valid),
        .write_ready     (write_ready),
        .write_addr      (write_addr),
        .read_valid      (read_valid),
        .read_ready      (read_ready),
        .read_addr       (read_addr),
        .readback_valid  (readback_valid),
        .readback_ready  (readback_ready),
        .readback_addr   (readback_addr),
        .engine_valid    (engine_valid),
        .engine_ready    (engine_ready),
        .engine_write    (engine_write),
        .engine_addr     (engine_addr),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_kind        (req_kind),
        .req_addr        (req_addr),
        .req_engine      (req_engine)
    );

    bvm_sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES), .CAPTURE_EDGE(CAPTURE_EDGE)) u_ctrl (
        .clk            (clk),
        .rst            (rst),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_kind       (req_kind),
        .req_addr       (req_addr),
        .req_engine     (req_engine),
        .init_done      (init_done),
        .sleep_req      (pin_step_sync),
        .sleep_ack      (pin_step_ack),
        .reload_start   (reload_start),
        .reload_done    (reload_done),
        .wdata_req      (wdata_req),
        .wdata_req_engine (wdata_req_engine),
        .wdata          (wdata),
        .wmask          (wmask),
        .rdata_valid    (rdata_valid),
        .rdata_readback (rdata_readback),
        .rdata_engine   (rdata_engine),
        .rdata          (rdata),
        .sdr_cke        (sdr_cke),
        .sdr_cs_n       (sdr_cs_n),
        .sdr_ras_n      (sdr_ras_n),
        .sdr_cas_n      (sdr_cas_n),
        .sdr_we_n       (sdr_we_n),
        .sdr_ba         (sdr_ba),
        .sdr_a          (sdr_a),
        .sdr_dqm        (sdr_dqm),
        .sdr_dq_o       (sdr_dq_o),
        .sdr_dq_oe      (sdr_dq_oe),
        .sdr_dq_i       (sdr_dq_i)
    );

    wire unused_inputs = &{1'b0, width[3:0], height[15:11], scaled[19:15], scaled[8:0],
                           wr_attempt, wr_frame_number, readback_error};

    // Frame counters
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            frames_stored <= '0;
            frames_read   <= '0;
        end else begin
            frames_stored <= frames_stored + 32'(frame_stored);
            frames_read   <= frames_read + 32'(frame_read);
        end
    end

endmodule

`default_nettype wire
