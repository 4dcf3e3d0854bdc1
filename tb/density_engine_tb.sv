`timescale 1ns / 1ps

// The top and its bank depth come from the design description's bench defines
`ifndef DENSITY_TOP
`define DENSITY_TOP density_engine
`endif

module density_engine_tb;
  import density_model::*;

  // CLOCKS AND RESETS
  localparam real REG_CLK_PERIOD_NS = 20.0;
  localparam real RESET_LOW_NS = 80.0;
  localparam real SAMPLE_DELAY_NS = 0.1;
  localparam int QUIET_PASSES = 8;           // passes a row in the drain of a full row FIFO, at least
  localparam int DRAWING_LAG_BINS = 40;      // bins accepted but not drawn: row FIFO, magnitude pipeline, margin
  localparam int RESET_ACTS_EDGES = 3;       // two synchronizer stages and one for the reset tree
  localparam int READY_AFTER_RESET = 8;
  localparam int FIRST_ACCESS_LIMIT = 16;
  localparam int ACCESS_MIN = 5;             // reg_clk cycles from reg_req to reg_ack
  localparam int ACCESS_MAX = 7;
  localparam int MASK_ACCESS_LIMIT = 400;    // loose bound, above the 17 cycles due

  // BANK DEPTH
  // Rows and cycle limits below are given for 8 rows a bank. The reset ROW_SCALE and the
  // full-range scale grow with the depth, so a row scaled by it keeps its level, and
  // readouts, sweeps and BIST runs grow with it too.
  localparam int DEPTH_SCALE = BANK_ROWS / 8;

  real clk_period_ns = 8.333;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;

  // PORTS
  logic fft_valid = 0;
  logic fft_last = 0;
  logic signed [17:0] fft_i = 0;
  logic signed [17:0] fft_q = 0;
  wire fft_ready;
  wire bmp_valid;
  wire bmp_last;
  wire [63:0] bmp_data;
  logic bmp_ready = 0;
  wire trig_hit;
  wire [7:0] trig_bin;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  // PORT DRIVE
  // The class methods below write these inputs. The ports take them through
  // continuous assignments, which are evaluated after every such write.
  wire port_rst_n = rst_n;
  wire port_reg_rst_n = reg_rst_n;
  wire port_fft_valid = fft_valid;
  wire port_fft_last = fft_last;
  wire [17:0] port_fft_i = fft_i;
  wire [17:0] port_fft_q = fft_q;
  wire port_bmp_ready = bmp_ready;
  wire port_reg_req = reg_req;
  wire port_reg_we = reg_we;
  wire [11:0] port_reg_addr = reg_addr;
  wire [31:0] port_reg_wdata = reg_wdata;
  wire port_test_mode = test_mode;
  wire port_scan_en = scan_en;
  wire [7:0] port_scan_in = scan_in;

  `DENSITY_TOP dut (
    .clk(clk),
    .rst_n(port_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(port_reg_rst_n),
    .fft_valid(port_fft_valid),
    .fft_last(port_fft_last),
    .fft_i(port_fft_i),
    .fft_q(port_fft_q),
    .fft_ready(fft_ready),
    .bmp_valid(bmp_valid),
    .bmp_last(bmp_last),
    .bmp_data(bmp_data),
    .bmp_ready(port_bmp_ready),
    .trig_hit(trig_hit),
    .trig_bin(trig_bin),
    .reg_req(port_reg_req),
    .reg_we(port_reg_we),
    .reg_addr(port_reg_addr),
    .reg_wdata(port_reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(port_test_mode),
    .scan_en(port_scan_en),
    .scan_in(port_scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "";
  string phase_name = "start";
  bit verbose = 0;
  int seed = 1;
  longint cycle = 0;
  longint reg_cycle = 0;
  longint watchdog_cycles = 100000;
  bit failed = 0;
  bit checks_on = 0;
  bit reg_checks_on = 0;

  // FFT INPUT
  typedef struct {
    logic signed [17:0] i;
    logic signed [17:0] q;
    bit last;
    int idle_before;
  } fft_bin;

  typedef enum {INPUT_FULL, INPUT_RANDOM, INPUT_AFTER_READY} input_policy;
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_AFTER_VALID} ready_policy;

  fft_bin bin_queue [$];
  fft_bin offered_bin;
  input_policy input_mode = INPUT_FULL;
  int input_gap_percent = 0;
  bit fft_ready_seen = 0;
  longint last_drawn_cycle = 0;              // last bin of a framed spectrum
  longint accepted_bins = 0;
  longint discarded_bins = 0;

  // READOUT STREAM
  ready_policy ready_mode = READY_HIGH;
  int ready_percent = 100;
  bit bmp_valid_seen = 0;
  bit bmp_last_seen = 0;
  logic [63:0] bmp_data_seen = 0;
  bit stream_active = 0;
  int stream_work = 0;
  int stream_word = 0;
  int readouts_completed = 0;
  bit raw_readout = 0;                       // words kept for a check of their own, not the model's
  logic [63:0] raw_words [$];

  // MODEL
  spectrum_framer framer;
  register_model registers;
  bitmap_history history;
  int spectrum_rows [$];
  int spectrum_id = 0;
  bit spectrum_open = 0;
  bit [15:0] spectrum_ref_level = 0;
  bit [15:0] spectrum_row_scale = 0;
  longint spectrum_start_edges [$];
  int framed_bins = 0;
  int boundary_after_bin [DRAWING_LAG_BINS];   // spectra completed after each of the last framed bins
  int passes_of_bin [DRAWING_LAG_BINS];        // segment passes of each of the last framed bins
  int spectra_completed = 0;
  bit trigger_enable_model = 0;
  bit [31:0] mask_before_write [int];
  bit mask_before_known [int];

  // TRIGGER CHECK
  typedef struct {
    longint at_cycle;
    int spectrum;
    int index;
    bit optional;
  } trigger_expectation;

  typedef struct {
    longint at_cycle;
    int index;
  } violation_record;

  trigger_expectation expected_triggers [$];
  violation_record violation_log [$];
  bit spectrum_triggered [int];
  logic [7:0] trig_bin_seen = 0;
  longint trigger_relax_until = -1;
  longint triggers_seen = 0;
  int latency_min = 1000;
  int latency_max = 0;

  // BIST INPUT STOP
  bit bist_stop_pending = 0;
  bit bist_stopped = 0;
  longint first_accept_after_stop = 0;
  bit bist_passing = 1;

  // RESET TRACKING
  int core_low_edges = 0;
  int core_high_edges = 0;
  int port_low_reg_edges = 0;
  int core_low_reg_edges = 0;
  bit ready_after_reset_due = 0;
  longint core_release_cycle = 0;

  // REGISTER PORT
  bit ack_seen = 0;
  bit [31:0] rdata_seen = 0;
  bit access_busy = 0;
  bit access_is_read = 0;
  int reg_cycles_since_reset = 0;            // accesses soon after a reset have their own limit
  longint access_request_cycle = 0;
  int access_latency_max = 0;
  int release_hold_max = 0;                  // reg_clk cycles that the master may keep reg_req after reg_ack
  int ack_boundary = 0;                      // spectra accepted when the last access was acknowledged
  int last_restart_id = 0;                   // last restart of the period count, with its window
  int last_restart_first = 0;
  int last_restart_last = 0;
  int clear_first = 0;                       // window of the last clear, and spectra accepted when the model applied it
  int clear_last = 0;
  int clear_end = 0;
  int clear_restart_id = 0;                  // restart of the period count by the last clear
  int drawn_floor = 0;                       // spectra drawn or lost when the engine was last idle or reset
  int framing_errors_total = 0;              // early or missing fft_last of every framed spectrum
  int errors_upto [int];                     // framing_errors_total by spectra accepted

  // STEP TIMES
  real step_due = 0.0;                       // next clk step, once the period is measured
  real reg_step_due = 0.0;

  // TEST CHAINING
  bit between_tests = 0;                     // both resets held while the next test waits for its start
  longint cycles_before = 0;                 // clk cycles of the earlier tests of this run

  // TESTBENCH
  // Its methods use the signals and state above

  class testbench;

    // RANDOM NUMBERS
    // A generator of its own keeps every run the same in any simulator for one +seed
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // FAILURE AND NOTES

    function automatic void fail(string message);
      if (failed)
        return;
      failed = 1;
      $display("BENCH FAIL %s (%s): %s at clk cycle %0d (%0.1f ns)", test_name, phase_name, message, cycle, $realtime);
      $error("%s", message);
      $finish;
    endfunction

    // The phase names the step of a run in its messages
    function automatic void phase(string name);
      phase_name = name;
      if (verbose)
        $display("%s: %s at clk cycle %0d", test_name, name, cycle);
    endfunction

    // CORE CLOCK STEP

    function automatic void clock_step();
      bit fft_transfer;
      bit bmp_transfer;
      bit ready_now;
      bit valid_now;
      cycle++;
      if (between_tests)
        return;
      if (cycle > watchdog_cycles)
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));

      // reset edges
      if (!rst_n) begin
        core_low_edges++;
        core_high_edges = 0;
      end else begin
        core_high_edges++;
        if (core_low_edges > 0)
          core_reset_end();
        core_low_edges = 0;
      end
      if (core_low_edges == 1)
        core_reset_begin();
      if (core_low_edges >= RESET_ACTS_EDGES && !checks_on) begin
        checks_on = 1;
        trig_bin_seen = trig_bin;
      end

      // transfers of this edge
      fft_transfer = fft_valid && fft_ready_seen;
      bmp_transfer = bmp_valid_seen && bmp_ready;
      if (fft_transfer) begin
        handle_accept(offered_bin, cycle);
        fft_valid = 0;
      end
      if (bmp_transfer && checks_on)
        handle_readout_word(bmp_data_seen, bmp_last_seen);

      // outputs after this edge
      ready_now = fft_ready;
      valid_now = bmp_valid;
      if (checks_on) begin
        check_unknown_outputs();
        check_reset_holds();
        check_stream_hold(bmp_transfer);
        check_trigger();
        if (valid_now && !stream_active && !raw_readout && history.first_readout() == 0 && core_low_edges == 0)
          fail("bmp_valid without a readout request");
      end
      if (ready_after_reset_due) begin
        if (ready_now === 1'b1)
          ready_after_reset_due = 0;
        else if (core_high_edges >= READY_AFTER_RESET)
          fail($sformatf("fft_ready still low %0d cycles after rst_n rose", core_high_edges));
      end

      drive_input(ready_now === 1'b1);
      drive_ready(valid_now === 1'b1);
      fft_ready_seen = ready_now === 1'b1;
      bmp_valid_seen = valid_now === 1'b1;
      bmp_last_seen = bmp_last === 1'b1;
      bmp_data_seen = bmp_data;
      trig_bin_seen = trig_bin;
    endfunction

    function automatic void check_unknown_outputs();
      if ($isunknown(fft_ready))
        fail("fft_ready is unknown");
      if ($isunknown(bmp_valid))
        fail("bmp_valid is unknown");
      if ($isunknown(bmp_last))
        fail("bmp_last is unknown");
      if ($isunknown(trig_hit))
        fail("trig_hit is unknown");
    endfunction

    function automatic void check_reset_holds();
      if (core_low_edges < RESET_ACTS_EDGES)
        return;
      if (fft_ready !== 1'b0)
        fail("fft_ready high while rst_n is low");
      if (bmp_valid !== 1'b0)
        fail("bmp_valid high while rst_n is low");
      if (trig_hit !== 1'b0)
        fail("trig_hit high while rst_n is low");
    endfunction

    // A word offered and not taken stays offered, unchanged
    function automatic void check_stream_hold(bit taken);
      if (!bmp_valid_seen || taken || core_low_edges > 0)
        return;
      if (bmp_valid !== 1'b1)
        fail("bmp_valid fell before the word was taken");
      else if (bmp_data !== bmp_data_seen || bmp_last !== bmp_last_seen)
        fail($sformatf("bitmap word changed while waiting for bmp_ready: %h to %h", bmp_data_seen, bmp_data));
    endfunction

    // INPUT DRIVER

    function automatic void drive_input(bit ready_now);
      bit offer;
      if (fft_valid)
        return;
      offer = 0;
      if (bin_queue.size() > 0) begin
        if (bin_queue[0].idle_before > 0) begin
          bin_queue[0].idle_before--;
        end else begin
          case (input_mode)
            INPUT_FULL:        offer = 1;
            INPUT_RANDOM:      offer = !chance(input_gap_percent);
            INPUT_AFTER_READY: offer = ready_now;
          endcase
        end
      end
      if (offer) begin
        offered_bin = bin_queue.pop_front();
        fft_valid = 1;
        fft_i = offered_bin.i;
        fft_q = offered_bin.q;
        fft_last = offered_bin.last;
      end else begin
        fft_i = 18'(random_word());
        fft_q = 18'(random_word());
        fft_last = 1'(random_word());
      end
    endfunction

    function automatic void drive_ready(bit valid_now);
      case (ready_mode)
        READY_HIGH:        bmp_ready = 1;
        READY_LOW:         bmp_ready = 0;
        READY_RANDOM:      bmp_ready = chance(ready_percent);
        READY_AFTER_VALID: bmp_ready = valid_now && chance(ready_percent);
      endcase
    endfunction

    // ACCEPTED BINS

    function automatic int mask_verdict(int index, int unsigned level);
      bit now_violates;
      bit before_violates;
      if (!registers.mask_known[index])
        return 2;
      now_violates = violates(level, registers.mask[index]);
      if (mask_before_write.exists(index)) begin
        if (!mask_before_known[index])
          return 2;
        before_violates = violates(level, mask_before_write[index]);
        if (before_violates != now_violates)
          return 2;
      end
      return now_violates ? 1 : 0;
    endfunction

    function automatic void handle_accept(fft_bin accepted, longint at_cycle);
      framing_result framing;
      int unsigned level;
      int row;
      int verdict;
      accepted_bins++;
      if (core_low_edges > 0)
        return;
      if (bist_stopped && first_accept_after_stop == 0)
        first_accept_after_stop = at_cycle;
      framing = framer.accept(accepted.last);
      if (framing.discard) begin
        discarded_bins++;
        return;
      end
      last_drawn_cycle = at_cycle;
      framed_bins++;
      boundary_after_bin[framed_bins % DRAWING_LAG_BINS] = history.accepted();
      if (framing.first) begin
        spectrum_id++;
        spectrum_rows.delete();
        spectrum_open = 1;
        spectrum_ref_level = registers.ref_level;
        spectrum_row_scale = registers.row_scale;
        spectrum_start_edges.push_back(at_cycle);
      end
      level = bin_level(accepted.i, accepted.q);
      row = row_of(level, spectrum_ref_level, spectrum_row_scale);
      passes_of_bin[framed_bins % DRAWING_LAG_BINS] =
        segment_passes(framing.first ? row : spectrum_rows[$], row, framing.first);
      spectrum_rows.push_back(row);
      if (verbose)
        $display("cycle %0d: spectrum %0d bin %0d (%0d, %0d) level %0d row %0d%s", at_cycle, spectrum_id,
                 framing.index, accepted.i, accepted.q, level, row, framing.ends ? ", last" : "");
      if (trigger_enable_model) begin
        verdict = mask_verdict(framing.index, level);
        if (verdict != 0) begin
          expected_triggers.push_back('{at_cycle: at_cycle + TRIGGER_LATENCY, spectrum: spectrum_id,
                                         index: framing.index, optional: verdict == 2});
          violation_log.push_back('{at_cycle: at_cycle, index: framing.index});
          if (violation_log.size() > 64)
            void'(violation_log.pop_front());
        end
      end
      if (framing.ends) begin
        spectrum_open = 0;
        history.complete_spectrum(spectrum_rows, registers.decay_shift);
        boundary_after_bin[framed_bins % DRAWING_LAG_BINS] = history.accepted();
        framing_errors_total += framing.framing_error;
        errors_upto[history.accepted()] = framing_errors_total;
        if (!history.commit(earliest_boundary()))
          fail($sformatf("spectrum %0d: %s", spectrum_id, history.last_error));
        spectra_completed++;
        // The history counts the periodic decay itself, since a restart of the count has a window
        void'(registers.spectrum_done(framing.framing_error));
        if (bist_stop_pending) begin
          bist_stop_pending = 0;
          bist_input_stops();
        end
      end
    endfunction

    function automatic void bist_input_stops();
      bist_stopped = 1;
      first_accept_after_stop = 0;
      if (bist_passing)
        registers.clear_mask();
      else
        registers.forget_mask();
    endfunction

    // READOUT WORDS

    function automatic void handle_readout_word(logic [63:0] data, bit last);
      readout_check result;
      if (core_low_edges > 0)
        return;
      if (raw_readout) begin
        if ($isunknown(data))
          fail($sformatf("readout word %0d is unknown: %h", raw_words.size(), data));
        if (last != (raw_words.size() == READOUT_WORDS - 1))
          fail($sformatf("bmp_last is %0d on readout word %0d", last, raw_words.size()));
        raw_words.push_back(data);
        if (last) begin
          raw_readout = 0;
          readouts_completed++;
        end
        return;
      end
      if (!stream_active) begin
        stream_work = history.first_readout();
        if (stream_work == 0) begin
          fail("bitmap word taken without a readout request");
          return;
        end
        if (!history.start_readout(stream_work)) begin
          fail($sformatf("readout started outside its window (after spectrum %0d): %s", history.accepted(), history.last_error));
          return;
        end
        stream_active = 1;
        stream_word = 0;
      end
      result = history.check_word(stream_work, stream_word, data);
      if (result.compared && $isunknown(data)) begin
        fail($sformatf("readout word %0d is unknown: %h", stream_word, data));
        return;
      end
      if (!result.ok) begin
        int row = stream_word / WORDS_PER_ROW;
        int column = (stream_word % WORDS_PER_ROW) * 4;
        fail($sformatf("readout word %0d (row %0d, columns %0d to %0d) is %h, model %h (%0d candidates)",
                       stream_word, row, column, column + 3, data, result.expected, result.candidates));
        return;
      end
      if (last != (stream_word == READOUT_WORDS - 1))
        fail($sformatf("bmp_last is %0d on readout word %0d", last, stream_word));
      stream_word++;
      if (last) begin
        stream_active = 0;
        history.finish_readout(stream_work);
        readouts_completed++;
      end
    endfunction

    // TRIGGER

    function automatic void check_trigger();
      trigger_expectation due;
      bit required = 0;
      bit allowed = 0;
      while (expected_triggers.size() > 0 && expected_triggers[0].at_cycle < cycle)
        void'(expected_triggers.pop_front());
      if (expected_triggers.size() > 0 && expected_triggers[0].at_cycle == cycle) begin
        due = expected_triggers.pop_front();
        if (!spectrum_triggered.exists(due.spectrum)) begin
          allowed = 1;
          required = !due.optional && cycle > trigger_relax_until;
        end
      end
      if (trig_hit === 1'b1) begin
        if (!allowed) begin
          fail($sformatf("trig_hit with trig_bin %0d, no first violation accepted %0d cycles before",
                         trig_bin, TRIGGER_LATENCY));
          return;
        end
        if (trig_bin !== due.index[7:0]) begin
          fail($sformatf("trig_bin %0d, model %0d", trig_bin, due.index));
          return;
        end
        if (verbose)
          $display("cycle %0d: trig_hit bin %0d", cycle, due.index);
        spectrum_triggered[due.spectrum] = 1;
        registers.trigger(due.index);
        triggers_seen++;
        measure_latency();
      end else begin
        if (required)
          fail($sformatf("no trig_hit for bin %0d accepted at cycle %0d", due.index, cycle - TRIGGER_LATENCY));
        if (core_low_edges == 0 && trig_bin !== trig_bin_seen)
          fail($sformatf("trig_bin moved from %0d to %0d without trig_hit", trig_bin_seen, trig_bin));
      end
    endfunction

    // Latency from the accepting edge of the bin that trig_bin names
    function automatic void measure_latency();
      int latency = -1;
      for (int n = violation_log.size() - 1; n >= 0; n--)
        if (violation_log[n].index == int'(trig_bin) && violation_log[n].at_cycle < cycle) begin
          latency = int'(cycle - violation_log[n].at_cycle);
          break;
        end
      if (latency < 0)
        return;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    endfunction

    // CORE RESET

    // A full row FIFO of 16 rows drains at two cycles a pass. The bound takes the longest
    // segment among the bins that may still be queued, and never fewer than 8 passes, the
    // longest of the base, so that the base keeps its timing.
    function automatic int quiet_cycles();
      int passes = QUIET_PASSES;
      foreach (passes_of_bin[n])
        if (passes_of_bin[n] > passes)
          passes = passes_of_bin[n];
      return 2 * 16 * passes + 64;
    endfunction

    function automatic bit engine_quiet();
      return cycle - last_drawn_cycle > quiet_cycles();
    endfunction

    // The core drops all work; counts drawn before are kept, rows and sweeps in flight are lost
    function automatic void core_reset_begin();
      bit lost = !engine_quiet() || history.counts_open();
      if (!lost && spectrum_open)
        history.draw_partial(spectrum_rows);
      history.reset(lost);
      drawn_floor = history.accepted();
      framer.reset();
      spectrum_open = 0;
      spectrum_rows.delete();
      registers.reset();
      trigger_enable_model = 0;
      mask_before_write.delete();
      mask_before_known.delete();
      stream_active = 0;
      bist_stop_pending = 0;
      bist_stopped = 0;
      trigger_relax_until = cycle + 1;
      while (expected_triggers.size() > 0 && expected_triggers[$].at_cycle > trigger_relax_until)
        void'(expected_triggers.pop_back());
      ready_after_reset_due = 0;
    endfunction

    function automatic void core_reset_end();
      ready_after_reset_due = 1;
      core_release_cycle = cycle;
    endfunction

    // REGISTER CLOCK STEP

    function automatic void reg_step();
      bit ack_now;
      bit [31:0] rdata_now;
      reg_cycle++;
      if (between_tests)
        return;
      port_low_reg_edges = reg_rst_n ? 0 : port_low_reg_edges + 1;
      core_low_reg_edges = rst_n ? 0 : core_low_reg_edges + 1;
      if (port_low_reg_edges > 0 || core_low_reg_edges > 0)
        reg_cycles_since_reset = 0;
      else
        reg_cycles_since_reset++;
      if (port_low_reg_edges >= RESET_ACTS_EDGES && core_low_reg_edges >= RESET_ACTS_EDGES)
        reg_checks_on = 1;
      ack_now = reg_ack === 1'b1;
      rdata_now = reg_rdata;
      if (reg_checks_on) begin
        if ($isunknown(reg_ack))
          fail("reg_ack is unknown");
        if ((port_low_reg_edges >= RESET_ACTS_EDGES || core_low_reg_edges >= RESET_ACTS_EDGES) && ack_now)
          fail("reg_ack high while a reset is low");
        if (ack_now && !ack_seen && !reg_req)
          fail("reg_ack rose without reg_req");
        if (!ack_now && ack_seen && reg_req && port_low_reg_edges == 0 && core_low_reg_edges == 0)
          fail("reg_ack fell while reg_req was high");
        if (ack_now && ack_seen && access_is_read && rdata_now !== rdata_seen)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_seen, rdata_now));
      end
      ack_seen = ack_now;
      rdata_seen = rdata_now;
    endfunction

    // REGISTER ACCESSES

    task automatic wait_clock(int cycles);
      repeat (cycles) next_cycle();
    endtask

    // A wait on a step counter is evaluated again at every pass of the simulator over the
    // design's triggers, which cost about a tenth of the run time. The wait is therefore a
    // delay to the next step, which runs first at that time because its own delay was set
    // earlier. The counter is waited on only where the delay does not reach past the step.
    // Counters and not events are waited on, since an event waited for late still counts as seen.
    task automatic next_cycle();
      longint start = cycle;
      if (step_due > $realtime)
        #(step_due - $realtime);
      if (cycle == start)
        wait (cycle != start);
    endtask

    task automatic next_reg_cycle();
      longint start = reg_cycle;
      if (reg_step_due > $realtime)
        #(reg_step_due - $realtime);
      if (reg_cycle == start)
        wait (reg_cycle != start);
    endtask

    task automatic wait_reg_clock(int cycles);
      repeat (cycles) next_reg_cycle();
    endtask

    // One four-phase transfer. The master gives it up when its own port reset acts.
    task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit acknowledged, input int limit = 64);
      int waited = 0;
      bit disturbed = reg_cycles_since_reset < 32;
      if (access_busy)
        fail("two register accesses at once in the testbench");
      access_busy = 1;
      acknowledged = 0;
      read_data = 0;
      while (ack_seen) begin
        next_reg_cycle();
        if (++waited > limit)
          fail("reg_ack of the previous access stayed high");
      end
      reg_req = 1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      access_is_read = !write;
      access_request_cycle = cycle;
      waited = 0;
      forever begin
        next_reg_cycle();
        waited++;
        if (port_low_reg_edges > 0 || core_low_reg_edges > 0)
          disturbed = 1;
        if (port_low_reg_edges >= RESET_ACTS_EDGES)
          break;
        if (ack_seen) begin
          acknowledged = 1;
          ack_boundary = history.accepted();
          break;
        end
        if (waited > limit) begin
          fail($sformatf("register access to %03h not acknowledged within %0d reg_clk cycles", address, limit));
          break;
        end
      end
      if (acknowledged) begin
        read_data = rdata_seen;
        if (waited > access_latency_max)
          access_latency_max = waited;
        if (!disturbed && (waited < ACCESS_MIN || (waited > ACCESS_MAX && !is_mask_address(address))))
          fail($sformatf("access to %03h acknowledged after %0d reg_clk cycles, the specification's range is %0d to %0d",
                         address, waited, ACCESS_MIN, ACCESS_MAX));
      end

      // a slow master keeps reg_req high after it has seen reg_ack
      if (acknowledged && release_hold_max > 0)
        wait_reg_clock(random_range(1, release_hold_max));

      // the master may change the other inputs once the request falls
      reg_req = 0;
      reg_we = 1'(random_word());
      reg_addr = 12'(random_word());
      reg_wdata = random_word();
      waited = 0;
      while (ack_seen) begin
        next_reg_cycle();
        if (++waited > limit)
          fail("reg_ack stayed high after reg_req fell");
      end
      access_busy = 0;
    endtask

    function automatic bit is_mask_address(bit [11:0] address);
      return address >= ADDR_MASK && address < ADDR_MASK + COLUMNS;
    endfunction

    // A bin accepted while a mask write is in progress may use either word
    function automatic void mask_write_begins(int index, bit [31:0] data);
      mask_before_write[index] = registers.mask[index];
      mask_before_known[index] = registers.mask_known[index];
      void'(registers.write(ADDR_MASK + 12'(index), data));
    endfunction

    function automatic void mask_write_ends(int index);
      mask_before_write.delete(index);
      mask_before_known.delete(index);
    endfunction

    // Spectra that drawing has certainly passed. A running readout holds drawing at or
    // after its own first boundary, and an idle engine or a core reset has passed them all.
    function automatic int drawn_boundary();
      int first;
      int running;
      if (engine_quiet() && !history.bank_work_open())
        return history.accepted();
      first = earliest_boundary();
      running = history.first_readout();
      if ((stream_active || bmp_valid_seen) && running != 0 && history.first_boundary_of(running) > first)
        first = history.first_boundary_of(running);
      if (drawn_floor > first)
        first = drawn_floor;
      return first;
    endfunction

    // A DECAY_PERIOD write or a clear restarts the period count between the spectra drawn
    // before its request and those accepted after its acknowledge. The model has placed
    // its committed spectra already, so a request that drawing may not have passed them
    // all has no window that the model can give.
    function automatic int restart_begins(bit new_period, bit [15:0] period);
      last_restart_first = drawn_boundary();
      if (last_restart_first < history.boundary)
        fail($sformatf("testbench: restart requested with spectra %0d to %0d committed to the model and maybe not drawn",
                       last_restart_first + 1, history.boundary));
      last_restart_id = history.restart(new_period, period, last_restart_first);
      return last_restart_id;
    endfunction

    function automatic void restart_acknowledged(int id);
      last_restart_last = ack_boundary;
      history.set_last(id, ack_boundary);
    endfunction

    task automatic write_register(bit [11:0] address, bit [31:0] data, int limit = 64);
      bit [31:0] ignored;
      bit acknowledged;
      int restart_id = 0;
      if (address == ADDR_COMMAND)
        fail("testbench: COMMAND goes through the command task");
      if (is_mask_address(address))
        mask_write_begins(address - ADDR_MASK, data);
      if (address == ADDR_DECAY_PERIOD)
        restart_id = restart_begins(1, data[15:0]);
      reg_access(1, address, data, ignored, acknowledged, limit);
      if (!acknowledged)
        fail($sformatf("write to %03h given up", address));
      if (restart_id != 0)
        restart_acknowledged(restart_id);
      if (is_mask_address(address)) begin
        mask_write_ends(address - ADDR_MASK);
      end else begin
        void'(registers.write(address, data));
        if (address == ADDR_CONTROL)
          trigger_enable_model = data[0];
      end
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data, input int limit = 64);
      bit acknowledged;
      reg_access(0, address, 0, data, acknowledged, limit);
      if (!acknowledged)
        fail($sformatf("read of %03h given up", address));
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] value, input int limit = 64);
      bit [31:0] data;
      read_register(address, data, limit);
      if (data !== value)
        fail($sformatf("register %03h reads %h, model %h", address, data, value));
    endtask

    function automatic bit [31:0] idle_status();
      return framer.synced ? STATUS_SYNCED : 0;
    endfunction

    task automatic expect_model_register(bit [11:0] address);
      expect_register(address, registers.read(address, idle_status()));
    endtask

    task automatic expect_counters();
      expect_model_register(ADDR_SPECTRUM_COUNT);
      expect_model_register(ADDR_TRIGGER_COUNT);
      expect_model_register(ADDR_FRAMING_ERRORS);
      expect_model_register(ADDR_LAST_TRIGGER);
    endtask

    // Work raised by one write runs in the order BIST, readout, decay. Bits in
    // merged join work that is already pending and add none.
    // Work can start at a drawing boundary that lags the accepted spectra by the rows still queued
    function automatic int earliest_boundary();
      if (framed_bins < DRAWING_LAG_BINS)
        return 0;
      return boundary_after_bin[(framed_bins + 1) % DRAWING_LAG_BINS];
    endfunction

    int last_bist_id = 0;

    task automatic command(bit [31:0] bits, bit [31:0] merged = 0, int limit = 64,
                           output int readout_id, output int decay_id);
      int bist_id = 0;
      int restart_id = 0;
      int first_boundary;
      bit [31:0] ignored;
      bit acknowledged;
      readout_id = 0;
      decay_id = 0;
      first_boundary = earliest_boundary();
      if (bits[3])
        restart_id = restart_begins(0, 0);
      if (bits[2] && !merged[2]) begin
        bist_id = history.request(WORK_BIST, 0, 0, bist_passing);
        last_bist_id = bist_id;
        if (framer.between_spectra())
          bist_input_stops();
        else
          bist_stop_pending = 1;
      end
      if (bits[1] && !merged[1])
        readout_id = history.request(WORK_READOUT, 0, bist_id);
      if (bits[0] && !merged[0])
        decay_id = history.request(WORK_DECAY, registers.decay_shift, readout_id != 0 ? readout_id : bist_id);
      reg_access(1, ADDR_COMMAND, bits, ignored, acknowledged, limit);
      if (!acknowledged)
        fail("COMMAND write given up");
      if (restart_id != 0)
        restart_acknowledged(restart_id);
      if (bist_id != 0)
        history.acknowledge(bist_id, spectrum_open);
      if (readout_id != 0) begin
        history.acknowledge(readout_id, spectrum_open);
        history.set_first(readout_id, first_boundary);
      end
      if (decay_id != 0) begin
        history.acknowledge(decay_id, spectrum_open);
        history.set_first(decay_id, first_boundary);
      end
      if (verbose)
        $display("cycle %0d: COMMAND %h, work from boundary %0d to %0d", cycle, bits, first_boundary,
                 history.accepted() + (spectrum_open ? 1 : 0));
      if (bits[3]) begin
        void'(registers.write(ADDR_COMMAND, COMMAND_CLEAR));
        clear_restart_id = restart_id;
        clear_first = last_restart_first;
        clear_last = last_restart_last;
        clear_end = history.accepted();
      end
    endtask

    task automatic request(bit [31:0] bits);
      int readout_id;
      int decay_id;
      command(bits, 0, 64, readout_id, decay_id);
    endtask

    // WAITING

    task automatic wait_input_drained(int limit = 400000 * DEPTH_SCALE);
      longint start = cycle;
      while (bin_queue.size() > 0 || fft_valid) begin
        next_cycle();
        if (cycle - start > limit)
          fail($sformatf("%0d bins still waiting for fft_ready", bin_queue.size()));
      end
    endtask

    task automatic wait_accepted(longint count, int limit = 400000 * DEPTH_SCALE);
      longint start = cycle;
      while (accepted_bins < count) begin
        next_cycle();
        if (cycle - start > limit)
          fail("bins not accepted");
      end
    endtask

    // Input drained, rows drawn and no bank work pending or running
    task automatic wait_idle(int limit = 400000 * DEPTH_SCALE);
      longint start = cycle;
      bit [31:0] status;
      wait_input_drained(limit);
      while (!engine_quiet())
        next_cycle();
      forever begin
        read_register(ADDR_STATUS, status);
        if (verbose)
          $display("cycle %0d: STATUS %h, readout stream %0d", cycle, status, stream_active);
        if (status[2:0] == 0 && !stream_active)
          break;
        if (cycle - start > limit)
          fail($sformatf("engine still busy, STATUS %h", status));
        wait_clock(24);
      end
      if (history.open_count(WORK_READOUT) > 0)
        fail("readout request not served");
      if (!history.settle())
        fail(history.last_error);
      drawn_floor = history.accepted();
      if (status !== idle_status())
        fail($sformatf("idle STATUS %h, model %h", status, idle_status()));
    endtask

    // Rows queued behind one sweep are drawn when it ends and may make the next sweep
    // due a few cycles later, so STATUS can read idle between the two. The engine is
    // taken as idle only when STATUS still reads so after another quiet time.
    task automatic wait_all_drawn();
      bit [31:0] status;
      forever begin
        wait_idle();
        wait_clock(quiet_cycles());
        read_register(ADDR_STATUS, status);
        if (status[2:0] == 0)
          break;
      end
    endtask

    // BIST owns the banks until STATUS shows it done; no bin may be taken before that
    task automatic wait_bist(bit [31:0] fail_flags, bit busy_first = 1, int limit = 400000 * DEPTH_SCALE);
      longint start = cycle;
      bit [31:0] status;
      bit first = 1;
      forever begin
        longint asked;
        read_register(ADDR_STATUS, status);
        asked = access_request_cycle;
        if (!status[2]) begin
          if (first && busy_first)
            fail("STATUS shows no BIST pending right after the request");
          break;
        end
        first = 0;
        if (bist_stopped && first_accept_after_stop != 0 && first_accept_after_stop < asked)
          fail($sformatf("bin accepted at cycle %0d while BIST was pending or running", first_accept_after_stop));
        if (cycle - start > limit)
          fail("BIST did not end");
        wait_clock(40);
      end
      if (bist_stop_pending)
        fail("testbench: BIST ended before the input stopped");
      bist_stopped = 0;
      first_accept_after_stop = 0;
      registers.bist_end(fail_flags);
      expect_model_register(ADDR_BIST_STATUS);
    endtask

    task automatic readout_and_compare(ready_policy mode = READY_HIGH, int percent = 100);
      int earlier = readouts_completed;
      longint start = cycle;
      if (!history.known())
        fail("testbench: the model bitmap is unknown before a readout");
      ready_mode = mode;
      ready_percent = percent;
      request(COMMAND_READOUT);
      while (readouts_completed == earlier) begin
        next_cycle();
        if (cycle - start > 200000 * DEPTH_SCALE)
          fail("readout did not end");
      end
      ready_mode = READY_HIGH;
      ready_percent = 100;
    endtask

    task automatic decay_sweep(int shift);
      write_register(ADDR_DECAY_SHIFT, shift);
      request(COMMAND_DECAY);
      wait_idle();
    endtask

    task automatic clear_bitmap();
      decay_sweep(0);
      if (!history.known())
        fail("testbench: bitmap not known after clearing");
      write_register(ADDR_DECAY_SHIFT, DECAY_SHIFT_RESET);
    endtask

    // STIMULUS

    int level_amplitude [ROWS];   // amplitude (I, with Q = 0) that lands on a row, -1 for none
    int long_segments = 0;

    function automatic int row_of_amplitude(int amplitude);
      return row_of(bin_level(18'(amplitude), 18'd0), registers.ref_level, registers.row_scale);
    endfunction

    function automatic void build_level_table();
      for (int row = 0; row < ROWS; row++) begin
        int low = 0;
        int high = 131071;
        if (row_of_amplitude(high) > row) begin
          level_amplitude[row] = -1;
          continue;
        end
        while (low < high) begin
          int middle = (low + high) / 2;
          if (row_of_amplitude(middle) <= row)
            high = middle;
          else
            low = middle + 1;
        end
        level_amplitude[row] = row_of_amplitude(low) == row ? low : -1;
      end
    endfunction

    // 100 dB and 1.125 rows per dB for every 8 rows a bank reach every row from 0 to ROWS - 1
    task automatic full_range_settings();
      write_register(ADDR_REF_LEVEL, 16'h6400);
      write_register(ADDR_ROW_SCALE, 16'h0120 * DEPTH_SCALE);
      build_level_table();
    endtask

    function automatic int depth_row(int row);
      return row * DEPTH_SCALE;
    endfunction

    function automatic int reachable_row(int row);
      for (int distance = 0; distance < ROWS; distance++) begin
        if (row - distance >= 0 && level_amplitude[row - distance] >= 0)
          return row - distance;
        if (row + distance < ROWS && level_amplitude[row + distance] >= 0)
          return row + distance;
      end
      return ROWS - 1;
    endfunction

    function automatic fft_bin make_bin(int i, int q, bit last = 0, int idle_before = 0);
      fft_bin made;
      made.i = 18'(i);
      made.q = 18'(q);
      made.last = last;
      made.idle_before = idle_before;
      return made;
    endfunction

    // The four quadrant axes give the same power
    function automatic fft_bin bin_at_row(int row);
      int amplitude = level_amplitude[reachable_row(row)];
      case (random_range(0, 3))
        0:       return make_bin(amplitude, 0);
        1:       return make_bin(0, amplitude);
        2:       return make_bin(-amplitude, 0);
        default: return make_bin(0, -amplitude);
      endcase
    endfunction

    function automatic fft_bin noise_bin(int row);
      real amplitude = real'(level_amplitude[reachable_row(row)]);
      real angle = real'(random_range(0, 62831)) / 10000.0;
      return make_bin(int'($rtoi(amplitude * $cos(angle))), int'($rtoi(amplitude * $sin(angle))));
    endfunction

    function automatic int row_of_bin(fft_bin made);
      return row_of(bin_level(made.i, made.q), registers.ref_level, registers.row_scale);
    endfunction

    // Rows that move by at most max_step, inside [low, high]
    function automatic void random_walk(ref int rows[$], input int count, int max_step, int low = 0, int high = ROWS - 1);
      int row = reachable_row(random_range(low, high));
      rows.delete();
      for (int k = 0; k < count; k++) begin
        int next = reachable_row(row + random_range(-max_step, max_step));
        if (next < low || next > high || (next > row ? next - row : row - next) > max_step)
          next = row;
        rows.push_back(next);
        row = next;
      end
    endfunction

    function automatic void rows_to_bins(ref fft_bin batch[$], input int rows[$], bit last = 1, int idle_before = 0);
      batch.delete();
      foreach (rows[k]) begin
        fft_bin made = bin_at_row(rows[k]);
        made.last = last && k == rows.size() - 1;
        made.idle_before = k == 0 ? idle_before : 0;
        batch.push_back(made);
      end
    endfunction

    function automatic void send_bins(fft_bin batch[$]);
      int previous = 0;
      foreach (batch[k]) begin
        int row = row_of_bin(batch[k]);
        if (k > 0 && segment_passes(previous, row, 0) > 1)
          long_segments++;
        previous = row;
        bin_queue.push_back(batch[k]);
      end
    endfunction

    function automatic void send_rows(int rows[$], bit last = 1, int idle_before = 0);
      fft_bin batch [$];
      rows_to_bins(batch, rows, last, idle_before);
      send_bins(batch);
    endfunction

    function automatic void send_sync_bin();
      bin_queue.push_back(make_bin(0, 0, 1));
    endfunction

    function automatic int unsigned level_of(fft_bin made);
      return bin_level(made.i, made.q);
    endfunction

    // A mask word that passes level with the given margin on both sides
    function automatic bit [31:0] mask_around(int unsigned level, int margin);
      int upper = int'(level) + margin;
      int lower = int'(level) - margin;
      if (upper > 65535)
        upper = 65535;
      if (lower < 0)
        lower = 0;
      return {16'(upper), 16'(lower)};
    endfunction

    task automatic load_mask(bit [31:0] words [COLUMNS]);
      for (int k = 0; k < COLUMNS; k++)
        write_register(ADDR_MASK + 12'(k), words[k]);
    endtask

    task automatic load_mask_for(fft_bin batch[$], int margin);
      bit [31:0] words [COLUMNS];
      foreach (words[k])
        words[k] = k < batch.size() ? mask_around(level_of(batch[k]), margin) : 32'hFFFF_0000;
      load_mask(words);
    endtask

    // START AND END OF A RUN

    task automatic release_resets();
      #(101.3);
      rst_n = 1;
      reg_rst_n = 1;
    endtask

    task automatic start_engine();
      bit [31:0] data;
      release_resets();
      read_register(ADDR_ID, data, FIRST_ACCESS_LIMIT);
      if (data !== ID_VALUE)
        fail($sformatf("ID reads %h after reset, model %h", data, ID_VALUE));
      send_sync_bin();
      wait_input_drained();
      if (!framer.synced)
        fail("testbench: engine not synchronized");
    endtask

    function automatic void finish_test();
      $display("%s: %0d bins accepted, %0d discarded, %0d triggers, %0d readouts, widest model history %0d, slowest register access %0d reg_clk cycles, %0d clk cycles",
               test_name, accepted_bins, discarded_bins, triggers_seen, readouts_completed,
               history.most_candidates, access_latency_max, cycle);
    endfunction

    task automatic finish_run();
      if (failed)
        return;
      finish_test();
      $display("FIGURE cycles %0d", cycles_before + cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // THROUGHPUT
    // Back-to-back spectra whose segments span at most NUM_BANKS rows, with no other bank work

    task automatic run_throughput();
      localparam int SPECTRA = 12;
      localparam int SETTLED = 3;
      int rows [$];
      real mean;
      watchdog_cycles = 40000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      build_level_table();
      spectrum_start_edges.delete();
      long_segments = 0;
      input_mode = INPUT_FULL;
      phase("back-to-back spectra");
      for (int s = 0; s < SPECTRA; s++) begin
        random_walk(rows, COLUMNS, NUM_BANKS - 1);
        send_rows(rows);
      end
      if (long_segments != 0)
        fail("testbench: a throughput segment spans more than NUM_BANKS rows");
      while (spectrum_start_edges.size() < SPECTRA)
        next_cycle();
      mean = real'(spectrum_start_edges[SPECTRA - 1] - spectrum_start_edges[SETTLED - 1]) / real'(SPECTRA - SETTLED);
      $display("FIGURE spectrum_cycles %0.1f", mean);
      if (mean > 512.0)
        fail($sformatf("%0.1f cycles per spectrum, the specification's figure is 512", mean));
      wait_idle();
      readout_and_compare();
      expect_counters();
    endtask

    // TRIGGER

    fft_bin trigger_base [$];

    // Bin k moved two rows up or down, outside a mask of a quarter dB
    function automatic fft_bin shifted_bin(int k, int rows);
      return bin_at_row(row_of_bin(trigger_base[k]) + rows);
    endfunction

    function automatic void send_trigger_spectrum(int high [$], int low [$], int count = COLUMNS, int idle_before = 0);
      fft_bin batch [$];
      batch = trigger_base[0:count - 1];
      foreach (high[n])
        batch[high[n]] = shifted_bin(high[n], -3);
      foreach (low[n])
        batch[low[n]] = shifted_bin(low[n], 3);
      foreach (batch[k])
        batch[k].last = k == count - 1;
      batch[0].idle_before = idle_before;
      send_bins(batch);
    endfunction

    task automatic run_trigger();
      int rows [$];
      int none [$];
      int quiet_latency_min;
      int quiet_latency_max;
      watchdog_cycles = 90000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      build_level_table();

      phase("mask around the base spectrum");
      random_walk(rows, COLUMNS, NUM_BANKS - 4, depth_row(12), depth_row(84));
      for (int k = 128; k < 192; k++)
        rows[k] = k % 2 ? depth_row(84) : depth_row(12);
      rows_to_bins(trigger_base, rows, 0);
      load_mask_for(trigger_base, 64);

      phase("trigger disabled");
      send_trigger_spectrum('{10}, '{20});
      wait_idle();
      write_register(ADDR_CONTROL, 1);

      phase("first violation from idle input");
      latency_min = 1000;
      latency_max = 0;
      send_trigger_spectrum('{37, 200}, '{100}, COLUMNS, 400);
      send_trigger_spectrum(none, '{0}, COLUMNS, 400);
      send_trigger_spectrum('{255}, none, COLUMNS, 400);
      send_trigger_spectrum(none, none, COLUMNS, 400);
      send_trigger_spectrum('{90}, '{91, 92}, COLUMNS, 400);
      wait_idle();
      quiet_latency_min = latency_min;
      quiet_latency_max = latency_max;
      if (quiet_latency_max == 0)
        fail("no trigger measured");
      $display("FIGURE trigger_latency %0d", quiet_latency_max);
      if (quiet_latency_min != TRIGGER_LATENCY || quiet_latency_max != TRIGGER_LATENCY)
        fail($sformatf("trigger latency %0d to %0d cycles, the specification's is exactly %0d",
                       quiet_latency_min, quiet_latency_max, TRIGGER_LATENCY));

      phase("short spectra back to back");
      for (int s = 0; s < 8; s++)
        send_trigger_spectrum('{1}, '{2}, 3);
      send_trigger_spectrum(none, '{128}, COLUMNS);

      phase("violations with the row FIFO full");
      send_trigger_spectrum('{150}, none);
      send_trigger_spectrum(none, '{191, 193});
      wait_idle();
      expect_counters();

      phase("trigger during a held readout");
      fork
        begin
          send_trigger_spectrum('{30}, none);
          send_trigger_spectrum(none, '{140});
          send_trigger_spectrum('{3}, none);
        end
        begin
          wait_accepted(accepted_bins + 20);
          readout_and_compare(READY_LOW);
        end
        begin
          wait_clock(2500);
          ready_mode = READY_RANDOM;
          ready_percent = 30;
        end
      join
      wait_idle();
      expect_counters();

      phase("clear counters and disable");
      request(COMMAND_CLEAR);
      expect_counters();
      write_register(ADDR_CONTROL, 0);
      send_trigger_spectrum('{5, 6}, '{7});
      wait_idle();
      expect_counters();
      expect_model_register(ADDR_CONTROL);
    endtask

    // WORKLOAD
    // Broadband noise whose segments cover whole passes of NUM_BANKS rows, with a readout
    // and periodic decay sweeps running; it gives the activity for power

    function automatic void noise_rows(ref int rows[$]);
      int row = random_range(0, ROWS - 1);
      rows.delete();
      for (int k = 0; k < COLUMNS; k++) begin
        int span = NUM_BANKS * random_range(1, 3);
        int up = row - (span - 1);
        int down = row + (span - 1);
        if (k > 0) begin
          if (up < 0 && down > ROWS - 1)
            row = random_range(0, ROWS - 1);
          else if (up < 0)
            row = down;
          else if (down > ROWS - 1)
            row = up;
          else
            row = chance(50) ? up : down;
        end
        rows.push_back(row);
      end
    endfunction

    task automatic run_workload();
      localparam int SPECTRA = 6;
      int rows [$];
      bit [31:0] words [COLUMNS];
      int first;
      watchdog_cycles = 70000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      full_range_settings();
      foreach (words[k])
        words[k] = {16'h6000, 16'h0800};
      load_mask(words);
      write_register(ADDR_CONTROL, 1);
      write_register(ADDR_DECAY_SHIFT, 3);
      write_register(ADDR_DECAY_PERIOD, 2);
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      input_mode = INPUT_FULL;
      first = spectra_completed;
      phase("noise with readout and decay");
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      for (int s = 0; s < SPECTRA; s++) begin
        fft_bin batch [$];
        noise_rows(rows);
        foreach (rows[k]) begin
          fft_bin made = noise_bin(rows[k]);
          made.last = k == COLUMNS - 1;
          batch.push_back(made);
        end
        send_bins(batch);
      end
      while (spectra_completed < first + 2)
        next_cycle();
      request(COMMAND_READOUT);
      wait_idle();
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      ready_mode = READY_HIGH;
      write_register(ADDR_DECAY_PERIOD, 0);
      readout_and_compare();
      expect_counters();
    endtask

    // DECAY
    // Counts are built in column 0 by spectra of one bin, each ended by fft_last

    function automatic void pixel_hits(int row, int hits);
      fft_bin made = bin_at_row(row);
      made.last = 1;
      repeat (hits)
        bin_queue.push_back(made);
    endfunction

    // Counts 1 to 8 in eight rows from row 10, added to what is there
    function automatic void count_ladder(int highest = 8);
      for (int n = 0; n < highest; n++)
        pixel_hits(depth_row(10) + n, n + 1);
    endfunction

    task automatic decay_and_compare(int shift);
      decay_sweep(shift);
      readout_and_compare();
    endtask

    task automatic run_decay();
      localparam int PIXEL = 40 * DEPTH_SCALE;
      int rows [$];
      watchdog_cycles = 400000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      build_level_table();
      if (level_amplitude[PIXEL] < 0)
        fail("testbench: row not reachable");

      phase("build counts and saturate");
      count_ladder();
      for (int s = 0; s < 2; s++) begin
        random_walk(rows, COLUMNS, 6);
        send_rows(rows);
      end
      pixel_hits(PIXEL, MAX_COUNT + 2);
      wait_idle();
      if (history.count(PIXEL, 0) != MAX_COUNT)
        fail("testbench: pixel not saturated");
      readout_and_compare();
      expect_counters();

      phase("k = 15 from saturation");
      decay_and_compare(15);

      phase("k = 3 from saturation");
      pixel_hits(PIXEL, 3);
      count_ladder();
      decay_and_compare(3);

      phase("k = 1 from saturation");
      pixel_hits(PIXEL, 8200);
      count_ladder(2);
      wait_idle();
      if (history.count(PIXEL, 0) != MAX_COUNT)
        fail("testbench: pixel not saturated");
      decay_and_compare(1);

      phase("k = 15 around 2^15");
      pixel_hits(PIXEL, 1);
      count_ladder(1);
      decay_and_compare(15);
      pixel_hits(PIXEL, 2);
      decay_and_compare(15);

      phase("k = 0 from saturation");
      pixel_hits(PIXEL, 32768);
      count_ladder();
      wait_idle();
      if (history.count(PIXEL, 0) != MAX_COUNT)
        fail("testbench: pixel not saturated");
      decay_and_compare(0);

      phase("periodic sweeps");
      write_register(ADDR_DECAY_SHIFT, 2);
      write_register(ADDR_DECAY_PERIOD, 2);
      for (int s = 0; s < 5; s++) begin
        random_walk(rows, COLUMNS, 6);
        send_rows(rows, 1, 300);
      end
      wait_idle();
      write_register(ADDR_DECAY_PERIOD, 3);
      for (int s = 0; s < 4; s++) begin
        random_walk(rows, COLUMNS, 6);
        send_rows(rows, 1, 300);
      end
      wait_idle();
      write_register(ADDR_DECAY_PERIOD, 0);
      readout_and_compare();

      phase("shift taken at sweep start");
      write_register(ADDR_DECAY_SHIFT, 1);
      request(COMMAND_DECAY);
      write_register(ADDR_DECAY_SHIFT, 3);
      wait_idle();
      request(COMMAND_DECAY);
      wait_idle();
      readout_and_compare();
      expect_counters();
    endtask

    // STALLS AND SCHEDULING

    function automatic void full_height_rows(ref int rows[$], input int count = COLUMNS);
      rows.delete();
      for (int k = 0; k < count; k++)
        rows.push_back(k % 2 ? ROWS - 1 : 0);
    endfunction

    // A spectrum left partly drawn, so that requested work stays pending
    task automatic send_partial(ref int rows[$], input int count);
      random_walk(rows, COLUMNS, 8);
      send_rows(rows[0:count - 1], 0);
      wait_input_drained();
      wait_clock(quiet_cycles());
    endtask

    task automatic send_rest(int rows[$], int count);
      send_rows(rows[count:COLUMNS - 1], 1);
    endtask

    task automatic run_stalls();
      int rows [$];
      int readout_id;
      int decay_id;
      int earlier;
      watchdog_cycles = 250000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      full_range_settings();
      if (level_amplitude[0] < 0 || level_amplitude[ROWS - 1] < 0)
        fail("testbench: rows 0 and ROWS - 1 not reachable");

      phase("full row FIFO, decay");
      input_mode = INPUT_FULL;
      full_height_rows(rows);
      send_rows(rows);
      full_height_rows(rows);
      send_rows(rows);
      for (int k = 0; k < COLUMNS; k++)
        rows[k] = random_range(0, ROWS - 1);
      send_rows(rows);
      wait_accepted(accepted_bins + 60);
      write_register(ADDR_DECAY_SHIFT, 2);
      request(COMMAND_DECAY);
      wait_accepted(accepted_bins + 300);

      phase("readout with bmp_ready low");
      ready_mode = READY_LOW;
      request(COMMAND_READOUT);
      wait_clock(3000);
      ready_mode = READY_RANDOM;
      ready_percent = 20;
      wait_clock(2000);
      ready_mode = READY_AFTER_VALID;
      ready_percent = 50;
      wait_idle();
      ready_mode = READY_HIGH;
      readout_and_compare(READY_RANDOM, 60);

      phase("pending request merged");
      earlier = readouts_completed;
      send_partial(rows, 100);
      request(COMMAND_READOUT);
      command(COMMAND_READOUT, COMMAND_READOUT, 64, readout_id, decay_id);
      expect_register(ADDR_STATUS, COMMAND_READOUT | STATUS_SYNCED);
      send_rest(rows, 100);
      wait_idle();
      if (readouts_completed != earlier + 1)
        fail($sformatf("%0d readouts for two requests of pending work", readouts_completed - earlier));

      phase("readout before decay");
      write_register(ADDR_DECAY_SHIFT, 1);
      send_partial(rows, 100);
      request(COMMAND_DECAY | COMMAND_READOUT);
      expect_register(ADDR_STATUS, COMMAND_DECAY | COMMAND_READOUT | STATUS_SYNCED);
      send_rest(rows, 100);
      wait_idle();
      send_partial(rows, 60);
      command(COMMAND_DECAY, 0, 64, readout_id, decay_id);
      command(COMMAND_READOUT, 0, 64, readout_id, earlier);
      history.set_after(decay_id, readout_id);
      send_rest(rows, 60);
      wait_idle();
      readout_and_compare();

      phase("running work served again");
      earlier = readouts_completed;
      ready_mode = READY_LOW;
      request(COMMAND_READOUT);
      while (!bmp_valid_seen)
        next_cycle();
      request(COMMAND_READOUT);
      wait_clock(200);
      ready_mode = READY_HIGH;
      wait_idle();
      if (readouts_completed != earlier + 2)
        fail($sformatf("%0d readouts for a request during a readout", readouts_completed - earlier));
      request(COMMAND_DECAY);
      request(COMMAND_DECAY);
      wait_idle();
      readout_and_compare();

      phase("ready never waits for valid");
      input_mode = INPUT_AFTER_READY;
      random_walk(rows, COLUMNS, 20);
      send_rows(rows);
      wait_idle();
      input_mode = INPUT_FULL;
      readout_and_compare(READY_AFTER_VALID, 70);
      expect_counters();

      forward_from_idle_slot();
      held_at_boundary();
      expect_counters();
    endtask

    // Bank frame model, forward from an idle slot A. After rst_n the request and forward
    // registers hold zero, and a slow row-0 spectrum leaves slot A idle in every frame.
    task automatic forward_from_idle_slot();
      int rows [$];
      fft_bin batch [$];
      for (int front = 0; front < 4; front++) begin
        phase($sformatf("forward from an idle slot A, %0d cycles in front", front));
        wait_idle();
        #(2.9);
        rst_n = 0;
        #(RESET_LOW_NS);
        rst_n = 1;
        send_sync_bin();
        wait_input_drained();
        full_range_settings();
        if (level_amplitude[0] < 0)
          fail("testbench: row 0 not reachable");
        rows.delete();
        for (int k = 0; k < COLUMNS; k++)
          rows.push_back(0);
        rows_to_bins(batch, rows);
        foreach (batch[k])
          batch[k].idle_before = k == 0 ? 3 + front : 3;
        send_bins(batch);
        wait_idle();
        readout_and_compare();
      end

      // design review R4 at full rate, with one bin in front to move the critical bin by a slot
      for (int front = 0; front < 2; front++) begin
        phase($sformatf("rows 5, 7, 8, 8, 7 at full rate, %0d bins in front", front));
        input_mode = INPUT_FULL;
        if (front > 0) begin
          fft_bin single = bin_at_row(5);
          single.last = 1;
          bin_queue.push_back(single);
        end
        forwarding_rows(rows, 0);
        send_rows(rows);
        wait_idle();
        readout_and_compare();
      end
    endtask

    // Bank frame model, input held at a spectrum boundary. A readout and a sweep are due
    // at the end of spectrum n while spectrum n + 1 waits at full rate behind it.
    task automatic held_at_boundary();
      int rows [$];
      int readout_id;
      int decay_id;
      int second_readout;
      int ignored;
      longint base;
      longint start;
      int earlier;
      phase("input held at a spectrum boundary");
      write_register(ADDR_DECAY_SHIFT, 1);
      input_mode = INPUT_FULL;
      base = accepted_bins;
      full_height_rows(rows);
      send_rows(rows);
      random_walk(rows, COLUMNS, 8);
      send_rows(rows);
      wait_accepted(base + 100);
      earlier = readouts_completed;
      command(COMMAND_READOUT | COMMAND_DECAY, 0, 64, readout_id, decay_id);

      // Bin 100 is beyond the drawing lag, so the work cannot start before the end of spectrum n
      history.set_first(readout_id, history.accepted() + 1);
      history.set_first(decay_id, history.accepted() + 1);
      start = cycle;
      while (readouts_completed == earlier) begin
        next_cycle();
        if (cycle - start > 100000 * DEPTH_SCALE)
          fail("readout at the spectrum boundary did not end");
      end

      // A readout requested during the sweep may run at this boundary or after spectrum n + 1
      command(COMMAND_READOUT, 0, 64, second_readout, ignored);
      if (!spectrum_open)
        fail("testbench: spectrum n + 1 not open during the sweep");
      history.set_first(second_readout, history.accepted());
      wait_idle();
      if (readouts_completed != earlier + 2)
        fail($sformatf("%0d readouts for two requests across a boundary", readouts_completed - earlier));
      write_register(ADDR_DECAY_SHIFT, DECAY_SHIFT_RESET);
    endtask

    // FORWARDING AND FRAMING

    // Rows 5 in column 8m + 3, then 7, 8, 8, 7 in the next word, all in row 0 of their banks
    function automatic void forwarding_rows(ref int rows[$], input int offset);
      int pattern [8] = '{5, 5, 5, 5, 7, 8, 8, 7};
      rows.delete();
      for (int k = 0; k < COLUMNS; k++)
        rows.push_back(pattern[k % 8] + offset);
    endfunction

    task automatic run_forwarding_framing();
      int rows [$];
      fft_bin batch [$];
      bit [31:0] words [COLUMNS];
      bit [31:0] data;
      watchdog_cycles = 120000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      full_range_settings();

      phase("review case R4");
      for (int pass = 0; pass < 6; pass++) begin
        input_mode = pass % 3 == 0 ? INPUT_FULL : INPUT_RANDOM;
        input_gap_percent = 25 * (pass % 3);
        forwarding_rows(rows, NUM_BANKS * (pass % 3) + (pass / 3));
        send_rows(rows);
        wait_input_drained();
      end
      for (int pass = 0; pass < 3; pass++) begin
        input_gap_percent = 20 * pass;
        random_walk(rows, COLUMNS, 1);
        send_rows(rows);
        wait_input_drained();
      end
      input_mode = INPUT_FULL;
      wait_idle();
      readout_and_compare();

      phase("mask marking bin 5");
      foreach (words[k])
        words[k] = 32'hFFFF_0000;
      words[5] = 32'h0000_0000;
      words[77] = 32'h0000_0000;
      load_mask(words);
      write_register(ADDR_CONTROL, 1);
      random_walk(rows, COLUMNS, 6);
      rows_to_bins(batch, rows, 0);
      batch[5] = bin_at_row(depth_row(20));
      batch[77] = bin_at_row(depth_row(30));

      phase("early and missing fft_last");
      send_bins(batch[0:99]);
      bin_queue[$].last = 1;
      batch[COLUMNS - 1].last = 1;
      send_bins(batch);
      batch[COLUMNS - 1].last = 0;
      send_bins(batch);
      batch[COLUMNS - 1].last = 1;
      send_bins(batch);

      phase("late fft_last");
      batch[COLUMNS - 1].last = 0;
      send_bins(batch);
      bin_queue.push_back(make_bin(0, 0, 1));
      batch[COLUMNS - 1].last = 1;

      phase("fft_last on bin 0");
      repeat (3)
        bin_queue.push_back(bin_at_row(depth_row(40)));
      for (int n = 3; n > 0; n--)
        bin_queue[bin_queue.size() - n].last = 1;
      send_bins(batch);
      input_mode = INPUT_RANDOM;
      input_gap_percent = 50;
      send_bins(batch);
      wait_idle();
      input_mode = INPUT_FULL;
      expect_counters();
      readout_and_compare();

      phase("review case R7");
      send_bins(batch[0:99]);
      wait_input_drained();
      wait_clock(quiet_cycles() + 10);
      #(3.1);
      rst_n = 0;
      send_bins(batch[100:COLUMNS - 1]);
      #(RESET_LOW_NS);
      rst_n = 1;
      read_register(ADDR_STATUS, data, FIRST_ACCESS_LIMIT);
      if (data !== 0)
        fail($sformatf("STATUS reads %h just after rst_n, model 0", data));
      wait_input_drained();
      expect_model_register(ADDR_REF_LEVEL);
      expect_model_register(ADDR_CONTROL);
      full_range_settings();
      write_register(ADDR_CONTROL, 1);
      wait_idle();
      expect_counters();

      phase("mask kept through rst_n");
      send_bins(batch);
      send_bins(batch);
      wait_idle();
      expect_counters();
      expect_register(ADDR_MASK + 5, 0);
      expect_register(ADDR_MASK + 6, 32'hFFFF_0000);
      readout_and_compare();
    endtask

    // RESETS

    typedef enum {RESET_CORE, RESET_PORT, RESET_BOTH} reset_kind;
    typedef enum {TARGET_WRITE_SETTING, TARGET_WRITE_MASK, TARGET_READ_MASK} reset_target;

    real reset_release_time = 0.0;

    task automatic pulse_reset(reset_kind kind);
      if (kind != RESET_PORT)
        rst_n = 0;
      if (kind != RESET_CORE)
        reg_rst_n = 0;
      #(RESET_LOW_NS);
      rst_n = 1;
      reg_rst_n = 1;
      reset_release_time = $realtime;
    endtask

    // Review case R6: a reset at its minimum length in one cycle of a register transfer,
    // then an access in the first cycle after it
    task automatic reset_in_transfer(reset_kind kind, reset_target target, int offset);
      localparam bit [11:0] WRITTEN_MASK = ADDR_MASK + 12'h40;
      localparam bit [11:0] READ_MASK = ADDR_MASK + 12'h41;
      bit [11:0] address;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] data;
      bit [31:0] value;
      bit acknowledged;
      real ack_time;

      phase($sformatf("%s in cycle %0d of %s", kind.name(), offset, target.name()));

      // known values before the transfer
      old_value = target == TARGET_WRITE_SETTING ? 32'h5A3C : 32'h1234_5678 ^ (offset << 8);
      new_value = target == TARGET_WRITE_SETTING ? (~old_value & 32'hFFFF) : ~old_value;
      address = target == TARGET_WRITE_SETTING ? ADDR_REF_LEVEL : target == TARGET_WRITE_MASK ? WRITTEN_MASK : READ_MASK;
      if (target == TARGET_READ_MASK)
        new_value = old_value;
      write_register(address, old_value);
      wait_reg_clock(2);

      fork
        begin
          reg_access(target != TARGET_READ_MASK, address, new_value, data, acknowledged, 200);
          ack_time = $realtime;
        end
        begin
          wait (reg_req === 1'b1);
          wait_reg_clock(offset);
          #(7.0);
          pulse_reset(kind);
          if (kind != RESET_PORT)
            send_sync_bin();
        end
      join

      if (acknowledged && target == TARGET_READ_MASK && data !== old_value)
        fail($sformatf("read of %03h under reset gave %h, model %h", address, data, old_value));
      if (kind != RESET_PORT && !acknowledged && target != TARGET_READ_MASK && kind == RESET_CORE)
        fail("access not served after rst_n alone");

      // the first access after the reset ends must be its own
      read_register(ADDR_ID, data, FIRST_ACCESS_LIMIT);
      if (data !== ID_VALUE)
        fail($sformatf("first read after the reset gave %h, model ID %h", data, ID_VALUE));
      read_register(address, value);
      // Under rst_n alone a write acknowledged before the release was done before the reset, which clears it
      case (target)
        TARGET_WRITE_SETTING: begin
          bit [31:0] allowed_first;
          bit [31:0] allowed_second;
          if (kind == RESET_PORT) begin
            allowed_first = acknowledged ? new_value : old_value;
            allowed_second = new_value;
          end else if (kind == RESET_BOTH || ack_time < reset_release_time) begin
            allowed_first = REF_LEVEL_RESET;
            allowed_second = REF_LEVEL_RESET;
          end else begin
            allowed_first = new_value;
            allowed_second = new_value;
          end
          if (value !== allowed_first && value !== allowed_second)
            fail($sformatf("REF_LEVEL reads %h after a reset in cycle %0d of a write, model %h or %h",
                           value, offset, allowed_first, allowed_second));
          registers.ref_level = value[15:0];
        end
        TARGET_WRITE_MASK: begin
          if (value !== new_value && (value !== old_value || acknowledged || kind == RESET_CORE))
            fail($sformatf("mask word reads %h after a reset in cycle %0d of a write, model %h%s",
                           value, offset, new_value, acknowledged || kind == RESET_CORE ? "" : " or the old word"));
          registers.mask[WRITTEN_MASK - ADDR_MASK] = value;
        end
        TARGET_READ_MASK:
          if (value !== old_value)
            fail($sformatf("mask word reads %h after a reset, model %h", value, old_value));
      endcase
      wait_input_drained();
    endtask

    // Each reset alone and both together in the middle of traffic
    task automatic reset_in_traffic(reset_kind kind);
      int rows [$];
      bit [31:0] data;
      bit acknowledged;
      int index = random_range(0, COLUMNS - 1);
      bit [31:0] earlier = registers.mask[index];
      phase($sformatf("%s in traffic", kind.name()));
      for (int s = 0; s < 3; s++) begin
        random_walk(rows, COLUMNS, 14);
        send_rows(rows);
      end
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_accepted(accepted_bins + 300);
      request(COMMAND_READOUT);
      wait_clock(random_range(200, 900));

      // a mask write is in flight when the reset falls
      fork
        begin
          mask_write_begins(index, ~earlier);
          reg_access(1, ADDR_MASK + 12'(index), ~earlier, data, acknowledged, MASK_ACCESS_LIMIT);
        end
        begin
          wait (reg_req === 1'b1);
          wait_reg_clock(random_range(0, 5));
          #(3.3);
          pulse_reset(kind);
        end
      join
      read_register(ADDR_ID, data, FIRST_ACCESS_LIMIT);
      if (data !== ID_VALUE)
        fail($sformatf("first read after the reset gave %h, model ID %h", data, ID_VALUE));
      read_register(ADDR_MASK + 12'(index), data, MASK_ACCESS_LIMIT);
      if (data !== ~earlier && (data !== earlier || acknowledged || kind == RESET_CORE))
        fail($sformatf("mask word %0d reads %h after a reset during its write, model %h", index, data, ~earlier));
      registers.mask[index] = data;
      mask_write_ends(index);
      wait_idle();
      ready_mode = READY_HIGH;
    endtask

    // rst_n while readout words wait inside the engine for a slow receiver. A readout
    // changes no count, so the next readout, through a slow receiver again, shows them all.
    task automatic reset_in_held_readout(reset_kind kind);
      int rows [$];
      phase($sformatf("%s in a readout held by bmp_ready", kind.name()));
      for (int s = 0; s < 4; s++) begin
        random_walk(rows, COLUMNS, 12);
        send_rows(rows);
      end
      wait_idle();
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      request(COMMAND_READOUT);
      wait_clock(random_range(400, 4000));
      if (!stream_active)
        fail("testbench: no readout word taken before the reset");
      #(2.3);
      pulse_reset(kind);
      send_sync_bin();
      wait_input_drained();
      readout_and_compare(READY_RANDOM, 30);
    endtask

    task automatic run_resets();
      bit [31:0] words [COLUMNS];
      watchdog_cycles = 200000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      build_level_table();

      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        for (int target = TARGET_WRITE_SETTING; target <= TARGET_READ_MASK; target++)
          for (int offset = 0; offset < 12; offset++)
            reset_in_transfer(reset_kind'(kind), reset_target'(target), offset);

      phase("sweep at the reset DECAY_SHIFT");
      for (int s = 0; s < 3; s++) begin
        int rows [$];
        random_walk(rows, COLUMNS, 10);
        send_rows(rows);
      end
      pixel_hits(depth_row(30), 20);
      pixel_hits(depth_row(31), 33);
      wait_idle();
      if (registers.decay_shift != DECAY_SHIFT_RESET)
        fail("testbench: DECAY_SHIFT not at its reset value");
      request(COMMAND_DECAY);
      wait_idle();
      readout_and_compare();

      phase("resets in traffic");
      foreach (words[k])
        words[k] = k % 3 == 0 ? 32'h4000_1000 : 32'hFFFF_0000;
      write_register(ADDR_REF_LEVEL, REF_LEVEL_RESET);
      load_mask(words);
      write_register(ADDR_CONTROL, 1);

      reset_in_traffic(RESET_PORT);
      readout_and_compare();
      expect_counters();

      reset_in_traffic(RESET_CORE);
      expect_counters();
      clear_bitmap();
      write_register(ADDR_CONTROL, 1);
      reset_in_traffic(RESET_BOTH);
      clear_bitmap();
      write_register(ADDR_CONTROL, 1);
      for (int s = 0; s < 2; s++) begin
        int rows [$];
        random_walk(rows, COLUMNS, 10);
        send_rows(rows);
      end
      wait_idle();
      expect_counters();
      for (int k = 0; k < COLUMNS; k += 37)
        expect_model_register(ADDR_MASK + 12'(k));
      readout_and_compare();

      reset_in_held_readout(RESET_CORE);
      reset_in_held_readout(RESET_BOTH);
      reset_in_held_readout(RESET_CORE);
      expect_counters();

      for (int offset = 0; offset < 9; offset++) begin
        core_reset_in_read(offset, 3.0);
        core_reset_in_read(offset, 13.0);
      end
      for (int position = 0; position < 18; position++) begin
        port_reset_in_write(position, 0);
        port_reset_in_write(position, 1);
      end
      wait_reg_clock(40);
      acknowledge_of_previous();
      expect_counters();
    endtask

    // Register port model, acknowledge during a core reset (design review R6). The master keeps
    // reg_req through rst_n until an acknowledge, from before the reset takes hold or after it.
    task automatic core_reset_in_read(int offset, real delay_ns);
      localparam bit [15:0] SCALE = 16'h0133;
      bit [31:0] data;
      bit acknowledged;
      real ack_time = 0.0;
      real assert_time = 0.0;
      phase($sformatf("rst_n %0.1f ns into cycle %0d of a read", delay_ns, offset));
      write_register(ADDR_ROW_SCALE, SCALE);
      wait_reg_clock(2);
      fork
        reg_access(0, ADDR_ROW_SCALE, 0, data, acknowledged, 200);
        begin
          wait (reg_req === 1'b1);
          wait (ack_seen);
          ack_time = $realtime;
        end
        begin
          wait (reg_req === 1'b1);
          wait_reg_clock(offset);
          #(delay_ns);
          assert_time = $realtime;
          pulse_reset(RESET_CORE);
          send_sync_bin();
          for (int edge_count = 0; edge_count < 2; edge_count++) begin
            next_reg_cycle();
            if (ack_seen)
              fail($sformatf("reg_ack high %0d reg_clk edges after rst_n rose", edge_count + 1));
          end
        end
      join
      // The reset synchronizer lets an acknowledge through for RESET_ACTS_EDGES edges, and it carries the old value
      if (!acknowledged)
        fail("read not served after rst_n alone");
      else if (ack_time < assert_time + RESET_ACTS_EDGES * REG_CLK_PERIOD_NS) begin
        if (data !== SCALE)
          fail($sformatf("ROW_SCALE read acknowledged before rst_n gave %h, model %h", data, SCALE));
      end else if (data !== ROW_SCALE_RESET)
        fail($sformatf("ROW_SCALE read served after rst_n gave %h, model the reset value %h", data, ROW_SCALE_RESET));
      wait_input_drained();
      expect_model_register(ADDR_ROW_SCALE);
    endtask

    // Register port model, held words and a port reset of the minimum length placed at
    // each clk edge of a write, then a new transfer in the first cycle after the release
    task automatic port_reset_in_write(int position, bit read_after);
      localparam bit [15:0] OLD_LEVEL = 16'h5A00;
      localparam bit [15:0] NEW_LEVEL = 16'h3C5A;
      bit [15:0] scale = 16'h0140 + 16'(position);
      bit [15:0] period = 16'h0300 + 16'(position);
      bit [31:0] data;
      bit acknowledged;
      bit followed;
      phase($sformatf("reg_rst_n at clk edge %0d of a write, then a %s", position, read_after ? "read" : "write"));
      write_register(ADDR_REF_LEVEL, OLD_LEVEL);
      write_register(ADDR_DECAY_PERIOD, period);
      wait_reg_clock(2);
      fork
        reg_access(1, ADDR_REF_LEVEL, NEW_LEVEL, data, acknowledged, 200);
        begin
          wait (reg_req === 1'b1);
          #(2.0 + clk_period_ns * position);
          pulse_reset(RESET_PORT);
        end
      join

      // the new transfer starts as soon as reg_ack reads low
      if (read_after) begin
        reg_access(0, ADDR_DECAY_PERIOD, 0, data, followed, FIRST_ACCESS_LIMIT);
        if (followed && data !== period)
          fail($sformatf("read after reg_rst_n gave %h, model DECAY_PERIOD %h", data, period));
      end else begin
        reg_access(1, ADDR_ROW_SCALE, scale, data, followed, FIRST_ACCESS_LIMIT);
        if (followed)
          void'(registers.write(ADDR_ROW_SCALE, scale));
      end
      if (!followed)
        fail("transfer after reg_rst_n given up");
      read_register(ADDR_REF_LEVEL, data);
      if (data !== NEW_LEVEL && (data !== OLD_LEVEL || acknowledged))
        fail($sformatf("REF_LEVEL reads %h after a port reset in its write, model %h%s",
                       data, NEW_LEVEL, acknowledged ? "" : " or the old value"));
      registers.ref_level = data[15:0];
      expect_model_register(ADDR_ROW_SCALE);
      expect_model_register(ADDR_DECAY_PERIOD);
      expect_model_register(ADDR_ID);
    endtask

    // Register port model, acknowledge of the previous transfer. Each request is raised
    // in the first reg_clk cycle after the acknowledge before it reads low.
    task automatic acknowledge_of_previous();
      bit [31:0] data;
      phase("transfers back to back");
      write_register(ADDR_REF_LEVEL, 1);
      write_register(ADDR_ROW_SCALE, 2);
      for (int trial = 0; trial < 8; trial++) begin
        expect_register(ADDR_REF_LEVEL, 1);
        expect_register(ADDR_ROW_SCALE, 2);
        expect_register(ADDR_REF_LEVEL, 1);
        write_register(ADDR_ROW_SCALE, 3 + trial);
        expect_register(ADDR_ROW_SCALE, 3 + trial);
        write_register(ADDR_ROW_SCALE, 2);
      end
      write_register(ADDR_REF_LEVEL, REF_LEVEL_RESET);
      write_register(ADDR_ROW_SCALE, ROW_SCALE_RESET);
      write_register(ADDR_DECAY_PERIOD, 0);
    endtask

    // MEMORY BIST

    task automatic run_bist_case(bit [31:0] inject, bit [31:0] fail_flags);
      write_register(ADDR_BIST_INJECT, inject);
      bist_passing = fail_flags == 0;
      request(COMMAND_BIST);
      wait_bist(fail_flags);
      wait_idle();
      bist_passing = 1;
    endtask

    // RESET IN A BIST RUN
    // The SRAMs keep what the March C- elements wrote before rst_n. An element walks the
    // word addresses up or down, so each SRAM holds solid backgrounds that change at most
    // once along its addresses.

    task automatic check_march_state(string name, bit [63:0] words [$], bit [63:0] ones);
      int changes = 0;
      foreach (words[a]) begin
        if (words[a] !== 0 && words[a] !== ones)
          fail($sformatf("%s address %0d holds %h after rst_n in BIST, not a solid background", name, a, words[a]));
        if (a > 0 && words[a] !== words[a - 1])
          changes++;
      end
      if (verbose)
        foreach (words[a])
          if (a > 0 && words[a] !== words[a - 1])
            $display("%s: change at address %0d to %h", name, a, words[a]);
      if (changes > 1)
        fail($sformatf("%s changes background %0d times along its addresses after rst_n in BIST", name, changes));
    endtask

    // Row r lies in bank r mod NUM_BANKS at word address (r div NUM_BANKS) x 64 + column div 4
    task automatic check_banks_after_bist_reset();
      bit [31:0] ignored;
      bit acknowledged;
      int earlier = readouts_completed;
      longint start = cycle;
      raw_words.delete();
      raw_readout = 1;
      reg_access(1, ADDR_COMMAND, COMMAND_READOUT, ignored, acknowledged);
      if (!acknowledged)
        fail("COMMAND write given up");
      while (readouts_completed == earlier) begin
        next_cycle();
        if (cycle - start > 200000 * DEPTH_SCALE)
          fail("readout did not end");
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        bit [63:0] bank_words [$];
        for (int address = 0; address < BANK_WORDS; address++)
          bank_words.push_back(raw_words[(address / WORDS_PER_ROW * NUM_BANKS + b) * WORDS_PER_ROW + address % WORDS_PER_ROW]);
        check_march_state($sformatf("bank %0d", b), bank_words, {64{1'b1}});
      end
    endtask

    task automatic check_mask_after_bist_reset();
      bit [63:0] words [$];
      bit [31:0] data;
      for (int k = 0; k < COLUMNS; k++) begin
        read_register(ADDR_MASK + 12'(k), data);
        words.push_back(64'(data));
      end
      check_march_state("mask", words, 64'hFFFF_FFFF);
    endtask

    // Cycles from the request of a BIST run to a word pair of a March element, less the few
    // cycles of its start. Each element takes a frame of 4 cycles for every pair of bank
    // words, and a descending one counts its pairs from the top.
    function automatic int bist_cycles(int element, int pair);
      bit descending = element == 3 || element == 4;
      return element * SWEEP_CYCLES + 4 * (descending ? BANK_WORDS / 2 - 1 - pair : pair);
    endfunction

    // Four offsets in consecutive clk cycles from the last release put one reset between
    // any two writes of adjacent cycles, well inside an element that writes
    task automatic reset_in_bist(int offset, int run_cycles);
      longint target;
      bit [31:0] data;
      phase($sformatf("rst_n %0d cycles into BIST, offset %0d", run_cycles, offset));
      request(COMMAND_BIST);
      target = cycle + run_cycles;
      target += ((offset - (target - core_release_cycle)) % 4 + 4) % 4;
      while (cycle < target)
        next_cycle();
      #(3.1);
      pulse_reset(RESET_CORE);
      registers.forget_mask();
      read_register(ADDR_STATUS, data, FIRST_ACCESS_LIMIT);
      if (data !== 0)
        fail($sformatf("STATUS reads %h after rst_n in BIST, model 0", data));
      expect_model_register(ADDR_BIST_STATUS);
      check_banks_after_bist_reset();
      check_mask_after_bist_reset();
    endtask

    task automatic run_bist();
      int rows [$];
      fft_bin batch [$];
      bit [31:0] words [COLUMNS];
      watchdog_cycles = 400000 * DEPTH_SCALE;
      start_engine();
      build_level_table();

      phase("passing BIST from idle");
      random_walk(rows, COLUMNS, 10);
      send_rows(rows);
      wait_idle();
      run_bist_case(0, 0);
      for (int k = 0; k < COLUMNS; k++)
        expect_register(ADDR_MASK + 12'(k), 0);
      readout_and_compare();

      phase("BIST_INJECT");
      foreach (words[k])
        words[k] = {16'h7000, 16'h0100};
      run_bist_case(BIST_INJECT_ENABLE | 0, 32'h1 << 0);
      run_bist_case(BIST_INJECT_ENABLE | 7, 32'h1 << 7);
      run_bist_case(BIST_INJECT_ENABLE | (NUM_BANKS - 1), 32'h1 << (NUM_BANKS - 1));
      run_bist_case(BIST_INJECT_ENABLE | NUM_BANKS, 32'h1 << NUM_BANKS);
      run_bist_case(7, 0);
      expect_model_register(ADDR_BIST_INJECT);
      write_register(ADDR_BIST_INJECT, 0);
      run_bist_case(0, 0);

      phase("review case R8");
      load_mask(words);
      write_register(ADDR_CONTROL, 1);
      random_walk(rows, COLUMNS, 10);
      rows_to_bins(batch, rows);
      send_bins(batch);
      send_bins(batch);
      wait_accepted(accepted_bins + 100);
      request(COMMAND_BIST);
      wait_bist(0);
      wait_idle();
      readout_and_compare();
      expect_counters();

      phase("BIST before readout");
      send_bins(batch[0:149]);
      wait_input_drained();
      wait_clock(quiet_cycles());
      request(COMMAND_BIST | COMMAND_READOUT);
      send_bins(batch[150:COLUMNS - 1]);
      wait_bist(0);
      wait_idle();

      // A mask access waits for the end of the BIST run
      phase("mask write during BIST");
      load_mask(words);
      request(COMMAND_BIST);
      wait_clock(100);
      write_register(ADDR_MASK + 3, 32'h0123_4567, 100000 * DEPTH_SCALE);
      wait_bist(0, 0);
      registers.mask[3] = 32'h0123_4567;
      expect_model_register(ADDR_MASK + 3);
      expect_model_register(ADDR_MASK + 4);
      wait_idle();
      expect_counters();

      phase("rst_n in BIST");
      // The same word pairs at every depth, which lie within the mask's 256 words as well
      for (int trial = 0; trial < 8; trial++)
        reset_in_bist(trial % 4, trial < 4 ? bist_cycles(2, 138) : bist_cycles(4, 129));
      run_bist_case(0, 0);
      send_sync_bin();
      wait_input_drained();
      readout_and_compare();
      for (int k = 0; k < COLUMNS; k += 29)
        expect_model_register(ADDR_MASK + 12'(k));

      requests_during_bist();
      bist_after_last_bin();
      expect_counters();

      // Every bank decodes the select on its own, so each is injected once
      phase("BIST_INJECT on the other banks");
      for (int b = 1; b < NUM_BANKS - 1; b++)
        if (b != 7)
          run_bist_case(BIST_INJECT_ENABLE | b, 32'h1 << b);
      write_register(ADDR_BIST_INJECT, 0);
      expect_model_register(ADDR_BIST_INJECT);
    endtask

    // Bank frame model, readout and decay requested while BIST runs from an idle input
    task automatic requests_during_bist();
      int rows [$];
      int readout_id;
      int decay_id;
      int earlier;
      bit [31:0] status;
      phase("readout and decay requested during BIST");
      random_walk(rows, COLUMNS, 10);
      send_rows(rows);
      wait_idle();
      earlier = readouts_completed;
      request(COMMAND_BIST);
      wait_clock(200);
      command(COMMAND_READOUT | COMMAND_DECAY, 0, 64, readout_id, decay_id);
      history.set_after(readout_id, last_bist_id);
      // A word seen before a STATUS read that still shows BIST came out during the run
      forever begin
        bit words_before = stream_active || readouts_completed != earlier;
        read_register(ADDR_STATUS, status);
        if (status[2] && words_before)
          fail("readout word before BIST ended");
        if (!status[2])
          break;
        if (status[1:0] != 2'b11)
          fail($sformatf("STATUS %h during BIST, readout and decay should be pending", status));
        wait_clock(40);
      end
      wait_bist(0, 0);
      wait_idle();
      if (readouts_completed != earlier + 1)
        fail($sformatf("%0d readouts for one request during BIST", readouts_completed - earlier));
    endtask

    // Bank frame model, BIST requested in the cycle after fft_last with a readout and a
    // decay already due at that boundary. BIST runs first, so the readout shows zeros.
    task automatic bist_after_last_bin();
      int rows [$];
      int readout_id;
      int decay_id;
      longint base;
      int earlier;
      phase("BIST after fft_last with readout and decay due");
      full_range_settings();
      write_register(ADDR_DECAY_SHIFT, 1);
      input_mode = INPUT_FULL;
      base = accepted_bins;
      full_height_rows(rows);
      send_rows(rows);
      wait_accepted(base + 100);
      earlier = readouts_completed;
      command(COMMAND_READOUT | COMMAND_DECAY, 0, 64, readout_id, decay_id);

      // Bin 100 is beyond the drawing lag, so the work cannot start before this spectrum ends
      history.set_first(readout_id, history.accepted() + 1);
      history.set_first(decay_id, history.accepted() + 1);
      wait_accepted(base + COLUMNS);
      request(COMMAND_BIST);
      history.set_after(readout_id, last_bist_id);
      random_walk(rows, COLUMNS, 10);
      send_rows(rows);
      wait_bist(0);
      wait_idle();
      if (readouts_completed != earlier + 1)
        fail($sformatf("%0d readouts for one request before BIST", readouts_completed - earlier));
      write_register(ADDR_DECAY_SHIFT, DECAY_SHIFT_RESET);
      readout_and_compare();
    endtask

    // REGISTER MAP

    task automatic run_registers();
      bit [11:0] unlisted [$] = '{12'h00E, 12'h00F, 12'h010, 12'h0FF, 12'h200, 12'h201, 12'h2FF,
                                  12'h300, 12'h401, 12'h555, 12'h801, 12'h904, 12'hAAA, 12'hFFF};
      bit [11:0] listed [$] = '{ADDR_ID, ADDR_CONTROL, ADDR_COMMAND, ADDR_STATUS, ADDR_REF_LEVEL,
                                ADDR_ROW_SCALE, ADDR_DECAY_SHIFT, ADDR_DECAY_PERIOD, ADDR_SPECTRUM_COUNT,
                                ADDR_TRIGGER_COUNT, ADDR_FRAMING_ERRORS, ADDR_LAST_TRIGGER,
                                ADDR_BIST_STATUS, ADDR_BIST_INJECT};
      bit [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
      bit [31:0] words [COLUMNS];
      bit [31:0] data;
      int rows [$];
      fft_bin batch [$];
      watchdog_cycles = 120000 * DEPTH_SCALE;
      release_resets();

      phase("reset values");
      read_register(ADDR_ID, data, FIRST_ACCESS_LIMIT);
      if (data !== ID_VALUE)
        fail($sformatf("ID reads %h, model %h", data, ID_VALUE));
      foreach (listed[n])
        expect_model_register(listed[n]);

      phase("read and write behaviour");
      foreach (patterns[p])
        foreach (listed[n])
          if (listed[n] != ADDR_COMMAND) begin
            write_register(listed[n], patterns[p]);
            expect_model_register(listed[n]);
          end
      foreach (listed[n])
        if (registers.writable_bits(listed[n]) != 0 && listed[n] != ADDR_COMMAND)
          write_register(listed[n], registers.read(listed[n], 0) & 0);
      write_register(ADDR_REF_LEVEL, REF_LEVEL_RESET);
      write_register(ADDR_ROW_SCALE, ROW_SCALE_RESET);
      write_register(ADDR_DECAY_SHIFT, DECAY_SHIFT_RESET);
      request(0);
      expect_model_register(ADDR_COMMAND);
      expect_model_register(ADDR_STATUS);

      phase("whole mask");
      send_sync_bin();
      wait_input_drained();
      build_level_table();
      random_walk(rows, COLUMNS, 9, depth_row(10), depth_row(80));
      rows_to_bins(batch, rows);
      foreach (words[k])
        words[k] = mask_around(level_of(batch[k]), k % 7);
      load_mask(words);
      for (int k = 0; k < COLUMNS; k++)
        expect_model_register(ADDR_MASK + 12'(k));
      expect_model_register(ADDR_STATUS);

      phase("unlisted addresses");
      foreach (unlisted[n]) begin
        expect_register(unlisted[n], 0);
        write_register(unlisted[n], 32'hFFFF_FFFF);
        expect_register(unlisted[n], 0);
      end
      foreach (listed[n])
        expect_model_register(listed[n]);
      foreach (unlisted[n])
        expect_model_register(ADDR_MASK + 12'(unlisted[n][7:0]));

      phase("mask write racing bins");
      write_register(ADDR_CONTROL, 1);
      for (int trial = 0; trial < 12; trial++) begin
        int target = 8 + 2 * trial;
        bit [31:0] tight = mask_around(level_of(batch[target]), 0);
        bit [31:0] failing = trial % 2 ? {16'(level_of(batch[target]) - 1), 16'h0000} : {16'hFFFF, 16'(level_of(batch[target]) + 1)};
        batch[0].idle_before = trial;
        if (trial % 3 == 2)
          write_register(ADDR_MASK + 12'(target), failing);
        fork
          send_bins(batch);
          begin
            wait_clock(2);
            write_register(ADDR_MASK + 12'(target), trial % 3 == 2 ? tight : failing, MASK_ACCESS_LIMIT);
            expect_model_register(ADDR_MASK + 12'(target + 1));
          end
        join
        wait_idle();
        write_register(ADDR_MASK + 12'(target), words[target]);
      end
      batch[0].idle_before = 0;

      phase("counters and clear");
      batch[30] = bin_at_row(row_of_bin(batch[30]) + 4);
      send_bins(batch);
      send_bins(batch[0:40]);
      wait_idle();
      expect_counters();
      expect_model_register(ADDR_STATUS);
      request(COMMAND_CLEAR);
      expect_counters();

      phase("rst_n restores registers");
      write_register(ADDR_ROW_SCALE, 16'h0233);
      write_register(ADDR_DECAY_PERIOD, 16'h0005);
      write_register(ADDR_BIST_INJECT, 32'h103);
      rst_n = 0;
      #(RESET_LOW_NS);
      rst_n = 1;
      foreach (listed[n])
        expect_model_register(listed[n]);
      for (int k = 0; k < COLUMNS; k += 17)
        expect_model_register(ADDR_MASK + 12'(k));

      phase("reg_req held after reg_ack");
      release_hold_max = 12;
      for (int n = 0; n < 16; n++) begin
        bit [11:0] address = n % 2 ? ADDR_ROW_SCALE : ADDR_DECAY_PERIOD;
        write_register(address, random_word());
        expect_model_register(address);
        expect_model_register(ADDR_ID);
      end
      request(0);
      write_register(ADDR_ROW_SCALE, ROW_SCALE_RESET);
      write_register(ADDR_DECAY_PERIOD, 0);
      release_hold_max = 0;
      expect_model_register(ADDR_STATUS);
    endtask

    // ARITHMETIC

    function automatic void corner_bins(ref fft_bin batch[$]);
      int values [$] = '{0, 1, -1, 2, -2, 3, 131071, -131072, -131071, 131070, 65536, -65536, 46341, -46341};
      batch.delete();
      foreach (values[a])
        foreach (values[b])
          if (batch.size() < 160)
            batch.push_back(make_bin(values[a], values[b]));
      for (int n = 0; n < 17; n++) begin
        batch.push_back(make_bin(1 << n, 0));
        batch.push_back(make_bin((1 << n) - 1, (1 << n) - 1));
        batch.push_back(make_bin(-(1 << n), 1 << (16 - n)));
      end
      while (batch.size() < COLUMNS)
        batch.push_back(make_bin(int'(random_word() % 262144) - 131072, int'(random_word() % 262144) - 131072));
      batch[COLUMNS - 1].last = 1;
    endfunction

    task automatic run_arithmetic();
      bit [15:0] settings [$] = '{16'h6C00, 16'h0100, 16'h6400, 16'h0180, 16'hFFFF, 16'h0040,
                                  16'h0000, 16'h0100, 16'h7000, 16'hFFFF, 16'h3000, 16'h0000,
                                  16'h8000, 16'h0001, 16'h5A00, 16'h0355};
      fft_bin batch [$];
      fft_bin shuffled [$];
      bit [31:0] words [COLUMNS];
      int probes [$] = '{0, 1, 6, 13, 100, 159, 160, 200, 255};
      watchdog_cycles = 150000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      corner_bins(batch);

      phase("settings per spectrum");
      input_mode = INPUT_RANDOM;
      input_gap_percent = 30;
      for (int s = 0; s < settings.size(); s += 2) begin
        write_register(ADDR_REF_LEVEL, settings[s]);
        write_register(ADDR_ROW_SCALE, settings[s + 1]);
        send_bins(batch);
        wait_accepted(accepted_bins + 60);
        write_register(ADDR_REF_LEVEL, settings[(s + 2) % settings.size()]);
        shuffled = batch;
        shuffled.shuffle();
        foreach (shuffled[k])
          shuffled[k].last = k == COLUMNS - 1;
        wait_input_drained();
        send_bins(shuffled);
        wait_input_drained();
        if (s % 6 == 4) begin
          wait_idle();
          readout_and_compare();
        end
      end
      wait_idle();
      readout_and_compare();
      input_mode = INPUT_FULL;

      phase("mask limits");
      write_register(ADDR_REF_LEVEL, REF_LEVEL_RESET);
      write_register(ADDR_ROW_SCALE, ROW_SCALE_RESET);
      foreach (words[k])
        words[k] = mask_around(level_of(batch[k]), 0);
      load_mask(words);
      write_register(ADDR_CONTROL, 1);
      send_bins(batch);
      foreach (probes[n]) begin
        int k = probes[n];
        int unsigned level = level_of(batch[k]);
        wait_idle();
        if (level > 0) begin
          write_register(ADDR_MASK + 12'(k), {16'(level), 16'(level + 1)});
          send_bins(batch);
          wait_idle();
        end
        if (level < 65535) begin
          write_register(ADDR_MASK + 12'(k), {16'(level - 1), 16'(level)});
          send_bins(batch);
          wait_idle();
        end
        write_register(ADDR_MASK + 12'(k), {16'(level + 1), 16'(level - 1)});
        send_bins(batch);
        wait_idle();
        write_register(ADDR_MASK + 12'(k), words[k]);
      end
      wait_idle();
      expect_counters();
      readout_and_compare();
    endtask

    // MEETING CASES
    // A sweep requested while a periodic one is due or pending, and a DECAY_PERIOD write
    // or a clear cut by each reset in every reg_clk cycle of its transfer

    localparam int SHORT_BINS = 24;            // a spectrum ended early by fft_last

    task automatic draw_short(int count);
      int rows [$];
      repeat (count) begin
        random_walk(rows, SHORT_BINS, 6);
        send_rows(rows);
      end
      wait_idle();
    endtask

    // Spectra of the same rows, so that counts of three and more tell one sweep from two
    task automatic draw_repeated(int count);
      int rows [$];
      random_walk(rows, COLUMNS, 6);
      repeat (count)
        send_rows(rows);
      wait_idle();
    endtask

    // The spectrum that completes a period of 2 is open when COMMAND.decay is performed
    task automatic periodic_due_on_requested();
      int rows [$];
      int readout_id;
      int decay_id;
      phase("periodic sweep due on a pending requested one");
      write_register(ADDR_DECAY_PERIOD, 0);
      draw_repeated(3);
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(1);
      send_partial(rows, 100);
      command(COMMAND_DECAY, 0, 64, readout_id, decay_id);
      history.set_first(decay_id, history.accepted() + 1);
      expect_register(ADDR_STATUS, COMMAND_DECAY | STATUS_SYNCED);
      send_rest(rows, 100);
      wait_idle();
      readout_and_compare();
      expect_counters();
    endtask

    // A readout held by bmp_ready keeps the periodic sweep of the same boundary pending
    // while COMMAND.decay is performed
    task automatic requested_on_pending_periodic();
      int readout_id;
      int decay_id;
      int ignored;
      int boundary;
      longint base;
      phase("requested sweep on a pending periodic one");
      write_register(ADDR_DECAY_PERIOD, 0);
      draw_repeated(3);
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(1);
      ready_mode = READY_LOW;
      base = accepted_bins;
      send_spectra(2);
      wait_accepted(base + 100);
      boundary = history.accepted() + 1;
      command(COMMAND_READOUT, 0, 64, readout_id, ignored);
      history.set_first(readout_id, boundary);
      while (!bmp_valid_seen)
        next_cycle();
      command(COMMAND_DECAY, 0, 64, ignored, decay_id);
      history.set_window(decay_id, boundary, boundary);
      history.set_pending_by(decay_id, boundary);
      expect_register(ADDR_STATUS, COMMAND_DECAY | COMMAND_READOUT | STATUS_SYNCED);
      ready_mode = READY_HIGH;
      wait_idle();
      readout_and_compare();
      expect_counters();
    endtask

    // A period of 2 with one spectrum drawn, and a requested sweep held pending by an
    // open spectrum. The transfer is a write of DECAY_PERIOD = 1 or a clear, and the reset
    // falls 7 ns after the given reg_clk edge of it. The first access after the reset
    // reads what the transfer changes, and two more spectra show the period in a readout.
    task automatic transfer_cut_by_reset(reset_kind kind, bit clear, int offset);
      int rows [$];
      int readout_id;
      int decay_id;
      int drawn;
      int restart_id;
      bit [11:0] address = clear ? ADDR_COMMAND : ADDR_DECAY_PERIOD;
      bit [11:0] shows = clear ? ADDR_SPECTRUM_COUNT : ADDR_DECAY_PERIOD;
      bit [31:0] value = clear ? COMMAND_CLEAR : 1;
      string transfer = "DECAY_PERIOD write";
      bit [31:0] data;
      bit [31:0] earlier;
      bit acknowledged;
      bit kept;
      real ack_time = 0.0;
      if (clear)
        transfer = "clear";
      phase($sformatf("%s in reg_clk cycle %0d of a %s", kind.name(), offset, transfer));

      write_register(ADDR_DECAY_SHIFT, 1);
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_short(1);
      random_walk(rows, SHORT_BINS, 6);
      send_rows(rows[0:SHORT_BINS / 2 - 1], 0);
      wait_input_drained();
      wait_clock(quiet_cycles());
      command(COMMAND_DECAY, 0, 64, readout_id, decay_id);
      history.set_first(decay_id, history.accepted() + 1);
      drawn = history.accepted();
      earlier = registers.spectrum_count;
      wait_reg_clock(2);

      fork
        begin
          reg_access(1, address, value, data, acknowledged, 200);
          ack_time = $realtime;
        end
        begin
          wait (reg_req === 1'b1);
          wait_reg_clock(offset);
          #(7.0);
          pulse_reset(kind);
        end
      join

      // the first access that the master may make after the reset
      read_register(shows, data, FIRST_ACCESS_LIMIT);
      case (kind)
        // The core keeps the pending sweep. A write that reached it is performed in full.
        RESET_PORT: begin
          kept = clear ? data == 0 : data == 1;
          if (clear ? data != 0 && data != earlier : data != 1 && data != 2)
            fail($sformatf("register %03h reads %0d after reg_rst_n in the %s", shows, data, transfer));
          if (acknowledged && !kept)
            fail("acknowledged transfer not performed");
          if (kept) begin
            void'(registers.write(address, value));
            restart_id = history.restart(!clear, 1, drawn);
            history.set_last(restart_id, drawn);
          end
          expect_register(ADDR_STATUS, COMMAND_DECAY | STATUS_SYNCED);
        end
        // Nothing is pending after rst_n. An access acknowledged before the reset was
        // performed before it, and any other is served after it.
        RESET_CORE: begin
          if (!acknowledged)
            fail("transfer not served after rst_n alone");
          kept = ack_time >= reset_release_time;
          if (data !== (kept && !clear ? 1 : 0))
            fail($sformatf("register %03h reads %0d after rst_n in the %s, %s", shows, data, transfer,
                           kept ? "served after the reset" : "acknowledged before it"));
          if (kept) begin
            void'(registers.write(address, value));
            restart_id = history.restart(!clear, 1, history.accepted());
            history.set_last(restart_id, history.accepted());
          end
          expect_register(ADDR_STATUS, 0);
        end
        RESET_BOTH: begin
          kept = 0;
          if (data !== 0)
            fail($sformatf("register %03h reads %0d after both resets in the %s", shows, data, transfer));
          expect_register(ADDR_STATUS, 0);
        end
      endcase
      if (verbose)
        $display("cycle %0d: %s, acknowledged %0d, kept %0d", cycle, phase_name, acknowledged, kept);
      expect_model_register(clear ? ADDR_DECAY_PERIOD : ADDR_SPECTRUM_COUNT);

      // the open spectrum ends, or after rst_n a new one is drawn
      if (kind == RESET_PORT) begin
        send_rows(rows[SHORT_BINS / 2:SHORT_BINS - 1]);
      end else begin
        send_sync_bin();
        random_walk(rows, SHORT_BINS, 6);
        send_rows(rows);
      end
      random_walk(rows, SHORT_BINS, 6);
      send_rows(rows);
      wait_all_drawn();
      readout_and_compare();
      expect_counters();
    endtask

    task automatic run_meeting();
      watchdog_cycles = 700000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      build_level_table();
      write_register(ADDR_DECAY_SHIFT, 1);
      periodic_due_on_requested();
      requested_on_pending_periodic();
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        for (int clear = 0; clear < 2; clear++)
          for (int offset = 0; offset < 8; offset++)
            transfer_cut_by_reset(reset_kind'(kind), clear, offset);
      write_register(ADDR_DECAY_PERIOD, 0);
      expect_counters();
    endtask

    // CLEAR AND THE PERIODIC DECAY
    // Spectra of random rows keep every sweep visible in the readout, since a sweep
    // lowers the pixels of the spectra before it and of no spectrum after it

    task automatic send_spectra(int count);
      int rows [$];
      repeat (count) begin
        random_walk(rows, COLUMNS, 6);
        send_rows(rows);
      end
    endtask

    task automatic draw_spectra(int count);
      send_spectra(count);
      wait_idle();
    endtask

    // The model counts spectra at acceptance and applies the clear after its transfer.
    // Spectra accepted after the acknowledge count after the clear, and those in its
    // window may, in SPECTRUM_COUNT and FRAMING_ERRORS alike.
    //
    // SPECTRUM_COUNT then places the restart of the period count. A spectrum that it
    // does not count after the clear never counts toward the new period, and one that it
    // counts does, unless the clear met it. The clear meets the spectra drawn in the cycle
    // of the access or the next, at most two, which count toward the running period or none.
    task automatic expect_count_after_clear(bit all_after = 0);
      int low = clear_end - clear_last;
      int high = clear_end - clear_first;
      int errors_low = framing_errors_total - errors_upto[clear_last];
      int errors_high = framing_errors_total - errors_upto[clear_first];
      int drawn_before;
      bit [31:0] count;
      bit [31:0] errors;
      read_register(ADDR_SPECTRUM_COUNT, count);
      if (all_after)
        low = high;
      if (count < registers.spectrum_count + low || count > registers.spectrum_count + high)
        fail($sformatf("SPECTRUM_COUNT reads %0d after a clear that met spectra, model %0d to %0d",
                       count, registers.spectrum_count + low, registers.spectrum_count + high));
      registers.spectrum_count = count;
      drawn_before = history.accepted() - int'(count);
      if (!history.restart_within(clear_restart_id, 2 * drawn_before - 1, 2 * drawn_before + 4))
        fail($sformatf("period count restarted away from the clear, which met spectrum %0d: %s",
                       drawn_before, history.last_error));
      if (verbose) begin
        int lowest;
        int highest;
        history.restart_range(clear_restart_id, lowest, highest);
        $display("cycle %0d: %0d spectra drawn before the clear, restart at places %0d to %0d", cycle,
                 drawn_before, lowest, highest);
      end
      read_register(ADDR_FRAMING_ERRORS, errors);
      if (errors < errors_low || errors > errors_high)
        fail($sformatf("FRAMING_ERRORS reads %0d after a clear that met spectra, model %0d to %0d",
                       errors, errors_low, errors_high));
      registers.framing_errors = errors[15:0];
    endtask

    // rst_n falls in a cycle of the clear's transfer, or before its request with a negative offset
    task automatic clear_in_core_reset(int offset);
      phase($sformatf("clear with rst_n at reg_clk cycle %0d of its transfer", offset));
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(1);
      fork
        begin
          if (offset < 0)
            wait (rst_n === 1'b0);
          request(COMMAND_CLEAR);
        end
        begin
          if (offset >= 0) begin
            wait (reg_req === 1'b1);
            wait_reg_clock(offset);
          end
          #(7.0);
          pulse_reset(RESET_CORE);
          send_sync_bin();
        end
      join
      wait_input_drained();
      expect_counters();
      expect_model_register(ADDR_DECAY_PERIOD);
    endtask

    task automatic run_clear_period();
      int rows [$];
      int readout_id;
      int decay_id;
      longint base;
      watchdog_cycles = 250000 * DEPTH_SCALE;
      start_engine();
      expect_register(ADDR_ID, BANK_ROWS == 16 ? 32'h4445_4D02 : 32'h4445_0D02);
      clear_bitmap();
      build_level_table();
      write_register(ADDR_DECAY_SHIFT, 1);

      phase("clear before the period");
      write_register(ADDR_DECAY_PERIOD, 3);
      request(COMMAND_CLEAR);
      draw_spectra(4);
      readout_and_compare();
      expect_counters();

      for (int drawn = 1; drawn < 3; drawn++) begin
        phase($sformatf("clear after %0d of 3 spectra", drawn));
        write_register(ADDR_DECAY_PERIOD, 3);
        draw_spectra(drawn);
        request(COMMAND_CLEAR);
        draw_spectra(3);
        readout_and_compare();
        expect_counters();
      end

      // The spectrum that would complete the period is open, so the requested sweep waits for its end
      phase("clear with a requested sweep pending");
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(1);
      send_partial(rows, 100);
      command(COMMAND_DECAY, 0, 64, readout_id, decay_id);
      history.set_first(decay_id, history.accepted() + 1);
      expect_register(ADDR_STATUS, COMMAND_DECAY | STATUS_SYNCED);
      request(COMMAND_CLEAR);
      expect_register(ADDR_STATUS, COMMAND_DECAY | STATUS_SYNCED);
      send_rest(rows, 100);
      draw_spectra(1);
      readout_and_compare();

      // A readout requested in the spectrum that completes the period runs first, and
      // holds the periodic sweep pending while bmp_ready is low
      phase("clear with a periodic sweep pending");
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(1);
      ready_mode = READY_LOW;
      base = accepted_bins;
      send_spectra(2);
      wait_accepted(base + 100);
      command(COMMAND_READOUT, 0, 64, readout_id, decay_id);
      history.set_first(readout_id, history.accepted() + 1);
      while (!bmp_valid_seen)
        next_cycle();
      expect_register(ADDR_STATUS, COMMAND_DECAY | COMMAND_READOUT | STATUS_SYNCED);
      request(COMMAND_CLEAR);
      expect_register(ADDR_STATUS, COMMAND_DECAY | COMMAND_READOUT | STATUS_SYNCED);
      ready_mode = READY_HIGH;
      wait_idle();
      draw_spectra(1);
      readout_and_compare();
      expect_counters();

      phase("clear and DECAY_PERIOD write back to back");
      write_register(ADDR_DECAY_PERIOD, 3);
      draw_spectra(2);
      request(COMMAND_CLEAR);
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(3);
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(1);
      request(COMMAND_CLEAR);
      draw_spectra(2);
      readout_and_compare();

      // Short spectra go on drawing while the two accesses cross, so each restart has a window
      for (int order = 0; order < 2; order++) begin
        phase(order == 0 ? "clear, then DECAY_PERIOD write, in traffic" : "DECAY_PERIOD write, then clear, in traffic");
        write_register(ADDR_DECAY_PERIOD, 3);
        base = accepted_bins;
        for (int s = 0; s < 16; s++) begin
          random_walk(rows, 20, 6);
          send_rows(rows);
        end
        wait_accepted(base + 50 + 30 * order);
        if (order == 1)
          write_register(ADDR_DECAY_PERIOD, 2);
        request(COMMAND_CLEAR);
        if (order == 0)
          write_register(ADDR_DECAY_PERIOD, 2);
        wait_idle();
        readout_and_compare();
        expect_count_after_clear();
        expect_counters();
      end

      phase("DECAY_PERIOD = 1 with a clear in traffic");
      write_register(ADDR_DECAY_PERIOD, 1);
      base = accepted_bins;
      send_spectra(4);
      wait_accepted(base + 2 * COLUMNS + 100);
      request(COMMAND_CLEAR);
      wait_idle();
      readout_and_compare();
      expect_count_after_clear();
      expect_counters();

      // rst_n clears DECAY_PERIOD, so no sweep runs until it is written again
      for (int offset = -1; offset < 6; offset++)
        clear_in_core_reset(offset);
      phase("period counted from the write after rst_n");
      write_register(ADDR_DECAY_SHIFT, 1);
      draw_spectra(2);
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(3);
      readout_and_compare();
      write_register(ADDR_DECAY_PERIOD, 0);
      expect_counters();

      // The sweep requested with the clear runs before the next spectrum, and the
      // spectrum drawn before the clear no longer counts toward the period
      phase("decay and clear in the same COMMAND write");
      write_register(ADDR_DECAY_PERIOD, 2);
      draw_spectra(1);
      command(COMMAND_DECAY | COMMAND_CLEAR, 0, 64, readout_id, decay_id);
      expect_register(ADDR_SPECTRUM_COUNT, 0);
      draw_spectra(2);
      readout_and_compare();
      write_register(ADDR_DECAY_PERIOD, 0);
      expect_counters();
    endtask

    // The last bin of the spectrum that completes a period is offered a chosen number of
    // cycles after the clear's request, so that it is drawn before the access, in it, in
    // the next cycle or later. With a period of 2, the spectrum drawn after it tells the
    // three outcomes apart.
    localparam int RACE_LEAD = 32;

    typedef enum {MET_RUNNING, MET_NONE, MET_NEW, MET_UNRESOLVED} meeting_outcome;

    task automatic clear_meets_spectrum(int period, int offset, ref int outcomes[4]);
      int rows [$];
      int spectra_before;
      int restart_id;
      int place;
      meeting_outcome outcome;
      phase($sformatf("clear as a period of %0d ends, last bin offered %0d cycles after the request", period, offset));
      write_register(ADDR_DECAY_PERIOD, period);
      if (period > 1)
        draw_spectra(period - 1);
      random_walk(rows, COLUMNS, 6);
      send_rows(rows[0:COLUMNS - 2], 0);
      wait_input_drained();
      // The banks take passes in two cycles of each four, and reg_clk is 2.4 clk cycles
      // long, so a random start moves the access against both
      wait_clock(quiet_cycles() + random_range(0, 11));
      spectra_before = history.accepted();
      fork
        begin
          wait_clock(RACE_LEAD);
          request(COMMAND_CLEAR);
        end
        begin
          wait_clock(RACE_LEAD + offset);
          send_rows(rows[COLUMNS - 1:COLUMNS - 1]);
        end
      join
      restart_id = last_restart_id;
      wait_idle();
      if (period > 1)
        draw_spectra(1);
      readout_and_compare();

      // With a period of 1 the spectrum completes a period toward either
      place = history.restart_place(restart_id);
      if (place == 2 * spectra_before + 1)
        outcome = MET_NONE;
      else if (place == 2 * spectra_before && period > 1)
        outcome = MET_NEW;
      else if (place == 2 * spectra_before + 2 || (place == 2 * spectra_before && period == 1))
        outcome = MET_RUNNING;
      else
        outcome = MET_UNRESOLVED;
      outcomes[outcome]++;
      if (verbose)
        $display("cycle %0d: restart window %0d to %0d, meeting spectrum %0d, %s", cycle,
                 last_restart_first, last_restart_last, spectra_before + 1, outcome.name());
      expect_count_after_clear(outcome == MET_NEW);
    endtask

    // One-bin spectra are drawn two in every four cycles while a clear crosses, so that
    // SPECTRUM_COUNT places the access among them. Each draws its own row of column 0,
    // so the readout shows after which of them the periodic sweep ran. The clear comes
    // before the running period of 20 ends, and the new period ends once inside the run.
    task automatic clear_among_short_spectra(int lead);
      localparam int SPECTRA = 40;
      localparam int PERIOD = 20;
      fft_bin made;
      int rows [$];
      phase($sformatf("clear among one-bin spectra, %0d cycles after the first is offered", lead));
      clear_bitmap();
      write_register(ADDR_DECAY_SHIFT, 1);
      write_register(ADDR_DECAY_PERIOD, PERIOD);
      for (int row = depth_row(8); row < ROWS && rows.size() < SPECTRA; row++)
        if (level_amplitude[row] >= 0)
          rows.push_back(row);
      if (rows.size() < SPECTRA)
        fail("testbench: too few reachable rows for one-bin spectra");
      for (int n = SPECTRA - 1; n > 0; n--) begin
        int other = random_range(0, n);
        int row = rows[n];
        rows[n] = rows[other];
        rows[other] = row;
      end
      fork
        begin
          wait_clock(lead);
          request(COMMAND_CLEAR);
        end
        foreach (rows[n]) begin
          made = bin_at_row(rows[n]);
          made.last = 1;
          bin_queue.push_back(made);
        end
      join
      wait_all_drawn();
      readout_and_compare();
      expect_count_after_clear();
      expect_counters();
    endtask

    task automatic run_clear_race();
      watchdog_cycles = 800000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      build_level_table();
      write_register(ADDR_DECAY_SHIFT, 1);
      for (int period = 2; period > 0; period--) begin
        int outcomes [4] = '{0, 0, 0, 0};
        clear_meets_spectrum(period, -30, outcomes);
        for (int pass = 0; pass < 2; pass++)
          for (int offset = -12; offset <= -2; offset++)
            clear_meets_spectrum(period, offset, outcomes);
        clear_meets_spectrum(period, 12, outcomes);
        $display("%s: period %0d, spectra that met the clear: %0d toward the running period, %0d toward none, %0d toward the new period, %0d unresolved",
                 test_name, period, outcomes[MET_RUNNING], outcomes[MET_NONE], outcomes[MET_NEW], outcomes[MET_UNRESOLVED]);
      end
      write_register(ADDR_DECAY_PERIOD, 0);
      expect_counters();

      for (int lead = 8; lead <= 32; lead += 6)
        clear_among_short_spectra(lead + random_range(0, 3));
      write_register(ADDR_DECAY_PERIOD, 0);
      expect_counters();
    endtask

    // PEAK
    // A fill leaves a count in every word, then noise draws one whole pass of NUM_BANKS
    // rows per bin, with the periodic sweep over the filled bitmap and a readout after it

    localparam int PEAK_BEFORE_SWEEP = 3;     // noise spectra drawn before the first sweep
    localparam int PEAK_SPECTRA = 5;
    localparam int PEAK_PAIR_LIMIT = 64;
    localparam int PEAK_PAIRS_PER_ROW = 8;

    int peak_pairs [ROWS][PEAK_PAIRS_PER_ROW];   // {I, Q} of small bins on each row, 8 bits each
    int peak_pair_count [ROWS];
    bit peak_usable [ROWS];
    real peak_noise_start_ns = 0;
    real peak_noise_end_ns = 0;
    real peak_sweep_after_ns = 0;
    real peak_sweep_before_ns = 0;

    // A random phase at the middle of the row's level. Near the floor a few units of I
    // and Q decide the row, so truncation moves it, and a small pair is taken instead.
    function automatic bit peak_bin(int row, output fft_bin made);
      real level_db = real'(registers.ref_level) / 256.0 - (real'(row) + 0.5) * 256.0 / real'(registers.row_scale);
      real amplitude = 10.0 ** (level_db / 20.0);
      for (int attempt = 0; attempt < 8; attempt++) begin
        real angle = real'(random_range(0, 62831)) / 10000.0;
        made = make_bin($rtoi(amplitude * $cos(angle)), $rtoi(amplitude * $sin(angle)));
        if (row_of_bin(made) == row)
          return 1;
      end
      if (peak_pair_count[row] > 0) begin
        int pair = peak_pairs[row][random_range(0, peak_pair_count[row] - 1)];
        int i = pair >> 8;
        int q = pair & 255;
        if (chance(50)) begin
          i = pair & 255;
          q = pair >> 8;
        end
        made = make_bin(chance(50) ? -i : i, chance(50) ? -q : q);
        return 1;
      end
      return 0;
    endfunction

    // Some rows near the floor hold no bin at all, and the noise avoids them
    function automatic void build_peak_table();
      foreach (peak_pair_count[row])
        peak_pair_count[row] = 0;
      for (int i = 0; i < PEAK_PAIR_LIMIT; i++)
        for (int q = 0; q <= i; q++) begin
          int pair_row;
          pair_row = row_of_bin(make_bin(i, q));
          if (peak_pair_count[pair_row] < PEAK_PAIRS_PER_ROW) begin
            peak_pairs[pair_row][peak_pair_count[pair_row]] = (i << 8) | q;
            peak_pair_count[pair_row]++;
          end
        end
      for (int row = 0; row < ROWS; row++) begin
        fft_bin made;
        peak_usable[row] = peak_bin(row, made);
      end
    endfunction

    // Each bin steps NUM_BANKS - 1 rows, up or down at random where both stay in the bitmap
    function automatic void peak_noise_spectrum(ref fft_bin batch[$]);
      int row;
      batch.delete();
      do
        row = random_range(0, ROWS - 1);
      while (!peak_usable[row]);
      for (int k = 0; k < COLUMNS; k++) begin
        fft_bin made;
        if (k > 0) begin
          int up = row - (NUM_BANKS - 1);
          int down = row + (NUM_BANKS - 1);
          bit up_usable = up >= 0 && peak_usable[up];
          bit down_usable = down < ROWS && peak_usable[down];
          if (up_usable && down_usable)
            row = chance(50) ? up : down;
          else if (up_usable)
            row = up;
          else if (down_usable)
            row = down;
          else
            fail($sformatf("testbench: no whole pass from row %0d", row));
        end
        if (!peak_bin(row, made))
          fail($sformatf("testbench: no bin on row %0d", row));
        made.last = k == COLUMNS - 1;
        batch.push_back(made);
      end
    endfunction

    function automatic void expect_segments(fft_bin batch[$], int span);
      for (int k = 1; k < batch.size(); k++) begin
        int previous = row_of_bin(batch[k - 1]);
        int row = row_of_bin(batch[k]);
        int rows = (row > previous ? row - previous : previous - row) + 1;
        if (rows != span)
          fail($sformatf("testbench: bin %0d spans rows %0d to %0d, not %0d rows", k, previous, row, span));
      end
    endfunction

    // Counts the words of the next readout at the port, each of which must hold a count
    task automatic expect_no_empty_word();
      int words = 0;
      while (words < READOUT_WORDS) begin
        next_cycle();
        if (bmp_valid_seen && bmp_ready) begin
          if (bmp_data_seen == 0)
            fail($sformatf("fill readout word %0d (row %0d, columns %0d to %0d) holds no count", words,
                           words / WORDS_PER_ROW, (words % WORDS_PER_ROW) * 4, (words % WORDS_PER_ROW) * 4 + 3));
          words++;
        end
      end
    endtask

    // The sweep starts after the last bin before it is accepted. It stops the drawing, so the
    // input stalls once the row FIFO is full, and the first bin taken after the stall needs a
    // row drawn after the sweep. The stall is the longest gap in the first bins of the next
    // spectrum, and a FIFO of the bench's largest depth shortens it by at most that many cycles.
    task automatic watch_peak_input(longint base);
      longint last_before = base + PEAK_BEFORE_SWEEP * COLUMNS;
      longint seen = base;
      real previous = 0;
      real longest = 0;
      while (seen < last_before + DRAWING_LAG_BINS) begin
        next_cycle();
        if (accepted_bins != seen) begin
          real now = $realtime - SAMPLE_DELAY_NS;
          seen = accepted_bins;
          if (seen == base + 1)
            peak_noise_start_ns = now;
          if (seen == last_before)
            peak_sweep_after_ns = now;
          if (seen > last_before && now - previous > longest) begin
            longest = now - previous;
            peak_noise_end_ns = previous;
            peak_sweep_before_ns = now;
          end
          previous = now;
        end
      end
      if (longest < (SWEEP_CYCLES - DRAWING_LAG_BINS) * clk_period_ns)
        fail($sformatf("the longest input stall near the sweep is %0.1f ns", longest));
    endtask

    task automatic run_peak();
      int rows [$];
      fft_bin batch [$];
      bit [31:0] words [COLUMNS];
      longint base;
      int earlier;
      watchdog_cycles = 60000 * DEPTH_SCALE;
      start_engine();
      clear_bitmap();
      full_range_settings();
      build_peak_table();
      write_register(ADDR_DECAY_SHIFT, 3);

      phase("fill");
      full_height_rows(rows);
      rows_to_bins(batch, rows);
      expect_segments(batch, ROWS);
      send_bins(batch);
      wait_idle();

      // The mask is loaded during the readout, which keeps the run short
      phase("fill readout with the mask load");
      if (!history.known())
        fail("testbench: the model bitmap is unknown before a readout");
      foreach (words[k])
        words[k] = {16'h6000, 16'h0800};
      earlier = readouts_completed;
      fork
        expect_no_empty_word();
        begin
          request(COMMAND_READOUT);
          load_mask(words);
        end
      join
      while (readouts_completed == earlier)
        next_cycle();
      write_register(ADDR_CONTROL, 1);
      write_register(ADDR_DECAY_PERIOD, PEAK_BEFORE_SWEEP);

      phase("whole-pass noise and the sweep");
      input_mode = INPUT_FULL;
      base = accepted_bins;
      for (int s = 0; s < PEAK_SPECTRA; s++) begin
        peak_noise_spectrum(batch);
        expect_segments(batch, NUM_BANKS);
        send_bins(batch);
      end
      watch_peak_input(base);
      $display("FIGURE peak_noise_start_ns %0d", longint'($floor(peak_noise_start_ns)));
      $display("FIGURE peak_noise_end_ns %0d", longint'($ceil(peak_noise_end_ns)));
      $display("FIGURE peak_sweep_after_ns %0d", longint'($floor(peak_sweep_after_ns)));
      $display("FIGURE peak_sweep_before_ns %0d", longint'($ceil(peak_sweep_before_ns)));

      phase("readout in the noise");
      wait_accepted(base + PEAK_BEFORE_SWEEP * COLUMNS + COLUMNS / 2);
      earlier = readouts_completed;
      request(COMMAND_READOUT);
      while (readouts_completed == earlier)
        next_cycle();
      if (bin_queue.size() == 0)
        fail("testbench: the noise ended before the readout");
      wait_idle();
      write_register(ADDR_DECAY_PERIOD, 0);
      expect_counters();
    endtask

  endclass

  testbench bench = new;

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.333;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts out of phase so that its edges sweep across the core clock
  initial begin
    #(3.7);
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // CLOCK STEPS
  // A step runs just after each rising edge: it takes the transfers of that
  // edge, samples the outputs, checks them and drives the next inputs. From the
  // second edge on, the steps follow by delays of the period measured there.
  initial begin
    real first_edge;
    real period;
    @(posedge clk);
    first_edge = $realtime;
    #(SAMPLE_DELAY_NS);
    bench.clock_step();
    @(posedge clk);
    period = $realtime - first_edge;
    #(SAMPLE_DELAY_NS);
    forever begin
      bench.clock_step();
      step_due = $realtime + period;
      #(period);
    end
  end

  initial begin
    real first_edge;
    real period;
    @(posedge reg_clk);
    first_edge = $realtime;
    #(SAMPLE_DELAY_NS);
    bench.reg_step();
    @(posedge reg_clk);
    period = $realtime - first_edge;
    #(SAMPLE_DELAY_NS);
    forever begin
      bench.reg_step();
      reg_step_due = $realtime + period;
      #(period);
    end
  end

  // FRESH START
  // Every variable of the bench and the model takes its value of time zero
  function automatic void start_afresh();
    phase_name = "start";
    cycle = 0;
    reg_cycle = 0;
    watchdog_cycles = 100000;
    failed = 0;
    checks_on = 0;
    reg_checks_on = 0;
    between_tests = 0;

    rst_n = 0;
    reg_rst_n = 0;
    fft_valid = 0;
    fft_last = 0;
    fft_i = 0;
    fft_q = 0;
    bmp_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;

    bin_queue.delete();
    offered_bin = '{i: 0, q: 0, last: 0, idle_before: 0};
    input_mode = INPUT_FULL;
    input_gap_percent = 0;
    fft_ready_seen = 0;
    last_drawn_cycle = 0;
    accepted_bins = 0;
    discarded_bins = 0;

    ready_mode = READY_HIGH;
    ready_percent = 100;
    bmp_valid_seen = 0;
    bmp_last_seen = 0;
    bmp_data_seen = 0;
    stream_active = 0;
    stream_work = 0;
    stream_word = 0;
    readouts_completed = 0;
    raw_readout = 0;
    raw_words.delete();

    framer = new;
    registers = new;
    history = new;
    spectrum_rows.delete();
    spectrum_id = 0;
    spectrum_open = 0;
    spectrum_ref_level = 0;
    spectrum_row_scale = 0;
    spectrum_start_edges.delete();
    framed_bins = 0;
    foreach (boundary_after_bin[n])
      boundary_after_bin[n] = 0;
    foreach (passes_of_bin[n])
      passes_of_bin[n] = 0;
    spectra_completed = 0;
    trigger_enable_model = 0;
    mask_before_write.delete();
    mask_before_known.delete();

    expected_triggers.delete();
    violation_log.delete();
    spectrum_triggered.delete();
    trig_bin_seen = 0;
    trigger_relax_until = -1;
    triggers_seen = 0;
    latency_min = 1000;
    latency_max = 0;

    bist_stop_pending = 0;
    bist_stopped = 0;
    first_accept_after_stop = 0;
    bist_passing = 1;

    core_low_edges = 0;
    core_high_edges = 0;
    port_low_reg_edges = 0;
    core_low_reg_edges = 0;
    ready_after_reset_due = 0;
    core_release_cycle = 0;

    ack_seen = 0;
    rdata_seen = 0;
    access_busy = 0;
    access_is_read = 0;
    reg_cycles_since_reset = 0;
    access_request_cycle = 0;
    access_latency_max = 0;
    release_hold_max = 0;
    ack_boundary = 0;
    last_restart_id = 0;
    last_restart_first = 0;
    last_restart_last = 0;
    clear_first = 0;
    clear_last = 0;
    clear_end = 0;
    clear_restart_id = 0;
    drawn_floor = 0;
    framing_errors_total = 0;
    errors_upto.delete();
    errors_upto[0] = 0;

    bench = new;
    bench.random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
  endfunction

  // RUN SELECTION
  string then_name = "";
  int then_seed = 1;

  task automatic run_selected();
    case (test_name)
      "throughput":         bench.run_throughput();
      "trigger":            bench.run_trigger();
      "workload":           bench.run_workload();
      "decay":              bench.run_decay();
      "stalls":             bench.run_stalls();
      "forwarding_framing": bench.run_forwarding_framing();
      "resets":             bench.run_resets();
      "bist":               bench.run_bist();
      "registers":          bench.run_registers();
      "arithmetic":         bench.run_arithmetic();
      "meeting":            bench.run_meeting();
      "clear_period":       bench.run_clear_period();
      "clear_race":         bench.run_clear_race();
      "peak":               bench.run_peak();
      default:              bench.fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  function automatic longint common_multiple(longint first, longint second);
    longint a = first;
    longint b = second;
    while (b != 0) begin
      longint rest = a % b;
      a = b;
      b = rest;
    end
    return first / a * second;
  endfunction

  // Both resets are held through the wait, which is longer than the specification's
  // minimum low time. The next test starts where both clocks have the phase that they
  // had at time zero, so that every register access crosses as in its own run.
  task automatic start_next_test();
    longint clk_ps;
    longint reg_clk_ps;
    longint repeat_ps;
    longint now_ps;
    longint start_ps;
    real edge_time;
    between_tests = 1;
    rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    fft_valid = 0;
    @(posedge clk);
    edge_time = $realtime;
    @(posedge clk);
    clk_ps = longint'(($realtime - edge_time) * 1000.0);
    @(posedge reg_clk);
    edge_time = $realtime;
    @(posedge reg_clk);
    reg_clk_ps = longint'(($realtime - edge_time) * 1000.0);
    repeat_ps = common_multiple(clk_ps, reg_clk_ps);
    now_ps = longint'($realtime * 1000.0);
    start_ps = (now_ps / repeat_ps + 1) * repeat_ps;
    while (start_ps - now_ps < longint'(RESET_LOW_NS * 1000.0))
      start_ps += repeat_ps;
    #(real'(start_ps - now_ps) / 1000.0);
    cycles_before += cycle;
    test_name = then_name;
    seed = then_seed;
    start_afresh();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!$value$plusargs("then_seed=%d", then_seed))
      then_seed = 1;
    verbose = $test$plusargs("verbose");
    start_afresh();
    if (BANK_ROWS != 8 && BANK_ROWS != 16)
      bench.fail($sformatf("testbench: %0d rows a bank, the specification gives 8 and 16", BANK_ROWS));
    run_selected();
    if (then_name != "") begin
      bench.finish_test();
      start_next_test();
      run_selected();
    end
    bench.finish_run();
  end

endmodule
