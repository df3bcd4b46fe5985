// Block four-state reset check
`default_nettype none

module block_xcheck;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        pix_valid = 1'b0, pix_sof = 1'b0, pix_eol = 1'b0, pix_abort = 1'b0, pix_restart = 1'b0;
  logic [9:0]  pix_code = '0;
  logic [15:0] pix_tag = '0;
  logic        psel = 1'b0, penable = 1'b0, pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        res_ready = 1'b1;
  logic [12:0] res_space = 13'd4000;
  wire         pix_ready, pready, pslverr, res_valid, res_sor, res_eor;
  wire  [31:0] prdata, res_data;
  wire  [63:0] dbg_probe;
  wire  [4:0]  dbg_phase;
  wire  [2:0]  dbg_mark;

  int passed = 0;
  int failed = 0;

  bvm_block dut (
    .clk(clk), .rst(rst),
    .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_code(pix_code), .pix_sof(pix_sof),
    .pix_eol(pix_eol), .pix_abort(pix_abort), .pix_tag(pix_tag), .pix_restart(pix_restart),
    .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data), .res_sor(res_sor),
    .res_eor(res_eor), .res_space(res_space),
    .dbg_probe(dbg_probe), .dbg_phase(dbg_phase), .dbg_mark(dbg_mark)
  );

  always #10 clk = !clk;

  task automatic check(input logic ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Count cycles with an unknown control output. Icarus returns 1 from $isunknown on a
  // concatenation even when every bit is known, so the check reduces the bits with XOR instead.
  int unknown = 0;
  logic watching = 1'b0;
  wire [12:0] control = {pix_ready, pready, pslverr, res_valid, res_sor, res_eor, dbg_phase, dbg_mark};

  always @(negedge clk) begin
    if (watching && ((^control) === 1'bx)) begin
      if (unknown < 5) $display("  unknown control output at %0t: ready %b apb %b%b res %b%b%b phase %b mark %b", $time, pix_ready, pready, pslverr, res_valid, res_sor, res_eor, dbg_phase, dbg_mark);
      unknown++;
    end
  end

  // Run one APB transfer, driving on the falling edge
  task automatic apb(input logic write, input logic [15:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    @(negedge clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge clk);
    penable = 1'b1;
    #1;
    while (pready !== 1'b1) begin
      @(negedge clk);
      #1;
    end
    rdata = prdata;
    error = pslverr;
    @(posedge clk);
    @(negedge clk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Count result words and unknown result data, keep the flags word of each frame record
  int words = 0;
  int unknown_words = 0;
  int word_index = 0;
  int frame_records = 0;
  logic        frame_record = 1'b0;
  logic [31:0] frame_flags [2];

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      words++;
      if ((^res_data) === 1'bx) unknown_words++;
      word_index = res_sor ? 0 : word_index + 1;
      if (res_sor) frame_record = (res_data[19:16] == 4'd1);
      if (frame_record && word_index == 2 && frame_records < 2) begin
        frame_flags[frame_records] = res_data;
        frame_records++;
      end
    end
  end

  logic [31:0] rdata;
  logic        error;

  initial begin
    $display("reset: outputs while in reset");
    repeat (3) @(posedge clk);
    #1;
    check(pix_ready === 1'b0, "pix_ready low in reset");
    check(pready === 1'b1 && pslverr === 1'b1, "APB error response in reset");

    $display("release: 2000 cycles with a start of frame offered");
    @(negedge clk);
    rst = 1'b0;
    watching = 1'b1;
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    repeat (2000) @(posedge clk);
    check(unknown == 0, "no unknown control output after reset");
    check(pix_ready === 1'b0, "start of frame held during the table fill");
    @(negedge clk);
    pix_valid = 1'b0;
    pix_sof = 1'b0;

    $display("register read after reset, wait for the table fill");
    apb(1'b0, 16'h0010, 32'd0, rdata, error);
    check(!error && (^rdata) !== 1'bx && rdata[10] === 1'b1, "STATUS read known, fill running");
    while (rdata[10] === 1'b1 && !error) apb(1'b0, 16'h0010, 32'd0, rdata, error);
    check(!error && rdata[10] === 1'b0, "table fill finished");

    // A threshold of 0 counts every block, so a map entry that the first frame left unwritten would
    // come back unknown in the second frame's counts
    $display("format 240x240, persistence threshold 0 and commit, no table load");
    apb(1'b1, 16'h0028, {16'd240, 16'd240}, rdata, error);
    check(!error, "FORMAT write accepted");
    apb(1'b1, 16'h003C, 32'd0, rdata, error);
    check(!error, "PERSIST_THRESHOLD write accepted");
    apb(1'b1, 16'h000C, 32'd1, rdata, error);
    check(!error, "COMMIT write accepted");

    $display("two 240x240 frames of one chain");
    for (int frame = 0; frame < 2; frame++) begin
      for (int y = 0; y < 240; y++)
        for (int x = 0; x < 240; x++) begin
          @(negedge clk);
          pix_valid = 1'b1;
          pix_sof = (x == 0 && y == 0);
          pix_eol = (x == 239);
          pix_code = 10'(300 + x / 20 + y / 30 + frame);
          @(posedge clk);
          for (int wait_cycles = 0; pix_ready !== 1'b1; wait_cycles++) begin
            if (wait_cycles == 100000) begin
              $display("FAIL: pixel (%0d, %0d) of frame %0d not taken", x, y, frame);
              $display("%0d passed, %0d failed", passed, failed + 1);
              $fatal(1, "block_xcheck failed");
            end
            @(posedge clk);
          end
        end
      @(negedge clk);
      pix_valid = 1'b0;
      for (int wait_cycles = 0; wait_cycles < 20000 && words < 116 * (frame + 1); wait_cycles++) @(posedge clk);
      repeat (100) @(posedge clk);
      check(words == 116 * (frame + 1), "five map records and the frame record sent");
      check(unknown_words == 0, "record words known");
      check(unknown == 0, "no unknown control output during the frame");
      $display("  %0d result words", words);
    end
    check(frame_records == 2 && frame_flags[0][5] === 1'b1 && frame_flags[1][5] === 1'b0,
          "restart flag set in the first frame after reset only");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "block_xcheck failed");
    $finish(0);
  end

endmodule

`default_nettype wire
