`timescale 1ns / 1ps

package mpc_tb_model;

  // CONSTANTS
  localparam int STAGES = 12;
  localparam int STREAMS = 8;
  localparam int LAMBDA_SHIFT = 8;
  localparam longint ENERGY_FLOOR = 64'h1000;
  localparam longint ENERGY_INIT = 64'h1000;
  localparam int LADDER_SHIFT = 17;
  localparam longint CM_R2 = 64'h2000;
  localparam int QUALITY_SHIFT = 4;
  localparam longint W0_INIT = 64'h4000;
  localparam longint G_ONE = 64'h8000;

  // Loop bounds are variables, so that the simulator compiles the stage loop instead of unrolling it.
  int stage_count = STAGES;
  int stream_count = STREAMS;

  // STATE
  typedef struct packed {
    logic [31:0] kf;
    logic [31:0] kb;
    logic [31:0] fe;
    logic [31:0] be;
    logic [31:0] w;
    logic [31:0] bd;
  } context_t;

  typedef struct packed {
    context_t [STAGES-1:0] stage;
    logic [31:0] yp;
    logic [15:0] q;
    logic [31:0] e;
  } stream_t;

  typedef stream_t [STREAMS-1:0] chip_t;

  // FIELD ACCESS
  function automatic longint re(logic [31:0] value);
    return longint'($signed(value[31:16]));
  endfunction

  function automatic longint im(logic [31:0] value);
    return longint'($signed(value[15:0]));
  endfunction

  function automatic logic [31:0] pack(longint real_part, longint imag_part);
    return {real_part[15:0], imag_part[15:0]};
  endfunction

  // ARITHMETIC HELPERS
  function automatic longint sat16(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  function automatic longint satu32(longint x);
    if (x > 64'sh0_FFFF_FFFF)
      return 64'sh0_FFFF_FFFF;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic longint clamp16u(longint x);
    if (x > 65535)
      return 65535;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic longint rnd(longint x, int s);
    return (x + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  // RECIPROCAL
  function automatic longint seed(int i);
    longint divisor;
    longint value;
    if (i >= 64)
      return 32768;
    divisor = 64 + longint'(i);
    value = ((64'sd1 <<< 23) + divisor) / (2 * divisor);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic void recip(input longint energy, output longint mant, output int shift);
    logic [31:0] norm;
    int index;
    longint frac;
    longint floored;
    floored = (energy < ENERGY_FLOOR) ? ENERGY_FLOOR : energy;
    norm = floored[31:0];
    shift = 0;
    while (!norm[31]) begin
      norm = norm << 1;
      shift++;
    end
    index = int'(norm[30:25]);
    frac = longint'(norm[24:15]);
    mant = seed(index) - (((seed(index) - seed(index + 1)) * frac) >>> 10);
    mant = mant & 64'hFFFF;
  endfunction

  // LATTICE STAGE
  // The loop state is passed as f, b, y (complex words) and g; ctx is updated in place.
  function automatic void stage(inout logic [31:0] f, inout logic [31:0] b, inout logic [31:0] y,
                                inout longint g, inout context_t ctx, input logic [31:0] e);
    longint kf_re, kf_im, kb_re, kb_im, w_re, w_im, bd_re, bd_im;
    longint f_re, f_im, b_re, b_im, y_re, y_im, e_re, e_im;
    longint f1_re, f1_im, b1_re, b1_im, y1_re, y1_im;
    longint pb, pf, be_new, fe_new, be_old, fe_old;
    longint mant_b, mant_f;
    int shift_b, shift_f;
    longint hb, gh, g1, scale_b, scale_f;
    longint pf_re, pf_im, pbk_re, pbk_im;
    longint kf_new_re, kf_new_im, kb_new_re, kb_new_im, w_new_re, w_new_im;

    kf_re = re(ctx.kf);
    kf_im = im(ctx.kf);
    kb_re = re(ctx.kb);
    kb_im = im(ctx.kb);
    w_re = re(ctx.w);
    w_im = im(ctx.w);
    bd_re = re(ctx.bd);
    bd_im = im(ctx.bd);
    f_re = re(f);
    f_im = im(f);
    b_re = re(b);
    b_im = im(b);
    y_re = re(y);
    y_im = im(y);
    e_re = re(e);
    e_im = im(e);

    // errors and ladder sum
    f1_re = sat16(f_re + rnd(kf_re * bd_re - kf_im * bd_im, 15));
    f1_im = sat16(f_im + rnd(kf_re * bd_im + kf_im * bd_re, 15));
    b1_re = sat16(bd_re + rnd(kb_re * f_re - kb_im * f_im, 15));
    b1_im = sat16(bd_im + rnd(kb_re * f_im + kb_im * f_re, 15));
    y1_re = sat16(y_re + rnd(w_re * b_re - w_im * b_im, 14));
    y1_im = sat16(y_im + rnd(w_re * b_im + w_im * b_re, 14));

    // energies
    pb = b_re * b_re + b_im * b_im;
    pf = f_re * f_re + f_im * f_im;
    be_old = longint'(ctx.be);
    fe_old = longint'(ctx.fe);
    be_new = satu32(be_old - (be_old >> LAMBDA_SHIFT) + (pb >> 6));
    fe_new = satu32(fe_old - (fe_old >> LAMBDA_SHIFT) + (pf >> 6));
    recip(be_new, mant_b, shift_b);
    recip(fe_new, mant_f, shift_f);

    // conversion factor
    hb = clamp16u(((pb >> 6) << shift_b) >> 16);
    gh = clamp16u((g * hb) >> 15);
    g1 = g - ((gh * mant_b) >> 16);
    if (g1 < 0)
      g1 = 0;
    scale_b = (g * mant_b) >> 16;
    scale_f = (g * mant_f) >> 16;

    // reflection coefficients
    pf_re = sat16(rnd(f1_re * bd_re + f1_im * bd_im, 15));
    pf_im = sat16(rnd(f1_im * bd_re - f1_re * bd_im, 15));
    pbk_re = sat16(rnd(b1_re * f_re + b1_im * f_im, 15));
    pbk_im = sat16(rnd(b1_im * f_re - b1_re * f_im, 15));
    kf_new_re = sat16(kf_re - rnd(pf_re * scale_b, 22 - shift_b));
    kf_new_im = sat16(kf_im - rnd(pf_im * scale_b, 22 - shift_b));
    kb_new_re = sat16(kb_re - rnd(pbk_re * scale_f, 22 - shift_f));
    kb_new_im = sat16(kb_im - rnd(pbk_im * scale_f, 22 - shift_f));

    // ladder coefficient
    w_new_re = sat16(w_re - rnd(e_re * bd_re + e_im * bd_im, LADDER_SHIFT));
    w_new_im = sat16(w_im - rnd(e_im * bd_re - e_re * bd_im, LADDER_SHIFT));

    ctx.kf = pack(kf_new_re, kf_new_im);
    ctx.kb = pack(kb_new_re, kb_new_im);
    ctx.fe = fe_new[31:0];
    ctx.be = be_new[31:0];
    ctx.w = pack(w_new_re, w_new_im);
    ctx.bd = b;
    f = pack(f1_re, f1_im);
    b = pack(b1_re, b1_im);
    y = pack(y1_re, y1_im);
    g = g1;
  endfunction

  // CM ERROR AND DISCRIMINATOR
  function automatic logic [31:0] cm_disc(input logic [31:0] y, inout stream_t st);
    longint y_re, y_im, yp_re, yp_im, py, d, ci, mant, mpx, q_old, q_new, d_abs;
    int shift;
    y_re = re(y);
    y_im = im(y);
    yp_re = re(st.yp);
    yp_im = im(st.yp);
    py = y_re * y_re + y_im * y_im;
    d = sat16(rnd(py, 15) - CM_R2);
    st.e = pack(sat16(rnd(y_re * d, 15)), sat16(rnd(y_im * d, 15)));
    ci = sat16(rnd(y_im * yp_re - y_re * yp_im, 15));
    recip(py >> 6, mant, shift);
    mpx = sat16(rnd(ci * mant, 23 - shift));
    q_old = longint'(st.q);
    d_abs = (d < 0) ? -d : d;
    q_new = clamp16u(q_old - (q_old >> QUALITY_SHIFT) + (d_abs >> QUALITY_SHIFT));
    st.q = q_new[15:0];
    st.yp = y;
    return {mpx[15:0], q_new[15:0]};
  endfunction

  // STREAM AND CHIP
  function automatic stream_t stream_clear();
    stream_t st;
    for (int s = 0; s < stage_count; s++) begin
      st.stage[s].kf = '0;
      st.stage[s].kb = '0;
      st.stage[s].fe = ENERGY_INIT[31:0];
      st.stage[s].be = ENERGY_INIT[31:0];
      st.stage[s].w = (s == 0) ? pack(W0_INIT, 0) : '0;
      st.stage[s].bd = '0;
    end
    st.yp = '0;
    st.q = '0;
    st.e = '0;
    return st;
  endfunction

  function automatic logic [31:0] stream_step(inout stream_t st, input logic [31:0] x);
    logic [31:0] f;
    logic [31:0] b;
    logic [31:0] y;
    longint g;
    context_t ctx;
    f = x;
    b = x;
    y = '0;
    g = G_ONE;
    for (int s = 0; s < stage_count; s++) begin
      ctx = st.stage[s];
      stage(f, b, y, g, ctx, st.e);
      st.stage[s] = ctx;
    end
    return cm_disc(y, st);
  endfunction

  // A chip element is copied out and back, since an inout argument of a variable array element is not safe
  // in every simulator.
  function automatic logic [31:0] chip_step(inout chip_t chip, input int stream, input logic [31:0] x);
    stream_t st;
    logic [31:0] word;
    st = chip[stream];
    word = stream_step(st, x);
    chip[stream] = st;
    return word;
  endfunction

  function automatic chip_t chip_clear();
    chip_t chip;
    for (int s = 0; s < stream_count; s++)
      chip[s] = stream_clear();
    return chip;
  endfunction

endpackage
