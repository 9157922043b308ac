// Echo canceller testbench

`timescale 1ns/1ps

module echo_canceller_tb;

  import echo_canceller_pkg::*;
  import echo_canceller_model_pkg::*;

  // Register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] COMMAND = 12'h008;
  localparam bit [11:0] CONTROL = 12'h00C;
  localparam bit [11:0] AMPLITUDE = 12'h010;
  localparam bit [11:0] COMMIT_FRAME = 12'h014;
  localparam bit [11:0] SNAPSHOT_FRAME = 12'h018;
  localparam bit [11:0] DELAY = 12'h000;
  localparam bit [11:0] GAINS = 12'h004;
  localparam bit [11:0] PHASE = 12'h010;
  localparam bit [11:0] FREQUENCY = 12'h014;
  localparam bit [11:0] POWER = 12'h018;
  localparam bit [11:0] TAP_LOAD = 12'h080;
  localparam bit [11:0] TAP = 12'h100;

  // STATUS bits
  localparam int DSP_RESET = 0;
  localparam int CONFIGURED = 1;
  localparam int COMMIT_BUSY = 2;
  localparam int COMMIT_TIMEOUT = 3;
  localparam int COMMIT_LATE = 4;
  localparam int BOUND_ERROR = 5;
  localparam int DSP_REFUSED = 6;
  localparam int SNAPSHOT_BUSY = 7;
  localparam int SNAPSHOT_VALID = 8;
  localparam int SNAPSHOT_TIMEOUT = 9;
  localparam bit [31:0] STICKY_BITS = 32'h0000_0278;

  // COMMAND bits
  localparam bit [31:0] DO_COMMIT = 32'h1;
  localparam bit [31:0] DO_SNAPSHOT = 32'h2;
  localparam bit [31:0] DO_CLEAR = 32'h4;

  // CONTROL bits within a group's byte
  localparam int ENABLE = 0;
  localparam int LMS_ENABLE = 1;
  localparam int LOOP_ENABLE = 2;
  localparam int TAP_CLEAR = 3;
  localparam int TAP_LOAD_BIT = 4;

  localparam real HCLK_PERIOD = 4.0;
  localparam real PI = 3.14159265358979323846;
  localparam int HISTORY = 16384;
  localparam int WORDS_KEPT = 64;

  function automatic bit [11:0] group_base(int g);
    return 12'(12'h200 * (g + 1));
  endfunction

  // Ports
  logic dsp_clk = 1'b0;
  logic dsp_rst_n;
  logic rx_valid;
  logic [159:0] rx_data;
  logic [15:0] tx_symbols;
  logic out_valid;
  logic [159:0] out_data;
  logic hclk = 1'b0;
  logic hresetn;
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic ahb_mastlock;
  logic ahb_ready;
  logic [31:0] ahb_wdata;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  echo_canceller dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .tx_symbols(tx_symbols),
    .out_valid(out_valid),
    .out_data(out_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_mastlock(ahb_mastlock),
    .ahb_ready(ahb_ready),
    .ahb_wdata(ahb_wdata),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // HREADY is the block's own HREADYOUT, except in the data phase of another slave on the bus
  logic foreign_ready = 1'b1;
  assign ahb_ready = ahb_readyout & foreign_ready;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real hclk_phase_ns;
  bit dsp_clock_run = 1;
  bit dsp_started = 0;
  longint watchdog_ns = 400000;

  // Results
  int errors = 0;
  int mismatch_cycles = 0;
  int mismatch_lines = 0;
  longint compared_cycles = 0;
  longint compared_valid = 0;
  int snapshots_compared = 0;
  int commits_resolved = 0;
  bit figure_latency = 0;
  bit figure_phase_loop = 0;
  bit figure_symbols = 0;
  bit figure_reduction = 0;

  echo_canceller_model model;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] FAIL: %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // Pseudo-random numbers, the same in every simulator
  bit [31:0] random_state = 32'h1234_5678;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_unit();
    return (real'(random32()) + 1.0) / 4294967297.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(random_unit())) * $cos(2.0 * PI * random_unit());
  endfunction

  // Stimulus: far-end QPSK plus the echo of the block's own transmit symbols
  int far_amplitude = 160;
  bit echo_on[2];
  int echo_delay[2];
  real echo_re[2][2][2][TAPS];
  real echo_im[2][2][2][TAPS];
  real echo_start[2];
  real echo_frequency[2];
  real noise_sigma = 0.0;
  bit gaps_on = 0;
  int gap_left = 0;
  int burst_left = 0;
  bit extreme_far = 0;

  // Exact replica plus decisions, for the phase-loop measurement
  bit exact_mode = 0;
  int exact_taps[TAP_WORDS];
  int exact_delay = 0;
  int exact_amplitude = 128;
  longint perturb_from = -1;
  longint perturb_word = -1;
  longint perturb_changed = -1;
  longint exact_check_from = -1;
  int exact_bad = 0;

  // Port view of group masking: which words leave exactly as they arrived
  logic [159:0] rx_ring[WORDS_KEPT];
  longint watch_from = -1;
  bit watch_same[$];

  // Echo power levels reached by compared snapshots
  int power_high_bit23 = 0;
  int power_high_no_bit23 = 0;

  // Latency marker
  bit marker_request = 0;
  longint marker_cycle = -1;
  longint marker_seen = -1;

  // Driven pins and per-word history, by absolute cycle
  logic [15:0] tx_history[HISTORY];
  bit far_re_bit[WORDS_KEPT][LANES];
  bit far_im_bit[WORDS_KEPT][LANES];
  real echo_power_word[WORDS_KEPT];
  int exact_expect_re[WORDS_KEPT][LANES];
  int exact_expect_im[WORDS_KEPT][LANES];
  bit exact_word[WORDS_KEPT];

  // Requests from the test sequence to the pin driver
  bit dsp_reset_hold = 1;
  int dsp_reset_pulse = 0;
  bit rx_valid_force_low = 0;

  // Cycle bookkeeping
  longint dsp_cycle = 0;
  longint reset_end = 0;
  bit in_reset = 1;

  // Echo reduction measurement
  bit measuring = 0;
  longint measure_words = 0;
  real measure_echo = 0.0;
  real measure_error = 0.0;
  longint valid_outputs = 0;

  // Records of every cycle for the model, which runs behind the block
  typedef struct {
    bit rst_n;
    bit rx_valid;
    logic [159:0] rx_data;
    logic [15:0] tx;
    logic out_valid;
    logic [159:0] out_data;
  } cycle_record_t;

  cycle_record_t records[$];
  longint recorded = 0;
  longint modelled = 0;
  longint holds[$];

  typedef struct {
    longint last_cycle;
    string label;
    snapshot_t state;
  } snapshot_check_t;

  snapshot_check_t snapshot_checks[$];

  // Clocks
  task automatic dsp_clock_loop();
    forever begin
      #(period_ns / 2.0);
      if (dsp_clock_run || dsp_clk) dsp_clk = ~dsp_clk;
    end
  endtask

  task automatic hclk_loop();
    #(hclk_phase_ns);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  endtask

  always @(posedge dsp_clk) dsp_started = 1;

  longint hclk_count = 0;
  always @(posedge hclk) hclk_count++;

  task automatic stop_dsp_clock();
    @(negedge dsp_clk);
    dsp_clock_run = 0;
    note($sformatf("dsp_clk stopped in cycle %0d", dsp_cycle));
  endtask

  task automatic start_dsp_clock();
    dsp_clock_run = 1;
    note("dsp_clk running again");
  endtask

  // Transmit symbol of absolute symbol index s
  function automatic void bench_symbol(longint s, int polarization, output int a, output int b);
    if (s < 0) begin
      a = 1;
      b = 1;
    end else begin
      symbol_of(tx_history[int'((s >>> 2) % HISTORY)], polarization, int'(s & 3), a, b);
    end
  endfunction

  // Replica of one lane as the block forms it at zero phase
  function automatic void exact_replica(longint a, int q, int p, output int r_re, output int r_im);
    longint f_re = 0;
    longint f_im = 0;
    int cosine;
    int sine;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < TAPS; k++) begin
        int sa;
        int sb;
        int t_re;
        int t_im;
        bench_symbol(4 * a + p - exact_delay - k + CENTRE_TAP, r, sa, sb);
        tap_term(exact_taps[tap_word_index(q, r, k, 0)], exact_taps[tap_word_index(q, r, k, 1)], sa, sb,
                 t_re, t_im);
        f_re += t_re;
        f_im += t_im;
      end
    end
    phasor_of(32'd0, cosine, sine);
    rotate(saturate(f_re, FILTER_WIDTH), saturate(f_im, FILTER_WIDTH), cosine, sine, r_re, r_im);
  endfunction

  // Receive sample at or next to a bound of its range, so the cancelled sample and the residual reach theirs
  function automatic int extreme_sample(int value);
    case (random_range(0, 7))
      0: return -512;
      1: return 511;
      2: return -511;
      3: return 510;
      4: return 0;
      5: return -1;
      6: return random_range(-512, 511);
      default: return value;
    endcase
  endfunction

  // Receive word and transmit symbols of one cycle
  function automatic void make_cycle(longint a, output bit valid, output logic [159:0] word,
                                     output logic [15:0] tx);
    int sample_re[LANES];
    int sample_im[LANES];
    int w = int'(a % WORDS_KEPT);
    real power = 0.0;

    tx = 16'(random32());
    tx_history[int'(a % HISTORY)] = tx;

    valid = 1;
    if (gaps_on) begin
      if (gap_left > 0) begin
        valid = 0;
        gap_left--;
      end else if (burst_left > 0) begin
        burst_left--;
      end else begin
        gap_left = random_range(0, 12);
        burst_left = random_range(1, 40);
        valid = (gap_left == 0);
      end
    end
    if (rx_valid_force_low) valid = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      far_re_bit[w][lane] = random32() & 1;
      far_im_bit[w][lane] = random32() & 1;
    end
    exact_word[w] = 0;

    if (exact_mode) begin
      // Receive word equal to the zero-phase replica plus the decision points
      for (int q = 0; q < 2; q++) begin
        for (int p = 0; p < 4; p++) begin
          int lane = 4 * q + p;
          int r_re;
          int r_im;
          int d_re = far_re_bit[w][lane] ? -1 : 1;
          int d_im = far_im_bit[w][lane] ? -1 : 1;
          exact_replica(a, q, p, r_re, r_im);
          sample_re[lane] = r_re + exact_amplitude * d_re;
          sample_im[lane] = r_im + exact_amplitude * d_im;
          exact_expect_re[w][lane] = exact_amplitude * d_re;
          exact_expect_im[w][lane] = exact_amplitude * d_im;
        end
      end
      exact_word[w] = 1;
      if (perturb_from >= 0 && perturb_word < 0 && a >= perturb_from) begin
        // Perturb the lane with the largest real replica, away from the decision threshold
        int best = -1;
        int best_size = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          int r_re = sample_re[lane] - exact_expect_re[w][lane];
          int r_im = sample_im[lane] - exact_expect_im[w][lane];
          int d_im = far_im_bit[w][lane] ? -1 : 1;
          int size = (r_re < 0) ? -r_re : r_re;
          if (size >= 160 && size > best_size && d_im * r_im <= 80) begin
            best = lane;
            best_size = size;
          end
        end
        if (best >= 0) begin
          int d_im = far_im_bit[w][best] ? -1 : 1;
          sample_im[best] += d_im * 300;
          perturb_word = a;
        end
      end
    end else begin
      // Far-end signal, echoes of both groups and noise
      for (int lane = 0; lane < LANES; lane++) begin
        sample_re[lane] = 0;
        sample_im[lane] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        real echo_sum_re[2];
        real echo_sum_im[2];
        echo_sum_re[0] = 0.0;
        echo_sum_re[1] = 0.0;
        echo_sum_im[0] = 0.0;
        echo_sum_im[1] = 0.0;
        for (int g = 0; g < 2; g++) begin
          if (echo_on[g]) begin
            longint s = 4 * a + p;
            real angle = 2.0 * PI * (echo_start[g] + echo_frequency[g] * real'(s));
            real c = $cos(angle);
            real sn = $sin(angle);
            for (int q = 0; q < 2; q++) begin
              real acc_re = 0.0;
              real acc_im = 0.0;
              for (int r = 0; r < 2; r++) begin
                for (int k = 0; k < TAPS; k++) begin
                  int sa;
                  int sb;
                  bench_symbol(s - echo_delay[g] - k + CENTRE_TAP, r, sa, sb);
                  acc_re += echo_re[g][q][r][k] * sa - echo_im[g][q][r][k] * sb;
                  acc_im += echo_re[g][q][r][k] * sb + echo_im[g][q][r][k] * sa;
                end
              end
              echo_sum_re[q] += acc_re * c - acc_im * sn;
              echo_sum_im[q] += acc_re * sn + acc_im * c;
            end
          end
        end
        for (int q = 0; q < 2; q++) begin
          int lane = 4 * q + p;
          real x_re = echo_sum_re[q] + (far_re_bit[w][lane] ? -1.0 : 1.0) * far_amplitude;
          real x_im = echo_sum_im[q] + (far_im_bit[w][lane] ? -1.0 : 1.0) * far_amplitude;
          power += echo_sum_re[q] * echo_sum_re[q] + echo_sum_im[q] * echo_sum_im[q];
          if (noise_sigma > 0.0) begin
            x_re += noise_sigma * gaussian();
            x_im += noise_sigma * gaussian();
          end
          sample_re[lane] = saturate(longint'($floor(x_re + 0.5)), SAMPLE_WIDTH);
          sample_im[lane] = saturate(longint'($floor(x_im + 0.5)), SAMPLE_WIDTH);
          if (extreme_far) begin
            sample_re[lane] = extreme_sample(sample_re[lane]);
            sample_im[lane] = extreme_sample(sample_im[lane]);
          end
        end
      end
    end
    echo_power_word[w] = power;

    if (marker_request) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sample_re[lane] = 341 - lane;
        sample_im[lane] = -341 + lane;
      end
      marker_cycle = a;
      marker_request = 0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      sample_re[lane] = saturate(sample_re[lane], SAMPLE_WIDTH);
      sample_im[lane] = saturate(sample_im[lane], SAMPLE_WIDTH);
    end
    word = pack_samples(sample_re, sample_im);
  endfunction

  // Port measurements on the outputs of one cycle
  function automatic void measure_outputs(longint a, logic valid, logic [159:0] word);
    longint source = a - 4;
    int w = int'(source % WORDS_KEPT);
    if (source < 0) return;

    if (marker_cycle >= 0 && marker_seen < 0 && valid === 1'b1) begin
      bit same = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (sample_part(word, lane, 0) != 341 - lane || sample_part(word, lane, 1) != -341 + lane) same = 0;
      if (same) marker_seen = a;
    end

    if (valid === 1'b1) valid_outputs++;

    if (watch_from >= 0 && source >= watch_from) watch_same.push_back(word === rx_ring[w]);

    if (exact_check_from >= 0 && source >= exact_check_from && exact_word[w] &&
        (perturb_word < 0 || source < perturb_word)) begin
      for (int lane = 0; lane < LANES; lane++)
        if (sample_part(word, lane, 0) != exact_expect_re[w][lane] ||
            sample_part(word, lane, 1) != exact_expect_im[w][lane]) begin
          if (exact_bad == 0)
            fail($sformatf("phase loop: word %0d lane %0d leaves as (%0d,%0d), not the decision point (%0d,%0d)",
                           source, lane, sample_part(word, lane, 0), sample_part(word, lane, 1),
                           exact_expect_re[w][lane], exact_expect_im[w][lane]));
          exact_bad++;
        end
    end

    if (perturb_word >= 0 && perturb_changed < 0 && source > perturb_word && exact_word[w]) begin
      for (int lane = 0; lane < LANES; lane++)
        if (sample_part(word, lane, 0) != exact_expect_re[w][lane] ||
            sample_part(word, lane, 1) != exact_expect_im[w][lane])
          perturb_changed = source;
    end

    if (measuring && valid === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        real e_re = real'(sample_part(word, lane, 0)) - (far_re_bit[w][lane] ? -1.0 : 1.0) * far_amplitude;
        real e_im = real'(sample_part(word, lane, 1)) - (far_im_bit[w][lane] ? -1.0 : 1.0) * far_amplitude;
        measure_error += e_re * e_re + e_im * e_im;
      end
      measure_echo += echo_power_word[w];
      measure_words++;
    end
  endfunction

  // Model comparison of every bit of the outputs in every cycle
  function automatic void compare_cycle(longint a, cycle_record_t record, bit exp_valid,
                                        logic [159:0] exp_data);
    bit bad = (record.out_valid !== exp_valid) || (record.out_data !== exp_data);
    compared_cycles++;
    if (exp_valid) compared_valid++;
    if (!bad) return;
    mismatch_cycles++;
    if (mismatch_lines >= 24) return;
    $display("MISMATCH cycle %0d (n=%0d) %s: out_valid expected %0d got %b", a, a - model.reset_end,
             model.describe_word(a - 4), exp_valid, record.out_valid);
    mismatch_lines++;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        logic [9:0] got = record.out_data[20 * lane + 10 * part +: 10];
        logic [9:0] want = exp_data[20 * lane + 10 * part +: 10];
        if (got !== want && mismatch_lines < 24) begin
          $display("  lane q=%0d p=%0d %s expected %0d got %0d (%b)  %s", lane / 4, lane % 4,
                   part ? "Q" : "I", sign_extend(int'(want), 10), sign_extend(int'(got), 10), got,
                   model.describe_lane(a - 4, lane));
          mismatch_lines++;
        end
      end
    end
  endfunction

  function automatic void compare_snapshot(snapshot_check_t check);
    snapshot_t expected;
    int bad = 0;
    if (!model.snapshot_of(check.state.frame, expected)) begin
      fail($sformatf("%s: model holds no state for frame %0d", check.label, check.state.frame));
      return;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < TAP_WORDS; i++)
        if (check.state.taps[g][i] != expected.taps[g][i]) begin
          if (bad < 8)
            fail($sformatf("%s frame %0d: group %0d TAP[%0d] expected %0d got %0d", check.label,
                           check.state.frame, g, i, expected.taps[g][i], check.state.taps[g][i]));
          bad++;
        end
      if (check.state.phase[g] != expected.phase[g]) begin
        fail($sformatf("%s frame %0d: group %0d PHASE expected %h got %h", check.label, check.state.frame, g,
                       expected.phase[g], check.state.phase[g]));
        bad++;
      end
      if (check.state.frequency[g] != expected.frequency[g]) begin
        fail($sformatf("%s frame %0d: group %0d FREQUENCY expected %h got %h", check.label, check.state.frame,
                       g, expected.frequency[g], check.state.frequency[g]));
        bad++;
      end
      if (check.state.power[g] != expected.power[g]) begin
        fail($sformatf("%s frame %0d: group %0d POWER expected %0d got %0d", check.label, check.state.frame, g,
                       expected.power[g], check.state.power[g]));
        bad++;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (expected.power[g] >= (1 << 23) && expected.power[g][23]) power_high_bit23++;
      if (expected.power[g] >= (1 << 23) && !expected.power[g][23]) power_high_no_bit23++;
    end
    snapshots_compared++;
    if (bad == 0)
      note($sformatf("%s: snapshot of frame %0d matches (phase %h %h, power %0d %0d)", check.label,
                     check.state.frame, expected.phase[0], expected.phase[1], expected.power[0],
                     expected.power[1]));
  endfunction

  // Step the model over the recorded cycles up to the earliest pending commit
  function automatic void run_model();
    longint horizon = recorded;
    foreach (holds[i])
      if (holds[i] < horizon) horizon = holds[i];
    check_snapshots();
    while (modelled < horizon && records.size() > 0) begin
      cycle_record_t record = records.pop_front();
      bit known;
      bit exp_valid;
      logic [159:0] exp_data;
      model.step(record.rst_n, record.rx_valid, record.rx_data, record.tx, known, exp_valid, exp_data);
      if (known) compare_cycle(modelled, record, exp_valid, exp_data);
      modelled++;
      check_snapshots();
    end
  endfunction

  // Compare each snapshot once the model has passed its cycle, before a reset can clear it
  function automatic void check_snapshots();
    for (int i = snapshot_checks.size() - 1; i >= 0; i--)
      if (snapshot_checks[i].last_cycle < modelled) begin
        compare_snapshot(snapshot_checks[i]);
        snapshot_checks.delete(i);
      end
  endfunction

  function automatic void release_hold(longint requested);
    foreach (holds[i])
      if (holds[i] == requested) begin
        holds.delete(i);
        return;
      end
  endfunction

  // Pin driver and recorder, half a cycle away from the sampling edge
  always @(negedge dsp_clk) begin
    if (dsp_started) begin
      cycle_record_t record;
      bit valid;
      logic [159:0] word;
      logic [15:0] tx;
      bit rst_n;

      record.out_valid = out_valid;
      record.out_data = out_data;
      measure_outputs(dsp_cycle, out_valid, out_data);

      rst_n = !dsp_reset_hold && (dsp_reset_pulse == 0);
      if (dsp_reset_pulse > 0) dsp_reset_pulse--;
      make_cycle(dsp_cycle, valid, word, tx);
      dsp_rst_n = rst_n;
      rx_valid = valid;
      rx_data = word;
      tx_symbols = tx;
      rx_ring[int'(dsp_cycle % WORDS_KEPT)] = word;

      if (!rst_n) begin
        in_reset = 1;
      end else if (in_reset) begin
        in_reset = 0;
        reset_end = dsp_cycle;
      end

      record.rst_n = rst_n;
      record.rx_valid = valid;
      record.rx_data = word;
      record.tx = tx;
      records.push_back(record);
      recorded++;
      dsp_cycle++;
      run_model();
    end
  end

  task automatic wait_dsp(longint cycles);
    repeat (cycles) @(negedge dsp_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // AHB-Lite master: pipelined single transfers
  // A transfer with foreign_wait >= 0 follows one to another slave, which holds HREADY low for that many
  // cycles while this transfer waits in its address phase
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] wdata;
    int foreign_wait;
    bit idle_first;
  } transfer_t;

  typedef struct {
    bit error;
    bit lost;
    bit [31:0] rdata;
  } response_t;

  transfer_t transfers[$];
  response_t responses[$];
  bit release_hreset_with_first = 0;
  int foreign_share = 0;
  int foreign_transfers = 0;
  int foreign_wait_cycles = 0;

  function automatic transfer_t transfer(bit write, bit [11:0] address, bit [31:0] wdata);
    transfer_t t;
    t.select = 1;
    t.trans = 2'b10;
    t.write = write;
    t.address = address;
    t.size = 3'b010;
    t.wdata = wdata;
    t.foreign_wait = -1;
    t.idle_first = 0;
    if (foreign_share > 0 && random_range(1, 100) <= foreign_share) begin
      t.foreign_wait = random_range(0, 4);
      t.idle_first = random32() & 1;
    end
    return t;
  endfunction

  function automatic transfer_t transfer_after_foreign(bit write, bit [11:0] address, bit [31:0] wdata,
                                                       int wait_cycles, bit idle_first);
    transfer_t t = transfer(write, address, wdata);
    t.foreign_wait = wait_cycles;
    t.idle_first = idle_first;
    return t;
  endfunction

  function automatic transfer_t transfer_sized(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size);
    transfer_t t = transfer(write, address, wdata);
    t.size = size;
    return t;
  endfunction

  function automatic transfer_t transfer_kind(bit select, bit [1:0] trans, bit write, bit [11:0] address,
                                              bit [31:0] wdata);
    transfer_t t = transfer(write, address, wdata);
    t.select = select;
    t.trans = trans;
    return t;
  endfunction

  task automatic drive_idle();
    ahb_sel = 0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_addr = 12'(random32());
    ahb_size = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_mastlock = 0;
  endtask

  task automatic present(transfer_t t);
    ahb_sel = t.select;
    ahb_trans = t.trans;
    ahb_write = t.write;
    ahb_addr = t.address;
    ahb_size = t.size;
    ahb_burst = 3'b001;
    ahb_prot = 4'b0011;
    ahb_mastlock = 0;
  endtask

  // Run the transfer list on the bus driver's own process, so its long body is compiled only once
  int bus_requests = 0;
  int bus_served = 0;

  task automatic ahb_run();
    bus_requests++;
    wait (bus_served == bus_requests);
  endtask

  initial begin
    forever begin
      wait (bus_served != bus_requests);
      run_transfers();
      bus_served++;
    end
  end

  task automatic run_transfers();
    int count = transfers.size();
    int next = 0;
    int presented = -1;
    int held = -1;
    int data = -1;
    bit error_first = 0;
    int stalls = 0;
    bit foreign_presented = 0;
    bit foreign_data = 0;
    bit foreign_led = 0;
    int foreign_left = 0;
    int foreign_next = 0;
    responses.delete();
    for (int i = 0; i < count; i++) begin
      response_t empty;
      empty.error = 0;
      empty.lost = 0;
      empty.rdata = 0;
      responses.push_back(empty);
    end
    while (next < count || presented >= 0 || held >= 0 || data >= 0 || foreign_presented || foreign_data) begin
      logic ready;
      logic resp;
      logic [31:0] rdata;
      bit bus_ready;
      @(negedge hclk);
      if (presented >= 0) begin
        data = presented;
        presented = -1;
        error_first = 0;
      end
      if (foreign_presented) begin
        foreign_data = 1;
        foreign_left = foreign_next;
        foreign_presented = 0;
      end

      // Another slave's data phase holds HREADY low for its wait states
      foreign_ready = 1'b1;
      if (foreign_data) begin
        foreign_ready = (foreign_left == 0);
        if (foreign_left > 0) begin
          foreign_left--;
          foreign_wait_cycles++;
        end
      end

      // Write data comes before the response is sampled, because a refused COMMAND depends on it
      if (data >= 0) ahb_wdata = transfers[data].write ? transfers[data].wdata : 32'(random32());
      else if (foreign_data) ahb_wdata = random32() | DO_COMMIT | DO_SNAPSHOT | DO_CLEAR;
      #(0.05);
      ready = ahb_readyout;
      resp = ahb_resp;
      rdata = ahb_rdata;
      bus_ready = (ready !== 1'b0) && foreign_ready;
      if (data >= 0) begin
        transfer_t t = transfers[data];
        if (!(t.select && t.trans[1])) begin
          if (ready !== 1'b1 || resp !== 1'b0)
            fail($sformatf("AHB: IDLE or BUSY at %h answered readyout=%b resp=%b", t.address, ready, resp));
          data = -1;
        end else if (hresetn !== 1'b1) begin
          responses[data].lost = 1;
          data = -1;
        end else if (ready === 1'b1) begin
          if (resp === 1'b1 && !error_first)
            fail($sformatf("AHB: ERROR at %h without its first cycle", t.address));
          if (resp !== 1'b1 && resp !== 1'b0) fail($sformatf("AHB: resp is %b at %h", resp, t.address));
          if (error_first && resp !== 1'b1) fail($sformatf("AHB: ERROR at %h dropped in its second cycle", t.address));
          responses[data].error = (resp === 1'b1);
          responses[data].rdata = rdata;
          if (!t.write && resp === 1'b0 && $isunknown(rdata))
            fail($sformatf("AHB: read of %h returns %h", t.address, rdata));
          data = -1;
        end else if (ready === 1'b0 && resp === 1'b1) begin
          if (error_first) fail($sformatf("AHB: ERROR first cycle repeated at %h", t.address));
          error_first = 1;
        end else begin
          fail($sformatf("AHB: readyout=%b resp=%b in the data phase at %h", ready, resp, t.address));
          stalls++;
          if (stalls > 8) begin
            responses[data].error = 1;
            responses[data].lost = 1;
            data = -1;
          end
        end
      end else if (foreign_data && hresetn === 1'b1 && (ready !== 1'b1 || resp !== 1'b0)) begin
        fail($sformatf("AHB: readyout=%b resp=%b in another slave's data phase", ready, resp));
      end else if (ready !== 1'b1 && hresetn === 1'b1) begin
        fail($sformatf("AHB: readyout=%b with no transfer in its data phase", ready));
      end
      if (foreign_data && foreign_ready) foreign_data = 0;

      // Hold a waiting address phase; it may change from IDLE to NONSEQ until the last wait state
      if (held >= 0) begin
        transfer_t t = transfers[held];
        if (t.idle_first && !bus_ready && foreign_left > 0) begin
          present(t);
          ahb_trans = 2'b00;
          ahb_addr = 12'(random32());
        end else begin
          present(t);
        end
        if (bus_ready) begin
          presented = held;
          held = -1;
        end
      end else if (next < count && (bus_ready || foreign_data)) begin
        transfer_t t = transfers[next];
        if (t.foreign_wait >= 0 && !foreign_led) begin
          if (bus_ready) begin
            transfer_t other = transfer_kind(0, 2'b10, random32() & 1, 12'(random32()), 0);
            present(other);
            foreign_presented = 1;
            foreign_next = t.foreign_wait;
            foreign_led = 1;
            foreign_transfers++;
          end else begin
            drive_idle();
          end
        end else begin
          if (t.idle_first && !bus_ready && foreign_left > 0) begin
            present(t);
            ahb_trans = 2'b00;
            ahb_addr = 12'(random32());
          end else begin
            present(t);
          end
          if (bus_ready) presented = next;
          else held = next;
          next++;
          foreign_led = 0;
          if (release_hreset_with_first) begin
            hresetn = 1;
            release_hreset_with_first = 0;
          end
        end
      end else begin
        drive_idle();
      end
    end
    foreign_ready = 1'b1;
    drive_idle();
  endtask

  // Shadow registers as written
  bit [31:0] shadow_control;
  bit [31:0] shadow_amplitude;
  bit [31:0] shadow_delay[2];
  bit [31:0] shadow_gains[2];
  bit [31:0] shadow_taps[2][TAP_WORDS];

  function automatic void shadow_defaults();
    shadow_control = 0;
    shadow_amplitude = 32'h80;
    for (int g = 0; g < 2; g++) begin
      shadow_delay[g] = 32'h20;
      shadow_gains[g] = 32'h0010_080C;
      for (int i = 0; i < TAP_WORDS; i++) shadow_taps[g][i] = 0;
    end
  endfunction

  function automatic bit is_shadow(bit [11:0] address, output bit [31:0] mask);
    mask = 0;
    if (address == CONTROL) mask = 32'h1F1F;
    if (address == AMPLITUDE) mask = 32'h1FF;
    for (int g = 0; g < 2; g++) begin
      if (address == group_base(g) + DELAY) mask = 32'h3_1FFF;
      if (address == group_base(g) + GAINS) mask = 32'h1F_1F0F;
      for (int i = 0; i < TAP_WORDS; i++)
        if (address == group_base(g) + TAP_LOAD + 12'(4 * i)) mask = 32'hFFFF;
    end
    return mask != 0;
  endfunction

  function automatic void shadow_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] mask;
    if (!is_shadow(address, mask)) return;
    value &= mask;
    if (address == CONTROL) shadow_control = value;
    if (address == AMPLITUDE) shadow_amplitude = value;
    for (int g = 0; g < 2; g++) begin
      if (address == group_base(g) + DELAY) shadow_delay[g] = value;
      if (address == group_base(g) + GAINS) shadow_gains[g] = value;
      for (int i = 0; i < TAP_WORDS; i++)
        if (address == group_base(g) + TAP_LOAD + 12'(4 * i)) shadow_taps[g][i] = value;
    end
  endfunction

  function automatic bit [31:0] shadow_value(bit [11:0] address);
    if (address == CONTROL) return shadow_control;
    if (address == AMPLITUDE) return shadow_amplitude;
    for (int g = 0; g < 2; g++) begin
      if (address == group_base(g) + DELAY) return shadow_delay[g];
      if (address == group_base(g) + GAINS) return shadow_gains[g];
      for (int i = 0; i < TAP_WORDS; i++)
        if (address == group_base(g) + TAP_LOAD + 12'(4 * i)) return shadow_taps[g][i];
    end
    return 0;
  endfunction

  function automatic setting_t shadow_setting();
    setting_t s;
    for (int g = 0; g < 2; g++) begin
      s.enable[g] = shadow_control[8 * g + ENABLE];
      s.lms_enable[g] = shadow_control[8 * g + LMS_ENABLE];
      s.loop_enable[g] = shadow_control[8 * g + LOOP_ENABLE];
      s.tap_clear[g] = shadow_control[8 * g + TAP_CLEAR];
      s.tap_load[g] = shadow_control[8 * g + TAP_LOAD_BIT];
      s.coarse[g] = int'(shadow_delay[g][12:0]);
      s.fine[g] = int'(shadow_delay[g][17:16]);
      s.step_shift[g] = int'(shadow_gains[g][3:0]);
      s.kp_shift[g] = int'(shadow_gains[g][12:8]);
      s.ki_shift[g] = int'(shadow_gains[g][20:16]);
      for (int i = 0; i < TAP_WORDS; i++) s.tap_value[g][i] = int'(shadow_taps[g][i][15:0]);
    end
    s.amplitude = int'(shadow_amplitude[8:0]);
    return s;
  endfunction

  // Single register accesses
  task automatic bus_write(bit [11:0] address, bit [31:0] value, output bit error);
    transfers.delete();
    transfers.push_back(transfer(1, address, value));
    ahb_run();
    error = responses[0].error;
    if (!error && !responses[0].lost) shadow_write(address, value);
  endtask

  task automatic bus_read(bit [11:0] address, output bit [31:0] value, output bit error);
    transfers.delete();
    transfers.push_back(transfer(0, address, 0));
    ahb_run();
    error = responses[0].error;
    value = responses[0].rdata;
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] value, bit expect_error, string what);
    bit error;
    bus_write(address, value, error);
    if (error != expect_error)
      fail($sformatf("%s: write of %h to %h got %s, expected %s", what, value, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, bit expect_error,
                             string what);
    bit error;
    bit [31:0] value;
    bus_read(address, value, error);
    if (error != expect_error)
      fail($sformatf("%s: read of %h got %s, expected %s", what, address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    else if (!error && ((value ^ expected) & mask) != 0)
      fail($sformatf("%s: read of %h returns %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic read_status(output bit [31:0] status);
    bit error;
    bus_read(STATUS, status, error);
    if (error) fail("STATUS read got ERROR");
  endtask

  task automatic wait_status(int index, bit value, int reads, string what);
    bit [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if (status[index] == value) return;
    end
    fail($sformatf("%s: STATUS bit %0d did not become %0d (STATUS %h)", what, index, value, status));
  endtask

  task automatic check_status(bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] status;
    read_status(status);
    if (((status ^ expected) & mask) != 0)
      fail($sformatf("%s: STATUS %h, expected %h in bits %h", what, status, expected, mask));
  endtask

  // Group settings
  task automatic write_if_changed(bit [11:0] address, bit [31:0] value);
    if (shadow_value(address) != value) write_expect(address, value, 0, "shadow write");
  endtask

  task automatic set_group(int g, bit enable, bit lms, bit loop, bit clear, bit load, int coarse, int fine,
                           int step_shift, int kp_shift, int ki_shift);
    bit [31:0] control = shadow_control;
    control[8 * g +: 8] = {3'b000, load, clear, loop, lms, enable};
    write_if_changed(group_base(g) + DELAY, {14'd0, 2'(fine), 3'd0, 13'(coarse)});
    write_if_changed(group_base(g) + GAINS, {11'd0, 5'(ki_shift), 3'd0, 5'(kp_shift), 4'd0, 4'(step_shift)});
    write_if_changed(CONTROL, control);
  endtask

  task automatic set_control_bits(int g, int index, bit value);
    bit [31:0] control = shadow_control;
    control[8 * g + index] = value;
    write_if_changed(CONTROL, control);
  endtask

  task automatic load_taps(int g, int values[TAP_WORDS]);
    for (int i = 0; i < TAP_WORDS; i++)
      write_if_changed(group_base(g) + TAP_LOAD + 12'(4 * i), {16'd0, 16'(values[i])});
  endtask

  // Commit and snapshot transfers
  longint last_apply = -1;
  int last_commit_register = 0;

  function automatic longint frame_cycle(bit [15:0] frame, longint requested, output bit plausible);
    longint requested_n = requested - reset_end;
    longint first = (requested_n < 0) ? 0 : requested_n / 4 + 1;
    longint full = first + longint'((int'(frame) - int'(first % 65536) + 65536) % 65536);
    plausible = (4 * full <= dsp_cycle - reset_end + 4);
    return reset_end + 4 * full;
  endfunction

  task automatic finish_commit(longint requested, setting_t s, string what);
    bit [31:0] status;
    bit [31:0] frame;
    bit error;
    bit plausible;
    longint apply;
    wait_status(COMMIT_BUSY, 0, 300, what);
    read_status(status);
    if (!status[CONFIGURED]) fail($sformatf("%s: CONFIGURED is 0 after the commit (STATUS %h)", what, status));
    if (status[DSP_REFUSED]) fail($sformatf("%s: DSP_REFUSED set (STATUS %h)", what, status));
    bus_read(COMMIT_FRAME, frame, error);
    if (error) fail($sformatf("%s: COMMIT_FRAME read got ERROR", what));
    apply = frame_cycle(frame[15:0], requested, plausible);
    if (!plausible || apply <= requested)
      fail($sformatf("%s: COMMIT_FRAME %0d lies outside the commit (requested in cycle %0d, now %0d)", what,
                     frame[15:0], requested, dsp_cycle));
    model.schedule_commit(apply, s);
    release_hold(requested);
    last_apply = apply;
    last_commit_register = int'(frame[15:0]);
    commits_resolved++;
    note($sformatf("%s: applied from cycle %0d (n=%0d, frame %0d), %0d cycles after the write", what, apply,
                   apply - reset_end, frame[15:0], apply - requested));
    $display("    %s", describe_setting(s));
  endtask

  task automatic commit(string what);
    setting_t s = shadow_setting();
    longint requested = dsp_cycle;
    bit error;
    holds.push_back(requested);
    bus_write(COMMAND, DO_COMMIT, error);
    if (error) begin
      fail($sformatf("%s: COMMIT refused", what));
      release_hold(requested);
      return;
    end
    finish_commit(requested, s, what);
  endtask

  // Clear the one-shot tap bits in the shadow CONTROL, so later commits keep the taps
  task automatic clear_tap_bits();
    bit [31:0] control = shadow_control & ~32'h1818;
    write_if_changed(CONTROL, control);
  endtask

  bit [31:0] last_frequency[2];
  snapshot_t last_snapshot;
  int last_snapshot_register = 0;

  task automatic read_snapshot(longint requested, string what);
    snapshot_check_t check;
    bit [31:0] value;
    bit error;
    bit plausible;
    bus_read(SNAPSHOT_FRAME, value, error);
    if (error) fail($sformatf("%s: SNAPSHOT_FRAME read got ERROR", what));
    check.state.frame = int'(value[15:0]);
    last_snapshot_register = int'(value[15:0]);
    for (int g = 0; g < 2; g++) begin
      bus_read(group_base(g) + PHASE, value, error);
      check.state.phase[g] = value;
      bus_read(group_base(g) + FREQUENCY, value, error);
      check.state.frequency[g] = value;
      last_frequency[g] = value;
      bus_read(group_base(g) + POWER, value, error);
      check.state.power[g] = int'(value);
      for (int i = 0; i < TAP_WORDS; i++) begin
        bus_read(group_base(g) + TAP + 12'(4 * i), value, error);
        check.state.taps[g][i] = int'(value);
        if (value[31:17] != {15{value[17]}})
          fail($sformatf("%s: TAP[%0d] of group %0d is not sign-extended (%h)", what, i, g, value));
      end
    end
    check.state.valid = 1;
    check.last_cycle = frame_cycle(16'(check.state.frame), requested, plausible) - 1;
    check.state.frame = int'((check.last_cycle + 1 - reset_end) / 4);
    if (!plausible || check.last_cycle < requested)
      fail($sformatf("%s: SNAPSHOT_FRAME %0d lies outside the snapshot (requested in cycle %0d)", what,
                     last_snapshot_register, requested));
    check.label = what;
    last_snapshot = check.state;
    snapshot_checks.push_back(check);
  endtask

  task automatic snapshot(string what);
    longint requested = dsp_cycle;
    bit [31:0] status;
    write_expect(COMMAND, DO_SNAPSHOT, 0, what);
    wait_status(SNAPSHOT_BUSY, 0, 300, what);
    read_status(status);
    if (!status[SNAPSHOT_VALID]) fail($sformatf("%s: SNAPSHOT_VALID is 0 after the snapshot", what));
    read_snapshot(requested, what);
  endtask

  // Echo channel of one group: a main coupling and smaller neighbours
  task automatic set_echo(int g, int coarse, int fine, real gain, real start, real frequency);
    echo_delay[g] = 4 * coarse + fine;
    echo_start[g] = start;
    echo_frequency[g] = frequency;
    for (int q = 0; q < 2; q++)
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < TAPS; k++) begin
          real size = (k == CENTRE_TAP) ? ((q == r) ? gain : 0.3 * gain) : 0.12 * gain;
          real angle = 2.0 * PI * random_unit();
          echo_re[g][q][r][k] = size * $cos(angle);
          echo_im[g][q][r][k] = size * $sin(angle);
        end
    echo_on[g] = 1;
  endtask

  // Tap load values that reproduce the echo channel at zero phase
  function automatic void channel_taps(int g, output int values[TAP_WORDS]);
    for (int q = 0; q < 2; q++)
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < TAPS; k++) begin
          real h_re = echo_re[g][q][r][k] * 128.0 / 127.0;
          real h_im = echo_im[g][q][r][k] * 128.0 / 127.0;
          values[tap_word_index(q, r, k, 0)] = int'($floor(h_re + 0.5)) * 64 + 32;
          values[tap_word_index(q, r, k, 1)] = int'($floor(h_im + 0.5)) * 64 + 32;
        end
  endfunction

  task automatic measure_reduction(int words, output real decibels);
    measure_error = 0.0;
    measure_echo = 0.0;
    measure_words = 0;
    measuring = 1;
    while (measure_words < words) @(negedge dsp_clk);
    measuring = 0;
    if (measure_error <= 0.0) measure_error = 1.0e-3;
    decibels = 10.0 * $log10(measure_echo / measure_error);
  endtask

  // Hand-computed cases for the model arithmetic
  task automatic check_model_arithmetic();
    int c;
    int s;
    int r_re;
    int r_im;
    int t_re;
    int t_im;
    int d_re;
    int d_im;
    int bad = 0;
    fill_quarter_table();
    if (quarter_table[0] != 1 || quarter_table[1] != 2 || quarter_table[64] != 90 || quarter_table[127] != 127)
      bad++;
    phasor_of(32'd0, c, s);
    if (c != 127 || s != 1) bad++;
    phasor_of(32'h4000_0000, c, s);
    if (c != -1 || s != 127) bad++;
    phasor_of(32'h8000_0000, c, s);
    if (c != -127 || s != -1) bad++;
    rotate(100, -50, 127, 1, r_re, r_im);
    if (r_re != 100 || r_im != -49) bad++;
    rotate(100, -50, -1, 127, r_re, r_im);
    if (r_re != 49 || r_im != 100) bad++;
    rotate(1023, 1023, 127, 127, r_re, r_im);
    if (r_re != 0 || r_im != 1023) bad++;
    tap_term(10 * 256 + 37, -3 * 256, 1, 1, t_re, t_im);
    if (t_re != 13 || t_im != 7) bad++;
    tap_term(10 * 256 + 37, -3 * 256, -1, 1, t_re, t_im);
    if (t_re != -7 || t_im != 13) bad++;
    tap_term(-1, 255, 1, -1, t_re, t_im);
    if (t_re != -1 || t_im != 1) bad++;
    derotate(20, -8, 127, 1, d_re, d_im);
    if (d_re != 20 || d_im != -8) bad++;
    if (saturate(131000 + ((28 * 256) >>> 3), 18) != 131071 || saturate(-600, 10) != -512) bad++;
    if (((100 <<< 16) >>> 8) != 25600 || ((-100 <<< 16) >>> 2) != -1638400) bad++;
    if (tap_word_index(1, 0, 2, 1) != 2 * ((2 + 0) * TAPS + 2) + 1) bad++;
    if (bad != 0) fail($sformatf("model arithmetic: %0d hand-computed cases disagree", bad));
    else note("model arithmetic agrees with the hand-computed cases");
  endtask

  // Start of every run: both resets, identity, latency and phase loop
  task automatic reset_all();
    hresetn = 0;
    dsp_reset_hold = 1;
    drive_idle();
    ahb_wdata = 0;
    shadow_defaults();
    wait_hclk(12);
    hresetn = 1;
    wait_hclk(2);
    dsp_reset_hold = 0;
    wait_dsp(8);
  endtask

  task automatic measure_latency();
    longint start = dsp_cycle;
    marker_seen = -1;
    marker_request = 1;
    while (marker_seen < 0 && dsp_cycle < start + 40) @(negedge dsp_clk);
    if (marker_seen < 0) begin
      fail("latency: the marked word never left the block");
    end else begin
      $display("FIGURE latency_cycles %0d", marker_seen - marker_cycle);
      figure_latency = 1;
    end
    marker_cycle = -1;
  endtask

  int preamble_taps[TAP_WORDS];

  function automatic void preamble_tap_values();
    for (int q = 0; q < 2; q++)
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < TAPS; k++) begin
          int v_re;
          int v_im;
          if (k == CENTRE_TAP && q == r) begin
            v_re = 70 - 10 * q;
            v_im = -40 + 5 * q;
          end else if (k == CENTRE_TAP) begin
            v_re = 20;
            v_im = 15 - 5 * q;
          end else begin
            v_re = 9 - 2 * k - q;
            v_im = -6 + 3 * k + r;
          end
          preamble_taps[tap_word_index(q, r, k, 0)] = v_re * 64 + 32;
          preamble_taps[tap_word_index(q, r, k, 1)] = v_im * 64 + 32;
        end
  endfunction

  // Residual of one word to the first later word whose rotated replica changes
  task automatic perturb_once(output int cycles);
    perturb_word = -1;
    perturb_changed = -1;
    perturb_from = dsp_cycle + 2;
    while (perturb_changed < 0 && dsp_cycle < perturb_from + 400) @(negedge dsp_clk);
    perturb_from = -1;
    if (perturb_word < 0) begin
      fail("phase loop: no word was suitable for the perturbation");
      cycles = -1;
    end else if (perturb_changed < 0) begin
      fail("phase loop: the perturbation never reached the output");
      cycles = -1;
    end else begin
      cycles = int'(perturb_changed - perturb_word - 1);
    end
  endtask

  int phase_loop_worst = -1;

  task automatic measure_phase_loop(int repeats, output int worst);
    int cycles;
    worst = phase_loop_worst;
    preamble_tap_values();
    for (int i = 0; i < TAP_WORDS; i++) exact_taps[i] = sign_extend(preamble_taps[i], 16) * 4;
    exact_delay = 4 * 45 + 2;
    exact_amplitude = 128;
    exact_mode = 1;
    load_taps(0, preamble_taps);
    write_if_changed(AMPLITUDE, 128);
    for (int i = 0; i < repeats; i++) begin
      set_group(0, 1, 0, 1, 0, i == 0, 45, 2, 12, 0, 0);
      commit("phase loop: enable group 0");
      exact_check_from = last_apply + REFILL_CYCLES;
      wait_dsp(80);
      perturb_once(cycles);
      exact_check_from = -1;
      if (cycles > worst) worst = cycles;
      note($sformatf("phase loop: residual of word %0d first moves word %0d", perturb_word, perturb_changed));
      set_group(0, 0, 0, 1, 0, 0, 45, 2, 12, 0, 0);
      commit("phase loop: disable group 0");
    end
    exact_mode = 0;
    perturb_word = -1;
    if (exact_bad != 0) begin
      fail($sformatf("phase loop: %0d lanes missed the decision point, so no figure", exact_bad));
    end else if (worst >= 0) begin
      phase_loop_worst = worst;
      $display("FIGURE phase_loop_cycles %0d", worst);
      figure_phase_loop = 1;
    end
  endtask

  task automatic preamble();
    int worst;
    reset_all();
    read_expect(ID, {16'h4543, 8'h01, 8'(TAPS)}, 32'hFFFF_FFFF, 0, "ID");
    check_status(0, 32'h3FF, "STATUS after both resets");
    measure_latency();
    measure_phase_loop(1, worst);
  endtask

  // Workload: sustained traffic on both groups with every loop adapting
  task automatic test_workload();
    int taps0[TAP_WORDS];
    int taps1[TAP_WORDS];
    real decibels;
    longint start;
    longint outputs;
    int window = 6000;
    note("workload: echo on both groups, LMS and phase loops adapting, rx_valid always 1");
    set_echo(0, 60, 1, 55.0, 0.05, 3.0e-5);
    set_echo(1, 517, 3, 48.0, 0.61, -2.0e-5);
    noise_sigma = 2.0;
    channel_taps(0, taps0);
    channel_taps(1, taps1);
    load_taps(0, taps0);
    load_taps(1, taps1);
    write_if_changed(AMPLITUDE, far_amplitude);
    set_group(0, 1, 1, 1, 0, 1, 60, 1, 9, 1, 11);
    set_group(1, 1, 1, 1, 0, 1, 517, 3, 9, 1, 11);
    commit("workload: load and enable both groups");
    clear_tap_bits();
    wait_dsp(1500);
    start = dsp_cycle;
    outputs = valid_outputs;
    wait_dsp(window);
    $display("FIGURE symbols_per_cycle %.3f", 4.0 * real'(valid_outputs - outputs) / real'(dsp_cycle - start));
    figure_symbols = 1;
    if (valid_outputs - outputs != window)
      fail($sformatf("workload: %0d valid words left in %0d cycles", valid_outputs - outputs, window));
    measure_reduction(2048, decibels);
    note($sformatf("workload: echo reduction %.1f dB while adapting", decibels));
    snapshot("workload snapshot");
    wait_dsp(200);
  endtask

  // Convergence from zero taps
  task automatic test_convergence();
    real decibels;
    note("convergence: taps from zero, LMS and both phase loops on");
    set_echo(0, 37, 2, 52.0, 0.21, 4.0e-5);
    set_echo(1, 251, 0, 45.0, 0.73, -3.0e-5);
    noise_sigma = 2.0;
    write_if_changed(AMPLITUDE, far_amplitude);
    set_group(0, 1, 1, 1, 1, 0, 37, 2, 8, 1, 11);
    set_group(1, 1, 1, 1, 1, 0, 251, 0, 8, 1, 11);
    commit("convergence: clear and enable both groups");
    clear_tap_bits();
    for (int i = 0; i < 4; i++) begin
      wait_dsp(2500);
      measure_reduction(512, decibels);
      note($sformatf("convergence: %.1f dB after %0d cycles", decibels, dsp_cycle - last_apply));
      snapshot($sformatf("convergence snapshot %0d", i));
    end
    measure_reduction(2048, decibels);
    $display("FIGURE echo_reduction_db %.1f", decibels);
    figure_reduction = 1;
    if (decibels < 20.0) fail($sformatf("convergence: echo reduction %.1f dB is below 20 dB", decibels));
  endtask

  // Longer phase-loop measurement, then tracking of a frequency offset
  task automatic test_phase_loop();
    int worst;
    int taps0[TAP_WORDS];
    real decibels;
    real expected;
    real error_pct;
    measure_phase_loop(4, worst);
    note("phase loop: tracking a frequency offset with the LMS off");
    set_echo(0, 80, 1, 60.0, 0.15, 5.0e-5);
    echo_on[1] = 0;
    noise_sigma = 2.0;
    channel_taps(0, taps0);
    load_taps(0, taps0);
    write_if_changed(AMPLITUDE, far_amplitude);
    set_group(0, 1, 0, 1, 0, 1, 80, 1, 9, 1, 10);
    set_group(1, 0, 0, 0, 0, 0, 32, 0, 9, 1, 10);
    commit("phase loop: load group 0, loop only");
    clear_tap_bits();
    wait_dsp(8000);
    measure_reduction(2048, decibels);
    snapshot("phase loop snapshot");
    expected = 5.0e-5 * 4294967296.0;
    error_pct = 100.0 * (real'($signed(last_frequency[0])) - expected) / expected;
    $display("FIGURE tracked_frequency_error_pct %.2f", error_pct);
    note($sformatf("phase loop: echo reduction %.1f dB while tracking", decibels));
    if (error_pct > 10.0 || error_pct < -10.0)
      fail($sformatf("phase loop: tracked frequency is %.1f%% off the offset", error_pct));
    if (decibels < 20.0) fail($sformatf("phase loop: echo reduction %.1f dB while tracking", decibels));
  endtask


  // Snapshot registers read back unchanged
  task automatic check_snapshot_held(snapshot_t held, string what);
    bit [31:0] value;
    bit error;
    int bad = 0;
    bus_read(SNAPSHOT_FRAME, value, error);
    if (error || value[15:0] != 16'(held.frame)) bad++;
    for (int g = 0; g < 2; g++) begin
      bus_read(group_base(g) + PHASE, value, error);
      if (error || value != held.phase[g]) bad++;
      bus_read(group_base(g) + FREQUENCY, value, error);
      if (error || value != held.frequency[g]) bad++;
      bus_read(group_base(g) + POWER, value, error);
      if (error || int'(value) != held.power[g]) bad++;
      for (int i = 0; i < TAP_WORDS; i++) begin
        bus_read(group_base(g) + TAP + 12'(4 * i), value, error);
        if (error || int'(value) != held.taps[g][i]) bad++;
      end
    end
    if (bad != 0) fail($sformatf("%s: %0d snapshot registers changed or were refused", what, bad));
    else note($sformatf("%s: snapshot registers unchanged", what));
  endtask

  // Shadow registers read back as the mirror holds them
  task automatic check_shadow_registers(string what);
    read_expect(CONTROL, shadow_control, 32'h1F1F, 0, what);
    read_expect(AMPLITUDE, shadow_amplitude, 32'h1FF, 0, what);
    for (int g = 0; g < 2; g++) begin
      read_expect(group_base(g) + DELAY, shadow_delay[g], 32'h3_1FFF, 0, what);
      read_expect(group_base(g) + GAINS, shadow_gains[g], 32'h1F_1F0F, 0, what);
      for (int i = 0; i < TAP_WORDS; i++)
        read_expect(group_base(g) + TAP_LOAD + 12'(4 * i), shadow_taps[g][i], 32'hFFFF, 0, what);
    end
  endtask

  // Both groups loaded with the echo channels and adapting
  task automatic start_cancelling(int coarse0, int fine0, int coarse1, int fine1, string what);
    int taps0[TAP_WORDS];
    int taps1[TAP_WORDS];
    set_echo(0, coarse0, fine0, 55.0, 0.05, 3.0e-5);
    set_echo(1, coarse1, fine1, 45.0, 0.61, -2.0e-5);
    noise_sigma = 2.0;
    channel_taps(0, taps0);
    channel_taps(1, taps1);
    load_taps(0, taps0);
    load_taps(1, taps1);
    write_if_changed(AMPLITUDE, far_amplitude);
    set_group(0, 1, 1, 1, 0, 1, coarse0, fine0, 9, 1, 11);
    set_group(1, 1, 1, 1, 0, 1, coarse1, fine1, 9, 1, 11);
    commit(what);
    clear_tap_bits();
  endtask

  // Taps of equal size on the direct couplings at the centre, or on every tap, and zero elsewhere
  function automatic void level_taps(int size_re, int size_im, bit every_tap, output int values[TAP_WORDS]);
    for (int q = 0; q < 2; q++)
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < TAPS; k++) begin
          bit used = every_tap || (q == r && k == CENTRE_TAP);
          values[tap_word_index(q, r, k, 0)] = used ? size_re * 64 : 0;
          values[tap_word_index(q, r, k, 1)] = used ? size_im * 64 : 0;
        end
  endfunction

  // Record from the word at the pins now which words leave exactly as they arrived
  task automatic watch_start();
    watch_same.delete();
    watch_from = dsp_cycle;
  endtask

  // Words masked_first to masked_last (absolute cycles) must leave unchanged and every other word up to last
  // must carry a replica. This holds only while the other group is inactive and the replica is never zero.
  task automatic watch_check(longint masked_first, longint masked_last, longint last, string what);
    int bad = 0;
    longint first_changed = -1;
    while (watch_from + watch_same.size() <= last) @(negedge dsp_clk);
    for (longint a = watch_from; a <= last; a++) begin
      int index = int'(a - watch_from);
      bit masked = (a >= masked_first && a <= masked_last);
      bit same = watch_same[index];
      if (!same && first_changed < 0 && a >= masked_first) first_changed = a;
      if (same != masked) begin
        if (bad < 4)
          fail($sformatf("%s: word n=%0d leaves %s, expected %s (masked from n=%0d to n=%0d)", what,
                         a - reset_end, masked ? "with a replica" : "unchanged", masked ? "unchanged" : "with a replica",
                         masked_first - reset_end, masked_last - reset_end));
        bad++;
      end
    end
    if (bad == 0 && masked_first < 0)
      note($sformatf("%s: no word masked from n=%0d to %0d", what, watch_from - reset_end, last - reset_end));
    else if (bad == 0 && masked_last >= last)
      note($sformatf("%s: every word masked from n=%0d on", what, masked_first - reset_end));
    else if (bad == 0)
      note($sformatf("%s: words n=%0d to %0d masked, first replica in word n=%0d", what, masked_first - reset_end,
                     masked_last - reset_end, first_changed - reset_end));
    watch_from = -1;
    watch_same.delete();
  endtask

  // Commit with the ports watched: a restart masks words n_a to n_a + 31, a disabled group masks every word
  task automatic watched_commit(bit active_before, bit restarts, bit active_after, string what);
    longint masked_first;
    longint masked_last;
    watch_start();
    commit(what);
    masked_first = active_before ? last_apply : watch_from;
    masked_last = active_after ? last_apply + REFILL_CYCLES - 1 : last_apply + 2 * REFILL_CYCLES;
    if (active_before && active_after && !restarts) begin
      masked_first = -1;
      masked_last = -1;
    end
    watch_check(masked_first, masked_last, last_apply + 2 * REFILL_CYCLES, what);
  endtask

  // Commit whose COMMIT write meets a dsp reset at the pin, before the request can cross
  task automatic commit_into_dsp_reset(int cycles, string what);
    setting_t s = shadow_setting();
    longint requested = dsp_cycle;
    bit error;
    holds.push_back(requested);
    fork
      bus_write(COMMAND, DO_COMMIT, error);
      begin
        @(negedge hclk);
        @(posedge hclk);
        dsp_reset_pulse = cycles;
      end
    join
    if (error) begin
      fail($sformatf("%s: COMMIT refused before DSP_RESET could be synchronized", what));
      release_hold(requested);
      wait_dsp(cycles);
      return;
    end
    wait_dsp(cycles);
    finish_commit(requested, s, what);
  endtask

  // Replay the held cycles on a copy of the model with the given takes (-1 for none)
  // Returns the first cycle whose outputs differ, or -1
  function automatic longint trial_commit(setting_t s, longint before_reset, longint after_reset);
    echo_canceller_model trial = new model;
    if (before_reset >= 0) trial.schedule_commit(before_reset, s);
    if (after_reset >= 0) trial.schedule_commit(after_reset, s);
    foreach (records[i]) begin
      bit known;
      bit exp_valid;
      logic [159:0] exp_data;
      trial.step(records[i].rst_n, records[i].rx_valid, records[i].rx_data, records[i].tx, known, exp_valid,
                 exp_data);
      if (known && (records[i].out_valid !== exp_valid || records[i].out_data !== exp_data)) return modelled + i;
    end
    return -1;
  endfunction

  // First pair of takes, in the order given, that the held outputs agree with
  function automatic bit find_takes(setting_t s, longint takes_before[$], longint takes_after[$],
                                    output longint before_reset, output longint after_reset);
    before_reset = -1;
    after_reset = -1;
    foreach (takes_after[i])
      foreach (takes_before[j])
        if (trial_commit(s, takes_before[j], takes_after[i]) < 0) begin
          before_reset = takes_before[j];
          after_reset = takes_after[i];
          return 1;
        end
    return 0;
  endfunction

  // Commit whose handshake meets a dsp reset of a few cycles, started a set number of cycles after the request
  // rises. Neither register shows whether the block took the commit before the reset, so each frame boundary
  // up to the reset is tried on a copy of the model against the held outputs.
  task automatic commit_across_short_reset(int start, int cycles, string what, output bit configured,
                                           output longint before_reset);
    setting_t s = shadow_setting();
    longint requested = dsp_cycle;
    longint frame_zero = reset_end;
    longint raised = 0;
    longint reset_first = 0;
    longint registered = -1;
    longint after_reset = -1;
    longint takes_before[$];
    longint takes_after[$];
    bit found = 0;
    bit error;
    bit plausible;
    bit [31:0] status;
    bit [31:0] frame = 0;
    string outcome;
    configured = 0;
    before_reset = -1;
    holds.push_back(requested);

    // Count the reset start from the hclk edge that ends the write
    fork
      bus_write(COMMAND, DO_COMMIT, error);
      begin
        @(negedge hclk);
        @(posedge hclk);
        @(posedge hclk);
        raised = dsp_cycle;
        while (dsp_cycle < raised + start) @(posedge dsp_clk);
        reset_first = dsp_cycle;
        dsp_reset_pulse = cycles;
      end
    join
    if (error) begin
      fail($sformatf("%s: COMMIT refused", what));
      release_hold(requested);
      wait_dsp(cycles + 4);
      return;
    end

    // Read the outcome once the handshake is over
    wait_status(COMMIT_BUSY, 0, 300, what);
    read_status(status);
    configured = status[CONFIGURED];
    if ((status & 32'h0000_0059) != 0) fail($sformatf("%s: STATUS %h after the handshake", what, status));
    bus_read(COMMIT_FRAME, frame, error);
    if (error) begin
      fail($sformatf("%s: COMMIT_FRAME read got ERROR", what));
    end else if (configured) begin
      registered = frame_cycle(frame[15:0], requested, plausible);
      if (!plausible) registered = -1;
      if (frame[15:0] != 16'd5)
        fail({$sformatf("%s: COMMIT_FRAME %0d with CONFIGURED 1, ", what, frame[15:0]),
              "but a commit still requested after a reset is taken in frame 5"});
    end else if (frame[15:0] != 0) begin
      fail($sformatf("%s: COMMIT_FRAME %0d with CONFIGURED 0", what, frame[15:0]));
    end

    // Hold the model until the first active word of a take after the reset has left
    while (dsp_cycle < ((registered > reset_end + 20) ? registered : reset_end + 20) + REFILL_CYCLES + 16)
      @(negedge dsp_clk);

    // Try the boundaries before the reset with the take after it that STATUS and COMMIT_FRAME give
    takes_before.push_back(-1);
    for (longint b = frame_zero + 4 * ((requested - frame_zero) / 4 + 1); b <= reset_first + 1; b += 4)
      takes_before.push_back(b);
    takes_after.push_back(registered);
    if (configured == (registered >= 0)) found = find_takes(s, takes_before, takes_after, before_reset, after_reset);

    // Otherwise look for the take after the reset that the outputs show
    if (!found) begin
      takes_after.delete();
      takes_after.push_back(-1);
      for (longint a = reset_end + 4; a + REFILL_CYCLES + 8 < dsp_cycle; a += 4) takes_after.push_back(a);
      found = find_takes(s, takes_before, takes_after, before_reset, after_reset);
      if (!found) begin
        fail($sformatf("%s: no take before or after the reset agrees with the outputs", what));
        after_reset = registered;
      end else if (after_reset < 0) begin
        fail($sformatf("%s: the outputs show no take after the reset, but CONFIGURED is %0d and COMMIT_FRAME %0d",
                       what, configured, frame[15:0]));
      end else begin
        fail({$sformatf("%s: the outputs show a take in frame %0d after the reset, ", what, (after_reset - reset_end) / 4),
              $sformatf("but CONFIGURED is %0d and COMMIT_FRAME %0d", configured, frame[15:0])});
      end
    end

    // Schedule the takes found, and none after the reset for a commit that the reset wiped
    if (before_reset >= 0) model.schedule_commit(before_reset, s);
    if (after_reset >= 0) begin
      model.schedule_commit(after_reset, s);
      last_apply = after_reset;
    end
    release_hold(requested);
    last_commit_register = int'(frame[15:0]);
    commits_resolved++;

    if (configured) outcome = $sformatf("taken again in frame %0d", frame[15:0]);
    else outcome = "completed on the acknowledge from before the reset, CONFIGURED 0";
    if (before_reset >= 0)
      outcome = {outcome, $sformatf(", taken in frame %0d before the reset", (before_reset - frame_zero) / 4)};
    else if (!configured)
      outcome = {outcome, ", its take before the reset not seen at the ports"};
    note($sformatf("%s: %0d-cycle reset %0d cycles after the request rose in slot %0d, %s", what, cycles,
                   reset_first - raised, (raised - frame_zero) % 4, outcome));
  endtask

  // Commits across dsp resets of a few cycles, in an order drawn from the seed so that the frame slot of the
  // request varies from case to case. With tap_check set, the commit loads the taps of both groups with the LMS
  // and loop off, and each case that ends with CONFIGURED 1 is checked by a snapshot against TAP_LOAD times 4.
  task automatic short_reset_sweep(bit tap_check);
    int first = tap_check ? 0 : 6;
    int last = tap_check ? 10 : 12;
    int longest = tap_check ? 3 : 5;
    int values[TAP_WORDS];
    int cases[$];
    int retaken = 0;
    int old_acknowledge = 0;
    int taken_before = 0;
    bit configured = 1;
    longint before_reset;
    string kind;
    if (tap_check) kind = "tap load";
    else kind = "commit";
    if (tap_check)
      note("dsp reset: tap loads in flight across resets of 1 to 3 cycles, 0 to 10 cycles after the request");
    else
      note("dsp reset: commits in flight across resets of 1 to 5 cycles, 6 to 12 cycles after the request");

    // Set up both groups, with coarse delays low enough that the frame of a take shows at the ports
    for (int g = 0; g < 2; g++) begin
      int coarse = random_range(COARSE_MIN, COARSE_MIN + 8);
      int fine = random_range(0, 3);
      if (tap_check) begin
        for (int i = 0; i < TAP_WORDS; i++) values[i] = random_range(-32768, 32767);
        for (int i = 0; i < TAP_WORDS; i++)
          if (values[i] == 0) values[i] = 1;
      end else begin
        set_echo(g, coarse, fine, 50.0 - 5.0 * g, 0.3 + 0.4 * g, (g == 0) ? 3.0e-5 : -2.0e-5);
        channel_taps(g, values);
      end
      load_taps(g, values);
      set_group(g, 1, !tap_check, !tap_check, 0, 1, coarse, fine, 9, 1, 11);
    end
    noise_sigma = 2.0;

    // Shuffle the cases
    for (int cycles = 1; cycles <= longest; cycles++)
      for (int start = first; start <= last; start++) cases.push_back(16 * cycles + start);
    for (int i = cases.size() - 1; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = cases[i];
      cases[i] = cases[j];
      cases[j] = swap;
    end

    foreach (cases[k]) begin
      string what = $sformatf("dsp reset: %s %0d", kind, k);

      // Apply the settings again after a commit that the reset wiped, so a take before the next reset shows
      if (!configured) commit({what, " set up"});
      while (dsp_cycle < last_apply + REFILL_CYCLES + 12) @(negedge dsp_clk);

      commit_across_short_reset(cases[k] % 16, cases[k] / 16, what, configured, before_reset);
      if (configured) retaken++;
      else old_acknowledge++;
      if (before_reset >= 0) taken_before++;

      // Compare every tap word with its load
      if (tap_check && configured) begin
        int bad = 0;
        snapshot(what);
        for (int g = 0; g < 2; g++)
          for (int i = 0; i < TAP_WORDS; i++) begin
            int expected = sign_extend(int'(shadow_taps[g][i][15:0]), TAP_LOAD_WIDTH) * 4;
            if (last_snapshot.taps[g][i] != expected) begin
              if (bad < 4)
                fail($sformatf("%s: group %0d TAP[%0d] reads %h, expected %h (TAP_LOAD times 4)", what, g, i,
                               last_snapshot.taps[g][i], expected));
              bad++;
            end
          end
        if (bad != 0) fail($sformatf("%s: %0d TAP words differ from their loads", what, bad));
      end
    end
    note({$sformatf("dsp reset: %0d %s cases, %0d taken again after the reset, ", cases.size(), kind, retaken),
          $sformatf("%0d completed on the acknowledge from before it, %0d seen taken before the reset too",
                    old_acknowledge, taken_before)});
  endtask

  // dsp reset alone, in mid-traffic and with the groups disabled
  task automatic test_dsp_reset();
    bit [31:0] value;
    bit error;
    snapshot_t held;
    note("dsp reset: both groups cancelling, then a reset of the dsp_clk domain alone");
    start_cancelling(48, 3, 140, 1, "dsp reset: load and enable both groups");
    wait_dsp(1500);
    snapshot("dsp reset: snapshot before the reset");
    held = last_snapshot;

    note("dsp reset: asserted for 240 cycles with every state live");
    dsp_reset_pulse = 240;
    wait_status(DSP_RESET, 1, 20, "dsp reset: DSP_RESET");
    read_expect(ID, {16'h4543, 8'h01, 8'(TAPS)}, 32'hFFFF_FFFF, 0, "dsp reset: ID during the reset");
    write_expect(COMMAND, DO_COMMIT, 1, "dsp reset: COMMIT during the reset");
    write_expect(COMMAND, DO_SNAPSHOT, 1, "dsp reset: SNAPSHOT during the reset");
    write_expect(COMMAND, DO_COMMIT | DO_SNAPSHOT, 1, "dsp reset: COMMIT and SNAPSHOT during the reset");
    check_status(32'h0000_0101, 32'h0000_0187, "dsp reset: STATUS during the reset");
    write_expect(AMPLITUDE, 32'h0A5, 0, "dsp reset: shadow write during the reset");
    read_expect(AMPLITUDE, 32'h0A5, 32'h1FF, 0, "dsp reset: shadow read during the reset");
    check_snapshot_held(held, "dsp reset: during the reset");
    write_if_changed(AMPLITUDE, far_amplitude);
    while (dsp_reset_pulse > 0) @(negedge dsp_clk);
    wait_status(DSP_RESET, 0, 20, "dsp reset: DSP_RESET after the release");
    check_status(0, 32'h0000_0087, "dsp reset: STATUS after the release");
    read_expect(COMMIT_FRAME, 0, 32'hFFFF, 0, "dsp reset: COMMIT_FRAME with CONFIGURED 0");
    check_snapshot_held(held, "dsp reset: after the reset");
    wait_dsp(400);

    note("dsp reset: groups enabled again without a tap load start from zero taps");
    set_group(0, 1, 1, 1, 0, 0, 48, 3, 8, 1, 11);
    set_group(1, 1, 1, 1, 0, 0, 140, 1, 8, 1, 11);
    commit("dsp reset: enable both groups");
    wait_dsp(800);
    snapshot("dsp reset: taps learnt from zero");

    note("dsp reset: reset with both groups disabled and their clocks gated");
    set_group(0, 0, 1, 1, 0, 0, 48, 3, 8, 1, 11);
    set_group(1, 0, 1, 1, 0, 0, 140, 1, 8, 1, 11);
    commit("dsp reset: disable both groups");
    wait_dsp(200);
    dsp_reset_pulse = 30;
    wait_dsp(60);
    wait_status(CONFIGURED, 0, 10, "dsp reset: CONFIGURED after a reset with the groups disabled");
    wait_dsp(200);
    set_group(0, 1, 1, 1, 0, 0, 48, 3, 8, 1, 11);
    commit("dsp reset: enable group 0 after the gated reset");
    wait_dsp(600);
    snapshot("dsp reset: taps after the gated reset");

    note("dsp reset: a pulse of two cycles after a completed commit");
    check_status(32'h2, 32'h2, "dsp reset: CONFIGURED before the short pulse");
    dsp_reset_pulse = 2;
    wait_dsp(4);
    wait_hclk(12);
    check_status(0, 32'h3, "dsp reset: CONFIGURED after the short pulse");
    read_expect(COMMIT_FRAME, 0, 32'hFFFF, 0, "dsp reset: COMMIT_FRAME after the short pulse");
    wait_dsp(300);

    note("dsp reset: a snapshot taken a few cycles after a reset of three cycles");
    set_group(0, 1, 1, 1, 0, 1, 48, 3, 8, 1, 11);
    set_group(1, 1, 1, 1, 0, 1, 140, 1, 8, 1, 11);
    commit("dsp reset: load and enable both groups again");
    clear_tap_bits();
    wait_dsp(700);
    begin
      longint requested = dsp_cycle;
      bit error;
      fork
        bus_write(COMMAND, DO_SNAPSHOT, error);
        begin
          @(negedge hclk);
          @(posedge hclk);
          dsp_reset_pulse = 3;
        end
      join
      if (error) fail("dsp reset: SNAPSHOT refused around a reset of three cycles");
      wait_status(SNAPSHOT_BUSY, 0, 300, "dsp reset: snapshot after a short reset");
      read_snapshot(requested, "dsp reset: snapshot after a short reset");
      note($sformatf("dsp reset: snapshot of cycle %0d after the release", 4 * last_snapshot.frame - 1));
    end
    wait_dsp(300);

    note("dsp reset: a commit in flight when the reset arrives");
    set_group(0, 1, 1, 1, 0, 1, 48, 3, 8, 1, 11);
    commit_into_dsp_reset(150, "dsp reset: commit across the reset");
    clear_tap_bits();
    wait_dsp(600);
    snapshot("dsp reset: after the commit across the reset");

    note("dsp reset: the first active word after a reset, n = coarse + 8 or n_a + 32, whichever is later");
    echo_on[0] = 0;
    echo_on[1] = 0;
    for (int i = 0; i < 2; i++) begin
      int values[TAP_WORDS];
      int coarse = (i == 0) ? 150 : COARSE_MIN;
      longint first;
      level_taps(90 + 20 * i, -50, 0, values);
      load_taps(0, values);
      set_group(1, 0, 0, 0, 0, 0, 140, 1, 8, 1, 11);
      set_group(0, 1, 0, 0, 0, 1, coarse, 2 - i, 8, 1, 11);
      dsp_reset_pulse = 20;
      wait_dsp(24);
      wait_status(DSP_RESET, 0, 20, "dsp reset: DSP_RESET before the guard case");
      watch_start();
      commit($sformatf("dsp reset: group 0 at coarse %0d after the reset", coarse));
      clear_tap_bits();
      first = reset_end + coarse + HISTORY_MARGIN;
      if (i == 0 && last_apply + REFILL_CYCLES >= first)
        fail($sformatf("dsp reset: commit applied at n=%0d, too late for the history guard to decide",
                       last_apply - reset_end));
      if (i == 1 && last_apply + REFILL_CYCLES <= first)
        fail($sformatf("dsp reset: commit applied at n=%0d, too early for the restart hold to decide",
                       last_apply - reset_end));
      if (last_apply + REFILL_CYCLES > first) first = last_apply + REFILL_CYCLES;
      watch_check(watch_from, first - 1, first + 40,
                  $sformatf("dsp reset: coarse %0d, applied at n=%0d", coarse, last_apply - reset_end));
    end
    set_group(0, 0, 0, 0, 0, 0, 48, 3, 8, 1, 11);
    commit("dsp reset: group 0 disabled");
    wait_dsp(100);

    for (int tap_check = 1; tap_check >= 0; tap_check--) short_reset_sweep(tap_check);
  endtask

  // First active word after a commit, found at the ports while both groups were inactive
  function automatic longint first_replica_word(longint from);
    for (int i = 4; i < records.size(); i++) begin
      longint t = modelled + i;
      if (t - 4 >= from && records[i].out_data !== records[i - 4].rx_data) return t - 4;
    end
    return -1;
  endfunction

  // hclk reset alone, in mid-traffic and during commits
  task automatic test_hclk_reset();
    bit [31:0] status;
    bit [31:0] value;
    bit error;
    int applied = 0;
    int dropped = 0;
    note("hclk reset: both groups cancelling, then a reset of the hclk domain alone");
    start_cancelling(52, 1, 301, 2, "hclk reset: load and enable both groups");
    wait_dsp(1000);
    snapshot("hclk reset: snapshot before the reset");

    note("hclk reset: every shadow register away from its default");
    write_expect(CONTROL, 32'h0000_1717, 0, "hclk reset: shadow");
    write_expect(AMPLITUDE, 32'h0000_0133, 0, "hclk reset: shadow");
    for (int g = 0; g < 2; g++) begin
      write_expect(group_base(g) + DELAY, 32'h0002_0456, 0, "hclk reset: shadow");
      write_expect(group_base(g) + GAINS, 32'h000A_0305, 0, "hclk reset: shadow");
      for (int i = 0; i < TAP_WORDS; i++)
        write_expect(group_base(g) + TAP_LOAD + 12'(4 * i), 32'(16'h1111 * (i % 15 + 1)), 0, "hclk reset: shadow");
    end

    @(negedge hclk);
    hresetn = 0;
    wait_hclk(6);
    shadow_defaults();
    note("hclk reset: a write and a read in the first cycle after hresetn rises");
    transfers.delete();
    transfers.push_back(transfer(1, group_base(1) + TAP_LOAD + 12'd8, 32'h0000_BEEF));
    transfers.push_back(transfer(0, group_base(1) + TAP_LOAD + 12'd8, 0));
    release_hreset_with_first = 1;
    ahb_run();
    if (hresetn !== 1'b1) fail("hclk reset: hresetn was not released");
    if (responses[0].error || responses[1].error) fail("hclk reset: first transfers after the reset got ERROR");
    else if (responses[1].rdata[15:0] != 16'hBEEF)
      fail($sformatf("hclk reset: first read after the reset returns %h", responses[1].rdata));
    shadow_write(group_base(1) + TAP_LOAD + 12'd8, 32'h0000_BEEF);
    check_shadow_registers("hclk reset: shadow defaults");
    check_status(32'h2, 32'h3FF, "hclk reset: STATUS after the reset");
    read_expect(SNAPSHOT_FRAME, 0, 32'hFFFF_FFFF, 0, "hclk reset: SNAPSHOT_FRAME with SNAPSHOT_VALID 0");
    read_expect(COMMIT_FRAME, 0, 32'hFFFF_FFFF, 0, "hclk reset: COMMIT_FRAME before the next commit completes");
    read_expect(group_base(0) + PHASE, 0, 32'hFFFF_FFFF, 0, "hclk reset: PHASE with SNAPSHOT_VALID 0");
    read_expect(group_base(0) + TAP, 0, 32'hFFFF_FFFF, 0, "hclk reset: TAP with SNAPSHOT_VALID 0");
    wait_dsp(600);
    snapshot("hclk reset: dsp side unchanged by the reset");

    note("hclk reset: a reset at each cycle of a commit in flight");
    for (int k = 0; k < 10; k++) begin
      setting_t s;
      longint requested;
      longint first;
      int values[TAP_WORDS];
      write_if_changed(AMPLITUDE, far_amplitude);
      set_group(0, 0, 0, 0, 0, 0, 32, 0, 9, 1, 11);
      set_group(1, 0, 0, 0, 0, 0, 32, 0, 9, 1, 11);
      commit($sformatf("hclk reset %0d: both groups disabled", k));
      wait_dsp(60);
      for (int i = 0; i < TAP_WORDS; i++) values[i] = 0;
      for (int q = 0; q < 2; q++)
        for (int r = 0; r < 2; r++)
          for (int part = 0; part < 2; part++)
            values[tap_word_index(q, r, CENTRE_TAP, part)] = random_range(1500, 3000) * (random_range(0, 1) ? 1 : -1);
      load_taps(0, values);
      set_group(0, 1, 1, 1, 0, 1, 200 + 37 * k, k % 4, 9, 1, 11);
      s = shadow_setting();
      requested = dsp_cycle;
      holds.push_back(requested);
      fork
        bus_write(COMMAND, DO_COMMIT, error);
        begin
          @(negedge hclk);
          repeat (k) @(negedge hclk);
          hresetn = 0;
        end
      join
      wait_hclk(3);
      @(negedge hclk);
      hresetn = 1;
      shadow_defaults();
      wait_hclk(90);
      first = first_replica_word(requested);
      bus_read(COMMIT_FRAME, value, error);
      read_status(status);
      if (first >= 0) begin
        longint apply = first - REFILL_CYCLES;
        if ((apply - reset_end) % 4 != 0 || apply <= requested)
          fail($sformatf("hclk reset %0d: group 0 became active in word %0d, not 32 words after a frame boundary",
                         k, first));
        if (!status[CONFIGURED]) fail($sformatf("hclk reset %0d: applied but CONFIGURED is 0", k));
        if (!error && value[15:0] != 0 && longint'(value[15:0]) != ((apply - reset_end) / 4) % 65536)
          fail($sformatf("hclk reset %0d: COMMIT_FRAME %0d, but the ports show frame %0d", k, value[15:0],
                         (apply - reset_end) / 4));
        model.schedule_commit(apply, s);
        last_apply = apply;
        commits_resolved++;
        applied++;
        note($sformatf("hclk reset %0d hclk cycles into the commit: applied complete from n=%0d (COMMIT_FRAME %0d)",
                       k, apply - reset_end, value[15:0]));
      end else begin
        dropped++;
        note($sformatf("hclk reset %0d hclk cycles into the commit: nothing applied", k));
      end
      release_hold(requested);
      wait_dsp(40);
    end
    if (applied == 0 || dropped == 0)
      note($sformatf("hclk reset: %0d commits applied and %0d dropped; one outcome was never seen", applied,
                     dropped));
    write_if_changed(AMPLITUDE, far_amplitude);
    start_cancelling(52, 1, 301, 2, "hclk reset: cancelling again");
    wait_dsp(600);
    snapshot("hclk reset: final snapshot");
  endtask

  // Coarse delay bounds, delay steps and the history guard after a reset
  task automatic test_delay_limits();
    int taps0[TAP_WORDS];
    int taps1[TAP_WORDS];
    real decibels;
    note("delay limits: bounds of the coarse delay of an enabled group");
    set_echo(0, 32, 0, 55.0, 0.1, 2.0e-5);
    set_echo(1, 8176, 2, 45.0, 0.4, -1.0e-5);
    noise_sigma = 2.0;
    channel_taps(0, taps0);
    channel_taps(1, taps1);
    load_taps(0, taps0);
    load_taps(1, taps1);
    write_if_changed(AMPLITUDE, far_amplitude);
    for (int i = 0; i < 4; i++) begin
      int coarse = (i == 0) ? 31 : (i == 1) ? 8177 : (i == 2) ? 0 : 8191;
      set_group(0, 1, 1, 1, 0, 1, coarse, 1, 9, 1, 11);
      write_expect(AMPLITUDE, far_amplitude + 1, 0, "delay limits: a write with bit 0 set");
      check_status(0, 32'h20, $sformatf("delay limits: no BOUND_ERROR from coarse %0d before COMMIT", coarse));
      write_expect(COMMAND, DO_COMMIT, 1, $sformatf("delay limits: COMMIT with coarse %0d", coarse));
      check_status(32'h20, 32'h24, $sformatf("delay limits: BOUND_ERROR after coarse %0d", coarse));
      write_expect(COMMAND, DO_CLEAR, 0, "delay limits: CLEAR");
      check_status(0, STICKY_BITS, "delay limits: sticky bits after CLEAR");
    end
    write_if_changed(AMPLITUDE, far_amplitude);
    set_group(1, 1, 1, 1, 0, 0, 8177, 1, 9, 1, 11);
    set_group(0, 0, 1, 1, 0, 1, 31, 0, 9, 1, 11);
    write_expect(COMMAND, DO_COMMIT, 1, "delay limits: COMMIT with group 1 at coarse 8177");
    write_expect(COMMAND, DO_CLEAR, 0, "delay limits: CLEAR");
    set_group(1, 0, 1, 1, 0, 0, 8177, 1, 9, 1, 11);
    commit("delay limits: both groups disabled with coarse 31 and 8177");

    note("delay limits: coarse 8176 and 32 accepted; group 1 waits for its history");
    set_group(1, 1, 1, 1, 0, 1, 8176, 2, 9, 1, 11);
    set_group(0, 1, 1, 1, 0, 1, 32, 0, 9, 1, 11);
    commit("delay limits: group 0 at 32, group 1 at 8176");
    clear_tap_bits();
    wait_dsp(900);
    measure_reduction(1024, decibels);
    note($sformatf("delay limits: %.1f dB with group 0 at coarse 32", decibels));

    note("delay limits: delay steps across history word boundaries on a live group");
    set_echo(0, 35, 3, 55.0, 0.1, 2.0e-5);
    channel_taps(0, taps0);
    set_group(0, 1, 1, 1, 0, 0, 35, 3, 9, 1, 11);
    commit("delay limits: coarse 35 fine 3");
    wait_dsp(300);
    set_echo(0, 36, 0, 55.0, 0.1, 2.0e-5);
    set_group(0, 1, 1, 1, 0, 0, 36, 0, 9, 1, 11);
    commit("delay limits: coarse 36 fine 0");
    wait_dsp(300);
    set_echo(0, 39, 2, 55.0, 0.1, 2.0e-5);
    set_group(0, 1, 1, 1, 0, 0, 39, 2, 9, 1, 11);
    commit("delay limits: coarse 39 fine 2");
    wait_dsp(300);

    note("delay limits: group 0 raised to coarse 7000 before its history holds the words");
    if (dsp_cycle - reset_end >= 6800) fail("delay limits: the raise came too late to test the guard");
    set_echo(0, 7000, 1, 55.0, 0.1, 2.0e-5);
    set_group(0, 1, 1, 1, 0, 0, 7000, 1, 9, 1, 11);
    commit("delay limits: coarse 7000");
    while (dsp_cycle - reset_end < 8184 + 800) @(negedge dsp_clk);
    measure_reduction(1024, decibels);
    note($sformatf("delay limits: %.1f dB with the groups at coarse 7000 and 8176", decibels));
    snapshot("delay limits: both groups far out");
  endtask

  // Gaps in rx_valid
  task automatic test_gaps();
    real decibels;
    note("gaps: random gaps in rx_valid while both groups adapt");
    gaps_on = 1;
    foreign_share = 30;
    start_cancelling(41, 2, 777, 1, "gaps: load and enable both groups");
    wait_dsp(2000);
    snapshot("gaps: snapshot");
    note("gaps: a long gap");
    rx_valid_force_low = 1;
    wait_dsp(300);
    rx_valid_force_low = 0;
    wait_dsp(2000);
    measure_reduction(1024, decibels);
    note($sformatf("gaps: echo reduction %.1f dB", decibels));
    snapshot("gaps: final snapshot");
    gaps_on = 0;
    note($sformatf("gaps: %0d transfers followed another slave's, with %0d wait states", foreign_transfers,
                   foreign_wait_cycles));
    if (foreign_transfers < 20 || foreign_wait_cycles < 20) fail("gaps: too few transfers behind another slave");
    foreign_share = 0;
  endtask

  // Every ERROR case of the register interface, and the transfer time-outs
  task automatic test_ahb_errors();
    bit [31:0] value;
    bit error;
    bit [11:0] unmapped[$];
    bit [11:0] read_only[$];
    setting_t s;
    longint requested;
    longint start;
    int taps0[TAP_WORDS];

    note("ahb errors: size, alignment and unmapped addresses");
    write_expect(AMPLITUDE, 32'h0000_0077, 0, "ahb errors: setup");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      transfers.delete();
      transfers.push_back(transfer_sized(1, AMPLITUDE, 32'h0000_0011, 3'(size)));
      transfers.push_back(transfer_sized(0, AMPLITUDE, 0, 3'(size)));
      ahb_run();
      if (!responses[0].error || !responses[1].error)
        fail($sformatf("ahb errors: HSIZE %0d accepted", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_expect(AMPLITUDE + 12'(offset), 32'h11, 1, "ahb errors: unaligned write");
      read_expect(CONTROL + 12'(offset), 0, 0, 1, "ahb errors: unaligned read");
    end
    read_expect(AMPLITUDE, 32'h77, 32'h1FF, 0, "ahb errors: AMPLITUDE kept");
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h1FC, 12'h208, 12'h20C, 12'h21C, 12'h220, 12'h27C,
                 12'h2E0, 12'h2FC, 12'h360, 12'h3FC, 12'h408, 12'h4E0, 12'h560, 12'h600, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 1, "ahb errors: unmapped write");
      read_expect(unmapped[i], 0, 0, 1, "ahb errors: unmapped read");
    end
    read_only = '{ID, STATUS, COMMIT_FRAME, SNAPSHOT_FRAME};
    for (int g = 0; g < 2; g++) begin
      read_only.push_back(group_base(g) + PHASE);
      read_only.push_back(group_base(g) + FREQUENCY);
      read_only.push_back(group_base(g) + POWER);
      read_only.push_back(group_base(g) + TAP);
      read_only.push_back(group_base(g) + TAP + 12'(4 * (TAP_WORDS - 1)));
    end
    foreach (read_only[i]) write_expect(read_only[i], 32'h0000_0001, 1, "ahb errors: read-only write");
    read_expect(COMMAND, 0, 32'hFFFF_FFFF, 0, "ahb errors: COMMAND reads 0");
    read_expect(ID, {16'h4543, 8'h01, 8'(TAPS)}, 32'hFFFF_FFFF, 0, "ahb errors: ID kept");
    check_status(0, 32'h3FC, "ahb errors: no status change from refused transfers");
    check_shadow_registers("ahb errors: shadow registers after refused transfers");

    note("ahb errors: IDLE, BUSY, unselected and SEQ transfers");
    transfers.delete();
    transfers.push_back(transfer_kind(1, 2'b00, 1, CONTROL, 32'h0000_1F1F));
    transfers.push_back(transfer_kind(1, 2'b01, 1, AMPLITUDE, 32'h0000_0155));
    transfers.push_back(transfer_kind(0, 2'b10, 1, CONTROL, 32'h0000_0707));
    transfers.push_back(transfer_kind(1, 2'b00, 1, COMMAND, DO_COMMIT));
    ahb_run();
    check_shadow_registers("ahb errors: after IDLE, BUSY and unselected transfers");
    check_status(0, 32'h84, "ahb errors: no commit from an IDLE transfer");
    transfers.delete();
    transfers.push_back(transfer_kind(1, 2'b11, 1, AMPLITUDE, 32'h0000_0099));
    transfers.push_back(transfer_kind(1, 2'b11, 0, AMPLITUDE, 0));
    ahb_run();
    if (responses[0].error || responses[1].error || responses[1].rdata[8:0] != 9'h099)
      fail("ahb errors: SEQ transfers not taken as single transfers");
    else shadow_write(AMPLITUDE, 32'h99);

    note("ahb errors: reads directly after writes");
    transfers.delete();
    transfers.push_back(transfer(1, CONTROL, 32'h0000_0602));
    transfers.push_back(transfer(0, CONTROL, 0));
    transfers.push_back(transfer(1, group_base(1) + DELAY, 32'h0001_0ABC));
    transfers.push_back(transfer(0, group_base(1) + DELAY, 0));
    transfers.push_back(transfer(1, group_base(0) + TAP_LOAD + 12'd4, 32'h0000_8001));
    transfers.push_back(transfer(0, group_base(0) + TAP_LOAD + 12'd4, 0));
    transfers.push_back(transfer(1, group_base(1) + GAINS, 32'h0007_0203));
    transfers.push_back(transfer(1, group_base(1) + GAINS, 32'h000B_0A09));
    transfers.push_back(transfer(0, group_base(1) + GAINS, 0));
    ahb_run();
    if (responses[1].rdata[15:0] != 16'h0602 || responses[3].rdata[17:0] != 18'h1_0ABC ||
        responses[5].rdata[15:0] != 16'h8001 || responses[8].rdata[20:0] != 21'h0B_0A09)
      fail($sformatf("ahb errors: read after write returns %h %h %h %h", responses[1].rdata, responses[3].rdata,
                     responses[5].rdata, responses[8].rdata));
    foreach (responses[i])
      if (responses[i].error) fail($sformatf("ahb errors: back-to-back transfer %0d got ERROR", i));
    shadow_write(CONTROL, 32'h0602);
    shadow_write(group_base(1) + DELAY, 32'h0001_0ABC);
    shadow_write(group_base(0) + TAP_LOAD + 12'd4, 32'h8001);
    shadow_write(group_base(1) + GAINS, 32'h000B_0A09);

    note("ahb errors: refused COMMAND with several bits");
    set_group(1, 1, 0, 0, 0, 0, 20, 0, 9, 1, 11);
    write_expect(COMMAND, DO_COMMIT | DO_SNAPSHOT | DO_CLEAR, 1, "ahb errors: COMMIT, SNAPSHOT and CLEAR with a bad delay");
    check_status(32'h20, 32'h3A4, "ahb errors: nothing started by the refused COMMAND");
    write_expect(COMMAND, DO_CLEAR, 0, "ahb errors: CLEAR");
    set_group(1, 0, 0, 0, 0, 0, 32, 0, 9, 1, 11);
    write_if_changed(AMPLITUDE, far_amplitude);

    note("ahb errors: shadow write and COMMIT_FRAME read while a commit is pending");
    s = shadow_setting();
    requested = dsp_cycle;
    holds.push_back(requested);
    transfers.delete();
    transfers.push_back(transfer(1, COMMAND, DO_COMMIT));
    transfers.push_back(transfer(1, AMPLITUDE, 32'h0000_0033));
    transfers.push_back(transfer(0, COMMIT_FRAME, 0));
    transfers.push_back(transfer(1, COMMAND, DO_COMMIT));
    ahb_run();
    if (responses[0].error) fail("ahb errors: COMMIT refused");
    if (!responses[1].error) fail("ahb errors: shadow write accepted while the commit is pending");
    if (!responses[2].error) fail("ahb errors: COMMIT_FRAME read accepted while COMMIT_BUSY is 1");
    if (!responses[3].error) fail("ahb errors: second COMMIT accepted while COMMIT_BUSY is 1");
    finish_commit(requested, s, "ahb errors: pending commit");
    read_expect(AMPLITUDE, far_amplitude, 32'h1FF, 0, "ahb errors: AMPLITUDE kept");

    note("ahb errors: snapshot register reads while SNAPSHOT_BUSY is 1");
    requested = dsp_cycle;
    transfers.delete();
    transfers.push_back(transfer(1, COMMAND, DO_SNAPSHOT));
    transfers.push_back(transfer(0, STATUS, 0));
    transfers.push_back(transfer(0, group_base(0) + TAP, 0));
    transfers.push_back(transfer(0, SNAPSHOT_FRAME, 0));
    ahb_run();
    if (responses[0].error) fail("ahb errors: SNAPSHOT refused");
    if (!responses[1].rdata[SNAPSHOT_BUSY] || responses[1].rdata[SNAPSHOT_VALID])
      fail($sformatf("ahb errors: STATUS %h right after SNAPSHOT", responses[1].rdata));
    for (int i = 2; i < 4; i++)
      if (!responses[i].error) fail($sformatf("ahb errors: transfer %0d accepted while SNAPSHOT_BUSY is 1", i));
    wait_status(SNAPSHOT_BUSY, 0, 300, "ahb errors: snapshot");
    read_snapshot(requested, "ahb errors: snapshot after refused reads");

    note("ahb errors: commit A with dsp_clk stopped, time-out, commit B refused, A applied late");
    set_echo(0, 100, 1, 55.0, 0.2, 2.0e-5);
    noise_sigma = 2.0;
    channel_taps(0, taps0);
    load_taps(0, taps0);
    set_group(0, 1, 1, 1, 0, 1, 100, 1, 9, 1, 11);
    stop_dsp_clock();
    s = shadow_setting();
    requested = dsp_cycle;
    holds.push_back(requested);
    write_expect(COMMAND, DO_COMMIT, 0, "ahb errors: commit A");
    start = hclk_count;
    write_expect(AMPLITUDE, 32'h0000_0044, 1, "ahb errors: shadow write before the time-out");
    read_expect(COMMIT_FRAME, 0, 0, 1, "ahb errors: COMMIT_FRAME while COMMIT_BUSY is 1");
    write_expect(COMMAND, DO_COMMIT | DO_SNAPSHOT, 1, "ahb errors: COMMIT and SNAPSHOT while COMMIT_BUSY is 1");
    check_status(32'h04, 32'h08C, "ahb errors: pending commit A");
    while (hclk_count < start + 1000) @(negedge hclk);
    check_status(32'h04, 32'h0C, "ahb errors: no time-out after 1,000 hclk cycles");
    while (hclk_count < start + 1012) @(negedge hclk);
    check_status(32'h04, 32'h0C, "ahb errors: no time-out after 1,012 hclk cycles");
    while (hclk_count < start + 1040) @(negedge hclk);
    check_status(32'h0C, 32'h1C, "ahb errors: COMMIT_TIMEOUT after 1,024 hclk cycles");
    write_expect(group_base(0) + DELAY, 32'h0000_0FA0, 0, "ahb errors: shadow write after the time-out");
    read_expect(group_base(0) + DELAY, 32'h0000_0FA0, 32'h3_1FFF, 0, "ahb errors: DELAY after the time-out");
    write_expect(COMMAND, DO_COMMIT, 1, "ahb errors: commit B while A is unfinished");
    write_expect(COMMAND, DO_COMMIT | DO_CLEAR, 1, "ahb errors: commit B with CLEAR while A is unfinished");
    check_status(32'h0C, 32'h0C, "ahb errors: COMMIT_TIMEOUT kept by the refused CLEAR");
    start_dsp_clock();
    finish_commit(requested, s, "ahb errors: commit A");
    check_status(32'h18, 32'h18, "ahb errors: COMMIT_LATE after A");
    wait_dsp(1500);
    commit("ahb errors: commit B with coarse 4000");
    wait_dsp(300);

    note("ahb errors: snapshot with dsp_clk stopped");
    stop_dsp_clock();
    requested = dsp_cycle;
    write_expect(COMMAND, DO_SNAPSHOT, 0, "ahb errors: snapshot with the clock stopped");
    start = hclk_count;
    check_status(32'h80, 32'h180, "ahb errors: snapshot pending");
    while (hclk_count < start + 1012) @(negedge hclk);
    check_status(32'h80, 32'h280, "ahb errors: no snapshot time-out after 1,012 hclk cycles");
    while (hclk_count < start + 1040) @(negedge hclk);
    check_status(32'h280, 32'h380, "ahb errors: SNAPSHOT_TIMEOUT");
    read_expect(group_base(0) + TAP, 0, 0, 1, "ahb errors: TAP while the late snapshot is busy");
    read_expect(group_base(1) + POWER, 0, 0, 1, "ahb errors: POWER while the late snapshot is busy");
    read_expect(SNAPSHOT_FRAME, 0, 0, 1, "ahb errors: SNAPSHOT_FRAME while the late snapshot is busy");
    write_expect(COMMAND, DO_SNAPSHOT, 1, "ahb errors: SNAPSHOT while the late snapshot is busy");
    start_dsp_clock();
    wait_status(SNAPSHOT_BUSY, 0, 300, "ahb errors: late snapshot");
    check_status(32'h100, 32'h100, "ahb errors: SNAPSHOT_VALID after the late snapshot");
    read_snapshot(requested, "ahb errors: late snapshot");

    write_expect(COMMAND, DO_CLEAR, 0, "ahb errors: CLEAR");
    check_status(0, STICKY_BITS, "ahb errors: sticky bits after CLEAR");
    wait_dsp(300);

    note("ahb errors: transfers held in their address phase by another slave's wait states");
    requested = dsp_cycle;
    transfers.delete();
    transfers.push_back(transfer_after_foreign(1, AMPLITUDE, 32'h0000_00AB, 3, 0));
    transfers.push_back(transfer_after_foreign(0, AMPLITUDE, 0, 2, 1));
    transfers.push_back(transfer_after_foreign(1, group_base(1) + TAP_LOAD + 12'd8, 32'h0000_1234, 4, 1));
    transfers.push_back(transfer_after_foreign(0, group_base(1) + TAP_LOAD + 12'd8, 0, 0, 0));
    transfers.push_back(transfer_after_foreign(0, 12'h020, 0, 3, 0));
    transfers.push_back(transfer_after_foreign(1, ID, 32'h0000_0001, 2, 1));
    transfers.push_back(transfer_after_foreign(1, COMMAND, DO_SNAPSHOT, 4, 0));
    transfers.push_back(transfer_after_foreign(0, STATUS, 0, 1, 1));
    ahb_run();
    if (responses[0].error || responses[1].error || responses[1].rdata[8:0] != 9'h0AB)
      fail($sformatf("ahb errors: AMPLITUDE behind wait states: %0d %0d %h", responses[0].error, responses[1].error,
                     responses[1].rdata));
    else shadow_write(AMPLITUDE, 32'h0AB);
    if (responses[2].error || responses[3].error || responses[3].rdata[15:0] != 16'h1234)
      fail($sformatf("ahb errors: TAP_LOAD behind wait states: %0d %0d %h", responses[2].error, responses[3].error,
                     responses[3].rdata));
    else shadow_write(group_base(1) + TAP_LOAD + 12'd8, 32'h1234);
    if (!responses[4].error) fail("ahb errors: unmapped read behind wait states accepted");
    if (!responses[5].error) fail("ahb errors: ID write behind wait states accepted");
    if (responses[6].error) fail("ahb errors: SNAPSHOT behind wait states refused, so it was taken twice");
    if (responses[7].error || !responses[7].rdata[SNAPSHOT_BUSY] || (responses[7].rdata & STICKY_BITS) != 0)
      fail($sformatf("ahb errors: STATUS %h after the SNAPSHOT behind wait states", responses[7].rdata));
    wait_status(SNAPSHOT_BUSY, 0, 300, "ahb errors: snapshot behind wait states");
    read_snapshot(requested, "ahb errors: snapshot behind wait states");
    check_status(32'h100, STICKY_BITS | 32'h184, "ahb errors: nothing started in another slave's data phase");
    check_shadow_registers("ahb errors: shadow registers after wait states");
    note($sformatf("ahb errors: %0d transfers followed another slave's, with %0d wait states", foreign_transfers,
                   foreign_wait_cycles));
    write_if_changed(AMPLITUDE, far_amplitude);
    wait_dsp(100);
  endtask

  // Group disable, enable and tap changes mid-stream; commit and snapshot together
  task automatic test_enable();
    int values[TAP_WORDS];
    int amplitudes[$] = '{0, 511, 1, 256, 510, 255};
    int high_shifts[$] = '{14, 19, 30};
    longint requested;
    setting_t s;
    bit [31:0] status;
    note("enable: both groups cancelling");
    start_cancelling(44, 1, 190, 3, "enable: load and enable both groups");
    wait_dsp(1000);

    note("enable: group 1 disabled and enabled again mid-stream");
    set_group(1, 0, 1, 1, 0, 0, 190, 3, 9, 1, 11);
    commit("enable: disable group 1");
    wait_dsp(500);
    set_group(1, 1, 1, 1, 0, 0, 190, 3, 9, 1, 11);
    commit("enable: enable group 1, taps kept");
    wait_dsp(600);
    snapshot("enable: after re-enabling group 1");

    note("enable: tap clear on live group 0, tap load on live group 1");
    set_group(0, 1, 1, 1, 1, 0, 44, 1, 8, 1, 11);
    commit("enable: clear group 0");
    clear_tap_bits();
    wait_dsp(800);
    for (int i = 0; i < TAP_WORDS; i++) values[i] = random_range(-2000, 2000);
    load_taps(1, values);
    set_group(1, 1, 1, 1, 1, 1, 190, 3, 9, 1, 11);
    commit("enable: clear and load group 1 (clear wins)");
    clear_tap_bits();
    wait_dsp(300);
    set_group(1, 1, 1, 1, 0, 1, 190, 3, 9, 1, 11);
    commit("enable: load group 1");
    clear_tap_bits();
    wait_dsp(600);

    note("enable: a commit of gains and amplitude alone, with no restart");
    write_if_changed(AMPLITUDE, far_amplitude - 3);
    set_group(0, 1, 1, 1, 0, 0, 44, 1, 10, 2, 12);
    set_group(1, 1, 1, 0, 0, 0, 190, 3, 7, 0, 9);
    commit("enable: gains only");
    wait_dsp(400);

    note("enable: loop shifts at the top of their range, where the proportional term keeps its low bits");
    foreach (high_shifts[i]) begin
      int kp = high_shifts[i];
      set_group(0, 1, 1, 1, 0, 0, 44, 1, 10, kp, 31 - i);
      set_group(1, 1, 1, 1, 0, 0, 190, 3, 7, kp + 1, 30 - i);
      commit($sformatf("enable: proportional shifts %0d and %0d", kp, kp + 1));
      wait_dsp(300);
      snapshot($sformatf("enable: phase with proportional shifts %0d and %0d", kp, kp + 1));
    end
    set_group(0, 1, 1, 1, 0, 0, 44, 1, 10, 2, 12);
    write_if_changed(AMPLITUDE, far_amplitude);
    set_group(1, 1, 1, 1, 0, 0, 190, 3, 9, 1, 11);

    note("enable: COMMIT and SNAPSHOT in one write");
    s = shadow_setting();
    requested = dsp_cycle;
    holds.push_back(requested);
    write_expect(COMMAND, DO_COMMIT | DO_SNAPSHOT, 0, "enable: COMMIT and SNAPSHOT");
    wait_status(SNAPSHOT_BUSY, 0, 300, "enable: snapshot beside a commit");
    finish_commit(requested, s, "enable: commit beside a snapshot");
    read_snapshot(requested, "enable: snapshot beside a commit");

    note("enable: COMMIT and SNAPSHOT in back-to-back writes");
    set_group(0, 0, 1, 1, 0, 0, 44, 1, 10, 2, 12);
    s = shadow_setting();
    requested = dsp_cycle;
    holds.push_back(requested);
    transfers.delete();
    transfers.push_back(transfer(1, COMMAND, DO_COMMIT));
    transfers.push_back(transfer(1, COMMAND, DO_SNAPSHOT));
    ahb_run();
    if (responses[0].error || responses[1].error) fail("enable: back-to-back COMMIT and SNAPSHOT refused");
    wait_status(SNAPSHOT_BUSY, 0, 300, "enable: snapshot after a commit");
    finish_commit(requested, s, "enable: disable group 0 beside a snapshot");
    read_snapshot(requested, "enable: snapshot after a commit");
    wait_dsp(400);
    set_group(0, 1, 1, 1, 0, 0, 44, 1, 9, 1, 11);
    commit("enable: enable group 0 again");
    wait_dsp(600);
    snapshot("enable: final snapshot");

    note("enable: exact restart hold of 32 words with a non-zero replica, seen at the ports");
    echo_on[0] = 0;
    echo_on[1] = 0;
    for (int g = 0; g < 2; g++) begin
      int coarse = 70 + 190 * g;
      set_group(0, 0, 0, 0, 0, 0, 44, 1, 9, 1, 11);
      set_group(1, 0, 0, 0, 0, 0, 190, 3, 9, 1, 11);
      commit($sformatf("enable: both groups disabled before group %0d", g));
      level_taps(100 - 30 * g, 40 + 20 * g, 0, values);
      load_taps(g, values);
      set_group(g, 1, 0, 0, 0, 1, coarse, 1, 9, 1, 11);
      watched_commit(0, 1, 1, $sformatf("enable: group %0d enabled with a tap load", g));
      clear_tap_bits();
      set_group(g, 1, 0, 0, 0, 0, coarse, 2, 9, 1, 11);
      watched_commit(1, 1, 1, $sformatf("enable: group %0d fine delay changed", g));
      set_group(g, 1, 0, 0, 0, 0, coarse + 5, 2, 9, 1, 11);
      watched_commit(1, 1, 1, $sformatf("enable: group %0d coarse delay changed", g));
      set_group(g, 1, 0, 0, 0, 1, coarse + 5, 2, 9, 1, 11);
      watched_commit(1, 1, 1, $sformatf("enable: group %0d taps loaded again", g));
      clear_tap_bits();
      write_if_changed(AMPLITUDE, far_amplitude + 7);
      set_group(g, 1, 0, 1, 0, 0, coarse + 5, 2, 11, 3, 13);
      watched_commit(1, 0, 1, $sformatf("enable: group %0d gains, loop and amplitude alone", g));
      write_if_changed(AMPLITUDE, far_amplitude);
      set_group(g, 0, 0, 1, 0, 0, coarse + 5, 2, 11, 3, 13);
      watched_commit(1, 1, 0, $sformatf("enable: group %0d disabled", g));
    end

    note("enable: residual at the bounds of its range, for several decision amplitudes");
    extreme_far = 1;
    set_echo(0, 44, 1, 55.0, 0.05, 3.0e-5);
    set_echo(1, 190, 3, 45.0, 0.61, -2.0e-5);
    level_taps(60, -20, 0, values);
    load_taps(0, values);
    level_taps(-35, 25, 1, values);
    load_taps(1, values);
    set_group(0, 1, 1, 1, 0, 1, 44, 1, 10, 2, 12);
    set_group(1, 1, 1, 1, 0, 1, 190, 3, 10, 2, 12);
    commit("enable: both groups adapting on receive samples at their bounds");
    clear_tap_bits();
    foreach (amplitudes[i]) begin
      int a = amplitudes[i];
      write_if_changed(AMPLITUDE, a);
      commit($sformatf("enable: decision amplitude %0d", a));
      while (model.cycle < last_apply + 8) @(negedge dsp_clk);
      model.clear_ranges();
      wait_dsp(300);
      note($sformatf("enable: amplitude %0d gives residuals from %0d to %0d, %0d samples at -512 and %0d at 511", a,
                     model.residual_low, model.residual_high, model.output_low, model.output_high));
      if (model.output_low == 0 || model.output_high == 0)
        fail($sformatf("enable: the cancelled samples did not reach both bounds with amplitude %0d", a));
      if (a == 0 && (model.residual_low != -512 || model.residual_high != 511))
        fail("enable: the residual did not reach both bounds with amplitude 0");
      snapshot($sformatf("enable: taps and phase after amplitude %0d", a));
    end
    extreme_far = 0;
    write_if_changed(AMPLITUDE, far_amplitude);
  endtask

  // Snapshots during adaptation and across a dsp reset
  task automatic test_snapshot();
    snapshot_t held;
    longint requested;
    bit error;
    note("snapshot: both groups adapting from zero taps");
    set_echo(0, 58, 2, 55.0, 0.33, 3.0e-5);
    set_echo(1, 333, 0, 45.0, 0.9, -2.0e-5);
    noise_sigma = 2.0;
    write_if_changed(AMPLITUDE, far_amplitude);
    set_group(0, 1, 1, 1, 1, 0, 58, 2, 8, 1, 11);
    set_group(1, 1, 1, 1, 1, 0, 333, 0, 8, 1, 11);
    commit("snapshot: clear and enable both groups");
    clear_tap_bits();
    for (int i = 0; i < 5; i++) begin
      wait_dsp(500 + 97 * i);
      snapshot($sformatf("snapshot %0d during adaptation", i));
    end

    note("snapshot: a completed snapshot through a dsp reset");
    held = last_snapshot;
    dsp_reset_pulse = 600;
    wait_status(DSP_RESET, 1, 20, "snapshot: DSP_RESET");
    write_expect(COMMAND, DO_SNAPSHOT, 1, "snapshot: SNAPSHOT during the dsp reset");
    check_status(32'h100, 32'h180, "snapshot: SNAPSHOT_VALID during the dsp reset");
    check_snapshot_held(held, "snapshot: during the dsp reset");
    while (dsp_reset_pulse > 0) @(negedge dsp_clk);
    wait_status(DSP_RESET, 0, 20, "snapshot: DSP_RESET released");
    check_status(32'h100, 32'h180, "snapshot: SNAPSHOT_VALID after the dsp reset");
    check_snapshot_held(held, "snapshot: after the dsp reset");

    note("snapshot: a snapshot in flight when a dsp reset arrives");
    requested = dsp_cycle;
    fork
      bus_write(COMMAND, DO_SNAPSHOT, error);
      begin
        @(negedge hclk);
        @(posedge hclk);
        dsp_reset_pulse = 150;
      end
    join
    if (error) fail("snapshot: SNAPSHOT refused before DSP_RESET could be synchronized");
    wait_dsp(150);
    wait_status(SNAPSHOT_BUSY, 0, 300, "snapshot: snapshot across the reset");
    check_status(32'h100, 32'h380, "snapshot: completed after the reset");
    read_snapshot(requested, "snapshot: taken after the reset");
    if (last_snapshot.frame < 1) fail("snapshot: frame of a snapshot across a reset is not after the reset");

    note("snapshot: adapting again after the reset");
    set_group(0, 1, 1, 1, 0, 0, 58, 2, 8, 1, 11);
    set_group(1, 1, 1, 1, 0, 0, 333, 0, 8, 1, 11);
    commit("snapshot: enable both groups after the reset");
    wait_dsp(1200);
    snapshot("snapshot: after the reset");

    note("snapshot: echo power of replicas near full scale, at and above 2^23");
    echo_on[0] = 0;
    echo_on[1] = 0;
    for (int i = 0; i < 2; i++) begin
      int values[TAP_WORDS];
      level_taps(511, (i == 0) ? 200 : -512, i == 1, values);
      load_taps(0, values);
      level_taps(511, (i == 0) ? 511 : 200, i == 0, values);
      load_taps(1, values);
      set_group(0, 1, 0, 0, 0, 1, 58, 2, 8, 1, 11);
      set_group(1, 1, 0, 0, 0, 1, 333, 0, 8, 1, 11);
      commit($sformatf("snapshot: full-scale taps, pattern %0d", i));
      clear_tap_bits();
      wait_dsp(2 * POWER_WINDOW + 200);
      snapshot($sformatf("snapshot: echo power of full-scale pattern %0d", i));
    end
    wait_dsp(8);
    if (power_high_bit23 == 0 || power_high_no_bit23 == 0)
      fail($sformatf("snapshot: echo power above 2^23 compared %0d times with bit 23 set and %0d times without",
                     power_high_bit23, power_high_no_bit23));
    else
      note($sformatf("snapshot: echo power above 2^23 compared %0d times with bit 23 set and %0d times without",
                     power_high_bit23, power_high_no_bit23));

    test_frame_wrap();
  endtask

  // Frame counter wrap: snapshots and a commit on both sides of frame 65,535
  task automatic test_frame_wrap();
    longint wrap = longint'(1) << (FRAME_WIDTH + 2);
    int snapshots_before = 0;
    int snapshots_after = 0;
    int commit_before = 0;
    int commit_after = 0;
    note("snapshot: idle until the frame counter is about to wrap");
    set_group(0, 0, 0, 0, 0, 0, 58, 2, 8, 1, 11);
    set_group(1, 0, 0, 0, 0, 0, 333, 0, 8, 1, 11);
    commit("snapshot: both groups disabled for the long wait");
    noise_sigma = 0.0;
    while (dsp_cycle - reset_end < wrap - 900) @(negedge dsp_clk);
    start_cancelling(52, 3, 612, 1, "snapshot: both groups cancelling before the wrap");
    if (last_commit_register >= 65000) commit_before++;
    while (dsp_cycle - reset_end < wrap + 500) begin
      if (dsp_cycle - reset_end >= wrap - 40 && commit_after == 0) begin
        set_group(0, 1, 1, 1, 0, 0, 52, 3, 9, 2, 12);
        commit("snapshot: commit at the wrap");
        if (last_commit_register < 1000) commit_after++;
        else commit_before++;
      end
      snapshot($sformatf("snapshot: near the wrap, n=%0d", dsp_cycle - reset_end));
      if (last_snapshot_register >= 65000) snapshots_before++;
      if (last_snapshot_register < 1000) snapshots_after++;
    end
    if (snapshots_before == 0 || snapshots_after == 0 || commit_before == 0 || commit_after == 0)
      fail($sformatf("snapshot: wrap not seen on both sides (snapshots %0d before, %0d after, commits %0d, %0d)",
                     snapshots_before, snapshots_after, commit_before, commit_after));
    else
      note($sformatf("snapshot: frame wrap passed with %0d snapshots before it and %0d after, commit applied in frame %0d",
                     snapshots_before, snapshots_after, last_commit_register));
  endtask

  // Main sequence
  task automatic main();
    check_model_arithmetic();
    preamble();
    case (test_name)
      "workload": test_workload();
      "convergence": test_convergence();
      "phase_loop": test_phase_loop();
      "dsp_reset": test_dsp_reset();
      "hclk_reset": test_hclk_reset();
      "delay_limits": test_delay_limits();
      "gaps": test_gaps();
      "ahb_errors": test_ahb_errors();
      "enable": test_enable();
      "snapshot": test_snapshot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  task automatic finish_run();
    wait_dsp(64);
    if (holds.size() != 0) fail($sformatf("%0d commits were never resolved", holds.size()));
    holds.delete();
    run_model();
    if (snapshot_checks.size() != 0) fail($sformatf("%0d snapshots were never compared", snapshot_checks.size()));
    if (model.late_commits != 0) fail($sformatf("%0d commits reached the model too late", model.late_commits));
    if (!figure_latency) fail("no latency figure");
    if (!figure_phase_loop) fail("no phase loop figure");
    if (test_name == "workload" && !figure_symbols) fail("no throughput figure");
    if (test_name == "convergence" && !figure_reduction) fail("no echo reduction figure");
    if (compared_cycles < 1000) fail($sformatf("only %0d cycles compared", compared_cycles));
    if (mismatch_cycles != 0) fail($sformatf("%0d cycles differ from the model", mismatch_cycles));
    note($sformatf("%0d cycles compared with the model (%0d valid words), %0d commits, %0d snapshots, %0d LMS updates, %0d loop words",
                   compared_cycles, compared_valid, commits_resolved, snapshots_compared,
                   model.lms_updates[0] + model.lms_updates[1], model.detector_words[0] + model.detector_words[1]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("echo canceller bench failed");
    end
    $finish;
  endtask

  task automatic watchdog();
    #(watchdog_ns * 1.0);
    $display("BENCH FAIL: watchdog after %0d ns in test %s", watchdog_ns, test_name);
    $error("watchdog");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    hclk_phase_ns = 0.137 + 0.25 * (seed % 4);
    watchdog_ns = longint'(100000.0 * (period_ns > 1.0 ? period_ns : 1.0));
    if (test_name == "snapshot") watchdog_ns *= 4;
    scan_en = 0;
    scan_in = '0;
    dsp_rst_n = 0;
    rx_valid = 0;
    rx_data = '0;
    tx_symbols = '0;
    hresetn = 0;
    ahb_wdata = 0;
    drive_idle();
    // Clear every variable of the stimulus, since a random start may fill them
    for (int i = 0; i < HISTORY; i++) tx_history[i] = 0;
    for (int g = 0; g < 2; g++) begin
      echo_on[g] = 0;
      echo_delay[g] = 0;
      echo_start[g] = 0.0;
      echo_frequency[g] = 0.0;
      last_frequency[g] = 0;
      for (int q = 0; q < 2; q++)
        for (int r = 0; r < 2; r++)
          for (int k = 0; k < TAPS; k++) begin
            echo_re[g][q][r][k] = 0.0;
            echo_im[g][q][r][k] = 0.0;
          end
    end
    for (int i = 0; i < TAP_WORDS; i++) begin
      exact_taps[i] = 0;
      preamble_taps[i] = 0;
    end
    for (int w = 0; w < WORDS_KEPT; w++) begin
      exact_word[w] = 0;
      echo_power_word[w] = 0.0;
      for (int lane = 0; lane < LANES; lane++) begin
        far_re_bit[w][lane] = 0;
        far_im_bit[w][lane] = 0;
        exact_expect_re[w][lane] = 0;
        exact_expect_im[w][lane] = 0;
      end
    end
    shadow_defaults();
    model = new();
    $display("echo canceller bench: test %s, seed %0d, dsp_clk %.3f ns, hclk %.1f ns at +%.3f ns", test_name, seed,
             period_ns, HCLK_PERIOD, hclk_phase_ns);
    fork
      dsp_clock_loop();
      hclk_loop();
      watchdog();
      main();
    join_none
  end

endmodule
