// Penticton-ECC top-level testbench

`timescale 1ns / 1ps

module penticton_ecc_tb;
  import ecc_model_pkg::*;

  // Tag states of the scheduler
  localparam int TAG_FREE = 0;
  localparam int TAG_OFFERED = 1;
  localparam int TAG_ISSUED = 2;
  localparam int TAG_REISSUE_PENDING = 3;

  // Classes a bench pattern intends
  localparam bit [7:0] INTENT_ANY = 8'b0000_0000;
  localparam bit [7:0] INTENT_CLEAN = 8'b0000_0001;
  localparam bit [7:0] INTENT_PIN = 8'b0000_0010;
  localparam bit [7:0] INTENT_LANE = 8'b0000_0100;
  localparam bit [7:0] INTENT_ERASURE = 8'b0000_1000;
  localparam bit [7:0] INTENT_RETRY = 8'b0001_0000;
  localparam bit [7:0] INTENT_FINAL = 8'b0010_0000;
  localparam bit [7:0] INTENT_UNCHECKED = 8'b0100_0000;

  typedef struct {
    int       channel;
    bit       from_written;
    longint   address;
    beat_t    first_mask;
    beat_t    reissue_mask;
    bit [7:0] intent_first;
    bit [7:0] intent_reissue;
  } read_request_t;

  typedef struct {
    longint   due;
    int       request;
    bit       reissue;
    bit [6:0] tag;
  } phy_entry_t;

  typedef struct {
    int       request;
    bit [6:0] tag;
    beat_t    raw;
    data_t    clean;
    bit [7:0] intent;
  } dfi_beat_t;

  typedef struct {
    longint due;
    beat_t  beat;
    longint address;
  } write_expect_t;

  typedef struct {
    bit [6:0] tag;
    longint   ready;
  } reissue_t;

  // Clocks, resets and ports

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [1:0] fab_wr_valid = '0;
  logic [1:0] fab_wr_ready;
  logic [255:0] fab_wr_data [2];
  logic [1:0] dfi_wrdata_en;
  logic [287:0] dfi_wrdata [2];
  logic [1:0] sch_rd_valid = '0;
  logic [1:0] sch_rd_ready;
  logic [6:0] sch_rd_tag [2];
  logic [1:0] sch_rd_retry = '0;
  logic [1:0] dfi_rddata_valid = '0;
  logic [287:0] dfi_rddata [2];
  logic [1:0] fab_rd_valid;
  logic [1:0] fab_rd_ready = '0;
  logic [255:0] fab_rd_data [2];
  logic [6:0] fab_rd_tag [2];
  logic [1:0] fab_rd_poison;
  logic [2:0] fab_rd_class [2];
  logic [1:0] sch_retry_valid;
  logic [1:0] sch_retry_ready = '0;
  logic [6:0] sch_retry_tag [2];
  logic [1:0] sch_done_valid;
  logic [6:0] sch_done_tag [2];
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  penticton_ecc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .fab_wr_valid_pc0(fab_wr_valid[0]),
    .fab_wr_ready_pc0(fab_wr_ready[0]),
    .fab_wr_data_pc0(fab_wr_data[0]),
    .dfi_wrdata_en_pc0(dfi_wrdata_en[0]),
    .dfi_wrdata_pc0(dfi_wrdata[0]),
    .fab_wr_valid_pc1(fab_wr_valid[1]),
    .fab_wr_ready_pc1(fab_wr_ready[1]),
    .fab_wr_data_pc1(fab_wr_data[1]),
    .dfi_wrdata_en_pc1(dfi_wrdata_en[1]),
    .dfi_wrdata_pc1(dfi_wrdata[1]),
    .sch_rd_valid_pc0(sch_rd_valid[0]),
    .sch_rd_ready_pc0(sch_rd_ready[0]),
    .sch_rd_tag_pc0(sch_rd_tag[0]),
    .sch_rd_retry_pc0(sch_rd_retry[0]),
    .sch_rd_valid_pc1(sch_rd_valid[1]),
    .sch_rd_ready_pc1(sch_rd_ready[1]),
    .sch_rd_tag_pc1(sch_rd_tag[1]),
    .sch_rd_retry_pc1(sch_rd_retry[1]),
    .dfi_rddata_valid_pc0(dfi_rddata_valid[0]),
    .dfi_rddata_pc0(dfi_rddata[0]),
    .fab_rd_valid_pc0(fab_rd_valid[0]),
    .fab_rd_ready_pc0(fab_rd_ready[0]),
    .fab_rd_data_pc0(fab_rd_data[0]),
    .fab_rd_tag_pc0(fab_rd_tag[0]),
    .fab_rd_poison_pc0(fab_rd_poison[0]),
    .fab_rd_class_pc0(fab_rd_class[0]),
    .dfi_rddata_valid_pc1(dfi_rddata_valid[1]),
    .dfi_rddata_pc1(dfi_rddata[1]),
    .fab_rd_valid_pc1(fab_rd_valid[1]),
    .fab_rd_ready_pc1(fab_rd_ready[1]),
    .fab_rd_data_pc1(fab_rd_data[1]),
    .fab_rd_tag_pc1(fab_rd_tag[1]),
    .fab_rd_poison_pc1(fab_rd_poison[1]),
    .fab_rd_class_pc1(fab_rd_class[1]),
    .sch_retry_valid_pc0(sch_retry_valid[0]),
    .sch_retry_ready_pc0(sch_retry_ready[0]),
    .sch_retry_tag_pc0(sch_retry_tag[0]),
    .sch_done_valid_pc0(sch_done_valid[0]),
    .sch_done_tag_pc0(sch_done_tag[0]),
    .sch_retry_valid_pc1(sch_retry_valid[1]),
    .sch_retry_ready_pc1(sch_retry_ready[1]),
    .sch_retry_tag_pc1(sch_retry_tag[1]),
    .sch_done_valid_pc1(sch_done_valid[1]),
    .sch_done_tag_pc1(sch_done_tag[1]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state

  string test_name = "clean";
  int seed = 1;
  real period_ns = 0.909;
  longint cycle = 0;
  longint watchdog_limit = 400000;

  // Failures
  int failure_count = 0;
  string failure_first = "";

  // Random numbers
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // Scheduler
  int tag_state [2][128];
  int tag_request [2][128];
  int pending_reads [2][$];
  reissue_t reissue_queue [2][$];
  bit offer_valid [2];
  bit [6:0] offer_tag [2];
  bit offer_retry [2];
  int issue_percent [2];
  int read_written_percent [2];
  bit reissue_enable [2];
  int reissue_delay_max [2];
  string issue_pattern [2];
  int pattern_position [2];
  read_request_t requests [$];
  int read_locks [longint];
  longint next_address [2];
  int reads_issued [2];
  int reissues_issued [2];
  bit relaxed_intent = 1'b0;
  longint previous_reissue_arrival [2];
  int reissue_pairs [2];

  // PHY
  phy_entry_t phy_queue [2][$];
  dfi_beat_t dfi_current [2];
  int latency_min [2];
  int latency_max [2];
  longint last_due [2];
  beat_t memory [longint];

  // Fabric
  int fab_ready_percent [2];
  int retry_ready_percent [2];
  int write_percent [2];
  bit write_offer_valid [2];
  data_t write_offer_data [2];
  longint write_offer_address [2];
  write_expect_t expected_writes [2][$];
  longint written_addresses [2][$];

  // Output history
  bit [63:0] ready_history [2];
  bit previous_fab_stall [2];
  data_t previous_fab_data [2];
  bit [6:0] previous_fab_tag [2];
  bit previous_fab_poison [2];
  bit [2:0] previous_fab_class [2];
  bit previous_retry_stall [2];
  bit [6:0] previous_retry_tag [2];
  longint last_taken [2];
  longint retry_first_seen [2];

  // Core reset
  bit core_reset_active = 1'b0;
  bit reset_bypass = 1'b0;
  int wipe_delay = 3;
  int release_hold = 2;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = 0;
  longint ignore_outputs_until = 64'h7FFF_FFFF;
  bit reset_wiped [2];
  bit link_open [2];
  bit write_ready_seen [2];
  bit link_late_reported [2];
  bit write_late_reported [2];

  // Register port
  int register_reset_edges = 0;
  int request_low_edges = 0;
  bit previous_ack = 1'b0;
  int access_min_cycles = 1000;
  int access_max_cycles = 0;
  int access_count = 0;
  bit [31:0] ctrl_value = CTRL_RESET;

  // Figures
  longint fixed_latency [2];
  longint latency_low [2];
  longint latency_high [2];
  int latency_samples [2];
  longint link_open_offset [2];
  longint write_ready_offset [2];
  bit measure = 1'b0;
  longint read_first [2];
  longint read_last [2];
  longint read_beats [2];
  longint write_first [2];
  longint write_last [2];
  longint write_beats [2];
  int max_queue_seen [2];
  int popped_previous [2];
  int done_delay_low = 100;
  int done_delay_high = 0;
  longint retry_delay_low = 1000;
  longint retry_delay_high = 0;
  longint fab_accept_cycle [2];

  ecc_channel_model model [2];

  // Helpers

  function automatic void fail(string message);
    failure_count++;
    if (failure_count == 1) failure_first = message;
    if (failure_count <= 40) $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic symbol_t random_symbol();
    return symbol_t'(random_below(255) + 1);
  endfunction

  function automatic data_t random_data();
    data_t data;
    for (int i = 0; i < 4; i++) data[64 * i +: 64] = random64();
    return data;
  endfunction

  function automatic beat_t random_beat();
    beat_t beat;
    for (int i = 0; i < 4; i++) beat[64 * i +: 64] = random64();
    beat[287:256] = 32'(random64());
    return beat;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Content of an address that the bench never wrote
  function automatic data_t address_data(int pc, longint address);
    data_t data;
    if (address % 97 == 0) return '0;
    if (address % 89 == 0) return '1;
    for (int i = 0; i < 4; i++) data[64 * i +: 64] = mix64(64'(address) * 4 + 64'(i) + (64'(pc) << 56) + 64'(seed) * 64'h9E37_79B9);
    return data;
  endfunction

  function automatic longint memory_key(int pc, longint address);
    return (longint'(pc) << 44) | address;
  endfunction

  function automatic beat_t memory_read(int pc, longint address);
    longint key = memory_key(pc, address);
    if (memory.exists(key)) return memory[key];
    return ecc_code::encode(address_data(pc, address));
  endfunction

  function automatic beat_t pin_error(int pin, symbol_t value);
    return ecc_code::symbol_error(pin, value);
  endfunction

  function automatic bit uncorrectable(beat_t error, int mark);
    decode_t result = ecc_code::decode(error, 1'b1, -1);
    if (result.correctable) return 1'b0;
    if (mark < 0) return 1'b1;
    result = ecc_code::decode(error, 1'b1, mark);
    return !result.correctable;
  endfunction

  // One bad pin whose symbol differs from the first issue, so no pin is persistent
  function automatic beat_t reissue_pin_error(beat_t first_mask);
    int pin = random_below(PINS);
    symbol_t value;
    do value = random_symbol(); while (value == ecc_code::beat_symbol(first_mask, pin));
    return pin_error(pin, value);
  endfunction

  // Two bad pins off the given pin, uncorrectable with and without that mark
  function automatic beat_t double_error(int avoid);
    beat_t error;
    decode_t result;
    int first;
    int second;
    do begin
      first = random_below(PINS);
      second = random_below(PINS);
      error = pin_error(first, random_symbol()) ^ pin_error(second, random_symbol());
      result = ecc_code::decode(error, 1'b1, -1);
      if (avoid >= 0 && result.correctable == 1'b0) result = ecc_code::decode(error, 1'b1, avoid);
    end while (first == second || first == avoid || second == avoid || result.correctable);
    return error;
  endfunction

  function automatic beat_t lane_pattern(int lane, int transfer, int minimum_bits);
    symbol_t pattern;
    do pattern = random_symbol(); while (ecc_code::popcount8(pattern) < minimum_bits);
    return ecc_code::lane_error(lane, transfer, pattern);
  endfunction

  function automatic int add_read(int pc, beat_t first_mask, beat_t reissue_mask, bit [7:0] intent_first,
                                  bit [7:0] intent_reissue);
    read_request_t request;
    request.channel = pc;
    request.from_written = chance(read_written_percent[pc]);
    request.address = -1;
    request.first_mask = first_mask;
    request.reissue_mask = reissue_mask;
    request.intent_first = relaxed_intent ? INTENT_ANY : intent_first;
    request.intent_reissue = relaxed_intent ? INTENT_ANY : intent_reissue;
    requests.push_back(request);
    pending_reads[pc].push_back(requests.size() - 1);
    return requests.size() - 1;
  endfunction

  function automatic void add_clean_reads(int pc, int count);
    for (int i = 0; i < count; i++) void'(add_read(pc, '0, '0, INTENT_CLEAN, INTENT_CLEAN));
  endfunction

  // Spurious PHY beats that no read asked for
  function automatic void add_spurious_beats(int pc, int count, longint first_due);
    longint due = first_due;
    for (int i = 0; i < count; i++) begin
      if (due <= last_due[pc]) due = last_due[pc] + 1;
      phy_queue[pc].push_back('{due: due, request: -1, reissue: 1'b0, tag: 7'd0});
      last_due[pc] = due;
      due++;
    end
  endfunction

  function automatic void set_latency(int pc, int low, int high);
    latency_min[pc] = low;
    latency_max[pc] = high;
  endfunction

  // Scheduler and PHY

  function automatic int find_free_tag(int pc);
    int start = random_below(TAGS);
    for (int i = 0; i < TAGS; i++) begin
      int tag = (start + i) % TAGS;
      if (tag_state[pc][tag] == TAG_FREE) return tag;
    end
    return -1;
  endfunction

  function automatic longint choose_read_address(int pc, bit from_written);
    if (from_written && written_addresses[pc].size() > 0) begin
      longint address = written_addresses[pc][random_below(written_addresses[pc].size())];
      if (!(write_offer_valid[pc] && write_offer_address[pc] == address)) return address;
    end
    next_address[pc]++;
    return next_address[pc];
  endfunction

  function automatic void lock_address(int pc, longint address);
    longint key = memory_key(pc, address);
    if (read_locks.exists(key)) read_locks[key]++;
    else read_locks[key] = 1;
  endfunction

  function automatic void unlock_address(int pc, longint address);
    longint key = memory_key(pc, address);
    if (read_locks.exists(key)) begin
      read_locks[key]--;
      if (read_locks[key] <= 0) read_locks.delete(key);
    end
  endfunction

  function automatic void offer_first_issue(int pc, int tag);
    int id = pending_reads[pc].pop_front();
    requests[id].address = choose_read_address(pc, requests[id].from_written);
    lock_address(pc, requests[id].address);
    tag_state[pc][tag] = TAG_OFFERED;
    tag_request[pc][tag] = id;
    offer_valid[pc] = 1'b1;
    offer_tag[pc] = 7'(tag);
    offer_retry[pc] = 1'b0;
  endfunction

  function automatic void offer_reissue(int pc);
    reissue_t entry = reissue_queue[pc].pop_front();
    tag_state[pc][entry.tag] = TAG_OFFERED;
    offer_valid[pc] = 1'b1;
    offer_tag[pc] = entry.tag;
    offer_retry[pc] = 1'b1;
  endfunction

  function automatic void choose_offer(int pc, longint next_edge);
    bit reissue_ready = reissue_enable[pc] && reissue_queue[pc].size() > 0 && reissue_queue[pc][0].ready <= next_edge;
    bit first_ready = pending_reads[pc].size() > 0 && chance(issue_percent[pc]);
    int tag = first_ready ? find_free_tag(pc) : -1;
    bit take_reissue;
    first_ready = first_ready && tag >= 0;
    if (!reissue_ready && !first_ready) return;
    take_reissue = reissue_ready;
    if (issue_pattern[pc].len() > 0 && reissue_ready && first_ready) begin
      take_reissue = issue_pattern[pc][pattern_position[pc] % issue_pattern[pc].len()] == "R";
    end
    if (issue_pattern[pc].len() > 0) pattern_position[pc]++;
    if (take_reissue) offer_reissue(pc);
    else offer_first_issue(pc, tag);
  endfunction

  function automatic void tag_accepted(int pc, longint clock_edge);
    int latency = latency_min[pc] + random_below(latency_max[pc] - latency_min[pc] + 1);
    longint due = clock_edge + longint'(latency);
    bit [6:0] tag = offer_tag[pc];
    if (due <= last_due[pc]) due = last_due[pc] + 1;
    if (due - clock_edge >= longint'(DRAIN_CYCLES - 4)) fail("bench: PHY latency reaches the drain time");
    last_due[pc] = due;
    model[pc].tag_accept(clock_edge, tag, offer_retry[pc]);
    phy_queue[pc].push_back('{due: due, request: tag_request[pc][tag], reissue: offer_retry[pc], tag: tag});
    tag_state[pc][tag] = TAG_ISSUED;
    offer_valid[pc] = 1'b0;
    if (offer_retry[pc]) reissues_issued[pc]++;
    else reads_issued[pc]++;
  endfunction

  function automatic void release_tag(int pc, bit [6:0] tag);
    if (tag_state[pc][tag] != TAG_ISSUED) begin
      fail($sformatf("pc%0d: sch_done for tag %0d, which has no read outstanding", pc, tag));
      return;
    end
    tag_state[pc][tag] = TAG_FREE;
    if (tag_request[pc][tag] >= 0) unlock_address(pc, requests[tag_request[pc][tag]].address);
    tag_request[pc][tag] = -1;
  endfunction

  // The block forgets every tag on a core reset, so the scheduler frees them too
  function automatic void scheduler_reset(int pc);
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[pc][tag] == TAG_ISSUED) begin
        if (tag_request[pc][tag] >= 0) unlock_address(pc, requests[tag_request[pc][tag]].address);
        tag_state[pc][tag] = TAG_FREE;
        tag_request[pc][tag] = -1;
      end
    end
  endfunction

  function automatic void make_write_offer(int pc);
    longint address = -1;
    for (int i = 0; i < 8 && address < 0; i++) begin
      longint candidate = longint'(random_below(256));
      if (!read_locks.exists(memory_key(pc, candidate))) address = candidate;
    end
    if (address < 0) begin
      next_address[pc]++;
      address = next_address[pc];
    end
    write_offer_valid[pc] = 1'b1;
    write_offer_data[pc] = random_data();
    write_offer_address[pc] = address;
  endfunction

  function automatic void drive_phy(int pc, longint next_edge);
    if (phy_queue[pc].size() > 0 && phy_queue[pc][0].due < next_edge) begin
      fail($sformatf("bench: PHY beat due at cycle %0d was missed", phy_queue[pc][0].due));
      void'(phy_queue[pc].pop_front());
    end
    if (phy_queue[pc].size() > 0 && phy_queue[pc][0].due == next_edge) begin
      phy_entry_t entry = phy_queue[pc].pop_front();
      beat_t clean_beat;
      dfi_beat_t beat;
      if (entry.request >= 0) begin
        read_request_t request = requests[entry.request];
        clean_beat = memory_read(pc, request.address);
        beat.raw = clean_beat ^ (entry.reissue ? request.reissue_mask : request.first_mask);
        beat.intent = entry.reissue ? request.intent_reissue : request.intent_first;
      end else begin
        clean_beat = ecc_code::encode(random_data());
        beat.raw = clean_beat;
        beat.intent = INTENT_ANY;
      end
      beat.request = entry.request;
      beat.tag = entry.tag;
      beat.clean = ecc_code::beat_data(clean_beat);
      dfi_current[pc] = beat;
      dfi_rddata_valid[pc] = 1'b1;
      dfi_rddata[pc] = beat.raw;
    end else begin
      dfi_rddata_valid[pc] = 1'b0;
      dfi_rddata[pc] = random_beat();
    end
  endfunction

  // Drive the inputs of one pseudo-channel for the next rising edge
  function automatic void drive_channel(int pc);
    longint next_edge = cycle + 1;

    // Tag link
    if (!offer_valid[pc]) choose_offer(pc, next_edge);
    sch_rd_valid[pc] = offer_valid[pc];
    sch_rd_tag[pc] = offer_valid[pc] ? offer_tag[pc] : 7'(random64());
    sch_rd_retry[pc] = offer_valid[pc] ? offer_retry[pc] : random64() % 2 == 0;

    // PHY
    drive_phy(pc, next_edge);

    // Fabric return and retry link
    fab_rd_ready[pc] = chance(fab_ready_percent[pc]);
    sch_retry_ready[pc] = chance(retry_ready_percent[pc]);

    // Fabric write
    if (!write_offer_valid[pc] && write_percent[pc] > 0 && chance(write_percent[pc])) make_write_offer(pc);
    fab_wr_valid[pc] = write_offer_valid[pc];
    fab_wr_data[pc] = write_offer_valid[pc] ? write_offer_data[pc] : random_data();
  endfunction

  // Monitor of one pseudo-channel at a rising edge

  function automatic bit ready_held(int pc, longint clock_edge, longint first, longint last);
    for (longint x = first; x <= last; x++) begin
      if (clock_edge - x > 63 || clock_edge - x < 0) return 1'b0;
      if (!ready_history[pc][6'(clock_edge - x)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void wipe_channel(int pc, longint clock_edge);
    model[pc].reset_wipe(clock_edge);
    ctrl_value = CTRL_RESET;
    scheduler_reset(pc);
    expected_writes[pc].delete();
    reset_wiped[pc] = 1'b1;
    link_open[pc] = 1'b0;
    write_ready_seen[pc] = 1'b0;
    link_late_reported[pc] = 1'b0;
    write_late_reported[pc] = 1'b0;
    previous_fab_stall[pc] = 1'b0;
    previous_retry_stall[pc] = 1'b0;
    last_taken[pc] = -1000;
  endfunction

  function automatic void beat_arrived(int pc, longint clock_edge);
    dfi_beat_t beat = dfi_current[pc];
    bit [6:0] tag;
    int taken = model[pc].beat_arrive(clock_edge, beat.raw, beat.request, beat.intent, beat.clean, tag);
    if (taken != 0 && beat.request < 0) fail($sformatf("pc%0d: bench: a spurious PHY beat found tag %0d", pc, tag));
    if (taken != 0 && beat.request >= 0 && tag != beat.tag) begin
      fail($sformatf("pc%0d: bench: model gives tag %0d to the beat of tag %0d", pc, tag, beat.tag));
    end
    if (taken != 0 && model[pc].expected_beats[$].reissue) begin
      if (previous_reissue_arrival[pc] == clock_edge - 1) reissue_pairs[pc]++;
      previous_reissue_arrival[pc] = clock_edge;
    end
  endfunction

  function automatic void check_latency(int pc, longint clock_edge);
    expected_beat_t head;
    longint latency;
    if (model[pc].expected_beats.size() == 0) return;
    head = model[pc].expected_beats[0];
    if (head.presented >= 0) return;

    // First edge at which the head is on the outputs
    if (fab_rd_valid[pc]) begin
      model[pc].expected_beats[0].presented = clock_edge - 1;
      latency = clock_edge - 1 - head.arrival;
      if (ready_held(pc, clock_edge, head.arrival + 1, clock_edge) && last_taken[pc] <= head.arrival + 12) begin
        if (latency > 13) fail($sformatf("pc%0d: tag %0d presented %0d cycles after the edge that took it", pc, head.tag, latency));
        if (latency < latency_low[pc]) latency_low[pc] = latency;
        if (latency > latency_high[pc]) latency_high[pc] = latency;
        latency_samples[pc]++;
      end
      if (ready_held(pc, clock_edge, head.arrival - 12, clock_edge) && last_taken[pc] <= head.arrival + 11) begin
        if (fixed_latency[pc] < 0) fixed_latency[pc] = latency;
        else if (latency != fixed_latency[pc]) begin
          fail($sformatf("pc%0d: tag %0d presented after %0d cycles, earlier beats after %0d with nothing waiting",
                         pc, head.tag, latency, fixed_latency[pc]));
        end
      end
      return;
    end

    // Bound of 13 cycles when the fabric is ready and nothing waits
    if (!head.late_reported && clock_edge - 1 > head.arrival + 13 && ready_held(pc, clock_edge, head.arrival + 1, clock_edge) &&
        last_taken[pc] <= head.arrival + 12) begin
      fail($sformatf("pc%0d: tag %0d not presented within 13 cycles of the edge that took it at cycle %0d",
                     pc, head.tag, head.arrival));
      model[pc].expected_beats[0].late_reported = 1'b1;
    end
  endfunction

  function automatic void monitor_channel(int pc);
    longint clock_edge = cycle;
    bit before_wipe = core_reset_active && clock_edge < reset_fall_edge + wipe_delay;
    bit held;
    int queued_before;

    // Wipe the model once the core reset has acted
    if (core_reset_active && !reset_wiped[pc] && clock_edge >= reset_fall_edge + wipe_delay) wipe_channel(pc, clock_edge);
    ready_history[pc] = {ready_history[pc][62:0], fab_rd_ready[pc]};
    if (clock_edge < ignore_outputs_until) return;

    // Outputs are idle during the core reset and its release
    held = (core_reset_active && clock_edge >= reset_fall_edge + wipe_delay) ||
           (!core_reset_active && clock_edge <= reset_rise_edge + release_hold);
    if (held) begin
      if (fab_rd_valid[pc] || sch_retry_valid[pc] || sch_done_valid[pc] || dfi_wrdata_en[pc] || sch_rd_ready[pc] ||
          fab_wr_ready[pc]) begin
        fail($sformatf("pc%0d: output active during core reset (fab_rd_valid %0d sch_retry_valid %0d sch_done_valid %0d dfi_wrdata_en %0d sch_rd_ready %0d fab_wr_ready %0d)",
                       pc, fab_rd_valid[pc], sch_retry_valid[pc], sch_done_valid[pc], dfi_wrdata_en[pc],
                       sch_rd_ready[pc], fab_wr_ready[pc]));
      end
      if (dfi_rddata_valid[pc] && !core_reset_active && clock_edge >= reset_rise_edge + release_hold - 1) beat_arrived(pc, clock_edge);
      previous_fab_stall[pc] = 1'b0;
      previous_retry_stall[pc] = 1'b0;
      popped_previous[pc] = 0;
      return;
    end

    // Tag link ready
    if (!link_open[pc]) begin
      if (sch_rd_ready[pc]) begin
        link_open[pc] = 1'b1;
        link_open_offset[pc] = clock_edge - reset_rise_edge;
        if (clock_edge < reset_rise_edge + 253 + release_hold || clock_edge > reset_rise_edge + 266) begin
          fail($sformatf("pc%0d: sch_rd_ready rose %0d cycles after rst_n, the drain time is 256", pc, clock_edge - reset_rise_edge));
        end
      end else if (!link_late_reported[pc] && clock_edge > reset_rise_edge + 266) begin
        fail($sformatf("pc%0d: sch_rd_ready still 0 %0d cycles after rst_n", pc, clock_edge - reset_rise_edge));
        link_late_reported[pc] = 1'b1;
      end
    end else if (!before_wipe) begin
      // A tag taken by a beat frees its place one edge later
      if (sch_rd_ready[pc] != (model[pc].tag_queue.size() + popped_previous[pc] < TAG_QUEUE_DEPTH)) begin
        fail($sformatf("pc%0d: sch_rd_ready %0d with %0d tags queued", pc, sch_rd_ready[pc], model[pc].tag_queue.size()));
      end
    end
    if (model[pc].tag_queue.size() > max_queue_seen[pc]) max_queue_seen[pc] = model[pc].tag_queue.size();

    // Write link ready
    if (!write_ready_seen[pc]) begin
      if (fab_wr_ready[pc]) begin
        write_ready_seen[pc] = 1'b1;
        write_ready_offset[pc] = clock_edge - reset_rise_edge;
        if (clock_edge > reset_rise_edge + 2 * release_hold + 2) begin
          fail($sformatf("pc%0d: fab_wr_ready rose %0d cycles after rst_n", pc, clock_edge - reset_rise_edge));
        end
      end else if (!write_late_reported[pc] && clock_edge > reset_rise_edge + 2 * release_hold + 2) begin
        fail($sformatf("pc%0d: fab_wr_ready still 0 %0d cycles after rst_n", pc, clock_edge - reset_rise_edge));
        write_late_reported[pc] = 1'b1;
      end
    end else if (!before_wipe && !fab_wr_ready[pc]) begin
      fail($sformatf("pc%0d: fab_wr_ready is 0 outside reset", pc));
    end

    // Read beat from the PHY, then the tag of this edge
    queued_before = model[pc].tag_queue.size();
    if (dfi_rddata_valid[pc]) beat_arrived(pc, clock_edge);
    popped_previous[pc] = (model[pc].tag_queue.size() < queued_before) ? 1 : 0;
    if (sch_rd_valid[pc] && sch_rd_ready[pc]) tag_accepted(pc, clock_edge);

    // Fabric return
    if (!before_wipe && previous_fab_stall[pc]) begin
      if (!fab_rd_valid[pc] || fab_rd_data[pc] != previous_fab_data[pc] || fab_rd_tag[pc] != previous_fab_tag[pc] ||
          fab_rd_poison[pc] != previous_fab_poison[pc] || fab_rd_class[pc] != previous_fab_class[pc]) begin
        fail($sformatf("pc%0d: fab_rd outputs changed while fab_rd_ready was 0 (tag %0d to %0d, valid %0d)",
                       pc, previous_fab_tag[pc], fab_rd_tag[pc], fab_rd_valid[pc]));
      end
    end
    check_latency(pc, clock_edge);
    if (fab_rd_valid[pc] && fab_rd_ready[pc]) begin
      model[pc].fab_accept(clock_edge, fab_rd_data[pc], fab_rd_tag[pc], fab_rd_poison[pc], fab_rd_class[pc]);
      last_taken[pc] = clock_edge;
      fab_accept_cycle[pc] = clock_edge;
      if (measure) begin
        if (read_beats[pc] == 0) read_first[pc] = clock_edge;
        read_last[pc] = clock_edge;
        read_beats[pc]++;
      end
    end
    previous_fab_stall[pc] = fab_rd_valid[pc] && !fab_rd_ready[pc];
    previous_fab_data[pc] = fab_rd_data[pc];
    previous_fab_tag[pc] = fab_rd_tag[pc];
    previous_fab_poison[pc] = fab_rd_poison[pc];
    previous_fab_class[pc] = fab_rd_class[pc];

    // Retry link
    if (!before_wipe && previous_retry_stall[pc] && sch_retry_valid[pc] && sch_retry_tag[pc] != previous_retry_tag[pc]) begin
      fail($sformatf("pc%0d: sch_retry_tag changed from %0d to %0d while sch_retry_ready was 0", pc,
                     previous_retry_tag[pc], sch_retry_tag[pc]));
    end
    if (sch_retry_valid[pc]) begin
      if (model[pc].expected_retries.size() > 0 && retry_first_seen[pc] < 0) begin
        longint delay = clock_edge - (model[pc].expected_retries[0].earliest - 1);
        retry_first_seen[pc] = clock_edge;
        if (delay < retry_delay_low) retry_delay_low = delay;
        if (delay > retry_delay_high) retry_delay_high = delay;
      end
      model[pc].retry_seen(clock_edge, sch_retry_tag[pc], sch_retry_ready[pc]);
      if (sch_retry_ready[pc]) begin
        bit [6:0] tag = sch_retry_tag[pc];
        retry_first_seen[pc] = -1;
        if (tag_state[pc][tag] != TAG_ISSUED) fail($sformatf("pc%0d: retry request for tag %0d, which has no read outstanding", pc, tag));
        tag_state[pc][tag] = TAG_REISSUE_PENDING;
        reissue_queue[pc].push_back('{tag: tag, ready: clock_edge + 1 + longint'(random_below(reissue_delay_max[pc] + 1))});
      end
    end
    previous_retry_stall[pc] = sch_retry_valid[pc] && !sch_retry_ready[pc];
    previous_retry_tag[pc] = sch_retry_tag[pc];

    // Tag release
    if (sch_done_valid[pc]) begin
      if (model[pc].expected_dones.size() > 0) begin
        int delay = int'(clock_edge - (model[pc].expected_dones[0].earliest - 1));
        if (delay < done_delay_low) done_delay_low = delay;
        if (delay > done_delay_high) done_delay_high = delay;
      end
      model[pc].done_seen(clock_edge, sch_done_tag[pc]);
      release_tag(pc, sch_done_tag[pc]);
    end
    if (!before_wipe) model[pc].tick(clock_edge);

    // Write path
    if (fab_wr_valid[pc] && fab_wr_ready[pc]) begin
      expected_writes[pc].push_back('{due: clock_edge + 6, beat: ecc_code::encode(write_offer_data[pc]),
                                      address: write_offer_address[pc]});
      write_offer_valid[pc] = 1'b0;
      if (measure) begin
        if (write_beats[pc] == 0) write_first[pc] = clock_edge;
        write_last[pc] = clock_edge;
        write_beats[pc]++;
      end
    end
    while (expected_writes[pc].size() > 0 && expected_writes[pc][0].due < clock_edge) begin
      fail($sformatf("pc%0d: write beat due at cycle %0d missing on dfi_wrdata", pc, expected_writes[pc][0].due));
      void'(expected_writes[pc].pop_front());
    end
    if (dfi_wrdata_en[pc]) begin
      if (expected_writes[pc].size() > 0 && expected_writes[pc][0].due == clock_edge) begin
        write_expect_t expected = expected_writes[pc].pop_front();
        if (dfi_wrdata[pc] != expected.beat) begin
          fail($sformatf("pc%0d: dfi_wrdata differs from the encoded beat (check symbols %08h, expected %08h)", pc,
                         {ecc_code::beat_symbol(dfi_wrdata[pc], 35), ecc_code::beat_symbol(dfi_wrdata[pc], 34),
                          ecc_code::beat_symbol(dfi_wrdata[pc], 33), ecc_code::beat_symbol(dfi_wrdata[pc], 32)},
                         {ecc_code::beat_symbol(expected.beat, 35), ecc_code::beat_symbol(expected.beat, 34),
                          ecc_code::beat_symbol(expected.beat, 33), ecc_code::beat_symbol(expected.beat, 32)}));
        end
        memory[memory_key(pc, expected.address)] = expected.beat;
        written_addresses[pc].push_back(expected.address);
        if (written_addresses[pc].size() > 512) void'(written_addresses[pc].pop_front());
      end else begin
        fail($sformatf("pc%0d: dfi_wrdata_en without a write beat accepted 5 cycles before", pc));
      end
    end else if (expected_writes[pc].size() > 0 && expected_writes[pc][0].due == clock_edge) begin
      if (!before_wipe) fail($sformatf("pc%0d: dfi_wrdata_en is 0 five cycles after a write beat was accepted", pc));
      void'(expected_writes[pc].pop_front());
    end
  endfunction

  function automatic void collect_model_errors();
    for (int pc = 0; pc < 2; pc++) begin
      while (model[pc].errors.size() > 0) fail(model[pc].errors.pop_front());
    end
    while (model_faults.size() > 0) fail(model_faults.pop_front());
  endfunction

  // Clocks and the cycle loop

  initial begin
    int half_ps;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    half_ps = period_ps / 2;
    forever begin
      #(real'(half_ps) / 1000.0) clk = 1'b1;
      #(real'(period_ps - half_ps) / 1000.0) clk = 1'b0;
    end
  end

  // Stretch each reg_clk low phase by this much to turn its phase against clk
  real reg_clk_stretch_ns = 0.0;

  initial begin
    #2.7;
    forever begin
      #(5.0 + reg_clk_stretch_ns) reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int pc = 0; pc < 2; pc++) monitor_channel(pc);
    collect_model_errors();
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  end

  always @(negedge clk) begin
    for (int pc = 0; pc < 2; pc++) drive_channel(pc);
  end

  // Register port handshake rules
  always @(posedge reg_clk) begin
    if (!reg_rst_n) register_reset_edges++;
    else register_reset_edges = 0;
    if (reg_req) request_low_edges = 0;
    else request_low_edges++;
    if (register_reset_edges >= 4 && reg_ack) fail("reg_ack is 1 while reg_rst_n is asserted");
    if (reg_rst_n && reg_ack && !previous_ack && !reg_req) fail("reg_ack rose without reg_req");
    if (reg_rst_n && reg_ack && request_low_edges > 12) fail("reg_ack stays 1 after reg_req fell");
    previous_ack = reg_ack;
  end

  // Register accesses

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data_in,
                            output bit [31:0] data_out, output longint begin_cycle, output longint end_cycle);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data_in;
    @(negedge reg_clk);
    reg_req = 1'b1;
    begin_cycle = cycle;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    data_out = reg_rdata;
    end_cycle = cycle;
    if (!reg_ack) fail($sformatf("no reg_ack for the access to %03h", address));
    if (waited < access_min_cycles) access_min_cycles = waited;
    if (waited > access_max_cycles) access_max_cycles = waited;
    access_count++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    if (reg_ack) fail($sformatf("reg_ack did not fall after the access to %03h", address));
    reg_write = random64() % 2 == 0;
    reg_addr = 10'(random64());
    reg_wdata = 32'(random64());
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] value, output longint begin_cycle,
                          output longint end_cycle);
    reg_access(1'b0, address, 32'(random64()), value, begin_cycle, end_cycle);
  endtask

  task automatic do_reg_write_value(input bit [9:0] address, input bit [31:0] value);
    bit [31:0] unused;
    longint begin_cycle;
    longint end_cycle;
    reg_access(1'b1, address, value, unused, begin_cycle, end_cycle);
  endtask

  task automatic do_read_expect(input bit [9:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    longint begin_cycle;
    longint end_cycle;
    reg_read(address, value, begin_cycle, end_cycle);
    if (value != expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
  endtask

  task automatic do_write_ctrl(input bit [31:0] value);
    bit [31:0] unused;
    longint begin_cycle;
    longint end_cycle;
    for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_begin(cycle);
    reg_access(1'b1, ADDRESS_CTRL, value, unused, begin_cycle, end_cycle);
    for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_end(end_cycle, value);
    ctrl_value = value & 32'h0000_0333;
  endtask

  task automatic do_write_mark(input int pc, input bit [31:0] value);
    bit [31:0] unused;
    longint begin_cycle;
    longint end_cycle;
    model[pc].mark_write_start(cycle, value);
    reg_access(1'b1, channel_address(pc, OFFSET_MARK), value, unused, begin_cycle, end_cycle);
    model[pc].mark_write_finish(end_cycle);
  endtask

  task automatic do_clear_counter(input int pc, input int counter);
    bit [31:0] unused;
    longint begin_cycle;
    longint end_cycle;
    reg_access(1'b1, counter_address(pc, counter), 32'(random64()), unused, begin_cycle, end_cycle);
    model[pc].counters[counter].clear(begin_cycle, end_cycle);
  endtask

  task automatic do_clear_log(input int pc);
    bit [31:0] unused;
    longint begin_cycle;
    longint end_cycle;
    reg_access(1'b1, channel_address(pc, OFFSET_LOG_INFO), 32'(random64()), unused, begin_cycle, end_cycle);
    model[pc].log_clear(begin_cycle, end_cycle);
  endtask

  function automatic string counter_name(int counter);
    case (counter)
      COUNT_CORRECTED: return "CORRECTED";
      COUNT_UNCORRECTABLE: return "UNCORRECTABLE";
      COUNT_RETRIES: return "RETRIES";
      COUNT_DROPPED: return "DROPPED";
      default: return "PERSISTENT";
    endcase
  endfunction

  task automatic do_check_counter(input int pc, input int counter);
    bit [31:0] value;
    longint begin_cycle;
    longint end_cycle;
    longint low;
    longint high;
    reg_read(counter_address(pc, counter), value, begin_cycle, end_cycle);
    low = model[pc].counters[counter].low(begin_cycle);
    high = model[pc].counters[counter].high(end_cycle);
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("pc%0d: %s reads %0d, expected %0d%s", pc, counter_name(counter), value, low,
                     (high != low) ? $sformatf(" to %0d", high) : ""));
    end
  endtask

  task automatic do_check_mark(input int pc);
    bit [31:0] value;
    bit [31:0] expected;
    longint begin_cycle;
    longint end_cycle;
    reg_read(channel_address(pc, OFFSET_MARK), value, begin_cycle, end_cycle);
    expected = model[pc].mark_register(begin_cycle);
    if (expected != model[pc].mark_register(end_cycle)) return;
    if (value != expected) fail($sformatf("pc%0d: MARK reads %08h, expected %08h", pc, value, expected));
  endtask

  task automatic do_check_log(input int pc);
    bit [31:0] info;
    bit [31:0] syndrome_value;
    longint begin_cycle;
    longint end_cycle;
    longint unused_begin;
    longint unused_end;
    reg_read(channel_address(pc, OFFSET_LOG_INFO), info, begin_cycle, unused_end);
    reg_read(channel_address(pc, OFFSET_LOG_SYNDROME), syndrome_value, unused_begin, end_cycle);
    model[pc].log_check(info, syndrome_value, begin_cycle, end_cycle);
  endtask

  task automatic do_check_slots(input int pc);
    do_read_expect(channel_address(pc, OFFSET_SLOTS), 32'(model[pc].slots_held()), $sformatf("pc%0d SLOTS", pc));
  endtask

  // Every register of a quiet pseudo-channel
  task automatic do_check_channel(input int pc);
    for (int counter = 0; counter < COUNTERS; counter++) do_check_counter(pc, counter);
    do_check_mark(pc);
    do_check_log(pc);
    do_check_slots(pc);
  endtask

  task automatic do_check_all_registers();
    do_read_expect(ADDRESS_CTRL, ctrl_value, "CTRL");
    do_read_expect(ADDRESS_STATUS, {30'h0, link_open[1], link_open[0]}, "STATUS");
    do_check_channel(0);
    do_check_channel(1);
  endtask

  // Register operations run in one process, so that each access routine is built once
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_READ_EXPECT = 1;
  localparam int OPERATION_CTRL = 2;
  localparam int OPERATION_MARK = 3;
  localparam int OPERATION_CLEAR_COUNTER = 4;
  localparam int OPERATION_CLEAR_LOG = 5;
  localparam int OPERATION_CHECK_COUNTER = 6;
  localparam int OPERATION_CHECK_MARK = 7;
  localparam int OPERATION_CHECK_LOG = 8;
  localparam int OPERATION_CHECK_SLOTS = 9;
  localparam int OPERATION_CHECK_CHANNEL = 10;
  localparam int OPERATION_CHECK_ALL = 11;

  int operation_kind = 0;
  int operation_channel = 0;
  int operation_index = 0;
  bit [9:0] operation_address = '0;
  bit [31:0] operation_value = '0;
  string operation_name = "";
  int operation_requested = 0;
  int operation_completed = 0;

  task automatic register_operation(input int kind, input int pc, input int index, input bit [9:0] address,
                                    input bit [31:0] value, input string name);
    operation_kind = kind;
    operation_channel = pc;
    operation_index = index;
    operation_address = address;
    operation_value = value;
    operation_name = name;
    operation_requested++;
    wait (operation_completed == operation_requested);
  endtask

  initial begin
    forever begin
      wait (operation_completed != operation_requested);
      case (operation_kind)
        OPERATION_WRITE: do_reg_write_value(operation_address, operation_value);
        OPERATION_READ_EXPECT: do_read_expect(operation_address, operation_value, operation_name);
        OPERATION_CTRL: do_write_ctrl(operation_value);
        OPERATION_MARK: do_write_mark(operation_channel, operation_value);
        OPERATION_CLEAR_COUNTER: do_clear_counter(operation_channel, operation_index);
        OPERATION_CLEAR_LOG: do_clear_log(operation_channel);
        OPERATION_CHECK_COUNTER: do_check_counter(operation_channel, operation_index);
        OPERATION_CHECK_MARK: do_check_mark(operation_channel);
        OPERATION_CHECK_LOG: do_check_log(operation_channel);
        OPERATION_CHECK_SLOTS: do_check_slots(operation_channel);
        OPERATION_CHECK_CHANNEL: do_check_channel(operation_channel);
        default: do_check_all_registers();
      endcase
      operation_completed++;
    end
  end

  task automatic reg_write_value(input bit [9:0] address, input bit [31:0] value);
    register_operation(OPERATION_WRITE, 0, 0, address, value, "");
  endtask

  task automatic read_expect(input bit [9:0] address, input bit [31:0] expected, input string name);
    register_operation(OPERATION_READ_EXPECT, 0, 0, address, expected, name);
  endtask

  task automatic write_ctrl(input bit [31:0] value);
    register_operation(OPERATION_CTRL, 0, 0, '0, value, "");
  endtask

  task automatic write_mark(input int pc, input bit [31:0] value);
    register_operation(OPERATION_MARK, pc, 0, '0, value, "");
  endtask

  task automatic clear_counter(input int pc, input int counter);
    register_operation(OPERATION_CLEAR_COUNTER, pc, counter, '0, '0, "");
  endtask

  task automatic clear_log(input int pc);
    register_operation(OPERATION_CLEAR_LOG, pc, 0, '0, '0, "");
  endtask

  task automatic check_counter(input int pc, input int counter);
    register_operation(OPERATION_CHECK_COUNTER, pc, counter, '0, '0, "");
  endtask

  task automatic check_mark(input int pc);
    register_operation(OPERATION_CHECK_MARK, pc, 0, '0, '0, "");
  endtask

  task automatic check_log(input int pc);
    register_operation(OPERATION_CHECK_LOG, pc, 0, '0, '0, "");
  endtask

  task automatic check_slots(input int pc);
    register_operation(OPERATION_CHECK_SLOTS, pc, 0, '0, '0, "");
  endtask

  task automatic check_channel(input int pc);
    register_operation(OPERATION_CHECK_CHANNEL, pc, 0, '0, '0, "");
  endtask

  task automatic check_all_registers();
    register_operation(OPERATION_CHECK_ALL, 0, 0, '0, '0, "");
  endtask

  // Waits and resets

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit channel_quiet(int pc);
    return pending_reads[pc].size() == 0 && (reissue_queue[pc].size() == 0 || !reissue_enable[pc]) &&
           !offer_valid[pc] && phy_queue[pc].size() == 0 && !dfi_rddata_valid[pc] &&
           model[pc].expected_beats.size() == 0 && model[pc].expected_dones.size() == 0 &&
           (model[pc].expected_retries.size() == 0 || retry_ready_percent[pc] == 0) &&
           expected_writes[pc].size() == 0 && !write_offer_valid[pc];
  endfunction

  task automatic wait_quiet(input int limit);
    int waited = 0;
    for (int pc = 0; pc < 2; pc++) write_percent[pc] = 0;
    while (!(channel_quiet(0) && channel_quiet(1)) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain within %0d cycles (pending %0d/%0d, PHY %0d/%0d, expected beats %0d/%0d, dones %0d/%0d, retries %0d/%0d)",
                     limit, pending_reads[0].size(), pending_reads[1].size(), phy_queue[0].size(), phy_queue[1].size(),
                     model[0].expected_beats.size(), model[1].expected_beats.size(), model[0].expected_dones.size(),
                     model[1].expected_dones.size(), model[0].expected_retries.size(), model[1].expected_retries.size()));
    end
    wait_cycles(16);
  endtask

  task automatic wait_issued(input int limit);
    int waited = 0;
    while ((pending_reads[0].size() > 0 || pending_reads[1].size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("reads not issued within %0d cycles", limit));
  endtask

  task automatic wait_retries_pending(input int pc, input int count, input int limit);
    int waited = 0;
    while (!(model[pc].expected_retries.size() == count && model[pc].expected_beats.size() == 0 &&
             pending_reads[pc].size() == 0 && phy_queue[pc].size() == 0 && !offer_valid[pc]) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("pc%0d: %0d retry requests expected, %0d pending", pc, count, model[pc].expected_retries.size()));
    wait_cycles(4);
  endtask

  task automatic wait_link_open(input int limit);
    int waited = 0;
    while (!(link_open[0] && link_open[1]) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Core reset of the given length in clk cycles, through the synchronizer or around it
  task automatic core_reset_pulse(input int low_cycles, input bit bypass);
    if (bypass) begin
      test_mode = 1'b1;
      wait_cycles(3);
    end
    reset_bypass = bypass;
    wipe_delay = bypass ? 1 : 3;
    release_hold = bypass ? 0 : 2;
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall_edge = cycle + 1;
    core_reset_active = 1'b1;
    reset_wiped[0] = 1'b0;
    reset_wiped[1] = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    reset_rise_edge = cycle + 1;
    core_reset_active = 1'b0;
    for (int pc = 0; pc < 2; pc++) model[pc].reset_release(reset_rise_edge + release_hold - 2, reset_rise_edge + release_hold + 3);
    if (bypass) begin
      wait_cycles(8);
      test_mode = 1'b0;
    end
  endtask

  task automatic start_up();
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_fall_edge = cycle + 1;
    ignore_outputs_until = reset_fall_edge + 3;
    core_reset_active = 1'b1;
    wait_cycles(24);
    rst_n = 1'b1;
    reset_rise_edge = cycle + 1;
    core_reset_active = 1'b0;
    for (int pc = 0; pc < 2; pc++) model[pc].reset_release(reset_rise_edge, reset_rise_edge + 5);
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Reset the core once more
    // A replay left from power-up holds a random command, and the end of the first core reset carries it out.
    core_reset_pulse(4, 1'b0);
    wait_link_open(300);
    wait_cycles(4);
  endtask

  // Tests

  task automatic test_clean();
    $display("clean: mixed reads and writes on both pseudo-channels");
    for (int pc = 0; pc < 2; pc++) begin
      write_percent[pc] = 50;
      issue_percent[pc] = 80;
      read_written_percent[pc] = 40;
      add_clean_reads(pc, 600);
    end
    wait_issued(5000);
    wait_quiet(2000);

    $display("clean: back-to-back reads at a fixed PHY latency");
    for (int pc = 0; pc < 2; pc++) begin
      set_latency(pc, 24, 24);
      issue_percent[pc] = 100;
      add_clean_reads(pc, 300);
    end
    wait_issued(2000);
    wait_quiet(2000);

    $display("clean: registers after clean traffic");
    check_all_registers();
  endtask

  task automatic test_pins();
    symbol_t values [8] = '{8'h01, 8'h80, 8'hFF, 8'h5A, 8'hA5, 8'h00, 8'h00, 8'h00};
    $display("pins: every single-pin burst error on all 36 pins");
    for (int pc = 0; pc < 2; pc++) begin
      read_written_percent[pc] = 20;
      write_percent[pc] = 20;
      for (int pin = 0; pin < PINS; pin++) begin
        for (int i = 0; i < 8; i++) begin
          symbol_t value = (i >= 5) ? random_symbol() : values[i];
          void'(add_read(pc, pin_error(pin, value), '0, INTENT_PIN, INTENT_CLEAN));
        end
      end
    end
    wait_issued(4000);
    wait_quiet(2000);
    check_all_registers();
  endtask

  task automatic test_lanes();
    symbol_t patterns [6] = '{8'hFF, 8'h03, 8'hC0, 8'h81, 8'h18, 8'h7E};
    $display("lanes: every byte lane and transfer, multi-bit patterns");
    for (int pc = 0; pc < 2; pc++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int transfer = 0; transfer < TRANSFERS; transfer++) begin
          for (int i = 0; i < 6; i++) begin
            void'(add_read(pc, ecc_code::lane_error(lane, transfer, patterns[i]), '0, INTENT_LANE, INTENT_CLEAN));
          end
          void'(add_read(pc, lane_pattern(lane, transfer, 2), '0, INTENT_LANE, INTENT_CLEAN));
          void'(add_read(pc, lane_pattern(lane, transfer, 5), '0, INTENT_LANE, INTENT_CLEAN));
          void'(add_read(pc, ecc_code::lane_error(lane, transfer, 8'h01 << random_below(8)), '0, INTENT_PIN, INTENT_CLEAN));
        end
      end
    end
    wait_issued(4000);
    wait_quiet(2000);
    check_all_registers();
  endtask

  // A first issue with a persistent pin returns class 4, and its reissue finds the pin
  function automatic void add_persistent_read(int pc, int pin, int mark, bit [7:0] intent_reissue);
    beat_t persistent;
    beat_t first;
    int other;
    do begin
      persistent = pin_error(pin, random_symbol());
      do other = random_below(PINS); while (other == pin || other == mark);
      first = persistent ^ pin_error(other, random_symbol());
    end while (!uncorrectable(first, mark));
    void'(add_read(pc, first, persistent, INTENT_RETRY, intent_reissue));
  endfunction

  // A read whose first issue has three bad pins, one of them the given pin, and whose reissue has only that pin wrong,
  // with the same value: the first issue returns class 4 and keeps a slot, and the reissue finds the pin persistent
  function automatic void add_persistent_stream_read(int pc, int pin);
    beat_t persistent;
    beat_t first;
    do begin
      persistent = pin_error(pin, random_symbol());
      first = persistent ^ double_error(pin);
    end while (!uncorrectable(first, -1));
    void'(add_read(pc, first, persistent, INTENT_RETRY, INTENT_PIN));
  endfunction

  task automatic test_mark();
    int marks [2] = '{5, 33};
    $display("mark: marks set through MARK, clean traffic must not be poisoned");
    write_mark(0, 32'h0000_0105);
    write_mark(1, 32'h0000_0121);
    check_mark(0);
    check_mark(1);
    for (int pc = 0; pc < 2; pc++) add_clean_reads(pc, 200);
    wait_issued(2000);
    wait_quiet(1000);

    $display("mark: marked pin alone, another pin alone, marked pin plus one more");
    for (int pc = 0; pc < 2; pc++) begin
      for (int pin = 0; pin < PINS; pin++) begin
        beat_t marked = pin_error(marks[pc], random_symbol());
        void'(add_read(pc, marked ^ ((pin != marks[pc]) ? pin_error(pin, random_symbol()) : '0), '0, INTENT_ERASURE, INTENT_CLEAN));
        void'(add_read(pc, pin_error(pin, random_symbol()), '0, INTENT_ERASURE, INTENT_CLEAN));
      end
    end
    wait_issued(2000);
    wait_quiet(1000);

    $display("mark: two pins off the mark and byte-lane errors give class 4, then 0 or 5");
    for (int pc = 0; pc < 2; pc++) begin
      for (int i = 0; i < 6; i++) void'(add_read(pc, double_error(marks[pc]), '0, INTENT_RETRY, INTENT_CLEAN));
      for (int lane = 0; lane < LANES; lane++) begin
        for (int transfer = 0; transfer < TRANSFERS; transfer += 3) begin
          beat_t error;
          do error = lane_pattern(lane, transfer, 2); while (ecc_code::beat_symbol(error, marks[pc]) != 0);
          void'(add_read(pc, error, '0, INTENT_RETRY, INTENT_CLEAN));
          void'(add_read(pc, error, error, INTENT_RETRY, INTENT_FINAL));
          error = lane_pattern(lane, transfer, 3);
          void'(add_read(pc, error, '0, INTENT_RETRY, INTENT_CLEAN));
        end
      end
    end

    // A two-bit lane error that touches the marked pin is the marked pin plus one more
    void'(add_read(0, ecc_code::lane_error(0, 3, 8'h21), '0, INTENT_ERASURE, INTENT_CLEAN));
    wait_issued(2000);
    wait_quiet(1000);
    check_channel(0);
    check_channel(1);

    $display("mark: cleared marks give class 1 again");
    write_mark(0, 32'h0000_0000);
    write_mark(1, 32'h0000_0007);
    check_mark(0);
    check_mark(1);
    for (int pc = 0; pc < 2; pc++) begin
      for (int pin = 0; pin < PINS; pin += 5) void'(add_read(pc, pin_error(pin, random_symbol()), '0, INTENT_PIN, INTENT_CLEAN));
    end
    wait_issued(1000);
    wait_quiet(1000);

    $display("mark: persistent pins set the marks in hardware");
    add_persistent_read(0, 12, -1, INTENT_PIN);
    add_persistent_read(1, 30, -1, INTENT_PIN);
    wait_issued(1000);
    wait_quiet(1000);
    check_channel(0);
    check_channel(1);

    // An ignored write leaves the hardware flag as well
    write_mark(1, 32'h0000_0128);
    check_mark(1);
    for (int pc = 0; pc < 2; pc++) begin
      int mark = (pc == 0) ? 12 : 30;
      for (int pin = 0; pin < PINS; pin += 7) begin
        void'(add_read(pc, pin_error(mark, random_symbol()) ^ ((pin != mark) ? pin_error(pin, random_symbol()) : '0), '0, INTENT_ERASURE, INTENT_CLEAN));
      end
    end
    wait_issued(1000);
    wait_quiet(1000);

    $display("mark: register writes clear the hardware flag, invalid pins are ignored");
    write_mark(0, 32'h0000_010C);
    check_mark(0);
    write_mark(0, 32'h0000_0128);
    check_mark(0);
    write_mark(0, 32'h0000_013F);
    check_mark(0);
    write_mark(1, 32'h0000_031E);
    check_mark(1);
    write_mark(1, 32'hFFFF_FFE1);
    check_mark(1);

    $display("mark: a mark on one pseudo-channel leaves the other alone");
    write_mark(0, 32'h0000_0000);
    for (int pin = 28; pin < PINS; pin++) begin
      void'(add_read(0, pin_error(pin, random_symbol()), '0, INTENT_PIN, INTENT_CLEAN));
      void'(add_read(1, pin_error(pin, random_symbol()), '0, INTENT_ERASURE, INTENT_CLEAN));
    end
    wait_issued(1000);
    wait_quiet(1000);
    check_mark(0);
    check_mark(1);

    $display("mark: register write against a hardware mark update");
    set_latency(0, 8, 8);
    for (int attempt = 0; attempt < 30; attempt++) begin
      write_mark(0, 32'h0000_0000);
      retry_ready_percent[0] = 0;
      add_persistent_read(0, 3 + attempt % 20, 25, INTENT_PIN | INTENT_ERASURE);
      wait_retries_pending(0, 1, 1000);
      clear_log(0);
      fork
        write_mark(0, 32'h0000_0119);
        begin
          wait_cycles(attempt);
          retry_ready_percent[0] = 100;
        end
      join
      wait_quiet(1000);
      check_mark(0);
      check_log(0);
    end
    set_latency(0, 20, 36);
    check_channel(0);
    check_channel(1);
  endtask

  task automatic test_retry();
    $display("retry: uncorrectable first issues, retry after the fabric took them, clean reissues");
    for (int pc = 0; pc < 2; pc++) begin
      for (int i = 0; i < 10; i++) void'(add_read(pc, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
      add_clean_reads(pc, 20);
    end
    wait_issued(1000);
    wait_quiet(1000);
    check_channel(0);
    check_channel(1);

    $display("retry: a persistent pin sets the mark");
    for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 0;
    add_persistent_read(0, 9, -1, INTENT_PIN);
    add_persistent_read(1, 34, -1, INTENT_PIN);
    wait_retries_pending(0, 1, 1000);
    wait_retries_pending(1, 1, 1000);
    clear_log(0);
    clear_log(1);
    for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 100;
    wait_quiet(1000);
    check_channel(0);
    check_channel(1);

    $display("retry: a reissue that is uncorrectable again returns class 5");
    for (int pc = 0; pc < 2; pc++) begin
      for (int i = 0; i < 6; i++) begin
        beat_t error = double_error((pc == 0) ? 9 : 34);
        void'(add_read(pc, error, error, INTENT_RETRY, INTENT_FINAL));
      end
    end
    wait_issued(1000);
    wait_quiet(1000);
    check_channel(0);
    check_channel(1);

    $display("retry: class 5 when no raw store slot is free");
    write_mark(0, 32'h0);
    write_mark(1, 32'h0);
    for (int pc = 0; pc < 2; pc++) begin
      retry_ready_percent[pc] = 0;
      for (int i = 0; i < RAW_SLOTS; i++) void'(add_read(pc, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
    end
    wait_retries_pending(0, RAW_SLOTS, 3000);
    wait_retries_pending(1, RAW_SLOTS, 3000);
    check_slots(0);
    check_slots(1);
    for (int pc = 0; pc < 2; pc++) begin
      void'(add_read(pc, double_error(-1), '0, INTENT_FINAL, INTENT_CLEAN));
      void'(add_read(pc, pin_error(7, 8'h42), '0, INTENT_PIN, INTENT_CLEAN));
    end
    wait_retries_pending(0, RAW_SLOTS, 1000);
    wait_retries_pending(1, RAW_SLOTS, 1000);
    for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 100;
    wait_quiet(2000);
    check_channel(0);
    check_channel(1);

    $display("retry: back-to-back first issues interleaved with back-to-back reissues");
    for (int pc = 0; pc < 2; pc++) begin
      write_mark(pc, 32'h0000_0123);
      set_latency(pc, 20, 20);
      retry_ready_percent[pc] = 0;
      for (int i = 0; i < 16; i++) begin
        if (i % 4 == 0) add_persistent_read(pc, 16 + i, 35, INTENT_ERASURE);
        else begin
          beat_t first = double_error(35);
          void'(add_read(pc, first, reissue_pin_error(first), INTENT_RETRY, INTENT_ERASURE));
        end
      end
    end
    wait_retries_pending(0, 16, 1000);
    wait_retries_pending(1, 16, 1000);
    for (int pc = 0; pc < 2; pc++) begin
      issue_pattern[pc] = "FFRR";
      pattern_position[pc] = 0;
      reissue_delay_max[pc] = 0;
      for (int i = 0; i < 16; i++) begin
        beat_t first = double_error(35);
        void'(add_read(pc, first, (i % 3 == 0) ? double_error(35) : '0, INTENT_RETRY, (i % 3 == 0) ? INTENT_FINAL : INTENT_CLEAN));
      end
      retry_ready_percent[pc] = 100;
    end
    wait_issued(1000);
    wait_quiet(2000);
    for (int pc = 0; pc < 2; pc++) issue_pattern[pc] = "";
    check_channel(0);
    check_channel(1);

    $display("retry: two back-to-back reissues that each find a persistent pin");
    for (int pc = 0; pc < 2; pc++) begin
      reissue_pairs[pc] = 0;
      write_mark(pc, 32'h0);
      retry_ready_percent[pc] = 0;
      add_persistent_read(pc, 7, -1, INTENT_PIN);
      add_persistent_read(pc, 22, -1, INTENT_PIN);
    end
    wait_retries_pending(0, 2, 1000);
    wait_retries_pending(1, 2, 1000);
    clear_log(0);
    clear_log(1);
    for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 100;
    wait_quiet(1000);
    for (int pc = 0; pc < 2; pc++) begin
      if (reissue_pairs[pc] < 1) fail($sformatf("pc%0d: bench: the two reissues did not arrive back to back", pc));
      set_latency(pc, 20, 36);
      reissue_delay_max[pc] = 4;
    end
    check_channel(0);
    check_channel(1);

    $display("retry: retry and automatic marking disabled");
    write_ctrl(32'h0000_0023);
    for (int pc = 0; pc < 2; pc++) begin
      write_mark(pc, 32'h0);
      for (int i = 0; i < 4; i++) begin
        beat_t error = double_error(-1);
        void'(add_read(pc, error, error, (pc == 0) ? INTENT_FINAL : INTENT_RETRY, INTENT_FINAL));
      end
    end
    add_persistent_read(1, 11, -1, INTENT_PIN);
    wait_issued(1000);
    wait_quiet(1000);
    check_all_registers();
    write_ctrl(CTRL_RESET);
    check_all_registers();
  endtask

  task automatic test_slots();
    $display("slots: fill all 64 raw store slots with the retry link held");
    for (int pc = 0; pc < 2; pc++) begin
      retry_ready_percent[pc] = 0;
      set_latency(pc, 16, 40);
      for (int i = 0; i < RAW_SLOTS; i++) begin
        beat_t error = double_error(-1);
        void'(add_read(pc, error, error, INTENT_RETRY, INTENT_FINAL));
      end
    end
    wait_retries_pending(0, RAW_SLOTS, 3000);
    wait_retries_pending(1, RAW_SLOTS, 3000);
    check_all_registers();

    $display("slots: the next uncorrectable beat is final, correctable beats pass");
    for (int pc = 0; pc < 2; pc++) begin
      void'(add_read(pc, double_error(-1), '0, INTENT_FINAL, INTENT_CLEAN));
      void'(add_read(pc, pin_error(pc + 3, 8'h99), '0, INTENT_PIN, INTENT_CLEAN));
      void'(add_read(pc, '0, '0, INTENT_CLEAN, INTENT_CLEAN));
    end
    wait_retries_pending(0, RAW_SLOTS, 1000);
    wait_retries_pending(1, RAW_SLOTS, 1000);
    check_channel(0);
    check_channel(1);

    $display("slots: reissues that fail again release every slot");
    for (int pc = 0; pc < 2; pc++) begin
      retry_ready_percent[pc] = 40;
      reissue_delay_max[pc] = 6;
    end
    wait_quiet(4000);
    check_all_registers();

    $display("slots: fill again and reissue clean, with traffic between");
    for (int pc = 0; pc < 2; pc++) begin
      retry_ready_percent[pc] = 0;
      for (int i = 0; i < RAW_SLOTS; i++) void'(add_read(pc, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
    end
    wait_retries_pending(0, RAW_SLOTS, 3000);
    wait_retries_pending(1, RAW_SLOTS, 3000);
    check_slots(0);
    check_slots(1);
    for (int pc = 0; pc < 2; pc++) begin
      retry_ready_percent[pc] = 100;
      reissue_delay_max[pc] = 0;
      add_clean_reads(pc, 40);
    end
    wait_issued(2000);
    wait_quiet(2000);
    check_all_registers();
  endtask

  // A read with an error picked at random
  function automatic void add_mixed_read(int pc, int persistent_percent);
    int kind = random_below(100);
    beat_t first;
    if (kind < 55) void'(add_read(pc, '0, '0, INTENT_CLEAN, INTENT_CLEAN));
    else if (kind < 72) void'(add_read(pc, pin_error(random_below(PINS), random_symbol()), '0, INTENT_PIN, INTENT_CLEAN));
    else if (kind < 82) void'(add_read(pc, lane_pattern(random_below(LANES), random_below(TRANSFERS), 2), '0, INTENT_LANE, INTENT_CLEAN));
    else if (kind < 90) void'(add_read(pc, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
    else if (kind < 95) begin
      first = double_error(-1);
      void'(add_read(pc, first, reissue_pin_error(first), INTENT_RETRY, INTENT_PIN));
    end
    else if (kind < 100 - persistent_percent) begin
      beat_t error = double_error(-1);
      void'(add_read(pc, error, error, INTENT_RETRY, INTENT_FINAL));
    end else begin
      beat_t persistent = pin_error(random_below(PINS), random_symbol());
      void'(add_read(pc, persistent ^ double_error(-1), persistent, INTENT_ANY, INTENT_ANY));
    end
  endfunction

  function automatic void add_correctable_read(int pc);
    int kind = random_below(100);
    if (kind < 60) void'(add_read(pc, '0, '0, INTENT_CLEAN, INTENT_CLEAN));
    else if (kind < 85) void'(add_read(pc, pin_error(random_below(PINS), random_symbol()), '0, INTENT_PIN, INTENT_CLEAN));
    else void'(add_read(pc, lane_pattern(random_below(LANES), random_below(TRANSFERS), 2), '0, INTENT_LANE, INTENT_CLEAN));
  endfunction

  task automatic test_backpressure();
    int levels [4] = '{10, 40, 70, 95};
    $display("backpressure: fabric and retry ready toggling at random");
    for (int pc = 0; pc < 2; pc++) begin
      write_percent[pc] = 40;
      read_written_percent[pc] = 30;
      retry_ready_percent[pc] = 50;
      reissue_delay_max[pc] = 8;
      set_latency(pc, 12, 48);
      for (int i = 0; i < 1500; i++) add_mixed_read(pc, 0);
    end
    while (pending_reads[0].size() > 0 || pending_reads[1].size() > 0) begin
      for (int pc = 0; pc < 2; pc++) fab_ready_percent[pc] = levels[random_below(4)];
      wait_cycles(200);
    end
    for (int pc = 0; pc < 2; pc++) begin
      fab_ready_percent[pc] = 60;
      retry_ready_percent[pc] = 60;
    end
    wait_quiet(4000);
    check_all_registers();

    $display("backpressure: a long PHY latency fills the tag queue");
    for (int pc = 0; pc < 2; pc++) begin
      set_latency(pc, 110, 150);
      fab_ready_percent[pc] = 100;
      max_queue_seen[pc] = 0;
      for (int i = 0; i < 600; i++) add_mixed_read(pc, 0);
    end
    wait_issued(4000);
    wait_quiet(2000);
    for (int pc = 0; pc < 2; pc++) begin
      if (max_queue_seen[pc] < TAG_QUEUE_DEPTH) fail($sformatf("pc%0d: bench: the tag queue never filled", pc));
    end

    $display("backpressure: the fabric stops until every tag is outstanding");
    for (int pc = 0; pc < 2; pc++) begin
      set_latency(pc, 20, 30);
      fab_ready_percent[pc] = 0;
      write_percent[pc] = 100;
      for (int i = 0; i < 400; i++) add_mixed_read(pc, 0);
    end
    wait_cycles(400);
    for (int pc = 0; pc < 2; pc++) begin
      int outstanding = 0;
      for (int tag = 0; tag < TAGS; tag++) outstanding += (tag_state[pc][tag] != TAG_FREE);
      if (outstanding != TAGS) fail($sformatf("pc%0d: bench: %0d tags outstanding with the fabric stopped", pc, outstanding));
      fab_ready_percent[pc] = 30;
    end
    wait_issued(6000);
    for (int pc = 0; pc < 2; pc++) fab_ready_percent[pc] = 100;
    wait_quiet(4000);
    check_all_registers();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    longint begin_cycle;
    longint end_cycle;
    bit [9:0] unknown [12] = '{10'h002, 10'h003, 10'h00F, 10'h019, 10'h01F, 10'h029, 10'h02F, 10'h030, 10'h110, 10'h210, 10'h220, 10'h3FF};

    $display("registers: reset values");
    check_all_registers();
    for (int pc = 0; pc < 2; pc++) read_expect(channel_address(pc, OFFSET_LOG_SYNDROME), 32'h0, "LOG_SYNDROME");

    $display("registers: CTRL fields and read-only registers");
    write_ctrl(32'hFFFF_FFFF);
    read_expect(ADDRESS_CTRL, 32'h0000_0333, "CTRL");
    write_ctrl(32'h0000_0000);
    read_expect(ADDRESS_CTRL, 32'h0000_0000, "CTRL");
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      write_ctrl(32'h1 << bit_index);
      read_expect(ADDRESS_CTRL, (32'h1 << bit_index) & 32'h0000_0333, "CTRL");
    end
    write_ctrl(CTRL_RESET);
    reg_write_value(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h3, "STATUS");
    for (int pc = 0; pc < 2; pc++) begin
      reg_write_value(channel_address(pc, OFFSET_SLOTS), 32'h7F);
      reg_write_value(channel_address(pc, OFFSET_LOG_SYNDROME), 32'hFFFF_FFFF);
    end
    check_all_registers();
    for (int pc = 0; pc < 2; pc++) read_expect(channel_address(pc, OFFSET_LOG_SYNDROME), 32'h0, "LOG_SYNDROME");

    $display("registers: unknown addresses read 0 and ignore writes");
    write_mark(0, 32'h0000_0111);
    for (int i = 0; i < 12; i++) begin
      reg_write_value(unknown[i], (i % 2 == 0) ? 32'hFFFF_FFFF : 32'h0000_0103);
      read_expect(unknown[i], 32'h0, $sformatf("unknown address %03h", unknown[i]));
    end
    check_all_registers();
    write_mark(0, 32'h0);

    $display("registers: correction disabled on pc0 gives class 6");
    write_ctrl(32'h0000_0332);
    for (int i = 0; i < 6; i++) begin
      void'(add_read(0, '0, '0, INTENT_UNCHECKED, INTENT_ANY));
      void'(add_read(0, pin_error(random_below(PINS), random_symbol()), '0, INTENT_UNCHECKED, INTENT_ANY));
      void'(add_read(0, double_error(-1), '0, INTENT_UNCHECKED, INTENT_ANY));
      void'(add_read(1, pin_error(random_below(PINS), random_symbol()), '0, INTENT_PIN, INTENT_ANY));
    end
    wait_issued(1000);
    wait_quiet(1000);
    check_all_registers();

    $display("registers: correction disabled on pc1, retry disabled on pc0");
    write_ctrl(32'h0000_0321);
    for (int i = 0; i < 4; i++) begin
      void'(add_read(1, lane_pattern(1, 2, 3), '0, INTENT_UNCHECKED, INTENT_ANY));
      void'(add_read(0, double_error(-1), '0, INTENT_FINAL, INTENT_ANY));
    end
    wait_issued(1000);
    wait_quiet(1000);
    check_all_registers();
    write_ctrl(CTRL_RESET);

    $display("registers: counters count and clear");
    for (int pc = 0; pc < 2; pc++) begin
      for (int i = 0; i < 5 + pc; i++) void'(add_read(pc, pin_error(i, random_symbol()), '0, INTENT_PIN, INTENT_ANY));
      for (int i = 0; i < 3 + pc; i++) void'(add_read(pc, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
      add_persistent_read(pc, 14 + pc, -1, INTENT_PIN);
    end
    wait_issued(1000);
    wait_quiet(1000);
    add_spurious_beats(1, 7, cycle + 10);
    wait_quiet(1000);
    check_all_registers();
    for (int pc = 0; pc < 2; pc++) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        clear_counter(pc, counter);
        check_counter(pc, counter);
      end
    end

    $display("registers: error log, first event and overflow");
    for (int pc = 0; pc < 2; pc++) begin
      write_mark(pc, 32'h0);
      clear_log(pc);
      check_log(pc);
    end
    void'(add_read(0, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
    wait_issued(1000);
    wait_quiet(1000);
    check_log(0);
    check_log(1);
    void'(add_read(0, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
    wait_issued(1000);
    wait_quiet(1000);
    check_log(0);
    clear_log(0);
    check_log(0);
    for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 0;
    add_persistent_read(0, 19, -1, INTENT_PIN);
    add_persistent_read(1, 2, -1, INTENT_PIN);
    wait_retries_pending(0, 1, 1000);
    wait_retries_pending(1, 1, 1000);
    clear_log(0);
    clear_log(1);
    for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 100;
    wait_quiet(1000);
    check_channel(0);
    check_channel(1);
    write_ctrl(32'h0000_0233);
    write_mark(0, 32'h0);
    write_mark(1, 32'h0);
    retry_ready_percent[0] = 0;
    add_persistent_read(0, 27, -1, INTENT_PIN);
    wait_retries_pending(0, 1, 1000);
    clear_log(0);
    retry_ready_percent[0] = 100;
    add_persistent_read(1, 31, -1, INTENT_PIN);
    wait_issued(1000);
    wait_quiet(1000);
    check_all_registers();
    write_ctrl(CTRL_RESET);

    $display("registers: counter reads and clears that meet a count");
    for (int pc = 0; pc < 2; pc++) write_mark(pc, 32'h0);
    add_spurious_beats(1, 900, cycle + 4);
    for (int i = 0; i < 900; i++) void'(add_read(0, pin_error(random_below(PINS), random_symbol()), '0, INTENT_PIN, INTENT_ANY));
    set_latency(0, 16, 16);
    wait_cycles(60);
    for (int i = 0; i < 3; i++) begin
      check_counter(1, COUNT_DROPPED);
      check_counter(0, COUNT_CORRECTED);
      clear_counter(1, COUNT_DROPPED);
      clear_counter(0, COUNT_CORRECTED);
      check_counter(1, COUNT_DROPPED);
      check_counter(0, COUNT_CORRECTED);
    end
    wait_issued(2000);
    wait_quiet(2000);
    check_all_registers();
    set_latency(0, 20, 36);
  endtask

  task automatic test_core_reset();
    bit [31:0] unused;
    longint begin_cycle;
    longint end_cycle;

    $display("core_reset: traffic with held slots and pending reissues");
    retry_ready_percent[0] = 0;
    reissue_enable[1] = 1'b0;
    for (int pc = 0; pc < 2; pc++) begin
      set_latency(pc, 60, 200);
      write_percent[pc] = 100;
      fab_ready_percent[pc] = 70;
      for (int i = 0; i < 20; i++) begin
        beat_t first = double_error(-1);
        if (i % 5 == 0) add_persistent_read(pc, 10 + i, -1, INTENT_PIN);
        else void'(add_read(pc, first, (i % 2 == 0) ? reissue_pin_error(first) : '0, INTENT_RETRY, INTENT_ANY));
      end
      for (int i = 0; i < 2000; i++) add_correctable_read(pc);
    end
    wait_cycles(600);
    if (model[0].slots_held() == 0) fail("bench: no slot held before the core reset");

    $display("core_reset: rst_n alone in mid-traffic, a register write waits for it");
    fork
      core_reset_pulse(40, 1'b0);
      begin
        wait_cycles(6);
        for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_begin(cycle);
        reg_access(1'b1, ADDRESS_CTRL, 32'h0000_0133, unused, begin_cycle, end_cycle);
        for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_end(end_cycle, 32'h0000_0133);
        ctrl_value = 32'h0000_0133;
        if (end_cycle <= reset_rise_edge + 2) fail($sformatf("register write acknowledged at cycle %0d, before the core reset ended at %0d", end_cycle, reset_rise_edge));
      end
    join
    $display("core_reset: status during the drain time");
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS during the drain time");
    for (int pc = 0; pc < 2; pc++) check_slots(pc);
    wait_link_open(400);
    $display("core_reset: link open %0d and %0d cycles after rst_n, write ready after %0d and %0d", link_open_offset[0],
             link_open_offset[1], write_ready_offset[0], write_ready_offset[1]);
    retry_ready_percent[0] = 100;
    reissue_enable[1] = 1'b1;
    wait_issued(20000);
    wait_quiet(4000);
    check_all_registers();

    $display("core_reset: fill every slot after the reset");
    for (int pc = 0; pc < 2; pc++) begin
      set_latency(pc, 20, 36);
      fab_ready_percent[pc] = 100;
      retry_ready_percent[pc] = 0;
      for (int i = 0; i < RAW_SLOTS + 1; i++) void'(add_read(pc, double_error(-1), '0, (i < RAW_SLOTS) ? INTENT_RETRY : INTENT_FINAL, INTENT_CLEAN));
    end
    wait_retries_pending(0, RAW_SLOTS, 3000);
    wait_retries_pending(1, RAW_SLOTS, 3000);
    check_slots(0);
    check_slots(1);
    for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 100;
    wait_quiet(2000);

    $display("core_reset: a short reset in full traffic");
    for (int pc = 0; pc < 2; pc++) begin
      write_percent[pc] = 100;
      set_latency(pc, 30, 90);
      for (int i = 0; i < 1200; i++) add_mixed_read(pc, 0);
    end
    wait_cycles(500);
    core_reset_pulse(6, 1'b0);
    wait_link_open(400);
    wait_issued(20000);
    wait_quiet(4000);
    check_all_registers();

    $display("core_reset: a reset in test mode bypasses the synchronizer");
    for (int pc = 0; pc < 2; pc++) begin
      write_percent[pc] = 100;
      for (int i = 0; i < 600; i++) add_mixed_read(pc, 0);
    end
    wait_cycles(300);
    core_reset_pulse(12, 1'b1);
    wait_link_open(400);
    $display("core_reset: link open %0d and %0d cycles after rst_n, write ready after %0d and %0d", link_open_offset[0],
             link_open_offset[1], write_ready_offset[0], write_ready_offset[1]);
    wait_issued(20000);
    wait_quiet(4000);
    check_all_registers();

    // Every beat of this stream is uncorrectable and poisoned, so the beat that the core reset meets in cycle 7 is
    // counted. Its count must not outlive the reset: the counters read only what comes after it.
    $display("core_reset: a reset while uncorrectable beats arrive back to back");
    retry_ready_percent[0] = 0;
    reissue_enable[1] = 1'b0;
    for (int pc = 0; pc < 2; pc++) begin
      write_percent[pc] = 0;
      issue_percent[pc] = 100;
      fab_ready_percent[pc] = 100;
      set_latency(pc, 24, 24);
      for (int i = 0; i < 200; i++) void'(add_read(pc, double_error(-1), '0, INTENT_ANY, INTENT_CLEAN));
    end
    wait_beat_stream("uncorrectable beats", 16, 2000);
    core_reset_pulse(6, 1'b0);
    wait_link_open(400);
    retry_ready_percent[0] = 100;
    reissue_enable[1] = 1'b1;
    wait_issued(20000);
    wait_quiet(4000);
    check_all_registers();

    // Every beat of this stream is a reissue that finds a persistent pin, so the beat that the core reset meets in
    // cycle 7 is counted as one. No reissue after the reset holds a slot, so PERSISTENT must then read 0. Automatic
    // marking is off, so that every first issue stays uncorrectable.
    $display("core_reset: a reset while reissues that find a persistent pin arrive back to back");
    write_ctrl(32'h0000_0033);
    for (int pc = 0; pc < 2; pc++) begin
      write_percent[pc] = 0;
      issue_percent[pc] = 100;
      fab_ready_percent[pc] = 100;
      retry_ready_percent[pc] = 100;
      reissue_enable[pc] = 1'b0;
      reissue_delay_max[pc] = 0;
      set_latency(pc, 24, 24);
      for (int i = 0; i < 40; i++) add_persistent_stream_read(pc, 8 + 17 * pc);
    end
    wait_reissues_held(40, 4000);
    for (int pc = 0; pc < 2; pc++) reissue_enable[pc] = 1'b1;
    wait_beat_stream("reissues that find a persistent pin", 16, 2000);
    core_reset_pulse(6, 1'b0);
    wait_link_open(400);
    wait_quiet(4000);
    check_all_registers();

    // Every beat of this stream arrives with no read outstanding, so the beat that the core reset meets in cycle 1 is
    // counted as dropped. The stream's last beat arrives 8 cycles after rst_n falls, while the internal reset still
    // holds, so no beat falls in the cycles where the model takes a count as uncertain, and DROPPED must read 0.
    $display("core_reset: a reset while beats that no read asked for arrive back to back");
    for (int pc = 0; pc < 2; pc++) add_spurious_beats(pc, 24, cycle + 8);
    wait_beat_stream("beats with no read outstanding", 16, 200);
    core_reset_pulse(12, 1'b0);
    wait_link_open(400);
    wait_quiet(4000);
    check_all_registers();

    test_reset_access();
    test_port_reset_in_core_reset();
  endtask

  // Wait until both PHY inputs have carried a beat on each of the last cycles given
  // Called with no other read in flight, so every one of those beats belongs to the stream named.
  task automatic wait_beat_stream(input string stream, input int length, input int limit);
    int streak = 0;
    int waited = 0;
    while (streak < length && waited < limit) begin
      @(posedge clk);
      streak = (dfi_rddata_valid == 2'b11) ? streak + 1 : 0;
      waited++;
    end
    if (streak < length) fail($sformatf("bench: no %0d back-to-back PHY beats on both pseudo-channels in %0d cycles", length, limit));
    else $display("core_reset: %0d back-to-back %s on both pseudo-channels at cycle %0d", streak, stream, cycle);
  endtask

  // Wait until every read has returned and the given number of reissues waits on each pseudo-channel
  task automatic wait_reissues_held(input int count, input int limit);
    int waited = 0;
    while (!(reissue_queue[0].size() == count && reissue_queue[1].size() == count && channel_quiet(0) &&
             channel_quiet(1)) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("bench: %0d reissues expected on each pseudo-channel, %0d and %0d held", count,
                                        reissue_queue[0].size(), reissue_queue[1].size()));
  endtask

  // Access abandoned by reg_rst_n after the given reg_clk cycles
  task automatic abandoned_access(input bit write, input bit [9:0] address, input bit [31:0] data_in,
                                  input int reset_after, output longint begin_cycle, output longint end_cycle);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data_in;
    @(negedge reg_clk);
    reg_req = 1'b1;
    begin_cycle = cycle;
    repeat (reset_after) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDRESS_CTRL;
    reg_wdata = 32'h0;
    reg_rst_n = 1'b1;
    end_cycle = cycle;
  endtask

  // Read started in the first reg_clk cycle after the reset ends
  task automatic immediate_read(input bit [9:0] address, output bit [31:0] value);
    int waited = 0;
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400);
    value = reg_rdata;
    if (!reg_ack) fail("no reg_ack for the access after reg_rst_n");
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
  endtask

  task automatic test_reg_reset();
    bit [31:0] value;
    longint begin_cycle;
    longint end_cycle;

    $display("reg_reset: traffic runs while the register port is reset");
    write_mark(1, 32'h0000_0121);
    for (int pc = 0; pc < 2; pc++) begin
      write_percent[pc] = 50;
      for (int i = 0; i < 3000; i++) void'(add_read(pc, pin_error(random_below(PINS), random_symbol()), '0, INTENT_ANY, INTENT_ANY));
    end
    wait_cycles(200);

    $display("reg_reset: a counter clear abandoned early, then an access in the first cycle after");
    abandoned_access(1'b1, counter_address(0, COUNT_CORRECTED), 32'h0, 1, begin_cycle, end_cycle);
    model[0].counters[COUNT_CORRECTED].maybe_clear(begin_cycle, end_cycle);
    immediate_read(ADDRESS_CTRL, value);
    if (value != ctrl_value) fail($sformatf("CTRL reads %08h after reg_rst_n, expected %08h", value, ctrl_value));

    $display("reg_reset: a read abandoned late, then a read of another register");
    abandoned_access(1'b0, channel_address(1, OFFSET_MARK), 32'h0, 4, begin_cycle, end_cycle);
    immediate_read(ADDRESS_STATUS, value);
    if (value != 32'h3) fail($sformatf("STATUS reads %08h after reg_rst_n, expected 3", value));
    read_expect(ADDRESS_CTRL, ctrl_value, "CTRL");
    wait_issued(20000);
    wait_quiet(4000);
    check_all_registers();

    $display("reg_reset: MARK writes abandoned at several points");
    for (int point = 1; point <= 5; point++) begin
      bit [31:0] written = 32'h0000_0100 | 32'(point * 6);
      bit [31:0] old_value = model[1].mark_register(cycle);
      abandoned_access(1'b1, channel_address(1, OFFSET_MARK), written, point, begin_cycle, end_cycle);
      immediate_read(channel_address(1, OFFSET_MARK), value);
      if (value != written && value != old_value) fail($sformatf("pc1 MARK reads %08h after an abandoned write of %08h, old %08h", value, written, old_value));
      model[1].mark_resolve(cycle, value);
    end

    $display("reg_reset: an access abandoned by a reset in test mode");
    test_mode = 1'b1;
    abandoned_access(1'b0, ADDRESS_CTRL, 32'h0, 2, begin_cycle, end_cycle);
    immediate_read(channel_address(1, OFFSET_MARK), value);
    if (value != model[1].mark_register(cycle)) fail($sformatf("pc1 MARK reads %08h after reg_rst_n in test mode", value));
    test_mode = 1'b0;

    $display("reg_reset: registers keep their values");
    write_ctrl(32'h0000_0133);
    write_mark(0, 32'h0000_0104);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    for (int pc = 0; pc < 2; pc++) begin
      for (int pin = 0; pin < PINS; pin += 3) void'(add_read(pc, pin_error(pin, random_symbol()), '0, INTENT_ANY, INTENT_ANY));
    end
    wait_issued(2000);
    wait_quiet(2000);
    check_all_registers();
    write_ctrl(CTRL_RESET);
  endtask

  // Assert and release rst_n between clk edges, through the synchronizer
  function automatic void core_reset_fall();
    reset_bypass = 1'b0;
    wipe_delay = 3;
    release_hold = 2;
    rst_n = 1'b0;
    reset_fall_edge = cycle + 1;
    core_reset_active = 1'b1;
    reset_wiped[0] = 1'b0;
    reset_wiped[1] = 1'b0;
  endfunction

  function automatic void core_reset_rise();
    rst_n = 1'b1;
    reset_rise_edge = cycle + 1;
    core_reset_active = 1'b0;
    for (int pc = 0; pc < 2; pc++) model[pc].reset_release(reset_rise_edge + release_hold - 2, reset_rise_edge + release_hold + 3);
  endfunction

  // Core reset at a given time, at any phase of clk
  task automatic core_reset_at(input real fall_ns, input int low_cycles);
    #(fall_ns - $realtime);
    core_reset_fall();
    repeat (low_cycles) @(posedge clk);
    #(period_ns / 3.0);
    core_reset_rise();
  endtask

  // Move a time off the clk edges by at least 40 ps
  function automatic real off_clk_edge(real time_ns);
    real half_ns = real'(int'(period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    real phase = time_ns - half_ns - period_ns * $floor((time_ns - half_ns) / period_ns);
    if (phase < 0.04) return time_ns + 0.04;
    if (phase > period_ns - 0.04) return time_ns + 0.08;
    return time_ns;
  endfunction

  real ack_rise_ns = 0.0;

  always @(posedge reg_ack) ack_rise_ns = $realtime;

  // Register access with rst_n falling delay_ns after reg_req rises
  task automatic access_meets_core_reset(input bit write, input bit [9:0] address, input bit [31:0] data_in,
                                         input real delay_ns, input int low_cycles, output bit [31:0] data_out,
                                         output bit acknowledged_first, output real fall_ns, output real ack_ns);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data_in;
    @(negedge reg_clk);
    reg_req = 1'b1;
    fall_ns = off_clk_edge($realtime + delay_ns);
    fork
      core_reset_at(fall_ns, low_cycles);
      begin
        do begin
          @(posedge reg_clk);
          waited++;
        end while (!reg_ack && waited < 400);
        ack_ns = ack_rise_ns;
        data_out = reg_rdata;
        if (!reg_ack) fail($sformatf("no reg_ack for the access to %03h met by a core reset", address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack && waited < 400);
      end
    join
    acknowledged_first = ack_ns < fall_ns;
    wait_cycles(8);
  endtask

  // Write whose reg_ack is followed by rst_n after a given time
  task automatic write_then_core_reset(input bit [9:0] address, input bit [31:0] data_in, input real after_ack_ns,
                                       input int low_cycles, output real fall_ns, output real ack_ns);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data_in;
    @(negedge reg_clk);
    reg_req = 1'b1;
    fork
      begin
        @(posedge reg_ack);
        fall_ns = off_clk_edge($realtime + after_ack_ns);
        core_reset_at(fall_ns, low_cycles);
      end
      begin
        do begin
          @(posedge reg_clk);
          waited++;
        end while (!reg_ack && waited < 400);
        ack_ns = ack_rise_ns;
        if (!reg_ack) fail($sformatf("no reg_ack for the write to %03h", address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack && waited < 400);
      end
    join
    wait_cycles(8);
  endtask

  // Write met by rst_n, then by reg_rst_n before the core reset ends
  // Without abandon, reg_rst_n falls port_cycles reg_clk cycles after reg_ack, or with reg_req at 0 cycles.
  // With abandon, it falls with reg_req port_ns after the reg_clk edge that first samples the request.
  task automatic write_across_resets(input bit [9:0] address, input bit [31:0] data_in, input real fall_after_ns,
                                     input bit abandon, input int port_cycles, input real port_ns, input bit core_first,
                                     output bit acknowledged);
    real sampled_ns;
    real fall_ns;
    int waited = 0;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data_in;
    @(negedge reg_clk);
    reg_req = 1'b1;
    @(posedge reg_clk);
    sampled_ns = $realtime;

    // Reset the core once the write is carried out
    fall_ns = off_clk_edge(sampled_ns + fall_after_ns);
    #(fall_ns - $realtime);
    core_reset_fall();

    // Abandon the request, or finish the handshake and then reset the port
    if (abandon) begin
      #(sampled_ns + port_ns - $realtime);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (2) @(negedge reg_clk);
      acknowledged = ack_rise_ns > sampled_ns;
    end else begin
      do begin
        @(posedge reg_clk);
        waited++;
      end while (!reg_ack && waited < 400);
      acknowledged = reg_ack;
      if (!reg_ack) fail($sformatf("no reg_ack for the write to %03h in a core reset", address));
      if (ack_rise_ns < fall_ns) fail($sformatf("bench: reg_ack for the write to %03h rose before rst_n fell", address));
      @(negedge reg_clk);
      reg_req = 1'b0;
      if (port_cycles == 0) reg_rst_n = 1'b0;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack && waited < 400);
      if (port_cycles > 0) begin
        repeat (port_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b0;
      end
    end
    if (!core_reset_active) fail("bench: the core reset ended before reg_rst_n fell");

    // Release the resets in the given order
    if (core_first) begin
      repeat (4) @(negedge reg_clk);
      #(off_clk_edge($realtime) - $realtime);
      core_reset_rise();
      repeat (3) @(negedge reg_clk);
      reg_rst_n = 1'b1;
    end else begin
      repeat (5) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      #(off_clk_edge($realtime + 8.0) - $realtime);
      core_reset_rise();
    end
    reg_write = 1'b0;
    reg_addr = ADDRESS_CTRL;
    reg_wdata = 32'h0;
    wait_link_open(400);
  endtask

  // Writes and reads met by a core reset at every phase
  // A write not yet acknowledged when rst_n falls must land after the reset. A write acknowledged less than two
  // clk cycles before may land again after it, and a read returns the word from before or after the reset.
  task automatic test_reset_access();
    bit [31:0] value;
    bit [31:0] readback;
    longint read_begin;
    longint read_end;
    bit acknowledged_first;
    real fall_ns;
    real ack_ns;
    real latest_replay_ns = -1.0;
    real earliest_kept_ns;
    int lost = 0;
    int replayed = 0;
    int acknowledged = 0;
    int trials = 0;
    int old_words = 0;

    $display("reset_access: CTRL and pc0 MARK writes met by rst_n from 0 to 40 ns after reg_req, reg_clk turning");
    reg_clk_stretch_ns = 0.09;
    for (int step = 0; step <= 160; step++) begin
      real delay_ns = 0.25 * real'(step);
      int low_cycles = 4 + (step * 11) % 30;
      bit mark = step % 2 == 1;
      bit [9:0] address = mark ? channel_address(0, OFFSET_MARK) : ADDRESS_CTRL;
      bit [31:0] written = mark ? 32'h0000_011a : 32'h0000_0210;
      bit [31:0] reset_value = mark ? 32'h0 : CTRL_RESET;
      longint begin_cycle;

      write_ctrl(32'h0000_0121);
      write_mark(0, 32'h0000_0107);
      begin_cycle = cycle;
      if (mark) model[0].mark_write_start(begin_cycle, written);
      else for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_begin(begin_cycle);
      access_meets_core_reset(1'b1, address, written, delay_ns, low_cycles, value, acknowledged_first, fall_ns, ack_ns);
      reg_read(address, readback, read_begin, read_end);
      trials++;
      if (acknowledged_first) acknowledged++;
      if (readback != written && readback != reset_value) begin
        fail($sformatf("%s reads %08h after a write of %08h met by rst_n %0.2f ns after reg_req", mark ? "pc0 MARK" : "CTRL",
                       readback, written, delay_ns));
      end else if (!acknowledged_first && readback != written) begin
        lost++;
        fail($sformatf("%s write of %08h, not yet acknowledged when rst_n fell %0.2f ns after reg_req (low %0d cycles), lost: reads %08h",
                       mark ? "pc0 MARK" : "CTRL", written, delay_ns, low_cycles, readback));
      end else if (acknowledged_first && readback == written) begin
        replayed++;
        if (fall_ns - ack_ns > latest_replay_ns) latest_replay_ns = fall_ns - ack_ns;
        if (fall_ns - ack_ns >= 2.0 * period_ns) begin
          fail($sformatf("%s write acknowledged %0.3f ns before rst_n fell landed again after the reset",
                         mark ? "pc0 MARK" : "CTRL", fall_ns - ack_ns));
        end
      end
      if (mark) begin
        model[0].mark_write_finish(cycle);
        model[0].mark_resolve(cycle, readback);
      end else begin
        for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_end(cycle, readback);
        ctrl_value = readback;
      end
    end
    $display("reset_access: %0d writes, %0d lost, %0d acknowledged before rst_n fell, %0d of them carried out again (latest %0.3f ns before it)",
             trials, lost, acknowledged, replayed, latest_replay_ns);

    $display("reset_access: CTRL and pc0 MARK writes with rst_n falling 0 to 3 clk cycles after reg_ack, reg_clk turning");
    replayed = 0;
    latest_replay_ns = -1.0;
    earliest_kept_ns = 1.0e9;
    for (int step = 0; step <= 90; step++) begin
      real after_ns = 3.0 * period_ns * real'(step) / 90.0;
      int low_cycles = 4 + (step * 7) % 30;
      bit mark = step % 2 == 1;
      bit [9:0] address = mark ? channel_address(0, OFFSET_MARK) : ADDRESS_CTRL;
      bit [31:0] written = mark ? 32'h0000_011a : 32'h0000_0210;
      bit [31:0] reset_value = mark ? 32'h0 : CTRL_RESET;
      longint begin_cycle;

      write_ctrl(32'h0000_0121);
      write_mark(0, 32'h0000_0107);
      begin_cycle = cycle;
      if (mark) model[0].mark_write_start(begin_cycle, written);
      else for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_begin(begin_cycle);
      write_then_core_reset(address, written, after_ns, low_cycles, fall_ns, ack_ns);
      reg_read(address, readback, read_begin, read_end);
      if (readback == written) begin
        replayed++;
        if (fall_ns - ack_ns > latest_replay_ns) latest_replay_ns = fall_ns - ack_ns;
        if (fall_ns - ack_ns >= 2.0 * period_ns) begin
          fail($sformatf("%s write acknowledged %0.3f ns before rst_n fell landed again after the reset",
                         mark ? "pc0 MARK" : "CTRL", fall_ns - ack_ns));
        end
      end else if (readback == reset_value) begin
        if (fall_ns - ack_ns < earliest_kept_ns) earliest_kept_ns = fall_ns - ack_ns;
      end else begin
        fail($sformatf("%s reads %08h after a write of %08h acknowledged %0.3f ns before rst_n fell",
                       mark ? "pc0 MARK" : "CTRL", readback, written, fall_ns - ack_ns));
      end
      if (mark) begin
        model[0].mark_write_finish(cycle);
        model[0].mark_resolve(cycle, readback);
      end else begin
        for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_end(cycle, readback);
        ctrl_value = readback;
      end
    end
    reg_clk_stretch_ns = 0.0;
    $display("reset_access: 91 writes, %0d carried out again after the reset (rst_n at most %0.3f ns after reg_ack), %0d not (rst_n from %0.3f ns after reg_ack)",
             replayed, latest_replay_ns, 91 - replayed, earliest_kept_ns);

    $display("reset_access: CTRL reads met by a short rst_n from 0 to 40 ns after reg_req");
    for (int step = 0; step <= 80; step++) begin
      real delay_ns = 0.5 * real'(step) + 0.1;
      write_ctrl(32'h0000_0121);
      access_meets_core_reset(1'b0, ADDRESS_CTRL, 32'h0, delay_ns, 4, value, acknowledged_first, fall_ns, ack_ns);
      if (value != 32'h0000_0121 && value != CTRL_RESET) begin
        fail($sformatf("CTRL read met by rst_n %0.2f ns after reg_req returns %08h, neither %08h nor %08h", delay_ns,
                       value, 32'h0000_0121, CTRL_RESET));
      end
      if (value == 32'h0000_0121) old_words++;
      read_expect(ADDRESS_CTRL, CTRL_RESET, "CTRL after a read met by a core reset");
    end
    $display("reset_access: 81 reads, %0d returned the word from before the reset", old_words);
    wait_link_open(400);
    check_all_registers();
  endtask

  // Port reset while the core is in reset, after the clk side has carried out a write
  // An acknowledged write must survive the port reset. One that the port reset abandons before reg_ack rises has
  // its repeat cancelled, so it must not land, and one whose reg_ack rises after reg_rst_n falls may land.
  task automatic test_port_reset_in_core_reset();
    int port_points [4] = '{0, 1, 2, 5};
    real fall_points [3] = '{6.0, 11.0, 21.0};
    real abandon_points [3] = '{15.0, 15.0, 25.0};
    bit [31:0] readback;
    longint read_begin;
    longint read_end;
    bit acknowledged;
    int lost = 0;
    int landed = 0;
    int late_acks = 0;

    $display("reset_access: CTRL and pc0 MARK writes acknowledged in a core reset, then reg_rst_n before the core reset ends");
    for (int step = 0; step < 16; step++) begin
      bit mark = step % 2 == 1;
      bit core_first = (step / 2) % 2 == 1;
      int port_cycles = port_points[step / 4];
      bit [9:0] address = mark ? channel_address(0, OFFSET_MARK) : ADDRESS_CTRL;
      bit [31:0] written = mark ? 32'h0000_011a : 32'h0000_0210;

      write_ctrl(32'h0000_0121);
      write_mark(0, 32'h0000_0107);
      if (mark) model[0].mark_write_start(cycle, written);
      else for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_begin(cycle);
      write_across_resets(address, written, 21.0, 1'b0, port_cycles, 0.0, core_first, acknowledged);
      reg_read(address, readback, read_begin, read_end);
      if (readback != written) begin
        lost++;
        fail($sformatf("%s write of %08h acknowledged in a core reset, reg_rst_n %0d reg_clk cycles after reg_ack fell, %s released first, lost: reads %08h",
                       mark ? "pc0 MARK" : "CTRL", written, port_cycles, core_first ? "rst_n" : "reg_rst_n", readback));
      end
      if (mark) begin
        model[0].mark_write_finish(cycle);
        model[0].mark_resolve(cycle, readback);
      end else begin
        for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_end(cycle, readback);
        ctrl_value = readback;
      end
    end
    $display("reset_access: 16 writes, %0d lost", lost);

    $display("reset_access: CTRL and pc0 MARK writes abandoned by reg_rst_n in a core reset, then a write and a read");
    for (int step = 0; step < 12; step++) begin
      bit mark = step % 2 == 1;
      bit core_first = (step / 2) % 2 == 1;
      real fall_after_ns = fall_points[step / 4];
      bit [9:0] address = mark ? channel_address(0, OFFSET_MARK) : ADDRESS_CTRL;
      bit [31:0] written = mark ? 32'h0000_011a : 32'h0000_0210;
      bit [31:0] reset_value = mark ? 32'h0 : CTRL_RESET;
      bit [31:0] following = mark ? 32'h0000_0109 : 32'h0000_0312;

      write_ctrl(32'h0000_0121);
      write_mark(0, 32'h0000_0107);
      if (!mark) for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_begin(cycle);
      write_across_resets(address, written, fall_after_ns, 1'b1, 0, abandon_points[step / 4], core_first, acknowledged);
      reg_read(address, readback, read_begin, read_end);
      if (acknowledged) late_acks++;
      if (readback == written) begin
        landed++;
        if (!acknowledged) begin
          fail($sformatf("%s write of %08h abandoned by reg_rst_n in a core reset before any reg_ack landed after the reset",
                         mark ? "pc0 MARK" : "CTRL", written));
        end
      end else if (readback != reset_value) begin
        fail($sformatf("%s reads %08h after a write of %08h abandoned by reg_rst_n in a core reset, expected it or %08h",
                       mark ? "pc0 MARK" : "CTRL", readback, written, reset_value));
      end
      if (mark) begin
        model[0].mark_resolve(cycle, readback);
        write_mark(0, following);
      end else begin
        for (int pc = 0; pc < 2; pc++) model[pc].ctrl_write_end(cycle, readback);
        write_ctrl(following);
      end
      read_expect(address, following, mark ? "pc0 MARK after an abandoned write" : "CTRL after an abandoned write");
    end
    $display("reset_access: 12 writes abandoned, %0d landed, %0d did not, reg_ack rose after reg_rst_n in %0d", landed,
             12 - landed, late_acks);
    check_all_registers();
  endtask

  task automatic test_workload();
    $display("workload: one read beat and one write beat per cycle on both pseudo-channels");
    for (int pc = 0; pc < 2; pc++) begin
      set_latency(pc, 32, 32);
      write_percent[pc] = 100;
      read_written_percent[pc] = 25;
      reissue_delay_max[pc] = 0;
      for (int i = 0; i < 4000; i++) begin
        int kind = random_below(1000);
        if (kind < 30) void'(add_read(pc, pin_error(random_below(PINS), random_symbol()), '0, INTENT_PIN, INTENT_CLEAN));
        else if (kind < 40) void'(add_read(pc, lane_pattern(random_below(LANES), random_below(TRANSFERS), 2), '0, INTENT_LANE, INTENT_CLEAN));
        else if (kind < 42 && i < 3800) void'(add_read(pc, double_error(-1), '0, INTENT_RETRY, INTENT_CLEAN));
        else void'(add_read(pc, '0, '0, INTENT_CLEAN, INTENT_CLEAN));
      end
    end
    measure = 1'b1;
    wait_issued(8000);
    for (int pc = 0; pc < 2; pc++) write_percent[pc] = 0;
    wait_quiet(2000);
    measure = 1'b0;
    check_all_registers();
  endtask

  task automatic test_random();
    $display("random: seed %0d", seed);
    relaxed_intent = 1'b1;
    for (int round = 0; round < 12; round++) begin
      for (int pc = 0; pc < 2; pc++) begin
        int low = 6 + random_below(60);
        set_latency(pc, low, low + random_below(120));
        issue_percent[pc] = 30 + random_below(71);
        fab_ready_percent[pc] = 20 + random_below(81);
        retry_ready_percent[pc] = 30 + random_below(71);
        write_percent[pc] = random_below(101);
        read_written_percent[pc] = random_below(60);
        reissue_delay_max[pc] = random_below(20);
        for (int i = 0; i < 250; i++) add_mixed_read(pc, 4);
      end
      wait_cycles(300 + random_below(300));
      check_counter(random_below(2), random_below(COUNTERS));
      if (round % 4 == 3) begin
        for (int pc = 0; pc < 2; pc++) retry_ready_percent[pc] = 100;
        wait_issued(20000);
        wait_quiet(4000);
        check_all_registers();
        if (round == 7) begin
          write_mark(0, 32'h0);
          write_mark(1, 32'h0000_0100 | 32'(random_below(PINS)));
        end
      end
    end
    for (int pc = 0; pc < 2; pc++) begin
      retry_ready_percent[pc] = 100;
      fab_ready_percent[pc] = 100;
    end
    wait_issued(20000);
    wait_quiet(4000);
    check_all_registers();
  endtask

  // Start and finish

  function automatic void finish_bench();
    for (int pc = 0; pc < 2; pc++) begin
      $display("pc%0d: reads %0d, reissues %0d, classes 0..6: %0d %0d %0d %0d %0d %0d %0d, dropped %0d, persistent %0d",
               pc, reads_issued[pc], reissues_issued[pc], model[pc].class_count[0], model[pc].class_count[1],
               model[pc].class_count[2], model[pc].class_count[3], model[pc].class_count[4], model[pc].class_count[5],
               model[pc].class_count[6], model[pc].dropped_count, model[pc].persistent_count);
      $display("pc%0d: read latency with nothing waiting %0d to %0d cycles over %0d beats, fixed value %0d", pc,
               latency_low[pc], latency_high[pc], latency_samples[pc], fixed_latency[pc]);
    end
    $display("sch_done %0d to %0d cycles after the fabric took the beat, retry request %0d to %0d cycles after",
             done_delay_low, done_delay_high, retry_delay_low, retry_delay_high);
    $display("register accesses %0d, %0d to %0d reg_clk cycles from reg_req to reg_ack", access_count,
             access_min_cycles, access_max_cycles);
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d failures in test %s, first: %s", failure_count, test_name, failure_first);
    end
    $finish;
  endfunction

  function automatic void final_checks();
    for (int pc = 0; pc < 2; pc++) begin
      int outstanding = 0;
      for (int tag = 0; tag < TAGS; tag++) outstanding += (tag_state[pc][tag] != TAG_FREE);
      if (outstanding != 0) fail($sformatf("pc%0d: %0d tags never released", pc, outstanding));
      if (model[pc].expected_beats.size() != 0) fail($sformatf("pc%0d: %0d beats never returned", pc, model[pc].expected_beats.size()));
      if (model[pc].expected_retries.size() != 0) fail($sformatf("pc%0d: %0d retry requests never made", pc, model[pc].expected_retries.size()));
      if (model[pc].expected_dones.size() != 0) fail($sformatf("pc%0d: %0d tag releases never made", pc, model[pc].expected_dones.size()));
      if (model[pc].tag_queue.size() != 0) fail($sformatf("pc%0d: %0d tags left in the tag queue", pc, model[pc].tag_queue.size()));
      if (phy_queue[pc].size() != 0 || pending_reads[pc].size() != 0) fail($sformatf("pc%0d: bench reads left", pc));
    end
  endfunction

  initial begin
    for (int pc = 0; pc < 2; pc++) begin
      model[pc] = new(pc);
      for (int tag = 0; tag < TAGS; tag++) begin
        tag_state[pc][tag] = TAG_FREE;
        tag_request[pc][tag] = -1;
      end
      offer_valid[pc] = 1'b0;
      offer_tag[pc] = '0;
      offer_retry[pc] = 1'b0;
      issue_percent[pc] = 100;
      read_written_percent[pc] = 0;
      reissue_enable[pc] = 1'b1;
      reissue_delay_max[pc] = 4;
      issue_pattern[pc] = "";
      pattern_position[pc] = 0;
      next_address[pc] = 64'h1_0000;
      reads_issued[pc] = 0;
      reissues_issued[pc] = 0;
      latency_min[pc] = 20;
      latency_max[pc] = 36;
      last_due[pc] = 0;
      fab_ready_percent[pc] = 100;
      retry_ready_percent[pc] = 100;
      write_percent[pc] = 0;
      write_offer_valid[pc] = 1'b0;
      write_offer_data[pc] = '0;
      write_offer_address[pc] = 0;
      ready_history[pc] = '0;
      previous_fab_stall[pc] = 1'b0;
      previous_fab_data[pc] = '0;
      previous_fab_tag[pc] = '0;
      previous_fab_poison[pc] = 1'b0;
      previous_fab_class[pc] = '0;
      previous_retry_stall[pc] = 1'b0;
      previous_retry_tag[pc] = '0;
      last_taken[pc] = -1000;
      retry_first_seen[pc] = -1;
      previous_reissue_arrival[pc] = -10;
      reissue_pairs[pc] = 0;
      reset_wiped[pc] = 1'b0;
      link_open[pc] = 1'b0;
      write_ready_seen[pc] = 1'b0;
      link_late_reported[pc] = 1'b0;
      write_late_reported[pc] = 1'b0;
      fixed_latency[pc] = -1;
      latency_low[pc] = 1000;
      latency_high[pc] = 0;
      latency_samples[pc] = 0;
      link_open_offset[pc] = 0;
      write_ready_offset[pc] = 0;
      read_first[pc] = 0;
      read_last[pc] = 0;
      read_beats[pc] = 0;
      write_first[pc] = 0;
      write_last[pc] = 0;
      write_beats[pc] = 0;
      max_queue_seen[pc] = 0;
      fab_accept_cycle[pc] = 0;
      fab_wr_data[pc] = '0;
      sch_rd_tag[pc] = '0;
      dfi_rddata[pc] = '0;
      dfi_current[pc] = '{request: -1, tag: '0, raw: '0, clean: '0, intent: '0};
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) + 64'h1234_5678) | 64'h1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Watchdog per test
    case (test_name)
      "workload": watchdog_limit = 60000;
      "registers": watchdog_limit = 120000;
      "core_reset": watchdog_limit = 200000;
      "random": watchdog_limit = 200000;
      default: watchdog_limit = 80000;
    endcase

    start_up();
    case (test_name)
      "clean": test_clean();
      "pins": test_pins();
      "lanes": test_lanes();
      "mark": test_mark();
      "retry": test_retry();
      "slots": test_slots();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(4000);
    final_checks();
    collect_model_errors();

    // Figures of the workload
    if (test_name == "workload") begin
      real read_gbps [2];
      real write_gbps [2];
      for (int pc = 0; pc < 2; pc++) begin
        read_gbps[pc] = (read_beats[pc] > 0) ? 256.0 * real'(read_beats[pc]) / (real'(read_last[pc] - read_first[pc] + 1) * period_ns) : 0.0;
        write_gbps[pc] = (write_beats[pc] > 0) ? 256.0 * real'(write_beats[pc]) / (real'(write_last[pc] - write_first[pc] + 1) * period_ns) : 0.0;
        $display("pc%0d: %0d read beats in cycles %0d to %0d, %0d write beats in cycles %0d to %0d", pc, read_beats[pc],
                 read_first[pc], read_last[pc], write_beats[pc], write_first[pc], write_last[pc]);
      end
      $display("FIGURE read_gbps %0.1f", (read_gbps[0] < read_gbps[1]) ? read_gbps[0] : read_gbps[1]);
      $display("FIGURE write_gbps %0.1f", (write_gbps[0] < write_gbps[1]) ? write_gbps[0] : write_gbps[1]);
    end
    $display("test %s done at cycle %0d", test_name, cycle);
    finish_bench();
  end

endmodule
