// Register port and crossing

module ecc_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register port pins
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Register core side
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] read_data
);

  logic        request_flag;
  logic        request_start;
  logic        done_sync;
  logic        response_take;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_write_data;
  logic        hold_clk;
  logic        rdata_clk;

  logic        request_sync;
  logic        port_reset_sync;
  logic        access_taken;
  logic        access_capture;
  logic        access_fresh;
  logic        replay_due;
  logic        access_abandoned;
  logic        replay_issue;
  logic        done_flag;
  logic        response_load;
  logic [31:0] response_data;
  logic        command_clk;
  logic        response_clk;

  // Start an access once the previous handshake has fully returned to idle
  // The request flag and the held command registers sample the pins directly, which saves a cycle
  // and leaves most of the 10 ns period after the 4 ns input delay.
  assign request_start = reg_req && !reg_ack && !request_flag && !done_sync;
  assign response_take = request_flag && done_sync;

  // Handshake state
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_flag <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (request_start) begin
        request_flag <= 1'b1;
      end else if (done_sync) begin
        request_flag <= 1'b0;
      end
      if (response_take) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the command at the pins
  ecc_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(request_start),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= reg_write;
    held_address <= reg_addr;
    held_write_data <= reg_wdata;
  end

  // Synchronize done back
  // Resets to busy, so that after a port reset a done flag still high from the abandoned access
  // is not taken as the completion of a new one.
  ecc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_done_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .in_async(done_flag),
    .out_sync(done_sync)
  );

  // Take the read data
  ecc_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(response_take),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= response_data;
  end

  // Synchronize the request
  // No reset is needed here, because the port reset clears the request flag before either reset ends.
  ecc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .in_async(request_flag),
    .out_sync(request_sync)
  );

  // Synchronize the port reset
  // It cancels the pending replay of the access that it abandons, which no core reset may cancel.
  ecc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_port_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .in_async(reg_rst),
    .out_sync(port_reset_sync)
  );

  // Core-side handshake
  // The core reset leaves the done flag alone, so that the reg_clk side never sees a done shorter than the
  // synchronizer needs. An access that the reset cut short is taken again once it ends. A write already carried
  // out and signalled done is replayed from the captured command after the reset, because the reset cleared it,
  // even if reg_clk has acknowledged it meanwhile. A read already signalled keeps its response word.
  // A port reset cancels the replay only while the taken access is still requested, that is, when it abandons
  // that access. The reg_clk side's reset rises on one reg_clk edge and lowers the request on the next, so its
  // synchronized copy arrives here about one reg_clk period before the request falls. The request of an access
  // acknowledged before reg_rst_n fell has fallen already, so its replay is kept through the port reset.
  // Only an abandoning port reset and the end of the core reset clear a pending replay, so at power-up it is
  // unknown until the core reset first ends, and the power-up sequence resets the core a second time (interface
  // guide, Resets of one domain).
  assign access_capture = request_sync && !access_taken && !rst && !replay_due;
  assign replay_issue = replay_due && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_fresh <= 1'b0;
    end else begin
      access_valid <= access_capture || replay_issue;
      access_fresh <= access_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (access_capture) begin
      access_taken <= 1'b1;
    end else if (!request_sync || (rst && !done_flag)) begin
      access_taken <= 1'b0;
    end
    if (access_fresh && !rst) begin
      done_flag <= 1'b1;
    end else if (!request_sync) begin
      done_flag <= 1'b0;
    end
  end

  assign access_abandoned = port_reset_sync && request_sync && access_taken;

  always_ff @(posedge clk) begin
    if (access_abandoned) begin
      replay_due <= 1'b0;
    end else if (rst) begin
      if (access_taken && done_flag && request_sync && access_write) begin
        replay_due <= 1'b1;
      end
    end else begin
      replay_due <= 1'b0;
    end
  end

  // Capture the held command
  // The held registers are stable while the request flag is high, so they are sampled here
  // without synchronizers.
  ecc_clock_gate u_command_gate (
    .clk(clk),
    .enable(access_capture),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_write_data <= held_write_data;
  end

  // Capture the read data
  // Only a taken read loads the word, so it stays still while the done flag is up.
  assign response_load = access_fresh && !access_write;

  ecc_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
  end

endmodule
