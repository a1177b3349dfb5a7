// Pseudo-channel read and write paths

module ecc_pseudo_channel #(
  parameter int LANE_EVALUATORS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         dfi_rddata_valid,
  input  logic [287:0] dfi_rddata,
  output logic         dfi_wrdata_en,
  output logic [287:0] dfi_wrdata,

  output logic         fab_rd_valid,
  input  logic         fab_rd_ready,
  output logic [255:0] fab_rd_data,
  output logic [6:0]   fab_rd_tag,
  output logic         fab_rd_poison,
  output logic [2:0]   fab_rd_class,
  input  logic         fab_wr_valid,
  output logic         fab_wr_ready,
  input  logic [255:0] fab_wr_data,

  input  logic         sch_rd_valid,
  output logic         sch_rd_ready,
  input  logic [6:0]   sch_rd_tag,
  input  logic         sch_rd_retry,
  output logic         sch_retry_valid,
  input  logic         sch_retry_ready,
  output logic [6:0]   sch_retry_tag,
  output logic         sch_done_valid,
  output logic [6:0]   sch_done_tag,

  input  logic         correct_enable,
  input  logic         retry_enable,
  input  logic         auto_mark_enable,
  input  logic         mark_write,
  input  logic         mark_write_valid,
  input  logic [5:0]   mark_write_pin,
  output logic         mark_valid,
  output logic [5:0]   mark_pin,
  output logic         mark_set_by_hardware,
  output logic         count_corrected,
  output logic         count_uncorrectable,
  output logic         count_retry,
  output logic         count_dropped,
  output logic         count_persistent,
  output logic         log_valid,
  output logic [1:0]   log_event,
  output logic [2:0]   log_class,
  output logic [6:0]   log_tag,
  output logic [5:0]   log_pin,
  output logic [31:0]  log_syndrome,
  output logic         tag_link_open,
  output logic [6:0]   slots_used
);

  import ecc_gf_pkg::*;

  // DQ bits of a DFI beat in fabric order
  function automatic logic [DATA_BITS-1:0] beat_data(input logic [BEAT_BITS-1:0] beat);
    logic [DATA_BITS-1:0] data;
    for (int transfer = 0; transfer < TRANSFERS; transfer++) begin
      for (int pin = 0; pin < DQ_PINS; pin++) begin
        data[DQ_PINS*transfer+pin] = beat[PINS*transfer+pin];
      end
    end
    return data;
  endfunction

  // Register-side inputs
  logic         correct_enable_q;
  logic         retry_enable_q;
  logic         auto_mark_enable_q;
  logic         mark_write_q;
  logic         mark_write_valid_q;
  logic [5:0]   mark_write_pin_q;

  // Read pipe
  logic         valid_0;
  logic [287:0] beat_0;
  logic         stage0_clk;
  logic         head_valid;
  logic [6:0]   head_tag;
  logic         head_retry;
  logic         beat_taken;

  logic         valid_1;
  logic [287:0] beat_1;
  logic [6:0]   tag_1;
  logic         retry_1;
  logic         stage1_clk;
  logic         has_slot_1;
  logic [5:0]   slot_1;

  logic [287:0] beat_2;
  logic [6:0]   tag_2;
  logic         retry_2;
  logic         has_slot_2;
  logic [5:0]   slot_2;
  logic         stage2_clk;

  logic         valid_3;
  logic [255:0] data_3;
  logic [6:0]   tag_3;
  logic         retry_3;
  logic         has_slot_3;
  logic [5:0]   slot_3;
  logic         compared_3;
  logic [35:0]  equal_3;
  logic         stage3_clk;

  logic [255:0] data_4;
  logic [6:0]   tag_4;
  logic         retry_4;
  logic         has_slot_4;
  logic [5:0]   slot_4;
  logic         compared_4;
  logic [35:0]  equal_4;
  logic         stage4_clk;

  logic         syndrome_valid;
  logic [31:0]  syndrome;
  logic         syndrome_zero;

  logic         candidate_valid;
  logic [31:0]  candidate_syndrome;
  logic         candidate_zero;
  logic         candidate_mark_valid;
  logic [5:0]   candidate_mark_pin;
  logic [1:0]   pin_count;
  logic [5:0]   pin_index;
  logic [1:0]   lane_count;
  logic [4:0]   lane_index;
  logic [7:0]   lane_bits;
  logic [1:0]   erasure_count;
  logic [5:0]   erasure_index;
  logic [7:0]   t0;

  logic         release_valid;
  logic         release_keep;
  logic [5:0]   release_slot;
  logic [6:0]   release_tag;

  logic         valid_6;
  logic [255:0] data_6;
  logic [6:0]   tag_6;
  logic         poison_6;
  logic [2:0]   class_6;
  logic [1:0]   event_6;
  logic [5:0]   pin_6;
  logic [31:0]  syndrome_6;
  logic         log_clk;

  // Fabric take, registered at the fabric port
  logic         taken_valid;
  logic [6:0]   taken_tag;
  logic [2:0]   taken_class;

  // Write path
  logic         write_accept;
  logic [3:0]   write_valid;
  logic [3:0]   write_load;
  logic [255:0] write_source [4];
  logic [255:0] write_data [4];
  logic [3:0]   write_clk;

  // Register-side inputs, registered once
  always_ff @(posedge clk) begin
    if (rst) begin
      correct_enable_q <= 1'b1;
      retry_enable_q <= 1'b1;
      auto_mark_enable_q <= 1'b1;
      mark_write_q <= 1'b0;
    end else begin
      correct_enable_q <= correct_enable;
      retry_enable_q <= retry_enable;
      auto_mark_enable_q <= auto_mark_enable;
      mark_write_q <= mark_write;
    end
  end

  always_ff @(posedge clk) begin
    mark_write_valid_q <= mark_write_valid;
    mark_write_pin_q <= mark_write_pin;
  end

  // DFI input register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= dfi_rddata_valid;
    end
  end

  ecc_clock_gate u_stage0_gate (
    .clk(clk),
    .enable(dfi_rddata_valid),
    .test_enable(scan_en),
    .gated_clk(stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    beat_0 <= dfi_rddata;
  end

  // Tag of the beat
  ecc_tag_queue u_tag_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .link_valid(sch_rd_valid),
    .link_ready(sch_rd_ready),
    .link_tag(sch_rd_tag),
    .link_retry(sch_rd_retry),
    .pop(beat_taken),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_retry(head_retry),
    .link_open(tag_link_open)
  );

  assign beat_taken = valid_0 && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_dropped <= 1'b0;
    end else begin
      count_dropped <= valid_0 && !head_valid;
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= beat_taken;
    end
  end

  ecc_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(beat_taken),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    beat_1 <= beat_0;
    tag_1 <= head_tag;
    retry_1 <= head_retry;
  end

  // Syndromes of stages 1 and 2
  ecc_syndrome u_syndrome (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(beat_taken),
    .in_beat(beat_0),
    .out_valid(syndrome_valid),
    .out_syndrome(syndrome),
    .out_zero(syndrome_zero)
  );

  // Raw store, slots and retry link
  ecc_retry_queue u_retry_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_taken(beat_taken),
    .beat_retry(head_retry),
    .beat_tag(head_tag),
    .stage1_has_slot(has_slot_1),
    .stage1_slot(slot_1),
    .stage1_beat(beat_1),
    .stage1_tag(tag_1),
    .stage2_beat(beat_2),
    .stage2_tag(tag_2),
    .stage3_compared(compared_3),
    .stage3_equal(equal_3),
    .release_valid(release_valid),
    .release_keep(release_keep),
    .release_slot(release_slot),
    .release_tag(release_tag),
    .taken_valid(taken_valid),
    .taken_class(taken_class),
    .taken_tag(taken_tag),
    .sch_retry_valid(sch_retry_valid),
    .sch_retry_ready(sch_retry_ready),
    .sch_retry_tag(sch_retry_tag),
    .sch_done_valid(sch_done_valid),
    .sch_done_tag(sch_done_tag),
    .count_retry(count_retry),
    .slots_used(slots_used)
  );

  // Stage 2
  ecc_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(valid_1),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    beat_2 <= beat_1;
    tag_2 <= tag_1;
    retry_2 <= retry_1;
    has_slot_2 <= has_slot_1;
    slot_2 <= slot_1;
  end

  // Candidates of stages 3 and 4
  ecc_candidates #(
    .LANE_EVALUATORS(LANE_EVALUATORS)
  ) u_candidates (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(syndrome_valid),
    .in_syndrome(syndrome),
    .in_zero(syndrome_zero),
    .in_mark_valid(mark_valid),
    .in_mark_pin(mark_pin),
    .out_valid(candidate_valid),
    .out_syndrome(candidate_syndrome),
    .out_zero(candidate_zero),
    .out_mark_valid(candidate_mark_valid),
    .out_mark_pin(candidate_mark_pin),
    .out_pin_count(pin_count),
    .out_pin_index(pin_index),
    .out_lane_count(lane_count),
    .out_lane_index(lane_index),
    .out_lane_bits(lane_bits),
    .out_erasure_count(erasure_count),
    .out_erasure_index(erasure_index),
    .out_t0(t0)
  );

  // Stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= syndrome_valid;
    end
  end

  ecc_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(syndrome_valid),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    data_3 <= beat_data(beat_2);
    tag_3 <= tag_2;
    retry_3 <= retry_2;
    has_slot_3 <= has_slot_2;
    slot_3 <= slot_2;
  end

  // Stage 4
  ecc_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(valid_3),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    data_4 <= data_3;
    tag_4 <= tag_3;
    retry_4 <= retry_3;
    has_slot_4 <= has_slot_3;
    slot_4 <= slot_3;
    compared_4 <= compared_3;
    equal_4 <= equal_3;
  end

  // Decision, correction and mark of stages 5 and 6
  ecc_reconciler u_reconciler (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .correct_enable(correct_enable_q),
    .retry_enable(retry_enable_q),
    .auto_mark_enable(auto_mark_enable_q),
    .mark_write(mark_write_q),
    .mark_write_valid(mark_write_valid_q),
    .mark_write_pin(mark_write_pin_q),
    .mark_valid(mark_valid),
    .mark_pin(mark_pin),
    .mark_set_by_hardware(mark_set_by_hardware),
    .in_valid(candidate_valid),
    .in_syndrome(candidate_syndrome),
    .in_zero(candidate_zero),
    .in_mark_valid(candidate_mark_valid),
    .in_mark_pin(candidate_mark_pin),
    .in_pin_count(pin_count),
    .in_pin_index(pin_index),
    .in_lane_count(lane_count),
    .in_lane_index(lane_index),
    .in_lane_bits(lane_bits),
    .in_erasure_count(erasure_count),
    .in_erasure_index(erasure_index),
    .in_t0(t0),
    .in_data(data_4),
    .in_tag(tag_4),
    .in_retry(retry_4),
    .in_has_slot(has_slot_4),
    .in_slot(slot_4),
    .in_compared(compared_4),
    .in_equal(equal_4),
    .release_valid(release_valid),
    .release_keep(release_keep),
    .release_slot(release_slot),
    .release_tag(release_tag),
    .out_valid(valid_6),
    .out_data(data_6),
    .out_tag(tag_6),
    .out_poison(poison_6),
    .out_class(class_6),
    .out_event(event_6),
    .out_pin(pin_6),
    .out_syndrome(syndrome_6)
  );

  // Return buffer write of stage 7 and fabric read port
  ecc_return_buffer u_return_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(valid_6),
    .in_data(data_6),
    .in_tag(tag_6),
    .in_poison(poison_6),
    .in_class(class_6),
    .fab_rd_valid(fab_rd_valid),
    .fab_rd_ready(fab_rd_ready),
    .fab_rd_data(fab_rd_data),
    .fab_rd_tag(fab_rd_tag),
    .fab_rd_poison(fab_rd_poison),
    .fab_rd_class(fab_rd_class),
    .taken_valid(taken_valid),
    .taken_tag(taken_tag),
    .taken_class(taken_class)
  );

  // Counters and log of the beat written in cycle 7
  always_ff @(posedge clk) begin
    if (rst) begin
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
      count_persistent <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      count_corrected <= valid_6 && ((class_6 == CLASS_PIN) || (class_6 == CLASS_LANE) || (class_6 == CLASS_ERASURE));
      count_uncorrectable <= valid_6 && poison_6;
      count_persistent <= valid_6 && ((event_6 == 2'd2) || (event_6 == 2'd3));
      log_valid <= valid_6 && (event_6 != 2'd0);
    end
  end

  ecc_clock_gate u_log_gate (
    .clk(clk),
    .enable(valid_6 && (event_6 != 2'd0)),
    .test_enable(scan_en),
    .gated_clk(log_clk)
  );

  always_ff @(posedge log_clk) begin
    log_event <= event_6;
    log_class <= class_6;
    log_tag <= tag_6;
    log_pin <= pin_6;
    log_syndrome <= syndrome_6;
  end

  // Write data input register
  // The keep holds one ready register in each pseudo-channel, next to its own pin, since synthesis would
  // otherwise merge the two equal registers into one that drives both pins.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      fab_wr_ready <= 1'b0;
    end else begin
      fab_wr_ready <= 1'b1;
    end
  end

  assign write_accept = fab_wr_valid && fab_wr_ready;

  // Write stages 0 to 3
  // Three carry stages take the beat south and fill the five cycles that the
  // write timing fixes, so the encoder sits next to the DFI output registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[2:0], write_accept};
    end
  end

  assign write_load = {write_valid[2:0], write_accept};

  for (genvar stage = 0; stage < 4; stage++) begin : g_write_stage
    logic [255:0] stage_data;

    ecc_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_load[stage]),
      .test_enable(scan_en),
      .gated_clk(write_clk[stage])
    );

    always_ff @(posedge write_clk[stage]) begin
      stage_data <= write_source[stage];
    end

    assign write_data[stage] = stage_data;
  end

  assign write_source[0] = fab_wr_data;
  assign write_source[1] = write_data[0];
  assign write_source[2] = write_data[1];
  assign write_source[3] = write_data[2];

  // Encoder of stages 4 and 5
  ecc_encoder u_encoder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(write_valid[3]),
    .in_data(write_data[3]),
    .out_valid(dfi_wrdata_en),
    .out_beat(dfi_wrdata)
  );

endmodule
