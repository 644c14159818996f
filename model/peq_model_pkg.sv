package peq_model_pkg;

  // ARITHMETIC

  localparam real PI = 3.14159265358979323846;
  localparam int ANGLE_MASK = 32'h00FF_FFFF;
  localparam int THETA_CENTRE = 1 << 21;
  localparam int QUARTER_TURN = 1 << 22;
  localparam int EIGHTH_TURN = 1 << 21;
  localparam int ACQUISITION_PILOTS = 256;
  localparam int ACQUISITION_STEP = 1;

  // round_k: add half, arithmetic shift
  function automatic int round_shift(int value, int shift);
    longint sum;
    if (shift == 0)
      return value;
    sum = longint'(value) + (longint'(1) << (shift - 1));
    return int'(sum >>> shift);
  endfunction

  // sat_b: clamp to b-bit two's complement
  function automatic int saturate(int value, int width);
    int limit;
    limit = 1 << (width - 1);
    if (value >= limit)
      return limit - 1;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int sign_extend(int value, int width);
    int shift;
    shift = 32 - width;
    return (value << shift) >>> shift;
  endfunction

  function automatic int wrap_angle(int value);
    return value & ANGLE_MASK;
  endfunction

  // a(x) = x[23:14]
  function automatic int table_address(int angle);
    return (angle >> 14) & 'h3FF;
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(0.5 - value));
  endfunction

  function automatic int table_entry(real amplitude, int address, bit sine);
    real argument;
    argument = 2.0 * PI * address / 1024.0;
    if (sine)
      return round_away(amplitude * $sin(argument));
    return round_away(amplitude * $cos(argument));
  endfunction

  // j^k z for a quarter turn count k
  function automatic void rotate(input int real_part, input int imag_part, input int turns, output int rotated_real, output int rotated_imag);
    case (turns & 3)
      0: begin
        rotated_real = real_part;
        rotated_imag = imag_part;
      end
      1: begin
        rotated_real = -imag_part;
        rotated_imag = real_part;
      end
      2: begin
        rotated_real = -real_part;
        rotated_imag = -imag_part;
      end
      default: begin
        rotated_real = imag_part;
        rotated_imag = -real_part;
      end
    endcase
  endfunction

  // k with rot(pilot, k) = decision, or -1 when none exists
  function automatic int quarter_turns(int pilot_real, int pilot_imag, int decision_real, int decision_imag);
    int rotated_real;
    int rotated_imag;
    for (int k = 0; k < 4; k++) begin
      rotate(pilot_real, pilot_imag, k, rotated_real, rotated_imag);
      if (rotated_real == decision_real && rotated_imag == decision_imag)
        return k;
    end
    return -1;
  endfunction

  class peq_model;

    // SIZES

    int tap_count;
    int centre;
    int words;

    // TABLES

    int sin_table[1024];
    int cos_table[1024];
    int sinq_table[1024];
    int cosq_table[1024];
    int csc_table[1024];                 // cosecant of 2 theta in units of 511 / 2^E
    int cot_table[1024];                 // cotangent of 2 theta in the same units
    int exp_table[1024];                 // E of those units

    // SETTINGS

    int control;
    int pilot_phase;
    int step_shift[4];
    int leak_shift;
    int tap_shift;
    int amb_count;

    // PILOT TABLE

    int unsigned pilot_table[256];
    int pilot_staging;

    // INPUT STAGE

    int history[8][2][2];                // previous valid group [sample][polarization][component]

    // TRACKER

    int angles[4];                       // phi, theta, psi, chi
    int angle_history[16][4];            // angles after the update of slot s, at s mod 16
    int direct_turns[2];
    int swap_turns[2];
    int direct_run;
    int swap_run;
    int quarter_steps;
    int swap_steps;

    // ACQUISITION
    int acquisition_count;               // pilot symbols left
    bit last_enabled;                    // the last valid group was tested with pilots enabled
    bit acquiring;                       // the last valid group was an acquisition group
    bit acquiring_history[16];           // acquiring after slot s, at s mod 16
    int fold_steps;                      // updates that folded theta

    // TAP ENGINE

    int engine_start;                    // slot of the first initial write, as R after reset
    int previous_start;                  // engine_start before the last restart
    int restart_edge;                    // slot of the last restart, -1 for none
    int integrator[16][2];
    int broadcast[16][2];
    int tap[16][2];                      // lanes' tap registers
    // A lane's 14-bit accumulator holds at most 64 terms of magnitude 64 between
    // collections, the longest gap being across a restart of the tap engine,
    // so it never wraps and the four lanes can be kept as one sum.
    int accumulator[16][2];
    int term_ring[16][16][2];            // terms of group g, added at slot g + 13
    bit term_ready[16];
    bit load_ready[8];                   // broadcasts of slot K, loaded for slot K + 5
    int load_word[8];
    int load_value[8][2];
    int pending_word[$];                 // tap loads waiting for their word's visit
    int pending_value[$];

    // OUTPUT AND COUNTS

    logic [127:0] last_symbols;
    int unsigned symbols;
    int slot;

    function new(int taps = 3);
      tap_count = taps;
      centre = tap_count / 2;
      words = 4 * tap_count;
      for (int a = 0; a < 1024; a++) begin
        sin_table[a] = table_entry(511.0, a, 1'b1);
        cos_table[a] = table_entry(511.0, a, 1'b0);
        sinq_table[a] = table_entry(362.0, a, 1'b1);
        cosq_table[a] = table_entry(362.0, a, 1'b0);
      end
      build_inverse_tables();
      foreach (pilot_table[k])
        pilot_table[k] = 0;
      reset();
    endfunction

    // The cosecant is clamped at 16, and the exponent is the least one from 0
    // to 4 whose power of two reaches it. The second half turn negates the
    // cosecant only.
    local function void build_inverse_tables();
      for (int a = 0; a < 512; a++) begin
        real argument;
        real sine;
        real magnitude;
        int exponent;
        argument = 2.0 * PI * a / 1024.0;
        sine = (a == 0) ? 0.0 : $sin(argument);
        magnitude = (sine == 0.0 || 1.0 / sine > 16.0) ? 16.0 : 1.0 / sine;
        exponent = 0;
        while (exponent < 4 && magnitude > real'(1 << exponent))
          exponent++;
        exp_table[a] = exponent;
        csc_table[a] = round_away(511.0 * magnitude / real'(1 << exponent));
        cot_table[a] = round_away(real'(csc_table[a]) * $cos(argument));
        exp_table[a + 512] = exponent;
        csc_table[a + 512] = -csc_table[a];
        cot_table[a + 512] = cot_table[a];
      end
    endfunction

    // RESET

    function void reset();
      control = 'h00C;
      pilot_phase = 0;
      step_shift[0] = 6;
      step_shift[1] = 10;
      step_shift[2] = 10;
      step_shift[3] = 10;
      leak_shift = 12;
      tap_shift = 2;
      amb_count = 8;
      pilot_staging = 0;

      foreach (history[k, p, c])
        history[k][p][c] = 0;

      angles[0] = 0;
      angles[1] = THETA_CENTRE;
      angles[2] = 0;
      angles[3] = 0;
      foreach (angle_history[s, m])
        angle_history[s][m] = angles[m];
      direct_turns = '{0, 0};
      swap_turns = '{0, 0};
      direct_run = 0;
      swap_run = 0;
      quarter_steps = 0;
      swap_steps = 0;
      acquisition_count = 0;
      last_enabled = 1'b0;
      acquiring = 1'b0;
      foreach (acquiring_history[s])
        acquiring_history[s] = 1'b0;
      fold_steps = 0;

      engine_start = 0;
      previous_start = 0;
      restart_edge = -1;
      for (int w = 0; w < 16; w++) begin
        for (int c = 0; c < 2; c++) begin
          integrator[w][c] = initial_integrator(w, c);
          accumulator[w][c] = 0;
          broadcast[w][c] = saturate(round_shift(integrator[w][c], 13), 10);
          tap[w][c] = broadcast[w][c];
        end
      end
      foreach (term_ready[g])
        term_ready[g] = 1'b0;
      foreach (load_ready[s])
        load_ready[s] = 1'b0;
      pending_word.delete();
      pending_value.delete();

      last_symbols = '0;
      symbols = 0;
      slot = 0;
    endfunction

    function int initial_integrator(int word, int component);
      if (component == 0 && (word == centre || word == 3 * tap_count + centre))
        return 256 << 13;
      return 0;
    endfunction

    // CLOCK EDGE

    function void step(input bit valid, input logic [191:0] data, output bit sym_valid, output logic [127:0] sym_data);
      int projection[4];
      int pilot_projection[4];
      bit pilot_present;
      int report;
      int left;
      bit group_acquire;

      load_tap_registers();
      visit_tap_word();
      add_delayed_terms();

      projection = '{0, 0, 0, 0};
      pilot_projection = '{0, 0, 0, 0};
      pilot_present = 1'b0;
      report = 0;
      group_acquire = 1'b0;
      if (valid) begin
        process_group(data, projection, pilot_projection, pilot_present, report);
        if (control[1] && !last_enabled)
          restart_tap_engine();

        // acquisition: from the first group tested with pilots enabled, for
        // ACQUISITION_PILOTS pilot symbols
        left = last_enabled ? acquisition_count : ACQUISITION_PILOTS;
        group_acquire = control[1] && left != 0;
        acquisition_count = control[1] ? left - ((group_acquire && pilot_present) ? 1 : 0) : 0;
        last_enabled = control[1];
        acquiring = group_acquire;
      end

      if (valid && control[3])
        update_angles(group_acquire ? pilot_projection : projection, report, group_acquire);

      acquiring_history[slot & 15] = acquiring;
      angle_history[slot & 15] = angles;
      slot++;

      sym_valid = valid;
      sym_data = last_symbols;
    endfunction

    // TAP REGISTERS

    // The initial writes after reset broadcast the reset values that the tap
    // registers already hold, so only later broadcasts are kept.
    local function void load_tap_registers();
      int entry;
      entry = slot & 7;
      if (load_ready[entry]) begin
        tap[load_word[entry]][0] = load_value[entry][0];
        tap[load_word[entry]][1] = load_value[entry][1];
        load_ready[entry] = 1'b0;
      end
    endfunction

    // broadcast at this slot, loaded for the group of slot + delay
    local function void schedule_load(int word, int delay);
      int entry;
      entry = (slot + delay) & 7;
      load_ready[entry] = 1'b1;
      load_word[entry] = word;
      load_value[entry][0] = broadcast[word][0];
      load_value[entry][1] = broadcast[word][1];
    endfunction

    // RESTART

    // The first group of an acquisition, taken at this slot t, restarts the
    // engine at t + 14 as if R were t + 15.
    local function void restart_tap_engine();
      previous_start = engine_start;
      restart_edge = slot + 14;
      engine_start = slot + 15;
    endfunction

    // TAP ENGINE VISIT

    local function void visit_tap_word();
      int word;
      int sum[2];
      bit complete;

      // initial writes after a restart, one word per slot, in use from the next group
      if (restart_edge >= 0 && slot >= engine_start && slot < engine_start + 32) begin
        word = slot - engine_start;
        if (word < words) begin
          for (int c = 0; c < 2; c++) begin
            integrator[word][c] = initial_integrator(word, c);
            broadcast[word][c] = saturate(round_shift(integrator[word][c], 13), 10);
          end
          schedule_load(word, 1);
        end
      end

      // The visits of the round robin before a restart carry on up to the
      // restart's collect register. Those that would write after the restart
      // (edge K + 4) collect and clear, and write and broadcast nothing.
      if (slot >= engine_start + 34) begin
        word = (slot - engine_start - 34) % words;
        complete = 1'b1;
      end
      else if (restart_edge >= 0 && slot <= restart_edge + 2 && slot >= previous_start + 34) begin
        word = (slot - previous_start - 34) % words;
        complete = slot + 4 <= restart_edge;
      end
      else
        return;

      // collect and clear
      sum[0] = accumulator[word][0];
      sum[1] = accumulator[word][1];
      accumulator[word][0] = 0;
      accumulator[word][1] = 0;
      if (!complete)
        return;

      // integrate, or take a load in place of the update
      if (pending_word.size() > 0 && pending_word[0] == word) begin
        integrator[word][0] = sign_extend(pending_value[0] & 'h3FF, 10) << 13;
        integrator[word][1] = sign_extend((pending_value[0] >> 10) & 'h3FF, 10) << 13;
        void'(pending_word.pop_front());
        void'(pending_value.pop_front());
      end
      else if (control[2] && !acquiring_history[(slot - 12) & 15]) begin
        for (int c = 0; c < 2; c++)
          integrator[word][c] = saturate(integrator[word][c] - ((sum[c] * 16) >>> tap_shift), 23);
      end

      // broadcast
      for (int c = 0; c < 2; c++)
        broadcast[word][c] = saturate(round_shift(integrator[word][c], 13), 10);
      schedule_load(word, 5);
    endfunction

    // Terms of group g reach the accumulators at slot g + 13, after that slot's collection.
    local function void add_delayed_terms();
      int entry;
      entry = (slot - 13) & 15;
      if (!term_ready[entry])
        return;
      for (int w = 0; w < words; w++) begin
        accumulator[w][0] += term_ring[entry][w][0];
        accumulator[w][1] += term_ring[entry][w][1];
      end
      term_ready[entry] = 1'b0;
    endfunction

    // MATRIX

    local function void build_matrix(input int source[4], output int matrix[4][2]);
      int phi;
      int theta;
      int psi;
      int chi;
      int cos_theta;
      int sin_theta;
      int sum[4];
      int scale[4];
      int sign[4];
      phi = source[0];
      theta = source[1];
      psi = source[2];
      chi = source[3];
      cos_theta = cosq_table[table_address(theta)];
      sin_theta = sinq_table[table_address(theta)];
      sum[0] = wrap_angle(phi + psi + chi);
      sum[1] = wrap_angle(phi + psi - chi);
      sum[2] = wrap_angle(phi - psi + chi);
      sum[3] = wrap_angle(phi - psi - chi);
      scale = '{cos_theta, sin_theta, sin_theta, cos_theta};
      sign = '{1, -1, 1, 1};
      for (int e = 0; e < 4; e++) begin
        matrix[e][0] = sign[e] * round_shift(scale[e] * cos_table[table_address(sum[e])], 9);
        matrix[e][1] = sign[e] * round_shift(scale[e] * sin_table[table_address(sum[e])], 9);
      end
    endfunction

    // LANES

    local function void process_group(input logic [191:0] data, inout int projection[4], inout int pilot_projection[4],
                                      inout bit pilot_present, inout int report);
      int samples[16][2][2];             // history 0 to 7, this group 8 to 15
      int matrix[4][2];
      int terms[16][2];
      int entry;

      // windows
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            logic signed [5:0] field;
            field = data[6 * (4 * k + 2 * p + c) +: 6];
            samples[k][p][c] = history[k][p][c];
            samples[8 + k][p][c] = int'(field);
            history[k][p][c] = int'(field);
          end
        end
      end

      build_matrix(angle_history[(slot - 14) & 15], matrix);
      for (int w = 0; w < words; w++) begin
        terms[w][0] = 0;
        terms[w][1] = 0;
      end

      for (int l = 0; l < 4; l++) begin
        int x[4][2][2];                  // [j][polarization][component]
        int v[2][2];
        int w[2][2];
        int s[2][2];
        int y[2][2];
        int d[2][2];
        int f[2][2];
        int b[2][2];
        int g[2][2];
        int sigma[2][2];
        int offset;                      // symbols since pilot word 0, modulo 8192
        int pilot[2][2];
        int p_sum[4];
        bit is_pilot;

        for (int j = 0; j < tap_count; j++) begin
          for (int q = 0; q < 2; q++) begin
            x[j][q][0] = samples[8 + 2 * l - centre + j][q][0];
            x[j][q][1] = samples[8 + 2 * l - centre + j][q][1];
          end
        end

        // FIR
        for (int p = 0; p < 2; p++) begin
          v[p][0] = 0;
          v[p][1] = 0;
          for (int q = 0; q < 2; q++) begin
            for (int j = 0; j < tap_count; j++) begin
              int word;
              word = (2 * p + q) * tap_count + j;
              v[p][0] += tap[word][0] * x[j][q][0] - tap[word][1] * x[j][q][1];
              v[p][1] += tap[word][0] * x[j][q][1] + tap[word][1] * x[j][q][0];
            end
          end
        end

        // fixed rotation
        for (int c = 0; c < 2; c++) begin
          w[0][c] = saturate(round_shift(v[0][c] + v[1][c], 4), 12);
          w[1][c] = saturate(round_shift(v[1][c] - v[0][c], 4), 12);
        end

        // unitary stage
        for (int p = 0; p < 2; p++) begin
          int re;
          int im;
          re = matrix[2 * p][0] * w[0][0] - matrix[2 * p][1] * w[0][1]
             + matrix[2 * p + 1][0] * w[1][0] - matrix[2 * p + 1][1] * w[1][1];
          im = matrix[2 * p][0] * w[0][1] + matrix[2 * p][1] * w[0][0]
             + matrix[2 * p + 1][0] * w[1][1] + matrix[2 * p + 1][1] * w[1][0];
          s[p][0] = saturate(round_shift(re, 7), 14);
          s[p][1] = saturate(round_shift(im, 7), 14);
        end

        // output and decision
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++) begin
            y[p][c] = saturate(round_shift(s[p][c], 4), 8);
            d[p][c] = decide(s[p][c]);
          end
        end

        // pilot
        offset = (symbols + l - pilot_phase) & 'h1FFF;
        is_pilot = control[1] && (offset % 32) == 0;
        if (is_pilot) begin
          int unsigned pilot_word;
          pilot_word = pilot_table[offset / 32];
          for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 2; c++)
              pilot[p][c] = sign_extend(int'((pilot_word >> (16 * p + 8 * c)) & 'hFF), 8);
          end
          report = pilot_report(d, pilot);
          for (int p = 0; p < 2; p++) begin
            for (int c = 0; c < 2; c++)
              d[p][c] = 16 * pilot[p][c];
          end
        end

        // error
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++)
            f[p][c] = saturate(round_shift(s[p][c] - d[p][c], 4), 8);
        end

        // generator projections
        p_sum[0] = (f[0][0] * y[0][1] - f[0][1] * y[0][0]) + (f[1][0] * y[1][1] - f[1][1] * y[1][0]);
        p_sum[1] = (f[0][0] * y[1][1] - f[0][1] * y[1][0]) + (f[1][0] * y[0][1] - f[1][1] * y[0][0]);
        p_sum[2] = (f[1][0] * y[0][0] + f[1][1] * y[0][1]) - (f[0][0] * y[1][0] + f[0][1] * y[1][1]);
        p_sum[3] = (f[0][0] * y[0][1] - f[0][1] * y[0][0]) - (f[1][0] * y[1][1] - f[1][1] * y[1][0]);
        for (int m = 0; m < 4; m++) begin
          projection[m] += saturate(p_sum[m] >>> 4, 12);
          if (is_pilot)
            pilot_projection[m] = saturate(p_sum[m] >>> 4, 12);
        end
        if (is_pilot)
          pilot_present = 1'b1;

        // back rotation, conj(M)^T f
        for (int p = 0; p < 2; p++) begin
          b[p][0] = matrix[p][0] * f[0][0] + matrix[p][1] * f[0][1]
                  + matrix[p + 2][0] * f[1][0] + matrix[p + 2][1] * f[1][1];
          b[p][1] = matrix[p][0] * f[0][1] - matrix[p][1] * f[0][0]
                  + matrix[p + 2][0] * f[1][1] - matrix[p + 2][1] * f[1][0];
        end
        for (int c = 0; c < 2; c++) begin
          g[0][c] = b[0][c] - b[1][c];
          g[1][c] = b[0][c] + b[1][c];
        end
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++)
            sigma[p][c] = (g[p][c] >= 0) ? 1 : -1;
        end

        // sign-error terms
        for (int p = 0; p < 2; p++) begin
          for (int q = 0; q < 2; q++) begin
            for (int j = 0; j < tap_count; j++) begin
              int word;
              word = (2 * p + q) * tap_count + j;
              terms[word][0] += sigma[p][0] * x[j][q][0] + sigma[p][1] * x[j][q][1];
              terms[word][1] += sigma[p][1] * x[j][q][0] - sigma[p][0] * x[j][q][1];
            end
          end
        end

        // symbol out
        for (int p = 0; p < 2; p++) begin
          for (int c = 0; c < 2; c++)
            last_symbols[8 * (4 * l + 2 * p + c) +: 8] = y[p][c][7:0];
        end
      end

      entry = slot & 15;
      for (int w = 0; w < words; w++) begin
        term_ring[entry][w][0] = terms[w][0];
        term_ring[entry][w][1] = terms[w][1];
      end
      term_ready[entry] = 1'b1;

      symbols += 4;
    endfunction

    local function int decide(int value);
      if (!control[0])
        return (value >= 0) ? 1024 : -1024;
      if (value < -1024)
        return -1536;
      if (value < 0)
        return -512;
      if (value < 1024)
        return 512;
      return 1536;
    endfunction

    // Report bits as on the lane's trk_report: [1:0] kX, [3:2] kY, [4] direct
    // valid, [6:5] kX', [8:7] kY', [9] swap valid, [10] report present. A pilot
    // with neither report valid is shown as no pilot, so the counters hold.
    local function int pilot_report(int decision[2][2], int pilot[2][2]);
      int direct_x;
      int direct_y;
      int swap_x;
      int swap_y;
      int report;
      direct_x = quarter_turns(pilot[0][0], pilot[0][1], decision[0][0] / 16, decision[0][1] / 16);
      direct_y = quarter_turns(pilot[1][0], pilot[1][1], decision[1][0] / 16, decision[1][1] / 16);
      swap_x = quarter_turns(pilot[1][0], pilot[1][1], decision[0][0] / 16, decision[0][1] / 16);
      swap_y = quarter_turns(pilot[0][0], pilot[0][1], decision[1][0] / 16, decision[1][1] / 16);
      report = 0;
      if (direct_x >= 0 && direct_y >= 0)
        report |= (1 << 10) | (1 << 4) | (direct_y << 2) | direct_x;
      if (swap_x >= 0 && swap_y >= 0)
        report |= (1 << 10) | (1 << 9) | (swap_y << 7) | (swap_x << 5);
      return report;
    endfunction

    // TRACKER UPDATE

    local function int leak(int angle, int angle_centre);
      if (leak_shift == 0)
        return 0;
      return saturate(sign_extend(angle - angle_centre, 24) >>> leak_shift, 8);
    endfunction

    // An acquisition update takes the fixed step shift, no leak and no
    // ambiguity report.
    local function void update_angles(int projection[4], int report, bit acquire);
      int coefficient_angles[4];
      int sin_2psi;
      int cos_2psi;
      int theta_address;
      int exponent;
      int exponent_psi;
      int exponent_chi;
      int shift[4];
      int k1;
      int k2;
      int k3;
      int k4;
      int jacobian[4];
      int old[4];
      int folded_theta;
      int offset[4];

      // step shifts
      for (int m = 0; m < 4; m++)
        shift[m] = acquire ? ACQUISITION_STEP : step_shift[m];

      // Jacobian coefficients, from the angles five slots back
      coefficient_angles = angle_history[(slot - 5) & 15];
      sin_2psi = sin_table[table_address(wrap_angle(2 * coefficient_angles[2]))];
      cos_2psi = cos_table[table_address(wrap_angle(2 * coefficient_angles[2]))];
      theta_address = table_address(wrap_angle(2 * coefficient_angles[1]));
      exponent = exp_table[theta_address];
      k1 = round_shift(csc_table[theta_address] * cos_2psi, 9);
      k2 = round_shift(csc_table[theta_address] * sin_2psi, 9);
      k3 = round_shift(cot_table[theta_address] * cos_2psi, 9);
      k4 = round_shift(cot_table[theta_address] * sin_2psi, 9);
      exponent_psi = (exponent < shift[2]) ? exponent : shift[2];
      exponent_chi = (exponent < shift[3]) ? exponent : shift[3];

      // Jacobian; the psi and chi steps are the inverse of their part of it
      jacobian[0] = projection[0] * 512;
      jacobian[1] = sin_2psi * projection[1] + cos_2psi * projection[2];
      jacobian[2] = projection[3] * 512 - (k3 * projection[1] - k4 * projection[2]) * (1 << exponent_psi);
      jacobian[3] = (k1 * projection[1] - k2 * projection[2]) * (1 << exponent_chi);

      // theta folded into [0, pi/2) by its quadrant, which leaves the matrix as it is
      old = angles;
      offset = '{0, 0, 0, 0};
      case ((old[1] >> 22) & 3)
        1: begin
          folded_theta = 2 * QUARTER_TURN - old[1];
          offset = '{2 * QUARTER_TURN, 0, QUARTER_TURN, -QUARTER_TURN};
        end
        2: begin
          folded_theta = old[1] - 2 * QUARTER_TURN;
          offset = '{2 * QUARTER_TURN, 0, 0, 0};
        end
        3: begin
          folded_theta = -old[1];
          offset = '{0, 0, QUARTER_TURN, -QUARTER_TURN};
        end
        default:
          folded_theta = old[1];
      endcase
      if (((old[1] >> 22) & 3) != 0)
        fold_steps++;

      // integrators and leak; the step and leak of theta come from theta before the fold
      angles[0] = wrap_angle(old[0] + round_shift(jacobian[0], shift[0]) + offset[0]);
      angles[1] = wrap_angle(folded_theta - round_shift(jacobian[1], shift[1]));
      angles[2] = wrap_angle(old[2] + round_shift(jacobian[2], shift[2]) + offset[2]);
      angles[3] = wrap_angle(old[3] + round_shift(jacobian[3], shift[3]) + offset[3]);
      if (!acquire) begin
        angles[1] = wrap_angle(angles[1] - leak(old[1], THETA_CENTRE));
        angles[2] = wrap_angle(angles[2] - leak(old[2], 0));
        angles[3] = wrap_angle(angles[3] - leak(old[3], 0));
      end

      if (report[10] && amb_count != 0 && !acquire)
        resolve_ambiguity(report);

      // psi or chi outside [-pi/2, pi/2) before the update comes back by pi,
      // with pi on phi, which leaves the matrix as it is
      if (sign_extend(old[2], 24) < -QUARTER_TURN || sign_extend(old[2], 24) >= QUARTER_TURN) begin
        angles[2] = wrap_angle(angles[2] + 2 * QUARTER_TURN);
        angles[0] = wrap_angle(angles[0] + 2 * QUARTER_TURN);
      end
      if (sign_extend(old[3], 24) < -QUARTER_TURN || sign_extend(old[3], 24) >= QUARTER_TURN) begin
        angles[3] = wrap_angle(angles[3] + 2 * QUARTER_TURN);
        angles[0] = wrap_angle(angles[0] + 2 * QUARTER_TURN);
      end
    endfunction

    // AMBIGUITY

    local function void resolve_ambiguity(int report);
      bit direct_valid;
      bit swap_valid;
      int report_direct[2];
      int report_swap[2];
      direct_valid = report[4];
      swap_valid = report[9];
      report_direct = '{report & 3, (report >> 2) & 3};
      report_swap = '{(report >> 5) & 3, (report >> 7) & 3};

      // run counters
      if (direct_valid && report_direct[0] == 0 && report_direct[1] == 0) begin
        direct_run = 0;
        swap_run = 0;
      end
      else begin
        if (!direct_valid)
          direct_run = 0;
        else if (direct_run > 0 && report_direct == direct_turns)
          direct_run++;
        else
          direct_run = 1;
        if (!swap_valid)
          swap_run = 0;
        else if (swap_run > 0 && report_swap == swap_turns)
          swap_run++;
        else
          swap_run = 1;
      end
      direct_turns = report_direct;
      swap_turns = report_swap;

      // steps
      if (direct_run >= amb_count) begin
        angles[0] = wrap_angle(angles[0] - (report_direct[0] + report_direct[1]) * EIGHTH_TURN);
        angles[2] = wrap_angle(angles[2] - (report_direct[0] - report_direct[1]) * EIGHTH_TURN);
        quarter_steps++;
        direct_run = 0;
        swap_run = 0;
      end
      else if (swap_run >= amb_count) begin
        angles[0] = wrap_angle(angles[0] - (report_swap[0] + report_swap[1]) * EIGHTH_TURN);
        angles[2] = wrap_angle(angles[2] - (report_swap[0] - report_swap[1]) * EIGHTH_TURN);
        angles[0] = wrap_angle(angles[0] + QUARTER_TURN);
        angles[2] = wrap_angle(-angles[2]);
        angles[1] = wrap_angle(QUARTER_TURN - angles[1]);
        angles[3] = wrap_angle(angles[3] - QUARTER_TURN);
        swap_steps++;
        direct_run = 0;
        swap_run = 0;
      end
    endfunction

    // REGISTERS

    function void write_register(int unsigned address, int unsigned data);
      case (address)
        'h000: control = data & 'hF;
        'h001: pilot_phase = data & 'h1FFF;
        'h002: step_shift[0] = data & 'h1F;
        'h003: step_shift[1] = data & 'h1F;
        'h004: step_shift[2] = data & 'h1F;
        'h005: step_shift[3] = data & 'h1F;
        'h006: leak_shift = data & 'h1F;
        'h007: tap_shift = data & 'h1F;
        'h008: amb_count = data & 'hF;
        default: begin
          if (address >= 'h100 && address < 'h100 + words) begin
            pending_word.push_back(address - 'h100);
            pending_value.push_back(data & 'hF_FFFF);
          end
          else if (address >= 'h200 && address < 'h400) begin
            if (address[0] == 1'b0)
              pilot_staging = data & 'hFFFF;
            else
              pilot_table[(address - 'h200) >> 1] = ((data & 'hFFFF) << 16) | pilot_staging;
          end
        end
      endcase
    endfunction

    function int unsigned read_register(int unsigned address);
      case (address)
        'h000: return control;
        'h001: return pilot_phase;
        'h002: return step_shift[0];
        'h003: return step_shift[1];
        'h004: return step_shift[2];
        'h005: return step_shift[3];
        'h006: return leak_shift;
        'h007: return tap_shift;
        'h008: return amb_count;
        'h010: return angles[0];
        'h011: return angles[1];
        'h012: return angles[2];
        'h013: return angles[3];
        'h014: return ((swap_steps & 'h7FFF) << 16) | (quarter_steps & 'hFFFF);
        'h015: return 0;
        'h016: return tap_count;
        default: begin
          if (address >= 'h100 && address < 'h100 + words)
            return tap_register_value(address - 'h100);
          if (address >= 'h200 && address < 'h400) begin
            if (address[0] == 1'b0)
              return pilot_table[(address - 'h200) >> 1] & 'hFFFF;
            return pilot_table[(address - 'h200) >> 1] >> 16;
          end
          return 0;
        end
      endcase
    endfunction

    // A read waits for the word's next visit, which comes after any load already queued for it.
    local function int unsigned tap_register_value(int word);
      for (int k = pending_word.size() - 1; k >= 0; k--) begin
        if (pending_word[k] == word)
          return pending_value[k];
      end
      return ((broadcast[word][1] & 'h3FF) << 10) | (broadcast[word][0] & 'h3FF);
    endfunction

    // INTROSPECTION

    function int unsigned angle(int index);
      return angles[index];
    endfunction

    function int tap_value(int word, int component);
      return broadcast[word][component];
    endfunction

    function int unsigned symbol_count();
      return symbols;
    endfunction

  endclass

endpackage
