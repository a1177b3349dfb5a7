// Event counter span check
// The register core's ten event counters are 32 bits wide and saturate. No bench run of the full design
// reaches the upper bits, so this bench presets each counter below every power of two, counts events across
// the step and reads the value through the register port after each event. It also counts into saturation,
// clears a counter while its event is high, and checks after each event that no other counter moved.

`timescale 1ns/1ps

module counter_span_tb;

  localparam int COUNTERS = 5;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             access_valid = 1'b0;
  logic             access_write = 1'b0;
  logic [9:0]       access_address = '0;
  logic [31:0]      access_write_data = '0;
  logic [31:0]      read_data;
  logic [1:0]       correct_enable, retry_enable, auto_mark_enable, mark_write, mark_write_valid;
  logic [1:0][5:0]  mark_write_pin;
  logic [2*COUNTERS-1:0] event_in = '0;  // bit 5 * channel + index

  always #1 clk = !clk;

  ecc_registers dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .read_data(read_data),
    .correct_enable(correct_enable),
    .retry_enable(retry_enable),
    .auto_mark_enable(auto_mark_enable),
    .mark_write(mark_write),
    .mark_write_valid(mark_write_valid),
    .mark_write_pin(mark_write_pin),
    .mark_valid(2'b00),
    .mark_pin('0),
    .mark_set_by_hardware(2'b00),
    .count_corrected({event_in[5], event_in[0]}),
    .count_uncorrectable({event_in[6], event_in[1]}),
    .count_retry({event_in[7], event_in[2]}),
    .count_dropped({event_in[8], event_in[3]}),
    .count_persistent({event_in[9], event_in[4]}),
    .log_valid(2'b00),
    .log_event('0),
    .log_class('0),
    .log_tag('0),
    .log_pin('0),
    .log_syndrome('0),
    .tag_link_open(2'b00),
    .slots_used('0)
  );

  int errors = 0;
  int checks = 0;
  logic [31:0] expected [2][COUNTERS];

  // Preset one counter between clock edges
  // A counter sits in a generate block, which only a constant index can name, so each one has its own line.
  // The value holds after the release until the counter's gated clock next runs.
  // The forced value is a static variable, since a force may not read an automatic one.
  logic [31:0] preset_value;
  `define PRESET(C, I) {C, I}: begin force dut.g_channel[C].g_counter[I].value = preset_value; #0.1; \
    release dut.g_channel[C].g_counter[I].value; end
  task automatic preset(input int channel, input int index, input logic [31:0] value);
    preset_value = value;
    case ({channel[0], index[2:0]})
      `PRESET(1'b0, 3'd0) `PRESET(1'b0, 3'd1) `PRESET(1'b0, 3'd2) `PRESET(1'b0, 3'd3) `PRESET(1'b0, 3'd4)
      `PRESET(1'b1, 3'd0) `PRESET(1'b1, 3'd1) `PRESET(1'b1, 3'd2) `PRESET(1'b1, 3'd3) `PRESET(1'b1, 3'd4)
      default: $fatal(1, "no counter %0d of pseudo-channel %0d", index, channel);
    endcase
    expected[channel][index] = value;
  endtask

  // Read a counter through the register port
  // The pseudo-channel windows start at 0x010 and 0x020, and the counters sit at offsets 1 to 5.
  task automatic read_counter(input int channel, input int index, output logic [31:0] value);
    access_address = 10'((channel + 1) * 16 + index + 1);
    #0.1;
    value = read_data;
  endtask

  // Compare every counter with its expected value
  task automatic check_all(input string step);
    logic [31:0] value;
    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        read_counter(channel, index, value);
        checks++;
        if (value !== expected[channel][index]) begin
          errors++;
          if (errors <= 20) begin
            $display("FAIL %s: counter %0d of pseudo-channel %0d reads %h, expected %h", step, index, channel,
                     value, expected[channel][index]);
          end
        end
      end
    end
  endtask

  // Count one event on one counter: the event is high for one rising edge
  task automatic count(input int channel, input int index);
    @(negedge clk);
    event_in[COUNTERS * channel + index] = 1'b1;
    @(negedge clk);
    event_in[COUNTERS * channel + index] = 1'b0;
    if (expected[channel][index] != 32'hffff_ffff) begin
      expected[channel][index] = expected[channel][index] + 32'd1;
    end
  endtask

  // Clear one counter through the register port, with its event high or low in the same cycle
  task automatic clear(input int channel, input int index, input logic with_event);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_address = 10'((channel + 1) * 16 + index + 1);
    event_in[COUNTERS * channel + index] = with_event;
    @(negedge clk);
    access_valid = 1'b0;
    access_write = 1'b0;
    event_in[COUNTERS * channel + index] = 1'b0;
    expected[channel][index] = {31'd0, with_event};
  endtask

  initial begin
    logic [31:0] start;
    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        expected[channel][index] = '0;
      end
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check_all("after reset");

    for (int channel = 0; channel < 2; channel++) begin
      for (int index = 0; index < COUNTERS; index++) begin

        // Count across each power of two, from two below it to one above it
        for (int bit_index = 1; bit_index < 32; bit_index++) begin
          @(negedge clk);
          start = (32'd1 << bit_index) - 32'd2;
          preset(channel, index, start);
          check_all($sformatf("preset below bit %0d", bit_index));
          repeat (3) begin
            count(channel, index);
            check_all($sformatf("counting across bit %0d", bit_index));
          end
          clear(channel, index, 1'b0);
          check_all($sformatf("clear after bit %0d", bit_index));
        end

        // Count from zero, then into saturation
        repeat (4) begin
          count(channel, index);
          check_all("counting from zero");
        end
        @(negedge clk);
        preset(channel, index, 32'hffff_fffd);
        repeat (4) begin
          count(channel, index);
          check_all("counting into saturation");
        end

        // Clear with the event high in the same cycle: the count restarts at one
        clear(channel, index, 1'b1);
        check_all("clear with an event");
        clear(channel, index, 1'b0);
        check_all("clear");
      end
    end

    $display("Counter span check: %0d reads, %0d mismatches", checks, errors);
    if (errors == 0) begin
      $display("Counter span check PASSED");
    end else begin
      $display("Counter span check FAILED");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("FAIL watchdog: the bench did not finish");
    $finish;
  end

endmodule

// Clock gate model
// The kit's model needs specify handling that the simulator lacks, so a latch and an AND stand in for it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
