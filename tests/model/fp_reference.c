#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <math.h>
#include <xmmintrin.h>

enum { OP_ADD, OP_SUB, OP_MUL, OP_RECIP, OP_SQRT, OP_SCALE, OPS };

static const char *op_names[OPS] = {"add", "sub", "mul", "recip", "sqrt", "scale"};

/* RANDOM NUMBERS */

static uint64_t state = 0x9E3779B97F4A7C15ull;

static uint64_t next(void)
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
}

static uint32_t below(uint32_t n)
{
    return (uint32_t)(next() % n);
}

static uint32_t bits_of(float f)
{
    uint32_t u;
    memcpy(&u, &f, 4);
    return u;
}

static float float_of(uint32_t u)
{
    float f;
    memcpy(&f, &u, 4);
    return f;
}

static uint32_t make(uint32_t sign, uint32_t exponent, uint32_t fraction)
{
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

/* OPERAND CLASSES */

static uint32_t fraction_pattern(void)
{
    switch (below(6)) {
    case 0: return 0;
    case 1: return 0x7FFFFF;
    case 2: return 1;
    case 3: return 0x400000;
    case 4: return 0x7FFFFF - below(4);
    default: return below(16);
    }
}

static uint32_t operand(void)
{
    uint32_t sign = below(2);

    switch (below(13)) {
    case 0:
    case 1: return (uint32_t)next();
    case 2: return make(sign, 0, 0);
    case 3: return make(sign, 255, 0);
    case 4: return make(sign, 255, 1 + below(0x7FFFFF));
    case 5: return make(sign, 0, 1 + below(0x7FFFFF));
    case 6: return make(sign, 1 + below(8), (uint32_t)next());
    case 7: return make(sign, 246 + below(9), (uint32_t)next());
    case 8: return make(sign, 112 + below(31), (uint32_t)next());
    case 9: return make(sign, 1 + below(254), fraction_pattern());
    case 10: return make(sign, below(2) ? 1 : 254, below(2) ? 0 : 0x7FFFFF);
    case 11: return bits_of((float)(1 + below(4096))) ^ (sign << 31);
    default: return make(sign, 120 + below(16), (uint32_t)next());
    }
}

/* move a pattern by a few units in the last place, staying inside its sign */
static uint32_t nudge(uint32_t a, int steps)
{
    int64_t magnitude = (int64_t)(a & 0x7FFFFFFF) + steps;
    if (magnitude < 0)
        magnitude = 0;
    if (magnitude > 0x7F7FFFFF)
        magnitude = 0x7F7FFFFF;
    return (a & 0x80000000) | (uint32_t)magnitude;
}

static int small_step(void)
{
    return (int)below(9) - 4;
}

static void add_pair(uint32_t *a, uint32_t *b)
{
    uint32_t x = operand();
    uint32_t y;
    uint32_t exponent;

    switch (below(8)) {
    case 0:
    case 1:
        y = operand();
        break;
    case 2:
        y = make(below(2), (x >> 23) & 0xFF, (uint32_t)next());
        break;
    case 3:
        y = nudge(x ^ 0x80000000, small_step());
        break;
    case 4:
        exponent = (x >> 23) & 0xFF;
        exponent = exponent > 30 ? exponent - below(31) : exponent;
        y = make(below(2), exponent, (uint32_t)next());
        break;
    case 5:
        exponent = (x >> 23) & 0xFF;
        exponent = exponent > 27 ? exponent - 22 - below(6) : exponent;
        y = make(below(2), exponent, fraction_pattern());
        break;
    case 6:
        x = make(below(2), 1 + below(3), (uint32_t)next());
        y = make(below(2), 1 + below(3), (uint32_t)next());
        break;
    default:
        x = make(0, 252 + below(3), (uint32_t)next());
        y = make(0, 252 + below(3), (uint32_t)next());
        if (below(2)) {
            x |= 0x80000000;
            y |= 0x80000000;
        }
        break;
    }
    *a = x;
    *b = y;
}

/* a product close to a target, for the edges of the normal range */
static uint32_t factor_towards(uint32_t a, double target)
{
    double magnitude = fabs((double)float_of(a & 0x7FFFFFFF));
    double quotient;
    uint32_t b;

    if (magnitude == 0.0 || isinf(magnitude) || isnan(magnitude) || ((a >> 23) & 0xFF) == 0)
        return operand();
    quotient = target / magnitude;
    if (quotient < 1.2e-38 || quotient > 3.4e38)
        return operand();
    b = bits_of((float)quotient);
    return nudge(b, small_step()) | (below(2) << 31);
}

static void mul_pair(uint32_t *a, uint32_t *b)
{
    uint32_t x = operand();
    uint32_t y;
    int sum;

    switch (below(7)) {
    case 0:
    case 1:
        y = operand();
        break;
    case 2:
        sum = 127 + (int)below(6) - 3 - (int)((x >> 23) & 0xFF);
        y = make(below(2), sum < 1 ? 1 : (uint32_t)sum, (uint32_t)next());
        break;
    case 3:
        sum = 127 + 254 + (int)below(6) - 3 - (int)((x >> 23) & 0xFF);
        y = make(below(2), sum > 254 ? 254 : (uint32_t)sum, (uint32_t)next());
        break;
    case 4:
        x = make(below(2), 1 + below(254), (uint32_t)next());
        y = factor_towards(x, ldexp(1.0, -126));
        break;
    case 5:
        x = make(below(2), 1 + below(254), (uint32_t)next());
        y = factor_towards(x, ldexp(2.0 - ldexp(1.0, -23), 127));
        break;
    default:
        x = bits_of((float)(1 + below(4096))) ^ (below(2) << 31);
        y = make(below(2), 120 + below(16), next() & 0x7FF000);
        break;
    }
    *a = x;
    *b = y;
}

static uint32_t recip_operand(void)
{
    switch (below(4)) {
    case 0:
    case 1:
        return operand();
    case 2:
        return make(below(2), 252 + below(3), below(2) ? below(64) : 0x7FFFFF - below(64));
    default:
        return nudge(make(below(2), 1 + below(254), 0), small_step());
    }
}

static uint32_t sqrt_operand(void)
{
    uint32_t root;
    float square;

    switch (below(4)) {
    case 0:
        return operand();
    case 1:
        return operand() & 0x7FFFFFFF;
    case 2:
        root = 1 + below(4096);
        square = (float)root * (float)root;
        return make(0, ((bits_of(square) >> 23) & 0xFF) + 2 * (below(100)) - 100,
                    bits_of(square));
    default:
        return nudge(make(0, 1 + below(254), below(2) ? 0 : 0x7FFFFF), small_step());
    }
}

static void scale_pair(uint32_t *a, uint32_t *b)
{
    uint32_t s = operand();
    int level;

    if (below(2)) {
        level = (int)below(256);
    } else {
        level = (int)((s >> 23) & 0xFF) - 2 + (int)below(5);
        if (level < 0)
            level = 0;
        if (level > 255)
            level = 255;
    }
    *a = s;
    *b = (uint32_t)level;
}

/* OPERATIONS ON THE HOST */

static float add(float a, float b) { return a + b; }
static float sub(float a, float b) { return a - b; }
static float mul(float a, float b) { return a * b; }
static float recip(float a) { return 1.0f / a; }

static float root(float a)
{
    return _mm_cvtss_f32(_mm_sqrt_ss(_mm_set_ss(a)));
}

/* level 0 still takes one multiply, which reads a subnormal as zero */
static float scale(float s, int level)
{
    do {
        int step = level > 64 ? 64 : level;
        volatile float factor = ldexpf(1.0f, -step);
        s = s * factor;
        level -= step;
    } while (level > 0);
    return s;
}

static uint32_t canonical(float f)
{
    return isnan(f) ? 0x7FC00000u : bits_of(f);
}

static uint32_t evaluate(int op, uint32_t a, uint32_t b)
{
    float x = float_of(a);
    float y = float_of(b);

    switch (op) {
    case OP_ADD: return canonical(add(x, y));
    case OP_SUB: return canonical(sub(x, y));
    case OP_MUL: return canonical(mul(x, y));
    case OP_RECIP: return canonical(recip(x));
    case OP_SQRT: return canonical(root(x));
    default: return canonical(scale(x, (int)b));
    }
}

/* NODES */

struct child {
    float mass, x, y, z, q[6];
};

struct node {
    int count, leaf, level;
    float root_size, inv_theta, gx, gy, gz;
    struct child children[8];
};

static float uniform(float low, float high)
{
    return low + (high - low) * (float)(next() >> 40) * (1.0f / 16777216.0f);
}

static float special(void)
{
    return float_of(operand());
}

static void random_node(struct node *n, int index)
{
    float size;

    memset(n, 0, sizeof *n);
    n->count = 1 + (int)below(8);
    n->leaf = (int)below(2);
    n->level = below(8) ? (int)below(24) : (int)below(256);
    n->root_size = uniform(0.5f, 4096.0f);
    n->inv_theta = uniform(0.5f, 4.0f);
    size = n->root_size * ldexpf(1.0f, -(n->level > 100 ? 100 : n->level));
    n->gx = uniform(-1000.0f, 1000.0f);
    n->gy = uniform(-1000.0f, 1000.0f);
    n->gz = uniform(-1000.0f, 1000.0f);
    if (index % 50 == 0) {
        n->count = 8;
        n->leaf = index % 100 == 0;
    }

    for (int c = 0; c < 8; c++) {
        struct child *k = &n->children[c];
        k->mass = ldexpf(uniform(1.0f, 2.0f), (int)below(24) - 12);
        k->x = n->gx + uniform(-0.5f, 0.5f) * size;
        k->y = n->gy + uniform(-0.5f, 0.5f) * size;
        k->z = n->gz + uniform(-0.5f, 0.5f) * size;
        for (int i = 0; i < 6; i++)
            k->q[i] = n->leaf ? 0.0f : k->mass * size * size * uniform(-0.1f, 0.1f);
    }

    /* a few nodes carry special values in one field */
    if (index % 8 == 7) {
        struct child *k = &n->children[below((uint32_t)n->count)];
        float *fields[10] = {&k->mass, &k->x, &k->y, &k->z,
                             &k->q[0], &k->q[1], &k->q[2], &k->q[3], &k->q[4], &k->q[5]};
        *fields[below(n->leaf ? 4 : 10)] = special();
    }
    if (index % 16 == 3)
        n->children[0].mass = 0.0f;
    if (index % 32 == 5) {
        for (int c = 0; c < n->count; c++)
            n->children[c].x = ldexpf(n->children[c].x, 100);
    }
    if (index % 32 == 9)
        n->root_size = special();
}

static void compute_node(const struct node *n, uint32_t words[10], uint32_t *radius)
{
    float total = 0.0f, sx = 0.0f, sy = 0.0f, sz = 0.0f;
    float q[6] = {0.0f, 0.0f, 0.0f, 0.0f, 0.0f, 0.0f};
    float inv, cx, cy, cz, ex, ey, ez, offset, cell;

    for (int c = 0; c < n->count; c++) {
        const struct child *k = &n->children[c];
        total = add(total, k->mass);
        sx = add(sx, mul(k->mass, k->x));
        sy = add(sy, mul(k->mass, k->y));
        sz = add(sz, mul(k->mass, k->z));
        if (!n->leaf)
            for (int i = 0; i < 6; i++)
                q[i] = add(q[i], k->q[i]);
    }

    inv = recip(total);
    cx = mul(sx, inv);
    cy = mul(sy, inv);
    cz = mul(sz, inv);

    for (int c = 0; c < n->count; c++) {
        const struct child *k = &n->children[c];
        float dx = sub(k->x, cx);
        float dy = sub(k->y, cy);
        float dz = sub(k->z, cz);
        float r2 = add(add(mul(dx, dx), mul(dy, dy)), mul(dz, dz));
        float mr2 = mul(k->mass, r2);
        float m3 = mul(k->mass, 3.0f);
        float ax = mul(m3, dx);
        float ay = mul(m3, dy);
        float az = mul(m3, dz);
        q[0] = add(q[0], sub(mul(ax, dx), mr2));
        q[1] = add(q[1], sub(mul(ay, dy), mr2));
        q[2] = add(q[2], sub(mul(az, dz), mr2));
        q[3] = add(q[3], mul(ax, dy));
        q[4] = add(q[4], mul(ax, dz));
        q[5] = add(q[5], mul(ay, dz));
    }

    ex = sub(cx, n->gx);
    ey = sub(cy, n->gy);
    ez = sub(cz, n->gz);
    offset = root(add(add(mul(ex, ex), mul(ey, ey)), mul(ez, ez)));
    cell = scale(n->root_size, n->level);
    *radius = canonical(add(mul(cell, n->inv_theta), offset));

    /* record words, low half first */
    words[0] = canonical(total);
    words[1] = canonical(cx);
    words[2] = canonical(cy);
    words[3] = canonical(cz);
    for (int i = 0; i < 6; i++)
        words[4 + i] = canonical(q[i]);
}

/* HOST CHECKS */

static int flush_modes_work(void)
{
    volatile float tiny = float_of(0x00400000);
    volatile float small = float_of(0x00C00000);
    volatile float min_normal = float_of(0x00800000);

    if (bits_of(tiny * 3.0f) != 0)
        return 0;
    if (bits_of(small - min_normal) != 0)
        return 0;
    return 1;
}

int main(int argc, char **argv)
{
    long per_op = 200000;
    int nodes = 400;
    FILE *ops_file;
    FILE *nodes_file;

    if (argc < 3) {
        fprintf(stderr, "usage: %s OPS_FILE NODES_FILE [PER_OP [NODES [SEED]]]\n", argv[0]);
        return 2;
    }
    if (argc > 3)
        per_op = atol(argv[3]);
    if (argc > 4)
        nodes = atoi(argv[4]);
    if (argc > 5)
        state ^= strtoull(argv[5], NULL, 0) * 0x2545F4914F6CDD1Dull;

    /* flush to zero (bit 15) and denormals are zero (bit 6), nearest even */
    _mm_setcsr((_mm_getcsr() & ~0x6000u) | 0x8040u);
    if (!flush_modes_work()) {
        fprintf(stderr, "error: the host does not flush subnormals\n");
        return 2;
    }

    ops_file = fopen(argv[1], "w");
    nodes_file = fopen(argv[2], "w");
    if (!ops_file || !nodes_file) {
        fprintf(stderr, "error: cannot write the vector files\n");
        return 2;
    }

    fprintf(ops_file, "%08lx\n", per_op * OPS);
    for (int op = 0; op < OPS; op++) {
        for (long i = 0; i < per_op; i++) {
            uint32_t a = 0, b = 0;
            switch (op) {
            case OP_ADD: add_pair(&a, &b); break;
            case OP_SUB:
                add_pair(&a, &b);
                b ^= below(2) << 31;
                break;
            case OP_MUL: mul_pair(&a, &b); break;
            case OP_RECIP: a = recip_operand(); break;
            case OP_SQRT: a = sqrt_operand(); break;
            default: scale_pair(&a, &b); break;
            }
            fprintf(ops_file, "%x %08x %08x %08x\n", op, a, b, evaluate(op, a, b));
        }
        fprintf(stderr, "%s: %ld vectors\n", op_names[op], per_op);
    }

    fprintf(nodes_file, "%08x\n", nodes);
    for (int i = 0; i < nodes; i++) {
        struct node n;
        uint32_t words[10];
        uint32_t radius;

        random_node(&n, i);
        compute_node(&n, words, &radius);
        fprintf(nodes_file, "%x %x %02x %08x %08x %08x %08x %08x\n", n.count, n.leaf, n.level,
                bits_of(n.root_size), bits_of(n.inv_theta), bits_of(n.gx), bits_of(n.gy),
                bits_of(n.gz));
        for (int c = 0; c < 8; c++) {
            const struct child *k = &n.children[c];
            fprintf(nodes_file, "%08x %08x %08x %08x", bits_of(k->mass), bits_of(k->x),
                    bits_of(k->y), bits_of(k->z));
            for (int j = 0; j < 6; j++)
                fprintf(nodes_file, " %08x", bits_of(k->q[j]));
            fprintf(nodes_file, "\n");
        }
        for (int w = 0; w < 10; w++)
            fprintf(nodes_file, "%08x ", words[w]);
        fprintf(nodes_file, "%08x\n", radius);
    }
    fprintf(stderr, "nodes: %d\n", nodes);

    if (fclose(ops_file) != 0 || fclose(nodes_file) != 0) {
        fprintf(stderr, "error: cannot finish the vector files\n");
        return 2;
    }
    return 0;
}
