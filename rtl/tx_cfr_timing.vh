// Fixed latencies of the CFR unit, for the unit and for the logic that must know them.

// Input to the peak's offer to the generators (lambda), in tx cycles. The
// error is ready after the CORDIC and the peak after its window.
function integer cfr_offer_latency;
    input integer window;
    input integer stages;
    cfr_offer_latency = (stages + 4 > window + 7) ? stages + 4 : window + 7;
endfunction

// Registered levels of the generator sum, the rounding constant included
function integer cfr_sum_levels;
    input integer generators;
    integer levels;
    begin
        levels = 0;
        while ((1 << levels) < generators + 1)
            levels = levels + 1;
        cfr_sum_levels = levels;
    end
endfunction

// x[n] on the input to y[n] on the output (D_cfr), in tx cycles. A peak's
// pulse word k reads its address lambda + 1 + k cycles after x[n0], and
// its product reaches the output 9 + levels cycles after the address.
function integer cfr_delay;
    input integer generators;
    input integer length;
    input integer window;
    input integer stages;
    cfr_delay = cfr_offer_latency(window, stages) + length / 2 + 10 + cfr_sum_levels(generators);
endfunction
