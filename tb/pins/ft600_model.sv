// FT600 model, 245 synchronous FIFO mode, 16-bit bus
//
// The chip drives the bus from the cycle after it samples OE# low, never
// stalls TXE#, and sends the words of its queue under RXF#. Its clock can be
// stopped. Left out: the USB side, BE other than 11, TXE# busy periods and
// the wakeup and GPIO pins.

`default_nettype none

module ft600_model #(
    parameter real PERIOD_PS = 10000.0,
    parameter real T_CO      = 4000.0
) (
    output reg        clk = 1'b0,
    input  wire       reset_n,
    input  wire       wr_n,
    input  wire       rd_n,
    input  wire       oe_n,
    input  wire [15:0] data_in,
    input  wire       fpga_drives,
    output reg        txe_n = 1'b1,
    output reg        rxf_n = 1'b1,
    output reg [15:0] data_out = 16'h0000,
    output reg        drive = 1'b0
);

    logic [15:0] to_device [$];
    logic [15:0] from_device [$];
    bit          oe_last = 1'b1;
    bit          oe_before = 1'b1;
    bit          chip_drove = 1'b0;
    integer      errors = 0;
    logic [7:0]  tag = 8'h10;

    // Set stopped to hold the clock low, as the chip does in suspend. Its outputs then keep their levels.
    bit stopped = 1'b0;

    initial begin
        real rise;
        rise = 2500.0;
        forever begin
            #(rise - $realtime);
            while (stopped) begin
                #(PERIOD_PS);
                rise = rise + PERIOD_PS;
            end
            clk = 1'b1;
            #(rise + PERIOD_PS / 2.0 - $realtime) clk = 1'b0;
            rise = rise + PERIOD_PS;
        end
    end

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 10)
            $display("ft600: ERROR at %0t ps: %s", $time, text);
    endfunction

    always @(posedge clk) begin
        bit chip_drives;
        if (reset_n !== 1'b1) begin
            oe_last = 1'b1;
            oe_before = 1'b1;
            chip_drove = 1'b0;
            txe_n <= #(T_CO) 1'b1;
            rxf_n <= #(T_CO) 1'b1;
            drive <= #(T_CO) 1'b0;
        end else begin
            // Sample the FPGA
            if ($isunknown(wr_n) || $isunknown(rd_n) || $isunknown(oe_n) || $isunknown(fpga_drives))
                fail($sformatf("unknown WR# %b, RD# %b, OE# %b or bus enable %b", wr_n, rd_n, oe_n, fpga_drives));
            if (fpga_drives && chip_drove)
                fail("bus contention, the FPGA and the FT600 both drive DATA");
            if (!wr_n) begin
                if (!fpga_drives)
                    fail("WR# low while the FPGA does not drive DATA");
                if (!oe_n)
                    fail("WR# and OE# low together");
                if (!txe_n) begin
                    if ($isunknown(data_in))
                        fail($sformatf("unknown word %h written", data_in));
                    from_device.push_back(data_in);
                end
            end
            if (!rd_n) begin
                if (oe_n)
                    fail("RD# low while OE# is high");
                if (oe_last)
                    fail("RD# low in the first OE# cycle");
                if (!rxf_n && to_device.size() != 0)
                    void'(to_device.pop_front());
            end
            oe_before = oe_last;
            oe_last = oe_n;

            // Drive the next cycle
            chip_drives = !oe_last;
            chip_drove = chip_drives || !oe_before;
            txe_n <= #(T_CO) 1'b0;
            rxf_n <= #(T_CO) to_device.size() == 0;
            drive <= #(T_CO) chip_drives;
            data_out <= #(T_CO) to_device.size() != 0 ? to_device[0] : 16'h0000;
        end
    end

    // Queue words for the FPGA and look at the words it wrote
    task automatic send(input [15:0] word);
        to_device.push_back(word);
    endtask

    function automatic int received();
        return from_device.size();
    endfunction

    function automatic logic [15:0] received_word(input int index);
        return index < from_device.size() ? from_device[index] : 16'hxxxx;
    endfunction

    task automatic clear_received();
        from_device.delete();
    endtask

    // Send one command and wait for a response of known length
    logic [15:0] response [$];

    task automatic command(input int count, input [15:0] w0, w1, w2, w3, input int length);
        real deadline;
        deadline = $realtime + 20.0e6;
        from_device.delete();
        to_device.push_back(w0);
        if (count > 1) to_device.push_back(w1);
        if (count > 2) to_device.push_back(w2);
        if (count > 3) to_device.push_back(w3);
        while (from_device.size() < length && $realtime < deadline)
            @(posedge clk);
        response = from_device;
        from_device.delete();
    endtask

    task automatic reg_write(input [15:0] address, input [31:0] value, output int status);
        logic [15:0] head;
        tag = tag + 1;
        command(4, {4'h2, 4'h0, tag}, address, value[15:0], value[31:16], 1);
        head = response.size() != 0 ? response[0] : 16'h0000;
        if (response.size() < 1)
            status = -1;
        else if (head[15:12] != 4'h2 || head[7:0] != tag)
            status = -2;
        else
            status = head[11:8];
    endtask

    task automatic reg_read(input [15:0] address, output [31:0] value, output int status);
        logic [15:0] head;
        tag = tag + 1;
        command(2, {4'h1, 4'h0, tag}, address, 16'h0, 16'h0, 3);
        value = 'x;
        head = response.size() != 0 ? response[0] : 16'h0000;
        if (response.size() < 3)
            status = -1;
        else if (head[15:12] != 4'h1 || head[7:0] != tag)
            status = -2;
        else begin
            status = head[11:8];
            value = {response[2], response[1]};
        end
    endtask

endmodule

`default_nettype wire
