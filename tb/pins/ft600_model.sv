// FT600 model, 245 synchronous FIFO mode, 16-bit bus
//
// The chip drives the bus from the cycle after it samples OE# low, never
// stalls TXE#, and sends the words of its queue under RXF#. Its clock can be
// stopped. The host tasks speak version 2 of the host protocol, with a check
// word at the end of every command and register response. Left out: the USB
// side, BE other than 11, TXE# busy periods and the wakeup and GPIO pins.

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
    logic [7:0]  tag;

    // A process starts its tags at a random value
    initial tag = 8'($urandom);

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

    // CRC-16 of the host protocol, each word taken whole, MSB first
    function automatic [15:0] crc_word(input [15:0] crc, input [15:0] word);
        logic [15:0] value;
        value = crc ^ word;
        for (int i = 0; i < 16; i++)
            value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
        return value;
    endfunction

    // Arguments of the next command, and the last response
    logic [15:0] words [$];
    logic [15:0] response [$];

    // Queue a command of the arguments in words, with a new tag and its check word
    task automatic queue_command(input [3:0] op);
        logic [15:0] check;
        tag = tag + 1;
        words.push_front({op, 4'h0, tag});
        check = 16'hFFFF;
        foreach (words[i])
            check = crc_word(check, words[i]);
        words.push_back(check);
        foreach (words[i])
            to_device.push_back(words[i]);
        words.delete();
    endtask

    // Send one command and wait for a response of known length
    task automatic command(input [3:0] op, input int length);
        real deadline;
        deadline = $realtime + 20.0e6;
        from_device.delete();
        queue_command(op);
        while (from_device.size() < length && $realtime < deadline)
            @(posedge clk);
        response = from_device;
        from_device.delete();
    endtask

    // Status of a register response: -1 cut short, -2 another op or tag, -3 a failed check word
    function automatic int response_status(input [3:0] op, input int length);
        logic [15:0] check, head;
        if (response.size() < length)
            return -1;
        head = response[0];
        if (head[15:12] != op || head[7:0] != tag)
            return -2;
        check = 16'hFFFF;
        for (int i = 0; i < length - 1; i++)
            check = crc_word(check, response[i]);
        if (check != response[length - 1])
            return -3;
        return head[11:8];
    endfunction

    task automatic reg_write(input [15:0] address, input [31:0] value, output int status);
        words.push_back(address);
        words.push_back(value[15:0]);
        words.push_back(value[31:16]);
        command(4'h2, 2);
        status = response_status(4'h2, 2);
    endtask

    task automatic reg_read(input [15:0] address, output [31:0] value, output int status);
        words.push_back(address);
        command(4'h1, 4);
        status = response_status(4'h1, 4);
        value = status >= 0 ? {response[2], response[1]} : 'x;
    endtask

    // One read of REG_READ_REPEAT, which is never answered from the bridge's copy
    task automatic reg_read_repeat(input [15:0] address, output [31:0] value, output int status);
        words.push_back(address);
        words.push_back(16'd1);
        command(4'h4, 4);
        status = response_status(4'h4, 4);
        value = status >= 0 ? {response[2], response[1]} : 'x;
    endtask

    // Open the link as a new host process does, and return the protocol version
    task automatic open_link(output [31:0] version, output int status);
        reg_read_repeat(16'h803C, version, status);
    endtask

    // Queue a RESULT_READ and return at once, because its response length is not known
    task automatic send_result_read(input [15:0] max_words, input [15:0] ack_seq, input bit ack_valid,
                                    input [7:0] epoch);
        words.push_back(max_words);
        words.push_back(ack_seq);
        words.push_back({epoch, 7'h00, ack_valid});
        queue_command(4'h3);
    endtask

endmodule

`default_nettype wire
