package upb_model_pkg;

  import upb_pkg::*;

  localparam logic [31:0] FP_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP_THREE = 32'h4040_0000;

  // TYPES
  typedef struct packed {
    logic [5:0][31:0] q;  // xx, yy, zz, xy, xz, yz at index 0 to 5
    logic [31:0] z;
    logic [31:0] y;
    logic [31:0] x;
    logic [31:0] mass;
  } child_t;

  typedef struct packed {
    logic [8:0] slot;
    logic leaf;
    logic [7:0] level;
    logic [3:0] count;
    logic [8:0] first;
    logic [31:0] center_z;
    logic [31:0] center_y;
    logic [31:0] center_x;
  } node_t;

  typedef struct packed {
    logic [8:0] parent;
    logic root;
    logic leaf;
    logic [7:0] level;
    logic [3:0] count;
    logic [8:0] first;
    logic [31:0] center_z;
    logic [31:0] center_y;
    logic [31:0] center_x;
  } descriptor_t;

  typedef struct packed {
    logic [4:0][63:0] words;
    logic [31:0] radius;
  } node_result_t;

  // FIELDS
  function automatic logic fp_is_zero(input logic [31:0] a);
    return a[30:23] == 8'd0;
  endfunction

  function automatic logic fp_is_inf(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] == 23'd0;
  endfunction

  function automatic logic fp_is_nan(input logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 23'd0;
  endfunction

  function automatic logic [31:0] fp_zero(input logic sign);
    return {sign, 31'd0};
  endfunction

  function automatic logic [31:0] fp_inf(input logic sign);
    return {sign, 8'hFF, 23'd0};
  endfunction

  // ROUNDING
  // The value is significand * 2^exponent, with sticky standing for nonzero bits below the
  // significand. A caller that sets sticky must give at least 26 significant bits.
  function automatic logic [31:0] fp_round(input logic sign, input int exponent,
                                           input logic [63:0] significand, input logic sticky);
    int msb;
    int shift;
    int biased;
    logic [63:0] kept;
    logic [63:0] rest;
    logic guard;
    logic lower;

    if (significand == 64'd0)
      return fp_zero(sign);

    msb = 0;
    for (int i = 0; i < 64; i++)
      if (significand[i])
        msb = i;

    shift = msb - 23;
    if (shift > 0) begin
      kept = significand >> shift;
      rest = significand & ((64'd1 << shift) - 64'd1);
      guard = rest[shift-1];
      lower = sticky || ((rest & ((64'd1 << (shift - 1)) - 64'd1)) != 64'd0);
      if (guard && (lower || kept[0]))
        kept = kept + 64'd1;
    end else begin
      kept = significand << (-shift);
    end

    if (kept[24]) begin
      kept = kept >> 1;
      msb = msb + 1;
    end

    biased = msb + exponent + 127;
    if (biased >= 255)
      return fp_inf(sign);
    if (biased <= 0)
      return fp_zero(sign);
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  // ADD AND SUBTRACT
  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] larger;
    logic [31:0] smaller;
    int distance;
    logic [63:0] larger_sig;
    logic [63:0] smaller_sig;
    logic [63:0] sum;
    logic sticky;

    if (fp_is_nan(a) || fp_is_nan(b))
      return FP_NAN;
    if (fp_is_inf(a) && fp_is_inf(b))
      return (a[31] == b[31]) ? a : FP_NAN;
    if (fp_is_inf(a))
      return a;
    if (fp_is_inf(b))
      return b;
    if (fp_is_zero(a) && fp_is_zero(b))
      return fp_zero(a[31] & b[31]);
    if (fp_is_zero(a))
      return b;
    if (fp_is_zero(b))
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end

    // align with a jammed sticky bit
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_sig = {41'd1, larger[22:0]} << 32;
    smaller_sig = {41'd1, smaller[22:0]} << 32;
    if (distance >= 40) begin
      sticky = 1'b1;
      smaller_sig = 64'd0;
    end else begin
      sticky = (smaller_sig & ((64'd1 << distance) - 64'd1)) != 64'd0;
      smaller_sig = smaller_sig >> distance;
    end
    smaller_sig[0] = smaller_sig[0] | sticky;

    if (larger[31] == smaller[31])
      sum = larger_sig + smaller_sig;
    else
      sum = larger_sig - smaller_sig;

    if (sum == 64'd0)
      return fp_zero(1'b0);
    return fp_round(larger[31], int'(larger[30:23]) - 182, sum, 1'b0);
  endfunction

  function automatic logic [31:0] fp_sub(input logic [31:0] a, input logic [31:0] b);
    return fp_add(a, {~b[31], b[30:0]});
  endfunction

  // MULTIPLY
  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    logic sign;
    logic [63:0] product;

    sign = a[31] ^ b[31];
    if (fp_is_nan(a) || fp_is_nan(b))
      return FP_NAN;
    if ((fp_is_inf(a) && fp_is_zero(b)) || (fp_is_zero(a) && fp_is_inf(b)))
      return FP_NAN;
    if (fp_is_inf(a) || fp_is_inf(b))
      return fp_inf(sign);
    if (fp_is_zero(a) || fp_is_zero(b))
      return fp_zero(sign);

    product = {41'd1, a[22:0]} * {41'd1, b[22:0]};
    return fp_round(sign, int'(a[30:23]) + int'(b[30:23]) - 300, product, 1'b0);
  endfunction

  // RECIPROCAL
  function automatic logic [31:0] fp_recip(input logic [31:0] a);
    logic [63:0] divisor;
    logic [63:0] quotient;
    logic [63:0] remainder;

    if (fp_is_nan(a))
      return FP_NAN;
    if (fp_is_inf(a))
      return fp_zero(a[31]);
    if (fp_is_zero(a))
      return fp_inf(a[31]);

    divisor = {41'd1, a[22:0]};
    quotient = (64'd1 << 60) / divisor;
    remainder = (64'd1 << 60) % divisor;
    return fp_round(a[31], 90 - int'(a[30:23]), quotient, remainder != 64'd0);
  endfunction

  // SQUARE ROOT
  function automatic logic [31:0] fp_sqrt(input logic [31:0] a);
    int exponent;
    logic [63:0] radicand;
    logic [63:0] root;
    logic [63:0] rest;
    logic [63:0] trial;

    if (fp_is_nan(a))
      return FP_NAN;
    if (fp_is_zero(a))
      return fp_zero(a[31]);
    if (a[31])
      return FP_NAN;
    if (fp_is_inf(a))
      return a;

    exponent = int'(a[30:23]) - 150;
    radicand = {41'd1, a[22:0]};
    if (exponent % 2 != 0) begin
      radicand = radicand << 1;
      exponent = exponent - 1;
    end
    radicand = radicand << 38;

    // bitwise integer root
    rest = radicand;
    root = 64'd0;
    for (int i = 31; i >= 0; i--) begin
      trial = root + (64'd1 << (2 * i));
      if (rest >= trial) begin
        rest = rest - trial;
        root = (root >> 1) + (64'd1 << (2 * i));
      end else begin
        root = root >> 1;
      end
    end

    return fp_round(1'b0, exponent / 2 - 19, root, rest != 64'd0);
  endfunction

  // SCALE BY POWER OF TWO
  function automatic logic [31:0] fp_scale(input logic [31:0] s, input logic [7:0] level);
    int biased;

    if (fp_is_nan(s))
      return FP_NAN;
    if (fp_is_inf(s))
      return s;
    if (fp_is_zero(s))
      return fp_zero(s[31]);

    biased = int'(s[30:23]) - int'(level);
    if (biased <= 0)
      return fp_zero(s[31]);
    return {s[31], biased[7:0], s[22:0]};
  endfunction

  // NODE COMPUTATION
  function automatic node_result_t node_compute(input child_t [7:0] children, input int count,
                                                input logic leaf,
                                                input logic [31:0] gx, input logic [31:0] gy,
                                                input logic [31:0] gz, input logic [7:0] level,
                                                input logic [31:0] root_size,
                                                input logic [31:0] inv_theta);
    node_result_t result;
    logic [31:0] total_mass;
    logic [31:0] sum_x;
    logic [31:0] sum_y;
    logic [31:0] sum_z;
    logic [5:0][31:0] quad;
    logic [31:0] inv;
    logic [31:0] cx;
    logic [31:0] cy;
    logic [31:0] cz;
    logic [31:0] dx;
    logic [31:0] dy;
    logic [31:0] dz;
    logic [31:0] r2;
    logic [31:0] mr2;
    logic [31:0] m3;
    logic [31:0] ax;
    logic [31:0] ay;
    logic [31:0] az;
    logic [31:0] ex;
    logic [31:0] ey;
    logic [31:0] ez;
    logic [31:0] offset;
    logic [31:0] cell_size;
    child_t child;

    total_mass = 32'd0;
    sum_x = 32'd0;
    sum_y = 32'd0;
    sum_z = 32'd0;
    quad = '0;

    // pass 1
    for (int c = 0; c < count; c++) begin
      child = children[c];
      total_mass = fp_add(total_mass, child.mass);
      sum_x = fp_add(sum_x, fp_mul(child.mass, child.x));
      sum_y = fp_add(sum_y, fp_mul(child.mass, child.y));
      sum_z = fp_add(sum_z, fp_mul(child.mass, child.z));
      if (!leaf)
        for (int k = 0; k < 6; k++)
          quad[k] = fp_add(quad[k], child.q[k]);
    end

    inv = fp_recip(total_mass);
    cx = fp_mul(sum_x, inv);
    cy = fp_mul(sum_y, inv);
    cz = fp_mul(sum_z, inv);

    // pass 2
    for (int c = 0; c < count; c++) begin
      child = children[c];
      dx = fp_sub(child.x, cx);
      dy = fp_sub(child.y, cy);
      dz = fp_sub(child.z, cz);
      r2 = fp_add(fp_add(fp_mul(dx, dx), fp_mul(dy, dy)), fp_mul(dz, dz));
      mr2 = fp_mul(child.mass, r2);
      m3 = fp_mul(child.mass, FP_THREE);
      ax = fp_mul(m3, dx);
      ay = fp_mul(m3, dy);
      az = fp_mul(m3, dz);
      quad[0] = fp_add(quad[0], fp_sub(fp_mul(ax, dx), mr2));
      quad[1] = fp_add(quad[1], fp_sub(fp_mul(ay, dy), mr2));
      quad[2] = fp_add(quad[2], fp_sub(fp_mul(az, dz), mr2));
      quad[3] = fp_add(quad[3], fp_mul(ax, dy));
      quad[4] = fp_add(quad[4], fp_mul(ax, dz));
      quad[5] = fp_add(quad[5], fp_mul(ay, dz));
    end

    // opening radius
    ex = fp_sub(cx, gx);
    ey = fp_sub(cy, gy);
    ez = fp_sub(cz, gz);
    offset = fp_sqrt(fp_add(fp_add(fp_mul(ex, ex), fp_mul(ey, ey)), fp_mul(ez, ez)));
    cell_size = fp_scale(root_size, level);

    result.radius = fp_add(fp_mul(cell_size, inv_theta), offset);
    result.words[0] = {cx, total_mass};
    result.words[1] = {cz, cy};
    result.words[2] = {quad[1], quad[0]};
    result.words[3] = {quad[3], quad[2]};
    result.words[4] = {quad[5], quad[4]};
    return result;
  endfunction

  // RECORDS AND CHILDREN
  function automatic child_t child_from_record(input logic [4:0][63:0] words);
    child_t child;
    child.mass = words[0][31:0];
    child.x = words[0][63:32];
    child.y = words[1][31:0];
    child.z = words[1][63:32];
    child.q[0] = words[2][31:0];
    child.q[1] = words[2][63:32];
    child.q[2] = words[3][31:0];
    child.q[3] = words[3][63:32];
    child.q[4] = words[4][31:0];
    child.q[5] = words[4][63:32];
    return child;
  endfunction

  function automatic logic [4:0][63:0] record_from_child(input child_t child);
    logic [4:0][63:0] words;
    words[0] = {child.x, child.mass};
    words[1] = {child.z, child.y};
    words[2] = {child.q[1], child.q[0]};
    words[3] = {child.q[3], child.q[2]};
    words[4] = {child.q[5], child.q[4]};
    return words;
  endfunction

  // PARTICLES
  function automatic logic [127:0] particle_pack(input logic [31:0] x, input logic [31:0] y,
                                                 input logic [31:0] z, input logic [31:0] mass);
    return {mass, z, y, x};
  endfunction

  function automatic child_t particle_child(input logic [127:0] particle);
    child_t child;
    child = '0;
    child.x = particle[31:0];
    child.y = particle[63:32];
    child.z = particle[95:64];
    child.mass = particle[127:96];
    return child;
  endfunction

  function automatic logic [63:0] particle_beat(input child_t particle, input logic beat);
    return beat ? {particle.z, particle.y} : {particle.x, particle.mass};
  endfunction

  // DESCRIPTORS AND DISPATCH WORDS
  function automatic logic [127:0] descriptor_pack(input descriptor_t descriptor);
    return descriptor;
  endfunction

  function automatic descriptor_t descriptor_unpack(input logic [127:0] data);
    return data;
  endfunction

  function automatic logic [NODE_W-1:0] node_pack(input node_t node);
    return node;
  endfunction

  function automatic node_t node_unpack(input logic [NODE_W-1:0] data);
    return data;
  endfunction

  // MEMORY ADDRESSES
  function automatic logic [ADDR_W-1:0] mem_addr(input logic space, input logic [8:0] index,
                                                  input logic [2:0] word);
    return {space, index, word};
  endfunction

  function automatic logic mem_addr_space(input logic [ADDR_W-1:0] addr);
    return addr[12];
  endfunction

  function automatic logic [8:0] mem_addr_index(input logic [ADDR_W-1:0] addr);
    return addr[11:3];
  endfunction

  function automatic logic [2:0] mem_addr_word(input logic [ADDR_W-1:0] addr);
    return addr[2:0];
  endfunction

  // RESULT BEATS
  function automatic logic [31:0] result_header(input logic [8:0] slot, input logic [7:0] level,
                                                input logic leaf, input logic root,
                                                input logic [8:0] parent, input logic [3:0] count);
    return {count, parent, root, leaf, level, slot};
  endfunction

  function automatic logic [2:0][127:0] result_beats(input logic [31:0] header,
                                                     input node_result_t result);
    logic [2:0][127:0] beats;
    beats[0] = {result.words[1][31:0], result.words[0][63:32], result.words[0][31:0], header};
    beats[1] = {result.words[3][31:0], result.words[2][63:32], result.words[2][31:0],
                result.words[1][63:32]};
    beats[2] = {result.radius, result.words[4][63:32], result.words[4][31:0],
                result.words[3][63:32]};
    return beats;
  endfunction

endpackage
