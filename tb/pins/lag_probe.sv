// Lag of a clock behind a reference

`default_nettype none

module lag_probe (
    input wire reference,
    input wire clk
);
    real reference_rise = 0.0;
    real lag = -1.0;

    always @(posedge reference) reference_rise = $realtime;
    always @(posedge clk) lag = $realtime - reference_rise;

    // Distance of the last lag from an offset in phase steps, within half a period
    function automatic real miss(input int offset, input real step, input int period);
        real want, distance;
        want = ((offset % period) + period) % period * step;
        distance = lag - want;
        if (distance > period * step / 2.0)
            distance = distance - period * step;
        return distance;
    endfunction
endmodule

`default_nettype wire
