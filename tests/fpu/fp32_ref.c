#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <xmmintrin.h>
#include <pmmintrin.h>

static uint64_t rng_state = 0x9E3779B97F4A7C15ull;

static uint32_t next_random(void)
{
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return (uint32_t)(rng_state >> 16);
}

static uint32_t pick(uint32_t n) { return next_random() % n; }

static float as_float(uint32_t bits) { float f; memcpy(&f, &bits, 4); return f; }
static uint32_t as_bits(float f) { uint32_t b; memcpy(&b, &f, 4); return b; }

static uint32_t pack(uint32_t sign, uint32_t exponent, uint32_t fraction)
{
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

static uint32_t random_fraction(void)
{
    switch (pick(6)) {
    case 0: return 0;
    case 1: return 0x7FFFFF;
    case 2: return 0x7FFFFF ^ (1u << pick(23));
    case 3: return 1u << pick(23);
    default: return next_random() & 0x7FFFFF;
    }
}

// OPERAND CLASSES
static uint32_t random_operand(void)
{
    uint32_t sign = next_random() & 1;
    switch (pick(16)) {
    case 0: return pack(sign, 0, 0);
    case 1: return pack(sign, 0xFF, 0);
    case 2: return pack(next_random() & 1, 0xFF, 1 + pick(0x7FFFFF));
    case 3: return pack(sign, 0, 1 + pick(0x7FFFFF));
    case 4: return pack(sign, 250 + pick(5), random_fraction());
    case 5: return pack(sign, 1 + pick(6), random_fraction());
    case 6: return pack(sign, 120 + pick(16), random_fraction());
    case 7: return next_random();
    default: return pack(sign, 1 + pick(254), random_fraction());
    }
}

// Second operand related to the first, to reach equal exponents, cancellation and the range edges
static uint32_t related_operand(uint32_t first, int for_multiply)
{
    uint32_t sign = next_random() & 1;
    uint32_t exponent = (first >> 23) & 0xFF;
    int target;
    switch (pick(8)) {
    case 0: return pack(sign, exponent, random_fraction());
    case 1: return (first ^ (next_random() & 0xF)) ^ (sign << 31);
    case 2: return first ^ 0x80000000u;
    case 3:
        target = (int)exponent + (int)pick(56) - 28;
        if (target < 1) target = 1;
        if (target > 254) target = 254;
        return pack(sign, (uint32_t)target, random_fraction());
    case 4:
        if (!for_multiply) return pack(sign, exponent ? exponent - 1 : 0, 0x7FFFFF);
        target = 381 - (int)exponent + (int)pick(5) - 2;
        if (target < 1) target = 1;
        if (target > 254) target = 254;
        return pack(sign, (uint32_t)target, random_fraction());
    case 5:
        if (!for_multiply) return pack(sign, exponent, 0);
        target = 127 - (int)exponent + (int)pick(5) - 1;
        if (target < 1) target = 1;
        if (target > 254) target = 254;
        return pack(sign, (uint32_t)target, random_fraction());
    default: return random_operand();
    }
}

static const uint32_t corners[] = {
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3FC00000, 0x3F7FFFFF, 0x3F800001, 0x40000000, 0x40490FDB,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
    0x7F800001, 0x7FBFFFFF, 0x01000000, 0x00800001, 0x1F800000, 0x5F800000, 0x3EAAAAAB,
};
#define CORNERS (sizeof(corners) / sizeof(corners[0]))

int main(int argc, char **argv)
{
    if (argc < 3) {
        fprintf(stderr, "usage: %s OUTPUT_DIR RANDOM_COUNT [SEED]\n", argv[0]);
        return 2;
    }
    const char *folder = argv[1];
    long count = atol(argv[2]);
    if (argc > 3) rng_state ^= strtoull(argv[3], NULL, 0) * 0x2545F4914F6CDD1Dull;

    _MM_SET_FLUSH_ZERO_MODE(_MM_FLUSH_ZERO_ON);
    _MM_SET_DENORMALS_ZERO_MODE(_MM_DENORMALS_ZERO_ON);
    if ((_mm_getcsr() & 0x8040) != 0x8040) {
        fprintf(stderr, "FTZ and DAZ did not take effect\n");
        return 1;
    }

    char path[4096];
    snprintf(path, sizeof path, "%s/fmul.vec", folder);
    FILE *mul = fopen(path, "w");
    snprintf(path, sizeof path, "%s/fadd.vec", folder);
    FILE *add = fopen(path, "w");
    snprintf(path, sizeof path, "%s/fiter.vec", folder);
    FILE *iter = fopen(path, "w");
    if (!mul || !add || !iter) {
        fprintf(stderr, "cannot write vectors in %s\n", folder);
        return 1;
    }

    // DIRECTED CORNERS
    for (unsigned i = 0; i < CORNERS; i++) {
        for (unsigned j = 0; j < CORNERS; j++) {
            __m128 x = _mm_set_ss(as_float(corners[i]));
            __m128 y = _mm_set_ss(as_float(corners[j]));
            fprintf(mul, "%08x %08x %08x\n", corners[i], corners[j], as_bits(_mm_cvtss_f32(_mm_mul_ss(x, y))));
            fprintf(add, "%08x %08x 0 %08x\n", corners[i], corners[j], as_bits(_mm_cvtss_f32(_mm_add_ss(x, y))));
            fprintf(add, "%08x %08x 1 %08x\n", corners[i], corners[j], as_bits(_mm_cvtss_f32(_mm_sub_ss(x, y))));
        }
        __m128 x = _mm_set_ss(as_float(corners[i]));
        fprintf(iter, "0 %08x %08x\n", corners[i], as_bits(_mm_cvtss_f32(_mm_div_ss(_mm_set_ss(1.0f), x))));
        fprintf(iter, "1 %08x %08x\n", corners[i], as_bits(_mm_cvtss_f32(_mm_sqrt_ss(x))));
    }

    // Reciprocals at the bottom of the normal range and exact powers of two
    for (uint32_t e = 250; e < 255; e++) {
        for (uint32_t k = 0; k < 64; k++) {
            uint32_t bits = pack(k & 1, e, k < 32 ? 0x7FFFFF - k : k);
            __m128 x = _mm_set_ss(as_float(bits));
            fprintf(iter, "0 %08x %08x\n", bits, as_bits(_mm_cvtss_f32(_mm_div_ss(_mm_set_ss(1.0f), x))));
        }
    }

    // Products just below the normal range or the overflow threshold, which rounding carries across
    for (int n = 0; n < 4000; n++) {
        uint64_t top = 1ull << 47;
        uint64_t window = 1ull << 22;
        uint32_t ma, mb;
        do {
            ma = 0x800000u | (next_random() & 0x7FFFFF);
            mb = (uint32_t)((top - 1) / ma);
        } while (mb < 0x800000u || mb > 0xFFFFFFu || top - (uint64_t)ma * mb >= window);
        uint32_t ea = (n & 1) ? 130 + pick(100) : 20 + pick(90);
        uint32_t eb = ((n & 1) ? 381 : 127) - ea;
        if (eb > 254) {
            ea += eb - 254;
            eb = 254;
        }
        uint32_t sign = next_random() & 1;
        uint32_t a = pack(sign, ea, ma);
        uint32_t b = pack(next_random() & 1, eb, mb);
        __m128 x = _mm_set_ss(as_float(a));
        __m128 y = _mm_set_ss(as_float(b));
        fprintf(mul, "%08x %08x %08x\n", a, b, as_bits(_mm_cvtss_f32(_mm_mul_ss(x, y))));
    }

    // RANDOM OPERANDS
    for (long n = 0; n < count; n++) {
        uint32_t a = random_operand();
        uint32_t b = pick(2) ? related_operand(a, 1) : random_operand();
        __m128 x = _mm_set_ss(as_float(a));
        __m128 y = _mm_set_ss(as_float(b));
        fprintf(mul, "%08x %08x %08x\n", a, b, as_bits(_mm_cvtss_f32(_mm_mul_ss(x, y))));

        a = random_operand();
        b = pick(4) ? related_operand(a, 0) : random_operand();
        x = _mm_set_ss(as_float(a));
        y = _mm_set_ss(as_float(b));
        if (pick(2))
            fprintf(add, "%08x %08x 1 %08x\n", a, b, as_bits(_mm_cvtss_f32(_mm_sub_ss(x, y))));
        else
            fprintf(add, "%08x %08x 0 %08x\n", a, b, as_bits(_mm_cvtss_f32(_mm_add_ss(x, y))));

        a = random_operand();
        if ((n & 1) && pick(8))
            a &= 0x7FFFFFFFu;
        x = _mm_set_ss(as_float(a));
        if (n & 1)
            fprintf(iter, "1 %08x %08x\n", a, as_bits(_mm_cvtss_f32(_mm_sqrt_ss(x))));
        else
            fprintf(iter, "0 %08x %08x\n", a, as_bits(_mm_cvtss_f32(_mm_div_ss(_mm_set_ss(1.0f), x))));
    }

    fclose(mul);
    fclose(add);
    fclose(iter);
    return 0;
}
