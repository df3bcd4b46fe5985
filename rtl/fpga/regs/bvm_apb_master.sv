// Register request APB master

`default_nettype none

module bvm_apb_master (
    input  wire logic        clk_core,
    input  wire logic        rst_core,

    input  wire logic        reg_req,
    input  wire logic [15:0] reg_addr,
    input  wire logic [31:0] reg_wdata,
    input  wire logic        reg_write,
    output logic             reg_ack,
    output logic      [31:0] reg_rdata,
    output logic             reg_err,

    output logic             psel,
    output logic             penable,
    output logic             pwrite,
    output logic      [15:0] paddr,
    output logic      [31:0] pwdata,
    input  wire logic [31:0] prdata,
    input  wire logic        pready,
    input  wire logic        pslverr
);

    logic request_seen;

    bvm_sync request_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   (reg_req),
        .q   (request_seen)
    );

    typedef enum logic [1:0] { IDLE, SETUP, ACCESS, HOLD } state_t;
    state_t state;

    // reg_addr, reg_wdata and reg_write are held by the clk_usb side from
    // before reg_req rises until after reg_ack is seen, so they are sampled
    // here without a synchronizer once request_seen is high
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            state   <= IDLE;
            psel    <= 1'b0;
            penable <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (request_seen) begin
                        paddr  <= reg_addr;
                        pwdata <= reg_wdata;
                        pwrite <= reg_write;
                        psel   <= 1'b1;
                        state  <= SETUP;
                    end
                SETUP: begin
                    penable <= 1'b1;
                    state   <= ACCESS;
                end
                ACCESS:
                    if (pready) begin
                        psel      <= 1'b0;
                        penable   <= 1'b0;
                        reg_rdata <= prdata;
                        reg_err   <= pslverr;
                        reg_ack   <= 1'b1;
                        state     <= HOLD;
                    end
                HOLD:
                    if (!request_seen) begin
                        reg_ack <= 1'b0;
                        state   <= IDLE;
                    end
                default:
                    state <= IDLE;
            endcase
        end
    end

endmodule

`default_nettype wire
