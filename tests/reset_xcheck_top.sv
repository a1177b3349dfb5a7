// Reset unknown check

`timescale 1ns/100fs

module reset_xcheck_top;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.4545 clk = !clk;
  always #5 reg_clk = !reg_clk;

  // Inputs at known values
  logic           fab_wr_valid_pc0 = 1'b0, fab_wr_valid_pc1 = 1'b0;
  logic [255:0]   fab_wr_data_pc0 = '0, fab_wr_data_pc1 = '0;
  logic           sch_rd_valid_pc0 = 1'b0, sch_rd_valid_pc1 = 1'b0;
  logic [6:0]     sch_rd_tag_pc0 = '0, sch_rd_tag_pc1 = '0;
  logic           sch_rd_retry_pc0 = 1'b0, sch_rd_retry_pc1 = 1'b0;
  logic           dfi_rddata_valid_pc0 = 1'b0, dfi_rddata_valid_pc1 = 1'b0;
  logic [287:0]   dfi_rddata_pc0 = '0, dfi_rddata_pc1 = '0;
  logic           fab_rd_ready_pc0 = 1'b1, fab_rd_ready_pc1 = 1'b1;
  logic           sch_retry_ready_pc0 = 1'b1, sch_retry_ready_pc1 = 1'b1;
  logic           reg_req = 1'b0, reg_write = 1'b0;
  logic [9:0]     reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  logic           scan_en = 1'b0, test_mode = 1'b0;
  logic [15:0]    scan_in = '0;

  // Outputs
  wire            fab_wr_ready_pc0, fab_wr_ready_pc1;
  wire            dfi_wrdata_en_pc0, dfi_wrdata_en_pc1;
  wire [287:0]    dfi_wrdata_pc0, dfi_wrdata_pc1;
  wire            sch_rd_ready_pc0, sch_rd_ready_pc1;
  wire            fab_rd_valid_pc0, fab_rd_valid_pc1;
  wire [255:0]    fab_rd_data_pc0, fab_rd_data_pc1;
  wire [6:0]      fab_rd_tag_pc0, fab_rd_tag_pc1;
  wire            fab_rd_poison_pc0, fab_rd_poison_pc1;
  wire [2:0]      fab_rd_class_pc0, fab_rd_class_pc1;
  wire            sch_retry_valid_pc0, sch_retry_valid_pc1;
  wire [6:0]      sch_retry_tag_pc0, sch_retry_tag_pc1;
  wire            sch_done_valid_pc0, sch_done_valid_pc1;
  wire [6:0]      sch_done_tag_pc0, sch_done_tag_pc1;
  wire            reg_ack;
  wire [31:0]     reg_rdata;
  wire [15:0]     scan_out;

  penticton_ecc dut (.*);

  // Control outputs by name
  localparam int CONTROLS = 21;
  wire [CONTROLS-1:0] control = {
    fab_wr_ready_pc0, fab_wr_ready_pc1, dfi_wrdata_en_pc0, dfi_wrdata_en_pc1,
    sch_rd_ready_pc0, sch_rd_ready_pc1, fab_rd_valid_pc0, fab_rd_valid_pc1,
    fab_rd_poison_pc0, fab_rd_poison_pc1, fab_rd_class_pc0, fab_rd_class_pc1,
    sch_retry_valid_pc0, sch_retry_valid_pc1, sch_done_valid_pc0, sch_done_valid_pc1, reg_ack
  };
  string control_name [CONTROLS] = '{
    "fab_wr_ready_pc0", "fab_wr_ready_pc1", "dfi_wrdata_en_pc0", "dfi_wrdata_en_pc1",
    "sch_rd_ready_pc0", "sch_rd_ready_pc1", "fab_rd_valid_pc0", "fab_rd_valid_pc1",
    "fab_rd_poison_pc0", "fab_rd_poison_pc1",
    "fab_rd_class_pc0[2]", "fab_rd_class_pc0[1]", "fab_rd_class_pc0[0]",
    "fab_rd_class_pc1[2]", "fab_rd_class_pc1[1]", "fab_rd_class_pc1[0]",
    "sch_retry_valid_pc0", "sch_retry_valid_pc1", "sch_done_valid_pc0", "sch_done_valid_pc1", "reg_ack"
  };

  int samples = 0;
  int unknowns = 0;

  // Report every unknown control output
  task automatic check_controls();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control[CONTROLS-1-index] !== 1'b0 && control[CONTROLS-1-index] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 40) begin
          $display("FAIL     %s is %b at %0.3f ns", control_name[index], control[CONTROLS-1-index], $realtime);
        end
      end
    end
  endtask

  // Check the pending replay
  // It holds its power-up value until the first core reset ends, and that end carries it out as a write.
  bit replay_failed = 1'b0;

  task automatic check_replay();
    if (dut.u_register_port.replay_due !== 1'b0) begin
      replay_failed = 1'b1;
      $display("FAIL     replay_due is %b as rst_n rises at %0.3f ns", dut.u_register_port.replay_due, $realtime);
    end else begin
      $display("replay_due is 0 as rst_n rises at %0.3f ns", $realtime);
    end
  endtask

  initial begin
    // Hold both resets with both clocks running
    $display("Resets asserted, both clocks running");
    repeat (3) @(posedge reg_clk);

    // Make the pending replay unknown again
    // Icarus takes the unknown core reset of the first clk edge as released and clears the flag, while hardware
    // keeps its power-up value through the reset.
    force dut.u_register_port.replay_due = 1'bx;
    #0.2;
    release dut.u_register_port.replay_due;
    $display("replay_due set to %b at %0.3f ns", dut.u_register_port.replay_due, $realtime);
    repeat (3) @(posedge reg_clk);
    #1.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("Resets released at %0.3f ns", $realtime);

    // Reset the core a second time
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    $display("Core reset asserted again at %0.3f ns", $realtime);
    repeat (6) @(negedge clk);

    // Check the pending replay as the core reset ends
    check_replay();
    rst_n = 1'b1;
    $display("Core reset released at %0.3f ns", $realtime);

    // Wait 20 core cycles, then check at every core cycle until 20 register cycles have passed
    repeat (20) @(negedge clk);
    $display("Checking control outputs from %0.3f ns", $realtime);
    fork
      begin
        repeat (18) @(posedge reg_clk);
      end
      forever begin
        @(negedge clk);
        check_controls();
        if (samples % 50 == 0) $display("  %0d samples, %0d unknowns", samples, unknowns);
      end
    join_any
    disable fork;
    check_controls();

    if (unknowns > 0 || samples < 100 || replay_failed) begin
      $display("Reset check FAILED: %0d unknown control values in %0d samples, replay_due %s", unknowns, samples,
               replay_failed ? "not 0" : "0");
      $fatal(1);
    end
    $display("Reset check PASSED: %0d control outputs known in %0d samples up to %0.3f ns", CONTROLS, samples,
             $realtime);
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
