// Simulation models of ECP5 block RAM and multiplier cells

// The installed cell library declares DP16KD as an empty black box and has no
// MULT18X18D, so the gate-level smoke test brings its own. This file must come
// before the cell library on the command line, because Verilator keeps the
// first of two declarations of a module.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter integer DATA_WIDTH_A = 18;
    parameter integer DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    logic [17:0] doa = '0;
    logic [17:0] dob = '0;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

    // Content as 1024 words of 18 bits. A 36-bit word holds the even word in
    // its low half, and a 9-bit unit is the low or high half of a word.
    logic [17:0] mem [1024];

    function automatic logic [319:0] init_row(input integer row);
        case (row)
            0: init_row = INITVAL_00;
            1: init_row = INITVAL_01;
            2: init_row = INITVAL_02;
            3: init_row = INITVAL_03;
            4: init_row = INITVAL_04;
            5: init_row = INITVAL_05;
            6: init_row = INITVAL_06;
            7: init_row = INITVAL_07;
            8: init_row = INITVAL_08;
            9: init_row = INITVAL_09;
            10: init_row = INITVAL_0A;
            11: init_row = INITVAL_0B;
            12: init_row = INITVAL_0C;
            13: init_row = INITVAL_0D;
            14: init_row = INITVAL_0E;
            15: init_row = INITVAL_0F;
            16: init_row = INITVAL_10;
            17: init_row = INITVAL_11;
            18: init_row = INITVAL_12;
            19: init_row = INITVAL_13;
            20: init_row = INITVAL_14;
            21: init_row = INITVAL_15;
            22: init_row = INITVAL_16;
            23: init_row = INITVAL_17;
            24: init_row = INITVAL_18;
            25: init_row = INITVAL_19;
            26: init_row = INITVAL_1A;
            27: init_row = INITVAL_1B;
            28: init_row = INITVAL_1C;
            29: init_row = INITVAL_1D;
            30: init_row = INITVAL_1E;
            31: init_row = INITVAL_1F;
            32: init_row = INITVAL_20;
            33: init_row = INITVAL_21;
            34: init_row = INITVAL_22;
            35: init_row = INITVAL_23;
            36: init_row = INITVAL_24;
            37: init_row = INITVAL_25;
            38: init_row = INITVAL_26;
            39: init_row = INITVAL_27;
            40: init_row = INITVAL_28;
            41: init_row = INITVAL_29;
            42: init_row = INITVAL_2A;
            43: init_row = INITVAL_2B;
            44: init_row = INITVAL_2C;
            45: init_row = INITVAL_2D;
            46: init_row = INITVAL_2E;
            47: init_row = INITVAL_2F;
            48: init_row = INITVAL_30;
            49: init_row = INITVAL_31;
            50: init_row = INITVAL_32;
            51: init_row = INITVAL_33;
            52: init_row = INITVAL_34;
            53: init_row = INITVAL_35;
            54: init_row = INITVAL_36;
            55: init_row = INITVAL_37;
            56: init_row = INITVAL_38;
            57: init_row = INITVAL_39;
            58: init_row = INITVAL_3A;
            59: init_row = INITVAL_3B;
            60: init_row = INITVAL_3C;
            61: init_row = INITVAL_3D;
            62: init_row = INITVAL_3E;
            63: init_row = INITVAL_3F;
            default: init_row = '0;
        endcase
    endfunction

    initial begin
        logic [319:0] bits;
        for (integer row = 0; row < 64; row++) begin
            bits = init_row(row);
            for (integer slot = 0; slot < 16; slot++)
                mem[row * 16 + slot] = bits[slot * 20 +: 18];
        end
    end

    // Refuse configurations this model does not cover
    localparam bit WIDE_A = DATA_WIDTH_A >= 9;
    localparam bit WIDE_B = DATA_WIDTH_B >= 9;

    initial begin
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $fatal(1, "DP16KD model: only REGMODE NOREG is modelled");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: only CSDECODE 0b000 is modelled");
        if (DATA_WIDTH_A != DATA_WIDTH_B && (!WIDE_A || !WIDE_B))
            $fatal(1, "DP16KD model: mixed widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    end

    // Model an asynchronous reset only while it is never asserted
    always @(posedge RSTA or posedge RSTB)
        if (RESETMODE == "ASYNC")
            $fatal(1, "DP16KD model: an asynchronous output reset is not modelled");

    // Narrow widths address bit units of the 16-bit data field of each word
    function automatic integer narrow_word(input integer width, input logic [13:0] address);
        return integer'(address) / (16 / width) / width;
    endfunction

    function automatic integer narrow_bit(input integer width, input logic [13:0] address);
        return (integer'(address) / width % (16 / width)) * width;
    endfunction

    function automatic logic [17:0] read_port(input integer width, input logic [13:0] address);
        logic [17:0] word;
        case (width)
            36: read_port = mem[{address[13:5], 1'b0}];
            18: read_port = mem[address[13:4]];
            9: begin
                word = mem[address[13:4]];
                read_port = {9'd0, address[3] ? word[17:9] : word[8:0]};
            end
            default: begin
                word = mem[narrow_word(width, address)];
                read_port = 18'(word[narrow_bit(width, address) +: 4] & 4'((1 << width) - 1));
            end
        endcase
    endfunction

    // Port A, which also carries the write half of a 36-bit port
    wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;

    always @(posedge clock_a) begin
        logic [17:0] old;
        old = DATA_WIDTH_B == 36 && DATA_WIDTH_A == 36 ? mem[{ada[13:5], 1'b0}] : read_port(DATA_WIDTH_A, ada);
        if (RSTA)
            doa <= '0;
        else if (CEA && !(WEA && WRITEMODE_A == "NORMAL"))
            doa <= WEA && WRITEMODE_A == "WRITETHROUGH" ? dia : old;
        if (CEA && WEA && !RSTA) begin
            case (DATA_WIDTH_A)
                36: begin
                    if (ada[0]) mem[{ada[13:5], 1'b0}][8:0] <= dia[8:0];
                    if (ada[1]) mem[{ada[13:5], 1'b0}][17:9] <= dia[17:9];
                    if (ada[2]) mem[{ada[13:5], 1'b1}][8:0] <= dib[8:0];
                    if (ada[3]) mem[{ada[13:5], 1'b1}][17:9] <= dib[17:9];
                end
                18: begin
                    if (ada[0]) mem[ada[13:4]][8:0] <= dia[8:0];
                    if (ada[1]) mem[ada[13:4]][17:9] <= dia[17:9];
                end
                9: begin
                    if (ada[3]) mem[ada[13:4]][17:9] <= dia[8:0];
                    else mem[ada[13:4]][8:0] <= dia[8:0];
                end
                default:
                    for (integer i = 0; i < DATA_WIDTH_A; i++)
                        mem[narrow_word(DATA_WIDTH_A, ada)][narrow_bit(DATA_WIDTH_A, ada) + i] <= dia[i];
            endcase
        end
    end

    // Port B, which reads both halves of a 36-bit port onto DOA and DOB
    wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

    always @(posedge clock_b) begin
        logic [17:0] old;
        old = read_port(DATA_WIDTH_B, adb);
        if (RSTB) begin
            dob <= '0;
            if (DATA_WIDTH_B == 36)
                doa <= '0;
        end else if (CEB && !(WEB && WRITEMODE_B == "NORMAL")) begin
            if (DATA_WIDTH_B == 36) begin
                doa <= mem[{adb[13:5], 1'b0}];
                dob <= mem[{adb[13:5], 1'b1}];
            end else begin
                dob <= WEB && WRITEMODE_B == "WRITETHROUGH" ? dib : old;
            end
        end
        if (CEB && WEB && !RSTB) begin
            case (DATA_WIDTH_B)
                18: begin
                    if (adb[0]) mem[adb[13:4]][8:0] <= dib[8:0];
                    if (adb[1]) mem[adb[13:4]][17:9] <= dib[17:9];
                end
                9: begin
                    if (adb[3]) mem[adb[13:4]][17:9] <= dib[8:0];
                    else mem[adb[13:4]][8:0] <= dib[8:0];
                end
                default:
                    for (integer i = 0; i < DATA_WIDTH_B && i < 4; i++)
                        mem[narrow_word(DATA_WIDTH_B, adb)][narrow_bit(DATA_WIDTH_B, adb) + i] <= dib[i];
            endcase
        end
    end

endmodule

module MULT18X18D (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);
    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter GSR = "ENABLED";

    initial
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_PIPELINE_CLK != "NONE" ||
            REG_OUTPUT_CLK != "NONE")
            $fatal(1, "MULT18X18D model: only the combinational multiplier is modelled");

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire [35:0] a_wide = SIGNEDA ? {{18{a[17]}}, a} : {18'd0, a};
    wire [35:0] b_wide = SIGNEDB ? {{18{b[17]}}, b} : {18'd0, b};
    wire [35:0] p = a_wide * b_wide;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;
    assign SIGNEDP = SIGNEDA || SIGNEDB;

endmodule
