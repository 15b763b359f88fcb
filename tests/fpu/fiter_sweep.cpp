#include <cstdint>
#include <cstdio>
#include <cstring>
#include <xmmintrin.h>
#include <pmmintrin.h>
#include "Vupb_fiter.h"
#include "verilated.h"

static float as_float(uint32_t bits) { float f; memcpy(&f, &bits, 4); return f; }
static uint32_t as_bits(float f) { uint32_t b; memcpy(&b, &f, 4); return b; }

static void tick(Vupb_fiter *unit)
{
    unit->clk = 0;
    unit->eval();
    unit->clk = 1;
    unit->eval();
}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    _MM_SET_FLUSH_ZERO_MODE(_MM_FLUSH_ZERO_ON);
    _MM_SET_DENORMALS_ZERO_MODE(_MM_DENORMALS_ZERO_ON);

    Vupb_fiter *unit = new Vupb_fiter;
    unit->rst_n = 0;
    unit->start = 0;
    unit->out_ack = 0;
    tick(unit);
    tick(unit);
    unit->rst_n = 1;

    // Every fraction: reciprocal at one exponent, square root at both exponent parities
    const uint32_t exponents[3] = {127, 127, 128};
    const int operations[3] = {0, 1, 1};
    long passed = 0, failed = 0;
    for (int pass = 0; pass < 3; pass++) {
        for (uint32_t fraction = 0; fraction < (1u << 23); fraction++) {
            uint32_t operand = (exponents[pass] << 23) | fraction;
            __m128 x = _mm_set_ss(as_float(operand));
            uint32_t want = operations[pass] ? as_bits(_mm_cvtss_f32(_mm_sqrt_ss(x)))
                                             : as_bits(_mm_cvtss_f32(_mm_div_ss(_mm_set_ss(1.0f), x)));
            unit->start = 1;
            unit->op = operations[pass];
            unit->operand = operand;
            tick(unit);
            unit->start = 0;
            int cycles = 1;
            while (!unit->out_valid && cycles < 40) {
                tick(unit);
                cycles++;
            }
            uint32_t got = unit->out_result;
            unit->out_ack = 1;
            tick(unit);
            unit->out_ack = 0;
            if (got == want && cycles == (operations[pass] ? 13 : 15)) {
                passed++;
            } else {
                if (failed < 10)
                    printf("MISMATCH op %d operand %08x -> %08x, expected %08x, %d cycles\n",
                           operations[pass], operand, got, want, cycles);
                failed++;
            }
        }
    }
    unit->final();
    delete unit;
    printf("%ld passed, %ld failed\n", passed, failed);
    return failed != 0;
}
