`timescale 1ns / 1ps

// The bank depth comes from the design description's bench defines
`ifndef DENSITY_BANK_ROWS
`define DENSITY_BANK_ROWS 8
`endif

package density_model;

  // SIZES
  parameter int BANK_ROWS = `DENSITY_BANK_ROWS;   // rows a bank, 8 or 16
  localparam int NUM_BANKS = 13;
  localparam int ROWS = BANK_ROWS * NUM_BANKS;
  localparam int COLUMNS = 256;
  localparam int WORDS_PER_ROW = COLUMNS / 4;
  localparam int BANK_WORDS = BANK_ROWS * WORDS_PER_ROW;
  localparam int READOUT_WORDS = ROWS * WORDS_PER_ROW;
  localparam int SWEEP_CYCLES = 2 * BANK_WORDS;    // one slot a word, two slots a frame of 4 cycles
  localparam int MOST_PASSES = BANK_ROWS;          // a segment over every row
  localparam int SRAMS = NUM_BANKS + 1;
  localparam int MAX_COUNT = 65535;
  localparam int TRIGGER_LATENCY = 11;

  // REGISTER ADDRESSES
  localparam bit [11:0] ADDR_ID             = 12'h000;
  localparam bit [11:0] ADDR_CONTROL        = 12'h001;
  localparam bit [11:0] ADDR_COMMAND        = 12'h002;
  localparam bit [11:0] ADDR_STATUS         = 12'h003;
  localparam bit [11:0] ADDR_REF_LEVEL      = 12'h004;
  localparam bit [11:0] ADDR_ROW_SCALE      = 12'h005;
  localparam bit [11:0] ADDR_DECAY_SHIFT    = 12'h006;
  localparam bit [11:0] ADDR_DECAY_PERIOD   = 12'h007;
  localparam bit [11:0] ADDR_SPECTRUM_COUNT = 12'h008;
  localparam bit [11:0] ADDR_TRIGGER_COUNT  = 12'h009;
  localparam bit [11:0] ADDR_FRAMING_ERRORS = 12'h00A;
  localparam bit [11:0] ADDR_LAST_TRIGGER   = 12'h00B;
  localparam bit [11:0] ADDR_BIST_STATUS    = 12'h00C;
  localparam bit [11:0] ADDR_BIST_INJECT    = 12'h00D;
  localparam bit [11:0] ADDR_MASK           = 12'h100;

  // Revision 2 of the specification; release 1.0 reads 8'h01
  localparam bit [1:0]  DEPTH_CODE = BANK_ROWS == 16 ? 2'd1 : 2'd0;
  localparam bit [31:0] ID_VALUE = {16'h4445, DEPTH_CODE, 6'(NUM_BANKS), 8'h02};
  localparam bit [15:0] REF_LEVEL_RESET = 16'h6C00;
  localparam bit [15:0] ROW_SCALE_RESET = BANK_ROWS == 16 ? 16'h0200 : 16'h0100;
  localparam bit [3:0]  DECAY_SHIFT_RESET = 4'd4;

  // COMMAND AND STATUS BITS
  localparam bit [31:0] COMMAND_DECAY   = 32'h1;
  localparam bit [31:0] COMMAND_READOUT = 32'h2;
  localparam bit [31:0] COMMAND_BIST    = 32'h4;
  localparam bit [31:0] COMMAND_CLEAR   = 32'h8;
  localparam bit [31:0] STATUS_SYNCED   = 32'h8;
  localparam bit [31:0] BIST_DONE       = 32'h1_0000;
  localparam bit [31:0] BIST_INJECT_ENABLE = 32'h100;

  // Work that the banks serve one at a time, and restarts of the periodic decay count,
  // which take a place in spectrum order as work does
  typedef enum int {WORK_DECAY, WORK_READOUT, WORK_BIST, WORK_RESTART} work_kind;

  // POWER, LOG AND LEVEL

  function automatic longint unsigned power_of(logic signed [17:0] i, logic signed [17:0] q);
    longint signed wide_i = longint'(i);
    longint signed wide_q = longint'(q);
    return longint'(wide_i * wide_i + wide_q * wide_q);
  endfunction

  function automatic int unsigned log2_table(int j);
    return int'($floor(1024.0 * $ln(1.0 + real'(j) / 32.0) / $ln(2.0) + 0.5));
  endfunction

  function automatic int unsigned log_value(longint unsigned power);
    int e;
    longint unsigned fraction_bits;
    int unsigned j;
    int unsigned t;
    int unsigned low;
    int unsigned high;
    if (power == 0)
      return 0;
    e = 35;
    while (((power >> e) & 1) == 0)
      e--;
    fraction_bits = ((power << (35 - e)) >> 25) & 64'h3FF;
    j = int'(fraction_bits >> 5);
    t = int'(fraction_bits & 31);
    low = log2_table(j);
    high = log2_table(j + 1);
    return 1024 * e + low + (((high - low) * t) >> 5);
  endfunction

  function automatic int unsigned level_db(longint unsigned power);
    longint unsigned product = longint'(log_value(power)) * 49321;
    return int'(product >> 16);
  endfunction

  function automatic int unsigned bin_level(logic signed [17:0] i, logic signed [17:0] q);
    return level_db(power_of(i, q));
  endfunction

  function automatic int unsigned row_of(int unsigned level, bit [15:0] ref_level, bit [15:0] row_scale);
    int signed difference = int'(ref_level) - int'(level);
    longint unsigned scaled;
    if (difference <= 0)
      return 0;
    scaled = (longint'(difference) * longint'(row_scale)) >> 16;
    if (scaled > ROWS - 1)
      return ROWS - 1;
    return int'(scaled);
  endfunction

  // MASK

  function automatic bit violates(int unsigned level, bit [31:0] mask_word);
    return level > mask_word[31:16] || level < mask_word[15:0];
  endfunction

  // DECAY

  function automatic int unsigned decay_count(int unsigned count, int shift);
    int unsigned step = (count + (32'd1 << shift) - 1) >> shift;
    return count - step;
  endfunction

  // SEGMENTS

  function automatic int segment_passes(int previous_row, int row, bit first);
    int span = first ? 1 : (row > previous_row ? row - previous_row : previous_row - row) + 1;
    return (span + NUM_BANKS - 1) / NUM_BANKS;
  endfunction

  // SPECTRUM FRAMING

  typedef struct {
    bit discard;       // engine not synchronized, bin dropped
    int index;
    bit first;
    bit ends;          // last bin of a framed spectrum
    bit framing_error; // early or missing fft_last
  } framing_result;

  class spectrum_framer;
    bit synced;
    int index;

    function new();
      reset();
    endfunction

    function void reset();
      synced = 0;
      index = 0;
    endfunction

    function framing_result accept(bit last);
      framing_result result;
      result = '{discard: 0, index: 0, first: 0, ends: 0, framing_error: 0};
      if (!synced) begin
        result.discard = 1;
        if (last) begin
          synced = 1;
          index = 0;
        end
        return result;
      end
      result.index = index;
      result.first = index == 0;
      if (last) begin
        result.ends = 1;
        result.framing_error = index != COLUMNS - 1;
        index = 0;
      end else if (index == COLUMNS - 1) begin
        result.ends = 1;
        result.framing_error = 1;
        index = 0;
      end else begin
        index++;
      end
      return result;
    endfunction

    function bit between_spectra();
      return !synced || index == 0;
    endfunction
  endclass

  // BITMAP

  class bitmap_image;
    shortint unsigned counts [];   // row x COLUMNS + column
    bit known;

    function new();
      counts = new[ROWS * COLUMNS];
      known = 0;
    endfunction

    function void clear();
      for (int n = 0; n < ROWS * COLUMNS; n++)
        counts[n] = 0;
      known = 1;
    endfunction

    function bitmap_image copy();
      bitmap_image image = new;
      image.counts = counts;
      image.known = known;
      return image;
    endfunction

    function bit same(bitmap_image other);
      return known == other.known && counts == other.counts;
    endfunction

    function int unsigned count(int row, int column);
      return counts[row * COLUMNS + column];
    endfunction

    function void hit(int row, int column);
      int n = row * COLUMNS + column;
      if (counts[n] != MAX_COUNT)
        counts[n] = counts[n] + 1;
    endfunction

    // Bin 0 draws its own row, later bins the span from the previous row
    function void draw_bin(int column, int previous_row, int row, bit first);
      int low = first ? row : (row < previous_row ? row : previous_row);
      int high = first ? row : (row > previous_row ? row : previous_row);
      for (int r = low; r <= high; r++)
        hit(r, column);
    endfunction

    function void draw_rows(const ref int rows[$]);
      for (int k = 0; k < rows.size(); k++)
        draw_bin(k, k == 0 ? rows[0] : rows[k - 1], rows[k], k == 0);
    endfunction

    function void decay(int shift);
      for (int n = 0; n < ROWS * COLUMNS; n++)
        if (counts[n] != 0)
          counts[n] = shortint'(decay_count(counts[n], shift));
      if (shift == 0)
        known = 1;
    endfunction

    function bit [63:0] readout_word(int index);
      int base = (index / WORDS_PER_ROW) * COLUMNS + (index % WORDS_PER_ROW) * 4;
      return {counts[base + 3], counts[base + 2], counts[base + 1], counts[base]};
    endfunction
  endclass

  // REGISTERS

  class register_model;
    bit [31:0] control;
    bit [15:0] ref_level;
    bit [15:0] row_scale;
    bit [3:0]  decay_shift;
    bit [15:0] decay_period;
    bit [31:0] spectrum_count;
    bit [31:0] trigger_count;
    bit [15:0] framing_errors;
    bit [7:0]  last_trigger;
    bit [31:0] bist_status;
    bit [31:0] bist_inject;
    int        period_phase;   // spectra since the last DECAY_PERIOD write, clear of the counters or reset
    bit [31:0] mask [COLUMNS];
    bit        mask_known [COLUMNS];

    function new();
      reset();
      foreach (mask_known[k])
        mask_known[k] = 0;
    endfunction

    // The mask has no reset and keeps its words
    function void reset();
      control = 0;
      ref_level = REF_LEVEL_RESET;
      row_scale = ROW_SCALE_RESET;
      decay_shift = DECAY_SHIFT_RESET;
      decay_period = 0;
      spectrum_count = 0;
      trigger_count = 0;
      framing_errors = 0;
      last_trigger = 0;
      bist_status = 0;
      bist_inject = 0;
      period_phase = 0;
    endfunction

    static function bit listed(bit [11:0] address);
      return address <= ADDR_BIST_INJECT || (address >= ADDR_MASK && address < ADDR_MASK + COLUMNS);
    endfunction

    static function bit [31:0] writable_bits(bit [11:0] address);
      case (address)
        ADDR_CONTROL:      return 32'h1;
        ADDR_REF_LEVEL:    return 32'hFFFF;
        ADDR_ROW_SCALE:    return 32'hFFFF;
        ADDR_DECAY_SHIFT:  return 32'hF;
        ADDR_DECAY_PERIOD: return 32'hFFFF;
        ADDR_BIST_INJECT:  return 32'h10F;
        default:           return (address >= ADDR_MASK && address < ADDR_MASK + COLUMNS) ? 32'hFFFF_FFFF : 32'h0;
      endcase
    endfunction

    // STATUS carries engine state that the caller knows
    function bit [31:0] read(bit [11:0] address, bit [31:0] status);
      case (address)
        ADDR_ID:             return ID_VALUE;
        ADDR_CONTROL:        return control;
        ADDR_COMMAND:        return 0;
        ADDR_STATUS:         return status;
        ADDR_REF_LEVEL:      return 32'(ref_level);
        ADDR_ROW_SCALE:      return 32'(row_scale);
        ADDR_DECAY_SHIFT:    return 32'(decay_shift);
        ADDR_DECAY_PERIOD:   return 32'(decay_period);
        ADDR_SPECTRUM_COUNT: return spectrum_count;
        ADDR_TRIGGER_COUNT:  return trigger_count;
        ADDR_FRAMING_ERRORS: return 32'(framing_errors);
        ADDR_LAST_TRIGGER:   return 32'(last_trigger);
        ADDR_BIST_STATUS:    return bist_status;
        ADDR_BIST_INJECT:    return bist_inject;
        default:
          if (address >= ADDR_MASK && address < ADDR_MASK + COLUMNS)
            return mask[address - ADDR_MASK];
          else
            return 0;
      endcase
    endfunction

    // Returns the COMMAND request bits, which the caller turns into work
    function bit [31:0] write(bit [11:0] address, bit [31:0] data);
      case (address)
        ADDR_CONTROL:      control = data & 32'h1;
        ADDR_REF_LEVEL:    ref_level = data[15:0];
        ADDR_ROW_SCALE:    row_scale = data[15:0];
        ADDR_DECAY_SHIFT:  decay_shift = data[3:0];
        ADDR_DECAY_PERIOD: begin
          decay_period = data[15:0];
          period_phase = 0;
        end
        ADDR_BIST_INJECT:  bist_inject = data & 32'h10F;
        ADDR_COMMAND: begin
          if (data[3]) begin
            spectrum_count = 0;
            trigger_count = 0;
            framing_errors = 0;
            last_trigger = 0;
            // Revision 2: the clear restarts the count of the periodic decay
            period_phase = 0;
          end
          return data & 32'h7;
        end
        default:
          if (address >= ADDR_MASK && address < ADDR_MASK + COLUMNS) begin
            mask[address - ADDR_MASK] = data;
            mask_known[address - ADDR_MASK] = 1;
          end
      endcase
      return 0;
    endfunction

    // Returns 1 when the periodic decay is due after this spectrum
    function bit spectrum_done(bit framing_error);
      spectrum_count++;
      if (framing_error && framing_errors != 16'hFFFF)
        framing_errors++;
      if (decay_period == 0)
        return 0;
      period_phase++;
      if (period_phase == int'(decay_period)) begin
        period_phase = 0;
        return 1;
      end
      return 0;
    endfunction

    function void trigger(int bin);
      trigger_count++;
      last_trigger = bin[7:0];
    endfunction

    function void bist_end(bit [31:0] fail_flags);
      bist_status = BIST_DONE | (fail_flags & ((32'd1 << SRAMS) - 1));
    endfunction

    // Passing BIST leaves every mask word at zero
    function void clear_mask();
      foreach (mask[k]) begin
        mask[k] = 0;
        mask_known[k] = 1;
      end
    endfunction

    function void forget_mask();
      foreach (mask_known[k])
        mask_known[k] = 0;
    endfunction
  endclass

  // BANK WORK IN SPECTRUM ORDER
  //
  // Bank work starts at a spectrum boundary of the drawing that is known only
  // within a window: drawing lags the accepted bins by the rows still queued, and
  // the request crosses to the core while spectra go on. The history keeps one
  // bitmap for each order of work and spectra that the rules allow, and a readout
  // removes every candidate whose words it does not match. Spectra are held back
  // until no request can start before them any more, and then committed.
  //
  // Each candidate also counts the spectra of the periodic decay. A DECAY_PERIOD
  // write or a clear of the counters restarts the count at a place in spectrum
  // order that is known only within the window of its register access, and the
  // spectrum that meets the restart may count toward no period. A sweep falls due
  // in a candidate when its count reaches the period.

  class bank_work;
    int id;
    work_kind kind;
    int shift;
    int first_boundary;
    int last_boundary;   // -1 until the request is acknowledged
    int after;           // work that must run first, 0 for none
    bit passing;         // a BIST run that leaves every SRAM at zero
    bit periodic;        // a sweep due by the period count, at exactly one boundary
    bit new_period;      // a restart by a DECAY_PERIOD write, which also sets the period
    bit [15:0] period;
    int pending_by = -1; // boundary from which a requested sweep was pending before any sweep there started
  endclass

  class history_candidate;
    bitmap_image image;
    int applied [int];   // work id to boundary
    bitmap_image snapshot [int];
    string trail;        // order of work and spectra, unique per candidate
    int matched_words;
    bit [15:0] decay_period;
    int period_phase;    // spectra counted since the last restart
    int skipped_by;      // restart whose meeting spectrum counts toward no period, 0 for none
    int restart_place [int];   // restart id to 2 x boundary, plus 1 where the next spectrum counted toward none
    int restart_lowest [int];  // range of restart_place over the candidates merged into this one
    int restart_highest [int];

    function history_candidate copy();
      history_candidate other = new;
      other.image = image.copy();
      other.applied = applied;
      foreach (snapshot[id])
        other.snapshot[id] = snapshot[id];
      other.trail = trail;
      other.matched_words = matched_words;
      other.decay_period = decay_period;
      other.period_phase = period_phase;
      other.skipped_by = skipped_by;
      other.restart_place = restart_place;
      other.restart_lowest = restart_lowest;
      other.restart_highest = restart_highest;
      return other;
    endfunction

    function bit same_period(history_candidate other);
      return decay_period == other.decay_period && period_phase == other.period_phase &&
             skipped_by == other.skipped_by;
    endfunction

    function void place_restart(int id, int place);
      restart_place[id] = place;
      restart_lowest[id] = place;
      restart_highest[id] = place;
    endfunction

    // A candidate merged into this one leaves its restart places with it
    function void absorb_places(history_candidate other);
      foreach (other.restart_lowest[id]) begin
        if (!restart_lowest.exists(id)) begin
          restart_lowest[id] = other.restart_lowest[id];
          restart_highest[id] = other.restart_highest[id];
        end else begin
          if (other.restart_lowest[id] < restart_lowest[id])
            restart_lowest[id] = other.restart_lowest[id];
          if (other.restart_highest[id] > restart_highest[id])
            restart_highest[id] = other.restart_highest[id];
        end
      end
    endfunction

    function string open_ids();
      string text = "";
      foreach (applied[id])
        text = {text, $sformatf("%0d ", id)};
      return text;
    endfunction
  endclass

  typedef struct {
    bit ok;
    bit compared;
    int word;
    bit [63:0] expected;
    int candidates;
  } readout_check;

  typedef int row_list [$];

  class bitmap_history;
    history_candidate candidates [$];
    bank_work open_work [$];
    int boundary;        // spectra committed to the candidates
    row_list waiting [$];  // spectra accepted and not yet committed
    int waiting_shift [$];   // DECAY_SHIFT when each waiting spectrum ended
    int next_id;
    int most_candidates;
    string last_error;

    function new();
      history_candidate start = new;
      start.image = new;
      start.image.known = 0;
      start.trail = "";
      candidates.push_back(start);
      boundary = 0;
      next_id = 1;
      most_candidates = 1;
    endfunction

    // A core reset drops all work and the period count; the counts stay, but are lost where work or rows were in flight
    function void reset(bit bitmap_lost);
      history_candidate only;
      void'(commit(accepted()));
      only = new;
      only.image = candidates[0].image.copy();
      if (bitmap_lost || candidates.size() > 1)
        only.image.known = 0;
      only.trail = "";
      open_work.delete();
      candidates.delete();
      candidates.push_back(only);
    endfunction

    // Spectra accepted, committed or not
    function int accepted();
      return boundary + waiting.size();
    endfunction

    function int request(work_kind kind, int shift, int after = 0, bit passing = 1);
      bank_work work = new;
      work.id = next_id++;
      work.kind = kind;
      work.shift = shift;
      work.first_boundary = accepted();
      work.last_boundary = -1;
      work.after = after;
      work.passing = passing;
      open_work.push_back(work);
      return work.id;
    endfunction

    function void set_first(int id, int first_boundary);
      foreach (open_work[n])
        if (open_work[n].id == id)
          open_work[n].first_boundary = first_boundary;
    endfunction

    // Work pending together at a boundary runs in the order BIST, readout, decay
    function void set_after(int id, int after);
      foreach (open_work[n])
        if (open_work[n].id == id)
          open_work[n].after = after;
    endfunction

    // A spectrum being accepted at the acknowledge may still end before the work starts.
    // A spectrum accepted after the acknowledge ends with the request already pending.
    function void acknowledge(int id, bit spectrum_open);
      foreach (open_work[n])
        if (open_work[n].id == id) begin
          open_work[n].last_boundary = accepted() + (spectrum_open ? 1 : 0);
          open_work[n].pending_by = accepted() + 1;
        end
    endfunction

    // The caller knows that no sweep at this boundary had started when the request arrived
    function void set_pending_by(int id, int pending_by);
      foreach (open_work[n])
        if (open_work[n].id == id)
          open_work[n].pending_by = pending_by;
    endfunction

    function void set_window(int id, int first_boundary, int last_boundary);
      foreach (open_work[n])
        if (open_work[n].id == id) begin
          open_work[n].first_boundary = first_boundary;
          open_work[n].last_boundary = last_boundary;
        end
    endfunction

    function int open_count(work_kind kind);
      int count = 0;
      foreach (open_work[n])
        if (open_work[n].kind == kind)
          count++;
      return count;
    endfunction

    // Bank work requested and not yet known to be done
    function bit bank_work_open();
      foreach (open_work[n])
        if (open_work[n].kind != WORK_RESTART)
          return 1;
      return 0;
    endfunction

    // Open work that changes counts and may have started, which a readout or a restart never does
    function bit counts_open();
      void'(commit(accepted()));
      foreach (open_work[n])
        if ((open_work[n].kind == WORK_DECAY || open_work[n].kind == WORK_BIST) &&
            open_work[n].first_boundary <= accepted())
          return 1;
      return 0;
    endfunction

    // A restart of the period count; the caller gives the first boundary and, at the acknowledge, the last
    function int restart(bit new_period, bit [15:0] period, int first_boundary);
      int id = request(WORK_RESTART, 0);
      foreach (open_work[n])
        if (open_work[n].id == id) begin
          open_work[n].new_period = new_period;
          open_work[n].period = period;
          open_work[n].first_boundary = first_boundary > boundary ? first_boundary : boundary;
        end
      return id;
    endfunction

    // With no spectrum waiting and no bank work open, a restart takes its place at once
    function void set_last(int id, int last_boundary);
      foreach (open_work[n])
        if (open_work[n].id == id)
          open_work[n].last_boundary = last_boundary;
      if (waiting.size() == 0 && last_boundary == boundary && !bank_work_open()) begin
        expand();
        prune_late();
        retire();
      end
    endfunction

    function int first_boundary_of(int id);
      foreach (open_work[n])
        if (open_work[n].id == id)
          return open_work[n].first_boundary;
      return 0;
    endfunction

    // Place of a restart in every candidate left (see restart_place), -1 where they differ
    function int restart_place(int id);
      int place = -1;
      foreach (candidates[n]) begin
        if (!candidates[n].restart_place.exists(id))
          return -1;
        if (n > 0 && candidates[n].restart_place[id] != place)
          return -1;
        place = candidates[n].restart_place[id];
      end
      return place;
    endfunction

    // Lowest and highest place of a restart over every candidate left
    function void restart_range(int id, output int lowest, output int highest);
      lowest = -1;
      highest = -1;
      foreach (candidates[n])
        if (candidates[n].restart_lowest.exists(id)) begin
          if (lowest < 0 || candidates[n].restart_lowest[id] < lowest)
            lowest = candidates[n].restart_lowest[id];
          if (candidates[n].restart_highest[id] > highest)
            highest = candidates[n].restart_highest[id];
        end
    endfunction

    // Keeps the candidates whose restart may lie between two places; returns 0 when none does
    function bit restart_within(int id, int lowest, int highest);
      history_candidate kept [$];
      foreach (candidates[n])
        if (!candidates[n].restart_lowest.exists(id) ||
            (candidates[n].restart_highest[id] >= lowest && candidates[n].restart_lowest[id] <= highest))
          kept.push_back(candidates[n]);
      if (kept.size() == 0) begin
        last_error = $sformatf("restart %0d lies at place %0d to %0d in every candidate, outside %0d to %0d", id,
                               candidates[0].restart_lowest[id], candidates[0].restart_highest[id], lowest, highest);
        return 0;
      end
      candidates = kept;
      return 1;
    endfunction

    // Periodic sweep that this candidate runs at the current boundary, 0 for none
    local function int periodic_here(history_candidate candidate);
      foreach (open_work[n])
        if (open_work[n].kind == WORK_DECAY && open_work[n].periodic &&
            candidate.applied.exists(open_work[n].id) && candidate.applied[open_work[n].id] == boundary)
          return open_work[n].id;
      return 0;
    endfunction

    // Requested sweep that this candidate has started at the current boundary, 0 for none
    local function int requested_here(history_candidate candidate);
      foreach (open_work[n])
        if (open_work[n].kind == WORK_DECAY && !open_work[n].periodic &&
            candidate.applied.exists(open_work[n].id) && candidate.applied[open_work[n].id] == boundary)
          return open_work[n].id;
      return 0;
    endfunction

    local function bit eligible(history_candidate candidate, bank_work work);
      if (candidate.applied.exists(work.id))
        return 0;
      // The meeting spectrum is drawn before the next register access is performed
      if (work.kind == WORK_RESTART && candidate.skipped_by != 0)
        return 0;
      if (work.first_boundary > boundary)
        return 0;
      if (work.last_boundary >= 0 && work.last_boundary < boundary)
        return 0;
      if (work.after != 0 && !candidate.applied.exists(work.after)) begin
        foreach (open_work[n])
          if (open_work[n].id == work.after)
            return 0;
      end
      // A requested sweep after the periodic one at this boundary is a second sweep, so the
      // request must have arrived once that sweep had started
      if (work.kind == WORK_DECAY && !work.periodic && periodic_here(candidate) != 0 &&
          work.pending_by >= 0 && boundary >= work.pending_by)
        return 0;
      // Requests of one kind are served in order; a periodic sweep has its own boundary
      foreach (open_work[n]) begin
        if (open_work[n].id == work.id)
          break;
        if (open_work[n].kind == work.kind && !open_work[n].periodic && !work.periodic &&
            !candidate.applied.exists(open_work[n].id))
          return 0;
      end
      return 1;
    endfunction

    local function void apply(history_candidate candidate, bank_work work);
      candidate.applied[work.id] = boundary;
      candidate.trail = {candidate.trail, $sformatf("w%0d@%0d ", work.id, boundary)};
      case (work.kind)
        // A periodic sweep that falls due while a requested one is pending joins it
        WORK_DECAY:
          if (!work.periodic || requested_here(candidate) == 0)
            candidate.image.decay(work.shift);
        WORK_BIST: begin
          candidate.image.clear();
          candidate.image.known = work.passing;
        end
        WORK_READOUT: candidate.snapshot[work.id] = candidate.image.copy();
        WORK_RESTART: begin
          if (work.new_period)
            candidate.decay_period = work.period;
          candidate.period_phase = 0;
          candidate.place_restart(work.id, 2 * boundary);
        end
      endcase
    endfunction

    // The spectrum that meets a restart may count toward no period, unless it would lie past the window
    local function bit may_skip(bank_work work);
      return work.kind == WORK_RESTART && (work.last_boundary < 0 || boundary < work.last_boundary);
    endfunction

    local function void skip_next(history_candidate candidate, bank_work work);
      candidate.skipped_by = work.id;
      candidate.trail = {candidate.trail, "none "};
      candidate.place_restart(work.id, 2 * boundary + 1);
    endfunction

    // Every order in which open work can run at the current boundary
    function void expand();
      history_candidate todo [$];
      history_candidate result [$];
      bit seen [string];
      foreach (candidates[n])
        todo.push_back(candidates[n]);
      while (todo.size() > 0) begin
        history_candidate candidate = todo.pop_front();
        if (seen.exists(candidate.trail))
          continue;
        seen[candidate.trail] = 1;
        result.push_back(candidate);
        foreach (open_work[n])
          if (eligible(candidate, open_work[n])) begin
            history_candidate branch = candidate.copy();
            apply(branch, open_work[n]);
            todo.push_back(branch);
            if (may_skip(open_work[n])) begin
              branch = branch.copy();
              skip_next(branch, open_work[n]);
              todo.push_back(branch);
            end
          end
      end
      candidates = result;
      if (candidates.size() > most_candidates)
        most_candidates = candidates.size();
    endfunction

    local function void prune_late();
      history_candidate kept [$];
      foreach (candidates[n]) begin
        bit late = 0;
        foreach (open_work[w]) begin
          if (open_work[w].last_boundary >= 0 && open_work[w].last_boundary <= boundary &&
              !candidates[n].applied.exists(open_work[w].id))
            late = 1;
          if (open_work[w].id == candidates[n].skipped_by && !may_skip(open_work[w]))
            late = 1;
        end
        if (!late)
          kept.push_back(candidates[n]);
      end
      candidates = kept;
    endfunction

    // Decay and BIST work that every candidate has done is forgotten, so equal bitmaps merge
    local function void retire();
      bank_work still_open [$];
      string ids [$];      // open work of each candidate
      foreach (open_work[w]) begin
        bit everywhere = 1;
        foreach (candidates[n])
          if (!candidates[n].applied.exists(open_work[w].id) || candidates[n].skipped_by == open_work[w].id)
            everywhere = 0;
        if (everywhere && open_work[w].kind != WORK_READOUT) begin
          foreach (candidates[n])
            candidates[n].applied.delete(open_work[w].id);
        end else begin
          still_open.push_back(open_work[w]);
        end
      end
      open_work = still_open;
      if (candidates.size() < 2)
        return;
      foreach (candidates[n])
        ids.push_back(candidates[n].open_ids());
      for (int n = 0; n < candidates.size(); n++)
        for (int m = candidates.size() - 1; m > n; m--)
          if (candidates[n].snapshot.size() == 0 && candidates[m].snapshot.size() == 0 &&
              ids[n] == ids[m] &&
              candidates[n].same_period(candidates[m]) &&
              candidates[n].image.same(candidates[m].image)) begin
            candidates[n].absorb_places(candidates[m]);
            candidates.delete(m);
            ids.delete(m);
          end
    endfunction

    function void complete_spectrum(const ref int rows[$], input int shift);
      waiting.push_back(rows);
      waiting_shift.push_back(shift);
    endfunction

    // Counts a drawn spectrum in every candidate. A sweep that falls due in some of them
    // is work at this boundary alone, which the others have done without effect.
    local function void count_period(int shift);
      bit due [$];
      bit any = 0;
      foreach (candidates[n]) begin
        history_candidate candidate = candidates[n];
        bit reached = 0;
        if (candidate.skipped_by != 0) begin
          candidate.skipped_by = 0;
        end else if (candidate.decay_period != 0) begin
          candidate.period_phase++;
          if (candidate.period_phase == int'(candidate.decay_period)) begin
            candidate.period_phase = 0;
            reached = 1;
          end
        end
        due.push_back(reached);
        any |= reached;
      end
      if (any) begin
        int id = request(WORK_DECAY, shift);
        foreach (open_work[n])
          if (open_work[n].id == id)
            open_work[n].periodic = 1;
        set_window(id, boundary, boundary);
        foreach (candidates[n])
          if (!due[n])
            candidates[n].applied[id] = -1;
      end
    endfunction

    // Commits the waiting spectra below the given boundary; returns 0 when no order of work fits
    function bit commit(int upto);
      while (boundary < upto && waiting.size() > 0) begin
        row_list rows = waiting.pop_front();
        int shift = waiting_shift.pop_front();
        expand();
        prune_late();
        if (candidates.size() == 0) begin
          last_error = "bank work did not start within its window";
          return 0;
        end
        foreach (candidates[n])
          candidates[n].image.draw_rows(rows);
        boundary++;
        count_period(shift);
        retire();
      end
      return 1;
    endfunction

    // With the engine idle, every acknowledged request has been served
    function bit settle();
      if (!commit(accepted()))
        return 0;
      foreach (open_work[n])
        if (open_work[n].last_boundary >= 0 && open_work[n].first_boundary <= boundary)
          open_work[n].last_boundary = boundary;
      expand();
      prune_late();
      if (candidates.size() == 0) begin
        last_error = "no order of bank work fits the idle engine";
        return 0;
      end
      retire();
      return 1;
    endfunction

    // Rows of a spectrum that a core reset cut short, all drawn before the reset
    function void draw_partial(const ref int rows[$]);
      void'(commit(accepted()));
      foreach (candidates[n])
        candidates[n].image.draw_rows(rows);
    endfunction

    function int first_readout();
      foreach (open_work[n])
        if (open_work[n].kind == WORK_READOUT)
          return open_work[n].id;
      return 0;
    endfunction

    function bit start_readout(int id);
      history_candidate kept [$];
      if (!commit(accepted()))
        return 0;
      expand();
      foreach (candidates[n])
        if (candidates[n].applied.exists(id)) begin
          candidates[n].matched_words = 0;
          kept.push_back(candidates[n]);
        end
      candidates = kept;
      return candidates.size() > 0;
    endfunction

    function readout_check check_word(int id, int index, bit [63:0] data);
      readout_check result;
      history_candidate best;
      bit missed = 0;
      result = '{ok: 1, compared: 0, word: index, expected: 0, candidates: candidates.size()};
      foreach (candidates[n]) begin
        bitmap_image image = candidates[n].snapshot[id];
        if (!image.known)
          continue;
        result.compared = 1;
        if (image.readout_word(index) == data) begin
          candidates[n].matched_words++;
        end else begin
          missed = 1;
          if (best == null || candidates[n].matched_words > best.matched_words)
            best = candidates[n];
        end
      end
      if (missed && !keep_matching(id, index, data)) begin
        result.ok = 0;
        result.expected = best.snapshot[id].readout_word(index);
      end
      return result;
    endfunction

    // Drops the candidates that miss a readout word, unless that leaves none
    local function bit keep_matching(int id, int index, bit [63:0] data);
      history_candidate kept [$];
      foreach (candidates[n]) begin
        bitmap_image image = candidates[n].snapshot[id];
        if (!image.known || image.readout_word(index) == data)
          kept.push_back(candidates[n]);
      end
      if (kept.size() == 0)
        return 0;
      candidates = kept;
      return 1;
    endfunction

    function void finish_readout(int id);
      bank_work still_open [$];
      foreach (candidates[n]) begin
        candidates[n].snapshot.delete(id);
        candidates[n].applied.delete(id);
      end
      foreach (open_work[w])
        if (open_work[w].id != id)
          still_open.push_back(open_work[w]);
      open_work = still_open;
      retire();
    endfunction

    function bit known();
      void'(commit(accepted()));
      foreach (candidates[n])
        if (!candidates[n].image.known)
          return 0;
      return 1;
    endfunction

    function int unsigned count(int row, int column);
      void'(commit(accepted()));
      return candidates[0].image.count(row, column);
    endfunction
  endclass

endpackage
