// Penticton-ECC reference model

package ecc_model_pkg;

  // Code sizes
  localparam int PINS = 36;
  localparam int DQ_PINS = 32;
  localparam int TRANSFERS = 8;
  localparam int LANES = 4;

  // Block sizes
  localparam int TAGS = 128;
  localparam int TAG_QUEUE_DEPTH = 64;
  localparam int RAW_SLOTS = 64;
  localparam int DRAIN_CYCLES = 256;

  // Error classes
  localparam bit [2:0] CLASS_CLEAN = 3'd0;
  localparam bit [2:0] CLASS_PIN = 3'd1;
  localparam bit [2:0] CLASS_LANE = 3'd2;
  localparam bit [2:0] CLASS_ERASURE = 3'd3;
  localparam bit [2:0] CLASS_RETRY = 3'd4;
  localparam bit [2:0] CLASS_FINAL = 3'd5;
  localparam bit [2:0] CLASS_UNCHECKED = 3'd6;

  // Counters
  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_UNCORRECTABLE = 1;
  localparam int COUNT_RETRIES = 2;
  localparam int COUNT_DROPPED = 3;
  localparam int COUNT_PERSISTENT = 4;
  localparam int COUNTERS = 5;

  // Log events
  localparam int EVENT_UNCORRECTABLE = 1;
  localparam int EVENT_MARK_SET = 2;
  localparam int EVENT_PERSISTENT = 3;

  // Register addresses
  localparam bit [9:0] ADDRESS_CTRL = 10'h000;
  localparam bit [9:0] ADDRESS_STATUS = 10'h001;
  localparam bit [9:0] OFFSET_MARK = 10'h0;
  localparam bit [9:0] OFFSET_LOG_INFO = 10'h6;
  localparam bit [9:0] OFFSET_LOG_SYNDROME = 10'h7;
  localparam bit [9:0] OFFSET_SLOTS = 10'h8;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0333;

  typedef bit [287:0] beat_t;
  typedef bit [255:0] data_t;
  typedef bit [7:0] symbol_t;
  typedef bit [31:0] syndrome_t;

  function automatic bit [9:0] channel_address(int channel, bit [9:0] offset);
    return 10'h010 + 10'(16 * channel) + offset;
  endfunction

  function automatic bit [9:0] counter_address(int channel, int counter);
    return channel_address(channel, 10'(counter + 1));
  endfunction

  // Code arithmetic

  typedef struct {
    bit        correctable;
    bit [2:0]  class_code;
    data_t     data;
    syndrome_t syndrome;
    int        pin;
    int        lane;
    int        candidates;
    beat_t     error;
  } decode_t;

  string model_faults [$];

  // Static methods keep every routine one function in the simulator
  class ecc_code;
    static symbol_t alpha_power [255];
    static int alpha_log [256];
    static symbol_t check_inverse [4][4];
    static syndrome_t bit_syndrome [288];
    static bit field_ready = 1'b0;

    // Multiply by shift and reduce with x^8+x^4+x^3+x^2+1
    static function symbol_t gf_mul_shift(symbol_t a, symbol_t b);
      symbol_t product = 8'h00;
      symbol_t multiplicand = a;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) product ^= multiplicand;
        multiplicand = {multiplicand[6:0], 1'b0} ^ (multiplicand[7] ? 8'h1D : 8'h00);
      end
      return product;
    endfunction

    static function symbol_t gf_mul(symbol_t a, symbol_t b);
      if (a == 0 || b == 0) return 8'h00;
      return alpha_power[(alpha_log[a] + alpha_log[b]) % 255];
    endfunction

    static function symbol_t alpha_pow(int exponent);
      int reduced = exponent % 255;
      if (reduced < 0) reduced += 255;
      return alpha_power[reduced];
    endfunction

    static function symbol_t gf_inv(symbol_t a);
      if (a == 0) begin
        model_faults.push_back("model: inverse of zero");
        return 8'h00;
      end
      return alpha_power[(255 - alpha_log[a]) % 255];
    endfunction

    static function symbol_t gf_div(symbol_t a, symbol_t b);
      return gf_mul(a, gf_inv(b));
    endfunction

    // Solve the check symbols of pins 32 to 35 once
    static function void build_check_inverse();
      symbol_t matrix [4][8];
      for (int k = 0; k < 4; k++) begin
        for (int q = 0; q < 4; q++) begin
          matrix[k][q] = alpha_pow(k * (DQ_PINS + q));
          matrix[k][4 + q] = (k == q) ? 8'h01 : 8'h00;
        end
      end
      for (int column = 0; column < 4; column++) begin
        int pivot = -1;
        symbol_t scale;
        for (int row = column; row < 4; row++) begin
          if (pivot < 0 && matrix[row][column] != 0) pivot = row;
        end
        if (pivot < 0) begin
          model_faults.push_back("model: check matrix is singular");
          return;
        end
        for (int j = 0; j < 8; j++) begin
          symbol_t swap = matrix[column][j];
          matrix[column][j] = matrix[pivot][j];
          matrix[pivot][j] = swap;
        end
        scale = gf_inv(matrix[column][column]);
        for (int j = 0; j < 8; j++) matrix[column][j] = gf_mul(matrix[column][j], scale);
        for (int row = 0; row < 4; row++) begin
          symbol_t factor = matrix[row][column];
          if (row != column && factor != 0) begin
            for (int j = 0; j < 8; j++) matrix[row][j] ^= gf_mul(factor, matrix[column][j]);
          end
        end
      end
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 4; k++) check_inverse[q][k] = matrix[q][4 + k];
      end
    endfunction

    static function void build();
      symbol_t value = 8'h01;
      if (field_ready) return;
      for (int i = 0; i < 256; i++) alpha_log[i] = -1;
      for (int n = 0; n < 255; n++) begin
        if (alpha_log[value] >= 0) model_faults.push_back("model: alpha is not primitive");
        alpha_power[n] = value;
        alpha_log[value] = n;
        value = gf_mul_shift(value, 8'h02);
      end
      field_ready = 1'b1;
      build_check_inverse();

      // Bit t of pin p adds alpha^t alpha^(k p) to S_k
      for (int t = 0; t < TRANSFERS; t++) begin
        for (int p = 0; p < PINS; p++) begin
          bit_syndrome[PINS * t + p] = {alpha_pow(t + 3 * p), alpha_pow(t + 2 * p), alpha_pow(t + p), alpha_pow(t)};
        end
      end
    endfunction

    // Symbols and bus orders
    static function symbol_t beat_symbol(beat_t beat, int pin);
      symbol_t symbol;
      for (int t = 0; t < TRANSFERS; t++) symbol[t] = beat[PINS * t + pin];
      return symbol;
    endfunction

    static function beat_t place_symbol(beat_t beat, int pin, symbol_t symbol);
      beat_t result = beat;
      for (int t = 0; t < TRANSFERS; t++) result[PINS * t + pin] = symbol[t];
      return result;
    endfunction

    static function symbol_t data_symbol(data_t data, int pin);
      symbol_t symbol;
      for (int t = 0; t < TRANSFERS; t++) symbol[t] = data[DQ_PINS * t + pin];
      return symbol;
    endfunction

    static function data_t beat_data(beat_t beat);
      data_t data;
      for (int t = 0; t < TRANSFERS; t++) data[DQ_PINS * t +: DQ_PINS] = beat[PINS * t +: DQ_PINS];
      return data;
    endfunction

    static function beat_t symbol_error(int pin, symbol_t value);
      return place_symbol('0, pin, value);
    endfunction

    // Bit t of pins 8L to 8L+7, one pin per set bit of pattern
    static function beat_t lane_error(int lane, int transfer, symbol_t pattern);
      beat_t error = '0;
      for (int j = 0; j < 8; j++) error[PINS * transfer + 8 * lane + j] = pattern[j];
      return error;
    endfunction

    static function int popcount8(symbol_t value);
      int count = 0;
      for (int i = 0; i < 8; i++) count += int'(value[i]);
      return count;
    endfunction

    // Encoder
    static function beat_t encode(data_t data);
      beat_t beat = '0;
      symbol_t partial [4] = '{default: 8'h00};
      build();
      for (int t = 0; t < TRANSFERS; t++) beat[PINS * t +: DQ_PINS] = data[DQ_PINS * t +: DQ_PINS];
      for (int p = 0; p < DQ_PINS; p++) begin
        symbol_t symbol = beat_symbol(beat, p);
        if (symbol != 0) begin
          for (int k = 0; k < 4; k++) partial[k] ^= gf_mul(symbol, alpha_pow(k * p));
        end
      end
      for (int q = 0; q < 4; q++) begin
        symbol_t check = 8'h00;
        for (int k = 0; k < 4; k++) check ^= gf_mul(check_inverse[q][k], partial[k]);
        beat = place_symbol(beat, DQ_PINS + q, check);
      end
      return beat;
    endfunction

    // S_k is the sum of r_p alpha^(k p), packed {S3, S2, S1, S0}
    static function syndrome_t syndromes_by_symbol(beat_t beat);
      symbol_t value [4] = '{default: 8'h00};
      build();
      for (int p = 0; p < PINS; p++) begin
        symbol_t symbol = beat_symbol(beat, p);
        if (symbol != 0) begin
          for (int k = 0; k < 4; k++) value[k] ^= gf_mul(symbol, alpha_pow(k * p));
        end
      end
      return {value[3], value[2], value[1], value[0]};
    endfunction

    // The same sum taken bit by bit, for speed
    static function syndrome_t syndromes(beat_t beat);
      syndrome_t value = '0;
      build();
      for (int i = 0; i < PINS * TRANSFERS; i++) begin
        if (beat[i]) value ^= bit_syndrome[i];
      end
      return value;
    endfunction

    // Mark is the marked pin, or -1 for no mark
    static function decode_t decode(beat_t raw, bit correct_enable, int mark);
      decode_t result;
      symbol_t s [4];
      build();
      result.syndrome = syndromes(raw);
      for (int k = 0; k < 4; k++) s[k] = result.syndrome[8 * k +: 8];
      result.correctable = 1'b1;
      result.class_code = CLASS_CLEAN;
      result.data = beat_data(raw);
      result.pin = -1;
      result.lane = -1;
      result.candidates = 0;
      result.error = '0;

      // Unchecked
      if (!correct_enable) begin
        result.class_code = CLASS_UNCHECKED;
        return result;
      end

      // Clean whether or not a pin is marked
      if (result.syndrome == 0) return result;

      if (mark < 0) begin
        // Pin candidates
        for (int i = 0; i < PINS; i++) begin
          symbol_t step = alpha_pow(i);
          if (s[0] != 0 && s[1] == gf_mul(step, s[0]) && s[2] == gf_mul(step, s[1]) &&
              s[3] == gf_mul(step, s[2])) begin
            result.candidates++;
            result.pin = i;
            result.class_code = CLASS_PIN;
            result.error = symbol_error(i, s[0]);
          end
        end

        // Byte-lane candidates, checked by the syndromes of the implied pattern
        for (int candidate = 0; candidate < LANES * TRANSFERS; candidate++) begin
          symbol_t pattern = gf_mul(alpha_pow(-candidate), s[1]);
          if (popcount8(pattern) >= 2) begin
            int lane = candidate / TRANSFERS;
            int transfer = candidate % TRANSFERS;
            syndrome_t implied = '0;
            for (int j = 0; j < 8; j++) begin
              if (pattern[j]) implied ^= bit_syndrome[PINS * transfer + 8 * lane + j];
            end
            if (implied == result.syndrome) begin
              result.candidates++;
              result.lane = candidate;
              result.class_code = CLASS_LANE;
              result.error = lane_error(lane, transfer, pattern);
            end
          end
        end
      end else begin
        // Erasure of the marked pin and room for one more
        symbol_t t_value [3];
        symbol_t mark_step = alpha_pow(mark);
        for (int k = 0; k < 3; k++) t_value[k] = s[k + 1] ^ gf_mul(mark_step, s[k]);
        if (t_value[0] == 0 && t_value[1] == 0 && t_value[2] == 0) begin
          if (s[0] != 0) begin
            result.candidates++;
            result.pin = mark;
            result.class_code = CLASS_ERASURE;
            result.error = symbol_error(mark, s[0]);
          end
        end else if (t_value[0] != 0) begin
          for (int j = 0; j < PINS; j++) begin
            symbol_t step = alpha_pow(j);
            if (j != mark && t_value[1] == gf_mul(step, t_value[0]) &&
                t_value[2] == gf_mul(step, t_value[1])) begin
              symbol_t other_value = gf_div(t_value[0], step ^ mark_step);
              result.candidates++;
              result.pin = j;
              result.class_code = CLASS_ERASURE;
              result.error = symbol_error(j, other_value) ^ symbol_error(mark, s[0] ^ other_value);
            end
          end
        end
      end

      // Exactly one candidate corrects
      if (result.candidates != 1) begin
        result.correctable = 1'b0;
        result.class_code = CLASS_RETRY;
        result.pin = -1;
        result.lane = -1;
        result.error = '0;
        return result;
      end
      if (syndromes(raw ^ result.error) != 0) begin
        model_faults.push_back($sformatf("model: correction of class %0d leaves a syndrome", result.class_code));
      end
      result.data = beat_data(raw ^ result.error);
      return result;
    endfunction
  endclass

  // Counters with uncertain event times

  // An event counts in a read when it certainly lies between the last clear and the
  // read, and may count when it possibly does. A clear or read is known only to a
  // window of cycles, because the register port crossing hides its exact cycle.
  class ecc_counter_model;
    longint earliest [$];
    longint latest [$];
    longint clear_begin;
    longint clear_end;

    function new();
      clear_begin = 0;
      clear_end = 0;
    endfunction

    function void add(longint first_cycle, longint last_cycle);
      earliest.push_back(first_cycle);
      latest.push_back(last_cycle);
    endfunction

    function void clear(longint begin_cycle, longint end_cycle);
      clear_begin = begin_cycle;
      clear_end = end_cycle;
      prune();
    endfunction

    // A clear that may or may not have happened
    function void maybe_clear(longint begin_cycle, longint end_cycle);
      clear_end = end_cycle;
    endfunction

    function void wipe(longint begin_cycle, longint end_cycle);
      earliest.delete();
      latest.delete();
      clear_begin = begin_cycle;
      clear_end = end_cycle;
    endfunction

    function void prune();
      while (latest.size() > 0 && latest[0] < clear_begin) begin
        void'(latest.pop_front());
        void'(earliest.pop_front());
      end
    endfunction

    function longint low(longint read_begin);
      longint count = 0;
      foreach (earliest[i]) begin
        if (earliest[i] > clear_end && latest[i] < read_begin) count++;
      end
      return (count > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : count;
    endfunction

    function longint high(longint read_end);
      longint count = 0;
      foreach (earliest[i]) begin
        if (latest[i] >= clear_begin && earliest[i] <= read_end) count++;
      end
      return (count > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : count;
    endfunction
  endclass

  // Transaction model of one pseudo-channel

  typedef struct {
    longint    earliest;
    longint    latest;
    int        event_code;
    int        event_other;
    bit [2:0]  class_code;
    bit [2:0]  class_other;
    bit [6:0]  tag;
    int        pin;
    syndrome_t syndrome;
  } log_event_t;

  typedef struct {
    longint    arrival;
    bit [6:0]  tag;
    bit        reissue;
    int        choices;
    data_t     data [3];
    bit [2:0]  class_code [3];
    beat_t     raw;
    syndrome_t syndrome;
    int        request;
    longint    presented;
    bit        late_reported;
  } expected_beat_t;

  typedef struct {
    bit [6:0] tag;
    longint   earliest;
    longint   latest;
  } expected_done_t;

  typedef struct {
    bit [6:0] tag;
    longint   earliest;
  } expected_retry_t;

  typedef struct {
    longint effective;
    int     pin;
    bit     hardware;
  } mark_entry_t;

  class ecc_channel_model;
    int channel;
    string errors [$];

    // Enables of CTRL
    bit correct_enable;
    bit retry_enable;
    bit auto_mark_enable;
    bit ctrl_open;
    longint ctrl_begin;
    longint ctrl_end;

    // Tag queue entries {retry, tag}
    bit [7:0] tag_queue [$];

    // Raw store
    beat_t slot_raw [int];
    longint slot_release_cycles [$];
    longint slot_reserve_cycles [$];

    // Mark
    mark_entry_t mark_history [$];
    bit mark_write_open;
    longint mark_write_begin;
    int mark_write_pin;
    int window_marks [$];

    // Expected outputs
    expected_beat_t expected_beats [$];
    expected_retry_t expected_retries [$];
    expected_done_t expected_dones [$];

    // Counters and log
    ecc_counter_model counters [COUNTERS];
    log_event_t log_events [$];
    longint log_clear_begin;
    longint log_clear_end;

    // Statistics
    int class_count [8];
    int dropped_count;
    int persistent_count;
    int beats_taken;

    function new(int channel_index);
      channel = channel_index;
      for (int i = 0; i < COUNTERS; i++) counters[i] = new();
      ecc_code::build();
      reset_wipe(0);
      for (int i = 0; i < 8; i++) class_count[i] = 0;
      dropped_count = 0;
      persistent_count = 0;
      beats_taken = 0;
    endfunction

    function void fault(string message);
      errors.push_back($sformatf("pc%0d: %s", channel, message));
    endfunction

    // Core reset: everything of the clk domain returns to its reset value
    // A MARK write still open is carried out after the reset, so it stays open.
    function void reset_wipe(longint cycle);
      correct_enable = 1'b1;
      retry_enable = 1'b1;
      auto_mark_enable = 1'b1;
      ctrl_open = 1'b0;
      ctrl_begin = -1000;
      ctrl_end = -1000;
      tag_queue.delete();
      slot_raw.delete();
      slot_release_cycles.delete();
      slot_reserve_cycles.delete();
      mark_history.delete();
      mark_history.push_back('{effective: -1000, pin: -1, hardware: 1'b0});
      window_marks.delete();
      expected_beats.delete();
      expected_retries.delete();
      expected_dones.delete();
      for (int i = 0; i < COUNTERS; i++) counters[i].wipe(cycle, cycle);
      log_events.delete();
      log_clear_begin = cycle;
      log_clear_end = cycle;
    endfunction

    // The internal reset ends between these cycles
    function void reset_release(longint first_cycle, longint last_cycle);
      for (int i = 0; i < COUNTERS; i++) counters[i].wipe(first_cycle, last_cycle);
      log_clear_begin = first_cycle;
      log_clear_end = last_cycle;
    endfunction

    // CTRL

    function void ctrl_write_begin(longint cycle);
      if (expected_beats.size() > 0 && expected_beats[expected_beats.size() - 1].arrival >= cycle - 12) begin
        fault("bench: CTRL written while read beats are in the pipe");
      end
      ctrl_open = 1'b1;
      ctrl_begin = cycle;
    endfunction

    function void ctrl_write_end(longint cycle, bit [31:0] value);
      ctrl_open = 1'b0;
      ctrl_end = cycle;
      correct_enable = value[channel];
      retry_enable = value[4 + channel];
      auto_mark_enable = value[8 + channel];
    endfunction

    // Mark

    function int mark_at(longint cycle);
      int pin = -1;
      foreach (mark_history[i]) begin
        if (mark_history[i].effective <= cycle) pin = mark_history[i].pin;
      end
      return pin;
    endfunction

    function bit mark_hardware_at(longint cycle);
      bit hardware = 1'b0;
      foreach (mark_history[i]) begin
        if (mark_history[i].effective <= cycle) hardware = mark_history[i].hardware;
      end
      return hardware;
    endfunction

    // Every mark that the block may hold in this cycle
    function void possible_marks(longint cycle, ref int marks [$]);
      marks.delete();
      marks.push_back(mark_at(cycle));
      if (mark_write_open && cycle >= mark_write_begin) begin
        marks.push_back(mark_write_pin);
        marks.push_back(mark_at(mark_write_begin - 1));
        foreach (window_marks[i]) marks.push_back(window_marks[i]);
      end
      marks = marks.unique();
    endfunction

    function void add_mark_entry(longint effective, int pin, bit hardware);
      int position = mark_history.size();
      while (position > 0 && mark_history[position - 1].effective > effective) position--;
      mark_history.insert(position, '{effective: effective, pin: pin, hardware: hardware});
    endfunction

    // A MARK write lands somewhere between its request and its acknowledge
    function void mark_write_start(longint cycle, bit [31:0] value);
      if (value[8] && value[5:0] > 35) return;
      mark_write_open = 1'b1;
      mark_write_begin = cycle;
      mark_write_pin = value[8] ? int'(value[5:0]) : -1;
      window_marks.delete();
    endfunction

    function void mark_write_finish(longint cycle);
      if (!mark_write_open) return;
      for (int i = mark_history.size() - 1; i >= 0; i--) begin
        if (mark_history[i].hardware && mark_history[i].effective > mark_write_begin) begin
          if (mark_write_pin >= 0) mark_history.delete(i);
          else fault("bench: a hardware mark update met a MARK clear, outcome unknown");
        end
      end
      if (window_marks.size() > 0 && mark_write_pin < 0) begin
        fault("bench: a hardware mark update met a MARK clear, outcome unknown");
      end
      add_mark_entry(cycle + 1, mark_write_pin, 1'b0);
      mark_write_open = 1'b0;
      window_marks.delete();
    endfunction

    // An abandoned MARK write took effect or not: adopt what the register shows
    function void mark_resolve(longint cycle, bit [31:0] value);
      add_mark_entry(cycle, value[8] ? int'(value[5:0]) : -1, value[9]);
    endfunction

    // Tag link

    function void tag_accept(longint cycle, bit [6:0] tag, bit retry);
      if (tag_queue.size() >= TAG_QUEUE_DEPTH) fault($sformatf("tag %0d taken while the tag queue is full", tag));
      tag_queue.push_back({retry, tag});
    endfunction

    // Raw store occupancy

    // 0: a slot is free, 1: none is free, 2: it depends on release timing
    function int slot_state(longint cycle);
      int held = slot_raw.size();
      int uncertain = 0;
      while (slot_release_cycles.size() > 0 && slot_release_cycles[0] < cycle - 3) void'(slot_release_cycles.pop_front());
      while (slot_reserve_cycles.size() > 0 && slot_reserve_cycles[0] < cycle - 10) void'(slot_reserve_cycles.pop_front());
      uncertain = slot_release_cycles.size() + slot_reserve_cycles.size();
      if (held + uncertain < RAW_SLOTS) return 0;
      if (held >= RAW_SLOTS) return 1;
      return 2;
    endfunction

    // Read beats

    // Returns 0 for a dropped beat, 1 for a beat that is decoded
    function int beat_arrive(longint cycle, beat_t raw, int request, bit [7:0] intent, data_t clean,
                             output bit [6:0] tag_out);
      bit [7:0] head;
      bit [6:0] tag;
      bit reissue;
      bit has_slot = 1'b0;
      beat_t stored = '0;
      int decode_marks [$];
      int test_marks [$];
      decode_t results [$];
      expected_beat_t expected;
      bit [2:0] final_class [$];
      int persistent_pin [$];
      int state;

      tag_out = '0;
      if (tag_queue.size() == 0) begin
        counters[COUNT_DROPPED].add(cycle, cycle + 4);
        dropped_count++;
        return 0;
      end
      head = tag_queue.pop_front();
      tag = head[6:0];
      reissue = head[7];
      tag_out = tag;
      beats_taken++;
      if (ctrl_open || (cycle >= ctrl_begin - 12 && cycle <= ctrl_end + 2)) begin
        fault("bench: a read beat arrived while CTRL changed");
      end

      // Raw store
      if (reissue && slot_raw.exists(int'(tag))) begin
        stored = slot_raw[int'(tag)];
        slot_raw.delete(int'(tag));
        has_slot = 1'b1;
        slot_release_cycles.push_back(cycle);
      end
      if (!reissue && slot_raw.exists(int'(tag))) fault($sformatf("bench: tag %0d reused while it holds a slot", tag));

      // Decode with every mark that cycle 2 may see. The mark test of a persistent pin uses
      // cycle 5, and a hardware update stands from cycle 6.
      possible_marks(cycle + 2, decode_marks);
      foreach (decode_marks[i]) results.push_back(ecc_code::decode(raw, correct_enable, decode_marks[i]));
      foreach (results[i]) begin
        if (results[i].correctable != results[0].correctable) fault($sformatf("bench: the decode of tag %0d depends on a mark that is changing", tag));
      end

      // Class, slot and retry
      state = reissue ? 0 : slot_state(cycle);
      foreach (results[i]) begin
        bit [2:0] class_code = results[i].class_code;
        if (!results[i].correctable) begin
          if (!reissue && retry_enable && state == 2) fault($sformatf("bench: raw store occupancy uncertain for tag %0d", tag));
          class_code = (!reissue && retry_enable && state == 0) ? CLASS_RETRY : CLASS_FINAL;
        end
        final_class.push_back(class_code);
      end
      if (final_class[0] == CLASS_RETRY) slot_raw[int'(tag)] = raw;
      else if (!reissue && state == 0) slot_reserve_cycles.push_back(cycle);

      // Persistent pin
      foreach (results[i]) begin
        int pin = -1;
        if (has_slot && results[i].class_code == CLASS_PIN) pin = results[i].pin;
        if (has_slot && results[i].class_code == CLASS_ERASURE && results[i].pin != decode_marks[i]) pin = results[i].pin;
        if (pin >= 0 && ecc_code::beat_symbol(stored, pin) != ecc_code::beat_symbol(raw, pin)) pin = -1;
        persistent_pin.push_back(pin);
      end
      foreach (persistent_pin[i]) begin
        if (persistent_pin[i] != persistent_pin[0]) fault($sformatf("bench: the persistent pin of tag %0d depends on a changing mark", tag));
      end
      if (persistent_pin[0] >= 0) begin
        int pin = persistent_pin[0];
        int set_count = 0;
        log_event_t entry;
        possible_marks(cycle + 5, test_marks);
        foreach (test_marks[i]) set_count += (test_marks[i] >= 0);
        counters[COUNT_PERSISTENT].add(cycle + 3, cycle + 8);
        persistent_count++;
        entry.earliest = cycle + 3;
        entry.latest = cycle + 8;
        entry.class_code = final_class[0];
        entry.class_other = final_class[final_class.size() - 1];
        entry.tag = tag;
        entry.pin = pin;
        entry.syndrome = results[0].syndrome;
        entry.event_other = 0;
        if (set_count == test_marks.size() || !auto_mark_enable) begin
          entry.event_code = EVENT_PERSISTENT;
        end else if (set_count == 0) begin
          entry.event_code = EVENT_MARK_SET;
          add_mark_entry(cycle + 6, pin, 1'b1);
        end else begin
          if (!(mark_write_open && mark_write_pin >= 0)) fault("bench: the mark test of a persistent pin is ambiguous");
          entry.event_code = EVENT_MARK_SET;
          entry.event_other = EVENT_PERSISTENT;
          window_marks.push_back(pin);
        end
        log_add(entry);
      end

      // Counters and log of the return buffer write
      if (results[0].correctable && final_class[0] inside {CLASS_PIN, CLASS_LANE, CLASS_ERASURE}) begin
        counters[COUNT_CORRECTED].add(cycle + 5, cycle + 12);
      end
      if (!results[0].correctable) begin
        log_event_t entry;
        counters[COUNT_UNCORRECTABLE].add(cycle + 5, cycle + 12);
        entry.earliest = cycle + 5;
        entry.latest = cycle + 12;
        entry.event_code = EVENT_UNCORRECTABLE;
        entry.event_other = 0;
        entry.class_code = final_class[0];
        entry.class_other = final_class[0];
        entry.tag = tag;
        entry.pin = 0;
        entry.syndrome = results[0].syndrome;
        log_add(entry);
      end

      // Intended outcome of the bench. Patterns beyond the code's reach may be miscorrected,
      // so a bench pattern without an intent is not held to the data written.
      foreach (results[i]) begin
        if (intent != 0 && !intent[final_class[i]]) begin
          fault($sformatf("bench: tag %0d decodes as class %0d, the injected pattern intends classes %b", tag, final_class[i], intent));
        end
        if (intent != 0 && results[i].correctable && results[i].class_code != CLASS_UNCHECKED && results[i].data != clean) begin
          fault($sformatf("bench: tag %0d corrected with class %0d differs from the data written", tag, results[i].class_code));
        end
      end

      // Expected return
      expected.arrival = cycle;
      expected.tag = tag;
      expected.reissue = reissue;
      expected.choices = 0;
      foreach (results[i]) begin
        bit known = 1'b0;
        for (int j = 0; j < expected.choices; j++) begin
          if (expected.class_code[j] == final_class[i] && expected.data[j] == results[i].data) known = 1'b1;
        end
        if (!known && expected.choices < 3) begin
          expected.data[expected.choices] = results[i].data;
          expected.class_code[expected.choices] = final_class[i];
          expected.choices++;
        end
      end
      expected.raw = raw;
      expected.syndrome = results[0].syndrome;
      expected.request = request;
      expected.presented = -1;
      expected.late_reported = 1'b0;
      expected_beats.push_back(expected);
      return 1;
    endfunction

    // Fabric return

    function void fab_accept(longint cycle, data_t data, bit [6:0] tag, bit poison, bit [2:0] class_code);
      expected_beat_t expected;
      int match = -1;
      bit [2:0] taken_class;
      if (expected_beats.size() == 0) begin
        fault($sformatf("unexpected beat on fab_rd: tag %0d class %0d", tag, class_code));
        return;
      end
      expected = expected_beats.pop_front();
      for (int i = 0; i < expected.choices; i++) begin
        if (match < 0 && expected.class_code[i] == class_code && expected.data[i] == data) match = i;
      end
      if (tag != expected.tag) begin
        fault($sformatf("fab_rd tag %0d, expected tag %0d (beat taken at cycle %0d)", tag, expected.tag, expected.arrival));
      end
      if (match < 0) begin
        string pins = "";
        for (int p = 0; p < DQ_PINS; p++) begin
          if (ecc_code::data_symbol(data, p) != ecc_code::data_symbol(expected.data[0], p)) pins = {pins, $sformatf(" %0d", p)};
        end
        fault($sformatf("fab_rd tag %0d: class %0d poison %0d, expected class %0d%s; data differs on pins [%s ] (syndrome %08h, beat taken at cycle %0d)",
                        tag, class_code, poison, expected.class_code[0],
                        (expected.choices > 1) ? $sformatf(" or %0d", expected.class_code[1]) : "",
                        pins, expected.syndrome, expected.arrival));
        taken_class = expected.class_code[0];
      end else begin
        taken_class = class_code;
      end
      if (poison != (class_code inside {CLASS_RETRY, CLASS_FINAL})) begin
        fault($sformatf("fab_rd tag %0d: poison %0d with class %0d", tag, poison, class_code));
      end
      class_count[taken_class]++;
      if (taken_class == CLASS_RETRY) expected_retries.push_back('{tag: expected.tag, earliest: cycle + 1});
      else expected_dones.push_back('{tag: expected.tag, earliest: cycle + 1, latest: cycle + 2});
    endfunction

    // Retry and release links

    function void retry_seen(longint cycle, bit [6:0] tag, bit taken);
      if (expected_retries.size() == 0) begin
        fault($sformatf("unexpected retry request for tag %0d", tag));
        return;
      end
      if (tag != expected_retries[0].tag || cycle < expected_retries[0].earliest) begin
        fault($sformatf("retry request for tag %0d, expected tag %0d no earlier than cycle %0d",
                        tag, expected_retries[0].tag, expected_retries[0].earliest));
      end
      if (taken) begin
        void'(expected_retries.pop_front());
        counters[COUNT_RETRIES].add(cycle, cycle + 4);
      end
    endfunction

    function void done_seen(longint cycle, bit [6:0] tag);
      if (expected_dones.size() == 0) begin
        fault($sformatf("unexpected sch_done for tag %0d", tag));
        return;
      end
      if (tag != expected_dones[0].tag || cycle < expected_dones[0].earliest || cycle > expected_dones[0].latest) begin
        fault($sformatf("sch_done for tag %0d at cycle %0d, expected tag %0d at cycle %0d to %0d",
                        tag, cycle, expected_dones[0].tag, expected_dones[0].earliest, expected_dones[0].latest));
      end
      void'(expected_dones.pop_front());
    endfunction

    function void tick(longint cycle);
      if (expected_dones.size() > 0 && expected_dones[0].latest < cycle) begin
        fault($sformatf("no sch_done for tag %0d by cycle %0d", expected_dones[0].tag, expected_dones[0].latest));
        void'(expected_dones.pop_front());
      end
    endfunction

    // Registers

    function bit [31:0] mark_register(longint cycle);
      int pin = mark_at(cycle);
      if (pin < 0) return 32'h0;
      return {22'h0, mark_hardware_at(cycle), 1'b1, 2'b00, 6'(pin)};
    endfunction

    function int slots_held();
      return slot_raw.size();
    endfunction

    // Events past the eighth one certainly after the clear can no longer be the first
    function void log_add(log_event_t entry);
      int certain = 0;
      foreach (log_events[i]) certain += (log_events[i].earliest > log_clear_end);
      if (certain < 8) log_events.push_back(entry);
    endfunction

    function void log_clear(longint begin_cycle, longint end_cycle);
      log_clear_begin = begin_cycle;
      log_clear_end = end_cycle;
      while (log_events.size() > 0 && log_events[0].latest < begin_cycle) void'(log_events.pop_front());
    endfunction

    // Check LOG_INFO and LOG_SYNDROME read between these cycles
    function void log_check(bit [31:0] info, bit [31:0] syndrome_value, longint read_begin, longint read_end);
      log_event_t possible [$];
      log_event_t certain [$];
      bit matched = 1'b0;
      foreach (log_events[i]) begin
        if (log_events[i].latest >= log_clear_begin && log_events[i].earliest <= read_end) possible.push_back(log_events[i]);
        if (log_events[i].earliest > log_clear_end && log_events[i].latest < read_begin) certain.push_back(log_events[i]);
      end
      if (possible.size() == 0) begin
        if (info != 0) fault($sformatf("LOG_INFO %08h, expected 0", info));
        return;
      end
      if (certain.size() > 0 && !info[0]) fault($sformatf("LOG_INFO %08h has no valid event", info));
      if (certain.size() >= 2 && !info[1]) fault($sformatf("LOG_INFO %08h lacks the overflow of %0d events", info, certain.size()));
      if (possible.size() <= 1 && info[1]) fault($sformatf("LOG_INFO %08h shows overflow after one event", info));
      if ((info & 32'hFFC0_8080) != 0) fault($sformatf("LOG_INFO %08h sets bits outside its fields", info));
      if (!info[0]) return;
      foreach (possible[i]) begin
        bit first = 1'b1;
        foreach (possible[j]) begin
          if (possible[j].earliest > log_clear_end && possible[j].latest < possible[i].earliest) first = 1'b0;
        end
        if (first && (int'(info[3:2]) == possible[i].event_code || (possible[i].event_other != 0 && int'(info[3:2]) == possible[i].event_other)) &&
            (info[6:4] == possible[i].class_code || info[6:4] == possible[i].class_other) &&
            info[14:8] == possible[i].tag && int'(info[21:16]) == possible[i].pin &&
            syndrome_value == possible[i].syndrome) begin
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fault($sformatf("LOG_INFO %08h LOG_SYNDROME %08h, expected event %0d class %0d tag %0d pin %0d syndrome %08h",
                        info, syndrome_value, possible[0].event_code, possible[0].class_code, possible[0].tag,
                        possible[0].pin, possible[0].syndrome));
      end
    endfunction

    function bit idle();
      return expected_beats.size() == 0 && expected_dones.size() == 0;
    endfunction
  endclass

endpackage
