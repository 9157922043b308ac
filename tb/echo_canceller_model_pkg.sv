// Echo canceller reference model

package echo_canceller_model_pkg;

  import echo_canceller_pkg::*;

  localparam int GROUPS = 2;
  localparam int LANES = 8;
  localparam int WORD_RING = 64;
  localparam int TAP_RING = 32;
  localparam int SYMBOL_RING = 16384;
  localparam int FRAME_RING = 1024;
  localparam int POWER_WINDOW = 1024;

  // Committed settings of both groups
  typedef struct {
    bit enable[GROUPS];
    bit lms_enable[GROUPS];
    bit loop_enable[GROUPS];
    bit tap_clear[GROUPS];
    bit tap_load[GROUPS];
    int coarse[GROUPS];
    int fine[GROUPS];
    int step_shift[GROUPS];
    int kp_shift[GROUPS];
    int ki_shift[GROUPS];
    int tap_value[GROUPS][TAP_WORDS];
    int amplitude;
  } setting_t;

  // State copied by a snapshot
  typedef struct {
    bit valid;
    int frame;
    int taps[GROUPS][TAP_WORDS];
    bit [31:0] phase[GROUPS];
    bit [31:0] frequency[GROUPS];
    int power[GROUPS];
  } snapshot_t;

  function automatic setting_t default_setting();
    setting_t s;
    for (int g = 0; g < GROUPS; g++) begin
      s.enable[g] = 0;
      s.lms_enable[g] = 0;
      s.loop_enable[g] = 0;
      s.tap_clear[g] = 0;
      s.tap_load[g] = 0;
      s.coarse[g] = COARSE_MIN;
      s.fine[g] = 0;
      s.step_shift[g] = 12;
      s.kp_shift[g] = 8;
      s.ki_shift[g] = 16;
      for (int i = 0; i < TAP_WORDS; i++) s.tap_value[g][i] = 0;
    end
    s.amplitude = 128;
    return s;
  endfunction

  function automatic string describe_setting(setting_t s);
    string text = $sformatf("A=%0d", s.amplitude);
    for (int g = 0; g < GROUPS; g++) begin
      int sum = 0;
      for (int i = 0; i < TAP_WORDS; i++) sum += s.tap_value[g][i] * (i + 1);
      text = {text, $sformatf(" g%0d:en=%0d lms=%0d loop=%0d clr=%0d ld=%0d coarse=%0d fine=%0d mu=%0d kp=%0d ki=%0d taps#%0h",
                              g, s.enable[g], s.lms_enable[g], s.loop_enable[g], s.tap_clear[g], s.tap_load[g],
                              s.coarse[g], s.fine[g], s.step_shift[g], s.kp_shift[g], s.ki_shift[g], sum)};
    end
    return text;
  endfunction

  // Number formats

  function automatic int saturate(longint value, int width);
    longint high = (longint'(1) <<< (width - 1)) - 1;
    longint low = -(longint'(1) <<< (width - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  function automatic int sign_extend(int value, int width);
    int shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  function automatic int sample_part(logic [159:0] word, int lane, int part);
    return sign_extend(int'(word[20 * lane + 10 * part +: 10]), 10);
  endfunction

  function automatic logic [159:0] pack_samples(int re[LANES], int im[LANES]);
    logic [159:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word[20 * lane +: 10] = re[lane][9:0];
      word[20 * lane + 10 +: 10] = im[lane][9:0];
    end
    return word;
  endfunction

  function automatic int tap_word_index(int q, int r, int k, int part);
    return 2 * ((2 * q + r) * TAPS + k) + part;
  endfunction

  // Decode one transmit symbol; a stored 1 stands for -1
  function automatic void symbol_of(logic [15:0] tx, int polarization, int position,
                                    output int a, output int b);
    a = tx[2 * (4 * polarization + position)] ? -1 : 1;
    b = tx[2 * (4 * polarization + position) + 1] ? -1 : 1;
  endfunction

  // Quarter-wave table
  function automatic int quarter_entry(int j);
    real pi = 3.14159265358979323846;
    return $rtoi(127.0 * $sin(pi * (2.0 * j + 1.0) / 512.0) + 0.5);
  endfunction

  int quarter_table[128];

  function automatic void fill_quarter_table();
    for (int j = 0; j < 128; j++) quarter_table[j] = quarter_entry(j);
  endfunction

  function automatic int sine_of(int u);
    int v = (u >> 7) & 3;
    int j = u & 127;
    case (v)
      0: return quarter_table[j];
      1: return quarter_table[127 - j];
      2: return -quarter_table[j];
      default: return -quarter_table[127 - j];
    endcase
  endfunction

  function automatic void phasor_of(bit [31:0] theta, output int cosine, output int sine);
    int u = int'(theta[31:23]);
    sine = sine_of(u);
    cosine = sine_of((u + 128) % 512);
  endfunction

  // Replica arithmetic
  function automatic void tap_term(int tap_re, int tap_im, int a, int b,
                                   output int term_re, output int term_im);
    int value_re = tap_re >>> TAP_FRACTION;
    int value_im = tap_im >>> TAP_FRACTION;
    int minus = value_re - value_im;
    int plus = value_re + value_im;
    if (a == b) begin
      term_re = a * minus;
      term_im = b * plus;
    end else begin
      term_re = a * plus;
      term_im = b * minus;
    end
  endfunction

  function automatic void rotate(int f_re, int f_im, int cosine, int sine,
                                 output int r_re, output int r_im);
    r_re = saturate((f_re * cosine - f_im * sine + 64) >>> 7, REPLICA_WIDTH);
    r_im = saturate((f_re * sine + f_im * cosine + 64) >>> 7, REPLICA_WIDTH);
  endfunction

  function automatic void derotate(int e_re, int e_im, int cosine, int sine,
                                   output int d_re, output int d_im);
    d_re = (e_re * cosine + e_im * sine + 64) >>> 7;
    d_im = (e_im * cosine - e_re * sine + 64) >>> 7;
  endfunction

  // Cycle model of the block, stepped once per dsp_clk cycle at the pins
  class echo_canceller_model;

    // Cycle bookkeeping: a is absolute, n counts from reset release
    longint cycle;
    longint reset_end;
    bit in_reset;

    setting_t active;
    setting_t pending_setting[$];
    longint pending_cycle[$];
    longint restart_cycle[GROUPS];
    longint commits_applied;
    longint late_commits;

    // Per word
    bit word_reset[WORD_RING];
    bit word_valid[WORD_RING];
    longint word_index[WORD_RING];
    longint word_epoch[WORD_RING];
    int rx_re[WORD_RING][LANES];
    int rx_im[WORD_RING][LANES];
    bit word_active[WORD_RING][GROUPS];
    int word_delay[WORD_RING][GROUPS];
    int replica_re[WORD_RING][GROUPS][LANES];
    int replica_im[WORD_RING][GROUPS][LANES];
    int phasor_cos[WORD_RING][GROUPS][4];
    int phasor_sin[WORD_RING][GROUPS][4];
    int out_re[WORD_RING][LANES];
    int out_im[WORD_RING][LANES];
    int residual_re[WORD_RING][LANES];
    int residual_im[WORD_RING][LANES];
    int detector[WORD_RING][GROUPS];
    bit [31:0] phase[WORD_RING][GROUPS];
    bit [31:0] frequency[WORD_RING][GROUPS];

    // Transmit history by absolute cycle
    logic [15:0] tx_history[SYMBOL_RING];

    // Tap registers in the current cycle, and as they stood in earlier cycles
    int taps[GROUPS][TAP_WORDS];
    int tap_history[TAP_RING][GROUPS][TAP_WORDS];
    int tap_update[GROUPS][TAP_WORDS];
    bit tap_update_valid[GROUPS];
    bit tap_reset;

    // Echo power
    longint power_sum[GROUPS];
    int power_register[GROUPS];
    int power_next[GROUPS];
    longint power_due;

    snapshot_t frame_state[FRAME_RING];

    // Statistics
    longint lms_updates[GROUPS];
    longint detector_words[GROUPS];
    longint output_low;
    longint output_high;
    int residual_low;
    int residual_high;

    function new();
      fill_quarter_table();
      cycle = 0;
      reset_end = 0;
      in_reset = 1;
      active = default_setting();
      commits_applied = 0;
      late_commits = 0;
      for (int g = 0; g < GROUPS; g++) begin
        restart_cycle[g] = -1000000;
        power_sum[g] = 0;
        power_register[g] = 0;
        power_next[g] = 0;
        lms_updates[g] = 0;
        detector_words[g] = 0;
        tap_update_valid[g] = 0;
        for (int i = 0; i < TAP_WORDS; i++) taps[g][i] = 0;
      end
      power_due = -1;
      tap_reset = 0;
      clear_ranges();
      for (int w = 0; w < WORD_RING; w++) begin
        word_reset[w] = 1;
        word_valid[w] = 0;
        word_index[w] = -1;
        word_epoch[w] = -1;
        for (int g = 0; g < GROUPS; g++) begin
          word_active[w][g] = 0;
          phase[w][g] = 0;
          frequency[w][g] = 0;
          detector[w][g] = 0;
        end
      end
      for (int t = 0; t < TAP_RING; t++)
        for (int g = 0; g < GROUPS; g++)
          for (int i = 0; i < TAP_WORDS; i++) tap_history[t][g][i] = 0;
      for (int f = 0; f < FRAME_RING; f++) frame_state[f].valid = 0;
    endfunction

    // Range of the cancelled samples and residuals since the last call
    function void clear_ranges();
      output_low = 0;
      output_high = 0;
      residual_low = 1 << 20;
      residual_high = -(1 << 20);
    endfunction

    function void note_ranges(int y, int e);
      if (y == -(1 << (SAMPLE_WIDTH - 1))) output_low++;
      if (y == (1 << (SAMPLE_WIDTH - 1)) - 1) output_high++;
      if (e < residual_low) residual_low = e;
      if (e > residual_high) residual_high = e;
    endfunction

    // Commits are given with the absolute cycle from which they are in effect
    function void schedule_commit(longint apply_cycle, setting_t setting);
      int position = pending_cycle.size();
      for (int i = 0; i < pending_cycle.size(); i++)
        if (pending_cycle[i] > apply_cycle) begin
          position = i;
          break;
        end
      pending_cycle.insert(position, apply_cycle);
      pending_setting.insert(position, setting);
    endfunction

    function int slot(longint a);
      return int'(((a % WORD_RING) + WORD_RING) % WORD_RING);
    endfunction

    function longint since_reset(longint a);
      return a - reset_end;
    endfunction

    // Transmit symbol with symbol index s counted from the reset release at epoch
    function void history_symbol(longint epoch, longint s, int polarization, output int a, output int b);
      longint symbol_cycle = epoch + (s >>> 2);
      int position = int'(s & 3);
      logic [15:0] tx = tx_history[int'(symbol_cycle % SYMBOL_RING)];
      symbol_of(tx, polarization, position, a, b);
    endfunction

    function void apply_commit(setting_t s);
      for (int g = 0; g < GROUPS; g++) begin
        bit restart = (s.enable[g] != active.enable[g]) || (s.coarse[g] != active.coarse[g]) ||
                      (s.fine[g] != active.fine[g]) || s.tap_clear[g] || s.tap_load[g];
        if (restart) restart_cycle[g] = cycle;
        if (s.tap_clear[g]) begin
          for (int i = 0; i < TAP_WORDS; i++) taps[g][i] = 0;
        end else if (s.tap_load[g]) begin
          for (int i = 0; i < TAP_WORDS; i++)
            taps[g][i] = sign_extend(s.tap_value[g][i], TAP_LOAD_WIDTH) * 4;
        end
      end
      active = s;
      commits_applied++;
    endfunction

    // Rotated replica of one word and group, before masking
    function void form_replica(longint a, int g);
      int w = slot(a);
      int history = int'(((a - 2) % TAP_RING + TAP_RING) % TAP_RING);
      int source = slot(a - 11);
      longint n = word_index[w];
      for (int p = 0; p < 4; p++) begin
        bit [31:0] theta = phase[source][g] + 32'(p) * frequency[source][g];
        phasor_of(theta, phasor_cos[w][g][p], phasor_sin[w][g][p]);
      end
      for (int q = 0; q < 2; q++) begin
        for (int p = 0; p < 4; p++) begin
          longint f_re = 0;
          longint f_im = 0;
          int r_re;
          int r_im;
          for (int r = 0; r < 2; r++) begin
            for (int k = 0; k < TAPS; k++) begin
              int sa;
              int sb;
              int term_re;
              int term_im;
              longint s = 4 * n + p - word_delay[w][g] - k + CENTRE_TAP;
              history_symbol(word_epoch[w], s, r, sa, sb);
              tap_term(tap_history[history][g][tap_word_index(q, r, k, 0)],
                       tap_history[history][g][tap_word_index(q, r, k, 1)], sa, sb,
                       term_re, term_im);
              f_re += term_re;
              f_im += term_im;
            end
          end
          rotate(saturate(f_re, FILTER_WIDTH), saturate(f_im, FILTER_WIDTH),
                 phasor_cos[w][g][p], phasor_sin[w][g][p], r_re, r_im);
          replica_re[w][g][4 * q + p] = r_re;
          replica_im[w][g][4 * q + p] = r_im;
        end
      end
    endfunction

    // LMS gradient of one word, written at the end of its stage-7 cycle
    function void form_update(longint a, int g);
      int w = slot(a);
      longint n = word_index[w];
      int p = int'(n % 4);
      int mu = active.step_shift[g];
      for (int q = 0; q < 2; q++) begin
        int lane = 4 * q + p;
        int d_re;
        int d_im;
        derotate(residual_re[w][lane], residual_im[w][lane], phasor_cos[w][g][p],
                 phasor_sin[w][g][p], d_re, d_im);
        for (int r = 0; r < 2; r++) begin
          for (int k = 0; k < TAPS; k++) begin
            int sa;
            int sb;
            int g_re;
            int g_im;
            longint s = 4 * n + p - word_delay[w][g] - k + CENTRE_TAP;
            history_symbol(word_epoch[w], s, r, sa, sb);
            g_re = sa * d_re + sb * d_im;
            g_im = sa * d_im - sb * d_re;
            tap_update[g][tap_word_index(q, r, k, 0)] = (g_re * 256) >>> mu;
            tap_update[g][tap_word_index(q, r, k, 1)] = (g_im * 256) >>> mu;
          end
        end
      end
      tap_update_valid[g] = 1;
      lms_updates[g]++;
    endfunction

    // Phase detector, loop filter and accumulator of one word
    function void close_loop(longint a, int g);
      int w = slot(a);
      int previous = slot(a - 1);
      int pd = 0;
      int proportional;
      int integral;
      if (word_reset[w] || !word_active[w][g]) begin
        phase[w][g] = 0;
        frequency[w][g] = 0;
        detector[w][g] = 0;
        return;
      end
      if (word_valid[w] && active.loop_enable[g] && restart_cycle[g] <= a) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int e6_re = residual_re[w][lane] >>> 4;
          int e6_im = residual_im[w][lane] >>> 4;
          int r6_re = replica_re[w][g][lane] >>> 5;
          int r6_im = replica_im[w][g][lane] >>> 5;
          pd += e6_im * r6_re - e6_re * r6_im;
        end
        detector_words[g]++;
      end
      detector[w][g] = pd;
      integral = (pd <<< 16) >>> active.ki_shift[g];
      proportional = (pd <<< 16) >>> active.kp_shift[g];
      frequency[w][g] = frequency[previous][g] + 32'(integral);
      phase[w][g] = phase[previous][g] + 32'(4) * frequency[w][g] + 32'(proportional);
    endfunction

    // One cycle at the pins; returns the expected outputs of the same cycle
    function void step(bit rst_n, bit rx_valid, logic [159:0] rx_data, logic [15:0] tx,
                       output bit known, output bit exp_valid, output logic [159:0] exp_data);
      int w = slot(cycle);
      longint n;

      // Follow the reset pin
      if (!rst_n) begin
        if (!in_reset)
          for (int f = 0; f < FRAME_RING; f++) frame_state[f].valid = 0;
        in_reset = 1;
      end else if (in_reset) begin
        in_reset = 0;
        reset_end = cycle;
      end
      n = since_reset(cycle);

      // Take the tap registers of this cycle
      for (int g = 0; g < GROUPS; g++) begin
        if (tap_reset) begin
          for (int i = 0; i < TAP_WORDS; i++) taps[g][i] = 0;
        end else if (tap_update_valid[g]) begin
          for (int i = 0; i < TAP_WORDS; i++)
            taps[g][i] = saturate(longint'(taps[g][i]) + tap_update[g][i], TAP_WIDTH);
        end
        tap_update_valid[g] = 0;
      end
      tap_reset = 0;

      // Hold the settings at their defaults two cycles behind each reset word, as the port register delays it
      if (word_reset[slot(cycle - 2)]) begin
        active = default_setting();
        for (int g = 0; g < GROUPS; g++) restart_cycle[g] = -1000000;
      end

      // Apply a commit in effect from this cycle; one given too late is counted
      while (pending_cycle.size() > 0 && pending_cycle[0] <= cycle) begin
        if (pending_cycle[0] < cycle || word_reset[slot(cycle - 2)]) late_commits++;
        void'(pending_cycle.pop_front());
        apply_commit(pending_setting.pop_front());
      end

      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < TAP_WORDS; i++)
          tap_history[int'(cycle % TAP_RING)][g][i] = taps[g][i];

      // Record the word at the pins and its group activity
      word_reset[w] = !rst_n;
      word_valid[w] = rx_valid && rst_n;
      word_index[w] = n;
      word_epoch[w] = reset_end;
      tx_history[int'(cycle % SYMBOL_RING)] = tx;
      for (int lane = 0; lane < LANES; lane++) begin
        rx_re[w][lane] = sample_part(rx_data, lane, 0);
        rx_im[w][lane] = sample_part(rx_data, lane, 1);
      end
      for (int g = 0; g < GROUPS; g++) begin
        word_active[w][g] = rst_n && active.enable[g] && (cycle >= restart_cycle[g] + REFILL_CYCLES) &&
                            (n >= active.coarse[g] + HISTORY_MARGIN);
        word_delay[w][g] = 4 * active.coarse[g] + active.fine[g];
      end

      // Echo power register
      if (power_due >= 0 && cycle >= power_due) begin
        for (int g = 0; g < GROUPS; g++) power_register[g] = power_next[g];
        power_due = -1;
      end

      // Stage 2: rotated replicas, echo power and the cancelled sample
      if (cycle >= 2) begin
        longint a = cycle - 2;
        int v = slot(a);
        if (word_reset[v]) begin
          for (int g = 0; g < GROUPS; g++) begin
            power_sum[g] = 0;
            power_register[g] = 0;
          end
          power_due = -1;
        end else begin
          longint m = word_index[v];
          int lane = int'(m % 8);
          for (int g = 0; g < GROUPS; g++) begin
            if (word_active[v][g]) begin
              form_replica(a, g);
            end else begin
              for (int l = 0; l < LANES; l++) begin
                replica_re[v][g][l] = 0;
                replica_im[v][g][l] = 0;
              end
              for (int p = 0; p < 4; p++) begin
                phasor_cos[v][g][p] = 0;
                phasor_sin[v][g][p] = 0;
              end
            end
            power_sum[g] += (replica_re[v][g][lane] >>> 3) * (replica_re[v][g][lane] >>> 3) +
                            (replica_im[v][g][lane] >>> 3) * (replica_im[v][g][lane] >>> 3);
          end
          if (m % POWER_WINDOW == POWER_WINDOW - 1) begin
            for (int g = 0; g < GROUPS; g++) begin
              power_next[g] = int'(power_sum[g]);
              power_sum[g] = 0;
            end
            power_due = cycle + 2;
          end
          for (int l = 0; l < LANES; l++) begin
            out_re[v][l] = saturate(rx_re[v][l] - replica_re[v][0][l] - replica_re[v][1][l], SAMPLE_WIDTH);
            out_im[v][l] = saturate(rx_im[v][l] - replica_im[v][0][l] - replica_im[v][1][l], SAMPLE_WIDTH);
          end
        end
      end

      // Stage 4: output port and residual
      known = (cycle >= 4);
      exp_valid = 0;
      exp_data = '0;
      if (cycle >= 4) begin
        int v = slot(cycle - 4);
        if (!word_reset[v]) begin
          int amplitude = active.amplitude;
          exp_valid = word_valid[v];
          for (int l = 0; l < LANES; l++) begin
            int d_re = (out_re[v][l] >= 0) ? 1 : -1;
            int d_im = (out_im[v][l] >= 0) ? 1 : -1;
            residual_re[v][l] = saturate(out_re[v][l] - amplitude * d_re, SAMPLE_WIDTH);
            residual_im[v][l] = saturate(out_im[v][l] - amplitude * d_im, SAMPLE_WIDTH);
            note_ranges(out_re[v][l], residual_re[v][l]);
            note_ranges(out_im[v][l], residual_im[v][l]);
          end
          exp_data = pack_samples(out_re[v], out_im[v]);
        end
      end

      // Stage 7: LMS update
      if (cycle >= 7) begin
        longint a = cycle - 7;
        int v = slot(a);
        if (word_reset[v]) begin
          tap_reset = 1;
        end else begin
          for (int g = 0; g < GROUPS; g++)
            if (word_active[v][g] && word_valid[v] && active.lms_enable[g] && restart_cycle[g] <= a)
              form_update(a, g);
        end
      end

      // Stage 8: loop filter and phase accumulator
      if (cycle >= 8) begin
        for (int g = 0; g < GROUPS; g++) close_loop(cycle - 8, g);
      end

      // Keep the state that a snapshot at this frame boundary would copy
      if (rst_n && ((n + 1) % 4 == 0)) begin
        int f = int'((n + 1) / 4);
        int entry = f % FRAME_RING;
        frame_state[entry].valid = 1;
        frame_state[entry].frame = f;
        for (int g = 0; g < GROUPS; g++) begin
          for (int i = 0; i < TAP_WORDS; i++) frame_state[entry].taps[g][i] = taps[g][i];
          frame_state[entry].phase[g] = (cycle >= 9) ? phase[slot(cycle - 9)][g] : 32'd0;
          frame_state[entry].frequency[g] = (cycle >= 8) ? frequency[slot(cycle - 8)][g] : 32'd0;
          frame_state[entry].power[g] = power_register[g];
        end
      end

      cycle++;
    endfunction

    // Snapshot of frame f since the last reset release, if still held
    function bit snapshot_of(int frame, output snapshot_t state);
      state = frame_state[frame % FRAME_RING];
      return state.valid && (state.frame == frame);
    endfunction

    // Output of the next cycle, which the words already taken decide
    function void next_output(output bit exp_valid, output logic [159:0] exp_data);
      int v = slot(cycle - 4);
      exp_valid = 0;
      exp_data = '0;
      if (cycle >= 4 && !word_reset[v]) begin
        exp_valid = word_valid[v];
        exp_data = pack_samples(out_re[v], out_im[v]);
      end
    endfunction

    // Activity, delay and replica of one word and lane, for reports
    function string describe_word(longint a);
      int w = slot(a);
      return $sformatf("word n=%0d reset=%0d valid=%0d active=%0d/%0d delay=%0d/%0d", word_index[w],
                       word_reset[w], word_valid[w], word_active[w][0], word_active[w][1],
                       word_delay[w][0], word_delay[w][1]);
    endfunction

    function string describe_lane(longint a, int lane);
      int w = slot(a);
      return $sformatf("x=(%0d,%0d) r0=(%0d,%0d) r1=(%0d,%0d) y=(%0d,%0d)", rx_re[w][lane], rx_im[w][lane],
                       replica_re[w][0][lane], replica_im[w][0][lane], replica_re[w][1][lane],
                       replica_im[w][1][lane], out_re[w][lane], out_im[w][lane]);
    endfunction

  endclass

endpackage
