// Clock driver of the time base testbench

#include <cmath>
#include <cstdint>
#include <memory>

#include "Vtb_timebase.h"
#include "verilated.h"

namespace {

// One free-running clock whose half period (in femtoseconds) and start the testbench sets
// Each edge is placed from the start of the run and rounded to a picosecond
// on its own, so the rounding does not add up over a second.
struct Clock {
    int64_t start = 0;
    int64_t half = 0;
    int64_t edges = 0;
    int run = 0;

    int64_t next() const { return start + ((edges + 1) * half + 500) / 1000; }
};

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vtb_timebase>(context.get());

    // Run clk_pool at 125 MHz and clk_ctl at 62.5 MHz on aligned edges, in picoseconds
    Clock pool{0, 4000000};
    Clock ctl{0, 8000000};
    Clock reference;
    Clock divided;
    int stops = 0;
    top->clk_pool = 0;
    top->clk_ctl = 0;
    top->ref_10m = 0;
    top->adc_divided = 0;
    top->eval();

    while (!context->gotFinish()) {
        int64_t now = std::min(pool.next(), ctl.next());
        context->time(now);
        if (pool.next() == now) { top->clk_pool = !top->clk_pool; pool.edges++; }
        if (ctl.next() == now) { top->clk_ctl = !top->clk_ctl; ctl.edges++; }

        // Apply the 10 MHz and divided clock edges on the next rising clk_ctl edge
        // Only clk_ctl synchronizers sample them, so an edge between two clk_ctl
        // edges is seen exactly as if it were evaluated at its own time, and the
        // model is evaluated far less often.
        if (top->clk_ctl) {
            while (reference.half > 0 && reference.next() <= now) {
                top->ref_10m = !top->ref_10m;
                reference.edges++;
            }
            while (divided.half > 0 && divided.next() <= now) {
                top->adc_divided = !top->adc_divided;
                divided.edges++;
            }
        }
        top->eval();

        // Restart a clock from this edge when the testbench sets it
        if (top->reference_run != reference.run) {
            reference = Clock{now, top->reference_half_fs, 0, top->reference_run};
        }
        if (top->divided_run != divided.run) {
            divided = Clock{now, top->divided_half_fs, 0, top->divided_run};
        }

        // Stop the ADC clock from this edge, which delays every later toggle
        if (top->divided_stops != stops) {
            divided.start += top->divided_stop_ps;
            stops = top->divided_stops;
        }
    }
    top->final();
    return 0;
}
