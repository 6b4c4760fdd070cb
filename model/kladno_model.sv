`timescale 1ns/1ps

package kladno_model;

  localparam int LANES = 12;
  localparam int GROUP_LANES = 9;
  localparam int SLOTS = 96;
  localparam int WORDS = 1200;
  localparam int SAMPLES = 19200;
  localparam int CHIPS = 1023;
  localparam int CODE_MODULUS = 16368;
  localparam int SEARCH_I = 31;
  localparam int SEARCH_DOPPLER = 240;
  localparam int CHANNELS = 16;
  localparam longint PROP_FACTOR = 21789;
  localparam longint CARRIER_FACTOR = 27962;
  localparam real CODE_PER_DOPPLER_BLOCK = 21789.0 / 67108864.0;
  localparam real GRID_CODE_VARIANCE = 21.0;
  localparam real GRID_DOPPLER_VARIANCE = 85.0;

  // G2 output taps and first ten chips (octal) of PRN 1 to 32, typed in from IS-GPS-200,
  // Table 3-Ia (Code Phase Assignments), section 3.2.1.3 (C/A-Code)
  localparam int G2_TAP_A [32] = '{2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
                                   1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int G2_TAP_B [32] = '{6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
                                   4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};
  localparam int FIRST_CHIPS [32] = '{'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454,
                                      'o1626, 'o1504, 'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776,
                                      'o1156, 'o1467, 'o1633, 'o1715, 'o1746, 'o1763, 'o1063, 'o1706,
                                      'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453, 'o1625, 'o1712};

  localparam int COS_TABLE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SIN_TABLE [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  typedef struct {
    bit enable;
    int prn;
    int code;
    int doppler;
    int block;
    longint a;
    longint b;
    longint c;
  } channel_t;

  typedef struct {
    longint bias;
    longint drift;
    longint p11;
    longint p12;
    longint p22;
  } clock_regs_t;

  typedef struct {
    bit valid;
    int channel;
    int i;
    int j;
    int dt;
    int df;
    int code;
    int doppler;
    int shell;
  } cell_t;

  typedef struct {
    real bias;
    real drift;
    real p11;
    real p12;
    real p22;
    int block;
  } clock_state_t;

  function automatic channel_t blank_channel();
    channel_t ch;
    ch.enable = 1'b0;
    ch.prn = 1;
    ch.code = 0;
    ch.doppler = 0;
    ch.block = 0;
    ch.a = 0;
    ch.b = 0;
    ch.c = 0;
    return ch;
  endfunction

  function automatic clock_regs_t blank_clock();
    clock_regs_t regs;
    regs.bias = 0;
    regs.drift = 0;
    regs.p11 = 0;
    regs.p12 = 0;
    regs.p22 = 0;
    return regs;
  endfunction

  function automatic cell_t blank_cell();
    cell_t entry;
    entry.valid = 1'b0;
    entry.channel = -1;
    entry.i = 0;
    entry.j = 0;
    entry.dt = 0;
    entry.df = 0;
    entry.code = 0;
    entry.doppler = 0;
    entry.shell = -1;
    return entry;
  endfunction

  // LFSR steps
  function automatic bit [9:0] g1_step(bit [9:0] state);
    bit feedback;
    feedback = state[2] ^ state[9];
    return {state[8:0], feedback};
  endfunction

  function automatic bit [9:0] g2_step(bit [9:0] state);
    bit feedback;
    feedback = state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9];
    return {state[8:0], feedback};
  endfunction

  function automatic bit gold_chip(bit [9:0] g1, bit [9:0] g2, int prn);
    return g1[9] ^ g2[G2_TAP_A[prn - 1] - 1] ^ g2[G2_TAP_B[prn - 1] - 1];
  endfunction

  // integer helpers
  function automatic int code_wrap(longint value);
    longint r;
    r = value % CODE_MODULUS;
    if (r < 0)
      r += CODE_MODULUS;
    return int'(r);
  endfunction

  function automatic int signed16(longint value);
    bit [15:0] bits;
    bits = value[15:0];
    return int'($signed(bits));
  endfunction

  function automatic longint signed20(longint value);
    bit [19:0] bits;
    bits = value[19:0];
    return longint'($signed(bits));
  endfunction

  function automatic longint signed32(longint value);
    bit [31:0] bits;
    bits = value[31:0];
    return longint'($signed(bits));
  endfunction

  function automatic longint floor_shift(longint value, int amount);
    return value >>> amount;
  endfunction

  function automatic int prop(longint block_delta, longint doppler);
    return int'(floor_shift(longint'(signed16(block_delta)) * doppler * PROP_FACTOR, 26));
  endfunction

  // round(value / 256), halves rounded up
  function automatic longint round256(longint value);
    return floor_shift(value + 128, 8);
  endfunction

  function automatic bit [23:0] carrier_step(int doppler);
    longint step;
    step = floor_shift(longint'(doppler) * CARRIER_FACTOR, 6);
    return step[23:0];
  endfunction

  function automatic longint energy_of(int res_i, int res_q);
    longint ir;
    longint qr;
    ir = longint'(res_i) >>> 4;
    qr = longint'(res_q) >>> 4;
    return ir * ir + qr * qr;
  endfunction

  function automatic longint saturate32(longint value);
    return (value > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : value;
  endfunction

  // ellipse geometry
  function automatic void effective_covariance(channel_t ch, clock_regs_t clk,
                                               output longint a, output longint b, output longint c,
                                               output longint det);
    a = ch.a + clk.p11;
    b = ch.b + signed20(clk.p12);
    c = ch.c + clk.p22;
    det = a * c - b * b;
  endfunction

  function automatic longint quad_form(longint a, longint b, longint c, longint dt, longint df);
    return c * dt * dt - 2 * b * dt * df + a * df * df;
  endfunction

  // Doppler step of a channel's rows, from 16 units for an upright ellipse to 1 for a thin
  // tilted one, so that the chord centre moves by at most 4 code units per row
  function automatic int doppler_step(longint b, longint c);
    longint size;
    size = (b < 0) ? -b : b;
    if (4 * size <= c)
      return 16;
    if (2 * size <= c)
      return 8;
    if (size <= c)
      return 4;
    if (size <= 2 * c)
      return 2;
    return 1;
  endfunction

  // code offset of row j, the chord centre b df / c with halves rounded up
  function automatic int row_anchor(longint b, longint c, int step, int j);
    longint numerator;
    longint denominator;
    numerator = 2 * b * step * j + c;
    denominator = 2 * c;
    return int'((numerator >= 0) ? numerator / denominator : -((-numerator + denominator - 1) / denominator));
  endfunction

  // shell 0..8, or -1 outside the 3-sigma ellipse
  function automatic int shell_of(longint q, longint det);
    if (q > 9 * det)
      return -1;
    if (q >= 8 * det)
      return 8;
    for (int k = 0; k < 8; k++)
      if (q < (k + 1) * det)
        return k;
    return 8;
  endfunction

  function automatic int centre_code(channel_t ch, clock_regs_t clk, int reference);
    return code_wrap(longint'(ch.code) + round256(clk.bias) + prop(reference - ch.block, ch.doppler));
  endfunction

  function automatic int centre_doppler(channel_t ch, clock_regs_t clk);
    return signed16(longint'(ch.doppler) + round256(clk.drift));
  endfunction

  // lanes the walk uses
  function automatic int lanes_in_use(int lane_limit);
    return (lane_limit >= 1 && lane_limit <= LANES) ? lane_limit : LANES;
  endfunction

  // walk order, confirm groups and slot mapping. The limits are members rather than constants
  // because Verilator unrolls nested loops with constant bounds and runs out of memory on the walk.
  class walk_model;
    int channel_count;
    int slot_count;
    int lane_count;
    int box_i;

    function new();
      channel_count = CHANNELS;
      slot_count = SLOTS;
      lane_count = LANES;
      box_i = SEARCH_I;
    endfunction

    // walk order of one dwell start; cells hold the code at the reference block
    function void build_walk(channel_t channels[CHANNELS], clock_regs_t clk, bit [15:0] excluded,
                             int reference, ref cell_t walk[$], output bit [15:0] degenerate);
      longint a [CHANNELS];
      longint b [CHANNELS];
      longint c [CHANNELS];
      longint det [CHANNELS];
      bit eligible [CHANNELS];
      cell_t cells [CHANNELS][$];
      walk.delete();
      degenerate = '0;
      for (int ch = 0; ch < channel_count; ch++) begin
        effective_covariance(channels[ch], clk, a[ch], b[ch], c[ch], det[ch]);
        eligible[ch] = channels[ch].enable && !excluded[ch] && det[ch] > 0;
        if (channels[ch].enable && !excluded[ch] && det[ch] <= 0)
          degenerate[ch] = 1'b1;
      end

      // cells of each channel in row order, with their shells
      for (int ch = 0; ch < channel_count; ch++) begin
        int code;
        int doppler;
        int step;
        int rows;
        if (!eligible[ch])
          continue;
        code = centre_code(channels[ch], clk, reference);
        doppler = centre_doppler(channels[ch], clk);
        step = doppler_step(b[ch], c[ch]);
        rows = SEARCH_DOPPLER / step;
        for (int j = -rows; j <= rows; j++) begin
          int anchor;
          anchor = row_anchor(b[ch], c[ch], step, j);
          for (int i = -box_i; i <= box_i; i++) begin
            cell_t entry;
            entry.dt = anchor + 8 * i;
            entry.df = step * j;
            entry.shell = shell_of(quad_form(a[ch], b[ch], c[ch], entry.dt, entry.df), det[ch]);
            if (entry.shell < 0)
              continue;
            entry.valid = 1'b1;
            entry.channel = ch;
            entry.i = i;
            entry.j = j;
            entry.code = code_wrap(code + entry.dt);
            entry.doppler = signed16(doppler + entry.df);
            cells[ch].push_back(entry);
          end
        end
      end

      for (int k = 0; k <= 8; k++)
        for (int ch = 0; ch < channel_count; ch++)
          foreach (cells[ch][n])
            if (cells[ch][n].shell == k)
              walk.push_back(cells[ch][n]);
    endfunction

    // confirm group around a candidate, +/-8 code units and +/-h Doppler units with the step of
    // the current dwell start, cells beyond the ellipse of the current centre dropped
    function void build_confirm(channel_t ch, clock_regs_t clk, int reference, int channel,
                                int cand_code, int cand_doppler, ref cell_t group[$]);
      longint a;
      longint b;
      longint c;
      longint det;
      int code;
      int doppler;
      int step;
      group.delete();
      effective_covariance(ch, clk, a, b, c, det);
      code = centre_code(ch, clk, reference);
      doppler = centre_doppler(ch, clk);
      step = doppler_step(b, c);
      for (int dj = -1; dj <= 1; dj++)
        for (int di = -1; di <= 1; di++) begin
          cell_t entry;
          entry.code = code_wrap(cand_code + 8 * di);
          entry.doppler = signed16(cand_doppler + step * dj);
          entry.dt = code_wrap(entry.code - code + CODE_MODULUS / 2) - CODE_MODULUS / 2;
          entry.df = entry.doppler - doppler;
          entry.valid = (det > 0) && (quad_form(a, b, c, entry.dt, entry.df) <= 9 * det);
          entry.channel = channel;
          entry.i = di;
          entry.j = dj;
          entry.shell = -1;
          if (entry.valid)
            group.push_back(entry);
        end
    endfunction

    // Coverage of one channel's ellipse by its walk cells, on a grid of one code unit by one
    // Doppler unit. A point inside the 3-sigma ellipse is covered when a cell centre lies less
    // than 8 + s code units and h + 4 Doppler units from it, with s = abs(b) h / c. Cells
    // beyond the ellipse are counted apart.
    function void coverage(channel_t ch, clock_regs_t clk, int reference, int channel, ref cell_t walk[$],
                           output int points, output int uncovered, output int outside,
                           output real code_bound, output real doppler_bound);
      longint a;
      longint b;
      longint c;
      longint det;
      int code;
      int doppler;
      int step;
      int span_code;
      int span_doppler;
      int cell_dt [$];
      int cell_df [$];
      points = 0;
      uncovered = 0;
      outside = 0;
      code_bound = 0.0;
      doppler_bound = 0.0;
      effective_covariance(ch, clk, a, b, c, det);
      if (det <= 0)
        return;
      code = centre_code(ch, clk, reference);
      doppler = centre_doppler(ch, clk);
      step = doppler_step(b, c);
      code_bound = 8.0 + real'((b < 0) ? -b : b) * real'(step) / real'(c);
      doppler_bound = real'(step + 4);
      foreach (walk[n])
        if (walk[n].valid && walk[n].channel == channel) begin
          int dt;
          int df;
          dt = code_wrap(walk[n].code - code + CODE_MODULUS / 2) - CODE_MODULUS / 2;
          df = walk[n].doppler - doppler;
          if (quad_form(a, b, c, dt, df) > 9 * det)
            outside++;
          cell_dt.push_back(dt);
          cell_df.push_back(df);
        end

      // the ellipse spans 3 sqrt(a) in code and 3 sqrt(c) in Doppler
      span_code = int'($sqrt(real'(a))) * 3 + 2;
      span_doppler = int'($sqrt(real'(c))) * 3 + 2;
      for (int df = -span_doppler; df <= span_doppler; df++)
        for (int dt = -span_code; dt <= span_code; dt++) begin
          bit near;
          if (quad_form(a, b, c, dt, df) > 9 * det)
            continue;
          points++;
          near = 1'b0;
          foreach (cell_dt[n])
            if (real'(cell_dt[n] - dt) < code_bound && real'(dt - cell_dt[n]) < code_bound &&
                real'(cell_df[n] - df) < doppler_bound && real'(df - cell_df[n]) < doppler_bound)
              near = 1'b1;
          if (!near)
            uncovered++;
        end
    endfunction

    // A write to word 0 or 1 of a channel in the walk while the search runs takes that channel
    // alone out of the dwell. Its cells from first_slot on stay idle in their slots and lanes,
    // and every other channel keeps its mapping.
    function void withdraw(ref cell_t slots[SLOTS][LANES], input int channel, input int first_slot);
      for (int s = first_slot; s < slot_count; s++)
        for (int l = 0; l < lane_count; l++)
          if (slots[s][l].valid && slots[s][l].channel == channel)
            slots[s][l].valid = 1'b0;
    endfunction

    // slots take walk cells in walk order, Lu to a slot. a slot with a confirm group keeps lanes 0
    // to 8 for it and takes walk cells only in lanes 9 to Lu-1, and no walk cell is skipped
    function int map_dwell(ref cell_t walk[$], input int first, input int lane_limit,
                           input bit [15:0] confirming, ref cell_t slots[SLOTS][LANES]);
      int used;
      int position;
      used = lanes_in_use(lane_limit);
      position = first;
      for (int s = 0; s < slot_count; s++) begin
        bit reserved;
        reserved = s < CHANNELS && confirming[s];
        for (int l = 0; l < lane_count; l++)
          slots[s][l] = blank_cell();
        for (int l = reserved ? GROUP_LANES : 0; l < used && position < walk.size(); l++) begin
          slots[s][l] = walk[position];
          position++;
        end
      end
      return position;
    endfunction
  endclass

  // Kalman update of the shared clock state, in double precision
  function automatic clock_state_t clock_from_regs(clock_regs_t regs, int block);
    clock_state_t state;
    state.bias = real'(signed32(regs.bias)) / 256.0;
    state.drift = real'(signed32(regs.drift)) / 256.0;
    state.p11 = real'(regs.p11);
    state.p12 = real'(signed20(regs.p12));
    state.p22 = real'(regs.p22);
    state.block = block;
    return state;
  endfunction

  function automatic real clamp(real value, real low, real high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic clock_state_t kalman_update(clock_state_t prior, real noise_bias, real noise_drift,
                                                 channel_t ch, int peak_code, int peak_doppler, int peak_block);
    clock_state_t state;
    real n;
    real t;
    real z0;
    real z1;
    real y0;
    real y1;
    real s11;
    real s12;
    real s22;
    real det;
    real i11;
    real i12;
    real i22;
    real k11;
    real k12;
    real k21;
    real k22;
    real p11;
    real p12;
    real p22;
    state = prior;

    // propagate to the block of the peak
    n = real'(signed16(peak_block - prior.block));
    t = CODE_PER_DOPPLER_BLOCK * n;
    state.bias = prior.bias + t * prior.drift;
    state.p11 = prior.p11 + 2.0 * t * prior.p12 + t * t * prior.p22 + n * noise_bias;
    state.p12 = prior.p12 + t * prior.p22;
    state.p22 = prior.p22 + n * noise_drift;

    // innovation against the stored prediction at that block
    z0 = real'(code_wrap(longint'(peak_code) - ch.code - prop(peak_block - ch.block, ch.doppler) + CODE_MODULUS / 2)
               - CODE_MODULUS / 2);
    z1 = real'(signed16(peak_doppler - ch.doppler));
    y0 = z0 - state.bias;
    y0 -= real'(CODE_MODULUS) * $floor((y0 + real'(CODE_MODULUS / 2)) / real'(CODE_MODULUS));
    y1 = z1 - state.drift;

    // gain
    s11 = real'(ch.a) + state.p11 + GRID_CODE_VARIANCE;
    s12 = real'(ch.b) + state.p12;
    s22 = real'(ch.c) + state.p22 + GRID_DOPPLER_VARIANCE;
    det = s11 * s22 - s12 * s12;
    i11 = s22 / det;
    i12 = -s12 / det;
    i22 = s11 / det;
    k11 = state.p11 * i11 + state.p12 * i12;
    k12 = state.p11 * i12 + state.p12 * i22;
    k21 = state.p12 * i11 + state.p22 * i12;
    k22 = state.p12 * i12 + state.p22 * i22;

    // correction and covariance
    state.bias += k11 * y0 + k12 * y1;
    state.drift += k21 * y0 + k22 * y1;
    p11 = (1.0 - k11) * state.p11 - k12 * state.p12;
    p12 = (1.0 - k11) * state.p12 - k12 * state.p22;
    p22 = -k21 * state.p12 + (1.0 - k22) * state.p22;
    state.p11 = clamp(p11, 0.0, 1048575.0);
    state.p12 = clamp(p12, -524288.0, 524287.0);
    state.p22 = clamp(p22, 0.0, 1048575.0);
    state.block = peak_block & 16'hffff;
    return state;
  endfunction

  // deterministic random numbers, so that every run and every simulator sees the same stimulus
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function real uniform();
      return (real'(next() >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real u;
      real v;
      u = uniform();
      v = uniform();
      return $sqrt(-2.0 * $ln(u)) * $cos(6.283185307179586 * v);
    endfunction
  endclass

  // one satellite of the sample stream; code in 1/16 chip at the first sample of a block
  typedef struct {
    int prn;
    real code;
    real doppler_hz;
    real phase;
    real amplitude;
  } satellite_t;

  // 2-bit quantizer: bit 1 sign (1 negative), bit 0 magnitude (1 means 3)
  function automatic bit [1:0] quantize(real value, real level);
    bit negative;
    bit strong_sample;
    negative = value < 0.0;
    strong_sample = (value >= level) || (value <= -level);
    return {negative, strong_sample};
  endfunction

  function automatic byte sample_value(bit [1:0] code);
    byte magnitude;
    magnitude = code[0] ? 8'sd3 : 8'sd1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  typedef class lane_model;

  // one period of the sample stream, sample k at k / 19.2 MHz, in 2-bit codes
  class sample_pattern;
    bit [1:0] code_i [SAMPLES];
    bit [1:0] code_q [SAMPLES];

    function void generate_stream(lane_model codes, satellite_t satellites[$], longint unsigned seed,
                                  real noise, real level);
      random_source source;
      source = new(seed);
      for (int k = 0; k < SAMPLES; k++) begin
        real x;
        real y;
        x = noise * source.gaussian();
        y = noise * source.gaussian();
        foreach (satellites[s]) begin
          real chips;
          int index;
          real sign;
          real angle;
          chips = satellites[s].code / 16.0 + real'(k) * 1023.0 / 19200.0;
          index = int'($floor(chips)) % CHIPS;
          if (index < 0)
            index += CHIPS;
          sign = codes.ca_chip[satellites[s].prn - 1][index] ? -1.0 : 1.0;
          angle = 6.283185307179586 * satellites[s].doppler_hz * real'(k) / 19.2e6 + satellites[s].phase;
          x += satellites[s].amplitude * sign * $cos(angle);
          y += satellites[s].amplitude * sign * $sin(angle);
        end
        code_i[k] = quantize(x, level);
        code_q[k] = quantize(y, level);
      end
    endfunction
  endclass

  // lane arithmetic over one replayed block
  class lane_model;
    // chips in logic levels, one sequence per PRN, chip n = output after n steps from all ones
    bit ca_chip [32][CHIPS];

    // samples of one block in the order the chip stores them (word w, sample k at 16w+k)
    byte block_i [SAMPLES];
    byte block_q [SAMPLES];

    // returns the number of PRNs whose first ten chips differ from the table
    function int build_codes();
      int mismatches;
      mismatches = 0;
      for (int prn = 1; prn <= 32; prn++) begin
        bit [9:0] g1;
        bit [9:0] g2;
        int first;
        g1 = '1;
        g2 = '1;
        first = 0;
        for (int n = 0; n < CHIPS; n++) begin
          ca_chip[prn - 1][n] = gold_chip(g1, g2, prn);
          if (n < 10)
            first = (first << 1) | int'(ca_chip[prn - 1][n]);
          g1 = g1_step(g1);
          g2 = g2_step(g2);
        end
        if (g1 != 10'h3ff || g2 != 10'h3ff || first != FIRST_CHIPS[prn - 1])
          mismatches++;
      end
      return mismatches;
    endfunction

    // one lane over one replayed block
    function void correlate(int prn, int code, int doppler, output int res_i, output int res_q);
      int index;
      int frac;
      bit [23:0] acc;
      bit [23:0] step;
      int sum_i;
      int sum_q;
      index = code >> 4;
      frac = (code & 15) * 400;
      acc = '0;
      step = carrier_step(doppler);
      sum_i = 0;
      sum_q = 0;
      for (int w = 0; w < WORDS; w++) begin
        int next_index;
        bit chip_now;
        bit chip_next;
        int mix_i;
        int mix_q;
        int phase;
        next_index = (index == CHIPS - 1) ? 0 : index + 1;
        chip_now = ca_chip[prn - 1][index];
        chip_next = ca_chip[prn - 1][next_index];
        mix_i = 0;
        mix_q = 0;
        for (int k = 0; k < 16; k++) begin
          bit chip;
          int position;
          chip = (frac + 341 * k >= 6400) ? chip_next : chip_now;
          position = 16 * w + k;
          if (chip) begin
            mix_i -= block_i[position];
            mix_q -= block_q[position];
          end else begin
            mix_i += block_i[position];
            mix_q += block_q[position];
          end
        end
        phase = int'(acc[23:21]);
        sum_i += COS_TABLE[phase] * mix_i + SIN_TABLE[phase] * mix_q;
        sum_q += COS_TABLE[phase] * mix_q - SIN_TABLE[phase] * mix_i;
        acc = acc + step;
        frac += 5456;
        if (frac >= 6400) begin
          frac -= 6400;
          index = next_index;
        end
      end
      res_i = sum_i;
      res_q = sum_q;
    endfunction

    function longint cell_energy(int prn, int code, int doppler);
      int res_i;
      int res_q;
      correlate(prn, code, doppler, res_i, res_q);
      return energy_of(res_i, res_q);
    endfunction

    // the block as the chip stores it when sample first of the stream is word 0, sample 0
    function void load_block(sample_pattern pattern, int first);
      for (int k = 0; k < SAMPLES; k++) begin
        int source_index;
        source_index = (first + k) % SAMPLES;
        block_i[k] = sample_value(pattern.code_i[source_index]);
        block_q[k] = sample_value(pattern.code_q[source_index]);
      end
    endfunction
  endclass

endpackage
